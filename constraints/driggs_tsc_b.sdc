# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# APB HANDSHAKE CROSSINGS
# The request, the acknowledge and the core reset cross through two-flop
# synchronizers, and the held words they qualify are stable while the flag moves.
# Each direction is bounded by one core period, so that a held word settles
# before its flag leaves the synchronizer. Hold does not apply between
# asynchronous clocks. The exceptions name the crossing registers, so that
# any other path between the clocks stays timed and shows.
set apb_to_core [get_pins {u_access_engine.u_req_sync.stage1*/D u_access_engine.write*/D
                           u_access_engine.address*/D u_access_engine.wdata*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core
# The same bound holds from the core side, for the acknowledge, the read data
# and the synchronized core reset.
set core_to_apb [get_pins {u_apb_bridge.u_ack_sync.stage1*/D u_apb_bridge.u_core_reset_sync.stage1*/D
                           u_apb_bridge.prdata*/D u_apb_bridge.pslverr*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_apb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Functional mode holds both test pins low. The flow exports TEST_PINS_FREE to
# leave scan_en free, so that placement and repair also see the shift paths.
# test_mode stays low there too: its only paths are the reset bypass, which
# repair would otherwise buffer for nothing.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DESIGN RULES
set_max_fanout 8 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# RESETS
# Both reset pins are asynchronous and feed only their reset synchronizers, or
# in test mode the reset trees, so they get a bound of one core period and no
# budget. Hold has no meaning for an asynchronous pin.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, except on the lane
# inputs (below).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# sub-ADC lanes, timed against the core_clk pin
# The analog core launches them on the divider clock that also enters at
# core_clk, so their budget counts from the edge at that pin.
set_input_delay -clock core_clk -max 3.0 [get_ports adc_lane*]
set_input_delay -clock core_clk -min 0.0 [get_ports adc_lane*]

# corrected lanes
set_output_delay {*}$core -max 3.4 [get_ports cor_*]
set_output_delay {*}$core -min 0.0 [get_ports cor_*]

# frame bus
set_input_delay {*}$core -max 3.8 [get_ports fbus_in*]
set_input_delay {*}$core -min 0.0 [get_ports fbus_in*]
set_output_delay {*}$core -max 4.1 [get_ports fbus_out*]
set_output_delay {*}$core -min 0.0 [get_ports fbus_out*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chains: 0 to 6 in the core domain, 7 in the APB domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.4 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3.4 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# test pins, timed only where the flow leaves them free
set_input_delay {*}$core -max 3.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
if {[info exists ::env(TEST_PINS_FREE)]} {
    # The least input delays count from the mean clock arrival, which moves
    # by tens of picoseconds between the tree and the extracted layout, so
    # the flow takes them 0.1 ns early. A scan input 47 ps short of hold at
    # sign-off led to this.
    set_input_delay {*}$core -min -0.1 [concat $core_scan_in [get_ports fbus_in*]]
    set_input_delay {*}$apb -min -0.1 [concat $apb_inputs [get_ports {scan_in[7]}]]
    # scan_en's own paths are left out of the flow: it is free there only so
    # that the shift paths get their hold repair, and sign-off holds it at one
    # value in each mode. Timed at the functional period against the early
    # input registers and the falling-edge stage, they held the repair on
    # misses that no mode has.
    set_false_path -from [get_ports scan_en]
}

# SCAN LOCKUP LATCHES (revision B)
# Chain 7 leaves the APB domain for the core domain and comes back, each
# time through a lockup latch. Functional mode holds scan_en low, so no flop
# takes what the latches pass, and each hop is bounded by one core period
# like the handshake's crossings. Hold does not apply between the
# asynchronous clocks. Shift mode times both hops.
set apb_to_core_scan [get_cells scan_lockup_apb]
set_max_delay 7.5 -ignore_clock_latency -from $apb_to_core_scan
set_false_path -hold -from $apb_to_core_scan
set core_to_apb_scan [get_cells scan_lockup_core]
set_max_delay 7.5 -ignore_clock_latency -from $core_to_apb_scan
set_false_path -hold -from $core_to_apb_scan
