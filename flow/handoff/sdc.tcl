# SDC of one mode as the timer writes it, from the final database
source flow/common.tcl
read_db $build/final.odb

# Parasitics come first, since the port budgets are counted from the mean clock arrival at the
# registers while the constraints are read
set ::clock_tree_built 1
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
set sdc $::env(SDC)
write_sdc $sdc

# The timer names each library cell with its SS library, which a session at TT or FF lacks, so the
# library becomes a wildcard
set file [open $sdc]
set text [read $file]
close $file
regsub -all {(get_lib_(cells|pins) \{)[^/\}]+/} $text {\1*/} text
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Worst slack, for the read-back to match
set slack [format "%.1f %.1f" [worst_slack -max] [worst_slack -min]]
set file [open build/handoff/$level/log/[file rootname [file tail $sdc]].slack w]
puts $file $slack
close $file
puts "handoff sdc [file tail $sdc] at $corner: setup and hold $slack"
