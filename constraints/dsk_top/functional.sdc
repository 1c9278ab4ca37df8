# Top, functional modes. The mode file sets lane_leg (hi or lo) before sourcing this one.
# Units: ps and fF. Each partition is timed by its own view, so its lane mux is inside that view.

set partitions {0 1 2 3 4 5 6 7}
set other_leg [expr {$lane_leg eq "hi" ? "lo" : "hi"}]

# Clocks: the lane clocks of each partition, the controller clock and the ring
source constraints/grade.sdc
foreach n $partitions {
    create_clock -name lclk_hi_p$n -period $lane_hi_period [get_ports lclk_hi_p$n]
    create_clock -name lclk_lo_p$n -period $lane_lo_period [get_ports lclk_lo_p$n]
}
create_clock -name ctl_clk -period 952 [get_ports ctl_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Test logic off in functional modes, scan_clk held low by the tester
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# Uncertainty: the specification's setup floors for both grades (3% of the 5.6 Gb/s periods, 3.4% of
# the 6.4 Gb/s ones), 8 ps for hold
set_clock_uncertainty -setup 21.5 [get_clocks lclk_hi_p*]
set_clock_uncertainty -setup 42.9 [get_clocks lclk_lo_p*]
set_clock_uncertainty -setup 28.6 [get_clocks ctl_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates: 5% on cells and nets; 10% on the SRAMs, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

foreach n $partitions {
    set lane_clock lclk_${lane_leg}_p$n

    # PHY sample bus: valid from 464 ps after the lane clock edge at the pin to 400 ps after the next
    set phy_inputs [get_ports "phy_main_p$n\[*\] phy_shdw_p$n\[*\] phy_vld_p$n phy_wperr_p$n\[*\] phy_halted_p$n"]
    set_input_delay -clock $lane_clock -max 464 $phy_inputs
    set_input_delay -clock $lane_clock -min 400 $phy_inputs

    # Code update, data and status: 250 ps outside, each way
    set lane_outputs [get_ports "cu_*_p$n* dq_*_p$n* st_*_p$n*"]
    set_output_delay -clock $lane_clock -max 250 $lane_outputs
    set_output_delay -clock $lane_clock -min 0 $lane_outputs

    # The other leg is closed in this mode, so its clock launches nothing that leaves the block
    set_false_path -from [get_clocks lclk_${other_leg}_p$n] -to $lane_outputs
}

# Register ring: 2.0 ns each way
set ring_inputs [get_ports {ring_din[*] ring_din_frm}]
set ring_outputs [get_ports {ring_dout[*] ring_dout_frm}]
set_input_delay -clock ring_clk -max 2000 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 2000 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs

# Asynchronous inputs: each enters a synchronizer, so it is bounded and has no hold check. The lane
# ports' bound is the grade's crossing bound into the lane domain (constraints/grade.sdc), the
# controller's and the ring's resets keep 700 ps.
set lane_async_inputs [get_ports {rate_hi_p* lane_rst_n_p*}]
set async_inputs [get_ports {rate_hi_p* lane_rst_n_p* ctl_rst_n ring_rst_n}]
set_max_delay $lane_sync_bound -from $lane_async_inputs
set_max_delay 700 -from [get_ports {ctl_rst_n ring_rst_n}]
set_false_path -hold -from $async_inputs

# Crossings between each partition's lane clocks, the controller clock and the ring: synchronized
# pointers, resets and handshakes, or held data behind them, so each is bounded without hold. The
# flush write pointer, a Gray count that can step every lane cycle, keeps its bits within one lane
# period by the grade's bound into ctl_clk. The read pointer steps once a ctl_clk cycle and the ring's
# crossings are four-phase handshakes, so the rest keep 700 ps at both grades.
set lane_clocks [get_clocks lclk_*]
foreach {from to bound} [list $lane_clocks [get_clocks ctl_clk] $lane_sync_bound $lane_clocks [get_clocks ring_clk] 700 \
        [get_clocks {ctl_clk ring_clk}] $lane_clocks 700 \
        [get_clocks ctl_clk] [get_clocks ring_clk] 700 [get_clocks ring_clk] [get_clocks ctl_clk] 700] {
    set_max_delay $bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}
# Flat timing sees the whole path into a partition and keeps the full bound
if {![info exists ::flat_hierarchy]} {
    # Into the partitions, the bound ends at a view's setup arc, and each view folds its own lane-tree
    # insertion (260 ps at SS, 275 in the low leg) into that arc as a credit that -ignore_clock_latency
    # leaves in. Flat timing showed the reset path 43 ps over 700 ps while the top met it, so the top's
    # share is 700 ps less 280.
    set_max_delay 420 -ignore_clock_latency -from [get_clocks {ctl_clk ring_clk}] -to $lane_clocks
}
# Flush words: a word is read only after its Gray write pointer has passed the three-stage
# synchronizer, at least two ctl_clk cycles after it was written, so the word's path from the
# partition's FIFO to the receiver's word register is bounded by those two cycles less a margin, not
# by one. The bound ends at the word registers, since a -through at a view's pin binds no path in
# every timer.
set_max_delay 1800 -ignore_clock_latency -from $lane_clocks -to [get_pins {u_rx*.word[*/D}]

# Lane legs of one partition: its mux switches between them behind synchronized enables, so
# their crossings are bounded without hold
foreach n $partitions {
    set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks lclk_hi_p$n] -to [get_clocks lclk_lo_p$n]
    set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks lclk_lo_p$n] -to [get_clocks lclk_hi_p$n]
    set_false_path -hold -from [get_clocks lclk_hi_p$n] -to [get_clocks lclk_lo_p$n]
    set_false_path -hold -from [get_clocks lclk_lo_p$n] -to [get_clocks lclk_hi_p$n]
}

# Scan ports in functional modes: the tester holds scan_in still and nothing samples scan_out, which
# shows a chain's last stage. Each gets a token budget of 100 ps against the controller clock, so that
# it stays constrained; scan_en holds the scan inputs of the flip-flops off.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$scan_outside -max 100 [get_ports {scan_in[*] scan_in_p*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*] scan_in_p*}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*] scan_out_p*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*] scan_out_p*}]
# A partition's scan output shows its last chain stage, a lane register, so against ctl_clk it falls
# under the lane crossing bound above. Nothing samples it in these modes, and the partition's own
# clock-to-output takes most of that bound, so these ports get 1 ns.
set_max_delay 1000 -ignore_clock_latency -from $lane_clocks -to [get_ports {scan_out_p*}]
# The partitions' scan inputs likewise reach a lane register's scan input, which flat timing showed
# 20 ps over the crossing bound at SS; the tester holds them still in these modes.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in_p*}] -to $lane_clocks

# Scan inputs of the flip-flops: scan_en holds every scan mux on its functional input, but the kit's
# scan flip-flop keeps an unconditional setup and hold check on SI. A chain hop between two domains
# would then be timed as a crossing, and shift-mode hold buffers on it would cost setup here. The
# equivalence check of the final netlist with scan_en held low shows that no SI can change a register
# in these modes.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
