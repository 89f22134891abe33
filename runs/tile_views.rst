Tile views that time the tile as built
======================================

The top signs off the tiles through their Liberty views, so every arc of a
view must hold the tile's own timing. In release 1.0 (build 453cc48) it did
not, and flat timing of both netlists found what the views hid: -5.7 ps of
setup at SS on three paths into tile 7, which the top's sign-off passed.

Cause
-----

We read the views against the routed tile of the release build, in a tile
session with the SDC's derates (0.95 early, 1.05 late on cells and nets) at
the ``clk`` transitions that the top's trunk delivers (16.9 to 24.4 ps
rising at SS).

- ``write_timing_model`` sets the SDC's derates aside while it writes, and
  the top applies no derate to a check arc. Every setup arc lacked the late
  data and the early capture clock, 10 to 22 ps at SS, and every hold arc
  the reverse, 13 to 18 ps.
- The views were written at a ``clk`` edge of 38.7 ps at SS. A slower edge
  delays the tile's clock tree, which favours setup at its inputs.
- Its clock-to-output tables leave out the tile's own wire from the output
  buffer to the pin. ``result[24]`` took 359.8 ps in the tile at 2 fF and
  351.6 ps by the table.
- The tile's shortest path to each output is 4 to 6% shorter than its
  longest at SS, since the kit's minimum pin capacitances apply on early
  paths. The timer reads one clock-to-output arc a pin, and a second,
  early arc written beside the first was ignored in a top session (the hold
  path through ``g_tile[0].u_tile/result[24]`` took the late value).

With the check below, the 1.0 views fail on every setup and hold arc:

.. list-table::
   :header-rows: 1

   * - Arcs over 1 ps optimistic
     - SS
     - FF
   * - setup, 554
     - 554, 16.4 to 28.5 ps
     - 554, 8.3 to 13.8 ps
   * - hold, 554
     - 554, 10.0 to 14.9 ps
     - 554, 6.8 to 9.3 ps
   * - clock-to-output, late, 136
     - 51, up to 5.4 ps
     - 113, up to 3.5 ps
   * - clock-to-output, early, 136
     - 136, 11.8 to 19.0 ps
     - 136, 4.6 to 7.8 ps

Fix
---

``flow/scripts/write_abstract.tcl`` still writes each view with
``write_timing_model``, one corner a session, and then corrects it from the
level's own timing:

- Each setup and hold arc gains what the SDC's derates add to the level's
  requirement, taken as the worst over the fastest and slowest ``clk``
  edges of ``TILE_CLOCK_TRANSITION`` and over data transitions from ideal
  to the input bound. The nominal requirement at the model's own edges must
  equal the model's arc first; on the tile it did to 0.000 ps.
- ``TILE_CLOCK_TRANSITION`` is now the range that the trunk delivered to
  the eight tiles in the 1.0 build, widened by half a ps and rounded out:
  16.0 to 25.0 ps rising and 15.0 to 22.5 ps falling at SS, 12.0 to 19.0
  and 11.5 to 18.0 at TT, 10.0 to 17.0 and 9.5 to 16.0 at FF.
- Each clock-to-output table is shifted to the level's own arrival at a
  2.88 fF probe load, from the slowest edges. The load is set before the
  session times anything on the parasitics: the timer keeps each net's
  reduced wire model, and ``result[24]`` timed alike at 0, 2 and 2.88 fF
  once it had been timed at 0.
- Hold at the top's result registers gets an early derate of 0.89 on the
  tile's cell arcs (``constraints/mlp_top.sdc``). The shortest paths are
  0.939 to 0.954 of the longest at SS, 0.945 to 0.958 at TT and 0.950 to
  0.961 at FF, and 0.95 of the least is 0.892.
- The three corners are written side by side, about 4 minutes for the tile.

The top's views go through the same script. Its ports carry input delays
with a reference pin, which no later ``set_input_delay`` can replace, so
the requirement is read as the path's delay past the pin. Under the flow's
multicycle on ``scan_en``, its nominal setup requirement differs from the
model's arc by one ``clk`` period, and the correction keeps the model's
edges.

Check
-----

``scripts/view_arcs.sh`` (in ``make views-check``, which ``make signoff``
runs) holds every arc of the tile's SS and FF views against the routed
tile's own timing with OCV, at both ends of the ``clk`` range and of the
data transitions, and applies the top SDC's derates to the clock-to-output
arcs. An arc may be at most 1 ps optimistic. It also reads each tile's
``clk`` transition in the routed top at SS, TT and FF against the range.

.. list-table::
   :header-rows: 1

   * - Views
     - SS
     - FF
   * - Release 1.0
     - VIEW ARCS FAIL, 1,295 arcs, up to 28.5 ps (setup of ``precision[1]``)
     - VIEW ARCS FAIL, 1,357 arcs, up to 13.8 ps
   * - This fix, on the 1.0 tile
     - VIEW ARCS PASS, worst 0.36 ps (late ``scan_out[0]``)
     - VIEW ARCS PASS, worst 0.12 ps (late ``result[8]``)

The 1.0 top's tile ``clk`` pins lie within the range at all three corners
(TILE CLOCK BAND PASS), and outside the 1.0 views' single transitions at
every one.

Trial of the fixes on the release 1.0 tile
------------------------------------------

We ran ``make signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3`` in
a clone of 79a2433 with the ECO changes below, on a copy of the 1.0
build's tile runs and stamps, so that the tile views, the whole top from
synthesis, its ECO, recovery, views and sign-off, and the own checks were
made again (started 08:29:58, ended 11:39:39, exit 2). A first trial with
views that still carried an early clock-to-output arc was stopped in
detailed routing once that arc was found to be ignored.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (453cc48)
     - Trial
   * - Top setup after CTS repair (flow's WNS with its 25 ps margin)
     - -35.9 ps
     - -72.6 ps, 3 endpoints on tile ``scan_in``
   * - Top setup after global-route repair, overflow
     - -48.8 ps, 0
     - -27.4 ps, 0
   * - Top final report, setup at SS
     - -19.18 ps
     - -7.39 ps
   * - Sign-off, tile
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 27 checks
   * - Sign-off, top: setup SS, hold FF, power
     - SIGNOFF PASS, +10.03 ps, +10.19 ps, 133.57 mW
     - SIGNOFF PASS, 30 checks, +10.02 ps, +7.75 ps, 133.49 mW
   * - Flat timing at SS, functional mode
     - FLAT FAIL, -5.7 ps
     - FLAT PASS, setup +10.0 ps, hold +20.0 ps
   * - Flat timing at FF
     - FLAT PASS
     - FLAT PASS, hold +8.5 ps
   * - View arcs (``scripts/view_arcs.sh``)
     - VIEW ARCS FAIL
     - VIEW ARCS PASS
   * - Top ``clk`` insertion against sign-off's mean, SS / TT / FF
     - +18.6 / +13.8 / +9.3 ps
     - +9.1 / +8.3 / -55.5 ps (see below)

All ten own checks passed. Three things failed:

- TILE CLOCK BAND FAIL: the trial's trunk drove ``g_tile[4]`` at 26.7 ps
  rising and 23.6 ps falling at SS, outside the views' 25.0 and 22.5 ps
  (the other seven tiles 16.7 to 23.1 ps). One tile is also outside at TT
  and FF. The range must be widened or that tile's tap driven harder, and
  the views written again.
- The top's FF view gave a longest clock tree path of 130.9 ps below its
  shortest of 204.6 ps, so read-back put its insertion 55.5 ps off. Its
  SS and TT views are sound. The cause is not yet found.
- ``tests/test_read_views.py`` failed on the top views (the insertion) and
  on its moved-insertion case for the tile, whose 20 ps shift left the new
  tile view inside the tolerance; the case now shifts by 40 ps.

Top clk insertion
-----------------

The view's ``clk`` insertion is the midpoint of the earliest register
(shortest path) and the latest (longest path), so a few late registers
set it. We estimate it from a session of each stage's database at the
view's own clock transitions, against sign-off's mean as offset on 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS
     - TT
     - FF
     - Register range at SS, FF (ps)
   * - Trial, routed (``final``)
     - +13.1
     - +12.3
     - +11.7
     - 338.7 to 427.7, 205.2 to 263.2
   * - Trial, ECO clock stage (attempt 1)
     - +9.6
     - +8.8
     - +7.6
     - 339.0 to 420.6, 205.4 to 254.3
   * - Branch ``finalb``, ECO clock stage (attempt 2)
     - +7.4
     - +8.6
     - +8.7
     - 339.0 to 411.0, 205.4 to 253.6

Attempt 1 drives each far register group's buffer from the net that
drives its leaf, in place of following the leaf (those groups were 35 to
57 ps late at SS in 1.0), and puts a repeater half way on the seven group
roots more than 70 um from their driver (``ECO_GROUP_WIRE``), whose wires
of 80 to 124 um made the east groups 32 ps late at FF. Sign-off of the
trial read +9.1, +8.3 ps at SS and TT. Attempt 2 also takes out the tree
stage's delay buffers above groups more than 20 ps late (``ECO_GROUP_LATE``):
16 of them, above about 900 registers. It brought the latest SS register
in by 9.6 ps, but the result unit's other entry groups, with no delay
buffer to remove, then set the longest path, 33 ps after the mean. Neither
attempt reached 6 ps.

Landing checks
--------------

``.ci/run`` (``CHECK_CORES=12``, empty HOME, fresh clone of bc67544)
passed 10 of 10, among them the 22 cases of ``tests/test_view_arcs.py``
in ``model_and_own_checks``.
