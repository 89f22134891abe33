Tile runs main3 and main4
=========================

Run ``main3`` took the tile from the RTL of commit 0c550c3 to GDS with the
scan port buffers named without brackets and a flow margin of 25 ps on the
scan inputs' hold (``constraints/mlp_tile.sdc``). Its whole sign-off run
(``-D run=main3``) cleared every item that run ``main2`` had left open:

.. list-table::
   :header-rows: 1

   * - Item
     - main2
     - main3
   * - Hold at FF
     - -8.6 ps, two ``scan_in`` paths
     - +12.4 ps
   * - Parasitics
     - 8 nets without parasitics
     - pass
   * - Power
     - did not run
     - 8.04 mW
   * - IR
     - did not run
     - pass
   * - Setup at SS
     - +0.45 ps
     - -9.0 ps on two endpoints

The two setup misses are in multiplier 2::

   fail setup/func/SS: -0.009046 ns, operands.operand[2].weight_q[4]$_DFF_P_/QN
        to multiplier[2].multiply.pair_sum[23]$_DFF_P_/D; 2 of 2457 endpoints miss

The flow's global route had left them at -0.6 ps, so the detailed routing
cost them about 9 ps.

ECO on the routed database
--------------------------

``make tile-eco`` (``flow/scripts/eco.tcl``) swapped the threshold voltage of
five flops on those paths, meant to leave every wire in place. In the flow's own
extraction setup went from -9.0 to +11.8 ps and hold from +11.2 to +3.2 ps.
Sign-off then found the database broken::

   FAIL  lvs       fail opens: 19 of 20171 nets open: _00876_ (place5568/A on M1
                   at 33.786 16.542 um does not reach _19610_/A) ...
   FAIL  routing   fail opens: 19 of 20169 signal nets open
   FAIL  slack     fail hold/func/SS: -0.009046 ns ...

A first version also ran ``extract_parasitics`` before writing the database,
which drops the wires' patches (470 M3 minimum-area markers). Without it and
without closing the global router, the same 19 nets stayed open. The flavours'
LEF macros are the same but for their Vt layers (``SDFHx1``, L against SL), and
in the ECO's database the nets on the five swapped flops have no wire at all,
so the swap itself lost them. The stage now counts signal nets without a wire
before it writes the database and stops, and on run main3 it does::

   [ERROR FLW-0956] 19 nets have no wire after the ECO: _00876_ _00895_ _00899_
   _00901_ _01211_ net6198 net6382 net6378 net6417 net6635

Routing the touched nets again in the stage has not worked yet: a first try,
with the global router closed and the detailed router run on the whole
database, reported 194,596 violations at 50% of its first pass and was
stopped. No signed-off run uses the ECO stage.

Run main4
---------

Instead, ``main4`` is the same RTL with ``SETUP_SLACK_MARGIN`` raised from 0
to 15 ps in ``flow/mlp_tile/config.mk``, so that the repair at the tree and at
global route leaves room for what detailed routing costs.

Its whole sign-off run (``signoff run signoff/mlp_tile.toml --record``,
commit 11f2c83 flow, RTL unchanged since f8f2f2f) passed::

   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: synth_cells=17882 cell_area_um2=2596.7 wire_length_um=83014 power_mw=8.0667
            setup_slack_ns=0.015477 hold_slack_ns=0.011436
   SIGNOFF PASS mlp_tile: 26 passed; not applicable: frozen, macros, antenna,
            rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - main3
     - main4
   * - Global-route WNS at SS (flow)
     - -0.61 ps
     - 0.0 ps
   * - Setup slack, sign-off
     - -9.0 ps (2 endpoints)
     - +15.5 ps
   * - Hold slack, sign-off
     - +12.4 ps
     - +11.4 ps
   * - Cell area
     - 2,595 um2
     - 2,597 um2
   * - Power (tile bench)
     - 8.04 mW
     - 8.07 mW

The scan shift simulation (``scripts/scan_shift_check.py``) passes on main4's
netlist: both chains are 610 flops long and non-inverting, with 674 bits
compared on each and no mismatch or unknown. The routed tile is drawn in
``runs/images/mlp_tile_routed.png`` (``make tile-image``).
