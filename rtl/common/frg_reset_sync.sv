// Reset synchronizer

module frg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass the flops in test mode so that scan controls every reset from the pin.
  assign rst_n_sync = test_mode ? rst_n : second;

endmodule
