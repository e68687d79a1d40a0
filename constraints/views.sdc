source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

# MODE
# The timing models are of functional operation, with the scan enable and the reset-synchronizer bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# CLOCK TREE
# No driver, load or uncertainty is set, because the top adds its own to the model's arcs. The model starts from
# an ideal edge at each port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT TIMING REFERENCES
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set constraints [file dirname [info script]]
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# SCAN PORTS
# As in functional operation, the scan ports start from a zero delay and are bounded to one core period.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock 0.0 $scan_inputs
set_output_delay {*}$core_clock 0.0 $scan_outputs
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
