# Placement: global placement, scan stitching, port buffers, repair and
# legalization.
source flow/common.tcl
source flow/scan.tcl
read_db $build/floorplan.odb
read_constraints
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# Port registers beside their pins: each lane output leaves its register through one cell of its own
# (the kit's scan flops have only QN) and the port buffer. Synthesis shares the register's output
# with internal loads through inverter pairs or a large inverter, so the flow gives every port a new
# driver at the pin and leaves the old chain to the internal loads, or removes it where it has none.
# Register and driver go to the pin, so the wire lies on the register's input path, which has time,
# rather than on the port's budget.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc remove_if_unloaded {inst} {
    set block [ord::get_db_block]
    while {$inst ne "" && ![string match SDFH* [[$inst getMaster] getName]]} {
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
            return
        }
        set in ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set in [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set inst [expr {$in eq "" ? "" : [driver_of $in]}]
    }
}

set port_cells {}
if {$level eq "dsk_part"} {
    set core [$block getCoreArea]
    set db [ord::get_db]
    set rebuilt 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(cu_|dq_|st_)} $name]} {
            continue
        }

        # Walk back to the register, counting inversions
        set port_net [$bterm getNet]
        set inst [driver_of $port_net]
        set inversions 0
        while {$inst ne "" && ![string match SDFH* [[$inst getMaster] getName]]} {
            set master [[$inst getMaster] getName]
            if {[regexp {^(CK)?INV} $master]} {
                incr inversions
            } elseif {![string match BUF* $master]} {
                error "place: $name is driven through $master, not by a register"
            }
            set in ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set in [$iterm getNet]
                }
            }
            set inst [driver_of $in]
        }
        if {$inst eq ""} {
            error "place: no register behind $name"
        }
        set register $inst
        set last_driver [driver_of $port_net]

        # The old chain and the internal loads of the port net move to a net of their own
        set inner [odb::dbNet_create $block [string map {[ _ ] _} "${name}_inner"]]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }

        # New driver from the register's QN
        set cell [expr {$inversions % 2 ? "INVx3_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        set driver [odb::dbInst_create $block [$db findMaster $cell] [string map {[ _ ] _} "${name}_driver"]]
        [$driver findITerm A] connect [[$register findITerm QN] getNet]
        [$driver findITerm Y] connect $port_net
        if {$last_driver ne $register} {
            remove_if_unloaded $last_driver
        }

        # Both beside the pin, inside the core
        set box [$bterm getBBox]
        set x [$box xCenter]
        set y [expr {[$box yCenter] < [$core yMin] ? [$core yMin] : [$core yMax] - 4 * 270}]
        foreach cell_inst [list $register $driver] {
            $cell_inst setLocation $x $y
            $cell_inst setPlacementStatus PLACED
            lappend port_cells [$cell_inst getName]
        }
        incr rebuilt
    }
    puts "place: $rebuilt port registers given their own driver beside the pin"
}

# Scan chains by location
set chains [expr {$level eq "dsk_part" ? 16 : 8}]
scan_stitch $chains

# Buffers at data ports, so the outside sees one known cell: RVT at inputs, where the budget is wide,
# SLVT at outputs
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(cu_|dq_|st_)} [$bterm getName]]} {
        lappend port_cells [[driver_of [$bterm getNet]] getName]
    }
}
# The scan clock runs from its pin to the test muxes of every domain and partition. It is held low in
# the functional modes, so port buffering skips it and repair would never see its wire: it gets its
# port buffer here, beside the pin, and the case analysis is lifted for this session's repair, which
# then buffers the wire for slew and load as data.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
if {[llength [$scan_clock_net getITerms]] > 1} {
    set pin_box [[$block findBTerm scan_clk] getBBox]
    set core [$block getCoreArea]
    set pin_y [expr {[$pin_box yCenter] < [$core yMin] ? [$core yMin] : [$core yMax] - 4 * 270}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$scan_clock_net getName] -buffer_name scan_clk_buf \
        -net_name scan_clk_buffered -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
unset_case_analysis [get_ports scan_clk]
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair before the tree, on ideal clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Port registers, their inverters and the port buffers in SLVT and strong, as the output budget asks
# (specification, Budgets). Done after the repair on ideal clocks, which would size them down again.
# At 6.4 Gb/s the register is the kit's strongest scan flop, whose clock-to-output is about 18 ps
# shorter than the next size's.
foreach name $port_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
    } elseif {[string match INV* $master]} {
        $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
    } elseif {[string match BUF* $master]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    }
    # Later repairs size every cell together for area and would give these back their weak size
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt

write_db $build/placed.odb
write_def $build/placed.def
