Release pass: flat scan-in timing and the top's clock at FF
=============================================================

``make signoff`` at 5166ca0 ended SIGNOFF PASS at both levels, but two own
checks failed: flat timing at SS on five paths from the ``scan_in`` ports
into tiles 0 to 3 (-44.0 ps), and the read-back of the top's views, whose
``clk`` insertion at FF stood 8.6 ps from sign-off's register mean. We read
both misses on that build's databases (folder of the run, not committed),
changed the flow at their causes, and judged the changes on copies at the
tree stage and at global route before the clean build of the release.

Flat scan-in paths
------------------

What the paths were made of (flat timing of the signed-off netlists at SS,
``scan_in[1]`` to the first scan flop of tile 0, -44.0 ps):

- The port is launched at 40% of the period after the clock's mean, as the
  constraints state for every mode.
- Three ``BUFx12f_ASAP7_75t_SL`` repeaters carry the net about 400 um north.
  The transition at their inputs was 96.0, 75.6 and 129.1 ps, and 97.1 ps at
  the first cell inside the tile. Repair saw no limit there: the tile's view
  gave its pins no ``max_transition``, and the library's is 320 ps.
- Inside the tile, four buffers stand between the pin and the flop: two
  hold buffers, the port buffer and a third hold buffer, 193 ps at SS. The
  tile's constraints gave ``scan_in`` a minimum input delay of 0 (-25 in
  the flow) after the clock's mean, and the first flop of each chain is
  clocked about 21 ps after the mean, so the tile's hold repair at FF put
  about 65 ps of buffers there, which take three times as long at SS.
- The tile's Liberty views were written with an ideal transition at every
  data input, so the top's sign-off, which times the tiles by their views,
  saw neither the slow transition nor what it costs inside the tile, and
  passed these paths.

Changes (commits 219b78c and 259044a):

- The tile's views are written with a transition of 40, 30 and 25 ps at SS,
  TT and FF on every data input, and each data input pin of the views
  carries that transition as its ``max_transition`` (``Makefile``,
  ``TILE_INPUT_TRANSITION``; ``flow/scripts/write_abstract.tcl``). 40 ps is
  what a ``BUFx2_ASAP7_75t_R`` gives into about 5 fF at SS; the other
  corners follow that buffer's tables. Setup and recovery arcs come from a
  view written at the bound and hold and removal arcs from one written at
  an ideal transition, so each arc holds for any transition up to the bound:
  at SS the bound's setup arcs were 11.5 to 14.9 ps above the ideal ones
  and its hold arcs 10.2 to 14.6 ps below. The top's repair then buffers
  every net whose transition at a tile pin would exceed the bound, and the
  top's sign-off holds the top to it at every corner.
- The tile's ``scan_in`` gets an input budget of 600 ps after the clock's
  mean, in place of the 350 ps of the other inputs
  (``constraints/mlp_tile.sdc``, commit 259044a). No register beside the
  tile drives ``scan_in``: the top drives it from its scan port, whose own
  budget is 40% of the period (355.6 ps), over a route of about 230 ps. With
  350 ps each level passed alone, since the top's sign-off counted the
  route against the tile's view and the tile counted its own path against
  350 ps, and nothing held the two to one period. With the signed-off tile,
  the path inside the tile (about 175 ps at SS with its hold buffers) fits
  the 600 ps budget with about 30 ps to spare.
- A minimum budget of 60 ps on ``scan_in`` was tried first (commit
  219b78c), to remove the tile's hold buffers there. Sign-off's ``sdc``
  check holds every input's minimum delay at or below 0 and failed it in
  the tile's early run of the landing checks, so it was taken back
  (019203b) before any build used it.

Trials:

- ``top-base-grt``: flat timing (``scripts/flat_timing.sh``) of the
  signed-off build's global-route database (0843da3), its parasitics as
  global routing estimates them, with the signed-off tile: func mode at SS
  -32.7 ps on the scan-in paths (TNS -133.8 ps), hold +6.1 ps; at FF setup
  +148.3 ps and hold +12.2 ps in both modes.
- ``top-grtB``: the same placement from global placement on, with the
  bounded tile views (old tile netlist and constraints) and the clock
  changes below. Repair at placement found 2,209 slew misses (54 before)
  and put 2,876 buffers on 2,205 nets, +0.6% of cell area. At global route
  the flow's own timing ended at -7.4 ps (TNS -16.3 ps, 7 endpoints, all at
  tile ``scan_in`` pins), and flat timing at SS at -24.7 ps on the scan-in
  paths; hold +22.5 ps at SS and +6.8 ps at FF. The tile and its 350 ps
  budget were those of the signed-off build.

Transition at the tiles' inputs, read flat at SS as the slew at the first
cell behind each of the 2,216 data input pins of the eight tiles:

- Before, on the signed-off netlists of ``make signoff`` at 5166ca0 with
  sign-off's extraction: worst 305.2 ps (``g_tile[7]`` ``pass_last``);
  2,114 pins over 40 ps, 1,699 over 60 ps and 1,101 over 100 ps;
  ``scan_in[1]`` of tile 0 at 97.5 ps.
- After, on the release build's top after its ECO (efec4c6, the flow's own
  extraction) with that build's tile: worst 40.7 ps (``g_tile[1]``
  ``bias[32]``) and 40.6 ps (``g_tile[4]`` ``activation[38]``), the only two
  pins over the 40 ps bound; the next at 36.5 ps; ``scan_in[0]`` of tile 0
  at 9.9 ps. The flow's final report after the ECO reads the same two pins
  0.52 and 0.14 ps over the bound: the ECO's wire splits work to a fixed
  bound of 288 ps, not to the pins' own limits, and its repair round left
  these two.

The top's clk at FF
-------------------

What set each end of the view's range (clock arrival at every clock pin of
the top's own cells, timed with the tile's views, on the signed-off top):

- The top's ``clk`` registers arrived from 329.4 to 454.6 ps at SS (mean
  395.9 ps) and from 170.4 to 271.7 ps at FF (mean 232.6 ps). Both ends of
  the range were registers, not SRAM or gate clock pins: the SRAM clock
  pins lay between 378.2 and 410.1 ps at SS, the gates' clock pins between
  78.0 and 364.5 ps.
- The early end, at both corners, was the result FIFO's entry gates in band
  4 (``u_result_unit.g_entry[0|1].u_entry_gate.gate_band4``). The tree
  stage had built their groups with ``ICGx2_ASAP7_75t_R`` gates whose output
  transition was 381 and 359 ps at SS. The ECO then sized them up for that
  slew, after the balance, and their registers came 46 ps earlier than the
  tree had placed them (375.6 ps at the tree stage, 329.4 ps signed off).
- The late end was tile 4's and tile 1's operand boundary groups, whose leaf
  buffers the ECO had moved to far register groups.
- Groups scaled differently from SS to FF: the gated result groups arrived
  at FF at 0.49 to 0.51 of their SS time, the free groups of the trunk at
  0.61 to 0.64. The gated branches were built of RVT cells (the gates, from
  synthesis, and the RVT delay buffers of the balance), the trunk and the
  tree of LVT buffers with long wires.

Changes (commit 219b78c):

- Every cell of the top's clock tree is LVT: the gates on the trunk and the
  SRAM gates take the flavour of the trunk (``CTS_CLOCK_FLAVOUR = L`` in
  ``flow/scripts/clock_trunk.tcl``), and the balance's delay buffers and
  trim cells are LVT (``flow/mlp_top/config.mk``).
- Each clock gate whose output slew exceeds 200 ps at SS is sized up before
  anything is balanced (``CTS_GATE_SLEW``, ``flow/scripts/clock_balance.tcl``).
  In the trials six gates were sized: the band 4 entry gates from 381 and
  359 ps to 199 and 187 ps as ``ICGx4_ASAP7_75t_L``, four others to
  ``ICGx3_ASAP7_75t_L``.
- The aclk balance put 26 buffers in one step in trial ``top-ctsA``, since
  the first LVT buffer read 11 ps and those behind it 17 ps, and left aclk
  158 ps behind clk. It now inserts half of what the last step's delay asks
  for at a time and stops within half a buffer (``flow/scripts/post_cts.tcl``):
  -1.7 ps in trial ``top-grtB``.

Trials at the tree stage, register arrival of the top's ``clk`` registers
(the tree stage's own report, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Spread at SS
     - Spread at FF
     - Hold buffers of the tree stage's repair
   * - ``top-final`` at 0843da3 (signed off at 5166ca0)
     - 49.8 ps (375.6 to 425.4)
     - 78.7 ps (189.6 to 268.3)
     - 1,056, stopped by RSZ-0064 with misses left to global route
   * - ``top-ctsA`` (LVT clock, gates sized; aclk overshot)
     - 21.6 ps (399.4 to 421.0)
     - 36.2 ps (229.4 to 265.5)
     - 5,059 (aclk 158 ps late)
   * - ``top-grtB`` (as ctsA, aclk balance converging, bounded tile views)
     - 26.2 ps (395.4 to 421.5)
     - 40.1 ps (225.6 to 265.8)
     - 5,163, repaired to +15.0 ps

The tree's hold repair now ends with every endpoint repaired instead of
stopping early, so it inserts more buffers at the tree stage; the signed-off
top of 5166ca0 held 6,387 hold buffers in all, 6,301 of them placed by
global route. The clean build's count is given below.

The scan route after the budget change
--------------------------------------

With the tile's 600 ps ``scan_in`` budget and the bounded views, the top's
own timing and flat timing now agree on the scan-in paths, and both show
what the views had hidden. On the build of 259044a, whose placement and tree
the release build repeats:

- The flow's repair at global route ended at -48.8 ps on two endpoints,
  ``g_tile[0].u_tile/scan_in[0]`` and ``g_tile[1].u_tile/scan_in[0]``
  (tiles 0 and 1 lie farthest from the south edge); every other endpoint
  met its 25 ps margin.
- Flat timing of that global-route database with the tile of the same
  build: func mode at SS -53.9 ps on ``scan_in[0]`` into tile 0 and
  -6.1 ps on ``scan_in[2]`` into tile 1; the next path meets at +12.8 ps;
  hold +15.5 ps at SS. The top's registers, its SRAMs and ``aclk`` now sit
  within 7.3 ps of the clock's mean at global route (macros -7.3 ps, aclk
  +2.1 ps), against -49.6 and -39.8 ps in trial ``top-grtB`` with RVT gates.
- The route from ``scan_in[0]`` to tile 0 took 317 ps at SS over five
  placement repeaters, ``BUFx12f_ASAP7_75t_SL`` with 60 to 100 um between
  them; the transition at their inputs reached 195 ps, and the last wire
  alone took 65.1 ps. Repair had bounded only the tile's pin; the nets
  between repeaters had the library's 320 ps.

Trial ``top-split`` on that global-route database: each wire of the failing
paths whose delay exceeded 20 ps at SS got a ``BUFx12f_ASAP7_75t_SL`` half
way (six wires, 24.1 to 65.1 ps), followed by legalisation and an
incremental global route. The worst slack went from -48.8 to -8.2 ps; with
a 12 ps threshold (seven wires) only to -23.6 ps, since each buffer adds
its own delay. The release build's ECO splits wires of more than 40 ps on
paths within 10 ps of a miss (``ECO_SPLIT_DELAY``), which covers two of the
six.
