# Clock trees and setup repair at the slow corner.
source flow/common.tcl
read_db $build/placed.odb
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Trees from each clock's source; the lane tree starts at the lane mux's merge gate near the south
# edge. SLVT buffers and clusters of up to 32 sinks keep insertion near 260 ps at SS across the
# partition (the first tree, in LVT with clusters of 24, had six levels and 357 ps to the ports).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 32 -sink_clustering_max_diameter 60 {*}$cts_options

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
# registers to within 5 ps of a floor 27 ps ahead of the lane mean, and is then slowed until they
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
    # The floor: no port register more than 27 ps ahead of the lane mean, inside the specification's
    # port skew of 5% of the period (31.25 ps) by 4 ps, nor more than 40 ps ahead of the latest lane
    # register, which with the top's 16 ps between partitions keeps the lane skew from the top's
    # pins within 60 ps. Port groups kept their place against the mean from here to sign-off within
    # 1 ps, and the latest register moved from 7.7 to 10.9 ps behind it (run sx/part-l1-slack). A
    # floor 30 ps before the latest register left the output ports 6.2 ps short at sign-off.
    set floor [expr {max($mean - 27.0, $latest - 40.0)}]
    # The aim: a branch later than 5 ps behind the floor with its strongest buffer moves up the tree
    set target [expr {$floor + 5.0}]
    set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set branch_delay 25.0

    # Port leaves by the buffer that drives them
    set groups [dict create]
    foreach leaf [dict values $port_leaves] {
        set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        dict lappend groups [$parent getName] $leaf
    }

    set branches 0
    set branch_leaves {}
    foreach {parent_name leaves} $groups {
        set parent [$block findInst $parent_name]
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
        set rounds 0
        while {1} {
            # Of all sizes, the one whose registers land earliest at or after the floor
            set best ""
            set best_at 0.0
            foreach size $sizes {
                $branch swapMaster [[ord::get_db] findMaster $size]
                set at [branch_arrival $leaves $lane_clock]
                if {$at >= $floor && ($best eq "" || $at < $best_at)} {
                    set best $size
                    set best_at $at
                }
            }
            if {$best ne "" || $rounds == 3} {
                break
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
            incr delays
            incr rounds
        }
        if {$best eq ""} {
            set best [lindex $sizes end]
        }
        $branch swapMaster [[ord::get_db] findMaster $best]
        if {$best ne [lindex $sizes 0]} {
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

# SRAM clock gates at the top. Each SRAM's clock passes a gate of its own that the tree builder
# balances as a register sink, so the SRAM clock came a gate's delay after the registers. Its data
# out leaves ctl_clk's registers only some 20 ps of setup (the plan's review, PR-2), so each gate's
# clock input moves up the tree, one buffer level at a time, until the SRAM's clock pin comes no
# later than 3 ps after the mean of ctl_clk's registers.
if {$level eq "dsk_top"} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks ctl_clk] -clock_pins] {
        if {[string match *u_macro* [get_full_name $pin]]} {
            continue
        }
        set sum [expr {$sum + [rise_arrival $pin ctl_clk]}]
        incr count
    }
    set ctl_mean [expr {$sum / $count}]
    set moves 0
    set gates 0
    foreach gate [$block getInsts] {
        if {![string match {u_sram*.u_icg.u_gate} [$gate getName]]} {
            continue
        }
        set macro [$block findInst "[string range [$gate getName] 0 end-[string length .u_icg.u_gate]].u_macro"]
        set macro_clock [get_pins "[$macro getName]/clk"]
        incr gates
        set start [rise_arrival $macro_clock ctl_clk]
        set up 0
        while {[rise_arrival $macro_clock ctl_clk] > $ctl_mean + 3.0} {
            set clock_net [[$gate findITerm CLK] getNet]
            set driver [$clock_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $upper
            # A buffer that drove only this gate drives nothing now
            if {[llength [$clock_net getITerms]] == 1} {
                set idle [$driver getInst]
                [$idle findITerm A] disconnect
                odb::dbInst_destroy $idle
                odb::dbNet_destroy $clock_net
            }
            estimate_parasitics -placement
            incr up
            incr moves
        }
        puts [format "cts: %s clock %.1f ps, %d levels up, %.1f ps (ctl_clk register mean %.1f)" \
            [$macro getName] $start $up [rise_arrival $macro_clock ctl_clk] $ctl_mean]
    }
    puts "cts: $gates SRAM clock gates, $moves moves up the tree"
}

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

write_db $build/cts_tree.odb
