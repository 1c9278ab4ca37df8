Closing run of both levels (signoff-close-1)
============================================

One ``make signoff SIGNOFF_RECORD=--record THREADS=8`` of commit ``62816f5``, in a fresh clone with
an empty build folder, rebuilt both levels from synthesis to GDS with their ECO stages, ran the
whole sign-off of the partition and then of the top, and then the project's own checks. It took
111 minutes on the 15 cores of this machine, beside other checks (load 13 to 18): about 6 for the
layouts of both levels, 30 for the partition's sign-off, 71 for the top's (most of it in its
timing audits) and 4 for the own checks. Both verdicts are SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS dsk_part: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable in a run that writes the record; the run wrote ``runs/signoff.csv``.
Excerpts of both reports are in ``runs/signoff/``. The layouts repeat exactly: the final DEF of
each level equals that of a scratch build of commit ``22bece9`` at the same thread count, whose
pictures are in ``doc/pictures/``.

Results
-------

The earlier figures are those on record before this work (the partition's run recorded in commit
``1a44921`` and the top's in commit ``d09a33a``, on the layouts of commits ``b567f92`` and
``c0d86d0``), when the top was open on ``constrained`` and ``exceptions``.

================================ ===================== =====================
Figure                           Before                This run
================================ ===================== =====================
Partition verdict                PASS                  PASS
Partition die (um2)              14,014                13,446
Partition logic cells (um2)      8,049                 7,986 (61.7% of core)
Partition setup, hold (ps)       +11.4, +7.5           +5.0, +7.0
Partition power (mW)             16.0                  15.8
Partition IR drop                0.23%                 0.23%
Top verdict                      OPEN (2 rows)         PASS
Top die (um2)                    178,234               172,468
Top setup, hold (ps)             +16.7, +9.3           +22.1, +7.6
Top power with SRAMs (mW)        356.5                 354.5
Top timed endpoints              66,035                58,214
Top exceptions                   18                    22
Flat timing, worst setup (ps)    +44.9                 +35.3 (``func_hi``, SS)
Flat timing, worst hold (ps)     -                     +122.0 (FF)
Lane insertion, worst (ps)       -                     305.8 (low rate, SS)
Lane skew, worst (ps)            -                     32.0 (low rate, SS)
``ctl_clk`` skew (ps)            -                     35.2 (SS)
================================ ===================== =====================

The partition lost 6.4 ps of setup to its smaller outline and to the disabled scan arcs, which
moved the repair's work, and its worst path is a lane-clock path inside the partition. The top's
fewer timed endpoints come from the case analysis of ``runs/top-constrained-1.rst``: the clock that
a mode holds no longer times its registers in that mode.

What the run did not cover
--------------------------

* The bench of this run is that of commit ``62816f5``. The bench that followed it (commit
  ``0f0e456``) was run by the sign-off's bench, gate-level and mutants checks alone, and then in
  the whole runs of ``runs/signoff-close-2.rst``.
* The drop was judged at the whole workload run's average power. At the power of sustained traffic
  the partition's drop was over its share (``runs/part-ir-1.rst``).
* Power and IR drop rest on the typical-only SRAM view and on the partition's own power figure
  inside the top, so both are estimates, as the sign-off notes.
* The sign-off's LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device; its
  DRC ran on 36 of the partition's 150 windows, drawn by the sign-off.
