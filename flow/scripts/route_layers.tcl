# Metal2 and Metal3 carry the pin access of the cells and the most wire, so
# global routing leaves them more room; the detailed router then needs far
# fewer passes than with one flat reduction.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
