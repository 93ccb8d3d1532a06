// Context table

module frg_context_table
  import frg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read,
  input  logic [8:0]            read_index,
  input  logic                  write,
  input  logic [8:0]            write_index,
  input  logic [EntryWidth-1:0] write_entry,
  input  logic                  capture,
  output logic [EntryWidth-1:0] captured,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [63:0]           bist_din
);

  logic [8:0] address;

  assign address = write ? write_index : read_index;

  // one SRAM per 64-bit word, with its capture bank beside the pins
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [63:0] dout;
    logic [63:0] word;
    logic        capture_clk;

    frg_ctx_sram u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(read || write),
      .wen(write),
      .ren(read),
      .addr(address),
      .din(write_entry[64*w+:64]),
      .dout(dout),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din)
    );

    frg_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= dout;
    end

    assign captured[64*w+:64] = word;
  end

endmodule
