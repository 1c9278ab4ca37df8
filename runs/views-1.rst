Partition views against flat timing (views-1)
=============================================

In release 1.1, flat timing of both levels gives the capture hold into the partition's flush reset
synchronizer only +2.2 ps at SS, while the top reads the same check through the partition's view with
room to spare. A rebuilt lane tree that moves that flop by 3 ps would fail flat timing unseen by the
top's repair. We timed the path both ways on copies of release 1.1's build folders (the closing
run's databases, both final SPEFs and the three views as built), in ``scan_capture`` at SS and FF.
The top was timed with the views and its own final SPEF, so that both sides share every top net,
and flat timing was run with the flat check's own script and a report to the pin added.

The issue put the views' reading at about +46 ps and the gap at 44 ps. We could not find that
figure. The top's own ECO report of release 1.1 reads +23.7 ps at SS on its extraction, and our
sessions +24.0 ps on the final SPEF, so the gap is 21.7 ps at SS and 12.8 ps at FF. The views were
not written with a driving cell. ``constraints/dsk_part/views.sdc`` has never set one, the view
session reads no other constraints, and the unchanged ``flow/abstract.tcl`` wrote release 1.1's SS
view again byte for byte.

Cause
-----

Up to the partition's pins the two reports are the same, to 0.1 ps. The launch from
``u_ctl_rst_sync.rst_q[1]`` reaches ``u_part3/fl_crst`` at 972.26 ps at SS, the capture clock
reaches ``u_part3/scan_clk`` at 708.56 ps, and both take 41.22 ps of reconvergence credit. The
whole gap lies in the view's hold check, which stands in for the partition's capture clock tree
from its pin to the flop, the flop's hold time and the data path from ``fl_crst`` to D::

    views   272.94  948.29   library hold time              slack +23.97
    flat    360.33 of tree, 11.80 of hold, 77.44 of data    slack  +2.22

Flat timing takes the partition's tree and data path under the top's 5% derates, late on the
capture clock and early on the data. At the top these delays are folded into a check arc of the
view, and the derates scale only cell and net delays, so they never reach them. Taken without the
derates, the flat path gives a check of 343.17 + 11.80 - 81.52 = 273.45 ps, within 0.5 ps of the
view.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Part of the gap (ps)
     - SS
     - FF
   * - 5% on the partition's clock tree, late
     - 17.2
     - 10.6
   * - 5% on the data path from ``fl_crst`` to D, early
     - 4.1
     - 2.0
   * - Rest (table lookup)
     - 0.5
     - 0.3
   * - Gap between views and flat timing
     - 21.7
     - 12.8

Every setup and hold check of the views has the same flaw, at every input and clock. Hold reads
optimistic by 5% of the insertion plus 5% of the path to the flop, and setup the same way round.

Fix
---

``flow/abstract.tcl`` now writes each corner's model twice in its session, once as before and once
under the top's derates (0.95 early, 1.05 late). ``flow/view_checks.tcl`` then builds the view from
the setup and hold groups of the second model and everything else from the first. It refuses two
models that differ in more than their numbers, which we saw it do on a model with one timing type
changed and on one cut short. We kept the delay arcs from the first model because the top derates
them as it does any cell. In this tool the derates in fact leave delay arcs and clock tree paths of
the model unchanged, but they do move its pulse widths (by 6 to 34 ps at SS) and minimum periods (by 30 to
60 ps at SS), which are left as they were. Against release 1.1's views, the new ones differ only in their
check tables. The three corners took about 25 s each.

With the new views the top reads the path as flat timing does::

    views   294.18  969.52   library hold time              slack +2.74   (SS)
    views   192.62  603.94   library hold time              slack +4.81   (FF)

With both corners loaded as the ECO rounds load them, on the top's ECO database and its own
extraction, the top's repair would now see +2.5 ps at SS and +4.7 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Hold into ``u_part3/fl_crst`` (ps)
     - Flat
     - Release 1.1 views
     - New views
   * - ``scan_capture`` SS
     - +2.2
     - +24.0
     - +2.7
   * - ``scan_capture`` FF
     - +4.6
     - +17.4
     - +4.8

Other paths
-----------

Worst slack of paths through the partitions' pins, in ps, with the views against flat timing
(the flat figures are release 1.1's ``make check-flat``). Only the partitions' inputs can move, and
every move is towards flat timing or more pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 18

   * - Mode, corner, check
     - Flat
     - Release 1.1 views
     - New views
   * - ``func_hi`` SS setup
     - +22.3
     - +20.6
     - +20.6
   * - ``func_hi`` SS hold
     - +196.3
     - +211.7
     - +194.7
   * - ``func_hi`` FF setup
     - +185.9
     - +184.9
     - +184.9
   * - ``func_hi`` FF hold
     - +115.4
     - +115.5
     - +115.5
   * - ``func_lo`` SS setup
     - +39.6
     - +39.0
     - +39.0
   * - ``func_lo`` SS hold
     - +180.0
     - +195.9
     - +178.1
   * - ``func_lo`` FF setup
     - +342.7
     - +214.5
     - +204.6
   * - ``func_lo`` FF hold
     - +115.4
     - +115.5
     - +115.5
   * - ``scan_shift`` SS hold
     - +1923.5
     - +1729.6
     - +1708.6
   * - ``scan_shift`` FF hold
     - +1955.3
     - +1848.9
     - +1836.3
   * - ``scan_capture`` SS hold
     - +2.2
     - +24.0
     - +2.7
   * - ``scan_capture`` FF hold
     - +4.6
     - +17.4
     - +4.8

The shift and capture setup figures, all over 3.9 ns, did not move. Hold in ``func_hi`` and
``func_lo`` at SS now ends on the same pins as in flat timing (``phy_shdw_p1[156]`` and
``phy_shdw_p5[167]``), within 2 ps. Setup at ``u_part0/fl_crst`` in ``func_lo`` at FF lost 9.9 ps,
since the view's setup arc there now takes the insertion at the early derate. Over the whole top,
the worst slack per mode moved only in ``scan_capture`` hold (+24.0 to +2.7 ps at SS, +16.1 to
+4.8 ps at FF) and in ``func_lo`` setup at FF (+214.5 to +204.6 ps). Every other worst figure stayed
where it was (``func_hi`` and ``func_lo`` at SS +11.9 ps setup and +52.3 ps hold, ``scan_shift`` at
SS +39.6 ps hold, hold at FF +16.1 ps in the other modes).

The top's sign-off reads the same views, so its capture hold at SS and its worst hold figure will
fall by about as much (release 1.1 recorded +26.6 ps and +13.7 ps). The next ``make signoff`` needs
``SIGNOFF_RECORD=--record``.

Not checked
-----------

We did not rebuild the top on the new views, run the sign-off or ``make check-flat`` on a new
layout, or time the TT view against anything. The hand-off views (``flow/handoff/views.tcl``) are
written from one model and carry the same checks without the derates, for the partition and for
the top. The views still read shift-mode hold at ``u_part1/lane_rst_n`` at least 215 ps (SS) and
119 ps (FF) worse than flat timing does, and setup at ``u_part0/fl_crst`` in ``func_lo`` at FF
138 ps worse, where the top keeps its 420 ps share of the crossing bound (top-flat-1). Both lie on
the safe side and were not looked into. Pulse widths and minimum periods in the views remain without the derates.
