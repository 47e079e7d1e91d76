# Cubeb-TRK speed grade clock crossings

# Every crossing gets one core period from the launching register's clock pin, so
# that data held for a handshake has settled before its synchronised strobe is seen.
# The clocks are asynchronous, so a hold check between them has no meaning.
set crossing_delay 7.636

# Constrain the resets
set resets [get_ports {core_rst_n host_rst_n}]
# Bound the asynchronous assertion from the pins to every register it clears
set_max_delay $crossing_delay -ignore_clock_latency -from $resets
# Assertion is asynchronous and release passes the reset synchronisers
set_false_path -hold -from $resets

# Constrain the request, host to core
set forward [get_cells {u_regport.forward_q*}]
set request_sync [get_pins {u_regport.u_req_sync.stage1_q*/D}]
# Bound the forwarded request into its synchroniser
set_max_delay $crossing_delay -ignore_clock_latency -from $forward -to $request_sync
# The synchroniser's first stage takes the request at any phase
set_false_path -hold -from $forward -to $request_sync

# Constrain the held address, write flag and data, host to core
set held [get_cells {u_regport.hold_write* u_regport.hold_addr* u_regport.hold_wdata*}]
# Bound the held request, which the core reads only after the synchronised request
set_max_delay $crossing_delay -ignore_clock_latency -from $held -to [get_clocks core_clk]
# The held request stays unchanged while the core samples it
set_false_path -hold -from $held -to [get_clocks core_clk]

# Constrain the acknowledge, core to host
set acknowledge [get_cells {u_regport.core_ack*}]
set acknowledge_sync [get_pins {u_regport.u_ack_sync.stage1_q*/D}]
# Bound the acknowledge into its synchroniser
set_max_delay $crossing_delay -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# The synchroniser's first stage takes the acknowledge at any phase
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Constrain the ready state, core to host
set ready [get_cells {u_regport.core_ready*}]
set ready_sync [get_pins {u_regport.u_ready_sync.stage1_q*/D}]
# Bound the ready state into its synchroniser
set_max_delay $crossing_delay -ignore_clock_latency -from $ready -to $ready_sync
# The synchroniser's first stage takes the ready state at any phase
set_false_path -hold -from $ready -to $ready_sync

# Constrain the answer, core to host
set answer [get_cells {u_regport.answer_err* u_regport.answer_rdata*}]
# Bound the answer, which the host reads only after the synchronised acknowledge
set_max_delay $crossing_delay -ignore_clock_latency -from $answer -to [get_clocks host_clk]
# The answer stays unchanged while the host samples it
set_false_path -hold -from $answer -to [get_clocks host_clk]
