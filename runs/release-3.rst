Release 1.2 (release-3)
=======================

Release 1.2 is the record of the closing run ``signoff-close-4`` (``make signoff`` of commit
``cd8523e``). The release bars were run on the databases of that closing run, in its build folder,
with ``signoff run signoff/dsk_part.toml --release`` and then the same for the top, each into a
folder of its own (``build/signoff-release/LEVEL``). A release run makes every check, compares the
main figures with ``runs/signoff.csv`` (``record``), and allows no sign-off item on the pending
list. The list holds one row under the flow check's own key, which the sign-off does not read as
one of its items::

    SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS dsk_top: 31 passed; not applicable: frozen, antenna, faults

``record`` passed at both levels (20 of 20 figures at the partition, 21 of 21 at the top), so
the release runs gave the closing run's figures again: partition 27.12 mW against the goal of
31.5, setup +20.8 ps, hold +0.53 ps, drop 0.365%; top 455.8 mW against the goal of 495, setup +22.3 ps, hold +8.0 ps (capture at SS), drop
1.00%. The partition's run took 28
minutes and the top's 75, one after the other. ``doc/timing.rst`` is generated from
these runs.

The views for chip integration come from the same databases by ``make handoff``, whose Liberty
checks are now taken under the 5% derates. All 24 SDC read-backs passed, and the fault case was
caught (``handoff faults caught``). Nothing built is committed.

Both runs' mutant checks drew the survivors of the closing run again (partition 5, 12, control
95 and 97; top 2, 9 and control 111, ``tb/README.rst``), and the top's caught ``dsk_sweep.sv:125``
in ``u_part4`` twice: control mutant 96, the arm ``if (!sweep_run)`` never taken, which release
1.1 left alive, by ``workload``, and mutant 5 by ``dwell_max``. So the check added to ``workload``
after release 1.1 kills that survivor in the sign-off's own mutant check.

The commits between ``cd8523e`` and this record change no layout script or RTL: they mend the
report script, the flow check's key for a listed miss, the floorplan check's chain walk and the
hand-off views, and add the documents.

Not covered by the release: the items that the README lists as open. Of them only the partition's
capture hold at FF by the flow's own extraction (-3.75 ps, where the sign-off reads +0.53 ps) is a
miss of one of the project's own checks, and it stands in ``signoff/pending`` under that check's key.
