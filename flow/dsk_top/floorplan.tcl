# Top floorplan: eight partitions in one row along the PHY, P0 to P3 west and P4 to P7 east of a centre
# region that holds the 24 SRAMs and the shared logic; a port-buffer strip to the south and a channel
# to the north (specification, Top floorplan).
source flow/common.tcl

read_verilog $build/synth/dsk_top.v
link_design dsk_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270

# Sizes from the views
set partition_master [$db findMaster dsk_part]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Channels: 10 um between partitions, 4 um port-buffer strip south, 12 um channel north
set channel 10.0
set south_strip 4.05
set north_channel 12.15
set edge 2.16

# Centre: SRAMs in pairs whose pin edges face a shared logic channel, six pairs in each of two rows
set pair_channel 10.8
set pair_gap 2.16
set pair_width [expr {2 * $sram_width + $pair_channel}]
set centre_width [expr {6 * $pair_width + 5 * $pair_gap + 2 * $channel}]

# Outline on the site and row grid
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_width [snap [expr {8 * $partition_width + 6 * $channel + $centre_width}] $site_width]
set core_height [snap [expr {$south_strip + $partition_height + $north_channel}] $row_height]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Partitions: same orientation, bottoms on the port-buffer strip
set partition_y [snap [expr {$edge + $south_strip}] $row_height]
set x [expr {$edge}]
for {set n 0} {$n < 8} {incr n} {
    if {$n == 4} {
        set x [expr {$x + $centre_width - $channel}]
    }
    # On the site grid and on the M5 track grid, so that every partition pin lies on a track
    set x [expr {$edge + [snap [expr {$x - $edge}] 0.432]}]
    place_inst -name u_part$n -location [list $x $partition_y] -orientation R0 -status FIXED
    set partition_x($n) $x
    set x [expr {$x + $partition_width + $channel}]
}

# SRAMs: partition n owns u_sram<n>_0..2 (the macro is u_macro inside each wrapper). Partitions 0 to 3 use the west half of the centre and
# 4 to 7 the east half; within a half, two rows of six, each pair facing a logic channel.
set centre_x [expr {$partition_x(3) + $partition_width + $channel}]
# Rows of SRAMs on the row grid and the M4 track grid (2.16 um), so that their pins lie on tracks
set row_y(0) [expr {$edge + [snap [expr {$partition_y - $edge}] 2.16]}]
set row_y(1) [expr {$edge + floor(($partition_y + $partition_height - $sram_height - $edge) / 2.16) * 2.16}]
set slot 0
for {set n 0} {$n < 8} {incr n} {
    for {set k 0} {$k < 3} {incr k} {
        set half [expr {$n < 4 ? 0 : 1}]
        set index [expr {$slot % 12}]
        set row [expr {$index / 6}]
        set column [expr {$index % 6 + 6 * $half}]
        set pair [expr {$column / 2}]
        set side [expr {$column % 2}]
        set pair_x [expr {$centre_x + $pair * ($pair_width + $pair_gap)}]
        if {$side == 0} {
            set sram_x $pair_x
            set orientation MY
        } else {
            set sram_x [expr {$pair_x + $sram_width + $pair_channel}]
            set orientation R0
        }
        place_inst -name u_sram${n}_$k.u_macro -location [list [snap $sram_x $site_width] $row_y($row)] \
            -orientation $orientation -status FIXED
        incr slot
    }
}

# No cells under or tight against a macro
set halo 1.08
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set h [expr {int($halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
            [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
    }
}

source flow/dsk_top/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

source flow/dsk_top/grid.tcl

# Scan flops in place of plain ones
source flow/scan.tcl
scan_swap

write_db $build/floorplan.odb
write_def $build/floorplan.def
