Kedah-MLP integration notes
===========================

Kedah-MLP (``mlp_top``) is a hard block that the device places about 2,000
times beside its routing columns. Each copy contains eight hardened multiplier
tiles (``mlp_tile``) and fifteen SRAM macros, and it talks to the fabric only
through the connection block on its west edge.

Every figure below names the run that gave it. Run ``tile-main4_recovered``
is the tile's signed-off database, built at 5562455, and
``top-final_eco_recovered`` the top built at 0843da3 on that tile. Both were
signed off by ``make signoff`` at 5166ca0, which found every stage's inputs
unchanged and made no stage again (``runs/clean_build.rst``,
``runs/signoff.csv``).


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
cell. The views of run ``top-final_eco_recovered`` (built at 0843da3 and
signed off by ``make signoff`` at 5166ca0) give, for rising edges:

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
     - 47.0
     - 305.6 to 446.2
     - 395.7
   * - SS
     - ``aclk``
     - 11.9
     - 385.8 to 406.9
     - 399.2
   * - TT
     - ``clk``
     - 30.5
     - 211.9 to 332.0
     - 290.8
   * - TT
     - ``aclk``
     - 7.8
     - 266.6 to 281.5
     - 276.0
   * - FF
     - ``clk``
     - 22.1
     - 159.8 to 269.0
     - 232.6
   * - FF
     - ``aclk``
     - 5.7
     - 197.8 to 209.2
     - 204.9

The chip should balance each pin to the register mean given by sign-off,
which is where the block's port budgets count from.

Inside the block, each tile's ``clk`` is driven by a BUFx4_ASAP7_75t_L tap of
the top's tree. The tile's views are written for that driver, with the
transition at the pin taken as 38.7 ps rising and 34.0 ps falling at SS,
26.6 and 24.5 ps at TT and 20.4 and 19.4 ps at FF, and no driving cell. Their
clock tree paths (188.5 to 220.9 ps at SS, 138.3 to 162.4 ps at TT and 109.2
to 128.8 ps at FF, rising) lie 2 to 3 ps above the mean arrival of the tile's
registers. A slower edge delays the tile's registers: behind a BUFx2 delay
buffer, at 74 ps of transition at SS, they arrive about 7 ps later than the
view gives.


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
     - ``tile-main4``, efec4c6
   * - ``mlp_tile``, after
     - 5.4%
     - 18.5%
     - 76.1%
     - 21.48 uW
     - ``tile-main4_recovered``, efec4c6
   * - ``mlp_top``, before
     - 6.8%
     - 35.7%
     - 57.5%
     - 53.79 uW (own cells)
     - ``top-final_eco``, 0843da3
   * - ``mlp_top``, after
     - 1.8%
     - 19.9%
     - 78.3%
     - 30.72 uW (own cells)
     - ``top-final_eco_recovered``, 0843da3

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
  30 and 25 ps at SS, TT and FF (``max_transition`` on each pin). Their
  setup and recovery arcs are written at that transition and their hold
  and removal arcs at an ideal one, so each arc holds for any transition up
  to the bound, and the top's repair and sign-off hold the top's nets to it.
- The tile gives ``scan_in`` an input budget of 600 ps after the clock's
  mean, in place of 350 ps, since the top drives it from its scan port on
  the south edge over a route of up to about 400 um.
- The views give one insertion delay range per clock pin. Skew between the
  block's registers beyond that range is not modelled, so the chip must not
  rely on it.

Open items
----------

- The read-back of the top's views (``scripts/read_views.sh``) finds the
  ``clk`` insertion of the FF view, the midpoint of its clock tree paths
  (214.4 ps), 8.6 ps from sign-off's register mean at the pin (223.0 ps),
  against the check's tolerance of 6 ps. The SS and TT views come within
  0.3 and 5.8 ps. The table above gives both figures, and the chip should
  balance to the register mean.
- The top's tree leaves 49.8 ps of spread between its ``clk`` registers at
  SS and 78.7 ps at FF after the tree stage (run ``top-final`` at 0843da3).
