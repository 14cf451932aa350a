// 5x5 box decimator with column sums in two 64x28 SRAMs.
module sde_decimator (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  output logic        ready,
  output logic        ld_valid,
  output logic [1:0]  ld_part,
  output logic [7:0]  ld_addr,
  output logic [1:0]  ld_lane,
  output logic [41:0] ld_sample,
  output logic        ld_last        // with the last sample of the frame
);

  typedef struct packed {
    logic [1:0] part;
    logic [1:0] group;
    logic [1:0] lane;
    logic       frame_end;
  } target_t;

  // POSITION OF THE NEXT BEAT
  logic [2:0] beat_phase;     // beat within a pair of coarse columns
  logic [4:0] pair;           // pair of coarse columns
  logic [2:0] row_phase;      // pixel row within a coarse row
  logic [1:0] lane;           // coarse row within a group
  logic [1:0] group;
  logic [1:0] part;

  logic [2:0] cur_beat_phase;
  logic [4:0] cur_pair;
  logic [2:0] cur_row_phase;
  logic [1:0] cur_lane;
  logic [1:0] cur_group;
  logic [1:0] cur_part;
  logic       row_end;
  logic       band_end;

  // HORIZONTAL SUMS
  logic signed [15:0] pixel0_i;
  logic signed [15:0] pixel0_q;
  logic signed [15:0] pixel1_i;
  logic signed [15:0] pixel1_q;
  logic signed [18:0] hsum_i;
  logic signed [18:0] hsum_q;
  logic signed [18:0] pair_i;
  logic signed [18:0] pair_q;
  logic signed [18:0] head_i;
  logic signed [18:0] head_q;
  logic               event_now;

  // EVENT SLOT
  logic               event_valid;
  logic [5:0]         event_column;
  logic signed [18:0] event_i;
  logic signed [18:0] event_q;
  logic               event_first_row;
  logic               event_last_row;
  target_t            event_target;

  // COLUMN-SUM PIPELINE
  logic [1:0]         cooldown;
  logic               take;
  logic               s1_valid;
  logic [5:0]         s1_column;
  logic signed [18:0] s1_i;
  logic signed [18:0] s1_q;
  logic               s1_first_row;
  logic               s1_last_row;
  target_t            s1_target;
  logic               s2_valid;
  logic [5:0]         s2_column;
  logic signed [18:0] s2_i;
  logic signed [18:0] s2_q;
  logic signed [20:0] s2_old_i;
  logic signed [20:0] s2_old_q;
  logic               s2_first_row;
  logic               s2_last_row;
  target_t            s2_target;
  logic               s3_valid;
  logic [5:0]         s3_column;
  logic signed [20:0] s3_sum_i;
  logic signed [20:0] s3_sum_q;
  logic               s3_last_row;
  target_t            s3_target;
  logic               s4_valid;
  logic [5:0]         s4_column;
  logic signed [20:0] s4_sum_i;
  logic signed [20:0] s4_sum_q;
  logic               s4_last_row;
  target_t            s4_target;
  logic               write_now;

  logic        sram_ce;
  logic        sram_we;
  logic [5:0]  sram_addr;
  logic [27:0] sram_wd_i;
  logic [27:0] sram_wd_q;
  logic [27:0] sram_rd_i;
  logic [27:0] sram_rd_q;

  // BEAT POSITION
  // A first beat restarts the counters, so an early start of frame needs no flush.
  assign cur_beat_phase = beat_first ? 3'd0 : beat_phase;
  assign cur_pair = beat_first ? 5'd0 : pair;
  assign cur_row_phase = beat_first ? 3'd0 : row_phase;
  assign cur_lane = beat_first ? 2'd0 : lane;
  assign cur_group = beat_first ? 2'd0 : group;
  assign cur_part = beat_first ? 2'd0 : part;

  assign row_end = (cur_beat_phase == 3'd4) & (cur_pair == 5'd31);
  assign band_end = row_end & (cur_row_phase == 3'd4);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat_phase <= '0;
      pair <= '0;
      row_phase <= '0;
      lane <= '0;
      group <= '0;
      part <= '0;
    end else if (beat_valid) begin
      beat_phase <= (cur_beat_phase == 3'd4) ? 3'd0 : cur_beat_phase + 3'd1;
      pair <= (cur_beat_phase == 3'd4) ? cur_pair + 5'd1 : cur_pair;
      row_phase <= cur_row_phase;
      lane <= cur_lane;
      group <= cur_group;
      part <= cur_part;
      if (row_end) begin
        row_phase <= (cur_row_phase == 3'd4) ? 3'd0 : cur_row_phase + 3'd1;
      end
      if (band_end) begin
        lane <= (cur_lane == 2'd2) ? 2'd0 : cur_lane + 2'd1;
        if (cur_lane == 2'd2) begin
          group <= cur_group + 2'd1;
          if (cur_group == 2'd3) begin
            part <= cur_part + 2'd1;
          end
        end
      end
    end
  end

  // Only beats that finish a coarse column wait for the event slot
  assign ready = ~(event_valid & ((beat_phase == 3'd2) | (beat_phase == 3'd4)));

  // HORIZONTAL SUM
  assign pixel0_i = beat_data[15:0];
  assign pixel0_q = beat_data[31:16];
  assign pixel1_i = beat_data[47:32];
  assign pixel1_q = beat_data[63:48];
  assign pair_i = 19'(pixel0_i) + 19'(pixel1_i);
  assign pair_q = 19'(pixel0_q) + 19'(pixel1_q);
  assign head_i = (cur_beat_phase == 3'd2) ? 19'(pixel0_i) : pair_i;
  assign head_q = (cur_beat_phase == 3'd2) ? 19'(pixel0_q) : pair_q;
  assign event_now = beat_valid & ((cur_beat_phase == 3'd2) | (cur_beat_phase == 3'd4));

  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      case (cur_beat_phase)
        3'd0: begin
          hsum_i <= pair_i;
          hsum_q <= pair_q;
        end
        3'd2: begin
          hsum_i <= 19'(pixel1_i);
          hsum_q <= 19'(pixel1_q);
        end
        default: begin
          hsum_i <= hsum_i + pair_i;
          hsum_q <= hsum_q + pair_q;
        end
      endcase
    end
  end

  // EVENT SLOT
  always_ff @(posedge clk_core) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else if (event_now) begin
      event_valid <= 1'b1;
    end else if (take) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (event_now) begin
      event_column <= {cur_pair, cur_beat_phase[2]};
      event_i <= hsum_i + head_i;
      event_q <= hsum_q + head_q;
      event_first_row <= (cur_row_phase == 3'd0);
      event_last_row <= (cur_row_phase == 3'd4);
      event_target.part <= cur_part;
      event_target.group <= cur_group;
      event_target.lane <= cur_lane;
      event_target.frame_end <= band_end & (cur_part == 2'd3) & (cur_group == 2'd3) & (cur_lane == 2'd2);
    end
  end

  // COLUMN-SUM PIPELINE
  // Events are taken at least three cycles apart, which keeps ld_valid within the
  // partition load rate. The read of a new event and the write of an older one
  // share the single SRAM port, so a take waits while stage 4 writes.
  assign write_now = s4_valid & ~s4_last_row;
  assign take = event_valid & (cooldown == 2'd0) & ~write_now;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cooldown <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      cooldown <= take ? 2'd2 : ((cooldown == 2'd0) ? 2'd0 : cooldown - 2'd1);
      s1_valid <= take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Stage 1: SRAM read in flight
  always_ff @(posedge clk_core) begin
    if (take) begin
      s1_column <= event_column;
      s1_i <= event_i;
      s1_q <= event_q;
      s1_first_row <= event_first_row;
      s1_last_row <= event_last_row;
      s1_target <= event_target;
    end
  end

  // Stage 2: old column sum captured
  always_ff @(posedge clk_core) begin
    s2_column <= s1_column;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_old_i <= sram_rd_i[20:0];
    s2_old_q <= sram_rd_q[20:0];
    s2_first_row <= s1_first_row;
    s2_last_row <= s1_last_row;
    s2_target <= s1_target;
  end

  // Stage 3: new column sum
  always_ff @(posedge clk_core) begin
    s3_column <= s2_column;
    s3_sum_i <= (s2_first_row ? 21'sd0 : s2_old_i) + 21'(s2_i);
    s3_sum_q <= (s2_first_row ? 21'sd0 : s2_old_q) + 21'(s2_q);
    s3_last_row <= s2_last_row;
    s3_target <= s2_target;
  end

  // Stage 4: write back or send
  always_ff @(posedge clk_core) begin
    s4_column <= s3_column;
    s4_sum_i <= s3_sum_i;
    s4_sum_q <= s3_sum_q;
    s4_last_row <= s3_last_row;
    s4_target <= s3_target;
  end

  // COLUMN-SUM SRAMS
  assign sram_ce = (take & ~event_first_row) | write_now;
  assign sram_we = write_now;
  assign sram_addr = write_now ? s4_column : event_column;
  assign sram_wd_i = 28'(s4_sum_i);
  assign sram_wd_q = 28'(s4_sum_q);

  sde_sram_64x28 u_colsum_i (
    .clk     (clk_core),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd_i),
    .rd_out  (sram_rd_i)
  );

  sde_sram_64x28 u_colsum_q (
    .clk     (clk_core),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd_q),
    .rd_out  (sram_rd_q)
  );

  // LOAD OUTPUT
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_last <= 1'b0;
    end else begin
      ld_valid <= s4_valid & s4_last_row;
      ld_last <= s4_valid & s4_last_row & s4_target.frame_end;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s4_valid & s4_last_row) begin
      ld_part <= s4_target.part;
      ld_addr <= {s4_target.group, s4_column};
      ld_lane <= s4_target.lane;
      ld_sample <= {s4_sum_q, s4_sum_i};
    end
  end

endmodule
