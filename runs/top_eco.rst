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

Run final_eco (first round on run final)
----------------------------------------

``make top-eco`` on ``final`` (rebuilt by ``make signoff`` from a clean
clone, routed at -36.1 ps setup and -14.6 ps hold)::

   [INFO FLW-0957] ECO setup round 0: 37 paths within the margin, 220 cells swapped, worst setup -15.2 ps.
   [INFO FLW-0965] ECO: 34 groups of registers lie beyond 30 um of their clock leaf buffer.
   [INFO FLW-0964] ECO: 74 pins over their slew limit.
   [INFO FLW-0966] ECO: 34 clock buffers added at far register groups, worst setup -15.2 ps, worst hold -21.0 ps.
   [INFO RSZ-0038] Inserted 38 buffers in 48 nets.
   [INFO RSZ-0032] Inserted 593 hold buffers.
   [INFO FLW-0950] ECO: 665 cells added, 1319 nets rerouted.
   [INFO DRT-0199]   Number of violations = 2910.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 558167 um.

A trial of the same round before ``set_dont_use`` was added ended at
-174.7 ps: slew repair had put an HB1xp67 (652 ps of slew) on the path to
``u_control_regs.acknowledge_data[9]``. That trial also showed the cost of
timing new nets without wires: the far-group buffer of
``g_entry[0].packet[229]`` took 65.4 ps at FF from its leaf, which the
round's hold repair had not seen.

The flow's report of the first round: setup -16.06 ps (TNS -37 ps), hold
-14.67 ps (TNS -42 ps). The whole sign-off run of the copy
(``signoff run signoff/mlp_top.toml -D run=final_eco -j 8 --record``)::

   SIGNOFF FAIL mlp_top (not signed off): 25 passed; failed: clocks; open: equiv, rtl, slack, electrical

- ``clocks`` failed only on its pending row: clock slew at TT, 191.5 ps at
  32 pins in run ``final``, no longer fails. The row was removed, and
  ``--only clocks`` then ended SIGNOFF PARTIAL with ``clocks`` OPEN on port
  skew (12 of 281 port registers, worst ``u_result_unit.level[1]`` at
  81.0 ps from the mean at SS).
- ``slack``: setup -16.0 ps at SS (4 endpoints, ``result_ready`` to
  ``u_result_unit.level[1]``); hold -14.7 ps at FF (5 endpoints), -11.3 ps
  at TT, -2.5 ps at SS, worst ``g_entry[0].packet[224]`` to
  ``packet[229]/SI``.
- ``electrical``: 36 pins over 320 ps at SS, worst the SRAM write gates'
  outputs (412.5 ps), 3 at TT and FF.
- DRC (1,533 s), LVS, routing (558,247 um), power (133.1 mW), IR (1.49%),
  gate simulation, levels and faults passed.

Second round
------------

The second round on the first one's extraction swapped 36 more cells (setup
-16.1 to -8.0 ps by its estimate), found no far register group, and added
64 hold buffers and 4 slew buffers. Its detailed route stopped on the second
optimization pass::

   [ERROR DRT-1231] Pin u_result_unit.g_entry\[0\].packet\[247\]$_DFF_P_/D does not have access point

on a net the round had not touched. The stage now destroys the wires of
such a pin's net and routes again (FLW-0968). With that change the round was
run again on a copy (``final_eco2``); its first retry destroyed the wires
of ``net25864`` and routed again. Until it ends and is signed off,
``final_eco`` holds the first round only, and ``make top-eco`` (two
rounds) does not rebuild it as it stands.
