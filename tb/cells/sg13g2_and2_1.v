// Kit AND gate, function only

module sg13g2_and2_1 (
  output X,
  input A,
  input B
);

  assign X = A & B;

endmodule
