ECO stage
=========

``flow/scripts/eco.tcl`` runs on a copy of a routed run (``make tile-eco``,
``make top-eco``; folder ``VARIANT_eco``), against the run's own extracted
parasitics, read once for each corner. A clock stage comes first and two
timing rounds follow, each on the extraction of the one before; after each,
the flow writes the final report of the copy again (``do-6_report``), and
after the last its GDS. The sections below follow the stage's history: the
swaps and the routing branch of the first version, its first and second
rounds on run ``final``, and the clock stage that the top is now signed off
with.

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
such a pin's net and routes again (FLW-0968). That copy (``final_eco2``)
was stopped with the session, and the run was made again in the form below.


Clock stage
-----------

The first round's sign-off left four misses that no data-path repair could
reach. Each came from the clock tree:

- Port skew: twelve port registers arrived 62 to 82 ps after the clock's
  mean at SS. All of them sat on five leaf buffers near the west edge, each
  75 to 130 um from its driver. For example, ``clkbuf_leaf_10_clk_regs`` at
  (3.9, 327.2) is driven from ``clkbuf_4_14_0_clk_regs`` at (95.4, 366.1),
  and the leaf's output came 107 ps after its driver's.
- Data slew: the thirty SRAM read and write gates are ICGx1 cells, 2 to
  12 um from their SRAM, each driving a 25 fF clock pin. They saw 383 to
  413 ps.
- Setup from ``result_ready`` to ``u_result_unit.level[1]``: the input path
  carried five hold buffers (150 ps at SS), which the late register clock
  had made necessary.
- Flat timing: the tap of ``g_tile[6]`` kept a 57 ps delay buffer from the
  tree's balancing, and arrived 42 ps after the median of the eight tiles.

The stage now begins with a clock stage (``ECO_STAGE=clock``). Its wires are
routed and extracted before any timing repair. A first version did both in
one session, and a preview on run ``final`` showed why that fails: it timed
the outputs of the three moved leaves 142 to 153 ps earlier than before,
without their new wires, where 72 to 103 ps was predicted. It added 1,163
hold buffers for them and then stopped in OpenSTA (an assertion on its edge
table).

The clock stage makes four kinds of edit:

- A late leaf buffer is driven from the tree buffer higher up that brings
  its port registers nearest the mean. The new arrival is predicted from
  the two drivers' output arrivals and 0.6 ps for each um of extra
  distance.
- A clock gate over the slew bound is sized up; ICGx2 was enough for all
  thirty.
- A tile tap delay that leaves a tile more than 30 ps after its like is
  removed.
- Far register groups get their buffers, as before.

``remove_buffers`` stopped the incremental global route with GRT-0703, so a
buffer is now taken out by moving its loads to its input net. The log on
run ``final``::

   [INFO FLW-0978] ECO: clkbuf_leaf_10_clk_regs now hangs on clknet_3_7_0_clk_regs; its latest port register is predicted at -21.1 ps from the mean (was +82.2).
   [INFO FLW-0977] ECO: clock gate g_weight_sram\[10\].u_sram.u_write_gate.gate from 412.5 ps of slew to 211.2 ps as ICGx2_ASAP7_75t_R.
   [INFO FLW-0984] ECO: tap_delay_3916961 removed (57.1 ps) from the clock of g_tile\[6\].u_tile/clk, which arrived +42.1 ps from the median of its like.
   [INFO FLW-0950] ECO: 34 cells added, 170 nets rerouted.

Once extracted, every port register was within 30 ps of its clock's mean
except ``result_data[73]`` and ``[74]`` at +33.3 ps and one ``aclk``
register at +39.5 ps, all within their limits. The tiles' clock pins lay
from -25 to +10 ps around their median. The moved clocks made the paths
around them miss by up to 79.9 ps of setup and 38.5 ps of hold, with a hold
TNS of -6,828 ps.

Timing rounds
-------------

The timing rounds do two new things:

- They take hold buffers off paths that miss setup, when the hold slack
  through the buffer, less its delay at FF, stays above the hold margin.
  Neither round found such a buffer.
- They route again the nets that the last detailed route left in
  violation.

The second came from the first round's router. After a DRT-1231 retry on
``u_result_unit.g_entry[0].packet[247]/D``, it ended with 258 violations,
unchanged through 37 passes of a few seconds each. Most of them were old
wires of untouched nets beside the round's new cells (191 metal spacing,
40 shorts; VDD or VSS is named 116 times). The incremental router does not
rip up nets that it was not given. The second round destroyed the wires of
the 205 signal nets named in the report, and its router ended at 0.

A third addition was tried and withdrawn. It would have put a buffer half
way along long wires that miss slew or setup (``place15770/A``: 90 um from
a BUFx2 that repair had added beside its driver). It crashed OpenROAD twice,
once on an assertion in the timer's vertex table and once with signal 11,
while it read the pins' slews after ``repair_design``.

Results
-------

+----------------------+-----------------+-----------------+----------------+
| Step                 | Setup at SS     | Hold            | Cells, nets    |
+======================+=================+=================+================+
| ``final`` routed     | -36.1 ps        | -14.6 ps (FF)   |                |
+----------------------+-----------------+-----------------+----------------+
| clock stage          | -79.9 ps        | -38.5 ps        | 34 added, 30   |
|                      |                 |                 | resized, 170   |
|                      |                 |                 | nets           |
+----------------------+-----------------+-----------------+----------------+
| round 1              | -10.1 ps        | +9.5 ps         | 66 swaps,      |
|                      | (TNS -17 ps)    |                 | 1,194 added,   |
|                      |                 |                 | 2,142 nets,    |
|                      |                 |                 | 258 router     |
|                      |                 |                 | violations     |
+----------------------+-----------------+-----------------+----------------+
| round 2              | -10.2 ps        | +9.1 ps         | 14 added, 232  |
|                      | (2 endpoints)   |                 | nets, 0        |
|                      |                 |                 | violations     |
+----------------------+-----------------+-----------------+----------------+

Each figure comes from the flow's report after the step. The last row
gives 558,940 um of wire.

Sign-off of the result (``signoff run signoff/mlp_top.toml -D run=final_eco
--only slack,clocks,electrical``):

- Hold is met at every corner (+9.1 ps).
- Port skew passes.
- Setup misses by -10.2 ps on 2 endpoints, from ``g_tile[7]``'s
  ``result_valid`` to the entry gate of the result FIFO. Every cell on that
  path is SLVT, and its last wire takes 74 ps.
- Data slew misses at 5 pins at SS and 3 at TT and FF. All are at the far
  end of 90 to 140 um nets.

These two misses stay in ``signoff/pending``.

What was run, and what was not:

- During the run, ``eco.tcl`` was edited while the clock stage was still
  running. The stage had written its database, but it then failed on the
  script's changed last line. Its report, the two rounds and the GDS were
  made by the same commands as ``make top-eco``, run by hand.
- The first round ran before the re-routing of violation nets was added.
  With the committed script, that round would route its 258 nets again
  itself.
- ``make top-eco`` has not been run again from ``final`` with the committed
  script.

Long wires: first trial (top-final_eco_split)
---------------------------------------------

The two misses left by the second round both sat on long wires. The worst
setup path (``g_tile[7]``'s ``result_valid`` to the enable of
``u_result_unit.g_entry[0].u_entry_gate``, -10.2 ps at SS) runs from the
tile at y = 59 um up to logic at the west edge at y = 321 to 336 um and back
down to the gate at y = 209 um. On the way it lost 49.6 ps on the 137 um
wire into ``place15709`` and 73.9 ps on the 174 um wire into the gate's
enable, which then saw 224 ps of slew and a setup time of 67.4 ps (the
second path, to ``g_entry[1]``, -6.8 ps, shares all but its last wires).
The five slew pins were at the far end of 90 to 140 um nets whose drivers
the flow's repair had placed beside the source.

The timing rounds now split such wires with a buffer half way along, placed
by hand and inserted with ``insert_buffer`` before any other repair (see
``LONG WIRES`` in ``flow/scripts/eco.tcl``). A preview on ``final_eco``
(unrouted, new nets timed without wires) split 30 wires and estimated
+13.4 ps of setup.

``make top-eco`` then ran from ``final`` with the committed script
(196506d: ``ECO_ROUNDS`` 3, every split by BUFx4f, setup wires over 30 ps,
slew loads beyond 60 um). It is the first ``make top-eco`` run of the clock
stage and the timing rounds in one go::

   [INFO FLW-0950] ECO: 34 cells added, 170 nets rerouted.           (clock stage)
   worst slack max -79.89 / worst slack min -38.45                   (its report)
   [INFO FLW-0957] ECO setup before the branch round 0: 9 paths within the margin, 66 cells swapped, worst setup -14.0 ps.
   [INFO FLW-0990] ECO: _12296_ (137 um, setup, 50.9 ps of wire) split at (51.1, 168.6) for 1 loads.
   [INFO FLW-0990] ECO: u_result_unit.g_entry\[0\].u_entry_gate.enable (174 um, setup, 73.2 ps of wire) split at (27.9, 272.4) for 1 loads.
   [INFO FLW-0992] ECO: 58 long wires split.
   [INFO RSZ-0032] Inserted 1156 hold buffers.
   [INFO FLW-0950] ECO: 1230 cells added, 2207 nets rerouted.
   [ERROR DRT-1231] Pin u_result_unit.g_entry\[0\].packet\[247\]$_DFF_P_/D does not have access point
   [INFO FLW-0988] ECO: 275 router violations left (attempt 2); the wires of their 215 signal nets are destroyed and routed again.
   [INFO DRT-0199]   Number of violations = 275.                      (after 37 passes)

The clock stage gave the same figures as the earlier hand-continued one.
Round 1's report (flow extraction):

+-----------------------------+-----------------+------------------------+
| Figure                      | Round 1 before  | Round 1 with the       |
|                             | (final_eco)     | splits                 |
+=============================+=================+========================+
| Setup at SS                 | -10.1 ps        | -21.6 ps (TNS -35.5)   |
+-----------------------------+-----------------+------------------------+
| Hold                        | +9.5 ps         | +8.8 ps                |
+-----------------------------+-----------------+------------------------+
| Flow slew misses            | 43 before the   | 0                      |
|                             | round, some     |                        |
|                             | left            |                        |
+-----------------------------+-----------------+------------------------+
| Router violations           | 258             | 275                    |
+-----------------------------+-----------------+------------------------+

The slew splits worked: no pin is left over the limit in the flow's report.
The setup splits did not. The path report of round 1 (SS, routed)::

   _24847_/Y (AND2x6)          764.3
   eco_split_126443/A           775.6   (11.4 ps of wire, 48.0 ps slew)
   eco_split_126443/Y (BUFx4f)  806.8   (31.2 ps)
   place15709/A                 834.8   (27.9 ps of wire, 90.7 ps slew)
   ...
   _27639_/Y (AND2x6)          1012.9
   eco_split_126444/A          1036.4   (23.5 ps of wire)
   eco_split_126444/Y (BUFx4f) 1072.0   (35.5 ps)
   g_entry[0] gate/ENA         1099.0   (27.0 ps of wire, 88.5 ps slew)
   library setup time            46.7   (was 67.4)

The 49.6 ps wire took 70.5 ps with its buffer, so both paths lost about
10 ps there (``g_entry[1]`` -6.8 to -21.6 ps). The wire into the enable
took 86.0 ps with its buffer against 73.9 ps, but the enable's lower slew
cut the gate's setup time by 20.7 ps, a net gain of about 8 ps
(``g_entry[0]`` -13.9 ps). A BUFx4f is too weak for these wires: it drove
its 68 um half in 28 ps where the AND2x6 drove the other half in 11 ps.

The run was stopped in round 2, since its third round would have split the
32.9 ps wire after ``place15709`` in the same way. The folders are kept as
``final_eco_split``, and ``final_eco`` is again the run signed off in
commit 783cfc4.

The round's second detailed route, of the same guides with only the
violating nets' wires destroyed, ran 37 passes and left all 275 violations,
after about 25 minutes. The earlier second round, which routed those nets
through a new incremental global route, had ended at 0.

Changes that follow (``flow/scripts/eco.tcl``, ``Makefile``):

- Setup splits take ``ECO_SPLIT_SETUP_BUFFER`` (BUFx12f), and only wires
  over 40 ps (``ECO_SPLIT_DELAY``). Slew splits keep BUFx4f.
- The second detailed route of the same guides is dropped. Violations go
  to the next round, which routes their nets through a new global route.
- A net that stopped the router with DRT-1231 is written to
  ``6_eco_access.txt``, and later rounds route it again from the start.
  Every round so far has hit ``packet[247]/D`` and paid about 25 minutes
  for a retry.

Long wires: revised rounds on top-final_eco (top-final_eco_trial, _trial2)
-------------------------------------------------------------------------

With too little session left for a whole ``make top-eco`` (its three
detailed routes and their retries took over 80 minutes for round 1 alone),
the revised timing round was run by hand on a copy of the signed-off
``top-final_eco``, with the Makefile's ECO variables, through ``make
top-step ... run RUN_SCRIPT=...`` and ``do-6_final.sdc do-6_report
do-gds``, from a frozen copy of the script:

- ``top-final_eco_trial``: one round of ``eco.tcl`` as in 5d29167 but
  without the local-buffer removal. ``6_eco_access.txt`` was seeded by
  hand with ``net25864``, the net of ``packet[247]/D`` that had stopped the
  router in every earlier round.
- ``top-final_eco_trial2``: one more round, of ``eco.tcl`` at 5d29167, on a
  copy of the first.

The first round split the same two setup wires by BUFx12f and 28 slew
wires by BUFx4f::

   [INFO FLW-0993] ECO: 1 nets that had a pin without access point are routed again: net25864
   [INFO FLW-0990] ECO: _12296_ (137 um, setup, 50.9 ps of wire) split at (51.1, 168.6) for 1 loads by BUFx12f_ASAP7_75t_SL.
   [INFO FLW-0990] ECO: u_result_unit.g_entry\[0\].u_entry_gate.enable (174 um, setup, 75.6 ps of wire) split at (27.9, 272.4) for 1 loads by BUFx12f_ASAP7_75t_SL.
   [INFO FLW-0992] ECO: 30 long wires split.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-0950] ECO: 47 cells added, 95 nets rerouted.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231 came. ``signoff run ... -D run=final_eco_trial --only
slack,clocks,electrical``:

- ``electrical`` passes at every corner; the slew row of
  ``signoff/pending`` had become stale ("nothing fails under the pending
  row").
- ``clocks`` passes (port skew 37.1 ps of 44.45).
- Hold is met (+11.3 ps at SS, +15.5 at TT, +7.6 at FF).
- Setup misses by -11.7 ps on 1 endpoint, ``g_entry[1]``'s gate.

``g_entry[0]`` now passes at +6.6 ps (was -10.2): its enable's BUFx12f
drove the second half in 23.9 ps at 74 ps of slew, and the gate's setup
time fell to 46.0 ps. The 137 um wire did not gain: its second half,
driven by the BUFx12f, still took 25.4 ps, so the wire and its buffer took
64.0 ps against 49.6 ps, and only ``place15709``'s faster input slew
(78 ps, was 152) bought it back (``place15709/Y`` 859.2 ps, was 857.0).
That half runs in the channel at x = 51 um between the SRAM column and the
tiles, and its delay is the wire's own, not its driver's.

``g_entry[1]``'s path (-11.7 ps) then passed ``rebuffer24659``, a BUFx3
with 19.6 ps of delay, 1.7 fF of load and its driver 14 um away. The second
round took it out::

   [INFO FLW-0994] ECO: rebuffer24659 taken off a setup miss (19.6 ps of delay, 121.0 ps of hold room).
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0950] ECO: 6 cells added, 14 nets rerouted.
   [INFO DRT-0199]   Number of violations = 0.

Flow report of ``top-final_eco_trial2``: setup +4.0 ps, hold +9.9 ps, no
slew, capacitance or fanout miss. Its whole sign-off run is below.

+------------------------+-----------------+-----------------+-----------------+
| Figure                 | top-final_eco   | _trial          | _trial2         |
+========================+=================+=================+=================+
| Setup at SS (flow)     | -10.2 ps, 2     | -11.7 ps, 1     | +4.0 ps         |
|                        | endpoints       | endpoint        |                 |
+------------------------+-----------------+-----------------+-----------------+
| Hold (flow)            | +9.1 ps         | +7.6 ps         | +9.9 ps         |
+------------------------+-----------------+-----------------+-----------------+
| Slew misses (flow)     | 5               | 0               | 0               |
+------------------------+-----------------+-----------------+-----------------+
| Cells added, nets      |                 | 47, 95          | 6, 14           |
| rerouted               |                 |                 |                 |
+------------------------+-----------------+-----------------+-----------------+

What this does not show: that ``make top-eco`` from ``final`` with the
committed script reaches the same place. The two rounds ran on the
hand-continued ``top-final_eco``, not after the committed clock stage and
rounds, and ``6_eco_access.txt`` was seeded by hand for the first of them.

Whole sign-off run of ``top-final_eco_trial2`` (``signoff run
signoff/mlp_top.toml -D run=final_eco_trial2 -j 8 --record``), after the
pending rows for setup and data slew were removed::

   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 104 s
   OPEN  equiv        5 of 6 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  routing      6 of 6 items passed, 542 s
   PASS  ir           2 of 2 items passed, 633 s
   OPEN  rtl          5 of 6 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1572 s
   SIGNOFF OPEN mlp_top (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, record

Figures: setup +4.0 ps at SS (+151.6 at TT, +219.6 at FF); hold +11.4 ps at
SS, +15.4 at TT, +9.9 at FF; port skew 37.1 ps; clock slew 44.9 ps at TT;
559,898 um of wire, 0 router violations, 0 DRC violations; 133.2 mW; IR
drop 1.49%. ``equiv`` and ``rtl`` fail only on the tiles' 16 rewired
``scan_in`` pins, under their ``tool:`` rows.

make top-eco from final with the committed script (top-final_eco at ecfd07d)
---------------------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of
ecfd07d. Its build folder held copies of the tile run ``main4``, its views
and the top run ``final``, with their stage digests: the digests matched
the checkout, so ``make`` left those stages alone and made the ECO copy
again from ``final`` (the ``top-eco`` digest had changed with the script).
The earlier, hand-continued ``top-final_eco`` is not used any more.

That those carried-over stages are what ``make`` builds from nothing was
shown by a second clean clone of ecfd07d with an empty build folder,
``make tile-views``, ``make top-grt`` and ``make top-finish`` at 8 threads:

- The tile's views came out byte for byte the same, apart from the date
  lines of the SPEF and of the GDS's library and cell records.
- The top's databases carry the same digest (the flow's ``sha1sum .odb``
  column) at every stage but ``5_1_grt``, whose DEF is nevertheless the
  same line for line, and ``5_2_route``, ``5_3_fillcell`` and ``6_1_fill``
  are the same again. The top's GDS, netlist and SPEF are the same apart
  from dates.

The ECO stage took 2 h 52 min at 8 threads (02:38 to 05:30): the clock
stage 32 minutes, round 1 58 minutes, rounds 2 and 3 about 31 minutes
each, and each round's final report 5 more. Figures from the flow's
report after each step:

+------------------+-----------+----------+-------------------------------------------+
| Step             | Setup, SS | Hold     | What it did                               |
+==================+===========+==========+===========================================+
| Clock stage      | -79.9 ps  | -38.5 ps | the same figures as every earlier clock   |
|                  |           |          | stage from ``final``                      |
+------------------+-----------+----------+-------------------------------------------+
| Round 1          | -13.8 ps  | +9.8 ps  | 66 SLVT swaps; 58 long wires split (2 on  |
|                  |           |          | the setup path by BUFx12f, 56 far loads   |
|                  |           |          | by BUFx4f); 1,156 hold buffers; 1,230     |
|                  |           |          | cells added, 2,207 nets rerouted;         |
|                  |           |          | DRT-1231 on ``packet[247]/D``, retried;   |
|                  |           |          | 275 router violations left                |
+------------------+-----------+----------+-------------------------------------------+
| Round 2          | -3.0 ps   | +8.7 ps  | the 215 nets of those violations and      |
|                  |           |          | ``net25864`` routed again; 2 slew splits; |
|                  |           |          | ``rebuffer24659`` taken off the setup     |
|                  |           |          | miss; 4 hold buffers; 0 violations        |
+------------------+-----------+----------+-------------------------------------------+
| Round 3          | -5.2 ps   | +10.1 ps | nothing to swap or split; 16 hold         |
|                  |           |          | buffers, 33 nets rerouted; 0 violations   |
+------------------+-----------+----------+-------------------------------------------+

Round 3 found no cell to swap and no wire over 40 ps on the failing path,
and its hold buffers and rerouted nets took setup from -3.0 to -5.2 ps.
The miss is ``g_tile[7]``'s ``result_valid`` to ``g_entry[0]``'s entry
gate (``-5.19 ps`` in ``6_finish.rpt``): every cell on it is SLVT, and its
five wires take 12.7, 25.5, 32.9, 27.3 and 26.2 ps, with input slews up to
101.5 ps at ``_24851_/B``. The gate's clock already comes through four
BUFx2 of the clock stage. The hand-made ``top-final_eco_trial2`` passed
this path at +4.0 ps from another history; the committed script does not
reach it.

Whole sign-off run of the result, from the same ``make signoff``::

   PASS  electrical   13 of 13 items passed, 116 s
   FAIL  slack        35 of 36 items passed, 118 s
   OPEN  equiv        5 of 6 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 579 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  ir           2 of 2 items passed, 674 s
   OPEN  rtl          5 of 6 items passed, 933 s
   PASS  drc          3 of 3 items passed, 1666 s
   SIGNOFF FAIL mlp_top (not signed off): 26 passed; failed: slack; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, record

Its ``slack`` item: ``setup/func/SS -0.005192 ns (at least 0),
g_tile[7].u_tile/result_valid to u_result_unit.g_entry[0].u_entry_gate.gate/ENA;
1 of 14900 endpoints miss``. The tile's run in the same ``make signoff``
ended SIGNOFF PASS (25 checks). Other figures of the top: hold +11.3 ps at
SS, +15.5 at TT, +10.1 at FF; setup +154.3 ps at TT and +218.9 at FF; port
skew 37.2 ps; clock slew 45.0 ps; 559,896 um of wire, 0 router and 0 DRC
violations; 133.2 mW; IR drop 1.49%. The miss went into
``signoff/pending`` as ``mlp_top:slack:setup/*``.

``make signoff`` then ran again in the same clone at 85dd5ca. Every digest
matched, so no stage was made again. The figures in ``runs/signoff.csv``
came out unchanged::

   SIGNOFF PASS mlp_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN mlp_top (not signed off): 26 passed; open: equiv, rtl, slack; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is N/A in both: the clone has no locked limits beside it to
compare with. The checkout's own copies, which its configurations
include, are in force.

Room for useful skew at the entry gates (probe of top-final_eco)
-----------------------------------------------------------------

``flow/scripts/gate_room.tcl`` (``make top-step TOP_VARIANT=final_eco
STEP="run RUN_SCRIPT=..."``, 4 threads, SS and FF parasitics of the run,
nothing written) reads what a later clock at an entry gate would cost.
That clock comes through the gate's CLK and also moves its GCLK, so the
entry's 512 packet registers would capture and launch later too::

   GATE 0 registers 512
     slow setup ENA -5.2 | from regs 222.1 (u_result_unit.result_data[72]$_DFF_P_/D) | to regs 466.3 (...g_entry[0].packet[203]$_DFF_P_/D)
     slow hold ENA 372.5 | from regs 31.3 (u_operand_pipe.g_tile[7].weight[39]$_DFF_P_/SI) | to regs 33.3 (...g_entry[0].packet[320]$_DFF_P_/SI)
     fast hold ENA 242.1 | from regs 10.1 (...g_entry[1].packet[494]$_DFF_P_/SI) | to regs 11.2 (...g_entry[0].packet[202]$_DFF_P_/SI)
   GATE 1 registers 512
     slow setup ENA 2.4 | from regs 233.9 (u_result_unit.result_data[75]$_DFF_P_/D) | to regs 422.6 (...g_entry[1].packet[85]$_DFF_P_/SI)
     fast hold ENA 243.4 | from regs 10.3 (...g_entry[1].packet[443]$_DFF_P_/SI) | to regs 10.1 (...g_entry[1].packet[494]$_DFF_P_/SI)

Delaying ``g_entry[0]``'s gate clock by some 10 to 15 ps would clear the
-5.2 ps at its ENA. The paths that it launches keep over 200 ps of setup
at SS. What binds is hold into its registers at FF (+11.2 ps), on scan-in
pins, where hold buffers are cheap. The clock stage's four BUFx2 ahead of
this gate (``gate_delay_*`` of ``flow/scripts/post_cts.tcl``) only balance
the gate's registers against the free ones. No useful-skew step exists yet,
so none was tried. The ENA figure equals the sign-off run's -5.19 ps.
