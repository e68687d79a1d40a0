source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# MARGINS, DRIVERS, LOADS AND PORT DELAYS
# The block's own files, with clocks propagated as in its routed run.
set ::clock_tree_built 1
source constraints/environment.sdc

# The port delays count from the clock at the macro pins. The block's own count from its reference registers,
# one insertion delay later, and the comparison moves the figures by that delay.
set core_clock [list -clock clk -reference_pin [get_pins u_block/clk]]
set ring_clock [list -clock ring_clk -reference_pin [get_pins u_block/ring_clk]]
source constraints/interfaces.sdc
