// ----------------------------------------------------------------------------
// ring_node.sv  Register ring node with configuration and counter reads
// ----------------------------------------------------------------------------

module ring_node #(
  parameter logic [6:0] NODE_ID = 7'd5
) (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Configuration registers
  output logic [3:0]  scale,
  output logic [4:0]  sat,
  output logic [4:0]  list_size,

  // Counter snapshot
  input  logic [31:0] snapshot_in,
  input  logic [31:0] snapshot_out,
  input  logic [31:0] snapshot_dropped,
  input  logic [31:0] snapshot_empty
);

  // Register addresses
  localparam logic [7:0] ADDR_LLR_SCALE   = 8'h00;
  localparam logic [7:0] ADDR_LLR_SAT     = 8'h01;
  localparam logic [7:0] ADDR_LIST_SIZE   = 8'h02;
  localparam logic [7:0] ADDR_CW_IN_LO    = 8'h10;
  localparam logic [7:0] ADDR_CW_IN_HI    = 8'h11;
  localparam logic [7:0] ADDR_CW_OUT_LO   = 8'h12;
  localparam logic [7:0] ADDR_CW_OUT_HI   = 8'h13;
  localparam logic [7:0] ADDR_CW_DROP_LO  = 8'h14;
  localparam logic [7:0] ADDR_CW_DROP_HI  = 8'h15;
  localparam logic [7:0] ADDR_CW_EMPTY_LO = 8'h16;
  localparam logic [7:0] ADDR_CW_EMPTY_HI = 8'h17;

  // Reset values
  localparam logic [3:0] SCALE_DEFAULT     = 4'd8;
  localparam logic [4:0] SAT_DEFAULT       = 5'd31;
  localparam logic [4:0] LIST_SIZE_DEFAULT = 5'd16;

  logic        frame_write;
  logic [6:0]  frame_node;
  logic [7:0]  frame_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] frame_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        frame_ours;
  logic        register_write;
  logic        register_read;
  logic [4:0]  list_size_written;
  logic [15:0] read_data;
  logic [15:0] hold_in;
  logic [15:0] hold_out;
  logic [15:0] hold_dropped;
  logic [15:0] hold_empty;

  // Frame fields
  assign frame_write    = ring_in_data[31];
  assign frame_node     = ring_in_data[30:24];
  assign frame_address  = ring_in_data[23:16];
  assign frame_data     = ring_in_data[15:0];
  assign frame_ours     = ring_in_valid & (frame_node == NODE_ID);
  assign register_write = frame_ours & frame_write;
  assign register_read  = frame_ours & ~frame_write;

  // List size written as 0 is stored as 1, and above 16 as 16
  always_comb begin
    if (frame_data[4:0] == 5'd0) begin
      list_size_written = 5'd1;
    end else if (frame_data[4:0] > 5'd16) begin
      list_size_written = 5'd16;
    end else begin
      list_size_written = frame_data[4:0];
    end
  end

  // Configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scale     <= SCALE_DEFAULT;
      sat       <= SAT_DEFAULT;
      list_size <= LIST_SIZE_DEFAULT;
    end else if (register_write) begin
      if (frame_address == ADDR_LLR_SCALE) begin
        scale <= frame_data[3:0];
      end
      if (frame_address == ADDR_LLR_SAT) begin
        sat <= frame_data[4:0];
      end
      if (frame_address == ADDR_LIST_SIZE) begin
        list_size <= list_size_written;
      end
    end
  end

  // Read data
  always_comb begin
    case (frame_address)
      ADDR_LLR_SCALE:   read_data = {12'd0, scale};
      ADDR_LLR_SAT:     read_data = {11'd0, sat};
      ADDR_LIST_SIZE:   read_data = {11'd0, list_size};
      ADDR_CW_IN_LO:    read_data = snapshot_in[15:0];
      ADDR_CW_IN_HI:    read_data = hold_in;
      ADDR_CW_OUT_LO:   read_data = snapshot_out[15:0];
      ADDR_CW_OUT_HI:   read_data = hold_out;
      ADDR_CW_DROP_LO:  read_data = snapshot_dropped[15:0];
      ADDR_CW_DROP_HI:  read_data = hold_dropped;
      ADDR_CW_EMPTY_LO: read_data = snapshot_empty[15:0];
      ADDR_CW_EMPTY_HI: read_data = hold_empty;
      default:          read_data = 16'd0;
    endcase
  end

  // High halves held from the snapshot read with the low half
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      hold_in      <= '0;
      hold_out     <= '0;
      hold_dropped <= '0;
      hold_empty   <= '0;
    end else if (register_read) begin
      if (frame_address == ADDR_CW_IN_LO) begin
        hold_in <= snapshot_in[31:16];
      end
      if (frame_address == ADDR_CW_OUT_LO) begin
        hold_out <= snapshot_out[31:16];
      end
      if (frame_address == ADDR_CW_DROP_LO) begin
        hold_dropped <= snapshot_dropped[31:16];
      end
      if (frame_address == ADDR_CW_EMPTY_LO) begin
        hold_empty <= snapshot_empty[31:16];
      end
    end
  end

  // Every frame leaves one cycle after it arrives
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= '0;
      end else if (register_read) begin
        ring_out_data <= {ring_in_data[31:16], read_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
