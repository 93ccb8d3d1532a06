// Top-level smoke test

`timescale 1ns / 1ps

module frg_top_smoke_tb;

  localparam real ClkHalf = 4.1665;
  localparam real TckHalf = 20.0;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic pwr_good;
  logic board_good = 1'b0;
  logic good_dropout = 1'b0;
  logic pwr_sw_en;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic [3:0]          desc_valid = '0;
  logic [3:0]          desc_ready;
  logic [3:0][135:0]   desc_data = '0;
  logic [3:0]          vrd_valid;
  logic [3:0][3:0]     vrd_code;
  logic [3:0][17:0]    vrd_handle;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  int errors = 0;

  // Clocks: aclk rises with every second clk edge
  always #(ClkHalf) clk = !clk;
  initial begin
    #(ClkHalf);
    forever begin
      aclk = !aclk;
      #(2 * ClkHalf);
    end
  end
  always #(TckHalf) tck = !tck;

  // Board load switch: power good follows the switch after a delay
  logic switch_model = 1'b1;
  always @(pwr_sw_en or switch_model) begin
    if (pwr_sw_en && switch_model) begin
      #200 board_good = pwr_sw_en && switch_model;
    end else begin
      board_good = 1'b0;
    end
  end

  assign pwr_good = board_good && !good_dropout;

  frg_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .desc0_valid(desc_valid[0]), .desc1_valid(desc_valid[1]), .desc2_valid(desc_valid[2]), .desc3_valid(desc_valid[3]),
    .desc0_ready(desc_ready[0]), .desc1_ready(desc_ready[1]), .desc2_ready(desc_ready[2]), .desc3_ready(desc_ready[3]),
    .desc0_data(desc_data[0]), .desc1_data(desc_data[1]), .desc2_data(desc_data[2]), .desc3_data(desc_data[3]),
    .vrd0_valid(vrd_valid[0]), .vrd1_valid(vrd_valid[1]), .vrd2_valid(vrd_valid[2]), .vrd3_valid(vrd_valid[3]),
    .vrd0_code(vrd_code[0]), .vrd1_code(vrd_code[1]), .vrd2_code(vrd_code[2]), .vrd3_code(vrd_code[3]),
    .vrd0_handle(vrd_handle[0]), .vrd1_handle(vrd_handle[1]), .vrd2_handle(vrd_handle[2]), .vrd3_handle(vrd_handle[3]),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(4'hf),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .pwr_good(pwr_good), .pwr_sw_en(pwr_sw_en), .irq(irq)
  );

  // Report a mismatch
  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("  FAIL %s: 0x%08x, expected 0x%08x", what, seen, expected);
      errors++;
    end
  endtask

  // AXI4-Lite accesses, driven and sampled 1 ns after the edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(posedge aclk);
      #1;
    end
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      @(posedge aclk);
      #1;
    end
    resp = s_axi_bresp;
    @(posedge aclk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    while (!s_axi_arready) begin
      @(posedge aclk);
      #1;
    end
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      @(posedge aclk);
      #1;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge aclk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    check($sformatf("write response at 0x%03x", addr), 32'(resp), 32'd0);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check($sformatf("read response at 0x%03x", addr), 32'(resp), 32'd0);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(12'h008, status);
      polls++;
    end while (status[2:0] != state && polls < limit);
    check("sequencer state", 32'(status[2:0]), 32'(state));
  endtask

  // JTAG: drive on the falling edge, sample TDO on the rising edge
  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_shift(input logic [3:0] instruction, input int length, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < 5; i++) jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) jtag_step(i == 3, instruction[i], bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
  endtask

  // Verdict scoreboard per port
  logic [17:0] expected_handle [4][$];
  int          verdicts [4][10];

  int          power_loss_seen;
  longint      cycle = 0;
  longint      accept_cycle [4][$];
  longint      latency_max;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Judge the ports once reset has been applied
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && (desc_ready[p] === 1'bx || vrd_valid[p] === 1'bx || pwr_sw_en === 1'bx || irq === 1'bx)) begin
        $display("  FAIL unknown control output on port %0d", p);
        errors++;
      end
      if (desc_valid[p] && desc_ready[p]) begin
        expected_handle[p].push_back(desc_data[p][17:0]);
        accept_cycle[p].push_back(cycle);
      end
      if (vrd_valid[p]) begin
        if (expected_handle[p].size() == 0) begin
          $display("  FAIL port %0d: verdict without descriptor", p);
          errors++;
        end else begin
          logic [17:0] handle;
          handle = expected_handle[p].pop_front();
          latency_max = (cycle - accept_cycle[p][0] > latency_max) ? cycle - accept_cycle[p][0] : latency_max;
          void'(accept_cycle[p].pop_front());
          if (vrd_handle[p] !== handle) begin
            $display("  FAIL port %0d: handle 0x%05x, expected 0x%05x", p, vrd_handle[p], handle);
            errors++;
          end
        end
        if (vrd_code[p] > 4'd9) begin
          $display("  FAIL port %0d: code %0d", p, vrd_code[p]);
          errors++;
        end else begin
          verdicts[p][vrd_code[p]]++;
        end
      end else if (rst_n && (vrd_code[p] !== 4'd0 || vrd_handle[p] !== 18'd0)) begin
        $display("  FAIL port %0d: verdict fields not idle", p);
        errors++;
      end
    end
  end

  // Whole datagrams: offset 0, more-fragments clear, so every one forwards within budget
  int next_id = 1;

  function automatic logic [135:0] datagram(input logic [31:0] destination, input logic [17:0] handle);
    logic [135:0] d;
    d = '0;
    d[135:104] = 32'h0a000001 + 32'(next_id);
    d[103:72] = destination;
    d[71:56] = 16'(next_id);
    d[55:48] = 8'd17;
    d[47:35] = 13'd0;
    d[34:19] = 16'd100;
    d[18] = 1'b0;
    d[17:0] = handle;
    next_id++;
    return d;
  endfunction

  task automatic send(input int port, input int count, input logic [31:0] destination, input int gap);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      desc_valid[port] = 1'b1;
      desc_data[port] = datagram(destination, 18'(port * 4096 + i + 1));
      while (!desc_ready[port]) begin
        @(posedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      desc_valid[port] = 1'b0;
      desc_data[port] = '0;
      repeat (gap) @(posedge clk);
    end
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = (expected_handle[0].size() + expected_handle[1].size()
               + expected_handle[2].size() + expected_handle[3].size() == 0) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  resp;
    int over_total;
    int first_total;

    // Watchdog
    fork
      begin
        #3ms;
        $display("BENCH FAIL watchdog");
        $fatal(1);
      end
    join_none

    $display("smoke: reset");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    trst_n <= 1'b1;

    $display("smoke: registers");
    read_reg(12'h000, value);
    check("ID", value, 32'h46524701);
    read_reg(12'h034, value);
    check("HASH_KEY1", value, 32'h255b0ec2);
    axi_read(12'h0ff, value, resp);
    check("unlisted read response", 32'(resp), 32'd2);
    write_reg(12'h028, 32'd20);
    write_reg(12'h020, 32'd65535);

    $display("smoke: wait for the engines");
    wait_state(3'd3, 2000);

    $display("smoke: TAP IDCODE");
    jtag_shift(4'b0001, 32, 32'd0, value);
    check("IDCODE", value, 32'h1F4B2001);

    $display("smoke: latency of one descriptor");
    latency_max = 0;
    send(2, 1, 32'hc0a80005, 0);
    wait_quiet();
    $display("smoke: latency %0d cycles", latency_max);
    if (latency_max > 11) begin
      $display("  FAIL latency above 11 cycles");
      errors++;
    end

    $display("smoke: four ports send to four destinations of one bank");
    begin
      logic [31:0] destination [7];
      int found;
      longint start;
      found = 0;
      for (int d = 1; found < 7; d++) begin
        if (frg_pkg::toeplitz(frg_pkg::HashKeyReset, 88'(d), 32, 11, frg_pkg::BudgetKeyStart) >> 9 == 2) begin
          destination[found] = 32'(d);
          found++;
        end
      end
      start = cycle;
      fork
        send(0, 100, destination[0], 0);
        send(1, 100, destination[1], 0);
        send(2, 100, destination[2], 0);
        send(3, 100, destination[3], 0);
      join
      $display("smoke: 100 descriptors a port in %0d cycles", cycle - start);
      if (cycle - start > 204) begin
        $display("  FAIL ports below one descriptor every two cycles");
        errors++;
      end
      wait_quiet();
      $display("smoke: longest latency under load %0d cycles", latency_max);
      for (int p = 0; p < 4; p++) begin
        check($sformatf("port %0d forwarded", p), 32'(verdicts[p][0]), p == 2 ? 32'd101 : 32'd100);
      end

      $display("smoke: budget limits on one destination from all ports");
      for (int round = 0; round < 3; round++) begin
        int limit;
        int sent;
        int over;
        int over_before;
        limit = 5 + 29 * round;
        sent = 24 + 30 + 25 + 19 + 2 * round;
        over_before = verdicts[0][8] + verdicts[1][8] + verdicts[2][8] + verdicts[3][8];
        write_reg(12'h024, 32'(limit));
        fork
          send(0, 24, destination[4 + round], round % 3);
          send(1, 30, destination[4 + round], 1);
          send(2, 25, destination[4 + round], 0);
          send(3, 19 + 2 * round, destination[4 + round], round);
        join
        wait_quiet();
        over = verdicts[0][8] + verdicts[1][8] + verdicts[2][8] + verdicts[3][8] - over_before;
        $display("smoke: limit %0d, %0d sent, %0d over", limit, sent, over);
        check("over answers", 32'(over), 32'(sent - limit));
      end
      write_reg(12'h024, 32'd65535);
    end

    $display("smoke: counters");
    for (int p = 0; p < 4; p++) begin
      read_reg(12'(12'h100 + 4 * (10 * p)), value);
      check($sformatf("COUNT_%0d_0", p), value, 32'(verdicts[p][0]));
      read_reg(12'(12'h100 + 4 * (10 * p + 8)), value);
      check($sformatf("COUNT_%0d_8", p), value, 32'(verdicts[p][8]));
    end
    write_reg(12'h044, 32'd1);
    read_reg(12'h100, value);
    check("COUNT_0_0 after clear", value, 32'd0);

    $display("smoke: power loss during traffic");
    fork
      send(0, 30, 32'hc0a80010, 0);
      send(1, 30, 32'hc0a80011, 0);
      begin
        repeat (20) @(posedge clk);
        switch_model = 1'b0;
        repeat (50) @(posedge clk);
        switch_model = 1'b1;
      end
    join
    wait_quiet();
    power_loss_seen = verdicts[0][9] + verdicts[1][9];
    $display("smoke: %0d power-loss verdicts", power_loss_seen);
    if (power_loss_seen == 0) begin
      $display("  FAIL no power-loss verdict");
      errors++;
    end
    read_reg(12'h00c, value);
    check("PWR_LOST", value, 32'd1);
    write_reg(12'h00c, 32'd1);
    wait_state(3'd3, 2000);

    $display("smoke: memory test through the TAP during traffic");
    fork
      send(0, 200, 32'hc0a80030, 0);
      send(1, 200, 32'hc0a80031, 1);
      send(2, 200, 32'hc0a80032, 0);
      send(3, 200, 32'hc0a80033, 2);
      begin
        repeat (50) @(posedge clk);
        jtag_shift(4'b1000, 1, 32'd1, value);
        do begin
          read_reg(12'h008, value);
        end while (value[8] || !value[9]);
        check("STATUS after the test", 32'(value[10:8]), 32'b010);
      end
    join
    wait_quiet();
    wait_state(3'd3, 2000);
    jtag_shift(4'b1001, 8, 32'd0, value);
    check("MBIST_STATUS", value, 32'h01);

    $display("smoke: standby");
    write_reg(12'h004, 32'd1);
    wait_state(3'd0, 200);
    check("pwr_sw_en in standby", 32'(pwr_sw_en), 32'd0);
    axi_write(12'h030, 32'h12345678, resp);
    check("key write in OFF", 32'(resp), 32'd0);
    write_reg(12'h004, 32'd0);
    wait_state(3'd3, 2000);
    axi_write(12'h030, 32'h1, resp);
    check("key write in ON", 32'(resp), 32'd2);
    read_reg(12'h00c, value);
    check("KEY_REFUSED", value, 32'd4);
    write_reg(12'h00c, 32'd4);
    send(0, 4, 32'hc0a80020, 0);
    wait_quiet();

    $display("smoke: power good falls during settle");
    write_reg(12'h028, 32'd300);
    write_reg(12'h004, 32'd1);
    wait_state(3'd0, 200);
    write_reg(12'h004, 32'd0);
    wait_state(3'd1, 50);
    repeat (100) @(posedge clk);
    good_dropout = 1'b1;
    repeat (3) @(posedge clk);
    good_dropout = 1'b0;
    repeat (250) @(posedge clk);
    read_reg(12'h008, value);
    check("still waking after the dropout", 32'(value[2:0]), 32'd1);
    wait_state(3'd3, 2000);
    read_reg(12'h00c, value);
    check("no error from a dropout while waking", value, 32'd0);

    $display("smoke: power good never rises");
    write_reg(12'h02c, 32'd400);
    write_reg(12'h010, 32'd2);
    write_reg(12'h004, 32'd1);
    wait_state(3'd0, 200);
    switch_model = 1'b0;
    write_reg(12'h004, 32'd0);
    repeat (600) @(posedge clk);
    read_reg(12'h008, value);
    check("off after the wake time-out", 32'(value[2:0]), 32'd0);
    read_reg(12'h00c, value);
    check("WAKE_TIMEOUT", value, 32'd2);
    check("irq", 32'(irq), 32'd1);
    switch_model = 1'b1;
    write_reg(12'h00c, 32'd2);
    wait_state(3'd3, 2000);
    check("irq cleared", 32'(irq), 32'd0);

    $display("smoke: power good low for one cycle while on");
    fork
      send(2, 40, 32'hc0a80040, 0);
      begin
        repeat (30) @(posedge clk);
        #1;
        good_dropout = 1'b1;
        @(posedge clk);
        #1;
        good_dropout = 1'b0;
      end
    join
    wait_quiet();
    read_reg(12'h00c, value);
    check("PWR_LOST after a one-cycle dropout", value, 32'd1);
    write_reg(12'h00c, 32'd1);
    wait_state(3'd3, 2000);

    $display("smoke: memory test requested in standby");
    write_reg(12'h004, 32'd1);
    wait_state(3'd0, 200);
    jtag_shift(4'b1000, 1, 32'd1, value);
    do begin
      read_reg(12'h008, value);
    end while (!value[8]);
    do begin
      read_reg(12'h008, value);
    end while (value[8] || !value[9]);
    wait_state(3'd0, 2000);
    check("test result from standby", 32'(value[10:8]), 32'b010);

    $display("smoke: power loss during the memory test");
    write_reg(12'h004, 32'd0);
    wait_state(3'd3, 2000);
    jtag_shift(4'b1000, 1, 32'd1, value);
    do begin
      read_reg(12'h008, value);
    end while (value[2:0] != 3'd5);
    repeat (100) @(posedge clk);
    switch_model = 1'b0;
    repeat (20) @(posedge clk);
    switch_model = 1'b1;
    do begin
      read_reg(12'h008, value);
    end while (value[8] || !value[9]);
    check("test result after a power loss", 32'(value[10:8]), 32'b010);
    wait_state(3'd3, 2000);
    write_reg(12'h00c, 32'd1);

    $display("smoke: rst_n alone during an accepted write");
    fork
      begin
        axi_write(12'h028, 32'd77, resp);
        check("write response across rst_n", 32'(resp), 32'd2);
      end
      begin
        do @(posedge aclk); while (!(s_axi_awvalid && s_axi_awready));
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    read_reg(12'h028, value);
    check("SETTLE after rst_n", value, 32'd1200);
    write_reg(12'h028, 32'd20);
    wait_state(3'd3, 2000);

    $display("smoke: aresetn alone during a write");
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h01c;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd99;
    do begin
      @(posedge aclk);
      #1;
    end while (!s_axi_awready);
    @(posedge aclk);
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (3) @(posedge aclk);
    #1;
    aresetn = 1'b1;
    read_reg(12'h000, value);
    check("ID after aresetn", value, 32'h46524701);
    read_reg(12'h01c, value);
    $display("smoke: MIN_FIRST after the dropped write %0d", value);

    $display("smoke: trst_n alone");
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    jtag_shift(4'b0001, 32, 32'd0, value);
    check("IDCODE after trst_n", value, 32'h1F4B2001);
    repeat (200) @(posedge clk);
    read_reg(12'h008, value);
    check("no memory test from trst_n", {29'd0, value[8], value[1:0]}, 32'd3);

    first_total = 0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 10; c++) begin
        first_total += verdicts[p][c];
      end
    end
    $display("smoke: %0d verdicts in all", first_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
