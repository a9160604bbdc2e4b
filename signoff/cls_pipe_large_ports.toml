# Port budgets of cls_pipe_large, derived from the row stations and the 199 um
# spine edge. Every port has a register close behind or in front of it, and the
# stations of every row and both orientations are clocked within 30 ps of it.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.5]
output_ns = [-0.04, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.0

# Chains reach the top's scan ports without stations: 60% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.04, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.0
