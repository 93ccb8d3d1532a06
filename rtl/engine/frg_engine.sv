// Port engine

module frg_engine
  import frg_pkg::*;
#(
  parameter int DESC_QUEUE_DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [DescWidth-1:0]      desc_data,
  output logic                      vrd_valid,
  output logic [3:0]                vrd_code,
  output logic [17:0]               vrd_handle,
  output logic                      bgt_req_valid,
  output logic [BudgetKeyWidth-1:0] bgt_req_key,
  input  logic                      bgt_credit,
  input  logic                      bgt_rsp_valid,
  input  logic                      bgt_rsp_over,
  input  logic [HashKeyWidth-1:0]   cfg_hash_key,
  input  logic [15:0]               cfg_min_first,
  input  logic [15:0]               cfg_ctx_timeout,
  input  logic [31:0]               time_now,
  output logic                      eng_idle,
  output logic                      eng_ready,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic                      mbist_fail,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  logic                     reset_n;
  logic                     queue_valid;
  logic                     queue_empty;
  logic [DescWidth-1:0]     queue_head;
  logic                     hold_load;
  logic                     pending;
  logic                     read;
  logic                     write;
  logic                     capture;
  logic                     stage_load;
  logic                     merge_load;
  logic                     push;
  logic                     forward;
  logic                     clearing;
  logic [8:0]               clear_index;
  logic                     cleared;
  logic                     quiet;
  logic                     pipeline_busy;
  logic                     budget_idle;
  logic                     store_empty;

  logic [8:0]               hash_index;
  logic [IdentityWidth-1:0] hash_identity;
  logic [12:0]              hash_start;
  logic [13:0]              hash_stop;
  logic [16:0]              hash_end;
  logic                     hash_last;
  logic                     hash_tiny;
  logic                     hash_oversize;
  logic [17:0]              hash_handle;

  logic [EntryWidth-1:0]    captured;
  logic [8:0]               merge_index;
  logic [EntryWidth-1:0]    merge_entry;
  logic                     merge_write;
  logic [2:0]               merge_code;
  logic [17:0]              merge_handle;

  logic                     bist_busy;
  logic                     bist_finish;
  logic                     bist_en;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [8:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_read;

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0;

  frg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reset_n)
  );

  frg_desc_queue #(
    .Depth(DESC_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .allow(cleared),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_data(desc_data),
    .out_valid(queue_valid),
    .out_data(queue_head),
    .out_take(hold_load),
    .empty(queue_empty)
  );

  frg_engine_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .queue_valid(queue_valid),
    .request(bgt_req_valid),
    .hash_index(hash_index),
    .merge_index(merge_index),
    .merge_write(merge_write),
    .bist_start(mbist_start),
    .bist_busy(bist_busy),
    .bist_finish(bist_finish),
    .hold_load(hold_load),
    .pending(pending),
    .read(read),
    .write(write),
    .capture(capture),
    .stage_load(stage_load),
    .merge_load(merge_load),
    .push(push),
    .forward(forward),
    .clearing(clearing),
    .clear_index(clear_index),
    .cleared(cleared),
    .quiet(quiet),
    .busy(pipeline_busy)
  );

  frg_hash_stage u_hash (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load(hold_load),
    .desc(queue_head),
    .hash_key(cfg_hash_key),
    .min_first(cfg_min_first),
    .index(hash_index),
    .budget_key(bgt_req_key),
    .identity(hash_identity),
    .range_start(hash_start),
    .range_stop(hash_stop),
    .end_bytes(hash_end),
    .last(hash_last),
    .tiny(hash_tiny),
    .oversize(hash_oversize),
    .handle(hash_handle)
  );

  frg_budget_link u_budget (
    .clk(clk),
    .rst_n(reset_n),
    .pending(pending),
    .request(bgt_req_valid),
    .credit(bgt_credit),
    .answer(bgt_rsp_valid),
    .idle(budget_idle)
  );

  frg_context_table u_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read(read),
    .read_index(hash_index),
    .write(write),
    .write_index(merge_index),
    .write_entry(merge_entry),
    .capture(capture || bist_read),
    .captured(captured),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}})
  );

  frg_merge_stage u_merge (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage_load),
    .hash_index(hash_index),
    .hash_identity(hash_identity),
    .hash_start(hash_start),
    .hash_stop(hash_stop),
    .hash_end(hash_end),
    .hash_last(hash_last),
    .hash_tiny(hash_tiny),
    .hash_oversize(hash_oversize),
    .hash_handle(hash_handle),
    .captured(captured),
    .forward(forward),
    .merge_load(merge_load),
    .clearing(clearing),
    .clear_index(clear_index),
    .time_now(time_now),
    .timeout(cfg_ctx_timeout),
    .merge_index(merge_index),
    .merge_entry(merge_entry),
    .merge_write(merge_write),
    .merge_code(merge_code),
    .merge_handle(merge_handle)
  );

  frg_verdict_store u_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_code(merge_code),
    .push_handle(merge_handle),
    .answer(bgt_rsp_valid),
    .answer_over(bgt_rsp_over),
    .vrd_valid(vrd_valid),
    .vrd_code(vrd_code),
    .vrd_handle(vrd_handle),
    .empty(store_empty)
  );

  frg_mbist u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .start(mbist_start),
    .quiet(quiet),
    .captured(captured),
    .busy(bist_busy),
    .finish(bist_finish),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_read(bist_read),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // status
  assign eng_ready = cleared;
  assign eng_idle = queue_empty && !pipeline_busy && store_empty && budget_idle && !vrd_valid;

endmodule
