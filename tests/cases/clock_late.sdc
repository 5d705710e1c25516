create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
