# Ermera-CLS partition, placed eight times at the top
include = "signoff/cls_pipe.limits.toml"
design = "designs/cls_pipe.json"

# Build folder of the layouts; -D build_dir=PATH times another build
[vars]
build_dir = "build"

[files]
synth = "$build_dir/cls_pipe/synth/cls_pipe.v"
def = "$build_dir/cls_pipe/final.def"
gds = "$build_dir/cls_pipe/final.gds"

# SRAM model with the kit's pins; its own simulation model writes instead of ORing
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cls_pipe_func.sdc"]
vars = { CLS_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/cls_pipe_shift.sdc"]
vars = { CLS_GRADE = "1g2" }

# Partition port budgets, derived from the row stations in the plan (Budgets).
# Every port has a register close behind or in front of it, and the stations of
# every row and both orientations are clocked within 30 ps of it. The same
# budgets serve both speed grades.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.47]
output_ns = [-0.04, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# Chains reach the top's scan ports without stations: 60% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.04, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL only declares the ports"

# Hand-off views, built by make handoff and copied into views/ by make handoff-views.
# The abstract serves both speed grades, and the timing views and constraints are 1g2's.
[[rebuilt]]
committed = "views/cls_pipe/*.lef"
built = "$build_dir/handoff/cls_pipe/*.lef"

[[rebuilt]]
committed = "views/cls_pipe/cls_pipe_1g2_*.lib"
built = "$build_dir/handoff/cls_pipe/cls_pipe_1g2_*.lib"

[[rebuilt]]
committed = "views/cls_pipe/cls_pipe_1g2_*.sdc"
built = "$build_dir/handoff/cls_pipe/cls_pipe_1g2_*.sdc"
