# Scan clock balance at the top, in capture at the fast corner, sourced by the repair step
# scan_balance. The scan tree gives the partitions' pins and the test muxes one arrival, but behind
# its test mux the controller's tree is some 265 ps deep, against 220 from a partition's pin to its
# registers and 15 for the top's ring node. Before this step the flush pointers and link resets left
# the partitions 15 to 35 ps before the receivers took the capture edge, and the ring node's held
# address and data reached the controller side 300 ps early. Hold buffers on those paths would cost
# the functional bounds of the flush link and ring, so buffers on the scan clock alone, ahead of
# each partition's pin and of each copy of the ring's test mux, move those registers instead. A
# buffer goes in only while the path it helps is under 30 ps of hold slack and the paths it takes
# from keep more than 75. The partitions' views read the flush link reset into a partition 44 ps
# better than flat timing at FF, and with 45 here it missed hold by 2.9 ps flat at SS. The buffers are SLVT, as the trees are, so that the balance set here at FF
# holds at SS too: with RVT buffers the partitions came out later at SS, and the read pointer into
# one missed hold by 13 ps there in flat timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc delay_scan_pin {pin name} {
    global block dbu
    set box [$pin getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
        -buffer_name $name -net_name $name -location $location
}

set partitions {}
set ring_muxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dsk_part"} {
        lappend partitions [$inst getName]
    } elseif {[string match *u_ring_tmux*u_mux [$inst getName]]} {
        lappend ring_muxes [$inst getName]
    }
}

array set added {}
foreach name [concat $partitions ring] {
    set added($name) 0
}
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    foreach name $partitions {
        set out [worst_hold -through [get_pins "$name/fl_wptr* $name/fl_lrst $name/fl_data*"]]
        set in [worst_hold -through [get_pins "$name/fl_rptr* $name/fl_crst"]]
        if {$out < 30 && $in > 75} {
            delay_scan_pin [[$block findInst $name] findITerm scan_clk] ${name}_scan_delay
            incr added($name)
            incr changed
        }
    }
    set into_controller [worst_hold -from [get_pins u_ring.u_port.*/CLK] -to [get_pins u_ring.u_far.*/D]]
    set into_ring [worst_hold -from [get_pins u_ring.u_far.*/CLK] -to [get_pins u_ring.u_port.*/D]]
    if {$into_controller < 30 && $into_ring > 75} {
        foreach mux $ring_muxes {
            delay_scan_pin [[$block findInst $mux] findITerm A1] ring_scan_delay
        }
        incr added(ring)
        incr changed
    }
    if {$changed == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach name [concat $partitions ring] {
    puts "scan balance: $name $added($name) buffers"
}
puts [format "scan balance: ring node into the controller %.1f ps, back %.1f ps" $into_controller $into_ring]
