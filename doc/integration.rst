================================================
Read deskew and margin monitor, chip integration
================================================

The read deskew and margin monitor serves one HBM3 stack and is built in ASAP7. Its top
``dsk_top`` holds eight copies of the routed lane partition ``dsk_part``, the shared logic and 24
SRAMs (``fakeram_256x64``), and the chip takes the top as one routed block.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``, where ``LEVEL`` is
``dsk_part`` or ``dsk_top``. The partition's views are handed over beside the top's, because the
top's netlist and SPEF stop at the partition's pins, so flat timing, LVS and simulation of the chip
need the partition's files as well.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Use
   * - Layout
     - ``LEVEL.gds``
     - The merged layout, for the chip's GDS, DRC and LVS
   * - Abstract
     - ``LEVEL.lef``
     - Outline, pins and routing blockages, for placing the block and routing to it
   * - Timing model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - One Liberty cell for the block at each corner, for timing the chip with the block as a cell
   * - Netlist
     - ``LEVEL.v``
     - The final gate-level netlist, for LVS, gate-level simulation, equivalence and flat timing
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted resistance and capacitance of the routed nets, for timing with the netlist
   * - Constraints
     - ``LEVEL_func_hi.sdc``, ``LEVEL_func_lo.sdc``, ``LEVEL_scan_shift.sdc``
     - The constraints of each mode, for timing the block with its netlist and SPEF

Every file is made from the final database of its level, and ``make handoff`` first brings those
databases up to date through the layout targets. With ``HANDOFF_AS_BUILT=1`` it takes the databases
in ``build/`` as they stand and writes every view again.

Layout and netlist
------------------

The GDS files are the layout's own streams, without time stamps. The top's GDS holds the
partition's layout in each of its eight places. The kit gives the SRAM only as an abstract (its LEF
and a typical Liberty view) and no layout, so the 24 SRAMs are empty cells named
``fakeram_256x64`` at their placed sites, and their outline and pins are those of the kit's LEF.

The netlists carry the fill, decap and tap cells, which have no Liberty cell, and no supply
connections. The top's netlist instantiates ``dsk_part`` and ``fakeram_256x64`` as cells.

Timing models
-------------

Each Liberty file is written in a router session of its own with only that corner's libraries
loaded, because with several corners loaded the fast view takes the slow clock-to-output and hides
hold misses at the chip.

The models are written from an SDC with every clock live (``constraints/LEVEL/views.sdc``), not from
a mode's SDC. The functional modes define no scan clock and hold ``scan_en`` and ``test_mode`` by
case analysis, and shift defines ``scan_clk`` alone, so a model written in one mode would have no
arcs for the clocks and pins that the mode leaves out. With every clock live, one model serves the
chip in all three modes, which pick their clocks in the chip's own constraints, as the partition's
model serves the top. The SDC has no driving cell and no derate, because the model counts both into
every arc, and the chip's constraints derate the model as they do any cell.

The top's models time the partitions by the partition's models of its ECO database, which the top
was laid out and signed off with. The partition's hand-off models come from its final database,
whose fill changes the partition's pin loads slightly.

Parasitics
----------

The kit's extraction rules hold a single model, so the three SPEF files of a level come from one
extraction and hold the same values. Each carries its corner's name so that a timer can read one
per corner.

Constraints
-----------

Each SDC is written by the timer (``write_sdc``) after the mode's constraints are read on the final
database at SS, with extracted parasitics and propagated clocks. Loops and variables are expanded to
numbers and nothing is sourced, so the file needs neither the project's constraints nor the helper
that they source. The port budgets that the project counts from the mean clock arrival at the
registers are written with ``-reference_pin`` on the register whose arrival is nearest that mean at
SS. A timer with propagated clocks then counts each budget from that pin's clock arrival, at every
corner.

The timer names each library cell with its SS library (in the ``set_disable_timing`` lines on the
scan flip-flops, for example). Those names are rewritten to ``*/CELL``, so that the file holds at
every corner.

The top's SDCs are meant for timing the top with the partition as its model. They bound the path
from ``ctl_clk`` and ``ring_clk`` into the lane clocks to 420 ps, which is the top's share when the
partition's model folds its lane-tree insertion into its setup arcs. Timing the partition flat, from
its netlist and SPEF, needs the full 700 ps of the specification (Budgets, Other interfaces) for
that path instead.

``make handoff`` reads every SDC back in a fresh session at SS, TT and FF, on the hand-off netlist
and SPEF with the kit's libraries of that corner, and the top's on the partition's models of its ECO
database. The session refuses ``source``. The read-back passes only when the file reads with no
error and no message, and, at SS, when the worst setup and hold slack are within 0.5 ps of those of
the mode's own constraints on the final database. A file that fails is removed. ``make
handoff-fault`` shows the read-back failing on four bad copies of the partition's ``func_hi`` SDC.
They source the helper, name a port that the netlist lacks, cut ``lclk_hi`` to 614 ps, or keep the
SS library in a cell name and are read at FF.

The other views are not checked by ``make handoff`` beyond their writing sessions ending without an
error. The GDS and netlist are copies of the layout's final files.
