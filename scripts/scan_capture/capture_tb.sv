// Scan capture testbench

`timescale 1ns/10ps

module capture_tb;

`ifdef CAPTURE_TOP
  localparam int Chains = 20;
  localparam int InputBits = 615;
`else
  localparam int Chains = 4;
  localparam int InputBits = 301;
`endif
  localparam int MaxLength = 4096;
  localparam real HalfPeriod = 20.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [InputBits-1:0] free_inputs = '0;

  int unsigned seed = 1;
  int patterns = 32;
  string order_file;
  int length [Chains];
  int longest = 0;

  // Inputs that the test protocol leaves free take a new value each pattern
`ifdef CAPTURE_TOP
  logic [3:0] desc_valid;
  logic [135:0] desc_data [4];
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic s_axi_rready;
  logic tms;
  logic tdi;
  wire pwr_sw_en;

  always_comb begin
    {desc_valid, desc_data[0], desc_data[1], desc_data[2], desc_data[3], s_axi_awvalid, s_axi_awaddr,
     s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready,
     tms, tdi} = free_inputs;
  end

  // Every reset released, trst_n low and tck still
  frg_top dut (
    .clk(clk), .aclk(clk), .tck(1'b0),
    .rst_n(1'b1), .aresetn(1'b1), .trst_n(1'b0),
    .pwr_good(1'b1), .pwr_sw_en(pwr_sw_en), .irq(),
    .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .tms(tms), .tdi(tdi), .tdo(),
    .desc0_valid(desc_valid[0]), .desc0_ready(), .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]), .desc1_ready(), .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]), .desc2_ready(), .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]), .desc3_ready(), .desc3_data(desc_data[3]),
    .vrd0_valid(), .vrd0_code(), .vrd0_handle(),
    .vrd1_valid(), .vrd1_code(), .vrd1_handle(),
    .vrd2_valid(), .vrd2_code(), .vrd2_handle(),
    .vrd3_valid(), .vrd3_code(), .vrd3_handle(),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(), .s_axi_bready(s_axi_bready), .s_axi_bresp(),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(), .s_axi_rready(s_axi_rready), .s_axi_rdata(), .s_axi_rresp()
  );
`else
  logic desc_valid;
  logic [135:0] desc_data;
  logic bgt_credit;
  logic bgt_rsp_valid;
  logic bgt_rsp_over;
  logic [95:0] cfg_hash_key;
  logic [15:0] cfg_min_first;
  logic [15:0] cfg_ctx_timeout;
  logic [31:0] time_now;
  logic mbist_start;

  always_comb begin
    {desc_valid, desc_data, bgt_credit, bgt_rsp_valid, bgt_rsp_over, cfg_hash_key, cfg_min_first,
     cfg_ctx_timeout, time_now, mbist_start} = free_inputs;
  end

  frg_engine dut (
    .clk(clk), .rst_n(1'b1),
    .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .desc_valid(desc_valid), .desc_ready(), .desc_data(desc_data),
    .vrd_valid(), .vrd_code(), .vrd_handle(),
    .bgt_req_valid(), .bgt_req_key(), .bgt_credit(bgt_credit), .bgt_rsp_valid(bgt_rsp_valid),
    .bgt_rsp_over(bgt_rsp_over),
    .cfg_hash_key(cfg_hash_key), .cfg_min_first(cfg_min_first), .cfg_ctx_timeout(cfg_ctx_timeout),
    .time_now(time_now),
    .eng_idle(), .eng_ready(), .mbist_start(mbist_start), .mbist_done(), .mbist_fail()
  );
`endif

  // One pattern bit from the seed, drawn apart for every pattern, stream and
  // position so that the two runs agree without sharing a file
  function automatic logic pattern_bit(int unsigned pattern, int unsigned stream, int unsigned position);
    logic [63:0] mixed;
    mixed = {seed, pattern} ^ ({stream, position} * 64'h9e37_79b9_7f4a_7c15);
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[0];
  endfunction

  function automatic logic [InputBits-1:0] input_pattern(int unsigned pattern);
    logic [InputBits-1:0] bits;
    for (int position = 0; position < InputBits; position++) begin
      bits[position] = pattern_bit(pattern, Chains, position);
    end
    return bits;
  endfunction

  task automatic pulse();
    #(HalfPeriod) clk = 1'b1;
    #(HalfPeriod) clk = 1'b0;
  endtask

  // Chain, position from scan_in, flop, inversions before and after it, and clock
  string flop_name [Chains][$];
  bit in_parity [Chains][$];
  bit out_parity [Chains][$];
  string clock_name [Chains][$];

  task automatic read_order();
    int file;
    int chain;
    int position;
    string name;
    int in_bit;
    int out_bit;
    string clock;
    file = $fopen(order_file, "r");
    if (file == 0) begin
      $fatal(1, "capture: FAIL no chain order %s", order_file);
    end
    while ($fscanf(file, "%d %d %s %d %d %s", chain, position, name, in_bit, out_bit, clock) == 6) begin
      if (chain < 0 || chain >= Chains || position != flop_name[chain].size()) begin
        $fatal(1, "capture: FAIL chain %0d position %0d out of order in %s", chain, position, order_file);
      end
      flop_name[chain].push_back(name);
      in_parity[chain].push_back(in_bit[0]);
      out_parity[chain].push_back(out_bit[0]);
      clock_name[chain].push_back(clock);
    end
    $fclose(file);
    for (int index = 0; index < Chains; index++) begin
      length[index] = flop_name[index].size();
      if (length[index] < 1 || length[index] > MaxLength) begin
        $fatal(1, "capture: FAIL chain %0d has %0d flops in %s", index, length[index], order_file);
      end
      if (length[index] > longest) longest = length[index];
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    if (!$value$plusargs("order=%s", order_file)) begin
      $fatal(1, "capture: FAIL no +order file");
    end
    read_order();
  end

`ifndef CAPTURE_REFERENCE
  // Load, capture and unload on the final netlist
  initial begin
    string unload_file;
    int file;
    logic unloaded [Chains][MaxLength];
    string line;

    #1;
    if (!$value$plusargs("unload=%s", unload_file)) begin
      $fatal(1, "capture: FAIL no +unload file");
    end
    file = $fopen(unload_file, "w");
    if (file == 0) begin
      $fatal(1, "capture: FAIL cannot write %s", unload_file);
    end
`ifdef CAPTURE_TOP
    if (pwr_sw_en !== 1'b1) begin
      $error("capture: FAIL pwr_sw_en is %b in test mode", pwr_sw_en);
    end
`endif
    $display("capture: %0d chains, longest %0d flops, %0d patterns from seed %0d", Chains, longest, patterns, seed);

    // Unload each pattern while the next one loads
    // The bit driven before shift k reaches the flop longest - 1 - k places
    // down the chain, and a chain of L flops shows its flop L - 1 - k at
    // scan_out before that shift.
    for (int pass = 0; pass <= patterns; pass++) begin
      if (pass < patterns) begin
        free_inputs = input_pattern(pass);
      end
      scan_en = 1'b1;
      for (int shift = 0; shift < longest; shift++) begin
        for (int chain = 0; chain < Chains; chain++) begin
          if (pass > 0 && shift < length[chain]) begin
            unloaded[chain][length[chain] - 1 - shift] = scan_out[chain];
          end
          if (pass < patterns && longest - 1 - shift < length[chain]) begin
            scan_in[chain] = pattern_bit(pass, chain, longest - 1 - shift);
          end else begin
            scan_in[chain] = 1'b0;
          end
        end
        pulse();
      end

      // Write the unloaded pattern, one row a chain
      if (pass > 0) begin
        for (int chain = 0; chain < Chains; chain++) begin
          line = "";
          for (int position = 0; position < length[chain]; position++) begin
            line = {line, $sformatf("%b", unloaded[chain][position])};
          end
          $fwrite(file, "%0d %0d %s\n", pass - 1, chain, line);
        end
        $display("capture: pattern %0d unloaded", pass - 1);
      end
      if (pass == patterns) break;

      // Capture with scan_en low and the pattern's inputs
      scan_en = 1'b0;
      pulse();
      $display("capture: pattern %0d loaded and captured", pass);
    end
    $fclose(file);
    $display("CAPTURE UNLOADED %0d patterns", patterns);
    $finish;
  end

`else
  // Set the loaded state, clock once and compare with the final netlist
  initial begin
    string unload_file;
    string mask_file;
    string mismatch_file;
    string unchanged_file;
    int unload;
    int mismatches_out;
    bit masked [string];
    bit chained [string];
    int compared = 0;
    int mismatches = 0;
    int unknown_unloaded = 0;
    int unknown_expected = 0;
    int unmapped = 0;
    int masked_chained = 0;
    int masked_unknown = 0;
    int changed = 0;
    bit flop_changed [string];

    #1;
    if (!$value$plusargs("unload=%s", unload_file) || !$value$plusargs("masks=%s", mask_file)
        || !$value$plusargs("mismatches=%s", mismatch_file) || !$value$plusargs("unchanged=%s", unchanged_file)) begin
      $fatal(1, "capture: FAIL the reference needs +unload, +masks, +mismatches and +unchanged");
    end

    // Read the masked flops, a name and its reason a row
    begin
      int file;
      string name;
      string reason;
      file = $fopen(mask_file, "r");
      if (file == 0) begin
        $fatal(1, "capture: FAIL no masks %s", mask_file);
      end
      while ($fscanf(file, "%s", name) == 1) begin
        masked[name] = 1'b1;
        void'($fgets(reason, file));
      end
      $fclose(file);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      foreach (flop_name[chain][position]) begin
        chained[flop_name[chain][position]] = 1'b1;
        if (masked.exists(flop_name[chain][position])) masked_chained++;
      end
    end
    $display("capture: reference of %0d chains, %0d patterns from seed %0d, %0d chained flops masked",
      Chains, patterns, seed, masked_chained);

    unload = $fopen(unload_file, "r");
    if (unload == 0) begin
      $fatal(1, "capture: FAIL no unloaded patterns %s", unload_file);
    end
    mismatches_out = $fopen(mismatch_file, "w");
    capture_reference::prefix = "capture_tb.dut.";

    scan_en = 1'b0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      int pattern_mismatches;

      // Deposit the loaded state while the clock is low, so that every
      // clock gate's latch takes its enable from it
      pattern_mismatches = 0;
      free_inputs = input_pattern(pattern);
      for (int chain = 0; chain < Chains; chain++) begin
        foreach (flop_name[chain][position]) begin
          capture_reference::load_of[flop_name[chain][position]] =
            pattern_bit(pattern, chain, position) ^ in_parity[chain][position];
        end
      end
      -> capture_reference::deposit;
      #(HalfPeriod);

      // Map every register both ways once the flops have enrolled
      if (pattern == 0) begin
        foreach (chained[name]) begin
          if (!capture_reference::enrolled.exists(name)) begin
            if (unmapped < 20) $error("capture: FAIL flop %s of the final netlist has no register in the reference", name);
            unmapped++;
          end
        end
        foreach (capture_reference::enrolled[name]) begin
          if (!chained.exists(name) && !masked.exists(name)) begin
            if (unmapped < 20) $error("capture: FAIL register %s of the reference is neither chained nor masked", name);
            unmapped++;
          end
        end
        $display("capture: %0d registers in the reference, %0d chained flops, %0d unmapped",
          capture_reference::enrolled.size(), chained.size(), unmapped);
      end

      // Capture edge, then read every flop
      clk = 1'b1;
      #(HalfPeriod);
      -> capture_reference::collect;
      #1;
      clk = 1'b0;

      // Compare each chain with its unloaded row
      for (int chain = 0; chain < Chains; chain++) begin
        int row_pattern;
        int row_chain;
        string bits;
        if ($fscanf(unload, "%d %d %s", row_pattern, row_chain, bits) != 3 || row_pattern != pattern
            || row_chain != chain || bits.len() != length[chain]) begin
          $fatal(1, "capture: FAIL the unloaded patterns end or disagree at pattern %0d chain %0d", pattern, chain);
        end
        foreach (flop_name[chain][position]) begin
          string name;
          logic expected;
          logic seen;
          name = flop_name[chain][position];
          expected = capture_reference::next_of[name] ^ out_parity[chain][position];
          case (bits[position])
            "0": seen = 1'b0;
            "1": seen = 1'b1;
            default: seen = 1'bx;
          endcase
          if (masked.exists(name)) begin
            if ($isunknown(seen)) masked_unknown++;
            continue;
          end
          compared++;
          if (capture_reference::next_of[name] !== capture_reference::load_of[name]) begin
            changed++;
            flop_changed[name] = 1'b1;
          end
          if ($isunknown(seen)) begin
            if (unknown_unloaded < 20) $error("capture: FAIL pattern %0d %s unloaded unknown", pattern, name);
            unknown_unloaded++;
          end else if ($isunknown(expected)) begin
            if (unknown_expected < 20) $error("capture: FAIL pattern %0d %s unknown in the reference", pattern, name);
            unknown_expected++;
          end else if (seen !== expected) begin
            if (mismatches < 20) begin
              $error("capture: FAIL pattern %0d chain %0d flop %0d %s (clock %s) unloaded %b, expected %b",
                pattern, chain, position, name, clock_name[chain][position], seen, expected);
            end
            $fwrite(mismatches_out, "%s %s %0d\n", name, clock_name[chain][position], pattern);
            mismatches++;
            pattern_mismatches++;
          end
        end
      end
      $display("capture: pattern %0d compared, %0d mismatches", pattern, pattern_mismatches);
      #(HalfPeriod);
    end
    $fclose(unload);
    $fclose(mismatches_out);

    $display("capture: %0d patterns, %0d flops compared a pattern, %0d bits compared", patterns,
      compared / patterns, compared);
    $display("capture: %0d compared bits changed in capture, in %0d of %0d compared flops", changed,
      flop_changed.size(), compared / patterns);

    // List the compared flops that kept their loaded value in every pattern
    begin
      int file;
      file = $fopen(unchanged_file, "w");
      for (int chain = 0; chain < Chains; chain++) begin
        foreach (flop_name[chain][position]) begin
          if (!masked.exists(flop_name[chain][position]) && !flop_changed.exists(flop_name[chain][position])) begin
            $fwrite(file, "%s %s\n", flop_name[chain][position], clock_name[chain][position]);
          end
        end
      end
      $fclose(file);
    end
    $display("capture: %0d masked bits unloaded unknown", masked_unknown);
    if (mismatches == 0 && unknown_unloaded == 0 && unknown_expected == 0 && unmapped == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL: %0d mismatches, %0d unknown unloaded, %0d unknown in the reference, %0d unmapped",
        mismatches, unknown_unloaded, unknown_expected, unmapped);
    end
    $finish;
  end
`endif

endmodule
