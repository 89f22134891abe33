Kedah-MLP integration notes
===========================

Kedah-MLP (``mlp_top``) is a hard block that the device places about 2,000
times beside its routing columns. Each copy contains eight hardened multiplier
tiles (``mlp_tile``) and fifteen SRAM macros, and it talks to the fabric only
through the connection block on its west edge.

The tile (``mlp_tile``) is signed off. The top is not: the README lists its
open items, and figures below name the run that gave them.


Placement
---------

- The outline is a tall rectangle of 186.9 x 460.9 um (run ``top-final``),
  1:2.47, to match the column pitch. Each tile is 124.4 x 36.2 um.
- The block is placed with its west edge against the fabric's connection
  block. Where the connection block is on the east side, the block is placed
  MY, which keeps the north-to-south pin order.
- Signals use M1 to M7 and the supply mesh uses M8 and M9, so nothing of the
  chip is routed over the block.
- The block's pins sit on M4 and M6 at the west edge.


Pins
----

Every functional pin is on the west edge, in the order of the interface
specification (section "West-edge pin order"): the AXI4-Lite group with
``aclk`` and ``aresetn`` at the north end, then the result stream, ``stall``,
``flush``, ``clk``, ``rst_n`` and the fill stream, centred on mid-height. The
scan pins (``scan_en``, 17 chain inputs and 17 chain outputs) are on the south
edge.

The block's constraints leave the connection block the following share of
each period:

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

Every output comes straight from a flop and every input goes into a flop
first, so the block's side of each path is one wire and one register.


Clocks
------

- ``clk`` runs at 1.125 GHz (889 ps).
- ``aclk`` runs at 562.5 MHz (1,778 ps). It comes from the fabric's divider,
  fed by the core clock, and its rising edges coincide with every second
  rising edge of ``clk``. The two clocks are synchronous, and the block times
  every path between them.
- At the block's pins, a rising edge of ``aclk`` must arrive within 20 ps of
  the coinciding rising edge of ``clk``, in either direction. The block's
  constraints add this skew to the setup and hold uncertainty between the two
  clocks, so a larger skew breaks the block's own timing. The chip's clock
  tree treats both pins as sinks with the insertion delays of the block's
  Liberty views, which are balanced to each other inside the block.
- For scan shift both clocks run at 100 MHz, with ``scan_en`` high.
- The block's own Liberty views are written with an ideal clock edge at its
  pins.

Inside the block, each tile's ``clk`` is driven by a BUFx4_ASAP7_75t_L tap of
the top's tree. The tile's views are written for that driver, with the
transition at the pin taken as 38.7 ps rising and 34.0 ps falling at SS,
26.6 and 24.5 ps at TT and 20.4 and 19.4 ps at FF (the means over the tiles
so driven in run ``top-final_eco``) and no driving cell. Their clock tree
paths then lie 2 to 3 ps above the mean arrival of the tile's registers
(204.7 against 202.0 ps at SS). A slower edge delays the tile's registers.
Behind a BUFx2 delay buffer, at 74 ps of transition at SS, they arrive about
7 ps later than the view gives.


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


Supplies
--------

- One supply domain with ``VDD`` and ``VSS``. The block is timed at 0.63 V
  (SS) and checked for hold at the fast corner.
- Supply pins are on M9, on the block's power mesh. The chip's grid connects
  to them from above or beside.
- The block holds its own static drop, measured from its M9 pins, to 3% of the
  supply: 1% inside each tile and 2% in the top. The chip's grid must budget
  its own drop on top of that.


Hand-off views
--------------

Each level is delivered with the views below, built by the Makefile from one
clean checkout. The chip needs the ``mlp_top`` views. The ``mlp_tile`` views
are part of the block's hierarchy and are delivered for reference.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - View
     - Contents
   * - GDS
     - Full layout of the level, tiles and SRAMs included in the top
   * - LEF
     - Abstract with outline, pins on their layers and obstructions
   * - Netlists
     - Final Verilog netlist with scan chains and clock tree
   * - SPEF
     - Extracted parasitics of the routed level
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Liberty
     - Timing models at the SS and FF corners, written from the routed
       level, one corner at a time
   * - Vt report
     - Cell count, area share and leakage of SLVT, LVT and RVT cells at each
       level before and after the leakage recovery, from the recovery
       stage's report (``6_recover.rpt`` of the ``_recovered`` run), and the
       mix of the routed database from ``scripts/vt_mix.tcl`` in
       ``make signoff``

Timing and power figures that involve the SRAMs rest on the kit's abstract
SRAM model and are estimates.


Open items
----------

- The top's whole sign-off run and its open items are in the README and in
  ``signoff/pending``. Hand-off goes from the best routed database, and the
  README states that the block is not signed off.
- The top's clock tree left about 120 ps of spread between its registers at
  SS in run ``top-final``, and 38.7 ps with the planned tree of run
  ``top-close3``. The chip should not rely on skew inside the block beyond
  what the Liberty views give.
