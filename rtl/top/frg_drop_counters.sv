// Verdict counters

module frg_drop_counters
  import frg_pkg::*;
#(
  parameter int Ports = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [Ports-1:0]      verdict_valid,
  input  logic [Ports-1:0][3:0] verdict_code,
  input  logic                  clear,
  input  logic [5:0]            read_index,
  output logic [31:0]           read_data
);

  logic [Ports-1:0]                      seen_valid;
  logic [Ports-1:0][3:0]                 seen_code;
  logic [Ports-1:0][CodeCount-1:0][31:0] count;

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

  // Add one to the counter of each port's code, saturating
  for (genvar p = 0; p < Ports; p++) begin : g_port
    logic [31:0] selected;
    logic [31:0] incremented;

    always_comb begin
      selected = '0;
      for (int c = 0; c < CodeCount; c++) begin
        if (seen_code[p] == 4'(c)) begin
          selected = count[p][c];
        end
      end
      incremented = &selected ? selected : selected + 32'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[p] <= '0;
      end else if (clear) begin
        count[p] <= '0;
      end else if (seen_valid[p]) begin
        for (int c = 0; c < CodeCount; c++) begin
          if (seen_code[p] == 4'(c)) begin
            count[p][c] <= incremented;
          end
        end
      end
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
