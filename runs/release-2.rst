Release 1.1 (release-2)
=======================

Release 1.1 is the record of the closing run ``signoff-close-3`` (``make signoff`` of commit
``001fab0``). The release bars were run on the databases of that closing run, in its build folder,
with ``signoff run signoff/dsk_part.toml --release`` and then the same for the top, each into a
folder of its own (``build/signoff-release/LEVEL``). A release run makes every check, compares the
main figures with ``runs/signoff.csv`` (``record``), and allows nothing on the pending list, which is
empty::

    SIGNOFF PASS dsk_part: 29 passed; not applicable: frozen, macros, antenna, levels, faults

``record`` passed at the partition (20 of 20 figures), so the release run gave the closing run's
figures again within 2%: setup +0.86 ps, hold +7.4 ps, capture hold +34.1 ps at SS and +12.3 ps at
FF, 36.2 mW. The partition's run took 28 minutes.

The top's release run was still running when this record was written.
