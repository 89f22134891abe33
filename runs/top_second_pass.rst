Closure of the top, second pass
===============================

The second clean build (4e9313b, runs/clean_build.rst) routed the top with
no marker, but its sign-off timing before the ECO missed setup by 30.5 ps at
SS, clock slew at TT on 112 pins, port skew on one operand register, data
slew on 56 pins and two scan outputs. The ECO's clock stage then ran for
1 h 19 min and left 1,143 router markers. We traced each miss to its cause
on copies of that build's databases and changed the flow at the cause. The
trials ran on the placement of run ``top-final`` (4e9313b), which still
holds the fill unit's old enable decode.

Causes and fixes
----------------

- **Clock gate enables.** The worst path ran from ``u_fill_unit.port_bank[1]``
  (clocked at 448.5 ps) to the enable of the fill unit's group gate 2
  (clocked at 252.6 ps). On the routed top of run final, sorted by enable
  slack at SS, the gates within 50 ps of the worst were that gate (-30.5 ps)
  and the result FIFO's entry gate 1 (+19.6 ps); entry gate 0 (+35.3 ps) and
  the result output gate (+29.8 ps) came next, then fill group gates 1 and 3
  (+66.2 and +67.4 ps). The fill group gates now take their enable from a
  register decoded a beat ahead (doc/plan.rst, Clocking). The entry gates'
  enable comes from the tile's ``result_valid``, and the output gate's from
  ``result_ready``, so neither can be decoded ahead. In trial grt5 (below)
  the output gate's enable still ended the global-route repair at -13.2 ps,
  so a gate whose registers span more than 115 um is now cloned into each
  band that holds them, on the same enable, and each clone is tapped after
  the tree like a small gate, near its registers' arrival, in place of a
  gate at the root with a trunk of its own.
- **Leaves across a tile.** The tree stage split register groups by size and
  a 60 um span only, so a group could hold registers of the channels on both
  sides of a tile. Groups now split by region first (the spine, or one
  channel between two tiles). The stage checks every leaf at its end and
  stops on a register more than 40 um from its leaf buffer or a clock slew
  over 60 ps at SS (where slews are never under those at TT, which the
  specification bounds). A leaf buffer more than 20 um from a register first
  moves to its registers' centroid.
- **Estimate against extraction.** runs/top_estimate.rst. Repair keeps a
  setup margin of 25 ps through the tree stage and global route, and slew
  and capacitance margins of 20%.
- **Scan outputs.** The scan outputs sit on the south edge, while the top's
  chains run through bands from north to south, so a northern chain's last
  flop lay up to 400 um from its port. Each ``clk`` chain now ends on the
  free flop nearest its port, about 40 um away.

Tree stage trials
-----------------

Each trial ran ``do-4_1_cts`` on a copy of run final's ``3_place.odb`` with
the new scripts, on 4 to 6 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaves
     - Farthest register (um)
     - Worst leaf slew at SS (ps)
     - Result
   * - cts1
     - groups by region, check added
     - 600
     - 41.3
     - not read (a unit error in the check)
     - stopped by the check
   * - cts2
     - cluster diameter 20 um
     - 577
     - 41.3
     - 60.4
     - stopped, 2 leaves
   * - cts3, cts4
     - leaf buffers to their centroid, setup margin 20 and 25 ps
     - 577
     - 41.3
     - 60.6
     - stopped, the same 2 leaves
   * - cts5
     - group span 40 um
     - 616
     - 35.4
     - 47.5
     - passed; setup +24.9 ps, hold +14.2 ps after the stage
   * - cts6
     - wide gates cloned by band
     - 616
     - 35.4
     - 47.5
     - passed; setup +26.1 ps, hold +15.0 ps after the stage

In cts3 the leaf relocation moved 6 buffers, none of them the two leaves
over the bound, whose registers spread along a channel or the spine farther
than the centroid could serve. The smaller groups of cts5 cured both.

The scan change was tried on run final's ``3_3_place_gp.odb`` alone: chains
0 to 15 then end 38 to 42 um from their ports. Chain 16 (the ``aclk`` flops,
all at the north end) still ends 387 um away, within the ``aclk`` budget of
60% of 1,778 ps.

Trial grt5 took cts5 on through global route (2 threads). Repair began at
-176.4 ps (``u_result_unit.result_data[69]``) on the global-route estimate
and ended at -13.2 ps on the result output gate's enable, one endpoint. In
cts6 the two entry gates became seven gates each and the output gate three,
tapped at 404 to 420 ps, where the gates at the root had been clocked at
117 and 157 ps in run final.

The ECO's router call
---------------------

The ECO routes on a database whose nets keep their wires, and the router
reads those wires back without their TAPER marks. It then holds the doubled
spacing of the clock nets' nondefault rules (0.036 um on M1 to M3, against
0.018 um) against the via and stub at each of their pins, which the flow's
own route had tapered and placed at the default distance from the rails.
All 548 M1 and 568 M2 spacing markers of run final_eco name a net with such
a rule, and the clock buffers at x = 2.29 um sit in the first sites after
the rows' tap cells. Each attempt now takes the rule off the nets that keep
their wires and gives it back afterwards. On a copy of run final, the ECO's
route step with no edit then left 0 markers after iteration 0 and changed no
wire's shape (1,020 s at 4 threads), and with two buffers inserted it ended
at 0 markers after three iterations (2,014 s). The whole ``eco.tcl`` was not
run with the change before the clean build.
