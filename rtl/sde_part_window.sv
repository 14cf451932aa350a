// Operand window: three sample chains and the two mirrored operand registers.
module sde_part_window import sde_pkg::*; #(
  parameter int LANES = sde_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          row_shift,       // R word into all three chains
  input  logic [3*FIELD_W-1:0]          row_data,
  input  logic [1:0]                    column_load,     // T word into staging register k
  input  logic [3*FIELD_W-1:0]          column_data,
  input  logic [1:0]                    column_shift,    // one row from staging into chain k
  input  logic                          operand_enable,  // decoded one cycle ahead
  input  logic                          operand_load,
  input  logic [1:0]                    operand_sel,
  output logic [LANES-1:0][FIELD_W-1:0] left,
  output logic [LANES-1:0][FIELD_W-1:0] right
);

  localparam int WINDOW = LANES + 2 * HALF;
  localparam int SPAN = LANES + HALF;
  localparam int SLICE = 4;
  localparam int SLICES = (SPAN + SLICE - 1) / SLICE;

  // COLUMN STAGING
  // A T word holds three rows. It waits here and leaves one row per shift,
  // lowest row first.
  logic [1:0][2:0][FIELD_W-1:0] staging;

  for (genvar k = 0; k < 2; k++) begin : g_staging
    logic staging_clk;

    sde_clock_gate u_gate (
      .clk     (clk),
      .enable  (column_load[k] | column_shift[k]),
      .scan_en (scan_en),
      .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (column_load[k]) begin
        staging[k] <= column_data;
      end else begin
        staging[k][0] <= staging[k][1];
        staging[k][1] <= staging[k][2];
      end
    end
  end

  // CHAINS
  logic [2:0][WINDOW-1:0][FIELD_W-1:0] chain;
  logic [2:0][FIELD_W-1:0]             chain_in;
  logic [2:0]                          chain_shift;

  assign chain_in[0] = row_shift ? row_data[0 +: FIELD_W] : staging[0][0];
  assign chain_in[1] = row_shift ? row_data[FIELD_W +: FIELD_W] : staging[1][0];
  assign chain_in[2] = row_data[2*FIELD_W +: FIELD_W];
  assign chain_shift = {row_shift, column_shift | {2{row_shift}}};

  for (genvar f = 0; f < 3; f++) begin : g_chain
    for (genvar j = 0; j < WINDOW; j++) begin : g_entry
      logic entry_clk;

      sde_clock_gate u_gate (
        .clk     (clk),
        .enable  (chain_shift[f]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      if (j == WINDOW - 1) begin : g_top
        always_ff @(posedge entry_clk) begin
          chain[f][j] <= chain_in[f];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clk) begin
          chain[f][j] <= chain[f][j+1];
        end
      end
    end
  end

  // OPERAND CONTROL COPIES
  // One copy per slice of operand entries, kept so that synthesis does not
  // merge them back into a single register driving every entry.
  logic [SLICES-1:0]      slice_enable;
  logic [SLICES-1:0]      slice_load;
  logic [SLICES-1:0][1:0] slice_sel;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_enable[s] <= 1'b0;
      end else begin
        slice_enable[s] <= operand_enable;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_load[s] <= operand_load;
      slice_sel[s] <= operand_sel;
    end
  end

  // MIRRORED OPERANDS
  // Left entry m starts as window entry m and moves up one entry per tap.
  // Right entry m starts as window entry m + 15 and moves down. Lane l reads
  // left entry l + 15 and right entry l, so at tap i it sees the window
  // entries l + 15 - i and l + 15 + i.
  logic [SPAN-1:0][FIELD_W-1:0] left_reg;
  logic [SPAN-1:0][FIELD_W-1:0] right_reg;

  for (genvar m = 0; m < SPAN; m++) begin : g_operand
    localparam int S = m / SLICE;
    logic                 operand_clk;
    logic [FIELD_W-1:0]   left_source;
    logic [FIELD_W-1:0]   right_source;
    logic [FIELD_W-1:0]   left_next;
    logic [FIELD_W-1:0]   right_next;

    always_comb begin
      case (slice_sel[S])
        2'd0: begin
          left_source = chain[0][m];
          right_source = chain[0][m+HALF];
        end
        2'd1: begin
          left_source = chain[1][m];
          right_source = chain[1][m+HALF];
        end
        default: begin
          left_source = chain[2][m];
          right_source = chain[2][m+HALF];
        end
      endcase
    end

    if (m == 0) begin : g_bottom
      assign left_next = '0;
    end else begin : g_left_shift
      assign left_next = left_reg[m-1];
    end

    if (m == SPAN - 1) begin : g_top
      assign right_next = '0;
    end else begin : g_right_shift
      assign right_next = right_reg[m+1];
    end

    sde_clock_gate u_gate (
      .clk     (clk),
      .enable  (slice_enable[S]),
      .scan_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      left_reg[m] <= slice_load[S] ? left_source : left_next;
      right_reg[m] <= slice_load[S] ? right_source : right_next;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign left[l] = left_reg[l+HALF];
    assign right[l] = right_reg[l];
  end

endmodule
