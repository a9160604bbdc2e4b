# Ermera-CLS top level, with the eight partitions as hardened blocks
include = ["signoff/ermera_cls.limits.toml", "signoff/ermera_cls_sources.toml", "signoff/ermera_cls_bench.toml"]
design = "design.json"

# Build folder of the layouts; -D build_dir=PATH times another build
[vars]
build_dir = "build"

[files]
synth = "$build_dir/ermera_cls/synth/ermera_cls.v"
def = "$build_dir/ermera_cls/final.def"
gds = "$build_dir/ermera_cls/final.gds"

# SRAM model with the kit's pins; its own simulation model writes instead of ORing
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cls_pipe"
lef = "$build_dir/cls_pipe/final/cls_pipe.lef"
gds = "$build_dir/cls_pipe/final/cls_pipe.gds"
report = "$build_dir/signoff_cls_pipe/report.json"
lib = { slow = "$build_dir/cls_pipe/final/cls_pipe_slow.lib", typical = "$build_dir/cls_pipe/final/cls_pipe_typical.lib", fast = "$build_dir/cls_pipe/final/cls_pipe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ermera_cls_func.sdc"]
vars = { CLS_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/ermera_cls_shift.sdc"]
vars = { CLS_GRADE = "1g2" }

# Ports that the specification's budgets leave out: the clock and reset, which
# take the same driver, and the scan ports, which meet the tester in shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The reset is asynchronous at the top and enters the two-stage synchronizer in
# the north zone, which releases it to every register.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage_n"]
modes = ["func"]
reason = "the asynchronous reset enters the two-stage synchronizer u_reset_sync"

# In functional mode the chains are still and scan_in is false-pathed, so the
# partitions' scan inputs count as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func"]
reason = "scan inputs move only while scan_en is high; functional mode holds it low, and the equivalence check of each level proves that scan_in then changes no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL only declares the ports"

# Hand-off views, built by make handoff and copied into views/ by make handoff-views.
# The abstract serves both speed grades, and the timing views and constraints are 1g2's.
[[rebuilt]]
committed = "views/ermera_cls/*.lef"
built = "$build_dir/handoff/ermera_cls/*.lef"

[[rebuilt]]
committed = "views/ermera_cls/ermera_cls_1g2_*.lib"
built = "$build_dir/handoff/ermera_cls/ermera_cls_1g2_*.lib"

[[rebuilt]]
committed = "views/ermera_cls/ermera_cls_1g2_*.sdc"
built = "$build_dir/handoff/ermera_cls/ermera_cls_1g2_*.sdc"
