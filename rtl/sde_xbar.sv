// Crossbar between the four partitions and the eight shared T banks.
module sde_xbar import sde_pkg::*; (
  input  logic                          clk_core,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [PARTS-1:0]              req_valid,
  input  logic [PARTS-1:0]              req_write,
  input  logic [PARTS-1:0][BANK_W-1:0]  req_bank,
  input  logic [PARTS-1:0][BANK_AW-1:0] req_addr,
  input  logic [PARTS-1:0][WORD_W-1:0]  req_wdata,
  output logic [PARTS-1:0][WORD_W-1:0]  rdata,
  output logic [PARTS-1:0]              rvalid,
  output logic                          collision
);

  // Two request wire stages, the bank register, the SRAM, the return mux
  // register and two return wire stages make exactly XB_LATENCY cycles from
  // the partition's request port to its return port.
  localparam int REQUEST_STAGES = 2;
  localparam int RETURN_STAGES = 2;

  // Bits 127:126 of a word are always zero, so the stages carry three fields.
  localparam int DATA_W = 3 * FIELD_W;

  // REQUEST WIRE STAGES
  logic [REQUEST_STAGES:1][PARTS-1:0]              stage_valid;
  logic [REQUEST_STAGES:1][PARTS-1:0]              stage_write;
  logic [REQUEST_STAGES:1][PARTS-1:0][BANK_W-1:0]  stage_bank;
  logic [REQUEST_STAGES:1][PARTS-1:0][BANK_AW-1:0] stage_addr;
  logic [REQUEST_STAGES:1][PARTS-1:0][DATA_W-1:0]  stage_wdata;

  logic [PARTS-1:0]             last_valid;  // entering the last stage
  logic [PARTS-1:0][BANK_W-1:0] last_bank;

  for (genvar s = 1; s <= REQUEST_STAGES; s++) begin : g_request_stage
    logic [PARTS-1:0]              prior_valid;
    logic [PARTS-1:0]              prior_write;
    logic [PARTS-1:0][BANK_W-1:0]  prior_bank;
    logic [PARTS-1:0][BANK_AW-1:0] prior_addr;
    logic [PARTS-1:0][DATA_W-1:0]  prior_wdata;

    if (s == 1) begin : g_port
      assign prior_valid = req_valid;
      assign prior_write = req_write;
      assign prior_bank = req_bank;
      assign prior_addr = req_addr;

      for (genvar p = 0; p < PARTS; p++) begin : g_data
        assign prior_wdata[p] = req_wdata[p][DATA_W-1:0];
      end
    end else begin : g_wire
      assign prior_valid = stage_valid[s-1];
      assign prior_write = stage_write[s-1];
      assign prior_bank = stage_bank[s-1];
      assign prior_addr = stage_addr[s-1];
      assign prior_wdata = stage_wdata[s-1];
    end

    if (s == REQUEST_STAGES) begin : g_last
      assign last_valid = prior_valid;
      assign last_bank = prior_bank;
    end

    always_ff @(posedge clk_core) begin
      if (rst) begin
        stage_valid[s] <= '0;
      end else begin
        stage_valid[s] <= prior_valid;
      end
    end

    for (genvar p = 0; p < PARTS; p++) begin : g_part
      logic request_clk;
      logic wdata_clk;

      sde_clock_gate u_request_gate (
        .clk     (clk_core),
        .enable  (prior_valid[p]),
        .scan_en (scan_en),
        .gclk    (request_clk)
      );

      sde_clock_gate u_wdata_gate (
        .clk     (clk_core),
        .enable  (prior_valid[p] & prior_write[p]),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
      );

      always_ff @(posedge request_clk) begin
        stage_write[s][p] <= prior_write[p];
        stage_bank[s][p] <= prior_bank[p];
        stage_addr[s][p] <= prior_addr[p];
      end

      always_ff @(posedge wdata_clk) begin
        stage_wdata[s][p] <= prior_wdata[p];
      end
    end
  end

  // BANK SELECT
  // The lowest-numbered partition wins a bank. The schedule never lets two
  // partitions meet on one bank, so a collision is only reported.
  logic [PARTS-1:0][BANKS-1:0] wants;
  logic [PARTS-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0]            clash;

  for (genvar p = 0; p < PARTS; p++) begin : g_wants
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign wants[p][b] = stage_valid[REQUEST_STAGES][p] && (stage_bank[REQUEST_STAGES][p] == BANK_W'(b));
    end
  end

  assign grant[0] = wants[0];
  assign grant[1] = wants[1] & ~wants[0];
  assign grant[2] = wants[2] & ~wants[1] & ~wants[0];
  assign grant[3] = wants[3] & ~wants[2] & ~wants[1] & ~wants[0];
  assign clash = (wants[0] & (wants[1] | wants[2] | wants[3])) | (wants[1] & (wants[2] | wants[3])) | (wants[2] & wants[3]);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      collision <= 1'b0;
    end else begin
      collision <= |clash;
    end
  end

  // GRANT COPIES
  // The bank muxes take their select from registered copies of the grant,
  // decided one cycle early from the requests entering the last stage. Each
  // 42-bit field and the control bits (ce, we, addr) have their own copy, so
  // that no select flop drives more than 42 mux bits. Synthesis merges
  // registers with equal inputs, so the copies carry keep.
  localparam int CONTROL = 3;

  logic [PARTS-1:0][BANKS-1:0]            next_wants;
  logic [PARTS-1:0][BANKS-1:0]            next_grant;
  logic [CONTROL:0][PARTS-1:0][BANKS-1:0] copy_grant;

  for (genvar p = 0; p < PARTS; p++) begin : g_next_wants
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign next_wants[p][b] = last_valid[p] && (last_bank[p] == BANK_W'(b));
    end
  end

  assign next_grant[0] = next_wants[0];
  assign next_grant[1] = next_wants[1] & ~next_wants[0];
  assign next_grant[2] = next_wants[2] & ~next_wants[1] & ~next_wants[0];
  assign next_grant[3] = next_wants[3] & ~next_wants[2] & ~next_wants[1] & ~next_wants[0];

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (rst) begin
      copy_grant <= '0;
    end else begin
      for (int c = 0; c <= CONTROL; c++) begin
        copy_grant[c] <= next_grant;
      end
    end
  end

  // BANK REGISTERS
  logic [BANKS-1:0]              bank_valid;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][BANK_AW-1:0] bank_addr;
  logic [BANKS-1:0][DATA_W-1:0]  bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0]  bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                          bank_clk;
    logic                          hit;
    logic [PARTS-1:0]              write_term;
    logic [PARTS-1:0][BANK_AW-1:0] addr_term;
    logic [PARTS-1:0][DATA_W-1:0]  wdata_term;

    // 4:1 request mux, one-hot select
    for (genvar p = 0; p < PARTS; p++) begin : g_term
      assign write_term[p] = copy_grant[CONTROL][p][b] & stage_write[REQUEST_STAGES][p];
      assign addr_term[p] = {BANK_AW{copy_grant[CONTROL][p][b]}} & stage_addr[REQUEST_STAGES][p];

      for (genvar f = 0; f < 3; f++) begin : g_field
        assign wdata_term[p][f*FIELD_W +: FIELD_W] = {FIELD_W{copy_grant[f][p][b]}} & stage_wdata[REQUEST_STAGES][p][f*FIELD_W +: FIELD_W];
      end
    end

    assign hit = copy_grant[CONTROL][0][b] | copy_grant[CONTROL][1][b] | copy_grant[CONTROL][2][b] | copy_grant[CONTROL][3][b];

    always_ff @(posedge clk_core) begin
      if (rst) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= hit;
      end
    end

    sde_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (hit),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_write[b] <= |write_term;
      bank_addr[b] <= addr_term[0] | addr_term[1] | addr_term[2] | addr_term[3];
      bank_wdata[b] <= wdata_term[0] | wdata_term[1] | wdata_term[2] | wdata_term[3];
    end
  end

  // BANKS
  sde_sram_256x128 u_bank0 (
    .clk   (clk_core),
    .ce    (bank_valid[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata ({2'b00, bank_wdata[0]}),
    .rdata (bank_rdata[0])
  );

  sde_sram_256x128 u_bank1 (
    .clk   (clk_core),
    .ce    (bank_valid[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata ({2'b00, bank_wdata[1]}),
    .rdata (bank_rdata[1])
  );

  sde_sram_256x128 u_bank2 (
    .clk   (clk_core),
    .ce    (bank_valid[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata ({2'b00, bank_wdata[2]}),
    .rdata (bank_rdata[2])
  );

  sde_sram_256x128 u_bank3 (
    .clk   (clk_core),
    .ce    (bank_valid[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata ({2'b00, bank_wdata[3]}),
    .rdata (bank_rdata[3])
  );

  sde_sram_256x128 u_bank4 (
    .clk   (clk_core),
    .ce    (bank_valid[4]),
    .we    (bank_write[4]),
    .addr  (bank_addr[4]),
    .wdata ({2'b00, bank_wdata[4]}),
    .rdata (bank_rdata[4])
  );

  sde_sram_256x128 u_bank5 (
    .clk   (clk_core),
    .ce    (bank_valid[5]),
    .we    (bank_write[5]),
    .addr  (bank_addr[5]),
    .wdata ({2'b00, bank_wdata[5]}),
    .rdata (bank_rdata[5])
  );

  sde_sram_256x128 u_bank6 (
    .clk   (clk_core),
    .ce    (bank_valid[6]),
    .we    (bank_write[6]),
    .addr  (bank_addr[6]),
    .wdata ({2'b00, bank_wdata[6]}),
    .rdata (bank_rdata[6])
  );

  sde_sram_256x128 u_bank7 (
    .clk   (clk_core),
    .ce    (bank_valid[7]),
    .we    (bank_write[7]),
    .addr  (bank_addr[7]),
    .wdata ({2'b00, bank_wdata[7]}),
    .rdata (bank_rdata[7])
  );

  // RETURN TRACKING
  // A read that lost its bank returns with rvalid low.
  logic [PARTS-1:0]             read_issued;
  logic [PARTS-1:0][BANK_W-1:0] read_bank;
  logic [PARTS-1:0]             read_ready;

  // One copy of the return select for each 14 bits of the mux. With one
  // copy a field, each select bit still reached about 100 mux inputs through
  // two buffers, and the routed top missed setup there by 114 ps. The keep
  // sits on the registers, since one on the wire alone lets synthesis merge
  // them.
  localparam int SELECT_W = 14;
  localparam int SELECT_COPIES = DATA_W / SELECT_W;

  logic [PARTS-1:0][SELECT_COPIES-1:0][BANK_W-1:0] field_bank;

  logic [PARTS-1:0]             read_grant;

  for (genvar p = 0; p < PARTS; p++) begin : g_read
    assign read_grant[p] = |grant[p];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_issued <= '0;
      read_ready <= '0;
    end else begin
      read_issued <= read_grant & ~stage_write[REQUEST_STAGES];
      read_ready <= read_issued;
    end
  end

  always_ff @(posedge clk_core) begin
    read_bank <= stage_bank[REQUEST_STAGES];
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        field_bank[p][c] <= read_bank[p];
      end
    end
  end

  // RETURN MUX AND WIRE STAGES
  logic [RETURN_STAGES:0][PARTS-1:0]             return_valid;
  logic [RETURN_STAGES:0][PARTS-1:0][DATA_W-1:0] return_data;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-1:0], read_ready};
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_return
    logic select_clk;

    sde_clock_gate u_select_gate (
      .clk     (clk_core),
      .enable  (read_ready[p]),
      .scan_en (scan_en),
      .gclk    (select_clk)
    );

    always_ff @(posedge select_clk) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        return_data[0][p][c*SELECT_W +: SELECT_W] <= bank_rdata[field_bank[p][c]][c*SELECT_W +: SELECT_W];
      end
    end

    for (genvar s = 1; s <= RETURN_STAGES; s++) begin : g_stage
      logic stage_clk;

      sde_clock_gate u_stage_gate (
        .clk     (clk_core),
        .enable  (return_valid[s-1][p]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        return_data[s][p] <= return_data[s-1][p];
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_rdata
    assign rdata[p] = {2'b00, return_data[RETURN_STAGES][p]};
  end
  assign rvalid = return_valid[RETURN_STAGES];

endmodule
