create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_input_delay 2.5 -clock core_clk [get_ports {raw_lane0* raw_lane9*}]
set_false_path -from [get_ports dump] -to [get_pins u_missing/D]
