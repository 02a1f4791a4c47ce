// ----------------------------------------------------------------------------
// mbist_collar.sv  BIST input mux and read compare at one macro
// ----------------------------------------------------------------------------

module mbist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,

  // Functional side
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,

  // Sequencer side
  input  logic             bist_sel,
  input  logic             bist_clear,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic             bist_fail,

  // Macro side
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  localparam int GROUP  = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic              test_clear;
  logic              test_ce;
  logic              test_we;
  logic [7:0]        test_addr;
  logic              test_wdata;
  logic              test_check;
  logic              test_expect;
  logic              compare_valid;
  logic              compare_expect;
  logic [GROUPS-1:0] group_mismatch;
  logic [WIDTH-1:0]  read_difference;
  logic              fail;

  // Sequencer signals registered beside the macro
  always_ff @(posedge clk) begin
    test_clear  <= bist_clear;
    test_ce     <= bist_ce;
    test_we     <= bist_we;
    test_addr   <= bist_addr;
    test_wdata  <= bist_wdata;
    test_check  <= bist_check;
    test_expect <= bist_expect;
  end

  // Macro input mux
  assign macro_ce    = bist_sel ? test_ce              : ce;
  assign macro_we    = bist_sel ? test_we              : we;
  assign macro_addr  = bist_sel ? test_addr            : addr;
  assign macro_wdata = bist_sel ? {WIDTH{test_wdata}}  : wdata;

  // Read data is valid one cycle after the macro takes the read
  always_ff @(posedge clk) begin
    compare_valid  <= test_check & test_ce;
    compare_expect <= test_expect;
  end

  // Compare in groups of 16 bits so the read path stays short
  assign read_difference = macro_rdata ^ {WIDTH{compare_expect}};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP;
    localparam int SIZE = (LOW + GROUP > WIDTH) ? WIDTH - LOW : GROUP;

    always_ff @(posedge clk) begin
      group_mismatch[g] <= compare_valid & (|read_difference[LOW +: SIZE]);
    end
  end

  // Sticky fail
  always_ff @(posedge clk) begin
    if (test_clear) begin
      fail <= 1'b0;
    end else if (|group_mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
