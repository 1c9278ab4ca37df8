# Clock targets of the specification on the final databases, flat across the levels, one mode and
# corner a session. Insertion is judged on the latest late arrival with the mode's derates. Skew is
# judged at the corner without the design-wide derates, since OCV is a margin of the timing checks and
# not a spread of the tree; the derated figure is printed beside it.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "unset"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
set insertion_limit 380.0
set skew_limit 60.0

# {early late} arrival of a clock edge (^ or v) at a pin, of whichever transition it arrives as;
# empty if that edge does not reach the pin
proc edge_arrival {pin clock edge} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[string first "($clock $edge) " $line] != 0} continue
        set found {}
        foreach {tr times} [lrange [split [string trim [string range $line [string length "($clock $edge) "] end]]] 0 3] {
            lassign [split $times :] early late
            if {[string is double -strict $early] && [string is double -strict $late]} {
                lappend found [list $early $late]
            }
        }
        if {[llength $found] > 1} {
            error "$clock $edge arrives at [get_full_name $pin] both rising and falling"
        }
        return [lindex $found 0]
    }
    return {}
}

# Sinks of the clock network from a driver pin or a port: register clock pins (flops and macros),
# clock gates passed through, and clock pins of nothing clocked (a clock used as data). Follows every
# cell whose output carries a clock, so buffers, inverters, muxes and gates.
proc tree_sinks {root} {
    set regs {}
    set gates {}
    set other {}
    set drivers [list $root]
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach net [get_nets -quiet -of_objects $driver] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name] || [get_property $pin is_hierarchical]} continue
                dict set seen $name 1
                set inst [get_property $pin instance]
                set outs {}
                foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    if {[sta::is_clock $out]} { lappend outs $out }
                }
                if {[llength $outs]} {
                    if {[get_property [get_property $inst liberty_cell] is_sequential]} { lappend gates $pin }
                    lappend queue {*}$outs
                    lappend drivers {*}$outs
                } elseif {[get_property $pin is_register_clock]} {
                    lappend regs $pin
                } else {
                    lappend other $pin
                }
            }
        }
    }
    list $regs $gates $other $drivers
}

proc is_macro_pin {pin} {
    expr {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]}
}

# Insertion {early late name} of each sink from the clock's source port, per its triggering edge
proc insertions {clock sinks} {
    set clk [get_clocks -quiet $clock]
    if {[llength $clk] != 1} { error "clock $clock is not defined" }
    if {![get_property $clk is_propagated]} { error "clock $clock is not propagated" }
    set port [get_property $clk sources]
    if {[llength $port] != 1} { error "clock $clock has no single source" }
    set rise [dict create]
    foreach pin [all_registers -rise_clock $clk -clock_pins] { dict set rise [get_full_name $pin] 1 }
    set fall [dict create]
    foreach pin [all_registers -fall_clock $clk -clock_pins] { dict set fall [get_full_name $pin] 1 }
    foreach edge {^ v} {
        set at [edge_arrival $port $clock $edge]
        if {[llength $at] != 2} { error "no $edge arrival of $clock at its source [get_full_name $port]" }
        set source($edge) $at
    }
    set result {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[dict exists $rise $name]} {
            set edge ^
        } elseif {[dict exists $fall $name]} {
            set edge v
        } else {
            error "$clock reaches $name but triggers no register there"
        }
        set at [edge_arrival $pin $clock $edge]
        if {[llength $at] != 2} { error "no arrival of $clock at $name" }
        lappend result [list [expr {[lindex $at 0] - [lindex $source($edge) 0]}] \
            [expr {[lindex $at 1] - [lindex $source($edge) 1]}] $name]
    }
    return $result
}

# {min max skew min_pin max_pin} over {early late name} triples
proc spread {triples} {
    if {![llength $triples]} { error "empty pin set" }
    set low [lindex [lsort -real -index 0 $triples] 0]
    set high [lindex [lsort -real -index 1 $triples] end]
    list [lindex $low 0] [lindex $high 1] [expr {[lindex $high 1] - [lindex $low 0]}] [lindex $low 2] [lindex $high 2]
}

# Clock nets without parasitics would time as ideal wires
proc check_annotated {drivers what} {
    if {![info exists ::unannotated]} {
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set ::unannotated [dict create]
        foreach line [split $text \n] {
            set word [string trim $line]
            if {$word ne "" && ![string match Found* $word]} { dict set ::unannotated $word 1 }
        }
    }
    foreach pin $drivers {
        # A driver with no load left on its net times nothing, and the extraction writes it no wire
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] == 0} { continue }
        if {[dict exists $::unannotated [get_full_name $pin]]} { error "$what: clock net of [get_full_name $pin] has no parasitics" }
    }
}

# A SPEF that names pins or nets the netlist lacks was extracted from another layout
proc read_parasitics {spef {path ""}} {
    set option [expr {$path eq "" ? {} : [list -path $path]}]
    with_output_to_variable text [list read_spef {*}$option $spef]
    puts -nonewline $text
    set stale [regexp -all -line {^\[WARNING STA-1647\]} $text]
    if {$stale} { error "$spef does not fit the netlist[expr {$path eq "" ? "" : " of $path"}]: $stale names unknown (STA-1647)" }
}

proc verdict {value limit} { expr {$value <= $limit ? "PASS" : "MISS"} }

proc main {} {
    global platform mode corner insertion_limit skew_limit
    if {$mode ni {func_hi func_lo}} { error "SIGNOFF_MODE is $mode, not func_hi or func_lo" }
    if {$corner ni {SS FF}} { error "CORNER is $corner, not SS or FF" }
    set leg [string range $mode 5 end]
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
    for {set n 0} {$n < 8} {incr n} {
        if {[llength [get_pins -quiet u_part$n/*]] < 1000} {
            error "u_part$n is not linked to the partition's netlist"
        }
        read_parasitics $::env(PART_SPEF) u_part$n
    }

    # The top's constraints and the partitions' own mux settings, as in the flat timing check
    set ::clock_tree_built 1
    set ::flat_hierarchy 1
    read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/dsk_top/$mode.sdc"}]
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    set other_leg [expr {$leg eq "hi" ? "lo" : "hi"}]
    for {set n 0} {$n < 8} {incr n} {
        set_case_analysis 0 [get_pins u_part$n/u_clk_mux.u_gate_$other_leg.u_gate/GCLK]
    }
    puts [format "clocks %s %s: loaded in %d s" $mode $corner [expr {[clock seconds] - $started}]]

    # Pin sets: each partition's lane tree behind its mux, and the top's ctl_clk tree
    set sets {}
    for {set n 0} {$n < 8} {incr n} {
        set clock lclk_${leg}_p$n
        if {[llength [get_clocks -quiet $clock]] != 1} { error "clock $clock is not defined" }
        set root [get_pins -quiet u_part$n/u_clk_mux.u_merge.u_or/Y]
        if {[llength $root] != 1} { error "u_part$n has no mux output u_clk_mux.u_merge.u_or/Y" }
        set root_clocks [lmap c [get_property $root clocks] { get_name $c }]
        if {$root_clocks ne [list $clock]} {
            error "u_part$n's mux output carries {$root_clocks}, not $clock alone"
        }
        lassign [tree_sinks $root] sinks gates other drivers
        check_annotated $drivers "u_part$n lane tree"
        set macros {}
        foreach pin $sinks { if {[is_macro_pin $pin]} { lappend macros $pin } }
        set flops [expr {[llength $sinks] - [llength $macros]}]
        if {$flops == 0} { error "no register clock pin behind u_part$n's mux" }
        # Every register of the leg's clock is behind the mux, or one of the mux's own leg flops
        set behind [dict create]
        foreach pin $sinks { dict set behind [get_full_name $pin] 1 }
        set ahead 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $behind $name]} continue
            if {![string match u_part$n/u_clk_mux.* $name]} { error "$clock clocks $name, which is not behind u_part$n's mux" }
            incr ahead
        }
        puts [format "lane p%d %s %s: %d flop and %d macro clock pins behind the mux; left out %d clock gates, %d leg flops of the mux ahead of its gate%s" \
            $n $leg $corner $flops [llength $macros] [llength $gates] $ahead \
            [expr {[llength $other] ? ", [llength $other] non-clock pins reached" : ""}]]
        lappend sets [list "lane p$n $leg $corner" $clock $sinks 1]
    }
    if {$mode eq "func_hi"} {
        set clock ctl_clk
        set port [get_ports -quiet ctl_clk]
        if {[llength [get_clocks -quiet $clock]] != 1 || [llength $port] != 1} { error "no clock ctl_clk on a port ctl_clk" }
        lassign [tree_sinks $port] sinks gates other drivers
        check_annotated $drivers "ctl_clk tree"
        set macros {}
        foreach pin $sinks { if {[is_macro_pin $pin]} { lappend macros $pin } }
        set flops [expr {[llength $sinks] - [llength $macros]}]
        if {$flops == 0 || [llength $macros] == 0} { error "ctl_clk reaches $flops flop and [llength $macros] SRAM clock pins" }
        set reached [dict create]
        foreach pin $sinks { dict set reached [get_full_name $pin] 1 }
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {![dict exists $reached [get_full_name $pin]]} { error "ctl_clk clocks [get_full_name $pin] outside the tree from its port" }
        }
        puts [format "ctl_clk top %s: %d flop and %d SRAM clock pins; left out %d clock gates%s" $corner $flops [llength $macros] \
            [llength $gates] [expr {[llength $other] ? ", [llength $other] non-clock pins reached" : ""}]]
        lappend sets [list "ctl_clk top $corner" $clock $sinks 0]
    }

    # Arrivals with the mode's derates, then without them
    set figures {}
    foreach entry $sets {
        lassign $entry label clock sinks
        dict set figures $label derated [spread [insertions $clock $sinks]]
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach entry $sets {
        lassign $entry label clock sinks
        dict set figures $label nominal [spread [insertions $clock $sinks]]
    }

    set misses 0
    set count 0
    set worst_skew {}
    foreach entry $sets {
        lassign $entry label clock sinks judge_insertion
        lassign [dict get $figures $label derated] low high derated_skew
        lassign [dict get $figures $label nominal] nominal_low nominal_high skew low_pin high_pin
        if {$judge_insertion} {
            set result [verdict $high $insertion_limit]
            puts [format "%s insertion min %.1f max %.1f ps limit %.0f %s" $label $low $high $insertion_limit $result]
            incr count
            if {$result eq "MISS"} { incr misses }
            if {![llength $worst_skew] || $skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $label] }
        }
        set result [verdict $skew $skew_limit]
        puts [format "%s skew %.1f ps (max %.1f - min %.1f; %.1f with the mode's derates) limit %.0f %s" \
            $label $skew $nominal_high $nominal_low $derated_skew $skew_limit $result]
        puts "    earliest $low_pin, latest $high_pin"
        incr count
        if {$result eq "MISS"} { incr misses }
    }
    puts [format "lane skew across the partitions: each judged alone, asynchronous clocks; worst %.1f ps in %s" {*}$worst_skew]
    puts [format "clocks %s %s: %d figures in %d s" $mode $corner $count [expr {[clock seconds] - $started}]]
    if {$misses} {
        puts "CLOCK TARGETS MISS $mode $corner: $misses of $count figures over their limits"
        exit 1
    }
    puts "CLOCK TARGETS PASS $mode $corner: $count figures"
}

if {[catch main message]} {
    puts "CLOCK TARGETS ERROR $mode $corner: $message"
    exit 2
}
exit 0
