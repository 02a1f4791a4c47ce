// ----------------------------------------------------------------------------
// mildura_ldec_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mildura_ldec_tb;

  // ==========================================================================
  // Design figures
  // ==========================================================================

  // Cycles from the input beat to the earliest dispatch, to the output without
  // waiting, and to the buffer write, as measured on the RTL
  localparam int DISPATCH_DELAY   = 4;
  localparam int PIPELINE_LATENCY = 78;
  localparam int WRITE_DELAY      = 1;
  localparam int READ_LEAD        = 2;

  localparam int LATENCY_LIMIT    = 96;
  localparam int WAIT_BUDGET      = LATENCY_LIMIT - PIPELINE_LATENCY;
  localparam int ENGINE_INTERVAL  = 32;
  localparam int BUFFER_DEPTH     = 512;
  localparam int CODEWORDS        = 4096;
  localparam int CHOSEN_CASES     = 64;
  localparam int ERROR_LIMIT      = 5;
  localparam int SEARCH_LIMIT     = 2048;

  localparam real RING_PERIOD     = 8.0;
  localparam real TCK_HALF        = 20.0;
  localparam real NEVER           = 1.0e15;

  localparam logic [6:0]  NODE_ID = 7'd5;
  localparam logic [31:0] IDCODE  = 32'h14C4_4001;

  // Ring registers
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h00;
  localparam logic [7:0] ADDR_LLR_SAT   = 8'h01;
  localparam logic [7:0] ADDR_LIST_SIZE = 8'h02;
  localparam logic [7:0] ADDR_CW_IN     = 8'h10;
  localparam logic [7:0] ADDR_CW_OUT    = 8'h12;
  localparam logic [7:0] ADDR_CW_DROP   = 8'h14;
  localparam logic [7:0] ADDR_CW_EMPTY  = 8'h16;

  // TAP instructions and states
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_CAPTURE     = 4'b0001;
  localparam logic [9:0] ALL_MACROS     = 10'h3FF;

  // Memory models with data bit 0 stuck at 1 in the fault run: both buffer banks and every list bank.
  // List bank 1 of engine 3 also has its valid bit stuck at 0.
  localparam string      FAULT_LIST     = "u_buffer,u_list_store";
  localparam string      BANK_FAULT     = "engine[3].u_engine.u_list_store.u_list1";
  localparam int         ENGINES        = 4;
  localparam int         FAULT_ENGINE   = 3;
  localparam int         FAULT_BANK     = 1;

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  // Traffic index pools
  localparam int POOL_SEQUENTIAL = 0;
  localparam int POOL_DECODED    = 1;
  localparam int POOL_LIST       = 2;

  // Counter event logs
  localparam int LOG_CAPTURED = 0;
  localparam int LOG_OUTPUT   = 1;
  localparam int LOG_DROP     = 2;
  localparam int LOG_EMPTY    = 3;

  typedef struct packed {
    logic [3:0] scale;
    logic [4:0] saturation;
    logic [4:0] list_size;
  } config_t;

  localparam config_t DEFAULT_CONFIG = '{scale: 4'd8, saturation: 5'd31, list_size: 5'd16};

  typedef struct {
    int     index;
    bit     sof;
    int     bound;
    int     serial;
    longint cycle;
    real    time_ns;
  } entry_t;

  typedef struct {
    config_t value;
    real     written;
    real     due;
  } setting_t;

  typedef struct {
    bit valid;
    bit sof;
    int index;
    int bound;
  } drive_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         tck            = 1'b0;
  logic         trst_n         = 1'b0;
  logic         llr_in_valid   = 1'b0;
  logic         llr_in_sof     = 1'b0;
  logic [119:0] llr_in_data    = '0;
  logic         llr_out_valid;
  logic         llr_out_sof;
  logic         llr_out_empty;
  logic [143:0] llr_out_data;
  logic         ring_in_valid  = 1'b0;
  logic [31:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         tap_tms        = 1'b1;
  logic         tap_tdi        = 1'b0;
  logic         tap_tdo;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  mildura_ldec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_sof     (llr_in_sof),
    .llr_in_data    (llr_in_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_sof    (llr_out_sof),
    .llr_out_empty  (llr_out_empty),
    .llr_out_data   (llr_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int     error_count  = 0;
  int     check_count  = 0;
  string  test_name    = "";
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(string message);
    error_count++;
    if (error_count > ERROR_LIMIT) begin
      return;
    end
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic real random_time(real low, real high);
    return low + (high - low) * real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic logic [119:0] random_junk();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 0.943;
  bit  tck_hold   = 1'b0;

  // Whole picoseconds per phase, so that the period is exact on the 1 ps grid
  initial begin : clk_generator
    int  period_ps;
    real low_time;
    real high_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    low_time  = real'(period_ps / 2) / 1000.0;
    high_time = real'(period_ps - period_ps / 2) / 1000.0;
    #0.25;
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  initial begin : ring_clk_generator
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // tck stops low while tck_hold is set; its first rising edge comes half a period after release
  initial begin : tck_generator
    #3.11;
    forever begin
      if (tck_hold) begin
        wait (!tck_hold);
        #(TCK_HALF);
      end
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      #(TCK_HALF);
    end
  end

  // ==========================================================================
  // Reference data and decode function
  // ==========================================================================

  logic [119:0] codeword_mem  [CODEWORDS];
  logic [147:0] expected0_mem [CODEWORDS];
  logic [147:0] expected1_mem [CODEWORDS];
  logic [147:0] expected2_mem [CODEWORDS];
  logic [147:0] expected3_mem [CODEWORDS];
  logic [147:0] model_cache   [longint];
  config_t      reference_configs [4];
  int           decoded_indices [$];
  int           empty_indices   [$];

  function automatic int file_lines(string name);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_reference();
    string names [5];
    int    lines;
    names[0] = "tests/cases/codewords.hex";
    names[1] = "tests/cases/expected_cfg0.hex";
    names[2] = "tests/cases/expected_cfg1.hex";
    names[3] = "tests/cases/expected_cfg2.hex";
    names[4] = "tests/cases/expected_cfg3.hex";
    void'($value$plusargs("codewords=%s", names[0]));
    void'($value$plusargs("expected0=%s", names[1]));
    void'($value$plusargs("expected1=%s", names[2]));
    void'($value$plusargs("expected2=%s", names[3]));
    void'($value$plusargs("expected3=%s", names[4]));
    foreach (names[file]) begin
      lines = file_lines(names[file]);
      if (lines != CODEWORDS) begin
        $display("BENCH FAIL: %s has %0d lines, %0d expected", names[file], lines, CODEWORDS);
        $finish;
      end
    end
    $readmemh(names[0], codeword_mem);
    $readmemh(names[1], expected0_mem);
    $readmemh(names[2], expected1_mem);
    $readmemh(names[3], expected2_mem);
    $readmemh(names[4], expected3_mem);

    reference_configs[0] = '{scale: 4'd8,  saturation: 5'd31, list_size: 5'd16};
    reference_configs[1] = '{scale: 4'd8,  saturation: 5'd31, list_size: 5'd1};
    reference_configs[2] = '{scale: 4'd5,  saturation: 5'd20, list_size: 5'd8};
    reference_configs[3] = '{scale: 4'd15, saturation: 5'd9,  list_size: 5'd3};

    for (int index = 0; index < CODEWORDS; index++) begin
      if (expected0_mem[index][144]) begin
        empty_indices.push_back(index);
      end else if (index >= CHOSEN_CASES) begin
        decoded_indices.push_back(index);
      end
    end
  endtask

  function automatic logic [147:0] expected_line(int reference, int index);
    case (reference)
      0:       return expected0_mem[index];
      1:       return expected1_mem[index];
      2:       return expected2_mem[index];
      default: return expected3_mem[index];
    endcase
  endfunction

  function automatic bit pattern_allowed(logic [23:0] word);
    int   run;
    logic even;
    logic odd;
    run  = 0;
    even = 1'b0;
    odd  = 1'b0;
    for (int i = 0; i < 24; i++) begin
      run = word[i] ? run + 1 : 0;
      if (run >= 4) begin
        return 1'b0;
      end
      if (i % 2 == 0) begin
        even ^= word[i];
      end else begin
        odd ^= word[i];
      end
    end
    return !even && !odd;
  endfunction

  function automatic logic [147:0] decode_model(logic [119:0] llrs, config_t setting, bit pattern0_stuck = 1'b0,
                                                bit valid_cleared = 1'b0);
    int           magnitude   [24];
    int           position    [5];
    logic [23:0]  list_word   [16];
    int           list_metric [16];
    logic [23:0]  hard;
    logic [23:0]  taken;
    logic [143:0] result;
    int           kept;
    int           used;

    // Hard decisions and magnitudes
    hard  = '0;
    taken = '0;
    for (int i = 0; i < 24; i++) begin
      hard[i]      = llrs[5*i+4];
      magnitude[i] = llrs[5*i+4] ? 32 - int'(llrs[5*i +: 5]) : int'(llrs[5*i +: 5]);
    end

    // Least reliable positions, ties to the lower index
    for (int j = 0; j < 5; j++) begin
      int best;
      best = -1;
      for (int i = 0; i < 24; i++) begin
        if (!taken[i] && (best < 0 || magnitude[i] < magnitude[best])) begin
          best = i;
        end
      end
      position[j]  = best;
      taken[best]  = 1'b1;
    end

    // Stable sorted list of valid patterns
    kept = 0;
    for (int e = 0; e < 16; e++) begin
      list_word[e]   = '0;
      list_metric[e] = 0;
    end
    for (int pattern = 0; pattern < 32; pattern++) begin
      logic [23:0] word;
      int          metric;
      int          slot;
      word   = hard;
      metric = 0;
      for (int j = 0; j < 5; j++) begin
        if (pattern[j]) begin
          word[position[j]] = ~word[position[j]];
          metric += magnitude[position[j]];
        end
      end
      if (!pattern_allowed(word)) begin
        continue;
      end
      slot = kept;
      for (int e = kept - 1; e >= 0; e--) begin
        if (list_metric[e] > metric) begin
          slot = e;
        end
      end
      if (slot >= 16) begin
        continue;
      end
      for (int e = 15; e > slot; e--) begin
        list_word[e]   = list_word[e-1];
        list_metric[e] = list_metric[e-1];
      end
      list_word[slot]   = word;
      list_metric[slot] = metric;
      if (kept < 16) begin
        kept++;
      end
    end

    // List words as a faulty bank returns them
    if (pattern0_stuck) begin
      for (int e = 0; e < 16; e++) begin
        list_word[e][0] = 1'b1;
      end
    end
    if (valid_cleared) begin
      kept = 0;
    end

    // Combiner
    used = kept < int'(setting.list_size) ? kept : int'(setting.list_size);
    if (used == 0) begin
      return {3'b000, 1'b1, 144'b0};
    end
    result = '0;
    for (int i = 0; i < 24; i++) begin
      int best0;
      int best1;
      int value;
      best0 = -1;
      best1 = -1;
      for (int e = 0; e < used; e++) begin
        if (list_word[e][i]) begin
          if (best1 < 0 || list_metric[e] < best1) begin
            best1 = list_metric[e];
          end
        end else begin
          if (best0 < 0 || list_metric[e] < best0) begin
            best0 = list_metric[e];
          end
        end
      end
      if (best0 >= 0 && best1 >= 0) begin
        int difference;
        int scaled;
        difference = best1 - best0;
        scaled     = ((difference < 0 ? -difference : difference) * int'(setting.scale)) >> 3;
        if (scaled > int'(setting.saturation)) begin
          scaled = int'(setting.saturation);
        end
        value = difference < 0 ? -scaled : scaled;
      end else if (best0 >= 0) begin
        value = int'(setting.saturation);
      end else begin
        value = -int'(setting.saturation);
      end
      result[6*i +: 6] = value[5:0];
    end
    return {3'b000, 1'b0, result};
  endfunction

  // Expected file where the configuration is one of the four, else the decode function
  function automatic logic [147:0] expected_value(int index, config_t setting);
    longint key;
    for (int reference = 0; reference < 4; reference++) begin
      if (setting == reference_configs[reference]) begin
        return expected_line(reference, index);
      end
    end
    key = (longint'(index) << 16) | longint'(setting);
    if (!model_cache.exists(key)) begin
      model_cache[key] = decode_model(codeword_mem[index], setting);
    end
    return model_cache[key];
  endfunction

  // In the fault run every codeword is read back from the buffer with bit 0 at 1, and every list word too
  bit memory_faults = 1'b0;
  bit cleared_lists [int];

  function automatic logic [147:0] expected_entry(entry_t entry, config_t setting);
    if (!memory_faults) begin
      return expected_value(entry.index, setting);
    end
    return decode_model(codeword_mem[entry.index] | 120'd1, setting, 1'b1, cleared_lists.exists(entry.serial));
  endfunction

  function automatic string describe(config_t setting);
    return $sformatf("scale %0d sat %0d list %0d", setting.scale, setting.saturation, setting.list_size);
  endfunction

  function automatic int reference_of(config_t setting);
    for (int reference = 0; reference < 4; reference++) begin
      if (setting == reference_configs[reference]) begin
        return reference;
      end
    end
    return 4;
  endfunction

  function automatic logic [4:0] clamp_list_size(logic [4:0] value);
    if (value == 5'd0) begin
      return 5'd1;
    end
    if (value > 5'd16) begin
      return 5'd16;
    end
    return value;
  endfunction

  // ==========================================================================
  // Configuration history
  // ==========================================================================

  // Every value the clk domain may use, in order, with the time by which it must be in use
  setting_t settings [$];
  int       setting_in_use = 0;
  config_t  ring_config    = DEFAULT_CONFIG;

  function automatic void push_setting(config_t value, real written, real due);
    setting_t item;
    item.value   = value;
    item.written = written;
    item.due     = due;
    settings.push_back(item);
  endfunction

  function automatic int setting_floor(real time_ns);
    int floor;
    floor = 0;
    foreach (settings[j]) begin
      if (settings[j].due <= time_ns) begin
        floor = j;
      end
    end
    return floor;
  endfunction

  function automatic real transfer_time();
    return 8.0 * RING_PERIOD + 4.0 * clk_period;
  endfunction

  // ==========================================================================
  // Clock-domain bookkeeping
  // ==========================================================================

  // Reset reaches the logic on the third edge after the pin falls and is
  // released after the fourth edge after the pin rises, so edge five is the
  // first one out of reset. In test mode the pin bypasses the two release
  // flops and edge three is the first.
  longint clk_cycle          = 0;
  int     clk_low_edges      = 0;
  int     clk_high_edges     = 0;
  bit     clk_reset_active   = 1'b0;
  bit     clk_edge_in_reset  = 1'b0;
  bit     clk_judging        = 1'b0;
  bit     clk_first_edge     = 1'b0;
  real    clk_reach_time     = -1.0;
  real    clk_release_time   = -1.0;

  int     ring_low_edges     = 0;
  int     ring_high_edges    = 0;
  bit     ring_reset_active  = 1'b0;
  bit     ring_edge_in_reset = 1'b0;
  bit     ring_judging       = 1'b0;
  bit     ring_lenient       = 1'b0;
  real    ring_fall_time     = -1.0;
  real    ring_reach_time    = -1.0;
  int     defaults_setting   = -1;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  entry_t pending [$];
  real    drop_from  [$];
  real    drop_until [$];
  real    event_log [4][$];
  longint output_cycle_of [int];
  longint input_cycle_of  [int];
  int     latency_of      [int];

  longint bench_accepted     = 0;
  longint bench_dropped      = 0;
  longint bench_outputs      = 0;
  longint bench_empties      = 0;
  longint bench_captured     = 0;
  longint ignored_captures   = 0;
  longint first_edge_captures   = 0;
  int     serial_next        = 0;
  bit     sof_since_reset    = 1'b0;
  longint last_capture_cycle = 0;
  longint last_output_cycle  = 0;
  int     latency_max        = 0;
  int     latency_min        = 1 << 30;
  int     first_drop_serial  = -1;
  int     config_uses [5];
  int     drive_index        = 0;
  int     drive_bound        = 0;

  bit     measuring          = 1'b0;
  longint measure_beats      = 0;
  real    measure_first      = 0.0;
  real    measure_last       = 0.0;

  function automatic void permit_drops(real first_time, real end_time);
    drop_from.push_back(first_time);
    drop_until.push_back(end_time);
  endfunction

  function automatic bit drop_permitted(real time_ns);
    foreach (drop_from[i]) begin
      if (time_ns >= drop_from[i] && time_ns < drop_until[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint events_until(int kind, real limit);
    longint count;
    count = 0;
    for (int i = 0; i < event_log[kind].size(); i++) begin
      if (event_log[kind][i] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // A skipped codeword must be the first of its run or a sector start inside a permitted window
  function automatic void record_drop(entry_t entry, bit first);
    if ((first || entry.sof) && !drop_permitted(entry.time_ns)) begin
      fail($sformatf("codeword %0d (line %0d, sof %0d, input cycle %0d) was dropped although the intake had to accept it",
                     entry.serial, entry.index, entry.sof, entry.cycle));
    end
    if (first_drop_serial < 0) begin
      first_drop_serial = entry.serial;
    end
    bench_dropped++;
    event_log[LOG_DROP].push_back(entry.time_ns);
  endfunction

  function automatic void clk_reset_reached();
    clk_judging     = 1'b1;
    clk_reach_time  = $realtime;
    pending.delete();
    foreach (event_log[kind]) begin
      event_log[kind].delete();
    end
    bench_accepted  = 0;
    bench_dropped   = 0;
    bench_outputs   = 0;
    bench_empties   = 0;
    bench_captured  = 0;
    sof_since_reset = 1'b0;
    push_setting(ring_config, $realtime, $realtime);
  endfunction

  function automatic void clk_reset_released();
    clk_release_time = $realtime;
    permit_drops(clk_reach_time, $realtime + transfer_time());
  endfunction

  // Capture of llr_in at a clk edge
  function automatic void record_capture();
    entry_t entry;
    if (llr_in_valid !== 1'b1) begin
      return;
    end
    if (!clk_judging || clk_edge_in_reset) begin
      ignored_captures++;
      return;
    end
    bench_captured++;
    last_capture_cycle = clk_cycle;

    // A sector start on the first edge may meet a configuration that has already landed
    if (clk_first_edge) begin
      first_edge_captures++;
      if (llr_in_sof !== 1'b1) begin
        bench_dropped++;
        event_log[LOG_DROP].push_back($realtime);
        return;
      end
    end
    if (llr_in_sof === 1'b1) begin
      sof_since_reset = 1'b1;
    end
    if (!sof_since_reset) begin
      bench_dropped++;
      event_log[LOG_DROP].push_back($realtime);
      return;
    end
    entry.index   = drive_index;
    entry.sof     = llr_in_sof;
    entry.bound   = drive_bound;
    entry.serial  = serial_next;
    entry.cycle   = clk_cycle;
    entry.time_ns = $realtime;
    serial_next++;
    pending.push_back(entry);
    event_log[LOG_CAPTURED].push_back($realtime);
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    clk_first_edge = 1'b0;
    if (rst_n !== 1'b1) begin
      clk_low_edges++;
      clk_high_edges = 0;
      if (clk_low_edges == 3) begin
        clk_reset_reached();
      end
      if (clk_low_edges >= 3) begin
        clk_reset_active = 1'b1;
      end
    end else begin
      clk_low_edges = 0;
      if (clk_reset_active) begin
        clk_high_edges++;
        if (clk_high_edges == (test_mode === 1'b1 ? 3 : 5)) begin
          clk_reset_active = 1'b0;
          clk_first_edge   = 1'b1;
          clk_reset_released();
        end
      end
    end
    clk_edge_in_reset = clk_reset_active;
    record_capture();
  end

  function automatic int match_setting(entry_t entry, logic [147:0] observed);
    int first;
    first = setting_floor(entry.time_ns);
    if (first < setting_in_use) begin
      first = setting_in_use;
    end
    for (int j = first; j < settings.size(); j++) begin
      if (settings[j].written > $realtime) begin
        break;
      end
      if (expected_entry(entry, settings[j].value) == observed) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void report_mismatch(logic [147:0] observed);
    if (pending.size() == 0) begin
      fail($sformatf("output beat with no codeword waiting: sof %0d empty %0d data %h",
                     llr_out_sof, llr_out_empty, llr_out_data));
      return;
    end
    fail($sformatf("output beat matches no waiting codeword. Next codeword %0d (line %0d, sof %0d, input cycle %0d): observed sof %0d %h, expected %h under %s (floor %s)",
                   pending[0].serial, pending[0].index, pending[0].sof, pending[0].cycle, llr_out_sof, observed,
                   expected_entry(pending[0], settings[setting_in_use].value), describe(settings[setting_in_use].value),
                   describe(settings[setting_floor(pending[0].time_ns)].value)));
  endfunction

  function automatic void handle_output();
    logic [147:0] observed;
    entry_t       entry;
    int           found;
    int           found_setting;
    int           latency;
    observed = {3'b000, llr_out_empty, llr_out_data};
    bench_outputs++;
    last_output_cycle = clk_cycle;
    event_log[LOG_OUTPUT].push_back($realtime);
    if (llr_out_empty === 1'b1) begin
      bench_empties++;
      event_log[LOG_EMPTY].push_back($realtime);
      check_count++;
      if (llr_out_data !== '0) begin
        fail($sformatf("llr_out_empty with data %h", llr_out_data));
      end
    end
    if (measuring) begin
      if (measure_beats == 0) begin
        measure_first = $realtime;
      end
      measure_last = $realtime;
      measure_beats++;
    end

    // Next waiting codeword, or the start of a later sector after a dropped run
    found         = -1;
    found_setting = -1;
    for (int i = 0; i < pending.size() && i < SEARCH_LIMIT; i++) begin
      if (i > 0 && !pending[i].sof) begin
        continue;
      end
      if (pending[i].sof != (llr_out_sof === 1'b1)) begin
        continue;
      end
      found_setting = match_setting(pending[i], observed);
      if (found_setting >= 0) begin
        found = i;
        break;
      end
    end
    check_count++;
    if (found < 0) begin
      report_mismatch(observed);
      if (pending.size() > 0) begin
        void'(pending.pop_front());
      end
      return;
    end
    for (int i = 0; i < found; i++) begin
      record_drop(pending.pop_front(), i == 0);
    end

    entry = pending.pop_front();
    bench_accepted++;
    setting_in_use = found_setting;
    config_uses[reference_of(settings[found_setting].value)]++;
    latency = int'(clk_cycle - entry.cycle);
    output_cycle_of[entry.serial] = clk_cycle;
    input_cycle_of[entry.serial]  = entry.cycle;
    latency_of[entry.serial]      = latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (entry.bound > 0 && latency > entry.bound) begin
      fail($sformatf("codeword %0d (line %0d) took %0d cycles, limit %0d", entry.serial, entry.index, latency, entry.bound));
    end
  endfunction

  function automatic void monitor_output();
    if (clk_edge_in_reset) begin
      check_count++;
      if (llr_out_valid !== 1'b0) begin
        fail("llr_out_valid is not 0 while the clk domain is in reset");
      end
      return;
    end
    if (llr_out_valid === 1'b1) begin
      handle_output();
    end else if (llr_out_valid !== 1'b0) begin
      fail("llr_out_valid is unknown");
    end
  endfunction

  // ==========================================================================
  // LLR driver
  // ==========================================================================

  drive_t drive_queue [$];
  bit     traffic_on          = 1'b0;
  bit     traffic_flood       = 1'b0;
  int     traffic_gap_min     = 8;
  int     traffic_gap_max     = 8;
  int     traffic_sector_min  = 16;
  int     traffic_sector_max  = 16;
  int     traffic_bound       = 0;
  int     traffic_pool        = POOL_SEQUENTIAL;
  int     traffic_sent        = 0;
  int     traffic_limit       = 0;
  int     traffic_wait        = 0;
  int     traffic_sector_left = 0;
  int     pool_position       = 0;
  int     pool_list [$];

  function automatic int pool_next();
    int index;
    case (traffic_pool)
      POOL_SEQUENTIAL: index = CHOSEN_CASES + pool_position % (CODEWORDS - CHOSEN_CASES);
      POOL_DECODED:    index = decoded_indices[pool_position % decoded_indices.size()];
      default:         index = pool_list[pool_position % pool_list.size()];
    endcase
    pool_position++;
    return index;
  endfunction

  function automatic void traffic_sector_start();
    traffic_sector_left = random_range(traffic_sector_min, traffic_sector_max) - 1;
    traffic_wait        = random_range(traffic_gap_min, traffic_gap_max) - 1;
  endfunction

  // While flooding, a codeword goes in on every edge of a clk reset; the edge
  // just before release and the first edge after it carry llr_in_sof = 1
  function automatic drive_t traffic_next();
    drive_t item;
    item.valid = 1'b0;
    item.sof   = 1'b0;
    item.index = 0;
    item.bound = traffic_bound;
    if (traffic_limit > 0 && traffic_sent >= traffic_limit) begin
      return item;
    end
    if (traffic_flood && (rst_n !== 1'b1 || clk_reset_active)) begin
      item.valid = 1'b1;
      item.index = pool_next();
      item.sof   = random_word() % 2;
      if (rst_n === 1'b1 && clk_high_edges == 3) begin
        item.sof = 1'b1;
      end
      if (rst_n === 1'b1 && clk_high_edges == 4) begin
        item.sof = 1'b1;
        traffic_sector_start();
      end
      traffic_sent++;
      return item;
    end
    if (traffic_wait > 0) begin
      traffic_wait--;
      return item;
    end
    item.valid = 1'b1;
    item.index = pool_next();
    item.sof   = traffic_sector_left == 0;
    if (item.sof) begin
      traffic_sector_start();
    end else begin
      traffic_sector_left--;
      traffic_wait = random_range(traffic_gap_min, traffic_gap_max) - 1;
    end
    traffic_sent++;
    return item;
  endfunction

  function automatic void apply_drive(drive_t item);
    llr_in_valid = item.valid;
    if (item.valid) begin
      llr_in_sof  = item.sof;
      llr_in_data = codeword_mem[item.index];
      drive_index = item.index;
      drive_bound = item.bound;
    end else begin
      llr_in_sof  = random_word() % 2;
      llr_in_data = random_junk();
    end
  endfunction

  always @(negedge clk) begin : llr_driver
    drive_t item;
    if (clk_judging) begin
      monitor_output();
    end
    item.valid = 1'b0;
    item.sof   = 1'b0;
    item.index = 0;
    item.bound = 0;
    if (drive_queue.size() > 0) begin
      item = drive_queue.pop_front();
    end else if (traffic_on) begin
      item = traffic_next();
    end
    apply_drive(item);
  end

  function automatic void queue_idle(int cycles);
    drive_t item;
    item.valid = 1'b0;
    item.sof   = 1'b0;
    item.index = 0;
    item.bound = 0;
    repeat (cycles) begin
      drive_queue.push_back(item);
    end
  endfunction

  function automatic void queue_codeword(int index, bit sof, int bound);
    drive_t item;
    item.valid = 1'b1;
    item.sof   = sof;
    item.index = index;
    item.bound = bound;
    drive_queue.push_back(item);
  endfunction

  function automatic void set_traffic(int gap_min, int gap_max, int sector_min, int sector_max, int pool, int bound);
    traffic_gap_min     = gap_min;
    traffic_gap_max     = gap_max;
    traffic_sector_min  = sector_min;
    traffic_sector_max  = sector_max;
    traffic_pool        = pool;
    traffic_bound       = bound;
    traffic_sector_left = 0;
    traffic_wait        = 0;
    traffic_limit       = 0;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic send_traffic(int count);
    traffic_limit = traffic_sent + count;
    traffic_on    = 1'b1;
    wait (traffic_sent >= traffic_limit);
    @(posedge clk);
    traffic_on    = 1'b0;
    traffic_limit = 0;
  endtask

  // Wait until every accepted codeword has left
  task automatic drain(int limit_cycles);
    longint start;
    start = clk_cycle;
    wait (drive_queue.size() == 0 && !traffic_on);
    forever begin
      @(posedge clk);
      if (pending.size() == 0 && clk_cycle - last_capture_cycle > 2) begin
        break;
      end
      if (clk_cycle - last_output_cycle > 300 && clk_cycle - last_capture_cycle > 300) begin
        break;
      end
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%0d codewords still waiting after %0d cycles", pending.size(), limit_cycles));
        break;
      end
    end
  endtask

  // Codewords left over after drain were dropped
  function automatic void settle();
    bit first;
    first = 1'b1;
    while (pending.size() > 0) begin
      record_drop(pending.pop_front(), first);
      first = 1'b0;
    end
  endfunction

  function automatic void measure_begin();
    measuring     = 1'b1;
    measure_beats = 0;
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit          ring_captured_valid = 1'b0;
  logic [31:0] ring_captured_frame = '0;
  bit          ring_captured_known = 1'b0;
  logic [15:0] ring_captured_data  = '0;
  bit          ring_expect_valid   = 1'b0;
  logic [31:0] ring_expect_frame   = '0;
  bit          ring_expect_known   = 1'b0;
  logic [15:0] ring_expect_data    = '0;
  bit          ring_expect_zero    = 1'b0;
  bit          low_read_since_reset [4];
  int          ring_flood          = 0;
  int          ring_edge_after     = 0;
  int          ring_frames_checked = 0;

  function automatic logic [31:0] frame_of(bit write, logic [6:0] node, logic [7:0] address, logic [15:0] data);
    return {write, node, address, data};
  endfunction

  function automatic void ring_reset_reached();
    ring_judging    = 1'b1;
    ring_reach_time = $realtime;
    ring_config     = DEFAULT_CONFIG;
    foreach (low_read_since_reset[c]) begin
      low_read_since_reset[c] = 1'b0;
    end
    foreach (settings[j]) begin
      if (settings[j].due > $realtime) begin
        settings[j].due = NEVER;
      end
    end
    push_setting(DEFAULT_CONFIG, $realtime, NEVER);
    defaults_setting = settings.size() - 1;
  endfunction

  // Codewords may be dropped until a transfer lands when the clk domain left reset during this one
  function automatic void ring_reset_released();
    settings[defaults_setting].due = $realtime + transfer_time();
    if (clk_reset_active || clk_release_time > ring_fall_time) begin
      permit_drops(ring_reach_time, $realtime + transfer_time());
    end
  endfunction

  function automatic void ring_frame_arrived(logic [31:0] frame);
    logic [7:0] address;
    int         counter;
    address             = frame[23:16];
    ring_captured_known = 1'b0;
    ring_captured_data  = '0;
    if (frame[30:24] != NODE_ID) begin
      return;
    end
    counter = (address - ADDR_CW_IN) / 2;
    if (frame[31]) begin
      case (address)
        ADDR_LLR_SCALE: ring_config.scale      = frame[3:0];
        ADDR_LLR_SAT:   ring_config.saturation = frame[4:0];
        ADDR_LIST_SIZE: ring_config.list_size  = clamp_list_size(frame[4:0]);
        default:        return;
      endcase
      push_setting(ring_config, $realtime, $realtime + transfer_time());
      return;
    end
    ring_captured_known = 1'b1;
    case (address)
      ADDR_LLR_SCALE: ring_captured_data = {12'b0, ring_config.scale};
      ADDR_LLR_SAT:   ring_captured_data = {11'b0, ring_config.saturation};
      ADDR_LIST_SIZE: ring_captured_data = {11'b0, ring_config.list_size};
      // Until the first snapshot lands the snapshot is 0, and so is the high half that a read holds
      8'h10, 8'h12, 8'h14, 8'h16: begin
        ring_captured_known = ring_edge_after > 0 && ring_edge_after <= 8;
        if (!ring_captured_known) begin
          low_read_since_reset[counter] = 1'b1;
        end
      end
      8'h11, 8'h13, 8'h15, 8'h17: begin
        ring_captured_known = !low_read_since_reset[counter];
      end
      default: ring_captured_data = '0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_lenient = 1'b0;
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_edge_after = 0;
      if (ring_low_edges == 1) begin
        ring_fall_time = $realtime - RING_PERIOD;
      end
      if (ring_low_edges <= 2) begin
        ring_lenient = 1'b1;
      end
      if (ring_low_edges == 3) begin
        ring_reset_reached();
      end
      if (ring_low_edges >= 3) begin
        ring_reset_active = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      if (ring_edge_after > 0) begin
        ring_edge_after++;
      end
      if (ring_reset_active) begin
        ring_high_edges++;
        if (ring_high_edges == 5) begin
          ring_reset_active = 1'b0;
          ring_edge_after   = 5;
          ring_reset_released();
        end
      end
    end
    ring_edge_in_reset = ring_reset_active;

    ring_captured_valid = 1'b0;
    if (ring_in_valid === 1'b1 && ring_judging && !ring_edge_in_reset) begin
      ring_captured_valid = 1'b1;
      ring_captured_frame = ring_in_data;
      ring_frame_arrived(ring_in_data);
    end
    ring_expect_zero  = ring_edge_in_reset;
    ring_expect_valid = ring_captured_valid && !ring_edge_in_reset;
    ring_expect_frame = ring_captured_frame;
    ring_expect_known = ring_captured_known;
    ring_expect_data  = ring_captured_data;
  end

  function automatic void ring_check_output();
    check_count++;
    if (ring_expect_zero) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0) begin
        fail($sformatf("ring_out is %0d/%h while the ring domain is in reset", ring_out_valid, ring_out_data));
      end
      return;
    end
    if (!ring_expect_valid) begin
      if (ring_out_valid !== 1'b0 && !ring_lenient) begin
        fail($sformatf("ring_out_valid with no frame one cycle earlier (data %h)", ring_out_data));
      end
      return;
    end
    if (ring_lenient && ring_out_valid === 1'b0) begin
      return;
    end
    ring_frames_checked++;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("frame %h was not forwarded exactly one ring_clk cycle later", ring_expect_frame));
    end else if (ring_out_data[31:16] !== ring_expect_frame[31:16]) begin
      fail($sformatf("frame %h left as %h", ring_expect_frame, ring_out_data));
    end else if (ring_expect_frame[30:24] == NODE_ID && !ring_expect_frame[31]) begin
      if (ring_expect_known && ring_out_data[15:0] !== ring_expect_data) begin
        fail($sformatf("read of address %h returned %h, expected %h",
                       ring_expect_frame[23:16], ring_out_data[15:0], ring_expect_data));
      end
    end else if (ring_out_data[15:0] !== ring_expect_frame[15:0]) begin
      fail($sformatf("frame %h left changed as %h", ring_expect_frame, ring_out_data));
    end
  endfunction

  function automatic void ring_idle();
    ring_in_valid = 1'b0;
    ring_in_data  = random_word();
  endfunction

  function automatic logic [31:0] random_frame();
    logic [6:0] node;
    logic [7:0] address;
    node    = random_word() % 128;
    address = random_word() % 256;
    if (random_word() % 2 == 0) begin
      node = NODE_ID;
    end
    if (random_word() % 2 == 0) begin
      address = random_word() % 3;
    end
    return frame_of(random_word() % 2, node, address, random_word());
  endfunction

  // Frames on every cycle of a ring reset, with a write to LIST_SIZE on the last
  // edge in reset, a read of LLR_SCALE on the first edge after it and reads of
  // CW_OUT_LO, CW_IN_LO and CW_DROP_LO on the next three, which must return 0
  always @(negedge ring_clk) begin : ring_driver
    if (ring_judging) begin
      ring_check_output();
    end
    if (ring_flood == 5) begin
      ring_idle();
      ring_flood = 0;
    end else if (ring_flood >= 2) begin
      ring_in_valid = 1'b1;
      case (ring_flood)
        2:       ring_in_data = frame_of(1'b0, NODE_ID, ADDR_CW_OUT, random_word());
        3:       ring_in_data = frame_of(1'b0, NODE_ID, ADDR_CW_IN, random_word());
        default: ring_in_data = frame_of(1'b0, NODE_ID, ADDR_CW_DROP, random_word());
      endcase
      ring_flood++;
    end else if (ring_flood == 1) begin
      ring_in_valid = 1'b1;
      if (ring_reset_active && ring_rst_n === 1'b1 && ring_high_edges == 3) begin
        ring_in_data = frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, 16'd1);
      end else if (ring_reset_active && ring_rst_n === 1'b1 && ring_high_edges == 4) begin
        ring_in_data = frame_of(1'b0, NODE_ID, ADDR_LLR_SCALE, random_word());
        ring_flood   = 2;
      end else begin
        ring_in_data = random_frame();
      end
    end
  end

  task automatic ring_transfer(input logic [31:0] frame, output logic [31:0] returned, output real arrival);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(posedge ring_clk);
    arrival = $realtime;
    @(negedge ring_clk);
    ring_idle();
    returned = ring_out_data;
    @(negedge ring_clk);
  endtask

  task automatic ring_burst(input logic [31:0] frames [$]);
    foreach (frames[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frames[i];
    end
    @(negedge ring_clk);
    ring_idle();
    @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [31:0] returned;
    real         arrival;
    ring_transfer(frame_of(1'b1, NODE_ID, address, data), returned, arrival);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] returned;
    real         arrival;
    ring_transfer(frame_of(1'b0, NODE_ID, address, random_word()), returned, arrival);
    data = returned[15:0];
  endtask

  task automatic read_counter(input logic [7:0] address, output logic [31:0] value, output real arrival);
    logic [31:0] low;
    logic [31:0] high;
    real         ignored;
    ring_transfer(frame_of(1'b0, NODE_ID, address, random_word()), low, arrival);
    ring_transfer(frame_of(1'b0, NODE_ID, address + 8'd1, random_word()), high, ignored);
    value = {high[15:0], low[15:0]};
  endtask

  task automatic write_config(config_t value);
    logic [31:0] frames [$];
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LLR_SCALE, {12'b0, value.scale}));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LLR_SAT,   {11'b0, value.saturation}));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, {11'b0, value.list_size}));
    ring_burst(frames);
  endtask

  // The ring checker compares each read with the register model
  task automatic check_config_readback(string label);
    logic [15:0] scale;
    logic [15:0] saturation;
    logic [15:0] list_size;
    ring_read(ADDR_LLR_SCALE, scale);
    ring_read(ADDR_LLR_SAT, saturation);
    ring_read(ADDR_LIST_SIZE, list_size);
    $display("%s: ring reads scale %0d sat %0d list %0d", label, scale, saturation, list_size);
  endtask

  task automatic check_counters_exact(string label);
    logic [31:0] value;
    real         arrival;
    wait_ring(12);
    read_counter(ADDR_CW_IN, value, arrival);
    check(value == bench_accepted, $sformatf("%s: CW_IN %0d, accepted %0d", label, value, bench_accepted));
    read_counter(ADDR_CW_OUT, value, arrival);
    check(value == bench_outputs, $sformatf("%s: CW_OUT %0d, output beats %0d", label, value, bench_outputs));
    read_counter(ADDR_CW_DROP, value, arrival);
    check(value == bench_dropped, $sformatf("%s: CW_DROP %0d, dropped %0d", label, value, bench_dropped));
    read_counter(ADDR_CW_EMPTY, value, arrival);
    check(value == bench_empties, $sformatf("%s: CW_EMPTY %0d, empty beats %0d", label, value, bench_empties));
    $display("%s: counters in %0d out %0d drop %0d empty %0d match", label, bench_accepted, bench_outputs,
             bench_dropped, bench_empties);
  endtask

  // A running counter read lies between its values 8 ring_clk cycles and 4 clk cycles before the frame and at it
  task automatic check_counter_fresh(logic [7:0] address, int kind, string name);
    logic [31:0] value;
    real         arrival;
    longint      low;
    longint      high;
    read_counter(address, value, arrival);
    low  = events_until(kind, arrival - transfer_time());
    high = events_until(kind, arrival);
    check(value >= low && value <= high,
          $sformatf("%s read %0d while running, expected %0d to %0d", name, value, low, high));
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  int          tap_state       = TAP_RESET;
  logic [3:0]  tap_ir_now      = IR_IDCODE;
  logic [10:0] tap_control_now = '0;
  bit          tap_judging     = 1'b0;
  real         tck_fall        = -1.0;
  int          tck_rises       = 0;

  function automatic int tap_next(int state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(negedge tck) begin
    tck_fall = $realtime;
  end

  always @(posedge tck) begin
    tck_rises++;
  end

  always @(tap_tdo) begin
    if (tap_judging && trst_n === 1'b1 && $realtime != tck_fall) begin
      fail("tap_tdo changed away from a falling tck edge");
    end
  end

  // Called with tck low. TDO is sampled at the rising edge and the task returns after the falling edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    check_count++;
    if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tap_tdo is %b outside Shift-DR and Shift-IR (state %0d)", tdo, tap_state));
    end
    tap_state = tap_next(tap_state, tms);
    if (tap_state == TAP_RESET) begin
      tap_ir_now      = IR_IDCODE;
      tap_control_now = '0;
    end
    @(negedge tck);
  endtask

  // Data bits first to last shifted out with zeros in, leaving Shift-DR on the last
  task automatic tap_shift_zeros(input int first, input int last, inout logic [63:0] value);
    bit bit_out;
    for (int i = first; i <= last; i++) begin
      tap_step(i == last, 1'b0, bit_out);
      value[i] = bit_out;
    end
  endtask

  task automatic tap_moves(input logic [15:0] moves, input int count);
    bit ignored;
    for (int i = 0; i < count; i++) begin
      tap_step(moves[i], 1'b0, ignored);
    end
  endtask

  task automatic tap_align();
    @(negedge tck);
  endtask

  // From Run-Test/Idle back to it
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    if (tap_state == TAP_RESET) begin
      tap_moves(1'b0, 1);
    end
    if (tap_state != TAP_IDLE) begin
      fail($sformatf("instruction scan started in TAP state %0d", tap_state));
    end
    tap_moves(4'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_moves(2'b01, 2);
    tap_ir_now = code;
    check(captured == IR_CAPTURE, $sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    if (tap_state == TAP_RESET) begin
      tap_moves(1'b0, 1);
    end
    if (tap_state != TAP_IDLE) begin
      fail($sformatf("data scan started in TAP state %0d", tap_state));
    end
    data_out = '0;
    tap_moves(3'b001, 3);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(2'b01, 2);
    if (tap_ir_now == IR_BIST_CTRL) begin
      for (int i = 0; i < length; i++) begin
        tap_control_now = {data_in[i], tap_control_now[10:1]};
      end
    end
  endtask

  // Instruction scan that rests in Pause-IR before bit split; with split 4 it leaves through Exit2-IR to Update-IR
  task automatic tap_ir_paused(input logic [3:0] code, input int split, output logic [3:0] captured);
    bit bit_out;
    if (tap_state != TAP_IDLE) begin
      fail($sformatf("instruction scan started in TAP state %0d", tap_state));
    end
    tap_moves(4'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      if (i == split) begin
        tap_moves(5'b01000, 5);
      end
      tap_step(i == split - 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    if (split == 4) begin
      tap_moves(6'b011000, 6);
    end else begin
      tap_moves(2'b01, 2);
    end
    tap_ir_now = code;
    check(captured == IR_CAPTURE, $sformatf("IR capture %b through Pause-IR, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir_now != code) begin
      tap_ir(code, captured);
    end
  endtask

  task automatic check_idcode(string label);
    logic [63:0] value;
    tap_load(IR_IDCODE);
    tap_dr(32, {32'b0, random_word()}, value);
    check(value[31:0] == IDCODE, $sformatf("%s: IDCODE read %h", label, value[31:0]));
  endtask

  // Every write also reads the old value back against the register model
  task automatic bist_control(input logic [9:0] mask, input bit start, output logic [10:0] previous);
    logic [63:0] value;
    logic [10:0] expected;
    tap_load(IR_BIST_CTRL);
    expected = tap_control_now;
    tap_dr(11, {53'b0, mask, start}, value);
    previous = value[10:0];
    check(previous == expected, $sformatf("BIST_CTRL read %b, expected %b", previous, expected));
  endtask

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] value;
    tap_load(IR_BIST_STATUS);
    tap_dr(12, {52'b0, 12'hFFF}, value);
    status = value[11:0];
  endtask

  // Wait for done after a start
  task automatic bist_wait(input logic [9:0] mask, input logic [9:0] expected_fail, input string label,
                           output logic [11:0] status);
    bit busy_seen;
    busy_seen = 1'b0;
    for (int poll = 0; poll < 40; poll++) begin
      bist_status(status);
      if (status[0]) begin
        busy_seen = 1'b1;
      end
      if (status[1]) begin
        break;
      end
    end
    check(busy_seen, $sformatf("%s: BIST_STATUS never showed busy", label));
    check(status[1] && !status[0], $sformatf("%s: BIST did not finish (status %b)", label, status));
    check(status[11:2] == expected_fail, $sformatf("%s: fail mask %b, expected %b", label, status[11:2], expected_fail));
    $display("%s: mask %b, status busy %b done %b fail %b", label, mask, status[0], status[1], status[11:2]);
  endtask

  task automatic bist_run(input logic [9:0] mask, input logic [9:0] expected_fail, input string label,
                          output logic [11:0] status);
    logic [10:0] previous;
    bist_control(mask, 1'b0, previous);
    bist_control(mask, 1'b1, previous);
    bist_wait(mask, expected_fail, label, status);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_rst_n(int edges);
    real offset;
    offset = random_time(0.05, 0.2);
    @(negedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #(offset + 0.05);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst_n(int edges);
    real offset;
    offset = random_time(0.3, 2.5);
    @(negedge ring_clk);
    #(offset);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    #(offset + 0.2);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n(real width);
    trst_n          = 1'b0;
    tap_tms         = 1'b1;
    tap_state       = TAP_RESET;
    tap_ir_now      = IR_IDCODE;
    tap_control_now = '0;
    #(width);
    trst_n          = 1'b1;
  endtask

  task automatic startup();
    ring_idle();
    #12.0;
    trst_n      = 1'b1;
    tap_judging = 1'b1;
    wait_ring(10);
    @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (!clk_reset_active && !ring_reset_active);
    wait_ring(12);
    wait_clk(8);
    tap_align();
  endtask

  task automatic quiet_tail();
    wait_clk(150);
    check(pending.size() == 0, $sformatf("%0d codewords never resolved", pending.size()));
  endtask

  // ==========================================================================
  // Dispatch recurrence of the latency contract
  // ==========================================================================

  longint schedule_arrival  [$];
  longint schedule_dispatch [$];
  int     schedule_bound    [$];

  function automatic void schedule_compute(int first, int last);
    bit [1:0] writes [longint];
    for (int m = first; m <= last; m++) begin
      longint cycle;
      cycle = schedule_arrival[m] + WRITE_DELAY;
      if (!writes.exists(cycle)) begin
        writes[cycle] = 2'b00;
      end
      writes[cycle][m % 2] = 1'b1;
    end
    for (int k = first; k <= last; k++) begin
      longint dispatch;
      dispatch = schedule_arrival[k] + DISPATCH_DELAY;
      if (k >= 1 && schedule_dispatch[k-1] + 1 > dispatch) begin
        dispatch = schedule_dispatch[k-1] + 1;
      end
      if (k >= 4 && schedule_dispatch[k-4] + ENGINE_INTERVAL > dispatch) begin
        dispatch = schedule_dispatch[k-4] + ENGINE_INTERVAL;
      end
      while (writes.exists(dispatch - READ_LEAD) && writes[dispatch - READ_LEAD][k % 2]) begin
        dispatch++;
      end
      if (k < schedule_dispatch.size()) begin
        schedule_dispatch[k] = dispatch;
      end else begin
        schedule_dispatch.push_back(dispatch);
      end
    end
  endfunction

  function automatic int schedule_wait(int k);
    return int'(schedule_dispatch[k] - schedule_arrival[k] - DISPATCH_DELAY);
  endfunction

  // Arrival on the given cycle for every codeword, with sectors of random length
  function automatic void schedule_queue(int sector_min, int sector_max, int pool);
    longint cycle;
    int     left;
    cycle         = 0;
    left          = 0;
    traffic_pool  = pool;
    foreach (schedule_arrival[k]) begin
      bit sof;
      if (schedule_arrival[k] > cycle) begin
        queue_idle(int'(schedule_arrival[k] - cycle));
        cycle = schedule_arrival[k];
      end
      sof = left == 0;
      if (sof) begin
        left = random_range(sector_min, sector_max);
      end
      left--;
      queue_codeword(pool_next(), sof, schedule_bound[k]);
      cycle++;
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real throughput;
    real nominal;
    startup();
    set_traffic(8, 8, 16, 16, POOL_SEQUENTIAL, LATENCY_LIMIT);
    measure_begin();
    send_traffic(1024);
    drain(4000);
    settle();
    measuring  = 1'b0;
    throughput = 24.0 * real'(measure_beats - 1) / (measure_last - measure_first) * 1000.0;
    nominal    = 24.0 / (8.0 * clk_period) * 1000.0;
    check(bench_outputs == 1024 && bench_dropped == 0,
          $sformatf("workload: %0d outputs and %0d drops for 1024 codewords", bench_outputs, bench_dropped));
    check(throughput >= 0.999 * nominal,
          $sformatf("workload: throughput %0.2f Mb/s below the input rate %0.2f Mb/s", throughput, nominal));
    $display("workload: 1024 codewords in sectors of 16 at one per 8 cycles, every result checked against cfg0");
    $display("workload: latency from %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE throughput_mbps %0.2f", throughput);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    check_counters_exact("workload");
    quiet_tail();
  endtask

  task automatic test_jitter();
    int count;
    int base;
    int worst_wait;
    int excess_low;
    int excess_high;
    count = 600;
    startup();

    // Random arrivals, moved later where the wait would break the contract
    schedule_arrival.delete();
    schedule_dispatch.delete();
    schedule_bound.delete();
    for (int k = 0; k < count; k++) begin
      longint candidate;
      int     first;
      candidate = k == 0 ? 0 : schedule_arrival[k-1] + random_range(1, 15);
      schedule_arrival.push_back(candidate);
      first = k > 16 ? k - 16 : 0;
      forever begin
        bit fits;
        schedule_arrival[k] = candidate;
        schedule_compute(first, k);
        fits = 1'b1;
        for (int j = first; j <= k; j++) begin
          if (schedule_wait(j) > WAIT_BUDGET) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          break;
        end
        candidate++;
      end
      schedule_bound.push_back(LATENCY_LIMIT);
    end
    schedule_compute(0, count - 1);

    base = serial_next;
    schedule_queue(1, 24, POOL_SEQUENTIAL);
    drain(8000);
    settle();
    check(bench_accepted == count && bench_dropped == 0,
          $sformatf("jitter: %0d accepted and %0d dropped of %0d", bench_accepted, bench_dropped, count));

    worst_wait  = 0;
    excess_low  = 1000;
    excess_high = -1000;
    for (int k = 0; k < count; k++) begin
      int excess;
      if (!latency_of.exists(base + k)) begin
        continue;
      end
      excess = latency_of[base + k] - PIPELINE_LATENCY - schedule_wait(k);
      worst_wait  = schedule_wait(k) > worst_wait ? schedule_wait(k) : worst_wait;
      excess_low  = excess < excess_low ? excess : excess_low;
      excess_high = excess > excess_high ? excess : excess_high;
    end
    $display("jitter: %0d codewords over %0d cycles, contract wait at most %0d (budget %0d)", count,
             schedule_arrival[count-1], worst_wait, WAIT_BUDGET);
    $display("jitter: latency minus (L_pipe + wait) from %0d to %0d cycles", excess_low, excess_high);
    check(excess_low == 0 && excess_high == 0, "jitter: latency differs from the dispatch recurrence");
    $display("jitter: worst latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    check_counters_exact("jitter");
    quiet_tail();
  endtask

  // Output rate over a run of codewords, in codewords per cycle
  function automatic real output_rate(int first_serial, int count);
    longint first_cycle;
    longint last_cycle;
    if (!output_cycle_of.exists(first_serial) || !output_cycle_of.exists(first_serial + count - 1)) begin
      return 0.0;
    end
    first_cycle = output_cycle_of[first_serial];
    last_cycle  = output_cycle_of[first_serial + count - 1];
    return real'(count - 1) / real'(last_cycle - first_cycle);
  endfunction

  task automatic test_burst();
    int     base;
    int     phase_first [4];
    int     phase_count [4];
    longint cycle;
    int     excess_high;
    startup();

    // Bursts back to back, then a stream within the contract
    schedule_arrival.delete();
    schedule_dispatch.delete();
    schedule_bound.delete();
    cycle = 0;
    phase_first[0] = 0;
    phase_count[0] = 64;
    for (int k = 0; k < 64; k++) begin
      schedule_arrival.push_back(cycle);
      cycle++;
    end
    cycle += 300;
    phase_first[1] = schedule_arrival.size();
    phase_count[1] = 0;
    for (int burst = 0; burst < 4; burst++) begin
      int length;
      length = random_range(8, 48);
      for (int k = 0; k < length; k++) begin
        schedule_arrival.push_back(cycle);
        cycle++;
      end
      phase_count[1] += length;
      cycle += random_range(10, 120);
    end
    cycle += 600;
    phase_first[2] = schedule_arrival.size();
    phase_count[2] = 160;
    for (int k = 0; k < 160; k++) begin
      schedule_arrival.push_back(cycle);
      cycle++;
    end

    // The closing stream starts once the engines have taken the backlog
    schedule_compute(0, schedule_arrival.size() - 1);
    cycle = schedule_dispatch[schedule_arrival.size() - 1] + ENGINE_INTERVAL + 8;
    phase_first[3] = schedule_arrival.size();
    phase_count[3] = 64;
    for (int k = 0; k < 64; k++) begin
      schedule_arrival.push_back(cycle);
      cycle += 8;
    end
    schedule_compute(0, schedule_arrival.size() - 1);
    foreach (schedule_arrival[k]) begin
      if (k >= phase_first[3]) begin
        schedule_bound.push_back(LATENCY_LIMIT);
        check(schedule_wait(k) <= WAIT_BUDGET, "burst: closing stream is outside the contract");
      end else begin
        schedule_bound.push_back(PIPELINE_LATENCY + schedule_wait(k) + 1);
      end
    end

    base = serial_next;
    schedule_queue(16, 16, POOL_SEQUENTIAL);
    drain(12000);
    settle();
    check(bench_accepted == schedule_arrival.size() && bench_dropped == 0,
          $sformatf("burst: %0d accepted and %0d dropped of %0d", bench_accepted, bench_dropped, schedule_arrival.size()));

    excess_high = -1000;
    foreach (schedule_arrival[k]) begin
      if (latency_of.exists(base + k)) begin
        int excess;
        excess      = latency_of[base + k] - PIPELINE_LATENCY - schedule_wait(k);
        excess_high = excess > excess_high ? excess : excess_high;
      end
    end

    // Full engine rate while a burst drains, the input rate afterwards
    for (int phase = 0; phase < 4; phase += 2) begin
      real rate;
      rate = output_rate(base + phase_first[phase], phase_count[phase]);
      check(rate >= 0.99 / 8.0, $sformatf("burst: phase %0d left at %0.4f codewords per cycle", phase, rate));
      $display("burst: phase %0d, %0d codewords back to back, output rate %0.4f per cycle (engines 0.125)",
               phase, phase_count[phase], rate);
    end
    begin
      real rate;
      rate = output_rate(base + phase_first[3], phase_count[3]);
      check(rate >= 0.995 / 8.0 && rate <= 1.005 / 8.0,
            $sformatf("burst: closing stream left at %0.4f codewords per cycle", rate));
      $display("burst: closing stream of 64 at one per 8 cycles, output rate %0.4f per cycle", rate);
    end
    $display("burst: %0d codewords, worst latency %0d, latency above L_pipe + wait by at most %0d",
             schedule_arrival.size(), latency_max, excess_high);
    check(excess_high <= 0, "burst: latency above the dispatch recurrence");
    check_counters_exact("burst");
    quiet_tail();
  endtask

  task automatic test_overflow();
    int     base;
    int     first_drop;
    int     dispatched;
    int     occupancy;
    startup();

    // 740 codewords back to back, with a long sector around the expected first drop
    schedule_arrival.delete();
    schedule_dispatch.delete();
    schedule_bound.delete();
    for (int k = 0; k < 740; k++) begin
      schedule_arrival.push_back(k);
      schedule_bound.push_back(0);
    end
    schedule_compute(0, 739);
    base = serial_next;
    traffic_pool = POOL_DECODED;
    for (int k = 0; k < 740; k++) begin
      bit sof;
      sof = k < 560 ? k % 16 == 0 : k >= 660 ? (k - 660) % 16 == 0 : k == 560;
      queue_codeword(pool_next(), sof, 0);
    end
    permit_drops($realtime, NEVER);
    wait (drive_queue.size() == 0);
    @(posedge clk);
    drop_until[drop_until.size() - 1] = $realtime;

    // After a pause every sector must be taken whole
    wait_clk(240);
    for (int k = 0; k < 16; k++) begin
      queue_codeword(pool_next(), k == 0, 0);
    end
    queue_idle(40);
    for (int k = 0; k < 8; k++) begin
      queue_codeword(pool_next(), k == 0, 0);
      queue_idle(7);
    end
    drain(8000);
    settle();

    first_drop = first_drop_serial - base;
    check(first_drop_serial >= 0, "overflow: no codeword was dropped");
    if (first_drop_serial >= 0) begin
      dispatched = 0;
      for (int k = 0; k < first_drop; k++) begin
        if (schedule_dispatch[k] < schedule_arrival[first_drop]) begin
          dispatched++;
        end
      end
      occupancy = first_drop - dispatched;
      check(first_drop > 560 && first_drop < 660, $sformatf("overflow: first drop at codeword %0d, not in mid-sector", first_drop));
      check(occupancy >= BUFFER_DEPTH - 3 && occupancy <= BUFFER_DEPTH + 3,
            $sformatf("overflow: first drop with about %0d codewords waiting, expected %0d", occupancy, BUFFER_DEPTH));
      $display("overflow: first drop at codeword %0d (in mid-sector), about %0d waiting in the buffer", first_drop, occupancy);
    end
    $display("overflow: %0d sent, %0d decoded, %0d dropped; sectors contiguous, each a prefix of what was sent",
             bench_captured, bench_accepted, bench_dropped);
    check_counters_exact("overflow");
    quiet_tail();
  endtask

  task automatic test_config();
    startup();
    set_traffic(8, 8, 16, 16, POOL_SEQUENTIAL, LATENCY_LIMIT);
    traffic_on = 1'b1;
    wait_clk(500);

    // List size 1, then 16
    ring_write(ADDR_LIST_SIZE, 16'd1);
    wait_clk(random_range(500, 700));
    check_config_readback("config cfg1");
    ring_write(ADDR_LIST_SIZE, 16'd16);
    wait_clk(random_range(500, 700));
    check_config_readback("config cfg0");

    // Three writes on consecutive ring cycles, each during the last one's transfer
    write_config(reference_configs[2]);
    wait_clk(random_range(500, 700));
    check_config_readback("config cfg2");

    // Writes spread over a transfer
    ring_write(ADDR_LLR_SCALE, 16'd15);
    wait_ring(random_range(1, 3));
    ring_write(ADDR_LLR_SAT, 16'd9);
    wait_clk(random_range(1, 12));
    ring_write(ADDR_LIST_SIZE, 16'd3);
    wait_clk(random_range(500, 700));
    check_config_readback("config cfg3");
    write_config(reference_configs[1]);
    wait_clk(random_range(500, 700));
    ring_write(ADDR_LIST_SIZE, 16'd16);
    wait_clk(400);
    traffic_on = 1'b0;
    drain(2000);
    settle();

    for (int reference = 0; reference < 4; reference++) begin
      check(config_uses[reference] > 0, $sformatf("config: no codeword decoded under cfg%0d", reference));
    end
    $display("config: %0d codewords under cfg0 %0d, cfg1 %0d, cfg2 %0d, cfg3 %0d, intermediate %0d; %0d configuration changes",
             bench_accepted, config_uses[0], config_uses[1], config_uses[2], config_uses[3], config_uses[4],
             settings.size());
    check(bench_dropped == 0, "config: codewords dropped");
    check_counters_exact("config");
    quiet_tail();
  endtask

  task automatic test_empty();
    int expected_empties;
    int mismatches;
    startup();

    // Chosen cases and every empty list, under three configurations
    pool_list.delete();
    for (int index = 0; index < CHOSEN_CASES; index++) begin
      pool_list.push_back(index);
    end
    foreach (empty_indices[i]) begin
      if (empty_indices[i] >= CHOSEN_CASES) begin
        pool_list.push_back(empty_indices[i]);
      end
    end
    expected_empties = 0;
    foreach (pool_list[i]) begin
      expected_empties += expected0_mem[pool_list[i]][144];
    end
    set_traffic(8, 8, 16, 16, POOL_LIST, LATENCY_LIMIT);
    pool_position = 0;
    send_traffic(pool_list.size());
    drain(3000);
    check(bench_empties == expected_empties,
          $sformatf("empty: %0d empty beats, %0d expected", bench_empties, expected_empties));
    check_counters_exact("empty cfg0");

    for (int reference = 3; reference > 0; reference -= 2) begin
      write_config(reference_configs[reference]);
      wait_clk(100);
      pool_position = 0;
      send_traffic(CHOSEN_CASES);
      drain(2000);
    end
    settle();
    for (int index = 0; index < CHOSEN_CASES; index++) begin
      expected_empties += 2 * expected0_mem[index][144];
    end
    check(bench_empties == expected_empties,
          $sformatf("empty: %0d empty beats, %0d expected", bench_empties, expected_empties));

    // The decode function of the specification against the expected files
    mismatches = 0;
    foreach (pool_list[i]) begin
      for (int reference = 0; reference < 4; reference++) begin
        if (decode_model(codeword_mem[pool_list[i]], reference_configs[reference]) != expected_line(reference, pool_list[i])) begin
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("empty: the expected files differ from the decode function in %0d lines", mismatches));
    $display("empty: %0d codewords (lines 0..63 and %0d empty lists), %0d empty beats, cfg0, cfg3 and cfg1",
             bench_accepted, pool_list.size() - CHOSEN_CASES, bench_empties);
    check_counters_exact("empty");
    quiet_tail();
  endtask

  // rst_n alone in mid-traffic
  task automatic reset_clk_alone(string label);
    longint ignored_before;
    longint first_before;
    ignored_before = ignored_captures;
    first_before   = first_edge_captures;
    traffic_flood  = 1'b1;
    pulse_rst_n(random_range(8, 12));
    wait (!clk_reset_active);
    check_config_readback(label);
    wait_clk(random_range(300, 500));
    traffic_on = 1'b0;
    drain(2000);
    settle();
    check(ignored_captures - ignored_before >= 8, $sformatf("%s: fewer codewords sent during reset than planned", label));
    check(first_edge_captures == first_before + 1, $sformatf("%s: no codeword on the first edge after reset", label));
    check(bench_accepted > 0, $sformatf("%s: nothing decoded after reset", label));
    check_counters_exact(label);
    check(setting_in_use >= 0 && settings[setting_in_use].value == ring_config,
          $sformatf("%s: configuration in use %s, ring reads %s", label, describe(settings[setting_in_use].value),
                    describe(ring_config)));
    traffic_flood = 1'b0;
    traffic_on    = 1'b1;
  endtask

  // Sector starts on edges 2 to 7 after the rst_n pin rises, all dropped because the intake waits for the
  // configuration transfer. Edge 5 is the first out of reset, or edge 3 in test mode.
  task automatic reset_clk_early(string label, bit test);
    logic [31:0] value;
    real         arrival;
    int          expected;
    traffic_on = 1'b0;
    drain(2000);
    settle();
    @(negedge clk);
    test_mode = test;
    pulse_rst_n(8);
    repeat (6) begin
      queue_codeword(pool_next(), 1'b1, 0);
    end
    drain(1000);
    settle();
    expected = test ? 5 : 3;
    wait_ring(12);
    read_counter(ADDR_CW_DROP, value, arrival);
    check(value == expected, $sformatf("%s: CW_DROP %0d for sector starts on edges 2 to 7, expected %0d", label, value,
                                       expected));
    check_counters_exact(label);
    test_mode = 1'b0;
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic reset_ring_alone(string label);
    logic [15:0] value;
    ring_flood = 1;
    pulse_ring_rst_n(random_range(8, 11));
    wait (ring_flood == 0 && !ring_reset_active);
    wait_ring(2);
    ring_read(ADDR_CW_IN + 8'd1, value);
    check_config_readback(label);
    wait_clk(random_range(300, 500));
    check(settings[setting_in_use].value == DEFAULT_CONFIG,
          $sformatf("%s: configuration in use %s after ring reset", label, describe(settings[setting_in_use].value)));
  endtask

  // trst_n alone, with TMS from the first tck edge after release
  task automatic reset_tap_alone(string label);
    logic [10:0] previous;
    logic [3:0]  captured;
    logic [63:0] value;
    bit          bit_out;
    bist_control(10'h155, 1'b0, previous);
    tap_load(IR_BYPASS);
    tap_moves(3'b001, 3);
    @(posedge tck);
    #(TCK_HALF - 2.0);
    pulse_trst_n(10.0);
    tap_moves(5'b00110, 5);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_BIST_CTRL[i], bit_out);
      captured[i] = bit_out;
    end
    tap_moves(2'b01, 2);
    tap_ir_now = IR_BIST_CTRL;
    check(captured == IR_CAPTURE, $sformatf("%s: first tck edges after trst_n did not reach Shift-IR", label));
    tap_dr(11, 64'h0, value);
    check(value[10:0] == 11'b0, $sformatf("%s: BIST_CTRL %b after trst_n", label, value[10:0]));
    check_idcode(label);
    $display("%s: TAP reset with traffic running, first tck edge accepted, BIST_CTRL 0, IDCODE", label);
  endtask

  // rst_n with a codeword on every edge from its release on. The codewords
  // accepted after the reset go to engines that have just left it, and each
  // one's latency must follow the dispatch recurrence exactly.
  task automatic reset_clk_back_to_back(int pulses);
    int earliest;
    int latest;
    earliest = 1 << 30;
    latest   = -1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      string  label;
      int     base;
      int     k;
      int     offset;
      longint release_cycle;
      label = $sformatf("rst_n with back-to-back codewords, pulse %0d", pulse);
      wait_clk(random_range(0, 40));
      base = serial_next;
      set_traffic(1, 1, 1, 4, POOL_DECODED, 0);
      traffic_flood = 1'b1;
      traffic_on    = 1'b1;
      pulse_rst_n(8);
      wait (!clk_reset_active);
      release_cycle = clk_cycle;
      wait_clk(40);
      traffic_on    = 1'b0;
      traffic_flood = 1'b0;
      drain(2000);
      settle();

      schedule_arrival.delete();
      schedule_dispatch.delete();
      schedule_bound.delete();
      for (int serial = base; serial < serial_next; serial++) begin
        if (latency_of.exists(serial)) begin
          schedule_arrival.push_back(input_cycle_of[serial]);
        end
      end
      check(schedule_arrival.size() >= 4, $sformatf("%s: only %0d codewords decoded", label, schedule_arrival.size()));
      if (schedule_arrival.size() == 0) begin
        continue;
      end
      schedule_compute(0, schedule_arrival.size() - 1);
      k = 0;
      for (int serial = base; serial < serial_next; serial++) begin
        if (latency_of.exists(serial)) begin
          check(latency_of[serial] == PIPELINE_LATENCY + schedule_wait(k),
                $sformatf("%s: codeword %0d after the reset took %0d cycles, the dispatch recurrence gives %0d", label, k,
                          latency_of[serial], PIPELINE_LATENCY + schedule_wait(k)));
          k++;
        end
      end
      offset   = int'(schedule_arrival[0] - release_cycle);
      earliest = offset < earliest ? offset : earliest;
      latest   = offset > latest ? offset : latest;
    end
    check_counters_exact("rst_n with back-to-back codewords");
    $display("rst_n back to back: %0d resets, first codeword accepted %0d to %0d cycles after the first edge out of reset, latencies as the recurrence gives",
             pulses, earliest, latest);
  endtask

  task automatic test_reset_alone();
    startup();
    set_traffic(8, 8, 16, 16, POOL_DECODED, LATENCY_LIMIT);

    // Odd and even numbers of writes before rst_n
    write_config(reference_configs[2]);
    traffic_on = 1'b1;
    wait_clk(400);
    reset_clk_alone("rst_n after 3 writes");
    wait_clk(200);
    write_config(reference_configs[3]);
    wait_clk(300);
    reset_clk_alone("rst_n after 6 writes");

    // The release moved by one clk cycle at a time over five ring_clk cycles
    traffic_flood = 1'b1;
    for (int pulse = 0; pulse < 43; pulse++) begin
      longint first_before;
      real    release_time;
      first_before = first_edge_captures;
      wait_clk(random_range(20, 60));
      @(posedge ring_clk);
      release_time = $realtime + 2.0 * RING_PERIOD + pulse * clk_period;
      #(release_time - 9.0 * clk_period - $realtime);
      pulse_rst_n(8);
      wait (!clk_reset_active);
      check(first_edge_captures == first_before + 1, "rst_n sweep: no codeword on the first edge after reset");
    end
    traffic_flood = 1'b0;
    wait_clk(200);
    traffic_on = 1'b0;
    drain(2000);
    settle();
    check_counters_exact("rst_n sweep of 43 releases");
    reset_clk_back_to_back(24);
    set_traffic(8, 8, 16, 16, POOL_DECODED, LATENCY_LIMIT);
    traffic_on = 1'b1;

    // ring_rst_n after an even and an odd number of writes
    wait_clk(200);
    reset_ring_alone("ring_rst_n after 6 writes");
    ring_write(ADDR_LIST_SIZE, 16'd1);
    wait_clk(300);
    reset_ring_alone("ring_rst_n after 1 write");

    // trst_n after an odd and an even number of writes
    ring_write(ADDR_LLR_SAT, 16'd20);
    wait_clk(100);
    reset_tap_alone("trst_n after 1 write");
    ring_write(ADDR_LIST_SIZE, 16'd8);
    wait_clk(100);
    reset_tap_alone("trst_n after 2 writes");
    wait_clk(200);
    traffic_on = 1'b0;
    drain(2000);
    settle();
    check_config_readback("reset_alone end");
    check(settings[setting_in_use].value == ring_config, "reset_alone: configuration in use differs from the ring");
    check_counters_exact("reset_alone end");

    // Test mode with scan_en at 0 takes rst_n straight from the pin
    reset_clk_early("rst_n in test mode", 1'b1);
    reset_clk_early("rst_n after test mode", 1'b0);
    quiet_tail();
  endtask

  // Resets together at minimum length. In a sweep, offset moves the release of rst_n by whole ring_clk cycles.
  task automatic resets_together(bit sweep, int offset);
    real ring_fall;
    real ring_offset;
    ring_offset = random_time(0.3, 3.5);
    @(negedge ring_clk);
    #(ring_offset);
    ring_fall = $realtime;
    fork
      begin
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        #(ring_offset + 0.1);
        ring_rst_n = 1'b1;
      end
      begin
        real start;
        real clk_offset;
        start = sweep ? ring_fall + 8.0 * RING_PERIOD + offset * RING_PERIOD + random_time(0.0, RING_PERIOD) - 8.5 * clk_period
                      : ring_fall + random_time(0.0, RING_PERIOD);
        if (start > $realtime) begin
          #(start - $realtime);
        end
        clk_offset = random_time(0.02, 0.2);
        @(negedge clk);
        #(clk_offset);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        #(clk_offset + 0.02);
        rst_n = 1'b1;
      end
      begin
        #(random_time(0.0, 60.0));
        @(posedge tck);
        #(random_time(10.0, 19.9));
        pulse_trst_n(10.0);
      end
    join
    wait (!clk_reset_active && !ring_reset_active);
  endtask

  task automatic test_reset_together();
    int iterations;
    iterations = 13;
    startup();
    for (int iteration = 0; iteration < iterations; iteration++) begin
      string       label;
      config_t     value;
      bit          sweep;
      int          offset;
      sweep  = iteration >= 3;
      offset = iteration - 4;
      label  = sweep ? $sformatf("reset_together release %0d ring_clk cycles after ring_rst_n", offset)
                     : $sformatf("reset_together at once, case %0d", iteration);

      // Random start state
      set_traffic(1, 16, 1, 16, POOL_DECODED, 0);
      traffic_on = 1'b1;
      repeat (random_range(1, 3)) begin
        logic [31:0] returned;
        real         arrival;
        wait_clk(random_range(20, 150));
        repeat (random_range(1, 3)) begin
          ring_transfer(random_frame(), returned, arrival);
        end
      end
      tap_moves(3'b001, 3);
      wait_clk(random_range(0, 60));

      resets_together(sweep, offset);
      fork
        begin
          tap_align();
          tap_moves(1'b0, 1);
          check_idcode(label);
        end
        begin
          wait_clk(random_range(150, 300));
          traffic_on = 1'b0;
          drain(2000);
          settle();
        end
      join
      check(ring_config == DEFAULT_CONFIG, $sformatf("%s: ring model not at defaults", label));
      check_config_readback(label);
      check_counters_exact(label);

      // A fresh configuration reaches the engines
      value.scale      = random_word() % 16;
      value.saturation = random_word() % 32;
      value.list_size  = random_range(1, 16);
      write_config(value);
      wait_clk(90);
      set_traffic(8, 8, 16, 16, POOL_DECODED, 0);
      send_traffic(20);
      drain(1000);
      settle();
      check(settings[setting_in_use].value == value,
            $sformatf("%s: configuration in use %s, written %s", label, describe(settings[setting_in_use].value),
                      describe(value)));
      check(bench_accepted >= 20, $sformatf("%s: only %0d codewords decoded after the reset", label, bench_accepted));
    end
    $display("reset_together: %0d resets (3 at once, %0d sweeping the rst_n release over ring_clk cycles -1 to %0d)",
             iterations, iterations - 3, iterations - 5);
    quiet_tail();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [31:0] count;
    logic [31:0] frames [$];
    real         arrival;
    int          drops;
    startup();

    // Registers after reset, unmapped addresses, HI halves before any LO read
    check_config_readback("ring after reset");
    frames.delete();
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h03, 16'hA5A5));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h04, 16'hFFFF));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h0F, 16'h1234));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h11, 16'h5555));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h13, 16'h0001));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h15, 16'h8000));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h17, 16'h7777));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h18, 16'hFFFF));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h1F, 16'h0F0F));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h20, 16'hFFFF));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h7F, 16'h1111));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h80, 16'hFFFF));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'hC3, 16'h2222));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'hFF, 16'hFFFF));
    ring_burst(frames);

    // Frames for other nodes pass unchanged and change nothing here
    frames.delete();
    frames.push_back(frame_of(1'b1, 7'd4,    ADDR_LLR_SCALE,    16'h0003));
    frames.push_back(frame_of(1'b1, 7'd6,    ADDR_LIST_SIZE,    16'h0002));
    frames.push_back(frame_of(1'b1, 7'd0,    ADDR_LLR_SAT,      16'h0001));
    frames.push_back(frame_of(1'b1, 7'd127,  ADDR_LLR_SCALE,    16'hFFFF));
    frames.push_back(frame_of(1'b0, 7'd4,    ADDR_CW_IN,        16'hBEEF));
    frames.push_back(frame_of(1'b0, 7'd13,   ADDR_LLR_SCALE,    16'hCAFE));
    frames.push_back(frame_of(1'b0, 7'd85,   8'h03,             16'h0000));

    // Writes to read-only and unmapped addresses change nothing
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_CW_DROP,      16'h1234));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_CW_IN + 8'd1, 16'h0001));
    frames.push_back(frame_of(1'b1, NODE_ID, 8'h03,             16'hFFFF));
    frames.push_back(frame_of(1'b1, NODE_ID, 8'h40,             16'h00FF));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h03,             16'h5A5A));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h40,             16'h5A5A));
    for (int i = 0; i < 9; i++) begin
      logic [6:0] node;
      node = random_word() % 128;
      if (node == NODE_ID) begin
        node = 7'd6;
      end
      frames.push_back(frame_of(random_word() % 2, node, random_word() % 256, random_word()));
    end
    ring_burst(frames);
    check_config_readback("ring after frames for other nodes");
    check(ring_config == DEFAULT_CONFIG, "ring: frames for other nodes changed the configuration");
    read_counter(ADDR_CW_DROP, count, arrival);
    check(count == 0, $sformatf("ring: CW_DROP %0d after writes to read-only addresses", count));
    read_counter(ADDR_CW_IN, count, arrival);
    check(count == 0, $sformatf("ring: CW_IN %0d after writes to read-only addresses", count));

    // LO and HI halves through CW_DROP, which counts every codeword before the first sof after reset
    drops = 65520;
    queue_idle(1);
    for (int k = 0; k < drops; k++) begin
      queue_codeword(decoded_indices[k % decoded_indices.size()], 1'b0, 0);
    end
    for (int poll = 0; poll < 12; poll++) begin
      wait_ring(random_range(40, 80));
      check_counter_fresh(ADDR_CW_DROP, LOG_DROP, "CW_DROP");
    end
    wait (drive_queue.size() == 0);
    wait_ring(12);
    read_counter(ADDR_CW_DROP, count, arrival);
    check(count == drops, $sformatf("ring: CW_DROP %0d after %0d drops", count, drops));
    for (int k = 0; k < 20; k++) begin
      queue_codeword(decoded_indices[k], 1'b0, 0);
    end
    wait (drive_queue.size() == 0);
    wait_ring(12);
    ring_read(ADDR_CW_DROP + 8'd1, value);
    check(value == 16'd0, $sformatf("ring: CW_DROP_HI %0d, expected 0 held from the last LO read", value));
    ring_read(ADDR_CW_DROP, value);
    check(value == 16'd4, $sformatf("ring: CW_DROP_LO %0d, expected 4", value));
    ring_read(ADDR_CW_DROP + 8'd1, value);
    check(value == 16'd1, $sformatf("ring: CW_DROP_HI %0d, expected 1", value));
    check(bench_dropped == drops + 20, "ring: bench drop count");

    // Counters while traffic runs, then exact
    pool_list.delete();
    for (int index = 9; index < 20; index++) begin
      pool_list.push_back(index);
    end
    for (int k = 0; k < 40; k++) begin
      pool_list.push_back(decoded_indices[k]);
    end
    set_traffic(6, 10, 8, 8, POOL_LIST, 0);
    pool_position = 0;
    traffic_on = 1'b1;
    for (int poll = 0; poll < 4; poll++) begin
      wait_ring(random_range(10, 30));
      check_counter_fresh(ADDR_CW_IN,    LOG_CAPTURED, "CW_IN");
      check_counter_fresh(ADDR_CW_OUT,   LOG_OUTPUT,   "CW_OUT");
      check_counter_fresh(ADDR_CW_EMPTY, LOG_EMPTY,    "CW_EMPTY");
      check_counter_fresh(ADDR_CW_DROP,  LOG_DROP,     "CW_DROP");
    end
    traffic_on = 1'b0;
    drain(2000);
    settle();
    check(bench_empties > 0, "ring: no empty lists in the counter traffic");
    check_counters_exact("ring counters");

    // LIST_SIZE clamping and ignored upper bits
    ring_write(ADDR_LIST_SIZE, 16'd0);
    check_config_readback("ring LIST_SIZE 0");
    set_traffic(8, 8, 16, 16, POOL_DECODED, LATENCY_LIMIT);
    wait_clk(90);
    send_traffic(16);
    drain(1000);
    check(settings[setting_in_use].value == reference_configs[1], "ring: LIST_SIZE 0 not in use as 1");
    ring_write(ADDR_LIST_SIZE, 16'd31);
    check_config_readback("ring LIST_SIZE 31");
    wait_clk(90);
    send_traffic(16);
    drain(1000);
    check(settings[setting_in_use].value == reference_configs[0], "ring: LIST_SIZE 31 not in use as 16");
    frames.delete();
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, 16'd17));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h05,          16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LIST_SIZE, 16'd0));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, 16'hFFE3));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LLR_SCALE, 16'hFFF5));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LLR_SAT,   16'hFFE9));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h06,          16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LIST_SIZE, 16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LLR_SCALE, 16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LLR_SAT,   16'd0));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, 16'd16));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h07,          16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LIST_SIZE, 16'd0));
    frames.push_back(frame_of(1'b1, NODE_ID, ADDR_LIST_SIZE, 16'd1));
    frames.push_back(frame_of(1'b0, NODE_ID, 8'h08,          16'd0));
    frames.push_back(frame_of(1'b0, NODE_ID, ADDR_LIST_SIZE, 16'd0));
    ring_burst(frames);
    check(ring_config.scale == 4'd5 && ring_config.saturation == 5'd9 && ring_config.list_size == 5'd1,
          "ring: register model after the write burst");
    wait_clk(90);
    send_traffic(16);
    drain(1000);
    settle();
    check(settings[setting_in_use].value == ring_config, "ring: configuration in use after the write burst");
    $display("ring: %0d frames checked for one-cycle forwarding, unmapped reads 0, LIST_SIZE clamped, LO/HI held",
             ring_frames_checked);
    quiet_tail();
  endtask

  task automatic test_tap();
    logic [10:0] previous;
    logic [63:0] value;
    logic [3:0]  captured;
    bit          bit_out;
    int          codes;
    startup();

    // Leave the TAP in Shift-DR with BYPASS and a BIST mask set, then reset it with tck stopped
    bist_control(10'h2A5, 1'b0, previous);
    check(previous == 11'b0, $sformatf("tap: BIST_CTRL %b after reset", previous));
    bist_control(10'h2A5, 1'b0, previous);
    check(previous == {10'h2A5, 1'b0}, $sformatf("tap: BIST_CTRL read back %b", previous));
    tap_load(IR_BYPASS);
    tap_moves(3'b001, 3);
    tck_hold = 1'b1;
    #(4.0 * TCK_HALF + 5.0);
    pulse_trst_n(10.0);
    tap_tms  = 1'b0;
    tck_hold = 1'b0;
    tap_moves(5'b00110, 5);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_BIST_CTRL[i], bit_out);
      captured[i] = bit_out;
    end
    tap_moves(2'b01, 2);
    tap_ir_now = IR_BIST_CTRL;
    check(captured == IR_CAPTURE, $sformatf("tap: TMS 0,1,1,0,0 after trst_n did not reach Shift-IR (captured %b)", captured));
    tap_dr(11, 64'h0, value);
    check(value[10:0] == 11'b0, $sformatf("tap: BIST_CTRL %b after trst_n", value[10:0]));

    // IDCODE from Test-Logic-Reset, then through its instruction
    tap_moves(5'b11111, 5);
    tap_moves(1'b0, 1);
    tap_dr(32, 64'h0, value);
    check(value[31:0] == IDCODE, $sformatf("tap: IDCODE after Test-Logic-Reset %h", value[31:0]));
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(12, 64'hFFF, value);
    check(value[11:0] == 12'b0, $sformatf("tap: BIST_STATUS %b when idle", value[11:0]));
    tap_ir(IR_IDCODE, captured);
    tap_dr(40, 64'hFF_0000_0000, value);
    check(value[31:0] == IDCODE && value[39:32] == 8'h00,
          $sformatf("tap: IDCODE scan gave %h", value[39:0]));

    // BYPASS and every unassigned code
    codes = 0;
    for (int code = 0; code < 16; code++) begin
      logic [15:0] pattern;
      if (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_BIST_STATUS) begin
        continue;
      end
      pattern = random_word();
      tap_ir(code[3:0], captured);
      tap_dr(17, {47'b0, 1'b0, pattern}, value);
      check(value[16:0] == {pattern, 1'b0}, $sformatf("tap: code %b shifts %h for %h", code[3:0], value[16:0], pattern));
      codes++;
    end

    // Pause states keep the register
    tap_ir(IR_IDCODE, captured);
    tap_moves(3'b001, 3);
    tap_shift_zeros(0, 7, value);
    tap_moves(4'b0100, 4);
    tap_shift_zeros(8, 31, value);
    tap_moves(2'b01, 2);
    check(value[31:0] == IDCODE, $sformatf("tap: IDCODE through Pause-DR %h", value[31:0]));

    // Capture-DR straight to Exit1-DR and Pause-DR shifts nothing
    tap_moves(8'b01000101, 8);
    tap_shift_zeros(0, 31, value);
    tap_moves(2'b01, 2);
    check(value[31:0] == IDCODE, $sformatf("tap: IDCODE after Capture-DR, Exit1-DR, Pause-DR %h", value[31:0]));

    // Capture-DR, Exit1-DR, Update-DR writes back the value captured
    bist_control(10'h1C6, 1'b0, previous);
    tap_moves(5'b01101, 5);
    bist_control(10'h000, 1'b0, previous);
    check(previous == {10'h1C6, 1'b0}, $sformatf("tap: BIST_CTRL %b after an update with no shift", previous));

    // Capture-IR, Exit1-IR, Update-IR loads the capture value, which is IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_moves(6'b011011, 6);
    tap_ir_now = IR_CAPTURE;
    tap_dr(40, 64'hFF_0000_0000, value);
    check(value[31:0] == IDCODE && value[39:32] == 8'h00,
          $sformatf("tap: IDCODE after an instruction update with no shift %h", value[39:0]));

    // Instruction scans paused in Pause-IR, resumed to Shift-IR or ended through Update-IR
    tap_ir(IR_BYPASS, captured);
    tap_ir_paused(IR_IDCODE, 2, captured);
    tap_dr(40, 64'hFF_0000_0000, value);
    check(value[31:0] == IDCODE && value[39:32] == 8'h00,
          $sformatf("tap: IDCODE after a paused instruction scan %h", value[39:0]));
    tap_ir_paused(IR_BIST_STATUS, 1, captured);
    tap_dr(16, 64'hFFFF, value);
    check(value[15:0] == 16'hF000, $sformatf("tap: BIST_STATUS after a paused instruction scan %h", value[15:0]));
    tap_ir_paused(IR_BYPASS, 4, captured);
    tap_dr(17, 64'h1_5A3C, value);
    check(value[16:0] == 17'h0_B478, $sformatf("tap: BYPASS after Exit2-IR to Update-IR %h", value[16:0]));
    $display("tap: trst_n with tck stopped, TMS 0,1,1,0,0 to Shift-IR, IR capture 0001, IDCODE %h, BYPASS and %0d codes as BYPASS",
             IDCODE, codes - 1);
    $display("tap: captures straight to Exit1, paused instruction scans in both directions out of Exit2-IR");

    tap_reset_clears_control();
    tap_update_on_falling_edge();
    quiet_tail();
  endtask

  // Test-Logic-Reset reached through tap_tms clears BIST_CTRL. The start it clears counts as seen low, so a
  // single write of start 1, in the scan that reads the cleared register back, fires a new run.
  task automatic tap_reset_clears_control();
    logic [10:0] previous;
    logic [11:0] status;
    bist_run(10'h0F3, 10'b0, "tap run before Test-Logic-Reset", status);
    tap_moves(5'b11111, 5);
    check(tap_state == TAP_RESET, "tap: five TMS 1 did not reach Test-Logic-Reset");
    bist_control(10'h30C, 1'b1, previous);
    check(previous == 11'b0, $sformatf("tap: BIST_CTRL %b after five TMS 1 without trst_n, expected 0", previous));
    bist_wait(10'h30C, 10'b0, "tap run started once after Test-Logic-Reset", status);
  endtask

  // Update-DR writes BIST_CTRL on the falling edge of tck. tck stops low right after that edge, and the
  // start must still close the intake and run BIST to its end before tck rises again.
  task automatic tap_update_on_falling_edge();
    logic [10:0] previous;
    logic [10:0] control;
    logic [11:0] status;
    bit          bit_out;
    int          rises;
    longint      outputs;
    longint      dropped;
    control = {10'h0C0, 1'b1};
    bist_control(10'h30C, 1'b0, previous);
    tap_moves(3'b001, 3);
    for (int i = 0; i < 11; i++) begin
      tap_step(i == 10, control[i], bit_out);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tck_hold        = 1'b1;
    rises           = tck_rises;
    tap_control_now = control;
    check(tap_state == TAP_UPDATE_DR, $sformatf("tap: state %0d where Update-DR was expected", tap_state));

    // A sector start 20 clk cycles after the falling edge finds the intake closed
    wait_clk(20);
    permit_drops($realtime, NEVER);
    outputs = bench_outputs;
    dropped = bench_dropped;
    queue_codeword(decoded_indices[0], 1'b1, 0);
    wait_clk(150);
    check(bench_outputs == outputs && pending.size() == 1,
          "tap: a codeword sent after the falling edge in Update-DR that set start was decoded; the intake stayed open");
    settle();

    // The run ends with tck still stopped, and the intake takes the next sector
    wait_clk(3500);
    drop_until[drop_until.size() - 1] = $realtime;
    queue_codeword(decoded_indices[1], 1'b1, LATENCY_LIMIT);
    wait_clk(LATENCY_LIMIT + 50);
    check(bench_outputs == outputs + 1 && bench_dropped == dropped + 1,
          $sformatf("tap: %0d decoded and %0d dropped with tck stopped, expected 1 and 1", bench_outputs - outputs,
                    bench_dropped - dropped));
    check(tck_rises == rises, "tap: tck rose while it was held low");
    check_counters_exact("tap update on the falling edge");

    tck_hold = 1'b0;
    tap_step(1'b0, 1'b0, bit_out);
    bist_status(status);
    check(status == 12'b10, $sformatf("tap: BIST_STATUS %b after the run started with tck stopped", status));
    $display("tap: five TMS 1 cleared BIST_CTRL and one write of start 1 ran BIST; start set on the falling edge in Update-DR closed the intake and BIST ran with tck stopped");
  endtask

  task automatic test_bist();
    logic [11:0] status;
    logic [10:0] previous;
    longint      dropped_before;
    startup();

    // Idle BIST of every macro
    bist_run(ALL_MACROS, 10'b0, "bist idle", status);
    bist_status(status);
    check(status[1] && !status[0], "bist: done not held after the end");

    // BIST during traffic
    set_traffic(8, 8, 16, 16, POOL_DECODED, 0);
    traffic_on = 1'b1;
    wait_clk(400);
    permit_drops($realtime, NEVER);
    dropped_before = bench_dropped;
    bist_run(ALL_MACROS, 10'b0, "bist in traffic", status);
    drop_until[drop_until.size() - 1] = $realtime;
    wait_clk(800);
    traffic_on = 1'b0;
    drain(3000);
    settle();
    check(bench_dropped > dropped_before, "bist: no codeword dropped while BIST ran");
    check(bench_accepted + bench_dropped == bench_captured,
          $sformatf("bist: %0d decoded + %0d dropped != %0d sent", bench_accepted, bench_dropped, bench_captured));
    check_counters_exact("bist in traffic");

    // Start held at 1 across rst_n
    pulse_rst_n(10);
    wait (!clk_reset_active);
    #(6.0 * TCK_HALF);
    for (int poll = 0; poll < 4; poll++) begin
      bist_status(status);
      check(status[1:0] == 2'b00, $sformatf("bist: status %b after rst_n with start held", status));
    end
    set_traffic(8, 8, 16, 16, POOL_DECODED, LATENCY_LIMIT);
    send_traffic(32);
    drain(1000);
    settle();
    check(bench_accepted == 32 && bench_dropped == 0, "bist: traffic after rst_n with start held");

    // rst_n aborts a running BIST
    bist_control(ALL_MACROS, 1'b0, previous);
    check(previous == {ALL_MACROS, 1'b1}, $sformatf("bist: BIST_CTRL %b", previous));
    bist_control(ALL_MACROS, 1'b1, previous);
    bist_status(status);
    check(status[0], "bist: second start not busy");
    pulse_rst_n(8);
    wait (!clk_reset_active);
    #(6.0 * TCK_HALF);
    for (int poll = 0; poll < 5; poll++) begin
      bist_status(status);
      check(status[1:0] == 2'b00, $sformatf("bist: status %b after rst_n aborted BIST", status));
    end
    send_traffic(32);
    drain(1000);
    settle();
    check(bench_accepted == 32 && bench_dropped == 0, "bist: traffic after an aborted BIST");
    check_counters_exact("bist after abort");
    $display("bist: idle pass, pass during traffic with every codeword decoded or dropped, no restart across rst_n, abort by rst_n");
    quiet_tail();
  endtask

  // Codeword k after a reset or a BIST run goes to engine k mod 4, and an engine's list bank is bit 0 of its
  // start count, which a BIST run keeps. Every list of the faulty bank reads back with no valid entry, so
  // only every second codeword of that engine leaves empty.
  task automatic bank_fault_traffic(string label, int count, int engine_starts);
    int     base;
    int     cleared;
    int     seen;
    longint accepted;
    string  serials;
    base     = serial_next;
    accepted = bench_accepted;
    cleared  = 0;
    serials  = "";
    for (int k = 0; k < count; k++) begin
      if (k % ENGINES == FAULT_ENGINE && (engine_starts + k / ENGINES) % 2 == FAULT_BANK) begin
        cleared_lists[base + k] = 1'b1;
        cleared++;
        serials = {serials, $sformatf(" %0d", k)};
      end
    end
    set_traffic(8, 8, 16, 16, POOL_DECODED, LATENCY_LIMIT);
    send_traffic(count);
    drain(2000);
    settle();
    seen = 0;
    for (int k = 0; k < count; k++) begin
      if (cleared_lists.exists(base + k) && latency_of.exists(base + k)) begin
        seen++;
      end
    end
    check(bench_accepted - accepted == count && bench_dropped == 0,
          $sformatf("%s: %0d of %0d codewords decoded, %0d dropped", label, bench_accepted - accepted, count,
                    bench_dropped));
    check(cleared > 0 && seen == cleared, $sformatf("%s: %0d of %0d lists from the faulty bank seen", label, seen,
                                                    cleared));
    $display("%s: %0d codewords, engine %0d from start %0d; empty as expected from list bank %0d:%s", label, count,
             FAULT_ENGINE, engine_starts, FAULT_BANK, serials);
  endtask

  task automatic test_bist_fault();
    string       fault;
    string       bank;
    logic [11:0] status;
    if (!$value$plusargs("bist_fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("bank_fault=%s", bank)) begin
      bank = "";
    end
    check(fault == FAULT_LIST, $sformatf("bist_fault: run with +bist_fault=%s, not '%s'", FAULT_LIST, fault));
    check(bank == BANK_FAULT, $sformatf("bist_fault: run with +bank_fault=%s, not '%s'", BANK_FAULT, bank));
    startup();
    memory_faults = 1'b1;

    // Engine 3 takes codewords 3, 7 to 35 as its starts 0 to 8
    bank_fault_traffic("bist_fault list banks after reset", 38, 0);

    // Every macro holds a fault, so exactly the tested macros must fail
    bist_run(ALL_MACROS, ALL_MACROS, "bist_fault all macros", status);
    bist_run(10'h155, 10'h155, "bist_fault even macros", status);
    bist_run(10'h2AA, 10'h2AA, "bist_fault odd macros", status);
    bist_run(10'h002, 10'h002, "bist_fault macro 1 alone", status);

    // The dispatch order restarts at engine 0, and engine 3 goes on from start 9
    bank_fault_traffic("bist_fault list banks after BIST", 16, 9);
    check_counters_exact("bist_fault");
    quiet_tail();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int  seed;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed) * 64'd2654435761;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    load_reference();
    push_setting(DEFAULT_CONFIG, 0.0, 0.0);
    foreach (config_uses[i]) begin
      config_uses[i] = 0;
    end
    foreach (low_read_since_reset[i]) begin
      low_read_since_reset[i] = 1'b0;
    end

    watchdog_ns = test_name == "ring" ? 200000.0 : 120000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none

    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload":       test_workload();
      "jitter":         test_jitter();
      "burst":          test_burst();
      "overflow":       test_overflow();
      "config":         test_config();
      "empty":          test_empty();
      "reset_alone":    test_reset_alone();
      "reset_together": test_reset_together();
      "ring":           test_ring();
      "tap":            test_tap();
      "bist":           test_bist();
      "bist_fault":     test_bist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d checks, %0d output beats, %0d errors, %0.1f ns simulated", test_name, check_count,
             bench_outputs, error_count, $realtime);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else if (error_count < ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
