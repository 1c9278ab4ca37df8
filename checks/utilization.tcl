# Routed partition against its outline: the logic cells (fill, decap and well taps left out) must
# take 61 to 63% of the core, the 62% of doc/spec.rst (Partition floorplan) with a point either way.
# Run by the router's shell from the repository's root with ODB set.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set die [$block getDieArea]
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]

set cell_area 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    incr counted
}
if {$counted == 0 || $core_area <= 0} {
    puts "UTILIZATION FAIL: no cells or no core in $::env(ODB)"
    exit 1
}

set low [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 61.0}]
set high [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 63.0}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "die %.0f um2, core %.0f um2, %d logic cells of %.0f um2, utilization %.1f%% (band %.0f to %.0f%%)" \
    $die_area $core_area $counted $cell_area $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
    puts "UTILIZATION FAIL"
    exit 1
}
puts "UTILIZATION PASS"
