=============
Design review
=============

The plan was reviewed before design work began. Each reviewer got only the requirements and the plan
and worked concrete cases through it. Findings DR-1 to DR-11 came from the first review, and R2-1 to
R2-6 from a second review that read the plan and the requirements again, PR-1 to PR-5 from a
reading of the power-recovery plan of release 1.2 against the released design, and SR-1 and SR-2
from a reading of the 6.4 Gb/s plan of release 1.3. Every fix below is part of
the specification. Bench runs are named by their plusarg and run the testbench ``tb/dsk_tb.sv``, and
layout runs are recorded in ``runs/``. The status column gives the result of the covering test or
run on the design as committed with this table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - The kit's SRAM model ORs a write into the stored word. A bin at 3 updated to 4 stores 7, a
       cleared bin keeps its bits, and an array that starts unknown never becomes known.
     - serious
     - Our own model of the macro (plain write, read data unknown after a cycle without ``ce_in``),
       used at both levels, with its difference from the kit's stated.
     - ``+test=sram_model``
     - passes (sign-off bench, all twelve runs)
   * - DR-2
     - The new shadow offset left at the window boundary, but the PHY and R1 still delivered old-offset
       samples for some cycles, so every window counted the wrong offset at its start and the eye read
       one offset narrower.
     - serious
     - The offset is sent a lead ahead of its window, covering the PHY's offset latency and our
       registers. Windows stay back to back.
     - ``+test=offset_lead``
     - passes (sign-off bench, all twelve runs)
   * - DR-3
     - An early-against-late decision at every window moves a centred pin's code whenever the shadow
       sweeps outside the eye, three codes off centre for ten windows in sixteen.
     - serious
     - Decide once per sweep of a group, early at offset ``k`` against late at ``15 - k``, one step past
       a threshold.
     - ``+test=drift``
     - passes (sign-off bench, all twelve runs)
   * - DR-4
     - The mux closed the old leg with words still in the pipeline and the PHY still sending, so words
       were lost or ``dq_`` held a word with ``dq_vld`` high for several more receiver edges.
     - serious
     - The rate sequencer drains the pipeline and ``cu_`` before switching, and reports the rate in use
       on ``cu_rate`` and ``st_rate``. The PHY resumes only after ``cu_rate`` has equalled its request
       for 8 cycles of the low-rate lane clock, longer than a return takes to show on ``cu_rate``
       across the clock gap, and the controller holds each level of ``rate_hi`` for 3 high-rate
       cycles or more. From the switch to DONE ``cu_rate`` shows the rate other than the request, so
       a request that returns then is served by a change back and the PHY stays halted throughout.
     - ``+test=rate_switch``, ``+test=rate_return``, ``+test=rate_toggle`` (PHY synchronizer of 0
       to 3 stages), ``+test=rate_flutter`` (moves at the shortest hold)
     - passes (sign-off bench, all twelve runs; ``make bench-cases``, 60 runs)
   * - DR-5
     - One skew and code table for both rates. A 1070 ps flight skew is 6 UI high and 3 UI low, so after
       a switch three of four UI per word came from the previous cycle until the tables were reloaded.
     - serious
     - A skew table and a code table per rate. The switch selects them and sends the new rate's 152
       codes before reporting the new rate.
     - ``+test=rate_switch``, ``+test=repair_skew``
     - passes (sign-off bench, all twelve runs)
   * - DR-6
     - A reset of one end of the flush FIFO alone made the top read stale or phantom entries, or caught
       a pointer jump as a wrong value.
     - serious
     - A shared reset state across the link, which holds both pointers at 0 until both ends are
       released, and a minimum reset length that covers the far synchronizers.
     - ``+test=reset_lane``, ``+test=reset_ctl``, ``+test=reset_all``
     - passes (sign-off bench, all twelve runs)
   * - DR-7
     - The mux's leg synchronizers sat on the raw lane clocks, so in scan shift they were unclocked or
       shifted on clocks asynchronous to ``scan_clk`` and the chain lost bits.
     - serious
     - A test mux on each leg ahead of its gate and synchronizers, both gates held open in
       ``test_mode``.
     - Scan shift simulation of every chain (``make check-scan`` for the partition, ``make
       check-scan-top`` for all 136 from the top's pins) and ``scan_shift`` timing
     - passes (16 chains of 691 in the partition, 136 of 136 in the block at their stitched lengths,
       sign-off slack in ``scan_shift``)
   * - DR-8
     - ``dq_`` at SS and the high rate needed 502 ps against the 442.6 ps left by the 250 ps output
       budget.
     - serious
     - SLVT output registers, port buffers and lane trunk, insertion held to 260 ps at SS, and an early
       branch for the port registers if still short.
     - Partition clock tree runs (``runs/part-cts-1.rst``), sign-off slack at both levels,
       flat timing across the levels (``make check-flat``)
     - met: lane insertion at most 296.4 ps at SS in the high leg (312.2 ps in the low leg) and flat
       timing +22.3 ps at worst, closing run of commit ``0795bef``
   * - DR-9
     - The SRAM centre draws about 4.8 W/mm\ :sup:`2`, so the top drops well over a 2% share of the
       static IR limit.
     - moderate
     - The limit is split as 0.5% for the partition and 2.5% for the top, with dense bumps, M8 and M9
       straps and M5 straps over every SRAM.
     - Top IR in the sign-off (``runs/signoff/dsk_top.txt``)
     - passes: 0.96% on VDD and 0.94% on VSS, with 1.9 um M8 and M9 straps and bumps 29 um apart
       per rail (``runs/top-ir-1.rst``); 9.97% before
   * - DR-10
     - The outline was sized from the synthesized area, but scan, the tree and repair add 8 to 24%, so
       the routed partition would sit at 67 to 77%.
     - moderate
     - Size the outline for the routed area (about 142 x 95 um, estimate) and correct it after the
       first full pass, or lower ``MON_SLICES`` within its range.
     - Utilization of the routed partition in its sign-off run
     - met: 60.0% routed (sign-off figure)
   * - DR-11
     - A window of 2,048 cycles at an offset in the neighbouring UI counts about 4,096 mismatches, which
       wraps the 12-bit count to 0 and records the worst offset as clean.
     - moderate
     - The window length is 256 to 1023 valid cycles, so a count always fits.
     - ``+test=dwell_max``
     - passes (sign-off bench, all twelve runs)
   * - R2-1
     - A pause in reads looked like a stopped PHY. The block switched the clock while the PHY, which
       had not yet seen the request, was about to send more samples, and they were lost.
     - serious
     - The PHY raises ``phy_halted`` once it has seen the request and delivered everything. The drain
       count starts only after it, and only on a ``phy_halted`` that is not left over from the change
       before (the specification, Rate changes).
     - ``+test=rate_switch``, ``+test=halt_answer``
     - passes (sign-off bench, all twelve runs; ``make bench-cases``, 60 runs)
   * - R2-2
     - One ``phy_vld`` cannot qualify pins that arrive up to two cycles apart, and its meaning was open,
       so the PHY, RTL and model could each treat late pins and ``dq_vld`` differently.
     - serious
     - ``phy_vld`` marks the earliest pin, the PHY drives later pins two more cycles, the aligners shift
       every cycle and ``dq_vld`` follows the earliest pin's fixed 8 UI path.
     - ``+test=repair_skew``, ``+test=workload``
     - passes (sign-off bench, all twelve runs)
   * - R2-3
     - An asynchronously asserted reset used as a synchronous one reached some bits of a register
       before an edge and others after, for example showing a valid update of a pin to code 0.
     - serious
     - Two plain flops follow each reset synchronizer, so the reset reaches the logic synchronously and
       both of its edges are timed.
     - ``+test=reset_lane``, sign-off slack with recovery and removal at both levels
     - passes
   * - R2-4
     - With windows continuing across a rate change, drift compared an early count from one rate with
       a late count from the other and walked a centred code by one step per change.
     - serious
     - A rate change discards the open window, which is repeated at the new rate, and the group gives
       no drift step.
     - ``+test=rate_switch``, ``+test=drift``
     - passes (sign-off bench, all twelve runs)
   * - R2-5
     - The offset's head start was counted in valid cycles while the PHY's latency runs in lane cycles,
       so under gappy traffic the end of a window was sampled at the next offset.
     - moderate
     - The lead is counted in lane cycles, and a gap inside it discards and repeats the window.
     - ``+test=offset_lead``
     - passes (sign-off bench, all twelve runs)
   * - R2-6
     - After a lane reset the top could see the cleared write pointer one cycle before the reset flag
       and replay an old word into a bin.
     - serious
     - ``fl_wptr`` gets one more synchronizer stage at the top than ``fl_lrst``, pops stop as soon as
       the synchronized ``fl_lrst`` is seen, and both paths are bounded.
     - ``+test=reset_lane``
     - passes (sign-off bench, all twelve runs)

   * - PR-1
     - Gating registers that hold between writes would reach the output port registers (``cu_pin`` and
       ``cu_code`` on ``send``, ``cu_shoff``, the rate and busy status). A gate adds 26 to 38 ps to its
       branch, and those paths had +0.9 to +3.3 ps at ``func_hi`` SS.
     - serious
     - No output port register is gated (specification, Clocks and modes, Clock gates). The gated
       subtrees changed the tree's clustering and two ``dq_`` leaves came out 7 ps late, so every
       leaf that clocks a port register takes ``BUFx12f`` (``flow/cts.tcl``).
     - Port slack of ``dq_``, ``st_`` and ``cu_`` in ``flow/report.tcl`` on every gated layout
       (``runs/power-2.rst``), the closing run's slack
     - passes (closing run ``signoff-close-4``: ``dq_`` +20.8, ``st_`` +21.8, ``cu_`` +24.0 ps at SS, against +0.86 in release 1.1)
   * - PR-2
     - The top's power is eight partitions, 24 SRAMs and the top's own logic; skipping an SRAM access
       that changes no word saves nothing in the kit's view.
     - serious
     - The top's goal follows from the partitions. SRAM access skipping was not done. Stopping the
       SRAMs' clock was tried for the 6.4 Gb/s grade on branch ``h-sram`` (commit ``c91f162``): the
       gates' clock inputs were moved up the top's tree to keep each SRAM's launch time, but the top
       built on it missed a read pointer crossing by 20.5 ps at global route and its ECO stage
       stopped, so it stays out of release 1.3; the partitions' own levers met both goals
       (``runs/speed-2.rst``).
     - Power breakdown of both levels before and after (``runs/power-1.rst``, ``runs/power-2.rst``,
       ``runs/speed-2.rst``)
     - passes at 5.6 Gb/s in release 1.2 (455.8 mW against 495); at 6.4 Gb/s on the layout built from
       commit ``3b65418``, 491.55 mW (whole run of the top), partitions 8 x 30.16 mW (whole run)
   * - PR-3
     - A gate per entry would load the leaves as much as the flops it stops, so the tree would save
       nothing.
     - serious
     - One gate per table and rate, the entry select kept on the D side, the pending bits, the control
       registers and the repair decode each behind one gate.
     - Breakdown's clock tree group before and after, enable slack of each gate in
       ``flow/report.tcl`` at SS and FF
     - passes (tree 6.45 to 4.17 mW; worst gate enable setup +112 ps at SS and hold +52 ps at FF, own report)
   * - PR-4
     - The partition's outline is fixed and its cells must stay in 61 to 63% of the core; gates and
       removed enables move the area.
     - moderate
     - Table-level gates keep the per-entry enables, so only the gates add cells. The outline stays.
     - ``make check-util`` on every gated layout (``runs/power-2.rst``)
     - passes (61.7 to 61.8% on every gated layout, 8,001 um\ :sup:`2` in the closing run)
   * - PR-5
     - The partition's views read the flush reset synchronizer's capture hold about 22 ps better at
       SS than flat timing (the plan's reading said 44), because the view folds the partition's tree
       and input path into its checks, which the top's 5% derates then miss.
     - serious
     - The views take their setup and hold checks from a model written under the top's derates
       (``flow/abstract.tcl``, ``runs/views-1.rst``).
     - ``make check-flat`` in every mode, capture included, on each gated layout
     - passes (flat capture hold +9.5 ps at SS and +23.7 at FF in the closing run, every mode passing)
   * - SR-1
     - The plan's cut of about 60 ps came from the top's pins (397.0 ps spent against 353.5), but
       inside the partition's pins ``dq_`` spent 351.8 ps against 283.5, so the same cut leaves the
       partition's own ports short by 5 to 8 ps.
     - serious
     - The requirement is at the top's pins. The partition's split is set from the top's measured
       port buffer and wire at SS with at least 10 ps to spare (31 ps on 20.9 measured), and its
       constraints hold 290 ps outside, 9 ps of margin on that budget (timing constraints document,
       Budgets, Output ports; ``runs/speed-2.rst``).
     - Port slack of ``dq_``, ``st_``, ``cu_`` at ``func_hi`` SS at both levels on every layout of
       the grade
     - passes on the layout built from commit ``3b65418``: the partition's whole run at 6.4 Gb/s
       reads its output ports +5.8 ps against the 290 ps of its constraints, and the top's whole run
       +9.8 (+10.9 at the ``st_`` pins)
   * - SR-2
     - An early branch that carries the whole cut would clock the port registers 65 ps or more
       ahead of the balanced tree, past the requirements' 60 ps of lane skew, and the paths out of
       them lose that much hold.
     - serious
     - The shared clock path gives what it can: ICGx3 leg gates and an OR2x6 merge, about 10 ps on
       the trial trees of ``runs/speed-1.rst``, and the test muxes on the clock pins past the tree
       builder's root buffer, 16.3 ps. The port registers' own cells give about 30, and the early
       branch lands them 23 ps ahead of the lane mean and never more than 40 ps ahead of the latest
       lane register before routing, and the sign-off holds them to the port skew with the other port
       registers. Hold out of those registers is
       repaired and guarded in every mode (``runs/hold-1.rst``).
     - Trial trees (``runs/speed-1.rst``), lane insertion and skew from the top's pin in both legs
       at SS and FF (``make check-clocks``), hold in every mode
     - passes on the layout built from commit ``3b65418``: ``make check-clocks`` reads the lane skew
       from the top's pins at 47.7 ps (high leg) and 47.2 ps (low leg) at SS and 29.3 and 28.8 at FF,
       insertion at most 266.4 and 284.0 ps; the partition's whole run at 6.4 Gb/s reads the port skew
       over all 1,842 port registers, the early branch's included, at 20.2 ps against 31.25 and hold at
       +7.4 ps in every mode, the top's whole run +15.7
