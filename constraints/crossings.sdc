# CLOCK CROSSINGS
set core_period [get_property [get_clocks clk] period]

# The ring request and the core acknowledge each enter a two-stage synchronizer. Their wires are bounded to one
# core period so the first stage sees every change within a core cycle.
set handshake [get_pins {u_config_regs.u_req_sync.stage1*/D u_config_ring.u_ack_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to $handshake
# Hold is not checked between the asynchronous clocks.
set_false_path -hold -to $handshake

# The ring side holds the command word from the request until the acknowledge falls, and the core captures it
# only once the request has passed its synchronizer, so the word needs the same bound and no hold check.
set command [get_pins {u_config_regs.command*/D}]
set_max_delay $core_period -ignore_clock_latency -to $command
# The word is stable when captured, so hold is not checked.
set_false_path -hold -to $command

# The core holds its read data and refused flag from the acknowledge until the request falls, and the ring side
# captures them only once the acknowledge has passed its synchronizer.
set response [get_pins {u_config_ring.last_read_data*/D u_config_ring.last_refused*/D}]
set_max_delay $core_period -ignore_clock_latency -to $response
# The response is stable when captured, so hold is not checked.
set_false_path -hold -to $response

# RESETS
# Both resets are asserted asynchronously. Each gets a zero delay from its own clock so its paths are timed at
# all, and the bound below then replaces the clock relation.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# In functional mode each reset reaches only its synchronizers, and in shift mode the scan_mode bypass takes it
# to every register. One core period bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Assertion is asynchronous and release passes a synchronizer, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
