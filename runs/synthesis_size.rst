Size at first synthesis
=======================

We synthesized both levels at full size with the flow's settings (ORFS
``synth``, ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``, LVT, RVT and
SLVT libraries at SS) for ``MULTIPLIERS_PER_TILE`` of 4 and of 3, before scan
insertion. The top was synthesized with ``mlp_tile`` as a black box, so its
figures are the top's own logic. The counts come from ``synth_stat.txt`` of
each run. "Logic cells" leaves out buffers and tie cells, as sign-off's
``logic_cells`` figure does.

.. list-table::
   :header-rows: 1

   * - Level
     - M
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - Estimate
   * - ``mlp_tile``
     - 4
     - 27,547
     - 26,094
     - 1,787
     - 3,393
     - 24,000 cells
   * - ``mlp_tile``
     - 3
     - 21,215
     - 20,100
     - 1,426
     - 2,610
     - 24,000 cells
   * - ``mlp_top`` own logic
     - 4
     - 18,820
     - 17,552
     - 5,775
     - 2,711
     - 14,000 cells
   * - ``mlp_top`` own logic
     - 3
     - 18,046
     - 16,087
     - 5,144
     - 2,506
     - 14,000 cells
   * - Whole block
     - 4
     - 239,196
     - 226,304
     -
     -
     - 206,000 cells
   * - Whole block
     - 3
     - 187,766
     - 176,887
     -
     -
     - 206,000 cells

Against the tile estimate of 24,000 cells, M = 4 is 8.7% over in logic cells
and M = 3 is 16% under. Counted with buffers, M = 3 is nearer (11.6% under
against 14.8% over). In cell area the estimate is about 3,120 um2 (24,000
cells at 0.13 um2), which M = 4 exceeds by 8.7% and M = 3 misses by 16%. We
keep ``MULTIPLIERS_PER_TILE = 4``, which is nearest in logic cells and in area
and gives the required 96 int8 multiply-accumulates per cycle.

With M = 4 the design is still off the estimates. The tile is 9% over, and
the top's own logic is 25% over in logic cells (34% with buffers), mostly
because of its 5,775 flops: SRAM output registers (960), tile boundary
registers (1,536), the result FIFO (1,024) and the bias and staging registers
(768). The whole block is 10% over in logic cells. No function was cut or
added to move these figures.

The first tile run used the flow's default ABC script, which built the 64-bit
adders and the rounding increment as ripple chains (unplaced WNS -415 ps).
The area script gave -40 ps at the same size (27,871 cells, 3,349 um2).

After the multiplier rework
---------------------------

The multipliers were then rewritten as AND arrays reduced by 3:2 compressors
to one carry-save pair, with one prefix add per lane, so that no byte product
has its own carry-propagate adder. The tile was synthesized again, flat, with
the speed script (``build/tile_area/v3`` and ``build/trial_m3_v2``).

.. list-table::
   :header-rows: 1

   * - Level
     - M
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - Unplaced worst slack (ps)
   * - ``mlp_tile``
     - 4
     - 18,234
     - 17,303
     - 1,291
     - 2,347
     - +73
   * - ``mlp_tile``
     - 3
     - 14,365
     - 13,586
     - 1,055
     - 1,840
     - not timed

Two later changes moved the tile's figures a little: the adder tree's
carry-save pair at edge 8 in place of the lane registers (17,810 cells, 1,195
flops, 2,295 um2, +109 ps) and the mode registers on each multiplier's operand
clock gate (17,882 cells, 1,220 flops, 2,317 um2, run ``main2``).

M = 4 is still nearest to the estimate, now 28% under it in logic cells
(M = 3 is 43% under), and the whole block at M = 4 comes to about 165,000
cells, 20% under the 206,000 of the requirements. The estimate is not met
either way, and we keep M = 4.

Placed size of the release build
--------------------------------

The block as placed and routed in the release build (efec4c6,
``runs/clean_build.rst``), counted by ``scripts/utilization.tcl`` without
taps, fill and decaps, against the requirements' estimate of about 206,000
cells. The tile keeps ``MULTIPLIERS_PER_TILE = 4``: four fracturable
24 x 24 multipliers a tile give the required 96 int8 multiply-accumulates
per cycle across eight tiles, and M = 4 stayed the nearest to the estimate
at every count above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Eight tiles
     - Top's own cells
     - Whole block
   * - Synthesis (sign-off's ``synth_cells``)
     - 17,882
     - 143,056
     - 18,831
     - 161,887
   * - Placement (``3_place.odb``)
     - 18,459
     - 147,672
     - 25,709
     - 173,381
   * - Routed, after the ECO (``6_final.odb`` of the ECO run; recovery swaps flavours only)
     - 19,975
     - 159,800
     - 34,494
     - 194,294

The routed block is 5.7% under the estimate (194,294 against 206,000). The top's own cells
grew by 36.5% from synthesis to placement, through the scan stage, the
ports' buffers and the placement repair, which alone put 723 buffers on 671
nets (677 slew misses, against 54 in the build at 0843da3, whose tile views
bounded no input); this
growth was not counted by cause. The tree stage's hold repair added 5,479
buffers more.
