module mutant_miter (
  input rst_n,
  input stall,
  input flush,
  input operand_valid,
  input pass_first,
  input pass_last,
  input [95:0] weight,
  input [95:0] activation,
  input [1:0] precision,
  input weight_signed,
  input activation_signed,
  input [5:0] shift,
  input bias_enable,
  input [63:0] bias,
  input overflow_clear,
  input scan_en,
  input [1:0] scan_in
);

  // CLOCK
  // One clk period is two solver steps, so the clock gates' latches and the
  // gated registers keep their exact timing.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // DESIGNS
  wire [63:0] result_original;
  wire [63:0] result_mutant;
  wire result_valid_original;
  wire result_valid_mutant;
  wire overflow_original;
  wire overflow_mutant;
  wire [1:0] scan_out_original;
  wire [1:0] scan_out_mutant;

  mlp_tile original (
    .clk(clk), .rst_n(rst_n), .stall(stall), .flush(flush), .operand_valid(operand_valid),
    .pass_first(pass_first), .pass_last(pass_last), .weight(weight), .activation(activation),
    .precision(precision), .weight_signed(weight_signed), .activation_signed(activation_signed),
    .shift(shift), .bias_enable(bias_enable), .bias(bias), .overflow_clear(overflow_clear),
    .result(result_original), .result_valid(result_valid_original), .overflow(overflow_original),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out_original)
  );

  mlp_tile_mutant mutant (
    .clk(clk), .rst_n(rst_n), .stall(stall), .flush(flush), .operand_valid(operand_valid),
    .pass_first(pass_first), .pass_last(pass_last), .weight(weight), .activation(activation),
    .precision(precision), .weight_signed(weight_signed), .activation_signed(activation_signed),
    .shift(shift), .bias_enable(bias_enable), .bias(bias), .overflow_clear(overflow_clear),
    .result(result_mutant), .result_valid(result_valid_mutant), .overflow(overflow_mutant),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out_mutant)
  );

  // PROPERTIES
  // The functional mode holds scan_en low. Every output is compared in every
  // step, whether result_valid is high or not.
`ifdef FUNCTIONAL
  always @*
    assume (!scan_en);
`endif

  always @* begin
    assert (result_original == result_mutant);
    assert (result_valid_original == result_valid_mutant);
    assert (overflow_original == overflow_mutant);
    assert (scan_out_original == scan_out_mutant);
  end

endmodule
