# Top, for its timing views only. Every clock is live at once, so that one view serves the chip in
# all three modes, which then pick their own clocks. Not a sign-off mode. Units are ps and fF.
#
# There is no case analysis, exception, derate or driving cell here. Case analysis would drop the
# arcs of the clocks and test pins that a mode holds, the model counts a driving cell and a derate
# into every arc, and the chip's own constraints derate the view as they do any cell.

source constraints/grade.sdc
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name lclk_hi_p$n -period $lane_hi_period [get_ports lclk_hi_p$n]
    create_clock -name lclk_lo_p$n -period $lane_lo_period [get_ports lclk_lo_p$n]
}
create_clock -name ctl_clk -period 952 [get_ports ctl_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
