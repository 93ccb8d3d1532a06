// Tick and window timebase

module frg_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tick_divider,
  input  logic [15:0] window_length,
  input  logic        restart,
  output logic [31:0] time_now,
  output logic [15:0] window_now,
  output logic        window_step
);

  logic [23:0] tick_left;
  logic [15:0] window_left;
  logic        tick;
  logic        tick_end;
  logic        window_end;

  // Count down clk cycles per tick and ticks per window, reloading at 1,
  // so that 0 and 1 both give a period of one. A write of either length
  // reloads both at once, so that it takes effect without a full old period.
  assign tick_end = tick_left <= 24'd1;
  assign window_end = window_left <= 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_left <= 24'd120000;
      tick <= 1'b0;
    end else begin
      tick <= tick_end;
      if (restart || tick_end) begin
        tick_left <= tick_divider;
      end else begin
        tick_left <= tick_left - 24'd1;
      end
    end
  end

  // Advance the time and the window a cycle after each tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_left <= 16'd1000;
      time_now <= '0;
      window_now <= '0;
      window_step <= 1'b0;
    end else begin
      window_step <= tick && window_end;
      if (tick) begin
        time_now <= time_now + 32'd1;
      end
      if (tick && window_end) begin
        window_now <= window_now + 16'd1;
      end
      if (restart || (tick && window_end)) begin
        window_left <= window_length;
      end else if (tick) begin
        window_left <= window_left - 16'd1;
      end
    end
  end

endmodule
