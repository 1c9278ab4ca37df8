# Read-back of a hand-off SDC in a fresh session at one corner, on the hand-off netlist and SPEF
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set dir build/handoff/$level

# A functional mode's file is written for one speed grade, and its slack is recorded under that name
set grade [expr {[info exists ::env(HANDOFF_GRADE)] ? $::env(HANDOFF_GRADE) : ""}]
set name ${level}_$mode[expr {$grade eq "" ? "" : "_$grade"}]
if {$grade ne ""} {
    set GRADE $grade
    source constraints/grade.sdc
}

# Cells and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The partition by the views that the top was laid out with, as in the session that wrote the SDC,
# so that the SDC is all that differs. The hand-off views come from the final database, whose fill
# changes the partition's pin loads a little.
if {$level eq "dsk_top"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef build/dsk_part/views/dsk_part.lef
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty build/dsk_part/views/dsk_part_[string tolower $corner].lib
}
read_verilog $dir/$level.v
link_design $level
read_spef $dir/${level}_[string tolower $corner].spef

# The SDC must stand alone, so this session refuses to source anything
rename source source_refused
proc source {args} {
    error "the SDC sources $args"
}
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
    error "HANDOFF SDC FAIL $sdc: it sources a file"
}

# Read with no error and no message
if {[catch {with_output_to_variable messages {read_sdc $sdc}} failure]} {
    error "HANDOFF SDC FAIL $sdc: $failure"
}
if {[string trim $messages] ne ""} {
    puts $messages
    error "HANDOFF SDC FAIL $sdc: messages while reading"
}

# At SS, where it was written, the same worst slack as the mode's own constraints, to 0.5 ps
if {$corner eq "SS"} {
    set file [open $dir/log/$name.slack]
    lassign [read $file] setup hold
    close $file
    set slack [format "%.1f %.1f" [worst_slack -max] [worst_slack -min]]
    puts "handoff sdc $sdc read back at SS: setup and hold $slack, against $setup $hold"
    if {abs([lindex $slack 0] - $setup) > 0.5 || abs([lindex $slack 1] - $hold) > 0.5} {
        error "HANDOFF SDC FAIL $sdc: slack $slack, against $setup $hold from the mode's constraints"
    }
}
# The grade's lane periods on every lane clock, and no lane clock in a file that serves both grades
set lane_clocks [get_clocks -quiet lclk_*]
if {$grade eq "" && [llength $lane_clocks] > 0} {
    error "HANDOFF SDC FAIL $sdc: lane clock [get_name [lindex $lane_clocks 0]] in a file of no grade"
}
if {$grade ne ""} {
    foreach leg {hi lo} {
        set clocks [get_clocks -quiet lclk_${leg}*]
        if {[llength $clocks] == 0} {
            error "HANDOFF SDC FAIL $sdc: no lane clock lclk_$leg"
        }
        set wanted [set lane_${leg}_period]
        foreach clock $clocks {
            set period [get_property $clock period]
            if {abs($period - $wanted) > 0.001} {
                error "HANDOFF SDC FAIL $sdc: lane clock [get_name $clock] at [format %g $period] ps, not the\
                    $wanted ps of grade $grade"
            }
        }
    }
    puts "handoff sdc $sdc: lane clocks at $lane_hi_period and $lane_lo_period ps, grade $grade"
}
puts "HANDOFF SDC PASS $sdc at $corner"
