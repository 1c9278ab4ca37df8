Runs
====

Each row is one run of the flow or of the sign-off that decided something. Slacks are in ps, the
worst over the modes, setup at SS and hold at FF, from ``flow/report.tcl`` on the stage named (own
extraction after routing) unless the row says ``signoff``. Area is the standard-cell area, and the
top's includes its macros. A dash
means the figure was not taken in that run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 10 9 10 8 10 18

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-synth-1
     - synthesis
     - -5 (estimate)
     - -
     - -
     - -
     - -
     - 6,898
     - ``part-synth-1.rst``
   * - part-cts-1 to 4
     - clock tree
     - -130.4 to -18.6
     - -42,053 to -79
     - +2.0 to +7.0
     - -
     - -
     - -
     - ``part-cts-1.rst``
   * - part-route-1
     - GDS
     - -203.6
     - -10,829
     - +8.9
     - none
     - 0
     - -
     - ``part-route-1.rst``
   * - part-route-2 to 5
     - GDS
     - -14.5 to +18.3
     - -42 to 0
     - -13.6 to +5.5
     - none
     - 0
     - -
     - ``part-route-1.rst``
   * - part-route-6
     - GDS, signoff
     - +8.5 (signoff +20.5)
     - 0
     - +4.5 (signoff +6.0)
     - none
     - 0
     - 8,542 (signoff)
     - ``part-route-1.rst``
   * - part-eco-1
     - GDS after ECO
     - +10.0
     - 0
     - +8.0
     - none
     - 0
     - 8,049 (signoff)
     - ``part-route-1.rst``
   * - top-route-1
     - global route
     - -
     - -
     - -
     - overflow
     - -
     - -
     - ``top-route-1.rst``
   * - top-route-2
     - GDS
     - -316.7
     - -21,537
     - +3.0
     - none
     - 0
     - -
     - ``top-route-1.rst``
   * - top-route-4
     - GDS
     - -20.0
     - -20
     - -43.1 (shift)
     - none
     - 0
     - -
     - ``top-route-1.rst``
   * - top-eco-1
     - GDS after ECO
     - +10.1
     - 0
     - +8.5
     - none
     - 0
     - 133,551 with macros
     - ``top-route-1.rst``
   * - top-ir-1
     - GDS after ECO, signoff IR
     - +41.5
     - 0
     - +8.1
     - none
     - 0
     - -
     - ``top-ir-1.rst``
   * - top-flat-1
     - flat timing of both levels
     - +44.7
     - 0
     - +115.8
     - -
     - -
     - -
     - ``top-flat-1.rst``
   * - top-drc-1
     - GDS, signoff drc and lvs
     - -
     - -
     - -
     - -
     - 0 beyond stock
     - -
     - ``top-drc-1.rst``
   * - part-outline-1
     - GDS at the 62% outline, signoff
     - +5.0
     - 0
     - +7.0
     - none
     - 0
     - 7,986
     - ``part-outline-1.rst``
   * - top-constrained-1, run 3
     - global route, stopped
     - -238.8
     - -
     - -
     - none
     - -
     - -
     - ``top-constrained-1.rst``
   * - top-constrained-1, run 4
     - GDS after ECO
     - +14.3
     - 0
     - +16.1
     - none
     - 0
     - -
     - ``top-constrained-1.rst``
   * - clocks-1
     - clock targets, flat
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clocks-1.rst``
   * - signoff-close-1, partition
     - make signoff, signoff PASS
     - +5.0
     - 0
     - +7.0
     - none
     - 0
     - 7,986
     - ``signoff-close-1.rst``
   * - signoff-close-1, top
     - make signoff, signoff PASS
     - +22.1
     - 0
     - +7.6
     - none
     - 0
     - 4,438 without macros
     - ``signoff-close-1.rst``
   * - part-ir-1, M5 at 5.4 um
     - signoff power and ir, sustained traffic
     - +5.0
     - 0
     - +7.0
     - none
     - 0
     - 7,986
     - ``part-ir-1.rst``
   * - part-ir-1, M5 at 3.6 um
     - GDS after ECO, signoff power and ir
     - -3.1
     - -
     - -
     - none
     - 0
     - -
     - ``part-ir-1.rst``
   * - part-ir-1, M5 at 4.32 um
     - GDS after ECO
     - -3.1
     - -
     - -
     - none
     - 0
     - -
     - ``part-ir-1.rst``
   * - signoff-close-2, partition
     - make signoff, signoff PASS
     - +0.9
     - 0
     - +7.4
     - none
     - 0
     - 7,997
     - ``signoff-close-2.rst``
   * - signoff-close-2, top
     - make signoff, signoff PASS
     - +14.8
     - 0
     - +14.8
     - none
     - 0
     - 4,590 without macros
     - ``signoff-close-2.rst``
   * - release-1
     - signoff --release, both levels, PASS
     - +0.9
     - 0
     - +7.4
     - none
     - 0
     - 7,997
     - ``release-1.rst``
   * - capture-1, release 1.0 layout in capture
     - timing only (router's extraction)
     - +5,845.6
     - 0
     - -115.0 partition, -309 top (FF); -671.5 flat (SS)
     - -
     - -
     - -
     - ``capture-1.rst``
   * - capture-1, last layout run (commit ``1f9c077``)
     - GDS after ECO
     - +0.6 partition, +14.1 top
     - -
     - capture +3.7 partition, +16.1 top (FF); flat +2.2 (SS)
     - none
     - -
     - -
     - ``capture-1.rst``
   * - signoff-close-3, partition
     - make signoff, signoff PASS (four modes)
     - +0.86
     - 0
     - +7.4 (capture +12.3)
     - none
     - 0
     - 8,007
     - ``signoff-close-3.rst``
   * - signoff-close-3, top
     - make signoff, signoff PASS (four modes)
     - +19.8
     - 0
     - +13.7 (capture +13.7)
     - none
     - 0
     - 4,597 without macros
     - ``signoff-close-3.rst``
   * - release-2
     - signoff --release, both levels, PASS
     - +0.86 partition, +19.8 top
     - 0
     - +7.4 partition, +13.7 top
     - none
     - 0
     - 8,007
     - ``release-2.rst``
   * - power-1
     - breakdown of signoff-close-3, both levels
     - -
     - -
     - -
     - -
     - -
     - 8,007
     - ``power-1.rst``
   * - views-1
     - partition views with checks at the top's derates, top timed on release 1.1
     - +20.6 top
     - 0
     - +16.1 top (capture +2.7 SS, flat +2.2)
     - -
     - -
     - -
     - ``views-1.rst``
   * - ctl-skew-1
     - top of release 1.1 rebuilt from its tree, functional trees held
     - +11.7 top, signoff +14.6
     - 0
     - +16.4 top, signoff +14.3
     - none
     - 0
     - -
     - ``ctl-skew-1.rst``
   * - power-2, clock gates
     - partition to GDS, sign-off power 27.28 mW
     - -0.02
     - -0.0
     - +2.1 (capture FF)
     - none
     - 0
     - 7,987
     - ``power-2.rst``
   * - power-2, port register leaves
     - partition to GDS
     - +5.3, signoff +7.4
     - 0
     - +2.1 (capture FF), signoff +6.9
     - none
     - 0
     - 8,000
     - ``power-2.rst``
   * - power-2, power recovery round
     - partition to GDS, sign-off power 27.45 mW, not kept
     - +4.3
     - 0
     - +2.6 (capture FF)
     - none
     - 0
     - 7,979
     - ``power-2.rst``
   * - first closing run of release 1.2
     - make signoff of ``6d5142a``, partition sign-off FAIL on ir (0.555%), stopped
     - +5.3, signoff +7.4
     - 0
     - signoff +6.9
     - none
     - 0
     - 8,000
     - ``part-ir-2.rst``
   * - part-ir-2, M5 every 4.0 um
     - partition to GDS, sign-off power, ir and slack
     - +9.5, signoff +11.1
     - 0
     - signoff +1.1 (capture FF)
     - none
     - 0
     - -
     - ``part-ir-2.rst``
   * - part-ir-2, local M5 straps
     - partition to GDS, sign-off power, ir and slack
     - +19.7, signoff +20.8
     - 0
     - signoff +0.53 (capture FF)
     - none
     - 0
     - 8,001
     - ``part-ir-2.rst``
   * - signoff-close-4, partition
     - make signoff of ``cd8523e``, signoff PASS (four modes), 27.12 mW
     - +20.8
     - 0
     - +18.6 (capture +0.53; own -3.75, listed)
     - none
     - 0
     - 8,001
     - ``signoff-close-4.rst``
   * - signoff-close-4, top
     - make signoff of ``cd8523e``, signoff PASS (four modes), 455.8 mW
     - +22.3
     - 0
     - +14.7 (capture +8.0 SS)
     - none
     - 0
     - 4,538 without macros
     - ``signoff-close-4.rst``
   * - release-3
     - signoff --release, both levels, PASS
     - +20.8 partition, +22.3 top
     - 0
     - +0.53 partition, +8.0 top (both capture)
     - none
     - 0
     - 8,001
     - ``release-3.rst``
   * - hold-1, partition
     - partition to GDS at 6.4 Gb/s with every mode checked through the ECO stage, sign-off slack
     - -50.6, signoff -48.7
     - -25,983
     - +8.0 (shift FF), signoff +7.30; capture FF +12.8, signoff +16.98
     - none
     - 0
     - -
     - ``hold-1.rst``
   * - hold-1, top
     - top to GDS on that partition's views, sign-off slack
     - -46.1, signoff -46.08
     - -194,226
     - +8.8 (capture FF), signoff +10.24
     - none
     - 0
     - -
     - ``hold-1.rst``
   * - speed-1
     - release 1.2's databases timed at 6.4 Gb/s, signoff slack and bench
     - signoff -68.2 partition (outputs), -43.4 top (outputs)
     - -
     - +0.53 partition, +8.0 top (unchanged)
     - none
     - 0
     - 8,001
     - ``speed-1.rst``
   * - speed-2, steps a to h
     - partition to GDS at 6.4 Gb/s a step, signoff slack
     - signoff -48.7 (a) to -2.5 (h, outputs); +0.0 at step f
     - -
     - signoff +1.6 to +7.5
     - none
     - 0
     - 8,056 (h)
     - ``speed-2.rst``
   * - speed-2, top of fc69381
     - top to GDS on step h's views, signoff slack, flat timing, clock targets
     - signoff +0.18, flat +2.0
     - 0
     - signoff +14.3
     - none
     - 0
     - -
     - ``speed-2.rst``
   * - speed-2, l1 to l7
     - partition to GDS at 6.4 Gb/s a step (shadow gates, north M5 band, early branch, sample
       inputs' buffers, test muxes on the clock pins), signoff slack and power
     - signoff -6.2 (l1, outputs) to +7.6 (l7)
     - -
     - signoff +7.2 to +10.7
     - none
     - 0
     - 7,974 (l7)
     - ``speed-2.rst``
   * - speed-2, h-sram trial
     - top with a clock gate on each SRAM, on l2's views
     - global route -20.5 (crossing into partition 7)
     - -
     - ECO stage stopped on a capture hold round
     - none
     - -
     - -
     - ``speed-2.rst``
   * - rate-1
     - both levels to GDS from commit ``3b65418`` (rate change, drift walk and sweep mends), sign-off
       at 6.4 Gb/s (whole runs) and 5.6 Gb/s (``--only`` runs)
     - signoff +5.8 (partition outputs), top +9.8
     - -
     - signoff +7.4 (partition), top +15.7
     - none
     - 0
     - 7,983 (partition)
     - ``rate-1.rst``
   * - ci-1
     - CI of commit ``441d788`` stopped at 10,800 s in the top's early run; ``.ci/run`` of
       ``49a6f60`` in three lanes, CI PASS in 6,056 s; CI of ``174f183`` (early runs at 8 cores)
       passed in 4,771 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci-1.rst``
   * - rate-2
     - whole sign-off of both levels at 5.6 Gb/s on the layout of ``3b65418``; bench cases for
       four mutant survivors
     - signoff +13.5 (partition), top +9.8 (whole run, FAIL on ``levels`` alone)
     - -
     - signoff +7.4 (partition), top +15.7
     - none
     - 0
     - 7,983 (partition)
     - ``rate-2.rst``
   * - rate-3
     - whole sign-off of the top at 5.6 Gb/s; the rate-change contract and bench (no RTL change);
       whole sign-off of the partition at 6.4 Gb/s on that bench
     - signoff +9.8 (top at 5.6 Gb/s), +5.8 (partition at 6.4 Gb/s)
     - -
     - signoff +15.7 (top), +7.4 (partition)
     - none
     - 0
     - 7,983 (partition)
     - ``rate-3.rst``
   * - rate-4
     - whole sign-off of the top at 6.4 Gb/s and of the partition at 5.6 Gb/s on the final bench;
       flat timing at 5.6 Gb/s; content stamps for the last stages
     - signoff +9.8 (top at 6.4 Gb/s), +13.5 (partition at 5.6 Gb/s); flat +33.7 at 5.6 Gb/s
     - -
     - signoff +15.7 (top), +7.4 (partition); flat +27.4
     - none
     - 0
     - 7,983 (partition)
     - ``rate-4.rst``
   * - rate-5
     - release runs on the final bench: the top at 5.6 Gb/s (its first run at that grade on this
       bench) and the partition at 6.4 Gb/s
     - signoff +9.8 (top at 5.6 Gb/s), +5.8 (partition at 6.4 Gb/s)
     - -
     - signoff +15.7 (top), +7.4 (partition)
     - none
     - 0
     - 7,983 (partition)
     - ``rate-5.rst``

The sign-off's own figures for the committed layouts are in ``runs/signoff.csv``, which the
sign-off writes with ``--record``, and short excerpts of its reports are in ``runs/signoff/``.
