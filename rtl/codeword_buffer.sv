// ----------------------------------------------------------------------------
// codeword_buffer.sv  Two-bank codeword buffer, 512 slots
// ----------------------------------------------------------------------------

module codeword_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,

  // Write side
  input  logic         write_valid,
  input  logic [120:0] write_word,
  output logic         full,

  // Read side
  input  logic         read_enable,
  output logic         read_issue,
  output logic         read_valid,
  output logic [120:0] read_word,
  output logic         empty,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic [1:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  logic [9:0]   write_pointer;
  logic [9:0]   read_pointer;
  logic [9:0]   free_pointer;
  logic         waiting;
  logic         read_pending;
  logic         read_pending_bank;
  logic         read_conflict;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [1:0]   bank_ce;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  // Pointers carry one wrap bit above the 512 slots, so counts come from comparing registers, not from adders
  assign waiting = (write_pointer != read_pointer);
  assign full    = (write_pointer ^ free_pointer) == 10'h200;
  assign empty   = (write_pointer == free_pointer) & ~read_valid;

  // Read arbitration: a write always wins its bank
  assign read_conflict = write_valid & (write_pointer[0] == read_pointer[0]);
  assign read_issue    = waiting & read_enable & ~read_conflict;

  // A slot is freed when its read data is captured, never when the read is issued
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (read_pending) begin
        free_pointer <= free_pointer + 10'd1;
      end
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_bank <= read_pointer[0];
    end
  end

  // Bank controls
  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign bank_write[b] = write_valid & (write_pointer[0] == 1'(b));
    assign bank_read[b]  = read_issue & (read_pointer[0] == 1'(b));
    assign bank_ce[b]    = bank_write[b] | bank_read[b];
    assign bank_addr[b]  = bank_write[b] ? write_pointer[8:1] : read_pointer[8:1];
  end

  // Macros
  sram_256x128 u_bank0 (
    .clk         (clk),
    .ce          (bank_ce[0]),
    .we          (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       ({7'd0, write_word}),
    .rdata       (bank_rdata[0]),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sram_256x128 u_bank1 (
    .clk         (clk),
    .ce          (bank_ce[1]),
    .we          (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       ({7'd0, write_word}),
    .rdata       (bank_rdata[1]),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // Read data capture
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= read_pending_bank ? bank_rdata[1][120:0] : bank_rdata[0][120:0];
    end
  end

endmodule
