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

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

write_db $build/cts_tree.odb
