# Fault case for the lane mux check: the top's high-rate constraints, with partition 4's high-rate
# lane clock rising 300 ps late at its pin, so that its high phase lasts 12.5 ps of the 625
source constraints/dsk_top/func_hi.sdc
set_clock_latency -source -rise 300 [get_clocks lclk_hi_p4]
