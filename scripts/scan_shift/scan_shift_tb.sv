// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam int PatternBits = 96;
  localparam int MaxLength = 4096;
  localparam real HalfPeriod = 20.0;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  int length [Chains];
  int shifts;
  int errors = 0;
  int unknowns = 0;
  bit [MaxLength+PatternBits-1:0] pattern [Chains];

  // Shift clock at 25 MHz
  always #(HalfPeriod) clk = ~clk;

  // Design in shift, every reset released
`ifdef SCAN_TOP
  wire pwr_sw_en;
  frg_top dut (
    .clk(clk), .aclk(clk), .tck(clk),
    .rst_n(1'b1), .aresetn(1'b1), .trst_n(1'b0),
    .pwr_good(1'b1), .pwr_sw_en(pwr_sw_en), .irq(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .tms(1'b1), .tdi(1'b0), .tdo(),
    .desc0_valid(1'b0), .desc0_ready(), .desc0_data('0),
    .desc1_valid(1'b0), .desc1_ready(), .desc1_data('0),
    .desc2_valid(1'b0), .desc2_ready(), .desc2_data('0),
    .desc3_valid(1'b0), .desc3_ready(), .desc3_data('0),
    .vrd0_valid(), .vrd0_code(), .vrd0_handle(),
    .vrd1_valid(), .vrd1_code(), .vrd1_handle(),
    .vrd2_valid(), .vrd2_code(), .vrd2_handle(),
    .vrd3_valid(), .vrd3_code(), .vrd3_handle(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata('0), .s_axi_wstrb('0),
    .s_axi_bvalid(), .s_axi_bready(1'b0), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr('0),
    .s_axi_rvalid(), .s_axi_rready(1'b0), .s_axi_rdata(), .s_axi_rresp()
  );
`else
  frg_engine dut (
    .clk(clk), .rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .desc_valid(1'b0), .desc_ready(), .desc_data('0),
    .vrd_valid(), .vrd_code(), .vrd_handle(),
    .bgt_req_valid(), .bgt_req_key(), .bgt_credit(1'b0), .bgt_rsp_valid(1'b0), .bgt_rsp_over(1'b0),
    .cfg_hash_key('0), .cfg_min_first('0), .cfg_ctx_timeout('0), .time_now('0),
    .eng_idle(), .eng_ready(), .mbist_start(1'b0), .mbist_done(), .mbist_fail()
  );
`endif

  initial begin
    automatic int longest = 0;
    bit [31:0] state;

    // Take each chain's length as measured in the netlist
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MaxLength) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + PatternBits;

    // Give every chain its own pseudo-random stream
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end

`ifdef SCAN_TOP
    #1;
    if (pwr_sw_en !== 1'b1) begin
      $error("scan: pwr_sw_en is %b in test mode", pwr_sw_en);
      errors++;
    end
`endif
    $display("scan: %0d chains, longest %0d flops, %0d shifts at 25 MHz", Chains, longest, shifts);

    // Shift, driving on the falling edge and checking before the rising one
    // After edge k the last flop of a chain of length L holds the bit that
    // was driven before edge k - L + 1.
    for (int edge_count = 0; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (edge_count >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            if (unknowns < 20) $error("scan: chain %0d unknown after %0d shifts", chain, edge_count);
            unknowns++;
          end else if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            if (errors < 20) begin
              $error("scan: chain %0d shows %b after %0d shifts, expected %b", chain, scan_out[chain],
                edge_count, pattern[chain][edge_count - length[chain]]);
            end
            errors++;
          end
        end
      end
      if (edge_count < shifts) begin
        for (int chain = 0; chain < Chains; chain++) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
      if (edge_count % 250 == 0) begin
        $display("scan: %0d of %0d shifts, %0d mismatches, %0d unknown", edge_count, shifts, errors, unknowns);
      end
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan: chain %2d  %4d flops  %0d bits checked", chain, length[chain], shifts - length[chain] + 1);
    end
    if (errors == 0 && unknowns == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches, %0d unknown", errors, unknowns);
    end
    $finish;
  end

endmodule
