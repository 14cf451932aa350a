module sde_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // FRAME AND ARITHMETIC CONSTANTS
  localparam int FRAME_BEATS = 38400;
  localparam int OUTPUT_BEATS = 1536;
  localparam int WIDTH = 320;
  localparam int ROWS = 48;
  localparam int COLUMNS = 64;
  localparam int TAPS = 16;
  localparam longint SCALE = 41943;
  localparam int PASS_BUDGET = 14000;
  localparam int LANES = 5;
  localparam int PASS_CYCLES = 384 * ((COLUMNS + LANES - 1) / LANES) + 2048 * ((12 + LANES - 1) / LANES) + 69 * LANES + 10;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SMALL = 1;
  localparam int PATTERN_EXTREME = 2;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ACTIVE = 16'h0002;
  localparam logic [15:0] CYCLES = 16'h0003;
  localparam logic [15:0] COEF = 16'h0040;

  localparam logic [31:0] ENABLE = 32'h0000_0001;
  localparam logic [31:0] COMMIT = 32'h0000_0002;
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] COMMIT_PENDING = 32'h0000_0002;
  localparam logic [31:0] EARLY_SOF = 32'h0000_0100;
  localparam logic [31:0] ORPHAN = 32'h0000_0200;
  localparam logic [31:0] LOCKED_WRITE = 32'h0000_0400;
  localparam logic [31:0] BAD_PASSES = 32'h0000_0800;
  localparam logic [31:0] COLLISION = 32'h0000_1000;

  // MINIMUM RESET WIDTHS (ns)
  localparam realtime CORE_RESET_NS = 20.0;
  localparam realtime STREAM_RESET_NS = 12.0;
  localparam realtime REG_RESET_NS = 40.0;

  localparam int MAX_ERRORS = 20;
  localparam int VERSIONS = 256;
  localparam int CASE_WORDS = 3 + 64 + OUTPUT_BEATS;

  // DUT
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_stream_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_sof;
  logic out_eof;
  logic [63:0] out_data;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  sde dut (
    .clk_core    (clk_core),
    .clk_stream  (clk_stream),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_stream_n(rst_stream_n),
    .rst_reg_n   (rst_reg_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .done        (done),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  realtime core_period = 0.909;
  realtime stream_period = 1.6667;
  realtime reg_period = 10.0;
  bit lock_allowed = 1'b0;
  bit clocks_on = 1'b0;
  bit armed = 1'b0;
  int errors = 0;

  // CLOCKS
  // Every clock keeps its own period, from a random phase. With +lock_clocks a
  // test may lock clk_stream (rising at each falling clk_core edge) and clk_reg
  // (toggling every 11 core half-periods) to clk_core through a stretch that no
  // reset meets. A time step of its own costs the simulation about as much as
  // a core edge, so a locked load takes a third of the steps. Unlocking draws
  // new phases, and every reset is applied with the clocks unlocked.
  bit lock_wanted = 1'b0;
  bit clocks_locked = 1'b0;
  longint clock_phase_ps[3];   // core, stream, reg
  longint next_edge_ps[3];
  longint last_edge_ps[3];

  initial begin
    longint tenths[3];
    longint origin[3];
    longint count[3];
    longint now_ps;
    longint next_ps;
    int lock_half;
    wait (clocks_on);
    tenths[0] = longint'(core_period * 10000.0 + 0.5);
    tenths[1] = longint'(stream_period * 10000.0 + 0.5);
    tenths[2] = longint'(reg_period * 10000.0 + 0.5);
    for (int c = 0; c < 3; c++) begin
      origin[c] = clock_phase_ps[c];
      count[c] = 0;
      last_edge_ps[c] = -10;
    end
    now_ps = 0;
    lock_half = 0;
    forever begin
      // edge n of a clock at origin + n half-periods, rounded to the picosecond
      for (int c = 0; c < 3; c++) begin
        next_edge_ps[c] = origin[c] + count[c] * tenths[c] / 20;
        if (c > 0 && clocks_locked) next_edge_ps[c] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      next_ps = next_edge_ps[0];
      if (next_edge_ps[1] < next_ps) next_ps = next_edge_ps[1];
      if (next_edge_ps[2] < next_ps) next_ps = next_edge_ps[2];
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      if (next_edge_ps[1] == now_ps) begin
        clk_stream = ~clk_stream;
        count[1]++;
        last_edge_ps[1] = now_ps;
      end
      if (next_edge_ps[2] == now_ps) begin
        clk_reg = ~clk_reg;
        count[2]++;
        last_edge_ps[2] = now_ps;
      end
      if (next_edge_ps[0] == now_ps) begin
        clk_core = ~clk_core;
        count[0]++;
        last_edge_ps[0] = now_ps;
        if (clocks_locked) begin
          clk_stream = ~clk_core;
          last_edge_ps[1] = now_ps;
          lock_half++;
          if (lock_half == 11) begin
            lock_half = 0;
            clk_reg = ~clk_reg;
            last_edge_ps[2] = now_ps;
          end
        end
        if (lock_wanted != clocks_locked) begin
          clocks_locked = lock_wanted;
          lock_half = 0;
          // no half-period shorter than the clock's own after unlocking
          if (!clocks_locked) begin
            for (int c = 1; c < 3; c++) begin
              origin[c] = now_ps + tenths[c] / 20 + longint'(rand32() % 32'(tenths[c] / 20));
              count[c] = 0;
            end
          end
        end
      end
    end
  end

  task automatic real_clocks();
    lock_wanted = 1'b0;
    if (clocks_locked) begin
      wait (!clocks_locked);
      repeat (2) @(posedge clk_stream);
    end
  endtask

  task automatic fast_clocks();
    lock_wanted = lock_allowed;
  endtask

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // RANDOM NUMBERS
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic realtime phase(realtime period);
    return period * real'(below(1000)) / 1000.0;
  endfunction

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // PIXEL SOURCE
  // Same formula as the Python reference model, so a frame needs no file.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB_352D;
    v = v ^ (v >> 15);
    v = v * 32'h846C_A68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] pixel_word(logic [31:0] frame_seed, int pattern, int x, int y);
    logic [31:0] base;
    logic [31:0] word;
    logic [15:0] low;
    logic [15:0] high;
    base = frame_seed * 32'h9E37_79B9;
    if (pattern == PATTERN_EXTREME) begin
      word = mix32(base + 32'((y / 30) * 8 + x / 40));
      low = word[0] ? 16'h8000 : 16'h7FFF;
      high = word[1] ? 16'h8000 : 16'h7FFF;
      return {high, low};
    end
    word = mix32(base + 32'(y * 512 + x));
    if (pattern == PATTERN_SMALL) begin
      low = 16'($signed(word[15:0]) >>> 4);
      high = 16'($signed(word[31:16]) >>> 4);
      return {high, low};
    end
    return word;
  endfunction

  function automatic logic [63:0] frame_beat(logic [31:0] frame_seed, int pattern, int index);
    int y;
    int x;
    y = index / (WIDTH / 2);
    x = 2 * (index % (WIDTH / 2));
    return {pixel_word(frame_seed, pattern, x + 1, y), pixel_word(frame_seed, pattern, x, y)};
  endfunction

  // KERNEL VERSIONS
  // Version 0 is the working set after core reset. Every commit makes a new one.
  logic [15:0] version_coef[VERSIONS][64];
  int version_passes[VERSIONS];
  realtime version_ack[VERSIONS];
  int version_count = 1;
  int applied_version = 0;
  int pending_version = -1;
  bit commit_unknown = 1'b0;

  logic [15:0] shadow_coef[64];
  int shadow_passes = 4;
  bit enable_bit = 1'b0;
  logic [31:0] sticky_expected = '0;

  function automatic int new_version(int passes, realtime ack_time);
    int v;
    v = version_count;
    if (v >= VERSIONS) begin
      fail("bench ran out of kernel versions");
      return VERSIONS - 1;
    end
    for (int i = 0; i < 64; i++) begin
      version_coef[v][i] = shadow_coef[i];
    end
    version_passes[v] = passes;
    version_ack[v] = ack_time;
    version_count++;
    return v;
  endfunction

  // SCOREBOARD
  // Loop bounds are variables so that Verilator does not unroll the plane loops.
  // The residual and row-stage planes carry zero margins of TAPS - 1 on the
  // filtered axis, so the tap loops need no edge tests.
  localparam int MARGIN = TAPS - 1;
  int plane_rows = ROWS;
  int plane_columns = COLUMNS;
  int tap_count = TAPS;
  longint plane_m[2][ROWS][COLUMNS];
  longint plane_s[2][ROWS][COLUMNS];
  longint padded_r[ROWS][COLUMNS + 2 * MARGIN];
  longint padded_t[2][ROWS + 2 * MARGIN][COLUMNS];
  longint tap_value[4][TAPS];
  logic [63:0] expected_beats[2][OUTPUT_BEATS];

  // Each slot keeps the frame and kernel that its expected beats came from,
  // so that a case frame checked at the start is not modelled again at readout.
  logic [31:0] slot_seed[2];
  int slot_pattern[2] = '{-1, -1};
  int slot_passes[2];
  logic [15:0] slot_coef[2][64];

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_stage(longint acc);
    if (acc >= (longint'(1) <<< 31) || acc < -(longint'(1) <<< 31)) begin
      fail("scoreboard accumulator leaves 32 bits: kernel outside the tap-sum bound");
    end
    return saturate((acc + 256) >>> 9, 21);
  endfunction

  task automatic decimate(logic [31:0] frame_seed, int pattern);
    logic [31:0] word;
    for (int component = 0; component < 2; component++) begin
      for (int row = 0; row < plane_rows; row++) begin
        for (int column = 0; column < plane_columns; column++) begin
          plane_m[component][row][column] = 0;
        end
      end
    end
    for (int y = 0; y < plane_rows * 5; y++) begin
      for (int x = 0; x < plane_columns * 5; x++) begin
        word = pixel_word(frame_seed, pattern, x, y);
        plane_m[0][y / 5][x / 5] += longint'($signed(word[15:0]));
        plane_m[1][y / 5][x / 5] += longint'($signed(word[31:16]));
      end
    end
  endtask

  task automatic model_pass(int component);
    longint acc;

    // row stage
    for (int filter = 0; filter < 2; filter++) begin
      for (int row = 0; row < plane_rows; row++) begin
        for (int column = 0; column < plane_columns; column++) begin
          acc = (padded_r[row][column + MARGIN] * tap_value[filter][0]) >>> 6;
          for (int i = 1; i < tap_count; i++) begin
            acc += ((padded_r[row][column + MARGIN - i] + padded_r[row][column + MARGIN + i]) * tap_value[filter][i]) >>> 6;
          end
          padded_t[filter][row + MARGIN][column] = round_stage(acc);
        end
      end
    end

    // column stage, one accumulator over both filters
    for (int row = 0; row < plane_rows; row++) begin
      for (int column = 0; column < plane_columns; column++) begin
        acc = 0;
        for (int filter = 0; filter < 2; filter++) begin
          acc += (padded_t[filter][row + MARGIN][column] * tap_value[2 + filter][0]) >>> 6;
          for (int i = 1; i < tap_count; i++) begin
            acc += ((padded_t[filter][row + MARGIN - i][column] + padded_t[filter][row + MARGIN + i][column]) * tap_value[2 + filter][i]) >>> 6;
          end
        end
        plane_s[component][row][column] = round_stage(acc);
      end
    end

    // residual
    for (int row = 0; row < plane_rows; row++) begin
      for (int column = 0; column < plane_columns; column++) begin
        padded_r[row][column + MARGIN] = saturate(plane_m[component][row][column] - plane_s[component][row][column], 21);
      end
    end
  endtask

  function automatic logic [15:0] scaled(longint value);
    return 16'(saturate((value * SCALE + (longint'(1) <<< 19)) >>> 20, 16));
  endfunction

  function automatic bit slot_holds(int slot, logic [31:0] frame_seed, int pattern, int version);
    if (slot_pattern[slot] != pattern || slot_seed[slot] != frame_seed || slot_passes[slot] != version_passes[version]) return 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (slot_coef[slot][i] !== version_coef[version][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic model_frame(int slot, logic [31:0] frame_seed, int pattern, int version);
    if (slot_holds(slot, frame_seed, pattern, version)) return;
    slot_seed[slot] = frame_seed;
    slot_pattern[slot] = pattern;
    slot_passes[slot] = version_passes[version];
    for (int i = 0; i < 64; i++) begin
      slot_coef[slot][i] = version_coef[version][i];
    end
    if (slot_holds(1 - slot, frame_seed, pattern, version)) begin
      for (int b = 0; b < OUTPUT_BEATS; b++) expected_beats[slot][b] = expected_beats[1 - slot][b];
      return;
    end

    for (int i = 0; i < 64; i++) begin
      tap_value[i / TAPS][i % TAPS] = longint'($signed(version_coef[version][i]));
    end
    decimate(frame_seed, pattern);
    for (int row = 0; row < ROWS + 2 * MARGIN; row++) begin
      for (int column = 0; column < COLUMNS + 2 * MARGIN; column++) begin
        if (row < ROWS) padded_r[row][column] = 0;
        if (column < COLUMNS) begin
          padded_t[0][row][column] = 0;
          padded_t[1][row][column] = 0;
        end
      end
    end
    for (int component = 0; component < 2; component++) begin
      for (int row = 0; row < plane_rows; row++) begin
        for (int column = 0; column < plane_columns; column++) begin
          padded_r[row][column + MARGIN] = plane_m[component][row][column];
          plane_s[component][row][column] = 0;
        end
      end
      for (int pass = 0; pass < version_passes[version]; pass++) begin
        model_pass(component);
      end
    end
    for (int row = 0; row < plane_rows; row++) begin
      for (int beat = 0; beat < plane_columns / 2; beat++) begin
        expected_beats[slot][row * (COLUMNS / 2) + beat] = {
          scaled(plane_s[1][row][2 * beat + 1]), scaled(plane_s[0][row][2 * beat + 1]),
          scaled(plane_s[1][row][2 * beat]), scaled(plane_s[0][row][2 * beat])};
      end
    end
  endtask

  // CASE FILES
  // Kernel, frame and expected beats written by tests/cases/make_cases.py.
  logic [63:0] case_workload[CASE_WORDS];
  logic [63:0] case_edges[CASE_WORDS];
  logic [63:0] case_saturate[CASE_WORDS];
  logic [63:0] case_rounding[CASE_WORDS];

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_EDGES = 1;
  localparam int CASE_SATURATE = 2;
  localparam int CASE_ROUNDING = 3;

  function automatic logic [63:0] case_word(int index, int position);
    case (index)
      CASE_WORKLOAD: return case_workload[position];
      CASE_EDGES: return case_edges[position];
      CASE_SATURATE: return case_saturate[position];
      default: return case_rounding[position];
    endcase
  endfunction

  function automatic logic [31:0] case_seed(int index);
    return case_word(index, 0)[31:0];
  endfunction

  function automatic int case_pattern(int index);
    return int'(case_word(index, 1));
  endfunction

  function automatic int case_passes(int index);
    return int'(case_word(index, 2));
  endfunction

  task automatic case_kernel(input int index, output logic [15:0] coef[64]);
    for (int i = 0; i < 64; i++) begin
      coef[i] = case_word(index, 3 + i)[15:0];
    end
  endtask

  function automatic logic [63:0] case_beat(int index, int beat);
    return case_word(index, 3 + 64 + beat);
  endfunction

  // The scoreboard must reproduce the reference model's beats before it judges the design.
  task automatic check_case(int index);
    logic [15:0] saved[64];
    int v;
    int bad;
    if (case_passes(index) < 2 || case_passes(index) > 6 || case_pattern(index) > 2) begin
      fail($sformatf("case %0d: file missing or unreadable", index));
      return;
    end
    for (int i = 0; i < 64; i++) begin
      saved[i] = shadow_coef[i];
      shadow_coef[i] = case_word(index, 3 + i)[15:0];
    end
    v = new_version(case_passes(index), 0.0);
    model_frame(0, case_seed(index), case_pattern(index), v);
    bad = 0;
    for (int b = 0; b < OUTPUT_BEATS; b++) begin
      if (expected_beats[0][b] !== case_beat(index, b)) bad++;
    end
    if (bad != 0) begin
      fail($sformatf("case %0d: scoreboard differs from the reference model in %0d beats", index, bad));
    end else begin
      $display("case %0d: scoreboard matches the reference model, %0d beats", index, OUTPUT_BEATS);
    end
    for (int i = 0; i < 64; i++) begin
      shadow_coef[i] = saved[i];
    end
  endtask

  // FRAME RECORDS
  typedef struct {
    int id;
    logic [31:0] seed;
    int pattern;
    int case_index;
    realtime last_in_time;
    longint last_in_cycle;
  } frame_t;

  frame_t expect_queue[$];

  // Values that CYCLES may hold. It changes only when passes end, so more than
  // one value is kept only where a reset leaves open whether they ended.
  int cycles_choices[$] = '{0};

  function automatic int iteration_cycles(int passes);
    return passes * PASS_CYCLES + 6;
  endfunction

  function automatic void allow_cycles(int passes);
    foreach (cycles_choices[i]) begin
      if (cycles_choices[i] == iteration_cycles(passes)) return;
    end
    cycles_choices.push_back(iteration_cycles(passes));
  endfunction

  function automatic void passes_ended(int passes);
    cycles_choices.delete();
    cycles_choices.push_back(iteration_cycles(passes));
  endfunction
  int frames_in = 0;
  int frames_out = 0;
  int frame_count_slack = 0;
  int frame_count_offset = 0;
  realtime last_progress = 0.0;

  // STREAM INPUT DRIVER
  bit stream_abort = 1'b0;
  int in_stall_pct = 0;
  logic [31:0] drive_seed = '0;
  int drive_pattern = 0;
  int drive_case = -1;
  realtime last_beat_time = 0.0;

  // Inputs change only at falling edges, where the model is evaluated anyway, and
  // a beat counts as taken when valid and in_ready are both high there. One
  // process drives the port, so its body exists once after Verilator inlines tasks.
  int stream_posted = 0;
  int stream_served = 0;
  int stream_first = 0;
  int stream_count = 0;
  int stream_index = 0;
  bit stream_sof = 1'b0;
  bit stream_hold = 1'b0;
  bit stream_withdraw = 1'b0;
  int stream_taken = 0;

  always @(negedge clk_stream) begin
    if (stream_posted != stream_served && !stream_abort && !stream_withdraw) begin
      if (!stream_hold) begin
        if (in_stall_pct > 0 && below(100) < in_stall_pct) begin
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
          in_sof = stream_sof && stream_index == stream_first;
          in_data = frame_beat(drive_seed, drive_pattern, stream_index);
        end
      end
      stream_hold = in_valid && !in_ready;
      if (in_valid && in_ready) begin
        stream_taken++;
        input_beat();
        stream_index++;
        if (stream_index == stream_first + stream_count) stream_served = stream_posted;
      end
    end else begin
      in_valid = 1'b0;
      in_sof = 1'b0;
      stream_hold = 1'b0;
      stream_served = stream_posted;
    end
  end

  task automatic post_beats(input logic [31:0] frame_seed, input int pattern, input int case_index,
                            input int first, input int count, input bit with_sof);
    drive_seed = frame_seed;
    drive_pattern = pattern;
    drive_case = case_index;
    stream_first = first;
    stream_count = count;
    stream_sof = with_sof;
    stream_index = first;
    stream_hold = 1'b0;
    stream_withdraw = 1'b0;
    stream_posted++;
  endtask

  task automatic drive_beats(input logic [31:0] frame_seed, input int pattern, input int case_index,
                             input int first, input int count, input bit with_sof);
    post_beats(frame_seed, pattern, case_index, first, count, with_sof);
    wait (stream_served == stream_posted);
  endtask

  // Beats of a new frame, withdrawn when not all taken within a number of
  // cycles. Beats already taken stay part of the frame.
  task automatic offer_beats(input logic [31:0] frame_seed, input int count, input int cycles, output int taken);
    int taken_before;
    taken_before = stream_taken;
    post_beats(frame_seed, PATTERN_RANDOM, -1, 0, count, 1'b1);
    for (int i = 0; i < cycles && stream_served != stream_posted; i++) @(negedge clk_stream);
    if (stream_served != stream_posted) begin
      stream_withdraw = 1'b1;
      wait (stream_served == stream_posted);
    end
    taken = stream_taken - taken_before;
  endtask

  task automatic send_frame(logic [31:0] frame_seed, int pattern, int case_index);
    drive_beats(frame_seed, pattern, case_index, 0, FRAME_BEATS, 1'b1);
  endtask

  // Beats with no in_sof, index chosen away from any frame start.
  task automatic send_orphans(int count);
    drive_beats(32'hDEAD_0000 + 32'(count), PATTERN_RANDOM, -1, 1000, count, 1'b0);
  endtask

  // STREAM INPUT MONITOR
  bit in_open = 1'b0;
  int in_count = 0;
  frame_t in_frame;

  task automatic input_beat();
    if (armed && rst_stream_n && rst_core_n) begin
      last_progress = $realtime;
      last_beat_time = $realtime;
      if (in_sof) begin
        if (in_open) sticky_expected |= EARLY_SOF;
        in_open = 1'b1;
        in_count = 0;
        in_frame.id = frames_in;
        in_frame.seed = drive_seed;
        in_frame.pattern = drive_pattern;
        in_frame.case_index = drive_case;
      end else if (!in_open) begin
        sticky_expected |= ORPHAN;
      end
      if (in_open) begin
        in_count++;
        if (in_count == FRAME_BEATS) begin
          in_frame.last_in_time = $realtime;
          in_frame.last_in_cycle = core_cycles;
          expect_queue.push_back(in_frame);
          frames_in++;
          in_open = 1'b0;
        end
      end
    end
  endtask

  // OUTPUT MONITOR
  int out_stall_pct = 0;
  bit out_hold = 1'b0;
  bit out_open = 1'b0;
  bit out_lost = 1'b0;
  frame_t out_frame;
  int out_index = 0;
  int out_candidates = 0;
  int out_version[2];
  bit out_match[2];
  int out_bad[2];
  int out_first_bad[2];
  logic [63:0] out_first_got[2];
  bit out_case_match = 1'b0;
  int last_frame_version = 0;
  longint last_iteration = 0;
  longint max_iteration = 0;
  bit out_was_stalled = 1'b0;
  logic [63:0] held_data = '0;
  logic held_sof = 1'b0;
  logic held_eof = 1'b0;

  task automatic open_output_frame();
    if (!out_sof) begin
      fail($sformatf("output beat without out_sof where a frame should start (data %016x)", out_data));
      out_lost = 1'b1;
      return;
    end
    if (expect_queue.size() == 0) begin
      fail("output frame with no frame loaded since the last reset");
      out_lost = 1'b1;
      return;
    end
    out_frame = expect_queue.pop_front();
    out_open = 1'b1;
    out_lost = 1'b0;
    out_index = 0;

    // A commit acknowledged before the last input beat must apply to this frame.
    if (pending_version < 0) begin
      out_candidates = 1;
      out_version[0] = applied_version;
    end else if (version_ack[pending_version] < out_frame.last_in_time) begin
      out_candidates = 1;
      out_version[0] = pending_version;
      applied_version = pending_version;
      pending_version = -1;
    end else begin
      out_candidates = 2;
      out_version[0] = applied_version;
      out_version[1] = pending_version;
    end
    passes_ended(version_passes[out_version[0]]);
    if (out_candidates > 1) allow_cycles(version_passes[out_version[1]]);
    for (int c = 0; c < out_candidates; c++) begin
      model_frame(c, out_frame.seed, out_frame.pattern, out_version[c]);
      out_match[c] = 1'b1;
      out_bad[c] = 0;
      out_first_bad[c] = -1;
    end
    out_case_match = 1'b1;
  endtask

  task automatic report_mismatch();
    for (int c = 0; c < out_candidates; c++) begin
      fail($sformatf("frame %0d, kernel version %0d: %0d of %0d beats differ, first beat %0d (row %0d, columns %0d-%0d): got %016x expected %016x",
                     out_frame.id, out_version[c], out_bad[c], out_index, out_first_bad[c], out_first_bad[c] / 32,
                     2 * (out_first_bad[c] % 32), 2 * (out_first_bad[c] % 32) + 1, out_first_got[c],
                     expected_beats[c][out_first_bad[c]]));
    end
  endtask

  // The kernel version that a frame was read out with, once its beats leave one candidate
  bit version_known = 1'b0;

  function automatic void settle_version(int used);
    last_frame_version = out_version[used];
    version_known = 1'b1;
    passes_ended(version_passes[out_version[used]]);
    if (out_version[used] == pending_version) begin
      applied_version = pending_version;
      pending_version = -1;
    end
  endfunction

  // A frame cut by a reset is judged on the beats it delivered
  task automatic judge_cut_frame();
    int matched;
    int used;
    matched = 0;
    used = -1;
    for (int c = 0; c < out_candidates; c++) begin
      if (out_match[c]) begin
        matched++;
        used = c;
      end
    end
    if (out_frame.case_index >= 0 && !out_case_match) begin
      fail($sformatf("frame %0d differs from the stored expected beats of case %0d before a reset", out_frame.id, out_frame.case_index));
    end
    if (matched > 0) begin
      $display("frame %0d: %0d beats correct before a reset", out_frame.id, out_index);
      if (matched == 1 && out_index > 0) settle_version(used);
    end else begin
      report_mismatch();
    end
  endtask

  task automatic close_output_frame();
    int used;
    used = -1;
    for (int c = out_candidates - 1; c >= 0; c--) begin
      if (out_match[c] && used < 0) used = c;
    end
    if (used < 0) begin
      report_mismatch();
    end else begin
      settle_version(used);
    end
    if (out_frame.case_index >= 0) begin
      if (!out_case_match) begin
        fail($sformatf("frame %0d differs from the stored expected beats of case %0d", out_frame.id, out_frame.case_index));
      end else begin
        $display("frame %0d: bit exact against case %0d", out_frame.id, out_frame.case_index);
      end
    end
    $display("frame %0d checked: kernel version %0d, passes %0d, %0d core cycles from last input beat to first output beat",
             out_frame.id, last_frame_version, version_passes[last_frame_version], last_iteration);
    frames_out++;
    out_open = 1'b0;
  endtask

  task automatic output_beat();
    if (out_index == 0) begin
      last_iteration = core_cycles - out_frame.last_in_cycle;
      if (last_iteration > max_iteration) max_iteration = last_iteration;
    end
    if (out_sof !== (out_index == 0) || out_eof !== (out_index == OUTPUT_BEATS - 1)) begin
      fail($sformatf("frame %0d beat %0d: out_sof %b out_eof %b", out_frame.id, out_index, out_sof, out_eof));
    end
    for (int c = 0; c < out_candidates; c++) begin
      if (out_data !== expected_beats[c][out_index]) begin
        if (out_first_bad[c] < 0) begin
          out_first_bad[c] = out_index;
          out_first_got[c] = out_data;
        end
        out_bad[c]++;
        out_match[c] = 1'b0;
      end
    end
    if (out_frame.case_index >= 0 && out_data !== case_beat(out_frame.case_index, out_index)) begin
      out_case_match = 1'b0;
    end
    out_index++;
    if (out_index == OUTPUT_BEATS) close_output_frame();
  endtask

  always @(negedge clk_stream) begin
    out_ready = !out_hold && (out_stall_pct == 0 || below(100) >= out_stall_pct);
    if (armed) begin
      if (out_was_stalled && rst_stream_n && rst_core_n) begin
        if (!out_valid) begin
          fail("out_valid dropped while out_ready was low");
        end else if (out_data !== held_data || out_sof !== held_sof || out_eof !== held_eof) begin
          fail("output beat changed while out_ready was low");
        end
      end
      out_was_stalled = out_valid && !out_ready && rst_stream_n && rst_core_n;
      held_data = out_data;
      held_sof = out_sof;
      held_eof = out_eof;

      if (rst_stream_n && rst_core_n && out_valid) begin
        if (out_ready) last_progress = $realtime;
        if (!out_open && (!out_lost || out_sof)) begin
          out_lost = 1'b0;
          open_output_frame();
        end
        if (out_open && out_ready) output_beat();
      end
    end
  end

  // PORT RULES
  // Rules count the rising edges of a clock since a reset pin changed. Each
  // domain's view of a pin takes two synchronizer flops and a retiming flop
  // (Specification, section 8.1), so it releases at the third rising edge.
  localparam int CORE_PIN = 0;
  localparam int STREAM_PIN = 1;
  localparam int REG_PIN = 2;

  longint stream_rises = 0;
  longint reg_rises = 0;
  longint fall_stream_edge[3];
  longint rise_stream_edge[3];
  longint fall_reg_edge[3];
  realtime pin_change_time = 0.0;
  longint reopen_edge = -1;
  int reopen_count = 0;
  logic reg_req_seen = 1'b0;

  always @(posedge clk_stream) stream_rises <= stream_rises + 1;
  always @(posedge clk_reg) reg_rises <= reg_rises + 1;
  always @(posedge clk_reg) reg_req_seen = reg_req;

  function automatic logic pin_level(int pin);
    case (pin)
      CORE_PIN: return rst_core_n;
      STREAM_PIN: return rst_stream_n;
      default: return rst_reg_n;
    endcase
  endfunction

  function automatic string pin_name(int pin);
    case (pin)
      CORE_PIN: return "rst_core_n";
      STREAM_PIN: return "rst_stream_n";
      default: return "rst_reg_n";
    endcase
  endfunction

  // in_ready and out_valid may stay high until the second rising clk_stream
  // edge after a stream-side pin falls. After its rise, out_valid stays low
  // until the stream side's view has released (the core pin's view two cycles
  // later), and in_ready one cycle more, that is up to edge 4 (stream pin) or
  // 6 (core pin). in_ready is then due at that edge, one edge late at most.
  function automatic int valid_after(int pin);
    return (pin == CORE_PIN) ? 5 : 3;
  endfunction

  function automatic int ready_after(int pin);
    return (pin == CORE_PIN) ? 6 : 4;
  endfunction

  always @(negedge clk_stream) begin
    longint since;
    if (armed && !test_mode) begin
      for (int pin = 0; pin < 2; pin++) begin
        if (!pin_level(pin)) begin
          since = stream_rises - fall_stream_edge[pin];
          if (since >= 2 && (in_ready || out_valid)) begin
            fail($sformatf("in_ready %b out_valid %b at clk_stream edge %0d after %s fell",
                           in_ready, out_valid, since + 1, pin_name(pin)));
          end
        end else if (rise_stream_edge[pin] >= 0) begin
          since = stream_rises - rise_stream_edge[pin];
          if (in_ready && since < ready_after(pin)) begin
            fail($sformatf("in_ready high for clk_stream edge %0d after %s rose", since + 1, pin_name(pin)));
          end
          if (out_valid && since < valid_after(pin)) begin
            fail($sformatf("out_valid high for clk_stream edge %0d after %s rose", since + 1, pin_name(pin)));
          end
          if (since > ready_after(pin) + 1) rise_stream_edge[pin] = -1;
        end
      end

      if (reopen_edge >= 0) begin
        if (in_ready) begin
          reopen_count++;
          reopen_edge = -1;
        end else if (stream_rises >= reopen_edge) begin
          fail("in_ready still low one clk_stream edge after it was due at the end of the resets");
          reopen_edge = -1;
        end
      end
    end
  end

  // Leaving shift mode, the register outputs show the chains' content until
  // the register reset acts, two clk_reg edges later (Interface, section 2).
  bit shift_exit = 1'b0;

  always @(negedge clk_reg) begin
    if (shift_exit && reg_rises - fall_reg_edge[REG_PIN] >= 2) shift_exit = 1'b0;
    if (armed && !test_mode) begin
      if (!rst_reg_n && reg_rises - fall_reg_edge[REG_PIN] >= 2) begin
        if (reg_ack) fail($sformatf("reg_ack high at clk_reg edge %0d of a register reset", reg_rises - fall_reg_edge[REG_PIN] + 1));
        if (done) fail("done high during a register reset");
      end
      if (reg_ack && !reg_req_seen && !shift_exit) fail("reg_ack high with reg_req low at the last clk_reg edge");
    end
  end

  // DONE PULSES
  // A pulse is due at the third or fourth rising clk_reg edge after each
  // transfer with out_eof (Interface, section 7). Once the register domain
  // enters reset with a pulse still due, the pulse comes at the fourth or
  // fifth edge after rst_reg_n rises instead, and a transfer in the three
  // edges after the rise waits for that edge too. A reset that falls less
  // than four cycles after a pulse can hold the acknowledge high, and the
  // held pulse may then come as late as the eighth edge. Of the frames held
  // by one reset only the first is sure of its pulse, and each later one
  // either gives it within ten edges of the first or none. Only the three
  // resets low together may clear a pulse still due. Windows are given as the
  // numbers of the rising clk_reg edges at which done may rise.
  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint eof_edge;
    longint before_first;   // window before a register reset acted
    longint before_last;
    longint first;
    longint last;
    bit held;               // a register reset came before the pulse
    bit may_drop;
    bit may_lose;           // not the first pulse held by one register reset
    realtime eof_time;
    realtime reset_time;
  } pulse_t;

  pulse_t pulses_due[$];
  longint reg_rise_edge = -100;
  longint last_pulse_edge = -1;
  bit ack_held = 1'b0;      // the last register reset fell soon after a pulse
  int done_count = 0;
  int eof_count = 0;
  logic done_seen = 1'b0;

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Every transfer at the port counts, also one in the cycle after a stream
  // side pin falls.
  always @(posedge clk_stream) begin
    pulse_t pulse;
    if (armed && out_valid && out_ready && out_eof) begin
      eof_count++;
      pulse.eof_edge = reg_rises;
      pulse.before_first = 0;
      pulse.before_last = -1;
      pulse.held = !rst_reg_n;
      pulse.may_drop = 1'b0;
      pulse.may_lose = 1'b0;
      pulse.eof_time = $realtime;
      pulse.reset_time = rst_reg_n ? $realtime : -1.0;
      if (rst_reg_n) begin
        pulse.first = later(reg_rises + 3, reg_rise_edge + 4);
        pulse.last = later(reg_rises + 4, reg_rise_edge + 5);
      end else begin
        pulse.first = NEVER;
        pulse.last = NEVER;
      end
      pulses_due.push_back(pulse);
    end
  end

  // The register domain enters reset at the first rising edge after the fall,
  // and done may still rise at that edge.
  function automatic void done_reg_fall();
    pulse_t pulse;
    ack_held = last_pulse_edge >= 0 && reg_rises - last_pulse_edge <= 3;
    foreach (pulses_due[i]) begin
      pulse = pulses_due[i];
      if (pulse.last >= reg_rises + 1) begin
        if (pulse.last != NEVER) begin
          pulse.before_first = pulse.first;
          pulse.before_last = (pulse.last < reg_rises + 1) ? pulse.last : reg_rises + 1;
          pulse.reset_time = $realtime;
        end
        pulse.held = 1'b1;
        pulse.first = NEVER;
        pulse.last = NEVER;
      end
      pulses_due[i] = pulse;
    end
  endfunction

  function automatic void done_reg_rise();
    pulse_t pulse;
    int held;
    longint held_first;
    longint held_last;
    reg_rise_edge = reg_rises;
    held = 0;
    foreach (pulses_due[i]) begin
      pulse = pulses_due[i];
      if (pulse.last == NEVER) begin
        if (held == 0) begin
          pulse.first = later(pulse.eof_edge + 3, reg_rises + 4);
          pulse.last = later(pulse.eof_edge + 4, reg_rises + (ack_held ? 8 : 5));
          held_first = pulse.first;
          held_last = pulse.last;
        end else begin
          pulse.may_lose = 1'b1;
          pulse.first = held_first + 1;
          pulse.last = held_last + 10 * held;
        end
        held++;
      end
      pulses_due[i] = pulse;
    end
  endfunction

  function automatic void done_all_low();
    foreach (pulses_due[i]) pulses_due[i].may_drop = 1'b1;
  endfunction

  always @(negedge clk_reg) begin
    pulse_t pulse;
    longint edge_number;
    if (shift_exit && reg_rises - fall_reg_edge[REG_PIN] >= 2) shift_exit = 1'b0;
    if (armed && !shift_exit) begin
      edge_number = reg_rises;
      if (done && done_seen) fail("done high for more than one clk_reg cycle");
      if (done && !done_seen) begin
        done_count++;
        last_pulse_edge = edge_number;
        if (pulses_due.size() == 0) begin
          fail("done pulse with no frame finished");
        end else begin
          pulse = pulses_due.pop_front();
          if (!(edge_number >= pulse.first && edge_number <= pulse.last)
              && !(edge_number >= pulse.before_first && edge_number <= pulse.before_last)) begin
            if (pulse.held) begin
              fail($sformatf("done pulse at clk_reg edge %0d after out_eof and %0d after rst_reg_n rose, expected %0d to %0d after out_eof",
                             edge_number - pulse.eof_edge, edge_number - reg_rise_edge, pulse.first - pulse.eof_edge, pulse.last - pulse.eof_edge));
            end else begin
              fail($sformatf("done pulse at clk_reg edge %0d after out_eof, expected %0d to %0d",
                             edge_number - pulse.eof_edge, pulse.first - pulse.eof_edge, pulse.last - pulse.eof_edge));
            end
          end
        end
      end else if (pulses_due.size() != 0 && edge_number >= pulses_due[0].last) begin
        pulse = pulses_due.pop_front();
        if (pulse.may_drop) begin
          $display("no done pulse for the out_eof at %0.3f ns, cleared with the three resets low together", pulse.eof_time);
        end else if (pulse.may_lose) begin
          $display("no done pulse for the out_eof at %0.3f ns, a later frame held by one register reset", pulse.eof_time);
        end else if (pulse.held && pulse.reset_time < 0.0) begin
          fail($sformatf("no done pulse by clk_reg edge %0d after rst_reg_n rose, for an out_eof during the register reset", edge_number - reg_rise_edge));
        end else if (pulse.held) begin
          fail($sformatf("no done pulse by clk_reg edge %0d after rst_reg_n rose, for an out_eof %0.1f ns before rst_reg_n fell",
                         edge_number - reg_rise_edge, pulse.reset_time - pulse.eof_time));
        end else begin
          fail($sformatf("no done pulse by clk_reg edge %0d after out_eof", edge_number - pulse.eof_edge));
        end
      end
    end
    done_seen = done;
  end

  // READOUT TIME
  // From the clk_stream edge after which out_valid rises for the first beat of
  // a frame to the edge that transfers its beat with out_eof. A readout that
  // ran on locked clocks is not printed.
  bit readout_open = 1'b0;
  bit readout_locked = 1'b0;
  bit valid_before = 1'b0;
  longint readout_cycle = 0;
  realtime readout_time = 0.0;
  longint stream_edge_cycle = 0;
  realtime stream_edge_time = 0.0;

  always @(posedge clk_stream) begin
    longint cycles;
    if (armed && out_valid && !valid_before && out_sof) begin
      readout_open = 1'b1;
      readout_locked = 1'b0;
      readout_cycle = stream_edge_cycle;
      readout_time = stream_edge_time;
    end
    if (clocks_locked) readout_locked = 1'b1;
    if (armed && readout_open && out_valid && out_ready && out_eof) begin
      cycles = core_cycles - readout_cycle;
      if (!readout_locked) begin
        $display("readout: frame %0d, %0d core cycles, %0.2f us", out_frame.id, cycles, ($realtime - readout_time) / 1000.0);
      end
      readout_open = 1'b0;
    end
    valid_before = out_valid;
    stream_edge_cycle = core_cycles;
    stream_edge_time = $realtime;
  end

  // WATCHDOG
  realtime watchdog_ns = 3000000.0;

  initial begin
    wait (armed);
    forever begin
      #(1000.0);
      if ($realtime - last_progress > 400000.0) begin
        fail("no transfer on any port for 400 us");
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("run longer than %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // REGISTER PORT DRIVER
  bit reg_lock = 1'b0;
  bit reg_abort = 1'b0;
  realtime last_req_time = 0.0;
  realtime last_ack_time = 0.0;

  bit reg_posted_write = 1'b0;
  logic [15:0] reg_posted_addr = '0;
  logic [31:0] reg_posted_data = '0;
  logic [31:0] reg_result = '0;
  bit reg_result_acked = 1'b0;
  int reg_posted = 0;
  int reg_served = 0;

  // One process runs the handshake, changing its outputs at falling edges like
  // the stream driver. Away from resets an access takes 3 or 4 clk_reg cycles
  // from the first edge that sees reg_req, and 3 more at most when it waits for
  // the core end to drop the last acknowledge; reg_ack falls in the cycle after
  // reg_req is seen low (Interface, section 5).
  initial begin
    int cycles;
    longint first_edge;
    longint last_fall_edge;
    longint since;
    bit quiet;
    last_fall_edge = -100;
    forever begin
      wait (reg_posted != reg_served);
      reg_result_acked = 1'b0;
      reg_result = '0;
      @(negedge clk_reg);
      reg_write = reg_posted_write;
      reg_addr = reg_posted_addr;
      reg_wdata = reg_posted_data;
      reg_req = 1'b1;
      last_req_time = $realtime;
      first_edge = reg_rises + 1;
      cycles = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_abort) break;
        if (reg_ack) begin
          reg_result_acked = 1'b1;
          reg_result = reg_rdata;
          last_ack_time = $realtime;
          last_progress = $realtime;
          break;
        end
        cycles++;
        if (cycles > 200) begin
          fail($sformatf("no reg_ack within 200 clk_reg cycles (address %04x)", reg_posted_addr));
          break;
        end
      end
      quiet = rst_core_n && rst_stream_n && rst_reg_n && pin_change_time < last_req_time - 100.0 && !test_mode;
      if (reg_result_acked && quiet) begin
        since = reg_rises - first_edge;
        if (since < 3 || since > (first_edge - last_fall_edge > 3 ? 4 : 7)) begin
          fail($sformatf("reg_ack %0d clk_reg edges after the first edge that saw reg_req (address %04x)", since, reg_posted_addr));
        end
      end
      reg_req = 1'b0;
      last_fall_edge = reg_rises;
      if (reg_result_acked) begin
        cycles = 0;
        forever begin
          @(negedge clk_reg);
          if (!reg_ack || reg_abort) break;
          cycles++;
          if (cycles == 2 && quiet) fail("reg_ack still high in the second cycle after reg_req was seen low");
          if (cycles > 200) begin
            fail("reg_ack stays high after reg_req fell");
            break;
          end
        end
      end
      reg_served = reg_posted;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    while (reg_lock) @(posedge clk_reg);
    reg_lock = 1'b1;
    reg_posted_write = write;
    reg_posted_addr = addr;
    reg_posted_data = wdata;
    reg_posted++;
    wait (reg_served == reg_posted);
    rdata = reg_result;
    acked = reg_result_acked;
    reg_lock = 1'b0;
  endtask

  // Rules for every read: reserved bits 0, pass counts in range and COLLISION
  // clear, since no schedule lets two partitions meet on one bank.
  function automatic void check_read(logic [15:0] addr, logic [31:0] data);
    case (addr)
      CTRL: begin
        if ((data & 32'hFFFF_FF8C) != 0) fail($sformatf("CTRL reads %08x: reserved bits set", data));
        if (data[6:4] < 3'd2 || data[6:4] > 3'd6) fail($sformatf("CTRL.PASSES reads %0d", data[6:4]));
      end
      STATUS: begin
        if ((data & 32'h0000_E0FC) != 0) fail($sformatf("STATUS reads %08x: reserved bits set", data));
        if ((data & COLLISION) != 0) fail("STATUS.COLLISION set");
      end
      ACTIVE: begin
        if (data[31:3] != 0 || data[2:0] < 3'd2 || data[2:0] > 3'd6) fail($sformatf("ACTIVE reads %08x", data));
      end
      CYCLES: begin
        if (data > 32'(6 * PASS_BUDGET)) fail($sformatf("CYCLES reads %0d, above six passes", data));
      end
      default: begin
        if (addr[15:6] == 10'h001 && data[31:16] != 0) fail($sformatf("COEF[%0d] reads %08x: bits 31:16 set", addr[5:0], data));
        if (addr > CYCLES && addr[15:6] != 10'h001 && data != 0) fail($sformatf("unmapped %04x reads %08x", addr, data));
      end
    endcase
  endfunction

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, '0, data, acked);
    if (!acked && !reg_abort) fail($sformatf("read of %04x not acknowledged", addr));
    if (acked) check_read(addr, data);
  endtask

  task automatic reg_write_raw(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
    if (!acked && !reg_abort) fail($sformatf("write of %04x not acknowledged", addr));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %04x reads %08x, expected %08x under mask %08x", what, addr, data, value, mask));
    end
  endtask

  // Shadow writes follow the register rules, so the bench knows the shadow set.
  task automatic write_coef(int index, logic [15:0] value);
    reg_write_raw(COEF + 16'(index), {16'h0000, value});
    if (pending_version >= 0) begin
      sticky_expected |= LOCKED_WRITE;
    end else begin
      shadow_coef[index] = value;
    end
  endtask

  task automatic write_ctrl(bit enable, bit commit, int passes);
    reg_write_raw(CTRL, 32'(passes & 7) << 4 | (commit ? COMMIT : 32'h0) | (enable ? ENABLE : 32'h0));
    if (pending_version >= 0) begin
      sticky_expected |= LOCKED_WRITE;
    end else if (passes >= 2 && passes <= 6) begin
      shadow_passes = passes;
    end else begin
      sticky_expected |= BAD_PASSES;
    end
    enable_bit = enable;
    if (commit && pending_version < 0) begin
      pending_version = new_version(shadow_passes, last_ack_time);
    end
  endtask

  task automatic program_kernel(input logic [15:0] coef[64]);
    if (pending_version >= 0) fail("bench error: kernel written while a commit is pending");
    for (int i = 0; i < 64; i++) begin
      if (coef[i] !== shadow_coef[i]) write_coef(i, coef[i]);
    end
  endtask

  task automatic clear_sticky(logic [31:0] bits);
    reg_write_raw(STATUS, bits);
    sticky_expected &= ~bits;
  endtask

  // A stream reset during passes may have used up a pending commit.
  task automatic resync_commit();
    logic [31:0] status;
    if (commit_unknown) begin
      reg_read(STATUS, status);
      if (pending_version >= 0 && !status[1]) begin
        applied_version = pending_version;
        pending_version = -1;
      end
      commit_unknown = 1'b0;
    end
  endtask

  function automatic logic [31:0] ctrl_expected();
    return 32'(shadow_passes) << 4 | (pending_version >= 0 ? COMMIT : 32'h0) | (enable_bit ? ENABLE : 32'h0);
  endfunction

  // STATUS bits that the register model cannot know for a while, such as
  // LOCKED_WRITE while writes race a start event
  logic [31:0] status_unknown = '0;

  // A loaded frame takes a pending commit at its start event, which the model
  // learns only from a poll of COMMIT_PENDING or from the frame's output.
  function automatic bit commit_uncertain();
    return pending_version >= 0 && expect_queue.size() != 0;
  endfunction

  task automatic check_status(string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int count;
    resync_commit();
    reg_read(STATUS, data);
    expected = (pending_version >= 0 ? COMMIT_PENDING : 32'h0) | sticky_expected;
    mask = 32'h0000_FFFF & ~status_unknown;
    if (commit_uncertain()) mask &= ~COMMIT_PENDING;
    if (stream_posted != stream_served || in_open || out_open || expect_queue.size() != 0) mask &= ~BUSY;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %08x, expected %08x under mask %08x", what, data, expected, mask));
    end
    // FRAME_COUNT may lead by one while the last beats of a frame wait in the output FIFO
    count = int'(data[31:16]);
    expected = 32'(frames_out + frame_count_offset) & 32'hFFFF;
    if (count < int'(expected) || count > int'(expected) + frame_count_slack + (out_open ? 1 : 0)) begin
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, count, expected));
    end
    if (frame_count_slack != 0 && !out_open) begin
      frame_count_offset += count - int'(expected);
      frame_count_slack = 0;
    end
  endtask

  task automatic check_registers(string what);
    resync_commit();
    expect_reg(CTRL, 32'hFFFF_FFFF, ctrl_expected(), {what, ", CTRL"});
    check_status(what);
    expect_reg(ACTIVE, 32'hFFFF_FFFF, 32'(version_passes[applied_version]), {what, ", ACTIVE"});
    if (expect_queue.size() == 0) expect_cycles(what);
  endtask


  task automatic check_coefficients(string what);
    logic [31:0] data;
    for (int i = 0; i < 64; i++) begin
      reg_read(COEF + 16'(i), data);
      if (data !== {16'h0000, shadow_coef[i]}) begin
        fail($sformatf("%s: COEF[%0d] reads %08x, expected %04x", what, i, data, shadow_coef[i]));
      end
    end
  endtask

  // RESETS
  localparam int CORE = 1;
  localparam int STREAM = 2;
  localparam int REG = 4;
  localparam int ALL = 7;

  realtime pin_rise_time[3];

  task automatic drop_traffic();
    stream_abort = 1'b1;
    if (out_open) judge_cut_frame();
    if (expect_queue.size() != 0) begin
      allow_cycles(version_passes[applied_version]);
      if (pending_version >= 0) allow_cycles(version_passes[pending_version]);
    end
    expect_queue.delete();
    if (out_open) frame_count_slack = 1;
    if (pending_version >= 0 && (out_open || frames_in > frames_out)) commit_unknown = 1'b1;
    in_open = 1'b0;
    out_open = 1'b0;
    out_lost = 1'b0;
    frames_in = frames_out;
  endtask

  task automatic core_reset_model();
    drop_traffic();
    for (int i = 0; i < 64; i++) begin
      shadow_coef[i] = '0;
    end
    shadow_passes = 4;
    applied_version = new_version(4, 0.0);
    pending_version = -1;
    commit_unknown = 1'b0;
    enable_bit = 1'b0;
    sticky_expected = '0;
    frames_out = 0;
    frames_in = 0;
    frame_count_slack = 0;
    frame_count_offset = 0;
    cycles_choices.delete();
    cycles_choices.push_back(0);
  endtask

  // Pin changes keep 2 ps clear of every clock edge, so that the port rules
  // count the edges after a change without a tie.
  function automatic bit near_edge();
    realtime now;
    longint now_ps;
    // $realtime goes through a variable: cast within one expression it loses
    // its fraction in Verilator
    now = $realtime;
    now_ps = longint'(now * 1000.0 + 0.5);
    for (int c = 0; c < 3; c++) begin
      if (now_ps - last_edge_ps[c] < 2 || next_edge_ps[c] - now_ps < 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void mark_fall(int pin);
    fall_stream_edge[pin] = stream_rises;
    fall_reg_edge[pin] = reg_rises;
    rise_stream_edge[pin] = -1;
    if (pin != REG_PIN) reopen_edge = -1;
    if (pin == REG_PIN) done_reg_fall();
    if (!rst_core_n && !rst_stream_n && !rst_reg_n) done_all_low();
    pin_change_time = $realtime;
  endfunction

  function automatic void mark_rise(int pin);
    longint due;
    rise_stream_edge[pin] = stream_rises;
    pin_rise_time[pin] = $realtime;
    if (pin == REG_PIN) done_reg_rise();
    pin_change_time = $realtime;
    if (pin != REG_PIN && rst_core_n && rst_stream_n) begin
      due = -1;
      for (int p = 0; p < 2; p++) begin
        if (rise_stream_edge[p] >= 0 && rise_stream_edge[p] + ready_after(p) + 1 > due) due = rise_stream_edge[p] + ready_after(p) + 1;
      end
      reopen_edge = due;
    end
  endfunction

  task automatic set_pin(int pin, logic level);
    while (near_edge()) #(0.003);
    case (pin)
      CORE_PIN: rst_core_n = level;
      STREAM_PIN: rst_stream_n = level;
      default: rst_reg_n = level;
    endcase
    if (level) begin
      mark_rise(pin);
    end else begin
      mark_fall(pin);
    end
  endtask

  task automatic reset_core(realtime width);
    set_pin(CORE_PIN, 1'b0);
    core_reset_model();
    #(width);
    set_pin(CORE_PIN, 1'b1);
  endtask

  task automatic reset_stream(realtime width);
    set_pin(STREAM_PIN, 1'b0);
    drop_traffic();
    #(width);
    set_pin(STREAM_PIN, 1'b1);
  endtask

  task automatic reset_reg(realtime width);
    set_pin(REG_PIN, 1'b0);
    reg_abort = 1'b1;
    #(width);
    set_pin(REG_PIN, 1'b1);
    reg_abort = 1'b0;
  endtask

  // After a stream-side reset the stream input starts again from in_sof.
  task automatic resume_stream();
    stream_abort = 1'b0;
  endtask

  // A short frame offered from the first clk_stream cycle after the stream
  // side's release. After a core reset ENABLE is 0, so exactly 9 beats must
  // be taken, the 8 entries of the input FIFO and its registered head.
  task automatic first_beats(int kinds);
    int taken;
    offer_beats(rand32(), 24, 48, taken);
    if ((kinds & CORE) != 0 && taken != 9) begin
      fail($sformatf("%0d beats taken after a core reset with ENABLE 0, expected 9", taken));
    end
    if ((kinds & CORE) == 0 && enable_bit && taken != 24) begin
      fail($sformatf("%0d of 24 beats taken after a stream reset, with ENABLE 1", taken));
    end
  endtask

  // One register access: a read checked against the register model or a write
  // that later checks read back.
  task automatic random_access(int kinds);
    if (commit_uncertain()) begin
      if (below(2) == 0) begin
        expect_reg(CTRL, ~COMMIT, ctrl_expected(), "first access after a reset, CTRL");
      end else begin
        check_status("first access after a reset");
      end
    end else case (below(4))
      0: expect_reg(CTRL, 32'hFFFF_FFFF, ctrl_expected(), "first access after a reset, CTRL");
      1: check_status("first access after a reset");
      2: write_coef(below(64), 16'(rand32()));
      default: write_ctrl(enable_bit, 1'b0, 2 + below(5));
    endcase
    if ((kinds & CORE) != 0 && last_ack_time < pin_rise_time[CORE_PIN]) begin
      fail("register access acknowledged while the core was in reset");
    end
  endtask

  // The register access follows the register reset in its first clk_reg
  // cycle, or is raised while the core reset holds so that the core end
  // performs it in its first cycle after reset, or follows the stream reset.
  task automatic first_access(int kinds, realtime core_gap, realtime reg_gap);
    if ((kinds & REG) != 0) begin
      #(reg_gap);
      wait (!rst_reg_n);
      wait (rst_reg_n);
    end else if ((kinds & CORE) != 0) begin
      #(core_gap + 2.0 + phase(6.0));
    end else begin
      wait (!rst_stream_n);
      wait (rst_stream_n);
    end
    random_access(kinds);
  endtask

  // Resets at their minimum lengths, one alone or several from random offsets
  // within 10 ns so that they overlap, with the accesses that follow them.
  // The clocks stay unlocked from the crossing that a reset is aimed at to
  // the end of those accesses, and may lock again after them.
  int hits = 0;

  task automatic hit(int kinds, bit accesses);
    realtime gap[3];
    realtime stream_side_end;
    real_clocks();
    hits++;
    for (int i = 0; i < 3; i++) gap[i] = (kinds == CORE || kinds == STREAM || kinds == REG) ? 0.0 : phase(10.0);
    stream_side_end = 0.0;
    if ((kinds & CORE) != 0) stream_side_end = gap[0] + CORE_RESET_NS;
    if ((kinds & STREAM) != 0 && gap[1] + STREAM_RESET_NS > stream_side_end) stream_side_end = gap[1] + STREAM_RESET_NS;
    fork
      if ((kinds & CORE) != 0) begin
        #(gap[0]);
        reset_core(CORE_RESET_NS);
      end
      if ((kinds & STREAM) != 0) begin
        #(gap[1]);
        reset_stream(STREAM_RESET_NS);
      end
      if ((kinds & REG) != 0) begin
        #(gap[2]);
        reset_reg(REG_RESET_NS);
      end
      if (accesses && (kinds & (CORE | STREAM)) != 0) begin
        #(stream_side_end);
        wait (rst_core_n && rst_stream_n);
        resume_stream();
        first_beats(kinds);
      end
      if (accesses) first_access(kinds, gap[0], gap[2]);
    join
    fast_clocks();
  endtask

  // Every reset at its minimum width, from random offsets.
  task automatic reset_all();
    hit(ALL, 1'b0);
  endtask

  // WAITS
  task automatic wait_outputs();
    while ((expect_queue.size() != 0 || out_open) && errors < MAX_ERRORS) @(negedge clk_stream);
    repeat (20) @(negedge clk_reg);
  endtask

  task automatic wait_output_beats(int count);
    while (!(out_open && out_index >= count)) @(negedge clk_stream);
  endtask

  task automatic wait_frames_in(int count);
    while (frames_in < count) @(negedge clk_stream);
  endtask

  task automatic wait_input_beats(int count);
    while (!(in_open && in_count >= count)) @(negedge clk_stream);
  endtask

  // KERNELS
  task automatic random_kernel(output logic [15:0] coef[64], input int budget_low, input bit signs, input bit decaying);
    int weight[TAPS];
    int total;
    int budget;
    int value;
    for (int filter = 0; filter < 4; filter++) begin
      budget = budget_low + below(32769 - budget_low);
      total = 0;
      for (int i = 0; i < TAPS; i++) begin
        weight[i] = 1 + below(1000);
        if (decaying) weight[i] = weight[i] * (TAPS - i) / TAPS + 1;
        total += (i == 0) ? weight[i] : 2 * weight[i];
      end
      for (int i = 0; i < TAPS; i++) begin
        value = weight[i] * budget / total;
        if (signs && below(2) == 1) value = -value;
        coef[filter * TAPS + i] = 16'(value);
      end
    end
  endtask

  // Shadow kernel and pass count, committed, input enabled
  task automatic setup(input logic [15:0] coef[64], input int passes);
    program_kernel(coef);
    write_ctrl(1'b1, 1'b1, passes);
  endtask

  // TESTS
  // Delay from the last input beat to a register request that meets the start
  // event, as find_start_event dates it (56 ns in the workload run), for runs
  // that race a start without dating one first
  realtime start_estimate = 56.0;
  longint cycles_per_pass = 11500;

  task automatic check_cycles(int passes);
    logic [31:0] data;
    reg_read(CYCLES, data);
    $display("CYCLES register %0d at %0d passes", data, passes);
    if (data == 0 || data > 32'(PASS_BUDGET * passes)) begin
      fail($sformatf("CYCLES %0d outside 1..%0d for %0d passes", data, PASS_BUDGET * passes, passes));
    end else begin
      cycles_per_pass = longint'(data) / longint'(passes);
    end
    if (data != 32'(iteration_cycles(passes))) begin
      fail($sformatf("CYCLES %0d after %0d passes, expected %0d", data, passes, iteration_cycles(passes)));
    end
  endtask

  // Read only while no loaded frame but the one just started can end its passes
  task automatic expect_cycles(string what);
    logic [31:0] data;
    string text;
    if (expect_queue.size() > 1) fail($sformatf("bench error: CYCLES checked %s with two frames loaded", what));
    reg_read(CYCLES, data);
    foreach (cycles_choices[i]) begin
      if (data == 32'(cycles_choices[i])) begin
        cycles_choices.delete();
        cycles_choices.push_back(int'(data));
        return;
      end
    end
    text = "";
    foreach (cycles_choices[i]) text = {text, $sformatf(" %0d", cycles_choices[i])};
    fail($sformatf("%s: CYCLES reads %0d, expected one of%s", what, data, text));
  endtask

  // Time from the last input beat to a fraction of the passes of a frame.
  function automatic realtime into_passes(real fraction, int passes);
    return start_estimate + fraction * real'(cycles_per_pass * passes) * core_period;
  endfunction

  // Waits for a point in time, with the clocks unlocked for its last microsecond.
  task automatic wait_until(realtime target);
    if (lock_allowed && target - $realtime > 1500.0) #(target - 1000.0 - $realtime);
    real_clocks();
    if (target > $realtime) #(target - $realtime);
  endtask

  // Unlocks the clocks a microsecond before the passes of the last loaded frame
  // end, so that its readout crosses at the clocks' own periods.
  task automatic real_before_readout(int passes);
    realtime start;
    if (!lock_allowed) return;
    start = start_time;
    if (expect_queue.size() != 0) start = expect_queue[expect_queue.size() - 1].last_in_time + start_estimate;
    wait_until(start + real'(iteration_cycles(passes)) * core_period - 1000.0);
  endtask

  // COMMIT_PENDING clears at the start event, so polling it dates the start of
  // a frame loaded with a commit pending.
  realtime start_time = 0.0;

  task automatic find_start_event(int frame);
    logic [31:0] data;
    realtime poll_time;
    wait_frames_in(frame);
    poll_time = $realtime;
    data = COMMIT_PENDING;
    while (data[1] && $realtime - last_beat_time < 20000.0) begin
      poll_time = last_req_time;
      reg_read(STATUS, data);
      if (!data[0]) fail("STATUS.BUSY low with a frame loaded and not yet read out");
    end
    if (data[1]) fail("COMMIT_PENDING still set 20 us after a frame loaded");
    start_time = (poll_time + last_ack_time) / 2.0;
    start_estimate = start_time - expect_queue[expect_queue.size() - 1].last_in_time;
    $display("start event about %0.1f ns after the last input beat", start_estimate);
    applied_version = pending_version;
    pending_version = -1;
    expect_cycles("first read after a start event");
  endtask

  // A frame loaded with a commit pending, so that its start event is dated.
  // The load runs on locked clocks where the run allows it.
  task automatic send_dated_frame(logic [31:0] frame_seed, int pattern, int passes);
    int target;
    if (pending_version < 0) write_ctrl(1'b1, 1'b1, passes);
    target = frames_in + 1;
    resume_stream();
    fast_clocks();
    fork
      send_frame(frame_seed, pattern, -1);
      find_start_event(target);
    join
  endtask

  // Waits from the start event to a fraction of the passes, which must not
  // have reached the readout yet.
  task automatic wait_in_passes(real fraction, int passes);
    int count;
    realtime target;
    count = frames_out;
    target = start_time + fraction * real'(cycles_per_pass * passes) * core_period;
    if (target < $realtime) fail("bench error: already past the point in the passes");
    wait_until(target);
    $display("reset at %0.2f of %0d passes", fraction, passes);
    if (out_open || frames_out != count) fail("bench error: the readout began before a reset meant for the passes");
  endtask

  function automatic real fraction_between(real low, real high);
    return low + (high - low) * real'(below(1000)) / 1000.0;
  endfunction

  // Waits for an output beat to cross, then for a number of core cycles and a random phase.
  task automatic after_output_beat(int beats, int cycles);
    wait_output_beats(beats);
    real_clocks();
    @(negedge clk_stream);
    while (!(out_valid && out_ready)) @(negedge clk_stream);
    @(posedge clk_stream);
    #(real'(cycles) * core_period + phase(core_period));
  endtask

  // Waits for a beat to enter the input FIFO, then for a number of core cycles
  // and a random phase.
  task automatic after_input_beat(int beats, int cycles);
    wait_input_beats(beats);
    real_clocks();
    @(negedge clk_stream);
    while (!(in_valid && in_ready)) @(negedge clk_stream);
    @(posedge clk_stream);
    #(real'(cycles) * core_period + phase(core_period));
  endtask

  // Reads out the frames in flight. With kinds set, those resets are applied
  // a random number of clk_reg cycles after the next transfer with out_eof,
  // while its done pulse crosses.
  task automatic finish_frames(int kinds);
    int count;
    if (kinds != 0) begin
      real_clocks();
      count = eof_count;
      while (eof_count == count) @(negedge clk_stream);
      #(real'(below(5)) * reg_period + phase(reg_period));
      $display("resets %0d in the done crossing", kinds);
      hit(kinds, 1'b1);
    end
    wait_outputs();
  endtask

  // Commit written around the start event of the frame now loading, then shadow
  // writes that race it. A write before the start is locked, one after it lands.
  // The offset counts from the last input beat, predicted from the beat rate
  // shortly before, which includes any stalls from in_ready. With cut_kinds
  // set, those resets cut the readout at a cycle of the output FIFO crossing,
  // and the beats read out by then show which kernel the frame took.
  task automatic commit_race(input realtime offset, input int passes, input int done_kinds, input int cut_kinds);
    logic [15:0] coef[64];
    logic [15:0] previous[6];
    logic [15:0] written[6];
    logic [31:0] data;
    int index[6];
    int target;
    int version;
    realtime mark_time;
    int mark_count;
    realtime beat_period;
    realtime commit_time;
    realtime delay;
    int locked;
    bit landed;
    bit order_ok;

    target = frames_in + 1;
    if (pending_version >= 0) fail("bench error: commit race with a commit pending");
    random_kernel(coef, 16000, 1'b1, 1'b1);
    program_kernel(coef);
    for (int j = 0; j < 6; j++) begin
      index[j] = 8 * j + below(8);
      previous[j] = shadow_coef[index[j]];
      written[j] = previous[j] ^ 16'h0155;
    end

    wait_input_beats(FRAME_BEATS - 1300);
    real_clocks();
    wait_input_beats(FRAME_BEATS - 1200);
    mark_time = $realtime;
    mark_count = in_count;
    wait_input_beats(FRAME_BEATS - 400);
    beat_period = stream_period;
    if (in_count > mark_count) beat_period = ($realtime - mark_time) / real'(in_count - mark_count);
    // A start dated wrongly before can put the target in the past.
    delay = real'(FRAME_BEATS - in_count) * beat_period + offset;
    if (delay < 0.0) fail("bench error: commit race aimed before the present");
    if (delay > 0.0) #(delay);
    write_ctrl(1'b1, 1'b1, passes);
    version = pending_version;
    commit_time = last_req_time;
    for (int j = 0; j < 6; j++) begin
      reg_write_raw(COEF + 16'(index[j]), {16'h0000, written[j]});
    end
    status_unknown = LOCKED_WRITE;
    expect_cycles("after writes racing a start event");
    wait_frames_in(target);
    commit_time -= expect_queue[expect_queue.size() - 1].last_in_time;
    fast_clocks();
    real_before_readout(passes < version_passes[applied_version] ? passes : version_passes[applied_version]);
    version_known = 1'b0;
    if (cut_kinds != 0) begin
      after_output_beat(200 + below(1000), below(8));
      hit(cut_kinds, 1'b1);
    end else begin
      finish_frames(done_kinds);
    end
    if (!version_known) fail("bench error: the kernel of the racing frame is not known");

    // resolve the race from what the frame used and what the shadow holds
    locked = 0;
    order_ok = 1'b1;
    for (int j = 0; j < 6; j++) begin
      reg_read(COEF + 16'(index[j]), data);
      landed = data[15:0] == written[j];
      if (!landed && data[15:0] != previous[j]) fail($sformatf("COEF[%0d] reads %04x after a racing write", index[j], data[15:0]));
      if (!landed) begin
        if (locked != j) order_ok = 1'b0;
        locked++;
      end
      shadow_coef[index[j]] = data[15:0];
    end
    if (!order_ok) fail("shadow writes landed out of order around the start event");
    if (last_frame_version == version) begin
      $display("commit request %0.1f ns after the last input beat: applied to that frame, %0d of 6 later writes locked", commit_time, locked);
      if (locked > 0) sticky_expected |= LOCKED_WRITE;
    end else begin
      $display("commit request %0.1f ns after the last input beat: left for the next frame, %0d of 6 later writes locked", commit_time, locked);
      if (locked != 6) fail("a shadow write landed while the commit was still pending");
      sticky_expected |= LOCKED_WRITE;
    end
    status_unknown = '0;
    check_registers("after a commit race");
    clear_sticky(LOCKED_WRITE);
  endtask

  // One frame of the workload case, with its start event found from the
  // moment COMMIT_PENDING clears.
  task automatic test_workload();
    logic [15:0] coef[64];
    logic [31:0] data;
    check_case(CASE_WORKLOAD);
    case_kernel(CASE_WORKLOAD, coef);
    setup(coef, case_passes(CASE_WORKLOAD));
    fork
      send_frame(case_seed(CASE_WORKLOAD), case_pattern(CASE_WORKLOAD), CASE_WORKLOAD);
      begin
        wait_input_beats(FRAME_BEATS / 2);
        reg_read(STATUS, data);
        if (!data[0]) fail("STATUS.BUSY low while a frame is loading");
        find_start_event(1);
      end
    join
    wait_outputs();
    check_cycles(4);
    check_registers("after workload");
    $display("FIGURE iteration_cycles %0d", max_iteration);
  endtask

  // Outer taps bit exact, then centre taps at a rounding step, on stalled
  // streams, with out_ready held low from the middle of the first readout over
  // the whole load of the second frame, and beats after a whole frame. No reset
  // is applied, so the clocks stay locked where the run allows it.
  task automatic test_kernels();
    logic [15:0] coef[64];
    fast_clocks();
    check_case(CASE_EDGES);
    check_case(CASE_ROUNDING);
    case_kernel(CASE_EDGES, coef);
    setup(coef, case_passes(CASE_EDGES));

    // Register checks run while the frames load and pass.
    in_stall_pct = 10;
    out_stall_pct = 25;
    fork
      begin
        send_frame(case_seed(CASE_EDGES), case_pattern(CASE_EDGES), CASE_EDGES);
        send_frame(case_seed(CASE_ROUNDING), case_pattern(CASE_ROUNDING), CASE_ROUNDING);
      end
      begin
        check_coefficients("outer-tap kernel");

        // unmapped addresses
        reg_write_raw(16'h0004, 32'hFFFF_FFFF);
        reg_write_raw(16'h003F, 32'hFFFF_FFFF);
        reg_write_raw(16'h0080, 32'hFFFF_FFFF);
        expect_reg(16'h0004, 32'hFFFF_FFFF, 32'h0, "unmapped 0004");
        expect_reg(16'hFFFF, 32'hFFFF_FFFF, 32'h0, "unmapped FFFF");

        wait_output_beats(1);
        case_kernel(CASE_ROUNDING, coef);
        program_kernel(coef);
        write_ctrl(1'b1, 1'b1, case_passes(CASE_ROUNDING));

        // the first frame has left, so the second has taken the commit
        wait (frames_out == 1);
        #(100.0);
        check_coefficients("in the passes of the second frame");
      end
      begin
        wait_frames_in(1);
        wait_output_beats(OUTPUT_BEATS / 2);
        out_hold = 1'b1;
        wait_frames_in(2);
        #(1000.0);
        out_hold = 1'b0;
      end
    join
    wait_outputs();
    in_stall_pct = 0;
    out_stall_pct = 0;
    check_registers("after kernels");

    // beats after a whole frame and before the next in_sof
    send_orphans(5);
    #(200.0);
    check_registers("after beats following a whole frame");
    clear_sticky(EARLY_SOF | ORPHAN);
    check_registers("after clearing EARLY_SOF and ORPHAN");
  endtask

  // SHIFT MODE
  // Every functional output must read 0 while scan_en is set. The resets go
  // low inside test mode, where the pins are blocked, and act from the fall of
  // test_mode, so they are held for their minimum lengths from there.
  task automatic shift_hold(int cycles);
    real_clocks();
    out_hold = 1'b1;
    in_data = '0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (2) @(negedge clk_stream);
    @(negedge clk_core);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk_core);
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || out_sof !== 1'b0 || out_eof !== 1'b0 || out_data !== '0
          || reg_ack !== 1'b0 || reg_rdata !== '0 || done !== 1'b0) begin
        fail($sformatf("functional output not 0 with scan_en set: in_ready %b out_valid %b out_sof %b out_eof %b out_data %016x reg_ack %b reg_rdata %08x done %b",
                       in_ready, out_valid, out_sof, out_eof, out_data, reg_ack, reg_rdata, done));
      end
    end
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    core_reset_model();
    @(negedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift_exit = 1'b1;
    mark_fall(CORE_PIN);
    mark_fall(STREAM_PIN);
    mark_fall(REG_PIN);
    fork
      begin
        #(CORE_RESET_NS);
        set_pin(CORE_PIN, 1'b1);
      end
      begin
        #(STREAM_RESET_NS);
        set_pin(STREAM_PIN, 1'b1);
      end
      begin
        #(REG_RESET_NS);
        set_pin(REG_PIN, 1'b1);
        reg_abort = 1'b0;
      end
    join
    out_hold = 1'b0;
    resume_stream();
  endtask

  // ENABLE low for a while during a load, a commit racing the start of that
  // frame against the reset kernel from well before it, a stream reset while
  // the frame's done pulse crosses and another at rest after that pulse,
  // shadow writes while a commit waits with no frame, and at rest a spell in
  // shift mode.
  task automatic test_commit();
    logic [15:0] coef[64];
    int count;
    write_ctrl(1'b1, 1'b0, 2);
    fast_clocks();
    fork
      send_frame(seed * 17 + 1, PATTERN_RANDOM, -1);
      begin
        wait_input_beats(5000 + below(20000));
        write_ctrl(1'b0, 1'b0, 2);
        #(500.0 + phase(500.0));
        write_ctrl(1'b1, 1'b0, 2);
        commit_race(start_estimate - 100.0 - phase(200.0), 2, STREAM, 0);
      end
    join
    wait_outputs();

    // a stream reset after the frame's pulse must give none
    count = done_count;
    hit(STREAM, 1'b1);
    repeat (10) @(negedge clk_reg);
    if (done_count != count) fail("done pulse after a stream reset");
    check_registers("after a stream reset at rest after a done pulse");

    fast_clocks();

    if (pending_version < 0) begin
      random_kernel(coef, 20000, 1'b1, 1'b1);
      program_kernel(coef);
      write_ctrl(1'b0, 1'b1, 2);
    end
    write_coef(5, 16'h1234);
    write_coef(63, 16'h8001);
    write_ctrl(1'b1, 1'b0, 5);
    check_registers("after locked writes");
    check_coefficients("after locked writes");
    clear_sticky(COLLISION);
    expect_reg(STATUS, LOCKED_WRITE, LOCKED_WRITE, "after clearing COLLISION alone");
    clear_sticky(LOCKED_WRITE);
    check_registers("after clearing LOCKED_WRITE");

    // Shift opens every clock gate of the shadow set at once, so a few
    // coefficients show whether the core reset cleared them.
    shift_hold(40);
    check_registers("after shift mode and all resets");
    expect_reg(COEF, 32'hFFFF_FFFF, 32'h0, "COEF[0] after shift mode and all resets");
    expect_reg(COEF + 16'd63, 32'hFFFF_FFFF, 32'h0, "COEF[63] after shift mode and all resets");
  endtask

  // A stream reset during load, in the passes and in readout at a cycle of the
  // output FIFO crossing, on a frame whose start a commit races from around it.
  // The beats read out before the last reset show that this frame loaded whole
  // after the reset in the passes, and which kernel it took.
  task automatic test_stream_reset();
    logic [15:0] coef[64];

    random_kernel(coef, 20000, 1'b1, 1'b1);
    setup(coef, 2);
    fork
      send_frame(seed * 19 + 1, PATTERN_EXTREME, -1);
      begin
        wait_input_beats(300 + below(700));
        #(phase(stream_period));
        hit(STREAM, 1'b1);
      end
    join
    check_registers("after a stream reset during load");

    send_dated_frame(seed * 19 + 2, PATTERN_RANDOM, 2);
    wait_in_passes(fraction_between(0.05, 0.95), 2);
    hit(STREAM, 1'b1);
    resync_commit();
    check_registers("after a stream reset in the passes");

    fast_clocks();
    fork
      send_frame(seed * 19 + 3, PATTERN_SMALL, -1);
      commit_race(start_estimate - 20.0 - phase(40.0), 2, 0, STREAM);
    join
    check_coefficients("after stream resets");
  endtask

  // A write of every bit of a coefficient with resets from a cycle of the
  // handshake. A register reset may drop the write but never lets part of it
  // through, a core reset clears it or lets it land on the reset values, and
  // a stream reset does not touch it (Interface, section 8.1).
  task automatic reset_during_write(int kinds, int cycle);
    int index;
    int other;
    logic [15:0] previous;
    logic [15:0] value;
    logic [15:0] base;
    logic [31:0] data;
    logic [31:0] unused;
    bit acked;

    if (pending_version >= 0) fail("bench error: write sweep with a commit pending");
    real_clocks();
    index = below(64);
    other = index ^ (1 << below(6));
    previous = shadow_coef[index];
    value = ~previous;
    fork
      reg_access(1'b1, COEF + 16'(index), {16'h0000, value}, unused, acked);
      begin
        @(negedge clk_reg);
        #(real'(cycle) * reg_period + phase(reg_period));
        hit(kinds, 1'b0);
      end
    join
    reg_read(COEF + 16'(index), data);
    base = ((kinds & CORE) != 0) ? 16'h0000 : previous;
    if (data[15:0] != base && data[15:0] != value) begin
      fail($sformatf("COEF[%0d] reads %04x after resets %0d in cycle %0d of its write of %04x over %04x", index, data[15:0], kinds, cycle, value, previous));
    end
    if ((kinds & REG) == 0 && !acked) fail($sformatf("write not acknowledged across resets %0d", kinds));
    if ((kinds & (REG | CORE)) == 0 && data[15:0] != value) fail("write lost across a stream reset");
    if ((kinds & (REG | CORE)) == REG && acked && data[15:0] != value) fail("acknowledged write lost across a register reset");
    shadow_coef[index] = data[15:0];
    expect_reg(COEF + 16'(other), 32'hFFFF_FFFF, {16'h0000, shadow_coef[other]}, "neighbouring coefficient");
  endtask

  // Released a little after a rising clk_reg edge, so that a request raised at
  // the next falling edge meets the first rising edge after the reset.
  task automatic access_after_reg_reset(bit write);
    int index;
    logic [15:0] value;
    realtime release_time;
    index = below(64);
    value = 16'(rand32());
    real_clocks();
    set_pin(REG_PIN, 1'b0);
    reg_abort = 1'b1;
    #(REG_RESET_NS);
    @(posedge clk_reg);
    #(0.05 * reg_period + phase(0.4 * reg_period));
    set_pin(REG_PIN, 1'b1);
    reg_abort = 1'b0;
    release_time = $realtime;
    if (write) begin
      write_coef(index, value);
    end else begin
      expect_reg(CTRL, 32'hFFFF_FFFF, ctrl_expected(), "read in the first clk_reg cycle after a register reset");
    end
    if (last_req_time - release_time > 0.5 * reg_period) fail("bench error: request later than the first clk_reg cycle after a register reset");
    if (write) expect_reg(COEF + 16'(index), 32'hFFFF_FFFF, {16'h0000, value}, "write in the first clk_reg cycle after a register reset");
  endtask

  // A request raised once core_clear is active waits at the core end, and is
  // performed on the reset values as the core leaves reset.
  task automatic access_across_core_reset(bit write);
    int index;
    logic [15:0] value;
    realtime release_time;
    index = below(64);
    value = 16'(rand32()) | 16'h0001;  // never the reset value
    write_ctrl(1'b1, 1'b0, 6);
    real_clocks();
    release_time = $realtime + 50.0;
    fork
      reset_core(50.0);
      begin
        #(15.0);
        if (write) begin
          write_coef(index, value);
        end else begin
          expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0000_0040, "read waiting across the end of a core reset");
        end
      end
    join
    if (last_ack_time < release_time) fail("register access acknowledged while the core was in reset");
    if (write) expect_reg(COEF + 16'(index), 32'hFFFF_FFFF, {16'h0000, value}, "write waiting across the end of a core reset");
  endtask

  // Resets from each core cycle after a beat enters the input FIFO, at a random
  // beat of a short frame.
  task automatic input_crossing_hits(int kinds);
    for (int cycle = 0; cycle < 8; cycle++) begin
      if (!enable_bit) write_ctrl(1'b1, 1'b0, shadow_passes);
      resume_stream();
      fork
        drive_beats(rand32(), PATTERN_RANDOM, -1, 0, 64, 1'b1);
        begin
          after_input_beat(8 + below(40), cycle);
          hit(kinds, 1'b1);
        end
      join
      check_registers($sformatf("after resets %0d in core cycle %0d of an input transfer", kinds, cycle));
    end
  endtask

  // Accesses as the register and core resets end, all resets at rest with a
  // commit pending, core and all resets during load, framing errors up to a
  // frame one beat short, then six passes on saturating input with register
  // resets in each core cycle after a beat enters the input FIFO, in the
  // passes, in each core cycle after an output beat and while the done pulse
  // crosses, and a core reset at rest after the done pulse.
  task automatic test_resets();
    logic [15:0] coef[64];
    int target;
    int count;

    // inner taps only, so that a setup after a core reset takes 16 writes
    random_kernel(coef, 20000, 1'b1, 1'b1);
    for (int i = 0; i < 64; i++) begin
      if (i % TAPS >= 4) coef[i] = '0;
    end
    program_kernel(coef);
    access_after_reg_reset(1'b0);
    access_after_reg_reset(1'b1);
    access_across_core_reset(1'b0);
    access_across_core_reset(1'b1);
    check_registers("after accesses at the end of resets");

    // all resets together at rest, with a commit pending and sticky bits set
    program_kernel(coef);
    write_ctrl(1'b1, 1'b1, 2);
    resume_stream();
    send_orphans(10);
    write_ctrl(1'b1, 1'b0, 7);
    #(phase(100.0));
    hit(ALL, 1'b1);
    check_registers("after all resets at rest");

    // a core reset and all resets during load
    setup(coef, 2);
    fork
      drive_beats(seed * 37 + 1, PATTERN_RANDOM, -1, 0, 20000, 1'b1);
      begin
        wait_input_beats(300 + below(1500));
        #(phase(stream_period));
        hit(CORE, 1'b1);
      end
    join
    check_registers("after a core reset during load");
    setup(coef, 2);
    fork
      drive_beats(seed * 37 + 2, PATTERN_RANDOM, -1, 0, 20000, 1'b1);
      begin
        wait_input_beats(300 + below(1500));
        hit(ALL, 1'b1);
      end
    join
    check_registers("after all resets during load");

    // pass count range, beats before in_sof, frames cut by in_sof
    check_case(CASE_SATURATE);
    case_kernel(CASE_SATURATE, coef);
    program_kernel(coef);
    write_ctrl(1'b1, 1'b0, 0);
    write_ctrl(1'b1, 1'b0, 7);
    check_registers("after PASSES 0 and 7");
    clear_sticky(BAD_PASSES);
    write_ctrl(1'b1, 1'b1, case_passes(CASE_SATURATE));
    resume_stream();
    in_stall_pct = 10;
    send_orphans(30);
    drive_beats(seed * 41 + 1, PATTERN_EXTREME, -1, 0, 1, 1'b1);
    drive_beats(seed * 41 + 2, PATTERN_RANDOM, -1, 0, 805, 1'b1);
    in_stall_pct = 0;

    // a frame one beat short, cut by the in_sof of the clean frame
    fast_clocks();
    drive_beats(seed * 41 + 3, PATTERN_RANDOM, -1, 0, FRAME_BEATS - 1, 1'b1);
    clear_sticky(EARLY_SOF);
    expect_reg(STATUS, EARLY_SOF, 32'h0, "before the in_sof after a frame one beat short");

    // the clean frame, with register resets that must not disturb it
    target = frames_in + 1;
    fork
      send_frame(case_seed(CASE_SATURATE), case_pattern(CASE_SATURATE), CASE_SATURATE);
      begin
        wait_input_beats(16);
        expect_reg(STATUS, EARLY_SOF, EARLY_SOF, "in_sof after a frame one beat short");
        for (int cycle = 0; cycle < 8; cycle++) begin
          after_input_beat(2000 + 4500 * cycle + below(2000), cycle);
          hit(REG, 1'b1);
          fast_clocks();
        end
        wait_frames_in(target);
        wait_until(expect_queue[expect_queue.size() - 1].last_in_time + into_passes(fraction_between(0.1, 0.9), 6));
        $display("register reset in the passes");
        hit(REG, 1'b1);
        expect_cycles("in the passes after a register reset");
        fast_clocks();
        real_before_readout(6);
        wait_output_beats(1);
        check_cycles(6);
        for (int cycle = 0; cycle < 8; cycle++) begin
          after_output_beat(100 + 150 * cycle + below(100), cycle);
          hit(REG, 1'b1);
        end
      end
    join
    finish_frames(REG);
    check_registers("after a register reset in the done crossing");

    // a core reset after the frame's pulse must give none
    count = done_count;
    hit(CORE, 1'b1);
    repeat (10) @(negedge clk_reg);
    if (done_count != count) fail("done pulse after a core reset");
    check_registers("after a core reset at rest after a done pulse");
    check_coefficients("after a core reset at rest after a done pulse");
  endtask

  // A random register and stream state before a reset: ENABLE and PASSES,
  // beats outside a frame, or a commit waiting with no frame where a core
  // reset among the resets will clear it.
  task automatic random_state(int kinds);
    case (below(4))
      0: write_ctrl(below(2) == 1, 1'b0, 2 + below(5));
      1: begin
        if (!enable_bit) write_ctrl(1'b1, 1'b0, shadow_passes);
        resume_stream();
        send_orphans(1 + below(4));
      end
      2: if ((kinds & CORE) != 0 && pending_version < 0) write_ctrl(enable_bit, 1'b1, shadow_passes);
      default: clear_sticky(ORPHAN | LOCKED_WRITE | BAD_PASSES);
    endcase
  endtask

  // A frame with resets in the passes, at a cycle of the output FIFO crossing
  // in readout, or while its done pulse crosses
  int crossing_frames = 1;

  task automatic frame_crossing(int kinds);
    logic [15:0] coef[64];
    random_kernel(coef, 20000, 1'b1, 1'b1);
    if (pending_version < 0) program_kernel(coef);
    write_ctrl(1'b1, 1'b1, 2);
    send_dated_frame(rand32(), PATTERN_RANDOM, 2);
    case (below(3))
      0: begin
        wait_in_passes(fraction_between(0.05, 0.95), 2);
        $display("resets %0d in the passes", kinds);
        hit(kinds, 1'b1);
      end
      1: begin
        after_output_beat(1 + below(OUTPUT_BEATS - 2), below(8));
        $display("resets %0d in readout", kinds);
        hit(kinds, 1'b1);
      end
      default: finish_frames(kinds);
    endcase
    resync_commit();
    check_registers($sformatf("after resets %0d on a frame", kinds));
  endtask

  // Each reset alone, in pairs and all three together, from a random state,
  // in each clk_reg cycle of a register write and in each core cycle after a
  // beat enters the input FIFO, with a beat offered and a register access in
  // the first cycle after the resets end. Without +lock_clocks every clock
  // keeps its own period throughout, from phases that the seed draws.
  task automatic test_crossings();
    logic [15:0] coef[64];
    random_kernel(coef, 20000, 1'b1, 1'b1);
    program_kernel(coef);
    for (int kinds = 1; kinds <= ALL; kinds++) begin
      for (int cycle = 0; cycle < 10; cycle++) begin
        if (below(2) == 0) random_state(0);
        reset_during_write(kinds, cycle);
      end
      random_state(kinds);
      input_crossing_hits(kinds);
    end
    check_coefficients("after the crossing sweeps");
    check_registers("after the crossing sweeps");
  endtask

  // Frames at the clocks' own periods, each with resets that the seed draws,
  // one frame unless +frames=N gives more
  task automatic test_frame_crossings();
    for (int frame = 0; frame < crossing_frames; frame++) frame_crossing(1 + below(ALL));
    wait_outputs();
  endtask

  // A core reset in the passes, all resets together in the passes or in
  // readout, and a core reset in readout at a cycle of the output FIFO
  // crossing, each on a frame of its own. The beats read out before the last
  // reset show recovery from the ones before.
  task automatic test_frame_resets();
    logic [15:0] coef[64];

    // inner taps only, so that a setup after a core reset takes 16 writes
    random_kernel(coef, 20000, 1'b1, 1'b1);
    for (int i = 0; i < 64; i++) begin
      if (i % TAPS >= 4) coef[i] = '0;
    end

    setup(coef, 2);
    send_dated_frame(seed * 43 + 3, PATTERN_EXTREME, 2);
    wait_in_passes(fraction_between(0.05, 0.95), 2);
    hit(CORE, 1'b1);
    check_registers("after a core reset in the passes");

    setup(coef, 2);
    send_dated_frame(seed * 43 + 4, PATTERN_RANDOM, 2);
    if (below(2) == 0) begin
      wait_in_passes(fraction_between(0.05, 0.95), 2);
      $display("all resets in the passes");
    end else begin
      real_before_readout(2);
      after_output_beat(1 + below(1400), below(8));
      $display("all resets in readout");
    end
    hit(ALL, 1'b1);
    check_registers("after all resets in the passes or readout");

    setup(coef, 2);
    send_dated_frame(seed * 43 + 1, PATTERN_RANDOM, 2);
    real_before_readout(2);
    wait_output_beats(1);
    check_cycles(2);
    after_output_beat(200 + below(1000), below(8));
    hit(CORE, 1'b1);
    check_registers("after a core reset in readout");
  endtask

  // Frames back to back at the clocks' own periods. After the clk_stream edge
  // that transfers each frame's out_eof, rst_reg_n falls a whole number of
  // nanoseconds later, one offset per frame from +first_offset to
  // +last_offset, and is held for its minimum length. Exactly one done pulse
  // must follow within 500 ns. With +busy_frame the first of these frames is
  // followed by one more, whose out_eof falls in a long register reset.
  int first_offset = 0;
  int last_offset = 20;
  bit busy_frame = 1'b0;

  task automatic reset_after_eof(int offset, bit hold_next);
    int count;
    int pulses;
    realtime eof_time;
    realtime fall_time;
    realtime rise_time;
    longint eof_edge;
    longint rise_edge;
    count = eof_count;
    wait (eof_count != count);
    eof_time = $realtime;
    eof_edge = reg_rises;
    pulses = done_count;
    #(real'(offset));
    if (reg_lock) fail("bench error: register access in flight at a register reset");
    hits++;
    set_pin(REG_PIN, 1'b0);
    fall_time = $realtime;
    #(REG_RESET_NS);
    set_pin(REG_PIN, 1'b1);
    rise_time = $realtime;
    rise_edge = reg_rises;
    if (hold_next) begin
      wait (done_count != pulses);
    end else begin
      #(eof_time + 500.0 - $realtime);
    end
    pulses = done_count - pulses;
    if (pulses != 1) begin
      fail($sformatf("offset %0d ns: %0d done pulses within 500 ns of out_eof, rst_reg_n low from %0.3f to %0.3f ns after it, expected exactly 1",
                     offset, pulses, fall_time - eof_time, rise_time - eof_time));
    end else if (last_pulse_edge > rise_edge) begin
      $display("offset %0d ns: rst_reg_n low from %0.3f to %0.3f ns after out_eof, done at clk_reg edge %0d after rst_reg_n rose",
               offset, fall_time - eof_time, rise_time - eof_time, last_pulse_edge - rise_edge);
    end else begin
      $display("offset %0d ns: rst_reg_n low from %0.3f to %0.3f ns after out_eof, done at clk_reg edge %0d after out_eof",
               offset, fall_time - eof_time, rise_time - eof_time, last_pulse_edge - eof_edge);
    end
    if (hold_next) reset_while_busy();
  endtask

  // Entered at the falling clk_reg edge that shows a pulse. rst_reg_n falls
  // between the next two rising edges, before the acknowledge can drop, and
  // stays low until just after the next frame's out_eof. That out_eof then
  // finds the handshake busy and must still give exactly one pulse, at the
  // 4th to 8th rising edge after the rise.
  task automatic reset_while_busy();
    int count;
    int pulses;
    realtime pulse_time;
    realtime fall_time;
    realtime eof_time;
    realtime rise_time;
    longint rise_edge;
    if (reg_rises != last_pulse_edge) fail("bench error: no done pulse at the last clk_reg edge before the busy reset");
    pulse_time = $realtime - reg_period / 2.0;
    @(posedge clk_reg);
    #(fraction_between(0.1, 0.9) * reg_period);
    if (reg_lock) fail("bench error: register access in flight at a register reset");
    hits++;
    count = eof_count;
    pulses = done_count;
    set_pin(REG_PIN, 1'b0);
    fall_time = $realtime;

    wait (eof_count != count);
    eof_time = $realtime;
    #(real'(2 + below(3)) * reg_period + phase(reg_period));
    set_pin(REG_PIN, 1'b1);
    rise_time = $realtime;
    rise_edge = reg_rises;

    #(20.0 * reg_period);
    pulses = done_count - pulses;
    if (pulses != 1) begin
      fail($sformatf("%0d done pulses for an out_eof %0.3f ns into a register reset that fell %0.3f ns after a pulse, expected exactly 1",
                     pulses, eof_time - fall_time, fall_time - pulse_time));
    end else if (last_pulse_edge - rise_edge < 4 || last_pulse_edge - rise_edge > 8) begin
      fail($sformatf("done pulse at clk_reg edge %0d after rst_reg_n rose, for an out_eof while the handshake was busy, expected 4 to 8",
                     last_pulse_edge - rise_edge));
    end else begin
      $display("busy handshake: rst_reg_n low from %0.3f ns after a pulse to %0.3f ns after out_eof, done at clk_reg edge %0d after rst_reg_n rose",
               fall_time - pulse_time, rise_time - eof_time, last_pulse_edge - rise_edge);
    end
  endtask

  task automatic test_done_reset();
    logic [15:0] coef[64];
    int frames;
    random_kernel(coef, 20000, 1'b1, 1'b1);
    setup(coef, 2);
    frames = last_offset - first_offset + 1 + int'(busy_frame);
    fork
      for (int frame = 0; frame < frames; frame++) send_frame(rand32(), PATTERN_RANDOM, -1);
      for (int offset = first_offset; offset <= last_offset; offset++) reset_after_eof(offset, busy_frame && offset == first_offset);
    join
    wait_outputs();
    check_registers("after register resets behind out_eof");
  endtask

  // RUN
  initial begin
    realtime period;
    logic [31:0] name_hash;
    longint first_edge;
    name_hash = '0;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("stream_ns=%f", period)) stream_period = period;
    if ($value$plusargs("reg_ns=%f", period)) reg_period = period;
    lock_allowed = $test$plusargs("lock_clocks");
    if ($value$plusargs("frames=%d", crossing_frames)) begin end
    if ($value$plusargs("first_offset=%d", first_offset)) begin end
    if ($value$plusargs("last_offset=%d", last_offset)) begin end
    busy_frame = $test$plusargs("busy_frame");
    // each run draws its own numbers, and the seed and test name repeat them
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 32'd31 + 32'(test_name[i]);
    rng = rng ^ {32'(seed) * 32'h9E37_79B9, 32'(seed) ^ name_hash};
    void'(rand32());
    clock_phase_ps[0] = longint'(real'(rand32() % 1000) * core_period);
    clock_phase_ps[1] = longint'(real'(rand32() % 1000) * stream_period);
    clock_phase_ps[2] = longint'(real'(rand32() % 1000) * reg_period);
    for (int pin = 0; pin < 3; pin++) begin
      fall_stream_edge[pin] = 0;
      fall_reg_edge[pin] = 0;
      rise_stream_edge[pin] = -1;
      pin_rise_time[pin] = 0.0;
    end
    for (int i = 0; i < 64; i++) begin
      shadow_coef[i] = '0;
      version_coef[0][i] = '0;
    end
    version_passes[0] = 4;
    version_ack[0] = 0.0;
    $readmemh("tests/cases/workload.hex", case_workload);
    $readmemh("tests/cases/edges.hex", case_edges);
    $readmemh("tests/cases/saturate.hex", case_saturate);
    $readmemh("tests/cases/rounding.hex", case_rounding);
    $display("test %s, seed %0d, periods core %0.4f stream %0.4f reg %0.4f ns, first rising edges at %0d, %0d and %0d ps",
             test_name, seed, core_period, stream_period, reg_period, clock_phase_ps[0], clock_phase_ps[1], clock_phase_ps[2]);
    if (lock_allowed) $display("clk_stream and clk_reg locked to clk_core through stretches that no reset meets");

    // power-up reset, every pin low, released in random order
    clocks_on = 1'b1;
    if (test_name == "done_reset") begin
      // all three low together for 40 ns once every clock runs
      first_edge = clock_phase_ps[0];
      for (int c = 1; c < 3; c++) if (clock_phase_ps[c] > first_edge) first_edge = clock_phase_ps[c];
      #(real'(first_edge) / 1000.0 + 40.0);
      while (near_edge()) #(0.003);
      rst_core_n = 1'b1;
      rst_stream_n = 1'b1;
      rst_reg_n = 1'b1;
    end else begin
      #(60.0);
      // Scheduled releases, not a fork: the sign-off tool's split of this
      // initial block loses a fork's join state in the generated C++.
      rst_core_n <= #(phase(20.0)) 1'b1;
      rst_stream_n <= #(phase(20.0)) 1'b1;
      rst_reg_n <= #(phase(20.0)) 1'b1;
      #(20.0);
    end
    repeat (4) @(posedge clk_reg);
    armed = 1'b1;
    last_progress = $realtime;
    check_registers("after power-up reset");

    case (test_name)
      "workload": test_workload();
      "kernels": test_kernels();
      "commit": test_commit();
      "stream_reset": test_stream_reset();
      "resets": test_resets();
      "frame_resets": test_frame_resets();
      "crossings": test_crossings();
      "frame_crossings": test_frame_crossings();
      "done_reset": test_done_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("simulated %0.1f us, %0d core cycles, %0d resets applied", $realtime / 1000.0, core_cycles, hits);
    finish_run();
  end

  task automatic final_checks();
    logic [31:0] data;
    real_clocks();
    if (reopen_count > 0) $display("in_ready reopened on time after %0d releases of the stream side", reopen_count);
    reg_read(STATUS, data);
    if ((data & COLLISION) != 0) fail("STATUS.COLLISION set");
    if (errors == 0 && frames_in != frames_out) fail("frames loaded but never read out");
    if (pulses_due.size() != 0) fail("done pulse still due at the end of the run");
  endtask

endmodule
