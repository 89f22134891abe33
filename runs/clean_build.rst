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
