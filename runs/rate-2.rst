Whole runs at 5.6 Gb/s and bench runs for the mutant survivors (rate-2)
=======================================================================

The layout built from commit ``3b65418`` (``runs/rate-1.rst``) had whole sign-off runs at 6.4 Gb/s
only; at 5.6 Gb/s it had ``--only`` runs. This record adds the whole runs at 5.6 Gb/s, on the same
databases, and the bench runs written for four mutants that the sign-off had left alive. No layout
input changed, so the layout was not built again.

Bench runs for the survivors
----------------------------

The testbench is no longer locked, so the survivors whose missing run was known got one, each in
one of the sign-off's twelve runs (merge ``b347ec5``, ``tb/README.rst``, Mutants):

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Survivor
     - What the bench now does
     - Run
   * - Top 11, ``dsk_rate_seq.sv:199``: the old-``phy_halted`` count skips 95, so its 96-cycle
       wait never ends
     - In every partition a request moves back 4 lane cycles after the PHY first sees ``cu_rate``
       at its request, so that the PHY stays halted and the sequencer must go on after 96 cycles
     - ``rate_switch``
   * - Partition control 97 and top control 111, ``dsk_drift.sv:257``: a stale low-rate step
       state loading ``code_lo``
     - A low-rate walk in partitions 0 and 1, ring writes to four low-rate codes, and a change to
       the high rate and back that sends all 152 codes of both rates
     - ``drift``
   * - Partition 20, ``dsk_cfg.sv:149``: a pin's ``SKEW_HI`` taking the writes of the pin 32 away
     - ``SKEW_HI`` written at every pin of partitions 0 and 1, pins 32 apart 4 apart, and all 304
       entries read back
     - ``ring``

Each run failed on a copy of the RTL with the survivor's change made by hand and passed on the real
RTL (commands and first failing lines in ``tb/README.rst``). The copies change a whole module or
table, and the sign-off's draws can be narrower, so they show that the case is reached, not that the
draw is caught. The additions cost about 5.4 s of processor time, most of it in ``ring``, and ``make
bench-cases`` passed all 48 runs again.

The top's whole run at 5.6 Gb/s on this bench (below) caught 11 by ``rate_switch`` and control 111
by ``drift``. The sign-off's partition mutant check on this bench (``signoff run signoff/dsk_part.toml -D grade=6400 --only mutants -j 3 --out
build/signoff-mut/dsk_part``, 1,770 s) caught 20 (by ``ring``) and left 97:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1770 s
           note: survivor 5 (all): rtl/dsk_flush_tx.sv:41: 'stretch_q != 3'd0' stuck at 0, ...
           note: survivor 12 (all): rtl/dsk_ring_port.sv:167: bit 0 of a constant inverted in 'if (ack_sync) begin', ...
           note: survivor 95 (control): rtl/dsk_drift.sv:302: u_drift.send stuck at 1 as the condition of 'if (send) begin', ...
           note: survivor 97 (control): rtl/dsk_drift.sv:257: u_drift.step_write stuck at 1 in 'step_write && !step_rate', ...

The sign-off's mutated netlist unrolls the ``code_lo`` table, and draw 97 acts on pin 106's entry
alone. Only a low-rate walk of group 2 puts ``step_pin`` at 106, for one cycle, and the new case
walks group 0, so it cannot reach the draw. A copy of ``dsk_drift.sv`` that changes every entry of
partition 0 failed ``drift`` in two states at both periods (``p0 code update of pin 38 carries 65,
expected 64``), and the sign-off's own mutated model passed it. A run that lands a low-rate write,
or a rate request, in the cycle in which a low-rate walk of group 2 stands at pin 106 was not
written (``tb/README.rst``).

Sign-off at 5.6 Gb/s
--------------------

Commands, one at a time, on the databases of the layout built from commit ``3b65418``::

    signoff run signoff/dsk_part.toml -D grade=5600 -j 8 --record --out build/signoff-5600/dsk_part
    signoff run signoff/dsk_top.toml  -D grade=5600 -j 12 --record --out build/signoff-5600/dsk_top

The partition's run started at commit ``441d788``, on the bench before the survivors' cases, and
shared the machine with a rehearsal of CI (``runs/ci-1.rst``). The top's started at commit
``b347ec5``, on the bench with them, while the partition's was still in its audits.

* Partition: SIGNOFF PASS, 28 checks (``runs/signoff/dsk_part-5600.txt``), in 158 minutes. Setup
  +13.5 ps (``fl_data``), hold +7.4 ps (``scan_shift`` at FF), power 26.47 mW (goal 31.5), drop
  0.417% on ``VDD`` and 0.355% on ``VSS``, port skew 20.2 ps against 35.7 over all 1,842 port
  registers, mutants 28 of 30 and 18 of 20 (survivors 5, 12, 95 and 97). The timer's audits took
  most of the time: the last, ``scan_capture`` at SS, ran from the 103rd to the 156th minute.
* Top: SIGNOFF FAIL on ``levels`` alone, 29 checks passed (``runs/signoff/dsk_top-5600.txt``), in
  166 minutes. The run takes the partition's report when it starts (a run of ``levels`` alone
  passed once the partition's run had ended), and the partition's whole run was still under way
  then. So the check found no passing report and failed with ``dsk_part: no run of its own has
  judged this GDS``, and power counted the partitions by their Liberty alone (246.67 mW, which is
  no block figure). We started the top's run 39 minutes before
  the partition's had ended, reading wrongly that the check is made last. Every other check passed:
  setup +9.8 ps (``u_rx0.fl_rptr[3]`` into partition 0, ``func_hi`` at SS), hold +15.7 ps, drop
  0.82% on ``VDD`` and 0.93% on ``VSS``, bench (read latency 5 cycles, full sweep 622,592 cycles),
  mutants 28 of 30 and 20 of 20 (survivors 2 and 9), DRC, LVS, equivalence, clocks, SDC,
  constrained and exceptions. The timer's audits took most of the time; the last, ``scan_shift`` at
  SS, ended after 161 minutes.
* Top, once the partition's run had passed: ``--only levels`` passes (``dsk_part`` read from
  ``build/signoff-5600/dsk_part``), and ``--only levels,power,goals --record``
  (``build/signoff-5600/dsk_top-power``) passes power at 458.44 mW, each partition counted at its
  own run's 26.47 mW, and levels. Its goals failed for want of the bench and area figures, which
  such a run does not measure and which the whole run had passed.

So at 5.6 Gb/s the partition is signed off, and the top is not: its whole run fails ``levels``, and
the runs that followed pass the checks that it failed or that depend on it, which is no sign-off.
A whole run of the top at 5.6 Gb/s, started after the partition's, is the next run.

What was not run
----------------

* No release run at either grade, and no whole run of the top at 5.6 Gb/s that passes (above).
* The 6.4 Gb/s whole runs were not repeated on the bench with the survivors' cases, so their bench,
  gate-level, coverage and mutant figures are those of the bench before.
* Partition control 97 has no case that reaches its draw (above).
