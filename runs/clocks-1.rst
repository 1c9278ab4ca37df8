Clock insertion and skew on the final layouts (clocks-1)
========================================================

The specification asks for at most 380 ps of lane clock insertion from the top's pin to every lane
register, and at most 60 ps of skew in each leg and in ``ctl_clk`` (Clocks). Until now only
``flow/report.tcl`` printed latency and skew, for the partition alone, and nothing judged them.
``make check-clocks`` now loads both final netlists with their SPEF flat, one mode and corner a
session, and judges each partition's leg in its own mode and ``ctl_clk`` at the top.

Definitions
-----------

Insertion is the latest late arrival at a register clock pin behind the partition's mux, with the
mode's 5% derates, counted from the top's ``lclk_hi_pN`` or ``lclk_lo_pN`` pin. Skew is the latest
less the earliest arrival over the same pins at that corner without the design-wide derates. The
first version of the check judged skew with the derates in, which put the early and the late OCV
of a 300 ps trunk into the figure: ``ctl_clk`` read 67.0 ps at SS on the layout of commit
``c0d86d0``, 33.8 ps without them. OCV is a margin of the timing checks, which the sign-off applies,
not a spread of the tree, so the check judges the plain figure and prints the derated one beside it.
Each partition is judged alone, since the eight lane clocks are asynchronous.

Results
-------

Worst over the eight partitions (they differ by 0.2 ps at most), on the trial build of commit
``e2d8630``::

    lane p0 hi SS insertion min 229.9 max 288.1 ps limit 380 PASS
    lane p0 hi SS skew 32.3 ps (max 274.3 - min 242.0; 58.1 with the mode's derates) limit 60 PASS
    ctl_clk top SS skew 34.0 ps (max 372.9 - min 338.9; 69.6 with the mode's derates) limit 60 PASS
    lane p0 lo SS insertion min 244.4 max 304.7 ps limit 380 PASS
    lane p0 lo SS skew 32.9 ps (max 290.2 - min 257.3; 60.3 with the mode's derates) limit 60 PASS

============== =========== =========== ============ ================
Leg, corner    Insertion   Lane skew   ctl_clk skew  With derates
============== =========== =========== ============ ================
hi, SS         288.1       32.3        34.0          58.1, 69.6
hi, FF         181.2       21.1        20.3          37.3, 43.9
lo, SS         304.7       32.9        -             60.3
lo, FF         191.9       21.4        -             38.6
============== =========== =========== ============ ================

``make check-clocks-fault`` times one leaf buffer of partition 3's lane tree twice as slow, which
must give a skew MISS for that partition alone, and holds one lane clock at 0, which must stop the
check with an error rather than a verdict. Both were seen. The final figures are in the README's
targets table, from the closing run.

Not covered: the mux's six leg flops ahead of its gates and the 41 clock gates' own CLK pins are
left out of the lane sets, and no figure is taken across the partitions.
