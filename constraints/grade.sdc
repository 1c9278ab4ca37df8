# Speed grade in Mb/s per pin, and the lane periods it gives (ps). The layout is built at 6400; the
# sign-off configurations pass GRADE from their own variable, 6400 or 5600.
if {![info exists GRADE]} {
    set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 6400}]
}
switch -- $GRADE {
    6400    { set lane_hi_period 625; set lane_lo_period 1250 }
    5600    { set lane_hi_period 714; set lane_lo_period 1428 }
    default { error "constraints/grade.sdc: unknown speed grade '$GRADE' (6400 or 5600)" }
}
# Crossings into the lane domain are bounded to 98% of the high-rate period (700 ps at 5600, 613 at
# 6400), which keeps the bits of a Gray pointer within one lane period of each other.
set lane_sync_bound [expr {round(0.98 * $lane_hi_period)}]
