Whole runs on the final bench, flat timing at 5.6 Gb/s and content stamps for the last stages (rate-4)
======================================================================================================

The layout built from commit ``3b65418`` (``runs/rate-1.rst``) is unchanged in this record, and so
are the testbench and the rate-change contract of ``runs/rate-3.rst``. That record left the top's
whole runs at both grades and the partition's whole run at 5.6 Gb/s on earlier benches. This one
repeats them on the bench of commit ``c2469a1``, one whole run at a time, each level's after the
partition's at the same grade, since the top's level check reads the partition's report.

Top at 6.4 Gb/s
---------------

Started at commit ``432dd62`` on the partition's whole run of ``runs/rate-3.rst``::

    signoff run signoff/dsk_top.toml -D grade=6400 -j 14 --record --out build/signoff-6400/dsk_top

SIGNOFF PASS, 30 checks, in 9,367 s (``runs/signoff/dsk_top-6400.txt``): setup +9.8 ps, hold
+15.7 ps, 491.55 mW with each partition at its run's 30.16 mW, drop 1.11% on ``VDD`` (at
``u_part7``) and 1.12% on ``VSS`` (at ``u_part5``), coverage 97.6% of lines and
96.3% of branches, gate-level 24 of 24, mutants 28 of 30 and 20 of 20 (survivors 2 and 9), bench 33
of 33 (the twelve runs took 90 s at a load of about 14). The 19 figures that it recorded equal those
in ``runs/signoff.csv``, which is unchanged. The timer's audits at SS were again the tail: ``drc``
passed at 6,636 s and ``clocks`` at 9,262 s, and from about the 110th minute only the audits ran,
one core each.

Partition at 5.6 Gb/s
---------------------

Started at commit ``432dd62`` once the top's run above had ended::

    signoff run signoff/dsk_part.toml -D grade=5600 -j 14 --record --out build/signoff-5600/dsk_part

SIGNOFF PASS, 28 checks, in 3,959 s (``runs/signoff/dsk_part-5600.txt``): setup +13.5 ps, hold
+7.4 ps, 26.47 mW, drop 0.417% on ``VDD`` and 0.355% on ``VSS`` (both at ``port_branch_0``),
port skew 20.2 ps against 35.7 at the lane registers, coverage 97.2% of lines and 96.9%
of branches, gate-level 24 of 24, mutants 28 of 30 and 19 of 20 (survivors 5, 12 and control 95),
bench 18 of 18 (60 s). The 18 figures that it recorded equal those in ``runs/signoff.csv``. The
partition's whole run at 6.4 Gb/s took 9,612 s at 8 cores (``runs/rate-3.rst``); here the timer's
audits ended in the 63rd minute. Whether the core count or the grade made the difference was not
traced.

Partition release run at 5.6 Gb/s
---------------------------------

With the stopped top run's cores free, the partition's release bars at 5.6 Gb/s were run into a
folder of their own, so that the whole run that the top's level check reads stayed in place::

    signoff run signoff/dsk_part.toml -D grade=5600 -j 14 --release --out build/release-5600/dsk_part

SIGNOFF PASS, 29 checks, in 4,766 s (``runs/signoff/dsk_part-5600-release.txt``), record 20 of 20
figures within 2%, with the figures of the whole run above.

Flat timing at 5.6 Gb/s
-----------------------

``make check-flat`` timed both levels flat at the layout's own grade only. It now runs both grades,
the 5.6 Gb/s logs in ``build/dsk_top/flat-5600/``. The 5.6 Gb/s sessions were first run by hand,
two at a time at four threads, with the target's commands, and then ``make check-flat THREADS=2``
ran all sixteen sessions:

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1
   :widths: 26 18 18 38

   * - Mode and corner
     - 6.4 Gb/s
     - 5.6 Gb/s
     - Worst path at 5.6 Gb/s
   * - ``func_hi`` SS setup
     - +12.8
     - +33.7
     - ``u_rx1.fl_rptr[2]`` to ``u_rx1.word[8]``, a ``ctl_clk`` path of the flush link
   * - ``func_hi`` FF setup
     - +139.2
     - +228.2
     - ``u_part6/u_dqout.st_perr[2]`` to ``st_perr_p6[2]``
   * - ``func_lo`` SS setup
     - +33.7
     - +33.7
     - the same flush link path
   * - hold, worst of every mode
     - +27.4 (``scan_capture`` FF)
     - +27.4
     - ``u_rx4.fl_rptr[2]`` to ``u_part4/u_flush_tx.u_rptr_sync.stage_q[2]``

Every session printed ``FLAT TIMING PASS``. The high-rate output ports gain the 89 ps of the longer
period, so at 5.6 Gb/s the worst setup path is the flush link's, which no lane clock times. Hold
does not move with the period.

Content stamps for the last stages
----------------------------------

This session's checkout was new, with the build folder of an earlier session under it. A dry run of
``make check-flat`` listed the partition's ECO stage, both levels' final stages and their GDS and
parasitics, and the partition's timing views, and through the views the whole top, as out of date:
those rules named their scripts as plain prerequisites, and a new checkout gives every script a new
date. The earlier stages already rebuilt only on a change of content (a stamp file holding a hash
of the inputs). The ECO stage, the final database, the GDS, the timing views and the parasitics of
each level now have stamps of their own. Their stamps on the existing build were written with the
tools set to ``false``, so that any stage taken as out of date would have failed at once, and then
dated one second before their products; ``make`` with the tools set so then found
``final.spef`` of both levels, the top's GDS and the partition's views up to date, and ``make
check-flat`` started its sessions with no stage run before them. A clean build is the same as
before, since no recipe changed.

What was not run
----------------

* The top's whole run at 5.6 Gb/s on this bench. One was started after the partition's, at 14
  cores, and stopped after a minute, since at about 9,400 s it could not end inside the session.
  Its start emptied ``build/signoff-5600/dsk_top``; the excerpt of the run before stays in
  ``runs/signoff/dsk_top-5600.txt``. The top's whole run at that grade on record is the one of
  ``runs/rate-3.rst``, on the bench before the rate-change contract.
* No release run of the top at either grade, and none of the partition at 6.4 Gb/s.
* The hand-off views, pin orders and PHY view rules still rebuild on dates. They are products
  that no stage reads, and were not rebuilt in this session.
