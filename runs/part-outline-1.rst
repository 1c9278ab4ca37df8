Partition at its 62% outline (part-outline-1)
=============================================

At the RTL freeze the routed partition held 8,049 um\ :sup:`2` of logic cells in a core of
13,498 um\ :sup:`2`, 59.6%, and its die of 14,014 um\ :sup:`2` was over the outline goal that the
specification's limits now carry (13,500 um\ :sup:`2`). The floorplan had been sized from an early
estimate of 8,300 um\ :sup:`2`, and the utilization check accepted anything from 50 to 64%.

Fix
---

The floorplan now derives the core from the routed logic area at 62% and 3:2 on the site and row
grid (the specification, Partition floorplan): 344 rows and 2,580 sites, a core of
139.32 x 92.88 um and a die of 141.48 x 95.04 um. ``make check-util`` holds the routed partition to
61 to 63% of its core, counting logic cells only. On the layout of commit ``c0d86d0`` it failed::

    die 14014 um2, core 13498 um2, 51482 logic cells of 8049 um2, utilization 59.6% (band 61 to 63%)
    UTILIZATION FAIL

The top follows from the narrower view: 1,492.45 x 115.56 um, 172,468 um\ :sup:`2` against the goal
of 173,500 um\ :sup:`2`.

Two faults of the new outline showed up on the way, both from the constraints change of
``runs/top-constrained-1.rst`` rather than from the size.

* The partition's first whole run failed electrical at SS: 32 port registers' SE pins saw 373 ps of
  slew against 320 ps. ``scan_en`` is held by case analysis, so no repair before the ECO saw its
  wire. The partition's ECO now starts with a design round that lifts the case analysis, as the
  top's always did (3 slew violations, 2 buffers).
* The top's first whole run failed electrical in shift on the ``scan_clk`` wire, for the same
  reason (one BUFx2 driving ten loads along the die, 208.6 fF against 92.2 fF). The place step now
  lifts the case analysis for its own repair.

Results
-------

Own timing after the ECO stage (SS setup, FF hold), and the sign-off's where a whole run was made.
The trial column is a scratch build of the commit named.

====================== ================= ======================= =========================
Partition              commit c0d86d0    trial of ``e2d8630``    closing run, ``62816f5``
====================== ================= ======================= =========================
Die (um2)              14,014            13,446                  13,446
Logic cells (um2)      8,049             7,984                   7,986
Utilization            59.6%             61.7%                   61.7%
Setup, own             -                 +7.4                    +4.2
Setup, sign-off        +11.4             +17.3                   +5.0
Hold, sign-off         +7.5              +7.2                    +7.0
====================== ================= ======================= =========================

The trial of ``e2d8630`` passed every check of the partition's whole run up to coverage when it
was stopped for the next change; its top failed electrical as above. The closing run
(``runs/signoff-close-1.rst``) passed every check at both levels, ``make check-util`` among them::

    die 13446 um2, core 12940 um2, 51142 logic cells of 7986 um2, utilization 61.7% (band 61 to 63%)
    UTILIZATION PASS
