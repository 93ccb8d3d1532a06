// Four-state reset and isolation runs

`timescale 1ns / 1ps

// Replace every output of one engine with unknowns while it is isolated
// or its rail is off, as an unpowered partition would drive them.
`define ENGINE_OUTPUTS_UNKNOWN(E) \
  initial forever begin \
    if (engine_unknown[E]) begin \
      force dut.u_engine``E.desc_ready = 1'bx; \
      force dut.u_engine``E.vrd_valid = 1'bx; \
      force dut.u_engine``E.vrd_code = 4'bx; \
      force dut.u_engine``E.vrd_handle = 18'bx; \
      force dut.u_engine``E.bgt_req_valid = 1'bx; \
      force dut.u_engine``E.bgt_req_key = 11'bx; \
      force dut.u_engine``E.eng_idle = 1'bx; \
      force dut.u_engine``E.eng_ready = 1'bx; \
      force dut.u_engine``E.mbist_done = 1'bx; \
      force dut.u_engine``E.mbist_fail = 1'bx; \
      force dut.u_engine``E.scan_out = 4'bx; \
    end else begin \
      release dut.u_engine``E.desc_ready; \
      release dut.u_engine``E.vrd_valid; \
      release dut.u_engine``E.vrd_code; \
      release dut.u_engine``E.vrd_handle; \
      release dut.u_engine``E.bgt_req_valid; \
      release dut.u_engine``E.bgt_req_key; \
      release dut.u_engine``E.eng_idle; \
      release dut.u_engine``E.eng_ready; \
      release dut.u_engine``E.mbist_done; \
      release dut.u_engine``E.mbist_fail; \
      release dut.u_engine``E.scan_out; \
    end \
    @(engine_unknown[E]); \
  end

module frg_iso_tb;

  logic clk;
  logic aclk;
  logic tck;
  logic rst_n;
  logic aresetn;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic pwr_good;
  logic pwr_sw_en;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic desc_valid [4];
  logic desc_ready [4];
  logic [135:0] desc_data [4];
  logic vrd_valid [4];
  logic [3:0] vrd_code [4];
  logic [17:0] vrd_handle [4];
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  frg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_ready(desc_ready[2]),
    .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_ready(desc_ready[3]),
    .desc3_data(desc_data[3]),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_code(vrd_code[0]),
    .vrd0_handle(vrd_handle[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_code(vrd_code[1]),
    .vrd1_handle(vrd_handle[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_code(vrd_code[2]),
    .vrd2_handle(vrd_handle[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_code(vrd_code[3]),
    .vrd3_handle(vrd_handle[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .pwr_good(pwr_good),
    .pwr_sw_en(pwr_sw_en),
    .irq(irq),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string run_name;
  bit leak_test_mode;
  bit checks_on;
  bit forcing_on;
  int errors;
  longint cycle;
  longint unknown_cycles;
  longint forced_cycles;
  int switch_on_cycles;
  int pwr_force;
  logic [3:0] engine_unknown;

  // clocks: clk 8.333 ns, aclk on every second clk edge, tck asynchronous
  initial begin
    clk = 0;
    aclk = 0;
    forever begin
      #4.1665;
      clk = ~clk;
      if (clk) aclk = ~aclk;
    end
  end

  initial begin
    tck = 0;
    #3.1;
    forever #20.0 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // board load switch: pwr_good follows pwr_sw_en after 30 cycles
  always @(posedge clk) begin
    #2.0;
    if (pwr_sw_en === 1'b1) begin
      if (switch_on_cycles < 1000) switch_on_cycles++;
    end else begin
      switch_on_cycles = 0;
    end
    pwr_good = (pwr_force == 1) ? 1'b0 : (switch_on_cycles >= 30);
  end

  // The rail is off while the switch is open, and also from the fourth
  // cycle of a pwr_good loss, once the synchronizer and the sequencer have
  // had time to isolate; the cycles before that cannot be clamped.
  int good_low_cycles;
  logic rail_off;

  always @(posedge clk) begin
    if (pwr_good !== 1'b1) begin
      good_low_cycles <= good_low_cycles + 1;
    end else begin
      good_low_cycles <= 0;
    end
  end

  assign rail_off = pwr_sw_en !== 1'b1 || good_low_cycles >= 4;

  // isolation as the sequencer sets it, by its name in the RTL or the netlist
  logic [3:0] isolate_seen;

`ifdef ISO_NETLIST
  assign isolate_seen[0] = dut.\u_power_seq.isolate[0] ;
  assign isolate_seen[1] = dut.\u_power_seq.isolate[1] ;
  assign isolate_seen[2] = dut.\u_power_seq.isolate[2] ;
  assign isolate_seen[3] = dut.\u_power_seq.isolate[3] ;
`else
  assign isolate_seen = dut.isolate;
`endif

  // engines read as unknown while isolated or unpowered
  for (genvar e = 0; e < 4; e++) begin : g_unknown
    assign engine_unknown[e] = forcing_on && (isolate_seen[e] !== 1'b0 || rail_off);
  end

  `ENGINE_OUTPUTS_UNKNOWN(0)
  `ENGINE_OUTPUTS_UNKNOWN(1)
  `ENGINE_OUTPUTS_UNKNOWN(2)
  `ENGINE_OUTPUTS_UNKNOWN(3)

  // nothing unknown at the ports or past a clamp once reset has acted
  always @(negedge clk) begin
    if (checks_on) begin
      if (engine_unknown != 0) forced_cycles++;
      check_known("pwr_sw_en", pwr_sw_en);
      check_known("irq", irq);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_bresp", ^s_axi_bresp);
      check_known("s_axi_rresp", ^s_axi_rresp);
      check_known("s_axi_rdata", ^s_axi_rdata);
      for (int e = 0; e < 4; e++) begin
        if (engine_unknown[e]) begin
          check_known($sformatf("scan_out of engine %0d", e), ^scan_out[4*e +: 4]);
        end
      end
      for (int p = 0; p < 4; p++) begin
        check_known($sformatf("desc%0d_ready", p), desc_ready[p]);
        check_known($sformatf("vrd%0d_valid", p), vrd_valid[p]);
        check_known($sformatf("vrd%0d_code", p), ^vrd_code[p]);
        check_known($sformatf("vrd%0d_handle", p), ^vrd_handle[p]);
      end
`ifndef ISO_NETLIST
      check_known("clamp 0", ^dut.u_clamp0.data_out);
      check_known("clamp 1", ^dut.u_clamp1.data_out);
      check_known("clamp 2", ^dut.u_clamp2.data_out);
      check_known("clamp 3", ^dut.u_clamp3.data_out);
`endif
    end
  end

  function automatic void check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_cycles++;
      errors++;
      if (errors == 200) begin
        $display("iso: stopping after 200 unknown outputs");
        $display("ISO FAIL");
        $finish;
      end
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s is unknown (isolate %b, pwr_good %b)", cycle, name, isolate_seen, pwr_good);
      end
    end
  endfunction

  // AXI4-Lite write, driven and sampled in the middle of the aclk cycle
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge aclk);
    #8.0;
    s_axi_awvalid = 1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    waited = 0;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      @(posedge aclk);
      #8.0;
      waited++;
      if (waited > 5000) begin
        errors++;
        $display("ERROR: write %03h not accepted", addr);
        return;
      end
    end
    @(posedge aclk);
    #8.0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge aclk);
      #8.0;
    end
    @(posedge aclk);
    #8.0;
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge aclk);
    #8.0;
    s_axi_arvalid = 1;
    s_axi_araddr = addr;
    while (s_axi_arready !== 1'b1) begin
      @(posedge aclk);
      #8.0;
    end
    @(posedge aclk);
    #8.0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge aclk);
      #8.0;
    end
    data = s_axi_rdata;
    @(posedge aclk);
    #8.0;
    s_axi_rready = 0;
  endtask

  task automatic wait_state(input int state, input string label);
    logic [31:0] status;
    longint start;
    start = cycle;
    axi_read(12'h008, status);
    while (status[2:0] !== 3'(state)) begin
      if (cycle - start > 40000) begin
        errors++;
        $display("ERROR: %s, sequencer state %0d", label, status[2:0]);
        return;
      end
      axi_read(12'h008, status);
    end
    $display("iso: %s at cycle %0d", label, cycle);
  endtask

  // a short burst of fragments on every port, new identities each
  task automatic traffic(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        desc_valid[p] = 1;
        desc_data[p] = {32'h0A00_0000 + 32'(i), 32'hC0A8_0001 + 32'(p), 16'(i), 8'd17, 13'd1, 16'd8, 1'b1, 18'(i)};
      end
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 0;
      desc_data[p] = '0;
    end
    repeat (100) @(negedge clk);
  endtask

  task automatic tap_idcode();
    logic [31:0] value;

    // hold Test-Logic-Reset through the release, then Run-Test/Idle to Shift-DR
    for (int i = 0; i < 6; i++) begin
      @(negedge tck);
      tms = (i < 5) ? 1'b1 : 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      @(negedge tck);
      tms = (i == 0);
    end

    // IDCODE is selected after reset
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      tms = (i == 31);
      @(posedge tck);
      value[i] = tdo;
    end
    @(negedge tck);
    tms = 1;
    @(negedge tck);
    tms = 0;
    $display("iso: IDCODE %08h", value);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR: IDCODE has unknown bits");
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    unknown_cycles = 0;
    forced_cycles = 0;
    checks_on = 0;
    forcing_on = 0;
    switch_on_cycles = 0;
    pwr_force = 0;
    good_low_cycles = 0;
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 0;
      desc_data[p] = '0;
    end
    if (!$value$plusargs("run=%s", run_name)) run_name = "reset";
    leak_test_mode = $test$plusargs("leak_test_mode");
    $display("iso: run %s%s", run_name, leak_test_mode ? " with test_mode in standby" : "");

    // reset from an unknown start, then judge every cycle
    forcing_on = (run_name == "isolation");
    repeat (4) @(posedge clk);
    checks_on = 1;
    repeat (16) @(posedge clk);
    #1.3;
    rst_n = 1;
    aresetn = 1;
    trst_n = 1;
    $display("iso: resets released at cycle %0d", cycle);
    wait_state(3, "engines on");
    tap_idcode();
    traffic(40);

    if (run_name == "isolation") begin

      // standby: isolated, then the rail off
      axi_write(12'h004, 32'd1);
      wait_state(0, "standby");
      if (leak_test_mode) test_mode = 1;
      repeat (300) @(negedge clk);
      test_mode = 0;
      axi_write(12'h004, 32'd0);
      wait_state(3, "awake");
      traffic(40);

      // pwr_good lost in traffic, for one cycle and for longer
      fork
        traffic(60);
        begin
          repeat (20) @(negedge clk);
          #1.0;
          pwr_force = 1;
          #8.333;
          pwr_force = 0;
        end
      join
      wait_state(3, "on after a one-cycle loss");
      fork
        traffic(60);
        begin
          repeat (20) @(negedge clk);
          pwr_force = 1;
          repeat (200) @(negedge clk);
          pwr_force = 0;
        end
      join
      wait_state(3, "on after a long loss");
      traffic(40);

      // pwr_good falls during settle, then never rises and the wake times out
      axi_write(12'h004, 32'd1);
      wait_state(0, "standby before a failed wake");
      axi_write(12'h028, 32'd400);
      axi_write(12'h02C, 32'd2000);
      axi_write(12'h004, 32'd0);
      while (pwr_good !== 1'b1) @(negedge clk);
      repeat (200) @(negedge clk);
      pwr_force = 1;
      repeat (2500) @(negedge clk);
      wait_state(0, "off after the wake time-out");
      pwr_force = 0;
      axi_write(12'h00C, 32'h7);
      wait_state(3, "on after the failed wake");
      traffic(40);
      $display("iso: engine outputs forced unknown in %0d cycles", forced_cycles);
      if (forced_cycles < 500) begin
        errors++;
        $display("ERROR: engine outputs were forced in only %0d cycles", forced_cycles);
      end
    end

    repeat (50) @(negedge clk);
    $display("iso: %0d unknown outputs seen", unknown_cycles);
    if (errors == 0) begin
      $display("ISO PASS");
    end else begin
      $display("ISO FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("ISO FAIL");
    $finish;
  end

endmodule
