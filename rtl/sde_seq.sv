// Pass sequencer: issues one command per cycle to all partitions in lock step.
module sde_seq import sde_pkg::*; #(
  parameter int LANES = sde_pkg::LANES
) (
  input  logic                 clk_core,
  input  logic                 rst,
  input  logic                 start,
  input  logic [2:0]           passes,
  input  logic [64*COEF_W-1:0] coef,
  output logic                 busy,
  output logic                 finish,
  output logic                 cmd_valid,
  output logic [CMD_W-1:0]     cmd_word,
  output logic [COEF_W-1:0]    cmd_coef
);

  // SCHEDULE CONSTANTS
  localparam int WINDOW = LANES + 2 * HALF;
  localparam int ROW_BLOCKS = (COLS + LANES - 1) / LANES;
  localparam int COLUMN_BLOCKS = (PART_ROWS + LANES - 1) / LANES;
  localparam int POSITION = 6 * TAPS;                               // three rows, two filters
  localparam int SLIDE_STEP = 5 * TAPS;                             // last operand load of a position
  localparam int COLUMN_MAC = 2 * TAPS * COLUMN_BLOCKS;
  localparam int COLUMN_PERIOD = 2 * TAPS * (COLUMN_BLOCKS - 1) + WINDOW;
  localparam int FILL_LEAD = XB_LATENCY + 3;                        // request to first chain shift
  localparam int COLUMN_START = WINDOW + FILL_LEAD;
  localparam int RESULT_WAIT = 5;                                   // last tap to captured result, less one
  localparam int FINISH_WAIT = CMD_PIPE_DEPTH + 3;

  typedef enum logic [1:0] {
    IDLE,
    ROW,
    COLUMN,
    DRAIN
  } phase_e;

  function automatic logic [MAX_LANES-1:0] row_mask(input logic [6:0] base);
    logic [MAX_LANES-1:0] mask;
    mask = '0;
    for (int l = 0; l < LANES; l++) begin
      mask[l] = (base + 7'(l)) < 7'(COLS);
    end
    return mask;
  endfunction

  function automatic logic [MAX_LANES-1:0] column_mask(input logic [1:0] block);
    logic [MAX_LANES-1:0] mask;
    mask = '0;
    for (int l = 0; l < LANES; l++) begin
      mask[l] = (int'(block) * LANES + l) < PART_ROWS;
    end
    return mask;
  endfunction

  function automatic logic in_segment(input logic [7:0] step);
    logic hit;
    hit = 1'b0;
    for (int b = 1; b < COLUMN_BLOCKS; b++) begin
      if ((int'(step) >= WINDOW + 2 * TAPS * (b - 1)) && (int'(step) < WINDOW + 2 * TAPS * (b - 1) + LANES)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // PHASE
  phase_e     phase;
  logic [2:0] pass_index;
  logic [3:0] drain_count;
  logic       last_pass;

  assign last_pass = (pass_index + 3'd1) == passes;
  assign busy = phase != IDLE;

  // ROW FILL
  logic       fill_active;
  logic [5:0] fill_count;
  logic [1:0] fill_group;
  logic       fill_issue;

  assign fill_issue = fill_active && (fill_count < 6'(WINDOW));

  // ROW MAC
  logic       row_active;
  logic [1:0] row_group;
  logic [3:0] row_position;
  logic [6:0] row_step;
  logic [6:0] row_base;
  logic       row_done;
  logic [2:0] row_block;
  logic       row_k;
  logic [1:0] row_field;
  logic       slide_issue;
  logic [7:0] slide_col;

  assign row_block = row_step[6:4];
  assign row_k = row_block >= 3'd3;
  assign row_field = row_k ? 2'(row_block - 3'd3) : row_block[1:0];
  assign slide_issue = row_active && (row_position != 4'(ROW_BLOCKS - 1))
                       && (row_step >= 7'(SLIDE_STEP)) && (row_step < 7'(SLIDE_STEP + LANES));
  assign slide_col = 8'(row_base) + 8'(LANES + HALF) + 8'(row_step - 7'(SLIDE_STEP));

  // T WRITES
  logic [2:0] tw_wait;
  logic       tw_pending;
  logic [3:0] tw_index;
  logic       tw_k;
  logic [1:0] tw_group;
  logic [6:0] tw_base;
  logic [6:0] tw_col;
  logic       tw_busy;

  assign tw_col = tw_base + 7'(tw_index);
  assign tw_busy = tw_pending;

  // COLUMN FILL STREAMS
  // Stream k is the row sequence of chain k, run FILL_LEAD cycles ahead of
  // its shifts so that each T word is requested just in time. Stream 1 runs
  // one half block behind stream 0.
  logic [1:0]      stream_active;
  logic [1:0][7:0] stream_step;
  logic [1:0][5:0] stream_col;
  logic [1:0][1:0] stream_field;
  logic [1:0][3:0] stream_group;
  logic [1:0]      stream_shift;
  logic [1:0]      stream_request;
  logic [FILL_LEAD-1:0][1:0] shift_line;

  for (genvar k = 0; k < 2; k++) begin : g_stream
    assign stream_shift[k] = stream_active[k] && ((stream_step[k] < 8'(WINDOW)) || in_segment(stream_step[k]));
    assign stream_request[k] = stream_shift[k] && (stream_field[k] == 2'd0);
  end

  // COLUMN MAC
  logic       column_active;
  logic [7:0] column_step;
  logic [5:0] column_index;
  logic       column_done;
  logic       column_mac;
  logic [1:0] column_block;

  assign column_mac = column_active && (column_step < 8'(COLUMN_MAC));
  assign column_block = column_step[6:5];

  // S WRITE-BACK
  logic [2:0] swb_wait;
  logic       swb_pending;
  logic [1:0] swb_index;
  logic [5:0] swb_col;
  logic       swb_busy;

  assign swb_busy = swb_pending;

  // COMMAND
  cmd_t       next;
  logic       critical;
  logic       tw_issue;
  logic       swb_issue;
  logic [5:0] coef_index;

  assign critical = fill_issue | slide_issue | (|stream_request);
  assign tw_issue = tw_pending && (tw_wait == 3'd0) && !critical;
  assign swb_issue = swb_pending && (swb_wait == 3'd0) && !critical;

  always_comb begin
    next = '0;
    coef_index = '0;

    if (row_active) begin
      next.mac = 1'b1;
      next.tap = row_step[3:0];
      next.sel = row_field;
      next.first = row_step[3:0] == 4'd0;
      next.last = row_step[3:0] == 4'd15;
      next.column = 1'b0;
      next.dest = row_field;
      next.mask = row_mask(row_base);
      coef_index = {1'b0, row_k, row_step[3:0]};
    end else if (column_mac) begin
      next.mac = 1'b1;
      next.tap = column_step[3:0];
      next.sel = {1'b0, column_step[4]};
      next.first = !column_step[4] && (column_step[3:0] == 4'd0);
      next.last = column_step[4] && (column_step[3:0] == 4'd15);
      next.column = 1'b1;
      next.dest = column_block;
      next.mask = column_mask(column_block);
      coef_index = {1'b1, column_step[4], column_step[3:0]};
    end

    if (fill_issue) begin
      next.aux = AUX_RFILL;
      next.group = {2'b00, fill_group};
      next.col = 6'(fill_count - 6'(HALF));
      next.valid = fill_count >= 6'(HALF);
    end else if (slide_issue) begin
      next.aux = AUX_RFILL;
      next.group = {2'b00, row_group};
      next.col = slide_col[5:0];
      next.valid = slide_col < 8'(COLS);
    end else if (stream_request[0]) begin
      next.aux = AUX_CREQ;
      next.group = stream_group[0];
      next.k = 1'b0;
      next.col = stream_col[0];
      next.valid = stream_group[0] <= 4'd13;
    end else if (stream_request[1]) begin
      next.aux = AUX_CREQ;
      next.group = stream_group[1];
      next.k = 1'b1;
      next.col = stream_col[1];
      next.valid = stream_group[1] <= 4'd13;
    end else if (tw_issue) begin
      next.aux = AUX_TWRITE;
      next.group = {2'b00, tw_group};
      next.k = tw_k;
      next.col = tw_col[5:0];
      next.valid = tw_col < 7'(COLS);
    end else if (swb_issue) begin
      next.aux = AUX_SWB;
      next.group = {2'b00, swb_index};
      next.col = swb_col;
      next.valid = 1'b1;
    end

    next.shift = shift_line[FILL_LEAD-1];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= next.mac | (next.aux != AUX_NONE) | (|next.shift);
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_word <= next;
  end

  // COEFFICIENT SELECT
  // Two 8:1 stages, so cmd_coef trails its tap command by COEF_LAG cycles.
  logic [5:0]              coef_index_q;
  logic [7:0][COEF_W-1:0]  coef_row;
  logic [2:0]              coef_tap;

  always_ff @(posedge clk_core) begin
    coef_index_q <= coef_index;
    coef_row <= coef[coef_index_q[5:3]*8*COEF_W +: 8*COEF_W];
    coef_tap <= coef_index_q[2:0];
    cmd_coef <= coef_row[coef_tap];
  end

  // SEQUENCE
  always_ff @(posedge clk_core) begin
    if (rst) begin
      phase <= IDLE;
      pass_index <= '0;
      drain_count <= '0;
      finish <= 1'b0;
      fill_active <= 1'b0;
      fill_count <= '0;
      fill_group <= '0;
      row_active <= 1'b0;
      row_group <= '0;
      row_position <= '0;
      row_step <= '0;
      row_base <= '0;
      row_done <= 1'b0;
      tw_wait <= '0;
      tw_pending <= 1'b0;
      tw_index <= '0;
      tw_k <= 1'b0;
      tw_group <= '0;
      tw_base <= '0;
      stream_active <= '0;
      stream_step <= '0;
      stream_col <= '0;
      stream_field <= '0;
      stream_group <= '0;
      shift_line <= '0;
      column_active <= 1'b0;
      column_step <= '0;
      column_index <= '0;
      column_done <= 1'b0;
      swb_wait <= '0;
      swb_pending <= 1'b0;
      swb_index <= '0;
      swb_col <= '0;
    end else begin
      finish <= 1'b0;
      shift_line <= {shift_line[FILL_LEAD-2:0], stream_shift};

      // phase changes
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ROW;
            pass_index <= '0;
            fill_active <= 1'b1;
            fill_count <= '0;
            fill_group <= '0;
          end
        end
        ROW: begin
          if (row_done && !tw_busy) begin
            phase <= COLUMN;
            row_done <= 1'b0;
            stream_active[0] <= 1'b1;
            stream_step[0] <= '0;
            stream_col[0] <= '0;
            stream_field[0] <= '0;
            stream_group[0] <= '0;
          end
        end
        COLUMN: begin
          if (column_done && !swb_busy) begin
            phase <= DRAIN;
            column_done <= 1'b0;
            drain_count <= '0;
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (!last_pass) begin
            phase <= ROW;
            pass_index <= pass_index + 3'd1;
            fill_active <= 1'b1;
            fill_count <= '0;
            fill_group <= '0;
          end else if (drain_count == 4'(FINISH_WAIT)) begin
            phase <= IDLE;
            finish <= 1'b1;
          end
        end
      endcase

      // row fill
      if (fill_active) begin
        fill_count <= fill_count + 6'd1;
        if (fill_count == 6'(WINDOW)) begin
          fill_active <= 1'b0;
          row_active <= 1'b1;
          row_group <= fill_group;
          row_position <= '0;
          row_step <= '0;
          row_base <= '0;
        end
      end

      // row MAC
      if (row_active) begin
        row_step <= row_step + 7'd1;
        if ((row_position == 4'(ROW_BLOCKS - 1)) && (row_step == 7'(SLIDE_STEP)) && (row_group != 2'd3)) begin
          fill_active <= 1'b1;
          fill_count <= '0;
          fill_group <= row_group + 2'd1;
        end
        if (row_step == 7'(POSITION - 1)) begin
          row_step <= '0;
          row_position <= row_position + 4'd1;
          row_base <= row_base + 7'(LANES);
          if (row_position == 4'(ROW_BLOCKS - 1)) begin
            row_active <= 1'b0;
            row_done <= row_group == 2'd3;
          end
        end
      end

      // T writes, armed at the last tap of a k
      if (tw_wait != 3'd0) begin
        tw_wait <= tw_wait - 3'd1;
      end
      if (tw_issue) begin
        tw_index <= tw_index + 4'd1;
        if (tw_index == 4'(LANES - 1)) begin
          tw_pending <= 1'b0;
        end
      end
      if (row_active && (row_step[3:0] == 4'd15) && (row_field == 2'd2)) begin
        tw_wait <= 3'(RESULT_WAIT);
        tw_pending <= 1'b1;
        tw_index <= '0;
        tw_k <= row_k;
        tw_group <= row_group;
        tw_base <= row_base;
      end

      // column fill streams
      if (stream_active[0] && (stream_col[0] == 6'd0) && (stream_step[0] == 8'(TAPS - 1))) begin
        stream_active[1] <= 1'b1;
        stream_step[1] <= '0;
        stream_col[1] <= '0;
        stream_field[1] <= '0;
        stream_group[1] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        if (stream_active[k]) begin
          stream_step[k] <= stream_step[k] + 8'd1;
          if (stream_shift[k]) begin
            stream_field[k] <= (stream_field[k] == 2'd2) ? 2'd0 : stream_field[k] + 2'd1;
            stream_group[k] <= stream_group[k] + ((stream_field[k] == 2'd2) ? 4'd1 : 4'd0);
          end
          if (stream_step[k] == 8'(COLUMN_PERIOD - 1)) begin
            stream_step[k] <= '0;
            stream_field[k] <= '0;
            stream_group[k] <= '0;
            stream_col[k] <= stream_col[k] + 6'd1;
            if (stream_col[k] == 6'd63) begin
              stream_active[k] <= 1'b0;
            end
          end
        end
      end

      // S write-back
      if (swb_wait != 3'd0) begin
        swb_wait <= swb_wait - 3'd1;
      end
      if (swb_issue) begin
        swb_index <= swb_index + 2'd1;
        if (swb_index == 2'd3) begin
          swb_pending <= 1'b0;
        end
      end

      // column MAC, which arms the write-back at the end of each column
      if (stream_active[0] && (stream_col[0] == 6'd0) && (stream_step[0] == 8'(COLUMN_START - 1))) begin
        column_active <= 1'b1;
        column_step <= '0;
        column_index <= '0;
      end
      if (column_active) begin
        column_step <= column_step + 8'd1;
        if (column_step == 8'(COLUMN_MAC - 1)) begin
          swb_wait <= 3'(RESULT_WAIT);
          swb_pending <= 1'b1;
          swb_index <= '0;
          swb_col <= column_index;
          if (column_index == 6'd63) begin
            column_active <= 1'b0;
            column_done <= 1'b1;
          end
        end
        if (column_step == 8'(COLUMN_PERIOD - 1)) begin
          column_step <= '0;
          column_index <= column_index + 6'd1;
        end
      end

    end
  end

  // SCHEDULE CHECKS
  // At most one time-critical command a cycle, and every write batch leaves
  // before the next block end captures into the same buffer. The checks
  // start at the first reset: before it the state is arbitrary, as in a
  // gate-level run from random flop values.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_armed && !rst) begin
      assert (2'(fill_issue) + 2'(slide_issue) + 2'(stream_request[0]) + 2'(stream_request[1]) <= 2'd1);
      assert (!(tw_pending && row_active && (row_step[3:0] == 4'd15)));
      assert (!(swb_pending && column_mac && next.last));
    end
  end

endmodule
