Design review
=============

The plan was reviewed before design work, independently of its writing, by
working concrete cases through it. R1 to R15 are the faults of the first
review. S1 to S4 are the faults of a second review of the fixed plan. Each
fault below was shown with its failing case, and the fix is now in the plan or
the interface specification. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - int8 with both operands unsigned: 0xFF x 0xFF is 65,025, but a 16-bit
       lane read as signed gives -511. All-ones operands fail the same way at
       int16 and int24. A Booth array also puts the +1 digit of unsigned
       0x80 x 0x01 into the next lane and gives -128.
     - serious
     - Products are extended by their operands' signedness. Each multiplier
       is an AND array whose 8 x 8 blocks are enabled by mode, with the bits
       of negative weight inverted and one constant row (Baugh-Wooley form).
       At int8 the three byte products land at one offset and are summed in
       one 49-bit lane, so there is no lane boundary to cross.
     - tb/mlp_tile_tb.sv, runs ``products8`` (every 8 x 8 pair, all four
       signedness pairs) and ``wide`` (16-bit and 24-bit corners, every
       signedness pair). tb/mlp_top_tb.sv, run ``precision`` (corner operands
       in every precision and signedness pair).
   * - R2
     - Passes of four steps with a FIFO entry reserved at each pass's first
       step: an entry is held for about 28 cycles, so two entries give about
       36% of 96 MACs per cycle. A flush also leaked reserved entries until
       the block stopped.
     - serious
     - No reservation. The FIFO's level raises ``fifo_stall``, which joins
       ``stall`` at the port register. Last steps of passes are at least four
       edges apart. Two entries, stall when full.
     - tb/mlp_top_tb.sv, runs ``workload`` (prints the MACs per cycle),
       ``backpressure`` and ``flush`` (a flush at every phase of a pass, each
       followed by a full job). ``result_unit`` asserts that the FIFO is never
       written when full.
   * - R3
     - M = 3: the rule "SRAMs 3p to 3p+2 serve pair p" sends pair 3 to the
       activation SRAMs, and fill bank 4 then writes weights and activations
       at one pointer.
     - serious
     - The weight word is the 3M weight SRAMs concatenated, and tile t takes
       its 24M-bit slice. Activation SRAMs are 12 to 14 and fill banks 6 and
       7 at either size. A half that names no SRAM is dropped.
     - tb/mlp_top_tb.sv, runs ``fill`` and ``random`` at the chosen M. The
       macro placement script of mlp_top (flow/mlp_top/macros.tcl) places
       the SRAMs from the mapping.
   * - R4
     - One write, then ``rst_n`` alone: the ``clk`` copy of the request toggle
       clears while the toggle stays set, so the last write (a START) is
       applied again. ``aresetn`` alone gives the mirror case, a write of
       reset contents.
     - serious
     - While either reset is asserted and in the first ``clk`` cycle after it,
       ``control_regs`` copies the toggle without acting.
     - tb/mlp_top_tb.sv, runs ``core_reset`` and ``axi_reset`` (a write in
       the ``aclk`` cycle before each reset, each reset in mid-traffic, and an
       access in the first cycle after each reset ends).
   * - R5
     - Valid bits, pass markers and the sticky flag behind clock gates take
       no reset value without traffic, so a stray pass marker reaches the
       readout. A write-one-to-clear while idle leaves the flag set, and a
       flush during a stall cannot clear gated valid bits.
     - serious
     - Only data registers are gated. Valid bits, pass markers and sticky
       flags are on the free clock.
     - tb/mlp_top_tb.sv, runs ``config`` (clear while idle) and ``stall``
       (flush during a stall). tb/mlp_tile_tb.sv, runs ``accumulate`` (clear
       while idle) and ``flush`` (flush during a stall). Four-state reset
       simulation of mlp_top (scripts/reset_x_check.sh).
   * - R6
     - ``rst_n`` falls 20 ps before an edge and reaches synchronous-reset
       flops unsynchronized, so an SRAM write register resets in part and
       writes a bad word.
     - serious
     - Each reset passes a two-flop synchronizer of scan flops, and the pins
       reach its first stage only. The fill port closes before the core
       logic is reset.
     - tb/mlp_top_tb.sv, runs ``core_reset`` (a reset during a fill stream,
       then every word read back) and ``fill``.
   * - R7
     - Both activation vectors into every tile: 1,536 flops that never reach
       a result, and about 430 pins on a 39 um edge, more than one layer
       holds.
     - serious
     - The top selects each tile's vector in front of the boundary register,
       so a tile takes one operand. Tile pins use M4 and M6 (346 pins at
       M = 4).
     - tb/mlp_top_tb.sv, runs ``config`` and ``precision`` (tiles on
       different vectors in one job). Floorplan check of mlp_tile
       (scripts/check_floorplan.tcl: pin sides and layers).
   * - R8
     - A stall built from recirculating muxes on stages without clock gates
       needs about 1,400 muxes per tile (11,000 cells in all) and a stall net
       of 1,400 loads per tile.
     - minor
     - Every stage's data registers sit behind clock gates enabled by valid
       and the absence of a freeze.
     - Size record of the first synthesis (runs/synthesis_size.rst) and the
       placed timing of each level, which includes the stall path.
   * - R9
     - A registered ``scan_en`` at the tile boundary becomes a scan flop fed
       from itself, so shift fails.
     - minor
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered
       at the tile boundary.
     - Scan shift simulation (``scripts/scan_shift_check.py``): SCAN PASS on
       the tile's 2 chains and the top's 17 chains (runs ``tile-main4`` and
       ``top-final``).
   * - R10
     - A readout held by a stall is written into the FIFO on every frozen
       cycle.
     - minor
     - The FIFO is written only when the readout is valid and the pipeline is
       not frozen.
     - tb/mlp_top_tb.sv, runs ``backpressure`` (stalls during the readout
       under backpressure) and ``stall`` (a stall pulse at every phase of a
       pass and of the drain).
   * - R11
     - A core reset between beats leaves a consumer that counts to
       ``result_last`` misframed.
     - minor
     - A core reset cuts the packet, and the consumer restarts its framing
       with ``rst_n``. The interface specification says so.
     - tb/mlp_top_tb.sv, run ``core_reset`` (a reset between the beats of a
       packet).
   * - R12
     - The 64-bit bias written as two registers during a job: a pass that
       starts between the two writes loads a torn value.
     - minor
     - The bias takes effect whole on the write of its high half, and bias
       writes while busy are refused with SLVERR.
     - tb/mlp_top_tb.sv, run ``axi_errors`` (bias staging and commit, and
       bias writes while busy refused).
   * - R13
     - A fill beat rewrites whole 64-bit words shared by two operands, and a
       stall can move a read past a fill of the same word.
     - minor
     - The interface specification says that a beat carries the neighbouring
       bits, and gives the outcome of a fill against a read of the same word
       from the edges of the write and the read.
     - tb/mlp_top_tb.sv, run ``fill`` (a fill of the word swept around every
       read of a pass, same edge included).
   * - R14
     - The SRAM Liberty already gives about 3 to 6 mW at 1.125 GHz from its
       clock pins, and sign-off adds the requirement's 2 mW on top.
     - minor
     - Both SRAM clocks are gated by their enables. The drop limits are
       judged with the Liberty power plus 2 mW, above the requirement's
       assumption.
     - IR check of mlp_tile and of mlp_top, and the sum of the two levels'
       drops (scripts/ir_sum.py).
   * - R15
     - The top's logic was estimated at 1,800 um2, while its registers alone
       come to about 2,000 um2 before logic and the hold cells at the SRAM
       pins.
     - minor
     - The top's logic is recounted from its registers (about 3,000 um2) and
       the outline recomputed.
     - Size record of the first synthesis (runs/synthesis_size.rst).
   * - S1
     - The top's static IR analysis counted the top's cells and SRAMs only.
       The eight tiles draw their current through the top's mesh, so the
       top's drop would be judged too low.
     - minor
     - The sign-off command counts every copy of a hardened block with the
       power of that block's own run, which for the tile is the tile bench's
       workload. ``scripts/current_sum.py`` checks that the top's total
       equals the top's own cells, the fifteen SRAMs and eight times the
       tile's power.
     - IR check of mlp_tile and mlp_top, ``scripts/current_sum.py`` and
       ``scripts/ir_sum.py``.
   * - S2
     - Configuration for the next job, written while the last passes of a job
       are still in the pipeline, changes the precision, shift or bias under
       results that are not yet read out.
     - serious
     - ``BUSY`` lasts until the last readout is in the result FIFO or the
       pipeline is flushed. Job and tile configuration writes while busy get
       SLVERR and change nothing.
     - tb/mlp_top_tb.sv, runs ``axi_errors``, ``random`` and
       ``backpressure`` (a MODE write while the last pass waits behind
       ``result_ready`` is refused, and the pass keeps its own shift).
   * - S3
     - The AXI4-Lite slave accepts a write in the cycles in which the core
       reset begins. The core reset drops the write, yet the slave answers
       OKAY.
     - serious
     - ``core_ready``, a ``clk`` flop, falls on the first edge of the early
       reset, and the core logic is reset three edges later, so a handshake
       decided on the ``aclk`` edge before ``core_ready`` falls still
       completes before the first edge of the core reset. Every request
       applied from the first edge of the early reset to the first cycle
       after the core reset is answered SLVERR and changes nothing.
     - tb/mlp_top_tb.sv, run ``core_reset`` (a write at twelve offsets around
       the reset pin, and an access in the first cycle after the reset).
   * - S4
     - Hold on paths between ``clk`` and ``aclk`` relied on the skew between
       the two clock pins, which nothing specified. An ``aclk`` edge that
       arrives late by more than the hold margin breaks the
       ``control_regs`` to ``axi_slave`` paths.
     - serious
     - A maximum skew of 20 ps at the pins is specified in the interface
       specification and the integration notes, and the constraints add it
       to the setup and hold uncertainty between the two clocks.
     - Constraints of mlp_top (constraints/mlp_top.sdc) and its placed
       timing.


Review of the later changes
---------------------------

The multiplier rework, the delayed core reset with its port window, the
two-packet result FIFO and the centre copy of the stall and flush line were
reviewed in the same way. We worked these cases against the RTL in
simulation, and none of them failed:

- every mode and signedness pair of one multiplier, with corner operands
  (0, all ones, 0x80 and 0x7F patterns) and random ones, against exact
  products, the constant row included
- passes of 1, 2, 3, 4 and 9 steps with ``result_ready`` held low for long
  stretches, random, one cycle in five and in bursts, with and without random
  stall pulses, compared packet by packet with the same job at full rate
- 64 passes of four steps with ``result_ready`` high, which ran at 96 MACs per
  cycle with no freeze
- ``flush`` with ``stall`` on the same edge at 80 offsets under
  backpressure, each followed by a full job
- ``rst_n`` pulses of one, two and three cycles at eight phases of ``aclk``
  with AXI4-Lite writes, fill beats and a result stream in flight, where no
  transfer was taken under the core reset and every accepted write and fill
  beat was answered or written

R16 and R17 are the faults that were found. Both are fixed, R16 in the specification and R17 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - A one- or two-cycle ``rst_n`` pulse while a packet is being sent. The
       beat at edge F+2 is taken after ``rst_n`` is high again (E = F+1 or
       F+2), so a consumer that restarts its framing with ``rst_n`` counts
       this tail of the cut packet as beat 0 of a new one and is misframed
       from then on. This happened at all eight phases for both widths, and
       never for a three-cycle pulse.
     - minor
     - Fixed in the specification. The interface specification (section
       "Resets") and the integration notes give ``rst_n`` a minimum low time
       of four ``clk`` cycles (three for the synchronizer and the port close,
       one for the sampling uncertainty in silicon) and say that beats taken
       while ``rst_n`` is low belong to the cut packet.
     - ``tb/mlp_top_tb.sv``, runs ``test=core_reset`` (pulses longer than
       the minimum) and ``test=reset_pulse`` (pulses of exactly four cycles
       during a job, with fill and result traffic, cutting packets after 0
       to 3 beats).
   * - R17
     - The lane register only copies the registered product
       (``lane <= total_q`` in ``fracturable_multiplier``). The adder tree
       would read the same bits from ``total_q`` over the same logic, so the
       stage adds 196 flops and four clock gates per tile (1,568 flops in
       the block) and one cycle of latency that no path needs.
     - minor
     - Fixed. The lane register is gone. The adder tree now registers the
       3:2 reduction of the lanes as a carry-save pair at edge 8 and makes
       the final add at edge 9, so the latency is unchanged. The tile went
       from 1,291 to 1,195 flops and from 18,234 to 17,810 cells at first
       synthesis, and its worst unplaced slack from +73 to +109 ps.
     - ``tb/mlp_tile_tb.sv``, all runs, and the size record
       (``runs/synthesis_size.rst``).


Review of the closure changes
-----------------------------

Two later changes were reviewed in the same way, by one reviewer who had no
part in them and got only the requirements, the plan and the interface
specification. The result FIFO is now written on tile 4's readout marker
alone, and each tile takes the job settings from a copy register beside it.
The reviewer worked resets of each domain alone, flush and stall at every
phase of a readout, a job started right after a settings write, refused
settings writes, a bias write during a job, the FIFO depth and the ways in
which tile 4's marker could differ from another tile's. None of these failed.
The faults found are all minor and concern the documents and the checks.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R18
     - The tile's output budget was given twice, as 450 ps in the plan and
       350 ps in the interface specification. The new write path from tile
       4's ``result_valid`` depends on it.
     - minor
     - Fixed in the interface specification, which now gives 450 ps as the
       tile's constraints do.
     - constraints/mlp_tile.sdc, read against both documents
   * - R19
     - The documents said that every tile output is captured by a top
       register. Only tile 4's ``result_valid`` is now used, and the lockstep
       assertion in ``result_unit`` exists in RTL simulation only.
     - minor
     - Fixed in the interface specification. Netlist simulation relies on the
       bench's packet compare, which sees a tile out of step as a wrong
       packet.
     - tb/mlp_top_tb.sv, every run, on the RTL and on the netlist (gate
       simulation)
   * - R20
     - The end of ``BUSY`` after a normal job was not specified. If it
       followed the address generator, a settings write could land while the
       last packet is frozen in the tiles and change its shift.
     - minor
     - None needed in the RTL. ``BUSY`` counts the passes in flight and falls
       on the edge after the FIFO write of the job's last packet. The
       interface specification now gives that edge.
     - tb/mlp_top_tb.sv, run ``backpressure`` (writes refused while busy)
   * - R21
     - ``bias`` and ``overflow_clear`` still run from ``control_regs`` to
       every tile, and each tile's ``overflow`` back to it, on the same port
       budgets as the settings that missed by 9.3 ps.
     - minor
     - Left as they are until flat timing of the rebuilt top reads them. A
       miss there gets a copy register beside each tile. Flat timing of the
       top in ``make signoff`` at 8de1d96 lists none of these paths among
       the 20 worst ``clk`` paths at SS, the last at +11.8 ps, so no copy
       register is needed.
     - flat timing (``scripts/flat_timing.sh``)
   * - R22
     - The lockstep assertion cannot fire under legal stimulus, so it has
       not been seen to fail.
     - minor
     - A planted fault (``tests/faults/tile_out_of_step.patch``) loses
       tile 0's readout marker on its way to the result unit. The
       assertion then fails every bench run.
     - ``signoff run --only faults`` at the top, bench fails on the fault
   * - R23
     - Flat timing of both levels' sign-off netlists at SS missed setup by
       up to 44.0 ps on the paths from the ``scan_in`` ports into tiles 0
       to 3 (``make signoff`` at 5166ca0), while each level passed its own
       sign-off. The tile's views assumed an ideal transition at every data
       input, and the scan nets reached the tiles with up to 97 ps; the
       tile budgeted ``scan_in`` like an input driven from beside it
       (350 ps outside), while the top's port budget (355.6 ps) and its
       route of about 230 ps came before the pin.
     - serious
     - The tile's views bound each data input to 40, 30 and 25 ps at SS, TT
       and FF, with setup arcs written at the bound and hold arcs at an
       ideal transition, so the top's repair and sign-off hold the top to
       it; the tile leaves the top 600 ps up to its ``scan_in`` pins
       (``runs/release_pass.rst``).
     - flat timing (``scripts/flat_timing.sh``) in ``make signoff`` at
       453cc48, the release build, open: FF and the shift mode pass, and
       three functional paths from tile 4's band of operand registers into
       tile 7 miss at SS by up to 5.7 ps (TNS -12.9 ps), which the top's
       sign-off passes through the tile's views. At 66fed31 the scan-in
       paths passed (+2.1 ps, were -44.0 ps) and one of these paths missed
       by 1.8 ps where sign-off met it by 16.0 ps: by computation the
       view's setup arcs lack the early derate of the tile's capture clock
       (about 10 ps) and take the tile's ``clk`` at 38.7 ps of transition
       where the tile trunk gives 16.9 to 24.4 ps (5.2 ps, trial
       ``tile-clkT``; ``runs/clean_build.rst``)
   * - R24
     - The top's ``clk`` view at FF gave an insertion 8.6 ps from the
       registers' mean, since the top's tree was balanced at SS alone: RVT
       gates and delay buffers on the gated branches scaled from SS to FF
       unlike the LVT trunk (0.49 against 0.62 of their SS time), and the
       ECO sized three result gates up after the balance, which took their
       registers 46 ps early.
     - minor
     - Every clock cell of the top is LVT, and gates are sized for slew
       before the balance (``runs/release_pass.rst``). On the placement of
       the build at 0843da3 the tree stage's spread fell from 49.8 to
       21.6 ps at SS and from 78.7 to 36.2 ps at FF (trial ``top-ctsA``).
     - ``scripts/read_views.sh`` in ``make signoff`` at 453cc48, the
       release build, as at 66fed31, open: the
       ``clk`` insertion of the top's views stands +18.6, +13.8 and
       +9.3 ps from sign-off's register mean at SS, TT and FF; the longest
       clock tree paths come from a few late registers (up to 483 ps at SS
       with derates, against a register mean of 393 ps in sign-off), each
       behind a BUFx4 that the ECO's clock stage adds at a register group
       far from its leaf (37 to 51 ps, unbalanced)
       (``runs/clean_build.rst``)
