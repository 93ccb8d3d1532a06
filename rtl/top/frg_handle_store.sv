// Handle store of one port

module frg_handle_store #(
  parameter int PointerWidth = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_next,
  output logic        port_open,
  input  logic        accept,
  input  logic [17:0] accept_handle,
  input  logic        verdict_valid,
  input  logic [17:0] verdict_handle,
  input  logic        power_lost,
  output logic        flush_valid,
  output logic [3:0]  flush_code,
  output logic [17:0] flush_handle,
  output logic        flushing,
  output logic        empty
);

  localparam int Depth = 1 << PointerWidth;

  logic [Depth-1:0][17:0]    handle;
  logic [PointerWidth-1:0]   write_pointer;
  logic [PointerWidth-1:0]   read_pointer;
  logic [PointerWidth:0]     count;
  logic [PointerWidth:0]     count_next;
  logic                      pop;
  logic                      flush_pop;
  logic                      flushing_next;

  // Remove a handle with its verdict, or one a cycle while flushing
  assign flush_pop = flushing && count != '0;
  assign pop = verdict_valid || flush_pop;
  assign count_next = count + {{PointerWidth{1'b0}}, accept} - {{PointerWidth{1'b0}}, pop};
  assign flushing_next = power_lost || (flushing && count_next != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      flushing <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      flushing <= flushing_next;
    end
  end

  // Clock each entry only when it is written
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [17:0] stored;

    assign write_enable = accept && write_pointer == PointerWidth'(i);

    frg_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= accept_handle;
    end

    assign handle[i] = stored;
  end

  // Send power-loss verdicts from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      flush_handle <= '0;
    end else begin
      flush_valid <= flush_pop;
      flush_handle <= flush_pop ? handle[read_pointer] : 18'd0;
    end
  end

  assign flush_code = flush_valid ? frg_pkg::CodePowerLoss : 4'd0;

  // Open the port only when a descriptor can be stored at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= open_next && !flushing_next && count_next < (PointerWidth + 1)'(Depth);
    end
  end

  assign empty = count == '0 && !flushing;

  // Check that verdicts return in order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(verdict_valid && count == '0))
        else $error("verdict without an accepted descriptor");
      assert (!(verdict_valid && verdict_handle != handle[read_pointer]))
        else $error("verdict handle out of order");
      assert (!(accept && count == (PointerWidth + 1)'(Depth)))
        else $error("descriptor accepted into a full handle store");
    end
  end

endmodule
