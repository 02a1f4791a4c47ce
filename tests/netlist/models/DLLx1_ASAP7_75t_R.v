// ----------------------------------------------------------------------------
// DLLx1_ASAP7_75t_R.v  Low-transparent latch model for Verilator
// ----------------------------------------------------------------------------

// Replaces the kit model, which rests on the same kind of sequential UDP as
// the scan flop's, and that UDP runs wrongly in Verilator.
// Liberty: latch IQ with enable !CLK and data_in D, Q = IQ.
module DLLx1_ASAP7_75t_R (Q, D, CLK);

  output reg Q;
  input      D;
  input      CLK;

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
