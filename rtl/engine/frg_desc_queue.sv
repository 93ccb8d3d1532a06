// Descriptor queue

module frg_desc_queue
  import frg_pkg::*;
#(
  parameter int Depth = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 allow,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DescWidth-1:0] in_data,
  output logic                 out_valid,
  output logic [DescWidth-1:0] out_data,
  input  logic                 out_take,
  output logic                 empty
);

  localparam int CountWidth = $clog2(Depth + 1);

  logic [Depth-1:0]      write_slot;
  logic [Depth-1:0]      read_slot;
  logic [CountWidth-1:0] count;
  logic [CountWidth-1:0] count_kept;
  logic                  ready_if_push;
  logic                  ready_if_idle;
  logic                  push;
  logic [DescWidth-1:0]  slots [Depth];

  assign push = in_valid && in_ready;

  // slot banks, each clocked only when written
  for (genvar i = 0; i < Depth; i++) begin : g_slot
    logic [DescWidth-1:0] slot;
    logic                 slot_clk;

    frg_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_slot[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= in_data;
    end

    assign slots[i] = slot;
  end

  // Decide readiness for both outcomes of the handshake, so that desc_valid only selects one.
  assign count_kept = count - CountWidth'(out_take);
  assign ready_if_push = allow && (count_kept < CountWidth'(Depth - 1));
  assign ready_if_idle = allow && (count_kept < CountWidth'(Depth));

  // Keep both pointers one-hot, so the input enables and the head select are single gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= Depth'(1);
      read_slot <= Depth'(1);
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[Depth-2:0], write_slot[Depth-1]};
      end
      if (out_take) begin
        read_slot <= {read_slot[Depth-2:0], read_slot[Depth-1]};
      end
      count <= count_kept + CountWidth'(push);
      in_ready <= push ? ready_if_push : ready_if_idle;
    end
  end

  // head
  always_comb begin
    out_data = '0;
    for (int i = 0; i < Depth; i++) begin
      out_data = out_data | (slots[i] & {DescWidth{read_slot[i]}});
    end
  end

  assign out_valid = (count != '0);
  assign empty = (count == '0);

endmodule
