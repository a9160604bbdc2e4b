# cls_pipe_large functional mode

# Clock
# The derivative has the 1.2 GHz grade alone.
set period 833.3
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
# Held low in functional timing. The layout flow sets CLS_SCAN_EN_FREE instead, so
# that repair builds the scan_en tree and pads the shift paths for hold. scan_en
# then has no setup check at this period: it settles within the shift period, and
# the shift mode times it there.
if {[info exists ::env(CLS_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Ports face station registers in the spine. The load is about 125 um of spine
# and edge wire and the station's input pin.
set station_inputs [get_ports {rst_n key_* cfg_req_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set data_inputs [concat $station_inputs $scan_inputs]
set data_outputs [get_ports {res_* cfg_credit cfg_rsp_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# The top's clock tap drives clk. Partition timing views are written from these
# files with the driving cells left out, or clk's driver would enter every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 25 $data_outputs

# Station budgets
# The spine's stations take these shares of each port path, counted from the
# mean clock arrival at this partition's registers; the plan derives them for
# the 199 um edge. A station input changes no earlier than 30 ps after that
# arrival, because the station's clock-to-output and wire come first. The scan
# inputs come from the tester without a station.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 500
set output_budget 400
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 30 $station_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min -40 $data_outputs
