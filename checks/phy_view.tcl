# Port slack of the top's PHY interface, against the top's own delays or against the PHY's view.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
if {$view ni {sdc phy}} {
    error "phy-view: VIEW must be sdc or phy, not $view"
}

# Kit, SRAM and partition views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef build/dsk_part/views/dsk_part.lef
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/dsk_part/views/dsk_part_[string tolower $corner].lib

# The routed top, alone or inside the wrapper that places the PHY's view at its south ports
if {$view eq "sdc"} {
    read_verilog build/dsk_top/final.v
    link_design -hier dsk_top
    read_spef $::env(SPEF)
} else {
    read_lef $::env(VIEW_DIR)/dsk_phy_bb.lef
    read_liberty $::env(VIEW_DIR)/dsk_phy_bb_[string tolower $corner].lib
    read_verilog $::env(WRAP_DIR)/dsk_top_core.v
    read_verilog $::env(WRAP_DIR)/wrap_$::env(LANE_CLOCK).v
    link_design -hier dsk_top
    read_spef -path u_top $::env(SPEF)
}

# The top's constraints. Inside the wrapper the top's own cells lie under u_top, so the flush-word
# bound, which names the receivers' word registers, binds nothing there. No path through the PHY's
# ports comes under it.
set ::clock_tree_built 1
read_sdc constraints/dsk_top/$mode.sdc
source $platform/setRC.tcl
set partitions {0 1 2 3 4 5 6 7}

# Each lane clock is redefined under its own name, which keeps its uncertainty and exceptions. With
# LANE_CLOCK=ports it stays at the top's port, driving cell included, and the view's clock pin is a
# second source at the same ideal edge, so the view sees the edge that the top's input and output
# delays count from. With LANE_CLOCK=phy it starts at the view's pin alone, which drives the top's
# pin with no wire between them, as integration will connect them.
if {$view eq "phy"} {
    # Read only now, since the constraints set variables of their own, lane_clock among them
    set clock_source $::env(LANE_CLOCK)
    set idle [expr {$mode eq "func_hi" ? "lo" : "hi"}]
    foreach n $partitions {
        foreach rate {hi lo} {
            set clock lclk_${rate}_p$n
            set sources [get_pins u_phy/$clock]
            if {$clock_source eq "ports"} {
                lappend sources [get_ports $clock]
            }
            create_clock -name $clock -period [get_property [get_clocks $clock] period] $sources
        }
        # The PHY runs the sample bus and takes code updates on the lane clock of the rate in use.
        # The top's constraints keep the other leg's launches from its output ports, which the view's
        # pins now stand for, so that exception is restated there.
        set_disable_timing -from lclk_${idle}_p$n [get_cells u_phy]
        set_false_path -from [get_clocks lclk_${idle}_p$n] -to [get_pins "u_phy/cu_*_p$n*"]
    }
    # The view's figures are the specification's own at the pins, so no derate applies to them
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */dsk_phy_bb]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */dsk_phy_bb]
}
set_propagated_clock [all_clocks]

# Worst slack of each partition's sample bus and code-update port
set out [open $::env(OUT) w]
foreach n $partitions {
    if {$view eq "sdc"} {
        set samples [list -from [get_ports "phy_*_p$n*"]]
        set updates [list -to [get_ports "cu_*_p$n*"]]
    } else {
        set samples [list -through [get_pins "u_phy/phy_*_p$n*"]]
        set updates [list -to [get_pins "u_phy/cu_*_p$n*"]]
    }
    foreach interface {samples updates} {
        foreach kind {max min} {
            set paths [find_timing_paths -path_delay $kind {*}[set $interface] -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                error "phy-view: no $kind path for the $interface of partition $n"
            }
            set path [lindex $paths 0]
            set line [format "%s p%d %s %.2f %s %s" $interface $n $kind [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $out $line
            puts "phy-view $view $mode $corner grade $::env(GRADE) $line"
        }
    }
}
close $out

# Partition 0's worst setup path of the samples and hold path of the updates, in full
if {$view eq "sdc"} {
    report_checks -path_delay max -from [get_ports "phy_*_p0*"] -format full_clock_expanded
    report_checks -path_delay min -to [get_ports "cu_*_p0*"] -format full_clock_expanded
} else {
    report_checks -path_delay max -through [get_pins "u_phy/phy_*_p0*"] -format full_clock_expanded
    report_checks -path_delay min -to [get_pins "u_phy/cu_*_p0*"] -format full_clock_expanded
}
