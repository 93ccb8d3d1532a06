// Isolation clamp

module frg_clamp #(
  parameter int Width = 1
) (
  input  logic [Width-1:0] data_in,
  input  logic             clamp_n,
  output logic [Width-1:0] data_out
);

  for (genvar i = 0; i < Width; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(data_in[i]),
      .B(clamp_n),
      .X(data_out[i])
    );
  end

endmodule
