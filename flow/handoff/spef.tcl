# Parasitics of a level, from its final database
source flow/common.tcl
read_db $build/final.odb
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit's rules hold one model, so one extraction serves every corner's file
foreach name {ss tt ff} {
    write_spef build/handoff/$level/${level}_$name.spef
}
