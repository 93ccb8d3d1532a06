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
  input  logic [15:0]              timeout,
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

  logic [31:0]           age;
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

  logic [12:0]           merged_start;
  logic [13:0]           merged_stop;
  logic [RangeCount-1:0] merged_ranges;
  logic                  known_next;
  logic [15:0]           total_next;
  logic [13:0]           total_stop;
  logic [13:0]           target;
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

  // entry state, decided before the descriptor
  assign age = time_now - entry_time;
  assign stale = (age > {16'b0, timeout});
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

  always_comb begin
    merged_start = range_start;
    merged_stop = range_stop;
    for (int r = 0; r < RangeCount; r++) begin
      if (left[r]) begin
        merged_start = starts[r];
      end
      if (right[r]) begin
        merged_stop = stops[r];
      end
    end
  end

  assign slot = (|left) ? left : ((|right) ? right : first_free);
  assign others = base_ranges & ~left & ~right;
  assign merged_ranges = others | slot;

  // total and completion
  assign known_next = base_known || last;
  assign total_next = last ? end_bytes[15:0] : entry_total;
  assign total_stop = {1'b0, entry_total[15:3]} + {13'b0, (entry_total[2:0] != 3'b0)};
  assign target = last ? range_stop : total_stop;
  assign complete = known_next && (others == '0) && (merged_start == 13'b0) && (merged_stop == target);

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
