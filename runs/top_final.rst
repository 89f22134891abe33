Top run final
=============

Run ``final`` took the top of the frozen RTL (AXI4-Lite payload change,
commit 9acea7f, whose netlist the assertion rewrite of 1f7362d leaves
unchanged at 5,718 flops) from synthesis to GDS on the views of the signed-off
tile run ``main4``. The tree used the scheme of ``runs/top_clock_tree.rst``
with outlying leaves of the free register tree tapped again or delayed (limit
30 ps).

Tree
----

- 25 gated register groups and the free registers balanced with one to five
  delay buffers each, then 4 outlying leaves corrected::

     [INFO FLW-0955] clknet_leaf_92_clk_regs: 9 registers at 458.0 ps against 497.4 ps, 2 delay buffers, now 506.5 ps.

- 38 taps (8 tile pins and 30 SRAM clock pins) within -15 to +32 ps of their
  targets, 10.6 ps off on average.
- After the post-tree repair (2,548 hold buffers)::

     [INFO FLW-0943] clk at slow: register arrival mean 524.7 ps, from 464.1 to 581.3 ps, skew 117.3 ps.
     [INFO FLW-0943] aclk at slow: register arrival mean 536.6 ps, from 532.3 to 539.7 ps, skew 7.5 ps.

Global route
------------

Global routing needed extra iterations to clear its overflow and then ran
the repair for 25 minutes (1,505 s for the step)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -15.28   tns max -412.80
   hold: -96.06 ps

The hold misses that repair could not mend sit between register groups that
the tree leaves up to 117 ps apart, for example the scan path from
``u_operand_pipe.g_tile[6].activation[12]`` (a boundary group, 297 ps at FF)
into ``u_control_regs.bias[369]/SI`` (a free leaf, 399 ps at FF), which hold
repair kept revisiting at -112 ps.

Routing
-------

Detailed routing took 56 minutes on 10 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 6545.    (first pass)
   [INFO DRT-0199]   Number of violations = 633.
   [INFO DRT-0199]   Number of violations = 189.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 554948 um.   (M7: 44264 um, M8 and M9: 0 um)

The flow's final report, with each corner's parasitics read on its own
(``flow/scripts/final_corners.tcl``)::

   u_result_unit.result_data[44]$_DFF_P_/D            -62.76 (VIOLATED)   setup, SS
   u_control_regs.acknowledge_data[31]$_SDFFE_PP0P_/D  -26.26 (VIOLATED)
   u_result_unit.g_entry[1].packet[74]$_DFF_P_/SI      -17.04 (VIOLATED)   hold, SS
   u_control_regs.bias[369]$_SDFFE_PP0P_/SI            -45.38 (VIOLATED)   hold, FF
   tns max -364.21   tns min -103.84

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Note
   * - Placement
     - 0.0 ps
     -
     - ideal clocks
   * - Global route
     - -15.3 ps (TNS -413)
     - -96.1 ps
     - after repair
   * - Detailed route
     - -62.8 ps (TNS -364)
     - -45.4 ps (FF)
     - flow extraction

The setup misses are on the result FIFO's output multiplexer, read pointer to
``result_data``, and on control_regs' read data. Both start on registers that
the tree clocks late, like the leaf of run c5. The hold misses are scan paths
between register groups that the tree leaves up to 117 ps apart.

Sign-off
--------

The first whole run (``signoff run signoff/mlp_top.toml -j 12 --record``)
ended::

   SIGNOFF FAIL mlp_top (not signed off): 23 passed; failed: equiv, rtl,
   structure, macros, slack, clocks, electrical
   figures: synth_cells=18700 cell_area_um2=4472.3 wire_length_um=5.5495e+05
            power_mw=133.2 setup_slack_ns=-0.062756 hold_slack_ns=-0.045376

It passed DRC (1,684 s), LVS, routing, parasitics, power, IR (1.49% on VDD,
1.45% on VSS), gate simulation, bench, coverage, mutants, crossings, levels
(the tile's own PASS on the same GDS) and faults (the planted reset fault).
Of its failures:

- ``structure`` named the tied-low bit 0 of ``s_axi_bresp`` and
  ``s_axi_rresp``. The slave answers OKAY or SLVERR only, so they are now
  listed under ``[[allow]]``, and a run of ``--only structure`` passes.
- ``equiv`` and ``rtl`` named the 16 tile ``scan_in`` pins that the chains
  rewire. ``[[inserted]]`` takes only the top's ports (a trial with
  ``g_tile*/scan_in*`` stopped with "matches no port of the final netlist"),
  so these stand as ``tool:`` rows in ``signoff/pending``, with the scan
  shift simulation of all 17 chains in their place.
- ``macros``, ``slack``, ``clocks`` and ``electrical`` are the misses listed
  in ``signoff/pending`` with their figures.

The second whole run, with those changes (``--record``), ended::

   PASS  structure    7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN mlp_top (not signed off): 24 passed; open: equiv, rtl, macros,
   slack, clocks, electrical

The project's own checks on the two runs' outputs:

- ``scripts/current_sum.py``: the top's 133.2 mW equals its own cells
  (14.66 mW), the fifteen SRAMs (24 mW from their Liberty and the 2 mW
  allowance each) and eight tiles of 8.067 mW, to within 0.15% in both IR
  solutions (CURRENT PASS).
- ``scripts/ir_sum.py``: tile 0.36% and top 1.49%, 1.85% in all (IR PASS).
- ``scripts/scan_shift_check.py``: all 17 chains of the routed top shift, 16
  of them through a tile (961 or 962 flops) and the ``aclk`` chain (95
  flops), with no mismatch or unknown (SCAN PASS, 27 minutes in Icarus).
- ``scripts/flat_timing.sh`` (func mode): setup -62.8 ps and hold -17.0 ps at
  SS, hold -45.4 ps at FF (FLAT FAIL), on the paths the top's sign-off names.
  Per tile, the registers' mean arrival at SS runs from 483.3 ps (tile 3) to
  557.7 ps (tile 4) against 511.2 ps for the top's own registers.
