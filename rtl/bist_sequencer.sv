// ----------------------------------------------------------------------------
// bist_sequencer.sv  March C- sequencer for every macro
// ----------------------------------------------------------------------------

module bist_sequencer #(
  parameter int ENGINES = 4,
  parameter int MACROS  = 2 + 2 * ENGINES
) (
  input  logic               clk,
  input  logic               rst,

  // Control from the tck domain
  input  logic               start_level,
  input  logic [MACROS-1:0]  start_mask,

  // Drain state of the data path
  input  logic               drained,

  // Status
  output logic               busy,
  output logic               done,
  output logic [MACROS-1:0]  fail_report,
  output logic               restart,

  // Macro bus
  output logic               bist_sel,
  output logic               bist_clear,
  output logic [ENGINES+1:0] bist_ce,
  output logic               bist_we,
  output logic [7:0]         bist_addr,
  output logic               bist_wdata,
  output logic               bist_check,
  output logic               bist_expect,
  input  logic [MACROS-1:0]  macro_fail
);

  // Read data reaches the sticky fail bits four cycles after the sequencer issues the read
  localparam logic [2:0] FLUSH_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DRAIN  = 3'd1,
    MARCH  = 3'd2,
    FLUSH  = 3'd3,
    FINISH = 3'd4
  } bist_state_t;

  bist_state_t       state;
  logic              start_sync;
  logic              armed;
  logic              fire;
  logic              drained_seen;
  logic [MACROS-1:0] mask;
  logic [2:0]        element;
  logic              phase;
  logic [7:0]        address;
  logic [2:0]        flush_count;
  logic              element_down;
  logic              last_phase;
  logic              last_address;
  logic              op_write;
  logic              op_value;

  // ==========================================================================
  // Start
  // ==========================================================================

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_level),
    .q   (start_sync)
  );

  // A start level must be seen low after reset or after the last start, so a level held high never restarts BIST
  assign fire = start_sync & armed & (state == IDLE);

  always_ff @(posedge clk) begin
    if (rst || fire) begin
      armed <= 1'b0;
    end else if (!start_sync) begin
      armed <= 1'b1;
    end
  end

  // The mask is sampled only under the synchronized start, so it must not be rewritten while start is set
  always_ff @(posedge clk) begin
    if (fire) begin
      mask <= start_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_seen <= 1'b0;
    end else begin
      drained_seen <= drained & (state == DRAIN);
    end
  end

  // ==========================================================================
  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // ==========================================================================

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign last_phase   = (element == 3'd0) | (element == 3'd5) | phase;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign op_write     = (element == 3'd0) | phase;

  // Value written, or expected by a read
  always_comb begin
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = phase;
      3'd2:    op_value = ~phase;
      3'd3:    op_value = phase;
      3'd4:    op_value = ~phase;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_sel    <= 1'b0;
      restart     <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      address     <= '0;
      flush_count <= '0;
    end else begin
      restart <= 1'b0;
      case (state)
        IDLE: begin
          if (fire) begin
            state <= DRAIN;
            busy  <= 1'b1;
            done  <= 1'b0;
          end
        end
        DRAIN: begin
          if (drained_seen) begin
            state    <= MARCH;
            bist_sel <= 1'b1;
            element  <= '0;
            phase    <= 1'b0;
            address  <= '0;
          end
        end
        MARCH: begin
          if (!last_phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state       <= FLUSH;
              flush_count <= FLUSH_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count - 3'd1;
          if (flush_count == 3'd1) begin
            state    <= FINISH;
            bist_sel <= 1'b0;
            restart  <= 1'b1;
          end
        end
        FINISH: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fail mask, stable while done is set; done rises one cycle after it is loaded
  always_ff @(posedge clk) begin
    if (state == FLUSH && flush_count == 3'd1) begin
      fail_report <= macro_fail & mask;
    end
  end

  // ==========================================================================
  // Macro bus, registered again in each collar
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_clear <= 1'b1;
      bist_ce    <= '0;
      bist_we    <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_clear <= fire;
      bist_check <= (state == MARCH) & ~op_write;
      bist_we    <= (state == MARCH) & op_write;
      for (int group = 0; group < ENGINES + 2; group++) begin
        if (group < 2) begin
          bist_ce[group] <= (state == MARCH) & mask[group];
        end else begin
          bist_ce[group] <= (state == MARCH) & (mask[2 * group - 2] | mask[2 * group - 1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_addr   <= address;
    bist_wdata  <= op_value;
    bist_expect <= op_value;
  end

endmodule
