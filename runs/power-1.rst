Power breakdown of release 1.1 (power-1)
========================================

This breakdown reads the sign-off's whole run of commit ``001fab0`` (the closing run of release
1.1, ``signoff-close-3``) and changes nothing. It takes each level's power folder, with the
per-cell table the sign-off computed at TT with its own activity over the bench's sustained traffic
(7,685 to 19,613 ns), the activity file itself, the run's report and the final netlists of that
build. ``flow/power_breakdown.py`` made the tables below through ``make -f flow/power.mk
power-breakdown-part power-breakdown-top``, with ``POWER_RUN`` and ``NETLIST_DIR`` pointed at a
folder that holds that run's files in the sign-off's layout. The groups and the units add up to the sign-off's totals at both
levels, 36.237 mW for the partition and 528.835 mW for the top.

Groups
------

The clock tree is every cell reached from the clock ports of the power run's mode (``func_hi``)
through logic and through clock gates, up to the clock pins of flip-flops, clock gates and macros.
Its switching power is that of the clock nets, with the clock pins they charge. A flip-flop's
internal power is its clock pin and internal nodes, and its switching power is that of its output
net. Leakage of all standard cells is a row of its own. At the top the partitions count with the
36.24 mW of the partition's own run each (the figure in the partition's report), and the SRAMs
with their Liberty figures plus the 6 mW each of ``power.macro_mw`` in the top's limits. The
sign-off's total is made the same way: the top's own table gives the partitions 0 W and the SRAMs
their Liberty figures, and only with both additions does the sum reach the report's 528.835 mW.

.. table:: Power of ``dsk_part`` by group

   ==================================== ====== ========== ======
   Group                                Cells  Power (mW) Share
   ==================================== ====== ========== ======
   Clock tree buffers and wires         635    6.448      17.8%
   Flip-flops' clock pins and internals 11,064 19.408     53.6%
   Flip-flops' data                     11,064 2.290      6.3%
   Combinational logic                  39,543 7.906      21.8%
   Clock gates                          43     0.104      0.3%
   Leakage of the standard cells        51,285 0.083      0.2%
   Total                                       36.237     100.0%
   ==================================== ====== ========== ======

.. table:: Power of ``dsk_top`` by group

   ====================================== ====== ========== ======
   Group                                  Cells  Power (mW) Share
   ====================================== ====== ========== ======
   Clock tree buffers and wires           278    3.651      0.7%
   Flip-flops' clock pins and internals   2,611  3.253      0.6%
   Flip-flops' data                       2,611  0.041      0.0%
   Combinational logic                    41,142 16.847     3.2%
   Clock gates                            -      0.000      0.0%
   Leakage of the standard cells          44,031 0.074      0.0%
   SRAMs from their Liberty view          24     71.071     13.4%
   SRAMs' fixed 6 mW each                 24     144.000    27.2%
   Partitions at their own run's 36.24 mW 8      289.897    54.8%
   Total                                         528.835    100.0%
   ====================================== ====== ========== ======

The split agrees with the groups in the sign-off's own report. The partition's clock power there
is 6.566 mW (tree and clock gates here, 6.567 mW with their leakage), its sequential power
21.723 mW and its combinational power 7.948 mW. At the top the three are 3.662, 3.295 and
16.910 mW, the same as the clock tree, flip-flop and combinational rows of the unit table below.

Units
-----

Flip-flops and cells with a hierarchical name go to the unit their name starts with, and copies
such as ``u_bin0`` to ``u_bin7`` count as one unit. A cell with a flat name (``_12345_``, buffers
put in by the layout) goes to the units of the flip-flops, clock gates and macros that its fan-out
reaches through logic. When it reaches several, its power is shared equally between them. When it
reaches only output ports or the clock tree, it goes to the units that drive its fan-in. A few cells
between ports are left as port to port. The unit power counts each cell's whole power, leakage
included. A flip-flop changes rarely when its output pin toggles in at most 1% (or 10%) of the
1.40 GHz lane cycles of the window, that is at most 167 (1,671) changes in its 16,706 cycles. No
flip-flop of the top runs on a lane clock (``u_bin``, ``u_rx`` and 117 of ``u_ring``'s run on
``ctl_clk``, the other 70 on ``ring_clk``), but they are counted against the same lane cycles.

.. table:: Power of ``dsk_part`` by unit, with the flip-flops whose output changes in at most 1% or 10% of the 16,706 lane cycles from 7,685 to 19,613 ns

   =============== ========== ========== =========== =============== =============== ================ ================== ==========
   Unit            Flip-flops At most 1% At most 10% Flip-flops (mW) At most 1% (mW) Clock gates (mW) Combinational (mW) Total (mW)
   =============== ========== ========== =========== =============== =============== ================ ================== ==========
   ``u_align``     1,824      75         84          5.141           0.124           0.000            1.909              7.050
   ``u_dqout``     584        29         36          2.673           0.059           0.000            3.035              5.709
   ``u_capture``   1,220      53         60          4.001           0.088           0.000            1.291              5.292
   ``u_drift``     2,423      2,399      2,411       4.120           4.064           0.000            0.145              4.265
   ``u_monitor``   2,934      1,940      2,364       2.387           0.434           0.101            1.513              4.001
   ``u_cfg``       1,296      1,296      1,296       2.194           2.194           0.000            0.015              2.209
   ``u_repair``    296        296        296         0.501           0.501           0.000            0.000              0.501
   ``u_flush_tx``  252        215        248         0.406           0.343           0.000            0.028              0.434
   ``u_sweep``     72         65         68          0.127           0.110           0.000            0.008              0.135
   ``u_ring_node`` 126        126        126         0.118           0.118           0.000            0.000              0.118
   ``u_rate_seq``  17         17         17          0.030           0.030           0.000            0.000              0.030
   ``u_clk_mux``   12         12         12          0.016           0.016           0.003            0.000              0.019
   ``u_lane_rst``  4          4          4           0.007           0.007           0.000            0.000              0.007
   ``u_ring_rst``  4          4          4           0.001           0.001           0.000            0.000              0.001
   ``u_ring_tmux`` -          -          -           -               -               0.000            0.000              0.000
   Clock tree      -          -          -           -               -               0.000            0.000              6.462
   Port to port    -          -          -           -               -               0.000            0.005              0.005
   Total           11,064     6,531      7,026       21.723          8.088           0.105            7.948              36.237
   =============== ========== ========== =========== =============== =============== ================ ================== ==========

In the partition, 6,531 of the 11,064 flip-flops (59%) change in at most 1% of the lane cycles,
and they draw 8.09 mW, 22% of the partition, all but 6 uW of it internal power. ``u_drift``
(2,399 of 2,423), ``u_cfg`` (all 1,296) and ``u_repair`` (all 296) hold 6.76 mW of that, and their
flip-flops sit behind no clock gate other than the lane clock mux's two leg gates, which pass every
lane cycle. The other 41 clock gates are in ``u_monitor`` and gate 2,280 of its 2,934 flip-flops.

.. table:: Power of ``dsk_top`` by unit, with the flip-flops whose output changes in at most 1% or 10% of the 16,706 lane cycles from 7,685 to 19,613 ns

   ===================== ========== ========== =========== =============== =============== ================== =========== ==========
   Unit                  Flip-flops At most 1% At most 10% Flip-flops (mW) At most 1% (mW) Combinational (mW) Macros (mW) Total (mW)
   ===================== ========== ========== =========== =============== =============== ================== =========== ==========
   ``u_part``, 8 copies  -          -          -           -               -               16.206             289.897     306.104
   ``u_sram``, 24 copies -          -          -           -               -               0.158              215.071     215.229
   ``u_bin``, 8 copies   2,040      1,319      2,040       2.634           1.666           0.241              0.000       2.876
   ``u_rx``, 8 copies    376        104        360         0.483           0.126           0.298              0.000       0.780
   ``u_ring``            187        187        187         0.171           0.171           0.006              0.000       0.177
   ``u_ctl_rst_sync``    4          4          4           0.005           0.005           0.000              0.000       0.005
   ``u_ring_rst_sync``   4          4          4           0.001           0.001           0.000              0.000       0.001
   ``u_ctl_tmux``        -          -          -           -               -               0.000              0.000       0.000
   ``u_ring_tmux``       -          -          -           -               -               0.000              0.000       0.000
   Clock tree            -          -          -           -               -               0.000              0.000       3.662
   Port to port          -          -          -           -               -               0.001              0.000       0.001
   Total                 2,611      1,618      2,595       3.295           1.970           16.910             504.968     528.835
   ===================== ========== ========== =========== =============== =============== ================== =========== ==========

The top's combinational power that goes to the partitions, 16.2 mW, is mostly buffers on the buses
between the ports and the partitions. A separate reading of the same netlist and power table
(outside the script) puts 10.6 mW in the 20,986 buffers whose fan-out ends at the partitions'
``phy_main`` and ``phy_shdw`` pins and 5.6 mW in the 4,608 buffers on the ``dq_data`` outputs.

Check against the kit's views
-----------------------------

A reading of the kit's views gives about 290 mW for the eight partitions, 215 mW for the SRAMs
(144 mW fixed by the drop analysis' 6 mW each, about 68 mW on their clock pins, charged on every
edge) and about 24 mW for the rest of the top. The breakdown confirms it to within 0.2 mW in each
part.

========================== ================== ================== ==========
Part                       Reading of views   This breakdown     Difference
========================== ================== ================== ==========
Eight partitions           about 290 mW       289.90 mW          -0.10 mW
SRAMs                      215 mW             215.07 mW          +0.07 mW
Rest of the top            about 24 mW        23.87 mW           -0.13 mW
Top                        about 529 mW       528.83 mW          -0.17 mW
========================== ================== ================== ==========

The partitions' 290 mW is eight times the partition's own run. The top's activity on each
partition's pins does not enter it. For the SRAMs, the 144 mW is added on top of their Liberty figures, which
give 71.07 mW. Of those, 67.81 mW is the clock pin's 1.345 pJ on each of the 2.10 billion edges per
second of ``ctl_clk``, whether or not ``ce_in`` is high (it is high 13% of the window). The other
pins add 0.09 mW, the read data nets 0.08 mW and leakage 3.09 mW (128.9 uW per SRAM). The
reading's named parts, 144 and 68 mW, therefore leave out the 3.1 mW of leakage that its 215 mW
includes. The rest of the top is 16.85 mW of combinational logic, 3.65 mW of clock tree, 3.29 mW
of flip-flops and 0.07 mW of leakage, 0.13 mW (0.6%) below the reading's 24 mW.

Plan of fixes
-------------

The partition's goal is 31.5 mW, 4.7 mW (13%) below release 1.1, and the top's 495 mW follows from
it, since eight partitions at 31.5 mW take 37.9 mW off the top's 528.8. The breakdown puts the
largest lever in the flip-flops that hold between writes. Their clock pins and internal nodes draw
power in every lane cycle, and ``u_drift``, ``u_cfg`` and ``u_repair`` alone hold 6.76 mW of it with
no clock gate. The fixes below are in the order of their expected share, and each was judged on
the layout with this script before the next was taken up.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Fix
     - Reach
     - Expected saving
   * - Clock gates by table and rate in ``u_drift`` and ``u_cfg``, and one for ``u_repair``'s
       decode
     - 3,855 flops (the delay codes of both rates, the pending bits, the skews of both rates, the
       control registers, the repair decode), 6.76 mW of flop power, and the leaf wires and
       buffers that clock them
     - 6.5 mW of flop power and about 1 mW of the tree, so 7 to 8 mW (20%)
   * - Shadow samples of the groups that no monitor slice serves, gated by group
     - 456 of ``u_capture``'s 608 shadow flops, about 1.5 mW of flop power
     - about 1 mW, only if the first fix falls short
   * - Power recovery on the routed database, cells with slack to spare sized down
     - 7.9 mW of combinational power, off the port registers' paths
     - a few tenths of a mW
   * - The SRAMs' clock stopped between accesses at the top
     - 67.8 mW on the SRAMs' clock pins, with ``ce_in`` high 13% of the window
     - up to about 59 mW, optional, since the top's goal follows from the partition's

No port register (``dq_``, ``st_``, ``cu_``) is gated, and the ``u_align``, ``u_capture`` main
sample and ``u_dqout`` flops, 12.5 mW between them, change in most cycles and are left as they are.
