=========================================
Read deskew and margin monitor interfaces
=========================================

This document gives what is seen at the ports and registers of ``dsk_part`` and ``dsk_top``. The
behaviour behind them is in the specification. Timing is referenced to the clock pin of the level in
question, in ps unless stated otherwise, and "lane" means the partition's lane clock at the rate in
use (714 ps high, 1428 ps low).


Partition ports
===============

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Width
     - Dir
     - Clock
     - Timing at the partition's pins
   * - ``lclk_hi``
     - 1
     - in
     - clock
     - 714 ps, from the PHY, high for 40% to 60% of every period at the top's pins. Insertion to
       every lane flop at most 380 ps, skew at most 60 ps.
   * - ``lclk_lo``
     - 1
     - in
     - clock
     - 1428 ps, same source and same limits as ``lclk_hi``.
   * - ``lane_rst_n``
     - 1
     - in
     - async
     - Low asserts the lane reset. Low for at least 40 ns. Bounded to 700 ps, no hold check.
   * - ``phy_main``
     - 608
     - in
     - lane
     - Valid from 534 ps after the edge to 400 ps after the next edge (464 ps and 400 ps at the
       top's pins), both rates. Bit ``4 * pin + ui``.
   * - ``phy_shdw``
     - 608
     - in
     - lane
     - As ``phy_main``.
   * - ``phy_vld``
     - 1
     - in
     - lane
     - As ``phy_main``. High in the cycles in which the earliest pin carries valid data.
   * - ``phy_wperr``
     - 2
     - in
     - lane
     - As ``phy_main``. Bit ``c`` is channel ``c``'s write-data parity error, a level.
   * - ``phy_halted``
     - 1
     - in
     - lane
     - As ``phy_main``. High from the PHY's halt for a rate request until it resumes.
   * - ``cu_vld``
     - 1
     - out
     - lane
     - 320 ps outside the pin (250 ps outside the top's pin). High for one update.
   * - ``cu_pin``
     - 8
     - out
     - lane
     - As ``cu_vld``. Pin 0 to 151, valid with ``cu_vld``.
   * - ``cu_code``
     - 7
     - out
     - lane
     - As ``cu_vld``. Delay code, valid with ``cu_vld``.
   * - ``cu_shoff``
     - 4
     - out
     - lane
     - As ``cu_vld``. Current shadow offset, a level. Reset value 0.
   * - ``cu_rate``
     - 1
     - out
     - lane
     - As ``cu_vld``. Rate in use, 1 for high. Reset value 1. From SWITCH to DONE of a rate change it
       shows the rate other than the request.

The sample pins are in PHY pin order, each pin's four main bits followed by its four shadow bits,
channel 0 west and channel 1 east of the centre. The clocks, ``lane_rst_n``, ``phy_vld``,
``phy_wperr`` and ``phy_halted`` are at the centre of the edge and ``cu_`` is at the west end.

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Width
     - Dir
     - Clock
     - Timing at the partition's pins
   * - ``dq_data``
     - 576
     - out
     - lane
     - 320 ps outside. Bit ``(72c + lane) * 4 + ui``, lanes 0 to 71 of channel ``c``.
   * - ``dq_vld``
     - 1
     - out
     - lane
     - 320 ps outside. ``phy_vld`` delayed by five lane cycles.
   * - ``st_rate``
     - 1
     - out
     - lane
     - 320 ps outside. Rate in use, equal to ``cu_rate`` outside a rate change.
   * - ``st_perr``
     - 4
     - out
     - lane
     - 320 ps outside. Bit ``2c + d`` flags a parity error on DPAR lane ``72 + d`` of channel ``c``
       in this ``dq_`` word. Low while ``dq_vld`` is low.
   * - ``st_hold``
     - 2
     - out
     - lane
     - 320 ps outside. Bit ``c`` is high while channel ``c``'s code updates are held. No update of
       channel ``c`` appears on ``cu_`` in a cycle in which ``st_hold[c]`` is high.
   * - ``st_busy``
     - 1
     - out
     - lane
     - 320 ps outside. High during a full sweep.
   * - ``rate_hi``
     - 1
     - in
     - async
     - Rate request, 1 for high. Bounded to 700 ps, no hold check. The controller holds each level
       for at least 3 cycles of the high-rate lane clock, also while a change is under way.
   * - ``fl_data``
     - 24
     - out
     - lane
     - FIFO word selected by ``fl_rptr``. At most 300 ps from ``fl_rptr`` and 900 ps from the lane
       clock, inside the partition.
   * - ``fl_wptr``
     - 4
     - out
     - lane
     - Gray write pointer. At most 500 ps inside the partition, 700 ps to the top's first stage.
   * - ``fl_lrst``
     - 1
     - out
     - lane
     - High while the lane logic is in reset and for 8 lane cycles after. Bounded as ``fl_wptr``.
   * - ``fl_rptr``
     - 4
     - in
     - ``ctl_clk``
     - Gray read pointer from the top. Synchronized, and also selects ``fl_data`` directly.
   * - ``fl_crst``
     - 1
     - in
     - ``ctl_clk``
     - High while the top's ``ctl_clk`` logic is in reset. Synchronized.
   * - ``ring_clk``
     - 1
     - in
     - clock
     - 4000 ps.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Low asserts the ring reset. Low for at least 40 ns. Bounded to 700 ps.
   * - ``ring_din``
     - 8
     - in
     - ``ring_clk``
     - 2.0 ns outside.
   * - ``ring_din_frm``
     - 1
     - in
     - ``ring_clk``
     - 2.0 ns outside. High with the first byte of a packet.
   * - ``ring_dout``
     - 8
     - out
     - ``ring_clk``
     - 2.0 ns outside.
   * - ``ring_dout_frm``
     - 1
     - out
     - ``ring_clk``
     - 2.0 ns outside.
   * - ``scan_clk``
     - 1
     - in
     - clock
     - 10,000 ps, ``scan_shift`` and ``scan_capture`` only.
   * - ``scan_en``
     - 1
     - in
     - static
     - High to shift.
   * - ``test_mode``
     - 1
     - in
     - static
     - High in test. Selects ``scan_clk`` at every clock root and bypasses the reset synchronizers.
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - 5 ns outside.
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - 5 ns outside. Tied to 0 until the chains are stitched after placement.

Each ``dq_data`` lane sits above the column of its source pin. ``dq_vld``, ``st_``, ``rate_hi``,
``fl_``, ``ring_`` and the scan ports are at the centre of the edge. All pins are on M5.


Top ports
=========

Each partition's ports keep their names at the top with the suffix ``_pN`` for ``N`` from 0 to 7,
for example ``phy_main_p3[607:0]``. The top's own ports are below. Per-partition ports lie on the
top's edge next to the partition's own pin, south or north as in the partition, so the eight sets
appear in partition order along both long edges. The shared ports are at the centre of the north
edge.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Timing at the top's pins
   * - ``lclk_hi_pN``, ``lclk_lo_pN``
     - 1
     - in
     - clock
     - 714 ps and 1428 ps, each high for 40% to 60% of every period, jitter included. Insertion
       from this pin at most 380 ps, planned 260 ps at SS.
   * - ``lane_rst_n_pN``
     - 1
     - in
     - async
     - Low for at least 40 ns.
   * - ``phy_main_pN``, ``phy_shdw_pN``
     - 608
     - in
     - lane
     - Valid from 464 ps after the edge to 400 ps after the next edge, both rates.
   * - ``phy_vld_pN``, ``phy_halted_pN``
     - 1
     - in
     - lane
     - As ``phy_main_pN``.
   * - ``phy_wperr_pN``
     - 2
     - in
     - lane
     - As ``phy_main_pN``.
   * - ``cu_vld_pN``, ``cu_rate_pN``
     - 1
     - out
     - lane
     - 250 ps outside.
   * - ``cu_pin_pN``
     - 8
     - out
     - lane
     - 250 ps outside.
   * - ``cu_code_pN``
     - 7
     - out
     - lane
     - 250 ps outside.
   * - ``cu_shoff_pN``
     - 4
     - out
     - lane
     - 250 ps outside.
   * - ``dq_data_pN``
     - 576
     - out
     - lane
     - 250 ps outside.
   * - ``dq_vld_pN``, ``st_rate_pN``, ``st_busy_pN``
     - 1
     - out
     - lane
     - 250 ps outside.
   * - ``st_perr_pN``
     - 4
     - out
     - lane
     - 250 ps outside.
   * - ``st_hold_pN``
     - 2
     - out
     - lane
     - 250 ps outside.
   * - ``rate_hi_pN``
     - 1
     - in
     - async
     - Bounded to 700 ps. Each level held for at least 3 cycles of the high-rate lane clock.
   * - ``scan_in_pN``, ``scan_out_pN``
     - 16
     - in, out
     - ``scan_clk``
     - 5 ns outside.
   * - ``ctl_clk``
     - 1
     - in
     - clock
     - 952 ps. Skew at most 60 ps.
   * - ``ctl_rst_n``
     - 1
     - in
     - async
     - Low asserts the ``ctl_clk`` reset. Low for at least 20 ns.
   * - ``ring_clk``
     - 1
     - in
     - clock
     - 4000 ps.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Low for at least 40 ns.
   * - ``ring_din``, ``ring_dout``
     - 8
     - in, out
     - ``ring_clk``
     - 2.0 ns outside.
   * - ``ring_din_frm``, ``ring_dout_frm``
     - 1
     - in, out
     - ``ring_clk``
     - 2.0 ns outside.
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - 1
     - in
     - clock, static
     - As at the partition.
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - ``scan_clk``
     - The top's own chains, 5 ns outside. Tied to 0 until stitched.

The flush link (``fl_``) and the partitions' ring ports are internal to the top. Every switching
data port has a port buffer at each level; inside a partition the PHY sample inputs meet a hold
buffer or a BUFx2 port buffer at the pin (release 1.3).


Register ring
=============

Packet
------

A packet has five bytes. ``ring_din_frm`` is high with byte 0 and low with the other four. Packets
may follow each other without a gap, and bytes with the frame bit low outside a packet pass every
node unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Byte
     - Bits
     - Field
   * - 0
     - [7:4]
     - Position. 0 is the top node, 1 to 8 are partitions 0 to 7.
   * - 0
     - [3:2]
     - Operation: 0 none, 1 write, 2 read, 3 fetch.
   * - 0
     - [1]
     - Acknowledge. The host sends 0, and the target node sets it when it takes the operation.
   * - 0
     - [0]
     - 0.
   * - 1
     - [7:0]
     - Address bits 15 to 8.
   * - 2
     - [7:0]
     - Address bits 7 to 0.
   * - 3
     - [7:0]
     - Data bits 15 to 8.
   * - 4
     - [7:0]
     - Data bits 7 to 0.

A node that sees position 0 is the target and forwards position 15. A node that sees 1 to 14 forwards
the position less one, and 15 passes unchanged. A packet with position 9 to 14 therefore reaches no
node. Each node adds one ``ring_clk`` cycle, so a byte leaves ``ring_dout`` nine cycles after it
enters ``ring_din``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Operation
     - Taken (acknowledge set)
     - Refused (acknowledge clear)
   * - None
     - Never.
     - Always. Nothing is done, and the packet passes with the acknowledge clear.
   * - Write
     - The node was idle and its far side out of reset. The write is performed once in the far
       domain.
     - The node was busy or its far side in reset. Nothing is done.
   * - Read
     - As for a write. The read starts, and its result goes to the node's read-data register.
     - As for a write.
   * - Fetch
     - The last read has completed and nothing is pending. Bytes 3 and 4 are replaced by the read
       data. Bytes 1 and 2 are ignored.
     - The bytes pass unchanged.

A node is busy from the packet that it takes until its handshake has completed. The read-data
register keeps its value until the next read is taken, so a fetch can be repeated. For example, to
read ``SKEW_HI[5]`` of partition 2 the host sends a read with position 3 and address 0x0105 and
checks the acknowledge bit in the returning byte 0. It then sends fetches with position 3 until one
returns with the acknowledge set, and takes the value from bytes 3 and 4.

Partition register map
----------------------

Addresses and data are 16 bits. Unmapped addresses read 0 and ignore writes, and unlisted bits read
0. A lane reset sets every register to its reset value, and a ring reset alone changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 13 8 37 10 18

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Notes
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``sweep_run``, [1] ``drift_en``
     - 0
     -
   * - 0x0001
     - ``DWELL``
     - RW
     - [9:0] window length in valid cycles
     - 256
     - A value below 256 in [9:0] stores 256.
   * - 0x0002
     - ``LEAD``
     - RW
     - [3:0] offset lead in lane cycles
     - 0
     - Set to the PHY's offset latency plus 2. Values 0 and 1 act as 2.
   * - 0x0003
     - ``DRIFT_K``
     - RW
     - [2:0] ``k``
     - 0
     -
   * - 0x0004
     - ``DRIFT_THR``
     - RW
     - [11:0] threshold
     - 0
     -
   * - 0x0005
     - ``REPAIR0``
     - RW
     - Channel 0. [6:0] pin a, [7] a marked, [14:8] pin b, [15] b marked
     - 0
     - Pin numbers within the channel. A pin above 75 marks nothing, and one pin given twice
       counts once.
   * - 0x0006
     - ``REPAIR1``
     - RW
     - Channel 1, as ``REPAIR0``
     - 0
     -
   * - 0x0007
     - ``STATUS``
     - RO, bit 4 W1C
     - [0] rate in use, [1] ``st_busy``, [3:2] ``st_hold``, [4] flush overrun, [8:5] offset and
       [10:9] group of the open window, or of the window that follows while none is open, [11] rate
       change under way
     - 0x0001
     - Bit 4 is sticky and cleared by writing 1.
   * - 0x0100 + p
     - ``SKEW_HI[p]``
     - RW
     - [3:0] skew in UI at the high rate
     - 0
     - p from 0 to 151. Values 9 to 15 act as 8.
   * - 0x0200 + p
     - ``SKEW_LO[p]``
     - RW
     - [3:0] skew in UI at the low rate
     - 0
     - As ``SKEW_HI``.
   * - 0x0300 + p
     - ``CODE_HI[p]``
     - RW
     - [6:0] delay code at the high rate
     - 64
     - Reads the code in use, drift steps included. A write while the high rate is in use queues an
       update of pin p.
   * - 0x0400 + p
     - ``CODE_LO[p]``
     - RW
     - [6:0] delay code at the low rate
     - 64
     - As ``CODE_HI`` for the low rate.

Top register map
----------------

The top node is position 0. Its far side is the ``ctl_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``HCLEAR``
     - W
     - A 1 in bit ``n`` clears partition ``n``'s histograms, all 256 words of its three SRAMs, one word
       of each per cycle. Reads 0. A 1 for a partition whose clear is busy is ignored.
   * - 0x0001
     - ``HSTAT``
     - RO
     - [7:0] clear busy, one bit per partition. Reset 0.
   * - 0x8000 + part * 0x1000 + pin * 16 + offset
     - ``HBIN``
     - RW
     - [15:0] count of one bin. A write sets the count, so 0 clears it. Pins 152 and above read 0 and
       ignore writes.

Other addresses read 0 and ignore writes. The histogram SRAMs have no reset. Their contents are
unknown after power-up until they are cleared.

Flush word
==========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [23:16]
     - pin
     - Pin within the partition, 0 to 151.
   * - [15:12]
     - offset
     - Shadow offset of the window, 0 to 15.
   * - [11:0]
     - count
     - Mismatches counted in the window, at most 4092 because a window has at most 1023 valid cycles.

The bin engine adds the count to the bin (pin, offset) of its partition and saturates at 65535.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two updates to one histogram word
     - Both counts are added, in the engine's order. The second either reads the word after the
       first has been written, or takes the first's word by forwarding from S2, or waits one cycle if
       it would read in the cycle of that write. No count is lost. A word holds four offsets of one
       pin, so flush words meet on a word only across windows, at least ``MON_SLICES`` words apart.
       Ring operations can meet them directly.
   * - A ring read or ``HBIN`` write against a flush update on one SRAM
     - The order is free and is set by the engine's arbiter, which lets a flush word go first unless
       the ring operation has waited four cycles. Each operation sees the bin as left by every
       operation ahead of it. A read returns that value, and a write replaces it, so an update that
       follows a write adds to the written value.
   * - The flush FIFO full
     - The partition stops writing, nothing is lost, and the words wait. Fullness is judged with the
       synchronized read pointer, so it can last up to three lane cycles after a pop. If a new
       snapshot is ready before the previous one is fully written, the rest of the previous one is
       dropped and ``STATUS.overrun`` is set.
   * - The flush FIFO empty
     - The top pops nothing. A word written in one lane cycle can be popped once its pointer has
       crossed the top's three synchronizer stages. No word is read twice.
   * - Drift steps against a rate change's code reload
     - No step is taken while the sequencer is away from IDLE. A walk under way when it leaves is
       abandoned, and steps in flight are dropped. Steps taken before stay in the old rate's table.
       Updates that were still pending are held and then replaced by the reload, which sends the new
       rate's 152 codes. So no old-rate code reaches the PHY after the change has started, and the
       old rate's steps go out at the next change back. A pin may be sent twice in the reload, each
       time with the new rate's code.
   * - A ring configuration write against its lane-domain use
     - The far side performs the write in one lane cycle, so the register changes between two lane
       cycles. The aligner uses a new skew from the cycle after the write, and the lane shifts use a
       new repair map from the second cycle after it. Data already in the pipeline is not re-timed, so
       changing a pin's skew from ``s`` to ``s'`` repeats or skips ``|s' - s|`` UI of that pin once.
       Skews and the repair map are written while traffic is stopped, or the words around the change
       are discarded. ``DWELL`` and ``LEAD`` take effect at once until the open window has sent its
       next offset, and after that from the next window. A window open at the change therefore has
       a length between the old and new values and counts only samples taken at its offset.
   * - A rate request that returns to the rate in use
     - In WAIT_HALT or DRAIN the change ends there without touching the clocks. From SWITCH on the
       change runs through, ``cu_rate`` shows the rate other than the request, and the sequencer
       then changes back. The PHY stays halted until the change back is done. This holds for a
       request that moves any number of times, each level held for at least 3 high-rate cycles.
   * - A rate request while ``phy_halted`` is still high from the previous change
     - If ``cu_rate`` had equalled the request for 4 cycles with ``phy_halted`` high, the PHY may be
       about to resume. The sequencer then waits in WAIT_HALT until ``phy_halted`` has been low and
       rises again, or for 96 lane cycles if it stays high.
   * - A code write during a rate change
     - The write is stored in the table it addresses. It queues an update only if that table belongs
       to the rate in use at the write, which changes at RELOAD. A write to the old rate before
       RELOAD is kept for the next change back. A write to the new rate before RELOAD goes out with
       the reload, and one during RELOAD is sent before DONE. Every code of the new rate that was
       written before DONE is in the PHY when ``cu_rate`` changes.
   * - A lane reset while a rate switch has stopped the lane clock
     - The lane outputs keep the values that the old leg left until the clock returns after the
       release, and they show their reset values from 20 ns after it. The partition restarts at the
       high rate. A change to the high rate is then complete and sends no code update. A change to
       the low rate is made again from the start and sends all 152 low-rate codes at 64. The words in
       the flush FIFO are dropped, and none of those left in its storage is read again.
   * - A ring code write and a drift step on one pin in one lane cycle
     - The ring write wins, and the step is lost. The next sweep of the group decides again.
   * - ``HCLEAR`` against flush words
     - The walk starts when the engine's pipeline is empty, so every update that entered the engine
       before it is cleared. Flush words wait during the 256-cycle walk and are then added to the
       cleared bins. A walk in the middle of a sweep can hold the FIFO long enough for the next
       snapshot to overrun, so histograms are cleared with the sweep stopped.
   * - A ring ``HBIN`` access during a clear walk
     - It waits until the walk ends, then goes ahead of the waiting flush words.
   * - A fetch before a read completes
     - The fetch is refused with the acknowledge clear and its bytes unchanged. The host sends it
       again. The read-data register still holds the previous read's result, which no fetch returns
       while a read is pending.
   * - A packet to a node that is busy
     - Refused with the acknowledge clear. The host sends it again.
   * - A packet against a reset of the node's far side
     - Refused once the node's synchronizer shows the far reset. A packet taken just before is
       performed either before the reset, which then undoes it, or after the reset. After any lane or
       ``ctl_clk`` reset software writes the registers again, as it must anyway because the reset
       restores every register's reset value.
   * - Setting and clearing ``STATUS.overrun`` in one cycle
     - The set wins.
   * - ``CTRL.sweep_run`` cleared during a window
     - The window completes and is flushed, then the sweep stops. If a rate change or a gap in the
       traffic discards that window, it is not repeated and the sweep stops.
   * - ``CTRL.sweep_run`` set during a rate change
     - The sweep starts when the rate sequencer is back in IDLE.
