Top clock tree, first runs
==========================

The top was placed on views of the placed tile (run ``rework``, commit
c139f91) at +4.7 ps, and its tree was built with the SRAM clock pins taken
off before the tree and hung on the register tree after it, and with
``aclk`` balanced to ``clk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Placement
     - +4.7 / 0
     - -15.7 (ideal clocks)
     -
   * - Tree and repair
     - -83.1 / -128.5
     - -84.7 / -3,989
     - 1,759 hold buffers, clk skew 150 ps at SS
   * - Global route
     - -352 before the repair was stopped
     -
     - overflow 0 only after 30 extra congestion iterations

The ``aclk`` tree came out within 0.2 ps of the mean ``clk`` arrival
(516 ps against 509 ps at SS, 3.8 ps of skew). The ``clk`` tree did not: the
tree builder put the top's 58 clock gates on its macro tree together with
the tiles, so the gated registers behind them were clocked up to 150 ps
apart from the free ones. The worst setup paths ended at the result FIFO's
clock-gate enables (``u_result_unit.g_entry[1].u_entry_gate.gate/ENA``,
-83 ps), and the worst hold paths at scan inputs in ``control_regs``.

A trial that gave the tiles a branch of their own from the root made it
worse (enable setup -199 ps, hold -116 ps, and hold repair stopped at its
buffer limit with 7,186 buffers), and was reverted.

At global route the worst paths start at the request registers of the
AXI4-Lite slave and end at the bias registers and their staging registers in
``control_regs`` (``u_control_regs.bias[422]/D``), which the placer spread
along the spine toward the tiles they feed. The congestion was horizontal,
around x = 36 to 43 um and y = 217 to 272 um, where the operands leave the
spine near tile 4.

What follows: the top is rebuilt on the routed tile's views (the routed
tile's LEF blocks more of the edge than the placed one, and its tree is
17 ps shorter); the clock gates are kept off the macro tree; the bias
registers are placed beside the tiles they feed; and soft blockages go over
the mouth of the spine at mid-height. None of this has been run yet.

Second round: gates, SRAMs and tiles placed on the tree by the flow
------------------------------------------------------------------

The second round ran on the placement of run ``t1`` (views of the routed
tile ``main2``), with the tile clock pins taken off before the tree and
tapped after it. The tree builder still split the clock into a macro tree
and a register tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 58 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1119 sinks.

The 58 "macro" sinks are the clock gates, which the builder treats as
macros once their gated trees give them an insertion delay. Thirty of them
are the SRAMs' read and write gates, which had no sink left once the SRAM
pins were taken off, and the builder put them anywhere from 192 to 770 ps.
The groups behind the other gates arrived from 434 to 536 ps on average, and
the worst paths ended at the SRAM gates' enables (-93 ps) and the result
FIFO's entry gates (-91 ps, clocked at 199 ps because of their 512-sink
trees).

We tried three changes, each from the same placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk skew at SS
     - Result
   * - t1
     - tiles tapped, SRAM pins off the tree
     - 148 ps (398 to 546 ps)
     - 179 of 4,263 hold endpoints repaired
   * - c1
     - SRAM pins on the tree, macro clusters of 60 um
     - 170 ps
     - 7,701 hold buffers
   * - c2
     - ``-no_insertion_delay``
     - not reached
     - hold repair stopped at its buffer limit (RSZ-0060) after 14,342 buffers
   * - c5
     - SRAM gates off the tree and tapped, gate groups balanced
     - 117 ps (428 to 546 ps)
     - 1,291 hold buffers, worst setup -78 ps, worst hold -102 ps

In c5 (``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``) the gates that
drive only an SRAM are taken off the clock with the SRAM pins. After the
tree, every gated group and the free registers are brought within 10 ps of
the latest group's mean by delay buffers ahead of the gate (one to four
each). Each tile and each SRAM gate then gets a buffer of its own, tapped
from the tree net whose arrival fits, so that the tile's registers or the
SRAM's pin meet the registers' mean. The tiles came within 10 ps of their
targets, and the SRAM pins within 10 ps except one pair (+45 ps).

What is left in c5 is the spread inside the register tree. The worst setup
path starts at the FIFO's read pointer, on a leaf of seven reset and FIFO
registers at the west edge whose buffer is 131 ps behind its neighbours:

::

   131.0  622.5 ^ clkbuf_leaf_168_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.2  622.7 ^ u_result_unit.read_pointer$_SDFFE_PP0P_/CLK
   ...
   -78.3   slack (VIOLATED)   u_result_unit.result_data[28]$_DFF_P_/D

The run ``final`` (commit 9acea7f RTL) uses the c5 scheme on the placement
of the frozen RTL.

Third round: taps that load the tree, and a second pass
--------------------------------------------------------

The checkout of commit a94431b was built again from an empty folder
(``make signoff``, run ``final``, on the views of tile run ``main4``). Its
tree step reported::

   [INFO FLW-0943] clk at slow: register arrival mean 556.9 ps, from 496.0 to 614.3 ps, skew 118.3 ps.

although the gated groups had been brought within 14 ps of 505.7 ps a few
steps before (FLW-0952). ``flow/scripts/clock_leaves.tcl`` lists every clock
leaf of a stage with its gate, register count and arrival. On the tree
step's database (clock wires on M5, as in the tree) it gave the free
registers a mean of 565.5 ps, the gated groups means from 513 to 610 ps, and
the tiles' clock pins 14 to 72 ps later than their targets. Every group had
moved later after it was balanced, by different amounts.

Cause: each tap buffer stood at the pin it drives, so the long wire from the
tree net to a tile or SRAM gate loaded that net. Tiles and SRAM gates were
tapped on nets close to the root (``delaynet_14_clk`` took three tiles and an
SRAM gate), so every register below them arrived later, by as much as the
wires added.

Trial ``cts2`` (the same placement; code in commit 8c47669, since reverted):

- the tap buffer, the largest of ``CTS_BUF_LIST``, stood beside the tree
  buffer whose net it taps, so that the long wire loaded the tap;
- after the taps, the groups were balanced once more and each tap that the
  new mean left early got delay buffers (FLW-0962); one left late was
  reported (FLW-0961).

.. list-table::
   :header-rows: 1

   * - Run
     - clk at SS after the tree
     - Setup after the tree's repair
     - Setup / hold after global route repair
     - Setup / hold, routed (flow extraction)
   * - final (a94431b flow)
     - mean 556.9 ps, 496.0 to 614.3 ps, skew 118.3 ps
     - -42.8 ps
     - -14.7 ps / -37.8 ps (TNS -53 ps)
     - -36.1 ps / -14.6 ps
   * - cts2
     - mean 536.3 ps, 501.6 to 577.8 ps, skew 76.2 ps
     - -21.1 ps
     - +0.1 ps / -53.0 ps (TNS -180 ps)
     - -57.6 ps / -40.5 ps
   * - cts3 (cts2 and ``CTS_CLUSTER_DIAMETER`` 20)
     - mean 570.3 ps, 482.2 to 601.4 ps, skew 119.2 ps
     - not read
     - not run
     - not run

In the second pass of cts2, two taps stayed late: ``g_tile[5]`` (368.4 ps
against 340.3 ps) and one SRAM write clock (547.2 ps against 534.4 ps).

Once routed, cts2 was worse than final. Its worst setup path runs from
``u_result_unit.beat[0]`` to ``result_data[75]``: the launching register's
leaf was reached through two tree stages of 87 and 89 ps at SS
(``clkbuf_4_12_0_clk_regs``, ``clkbuf_leaf_9_clk_regs``), whose long wires
the tree had been built for with M5's resistance, and its worst hold path
(``bias[271]/SI``, -40.5 ps at FF) ends on a free leaf behind a 96 ps stage
at FF. What the tree's estimate and the routed wires give differs by more
than the spread that the second pass removed, so the flow stays at commit
a94431b's tree, and the misses are left to the ECO stage. cts3 spread its
registers as widely as final (its clustering took groups of 20 within
20 um, against the builder's own choice of 10 within 50 um) and was not
routed.
