Closing the 6.4 Gb/s grade (speed-2)
====================================

Release 1.2's layout missed 6.4 Gb/s by 68 ps at the partition's output ports and 43 ps at the
top's (``runs/speed-1.rst``). These are the steps that closed it, each judged on the partition's
routed database by ``signoff run signoff/dsk_part.toml --only slack`` at the default grade, into
``build/speed2/part-*``, one build of ``make final-part THREADS=8`` a step. The classes come from
``flow/slack_classes.py`` on those runs.

Partition
---------

The first build took the new constraints through the release 1.2 flow, with synthesis now aimed at
625 ps. Synthesis alone mended the register paths but for two classes: the capture hold cells on the
read pointer synchronizer's D pins, which the lane reset into the same stage also passes, and the
ring node's read data. The output ports then needed about 50 ps.

.. list-table:: Partition at 6.4 Gb/s, worst setup at SS in func_hi and worst hold (ps)
   :header-rows: 1
   :widths: 6 44 10 10 10 20

   * - Step
     - Change
     - Outputs
     - Registers
     - Hold
     - Worst register path
   * - a
     - Synthesis at 625 ps, release 1.2 flow (split 40 ps, 290 ps outside)
     - -48.7
     - -28.6
     - -
     - lane reset into ``u_rptr_sync`` behind capture hold cells
   * - b
     - ICGx3 leg gates and OR2x6 merge; SDFHx4 port registers; BUFx6f port buffers held
     - -17.4
     - -162.4
     - +1.6
     - the same, three HB4 cells (330 ps at SS) on the shared D pin
   * - c
     - Capture hold cells on the crossing's own gate input instead of the D pin
     - -17.4
     - -7.1
     - -3.8
     - ``u_repair`` into ``u_dqout.st_perr``
   * - d
     - Port leaves hung one level up on the tree's own buffers
     - -21.0
     - -9.5
     - -6.3
     - the buffers above took ten more leaves and lost the gain in slew
   * - e
     - The same, with those buffers at BUFx24
     - -12.0
     - -1.6
     - +7.5
     - ``u_ring_node.u_far.lb_addr`` into ``u_cfg.lb_rdata``
   * - f
     - A dedicated branch buffer for each group of port leaves, aimed at the lane mean less 20 ps
       and slowed to no more than 40 ps ahead of the latest lane register; the ECO stage's hold
       guard (``runs/hold-1.rst``)
     - +0.0
     - +15.2
     - +6.95
     - ``u_rate_seq.rate_cur`` into ``u_align``

Step f passed all 66 slack items at 6.4 Gb/s. Its output ports met 290 ps outside the pins with no
margin, so the split was set again from the top's measured buffer and wire (31 ps, the constraints
document, Budgets). Two later builds did not hold that gain:

* With the SDC at 281 ps outside (step g), synthesis and placement moved, the lane mean came out
  5 ps later at the clock tree step and one port branch landed 15 ps after the aim, so the outputs
  read -6.4 ps against 281 ps (``speed2/part-g``).
* Letting a late branch move up one more net after placement (a trial, not committed) loaded the
  upper tree with the branches' wires: the lane mean went from 264 to 276 ps and the skew to 90 ps
  before routing, so it was dropped at the clock tree step.

The partition's constraints therefore keep 290 ps outside, which rebuilds step f's database byte for
byte (``make final-part`` of commit ``1e38fdd``, compared with ``cmp``), and the 9 ps between 290
and the 281 ps budget are the partition's margin on its own budget. The clock tree step of step f
reports its early branch as:

.. code-block:: text

   cts: 31 of 33 port register leaves resized to BUFx12f
   cts: 7 port branches for 33 port register leaves, aim 238.9 ps, not before 232.2 (lane mean 258.9), 5 size steps down

On the routed database of step f, our own timer on extracted wires reads the lane tree from the
partition's pin as below (late arrivals, derates in):

.. list-table:: Lane tree of step f (ps)
   :header-rows: 1

   * - Mode, corner
     - Insertion, min to max
     - Mean
     - Skew
     - Port registers
   * - func_hi SS
     - 214.2 to 268.4
     - 250.9
     - 54.2
     - 214.2 to 240.9
   * - func_hi FF
     - 135.6 to 174.2
     - 157.6
     - 38.6
     - 135.9 to 155.7
   * - func_lo SS
     - 233.0 to 287.2
     - 269.7
     - 54.2
     - 233.0 to 259.7

The skew is mostly the early branch's: 54 ps at SS against the specification's 60, with the
branch's earliest group (214 ps) 37 ps ahead of the mean and the latest register at 268 ps. Before
the branch the tree's own spread was about 18 ps at the clock tree step, so the early branch takes
most of what SR-2 left it.

``make check-clocks`` on step f with the top built on it (commit ``eb4d3c8``) measured the lane skew
from the top's pins at 64.8 ps at SS in func_hi (205.2 to 270.0 ps) and 64.4 in func_lo, over the
specification's 60, and 43.7 and 43.3 ps at FF. Insertion stayed within 380 ps (283.5 at most at SS
in func_hi, 302.2 in func_lo), and ``ctl_clk`` skew was 27.2 ps at SS. The floor of the early branch
moved from 40 to 30 ps ahead of the latest lane register before routing, which delays only the
earliest groups, whose ports had the most slack. The same run showed one tree buffer left with no
load after its leaves moved to a branch, which the clock tree step now removes.

The layout of commit ``fc69381`` (floor at 30 ps, no unloaded buffer left) reads:

.. list-table:: Layout of ``fc69381`` (ps)
   :header-rows: 1

   * - Check
     - 6.4 Gb/s
     - 5.6 Gb/s
   * - Partition, sign-off slack (``speed2/part-h``)
     - outputs -2.5 against 290 ps outside (12 of 660), registers +10.9, hold +7.4
     - +14.0, hold +7.4
   * - Top, sign-off slack (``speed2/top-c``)
     - +0.18, hold +14.3
     - +12.3, hold +14.3
   * - Lane skew from the top's pins (``make check-clocks``)
     - 62.0 at SS (205.5 to 267.5), 61.5 in the low leg, 40.6 and 40.2 at FF
     - the same tree
   * - Flat timing (``make check-flat``)
     - every mode passes, func_hi SS +2.0
     - not run

The floor moved the latest early groups (the ports lost 2.5 ps against 290) but left the earliest
registers where they were (205.5 against 205.2 ps), since the floor is read on the first register
of each group's first leaf, and the earliest registers hang on other leaves of the same groups. The
next step is to read the floor on every register under a branch.

Top
---

The first top at 6.4 Gb/s (commit ``c27f299``, run ``speed2/top-a``) met its output ports by +1.1 ps,
with the BUFx6f port buffers held (20.1 ps and 0.8 ps of wire at SS, against 27.5 and 0.8 before).
It failed only the crossings from the receivers' read pointers into the partitions, by 120 ps
against the 333 ps share that the grade's bound left. Those paths carry the partition's capture hold
cells, and the read pointer steps once a ``ctl_clk`` cycle, so the crossings from ``ctl_clk`` and
``ring_clk`` into the lane domain went back to 700 ps at both grades (420 ps share), and the grade's
bound stays on the write pointer out of the lanes.

A trial after that layout (kept out of the committed flow) read the floor on every register of a
branch and slowed each early leaf rather than the branch buffer, with the floor at 35 ps. The
partition then read -1.3 ps on its output ports against 290 ps outside (78 of 660 ports, 33 ps in
all) and +10.7 ps of hold, but the top built on it stopped in global routing with congestion at
partition 0's south edge (GRT-0116, 1,129 nets across 1,111 tracks between x = 108 and 143 um),
which was not looked into before the session ended. Its lane skew from the top's pins was
therefore not measured, and the committed flow keeps the floor at 30 ps on one register a branch.


Power and the other targets of the partition
--------------------------------------------

The whole sign-off of the partition at 6.4 Gb/s on the layout of ``fc69381``
(``runs/signoff/dsk_part-6400.txt``) passed 24 checks and failed three, each listed in
``signoff/pending``: the drop (0.558% on VDD and 0.581% on VSS against 0.5%, at
``clkbuf_leaf_95`` on the north edge beside the output port registers), the clock check's port
skew (34 of 1,236 port registers more than 31.25 ps from the lane mean, the worst
``u_capture.shdw_q[11]`` 33.4 ps ahead; the 606 output port registers are listed under timing
offsets), and the power goal. ``make power-breakdown-part POWER_RUN=build/signoff-6400
SIGNOFF_GRADE=6400`` split that run's power as below, against release 1.2 at 5.6 Gb/s
(``runs/power-2.rst``).

.. table:: ``dsk_part`` by group (mW)

   ==================================== ============ ==============
   Group                                Release 1.2  6.4 Gb/s
   ==================================== ============ ==============
   Clock tree buffers and wires         4.173        5.152
   Flip-flops' clock pins and internals 12.835       15.547
   Flip-flops' data                     2.429        2.745
   Combinational logic                  7.475        9.281
   Clock gates                          0.109        0.140
   Leakage of the standard cells        0.098        0.160
   Total                                27.119       33.026
   ==================================== ============ ==============

.. table:: ``dsk_part`` by unit (mW, with its clock gates and combinational logic)

   =============== ============ ============
   Unit            Release 1.2  6.4 Gb/s
   =============== ============ ============
   ``u_align``     7.105        8.179
   ``u_dqout``     5.429        7.527
   ``u_capture``   5.278        6.206
   ``u_monitor``   3.917        4.504
   ``u_drift``     0.398        0.505
   ``u_cfg``       0.050        0.065
   ``u_repair``    0.001        0.002
   ``u_flush_tx``  0.434        0.501
   other units     0.309        0.359
   Clock tree      4.192        5.172
   Port to port    0.005        0.006
   Total           27.119       33.026
   =============== ============ ============

The rise of 5.9 mW is 22% against the 14% that the faster lane clocks alone would give (30.9 mW),
so about 2.1 mW is the repair's. ``u_dqout`` rose 39% (2.1 mW), where the port registers are now
SDFHx4 and their port buffers BUFx6f, and the clock tree 23% (1.0 mW) with its early branches,
against 15% for ``u_align`` and ``u_monitor``. Utilization is
62.3% (``make check-util``, 8,056 um\ :sup:`2`) and the SLVT share 15.6% at the partition and 17.8%
at the top (``make check-vt``). The levers the plan names next (the shadow samples of the pins that
no slice serves, then the SRAMs' clock at the top) are not yet taken.


Power, drop, port skew and the early branch (commits ``4855c72`` to ``aa86eb9``)
--------------------------------------------------------------------------------

The misses of the layout of ``fc69381`` were read at their causes before anything changed:

* Port skew. The 34 registers over 31.25 ps were the ``cu_`` output registers and the input samples
  on the same leaf at the south-west corner, all at 197.5 ps against a lane mean of 230.8. Their
  branch had stepped down to ``BUFx3``, its smallest size, and was still ahead of the floor, so the
  step had no way to slow it further.
* Drop. The hot spot was the row of ``SDFHx4`` output registers, their ``BUFx6f`` port buffers and
  the clock leaves beside them along the north edge at x = 50 to 100 um (3.9 mV on VDD, 4.1 on VSS
  against 3.5), a band that had the M5 straps at the full 4.8 um pitch.
* Power. The monitor reads the shadow samples of one pin group of four at a time, yet all 608
  shadow registers took every edge (``u_capture`` 6.2 mW).

Each step below is one build of the partition (``make final-part THREADS=8``) read by
``signoff run signoff/dsk_part.toml --only slack`` and, where named, ``--only power,ir``, into
``build/sx/part-NAME``. Port skew and spread are read from the sinks that the slack run lists, at
SS in func_hi, against the mean of the lane registers; they are our reading of those lists, not the
clock check's.

.. list-table:: Partition steps at 6.4 Gb/s (ps, mW)
   :header-rows: 1
   :widths: 6 40 9 9 9 9 9 9

   * - Run
     - Change
     - Slack
     - Hold
     - Earliest port register
     - Spread
     - Power
     - Drop
   * - l1
     - A clock gate for each pin group's shadow samples (``4855c72``), M5 at half pitch over x = 50
       to 94 um (``f58a587``), branches that are later than the aim move up the tree and choose
       among nine sizes, with delay buffers where none reaches the floor (``c3b147b``)
     - -6.2 (outputs, 323 of 660)
     - +8.1
     - -23.4
     - 34.3
     - 31.39
     - 0.30% VDD, 0.34% VSS
   * - l2
     - Floor 27 ps ahead of the lane mean instead of 30 ps ahead of the latest register
       (``3384a9d``)
     - +0.94
     - +7.7
     - -28.9
     - 40.0
     - 31.52
     - 0.30%, 0.33%
   * - l3
     - The sample inputs' port buffers taken out at placement (``c24f05e``)
     - +0.55
     - +7.2
     - -42.0
     - 54.2
     - not read
     - not read
   * - l4
     - Those buffers taken out once the trees stand instead
     - -0.16 (``st_perr[3]``)
     - +10.7
     - -28.5
     - 40.6
     - 30.39
     - 0.34%, 0.32%
   * - l5
     - Branches split by 30 um columns, and delay buffers in four sizes (a trial)
     - -0.66 (``st_perr[2]``)
     - +10.3
     - not read
     - not read
     - not read
     - not read
   * - l6
     - No column split; the lane legs' test muxes on the clock pins, past the pin's root buffer
     - +10.3
     - +7.9
     - -29.6
     - 41.2
     - not read
     - not read
   * - l7
     - Floor 23 ps ahead of the lane mean (``aa86eb9``); ``make signoff``'s clean build
     - +7.6
     - +10.7
     - -25.1
     - 36.4
     - 30.25 (record run)
     - not read
   * - l8
     - A BUFx2 port buffer before routing on the 172 sample inputs that the hold repair left with
       none (``130ca8c``)
     - +6.9
     - +7.7
     - -22.8 (the clock check's)
     - not read
     - 30.60
     - 0.338%, 0.335%

The shadow gates took ``u_capture`` from 6.2 to 4.7 mW and the partition from 33.0 to 31.4 mW
(l1); the half-pitch band took the drop from 0.558% on VDD and 0.581% on VSS to 0.30% and 0.34%. At l2 the more thorough repair that
the earlier branches asked for cost 0.13 mW (161 more cells), 31.52 mW against the goal of 31.5.
A breakdown by instance name on that run gave 1.08 mW to the 1,253 input port buffers, 1,216 of
them on the PHY's sample inputs, which carry every sample's toggles into one capture register each
and have more than 130 ps of setup and hold; they went (30.39 mW at l4). Taken out at placement (l3)
they moved the capture registers and the tree around them: every port branch then came out 10 to
15 ps further ahead of the mean at sign-off than before routing, the south-west one 42 ps. Taken
out after the tree (l4), the tree stayed as at l2.

At l4 the output ports missed by 0.16 ps, clock limited: the branches sat at their floor, and the
far leaf of the widest branch clocked ``st_perr[3]`` 10 ps after its near leaves. Splitting the
branches by column (l5) did not help. The clock path that every lane register shares did: the tree
builder gives the ``lclk_hi`` pin a root buffer for the six registers that the pin clocks
directly, and the high leg's test mux hung behind it for 16.3 ps. With the mux on the pin's own
net the whole lane tree came 10.4 ps earlier, and the outputs met the budget by 10.3 ps (l6). That
left room to move the floor from 27 to 23 ps ahead of the mean (l7), which gives the port skew 6 ps
of margin and takes the spread inside the partition from 41.2 to 36.4 ps, for the lane skew from
the top's pins.

The plan's second power lever, the SRAMs' clock at the top (PR-2), was tried on branch ``h-sram``
(commit ``c91f162``, not merged): a gate on each SRAM's enable, its clock input moved up the top's
tree until the SRAM clock came within 3 ps of the ``ctl_clk`` register mean (392 to 415 ps before,
331 to 382 after). The top built on the l2 partition then missed the crossing from ``u_rx7``'s read
pointer into partition 7 by 20.5 ps at global route, since placement put ``u_rx7`` 148 um further
west, and its ECO stage stopped on a capture hold round that the guard rounds did not mend. That
crossing spends 225 ps of its 700 inside the partition, 340 ps of it in three ``HB4xp67`` capture
hold cells that the capture round puts on the synchronizer's input for about 70 ps of hold at FF.
With the sample inputs' buffers gone the partition meets its goal without this lever, so it stays
out of release 1.3.

The release run of l7's partition failed one item of the electrical check: 172 sample inputs met
their capture registers with no buffer between (the port buffer rule). The hold repair had put hold
buffers on the other 1,044, so the routing stage now gives those 172 a BUFx2 port buffer (l8), for
0.35 mW. l8's release run gave SIGNOFF PASS (``runs/signoff/dsk_part-6400.txt``).

The top built on l8's views missed setup by 30.8 ps on the write pointer's crossing from partition
0 into its receiver (``u_part0/fl_wptr[3]`` to ``u_rx0.u_wptr_sync``, run ``sx/top-l8``), behind a
capture hold cell and six hold cells (85 ps at SS), although the path's capture hold had 124 ps at
FF and no other mode times it for hold. The same path had +70.8 ps on the top built on l7's views,
whose arcs differ by under 1 ps, so the cells came from a repair round of that one build. The top's
ECO stage now ends with an unhold round (``994b11b``): it takes the hold cells off every path that
still misses setup in ``func_hi`` (79 cells), and the stage's guard then times every mode's hold,
which took one hold round in ``func_lo`` to mend. The top's sign-off slack then read +8.5 ps and
hold +14.1 ps (run ``sx/top-l9``).

Power of release 1.3 by group and unit
--------------------------------------

``make power-breakdown-part`` on the partition's release run at 6.4 Gb/s
(``POWER_RUN=build/signoff-6400``) and on its ``--only slack,power,goals`` run at 5.6 Gb/s
(``POWER_RUN=build/sx/p5600``), both on the layout of commit ``994b11b``, against release 1.2 at
5.6 Gb/s (``runs/power-2.rst``) and the layout of ``fc69381`` at 6.4 Gb/s (above):

.. table:: ``dsk_part`` by group (mW)

   ==================================== ============ ========= ============ ============
   Group                                Release 1.2  fc69381   1.3, 5.6     1.3, 6.4
                                        5.6 Gb/s     6.4 Gb/s  Gb/s         Gb/s
   ==================================== ============ ========= ============ ============
   Clock tree buffers and wires         4.173        5.152     4.496        5.124
   Flip-flops' clock pins and internals 12.835       15.547    12.663       14.438
   Flip-flops' data                     2.429        2.745     2.174        2.479
   Combinational logic                  7.475        9.281     7.251        8.271
   Clock gates                          0.109        0.140     0.112        0.128
   Leakage of the standard cells        0.098        0.160     0.160        0.160
   Total                                27.119       33.026    26.855       30.600
   ==================================== ============ ========= ============ ============

.. table:: ``dsk_part`` by unit (mW, with its clock gates and combinational logic)

   =============== ============ ========= ============ ============
   Unit            Release 1.2  fc69381   1.3, 5.6     1.3, 6.4
   =============== ============ ========= ============ ============
   ``u_align``     7.105        8.179     7.152        8.156
   ``u_dqout``     5.429        7.527     6.497        7.403
   ``u_capture``   5.278        6.206     3.435        3.918
   ``u_monitor``   3.917        4.504     3.987        4.542
   ``u_drift``     0.398        0.505     0.433        0.487
   ``u_cfg``       0.050        0.065     0.066        0.074
   ``u_repair``    0.001        0.002     0.005        0.005
   ``u_flush_tx``  0.434        0.501     0.441        0.504
   other units     0.309        0.359     0.317        0.356
   Clock tree      4.192        5.172     4.518        5.147
   Port to port    0.005        0.006     0.006        0.007
   Total           27.119       33.026    26.855       30.600
   =============== ============ ========= ============ ============

``u_capture`` fell from 6.2 to 3.9 mW at 6.4 Gb/s with the shadow gates and the sample inputs'
port buffers, and the partition from 33.0 to 30.6 mW, 0.9 mW inside its goal; at 5.6 Gb/s the
partition draws 26.9 mW, 0.26 mW less than release 1.2. The SLVT share is 15.5% at the partition
and 18.3% at the top, and the cell area 7,990 um\ :sup:`2`, 61.7% of the core (``make check-util``),
inside the band. The drop at 6.4 Gb/s is 0.338% on VDD and 0.335% on VSS at the partition
(release run) and 1.13% at the top (whole run); the drop at 5.6 Gb/s was not run on this layout.
