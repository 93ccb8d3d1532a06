// Budget crossbar and banks

module frg_budget
  import frg_pkg::*;
#(
  parameter int Ports = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 flush,
  input  logic [Ports-1:0]                     req_valid,
  input  logic [Ports-1:0][BudgetKeyWidth-1:0] req_key,
  output logic [Ports-1:0]                     credit,
  output logic [Ports-1:0]                     rsp_valid,
  output logic [Ports-1:0]                     rsp_over,
  input  logic [15:0]                          budget_limit,
  input  logic [15:0]                          window_now,
  input  logic                                 window_step,
  input  logic                                 clear_start,
  output logic                                 clear_busy,
  input  logic                                 hold,
  output logic                                 queues_idle,
  output logic                                 banks_idle,
  input  logic                                 bist_en,
  input  logic                                 bist_read_en,
  input  logic                                 bist_write_en,
  input  logic [8:0]                           bist_addr,
  input  logic [31:0]                          bist_data,
  output logic [3:0][31:0]                     capture_data
);

  localparam int Banks = 4;

  // Signals by engine, then bank
  logic [Ports-1:0][Banks-1:0]                    head_valid;
  logic [Ports-1:0][Banks-1:0][8:0]               head_addr;
  logic [Ports-1:0][Banks-1:0][BudgetCountWidth-1:0] head_count;
  logic [Ports-1:0][Banks-1:0]                    head_joined;
  logic [Ports-1:0][Banks-1:0]                    grant;
  logic [Ports-1:0][Banks-1:0]                    late_join;
  logic [Ports-1:0]                               queue_idle;

  // Signals by bank, then engine
  logic [Banks-1:0][Ports-1:0]                    bank_head_valid;
  logic [Banks-1:0][Ports-1:0][8:0]               bank_head_addr;
  logic [Banks-1:0][Ports-1:0][BudgetCountWidth-1:0] bank_head_count;
  logic [Banks-1:0][Ports-1:0]                    bank_head_joined;
  logic [Banks-1:0][Ports-1:0]                    bank_grant;
  logic [Banks-1:0][Ports-1:0]                    bank_late_join;
  logic [Banks-1:0][Ports-1:0][BudgetCountWidth-1:0] result_threshold;
  logic [Banks-1:0]                               bank_clear_busy;
  logic [Banks-1:0]                               bank_idle;

  // Derive the limit's compares once, off the banks' answer path, and keep
  // the limit beside them so that all change at one edge
  logic [15:0] limit;
  logic        limit_zero;
  logic        limit_wide;
  logic [15:0] limit_less_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
      limit_zero <= 1'b0;
      limit_wide <= 1'b0;
      limit_less_wide <= '0;
    end else begin
      limit <= budget_limit;
      limit_zero <= budget_limit == 16'd0;
      limit_wide <= budget_limit >= 16'(BudgetRoomWide);
      limit_less_wide <= budget_limit - 16'(BudgetRoomWide);
    end
  end

  // Keep the window numbers of the last two edges, which are the window tags
  // of the two writes that a bank can forward
  logic [15:0] window_last;
  logic [15:0] window_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last <= '0;
      window_before <= '0;
    end else begin
      window_last <= window_now;
      window_before <= window_last;
    end
  end

  // Transpose between engines and banks
  logic [Ports-1:0][Banks-1:0][BudgetCountWidth-1:0] port_result_threshold;

  always_comb begin
    for (int p = 0; p < Ports; p++) begin
      for (int b = 0; b < Banks; b++) begin
        bank_head_valid[b][p] = head_valid[p][b];
        bank_head_addr[b][p] = head_addr[p][b];
        bank_head_count[b][p] = head_count[p][b];
        bank_head_joined[b][p] = head_joined[p][b];
        grant[p][b] = bank_grant[b][p];
        bank_late_join[b][p] = late_join[p][b];
        port_result_threshold[p][b] = result_threshold[b][p];
      end
    end
  end

  for (genvar p = 0; p < Ports; p++) begin : g_queue
    frg_bgt_queue #(
      .Banks(Banks)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .req_valid(req_valid[p]),
      .req_key(req_key[p]),
      .credit(credit[p]),
      .head_valid(head_valid[p]),
      .head_addr(head_addr[p]),
      .head_count(head_count[p]),
      .head_joined(head_joined[p]),
      .grant(grant[p]),
      .late_join(late_join[p]),
      .result_threshold(port_result_threshold[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_over(rsp_over[p]),
      .idle(queue_idle[p])
    );
  end

  for (genvar b = 0; b < Banks; b++) begin : g_bank
    frg_bgt_bank #(
      .Engines(Ports)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .head_valid(bank_head_valid[b]),
      .head_addr(bank_head_addr[b]),
      .head_count(bank_head_count[b]),
      .head_joined(bank_head_joined[b]),
      .grant(bank_grant[b]),
      .late_join(bank_late_join[b]),
      .result_threshold(result_threshold[b]),
      .budget_limit(limit),
      .limit_zero(limit_zero),
      .limit_wide(limit_wide),
      .limit_less_wide(limit_less_wide),
      .window_now(window_now),
      .window_last(window_last),
      .window_before(window_before),
      .window_step(window_step),
      .clear_start(clear_start),
      .clear_busy(bank_clear_busy[b]),
      .hold(hold),
      .idle(bank_idle[b]),
      .bist_en(bist_en),
      .bist_read_en(bist_read_en),
      .bist_write_en(bist_write_en),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .capture_data(capture_data[b])
    );
  end

  assign clear_busy = |bank_clear_busy;
  assign queues_idle = &queue_idle;
  assign banks_idle = &bank_idle;

endmodule
