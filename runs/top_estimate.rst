Estimate against extraction on the routed top
=============================================

The top of the second clean build (run ``top-final`` at 4e9313b) read
+0.5 ps of setup at SS at global route and -30.5 ps after detailed route
and extraction. The tile loses nothing over the same steps. We timed the
same nets of that run under the flow's global-route estimate
(``estimate_parasitics -global_routing`` on ``5_1_grt.odb``) and under the
extraction that sign-off reads (``6_final.spef`` of the routed database),
at SS, rising, late. The sessions ran through the flow's ``run`` target on
4 threads. The extraction reproduced sign-off's figures (WNS -30.471 ps,
TNS -105.9 ps), and the estimate reproduced the stage log (+0.517 ps).

Wire delay by net class
-----------------------

Errors are estimate minus extraction, at the slowest load of each net.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Extracted wire delay (ps)
     - Delay error, mean / sd (ps)
     - Slew error (ps)
     - C estimate / extraction
   * - Clock trunk
     - 16
     - 9.0
     - +1.2 / 1.3
     - +5.4
     - 1.43
   * - Tile trunk
     - 15
     - 7.3
     - +2.2 / 4.3
     - +6.4
     - 1.38
   * - Clock leaves
     - 666
     - 3.6
     - +0.8 / 3.6
     - +3.0
     - 1.22
   * - Data, 30 to 100 um
     - 4,096
     - 14.2
     - -1.0 / 3.3
     - -2.3
     - 1.00
   * - Data, 100 to 200 um
     - 1,233
     - 38.4
     - -2.3 / 9.6
     - -6.5
     - 0.98
   * - Data, 200 um and more
     - 53
     - 83.1
     - -0.5 / 16.0
     - +0.2
     - 1.01

Per layer, the mean error of nets of 30 um and more stays within 1 to 6 ps
(M2 +4.7, M3 -1.3, M4 -0.5, M5 -3.2, M6 -0.5, M7 -6.2 ps on data nets).
The estimate's clock capacitance is about 1.4 times the extraction's,
because the trunk's double spacing cannot be written as a layer's R and C.

Causes
------

- **Scatter, not scale.** Over the 300 worst endpoints the estimate put
  launch and capture clocks each about 27 ps late, which cancels, and the
  data 12 ps fast, with a scatter of about 20 ps (sd) in endpoint slack.
  Repair at global route closes to the estimate, so the nets that it gets
  wrong end up on the worst paths.
- **Coupling at one end.** The extraction writes a long single-layer segment
  as one resistor and hangs its coupling capacitance at the load end. On the
  worst path (``u_fill_unit.port_bank[1]`` to the enable of fill group gate
  2) four long wires of 60 to 135 um on M3 and M5 took 49 ps more than
  estimated. Elmore delays computed from the SPEF with the coupling spread
  like the ground capacitance agree with the estimate. Over all data nets of
  100 to 200 um the one-end coupling adds +5.1 ps on average (p95 +15 ps,
  largest +33 ps).
- **Tile trunk detour.** Tiles 0 to 3 were clocked 36.3 ps after tiles 4 to
  7 once extracted (268.0 against 232.4 ps for tiles 0 and 4). The cause is
  one net, ``clock_tile_net``: its south branch runs 91 um straight on M5,
  but its north branch leaves west on M6 to x = 3 to 25 um, comes north on
  M5 and returns east, about 200 um for a 92 um span. The clock stage
  estimated a straight tree (tiles within 6 ps), so the split appears only
  at global route, where the estimate overstates it (55.5 ps).

Fitted layer R and C
--------------------

A fit of each layer's R and C to this run's extraction (R scaled by 0.72 to
1.29, C by 0.71 to 1.22 against the platform's values) brought per-layer
mean errors within 1 to 3 ps, but left the per-net scatter at 3 to 7 ps (sd)
and moved the estimate's WNS at global route only from +0.5 to -4.9 ps
(extracted -30.5 ps). We did not adopt it. The flow instead carries a setup
margin of 25 ps through the clock stage and global-route repair (about one
sd of the endpoint scatter), and slew and capacitance margins of 20% through
placement and global route. The fit was checked only on the run that it was
fitted on.

Not done
--------

Fall transitions, hold, and the TT and FF corners were not compared. The
reason for the north branch's detour (demand on M5 and M6 in the corridor
beside the tiles' pins) is a guess that was not confirmed.
