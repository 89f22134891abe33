// AXI4-Lite slave that hands each transfer to the core clock domain as a held request.
module axi_slave (
  input  logic        aclk,
  input  logic        axi_reset,
  input  logic        core_ready,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to control_regs
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_ACKNOWLEDGE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_handshake;
  logic        read_handshake;
  logic        acknowledged;
  logic [1:0]  acknowledge_response;

  assign write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
  assign read_handshake = s_axi_arvalid && s_axi_arready;
  assign acknowledged = acknowledge_toggle == request_toggle;
  assign acknowledge_response = acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // TRANSFER SEQUENCE
  // Readies rise one aclk after the valids are seen and only while the core
  // is ready, so AW and W are taken on the same edge. A core reset that
  // starts after that decision is answered with SLVERR by control_regs.
  // A manager reset reaches axi_reset two aclk late and may withdraw the
  // valids under raised readies, so the handshake is checked again.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
      request_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (core_ready && s_axi_arvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (write_handshake) begin
            state <= WAIT_ACKNOWLEDGE;
            request_toggle <= !request_toggle;
          end else begin
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (read_handshake) begin
            state <= WAIT_ACKNOWLEDGE;
            request_toggle <= !request_toggle;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (acknowledged && request_write) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= acknowledge_response;
          end else if (acknowledged) begin
            state <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= acknowledge_response;
            s_axi_rdata <= acknowledge_data;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST HOLDING REGISTERS
  // The payload is taken when the readies are raised, one aclk ahead of the
  // handshake and the toggle, since a manager holds it stable while its valid
  // is high. The paths from these registers into clk are multicycle
  // (constraints/mlp_top.sdc).
  always_ff @(posedge aclk) begin
    if (state == IDLE && core_ready && s_axi_awvalid && s_axi_wvalid) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end else if (state == IDLE && core_ready && s_axi_arvalid) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  // MANAGER HANDSHAKE RULES
  // Address and data valids are held together until the handshake and only
  // a manager reset withdraws them, so AW and W never complete apart.
  always @(posedge aclk) begin
    if (!axi_reset && state == WRITE_ACCEPT) begin
      assert (s_axi_awvalid == s_axi_wvalid);
    end
  end

  // REQUEST PAYLOAD RULES
  // The payload paths into clk are multicycle, so the payload must equal the
  // bus at the handshake and must not move outside IDLE. The previous edge's
  // state and payload are kept here for the check alone, since Icarus has no
  // $past.
  state_t      checked_state;
  logic [48:0] checked_payload;

  always @(posedge aclk) begin
    if (!axi_reset && write_handshake) begin
      assert ({request_write, request_address, request_data, request_strobe} == {1'b1, s_axi_awaddr, s_axi_wdata, s_axi_wstrb});
    end
    if (!axi_reset && read_handshake) begin
      assert ({request_write, request_address} == {1'b0, s_axi_araddr});
    end
    if (checked_state != IDLE) begin
      assert ({request_write, request_address, request_data, request_strobe} == checked_payload);
    end
    checked_state <= state;
    checked_payload <= {request_write, request_address, request_data, request_strobe};
  end

endmodule
