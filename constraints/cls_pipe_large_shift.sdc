# cls_pipe_large scan shift mode

set period 10000

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Scan enable
# Held high while the chains shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set functional_inputs [get_ports {rst_n key_* cfg_req_*}]
set functional_outputs [get_ports {res_* cfg_credit cfg_rsp_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $functional_inputs $scan_inputs]
# The top's clock tap drives clk. Partition timing views are written from these
# files with the driving cells left out, or clk's driver would enter every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 25 [concat $functional_outputs $scan_outputs]

# Station budgets
# Functional ports keep their station shares of the functional mode, which are
# wire delays and do not follow the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 500
set output_budget 400
set_input_delay {*}$outside -max $input_budget $functional_inputs
set_input_delay {*}$outside -min 30 $functional_inputs
set_output_delay {*}$outside -max $output_budget $functional_outputs
set_output_delay {*}$outside -min -40 $functional_outputs

# Scan budgets
# Chains reach the top's scan ports without stations, so 60% of the shift
# period is left to the top and the tester.
set scan_delay [expr {0.6 * $period}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min -40 $scan_outputs
