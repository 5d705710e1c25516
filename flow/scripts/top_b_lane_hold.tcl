# LANE INPUT HOLD IN THE FLOW
# The lane inputs count from the clock pin with no least delay, and their
# registers hang on early leaves whose arrival moves by tens of
# picoseconds between the tree and the extracted layout (sign-off read one
# lane input 57 ps short of hold). The flow takes their least delay 0.1 ns
# early, as the top's constraints do for the other inputs.
set_input_delay -clock core_clk -min -0.1 [get_ports adc_lane*]
