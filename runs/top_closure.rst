Closure of the top: result path, tile views, clock tree and scan order
======================================================================

The review of run ``top-final_eco`` (commit adeca18) traced its misses to
five causes. We fixed each at its cause and rebuilt the top from synthesis
as runs ``top-close1``, ``top-close2`` and ``top-close3``, all on the same
placement. This record gives the causes, the fixes and the figures of each
run. The tile is the signed-off ``tile-main4`` throughout.

Causes
------

- **Result path.** ``result_unit`` wrote the FIFO on the AND of all eight
  tiles' ``result_valid``. Tile 7 sits at the south end of the column, so the
  entry gates waited on about 100 ps of wire. This was the one setup miss of
  the top's sign-off (-5.2 ps at SS) and the worst path of flat timing
  (-17.7 ps).
- **Job settings.** One register in ``control_regs`` drove ``precision`` and
  the other settings into all eight tiles. Flat timing missed by 9.3 ps from
  ``precision[1]`` into tile 6, whose pin saw a 214 ps transition at SS.
- **Tile views.** The views were written with an ideal clock edge, so they
  gave 194.1 ps of insertion at SS. With the transition that the top's taps
  deliver, the tile's registers arrive at 202.0 ps. The top's tree tapped
  each tile by the view, and its sign-off read the tile 7 path 12 ps better
  than flat timing.
- **Clock tree.** After the stock tree and the project's balancing, the top's
  ``clk`` registers spread 118.3 ps at SS (496.0 to 614.3 ps), and the tree
  stage left 7,457 hold buffers, 76% of them on scan paths between clock
  branches. The ECO then took 2 h 52 min.
- **Scan stitching.** The chains ran from each ``scan_in`` port through a
  band of top flops into the tile, so the netlist drove the 16 tile
  ``scan_in`` pins from top flops, where the RTL drives them from the ports.
  ``equiv`` and ``rtl`` failed on those pins.

Fixes
-----

- The FIFO is written on tile 4's marker, which sits beside it, and the
  lockstep assertion stays (46d57c8). Each tile takes the job settings from
  a copy register of its own beside it. Top bench 16 of 16, coverage 100%,
  mutants 30 of 30 and 20 of 20 on the changed RTL.
- The tile's views are written with the mean transition at the seven tiles
  that a BUFx4 tap drives in ``top-final_eco`` (a29dc41).
- The top's tree is planned from the floorplan (d2b97c0). A trunk of BUFx16f
  runs down the spine to one tap per band, a second trunk ends beside the
  eight tile clock pins, register groups of at most 160 within 60 um get
  roots of their own, and the trunk is routed on M4 to M7 at double width
  and spacing (double spacing alone from 4e9313b, see below). Delay buffers then balance the groups, with each tile's
  insertion read from its view.
- The chains enter each tile straight from ``scan_in`` and run from the
  tile's ``scan_out`` through the band beside it to ``scan_out`` (441a23a).
  After the tree each chain is regrouped by clock leaf ahead of hold repair,
  with its entry, first and last flop kept (2058015).

Tile views
----------

The transition at each tile's ``clk`` pin in ``top-final_eco``, measured one
corner a session, is 36.4 to 40.8 ps rising at SS behind a BUFx4_ASAP7_75t_L
tap, and 74.4 ps at tile 5, which sat behind a BUFx2 delay buffer. The views
take the mean over the seven BUFx4 tiles.

.. list-table::
   :header-rows: 1

   * - Corner
     - Transition, rise and fall (ps)
     - View insertion, old (ps)
     - View insertion, new (ps)
     - Register mean at that transition (ps)
   * - SS
     - 38.7, 34.0
     - 194.1
     - 204.7
     - 202.0
   * - TT
     - 26.6, 24.5
     - 143.7
     - 150.4
     - 148.2
   * - FF
     - 20.4, 19.4
     - 114.9
     - 119.0
     - 117.1

The view's insertion is the midpoint of its shortest and longest clock tree
paths, which lies 2 to 3 ps above the registers' mean, since Liberty has no
field for a mean. Every arc moved by the insertion change and nothing else
(clock-to-output +10.6 to +11.3 ps at SS). Timing ``top-final_eco`` on the
new views read the tile 7 entry-gate path at -17.1 ps, against -17.7 ps in
flat timing and -5.2 ps on the old views. A tile made again from an empty
build folder at d2b97c0 gave a ``6_final.odb`` identical to ``tile-main4``'s
and the same four views.

Clock tree
----------

The tree was worked out on copies of ``top-final``'s placement (runs h6a to
h6g), each judged after the tree and at global route. The flow's line
"Inserted N hold buffers" undercounts, so hold buffers are counted as
``hold*`` instances in the database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spread at SS (ps)
     - Hold buffers after the tree
     - Setup and hold at global route (ps)
   * - top-final
     - stock tree and balancing
     - 118.3
     - 7,457
     - -21.2, -36.2
   * - h6a
     - first trunk
     - 113.1
     - 9,022
     - not run
   * - h6b
     - delay chain off the taps, gates beside their registers, trim pass
     - 35.7
     - 9,109
     - -4.0, +13.9
   * - h6g
     - wide gates aimed at their latest group
     - 30.0
     - 8,219
     - -105.0, met

h6a lost 50 ps on weak delay buffers that carried taps, and a gate placed
50 um from its registers arrived 68 ps late. h6g clocked the entry gates
early from the root and lost 105 ps on their enables, so h6b's code landed.
Its trunk routed as estimated: at global route the trunk stages moved by -12
to +6 ps (median -0.3 ps) against placement. With the hold buffers removed
and ideal clocks, the scan-in endpoints under the 15 ps margin fell from
2,637 to 7. The scan hops between clock branches were the cause of the hold
buffers, since a hop that splits high in the tree carries 20 ps or more of
derating even at zero skew.

Top runs
--------

``top-close1`` took the new RTL, the new views and the new chain order, with
the old tree. ``top-close2`` and ``top-close3`` share its placement and take
the planned tree, ``top-close3`` with the chains regrouped by clock leaf.
All three ran at 8 or 10 threads from a work tree of the commit named.

::

   [INFO FLW-0903] Floorplan: cell area 43365.1 um2, core 182.682 x 456.840 um (1692 rows), utilization 52.0%, die 187.002 x 461.160 um
   [INFO FLW-0927] Scan chains by clock leaf: 5139 hops moved, leaf changes 3451 to 720, hop length 16287 to 19070 um, 0 idle buffers removed.
   [INFO FLW-0943] clk at slow: register arrival mean 413.8 ps, from 396.9 to 435.6 ps, skew 38.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final
     - top-close1
     - top-close2
     - top-close3
   * - Commit
     - a94431b
     - a29dc41
     - d2b97c0
     - 2058015
   * - Setup at placement, ideal clock (ps)
     - -10.6
     - -1.2
     - -1.2
     - -1.2
   * - Spread of clk registers at SS after the tree (ps)
     - 118.3
     - 165.3
     - 38.7
     - 38.7
   * - Hold buffers after the tree
     - 7,457
     - 8,243
     - 8,932
     - 5,009
   * - Setup at global route, its report (ps)
     - -21.2
     - -55.2
     - -80.6
     - met (0.0)
   * - Die area (um2)
     - 86,138
     - 86,238
     - 86,238
     - 86,238

The die areas stand against the specification's 87,000 um2. The eight
copies of the job settings add 88 flops.

``top-close2`` missed setup at global route on the result output register.
Its path runs from ``beat[1]`` through the read multiplexer of the 512-bit
FIFO entries to ``result_data[80]``, 781 ps of logic and wire with slews up
to 321 ps on the select lines. ``top-close3`` met it with 3,923 fewer hold
buffers in the same channel, and its global route repair added 438 hold
buffers and ended at +4.9 ps of setup.

What failed or went unchecked
-----------------------------

- ``top-close2`` was stopped in detailed routing. Its tap nets shared the
  names of their tap buffers, which Icarus refuses, so its netlist could not
  have passed the scan shift check. The names were fixed in 2058015.
- After the tree, ``top-close3`` left one hold miss of -6.71 ps at FF on
  ``u_control_regs.acknowledge_toggle`` (an ``aclk`` to ``clk`` path with
  548 ps of setup room), which the global route repair then met.
- The spread at FF is still 45.9 ps, since the channel groups carry more
  wire. The tree balances at SS only.
- The views' setup and hold arcs are computed with ideal data inputs. A pin
  with a slow transition costs the tile setup inside, which only flat timing
  sees (49 ps at ``precision[1]`` in ``top-final_eco``, before the copies).
- ``top-close3``'s detailed route converged slowly: 11,381 violations after
  the first pass, then 2,254, 1,659 and 878, and still 298 after about
  forty minutes at 10 threads, when its machine was shut down and the run
  was lost with its work area.
- The first clean build (``make signoff`` from an empty build folder at
  9d297bf, 14 threads) repeated ``top-close3`` exactly up to the first
  passes of detailed route (11,381, 2,254 and 1,659 markers). Its router
  report after ten iterations named the cause: 435 of the 437 markers were
  rectangle-only markers on the trunk and group nets, 376 of them on M5.
  ASAP7's width tables allow 0.024 um or 0.12 um and more on M4 and M5, and
  0.032 um or 0.16 um and more on M6 and M7, so a wire of twice the width
  is never legal there. The build was stopped, and from 4e9313b the rule
  keeps the layer's width with twice the spacing.

::

   violation type: Rect Only
   	srcs: net:clock_gate_u_result_unit_u_output_gate_n_s_s_net
   	bbox = (24.9600, 257.6160) - (24.9840, 257.6430) on Layer M5
