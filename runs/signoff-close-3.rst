Closing run of release 1.1 (signoff-close-3)
============================================

One ``make signoff SIGNOFF_RECORD=--record THREADS=8`` of commit ``001fab0``, with an empty build
folder, rebuilt both levels with the capture mode, the top's scan clock tree and balance, and the
capture ECO rounds (``runs/capture-1.rst``), ran the whole sign-off of the partition and then of the
top in four modes, and then the project's own checks. It took 103 minutes on an otherwise idle
machine. Both verdicts are SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS dsk_part: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, faults, record

The run wrote ``runs/signoff.csv``; excerpts of both reports are in ``runs/signoff/``.

Results
-------

================================ ===================== =====================
Figure                           signoff-close-2       This run
================================ ===================== =====================
Modes                            3                     4 (with scan_capture)
Partition setup, hold (ps)       +0.93, +7.4           +0.86, +7.4
Partition capture hold SS, FF    not timed             +34.1, +12.3
Partition logic cells (um2)      7,997 (61.8%)         8,007 (61.9%)
Partition power (mW)             36.2                  36.2
Partition drop, VDD and VSS      0.424%, 0.488%        0.424%, 0.488%
Top setup, hold (ps)             +14.8, +14.8          +19.8, +13.7
Top capture hold SS, FF          not timed             +26.6, +13.7
Top drop, VDD and VSS            1.33%, 1.33%          1.33%, 1.33%
Top power with SRAMs (mW)        528.0                 528.8
Flat setup, hold (ps)            +22.3, +127.5         +22.3, +115.4
Flat capture hold (ps)           not timed             +2.2 (SS), +4.6 (FF)
Lane insertion, worst (ps)       312.2                 312.1
Lane skew, worst (ps)            32.3                  32.3
``ctl_clk`` skew SS, FF (ps)     30.9, 24.9            51.6, 35.5
SLVT share, partition and top    8.0%, 6.1%            8.0%, 6.8%
Mutants, partition               28 and 19             28 and 19
Mutants, top                     29 and 20             29 and 19
================================ ===================== =====================

The own checks: flow check, flat timing in all four modes at SS and FF, clock targets, utilization
(61.9%), bump sites, SLVT share, the PHY view (within 3 ps), the constraints table (56 exceptions),
equivalence of both netlists, the partition's scan shift (16 of 16 chains), the block's scan shift
from the top's pins (136 of 136 chains, 91,055 scan flip-flops), the four-state check and the
interlock proof with its fault case.

What moved
----------

The partition's setup margin fell by 0.07 ps, on the same ``dq_`` port path, because the capture ECO
rounds reroute nets beside the port registers; its drop is unchanged. The top gained 5 ps of setup,
as its layout was rebuilt from the clock tree on. The ``ctl_clk`` skew grew from 30.9 to 51.6 ps at
SS, within the 60 ps target: the capture hold cells and the scan clock balance buffers were placed
after the tree and moved its leaves in legalization, and this run did not separate the two causes.
Flat capture hold is thinnest on the flush link reset into partition 3 (+2.2 ps at SS).

At the top the sign-off's mutant check listed a control survivor that release 1.0's run did not:
``dsk_sweep.sv:125`` (the arm ``if (!sweep_run)`` never taken) in ``u_part4``, one of the partitions
where the bench's rate switches with lane resets now run. Whether the mutant sample or the bench's
change made the difference was not found in this session. It is listed in ``tb/README.rst`` and has
no better test yet.
