// Budget request link

module frg_budget_link
  import frg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pending,
  output logic request,
  input  logic credit,
  input  logic answer,
  output logic idle
);

  logic [2:0] credits;
  logic [BudgetCountWidth-1:0] outstanding;

  // send only with a credit and room for the answer
  assign request = pending && (credits != 3'd0) && (outstanding != BudgetCountWidth'(BudgetPending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(BudgetCredits);
      outstanding <= '0;
    end else begin
      if (request && !credit) begin
        credits <= credits - 1'b1;
      end else if (credit && !request) begin
        credits <= credits + 1'b1;
      end
      if (request && !answer) begin
        outstanding <= outstanding + 1'b1;
      end else if (answer && !request) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign idle = (outstanding == '0);

  // The top returns no more credits than it was given.
  assert property (@(posedge clk) disable iff (!rst_n) credit |-> (credits != 3'(BudgetCredits)) || request);

endmodule
