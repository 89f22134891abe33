// Result FIFO of whole packets and the four-beat result stream.
module result_unit
  import mlp_pkg::*;
#(
  localparam int PACKET_BITS = TILES * ACCUMULATOR_BITS,
  localparam int BEAT_BITS = 2 * ACCUMULATOR_BITS,
  localparam int BEATS = PACKET_BITS / BEAT_BITS,
  localparam int MARKER_TILE = TILES / 2     // tile 4 sits beside the FIFO
) (
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,
  input  logic                                  frozen,
  input  logic                                  flush,
  input  logic [TILES-1:0]                      tile_result_valid,
  input  logic [TILES-1:0][ACCUMULATOR_BITS-1:0] tile_result,
  output logic                                  pass_written,
  output logic                                  fifo_stall,
  output logic                                  result_valid,
  input  logic                                  result_ready,
  output logic [BEAT_BITS-1:0]                  result_data,
  output logic                                  result_last
);

  // FIFO SIZING
  // A level seen after edge n stalls the pipeline from edge n+4, so writes can still land
  // on the FREEZE_DELAY edges in between, at most one since passes end PASS_SPACING edges
  // apart. With result_ready high one packet is always being sent, so the stall starts
  // at two, and the depth covers that level plus the one late write.
  localparam int FREEZE_DELAY = 3;
  localparam int PASS_SPACING = 4;
  localparam int LATE_WRITES = (FREEZE_DELAY + PASS_SPACING) / PASS_SPACING;
  localparam int STALL_LEVEL = 2;
  localparam int DEPTH = STALL_LEVEL - 1 + LATE_WRITES;
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0] level;
  logic [$clog2(BEATS)-1:0] beat;
  logic [DEPTH-1:0][PACKET_BITS-1:0] storage;
  logic write;
  logic load;
  logic pop;

  // FIFO WRITE
  // A readout held by a freeze is written once, on the edge that releases it.
  // The tiles run in lockstep (checked below), so the marker of the tile
  // beside the FIFO stands for all eight, and the write never waits on a
  // wire from the ends of the column.
  always_comb begin
    write = tile_result_valid[MARKER_TILE] & ~frozen & ~flush;
    pass_written = write;
    fifo_stall = level >= LEVEL_BITS'(STALL_LEVEL);
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [PACKET_BITS-1:0] packet;

    always_ff @(posedge entry_clock) begin
      packet <= tile_result;
    end

    assign storage[e] = packet;
  end

  // FIFO POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      level <= level + write - pop;
    end
  end

  // BEAT SERIALIZER
  // The head entry stays in the FIFO until its last beat is loaded into the output register.
  always_comb begin
    load = level != '0 && (!result_valid || result_ready);
    pop = load && beat == $clog2(BEATS)'(BEATS - 1);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      beat <= '0;
    end else if (load) begin
      result_valid <= 1'b1;
      result_last <= pop;
      beat <= beat + 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  logic [PACKET_BITS-1:0] head;

  always_comb begin
    head = storage[read_pointer];
  end

  always_ff @(posedge output_clock) begin
    result_data <= head[beat*BEAT_BITS +: BEAT_BITS];
  end

  // CHECKS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(write && level == LEVEL_BITS'(DEPTH)))
        else $error("result FIFO overflow");
      assert (tile_result_valid == '0 || tile_result_valid == '1)
        else $error("tile readouts out of step");
    end
  end

endmodule
