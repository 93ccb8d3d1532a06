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
  input  logic [5:0]            read_index,
  output logic [31:0]           read_data
);

  logic [Ports-1:0]                      seen_valid;
  logic [Ports-1:0][3:0]                 seen_code;
  logic [31:0]                           count [Ports][CodeCount];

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

  // Pick the counter of each port's code, then add one a cycle later,
  // taking the sum being written when the same counter counted just before
  for (genvar p = 0; p < Ports; p++) begin : g_port
    logic        picked_valid;
    logic [3:0]  picked_code;
    logic [31:0] picked;
    logic [31:0] selected;
    logic [31:0] incremented;
    logic [31:0] next_picked;
    logic [3:0]  picked_full;
    logic [3:0]  next_full;
    logic [3:0]  carry;

    always_comb begin
      selected = '0;
      for (int c = 0; c < CodeCount; c++) begin
        if (seen_code[p] == 4'(c)) begin
          selected = count[p][c];
        end
      end
    end

    // Note which bytes are all ones, so that the add needs no long carry
    always_comb begin
      if (picked_valid && picked_code == seen_code[p]) begin
        next_picked = incremented;
      end else begin
        next_picked = selected;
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

    // Clock each counter only when it counts or clears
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
        end else if (clear) begin
          value <= '0;
        end else begin
          value <= incremented;
        end
      end

      assign count[p][c] = value;
    end
  end

  // Read COUNT_p_c at index 10p + c
  always_comb begin
    read_data = '0;
    for (int p = 0; p < Ports; p++) begin
      for (int c = 0; c < CodeCount; c++) begin
        if (read_index == 6'(CodeCount * p + c)) begin
          read_data = count[p][c];
        end
      end
    end
  end

endmodule
