# A timing view made of two models of one session. Setup, hold, recovery and removal checks come
# from CHECKS, and everything else (delay arcs, clock tree paths, pulse widths, the minimum period)
# from ARCS. The two files must differ in their numbers only.
proc merge_view_checks {arcs checks out note} {
    set lines {}
    foreach path [list $arcs $checks] {
        set file [open $path]
        lappend lines [split [read -nonewline $file] "\n"]
        close $file
    }
    lassign $lines arc_lines check_lines
    if {[llength $arc_lines] != [llength $check_lines]} {
        error "view checks: $arcs has [llength $arc_lines] lines, $checks [llength $check_lines]"
    }

    set merged {}
    set group {}
    set depth 0
    set from_checks 0
    set taken 0
    set number {-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?}
    foreach arc $arc_lines check $check_lines {
        # Same line but for its numbers
        if {[regsub -all -- $number $arc N] ne [regsub -all -- $number $check N]} {
            error "view checks: the models part at '[string trim $arc]' and '[string trim $check]'"
        }

        if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $arc]} {
            set group {}
            set from_checks 0
        }
        if {$depth == 0 && ![regexp {^\s*timing\s*\(} $arc]} {
            lappend merged $arc
            continue
        }

        # Inside one timing group
        lappend group [list $arc $check]
        if {[regexp {timing_type\s*:\s*"?(setup|hold|recovery|removal)_} $arc]} {
            set from_checks 1
        }
        incr depth [expr {[regexp -all {\{} $arc] - [regexp -all {\}} $arc]}]
        if {$depth == 0} {
            set side [expr {$from_checks ? 1 : 0}]
            foreach pair $group {
                lappend merged [lindex $pair $side]
            }
            incr taken $from_checks
        }
    }
    if {$depth != 0} {
        error "view checks: $arcs ends inside a timing group"
    }
    if {$taken == 0} {
        error "view checks: $checks has no setup or hold check"
    }

    set merged [linsert $merged 1 "/* $note */"]
    set file [open $out w]
    puts $file [join $merged "\n"]
    close $file
    return $taken
}
