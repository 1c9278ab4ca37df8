Release runs on the final bench: the top at 5.6 Gb/s and the partition at 6.4 Gb/s (rate-5)
===========================================================================================

The layout built from commit ``3b65418`` (``runs/rate-1.rst``) and the bench of commit ``c2469a1``
(``runs/rate-3.rst``) are unchanged in this record. ``runs/rate-4.rst`` left the top's whole run at
5.6 Gb/s on this bench unmade, and release runs only of the partition at 5.6 Gb/s. A release run
holds every check of a whole run and adds the release bars: ``record`` (the main figures within 2%
of ``runs/signoff.csv``), and no open item. So the top at 5.6 Gb/s was run with the release bars at
once, into a folder of its own; its level check reads the partition's release run at the same grade
in the folder beside it (``build/release-5600/dsk_part``, ``runs/rate-4.rst``). One sign-off ran at
a time.

Top at 5.6 Gb/s, release run
----------------------------

Started at commit ``89a2704``::

    signoff run signoff/dsk_top.toml -D grade=5600 -j 14 --release --out build/release-5600/dsk_top

SIGNOFF PASS, 31 checks, in 7,869 s (``runs/signoff/dsk_top-5600-release.txt``): setup +9.8 ps,
hold +15.7 ps, 458.44 mW with each partition at its run's 26.47 mW, drop 0.973% on ``VDD`` (at
``u_part7``) and 0.980% on ``VSS`` (at ``u_part5``), port skew 12.2 ps against 47.6 at the ``ctl_clk`` port registers, coverage 97.6% of lines
and 96.3% of branches, gate-level 24 of 24, mutants 28 of 30 and 20 of 20 (survivors 2 and 9, as
at 6.4 Gb/s), bench 33 of 33 (the twelve runs took 52 s), ``drc`` clean on its 360 windows,
``levels`` on the partition's release report, and ``record`` 21 of 21: every recorded figure equals
``runs/signoff.csv``, which was recorded by the whole run on the bench before (``runs/rate-3.rst``)
and is unchanged. This is the top's first run at 5.6 Gb/s on this bench, and it closes the item that
``runs/rate-4.rst`` left open. As in the whole runs, the timer's audits at SS were the tail:
``drc`` passed at 5,218 s and ``clocks`` at 7,737 s.

Partition at 6.4 Gb/s, release run
----------------------------------

Started at commit ``89a2704`` once the top's run above had ended, again into a folder of its own, so
that the whole run of ``runs/rate-3.rst`` in ``build/signoff-6400/dsk_part`` stays in place::

    signoff run signoff/dsk_part.toml -D grade=6400 -j 14 --release --out build/release-6400/dsk_part

SIGNOFF PASS, 29 checks, its last check at 4,167 s by the sign-off's clock and about 75 minutes
from the command's start (``runs/signoff/dsk_part-6400-release.txt``): setup +5.8 ps (the output
ports), hold +7.4 ps, 30.16 mW, drop 0.475% on ``VDD`` and 0.404% on ``VSS`` (both at
``port_branch_0``, against 0.5%), port skew 20.2 ps against 31.25 at the lane registers, coverage 97.2% of lines and 96.9% of
branches, gate-level 24 of 24, mutants 28 of 30 and 19 of 20 (survivors 5, 12 and control
95, as at 5.6 Gb/s), bench 18 of 18 (71 s), and ``record`` 20 of 20: every recorded figure equals
``runs/signoff.csv``, which is unchanged. The thin margins of the 6.4 Gb/s grade (the drop, the
output ports, the power goal) are those of the whole run and are listed in the README.

What was not run
----------------

* The top's release run at 6.4 Gb/s. Its level check reads the partition's report at that grade in
  the folder beside its own, which the partition's release run above wrote; at two to two and a half
  hours it could not end inside this session after that run. The top's whole run at 6.4 Gb/s on this bench
  passed (``runs/rate-4.rst``).
* No whole run of the top at 5.6 Gb/s with ``--record`` on this bench: the release run above holds
  the same checks, and its ``record`` check found every recorded figure unchanged, so the file has
  nothing new to take.
