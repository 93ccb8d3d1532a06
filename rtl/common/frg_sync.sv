// Two-flop synchronizer

module frg_sync #(
  parameter int Width = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [Width-1:0] d,
  output logic [Width-1:0] q
);

  logic [Width-1:0] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
