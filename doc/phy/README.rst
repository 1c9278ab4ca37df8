==================
PHY black-box view
==================

The view stands for the PHY where integration places it, against the top's south edge. It carries
the PHY's side of every sample, lane clock and code-update pin of the eight partitions: a Verilog stub
(``dsk_phy_bb.v``), a LEF abstract (``dsk_phy_bb.lef``) and a Liberty model for each of SS, TT and FF
(``dsk_phy_bb_ss.lib`` and so on). All five are written by ``flow/phy_view.py`` from the top's pin
order with ``make phy-view``, and the sign-off's rebuilt check holds them to fresh copies in
``build/phy/view/``.

The abstract is as long as the top's south edge, so the two share an origin in x, and 10 um deep.
The PHY's real outline is not ours to give, so only its north edge carries meaning. Each pin sits
under the top's pin of the same name, on the same layer and track, with the same shape. The eight
``lane_rst_n_pN`` pins are on the top's south edge too, but the specification does not give them to
the PHY, so the view leaves their tracks empty.

Ports and timing
================

Directions are the PHY's, so what the top takes in is an output here. Times are in ps at the pin and
hold at both rates and both speed grades, from the lane clock of the same partition at the rate in
use.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Width
     - Dir
     - Timing
   * - ``lclk_hi_pN``, ``lclk_lo_pN``
     - 1
     - out
     - Lane clocks, 625 and 1250 ps at 6.4 Gb/s, 714 and 1428 ps at 5.6 Gb/s. No arcs, since
       the clock is defined here.
   * - ``phy_main_pN``, ``phy_shdw_pN``
     - 608
     - out
     - Clock to output at most 464 and at least 400.
   * - ``phy_vld_pN``, ``phy_halted_pN``
     - 1
     - out
     - As ``phy_main_pN``.
   * - ``phy_wperr_pN``
     - 2
     - out
     - As ``phy_main_pN``.
   * - ``cu_vld_pN``, ``cu_rate_pN``
     - 1
     - in
     - Setup 250, hold 0, 5 fF.
   * - ``cu_pin_pN``
     - 8
     - in
     - As ``cu_vld_pN``.
   * - ``cu_code_pN``
     - 7
     - in
     - As ``cu_vld_pN``.
   * - ``cu_shoff_pN``
     - 4
     - in
     - As ``cu_vld_pN``.

The sample window of the specification (section Budgets, Sample inputs) becomes a pair of
clock-to-output arcs. A word launched at an edge settles at most 464 ps after that edge, which is the
late arc. It stays until 400 ps after the next edge, and that next edge launches the next word, so
the earliest any word can start to change is 400 ps after its own edge, which is the early arc.
Both count from the launching edge, so one pair serves both rates and both grades, and the view
holds no period. The window is the period less 64 ps wide, 561 ps at the high rate of 6.4 Gb/s
(625 ps) and 650 ps at that of 5.6 Gb/s (714 ps). The code-update figures are those of the top's
constraints: valid 250 ps before the edge and held for no time after it. The output slew of the model
(15, 10 and 7 ps at SS, TT and FF) and the 5 fF input load match the driver and load that the top's
constraints put on its ports, since the specification gives neither.

Using the view
==============

A timing run with the view needs three settings beside the top's own constraints.

* The lane clocks are created on the view's ``lclk_`` pins at the periods of the chip's grade,
  which drive the top's pins with no wire between them, and are propagated from there.
* No derate applies to the view's arcs (``set_timing_derate -cell_delay`` of 1.0 on ``dsk_phy_bb``),
  because its figures are the specification's at the pin. The top's 5% derate would move the late
  arc to 487 ps.
* In ``func_hi`` the arcs from ``lclk_lo_pN`` are disabled, and in ``func_lo`` those from
  ``lclk_hi_pN``, because the PHY runs its ports on the rate in use. The top's false path from the
  idle leg to its output ports is restated at the view's ``cu_`` pins.

OpenSTA reads the Liberty models with a warning on each timing group whose related pin is an output
(``timing group from output port``) and still times those arcs. The early arc of each pair carries
an ``sdf_cond`` so that OpenSTA keeps both arcs.

Check
=====

``make check-phy-view`` times the routed top in ``func_hi`` and ``func_lo`` at SS and FF, at each
speed grade, once with its own input and output delays and once with the view in their place, and
fails if the worst slack of any partition's sample bus or code-update port, setup or hold, differs
by more than 3 ps at either grade. Each grade is compared on its own, with the top's constraints of
that grade and the view's clocks redefined at their periods. The judged timing keeps each lane clock
at the top's port, where the top's constraints define it with a driving cell, and adds the view's
clock pin as a second source at the same ideal edge. The view then sees the edge that the top's port
delays count from, and the comparison tests the view's figures alone. What differences remain come
mainly from the driving cell on the sample ports, up to 2.3 ps at SS in the run on the layouts from
which these files were generated.

The check also shows, without judging it, a third timing with the lane clocks driven from the view's
pins as integration will connect them. In the same run it differs from the top's constraints by up to
11 ps, because those constraints put the driving cell on the lane clock ports as well. At SS the edge
reaches the top's pin 4 to 5 ps after the edge that the port delays count from, with an 18 to 20 ps
slew into the first clock buffer. Integration should therefore expect sample setup and code-update
hold some 6 to 9 ps below the top's own figures at SS.

Both grades give the same differences, because a period moves the slack of the top's delays and of
the view alike. In ``make check-phy-view`` on the layout built from commit ``f8dd8df`` against the
6.4 Gb/s constraints, the judged differences were at most 1.8 ps at either grade and the timing from
the view's pins differed by up to 11.5 ps. On that layout the code-update setup at SS is -39.6 ps
at 6.4 Gb/s and +49.4 ps at 5.6 Gb/s. The check compares slack and does not judge it, so that
miss belongs to the sign-off at 6.4 Gb/s.

``make check-phy-view-fault`` builds a view whose sample window comes 30 ps late and must see the
comparison fail on it at each grade, and again on a missing report.
