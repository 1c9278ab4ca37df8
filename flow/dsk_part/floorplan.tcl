# Partition floorplan: outline, rows, tracks, pins in PHY and lane order, taps and the power grid.
source flow/common.tcl

read_verilog $build/synth/dsk_part.v
link_design dsk_part
read_constraints

# Outline: 3:2 with the long side on the PHY, at 62% utilization of the routed cells (specification,
# "Partition floorplan"). Rows round down, so that the die stays inside the specification's outline.
set site_width 0.054
set row_height 0.270
set routed_cell_area 8049.0
set utilization 0.62
set core_area [expr {$routed_cell_area / $utilization}]
set core_rows [expr {int(sqrt($core_area / 1.5) / $row_height)}]
set core_sites [expr {int(round(1.5 * $core_rows * $row_height / $site_width))}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Signals on M2 to M6; M1 carries only cell pins
set_routing_layers -signal M2-M6 -clock M2-M6

source flow/dsk_part/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root: the lane mux's test muxes, gates and merge sit just inside the south edge between the
# two lane clock pins, with the leg and lane reset synchronizers beside them, so that lane_rst_n
# reaches all three synchronizers together (specification, Resets)
set hi_x [lindex [[[$block findBTerm lclk_hi] getBBox] xCenter] 0]
set lo_x [lindex [[[$block findBTerm lclk_lo] getBBox] xCenter] 0]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set site [expr {round((($hi_x + $lo_x) / 2.0 / $dbu - 2.0 - $core_x) / 0.054)}]
set root_y [expr {$core_y + 4 * 0.270}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set root 0
    foreach pattern {u_clk_mux.u_tmux_* u_clk_mux.u_gate_* u_clk_mux.u_merge* u_clk_mux.u_rst_*.release_q*
            u_lane_rst.release_q*} {
        if {[string match $pattern $name]} {
            set root 1
        }
    }
    if {$root} {
        # The lane legs' gates and the merge drive every lane leaf. At 6.4 Gb/s the output ports
        # need their delay cut, so they take stronger cells than the RTL names.
        if {[string match u_clk_mux.u_gate_* $name]} {
            $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
        } elseif {[string match u_clk_mux.u_merge* $name]} {
            $inst swapMaster [[ord::get_db] findMaster OR2x6_ASAP7_75t_SL]
        }
        place_inst -name $name -location [list [expr {$core_x + $site * 0.054}] $root_y] -status FIRM
        incr site [expr {int(round([[$inst getMaster] getWidth] / (0.054 * $dbu))) + 2}]
    }
}


# Taps every 25 um along each row, as the kit's well rule asks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/dsk_part/grid.tcl

# Scan flops in place of plain ones, before placement sizes anything
source flow/scan.tcl
scan_swap

write_db $build/floorplan.odb
write_def $build/floorplan.def
