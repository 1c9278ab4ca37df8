Power recovery of release 1.2 (power-2)
=======================================

The fixes of ``runs/power-1.rst`` were taken one class at a time, in the order of their expected
share, and each was judged with the sign-off's power check (``--only power``, the same bench,
window and activity as a whole run) and the breakdown script on the partition's layout before the
next was added. Each class was judged on the routed partition rather than at placement or global
route, because the sign-off's activity comes from a simulation of the final netlist, and the
partition takes about five minutes from its floorplan to GDS here. The closing run then rebuilt
both levels with the classes that were kept.

Steps
-----

Partition power at TT over the bench's sustained traffic, from the sign-off's power check, with
the cell area of ``make check-util`` and the setup of the ``dq_`` ports from ``flow/report.tcl``
after the ECO stage, at ``func_hi`` SS.

================================== ========= ============== ========== ==================
Layout                             Power     Area (um2)     ``dq_``    Kept
================================== ========= ============== ========== ==================
Release 1.1 (closing run)          36.24 mW  8,007 (61.9%)  +0.61 ps   -
Clock gates in the RTL             27.28 mW  7,987 (61.7%)  -0.02 ps   yes
Port register leaves at BUFx12f    -         8,000 (61.8%)  +5.25 ps   yes
Power recovery on the routed       27.45 mW  7,979 (61.7%)  +4.3 ps    no
database, with the leaves
================================== ========= ============== ========== ==================

The clock gates (commit ``c3e6271``) took 8.96 mW off the partition, more than the 7 to 8 mW that
the plan expected, because the tree lost more than its share of the stopped sinks. By group, the
flip-flops' clock pins and internals fell from 19.41 to 12.87 mW and the clock tree from 6.45 to
4.16 mW. By unit, ``u_drift`` fell from 4.27 to 0.39 mW, ``u_cfg`` from 2.21 to 0.07 mW and
``u_repair`` from 0.50 to 0.002 mW. The area fell by 20 um2, since the gates replace the enable
logic that synthesis had put in front of some of the tables' flops, and stayed inside the band.

The gated subtrees changed the clustering of the lane tree, and two leaves of ``dq_`` port
registers came out as ``BUFx8`` 45 ps long, 7 ps behind the other port leaves, which put the
``dq_`` paths at -0.02 ps. Every leaf that clocks a port register now takes ``BUFx12f``
(``flow/cts.tcl``), which brought them to +5.25 ps. It costs 13 um2 and, measured with the next
step, 0.17 mW in the tree.

The power recovery round sized 1,049 cells down where setup kept more than 20 ps, in their own
threshold voltage, with SLVT barred and the port registers held. It gave nothing: the
combinational group went from 7.50 to 7.57 mW, since the hold rounds after it then started from
-84.8 ps of setup instead of -43.3 and the last setup round sized cells up again. The round was
taken out of the ECO stage.

The shadow samples were left ungated, since the first class alone met the goal with 4 mW to spare,
and so was the SRAMs' clock at the top, whose goal follows from the partitions. Both remain
available (``runs/power-1.rst``, Plan of fixes).

The first closing run of these layouts failed the partition's drop, which ``runs/part-ir-2.rst``
records. Local M5 straps over the south edge mended it, and the closing run below includes them.

Release 1.2 against release 1.1
-------------------------------

Both levels, from the whole sign-off of each closing run (``signoff-close-3`` of commit ``001fab0``
and ``signoff-close-4`` of commit ``cd8523e``), broken down by ``make power-breakdown-part`` and
``power-breakdown-top``. The groups and units add up to the sign-off's totals.

.. table:: ``dsk_part`` by group (mW)

   ==================================== ============ ============
   Group                                Release 1.1  Release 1.2
   ==================================== ============ ============
   Clock tree buffers and wires         6.448        4.173
   Flip-flops' clock pins and internals 19.408       12.835
   Flip-flops' data                     2.290        2.429
   Combinational logic                  7.906        7.475
   Clock gates                          0.104        0.109
   Leakage of the standard cells        0.083        0.098
   Total                                36.237       27.119
   ==================================== ============ ============

.. table:: ``dsk_part`` by unit (mW, with its clock gates and combinational logic)

   =============== ============ ============
   Unit            Release 1.1  Release 1.2
   =============== ============ ============
   ``u_align``     7.050        7.105
   ``u_dqout``     5.709        5.429
   ``u_capture``   5.292        5.278
   ``u_monitor``   4.001        3.917
   ``u_drift``     4.265        0.398
   ``u_cfg``       2.209        0.050
   ``u_repair``    0.501        0.001
   ``u_flush_tx``  0.434        0.434
   other units     0.310        0.309
   Clock tree      6.462        4.192
   Port to port    0.005        0.005
   Total           36.237       27.119
   =============== ============ ============

.. table:: ``dsk_top`` by group (mW)

   ====================================== ============ ============
   Group                                  Release 1.1  Release 1.2
   ====================================== ============ ============
   Clock tree buffers and wires           3.651        2.697
   Flip-flops' clock pins and internals   3.253        3.224
   Flip-flops' data                       0.041        0.040
   Combinational logic                    16.847       17.739
   Leakage of the standard cells          0.074        0.113
   SRAMs from their Liberty view          71.071       71.070
   SRAMs' fixed 6 mW each                 144.000      144.000
   Partitions at their own run's figure   289.897      216.956
   Total                                  528.835      455.839
   ====================================== ============ ============

The partition's 9.12 mW went almost all to the gated tables (``u_drift``, ``u_cfg`` and
``u_repair``, 6.53 mW) and to the lane tree (2.27 mW), whose gated subtrees stand still between
writes. The units that move data in every cycle (``u_align``, ``u_dqout``, ``u_capture``) are within
0.3 mW of before. At the top the partitions give 72.9 mW. The top's own clock tree fell by 0.95 mW,
since the controller's tree is no longer sized up for the scan clock (``runs/ctl-skew-1.rst``), and
its combinational logic rose by 0.89 mW, mostly in port buffers that the setup repair took to SLVT
(the top's SLVT share is now 16.3%, against 6.8%, inside the 28% limit). The SRAMs are unchanged,
and they are the largest share of the top now, 215 mW of 456.

Placement of the gates
----------------------

The placer put every new gate within 4 um of the centroid of the flops that it clocks, in the
closing run's layout (``build/dsk_part/final.def``), and the tree builder built a subtree below each
gate's output, so the gates need no placement constraint.

============================ ============= ====== ==================
Gate                         Gate (um)     Flops  Centroid (um)
============================ ============= ====== ==================
``u_drift.u_code_hi_icg``    18.3, 50.2    1,064  18.8, 51.4
``u_drift.u_code_lo_icg``    21.9, 51.0    1,064  22.8, 50.6
``u_drift.u_pending_icg``    23.5, 51.8    152    24.4, 52.2
``u_cfg.u_skew_hi_icg``      68.5, 44.5    608    71.6, 47.3
``u_cfg.u_skew_lo_icg``      69.0, 45.4    608    71.9, 47.4
``u_cfg.u_control_icg``      74.9, 74.0    63     75.2, 77.1
``u_repair.u_shift_icg``     76.0, 82.1    296    77.3, 82.2
============================ ============= ====== ==================

Cell area against the band
--------------------------

The partition's cells must fill 61 to 63% of its 12,940 um\ :sup:`2` core (``make check-util``).

====================================== ============== ==========
Layout                                 Cells (um2)    Share
====================================== ============== ==========
Release 1.1                            8,007          61.9%
Clock gates in the RTL                 7,987          61.7%
Port register leaves at BUFx12f        8,000          61.8%
Power recovery round (not kept)        7,979          61.7%
Local M5 straps, closing run           8,001          61.8%
====================================== ============== ==========

Static drop
-----------

=================== ============== ============== ============== ==============
Level               VDD, 1.1       VSS, 1.1       VDD, 1.2       VSS, 1.2
=================== ============== ============== ============== ==============
``dsk_part`` (0.5%) 0.424%         0.488%         0.365%         0.327%
``dsk_top`` (2.5%)  1.33%          1.33%          0.994%         1.001%
=================== ============== ============== ============== ==============

The partition's drop is the sign-off's at its M6 pins, and the top's at the bump sites, each at its
own level's power over the sustained traffic. The two add, so the block's worst is now 1.37% against
3%. The SRAMs' power, and with it the top's power and drop, rest on the kit's typical-only SRAM view
and are estimates.

Not done
--------

Flat timing in every mode (``make check-flat``) was run on the three gated layouts that reached
the top (the gates with the port register leaves, the same with the held trees of the top, and the
closing run), and passed on each, with
capture hold at SS of +75.7, +40.5 and +9.5 ps. The partition-only trials (the power recovery round
and the two grids of ``runs/part-ir-2.rst``) were not taken to the top and not timed flat. The
shadow samples and the SRAMs' clock were not gated. The power recovery round was tried once,
with one margin, and not tuned further. Glitch power is not in any figure, since the sign-off's
activity comes from a simulation without cell delays.
