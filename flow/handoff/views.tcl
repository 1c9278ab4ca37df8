# Liberty view of a level at one corner, from its final database
source flow/common.tcl
read_db $build/final.odb

# Every clock live, and no driving cell, which the model would count into every arc
read_sdc constraints/$level/views.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# One corner a session, since with several loaded the fast view takes the slow clock-to-output
set view ${level}_[string tolower $corner]
set periods {}
foreach clock [get_clocks lclk_*] {
    lappend periods [format %g [get_property $clock period]]
}
puts "handoff: $view written with the lane clocks at [lsort -unique -real $periods] ps"
set dir [expr {[info exists ::env(HANDOFF_VIEW_DIR)] ? $::env(HANDOFF_VIEW_DIR) : "build/handoff/$level"}]
write_timing_model -library_name $view -cell_name $level $dir/$view.arcs.lib

# Checks at 5% derates
# The model folds the level's own clock tree and input paths into its setup and hold checks, which
# the derates of the chip's timing never reach, so they come from a second model written under the
# specification's 5%, as for the partition's views at the top.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
write_timing_model -library_name $view -cell_name $level $dir/$view.checks.lib
source flow/view_checks.tcl
set checks [merge_view_checks $dir/$view.arcs.lib $dir/$view.checks.lib $dir/$view.lib \
    "Checks under derates of 0.95 and 1.05, arcs without (flow/handoff/views.tcl)"]
puts "handoff: $checks checks of $view taken at 5% derates"
file delete $dir/$view.arcs.lib $dir/$view.checks.lib
