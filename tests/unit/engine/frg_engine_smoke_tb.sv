// Engine smoke test

module frg_engine_smoke_tb;

  import frg_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [135:0] desc_data = '0;
  logic         vrd_valid;
  logic [3:0]   vrd_code;
  logic [17:0]  vrd_handle;
  logic         bgt_req_valid;
  logic [10:0]  bgt_req_key;
  logic         bgt_credit = 1'b0;
  logic         bgt_rsp_valid = 1'b0;
  logic         bgt_rsp_over = 1'b0;
  logic [95:0]  cfg_hash_key = HashKeyReset;
  logic [15:0]  cfg_min_first = 16'd64;
  logic [15:0]  cfg_ctx_timeout = 16'd1000;
  logic [31:0]  time_now = 32'd100;
  logic         eng_idle;
  logic         eng_ready;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [3:0]   scan_out;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned budget_limit = 65535;
  int unsigned budget_count [2048];
  logic [17:0] next_handle = '0;
  logic [3:0]  expected_code [bit [17:0]];
  int unsigned accepted_at [bit [17:0]];
  logic [17:0] expected_order [$];
  int unsigned latency_min = 1000;
  int unsigned latency_max = 0;
  int unsigned verdicts = 0;
  int unsigned first_verdict = 0;
  int unsigned last_verdict = 0;
  logic        answer_queue [$];
  int unsigned answer_due [$];
  int unsigned credit_due [$];
  int unsigned answer_delay = 3;
  int unsigned credit_delay = 1;
  int          unanswered = 0;
  int          credits = BudgetCredits;

  frg_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .vrd_valid(vrd_valid),
    .vrd_code(vrd_code),
    .vrd_handle(vrd_handle),
    .bgt_req_valid(bgt_req_valid),
    .bgt_req_key(bgt_req_key),
    .bgt_credit(bgt_credit),
    .bgt_rsp_valid(bgt_rsp_valid),
    .bgt_rsp_over(bgt_rsp_over),
    .cfg_hash_key(cfg_hash_key),
    .cfg_min_first(cfg_min_first),
    .cfg_ctx_timeout(cfg_ctx_timeout),
    .time_now(time_now),
    .eng_idle(eng_idle),
    .eng_ready(eng_ready),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #4.1665 clk = !clk;

  // budget banks: answer three edges after the request and return the credit after one
  always @(posedge clk) begin
    unanswered = unanswered + int'(bgt_req_valid) - int'(bgt_rsp_valid);
    credits = credits - int'(bgt_req_valid) + int'(bgt_credit);
    if (rst_n && (unanswered > BudgetPending || credits < 0)) begin
      $display("FAIL: %0d requests unanswered, %0d credits", unanswered, credits);
      errors++;
    end
    cycle <= cycle + 1;
    bgt_rsp_valid <= 1'b0;
    bgt_rsp_over <= 1'b0;
    bgt_credit <= 1'b0;
    if (answer_due.size() != 0 && answer_due[0] == cycle) begin
      void'(answer_due.pop_front());
      bgt_rsp_valid <= 1'b1;
      bgt_rsp_over <= answer_queue.pop_front();
    end
    if (credit_due.size() != 0 && credit_due[0] == cycle) begin
      void'(credit_due.pop_front());
      bgt_credit <= 1'b1;
    end
    if (bgt_req_valid) begin
      answer_queue.push_back(budget_count[bgt_req_key] >= budget_limit);
      budget_count[bgt_req_key] <= budget_count[bgt_req_key] + 1;
      answer_due.push_back(cycle + answer_delay);
      credit_due.push_back(cycle + credit_delay);
    end
  end

  // check every verdict in order
  always @(posedge clk) begin
    if (rst_n && vrd_valid) begin
      if (expected_order.size() == 0) begin
        $display("FAIL: verdict %0d for handle %0d with none expected", vrd_code, vrd_handle);
        errors++;
      end else begin
        logic [17:0] handle;
        int unsigned latency;
        handle = expected_order.pop_front();
        if (vrd_handle != handle || vrd_code != expected_code[handle]) begin
          $display("FAIL: verdict code %0d handle %0d, expected code %0d handle %0d",
                   vrd_code, vrd_handle, expected_code[handle], handle);
          errors++;
        end
        latency = cycle - accepted_at[handle];
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (verdicts == 0) begin
          first_verdict = cycle;
        end
        last_verdict = cycle;
        verdicts++;
      end
    end
    if (rst_n && $isunknown({desc_ready, vrd_valid, vrd_code, vrd_handle, bgt_req_valid, bgt_req_key,
                             eng_idle, eng_ready, mbist_done, mbist_fail, scan_out})) begin
      $display("FAIL: unknown output after reset");
      errors++;
    end
    if (rst_n && !vrd_valid && (vrd_code != 4'd0 || vrd_handle != 18'd0)) begin
      $display("FAIL: verdict fields not zero while idle");
      errors++;
    end
  end

  // one descriptor, held until accepted
  task automatic send(input logic [31:0] source, input logic [15:0] ident,
                      input int offset, input int length, input bit more, input logic [3:0] code);
    logic [17:0] handle;
    handle = next_handle;
    next_handle = next_handle + 1'b1;
    expected_code[handle] = code;
    if ($test$plusargs("wrong") && handle == 18'd3) begin
      expected_code[handle] = CodeHoles;
    end
    expected_order.push_back(handle);
    desc_data = {source, 32'h0a00_0001, ident, 8'd17, 13'(offset), 16'(length), more, handle};
    desc_valid = 1'b1;
    @(posedge clk);
    while (!desc_ready) begin
      @(posedge clk);
    end
    accepted_at[handle] = cycle;
    #1;
    desc_valid = 1'b0;
  endtask

  task automatic drain();
    int unsigned guard;
    guard = 0;
    while ((expected_order.size() != 0 || !eng_idle) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      $display("FAIL: engine did not drain");
      errors++;
    end
    #1;
  endtask

  task automatic reset_latency();
    latency_min = 1000;
    latency_max = 0;
    verdicts = 0;
  endtask

  initial begin : watchdog
    #2ms;
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int i = 0; i < 2048; i++) begin
      budget_count[i] = 0;
    end
    #20;
    rst_n = 1'b1;
    $display("reset released");
    wait (eng_ready);
    @(posedge clk);
    #1;
    $display("table cleared at cycle %0d", cycle);

    // one datagram in three fragments, one at a time
    $display("case: in-order datagram, uncontended latency");
    reset_latency();
    send(32'hc0a8_0001, 16'h1001, 0, 64, 1'b1, CodeForward);
    drain();
    send(32'hc0a8_0001, 16'h1001, 8, 64, 1'b1, CodeForward);
    drain();
    @(posedge clk);
    #1;
    send(32'hc0a8_0001, 16'h1001, 16, 20, 1'b0, CodeForward);
    drain();
    $display("  latency %0d to %0d cycles", latency_min, latency_max);
    if (latency_min < 8 || latency_max > 9) begin
      $display("FAIL: uncontended latency outside 8 to 9");
      errors++;
    end

    // the completed datagram was freed, so a repeat starts a new context
    $display("case: completion frees the context");
    send(32'hc0a8_0001, 16'h1001, 8, 64, 1'b1, CodeForward);
    send(32'hc0a8_0001, 16'h1001, 0, 64, 1'b1, CodeForward);
    drain();

    // poison and its forwarding, back to back
    $display("case: overlap poisons, the next fragment sees it");
    send(32'hc0a8_0002, 16'h2002, 0, 64, 1'b1, CodeForward);
    send(32'hc0a8_0002, 16'h2002, 4, 64, 1'b1, CodeOverlap);
    send(32'hc0a8_0002, 16'h2002, 40, 64, 1'b1, CodePoisoned);
    drain();

    $display("case: tiny, oversize and holes");
    send(32'hc0a8_0003, 16'h3003, 0, 16, 1'b1, CodeTiny);
    send(32'hc0a8_0003, 16'h3003, 8, 64, 1'b1, CodePoisoned);
    send(32'hc0a8_0004, 16'h4004, 0, 68, 1'b1, CodeOversize);
    send(32'hc0a8_0005, 16'h5005, 8190, 64, 1'b1, CodeOversize);
    send(32'hc0a8_0006, 16'h6006, 0, 64, 1'b1, CodeForward);
    send(32'hc0a8_0006, 16'h6006, 16, 64, 1'b1, CodeForward);
    send(32'hc0a8_0006, 16'h6006, 32, 64, 1'b1, CodeForward);
    send(32'hc0a8_0006, 16'h6006, 48, 64, 1'b1, CodeForward);
    send(32'hc0a8_0006, 16'h6006, 64, 64, 1'b1, CodeHoles);
    send(32'hc0a8_0006, 16'h6006, 8, 64, 1'b1, CodePoisoned);
    drain();

    $display("case: last fragment rules");
    send(32'hc0a8_0007, 16'h7007, 8, 64, 1'b1, CodeForward);
    send(32'hc0a8_0007, 16'h7007, 2, 20, 1'b0, CodeOversize);
    send(32'hc0a8_0008, 16'h8008, 4, 20, 1'b0, CodeForward);
    send(32'hc0a8_0008, 16'h8008, 8, 16, 1'b1, CodeOversize);
    drain();

    // every identity lands on index 0 with a zero key
    $display("case: collision leaves the live context unchanged");
    cfg_hash_key = '0;
    send(32'hc0a8_0009, 16'h9009, 0, 64, 1'b1, CodeForward);
    send(32'hc0a8_000a, 16'ha00a, 0, 64, 1'b1, CodeCollision);
    send(32'hc0a8_0009, 16'h9009, 8, 64, 1'b1, CodeForward);
    drain();

    $display("case: stale context is reclaimed");
    cfg_ctx_timeout = 16'd5;
    time_now = time_now + 6;
    send(32'hc0a8_0009, 16'h9009, 16, 64, 1'b1, CodeStale);
    send(32'hc0a8_0009, 16'h9009, 16, 64, 1'b1, CodeForward);
    drain();
    time_now = time_now + 6;
    send(32'hc0a8_000a, 16'ha00a, 0, 64, 1'b1, CodeForward);
    drain();

    // times on both sides of the 32-bit wrap
    $display("case: stale test across the wrap of time");
    time_now = 32'hffff_fff0;
    send(32'hc0a8_000d, 16'hd00d, 0, 64, 1'b1, CodeForward);
    drain();
    time_now = 32'h0000_0002;
    send(32'hc0a8_000d, 16'hd00d, 8, 64, 1'b1, CodeStale);
    drain();
    cfg_ctx_timeout = 16'd1000;
    time_now = 32'hffff_fff0;
    send(32'hc0a8_000d, 16'hd00d, 0, 64, 1'b1, CodeForward);
    drain();
    time_now = 32'h0000_0003;
    send(32'hc0a8_000d, 16'hd00d, 8, 64, 1'b1, CodeForward);
    drain();
    time_now = 32'd1003;
    send(32'hc0a8_000d, 16'hd00d, 16, 64, 1'b1, CodeForward);
    drain();
    time_now = 32'd2004;
    send(32'hc0a8_000d, 16'hd00d, 24, 64, 1'b1, CodeStale);
    drain();
    time_now = 32'd200;
    cfg_hash_key = HashKeyReset;

    $display("case: destination budget spent");
    budget_limit = 0;
    send(32'hc0a8_000b, 16'hb00b, 0, 64, 1'b1, CodeBudget);
    send(32'hc0a8_000b, 16'hb00b, 0, 8, 1'b1, CodeTiny);
    drain();
    budget_limit = 65535;

    // one datagram of many fragments sent as fast as the link allows
    $display("case: sustained rate on one context");
    reset_latency();
    for (int i = 0; i < 63; i++) begin
      send(32'hc0a8_000c, 16'hc00c, 8 * i, 64, 1'b1, CodeForward);
    end
    send(32'hc0a8_000c, 16'hc00c, 504, 64, 1'b0, CodeForward);
    drain();
    $display("  %0d verdicts in %0d cycles", verdicts, last_verdict - first_verdict + 1);
    if (last_verdict - first_verdict + 1 > 2 * verdicts) begin
      $display("FAIL: below one descriptor every two cycles");
      errors++;
    end

    // answers far behind the requests, so the credit and answer limits hold the link
    $display("case: slow budget answers");
    answer_delay = 30;
    credit_delay = 12;
    for (int i = 0; i < 20; i++) begin
      send(32'hc0a8_000e + i, 16'he00e, 0, 64, 1'b1, CodeForward);
    end
    drain();
    answer_delay = 3;
    credit_delay = 1;

    $display("case: memory BIST and the clear after it");
    @(posedge clk);
    #1;
    mbist_start = 1'b1;
    @(posedge clk);
    #1;
    mbist_start = 1'b0;
    wait (mbist_done);
    $display("  BIST done at cycle %0d, fail %0d", cycle, mbist_fail);
    if (mbist_fail) begin
      $display("FAIL: BIST reported a fault");
      errors++;
    end
    wait (eng_ready);
    send(32'hc0a8_0002, 16'h2002, 16, 64, 1'b1, CodeForward);
    drain();

    // descriptors held while the test runs go on against the cleared table
    $display("case: memory BIST started under traffic");
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send(32'hc0a8_000f, 16'hf00f, 8 * i, 64, (i != 5), CodeForward);
        end
      end
      begin
        repeat (3) @(posedge clk);
        #1;
        mbist_start = 1'b1;
        @(posedge clk);
        #1;
        mbist_start = 1'b0;
      end
    join
    wait (mbist_done);
    drain();

    // a data bit of one SRAM stuck at 0 must fail the March test
    $display("case: memory BIST finds a stuck bit");
    force dut.u_table.g_word[2].dout[5] = 1'b0;
    @(posedge clk);
    #1;
    mbist_start = 1'b1;
    @(posedge clk);
    #1;
    mbist_start = 1'b0;
    wait (mbist_done);
    release dut.u_table.g_word[2].dout[5];
    $display("  BIST done at cycle %0d, fail %0d", cycle, mbist_fail);
    if (!mbist_fail) begin
      $display("FAIL: BIST missed a stuck bit");
      errors++;
    end
    wait (eng_ready);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
