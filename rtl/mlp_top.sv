// Kedah-MLP block: SRAMs, read and fill paths, result stream, configuration and eight multiplier tiles.
module mlp_top
  import mlp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,

  // AXI4-LITE
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // RESULT STREAM
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [127:0]            result_data,
  output logic                    result_last,

  // PIPELINE CONTROL
  input  logic                    stall,
  input  logic                    flush,

  // FILL STREAM
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [127:0]            fill_data,
  input  logic [2:0]              fill_bank,

  // SCAN
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int PAIRS = TILES / 2;

  // RESETS
  logic core_reset_early;
  logic core_reset;
  logic core_reset_window;
  logic axi_reset;

  reset_control u_reset_control (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .core_reset_early  (core_reset_early),
    .core_reset        (core_reset),
    .core_reset_window (core_reset_window),
    .axi_reset         (axi_reset)
  );

  // AXI4-LITE AND REGISTERS
  logic        core_ready;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;

  axi_slave u_axi_slave (
    .aclk               (aclk),
    .axi_reset          (axi_reset),
    .core_ready         (core_ready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data)
  );

  logic                          job_start;
  logic [1:0]                    precision;
  logic                          weight_signed;
  logic                          activation_signed;
  logic [5:0]                    shift;
  logic [1:0]                    acc_level;
  logic                          bias_enable;
  logic [7:0]                    loop_count0;
  logic [7:0]                    loop_count1;
  logic [7:0]                    loop_count2;
  logic [6:0]                    weight_base;
  logic [6:0]                    weight_stride0;
  logic [6:0]                    weight_stride1;
  logic [6:0]                    weight_stride2;
  logic [6:0]                    activation_base;
  logic [6:0]                    activation_stride0;
  logic [6:0]                    activation_stride1;
  logic [6:0]                    activation_stride2;
  logic [TILES-1:0]              vector_select;
  logic [TILES-1:0][63:0]        bias;
  logic [TILES-1:0]              overflow_clear;
  logic [7:0]                    fill_pointer_write;
  logic [6:0]                    fill_pointer_value;
  logic                          busy;
  logic [TILES-1:0]              overflow;
  logic [7:0][6:0]               fill_pointer;

  control_regs u_control_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_reset_early   (core_reset_early),
    .axi_reset          (axi_reset),
    .core_ready         (core_ready),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .job_start          (job_start),
    .precision          (precision),
    .weight_signed      (weight_signed),
    .activation_signed  (activation_signed),
    .shift              (shift),
    .acc_level          (acc_level),
    .bias_enable        (bias_enable),
    .loop_count0        (loop_count0),
    .loop_count1        (loop_count1),
    .loop_count2        (loop_count2),
    .weight_base        (weight_base),
    .weight_stride0     (weight_stride0),
    .weight_stride1     (weight_stride1),
    .weight_stride2     (weight_stride2),
    .activation_base    (activation_base),
    .activation_stride0 (activation_stride0),
    .activation_stride1 (activation_stride1),
    .activation_stride2 (activation_stride2),
    .vector_select      (vector_select),
    .bias               (bias),
    .overflow_clear     (overflow_clear),
    .fill_pointer_write (fill_pointer_write),
    .fill_pointer_value (fill_pointer_value),
    .busy               (busy),
    .overflow           (overflow),
    .fill_pointer       (fill_pointer)
  );

  // STALL, FLUSH AND TILE RESET
  logic                fifo_stall;
  logic [TILES-1:0]    tile_stall;
  logic [TILES-1:0]    tile_flush;
  logic [TILES-1:0]    tile_reset_n;
  logic [PAIRS-1:0]    pair_frozen;
  logic [PAIRS-1:0]    pair_flush;
  logic                center_frozen;
  logic                center_flush;

  control_pipe u_control_pipe (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .stall         (stall),
    .flush         (flush),
    .fifo_stall    (fifo_stall),
    .tile_stall    (tile_stall),
    .tile_flush    (tile_flush),
    .tile_reset_n  (tile_reset_n),
    .pair_frozen   (pair_frozen),
    .pair_flush    (pair_flush),
    .center_frozen (center_frozen),
    .center_flush  (center_flush)
  );

  // READ ADDRESSES
  logic [6:0] weight_address;
  logic [6:0] activation_address;
  logic       address_valid;
  logic       address_first;
  logic       address_last;
  logic       pass_written;

  address_generator u_address_generator (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .frozen             (center_frozen),
    .flush              (center_flush),
    .job_start          (job_start),
    .acc_level          (acc_level),
    .loop_count0        (loop_count0),
    .loop_count1        (loop_count1),
    .loop_count2        (loop_count2),
    .weight_base        (weight_base),
    .weight_stride0     (weight_stride0),
    .weight_stride1     (weight_stride1),
    .weight_stride2     (weight_stride2),
    .activation_base    (activation_base),
    .activation_stride0 (activation_stride0),
    .activation_stride1 (activation_stride1),
    .activation_stride2 (activation_stride2),
    .pass_written       (pass_written),
    .weight_address     (weight_address),
    .activation_address (activation_address),
    .address_valid      (address_valid),
    .address_first      (address_first),
    .address_last       (address_last),
    .busy               (busy)
  );

  // READ PATH
  logic [SRAMS-1:0]                   read_enable;
  logic [SRAMS-1:0][6:0]              read_address;
  logic [SRAMS-1:0][SRAM_BITS-1:0]    read_data;
  logic [TILES-1:0]                   operand_valid;
  logic [TILES-1:0]                   pass_first;
  logic [TILES-1:0]                   pass_last;
  logic [TILES-1:0][OPERAND_BITS-1:0] weight;
  logic [TILES-1:0][OPERAND_BITS-1:0] activation;

  operand_pipe u_operand_pipe (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .pair_frozen        (pair_frozen),
    .pair_flush         (pair_flush),
    .center_frozen      (center_frozen),
    .center_flush       (center_flush),
    .weight_address     (weight_address),
    .activation_address (activation_address),
    .address_valid      (address_valid),
    .address_first      (address_first),
    .address_last       (address_last),
    .vector_select      (vector_select),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .tile_valid         (operand_valid),
    .tile_first         (pass_first),
    .tile_last          (pass_last),
    .tile_weight        (weight),
    .tile_activation    (activation)
  );

  // FILL PATH
  logic [SRAMS-1:0]                write_enable;
  logic [SRAMS-1:0][6:0]           write_address;
  logic [SRAMS-1:0][SRAM_BITS-1:0] write_data;

  fill_unit u_fill_unit (
    .clk                (clk),
    .core_reset         (core_reset),
    .port_reset         (core_reset_window),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .fill_bank          (fill_bank),
    .fill_pointer_write (fill_pointer_write),
    .fill_pointer_value (fill_pointer_value),
    .fill_pointer       (fill_pointer),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  // SRAMS
  for (genvar s = 0; s < WEIGHT_SRAMS; s++) begin : g_weight_sram
    sram_bank u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[s]),
      .read_address  (read_address[s]),
      .read_data     (read_data[s]),
      .write_enable  (write_enable[s]),
      .write_address (write_address[s]),
      .write_data    (write_data[s])
    );
  end

  // Activation SRAMs keep their document numbers (12 to 14) in the instance names at either size.
  for (genvar n = FIRST_ACTIVATION_SRAM; n < FIRST_ACTIVATION_SRAM + ACTIVATION_SRAMS; n++) begin : g_activation_sram
    localparam int INDEX = WEIGHT_SRAMS + n - FIRST_ACTIVATION_SRAM;

    sram_bank u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[INDEX]),
      .read_address  (read_address[INDEX]),
      .read_data     (read_data[INDEX]),
      .write_enable  (write_enable[INDEX]),
      .write_address (write_address[INDEX]),
      .write_data    (write_data[INDEX])
    );
  end

  // TILES
  logic [TILES-1:0][ACCUMULATOR_BITS-1:0] tile_result;
  logic [TILES-1:0]                       tile_result_valid;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // Mode copy beside each tile
    // Job settings hold while the block is busy, so each tile can take them
    // one edge late. The keep stops synthesis from merging the eight copies.
    logic [1:0] mode_precision;
    logic       mode_weight_signed;
    logic       mode_activation_signed;
    logic [5:0] mode_shift;
    logic       mode_bias_enable;

    (* keep *)
    always_ff @(posedge clk) begin
      mode_precision <= precision;
      mode_weight_signed <= weight_signed;
      mode_activation_signed <= activation_signed;
      mode_shift <= shift;
      mode_bias_enable <= bias_enable;
    end

    mlp_tile u_tile (
      .clk               (clk),
      .rst_n             (tile_reset_n[t]),
      .stall             (tile_stall[t]),
      .flush             (tile_flush[t]),
      .operand_valid     (operand_valid[t]),
      .pass_first        (pass_first[t]),
      .pass_last         (pass_last[t]),
      .weight            (weight[t]),
      .activation        (activation[t]),
      .precision         (mode_precision),
      .weight_signed     (mode_weight_signed),
      .activation_signed (mode_activation_signed),
      .shift             (mode_shift),
      .bias_enable       (mode_bias_enable),
      .bias              (bias[t]),
      .overflow_clear    (overflow_clear[t]),
      .result            (tile_result[t]),
      .result_valid      (tile_result_valid[t]),
      .overflow          (overflow[t]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out          (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // RESULT STREAM
  // The stream stops with the early reset, so no beat is offered while the logic behind it is in reset.
  logic stream_reset;

  assign stream_reset = core_reset_window;

  result_unit u_result_unit (
    .clk               (clk),
    .core_reset        (stream_reset),
    .scan_en           (scan_en),
    .frozen            (center_frozen),
    .flush             (center_flush),
    .tile_result_valid (tile_result_valid),
    .tile_result       (tile_result),
    .pass_written      (pass_written),
    .fifo_stall        (fifo_stall),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_last       (result_last)
  );

  // The top's own chain is stitched after synthesis, so its scan output is tied low here.
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

endmodule
