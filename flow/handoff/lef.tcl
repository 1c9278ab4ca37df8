# LEF abstract of a level, from its final database
source flow/common.tcl
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers build/handoff/$level/$level.lef
