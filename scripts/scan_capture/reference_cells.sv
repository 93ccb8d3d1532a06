// Reference flops with a state that can be set

package capture_reference;

  // Hierarchy above the design, taken off every name
  string prefix;

  // Raised before the capture edge to set every flop, and after it to read them
  event deposit;
  event collect;

  logic load_of [string];
  logic next_of [string];
  bit enrolled [string];

endpackage

// Reset flop, from the kit's Liberty function: IQ takes D at the rising edge
// of CLK and is cleared while RESET_B is low
module sg13g2_dfrbp_1 (
  output Q,
  output Q_N,
  input  CLK,
  input  D,
  input  RESET_B
);

  logic state;
  string name;

  assign Q = state;
  assign Q_N = ~state;

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0) begin
      state <= 1'b0;
    end else if (RESET_B === 1'b1) begin
      state <= D;
    end else begin
      state <= 1'bx;
    end
  end

  // Enrol on the first deposit, then take the loaded value if there is one
  always @(capture_reference::deposit) begin
    if (name == "") begin
      name = $sformatf("%m");
      name = name.substr(capture_reference::prefix.len(), name.len() - 1);
      capture_reference::enrolled[name] = 1'b1;
    end
    if (capture_reference::load_of.exists(name)) begin
      state = capture_reference::load_of[name];
    end
  end

  always @(capture_reference::collect) begin
    capture_reference::next_of[name] = state;
  end

endmodule
