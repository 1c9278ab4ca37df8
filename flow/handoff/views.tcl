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
write_timing_model -library_name $view -cell_name $level build/handoff/$level/$view.lib
