Top at 5.6 Gb/s, the last two rate-change misses and the contract that closes them (rate-3)
============================================================================================

The layout built from commit ``3b65418`` (``runs/rate-1.rst``) is unchanged in this record: no RTL,
constraint or flow file changed, so it was not built again. What changed is the top's sign-off at
5.6 Gb/s, the testbench, and the rate-change contract of the specification (Rate changes, PHY
black-box view) and of the interface.

Top at 5.6 Gb/s
---------------

The top's whole run at 5.6 Gb/s was started at commit ``174f183`` once the partition's whole run at
that grade had passed (``runs/rate-2.rst``), so that its level check found the partition's report::

    signoff run signoff/dsk_top.toml -D grade=5600 -j 12 --record --out build/signoff-5600/dsk_top

It gave SIGNOFF PASS, 30 checks, in 10,631 s (``runs/signoff/dsk_top-5600.txt``): setup +9.8 ps,
hold +15.7 ps, 458.44 mW with each partition at its own run's 26.47 mW, drop 0.97% on ``VDD`` and
0.98% on ``VSS`` with the partitions' currents from their run (at ``u_part7`` and ``u_part5``),
mutants 28 of 30 and 20 of 20 (survivors 2 and 9), bench 57 s for the twelve runs. The timer's
audits of the four modes at SS took most of the time again (``clocks`` passed at 10,551 s). The
bench of that run is the one before the cases below.

Partition control 97
--------------------

``drift`` gained three low-rate walks of group 2 that a rate request stops at pins 105, 106 and
107, each followed by a low-rate ring write to pin 2 and a reload that the model checks, with pin
106's low-rate code at 100 (``tb/README.rst``, Mutants). The sign-off's mutant check alone on that
bench (commit ``d3098c4``, 6.4 Gb/s) caught 97 at the partition, 28 of 30 and 19 of 20 (survivors 5,
12 and control 95, 2,300 s), and gave 28 of 30 and 20 of 20 at the top (survivors 2 and 9,
2,340 s)::

    signoff run signoff/dsk_part.toml -D grade=6400 --only mutants -j 6 --out build/so-mut-part
    signoff run signoff/dsk_top.toml -D grade=6400 --only mutants -j 6 --out build/so-mut-top

Two misses of the rate change
-----------------------------

Two new runs moved ``rate_hi`` through every state of a change, which the specification then allowed
with no limit on how often.

* ``rate_toggle`` (a move every 8 low-rate cycles) failed with the PHY's synchronizer at 0 or 1
  stage, which the PHY black-box view allows, at 0.625 ns and 38 slices, seed 1, first with ``p0
  st_rate 1 differs from cu_rate 0``. A probe on the sequencer's state found the request returning
  to the high rate 0.26 ns after the sequencer had entered SWITCH for the low rate. ``cu_rate``
  showed the high rate from the SWITCH entry on, and it fell 4.7 ns after the return, once the
  block's synchronizer had taken it across the old leg's last edges, the clock gap and a new-leg
  edge. The PHY with 1 stage had counted its 8 cycles of agreement by then, so it lowered
  ``phy_halted`` with the sequencer in SWITCH and lane cycles were lost. With 2 stages the margin
  was about one high-rate cycle.
* ``rate_flutter`` (a move in every lane cycle of the new leg) failed at both lane periods, first
  with ``p0 st_rate 0 differs from cu_rate 1``. The PHY samples between the block's edges, so with
  a request that moved every cycle the two synchronizers took complementary values, ``cu_rate``
  (the rate other than the block's request) equalled the PHY's request in every cycle, and the PHY
  resumed with the sequencer in RELOAD.

Both were kept as listed misses of ``make bench-cases`` (commit ``a623ce6``), which passed them as
failing with those first lines.

The mend
--------

Neither miss can be closed in the block alone. In the first, ``clk_lane`` stands in the gap, so no
block logic sees the return before the new leg runs, while the PHY's clock runs on. In the second,
any sampled comparison of two synchronizers can be fooled by an input that moves faster than they
sample. So the contract changed (commit ``4a686c7``), and the RTL did not:

* The PHY counts 8 cycles of the low-rate lane clock (11.4 ns at 5.6 Gb/s, 10.0 ns at 6.4 Gb/s),
  and a move of its request starts the count again. The block shows a return on ``cu_rate`` at
  most one old-leg cycle and five new-leg cycles after it, a metastable first stage and the clock
  gap included, 7.9 ns in a change to the low rate at 5.6 Gb/s and 6.9 ns at 6.4 Gb/s.
* The controller holds each level of ``rate_hi`` for at least 3 high-rate cycles (2.1 ns and 1.9
  ns), so that both synchronizers take every level. The existing runs keep to it: the shortest hold
  in them, ``rate_switch``'s request withdrawn 3 lane cycles after it was made, is exactly 3 cycles.
* The sequencer's rule for an old ``phy_halted`` still holds: the PHY's count can start at most 4
  cycles before the sequencer's and lasts at least 8, so a ``phy_halted`` that is high at the
  sequencer's 4th cycle of agreement may be about to fall. From that cycle the PHY lowers it within
  about 80 high-rate cycles (the rest of its count of 16, the few cycles by which its synchronizer
  may trail ours, and its 64), inside the 96-cycle wait, where it was about 72 with the count of 8.

The bench followed (commit ``b499179``): the PHY model counts 8 cycles at the low rate and 16 at the
high, a check holds every move of ``rate_hi`` outside test mode to 3 high-rate cycles,
``rate_toggle`` takes 0 to 3 synchronizer stages in turn, ``rate_flutter`` moves at the shortest
hold, and both print the longest agreement of the PHY that a move of ``cu_rate`` ended. That is 11
of 16 cycles in ``rate_toggle`` at 0.714 ns (7.9 ns, the bound above) and 8 of 16 at 0.625 ns, so the
old count of 8 would have resumed in both, and the new one has 5 cycles to spare. The hold check was
seen to fail on a bad input: ``rate_flutter`` with ``+flutter_hold=1`` fails at both periods, first
with ``p0 rate_hi moved 0.891 ns after its last move, under the 3 high-rate cycles (1.875 ns) that
the controller holds it`` at 0.625 ns. ``rate_toggle`` with ``+phy_request_delay=0`` and ``1`` passes
at both periods.

The model's flush span
----------------------

With the PHY's longer count, ``make bench-cases`` failed ``rate_switch`` at 152 slices and 0.625
ns, first with ``p5 bin pin 151 offset 0 reads 1554, model 1546 (+1 uncertain words)``, and in
partition 7 with ``p7 bin pin 151 offset 0 reads 1511, model 2014 (+0 uncertain words)``: 16 bins of
the words left in FIFO storage at the lane resets inside switches. A probe in a scratch copy of the
model printed, at partition 7's last such reset, the reset at lane cycle 21,343 and the last window
closed at 21,130. The model took a window's words as possibly lost only within 200 cycles of its
close, but 152 words at one read a ``ctl_clk`` cycle take about 145 ns, 232 cycles at 0.625 ns, so
the block had rightly dropped words that the model counted as sent (specification, Resets). The
longer count had moved the resets of ``rate_switch`` against the sweep, which is why the span had
not been met before. The span now follows ``MON_SLICES``: 1.6 lane cycles a word plus 40, and at
least 200 (283 at 152 slices). The same first line had stopped a guard against the bench's double
tick in an earlier round (``tb/README.rst``, Weak points); the guard has not been tried again.

Results
-------

* ``make bench-cases THREADS=8``: ``bench cases: 0 of 60 runs failed, 0 of 0 listed misses failed
  as listed``, with the figures of before (read latency 5 cycles, first reload update 17.3 and
  20.0 ns, ``cu_rate`` 207.3 and 237.1 ns after ``phy_halted``, full sweep 16,384, 8,192 and 4,096
  cycles).
* The sign-off's bench alone at 6.4 Gb/s: 33 of 33 items at the top (twelve runs 77 s) and 18 of
  18 at the partition (90 s), every run ``BENCH PASS``, at a load of about 6.

* The partition's whole run at 6.4 Gb/s on this bench, started at commit ``c2469a1``::

      signoff run signoff/dsk_part.toml -D grade=6400 -j 8 --record --out build/signoff-6400/dsk_part

  SIGNOFF PASS, 28 checks, in 9,612 s (``runs/signoff/dsk_part-6400.txt``), with the figures of the
  run before (setup +5.8 ps, hold +7.4 ps, 30.16 mW, drop 0.475% on ``VDD`` and 0.404% on ``VSS``),
  bench 75 s, coverage 97.2% of lines and 96.9% of branches, and mutants 28 of 30 and 19 of 20
  (survivors 5, 12 and control 95). The figures that it recorded equal those in
  ``runs/signoff.csv``, which stays as it was, the power activity window (7,705 to 18,161 ns of
  ``workload``) included.
* The top's bench-dependent checks alone at 6.4 Gb/s on this bench::

      signoff run signoff/dsk_top.toml -D grade=6400 --only bench,coverage,mutants,gatesim -j 6 --out build/so-top-6400-bench

  bench 33 of 33 (82 s at a load of about 14), coverage 97.6% of lines and 96.3% of branches,
  gate-level 24 of 24, mutants 28 of 30 and 20 of 20 (survivors 2 and 9), in 4,090 s. Its power
  check, which reads the partition's run, was left out, since that run was under way.
* The sign-off's lock, design and bench checks alone at 5.6 Gb/s: 18 of 18 bench items at the
  partition (70 s) and 33 of 33 at the top (59 s).

* The bench-dependent checks alone at 5.6 Gb/s on this bench, at three cores each, side by side::

      signoff run signoff/dsk_part.toml -D grade=5600 --only bench,coverage,mutants,gatesim -j 3 --out build/so-part-5600-benchchecks
      signoff run signoff/dsk_top.toml -D grade=5600 --only bench,coverage,mutants,gatesim -j 3 --out build/so-top-5600-benchchecks

  Every check passed. Partition, in 8,149 s: bench 18 of 18 (58 s), coverage 97.2% of lines and
  96.9% of branches, gate-level 24 of 24, mutants 28 of 30 and 19 of 20 (survivors 5, 12 and
  control 95). Top, in 7,358 s: bench 33 of 33 (61 s), coverage 97.6% and 96.3%, gate-level 24 of
  24, mutants 28 of 30 and 20 of 20 (survivors 2 and 9). The draws are those of the 6.4 Gb/s runs.

What was not run
----------------

* No whole run of the top on this bench, at either grade, and no whole run of the partition at 5.6
  Gb/s on it. The top's whole runs passed on earlier benches (``runs/rate-1.rst`` and above), and a
  whole run of the top takes about three hours, which did not fit this session after the
  partition's.
* No release run at either grade.
* The top's power and IR checks at 6.4 Gb/s were not repeated with the partition's new run, whose
  recorded figures equal those of the run before.
* No probe of the sequencer's states on the present ``rate_toggle``, and no run with a PHY that
  samples ``cu_rate`` on the low-rate clock only (``tb/README.rst``, Weak points).
* The comment above the old-``phy_halted`` logic in ``rtl/dsk_rate_seq.sv`` still speaks of the
  PHY's "eight cycles" without naming the low-rate clock. The RTL was not touched, since any RTL
  change needs a new layout; the comment changes with the next RTL change.
