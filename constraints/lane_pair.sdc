# CORE CLOCK
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

# PORT BUDGETS
# Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# north edge: lanes, control, configuration and the strap
set north [get_ports {raw_lane0* raw_lane1* dump dump_sel* capture cfg_sel cfg_write cfg_addr* cfg_wdata* pair_index*}]
set_input_delay {*}$core -max 2.5 $north
set_input_delay {*}$core -min 0.0 $north

# synchronized reset and delay links, launched by single top registers
set long_links [get_ports {core_rst_n dly_apply dly_lane0* dly_lane1*}]
set_input_delay {*}$core -max 3.5 $long_links
set_input_delay {*}$core -min 0.0 $long_links

# neighbour exchange
# One partition master serves all four copies, so the east inputs take the
# budget of partition 3, whose east inputs come straight from partition 0.
set_input_delay {*}$core -max 2.0 [get_ports {xw_in0* xw_in1*}]
set_input_delay {*}$core -min 0.0 [get_ports {xw_in0* xw_in1*}]
set_input_delay {*}$core -max 4.5 [get_ports {xe_in0* xe_in1*}]
set_input_delay {*}$core -min 0.0 [get_ports {xe_in0* xe_in1*}]
set_output_delay {*}$core -max 6.0 [get_ports {xw_out0* xw_out1* xe_out0* xe_out1*}]
set_output_delay {*}$core -min 0.0 [get_ports {xw_out0* xw_out1* xe_out0* xe_out1*}]

# corrected lanes, wired straight to the top's pins
set_output_delay {*}$core -max 3.8 [get_ports {cor_lane0* cor_lane1* cor_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {cor_lane0* cor_lane1* cor_valid}]

# read-back to the top's dump reader and configuration bus
set_output_delay {*}$core -max 6.0 [get_ports {dump_word* cfg_rdata*}]
set_output_delay {*}$core -min 0.0 [get_ports {dump_word* cfg_rdata*}]

# scan chains and test pins
set_input_delay {*}$core -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core -max 3.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max 6.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
