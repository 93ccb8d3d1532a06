// Budget bank pipeline

module frg_bgt_bank
  import frg_pkg::*;
#(
  parameter int Engines = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [Engines-1:0]                   head_valid,
  input  logic [Engines-1:0][8:0]              head_addr,
  input  logic [Engines-1:0][BudgetCountWidth-1:0] head_count,
  input  logic [Engines-1:0]                   head_joined,
  output logic [Engines-1:0]                   grant,
  input  logic [Engines-1:0]                   late_join,
  output logic [Engines-1:0][BudgetCountWidth-1:0] result_threshold,
  input  logic [15:0]                          budget_limit,
  input  logic                                 limit_zero,
  input  logic                                 limit_wide,
  input  logic [15:0]                          limit_less_wide,
  input  logic [15:0]                          window_now,
  input  logic [15:0]                          window_last,
  input  logic [15:0]                          window_before,
  input  logic                                 window_step,
  input  logic                                 clear_start,
  output logic                                 clear_busy,
  input  logic                                 hold,
  output logic                                 idle,
  input  logic                                 bist_en,
  input  logic                                 bist_read_en,
  input  logic                                 bist_write_en,
  input  logic [8:0]                           bist_addr,
  input  logic [31:0]                          bist_data,
  output logic [31:0]                          capture_data
);

  // An operation carries at most BudgetPending requests of each engine
  localparam int TotalWidth = $clog2(Engines * BudgetPending + 1);

  // Hold each operation from read to capture (s1) and while it is modified (s2)
  logic                                 s1_valid;
  logic [8:0]                           s1_addr;
  logic [Engines-1:0][BudgetCountWidth-1:0] s1_count;
  logic [Engines-1:0]                   s1_late;
  logic                                 s1_forward1;
  logic                                 s1_forward2;

  logic                                 s2_valid;
  logic [8:0]                           s2_addr;
  logic [TotalWidth-1:0]                s2_total;
  logic [Engines-1:1][TotalWidth-1:0]   s2_prefix;
  logic [2:0]                           s2_source;

  logic [31:0] write_data;
  logic [15:0] written1;
  logic [15:0] written2;

  logic       clear_pending;
  logic       clear_active;
  logic [8:0] clear_addr;

  logic       scrub_request;
  logic       scrub_active;
  logic [8:0] scrub_addr;
  logic [5:0] scrub_wait;

  logic [1:0] first_engine;
  logic [1:0] turn;
  logic [Engines-1:0] served;

  // Pick an engine round-robin, among those with joined requests in this
  // bank if there are any. Under contention the bank's cycles then go to
  // operations that carry several requests, and a lone request waits only
  // for cycles that none of them wants. At every operation for requests
  // the turn passes to the next engine that has a request in this bank,
  // and an engine whose turn it is goes first if it has a request and no
  // operation took one of its requests since its last turn. Where n
  // engines have requests, each thus gets at least one operation in n,
  // its even share of a bank that no request joins.
  logic                   enable;
  logic [Engines-1:0]     request;
  logic [Engines-1:0]     preferred;
  logic [1:0]             rotated;
  logic [1:0]             winner;
  logic [1:0]             next_turn;
  logic                   any_request;
  logic                   turn_owed;

  assign enable = !hold && !clear_pending && !clear_active && !bist_en;
  assign request = head_valid & {Engines{enable}};
  assign any_request = |request;
  assign preferred = (|(request & head_joined)) ? (request & head_joined) : request;
  assign turn_owed = request[turn] && !served[turn];

  always_comb begin
    rotated = first_engine;
    for (int k = Engines - 1; k >= 0; k--) begin
      if (preferred[2'(first_engine + 2'(k))]) begin
        rotated = 2'(first_engine + 2'(k));
      end
    end
    winner = turn_owed ? turn : rotated;
  end

  // The next engine after the turn with a request, else the turn's own
  always_comb begin
    next_turn = turn;
    for (int k = Engines - 1; k >= 1; k--) begin
      if (request[2'(turn + 2'(k))]) begin
        next_turn = 2'(turn + 2'(k));
      end
    end
  end

  // Merge the heads of other engines with the winner's key
  logic [Engines-1:0][Engines-1:0] same_addr;
  logic [Engines-1:0]              merge;

  always_comb begin
    for (int e = 0; e < Engines; e++) begin
      for (int f = 0; f < Engines; f++) begin
        same_addr[e][f] = head_addr[e] == head_addr[f];
      end
    end
    for (int e = 0; e < Engines; e++) begin
      merge[e] = request[e] && same_addr[e][winner];
    end
  end

  // Give the scrubber idle cycles, and force one in 64 while it waits, so
  // that a bank busy every cycle still visits each entry within 2^16 windows
  logic scrub_forced;
  logic scrub_issue;
  logic request_issue;

  assign scrub_forced = scrub_active && scrub_wait == 6'd63;
  assign request_issue = any_request && !scrub_forced;
  assign scrub_issue = scrub_active && enable && (!any_request || scrub_forced);
  assign grant = request_issue ? merge : '0;

  logic       op_valid;
  logic [8:0] op_addr;
  logic       op_forward1;
  logic       op_forward2;

  // Compare every head with the operation written at this edge beside the
  // arbiter, so that the read enable waits only for the winner's select
  logic [Engines-1:0] head_in_s2;

  always_comb begin
    for (int e = 0; e < Engines; e++) begin
      head_in_s2[e] = s2_valid && s2_addr == head_addr[e];
    end
  end

  assign op_valid = request_issue || scrub_issue;
  assign op_addr = request_issue ? head_addr[winner] : scrub_addr;
  assign op_forward1 = s1_valid && s1_addr == op_addr;
  assign op_forward2 = request_issue ? head_in_s2[winner] : s2_valid && s2_addr == scrub_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_engine <= '0;
      turn <= '0;
      served <= '0;
    end else if (request_issue) begin
      first_engine <= winner + 2'd1;
      turn <= next_turn;
      for (int e = 0; e < Engines; e++) begin
        if (2'(e) == turn) begin
          served[e] <= 1'b0;
        end else if (merge[e]) begin
          served[e] <= 1'b1;
        end
      end
    end
  end

  // Issue the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr <= '0;
      s1_count <= '0;
      s1_late <= '0;
      s1_forward1 <= 1'b0;
      s1_forward2 <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s1_addr <= op_addr;
      s1_forward1 <= op_forward1;
      s1_forward2 <= op_forward2;
      for (int e = 0; e < Engines; e++) begin
        s1_count[e] <= grant[e] ? head_count[e] : '0;
        s1_late[e] <= grant[e] && late_join[e];
      end
    end
  end

  // Order the merged engines by number, each with any request that joined
  // its entry at the grant
  logic [Engines-1:0][TotalWidth-1:0] prefix;
  logic [TotalWidth-1:0]              total;

  always_comb begin
    total = '0;
    for (int e = 0; e < Engines; e++) begin
      prefix[e] = total;
      total = total + TotalWidth'(s1_count[e]) + TotalWidth'(s1_late[e]);
    end
  end

  // Move to the modify stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_addr <= '0;
      s2_total <= '0;
      s2_prefix <= '0;
      s2_source <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_addr <= s1_addr;
      s2_total <= total;
      for (int e = 1; e < Engines; e++) begin
        s2_prefix[e] <= prefix[e];
      end
      s2_source[0] <= !s1_forward1 && !s1_forward2;
      s2_source[1] <= s1_forward1;
      s2_source[2] <= !s1_forward1 && s1_forward2;
    end
  end

  // Select the newest value one-hot
  logic [2:0][31:0] source;
  logic [31:0]      base;

  assign source[0] = capture_data;
  assign source[1] = {window_last, written1};
  assign source[2] = {window_before, written2};

  always_comb begin
    base = '0;
    for (int k = 0; k < 3; k++) begin
      base = base | (source[k] & {32{s2_source[k]}});
    end
  end

  // Add the count, restarting past windows
  logic        same_window;
  logic [15:0] count_found;
  logic [16:0] count_sum;
  logic [15:0] count_new;

  always_comb begin
    same_window = base[31:16] == window_now;
    count_found = same_window ? base[15:0] : 16'd0;
    count_sum = {1'b0, count_found} + 17'(s2_total);
    count_new = count_sum[16] ? 16'hffff : count_sum[15:0];
    write_data = {window_now, count_new};
  end

  // An answer is over when the count that its request finds reaches the
  // limit. The requests of an engine find the count plus those of lower
  // engines, so each engine gets the rank from which its answers are over
  // (0 to BudgetPending). The room left under the limit matters only below
  // BudgetRoomWide (64), where its low six bits give it, so two compares
  // replace a full subtract here.
  logic       room_none;
  logic       room_wide;
  logic [5:0] room_low;
  logic [7:0] room_engine [Engines];

  always_comb begin
    if (same_window) begin
      room_none = base[15:0] >= budget_limit;
      room_wide = limit_wide && base[15:0] <= limit_less_wide;
      room_low = budget_limit[5:0] - base[5:0];
    end else begin
      room_none = limit_zero;
      room_wide = limit_wide;
      room_low = budget_limit[5:0];
    end
    for (int e = 0; e < Engines; e++) begin
      room_engine[e] = 8'(room_low) - ((e == 0) ? 8'd0 : 8'(s2_prefix[e]));
      if (room_none) begin
        result_threshold[e] = '0;
      end else if (room_wide) begin
        result_threshold[e] = BudgetCountWidth'(BudgetPending);
      end else if (room_engine[e][7] || room_engine[e] == 8'd0) begin
        result_threshold[e] = '0;
      end else if (room_engine[e] >= 8'(BudgetPending)) begin
        result_threshold[e] = BudgetCountWidth'(BudgetPending);
      end else begin
        result_threshold[e] = BudgetCountWidth'(room_engine[e]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written1 <= '0;
      written2 <= '0;
    end else begin
      written1 <= write_data[15:0];
      written2 <= written1;
    end
  end

  // Clear every entry once the pipeline is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b0;
      clear_addr <= '0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_pending && !s1_valid && !s2_valid) begin
        clear_pending <= 1'b0;
        clear_active <= 1'b1;
        clear_addr <= '0;
      end
      if (clear_active) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  assign clear_busy = clear_pending || clear_active;

  // Sweep every entry once after each window step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_request <= 1'b0;
      scrub_active <= 1'b0;
      scrub_addr <= '0;
      scrub_wait <= '0;
    end else begin
      if (window_step) begin
        scrub_request <= 1'b1;
      end else if (scrub_request && !scrub_active) begin
        scrub_request <= 1'b0;
      end
      if (!scrub_active && scrub_request) begin
        scrub_active <= 1'b1;
      end
      if (scrub_issue) begin
        scrub_addr <= scrub_addr + 9'd1;
        scrub_wait <= '0;
        if (scrub_addr == 9'd511) begin
          scrub_active <= 1'b0;
        end
      end else if (scrub_active && scrub_wait != 6'd63) begin
        scrub_wait <= scrub_wait + 6'd1;
      end
    end
  end

  assign idle = !s1_valid && !s2_valid && !clear_busy;

  frg_bgt_sram u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .read_en(op_valid && !op_forward2),
    .read_addr(op_addr),
    .read_data(capture_data),
    .write_en(s2_valid || clear_active),
    .write_addr(clear_active ? clear_addr : s2_addr),
    .write_data(clear_active ? 32'd0 : write_data),
    .bist_en(bist_en),
    .bist_read_en(bist_read_en),
    .bist_write_en(bist_write_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

endmodule
