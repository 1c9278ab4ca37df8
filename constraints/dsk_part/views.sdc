# Lane partition, for its timing views only: every clock live at once, so that one view serves the
# top in all three modes, which then pick their own clocks. Not a sign-off mode. Units: ps and fF.

# Clocks: the lane periods follow the speed grade
source constraints/grade.sdc
create_clock -name lclk_hi -period $lane_hi_period [get_ports lclk_hi]
create_clock -name lclk_lo -period $lane_lo_period [get_ports lclk_lo]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Both lane legs reach the lane domain through the merge gate; they never run together there
set_clock_groups -physically_exclusive -group [get_clocks lclk_hi] -group [get_clocks lclk_lo] \
    -group [get_clocks scan_clk]

set_load 3 [all_outputs]

# Ports against every clock that can launch or capture them
foreach lane {lclk_hi lclk_lo} {
    set_input_delay -clock $lane -add_delay 0 [get_ports {phy_* scan_in[*]}]
    set_output_delay -clock $lane -add_delay 0 [get_ports {cu_* dq_* st_* scan_out[*]}]
}
set_input_delay -clock ring_clk -add_delay 0 [get_ports {ring_din[*] ring_din_frm}]
set_output_delay -clock ring_clk -add_delay 0 [get_ports {ring_dout[*] ring_dout_frm}]
set_input_delay -clock scan_clk -add_delay 0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock scan_clk -add_delay 0 [get_ports {scan_out[*]}]
