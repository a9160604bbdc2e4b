# ermera_cls_large scan shift mode

set period 10000

# Functional period, for the reset's bound
set functional_period 833.3

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate. They are
# present only in a flat netlist; the partition's own timing views are per corner.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Scan enable
# Held high while the chains shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Ports
set key_inputs [get_ports {key*}]
set result_outputs [get_ports {res*}]
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $key_inputs $cfg_inputs $scan_inputs [get_ports rst_n]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [concat $result_outputs $cfg_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Key buses
set_input_delay {*}$outside -max 330 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs

# Result buses
set_output_delay {*}$outside -max 415 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Configuration channel
set_input_delay {*}$outside -max 455 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 455 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan ports
# The tester takes 30% of the shift period on each side.
set scan_delay [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
# rst_n is asynchronous and enters the two-stage synchronizer in the north zone.
# Its wire is bounded to one functional period and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $functional_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
