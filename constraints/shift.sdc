source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable high and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly through the scan_mode bypass.
set_case_analysis 1 [get_ports scan_mode]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/crossings.sdc

# SCAN PORTS
# Chains 0 to 7 shift on clk, chain 8 on ring_clk.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 10.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS
# While the chains shift, every flop takes its scan input and the tester holds the functional ports. They start
# from a zero delay and are bounded to one shift period instead of a budget.
set core_inputs [get_ports {hit*_valid hit*_data[*] frag_ready bist_en bist_sel[*] bist_addr[*] bist_wen bist_ren \
  bist_din[*]}]
set core_outputs [get_ports {hit*_ready frag_valid frag_data[*] bist_dout[*]}]
set ring_inputs [get_ports {ring_din ring_load}]
set ring_outputs [get_ports ring_dout]
set_input_delay {*}$core_clock 0.0 $core_inputs
set_output_delay {*}$core_clock 0.0 $core_outputs
set_input_delay {*}$ring_clock 0.0 $ring_inputs
set_output_delay {*}$ring_clock 0.0 $ring_outputs

set functional_inputs [concat $core_inputs $ring_inputs]
set functional_outputs [concat $core_outputs $ring_outputs]
# A held input need only settle within a shift cycle.
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
# A held input has no hold requirement.
set_false_path -hold -from $functional_inputs
# The functional outputs need only settle within a shift cycle.
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
# An output that is not sampled has no hold requirement.
set_false_path -hold -to $functional_outputs
