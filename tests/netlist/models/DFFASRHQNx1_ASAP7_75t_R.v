// ----------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_R.v  Flip-flop with asynchronous set and reset
// ----------------------------------------------------------------------------

// Replaces the kit model, which rests on the same kind of sequential UDP as
// the scan flop's, and that UDP runs wrongly in Verilator.
// Liberty: next_state !D; clear !SETN (IQN low), preset !RESETN (IQN high),
// both active gives IQN low; QN = IQN. SETN released while RESETN is still
// low is not modelled, so the scripts require one of the two tied high.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);

  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
