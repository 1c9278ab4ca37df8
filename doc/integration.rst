================================================
Read deskew and margin monitor, chip integration
================================================

The read deskew and margin monitor serves one HBM3 stack and is built in ASAP7. Its top
``dsk_top`` holds eight copies of the routed lane partition ``dsk_part``, the shared logic and 24
SRAMs (``fakeram_256x64``), and the chip takes the top as one routed block.

One layout serves two speed grades, 6.4 Gb/s and the requirements' 5.6 Gb/s. It is built against
the constraints of the 6.4 Gb/s grade and signed off at both. The grades differ only in the periods
of the two lane clocks and in the bounds that the constraints derive from them (`Clocks`_,
`Constraints`_). The block behaves the same at every port in both, with the same cycle behaviour,
the same read latency of five lane cycles and the same port budgets in ps. The chip therefore
gives the PHY's sample window, the ``cu_``, ``dq_`` and ``st_`` budgets and the ring's 2.0 ns at
both grades, and only its lane clocks change.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``, where ``LEVEL`` is
``dsk_part`` or ``dsk_top``. The partition's views are handed over beside the top's, because the
top's netlist and SPEF stop at the partition's pins, so flat timing, LVS and simulation of the chip
need the partition's files as well.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Use
   * - Layout
     - ``LEVEL.gds``
     - The merged layout, for the chip's GDS, DRC and LVS
   * - Abstract
     - ``LEVEL.lef``
     - Outline, pins and routing blockages, for placing the block and routing to it
   * - Timing model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - One Liberty cell for the block at each corner, for timing the chip with the block as a cell,
       at both grades
   * - Netlist
     - ``LEVEL.v``
     - The final gate-level netlist, for LVS, gate-level simulation, equivalence and flat timing
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted resistance and capacitance of the routed nets, for timing with the netlist
   * - Constraints
     - ``LEVEL_func_hi_6400.sdc``, ``LEVEL_func_lo_6400.sdc``, ``LEVEL_func_hi_5600.sdc``,
       ``LEVEL_func_lo_5600.sdc``, ``LEVEL_scan_shift.sdc``, ``LEVEL_scan_capture.sdc``
     - The constraints of each mode, for timing the block with its netlist and SPEF. The
       functional modes come once for each grade, and the scan modes serve both.

Every file is made from the final database of its level, and ``make handoff`` first brings those
databases up to date through the layout targets. With ``HANDOFF_AS_BUILT=1`` it takes the databases
in ``build/`` as they stand and writes every view again.

Layout and netlist
------------------

The GDS files are the layout's own streams, without time stamps. The top's GDS holds the
partition's layout in each of its eight places. The kit gives the SRAM only as an abstract (its LEF
and a typical Liberty view) and no layout, so the 24 SRAMs are empty cells named
``fakeram_256x64`` at their placed sites, and their outline and pins are those of the kit's LEF.

The netlists carry the fill, decap and tap cells, which have no Liberty cell, and no supply
connections. The top's netlist instantiates ``dsk_part`` and ``fakeram_256x64`` as cells.

Timing models
-------------

Each Liberty file is written in a router session of its own with only that corner's libraries
loaded, because with several corners loaded the fast view takes the slow clock-to-output and hides
hold misses at the chip.

The models are written from an SDC with every clock live (``constraints/LEVEL/views.sdc``), not from
a mode's SDC. The functional modes define no scan clock and hold ``scan_en`` and ``test_mode`` by
case analysis, and shift defines ``scan_clk`` alone, so a model written in one mode would have no
arcs for the clocks and pins that the mode leaves out. With every clock live, one model serves the
chip in all four modes, which pick their clocks in the chip's own constraints, as the partition's
model serves the top. The SDC has no driving cell and no derate, because the model counts both into
every arc, and the chip's constraints derate the model as they do any cell.

The top's models time the partitions by the partition's models of its ECO database, which the top
was laid out and signed off with. The partition's hand-off models come from its final database,
whose fill changes the partition's pin loads slightly.

The same models serve both grades. The views SDC defines the lane clocks at the 6.4 Gb/s periods
because the layout is built at that grade, but no arc or check of a model depends on a clock's
period. The arcs are delays from a pin to a pin, the checks are setup and hold times against a clock
pin, and the views SDC holds no exception that a period could move. The chip gives the lane clocks
their grade's period in its own constraints. ``make handoff-views-grade`` writes the SS model of
each level again with the lane clocks at 5.6 Gb/s and fails unless it is identical, byte for byte,
to the hand-off's. ``make handoff-views-grade-fault`` shows the comparison failing on a copy of the
partition's model with one setup value changed.

Parasitics
----------

The kit's extraction rules hold a single model, so the three SPEF files of a level come from one
extraction and hold the same values. Each carries its corner's name so that a timer can read one
per corner.

Constraints
-----------

Each SDC is written by the timer (``write_sdc``) after the mode's constraints are read on the final
database at SS, with extracted parasitics and propagated clocks. Loops and variables are expanded to
numbers and nothing is sourced, so the file needs neither the project's constraints nor the helper
that they source. The port budgets that the project counts from the mean clock arrival at the
registers are written with ``-reference_pin`` on the register whose arrival is nearest that mean at
SS. A timer with propagated clocks then counts each budget from that pin's clock arrival, at every
corner.

The timer names each library cell with its SS library (in the ``set_disable_timing`` lines on the
scan flip-flops, for example). Those names are rewritten to ``*/CELL``, so that the file holds at
every corner.

The functional modes are written once for each grade from the same database, with that grade's lane
periods and the bounds that follow from them. A chip at 6.4 Gb/s takes ``LEVEL_func_hi_6400.sdc``
and ``LEVEL_func_lo_6400.sdc``, and one at 5.6 Gb/s takes ``LEVEL_func_hi_5600.sdc`` and
``LEVEL_func_lo_5600.sdc``. Both take the same ``LEVEL_scan_shift.sdc`` and
``LEVEL_scan_capture.sdc``, which define ``scan_clk`` alone. The two files of a mode differ only in
the lines of the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Constraint
     - Level
     - 6.4 Gb/s (ps)
     - 5.6 Gb/s (ps)
   * - Period of ``lclk_hi`` (``lclk_hi_pN``)
     - both
     - 625
     - 714
   * - Period of ``lclk_lo`` (``lclk_lo_pN``)
     - both
     - 1,250
     - 1,428
   * - Bound on the asynchronous lane inputs (``rate_hi``, ``lane_rst_n``, and at the partition
       ``ring_rst_n``, ``fl_crst`` and ``fl_rptr``)
     - both
     - 613
     - 700
   * - Bound on the crossings into the lane clocks, and between the two legs of a partition
     - both
     - 613
     - 700
   * - Bound from the lane clocks into ``ctl_clk`` (the flush write pointer)
     - top
     - 613
     - 700

The crossing bound is 98% of the high-rate period, rounded to the ps, which keeps the bits of a Gray
pointer within one lane period of each other. Everything else is the same in both files, the setup
uncertainty of the lane clocks included (`Clocks`_).

The top's SDCs are meant for timing the top with the partition as its model. The bound from
``ctl_clk`` and ``ring_clk`` into the lane clocks is then 700 ps less 280 ps at both grades, which is
the top's share when the partition's model folds its lane-tree insertion into its setup arcs.
Timing the partition flat, from its netlist and SPEF, needs the full 700 ps for that path instead
(specification, Budgets, Other interfaces).

``make handoff`` reads every SDC back in a fresh session at SS, TT and FF, on the hand-off netlist
and SPEF with the kit's libraries of that corner, and the top's on the partition's models of its ECO
database. The session refuses ``source``. The read-back passes only when the file reads with no
error and no message, and, at SS, when the worst setup and hold slack are within 0.5 ps of those of
the mode's own constraints at the same grade on the final database. A functional file must also
give every lane clock the period of the grade in its name, and a scan file must define no lane
clock. A file that fails is removed. The read-back compares slack without judging it, so a file is
handed over even at a grade at which the layout misses timing, and the sign-off of that grade
reports the miss.

``make handoff-fault`` shows the read-back failing at each grade on five bad copies of the
partition's ``func_hi`` SDC. They source the helper, name a port that the netlist lacks, cut
``lclk_hi`` by 100 ps (to 525 or 614 ps), keep the SS library in a cell name and are read at FF, or
are the other grade's file.

The other views are not checked by ``make handoff`` beyond their writing sessions ending without an
error. The GDS and netlist are copies of the layout's final files.


Outline and orientation
=======================

The top is a rectangle of 1,492.452 x 115.560 um (172,468 um\ :sup:`2`), and the partition inside it
is 141.480 x 95.040 um. Both are the die lines given at the head of the pin orders, which are written
from the final layouts. The long south edge faces the PHY and the north edge faces the memory
controller. The chip places the top in R0 with its south edge against the PHY's beachfront, and the
PHY black-box view shares the top's origin in x.

The eight partitions stand in one row, all in R0 and with their lower edge at y = 6.210 um, above a
strip for the port buffers. Partitions 0 to 3 lie west of the centre and 4 to 7 east of it, at the x
positions below, which follow from the pin orders. The centre holds the 24 SRAMs, the bin engines,
the top ring node and the ``ctl_clk`` root, between x = 608.5 and 885.1 um.

============ ================== ============ ==================
Instance     Lower-left x (um)  Instance     Lower-left x (um)
============ ================== ============ ==================
``u_part0``  2.160              ``u_part4``  895.104
``u_part1``  153.792            ``u_part5``  1,046.736
``u_part2``  305.424            ``u_part6``  1,198.368
``u_part3``  457.056            ``u_part7``  1,350.000
============ ================== ============ ==================

Every measured figure in this document comes from one ``make signoff`` of commit ``0795bef`` from a
clean build: the whole sign-off run of each level and the project's own checks that it runs, on the
partition of 141.48 x 95.04 um and the top of 1,492.452 x 115.56 um described here.


Pins
====

Every signal pin of both levels is an M5 shape on the M5 track grid, 0.024 um along the edge and
0.240 um into the die. Neither level has pins on its west or east edge. Each partition port appears
at the top with the suffix ``_pN`` and sits straight below or above the partition's own pin, so a top
pin lies at the partition's lower-left x plus the pin's position in the partition. Neighbouring pins
of one group are 0.096 um (two tracks) apart. The pin orders list all 14,937 pins of the top (9,952
south, 4,985 north) and the 1,919 of the partition with their positions.

In the table a position such as +10.6 um is measured from the partition's lower-left x, and times are
at the top's pins from the lane clock edge of the same partition at the rate in use.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 40

   * - Ports
     - Edge
     - Position
     - Timing at the top's pins
   * - ``phy_main_pN``, ``phy_shdw_pN`` (608 each)
     - south
     - +10.6 to +133.6 um, in PHY pin order, channel 0 west of channel 1
     - Valid from 464 ps after the edge to 400 ps after the next, at both rates and both grades
   * - ``phy_vld_pN``, ``phy_wperr_pN``, ``phy_halted_pN``
     - south
     - +70.4 to +72.1 um
     - As the samples
   * - ``lane_rst_n_pN``, ``lclk_hi_pN``, ``lclk_lo_pN``
     - south
     - +72.7 to +73.8 um
     - See `Clocks`_ and `Resets`_
   * - ``cu_vld_pN``, ``cu_pin_pN``, ``cu_code_pN``, ``cu_shoff_pN``, ``cu_rate_pN``
     - south
     - +7.9 to +9.8 um
     - Valid 250 ps before the next edge, held for no time after it
   * - ``dq_data_pN`` (576)
     - north
     - +10.8 to +130.4 um, each lane above its source pin
     - As ``cu_``
   * - ``dq_vld_pN``, ``st_rate_pN``, ``st_perr_pN``, ``st_hold_pN``, ``st_busy_pN``
     - north
     - +65.8 to +66.6 um
     - As ``cu_``
   * - ``rate_hi_pN``
     - north
     - +66.7 um
     - Asynchronous, bounded inside the block to the grade's crossing bound (`Constraints`_)
   * - ``scan_in_pN``, ``scan_out_pN`` (16 each)
     - north
     - +72.3 to +75.2 um
     - See `Scan`_
   * - ``ctl_clk``, ``ctl_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_din_frm``,
       ``ring_dout_frm``, ``scan_clk``, ``scan_en``, ``test_mode``, ``ring_din``, ``ring_dout``,
       ``scan_in``, ``scan_out``
     - north
     - x = 754.668 to 758.508 um, in this order
     - See `Clocks`_, `Resets`_, `Register ring`_ and `Scan`_

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF, and
every switching data port has a port buffer at each level. Inside a partition the 1,216 PHY
sample inputs meet a hold buffer or a BUFx2 port buffer at the pin (release 1.3). The interface specification (Top ports)
gives each port with its width and meaning.

Signals inside the top route on M2 to M7, and the supply grid takes M1, M2 and M5 to M9. The
hand-off abstract blocks M1 to M9 over the whole outline, so the chip routes nothing across the
block and reaches every pin from outside the edge.


Supply and bumps
================

The block has one supply pair, ``VDD`` and ``VSS``, and no power switches. The partition's supply
pins are its M6 straps every 5.4 um, which the top's M7 straps cross, over M5 straps every 4.8 um. The top's grid has M5 and M6 straps every
5.4 um, M7 straps of 0.544 um every 5.4 um, and M8 and M9 straps of 1.9 um every 5.8 um, and the
abstract gives ``VDD`` and ``VSS`` as pins on that grid.

The chip feeds the block through bumps on the top's M9 straps. The block expects them in a
checkerboard with 29 um between bumps of one rail in both directions, ``VDD`` in rows at y = 8, 37,
66 and 95 um and ``VSS`` 14.5 um away in both directions, in rows at y = 22.5, 51.5, 80.5 and 109.5
um. Each bump sits on the M9 strap of its rail nearest its site. The chip's bump map must keep these
sites or closer ones (the specification, Top floorplan).

The specification (Budgets, Power, cells and latency) allows a static drop of 3% per rail at TT,
shared as 0.5% in the partition (3.5 mV at 0.7 V) and 2.5% at the top (17.5 mV). The drops of the
two levels add, and the top's share counts 6 mW per SRAM. On the layout built from commit ``3b65418``
the sign-off measured, at the power of the workload's sustained traffic at 6.4 Gb/s, 0.475% in the
partition on ``VDD`` (0.404% on ``VSS``) and 1.11% (VDD), 1.12% (VSS) at the top. Those runs feed the grid at the bump
sites, so whatever the chip's bumps and package drop comes on top of these figures.

At 6.4 Gb/s, on the layout built from commit ``3b65418``, the block draws 491.55 mW at TT over the
bench's sustained traffic at the high rate, 30.16 mW in each partition (``runs/rate-1.rst``); at 5.6
Gb/s the partition draws 26.47 mW there. At 5.6 Gb/s
release 1.2 drew 455.8 mW: 27.1 mW in each partition, 215 mW in the 24 SRAMs and 23.8 mW in the
rest of the top (``runs/power-2.rst``). Release 1.1 drew 528.8 mW. Most of the partition's registers that hold between writes (the delay codes and
skews of both rates, the pending bits, the control registers and the repair decode) sit behind
clock gates since release 1.2 (the specification, Clocks and modes, Clock gates). The gates take
``scan_en`` as their test enable and need nothing from the chip. Glitch power is not included,
and the SRAMs' share rests on the kit's typical view and the specification's 6 mW each.

The bump sites in the top's sign-off configuration are written by ``flow/bumps.py`` from the top's
final DEF, and ``make check-bumps`` holds them to it.


Clocks
======

Every clock enters at its own pin, and the block treats all of them as asynchronous to one another,
the two lane clocks of one partition and the lane clocks of different partitions included. The two
lane clocks of a partition come from one source in the PHY and must both run at all times, because
the glitch-free mux that picks one of them waits for each leg's enable to pass a synchronizer on that
leg's own clock (the specification, Lane clock mux).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 16 38

   * - Clock
     - Period at 6.4 Gb/s
     - Period at 5.6 Gb/s
     - Pins
     - Limits and use
   * - ``lclk_hi_pN``
     - 625 ps (1.60 GHz)
     - 714 ps (1.40 GHz)
     - south, per partition
     - High rate. Insertion from the top's pin at most 380 ps in both legs at SS and FF, measured
       at 296.4 ps at SS (``make check-clocks``). Skew at most 60 ps.
   * - ``lclk_lo_pN``
     - 1250 ps (800 MHz)
     - 1428 ps (700 MHz)
     - south, per partition
     - Low rate, from the same source as ``lclk_hi_pN``, with the same limits. Insertion measured
       at 312.2 ps at SS.
   * - ``ctl_clk``
     - 952 ps (1.05 GHz)
     - 952 ps
     - north centre
     - Bin engines, flush receivers and the top ring node's far side. Skew at most 60 ps.
   * - ``ring_clk``
     - 4000 ps (250 MHz)
     - 4000 ps
     - north centre
     - The register ring at both levels.
   * - ``scan_clk``
     - 10,000 ps (100 MHz)
     - 10,000 ps
     - north centre
     - Scan shift only. Held low in the functional modes.

Both lane clocks of a partition must be high for 40% to 60% of every period at both grades. At 6.4
Gb/s that leaves the mux's interlock exactly the edge counts that it has at 5.6 Gb/s, because the
two lane periods keep their ratio of two (the timing constraints, Clock groups of the partition's
views). The bounds that follow from the lane periods are given with the hand-off's constraints
(`Constraints`_). Setup uncertainty is 21.5 ps on the high-rate lane clocks and 42.9 ps on the
low-rate ones at both grades (3% of the 5.6 Gb/s periods), 28.6 ps on ``ctl_clk`` and 120 ps on
``ring_clk``. Hold uncertainty is 8 ps.

The insertion figures above come from the release run (`Outline and orientation`_), whose layout
was built at 5.6 Gb/s, before the second grade.


Resets
======

Each clock domain has one active-low reset input. A reset is asserted asynchronously into a
synchronizer on its domain's clock and released through it, so the logic takes it two to three
cycles after the pin falls and leaves it four cycles after the pin rises. ``lane_rst_n_pN`` is
bounded inside the block to the grade's crossing bound (`Constraints`_), ``ctl_rst_n`` and
``ring_rst_n`` to 700 ps at the top, and none has a hold check.

.. list-table::
   :header-rows: 1
   :widths: 20 42 14 24

   * - Reset
     - Domain
     - Low for at least
     - After the release
   * - ``lane_rst_n_pN``
     - One partition's lane domain, its clock mux and flush link
     - 40 ns
     - The lane domain runs again within 20 ns, at the high rate.
   * - ``ctl_rst_n``
     - The ``ctl_clk`` domain: bin engines, flush receivers, the top ring node's far side
     - 20 ns
     - Histogram contents are kept.
   * - ``ring_rst_n``
     - The ring side of all nine ring nodes
     - 40 ns
     - No register changes.

The minimum lengths count cycles of the domains' clocks (the specification, Minimum reset lengths),
so every clock must run while a reset that it serves is asserted. The specification sets no order
among the three resets, and they may overlap. The bench asserts them at these lengths alone,
together, and in random order and overlap. The PHY must keep ``phy_vld_pN`` low while
``lane_rst_n_pN`` is low and for 20 ns after it rises.

After a lane or ``ctl_clk`` reset, every register of that domain holds its reset value and software
writes the configuration again. The histogram SRAMs have no reset, so software clears them with
``HCLEAR`` after power-up. While ``test_mode`` is high the reset synchronizers are bypassed.


Rate change
===========

Each partition changes rate on its own, at the request of the controller on ``rate_hi_pN`` (1 for
the high rate), which the PHY sees as well. The exchange runs as follows.

#. The block synchronizes the request, holds its code updates and waits for ``phy_halted_pN``.
#. The PHY delivers every outstanding sample, stops and raises ``phy_halted_pN``, which has the
   timing of ``phy_vld_pN``.
#. The block waits for eight quiet lane cycles, switches its clock mux to the other leg and sends
   the new rate's 152 delay codes on ``cu_``.
#. The block shows the new rate on ``cu_rate_pN`` and ``st_rate_pN``.
#. The PHY, once ``cu_rate_pN`` has equalled its request for 8 cycles of the low-rate lane clock,
   lowers ``phy_halted_pN`` within 64 lane cycles and resumes at the new rate. A move of its request
   starts its count again.

The controller holds each level of ``rate_hi_pN`` for at least 3 cycles of the high-rate lane clock
(2.1 ns at 5.6 Gb/s, 1.9 ns at 6.4 Gb/s), also while a change is under way, so that the PHY's
synchronizer and the block's take every level (specification, Rate changes).

A change from the high to the low rate takes about 230 ns at 5.6 Gb/s without the PHY's own part.
Every step counts lane cycles, so at 6.4 Gb/s it takes the same number of cycles and some 12% less
time. A request that returns to the rate in use before the switch ends the change, ``cu_rate_pN``
stays, and the PHY resumes at the old rate. One that returns after the switch has begun lets the
change run through and is served by a change back, with the PHY halted throughout, because
``cu_rate_pN`` shows the rate other than the request until the change is done. The reset state is
the high rate with ``cu_rate_pN`` at 1. A sweep that a change interrupts repeats its window at the new rate, but the histograms do
not record the rate, so software that wants the eye of one rate clears them with ``HCLEAR`` after a
change. The specification (Rate changes, PHY black-box view) gives the sequence in full.


Scan
====

Every functional flip-flop is on a scan chain except the first two of each reset synchronizer, and
every chain shifts on ``scan_clk``. Each partition has 16 chains from ``scan_in_pN`` to
``scan_out_pN``, and the top has 8 of its own from ``scan_in`` to ``scan_out``, 136 in all. A scan
flip-flop drives only ``QN``, so a chain of odd length shows at its scan output the inverse of what
entered and a chain of even length shows it true.

* Each partition chain holds 691 flip-flops (11,056 a partition), and every ``scan_out_pN`` bit shows
  the inverse of what entered.
* The top's chains 0 to 6 hold 326 flip-flops each and chain 7 holds 325 (2,607 in all), so
  ``scan_out[0]`` to ``scan_out[6]`` show what entered and ``scan_out[7]`` its inverse.
* The block holds 91,055 scan flip-flops (2,607 + 8 x 11,056). A pattern takes 691 shift cycles, the
  longest chain, or 6.91 us at the 10 ns of ``scan_clk``, and the top's shorter chains take 365 or
  366 bits of padding at the start of each load.

``make check-scan-top`` shifts all 136 chains from the top's pins in the simulator, on the top's final
netlist with the partition's final netlist under it (bench ``scan_shift_top_tb``). ``test_mode`` and
``scan_en`` are high, every ``lclk_hi_pN``, ``lclk_lo_pN``, ``ctl_clk`` and ``ring_clk`` is low, the
resets are inactive and every functional input is redrawn each cycle. Each chain must repeat its own
scan input at its own scan output after exactly one delay, equal to the chain's length as the
placement log of its level reports the stitching, and the chains together must hold every scan
flip-flop of both netlists. So the lengths, the polarity and the partitions' hook-up at the top are
checked. ``make check-scan`` shifts the partition's 16 chains on its netlist alone. The figures above
come from ``make check-scan-top`` on the layouts of the closing run of release 1.2 (``make
signoff`` of commit ``cd8523e``, ``runs/signoff-close-4.rst``): 136 of 136 chains at the lengths
that the placement logs report, 91,063 scan flip-flops, 1,416 cycles (a flush of 724 and a window
of 692). Release 1.1 had 91,055, and the eight more are the partitions' ``repair_load`` flops.

``test_mode`` high selects ``scan_clk`` at every clock root, holds the lane legs' clock gates open
and bypasses the reset synchronizers. ``scan_en`` high makes every flip-flop take its scan input.
Both are static in each mode and carry no timing.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Mode
     - Held by the tester
     - Port timing
   * - ``func_hi``, ``func_lo``
     - ``scan_clk``, ``test_mode`` and ``scan_en`` low
     - ``scan_in`` and ``scan_in_pN`` are held still and nothing samples ``scan_out`` or
       ``scan_out_pN``. The constraints give them a token budget of 0.1 ns so that they stay timed.
   * - ``scan_shift``
     - ``test_mode`` and ``scan_en`` high, every ``lclk_hi_pN``, ``lclk_lo_pN`` and ``ring_clk``
       low
     - ``scan_clk`` at 10 ns. The tester drives the scan inputs and strobes the scan outputs at
       mid-cycle, 5 ns after the edge. Every other input is driven 2 ns after the edge and every
       other output strobed 2 ns before the next.
   * - ``scan_capture``
     - ``test_mode`` high, ``scan_en`` low, every ``lclk_hi_pN``, ``lclk_lo_pN``, ``ctl_clk`` and
       ``ring_clk`` low
     - ``scan_clk`` at 10 ns, one pulse. Every input, the scan inputs included, is applied 2 ns after
       the edge before the pulse and held through it, and every output is strobed 2 ns before the
       next edge.

The scan budgets count from the mean clock arrival at the registers, not from the clock pin. The
hand-off SDC writes them against the register whose arrival is nearest that mean (Hand-off views,
Constraints). The shift constraints neither define nor hold ``ctl_clk``, whose test mux at the top
passes ``scan_clk`` while ``test_mode`` is high, and capture holds it low.

In capture every flip-flop takes its functional input on one edge of ``scan_clk``, which then
clocks every domain of both levels. The paths between the domains (the flush words, pointers and
resets between each partition and the receivers, the ring's handshakes, the lane legs' enable
synchronizers) are timed for setup and hold like any other path in that mode, and the layout
balances the scan clock's arrival in each domain so that they meet hold without delay on the
functional paths (the timing constraints document, Modes). A pattern set from the chip's test
tools must therefore use one capture pulse per pattern, with ``scan_en`` low for that pulse only.
No flip-flop's capture needs a mask. The capture figures of the release run stand in the timing
summary.


Register ring
=============

The ring configures the block and reads its histograms. It is a byte-wide daisy chain on
``ring_clk``, from ``ring_din`` and ``ring_din_frm`` through the top node (position 0) and partitions
0 to 7 (positions 1 to 8) to ``ring_dout`` and ``ring_dout_frm``. A byte leaves nine ``ring_clk``
cycles after it enters. The ports are timed with 2.0 ns outside the top's pins each way.

A packet has five bytes, with the frame bit high on the first. The target node sets the acknowledge
bit when it takes the operation, and the host sends a refused packet again. A read leaves its result
in the node, and a later fetch packet collects it. The interface specification (Register ring) gives
the packet and both register maps.


What the views leave out
========================

* The timing models carry no case analysis and no exception. The chip's constraints hold
  ``test_mode``, ``scan_en`` and the idle clocks of each mode as `Scan`_ gives them, cut each
  partition's idle lane leg from its ``cu_``, ``dq_`` and ``st_`` ports, and bound the asynchronous
  inputs without hold. The timing constraints (Exceptions) list what the block's own modes do.
* The block's internal crossings and synchronizers are inside the models and do not show at their
  pins.
* The models and the PHY black-box view carry no derate. The chip derates the models as any cell,
  and the PHY's arcs not at all (the PHY black-box view, Using the view).
* The SRAMs are empty cells in the GDS, because the kit gives only their abstract and a typical
  Liberty view.
* The netlists have no supply connections, and their fill, decap and tap cells have no Liberty cell.
* The three SPEF files of a level hold the same values from one extraction.
* No view gives the bump sites. They are in `Supply and bumps`_.
* No power intent file is handed over, since the block has a single supply pair and no switches.
* The timing models and the scan SDCs name no speed grade. The chip's constraints give the lane
  clocks the periods of its grade, as the functional SDC of that grade does.


Estimates
=========

The kit has only a typical Liberty view of ``fakeram_256x64``. The SRAMs are timed from it at every
corner with a 10% derate, and their power is an estimate, so the following figures are estimates
too.

* Every timing figure on a path through an SRAM, at SS and at FF. The top's slack in the closing run
  of release 1.2 (setup +22.3 ps at SS, hold +14.7 ps at FF) covers the SRAM read paths into the bin
  engines, one of which set the worst setup slack in an earlier trial run of the top.
* The SRAMs' 144 mW (6 mW each) and their 4.8 W/mm\ :sup:`2` in the centre, which the specification
  gives as estimates, and from the closing run of release 1.2 the top's 455.8 mW with the SRAMs and
  its static IR drop of 1.00%.
