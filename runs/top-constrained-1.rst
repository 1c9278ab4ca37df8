Held clocks and the scan flip-flop's unused input (top-constrained-1)
=====================================================================

The top's whole run of commit ``c0d86d0`` was open on two rows. ``constrained`` reported the
partitions' ``scan_clk`` pins as register clocks without a clock in the functional modes, and their
lane clock and ``ring_clk`` pins likewise in shift::

    input_delay/func_hi   1 inputs have no set_input_delay: scan_clk
    clock/func_hi         8 register clock pins have no clock: u_part0/scan_clk, u_part1/scan_clk, ...
    input_delay/scan_shift  17 inputs have no set_input_delay: lclk_hi_p0, lclk_hi_p1, ...

``exceptions`` found that the flush-word bound of 1,800 ps, written ``-through`` the views'
``fl_data`` pins, matched no path::

    paths   1 of 18 exceptions match no path in any mode: set_max_delay at constraints/dsk_top/functional.sdc:85

Cause
-----

The constraints did not say what the tester does with the clocks that a mode leaves idle. The views
hide the partitions' test muxes, so an idle clock pin there reads as a register clock. Holding the
idle clocks by case analysis is the fix, but a trial of it in the last session lost 110 ps of setup.

Two things were behind that loss. Port buffering skips an input under case analysis, so
``scan_clk`` lost its port buffer and the place step's ``dont_touch`` loop then marked the roots of
the functional trees. More important, the kit's scan flip-flop keeps an unconditional setup and
hold check on SI and on D, next to the ones conditioned on SE. With ``scan_en`` held at 0 the
functional modes still time every SI, so a chain hop from a ``ctl_clk`` flop to a ``ring_clk`` flop
is a crossing under the 700 ps bound. In shift, with ``scan_en`` at 1, every D is still timed, and
the functional crossings between the ring's and the controller's trees become paths inside
``scan_clk`` with up to 180 ps of skew. The shift rounds of hold repair pad them, and the same
padding slows them in the functional modes. A first rebuild with only the case analysis showed it
at global route::

    repair setup at SS in func_hi: setup -238.8, hold 58.5
    The worst path runs from u_ring.u_port.wdata\[14\]$_DFFE_PP_/CLK to u_ring.u_far.lb_wdata\[14\]$_DFFE_PP_/D

The flush-word bound matched nothing because the sign-off's timer counts an exception's paths per
endpoint, and at the word registers the worst path is the ``ctl_clk`` path through ``fl_rptr``, not
the lane clock's. Both timers find the lane clock's paths through ``fl_data`` when asked directly
(192 of them), so the bound works in both. It was the way it was written that left the sign-off's
count at zero.

Fix
---

* Case analysis at both levels: ``scan_clk`` low in the functional modes, ``lclk_hi``, ``lclk_lo``
  (``lclk_hi_pN``, ``lclk_lo_pN`` at the top) and ``ring_clk`` low in shift.
* ``set_disable_timing -from CLK -to SI`` on the scan flip-flops in the functional modes, and
  ``-from CLK -to D`` in shift, at both levels. The equivalence check of each final netlist, with
  ``scan_en`` and ``test_mode`` held low, shows that SI changes no register in the functional modes.
  The cell loads SI whenever SE is high, and the scan shift simulation redraws every functional input
  on each shift cycle and sees every chain shift unchanged.
* The place step gives ``scan_clk`` its port buffer by hand when port buffering skips it.
* The flush-word bound ends at the receivers' word registers (``-to u_rx*.word[*/D``), which
  matches the same 192 paths in both timers. The stability argument is in the specification (Flush
  link).

Results
-------

Own timing after the ECO stage, SS, worst over the modes (setup) and at FF (hold). The rebuilds of
this work use the partition at its new outline.

=============================================== ========= ======== ===========================
Top layout                                       Setup      Hold     Global route, setup
=============================================== ========= ======== ===========================
commit ``c0d86d0``, no case analysis              +10.8      +14.2    +22.5
previous trial, case analysis only                -112.3     -        -
case analysis, SI disabled in func modes          stopped    -        -238.8
D disabled in shift as well                       +14.3      +16.1    +11.2
the same, partition with its design ECO round     +35.6      +16.2    +12.2
``scan_clk`` port buffer by hand, closing run     +18.6      +15.4    +10.0
=============================================== ========= ======== ===========================

The third run was stopped at global route, once the path above showed the cause. The partition's
new ECO round changed its views slightly, and the top gained 21 ps from it. The last row is the
layout of the closing run (``runs/signoff-close-1.rst``, commit ``62816f5``): the place step's own
buffer on ``scan_clk`` (``runs/part-outline-1.rst``) moved the placement, and the top's own setup
fell back to +18.6 ps. The sign-off read +22.1 ps of setup and +7.6 ps of hold on it, and passed
``constrained`` and ``exceptions``::

    PASS  exceptions   3 of 3 items passed, 4188 s
    PASS  constrained  26 of 26 items passed, 4226 s
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, faults, record
