Hold in every mode through the ECO stage (hold-1)
=================================================

The ECO stage repairs the routed database in rounds of one mode each, at one corner or both, and
routes what each round changed. In release 1.2 the partition's capture hold at FF read -3.75 ps by
our own extraction after the stage, where the sign-off read +0.53 ps, because the rounds after the
capture rounds took back what those had won (``runs/signoff-close-4.rst``). No round saw any mode
but its own, and nothing looked at the other modes until the reports after the stage.

Cause
-----

We ran the stage of commit ``f8dd8df`` (the 6.4 Gb/s grade) on both levels and timed the
partition's database after every round in all four modes at SS and FF. On this layout the three
rounds after the capture rounds left every mode's worst hold exactly where it was. The partition's
capture hold at FF ends at +1.72 ps because the second capture round pads each crossing under 10 ps
with a single HB1 at its D pin whenever it lacks 20 ps or less. An HB1 gives 11 to 13 ps at FF, so
an endpoint that starts near -10 ps ends near +2 ps once its cell is routed::

    eco hold before: setup 5509.8, hold -12.6
    eco: 37 capture endpoints given hold delay at their D pins
    eco hold after: setup 5509.8, hold 1.7

The loss that release 1.2 saw does happen at the top. With every round checked (below), the top's
design round took shift hold at SS from -7.95 to -8.09 ps, and its last shift round, whose scan
margin is 20 ps, took capture hold at FF from +4.50 to +4.06 ps. That round put an HB1 ahead of the
scan input of ``u_ring.u_far.rdata[3]``, on the output net of ``rdata[6]``, and the net's other
loads, on the functional path into ``u_ring.u_port.read_result[6]``, then switched earlier. Neither
round could see the mode it changed.

Fix
---

``flow/eco_stage.sh`` now runs the stage for the Makefile. It times the routed database and the
output of every round in each mode at SS and FF (``flow/hold_check.tcl``), one mode and one corner
a session, as the sign-off does. Eight sessions take about 35 s at the partition and 25 s at the
top. The rules are these:

* A round may not leave any other mode and corner below where it found it, or below 10 ps if it
  found it higher (0.1 ps is allowed for rerouting). A pair that it took below gets a hold round of
  its own at once, with the margin 4 ps over that floor (8 ps at least). The stage stops with an
  error if that does not restore it.
* After the listed rounds, every mode and corner under 8 ps gets a final hold round with a 12 ps
  margin, under the same rule, in two passes at most.
* A guard or final round may not cost more than 1 ps of setup where setup is under 10 ps, or the
  stage stops.
* The stage logs every mode's worst hold and setup at SS and FF after its last round, and stops
  with ``ECO HOLD FAIL`` if any hold is under 5 ps. ``make check-eco-fault`` runs it with no round
  allowed on the routed partition and must see that failure, which it does
  (``ECO HOLD FAIL dsk_part: under 5 ps: scan_capture:SS:-127.30:5``).

A guard or final round is an ordinary hold round of ``flow/eco.tcl`` with ``HOLD_MARGIN`` set. In
capture only the D-pin margin is raised. Our first run raised the repair's own margin there too,
and the repair then padded 450 narrowly met endpoints with 392 buffers, which took func_hi setup at
SS from -50.6 to -110.4 ps. The partition loads one corner a session in these rounds, because its
lane clock is generated at the mux, and the top loads both.

We did not repair hold with all modes in one session. The router takes ``define_scene -mode`` and
``read_sdc -mode``, but the port budgets' reference pin (``at_mean_arrival``) is chosen over every
scene of the session, so a session with several modes would time the ports against another
reference than the sign-off, which reads one mode at a time. The partition's generated lane clock
also mixes corners in one session, and the capture and shift rounds place their delay by rules of
their own mode. A multi-mode repair was not tried.

The partition's stage now ends with one final round::

    eco final: scan_capture at FF holds 1.72 ps, under the target of 8
    eco: 0 buffers ahead of the 7 copies of the ring's test mux, mean arrival 202.1 ps at the lane and 198.3 at the ring
    eco: 30 capture endpoints given hold delay at their D pins
    eco: 60 nets to route again
    eco hold scan_capture FF    12.85 ps, setup  5509.84 ps, worst hold from ring_din[6] to u_ring_node.u_port.fetching$_DFFE_PP_/D
    ECO HOLD PASS dsk_part: every mode at 5 ps or more at SS and FF

and the top's with two guard rounds and none to finish::

    eco guard: round 1 (design in func_hi at SSFF) took scan_shift at SS from -7.95 to -8.09 ps
    eco guard: round 8 (hold in scan_shift at SSFF) took scan_capture at FF from 4.50 to 4.06 ps
    eco hold scan_capture FF     8.80 ps, setup  6672.67 ps, worst hold from u_ring.u_far.ack$_SDFFE_PP0P_/QN to u_ring.u_port.u_sync.stage_q[1]$_SDFF_PP0_/D
    ECO HOLD PASS dsk_top: every mode at 5 ps or more at SS and FF

Results
-------

Worst hold in ps. "Own" is ``flow/hold_check.tcl`` on the stage's last database, "sign-off" is
``signoff run ... --only slack`` on the final DEF. Before is commit ``f8dd8df`` (``make eco-part``,
then ``make final-top``, sign-off into ``build/so-slack-part-base`` and ``so-slack-top-base``).
After is ``make eco-part`` and then ``make final-top``, sign-off into ``build/so-slack-part`` and
``so-slack-top``. The top's stage ran the script of commit ``29d79da``. The partition's first ran
an earlier draft of it, whose rules were the same, and ``make eco-part`` at ``29d79da`` then wrote
a byte-identical database, so both levels stand for that commit. All runs used ``THREADS=4``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 10

   * - Mode, corner
     - Partition own, before
     - after
     - Partition sign-off, before
     - after
     - Top own, before
     - after
     - Top sign-off, before
     - after
   * - func_hi SS
     - 57.38
     - 57.38
     - 56.91
     - 56.91
     - 55.47
     - 55.92
     - 55.06
     - 55.15
   * - func_hi FF
     - 19.15
     - 19.15
     - 18.40
     - 18.40
     - 15.93
     - 18.85
     - 15.64
     - 17.17
   * - func_lo SS
     - 57.38
     - 57.38
     - 56.91
     - 56.91
     - 55.47
     - 55.92
     - 55.06
     - 55.15
   * - func_lo FF
     - 19.15
     - 19.15
     - 18.40
     - 18.40
     - 15.93
     - 18.85
     - 15.64
     - 17.17
   * - scan_shift SS
     - 22.58
     - 22.56
     - 22.48
     - 22.48
     - 49.18
     - 49.12
     - 47.83
     - 48.02
   * - scan_shift FF
     - 8.03
     - 8.03
     - 7.30
     - 7.30
     - 15.21
     - 18.85
     - 15.64
     - 17.17
   * - scan_capture SS
     - 19.27
     - 19.25
     - 25.70
     - 25.73
     - 39.31
     - 37.36
     - 43.18
     - 40.48
   * - scan_capture FF
     - 1.72
     - 12.85
     - 6.24
     - 16.98
     - 6.55
     - 8.80
     - 9.82
     - 10.24
   * - Setup, func_hi SS
     - -50.58
     - -50.58
     - -48.71
     - -48.71
     - -46.00
     - -46.14
     - -45.90
     - -46.08

Every mode and corner now holds at least +7.30 ps at sign-off and +8.03 ps by our extraction at
the partition, and +10.24 and +8.80 ps at the top. The partition's thinnest figure is now shift at
FF, at the scan rounds' own 8 ps margin, and the sign-off reads it 0.7 ps worse than we do. The
sign-off reads the partition's capture hold at FF 4 to 4.5 ps better than our extraction, as in
release 1.2.

Partition setup is unchanged at sign-off. By our extraction its worst is the same and its total
over the failing endpoints moved from -25,981.2 to -25,983.4 ps. The top was placed and routed
again on the new partition views, and its worst setup at SS in func_hi reads 0.14 ps worse by our
extraction and 0.18 ps worse at sign-off (-45.90 to
-46.08 ps, on ``dq_data_p0[457]``, the output ports missing by 193.6 ns in all against 188.6). Its
routed database before the stage read -50.1 ps against -46.0, and the stage's setup round brought
it back. The top's internal setup check improved (func_lo at SS from -34.03 to -20.35 ps, func_hi
now passing). Both levels still miss setup at the 6.4 Gb/s grade, which this run does not address.

Open and unchecked
------------------

* ``make check-flow`` still fails at both levels, on setup alone: func_hi at SS reads -50.6 ps at
  the partition, and func_hi and func_lo at SS read -46.1 and -13.8 ps at the top, by our
  extraction. That is the 6.4 Gb/s grade's open setup. Every hold line passes. The pending row for
  the partition's hold (``flow-dsk_part-slack``) is removed, although the same key also listed
  setup, and no row was added for the grade's setup.
* ``make check-flat`` stops at its first session, func_hi at SS, on setup (-44.7 ps into
  ``dq_data_p2[457]``). We ran the other seven sessions by hand with the same command. They pass,
  and hold between the levels is +17.7 ps or more in every mode and corner, the least in capture
  at FF (``u_ctl_rst_sync.rst_q[1]`` into partition 3's flush reset synchronizer). The check times
  only the paths between the levels, so the 4 to 6 ps by which the partition's own hold reads worse
  at the top was not measured. Its shift hold at FF (+7.30 ps at sign-off) is where that would come
  closest to 0.
* The views rebuilt for the flat check put the top through its whole flow again, and its ECO stage
  wrote a byte-identical database.
* The guard rule has not been seen to fail on a real round, since every round here that set a mode
  back was mended by its guard round. Its error branches were run once with a stand-in for the
  router that returned made-up tables, outside the repository.
* The rest of the sign-off (electrical, drc, lvs and the others) was not run on these layouts. The
  final capture round adds 30 HB1 cells at the partition, and the top's two guard rounds add their
  own hold cells.
