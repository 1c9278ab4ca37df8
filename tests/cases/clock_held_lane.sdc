# Fault case for the clock target check: the top's high-rate constraints with u_part5's high-rate lane
# clock held at 0 at its pin, so no lane clock reaches that partition's registers and the check must
# stop on the missing pin set rather than judge seven partitions.
source constraints/dsk_top/func_hi.sdc
set_case_analysis 0 [get_ports lclk_hi_p5]
