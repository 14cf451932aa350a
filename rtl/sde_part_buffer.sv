// Result buffers: row-stage T words and column-stage S words.
module sde_part_buffer import sde_pkg::*; #(
  parameter int LANES = sde_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              result_valid,
  input  logic [LANES-1:0][FIELD_W-1:0] result,
  input  logic                          capture_column,  // with result_valid
  input  logic [1:0]                    capture_dest,    // row field f, or column block b
  input  logic                          t_shift,         // T word 0 leaves, the rest move down
  output logic [3*FIELD_W-1:0]          t_word,
  input  logic                          s_load,
  input  logic [1:0]                    s_group,
  output logic [3*FIELD_W-1:0]          s_word          // S word of s_group, one cycle later
);

  // ROW BUFFER
  // Word l field f holds T of row f at column c0 + l. The three fields of a
  // word fill at three block ends, then the words leave in order.
  logic [LANES-1:0][2:0][FIELD_W-1:0] row_word;

  for (genvar l = 0; l < LANES; l++) begin : g_row_word
    for (genvar f = 0; f < 3; f++) begin : g_field
      logic capture;
      logic field_clk;

      assign capture = result_valid[l] & ~capture_column & (capture_dest == 2'(f));

      sde_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture | t_shift),
        .scan_en (scan_en),
        .gclk    (field_clk)
      );

      // The top word takes whatever is on its lane while shifting. It is
      // overwritten by the next three captures before it is sent.
      if (l == LANES - 1) begin : g_last
        always_ff @(posedge field_clk) begin
          row_word[l][f] <= result[l];
        end
      end else begin : g_inner
        always_ff @(posedge field_clk) begin
          row_word[l][f] <= t_shift ? row_word[l+1][f] : result[l];
        end
      end
    end
  end

  assign t_word = row_word[0];

  // COLUMN BUFFER
  // Entry r holds S of local row r, written by lane r mod LANES in block
  // r / LANES. Lanes past row 11 have no entry.
  logic [PART_ROWS-1:0][FIELD_W-1:0] column_entry;

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_column_entry
    localparam int LANE = r % LANES;
    localparam int BLOCK = r / LANES;
    logic capture;
    logic entry_clk;

    assign capture = result_valid[LANE] & capture_column & (capture_dest == 2'(BLOCK));

    sde_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      column_entry[r] <= result[LANE];
    end
  end

  // S WORD
  logic s_clk;

  sde_clock_gate u_s_gate (
    .clk     (clk),
    .enable  (s_load),
    .scan_en (scan_en),
    .gclk    (s_clk)
  );

  always_ff @(posedge s_clk) begin
    case (s_group)
      2'd0: s_word <= {column_entry[2], column_entry[1], column_entry[0]};
      2'd1: s_word <= {column_entry[5], column_entry[4], column_entry[3]};
      2'd2: s_word <= {column_entry[8], column_entry[7], column_entry[6]};
      default: s_word <= {column_entry[11], column_entry[10], column_entry[9]};
    endcase
  end

endmodule
