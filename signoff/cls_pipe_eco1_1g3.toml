# Ermera-CLS partition, placed eight times at the top, with ECO 1 of release 1.2, 1.3 GHz speed grade
include = "signoff/cls_pipe_1g3.limits.toml"
design = "designs/cls_pipe_eco1_1g3.json"

# Build folder of the layouts; -D build_dir=PATH times another build
[vars]
build_dir = "build"

# The ECO's layout, and a synthesis of the patched RTL for equivalence and
# gate-level simulation
[files]
synth = "$build_dir/eco1/synth/cls_pipe.v"
def = "$build_dir/cls_pipe/eco1/final.def"
gds = "$build_dir/cls_pipe/eco1/final.gds"

# Metal-only change on the routed release 1.1 partition: the spare gates are
# connected and only their nets are routed again, so no cell, pin or clock
# branch moves. The check holds the layers listed here unchanged. The ECO's
# wires change M1 to M5 and V1 to V4, and V5 and M6, which carry the reserved
# bands, keep release 1.1's masks.
[frozen]
start = "$build_dir/cls_pipe/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# SRAM model with the kit's pins; its own simulation model writes instead of ORing
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cls_pipe_func.sdc"]
vars = { CLS_GRADE = "1g3" }

[[mode]]
name = "shift"
sdc = ["constraints/cls_pipe_shift.sdc"]
vars = { CLS_GRADE = "1g3" }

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

# Hand-off views of release 1.2, built by make handoff and copied into
# views/ by make handoff-views. The abstract is release 1.1's file.
[[rebuilt]]
committed = "views/cls_pipe/*.lef"
built = "$build_dir/handoff/cls_pipe/*.lef"

[[rebuilt]]
committed = "views/cls_pipe/eco1/cls_pipe_eco1_1g3_*.lib"
built = "$build_dir/handoff/cls_pipe/eco1/cls_pipe_eco1_1g3_*.lib"
