// Tick and window timebase

module frg_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tick_divider,
  input  logic [15:0] window_length,
  output logic [31:0] time_now,
  output logic [15:0] window_now,
  output logic        window_step
);

  logic [23:0] tick_count;
  logic [15:0] window_count;
  logic        tick;
  logic        window_end;

  // Count clk cycles per tick, 0 counting as 1
  assign tick = tick_divider <= 24'd1 || tick_count >= tick_divider - 24'd1;

  // Count ticks per window, 0 counting as 1
  assign window_end = window_length <= 16'd1 || window_count >= window_length - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      window_count <= '0;
      time_now <= '0;
      window_now <= '0;
      window_step <= 1'b0;
    end else begin
      window_step <= tick && window_end;
      if (tick) begin
        tick_count <= '0;
        time_now <= time_now + 32'd1;
        if (window_end) begin
          window_count <= '0;
          window_now <= window_now + 16'd1;
        end else begin
          window_count <= window_count + 16'd1;
        end
      end else begin
        tick_count <= tick_count + 24'd1;
      end
    end
  end

endmodule
