// Budget request queue and answer store

module frg_bgt_queue
  import frg_pkg::*;
#(
  parameter int Banks = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          req_valid,
  input  logic [BudgetKeyWidth-1:0]     req_key,
  output logic                          credit,
  output logic [Banks-1:0]              head_valid,
  output logic [Banks-1:0][8:0]         head_addr,
  output logic [Banks-1:0][BudgetCountWidth-1:0] head_count,
  output logic [Banks-1:0]              head_joined,
  input  logic [Banks-1:0]              grant,
  output logic [Banks-1:0]              late_join,
  input  logic [Banks-1:0][BudgetCountWidth-1:0] result_threshold,
  output logic                          rsp_valid,
  output logic                          rsp_over,
  output logic                          idle
);

  // Keep one entry more than the engine has credits. A request can then be
  // sent, and join an entry, while every other entry waits for its grant.
  localparam int Entries = BudgetCredits + 1;
  localparam int Pairs = Entries * (Entries - 1) / 2;
  localparam int Slots = BudgetPending;

  // Index of the pair (i, j), i < j, among the pairs of entries
  function automatic int pair_index(input int i, input int j);
    int k;
    k = 0;
    for (int a = 0; a < Entries; a++) begin
      for (int b = a + 1; b < Entries; b++) begin
        if (a == i && b == j) begin
          pair_index = k;
        end
        k++;
      end
    end
  endfunction

  logic [Entries-1:0]                      entry_valid;
  logic [Entries-1:0][BudgetKeyWidth-1:0]  entry_key;
  logic [Entries-1:0][BudgetCountWidth-1:0] entry_count;
  logic [Entries-1:0][Slots-1:0]           entry_mask;
  logic [Entries-1:0][Entries-1:0]         entry_older;
  logic [Pairs-1:0]                        pair_older;

  logic [Slots-1:0]      slot_busy;
  logic [Slots-1:0]      slot_done;
  logic [Slots-1:0]      slot_over;
  logic [Slots-1:0][BudgetSlotWidth-1:0] slot_rank;
  logic [Slots-1:0][1:0] slot_bank;
  logic [Slots-1:0]      slot_granted;
  logic [Slots-1:0]      slot_read;
  logic [BudgetSlotWidth-1:0] slot_head;
  logic [BudgetSlotWidth-1:0] slot_tail;
  logic [Slots-1:0]      tail_onehot;

  // Keep one age bit for each pair of entries, the lower one being older
  // when set
  always_comb begin
    int k;
    k = 0;
    entry_older = '0;
    for (int i = 0; i < Entries; i++) begin
      for (int j = i + 1; j < Entries; j++) begin
        entry_older[i][j] = pair_older[k];
        entry_older[j][i] = !pair_older[k];
        k++;
      end
    end
  end

  // Find the oldest entry of each bank
  logic [Banks-1:0][Entries-1:0] candidate;
  logic [Banks-1:0][Entries-1:0] head_select;

  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      for (int i = 0; i < Entries; i++) begin
        candidate[b][i] = entry_valid[i] && entry_key[i][10:9] == 2'(b);
      end
    end
    for (int b = 0; b < Banks; b++) begin
      for (int i = 0; i < Entries; i++) begin
        head_select[b][i] = candidate[b][i];
        for (int j = 0; j < Entries; j++) begin
          if (j != i && candidate[b][j] && entry_older[j][i]) begin
            head_select[b][i] = 1'b0;
          end
        end
      end
    end
  end

  // Present the heads to the banks. Valid and joined are taken from the
  // entries of the bank, not from the head, so that the arbiter does not
  // wait for the age compare.
  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      head_valid[b] = |candidate[b];
      head_joined[b] = 1'b0;
      head_addr[b] = '0;
      head_count[b] = '0;
      for (int i = 0; i < Entries; i++) begin
        head_joined[b] = head_joined[b] | (candidate[b][i] && entry_count[i] > BudgetCountWidth'(1));
        if (head_select[b][i]) begin
          head_addr[b] = head_addr[b] | entry_key[i][8:0];
          head_count[b] = head_count[b] | entry_count[i];
        end
      end
    end
  end

  // Mark granted entries and slots
  logic [Entries-1:0]    granted;
  logic [Slots-1:0]      grant_slot;
  logic [Slots-1:0][1:0] grant_bank;

  always_comb begin
    granted = '0;
    grant_slot = '0;
    grant_bank = '0;
    for (int b = 0; b < Banks; b++) begin
      if (grant[b]) begin
        granted = granted | head_select[b];
        for (int i = 0; i < Entries; i++) begin
          if (head_select[b][i]) begin
            grant_slot = grant_slot | entry_mask[i];
            for (int s = 0; s < Slots; s++) begin
              if (entry_mask[i][s]) begin
                grant_bank[s] = grant_bank[s] | 2'(b);
              end
            end
          end
        end
      end
    end
  end

  // Join the entry of the same key, else take a free entry. A request that
  // joins an entry at the edge of its grant rides along with that grant, so
  // the join need not wait for the arbiters.
  logic [Entries-1:0] match;
  logic [Entries-1:0] allocate;
  logic               join_request;
  logic               new_request;
  logic [BudgetSlotWidth-1:0] join_rank;

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      match[i] = entry_valid[i] && entry_key[i] == req_key;
    end
    join_request = req_valid && |match;
    new_request = req_valid && !(|match);
    allocate = '0;
    for (int i = Entries - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        allocate = '0;
        allocate[i] = new_request;
      end
    end
    join_rank = '0;
    for (int i = 0; i < Entries; i++) begin
      if (match[i]) begin
        join_rank = join_rank | BudgetSlotWidth'(entry_count[i]);
      end
    end
  end

  logic       joins_granted;
  logic [1:0] joined_bank;

  always_comb begin
    joins_granted = join_request && |(match & granted);
    joined_bank = '0;
    for (int i = 0; i < Entries; i++) begin
      if (match[i]) begin
        joined_bank = joined_bank | entry_key[i][10:9];
      end
    end
    late_join = '0;
    late_join[joined_bank] = joins_granted;
  end

  assign tail_onehot = Slots'(1) << slot_tail;

  // the slot after a slot, in a ring of Slots
  function automatic logic [BudgetSlotWidth-1:0] next_slot(input logic [BudgetSlotWidth-1:0] slot);
    return (slot == BudgetSlotWidth'(Slots - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_key <= '0;
      entry_count <= '0;
      entry_mask <= '0;
      pair_older <= '0;
    end else if (flush) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < Entries; i++) begin
        if (granted[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (join_request && match[i]) begin
          entry_count[i] <= entry_count[i] + 1'b1;
          entry_mask[i] <= entry_mask[i] | tail_onehot;
        end
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
          entry_key[i] <= req_key;
          entry_count[i] <= BudgetCountWidth'(1);
          entry_mask[i] <= tail_onehot;
          for (int j = 0; j < Entries; j++) begin
            if (j < i) begin
              pair_older[pair_index(j, i)] <= 1'b1;
            end else if (j > i) begin
              pair_older[pair_index(i, j)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Resolve each request in the modify cycle of its bank, two edges after
  // the grant, since the bank pipeline never stalls
  logic [Slots-1:0] resolve_hit;
  logic [Slots-1:0] resolve_over;

  always_comb begin
    for (int s = 0; s < Slots; s++) begin
      resolve_hit[s] = slot_read[s];
      resolve_over[s] = {1'b0, slot_rank[s]} >= result_threshold[slot_bank[s]];
    end
  end

  // Send answers in request order
  logic answer_ready;
  logic answer_over;

  assign answer_ready = slot_busy[slot_head] && (slot_done[slot_head] || resolve_hit[slot_head]);
  assign answer_over = slot_done[slot_head] ? slot_over[slot_head] : resolve_over[slot_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_done <= '0;
      slot_over <= '0;
      slot_rank <= '0;
      slot_bank <= '0;
      slot_granted <= '0;
      slot_read <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      rsp_valid <= 1'b0;
      rsp_over <= 1'b0;
    end else if (flush) begin
      slot_busy <= '0;
      slot_done <= '0;
      slot_granted <= '0;
      slot_read <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      rsp_valid <= 1'b0;
      rsp_over <= 1'b0;
    end else begin
      rsp_valid <= answer_ready;
      rsp_over <= answer_ready && answer_over;
      slot_granted <= grant_slot;
      if (joins_granted) begin
        slot_granted[slot_tail] <= 1'b1;
      end
      slot_read <= slot_granted;
      for (int s = 0; s < Slots; s++) begin
        if (grant_slot[s]) begin
          slot_bank[s] <= grant_bank[s];
        end
        if (resolve_hit[s]) begin
          slot_done[s] <= 1'b1;
          slot_over[s] <= resolve_over[s];
        end
      end
      if (req_valid) begin
        slot_busy[slot_tail] <= 1'b1;
        slot_done[slot_tail] <= 1'b0;
        slot_rank[slot_tail] <= join_request ? join_rank : '0;
        slot_bank[slot_tail] <= joined_bank;
        slot_tail <= next_slot(slot_tail);
      end
      if (answer_ready) begin
        slot_busy[slot_head] <= 1'b0;
        slot_done[slot_head] <= 1'b0;
        slot_head <= next_slot(slot_head);
      end
    end
  end

  // Return one credit a cycle while the engine's credits fit in the free
  // entries. A request that takes an entry counts at once, and grants count
  // a cycle late, when their entries read as free, off the arbitration path.
  localparam int Spare = Entries - BudgetCredits;

  logic [2:0] withheld;
  logic [3:0] withheld_after;
  logic [2:0] used;
  logic [2:0] reserve;
  logic       give;

  always_comb begin
    used = '0;
    for (int i = 0; i < Entries; i++) begin
      used = used + {2'b00, entry_valid[i]};
    end
    reserve = '0;
    if (used + {2'b00, new_request} > 3'(Spare)) begin
      reserve = used + {2'b00, new_request} - 3'(Spare);
    end
    withheld_after = {1'b0, withheld} + {3'b000, req_valid};
    give = withheld_after > {1'b0, reserve};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withheld <= '0;
      credit <= 1'b0;
    end else if (flush) begin
      withheld <= '0;
      credit <= 1'b0;
    end else begin
      credit <= give;
      withheld <= 3'(withheld_after - {3'b000, give});
    end
  end

  assign idle = !(|entry_valid) && !(|slot_busy) && withheld == 3'd0 && !credit && !rsp_valid;

  // Check the link limits
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(new_request && &entry_valid))
        else $error("budget request without a free queue entry");
      assert (!(req_valid && slot_busy[slot_tail]))
        else $error("more than %0d unanswered budget requests", BudgetPending);
      for (int b = 0; b < Banks; b++) begin
        assert (head_valid[b] == |head_select[b])
          else $error("budget queue entries of bank %0d without a head", b);
      end
    end
  end

endmodule
