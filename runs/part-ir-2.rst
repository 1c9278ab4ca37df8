Partition static drop with the gated lane tree (part-ir-2)
==========================================================

The first closing run of release 1.2 (``make signoff`` of commit ``6d5142a``) stopped in the
partition's sign-off on its drop, although the partition's power had fallen from 36.2 to 27.3 mW::

    FAIL  ir           0 of 2 items passed, 1522 s
    fail drop/VDD: 0.53457 % (at most 0.5), 3.74 mV at clkbuf_leaf_107__011067_ (124.794, 4.05)
    fail drop/VSS: 0.555 % (at most 0.5), 3.88 mV at clkbuf_leaf_104__011067_ (113.778, 4.32)

Every other check of that run that had finished passed. The run was stopped there, before its
clock and constraint checks and before the top.

Cause
-----

The worst points lie in the first rows along the south edge, among the capture registers
(``u_capture.main_q`` and ``shdw_q``) and their clock leaves, as in release 1.1, whose worst VDD
point was at (118.9, 3.0). We summed the sign-off's per-cell power over tiles of 10 by 5 um. The
clock gates took power out of the drift and configuration tables, which lie away from the edge,
but the new lane tree put more of the capture leaves into the first 5 um. The hottest tiles are
now (110, 0) at 0.456 mW and (120, 0) at 0.442 mW, against 0.411 mW for the hottest tile of
release 1.1, and the next are (20, 0) and (30, 0). The grid there is the same as before, with M5
straps every 4.8 um, so the local current sets the drop and the total power does not.

Trials
------

Both trials changed only ``flow/dsk_part/grid.tcl``, rebuilt the partition from its floorplan in a
scratch build at 6 threads, and ran the sign-off's power, ir and slack checks on it.

===================================== ========= ========= ========= ========== =========
Grid                                  Drop VDD  Drop VSS  Power     Setup      Hold
===================================== ========= ========= ========= ========== =========
M5 every 4.8 um (first closing run)   0.535%    0.555%    27.3 mW   +7.4 ps    +6.9 ps
M5 every 4.0 um                       0.446%    0.449%    27.5 mW   +11.1 ps   +1.1 ps
M5 every 4.8 um, 2.4 um over x 17 to  0.365%    0.327%    27.1 mW   +20.8 ps   +0.5 ps
46 and 99 to 132 um
===================================== ========= ========= ========= ========== =========

Setup and hold are the sign-off's, the worst over the modes. The first row's slacks come from its
own run of the slack check on that layout (``--only slack,electrical``). Hold is worst in capture
at FF in all three, on ``fl_rptr`` into the read pointer's synchronizer, whose port budget in
capture lets the receivers' pointer arrive 60 ps early.

The local straps take the drop down to 0.365% and leave the rest of the grid, and the routing of
the ``dq_`` outputs, as they were. A 4.0 um pitch everywhere gives less for more straps. The local
straps were taken. The slacks of the trials come from layouts built at 6 threads, so they do not
carry over to the build at 8 threads of the closing run, which gives its own figures.
