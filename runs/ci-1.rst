CI in lanes (ci-1)
==================

The CI run of commit ``441d788`` was stopped at its limit of 10,800 s. ``make ci`` ran every step
one after another: the sign-off's bench group of both levels at both grades, the top's mutants, the
bench cases, both levels to GDS with their ECO stages, the timing reports, the project's checks, and
last the sign-off's early runs. The partition's early run passed (its longest item 321 s). The
top's was still running when the limit came, with ``exceptions`` passed at 2,975 s:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2975 s
   make[1]: [Makefile:356: early] Error 143 (ignored)
   make: *** [Makefile:435: ci] Terminated

Cause
-----

Nothing failed; the steps simply added up. The top's early run is the longest single step. Its
audit of each mode traces the paths from every one of the top's ports before and after the
constraints, on one core a mode, and took about 50 minutes alone on the CI machine. The bench group
builds the whole bench in the simulator four times (two levels, two grades), and the mutant check
builds a mutated model and runs the bench some fifty times. None of these needs the layout, and
the early runs need only the placed database of their level.

Fix
---

``make ci`` now runs three lanes side by side (commits ``49a6f60``, ``18e4e49`` and ``6866860``):

* the layout lane builds both levels and starts each level's early run as soon as that level is
  placed, beside the routing, ECO stages and checks that follow;
* the bench lane runs the four bench-group runs side by side and then the bench cases;
* the mutant lane runs the top's mutant check.

The bench and mutant lanes run under ``nice`` so that the early run's audits keep their cores. Each
lane's targets print as they end. No step was dropped. Coverage was added, at the top at 6.4 Gb/s,
as the requirements ask from RTL freeze on.

Rehearsal
---------

``bash .ci/run`` was run on commit ``49a6f60`` in a clean clone with an empty ``HOME``, beside the
partition's whole 5.6 Gb/s sign-off at ``-j 8`` (load 12 to 20). It passed (``CI PASS``) in 6,056 s.
In that commit the bench lane still ran its four runs one after another.

========================================= ============= ===============
Step (rehearsal of ``49a6f60``)           Ended at      Took
========================================= ============= ===============
Partition placed                          2 min         
Partition early run                       16 min        844 s
Partition to GDS                          20 min        
Top placed                                25 min        
Top to GDS                                42 min        
Reports and every own check               about 67 min  
Mutant lane                               43 min        2,581 s
Bench lane, top at 6.4 Gb/s (coverage)    32 min        1,885 s
Bench lane, partition at 6.4 Gb/s         59 min        1,613 s
Bench lane, top at 5.6 Gb/s               74 min        922 s
Bench lane, partition at 5.6 Gb/s         88 min        821 s
Bench cases (48 runs)                     97 min        
Top early run                             about 100 min about 75 min
========================================= ============= ===============

The top's early run is now the critical path, at about 100 minutes from the start beside a loaded
machine. The bench lane of ``18e4e49`` runs its four runs at once. Run alone as ``nice -n 10 make
function THREADS=8`` in the same clone, beside the top's whole sign-off at ``-j 12`` and the
partition's audits, it took 1,540 s: the three runs without coverage ended after about 12.5
minutes each, and the top's run with coverage after about 25. The machine's memory in use peaked at
28.9 GB. With the bench cases the lane now ends at about 35 minutes, well before the top's early run.

A second rehearsal, of commit ``2270955`` (the lanes of ``18e4e49``, with the early runs at the
bench group's 3 cores), ran beside the top's 5.6 Gb/s sign-off audits and was stopped after 68
minutes. The bench lane's four runs ended at 18 to 19 minutes and the top's with coverage at 37, the
mutant lane at 42 (2,477 s), and the layout lane had placed the top at 21 minutes and was in its
fault cases at 67. But the top's early run, at 3 cores, audited its modes one after another: its
first audit (``func_hi`` at SS) began at 27 minutes and had not ended 41 minutes later. In the first
rehearsal, at 4 cores, three audits had ended by the time the fourth began, and the run took about
75 minutes. The early runs now take 8 cores of their own (``EARLY_JOBS``, commit ``6866860``).

On the placed DEF of the second rehearsal, alone on the machine at 8 cores, the top's early run
was auditing three modes side by side by its 8th minute. ``scan_shift`` at SS ended at its 13th minute
and ``scan_capture`` began then. The two functional modes' audits had written about 11 MB of their
results by then and then slowed to about 0.25 MB in 7 minutes, and were still running at
the 21st minute, when this record was written. The run's total time is not in this record, so a CI
time with these settings is an estimate: the top is placed at about 21 to 25 minutes, and its early
run took 50 minutes in the CI run of ``441d788`` and about 75 in the first rehearsal.

Landing
-------

The CI run of the landing at commit ``174f183``, with the settings of ``6866860`` (three lanes, the
early runs at 8 cores), passed in 4,771 s (about 80 minutes). CI keeps its output only for a run that
fails, so the time of each lane in that run is not on record. The critical path is still the top's
early run, which starts when the top is placed, at about 21 to 25 minutes.

The next landing, at commit ``a623ce6``, failed CI after 29 s, in its first step: the documents
check stopped on ``tb/README.rst:408: (ERROR/3) Malformed table. Text in column margin in table
line 68.`` The ``rate_flutter`` row's count of checks began one column early. Commit ``084e593``
moved it back, and every document that CI parses was parsed again with ``--halt=2`` before the next
landing. A local rehearsal of the whole CI had not been run on ``a623ce6``.
