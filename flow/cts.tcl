# Clock trees and setup repair at the slow corner.
source flow/common.tcl
read_db $build/placed.odb
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees from each clock's source; the lane tree starts at the lane mux's merge gate near the south
# edge. SLVT buffers and clusters of up to 32 sinks keep insertion near 260 ps at SS across the
# partition (the first tree, in LVT with clusters of 24, had six levels and 357 ps to the ports).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 32 -sink_clustering_max_diameter 60 {*}$cts_options

# The lane legs' test muxes straight on the clock pins. The tree builder gives each clock pin a
# root buffer for the few registers that it clocks directly, and hung the high leg's test mux behind
# it, 16.3 ps that every lane register and port register paid in func_hi, where the partition's
# output ports missed the budget by 0.16 ps (run sx/part-l4-slack). The mux input goes onto the pin's
# own net, beside that buffer.
if {$level eq "dsk_part"} {
    set bypassed 0
    foreach leg {hi lo} {
        set mux [$block findInst u_clk_mux.u_tmux_$leg.u_mux]
        set port_net [[$block findBTerm lclk_$leg] getNet]
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[[[$driver getInst] findITerm A] getNet] ne $port_net} {
                continue
            }
            $iterm disconnect
            $iterm connect $port_net
            incr bypassed
        }
    }
    puts "cts: $bypassed lane test mux inputs moved onto their clock pins"
}

# Port register leaves at full strength
# The clock gates' subtrees changed the tree's clustering, and two leaves of dq_ port registers came
# out as BUFx8 buffers 45 ps long, 7 ps behind the other port leaves. The output budget leaves those
# paths about 1 ps, so every leaf that clocks a port register (dont_touch since placement) takes the
# strongest buffer.
if {$level eq "dsk_part"} {
    set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set port_leaves {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$leaf getMaster] getName]]} {
            dict set port_leaves [$leaf getName] $leaf
        }
    }
    set resized 0
    foreach leaf [dict values $port_leaves] {
        if {[$leaf getMaster] ne $strong} {
            $leaf swapMaster $strong
            incr resized
        }
    }
    puts "cts: $resized of [dict size $port_leaves] port register leaves resized to BUFx12f"
}

# Early branch for the partition's port registers. The balanced tree clocks them 15 to 20 ps after
# the mean of the lane registers, since they stand at the north and south edges, farthest from the
# root. At 6.4 Gb/s the outputs need them ahead of the mean instead. The port leaves under one buffer
# get a buffer of their own beside them, driven from the deepest net above that brings their
# registers to within 5 ps of a floor 23 ps ahead of the lane mean, and is then slowed until they
# are no earlier than that floor, within the specification's port skew and lane skew of 60 ps
# (specification, Clocks and modes, Lane tree). Hanging the leaves on those nets
# directly loaded them with 45 um of wire each and made the rest of the tree 15 ps later.
# The paths out of these registers are held by the later repairs in every mode.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach line [split $text \n] {
        if {[string first "($clock ^) " $line] != 0} {
            continue
        }
        foreach {edge times} [lrange [split [string trim [string range $line [string length "($clock ^) "] end]]] 0 3] {
            lassign [split $times :] early late
            if {[string is double -strict $late]} {
                return $late
            }
        }
    }
    error "cts: no rising arrival of $clock at [get_full_name $pin]"
}

if {$level eq "dsk_part"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set lane_clock lclk_hi_mux
    set sum 0.0
    set latest 0.0
    set sinks [all_registers -rise_clock [get_clocks $lane_clock] -clock_pins]
    foreach pin $sinks {
        set at [rise_arrival $pin $lane_clock]
        set sum [expr {$sum + $at}]
        set latest [expr {max($latest, $at)}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    # The floor: no port register more than 23 ps ahead of the lane mean, inside the specification's
    # port skew of 5% of the period (31.25 ps), nor more than 40 ps ahead of the latest lane
    # register, which with the top's 16 ps between partitions keeps the lane skew from the top's
    # pins within 60 ps. The earliest port register lands 1.5 to 2.5 ps further ahead of the mean
    # at sign-off than here (runs sx/part-l2-slack, sx/part-l6-slack). At 27 ps the output ports
    # met the budget by 10.3 ps but the port skew read 29.6 ps and the lane spread 41.2 ps inside
    # the partition (run sx/part-l6-slack); at 30 ps before the latest register instead of the mean,
    # the output ports missed by 6.2 ps (run sx/part-l1-slack).
    set floor [expr {max($mean - 23.0, $latest - 40.0)}]
    # The aim: a branch later than 5 ps behind the floor with its strongest buffer moves up the tree
    set target [expr {$floor + 5.0}]
    set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set branch_delay 25.0

    # Port leaves by the buffer that drives them
    set groups [dict create]
    foreach leaf [dict values $port_leaves] {
        set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        dict lappend groups [list [$parent getName]] $leaf
    }

    set branches 0
    set branch_leaves {}
    foreach {key leaves} $groups {
        set parent [$block findInst [lindex $key 0]]
        set below 0.0
        foreach leaf $leaves {
            set leaf_out [get_pins [$leaf getName]/Y]
            foreach load [get_pins -of_objects [get_nets -of_objects $leaf_out] -filter "direction == input"] {
                set below [expr {max($below, [rise_arrival $load $lane_clock] - [rise_arrival [get_pins [$leaf getName]/A] $lane_clock])}]
            }
        }
        # Nets above the leaves, deepest first, with the arrival that a branch from each would give;
        # the branch starts from the deepest that meets the aim, and the nets above it stay at hand
        set source ""
        set chain {}
        set inst $parent
        while {1} {
            set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set at [expr {[rise_arrival [get_pins [$driver getName]/Y] $lane_clock] + $branch_delay + $below}]
            lappend chain [[$driver findITerm Y] getNet]
            if {$source eq "" && $at <= $target} {
                set source [lindex $chain end]
            }
            set inst $driver
        }
        if {[llength $chain] == 0} {
            continue
        }
        if {$source eq ""} {
            set source [lindex $chain end]
        }
        set chain [lrange $chain [lsearch -exact $chain $source] end]
        set x 0
        set y 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            incr x $lx
            incr y $ly
        }
        set branch [odb::dbInst_create $block $branch_master "port_branch_$branches"]
        set branch_net [odb::dbNet_create $block "port_branch_net_$branches"]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $source
        [$branch findITerm Y] connect $branch_net
        foreach leaf $leaves {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $branch_net
        }

        # A buffer whose leaves all moved drives nothing now
        set parent_net [[$parent findITerm Y] getNet]
        if {[llength [$parent_net getITerms]] == 1} {
            [$parent findITerm A] disconnect
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $parent_net
        }
        $branch setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
        $branch setPlacementStatus PLACED
        lappend branch_leaves $branch $leaves $chain
        incr branches
    }
    global_connect
    detailed_placement

    # The branch's own delay is an estimate: a branch that spans a long row of leaves came out 23 ps
    # later than it, behind the lane mean (the tree of the gated shadow samples). Measured once
    # placed, a branch later than the aim moves to the next net up while there is one.
    # A branch one level up can land more than the floor ahead: of its buffer's sizes, which step
    # by 5 to 20 ps under a long row of leaves, it takes the one whose registers land earliest at or
    # after the floor. Where the smallest size is still ahead of the floor, a delay buffer goes in
    # front of the branch and the sizes are tried again, up to three times. Without it, the branch of the cu_ port
    # registers and the input samples beside them at the south-west corner stayed at BUFx3 and 33.4
    # ps ahead of the lane mean at sign-off, over the specification's port skew of 5% of the period
    # (run speed2/part-h, the layout of commit fc69381).
    # The arrival of a branch is the mean over the first register of each of its leaves.
    proc branch_arrival {leaves lane_clock} {
        set sum 0.0
        foreach leaf $leaves {
            set leaf_out [get_pins [$leaf getName]/Y]
            set register_clock [lindex [get_pins -of_objects [get_nets -of_objects $leaf_out] -filter "direction == input"] 0]
            set sum [expr {$sum + [rise_arrival $register_clock $lane_clock]}]
        }
        return [expr {$sum / [llength $leaves]}]
    }
    estimate_parasitics -placement
    set sizes {}
    foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3} {
        if {[[ord::get_db] findMaster ${size}_ASAP7_75t_SL] ne "NULL"} {
            lappend sizes ${size}_ASAP7_75t_SL
        }
    }
    set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set delay_sizes {BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    set slowed 0
    set delays 0
    set raised 0
    foreach {branch leaves chain} $branch_leaves {
        set up 0
        while {[branch_arrival $leaves $lane_clock] > $target + 3.0 && $up + 1 < [llength $chain]} {
            incr up
            [$branch findITerm A] disconnect
            [$branch findITerm A] connect [lindex $chain $up]
            estimate_parasitics -placement
            incr raised
        }
        # Configurations: no delay buffer or up to three in front, the one nearest the branch in
        # any of four sizes, and the branch in any of its sizes. The one whose registers land
        # earliest at or after the floor stands; a delay buffer is tried only while none lands within
        # 2 ps after the floor, and taken out again if it lands no closer.
        set delay_list {}
        set best ""
        set best_at 0.0
        while {1} {
            set dsizes [expr {[llength $delay_list] > 0 ? $delay_sizes : [list ""]}]
            foreach dsize $dsizes {
                if {$dsize ne ""} {
                    [lindex $delay_list end] swapMaster [[ord::get_db] findMaster $dsize]
                }
                foreach size $sizes {
                    $branch swapMaster [[ord::get_db] findMaster $size]
                    set at [branch_arrival $leaves $lane_clock]
                    if {$at >= $floor && ($best eq "" || $at < $best_at)} {
                        set best [list [llength $delay_list] $dsize $size]
                        set best_at $at
                    }
                }
            }
            if {($best ne "" && $best_at <= $floor + 2.0) || [llength $delay_list] == 3
                    || ($best ne "" && [lindex $best 0] < [llength $delay_list])} {
                break
            }
            if {[llength $delay_list] > 0} {
                [lindex $delay_list end] swapMaster [[ord::get_db] findMaster [lindex $delay_sizes end]]
            }
            set in_net [[$branch findITerm A] getNet]
            set delay [odb::dbInst_create $block $delay_master "port_branch_delay_$delays"]
            set delay_net [odb::dbNet_create $block "port_branch_delay_net_$delays"]
            $delay_net setSigType CLOCK
            [$branch findITerm A] disconnect
            [$delay findITerm A] connect $in_net
            [$delay findITerm Y] connect $delay_net
            [$branch findITerm A] connect $delay_net
            lassign [$branch getLocation] bx by
            $delay setLocation $bx $by
            $delay setPlacementStatus PLACED
            estimate_parasitics -placement
            lappend delay_list $delay
            incr delays
        }
        if {$best eq ""} {
            set best [list [llength $delay_list] [lindex $delay_sizes end] [lindex $sizes end]]
        }
        # Back to the best configuration: delay buffers beyond it come out
        lassign $best keep dsize size
        while {[llength $delay_list] > $keep} {
            set delay [lindex $delay_list end]
            set delay_list [lrange $delay_list 0 end-1]
            set in_net [[$delay findITerm A] getNet]
            set out_net [[$delay findITerm Y] getNet]
            [$branch findITerm A] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $out_net
            [$branch findITerm A] connect $in_net
            incr delays -1
        }
        if {$dsize ne ""} {
            [lindex $delay_list end] swapMaster [[ord::get_db] findMaster $dsize]
        }
        $branch swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set rounds [llength $delay_list]
        if {$size ne [lindex $sizes 0]} {
            incr slowed
        }
        puts [format "cts: port branch %s from %s (%d up), %s, %.1f ps, %d delay buffers" [$branch getName] \
            [[[$branch findITerm A] getNet] getName] $up [[$branch getMaster] getName] \
            [branch_arrival $leaves $lane_clock] $rounds]
    }
    if {$delays > 0} {
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "cts: %d port branches for %d port register leaves, aim %.1f ps, not before %.1f (lane mean %.1f), %d moves up, %d resized, %d delay buffers" \
        $branches [dict size $port_leaves] $target $floor $mean $raised $slowed $delays]
}

# Cells that drive a clock, from each clock's source through buffers, gates and muxes
proc clock_network_cells {} {
    set cells [dict create]
    foreach clock [all_clocks] {
        set queue [get_property $clock sources]
        while {[llength $queue] > 0} {
            set queue [lassign $queue driver]
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
                if {[get_property $pin is_hierarchical]} {
                    continue
                }
                set inst [get_property $pin instance]
                if {[dict exists $cells [get_full_name $inst]]} {
                    continue
                }
                foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    if {[sta::is_clock $out]} {
                        dict set cells [get_full_name $inst] 1
                        lappend queue $out
                    }
                }
            }
        }
    }
    return [dict keys $cells]
}

# Scan clock at the top: it runs from its pin to the eight partitions and to the test muxes of the
# controller and ring trees, some 700 um each way. The functional modes hold it low, so the trees
# above leave it out and placement buffered it as data, in a chain that reached the far partition
# 850 ps after the controller's test mux. In capture that skew lay across the flush and ring paths
# into the partitions (680 ps of hold at SS). Its buffers go, and it gets a balanced tree of its own.
# The scan tree's build follows scan_clk through the test muxes down to the controller's and the
# ring's registers, and balancing those ways for scan_clk resized 154 of the 207 cells of the ctl_clk
# tree, which took its skew from 26 to 57 ps at SS before routing. We hold the functional trees
# (every cell that drives a clock so far, test muxes included) while it builds.
if {$level eq "dsk_top"} {
    set functional_cells [get_cells [clock_network_cells]]
    puts "cts: [llength $functional_cells] cells of the functional trees held during the scan tree"
    set_dont_touch $functional_cells

    set port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
    set scan_root [[$port_buffer findITerm Y] getNet]
    set scan_buffers {}
    set nets [list $scan_root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend scan_buffers [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    puts "cts: [llength $scan_buffers] data buffers removed from the scan clock"
    if {[llength $scan_buffers] > 0} {
        remove_buffers {*}$scan_buffers
    }
    unset_case_analysis [get_ports scan_clk]
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    clock_tree_synthesis -clk_nets [$scan_root getName] \
        -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
        -root_buf BUFx12f_ASAP7_75t_SL {*}$cts_options
    unset_dont_touch $functional_cells
}

# Constraints again with the tree built, then setup repair on propagated clocks. Hold and the scan
# inputs follow in sessions of their own at the fast corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's 1,216 sample inputs from the PHY each feed one capture register, which stands at
# its pin, with over 130 ps of setup and hold at both grades. Their port buffers carried the samples'
# toggles for 1.08 mW of the partition's 31.52 mW at 6.4 Gb/s, where the goal is 31.5 (run
# sx/part-l2-pwr), so they go once the trees stand and each pin drives its register's D pin; the
# top's own port buffer drives the pin, as before. Taken out at placement instead, they moved the
# capture registers and the tree around them, and the port branches came out 28 to 42 ps ahead of
# the lane mean at sign-off, over the port skew (run sx/part-l3-slack).
if {$level eq "dsk_part"} {
    set unbuffered 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^phy_(main|shdw)\[} [$bterm getName]]} {
            continue
        }
        set port_net [$bterm getNet]
        if {[llength [$port_net getITerms]] != 1} {
            error "cts: [$bterm getName] drives [llength [$port_net getITerms]] pins, not its port buffer alone"
        }
        set buffer [[lindex [$port_net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "cts: [$bterm getName] drives [[$buffer getMaster] getName], not a port buffer"
        }
        set out [[$buffer findITerm Y] getNet]
        set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            error "cts: [$bterm getName] has [llength $loads] loads behind its port buffer, not one"
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        [lindex $loads 0] connect $port_net
        incr unbuffered
    }
    puts "cts: $unbuffered sample inputs without a port buffer"
    estimate_parasitics -placement
}

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

write_db $build/cts_tree.odb
