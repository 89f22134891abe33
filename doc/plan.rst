Kedah-MLP plan
==============

Kedah-MLP is the machine-learning block of the FPGA. It reads weights and
activations from fifteen two-port SRAMs, multiplies them in eight identical
multiplier tiles (``mlp_tile``) and accumulates one dot product per tile per
cycle into a 64-bit accumulator. The top level (``mlp_top``) holds the SRAMs,
the address generators, the fill and result streams, the AXI4-Lite slave and
the control logic. The tile is hardened once and placed eight times. We build
in ASAP7 and close at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV, and
check hold at FF as well.

What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``). A figure followed by "(est.)" is an
estimate that the first synthesis, placement or power run will replace.


Units and data flow
-------------------

The sizing parameter is ``MULTIPLIERS_PER_TILE`` (M) in ``mlp_pkg``. We plan
M = 4, and M = 3 is allowed after trial synthesis. Every unit works at both
sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Rule
     - At M = 4
   * - Weight SRAMs (numbered 0 to 3M-1)
     - 3M
     - 12
   * - Activation SRAMs (numbered 12 to 14)
     - 3
     - 3
   * - Operand bits per tile (weight and activation each)
     - 24M
     - 96
   * - int8 MACs per tile per cycle
     - 3M
     - 12
   * - int8 MACs per cycle, whole block
     - 24M
     - 96
   * - int16 or int24 MACs per cycle, whole block
     - 8M
     - 32

The weight word is the concatenation of the weight SRAMs, SRAM 0 in the low
bits, and tile t takes bits 24M(t+1)-1 to 24Mt. At M = 4 the SRAMs 3p to 3p+2
serve tile pair p (tiles 2p and 2p+1). At M = 3 the word is 576 bits and SRAMs
2, 4 and 6 each serve two neighbouring pairs. The activation word is 192 bits
from SRAMs 12, 13 and 14. Vector 0 is bits 95:0 and vector 1 is bits 191:96,
and a tile uses bits 24M-1:0 of its vector. Both vectors run along the column,
and the top selects one per tile (``VECTOR_SELECT``) in front of the tile
boundary register, so each tile receives a single 24M-bit activation operand.

Top units:

- ``axi_slave`` (``aclk``) runs the AXI4-Lite protocol, one transaction at a
  time, and hands each request to the core as held registers and a request
  toggle.
- ``control_regs`` (``clk``) holds the job registers, status, tile
  configuration and fill pointers, and answers each request exactly once.
- ``address_generator`` runs one three-level loop counter and two address
  generators (weights and activations), each with a 7-bit base and three 7-bit
  strides modulo 128. It marks the first and last step of every pass and
  keeps ``busy``.
- ``sram_bank`` wraps one ``fakeregfile_128x64`` with clock gates on both
  clocks.
- ``fill_unit`` writes fill beats through a port register and one repeater
  register per SRAM group.
- ``operand_pipe`` holds the address repeaters, the SRAM output registers,
  the activation vector select and the per-tile boundary registers.
- ``control_pipe`` carries ``stall``, ``flush`` and the tile reset to every
  stage with a fixed delay, through a port register, one band register per
  tile pair and a centre register.
- ``result_unit`` holds the result FIFO of two packets and sends each packet
  as four beats.

Tile units:

- ``operand_regs`` takes the weight and activation operands, the valid bit and
  the pass markers at the tile boundary.
- ``fracturable_multiplier`` (M of them) forms the products of one operand
  field in three stages.
- ``adder_tree`` sums the products of all multipliers into one step value.
- ``accumulator`` adds the step value to the accumulator or to the pass base
  and keeps the sticky overflow flag.
- ``readout`` applies the rounding shift in two stages and drives the tile's
  ``result``.

Every tile input except ``clk``, ``scan_en`` and ``scan_in`` is captured by a
boundary register in the tile, and every tile output comes straight from a
tile register. In the top, every tile input is driven by a top register and
every tile output is captured by a top register, so no combinational path
crosses the tile boundary.

The global-buffer-to-array boundary is registered on both sides, at the top's
per-tile boundary register and at the tile input register. This follows the
note on an I/O register between the global buffer and the array in the Onyx
slides (section "Hardware Improvements"). The operands reach every tile with
the same latency, the property that the Zircon paper (section II,
"Heterogeneous SoC Architecture") obtains for its array's access to the global
buffer.


Pipeline and latency
--------------------

A cycle number below is the clock edge at which the register loads, counted
from the edge that loads the read address.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Edge
     - Register
   * - 0
     - Address register in ``address_generator`` (the read address), with
       valid, ``pass_first`` and ``pass_last``
   * - 1
     - Address repeater registers beside each SRAM group, markers alongside
   * - 2
     - SRAM read (the macro captures the address)
   * - 3
     - SRAM output registers beside each SRAM group
   * - 4
     - Per-tile boundary registers in the top, activation vector select in
       front
   * - 5
     - Tile input registers
   * - 6
     - Carry-save pair of each multiplier
   * - 7
     - Product of each multiplier, after its prefix adder
   * - 8
     - Carry-save pair of the adder tree (3:2 reduction of the lanes)
   * - 9
     - Step value after the adder tree's final add
   * - 10
     - Accumulator
   * - 11
     - Readout stage 1 (shifted value and rounding decision)
   * - 12
     - Readout register (tile ``result`` and ``result_valid``)
   * - 13
     - Result FIFO write in the top
   * - 14
     - Beat 0 in the result output register, if the FIFO was empty

The read address reaches the accumulator in 10 cycles against the limit of 12.
The two spare cycles are kept for repeater stages if placement shows a long
wire. The accumulate loop is one cycle: the accumulator register feeds its own
64-bit adder through the base select (``pass_first``), and nothing else is in
that loop.

The pass markers travel with the operands, so clear, load and readout need no
bubble. A pass is one full run of loop levels 0 to ``ACC_LEVEL``. The
generator issues the last step of a pass no sooner than the fourth moving edge
after the last step of the previous pass and inserts idle cycles in front of
it when a pass has fewer than four steps. Passes of four steps or more
therefore run with one step per cycle, and the block gives 24M int8 MACs per
cycle (96 at M = 4, 72 at M = 3) while ``stall`` is low and ``result_ready``
is high.


Arithmetic
----------

Results are bit-exact against the reference model. For multiplier m of a
tile, the operands are w = ``weight[24m+23:24m]`` and a =
``activation[24m+23:24m]``. An operand field is read as two's complement when
its signed bit (``WEIGHT_SIGNED`` or ``ACTIVATION_SIGNED``) is set and as
unsigned otherwise.

- Precision 0 (int8): three products w[8j+7:8j] x a[8j+7:8j] for j = 0, 1, 2.
- Precision 1 (int16): one product w[15:0] x a[15:0].
- Precision 2 (int24): one product w[23:0] x a[23:0].

Every product is the exact integer. It is extended by its operands'
signedness, so a product of two unsigned operands is zero-extended and the
lanes are 17, 33 and 49 bits wide. The step value is the exact sum of all
products of the tile's M multipliers and fits in 51 signed bits.

The accumulator is 64 bits. On a step with ``pass_first`` it takes base +
step, where the base is the tile's bias when ``BIAS_ENABLE`` is set and 0
otherwise. On any other step it takes acc + step. The sum wraps modulo 2^64.
A signed overflow of that addition (both addends of one sign and the sum of
the other) sets the tile's sticky overflow flag. Only a core reset or a
write-one-to-clear of its ``STATUS`` bit clears the flag, and when a set and a
clear reach the flag on the same edge it ends set.

After the ``pass_last`` step the readout is acc shifted right arithmetically
by ``SHIFT`` (0 to 63) and rounded half to even. With q = floor(acc / 2^s) and
r = acc - q 2^s, the result is q + 1 when r > 2^(s-1), q + (q mod 2) when
r = 2^(s-1), and q otherwise. A shift of 0 gives acc. The result is a signed
64-bit value and cannot overflow.

Each fracturable multiplier is one 24 x 24 AND array of weight bits by
activation bits, split into nine 8 x 8 blocks. Block (b, c) takes weight byte
b and array column byte c, and the mode enables the blocks that its products
need:

- int24: all nine blocks.
- int16: the four blocks with b, c < 2.
- int8: the three blocks with b + c = 2, which all sit at bit 16. The
  activation bytes enter the columns in reverse order in this mode, so these
  blocks hold the products of weight byte j and activation byte j for j = 0,
  1 and 2.

The top bit of a signed field (bit 7, 15 or 23, by mode) has negative weight.
An array bit that has exactly one negative factor is inverted, and a 25th row
adds a constant, chosen by mode and signedness, that takes the offsets of the
inversions back out and extends the sign to bit 48 (the Baugh-Wooley form).
Levels of 3:2 compressors reduce the 25 rows to one carry-save pair, which is
registered at edge 6. A prefix adder gives the 49-bit product (the lane) at
edge 7. The adder tree reduces the lanes of all multipliers to a carry-save
pair at edge 8 and adds it at edge 9. At int8 the lane holds the sum of the
three byte products times 2^16, and the adder tree drops the low 16 bits, which are zero, when the
tile is in int8 mode.

No partial product can cross a lane boundary, because there is none inside a
multiplier: at int16 and int24 the lane holds one product, and at int8 the
three products that the step adds anyway are summed in place. The array is
exact modulo 2^49, and every product and every int8 sum fits in 49 signed
bits, so the lane is exact for every mode and signedness.


Stall and flush
---------------

``stall`` and ``flush`` are synchronous, active-high inputs. They are sampled
by the port register at edge n, then by the band registers at n+1, then by
the third register at n+2. There is one band register per tile pair and one
centre register. The third register is the tile's own boundary register, a
copy per band for the top's stages in that band, or a centre copy for the
address generator, the activation SRAMs and the result FIFO. Every stage acts
at edge n+3. The result FIFO's internal stall (``fifo_stall``) is
ORed with the ``stall`` pin in front of the port register, so it takes the
same path. The flush is thus hardened as a broadcast with a fixed delay to
every stage, as the Onyx slides recommend for application broadcast signals
(section "Hardware Improvements").

- Stall: every stage holds its data and valid bit at every edge from n+3 while
  the sampled stall stays high. The SRAM read enable is low, so the SRAM
  output holds, and the address generator holds. A readout held by a freeze is
  written into the FIFO once, on the first edge that moves it.
- Flush: at edge n+3 every valid bit is cleared and the generator goes idle,
  which ends the job, and ``busy`` falls at n+4. Readouts written into the
  FIFO up to edge n+2 are still sent, and a packet being sent completes.
- When both are sampled high, flush wins.
- The fill and result streams never stall.

Data registers sit behind ``clock_gate`` cells enabled by the stage's
incoming valid bit and the absence of a freeze. Valid bits, pass markers and
the sticky flags are on the free clock, so reset, flush and the clear reach
them with no traffic.


Result backpressure and FIFO depth
----------------------------------

The result FIFO holds whole 512-bit packets. It is written when tile 4's
``result_valid`` is high and the pipeline is neither frozen nor flushed at
that edge. The tiles run in lockstep, so tile 4, which sits beside the FIFO,
stands for all eight, and the result unit asserts that their markers agree.
Waiting for every tile put the wire from tile 7 at the south end of the
column on the FIFO's entry gates, the worst path of run ``top-final_eco``
(-5.2 ps at SS in its sign-off, -17.7 ps in flat timing). Its level counts packets written whose last beat has not yet been
loaded into the output register. ``fifo_stall`` is decoded from the level
register with no further register, so a write at edge w is seen by the port
register at w+1 and freezes the pipeline from edge w+4.

The stall level and the depth follow from the constants in ``result_unit``:

- Full rate: with ``result_ready`` high and four-step passes, a packet written
  at edge w loads its last beat at edge w+4, the edge that writes the next
  packet. The level stays at 1, so the stall rises at ``STALL_LEVEL`` = 2 and
  never fires at full rate.
- No loss: a write at edge w that raises the level to 2 freezes the pipeline
  from edge w+4 (``FREEZE_DELAY`` = 3 registers after the level register).
  Writes can land on the edges from w to w+3. Last steps of passes are
  ``PASS_SPACING`` = 4 moving edges apart, so that window holds
  ``LATE_WRITES`` = floor((3 + 4) / 4) = 1 write, the one at w.
- Depth: ``STALL_LEVEL`` - 1 + ``LATE_WRITES`` = 2 packets, so the stall rises
  when the FIFO is full and no write ever finds it full.

If the freeze delay ever reaches the pass spacing, ``LATE_WRITES`` becomes 2
and the depth 3. The FIFO asserts that it is never written when full, and
the workload run measures the throughput.


Resets
------

Each domain has an active-low reset pin that is asynchronous to the block.
ASAP7 has no scan flop with an asynchronous reset, so every reset is
synchronous inside. Each reset pin reaches only the first flop of a two-flop
synchronizer of scan flops.

- ``rst_n`` gives ``core_reset_early`` at the synchronizer output. The core
  logic is reset by ``core_reset``, which is ``core_reset_early`` delayed by
  three more ``clk`` flops. ``fill_ready`` and the result stream are reset by
  either signal, so both ports close on the first edge of the early reset.
  ``control_regs`` drops ``core_ready`` on that edge too, so the AXI4-Lite
  slave raises no ready from the next ``aclk`` edge. A handshake decided on
  an earlier ``aclk`` edge still takes place before the first edge of the core
  reset, and ``control_regs`` refuses it.
- The tiles' ``rst_n`` is taken from ``core_reset_early`` through a port
  register and a band register in ``control_pipe``. With the tile's boundary
  register this is again three edges, so the tiles enter and leave reset on
  exactly the same edges as the top's core logic.
- ``aresetn`` gives ``axi_reset`` through the same synchronizer on ``aclk``
  and resets the AXI4-Lite slave only.

A core reset alone clears the job, the pipeline valid bits and pass state,
the result FIFO and beat counter, the fill pointers, the job and tile
configuration and the sticky overflow flags. It cuts a result packet short.
The ports close first (``fill_ready`` and ``result_valid`` low, AXI4-Lite
accepts no address), so every accepted fill beat is written before the first
edge of the core reset. A request that the slave accepted but that
``control_regs`` had not yet applied is refused with SLVERR and changes
nothing. Data registers (operands, products, accumulator, readout, SRAM output
registers and FIFO storage) have no reset, and SRAM contents are kept.

An AXI4-Lite reset alone clears the slave and drops its outstanding
transaction without a response. A write reaches the core whole or not at all.
Jobs, fills and the result stream go on.

``control_regs`` copies the request toggle into its acknowledge toggle on
every ``clk`` edge. It refuses a request with SLVERR, without acting, from the
first edge of the early reset to the first ``clk`` cycle after the core reset
ends, and while the AXI4-Lite reset or its one-cycle delayed copy is high. Its
window also includes two delayed copies of the early reset, which close the
gap that a one-cycle pulse of ``rst_n`` would leave before ``core_reset``
rises. A reset of one domain alone therefore neither replays nor invents a
request.


Floorplan
---------

Both levels take utilization as the placed area of standard cells, SRAMs and
tiles over the core area. The planned sizes below are the counts of the
synthesized netlists at M = 4 (runs ``tile-main4`` and ``top-final``, table
in ``runs/synthesis_size.rst``). The requirements' estimates were 24,000
cells a tile and 14,000 in the top's own logic. The SRAM macro's LEF size is
8.36 x 33.6 um (281 um2).

Tile:

- 17,882 cells with 2,317 um2 of cell area, so 3,996 um2 of core at 58%.
- The flow sizes the core from the scan netlist, which is a little larger.
  The outline is 124.4 um wide and 36.2 um tall, or 4,503 um2, against the
  specification's 4,550 um2.
- All tile signal pins are on the west edge, facing the spine. At M = 4 there
  are 346 of them (clock and scan included). Pins alternate between M4 and M6.
  The 36.2 um edge offers 251 slots on M4 and 188 on M6, enough for 346 with
  room to spare.
- West edge order, north to south: ``result``, ``result_valid`` and
  ``overflow``, then the configuration inputs, the control inputs
  (``operand_valid``, ``pass_first``, ``pass_last``, ``stall``, ``flush``,
  ``rst_n``), ``clk`` at mid-height, the operands interleaved by multiplier
  field, and the scan pins at the south end.

Top:

- Core area = (40,224 + 2,691) / 0.52 = 82,546 um2, where 40,224 um2 are the
  eight tiles and fifteen SRAMs, and 2,691 um2 are the top's own 18,700
  cells (5,775 flops, mostly SRAM output registers, tile boundary registers,
  the result FIFO and the bias registers).
- At 1:2.5 the outline is 186.9 um wide and 460.9 um tall from the scan
  netlist, or 86,142 um2, against the specification's 87,000 um2.
- A spine about 53 um wide (est.) runs along the west edge. From west to east
  it holds the port registers beside the pins (10 um), a sub-column of SRAMs
  placed MY (8.4 um), a shared channel of about 18 um for the address
  repeaters, write repeaters, SRAM output registers and hold cells, a
  sub-column of SRAMs placed R0 (8.4 um), and the per-tile boundary registers
  with the activation select (8 um). The macro's pins are on its west edge in
  R0, so both sub-columns face the shared channel.
- The eight tiles stand in one column east of the spine, tile 0 at the north,
  with channels of 10 um (the limit is 12). The column is 8 x 36.2 + 7 x 10 =
  360 um tall and is centred on the block, leaving about 50 um at each end.
  Nothing crosses a channel from east to west, since every tile pin faces the
  spine.
- The weight SRAMs of each tile pair are level with that pair. At M = 4 each
  pair's band (89.8 um) holds two of its SRAMs in the west sub-column and one
  in the east. At M = 3 an SRAM that serves two pairs is placed at their
  shared edge. The floorplan script places each weight SRAM level with the
  tile bits it feeds, found from the mapping and not from fixed numbers.
- The three activation SRAMs sit in the east sub-column centred on mid-height
  (100.8 um), level with the channel between tiles 3 and 4, so that their
  broadcast runs at most half the column. The address generator and the
  result FIFO are also at mid-height.
- The AXI4-Lite slave and ``control_regs`` sit at the north end of the spine.
- SRAMs are placed R0 or MY only. Each SRAM's inputs get room for delay cells
  beside its pins, because the macro needs about 50 ps of hold at every corner
  (Liberty of the abstract model, est.).

West-edge pins of the top (376 at M = 4) use the order of the interface
specification. Slots are 0.384 um apart (est.), alternating between M4 and
M6. The AXI4-Lite group (108 slots) starts at the north end and spans about
41 um. The result stream, ``stall``, ``flush``, ``clk``, ``rst_n`` and the
fill stream (268 slots) are centred on mid-height and span about 103 um, which
puts ``clk`` at mid-height. Scan ports are on the south edge.


Clocking
--------

- ``clk`` has a period of 889 ps and ``aclk`` one of 1,778 ps. The fabric's
  divider makes ``aclk`` from the core clock, and its rising edge coincides
  with every second rising edge of ``clk``. The two clocks are synchronous and
  every path between them is timed. There are no asynchronous clocks.
- The clock uncertainty is 27 ps for setup and 8 ps for hold. Between ``clk``
  and ``aclk`` we add the 20 ps maximum skew at the block's pins (interface
  specification), giving 47 ps for setup and 28 ps for hold on inter-clock
  paths.
- ``clk`` enters at mid-height and runs north and south along the shared
  channel. The tiles' ``clk`` pins and the SRAMs' clock gates are taken off
  the clock while the tree builder runs, because it would put them and every
  clock gate on one macro tree (150 ps of skew in the first runs). After the
  tree each gated register group is brought to the same mean arrival with
  delay buffers, and each tile and each SRAM gate gets a buffer of its own,
  tapped from the tree net whose arrival fits. A tile's pin is aimed earlier
  than the top's registers by the tile's insertion delay, the mean of the
  minimum and maximum clock tree paths in its slow view, so that its
  registers are clocked with the top's. An SRAM's clock pin is aimed at the
  registers' mean. Leaves of the free registers' tree that arrive more than
  30 ps away from the mean are tapped again or delayed in the same way.
- ``axi_slave`` takes the request's address, data and strobes when it raises
  its readies, one ``aclk`` edge before it flips the request toggle, and holds
  them until the acknowledge. ``control_regs`` reads them only while a request
  is pending, so the paths from those registers into ``clk`` have three
  ``clk`` periods (multicycle setup 3, hold 2). Assertions in both modules
  check the holding in every bench run.
- ``aclk`` enters with the AXI4-Lite group at the north end. Its tree is small
  (about 150 flops, est.) and is balanced to the ``clk`` tree where the two
  domains meet, at ``axi_slave`` and ``control_regs``.
- The port registers of each interface sit in one band beside their pins, so
  that their clock arrivals stay within the sign-off limit of the mean.
- Clock gates are ICG cells behind the ``clock_gate`` wrapper, one per stage
  and multiplier, with ``scan_en`` on the test enable.
- A gate that drives a register group through a tree of its own is clocked
  about 200 ps ahead of the registers, and its enable loses that time. In the
  routed top of run final (4e9313b) the worst setup path, -30.5 ps at SS, was
  the enable of the fill unit's group gate 2, decoded from ``port_bank``, and
  the other group gates had the next smallest enable slacks of the fill unit
  (+66 and +67 ps). Since then each group gate takes its enable from a
  register of its own (``group_enable``), decoded from the accepted beat one
  cycle ahead, which equals the old decode of ``port_valid`` and
  ``port_bank``. This is the only change to the RTL frozen at 1f7362d.
  The result FIFO's entry gates (+19.6 and +35.3 ps in the same run) take
  their enable from the tile's ``result_valid`` and cannot be decoded ahead.
- In the ``shift`` mode both clocks run at 100 MHz.


Port budgets
------------

The top's ports are constrained by the requirements:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the top
   * - Fill, result, ``stall``, ``flush``
     - ``clk``, 889 ps
     - 355 ps
     - 355 ps
     - 889 - 355 - 27 = 507 ps
   * - AXI4-Lite
     - ``aclk``, 1,778 ps
     - 890 ps
     - 890 ps
     - 1,778 - 890 - 27 = 861 ps

Every top input goes into a flop first and every output comes straight from a
flop, so 507 ps covers one wire and one register at each port.

The tile's budgets are derived from the top. A path into the tile starts at a
top register and ends at a tile boundary register, and a path out of the tile
starts at a tile register and ends at a top register. Both registers are
clocked at the same mean arrival, so one path has 889 - 27 = 862 ps. We give
the tile an input delay of 350 ps and an output delay of 450 ps on 889 ps:

- Top share: 350 ps for the top register's clock-to-output and the wire to
  the tile pin (inputs), or for the wire from the tile pin and the top
  register's setup (outputs). The longest such path runs from
  ``control_regs`` at the north end to tile 7, about 450 um (est.). At about
  45 ps per 100 um of buffered M4 or M5 wire at SS (est., from the kit's RC
  and buffer delay) plus 50 ps of clock-to-output (est.), it needs about
  250 ps, which leaves 100 ps of margin. Tile outputs go to the result FIFO
  and ``STATUS`` at mid-height, up to half the column away, so the top gets
  the larger share on outputs.
- The job settings (``precision``, the signedness bits, ``shift`` and
  ``bias_enable``) were the exception. One register in ``control_regs``
  drove all eight tiles, and flat timing of run ``top-final_eco`` missed
  setup by 9.3 ps from ``precision[1]`` into tile 6. Each tile now takes
  them from a copy register of its own beside it, loaded on every edge.
  The settings hold still while the block is busy and a job's first
  operands reach the tiles many edges after ``START``, so the edge of delay
  changes no result.
- Tile share: 862 - 350 = 512 ps for the wire from the pin to the boundary
  register and its setup, and 862 - 450 = 412 ps for the clock-to-output and
  the wire to the pin.
  The tile's boundary registers sit near its west edge, and we expect about
  150 ps (est.), leaving room for the tile's clock tree, which is known only
  after the tile's own clock tree synthesis.
- The minimum input and output delays of the tile are 0 ps, so the tile
  fixes its own hold at the boundary against the earliest arrival.

The sign-off command does not check that the levels' budgets match. The
project's flat timing script times the top with the tiles' netlists and
parasitics and closes the question.


Power
-----

- The tile uses M1 to M6. Its grid has M1 and M2 rails with straps on M5 and
  M6, and its supply pins are on M6.
- The top routes signals up to M7. Its grid has straps on M5 to M7 and a mesh
  on M8 and M9, and its supply pins are on M9. The M7 straps run over the tiles
  and join their M6 pins. The SRAMs' M4 supply stripes are joined by M5 straps
  over each macro.
- The static drop of 3% per rail is shared as 1% inside the tile and 2% in the
  top, since the drops of the two levels add.
- The top's analysis adds 2 mW for each SRAM to the power that the macro's
  Liberty already gives, so the SRAMs are counted above the requirement's
  assumption.
- The top's analysis must also count the current of the eight tiles. The
  sign-off command adds each hardened block's own run's power to each of its
  copies by default, and we rely on that. We then check that the total
  current in the top's report matches the sum of the top's own power, the
  SRAMs and the eight tiles.
- The tile's own run takes its power from the top's workload run, with the
  tile tested where it stands in the top's bench. The tile's own testbench runs
  beside it as an extra bench. A tile bench run alone would give the activity
  of a directed test and understate the tiles' current.
- The power figures at both levels rest partly on the abstract SRAM model and
  are estimates until the macro has a characterized view.


Scan
----

- Full scan with ``SDFHx1`` flops. They have only a QN output, so every chain
  inverts, and the scan shift simulation accounts for that.
- Chains are inserted and stitched by the project's own script after synthesis
  and never mix clocks.
- The tile has 2 chains of about 900 flops each (est.). Its ``scan_en``,
  ``scan_in`` and ``scan_out`` are not registered at the boundary.
- The top has 17 chains. Chain c (0 to 15) runs through tile c/2, chain c mod
  2, and continues through about 330 of the top's own ``clk`` flops (est.), so
  a chain is about 1,230 flops long (est.) and loads in about 12.3 us at
  100 MHz. Chain 16 holds the ``aclk`` flops.
- Scan ports are on the south edge. During shift, ``rst_n`` and ``aresetn``
  are held high.


Threshold voltage plan
----------------------

We close timing first with LVT and SLVT cells, keeping SLVT under its cap.
Then we recover leakage at each level, tile and top separately, by moving cells
with slack to RVT until SLVT is at most 32% and RVT at least 30% of the cells.
Setup and hold must still hold in every mode and corner after recovery. We
record the mix, WNS and TNS before and after recovery at both levels.


References
----------

- Onyx: A 12nm SoC with a Coarse-Grained Reconfigurable Array Accelerating
  Dense and Sparse Applications (slides), section "Hardware Improvements".
- Zircon: A 16nm Heterogeneous CGRA SoC for Accelerating Dense and Sparse ML
  (paper), section II, "Heterogeneous SoC Architecture".
