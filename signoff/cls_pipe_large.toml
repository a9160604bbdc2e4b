# Ermera-CLS large-table derivative's partition, placed eight times at its top
include = ["signoff/cls_pipe_large.limits.toml", "signoff/cls_pipe_large_ports.toml", "signoff/ermera_cls_large_bench.toml"]
design = "designs/cls_pipe_large.json"

# Build folder of the layouts; -D build_dir=PATH times another build
[vars]
build_dir = "build"

[files]
synth = "$build_dir/cls_pipe_large/synth/cls_pipe_large.v"
def = "$build_dir/cls_pipe_large/final.def"
gds = "$build_dir/cls_pipe_large/final.gds"

# SRAM models with the kit's pins; their own simulation models write instead of ORing
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cls_pipe_large_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_pipe_large_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL only declares the ports"
