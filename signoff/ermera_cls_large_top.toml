# ermera_cls_large: the top's own port entries, crossings and supply sources
include = ["signoff/ermera_cls_large_sources.toml"]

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
