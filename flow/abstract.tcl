# Partition abstract and timing view for the top: outline, pins and routing blockages, and a Liberty
# cell of the session's corner, from the latest stage. One corner is loaded per session, so that the
# fast view carries the fast clock-to-output and not the slow one.
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
read_db $build/$stage.odb
file mkdir $build/views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/dsk_part.lef
}

read_sdc constraints/dsk_part/views.sdc
source $platform/setRC.tcl
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "placed"} {
    estimate_parasitics -placement
} else {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set view dsk_part_[string tolower $corner]
write_timing_model -library_name $view -cell_name dsk_part $build/views/$view.arcs.lib

# Checks at the top's derates
# The model folds the partition's clock tree and input paths into its setup and hold checks, which
# the top's 5% derates on cells and nets then miss. The hold check of the flush reset synchronizer
# read 22 ps better at SS than flat timing for that. We take the checks from a second model written
# under the top's derates, and keep the delay arcs of the first, which the top derates as any cell.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
write_timing_model -library_name $view -cell_name dsk_part $build/views/$view.checks.lib
source flow/view_checks.tcl
set checks [merge_view_checks $build/views/$view.arcs.lib $build/views/$view.checks.lib \
    $build/views/$view.lib "Checks under derates of 0.95 and 1.05, arcs without (flow/abstract.tcl)"]
puts "abstract: $checks checks of $view taken at the top's derates"
file delete $build/views/$view.arcs.lib $build/views/$view.checks.lib
