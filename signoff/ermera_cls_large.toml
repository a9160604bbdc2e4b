# Ermera-CLS large-table derivative's top, with the eight partitions as hardened blocks
include = ["signoff/ermera_cls_large.limits.toml", "signoff/ermera_cls_large_top.toml", "signoff/ermera_cls_large_bench.toml"]
design = "designs/ermera_cls_large.json"

# Build folder of the layouts; -D build_dir=PATH times another build
[vars]
build_dir = "build"

[files]
synth = "$build_dir/ermera_cls_large/synth/ermera_cls_large.v"
def = "$build_dir/ermera_cls_large/final.def"
gds = "$build_dir/ermera_cls_large/final.gds"

# SRAM models with the kit's pins; their own simulation models write instead of ORing
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cls_pipe_large"
lef = "$build_dir/cls_pipe_large/final/cls_pipe_large.lef"
gds = "$build_dir/cls_pipe_large/final/cls_pipe_large.gds"
report = "$build_dir/signoff_cls_pipe_large/report.json"
lib = { slow = "$build_dir/cls_pipe_large/final/cls_pipe_large_slow.lib", typical = "$build_dir/cls_pipe_large/final/cls_pipe_large_typical.lib", fast = "$build_dir/cls_pipe_large/final/cls_pipe_large_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ermera_cls_large_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ermera_cls_large_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL only declares the ports"
