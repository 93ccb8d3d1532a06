// Register file and register bridge, clk side

module frg_regfile
  import frg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,
  output logic        core_live,
  input  logic [2:0]  sequencer_state,
  input  logic        power_good,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [31:0] time_now,
  input  logic [15:0] window_now,
  input  logic        set_power_lost,
  input  logic        set_wake_timeout,
  output logic        counter_request,
  output logic [1:0]  counter_port,
  output logic [3:0]  counter_code,
  input  logic        counter_valid,
  input  logic [31:0] counter_data,
  output logic        counter_clear,
  output logic        timebase_restart,
  output logic        standby,
  output logic        wake_timeout_error,
  output logic        irq,
  output logic [23:0] tick_divider,
  output logic [15:0] context_timeout,
  output logic [15:0] min_first,
  output logic [15:0] window_length,
  output logic [15:0] budget_limit,
  output logic [23:0] settle,
  output logic [23:0] wake_timeout,
  output logic [HashKeyWidth-1:0] hash_key
);

  logic [2:0] error;
  logic [2:0] irq_enable;
  logic [3:0] live_count;

  // Accept the bridge only some cycles after reset, so that the aclk side
  // has seen the reset through its synchronizer before the first access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= '0;
      core_live <= 1'b0;
    end else begin
      if (live_count != 4'hf) begin
        live_count <= live_count + 4'd1;
      end
      core_live <= live_count == 4'hf;
    end
  end

  // Decode one access
  logic        access;
  logic        write;
  logic        known;
  logic        key_write;
  logic        key_refused;
  logic [31:0] read_value;
  logic [9:0]  word;
  logic        counter_hit;
  logic [5:0]  counter_index;
  logic        counter_wait;
  logic        aligned;

  // Take only word addresses as listed, so that any other is unlisted
  assign aligned = bridge_addr[1:0] == 2'b00;
  assign access = bridge_request && !bridge_ack && !counter_wait && core_live;
  assign write = access && bridge_write && aligned;
  assign word = bridge_addr[11:2];
  assign counter_hit = aligned && word >= RegCounterBase[11:2] && word < RegCounterBase[11:2] + 10'(4 * CodeCount);
  assign counter_index = 6'(word - RegCounterBase[11:2]);

  // Split the counter index into port and code, 10p + c
  always_comb begin
    counter_port = '0;
    counter_code = '0;
    for (int p = 0; p < 4; p++) begin
      if (counter_index >= 6'(CodeCount * p)) begin
        counter_port = 2'(p);
        counter_code = 4'(counter_index - 6'(CodeCount * p));
      end
    end
  end

  assign counter_request = access && !bridge_write && counter_hit;
  assign key_write = write && (word == RegHashKey0[11:2] || word == RegHashKey1[11:2] || word == RegHashKey2[11:2]);
  assign key_refused = key_write && sequencer_state != 3'd0;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (word)
      RegId[11:2]: read_value = IdValue;
      RegControl[11:2]: read_value = {31'd0, standby};
      RegStatus[11:2]: read_value = {21'd0, bist_fail, bist_done, bist_busy, 3'd0, power_good, 1'b0, sequencer_state};
      RegError[11:2]: read_value = {29'd0, error};
      RegIrqEnable[11:2]: read_value = {29'd0, irq_enable};
      RegTickDivider[11:2]: read_value = {8'd0, tick_divider};
      RegContextTimeout[11:2]: read_value = {16'd0, context_timeout};
      RegMinFirst[11:2]: read_value = {16'd0, min_first};
      RegWindow[11:2]: read_value = {16'd0, window_length};
      RegBudgetLimit[11:2]: read_value = {16'd0, budget_limit};
      RegSettle[11:2]: read_value = {8'd0, settle};
      RegWakeTimeout[11:2]: read_value = {8'd0, wake_timeout};
      RegHashKey0[11:2]: read_value = hash_key[95:64];
      RegHashKey1[11:2]: read_value = hash_key[63:32];
      RegHashKey2[11:2]: read_value = hash_key[31:0];
      RegTimeNow[11:2]: read_value = time_now;
      RegWindowNow[11:2]: read_value = {16'd0, window_now};
      RegCounterClear[11:2]: read_value = '0;
      default: begin
        known = counter_hit;
      end
    endcase
    if (!aligned) begin
      known = 1'b0;
      read_value = '0;
    end
  end

  // Answer from registers that only change at an access or its end. A
  // counter read waits for the counters to take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_ack <= 1'b0;
      bridge_error <= 1'b0;
      bridge_rdata <= '0;
      counter_wait <= 1'b0;
    end else if (counter_request) begin
      counter_wait <= 1'b1;
    end else if (counter_wait && counter_valid) begin
      counter_wait <= 1'b0;
      bridge_ack <= 1'b1;
      bridge_error <= 1'b0;
      bridge_rdata <= counter_data;
    end else if (access) begin
      bridge_ack <= 1'b1;
      bridge_error <= !known || key_refused;
      bridge_rdata <= bridge_write ? 32'd0 : read_value;
    end else if (!bridge_request) begin
      bridge_ack <= 1'b0;
      bridge_error <= 1'b0;
      bridge_rdata <= '0;
    end
  end

  // Write the configuration, each register on its own gated clock
  frg_config_reg #(
    .Width(1),
    .Reset(1'b0)
  ) u_standby (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegControl[11:2]),
    .data(bridge_wdata[0]),
    .value(standby)
  );

  frg_config_reg #(
    .Width(3),
    .Reset(3'd0)
  ) u_irq_enable (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegIrqEnable[11:2]),
    .data(bridge_wdata[2:0]),
    .value(irq_enable)
  );

  frg_config_reg #(
    .Width(24),
    .Reset(24'd120000)
  ) u_tick_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegTickDivider[11:2]),
    .data(bridge_wdata[23:0]),
    .value(tick_divider)
  );

  frg_config_reg #(
    .Width(16),
    .Reset(16'd1000)
  ) u_context_timeout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegContextTimeout[11:2]),
    .data(bridge_wdata[15:0]),
    .value(context_timeout)
  );

  frg_config_reg #(
    .Width(16),
    .Reset(16'd64)
  ) u_min_first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegMinFirst[11:2]),
    .data(bridge_wdata[15:0]),
    .value(min_first)
  );

  frg_config_reg #(
    .Width(16),
    .Reset(16'd1000)
  ) u_window_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegWindow[11:2]),
    .data(bridge_wdata[15:0]),
    .value(window_length)
  );

  frg_config_reg #(
    .Width(16),
    .Reset(16'd65535)
  ) u_budget_limit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegBudgetLimit[11:2]),
    .data(bridge_wdata[15:0]),
    .value(budget_limit)
  );

  frg_config_reg #(
    .Width(24),
    .Reset(24'd1200)
  ) u_settle (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegSettle[11:2]),
    .data(bridge_wdata[23:0]),
    .value(settle)
  );

  frg_config_reg #(
    .Width(24),
    .Reset(24'd120000)
  ) u_wake_timeout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegWakeTimeout[11:2]),
    .data(bridge_wdata[23:0]),
    .value(wake_timeout)
  );

  frg_config_reg #(
    .Width(32),
    .Reset(HashKeyReset[95:64])
  ) u_hash_key0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegHashKey0[11:2] && !key_refused),
    .data(bridge_wdata),
    .value(hash_key[95:64])
  );

  frg_config_reg #(
    .Width(32),
    .Reset(HashKeyReset[63:32])
  ) u_hash_key1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegHashKey1[11:2] && !key_refused),
    .data(bridge_wdata),
    .value(hash_key[63:32])
  );

  frg_config_reg #(
    .Width(32),
    .Reset(HashKeyReset[31:0])
  ) u_hash_key2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write && word == RegHashKey2[11:2] && !key_refused),
    .data(bridge_wdata),
    .value(hash_key[31:0])
  );

  // Set errors from events, clear them by writing ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq <= 1'b0;
      counter_clear <= 1'b0;
      timebase_restart <= 1'b0;
    end else begin
      if (write && word == RegError[11:2]) begin
        error <= (error & ~bridge_wdata[2:0]) | {key_refused, set_wake_timeout, set_power_lost};
      end else begin
        error <= error | {key_refused, set_wake_timeout, set_power_lost};
      end
      irq <= |(error & irq_enable);
      counter_clear <= write && word == RegCounterClear[11:2] && bridge_wdata[0];
      timebase_restart <= write && (word == RegTickDivider[11:2] || word == RegWindow[11:2]);
    end
  end

  assign wake_timeout_error = error[1];

endmodule
