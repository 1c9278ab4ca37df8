# Lane partition, scan shift: scan_clk replaces every functional clock at its root. Units: ps and fF.

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: test muxes pass scan_clk, clock gates held open, reset synchronizers bypassed, and the
# tester holds the lane clocks and ring_clk low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {lclk_hi lclk_lo ring_clk}]

# Data inputs of the flip-flops: scan_en holds every scan mux on its scan input, but the kit's scan
# flip-flop keeps an unconditional setup and hold check on D. Functional paths between the domains
# would then be timed here against scan_clk, whose trees differ by up to 180 ps, and the hold buffers
# they drew would slow the same paths in the functional modes. The scan flip-flop loads SI whenever
# SE is high, and the scan shift simulation, which redraws every functional input each cycle, sees
# every chain shift unchanged.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# Derates: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Chains: the tester drives and strobes them at mid-cycle, counted from the mean clock arrival at
# the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 5000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 5000 [get_ports {scan_out[*]}]

# Functional ports carry nothing during shift, but the tester drives them 2 ns after the edge and
# strobes them 2 ns before the next, which keeps every register endpoint constrained. 2 ns each way
# also leaves the partition's flush read mux its own path.
set held_inputs [get_ports {phy_* rate_hi fl_rptr[*] fl_crst ring_din* lane_rst_n ring_rst_n}]
set_input_delay {*}$outside -max 2000 $held_inputs
set_input_delay {*}$outside -min 2000 $held_inputs
set held_outputs [get_ports {cu_* dq_* st_* fl_data[*] fl_wptr[*] fl_lrst ring_dout*}]
set_output_delay {*}$outside -max 2000 $held_outputs
set_output_delay {*}$outside -min 2000 $held_outputs
