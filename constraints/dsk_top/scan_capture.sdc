# Top, scan capture: test_mode high and scan_en low, so that one scan_clk pulse captures through the
# functional paths. scan_clk replaces every functional clock at its root, as in shift, and the flush
# links, the ring and the controller's crossings become paths inside scan_clk, timed for setup and
# hold. Units: ps and fF. Each partition is timed by its own view, whose scan_clk arcs cover its
# flush and ring pins.

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Capture: test muxes pass scan_clk, clock gates held open, reset synchronizers bypassed, scan muxes
# on their functional inputs, and the tester holds the lane clocks, ctl_clk and ring_clk low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {lclk_hi_p* lclk_lo_p* ctl_clk ring_clk}]

# Scan inputs of the flip-flops: scan_en holds every scan mux on its functional input, but the kit's
# scan flip-flop keeps an unconditional setup and hold check on SI. The equivalence check of the
# final netlist with scan_en held low shows that no SI can change a register while scan_en is low.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Derates: 5% on cells and nets; 10% on the SRAMs, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports, counted from the mean clock arrival at the registers once the tree is built: the tester
# applies every input 2 ns after the edge before the capture pulse and holds it through the pulse,
# and strobes every output 2 ns before the next edge. A change after the capture edge can only reach
# the next strobe, so the outputs' hold side is counted from that strobe too. The chains' own inputs
# are held still while scan_en is low, and their outputs show the last stage's capture.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {phy_* rate_hi_p* lane_rst_n_p* ctl_rst_n ring_rst_n ring_din* scan_in[*] scan_in_p*}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 2000 $tester_inputs
set tester_outputs [get_ports {cu_* dq_* st_* ring_dout* scan_out[*] scan_out_p*}]
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 2000 $tester_outputs
