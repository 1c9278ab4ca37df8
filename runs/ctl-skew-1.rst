ctl_clk skew of the top (ctl-skew-1)
====================================

The closing run of release 1.1 (signoff-close-3) gave 51.6 ps of ``ctl_clk`` skew at SS and 35.5 at
FF, against 30.9 and 24.9 in release 1.0, and put it down to the capture hold cells and the scan
clock balance buffers moving the tree's leaves. We measured the skew after every stage of that run's
top, found where it grows, changed ``flow/cts.tcl`` and ran the top again from its clock tree on.
All of it is on release 1.1's databases, from commit ``001fab0``, whose flow and RTL equal those of
``d0ff92f``. The partition, its views and the top's placement are that run's, and only the top was
rebuilt, in a scratch build at ``THREADS=4``.

Method
------

The skew is taken as ``checks/clock_targets.tcl`` takes it: the 2,537 flip-flop and 24 SRAM clock
pins reached from the ``ctl_clk`` port, insertion per triggering edge, the mode's derates set to 1,
``func_hi``, one corner a session. A scratch script read each stage's database with the top's own
constraints. Its parasitics were those of the stage, placement estimates up to the repair steps
before routing, the router's estimate after its global route for the ``groute`` steps, and our
extraction from the routed database on. On the final database it gives 51.6 and 35.5 ps, the figures
of ``make check-clocks``. For each pair of steps it also listed the leaves and tree cells that
moved, changed size or changed load. Release 1.0's databases, read the same way, give 31.7 ps at SS
after the tree and 30.9 ps routed.

Where it grows
--------------

Release 1.1's top, step by step. The first three rows are inside ``flow/cts.tcl``, from a session
that repeated it on the same placed database and wrote a database after each part. Its last database
matched the release's ``cts_tree.odb`` in every tree cell and leaf.

========================================= ========= ============ ============ =======================================
Step                                      Wires     SS (ps)      FF (ps)      What moved in the ctl_clk tree
========================================= ========= ============ ============ =======================================
Functional trees built                    placement 25.6         24.5
Scan clock's data buffers removed         placement 25.6         24.5         nothing
Scan clock tree built                     placement 57.0         42.0         154 of 207 tree cells resized, 77 moved
Setup repair, legalization (``cts_tree``) placement 57.0         42.0         one buffer, 0.3 um
Repair 1 to 5, hold and scan hold         placement 57.0         42.0         one leaf, 0.1 um
Repair 6, ``scan_balance``                placement 57.0         42.0         nothing
Repair 7, capture hold                    placement 57.0         42.0         7 leaves, 0.5 um and 0.3 ps at most
Repair 8 and 9, setup                     placement 56.5         43.5         9 buffers, 3.2 um and 2.3 ps at most
Repair steps again on global routes       global    85 to 107    72 to 95     9 leaves, 0.5 um at most, one buffer
Routed                                    extracted 51.6         35.4         nothing
ECO rounds 1 to 7, final database         extracted 51.6 to 51.9 35.5 to 35.6 nothing
========================================= ========= ============ ============ =======================================

The global route rows swing by up to 18 ps from one step to the next, also between steps that moved
no cell of the tree. Each step routes again from nothing, and these rows say little about the routed
tree.

Causes
------

The skew grew inside ``flow/cts.tcl``, when the scan clock's tree was built. That build follows
``scan_clk`` through the controller's and the ring's test muxes to their registers (2,643 sinks),
and in balancing those ways for ``scan_clk`` it resized 154 of the 207 cells of the ``ctl_clk`` tree
below the controller's test mux and moved 77 of them to fit. Every ``BUFx4``, ``BUFx6f`` and
``BUFx8`` of the tree became a ``BUFx12f``, and 10 of its ``BUFx12f`` became larger. Every leaf came
earlier, by 2.9 to 37.0 ps at SS and unevenly, so the skew went from 25.6 to 57.0 ps at SS and from
24.5 to 42.0 at FF before routing. The tree builder's own figure for ``ctl_clk`` with derates went
from 65.3 to 94.8 ps in the same session.

The two causes that the closing run named moved the skew by nothing we could measure. The balance
buffers sit on ``scan_clk`` nets ahead of the partitions' pins and the ring's test muxes, load no
net of the ``ctl_clk`` tree, and moved none of its cells. The capture hold cells at 34 endpoints
moved 7 leaves by 0.5 um at most in legalization, which changed their arrival by 0.3 ps at most. The
largest move after the tree came from the setup repair, which moves cells off the supply rails that
sag most and took 9 tree buffers with it by up to 3.2 um, for 2.3 ps at most at any leaf. The
legalization after it moved none of them, as a trial that locked the tree there saw the same moves.

Fix
---

``flow/cts.tcl`` now holds the functional trees while the scan tree is built. A procedure
``clock_network_cells`` collects every cell that drives a clock when the functional trees are done
(278 at the top, test muxes included), the script marks them ``set_dont_touch`` before it removes
the scan clock's data buffers, and clears the mark once the scan tree is built. The partition takes
no part in this. The script now also holds a later change for the partition alone, which gives its
port register leaves ``BUFx12f``. With both, the top's ``cts_tree.odb`` on release 1.1's placement
came out identical, byte for byte, to that of the run below.

Results
-------

One run of the top from its clock tree to GDS with this change (``make cts-top route-top eco-top
final-top``), then ``make check-clocks``, ``make reports-top STAGE=eco`` and ``make check-flat``. A
second run with the final scripts gave the same figures at every step.

================================ ======================== ======================
Figure                           Release 1.1 (close-3)    This run
================================ ======================== ======================
ctl_clk skew after the tree, SS  57.0                     25.6
ctl_clk skew after the tree, FF  42.0                     24.5
ctl_clk skew, SS                 51.6                     32.9
ctl_clk skew, FF                 35.5                     23.8
With the mode's derates, SS, FF  85.8, 58.6               69.1, 47.5
ctl_clk insertion, SS            316.4 to 368.0           346.3 to 379.2
ctl_clk insertion, FF            213.3 to 248.8           224.7 to 248.5
================================ ======================== ======================

Release 1.0 gave 30.9 and 24.9 ps, and earlier layouts of that release 34.0 to 35.2 ps at SS
(clocks-1). The tree is now slower by 11 ps at its latest leaf at SS, as the resizing that sped it
up is gone. Lane skew and insertion are the partition's and did not change.

Top slack from ``flow/report.tcl`` on the ECO database, in ps:

=============== ========== ========== ========= =========
Mode, corner    Setup, 1.1 Setup, now Hold, 1.1 Hold, now
=============== ========== ========== ========= =========
func_hi SS      +14.1      +11.7      +52.3     +49.9
func_hi FF      +184.9     +186.7     +16.1     +16.4
func_lo SS      +14.1      +11.7      +52.3     +49.9
func_lo FF      +214.6     +194.0     +16.1     +16.4
scan_shift SS   +3,965.4   +3,944.6   +39.6     +50.9
scan_shift FF   +4,294.3   +4,320.3   +16.1     +16.3
scan_capture SS +5,787.3   +5,605.1   +23.7     +50.9
scan_capture FF +6,762.1   +6,717.9   +16.1     +16.4
=============== ========== ========== ========= =========

Hold at FF, which binds in every mode, gained 0.2 to 0.3 ps. Setup at SS lost 2.4 ps in both
functional modes and stays above the 10 ps that the ECO setup round keeps in hand. The worst path is
now the read of ``u_sram1_2`` into ``u_bin1.s2_new_lane[13]`` (+11.7 ps, +21.5 in release 1.1),
where release 1.1's worst, ``u_sram4_2`` into ``u_bin4.s2_new_lane[15]``, went from +14.1 to +21.4.
On the new worst path the tree gives 4.5 ps more than in release 1.1, and the data path and the
register's setup time take 14.3 ps more, on another read bit and a rising input. Endpoints within 30
ps at SS in ``func_hi`` went from 4,812 to 2,075. The sign-off's own timing (``signoff run
signoff/dsk_top.toml --only slack,clocks`` on this build) read +14.6 ps of setup on the same path,
against +19.8 for release 1.1 and +14.8 for release 1.0, and +14.3 ps of hold (+13.7 in release
1.1). Its capture hold is +49.6 ps at SS and +14.3 at FF, against +26.6 and +13.7. Both checks
passed, with 78 of 78 slack items and 26 of 26 clock items.

The scan tree now reaches the controller's registers later, so the balance step gave the partitions
fewer buffers (79 in all before routing, against 93), and capture hold gained. Flat timing across
the levels passed in all four modes. Its capture hold is +42.6 ps at SS and +11.3 at FF, against
+2.2 and +4.6, on the flush link reset into partition 2 and the read pointer into partition 2. Flat
setup is +27.7 ps at SS in ``func_hi`` (+22.3).

Trials not kept
---------------

Both kept the change above and added one in ``flow/repair.tcl`` for the top. Locking the tree's
cells and registers during the legalization of each repair step changed nothing before routing,
since the setup repair moves the buffers itself, and the final skew read 33.4 ps at SS and 24.2 at
FF. Holding the tree's cells with ``set_dont_touch`` through the setup and hold repairs kept the
skew at 25.6 ps through all repair steps before routing, but the routed layout read 36.1 ps at SS
and 27.2 at FF. The three layouts share one tree and differ by 3 ps after routing, which is the
spread that routing alone gives here, so neither guard earned its place.

Not checked
-----------

The partition was not rebuilt. ``flow/cts.tcl`` is among its inputs, so the next build runs both
levels again from the partition's clock tree, and the new procedure is defined there but not called.
The top was not run on the partition's newer RTL with its clock gates, so the figures here are
release 1.1's design. Of the sign-off, only its ``slack`` and ``clocks`` checks were run. The PHY
view, the scan shift simulations, equivalence and power were not run on this layout. Which resizing
the tree builder does for a second clock through a mux, and whether a later version of it keeps
other trees, was not looked into beyond this design.