// Chugach-FRG top-level testbench

`timescale 1ns / 1ps

module frg_tb;

  import frg_model_pkg::*;

  localparam int MaxPrintedErrors = 30;
  localparam int VerdictTimeout = 4000;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  localparam int StateOff = 0;
  localparam int StateWake = 1;
  localparam int StateRelease = 2;
  localparam int StateOn = 3;
  localparam int StateDrain = 4;
  localparam int StateBist = 5;

  // clocks, resets and board signals
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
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

  // descriptor and verdict links
  logic desc_valid [4];
  logic desc_ready [4];
  logic [135:0] desc_data [4];
  logic vrd_valid [4];
  logic [3:0] vrd_code [4];
  logic [17:0] vrd_handle [4];

  // AXI4-Lite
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

  // run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  frg_model model;

  // bench state
  longint cycle;
  int errors;
  bit checks_on = 1'b0;
  int rst_low_cycles;
  int rst_high_cycles;
  int rst_low_aclk_edges;
  int aresetn_high_cycles;

  // settings as last written, for the model and the checks
  int cfg_divider;
  int cfg_window;
  int cfg_settle;
  int cfg_limit;
  int cfg_irq_enable;
  int tick_phase;
  bit [31:0] tick_now;

  // board load switch: pwr_good follows pwr_sw_en unless a test forces it
  int switch_on_cycles;
  bit rail_up;
  int pwr_force;
  longint pwr_good_fell;
  longint pwr_good_last_low;

  // output expectations: 0 or 1 checked, 2 not checked
  int sw_expect;
  int irq_expect;
  bit ready_checks;

  // descriptor drivers
  descriptor_t tx_queue [4][$];
  int tx_gap [4];
  int gap_count [4];
  int next_handle [4];
  longint ident_seq;

  // scoreboard
  typedef struct {
    logic [17:0] handle;
    logic [3:0] code;
    int key;
    int port_before;
    longint accept_cycle;
    bit may_lose;
    bit must_lose;
    bit exact;
    bit over_expected;
  } expect_t;

  expect_t expect_q [4][$];
  bit loss_window;
  longint loss_window_end;
  longint obs_count [4][10];
  longint accepted [4];
  longint answered [4];
  int latency_max;
  int latency_min;

  // rate measurement per port
  bit measure_on;
  longint measure_count [4];
  longint measure_first [4];
  longint measure_last [4];

  // budget checks for the current epoch
  int bud_requests [int];
  int bud_over [int];
  int bud_hidden [int];
  int port_requests [4][int];
  bit port_over_seen [4][int];
  bit windows_fixed;
  bit budget_no_over;
  bit budget_exact;

  // budget answers of one key on one port, for the window fit
  int fit_key;
  int fit_port;
  longint fit_cycle [$];
  bit fit_over [$];

  // verdicts with their cycle, for the counter clear check
  bit log_on;
  longint log_cycle [$];
  int log_port [$];
  int log_code [$];

  // budget keys already used in this run
  bit key_used [int];

  // AXI4-Lite handshakes seen by the monitor
  longint aw_handshakes;
  longint w_handshakes;
  longint ar_handshakes;
  longint b_handshakes;
  longint r_handshakes;
  longint aw_handshake_cycle;
  longint b_handshake_cycle;

  // Memory fault sites, counted by the injectors that the memory fault
  // build binds into every SRAM model. Each injector sticks one data-out
  // bit while the engine and word, or the bank, below name its SRAM.
  int fault_sites = 0;
  int fault_engine = -1;
  int fault_word = -1;
  int fault_bank = -1;
  event fault_change;

  // MBIST_STATUS as it reaches the first stage of its synchronizer, given
  // by the arrival skew that the memory fault build binds into the top
  int skew_sites = 0;
  logic [7:0] status_arrived;

  // --------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk period %0.3f ns", period_ns);
    end
    clk = 0;
    aclk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        aclk = ~aclk;
      end
    end
  end

  // tck is asynchronous to clk, with its own phase. A test can hold it low
  // and release it for a rising edge at a time of its choice.
  bit tck_hold = 1'b0;

  initial begin
    tck = 0;
    #3.1;
    forever begin
      #20.0;
      if (!tck && tck_hold) wait (!tck_hold);
      tck = ~tck;
    end
  end

  // --------------------------------------------------------------------
  // error reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= MaxPrintedErrors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_bench();
    $display("bench: %0d errors, verdicts %0d %0d %0d %0d, latency %0d to %0d cycles, ended at cycle %0d of %0d",
             errors, answered[0], answered[1], answered[2], answered[3], latency_min, latency_max,
             cycle, watchdog_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
      finish_bench();
    end
    if (errors > 200) begin
      finish_bench();
    end
  end

  // --------------------------------------------------------------------
  // board model and time

  always @(posedge clk) begin
    #2.0;
    if (pwr_sw_en === 1'b1) begin
      if (switch_on_cycles < 1000) begin
        switch_on_cycles++;
      end
    end else begin
      switch_on_cycles = 0;
    end
    rail_up = switch_on_cycles >= 30;
    if (pwr_force == 1) begin
      pwr_good = 0;
    end else if (pwr_force == 2) begin
      pwr_good = 1;
    end else begin
      pwr_good = rail_up;
    end
  end

  // tick estimate for the model, close to the design's own timebase
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      tick_phase = 0;
      tick_now = 0;
    end else begin
      tick_phase++;
      if (tick_phase >= (cfg_divider == 0 ? 1 : cfg_divider)) begin
        tick_phase = 0;
        tick_now++;
      end
    end
  end

  // --------------------------------------------------------------------
  // output checks in every cycle after reset has acted

  // Sample outputs and drive inputs at the falling edge, so that no bench
  // process races the design's own flip-flops at a rising edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      rst_low_cycles++;
      rst_high_cycles = 0;
    end else begin
      rst_low_cycles = 0;
      rst_high_cycles++;
    end
    if (pwr_good !== 1'b1) begin
      if (pwr_good_last_low != cycle - 1) begin
        pwr_good_fell = cycle;
      end
      pwr_good_last_low = cycle;
    end
    if (checks_on) begin
      check_outputs();
    end
  end

  // aclk edges since rst_n fell, for the ready signals
  always @(posedge aclk) begin
    if (!rst_n) begin
      rst_low_aclk_edges++;
    end else begin
      rst_low_aclk_edges = 0;
    end
  end

  function automatic void check_outputs();
    bit in_reset;
    bit bus_closed;
    bit power_down;
    in_reset = (rst_low_cycles >= 1) || (rst_high_cycles <= 2);
    bus_closed = (rst_low_cycles >= 1) ? rst_low_aclk_edges >= 2 : rst_high_cycles <= 2;
    power_down = (pwr_good !== 1'b1 || cycle - pwr_good_last_low < cfg_settle) && cycle - pwr_good_fell >= 4;
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(desc_ready[p]) || $isunknown(vrd_valid[p])) begin
        fail($sformatf("port %0d ready or verdict valid unknown", p));
      end
      if (!vrd_valid[p] && (vrd_code[p] !== 4'd0 || vrd_handle[p] !== 18'd0)) begin
        fail($sformatf("port %0d verdict code %0d handle %0h while valid is low", p, vrd_code[p], vrd_handle[p]));
      end
      if (in_reset && (desc_ready[p] || vrd_valid[p])) begin
        fail($sformatf("port %0d ready or verdict during rst_n", p));
      end
      if (ready_checks && !test_mode && desc_ready[p] && (power_down || pwr_sw_en !== 1'b1)) begin
        fail($sformatf("port %0d ready while the engines are not powered", p));
      end
    end
    if (bus_closed && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI4-Lite ready after the second aclk edge of rst_n or just after its rise");
    end
    if ($isunknown(pwr_sw_en) || $isunknown(irq)) begin
      fail("pwr_sw_en or irq unknown");
    end
    if (sw_expect != 2 && pwr_sw_en !== 1'(sw_expect)) begin
      fail($sformatf("pwr_sw_en is %b, expected %0d", pwr_sw_en, sw_expect));
    end
    if (irq_expect != 2 && irq !== 1'(irq_expect)) begin
      fail($sformatf("irq is %b, expected %0d", irq, irq_expect));
    end
  endfunction

  // desc_ready as seen at the falling edge, before the bench changes its inputs
  logic ready_at_fall [4];

  // time of the last aclk edge, for checks timed from it
  realtime aclk_edge_time;

  always @(posedge aclk) begin
    aclk_edge_time = $realtime;
  end

  // the AXI4-Lite monitor looks just before each aclk edge
  always @(posedge aclk) begin
    #(2.0 * period_ns - 0.5);
    if (!aresetn) begin
      aresetn_high_cycles = 0;
      b_handshakes = aw_handshakes;
      r_handshakes = ar_handshakes;
    end else begin
      aresetn_high_cycles++;
    end
    if (checks_on) begin

      // desc_ready changes only at a clk edge, never with the inputs
      if (ready_checks && rst_n && !test_mode) begin
        for (int p = 0; p < 4; p++) begin
          if (desc_ready[p] !== ready_at_fall[p]) begin
            fail($sformatf("desc%0d_ready changed between clock edges", p));
          end
        end
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("AXI4-Lite handshake output unknown");
      end
      if (!s_axi_bvalid && s_axi_bresp !== 2'd0) begin
        fail("bresp not 0 while bvalid is low");
      end
      if (!s_axi_rvalid && (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'd0)) begin
        fail("rdata or rresp not 0 while rvalid is low");
      end
      if (aresetn_high_cycles == 0 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI4-Lite handshake during aresetn");
      end
      if (s_axi_bvalid && aw_handshakes == b_handshakes) begin
        fail("write response without an open write");
      end
      if (s_axi_rvalid && ar_handshakes == r_handshakes) begin
        fail("read response without an open read");
      end
    end

    // handshakes at the coming edge
    if (aresetn) begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_handshakes++;
        aw_handshake_cycle = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) w_handshakes++;
      if (s_axi_arvalid && s_axi_arready) ar_handshakes++;
      if (s_axi_bvalid && s_axi_bready) begin
        b_handshakes++;
        b_handshake_cycle = cycle + 1;
      end
      if (s_axi_rvalid && s_axi_rready) r_handshakes++;
    end
  end

  // --------------------------------------------------------------------
  // descriptor drivers and scoreboard

  // Each falling edge sets the inputs for the next rising edge; a verdict or
  // a handshake seen here is counted at that rising edge.
  always @(negedge clk) begin
    longint edge_cycle;
    edge_cycle = cycle + 1;
    if (loss_window && edge_cycle >= loss_window_end) begin
      loss_window = 0;
    end
    for (int p = 0; p < 4; p++) begin
      if (vrd_valid[p] === 1'b1 && checks_on) begin
        check_verdict(p, int'(vrd_code[p]), vrd_handle[p], edge_cycle);
      end
      if (expect_q[p].size() > 0 && edge_cycle - expect_q[p][0].accept_cycle > VerdictTimeout) begin
        fail($sformatf("port %0d handle %0h has no verdict after %0d cycles", p, expect_q[p][0].handle, VerdictTimeout));
        void'(expect_q[p].pop_front());
      end
      ready_at_fall[p] = desc_ready[p];
      if (gap_count[p] > 0) begin
        gap_count[p]--;
      end
      if (tx_queue[p].size() > 0 && gap_count[p] == 0 && rst_n) begin
        desc_valid[p] = 1'b1;
        desc_data[p] = pack_descriptor(tx_queue[p][0]);
      end else begin
        desc_valid[p] = 1'b0;
        desc_data[p] = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (desc_valid[p] && desc_ready[p] === 1'b1) begin
        accept(p, desc_data[p], edge_cycle);
        void'(tx_queue[p].pop_front());
        gap_count[p] = tx_gap[p] + 1;
      end
    end
  end

  function automatic void accept(input int p, input logic [135:0] data, input longint edge_cycle);
    descriptor_t d;
    expect_t e;
    d = unpack_descriptor(data);
    e.handle = d.handle;
    e.key = model.key_of(d);
    e.accept_cycle = edge_cycle;
    e.may_lose = 0;
    e.must_lose = 0;
    if (loss_window) begin
      e.must_lose = 1;
      e.code = 0;
    end else begin
      e.code = model.apply(p, d, tick_now);
    end
    if (!bud_requests.exists(e.key)) begin
      bud_requests[e.key] = 0;
      bud_over[e.key] = 0;
      bud_hidden[e.key] = 0;
    end
    e.exact = budget_exact;
    e.over_expected = bud_requests[e.key] >= cfg_limit;
    bud_requests[e.key]++;
    if (!port_requests[p].exists(e.key)) begin
      port_requests[p][e.key] = 0;
      port_over_seen[p][e.key] = 0;
    end
    e.port_before = port_requests[p][e.key];
    port_requests[p][e.key]++;
    expect_q[p].push_back(e);
    accepted[p]++;
    if (measure_on) begin
      if (measure_count[p] == 0) begin
        measure_first[p] = edge_cycle;
      end
      measure_count[p]++;
      measure_last[p] = edge_cycle;
    end
  endfunction

  function automatic void check_verdict(input int p, input int code, input logic [17:0] handle,
                                        input longint edge_cycle);
    expect_t e;
    int latency;
    if (expect_q[p].size() == 0) begin
      fail($sformatf("port %0d verdict %0d handle %0h without a descriptor", p, code, handle));
      return;
    end
    e = expect_q[p].pop_front();
    answered[p]++;
    if (code < 10) begin
      obs_count[p][code]++;
    end
    if (log_on) begin
      log_cycle.push_back(edge_cycle);
      log_port.push_back(p);
      log_code.push_back(code);
    end
    if (handle !== e.handle) begin
      fail($sformatf("port %0d handle %0h, expected %0h", p, handle, e.handle));
    end
    latency = int'(edge_cycle - e.accept_cycle);
    if (latency < 8) begin
      fail($sformatf("port %0d handle %0h latency %0d below 8", p, handle, latency));
    end
    if (code != 9) begin
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end

    // power loss: every later verdict of the port is 9 as well
    if (code == 9) begin
      if (!e.may_lose && !e.must_lose) begin
        fail($sformatf("port %0d handle %0h verdict 9 without a power loss (model %0d)", p, handle, e.code));
      end
      for (int i = 0; i < expect_q[p].size(); i++) begin
        expect_q[p][i].must_lose = 1;
      end
      bud_hidden[e.key]++;
      return;
    end
    if (e.must_lose) begin
      fail($sformatf("port %0d handle %0h verdict %0d, expected 9", p, handle, code));
      return;
    end
    if (e.code != 0) begin
      if (code != int'(e.code)) begin
        fail($sformatf("port %0d handle %0h verdict %0d, model %0d", p, handle, code, e.code));
      end
      bud_hidden[e.key]++;
      return;
    end

    // budget answer of a descriptor that the context rules forward
    if (e.exact && (code == 8) != e.over_expected) begin
      fail($sformatf("port %0d handle %0h verdict %0d, the budget count of key %0d gives %0d",
                     p, handle, code, e.key, e.over_expected ? 8 : 0));
    end
    if (p == fit_port && e.key == fit_key) begin
      fit_cycle.push_back(e.accept_cycle);
      fit_over.push_back(code == 8);
    end
    if (code == 0) begin
      if (windows_fixed && e.port_before >= cfg_limit) begin
        fail($sformatf("port %0d handle %0h forwarded after %0d requests of key %0d, limit %0d",
                       p, handle, e.port_before, e.key, cfg_limit));
      end
      if (windows_fixed && port_over_seen[p][e.key]) begin
        fail($sformatf("port %0d handle %0h forwarded after an over answer of key %0d", p, handle, e.key));
      end
    end else if (code == 8) begin
      if (budget_no_over) begin
        fail($sformatf("port %0d handle %0h budget drop where every window holds one request", p, handle));
      end
      if (bud_requests[e.key] - 1 < cfg_limit) begin
        fail($sformatf("port %0d handle %0h budget drop with %0d requests of key %0d, limit %0d",
                       p, handle, bud_requests[e.key], e.key, cfg_limit));
      end
      bud_over[e.key]++;
      port_over_seen[p][e.key] = 1;
    end else begin
      fail($sformatf("port %0d handle %0h verdict %0d, model forwards", p, handle, code));
    end
  endfunction

  // close a budget epoch: the count rule of every key, then a fresh start
  function automatic void budget_epoch_end(input string label);
    int over_expected;
    foreach (bud_requests[key]) begin
      over_expected = bud_requests[key] > cfg_limit ? bud_requests[key] - cfg_limit : 0;
      if (bud_over[key] > over_expected) begin
        fail($sformatf("%s: key %0d has %0d over answers for %0d requests, limit %0d",
                       label, key, bud_over[key], bud_requests[key], cfg_limit));
      end
      if (windows_fixed && bud_over[key] + bud_hidden[key] < over_expected) begin
        fail($sformatf("%s: key %0d has %0d over answers (%0d hidden) for %0d requests, limit %0d",
                       label, key, bud_over[key], bud_hidden[key], bud_requests[key], cfg_limit));
      end
    end
    bud_requests.delete();
    bud_over.delete();
    bud_hidden.delete();
    for (int p = 0; p < 4; p++) begin
      port_requests[p].delete();
      port_over_seen[p].delete();
    end
  endfunction

  // descriptors in flight at a fall of pwr_good may get verdict 9
  function automatic void power_loss();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < expect_q[p].size(); i++) begin
        expect_q[p][i].may_lose = 1;
      end
    end
    loss_window = 1;
    loss_window_end = cycle + 20;
    model.clear_contexts();
    model.clear_budgets();
    budget_epoch_end_quiet();
  endfunction

  function automatic void budget_epoch_end_quiet();
    bud_requests.delete();
    bud_over.delete();
    bud_hidden.delete();
    for (int p = 0; p < 4; p++) begin
      port_requests[p].delete();
      port_over_seen[p].delete();
    end
  endfunction

  // rst_n drops every descriptor in flight and every setting
  function automatic void reset_state();
    for (int p = 0; p < 4; p++) begin
      expect_q[p].delete();
      for (int c = 0; c < 10; c++) begin
        obs_count[p][c] = 0;
      end
    end
    model.reset();
    cfg_divider = 120000;
    cfg_window = 1000;
    cfg_settle = 1200;
    cfg_limit = 65535;
    cfg_irq_enable = 0;
    windows_fixed = 1;
    budget_no_over = 0;
    budget_exact = 0;
    budget_epoch_end_quiet();
  endfunction

  // --------------------------------------------------------------------
  // descriptor helpers

  function automatic descriptor_t fresh_identity(input logic [31:0] destination);
    descriptor_t d;
    ident_seq++;
    d = '0;
    d.source = 32'h0A00_0000 + 32'(ident_seq);
    d.destination = destination;
    d.identification = 16'(ident_seq * 7);
    d.protocol = 8'(6 + 11 * (ident_seq % 2));
    return d;
  endfunction

  function automatic descriptor_t fragment(input descriptor_t who, input int offset, input int length, input bit more);
    descriptor_t d;
    d = who;
    d.offset = 13'(offset);
    d.length = 16'(length);
    d.more = more;
    d.handle = '0;
    return d;
  endfunction

  // another identity at the same context index
  function automatic descriptor_t same_index(input descriptor_t who);
    descriptor_t d;
    int target;
    target = model.index_of(who);
    d = who;
    for (int n = 1; n < 65536; n++) begin
      d.identification = who.identification + 16'(n);
      if (model.index_of(d) == target) begin
        return d;
      end
    end
    fail("no identity found at the same index");
    return who;
  endfunction

  // destinations whose budget keys differ and fall in one bank
  function automatic void bank_destinations(input int bank, input int count, input int avoid_from,
                                             ref logic [31:0] found [$]);
    logic [31:0] candidate;
    int key;
    bit used [int];
    found.delete();
    candidate = 32'hC612_0000 + 32'(avoid_from);
    while (found.size() < count) begin
      candidate = candidate + 32'h0001_0003;
      key = budget_key(model.hash_key, candidate);
      if ((key >> 9) == bank && !used.exists(key) && !key_used.exists(key)) begin
        used[key] = 1;
        key_used[key] = 1;
        found.push_back(candidate);
      end
    end
  endfunction

  // a destination whose budget key is the one asked for
  function automatic logic [31:0] destination_for_key(input int key);
    logic [31:0] candidate;
    candidate = $urandom;
    while (budget_key(model.hash_key, candidate) != key) begin
      candidate = $urandom;
    end
    key_used[key] = 1;
    return candidate;
  endfunction

  function automatic logic [31:0] fresh_destination();
    logic [31:0] candidate;
    int key;
    candidate = $urandom;
    key = budget_key(model.hash_key, candidate);
    while (key_used.exists(key)) begin
      candidate = $urandom;
      key = budget_key(model.hash_key, candidate);
    end
    key_used[key] = 1;
    return candidate;
  endfunction

  task automatic send(input int p, input descriptor_t d);
    descriptor_t s;
    s = d;
    s.handle = {2'(p), 16'(next_handle[p])};
    next_handle[p]++;
    tx_queue[p].push_back(s);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_sent(input int limit_cycles = 200000);
    longint start;
    start = cycle;
    while ((tx_queue[0].size() + tx_queue[1].size() + tx_queue[2].size() + tx_queue[3].size()) > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("descriptors not accepted in time");
        for (int p = 0; p < 4; p++) tx_queue[p].delete();
      end
    end
  endtask

  task automatic drain();
    wait_sent();
    while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size()) > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // --------------------------------------------------------------------
  // AXI4-Lite master

  // Bus inputs change and outputs are read in the middle of the aclk cycle;
  // a handshake seen there happens at the next aclk edge.
  task automatic aclk_tick();
    @(posedge aclk);
    #(period_ns / 2.0);
  endtask

  // One bus process runs every access, so each call site stays small.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
    int response_delay;
  } bus_request_t;

  bus_request_t bus_requests [$];
  logic [31:0] bus_data [longint];
  logic [1:0] bus_resp [longint];
  longint bus_issued;
  longint bus_done;

  task automatic bus_access(input bus_request_t request, output logic [31:0] data, output logic [1:0] resp);
    longint ticket;
    bus_issued++;
    ticket = bus_issued;
    bus_requests.push_back(request);
    while (bus_done < ticket) @(posedge aclk);
    data = bus_data[ticket];
    resp = bus_resp[ticket];
    bus_data.delete(ticket);
    bus_resp.delete(ticket);
  endtask

  initial begin
    bus_request_t request;
    logic [31:0] data;
    logic [1:0] resp;
    bus_issued = 0;
    bus_done = 0;
    forever begin
      while (bus_requests.size() == 0) @(posedge aclk);
      request = bus_requests.pop_front();
      data = '0;
      if (request.write) begin
        bus_write(request.addr, request.data, request.strb, request.aw_delay, request.w_delay,
                  request.response_delay, resp);
      end else begin
        bus_read(request.addr, request.response_delay, data, resp);
      end
      bus_data[bus_done + 1] = data;
      bus_resp[bus_done + 1] = resp;
      bus_done++;
    end
  end

  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] resp);
    bus_request_t request;
    logic [31:0] unused;
    request.write = 1;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.response_delay = b_delay;
    bus_access(request, unused, resp);
  endtask

  task automatic axi_read_timed(input logic [11:0] addr, input int r_delay, output logic [31:0] data,
                                output logic [1:0] resp);
    bus_request_t request;
    request.write = 0;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.aw_delay = 0;
    request.w_delay = 0;
    request.response_delay = r_delay;
    bus_access(request, data, resp);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    aclk_tick();
    while (!(aw_done && w_done)) begin
      if (!aw_done && waited >= aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (!w_done && waited >= w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
      end
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      aclk_tick();
      waited++;
      if (aw_now) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (w_now) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
      if (waited > 20000) begin
        fail($sformatf("AXI4-Lite write of %03h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'b11;
        return;
      end
    end
    axi_write_response(b_delay, resp);
  endtask

  // both handshakes of a write, leaving the response open
  task automatic axi_write_start(input logic [11:0] addr, input logic [31:0] data);
    bit done;
    aclk_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    done = 0;
    while (!done) begin
      done = s_axi_awready && s_axi_wready;
      aclk_tick();
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
  endtask

  task automatic axi_write_response(input int b_delay, output logic [1:0] resp);
    int waited;
    waited = 0;
    repeat (b_delay) aclk_tick();
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      aclk_tick();
      waited++;
      if (waited > 20000) begin
        fail("AXI4-Lite write response missing");
        s_axi_bready = 1'b0;
        resp = 2'b11;
        return;
      end
    end
    resp = s_axi_bresp;
    aclk_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] addr, input int r_delay, output logic [31:0] data,
                          output logic [1:0] resp);
    int waited;
    bit done;
    waited = 0;
    aclk_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    done = 0;
    while (!done) begin
      done = s_axi_arready;
      aclk_tick();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("AXI4-Lite read of %03h not accepted", addr));
        s_axi_arvalid = 1'b0;
        data = '0;
        resp = 2'b11;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    axi_read_response(r_delay, data, resp);
  endtask

  task automatic axi_read_response(input int r_delay, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    waited = 0;
    repeat (r_delay) aclk_tick();
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      aclk_tick();
      waited++;
      if (waited > 20000) begin
        fail("AXI4-Lite read response missing");
        s_axi_rready = 1'b0;
        data = '0;
        resp = 2'b11;
        return;
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    aclk_tick();
    s_axi_rready = 1'b0;
  endtask

  // write a register and keep the bench's copy of it
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expect_resp = RespOkay);
    logic [1:0] resp;
    axi_write_timed(addr, data, 4'hF, 0, 0, 0, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write %03h = %08h answered %0d, expected %0d", addr, data, resp, expect_resp));
    end
    if (resp === RespOkay) begin
      note_write(addr, data);
    end
  endtask

  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h014: cfg_divider = int'(data[23:0]);
      12'h018: model.context_timeout = int'(data[15:0]);
      12'h01C: model.min_first = int'(data[15:0]);
      12'h020: cfg_window = data[15:0] == 0 ? 1 : int'(data[15:0]);
      12'h024: begin
        cfg_limit = int'(data[15:0]);
        model.budget_limit = cfg_limit;
      end
      12'h028: cfg_settle = int'(data[23:0]);
      12'h010: cfg_irq_enable = int'(data[2:0]);
      12'h030: model.hash_key[95:64] = data;
      12'h034: model.hash_key[63:32] = data;
      12'h038: model.hash_key[31:0] = data;
      default: ;
    endcase
  endfunction

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_timed(addr, 0, data, resp);
    if (resp !== RespOkay) begin
      fail($sformatf("read %03h answered %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
    end
  endtask

  task automatic sequencer_state(output int state);
    logic [31:0] data;
    reg_read(12'h008, data);
    state = int'(data[2:0]);
  endtask

  // poll STATUS until the sequencer reaches a state
  task automatic wait_state(input int state, input int limit_cycles, input string label);
    int now_state;
    longint start;
    start = cycle;
    sequencer_state(now_state);
    while (now_state != state) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: sequencer in state %0d, expected %0d", label, now_state, state));
        return;
      end
      sequencer_state(now_state);
    end
  endtask

  // every counter against the verdicts seen at the ports
  task automatic check_counters(input string label);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 10; c++) begin
        reg_read(12'h100 + 12'(4 * (10 * p + c)), data);
        if (longint'(data) != obs_count[p][c]) begin
          mismatches++;
          fail($sformatf("%s: COUNT_%0d_%0d reads %0d, %0d verdicts seen", label, p, c, data, obs_count[p][c]));
        end
      end
    end
    $display("bench: %s counters checked, %0d mismatches", label, mismatches);
  endtask

  // --------------------------------------------------------------------
  // TAP driver

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit bit_out;
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_idcode(input string label);
    logic [3:0] captured;
    logic [63:0] value;
    tap_shift_ir(4'b0001, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("%s: Capture-IR gave %b", label, captured));
    end
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== 32'h1F4B_2001) begin
      fail($sformatf("%s: IDCODE reads %08h", label, value[31:0]));
    end
    $display("bench: %s IDCODE %08h", label, value[31:0]);
  endtask

  // BYPASS holds one bit, captured as 0, for 1111 and for every unused code
  task automatic tap_bypass(input logic [3:0] instruction);
    logic [3:0] captured;
    logic [63:0] value;
    tap_shift_ir(instruction, captured);
    tap_shift_dr(16, 64'h0000_B5C3, value);
    if (value[15:0] !== 16'h6B86) begin
      fail($sformatf("BYPASS with instruction %b shifts out %04h", instruction, value[15:0]));
    end
  endtask

  // the request register is one bit long, so the pattern comes out one bit late
  task automatic tap_mbist_run();
    logic [3:0] captured;
    logic [63:0] value;
    logic [7:0] pattern;
    pattern = 8'($urandom);
    tap_shift_ir(4'b1000, captured);
    tap_shift_dr(8, 64'(pattern), value);
    if (value[7:1] !== pattern[6:0]) begin
      fail($sformatf("MBIST_RUN shifts %02h out for %02h in, not one bit late", value[7:0], pattern));
    end
  endtask

  task automatic tap_mbist_status(output logic [7:0] status);
    logic [3:0] captured;
    logic [63:0] value;
    tap_shift_ir(4'b1001, captured);
    tap_shift_dr(8, 64'h0, value);
    status = value[7:0];
  endtask

  // Capture each data register, then shift a pattern through it: the
  // captured value comes out first, and the pattern follows after exactly
  // the register's length.
  task automatic tap_register_lengths(input string label);
    logic [3:0] captured;
    logic [63:0] value;
    logic [63:0] pattern;
    logic [7:0] status;
    pattern = {$urandom, $urandom};

    tap_shift_ir(4'b0001, captured);
    tap_shift_dr(64, pattern, value);
    if (value[31:0] !== 32'h1F4B_2001 || value[63:32] !== pattern[31:0]) begin
      fail($sformatf("%s: IDCODE path shifts %016h for %016h in", label, value, pattern));
    end

    tap_mbist_status(status);
    tap_shift_ir(4'b1001, captured);
    tap_shift_dr(24, pattern, value);
    if (value[7:0] !== status || value[23:8] !== pattern[15:0]) begin
      fail($sformatf("%s: MBIST_STATUS path shifts %06h for %04h in, status %02h",
                     label, value[23:0], pattern[15:0], status));
    end

    tap_shift_ir(4'b1111, captured);
    tap_shift_dr(40, pattern, value);
    if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0]) begin
      fail($sformatf("%s: BYPASS path shifts %010h for %010h in", label, value[39:0], pattern[39:0]));
    end
    $display("bench: %s TAP register lengths checked, MBIST_STATUS %08b", label, status);
  endtask

  // --------------------------------------------------------------------
  // reset and start-up

  task automatic apply_reset();
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    reset_state();
    wait_cycles(20);
    #1.3;
    rst_n = 1;
    aresetn = 1;
    trst_n = 1;
  endtask

  // the sequencer powers the engines up after rst_n
  task automatic wait_ports_ready(input string label, input int limit_cycles = 20000);
    longint start;
    bit all_ready;
    start = cycle;
    all_ready = 0;
    while (!all_ready) begin
      @(negedge clk);
      all_ready = desc_ready[0] && desc_ready[1] && desc_ready[2] && desc_ready[3];
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: ports not ready after %0d cycles", label, limit_cycles));
        return;
      end
    end
    sw_expect = 1;
    $display("bench: %s ports ready at cycle %0d", label, cycle);
  endtask

  // --------------------------------------------------------------------
  // traffic patterns

  // minimum-size fragments, each of a new identity
  task automatic flood(input int p, input int count, input logic [31:0] destination);
    for (int i = 0; i < count; i++) begin
      send(p, fragment(fresh_identity(destination), 1, 8, 1));
    end
  endtask

  // complete single-fragment datagrams: every one is forwarded unless its budget is spent
  task automatic whole_datagrams(input int p, input int count, input logic [31:0] destination);
    for (int i = 0; i < count; i++) begin
      send(p, fragment(fresh_identity(destination), 0, 64, 0));
    end
  endtask

  // random fragments from a small pool of identities, some sharing an index
  task automatic random_traffic(input int p, input int count, input int pool_size,
                                input logic [31:0] hot_destination = 32'hC0A8_0101,
                                input logic [31:0] cold_destination = 32'hC0A8_0202);
    descriptor_t pool [$];
    descriptor_t who;
    int offset;
    int length;
    bit more;
    int pick;
    for (int i = 0; i < pool_size; i++) begin
      if (i > 0 && $urandom_range(3) == 0) begin
        pool.push_back(same_index(pool[$urandom_range(pool.size() - 1)]));
      end else begin
        pool.push_back(fresh_identity($urandom_range(1) ? hot_destination : cold_destination));
      end
    end
    for (int i = 0; i < count; i++) begin
      who = pool[$urandom_range(pool_size - 1)];
      pick = $urandom_range(15);
      offset = $urandom_range(24);
      length = 8 * ($urandom_range(6) + 1);
      more = $urandom_range(3) != 0;
      if (pick == 0) length = $urandom_range(70);
      if (pick == 1) offset = 0;
      if (pick == 2) begin
        offset = 8188;
        length = 10 + $urandom_range(3);
        more = 0;
      end
      if (pick == 3) length = 0;
      send(p, fragment(who, offset, length, more));
      if ($urandom_range(7) == 0) begin
        pool[$urandom_range(pool_size - 1)] = fresh_identity($urandom_range(1) ? hot_destination : cold_destination);
      end
    end
  endtask

  function automatic void start_measure();
    measure_on = 1;
    for (int p = 0; p < 4; p++) begin
      measure_count[p] = 0;
      measure_first[p] = 0;
      measure_last[p] = 0;
    end
  endfunction

  function automatic real port_rate(input int p);
    if (measure_count[p] < 2 || measure_last[p] == measure_first[p]) begin
      return 0.0;
    end
    return real'(measure_count[p] - 1) * 120.0 / real'(measure_last[p] - measure_first[p]);
  endfunction

  // full-rate phase: every listed port must hold 60 Mpps, or the lower
  // rate that the specification states for the case. Such a rate is the
  // ports' even share of a bank, so a port far above it fails as well.
  task automatic check_rates(input string label, input bit [3:0] ports, input real stated = 60.0);
    real rate;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        rate = port_rate(p);
        $display("bench: %s port %0d %0.2f Mpps over %0d descriptors", label, p, rate, measure_count[p]);
        if (rate < stated - 0.5) begin
          fail($sformatf("%s: port %0d at %0.2f Mpps, below %0.2f", label, p, rate, stated));
        end
        if (rate > stated + 0.5) begin
          fail($sformatf("%s: port %0d at %0.2f Mpps, above its share of %0.2f", label, p, rate, stated));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------
  // test: workload

  task automatic test_workload();
    real lowest;
    real rate;
    int warmup;
    warmup = 200;

    // make every context stale at once, so each new identity takes its index
    reg_write(12'h014, 32'd1);
    reg_write(12'h018, 32'd0);
    windows_fixed = 0;

    $display("bench: workload flood on four ports");
    for (int p = 0; p < 4; p++) begin
      flood(p, warmup, fresh_destination());
    end
    wait_until(cycle + 2 * warmup - 20);
    start_measure();
    $display("FIGURE flood_start_ns %0d", longint'($realtime));
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        flood(p, 500, 32'hC633_6400 + 32'(i * 4 + p));
      end
    end
    wait_sent();
    measure_on = 0;
    $display("FIGURE flood_end_ns %0d", longint'($realtime));
    drain();
    lowest = 1000.0;
    for (int p = 0; p < 4; p++) begin
      rate = port_rate(p);
      $display("bench: workload port %0d %0.2f Mpps over %0d descriptors", p, rate, measure_count[p]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE port_mpps %0.2f", lowest);
    if (lowest < 59.5) begin
      fail($sformatf("workload: lowest port at %0.2f Mpps, below 60", lowest));
    end
    budget_epoch_end("workload");
  endtask

  // --------------------------------------------------------------------
  // test: latency

  task automatic test_latency();
    descriptor_t who;
    descriptor_t other;
    int p;
    latency_max = 0;
    latency_min = 1000;
    $display("bench: latency of single descriptors");
    for (int i = 0; i < 160; i++) begin
      p = i % 4;
      who = fresh_identity(fresh_destination());
      case (i % 8)
        0: send(p, fragment(who, 0, 64, 1));
        1: send(p, fragment(who, 0, 16, 1));
        2: send(p, fragment(who, 0, 200, 0));
        3: send(p, fragment(who, 8189, 16, 0));
        default: send(p, fragment(who, 3, 8, 1));
      endcase
      wait_sent();
      wait_cycles($urandom_range(3));
      drain();
      wait_cycles($urandom_range(3));
      if (i % 8 == 7) begin
        other = same_index(who);
        send(p, fragment(other, 3, 8, 1));
        drain();
        send(p, fragment(who, 4, 8, 1));
        drain();
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 11) begin
      fail($sformatf("uncontended latency %0d cycles, above 11", latency_max));
    end
  endtask

  // --------------------------------------------------------------------
  // test: rules

  typedef enum int {
    EntryFree, EntryLiveSame, EntryLiveOther, EntryStaleSame, EntryStaleOther, EntryPoisoned
  } entry_state_e;

  localparam int Kinds = 12;

  // four received ranges [10,12) [14,16) [18,20) [22,24)
  task automatic four_ranges(input int p, input descriptor_t who);
    for (int r = 0; r < 4; r++) begin
      send(p, fragment(who, 10 + 4 * r, 16, 1));
    end
  endtask

  task automatic rule_descriptor(input int p, input descriptor_t who, input int kind);
    case (kind)
      0: send(p, fragment(who, 40, 8, 1));
      1: send(p, fragment(who, 12, 16, 1));
      2: send(p, fragment(who, 0, 16, 1));
      3: send(p, fragment(who, 8189, 16, 0));
      4: send(p, fragment(who, 30, 0, 1));
      5: send(p, fragment(who, 30, 12, 1));
      6: send(p, fragment(who, 11, 8, 1));
      7: send(p, fragment(who, 5, 8, 0));
      8: send(p, fragment(who, 8188, 11, 0));
      9: send(p, fragment(who, 8188, 12, 0));
      10: send(p, fragment(who, 0, 80, 1));
      default: send(p, fragment(who, 24, 5, 0));
    endcase
  endtask

  task automatic rules_matrix();
    descriptor_t same [$];
    descriptor_t other [$];
    int case_state [$];
    int case_kind [$];
    int case_port [$];
    bit index_used [4][512];
    descriptor_t who;
    int p;
    int n;

    $display("bench: rules matrix, %0d entry states by %0d descriptor kinds", 6, Kinds);
    reg_write(12'h014, 32'd16);
    reg_write(12'h018, 32'd64);
    for (int s = 0; s < 6; s++) begin
      for (int k = 0; k < Kinds; k++) begin
        p = (s * Kinds + k) % 4;
        who = fresh_identity(32'hC0A8_0A00 + 32'(k));
        while (index_used[p][model.index_of(who)]) begin
          who = fresh_identity(32'hC0A8_0A00 + 32'(k));
        end
        index_used[p][model.index_of(who)] = 1;
        same.push_back(who);
        other.push_back(same_index(who));
        case_state.push_back(s);
        case_kind.push_back(k);
        case_port.push_back(p);
      end
    end
    n = same.size();

    // stale entries first, then wait past the timeout
    for (int i = 0; i < n; i++) begin
      if (case_state[i] == EntryStaleSame) four_ranges(case_port[i], same[i]);
      if (case_state[i] == EntryStaleOther) four_ranges(case_port[i], other[i]);
    end
    drain();
    wait_cycles(16 * 140);

    // live and poisoned entries
    for (int i = 0; i < n; i++) begin
      if (case_state[i] == EntryLiveSame || case_state[i] == EntryPoisoned) four_ranges(case_port[i], same[i]);
      if (case_state[i] == EntryLiveOther) four_ranges(case_port[i], other[i]);
      if (case_state[i] == EntryPoisoned) send(case_port[i], fragment(same[i], 0, 8, 1));
    end

    // the descriptor under test, then probes that show the entry it left
    for (int i = 0; i < n; i++) begin
      rule_descriptor(case_port[i], same[i], case_kind[i]);
    end
    for (int i = 0; i < n; i++) begin
      send(case_port[i], fragment(same[i], 60, 8, 1));
      send(case_port[i], fragment(other[i], 64, 8, 1));
    end
    drain();
    budget_epoch_end("rules matrix");
  endtask

  // Move the bench's tick to the design's after a write of TICK_DIVIDER. The
  // write restarts the tick in the clk domain a few cycles before its
  // response, so the estimate is good to a few cycles of a long tick.
  task automatic tick_restart(input int divider);
    reg_write(12'h014, 32'(divider));
    tick_phase = int'(cycle - (b_handshake_cycle - 6)) % divider;
  endtask

  task automatic wait_tick_middle(input bit [31:0] tick);
    while (tick_now < tick || tick_phase != cfg_divider / 2) begin
      @(negedge clk);
    end
  endtask

  // Probes just below, at and just above the timeout on every port, with
  // each descriptor sent in the middle of a long tick
  task automatic rules_stale_boundary();
    localparam int Divider = 128;
    descriptor_t who [4][3];
    bit index_used [4][512];
    bit [31:0] written;
    int timeout;
    bit stale;

    tick_restart(Divider);
    for (int round = 0; round < 3; round++) begin
      timeout = (round == 0) ? 2 : (round == 1) ? 9 : 40;
      $display("bench: stale boundary with a timeout of %0d ticks", timeout);
      reg_write(12'h018, 32'(timeout));
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 3; d++) begin
          who[p][d] = fresh_identity(32'hC0A8_3800 + 32'(d));
          while (index_used[p][model.index_of(who[p][d])]) begin
            who[p][d] = fresh_identity(32'hC0A8_3800 + 32'(d));
          end
          index_used[p][model.index_of(who[p][d])] = 1;
        end
      end

      // the first fragment of each datagram
      wait_tick_middle(tick_now + 1);
      written = tick_now;
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 3; d++) send(p, fragment(who[p][d], 1, 8, 1));
      end

      // one probe a tick, at ages timeout - 1, timeout and timeout + 1
      for (int d = 0; d < 3; d++) begin
        wait_tick_middle(written + 32'(timeout + d - 1));
        for (int p = 0; p < 4; p++) begin
          stale = model.is_stale(model.peek(p, model.index_of(who[p][d])), tick_now);
          if (stale != (d == 2)) begin
            fail($sformatf("stale boundary: probe at age %0d is not where the test aims", tick_now - written));
          end
          send(p, fragment(who[p][d], 3, 8, 1));
          send(p, fragment(who[p][d], 5, 8, 1));
        end
      end
      drain();
    end
  endtask

  // datagrams of three fragments between tiny first fragments at full rate
  task automatic rules_tiny_flood();
    descriptor_t datagram [4][$];
    bit reserved [4][512];
    descriptor_t who;
    $display("bench: three-fragment datagrams under a tiny-fragment flood");
    reg_write(12'h018, 32'd60000);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        who = fresh_identity(32'hC0A8_1400 + 32'(i));
        while (reserved[p][model.index_of(who)] || model.is_live(p, model.index_of(who), tick_now)) begin
          who = fresh_identity(32'hC0A8_1400 + 32'(i));
        end
        reserved[p][model.index_of(who)] = 1;
        datagram[p].push_back(who);
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        for (int f = 0; f < 3; f++) begin
          for (int t = 0; t < 6; t++) begin
            who = fresh_identity(32'hC0A8_2000 + 32'(t));
            while (reserved[p][model.index_of(who)]) who = fresh_identity(32'hC0A8_2000 + 32'(t));
            send(p, fragment(who, 0, 8 * (t % 3 + 1), 1));
          end
          case (f)
            0: send(p, fragment(datagram[p][i], 0, 64, 1));
            1: send(p, fragment(datagram[p][i], 8, 64, 1));
            default: send(p, fragment(datagram[p][i], 16, 40, 0));
          endcase
        end
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        if (model.peek(p, model.index_of(datagram[p][i])).valid) begin
          fail($sformatf("port %0d datagram %0d left a context behind", p, i));
        end
      end
    end
  endtask

  // each descriptor must see what the one just before it wrote
  task automatic rules_back_to_back();
    descriptor_t a;
    descriptor_t b;
    descriptor_t shared;
    $display("bench: back-to-back descriptors on one context");

    // one identity on every port: the tables are separate
    shared = fresh_identity(32'hC0A8_2F00);
    for (int p = 0; p < 4; p++) begin
      send(p, fragment(shared, 3, 8, 1));
      send(p, fragment(shared, 4, 8, 1));
    end
    drain();
    send(0, fragment(shared, 3, 8, 1));
    drain();
    for (int p = 1; p < 4; p++) send(p, fragment(shared, 5, 8, 1));
    drain();

    for (int p = 0; p < 4; p++) begin
      a = fresh_identity(32'hC0A8_3000);
      send(p, fragment(a, 10, 8, 1));
      send(p, fragment(a, 10, 8, 1));
      send(p, fragment(a, 20, 8, 1));
      send(p, fragment(a, 30, 8, 1));

      a = fresh_identity(32'hC0A8_3001);
      send(p, fragment(a, 0, 8, 1));
      send(p, fragment(a, 5, 8, 1));

      a = fresh_identity(32'hC0A8_3002);
      send(p, fragment(a, 1, 8, 1));
      send(p, fragment(a, 2, 8, 1));
      send(p, fragment(a, 1, 8, 1));

      a = fresh_identity(32'hC0A8_3003);
      send(p, fragment(a, 0, 64, 0));
      send(p, fragment(a, 0, 64, 0));
      send(p, fragment(a, 0, 72, 0));

      a = fresh_identity(32'hC0A8_3004);
      send(p, fragment(a, 1, 8, 0));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 3, 8, 1));

      a = fresh_identity(32'hC0A8_3005);
      send(p, fragment(a, 4, 8, 0));
      send(p, fragment(a, 8, 8, 0));
      send(p, fragment(a, 1, 8, 1));

      a = fresh_identity(32'hC0A8_3006);
      b = same_index(a);
      send(p, fragment(a, 1, 8, 1));
      send(p, fragment(b, 1, 8, 1));
      send(p, fragment(a, 2, 8, 1));
      send(p, fragment(a, 1, 8, 1));

      a = fresh_identity(32'hC0A8_3007);
      send(p, fragment(a, 1, 8, 1));
      send(p, fragment(a, 3, 8, 1));
      send(p, fragment(a, 5, 8, 1));
      send(p, fragment(a, 7, 8, 1));
      send(p, fragment(a, 9, 8, 1));
      send(p, fragment(a, 11, 8, 1));

      a = fresh_identity(32'hC0A8_3008);
      send(p, fragment(a, 1, 8, 1));
      send(p, fragment(a, 3, 8, 1));
      send(p, fragment(a, 5, 8, 1));
      send(p, fragment(a, 7, 8, 1));
      send(p, fragment(a, 2, 8, 1));
      send(p, fragment(a, 4, 8, 1));
      send(p, fragment(a, 6, 8, 1));
      send(p, fragment(a, 8, 5, 0));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 8, 5, 0));

      a = fresh_identity(32'hC0A8_3009);
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 16, 16, 0));
      send(p, fragment(a, 8, 64, 1));
      send(p, fragment(a, 8, 64, 1));

      // a dropped fragment that would have completed the datagram poisons it
      a = fresh_identity(32'hC0A8_300A);
      send(p, fragment(a, 1, 8, 0));
      send(p, fragment(a, 0, 8, 1));
      send(p, fragment(a, 2, 8, 1));

      a = fresh_identity(32'hC0A8_300B);
      send(p, fragment(a, 9, 8, 0));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 8, 12, 1));
      send(p, fragment(a, 20, 8, 1));

      a = fresh_identity(32'hC0A8_300C);
      send(p, fragment(a, 9, 8, 0));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 7, 16, 1));
      send(p, fragment(a, 20, 8, 1));

      a = fresh_identity(32'hC0A8_300D);
      send(p, fragment(a, 9, 8, 0));
      send(p, fragment(a, 0, 64, 1));
      send(p, fragment(a, 8, 16, 0));
      send(p, fragment(a, 20, 8, 1));
    end
    drain();
  endtask

  // indices of one port's datagrams in flight, by 512 * port + index
  bit index_taken [int];

  // a fresh identity whose index is free in the model and in the batch
  function automatic descriptor_t free_identity(input int p, input logic [31:0] destination);
    descriptor_t who;
    who = fresh_identity(destination);
    while (model.is_live(p, model.index_of(who), tick_now) || index_taken.exists(512 * p + model.index_of(who))) begin
      who = fresh_identity(destination);
    end
    index_taken[512 * p + model.index_of(who)] = 1;
    return who;
  endfunction

  function automatic void shuffle_queue(ref int values [$]);
    int pick;
    int held;
    for (int i = values.size() - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      held = values[i];
      values[i] = values[pick];
      values[pick] = held;
    end
  endfunction

  // Cut a datagram of random total into seven pieces at random ends, send
  // them in the given order, then send the whole datagram as one fragment.
  // Once the pieces have completed it, the context is free, so the whole
  // fragment is forwarded; a merge that stored a wrong range leaves the
  // context open and the whole fragment overlaps.
  task automatic range_pieces(input int p, input descriptor_t who, input int order [$]);
    int ends [$];
    int total;
    int cut;
    int total_bytes;
    int lowest;
    bit fresh;

    // pick six distinct ends, a quarter of them with their low bits cleared
    lowest = (model.min_first + 7) / 8;
    if (lowest < 8) lowest = 8;
    if (lowest > 500) lowest = 500;
    total = $urandom_range(8189, 600);
    ends.push_back(0);
    while (ends.size() < 7) begin
      cut = $urandom_range(total - 1, lowest);
      if ($urandom_range(3) == 0) cut = cut & ~((1 << $urandom_range(8, 3)) - 1);
      fresh = cut >= lowest;
      foreach (ends[j]) begin
        if (ends[j] == cut) fresh = 0;
      end
      if (fresh) ends.push_back(cut);
    end
    ends.push_back(total);
    ends.sort();

    // send the pieces, the last one with the datagram's end
    total_bytes = 8 * ends[7] - $urandom_range(7);
    for (int k = 0; k < 7; k++) begin
      if (order[k] == 6) begin
        send(p, fragment(who, ends[6], total_bytes - 8 * ends[6], 0));
      end else begin
        send(p, fragment(who, ends[order[k]], 8 * (ends[order[k] + 1] - ends[order[k]]), 1));
      end
    end
    send(p, fragment(who, 0, total_bytes, 0));
  endtask

  // Orders that use every range slot as left and right neighbour and
  // complete in each slot: even pieces first (four ranges) then the odd ones
  // that join them, odd pieces first, both ends inward, and random orders
  task automatic rules_range_slots();
    int order [$];
    int evens [$];
    int odds [$];
    descriptor_t who;
    $display("bench: datagrams in seven pieces, in orders that fill every range slot");
    index_taken.delete();
    for (int n = 0; n < 96; n++) begin
      for (int p = 0; p < 4; p++) begin
        evens = '{0, 2, 4, 6};
        odds = '{1, 3, 5};
        shuffle_queue(evens);
        shuffle_queue(odds);
        case (n % 4)
          0: order = {evens, odds};
          1: order = {odds, evens};
          2: order = $urandom_range(1) ? '{0, 6, 1, 5, 2, 4, 3} : '{6, 0, 5, 1, 4, 2, 3};
          default: begin
            order = '{0, 1, 2, 3, 4, 5, 6};
            shuffle_queue(order);
          end
        endcase
        who = free_identity(p, 32'hC0A8_7100 + 32'(p));
        range_pieces(p, who, order);
      end

      // let the batch finish so that its indices are free again
      if (n % 16 == 15) begin
        drain();
        index_taken.delete();
      end
    end
    drain();
  endtask

  // one port holds a context for a full wrap of a 16-bit time and of the window tag
  task automatic rules_wrap();
    localparam int Wrap = 65536;
    descriptor_t held;
    descriptor_t aged;
    descriptor_t other;
    logic [31:0] burst_destinations [$];
    logic [31:0] held_destination;
    logic [31:0] aged_destination;
    longint burst_start;
    int offset;

    $display("bench: stale reclaim and bank tag wrap with a one-cycle tick");
    reg_write(12'h024, 32'd1);
    reg_write(12'h020, 32'd1);
    reg_write(12'h018, 32'd200);
    reg_write(12'h014, 32'd1);
    budget_epoch_end_quiet();
    budget_no_over = 1;
    windows_fixed = 0;

    // let every older context time out before the first burst
    wait_cycles(600);

    // bank addresses 0 and 511 in every bank, so that a scrubber that
    // skips any address bit leaves one of them behind
    for (int b = 0; b < 4; b++) begin
      burst_destinations.push_back(destination_for_key(b << 9));
      burst_destinations.push_back(destination_for_key((b << 9) | 511));
    end
    held_destination = fresh_destination();
    aged_destination = fresh_destination();

    // aged context on port 1, then a burst on port 0 spaced three cycles
    aged = fresh_identity(aged_destination);
    send(1, fragment(aged, 1, 8, 1));
    drain();
    wait_cycles(100);
    tx_gap[0] = 2;
    burst_start = cycle + 2;
    wait_until(burst_start);
    #1.0;
    for (int i = 0; i < 40; i++) begin
      send(0, fragment(fresh_identity(burst_destinations[i % 8]), 0, 64, 0));
    end
    drain();

    // hold one context on port 0
    held = fresh_identity(held_destination);
    offset = 1;
    tx_gap[0] = 0;
    while (cycle < burst_start + Wrap - 400) begin
      send(0, fragment(held, offset, 8, 1));
      offset++;
      wait_cycles(100);
    end
    drain();

    // the aged context is stale, though a 16-bit age would be 162
    wait_until(burst_start + Wrap + 50);
    send(1, fragment(aged, 2, 8, 1));
    send(1, fragment(aged, 2, 8, 1));

    // Each key's first request now lands on the window number of its last
    // request a wrap ago, so an entry left unscrubbed answers "over".
    tx_gap[0] = 2;
    wait_until(burst_start + Wrap + 96);
    #1.0;
    for (int i = 0; i < 8; i++) begin
      send(0, fragment(fresh_identity(burst_destinations[i]), 0, 64, 0));
    end
    drain();
    tx_gap[0] = 0;

    // the held context times out, is reclaimed and taken again
    wait_cycles(400);
    send(0, fragment(held, offset, 8, 1));
    send(0, fragment(held, offset, 8, 1));
    other = same_index(held);
    send(0, fragment(other, 1, 8, 1));
    drain();
    budget_no_over = 0;
    windows_fixed = 1;
    reg_write(12'h024, 32'd65535);
    reg_write(12'h020, 32'd1000);
    reg_write(12'h014, 32'd120000);
    budget_epoch_end_quiet();
  endtask


  // --------------------------------------------------------------------
  // test: budget

  function automatic logic [31:0] pick_destination(input logic [31:0] destinations [$], input int per_port,
                                                   input int p, input int i);
    if (per_port == 0) begin
      return destinations[0];
    end
    return destinations[(p * per_port + i % per_port) % destinations.size()];
  endfunction

  task automatic budget_flood(input string label, input bit [3:0] ports, input logic [31:0] destinations [$],
                              input int per_port, input int count, input real stated = 60.0,
                              input int warmup = 100);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        for (int i = 0; i < warmup; i++) begin
          send(p, fragment(fresh_identity(pick_destination(destinations, per_port, p, i)), 0, 64, 0));
        end
      end
    end
    wait_until(cycle + 2 * warmup - 20);
    start_measure();
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        for (int i = 0; i < count; i++) begin
          send(p, fragment(fresh_identity(pick_destination(destinations, per_port, p, i)), 0, 64, 0));
        end
      end
    end
    wait_sent();
    measure_on = 0;
    drain();
    check_rates(label, ports, stated);
    budget_epoch_end(label);
  endtask

  // A window phase must exist that explains every answer of the fitted key.
  // The engine takes one descriptor every two cycles, so a request leaves
  // no earlier than two cycles after the one before it, and it may leave a
  // cycle late when it waits for a read slot. Each request can therefore
  // land at either of two cycles; the fit follows every state this leaves.
  function automatic void window_fit(input string label, input int window_cycles, input int limit);
    longint state_window [$];
    int state_count [$];
    longint next_window [$];
    int next_count [$];
    longint landing;
    longint paced [$];
    int count;
    bit over;
    bit known;
    int fitted;
    int first_fit;
    int furthest;
    fitted = 0;
    first_fit = -1;
    furthest = 0;
    for (int i = 0; i < fit_cycle.size(); i++) begin
      if (i > 0 && fit_cycle[i] < paced[i - 1] + 2) begin
        paced.push_back(paced[i - 1] + 2);
      end else begin
        paced.push_back(fit_cycle[i]);
      end
    end
    for (int phase = 0; phase < window_cycles; phase++) begin
      state_window.delete();
      state_count.delete();
      state_window.push_back(-1);
      state_count.push_back(0);
      for (int i = 0; i < fit_cycle.size() && state_window.size() > 0; i++) begin
        next_window.delete();
        next_count.delete();
        for (int s = 0; s < state_window.size(); s++) begin
          for (int delay = 0; delay < 2; delay++) begin
            landing = (paced[i] + delay + phase) / window_cycles;
            if (landing < state_window[s]) continue;
            count = (landing == state_window[s]) ? state_count[s] : 0;
            over = count >= limit;
            if (over != fit_over[i]) continue;
            known = 0;
            for (int n = 0; n < next_window.size(); n++) begin
              if (next_window[n] == landing && next_count[n] == count + 1) known = 1;
            end
            if (!known) begin
              next_window.push_back(landing);
              next_count.push_back(count + 1);
            end
          end
        end
        state_window = next_window;
        state_count = next_count;
        if (state_window.size() == 0 && i > furthest) furthest = i;
      end
      if (state_window.size() > 0) begin
        fitted++;
        if (first_fit < 0) first_fit = phase;
      end
    end
    $display("bench: %s window fit over %0d answers, %0d phases fit, first %0d",
             label, fit_cycle.size(), fitted, first_fit);
    if (fitted == 0 || fit_cycle.size() < 20) begin
      fail($sformatf("%s: no window phase explains the budget answers, the best fit fails at answer %0d of %0d",
                     label, furthest, fit_cycle.size()));
    end
  endfunction

  task automatic budget_rates();
    logic [31:0] destinations [$];
    logic [31:0] eight [$];
    logic [31:0] more [$];
    logic [31:0] single;
    logic [31:0] pair [$];
    int bank;

    // R1: three and then four ports, one destination each, one bank
    bank = $urandom_range(3);
    bank_destinations(bank, 3, 0, destinations);
    $display("bench: three ports flood keys of bank %0d", bank);
    budget_flood("three ports one bank", 4'b0111, destinations, 1, 1000);
    bank_destinations(bank, 4, 100, destinations);
    $display("bench: four ports flood keys of bank %0d", bank);
    budget_flood("four ports one bank", 4'b1111, destinations, 1, 1000);

    // two destinations per port, five of the eight keys in one bank
    bank_destinations(bank, 5, 200, eight);
    bank_destinations((bank + 1) % 4, 2, 300, more);
    eight.push_back(more[0]);
    eight.push_back(more[1]);
    bank_destinations((bank + 2) % 4, 1, 400, more);
    eight.push_back(more[0]);
    $display("bench: each port alternates two destinations, five keys in bank %0d", bank);
    budget_flood("eight keys", 4'b1111, eight, 2, 1000);

    // R11: every port to one destination
    single = fresh_destination();
    destinations.delete();
    destinations.push_back(single);
    $display("bench: four ports to one destination");
    budget_flood("one destination", 4'b1111, destinations, 0, 1000);

  endtask

  // Every port is offered one descriptor every two cycles and rotates
  // through keys of one bank that no other port uses. With four keys each
  // request repeats the key of the request four before it and can join its
  // entry. With five or more nothing joins, and three or four ports then
  // share the bank at the rates that the specification states. The cases
  // that need every cycle of the bank are run again with a window step
  // every 256 cycles, so that the scrubber takes its one cycle in 64 of the
  // busy bank throughout and they get 63/64 of their rate. Four ports on
  // four and on five keys run in every bank, each bank having its own
  // arbiter, and the four-key rates count from the first descriptor, so
  // that a port held back at the start shows. The other cases keep off
  // bank 0, whose keys the later runs use.
  task automatic budget_key_rotation();
    logic [31:0] destinations [$];
    int bank;
    int keys [3];
    bit [3:0] scrub_ports [4];
    bit scrub_joined [4];
    int scrub_keys [4];
    real scrub_rate [4];
    keys = '{5, 6, 8};
    scrub_ports = '{4'b1111, 4'b0011, 4'b0111, 4'b1111};
    scrub_keys = '{4, 5, 5, 5};
    scrub_rate = '{60.0, 60.0, 40.0, 30.0};
    // joins leave room for the scrubber's cycles only where ports repeat keys
    scrub_joined = '{1'b1, 1'b0, 1'b0, 1'b0};
    bank = 1 + $urandom_range(2);
    for (int p = 0; p < 4; p++) tx_gap[p] = 1;

    bank_destinations(bank, 12, 1000, destinations);
    $display("bench: three ports rotate four keys each of bank %0d", bank);
    budget_flood("three ports four keys", 4'b0111, destinations, 4, 2000, 60.0, 0);

    for (int b = 0; b < 4; b++) begin
      bank_destinations(b, 16, 1100 + 10 * b, destinations);
      $display("bench: four ports rotate four keys each of bank %0d", b);
      budget_flood($sformatf("four ports four keys, bank %0d", b), 4'b1111, destinations, 4, 1000, 60.0, 0);
    end

    for (int b = 0; b < 4; b++) begin
      bank_destinations(b, 20, 1150 + 10 * b, destinations);
      $display("bench: four ports rotate 5 keys each of bank %0d", b);
      budget_flood($sformatf("four ports 5 keys, bank %0d", b), 4'b1111, destinations, 5, 1000, 30);
    end

    foreach (keys[k]) begin
      bank_destinations(bank, 3 * keys[k], 1200 + 100 * k, destinations);
      $display("bench: three ports rotate %0d keys each of bank %0d", keys[k], bank);
      budget_flood($sformatf("three ports %0d keys", keys[k]), 4'b0111, destinations, keys[k], 1000, 40);
      if (keys[k] > 5) begin
        bank_destinations(bank, 4 * keys[k], 1500 + 100 * k, destinations);
        $display("bench: four ports rotate %0d keys each of bank %0d", keys[k], bank);
        budget_flood($sformatf("four ports %0d keys", keys[k]), 4'b1111, destinations, keys[k], 1000, 30);
      end
    end

    // before any window step, while the scrubber is idle
    budget_joins_beside_singles();
    budget_shares_beside_joins();

    reg_write(12'h014, 32'd1);
    reg_write(12'h020, 32'd256);
    windows_fixed = 0;
    foreach (scrub_keys[k]) begin
      bank_destinations(bank, 4 * scrub_keys[k], 1800 + 100 * k, destinations);
      $display("bench: ports %4b rotate %0d keys each of bank %0d while the scrubber runs",
               scrub_ports[k], scrub_keys[k], bank);
      budget_flood($sformatf("ports %4b %0d keys, scrubbing", scrub_ports[k], scrub_keys[k]), scrub_ports[k],
                   destinations, scrub_keys[k], 2000, scrub_joined[k] ? scrub_rate[k] : scrub_rate[k] * 63.0 / 64.0);
    end
    budget_scrub_joins();
    windows_fixed = 1;
    reg_write(12'h020, 32'd1000);
    reg_write(12'h014, 32'd120000);
    budget_epoch_end_quiet();

    for (int p = 0; p < 4; p++) tx_gap[p] = 0;
  endtask

  // Offer every listed port one descriptor every two cycles, port p cycling
  // through its own destinations, and count what each port takes in a
  // window that opens warmup cycles after the ports start. Each port must
  // take its stated rate, within 0.5 Mpps below it, and at most 0.5 Mpps
  // above it where its rate is a share of a full bank.
  task automatic budget_flood_window(input string label, input bit [3:0] ports,
                                     input logic [31:0] destinations [4][$], input int warmup,
                                     input int window, input real stated [4], input bit [3:0] share);
    int offered;
    real rate;
    longint start;
    offered = (warmup + window) / 2 + 200;
    for (int p = 0; p < 4; p++) tx_gap[p] = 1;
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        for (int i = 0; i < offered; i++) begin
          send(p, fragment(fresh_identity(destinations[p][i % destinations[p].size()]), 0, 64, 0));
        end
      end
    end
    wait_until(start + warmup);
    start_measure();
    wait_until(start + warmup + window);
    measure_on = 0;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        rate = real'(measure_count[p]) * 120.0 / real'(window);
        $display("bench: %s port %0d %0.2f Mpps, %0d descriptors in %0d cycles",
                 label, p, rate, measure_count[p], window);
        if (rate < stated[p] - 0.5) begin
          fail($sformatf("%s: port %0d at %0.2f Mpps, below %0.2f", label, p, rate, stated[p]));
        end
        if (share[p] && rate > stated[p] + 0.5) begin
          fail($sformatf("%s: port %0d at %0.2f Mpps, above its share of %0.2f", label, p, rate, stated[p]));
        end
      end
    end
    drain();
    budget_epoch_end(label);
  endtask

  // the budget keys b << 9 | first + 7k of one bank, for k = 0 to count - 1
  function automatic void stepped_destinations(input int bank, input int first, input int count,
                                               ref logic [31:0] found [$]);
    found.delete();
    for (int k = 0; k < count; k++) found.push_back(destination_for_key((bank << 9) | (first + 7 * k)));
  endfunction

  // Four ports, each cycling through four keys of one bank that no other
  // port uses, with a window step every 2,000 cycles so that the scrubber
  // runs throughout. Each request repeats the key of the request four
  // before it, so the ports keep 60 Mpps in every bank although the
  // scrubber takes its cycles.
  task automatic budget_scrub_joins();
    logic [31:0] destinations [4][$];
    logic [31:0] found [$];
    real stated [4];
    stated = '{60.0, 60.0, 60.0, 60.0};
    reg_write(12'h014, 32'd1);
    reg_write(12'h020, 32'd2000);
    windows_fixed = 0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        stepped_destinations(b, 80 * p + 5, 4, found);
        destinations[p] = found;
      end
      $display("bench: four ports rotate four keys each of bank %0d, window step every 2,000 cycles", b);
      budget_flood_window($sformatf("four ports four keys, bank %0d, scrubbing", b), 4'b1111,
                          destinations, 300, 4000, stated, 4'b0000);
    end
    windows_fixed = 1;
    reg_write(12'h020, 32'd1000);
    reg_write(12'h014, 32'd120000);
    budget_epoch_end_quiet();
  endtask

  // Ports 0 to 2 cycle through one to four keys of one bank each, and port
  // 3 through six or eight keys of the same bank, which never repeat within
  // its queue entries. Ports 0 to 2 then join and keep 60 Mpps, and port 3
  // keeps at least its share of the bank's operations, 30 million a second.
  task automatic budget_joins_beside_singles();
    logic [31:0] destinations [4][$];
    logic [31:0] found [$];
    int lone [2];
    int bank;
    real stated [4];
    stated = '{60.0, 60.0, 60.0, 30.0};
    lone = '{6, 8};
    bank = $urandom_range(3);
    foreach (lone[l]) begin
      for (int joined = 1; joined <= 4; joined++) begin
        for (int p = 0; p < 3; p++) begin
          stepped_destinations(bank, 80 * p + 5, joined, found);
          destinations[p] = found;
        end
        stepped_destinations(bank, 245, lone[l], found);
        destinations[3] = found;
        $display("bench: ports 0 to 2 rotate %0d keys, port 3 rotates %0d keys, all of bank %0d",
                 joined, lone[l], bank);
        budget_flood_window($sformatf("%0d joined keys beside %0d lone keys", joined, lone[l]), 4'b1111,
                            destinations, 300, 8000, stated, 4'b0000);
      end
    end
  endtask

  // Ports whose requests join beside ports whose requests cannot, where
  // two or three ports load one bank: each port that cannot join keeps at
  // least its even share of the bank's operations, 60 or 40 million a
  // second, and the joining ports keep 60 Mpps. A joining port cycles
  // through three or four keys b << 9 | 80p + 5 + 7k, a port that cannot
  // join through six or eight keys from 400 or 456 upwards. The three-port
  // cases put the idle engine and the port that cannot join at each of the
  // four engines in turn, and the cases move from bank to bank. The case
  // of the Chugach-FRG interface, "Verdict link", counts 8,000 cycles from
  // 300 after the start, the others 4,000.
  task automatic budget_shares_beside_joins();
    logic [31:0] destinations [4][$];
    logic [31:0] found [$];
    int idle_port [4];
    int lone_port [4];
    int lone_keys [2];
    int bank;
    real stated [4];
    idle_port = '{3, 0, 1, 2};
    lone_port = '{2, 1, 3, 0};
    lone_keys = '{6, 8};
    bank = 0;

    // the case of the Chugach-FRG interface's verdict-link list
    for (int p = 0; p < 2; p++) begin
      stepped_destinations(bank, 80 * p + 5, 4, found);
      destinations[p] = found;
    end
    stepped_destinations(bank, 165, 6, found);
    destinations[2] = found;
    stated = '{60.0, 60.0, 40.0, 0.0};
    $display("bench: ports 0 and 1 rotate four keys, port 2 rotates six keys, all of bank %0d", bank);
    budget_flood_window("four joined keys beside six lone keys, port 3 idle", 4'b0111,
                        destinations, 300, 8000, stated, 4'b0000);

    for (int joined = 3; joined <= 4; joined++) begin
      foreach (idle_port[c]) begin
        bank = (bank + 1) % 4;
        for (int p = 0; p < 4; p++) begin
          if (p == lone_port[c]) begin
            stepped_destinations(bank, 400, 6, found);
          end else begin
            stepped_destinations(bank, 80 * p + 5, joined, found);
          end
          destinations[p] = found;
          stated[p] = p == lone_port[c] ? 40.0 : 60.0;
        end
        $display("bench: port %0d idle, port %0d rotates six keys, the others %0d keys, all of bank %0d",
                 idle_port[c], lone_port[c], joined, bank);
        budget_flood_window($sformatf("%0d joined keys beside six lone keys on port %0d, port %0d idle",
                                      joined, lone_port[c], idle_port[c]),
                            4'b1111 & ~(4'b0001 << idle_port[c]), destinations, 300, 4000, stated, 4'b0000);
      end
    end

    // one joining port beside two ports that cannot join
    foreach (lone_keys[l]) begin
      for (int joined = 3; joined <= 4; joined++) begin
        bank = (bank + 1) % 4;
        stepped_destinations(bank, 5, joined, found);
        destinations[0] = found;
        for (int p = 1; p < 3; p++) begin
          stepped_destinations(bank, 400 + 56 * (p - 1), lone_keys[l], found);
          destinations[p] = found;
        end
        stated = '{60.0, 40.0, 40.0, 0.0};
        $display("bench: port 0 rotates %0d keys, ports 1 and 2 rotate %0d keys each, all of bank %0d",
                 joined, lone_keys[l], bank);
        budget_flood_window($sformatf("%0d joined keys beside two ports on %0d lone keys", joined, lone_keys[l]),
                            4'b0111, destinations, 300, 4000, stated, 4'b0000);
      end
    end

    // one joining port beside one port that cannot join
    bank = (bank + 1) % 4;
    stepped_destinations(bank, 5, 4, found);
    destinations[0] = found;
    stepped_destinations(bank, 400, 6, found);
    destinations[1] = found;
    stated = '{60.0, 60.0, 0.0, 0.0};
    $display("bench: port 0 rotates four keys, port 1 rotates six keys, both of bank %0d", bank);
    budget_flood_window("four joined keys beside six lone keys, two ports", 4'b0011,
                        destinations, 300, 4000, stated, 4'b0000);
  endtask

  task automatic budget_limits();
    logic [31:0] destinations [$];
    logic [31:0] pair [$];

    // limit reached on one key from four ports, and on two keys of one bank
    reg_write(12'h024, 32'd500);
    destinations.delete();
    destinations.push_back(fresh_destination());
    $display("bench: limit 500, four ports on one key");
    for (int p = 0; p < 4; p++) whole_datagrams(p, 400, destinations[0]);
    drain();
    budget_epoch_end("limit on one key");
    reg_write(12'h024, 32'd300);
    bank_destinations($urandom_range(3), 2, 500, pair);
    $display("bench: limit 300, two keys of one bank from two ports each");
    for (int p = 0; p < 4; p++) whole_datagrams(p, 200, pair[p / 2]);
    drain();
    budget_epoch_end("limit on two keys");

    // four keys and their complements, so that every key bit is 0 and 1 on every port
    reg_write(12'h024, 32'd150);
    $display("bench: limit 150, eight keys from four ports");
    destinations.delete();
    while (destinations.size() < 8) begin
      int key;
      key = $urandom_range(2047);
      if (!key_used.exists(key) && !key_used.exists(key ^ 2047)) begin
        destinations.push_back(destination_for_key(key));
        destinations.push_back(destination_for_key(key ^ 2047));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 800; i++) begin
        send(p, fragment(fresh_identity(destinations[(i + p) % 8]), 0, 64, 0));
      end
    end
    drain();
    budget_epoch_end("limit on eight keys");

    // runs of one key on every port at once, so that requests join in the
    // queues and the banks right where each key reaches its limit
    reg_write(12'h024, 32'd3);
    $display("bench: limit 3, 32 keys in runs of four from every port");
    destinations.delete();
    for (int k = 0; k < 32; k++) destinations.push_back(fresh_destination());
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 32; k++) begin
        for (int r = 0; r < 4; r++) begin
          send(p, fragment(fresh_identity(destinations[k]), 0, 64, 0));
        end
      end
    end
    drain();
    budget_epoch_end("limit 3 in runs");

  endtask

  task automatic budget_windows();
    logic [31:0] more [$];
    logic [31:0] single;

    // window change and scrub: port 0 alone, answers fitted to a window phase
    reg_write(12'h014, 32'd1);
    reg_write(12'h020, 32'd256);
    reg_write(12'h024, 32'd3);
    windows_fixed = 0;
    budget_epoch_end_quiet();
    single = fresh_destination();
    fit_key = budget_key(model.hash_key, single);
    fit_port = 0;
    fit_cycle.delete();
    fit_over.delete();
    $display("bench: window change every 256 cycles, limit 3");
    for (int i = 0; i < 300; i++) begin
      send(0, fragment(fresh_identity(single), 0, 64, 0));
      if ($urandom_range(3) == 0) begin
        wait_sent();
      end else begin
        wait_sent();
        wait_cycles($urandom_range(40));
      end
    end
    drain();
    window_fit("window change", 256, 3);
    fit_port = -1;
    budget_epoch_end("window change");

    // same pattern with the other ports loading the other banks
    single = fresh_destination();
    fit_key = budget_key(model.hash_key, single);
    fit_port = 0;
    fit_cycle.delete();
    fit_over.delete();
    $display("bench: window change with the other banks loaded");
    for (int p = 1; p < 4; p++) begin
      more.delete();
      bank_destinations(((fit_key >> 9) + p) % 4, 1, 600 + p, more);
      whole_datagrams(p, 1500, more[0]);
    end
    for (int i = 0; i < 300; i++) begin
      send(0, fragment(fresh_identity(single), 0, 64, 0));
      wait_sent();
      wait_cycles($urandom_range(20));
    end
    drain();
    window_fit("window change under load", 256, 3);
    fit_port = -1;
    budget_epoch_end("window change under load");
    windows_fixed = 1;
    reg_write(12'h024, 32'd65535);
    reg_write(12'h020, 32'd1000);
    reg_write(12'h014, 32'd120000);
    budget_epoch_end_quiet();
  endtask

  // A key that one port uses alone, or that ports use one after another,
  // has exactly predictable answers: a request is "over" when the requests
  // before it reach the limit. Each round of one key is limit + 3 requests
  // long, so with an even limit the request that first finds the limit
  // takes each of the eight places of the port's answer order in turn.
  task automatic budget_port_alone(input int p, input int limit, input int gap);
    logic [31:0] single;
    logic [31:0] pair [2];
    tx_gap[p] = gap;
    for (int round = 0; round < 8; round++) begin
      single = fresh_destination();
      for (int i = 0; i < limit + 2; i++) send(p, fragment(fresh_identity(single), 0, 64, 0));
      send(p, fragment(fresh_identity(fresh_destination()), 0, 64, 0));
    end
    drain();
    pair[0] = fresh_destination();
    pair[1] = fresh_destination();
    for (int i = 0; i < 4 * limit + 8; i++) begin
      send(p, fragment(fresh_identity(pair[i % 2]), 0, 64, 0));
    end
    drain();
    tx_gap[p] = 0;
  endtask

  // every port reaches the limit of a key that another port filled
  task automatic budget_port_handover(input int limit);
    logic [31:0] destination;
    int q;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        // the top destination bit set for two of the three keys
        destination = fresh_destination();
        while (destination[31] != (k != 2)) destination = fresh_destination();
        q = (p + 1 + k) % 4;
        for (int i = 0; i < limit; i++) send(q, fragment(fresh_identity(destination), 0, 64, 0));
        drain();
        send(p, fragment(fresh_identity(destination), 0, 64, 0));
        send(p, fragment(fresh_identity(destination), 0, 64, 0));
        drain();
      end
    end
  endtask

  // One port sends two requests of a key in a loaded bank, then one of a
  // key in a free bank, while the other ports load the first bank with keys
  // of their own. Requests then join in the queues and the free bank's
  // answers wait behind the loaded bank's, while every key's answers stay
  // exact.
  task automatic budget_shared_bank(input int limit);
    logic [31:0] loaded [$];
    logic [31:0] free [$];
    int bank;
    for (int victim = 0; victim < 4; victim++) begin
      bank = $urandom_range(3);
      bank_destinations(bank, 13, 700 + 10 * limit + victim, loaded);
      bank_destinations((bank + 1 + victim % 3) % 4, 1, 800 + 10 * limit + victim, free);
      $display("bench: limit %0d, port %0d on banks %0d and %0d under load",
               limit, victim, bank, (bank + 1 + victim % 3) % 4);
      for (int i = 0; i < 8 * limit; i++) begin
        for (int p = 0; p < 4; p++) begin
          if (p != victim) begin
            send(p, fragment(fresh_identity(loaded[1 + 4 * (p < victim ? p : p - 1) + i % 4]), 0, 64, 0));
          end else begin
            send(p, fragment(fresh_identity(i % 3 == 2 ? free[0] : loaded[0]), 0, 64, 0));
          end
        end
      end
      drain();
    end
  endtask

  task automatic budget_exact_answers();
    int limit;
    budget_epoch_end("before exact answers");
    budget_exact = 1;
    for (int round = 0; round < 2; round++) begin
      limit = (round == 0) ? 4 : 6;
      reg_write(12'h024, 32'(limit));
      $display("bench: limit %0d, each port alone on one key and on two keys", limit);
      for (int p = 0; p < 4; p++) begin
        budget_port_alone(p, limit, round);
        budget_port_alone(p, limit, 12);
      end
      budget_shared_bank(limit);
      $display("bench: limit %0d, each port after another on one key", limit);
      budget_port_handover(limit);
      budget_epoch_end($sformatf("exact answers at limit %0d", limit));
    end
    budget_exact = 0;
    reg_write(12'h024, 32'd65535);
  endtask

  // One port alternates a spent key with keys below the limit, all in bank
  // 0, while the other ports load bank 0 with keys of their own and the
  // next port sends the spent key too, at several gaps. A request of the
  // spent key then joins its queue entry at the edge of a grant, often
  // while a request of another key waits in another answer slot, and every
  // answer must still be exact.
  task automatic budget_join_at_grant();
    int limit;
    int round;
    int partner;
    logic [31:0] load [$];
    logic [31:0] spent [$];
    logic [31:0] below [$];
    budget_epoch_end("before joins at the grant");
    budget_exact = 1;
    limit = 12;
    reg_write(12'h024, 32'(limit));
    bank_destinations(0, 8, 900, load);
    for (int victim = 0; victim < 4; victim++) begin
      bank_destinations(0, 1, 910 + victim, spent);
      bank_destinations(0, 8, 920 + victim, below);
      partner = (victim + 1) % 4;
      $display("bench: limit %0d, port %0d joins a spent key at its grant in a loaded bank", limit, victim);

      // spend the key from the victim alone, so that every later answer is over
      for (int i = 0; i < limit; i++) send(victim, fragment(fresh_identity(spent[0]), 0, 64, 0));
      drain();

      // each key below the limit gets exactly limit requests over the six rounds
      round = 0;
      for (int load_gap = 0; load_gap < 6; load_gap += 2) begin
        for (int victim_gap = 0; victim_gap < 2; victim_gap++) begin
          for (int p = 0; p < 4; p++) tx_gap[p] = (p == victim) ? victim_gap : load_gap;
          for (int i = 0; i < 16; i++) begin
            for (int p = 0; p < 4; p++) begin
              if (p == partner) begin
                send(p, fragment(fresh_identity(load[2 * p]), 0, 64, 0));
                send(p, fragment(fresh_identity(spent[0]), 0, 64, 0));
              end else if (p != victim) begin
                send(p, fragment(fresh_identity(load[2 * p + i % 2]), 0, 64, 0));
                send(p, fragment(fresh_identity(load[2 * p + 1 - i % 2]), 0, 64, 0));
              end
            end
            send(victim, fragment(fresh_identity(spent[0]), 0, 64, 0));
            send(victim, fragment(fresh_identity(below[(16 * round + i) % 8]), 0, 64, 0));
            send(victim, fragment(fresh_identity(spent[0]), 0, 64, 0));
          end
          drain();
          round++;
        end
      end
    end
    for (int p = 0; p < 4; p++) tx_gap[p] = 0;
    budget_epoch_end("joins at the grant");
    budget_exact = 0;
    reg_write(12'h024, 32'd65535);
  endtask

  // a nonzero destination difference that keeps the budget key, with the
  // given destination bit set; the keyed hash is linear in its input
  function automatic logic [31:0] key_kernel(input int bit_number);
    logic [31:0] difference;
    difference = 0;
    while (difference == 0 || budget_key(model.hash_key, difference) != 0) begin
      difference = $urandom;
      difference[bit_number] = 1'b1;
    end
    return difference;
  endfunction

  // Destinations that differ but have one budget key share one count: the
  // requests past the limit are "over" whichever of them they name. Each
  // pair differs in another destination bit, so every bit of the keyed hash
  // takes part.
  task automatic budget_key_pairs(input string label, input int limit);
    logic [31:0] first;
    logic [31:0] second;
    budget_epoch_end($sformatf("before %s", label));
    budget_exact = 1;
    reg_write(12'h024, 32'(limit));
    $display("bench: %s, limit %0d, pairs of destinations with one budget key", label, limit);
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < 4; p++) begin
        first = fresh_destination();
        second = first ^ key_kernel(8 * p + n);
        for (int i = 0; i < limit + 2; i++) begin
          send(p, fragment(fresh_identity(i % 2 == 0 ? second : first), 0, 64, 0));
        end
      end
    end
    drain();
    budget_epoch_end(label);
    budget_exact = 0;
    reg_write(12'h024, 32'd65535);
  endtask

  task automatic budget_key_pairs_phase();
    budget_key_pairs("key pairs", 3);
  endtask

  // --------------------------------------------------------------------
  // test: resets

  // continuous random traffic on every port until stopped
  bit background_on;

  task automatic background_traffic();
    background_on = 1;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (background_on) begin
        for (int p = 0; p < 4; p++) begin
          if (tx_queue[p].size() < 8) begin
            random_traffic(p, 16, 12);
          end
        end
      end
    end
  end

  // rst_n just after the handshakes of the next write (1) or read (2), or at
  // the first edge that sees the next read offered (3)
  int reset_trigger;
  int reset_release_after;
  longint trigger_aw;
  longint trigger_w;
  longint trigger_ar;

  initial begin
    reset_trigger = 0;
    reset_release_after = 0;
    forever begin
      while (reset_trigger == 0) @(posedge clk);
      if (reset_trigger == 1) begin
        while (!(aw_handshakes > trigger_aw && w_handshakes > trigger_w)) @(posedge aclk);
      end else if (reset_trigger == 2) begin
        while (!(ar_handshakes > trigger_ar)) @(posedge aclk);
      end else begin
        while (s_axi_arvalid !== 1'b1) @(posedge aclk);
      end
      #1.0;
      assert_rst_n();
      reset_trigger = 0;
      if (reset_release_after > 0) begin
        wait_cycles(reset_release_after);
        #0.6;
        rst_n = 1;
        reset_release_after = 0;
      end
    end
  end

  task automatic stop_background();
    background_on = 0;
    @(posedge clk);
  endtask

  task automatic assert_rst_n();
    rst_n = 0;
    sw_expect = 2;
    for (int p = 0; p < 4; p++) tx_queue[p].delete();
    reset_state();
  endtask

  // release rst_n ten cycles later, off the clock edge, and wait for the ports
  task automatic release_rst_n(input string label);
    wait_cycles(10);
    #0.7;
    rst_n = 1;
    wait_ports_ready(label);
  endtask

  // every register that holds a value, against the bench's copy
  task automatic check_settings(input string label, input logic [11:0] except_addr);
    if (except_addr != 12'h014) reg_expect(12'h014, 32'h00FF_FFFF, 32'(cfg_divider));
    if (except_addr != 12'h018) reg_expect(12'h018, 32'h0000_FFFF, 32'(model.context_timeout));
    if (except_addr != 12'h01C) reg_expect(12'h01C, 32'h0000_FFFF, 32'(model.min_first));
    if (except_addr != 12'h024) reg_expect(12'h024, 32'h0000_FFFF, 32'(cfg_limit));
    if (except_addr != 12'h028) reg_expect(12'h028, 32'h00FF_FFFF, 32'(cfg_settle));
    if (except_addr != 12'h010) reg_expect(12'h010, 32'h0000_0007, 32'(cfg_irq_enable));
    reg_expect(12'h030, 32'hFFFF_FFFF, model.hash_key[95:64]);
    reg_expect(12'h034, 32'hFFFF_FFFF, model.hash_key[63:32]);
    reg_expect(12'h038, 32'hFFFF_FFFF, model.hash_key[31:0]);
    reg_expect(12'h004, 32'h0000_0001, 32'h0);
    $display("bench: %s settings checked", label);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] value;

    reg_write(12'h01C, 32'd40);
    reg_write(12'h028, 32'd300);
    background_traffic();
    wait_cycles(300);

    // rst_n after a write has been accepted
    $display("bench: rst_n during an AXI4-Lite write");
    trigger_aw = aw_handshakes;
    trigger_w = w_handshakes;
    reset_trigger = 1;
    axi_write_timed(12'h018, 32'd77, 4'hF, 0, 0, 0, resp);
    if (resp !== RespSlverr) fail($sformatf("write accepted before rst_n answered %0d, expected SLVERR", resp));
    wait_cycles(10);
    #1.1;
    rst_n = 1;
    reg_expect(12'h000, 32'hFFFF_FFFF, 32'h4652_4701);
    wait_ports_ready("after rst_n");
    check_settings("after rst_n", 12'h0);
    reg_write(12'h028, 32'd300);

    // rst_n after a read has been accepted
    $display("bench: rst_n during an AXI4-Lite read");
    wait_cycles(200);
    trigger_ar = ar_handshakes;
    reset_trigger = 2;
    axi_read_timed(12'h014, 0, data, resp);
    if (resp !== RespSlverr) fail($sformatf("read accepted before rst_n answered %0d, expected SLVERR", resp));
    wait_cycles(10);
    #0.7;
    rst_n = 1;
    reg_write(12'h010, 32'd4);
    reg_expect(12'h010, 32'h7, 32'd4);
    wait_ports_ready("after rst_n during a read");
    check_settings("after rst_n during a read", 12'h0);

    // rst_n just after the slave has raised arready: the read is still
    // taken at the next aclk edge and answered SLVERR
    $display("bench: rst_n as a read is offered");
    wait_cycles(100);
    reset_release_after = 10;
    reset_trigger = 3;
    axi_read_timed(12'h000, 0, data, resp);
    if (resp !== RespSlverr || data !== 32'h0) begin
      fail($sformatf("read offered at rst_n answered %0d with %08h, expected SLVERR with 0", resp, data));
    end
    wait_ports_ready("after rst_n as a read was offered");

    ready_race_write();
    ready_race_read();
    reset_in_hold(1'b1);
    reset_in_hold(1'b0);
`ifdef FRG_RESET_RACES
    race_busy_read();
    race_answer_read();
    race_aresetn_write();
`endif
  endtask

  // Sample the AXI4-Lite ready signals as a master does that sees them
  // 1.0 ns after the pins change, so that a fall of rst_n in the last
  // nanosecond before an aclk edge is after its sample.
  localparam real MasterDelay = 1.0;

  // rst_n falls 0.4 ns before the aclk edge that ends a write's handshake.
  // The master has seen both ready signals high and counts the write as
  // taken, so it must get exactly one response, SLVERR.
  task automatic ready_race_write();
    bit seen;
    int waited;
    logic [1:0] resp;
    $display("bench: rst_n 0.4 ns before the edge that takes a write");
    wait_cycles(200);
    aclk_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h02C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd4001;
    s_axi_wstrb = 4'hF;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready) && waited < 100) begin
      aclk_tick();
      waited++;
    end
    #(aclk_edge_time + 2.0 * period_ns - MasterDelay - $realtime);
    seen = s_axi_awready && s_axi_wready;
    #(MasterDelay - 0.4);
    assert_rst_n();
    aclk_tick();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    if (!seen) begin
      fail("write not ready at the edge that rst_n precedes");
    end

    // one response within 2,000 aclk cycles, SLVERR
    s_axi_bready = 1'b1;
    waited = 0;
    while (!s_axi_bvalid && waited < 2000) begin
      aclk_tick();
      waited++;
    end
    resp = s_axi_bresp;
    if (!s_axi_bvalid) begin
      fail("write taken as rst_n fell has no response after 2,000 aclk cycles");
    end else if (resp !== RespSlverr) begin
      fail($sformatf("write taken as rst_n fell answered %0d, expected SLVERR", resp));
    end else begin
      $display("bench: write taken as rst_n fell answered SLVERR after %0d aclk cycles", waited);
    end
    aclk_tick();
    s_axi_bready = 1'b0;

    // a later access completes
    release_rst_n("after rst_n at a write's handshake");
    reg_write(12'h02C, 32'd4002);
    reg_expect(12'h02C, 32'h00FF_FFFF, 32'd4002);
    reg_write(12'h028, 32'd300);
  endtask

  // rst_n falls 0.4 ns before the aclk edge at which the slave first sees a
  // read offered. The ready signals are still high at the first two aclk
  // edges after the fall, so the read is taken at the second and answered
  // SLVERR with data 0.
  task automatic ready_race_read();
    int taken_at;
    logic [31:0] data;
    logic [1:0] resp;
    $display("bench: rst_n 0.4 ns before the edge that first sees a read");
    wait_cycles(200);
    aclk_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    #(aclk_edge_time + 2.0 * period_ns - 0.4 - $realtime);
    assert_rst_n();
    taken_at = -1;
    for (int edge_number = 1; edge_number <= 400 && taken_at < 0; edge_number++) begin
      if (aclk_edge_time + 2.0 * period_ns - MasterDelay > $realtime) begin
        #(aclk_edge_time + 2.0 * period_ns - MasterDelay - $realtime);
      end
      if (s_axi_arready === 1'b1) begin
        taken_at = edge_number;
      end
      aclk_tick();
      if (edge_number == 40) begin
        #0.7;
        rst_n = 1;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    $display("bench: read offered as rst_n fell taken at aclk edge %0d after the fall", taken_at);
    if (taken_at != 2) begin
      fail($sformatf("read offered as rst_n fell taken at aclk edge %0d after it, expected 2", taken_at));
    end
    if (taken_at > 0) begin
      axi_read_response(0, data, resp);
      if (resp !== RespSlverr || data !== 32'h0) begin
        fail($sformatf("read taken after rst_n fell answered %0d with %08h, expected SLVERR with 0", resp, data));
      end
    end

    // a later access completes
    if (!rst_n) begin
      wait_cycles(10);
      #0.7;
      rst_n = 1;
    end
    wait_ports_ready("after rst_n as a read was first seen");
    reg_expect(12'h000, 32'hFFFF_FFFF, 32'h4652_4701);
    reg_write(12'h028, 32'd300);
  endtask

  // Offer a read from the rise of aresetn and sample arready just before
  // each aclk edge after it. It must be low at the first four edges and
  // high at the sixth, where the read is taken. Call it as aresetn rises.
  task automatic aresetn_held_read(input string label, input logic [11:0] addr,
                                   output logic [31:0] data, output logic [1:0] resp);
    int taken_at;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    taken_at = -1;
    #(aclk_edge_time + 2.0 * period_ns - 0.5 - $realtime);
    for (int edge_number = 1; edge_number <= 40 && taken_at < 0; edge_number++) begin
      if (s_axi_arready === 1'b1) begin
        taken_at = edge_number;
      end else begin
        #(2.0 * period_ns);
      end
    end
    #(period_ns + 0.5);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    $display("bench: %s, read held from the rise taken at aclk edge %0d", label, taken_at);
    if (taken_at != 6) begin
      fail($sformatf("%s: arready high first at aclk edge %0d after aresetn, expected low at 1 to 4 and high at 6",
                     label, taken_at));
    end
    if (taken_at < 0) begin
      data = '0;
      resp = 2'b11;
      return;
    end
    axi_read_response(0, data, resp);
  endtask

  // rst_n falls 1.0 ns after the clk edge at which the register file
  // answers a write of SETTLE or a read of TICK_DIVIDER, while the slave
  // holds the answer. The access gets exactly one response, either the
  // answer or SLVERR with data 0.
  task automatic reset_in_hold(input bit write);
    int waited;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] expected;
    string kind;
    kind = write ? "write" : "read";
    expected = write ? 32'd0 : 32'(cfg_divider);
    $display("bench: rst_n 1.0 ns after the register file answers a %s", kind);
    wait_cycles(200);
    aclk_tick();
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = 12'h028;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'd300;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 12'h014;
    end
    waited = 0;
    while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready) && waited < 100) begin
      aclk_tick();
      waited++;
    end
    aclk_tick();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    #(aclk_edge_time + period_ns + 1.0 - $realtime);
    assert_rst_n();

    // one response within 2,000 aclk cycles
    s_axi_bready = write;
    s_axi_rready = !write;
    waited = 0;
    while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < 2000) begin
      aclk_tick();
      waited++;
    end
    resp = write ? s_axi_bresp : s_axi_rresp;
    data = write ? 32'd0 : s_axi_rdata;
    aclk_tick();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (waited >= 2000) begin
      fail($sformatf("%s answered as rst_n fell has no response after 2,000 aclk cycles", kind));
    end else if (!(resp === RespSlverr && data === 32'h0)
                 && !(resp === RespOkay && data === expected)) begin
      fail($sformatf("%s answered as rst_n fell answered %0d with %08h", kind, resp, data));
    end else begin
      $display("bench: %s answered as rst_n fell answered %0s", kind, resp === RespOkay ? "OKAY" : "SLVERR");
    end

    // a later access completes
    release_rst_n($sformatf("after rst_n with a %s held", kind));
    reg_write(12'h028, 32'd300);
  endtask

`ifdef FRG_RESET_RACES

  // Paths of unequal length inside the AXI4-Lite slave and the register
  // file. In zero-delay RTL every register takes an input that changed just
  // before an edge alike. While race_paths is set, a change of core_down, of
  // the slave's reset inputs or of the register file's reset in the last
  // PathSkew before an edge of their clock reaches the registers named
  // below late.
  // Just after the edge they are forced to what they would have taken from
  // the input's old value, and released before the next edge, so that they
  // keep it until their block next assigns them. An input that changes only
  // at its clock's edges is never taken late, whatever the skew.
  localparam real PathSkew = 1.0;
  localparam int SlaveAcceptWrite = 1;
  localparam int SlaveBusy = 3;

  bit race_paths = 1'b0;
  int race_splits = 0;
  logic core_down_early;
  logic reset_early;
  logic port_reset_early;
  bit late_core_down;
  bit late_reset;
  bit late_port_reset;
  logic awvalid_before;
  logic wvalid_before;
  int state_before;
  logic bvalid_before;
  logic write_error_before;
  logic rvalid_before;
  logic read_error_before;
  logic [31:0] rdata_before;
  logic clk_reset_early;
  logic access_early;
  logic [31:0] read_value_early;
  logic [31:0] split_rdata;
  bit late_clk_reset;

  // sample the inputs PathSkew and just before each aclk edge, and the slave
  // just before it
  always @(posedge aclk) begin
    #(2.0 * period_ns - PathSkew);
    core_down_early = dut.u_axi_slave.core_down;
    reset_early = dut.u_axi_slave.rst_n;
    port_reset_early = dut.u_axi_slave.port_rst_n;
    #(PathSkew - 0.01);
    late_core_down = dut.u_axi_slave.core_down !== core_down_early;
    late_reset = dut.u_axi_slave.rst_n !== reset_early;
    late_port_reset = dut.u_axi_slave.port_rst_n !== port_reset_early;
    awvalid_before = s_axi_awvalid;
    wvalid_before = s_axi_wvalid;
    state_before = int'(dut.u_axi_slave.state);
    bvalid_before = dut.u_axi_slave.axi_bvalid;
    write_error_before = dut.u_axi_slave.axi_write_error;
    rvalid_before = dut.u_axi_slave.axi_rvalid;
    read_error_before = dut.u_axi_slave.axi_read_error;
    rdata_before = dut.u_axi_slave.axi_rdata;
  end

  // the register file's answer, sampled the same way before each clk edge
  always @(posedge clk) begin
    #(period_ns - PathSkew);
    clk_reset_early = dut.u_regfile.rst_n;
    access_early = dut.u_regfile.access;
    read_value_early = dut.u_regfile.read_value;
    #(PathSkew - 0.01);
    late_clk_reset = dut.u_regfile.rst_n !== clk_reset_early;
  end

  // The clk domain's reset reaches bridge_ack and the high half of
  // bridge_rdata after the edge at which the register file answers, and
  // the rest of the answer before it.
  always @(posedge clk) begin
    #0.1;
    if (race_paths && late_clk_reset && access_early) begin
      race_splits++;
      split_rdata = read_value_early & 32'hFFFF_0000;
      $display("bench: clk reset changed late at an answer, answer flops take %08h", split_rdata);
      force dut.u_regfile.bridge_ack = 1'b1;
      force dut.u_regfile.bridge_error = 1'b0;
      force dut.u_regfile.bridge_rdata = split_rdata;
      #(period_ns - 0.3);
      release dut.u_regfile.bridge_ack;
      release dut.u_regfile.bridge_error;
      release dut.u_regfile.bridge_rdata;
    end
  end

  always @(posedge aclk) begin
    #0.1;

    // core_down reaches state before the response flops
    if (race_paths && late_core_down && state_before == SlaveBusy) begin
      race_splits++;
      $display("bench: core_down changed late in Busy, response flops keep valid %b %b", bvalid_before, rvalid_before);
      force dut.u_axi_slave.axi_bvalid = bvalid_before;
      force dut.u_axi_slave.axi_write_error = write_error_before;
      force dut.u_axi_slave.axi_rvalid = rvalid_before;
      force dut.u_axi_slave.axi_read_error = read_error_before;
      force dut.u_axi_slave.axi_rdata = rdata_before;
      #(2.0 * period_ns - 0.3);
      release dut.u_axi_slave.axi_bvalid;
      release dut.u_axi_slave.axi_write_error;
      release dut.u_axi_slave.axi_rvalid;
      release dut.u_axi_slave.axi_read_error;
      release dut.u_axi_slave.axi_rdata;
    end

    // The slave's reset changes only at aclk edges and is never late.
    // port_rst_n falls between edges, and only the request flop reads it:
    // a fall in the last PathSkew before the edge that ends a write's
    // handshake reaches it late, so it takes the write that the address
    // and data flops already hold.
    if (race_paths && late_reset) begin
      fail("the AXI4-Lite slave's reset changed between aclk edges");
    end
    if (race_paths && late_port_reset && state_before == SlaveAcceptWrite && awvalid_before && wvalid_before) begin
      race_splits++;
      $display("bench: port_rst_n changed late in AcceptWrite, the request flop takes %03h %08h",
               dut.u_axi_slave.bridge_addr, dut.u_axi_slave.bridge_wdata);
      force dut.u_axi_slave.bridge_request = 1'b1;
      #(2.0 * period_ns - 0.3);
      release dut.u_axi_slave.bridge_request;
    end
  end

  // rst_n falls 0.4 ns before the aclk edge at which a counter read waits
  // in Busy. The read must get exactly one response, SLVERR, and the slave
  // must take a later access.
  task automatic race_busy_read();
    int waited;
    bit busy;
    logic [31:0] data;
    logic [1:0] resp;
    $display("bench: rst_n 0.4 ns before an aclk edge with a counter read in Busy");
    stop_background();
    drain();
    race_paths = 1'b1;
    race_splits = 0;
    aclk_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h100;
    waited = 0;
    while (!s_axi_arready && waited < 100) begin
      aclk_tick();
      waited++;
    end
    aclk_tick();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    #(aclk_edge_time + 2.0 * period_ns - 0.4 - $realtime);
    busy = int'(dut.u_axi_slave.state) == SlaveBusy && !dut.u_axi_slave.bridge_ack;
    assert_rst_n();
    if (!busy) begin
      fail("counter read not waiting in Busy when rst_n fell");
    end

    // one response within 2,000 aclk cycles, SLVERR
    s_axi_rready = 1'b1;
    waited = 0;
    while (!s_axi_rvalid && waited < 2000) begin
      aclk_tick();
      waited++;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    aclk_tick();
    s_axi_rready = 1'b0;
    race_paths = 1'b0;
    $display("bench: %0d split captures forced", race_splits);
    if (waited >= 2000) begin
      fail($sformatf("counter read in Busy at rst_n has no response after 2,000 aclk cycles, slave state %0d",
                     int'(dut.u_axi_slave.state)));
      aresetn = 0;
      repeat (3) @(posedge aclk);
      #0.9;
      aresetn = 1;
      repeat (8) aclk_tick();
    end else if (resp !== RespSlverr || data !== 32'h0) begin
      fail($sformatf("counter read in Busy at rst_n answered %0d with %08h, expected SLVERR with 0", resp, data));
    end else begin
      $display("bench: counter read in Busy at rst_n answered SLVERR after %0d aclk cycles", waited);
    end

    // a later access completes
    release_rst_n("after rst_n with a read in Busy");
    reg_expect(12'h000, 32'hFFFF_FFFF, 32'h4652_4701);
    reg_write(12'h028, 32'd300);
  endtask

  // rst_n falls 0.4 ns before the clk edge at which the register file
  // answers a read of TICK_DIVIDER, and the answer flops take it apart. The
  // slave learns of the fall only two aclk edges later, so the read must
  // still get exactly one response, SLVERR with data 0.
  task automatic race_answer_read();
    int waited;
    logic [31:0] data;
    logic [1:0] resp;
    $display("bench: rst_n 0.4 ns before the clk edge that answers a read");
    reg_write(12'h014, 32'h00AB_CDEF);
    race_paths = 1'b1;
    race_splits = 0;
    aclk_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h014;
    waited = 0;
    while (!s_axi_arready && waited < 100) begin
      aclk_tick();
      waited++;
    end
    aclk_tick();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    #(aclk_edge_time + period_ns - 0.4 - $realtime);
    if (!dut.u_regfile.access) begin
      fail("read of TICK_DIVIDER not at the register file when rst_n fell");
    end
    assert_rst_n();

    // one response within 2,000 aclk cycles, SLVERR
    s_axi_rready = 1'b1;
    waited = 0;
    while (!s_axi_rvalid && waited < 2000) begin
      aclk_tick();
      waited++;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    aclk_tick();
    s_axi_rready = 1'b0;
    race_paths = 1'b0;
    $display("bench: %0d split captures forced", race_splits);
    if (waited >= 2000) begin
      fail("read answered at rst_n has no response after 2,000 aclk cycles");
    end else if (resp !== RespSlverr || data !== 32'h0) begin
      fail($sformatf("read answered at rst_n answered %0d with %08h, expected SLVERR with 0", resp, data));
    end else begin
      $display("bench: read answered at rst_n answered SLVERR after %0d aclk cycles", waited);
    end

    // a later access completes
    release_rst_n("after rst_n at the register file's answer");
    reg_expect(12'h014, 32'h00FF_FFFF, 32'd120000);
    reg_write(12'h028, 32'd300);
  endtask

  // aresetn falls 0.4 ns before the aclk edge that ends the handshake of a
  // write of an odd value to WAKE_TIMEOUT. The write gets no response and
  // takes effect whole or not at all, and no other register changes.
  task automatic race_aresetn_write();
    bit seen;
    int waited;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] value;
    $display("bench: aresetn 0.4 ns before the edge that takes a write of WAKE_TIMEOUT");
    value = 32'd4005;
    reg_read(12'h02C, old_value);

    // judge pwr_sw_en by CONTROL and STATUS below
    sw_expect = 2;
    race_paths = 1'b1;
    race_splits = 0;
    aclk_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h02C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready) && waited < 100) begin
      aclk_tick();
      waited++;
    end
    #(aclk_edge_time + 2.0 * period_ns - MasterDelay - $realtime);
    seen = s_axi_awready && s_axi_wready;
    #(MasterDelay - 0.4);
    aresetn = 0;
    aclk_tick();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    if (!seen) begin
      fail("write not ready at the edge that aresetn precedes");
    end
    repeat (3) @(posedge aclk);
    #0.9;
    aresetn = 1;
    repeat (8) aclk_tick();
    race_paths = 1'b0;
    $display("bench: %0d split captures forced", race_splits);

    // whole or absent, and nothing else written
    reg_read(12'h02C, data);
    $display("bench: WAKE_TIMEOUT reads %0d after aresetn, %0d before the write of %0d", data, old_value, value);
    if (data !== old_value && data !== value) begin
      fail($sformatf("WAKE_TIMEOUT reads %08h after aresetn, expected %08h or %08h", data, old_value, value));
    end
    reg_read(12'h004, data);
    if (data[0] !== 1'b0) begin
      fail("CONTROL.STANDBY set by a write of WAKE_TIMEOUT cut by aresetn");
      wait_state(StateOff, 20000, "after a mixed write");
      model.clear_contexts();
      model.clear_budgets();
      budget_epoch_end_quiet();
      wake("after a mixed write");
    end
    check_settings("after aresetn at a write's handshake", 12'h0);
    reg_expect(12'h008, 32'h0000_0007, 32'(StateOn));
    sw_expect = 1;
  endtask

`endif

  // A master whose reset is asynchronous drops its valid signals and moves
  // AWADDR and WDATA as aresetn falls, in the aclk cycle after the slave
  // has raised its ready signals for a write of WAKE_TIMEOUT (case a). A
  // master whose reset is synchronous does the same at the first aclk edge
  // after a fall that comes in the cycle in which its valid signals first
  // rise (case b). The ready signals at the pins fall with aresetn, so the
  // master sees no handshake. The write may take effect whole or not at
  // all, and the register that the moved address names, like every other,
  // must keep its value.
  task automatic aresetn_moved_write(input bit sync_master, input logic [11:0] moved_addr,
                                     input logic [31:0] moved_data, input int low_cycles);
    logic [31:0] wake_before;
    logic [31:0] moved_before;
    logic [31:0] data;
    logic [31:0] value;
    int waited;
    string label;
    string kind;
    kind = "asynchronous";
    if (sync_master) kind = "synchronous";
    label = $sformatf("aresetn at a write of WAKE_TIMEOUT (%s master), address moved to %03h", kind, moved_addr);
    value = 32'd100000;
    reg_read(12'h02C, wake_before);
    reg_read(moved_addr, moved_before);
    aclk_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h02C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    if (!sync_master) begin
      waited = 0;
      while (!(s_axi_awready && s_axi_wready) && waited < 100) begin
        aclk_tick();
        waited++;
      end
      if (!(s_axi_awready && s_axi_wready)) fail($sformatf("%s: write not ready", label));
    end
    #($urandom_range(1, 10) * 0.1 * period_ns);
    aresetn = 0;
    if (sync_master) begin
      @(posedge aclk);
      #0.2;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = moved_addr;
    s_axi_wdata = moved_data;
    #(low_cycles * period_ns - (sync_master ? 0.2 : 0.0));
    aresetn = 1;
    #0.3;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    wait_cycles(12);

    // whole or absent, and nothing else written
    reg_read(12'h02C, data);
    $display("bench: %s, aresetn low %0d cycles: WAKE_TIMEOUT reads %0d", label, low_cycles, data);
    if (data !== wake_before && data !== value) begin
      fail($sformatf("%s: WAKE_TIMEOUT reads %0d, expected %0d or %0d", label, data, wake_before, value));
    end
    reg_read(moved_addr, data);
    if (data !== moved_before) begin
      fail($sformatf("%s: register %03h reads %0d after aresetn, expected %0d", label, moved_addr, data,
                     moved_before));
      reg_write(moved_addr, moved_before);
    end
    reg_expect(12'h020, 32'h0000_FFFF, 32'(cfg_window));
    check_settings(label, 12'h0);
  endtask

  // each register that a moved address could reach,
  // for both kinds of master, with aresetn low for 4 to 11 clk cycles
  task automatic aresetn_moved_writes();
    logic [11:0] moved [6];
    moved = '{12'h028, 12'h024, 12'h018, 12'h01C, 12'h020, 12'h014};
    $display("bench: aresetn as the master drops a write and moves its address and data");
    for (int i = 0; i < 12; i++) begin
      aresetn_moved_write(i % 2 == 1, moved[i / 2], 32'(3 + 4 * i), 4 + i % 8);
    end
  endtask

  task automatic resets_bus_and_tap();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] value;

    // aresetn while the bridge holds a write, at several offsets into the clk domain
    for (int offset = 0; offset < 4; offset++) begin
      $display("bench: aresetn %0d clk cycles after a write handshake", offset);
      value = 32'd500 + 32'(offset);
      axi_write_start(12'h018, value);
      if (offset > 0) begin
        #(offset * period_ns - period_ns / 2.0 - 0.1);
      end
      aresetn = 0;
      repeat (3) @(posedge aclk);
      #0.9;
      aresetn = 1;
      aresetn_held_read($sformatf("aresetn %0d cycles after a write", offset), 12'h018, data, resp);
      if (resp !== RespOkay || (data[15:0] !== value[15:0] && data[15:0] !== 16'(model.context_timeout))) begin
        fail($sformatf("CONTEXT_TIMEOUT reads %0d after aresetn, expected %0d or %0d", data, value, model.context_timeout));
      end
      if (data[15:0] == value[15:0]) model.context_timeout = int'(value[15:0]);
      check_settings("after aresetn", 12'h018);
    end

    aresetn_moved_writes();

    // trst_n in the middle of a data register shift
    $display("bench: trst_n during an IDCODE shift");
    tap_reset();
    begin
      logic [3:0] captured;
      bit unused;
      tap_shift_ir(4'b0001, captured);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      repeat (10) tap_step(0, 0, unused);
      @(negedge tck);
      #3.0;
      trst_n = 0;
      #50.0;
      trst_n = 1;
      tap_step(1, 0, unused);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
    end
    tap_idcode("after trst_n");

    // rst_n alone during traffic
    $display("bench: rst_n during traffic");
    wait_cycles(200);
    #2.2;
    assert_rst_n();
    wait_cycles(7);
    #0.4;
    rst_n = 1;
    background_on = 1;
    wait_ports_ready("after rst_n in traffic");
    wait_cycles(600);
    stop_background();
    drain();
  endtask

  // An access held from before rst_n rises must wait until the bus opens,
  // at the first aclk edge from the 25th clk edge after the rise on.
  task automatic bus_opening(input bit write, input real release_offset);
    longint released;
    bit after_aclk_edge;
    longint expected;
    longint rise_aw;
    longint rise_w;
    longint rise_ar;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit aw_now;
    bit w_now;
    bit ar_now;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] value;
    string kind;
    kind = write ? "write" : "read";
    value = 32'd8 * 32'($urandom_range(1, 12));

    // reset, then offer the access while rst_n is low
    @(negedge clk);
    #1.0;
    assert_rst_n();
    wait_cycles(6);
    aclk_tick();
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = 12'h01C;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 12'h000;
    end
    wait_cycles(5);
    #(release_offset);
    rst_n = 1;
    released = cycle;
    after_aclk_edge = $realtime - aclk_edge_time < period_ns;

    // Count clk edges until each ready signal rises. Inputs change in the
    // middle of the aclk cycle, after the edge at which a handshake happens.
    rise_aw = -1;
    rise_w = -1;
    rise_ar = -1;
    aw_done = !write;
    w_done = !write;
    ar_done = write;
    aclk_tick();
    while (!(aw_done && w_done && ar_done) && cycle - released < 80) begin
      if (s_axi_awready && rise_aw < 0) rise_aw = cycle - released;
      if (s_axi_wready && rise_w < 0) rise_w = cycle - released;
      if (s_axi_arready && rise_ar < 0) rise_ar = cycle - released;
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      ar_now = s_axi_arvalid && s_axi_arready;
      aclk_tick();
      if (aw_now) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (w_now) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
      if (ar_now) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
      end
    end
    // The handshake is at the aclk edge after the sample that saw the ready
    // signal, two clk edges later. It must be the first aclk edge from the
    // 25th clk edge after the rise on.
    expected = after_aclk_edge ? 26 : 25;
    $display("bench: %s held through rst_n taken at clk edge %0d after the rise, which came after %0s",
             kind, write ? rise_aw + 2 : rise_ar + 2, after_aclk_edge ? "an aclk edge" : "a clk edge alone");
    for (int i = 0; i < 3; i++) begin
      longint rise;
      rise = (i == 0) ? rise_aw : (i == 1) ? rise_w : rise_ar;
      if ((write ? i < 2 : i == 2) && (rise < 0 || rise + 2 != expected)) begin
        fail($sformatf("AXI4-Lite %s handshake at clk edge %0d after rst_n rose, expected %0d",
                       (i == 0) ? "aw" : (i == 1) ? "w" : "ar", rise < 0 ? rise : rise + 2, expected));
      end
    end

    // the access completes normally
    if (!(aw_done && w_done && ar_done)) begin
      fail($sformatf("%s held through rst_n not accepted", kind));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end else if (write) begin
      axi_write_response(0, resp);
      if (resp !== RespOkay) fail($sformatf("write held through rst_n answered %0d", resp));
      note_write(12'h01C, value);
      reg_expect(12'h01C, 32'h0000_FFFF, value);
    end else begin
      axi_read_response(0, data, resp);
      if (resp !== RespOkay || data !== 32'h4652_4701) begin
        fail($sformatf("read held through rst_n answered %0d with %08h", resp, data));
      end
    end
    wait_ports_ready($sformatf("after rst_n with a held %s", kind));
  endtask

  task automatic resets_bus_opening();
    $display("bench: accesses held through rst_n after a long run");
    background_traffic();
    wait_cycles(400);
    stop_background();
    bus_opening(0, 0.7);
    bus_opening(1, 0.7 + period_ns);
    background_traffic();
    wait_cycles(400);
    stop_background();
    bus_opening(1, 0.7);
    bus_opening(0, 0.7 + period_ns);
    random_traffic(0, 100, 12);
    drain();
  endtask

  // --------------------------------------------------------------------
  // test: power

  task automatic standby(input string label);
    drain();
    sw_expect = 2;
    reg_write(12'h004, 32'd1);
    wait_state(StateOff, 20000, label);
    model.clear_contexts();
    model.clear_budgets();
    budget_epoch_end(label);
    wait_cycles(4);
    sw_expect = 0;
    $display("bench: %s in standby at cycle %0d", label, cycle);
  endtask

  task automatic wake(input string label);
    sw_expect = 2;
    reg_write(12'h004, 32'd0);
    wait_state(StateOn, 40000, label);
    sw_expect = 1;
    $display("bench: %s awake at cycle %0d", label, cycle);
  endtask

  task automatic collision_probe(input int p);
    descriptor_t a;
    descriptor_t b;
    a = fresh_identity(32'hC0A8_5000);
    b = same_index(a);
    send(p, fragment(a, 2, 8, 1));
    send(p, fragment(b, 2, 8, 1));
    send(p, fragment(a, 3, 8, 1));
    drain();
  endtask

  // pwr_good low for one clk cycle from just after a falling edge
  task automatic power_loss_pulse();
    @(negedge clk);
    #1.0;
    pwr_force = 1;
    pwr_good = 0;
    power_loss();
    #(period_ns);
    pwr_force = 0;
    pwr_good = 1;
  endtask

  // Flush every entry of every port's handle store. Each of eight power
  // losses follows a burst of six descriptors a port at once, so that the
  // entries still in flight, at least the last four of the burst, move on
  // by six each time and cover all sixteen whatever the start.
  task automatic power_loss_sweep();
    $display("bench: pwr_good lost after a burst of six descriptors a port, eight times");
    irq_expect = 2;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        flood(p, 6, fresh_destination());
      end
      wait_sent();
      power_loss_pulse();
      wait_state(StateOn, 40000, $sformatf("after power loss %0d of the sweep", round));
    end
    drain();
    reg_write(12'h00C, 32'h1);
    wait_cycles(10);
    irq_expect = 0;
    reg_expect(12'h00C, 32'h7, 32'h0);
    $display("bench: %0d verdicts 9 in all after the sweep", obs_count[0][9] + obs_count[1][9] + obs_count[2][9] + obs_count[3][9]);
  endtask

  // A power loss while every port floods one bank, with a budget key for
  // each descriptor, so that each queue holds a request for each of its
  // credits. The requests of the descriptors that the loss took must not
  // count after the wake: with BUDGET_LIMIT 1, one datagram of each key
  // sent after the wake is forwarded unless that key's own flood
  // descriptor was accepted after the wake, and the budget answers are
  // checked exactly. SETTLE is 1, the shortest WAKE, which no other loss
  // of the bench has.
  task automatic power_loss_short_settle();
    logic [31:0] found [$];
    longint lost_before;
    longint port_lost [4];
    localparam int PerPort = 20;
    $display("bench: pwr_good lost while four ports flood one bank, SETTLE 1, BUDGET_LIMIT 1");
    lost_before = obs_count[0][9] + obs_count[1][9] + obs_count[2][9] + obs_count[3][9];
    reg_write(12'h028, 32'd1);
    reg_write(12'h024, 32'd1);
    budget_exact = 1;
    irq_expect = 2;
    for (int round = 0; round < 4; round++) begin
      bank_destinations(round, 4 * PerPort, 32'h4000 * (round + 1), found);
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < PerPort; i++) begin
          send(p, fragment(fresh_identity(found[p * PerPort + i]), 0, 64, 0));
        end
      end
      wait_cycles(48);
      for (int p = 0; p < 4; p++) port_lost[p] = obs_count[p][9];
      power_loss_pulse();
      wait_state(StateOn, 40000, $sformatf("after the power loss in bank %0d", round));
      // each port must have had descriptors in flight at the loss
      for (int p = 0; p < 4; p++) begin
        if (obs_count[p][9] == port_lost[p]) begin
          fail($sformatf("power loss in bank %0d: port %0d had no descriptor in flight", round, p));
        end
      end
      wait_sent();
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < PerPort; i++) begin
          send(p, fragment(fresh_identity(found[p * PerPort + i]), 0, 64, 0));
        end
      end
      drain();
      budget_epoch_end($sformatf("power loss in bank %0d with SETTLE 1", round));
    end
    budget_exact = 0;
    reg_write(12'h024, 32'd65535);
    reg_write(12'h028, 32'd300);
    reg_write(12'h00C, 32'h1);
    wait_cycles(10);
    irq_expect = 0;
    reg_expect(12'h00C, 32'h7, 32'h0);
    $display("bench: %0d verdicts 9 in the four losses with SETTLE 1",
             obs_count[0][9] + obs_count[1][9] + obs_count[2][9] + obs_count[3][9] - lost_before);
  endtask

  task automatic power_key_and_loss();
    logic [31:0] data;
    longint lost;
    longint restored;
    longint left_wake;
    int state;

    reg_write(12'h028, 32'd300);
    reg_write(12'h010, 32'd7);
    sw_expect = 1;

    // hash key written during traffic is refused
    $display("bench: hash key write during traffic");
    background_traffic();
    wait_cycles(200);
    irq_expect = 2;
    reg_write(12'h030, 32'h1234_5678, RespSlverr);
    wait_cycles(10);
    irq_expect = 1;
    reg_expect(12'h00C, 32'h7, 32'h4);
    reg_expect(12'h030, 32'hFFFF_FFFF, 32'h6d5a_56da);
    irq_expect = 2;
    reg_write(12'h00C, 32'h4);
    wait_cycles(10);
    irq_expect = 0;
    reg_expect(12'h00C, 32'h7, 32'h0);

    // pwr_good low for one cycle while on, with descriptors in flight
    $display("bench: pwr_good low for one cycle in traffic");
    wait_cycles(300);
    power_loss_pulse();
    irq_expect = 2;
    wait_cycles(50);
    irq_expect = 1;
    reg_expect(12'h00C, 32'h7, 32'h1);
    wait_state(StateOn, 40000, "after the power loss");
    lost = obs_count[0][9] + obs_count[1][9] + obs_count[2][9] + obs_count[3][9];
    $display("bench: %0d descriptors in flight got verdict 9", lost);
    if (lost == 0) begin
      fail("no descriptor was in flight at the power loss");
    end
    wait_cycles(400);
    stop_background();
    drain();
    irq_expect = 2;
    reg_write(12'h00C, 32'h1);
    wait_cycles(10);
    irq_expect = 0;
    reg_expect(12'h00C, 32'h7, 32'h0);

    power_loss_sweep();
    power_loss_short_settle();
  endtask

  task automatic power_standby();

    // standby, a new key, and wake
    standby("standby");
    reg_write(12'h030, 32'h0123_4567);
    reg_write(12'h034, 32'h89AB_CDEF);
    reg_write(12'h038, 32'h5A5A_3C3C);
    reg_expect(12'h034, 32'hFFFF_FFFF, 32'h89AB_CDEF);

    // test_mode holds the switch on
    $display("bench: test_mode in standby");
    ready_checks = 0;
    sw_expect = 2;
    test_mode = 1;
    wait_cycles(3);
    sw_expect = 1;
    wait_cycles(100);
    sw_expect = 2;
    test_mode = 0;
    wait_cycles(3);
    sw_expect = 0;
    wait_cycles(100);
    ready_checks = 1;
    wake("wake with a new key");
    $display("bench: budget keys of the new hash key across the ports");
    budget_exact = 1;
    reg_write(12'h024, 32'd2);
    budget_port_handover(2);
    budget_exact = 0;
    budget_epoch_end("new key handover");
    reg_write(12'h024, 32'd65535);
    budget_key_pairs("new key", 2);
    for (int p = 0; p < 4; p++) collision_probe(p);
    for (int p = 0; p < 4; p++) random_traffic(p, 200, 16);
    drain();

    // every key bit inverted from its reset value
    standby("standby for the inverted key");
    reg_write(12'h030, ~32'h6d5a_56da);
    reg_write(12'h034, ~32'h255b_0ec2);
    reg_write(12'h038, ~32'h4167_253d);
    wake("wake with the inverted key");
    budget_key_pairs("inverted key", 2);
    for (int p = 0; p < 4; p++) collision_probe(p);
    for (int p = 0; p < 4; p++) random_traffic(p, 200, 16);
    drain();

  endtask

  task automatic power_faults();
    longint restored;
    longint left_wake;
    int state;

    // pwr_good falls during the settle count
    standby("standby before a settle fault");
    reg_write(12'h028, 32'd400);
    sw_expect = 2;
    reg_write(12'h004, 32'd0);
    while (pwr_good !== 1'b1) @(posedge clk);
    wait_cycles(150);
    $display("bench: pwr_good low for 20 cycles during settle");
    pwr_force = 1;
    wait_cycles(20);
    pwr_force = 0;
    @(posedge clk);
    restored = cycle;
    state = StateWake;
    while (state == StateWake && cycle - restored < 3000) begin
      sequencer_state(state);
    end
    left_wake = cycle;
    if (left_wake - restored < 400) begin
      fail($sformatf("sequencer left WAKE %0d cycles after pwr_good returned, settle is 400", left_wake - restored));
    end
    wait_state(StateOn, 5000, "after the settle fault");
    sw_expect = 1;
    reg_expect(12'h00C, 32'h7, 32'h0);
    for (int p = 0; p < 4; p++) random_traffic(p, 100, 16);
    drain();

    // pwr_good never rises: the wake times out
    standby("standby before a wake time-out");
    reg_write(12'h02C, 32'd600);
    pwr_force = 1;
    sw_expect = 2;
    irq_expect = 2;
    reg_write(12'h004, 32'd0);
    $display("bench: wake with pwr_good held low");
    wait_cycles(900);
    sw_expect = 0;
    irq_expect = 1;
    reg_expect(12'h00C, 32'h7, 32'h2);
    reg_expect(12'h008, 32'h7, StateOff);
    wait_cycles(600);
    reg_expect(12'h008, 32'h7, StateOff);
    pwr_force = 0;
    reg_write(12'h02C, 32'd120000);
    sw_expect = 2;
    irq_expect = 2;
    reg_write(12'h00C, 32'h2);
    wait_cycles(10);
    irq_expect = 0;
    wait_state(StateOn, 40000, "after the wake time-out");
    sw_expect = 1;

    // a final burst after all of it
    for (int p = 0; p < 4; p++) random_traffic(p, 200, 16);
    drain();
  endtask

  // --------------------------------------------------------------------
  // test: mbist

  // a BIST is seen to start (busy, or done cleared) and then to end
  task automatic mbist_wait_status(input string label, output logic [7:0] status);
    longint start;
    bit started;
    start = cycle;
    started = 0;
    tap_mbist_status(status);
    while (!started || !status[0] || status[2]) begin
      if (status[2] || !status[0]) started = 1;
      if (cycle - start > 200000) begin
        fail($sformatf("%s: memory BIST not done, MBIST_STATUS %08b", label, status));
        return;
      end
      tap_mbist_status(status);
    end
    $display("bench: %s MBIST_STATUS %08b at cycle %0d", label, status, cycle);
  endtask

  task automatic mbist_wait_done(input string label);
    logic [7:0] status;
    mbist_wait_status(label, status);
    if (status[1] || status[7:3] != 0) begin
      fail($sformatf("%s: MBIST_STATUS %08b reports a failure", label, status));
    end
  endtask

  task automatic test_mbist();
    logic [31:0] data;
    int state;

    tap_reset();
    tap_idcode("after power-up");
    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 8 && code != 9) tap_bypass(4'(code));
    end
    tap_idcode("after BYPASS");
    tap_register_lengths("after power-up");
    reg_write(12'h028, 32'd300);

    // BIST requested during the flood
    $display("bench: MBIST_RUN during the flood");
    for (int p = 0; p < 4; p++) flood(p, 6000, 32'hC0A8_6000 + 32'(p));
    wait_cycles(500);
    tap_mbist_run();
    wait_state(StateBist, 40000, "BIST during the flood");
    model.clear_contexts();
    model.clear_budgets();
    budget_epoch_end_quiet();
    $display("bench: BIST running at cycle %0d", cycle);

    // a second request while it runs is ignored
    tap_mbist_run();
    mbist_wait_done("flood");
    tap_register_lengths("after BIST");
    reg_expect(12'h008, 32'h0000_0700, 32'h0000_0200);
    wait_state(StateOn, 40000, "after BIST");
    wait_sent();
    drain();
    for (int p = 0; p < 4; p++) random_traffic(p, 200, 16);
    drain();

    // a third request runs again
    $display("bench: MBIST_RUN again in traffic");
    for (int p = 0; p < 4; p++) flood(p, 2000, 32'hC0A8_6100 + 32'(p));
    wait_cycles(300);
    tap_mbist_run();
    wait_state(StateBist, 40000, "second BIST in traffic");
    model.clear_contexts();
    model.clear_budgets();
    budget_epoch_end_quiet();
    mbist_wait_done("second BIST");
    wait_state(StateOn, 40000, "after the second BIST");
    wait_sent();
    drain();

    // trst_n resets the TAP alone: no BIST starts and traffic goes on
    $display("bench: trst_n in traffic after a BIST");
    background_traffic();
    wait_cycles(200);
    @(negedge tck);
    trst_n = 0;
    #45.0;
    trst_n = 1;
    tap_reset();
    begin
      longint start;
      logic [31:0] status;
      start = cycle;
      while (cycle - start < 3000) begin
        reg_read(12'h008, status);
        if (status[2:0] != StateOn || status[8]) begin
          fail($sformatf("trst_n started a BIST: STATUS %08h", status));
          break;
        end
      end

      // follow a BIST that should not have run, so that later checks stay meaningful
      if (status[2:0] != StateOn) begin
        wait_state(StateBist, 40000, "BIST after trst_n");
        model.clear_contexts();
        model.clear_budgets();
        budget_epoch_end_quiet();
        wait_state(StateOn, 40000, "after the BIST that trst_n started");
      end
    end
    stop_background();
    drain();

    // BIST in standby wakes the engines and returns to OFF; trst_n leaves it running
    standby("standby before BIST");
    $display("bench: MBIST_RUN in standby");
    sw_expect = 2;
    tap_mbist_run();
    wait_cycles(300);
    @(negedge tck);
    trst_n = 0;
    #45.0;
    trst_n = 1;
    tap_reset();
    mbist_wait_done("standby");
    wait_state(StateOff, 40000, "after BIST in standby");
    wait_cycles(4);
    sw_expect = 0;
    wake("wake after BIST");
    for (int p = 0; p < 4; p++) random_traffic(p, 200, 16);
    drain();
    tap_idcode("at the end");

    // rst_n resets the BIST controllers
    check_counters("before rst_n");
    $display("bench: rst_n after BIST");
    assert_rst_n();
    wait_cycles(10);
    #0.6;
    rst_n = 1;
    wait_cycles(20);
    begin
      logic [7:0] status;
      tap_mbist_status(status);
      if (status !== 8'h00) fail($sformatf("MBIST_STATUS %08b after rst_n", status));
    end
    wait_ports_ready("after rst_n");

    // rst_n in the middle of the March ends the BIST, and the block then
    // powers up as after any rst_n: the rail (30 cycles in this bench),
    // SETTLE, the table clear and a margin for the synchronizers
    $display("bench: rst_n while a BIST runs");
    tap_mbist_run();
    wait_state(StateBist, 40000, "BIST before rst_n");
    wait_cycles(1500);
    assert_rst_n();
    wait_cycles(10);
    #0.6;
    rst_n = 1;
    wait_ports_ready("after rst_n in a BIST", cfg_settle + 30 + 512 + 100);
    begin
      logic [7:0] status;
      tap_mbist_status(status);
      if (status !== 8'h00) fail($sformatf("MBIST_STATUS %08b after rst_n in a BIST", status));
    end
    for (int p = 0; p < 4; p++) random_traffic(p, 100, 16);
    drain();
  endtask

  // --------------------------------------------------------------------
  // test: memory_faults

  // first fragments of new datagrams, kept to be sent again after a BIST
  descriptor_t kept_first [4][$];

  task automatic open_datagrams(input int count);
    descriptor_t who;
    for (int p = 0; p < 4; p++) begin
      kept_first[p].delete();
      for (int i = 0; i < count; i++) begin
        who = fresh_identity(fresh_destination());
        kept_first[p].push_back(who);
        send(p, fragment(who, 0, 64, 1));
      end
    end
    drain();
  endtask

  // The same first fragments overlap if the table kept them, and are
  // forwarded if it was cleared. The last fragments then complete them.
  task automatic reopen_datagrams();
    for (int p = 0; p < 4; p++) begin
      foreach (kept_first[p][i]) send(p, fragment(kept_first[p][i], 0, 64, 1));
      foreach (kept_first[p][i]) send(p, fragment(kept_first[p][i], 8, 40, 0));
    end
    drain();
  endtask

  // every port spends the budget of its own key, so the answers are exact
  task automatic spend_budgets(input logic [31:0] destinations [4]);
    for (int p = 0; p < 4; p++) whole_datagrams(p, cfg_limit, destinations[p]);
    drain();
  endtask

  // Hold tck low in Run-Test/Idle, with TMS high for Select-DR
  task automatic tap_hold_in_idle();
    @(negedge tck);
    tms <= 1;
    tdi <= 0;
    tck_hold = 1;
  endtask

  // Release tck for a rising edge now, at which the first stage of the
  // status synchronizer samples. Select-DR and Capture-DR follow, so the
  // third edge captures that sample, which is then shifted out.
  task automatic tap_capture_now(input string label, output logic [7:0] status);
    realtime released;
    bit bit_out;
    released = $realtime;
    tck_hold = 0;
    @(posedge tck);
    if ($realtime - released > 0.001) begin
      fail($sformatf("%s: tck rose %0.3f ns after its release", label, $realtime - released));
    end
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 8; i++) begin
      tap_step(i == 7, 0, bit_out);
      status[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  // A capture that shows done must show the whole result of its test
  function automatic void check_done_capture(input string label, input logic [7:0] status,
                                             input logic [7:0] expected);
    if (status[0] === 1'b1 && {status[7:3], status[1]} !== {expected[7:3], expected[1]}) begin
      fail($sformatf("%s: MBIST_STATUS %08b shows done before the result %08b", label, status, expected));
    end
  endfunction

  // Capture MBIST_STATUS 0.1 ns after done reaches the synchronizer, which
  // is the earliest sample that can show it, then read it until busy clears
  task automatic status_at_done(input string label, input logic [7:0] expected, output logic [7:0] status);
    logic [3:0] captured;
    longint start;

`ifdef FRG_STATUS_SKEW
    tap_shift_ir(4'b1001, captured);
    tap_hold_in_idle();
    wait (status_arrived[0] === 1'b0);
    wait (status_arrived[0] === 1'b1);
    #0.1;
    tap_capture_now(label, status);
    $display("bench: %s MBIST_STATUS %08b at the first sample of done", label, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: the capture after done arrived reads %08b", label, status));
    end
    check_done_capture(label, status, expected);

    start = cycle;
    while (status[2] !== 1'b0) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: MBIST_STATUS still busy, %08b", label, status));
        return;
      end
      tap_mbist_status(status);
      check_done_capture(label, status, expected);
    end
    $display("bench: %s MBIST_STATUS %08b at cycle %0d", label, status, cycle);
`else
    mbist_wait_status(label, status);
    check_done_capture(label, status, expected);
`endif
  endtask

  task automatic set_fault(input int engine, input int word, input int bank);
    fault_engine = engine;
    fault_word = word;
    fault_bank = bank;
    -> fault_change;
  endtask

  // Stick one SRAM bit while a BIST runs with every port idle, and require
  // exactly the failure bits given. The block clears its tables and banks
  // after the test, whatever its result.
  task automatic faulty_bist(input string label, input int engine, input int word, input int bank,
                             input logic [7:0] expected);
    logic [7:0] status;
    set_fault(engine, word, bank);
    $display("bench: MBIST_RUN with %s", label);
    tap_mbist_run();
    wait_state(StateBist, 40000, label);
    model.clear_contexts();
    model.clear_budgets();
    budget_epoch_end_quiet();
    status_at_done(label, expected, status);
    set_fault(-1, -1, -1);
    if (status !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %08b, expected %08b", label, status, expected));
    end
    reg_expect(12'h008, 32'h0000_0700, {21'd0, expected[1], 10'h200});
    wait_state(StateOn, 40000, label);
  endtask

  // Run a BIST from standby after a failing one, so that the wake leaves
  // time to select MBIST_STATUS before the start. The capture 0.1 ns after
  // the start's clear of fail reaches the synchronizer must not show the
  // last test's done.
  task automatic faulty_bist_in_standby(input string label, input int engine, input int word, input int bank,
                                        input logic [7:0] previous, input logic [7:0] expected);
    logic [3:0] captured;
    logic [7:0] status;
    standby(label);
    set_fault(engine, word, bank);
    $display("bench: MBIST_RUN in standby with %s", label);
    sw_expect = 2;
    tap_mbist_run();
`ifdef FRG_STATUS_SKEW
    tap_shift_ir(4'b1001, captured);
    if ({status_arrived[7:3], status_arrived[1:0]} !== {previous[7:3], previous[1:0]}) begin
      fail($sformatf("%s: MBIST_STATUS reached %08b before the start could be captured", label, status_arrived));
    end
    tap_hold_in_idle();
    wait (status_arrived[1] === 1'b0);
    #0.1;
    tap_capture_now(label, status);
    $display("bench: %s MBIST_STATUS %08b at the first sample of the cleared fail", label, status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s: the capture after the clear arrived reads %08b", label, status));
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: MBIST_STATUS %08b shows the last test's done beside its cleared bits", label, status));
    end
`endif

    status_at_done(label, expected, status);
    set_fault(-1, -1, -1);
    if (status !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %08b, expected %08b", label, status, expected));
    end
    reg_expect(12'h008, 32'h0000_0700, {21'd0, expected[1], 10'h200});
    wait_state(StateOff, 40000, label);
    wait_cycles(4);
    sw_expect = 0;
    wake(label);
  endtask

  task automatic test_memory_faults();
    logic [31:0] destinations [4];
    if (fault_sites != 20) begin
      fail($sformatf("%0d memory fault sites, expected 20: the bench needs FRG_MEMORY_FAULTS", fault_sites));
      return;
    end
`ifdef FRG_STATUS_SKEW
    if (skew_sites != 1) begin
      fail($sformatf("%0d status skew sites, expected 1", skew_sites));
      return;
    end
`endif
    tap_reset();
    reg_write(12'h024, 32'd3);
    budget_exact = 1;
    for (int p = 0; p < 4; p++) destinations[p] = fresh_destination();

    // data-out bit 21 of context SRAM 1 of engine 2 stuck at 0
    open_datagrams(24);
    spend_budgets(destinations);
    faulty_bist("a context SRAM fault", 2, 1, -1, 8'b0010_0011);
    reopen_datagrams();
    spend_budgets(destinations);

    // port A read bit 6 of budget bank 1 stuck at 1
    open_datagrams(24);
    faulty_bist("a budget bank fault", -1, -1, 1, 8'b1000_0011);
    reopen_datagrams();
    spend_budgets(destinations);

    // the context SRAM fault again, from standby, to capture the start
    faulty_bist_in_standby("the context SRAM fault again", 2, 1, -1, 8'b1000_0011, 8'b0010_0011);

    // the next BIST clears the failure
    open_datagrams(24);
    faulty_bist("no fault", -1, -1, -1, 8'b0000_0001);
    reopen_datagrams();
    spend_budgets(destinations);
    budget_exact = 0;
    reg_write(12'h024, 32'd65535);
    for (int p = 0; p < 4; p++) random_traffic(p, 100, 16);
    drain();
  endtask

  // --------------------------------------------------------------------
  // test: registers

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] first;
    logic [31:0] second;
    longint handshake_cycle;
    longint response_cycle;
    longint lower;
    longint upper;

    // reset values
    $display("bench: reset values");
    reg_expect(12'h000, 32'hFFFF_FFFF, 32'h4652_4701);
    reg_expect(12'h004, 32'hFFFF_FFFF, 32'h0);
    reg_expect(12'h008, 32'h0000_0717, 32'h0000_0013);
    reg_expect(12'h00C, 32'h0000_0007, 32'h0);
    reg_expect(12'h010, 32'h0000_0007, 32'h0);
    reg_expect(12'h014, 32'h00FF_FFFF, 32'd120000);
    reg_expect(12'h018, 32'h0000_FFFF, 32'd1000);
    reg_expect(12'h01C, 32'h0000_FFFF, 32'd64);
    reg_expect(12'h020, 32'h0000_FFFF, 32'd1000);
    reg_expect(12'h024, 32'h0000_FFFF, 32'd65535);
    reg_expect(12'h028, 32'h00FF_FFFF, 32'd1200);
    reg_expect(12'h02C, 32'h00FF_FFFF, 32'd120000);
    reg_expect(12'h030, 32'hFFFF_FFFF, 32'h6d5a_56da);
    reg_expect(12'h034, 32'hFFFF_FFFF, 32'h255b_0ec2);
    reg_expect(12'h038, 32'hFFFF_FFFF, 32'h4167_253d);
    reg_expect(12'h040, 32'h0000_FFFF, 32'h0);
    check_counters("reset");

    // write and read back with every handshake order
    $display("bench: read and write every setting");
    for (int i = 0; i < 12; i++) begin
      logic [11:0] addr;
      logic [31:0] mask;
      logic [31:0] value;
      addr = (i % 6 == 0) ? 12'h018 : (i % 6 == 1) ? 12'h01C : (i % 6 == 2) ? 12'h024
           : (i % 6 == 3) ? 12'h02C : (i % 6 == 4) ? 12'h010 : 12'h020;
      mask = (addr == 12'h02C) ? 32'h00FF_FFFF : (addr == 12'h010) ? 32'h7 : 32'h0000_FFFF;
      value = $urandom & mask;
      if (addr == 12'h010) value = 0;
      if (addr == 12'h020 && value == 0) value = 1;
      axi_write_timed(addr, value, (i % 3 == 0) ? 4'h0 : 4'hF, i % 3, (i + 1) % 4, i % 2, resp);
      if (resp !== RespOkay) fail($sformatf("write %03h answered %0d", addr, resp));
      note_write(addr, value);
      axi_read_timed(addr, i % 3, data, resp);
      if (resp !== RespOkay || (data & mask) !== value) begin
        fail($sformatf("register %03h reads %08h (%0d), wrote %08h", addr, data, resp, value));
      end
    end
    reg_write(12'h018, 32'd1000);
    reg_write(12'h01C, 32'd64);
    reg_write(12'h024, 32'd65535);
    reg_write(12'h02C, 32'd120000);
    reg_write(12'h020, 32'd1000);

    // addresses outside the map and writes to read-only registers
    $display("bench: unlisted addresses");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] addr;
      addr = (i == 0) ? 12'h048 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h1A0 : (i == 3) ? 12'hFFC : 12'h002;
      axi_read_timed(addr, 0, data, resp);
      if (resp !== RespSlverr || data !== 32'h0) begin
        fail($sformatf("unlisted %03h reads %08h with response %0d", addr, data, resp));
      end
      axi_write_timed(addr, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, resp);
      if (resp !== RespSlverr) fail($sformatf("write to unlisted %03h answered %0d", addr, resp));
    end
    axi_write_timed(12'h000, 32'h0, 4'hF, 0, 0, 0, resp);
    axi_write_timed(12'h03C, 32'h0, 4'hF, 0, 0, 0, resp);
    axi_write_timed(12'h104, 32'h55, 4'hF, 0, 0, 0, resp);
    reg_expect(12'h000, 32'hFFFF_FFFF, 32'h4652_4701);
    check_settings("after unlisted writes", 12'h0);

    // time and window counters
    $display("bench: timebase");
    reg_write(12'h014, 32'd10);
    reg_write(12'h020, 32'd5);
    reg_read(12'h03C, first);
    wait_cycles(2000);
    reg_read(12'h03C, second);
    if (second - first < 195 || second - first > 205) begin
      fail($sformatf("TIME_NOW advanced %0d ticks in 2000 cycles at 10 cycles a tick", second - first));
    end
    reg_read(12'h040, first);
    wait_cycles(2000);
    reg_read(12'h040, second);
    if (16'(second - first) < 38 || 16'(second - first) > 42) begin
      fail($sformatf("WINDOW_NOW advanced %0d windows in 2000 cycles, expected 40", 16'(second - first)));
    end
    reg_write(12'h020, 32'd0);
    reg_read(12'h040, first);
    wait_cycles(2000);
    reg_read(12'h040, second);
    if (16'(second - first) < 195 || 16'(second - first) > 205) begin
      fail($sformatf("WINDOW_NOW advanced %0d windows in 2000 cycles with a window of 0", 16'(second - first)));
    end
    reg_write(12'h014, 32'd0);
    reg_read(12'h03C, first);
    wait_cycles(4000);
    reg_read(12'h03C, second);
    if (second - first < 3960 || second - first > 4040) begin
      fail($sformatf("TIME_NOW advanced %0d ticks in 4000 cycles with a divider of 0", second - first));
    end
    reg_write(12'h014, 32'd120000);
    reg_write(12'h020, 32'd1000);

  endtask

  task automatic registers_counters();
    logic [31:0] data;
    logic [1:0] resp;
    longint handshake_cycle;
    longint response_cycle;
    longint lower;
    longint upper;

    // counters against the model, all codes on all ports
    $display("bench: drop counters");
    for (int p = 0; p < 4; p++) random_traffic(p, 400, 12);
    drain();
    check_counters("after traffic");
    reg_write(12'h044, 32'hFFFF_FFFE);
    check_counters("after a write of COUNTER_CLEAR without bit 0");
    reg_write(12'h044, 32'h1);
    for (int p = 0; p < 4; p++) for (int c = 0; c < 10; c++) obs_count[p][c] = 0;
    check_counters("after a clear");

    // a clear during the flood: the counters hold what came after it
    $display("bench: counter clear during the flood");
    for (int p = 0; p < 4; p++) random_traffic(p, 600, 12);
    wait_cycles(300);
    log_cycle.delete();
    log_port.delete();
    log_code.delete();
    log_on = 1;
    axi_write_timed(12'h044, 32'h1, 4'hF, 0, 0, 0, resp);
    handshake_cycle = aw_handshake_cycle;
    response_cycle = b_handshake_cycle;
    drain();
    log_on = 0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 10; c++) begin
        lower = 0;
        upper = 0;
        for (int i = 0; i < log_cycle.size(); i++) begin
          if (log_port[i] == p && log_code[i] == c) begin
            if (log_cycle[i] > response_cycle + 8) lower++;
            if (log_cycle[i] >= handshake_cycle) upper++;
          end
        end
        reg_read(12'h100 + 12'(4 * (10 * p + c)), data);
        if (longint'(data) < lower || longint'(data) > upper) begin
          fail($sformatf("COUNT_%0d_%0d reads %0d after a clear in traffic, expected %0d to %0d", p, c, data, lower, upper));
        end
        obs_count[p][c] = longint'(data);
      end
    end

    // irq follows ERROR and IRQ_ENABLE
    $display("bench: interrupt");
    reg_write(12'h030, 32'h0, RespSlverr);
    reg_expect(12'h00C, 32'h7, 32'h4);
    irq_expect = 0;
    wait_cycles(20);
    irq_expect = 2;
    reg_write(12'h010, 32'h4);
    wait_cycles(20);
    irq_expect = 1;
    wait_cycles(20);
    irq_expect = 2;
    reg_write(12'h010, 32'h3);
    wait_cycles(20);
    irq_expect = 0;
    reg_write(12'h00C, 32'h4);
    reg_expect(12'h00C, 32'h7, 32'h0);
    reg_write(12'h010, 32'h0);
  endtask

  // --------------------------------------------------------------------
  // test: random

  task automatic test_random();
    logic [31:0] hot;
    logic [31:0] cold;
    bit short_timeout;

    // one budget window for the whole run: 65,535 ticks of 4 cycles
    reg_write(12'h020, 32'd65535);
    reg_write(12'h014, 32'd4);
    reg_write(12'h024, 32'(40 + $urandom_range(40)));
    for (int r = 0; r < 6; r++) begin
      $display("bench: random round %0d", r);
      short_timeout = $urandom_range(1);
      if (short_timeout) begin
        wait_cycles(4 * 1000);
        reg_write(12'h018, 32'(500 + $urandom_range(200)));
      end else begin
        reg_write(12'h018, 32'd65535);
      end
      reg_write(12'h01C, 32'(8 * $urandom_range(12)));
      hot = fresh_destination();
      cold = fresh_destination();
      for (int p = 0; p < 4; p++) begin
        tx_gap[p] = $urandom_range(2) == 0 ? 0 : $urandom_range(3);
        random_traffic(p, 250, 8 + $urandom_range(24), hot, cold);
      end
      drain();
      for (int p = 0; p < 4; p++) tx_gap[p] = 0;
      if (short_timeout) begin
        wait_cycles(4 * 1000);
      end
    end
    budget_epoch_end("random");
  endtask

  // --------------------------------------------------------------------
  // phases

  // Each phase runs in a process of its own and waits for its turn; one
  // process holding every test made a single function too large to compile
  // in reasonable time.
  localparam int PhaseWorkload = 1;
  localparam int PhaseLatency = 2;
  localparam int PhaseRulesMatrix = 3;
  localparam int PhaseRulesBackToBack = 4;
  localparam int PhaseRulesTinyFlood = 5;
  localparam int PhaseRulesWrap = 6;
  localparam int PhaseBudgetRates = 7;
  localparam int PhaseBudgetLimits = 8;
  localparam int PhaseBudgetWindows = 9;
  localparam int PhaseResets = 10;
  localparam int PhaseResetsBus = 11;
  localparam int PhasePowerKey = 12;
  localparam int PhasePowerStandby = 13;
  localparam int PhasePowerFaults = 14;
  localparam int PhaseMbist = 15;
  localparam int PhaseRegisters = 16;
  localparam int PhaseRegistersCounters = 17;
  localparam int PhaseRandom = 18;
  localparam int PhaseResetsOpening = 19;
  localparam int PhaseRulesStale = 20;
  localparam int PhaseBudgetExact = 21;
  localparam int PhaseRulesRangeSlots = 22;
  localparam int PhaseBudgetJoin = 23;
  localparam int PhaseBudgetKeyPairs = 24;
  localparam int PhaseMemoryFaults = 25;
  localparam int PhaseBudgetRotation = 26;

  int phase;

  task automatic run_phase(input int id);
    phase = id;
    while (phase != 0) @(posedge clk);
  endtask

  initial begin
    while (phase != PhaseWorkload) @(posedge clk);
    test_workload();
    phase = 0;
  end

  initial begin
    while (phase != PhaseLatency) @(posedge clk);
    test_latency();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesMatrix) @(posedge clk);
    rules_matrix();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesBackToBack) @(posedge clk);
    rules_back_to_back();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesTinyFlood) @(posedge clk);
    rules_tiny_flood();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesWrap) @(posedge clk);
    rules_wrap();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetRates) @(posedge clk);
    budget_rates();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetRotation) @(posedge clk);
    budget_key_rotation();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetLimits) @(posedge clk);
    budget_limits();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetWindows) @(posedge clk);
    budget_windows();
    phase = 0;
  end

  initial begin
    while (phase != PhaseResets) @(posedge clk);
    test_resets();
    phase = 0;
  end

  initial begin
    while (phase != PhaseResetsBus) @(posedge clk);
    resets_bus_and_tap();
    phase = 0;
  end

  initial begin
    while (phase != PhaseResetsOpening) @(posedge clk);
    resets_bus_opening();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesStale) @(posedge clk);
    rules_stale_boundary();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetExact) @(posedge clk);
    budget_exact_answers();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRulesRangeSlots) @(posedge clk);
    rules_range_slots();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetJoin) @(posedge clk);
    budget_join_at_grant();
    phase = 0;
  end

  initial begin
    while (phase != PhaseBudgetKeyPairs) @(posedge clk);
    budget_key_pairs_phase();
    phase = 0;
  end

  initial begin
    while (phase != PhasePowerKey) @(posedge clk);
    power_key_and_loss();
    phase = 0;
  end

  initial begin
    while (phase != PhasePowerStandby) @(posedge clk);
    power_standby();
    phase = 0;
  end

  initial begin
    while (phase != PhasePowerFaults) @(posedge clk);
    power_faults();
    phase = 0;
  end

  initial begin
    while (phase != PhaseMbist) @(posedge clk);
    test_mbist();
    phase = 0;
  end

  initial begin
    while (phase != PhaseMemoryFaults) @(posedge clk);
    test_memory_faults();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRegisters) @(posedge clk);
    test_registers();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRegistersCounters) @(posedge clk);
    registers_counters();
    phase = 0;
  end

  initial begin
    while (phase != PhaseRandom) @(posedge clk);
    test_random();
    phase = 0;
  end

  // --------------------------------------------------------------------
  // main sequence

  initial begin
    rst_n = 1;
    aresetn = 1;
    trst_n = 1;
    model = new();
    phase = 0;
    cycle = 0;
    errors = 0;
    checks_on = 0;
    rst_low_cycles = 0;
    rst_high_cycles = 0;
    rst_low_aclk_edges = 0;
    aresetn_high_cycles = 0;
    tick_phase = 0;
    tick_now = 0;
    switch_on_cycles = 0;
    rail_up = 0;
    pwr_force = 0;
    pwr_good = 0;
    pwr_good_fell = 0;
    pwr_good_last_low = 0;
    sw_expect = 2;
    irq_expect = 0;
    ready_checks = 1;
    ident_seq = 0;
    loss_window = 0;
    loss_window_end = 0;
    latency_max = 0;
    latency_min = 1000;
    measure_on = 0;
    fit_key = -1;
    fit_port = -1;
    log_on = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    ar_handshakes = 0;
    b_handshakes = 0;
    r_handshakes = 0;
    aw_handshake_cycle = 0;
    b_handshake_cycle = 0;
    background_on = 0;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 0;
      desc_data[p] = '0;
      tx_gap[p] = 0;
      gap_count[p] = 0;
      next_handle[p] = 0;
      accepted[p] = 0;
      answered[p] = 0;
    end
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 1;
    scan_in = '0;
    reset_state();

    // Drop every reset 1 ns after time 0, before the first clock edge. A
    // netlist that starts from random state sees no falling edge if a reset
    // pin starts low, and its asynchronous resets would then act only at the
    // first clock edge.
    // test_mode stays high until 1 ns later. It takes every reset straight
    // from rst_n, so that the falling edge also reaches registers whose reset
    // comes through a synchronizer or the sequencer, such as the engines'
    // rst_n, which a random start can leave low with no edge at all.
    #1.0;
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    #1.0;
    test_mode = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watchdog_cycles = 400000;
    $display("bench: test %s seed %0d", test_name, seed);

    // judge outputs only once reset has acted
    wait_cycles(3);
    checks_on = 1;
    apply_reset();
    wait_ports_ready("power-up");
    sw_expect = 1;

    case (test_name)
      "workload": run_phase(PhaseWorkload);
      "latency": run_phase(PhaseLatency);
      "rules": begin
        run_phase(PhaseRulesStale);
        run_phase(PhaseRulesMatrix);
        run_phase(PhaseRulesBackToBack);
        run_phase(PhaseRulesTinyFlood);
        run_phase(PhaseRulesRangeSlots);
        run_phase(PhaseRulesWrap);
      end
      "budget": begin
        run_phase(PhaseBudgetRates);
        run_phase(PhaseBudgetRotation);
        run_phase(PhaseBudgetLimits);
        run_phase(PhaseBudgetWindows);
        run_phase(PhaseBudgetExact);
        run_phase(PhaseBudgetJoin);
        run_phase(PhaseBudgetKeyPairs);
      end
      "resets": begin
        run_phase(PhaseResets);
        run_phase(PhaseResetsBus);
        run_phase(PhaseResetsOpening);
      end
      "power": begin
        run_phase(PhasePowerKey);
        run_phase(PhasePowerStandby);
        run_phase(PhasePowerFaults);
      end
      "mbist": run_phase(PhaseMbist);
      "memory_faults": run_phase(PhaseMemoryFaults);
      "registers": begin
        run_phase(PhaseRegisters);
        run_phase(PhaseRegistersCounters);
      end
      "random": run_phase(PhaseRandom);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    check_counters(test_name);
    finish_bench();
  end

endmodule

`ifdef FRG_MEMORY_FAULTS

// Memory fault injectors. They are bound to the SRAM models, not reached
// by path, so that they also find the macros in a flattened netlist.

package frg_tb_fault_pkg;

  // the number that follows a name in an instance path, or -1
  function automatic int number_after(input string path, input string name);
    int value;
    int at;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] >= "0" && path[i + name.len()] <= "9") begin
        value = 0;
        at = i + name.len();
        while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
          value = 10 * value + int'(path[at] - "0");
          at++;
        end
        return value;
      end
    end
    return -1;
  endfunction

endpackage

// stuck-at-0 data-out bit of a context SRAM
module frg_tb_context_fault;
  import frg_tb_fault_pkg::*;

  int engine;
  int word;

  initial begin
    engine = number_after($sformatf("%m"), "u_engine");
    word = number_after($sformatf("%m"), "g_word[");
    frg_tb.fault_sites++;
  end

  always @(frg_tb.fault_change) begin
    if (engine >= 0 && engine == frg_tb.fault_engine && word == frg_tb.fault_word) begin
      force i_SRAM_1P_behavioral_bm_bist.dr_r[21] = 1'b0;
    end else begin
      release i_SRAM_1P_behavioral_bm_bist.dr_r[21];
    end
  end

endmodule

// stuck-at-1 read bit of a budget bank
module frg_tb_bank_fault;
  import frg_tb_fault_pkg::*;

  int bank;

  initial begin
    bank = number_after($sformatf("%m"), "g_bank[");
    frg_tb.fault_sites++;
  end

  always @(frg_tb.fault_change) begin
    if (bank >= 0 && bank == frg_tb.fault_bank) begin
      force i_SRAM_2P_behavioral_bm_bist.dr_a_r[6] = 1'b1;
    end else begin
      release i_SRAM_2P_behavioral_bm_bist.dr_a_r[6];
    end
  end

endmodule

`ifdef FRG_STATUS_SKEW
// Arrival skew at the first stage of the MBIST_STATUS synchronizer. Done
// arrives at once when it rises and 8.604 ns late when it falls, and the
// fail, engine and bank bits the other way round, which is the worst order
// that the 8.333 ns bound on the clk to tck paths and the top's clk skew of
// 0.271 ns allow. Busy arrives at once.
module frg_tb_status_skew (
  input logic [7:0] word
);

  localparam real MaxArrival = 8.604;
  localparam logic [7:0] LateRise = 8'b1111_1010;
  localparam logic [7:0] LateFall = 8'b0000_0001;

  logic [7:0] arrived;

  initial begin
    frg_tb.skew_sites++;
  end

  // Take the value at the end of the delay, so that a bit that changes
  // again meanwhile still arrives right
  for (genvar b = 0; b < 8; b++) begin : g_bit
    always @(word[b]) begin
      if (LateRise[b] && word[b] === 1'b1 || LateFall[b] && word[b] === 1'b0) begin
        #(MaxArrival);
      end
      arrived[b] = word[b];
    end
  end

  always @(arrived) begin
    force u_status_sync.d = arrived;
    frg_tb.status_arrived = arrived;
  end

endmodule
`endif

bind RM_IHPSG13_1P_512x64_c2_bm_bist frg_tb_context_fault u_fault ();
bind RM_IHPSG13_2P_512x32_c2_bm_bist frg_tb_bank_fault u_fault ();
`ifdef FRG_STATUS_SKEW
bind frg_top frg_tb_status_skew u_status_skew (.word(bist_status));
`endif

`endif
