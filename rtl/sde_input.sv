// Frame parser between the input FIFO and the decimator.
module sde_input (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        enable,
  input  logic        release_planes,  // passes of the held frame have ended
  input  logic        fifo_valid,
  input  logic        fifo_sof,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,
  input  logic        decim_ready,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data,
  output logic        frame_active,    // inside a frame or holding a received one
  output logic        orphan,
  output logic        early_sof
);

  localparam logic [15:0] LAST_BEAT = 16'd38399;

  logic        in_frame;
  logic        hold;
  logic [15:0] beat_count;
  logic        pop;
  logic        last_beat;

  // ACCEPT
  assign fifo_ready = enable & ~hold & decim_ready;
  assign pop = fifo_valid & fifo_ready;

  assign beat_valid = pop & (fifo_sof | in_frame);
  assign beat_first = fifo_sof;
  assign beat_data = fifo_data;
  assign last_beat = beat_valid & ~fifo_sof & (beat_count == LAST_BEAT);

  // FRAME STATE
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_frame <= 1'b0;
      hold <= 1'b0;
      beat_count <= '0;
    end else begin
      if (beat_valid) begin
        beat_count <= fifo_sof ? 16'd1 : beat_count + 16'd1;
      end
      if (last_beat) begin
        in_frame <= 1'b0;
        hold <= 1'b1;
      end else if (beat_valid) begin
        in_frame <= 1'b1;
      end
      if (release_planes) begin
        hold <= 1'b0;
      end
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      orphan <= 1'b0;
      early_sof <= 1'b0;
    end else begin
      orphan <= pop & ~fifo_sof & ~in_frame;
      early_sof <= pop & fifo_sof & in_frame;
    end
  end

  assign frame_active = in_frame | hold;

endmodule
