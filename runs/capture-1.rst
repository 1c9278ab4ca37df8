Scan capture mode, first timing and closure (capture-1)
=======================================================

Release 1.1 adds the mode ``scan_capture`` at both levels: ``test_mode`` high, ``scan_en`` low and
one ``scan_clk`` pulse, so that every flip-flop takes its functional input. Every domain then runs
on ``scan_clk`` through its test mux, and the crossings that the functional modes bound without
hold become paths inside one clock. We wrote ``constraints/LEVEL/scan_capture.sdc`` for both levels
and timed the release 1.0 layout (the closing run of commit ``0795bef``) with them before changing
anything, with the router's timer on its own extraction.

Failing paths on the release 1.0 layout
---------------------------------------

Setup had more than 5.8 ns of slack at both levels. Hold failed in three classes.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Class
     - Level
     - Endpoints
     - Worst hold (ps)
   * - Ring node's held address, data and request into the lane side (``u_ring_node.u_port`` to
       ``u_ring_node.u_far``)
     - partition
     - 34
     - -115.0 at FF
   * - Lane legs' enable synchronizers (``u_enable_lo.stage_q[1]`` to ``u_enable_hi``)
     - partition
     - 1
     - -96.3 at FF
   * - Flush read pointer into the partitions' synchronizers (``u_rxN.fl_rptr`` to
       ``u_partN/fl_rptr``)
     - top
     - 32
     - -309 at FF, -671.5 at SS (flat)

The first two are the depth of the trees behind each test mux: at SS the ring tree is about 20 ps
deep against 230 for the lane tree, and each enable synchronizer sits on its leg's clock ahead of
the gate. The third has a different cause. The top's ``scan_clk`` runs from its pin at the middle of
the north edge to the eight partitions and the two test muxes, some 700 um each way. The functional
modes hold it low, so the clock tree step left it out, and placement's repair buffered it as data,
in a chain of 13 slew buffers that reached ``u_part7/scan_clk`` 850 ps after the controller's test
mux at SS::

    flat scan_capture SS min: -671.5 ps, u_rx7.fl_rptr[3]$_SDFFE_PP0P_/QN -> u_part7/u_flush_tx.u_rptr_sync.stage_q[3]$_SDFF_PP0_/D
    flat scan_capture FF min: -322.1 ps, u_rx7.fl_rptr[3]$_SDFFE_PP0P_/QN -> u_part7/u_flush_tx.u_rptr_sync.stage_q[3]$_SDFF_PP0_/D

Hold buffers on these paths would have slowed the functional paths that share them: the flush read
loop (300 ps for the partition's share), the flush link reset (420 ps, 50 ps of slack in release
1.0) and the flush pointers into the receivers (700 ps, 72 ps of slack).

Fixes, at the cause
-------------------

* Top: the 26 data buffers on ``scan_clk`` are removed after the functional trees are built, and
  ``scan_clk`` gets a tree of its own to the partitions' pins and the test muxes (``flow/cts.tcl``).
* Top: a repair step at FF in capture (``flow/dsk_top/scan_balance.tcl``) puts buffers on the scan
  clock alone, ahead of each partition's pin, until that partition's flush outputs meet hold at the
  receivers by 30 ps while its inputs keep 45. It does the same ahead of each copy of the ring's
  test mux for the ring node's handshake.
* Partition: at the first ECO round in capture, buffers ahead of every copy of the ring's test mux
  bring the ring's registers to the lane's mean arrival at FF. Each remaining miss (the enable
  synchronizer, the read pointer's synchronizer, the ring crossings by a few ps in both directions)
  gets its delay at its own D pin.
* Budgets: the tester applies inputs 2 ns after the edge and strobes outputs 2 ns before the next,
  both sides. At the partition the flush and ring ports take the arrivals that the top's balance
  gives them.

Runs that failed on the way
---------------------------

All on the same synthesis and placement, each a layout run of both levels at ``THREADS=8`` (7
minutes), judged with ``flow/report.tcl`` at SS and FF.

* Output hold counted from the capture edge (``-min 0``) drew 8,605 hold buffers at the top onto the
  ``dq_`` outputs, and ``func_hi`` lost 130 ps. The tester strobes before the edge, so the outputs'
  hold side is counted from that strobe (``-min 2000``).
* Capture hold repair before routing at the partition put 1,200 buffers beside the ``dq_`` port
  registers and cost their paths 3.5 ps. The partition repairs capture only on the routed database.
* The top's repair, with the partitions 15 to 35 ps early at FF, put 16 hold buffers on each flush
  pointer into the receivers, and those paths missed their 700 ps bound by 46 ps. This led to the
  balance step.
* The ring's delay in front of the original test mux alone left the tree builder's three copies
  undelayed, and the ring crossings kept their 115 ps miss.
* The repair buffered the partition's whole read pointer net, and the flush read mux missed its
  300 ps bound by 210 ps. The pointer's delay now goes at its synchronizer's D pins.
* The repair's own padding of endpoints that meet hold narrowly added 292 buffers in the
  partition's capture round. That round now runs with a margin just under 0, after its own 10 ps
  at the D pins.

Result
------

The closing run of this release gives the capture figures at both levels, and flat across them,
and the run record of the release states them (release-2). The partition's setup margin, +0.9 ps
at release 1.0, moved by about 1 ps either way between these layout runs, because every ECO round
that adds buffers beside the ``dq_`` port registers reroutes their neighbours. It is listed with the
release's figures.
