// Hash stage

module frg_hash_stage
  import frg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic [DescWidth-1:0]      desc,
  input  logic [HashKeyWidth-1:0]   hash_key,
  input  logic [15:0]               min_first,
  output logic [8:0]                index,
  output logic [BudgetKeyWidth-1:0] budget_key,
  output logic [IdentityWidth-1:0]  identity,
  output logic [12:0]               range_start,
  output logic [13:0]               range_stop,
  output logic [16:0]               end_bytes,
  output logic                      last,
  output logic                      tiny,
  output logic                      oversize,
  output logic [17:0]               handle
);

  logic [IdentityWidth-1:0]  desc_identity;
  logic [31:0]               destination;
  logic [12:0]               offset;
  logic [15:0]               length;
  logic                      more_fragments;
  logic [15:0]               index_hash;
  logic [15:0]               key_hash;
  logic [13:0]               stop_next;
  logic [16:0]               end_next;
  logic                      tiny_next;
  logic                      oversize_next;
  logic                      hash_clk;

  // descriptor fields
  assign desc_identity = desc[DescSrcHi:DescProtoLo];
  assign destination = desc[DescDstHi:DescDstLo];
  assign offset = desc[DescOffsetHi:DescOffsetLo];
  assign length = desc[DescLengthHi:DescLengthLo];
  assign more_fragments = desc[DescMoreFrag];

  // keyed hashes
  assign index_hash = toeplitz(hash_key, desc_identity, IdentityWidth, 9, IndexKeyStart);
  assign key_hash = toeplitz(hash_key, {56'b0, destination}, 32, BudgetKeyWidth, BudgetKeyStart);

  // range and checks that need only the descriptor
  assign stop_next = {1'b0, offset} + {1'b0, length[15:3]} + {13'b0, (length[2:0] != 3'b0)};
  assign end_next = {offset, 3'b0} + {1'b0, length};
  assign tiny_next = (offset == 13'b0) && more_fragments && (length < min_first);
  assign oversize_next = (end_next > 17'(MaxDatagramEnd))
                      || (length == 16'b0)
                      || (more_fragments && (length[2:0] != 3'b0));

  // hash register
  frg_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    index <= index_hash[8:0];
    identity <= desc_identity;
    range_start <= offset;
    range_stop <= stop_next;
    end_bytes <= end_next;
    last <= !more_fragments;
    tiny <= tiny_next;
    oversize <= oversize_next;
    handle <= desc[DescHandleHi:DescHandleLo];
  end

  // The budget key drives a port, so it is reset to keep it known before the first descriptor.
  always_ff @(posedge hash_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_key <= '0;
    end else begin
      budget_key <= key_hash[BudgetKeyWidth-1:0];
    end
  end

endmodule
