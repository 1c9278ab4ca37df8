# Pulse width at the lane mux's gates and OR and the clock gating check at the OR, on the final
# databases flat across the levels, one mode, corner and grade a session
set platform $::env(FLOW_HOME)/platforms/asap7
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "unset"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "unset"}]
set partitions {0 1 2 3 4 5 6 7}

# A SPEF that names pins or nets the netlist lacks was extracted from another layout
proc read_parasitics {spef {path ""}} {
    set option [expr {$path eq "" ? {} : [list -path $path]}]
    with_output_to_variable text [list read_spef {*}$option $spef]
    puts -nonewline $text
    set stale [regexp -all -line {^\[WARNING STA-1647\]} $text]
    if {$stale} { error "$spef does not fit the netlist[expr {$path eq "" ? "" : " of $path"}]: $stale names unknown (STA-1647)" }
}

# Rows {pin high|low required actual slack} of the timer's pulse-width checks, every clock end
proc pulse_rows {} {
    with_output_to_variable text {report_check_types -min_pulse_width -max_count 10000000 -format end -no_line_splits -digits 2}
    set rows {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match Required* $line] || [string match Pin* $line] || [string match -* $line]} continue
        if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin level required actual slack]} {
            error "unparsed pulse-width line: $line"
        }
        lappend rows [list $pin $level $required $actual $slack]
    }
    return $rows
}

# Rows {pin setup|hold required actual slack} of the timer's clock gating checks
proc gating_rows {} {
    with_output_to_variable text {report_check_types -clock_gating_setup -clock_gating_hold -max_count 100000 -format end -no_line_splits -digits 2}
    set rows {}
    set check ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string match max_delay/setup* $line]} { set check setup; continue }
        if {[string match min_delay/hold* $line]} { set check hold; continue }
        if {$line eq "" || [string match Required* $line] || [string match Endpoint* $line] || [string match -* $line]
                || $line eq "No paths found."} continue
        if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
            error "unparsed gating line: $line"
        }
        if {$check eq ""} { error "gating row outside a setup or hold group: $line" }
        lappend rows [list $pin $check $required $actual $slack]
    }
    return $rows
}

proc clock_names {pin} {
    lsort [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
}

# {high low} pulse widths at a pin, from the arrivals of one clock's edges there
proc pulse_widths {pin clock period} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {![regexp "^\\($clock (\\^|v)\\) r (\\S+) f (\\S+)" $line -> edge rise fall]} continue
        foreach transition {rise fall} times [list $rise $fall] {
            lassign [split $times :] early late
            if {[string is double -strict $early] && [string is double -strict $late]} {
                if {[info exists at($transition)]} { error "$clock reaches $pin as a $transition from both edges" }
                set at($transition) [list $early $late]
                set from($transition) $edge
            }
        }
    }
    if {![info exists at(rise)] || ![info exists at(fall)]} { error "no arrival of both edges of $clock at $pin" }
    # A pin that the rising edge reaches as a fall is high from the falling edge to the next rising one
    set wrap [expr {$from(rise) eq "^" ? "low" : "high"}]
    set high [expr {[lindex $at(fall) 0] - [lindex $at(rise) 1] + ($wrap eq "high" ? $period : 0)}]
    set low [expr {[lindex $at(rise) 0] - [lindex $at(fall) 1] + ($wrap eq "low" ? $period : 0)}]
    list $high $low
}

proc main {} {
    global platform mode corner grade partitions
    if {$mode ni {func_hi func_lo}} { error "SIGNOFF_MODE is $mode, not func_hi or func_lo" }
    if {$corner ni {SS FF}} { error "CORNER is $corner, not SS or FF" }
    if {$grade ni {6400 5600}} { error "GRADE is $grade, not 6400 or 5600" }
    set leg [string range $mode 5 end]
    set other_leg [expr {$leg eq "hi" ? "lo" : "hi"}]
    set run "$mode $corner $grade"
    set started [clock seconds]

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    # Both netlists, linked through the partition's own module, each with its own extraction
    read_verilog $::env(PART_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier dsk_top
    read_parasitics $::env(TOP_SPEF)
    foreach n $partitions {
        if {[llength [get_pins -quiet u_part$n/*]] < 1000} {
            error "u_part$n is not linked to the partition's netlist"
        }
        read_parasitics $::env(PART_SPEF) u_part$n
    }

    set ::clock_tree_built 1
    set ::flat_hierarchy 1
    read_sdc [expr {[info exists ::env(MUX_SDC)] ? $::env(MUX_SDC) : "constraints/dsk_top/$mode.sdc"}]
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    if {[get_property [get_clocks lclk_hi_p0] period] != [expr {$grade == 6400 ? 625 : 714}]} {
        error "lclk_hi_p0 has a period of [get_property [get_clocks lclk_hi_p0] period] ps, not grade $grade's"
    }
    puts [format "mux %s: loaded in %d s" $run [expr {[clock seconds] - $started}]]

    # The mux cells as placed
    foreach n $partitions {
        set mux u_part$n/u_clk_mux
        set cells {}
        foreach name [list $mux.u_gate_hi.u_gate $mux.u_gate_lo.u_gate $mux.u_merge.u_or] pattern {ICG* ICG* OR2*} {
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} { error "no cell $name" }
            set master [get_property $cell ref_name]
            if {![string match $pattern $master]} { error "$name is a $master, not a $pattern cell" }
            lappend cells $master
        }
        puts [format "mux p%d: gates %s (hi) and %s (lo), merge %s" $n {*}$cells]
    }

    # Gating check at the OR, first with the other leg live, then held at 0 as the partition's
    # constraints hold it in this mode. The timer infers gating checks only when asked, and the OR
    # gets no margin beyond the check itself.
    set ::sta_gated_clock_checks_enabled 1
    foreach n $partitions {
        set_clock_gating_check -setup 0 -hold 0 [get_cells u_part$n/u_clk_mux.u_merge.u_or]
    }
    set misses 0
    set unformed 0
    set worst_gating {}
    foreach setting {live held} {
        if {$setting eq "held"} {
            foreach n $partitions {
                set_case_analysis 0 [get_pins u_part$n/u_clk_mux.u_gate_$other_leg.u_gate/GCLK]
            }
        }
        set gating [gating_rows]
        foreach n $partitions {
            set or u_part$n/u_clk_mux.u_merge.u_or
            set formed [lsearch -all -inline -glob -index 0 $gating $or/*]
            if {![llength $formed]} {
                set reason [expr {$setting eq "live" ? "the timer forms a gating check only against an input that carries no clock"
                                  : "the held input is a constant, which the timer does not time"}]
                puts [format "gating p%d %s, other leg %s: not formed; %s/A carries {%s} and %s/B carries {%s}, and %s" \
                    $n $run $setting $or [clock_names $or/A] $or [clock_names $or/B] $reason]
                incr unformed
                continue
            }
            foreach row $formed {
                lassign $row pin check required actual slack
                set result [expr {$slack >= 0 ? "PASS" : "MISS"}]
                puts [format "gating p%d %s, other leg %s: %s %s slack %.1f ps %s" $n $run $setting $pin $check $slack $result]
                if {$result eq "MISS"} { incr misses }
                if {![llength $worst_gating] || $slack < [lindex $worst_gating 0]} { set worst_gating [list $slack $pin $check] }
            }
        }
        puts [format "gating %s, other leg %s: %d gating checks in the whole design, %d at the ORs" $run $setting \
            [llength $gating] [llength [lsearch -all -glob -index 0 $gating u_part*/u_clk_mux.u_merge.u_or/*]]]
    }
    set ::sta_gated_clock_checks_enabled 0

    # Requirement past the gates: the widest pulse that any register behind the OR asks for
    set rows [pulse_rows]
    set required [dict create]
    set widths [dict create]
    foreach row $rows {
        lassign $row pin level width
        if {![regexp {^u_part([0-7])/} $pin -> n] || [string match u_part$n/u_clk_mux.* $pin]} continue
        if {![dict exists $widths $pin $level] || $width > [dict get $widths $pin $level]} {
            dict set widths $pin $level $width
        }
    }
    foreach n $partitions {
        set clock lclk_${leg}_p$n
        set pins [all_registers -clock [get_clocks $clock] -clock_pins]
        set counted 0
        foreach level {high low} { dict set required $n $level 0.0 }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[string match u_part$n/u_clk_mux.* $name]} continue
            if {![dict exists $widths $name]} { error "no pulse-width check at $name, which $clock clocks" }
            foreach level {high low} {
                if {![dict exists $widths $name $level]} { error "no $level pulse-width check at $name" }
                set width [dict get $widths $name $level]
                if {$width > [dict get $required $n $level]} { dict set required $n $level $width }
            }
            incr counted
        }
        if {$counted < 1000} { error "only $counted registers of $clock behind u_part$n's mux" }
        puts [format "required p%d %s: high %.2f ps, low %.2f ps, the widest of %d register clock pins of %s behind the OR (Liberty)" \
            $n $run [dict get $required $n high] [dict get $required $n low] $counted $clock]
    }

    # The gates' clock inputs carry the ICG cell's own Liberty check. The gate output and the OR
    # have none in the timer, so their widths come from the timer's arrivals there, late opening
    # edge to early closing edge, without credit for the path that both edges share.
    set worst [dict create]
    set figures {}
    foreach n $partitions {
        set clock lclk_${leg}_p$n
        set period [get_property [get_clocks $clock] period]
        foreach gate_leg {hi lo} {
            set pin u_part$n/u_clk_mux.u_gate_$gate_leg.u_gate/CLK
            set found [lsearch -all -inline -exact -index 0 $rows $pin]
            set gate_clock lclk_${gate_leg}_p$n
            lassign [pulse_widths $pin $gate_clock [get_property [get_clocks $gate_clock] period]] from_arrivals(high) from_arrivals(low)
            foreach level {high low} {
                set matches [lsearch -all -inline -exact -index 1 $found $level]
                if {[llength $matches] != 1} { error "[llength $matches] $level pulse-width checks at $pin" }
                lassign [lindex $matches 0] - - width actual slack
                lappend figures [list $n clk $gate_leg $level $actual $width $slack \
                    [format "ICG's own requirement; %.1f ps by the arrivals" $from_arrivals($level)]]
            }
        }
        foreach kind {gclk or} pin [list u_part$n/u_clk_mux.u_gate_$leg.u_gate/GCLK u_part$n/u_clk_mux.u_merge.u_or/Y] {
            lassign [pulse_widths $pin $clock $period] measured(high) measured(low)
            foreach level {high low} {
                set width [dict get $required $n $level]
                lappend figures [list $n $kind $leg $level $measured($level) $width [expr {$measured($level) - $width}] \
                    "widest register's requirement"]
            }
        }
        set held u_part$n/u_clk_mux.u_gate_$other_leg.u_gate/GCLK
        if {[llength [get_property [get_pins $held] clocks]]} { error "$held carries a clock in $mode" }
    }
    puts "pulse $run gclk $other_leg: held at 0 in this mode, timed in func_$other_leg"
    foreach figure $figures {
        lassign $figure n kind gate_leg level actual width slack source
        set result [expr {$slack >= 0 ? "PASS" : "MISS"}]
        puts [format "pulse p%d %s %s %s %s: actual %.1f ps, required %.1f (%s), slack %.1f %s" \
            $n $run $kind $gate_leg $level $actual $width $source $slack $result]
        if {$result eq "MISS"} { incr misses }
        set key "$kind $gate_leg $level"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $n]
        }
    }
    dict for {key figure} $worst {
        puts [format "pulse worst %s %s: slack %.1f ps (p%d)" $run $key {*}$figure]
    }
    if {[llength $worst_gating]} {
        puts [format "gating worst %s: slack %.1f ps at %s (%s)" $run {*}$worst_gating]
    }

    puts [format "mux %s: done in %d s" $run [expr {[clock seconds] - $started}]]
    if {$misses} {
        puts "MUX CHECKS MISS $run: $misses figures under their requirement"
        exit 1
    }
    if {$unformed} {
        puts "MUX CHECKS MISS $run: the gating check is not formed in $unformed of 16 cases (8 ORs, the other leg live and held)"
        exit 1
    }
    puts "MUX CHECKS PASS $run"
}

if {[catch main message]} {
    puts "MUX CHECKS ERROR $mode $corner $grade: $message"
    exit 2
}
exit 0
