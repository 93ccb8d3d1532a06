// Chugach-FRG common definitions

package frg_pkg;

  // descriptor fields, from bit 135 down
  localparam int DescWidth = 136;
  localparam int DescSrcHi = 135;
  localparam int DescSrcLo = 104;
  localparam int DescDstHi = 103;
  localparam int DescDstLo = 72;
  localparam int DescIdHi = 71;
  localparam int DescIdLo = 56;
  localparam int DescProtoHi = 55;
  localparam int DescProtoLo = 48;
  localparam int DescOffsetHi = 47;
  localparam int DescOffsetLo = 35;
  localparam int DescLengthHi = 34;
  localparam int DescLengthLo = 19;
  localparam int DescMoreFrag = 18;
  localparam int DescHandleHi = 17;
  localparam int DescHandleLo = 0;

  // identity: source, destination, identification, protocol
  localparam int IdentityWidth = 88;

  // context entry, 256 bits over four 64-bit SRAM words (word w in SRAM w)
  localparam int EntryWidth = 256;
  localparam int EntryValid = 255;
  localparam int EntryPoisoned = 254;
  localparam int EntryTotalKnown = 253;
  localparam int EntryTotalHi = 252;
  localparam int EntryTotalLo = 237;
  localparam int EntryTimeHi = 236;
  localparam int EntryTimeLo = 205;
  localparam int EntryIdentityHi = 204;
  localparam int EntryIdentityLo = 117;
  localparam int EntryRangeValidHi = 116;
  localparam int EntryRangeValidLo = 113;
  localparam int EntryRangeBase = 5;
  localparam int RangeWidth = 27;
  localparam int RangeCount = 4;
  localparam int ContextEntries = 512;

  // largest datagram end in bytes, 65,535 less a 20-byte header
  localparam int MaxDatagramEnd = 65515;

  // verdict codes
  localparam logic [3:0] CodeForward = 4'd0;
  localparam logic [3:0] CodeTiny = 4'd1;
  localparam logic [3:0] CodeOverlap = 4'd2;
  localparam logic [3:0] CodeOversize = 4'd3;
  localparam logic [3:0] CodeCollision = 4'd4;
  localparam logic [3:0] CodeStale = 4'd5;
  localparam logic [3:0] CodePoisoned = 4'd6;
  localparam logic [3:0] CodeHoles = 4'd7;
  localparam logic [3:0] CodeBudget = 4'd8;
  localparam logic [3:0] CodePowerLoss = 4'd9;
  localparam int CodeCount = 10;

  // budget link between an engine and the top
  localparam int BudgetKeyWidth = 11;
  localparam int BudgetCredits = 4;
  localparam int BudgetPending = 12;
  // answer slot numbers, ranks of a request among those of its key (0 to
  // BudgetPending - 1), and counts and thresholds (0 to BudgetPending)
  localparam int BudgetSlotWidth = $clog2(BudgetPending);
  localparam int BudgetCountWidth = $clog2(BudgetPending + 1);
  // Room under the limit from which every request of a bank operation
  // passes. An operation carries at most four engines' BudgetPending
  // requests, 48, and below 64 the room is its own low six bits.
  localparam int BudgetRoomWide = 64;

  // keyed hash
  localparam int HashKeyWidth = 96;
  localparam logic [95:0] HashKeyReset = 96'h6d5a_56da_255b_0ec2_4167_253d;
  localparam int IndexKeyStart = 95;
  localparam int BudgetKeyStart = 41;

  // register map, byte addresses
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegControl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegError = 12'h00C;
  localparam logic [11:0] RegIrqEnable = 12'h010;
  localparam logic [11:0] RegTickDivider = 12'h014;
  localparam logic [11:0] RegContextTimeout = 12'h018;
  localparam logic [11:0] RegMinFirst = 12'h01C;
  localparam logic [11:0] RegWindow = 12'h020;
  localparam logic [11:0] RegBudgetLimit = 12'h024;
  localparam logic [11:0] RegSettle = 12'h028;
  localparam logic [11:0] RegWakeTimeout = 12'h02C;
  localparam logic [11:0] RegHashKey0 = 12'h030;
  localparam logic [11:0] RegHashKey1 = 12'h034;
  localparam logic [11:0] RegHashKey2 = 12'h038;
  localparam logic [11:0] RegTimeNow = 12'h03C;
  localparam logic [11:0] RegWindowNow = 12'h040;
  localparam logic [11:0] RegCounterClear = 12'h044;
  localparam logic [11:0] RegCounterBase = 12'h100;

  localparam logic [31:0] IdValue = 32'h4652_4701;
  localparam logic [31:0] IdCode = 32'h1F4B_2001;

  // Toeplitz hash: every set input bit, from the most significant, adds
  // the key window that starts one bit further down
  function automatic logic [15:0] toeplitz(input logic [95:0] key, input logic [87:0] data,
                                           input int data_width, input int out_width,
                                           input int start);
    logic [15:0] result;
    logic [15:0] window;
    result = '0;
    for (int i = 0; i < data_width; i++) begin
      window = '0;
      for (int j = 0; j < out_width; j++) begin
        window[out_width-1-j] = key[start-i-j];
      end
      if (data[data_width-1-i]) begin
        result = result ^ window;
      end
    end
    return result;
  endfunction

endpackage
