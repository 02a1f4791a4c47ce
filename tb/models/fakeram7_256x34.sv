// ----------------------------------------------------------------------------
// fakeram7_256x34.sv  Simulation model of the fakeram7_256x34 macro
// ----------------------------------------------------------------------------

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 34;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg            stuck_bit0;
  reg            stuck_bit32;
  reg [BITS-1:0] written;
  string         fault_list;
  string         instance_name;
  integer        i;

  // Fault injection: +bist_fault=<text>[,<text>...] makes bit 0 stick at 1, and +bank_fault=<text>[,<text>...]
  // bit 32 (a list entry's valid bit) stick at 0, in every instance whose path contains one of the texts
  function automatic bit named(string list);
    string name;
    int    start;
    named = 1'b0;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > start) begin
          name = list.substr(start, k - 1);
          for (int m = 0; m + name.len() <= instance_name.len(); m++) begin
            if (instance_name.substr(m, m + name.len() - 1) == name) begin
              named = 1'b1;
            end
          end
        end
        start = k + 1;
      end
    end
  endfunction

  initial begin
    stuck_bit0    = 1'b0;
    stuck_bit32   = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", fault_list)) begin
      stuck_bit0 = named(fault_list);
    end
    if ($value$plusargs("bank_fault=%s", fault_list)) begin
      stuck_bit32 = named(fault_list);
    end
    if (stuck_bit0) begin
      $display("%m: bit 0 stuck at 1 on write");
    end
    if (stuck_bit32) begin
      $display("%m: bit 32 stuck at 0 on write");
    end
  end

  // The kit's model ORs a write into the old word; this one replaces it
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < WORD_DEPTH; i = i + 1) begin
          mem[i] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        written     = wd_in;
        written[0]  = written[0] | stuck_bit0;
        written[32] = written[32] & !stuck_bit32;
        mem[addr_in] <= written;
      end
      rd_out <= mem[addr_in];
    end else begin
      if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
        for (i = 0; i < WORD_DEPTH; i = i + 1) begin
          mem[i] <= {BITS{1'bx}};
        end
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
