// Oneonta-SDE top: stream and register ports, decimator, pass engine and readout.
module sde import sde_pkg::*; (
  input  logic        clk_core,
  input  logic        clk_stream,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_stream_n,
  input  logic        rst_reg_n,
  // frame input
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [63:0] in_data,
  output logic        in_ready,
  // scatter output
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eof,
  output logic [63:0] out_data,
  input  logic        out_ready,
  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        done,
  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // CLOCKS
  logic clk_stream_int;
  logic clk_reg_int;

  sde_clock_mux u_stream_clock_mux (
    .clk_func  (clk_stream),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_stream_int)
  );

  sde_clock_mux u_reg_clock_mux (
    .clk_func  (clk_reg),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_reg_int)
  );

  // RESETS IN THE CORE DOMAIN
  logic       core_rst;            // rst_core_n, synchronized
  logic       stream_abort;        // rst_stream_n, synchronized
  logic       reg_rst_core;        // rst_reg_n, synchronized
  logic [6:0] core_rst_history;
  logic       core_clear_next;
  logic       core_clear;          // clears all core state
  logic       core_flush;          // core_clear or frame abort

  sde_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  sde_reset_sync u_stream_abort_sync (
    .clk       (clk_core),
    .arst_n    (rst_stream_n),
    .test_mode (test_mode),
    .rst       (stream_abort)
  );

  sde_reset_sync u_reg_rst_core_sync (
    .clk       (clk_core),
    .arst_n    (rst_reg_n),
    .test_mode (test_mode),
    .rst       (reg_rst_core)
  );

  // Core state is cleared only after core_rst has been high for eight cycles,
  // so the stream side has closed in_ready and out_valid before any FIFO
  // pointer moves.
  assign core_clear_next = core_rst & (&core_rst_history);

  always_ff @(posedge clk_core) begin
    core_rst_history <= {core_rst_history[5:0], core_rst};
    core_clear <= core_clear_next;
    core_flush <= core_clear_next | stream_abort;
  end

  // RESETS IN THE STREAM DOMAIN
  logic stream_rst;
  logic core_rst_stream;
  logic core_rst_stream_d1;
  logic core_rst_stream_d2;
  logic core_rst_seen;             // held two cycles longer on release
  logic stream_flush;
  logic done_rst_stream;

  sde_reset_sync u_stream_rst_sync (
    .clk       (clk_stream_int),
    .arst_n    (rst_stream_n),
    .test_mode (test_mode),
    .rst       (stream_rst)
  );

  sde_reset_sync u_core_rst_stream_sync (
    .clk       (clk_stream_int),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_stream)
  );

  sde_reset_sync u_reg_rst_stream_sync (
    .clk       (clk_stream_int),
    .arst_n    (rst_reg_n),
    .test_mode (test_mode),
    .rst       (done_rst_stream)
  );

  always_ff @(posedge clk_stream_int) begin
    core_rst_stream_d1 <= core_rst_stream;
    core_rst_stream_d2 <= core_rst_stream_d1;
  end

  assign core_rst_seen = core_rst_stream | core_rst_stream_d1 | core_rst_stream_d2;
  assign stream_flush = stream_rst | core_rst_seen;

  // RESETS IN THE REGISTER DOMAIN
  logic reg_rst;

  sde_reset_sync u_reg_rst_sync (
    .clk       (clk_reg_int),
    .arst_n    (rst_reg_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // INPUT FIFO
  logic        stream_ready;
  logic        in_fifo_valid;
  logic        in_fifo_ready;
  logic [64:0] in_fifo_data;

  sde_async_fifo #(.WIDTH(65)) u_in_fifo (
    .wr_clk   (clk_stream_int),
    .wr_flush (stream_flush),
    .wr_stop  (1'b0),
    .wr_valid (in_valid),
    .wr_ready (stream_ready),
    .wr_data  ({in_sof, in_data}),
    .wr_level (),
    .rd_clk   (clk_core),
    .rd_flush (core_flush),
    .rd_stop  (core_rst | stream_abort),
    .rd_valid (in_fifo_valid),
    .rd_ready (in_fifo_ready),
    .rd_data  (in_fifo_data)
  );

  // FRAME PARSER
  logic        enable;
  logic        passes_done;
  logic        decim_ready;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        input_active;
  logic        orphan;
  logic        early_sof;

  sde_input u_input (
    .clk_core       (clk_core),
    .rst            (core_flush),
    .enable         (enable),
    .release_planes (passes_done),
    .fifo_valid     (in_fifo_valid),
    .fifo_sof       (in_fifo_data[64]),
    .fifo_data      (in_fifo_data[63:0]),
    .fifo_ready     (in_fifo_ready),
    .decim_ready    (decim_ready),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .frame_active   (input_active),
    .orphan         (orphan),
    .early_sof      (early_sof)
  );

  // DECIMATOR
  logic                ld_valid;
  logic [1:0]          ld_part;
  logic [PLANE_AW-1:0] ld_addr;
  logic [1:0]          ld_lane;
  logic [FIELD_W-1:0]  ld_sample;
  logic                ld_last;

  sde_decimator u_decim (
    .clk_core   (clk_core),
    .rst        (core_flush),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .ready      (decim_ready),
    .ld_valid   (ld_valid),
    .ld_part    (ld_part),
    .ld_addr    (ld_addr),
    .ld_lane    (ld_lane),
    .ld_sample  (ld_sample),
    .ld_last    (ld_last)
  );

  // REGISTER PORT
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [15:0] hold_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  sde_regs u_regs (
    .clk_reg    (clk_reg_int),
    .rst        (reg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (port_ack),
    .reg_rdata  (port_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  // REGISTER FILE
  logic                 start;
  logic                 busy;
  logic                 collision;
  logic [15:0]          frame_count;
  logic [31:0]          cycles;
  logic [2:0]           passes;
  logic [64*COEF_W-1:0] coef;

  sde_regfile u_regfile (
    .clk_core    (clk_core),
    .rst         (core_clear),
    .core_rst    (core_rst),
    .reg_rst     (reg_rst_core),
    .scan_en     (scan_en),
    .req_level   (req_level),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_level   (ack_level),
    .rdata       (core_rdata),
    .start       (start),
    .busy        (busy),
    .early_sof   (early_sof),
    .orphan      (orphan),
    .collision   (collision),
    .frame_count (frame_count),
    .cycles      (cycles),
    .enable      (enable),
    .passes      (passes),
    .coef        (coef)
  );

  // FRAME CONTROL
  logic finish;
  logic read_done;
  logic frame_done;
  logic output_busy;

  sde_frame_ctrl u_frame_ctrl (
    .clk_core     (clk_core),
    .rst          (core_flush),
    .clear        (core_clear),
    .input_active (input_active),
    .ld_last      (ld_last),
    .finish       (finish),
    .read_done    (read_done),
    .frame_done   (frame_done),
    .output_busy  (output_busy),
    .start        (start),
    .passes_done  (passes_done),
    .busy         (busy),
    .frame_count  (frame_count),
    .cycles       (cycles)
  );

  // SEQUENCER AND COMMAND BROADCAST
  logic                             seq_cmd_valid;
  logic [CMD_W-1:0]                 seq_cmd_word;
  logic [COEF_W-1:0]                seq_cmd_coef;
  logic [PARTS-1:0]                 cmd_valid;
  logic [PARTS-1:0][CMD_W-1:0]      cmd_word;
  logic [PARTS-1:0][COEF_W-1:0]     cmd_coef;

  sde_seq u_seq (
    .clk_core  (clk_core),
    .rst       (core_flush),
    .start     (start),
    .passes    (passes),
    .coef      (coef),
    .busy      (),
    .finish    (finish),
    .cmd_valid (seq_cmd_valid),
    .cmd_word  (seq_cmd_word),
    .cmd_coef  (seq_cmd_coef)
  );

  sde_cmd_pipe u_cmd_pipe (
    .clk_core  (clk_core),
    .rst       (core_flush),
    .in_valid  (seq_cmd_valid),
    .in_word   (seq_cmd_word),
    .in_coef   (seq_cmd_coef),
    .out_valid (cmd_valid),
    .out_word  (cmd_word),
    .out_coef  (cmd_coef)
  );

  // OUTPUT UNIT
  logic [PARTS-1:0]             rd_valid;
  logic [PLANE_AW-1:0]          rd_addr;
  logic [PARTS-1:0][WORD_W-1:0] rd_data;
  logic [PARTS-1:0]             rd_data_valid;
  logic                         out_fifo_valid;
  logic [65:0]                  out_fifo_data;
  logic [3:0]                   out_fifo_level;
  logic                         stream_valid;
  logic [65:0]                  out_word;

  sde_output u_output (
    .clk_core      (clk_core),
    .rst           (core_flush),
    .start         (passes_done),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .fifo_valid    (out_fifo_valid),
    .fifo_data     (out_fifo_data),
    .fifo_level    (out_fifo_level),
    .read_done     (read_done),
    .frame_done    (frame_done),
    .busy          (output_busy)
  );

  // OUTPUT FIFO
  sde_async_fifo #(.WIDTH(66)) u_out_fifo (
    .wr_clk   (clk_core),
    .wr_flush (core_flush),
    .wr_stop  (core_rst | stream_abort),
    .wr_valid (out_fifo_valid),
    .wr_ready (),
    .wr_data  (out_fifo_data),
    .wr_level (out_fifo_level),
    .rd_clk   (clk_stream_int),
    .rd_flush (stream_flush),
    .rd_stop  (1'b0),
    .rd_valid (stream_valid),
    .rd_ready (out_ready),
    .rd_data  (out_word)
  );

  // DONE PULSE
  logic frame_pulse;

  // The done handshake is cleared only while all three resets are low
  // together, as at power-up (sde_done).
  logic done_clear_stream;
  assign done_clear_stream = done_rst_stream & stream_rst & core_rst_stream;

  sde_done u_done (
    .clk_stream      (clk_stream_int),
    .full_rst_stream (done_clear_stream),
    .eof_accepted    (stream_valid & out_ready & out_word[65]),
    .clk_reg         (clk_reg_int),
    .reg_rst         (reg_rst),
    .done            (frame_pulse)
  );

  // OUTPUTS IN SHIFT
  // Functional outputs are held low while scan_en is set, so the shifting
  // chains never reach the board and every such output is constant in shift.
  assign in_ready = stream_ready & ~scan_en;
  assign out_valid = stream_valid & ~scan_en;
  assign out_data = out_word[63:0] & {64{~scan_en}};
  // The FIFO head has no reset, so the frame marks are qualified by valid.
  assign out_sof = out_word[64] & stream_valid & ~scan_en;
  assign out_eof = out_word[65] & stream_valid & ~scan_en;
  assign reg_ack = port_ack & ~scan_en;
  assign reg_rdata = port_rdata & {32{~scan_en}};
  assign done = frame_pulse & ~scan_en;

  // PARTITION PORT STAGES
  // ld_ and rd_ cross the die to each partition, so each partition gets its
  // own register stage here.
  logic [PARTS-1:0]                part_rst_n;
  logic [PARTS-1:0]                part_ld_valid;
  logic [PARTS-1:0][PLANE_AW-1:0]  part_ld_addr;
  logic [PARTS-1:0][1:0]           part_ld_lane;
  logic [PARTS-1:0][FIELD_W-1:0]   part_ld_sample;
  logic [PARTS-1:0]                part_rd_valid;
  logic [PARTS-1:0][PLANE_AW-1:0]  part_rd_addr;

  for (genvar p = 0; p < PARTS; p++) begin : g_part_port
    logic ld_here;

    assign ld_here = ld_valid & (ld_part == 2'(p));

    always_ff @(posedge clk_core) begin
      part_rst_n[p] <= ~core_flush;
    end

    always_ff @(posedge clk_core) begin
      if (core_flush) begin
        part_ld_valid[p] <= 1'b0;
        part_rd_valid[p] <= 1'b0;
      end else begin
        part_ld_valid[p] <= ld_here;
        part_rd_valid[p] <= rd_valid[p];
      end
    end

    always_ff @(posedge clk_core) begin
      if (ld_here) begin
        part_ld_addr[p] <= ld_addr;
        part_ld_lane[p] <= ld_lane;
        part_ld_sample[p] <= ld_sample;
      end
      if (rd_valid[p]) begin
        part_rd_addr[p] <= rd_addr;
      end
    end
  end

  // PARTITIONS AND CROSSBAR
  logic [PARTS-1:0]               xb_req_valid;
  logic [PARTS-1:0]               xb_req_write;
  logic [PARTS-1:0][BANK_W-1:0]   xb_req_bank;
  logic [PARTS-1:0][BANK_AW-1:0]  xb_req_addr;
  logic [PARTS-1:0][WORD_W-1:0]   xb_wdata;
  logic [PARTS-1:0][WORD_W-1:0]   xb_rdata;
  logic [PARTS-1:0]               xb_rvalid;

  sde_part u_part0 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .part_id       (2'd0),
    .cmd_valid     (cmd_valid[0]),
    .cmd_word      (cmd_word[0]),
    .cmd_coef      (cmd_coef[0]),
    .xb_req_valid  (xb_req_valid[0]),
    .xb_req_write  (xb_req_write[0]),
    .xb_req_bank   (xb_req_bank[0]),
    .xb_req_addr   (xb_req_addr[0]),
    .xb_wdata      (xb_wdata[0]),
    .xb_rdata      (xb_rdata[0]),
    .xb_rvalid     (xb_rvalid[0]),
    .ld_valid      (part_ld_valid[0]),
    .ld_addr       (part_ld_addr[0]),
    .ld_lane       (part_ld_lane[0]),
    .ld_sample     (part_ld_sample[0]),
    .rd_valid      (part_rd_valid[0]),
    .rd_addr       (part_rd_addr[0]),
    .rd_data       (rd_data[0]),
    .rd_data_valid (rd_data_valid[0])
  );

  sde_part u_part1 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .part_id       (2'd1),
    .cmd_valid     (cmd_valid[1]),
    .cmd_word      (cmd_word[1]),
    .cmd_coef      (cmd_coef[1]),
    .xb_req_valid  (xb_req_valid[1]),
    .xb_req_write  (xb_req_write[1]),
    .xb_req_bank   (xb_req_bank[1]),
    .xb_req_addr   (xb_req_addr[1]),
    .xb_wdata      (xb_wdata[1]),
    .xb_rdata      (xb_rdata[1]),
    .xb_rvalid     (xb_rvalid[1]),
    .ld_valid      (part_ld_valid[1]),
    .ld_addr       (part_ld_addr[1]),
    .ld_lane       (part_ld_lane[1]),
    .ld_sample     (part_ld_sample[1]),
    .rd_valid      (part_rd_valid[1]),
    .rd_addr       (part_rd_addr[1]),
    .rd_data       (rd_data[1]),
    .rd_data_valid (rd_data_valid[1])
  );

  sde_part u_part2 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .part_id       (2'd2),
    .cmd_valid     (cmd_valid[2]),
    .cmd_word      (cmd_word[2]),
    .cmd_coef      (cmd_coef[2]),
    .xb_req_valid  (xb_req_valid[2]),
    .xb_req_write  (xb_req_write[2]),
    .xb_req_bank   (xb_req_bank[2]),
    .xb_req_addr   (xb_req_addr[2]),
    .xb_wdata      (xb_wdata[2]),
    .xb_rdata      (xb_rdata[2]),
    .xb_rvalid     (xb_rvalid[2]),
    .ld_valid      (part_ld_valid[2]),
    .ld_addr       (part_ld_addr[2]),
    .ld_lane       (part_ld_lane[2]),
    .ld_sample     (part_ld_sample[2]),
    .rd_valid      (part_rd_valid[2]),
    .rd_addr       (part_rd_addr[2]),
    .rd_data       (rd_data[2]),
    .rd_data_valid (rd_data_valid[2])
  );

  sde_part u_part3 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .part_id       (2'd3),
    .cmd_valid     (cmd_valid[3]),
    .cmd_word      (cmd_word[3]),
    .cmd_coef      (cmd_coef[3]),
    .xb_req_valid  (xb_req_valid[3]),
    .xb_req_write  (xb_req_write[3]),
    .xb_req_bank   (xb_req_bank[3]),
    .xb_req_addr   (xb_req_addr[3]),
    .xb_wdata      (xb_wdata[3]),
    .xb_rdata      (xb_rdata[3]),
    .xb_rvalid     (xb_rvalid[3]),
    .ld_valid      (part_ld_valid[3]),
    .ld_addr       (part_ld_addr[3]),
    .ld_lane       (part_ld_lane[3]),
    .ld_sample     (part_ld_sample[3]),
    .rd_valid      (part_rd_valid[3]),
    .rd_addr       (part_rd_addr[3]),
    .rd_data       (rd_data[3]),
    .rd_data_valid (rd_data_valid[3])
  );

  sde_xbar u_xbar (
    .clk_core  (clk_core),
    .rst       (core_flush),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .req_valid (xb_req_valid),
    .req_write (xb_req_write),
    .req_bank  (xb_req_bank),
    .req_addr  (xb_req_addr),
    .req_wdata (xb_wdata),
    .rdata     (xb_rdata),
    .rvalid    (xb_rvalid),
    .collision (collision)
  );

  // The top's own chains are stitched in the flow
  assign scan_out[9:8] = 2'b00;

endmodule
