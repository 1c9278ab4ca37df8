Closing run on the partition's new grid (signoff-close-2)
=========================================================

One ``make signoff SIGNOFF_RECORD=--record THREADS=8`` of commit ``0795bef``, in a fresh clone with
an empty build folder, rebuilt both levels with the partition's M5 straps every 4.8 um
(``runs/part-ir-1.rst``) and the bench of commit ``0f0e456``, ran the whole sign-off of the
partition and then of the top with power over the workload's sustained traffic, and then the
project's own checks. It took 115 minutes beside a CI run on the same commit (load 10 to
16 on 15 cores). Both verdicts are SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS dsk_part: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, faults, record

The run wrote ``runs/signoff.csv``; excerpts of both reports are in ``runs/signoff/``.

Results
-------

================================ ===================== =====================
Figure                           signoff-close-1       This run
================================ ===================== =====================
Partition M5 strap pitch         5.4 um                4.8 um
Partition setup, hold (ps)       +5.0, +7.0            +0.9, +7.4
Partition logic cells (um2)      7,986 (61.7%)         7,997 (61.8%)
Partition power (mW)             15.8 (whole run)      36.2 (sustained traffic)
Partition drop, VDD and VSS      0.23%, 0.22%          0.424%, 0.488%
Top setup, hold (ps)             +22.1, +7.6           +14.8, +14.8
Top power with SRAMs (mW)        354.5 (whole run)     528.0 (sustained traffic)
Top drop, VDD and VSS            0.88%, 1.40%          1.33%, 1.33%
Flat timing, setup and hold      +35.3, +122.0         +22.3, +127.5
Lane insertion, worst (ps)       305.8                 312.2
Lane skew, worst (ps)            32.0                  32.3
``ctl_clk`` skew (ps)            35.2                  30.9
Mutants, partition               28 and 17             28 and 19
Mutants, top                     27 and 17             29 and 20
================================ ===================== =====================

The close-1 drops were judged at the whole workload run's average power; at the sustained
traffic's 36.1 mW the close-1 partition read 0.522% and 0.504%. The partition's setup fell by 4 ps
with the denser straps and is now +0.9 ps, the thinnest margin of the block.

What the run did not cover
--------------------------

* Release 1.0 (``signoff run --release`` at both levels) was not run.
* Power and IR drop rest on the typical-only SRAM view and on the partition's own power figure
  inside the top, so both are estimates, as the sign-off notes.
* The sign-off's LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device; its
  DRC ran on a sample of windows that the sign-off draws.
