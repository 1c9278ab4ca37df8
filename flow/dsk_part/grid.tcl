# Partition power grid: M1 and M2 rails under the rows, M5 and M6 straps; the supply pins are the M6
# straps, which the top's M7 straps cross.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 0.3
# M5 at half pitch over the two hottest column bands along the south edge, where the capture
# registers and their clock leaves sit: with the gated lane tree the drop there was 0.555% on VSS
# at the 4.8 um pitch alone (runs/part-ir-2.rst). A finer pitch everywhere would take routing from
# the dq_ outputs along the north edge.
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 17.1 -number_of_straps 7
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 98.7 -number_of_straps 8
# And over the band between them along the north edge, where the dq_ port registers (SDFHx4 since
# the 6.4 Gb/s grade), their port buffers and the clock leaves beside them dropped 0.558% on VDD and
# 0.581% on VSS at x 50 to 100 um with the 4.8 um pitch alone (run signoff-6400, the layout of commit
# fc69381).
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 50.7 -number_of_straps 10
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}
pdngen
