Kedah-MLP integration notes
===========================

Kedah-MLP (``mlp_top``) is a hard block that the device places about 2,000
times beside its routing columns. Each copy contains eight hardened multiplier
tiles (``mlp_tile``) and fifteen SRAM macros, and it talks to the fabric only
through the connection block on its west edge.

Every figure below names the run that gave it. The release, 1.0, is the
build ``make signoff`` at 453cc48 from an empty build folder: run
``tile-main4_recovered`` and run ``top-final_eco_recovered``, built on that
tile, both ended SIGNOFF PASS (``runs/clean_build.rst``,
``runs/signoff.csv``). Where a figure names 66fed31, it comes from the
build at that commit, whose tile and whose top up to the ECO's timing
round the release build repeats exactly.


Placement
---------

- The outline is a rectangle of 187.002 x 461.160 um (86,237.8 um2), 1:2.47,
  to match the column pitch. Each tile is 124.416 x 36.180 um.
- The block is placed with its west edge against the fabric's connection
  block. Where the connection block is on the east side, the block is placed
  MY, which keeps the north-to-south pin order.
- Signals use M1 to M7 and the supply mesh uses M8 and M9, so nothing of the
  chip is routed over the block.
- Each level's LEF obstructs every layer that the level occupies over its
  whole outline (M1 to M6 in the tile), so the chip routes nothing over the
  block.
- Inside the block, the SRAMs keep a halo of 2 um and the tiles one of 1 um
  from the top's standard cells and power grid.


Pins
----

Every functional pin is on the west edge, alternating between M4 and M6 at a
pitch of 0.4 um and clear of the supply straps on those layers. North to
south, in the order of the interface specification (section "West-edge pin
order"):

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Group
     - Place
     - Layers
   * - AXI4-Lite with ``aclk`` and ``aresetn``
     - ending 10 um below the north edge
     - M4, M6
   * - Result stream, ``stall``, ``flush``, ``clk``, ``rst_n``, fill stream
     - centred on mid-height
     - M4, M6
   * - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south edge, from 10 um east of the west corner
     - M5, M7

The tile's pins are all on its west edge, which faces the top's spine, on M4
and M6: operands multiplier by multiplier, then configuration, control and
results.


Port budgets
------------

The block's constraints leave the connection block the following share of
each period. Input and output delays count from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Pins
     - Clock
     - Outside the block
   * - Fill, result, ``stall``, ``flush``
     - ``clk``, 889 ps
     - 355 ps in and out
   * - AXI4-Lite
     - ``aclk``, 1,778 ps
     - 890 ps in and out
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - ``clk``, 10 ns in shift
     - 4 ns in and out
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``aclk``, 10 ns in shift
     - 4 ns in and out

The scan ports keep their 40% share in the functional mode too, at the
functional period: 355.6 ps on ``clk`` and 711.2 ps on ``aclk``. Sign-off
times them there, although nothing is shifted in that mode.

Every input is driven by a BUFx2_ASAP7_75t_R and every output loads 4 fF.
Every output comes straight from a flop and every input goes into a flop
first, so the block's side of each path is one wire and one register.
``rst_n`` and ``aresetn`` must reach their synchronizers within one period of
their own clock and have no hold relation.


Clocks
------

- ``clk`` runs at 1.125 GHz (889 ps).
- ``aclk`` runs at 562.5 MHz (1,778 ps). It comes from the fabric's divider,
  fed by the core clock, and its rising edges coincide with every second
  rising edge of ``clk``. The two clocks are synchronous, and the block times
  every path between them.
- At the block's pins, a rising edge of ``aclk`` may arrive up to 20 ps
  before or after the coinciding rising edge of ``clk``. The block's
  constraints add this skew to the setup and hold uncertainty between the two
  clocks, so a larger skew breaks the block's own timing.
- For scan shift both clocks run at 100 MHz, with ``scan_en`` high.

The block's Liberty views give the insertion delay from each clock pin to the
registers behind it, at SS, TT and FF. The chip's clock tree treats both
pins as sinks with these delays. Each view is written with its clock pins
driven at the transition that a BUFx2_ASAP7_75t_R gives them in the block's
constraints, measured on the routed top at that corner, and with no driving
cell. The views of run ``top-final_eco_recovered`` of the release build
(``make signoff`` at 453cc48) give, for rising edges:

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 22

   * - Corner
     - Pin
     - Transition at the pin (ps)
     - Clock tree paths in the view (ps)
     - Register mean in sign-off (ps)
   * - SS
     - ``clk``
     - 52.2
     - 340.6 to 439.1
     - 393.2
   * - SS
     - ``aclk``
     - 12.0
     - 379.5 to 397.8
     - 391.6
   * - TT
     - ``clk``
     - 33.9
     - 254.6 to 325.8
     - 291.0
   * - TT
     - ``aclk``
     - 7.9
     - 274.5 to 287.0
     - 282.7
   * - FF
     - ``clk``
     - 24.4
     - 203.0 to 261.2
     - 233.6
   * - FF
     - ``aclk``
     - 5.8
     - 212.5 to 222.0
     - 218.6

The chip should balance each pin to the register mean given by sign-off,
which is where the block's port budgets count from.

Inside the block, each tile's ``clk`` is driven by a BUFx16f_ASAP7_75t_L
node of the top's tile trunk, at 16.9 to 24.4 ps rising and 15.9 to 21.8 ps
falling at SS in the release 1.0 build. The tile's views are written for
that range, widened to 16.0 to 25.0 ps rising and 15.0 to 22.5 ps falling
at SS (12.0 to 19.0 and 11.5 to 18.0 at TT, 10.0 to 17.0 and 9.5 to 16.0
at FF), and ``make views-check`` fails if a tile's pin leaves it.


Tile timing views
-----------------

The top's flow and sign-off time the tiles through their Liberty views, so
each view arc holds the tile's own timing (``runs/tile_views.rst``).

- Setup and hold arcs carry the tile's OCV, late data and an early capture
  clock for setup and the reverse for hold. Each is the worst over the
  ``clk`` range above and over data transitions from ideal to the input
  bound.
- Clock-to-output arcs are the tile's longest paths at the slowest ``clk``
  edge, fitted to the tile's own arrival including its wire to the pin.
  The top derates them like any cell.
- The shortest path to a tile output is up to 6.1% shorter than the
  longest at SS. The timer reads one clock-to-output arc a pin, so the
  top's constraints give the tile an early derate of 0.89, which covers
  every output at every corner.
- ``scripts/view_arcs.sh`` holds every arc at SS and FF against the routed
  tile's timing, at most 1 ps optimistic, at both ends of the ``clk``
  range and of the data transitions.


Resets
------

Both resets are active low and asynchronous to the block. Each is synchronized
inside by two flops on its own clock, so either may be asserted and released at
any time and in any order. ``aresetn`` must stay low for at least two
``aclk`` cycles and ``rst_n`` for at least four ``clk`` cycles, so that the last
beat of a cut result packet is taken while ``rst_n`` is still low. During scan
shift both are held high.

- ``rst_n`` alone resets the core. The fill and result ports and the
  AXI4-Lite readies close two ``clk`` edges after the first edge that samples
  ``rst_n`` low, and the core logic is reset from the third edge after that.
  Jobs, the result FIFO, fill pointers, configuration and overflow flags are
  cleared. A result packet being sent is cut, and the fabric's consumer must
  restart its packet framing with ``rst_n``. SRAM contents are kept.
  ``fill_ready`` rises again five ``clk`` edges after the first edge that
  samples ``rst_n`` high.
- ``aresetn`` alone resets the AXI4-Lite slave. An outstanding transaction is
  dropped without a response, and a write reaches the core whole or not at
  all. Jobs, fills and the result stream go on.

The interface specification (section "Resets") gives the exact edges.


Scan
----

- Every flop is an ``SDFHx1`` scan flop. Its only output is QN, so each chain
  inverts an odd or even number of times, as its length gives.
- There are 17 chains. Chains 0 to 15 run on ``clk``: chain c enters tile
  c/2 at its ``scan_in[c mod 2]``, leaves it at the matching ``scan_out``,
  then runs through the top's own ``clk`` flops of its band to
  ``scan_out[c]``. Chain 16 holds the top's ``aclk`` flops.
- Each of chains 0 to 15 holds 966 or 967 flops: the tile's 610, then 356
  or 357 of the top's. Chain 16 holds 95. At 100 MHz the longest chain
  loads in 9.67 us.
- To shift, hold ``rst_n`` and ``aresetn`` high, raise ``scan_en`` and run
  both clocks at up to 100 MHz. The tester may change ``scan_en`` and the
  chain inputs up to 4 ns (40% of the shift period) after a rising edge of
  their clock, and it reads the chain outputs with the same share. In the
  functional mode ``scan_en`` is held low. Every clock gate opens while
  ``scan_en`` is high.
- The chain order of each level is delivered with its views
  (``LEVEL_scan_chains.tsv``: chain, position, kind and flop).


Supplies
--------

- One supply domain with ``VDD`` and ``VSS``. The block is timed at 0.63 V
  (SS) and checked for hold at the fast corner.
- The supply pins are the block's M9 straps (1.6 um wide at a pitch of
  21.6 um), over M8 straps of the same size. The chip's grid connects to
  them from above.
- The top's grid runs on M5 (0.12 um at 5.4 um), M6 (0.288 um at 5.4 um) and
  M7 (0.544 um at 10.8 um). Each tile's supply pins are its M6 straps, which
  the top reaches from M7. The SRAMs' M4 supply stripes are reached from the
  top's M5 straps.
- The block holds its own static drop, measured from its M9 pins, to 3% of the
  supply: 1% inside each tile and 2% in the top. Sign-off read 0.36% inside
  the tile (run ``tile-main4_recovered``, 9d297bf) and 1.49% in the top
  before the closure work (run ``top-final_eco``, ecfd07d). The chip's grid must budget its own drop
  on top of that.


Threshold voltages
------------------

Timing was closed with LVT and SLVT cells, and a recovery stage then moved
cells with setup room to RVT on each routed database while setup and hold
stayed met (``flow/scripts/recover_leakage.tcl``). Each level's Vt report
(``LEVEL_vt.rpt`` among its views) gives cell count, area share and leakage of
each flavour before and after, and the mix against the specification's bounds
(SLVT at most 32% and RVT at least 30% of the cells).

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
     - Leakage at TT
     - Run
   * - ``mlp_tile``, before
     - 16.6%
     - 14.5%
     - 68.9%
     - 46.05 uW
     - ``tile-main4``, 453cc48 (as at 66fed31)
   * - ``mlp_tile``, after
     - 5.4%
     - 18.5%
     - 76.1%
     - 21.48 uW
     - ``tile-main4_recovered``, 453cc48 (as at 66fed31)
   * - ``mlp_top``, before
     - 7.2%
     - 41.7%
     - 51.1%
     - 58.90 uW (own cells)
     - ``top-final_eco``, 453cc48
   * - ``mlp_top``, after
     - 1.4%
     - 20.0%
     - 78.6%
     - 27.74 uW (own cells)
     - ``top-final_eco_recovered``, 453cc48

The shares count cells. The SRAMs' and the tiles' leakage is not in the
top's figures.


Hand-off views
--------------

Each level is delivered with the views below, built by ``make views`` from
the signed-off databases into ``build/views/LEVEL``. The chip needs the
``mlp_top`` views. The ``mlp_tile`` views are part of the block's hierarchy
and are delivered for reference. ``scripts/read_views.sh`` reads them back
before hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - View
     - Contents
   * - GDS
     - Full layout of the level, with the tiles and SRAMs as placed in the top
   * - LEF
     - Abstract with outline, pins on their layers, obstructions and supply
       pins
   * - Netlists
     - Final Verilog netlist with scan chains and clock tree, plain and with
       supply pins (``LEVEL_power.v``)
   * - SPEF
     - Extracted parasitics of the routed level. The kit has one set of
       extraction rules, so the files of the three corners are the same
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes as read by the timer
       on the routed level, with the port delays resolved against the
       registers' mean arrival at SS
   * - Liberty
     - Timing models at SS, TT and FF, each written from the routed level in
       a session of its own corner
   * - Vt report
     - As above
   * - Scan chains
     - Chain order of the level

Timing and power figures that involve the SRAMs rest on the kit's abstract
SRAM model, which has one timing view and no power figures, and are therefore
estimates. These include every top-level path to or from an SRAM, the top's
views, and the top's power, which assumes 2 mW for each SRAM.


What the views do not give
--------------------------

- The SRAM model is typical-only. Every figure of a path to or from an SRAM,
  and the top's views and power, are estimates (see above).
- The setup and hold arcs of the top's Liberty views are characterized
  with ideal data transitions at its pins. A slow edge from the chip's
  driver adds its own delay, which the chip must time itself.
- The tile's views bound the transition at each of its data inputs to 40,
  30 and 25 ps at SS, TT and FF (``max_transition`` on each pin). Each arc
  holds for any transition up to the bound, and the top's repair and
  sign-off hold the top's nets to it.
- The tile gives ``scan_in`` an input budget of 600 ps after the clock's
  mean, in place of 350 ps, since the top drives it from its scan port on
  the south edge over a route of up to about 400 um.
- The views give one insertion delay range per clock pin. Skew between the
  block's registers beyond that range is not modelled, so the chip must not
  rely on it.
- Each clock-to-output arc of the top's views is the block's longest path.
  Its shortest paths are 0.949 to 0.970 of the longest at SS (on the 1.0
  top), so the chip's hold at its registers behind the block's outputs
  needs an early derate of at most 0.90 on the block's cell arcs, as the
  block gives its own tiles.

Open items
----------

- The read-back of the top's views (``scripts/read_views.sh``) finds the
  ``clk`` insertion, the midpoint of the view's clock tree paths,
  +18.6, +13.8 and +9.3 ps from sign-off's register mean at the pin at SS,
  TT and FF, against the check's tolerance of 6 ps (453cc48, as at
  66fed31). A few late
  registers, behind clock buffers added after the tree, set the longest
  paths. The table above gives both figures, and
  the chip should balance to the register mean.
- Flat timing across the tiles at SS misses by 5.7 ps (TNS -12.9 ps) on
  three paths from the top's operand registers of tile 4's band into
  tile 7's input registers (453cc48), which the top's sign-off, timing the
  tile by its views, passes. The tile's setup arcs at SS lack the early
  derate of the tile's capture clock (about 10 ps, computed on
  ``pass_last`` at 66fed31), and are written at a slower ``clk`` edge
  than the tile trunk gives (5.2 ps). So the top's sign-off through the
  tile's views is optimistic on tile inputs by about 15 ps at SS, and a
  chip that reuses the tile's views should allow that much on every path
  into a tile.
