ECO stage
=========

``flow/scripts/eco.tcl`` runs on a copy of a routed run (``make tile-eco``,
``make top-eco``; folder ``VARIANT_eco``), against the run's own extracted
parasitics, read once for each corner. The flow then writes the final
report and GDS of the copy again (``do-6_report do-gds``).

Setup: threshold-voltage swaps
------------------------------

The first version swapped cells through ``repair_timing -sequence vt_swap``
inside an incremental global route, and the tile's swapped cells lost the
wires of 19 nets (``runs/tile_main4.rst``). The stage now reads the failing
paths in full, leaves the clock tree's cells out (``sta::is_clock``), and
swaps each remaining cell to its SLVT twin with ``dbInst swapMaster``. The
flavours share their layout and pins, so no wire changes and no router is
loaded.

Test on tile run ``main4`` (already signed off, so the margin was raised to
30 ps to make the stage act)::

   [INFO FLW-0957] ECO setup round 0: 14 paths within the margin, 117 cells swapped, worst setup 30.1 ps.
   [INFO FLW-0953] ECO: hold and slew are met and no register lies far from its clock leaf, so no cell is added and no net is routed again.

The re-extracted final report of the copy gave setup +30.06 ps (from
+15.48 ps) and hold +7.60 ps at FF (from +9.58 ps), and the stage's check
for signal nets without wires found none. This copy is not used.

Routing branch
--------------

Hold misses, slew misses and registers far from their clock leaf bring new
cells. The stage records every cell's master and place, starts an
incremental global route, and then:

1. gives each group of registers that lie more than ``ECO_LEAF_REACH``
   (30 um) from their leaf buffer a clock buffer of its own at the group's
   centre, driven from the same leaf (the flat timing of run ``final`` put
   the latest top register at 704 ps against a mean of 536 ps, and sign-off
   read 191.5 ps of clock slew at TT on a leaf whose registers lie from
   y = 89.9 to 185.5 um);
2. repairs slew with ``repair_design`` (10% margin);
3. repairs hold with ``repair_timing -hold`` (10 ps margin), and then gives
   any endpoint that it leaves a delay buffer of its own a round, while the
   endpoint keeps its setup margin.

Cells that existed before are locked while the new ones are legalised. The
wires of every net whose pins changed are destroyed, the incremental global
route is closed and the detailed router runs. New and changed nets are timed
without parasitics until the final report extracts them.
