// Partition: plane memories, operand window, MAC lanes and their controller.
module sde_part import sde_pkg::*; #(
  parameter int LANES = sde_pkg::LANES
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,
  input  logic [1:0]          part_id,
  input  logic                cmd_valid,
  input  logic [CMD_W-1:0]    cmd_word,
  input  logic [COEF_W-1:0]   cmd_coef,
  output logic                xb_req_valid,
  output logic                xb_req_write,
  output logic [BANK_W-1:0]   xb_req_bank,
  output logic [BANK_AW-1:0]  xb_req_addr,
  output logic [WORD_W-1:0]   xb_wdata,
  input  logic [WORD_W-1:0]   xb_rdata,
  input  logic                xb_rvalid,
  input  logic                ld_valid,
  input  logic [PLANE_AW-1:0] ld_addr,
  input  logic [1:0]          ld_lane,
  input  logic [FIELD_W-1:0]  ld_sample,
  input  logic                rd_valid,
  input  logic [PLANE_AW-1:0] rd_addr,
  output logic [WORD_W-1:0]   rd_data,
  output logic                rd_data_valid
);

  localparam int DATA_W = 3 * FIELD_W;

  // Chains are stitched by the scan insertion step.
  assign scan_out = 2'b00;

  // RESET
  logic rst;

  always_ff @(posedge clk_core) begin
    rst <= ~rst_core_n;
  end

  // INPUT PORT REGISTERS
  logic                cmd_valid_q;
  cmd_t                cmd_q;
  logic [COEF_W-1:0]   coef_q;
  logic                xb_rvalid_q;
  logic [WORD_W-1:0]   xb_rdata_q;
  logic                ld_valid_q;
  logic [PLANE_AW-1:0] ld_addr_q;
  logic [1:0]          ld_lane_q;
  logic [FIELD_W-1:0]  ld_sample_q;
  logic                rd_valid_q;
  logic [PLANE_AW-1:0] rd_addr_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      xb_rvalid_q <= 1'b0;
      ld_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      xb_rvalid_q <= xb_rvalid;
      ld_valid_q <= ld_valid;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_q <= cmd_t'(cmd_word);
    coef_q <= cmd_coef;
    rd_addr_q <= rd_addr;
  end

  logic rdata_clk;
  logic ld_clk;

  sde_clock_gate u_rdata_gate (
    .clk     (clk_core),
    .enable  (xb_rvalid),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xb_rdata_q <= xb_rdata;
  end

  // The load fields are held until the next load, at least three cycles,
  // which covers the whole read-modify-write.
  sde_clock_gate u_ld_gate (
    .clk     (clk_core),
    .enable  (ld_valid),
    .scan_en (scan_en),
    .gclk    (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    ld_addr_q <= ld_addr;
    ld_lane_q <= ld_lane;
    ld_sample_q <= ld_sample;
  end

  // CONTROLLER
  logic                  operand_enable;
  logic                  operand_load;
  logic [1:0]            operand_sel;
  logic                  row_shift;
  logic                  row_valid;
  logic [1:0]            column_load;
  logic [1:0]            column_shift;
  logic [LANES-1:0]      tap_valid;
  logic                  centre;
  logic                  first;
  logic                  last;
  logic                  capture_column;
  logic [1:0]            capture_dest;
  logic                  t_shift;
  logic                  s_load;
  logic [1:0]            s_group;
  logic                  r_read;
  logic [PLANE_AW-1:0]   plane_addr;
  logic                  s_write;
  logic [PLANE_AW-1:0]   s_addr;
  logic                  r_write;
  logic [PLANE_AW-1:0]   r_addr;
  logic                  req_valid;
  logic                  req_write;
  logic [BANK_W-1:0]     req_bank;
  logic [BANK_AW-1:0]    req_addr;

  sde_part_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk            (clk_core),
    .rst            (rst),
    .part_id        (part_id),
    .cmd_valid      (cmd_valid_q),
    .cmd            (cmd_q),
    .operand_enable (operand_enable),
    .operand_load   (operand_load),
    .operand_sel    (operand_sel),
    .row_shift      (row_shift),
    .row_valid      (row_valid),
    .column_load    (column_load),
    .column_shift   (column_shift),
    .tap_valid      (tap_valid),
    .centre         (centre),
    .first          (first),
    .last           (last),
    .capture_column (capture_column),
    .capture_dest   (capture_dest),
    .t_shift        (t_shift),
    .s_load         (s_load),
    .s_group        (s_group),
    .r_read         (r_read),
    .plane_addr     (plane_addr),
    .s_write        (s_write),
    .s_addr         (s_addr),
    .r_write        (r_write),
    .r_addr         (r_addr),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_bank       (req_bank),
    .req_addr       (req_addr)
  );

  // PLANE MEMORIES
  logic                m_ce;
  logic                m_we;
  logic [PLANE_AW-1:0] m_addr;
  logic [WORD_W-1:0]   m_rdata;
  logic                r_ce;
  logic                r_we;
  logic [PLANE_AW-1:0] r_mem_addr;
  logic [WORD_W-1:0]   r_wdata;
  logic [WORD_W-1:0]   r_rdata;
  logic                s_ce;
  logic [PLANE_AW-1:0] s_mem_addr;
  logic [WORD_W-1:0]   s_rdata;
  logic [DATA_W-1:0]   s_word;
  logic [DATA_W-1:0]   merge_word;
  logic [DATA_W-1:0]   r_word;
  logic                ld_merge;
  logic                ld_write;

  // M: load read-modify-write, and M reads for R = M - S
  assign m_ce = ld_valid_q | ld_write | s_load;
  assign m_we = ld_write;
  assign m_addr = (ld_valid_q | ld_write) ? ld_addr_q : plane_addr;

  // R: load writes, window reads, write-back
  assign r_ce = ld_write | r_read | r_write;
  assign r_we = ld_write | r_write;
  assign r_wdata = ld_write ? {2'b00, merge_word} : {2'b00, r_word};

  always_comb begin
    if (ld_write) begin
      r_mem_addr = ld_addr_q;
    end else if (r_write) begin
      r_mem_addr = r_addr;
    end else begin
      r_mem_addr = plane_addr;
    end
  end

  // S: write-back and readout
  assign s_ce = s_write | rd_valid_q;
  assign s_mem_addr = s_write ? s_addr : rd_addr_q;

  sde_sram_256x128 u_m_plane (
    .clk   (clk_core),
    .ce    (m_ce),
    .we    (m_we),
    .addr  (m_addr),
    .wdata ({2'b00, merge_word}),
    .rdata (m_rdata)
  );

  sde_sram_256x128 u_r_plane (
    .clk   (clk_core),
    .ce    (r_ce),
    .we    (r_we),
    .addr  (r_mem_addr),
    .wdata (r_wdata),
    .rdata (r_rdata)
  );

  sde_sram_256x128 u_s_plane (
    .clk   (clk_core),
    .ce    (s_ce),
    .we    (s_write),
    .addr  (s_mem_addr),
    .wdata ({2'b00, s_word}),
    .rdata (s_rdata)
  );

  // M LOAD
  // M and R take the same merged word, so R equals M once every field of
  // the frame has been loaded.
  logic merge_clk;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ld_merge <= 1'b0;
      ld_write <= 1'b0;
    end else begin
      ld_merge <= ld_valid_q;
      ld_write <= ld_merge;
    end
  end

  sde_clock_gate u_merge_gate (
    .clk     (clk_core),
    .enable  (ld_merge),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int f = 0; f < 3; f++) begin
      merge_word[f*FIELD_W +: FIELD_W] <= (ld_lane_q == 2'(f)) ? ld_sample_q : m_rdata[f*FIELD_W +: FIELD_W];
    end
  end

  // R = sat(M - S)
  logic r_word_clk;

  sde_clock_gate u_r_word_gate (
    .clk     (clk_core),
    .enable  (s_write),
    .scan_en (scan_en),
    .gclk    (r_word_clk)
  );

  always_ff @(posedge r_word_clk) begin
    for (int j = 0; j < 6; j++) begin
      r_word[j*SAMPLE_W +: SAMPLE_W] <= sub_sample(m_rdata[j*SAMPLE_W +: SAMPLE_W], s_word[j*SAMPLE_W +: SAMPLE_W]);
    end
  end

  // S READOUT
  logic rd_pending;
  logic rd_data_clk;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rd_pending <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      rd_pending <= rd_valid_q;
      rd_data_valid <= rd_pending;
    end
  end

  sde_clock_gate u_rd_gate (
    .clk     (clk_core),
    .enable  (rd_pending),
    .scan_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data <= s_rdata;
  end

  // WINDOW
  logic [LANES-1:0][FIELD_W-1:0] left;
  logic [LANES-1:0][FIELD_W-1:0] right;
  logic [DATA_W-1:0]             row_data;
  logic [DATA_W-1:0]             column_data;

  assign row_data = row_valid ? r_rdata[DATA_W-1:0] : '0;
  assign column_data = xb_rvalid_q ? xb_rdata_q[DATA_W-1:0] : '0;

  sde_part_window #(
    .LANES (LANES)
  ) u_window (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_shift      (row_shift),
    .row_data       (row_data),
    .column_load    (column_load),
    .column_data    (column_data),
    .column_shift   (column_shift),
    .operand_enable (operand_enable),
    .operand_load   (operand_load),
    .operand_sel    (operand_sel),
    .left           (left),
    .right          (right)
  );

  // LANES
  logic [LANES-1:0]              result_valid;
  logic [LANES-1:0][FIELD_W-1:0] result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sde_lane u_lane (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .tap_valid    (tap_valid[l]),
      .centre       (centre),
      .first        (first),
      .last         (last),
      .left         (left[l]),
      .right        (right[l]),
      .coef         (coef_q),
      .result_valid (result_valid[l]),
      .result       (result[l])
    );
  end

  // RESULT BUFFERS
  logic [DATA_W-1:0] t_word;

  sde_part_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result         (result),
    .capture_column (capture_column),
    .capture_dest   (capture_dest),
    .t_shift        (t_shift),
    .t_word         (t_word),
    .s_load         (s_load),
    .s_group        (s_group),
    .s_word         (s_word)
  );

  // OUTPUT PORT REGISTERS
  logic wdata_clk;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      xb_req_valid <= 1'b0;
    end else begin
      xb_req_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    xb_req_write <= req_write;
    xb_req_bank <= req_bank;
    xb_req_addr <= req_addr;
  end

  sde_clock_gate u_wdata_gate (
    .clk     (clk_core),
    .enable  (t_shift),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    xb_wdata <= {2'b00, t_word};
  end

endmodule
