# Lane partition, functional modes. The mode file sets lane_leg (hi or lo) before sourcing this one.
# Units: ps and fF.

# Clocks: the lane periods follow the speed grade
source constraints/grade.sdc
create_clock -name lclk_hi -period $lane_hi_period [get_ports lclk_hi]
create_clock -name lclk_lo -period $lane_lo_period [get_ports lclk_lo]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Test logic off in functional modes, scan_clk held low by the tester
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# Lane mux: the other leg's clock gate is closed in this mode, so its output is held low
# and only the selected leg reaches the lane domain.
if {$lane_leg eq "hi"} {
    set_case_analysis 0 [get_pins u_clk_mux.u_gate_lo.u_gate/GCLK]
} else {
    set_case_analysis 0 [get_pins u_clk_mux.u_gate_hi.u_gate/GCLK]
}
set lane_clock lclk_$lane_leg
set lane_period [get_property [get_clocks $lane_clock] period]

# The lane domain's clock, named after its source leg, on the mux output
create_generated_clock -name ${lane_clock}_mux -source [get_ports $lane_clock] -divide_by 1 -combinational \
    [get_pins u_clk_mux.u_merge.u_or/Y]

# Uncertainty: the specification's setup floors for both grades (3% of the 5.6 Gb/s periods, 3.4% of
# the 6.4 Gb/s ones), 8 ps for hold
set_clock_uncertainty -setup 21.5 [get_clocks lclk_hi*]
set_clock_uncertainty -setup 42.9 [get_clocks lclk_lo*]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# PHY sample bus, south: valid from 464 ps after the lane clock edge at the top's pin to 400 ps after
# the next; the top's port buffer and wire (up to 70 ps) come on top of the latest arrival, and the
# earliest change is taken without them
set phy_inputs [get_ports {phy_main[*] phy_shdw[*] phy_vld phy_wperr[*] phy_halted}]
set_input_delay -clock $lane_clock -max 534 $phy_inputs
set_input_delay -clock $lane_clock -min 400 $phy_inputs

# Code update (south), data and status (north): 250 ps outside at the top's pins, plus 40 ps, which is
# the 31 ps split for the top's port buffer and wire and 9 ps of margin, so 290 ps outside the
# partition's pins
set lane_outputs [get_ports {cu_* dq_* st_*}]
set_output_delay -clock $lane_clock -max 290 $lane_outputs
set_output_delay -clock $lane_clock -min 0 $lane_outputs

# Register ring: 2.0 ns each way, as at the top's pins
set ring_inputs [get_ports {ring_din[*] ring_din_frm}]
set ring_outputs [get_ports {ring_dout[*] ring_dout_frm}]
set_input_delay -clock ring_clk -max 2000 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 2000 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs

# Asynchronous inputs: each enters a synchronizer, so it is bounded to about one lane period
# (constraints/grade.sdc) and has no hold check
set async_inputs [get_ports {rate_hi lane_rst_n ring_rst_n fl_crst fl_rptr[*]}]
set_max_delay $lane_sync_bound -from $async_inputs
set_false_path -hold -from $async_inputs

# Flush read mux: the top's Gray read pointer selects a held FIFO word combinationally; the top's
# ctl_clk loop leaves 300 ps to this partition's share of the path
set_max_delay 300 -from [get_ports {fl_rptr[*]}] -to [get_ports {fl_data[*]}]

# Flush outputs to the top's ctl_clk domain: the Gray write pointer and the link reset are synchronized
# there, and a word is read only three ctl_clk cycles after its pointer, so each is bounded, not timed
set flush_outputs [get_ports {fl_wptr[*] fl_lrst}]
set_max_delay 500 -to $flush_outputs
set_false_path -hold -to $flush_outputs
set_max_delay 900 -from [get_clocks ${lane_clock}_mux] -to [get_ports {fl_data[*]}]
set_false_path -hold -to [get_ports {fl_data[*]}]

# Crossings between the lane legs, the lane domain and the ring: every one enters a synchronizer or
# is held data behind a synchronized request, so each is bounded without hold: into the lane domain to
# about one lane period (constraints/grade.sdc), into the ring domain to 700 ps
set hi_clocks [get_clocks lclk_hi*]
set lo_clocks [get_clocks lclk_lo*]
set lane_clocks [get_clocks lclk_*]
set_max_delay $lane_sync_bound -ignore_clock_latency -from $hi_clocks -to $lo_clocks
set_max_delay $lane_sync_bound -ignore_clock_latency -from $lo_clocks -to $hi_clocks
set_max_delay 700 -ignore_clock_latency -from $lane_clocks -to [get_clocks ring_clk]
set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $lane_clocks
set_false_path -hold -from $hi_clocks -to $lo_clocks
set_false_path -hold -from $lo_clocks -to $hi_clocks
set_false_path -hold -from $lane_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $lane_clocks

# Scan ports in functional modes: the tester holds scan_in still and nothing samples scan_out, which
# shows a chain's last stage. Each gets a token budget of 100 ps against the lane clock, so that it
# stays constrained; scan_en holds the scan inputs of the flip-flops off.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival ${lane_clock}_mux]
set_input_delay {*}$scan_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Scan inputs of the flip-flops: scan_en holds every scan mux on its functional input, but the kit's
# scan flip-flop keeps an unconditional setup and hold check on SI, which would time each chain hop
# between the ring and lane domains as a crossing. The equivalence check of the final netlist with
# scan_en held low shows that no SI can change a register in these modes.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
