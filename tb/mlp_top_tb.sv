`timescale 1ns/1ps
module mlp_top_tb;
  import mlp_pkg::*;

  localparam int M = MULTIPLIERS_PER_TILE;

  localparam int OPERAND = 24 * M;

  localparam int STEP_MACS = 3 * M * TILES;

  localparam logic [11:0] CONTROL = 12'h000;

  localparam logic [11:0] STATUS = 12'h004;

  localparam logic [11:0] MODE = 12'h008;

  localparam logic [11:0] LOOP_COUNT = 12'h00C;

  localparam logic [11:0] WEIGHT_BASE = 12'h010;

  localparam logic [11:0] WEIGHT_STRIDE = 12'h014;

  localparam logic [11:0] ACTIVATION_BASE = 12'h018;

  localparam logic [11:0] ACTIVATION_STRIDE = 12'h01C;

  localparam logic [11:0] VECTOR_SELECT = 12'h020;

  localparam logic [11:0] PARAMETERS = 12'h024;

  localparam logic [11:0] FILL_POINTER = 12'h040;

  localparam logic [11:0] BIAS_LOW = 12'h080;

  localparam logic [11:0] BIAS_HIGH = 12'h084;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  real period_ns = 0.889;

  logic clk = 1'b0;

  logic aclk = 1'b0;

  longint cycle = 0;

  // DUT
  logic rst_n = 1'b0;

  logic aresetn = 1'b0;

  logic [11:0] s_axi_awaddr = '0;

  logic s_axi_awvalid = 1'b0;

  logic s_axi_awready;

  logic [31:0] s_axi_wdata = '0;

  logic [3:0] s_axi_wstrb = '0;

  logic s_axi_wvalid = 1'b0;

  logic s_axi_wready;

  logic [1:0] s_axi_bresp;

  logic s_axi_bvalid;

  logic s_axi_bready = 1'b0;

  logic [11:0] s_axi_araddr = '0;

  logic s_axi_arvalid = 1'b0;

  logic s_axi_arready;

  logic [31:0] s_axi_rdata;

  logic [1:0] s_axi_rresp;

  logic s_axi_rvalid;

  logic s_axi_rready = 1'b0;

  logic result_valid;

  logic result_ready;

  logic [127:0] result_data;

  logic result_last;

  logic stall;

  logic flush;

  logic fill_valid = 1'b0;

  logic fill_ready;

  logic [127:0] fill_data = '0;

  logic [2:0] fill_bank = '0;

  logic rst_n_pin = 1'b0;

  logic aresetn_pin = 1'b0;

  logic fill_valid_pin = 1'b0;

  logic [127:0] fill_data_pin = '0;

  logic [2:0] fill_bank_pin = '0;

  logic scan_en = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic [SCAN_CHAINS-1:0] scan_out;

  mlp_top dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .aclk(aclk),
    .aresetn(aresetn_pin),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .stall(stall),
    .flush(flush),
    .fill_valid(fill_valid_pin),
    .fill_ready(fill_ready),
    .fill_data(fill_data_pin),
    .fill_bank(fill_bank_pin),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int failures = 0;

  // PIN DRIVERS
  logic stall_direct = 1'b0;

  logic stall_random = 1'b0;

  logic flush_direct = 1'b0;

  int stall_percent = 0;

  int ready_mode = 0;               // 0 high, 1 random, 2 low, 3 alternate
  int ready_percent = 50;

  logic ready_random = 1'b1;

  logic ready_toggle = 1'b0;

  logic stall_pulse = 1'b0;

  logic flush_pulse = 1'b0;

  int ready_select = 0;

  // Class methods set only the values above, and these processes copy each change onto the pins in the same time
  // step. Verilator does not rerun combinational logic after a write made inside a class method, so a pin written
  // there reached the design's logic one edge late.
  initial forever begin
    @(rst_n or aresetn or fill_valid or fill_bank or fill_data);
    rst_n_pin = rst_n;
    aresetn_pin = aresetn;
    fill_valid_pin = fill_valid;
    fill_bank_pin = fill_bank;
    fill_data_pin = fill_data;
  end

  initial forever begin
    @(stall_direct or flush_direct or ready_mode);
    stall_pulse = stall_direct;
    flush_pulse = flush_direct;
    ready_select = ready_mode;
  end

  assign stall = stall_pulse | stall_random;

  assign flush = flush_pulse;

  assign result_ready = (ready_select == 0) ? 1'b1 : (ready_select == 1) ? ready_random : (ready_select == 2) ? 1'b0 : ready_toggle;

  // AXI4-LITE MASTER
  longint write_edge = 0;

  longint read_edge = 0;

  event write_handshake;

  event read_handshake;

  // Each channel runs in one server process and the tasks below only hand it a request, which keeps the
  // generated simulator small because Verilator inlines every task call.
  logic [11:0] write_request_address;

  logic [31:0] write_request_data;

  logic [3:0] write_request_strobe;

  bit write_request_aligned;

  int write_requests = 0;

  int response_delay = 0;              // aclk edges from the request to the manager's bready or rready

  int write_completions = 0;

  logic [1:0] write_result;

  bit write_result_valid;

  logic [11:0] read_request_address;

  bit read_request_aligned;

  int read_requests = 0;

  int read_completions = 0;

  logic [31:0] read_result_data;

  logic [1:0] read_result;

  bit read_result_valid;

  // AXI4-LITE PROTOCOL CHECKS
  bit powered = 1'b0;                       // outputs are judged only once the first reset has acted
  int areset_low_edges = 0;

  int areset_high_edges = 100;

  logic previous_bvalid = 1'b0;

  logic previous_bready = 1'b0;

  logic [1:0] previous_bresp;

  logic previous_rvalid = 1'b0;

  logic previous_rready = 1'b0;

  logic [31:0] previous_rdata;

  logic [1:0] previous_rresp;

  int write_transfers = 0;                  // B handshakes at the ports

  int read_transfers = 0;                   // R handshakes at the ports

  // RESULT STREAM MONITOR
  logic [511:0] expected [$];

  logic [511:0] received [$];

  longint received_edge [$];

  logic [127:0] partial_beats [$];

  logic [511:0] assembling;

  int beat_index = 0;

  longint packet_first_edge = 0;

  longint last_beat_edge = 0;

  longint valid_rise_edge = 0;

  int reset_low_edges = 0;

  int reset_high_edges = 100;

  bit core_reset_window;

  logic previous_valid = 1'b0;

  logic previous_ready = 1'b0;

  logic previous_last;

  logic [127:0] previous_data;

  assign core_reset_window = (reset_low_edges >= 6) || (reset_low_edges == 0 && reset_high_edges >= 1 && reset_high_edges <= 3);

  // SRAM IMAGE AND REGISTER MODEL
  typedef struct packed {
    logic [1:0] precision;
    logic weight_signed;
    logic activation_signed;
    logic [5:0] shift;
    logic [1:0] level;
    logic bias_enable;
    logic [7:0] count0;
    logic [7:0] count1;
    logic [7:0] count2;
    logic [6:0] weight_base;
    logic [6:0] weight_stride0;
    logic [6:0] weight_stride1;
    logic [6:0] weight_stride2;
    logic [6:0] activation_base;
    logic [6:0] activation_stride0;
    logic [6:0] activation_stride1;
    logic [6:0] activation_stride2;
    logic [7:0] vector_select;
  } job_t;

  logic [63:0] sram [16][128];

  logic [63:0] sram_old [16][128];

  logic [63:0] image [16][128];

  logic [6:0] fill_pointer [8];

  job_t current;

  logic [63:0] bias [8];

  logic [7:0] overflow_flags;

  logic [7:0] job_overflow;

  // Expected packets of one job; steps before switch_step read the snapshot sram_old.





  // FILL STREAM
  bit fill_abort = 1'b0;

  longint fill_accept_edges [$];

  // JOBS
  longint job_start_edge = 0;

  // PRECISIONS AND SIGNEDNESS (R1)
  logic [23:0] corner_values [17] = '{24'hFFFFFF, 24'h800000, 24'h7FFFFF, 24'h000001, 24'h808080, 24'h7F7F7F, 24'h010101,
                                      24'h80FF01, 24'h01807F, 24'hFF7F80, 24'h00FFFF, 24'hFF0000, 24'h008000, 24'h7F0080,
                                      24'h000000, 24'hFFFF7F, 24'h800001};

  logic [47:0] uniform_pairs [12] = '{{24'hFFFFFF, 24'hFFFFFF}, {24'h808080, 24'h010101}, {24'h010101, 24'h808080},
                                      {24'h7F7F7F, 24'h808080}, {24'h808080, 24'h7F7F7F}, {24'h808080, 24'h808080},
                                      {24'h800000, 24'h800000}, {24'h7FFFFF, 24'h800000}, {24'hFFFFFF, 24'h010101},
                                      {24'h00FF80, 24'h0001FF}, {24'h80FFFF, 24'h80FFFF}, {24'h7FFF7F, 24'hFF80FF}};

  int ready_percent_list [4] = '{50, 10, 90, 25};

  // RUN SELECTION
  string test_name;

  int seed;

  bit test_go = 1'b0;

  bit test_done = 1'b0;

  // BENCH PROCEDURES
  class Bench;

    static function automatic void fail(input string message);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    endfunction

    static task automatic finish_run();
      // payload assertions need a handshake
      $display("AXI4-Lite: %0d writes and %0d reads completed", write_transfers, read_transfers);
      if (write_transfers + read_transfers == 0)
        fail("no AXI4-Lite transfer completed, so the request payload assertions checked nothing");
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures", failures);
      $finish;
    endtask

    // Waits for the falling clk edge just before edge number edge_number, where inputs for that edge are driven.
    static task automatic wait_drive(input longint edge_number);
      do @(negedge clk); while (cycle < edge_number);
      if (cycle != edge_number)
        fail($sformatf("drive point for edge %0d missed", edge_number));
    endtask

    static task automatic align_aclk();
      @(posedge aclk);
      @(negedge clk);
    endtask

    static task automatic idle_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    // A transfer cut by aresetn returns with responded low.
    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit aligned, output logic [1:0] response, output bit responded);
      write_request_address = address;
      write_request_data = data;
      write_request_strobe = strobe;
      write_request_aligned = aligned;
      write_requests++;
      wait (write_completions == write_requests);
      response = write_result;
      responded = write_result_valid;
    endtask

    static task automatic axi_read(input logic [11:0] address, input bit aligned,
                            output logic [31:0] data, output logic [1:0] response, output bit responded);
      read_request_address = address;
      read_request_aligned = aligned;
      read_requests++;
      wait (read_completions == read_requests);
      data = read_result_data;
      response = read_result;
      responded = read_result_valid;
    endtask

    static task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string label);
      logic [1:0] response;
      bit responded;
      axi_write(address, data, strobe, 1'b0, response, responded);
      if (!responded)
        fail($sformatf("%s: write to 0x%03h got no response", label, address));
      else if (response !== expected)
        fail($sformatf("%s: write 0x%08h to 0x%03h strobe %b answered %b, expected %b", label, data, address, strobe, response, expected));
    endtask

    static task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
      write_expect(address, data, 4'hF, OKAY, "configuration");
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      bit responded;
      axi_read(address, 1'b0, data, response, responded);
      if (!responded)
        fail($sformatf("read of 0x%03h got no response", address));
    endtask

    static task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      read_register(address, data, response);
      if (response !== OKAY)
        fail($sformatf("read of 0x%03h answered %b", address, response));
    endtask

    static task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
      logic [31:0] data;
      read_ok(address, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, expected));
    endtask

    static task automatic read_error(input logic [11:0] address, input string label);
      logic [31:0] data;
      logic [1:0] response;
      read_register(address, data, response);
      if (response !== SLVERR)
        fail($sformatf("%s: read of 0x%03h answered %b, expected SLVERR", label, address, response));
      else if (data !== 32'd0)
        fail($sformatf("%s: SLVERR read of 0x%03h returned 0x%08h, expected 0", label, address, data));
    endtask

    static function automatic bit sram_exists(input int number);
      return (number < 3 * M) || (number >= 12 && number <= 14);
    endfunction

    // Bank to SRAM mapping at either M; halves that name no SRAM are dropped (R3)
    static function automatic int fill_target(input int bank, input int half);
      int number;
      if (bank < 6)
        number = 2 * bank + half;
      else if (bank == 6)
        number = 12 + half;
      else
        number = (half == 0) ? 14 : 15;
      return sram_exists(number) ? number : -1;
    endfunction

    static function automatic void model_fill(input int bank, input logic [127:0] data);
      int number;
      for (int half = 0; half < 2; half++) begin
        number = fill_target(bank, half);
        if (number >= 0)
          sram[number][fill_pointer[bank]] = data[64*half +: 64];
      end
      fill_pointer[bank] = fill_pointer[bank] + 7'd1;
    endfunction

    static function automatic void model_core_reset();
      current = '0;
      for (int t = 0; t < 8; t++)
        bias[t] = '0;
      for (int b = 0; b < 8; b++)
        fill_pointer[b] = '0;
      overflow_flags = '0;
    endfunction

    static function automatic logic [31:0] mode_word(input job_t job);
          return {11'd0, job.bias_enable, 2'd0, job.level, 2'd0, job.shift, 2'd0, job.activation_signed, job.weight_signed, 2'd0, job.precision};
    endfunction

    static function automatic logic [31:0] loop_word(input job_t job);
          return {8'd0, job.count2, job.count1, job.count0};
    endfunction

    static function automatic logic [31:0] stride_word(input logic [6:0] s0, input logic [6:0] s1, input logic [6:0] s2);
          return {9'd0, s2, 1'b0, s1, 1'b0, s0};
    endfunction

    // ARITHMETIC MODEL
    static function automatic longint extend(input logic [23:0] value, input int bits, input bit is_signed);
          longint result;
      result = longint'(value) & ((longint'(1) << bits) - 1);
      if (is_signed && value[bits-1])
        result = result - (longint'(1) << bits);
      return result;
    endfunction

    static function automatic longint multiplier_value(input logic [23:0] w, input logic [23:0] a, input int precision,
                                                input bit weight_signed, input bit activation_signed);
          longint total;
      total = 0;
      if (precision == 0) begin
        for (int j = 0; j < 3; j++)
          total += extend(24'(w[8*j +: 8]), 8, weight_signed) * extend(24'(a[8*j +: 8]), 8, activation_signed);
      end else if (precision == 1) begin
        total = extend(24'(w[15:0]), 16, weight_signed) * extend(24'(a[15:0]), 16, activation_signed);
      end else begin
        total = extend(w, 24, weight_signed) * extend(a, 24, activation_signed);
      end
      return total;
    endfunction

    static function automatic longint round_shift(input longint value, input int shift);
          longint quotient;
      logic [63:0] remainder;
      logic [63:0] half;
      if (shift == 0)
        return value;
      quotient = value >>> shift;
      remainder = value & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    // Fixed expectations, typed in by hand, that the model itself must reproduce (R1 corners).
    static task automatic check_model();
      if (multiplier_value(24'h0000FF, 24'h0000FF, 0, 0, 0) != 65025) fail("model: 0xFF x 0xFF unsigned");
      if (multiplier_value(24'h0000FF, 24'h0000FF, 0, 1, 1) != 1) fail("model: 0xFF x 0xFF signed");
      if (multiplier_value(24'h0000FF, 24'h0000FF, 0, 0, 1) != -255) fail("model: 0xFF x 0xFF unsigned by signed");
      if (multiplier_value(24'h000080, 24'h000001, 0, 0, 0) != 128) fail("model: 0x80 x 0x01 unsigned");
      if (multiplier_value(24'h000080, 24'h000001, 0, 1, 0) != -128) fail("model: 0x80 x 0x01 signed by unsigned");
      if (multiplier_value(24'h00007F, 24'h000080, 0, 1, 1) != -16256) fail("model: 0x7F x 0x80 signed");
      if (multiplier_value(24'hFFFFFF, 24'hFFFFFF, 0, 0, 0) != 195075) fail("model: three byte lanes");
      if (multiplier_value(24'h12FFFF, 24'h34FFFF, 1, 0, 0) != 64'd4294836225) fail("model: 16-bit all ones");
      if (multiplier_value(24'hFFFFFF, 24'hFFFFFF, 2, 0, 0) != 64'd281474943156225) fail("model: 24-bit all ones");
      if (multiplier_value(24'hFFFFFF, 24'hFFFFFF, 2, 1, 0) != -64'd16777215) fail("model: 24-bit signed by unsigned");
      if (round_shift(5, 1) != 2 || round_shift(7, 1) != 4 || round_shift(-5, 1) != -2 || round_shift(-7, 1) != -4)
        fail("model: ties at shift 1");
      if (round_shift(64'sh4000000000000000, 63) != 0 || round_shift(64'shC000000000000000, 63) != 0)
        fail("model: ties at shift 63");
      if (round_shift(64'sh7FFFFFFFFFFFFFFF, 63) != 1 || round_shift(64'sh8000000000000000, 63) != -1)
        fail("model: extremes at shift 63");
      if (round_shift(-64'sd12345, 0) != -64'sd12345 || round_shift(22, 3) != 3 || round_shift(20, 3) != 2)
        fail("model: shift 0 and 3");
    endtask

    static task automatic model_job(input job_t job, input int switch_step, output int packets);
      run_model(job, switch_step, packets);
    endtask

    static task automatic run_model(input job_t job, input int switch_step, output int packets);
      logic [767:0] weight_word;
      logic [191:0] activation_word;
      logic [95:0] weight_operand;
      logic [95:0] activation_operand;
      longint accumulator [8];
      longint step_sum;
      longint base;
      longint sum;
      logic [511:0] packet;
      int weight_address;
      int activation_address;
      int step;
      bit first;
      bit last;
      bit old;
      packets = 0;
      job_overflow = '0;
      step = 0;
      for (int i2 = 0; i2 <= job.count2; i2++)
        for (int i1 = 0; i1 <= job.count1; i1++)
          for (int i0 = 0; i0 <= job.count0; i0++) begin
            weight_address = (job.weight_base + i0 * job.weight_stride0 + i1 * job.weight_stride1 + i2 * job.weight_stride2) % 128;
            activation_address = (job.activation_base + i0 * job.activation_stride0 + i1 * job.activation_stride1 + i2 * job.activation_stride2) % 128;
            first = (i0 == 0) && (job.level < 1 || i1 == 0) && (job.level < 2 || i2 == 0);
            last = (i0 == job.count0) && (job.level < 1 || i1 == job.count1) && (job.level < 2 || i2 == job.count2);
            old = (step < switch_step);
            weight_word = '0;
            for (int s = 0; s < 3 * M; s++)
              weight_word[64*s +: 64] = old ? sram_old[s][weight_address] : sram[s][weight_address];
            for (int s = 0; s < 3; s++)
              activation_word[64*s +: 64] = old ? sram_old[12+s][activation_address] : sram[12+s][activation_address];
            for (int t = 0; t < 8; t++) begin
              weight_operand = weight_word[OPERAND*t +: 96];
              activation_operand = job.vector_select[t] ? activation_word[191:96] : activation_word[95:0];
              step_sum = 0;
              for (int m = 0; m < M; m++)
                step_sum += multiplier_value(weight_operand[24*m +: 24], activation_operand[24*m +: 24], job.precision,
                                             job.weight_signed, job.activation_signed);
              base = first ? (job.bias_enable ? longint'(bias[t]) : 0) : accumulator[t];
              sum = base + step_sum;
              if ((base < 0) == (step_sum < 0) && (sum < 0) != (base < 0))
                job_overflow[t] = 1'b1;
              accumulator[t] = sum;
            end
            if (last) begin
              for (int t = 0; t < 8; t++)
                packet[64*t +: 64] = round_shift(accumulator[t], job.shift);
              expected.push_back(packet);
              packets++;
            end
            step++;
          end
    endtask

    // CONFIGURATION
    static task automatic configure(input job_t job, input bit force_all);
      if (force_all || mode_word(job) != mode_word(current))
        write_ok(MODE, mode_word(job));
      if (force_all || loop_word(job) != loop_word(current))
        write_ok(LOOP_COUNT, loop_word(job));
      if (force_all || job.weight_base != current.weight_base)
        write_ok(WEIGHT_BASE, {25'd0, job.weight_base});
      if (force_all || stride_word(job.weight_stride0, job.weight_stride1, job.weight_stride2) != stride_word(current.weight_stride0, current.weight_stride1, current.weight_stride2))
        write_ok(WEIGHT_STRIDE, stride_word(job.weight_stride0, job.weight_stride1, job.weight_stride2));
      if (force_all || job.activation_base != current.activation_base)
        write_ok(ACTIVATION_BASE, {25'd0, job.activation_base});
      if (force_all || stride_word(job.activation_stride0, job.activation_stride1, job.activation_stride2) != stride_word(current.activation_stride0, current.activation_stride1, current.activation_stride2))
        write_ok(ACTIVATION_STRIDE, stride_word(job.activation_stride0, job.activation_stride1, job.activation_stride2));
      if (force_all || job.vector_select != current.vector_select)
        write_ok(VECTOR_SELECT, {24'd0, job.vector_select});
      current = job;
    endtask

    static task automatic set_bias(input int t, input logic [63:0] value);
      if (bias[t] === value)
        return;
      write_ok(BIAS_LOW + 12'(8 * t), value[31:0]);
      write_ok(BIAS_HIGH + 12'(8 * t), value[63:32]);
      bias[t] = value;
    endtask

    static task automatic set_fill_pointer(input int bank, input logic [6:0] value);
      write_ok(FILL_POINTER + 12'(4 * bank), {25'd0, value});
      fill_pointer[bank] = value;
    endtask

    static task automatic check_registers(input bit busy, input string label);
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      addresses = '{CONTROL, STATUS, MODE, LOOP_COUNT, WEIGHT_BASE, WEIGHT_STRIDE, ACTIVATION_BASE, ACTIVATION_STRIDE,
                    VECTOR_SELECT, PARAMETERS};
      values = '{32'd0, {16'd0, overflow_flags, 7'd0, busy}, mode_word(current), loop_word(current),
                 {25'd0, current.weight_base},
                 stride_word(current.weight_stride0, current.weight_stride1, current.weight_stride2),
                 {25'd0, current.activation_base},
                 stride_word(current.activation_stride0, current.activation_stride1, current.activation_stride2),
                 {24'd0, current.vector_select}, {16'd0, 8'(TILES), 8'(M)}};
      for (int b = 0; b < 8; b++) begin
        addresses.push_back(FILL_POINTER + 12'(4 * b));
        values.push_back({25'd0, fill_pointer[b]});
      end
      for (int t = 0; t < 8; t++) begin
        addresses.push_back(BIAS_LOW + 12'(8 * t));
        values.push_back(bias[t][31:0]);
        addresses.push_back(BIAS_HIGH + 12'(8 * t));
        values.push_back(bias[t][63:32]);
      end
      foreach (addresses[i])
        read_expect(addresses[i], values[i], label);
    endtask

    static task automatic fill_stream(input int bank, input logic [127:0] beats [$], input bit update_model);
      fill_accept_edges.delete();
      for (int i = 0; i < beats.size(); i++) begin
        @(negedge clk);
        fill_valid = 1'b1;
        fill_bank = 3'(bank);
        fill_data = beats[i];
        forever begin
          @(posedge clk);
          if (fill_ready)
            break;
          if (fill_abort) begin
            @(negedge clk);
            fill_valid = 1'b0;
            return;
          end
        end
        fill_accept_edges.push_back(cycle);
        if (update_model)
          model_fill(bank, beats[i]);
      end
      @(negedge clk);
      fill_valid = 1'b0;
    endtask

    static task automatic fill_image();
      logic [127:0] beats [$];
      logic [127:0] beat;
      int number;
      for (int b = 0; b < 8; b++) begin
        if (fill_pointer[b] != 0)
          set_fill_pointer(b, 0);
        beats.delete();
        for (int x = 0; x < 128; x++) begin
          for (int half = 0; half < 2; half++) begin
            number = fill_target(b, half);
            beat[64*half +: 64] = (number >= 0) ? image[number][x] : {$urandom, $urandom};
          end
          beats.push_back(beat);
        end
        fill_stream(b, beats, 1'b1);
      end
      idle_cycles(4);
    endtask

    static function automatic void random_image();
      for (int s = 0; s < 16; s++)
        for (int x = 0; x < 128; x++)
          image[s][x] = {$urandom, $urandom};
    endfunction

    static function automatic void image_to_words();
      for (int s = 0; s < 16; s++)
        for (int x = 0; x < 128; x++)
          image[s][x] = sram[s][x];
    endfunction

    // Sets the operand of tile t, multiplier m, in the weight word at address x of the image.
    static function automatic void set_weight_operand(input int x, input int t, input int m, input logic [23:0] value);
      int position;
      for (int k = 0; k < 24; k++) begin
        position = OPERAND * t + 24 * m + k;
        image[position / 64][x][position % 64] = value[k];
      end
    endfunction

    static function automatic void set_activation_operand(input int x, input int vector, input int m, input logic [23:0] value);
      int position;
      for (int k = 0; k < 24; k++) begin
        position = 96 * vector + 24 * m + k;
        image[12 + position / 64][x][position % 64] = value[k];
      end
    endfunction

    static function automatic job_t default_job();
      job_t job;
      job = '0;
      job.precision = 2'd0;
      job.weight_signed = 1'b1;
      job.activation_signed = 1'b1;
      job.count0 = 8'd3;
      job.count1 = 8'd3;
      job.weight_stride0 = 7'd1;
      job.weight_stride1 = 7'd4;
      job.activation_stride0 = 7'd1;
      job.activation_stride1 = 7'd4;
      job.vector_select = 8'hA5;
      return job;
    endfunction

    static function automatic job_t random_job(input int max_steps);
      job_t job;
      int steps;
      job = '0;
      job.precision = 2'($urandom % 3);
      job.weight_signed = 1'($urandom);
      job.activation_signed = 1'($urandom);
      job.shift = 6'($urandom);
      job.level = 2'($urandom % 3);
      job.bias_enable = 1'($urandom);
      do begin
        job.count0 = 8'($urandom % 6);
        job.count1 = 8'($urandom % 5);
        job.count2 = 8'($urandom % 4);
        steps = (job.count0 + 1) * (job.count1 + 1) * (job.count2 + 1);
      end while (steps > max_steps);
      job.weight_base = 7'($urandom);
      job.weight_stride0 = 7'($urandom);
      job.weight_stride1 = 7'($urandom);
      job.weight_stride2 = 7'($urandom);
      job.activation_base = 7'($urandom);
      job.activation_stride0 = 7'($urandom);
      job.activation_stride1 = 7'($urandom);
      job.activation_stride2 = 7'($urandom);
      job.vector_select = 8'($urandom);
      return job;
    endfunction

    static task automatic random_biases();
      for (int t = 0; t < 8; t++)
        set_bias(t, {$urandom, $urandom} >>> ($urandom % 40));
    endtask

    static task automatic start_job(input job_t job, input int switch_step);
      int packets;
      logic [1:0] response;
      bit responded;
      model_job(job, switch_step, packets);
      axi_write(CONTROL, 32'd1, 4'hF, 1'b0, response, responded);
      if (!responded || response !== OKAY)
        fail($sformatf("START answered %b", response));
      job_start_edge = write_edge;
    endtask

    static task automatic wait_idle(input string label);
      logic [31:0] status;
      longint start;
      start = cycle;
      do
        read_ok(STATUS, status);
      while (status[0] && cycle - start < 40000);
      if (status[0])
        fail($sformatf("%s: BUSY never fell", label));
    endtask

    static task automatic wait_quiet(input int cycles);
      longint mark;
      mark = last_beat_edge;
      forever begin
        idle_cycles(cycles);
        if (last_beat_edge == mark && beat_index == 0)
          break;
        mark = last_beat_edge;
      end
    endtask

    static task automatic check_packets(input bit prefix, input string label);
      int shown;
      int wrong;
      shown = 0;
      wrong = 0;
      for (int i = 0; i < received.size() && i < expected.size(); i++)
        if (received[i] !== expected[i])
          wrong++;
      if (wrong > 0) begin
        fail($sformatf("%s: %0d of %0d packets wrong", label, wrong, received.size()));
        for (int i = 0; i < received.size() && i < expected.size(); i++)
          if (received[i] !== expected[i]) begin
            for (int j = 0; j < expected.size(); j++)
              if (received[i] === expected[j])
                $display("note: %s: packet %0d equals expected packet %0d", label, i, j);
            break;
          end
      end
      if (received.size() > expected.size())
        fail($sformatf("%s: %0d packets received, only %0d expected", label, received.size(), expected.size()));
      if (!prefix && received.size() < expected.size())
        fail($sformatf("%s: %0d packets received, %0d expected", label, received.size(), expected.size()));
      for (int i = 0; i < received.size() && i < expected.size(); i++)
        if (received[i] !== expected[i]) begin
          for (int t = 0; t < 8; t++)
            if (received[i][64*t +: 64] !== expected[i][64*t +: 64] && shown < 3) begin
              fail($sformatf("%s: packet %0d tile %0d is 0x%016h, expected 0x%016h", label, i, t, received[i][64*t +: 64], expected[i][64*t +: 64]));
              shown++;
            end
        end
      if (beat_index != 0)
        fail($sformatf("%s: packet left incomplete after %0d beats", label, beat_index));
      expected.delete();
      received.delete();
      received_edge.delete();
    endtask

    static task automatic finish_job(input string label);
      finish_packets(label);
      overflow_flags |= job_overflow;
      read_expect(STATUS, {16'd0, overflow_flags, 8'd0}, {label, " status"});
    endtask

    static task automatic finish_packets(input string label);
      longint start;
      wait_idle(label);
      start = cycle;
      while ((received.size() < expected.size() || beat_index != 0) && cycle - start < 20000)
        @(negedge clk);
      idle_cycles(8);
      check_packets(1'b0, label);
    endtask

    static task automatic run_job(input job_t job, input string label);
      configure(job, 1'b0);
      start_job(job, 0);
      finish_job(label);
    endtask

    // RESET
    static task automatic power_on();
      rst_n = 1'b0;
      aresetn = 1'b0;
      idle_cycles(12);
      align_aclk();
      rst_n = 1'b1;
      aresetn = 1'b1;
      idle_cycles(10);
      powered = 1'b1;
      if (!fill_ready)
        fail("fill_ready low after reset");
      model_core_reset();
    endtask

    // WORKLOAD
    // 1024 int8 steps in passes of four, the rated 96 MAC per cycle at M = 4 (R2)
    static task automatic test_workload();
      job_t job;
      longint span;
      longint macs;
      longint start;
      int steps;
      random_image();
      fill_image();
      job = default_job();
      job.shift = 6'd6;
      job.bias_enable = 1'b1;
      job.count0 = 8'd3;
      job.count1 = 8'd255;
      job.weight_stride0 = 7'd1;
      job.weight_stride1 = 7'd4;
      job.activation_stride0 = 7'd3;
      job.activation_stride1 = 7'd5;
      job.vector_select = 8'h5A;
      random_biases();
      configure(job, 1'b1);
      steps = 4 * 256;
      start = cycle;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      start_job(job, 0);
      wait_idle("workload");
      while (received.size() < expected.size() && cycle - start < 20000)
        @(negedge clk);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      if (received_edge.size() == 256) begin
        // First to last accumulate: the first pass's four steps, then one pass per spacing of packets.
        span = received_edge[255] - received_edge[0] + 4;
        macs = longint'(steps) * STEP_MACS;
        $display("FIGURE macs_per_cycle %0d", macs / span);
        $display("FIGURE cycles %0d", last_beat_edge - job_start_edge + 1);
        $display("workload: %0d MAC over %0d cycles, %0d cycles from START to the last beat", macs, span, last_beat_edge - job_start_edge + 1);
        if (macs / span < STEP_MACS)
          fail($sformatf("workload rate %0d MAC per cycle, below %0d", macs / span, STEP_MACS));
      end
      finish_job("workload");
    endtask

    static task automatic build_corner_image();
      random_image();
      for (int x = 0; x < 12; x++)
        for (int m = 0; m < M; m++) begin
          for (int t = 0; t < 8; t++)
            set_weight_operand(x, t, m, uniform_pairs[x][47:24]);
          set_activation_operand(x, 0, m, uniform_pairs[x][23:0]);
          set_activation_operand(x, 1, m, uniform_pairs[x][23:0]);
        end
      for (int x = 12; x < 48; x++)
        for (int m = 0; m < M; m++) begin
          for (int t = 0; t < 8; t++)
            set_weight_operand(x, t, m, corner_values[(x * 7 + t * 3 + m) % 17]);
          set_activation_operand(x, 0, m, corner_values[(x * 5 + m * 2) % 17]);
          set_activation_operand(x, 1, m, corner_values[(x * 11 + m * 3 + 4) % 17]);
        end
    endtask

    static task automatic test_precision();
      job_t job;
      check_model();
      build_corner_image();
      fill_image();
      for (int precision = 0; precision < 3; precision++)
        for (int signs = 0; signs < 4; signs++) begin
          job = '0;
          job.precision = 2'(precision);
          job.weight_signed = signs[0];
          job.activation_signed = signs[1];
          job.count1 = 8'd47;
          job.weight_stride1 = 7'd1;
          job.activation_stride1 = 7'd1;
          job.vector_select = 8'(8'h3C ^ (signs * 8'h11));
          run_job(job, $sformatf("corners precision %0d signs %0d", precision, signs));

          job.level = 2'd1;
          job.count0 = 8'd3;
          job.count1 = 8'd3;
          job.count2 = 8'd1;
          job.weight_base = 7'd48;
          job.weight_stride0 = 7'd1;
          job.weight_stride1 = 7'd4;
          job.weight_stride2 = 7'd16;
          job.activation_base = 7'd60;
          job.activation_stride0 = 7'd3;
          job.activation_stride1 = 7'd17;
          job.activation_stride2 = 7'd50;
          job.shift = 6'(precision * 9);
          job.vector_select = 8'($urandom);
          run_job(job, $sformatf("random precision %0d signs %0d", precision, signs));
        end
    endtask

    // BIAS, LEVELS, STRIDES, VECTORS, ROUNDING, OVERFLOW
    static task automatic test_config();
      job_t job;
      logic [63:0] half;
      logic [31:0] status;
      int shifts [7] = '{0, 1, 2, 3, 31, 62, 63};
      check_model();
      random_image();
      for (int s = 0; s < 3 * M; s++)
        image[s][127] = '0;
      fill_image();

      // bias load at each level, wrapping strides, tiles on both vectors (R7)
      for (int level = 0; level < 3; level++)
        for (int k = 0; k < 2; k++) begin
          job = '0;
          job.precision = 2'((level + k) % 3);
          job.weight_signed = 1'(k);
          job.activation_signed = 1'(level);
          job.shift = 6'(level * 7 + k * 20);
          job.level = 2'(level);
          job.bias_enable = 1'(k == 0 || level == 1);
          job.count0 = 8'(2 + k);
          job.count1 = 8'(1 + level);
          job.count2 = 8'(2 - k);
          job.weight_base = 7'(120 + level);
          job.weight_stride0 = 7'(5 + 40 * k);
          job.weight_stride1 = 7'd97;
          job.weight_stride2 = 7'd127;
          job.activation_base = 7'(125 - k);
          job.activation_stride0 = 7'd126;
          job.activation_stride1 = 7'(9 + level);
          job.activation_stride2 = 7'd64;
          job.vector_select = (k == 0) ? 8'b01011010 : 8'b11000110;
          random_biases();
          run_job(job, $sformatf("level %0d case %0d", level, k));
        end

      // rounding ties and shifts of 0 and 63 on the bias alone (zero weights at word 127)
      foreach (shifts[i]) begin
        job = '0;
        job.shift = 6'(shifts[i]);
        job.bias_enable = 1'b1;
        job.count0 = 8'd1;
        job.weight_base = 7'd127;
        job.activation_base = 7'(i);
        job.vector_select = 8'h0F;
        half = (shifts[i] == 0) ? 64'd0 : (64'd1 << (shifts[i] - 1));
        set_bias(0, half);
        set_bias(1, 3 * half);
        set_bias(2, -half);
        set_bias(3, -3 * half);
        set_bias(4, (shifts[i] >= 62) ? 64'h7FFF_FFFF_FFFF_FFFF : 5 * half);
        set_bias(5, (shifts[i] >= 62) ? 64'h8000_0000_0000_0000 : -5 * half);
        set_bias(6, half + 64'd1);
        set_bias(7, {$urandom, $urandom});
        run_job(job, $sformatf("rounding at shift %0d", shifts[i]));
      end

      // overflow of selected tiles, then write-one-to-clear while idle (R5)
      job = '0;
      job.precision = 2'd0;
      job.bias_enable = 1'b1;
      job.count0 = 8'd3;
      job.weight_stride0 = 7'd1;
      job.activation_stride0 = 7'd1;
      for (int t = 0; t < 8; t++)
        set_bias(t, 8'h96 >> t & 1 ? 64'h7FFF_FFFF_FFFF_FF00 : 64'd0);
      run_job(job, "positive overflow");
      if (overflow_flags != 8'h96)
        fail($sformatf("overflow model gives 0x%02h for the positive case", overflow_flags));
      write_ok(STATUS, 32'h0000_0400);
      overflow_flags[2] = 1'b0;
      read_expect(STATUS, {16'd0, overflow_flags, 8'd0}, "clear of tile 2");
      write_ok(STATUS, 32'h0000_FF01);
      overflow_flags = '0;
      read_expect(STATUS, 32'd0, "clear of every tile");

      job.weight_signed = 1'b1;
      job.weight_base = 7'd20;
      job.activation_base = 7'd20;
      for (int t = 0; t < 8; t++)
        set_bias(t, 64'h8000_0000_0000_0010 + 64'(t));
      run_job(job, "negative overflow");

      // clear while busy
      write_ok(STATUS, 32'h0000_FF00);
      overflow_flags = '0;
      for (int t = 0; t < 8; t++)
        set_bias(t, 64'h7FFF_FFFF_FFFF_0000);
      job.weight_signed = 1'b0;
      job.activation_signed = 1'b0;
      job.count0 = 8'd3;
      job.count1 = 8'd1;
      run_job(job, "overflow before clear while busy");
      job.bias_enable = 1'b0;
      job.count1 = 8'd63;
      configure(job, 1'b0);
      start_job(job, 0);
      write_ok(STATUS, 32'h0000_0F00);
      overflow_flags[3:0] = 4'd0;
      read_ok(STATUS, status);
      if (status[0] !== 1'b1)
        fail("BUSY low during a 256-step job");
      if (status[15:8] !== overflow_flags)
        fail($sformatf("overflow 0x%02h after clear while busy, expected 0x%02h", status[15:8], overflow_flags));
      finish_job("clear while busy");
    endtask

    // STALL AND FLUSH SWEEPS
    static task automatic pulse(input bit is_flush, input longint edge_number, input int length);
      wait_drive(edge_number);
      if (is_flush)
        flush_direct = 1'b1;
      else
        stall_direct = 1'b1;
      wait_drive(edge_number + length);
      if (is_flush)
        flush_direct = 1'b0;
      else
        stall_direct = 1'b0;
    endtask

    static task automatic disturbed_job(input job_t job, input bit is_flush, input int offset, input int length, input string label);
      fork
        begin
          @(write_handshake);
          pulse(is_flush, write_edge + offset, length);
        end
        start_job(job, 0);
      join
      wait_idle(label);
      if (is_flush) begin
        wait_quiet(40);
        check_packets(1'b1, label);
      end else begin
        finish_job(label);
      end
    endtask

    static task automatic test_stall();
      job_t job;
      random_image();
      fill_image();
      random_biases();

      // one stall pulse at every phase of four-step passes and of the drain
      job = default_job();
      job.bias_enable = 1'b1;
      job.count1 = 8'd2;
      configure(job, 1'b0);
      for (int offset = 1; offset <= 44; offset++)
        disturbed_job(job, 1'b0, offset, 1 + offset % 3, $sformatf("stall at +%0d", offset));

      // single-step passes, which run with spacing
      job.count0 = 8'd0;
      job.count1 = 8'd3;
      job.shift = 6'd3;
      configure(job, 1'b0);
      for (int offset = 1; offset <= 36; offset += 1)
        disturbed_job(job, 1'b0, offset, (offset % 4 == 0) ? 7 : 1, $sformatf("stall of one-step passes at +%0d", offset));

      // flush inside a stall clears every valid bit (R5), then a full job
      job = default_job();
      job.count1 = 8'd2;
      configure(job, 1'b0);
      for (int offset = 2; offset <= 30; offset += 4) begin
        fork
          begin
            @(write_handshake);
            fork
              pulse(1'b0, write_edge + offset, 8);
              pulse(1'b1, write_edge + offset + 3, 1);
            join
          end
          start_job(job, 0);
        join
        wait_idle("flush during stall");
        wait_quiet(40);
        check_packets(1'b1, $sformatf("flush during stall at +%0d", offset));
        start_job(job, 0);
        finish_job("full job after flush during stall");
      end

      // random stalls on a long job
      job.count1 = 8'd40;
      configure(job, 1'b0);
      stall_percent = 20;
      start_job(job, 0);
      finish_job("random stalls");
      stall_percent = 0;
    endtask

    static task automatic test_flush();
      job_t job;
      logic [127:0] beats [$];
      int kills;
      int first_kill;
      int last_kill;
      random_image();
      fill_image();
      random_biases();

      // flush at every phase of a pass and of the drain, each followed by a full job
      job = default_job();
      job.bias_enable = 1'b1;
      job.count1 = 8'd2;
      configure(job, 1'b0);
      for (int offset = 1; offset <= 44; offset++) begin
        disturbed_job(job, 1'b1, offset, 1, $sformatf("flush at +%0d", offset));
        start_job(job, 0);
        finish_job($sformatf("full job after flush at +%0d", offset));
      end

      // Flush pins that kill a one-step pass form one contiguous window which closes before the result is in the
      // FIFO. The window can open before the first pin swept, so it is reported and not used as a latency bound.
      job = '0;
      job.vector_select = 8'h33;
      configure(job, 1'b0);
      kills = 0;
      first_kill = -1;
      last_kill = -1;
      for (int offset = 1; offset <= 40; offset++) begin
        fork
          begin
            @(write_handshake);
            pulse(1'b1, write_edge + offset, 1);
          end
          start_job(job, 0);
        join
        wait_idle("latency window");
        wait_quiet(40);
        if (received.size() == 0) begin
          kills++;
          if (first_kill < 0)
            first_kill = offset;
          last_kill = offset;
        end
        check_packets(1'b1, "latency window");
      end
      $display("flush window: %0d flush pins kill the one-step pass (offsets %0d to %0d)", kills, first_kill, last_kill);
      if (kills == 0 || kills != last_kill - first_kill + 1)
        fail("the flush window is empty or not contiguous");
      if (last_kill >= 40)
        fail("a flush long after START still kills the one-step pass");

      // flush while packets wait in the FIFO and while a packet is being sent
      job = default_job();
      job.count0 = 8'd3;
      job.count1 = 8'd7;
      configure(job, 1'b0);
      for (int hold = 20; hold <= 60; hold += 10) begin
        ready_mode = 2;
        fork
          begin
            @(write_handshake);
            pulse(1'b1, write_edge + hold, 1);
            idle_cycles(10);
            ready_mode = (hold % 20 == 0) ? 3 : 1;
          end
          start_job(job, 0);
        join
        wait_idle("flush in the drain");
        wait_quiet(60);
        if (hold >= 40 && received.size() == 0)
          fail($sformatf("flush at +%0d with result_ready low lost packets already in the FIFO", hold));
        check_packets(1'b1, $sformatf("flush in the drain at +%0d", hold));
        ready_mode = 0;
        start_job(job, 0);
        finish_job("full job after flush in the drain");
      end

      // A flush or a core reset while idle must not replay the operands left in the boundary registers. The last job
      // leaves every accumulator 4 below the positive limit, so one extra step of 3M would set the overflow flag.
      beats.delete();
      beats.push_back({16{8'h01}});
      for (int b = 0; b < 8; b++) begin
        set_fill_pointer(b, 7'd5);
        fill_stream(b, beats, 1'b1);
      end
      for (int t = 0; t < 8; t++)
        set_bias(t, 64'h7FFF_FFFF_FFFF_FFFF - 64'(3 * M) - 64'd4);
      job = '0;
      job.bias_enable = 1'b1;
      job.weight_base = 7'd5;
      job.activation_base = 7'd5;
      run_job(job, "job ending below the limit");
      pulse(1'b1, cycle + 2, 1);
      idle_cycles(30);
      check_packets(1'b0, "flush while idle");
      read_expect(STATUS, {16'd0, overflow_flags, 8'd0}, "flush while idle");
      run_job(job, "job ending below the limit");
      core_reset_pulse(6);
      model_core_reset();
      idle_cycles(30);
      check_packets(1'b0, "core reset while idle");
      check_registers(1'b0, "core reset while idle");
    endtask

    // RESULT BACKPRESSURE (R2, R10)
    static task automatic test_backpressure();
      job_t job;
      job_t next_job;
      logic [31:0] status;
      random_image();
      fill_image();
      random_biases();
      job = default_job();
      job.bias_enable = 1'b1;
      job.count1 = 8'd31;
      configure(job, 1'b0);

      // held low long enough to fill the FIFO and freeze the pipeline
      ready_mode = 2;
      start_job(job, 0);
      idle_cycles(300);
      ready_mode = 0;
      finish_job("result_ready held low");

      // toggled
      foreach (ready_percent_list[i]) begin
        ready_mode = 1;
        ready_percent = ready_percent_list[i];
        start_job(job, 0);
        finish_job($sformatf("result_ready random at %0d%%", ready_percent));
      end
      ready_mode = 3;
      start_job(job, 0);
      finish_job("result_ready alternating");

      // one-step passes under backpressure, with stalls during the readout
      job.count0 = 8'd0;
      job.count1 = 8'd63;
      configure(job, 1'b0);
      ready_mode = 1;
      ready_percent = 30;
      stall_percent = 15;
      start_job(job, 0);
      finish_job("one-step passes with stalls and backpressure");
      stall_percent = 0;

      // low in bursts
      job.count0 = 8'd1;
      job.count1 = 8'd40;
      configure(job, 1'b0);
      ready_mode = 0;
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            ready_mode = 2;
            idle_cycles(5 + 7 * k);
            ready_mode = 0;
            idle_cycles(3 + k);
          end
        end
        start_job(job, 0);
      join
      ready_mode = 0;
      finish_job("result_ready low in bursts");

      // The next job's MODE written while the last pass of this one waits
      // behind result_ready, after the generator has issued its last step:
      // BUSY holds, the write is refused and the pass keeps its own shift.
      job = default_job();
      job.bias_enable = 1'b1;
      job.shift = 6'd8;
      job.count1 = 8'd2;
      configure(job, 1'b0);
      ready_mode = 2;
      start_job(job, 0);
      idle_cycles(120);
      read_ok(STATUS, status);
      if (!status[0])
        fail("BUSY low while the last pass waits for result_ready");
      next_job = job;
      next_job.shift = 6'd0;
      write_expect(MODE, mode_word(next_job), 4'hF, SLVERR, "MODE while the last pass waits");
      ready_mode = 0;
      finish_job("last pass read out with its own shift");
      read_expect(MODE, mode_word(job), "MODE after the refused write");
    endtask

    // FILL STREAM, FILL_POINTER AND SAME-CYCLE READ
    static task automatic read_back(input int start_address, input int words, input string label);
      job_t job;
      job = '0;
      job.count1 = 8'(words - 1);
      job.weight_base = 7'(start_address);
      job.weight_stride1 = 7'd1;
      job.activation_base = 7'd3;
      job.vector_select = 8'h55;
      run_job(job, label);
    endtask

    static task automatic fill_words(input int bank, input int count, input bit update_model, output logic [127:0] beats [$]);
      beats.delete();
      for (int i = 0; i < count; i++)
        beats.push_back({$urandom, $urandom, $urandom, $urandom});
      fill_stream(bank, beats, update_model);
    endtask

    static task automatic test_fill();
      job_t job;
      logic [127:0] beats [$];
      logic [31:0] value;
      int packets;
      int k;
      int expected_k;
      longint e0;
      longint h;
      longint f;
      int matched;
      logic [511:0] packet;
      random_image();
      for (int s = 12; s < 15; s++)
        for (int x = 0; x < 8; x++)
          image[s][x] = 64'h0102_0304_0506_0708 + 64'(x * 16 + s);
      fill_image();

      // pointer writes, wrap and reserved bits
      set_fill_pointer(3, 7'd126);
      fill_words(3, 4, 1'b1, beats);
      read_expect(FILL_POINTER + 12'd12, 32'd2, "fill pointer after wrap");
      write_ok(FILL_POINTER + 12'd20, 32'hFFFF_FF85);
      fill_pointer[5] = 7'h05;
      read_expect(FILL_POINTER + 12'd20, 32'h05, "fill pointer reserved bits");
      read_back(124, 8, "read back across the pointer wrap");

      // bank 7 high half names no SRAM, so it must change nothing
      set_fill_pointer(7, 7'd10);
      fill_words(7, 6, 1'b1, beats);
      set_fill_pointer(6, 7'd10);
      fill_words(6, 6, 1'b1, beats);
      job = '0;
      job.count1 = 8'd5;
      job.weight_base = 7'd10;
      job.activation_base = 7'd10;
      job.weight_stride1 = 7'd1;
      job.activation_stride1 = 7'd1;
      job.vector_select = 8'hC3;
      run_job(job, "activation banks 6 and 7");

      // FILL_POINTER write against a running beat stream: the sequence of written words is the old pointer onwards,
      // then the written value onwards, with no word skipped.
      for (int trial = 0; trial < 8; trial++) begin
        logic [6:0] start_pointer;
        logic [6:0] new_pointer;
        int moved;
        start_pointer = 7'(10 + trial);
        new_pointer = 7'(70 + trial);
        set_fill_pointer(3, start_pointer);
        sram_old = sram;
        fork
          begin
            idle_cycles(trial + 2);
            fill_words(3, 24, 1'b0, beats);
          end
          write_ok(FILL_POINTER + 12'd12, {25'd0, new_pointer});
        join
        read_ok(FILL_POINTER + 12'd12, value);
        moved = int'(7'(value[6:0] - new_pointer));
        if (value[31:7] != 0 || moved < 0 || moved > 24) begin
          fail($sformatf("fill pointer reads 0x%0h after the stream", value));
          moved = 0;
        end
        fill_pointer[3] = start_pointer;
        for (int i = 0; i < 24; i++) begin
          if (i == 24 - moved)
            fill_pointer[3] = new_pointer;
          model_fill(3, beats[i]);
        end
        if (fill_pointer[3] != value[6:0])
          fail("fill pointer model disagrees");
        read_back(start_pointer, 24, $sformatf("pointer write trial %0d old words", trial));
        read_back(new_pointer, 24, $sformatf("pointer write trial %0d new words", trial));
      end

      // fill and pointer write while busy
      job = default_job();
      job.count1 = 8'd40;
      job.weight_base = 7'd0;
      job.weight_stride0 = 7'd1;
      job.weight_stride1 = 7'd1;
      configure(job, 1'b0);
      start_job(job, 0);
      set_fill_pointer(4, 7'd100);
      fill_words(4, 20, 1'b1, beats);
      finish_job("fill while busy");
      read_back(100, 20, "read back of the fill while busy");

      // Locate the address register edge e0 of a job start: freeze the pipeline with stall and fill the word during
      // the freeze, so that the reads before the freeze see the old word and the rest the new one.
      job = '0;
      job.count0 = 8'd47;
      job.weight_base = 7'd90;
      job.activation_base = 7'd91;
      job.vector_select = 8'h0F;
      configure(job, 1'b0);
      set_fill_pointer(0, 7'd90);
      sram_old = sram;
      fork
        begin
          @(write_handshake);
          h = write_edge;
          fork
            pulse(1'b0, h + 20, 12);
            begin
              wait_drive(h + 27);
              fill_valid = 1'b1;
              fill_bank = 3'd0;
              fill_data = {$urandom, $urandom, $urandom, $urandom};
              @(posedge clk);
              if (!fill_ready)
                fail("fill not accepted during the calibration");
              model_fill(0, fill_data);
              @(negedge clk);
              fill_valid = 1'b0;
            end
          join
        end
        start_job(job, 0);
      join
      wait_idle("calibration");
      wait_quiet(40);
      expected.delete();
      matched = -1;
      if (received.size() == 1)
        for (int n = 0; n <= 48 && matched < 0; n++) begin
          model_job(job, n, packets);
          if (expected[0] === received[0])
            matched = n;
          expected.delete();
        end
      received.delete();
      received_edge.delete();
      if (matched <= 0 || matched >= 48) begin
        fail($sformatf("calibration job matches %0d old reads", matched));
        e0 = 6;
      end else begin
        // the stall pin at h + 20 freezes the SRAM stage at h + 23, so the reads before it were e0 + 2 ... h + 22
        e0 = 21 - matched;
      end
      $display("address register of the first step at START handshake + %0d", e0);
      if (e0 != 3)
        fail($sformatf("first read address registered at START handshake + %0d, expected + 3", e0));

      // latency: the one-step job's first beat against its address register
      job.count0 = 8'd0;
      configure(job, 1'b0);
      start_job(job, 0);
      finish_job("latency job");
      begin
        longint beat_after;
        // Beat 0 is presented from a + 14 when the FIFO was empty, so with result_ready high it is taken at a + 15.
        beat_after = packet_first_edge - (job_start_edge + e0);
        $display("latency: address register to the first result beat taken %0d cycles", beat_after);
        if (beat_after != 15)
          fail($sformatf("first beat taken %0d cycles after the address register, expected 15", beat_after));
      end

      // the same job with result_ready low: beat 0 is still presented from a + 14 and holds
      ready_mode = 2;
      start_job(job, 0);
      wait_drive(job_start_edge + e0 + 24);
      if (valid_rise_edge != job_start_edge + e0 + 15)
        fail($sformatf("with result_ready low result_valid was first seen at address register + %0d, expected + 15",
                       valid_rise_edge - job_start_edge - e0));
      ready_mode = 0;
      finish_job("latency job with result_ready low");

      // Sweep a fill of the read word around every read of a 48-step pass. The same-cycle read returns the old word
      // (R13), so a beat accepted at edge e0 + j leaves j + 1 old reads.
      job.count0 = 8'd47;
      configure(job, 1'b0);
      for (int j = -2; j <= 50; j += (j < 4 || j > 44) ? 1 : 5) begin
        set_fill_pointer(0, 7'd90);
        sram_old = sram;
        fork
          begin
            @(write_handshake);
            f = write_edge + e0 + j;
            wait_drive(f);
            fill_valid = 1'b1;
            fill_bank = 3'd0;
            fill_data = {$urandom, $urandom, $urandom, $urandom};
            @(posedge clk);
            if (!fill_ready)
              fail("fill not accepted during the sweep");
            model_fill(0, fill_data);
            @(negedge clk);
            fill_valid = 1'b0;
          end
          start_job(job, 0);
        join
        wait_idle("same-cycle sweep");
        wait_quiet(40);
        expected.delete();
        expected_k = (j + 1 < 0) ? 0 : (j + 1 > 48) ? 48 : j + 1;
        matched = -1;
        if (received.size() == 1)
          for (int n = 0; n <= 48 && matched < 0; n++) begin
            model_job(job, n, packets);
            if (expected[0] === received[0])
              matched = n;
            expected.delete();
          end
        if (matched != expected_k)
          fail($sformatf("fill accepted at e0 + (%0d): %0d reads returned the old word, expected %0d", j, matched, expected_k));
        received.delete();
        received_edge.delete();
      end

      measure_accumulate_delay(e0);
    endtask

    // Read address to accumulator, from the ports. Only step k of a 32-step pass overflows, and its read address is
    // registered at e0 + k after START. A STATUS clear handshaken at X acts at X + 3, and the flag ends set exactly
    // when the overflowing accumulate falls on that edge or later, so each outcome bounds the delay from one side.
    static task automatic measure_accumulate_delay(input longint e0);
      job_t job;
      logic [127:0] beats [$];
      logic [31:0] status;
      longint address_edge;
      longint clear_edge;
      int lowest;
      int highest;
      int sets;
      for (int b = 0; b < 6; b++) begin
        set_fill_pointer(b, 7'd40);
        beats.delete();
        for (int x = 40; x < 120; x++)
          beats.push_back((x == 80) ? {128{1'b1}} : 128'd0);
        fill_stream(b, beats, 1'b1);
      end
      for (int b = 6; b < 8; b++) begin
        set_fill_pointer(b, 7'd100);
        beats.delete();
        beats.push_back({16{8'h01}});
        fill_stream(b, beats, 1'b1);
      end
      for (int t = 0; t < 8; t++)
        set_bias(t, 64'h7FFF_FFFF_FFFF_FF00);
      job = '0;
      job.bias_enable = 1'b1;
      job.count0 = 8'd31;
      job.weight_stride0 = 7'd1;
      job.activation_base = 7'd100;
      lowest = 0;
      highest = 1000;
      sets = 0;
      for (int k = 0; k <= 24; k++) begin
        write_ok(STATUS, 32'h0000_FF00);
        overflow_flags = '0;
        job.weight_base = 7'(80 - k);
        configure(job, 1'b0);
        start_job(job, 0);
        if (job_overflow != 8'hFF)
          fail("accumulate delay: the model does not overflow every tile");
        address_edge = job_start_edge + e0 + k;
        wait_drive(job_start_edge + 20);
        write_ok(STATUS, 32'h0000_FF00);
        clear_edge = write_edge + 3;
        finish_packets($sformatf("accumulate delay step %0d", k));
        read_ok(STATUS, status);
        if (status[15:8] == 8'hFF) begin
          sets++;
          overflow_flags = 8'hFF;
          if (clear_edge - address_edge > lowest)
            lowest = int'(clear_edge - address_edge);
        end else if (status[15:8] == 8'h00) begin
          if (clear_edge - address_edge - 1 < highest)
            highest = int'(clear_edge - address_edge - 1);
        end else
          fail($sformatf("accumulate delay step %0d: tiles disagree, STATUS 0x%08h", k, status));
      end
      if (sets == 0 || sets == 25 || lowest != highest)
        fail($sformatf("accumulate delay not pinned: %0d to %0d cycles, %0d of 25 flags set", lowest, highest, sets));
      else begin
        $display("latency: read address register to accumulator %0d cycles", lowest);
        $display("FIGURE address_to_accumulator_cycles %0d", lowest);
        if (lowest > 12)
          fail($sformatf("read address to accumulator takes %0d cycles, more than 12", lowest));
        if (lowest != 10)
          fail($sformatf("read address to accumulator takes %0d cycles, the pipeline table gives 10", lowest));
      end
    endtask

    // CORE RESET ALONE (R4, R6, R11)
    static task automatic core_reset_pulse(input int length);
      rst_n = 1'b0;
      idle_cycles(length);
      align_aclk();
      rst_n = 1'b1;
    endtask

    static task automatic test_core_reset();
      job_t job;
      job_t reset_job;
      logic [127:0] beats [$];
      logic [1:0] response;
      bit responded;
      logic [31:0] data;
      int packets;
      longint reset_edge;
      int uncertain_first;
      logic [63:0] uncertain_old [$];
      random_image();
      fill_image();

      // a write in the aclk cycle before the reset, then an access in the first cycle after it
      for (int trial = 0; trial < 12; trial++) begin
        int write_kind;
        int access_kind;
        logic [11:0] address;
        logic [31:0] value;
        write_kind = trial % 3;
        access_kind = (trial / 3) % 3;
        job = random_job(20);
        configure(job, 1'b0);
        set_fill_pointer(2, 7'd33);
        address = (write_kind == 0) ? CONTROL : (write_kind == 1) ? MODE : FILL_POINTER + 12'd8;
        value = (write_kind == 0) ? 32'd1 : (write_kind == 1) ? 32'h0011_2A12 : 32'd77;
        fork
          axi_write(address, value, 4'hF, 1'b0, response, responded);
          begin
            @(write_handshake);
            wait_drive(write_edge + trial + 1);
            rst_n = 1'b0;
            idle_cycles(12);
            align_aclk();
            if (s_axi_bready)
              fail("write before the core reset still has no response at the end of the reset");
            rst_n = 1'b1;
            model_core_reset();
            reset_job = '0;
            if (access_kind == 0) begin
              model_job(reset_job, 0, packets);
              axi_write(CONTROL, 32'd1, 4'hF, 1'b1, response, responded);
              if (!responded || response !== OKAY)
                fail($sformatf("START in the first cycle after the core reset answered %b", response));
            end else if (access_kind == 1) begin
              axi_write(MODE, 32'h0000_0531, 4'hF, 1'b1, response, responded);
              if (!responded || response !== OKAY)
                fail("MODE write in the first cycle after the core reset failed");
              current.precision = 2'd1;
              current.weight_signed = 1'b1;
              current.activation_signed = 1'b1;
              current.shift = 6'd5;
            end else begin
              axi_read(PARAMETERS, 1'b1, data, response, responded);
              if (!responded || response !== OKAY || data !== {16'd0, 8'(TILES), 8'(M)})
                fail("PARAMETERS read in the first cycle after the core reset failed");
            end
          end
        join
        if (!responded)
          fail("write before the core reset got no response");
        idle_cycles(40);
        if (access_kind == 0)
          finish_job($sformatf("exactly one job after reset trial %0d", trial));
        else begin
          idle_cycles(40);
          check_packets(1'b0, $sformatf("no job after reset trial %0d", trial));
        end
        check_registers(1'b0, $sformatf("registers after core reset trial %0d", trial));
      end

      // mid-traffic: job streaming under backpressure, fill stream and register reads, packet cut short (R11)
      for (int trial = 0; trial < 2; trial++) begin
        random_image();
        fill_image();
        write_ok(STATUS, 32'h0000_FF00);
        for (int t = 0; t < 8; t++)
          set_bias(t, (t == 5) ? 64'h7FFF_FFFF_FFFF_FF00 : 64'd0);
        job = default_job();
        job.weight_signed = 1'b0;
        job.activation_signed = 1'b0;
        job.bias_enable = 1'b1;
        job.count1 = 8'd0;
        run_job(job, "overflow before the core reset");
        job = default_job();
        job.count1 = 8'd60;
        job.weight_stride1 = 7'd1;
        job.activation_stride1 = 7'd1;
        random_biases();
        configure(job, 1'b0);
        ready_mode = 1;
        ready_percent = 30;
        start_job(job, 0);
        fork
          begin
            set_fill_pointer(4, 7'd100);
            beats.delete();
            for (int i = 0; i < 120; i++)
              beats.push_back({$urandom, $urandom, $urandom, $urandom});
            sram_old = sram;
            fill_stream(4, beats, 1'b1);
          end
          begin
            idle_cycles(24 + 17 * trial);
            do
              @(negedge clk);
            while (beat_index != 2);
            ready_mode = 2;
            #(period_ns * 0.37);
            reset_edge = cycle;
            fill_abort = 1'b1;
            rst_n = 1'b0;
            idle_cycles(9);
            align_aclk();
            rst_n = 1'b1;
          end
          begin
            idle_cycles(20);
            repeat (6) begin
              logic [1:0] status_response;
              read_register(STATUS, data, status_response);
            end
          end
        join
        fill_abort = 1'b0;
        if (partial_beats.size() != 2)
          fail($sformatf("core reset left %0d beats of the cut packet, expected 2", partial_beats.size()));
        for (int k = 0; k < partial_beats.size() && k < 2; k++)
          if (received.size() < expected.size() && partial_beats[k] !== expected[received.size()][128*k +: 128])
            fail($sformatf("beat %0d of the packet cut by the core reset is wrong", k));
        partial_beats.delete();
        ready_mode = 0;
        idle_cycles(80);
        check_packets(1'b1, "packets before the core reset");
        // beats accepted from eight cycles before the reset pin onwards may be dropped
        model_core_reset();
        uncertain_first = fill_accept_edges.size();
        for (int i = 0; i < fill_accept_edges.size(); i++)
          if (fill_accept_edges[i] >= reset_edge - 8 && uncertain_first == fill_accept_edges.size())
            uncertain_first = i;
        check_registers(1'b0, "registers after the core reset in mid-traffic");

        // read back every word (R6): uncertain beats may be old or new per SRAM word, never anything else
        job = '0;
        job.count1 = 8'd127;
        job.weight_stride1 = 7'd1;
        job.activation_stride1 = 7'd1;
        job.vector_select = 8'h69;
        job.precision = 2'd0;
        configure(job, 1'b0);
        start_job(job, 0);
        wait_idle("read back after the core reset");
        wait_quiet(40);
        expected.delete();
        if (received.size() != 128)
          fail($sformatf("read back gave %0d packets", received.size()));
        else begin
          for (int x = 0; x < 128; x++) begin
            int word_owner;
            bit found;
            logic [63:0] keep8;
            logic [63:0] keep9;
            word_owner = -1;
            for (int i = uncertain_first; i < fill_accept_edges.size(); i++)
              if (((100 + i) % 128) == x)
                word_owner = i;
            keep8 = sram[8][x];
            keep9 = sram[9][x];
            found = 1'b0;
            for (int combination = 0; combination < 4 && !found; combination++) begin
              job_t single;
              if (word_owner < 0 && combination > 0)
                break;
              if (word_owner >= 0) begin
                sram[8][x] = combination[0] ? sram_old[8][x] : keep8;
                sram[9][x] = combination[1] ? sram_old[9][x] : keep9;
              end
              single = job;
              single.count1 = 8'd0;
              single.weight_base = 7'(x);
              single.activation_base = 7'(x);
              model_job(single, 0, packets);
              if (expected[0] === received[x])
                found = 1'b1;
              else begin
                sram[8][x] = keep8;
                sram[9][x] = keep9;
              end
              expected.delete();
            end
            if (!found)
              fail($sformatf("word %0d read back after the core reset matches neither old nor new contents", x));
          end
        end
        received.delete();
        received_edge.delete();
        image_to_words();
        for (int x = 96; x < 128; x++) begin
          image[8][x] = {$urandom, $urandom};
          image[9][x] = {$urandom, $urandom};
        end
        fill_image();
        job = random_job(40);
        random_biases();
        run_job(job, "full job after the core reset");
      end

      // an access that arrives during the core reset waits and then completes
      fork
        core_reset_pulse(20);
        begin
          idle_cycles(6);
          axi_write(VECTOR_SELECT, 32'h0000_00A5, 4'hF, 1'b0, response, responded);
        end
      join
      if (!responded || response !== OKAY)
        fail($sformatf("write held across the core reset answered %b", response));
      model_core_reset();
      current.vector_select = 8'hA5;
      check_registers(1'b0, "write held across the core reset");
    endtask

    // CORE RESET OF THE MINIMUM LENGTH (R16)
    // Edge numbers are those of the pulse: rst_n is sampled low at low_edge (F) and high again at high_edge (E).
    static task automatic watch_reset_pulse(input longint low_edge, input longint high_edge, input int aclk_parity);
      longint n;
      forever begin
        @(posedge clk);
        n = cycle;
        if (n > high_edge + 8)
          break;
        if (n >= low_edge + 3 && n <= high_edge + 5 && fill_ready !== 1'b0)
          fail($sformatf("fill_ready high at F + %0d of a four-cycle reset pulse", n - low_edge));
        if (n == high_edge + 6 && fill_ready !== 1'b1)
          fail("fill_ready still low at E + 6 after a four-cycle reset pulse");
        if (n >= low_edge + 3 && result_valid !== 1'b0)
          fail($sformatf("result_valid high at F + %0d of a four-cycle reset pulse", n - low_edge));

        // a ready raised at aclk edge r is sampled at r + 2
        if (int'(n % 2) == aclk_parity && n >= low_edge + 5 && n <= high_edge + 7 && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0))
          fail($sformatf("AXI4-Lite ready raised at F + %0d of a four-cycle reset pulse", n - 2 - low_edge));
      end
    endtask

    static task automatic test_reset_pulse();
      job_t job;
      logic [127:0] beats [$];
      logic [31:0] data;
      logic [1:0] response;
      bit responded;
      int bank;
      int cut_beats;
      int cuts [4];
      int aclk_parity;
      longint low_edge;
      longint high_edge;
      longint ready_edge;
      longint handshake_edge;
      longint first_after;
      random_image();
      fill_image();
      @(posedge aclk);
      aclk_parity = int'(cycle % 2);
      cuts = '{0, 0, 0, 0};

      for (int trial = 0; trial < 8; trial++) begin
        bank = trial % 6;

        // sticky overflow flag of one tile
        write_ok(STATUS, 32'h0000_FF00);
        overflow_flags = '0;
        for (int t = 0; t < 8; t++)
          set_bias(t, (t == trial) ? 64'h7FFF_FFFF_FFFF_FF00 : 64'd0);
        job = default_job();
        job.weight_signed = 1'b0;
        job.activation_signed = 1'b0;
        job.bias_enable = 1'b1;
        job.count1 = 8'd0;
        run_job(job, "overflow before the reset pulse");
        if (overflow_flags == 8'd0)
          fail("no overflow flag set before the reset pulse");

        // registers away from their reset values
        job = '0;
        job.precision = 2'($urandom % 3);
        job.weight_signed = 1'($urandom);
        job.activation_signed = 1'($urandom);
        job.shift = 6'(1 + $urandom % 40);
        job.bias_enable = 1'b1;
        job.count0 = 8'd3;
        job.count1 = 8'd23;
        job.weight_base = 7'd3;
        job.weight_stride0 = 7'd1;
        job.weight_stride1 = 7'd4;
        job.weight_stride2 = 7'd9;
        job.activation_base = 7'(1 + $urandom % 127);
        job.activation_stride0 = 7'd3;
        job.activation_stride1 = 7'd5;
        job.activation_stride2 = 7'd7;
        job.vector_select = 8'(1 + $urandom % 255);
        random_biases();
        configure(job, 1'b0);
        for (int b = 0; b < 8; b++)
          set_fill_pointer(b, (b == bank) ? 7'd104 : 7'(11 + 13 * b));

        // The job reads weight words 3 to 98, and the fill writes from word 104 until the reset and from word 0
        // after it, so no read of the cut job meets a fill write.
        ready_mode = (trial < 4) ? 0 : 1;
        ready_percent = 50;
        start_job(job, 0);
        low_edge = job_start_edge + 22 + trial;
        high_edge = low_edge + 4;
        beats.delete();
        for (int i = 0; i < 40; i++)
          beats.push_back({$urandom, $urandom, $urandom, $urandom});
        cut_beats = -1;
        fork
          begin
            wait_drive(job_start_edge + 12);
            fill_stream(bank, beats, 1'b1);
          end
          begin
            wait_drive(low_edge);
            rst_n = 1'b0;
            fork
              watch_reset_pulse(low_edge, high_edge, aclk_parity);
              begin
                wait_drive(low_edge + 1);
                axi_read(STATUS, 1'b0, data, response, responded);
                handshake_edge = read_edge;
              end
              begin
                wait_drive(low_edge + 3);
                cut_beats = beat_index;
                wait_drive(high_edge);
                rst_n = 1'b1;
                model_core_reset();
              end
            join
          end
        join
        ready_mode = 0;

        // STATUS read presented during the pulse
        ready_edge = high_edge + 6;
        if (int'(ready_edge % 2) != aclk_parity)
          ready_edge++;
        if (!responded || response !== OKAY || data !== 32'd0)
          fail($sformatf("STATUS read presented during the reset pulse returned 0x%08h, %b", data, response));
        if (handshake_edge != ready_edge + 2)
          fail($sformatf("STATUS read presented during the reset pulse handshaken at E + %0d, expected E + %0d",
                         handshake_edge - high_edge, ready_edge + 2 - high_edge));

        // fill beats
        first_after = -1;
        foreach (fill_accept_edges[i])
          if (fill_accept_edges[i] > low_edge + 2 && first_after < 0)
            first_after = fill_accept_edges[i];
        if (first_after != high_edge + 6)
          fail($sformatf("first fill beat after the reset pulse taken at E + %0d, expected E + 6", first_after - high_edge));

        // cut packet and result stream
        if (partial_beats.size() != cut_beats)
          fail($sformatf("reset pulse left %0d beats of the cut packet, %0d were taken up to F + 2", partial_beats.size(), cut_beats));
        for (int k = 0; k < partial_beats.size() && k < 4; k++)
          if (received.size() >= expected.size() || partial_beats[k] !== expected[received.size()][128*k +: 128])
            fail($sformatf("beat %0d of the packet cut by the reset pulse is wrong", k));
        if (cut_beats >= 0 && cut_beats < 4)
          cuts[cut_beats]++;
        partial_beats.delete();
        idle_cycles(40);
        if (last_beat_edge > low_edge + 2)
          fail($sformatf("result beat taken at F + %0d after the reset pulse", last_beat_edge - low_edge));
        if (valid_rise_edge > low_edge + 2)
          fail($sformatf("result_valid rose at F + %0d after the reset pulse", valid_rise_edge - low_edge));
        $display("reset pulse trial %0d: F at START + %0d, packet cut after %0d beats, %0d packets before it, STATUS read at E + %0d",
                 trial, low_edge - job_start_edge, cut_beats, received.size(), handshake_edge - high_edge);
        check_packets(1'b1, $sformatf("packets before reset pulse trial %0d", trial));
        check_registers(1'b0, $sformatf("registers after reset pulse trial %0d", trial));

        // Full job over every word, both fill runs included. Precisions 0 and 2 use every operand bit and a small
        // shift keeps the low bits, so a lost fill word cannot hide in the readout.
        job = '0;
        job.precision = ($urandom % 2) ? 2'd2 : 2'd0;
        job.weight_signed = 1'($urandom);
        job.activation_signed = 1'($urandom);
        job.shift = 6'($urandom % 8);
        job.bias_enable = 1'($urandom);
        job.count0 = 8'd3;
        job.count1 = 8'd31;
        job.weight_stride0 = 7'd1;
        job.weight_stride1 = 7'd4;
        job.activation_base = 7'($urandom);
        job.activation_stride0 = 7'd1;
        job.activation_stride1 = 7'd4;
        job.vector_select = 8'($urandom);
        random_biases();
        configure(job, 1'b1);
        start_job(job, 0);
        finish_job($sformatf("full job after reset pulse trial %0d", trial));
      end

      foreach (cuts[k])
        if (cuts[k] == 0)
          fail($sformatf("no reset pulse cut a packet after %0d beats", k));
    endtask

    // AXI4-LITE RESET ALONE (R4 mirror)
    static task automatic test_axi_reset();
      job_t job;
      logic [1:0] response;
      bit responded;
      logic [31:0] data;
      int packets;
      logic [6:0] pointer_value;
      logic [6:0] pointer_previous;
      random_image();
      fill_image();

      // mid-traffic: a job, a fill stream and register traffic; the job goes on and finishes exactly
      for (int trial = 0; trial < 3; trial++) begin
        job = random_job(60);
        job.count1 = 8'd40;
        job.count0 = 8'd3;
        job.level = 2'd0;
        job.count2 = 8'd0;
        random_biases();
        configure(job, 1'b0);
        ready_mode = 1;
        ready_percent = 60;
        pointer_previous = fill_pointer[5];
        pointer_value = pointer_previous;
        start_job(job, 0);
        fork
          begin
            for (int k = 0; k < 40 && aresetn; k++) begin
              pointer_previous = pointer_value;
              pointer_value = 7'($urandom);
              axi_write(FILL_POINTER + 12'd20, {25'd0, pointer_value}, 4'hF, 1'b0, response, responded);
              if (responded)
                pointer_previous = pointer_value;
              if (!aresetn)
                break;
              axi_read(STATUS, 1'b0, data, response, responded);
            end
          end
          begin
            idle_cycles(40 + 13 * trial);
            #(period_ns * (0.2 + 0.3 * trial));
            aresetn = 1'b0;
            idle_cycles(8 + 2 * trial);
            align_aclk();
            aresetn = 1'b1;
            axi_read(MODE, 1'b1, data, response, responded);
            if (!responded || response !== OKAY || data !== mode_word(current))
              fail($sformatf("MODE read in the first cycle after aresetn gave 0x%08h, %b", data, response));
          end
        join
        ready_mode = 0;
        finish_job($sformatf("job across aresetn trial %0d", trial));
        read_ok(FILL_POINTER + 12'd20, data);
        if (data[6:0] !== pointer_value && data[6:0] !== pointer_previous)
          fail($sformatf("fill pointer 0x%0h after aresetn, expected 0x%0h or 0x%0h", data, pointer_previous, pointer_value));
        fill_pointer[5] = data[6:0];
        check_registers(1'b0, "registers after aresetn in mid-traffic");
      end

      // a write in the aclk cycle before aresetn, then an access in the first cycle after it
      for (int trial = 0; trial < 10; trial++) begin
        bit is_start;
        bit first_responded;
        logic [1:0] first_response;
        logic [31:0] new_mode;
        job_t old_config;
        is_start = trial % 2;
        job = random_job(8);
        configure(job, 1'b0);
        old_config = current;
        new_mode = 32'h0010_0D12;
        fork
          begin
            if (is_start)
              axi_write(CONTROL, 32'd1, 4'hF, 1'b0, first_response, first_responded);
            else
              axi_write(MODE, new_mode, 4'hF, 1'b0, first_response, first_responded);
          end
          begin
            @(write_handshake);
            wait_drive(write_edge + trial + 1);
            aresetn = 1'b0;
            idle_cycles(6);
            align_aclk();
            aresetn = 1'b1;
            if (trial % 3 == 0)
              axi_read(LOOP_COUNT, 1'b1, data, response, responded);
            else
              axi_write(FILL_POINTER + 12'd24, {25'd0, fill_pointer[6]}, 4'hF, 1'b1, response, responded);
            if (!responded || response !== OKAY)
              fail($sformatf("%s in the first cycle after aresetn answered %b (trial %0d, write before the reset %s, answered %b)",
                             (trial % 3 == 0) ? "read" : "write", response, trial, first_responded ? "done" : "cut",
                             first_response));
          end
        join
        idle_cycles(60);
        wait_idle("write before aresetn");
        wait_quiet(40);
        if (is_start) begin
          model_job(job, 0, packets);
          if (received.size() != 0 && received.size() != expected.size())
            fail($sformatf("START cut by aresetn gave %0d of %0d packets", received.size(), expected.size()));
          if (first_responded && first_response !== OKAY)
            fail($sformatf("START before aresetn answered %b", first_response));
          if (received.size() != 0 || first_responded) begin
            check_packets(1'b0, "START before aresetn");
            overflow_flags |= job_overflow;
          end else
            check_packets(1'b1, "START before aresetn");
        end else begin
          read_ok(MODE, data);
          if (data !== new_mode && data !== mode_word(old_config))
            fail($sformatf("MODE 0x%08h after aresetn, expected old or new", data));
          if (first_responded && (first_response !== OKAY || data !== new_mode))
            fail("MODE write answered before aresetn is not in effect");
          if (data === new_mode) begin
            current.precision = 2'd2;
            current.weight_signed = 1'b1;
            current.activation_signed = 1'b0;
            current.shift = 6'd13;
            current.level = 2'd0;
            current.bias_enable = 1'b1;
          end
          check_packets(1'b0, "no packets after MODE write and aresetn");
        end
        check_registers(1'b0, $sformatf("registers after aresetn trial %0d", trial));
      end

      // aresetn sampled low on the aclk edge that raises the readies: the manager withdraws its valids before the
      // slave is reset, so the write is neither taken nor answered
      begin
        logic [31:0] old_mode;
        read_ok(MODE, old_mode);
        fork
          axi_write(MODE, old_mode ^ 32'h0000_0010, 4'hF, 1'b0, response, responded);
          begin
            wait (s_axi_awvalid);
            aresetn = 1'b0;
            idle_cycles(8);
            align_aclk();
            aresetn = 1'b1;
          end
        join
        if (responded)
          fail("write withdrawn by aresetn was answered");
        read_expect(MODE, old_mode, "write withdrawn by aresetn");
      end

      // a completed START, then aresetn: nothing is replayed
      job = random_job(8);
      run_job(job, "job before a quiet aresetn");
      aresetn = 1'b0;
      idle_cycles(8);
      align_aclk();
      aresetn = 1'b1;
      idle_cycles(60);
      check_packets(1'b0, "nothing replayed after aresetn");
      check_registers(1'b0, "registers after a quiet aresetn");
      run_job(job, "job after a quiet aresetn");
    endtask

    // AXI4-LITE ERRORS (R12)
    static task automatic test_axi_errors();
      job_t job;
      job_t busy_job;
      logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit write_done;
      bit read_done;
      logic [31:0] data;
      longint write_at;
      longint read_at;
      random_image();
      fill_image();
      job = random_job(30);
      random_biases();
      configure(job, 1'b1);
      check_registers(1'b0, "initial registers");

      // responses held by a slow manager stay unchanged until taken
      response_delay = 5;
      write_ok(VECTOR_SELECT, 32'h0000_005A);
      current.vector_select = 8'h5A;
      read_expect(VECTOR_SELECT, 32'h0000_005A, "read held by rready");
      write_expect(PARAMETERS, 32'd0, 4'hF, SLVERR, "SLVERR held by bready");
      read_error(12'h028, "SLVERR held by rready");
      response_delay = 0;

      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
        read_error(unmapped[i], "unmapped read");
      end
      for (int offset = 1; offset < 4; offset++) begin
        write_expect(MODE + 12'(offset), 32'h0000_0001, 4'hF, SLVERR, "unaligned write");
        read_error(MODE + 12'(offset), "unaligned read");
        write_expect(BIAS_HIGH + 12'(offset), 32'h1234_5678, 4'hF, SLVERR, "unaligned bias write");
      end
      write_expect(MODE, 32'h0000_0002, 4'b0111, SLVERR, "partial strobe");
      write_expect(LOOP_COUNT, 32'h0000_0000, 4'b0001, SLVERR, "partial strobe");
      write_expect(VECTOR_SELECT, 32'h0000_0000, 4'b0000, SLVERR, "empty strobe");
      write_expect(BIAS_LOW, 32'h0000_0000, 4'b1110, SLVERR, "partial strobe");
      write_expect(CONTROL, 32'h0000_0001, 4'b1110, SLVERR, "partial strobe on START");
      write_expect(PARAMETERS, 32'h0000_0000, 4'hF, SLVERR, "read-only PARAMETERS");
      write_expect(MODE, mode_word(job) | 32'h3, 4'hF, SLVERR, "PRECISION 3");
      write_expect(MODE, mode_word(job) | 32'h3_0000, 4'hF, SLVERR, "ACC_LEVEL 3");
      write_expect(MODE, 32'h0003_0003, 4'hF, SLVERR, "both fields illegal");
      idle_cycles(30);
      check_packets(1'b0, "no job from a partial START");
      check_registers(1'b0, "registers after refused writes");

      // reserved bits read as zero
      write_ok(MODE, 32'hFFFD_C0F2);
      current.precision = 2'd2;
      current.weight_signed = 1'b1;
      current.activation_signed = 1'b1;
      current.shift = 6'd0;
      current.level = 2'd1;
      current.bias_enable = 1'b1;
      write_ok(LOOP_COUNT, 32'hFF01_0203);
      current.count0 = 8'd3;
      current.count1 = 8'd2;
      current.count2 = 8'd1;
      write_ok(WEIGHT_BASE, 32'hFFFF_FF85);
      current.weight_base = 7'h05;
      write_ok(WEIGHT_STRIDE, 32'hFFFF_FFFF);
      current.weight_stride0 = 7'h7F;
      current.weight_stride1 = 7'h7F;
      current.weight_stride2 = 7'h7F;
      write_ok(ACTIVATION_BASE, 32'h0000_0080);
      current.activation_base = 7'h00;
      write_ok(ACTIVATION_STRIDE, 32'h8081_8283);
      current.activation_stride0 = 7'h03;
      current.activation_stride1 = 7'h02;
      current.activation_stride2 = 7'h01;
      write_ok(VECTOR_SELECT, 32'hFFFF_FF3C);
      current.vector_select = 8'h3C;
      write_ok(STATUS, 32'hFFFF_00FF);
      write_ok(CONTROL, 32'h0000_0000);
      write_ok(CONTROL, 32'hFFFF_FFFE);
      read_expect(CONTROL, 32'd0, "CONTROL reads zero");
      idle_cycles(30);
      check_packets(1'b0, "CONTROL write of zero starts nothing");
      check_registers(1'b0, "reserved bits");
      run_job(current, "job on the reserved-bit configuration");

      // bias staging: the low half waits for the high half, and a read returns the committed value
      write_ok(BIAS_LOW + 12'd24, 32'hDEAD_BEEF);
      read_expect(BIAS_LOW + 12'd24, bias[3][31:0], "bias low before its high half");
      write_ok(BIAS_HIGH + 12'd24, 32'h0000_0012);
      bias[3] = 64'h0000_0012_DEAD_BEEF;
      read_expect(BIAS_LOW + 12'd24, 32'hDEAD_BEEF, "bias low after commit");
      read_expect(BIAS_HIGH + 12'd24, 32'h0000_0012, "bias high after commit");

      // a write and a read pending together: the write goes first
      fork
        begin
          axi_write(VECTOR_SELECT, 32'h0000_0099, 4'hF, 1'b0, write_response, write_done);
          write_at = write_edge;
        end
        begin
          axi_read(VECTOR_SELECT, 1'b0, data, read_response, read_done);
          read_at = read_edge;
        end
      join
      current.vector_select = 8'h99;
      if (write_response !== OKAY || read_response !== OKAY)
        fail("simultaneous write and read failed");
      if (data !== 32'h99)
        fail($sformatf("read pending with a write returned 0x%08h, so the write did not go first", data));
      if (read_at <= write_at)
        fail("read accepted before the pending write");

      // configuration writes and START while busy are refused and change nothing (R12: no torn bias)
      busy_job = default_job();
      busy_job.bias_enable = 1'b1;
      busy_job.count1 = 8'd60;
      configure(busy_job, 1'b0);
      start_job(busy_job, 0);
      write_expect(MODE, 32'h0000_0001, 4'hF, SLVERR, "MODE while busy");
      write_expect(LOOP_COUNT, 32'h0000_0001, 4'hF, SLVERR, "LOOP_COUNT while busy");
      write_expect(WEIGHT_BASE, 32'h0000_0001, 4'hF, SLVERR, "WEIGHT_BASE while busy");
      write_expect(WEIGHT_STRIDE, 32'h0000_0001, 4'hF, SLVERR, "WEIGHT_STRIDE while busy");
      write_expect(ACTIVATION_BASE, 32'h0000_0001, 4'hF, SLVERR, "ACTIVATION_BASE while busy");
      write_expect(ACTIVATION_STRIDE, 32'h0000_0001, 4'hF, SLVERR, "ACTIVATION_STRIDE while busy");
      write_expect(VECTOR_SELECT, 32'h0000_0001, 4'hF, SLVERR, "VECTOR_SELECT while busy");
      write_expect(BIAS_LOW + 12'd8, 32'h0000_0001, 4'hF, SLVERR, "BIAS_LOW while busy");
      write_expect(BIAS_HIGH + 12'd8, 32'h7000_0001, 4'hF, SLVERR, "BIAS_HIGH while busy");
      write_expect(CONTROL, 32'h0000_0001, 4'hF, SLVERR, "START while busy");
      write_expect(CONTROL, 32'h0000_0000, 4'hF, OKAY, "CONTROL write of zero while busy");
      write_ok(FILL_POINTER + 12'd28, 32'h0000_0011);
      fill_pointer[7] = 7'h11;
      write_ok(STATUS, 32'h0000_FF00);
      read_ok(STATUS, data);
      if (data[0] !== 1'b1)
        fail("BUSY low while the job runs");
      finish_job("job while refused writes");
      check_registers(1'b0, "registers after writes while busy");
      write_ok(BIAS_LOW + 12'd8, 32'h0000_0001);
      write_ok(BIAS_HIGH + 12'd8, 32'h7000_0001);
      bias[1] = 64'h7000_0001_0000_0001;
      run_job(busy_job, "job after the refused bias");
    endtask

    // RANDOM JOBS
    static task automatic test_random();
      job_t job;
      random_image();
      fill_image();
      for (int k = 0; k < 24; k++) begin
        job = random_job(48);
        if ($urandom % 3 == 0)
          random_biases();
        ready_mode = $urandom % 4;
        ready_percent = 20 + $urandom % 70;
        stall_percent = ($urandom % 2) ? 0 : $urandom % 25;
        if (ready_mode == 2)
          ready_mode = 1;
        configure(job, 1'b0);
        if ($urandom % 3 == 0) begin
          logic [7:0] clear;
          clear = 8'($urandom);
          write_ok(STATUS, {16'd0, clear, 8'd0});
          overflow_flags &= ~clear;
        end
        start_job(job, 0);
        finish_job($sformatf("random job %0d", k));
      end
      stall_percent = 0;
      ready_mode = 0;
    endtask

  endclass

  // Both clocks change in one process so that every aclk edge lands in the same time step as a clk edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    ready_random <= (($urandom % 100) < ready_percent);
    ready_toggle <= !ready_toggle;
    stall_random <= (stall_percent > 0) && (($urandom % 100) < stall_percent);
  end

  initial begin : write_server
    int waited;
    forever begin
      wait (write_requests != write_completions);
      write_result_valid = 1'b0;
      write_result = 2'b11;
      if (!write_request_aligned) begin
        @(posedge aclk);
        @(negedge clk);
      end
      s_axi_awaddr = write_request_address;
      s_axi_wdata = write_request_data;
      s_axi_wstrb = write_request_strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      forever begin
        @(posedge aclk);
        if (s_axi_awready && s_axi_wready)
          break;
        if (!aresetn || waited > 3000)
          break;
        waited++;
      end
      if (s_axi_awready && s_axi_wready) begin
        write_edge = cycle;
        -> write_handshake;
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = (response_delay == 0);
        waited = 0;
        forever begin
          @(posedge aclk);
          if (!aresetn || (s_axi_bvalid && s_axi_bready) || waited > 3000)
            break;
          if (s_axi_bvalid && waited >= response_delay) begin
            @(negedge clk);
            s_axi_bready = 1'b1;
          end
          waited++;
        end
        if (aresetn && s_axi_bvalid) begin
          write_result = s_axi_bresp;
          write_result_valid = 1'b1;
        end else if (aresetn)
          Bench::fail($sformatf("no write response from 0x%03h", write_request_address));
      end else if (aresetn)
        Bench::fail($sformatf("write to 0x%03h never accepted", write_request_address));
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      write_completions++;
    end
  end

  initial begin : read_server
    int waited;
    forever begin
      wait (read_requests != read_completions);
      read_result_valid = 1'b0;
      read_result = 2'b11;
      read_result_data = 'x;
      if (!read_request_aligned) begin
        @(posedge aclk);
        @(negedge clk);
      end
      s_axi_araddr = read_request_address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        @(posedge aclk);
        if (s_axi_arready || !aresetn || waited > 3000)
          break;
        waited++;
      end
      if (s_axi_arready) begin
        read_edge = cycle;
        -> read_handshake;
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = (response_delay == 0);
        waited = 0;
        forever begin
          @(posedge aclk);
          if (!aresetn || (s_axi_rvalid && s_axi_rready) || waited > 3000)
            break;
          if (s_axi_rvalid && waited >= response_delay) begin
            @(negedge clk);
            s_axi_rready = 1'b1;
          end
          waited++;
        end
        if (aresetn && s_axi_rvalid) begin
          read_result_data = s_axi_rdata;
          read_result = s_axi_rresp;
          read_result_valid = 1'b1;
        end else if (aresetn)
          Bench::fail($sformatf("no read data from 0x%03h", read_request_address));
      end else if (aresetn)
        Bench::fail($sformatf("read of 0x%03h never accepted", read_request_address));
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      read_completions++;
    end
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      areset_low_edges++;
      areset_high_edges = 0;
    end else begin
      areset_high_edges++;
      areset_low_edges = 0;
    end
    if (!powered) begin
      // nothing to judge yet
    end else if (s_axi_awready !== s_axi_wready)
      Bench::fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    // The master drops its valids when aresetn falls, before the slave's synchronizer has reset it.
    if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid) && aresetn && areset_high_edges > 3)
      Bench::fail("awready or wready high without both valids");
    if (powered && areset_low_edges >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      Bench::fail("AXI4-Lite handshake signal high during aresetn");
    if (powered && core_reset_window && (s_axi_awready || s_axi_arready))
      Bench::fail("AXI4-Lite address accepted while the core is in reset");
    if (powered && aresetn && areset_high_edges > 1) begin
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
        Bench::fail("write response changed before bready");
      if (previous_rvalid && !previous_rready && (!s_axi_rvalid || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
        Bench::fail("read data changed before rready");
    end
    if (powered && s_axi_bvalid && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
      Bench::fail($sformatf("write response %b", s_axi_bresp));
    if (powered && s_axi_rvalid && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
      Bench::fail($sformatf("read response %b", s_axi_rresp));
    if (powered && s_axi_rvalid && s_axi_rresp === SLVERR && s_axi_rdata !== 32'd0)
      Bench::fail("SLVERR read data is not zero");
    if (s_axi_bvalid && s_axi_bready)
      write_transfers++;
    if (s_axi_rvalid && s_axi_rready)
      read_transfers++;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_high_edges == 0 && beat_index != 0) begin
        for (int k = 0; k < beat_index; k++)
          partial_beats.push_back(assembling[128*k +: 128]);
        beat_index = 0;
      end
      reset_high_edges++;
      reset_low_edges = 0;
    end

    if (core_reset_window && result_valid)
      Bench::fail($sformatf("result_valid high while the core is in reset (rst_n low for %0d edges, high for %0d)", reset_low_edges, reset_high_edges));
    if (core_reset_window && fill_ready)
      Bench::fail($sformatf("fill_ready high while the core is in reset (rst_n low for %0d edges, high for %0d)", reset_low_edges, reset_high_edges));

    if (powered && rst_n && reset_high_edges > 6 && previous_valid && !previous_ready) begin
      if (!result_valid)
        Bench::fail("result_valid fell while result_ready was low");
      else if (result_data !== previous_data || result_last !== previous_last)
        Bench::fail("result beat changed while result_ready was low");
    end

    if (powered && result_valid && !previous_valid)
      valid_rise_edge = cycle;

    if (powered && result_valid && result_ready) begin
      if (beat_index == 0)
        packet_first_edge = cycle;
      if (result_last !== (beat_index == 3))
        Bench::fail($sformatf("result_last is %b on beat %0d", result_last, beat_index));
      assembling[128*beat_index +: 128] = result_data;
      last_beat_edge = cycle;
      if (beat_index == 3) begin
        received.push_back(assembling);
        received_edge.push_back(packet_first_edge);
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;
    previous_last = result_last;
  end


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    Bench::model_core_reset();
    Bench::power_on();
    if (!(test_name inside {"workload", "precision", "config", "stall", "flush", "backpressure", "fill", "core_reset",
                            "reset_pulse", "axi_reset", "axi_errors", "random"}))
      Bench::fail($sformatf("unknown test %s", test_name));
    else begin
      test_go = 1'b1;
      wait (test_done);
    end
    Bench::idle_cycles(20);
    if (result_valid)
      Bench::fail("result_valid high at the end of the run");
    Bench::finish_run();
  end

  // One block per test keeps each in its own simulator function.
  initial begin wait (test_go); if (test_name == "workload") begin Bench::test_workload(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "precision") begin Bench::test_precision(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "config") begin Bench::test_config(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "stall") begin Bench::test_stall(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "flush") begin Bench::test_flush(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "backpressure") begin Bench::test_backpressure(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "fill") begin Bench::test_fill(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "core_reset") begin Bench::test_core_reset(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "reset_pulse") begin Bench::test_reset_pulse(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "axi_reset") begin Bench::test_axi_reset(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "axi_errors") begin Bench::test_axi_errors(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "random") begin Bench::test_random(); test_done = 1'b1; end end

  // WATCHDOG
  initial begin
    #(period_ns * 400000);
    Bench::fail("watchdog expired");
    Bench::finish_run();
  end

endmodule
