// Fill stream into the SRAM write ports, with one write pointer per bank.
module fill_unit
  import mlp_pkg::*;
#(
  localparam int BANKS = 8,
  localparam int PAIRS = TILES / 2,
  localparam int GROUPS = PAIRS + 1,
  localparam int ACTIVATION_GROUP = PAIRS
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            port_reset,
  input  logic                            scan_en,
  input  logic                            fill_valid,
  output logic                            fill_ready,
  input  logic [2*SRAM_BITS-1:0]          fill_data,
  input  logic [2:0]                      fill_bank,
  input  logic [BANKS-1:0]                fill_pointer_write,
  input  logic [6:0]                      fill_pointer_value,
  output logic [BANKS-1:0][6:0]           fill_pointer,
  output logic [SRAMS-1:0]                write_enable,
  output logic [SRAMS-1:0][6:0]           write_address,
  output logic [SRAMS-1:0][SRAM_BITS-1:0] write_data
);

  // SRAM MAPPING
  // Bank b names SRAMs 2b and 2b+1; banks 6 and 7 name the activation SRAMs 12 to 14.
  function automatic int bank_of(int sram);
    return sram < WEIGHT_SRAMS ? sram / 2 : (FIRST_ACTIVATION_SRAM + sram - WEIGHT_SRAMS) / 2;
  endfunction

  function automatic int half_of(int sram);
    return sram < WEIGHT_SRAMS ? sram % 2 : (FIRST_ACTIVATION_SRAM + sram - WEIGHT_SRAMS) % 2;
  endfunction

  function automatic int group_of(int sram);
    return sram < WEIGHT_SRAMS ? sram * PAIRS / WEIGHT_SRAMS : ACTIVATION_GROUP;
  endfunction

  // PORT REGISTER
  logic                   port_valid;
  logic [2:0]             port_bank;
  logic [2*SRAM_BITS-1:0] port_data;
  logic                   accept;
  logic                   port_clock;

  always_comb begin
    accept = fill_valid & fill_ready;
  end

  // Ready falls with the early reset, so a beat taken before it is still written before the core reset acts.
  always_ff @(posedge clk) begin
    fill_ready <= !port_reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_bank <= fill_bank;
    port_data <= fill_data;
  end

  // WRITE POINTERS
  // The register write is delayed with the beat, so a beat accepted in the same cycle
  // still takes the old pointer and the written value is kept.
  logic [BANKS-1:0] pointer_write;
  logic [6:0]       pointer_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer_write <= '0;
      pointer_value <= '0;
    end else begin
      pointer_write <= fill_pointer_write;
      pointer_value <= fill_pointer_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (core_reset) begin
        fill_pointer[b] <= '0;
      end else if (pointer_write[b]) begin
        fill_pointer[b] <= pointer_value;
      end else if (port_valid && port_bank == 3'(b)) begin
        fill_pointer[b] <= fill_pointer[b] + 7'd1;
      end
    end
  end

  // REPEATERS BESIDE THE SRAM GROUPS
  logic [SRAMS-1:0] sram_hit;

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      sram_hit[s] = port_valid && port_bank == 3'(bank_of(s));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= sram_hit;
    end
  end

  // GROUP ENABLES
  // Each group gate takes its enable from a register of its own, decoded from
  // the accepted beat a cycle ahead, since the gate is clocked well ahead of
  // the port registers. It is set exactly when a write to the group's SRAMs
  // follows, as port_valid and port_bank take the same beat.
  logic [GROUPS-1:0] group_enable;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] <= 1'b0;
    end
    if (!core_reset && accept) begin
      for (int s = 0; s < SRAMS; s++) begin
        if (fill_bank == 3'(bank_of(s))) begin
          group_enable[group_of(s)] <= 1'b1;
        end
      end
    end
  end

  logic [GROUPS-1:0][6:0]             group_address;
  logic [GROUPS-1:0][2*SRAM_BITS-1:0] group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clock;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    logic [6:0]             address;
    logic [2*SRAM_BITS-1:0] data;

    always_ff @(posedge group_clock) begin
      address <= fill_pointer[port_bank];
      data <= port_data;
    end

    assign group_address[g] = address;
    assign group_data[g] = data;
  end

  // SRAM WRITE
  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    localparam int GROUP = group_of(s);
    localparam int HALF = half_of(s);

    assign write_address[s] = group_address[GROUP];
    assign write_data[s] = group_data[GROUP][HALF*SRAM_BITS +: SRAM_BITS];
  end

endmodule
