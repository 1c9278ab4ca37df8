# Holds a placed level to its floorplan and scan targets: outline, utilization, pin edges and layers,
# macro places and orientation, keep-outs, scan chains and routing layers. Any miss fails the run.
# Run by the router's shell from the repository's root with LEVEL and ODB set.
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "dsk_top"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef build/dsk_part/views/dsk_part.lef
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "outline %.2f x %.2f um, cells %.0f um2, utilization %.1f%%" $die_width $die_height $cell_area $utilization]

if {$level eq "dsk_part"} {
    set ratio [expr {$die_width / $die_height}]
    if {abs($ratio - 1.5) > 0.03} {
        miss [format "aspect ratio %.3f, target 3:2 with the long side south" $ratio]
    }
    # 62% of the routed design; placement sits below it by the tree and repair still to come
    set low [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 50.0}]
    set high [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 64.0}]
    if {$utilization < $low || $utilization > $high} {
        miss [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
    }
}

# Pins: edge and layer by port name
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set south_patterns {phy_* cu_* lclk_* lane_rst_n*}
set north_patterns {dq_* st_* fl_* ring_* scan_* test_mode rate_hi* ctl_*}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach pattern $south_patterns {
        if {[string match $pattern $name]} { set want south }
    }
    foreach pattern $north_patterns {
        if {[string match $pattern $name]} { set want north }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "pin $name is not placed"
        continue
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ne "M5"} {
        miss "pin $name on $layer, not M5"
    }
    set edge [edge_of $bterm]
    if {$want eq ""} {
        miss "pin $name has no edge in the floorplan plan"
    } elseif {$edge ne $want} {
        miss "pin $name on the $edge edge, planned $want"
    }
}

# PHY pin order on the south edge: pin p's samples lie west of pin p+1's
if {$level eq "dsk_part"} {
    set previous -1
    for {set pin 0} {$pin < 152} {incr pin} {
        set x [[[$block findBTerm "phy_main\[[expr {4 * $pin}]\]"] getBBox] xMin]
        if {$x <= $previous} {
            miss "PHY pin $pin is out of order on the south edge"
        }
        set previous $x
    }
}

# Macros: partitions in one row in R0, SRAMs with their pin edge facing a logic channel, keep-outs clear
set halo [expr {int(1.08 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        miss "macro $name is not fixed"
    }
    if {[$master getName] eq "dsk_part" && $orientation ne "R0"} {
        miss "partition $name in $orientation, planned R0"
    }
    if {[$master getName] eq "fakeram_256x64" && $orientation ni {R0 MY}} {
        miss "SRAM $name in $orientation, planned R0 or MY"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || $other eq $inst} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            if {[[$other getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
                miss "cell [$other getName] inside the keep-out of $name"
            }
        }
    }
}

# Scan: every flip-flop but the reset synchronizers' first two stages is a scan flop on a chain.
# Chains are followed through the buffers that port buffering and repair put on them. Repair can
# hang a chain's next scan input behind a functional output's inverter, beside that output's port
# buffer, so the whole buffer tree is searched for a scan input before a port ends the chain, and a
# scan output port wins over a functional one.
proc buffer_cell {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc chain_next {net} {
    set front [list $net]
    set seen [dict create]
    set ports {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[buffer_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $bterm
            }
        }
    }
    foreach bterm $ports {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {[llength $ports] > 0} {
        return [list port [lindex $ports 0]]
    }
    return {}
}
set chains [expr {$level eq "dsk_part" ? 16 : 8}]
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
        lassign [chain_next $net] kind object
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$object getName]]} {
                miss "chain $chain loops back at [$object getName]"
                break
            }
            dict set on_chain [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set end $object
            break
        }
    }
    if {$end eq "" || [$end getName] ne "scan_out\[$chain\]"} {
        miss "chain $chain does not end on scan_out\[$chain\]"
    }
    puts "chain $chain: $length flip-flops"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        miss "scan flop [$inst getName] is on no chain"
    }
    if {[string match DFFH* $master]} {
        miss "flip-flop [$inst getName] ($master) has no scan twin"
    }
}

# Routing layers as the flow sets them
set top_layer [expr {$level eq "dsk_part" ? "M6" : "M7"}]
set script [open flow/$level/floorplan.tcl]
set text [read $script]
close $script
if {![regexp "set_routing_layers -signal M2-$top_layer -clock M2-$top_layer" $text]} {
    miss "the floorplan does not limit signal and clock routing to M2-$top_layer"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [string range $top_layer 1 end]} {
            miss "net [$net getName] routed on [$layer getName]"
            break
        }
    }
}

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
