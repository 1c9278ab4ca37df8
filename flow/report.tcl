# Timing of one stage at one corner and mode: setup, hold, clock latency and skew per clock, and the
# worst paths. STAGE, CORNER and SIGNOFF_MODE choose; reports go to build/LEVEL/reports/.
source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {$stage ne "placed"}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage in {routed eco final}} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "grouted"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set name $build/reports/${stage}_${mode}_[string tolower $corner]
file mkdir $build/reports

set out [open $name.summary w]
puts $out "stage $stage mode $mode corner $corner"
puts $out [format "setup wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold wns %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]
close $out
report_clock_skew >> $name.summary
report_clock_latency >> $name.summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $name.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $name.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.drv
puts [exec head -3 $name.summary]

# Clock gates: setup and hold of each gate's enable
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set out [open $name.gates w]
set worst_setup ""
set worst_hold ""
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/ENA]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%-48s setup %s hold %s" [get_full_name $gate] $setup $hold]
    if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {[string is double -strict $hold] && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
}
close $out
puts "clock gates [llength $gates]: worst enable setup $worst_setup, hold $worst_hold"

# Output port groups: worst setup slack
foreach group {dq_ st_ cu_} {
    set ports [get_ports -quiet ${group}*]
    if {[llength $ports] == 0} {
        continue
    }
    set path [lindex [find_timing_paths -to $ports -path_delay max -sort_by_slack -group_path_count 1] 0]
    puts [format "ports %s: worst setup %.2f" $group [get_property $path slack]]
}
