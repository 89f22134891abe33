// Free inputs and a clock of two solver steps for the fill unit.
module fill_enable_harness (
  input core_reset,
  input port_reset,
  input scan_en,
  input fill_valid,
  input [127:0] fill_data,
  input [2:0] fill_bank,
  input [7:0] fill_pointer_write,
  input [6:0] fill_pointer_value
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  wire fill_ready;
  wire [55:0] fill_pointer;
  wire [14:0] write_enable;
  wire [104:0] write_address;
  wire [959:0] write_data;

  fill_unit dut (
    .clk(clk), .core_reset(core_reset), .port_reset(port_reset), .scan_en(scan_en),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_data(fill_data), .fill_bank(fill_bank),
    .fill_pointer_write(fill_pointer_write), .fill_pointer_value(fill_pointer_value),
    .fill_pointer(fill_pointer), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data)
  );

endmodule
