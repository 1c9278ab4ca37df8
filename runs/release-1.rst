Release 1.0 (release-1)
=======================

Release 1.0 is commit ``aa76fa9``, the record of the closing run ``signoff-close-2``. The release
bars were run on the databases of that closing run, in its build folder, with
``signoff run signoff/dsk_part.toml --release`` and then the same for the top. A release run makes
every check, compares the main figures with ``runs/signoff.csv`` (``record``), and allows nothing on
the pending list, which is empty::

    SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS dsk_top: 31 passed; not applicable: frozen, antenna, faults

``record`` passed at both levels (20 of 20 figures at the partition, 21 of 21 at the top), so the
release run gave the closing run's figures again within 2%: partition setup +0.9 ps, hold +7.4 ps,
36.2 mW; top setup +14.8 ps, hold +14.8 ps, 528 mW. ``doc/timing.rst`` is generated from this run.

The views for chip integration come from the same databases by ``make handoff``, which ran on them
with its fault case (``handoff faults caught``). Nothing built is committed.

Not covered by the release: the items that the README lists as open, none of which the sign-off
judges as failed.
