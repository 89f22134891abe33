Kedah-MLP interface
===================

The block has two clocks and two resets. Every functional port of ``mlp_top``
is on the west long edge and the scan ports are on the south edge. The fabric
fills the SRAMs through the fill stream, configures and starts a job through
AXI4-Lite, and takes one packet per pass from the result stream. ``stall`` and
``flush`` reach every pipeline stage with a fixed delay.

Clock edges below are counted in ``clk`` edges. An ``aclk`` edge is also a
``clk`` edge, since every second rising edge of ``clk`` coincides with one of
``aclk``. The figures are those of the RTL and hold exactly in simulation.


Clocks and skew
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 889 ps
     - Core clock. Fill, result, ``stall`` and ``flush`` are synchronous to it.
   * - ``aclk``
     - 1,778 ps
     - Divided from the core clock by the fabric. Its rising edge coincides
       with every second rising edge of ``clk``. AXI4-Lite is synchronous to
       it.

The two clocks are synchronous and every path between them is timed. At the
block's pins a rising edge of ``aclk`` must arrive within 20 ps of the
coinciding rising edge of ``clk``, in either direction. The constraints add
this 20 ps to the setup and hold uncertainty of every path between the two
clocks. In the ``shift`` mode both clocks run at 100 MHz.


Ports of mlp_top
----------------

Every output is driven straight from a flop. Every input goes into a flop
first, except ``clk``, ``aclk``, ``scan_en`` and ``scan_in``. ``rst_n`` and
``aresetn`` reach only the first stage of their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous to the block
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock
   * - ``aresetn``
     - in
     - 1
     -
     - AXI4-Lite reset, active low, asynchronous to the block
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     - Write address (byte address)
   * - ``s_axi_awvalid``
     - in
     - 1
     - aclk
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - aclk
     - Write address ready, raised together with ``s_axi_wready``
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - Write strobes, must be all ones
   * - ``s_axi_wvalid``
     - in
     - 1
     - aclk
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - aclk
     - Write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - Write response, 00 OKAY or 10 SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - aclk
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - aclk
     - Write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     - Read address (byte address)
   * - ``s_axi_arvalid``
     - in
     - 1
     - aclk
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - aclk
     - Read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - Read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - Read response, 00 OKAY or 10 SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - aclk
     - Read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - aclk
     - Read data ready
   * - ``result_valid``
     - out
     - 1
     - clk
     - A result beat is presented
   * - ``result_ready``
     - in
     - 1
     - clk
     - The consumer takes the beat
   * - ``result_data``
     - out
     - 128
     - clk
     - Result beat
   * - ``result_last``
     - out
     - 1
     - clk
     - High on beat 3, the last of a packet
   * - ``stall``
     - in
     - 1
     - clk
     - Freeze the pipeline, active high
   * - ``flush``
     - in
     - 1
     - clk
     - Clear the pipeline and end the job, active high
   * - ``fill_valid``
     - in
     - 1
     - clk
     - A fill beat is presented
   * - ``fill_ready``
     - out
     - 1
     - clk
     - The block takes the beat
   * - ``fill_data``
     - in
     - 128
     - clk
     - Fill beat
   * - ``fill_bank``
     - in
     - 3
     - clk
     - Fill bank select
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs, chains 0 to 15 on ``clk`` and 16 on ``aclk``
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs

AXI4-Lite has no PROT signals. Streams use the usual valid and ready rule: a
transfer happens on a ``clk`` edge at which both are high, and a presented
beat holds its data until it is taken.


West-edge pin order
-------------------

Slots are numbered from the north end of the west edge. A bus runs from its
highest bit in the north to bit 0 in the south. The pin placement script
follows this table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Slots
     - Pins, north to south
     - Group
   * - 1, 2
     - ``aclk``, ``aresetn``
     - AXI4-Lite
   * - 3, 4
     - ``s_axi_awvalid``, ``s_axi_awready``
     - AXI4-Lite write address
   * - 5 to 16
     - ``s_axi_awaddr[11]`` to ``s_axi_awaddr[0]``
     - AXI4-Lite write address
   * - 17, 18
     - ``s_axi_wvalid``, ``s_axi_wready``
     - AXI4-Lite write data
   * - 19 to 22
     - ``s_axi_wstrb[3]`` to ``s_axi_wstrb[0]``
     - AXI4-Lite write data
   * - 23 to 54
     - ``s_axi_wdata[31]`` to ``s_axi_wdata[0]``
     - AXI4-Lite write data
   * - 55, 56
     - ``s_axi_bvalid``, ``s_axi_bready``
     - AXI4-Lite write response
   * - 57, 58
     - ``s_axi_bresp[1]``, ``s_axi_bresp[0]``
     - AXI4-Lite write response
   * - 59, 60
     - ``s_axi_arvalid``, ``s_axi_arready``
     - AXI4-Lite read address
   * - 61 to 72
     - ``s_axi_araddr[11]`` to ``s_axi_araddr[0]``
     - AXI4-Lite read address
   * - 73, 74
     - ``s_axi_rvalid``, ``s_axi_rready``
     - AXI4-Lite read data
   * - 75, 76
     - ``s_axi_rresp[1]``, ``s_axi_rresp[0]``
     - AXI4-Lite read data
   * - 77 to 108
     - ``s_axi_rdata[31]`` to ``s_axi_rdata[0]``
     - AXI4-Lite read data
   * - 109, 110, 111
     - ``result_valid``, ``result_ready``, ``result_last``
     - Result stream
   * - 112 to 239
     - ``result_data[127]`` to ``result_data[0]``
     - Result stream
   * - 240, 241
     - ``stall``, ``flush``
     - Control
   * - 242, 243
     - ``clk``, ``rst_n``
     - Clock and reset
   * - 244, 245
     - ``fill_valid``, ``fill_ready``
     - Fill stream
   * - 246 to 248
     - ``fill_bank[2]`` to ``fill_bank[0]``
     - Fill stream
   * - 249 to 376
     - ``fill_data[127]`` to ``fill_data[0]``
     - Fill stream

The south edge carries, from west to east, ``scan_en``, ``scan_in[0]`` to
``scan_in[16]`` and ``scan_out[0]`` to ``scan_out[16]``.


Ports of mlp_tile
-----------------

The tile is a hard macro with every signal pin on its west edge. Every input
except ``clk``, ``scan_en`` and ``scan_in`` is captured by a boundary register,
and every output comes straight from a tile register. In ``mlp_top`` every
tile input is driven by a top register and every output that the top uses is
captured by one. The top uses ``result_valid`` of tile 4 alone, since the
tiles run in lockstep, and leaves the other seven open. Budgets at the tile
pins are 350 ps of input delay and 450 ps of output delay on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's early core reset through
       two top registers, so that with the tile's boundary register the tile
       is reset on the same edges as the top's core logic
   * - ``stall``
     - in
     - 1
     - Stall, already delayed by two registers in the top
   * - ``flush``
     - in
     - 1
     - Flush, already delayed by two registers in the top
   * - ``operand_valid``
     - in
     - 1
     - The operands carry a step
   * - ``pass_first``
     - in
     - 1
     - First step of a pass, the accumulator takes the base
   * - ``pass_last``
     - in
     - 1
     - Last step of a pass, read out after its accumulate
   * - ``weight``
     - in
     - 24M
     - Weight operand, multiplier m at bits 24m+23:24m
   * - ``activation``
     - in
     - 24M
     - Activation operand, the tile's selected vector
   * - ``precision``
     - in
     - 2
     - 0 int8, 1 int16, 2 int24 (3 never arrives)
   * - ``weight_signed``
     - in
     - 1
     - Weight fields are two's complement
   * - ``activation_signed``
     - in
     - 1
     - Activation fields are two's complement
   * - ``shift``
     - in
     - 6
     - Readout shift, 0 to 63
   * - ``bias_enable``
     - in
     - 1
     - The pass base is the bias
   * - ``bias``
     - in
     - 64
     - The tile's committed bias
   * - ``overflow_clear``
     - in
     - 1
     - One-cycle pulse that clears the sticky overflow flag
   * - ``result``
     - out
     - 64
     - Readout register
   * - ``result_valid``
     - out
     - 1
     - The readout register holds a new readout
   * - ``overflow``
     - out
     - 1
     - Sticky overflow flag
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable, not registered
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs, not registered
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs

The configuration inputs (``precision`` to ``bias``) hold still from a job's
START until its last readout has been written, because the registers behind
them refuse writes while the block is busy. The tile loads ``precision`` and
the signedness bits into each multiplier's operand registers with every
operand it takes, so they must be valid whenever ``operand_valid`` is.


Jobs
----

A job is one run of the three-level loop. Software fills the SRAMs, writes the
job registers, checks that ``BUSY`` is 0 and writes 1 to ``START``.

- Loop level k runs ``COUNTk`` + 1 iterations, level 0 innermost. A step reads
  every weight SRAM at address (``WEIGHT_BASE`` + i0 ``STRIDE0`` + i1
  ``STRIDE1`` + i2 ``STRIDE2``) mod 128 and every activation SRAM at the same
  expression with the activation base and strides.
- ``ACC_LEVEL`` L sets the pass. A pass is one full run of levels 0 to L, so a
  job has (``COUNT1`` + 1)(``COUNT2`` + 1) passes at L = 0, ``COUNT2`` + 1 at
  L = 1 and one at L = 2.
- Each pass gives one packet, in the order of the passes.
- The read address of the first step is registered on the third ``clk`` edge
  after the ``START`` handshake (edge X+3 in the timing table below), or on the
  first later edge that is not frozen. Each later step follows on the next
  moving edge (an edge at which the pipeline is not frozen). An edge at which
  a stall acts is not a moving edge, even while the block is idle or a flush
  acts on the same edge. The last step of a pass, however, is registered no
  sooner than the fourth moving edge after the last step of the previous
  pass, of this job or of the one before.
- The arithmetic is that of the plan (section "Arithmetic").

Tile t takes bits 24M(t+1)-1:24Mt of the weight word (the weight SRAMs
concatenated, SRAM 0 in the low bits). The activation word is SRAM 12 in bits
63:0, SRAM 13 in bits 127:64 and SRAM 14 in bits 191:128. Tile t takes vector
0 (bits 95:0) or, when ``VECTOR_SELECT`` bit t is set, vector 1 (bits
191:96), and uses bits 24M-1:0 of it.


Fill stream
-----------

A beat is taken on a ``clk`` edge at which ``fill_valid`` and ``fill_ready``
are both high. Out of reset ``fill_ready`` stays high, one beat per cycle.
Bank b writes ``fill_data[63:0]`` to SRAM 2b and ``fill_data[127:64]`` to SRAM
2b+1 at the bank's 7-bit write pointer. Banks 6 and 7 name the activation
SRAMs. A half that names no SRAM is dropped.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 22

   * - Bank
     - Low half, M = 4
     - High half, M = 4
     - Low half, M = 3
     - High half, M = 3
   * - 0 to 3
     - SRAM 2b
     - SRAM 2b+1
     - SRAM 2b
     - SRAM 2b+1
   * - 4
     - SRAM 8
     - SRAM 9
     - SRAM 8
     - dropped
   * - 5
     - SRAM 10
     - SRAM 11
     - dropped
     - dropped
   * - 6
     - SRAM 12
     - SRAM 13
     - SRAM 12
     - SRAM 13
   * - 7
     - SRAM 14
     - dropped
     - SRAM 14
     - dropped

- Every beat taken for a bank at edge n advances its pointer by 1 at edge
  n+1, from 127 to 0, even when both halves are dropped.
- A beat rewrites whole 64-bit words, so it must carry the neighbouring
  operand bits that share those words.
- A beat taken at edge n is written into its SRAMs at edge n+2.
- The pointers reset to 0 and can be read and written as ``FILL_POINTER``.
- SRAM contents have no reset and are kept through both resets.


Result stream
-------------

Each pass gives a 512-bit packet of the eight tiles' readouts, sent as four
beats of 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 14

   * - Beat
     - ``result_data[63:0]``
     - ``result_data[127:64]``
     - ``result_last``
   * - 0
     - Tile 0 readout
     - Tile 1 readout
     - 0
   * - 1
     - Tile 2 readout
     - Tile 3 readout
     - 0
   * - 2
     - Tile 4 readout
     - Tile 5 readout
     - 0
   * - 3
     - Tile 6 readout
     - Tile 7 readout
     - 1

A readout is the signed 64-bit value of the plan's rounding rule. The readouts
of the pass whose last step had its read address registered at edge a are
written into the result FIFO at edge a+13. Beat 0 is presented from edge a+14,
or from the edge that takes the last beat of the packet before it, whichever
is later. The FIFO holds two packets. A write at edge w that fills it freezes
the pipeline from edge w+4, as a ``stall`` sampled at w+1 would. The pipeline
moves again from the fourth edge after the edge that loads the last beat of
the oldest packet into the output register. No packet is lost or repeated for
any pattern of ``result_ready``. With ``result_ready`` high and passes of four
steps or more, packets leave as fast as they arrive and the pipeline never
freezes. ``result_data`` is undefined until the first beat after reset.


Stall and flush
---------------

``stall`` and ``flush`` sampled high at edge n act on every stage at edge n+3.

- ``stall``: every stage holds at each edge from n+3 for as long as the
  sampled value stays high. A stall sampled low at edge m lets the pipeline
  move again at edge m+3. Fill and result streams go on.
- ``flush``: at edge n+3 every valid bit is cleared and the job ends.
  Readouts written into the FIFO up to edge n+2 are sent, and a packet being
  sent completes. ``BUSY`` falls at edge n+4, so a read sampled from n+5
  returns 0.
- Both have no effect while the block is idle, except on the pass spacing
  (section "Jobs").


Register map
------------

Registers are 32 bits wide at byte addresses. Reserved bits read 0 and ignore
writes. Every reset value is 0 except ``PARAMETERS``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ``CONTROL``
     - W
     - [0] ``START``: 1 starts a job, 0 does nothing. Reads as 0.
   * - 0x004
     - ``STATUS``
     - R, W1C
     - [0] ``BUSY`` (read only). [15:8] ``OVERFLOW``, tile t at bit 8+t,
       write 1 to clear.
   * - 0x008
     - ``MODE``
     - RW
     - [1:0] ``PRECISION`` (0 int8, 1 int16, 2 int24). [4]
       ``WEIGHT_SIGNED``. [5] ``ACTIVATION_SIGNED``. [13:8] ``SHIFT``.
       [17:16] ``ACC_LEVEL`` (0 to 2). [20] ``BIAS_ENABLE``.
   * - 0x00C
     - ``LOOP_COUNT``
     - RW
     - [7:0] ``COUNT0``, [15:8] ``COUNT1``, [23:16] ``COUNT2``, each the
       iterations of its level minus 1
   * - 0x010
     - ``WEIGHT_BASE``
     - RW
     - [6:0] base address
   * - 0x014
     - ``WEIGHT_STRIDE``
     - RW
     - [6:0] ``STRIDE0``, [14:8] ``STRIDE1``, [22:16] ``STRIDE2``
   * - 0x018
     - ``ACTIVATION_BASE``
     - RW
     - [6:0] base address
   * - 0x01C
     - ``ACTIVATION_STRIDE``
     - RW
     - As ``WEIGHT_STRIDE``
   * - 0x020
     - ``VECTOR_SELECT``
     - RW
     - [7:0] bit t set: tile t takes activation vector 1
   * - 0x024
     - ``PARAMETERS``
     - R
     - [7:0] ``MULTIPLIERS_PER_TILE`` (M), [15:8] tiles (8)
   * - 0x040 + 4b
     - ``FILL_POINTER[b]``, b = 0 to 7
     - RW
     - [6:0] write pointer of fill bank b
   * - 0x080 + 8t
     - ``BIAS_LOW[t]``, t = 0 to 7
     - RW
     - A write stores the low half of tile t's bias in a staging register. A
       read returns the low half of the committed bias.
   * - 0x084 + 8t
     - ``BIAS_HIGH[t]``
     - RW
     - A write commits {written value, staged low half} as tile t's bias. A
       read returns the high half of the committed bias.

The bias takes effect whole on the write of its high half, so a pass never
loads a torn value.


Error rules
-----------

A request that breaks any rule below is answered SLVERR and changes nothing.
Read data is 0 with SLVERR. Every other request is answered OKAY.

.. list-table::
   :header-rows: 1
   :widths: 45 20

   * - Request
     - Applies to
   * - Address with bits [1:0] not 0, or not in the map
     - Reads and writes
   * - ``s_axi_wstrb`` not 4'b1111
     - Writes
   * - Write to ``PARAMETERS``
     - Writes
   * - ``MODE`` write with ``PRECISION`` = 3 or ``ACC_LEVEL`` = 3
     - Writes
   * - Write to ``MODE``, ``LOOP_COUNT``, a base, a stride,
       ``VECTOR_SELECT``, ``BIAS_LOW`` or ``BIAS_HIGH`` while ``BUSY`` is 1
     - Writes
   * - ``CONTROL`` write with ``START`` = 1 while ``BUSY`` is 1
     - Writes
   * - A request accepted by the slave whose application falls in a core
       reset (section "Resets")
     - Reads and writes

While ``BUSY`` is 1, ``STATUS`` and ``FILL_POINTER`` writes, ``CONTROL``
writes with ``START`` = 0, and all reads are answered OKAY.


AXI4-Lite timing
----------------

The slave handles one transaction at a time. It takes AW and W together. On
the first ``aclk`` edge at which it is idle and samples both valids high, it
raises ``s_axi_awready`` and ``s_axi_wready`` together, and the handshake
takes place on the next ``aclk`` edge, which lowers them again.
``s_axi_arready`` behaves alike for a read. A manager must hold
each valid until its ready, as AXI requires. The slave is idle from the
``aclk`` edge after a response handshake. When a write and a read are both
pending at an idle slave, the write goes first. A write is pending when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. The slave raises no ready
while the core is in reset (section "Resets").

X below is the ``aclk`` edge of the AW and W handshake, Y that of the AR
handshake, both counted in ``clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 45 35

   * - Event
     - Edge
   * - Write applied in the core (register changed, refused or accepted)
     - X+1
   * - ``s_axi_bvalid`` high
     - from X+2
   * - First read address of a job (``START``)
     - X+3, or the first later moving edge
   * - ``BUSY`` set (``START``)
     - X+2, so reads sampled from X+3 return 1
   * - ``BUSY`` cleared at the end of a job
     - the edge after the result FIFO write of the job's last packet
   * - Overflow flags cleared in the tiles (``STATUS`` W1C)
     - X+3
   * - Fill beats of bank b use the written ``FILL_POINTER[b]``
     - beats taken from X+3 on
   * - Read sampled in the core (the value returned)
     - Y+1
   * - ``s_axi_rvalid`` high, with ``s_axi_rdata``
     - from Y+2

A response stays until its ready. A read sampled at Y+1 returns every
register as it was after edge Y, so it sees a write applied at Y or earlier.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A fill beat taken at edge n and a job read of the same word whose read
       address is registered at edge a
     - The beat is written at n+2 and the SRAM is read on the second moving
       edge after a. The read returns the new word if the write is on an
       earlier edge than the read, and the old word otherwise. A beat taken
       before a is always seen.
   * - A ``FILL_POINTER[b]`` write (handshake at X) and a beat for bank b
       taken at edge X+2
     - The beat is written at the old pointer, and the pointer then holds the
       written value, not advanced. Beats taken up to X+1 use and advance the
       old pointer. Beats taken from X+3 use the written value.
   * - Job or tile configuration write, or ``START`` = 1, while ``BUSY`` is 1
     - SLVERR, no change. The running job and the packets of its passes are
       not affected.
   * - ``STATUS`` W1C or ``FILL_POINTER`` write while ``BUSY`` is 1
     - OKAY and applied.
   * - ``START`` while ``BUSY`` falls
     - ``BUSY`` as seen at edge X+1 decides. Software reads ``BUSY`` = 0
       before ``START``.
   * - An overflowing accumulate and a W1C of the same tile's flag on the
       same edge (accumulate of the step registered at edge a, at a+10, and
       the clear at X+3)
     - The flag ends set.
   * - W1C of a flag that is 0, or a 1 written to ``BUSY``
     - No effect, OKAY.
   * - ``stall`` and ``flush`` sampled high at the same edge
     - Flush wins. The valid bits are cleared and the job ends.
   * - FIFO full and ``flush``
     - Flush wins. Packets already in the FIFO are still sent.
   * - ``START`` (handshake at X) and ``flush`` sampled at edge n
     - If X+2 is before n+3, the flush ends the job at n+3. If X+2 is n+3,
       the flush wins and the job never starts, although the write is
       answered OKAY. In both cases only packets written into the FIFO by
       edge n+2 are sent. If X+2 is after n+3, the job runs.
   * - ``BIAS_LOW[t]`` written twice, then ``BIAS_HIGH[t]``
     - The last low half is committed with the high half.
   * - ``BIAS_HIGH[t]`` written without a new ``BIAS_LOW[t]``
     - The staged low half (0 after reset) is committed again.
   * - A write and a read pending together at an idle slave
     - The write goes first. A write is pending when both ``s_axi_awvalid``
       and ``s_axi_wvalid`` are high.
   * - Core reset in the middle of a packet
     - The packet is cut after the last beat taken up to edge F+2 (section
       "Resets"). The consumer restarts its framing with ``rst_n``, and the
       next beat after the reset is beat 0 of a new packet.
   * - Core reset while a request is between the slave and the core
     - SLVERR if it is applied at an edge from F+2 to E+5, otherwise applied
       with its own response. Never OKAY and dropped.
   * - AXI4-Lite reset while a request is outstanding
     - The request is applied whole or not at all, and its response is lost.
       A read of the register tells which.


Resets
------

Both resets are asynchronous to the block and synchronized inside. In a
simulation the synchronizers give the exact edges below. In silicon the first
sampling edge can move by one.

Core reset (``rst_n``). F is the first ``clk`` edge at which ``rst_n`` is
sampled low and E the first at which it is sampled high again. ``rst_n`` must
stay low for at least four ``clk`` cycles. A shorter pulse still resets the
core, but the last beat of a cut packet can then be taken after ``rst_n`` has
risen, where a consumer that restarts its framing with ``rst_n`` would count
it as beat 0 of a new packet. Beats taken while ``rst_n`` is low belong to the
cut packet.

.. list-table::
   :header-rows: 1
   :widths: 40 45

   * - Item
     - Behaviour
   * - ``fill_ready``
     - Low after edge F+2. High again after edge E+5, so the first beat can
       be taken at E+6.
   * - Fill beats
     - Beats taken up to edge F+2 are written. None is lost.
   * - ``result_valid``
     - Low after edge F+2. A packet being sent is cut there.
   * - Result FIFO and beat counter
     - Reset at every edge from F+2 to E+4.
   * - Core logic and tiles
     - Reset at every edge from F+5 to E+4.
   * - Job, ``BUSY``, fill pointers, job and tile configuration, overflow
       flags
     - Cleared to their reset values.
   * - SRAM contents
     - Kept.
   * - AXI4-Lite
     - The slave raises no ready at an ``aclk`` edge from F+3 to E+5.
       Requests applied in the core at an edge from F+2 to E+5 get SLVERR.
   * - ``stall``, ``flush``
     - Ignored until they are sampled at edge E+5 or later.

AXI4-Lite reset (``aresetn``). G is the first ``aclk`` edge at which
``aresetn`` is sampled low and H the first at which it is sampled high again,
counted in ``aclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 40 45

   * - Item
     - Behaviour
   * - AXI4-Lite slave
     - Reset at every ``aclk`` edge from G+2 to H+1. Readies and valids are
       low after G+2.
   * - Outstanding transaction
     - Dropped without a response. A write reaches the core whole or not at
       all.
   * - Registers, job, fill and result streams
     - Not affected. A running job goes on.
   * - Manager
     - Holds its valids low while ``aresetn`` is low, as AXI requires.

A core reset alone does not touch the AXI4-Lite slave, and an AXI4-Lite reset
alone does not touch the core. Neither replays a request or applies one that
was never made.

First access after each reset:

- After a core reset, a beat presented when ``fill_ready`` rises is taken at
  edge E+6 and written at pointer 0 of its bank. An AXI4-Lite request
  presented during the reset waits with its valid high. The slave raises its
  ready at the first ``aclk`` edge after E+5, the handshake follows on the next
  ``aclk`` edge, and the request is served normally.
- After an AXI4-Lite reset, a request presented from the first ``aclk`` edge
  after ``aresetn`` rises is accepted at edge H+3 at the earliest and served
  normally.
- After both resets every output is known except ``result_data``.
