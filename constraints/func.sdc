source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

# MODE
# Functional operation keeps the scan enable and the reset-synchronizer bypass low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the path in functional operation.
set_case_analysis 0 [get_ports scan_mode]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# SCAN PORTS
# The chains shift only in shift mode. In functional and capture cycles the tester holds scan_in and ignores
# scan_out, so they start from a zero delay and are bounded to one core period instead of a budget.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock 0.0 $scan_inputs
set_output_delay {*}$core_clock 0.0 $scan_outputs
# The first flop of a chain needs its scan input within a core cycle.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# A held input has no hold requirement.
set_false_path -hold -from $scan_inputs
# The chain ends need only reach their pins within a core cycle.
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
# An output that is not sampled has no hold requirement.
set_false_path -hold -to $scan_outputs
