// AXI4-Lite slave and register bridge, aclk side

module frg_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_down,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    Idle,
    AcceptWrite,
    AcceptRead,
    Busy,
    Hold,
    Confirm,
    Respond
  } slave_state_t;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic        axi_write_ready;
  logic        axi_arready;
  logic        axi_bvalid;
  logic        axi_write_error;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic        axi_read_error;

  slave_state_t state;

  // rst_n and core_down change only at aclk edges, so every register here
  // takes each of them at the same edge and a write to the clk side is
  // whole or absent. port_rst_n falls with aresetn, between edges, and
  // only bridge_request reads it, so that one register alone decides
  // whether an access is taken.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state <= Idle;
      axi_write_ready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_write_error <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_read_error <= 1'b0;
      bridge_request <= 1'b0;
      bridge_write <= 1'b0;
      bridge_addr <= '0;
      bridge_wdata <= '0;
    end else begin
      case (state)

        // Accept a write before a read, and copy its address and data at
        // the edge that first sees it offered, before the ready signals rise
        Idle: begin
          if (!core_down && !bridge_ack) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              state <= AcceptWrite;
              axi_write_ready <= 1'b1;
              bridge_write <= 1'b1;
              bridge_addr <= s_axi_awaddr;
              bridge_wdata <= s_axi_wdata;
            end else if (s_axi_arvalid) begin
              state <= AcceptRead;
              axi_arready <= 1'b1;
              bridge_write <= 1'b0;
              bridge_addr <= s_axi_araddr;
              bridge_wdata <= '0;
            end
          end
        end
        // Take the access only at a handshake that the pins show: its valid
        // signals still high, and the ready signals not yet held low by
        // port_rst_n. A master in reset drops its valid signals, and one
        // whose reset is synchronous may still hold them, so both are
        // needed. bridge_request alone takes this decision; the other
        // registers move to Busy either way, which returns to Idle at once
        // if nothing was taken.
        AcceptWrite: begin
          axi_write_ready <= 1'b0;
          if (!core_down) begin
            state <= Busy;
            bridge_request <= s_axi_awvalid && s_axi_wvalid && port_rst_n;
          end else begin
            state <= Idle;
          end
        end
        AcceptRead: begin
          axi_arready <= 1'b0;
          if (!core_down) begin
            state <= Busy;
            bridge_request <= s_axi_arvalid && port_rst_n;
          end else begin
            state <= Idle;
          end
        end

        // Wait for the answer or a core reset
        Busy: begin
          if (!bridge_request) begin
            state <= Idle;
          end else if (core_down) begin
            state <= Respond;
            bridge_request <= 1'b0;
            if (bridge_write) begin
              axi_bvalid <= 1'b1;
              axi_write_error <= 1'b1;
            end else begin
              axi_rvalid <= 1'b1;
              axi_read_error <= 1'b1;
              axi_rdata <= '0;
            end
          end else if (bridge_ack) begin
            state <= Hold;
            bridge_request <= 1'b0;
            if (bridge_write) begin
              axi_write_error <= bridge_error;
            end else begin
              axi_read_error <= bridge_error;
              axi_rdata <= bridge_rdata;
            end
          end
        end

        // Hold the answer for the two aclk edges that core_down takes to
        // cross. An answer that the register file gave after rst_n fell,
        // possibly mixed, then always meets core_down and goes out as SLVERR.
        Hold: begin
          state <= Confirm;
        end
        Confirm: begin
          state <= Respond;
          if (bridge_write) begin
            axi_bvalid <= 1'b1;
            if (core_down) begin
              axi_write_error <= 1'b1;
            end
          end else begin
            axi_rvalid <= 1'b1;
            if (core_down) begin
              axi_read_error <= 1'b1;
              axi_rdata <= '0;
            end
          end
        end
        Respond: begin
          if (axi_bvalid && s_axi_bready) begin
            state <= Idle;
            axi_bvalid <= 1'b0;
            axi_write_error <= 1'b0;
          end
          if (axi_rvalid && s_axi_rready) begin
            state <= Idle;
            axi_rvalid <= 1'b0;
            axi_rdata <= '0;
            axi_read_error <= 1'b0;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Hold the outputs idle from the moment port_rst_n falls, and the ready
  // signals low while the clk domain is down
  assign s_axi_awready = axi_write_ready & port_rst_n & !core_down;
  assign s_axi_wready = axi_write_ready & port_rst_n & !core_down;
  assign s_axi_arready = axi_arready & port_rst_n & !core_down;
  assign s_axi_bvalid = axi_bvalid & port_rst_n;
  assign s_axi_bresp = (s_axi_bvalid && axi_write_error) ? RespSlverr : RespOkay;
  assign s_axi_rvalid = axi_rvalid & port_rst_n;
  assign s_axi_rdata = axi_rdata & {32{s_axi_rvalid}};
  assign s_axi_rresp = (s_axi_rvalid && axi_read_error) ? RespSlverr : RespOkay;

endmodule
