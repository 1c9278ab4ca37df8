Partition static drop at sustained traffic (part-ir-1)
======================================================

The sign-off takes power from the workload run of the bench and judges the static drop at that
power. Until commit ``0f0e456`` it averaged the whole run, whose bring-up writes, parked phases and
bin reads stop the lane clocks for most of its length. When the faster bench of that commit parked
the partitions through still more of the run, the partition's figure fell from 15.8 to 13.3 mW,
which showed how much of the run was not traffic. The workload now prints the span of its sustained
traffic (``FIGURE traffic_start_ns`` and ``traffic_end_ns``, 7,685 to 19,613 ns), and both
sign-off configurations take power over that span only. The partition then draws 36.1 mW, and its
drop, judged before at the whole run's average, is over the specification's share of 0.5%::

    PASS  power        5 of 5 items passed, 1395 s
    FAIL  ir           0 of 2 items passed, 1514 s
    drop/VDD  0.52171 % (at most 0.5), 3.65 mV at clkbuf_leaf_134__011066_ (24.948, 90.45)
    drop/VSS  0.504 % (at most 0.5), 3.53 mV at clkbuf_leaf_241__011066_ (117.72, 3.24)

(sign-off power and ir alone, on the closing run's layout, ``runs/signoff-close-1.rst``.)

Cause
-----

The drop is largest in the bands along the south and north edges, where the capture registers and
the output registers sit with their clock leaves. By 10 um bands of height the worst VDD drop of the
closing run's layout was 1.57, 1.16, 0.90, 1.01, 0.94, 0.87, 0.84, 0.80, 1.11 and 1.61 mV at 15.8 mW,
so the edges draw about half again as much as the middle. The grid feeds the rows from M6 through M5
straps every 5.4 um, so a cell is up to 2.7 um of M1 and M2 rail from the nearest stack of vias, and
the rails and the via stacks carry most of the drop.

Attempts
--------

Each attempt changes only the M5 pitch in ``flow/dsk_part/grid.tcl``, rebuilds the partition to
GDS with its ECO stage, and runs the sign-off's power and ir checks on it. Setup is the flow's own
after the ECO stage at SS, which read +4.2 ps on the closing run's layout against the sign-off's
+5.0 ps.

======== ============ ============ ============ ===========================================
M5 pitch Drop VDD     Drop VSS     Own setup    Note
======== ============ ============ ============ ===========================================
5.4 um   0.522%       0.504%       +4.2 ps      closing run's layout, at 36.1 mW
3.6 um   0.310%       0.322%       -3.1 ps      worst endpoints the ``dq_data`` output ports
4.32 um   -            -            -3.1 ps      stopped once its setup was seen
4.8 um    0.424%       0.488%       +1.1 ps      the fix, closing run ``signoff-close-2``
======== ============ ============ ============ ===========================================

At a 3.6 um pitch the drop is well inside its share, but the M5 straps take routing from the
output nets along the north edge and the ECO stage's setup round gained nothing on them (606
endpoints inside the repair margin, 170 below zero). A 4.32 um pitch lost the same 7 ps. At 4.8 um
the drop is inside its share and the setup cost is 3 ps, so that pitch was taken, and the closing
run ``signoff-close-2`` rebuilt both levels on it. Its worst points moved to the south-east corner
(VDD at 118.94, 2.97 um and VSS at 140.26, 14.04 um).

Status
------

Closed by the closing run ``signoff-close-2`` (commit ``0795bef``): the partition's drop is 0.424% on
VDD and 0.488% on VSS at 36.2 mW, and the top's 1.33% on both rails at 528 mW, so the block's
total is 1.82% against 3%. The partition's sign-off setup fell from +5.0 to +0.9 ps. The VSS
figure leaves 2.4% of the partition's share, so any change that raises the partition's power or
takes M5 from its grid must be judged against it.
