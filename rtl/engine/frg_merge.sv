// Range check and merge

module frg_merge
  import frg_pkg::*;
(
  input  logic [EntryWidth-1:0]    entry,
  input  logic [IdentityWidth-1:0] identity,
  input  logic [12:0]              range_start,
  input  logic [13:0]              range_stop,
  input  logic [16:0]              end_bytes,
  input  logic                     last,
  input  logic                     tiny,
  input  logic                     oversize_desc,
  input  logic [31:0]              time_now,
  input  logic [31:0]              threshold,
  input  logic                     early,
  output logic [EntryWidth-1:0]    result,
  output logic                     write,
  output logic [2:0]               code
);

  logic                     entry_valid;
  logic                     entry_poisoned;
  logic                     entry_known;
  logic [15:0]              entry_total;
  logic [31:0]              entry_time;
  logic [IdentityWidth-1:0] entry_identity;
  logic [RangeCount-1:0]    entry_ranges;
  logic [12:0]              starts [RangeCount];
  logic [13:0]              stops [RangeCount];

  logic                  wrapped;
  logic                  reached;
  logic                  stale;
  logic                  same;
  logic                  live;
  logic                  collision;
  logic                  expired;
  logic                  poisoned_hit;
  logic                  untouched;
  logic                  keep;
  logic [RangeCount-1:0] base_ranges;
  logic                  base_known;

  logic [RangeCount-1:0] overlaps;
  logic [RangeCount-1:0] touches_left;
  logic [RangeCount-1:0] touches_right;
  logic [RangeCount-1:0] beyond;
  logic [RangeCount-1:0] left;
  logic [RangeCount-1:0] right;
  logic [RangeCount-1:0] free;
  logic [RangeCount-1:0] first_free;
  logic [RangeCount-1:0] slot;
  logic [RangeCount-1:0] others;
  logic                  overlap;
  logic                  holes;
  logic                  past_total;
  logic                  last_mismatch;
  logic                  last_short;
  logic                  oversize;
  logic                  poison;
  logic                  merge;

  logic [12:0]           left_start;
  logic [13:0]           right_stop;
  logic [12:0]           merged_start;
  logic [13:0]           merged_stop;
  logic [RangeCount-1:0] merged_ranges;
  logic                  known_next;
  logic [15:0]           total_next;
  logic [13:0]           total_stop;
  logic [13:0]           target;
  logic [RangeCount-1:0] starts_zero;
  logic [RangeCount-1:0] stops_full;
  logic                  start_zero;
  logic                  stop_full;
  logic                  complete;

  // entry fields
  assign entry_valid = entry[EntryValid];
  assign entry_poisoned = entry[EntryPoisoned];
  assign entry_known = entry[EntryTotalKnown];
  assign entry_total = entry[EntryTotalHi:EntryTotalLo];
  assign entry_time = entry[EntryTimeHi:EntryTimeLo];
  assign entry_identity = entry[EntryIdentityHi:EntryIdentityLo];
  assign entry_ranges = entry[EntryRangeValidHi:EntryRangeValidLo];

  for (genvar r = 0; r < RangeCount; r++) begin : g_field
    assign starts[r] = entry[EntryRangeBase+RangeWidth*r+14+:13];
    assign stops[r] = entry[EntryRangeBase+RangeWidth*r+:14];
  end

  // The threshold is time_now - timeout - 1, prepared a cycle ahead, so that two comparisons
  // replace a subtraction and a comparison here. Early marks a threshold below 0.
  assign wrapped = (time_now < entry_time);
  assign reached = (entry_time <= threshold);
  assign stale = wrapped ? (!early || reached) : (!early && reached);

  // entry state, decided before the descriptor
  assign same = (entry_identity == identity);
  assign live = entry_valid && !stale;
  assign collision = live && !same;
  assign expired = entry_valid && stale && same;
  assign poisoned_hit = live && same && entry_poisoned;
  assign untouched = collision || poisoned_hit;
  assign keep = live && same;
  assign base_ranges = keep ? entry_ranges : '0;
  assign base_known = keep && entry_known;

  // compare against every stored range
  for (genvar r = 0; r < RangeCount; r++) begin : g_compare
    assign overlaps[r] = ({1'b0, range_start} < stops[r]) && ({1'b0, starts[r]} < range_stop);
    assign touches_left[r] = (stops[r] == {1'b0, range_start});
    assign touches_right[r] = ({1'b0, starts[r]} == range_stop);
    assign beyond[r] = (stops[r] > end_bytes[16:3]);
  end

  // descriptor rules
  assign overlap = |(base_ranges & overlaps);
  assign left = base_ranges & touches_left;
  assign right = base_ranges & touches_right;
  assign free = ~base_ranges;
  assign holes = !(|left) && !(|right) && !(|free);
  assign past_total = base_known && (end_bytes > {1'b0, entry_total});
  assign last_mismatch = last && base_known && (end_bytes != {1'b0, entry_total});
  assign last_short = last && |(base_ranges & beyond);
  assign oversize = oversize_desc || past_total || last_mismatch || last_short;
  assign poison = !untouched && !expired && (tiny || oversize || overlap || holes);
  assign merge = !untouched && !expired && !(tiny || oversize || overlap || holes);

  always_comb begin
    if (collision) begin
      code = CodeCollision[2:0];
    end else if (expired) begin
      code = CodeStale[2:0];
    end else if (poisoned_hit) begin
      code = CodePoisoned[2:0];
    end else if (tiny) begin
      code = CodeTiny[2:0];
    end else if (oversize) begin
      code = CodeOversize[2:0];
    end else if (overlap) begin
      code = CodeOverlap[2:0];
    end else if (holes) begin
      code = CodeHoles[2:0];
    end else begin
      code = CodeForward[2:0];
    end
  end

  // merged range and its slot
  assign first_free = free & (~free + 1'b1);

  // Ranges never overlap, so at most one range touches each end.
  always_comb begin
    left_start = '0;
    right_stop = '0;
    for (int r = 0; r < RangeCount; r++) begin
      left_start = left_start | (starts[r] & {13{left[r]}});
      right_stop = right_stop | (stops[r] & {14{right[r]}});
    end
  end

  assign merged_start = (|left) ? left_start : range_start;
  assign merged_stop = (|right) ? right_stop : range_stop;

  assign slot = (|left) ? left : ((|right) ? right : first_free);
  assign others = base_ranges & ~left & ~right;
  assign merged_ranges = others | slot;

  // total and completion
  assign known_next = base_known || last;
  assign total_next = last ? end_bytes[15:0] : entry_total;
  assign total_stop = {1'b0, entry_total[15:3]} + {13'b0, (entry_total[2:0] != 3'b0)};
  assign target = last ? range_stop : total_stop;

  // Test each stored range against the datagram's bounds, so the test does not wait for the merged range.
  for (genvar r = 0; r < RangeCount; r++) begin : g_bound
    assign starts_zero[r] = (starts[r] == 13'b0);
    assign stops_full[r] = (stops[r] == target);
  end

  assign start_zero = (|left) ? |(left & starts_zero) : (range_start == 13'b0);
  assign stop_full = (|right) ? |(right & stops_full) : (range_stop == target);
  assign complete = known_next && (others == '0) && start_zero && stop_full;

  // entry written back
  always_comb begin
    result = entry;
    if (expired) begin
      result[EntryValid] = 1'b0;
    end else if (!untouched) begin
      result[EntryValid] = poison || !complete;
      result[EntryPoisoned] = poison;
      result[EntryTotalKnown] = poison ? base_known : known_next;
      result[EntryTotalHi:EntryTotalLo] = poison ? entry_total : total_next;
      result[EntryTimeHi:EntryTimeLo] = time_now;
      result[EntryIdentityHi:EntryIdentityLo] = identity;
      result[EntryRangeValidHi:EntryRangeValidLo] = poison ? base_ranges : merged_ranges;
      for (int r = 0; r < RangeCount; r++) begin
        if (merge && slot[r]) begin
          result[EntryRangeBase+RangeWidth*r+14+:13] = merged_start;
          result[EntryRangeBase+RangeWidth*r+:14] = merged_stop;
        end
      end
    end
  end

  assign write = !untouched;

endmodule
