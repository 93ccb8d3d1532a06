// Pending verdicts

module frg_verdict_store
  import frg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [2:0]  push_code,
  input  logic [17:0] push_handle,
  input  logic        answer,
  input  logic        answer_over,
  output logic        vrd_valid,
  output logic [3:0]  vrd_code,
  output logic [17:0] vrd_handle,
  output logic        empty
);

  localparam int PointerWidth = BudgetSlotWidth;

  // the slot after a slot, in a ring of BudgetPending
  function automatic logic [PointerWidth-1:0] next_slot(input logic [PointerWidth-1:0] slot);
    return (slot == PointerWidth'(BudgetPending - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [PointerWidth-1:0]  push_pointer;
  logic [PointerWidth-1:0]  answer_pointer;
  logic [PointerWidth-1:0]  emit_pointer;
  logic [BudgetPending-1:0] merged;
  logic [BudgetPending-1:0] answered;
  logic [BudgetPending-1:0] over;
  logic [2:0]               codes [BudgetPending];
  logic [17:0]              handles [BudgetPending];
  logic [BudgetPending-1:0] slot_clk;
  logic                     emit;
  logic [3:0]               emit_code;

  // slots, written once per descriptor
  for (genvar i = 0; i < BudgetPending; i++) begin : g_slot
    logic [2:0]  code;
    logic [17:0] handle;

    frg_clock_gate u_gate (
      .clk(clk),
      .enable(push && (push_pointer == PointerWidth'(i))),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      code <= push_code;
      handle <= push_handle;
    end

    assign codes[i] = code;
    assign handles[i] = handle;
  end

  // oldest verdict leaves once both the merge and its budget answer are in
  assign emit = merged[emit_pointer] && answered[emit_pointer];

  always_comb begin
    emit_code = {1'b0, codes[emit_pointer]};
    if ((emit_code == CodeForward) && over[emit_pointer]) begin
      emit_code = CodeBudget;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= '0;
      answer_pointer <= '0;
      emit_pointer <= '0;
      merged <= '0;
      answered <= '0;
      over <= '0;
    end else begin
      if (push) begin
        merged[push_pointer] <= 1'b1;
        push_pointer <= next_slot(push_pointer);
      end
      if (answer) begin
        answered[answer_pointer] <= 1'b1;
        over[answer_pointer] <= answer_over;
        answer_pointer <= next_slot(answer_pointer);
      end
      if (emit) begin
        merged[emit_pointer] <= 1'b0;
        answered[emit_pointer] <= 1'b0;
        emit_pointer <= next_slot(emit_pointer);
      end
    end
  end

  // verdict register, all zero between verdicts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_code <= '0;
      vrd_handle <= '0;
    end else begin
      vrd_valid <= emit;
      vrd_code <= emit ? emit_code : '0;
      vrd_handle <= emit ? handles[emit_pointer] : '0;
    end
  end

  assign empty = (merged == '0) && (answered == '0);

  // A slot is reused only after its verdict has left.
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !merged[push_pointer]);
  assert property (@(posedge clk) disable iff (!rst_n) answer |-> !answered[answer_pointer]);

endmodule
