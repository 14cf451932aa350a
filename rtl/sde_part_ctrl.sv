// Partition controller: command decode and the delays behind each command.
module sde_part_ctrl import sde_pkg::*; #(
  parameter int LANES = sde_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            part_id,
  input  logic                  cmd_valid,        // port register
  input  cmd_t                  cmd,              // port register
  // window
  output logic                  operand_enable,   // one cycle ahead
  output logic                  operand_load,
  output logic [1:0]            operand_sel,
  output logic                  row_shift,
  output logic                  row_valid,
  output logic [1:0]            column_load,
  output logic [1:0]            column_shift,
  // lanes
  output logic [LANES-1:0]      tap_valid,
  output logic                  centre,
  output logic                  first,
  output logic                  last,
  // result buffers
  output logic                  capture_column,
  output logic [1:0]            capture_dest,
  output logic                  t_shift,
  output logic                  s_load,
  output logic [1:0]            s_group,
  // plane memories
  output logic                  r_read,
  output logic [PLANE_AW-1:0]   plane_addr,
  output logic                  s_write,
  output logic [PLANE_AW-1:0]   s_addr,
  output logic                  r_write,
  output logic [PLANE_AW-1:0]   r_addr,
  // bank request, registered at the port by the partition
  output logic                  req_valid,
  output logic                  req_write,
  output logic [BANK_W-1:0]     req_bank,
  output logic [BANK_AW-1:0]    req_addr
);

  localparam int RETURN_DELAY = XB_LATENCY + 2;
  localparam int CAPTURE_DELAY = 5;

  // OPERAND CONTROL
  assign operand_enable = cmd_valid & cmd.mac;
  assign operand_load = cmd.tap == 4'd0;
  assign operand_sel = cmd.sel;

  // LOCAL COMMAND
  logic                 mac;
  logic [MAX_LANES-1:0] mask;
  logic                 rfill;
  logic                 twrite;
  logic                 creq;
  logic                 swb;
  logic                 column;
  logic [1:0]           dest;
  logic [3:0]           group;
  logic                 k;
  logic [5:0]           col;
  logic                 valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac <= 1'b0;
      rfill <= 1'b0;
      twrite <= 1'b0;
      creq <= 1'b0;
      swb <= 1'b0;
      column_shift <= '0;
    end else begin
      mac <= cmd_valid & cmd.mac;
      rfill <= cmd_valid & (cmd.aux == AUX_RFILL);
      twrite <= cmd_valid & (cmd.aux == AUX_TWRITE);
      creq <= cmd_valid & (cmd.aux == AUX_CREQ);
      swb <= cmd_valid & (cmd.aux == AUX_SWB);
      column_shift <= cmd_valid ? cmd.shift : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    mask <= cmd.mask;
    centre <= cmd.tap == 4'd0;
    first <= cmd.first;
    last <= cmd.last;
    column <= cmd.column;
    dest <= cmd.dest;
    group <= cmd.group;
    k <= cmd.k;
    col <= cmd.col;
    valid <= cmd.valid;
  end

  assign tap_valid = {LANES{mac}} & mask[LANES-1:0];

  // RESULT CAPTURE
  logic [CAPTURE_DELAY-1:0]      column_line;
  logic [CAPTURE_DELAY-1:0][1:0] dest_line;

  always_ff @(posedge clk) begin
    column_line <= {column_line[CAPTURE_DELAY-2:0], column};
    dest_line <= {dest_line[CAPTURE_DELAY-2:0], dest};
  end

  assign capture_column = column_line[CAPTURE_DELAY-1];
  assign capture_dest = dest_line[CAPTURE_DELAY-1];

  // R WINDOW FILL
  assign r_read = rfill;
  assign plane_addr = {group[1:0], col};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_shift <= 1'b0;
    end else begin
      row_shift <= rfill;
    end
  end

  always_ff @(posedge clk) begin
    row_valid <= valid;
  end

  // BANK REQUESTS
  // Column window group q is global group 4p + q - 5. Groups outside the
  // plane are not requested, and their rows enter the window as zero.
  logic signed [6:0] global_group;
  logic              in_plane;

  assign global_group = 7'($signed({1'b0, part_id, 2'b00})) + 7'($signed({1'b0, group})) - 7'sd5;
  assign in_plane = (global_group >= 0) && (global_group <= 15);

  always_comb begin
    req_valid = (twrite & valid) | (creq & valid & in_plane);
    req_write = twrite;
    if (twrite) begin
      req_bank = {part_id, group[1]};
      req_addr = {k, group[0], col};
    end else begin
      req_bank = global_group[3:1];
      req_addr = {k, global_group[0], col};
    end
  end

  assign t_shift = twrite;

  // RETURN TO STAGING
  logic [RETURN_DELAY-1:0] return_line;
  logic [RETURN_DELAY-1:0] return_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_line <= '0;
    end else begin
      return_line <= {return_line[RETURN_DELAY-2:0], creq};
    end
  end

  always_ff @(posedge clk) begin
    return_k <= {return_k[RETURN_DELAY-2:0], k};
  end

  assign column_load[0] = return_line[RETURN_DELAY-1] & ~return_k[RETURN_DELAY-1];
  assign column_load[1] = return_line[RETURN_DELAY-1] & return_k[RETURN_DELAY-1];

  // S AND R WRITE-BACK
  assign s_load = swb;
  assign s_group = group[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      s_write <= 1'b0;
      r_write <= 1'b0;
    end else begin
      s_write <= swb;
      r_write <= s_write;
    end
  end

  always_ff @(posedge clk) begin
    s_addr <= plane_addr;
    r_addr <= s_addr;
  end

endmodule
