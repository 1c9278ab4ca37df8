# Full scan by database edits: every plain flip-flop becomes its scan twin after the floorplan, and the
# chains are stitched by location after the first global placement. The kit's scan flops have only
# QN, so each stage inverts; the shift test allows for that.

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> size vt]} {
        return "SDFHx${size}_ASAP7_75t_$vt"
    }
    return ""
}

# Swap D flops for scan flops, enable on scan_en, scan input left open until stitching
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# Flops of a synchronizer, which must never end a chain
proc synchronizer_stage {name} {
    return [regexp {\.stage_q\\?\[\d+\\?\]} $name]
}

# Remove the tie, or the buffer of a tie, that drives a net, and the tie once it has no load left
proc remove_tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            remove_tie_driver_if_unloaded $tie_net
        } else {
            error "scan: [$net getName] is driven by [$driver getName] ($master), not by a tie"
        }
    }
}

proc remove_tie_driver_if_unloaded {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Whether a flop's clock comes from the lane mux's merge gate, through clock gates or not
proc on_lane_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[$driver getName] eq "u_clk_mux.u_merge.u_or"} {
                return 1
            }
            if {![string match ICG* [[$driver getMaster] getName]]} {
                return 0
            }
            set net [[$driver findITerm CLK] getNet]
        }
    }
    return 0
}

# Stitch scan flops into chains that snake across the block in rows of equal height
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set count [llength $flops]
    if {$count == 0} {
        error "scan: no scan flip-flops to stitch"
    }

    # The lane mux's leg flops run on the raw leg clocks. They start the last chain, after its ring
    # flops, since a chain that ends on them makes its scan output a crossing from the other leg.
    set tail {}
    set rest {}
    foreach item $flops {
        if {[string match u_clk_mux.* [[lindex $item 0] getName]]} {
            lappend tail $item
        } else {
            lappend rest $item
        }
    }
    set flops $rest

    # Bands from south to north, one per chain; each band runs west to east or back. Flops off the lane
    # tree (the ring's) are clocked about 250 ps before the lane flops, so they start their band. The
    # one hop from them into a lane flop then takes delay cells, and no chain ends in the ring domain,
    # which would make its scan output a crossing in the functional modes.
    set flops [lsort -integer -index 2 $flops]
    set per_chain [expr {($count + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
        set band [lsort -integer $order -index 1 $band]
        set lane {}
        set early {}
        foreach item $band {
            if {[on_lane_tree [lindex $item 0]]} {
                lappend lane $item
            } else {
                lappend early $item
            }
        }
        if {$chain == $chains - 1} {
            set early [concat $early [lsort -index 0 -dictionary $tail]]
        }
        set band [concat $early $lane]

        # No chain ends on a synchronizer: its scan output would load a stage that must feed only the
        # next one. A multi-bit synchronizer can fill the end of a band, so the last other flop of the
        # band moves to its end.
        if {[synchronizer_stage [[lindex $band end 0] getName]]} {
            for {set at [expr {[llength $band] - 2}]} {$at >= 0} {incr at -1} {
                if {![synchronizer_stage [[lindex $band $at 0] getName]]} {
                    break
                }
            }
            if {$at < 0} {
                error "scan: chain $chain holds synchronizer stages alone"
            }
            set band [concat [lreplace $band $at $at] [list [lindex $band $at]]]
        }
        set previous [$block findNet "scan_in\[$chain\]"]
        foreach item $band {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }
        # The chain's last stage drives the scan output through a buffer onto the port's own net, in
        # place of the tie that synthesis left there, which may sit behind a buffer of its own
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        remove_tie_driver $out_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $band end 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # The chain as stitched, for the shift simulation of the block (make check-scan-top)
        puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $band] flip-flops"
    }
    puts "scan: $count scan flip-flops in $chains chains of up to $per_chain"
}

# Shift hold: a chain hop between branches of different depth can miss hold at scan_clk. The delay
# goes on the scan input alone, so that no functional path is slowed, as a general hold repair
# would do on the flop's shared output. Rounds repeat while scan inputs are within 8 ps of a miss.
proc scan_hold_buffers {rounds {margin 8}} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] ne "SI"} {
                continue
            }

            # One HB4 gives about 35 ps at the fast corner; port registers are dont_touch for their
            # size, so that is lifted around the insertion
            set slack [get_property $path slack]
            set name [get_full_name $pin]
            set inst [$block findInst [string map {\\ {}} [string range $name 0 end-3]]]
            if {$inst eq "NULL"} {
                error "scan: no instance for $name"
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set count [expr {$slack < -20 ? int((-$slack + $margin + 34) / 35) : 0}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $name] -buffer_name scan_hold \
                    -net_name scan_hold_net
            }
            if {$count == 0} {
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $name] -buffer_name scan_hold \
                    -net_name scan_hold_net
            }
            $inst setDoNotTouch $held
            incr added
        }
        puts "scan: round $round, $added scan inputs given hold delay"
        if {$added == 0} {
            break
        }
        if {$::env(WIRES) eq "global"} {
            global_route
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
}

# Capture hold: in scan_capture the misses are short crossings between domains whose trees differ
# in depth behind their test muxes. Each gets its delay at its own D pin, so that no other load of
# the launching net is slowed, in hold cells: one HB4 for each 35 ps at the fast corner, or one HB1
# for a miss under 20 ps. Returns the count of pins.
proc capture_hold_buffers {margin} {
    set block [ord::get_db_block]
    set added 0
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set slack [get_property $path slack]
        set name [get_full_name $pin]

        # Delay goes on this path's own input of the last gate before D, not on D, since a gate there
        # also passes other paths: on the read pointer's synchronizer, D pins padded for capture hold
        # delayed the lane reset into the same stage by 330 ps, 160 ps past the func_hi period.
        set points [get_property $path points]
        for {set i [expr {[llength $points] - 2}]} {$i > 0} {incr i -1} {
            set point_pin [get_property [lindex $points $i] pin]
            if {[get_property $point_pin direction] ne "input" || [get_property $point_pin is_port]} {
                continue
            }
            set cell [get_property $point_pin instance]
            if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] > 1
                    && ![get_property [get_property $cell liberty_cell] is_sequential]} {
                set name [get_full_name $point_pin]
            }
            break
        }
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]]
        if {$inst eq "NULL"} {
            error "scan: no instance for $name"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set deficit [expr {$margin - $slack}]
        if {$deficit > 20} {
            for {set i 0} {$i < int(($deficit + 34) / 35)} {incr i} {
                insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $name] -buffer_name capture_hold \
                    -net_name capture_hold_net
            }
        } else {
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $name] -buffer_name capture_hold \
                -net_name capture_hold_net
        }
        $inst setDoNotTouch $held
        incr added
    }
    return $added
}
