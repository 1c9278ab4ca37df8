# One timing repair step on a built tree, at one corner and in one mode, in a session of its own.
# With two corners loaded, the lane clock generated at the mux took the slow latency at the fast corner
# too, and hold repair then padded paths that were clean one corner at a time. IN and OUT name the
# databases, STEP is setup, hold, scan_hold or scan_balance, and WIRES is placement or global.
source flow/common.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set top_layer [expr {$level eq "dsk_part" ? "M6" : "M7"}]
if {$::env(WIRES) eq "global"} {
    set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
    global_route -congestion_report_file $build/reports/congestion_$::env(STEP).rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

switch $::env(STEP) {
    setup {
        repair_timing -setup -repair_tns 100 -skip_buffer_removal
    }
    hold {
        # Chain hops are repaired in scan_shift, at the load pin, so that no delay lands on the
        # functional net that the chain shares. Paths from the scan input ports stay in.
        set_false_path -hold -from [all_registers -clock_pins] -to [get_pins */SI]

        # Capture's crossings take their delay at their own D pins, and the repair's padding of
        # endpoints that meet hold narrowly, which put 12 buffers on each flush pointer into the
        # receivers at the top (46 ps over their 700 ps bound), is left out by a margin under 0
        if {$mode eq "scan_capture"} {
            source flow/scan.tcl
            puts "repair: [capture_hold_buffers 15] capture endpoints given hold delay at their D pins"
            if {$::env(WIRES) eq "global"} {
                global_route
                estimate_parasitics -global_routing
            } else {
                estimate_parasitics -placement
            }
            repair_timing -hold -hold_margin -0.001
        } else {
            repair_timing -hold -hold_margin 15
        }
    }
    scan_hold {
        source flow/scan.tcl
        scan_hold_buffers 4
    }
    scan_balance {
        source flow/dsk_top/scan_balance.tcl
    }
}

detailed_placement
check_placement
write_db $::env(OUT)
puts [format "repair %s at %s in %s: setup %.1f, hold %.1f" $::env(STEP) $corner $mode \
    [worst_slack -max] [worst_slack -min]]
