# One ECO round on the routed database, in one mode: timing on extracted wires, repair, legalization
# of the changed cells only, and routing of the nets they touch. IN and OUT name the databases, STEP
# is design, setup or hold, CORNER or CORNERS the corners, as for flow/repair.tcl, SCAN_HOLD_MARGIN
# the hold margin of the scan inputs in ps, and HOLD_MARGIN, where given, that of the other endpoints.
source flow/common.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set top_layer [expr {$level eq "dsk_part" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]

# Cells as routed, to find what the repair changes
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts [format "eco %s before: setup %.1f, hold %.1f" $::env(STEP) [worst_slack -max] [worst_slack -min]]

global_route -start_incremental
set extra_nets {}
switch $::env(STEP) {
    unhold {
        # Hold cells on the paths that miss setup in this mode, where the modes that asked for them
        # no longer need them. At the top of the flow of commit 130ca8c, the write pointer's
        # crossing from partition 0 into its receiver missed its bound by 30.8 ps behind seven hold
        # cells (85 ps at SS), while its capture hold had 124 ps at FF and no other mode timed it
        # for hold. The stage's guard times every mode's hold after this round and mends any that it
        # took under its floor.
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name [get_property $pin instance]]
                if {[regexp {^(hold|capture_hold)[0-9]+$} $name] && $name ni $names} {
                    lappend names $name
                }
            }
        }
        set loads {}
        foreach name $names {
            set inst [$block findInst $name]
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
            }
        }
        if {[llength $names] > 0} {
            remove_buffers {*}$names
        }
        foreach load $loads {
            lassign $load inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                lappend extra_nets [[$inst findITerm $pin_name] getNet]
            }
        }
        puts "eco: [llength $names] hold cells taken off paths that miss setup"
    }
    design {
        # scan_en is held by case analysis in every mode, which hides its long net from the repair,
        # while its slew at the scan flops still counts
        unset_case_analysis [get_ports scan_en]
        repair_design
    }
    setup {
        # 10 ps in hand, since the sign-off's extraction and ours differ by a few ps either way.
        # Placement fixed the port registers and their inverters in strong SLVT and kept them from
        # the repairs, which would size them down for area. The partition's thinnest paths run
        # through them to the dq_ ports, so this round may resize them for those paths (it took 61
        # of the 576 dq_ inverters from x3 to x2, which loads the register less), and they are held
        # again after it.
        set port_cells {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} {
                lappend port_cells $inst
                $inst setDoNotTouch 0
            }
        }
        repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
        foreach inst $port_cells {
            $inst setDoNotTouch 1
        }
    }
    hold {
        # Chain hops first, at their load pins, then the rest on wires extracted again
        source flow/scan.tcl
        set ::env(WIRES) placement
        scan_hold_buffers 1 $::env(SCAN_HOLD_MARGIN)
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

        # Scan clock into the partition's ring: the ring tree is shallow (about 20 ps behind its
        # test mux against 230 for the lane tree at SS), and in capture the ring node's held address
        # and data reached the lane side 115 ps inside hold at FF. Buffers ahead of every copy of the
        # ring's test mux, on its scan input alone, bring the ring's registers up to the lane's mean
        # arrival. The functional ring clock enters the mux on its other input and keeps its tree.
        # This is done here, on the routed partition, because the same buffers placed with the tree
        # moved the dq_ port paths by 2.8 ps. The fast corner, where the ring's paths are shortest,
        # sets the count.
        if {$level eq "dsk_part" && $mode eq "scan_capture" && $corner eq "FF"} {
            proc clock_sinks {pin} {
                set sinks {}
                set nets [list [$pin getNet]]
                while {[llength $nets] > 0} {
                    set net [lindex $nets 0]
                    set nets [lrange $nets 1 end]
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set inst [$iterm getInst]
                        if {[string match BUF* [[$inst getMaster] getName]]} {
                            lappend nets [[$inst findITerm Y] getNet]
                        } else {
                            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                        }
                    }
                }
                return $sinks
            }
            proc mean_arrival {pins} {
                set sum 0.0
                foreach pin $pins {
                    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                }
                return [expr {$sum / [llength $pins]}]
            }
            set lane_sinks [clock_sinks [[$block findInst u_clk_mux.u_merge.u_or] findITerm Y]]
            set ring_muxes {}
            set ring_sinks {}
            foreach inst [$block getInsts] {
                if {[string match *u_ring_tmux*u_mux [$inst getName]]} {
                    lappend ring_muxes [$inst getName]
                    set ring_sinks [concat $ring_sinks [clock_sinks [$inst findITerm Y]]]
                }
            }
            set delays 0
            while {$delays < 30} {
                set lane_mean [mean_arrival $lane_sinks]
                set ring_mean [mean_arrival $ring_sinks]
                if {$lane_mean - $ring_mean < 10} {
                    break
                }
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [lmap mux $ring_muxes {string cat $mux /A1}] \
                    -load_pins_on_diff_nets -buffer_name ring_scan_delay -net_name ring_scan_delay
                incr delays
                estimate_parasitics -placement
            }
            puts [format "eco: %d buffers ahead of the %d copies of the ring's test mux, mean arrival %.1f ps at the lane and %.1f at the ring" \
                $delays [llength $ring_muxes] $lane_mean $ring_mean]
            extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        }

        # Guard and final rounds of the stage (flow/eco_stage.sh) give their own margin
        set raised [info exists ::env(HOLD_MARGIN)]

        # Capture: delay at the D pins of the crossings that miss (flow/scan.tcl). The repair's own
        # choice at the partition buffered the read pointer's whole net, 210 ps over the bound of
        # the flush read mux on the same pointer.
        if {$mode eq "scan_capture"} {
            set capture_margin [expr {$raised ? $::env(HOLD_MARGIN) : 10}]
            puts "eco: [capture_hold_buffers $capture_margin] capture endpoints given hold delay at their D pins"
            extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        }
        set_false_path -hold -from [all_registers -clock_pins] -to [get_pins */SI]

        # The repair also pads endpoints that meet hold narrowly, 292 buffers at the partition in
        # capture, where those D pins already have 10 ps. A margin just under 0 leaves that out.
        set hold_margin [expr {$raised ? $::env(HOLD_MARGIN) : 5}]
        if {$mode eq "scan_capture"} {
            set hold_margin -0.001
        }
        repair_timing -hold -hold_margin $hold_margin
    }
}

# Only new and changed cells move in legalization
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# Wires of every net on a new, resized or moved cell go, and the router lays them again
set touched {}
foreach net $extra_nets {
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "eco %s after: setup %.1f, hold %.1f" $::env(STEP) [worst_slack -max] [worst_slack -min]]
write_db $::env(OUT)
