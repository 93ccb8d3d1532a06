// Configuration register

module frg_config_reg #(
  parameter int               Width = 32,
  parameter logic [Width-1:0] Reset = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [Width-1:0] data,
  output logic [Width-1:0] value
);

  logic write_clk;

  // Run the clock during reset too, so that a simulation whose reset starts
  // low without an edge still loads the reset value.
  frg_clock_gate u_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= Reset;
    end else begin
      value <= data;
    end
  end

endmodule
