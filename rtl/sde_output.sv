// Readout of S from the partitions, scaling to 16 bits and beat packing.
module sde_output import sde_pkg::*; (
  input  logic               clk_core,
  input  logic               rst,
  input  logic               start,          // passes of a frame have ended
  // S readout
  output logic [3:0]         rd_valid,
  output logic [7:0]         rd_addr,
  input  logic [3:0][127:0]  rd_data,
  input  logic [3:0]         rd_data_valid,
  // output FIFO
  output logic               fifo_valid,
  output logic [65:0]        fifo_data,      // {eof, sof, beat}
  input  logic [3:0]         fifo_level,
  output logic               read_done,      // last S word read
  output logic               frame_done,     // last beat written to the FIFO
  output logic               busy
);

  localparam int FIFO_DEPTH = 8;
  localparam int TAG_STAGES = RD_LATENCY + 3;
  localparam int RETURN_STAGE = TAG_STAGES - 2;   // tag in step with rd_data
  localparam logic signed [37:0] ROUND = 38'sd524288;

  typedef struct packed {
    logic [1:0] part;
    logic [1:0] lane;
    logic       odd;
    logic       sof;
    logic       eof;
  } tag_t;

  typedef struct packed {
    logic       odd;
    logic       sof;
    logic       eof;
  } beat_tag_t;

  // READ ORDER
  logic       active;
  logic [5:0] column;
  logic [1:0] lane;
  logic [1:0] group;
  logic [1:0] part;
  logic       issue;
  logic       beat_issue;
  logic       last_read;
  logic [3:0] in_flight;
  logic signed [5:0] room;

  // RETURN AND SCALING
  logic               tag_valid [TAG_STAGES];
  tag_t               tags [TAG_STAGES];
  logic               sample_valid;
  logic               product_valid;
  logic               total_valid;
  beat_tag_t          tag_sample;
  beat_tag_t          tag_product;
  beat_tag_t          tag_total;
  logic [3:0][2:0]    return_select;   // one-hot field of the returning word, per partition
  logic [3:0][41:0]   return_field;
  logic [41:0]        field;
  logic signed [20:0] sample_i;
  logic signed [20:0] sample_q;
  logic signed [28:0] high_i;
  logic signed [28:0] high_q;
  logic signed [28:0] low_i;
  logic signed [28:0] low_q;
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic [31:0]        even_pixel;
  logic               push;

  function automatic logic [15:0] saturate(input logic signed [37:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 20);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // READ SEQUENCE
  // A beat is started only when the FIFO has room for it and for every beat
  // still in the pipeline. room is one cycle old and already charged for the
  // beat started in that cycle, so it never overstates the space.
  assign beat_issue = active & ~column[0] & (room > 6'sd0);
  assign issue = beat_issue | (active & column[0]);
  assign last_read = issue & (column == 6'd63) & (part == 2'd3) & (group == 2'd3) & (lane == 2'd2);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      active <= 1'b0;
      column <= '0;
      lane <= '0;
      group <= '0;
      part <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (last_read) begin
        active <= 1'b0;
      end
      if (issue) begin
        column <= column + 6'd1;
        if (column == 6'd63) begin
          lane <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
          if (lane == 2'd2) begin
            group <= group + 2'd1;
            if (group == 2'd3) begin
              part <= part + 2'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_flight <= '0;
      room <= '0;
    end else begin
      in_flight <= in_flight + {3'd0, beat_issue} - {3'd0, fifo_valid};
      room <= 6'(FIFO_DEPTH) - 6'(fifo_level) - 6'(in_flight) - 6'(beat_issue);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rd_valid <= '0;
      read_done <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rd_valid[p] <= issue & (part == 2'(p));
      end
      read_done <= last_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      rd_addr <= {group, column};
    end
  end

  // TAG PIPELINE
  // Tags follow the reads with the fixed partition latency, the top register
  // stage and the return stage.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    tags[0].part <= part;
    tags[0].lane <= lane;
    tags[0].odd <= column[0];
    tags[0].sof <= (column[5:1] == 5'd0) & (part == 2'd0) & (group == 2'd0) & (lane == 2'd0);
    tags[0].eof <= last_read;
    for (int s = 1; s < TAG_STAGES; s++) begin
      tags[s] <= tags[s-1];
    end
  end

  // RETURN STAGE PER PARTITION
  // Each partition's word is reduced to the addressed field in a register of
  // its own, placed by its copy, so no select crosses the hub in the cycle
  // the data returns. Only the partition being read has a select bit set, so
  // the four fields merge by OR one cycle later.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 3; l++) begin
        return_select[p][l] <= tag_valid[RETURN_STAGE-1] & (tags[RETURN_STAGE-1].part == 2'(p)) & (tags[RETURN_STAGE-1].lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      return_field[p] <= ({42{return_select[p][0]}} & rd_data[p][41:0])
                       | ({42{return_select[p][1]}} & rd_data[p][83:42])
                       | ({42{return_select[p][2]}} & rd_data[p][125:84]);
    end
  end

  assign field = return_field[0] | return_field[1] | return_field[2] | return_field[3];

  always_ff @(posedge clk_core) begin
    sample_i <= field[20:0];
    sample_q <= field[41:21];
  end

  // SCALING
  // S * 41943 is split as S * 163 * 256 + S * 215 to keep each stage short.
  always_ff @(posedge clk_core) begin
    high_i <= 29'(sample_i) * 29'sd163;
    high_q <= 29'(sample_q) * 29'sd163;
    low_i <= 29'(sample_i) * 29'sd215;
    low_q <= 29'(sample_q) * 29'sd215;
  end

  always_ff @(posedge clk_core) begin
    total_i <= (38'(high_i) <<< 8) + 38'(low_i) + ROUND;
    total_q <= (38'(high_q) <<< 8) + 38'(low_q) + ROUND;
  end

  assign scaled_i = saturate(total_i);
  assign scaled_q = saturate(total_q);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sample_valid <= tag_valid[TAG_STAGES-1];
      product_valid <= sample_valid;
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_sample.odd <= tags[TAG_STAGES-1].odd;
    tag_sample.sof <= tags[TAG_STAGES-1].sof;
    tag_sample.eof <= tags[TAG_STAGES-1].eof;
    tag_product <= tag_sample;
    tag_total <= tag_product;
  end

  // PACKING
  assign push = total_valid & tag_total.odd;

  always_ff @(posedge clk_core) begin
    if (total_valid & ~tag_total.odd) begin
      even_pixel <= {scaled_q, scaled_i};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      fifo_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      fifo_valid <= push;
      frame_done <= push & tag_total.eof;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      fifo_data <= {tag_total.eof, tag_total.sof, scaled_q, scaled_i, even_pixel};
    end
  end

  assign busy = active | (in_flight != 4'd0);

  // CHECKS
  // The checks start at the first reset: before it the state is arbitrary,
  // as in a gate-level run from random flop values.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_armed && !rst && tag_valid[RETURN_STAGE]) begin
      assert (rd_data_valid[tags[RETURN_STAGE].part]);
    end
  end

endmodule
