Release 1.3 (release-4)
=======================

Release 1.3 adds the 6.4 Gb/s grade (``lclk_hi`` 625 ps, ``lclk_lo`` 1250 ps) on one layout, the
layout of commit ``994b11b``. It was built so:

1. ``make signoff THREADS=8 SIGNOFF_RECORD="--release --record"`` from a clean build folder, at
   the flow of commit ``aa86eb9``: every layout stage of both levels to GDS, ECO stages included,
   and the pin orders and PHY view. Its sign-off step then stopped at once with ``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of your own``: the sign-off
   does not record and apply the release bars in one run. ``make release-grade`` now holds the
   release command on its own.
2. The record of the partition's figures on that build: ``signoff run signoff/dsk_part.toml -D
   grade=6400 --only bench,size,placement,routing,slack,power,constrained,exceptions --record``.
3. The partition's release run on it failed one electrical item (172 sample inputs with no buffer
   between pin and register). Commit ``130ca8c`` gives them a port buffer in the routing stage,
   and ``make final-part THREADS=8`` rebuilt the partition from there.
4. The top built on that partition missed a crossing by 30.8 ps behind hold cells that no mode
   needed; commit ``994b11b`` adds the ECO stage's unhold round, and ``make final-top THREADS=8``
   rebuilt the top from its ECO stage. The partition's ECO stage ran again with it and gave the
   same GDS and views byte for byte (``md5sum``).
5. The partition's figures again on the rebuilt layout: ``signoff run ... --only
   placement,routing,slack,power,electrical --record``; then its release run, ``signoff run
   signoff/dsk_part.toml -D grade=6400 --release --out build/signoff-6400/dsk_part``.
6. The top's whole sign-off with its record: ``signoff run signoff/dsk_top.toml -D grade=6400
   --record --out build/signoff-6400/dsk_top``. A record run of the top's moved figures alone,
   meant to come before a release run, was killed by the kernel for memory after 35 minutes while
   three other runs shared the machine, and there was no time left for both that and a release run,
   so the top has a whole run and no release run.

Results::

    SIGNOFF PASS dsk_part-6400: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS dsk_top-6400: 30 passed; not applicable: frozen, antenna, faults, record

The partition's release run: 30.60 mW against the goal of 31.5, setup +6.9 ps at SS with the output
ports (290 ps outside the pins), hold +7.7 ps, drop 0.338% on VDD and 0.335% on VSS, port skew
22.8 ps against 31.25, record 20 of 20 figures within 2%. The top's whole run: 493.97 mW against the goal of 495, setup +8.5 ps
(+12.0 ps at the ``st_`` pins), hold +14.1 ps, drop 1.12% on VDD and 1.13% on VSS, the level
check reading the partition's release run as PASS, and 12 figures written to the record.

The project's own checks on the same databases (``make reports-part reports-top check-flow
check-flat check-clocks check-util check-bumps check-vt check-phy-view check-constraints-doc equiv
check-scan check-scan-top check-x proof-mux proof-mux-fault THREADS=4``) all pass: flow check at
both levels, flat timing in every mode at SS and FF (``func_hi`` SS +13.7 ps, capture hold +32.5 ps
at FF), lane skew from the top's pins 52.5 and 52.0 ps at SS and 32.0 and 31.5 at FF, insertion
at most 272.4 and 289.4 ps, ``ctl_clk`` skew 32.8 and 24.4 ps, utilization 61.7%, SLVT 15.5% and
18.3%, equivalence of both final netlists with their RTL, scan shift of the partition's 16 chains
and of all 136 from the top's pins, the four-state check, the interlock proof and its fault case,
the PHY view at both grades, the constraints table and the bump sites.

At 5.6 Gb/s the partition's ``--only slack,power,goals`` run on the same databases (``build/sx/
p5600/dsk_part``) passed slack (+15.0 ps, hold +7.7 ps) and power (26.86 mW); its goals item errs
only because a run without the placement check measures no die area. The top's ``--only slack`` run
at 5.6 Gb/s (``build/sx/p5600/dsk_top``) passed, +22.7 ps with hold +14.1 ps. No whole run or release run
of either level was made at 5.6 Gb/s on this layout, so the grade's last sign-off stays release
1.2's (commit ``cd8523e``, ``runs/release-3.rst``).

``doc/timing.rst`` is generated from these two runs (``make timing-summary``). ``make handoff``
built the views of both levels from these databases, and its 36 SDC read-backs (both grades) passed; its fault case was not run.
