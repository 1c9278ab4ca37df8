Rate change, drift walk and sweep mends, and the lane mux checks (rate-1)
=========================================================================

Four faults where the rate change, the drift walk and the sweep meet were mended in the RTL, the
testbench's PHY agent was brought to the rate-change contract of the specification (PHY black-box
view), and the project gained a check of the lane clock mux. All of it went into one layout of both
levels, built from commit ``3b65418`` with ``make final-part final-top handoff-pins THREADS=8``,
and signed off at both grades on those databases.

The faults
----------

1. A rate request withdrawn after the drain lost lane cycles. The sequencer looked at the request
   only in WAIT_HALT and DRAIN, so SWITCH and RELOAD ran on while ``cu_rate`` already equalled the
   PHY's request again, and the PHY resumed on a clock that was being switched. No block logic can
   stop a PHY that resumes the cycle its request returns, so the PHY black-box view now has the PHY
   count 8 cycles of agreement first, and from SWITCH to DONE ``cu_rate`` shows the rate other than
   the synchronized request. A returning request then meets a ``cu_rate`` that differs from it
   within about 4 cycles, the change runs through, and the sequencer changes back.
2. A ``phy_halted`` left high from the previous change was taken as the answer to the next request.
   The sequencer now counts the cycles in which ``cu_rate`` equals the synchronized request; from the
   4th, a high ``phy_halted`` is old and answers nothing until it has been seen low, or has stayed
   high for 96 cycles. The 96 cycles rest on the PHY's bound of 64 cycles from its 8th cycle of
   agreement to lowering ``phy_halted``, and are used only where the request moves within a few
   cycles of that 8th cycle, which the two sides can see apart.
3. A drift walk went on after the sequencer left IDLE, stepped pins that the rule leaves alone and
   held the reload's scan for up to ``MON_SLICES`` cycles. The walk now stops and the steps in the
   controller's pipeline are dropped once the sequencer is busy.
4. A ``DWELL`` write after the open window had sent its next offset moved the window's close away
   from the point the lead protects. The window's send, switch and close points now hold from the
   send to the close.

The four new bench runs (``rate_return``, ``halt_answer``, ``drift_cut``, ``dwell_write``) were
written from the specification and the faults' descriptions, apart from the RTL, and run by ``make bench-cases`` at 0.625 and 0.714 ns and at 38, 76 and 152 slices with
``rate_switch``, ``offset_lead``, ``drift`` and ``dwell_max``.

Before and after
----------------

The four runs failed on the RTL of commit ``7765828``, before the mends, at both lane periods and
at every slice count, as the faults they were written for predict. The runs of ``make bench-cases``
(``build/bench-cases/``) stop at their 80th error, and the table gives the first failing line of
each run at 0.714 ns and, where the first line is not about data, the first about data. The lines at
0.625 ns are of the same kind. ``rate_switch``, ``offset_lead``, ``drift`` and ``dwell_max`` pass in
all six settings.

=========== ====== =========================================================================
Run         Slices First failing lines at 0.714 ns
=========== ====== =========================================================================
rate_return 38     ``p1 unexpected code update: pin 97 code 64``, then ``p1 dq_vld 0,
                   expected 1 (sample of cycle 21007)``: the PHY resumed at the old rate
                   while the block went on to the new leg
rate_return 76     the same lines
rate_return 152    the same lines
halt_answer 38     ``p0 code update of pin 64 out of scan order (pin 62 was 1 cycles
                   before)``, then ``p0 dq_vld 1, expected 0 (sample of cycle 22709)`` and
                   ``p0 beat 396 out of order or lost``: the block switched on the
                   ``phy_halted`` of the previous change while the PHY ran at the low rate
halt_answer 76     the same lines
halt_answer 152    the same lines
drift_cut   38     ``p1 first code update of the reload 37.2 ns after phy_halted, drain and
                   switch take 22.8 ns``, ``p1 cu_rate shows the low rate 254.2 ns after
                   phy_halted, expected 217.1 to 245.6 ns`` and ``p1 CODE_HI[10] reads 65
                   after the change, a pin walked after the sequencer left IDLE keeps 64``
                   (every slice read from 10 to 35)
drift_cut   76     91.4 ns to the first update, 308.5 ns to ``cu_rate``, every slice read from
                   10 to 75 at 65
drift_cut   152    200.0 ns to the first update, 417.0 ns to ``cu_rate``, every slice read from
                   10 to 151 at 65
dwell_write 38     ``p0 cu_shoff 15, expected 0``: window 14 runs on after the write of 1023
dwell_write 76     the same line
dwell_write 152    the same line
=========== ====== =========================================================================

Run alone with ``+error_limit=3000``, ``dwell_write`` reads the bins too: ``p0 bin pin 0 offset 14
reads 1535, model 0`` at 38 and at 152 slices (1,492 to 1,577 over the pins read), where the open eye
gives 0. At 38 slices the sweep model loses the block after group 0, so only group 0's bins show it.
These figures agree with those of the fault's report. At 0.625 ns ``drift_cut`` gave 32.3, 79.8 and
174.8 ns to the first update and 222.3, 269.8 and 364.8 ns to ``cu_rate`` at 38, 76 and 152
slices, against bounds of 20.0 and 215.0 ns.

On the RTL of commit ``3b65418`` all 48 runs pass (``make bench-cases THREADS=4``, 4 minutes), and
so do the twelve runs of the sign-off's bench at both grades. The figures that the documents state
hold at 38, 76 and 152 slices and at both lane periods:

========================================== ============= =============
Figure                                     0.625 ns      0.714 ns
========================================== ============= =============
Read latency                               5 cycles      5 cycles
First reload update after ``phy_halted``   17.3 ns       20.0 ns
``cu_rate`` after ``phy_halted`` (a change 207.3 ns      237.1 ns
to the low rate, with the PHY's halt)
Full sweep                                 16,384, 8,192 and 4,096 cycles at 38, 76 and 152
                                           slices
========================================== ============= =============

Synthesis of the partition grew by 396 cells (42,532 to 42,928) and 10 registers, 0.4% of area.

The layout
----------

Both levels were built from commit ``3b65418`` in one run of ``make final-part final-top
handoff-pins THREADS=8`` (about 31 minutes), from synthesis on, since the RTL changed. No constraint
or layout script changed for these mends, and no layout input differs between that commit and the
commits of the sign-off runs below (the stages' content stamps). The flow's ECO stage is part of the
build; there is no ECO script or metal change outside it.

=============================================== ================ ================
Figure (the flow's own timing, ps)              Rebuild of       This layout
                                                ``994b11b``
=============================================== ================ ================
Partition synthesis, cells                      42,532           42,928
Partition ECO stage, setup (SS)                 +6.5             +4.9
Top ECO stage, setup after the unhold round     +5.3             +9.9
Partition cells and utilization                 -                49,752, 61.7%
=============================================== ================ ================

The rebuild of the layout of commit ``994b11b`` was made at the start of this session on a machine
that had lost the build folder, to develop the mux check and to try the port register check.

The output port registers
-------------------------

The partition's sign-off configuration listed the 606 output port registers under
``[[timing.offset]]``, so its clocks check held only the other 1,236 port registers to the port skew.
Run with a copy of the configuration without that entry (``signoff run ... -D grade=6400 --only
clocks``) on the rebuild of ``994b11b``, the check held all 1,842 and passed: 25.6 ps at worst
(``dq_data[191]``, an output register, at SS in ``func_hi``) against 31.25 ps. The entry was dropped
(commit ``246f47b``), and the sign-off now measures these registers at every run.

That run took 67 minutes, most of it the timer's audit of ``scan_shift`` at SS, and in this
session's partition run at 5.6 Gb/s, which shared the machine with the top's, that audit passed the
sign-off's 60-minute time-out. The partition's configuration now has ``patience = 6``, as the top's
has (commit ``fb2a2d2``).

The lane mux check
------------------

``make check-mux`` (``checks/lane_mux.tcl``) times the mux flat across both levels in each rate at SS
and FF at both grades. The timer gives pulse-width checks only at pins with a Liberty pulse-width
arc, so at the open gate's output and at the OR the width comes from the arrivals of the opening and
closing edges, against the widest minimum of the registers behind the OR (61.5 ps high and 53.4 ps
low at SS). At the gates' clock inputs it is the timer's own check against the ICG cell's minimum.
On this layout the least slack is 208.2 ps at 6.4 Gb/s and 252.7 ps at 5.6 Gb/s, both at the high
gate's output of partition 6 in ``func_hi`` at SS. A fault case with one lane clock's rising edge
300 ps late at the top's pin misses at exactly the three pins of that leg. No clock gating check is
formed at any OR: with the other leg held at 0 the input is a constant, and with it live both inputs
carry clocks. ``signoff/pending`` lists that as ``mux-gating``.

Sign-off
--------

Commands, one ``--out`` each, all on the same databases::

    signoff run signoff/dsk_part.toml -D grade=6400 --record --out build/signoff-6400/dsk_part
    signoff run signoff/dsk_top.toml  -D grade=6400 --record --out build/signoff-6400/dsk_top
    signoff run signoff/dsk_part.toml -D grade=5600 --record --out build/signoff-5600/dsk_part \
        --only parasitics,electrical,slack,corners,crossings,bench,gatesim,coverage,mutants,power,ir,clocks,exceptions,constrained,sdc,goals
    signoff run signoff/dsk_part.toml -D grade=5600 --record --out build/signoff-5600/dsk_part-audit \
        --only size,placement,clocks,sdc,constrained,exceptions,goals
    signoff run signoff/dsk_top.toml  -D grade=5600 --record --out build/signoff-5600/dsk_top \
        --only size,placement,parasitics,electrical,slack,corners,power,ir,goals

* Partition, 6.4 Gb/s, whole run: SIGNOFF PASS, 28 checks. Power 30.16 mW (goal 31.5), setup
  +5.8 ps at the output ``st_perr[2]``, hold +7.4 ps (``scan_shift`` at FF), drop 0.475% on ``VDD``
  and 0.404% on ``VSS``, port skew 20.2 ps against 31.25 over all 1,842 port registers, mutants 27
  of 30 and 18 of 20. 73 minutes.
* Top, 6.4 Gb/s, whole run: SIGNOFF PASS, 30 checks, in 183 minutes. Power 491.55 mW (goal 495), setup +9.8 ps
  (+10.9 ps at the ``st_`` pins), hold +15.7 ps, drop 1.11% on ``VDD`` and 1.12% on ``VSS``, the level
  check reading the partition's run, mutants 27 of 30 and 19 of 20 with one new survivor
  (``dsk_rate_seq.sv:199``, below).
* Partition, 5.6 Gb/s, first ``--only`` run: slack (+13.5 ps at ``fl_data``, hold +7.4 ps), corners,
  electrical, crossings, bench, gate-level runs, coverage, mutants (28 of 30, 18 of 20), power
  26.47 mW and drop (0.417%, 0.355%) pass. Its clocks, SDC, constrained and exceptions checks failed
  as the timer's audit of ``scan_shift`` at SS passed the 60-minute time-out while the top's whole run
  shared the machine, and goals failed for want of the die area, which the run left out. The
  configuration then got ``patience = 6``.
* Partition, 5.6 Gb/s, second ``--only`` run, with ``patience = 6``: clocks (port skew 20.2 ps against
  35.7 over all 1,842 port registers), SDC, constrained, exceptions, size and placement pass, in 91
  minutes; goals failed for want of the power figure, which the first run had measured (26.47 mW
  against 31.5). So every check that the grade moves has passed at 5.6 Gb/s in one of the two runs,
  and neither run alone holds both goals' figures.
* Top, 5.6 Gb/s, ``--only`` run: slack (+9.8 ps, hold +15.7 ps), corners, electrical, power, drop
  (0.93%), size and placement pass; goals failed for want of the bench's figures, which the run left
  out. The partitions counted in its power by their Liberty alone, since their 5.6 Gb/s report is not
  a passing whole run, so the block's power at 5.6 Gb/s was not measured.

Own checks on the same databases: flow check of both levels, flat timing (``func_hi`` SS +12.8 ps at
``st_perr``, capture hold +27.4 ps at FF), clock targets (lane skew 47.7 ps at SS and 29.3 ps at FF
in the high leg, 47.2 and 28.8 in the low leg, insertion at most 266.4 and 284.0 ps, ``ctl_clk``
skew 29.7 and 22.1 ps), the mux check with its fault case, utilization 61.7%, SLVT 16.2% and 19.4%,
bump sites, the PHY view at both grades, the constraints table, equivalence of both final netlists,
scan shift of the partition and of all 136 chains from the top's pins (91,143 scan flip-flops), the
four-state check, the interlock proof, the partition's power breakdown, and ``make handoff`` with 36
SDC read-backs: all pass.

What was not run
----------------

* No whole run at 5.6 Gb/s at either level, and no release run at either grade: one whole run at a
  time left room for the 6.4 Gb/s pair alone, the top's taking 183 minutes. At 5.6 Gb/s the top's
  bench, gate-level runs, coverage, mutants, crossings, clocks, SDC, constrained and exceptions checks,
  its level check and its goals were not run. The grade-free checks (DRC, LVS, equivalence, RTL,
  routing, grid) are the 6.4 Gb/s runs', on the same databases.
* The four new bench runs ran in Verilator only on the RTL before the mends, and they are not among
  the sign-off's twelve runs, so its gate-level, coverage and mutant checks do not run them.
* The top's mutant check drew a new survivor in the old-``phy_halted`` wait (``dsk_rate_seq.sv:199``);
  no run was added for it in this session.

The whole runs at 5.6 Gb/s and bench cases for the survivors followed on the same databases
(``runs/rate-2.rst``).
