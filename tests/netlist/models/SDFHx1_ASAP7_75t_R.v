// ----------------------------------------------------------------------------
// SDFHx1_ASAP7_75t_R.v  Scan flip-flop model for Verilator
// ----------------------------------------------------------------------------

// The kit model's sequential UDP passes data straight through under Verilator
// when the clock arrives through buffers, so a chain shifts several flops in
// one edge. Liberty: next_state (!D * !SE) + (!D * !SI) + (SE * !SI), QN = IQN.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);

  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= (!D & !SE) | (!D & !SI) | (SE & !SI);
  end

endmodule
