Release 1.1 (release-2)
=======================

Release 1.1 is the record of the closing run ``signoff-close-3`` (``make signoff`` of commit
``001fab0``). The release bars were run on the databases of that closing run, in its build folder,
with ``signoff run signoff/dsk_part.toml --release`` and then the same for the top, each into a
folder of its own (``build/signoff-release/LEVEL``). A release run makes every check, compares the
main figures with ``runs/signoff.csv`` (``record``), and allows nothing on the pending list, which is
empty::

    SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS dsk_top: 31 passed; not applicable: frozen, antenna, faults

``record`` passed at both levels (20 of 20 figures at the partition, 21 of 21 at the top), so the
release run gave the closing run's figures again within 2%: partition setup +0.86 ps, hold +7.4 ps,
capture hold +34.1 ps at SS and +12.3 ps at FF, 36.2 mW; top setup +19.8 ps, hold +13.7 ps, capture
hold +26.6 ps at SS and +13.7 ps at FF, 529 mW. The partition's run took 28 minutes and the top's
66, one after the other. ``doc/timing.rst`` is generated from this run.

The views for chip integration come from the same databases by ``make handoff`` with
``HANDOFF_AS_BUILT=1``, which wrote the capture SDC of both levels and read each back at SS, TT and
FF, and its fault case passed (``handoff faults caught``). Nothing built is committed.

Release 1.1 is commit ``acff766``, which holds the closing run's record and its documents; the
commits after it add this record and, apart from it, a bench check for the top's new sweep survivor
that neither run used. Not covered by the release: the items that the README lists as open, none of
which the sign-off judges as failed.
