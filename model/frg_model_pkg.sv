// Chugach-FRG reference model

package frg_model_pkg;

  localparam int Ports = 4;
  localparam int Contexts = 512;
  localparam int Codes = 10;
  localparam int BudgetKeys = 2048;
  localparam int MaxEnd = 65515;

  typedef struct packed {
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] identification;
    logic [7:0] protocol;
    logic [12:0] offset;
    logic [15:0] length;
    logic more;
    logic [17:0] handle;
  } descriptor_t;

  typedef struct {
    bit valid;
    bit poisoned;
    bit total_known;
    int total;
    bit [31:0] time_stamp;
    bit [87:0] identity;
    bit range_valid[4];
    int range_start[4];
    int range_end[4];
  } entry_t;

  function automatic descriptor_t unpack_descriptor(input logic [135:0] data);
    return descriptor_t'(data);
  endfunction

  function automatic logic [135:0] pack_descriptor(input descriptor_t d);
    return 136'(d);
  endfunction

  function automatic logic [87:0] identity_of(input descriptor_t d);
    return {d.source, d.destination, d.identification, d.protocol};
  endfunction

  // keyed Toeplitz hash, input bit i counted from the most significant
  function automatic int toeplitz(input logic [95:0] key, input logic [87:0] data, input int width,
                                  input int out_width, input int start);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) begin
      if (data[width - 1 - i]) begin
        for (int j = 0; j < out_width; j++) begin
          if (key[start - i - j]) begin
            result = result ^ (1 << (out_width - 1 - j));
          end
        end
      end
    end
    return result;
  endfunction

  function automatic int context_index(input logic [95:0] key, input logic [87:0] identity);
    return toeplitz(key, identity, 88, 9, 95);
  endfunction

  function automatic int budget_key(input logic [95:0] key, input logic [31:0] destination);
    return toeplitz(key, {56'd0, destination}, 32, 11, 41);
  endfunction

  class frg_model;

    logic [95:0] hash_key;
    int min_first;
    int context_timeout;
    int budget_limit;

    entry_t table_entry[Ports][Contexts];

    int budget_window[BudgetKeys];
    int budget_count[BudgetKeys];

    longint unsigned counter[Ports][Codes];

    function new();
      reset();
    endfunction

    // return every setting and table to its state after rst_n
    function void reset();
      hash_key = 96'h6d5a_56da_255b_0ec2_4167_253d;
      min_first = 64;
      context_timeout = 1000;
      budget_limit = 65535;
      clear_contexts();
      clear_budgets();
      clear_counters();
    endfunction

    function void clear_contexts();
      for (int p = 0; p < Ports; p++) begin
        for (int i = 0; i < Contexts; i++) begin
          table_entry[p][i] = empty_entry(88'd0);
        end
      end
    endfunction

    function void clear_budgets();
      for (int k = 0; k < BudgetKeys; k++) begin
        budget_window[k] = 0;
        budget_count[k] = 0;
      end
    endfunction

    function void clear_counters();
      for (int p = 0; p < Ports; p++) begin
        for (int c = 0; c < Codes; c++) begin
          counter[p][c] = 0;
        end
      end
    endfunction

    function entry_t empty_entry(input logic [87:0] identity);
      entry_t e;
      e.valid = 0;
      e.poisoned = 0;
      e.total_known = 0;
      e.total = 0;
      e.time_stamp = 0;
      e.identity = identity;
      for (int r = 0; r < 4; r++) begin
        e.range_valid[r] = 0;
        e.range_start[r] = 0;
        e.range_end[r] = 0;
      end
      return e;
    endfunction

    function int index_of(input descriptor_t d);
      return context_index(hash_key, identity_of(d));
    endfunction

    function int key_of(input descriptor_t d);
      return budget_key(hash_key, d.destination);
    endfunction

    function bit is_stale(input entry_t e, input bit [31:0] time_now);
      bit [31:0] age;
      age = time_now - e.time_stamp;
      return e.valid && (age > 32'(context_timeout));
    endfunction

    // entry state at an index, for tests that aim at one state
    function bit is_live(input int port, input int index, input bit [31:0] time_now);
      entry_t e;
      e = table_entry[port][index];
      return e.valid && !is_stale(e, time_now);
    endfunction

    function entry_t peek(input int port, input int index);
      return table_entry[port][index];
    endfunction

    // context rules in their order of priority; returns 0 where the budget decides
    function logic [3:0] apply(input int port, input descriptor_t d, input bit [31:0] time_now);
      int index;
      entry_t e;
      entry_t base;
      logic [87:0] identity;
      bit same;
      bit live;
      int start_unit;
      int end_unit;
      int end_byte;
      int merged_start;
      int merged_end;
      int ranges_after;
      bit oversize;
      bit overlap;

      identity = identity_of(d);
      index = context_index(hash_key, identity);
      e = table_entry[port][index];
      same = e.valid && (e.identity == identity);
      live = e.valid && !is_stale(e, time_now);

      // collision, stale and poisoned entries
      if (live && !same) begin
        return 4'd4;
      end
      if (e.valid && !live && same) begin
        table_entry[port][index].valid = 0;
        return 4'd5;
      end
      if (live && same && e.poisoned) begin
        return 4'd6;
      end

      // base entry for the remaining rules
      if (live && same) begin
        base = e;
      end else begin
        base = empty_entry(identity);
      end
      base.identity = identity;
      base.time_stamp = time_now;

      start_unit = int'(d.offset);
      end_unit = start_unit + (int'(d.length) + 7) / 8;
      end_byte = 8 * start_unit + int'(d.length);

      // tiny first fragment
      if (d.offset == 0 && d.more && int'(d.length) < min_first) begin
        table_entry[port][index] = poison(base);
        return 4'd1;
      end

      // oversize
      oversize = 0;
      if (end_byte > MaxEnd) oversize = 1;
      if (d.length == 0) oversize = 1;
      if (d.more && (d.length % 8) != 0) oversize = 1;
      if (base.total_known && end_byte > base.total) oversize = 1;
      if (!d.more && base.total_known && end_byte != base.total) oversize = 1;
      if (!d.more) begin
        for (int r = 0; r < 4; r++) begin
          if (base.range_valid[r] && 8 * base.range_end[r] > end_byte) oversize = 1;
        end
      end
      if (oversize) begin
        table_entry[port][index] = poison(base);
        return 4'd3;
      end

      // overlap with a received range
      overlap = 0;
      for (int r = 0; r < 4; r++) begin
        if (base.range_valid[r] && start_unit < base.range_end[r] && base.range_start[r] < end_unit) begin
          overlap = 1;
        end
      end
      if (overlap) begin
        table_entry[port][index] = poison(base);
        return 4'd2;
      end

      // merge with touching ranges
      merged_start = start_unit;
      merged_end = end_unit;
      ranges_after = 1;
      for (int r = 0; r < 4; r++) begin
        if (base.range_valid[r]) begin
          if (base.range_end[r] == start_unit) begin
            merged_start = base.range_start[r];
          end else if (base.range_start[r] == end_unit) begin
            merged_end = base.range_end[r];
          end else begin
            ranges_after++;
          end
        end
      end
      if (ranges_after > 4) begin
        table_entry[port][index] = poison(base);
        return 4'd7;
      end

      // write the merged entry
      for (int r = 0; r < 4; r++) begin
        if (base.range_valid[r] && (base.range_end[r] == start_unit || base.range_start[r] == end_unit)) begin
          base.range_valid[r] = 0;
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (!base.range_valid[r]) begin
          base.range_valid[r] = 1;
          base.range_start[r] = merged_start;
          base.range_end[r] = merged_end;
          break;
        end
      end
      if (!d.more) begin
        base.total_known = 1;
        base.total = end_byte;
      end
      base.valid = 1;
      if (base.total_known && ranges_after == 1 && merged_start == 0 && merged_end == (base.total + 7) / 8) begin
        base.valid = 0;
      end
      table_entry[port][index] = base;
      return 4'd0;
    endfunction

    function entry_t poison(input entry_t base);
      entry_t e;
      e = base;
      e.valid = 1;
      e.poisoned = 1;
      return e;
    endfunction

    // budget request of one key in one window, in the bank's order
    function bit charge(input int key, input int window);
      bit over;
      if (budget_window[key] != window) begin
        budget_window[key] = window;
        budget_count[key] = 0;
      end
      over = budget_count[key] >= budget_limit;
      if (budget_count[key] < 65535) begin
        budget_count[key]++;
      end
      return over;
    endfunction

    function void count_verdict(input int port, input int code);
      if (counter[port][code] < 64'hFFFF_FFFF) begin
        counter[port][code]++;
      end
    endfunction

  endclass

endpackage
