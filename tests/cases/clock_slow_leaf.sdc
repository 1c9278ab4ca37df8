# Fault case for the clock target check: the top's high-rate constraints, with the leaf buffer that
# clocks u_part3's dq_data[0] register timed three times as slow (late), as an overloaded or undersized leaf
# would be. Its registers arrive about 50 ps later at SS, so partition 3's lane skew must miss.
source constraints/dsk_top/func_hi.sdc
set slow_leaf_net [get_nets -of_objects [get_pins {u_part3/u_dqout.dq_data[0]$_DFF_P_/CLK}]]
set_timing_derate -late 3.0 -cell_delay \
    [get_cells -of_objects [get_pins -of_objects $slow_leaf_net -filter "direction == output"]]
