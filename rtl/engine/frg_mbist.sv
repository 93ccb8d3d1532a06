// March C- controller

module frg_mbist
  import frg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  quiet,
  input  logic [EntryWidth-1:0] captured,
  output logic                  busy,
  output logic                  finish,
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_read,
  output logic                  done,
  output logic                  fail
);

  typedef enum logic [2:0] {
    Idle,
    Drain,
    Enter,
    Settle,
    March,
    Leave,
    Release
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic       check;
  logic       expect_read;
  logic       expect_check;
  logic       last_address;
  logic       last_element;
  logic       mismatch;

  // element 0 writes 0, 1 and 2 read and write upward, 3 and 4 downward, 5 reads 0
  assign bist_men = (state == March);
  assign bist_ren = (state == March) && ((element == 3'd5) || ((element != 3'd0) && !second));
  assign bist_wen = (state == March) && (element != 3'd5) && ((element == 3'd0) || second);
  assign bist_data = (element == 3'd1) || (element == 3'd3);
  assign last_address = (element == 3'd3 || element == 3'd4) ? (bist_addr == 9'd0) : (bist_addr == 9'h1ff);
  assign last_element = (element == 3'd5);
  assign busy = (state != Idle);

  // read data is captured one cycle after the read and compared in the next
  assign mismatch = check && (captured != {EntryWidth{expect_check}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      element <= '0;
      second <= 1'b0;
      bist_en <= 1'b0;
      bist_addr <= '0;
      bist_read <= 1'b0;
      expect_read <= 1'b0;
      check <= 1'b0;
      expect_check <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      bist_read <= bist_ren;
      expect_read <= (element == 3'd2) || (element == 3'd4);
      check <= bist_read;
      expect_check <= expect_read;
      finish <= 1'b0;
      fail <= fail || mismatch;
      case (state)
        Idle: begin
          if (start) begin
            state <= Drain;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        Drain: begin
          if (quiet) begin
            state <= Enter;
          end
        end
        Enter: begin
          state <= Settle;
          bist_en <= 1'b1;
          element <= '0;
          second <= 1'b0;
          bist_addr <= '0;
        end
        Settle: begin
          state <= March;
        end
        March: begin
          if ((element == 3'd0) || (element == 3'd5) || second) begin
            second <= 1'b0;
            if (last_address) begin
              if (last_element) begin
                state <= Leave;
              end else begin
                element <= element + 1'b1;
                bist_addr <= (element == 3'd2 || element == 3'd3) ? 9'h1ff : 9'd0;
              end
            end else if (element == 3'd3 || element == 3'd4) begin
              bist_addr <= bist_addr - 1'b1;
            end else begin
              bist_addr <= bist_addr + 1'b1;
            end
          end else begin
            second <= 1'b1;
          end
        end
        Leave: begin
          state <= Release;
          bist_en <= 1'b0;
        end
        // Release
        default: begin
          state <= Idle;
          finish <= 1'b1;
          done <= 1'b1;
        end
      endcase
    end
  end

endmodule
