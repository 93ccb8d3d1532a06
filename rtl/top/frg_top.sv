// Chugach-FRG top level

module frg_top
  import frg_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          desc0_valid,
  input  logic          desc1_valid,
  input  logic          desc2_valid,
  input  logic          desc3_valid,
  output logic          desc0_ready,
  output logic          desc1_ready,
  output logic          desc2_ready,
  output logic          desc3_ready,
  input  logic [135:0]  desc0_data,
  input  logic [135:0]  desc1_data,
  input  logic [135:0]  desc2_data,
  input  logic [135:0]  desc3_data,
  output logic          vrd0_valid,
  output logic          vrd1_valid,
  output logic          vrd2_valid,
  output logic          vrd3_valid,
  output logic [3:0]    vrd0_code,
  output logic [3:0]    vrd1_code,
  output logic [3:0]    vrd2_code,
  output logic [3:0]    vrd3_code,
  output logic [17:0]   vrd0_handle,
  output logic [17:0]   vrd1_handle,
  output logic [17:0]   vrd2_handle,
  output logic [17:0]   vrd3_handle,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,
  input  logic          pwr_good,
  output logic          pwr_sw_en,
  output logic          irq
);

  localparam int Ports = 4;
  localparam int ClampWidth = 44;
  localparam int HandlePointerWidth = 4;

  // Resets and synchronizers
  logic clk_rst_n;
  logic aclk_rst_n;
  logic tck_rst_n;
  logic power_good;

  frg_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(clk_rst_n)
  );

  frg_reset_sync u_aclk_reset (
    .clk(aclk),
    .rst_n(aresetn),
    .test_mode(test_mode),
    .rst_n_sync(aclk_rst_n)
  );

  // Assert the AXI4-Lite slave's own reset at an aclk edge, so that all its
  // registers take it at the same edge
  logic slave_rst_n;

  frg_sync u_slave_reset_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(aclk_rst_n),
    .q(slave_rst_n)
  );

  frg_reset_sync u_tck_reset (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n_sync(tck_rst_n)
  );

  frg_sync u_power_good_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(pwr_good),
    .q(power_good)
  );

  // Port pins as arrays
  logic [Ports-1:0]        desc_valid;
  logic [Ports-1:0][135:0] desc_data;
  logic [Ports-1:0]        desc_ready;
  logic [Ports-1:0]        vrd_valid;
  logic [Ports-1:0][3:0]   vrd_code;
  logic [Ports-1:0][17:0]  vrd_handle;

  assign desc_valid[0] = desc0_valid;
  assign desc_data[0] = desc0_data;
  assign desc_valid[1] = desc1_valid;
  assign desc_data[1] = desc1_data;
  assign desc_valid[2] = desc2_valid;
  assign desc_data[2] = desc2_data;
  assign desc_valid[3] = desc3_valid;
  assign desc_data[3] = desc3_data;

  assign desc0_ready = desc_ready[0];
  assign vrd0_valid = vrd_valid[0];
  assign vrd0_code = vrd_code[0];
  assign vrd0_handle = vrd_handle[0];
  assign desc1_ready = desc_ready[1];
  assign vrd1_valid = vrd_valid[1];
  assign vrd1_code = vrd_code[1];
  assign vrd1_handle = vrd_handle[1];
  assign desc2_ready = desc_ready[2];
  assign vrd2_valid = vrd_valid[2];
  assign vrd2_code = vrd_code[2];
  assign vrd2_handle = vrd_handle[2];
  assign desc3_ready = desc_ready[3];
  assign vrd3_valid = vrd_valid[3];
  assign vrd3_code = vrd_code[3];
  assign vrd3_handle = vrd_handle[3];

  // Engine outputs before and after the clamps
  logic [Ports-1:0]                     raw_desc_ready;
  logic [Ports-1:0]                     raw_vrd_valid;
  logic [Ports-1:0][3:0]                raw_vrd_code;
  logic [Ports-1:0][17:0]               raw_vrd_handle;
  logic [Ports-1:0]                     raw_req_valid;
  logic [Ports-1:0][BudgetKeyWidth-1:0] raw_req_key;
  logic [Ports-1:0]                     raw_idle;
  logic [Ports-1:0]                     raw_ready;
  logic [Ports-1:0]                     raw_bist_done;
  logic [Ports-1:0]                     raw_bist_fail;
  logic [Ports-1:0][3:0]                engine_scan_out;
  logic [Ports-1:0][3:0]                scan_out_clamped;

  logic [Ports-1:0]                     engine_desc_ready;
  logic [Ports-1:0]                     engine_vrd_valid;
  logic [Ports-1:0][3:0]                engine_vrd_code;
  logic [Ports-1:0][17:0]               engine_vrd_handle;
  logic [Ports-1:0]                     engine_req_valid;
  logic [Ports-1:0][BudgetKeyWidth-1:0] engine_req_key;
  logic [Ports-1:0]                     engine_idle;
  logic [Ports-1:0]                     engine_ready;
  logic [Ports-1:0]                     engine_bist_done;
  logic [Ports-1:0]                     engine_bist_fail;

  logic [Ports-1:0] engine_desc_valid;
  logic [Ports-1:0] budget_credit;
  logic [Ports-1:0] budget_rsp_valid;
  logic [Ports-1:0] budget_rsp_over;
  logic             engine_bist_start;

  // Configuration and status
  logic [HashKeyWidth-1:0] hash_key;
  logic [15:0]             min_first;
  logic [15:0]             context_timeout;
  logic [31:0]             time_now;
  logic [15:0]             window_now;
  logic                    window_step;
  logic [23:0]             tick_divider;
  logic [15:0]             window_length;
  logic [15:0]             budget_limit;
  logic [23:0]             settle;
  logic [23:0]             wake_timeout;
  logic                    standby;
  logic                    wake_timeout_error;
  logic                    counter_clear;
  logic                    timebase_restart;
  logic                    counter_request;
  logic [1:0]              counter_port;
  logic [3:0]              counter_code;
  logic                    counter_valid;
  logic [31:0]             counter_data;

  // Power sequencer outputs
  logic [2:0] sequencer_state;
  logic       open_next;
  logic [3:0] isolate;
  logic       sequencer_engine_rst_n;
  logic       switch_enable;
  logic       clear_start;
  logic       bist_start;
  logic       bist_active;
  logic       bist_pending;
  logic       power_lost;
  logic       set_power_lost;
  logic       set_wake_timeout;
  logic       engine_rst_n;
  logic [3:0] clamp_n;

  // Take the engine reset from the pin in test mode, so that scan controls it
  assign engine_rst_n = test_mode ? rst_n : sequencer_engine_rst_n;

  // Pass the engine outputs in test mode
  assign clamp_n = ~isolate | {4{test_mode}};

  frg_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .desc_valid(engine_desc_valid[0]),
    .desc_ready(raw_desc_ready[0]),
    .desc_data(desc_data[0]),
    .vrd_valid(raw_vrd_valid[0]),
    .vrd_code(raw_vrd_code[0]),
    .vrd_handle(raw_vrd_handle[0]),
    .bgt_req_valid(raw_req_valid[0]),
    .bgt_req_key(raw_req_key[0]),
    .bgt_credit(budget_credit[0]),
    .bgt_rsp_valid(budget_rsp_valid[0]),
    .bgt_rsp_over(budget_rsp_over[0]),
    .cfg_hash_key(hash_key),
    .cfg_min_first(min_first),
    .cfg_ctx_timeout(context_timeout),
    .time_now(time_now),
    .eng_idle(raw_idle[0]),
    .eng_ready(raw_ready[0]),
    .mbist_start(engine_bist_start),
    .mbist_done(raw_bist_done[0]),
    .mbist_fail(raw_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(engine_scan_out[0])
  );

  frg_clamp #(
    .Width(ClampWidth)
  ) u_clamp0 (
    .data_in({engine_scan_out[0], raw_desc_ready[0], raw_vrd_valid[0], raw_vrd_code[0], raw_vrd_handle[0], raw_req_valid[0],
              raw_req_key[0], raw_idle[0], raw_ready[0], raw_bist_done[0], raw_bist_fail[0]}),
    .clamp_n(clamp_n[0]),
    .data_out({scan_out_clamped[0], engine_desc_ready[0], engine_vrd_valid[0], engine_vrd_code[0], engine_vrd_handle[0], engine_req_valid[0],
               engine_req_key[0], engine_idle[0], engine_ready[0], engine_bist_done[0], engine_bist_fail[0]})
  );

  frg_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .desc_valid(engine_desc_valid[1]),
    .desc_ready(raw_desc_ready[1]),
    .desc_data(desc_data[1]),
    .vrd_valid(raw_vrd_valid[1]),
    .vrd_code(raw_vrd_code[1]),
    .vrd_handle(raw_vrd_handle[1]),
    .bgt_req_valid(raw_req_valid[1]),
    .bgt_req_key(raw_req_key[1]),
    .bgt_credit(budget_credit[1]),
    .bgt_rsp_valid(budget_rsp_valid[1]),
    .bgt_rsp_over(budget_rsp_over[1]),
    .cfg_hash_key(hash_key),
    .cfg_min_first(min_first),
    .cfg_ctx_timeout(context_timeout),
    .time_now(time_now),
    .eng_idle(raw_idle[1]),
    .eng_ready(raw_ready[1]),
    .mbist_start(engine_bist_start),
    .mbist_done(raw_bist_done[1]),
    .mbist_fail(raw_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(engine_scan_out[1])
  );

  frg_clamp #(
    .Width(ClampWidth)
  ) u_clamp1 (
    .data_in({engine_scan_out[1], raw_desc_ready[1], raw_vrd_valid[1], raw_vrd_code[1], raw_vrd_handle[1], raw_req_valid[1],
              raw_req_key[1], raw_idle[1], raw_ready[1], raw_bist_done[1], raw_bist_fail[1]}),
    .clamp_n(clamp_n[1]),
    .data_out({scan_out_clamped[1], engine_desc_ready[1], engine_vrd_valid[1], engine_vrd_code[1], engine_vrd_handle[1], engine_req_valid[1],
               engine_req_key[1], engine_idle[1], engine_ready[1], engine_bist_done[1], engine_bist_fail[1]})
  );

  frg_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .desc_valid(engine_desc_valid[2]),
    .desc_ready(raw_desc_ready[2]),
    .desc_data(desc_data[2]),
    .vrd_valid(raw_vrd_valid[2]),
    .vrd_code(raw_vrd_code[2]),
    .vrd_handle(raw_vrd_handle[2]),
    .bgt_req_valid(raw_req_valid[2]),
    .bgt_req_key(raw_req_key[2]),
    .bgt_credit(budget_credit[2]),
    .bgt_rsp_valid(budget_rsp_valid[2]),
    .bgt_rsp_over(budget_rsp_over[2]),
    .cfg_hash_key(hash_key),
    .cfg_min_first(min_first),
    .cfg_ctx_timeout(context_timeout),
    .time_now(time_now),
    .eng_idle(raw_idle[2]),
    .eng_ready(raw_ready[2]),
    .mbist_start(engine_bist_start),
    .mbist_done(raw_bist_done[2]),
    .mbist_fail(raw_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(engine_scan_out[2])
  );

  frg_clamp #(
    .Width(ClampWidth)
  ) u_clamp2 (
    .data_in({engine_scan_out[2], raw_desc_ready[2], raw_vrd_valid[2], raw_vrd_code[2], raw_vrd_handle[2], raw_req_valid[2],
              raw_req_key[2], raw_idle[2], raw_ready[2], raw_bist_done[2], raw_bist_fail[2]}),
    .clamp_n(clamp_n[2]),
    .data_out({scan_out_clamped[2], engine_desc_ready[2], engine_vrd_valid[2], engine_vrd_code[2], engine_vrd_handle[2], engine_req_valid[2],
               engine_req_key[2], engine_idle[2], engine_ready[2], engine_bist_done[2], engine_bist_fail[2]})
  );

  frg_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .desc_valid(engine_desc_valid[3]),
    .desc_ready(raw_desc_ready[3]),
    .desc_data(desc_data[3]),
    .vrd_valid(raw_vrd_valid[3]),
    .vrd_code(raw_vrd_code[3]),
    .vrd_handle(raw_vrd_handle[3]),
    .bgt_req_valid(raw_req_valid[3]),
    .bgt_req_key(raw_req_key[3]),
    .bgt_credit(budget_credit[3]),
    .bgt_rsp_valid(budget_rsp_valid[3]),
    .bgt_rsp_over(budget_rsp_over[3]),
    .cfg_hash_key(hash_key),
    .cfg_min_first(min_first),
    .cfg_ctx_timeout(context_timeout),
    .time_now(time_now),
    .eng_idle(raw_idle[3]),
    .eng_ready(raw_ready[3]),
    .mbist_start(engine_bist_start),
    .mbist_done(raw_bist_done[3]),
    .mbist_fail(raw_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(engine_scan_out[3])
  );

  frg_clamp #(
    .Width(ClampWidth)
  ) u_clamp3 (
    .data_in({engine_scan_out[3], raw_desc_ready[3], raw_vrd_valid[3], raw_vrd_code[3], raw_vrd_handle[3], raw_req_valid[3],
              raw_req_key[3], raw_idle[3], raw_ready[3], raw_bist_done[3], raw_bist_fail[3]}),
    .clamp_n(clamp_n[3]),
    .data_out({scan_out_clamped[3], engine_desc_ready[3], engine_vrd_valid[3], engine_vrd_code[3], engine_vrd_handle[3], engine_req_valid[3],
               engine_req_key[3], engine_idle[3], engine_ready[3], engine_bist_done[3], engine_bist_fail[3]})
  );

  // Descriptor and verdict paths at the west pins
  logic [Ports-1:0]       port_open;
  logic [Ports-1:0]       flush_valid;
  logic [Ports-1:0][3:0]  flush_code;
  logic [Ports-1:0][17:0] flush_handle;
  logic [Ports-1:0]       flushing;
  logic [Ports-1:0]       store_empty;
  logic [Ports-1:0]       accept;

  for (genvar p = 0; p < Ports; p++) begin : g_port
    assign engine_desc_valid[p] = desc_valid[p] && port_open[p];
    assign desc_ready[p] = engine_desc_ready[p] && port_open[p];
    assign accept[p] = desc_valid[p] && desc_ready[p];

    // Power-loss verdicts only appear while the engine is clamped to 0
    assign vrd_valid[p] = engine_vrd_valid[p] | flush_valid[p];
    assign vrd_code[p] = engine_vrd_code[p] | flush_code[p];
    assign vrd_handle[p] = engine_vrd_handle[p] | flush_handle[p];

    frg_handle_store #(
      .PointerWidth(HandlePointerWidth)
    ) u_handle_store (
      .clk(clk),
      .rst_n(clk_rst_n),
      .scan_en(scan_en),
      .open_next(open_next),
      .port_open(port_open[p]),
      .accept(accept[p]),
      .accept_handle(desc_data[p][DescHandleHi:DescHandleLo]),
      .verdict_valid(engine_vrd_valid[p]),
      .verdict_handle(engine_vrd_handle[p]),
      .power_lost(power_lost),
      .flush_valid(flush_valid[p]),
      .flush_code(flush_code[p]),
      .flush_handle(flush_handle[p]),
      .flushing(flushing[p]),
      .empty(store_empty[p])
    );
  end

  // Budget crossbar and banks
  logic             budget_clear_busy;
  logic             budget_queues_idle;
  logic             budget_banks_idle;
  logic             bist_en;
  logic             bist_read_en;
  logic             bist_write_en;
  logic [8:0]       bist_addr;
  logic [31:0]      bist_data;
  logic [3:0][31:0] bank_capture;

  frg_budget #(
    .Ports(Ports)
  ) u_budget (
    .clk(clk),
    .rst_n(clk_rst_n),
    .flush(!sequencer_engine_rst_n),
    .req_valid(engine_req_valid),
    .req_key(engine_req_key),
    .credit(budget_credit),
    .rsp_valid(budget_rsp_valid),
    .rsp_over(budget_rsp_over),
    .budget_limit(budget_limit),
    .window_now(window_now),
    .window_step(window_step),
    .clear_start(clear_start),
    .clear_busy(budget_clear_busy),
    .hold(bist_active),
    .queues_idle(budget_queues_idle),
    .banks_idle(budget_banks_idle),
    .bist_en(bist_en),
    .bist_read_en(bist_read_en),
    .bist_write_en(bist_write_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .capture_data(bank_capture)
  );

  // Verdict counters
  frg_drop_counters #(
    .Ports(Ports)
  ) u_counters (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .verdict_valid(vrd_valid),
    .verdict_code(vrd_code),
    .clear(counter_clear),
    .read_request(counter_request),
    .read_port(counter_port),
    .read_code(counter_code),
    .read_valid(counter_valid),
    .read_data(counter_data)
  );

  // Timebase
  frg_timebase u_timebase (
    .clk(clk),
    .rst_n(clk_rst_n),
    .tick_divider(tick_divider),
    .window_length(window_length),
    .restart(timebase_restart),
    .time_now(time_now),
    .window_now(window_now),
    .window_step(window_step)
  );

  // Memory test
  logic       bist_done;
  logic       status_done;
  logic       status_fail;
  logic [3:0] status_engine_fail;
  logic       status_bank_fail;

  frg_bist_ctrl #(
    .Ports(Ports),
    .Banks(4)
  ) u_bist_ctrl (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(bist_start),
    .active(bist_active),
    .banks_idle(budget_banks_idle),
    .engine_done(engine_bist_done),
    .engine_fail(engine_bist_fail),
    .capture_data(bank_capture),
    .engine_start(engine_bist_start),
    .bist_en(bist_en),
    .bist_read_en(bist_read_en),
    .bist_write_en(bist_write_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .done(bist_done),
    .status_done(status_done),
    .status_fail(status_fail),
    .status_engine_fail(status_engine_fail),
    .status_bank_fail(status_bank_fail)
  );

  // Power sequencer
  logic bist_request;

  frg_power_seq #(
    .Ports(Ports)
  ) u_power_seq (
    .clk(clk),
    .rst_n(clk_rst_n),
    .standby(standby),
    .wake_timeout_error(wake_timeout_error),
    .settle(settle),
    .wake_timeout(wake_timeout),
    .power_good(power_good),
    .bist_request(bist_request),
    .bist_done(bist_done),
    .engine_ready(engine_ready),
    .engine_idle(engine_idle),
    .budget_idle(budget_queues_idle),
    .stores_empty(&store_empty),
    .flush_busy(|flushing || power_lost),
    .clear_busy(budget_clear_busy),
    .state(sequencer_state),
    .open_next(open_next),
    .isolate(isolate),
    .engine_rst_n(sequencer_engine_rst_n),
    .switch_enable(switch_enable),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_pending(bist_pending),
    .power_lost(power_lost),
    .set_power_lost(set_power_lost),
    .set_wake_timeout(set_wake_timeout)
  );

  // Keep the switch on in test mode, so that a scan pattern never drops VDD_SW
  assign pwr_sw_en = switch_enable | test_mode;

  // Test access port and its crossings
  logic       tap_request;
  logic       tap_request_clk;
  logic       tap_request_seen;
  logic       tap_ack;
  logic [7:0] bist_status;
  logic [7:0] bist_status_tck;

  assign bist_status = {status_bank_fail, status_engine_fail, bist_pending, status_fail, status_done};

  frg_tap u_tap (
    .tck(tck),
    .rst_n(tck_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_status(bist_status_tck),
    .bist_ack(tap_ack),
    .bist_request(tap_request)
  );

  frg_sync #(
    .Width(8)
  ) u_status_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(bist_status),
    .q(bist_status_tck)
  );

  frg_sync u_request_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(tap_request),
    .q(tap_request_clk)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tap_request_seen <= 1'b0;
    end else begin
      tap_request_seen <= tap_request_clk;
    end
  end

  assign bist_request = tap_request_clk && !tap_request_seen;

  // Return the request as its acknowledge
  frg_sync u_ack_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(tap_request_seen),
    .q(tap_ack)
  );

  // AXI4-Lite slave and register file
  logic        bridge_request;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        core_live;
  logic        core_live_aclk;

  // Bring the live flag into aclk through a synchronizer that no reset
  // clears, so that core_down changes only at aclk edges. The ready signals
  // therefore fall two aclk edges after rst_n.
  frg_sync u_core_live_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(core_live),
    .q(core_live_aclk)
  );

  frg_axi_slave u_axi_slave (
    .aclk(aclk),
    .rst_n(slave_rst_n),
    .port_rst_n(aclk_rst_n),
    .core_down(!core_live_aclk),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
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
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata)
  );

  frg_regfile u_regfile (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata),
    .core_live(core_live),
    .sequencer_state(sequencer_state),
    .power_good(power_good),
    .bist_busy(bist_pending),
    .bist_done(status_done),
    .bist_fail(status_fail),
    .time_now(time_now),
    .window_now(window_now),
    .set_power_lost(set_power_lost),
    .set_wake_timeout(set_wake_timeout),
    .counter_request(counter_request),
    .counter_port(counter_port),
    .counter_code(counter_code),
    .counter_valid(counter_valid),
    .counter_data(counter_data),
    .counter_clear(counter_clear),
    .timebase_restart(timebase_restart),
    .standby(standby),
    .wake_timeout_error(wake_timeout_error),
    .irq(irq),
    .tick_divider(tick_divider),
    .context_timeout(context_timeout),
    .min_first(min_first),
    .window_length(window_length),
    .budget_limit(budget_limit),
    .settle(settle),
    .wake_timeout(wake_timeout),
    .hash_key(hash_key)
  );

  // Engine chains reach the pins through their clamps, so that a switched-off
  // engine never floats a top output. The top's own chains are stitched
  // after placement.
  assign scan_out = {4'd0, scan_out_clamped};

endmodule
