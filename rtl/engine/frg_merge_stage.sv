// Merge stage

module frg_merge_stage
  import frg_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [8:0]               hash_index,
  input  logic [IdentityWidth-1:0] hash_identity,
  input  logic [12:0]              hash_start,
  input  logic [13:0]              hash_stop,
  input  logic [16:0]              hash_end,
  input  logic                     hash_last,
  input  logic                     hash_tiny,
  input  logic                     hash_oversize,
  input  logic [17:0]              hash_handle,
  input  logic [EntryWidth-1:0]    captured,
  input  logic                     forward,
  input  logic                     merge_load,
  input  logic                     clearing,
  input  logic [8:0]               clear_index,
  input  logic [31:0]              time_now,
  input  logic [15:0]              timeout,
  output logic [8:0]               merge_index,
  output logic [EntryWidth-1:0]    merge_entry,
  output logic                     merge_write,
  output logic [2:0]               merge_code,
  output logic [17:0]              merge_handle
);

  logic [8:0]               index;
  logic [IdentityWidth-1:0] identity;
  logic [12:0]              range_start;
  logic [13:0]              range_stop;
  logic [16:0]              end_bytes;
  logic                     last;
  logic                     tiny;
  logic                     oversize;
  logic [EntryWidth-1:0]    entry;
  logic [EntryWidth-1:0]    result;
  logic                     write;
  logic [31:0]              time_sample;
  logic [15:0]              timeout_sample;
  logic [31:0]              time_local;
  logic [17:0]              threshold_low;
  logic [14:0]              time_high_less;
  logic [31:0]              threshold;
  logic                     early;
  logic                     stage_clk;
  logic                     merge_clk;

  // descriptor values for the merge cycle
  frg_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    index <= hash_index;
    identity <= hash_identity;
    range_start <= hash_start;
    range_stop <= hash_stop;
    end_bytes <= hash_end;
    last <= hash_last;
    tiny <= hash_tiny;
    oversize <= hash_oversize;
    merge_handle <= hash_handle;
  end

  // Sample the time and the timeout first, because the top's wires leave too little of the cycle for
  // the subtraction. The merge then sees the time two cycles late.
  always_ff @(posedge clk) begin
    time_sample <= time_now;
    timeout_sample <= timeout;
  end

  // Prepare the stale threshold, time - timeout - 1, a cycle ahead of the merge. The timeout has
  // 16 bits, so only the low 17 bits subtract and the high part takes at most a borrow, chosen
  // from a decrement made beside it.
  assign threshold_low = {1'b0, time_sample[16:0]} - {2'b0, timeout_sample} - 18'd1;
  assign time_high_less = time_sample[31:17] - 15'd1;

  always_ff @(posedge clk) begin
    time_local <= time_sample;
    threshold <= {(threshold_low[17] ? time_high_less : time_sample[31:17]), threshold_low[16:0]};
    early <= threshold_low[17] && (time_sample[31:17] == 15'd0);
  end

  // The SRAM read missed the write of the operation before, so take its entry from the merge register.
  assign entry = forward ? merge_entry : captured;

  frg_merge u_merge (
    .entry(entry),
    .identity(identity),
    .range_start(range_start),
    .range_stop(range_stop),
    .end_bytes(end_bytes),
    .last(last),
    .tiny(tiny),
    .oversize_desc(oversize),
    .time_now(time_local),
    .threshold(threshold),
    .early(early),
    .result(result),
    .write(write),
    .code(merge_code)
  );

  // merge register, loaded with zeros while the table is cleared
  frg_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_index <= clearing ? clear_index : index;
    merge_entry <= clearing ? '0 : result;
    merge_write <= clearing || write;
  end

endmodule
