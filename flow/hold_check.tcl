# Worst hold and setup of one mode at one corner on extracted wires, for the ECO stage's table
source flow/common.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
    error "hold check: no hold path in $mode at $corner"
}
puts [format "check %s %s hold %.2f setup %.2f %s %s" $mode $corner [get_property $path slack] [worst_slack -max] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
