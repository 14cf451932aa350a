// Command broadcast stages from the sequencer to the four partitions.
module sde_cmd_pipe import sde_pkg::*; (
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic [CMD_W-1:0]             in_word,
  input  logic [COEF_W-1:0]            in_coef,
  output logic [PARTS-1:0]             out_valid,
  output logic [PARTS-1:0][CMD_W-1:0]  out_word,
  output logic [PARTS-1:0][COEF_W-1:0] out_coef
);

  localparam int SHARED = CMD_PIPE_DEPTH - 1;

  // SHARED STAGES
  logic               tail_valid;
  logic [CMD_W-1:0]   tail_word;
  logic [COEF_W-1:0]  tail_coef;

  if (SHARED == 0) begin : g_direct
    assign tail_valid = in_valid;
    assign tail_word = in_word;
    assign tail_coef = in_coef;
  end else begin : g_shared
    logic [SHARED-1:0]             shared_valid;
    logic [SHARED-1:0][CMD_W-1:0]  shared_word;
    logic [SHARED-1:0][COEF_W-1:0] shared_coef;

    always_ff @(posedge clk_core) begin
      if (rst) begin
        shared_valid <= '0;
      end else begin
        shared_valid <= {shared_valid, in_valid};
      end
    end

    always_ff @(posedge clk_core) begin
      shared_word <= {shared_word, in_word};
      shared_coef <= {shared_coef, in_coef};
    end

    assign tail_valid = shared_valid[SHARED-1];
    assign tail_word = shared_word[SHARED-1];
    assign tail_coef = shared_coef[SHARED-1];
  end

  // PARTITION COPIES
  // The last stage is one register per partition, placed near it. Kept so
  // that synthesis does not merge the four copies into one.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (rst) begin
        out_valid[p] <= 1'b0;
      end else begin
        out_valid[p] <= tail_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      out_word[p] <= tail_word;
      out_coef[p] <= tail_coef;
    end
  end

endmodule
