`timescale 1ns/1ps
module mlp_tile_tb;
  import mlp_pkg::*;

  localparam int M = MULTIPLIERS_PER_TILE;
  localparam int OPERAND = 24 * M;
  localparam int LANES = 3 * M;
  localparam int STAGES = 8;                 // input, three multiplier stages, tree, accumulator, readout 1, readout

  // CLOCK
  real period_ns = 0.889;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic stall = 1'b0;
  logic flush = 1'b0;
  logic operand_valid = 1'b0;
  logic pass_first = 1'b0;
  logic pass_last = 1'b0;
  logic [OPERAND-1:0] weight = '0;
  logic [OPERAND-1:0] activation = '0;
  logic [1:0] precision = '0;
  logic weight_signed = 1'b0;
  logic activation_signed = 1'b0;
  logic [5:0] shift = '0;
  logic bias_enable = 1'b0;
  logic [63:0] bias = '0;
  logic overflow_clear = 1'b0;
  logic [63:0] result;

  logic rst_n_pin = 1'b0;
  logic stall_pin = 1'b0;
  logic flush_pin = 1'b0;
  logic [1:0] precision_pin = '0;
  logic weight_signed_pin = 1'b0;
  logic activation_signed_pin = 1'b0;
  logic [5:0] shift_pin = '0;
  logic bias_enable_pin = 1'b0;
  logic [63:0] bias_pin = '0;
  logic overflow_clear_pin = 1'b0;

  // Class methods set the values above. Verilator does not rerun the combinational logic that reads a variable
  // written inside a class method, so this process copies every change onto the pins in the same time step.
  initial forever begin
    @(rst_n or stall or flush or precision or weight_signed or activation_signed or shift or bias_enable or bias or
      overflow_clear);
    rst_n_pin = rst_n;
    stall_pin = stall;
    flush_pin = flush;
    precision_pin = precision;
    weight_signed_pin = weight_signed;
    activation_signed_pin = activation_signed;
    shift_pin = shift;
    bias_enable_pin = bias_enable;
    bias_pin = bias;
    overflow_clear_pin = overflow_clear;
  end
  logic result_valid;
  logic overflow;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  mlp_tile dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .stall(stall_pin),
    .flush(flush_pin),
    .operand_valid(operand_valid),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .weight(weight),
    .activation(activation),
    .precision(precision_pin),
    .weight_signed(weight_signed_pin),
    .activation_signed(activation_signed_pin),
    .shift(shift_pin),
    .bias_enable(bias_enable_pin),
    .bias(bias_pin),
    .overflow_clear(overflow_clear_pin),
    .result(result),
    .result_valid(result_valid),
    .overflow(overflow),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STEP QUEUE AND PIPELINE MODEL
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic [95:0] weight;
    logic [95:0] activation;
  } step_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic [63:0] value;                      // step sum before the accumulator, accumulator value after it
  } stage_t;

  step_t steps [$];
  stage_t stages [STAGES];
  longint accumulator;
  bit flag;                                  // sticky overflow of the model
  int failures = 0;
  int readouts_expected = 0;
  int readouts_seen = 0;
  bit stall_sampled = 1'b0;
  bit flush_sampled = 1'b0;
  int reset_edges = 0;                       // edges since rst_n was last sampled low
  int quiet_edges = 100;                     // edges since the last overflow event or clear
  longint last_overflow_edge = -1;
  longint capture_edges [$];
  bit presented = 1'b0;                      // the driver put steps[0] on the ports for the coming edge
  bit clear_pending = 1'b0;
  int low_edges = 0;

  // BENCH PROCEDURES
  class Bench;

    static function automatic void fail(input string message);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    endfunction

    static task automatic finish_run();
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures", failures);
      $finish;
    endtask

    static task automatic idle_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    // ARITHMETIC MODEL
    static function automatic longint extend(input logic [23:0] value, input int bits, input bit is_signed);
      longint result;
      result = longint'(value) & ((longint'(1) << bits) - 1);
      if (is_signed && value[bits-1])
        result = result - (longint'(1) << bits);
      return result;
    endfunction

    static function automatic longint multiplier_value(input logic [23:0] w, input logic [23:0] a, input int mode,
                                                       input bit signed_weight, input bit signed_activation);
      longint total;
      total = 0;
      if (mode == 0) begin
        for (int j = 0; j < 3; j++)
          total += extend(24'(w[8*j +: 8]), 8, signed_weight) * extend(24'(a[8*j +: 8]), 8, signed_activation);
      end else if (mode == 1) begin
        total = extend(24'(w[15:0]), 16, signed_weight) * extend(24'(a[15:0]), 16, signed_activation);
      end else begin
        total = extend(w, 24, signed_weight) * extend(a, 24, signed_activation);
      end
      return total;
    endfunction

    static function automatic longint step_value(input logic [95:0] w, input logic [95:0] a);
      longint total;
      total = 0;
      for (int m = 0; m < M; m++)
        total += multiplier_value(w[24*m +: 24], a[24*m +: 24], precision, weight_signed, activation_signed);
      return total;
    endfunction

    static function automatic longint round_shift(input longint value, input int amount);
      longint quotient;
      logic [63:0] remainder;
      logic [63:0] half;
      if (amount == 0)
        return value;
      quotient = value >>> amount;
      remainder = value & ((64'd1 << amount) - 64'd1);
      half = 64'd1 << (amount - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    // Typed-in expectations that the model must reproduce (R1 corners, ties).
    static task automatic check_model();
      if (multiplier_value(24'h0000FF, 24'h0000FF, 0, 0, 0) != 65025) fail("model: 0xFF x 0xFF unsigned");
      if (multiplier_value(24'h0000FF, 24'h0000FF, 0, 1, 1) != 1) fail("model: 0xFF x 0xFF signed");
      if (multiplier_value(24'h000080, 24'h000001, 0, 0, 0) != 128) fail("model: 0x80 x 0x01 unsigned");
      if (multiplier_value(24'h00007F, 24'h000080, 0, 0, 1) != -16256) fail("model: 0x7F x 0x80 unsigned by signed");
      if (multiplier_value(24'h12FFFF, 24'h34FFFF, 1, 0, 0) != 64'd4294836225) fail("model: 16-bit all ones");
      if (multiplier_value(24'hFFFFFF, 24'hFFFFFF, 2, 0, 0) != 64'd281474943156225) fail("model: 24-bit all ones");
      if (round_shift(5, 1) != 2 || round_shift(-5, 1) != -2 || round_shift(7, 1) != 4 || round_shift(-7, 1) != -4)
        fail("model: ties at shift 1");
      if (round_shift(64'sh4000000000000000, 63) != 0 || round_shift(64'sh7FFFFFFFFFFFFFFF, 63) != 1 ||
          round_shift(64'sh8000000000000000, 63) != -1)
        fail("model: shift 63");
    endtask

    // STEP GENERATION
    static function automatic void add_step(input logic [95:0] w, input logic [95:0] a, input bit first, input bit last);
      step_t step;
      step.valid = 1'b1;
      step.first = first;
      step.last = last;
      step.weight = w;
      step.activation = a;
      steps.push_back(step);
    endfunction

    static function automatic void add_bubbles(input int count);
      step_t step;
      step = '0;
      repeat (count)
        steps.push_back(step);
    endfunction

    static function automatic logic [95:0] random_operand();
      return {$urandom, $urandom, $urandom};
    endfunction

    // A pass of n random steps; passes shorter than four steps wait so that readouts stay four cycles apart.
    static function automatic void add_random_pass(input int count);
      if (count < 4)
        add_bubbles(4 - count);
      for (int k = 0; k < count; k++)
        add_step(random_operand(), random_operand(), k == 0, k == count - 1);
    endfunction

    static task automatic drain();
      longint start;
      start = cycle;
      while ((steps.size() != 0 || busy()) && cycle - start < 200000)
        @(negedge clk);
      idle_cycles(4);
      if (steps.size() != 0 || busy())
        fail("pipeline did not drain");
    endtask

    static function automatic bit busy();
      for (int s = 0; s < STAGES; s++)
        if (stages[s].valid)
          return 1'b1;
      return 1'b0;
    endfunction

    static task automatic set_config(input int mode, input bit signed_weight, input bit signed_activation,
                                     input int amount, input bit use_bias, input logic [63:0] value);
      drain();
      precision = 2'(mode);
      weight_signed = signed_weight;
      activation_signed = signed_activation;
      shift = 6'(amount);
      bias_enable = use_bias;
      bias = value;
      idle_cycles(3);
    endtask

    static task automatic check_readouts(input string label);
      if (readouts_expected == 0)
        fail($sformatf("%s: no readouts", label));
      if (readouts_seen != readouts_expected)
        fail($sformatf("%s: %0d readouts seen, %0d expected", label, readouts_seen, readouts_expected));
      readouts_seen = 0;
      readouts_expected = 0;
    endtask

    static task automatic reset_tile(input int length);
      @(negedge clk);
      rst_n = 1'b0;
      idle_cycles(length);
      rst_n = 1'b1;
      idle_cycles(4);
    endtask

    // EXHAUSTIVE 8x8 PRODUCTS (R1)
    static task automatic test_products8();
      logic [95:0] w;
      logic [95:0] a;
      int index;
      int pair;
      int lane;
      int count;
      check_model();
      for (int order = 0; order < 2; order++)
        for (int signs = 0; signs < 4; signs++) begin
          set_config(0, signs[0], signs[1], 0, 0, 64'd0);
          index = 0;
          count = 0;
          while (index < 65536) begin
            w = '0;
            a = '0;
            for (lane = 0; lane < LANES; lane++) begin
              pair = (order == 0) ? index : ((index * 40503 + 12345) & 65535);
              if (index < 65536) begin
                w[24 * (lane / 3) + 8 * (lane % 3) +: 8] = 8'(pair);
                a[24 * (lane / 3) + 8 * (lane % 3) +: 8] = 8'(pair >> 8);
              end
              index++;
            end
            add_step(w, a, count % 4 == 0, count % 4 == 3 || index >= 65536);
            count++;
            if (steps.size() > 64)
              wait (steps.size() < 32);
          end
          drain();
        end
      check_readouts("exhaustive 8x8");
    endtask

    // 16 AND 24-BIT CORNERS (R1)
    static task automatic test_wide();
      logic [23:0] corners [14] = '{24'hFFFFFF, 24'h800000, 24'h7FFFFF, 24'h000001, 24'h00FFFF, 24'h008000,
                                    24'h007FFF, 24'hFF8000, 24'h12FFFF, 24'h808080, 24'h010101, 24'h000000,
                                    24'hFFFF01, 24'h7F8001};
      logic [95:0] w;
      logic [95:0] a;
      check_model();
      for (int mode = 0; mode < 3; mode++)
        for (int signs = 0; signs < 4; signs++) begin
          set_config(mode, signs[0], signs[1], 0, 0, 64'd0);
          for (int i = 0; i < 14; i++)
            for (int j = 0; j < 14; j++) begin
              w = '0;
              a = '0;
              for (int m = 0; m < M; m++) begin
                w[24*m +: 24] = (m == 0) ? corners[i] : corners[(i + m * 5) % 14];
                a[24*m +: 24] = (m == 0) ? corners[j] : corners[(j + m * 3) % 14];
              end
              add_step(w, a, 1'b1, 1'b1);
              add_bubbles(3);
            end
          for (int k = 0; k < 40; k++)
            add_random_pass(1 + k % 6);
          drain();
        end
      check_readouts("wide corners");
    endtask

    // ACCUMULATE, WRAP AND STICKY OVERFLOW
    static task automatic test_accumulate();
      longint set_latency;
      longint clear_latency;
      longint capture;
      longint clear_edge;
      bit seen;
      logic [95:0] ones;
      check_model();
      ones = '1;

      // long passes with every precision, accumulating without bias
      for (int mode = 0; mode < 3; mode++) begin
        set_config(mode, 1'b1, mode == 1, 0, 0, 64'd0);
        add_random_pass(300);
        add_random_pass(4);
        add_random_pass(77);
        drain();
      end

      // wrap through the positive and negative limits, with the flag sticky across passes
      set_config(2, 1'b0, 1'b0, 0, 1'b1, 64'h7FFF_FF00_0000_0000);
      add_random_pass(200);
      add_random_pass(5);
      drain();
      if (!flag)
        fail("accumulate test did not overflow the model");
      if (overflow !== 1'b1)
        fail("overflow not set after a positive wrap");
      set_config(2, 1'b1, 1'b0, 0, 1'b1, 64'h8000_0100_0000_0000);
      add_random_pass(300);
      drain();
      if (overflow !== 1'b1)
        fail("overflow not sticky");

      // clear while idle (R5)
      @(negedge clk);
      overflow_clear = 1'b1;
      @(negedge clk);
      overflow_clear = 1'b0;
      idle_cycles(4);
      if (overflow !== 1'b0)
        fail("overflow_clear while idle left the flag set");

      // measure the set latency from input capture to the flag output
      set_config(0, 1'b0, 1'b0, 0, 1'b1, 64'h7FFF_FFFF_FFFF_FFFF);
      capture_edges.delete();
      add_step(ones, ones, 1'b1, 1'b1);
      seen = 1'b0;
      set_latency = -1;
      for (int k = 0; k < 20 && !seen; k++) begin
        @(posedge clk);
        if (overflow === 1'b1 && capture_edges.size() > 0) begin
          seen = 1'b1;
          set_latency = cycle - capture_edges[0];
        end
      end
      drain();
      if (!seen)
        fail("overflow never rose");

      // measure the clear latency from the sampled overflow_clear to the flag output
      @(negedge clk);
      overflow_clear = 1'b1;
      @(posedge clk);
      clear_edge = cycle;
      @(negedge clk);
      overflow_clear = 1'b0;
      seen = 1'b0;
      clear_latency = -1;
      for (int k = 0; k < 10 && !seen; k++) begin
        @(posedge clk);
        if (overflow === 1'b0) begin
          seen = 1'b1;
          clear_latency = cycle - clear_edge;
        end
      end
      if (!seen)
        fail("overflow never fell after overflow_clear");
      $display("overflow: set seen %0d edges after capture, clear seen %0d edges after its sample", set_latency, clear_latency);

      // clear and set on one edge: the flag ends set; one edge later it ends clear, one earlier set
      for (int shift_by = -1; shift_by <= 1; shift_by++) begin
        idle_cycles(4);
        capture_edges.delete();
        add_step(ones, ones, 1'b1, 1'b1);
        wait (capture_edges.size() == 1);
        capture = capture_edges[0];
        while (cycle < capture + set_latency - clear_latency + shift_by)
          @(negedge clk);
        overflow_clear = 1'b1;
        @(negedge clk);
        overflow_clear = 1'b0;
        idle_cycles(6);
        if (overflow !== (shift_by <= 0))
          fail($sformatf("overflow_clear %0d edges from the set: flag %b, expected %b", shift_by, overflow, shift_by <= 0));
        @(negedge clk);
        overflow_clear = 1'b1;
        @(negedge clk);
        overflow_clear = 1'b0;
        flag = 1'b0;
      end
      drain();
      check_readouts("accumulate");
    endtask

    // BIAS LOAD AND ROUNDING
    static task automatic test_bias_round();
      logic [95:0] zero;
      logic [63:0] half;
      logic [63:0] values [10];
      check_model();
      zero = '0;
      for (int amount = 0; amount < 64; amount++) begin
        half = (amount == 0) ? 64'd0 : 64'd1 << (amount - 1);
        values = '{half, 3 * half, -half, -3 * half, 5 * half, -5 * half, half + 64'd1, half - 64'd1,
                   64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000};
        foreach (values[i]) begin
          set_config(i % 3, 1'($urandom), 1'($urandom), amount, 1'b1, values[i]);
          add_step(zero, random_operand(), 1'b1, 1'b0);
          add_step(random_operand(), zero, 1'b0, 1'b1);
          add_bubbles(2);
        end
        set_config(amount % 3, 1'b1, 1'b1, amount, 1'($urandom), {$urandom, $urandom});
        for (int k = 0; k < 4; k++)
          add_random_pass(1 + k);
      end
      drain();
      check_readouts("bias and rounding");
    endtask

    // STALL AT EVERY STAGE
    static task automatic test_stall();
      check_model();
      set_config(0, 1'b1, 1'b1, 3, 1'b1, 64'h0000_0123_4567_89AB);
      for (int offset = 0; offset < 24; offset++)
        for (int length = 1; length <= 3; length++) begin
          add_random_pass(4);
          add_random_pass(4);
          add_random_pass(2);
          fork
            begin
              idle_cycles(offset);
              stall = 1'b1;
              idle_cycles(length);
              stall = 1'b0;
            end
          join_none
          drain();
        end
      for (int mode = 0; mode < 3; mode++) begin
        set_config(mode, mode == 0, 1'b1, 7 * mode, 1'b0, 64'd0);
        fork
          begin
            repeat (600) begin
              @(negedge clk);
              stall = ($urandom % 4 == 0);
            end
            stall = 1'b0;
          end
        join_none
        for (int k = 0; k < 60; k++)
          add_random_pass(1 + $urandom % 7);
        drain();
      end
      check_readouts("stall");
    endtask

    // FLUSH AT EVERY STAGE (R5: also inside a stall)
    static task automatic test_flush();
      check_model();
      set_config(0, 1'b0, 1'b1, 2, 1'b1, 64'hFFFF_FFFF_FFFF_F000);
      for (int offset = 0; offset < 20; offset++)
        for (int within_stall = 0; within_stall < 2; within_stall++) begin
          add_random_pass(4);
          add_random_pass(4);
          fork
            begin
              idle_cycles(offset);
              if (within_stall) begin
                stall = 1'b1;
                idle_cycles(2);
              end
              flush = 1'b1;
              @(negedge clk);
              flush = 1'b0;
              if (within_stall) begin
                idle_cycles(3);
                stall = 1'b0;
              end
            end
          join_none
          drain();
          idle_cycles(4);
          add_random_pass(4);
          add_random_pass(3);
          drain();
        end
      check_readouts("flush");
    endtask

    // RESET IN MID-PASS
    static task automatic test_reset();
      check_model();
      for (int offset = 0; offset < 16; offset++) begin
        set_config(offset % 3, 1'b1, 1'b0, offset, 1'b1, 64'h7FFF_FFFF_FFFF_FFF0);
        add_random_pass(4);
        add_random_pass(6);
        idle_cycles(offset);
        reset_tile(3 + offset % 3);
        if (overflow !== 1'b0)
          fail("overflow set after reset");
        drain();
        add_random_pass(5);
        add_random_pass(4);
        drain();
      end
      check_readouts("reset");
    endtask

    // RANDOM
    static task automatic test_random();
      check_model();
      for (int job = 0; job < 30; job++) begin
        set_config($urandom % 3, 1'($urandom), 1'($urandom), $urandom % 64, 1'($urandom), {$urandom, $urandom} >>> ($urandom % 64));
        fork
          begin
            repeat (100) begin
              @(negedge clk);
              stall = ($urandom % 6 == 0);
              overflow_clear = ($urandom % 40 == 0);
            end
            stall = 1'b0;
            overflow_clear = 1'b0;
          end
        join_none
        for (int k = 0; k < 8; k++)
          add_random_pass(1 + $urandom % 9);
        drain();
        if ($urandom % 5 == 0)
          reset_tile(3);
      end
      check_readouts("random");
    endtask

  endclass

  // DRIVER
  always @(negedge clk) begin
    presented = steps.size() > 0 && rst_n;
    if (presented) begin
      operand_valid <= steps[0].valid;
      pass_first <= steps[0].first;
      pass_last <= steps[0].last;
      weight <= OPERAND'(steps[0].weight);
      activation <= OPERAND'(steps[0].activation);
    end else begin
      operand_valid <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
    end
  end

  // MODEL AND CHECKS
  // Stage k loads at tile input edge + k; stall and flush sampled at one edge act on every stage at the next.
  always @(posedge clk) begin
    stage_t incoming;
    stage_t readout;
    bit frozen;
    bit flushed;
    bit checking;
    longint base;
    longint sum;

    checking = rst_n && reset_edges > 2;
    readout = stages[STAGES-1];
    if (checking) begin
      if (result_valid !== (readout.valid && readout.last))
        Bench::fail($sformatf("result_valid %b, expected %b", result_valid, readout.valid && readout.last));
      else if (result_valid && result !== readout.value)
        Bench::fail($sformatf("result 0x%016h, expected 0x%016h", result, readout.value));
      if (quiet_edges > 10 && overflow !== flag)
        Bench::fail($sformatf("overflow %b, expected %b", overflow, flag));
    end
    low_edges = rst_n ? 0 : low_edges + 1;
    if (low_edges > 2 && (result_valid || overflow))
      Bench::fail("result_valid or overflow high during reset");
    if (checking && !stall_sampled) begin
      if (result_valid)
        readouts_seen++;
      if (readout.valid && readout.last)
        readouts_expected++;
    end

    frozen = stall_sampled;
    flushed = flush_sampled;
    quiet_edges++;
    if (overflow_clear)
      quiet_edges = 0;

    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++)
        stages[s] = '0;
      flag = 1'b0;
      steps.delete();
      reset_edges = 0;
      quiet_edges = 0;
    end else if (flushed) begin
      for (int s = 0; s < STAGES; s++)
        stages[s].valid = 1'b0;
      steps.delete();
    end
    if (rst_n && clear_pending)
      flag = 1'b0;
    if (rst_n && !flushed && !frozen) begin
      // readout stages
      stages[7] = stages[6];
      if (stages[7].valid && stages[7].last)
        stages[7].value = Bench::round_shift(longint'(stages[7].value), shift);
      stages[6] = stages[5];

      // accumulator
      stages[5] = stages[4];
      if (stages[4].valid) begin
        base = stages[4].first ? (bias_enable ? longint'(bias) : 0) : accumulator;
        sum = base + longint'(stages[4].value);
        if ((base < 0) == (longint'(stages[4].value) < 0) && (sum < 0) != (base < 0)) begin
          flag = 1'b1;
          quiet_edges = 0;
        end
        accumulator = sum;
        stages[5].value = sum;
      end

      // multiplier stages and tree
      for (int s = 4; s > 0; s--)
        stages[s] = stages[s-1];

      // input register
      incoming = '0;
      if (presented && operand_valid) begin
        incoming.valid = 1'b1;
        incoming.first = pass_first;
        incoming.last = pass_last;
        incoming.value = Bench::step_value(96'(weight), 96'(activation));
        capture_edges.push_back(cycle);
      end
      stages[0] = incoming;
      if (presented && steps.size() > 0)
        void'(steps.pop_front());
    end
    clear_pending = overflow_clear;

    if (rst_n && reset_edges < 1000)
      reset_edges++;
    stall_sampled = stall;
    flush_sampled = flush;
  end

  // RESET VALUES
  // The boundary register resets the tile on the edge after rst_n is sampled low, and a step taken on the
  // edge after the last reset edge reaches the accumulator 5 edges and the readout register 7 edges later.
  // Until then both outputs must read 0, whatever the model and the other inputs do.
  int settled_edges = 1000;                  // edges since the tile's last reset edge
  bit reset_sampled = 1'b0;

  always @(posedge clk) begin
    if (settled_edges <= 7 && result_valid !== 1'b0)
      Bench::fail($sformatf("result_valid %b %0d edges after a reset edge", result_valid, settled_edges));
    if (settled_edges <= 5 && overflow !== 1'b0)
      Bench::fail($sformatf("overflow %b %0d edges after a reset edge", overflow, settled_edges));

    if (reset_sampled)
      settled_edges = 0;
    else if (settled_edges < 1000)
      settled_edges++;
    reset_sampled = !rst_n;
  end

  // RUN SELECTION
  string test_name;
  int seed;
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "products8";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n = 1'b0;
    Bench::idle_cycles(6);
    rst_n = 1'b1;
    Bench::idle_cycles(4);
    if (!(test_name inside {"products8", "wide", "accumulate", "bias_round", "stall", "flush", "reset", "random"}))
      Bench::fail($sformatf("unknown test %s", test_name));
    else begin
      test_go = 1'b1;
      wait (test_done);
    end
    Bench::idle_cycles(10);
    Bench::finish_run();
  end

  initial begin wait (test_go); if (test_name == "products8") begin Bench::test_products8(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "wide") begin Bench::test_wide(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "accumulate") begin Bench::test_accumulate(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "bias_round") begin Bench::test_bias_round(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "stall") begin Bench::test_stall(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "flush") begin Bench::test_flush(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset") begin Bench::test_reset(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "random") begin Bench::test_random(); test_done = 1'b1; end end

  // WATCHDOG
  initial begin
    #(period_ns * 600000);
    Bench::fail("watchdog expired");
    Bench::finish_run();
  end

endmodule
