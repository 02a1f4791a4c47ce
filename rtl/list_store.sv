// ----------------------------------------------------------------------------
// list_store.sv  Shadow list and ping-pong list banks
// ----------------------------------------------------------------------------
module list_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              list_ready,
  input  logic [15:0]       entry_valid,
  input  logic [15:0][7:0]  entry_metric,
  input  logic [15:0][23:0] entry_pattern,
  input  logic              write_bank,
  input  logic [3:0]        write_row,
  input  logic              write_sof,
  input  logic [13:0]       write_tag,
  output logic              read_slot,
  output logic [3:0]        read_index,
  output logic [33:0]       read_word,
  output logic [13:0]       read_tag,
  input  logic              bist_sel,
  input  logic              bist_clear,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wdata,
  input  logic              bist_check,
  input  logic              bist_expect,
  output logic [1:0]        bist_fail
);

  logic             write_busy;
  logic [3:0]       write_count;
  logic             write_bank_held;
  logic [3:0]       write_row_held;
  logic             write_sof_held;
  logic [13:0]      write_tag_held;
  logic [14:0][32:0] shadow;
  logic [33:0]      write_word;

  logic             read_busy;
  logic [3:0]       read_count;
  logic             read_bank_held;
  logic [3:0]       read_row_held;
  logic             read_issued;
  logic [3:0]       read_issued_index;
  logic             read_issued_bank;

  logic [1:0]       write_request;
  logic [1:0]       read_request;
  logic [1:0]       bank_ce;
  logic [7:0]       bank_addr [2];
  logic [33:0]      bank_rdata [2];

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Write sequence, entries 0 to 15 in consecutive cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy  <= 1'b0;
      write_count <= '0;
    end else if (list_ready) begin
      write_busy  <= 1'b1;
      write_count <= '0;
    end else if (write_busy) begin
      write_busy  <= write_count != 4'd15;
      write_count <= write_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_ready) begin
      write_bank_held <= write_bank;
      write_row_held  <= write_row;
      write_sof_held  <= write_sof;
      write_tag_held  <= write_tag;
    end
  end

  // Shadow list
  // Entry 0 is written straight from the sorter in the first write cycle, in
  // which the shadow takes entries 1 to 15. The sorter may be refilled from
  // the next cycle on. In all other cycles the shadow shifts in zeros, so it
  // goes quiet after the last write without a hold path.
  always_ff @(posedge clk) begin
    if (write_busy && write_count == 4'd0) begin
      for (int k = 0; k < 15; k++) begin
        shadow[k] <= {entry_valid[k+1], entry_metric[k+1], entry_pattern[k+1]};
      end
    end else begin
      for (int k = 0; k < 14; k++) begin
        shadow[k] <= shadow[k+1];
      end
      shadow[14] <= '0;
    end
  end

  always_comb begin
    if (write_count == 4'd0) begin
      write_word = {write_sof_held, entry_valid[0], entry_metric[0], entry_pattern[0]};
    end else begin
      write_word = {write_sof_held, shadow[0]};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Read sequence, started by the last write
  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_count <= '0;
    end else if (write_busy && write_count == 4'd15) begin
      read_busy  <= 1'b1;
      read_count <= '0;
    end else if (read_busy) begin
      read_busy  <= read_count != 4'd15;
      read_count <= read_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy && write_count == 4'd15) begin
      read_bank_held <= write_bank_held;
      read_row_held  <= write_row_held;
      read_tag       <= write_tag_held;
    end
  end

  // Read data capture
  // The macro output is valid only in the cycle after a read, so it is taken
  // into flops with nothing but the bank select in front.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      read_issued <= read_busy;
      read_slot   <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_index <= read_count;
    read_issued_bank  <= read_bank_held;
    read_index        <= read_issued_index;
    read_word         <= read_issued_bank ? bank_rdata[1] : bank_rdata[0];
  end

  // ==========================================================================
  // List banks
  // ==========================================================================

  always_comb begin
    write_request[0] = write_busy & !write_bank_held;
    write_request[1] = write_busy &  write_bank_held;
    read_request[0]  = read_busy  & !read_bank_held;
    read_request[1]  = read_busy  &  read_bank_held;
    bank_ce          = write_request | read_request;
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = write_request[b] ? {write_row_held, write_count} : {read_row_held, read_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(write_request & read_request)))
        else $error("list bank read and written in one cycle");
    end
  end

  sram_256x34 u_list0 (
    .clk         (clk),
    .ce          (bank_ce[0]),
    .we          (write_request[0]),
    .addr        (bank_addr[0]),
    .wdata       (write_word),
    .rdata       (bank_rdata[0]),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sram_256x34 u_list1 (
    .clk         (clk),
    .ce          (bank_ce[1]),
    .we          (write_request[1]),
    .addr        (bank_addr[1]),
    .wdata       (write_word),
    .rdata       (bank_rdata[1]),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

endmodule
