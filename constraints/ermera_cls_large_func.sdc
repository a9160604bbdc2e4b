# ermera_cls_large functional mode

set period 833.3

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
# Held low in functional timing. The layout flow sets CLS_SCAN_EN_FREE instead, so
# that repair builds the scan_en tree and pads the shift paths for hold. scan_en
# and the chains' inputs then have no setup check at this period: they move at the
# shift period, and the shift mode times them there.
if {[info exists ::env(CLS_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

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
# The last flip-flop of each chain drives scan_out in this mode too, but only the
# shift mode samples it, against its own period, so scan_out has no check here.
set_input_delay {*}$outside -max 330 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 415 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_false_path -to $scan_outputs

# scan_in reaches only the scan inputs of the chains' first flip-flops, which take
# them only while scan_en is high. The equivalence check of the placed netlist
# against the RTL, which never reads scan_in, holds scan_en low and so proves that
# scan_in changes no register in this mode. The shift mode times these paths.
# The layout flow keeps their hold check, because a chain that runs straight from
# its port to a station can miss hold in the shift mode where repair does not see it.
if {[info exists ::env(CLS_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
} else {
  set_false_path -from [get_ports {scan_in[*]}]
}

# Reset
# rst_n is asynchronous and enters the two-stage synchronizer in the north zone.
# Its wire is bounded to one period and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
