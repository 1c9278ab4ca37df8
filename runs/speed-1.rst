Where the 6.4 Gb/s grade fails on release 1.2 (speed-1)
=======================================================

We timed release 1.2's routed databases (the closing run of ``cd8523e``) at 6.4 Gb/s before
changing any layout script. The constraints of commit ``f8dd8df`` take the lane periods from the
grade (625 and 1250 ps), and ``signoff run signoff/LEVEL.toml --only design,bench,slack`` at the
default grade of 6400 read both levels with fresh extraction, every mode at SS and FF. The classes
below come from ``flow/slack_classes.py`` on those runs (``build/speed1/dsk_part`` and
``build/speed1/dsk_top``), which wrote the two tables under ``runs/speed/``.

Bench at 625 ps
---------------

The bench as released passes at 625 ps: the bench check's 33 of 33 items at the top, and the partition through the
level above (``bench_read_latency_cycles`` 5, ``bench_sweep_cycles`` 16,384, 38 slices). This is
the first run of the flush link, the ring handshakes and the rate switches at the new ratio of the
lane clock to ``ctl_clk`` (1.52 against 1.33 at 5.6 Gb/s). Nothing failed, so no design change is
owed to the bench.

Failing endpoints
-----------------

.. list-table:: Failing endpoints at 6.4 Gb/s on release 1.2, worst per class (ps)
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst
     - Worst path
   * - ``dsk_part``
     - Output ports ``dq_``, ``st_``, ``cu_`` (func_hi SS)
     - 606
     - -68.2
     - ``u_dqout.dq_data[80]`` to ``dq_data[80]``
   * - ``dsk_part``
     - Register paths, ``u_align`` from ``u_rate_seq``
     - 336
     - -44.4
     - ``rate_cur`` into the aligners' select
   * - ``dsk_part``
     - Register paths, lane reset into ``u_flush_tx.u_rptr_sync``
     - 3
     - -58.9
     - ``u_lane_rst.rst_q[1]`` to ``stage_q[2]`` behind capture hold cells
   * - ``dsk_part``
     - Register paths, ring node into ``u_cfg`` and ``u_drift`` read data
     - 11
     - -48.6
     - ``u_ring_node.u_far.lb_addr[1]`` to ``u_cfg.lb_rdata[3]``
   * - ``dsk_part``
     - Register paths, all others (``u_monitor``, ``u_drift``, ``u_dqout``, ``u_sweep``, ``u_cfg``)
     - 75
     - -37.4
     - ``u_drift.port_pin[2]`` to ``u_drift.port_code[5]``
   * - ``dsk_top``
     - Output ports, every group (func_hi SS)
     - 4,848
     - -43.4
     - ``u_part5/dq_data[78]`` to ``dq_data_p5[78]``
   * - ``dsk_top``
     - Bounded crossings into the partitions (``fl_crst``, ``fl_rptr``)
     - 4
     - -30.9
     - ``u_ctl_rst_sync.rst_q[1]`` to ``u_part7/fl_crst`` against 333 ps
   * - ``dsk_top``
     - Minimum period of the partitions' view
     - 8
     - -1.4
     - ``u_partN/lclk_hi``, from the partition's own register paths

Nothing fails in ``func_lo``, in either scan mode, or at FF. Hold does not depend on the period, so
it reads as in release 1.2 (partition +0.53 ps in capture at FF, top +8.0).

.. list-table:: Classes that pass, worst at SS in func_hi (ps)
   :header-rows: 1

   * - Level
     - Class
     - Worst slack
   * - ``dsk_part``
     - Clock gate enables (``u_drift.u_pending_icg`` from ``u_rate_seq.reload_req``)
     - +35.2
   * - ``dsk_part``
     - Sample inputs, setup and hold (``phy_shdw[60]``, ``phy_main[333]`` at func_lo)
     - +162.4 and +137.8
   * - ``dsk_part``
     - Crossing bound into the lane mux's enable synchronizer (``u_rate_seq.sel_hi``, 613 ps)
     - +1.1
   * - ``dsk_part``
     - Pulse width at the lane mux's registers, both rates
     - +231.6
   * - ``dsk_top``
     - Sample inputs at the top's pins, setup
     - +202.8

Worst paths read
----------------

The partition's ``dq_data[80]`` path spends 351.7 ps from its pin against 283.5 (625 - 320 -
21.5). The clock takes 255.4 ps to the register: port 5.8, its buffer 16.1, the test mux
(AO22x2) 26.2, the leg gate (ICGx2) 16.6, the merge (OR2x2) 29.5, then 161 ps in five tree levels
from the south edge to the north-edge port registers. The data side is 96 ps: 67.8 clock to QN of
the SDFHx3, 10.5 in the inverter and 17.4 in the port buffer. At the top the same path spends 22.8
ps in the top's clock buffer, 345.7 in the partition's view and 28.3 in the top's BUFx2 port buffer
and wire, 397.0 ps against 353.5.

Among the register paths, ``u_rate_seq.rate_cur`` selects between the two leg alignments in 336
aligner bits, a fanout that synthesis had sized for 714 ps. The lane reset into the read pointer's
synchronizer passes three HB4 cells that the capture hold rounds put on the shared D pin (330 ps),
and the ring node's held address reaches the read data multiplexers of ``u_cfg`` and ``u_drift``.
At the top, ``fl_crst`` and ``fl_rptr[0]`` run from the controller's reset synchronizer and from
receiver 0 into partitions 7 and 0, against the crossing bound less the partitions' 280 ps credit
(333 ps at 6.4 Gb/s, 420 ps before).

Trial lane tree
---------------

Before the grade was built we tried the partition's lane tree on its own placement at 6.4 Gb/s, one
clock tree step a trial (insertion from the partition's pin at SS in func_hi, by our own timer on
placement wires). The tree builder keeps the lane tree at about 260 ps whatever its settings:
clusters of 64, a sharper slew aim, stronger buffers, cloned clock gates, no timing, the mux at the
die's centre or a trunk of eight buffers all landed between 256 and 298 ps. With the 48 clock gates
bypassed it gave 245 ps, so balancing the gated branches costs about 20 ps, and the rest is the
tree's own depth of five to seven levels from the merge.

.. list-table:: Trial trees of the partition (func_hi SS, ps from the partition's pin)
   :header-rows: 1

   * - Trial
     - Mean insertion
     - Skew
     - Port registers
   * - Release 1.2's settings
     - 271.6
     - 14.8
     - 266.8 to 274.9
   * - Clusters of 64
     - 266.4
     - 15.2
     - 261.0 to 268.6
   * - Slew aim 60 ps
     - 281.6
     - 17.0
     - 276.7 to 288.6
   * - Mux at the centre, ICGx3 and OR2x4
     - 262.9
     - 17.9
     - 256.6 to 265.1
   * - Gates bypassed (not a design, a bound)
     - 245.7
     - 7.7
     - 244.5 to 248.8
   * - OR2x6, ICGx3 and SDFHx4 port registers
     - 260.5
     - 14.4
     - 257.2 to 263.4

The shared clock path therefore gives only about 10 ps (the cells of the mux), and the port
registers sit 5 to 15 ps after the lane mean because they stand at the edges, farthest from the
root. The plan below takes the rest from the port registers' own cells and from an early branch.

Plan of fixes
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Expected gain (ps)
   * - Output ports, both levels
     - ICGx3 leg gates and OR2x6 merge in the layout; SDFHx4 port registers (18 ps less clock to
       output); BUFx6f port buffers held against the repairs at both levels
     - 30 at the partition, 40 at the top
   * - Output ports, partition
     - Split of 40 ps for the top's buffer and wire in place of 70 (28.3 ps measured, 11.7 to spare)
     - 30 at the partition
   * - Output ports, both levels
     - Early clock branch for the port registers, aimed at the lane mean less 20 ps, inside the
       lane skew of 60 ps, under ``[[timing.offset]]``
     - 20 to 35
   * - Register paths
     - Synthesis at 625 ps, then the layout's own repair and SLVT within its share
     - all but a few ps
   * - Lane reset into the read pointer synchronizer
     - Capture hold cells on the crossing's own gate input, not on the shared D pin
     - 160
   * - Top's crossings into the partitions
     - The top's repair at the new bound; the bound is the grade's
     - 31
