// Verdict counters

module frg_drop_counters
  import frg_pkg::*;
#(
  parameter int Ports = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [Ports-1:0]      verdict_valid,
  input  logic [Ports-1:0][3:0] verdict_code,
  input  logic                  clear,
  input  logic                  read_request,
  input  logic [1:0]            read_port,
  input  logic [3:0]            read_code,
  output logic                  read_valid,
  output logic [31:0]           read_data
);

  logic [Ports-1:0]      seen_valid;
  logic [Ports-1:0][3:0] seen_code;
  logic [31:0]           count [Ports][CodeCount];
  logic [Ports-1:0][31:0] selected;

  // Register the verdicts as seen at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= '0;
      seen_code <= '0;
    end else begin
      seen_valid <= clear ? '0 : verdict_valid;
      seen_code <= verdict_code;
    end
  end

  // Hold a read until its port has a cycle without a verdict, then borrow
  // that port's selection, so that no separate 40-way read multiplexer is
  // needed
  logic       read_pending;
  logic [1:0] pending_port;
  logic [3:0] pending_code;
  logic       read_take;

  assign read_take = read_pending && !seen_valid[pending_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_port <= '0;
      pending_code <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_take;
      if (read_take) begin
        read_pending <= 1'b0;
        read_data <= selected[pending_port];
      end else if (read_request) begin
        read_pending <= 1'b1;
        pending_port <= read_port;
        pending_code <= read_code;
      end
    end
  end

  // Pick the counter of each port's code, then add one a cycle later,
  // taking the sum being written when the same counter counted just before
  for (genvar p = 0; p < Ports; p++) begin : g_port
    logic [3:0]  select_code;
    logic        picked_valid;
    logic [3:0]  picked_code;
    logic [31:0] picked;
    logic [31:0] next_picked;
    logic [3:0]  picked_full;
    logic [3:0]  next_full;
    logic [3:0]  carry;
    logic [31:0] incremented;
    logic [31:0] next_value;

    assign select_code = (read_pending && pending_port == 2'(p) && !seen_valid[p]) ? pending_code : seen_code[p];

    always_comb begin
      selected[p] = '0;
      for (int c = 0; c < CodeCount; c++) begin
        if (select_code == 4'(c)) begin
          selected[p] = count[p][c];
        end
      end
    end

    // Note which bytes are all ones, so that the add needs no long carry
    always_comb begin
      if (picked_valid && picked_code == seen_code[p]) begin
        next_picked = incremented;
      end else begin
        next_picked = selected[p];
      end
      for (int g = 0; g < 4; g++) begin
        next_full[g] = &next_picked[8*g +: 8];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        picked_valid <= 1'b0;
        picked_code <= '0;
        picked <= '0;
        picked_full <= '0;
      end else begin
        picked_valid <= seen_valid[p] && !clear;
        picked_code <= seen_code[p];
        picked <= next_picked;
        picked_full <= next_full;
      end
    end

    // Add one byte by byte, and saturate at all ones
    assign carry[0] = 1'b1;
    assign carry[1] = picked_full[0];
    assign carry[2] = &picked_full[1:0];
    assign carry[3] = &picked_full[2:0];

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        incremented[8*g +: 8] = picked[8*g +: 8] + {7'd0, carry[g]};
      end
      if (&picked_full) begin
        incremented = picked;
      end
    end

    // Every counter of the port loads the same value when its clock runs
    assign next_value = clear ? 32'd0 : incremented;

    for (genvar c = 0; c < CodeCount; c++) begin : g_code
      logic        count_enable;
      logic        count_clk;
      logic [31:0] value;

      // Run the clock during reset as well, for simulations without a reset edge
      assign count_enable = clear || !rst_n || (picked_valid && picked_code == 4'(c));

      frg_clock_gate u_gate (
        .clk(clk),
        .enable(count_enable),
        .scan_en(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= next_value;
        end
      end

      assign count[p][c] = value;
    end
  end

endmodule
