==================================================
Read deskew and margin monitor, timing constraints
==================================================

Both levels of the block, the lane partition ``dsk_part`` and the top ``dsk_top``, are timed on one
layout in four modes: ``func_hi``, ``func_lo``, ``scan_shift`` and ``scan_capture``. Each level keeps
its SDC in ``constraints/LEVEL/``, one file per mode plus a shared functional file and a views file,
in ps and fF. The sign-off configuration of each level names the four mode files, and the layout's
repair sessions time one mode each. The same files serve the two speed grades of the block, 6.4 Gb/s
and the requirements' 5.6 Gb/s, and the layout is built against the first (`Speed grades`_). This
document describes how each mode is set up and lists every timing exception with its reason, and for
an exception inside one clock, the proof or bench assertion that holds it.


Modes
=====

The two functional modes share one file. ``func_hi.sdc`` sets the Tcl variable ``lane_leg`` to
``hi`` and sources ``functional.sdc``, and ``func_lo.sdc`` does the same with ``lo``. Everything that
differs between the rates follows from that variable: which lane leg is held off, the name of the
lane domain's clock and the clock that the port delays refer to. ``scan_shift.sdc`` and
``scan_capture.sdc`` stand alone.

In the partition the lane clock mux is visible, so the functional file holds the output of the
closed leg's clock gate at 0 by case analysis and defines the lane domain's clock as a generated
clock on the merge gate's output (``u_clk_mux.u_merge.u_or/Y``), named after its leg
(``lclk_hi_mux`` or ``lclk_lo_mux``). At the top each partition is a timing model, with its mux
inside, so nothing can be held there. Instead the top defines both legs of all eight partitions and
cuts the closed leg's paths to the output ports with a false path per partition.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 24 24

   * - Level
     - Mode
     - Clocks defined
     - Held by case analysis
     - Port timing
   * - ``dsk_part``
     - ``func_hi``
     - ``lclk_hi`` (625 ps at 6.4 Gb/s, 714 ps at 5.6 Gb/s), ``lclk_lo`` (1250 or 1428 ps),
       ``ring_clk`` (4000 ps) and ``lclk_hi_mux`` on the merge gate
     - ``test_mode``, ``scan_en`` and ``scan_clk`` at 0, and the low leg's gate output at 0
     - Against ``lclk_hi_mux``
   * - ``dsk_part``
     - ``func_lo``
     - As ``func_hi``, with ``lclk_lo_mux`` on the merge gate
     - As ``func_hi``, with the high leg's gate output at 0
     - Against ``lclk_lo_mux``
   * - ``dsk_part``
     - ``scan_shift``
     - ``scan_clk`` (10,000 ps) only
     - ``test_mode`` and ``scan_en`` at 1, ``lclk_hi``, ``lclk_lo`` and ``ring_clk`` at 0
     - Against ``scan_clk``
   * - ``dsk_top``
     - ``func_hi``, ``func_lo``
     - ``lclk_hi_p0`` to ``lclk_hi_p7`` and ``lclk_lo_p0`` to ``lclk_lo_p7`` at the grade's lane
       periods, ``ctl_clk`` (952 ps) and ``ring_clk``
     - ``test_mode``, ``scan_en`` and ``scan_clk`` at 0
     - Against each partition's leg in use
   * - ``dsk_top``
     - ``scan_shift``
     - ``scan_clk`` only
     - ``test_mode`` and ``scan_en`` at 1, every ``lclk_hi_pN`` and ``lclk_lo_pN`` and ``ring_clk``
       at 0
     - Against ``scan_clk``

   * - ``dsk_part``
     - ``scan_capture``
     - ``scan_clk`` (10,000 ps) only
     - ``test_mode`` at 1, ``scan_en`` at 0, ``lclk_hi``, ``lclk_lo`` and ``ring_clk`` at 0
     - Against ``scan_clk``
   * - ``dsk_top``
     - ``scan_capture``
     - ``scan_clk`` only
     - ``test_mode`` at 1, ``scan_en`` at 0, every ``lclk_hi_pN`` and ``lclk_lo_pN``, ``ctl_clk``
       and ``ring_clk`` at 0
     - Against ``scan_clk``

``ctl_clk`` is neither defined nor held in the top's shift mode. It passes a test mux at the top,
which hands its root to ``scan_clk`` while ``test_mode`` is high. The top holds it at 0 in capture,
where the tester keeps it low too.

Capture is the one cycle of a scan test in which every flip-flop takes its functional input, with
``scan_clk`` at the root of every domain. Every crossing between the lane legs, the lane domain, the
ring and ``ctl_clk`` is then a path inside ``scan_clk``, timed for setup and hold, with no exception.
The trees of those domains differ in depth (at the partition about 230 ps behind its test mux for the
lane domain and 20 ps for the ring, at the top 265 ps for ``ctl_clk``), so the layout adds buffers
on the scan clock alone, ahead of the ring's test mux in the partition and ahead of each partition's
scan clock pin and each copy of the ring's test mux at the top, until the capture paths between
those domains meet hold. The functional clocks enter those muxes on their other input and keep
their trees. The port budgets in capture follow the tester (inputs applied 2 ns after the edge,
outputs strobed 2 ns before the next), and at the partition the flush and ring ports take the
arrivals that the top's balanced trees give them.

Setup uncertainty is the specification's floor on each clock and the same at both grades
(`Uncertainty`_), and hold uncertainty is 8 ps. Cells and nets take a 5% derate each way, and the
top derates the SRAMs by 10%, because the kit has only a typical view of them. Every input is
driven by ``BUFx4_ASAP7_75t_R``, and every output drives 3 fF at the partition and 5 fF at the
top. The port budgets of the scan ports, and in shift those of every port, are counted
from the mean clock arrival at the registers rather than from the clock pin, by a helper that the
sign-off command installs (``at_mean_arrival``). The budgets themselves are those of the interface
specification (Partition ports, Top ports).

The clock gates of the partition's tables (the specification, Clocks and modes, Clock gates) add no
constraint. Each is a kit ICG cell, whose Liberty view carries the setup and hold of its enable
against its clock, so the tools time every gate's enable in every mode without a line of SDC. In
shift ``scan_en`` holds them open by case analysis, and in capture they follow their functional
enables. The timing reports list each gate's enable slack (``flow/report.tcl``).

Views
-----

``views.sdc`` is not a mode. The Liberty models of each level are written from it, and it defines
every clock at once so that one model serves all three modes. It takes the lane periods of the
layout's grade, 6.4 Gb/s, but no arc or check of the models depends on a period, so the same models
serve both grades (the chip integration document, Hand-off views, Timing models). The partition's
views file has one exception, the clock groups of its lane legs and ``scan_clk``. The top's views
file has none. It holds no case analysis or driving cell either, because case analysis would drop
the arcs of the clocks that a mode holds and the model would count a driving cell into every arc.
The partition's model takes its setup and hold checks from a second model written under the top's
derates, since those checks fold in the partition's own tree and input paths, which the top's
derates would not reach (``runs/views-1.rst``).
The chip's own constraints must therefore add the case analysis and the exceptions of the mode they
time (the chip integration document, What the views leave out).


Speed grades
============

``constraints/grade.sdc`` sets the lane periods from the grade and derives the crossing bound from
them. Every mode file and both views files source it, and it takes the grade from the Tcl variable
``GRADE``, else from the environment, else 6400. The flow exports ``GRADE`` as 6400 to every layout
stage, and the sign-off configuration of each level passes its own variable ``grade`` to each mode,
so ``-D grade=5600`` times the same databases at the requirements' grade. Everything else in the
constraints is the same at both grades, the port budgets in ps included.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - 6.4 Gb/s
     - 5.6 Gb/s
     - Set in
   * - ``lclk_hi``, ``lclk_hi_pN``
     - 625 ps (1.60 GHz)
     - 714 ps (1.40 GHz)
     - ``grade.sdc``
   * - ``lclk_lo``, ``lclk_lo_pN``
     - 1250 ps (800 MHz)
     - 1428 ps (700 MHz)
     - ``grade.sdc``
   * - ``ctl_clk``, ``ring_clk``, ``scan_clk``
     - 952, 4000 and 10,000 ps
     - the same
     - each level's SDC
   * - Crossing bound ``lane_sync_bound``
     - 613 ps
     - 700 ps
     - ``grade.sdc``
   * - The top's share into a partition's model
     - 420 ps
     - 420 ps
     - top, ``functional.sdc``

Uncertainty
-----------

The specification fixes floors for setup uncertainty, and the constraints use them at both grades:
21.5 ps on the high-rate lane clocks and 42.9 ps on the low-rate ones. They are 3% of the 5.6 Gb/s
periods rounded up to 0.1 ps, and 3.4% of 625 and 1250 ps, so neither grade is timed with less than
3% of its period. ``ctl_clk`` takes 28.6 ps, ``ring_clk`` 120 ps and ``scan_clk`` 300 ps, 3% of
periods that do not change. Hold uncertainty is 8 ps on every clock.

Crossing bounds
---------------

A crossing into the lane domain is bounded to 98% of the ``lclk_hi`` period, rounded to the ps
(Tcl rounds 612.5 up to 613). The faster leg sets it for both legs, so a pointer, reset or
request that enters a lane synchronizer settles within one lane period at either rate, and the bits
of a Gray pointer stay within one lane period of each other. The flush write pointer leaves the
lane domain as a Gray count that can step every lane cycle, so the lane clocks into ``ctl_clk``
take the same bound. The read pointer steps at most once a ``ctl_clk`` cycle (952 ps) and the
ring's crossings are four-phase handshakes, so at the top ``ctl_clk`` and ``ring_clk`` into the lane
clocks keep 700 ps, as do the crossings into ``ring_clk`` and between ``ctl_clk`` and
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Paths
     - Level
     - 6.4 Gb/s (ps)
     - 5.6 Gb/s (ps)
   * - Synchronizers' first stages in the lane domain and data held behind a synchronized request:
       between the two legs, and in the partition ``ring_clk`` into the lane clocks
     - both
     - 613
     - 700
   * - The lane clocks into ``ctl_clk`` (the flush write pointer and link reset)
     - top
     - 613
     - 700
   * - The partition's asynchronous inputs (``rate_hi``, ``lane_rst_n``, ``ring_rst_n``,
       ``fl_crst``, ``fl_rptr``) and the top's ``rate_hi_pN`` and ``lane_rst_n_pN``
     - both
     - 613
     - 700
   * - ``ctl_clk`` and ``ring_clk`` into the partitions' models, the top's share
     - top
     - 420
     - 420
   * - ``ctl_clk`` and ``ring_clk`` into the lane clocks when timed flat, the lane clocks into
       ``ring_clk``, ``ctl_clk`` and ``ring_clk`` to each other, and the top's ``ctl_rst_n`` and
       ``ring_rst_n``
     - both
     - 700
     - 700

The top's share is 700 ps less 280 ps. The partition's model folds its lane tree's
insertion (260 ps at SS, 275 ps in the low leg) into the setup arcs of its pins as a credit that a
bound without clock latency keeps, and the top takes 280 ps off the whole bound for it. The other
bounds of the tables below (300, 500, 900, 1000 and 1800 ps) follow from ``ctl_clk`` or the tester
and do not change with the grade.


Budgets
=======

Output ports
------------

The specification asks that ``cu_``, ``dq_`` and ``st_`` be valid 250 ps before the next lane clock
edge at the top's pins (Budgets, Output ports). That is the requirement, and the top's constraints
give those ports 250 ps outside. The partition is signed off by itself, against a budget at
its own pins, and between those pins and the top's lie the top's port buffer and its wire. The
partition's budget is therefore 250 ps plus a split that we leave for that buffer and wire. The
split is our own choice and no limit of the specification. We set it from the top's port buffer and
wire as measured at SS, with at least 10 ps to spare, so that a partition that meets its own budget
leaves the top its 250 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Value
     - Source
   * - The top's port buffer (``BUFx6f``, held) and its wire to the top's pin, at SS
     - 20.1 + 0.8 = 20.9 ps
     - The first top at 6.4 Gb/s, commit ``c27f299`` (run ``speed2/top-a``, ``dq_data_p0[347]``)
   * - Split for the top's buffer and wire
     - 31 ps
     - The partition's budget in its sign-off configuration (281 ps outside)
   * - Margin on the partition's own budget
     - 9 ps
     - The partition's ``functional.sdc`` holds its outputs to 290 ps outside
   * - Spare above the measured figure
     - 10.1 ps
     - The measured figure carries the 5% late derate already

Release 1.2's top had ``BUFx2`` port buffers there (27.5 + 0.8 = 28.3 ps on the closing run
``signoff-close-4``), and the split was 70 ps. The split may move again with the top's buffers, as
long as at least 10 ps remain to spare, and this table is the one place that holds the figure and
its run. The layout is built and signed off against the 290 ps of its constraints, so the partition
meets the 281 ps of its budget with those 9 ps to spare, and the top's pins keep their own slack.

At SS and the high rate, with the setup uncertainty's floor, the budgets at each grade are:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget
     - 6.4 Gb/s (ps)
     - 5.6 Gb/s (ps)
   * - At the top's pins, 250 ps outside
     - 625 - 250 - 21.5 = 353.5
     - 714 - 250 - 21.5 = 442.5
   * - Inside the partition's pins, 281 ps outside
     - 625 - 281 - 21.5 = 322.5
     - 714 - 281 - 21.5 = 411.5

The delays on the way (insertion, clock-to-output, port buffers and wire), taken at SS before the
5% derate, must add up to no more than these figures divided by 1.05: 336.7 and 421.4 ps to the
top's pins, 307.1 and 391.9 ps to the partition's. The low rate has twice the period and 42.9 ps of
uncertainty, so it binds nothing here. The partition must meet its own budget with a margin as well.
That margin is the port slack of ``cu_``, ``dq_`` and ``st_`` at ``func_hi`` and SS in the
partition's sign-off at each grade.

Sample inputs
-------------

The PHY's samples are valid from 464 ps after the lane clock edge at the top's pins to 400 ps after
the next at both grades. The partition takes up to 70 ps more on the late edge for the top's input
buffer and wire (534 ps) and no credit for them on the early edge (400 ps). The period enters only
the setup check, which has 89 ps less at 6.4 Gb/s, and the hold check does not depend on it.


Exceptions
==========

Every path between two clocks in this block either enters a synchronizer or carries data that is
held behind a synchronized request or pointer. Such a path is bounded with ``set_max_delay
-ignore_clock_latency``, and its hold check is cut with ``set_false_path -hold``. The asynchronous
inputs (resets and rate requests, and the flush pointer and reset into a partition) are bounded the
same way from their ports. The sign-off configuration of each level lists the synchronizers and the
held data behind these bounds.

A bound into the lane domain, or between the two legs of a partition, is the grade's crossing
bound ``$lane_sync_bound`` from ``constraints/grade.sdc``. The bound into ``ctl_clk`` or
``ring_clk`` stays at 700 ps, because their periods do not change with the grade
(`Crossing bounds`_).

Only a few exceptions lie inside one clock, where a false path or a disabled check could hide a real
failure:

* the scan flip-flops' ``CLK`` to ``SI`` checks, disabled in the functional modes and in capture at
  both levels,
* their ``CLK`` to ``D`` checks, disabled in shift at both levels,
* the top's cut of shift hold into the partitions' flush and ring inputs, all on ``scan_clk``,
* the clock groups of the partition's views file.

The last column of the tables names the proof or the bench assertion for each of these. For the other
rows it says what kind of path the exception covers, or for case analysis, what holds the value in
the chip. "Between clocks" means that launch and capture clocks differ. A row whose command lies in
a loop stands for every partition or clock pair of the loop.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 8 9 14 27 24 18

   * - Level
     - Modes
     - Location
     - Command
     - Reason
     - Held by
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:11``
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Test logic off. Every clock root passes its functional clock and the reset synchronizers
       are in use.
     - The tester. The equivalence check holds it low as well.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:12``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Every scan mux takes its functional input.
     - The tester. The equivalence check holds it low as well.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:13``
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - The scan inputs of the test muxes carry no clock in these modes.
     - The tester. The bench keeps ``scan_clk`` low in every run.
   * - dsk_part
     - func_hi
     - ``dsk_part/functional.sdc:18``
     - ``set_case_analysis 0 [get_pins u_clk_mux.u_gate_lo.u_gate/GCLK]``
     - The low leg's gate is closed at the high rate, so only ``lclk_hi`` reaches the lane domain.
     - The rate sequencer's leg select. The mux opens a leg only after the other has closed.
   * - dsk_part
     - func_lo
     - ``dsk_part/functional.sdc:20``
     - ``set_case_analysis 0 [get_pins u_clk_mux.u_gate_hi.u_gate/GCLK]``
     - The high leg's gate is closed at the low rate.
     - The rate sequencer, as above.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:69``
     - ``set_max_delay $lane_sync_bound -from $async_inputs``
     - ``rate_hi``, ``lane_rst_n``, ``ring_rst_n``, ``fl_crst`` and ``fl_rptr`` each enter a
       synchronizer, so each is bounded by the crossing bound into the lane domain (613 ps at 6.4
       Gb/s, 700 ps at 5.6 Gb/s). ``ring_rst_n`` enters the ring domain, which would allow 700 ps,
       and takes the tighter bound with the others.
     - Asynchronous input.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:70``
     - ``set_false_path -hold -from $async_inputs``
     - No hold check on the same inputs.
     - Asynchronous input.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:74``
     - ``set_max_delay 300 -from [get_ports {fl_rptr[*]}] -to [get_ports {fl_data[*]}]``
     - The read mux's share of the top's flush read loop, which the top times in one ``ctl_clk``
       cycle.
     - Port to port. The top times the whole loop.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:79``
     - ``set_max_delay 500 -to $flush_outputs``
     - ``fl_wptr`` and ``fl_lrst`` are synchronized in the top's ``ctl_clk`` domain. 500 ps inside
       the partition of the 700 ps to the top's first stage.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:80``
     - ``set_false_path -hold -to $flush_outputs``
     - No hold check on the same outputs.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:81``
     - ``set_max_delay 900 -from [get_clocks ${lane_clock}_mux] -to [get_ports {fl_data[*]}]``
     - A FIFO word is read three ``ctl_clk`` cycles after its pointer at the earliest, so the path
       from the storage to the pin is bounded, not timed.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:82``
     - ``set_false_path -hold -to [get_ports {fl_data[*]}]``
     - No hold check on the FIFO words, from the storage or from ``fl_rptr``.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:90``
     - ``set_max_delay $lane_sync_bound -ignore_clock_latency -from $hi_clocks -to $lo_clocks``
     - The high leg and the lane domain into the low leg's enable synchronizer, bounded by the lane
       crossing bound (613 or 700 ps).
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:91``
     - ``set_max_delay $lane_sync_bound -ignore_clock_latency -from $lo_clocks -to $hi_clocks``
     - The low leg and the lane domain into the high leg's enable synchronizer, with the same bound.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:92``
     - ``set_max_delay 700 -ignore_clock_latency -from $lane_clocks -to [get_clocks ring_clk]``
     - The ring node's ``ack``, read data and the lane reset level that its ring side reads.
       ``ring_clk`` keeps its period at both grades, and so does this bound.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:93``
     - ``set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks ring_clk] -to
       $lane_clocks``
     - The ring node's ``req`` with its held address, data and write flag, into the lane domain
       (613 or 700 ps).
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:94``
     - ``set_false_path -hold -from $hi_clocks -to $lo_clocks``
     - No hold check on the crossings bounded above.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:95``
     - ``set_false_path -hold -from $lo_clocks -to $hi_clocks``
     - As above.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:96``
     - ``set_false_path -hold -from $lane_clocks -to [get_clocks ring_clk]``
     - As above.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:97``
     - ``set_false_path -hold -from [get_clocks ring_clk] -to $lane_clocks``
     - As above.
     - Between clocks.
   * - dsk_part
     - func_hi, func_lo
     - ``dsk_part/functional.sdc:113``
     - ``set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]``
     - The kit's scan flip-flop checks setup and hold on ``SI`` whatever ``SE`` is, which would time
       every chain hop between two domains as a crossing.
     - The equivalence check of the final netlist against the RTL with ``scan_en`` and
       ``test_mode`` held low.
   * - dsk_part
     - scan_shift
     - ``dsk_part/scan_shift.sdc:10``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Every clock root passes ``scan_clk``, the leg gates are held open and the reset
       synchronizers are bypassed.
     - The tester. The scan shift simulation drives it high.
   * - dsk_part
     - scan_shift
     - ``dsk_part/scan_shift.sdc:11``
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Every scan mux takes ``SI``.
     - The tester. The scan shift simulation drives it high.
   * - dsk_part
     - scan_shift
     - ``dsk_part/scan_shift.sdc:12``
     - ``set_case_analysis 0 [get_ports {lclk_hi lclk_lo ring_clk}]``
     - The functional inputs of the test muxes carry no clock in shift.
     - The tester. The scan shift simulation ties them low.
   * - dsk_part
     - scan_shift
     - ``dsk_part/scan_shift.sdc:20``
     - ``set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]``
     - The scan flip-flop checks ``D`` whatever ``SE`` is, so the functional crossings would be
       timed against ``scan_clk``, whose trees differ by up to 180 ps, and the hold buffers drawn
       there would slow the functional modes.
     - The scan shift simulation of the final netlist (``SCAN SHIFT PASS``).
   * - dsk_part
     - scan_capture
     - ``dsk_part/scan_capture.sdc:13``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Every clock root passes ``scan_clk``, the leg gates are held open and the reset
       synchronizers are bypassed, as in shift.
     - The tester.
   * - dsk_part
     - scan_capture
     - ``dsk_part/scan_capture.sdc:14``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Every scan mux takes its functional input for the capture pulse.
     - The tester.
   * - dsk_part
     - scan_capture
     - ``dsk_part/scan_capture.sdc:15``
     - ``set_case_analysis 0 [get_ports {lclk_hi lclk_lo ring_clk}]``
     - The functional inputs of the test muxes carry no clock in capture.
     - The tester.
   * - dsk_part
     - scan_capture
     - ``dsk_part/scan_capture.sdc:20``
     - ``set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]``
     - As in the functional modes: ``scan_en`` is low, but the scan flip-flop checks ``SI`` whatever
       ``SE`` is, which would time every chain hop as a capture path.
     - The equivalence check of the final netlist against the RTL with ``scan_en`` held low. It
       holds ``test_mode`` low as well, so it does not cover capture's ``test_mode`` high.
   * - dsk_part
     - views
     - ``dsk_part/views.sdc:12``
     - ``set_clock_groups -physically_exclusive -group [get_clocks lclk_hi] -group [get_clocks
       lclk_lo] -group [get_clocks scan_clk]``
     - The two lane legs and ``scan_clk`` reach the lane domain through one merge gate, one at a
       time.
     - Between the legs, the interlock proof (``make proof-mux``). The leg enables are never high
       together, and the gate outputs never are either under the lane clocks' duty cycle in the
       specification. Against ``scan_clk``, the bench's test mode hold in ``dwell_max``, for
       ``test_mode`` high only.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 9 14 27 24 18

   * - Level
     - Modes
     - Location
     - Command
     - Reason
     - Held by
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:17``
     - ``set_case_analysis 0 [get_ports test_mode]``
     - Test logic off, as in the partition.
     - The tester. The equivalence check holds it low as well.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:18``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Every scan mux takes its functional input.
     - The tester. The equivalence check holds it low as well.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:19``
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - The scan inputs of the test muxes carry no clock in these modes.
     - The tester. The bench keeps ``scan_clk`` low in every run.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:53``
     - ``set_false_path -from [get_clocks lclk_${other_leg}_p$n] -to $lane_outputs``
     - Each partition's model reaches its ``cu_``, ``dq_`` and ``st_`` outputs from both legs, and
       the closed leg launches nothing in this mode. One command per partition.
     - Between clocks. The rate sequencer keeps the other leg closed.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:69``
     - ``set_max_delay $lane_sync_bound -from $lane_async_inputs``
     - ``rate_hi_pN`` and ``lane_rst_n_pN`` each enter a synchronizer in a partition's lane domain,
       so they take the lane crossing bound (613 ps at 6.4 Gb/s, 700 ps at 5.6 Gb/s).
     - Asynchronous input.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:70``
     - ``set_max_delay 700 -from [get_ports {ctl_rst_n ring_rst_n}]``
     - ``ctl_rst_n`` and ``ring_rst_n`` enter synchronizers on ``ctl_clk`` and ``ring_clk``, whose
       periods do not change with the grade, so they keep 700 ps at both.
     - Asynchronous input.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:71``
     - ``set_false_path -hold -from $async_inputs``
     - No hold check on the four inputs above.
     - Asynchronous input.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:82``
     - ``set_max_delay $bound -ignore_clock_latency -from $from -to $to``
     - The loop bounds the lane clocks to ``ctl_clk`` at the lane crossing bound (613 or 700 ps),
       since the flush write pointer is a Gray count that can step every lane cycle, and to
       ``ring_clk`` at 700 ps. ``ctl_clk`` and ``ring_clk`` go back to the lane clocks and to each
       other at 700 ps, since the read pointer steps once a ``ctl_clk`` cycle and the ring's
       crossings are handshakes. Each carries synchronized pointers, resets and handshakes, or data
       held behind them.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:83``
     - ``set_false_path -hold -from $from -to $to``
     - No hold check on the same crossings.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:91``
     - ``set_max_delay 420 -ignore_clock_latency -from [get_clocks {ctl_clk ring_clk}] -to
       $lane_clocks``
     - Into a partition the bound ends at its model's setup arc, which already holds the lane
       tree's insertion (260 ps at SS, 275 ps in the low leg), so the top takes 700 ps less 280 ps
       at both grades. Left out when timing flat, which keeps the full 700 ps.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:98``
     - ``set_max_delay 1800 -ignore_clock_latency -from $lane_clocks -to [get_pins {u_rx*.word[*/D}]``
     - A flush word is read only after its pointer has passed the three-stage synchronizer, so its
       path to the word register gets two ``ctl_clk`` cycles less a margin.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:103``
     - ``set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks lclk_hi_p$n] -to
       [get_clocks lclk_lo_p$n]``
     - A partition's mux switches between its legs behind synchronized enables, bounded by the lane
       crossing bound (613 or 700 ps). One command per partition.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:104``
     - ``set_max_delay $lane_sync_bound -ignore_clock_latency -from [get_clocks lclk_lo_p$n] -to
       [get_clocks lclk_hi_p$n]``
     - As above.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:105``
     - ``set_false_path -hold -from [get_clocks lclk_hi_p$n] -to [get_clocks lclk_lo_p$n]``
     - No hold check on the legs' crossings.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:106``
     - ``set_false_path -hold -from [get_clocks lclk_lo_p$n] -to [get_clocks lclk_hi_p$n]``
     - As above.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:121``
     - ``set_max_delay 1000 -ignore_clock_latency -from $lane_clocks -to [get_ports {scan_out_p*}]``
     - A partition's ``scan_out`` shows its last chain stage, a lane register, against the
       ``ctl_clk`` budget of the scan ports. Nothing samples it in these modes.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:124``
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in_p*}] -to $lane_clocks``
     - A partition's ``scan_in`` reaches a lane register's ``SI``. The tester holds it still in these
       modes.
     - Between clocks.
   * - dsk_top
     - func_hi, func_lo
     - ``dsk_top/functional.sdc:131``
     - ``set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]``
     - As in the partition. Shift hold buffers on a chain hop between domains would also cost setup
       here.
     - The equivalence check of the top's final netlist with ``scan_en`` and ``test_mode`` held low,
       the partitions as black boxes.
   * - dsk_top
     - scan_shift
     - ``dsk_top/scan_shift.sdc:10``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Every clock root passes ``scan_clk``, as in the partition.
     - The tester.
   * - dsk_top
     - scan_shift
     - ``dsk_top/scan_shift.sdc:11``
     - ``set_case_analysis 1 [get_ports scan_en]``
     - Every scan mux takes ``SI``.
     - The tester.
   * - dsk_top
     - scan_shift
     - ``dsk_top/scan_shift.sdc:12``
     - ``set_case_analysis 0 [get_ports {lclk_hi_p* lclk_lo_p* ring_clk}]``
     - The functional inputs of the test muxes carry no clock in shift.
     - The tester.
   * - dsk_top
     - scan_shift
     - ``dsk_top/scan_shift.sdc:20``
     - ``set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]``
     - As in the partition.
     - The block's scan shift simulation from the top's pins (``SCAN SHIFT TOP PASS``), which
       redraws every functional input of the top each cycle.
   * - dsk_top
     - scan_shift
     - ``dsk_top/scan_shift.sdc:58``
     - ``set_false_path -hold -to [get_pins {u_part*/fl_rptr[*] u_part*/fl_crst u_part*/ring_din[*]
       u_part*/ring_din_frm}]``
     - Every partition flip-flop takes ``SI`` in shift, so what the top passes in is not captured.
       ``scan_clk`` reaches the partitions later than the top's flip-flops, and hold delay on these
       nets would slow the functional flush read loop.
     - The partition's scan shift simulation, which redraws all four inputs every cycle, and the
       block's from the top's pins, in which the top's flip-flops drive them.
   * - dsk_top
     - scan_capture
     - ``dsk_top/scan_capture.sdc:14``
     - ``set_case_analysis 1 [get_ports test_mode]``
     - Every clock root passes ``scan_clk``, the leg gates are held open and the reset
       synchronizers are bypassed, as in shift.
     - The tester.
   * - dsk_top
     - scan_capture
     - ``dsk_top/scan_capture.sdc:15``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Every scan mux takes its functional input for the capture pulse.
     - The tester.
   * - dsk_top
     - scan_capture
     - ``dsk_top/scan_capture.sdc:16``
     - ``set_case_analysis 0 [get_ports {lclk_hi_p* lclk_lo_p* ctl_clk ring_clk}]``
     - The functional inputs of the test muxes carry no clock in capture.
     - The tester.
   * - dsk_top
     - scan_capture
     - ``dsk_top/scan_capture.sdc:21``
     - ``set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]``
     - As in the functional modes: ``scan_en`` is low, but the scan flip-flop checks ``SI`` whatever
       ``SE`` is, which would time every chain hop as a capture path.
     - The equivalence check of the final netlist against the RTL with ``scan_en`` held low. It
       holds ``test_mode`` low as well, so it does not cover capture's ``test_mode`` high.


What holds the exceptions inside one clock
==========================================

Scan inputs in the functional modes
-----------------------------------

``make equiv`` compares each level's final netlist with its RTL in the equivalence checker, with
``scan_en`` and ``test_mode`` held low and ``scan_out`` left out. Equal next-state functions mean
that no ``SI`` can change a register while ``scan_en`` is low, which is what disabling the ``CLK`` to
``SI`` checks assumes. The timing cases and the equivalence check hold the same two pins low, so the
result holds only while the tester keeps them low. At the top the partitions are black boxes in the
check, and the partition's own run covers their flip-flops. ``make equiv-fault`` shows the check
finding a difference in a partition netlist with one gate swapped.

Data inputs in shift
--------------------

``make check-scan`` shifts the partition's final netlist in the simulator with the bench
``scan_shift_tb``. ``scan_en`` and ``test_mode`` are high, both lane clocks and ``ring_clk`` are low,
and every sample input, ``rate_hi``, ``fl_rptr``, ``fl_crst``, ``ring_din`` and ``ring_din_frm`` takes a new
random value in every cycle. Each of the 16 chains must repeat its ``scan_in`` at ``scan_out`` after
exactly one delay (otherwise the bench reports "no consistent delay"), and the chains together must
hold every scan flip-flop of the netlist. Only then does it print ``SCAN SHIFT PASS``. Because no
redrawn input disturbs a chain, the ``D`` paths cannot matter in shift, which holds the partition's
``CLK`` to ``D`` disable and the top's cut of hold into ``fl_rptr``, ``fl_crst``, ``ring_din`` and
``ring_din_frm``. ``make check-scan-fault`` ties one chain's scan input to 0 and must see 15 of 16
chains pass.

``make check-scan-top`` does the same for the whole block from the top's pins, on the top's final
netlist with the partition's under it (bench ``scan_shift_top_tb``): every ``lclk_hi_pN``,
``lclk_lo_pN``, ``ctl_clk`` and ``ring_clk`` low, every functional input of the top redrawn each
cycle, and all 136 chains each at one delay equal to its stitched length, together holding every
scan flip-flop of both levels. That holds the top's ``CLK`` to ``D`` disable too.
``make check-scan-top-fault`` cuts one of the top's chains in one copy of the netlist and crosses
two of one partition's scan inputs at the top in another, and must see the bench fail on each.

What it does not cover:

* ``lane_rst_n_pN``, ``ctl_rst_n`` and ``ring_rst_n`` are held inactive in the benches, as the
  tester holds them in shift.

Clock groups of the partition's views
-------------------------------------

The groups tell the model writer that ``lclk_hi``, ``lclk_lo`` and ``scan_clk`` never reach the lane
domain together. Between the two legs this rests on the mux's interlock (the specification, Lane
clock mux). ``make proof-mux`` proves it without a depth bound, on the mux with its rate sequencer
and lane reset synchronizer wired as in the partition with ``test_mode`` low. Both leg clocks,
``rate_hi`` and, after a first reset, ``lane_rst_n`` may change in any step, so every phase ratio is
covered. For every ratio, ``en_hi`` and ``en_lo`` are never high together. A leg enable rises at the
earliest on the second rising edge of its own clock after the other enable fell, and the leg's gate
passes its first pulse on the third.

The gate outputs are proved apart under the lane clocks' duty cycle, which the specification asks of
the PHY (Clocks and modes, Lane clock mux). The interlock waits for the other leg's enable and not
for its gate's output, so the closing gate still passes the rest of the high phase in which its
enable falls. The harness has no notion of time, so it takes the duty cycle as two counts of rising
edges, which it derives from a grade's lane periods and the 60% upper bound. ``n`` rising edges of a
clock span ``n - 1`` of its periods, so the most that fit inside a high phase is the phase divided
by the period, rounded up. There is one ``gates`` task for each grade, and each reads its lane
periods from the constraints (``constraints/grade.sdc``). The lower bound of 40% gives no count.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Task
     - ``lclk_hi``
     - ``lclk_lo``
     - ``lclk_hi`` rises in a high phase of ``lclk_lo``
     - ``lclk_lo`` rises in a high phase of ``lclk_hi``
   * - ``gates_6400``
     - 625 ps
     - 1250 ps
     - at most 2 (phase 750 ps, three rises span 1250 ps)
     - at most 1 (phase 375 ps)
   * - ``gates_5600``
     - 714 ps
     - 1428 ps
     - at most 2 (phase 857 ps, three rises span 1428 ps)
     - at most 1 (phase 428 ps)

The two lane periods keep a ratio of two at both grades, so both tasks assume the same counts, and
``make proof-mux`` checks that each task read its own grade's periods. ``ctl_clk`` does not reach
the mux or the rate sequencer, so it has no part in the proof. Each task assumes the two counts and
nothing more, so it covers every duty cycle and phase that they admit, the specification's range
among them. Under them, when the low leg opens, the high gate's output has
also been low for a full period of ``lclk_lo``. The harness refuses to elaborate on periods that
allow more than two edges in a phase, where the interlock no longer keeps the gates apart.

The ``margin`` task allows at most one such edge either way, which needs ``lclk_lo`` high for less
than one ``lclk_hi`` period and so goes beyond the specification. There the other gate's output has
been low for a full period of the opening leg's clock whichever leg opens, and the two gates' enable
latches never hold 1 together. Without the counts, a cover in the same job reaches both gates high
together, and a witness run keeps a switch to the low leg and back reachable under the tightest
counts.
``make proof-mux-fault`` runs the free proof and the ``gates`` task of each grade on a copy of the
mux whose high leg does not wait for ``en_lo``, and passes only when the enable assertion fails in
all three. The cell models of the proof have no delay, so latch setup, clock-to-output and hazards
at the merge gate are outside it, and so are ``test_mode`` high and ``scan_clk`` against the legs.

Against ``scan_clk``, the bench's ``dwell_max`` run raises ``test_mode`` with ``scan_clk`` held low
while every lane clock, ``ctl_clk`` and ``ring_clk`` run and the inputs change, and fails if any
partition output or the ring output moves ("outputs changed in test mode with scan_clk low"). That
shows the lane clocks kept out in test mode. The other way round, ``scan_clk`` running while
``test_mode`` is low, is tested by no run.

The groups also hide the crossings between the two legs' enable synchronizers in the view. Those
paths lie inside the partition, whose own functional modes bound them, and they have no arc at its
pins.


Open items
==========

* The top's whole sign-off run of the layout of commit ``c0d86d0`` was left open on two items: the
  partitions' clock pins read as register clocks without a clock in the modes that leave those
  clocks idle, and the flush-word bound, then written through the models' ``fl_data`` pins,
  matched no path in the sign-off's timer. The held clocks and the bound's end at the receivers'
  word registers answer both (run record top-constrained-1), and the closing run of commit
  ``62816f5`` passed ``constrained`` and ``exceptions`` at both levels with these constraints.
* In capture, ``CLK`` to ``SI`` is disabled on the strength of the equivalence check, which holds
  ``test_mode`` low as well as ``scan_en``.
* The bound from the lane clocks into ``ctl_clk`` carries ``fl_wptr``, a Gray pointer that can step
  in every lane cycle, so it is the lane crossing bound (613 ps at 6.4 Gb/s, 700 at 5.6), below the
  time between two steps at both grades. A bound on the whole path keeps the bits within one step of
  each other only together with the partition's own 500 ps to its pins; the spread of those bits at
  the receivers' first stage is not checked by itself at either grade.
* The split for the top's port buffer and wire rests on release 1.2's ``BUFx2`` buffers
  (`Output ports`_) and has not been measured again on the present layout's ``BUFx6f`` buffers.


Checking this document against the SDC
======================================

``make check-constraints-doc`` runs ``checks/constraints_table.py``. It reads every SDC under
``constraints/``, joins continued lines and takes each line whose first word is
``set_case_analysis``, ``set_false_path``, ``set_max_delay``, ``set_min_delay``,
``set_multicycle_path``, ``set_clock_groups`` or ``set_disable_timing``. It then reads the tables of
this document and requires exactly one row per such line, with the same location, the same command
text (spaces aside) and the file's level. The modes of a row must be exactly those in which its
command applies. These are the mode files that source its file, less those in which a condition
around the command fails on a variable that the mode file sets (``lane_leg``). A condition that the
check cannot judge, such as the one around the top's share of the crossing bound, leaves every mode
in. The reason and the last column must not be empty. An exception command anywhere but at the
start of a line, unbalanced braces, a missing file or a document with no exception table stop the
check with an error.

On the constraints that this document was written against (commit ``eeef2ef``), the check passes
with 57 exceptions in 12 files, 30 at the partition and 27 at the top, each with its row, and the
fault target sees each of its three bad inputs fail. The check reads text only. It does not load
the SDC into a timer, so it cannot tell which paths a command binds. A bound written as a variable
is compared as that text, so a new value of ``lane_sync_bound`` in ``constraints/grade.sdc`` passes
the check unseen, and the values at each grade are given once, in `Crossing bounds`_.

``make check-constraints-doc-fault`` runs the check on three bad inputs and passes only if each
fails for its own reason: a copy of the SDC with an added false path inside the lane domain, a copy
in which the partition's bound on its asynchronous inputs is the fixed 650 ps instead of the
grade's crossing bound, and this document with an extra row that names the partition's PHY input
delay rather than an exception.
