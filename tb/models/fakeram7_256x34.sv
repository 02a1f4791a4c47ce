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
  string         fault_list;
  string         fault_name;
  string         instance_name;
  integer        first;
  integer        i;
  integer        j;

  // Fault injection: +bist_fault=<text>[,<text>...] makes bit 0 stick at 1 in every instance whose path
  // contains one of the texts
  initial begin
    stuck_bit0    = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", fault_list)) begin
      first = 0;
      for (i = 0; i <= fault_list.len(); i = i + 1) begin
        if (i == fault_list.len() || fault_list[i] == ",") begin
          if (i > first) begin
            fault_name = fault_list.substr(first, i - 1);
            for (j = 0; j + fault_name.len() <= instance_name.len(); j = j + 1) begin
              if (instance_name.substr(j, j + fault_name.len() - 1) == fault_name) begin
                stuck_bit0 = 1'b1;
              end
            end
          end
          first = i + 1;
        end
      end
      if (stuck_bit0) begin
        $display("%m: bit 0 stuck at 1 on write");
      end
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
        mem[addr_in] <= stuck_bit0 ? (wd_in | {{(BITS-1){1'b0}}, 1'b1}) : wd_in;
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
