Clean builds of the closure
===========================

Each build is one ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` in a fresh clone of the commit named, with ``build``
linked to an empty folder. It runs both levels from the RTL to GDS, the top's
ECO stage, the leakage recovery of both levels, their views, a whole sign-off
run of each recovered level, the own checks and the read-back of the views.

First build, 9d297bf
--------------------

Started at 13:18. The tile reached GDS in 24 minutes and its views in 31,
and every figure of its recovery report equals the earlier ``tile-main4`` at
8 threads. A whole sign-off run of a copy of its recovered tile, made in
another folder at one job while the build went on, ended SIGNOFF PASS
(27 checks, setup +15.0 ps at SS, hold +11.2 ps at FF, 7.92 mW).

The top repeated ``top-close3`` up to detailed route. After ten iterations
the router still held 437 markers, and its report gave the cause:

::

   violation type: Rect Only
   	srcs: net:clock_gate_u_result_unit_u_output_gate_n_s_s_net
   	bbox = (24.9600, 257.6160) - (24.9840, 257.6430) on Layer M5

435 of the 437 markers were rectangle-only markers on nets of the trunk's
rule, which doubled width and spacing on M4 to M7 (376 on M5, 58 on M4 and
3 on M6). The width tables of those layers allow no double width, so the
route could not end clean, and the build was stopped at 15:15. From 4e9313b
the rule doubles the spacing alone.

Second build, 4e9313b
---------------------

Started at 15:16, with the same thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Tile to GDS
     - 15:40
     - as in the first build
   * - Tile recovery and views
     - 15:47
     - SLVT 16.2 to 5.2%, RVT 69.2 to 76.4%, leakage at TT 45.13 to
       20.56 uW, setup at SS +15.5 to +15.0 ps, hold at FF +11.3 ps
   * - Top placement
     - 15:58
     - setup -1.2 ps with an ideal clock
   * - Top tree
     - 16:05
     - ``clk`` spread 38.7 ps at SS and 45.9 ps at FF, ``aclk`` 6.3 ps,
       827 hold buffers
   * - Top global route
     - 16:29
     - setup +0.5 ps and hold +7.9 ps after repair, 635 hold buffers, no
       overflow
   * - Top detailed route
     - 17:01
     - 8,573, 686, 223, 3, 2, 2 and 0 markers over seven iterations
   * - Top final report
     - 17:07
     - setup -30.5 ps at SS (TNS -105.9 ps), hold +2.8 ps, 56 slew misses

The trunk now has the layers' own width and therefore more resistance than
before. At the final report the tiles' clock pins no longer arrive together:
tiles 4 to 7 arrive 32 to 37 ps ahead of the median of tiles 0 to 3, as the
ECO's clock stage reads them. The worst setup paths end at the fill unit's
group clock gate (-30.5 ps), at ``result_data`` (-20.7 ps) and at a fill
address register (-16.5 ps), each through placement buffers with slews
near 100 ps.

Sign-off's timing of the routed top before its ECO stage was read by hand
alongside the build (``signoff run --only slack,clocks,electrical`` on run
``final``, 2 jobs, in a folder of its own). Hold passes at every corner
(+4.2 ps). The rest fails:

- setup at SS -30.5 ps on 14 endpoints, led by the fill unit's group clock
  gate, whose enable leaves ``port_bank[1]`` at 448.5 ps of clock arrival
  and must reach a gate clocked at 252.6 ps;
- two scan outputs miss their budget by up to 12.7 ps;
- 56 data pins over the 320 ps slew limit at SS;
- the clock slew at TT on 112 of 5,806 register clock pins, up to 263 ps
  against the limit of 60 ps, on leaf nets whose registers lie far from
  their leaf buffer (``u_control_regs.bias[246]`` on a BUFx8 leaf of 11
  registers in group ``band3_east``);
- the port skew of ``u_operand_pipe.g_tile[3].activation[68]``, 51.1 ps
  after the mean against the limit of 44.45 ps.

The ECO stage's clock stage is meant for these leaves, and it found 33
register groups beyond 30 um of their leaf buffer and added a buffer to
each, with 67 nets rerouted. Its detailed route is a pass over the whole
top, about ten minutes an iteration. The first attempt stopped on DRT-1231
(``u_operand_pipe.g_tile[2].activation[10]/SE``), and the stage destroyed
that net's wires and routed again.

The third attempt ended at 18:26, after 1 h 19 min in the clock stage, with
1,143 markers on 153 signal nets that 40 iterations no longer reduced
(8 iterations moved them, from 2,369 to 1,143, and the rest left them):

::

   [INFO FLW-0950] ECO: 33 cells added, 67 nets rerouted.
   [INFO FLW-0968] ECO: u_operand_pipe.g_tile\[2\].activation\[10\]$_DFF_P_/SE has no access point (attempt 1); the wires of net16550 are destroyed.
   [INFO FLW-0968] ECO: u_operand_pipe.g_tile\[5\].activation\[58\]$_DFF_P_/D has no access point (attempt 2); the wires of _07675_ are destroyed.
   [INFO FLW-0988] ECO: 1143 router violations left on 153 signal nets, for the next round.

1,130 of them are metal spacing on M1 (548) and M2 (570), most of them
against VDD or VSS, and many lie at x = 2.29 um, beside the core's west
edge, on nets that the full route had left clean (``aclk`` and its
balancing buffers among them). The 33 new buffers are legally placed
(``check_placement`` on ``6_1_fill.odb`` reports nothing). The cause was not
found in this session. The stage's final report read setup at -48.9 ps and
hold at -7.0 ps, with 57 slew misses. The build was still in the first timing round of the
ECO stage when the session ended, so it has no recovery, views or whole
sign-off run of the top.

What this build settled and what it left:

- The trunk's rule with double spacing alone routes: 0 markers in seven
  iterations, against 437 left after ten with double width.
- The planned tree leaves leaf nets whose registers lie beyond the leaf
  buffer's reach, which break the clock slew limit at TT on 112 pins. The
  leaf of ``u_control_regs.bias[246]`` holds seven registers of one channel
  between two tiles (y = 182.7 to 186.2 um) and four of the next channel
  (y = 229.4 um), so its wire crosses a tile's outline. Groups and leaves
  should keep to one channel. The
  tree stage itself has to bound them, so that the ECO's clock stage has
  nothing to do and no whole-top detailed route is needed before the timing
  rounds.
- Setup fell from +0.5 ps at global route to -30.5 ps after detailed route,
  and the tiles' clock pins split into two sets 33 to 37 ps apart. Both
  follow the trunk's routed resistance, which the flow's estimate does not
  see.

Third build, 5562455
--------------------

Started at 20:06 with ``NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3``
(the tile's sign-off now runs beside the top's flow). A first start at
69967d5, at 19:36, was stopped in the tile's recovery once trial cts6 had
shown the wide gates cloned (runs/top_second_pass.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Tile to GDS, recovery and views
     - 20:37
     - every figure as in the first two builds
   * - Tile sign-off (3 jobs, beside the top)
     - 20:48
     - SIGNOFF PASS, 26 checks, setup +15.0 ps at SS, hold +11.2 ps at FF,
       7.92 mW
   * - Top synthesis to placement
     - 20:45
     - 17 scan chains, each ``clk`` chain ending beside its port
   * - Top tree
     - 20:53 (7 min 54 s)
     - leaf check passed: 642 leaves, farthest register 33.2 um, worst slew
       50.8 ps at SS; ``clk`` spread 55.1 ps at SS and 83.4 ps at FF;
       setup +25.2 ps, hold +15.0 ps, 1,217 hold buffers
   * - Top global route
     - 21:02 (8 min 17 s)
     - setup +25.3 ps, hold +15.0 ps, 745 hold buffers, no overflow
   * - Top detailed route
     - 21:28 (26 min 20 s)
     - 8,331, 597, 251, 5 and 0 markers
   * - Top final report
     - 21:32
     - setup +12.8 ps at SS, hold -12.4 ps at SS on one scan shift path,
       30 slew misses
   * - ECO, clock stage
     - 21:45
     - 10 buffers at far register groups, 20 nets rerouted, 87, 1, 1 and
       0 markers
   * - ECO, timing round
     - 22:01
     - 24 long wires split, 66 hold buffers, 92 cells and 181 nets, 1,317,
       9, 11 and 0 markers; setup +9.6 ps, hold +9.5 ps, 26 slew misses
   * - Top recovery
     - 22:07
     - SLVT 6.9 to 1.5%, RVT 56.4 to 78.0%, own-cell leakage at TT 53.0 to
       28.7 uW

Setup at SS fell from +25.3 ps at global route to +12.8 ps after detailed
route, against 31 ps in the second build, and the tiles' clock pins came
within -6.7 to +6.1 ps of their median (a 36 ps split before). The 26 slew
misses left after the ECO all sat on gated clock nets: the band-4 clone of
entry gate 1 drove eight group roots spread over 80 um at 457 ps, and the
ECO sized up only ICGx1 gates, while the tree stage had made every gate
ICGx2. The recovery, judged in sign-off's functional mode, then read setup
at -86.2 ps (TNS -253.4 ps), on five scan endpoints that the flow's mode
had never timed with their budget:

::

   scan_out[1] (output)                  941.79 1027.96  -86.18 (VIOLATED)
   scan_out[0] (output)                  941.79 1016.09  -74.31 (VIOLATED)
   g_tile[0].u_tile/scan_in[1] (mlp_tile) 1078.36 1146.33  -67.97 (VIOLATED)
   g_tile[0].u_tile/scan_in[0] (mlp_tile) 1083.95 1099.55  -15.61 (VIOLATED)
   g_tile[2].u_tile/scan_in[0] (mlp_tile) 1074.24 1083.59   -9.35 (VIOLATED)

The end flop of chain 1 stands 42 um from its port, but its QN also drives
``bias`` towards the tiles, and repair had buffered that net with the port
at the end of a chain of seven buffers (517 ps). The build was stopped in
the recovery's final report at 22:08 to make both fixes: the ECO now sizes
up any gate up to ICGx4 (8de1d96), and the flow gives the scan ports their
40% budget in its own mode too (f4ae01d).

ECO and sign-off at 8de1d96
---------------------------

The ECO's fix touched no input of the tile's or the top's flow, so
``make signoff`` at 8de1d96 was run at 22:09 in a fresh clone whose build
folder held copies of the third build's tile and top runs and their stamps.
The stamps' digests matched, so make reused both flows and made the top's
ECO, recovery, views and sign-off again, with the tile's sign-off beside
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - ECO, clock stage
     - 22:22
     - 10 buffers at far register groups; the three gates over the bound
       of 288 ps became ICGx3 and ICGx4 (329.8, 457.2 and 358.3 ps to
       225.5, 237.7 and 245.0 ps); 31 nets rerouted, 395, 2, 1 and 0
       markers
   * - ECO, timing round
     - 22:40
     - 24 long wires split, 288 cells added, 569 nets rerouted, 1,610, 41,
       22 and 0 markers
   * - Top recovery
     - 22:49
     - see below
   * - Top views
     - 22:51
     - GDS, LEF, netlists, SPEF, SDC and Liberty at SS, TT and FF, Vt report
   * - Top sign-off (14 jobs)
     - 23:13
     - SIGNOFF FAIL: 28 checks pass, slack fails

The recovery, judged in the functional mode, took SLVT from 6.8 to 1.5% and
RVT from 56.7 to 77.0% of the top's cells, and the leakage of the top's own
cells at TT from 52.98 to 29.56 uW, with setup at SS unchanged at -93.0 ps
on the scan endpoints and hold at FF from +7.2 to +8.0 ps.

The top's whole sign-off run passes 28 checks: equivalence with the
synthesized netlist and the RTL (the two pending ``macros`` rows now hold
nothing and were removed), LVS, DRC, routing, IR drop (1.46%), power
(132.8 mW), clocks (clock slew at TT 37.0 ps, port skew 28.6 ps), the
electrical limits, hold at every corner (+9.0 ps at FF), the bench, gate
simulation, coverage, mutants and the planted faults. ``slack`` fails on
five scan endpoints in the functional mode at SS, and on nothing else:

::

   u_control_regs.bias_low_staging[225]$_SDFFE_PP0P_ -> scan_out[1]   -91.7 ps
   u_control_regs.bias_low_staging[236]$_SDFFE_PP0P_ -> scan_out[0]   -79.7 ps
   scan_in[1] -> g_tile[0].u_tile                                      -62.2 ps
   scan_in[0] -> g_tile[0].u_tile                                      -10.3 ps
   u_control_regs.bias_low_staging[254]$_SDFFE_PP0P_ -> scan_out[5]    -0.0 ps

The chains' last flops stood beside their ports, as intended, but the sink
of each chain was still the first of the buffers that placement had put on
the RTL net from the tile's scan output to the port, beside the tile, so the
path ran back up to the tile and down again. The flow's own mode gave the
scan ports the whole period, so no repair saw these paths.

Of the own checks, the scan shift of all 17 chains of the top and both of
the tile passed, and so did the current and IR sums, utilization and Vt mix
of both levels and flat timing at FF (setup +102.0 ps, hold +5.0 ps). Flat
timing at SS failed on eight scan paths (-126.3 ps at the first SI inside
tile 0 from ``scan_in[1]``); every functional path meets, the worst at
+10.3 ps, and no ``bias``, ``overflow_clear`` or ``overflow`` path is among
the 20 worst ``clk`` paths (the last at +11.8 ps), which settles design
review R21. The tile's views read back clean. The top's views, read back for
the first time, failed on the tied-low response bits ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, which have no arcs, on the resets, which have no hold
arcs because their hold paths are false in the constraints, and on the
``clk`` insertion at TT (the midpoint of the view's clock tree paths,
271.0 ps, against sign-off's mean at the pin, 278.5 ps, with a tolerance of
6 ps). The first two are listed in ``scripts/read_views.tcl`` with their
reasons since; run by hand on the same views, the check then fails on the
insertion alone. The read-back tests passed 9 of 12 in the build (the
top's two damaged-copy tests found no M4 input in the top's LEF, whose
coordinates have no decimals, fixed since) and 11 of 12 by hand afterwards.
The make target ended at 23:30 with exit status 2.

Build at 0843da3, sign-off at 5166ca0
-------------------------------------

The scan fix changed the top's flow but none of the tile's inputs, so
``make signoff`` at 0843da3 started at 22:50 in a fresh clone with copies of
the third build's tile runs and stamps, and made the top from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Top placement
     - 22:58
     - 17 chains, each ``clk`` chain ending beside its port; repair +8.8 ps
   * - Top tree
     - 23:08
     - leaf check passed: 647 leaves, farthest register 27.0 um, worst slew
       41.4 ps at SS; ``clk`` spread 49.8 ps at SS and 78.7 ps at FF;
       setup +7.7 ps; 1,056 hold buffers, one scan shift hold path left
       at -48.2 ps
   * - Top global route
     - 23:16
     - setup +8.9 ps, hold +15.0 ps, 285 hold buffers, no overflow
   * - Top detailed route
     - 23:41
     - 7,711, 628, 195, 7 and 0 markers
   * - Top final report
     - 23:45
     - setup +0.6 ps at SS in the flow's mode, hold -4.0 ps on scan shift
       paths, 13 slew misses
   * - ECO
     - 00:08
     - clock stage: 8 buffers, three gates sized up, 243, 9, 8 and 0
       markers; timing round: 10 cells swapped, 104 cells added, 803, 16,
       12 and 0 markers; setup +1.2 ps, hold +9.3 ps
   * - Top recovery
     - 00:28
     - functional mode: setup at SS +15.3 to +10.1 ps, hold at FF +9.3 ps,
       no slew miss; SLVT 6.8 to 1.8%, RVT 57.5 to 78.3%
   * - Top views
     - 00:35
     - Vt report: VT PASS

Its sign-off of the top failed one item alone: the pending row of the scan
endpoints' setup held nothing any more, and sign-off asks for such a row to
be removed. Every timing report of the run was clean. The row came out in
5166ca0, and the run was stopped in its DRC. ``make signoff`` at 5166ca0
then ran at 00:41 in the same clone and build folder: every stamp matched,
so no stage was made again, and only the sign-off runs, the own checks and
the read-back ran.

The run at 5166ca0 ended at 01:34 with exit status 2. Both sign-off runs
ended SIGNOFF PASS: the tile with 26 checks (setup +15.0 ps at SS, hold
+11.2 ps at FF) and the top with 29 (setup +10.1 ps at SS, hold +9.3 ps at
FF, 132.7 mW, IR drop 1.46%, clock slew at TT 36.6 ps, port skew 33.4 ps,
0 DRC and router markers). Two own checks failed:

- Flat timing at SS, setup -44.0 ps on five paths from ``scan_in[1]``,
  ``[2]``, ``[5]``, ``[0]`` and ``[7]`` to the first scan flop inside
  tiles 0 to 3. The top's sign-off times the tiles by their views and
  passes these paths. Every functional path meets flat timing, the worst
  at +10.1 ps; FF passes.
- The read-back of the top's views, on the ``clk`` insertion at FF: the
  view's midpoint (214.4 ps) stands 8.6 ps from sign-off's register mean at
  the pin (223.0 ps), against 6 ps. The tile's views pass.

The other own checks passed: the scan shift of all chains of both levels,
the current and IR sums, and the utilization and Vt mix of both levels. The
read-back tests passed 11 of 12; the top's pass test failed on the same
insertion.

Release builds, 219b78c to efec4c6
----------------------------------

These builds carry the release pass (``runs/release_pass.rst``): bounded
tile input transitions in the tile's views, the tile's ``scan_in`` budget,
LVT clock cells and slew-sized gates in the top's tree, and the shift mode
in the recovery report and in flat timing. Each ran ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` in a
fresh clone with ``build`` linked to an empty folder, and nothing was copied
in.

- 219b78c, started at 02:39, stopped by hand at the tile's recovery when the
  landing checks of the same commit failed the tile's early sign-off run:
  its ``sdc`` check holds every input's minimum delay at or below 0, and the
  commit gave ``scan_in`` a minimum of 60 ps. Taken back in 019203b; the
  tile's ``scan_in`` budget became a 600 ps maximum instead (259044a), and
  the tile's early run then passed ``sdc`` (20 of 20).
- 259044a, started at 03:02:44. The tile reached GDS at 03:22, its
  recovery report at 03:26 and its views at 03:27, and its sign-off ended
  at 03:38 with SIGNOFF PASS (26 checks; setup +12.8 ps at SS, hold
  +10.7 ps at FF, 7.95 mW). The top's placement ended at 03:36 (repair put
  723 buffers on 671 nets for 677 slew misses, against 54 in the build at
  0843da3, whose tile views bounded no pin). The tree stage stopped at 03:44 on its leaf check:
  a group root of a result gate clone drove its one register directly,
  47.2 um away. Exit status 2 at 03:44:52.
- 03e1c83, started at 03:59:46, moved group roots that drive registers
  directly with the leaf buffers at the start of the tree stage. Run by hand
  at 3 threads on the placement of 259044a, that pass moved none and the
  leaf check failed again, so the build was stopped at 04:08, in the tile's
  flow. (In the release build at 12 threads the same first pass moved the
  three roots and the second pass none: the tree differs with the thread
  count.)
- efec4c6 moves leaves once more after the tree stage's repair. On the
  placement of 259044a (at 14 threads) this second pass moved three group
  roots, and the
  leaf check passed (651 leaves, farthest register 27.1 um, worst slew
  42.9 ps at SS; ``clk`` spread 21.4 ps at SS and 37.1 ps at FF). Its
  build started at 04:20:09.

Release build, efec4c6
~~~~~~~~~~~~~~~~~~~~~~

Started at 04:20:09. Times are those at which each stage's result first
appeared in the build folder (read every 20 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Tile synthesis to GDS
     - 04:39
     - global route +12.6 ps in the flow's mode; 1,218 hold buffers after
       the tree, 58 at global route
   * - Tile recovery
     - 04:43
     - functional mode: setup at SS +12.4 to +12.8 ps, hold at FF +10.7 ps;
       shift mode: hold at FF +11.9 ps; SLVT 16.6 to 5.4%, RVT 68.9 to
       76.1%, leakage at TT 46.05 to 21.48 uW
   * - Tile views
     - 04:46
     - data inputs bounded at 40, 30 and 25 ps; VT PASS
   * - Tile sign-off (3 jobs, beside the top's flow)
     - 04:57
     - SIGNOFF PASS, 26 checks: setup +12.8 ps at SS, hold +10.7 ps at FF,
       7.95 mW
   * - Top placement
     - 04:54
     - 677 slew misses, 723 buffers on 671 nets; repair +0.1 ps
   * - Top tree
     - 05:04
     - leaf passes moved 3 and 0 group roots; leaf check passed: 651
       leaves, farthest register 27.1 um, worst slew 42.9 ps at SS; ``clk``
       spread 21.4 ps at SS and 37.1 ps at FF; ``aclk`` 2.8 ps from ``clk``;
       5,479 hold buffers
   * - Top global route
     - 05:18
     - setup -48.8 ps on two endpoints (``scan_in[0]`` of tiles 0 and 1),
       679 hold buffers, no overflow
   * - Top detailed route and final report
     - 05:56
     - 0 markers; setup -19.2 ps at SS in the flow's mode (``scan_in[0]``
       into tile 0)
   * - ECO
     - 06:32
     - clock stage: 6 buffers at far register groups, no gate over the slew
       bound, tiles' clock pins within -1.9 to +2.6 ps of their median;
       timing round: two setup splits on the ``scan_in[0]`` route (53.3 and
       40.8 ps of wire) and five slew splits, 40 cells, 0 markers; setup
       +10.7 ps in the flow's mode, TNS 0; two tile pins 0.52 and 0.14 ps
       over their 40 ps bound in the flow's final report

Release build, 4b33914 (stopped in the ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` in a fresh clone with ``build`` linked to an empty
folder, started at 11:35:45 on a new machine (the folders of the build at
efec4c6 were lost with its machine, so that build's own checks and view
read-back were never read). Times are when each result first appeared.

- Tile: synthesis 11:38, tree 11:48, global route 11:54, detailed route
  12:13, GDS 12:16, views 12:26; sign-off ``SIGNOFF PASS mlp_tile``
  (26 checks; setup +12.8 ps at SS, hold +10.7 ps at FF, 7.95 mW); its
  recovery report equals that of efec4c6 (SLVT 16.6 to 5.4%, RVT 68.9 to
  76.1%, leakage at TT 46.05 to 21.48 uW).
- Top: placement 12:43, tree 12:58, global route 13:19, final report
  -19.18 ps setup and +7.74 ps hold in the flow's mode; ECO clock stage
  ended 15:09 (tiles' clock pins -1.8 to +2.6 ps from their median).
- The ECO's timing round read every pin's own slew limit (4b33914) but held
  each pin's SS slew to its least limit over the corners, the FF view's
  25 ps, and planned 660 splits (658 for slew, pins at 23 ps). The build was
  stopped at 15:31 in that round's detailed route. The fix compares each
  pin's slack at its worst corner with that corner's limit.
- ECO preview (``ECO_PREVIEW=1``, no database written) of the timing round
  with the fix, on this build's clock-stage database: 5 pins over their
  limit, 9 wires split (2 setup on the ``scan_in[0]`` route, 7 slew, one of
  them a tile pin at 36.8 ps), 40 cells added; the flow's own timing from
  -15.2 to +10.4 ps setup and from -2.2 to +10.1 ps hold, and 0 slew misses
  before routing.

The landing checks (``.ci/run``, ``CHECK_CORES=3``, empty HOME) passed
10 of 10 at 4b33914.

Release build, 66fed31
~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` in a fresh clone of 66fed31 with ``build`` linked to
an empty folder, started at 17:12:26 on a new machine (the folders of the
build at 4b33914 were lost with its machine). Times are when each result
first appeared.

- Tile: synthesis 17:14, placement 17:18, tree 17:20, global route 17:23,
  detailed route 17:34, GDS and recovery 17:36, views 17:42; sign-off
  ``SIGNOFF PASS mlp_tile`` (26 checks pass, 8 N/A; setup +12.8 ps at SS,
  hold +10.7 ps at FF, 7.95 mW, 19,975 cells, 0 router and 0 deck
  violations). Its recovery report equals that of efec4c6 and 4b33914: SLVT
  16.6 to 5.4%, RVT 68.9 to 76.1%, leakage at TT 46.05 to 21.48 uW, setup at
  SS +12.4 to +12.8 ps, hold at FF +10.7 ps.
- Top: synthesis 17:44, placement 17:53, tree 18:02 (5,479 hold buffers;
  651 clock leaves, the farthest register 27.1 um from its driver, worst
  leaf slew 42.9 ps at SS), global route 18:18 (-48.8 ps setup, TNS
  -51.0 ps, 679 hold buffers), detailed route 18:55 (0 router markers),
  final report -19.18 ps setup at ``g_tile[0]`` ``scan_in[0]``, the next
  endpoint +10.4 ps; GDS 18:59. Every figure up to here equals the build
  at 4b33914, so the build repeats at 12 threads.
- ECO: clock stage 18:59 to 19:14 (tiles' clock pins -1.8 to +2.6 ps from
  their median, 0 tap buffers removed); timing round 19:14 to 19:36 with
  66fed31's per-pin limits: 5 pins over their limit before the round
  (``_18415_/B`` 371.8 ps against 320 ps, ``g_tile[4]``
  ``activation[38]`` 31.5 ps against 25 ps at FF, ``g_tile[3]``
  ``activation[66]`` 28.1 ps); 9 wires split (2 setup on the ``scan_in[0]``
  route, 7 slew), 21 hold buffers, 40 cells added, 78 nets rerouted,
  0 router markers after three passes. Eight slew plans found no split
  point ("no place outside the macros", FLW-0991), among them the nets to
  ``g_tile[4]`` ``activation[38]`` and ``g_tile[1]`` ``bias[32]``.
- ECO's final report (19:41): setup +10.62 ps at SS, TNS 0, hold +12.18 ps
  at SS and +10.09 ps at FF in the flow's mode; two slew misses, the same
  two tile pins as at efec4c6: ``g_tile[4]`` ``activation[38]`` 40.52 ps
  and ``g_tile[1]`` ``bias[32]`` 40.13 ps against 40 ps at SS. The top's
  sign-off will fail ``electrical`` on them, so this build gives no
  release.
- Cause, read from this build's ECO database: each of the eight nets is
  driven from the channel between two tiles (x 52.0 to 58.4 um) to a pin
  on a tile's west edge (x 54.26 um), so the whole straight line from
  driver to pin lies within the tile's 2 um halo and every split point
  was refused. The round's ``repair_design`` then put a BUFx2 cell
  (``wire31990`` to ``wire31998``) at x 51.7 um beside each driver, 10 to
  19 um from its pin: ``wire31997`` at y 196.6 um drives
  ``activation[38]`` at y 215.5 um, and ``wire31993`` at y 356.9 um drives
  ``bias[32]`` at y 339.6 um.
- Recovery 19:42 to about 20:23 (2,163 s): SLVT 7.2 to 1.2%, RVT 51.1 to
  79.1%, leakage of the top's own cells at TT 58.84 to 28.06 uW; setup at
  SS +10.6 to +10.1 ps, hold at FF +10.1 to +10.2 ps; the two slew misses
  stay (``runs/recovery_table.rst``). Views 20:24 to 20:26 (VT PASS).
- Top sign-off 20:26 to 20:45: ``SIGNOFF FAIL mlp_top (not signed off):
  28 passed; failed: electrical``. Electrical: ``slew/func/SS`` and
  ``slew/shift/SS``, 2 pins over, ``g_tile[4].u_tile/activation[38]``
  40.52 ps and ``g_tile[1].u_tile/bias[32]`` 40.16 ps (at most 40 ps); TT
  and FF pass (worst 28.77 ps against 30 ps and 23.59 ps against 25 ps).
  Setup +10.1 ps at SS, hold +10.2 ps at FF, 133.6 mW, clock slew 39.1 ps,
  port skew 22.7 ps: the same figures as at efec4c6. Worst paths:
  ``runs/signoff_paths.rst``.
- Own checks 20:45 to 21:10 (``scripts/own_checks.sh``): scan shift of
  both levels, flat timing at FF, the power sum, the drop sum, utilization
  and Vt mix of both levels pass; flat timing at SS fails (below).
- View read-back: ``VIEWS PASS mlp_tile``; ``VIEWS FAIL mlp_top`` on the
  ``clk`` insertion alone, at every corner: the view's midpoint 389.8,
  290.2 and 232.1 ps at SS, TT and FF against sign-off's register mean at
  the pin of 371.2, 276.4 and 222.8 ps (+18.6, +13.8 and +9.3 ps, at most
  6 ps); ``aclk`` within 0.3 ps. Pins, layers and arcs pass.
- The build ended at 21:10:54 with exit 2 (the top's sign-off, flat timing
  at SS and the top's read-back).

Flat timing at SS, read on this build: FLAT FAIL, setup -1.8 ps (TNS
-1.8 ps) on one functional path, ``u_operand_pipe.tile_last[4]`` to
``g_tile[7]`` ``operands.pass_last_q`` through the tile's ``pass_last``
pin; the next paths +1.9 ps (``flush_band[0]`` into tile 7) and +2.1 ps
(``scan_in[0]`` into tile 0, -44.0 ps at 5166ca0); hold +22.3 ps; the shift
mode passes; FF passes. The top's sign-off, timing the tile by its view,
gives that path +16.0 ps (a session of the same netlist, parasitics and
constraints, run to read the path). Taken apart:

- The constraints derate cells and nets by 0.95 early and 1.05 late. Flat,
  the tile's clock path from its pin to the register (183.3 ps) takes the
  early derate and the tile's data path from the pin (155.5 ps) the late
  one. A tile session of the same path without derates, at the clock
  transition of the trial below, gives 194.4 and 148.2 ps and a setup time
  of 16.1 ps; the view's arc at that transition, -23.6 ps, is what the late
  data path against an underated clock gives (155.6 + 16.1 - 194.4 =
  -22.7 ps), while both derates give -13.0 ps. So the view's setup arcs
  lack the early derate of the tile's capture clock, about 10 ps here.
- The tile's views are written with the tile's ``clk`` driven at 38.7 and
  34.0 ps at SS (``TILE_CLOCK_TRANSITION``, read when a BUFx4 tap drove each
  tile). In this build the tiles' ``clk`` pins see 16.9 to 24.4 ps rising
  and 15.9 to 21.8 ps falling at SS (means 20.7 and 18.9 ps), from the
  BUFx16f tile trunk. The slower edge in the view delays the tile's
  registers and so hides setup at its inputs. Trial ``tile-clkT``: the
  tile's SS view written again on this build's tile at 20.7 and 18.9 ps
  gives ``pass_last`` a setup arc of -23.6 ps (was -28.8) and a clock tree
  path of 184.2 to 213.4 ps (was 188.6 to 217.8).

Trial ``tile-derate``: the same view written with ``set_timing_derate
-late -clock 0.95`` (cells and nets) ahead of the setup pass gave the same
arcs to the last digit (-23.6 ps, clock tree paths 184.2 to 213.4 ps), so
how write_timing_model takes the derates into its setup arcs is not yet
known; the split of the gap above is computed, not read from the tool.

The transition accounts for 5.2 ps of the 16.5 ps between the view and
flat timing, and the capture clock's missing early derate for about 10 ps
of the rest. Neither is fixed in the
flow yet; the top's repair works to the view, so the path meets there.

The top's read-back: the midpoint of the view's ``clk`` clock tree paths
is set by a few late registers. A session of the top's sign-off netlist
at SS, with the constraints' derates, puts ``u_operand_pipe``
``g_tile[4].weight[9]`` at 483.1 ps, the ``g_tile[2]`` weight registers at
469.8 ps and ``u_result_unit`` ``g_entry[0]`` packet registers at up to
466.4 ps, while the registers' mean is 393.2 ps in sign-off. The tree stage
put the ``clk`` spread at 21.4 ps at SS at efec4c6; these registers are
later than that. Their clock paths (the same session, full clock
expanded) end in the BUFx4 cells that the ECO's clock stage adds at far
register groups (FLW-0966, "6 clock buffers added at far register
groups", for groups over 30 um, ``ECO_LEAF_REACH``, from their leaf
buffer): ``eco_clock_4`` adds 42.1 ps before ``g_tile[4].weight[9]``,
``eco_clock_2`` 50.5 ps before ``g_tile[2].weight[93]`` and
``eco_clock_5`` 37.3 ps before ``g_entry[0].packet[270]``. The stage
buffers those groups for slew and leaves their extra delay unbalanced.

ECO trials on a copy of this build's routed top (``final``), with the
clock stage made again in the copy (identical log to the build's):

- ``top-final_shift`` (8 threads): a split point inside a macro's halo is
  moved out by at most 5 um (``ECO_SPLIT_SHIFT``), and tile-pin splits
  stand three quarters of the way to the pin. 17 splits, no "no place"
  notice; after the route and report 0 slew misses (the eight tile pins at
  13.5 to 17.0 ps), but setup -0.20 ps at ``g_tile[0]`` ``scan_in[0]``:
  the move also took the half-way point of a setup split on that route
  (``net23780``, from (31.7, 206.1) to (32.5, 226.7) um) where the line had
  a free point further on.
- ``top-final_shift2`` (8 threads): the line is tried whole before any
  point is moved. Setup +10.83 ps at SS, hold +12.06 ps at SS and +10.09 ps
  at FF, TNS 0, 0 router markers, 0 slew misses; but the split buffer of
  ``net31183``, three quarters of the way to its tile pin, had 318.99 ps at
  its input against 320 ps.
- ``top-final_shift3`` (12 threads, timing round only, on
  ``top-final_shift2``'s clock-stage database): every split half way, as
  before, with the move only where the line has no free point; this is
  the committed fix. The two setup splits and the seven slew splits of the
  build stand where they stood; the eight nets that had no point are split
  at x 52.2 um (or, for ``g_tile[6]`` ``bias[39]``, at y 95.2 um below the
  tile), 17 splits in all and no "no place" notice. After the route (0
  router markers after four passes) and the report: setup +10.77 ps at SS,
  TNS 0, hold +12.05 ps at SS and +10.09 ps at FF in the flow's mode, 0
  slew misses; at SS the eight tile pins read 18.3 to 23.0 ps
  (``activation[38]`` 18.64 ps, ``bias[32]`` 21.80 ps), the worst tile pin
  36.39 ps (``g_tile[3]`` ``bias[9]``), and no cell pin comes within 4 ps of
  320 ps (a session of the trial's database and extraction at SS with the
  constraints' derates).

The landing checks (``.ci/run``, ``CHECK_CORES=12``, empty HOME, fresh
clone) passed 10 of 10 at a7417da in about 11 minutes.

Trial ``top-final_shift3_recovered``, run at 3 threads beside the build at
453cc48 as an early warning of its top: the recovery and a whole
``signoff run`` (3 jobs, in a folder of its own) on trial
``top-final_shift3``. The recovery took 4,775 s: SLVT 7.2 to 1.4%, RVT
51.1 to 78.6%, setup at SS +10.8 to +10.0 ps, hold at FF +10.1 to +10.2 ps,
0 slew misses after. Sign-off passed 29 checks, among them slack (setup
+10.03 ps at SS, hold +10.19 ps at FF), electrical (worst tile pin
``g_tile[6]`` ``activation[80]`` 37.45 ps against 40 ps at SS) and clocks
(slew 39.1 ps, port skew 22.7 ps), and ended ``SIGNOFF FAIL`` on
``levels`` and ``record`` alone: the trial's build folder held no
sign-off run of the tile, so ``levels`` found no run that had judged the
tile's GDS and the power left the tiles out (69.99 mW against the
recorded 133.57 mW). It is no sign-off; it showed no failure that the
build would meet.

Release build, 453cc48
~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` in a fresh clone of 453cc48 with ``build`` linked to
an empty folder, its log in that folder, started at 22:25:19. 453cc48
differs from 66fed31 by the ECO's split fix (36887a6, ``flow/scripts/eco.tcl``
and ``ECO_SPLIT_SHIFT`` in the Makefile) and by records. Times are when each
result first appeared in the build folder (read every 30 s).

- Tile: synthesis 22:26, placement 22:32, tree 22:34, global route 22:37,
  detailed route 22:48, GDS 22:49, recovery 22:50, views 22:56 (Liberty,
  LEF and recovery report equal to those of 66fed31 byte for byte, the
  report's run folder and run time aside); sign-off ended 23:09:32 with
  ``SIGNOFF PASS mlp_tile`` (26 checks pass, 8 N/A; setup +12.8 ps at SS,
  hold +10.7 ps at FF, 7.95 mW).
- Top: synthesis 22:57, placement 23:07, tree 23:16. The logs of both
  stages equal those of 66fed31 but for run times, and their databases
  carry the same digests in the flow's metrics. Tree stage: 651 clock
  leaves, farthest register 27.1 um from its driver, worst leaf slew
  42.9 ps at SS; ``clk`` register spread 21.4 ps at SS and 37.1 ps at FF;
  ``aclk`` -2.8 ps from ``clk``. Global route 23:28 and detailed route
  00:01, each with the database digest of 66fed31's; final report 00:05,
  equal to 66fed31's (setup -19.18 ps at SS in the flow's mode).
- ECO: clock stage 00:06 to 00:21, its log equal to 66fed31's (6 clock
  buffers at far register groups; tiles' clock pins -1.8 to +2.6 ps from
  their median). Timing round 00:26 to 00:42: 5 pins over their limit
  before the round, 17 wires split (2 setup on the ``scan_in[0]`` route,
  15 slew, 8 of them at x 52.2 um outside a tile's halo, no "no place"
  notice), 21 hold buffers, 40 cells added, 78 nets rerouted, 0 router
  markers after the third pass. Final report 00:47: setup +10.77 ps at SS,
  TNS 0, hold +10.1 ps at FF in the flow's mode, 0 slew, capacitance and
  fanout misses. These are the figures of trial ``top-final_shift3``
  below, whose round ran at the same thread count on an equal database.
- Recovery 00:48 to 01:55 (3,675 s, beside the 3-thread trial below until
  00:57): SLVT 7.2 to 1.4%, RVT 51.1 to 78.6%, leakage of the top's own
  cells at TT 58.90 to 27.74 uW; setup at SS +10.8 to +10.0 ps, hold at FF
  +10.1 to +10.2 ps; 0 slew and capacitance misses after. The report
  equals that of trial ``top-final_shift3_recovered`` but for its run
  folder and run time.
- Views 01:55 to 02:00. Top sign-off 02:00 to 02:13:45: ``SIGNOFF PASS
  mlp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
  record``. Setup +10.03 ps at SS, hold +10.19 ps at FF, 133.57 mW, IR
  drop 1.47%, clock slew 39.1 ps at TT, port skew 22.7 ps; electrical
  passes with the worst tile pin ``g_tile[6]`` ``activation[80]`` at
  37.45 ps against 40 ps at SS (26.73 and 22.50 ps worst at TT and FF
  against 30 and 25 ps); 0 router and 0 deck violations; bench 16 of 16,
  lines and branches 100%, mutants 30 of 30 and 20 of 20; throughput 96
  MAC per cycle, 10 cycles from read address to accumulator. ``lock`` is
  not applicable since the clone has no lock beside it.
- Own checks 02:13 to 02:37 (``scripts/own_checks.sh``): scan shift of
  both levels, flat timing at FF (setup +179.2 ps, hold +9.6 ps), the power
  sum, the drop sum, utilization and the Vt mix of both levels (tile SLVT
  5.4%, RVT 76.1%; top SLVT 1.4%, RVT 78.6%) pass; flat timing at SS fails
  (below).
- View read-back: ``VIEWS PASS mlp_tile``; ``VIEWS FAIL mlp_top`` on the
  ``clk`` insertion alone, with the figures of 66fed31: the view's
  midpoint 389.8, 290.2 and 232.1 ps at SS, TT and FF against sign-off's
  register mean at the pin of 371.2, 276.4 and 222.8 ps (+18.6, +13.8 and
  +9.3 ps, at most 6 ps); ``aclk`` within 0.3 ps; pins, layers and arcs
  pass. ``tests/test_read_views.py`` then fails its case for the built
  top views (1 failed, 13 passed).
- The build ended at 02:37:49 with exit 2, from the flat timing at SS and
  the top's read-back. Both levels ended SIGNOFF PASS, so this build is
  release 1.0; the two own-check misses are listed in ``signoff/pending``.

Flat timing at SS, read on this build: FLAT FAIL, setup -5.7 ps (TNS
-12.9 ps) on three functional paths from ``u_operand_pipe`` registers of
tile 4's band into tile 7: ``tile_first[4]`` to ``operands.pass_first_q``
(-5.7 ps), ``tile_valid[4]`` to the enable of an operand clock gate
(-5.0 ps) and ``tile_last[4]`` to ``operands.pass_last_q`` (-2.2 ps, -1.8 ps
at 66fed31); hold +22.3 ps; the shift mode and FF pass; the spread of
``clk`` over every register of both levels is 80.8 ps. The first path runs
through the same cells as in the build at 66fed31, where flat timing gave
it +11.1 ps. A session of flat timing on each build's sign-off netlists and
extraction at SS, reporting the path to ``operands.pass_first_q``, shows
the cause: the launching register ``u_operand_pipe.tile_first[4]`` is
SDFHx1_ASAP7_75t_SL at 66fed31 and SDFHx1_ASAP7_75t_L in this build
(clock-to-output 61.8 against 76.4 ps), and the later stages are 2.2 ps
slower on its slower edge, 16.8 ps in all; the clock paths are equal to
the tenth of a ps. ``tile_valid[4]`` went from SLVT to LVT too, while
``tile_last[4]`` is LVT in both builds. The top's recovery swapped them,
judging setup with the tile's views against its 10 ps margin; the views
are optimistic on tile inputs by about 16 ps (the missing early derate of
the tile's capture clock and the slower ``clk`` edge of the views, taken
apart on ``pass_last`` at 66fed31), so a swap that left 10 ps through the
views left -5.7 ps flat. Why the recovery reached these registers in
this build and not at 66fed31 was not read; the two recoveries start from
ECO databases that differ by the eight added splits.

Release 1.0 is tagged ``v1.0`` on 0bc8e42, whose changes from 453cc48 are
records alone (README, "Release"). The landing checks (``.ci/run``,
``CHECK_CORES=12``, empty HOME, fresh clone of ``v1.0``) passed 10 of 10
in 8 min 19 s.
