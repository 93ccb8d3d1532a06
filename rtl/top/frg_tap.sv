// Test access port

module frg_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic [7:0] bist_status,
  input  logic       bist_ack,
  output logic       bist_request
);

  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDr,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIr,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } tap_state_t;

  localparam logic [3:0] InstIdcode = 4'b0001;
  localparam logic [3:0] InstMbistRun = 4'b1000;
  localparam logic [3:0] InstMbistStatus = 4'b1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;

  // Follow TMS through the IEEE 1149.1 state diagram
  always_comb begin
    case (state)
      TestLogicReset: state_next = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle: state_next = tms ? SelectDr : RunTestIdle;
      SelectDr: state_next = tms ? SelectIr : CaptureDr;
      CaptureDr: state_next = tms ? Exit1Dr : ShiftDr;
      ShiftDr: state_next = tms ? Exit1Dr : ShiftDr;
      Exit1Dr: state_next = tms ? UpdateDr : PauseDr;
      PauseDr: state_next = tms ? Exit2Dr : PauseDr;
      Exit2Dr: state_next = tms ? UpdateDr : ShiftDr;
      UpdateDr: state_next = tms ? SelectDr : RunTestIdle;
      SelectIr: state_next = tms ? TestLogicReset : CaptureIr;
      CaptureIr: state_next = tms ? Exit1Ir : ShiftIr;
      ShiftIr: state_next = tms ? Exit1Ir : ShiftIr;
      Exit1Ir: state_next = tms ? UpdateIr : PauseIr;
      PauseIr: state_next = tms ? Exit2Ir : PauseIr;
      Exit2Ir: state_next = tms ? UpdateIr : ShiftIr;
      UpdateIr: state_next = tms ? SelectDr : RunTestIdle;
      default: state_next = TestLogicReset;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction <= InstIdcode;
    end else begin
      case (state)
        TestLogicReset: instruction <= InstIdcode;
        CaptureIr: ir_shift <= 4'b0001;
        ShiftIr: ir_shift <= {tdi, ir_shift[3:1]};
        UpdateIr: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Data registers share one shift register, least significant bit out first
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        CaptureDr: begin
          case (instruction)
            InstIdcode: dr_shift <= frg_pkg::IdCode;
            InstMbistStatus: dr_shift <= {24'd0, bist_status};
            default: dr_shift <= '0;
          endcase
        end
        ShiftDr: begin
          case (instruction)
            InstIdcode: dr_shift <= {tdi, dr_shift[31:1]};
            InstMbistStatus: dr_shift <= {24'd0, tdi, dr_shift[7:1]};
            default: dr_shift <= {31'd0, tdi};
          endcase
        end
        default: ;
      endcase

      // Hold a memory test request until the clk side acknowledges it. A
      // level, unlike a toggle, never turns into a request when trst_n resets it.
      if (bist_ack) begin
        bist_request <= 1'b0;
      end else if (state == UpdateDr && instruction == InstMbistRun) begin
        bist_request <= 1'b1;
      end
    end
  end

  // Change TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == ShiftIr) begin
      tdo <= ir_shift[0];
    end else if (state == ShiftDr) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
