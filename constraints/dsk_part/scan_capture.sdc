# Lane partition, scan capture: test_mode high and scan_en low, so that one scan_clk pulse captures
# through the functional paths. scan_clk replaces every functional clock at its root, as in shift,
# and every crossing between the lane legs, the lane domain and the ring becomes a path inside
# scan_clk, timed for setup and hold. Units: ps and fF.

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Capture: test muxes pass scan_clk, clock gates held open, reset synchronizers bypassed, scan muxes
# on their functional inputs, and the tester holds the lane clocks and ring_clk low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {lclk_hi lclk_lo ring_clk}]

# Scan inputs of the flip-flops: scan_en holds every scan mux on its functional input, but the kit's
# scan flip-flop keeps an unconditional setup and hold check on SI. The equivalence check of the
# final netlist with scan_en held low shows that no SI can change a register while scan_en is low.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Derates: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Ports, counted from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Inputs that the tester drives at the top's pins (the PHY's sample bus, the rate request, the
# resets): applied 2 ns after the edge before the capture pulse and held through it. The chains'
# own inputs are held still by the tester while scan_en is low.
set tester_inputs [get_ports {phy_* rate_hi lane_rst_n ring_rst_n scan_in[*]}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 2000 $tester_inputs

# Flush link: the top's controller tree runs on scan_clk in capture too, and the top delays each
# partition's scan clock until the flush words, write pointer and link reset meet hold at the
# receivers. The receivers' flip-flops then take the edge up to 60 ps ahead of this partition's
# mean arrival: their read pointer can change that early, and the words, write pointer and link
# reset must not change before it. The top's link reset comes over a long net, no earlier than
# 40 ps after that mean (flat timing of the two levels in this mode). Each has 8 ns of the cycle.
set_input_delay {*}$outside -max 2000 [get_ports {fl_rptr[*] fl_crst}]
set_input_delay {*}$outside -min -60 [get_ports {fl_rptr[*]}]
set_input_delay {*}$outside -min 40 [get_ports fl_crst]
set_output_delay {*}$outside -max 2000 [get_ports {fl_data[*] fl_wptr[*] fl_lrst}]
set_output_delay {*}$outside -min 60 [get_ports {fl_data[*] fl_wptr[*] fl_lrst}]

# Ring: the ring bytes pass from ring flip-flop to ring flip-flop, between neighbouring partitions
# or the top's ring node, whose scan clock arrivals the top balances within 60 ps of this one's
set ring_inputs [get_ports {ring_din[*] ring_din_frm}]
set ring_outputs [get_ports {ring_dout[*] ring_dout_frm}]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min -60 $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 60 $ring_outputs

# Outputs that the tester strobes at the top's pins, 2 ns before the next edge. A change after the
# capture edge can only reach the next strobe, so the hold side is counted from that strobe too.
set tester_outputs [get_ports {cu_* dq_* st_* scan_out[*]}]
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 2000 $tester_outputs
