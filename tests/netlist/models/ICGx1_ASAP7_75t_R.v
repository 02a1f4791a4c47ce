// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Integrated clock gate model for Verilator
// ----------------------------------------------------------------------------

// Replaces the kit model, which rests on the same kind of sequential UDP as
// the scan flop's, and that UDP runs wrongly in Verilator.
// Liberty: statetable IQ = ENA + SE while CLK is low, held while high;
// GCLK = CLK & IQ.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg    enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
