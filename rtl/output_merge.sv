// ----------------------------------------------------------------------------
// output_merge.sv  Engine result merge and east-edge output flops
// ----------------------------------------------------------------------------

module output_merge #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [ENGINES-1:0]        result_valid,
  input  logic [ENGINES-1:0]        result_sof,
  input  logic [ENGINES-1:0]        result_empty,
  input  logic [ENGINES-1:0][143:0] result_llr,
  output logic                      out_valid,
  output logic                      out_sof,
  output logic                      out_empty,
  output logic [143:0]              out_data
);

  logic         merged_valid;
  logic         merged_sof;
  logic         merged_empty;
  logic [143:0] merged_data;
  logic [2:0]   valid_count;

  // Engines run fixed schedules, so at most one result arrives in a cycle and an OR merge is enough
  always_comb begin
    merged_valid = 1'b0;
    merged_sof   = 1'b0;
    merged_empty = 1'b0;
    merged_data  = '0;
    valid_count  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      merged_valid = merged_valid | result_valid[e];
      merged_sof   = merged_sof   | (result_valid[e] & result_sof[e]);
      merged_empty = merged_empty | (result_valid[e] & result_empty[e]);
      merged_data  = merged_data  | ({144{result_valid[e]}} & result_llr[e]);
      valid_count  = valid_count + 3'(result_valid[e]);
    end
  end

  // Output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_empty <= 1'b0;
    end else begin
      out_valid <= merged_valid;
      out_sof   <= merged_sof;
      out_empty <= merged_empty;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= merged_data;
  end

  // One result per cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (valid_count <= 3'd1)
        else $error("output_merge: more than one engine result in a cycle");
    end
  end

endmodule
