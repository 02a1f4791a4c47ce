// ----------------------------------------------------------------------------
// tap_controller.sv  IEEE 1149.1 TAP with BIST control and status
// ----------------------------------------------------------------------------

module tap_controller #(
  parameter int          MACROS              = 10,
  parameter logic [3:0]  IDCODE_VERSION      = 4'h1,
  parameter logic [15:0] IDCODE_PART         = 16'h4C44,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // BIST control, held in the tck domain
  output logic              bist_start,
  output logic [MACROS-1:0] bist_mask,

  // BIST status from the clk domain
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  localparam int CTRL_BITS   = 1 + MACROS;
  localparam int STATUS_BITS = 2 + MACROS;

  // Instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE     = 4'b0001;

  localparam logic [31:0] IDCODE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0]              state;
  logic [3:0]              state_next;
  logic [3:0]              instruction;
  logic [3:0]              instruction_shift;
  logic [31:0]             data_shift;
  logic [31:0]             data_shifted;
  logic [31:0]             data_capture;
  logic [CTRL_BITS-1:0]    bist_control;
  logic                    busy_sync;
  logic                    done_sync;
  logic [STATUS_BITS-1:0]  status;
  logic                    select_idcode;
  logic                    select_control;
  logic                    select_status;
  logic                    tdo_next;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n resets every TAP flop directly, with no tck edge needed
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update-IR and Test-Logic-Reset act on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Every code without a register of its own selects BYPASS
  assign select_idcode  = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_BIST_CTRL);
  assign select_status  = (instruction == IR_BIST_STATUS);

  // ==========================================================================
  // Data registers, one shift path
  // ==========================================================================

  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_done, bist_busy}),
    .q   ({done_sync, busy_sync})
  );

  // The fail mask is stable while done is set, so it is captured only under the synchronized done
  assign status = {bist_fail & {MACROS{done_sync}}, done_sync, busy_sync};

  always_comb begin
    data_capture = '0;
    if (select_idcode) begin
      data_capture = IDCODE;
    end else if (select_control) begin
      data_capture[CTRL_BITS-1:0] = bist_control;
    end else if (select_status) begin
      data_capture[STATUS_BITS-1:0] = status;
    end
  end

  // Shift towards tdo, with tdi entering at the selected register's top bit
  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    if (select_idcode) begin
      data_shifted[31] = tdi;
    end else if (select_control) begin
      data_shifted[CTRL_BITS-1] = tdi;
    end else if (select_status) begin
      data_shifted[STATUS_BITS-1] = tdi;
    end else begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Test-Logic-Reset clears BIST_CTRL however it is reached, as trst_n does
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_control <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_control <= '0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_control <= data_shift[CTRL_BITS-1:0];
    end
  end

  assign bist_start = bist_control[0];
  assign bist_mask  = bist_control[CTRL_BITS-1:1];

  // ==========================================================================
  // Test data out, on the falling edge
  // ==========================================================================

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
