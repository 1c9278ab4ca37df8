# Global and detailed routing, with setup repair between them at the slow corner.
source flow/common.tcl
read_db $build/route_ready.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set top_layer [expr {$level eq "dsk_part" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Port buffers again on the sample inputs that the hold repair left without a cell between pin and
# register. The clock tree step takes the sample inputs' port buffers out for power, and the hold
# repair then puts hold buffers on most of those inputs (1,044 of 1,216); the other 172 met the
# sign-off's electrical check's port buffer rule no longer (a port meets logic with no buffer or pad
# between, run signoff-6400/dsk_part of the flow of commit aa86eb9). Each gets the smallest RVT
# buffer beside its register.
if {$level eq "dsk_part"} {
    set block [ord::get_db_block]
    set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set added 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^phy_(main|shdw)\[} [$bterm getName]]} {
            continue
        }
        set port_net [$bterm getNet]
        set iterms [$port_net getITerms]
        if {[llength $iterms] != 1} {
            error "route: [$bterm getName] drives [llength $iterms] pins, not one"
        }
        set load [lindex $iterms 0]
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            continue
        }
        set buffer [odb::dbInst_create $block $port_master "sample_port_buffer_$added"]
        set buffer_net [odb::dbNet_create $block "sample_port_net_$added"]
        $load disconnect
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffer_net
        $load connect $buffer_net
        lassign [[$load getInst] getLocation] lx ly
        $buffer setLocation $lx $ly
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    detailed_placement
    puts "route: $added sample inputs given a port buffer again"
}

# Global route, then a last setup repair on its wires that keeps the hold buffers
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental
write_db $build/grouted.odb

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 0
write_db $build/routed.odb
