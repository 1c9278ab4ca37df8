==============================
Read deskew and margin monitor
==============================

.. The slice count and the figures that follow from it. Change the three together, here only.

.. |monitor_slices| replace:: 38
.. |groups| replace:: 4
.. |sweep_cycles| replace:: 16,384

The block sits between one HBM3 stack's PHY and the memory controller of an AI training accelerator.
For each pin of the stack the PHY delivers four main and four shadow samples per lane cycle. We
deskew the main samples per pin, steer around failed pins, and hand the controller 576 bits per
partition per lane cycle. Beside the data path the block compares the shadow samples with the main
ones, builds an eye histogram for each pin in SRAM, and keeps the 7-bit PHY delay code of each pin
on the centre of its eye. A byte-wide register ring on a separate clock configures the block and
reads it out. The accelerator has four stacks and one block per stack.

The block has two levels. The partition is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Level
     - Module
     - Contents
     - Cells (estimate)
   * - Partition
     - ``dsk_part``
     - Two channels, 152 pins. Placed as ``u_part0`` to ``u_part7``, all in orientation R0.
     - 38,000
   * - Top
     - ``dsk_top``
     - The eight partitions, eight flush receivers and bin engines, 24 SRAMs, the top ring node and
       the port buffers.
     - 28,000 plus port buffers

The plan gave the block about 330,000 instances as placed (8 x 38,000 + 28,000 and the port
buffers). The layout of this work places 50,496 instances in each partition (48,944 cells and 1,552
well taps) and 41,995 in the top (30,372 cells, 11,591 well taps, the eight partitions and the 24
SRAMs), counted on the placed databases before fill and decap. The block as placed is therefore
8 x 50,496 + 41,995 = 445,963 instances, or 421,924 cells without the taps, and the planned size is
corrected to about 420,000 cells. The partition outgrew its plan because synthesis gave 43,988
cells at the smallest monitor size (Monitor slice count), and scan, port registers and the repairs before the
tree added 5,000 more. After routing the counts are 51,193 cells in the partition and 43,140 in
the top, 452,684 in the block, with 26,900 and 100,688 decap cells and 25,400 and 22,040 fill cells
on top.

Figures marked as estimates are planning values or rest on the kit's typical SRAM view. Measured
figures are in the run records in ``runs/`` and in the README's table of targets, each with the run
that gave it.


Partition data path
===================

Samples enter on the south edge and the deskewed data leaves on the north edge, so the partition is
laid out in three bands and the data flows straight north in pin order.

.. list-table::
   :header-rows: 1
   :widths: 8 22 55 15

   * - Stage
     - Unit
     - Work
     - Band
   * - R1
     - ``dsk_capture``
     - Registers ``phy_main``, ``phy_shdw``, ``phy_vld``, ``phy_wperr`` and ``phy_halted``.
     - South
   * - R2
     - ``dsk_align``
     - Keeps two lane cycles of history per pin and selects the 4 UI window at the skew of the pin.
     - Middle
   * - R3
     - ``dsk_repair``, ``dsk_dqout``
     - Takes 74 lanes from the 76 pins of each channel, checks data parity and registers the output.
     - North

A partition serves two channels. Channel 0 is pins 0 to 75 and channel 1 is pins 76 to 151. Within a
channel the pins are ordered as follows.

===================== ================== =================
Pin within a channel  Use                Lane after repair
===================== ================== =================
0 to 63               DQ                 0 to 63
64 to 71              ECC                64 to 71
72, 73                data parity (DPAR) 72, 73
74, 75                redundant          none
===================== ================== =================

Bit ``4 * pin + ui`` of a sample bus is UI ``ui`` of that pin, and UI 0 is the earliest of the four.
``phy_vld`` marks the lane cycles in which the earliest pin, the one that needs the full 8 UI of
deskew, carries valid data. The PHY keeps driving the later pins for two more lane cycles after
``phy_vld`` falls, because a pin that arrives 8 UI late still has two words on the way.

Alignment
---------

Each aligner keeps the R1 word of its pin and the two words before it, twelve UI in all. We number
them ``h[0]`` to ``h[11]``, oldest first, so ``h[0..3]`` is the word from two cycles ago and
``h[8..11]`` is the current R1 word. With skew ``s`` the R2 output is ``out[u] = h[8 - s + u]``.
A skew of 0 passes the current word, and a skew of 8 delays the pin by two lane cycles. Table
values 9 to 15 act as 8. The aligners shift in each lane cycle whether ``phy_vld`` is high or not, and
they take the skew from the table of the rate in use.

Skews are kept per rate because a flight skew is fixed in picoseconds. For example, 1,070 ps is 6 UI
at 5.6 Gb/s and 3 UI at 2.8 Gb/s.

Repair and parity
-----------------

Each channel can mark two pins as failed (``REPAIR0`` and ``REPAIR1``). Lane ``l`` of a channel takes
the ``l``-th pin of the channel that is not marked, so each lane is shifted by 0, 1 or 2 pins. If
pin 10 of channel 0 is marked, lanes 0 to 9 come from pins 0 to 9, lanes 10 to 73 come from pins 11
to 74, and pin 75 is unused. The shifts are computed from the repair map in the lane cycle after a
write and are used from the cycle after that. The monitor and the drift controller work on pins, not
lanes, and the monitor counts the marked pins too.

Data parity is even and is checked per UI. In channel ``c``, lane 72 must equal the XOR of DQ lanes
0 to 31 and lane 73 the XOR of DQ lanes 32 to 63. ``st_perr[2c + d]`` is high in a ``dq_`` cycle in
which any UI of DPAR lane ``72 + d`` fails, and it is low whenever ``dq_vld`` is low.

Output and latency
------------------

``dq_data`` carries lanes 0 to 71 (DQ, then ECC) of both channels. Bit ``(72c + lane) * 4 + ui`` is
UI ``ui`` of lane ``lane`` in channel ``c``. The parity lanes and the redundant pins are not
forwarded. ``dq_vld`` is ``phy_vld`` delayed by five lane cycles, which is the fixed path of the
earliest pin (R1, two cycles of history, R2, R3), so it marks the words of a burst and no others.

A UI of the earliest pin that is at the sample port in lane cycle ``t`` appears on ``dq_data`` in
cycle ``t + 5``. Latency is three register stages plus two cycles of skew, so 5 lane cycles at full
deskew against the specification's limit of 6. One spare stage may be added if placed timing needs
it, which would make the latency 6. The bench reports this figure as ``read_latency_cycles``.


Monitor
=======

The monitor compares shadow with main on the raw R1 words of each pin. No alignment is needed
because the shadow and main samples of a pin share its flight time. For UI ``n`` in the sample
stream of a pin:

* it is a mismatch if ``shdw[n] != main[n]``,
* it is early if it is a mismatch and ``shdw[n] == main[n - 1]``,
* it is late if it is a mismatch and ``shdw[n] == main[n + 1]``.

One UI can count as both early and late. For example, with main bits 0, 1, 1, 0, a shadow of 0 for
the second bit is early, a shadow of 0 for the third bit is late, and in a stream 1, 0, 1 a shadow of
1 for the middle bit is both. The monitor works one cycle behind R1 so that
``main[n + 1]`` of UI 3 is known. It judges the word of cycle ``c`` with the main words of cycles
``c - 1``, ``c`` and ``c + 1``.

A word is counted only when ``phy_vld`` was high in cycles ``c - 2`` to ``c + 1``, so that the word
and its neighbours lie inside a burst for any skew. We call such a cycle a valid cycle, and the
qualifier ``mon_vld``. Dwells are measured in valid cycles throughout.

The monitor has ``MON_SLICES`` slices (|monitor_slices| at present, see `Monitor slice count`_).
The 152 pins form ``152 / MON_SLICES`` groups (|groups| at present), and slice ``s`` serves pin
``g * MON_SLICES + s`` while the sweep is on group ``g``. Each slice has two 12-bit counters, each
adding 0 to 4 per cycle. One counts mismatches. The other, the side counter, counts early mismatches
while the offset is ``k`` and late ones while it is ``15 - k``, since drift needs no other. A dwell of
at most 1023 cycles gives at most 4092, so neither counter can overflow. Each slice has a
clock gate (``dsk_icg``), enabled only while its counters must change, that is, while its window
is open in a valid cycle, or for a clear or a snapshot.

At the close of a window the mismatch count is copied to the snapshot register of the slice for the
flush link. If the offset is ``k`` the early count is also kept as ``early_k``, and if the offset is
``15 - k`` the late count is kept as ``late_k``. Both go to the drift controller. The counters then
restart from zero for the window that opens in the next cycle. A discarded window clears the
counters with no snapshot.


Sweep
=====

The sweep steps the shadow offset on ``cu_shoff`` through 0 to 15 for one pin group after another,
with one count window of ``D`` valid cycles per offset. ``D`` is the ``DWELL`` register, 256 to 1023,
so a count of at most 4 per cycle always fits 12 bits. A full sweep covers groups 0 to
``152 / MON_SLICES - 1``.

The PHY needs some lane cycles to move its shadow sampler, and the block's registers add two more. The
offset lead ``T`` (register ``LEAD``, 0 to 15 lane cycles) covers both, so a window counts only
the samples taken at its offset. ``T`` is set to the offset latency of the PHY plus 2 (see
`PHY black-box view`_). It is counted in lane cycles, as the latency of the PHY is.

Normal operation runs as follows.

#. When ``CTRL.sweep_run`` is set, the sweep is idle and no rate change is under way, ``cu_shoff``
   goes to 0, and after ``T`` lane cycles window (group 0, offset 0) opens.
#. When the open window has counted ``D - T`` valid cycles, ``cu_shoff`` moves to the next offset.
   After offset 15 the next offset is offset 0 of the next group, or of group 0 when a full sweep
   ends and ``sweep_run`` is still set. From this send on, the window's ``D`` and ``T`` are fixed,
   and a write to ``DWELL`` or ``LEAD`` takes effect from the next window.
#. At ``D`` valid cycles the window closes with a snapshot, and the next window opens in the
   following cycle. Windows are back to back. Between full sweeps one lane cycle passes with no
   window open, so under continuous traffic at ``D = 256`` full sweeps repeat every
   ``4096 * 152 / MON_SLICES + 1`` lane cycles.
#. After window 15 of a group closes, the sweep raises ``group_done`` for the drift controller.
#. When ``sweep_run`` is cleared, the sweep stops after the open window closes. That window is still
   flushed. Once ``sweep_run`` is clear, no next offset is sent, so ``cu_shoff`` keeps the offset of
   the last window, or of the next one if it was sent before the bit was cleared.

Under continuous traffic a full sweep takes ``4096 * 152 / MON_SLICES`` valid cycles at ``D = 256``,
which is |sweep_cycles| lane cycles at present, plus ``T`` once at the start. ``st_busy`` is high from
the opening of the first window of a full sweep to the close of its last window and is low for at
least one cycle between full sweeps. The bench measures its length as ``sweep_cycles``. The
specification's limit holds ``sweep_cycles * monitor_slices`` to 622,592.

Gaps in the traffic
-------------------

A gap in ``phy_vld`` after the next offset has been sent would let the PHY apply the new offset
before the window has counted its last ``T`` cycles, so the last samples of the window would be
taken at the new offset. The sweep therefore guards the lead. If a lane cycle without
``mon_vld`` occurs after the next offset was sent and before the window closes, the window is
discarded (no snapshot, no flush), ``cu_shoff`` returns to the offset of that window, the sweep
waits ``T`` lane cycles, and the window is repeated. Under traffic whose gaps fall within ``T``
cycles of the end of each window, windows keep repeating and the sweep makes no progress. It resumes
as soon as the traffic allows.

A discarded window is repeated only while ``sweep_run`` is set. If the bit is clear during a lead,
at the start of a sweep or before a repeat, the sweep returns to idle at once without waiting out the
lead. ``st_busy`` falls, ``cu_shoff`` keeps its value, no window opens and nothing more is flushed.

Rate changes inside a sweep
---------------------------

When the rate sequencer leaves its idle state, the open window is discarded and the current group is
marked as tainted. A change while the sweep is idle taints no group. When the sequencer is idle
again, ``cu_shoff`` returns to the offset of the window, the sweep waits ``T`` lane cycles and
repeats the window at the new rate. A tainted group gives no drift step. Its histogram bins still
receive only whole windows, each taken at one rate. The histograms do not record the rate, so
software that wants a one-rate eye clears them (``HCLEAR``) after a change.


Drift and the code-update port
==============================

The drift controller holds the 152 delay codes of each rate (``CODE_HI`` and ``CODE_LO``, 7 bits,
reset value 64). At ``group_done`` of a group that is not tainted, and with ``CTRL.drift_en`` set, it
walks the pins of the group, one per lane cycle, and for each pin compares the early count at offset
``k`` with the late count at offset ``15 - k`` (``k`` from ``DRIFT_K``, 0 to 7):

* ``early_k - late_k > THR``: the code of the rate in use goes up by one, saturating at 127,
* ``late_k - early_k > THR``: the code goes down by one, saturating at 0,
* otherwise the code is kept.

``THR`` is ``DRIFT_THR``. Because offsets ``k`` and ``15 - k`` lie equally far on either side of the
main sampler, a centred eye gives equal counts and its code never moves. For example, with ``k = 3``
and ``THR = 20``, counts of 300 early and 250 late step the code up by one, and counts of 60 and 60
leave it alone. Pins marked as failed are skipped. The decision is taken once per sweep of a group,
because a rule applied at every dwell would move a centred pin whenever the shadow sweeps outside the
eye. No step is taken once the rate sequencer has left its idle state. A walk under way then is
abandoned, the steps already in the controller's pipeline are dropped, and pins not yet walked keep
their codes. The walk therefore never holds up the reload, whose scan shares the table's read port
with it.

A changed code marks its pin as pending. A ring write to the code of the rate in use marks the pin
pending too, and a rate change marks all 152 pins. A scan pointer walks pins 0 to 151, one per lane
cycle. It stands still while a drift walk reads the code table, so an update can wait up to
``MON_SLICES`` cycles longer. Where the pin is pending and its channel is not held, it sends
``cu_vld = 1``, ``cu_pin`` and the code of the rate in use on ``cu_code``, and clears the pending
bit. So at most one update leaves per lane cycle. While ``phy_wperr[c]`` (registered in R1) is high,
no update for a pin of channel ``c`` leaves, and those pins stay pending. ``st_hold[c]`` is that
registered flag, registered once more.

``cu_shoff`` carries the current shadow offset as a level, and ``cu_rate`` the rate in use (1 is the
high rate).


Flush link
==========

The mismatch counts of each window travel to the top over the flush link, an 8-entry asynchronous
FIFO split between the levels. The storage and the Gray write pointer are in the partition, the read
side is at the top. After each snapshot, ``dsk_flush_tx`` writes the ``MON_SLICES`` words of the
group in slice order, one per lane cycle while the FIFO is not full. A word holds the pin (8 bits),
the offset (4) and the mismatch count (12). If a new snapshot arrives before the previous one is
fully written, the rest of the previous one is dropped and ``STATUS.overrun`` is set.

The Gray read pointer ``fl_rptr`` from the top selects the word through a mux in the partition, and
the word leaves on ``fl_data``. The partition also synchronizes ``fl_rptr`` (two stages) for its
full test, so its view of the free space is a little late and never too large. At the top,
``dsk_flush_rx`` synchronizes ``fl_wptr`` with three stages. When the FIFO is not empty and the bin
engine can accept, it captures ``fl_data`` and advances the read pointer, at most one word per
``ctl_clk`` cycle. Because a word is read only after its pointer has crossed three stages, the word
is stable by then, and the path from the storage to ``fl_data`` is bounded rather than timed.

The storage slot and the Gray write pointer change at the same lane clock edge. The first
synchronizer stage takes the new pointer at the next ``ctl_clk`` edge at the earliest, the third
stage shows it two cycles later, and the word register loads the word at the edge after that, so no
earlier than three ``ctl_clk`` cycles (2,856 ps) after the write. A Gray pointer changes one bit per
word, so a stage that goes metastable only delays the word by a cycle and never shows a pointer past
it. Less the lane tree's insertion (at most 380 ps) and the register's setup time, about 2,400 ps
remain for the path from the slot through the read mux and ``fl_data`` to the word register. The
partition bounds its share, from the lane clock to ``fl_data``, at 900 ps, and the top bounds the
whole path at 1,800 ps, two ``ctl_clk`` cycles less a margin. The top's bound ends at the receivers'
word registers, not at the partition's ``fl_data`` pins, so that every timer binds the same paths.

The two ends share their reset state. ``fl_lrst`` carries the lane reset of the partition to the top
and ``fl_crst`` carries the ``ctl_clk`` reset of the top to the partition, each synchronized on the
far side. The link in the partition is in reset while its lane reset is asserted or the synchronized
``fl_crst`` is high. It then holds the write pointer at 0, writes nothing, drops the snapshot being
sent and starts again with the next dwell. The link at the top is in reset while the ``ctl_clk``
reset is asserted or the synchronized ``fl_lrst`` is high. It then holds the read pointer at 0 and
pops nothing. ``fl_lrst`` is synchronized with two stages and ``fl_wptr`` with three, and pops stop
from the first cycle in which the synchronized ``fl_lrst`` is seen. So after a lane reset the
cleared write pointer always arrives after the reset, and the top cannot take a stale pointer for
new words. The paths from the partition's ``fl_lrst`` and ``fl_wptr`` registers to the first stages
at the top are each bounded to 700 ps, so they differ by much less than one ``ctl_clk`` period (952
ps).

The link carries at most 152 words per 256 valid lane cycles (0.83 G words/s at the high rate with
152 slices, half that with 76) against one read per ``ctl_clk`` cycle (1.05 G words/s). A snapshot of
|monitor_slices| words is read in about 36 ns plus the synchronizer delay, well inside a 256-cycle
dwell of 183 ns.


Histograms and bin engines
==========================

The top keeps a histogram of 16 offsets with 16-bit counts for each pin, in 24 single-port 256 x 64
SRAMs. Each partition owns three of them (``u_sram<N>_0`` to ``u_sram<N>_2``) and one bin engine on
``ctl_clk``.

Word map
--------

Pin ``p`` of a partition goes to SRAM ``p mod 3``, word ``(p div 3) * 4 + offset div 4``, bits
``16 * (offset mod 4)`` and up. One word holds four offsets of one pin. A partition uses 204, 204 and
200 of the 256 words of its three SRAMs. For example, pin 7 at offset 10 is in SRAM 1, word 10,
bits 47 to 32.

Pipeline
--------

An engine runs each operation through three stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Reads the word (``ce = 1``, ``we = 0``).
   * - S1
     - Read data is valid. A flush word gives ``min(old + count, 65535)``, a ring write gives the
       written value, and a ring read returns the old value and writes nothing back.
   * - S2
     - Writes the word back (``ce = 1``, ``we = 1``), two cycles after its read.

If the operation in S2 writes the same SRAM and word that the operation in S1 has just read, S1 takes
S2's word instead of the read data. No operation enters S0 on the SRAM that S2 writes in that cycle,
because the port cannot read and write at once, so it waits one cycle. Consecutive flush words come
from consecutive pins and therefore alternate SRAMs, so a stream of flush words runs at one word per
cycle and each SRAM sees at most one update in three cycles.

Arbitration
-----------

Each cycle an engine serves the clear walk while it is active, otherwise a flush word, otherwise a
ring operation. A ring operation that has waited four cycles goes ahead of the flush word. During a
clear walk the flush words wait in the FIFO.

``HCLEAR`` starts a clear walk in the engines of the partitions whose bits are set. The walk starts
once the pipeline of the engine is empty, then writes 0 to all 256 words of the three SRAMs, one
word of each SRAM per cycle, so it takes 256 ``ctl_clk`` cycles (244 ns). ``HSTAT`` shows the walk
as busy until then. A write of 1 to a bit whose walk is already busy is ignored.

SRAM model
----------

The SRAMs are the kit's ``fakeram_256x64`` (256 x 64, single port, read data registered at the clock
edge) behind the wrapper ``dsk_sram``. The simulation model in the kit ORs each write into the
stored word. A bin at 3 updated to 4 would then store 7, and a cleared bin would keep its old bits.
We therefore use a model of the macro written for this project (``model/fakeram_256x64.v``) as the
macro model at both levels. It writes plainly, returns unknown read data after a cycle without
``ce_in``, starts with every word unknown, and returns the old word for a read during a write, which
the engine does not ask for. The kit has only a typical Liberty view of the macro, so each timing
figure through an SRAM rests on that view with a 10% derate and is an estimate.


Register ring
=============

The ring is a byte-wide daisy chain on ``ring_clk`` (250 MHz). Bytes run from ``ring_din`` through
the top node (position 0) and partitions 0 to 7 (positions 1 to 8) to ``ring_dout``. Each node
registers the bytes and the frame bit once, so a byte leaves ``ring_dout`` nine ring cycles after it
enters.

A packet has five bytes and the frame bit is high on the first only. The packet format and each
node's register map are given in the interface specification. In short, the host writes the target
node's position into the packet. A node that sees position 0 is the target, and it forwards
position 15 so no later node acts. A node that sees 1 to 14 forwards the position less one.

The target node performs a write or starts a read only when it is idle and its far side (the lane
domain in a partition, ``ctl_clk`` at the top) is out of reset. It then sets the acknowledge bit in
the first byte of the packet. Otherwise the packet passes with the bit clear, nothing is done, and the
host sends it again. A read leaves its result in the node's read-data register, and a later fetch
packet collects it.

Each node crosses to its far domain with a four-phase handshake. The ring side raises ``req`` with the
address, data and write flag held stable, the far side performs the access once per rising ``req``
and answers with ``ack``, and each level passes through a two-stage synchronizer (``dsk_sync``). In a
partition the far side puts the access on a one-cycle lane bus (``lb_req``, ``lb_we``, ``lb_addr``,
``lb_wdata``), and the units return read data on ``lb_rdata`` one cycle later (the OR of all units,
zero where not addressed). At the top the far side may wait longer, because a histogram access shares
the SRAM port with the bin engine.


Clocks and modes
================

============ ================================================ ======== ========================
Clock        Port at partition / top                          Period   Use
============ ================================================ ======== ========================
``lclk_hi``  ``lclk_hi`` / ``lclk_hi_p0`` to ``lclk_hi_p7``   by grade High rate
``lclk_lo``  ``lclk_lo`` / ``lclk_lo_p0`` to ``lclk_lo_p7``   by grade Low rate, half the high
``ctl_clk``  none / ``ctl_clk``                               952 ps   Controller, 1.05 GHz
``ring_clk`` ``ring_clk`` / ``ring_clk``                      4000 ps  Register ring, 250 MHz
``scan_clk`` ``scan_clk`` / ``scan_clk``                      10000 ps Scan shift, 100 MHz
============ ================================================ ======== ========================

Both lane clocks come from the PHY and from one source. The high rate is 6.4 Gb/s or 5.6 Gb/s,
depending on the speed grade, and the low rate is half of it, both deserialized 4:1.

The block treats all clocks as asynchronous to one another, the two lane clocks of a partition
included, and the lane clocks of the eight partitions are asynchronous to each other. Setup
uncertainty is at least 3% of each period, with fixed floors on the lane clocks (`Speed grades`_),
and hold uncertainty is 8 ps. Constraints are in ps and fF.

Speed grades
------------

One layout serves two speed grades. It is built against the constraints of the 6.4 Gb/s grade and
signed off at both, so the requirements' grade of 5.6 Gb/s is signed off on the same databases. Only
the lane periods and the bounds derived from them change. Function, the cycle behaviour at every
port, the read latency of 5 lane cycles and every interface budget in ps are the same at both
grades, and the PHY's offset latency is still counted in lane cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 6.4 Gb/s
     - 5.6 Gb/s
   * - ``lclk_hi``
     - 625 ps (1.60 GHz)
     - 714 ps (1.40 GHz)
   * - ``lclk_lo``
     - 1250 ps (800 MHz, 3.2 Gb/s)
     - 1428 ps (700 MHz, 2.8 Gb/s)
   * - ``ctl_clk``, ``ring_clk``, ``scan_clk``
     - 952, 4000 and 10,000 ps
     - the same
   * - Setup uncertainty, ``lclk_hi`` and ``lclk_lo``
     - 21.5 and 42.9 ps (3.4%)
     - 21.5 and 42.9 ps (3%)
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Crossing bound into the lane domain
     - 613 ps
     - 700 ps

The setup floors are 3% of the 5.6 Gb/s periods, rounded up, and are kept at 6.4 Gb/s. The crossing
bound is 98% of the ``lclk_hi`` period and applies to every crossing into the lane domain and
between the two legs, and to the flush write pointer into ``ctl_clk``, a Gray count that can step
every lane cycle. The top's crossings from ``ctl_clk`` and ``ring_clk`` into the lane domain keep
700 ps at both grades, since the read pointer steps once a ``ctl_clk`` cycle and the ring's
crossings are handshakes, and so do the other crossings into ``ctl_clk`` and ``ring_clk`` (timing
constraints document, Crossing bounds). The specification's limits keep the 5.6 Gb/s periods as the
longest allowed, so both grades meet them, and its power goals of 31.5 mW a partition and 495 mW for
the block bind both.

Lane clock mux
--------------

Both lane clocks run at all times, and each partition picks one with a glitch-free mux
(``dsk_clk_mux``). Each leg first passes a test mux (``dsk_clk_tmux``), which selects ``scan_clk``
in ``test_mode``. Each leg then has a reset synchronizer for ``lane_rst_n``, an enable synchronizer
of two flops and a clock gate (``dsk_icg``). The high leg's synchronizer samples ``sel_hi & ~en_lo``
and the low leg's samples ``~sel_hi & ~en_hi``, and the second flop of each is the leg enable. So a
leg opens only after the other one has closed, each gate changes only while its clock is low, and
the output ``clk_lane`` is the OR of the two gated clocks (``dsk_clk_or``). The leg enables reset to
0, and both gates are held open in ``test_mode``. The mux is built from kit cells behind the
wrappers, and its root sits just inside the south edge at the clock pins.

The PHY must keep each lane clock high for 40% to 60% of every period at the top's pins, jitter
included. The closing leg's gate still passes the rest of the high phase in which its enable falls,
and the opening leg's gate passes its first pulse no earlier than the third rising edge of its own
clock after that fall. The gate outputs therefore stay apart as long as no high phase of one lane
clock holds more than two rising edges of the other. At 60% a high phase of ``lclk_lo`` lasts at most
857 ps, and three rising edges of ``lclk_hi`` span two of its periods, 1428 ps, so at most two fit.
A high phase of ``lclk_hi`` lasts at most 428 ps and holds at most one rising edge of ``lclk_lo``,
whose edges are 1428 ps apart. At 6.4 Gb/s the phases are 750 and 375 ps against 1250 ps, and the
same counts follow. Both counts hold with at least 500 ps to spare at either grade, far beyond the
jitter of a PHY clock and the distortion of our clock paths, and the interlock proof assumes exactly
these two counts (the timing constraints, Clock groups of the partition's views). The lower bound is
for the pulse-width checks. The constraints time both clocks at 50%, and the pulse-width slack of
the lane clocks covers several times over the 71 ps by which a 40% phase of ``lclk_hi`` is shorter.

In ``func_hi`` the output of the low leg's gate is held at 0 by case analysis and the generated clock
``lclk_hi_mux`` is defined on the OR output, and in ``func_lo`` likewise ``lclk_lo_mux``. A generated
clock keeps its master's name as a prefix. After clock tree synthesis all clocks are propagated.
Pulse-width checks apply in both rates at both gates' clock inputs, against the gate cell's own
minimum, and at the open gate's output and the OR, against the widest minimum of the registers
behind the OR. The timer forms no clock gating check at the OR in either rate, because there the
other input is a constant, and with both legs live both inputs carry clocks. The gates' enables are
timed as the gate cells' own setup and hold checks, and the interlock proof keeps the two gate
outputs apart.

The ring clock passes the same kind of test mux in each partition (``ck_ring``), and ``ctl_clk`` and
``ring_clk`` pass one at the top.

Lane tree
---------

The lane tree starts at the mux's merge gate, and every lane register's clock passes the leg gate,
the merge and the trunk below it. To keep that shared path short at 6.4 Gb/s, the layout gives the
leg gates and the merge stronger kit cells than the RTL wrappers name, ``ICGx3`` for each leg gate
and ``OR2x6`` for the merge. The output port registers (``cu_``, ``dq_``, ``st_``) are ``SDFHx4``,
the kit's strongest scan flip-flop, and the output port buffers of both levels are ``BUFx6f``. All
of these are held against the later repairs, which size cells for area and would give them back
their weak size.

The port registers stand at the north and south edges, farthest from the root, so a balanced tree
clocks them late. The flow's clock tree step therefore gives them an early branch that lands them
23 ps ahead of the mean arrival of the lane registers before routing, and never more than 40 ps
ahead of the latest lane register. Routing moves them 1.5 to 2.5 ps further ahead, and the whole
must stay inside the lane skew of 60 ps (`Sample inputs`_) and each port register within the port
skew of 5% of the period of the mean. Each clock pin drives its leg's test mux directly: the tree
builder's root buffer on the pin serves only the registers that the pin clocks directly, so the
lane tree does not pass it. The 1,216 sample inputs lose the partition's own port buffers once the tree
stands, since they carried every sample's toggles; the hold repair then puts a hold buffer on most
of them, and the routing stage gives the rest a small port buffer again, so that every pin still
meets one buffer before its capture register. The sign-off holds every port register of the
partition, the early branch's included, to the port skew of 5% of the period from the mean arrival of
the port registers, and the paths out of the port registers are timed for hold in every mode, scan
shift included.

Modes
-----

All four modes run on one layout.

================ ================================================================================
Mode             Settings
================ ================================================================================
``func_hi``      Both lane clocks run and the mux selects ``lclk_hi``. This is the main mode.
``func_lo``      Both lane clocks run and the mux selects ``lclk_lo``.
``scan_shift``   ``test_mode`` and ``scan_en`` are high, and ``scan_clk`` replaces the functional
                 clocks.
``scan_capture`` ``test_mode`` is high and ``scan_en`` low, and one pulse of ``scan_clk`` at every
                 clock root captures through the functional paths.
================ ================================================================================

Setup is checked at SS (0.63 V, 100 C), and hold at SS and FF.

Scan
----

All functional flops are on scan chains, the clock mux's synchronizers included. Only the first two
flops of each reset synchronizer stay outside, and ``test_mode`` bypasses them. A partition has 16
chains and the top has 8 more. They are stitched by location after placement, so ``scan_out`` is
tied to 0 in the RTL. Clock gates take ``scan_en`` as their test enable, except the leg gates of the
mux, which ``test_mode`` holds open. Because the test muxes sit ahead of the leg gates and the
synchronizers, all chains shift on ``scan_clk`` alone. The chain flush runs with both lane clocks
held low.

Clock gates
-----------

Most of a partition's flops hold state between rare writes, but at 1.40 GHz a flop's clock pin and
internal clock nodes draw power in every cycle whether or not its data moves. We therefore put each
table and register group that loads only on a write behind one clock gate (``dsk_icg``), which opens
for exactly the cycles in which some flop of the group may load. The entry select stays on the D
side, so a gate never decides which entry loads, only whether any can. A gate costs about as much
clock-pin load as seven flops, so only groups of dozens of flops or more are gated.

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - Gate
     - Registers
     - Flops
     - Enabled in a cycle with
   * - ``u_drift.u_code_hi_icg``
     - high-rate delay codes
     - 1,064
     - lane reset is asserted, a ring write to the high-rate code page, or a drift step of a high-rate
       code
   * - ``u_drift.u_code_lo_icg``
     - low-rate delay codes
     - 1,064
     - lane reset, a ring write to the low-rate code page, or a drift step of a low-rate code
   * - ``u_drift.u_pending_icg``
     - pending bits
     - 152
     - lane reset, a reload, a ring write or drift step to the rate in use, or a send that clears a
       pending bit
   * - ``u_cfg.u_skew_hi_icg``
     - high-rate skews
     - 608
     - lane reset or a ring write to the high-rate skew page
   * - ``u_cfg.u_skew_lo_icg``
     - low-rate skews
     - 608
     - lane reset or a ring write to the low-rate skew page
   * - ``u_cfg.u_control_icg``
     - control registers and repair map
     - 63
     - lane reset or a ring write to the register page
   * - ``u_repair.u_shift_icg``
     - repair shift decode
     - 296
     - lane reset or the cycle after a ring write to ``REPAIR0`` or ``REPAIR1``
   * - ``u_capture.g_shdw[g].u_shdw_icg``, four
     - shadow samples of pin group g (38 pins)
     - 152 each
     - the monitor reads group g in the next cycle (``pin_group_next`` is g), release 1.3

The repair decode registers take the map one cycle after it is written, so their gate opens one cycle
late, on a flop (``repair_load``) that the write sets. The monitor reads the shadow samples of one pin
group at a time, and the sweep names the group of the next cycle's word a cycle ahead
(``pin_group_next``), so each group's shadow registers load only in the cycles whose word the monitor
reads; the other three groups hold. Nothing else reads the shadow samples. This is the 6.4 Gb/s
grade's power lever (release 1.3). The monitor has its own gates (see Monitor),
and the lane clock mux has its leg gates.

No output port register is gated, even where it loads on an enable (``cu_pin``, ``cu_code``,
``cu_shoff``, the rate and busy status), because a gate adds 26 to 38 ps of insertion to its branch
and those registers' ``func_hi`` setup margin is a few ps. Every gate takes ``scan_en`` as its test
enable, so all flops shift, and in capture each gate follows its functional enable.


Rate changes
============

The controller asks for a rate on ``rate_hi``, and the PHY sees the same request. The block orders
the change itself in ``dsk_rate_seq``, which runs on ``clk_lane`` and synchronizes ``rate_hi``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Action
   * - IDLE
     - The rate in use equals the request. Leaves when the synchronized request differs.
   * - WAIT_HALT
     - Holds code updates on ``cu_`` and waits for a registered ``phy_halted`` that is not old (see
       below).
   * - DRAIN
     - Waits for 8 consecutive cycles with the registered ``phy_vld`` low and ``cu_vld`` low.
   * - SWITCH
     - Sets ``sel_hi`` to the request and waits until the synchronized enable of the new leg is 1 and
       that of the old leg is 0. From here to DONE ``cu_rate`` shows the rate other than the
       synchronized request.
   * - RELOAD
     - Selects the new rate's skew and code tables, marks all 152 codes pending and waits until none
       is pending.
   * - DONE
     - Shows the new rate on ``cu_rate`` and ``st_rate``, then returns to IDLE.

The drain count starts only after ``phy_halted``, because a quiet ``phy_vld`` alone does not prove
that the PHY has stopped. The PHY may still hold samples for a request that it has not yet seen. Eight
cycles cover the pipeline depth of 5, the two cycles by which the latest pin trails ``phy_vld`` and
one more, so ``dq_`` has drained with ``dq_vld`` low before the old leg closes. The PHY resumes only
after ``cu_rate`` has shown its request for 8 cycles of the low-rate lane clock (see `PHY black-box
view`_). Dwell and count
logic advance only on valid cycles, so no lane cycle is lost, repeated or counted twice.

A request that returns to the rate in use while the sequencer is in WAIT_HALT or DRAIN ends the
change there, and the sequencer goes back to IDLE without touching the clocks. The PHY then sees
``cu_rate`` equal to its request and carries on. The same rule covers the first cycles after a lane
reset, when the request synchronizer still reads 0 while the rate in use is already high.

Once the sequencer has left DRAIN for SWITCH the change runs through to the new rate. Until DONE
``cu_rate`` shows the rate other than the synchronized request, so a request that returns to the old
rate meets a ``cu_rate`` that differs from it within 3 cycles while the lane clock runs (two
synchronizer stages and the port register). A return early in SWITCH can meet the stopped clock
between the legs (`Lane reset in a rate switch`_): the old leg's last cycle and a gap of up to three
cycles of the new leg pass before the synchronizer samples again, so ``cu_rate`` then differs from
the request at most one old-leg cycle and five new-leg cycles after the move, a metastable first
stage included (7.9 ns in a change to the low rate at 5.6 Gb/s, 6.9 ns at 6.4 Gb/s). The PHY needs
8 equal cycles of the low-rate clock (11.4 ns and 10.0 ns), so it stays halted. ``st_rate`` keeps
showing the rate in use. After DONE the sequencer sees the request differ from the new rate and
changes back as a normal change, and the PHY's ``phy_halted``, still high, answers it.

The controller holds each level of ``rate_hi`` for at least 3 cycles of the high-rate lane clock
(2.1 ns at 5.6 Gb/s, 1.9 ns at 6.4 Gb/s), also while a change is under way. Both synchronizers,
the PHY's and ours, then take every level while their clocks run, since each samples at least once
every low-rate cycle, and the PHY starts its count again at each move of its request. ``cu_rate``
can then equal the PHY's request only while our synchronizer has not yet taken the latest move,
which lasts at most the time given above for a move that meets the clock gap (a level that the gap
hides from our synchronizer altogether is shorter still), never 8 low-rate cycles. A shorter level
could be taken by one synchronizer and missed by the other, and a request
that moved in every lane cycle could show the PHY, whose samples fall between ours, a ``cu_rate``
equal to its request for as long as it moved, so that it resumed while the codes were reloading.

The PHY lowers ``phy_halted`` up to 64 cycles after it has counted its 8 low-rate cycles, so a
request that follows a change closely can meet a ``phy_halted`` that is still high from that change.
The sequencer counts the consecutive cycles in which ``cu_rate`` equals the synchronized request. The
PHY's count can start at most 4 cycles before this one, because the two synchronizers sample the
request up to 3 cycles apart and ``cu_rate`` leaves a register, and it takes at least 8 cycles at
either rate. A ``phy_halted`` that is high in a cycle in which the count has reached 4 is therefore
old, since the PHY may be about to lower it, and it answers no request. It counts as an answer again once it has been seen low, because the next rise
is the PHY's answer, or after 96 cycles high throughout (the PHY's count of up to 16 high-rate
cycles and its 64, with a margin), because a PHY whose request moved before it had counted 8 cycles
keeps it high. A lane reset clears this state, so a
``phy_halted`` that the PHY still holds after the reset answers the request under way.

As an example, a change from the high to the low rate takes about 3 cycles to see the request, the
time the PHY takes to halt, 8 cycles of drain, about 6 cycles in SWITCH and 152 cycles of reload at
the low rate. Without the part of the PHY that is about 230 ns. The bench makes 16 switches under
traffic, at random phases of both clocks, and checks that no lane cycle is lost or repeated and no
count is corrupted.

The reset state is the high rate with ``sel_hi = 1``.


Resets
======

Each clock domain has one reset input: ``lane_rst_n`` for each partition's lane domain,
``ctl_rst_n`` for the ``ctl_clk`` domain of the top and ``ring_rst_n`` for the ring. Each input
enters a reset synchronizer (``dsk_rst_sync``) on the domain's clock. The first two flops are
cleared asynchronously, and two plain flops follow. The output of the fourth flop is the only reset
that the logic sees, and all flops use it synchronously, so both edges of a reset are timed like
data. If the reset reached the logic asynchronously, a port could show a valid code update whose
code had already been cleared (for example pin 37 set to code 0). The reset reaches the logic two to
three cycles after the input falls and is released four cycles after it rises. Wide data registers
(samples, aligner history, ``dq_data``, FIFO storage, snapshot counts) carry no reset.

A partition has three synchronizers for ``lane_rst_n``, one on each leg of the clock mux and one on
``clk_lane``. The leg synchronizers clear both leg enables, so a lane reset stops ``clk_lane`` about
four cycles after ``lane_rst_n`` falls. The lane logic takes its reset on the third edge, one edge
before the gates close, so all lane outputs sit at its reset value while the clock is stopped. This
relies on ``lane_rst_n`` reaching the lane synchronizer no later than the leg synchronizers, so the
three are placed together at the clock root and the reset net to them is bounded. After the release
the high leg opens about 7 cycles later, and the lane logic leaves reset 4 cycles after that. The
lane domain therefore runs again about 8 ns after ``lane_rst_n`` rises, and in any case within
20 ns.

A lane reset can also begin while ``clk_lane`` is stopped between the two legs of a rate switch. The
lane logic then takes its reset only when the clock returns after the release, as described in
`Lane reset in a rate switch`_.

What a reset of one domain alone does
-------------------------------------

A lane reset of one partition:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing or state
     - Effect
   * - Lane clock mux
     - Both legs close and ``clk_lane`` stops. After the release it restarts on the high leg.
   * - Rate sequencer
     - Back to IDLE at the high rate. If ``rate_hi`` asks for the low rate, a normal change follows,
       which waits for ``phy_halted``.
   * - Sample and data ports
     - Samples that arrive during the reset, and until the lane domain runs again, are not captured.
       ``dq_vld`` and ``cu_vld`` are low, and ``cu_rate`` and ``st_rate`` show the high rate.
   * - Partition registers
     - Every register returns to its reset value. ``CTRL`` is 0, so the sweep stops, skews are 0 and
       codes 64. Pending updates are cleared and nothing is sent to the PHY, whose codes stay as they
       were until software writes them again.
   * - Monitor, sweep, drift
     - Counters clear, the open window is lost and the sweep is idle.
   * - Flush link
     - The write pointer goes to 0, and the words in the FIFO and the snapshot being sent are lost.
       ``fl_lrst`` holds the receiver at the top with its read pointer at 0 and no pops. The link runs
       again once both ends are out of reset, from the first dwell after the sweep is started again.
   * - Ring handshake
     - The lane side drops ``ack``. A request that is still high is performed again after the reset,
       which is safe because all accesses are idempotent. The ring node refuses new packets while it
       sees the lane reset.
   * - Top
     - Histograms and the other partitions are not affected.

A ``ctl_clk`` reset:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing or state
     - Effect
   * - Bin engines
     - Reset. An update in flight is lost, and the SRAM contents are kept. A clear walk in progress
       stops with its histograms partly cleared, and ``HSTAT`` reads 0.
   * - Flush receivers and links
     - Read pointers go to 0 and nothing is popped. Through ``fl_crst`` each partition drops the
       words in its FIFO and the snapshot being sent, and starts again with its next dwell.
   * - Top ring node
     - Its ``ctl_clk`` side is reset. The node refuses top packets while it sees the reset and still
       forwards packets for the partitions. A request still high is performed again after the reset.
   * - Partitions
     - Lane domains, sweeps and drift carry on.

A ring reset:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing or state
     - Effect
   * - Ring nodes
     - The ring side of all nine nodes is reset. Bytes on the ring are lost, ``req`` falls, and the
       read-data register is cleared, so a fetch is refused until the next read. The host takes every
       packet that is on the ring from ``ring_rst_n`` falling to four ``ring_clk`` cycles after it
       rises as lost, because it can still come back cut short, or with its frame bit and acknowledge
       set but its later bytes cleared.
   * - Far sides
     - An access in flight is performed at most once. No register in a lane or ``ctl_clk`` domain
       changes.

In all three cases no port takes a transfer while the logic behind it is in reset. The ring node
refuses packets once its synchronizer shows the far reset, the flush link is held at both ends, and
the PHY must keep ``phy_vld`` low while the lane domain is in reset (see `PHY black-box view`_).

Lane reset in a rate switch
---------------------------

A rate switch stops ``clk_lane`` between its legs. The old leg's enable falls two of its cycles after
the sequencer enters SWITCH, with the old leg's last edge, and the new leg's enable rises two edges of
the new leg later, so the clock stands for two to three cycles of the new leg. The lane logic takes a
reset on the third edge of ``clk_lane`` after ``lane_rst_n`` falls, and a leg synchronizer closes its
leg on that leg's third edge. A lane reset that meets fewer than three edges before the clock stops
therefore leaves the lane logic out of reset while the clock stands, and the logic takes the reset
only when the clock returns after the release, for two to four cycles.

This is the case for a reset that begins in the old leg's last cycle or in the gap before the new
leg's enable rises, a window longer than one cycle of each leg (2.1 ns). A reset in the old leg's
second-last cycle also leaves the logic out of reset if an edge of the new leg comes between it and
the old leg's last edge. That is always so in a change to the high rate, whose window is therefore at
least 3.6 ns. A reset that begins earlier, or after the new leg's enable has risen, is taken while a leg
runs, as in mid-run, and the clock then stops with the logic in reset.

While the clock stands with the logic out of reset, every lane output keeps the value that it had
when the old leg closed. ``dq_vld``, ``st_perr`` and ``cu_vld`` are low, because the switch follows
the drain and holds code updates. ``st_rate`` shows the old rate and ``cu_rate`` the rate other than
the request, and ``cu_shoff``, ``st_busy`` and ``st_hold`` keep their values. After the release the
leg that the switch selected opens about seven of its cycles later, and the lane logic takes the
reset. From 20 ns after the release every lane output shows its reset value, as after any lane
reset. If the new leg is the low one, the mux then closes it and opens the high leg, so the
partition restarts at the high rate in every case.

What follows comes from the rate sequencer's row in the table above, because ``rate_hi`` still asks
for the new rate:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change cut by the reset
     - What follows
   * - To the high rate
     - Nothing more. ``cu_rate`` shows the requested rate once the logic has taken the reset, the PHY
       resumes, and no code update is sent.
   * - To the low rate
     - A normal change. The sequencer waits for ``phy_halted``, which the PHY still holds, drains,
       switches to the low leg and sends all 152 low-rate codes, now at their reset value of 64,
       before ``cu_rate`` shows the low rate.

Nothing is in flight in the gap, because a switch follows a drain, so no sample is lost. The flush
link drops the words in its FIFO as after any lane reset, and the receiver at the top reads none of
the words left in FIFO storage again. To make sure that the top sees the short reset of the lane
logic, ``fl_lrst`` stays high for 8 lane cycles after the lane reset ends, which is at least 5.7 ns,
or six ``ctl_clk`` cycles.

Minimum reset lengths
---------------------

A reset must stay asserted until all synchronizers that watch it, or a level derived from it, have
seen it, and until the handshakes that it cuts have settled. We count a synchronizer as its stages
plus one period of its clock for the arrival phase, and the reset synchronizer as three cycles to
assert plus the cycle in which the logic takes the reset. The slow clock of a partition is the low
leg, 1428 ps.

Lane reset, per chain:

=================================================================== ======= ====== =======
Step                                                                Clock   Cycles Time
=================================================================== ======= ====== =======
Leg reset synchronizer asserts and the leg enable clears            1428 ps 3 + 1  5.7 ns
Lane reset synchronizer asserts, the logic and ``fl_lrst`` take it  1428 ps 3 + 1  5.7 ns
The top's ``fl_lrst`` synchronizer                                  952 ps  2 + 1  2.9 ns
The ring node's synchronizer of the far reset                       4000 ps 2 + 1  12.0 ns
=================================================================== ======= ====== =======

The leg chain runs alone and takes 5.7 ns. The flush chain takes 5.7 + 2.9 = 8.6 ns, and the ring
chain 5.7 + 12.0 = 17.7 ns. All four added end to end give 26.3 ns. ``lane_rst_n`` must be low for
at least 40 ns, which covers even that sum with 13.7 ns to spare.

``ctl_clk`` reset, per chain:

=================================================================== ======= ====== =======
Step                                                                Clock   Cycles Time
=================================================================== ======= ====== =======
``ctl_clk`` synchronizer asserts, logic and ``fl_crst`` take it     952 ps  3 + 1  3.8 ns
A partition's ``fl_crst`` synchronizer                              1428 ps 2 + 1  4.3 ns
The partition clears its write pointer                              1428 ps 1      1.4 ns
The top's ``fl_wptr`` synchronizer                                  952 ps  3 + 1  3.8 ns
The top ring node's synchronizer of the far reset                   4000 ps 2 + 1  12.0 ns
=================================================================== ======= ====== =======

The flush round trip takes 3.8 + 4.3 + 1.4 + 3.8 = 13.3 ns, after which the receiver at the top sees
the cleared write pointer, and the ring chain takes 3.8 + 12.0 = 15.8 ns. ``ctl_rst_n`` must be low
for at least 20 ns.

Ring reset:

=================================================================== ======= ====== =======
Step                                                                Clock   Cycles Time
=================================================================== ======= ====== =======
Ring reset synchronizer asserts and ``req`` falls                   4000 ps 3 + 1  16.0 ns
The far side's ``req`` synchronizer, at the slow lane clock         1428 ps 2 + 1  4.3 ns
The far side drops ``ack``                                          1428 ps 1      1.4 ns
The ring side's ``ack`` synchronizer                                4000 ps 2 + 1  12.0 ns
=================================================================== ======= ====== =======

The chain takes 33.7 ns, and 38.0 ns if a partition's lane clock is stopped for up to three
low-rate cycles in a rate switch. It matters because the ring side leaves reset believing ``ack`` is
low, so the far side must have dropped it by then, or the next request would meet an old ``ack`` and
end without being performed. ``ring_rst_n`` must be low for at least 40 ns.

The bench tests each reset alone at these lengths, in mid-traffic and in each cycle of a transfer
between clocks, and all three together, and it makes an access in the first cycle after each reset
ends.


Partition floorplan
===================

The outline is sized from the routed design, because scan, the clock tree, hold repair and timing
repair add 8 to 24% to the synthesized area on this kit. At the RTL freeze the routed partition held
8,049 um\ :sup:`2` of logic cells (fill, decap and well taps not counted), as its sign-off run
recorded. At 62% utilization these need a core of 8,049 / 0.62 = 12,982 um\ :sup:`2`. At 3:2 with
the long side on the PHY, the core is then sqrt(12,982 / 1.5) = 93.03 um high, or 344.6 rows of
0.27 um. The floorplan rounds down to 344 rows (92.88 um) and makes the width 1.5 times that,
139.32 um or 2,580 sites of 0.054 um, which gives a core of 12,940 um\ :sup:`2`. A margin of 1.08 um
(20 sites, 4 rows) on each side brings the die to 141.48 x 95.04 um, or 13,446 um\ :sup:`2`, inside
the specification's outline of 13,500 um\ :sup:`2`. Rounding the rows up instead would give
13,526 um\ :sup:`2`. The floorplan script computes these numbers from the cell area and the
utilization.

The routed partition must keep its logic cells at 61 to 63% of the core. ``make check-util`` holds
the final database to that band, because repair that grows the design would otherwise go unseen.

Pins are on M5 at two tracks (0.096 um) apart.

* The south edge carries the 1,216 sample pins in PHY pin order, each pin's four main bits and then
  its four shadow bits. Channel 0 lies west of the centre and channel 1 east of it. The lane clocks,
  ``lane_rst_n``, ``phy_vld``, ``phy_wperr`` and ``phy_halted`` sit at the centre, and the ``cu_``
  port at the west end. The row takes about 126 um of the 141.5 um edge.
* The north edge carries each ``dq_data`` lane above the column of its source pin, so the data runs
  straight north. ``dq_vld``, ``st_``, ``rate_hi``, ``fl_``, ``ring_`` and the scan ports sit at the
  centre, between the two channels' lanes.

The partition routes on M2 to M6 and M1 carries only cell pins. Supply pins are the M6 straps, which
the M7 straps of the top cross. The lane clock root sits just inside the south edge at the clock pins.


Top floorplan
=============

The eight partitions stand in one row along the PHY, P0 to P3 west and P4 to P7 east of a centre
region, all in R0 and 10 um apart (at most 12 um, because the beachfront of the PHY fixes the row). A
port-buffer strip of about 4 um lies south of the partitions. A 12 um channel north of them carries
the port buffers for ``dq_`` and ``st_`` and the flush and ring wires to the centre.

The centre holds the 24 SRAMs in two rows of 12. Each SRAM is 16.72 x 42 um with its pins on one
long side, so they stand in pairs, mirrored, with their pins facing a 10.8 um logic channel between
them. Bin engines 0 to 3 and their SRAMs are in the west half, 4 to 7 in the east half, and the ring
node, the reset synchronizers and the ``ctl_clk`` root are in the middle.

The outline follows from these sizes. Each partition is 144.2 um wide with its margins, so the row
of eight with its channels is about 1,230 um. Six SRAM pairs of 44.2 um with 2.16 um between them are
276 um, and with their channels the centre is about 300 um. The core is therefore about 1,530 um
wide. Its height is the 4 um strip, the 97.2 um partition and the 12 um channel, about 113 um. The
floorplan script computes all of this from the views it reads.

Signals route on M2 to M7. The power grid may use M8 and M9 for the bumps. The SRAMs alone draw
144 mW in about 0.03 mm\ :sup:`2` (4.8 W/mm\ :sup:`2`, estimate), so the centre gets bumps at 30 um
per rail or closer, M8 and M9 straps of at least 1.6 um, and M5 straps across the M4 rails of each
SRAM.

The grid as built has M5 and M6 straps every 5.4 um, M7 straps of 0.544 um every 5.4 um, and M8
and M9 straps of 1.9 um every 5.8 um, close to the widest the rules allow (2.0 um). M8 and M9 are as
resistive per square as M7 in this kit, so their width counts more than their height in the stack.
The block expects its supply bumps in a checkerboard with 29 um between bumps of one rail in both
directions: VDD bumps in rows at y = 8, 37, 66 and 95 um and VSS bumps 14.5 um away in both
directions. Each sits on the M9 strap of its rail, and the chip's bump map must keep these sites or
closer ones. With 1.6 um straps every 15 um and bumps every 45 um in two rows the centre dropped
almost 10%; the grid above drops under 1%.


Budgets
=======

Output ports
------------

``dq_``, ``st_`` and ``cu_`` must be valid 250 ps before the next lane clock edge at the top's pins,
at both grades. At the high rate and SS, with the setup uncertainty's floor and the 5% derate:

.. math::

   (t_{ins} + t_{cq} + t_{buf,part} + t_{buf,top} + t_{wire}) \times 1.05 \le T_{hi} - 250 - 21.5

which is 353.5 ps at 6.4 Gb/s and 442.5 ps at 5.6 Gb/s, so the sum must stay within 336.7 ps or
421.4 ps. The 250 ps, the floor and the derate are the same at both grades, and only the period
changes. At 5.6 Gb/s with RVT cells, the figures of the design review (300 ps insertion, 90 ps
clock-to-Q, 40 ps and 48 ps port buffers) give 502 ps, 59 ps over. Holding the insertion to 260 ps
still leaves (260 + 178) x 1.05 = 460 ps, 17 ps over. So the output registers, both levels' output
port buffers and the lane trunk are SLVT, and the insertion is held to 260 ps at SS from the top's
clock pin in both legs. The 6.4 Gb/s grade takes 89 ps more out of the same path, so the port
registers and port buffers are upsized, the lane mux takes stronger cells, and the port registers
take an early branch of the tree (`Lane tree`_).

The partition is signed off by itself, so it gets a budget of its own at its pins: the top's 250 ps
plus a split of 31 ps for the top's port buffer and its wire, 281 ps outside at both grades, and its
constraints hold the outputs to 290 ps outside, 9 ps of margin on that budget. The
split is our own, not a limit of this specification. It is set from the top's buffer and wire as
measured at SS with at least 10 ps to spare, and the partition must meet its own budget with a
margin as well. The timing constraints derive the split and give the partition's budget at each
grade (Budgets, Output ports). The split is larger than the top's measured buffer and wire, so the
partition's own check is the stricter one, and flat timing of the top times the whole path.

Sample inputs
-------------

The samples of the PHY are valid from 464 ps after a lane clock edge at the top's pin to 400 ps
after the next edge, at both rates and both grades. At the pins of the partition the port buffer and
wire of the top add about 70 ps to the late edge, so the partition is constrained with 534 ps
(maximum) and 400 ps (minimum, taking no credit for that buffer). Setup needs

.. math::

   464 + t_{in} + t_{su} + 21.5 \le T_{hi} + t_{ins}

which is easy at any insertion at either grade, although 6.4 Gb/s leaves 89 ps less. Hold sets the
window for the clock tree, and the period does not enter it, so the window is the same at both
grades:

.. math::

   t_{ins} + t_{hold} + 8 \le 400 + t_{in,min}

where ``t_in,min`` is the input path through both port buffers at the fast corner. Insertion is
therefore at most 380 ps from pin through mux, in both legs at SS and FF, with a skew of at most 60
ps, and the plan is 260 ps at SS. ``ctl_clk`` skew is also at most 60 ps.

Other interfaces
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Register ring
     - 2.0 ns each way at the top's pins, and the same at a partition's pins, so two nodes' shares
       fill one 4 ns period.
   * - ``rate_hi``, ``lane_rst_n``, ``ctl_rst_n``, ``ring_rst_n``
     - Asynchronous, no hold check. ``rate_hi`` and ``lane_rst_n``, and at a partition's pins every
       asynchronous input, are bounded to the grade's crossing bound (`Speed grades`_), and the
       top's ``ctl_rst_n`` and ``ring_rst_n`` to 700 ps.
   * - Flush read loop at the top
     - The ``ctl_clk`` read pointer register, out to the farthest partition (about 550 um), through
       its read mux (at most 300 ps inside the partition) and back to the capture flop in 952 ps.
       The design review estimated 126 ps of slack with LVT repeaters on M6 and 54 ps short with RVT.
       If placement misses, the read half moves into the north channel above each partition and the
       words are piped to the centre.
   * - ``fl_crst``, ``fl_rptr`` into the partitions' lane domain
     - 700 ps from the top's ``ctl_clk`` register to the partition's first synchronizer stage at
       both grades, since the read pointer steps at most once a ``ctl_clk`` cycle, and the grade's
       crossing bound inside the partition. The top's constraints give 280 ps less to the
       partition's pin, because
       each partition view folds its own lane-tree insertion (260 ps at SS, 275 ps in the low leg)
       into the setup arc of those pins, and a bound without clock latency keeps that credit. Flat
       timing holds the whole path to 700 ps.
   * - ``fl_wptr``, ``fl_lrst``
     - At most 500 ps inside the partition, and the grade's crossing bound (613 ps at 6.4 Gb/s,
       700 ps at 5.6 Gb/s) to the top's first synchronizer stage, since the write pointer can step
       every lane cycle.
   * - ``fl_data`` from the FIFO storage
     - Bounded to 900 ps inside the partition, because a word is read three ``ctl_clk`` cycles after
       its pointer.

Power, cells and latency
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Static IR drop, TT, per rail
     - 3% in all, shared as 0.5% in the partition (3.5 mV at 0.7 V) and 2.5% at the top (17.5 mV),
       with 6 mW per SRAM. The drops of the two levels add.
   * - SLVT share
     - At most 28% of the cells at each level.
   * - Read latency
     - 5 lane cycles at full deskew, against the limit of 6.
   * - Sweep
     - ``4096 * 152 / MON_SLICES`` valid lane cycles from the opening of the first window to the close
       of the last, and the lead once before it.


Monitor slice count
===================

``MON_SLICES`` in ``dsk_pkg`` sets how many slices each partition has. It must divide 152, so the
legal values are 38, 76 and 152. It trades area against sweep time.

================== ====== ==========================================
``MON_SLICES``     Groups Full sweep at ``D = 256`` (lane cycles)
================== ====== ==========================================
38                 4      16,384
76                 2      8,192
152                1      4,096
================== ====== ==========================================

The value is |monitor_slices| at present. It was set from the first synthesis, as the value that
comes nearest the planned 38,000 cells per partition: 47,638 cells at 38 slices, 58,701 at 76 and
83,554 at 152 (slow corner, before scan, tree and repair; see the run record of the first
synthesis in ``runs/``). Each slice costs about 290 cells, and the rest of the partition about
36,600. At |monitor_slices| slices a full sweep takes |sweep_cycles| lane cycles, about 11.7 us at
the high rate.


RTL freeze
==========

The RTL is frozen at commit ``2469c7e``, after the first full pass took both levels to GDS and the
bench passed. Later RTL changes need a reason from a report, a review or a failing test. At the
freeze the routed partition has a core of 142.02 x 95.04 um (die 144.18 x 97.2 um), 8,049 um2 of
cells and 60.0% utilization, as its sign-off run recorded.


PHY black-box view
==================

The block expects the following of the PHY, and the PHY model of the bench behaves this way.

* Both lane clocks run at all times from one source, and the output timing of the PHY on the sample
  bus is as given in `Budgets`_ at both rates.
* ``phy_vld`` marks the cycles in which the earliest pin carries valid data, and the later pins are
  driven for two more cycles. ``phy_wperr[c]`` is the write-data parity flag of channel ``c``, a
  level with the same timing. It is low while the PHY is halted.
* The PHY takes ``rate_hi`` through a synchronizer of its own of at most 3 lane cycles. On a rate
  request it delivers all outstanding samples, stops, and raises ``phy_halted``, which has the same
  timing as ``phy_vld``.
* While halted, it counts the consecutive cycles of the low-rate lane clock in which ``cu_rate``
  equals its request, and a move of its request starts the count again. Once it has counted 8
  (11.4 ns at 5.6 Gb/s, 10.0 ns at 6.4 Gb/s), it lowers ``phy_halted`` within 64 lane cycles and
  resumes at that rate, even if
  its request has moved again meanwhile, and it then halts again for the new request. So a request
  that is withdrawn before the change starts lets it resume at the old rate.
* A PHY whose request moves before it has counted 8 cycles keeps ``phy_halted`` high and waits on.
* After a lane reset ``cu_rate`` shows the high rate, and a PHY halted for the low rate keeps
  ``phy_halted`` high.
* ``phy_vld`` stays low while ``lane_rst_n`` is low and for 20 ns after it rises.
* The offset latency ``P`` is the number of lane cycles from the first cycle in which ``cu_shoff``
  shows a new offset at the port to the first cycle in which the earliest pin's shadow sample at the
  port was taken at it. ``P`` is a parameter of the PHY, the same for all pins, at most 13, and the
  ``LEAD`` register is programmed to ``P + 2``. Offsets 0 to 15 place the shadow sampler from
  earliest to latest, symmetric about the main sampler, so that offsets ``k`` and ``15 - k`` are
  equally far from it.
* The code-update port accepts one update per lane cycle, for any pin in any order, including the
  same pin in consecutive cycles. An update takes effect at once, and a code one higher moves the
  pin's main and shadow samplers one step later. Updates sent during a rate change are the new
  rate's codes, and they are in place when the PHY resumes.
