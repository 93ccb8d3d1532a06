// Budget bank SRAM

module frg_bgt_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        bist_en,
  input  logic        bist_read_en,
  input  logic        bist_write_en,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        bist_access;

  assign bist_access = bist_read_en | bist_write_en;

  // Port A reads and carries the test, port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_en),
    .A_WEN(1'b0),
    .A_REN(read_en),
    .A_ADDR(read_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write_en),
    .A_BIST_REN(bist_read_en),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(write_en),
    .B_WEN(write_en),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM({32{1'b1}})
  );

  // Capture the read port beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= a_dout;
    end
  end

  // Check the access rules of the macro
  logic access_q;
  logic bist_en_q;
  logic access_now;

  assign access_now = read_en | write_en | bist_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      bist_en_q <= 1'b0;
    end else begin
      access_q <= access_now;
      bist_en_q <= bist_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_en && write_en && read_addr == write_addr))
        else $error("budget bank read and write of one address at one edge");
      assert (!(bist_en != bist_en_q && (access_now || access_q)))
        else $error("budget bank access next to a change of the test enable");
      assert (!(bist_en && (read_en || write_en)))
        else $error("budget bank functional access during the memory test");
    end
  end

endmodule
