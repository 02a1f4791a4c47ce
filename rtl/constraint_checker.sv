// ----------------------------------------------------------------------------
// constraint_checker.sv  Run-length and parity check of a candidate
// ----------------------------------------------------------------------------
module constraint_checker (
  input  logic [23:0] pattern,
  output logic        pattern_valid
);

  logic long_run;
  logic even_parity;
  logic odd_parity;

  // Run of four ones, not wrapping
  always_comb begin
    long_run = 1'b0;
    for (int i = 0; i < 21; i++) begin
      long_run = long_run | (&pattern[i +: 4]);
    end
  end

  // Parity over even and odd positions
  always_comb begin
    even_parity = 1'b0;
    odd_parity  = 1'b0;
    for (int i = 0; i < 24; i += 2) begin
      even_parity = even_parity ^ pattern[i];
      odd_parity  = odd_parity  ^ pattern[i+1];
    end
  end

  assign pattern_valid = !long_run && !even_parity && !odd_parity;

endmodule
