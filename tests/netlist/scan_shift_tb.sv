// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD_NS  = 10.0;

  logic                clock;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   stimulus [0:MAX_CYCLES-1];
  string               stimulus_file;
  string               observed_file;
  int                  cycles;
  int                  handle;

  wire                 llr_out_valid;
  wire                 llr_out_sof;
  wire                 llr_out_empty;
  wire [143:0]         llr_out_data;
  wire                 ring_out_valid;
  wire [31:0]          ring_out_data;
  wire                 tap_tdo;

  // One waveform on both clocks, as the tester drives them in shift
  mildura_ldec dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .llr_in_valid   (1'b0),
    .llr_in_sof     (1'b0),
    .llr_in_data    (120'b0),
    .llr_out_valid  (llr_out_valid),
    .llr_out_sof    (llr_out_sof),
    .llr_out_empty  (llr_out_empty),
    .llr_out_data   (llr_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tms        (1'b0),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_in changes at the falling edge; scan_out is sampled 1 ns before each
  // rising edge, so the line written for cycle j holds what the rising edge j
  // is about to shift
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +observed and +cycles are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +cycles=%0d outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    handle = $fopen(observed_file, "w");
    if (handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", observed_file);
    end

    clock   = 1'b0;
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2 - 1.0);
      $fwrite(handle, "%h\n", scan_out);
      #1.0;
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
      scan_in = stimulus[(cycle + 1) % cycles];
    end

    $fclose(handle);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
