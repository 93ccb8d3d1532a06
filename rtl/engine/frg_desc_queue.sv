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

  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth = $clog2(Depth + 1);

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic [CountWidth-1:0]   count_next;
  logic                    push;
  logic [DescWidth-1:0]    slots [Depth];
  logic [Depth-1:0]        slot_clk;

  assign push = in_valid && in_ready;

  // slot banks, each clocked only when written
  for (genvar i = 0; i < Depth; i++) begin : g_slot
    logic [DescWidth-1:0] slot;

    frg_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == PointerWidth'(i))),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot <= in_data;
    end

    assign slots[i] = slot;
  end

  // pointers and fill
  always_comb begin
    count_next = count;
    if (push && !out_take) begin
      count_next = count + 1'b1;
    end else if (out_take && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PointerWidth'(Depth - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (out_take) begin
        read_pointer <= (read_pointer == PointerWidth'(Depth - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      in_ready <= allow && (count_next < CountWidth'(Depth));
    end
  end

  // head
  assign out_valid = (count != '0);
  assign out_data = slots[read_pointer];
  assign empty = (count == '0);

endmodule
