# HIT LINKS (clk)
set link_inputs [get_ports {hit*_valid hit*_data[*]}]
set link_outputs [get_ports {hit*_ready}]
set_input_delay {*}$core_clock -max 2.9 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 2.9 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# FRAGMENT PORT (clk)
set fragment_outputs [get_ports {frag_valid frag_data[*]}]
set_input_delay {*}$core_clock -max 3.6 [get_ports frag_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports frag_ready]
set_output_delay {*}$core_clock -max 3.6 $fragment_outputs
set_output_delay {*}$core_clock -min 0.0 $fragment_outputs

# SRAM BIST PORT (clk)
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wen bist_ren bist_din[*]}]
set_input_delay {*}$core_clock -max 3.6 $bist_inputs
set_input_delay {*}$core_clock -min 0.0 $bist_inputs
set_output_delay {*}$core_clock -max 3.6 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_dout[*]}]

# CONFIGURATION RING (ring_clk)
set_input_delay {*}$ring_clock -max 11.0 [get_ports {ring_din ring_load}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_din ring_load}]
set_output_delay {*}$ring_clock -max 11.0 [get_ports ring_dout]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_dout]
