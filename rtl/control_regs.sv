// Job, tile and fill configuration registers written through the AXI4-Lite request crossing.
module control_regs
  import mlp_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         core_reset,
  input  logic                                         core_reset_early,
  input  logic                                         axi_reset,
  output logic                                         core_ready,

  // request from axi_slave
  input  logic                                         request_toggle,
  input  logic                                         request_write,
  input  logic [11:0]                                  request_address,
  input  logic [31:0]                                  request_data,
  input  logic [3:0]                                   request_strobe,
  output logic                                         acknowledge_toggle,
  output logic                                         acknowledge_error,
  output logic [31:0]                                  acknowledge_data,

  // job
  output logic                                         job_start,
  input  logic                                         busy,
  output logic [1:0]                                   precision,
  output logic                                         weight_signed,
  output logic                                         activation_signed,
  output logic [5:0]                                   shift,
  output logic [1:0]                                   acc_level,
  output logic                                         bias_enable,
  output logic [7:0]                                   loop_count0,
  output logic [7:0]                                   loop_count1,
  output logic [7:0]                                   loop_count2,
  output logic [SRAM_ADDRESS_BITS-1:0]                 weight_base,
  output logic [SRAM_ADDRESS_BITS-1:0]                 weight_stride0,
  output logic [SRAM_ADDRESS_BITS-1:0]                 weight_stride1,
  output logic [SRAM_ADDRESS_BITS-1:0]                 weight_stride2,
  output logic [SRAM_ADDRESS_BITS-1:0]                 activation_base,
  output logic [SRAM_ADDRESS_BITS-1:0]                 activation_stride0,
  output logic [SRAM_ADDRESS_BITS-1:0]                 activation_stride1,
  output logic [SRAM_ADDRESS_BITS-1:0]                 activation_stride2,

  // tiles
  output logic [TILES-1:0]                             vector_select,
  output logic [TILES-1:0][ACCUMULATOR_BITS-1:0]       bias,
  input  logic [TILES-1:0]                             overflow,
  output logic [TILES-1:0]                             overflow_clear,

  // fill pointers
  output logic [7:0]                                   fill_pointer_write,
  output logic [SRAM_ADDRESS_BITS-1:0]                 fill_pointer_value,
  input  logic [7:0][SRAM_ADDRESS_BITS-1:0]            fill_pointer
);

  localparam int FILL_BANKS = 8;

  // register map
  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] MODE_ADDRESS = 12'h008;
  localparam logic [11:0] LOOP_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_BASE_ADDRESS = 12'h010;
  localparam logic [11:0] WEIGHT_STRIDE_ADDRESS = 12'h014;
  localparam logic [11:0] ACTIVATION_BASE_ADDRESS = 12'h018;
  localparam logic [11:0] ACTIVATION_STRIDE_ADDRESS = 12'h01C;
  localparam logic [11:0] VECTOR_SELECT_ADDRESS = 12'h020;
  localparam logic [11:0] PARAMETERS_ADDRESS = 12'h024;
  localparam logic [11:0] FILL_POINTER_ADDRESS = 12'h040;   // 8 words, one per bank
  localparam logic [11:0] BIAS_ADDRESS = 12'h080;           // low and high word per tile

  // RESET WINDOW
  logic core_reset_early_last;
  logic core_reset_early_later;
  logic core_reset_last;
  logic axi_reset_last;
  logic reset_window;

  always_ff @(posedge clk) begin
    core_reset_early_last <= core_reset_early;
    core_reset_early_later <= core_reset_early_last;
    core_reset_last <= core_reset;
    axi_reset_last <= axi_reset;
  end

  // The window runs from core_reset_early to one cycle after core_reset ends.
  // core_reset follows core_reset_early by three cycles. The two delayed
  // copies close the gap that a one-cycle reset pulse would leave between them.
  assign reset_window = core_reset_early || core_reset_early_last || core_reset_early_later || core_reset || core_reset_last || axi_reset || axi_reset_last;

  always_ff @(posedge clk) begin
    core_ready <= !(core_reset_early || core_reset_early_last || core_reset_early_later || core_reset);
  end

  // REQUEST DECODE
  logic                         request_pending;
  logic                         request_accept;
  logic                         aligned;
  logic                         full_strobe;
  logic                         select_control;
  logic                         select_status;
  logic                         select_mode;
  logic                         select_loop_count;
  logic                         select_weight_base;
  logic                         select_weight_stride;
  logic                         select_activation_base;
  logic                         select_activation_stride;
  logic                         select_vector_select;
  logic                         select_parameters;
  logic                         select_fill_pointer;
  logic                         select_bias_low;
  logic                         select_bias_high;
  logic                         mapped;
  logic                         job_register;
  logic                         mode_invalid;
  logic                         write_error;
  logic                         read_error;
  logic                         write_accept;
  logic [2:0]                   bank;
  logic [2:0]                   tile;
  logic [31:0]                  read_data;
  logic [ACCUMULATOR_BITS-1:0]  bias_selected;
  logic [31:0]                  bias_word;
  logic [TILES-1:0][31:0]       bias_low_staging;

  assign request_pending = request_toggle != acknowledge_toggle;
  assign request_accept = request_pending && !reset_window;

  assign aligned = request_address[1:0] == 2'b00;
  assign full_strobe = request_strobe == 4'b1111;
  assign bank = request_address[4:2];
  assign tile = request_address[5:3];

  assign select_control = request_address[11:2] == CONTROL_ADDRESS[11:2];
  assign select_status = request_address[11:2] == STATUS_ADDRESS[11:2];
  assign select_mode = request_address[11:2] == MODE_ADDRESS[11:2];
  assign select_loop_count = request_address[11:2] == LOOP_COUNT_ADDRESS[11:2];
  assign select_weight_base = request_address[11:2] == WEIGHT_BASE_ADDRESS[11:2];
  assign select_weight_stride = request_address[11:2] == WEIGHT_STRIDE_ADDRESS[11:2];
  assign select_activation_base = request_address[11:2] == ACTIVATION_BASE_ADDRESS[11:2];
  assign select_activation_stride = request_address[11:2] == ACTIVATION_STRIDE_ADDRESS[11:2];
  assign select_vector_select = request_address[11:2] == VECTOR_SELECT_ADDRESS[11:2];
  assign select_parameters = request_address[11:2] == PARAMETERS_ADDRESS[11:2];
  assign select_fill_pointer = request_address[11:5] == FILL_POINTER_ADDRESS[11:5];
  assign select_bias_low = request_address[11:6] == BIAS_ADDRESS[11:6] && !request_address[2];
  assign select_bias_high = request_address[11:6] == BIAS_ADDRESS[11:6] && request_address[2];

  assign job_register = select_mode || select_loop_count || select_weight_base || select_weight_stride || select_activation_base || select_activation_stride || select_vector_select || select_bias_low || select_bias_high;

  assign mapped = job_register || select_control || select_status || select_parameters || select_fill_pointer;

  // PRECISION 3 and ACC_LEVEL 3 are reserved
  assign mode_invalid = request_data[1:0] == 2'd3 || request_data[17:16] == 2'd3;

  assign write_error = !mapped || !aligned || !full_strobe || select_parameters || (select_mode && mode_invalid) || (job_register && busy) || (select_control && request_data[0] && busy);
  assign read_error = !mapped || !aligned;
  assign write_accept = request_accept && request_write && !write_error;

  // READ DATA
  assign bias_selected = bias[tile];
  assign bias_word = request_address[2] ? bias_selected[63:32] : bias_selected[31:0];

  always_comb begin
    read_data = '0;
    if (select_status) begin
      read_data[0] = busy;
      read_data[15:8] = overflow;
    end
    if (select_mode) begin
      read_data[1:0] = precision;
      read_data[4] = weight_signed;
      read_data[5] = activation_signed;
      read_data[13:8] = shift;
      read_data[17:16] = acc_level;
      read_data[20] = bias_enable;
    end
    if (select_loop_count) begin
      read_data[7:0] = loop_count0;
      read_data[15:8] = loop_count1;
      read_data[23:16] = loop_count2;
    end
    if (select_weight_base) begin
      read_data[6:0] = weight_base;
    end
    if (select_weight_stride) begin
      read_data[6:0] = weight_stride0;
      read_data[14:8] = weight_stride1;
      read_data[22:16] = weight_stride2;
    end
    if (select_activation_base) begin
      read_data[6:0] = activation_base;
    end
    if (select_activation_stride) begin
      read_data[6:0] = activation_stride0;
      read_data[14:8] = activation_stride1;
      read_data[22:16] = activation_stride2;
    end
    if (select_vector_select) begin
      read_data[7:0] = vector_select;
    end
    if (select_parameters) begin
      read_data[7:0] = 8'(MULTIPLIERS_PER_TILE);
      read_data[15:8] = 8'(TILES);
    end
    if (select_fill_pointer) begin
      read_data[6:0] = fill_pointer[bank];
    end
    if (select_bias_low || select_bias_high) begin
      read_data = bias_word;
    end
  end

  // ACKNOWLEDGE
  // The toggle follows the request every cycle and is never cleared, so a
  // reset of either domain alone neither replays nor invents a request.
  // Inside the reset window a request is refused and changes nothing.
  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_toggle;
  end

  always_ff @(posedge clk) begin
    if (request_pending && reset_window) begin
      acknowledge_error <= 1'b1;
      acknowledge_data <= '0;
    end else if (request_pending && request_write) begin
      acknowledge_error <= write_error;
      acknowledge_data <= '0;
    end else if (request_pending) begin
      acknowledge_error <= read_error;
      acknowledge_data <= read_error ? '0 : read_data;
    end
  end

  // JOB AND TILE CONFIGURATION
  always_ff @(posedge clk) begin
    if (core_reset) begin
      precision <= '0;
      weight_signed <= 1'b0;
      activation_signed <= 1'b0;
      shift <= '0;
      acc_level <= '0;
      bias_enable <= 1'b0;
      loop_count0 <= '0;
      loop_count1 <= '0;
      loop_count2 <= '0;
      weight_base <= '0;
      weight_stride0 <= '0;
      weight_stride1 <= '0;
      weight_stride2 <= '0;
      activation_base <= '0;
      activation_stride0 <= '0;
      activation_stride1 <= '0;
      activation_stride2 <= '0;
      vector_select <= '0;
    end else if (write_accept) begin
      if (select_mode) begin
        precision <= request_data[1:0];
        weight_signed <= request_data[4];
        activation_signed <= request_data[5];
        shift <= request_data[13:8];
        acc_level <= request_data[17:16];
        bias_enable <= request_data[20];
      end
      if (select_loop_count) begin
        loop_count0 <= request_data[7:0];
        loop_count1 <= request_data[15:8];
        loop_count2 <= request_data[23:16];
      end
      if (select_weight_base) begin
        weight_base <= request_data[6:0];
      end
      if (select_weight_stride) begin
        weight_stride0 <= request_data[6:0];
        weight_stride1 <= request_data[14:8];
        weight_stride2 <= request_data[22:16];
      end
      if (select_activation_base) begin
        activation_base <= request_data[6:0];
      end
      if (select_activation_stride) begin
        activation_stride0 <= request_data[6:0];
        activation_stride1 <= request_data[14:8];
        activation_stride2 <= request_data[22:16];
      end
      if (select_vector_select) begin
        vector_select <= request_data[TILES-1:0];
      end
    end
  end

  // BIAS
  // The low word waits in a staging register and the high-word write
  // commits both halves on one edge, so a pass never loads a torn bias.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bias_low_staging <= '0;
      bias <= '0;
    end else if (write_accept) begin
      for (int t = 0; t < TILES; t++) begin
        if (select_bias_low && tile == 3'(t)) begin
          bias_low_staging[t] <= request_data;
        end
        if (select_bias_high && tile == 3'(t)) begin
          bias[t] <= {request_data, bias_low_staging[t]};
        end
      end
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_start <= 1'b0;
      overflow_clear <= '0;
      fill_pointer_write <= '0;
      fill_pointer_value <= '0;
    end else begin
      job_start <= write_accept && select_control && request_data[0];
      overflow_clear <= (write_accept && select_status) ? request_data[15:8] : '0;
      for (int b = 0; b < FILL_BANKS; b++) begin
        fill_pointer_write[b] <= write_accept && select_fill_pointer && bank == 3'(b);
      end
      if (write_accept && select_fill_pointer) begin
        fill_pointer_value <= request_data[6:0];
      end
    end
  end

  // INVARIANTS
  // The payload is read on the clk edge after the toggle's aclk edge and must
  // not have moved at that aclk edge (multicycle paths from axi_slave). The
  // previous edge's payload is kept for the check alone.
  logic [48:0] checked_payload;

  always @(posedge clk) begin
    if (request_pending && !reset_window) begin
      assert ({request_write, request_address, request_data, request_strobe} == checked_payload);
    end
    checked_payload <= {request_write, request_address, request_data, request_strobe};
  end

  // Job settings never move while a job runs.
  always @(posedge clk) begin
    if (!core_reset && busy && write_accept) begin
      assert (!job_register);
      assert (!(select_control && request_data[0]));
    end
  end

endmodule
