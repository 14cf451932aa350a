// Register port front end in the clk_reg domain.
module sde_regs (
  input  logic        clk_reg,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // handshake with the core end
  output logic        req_level,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [15:0] hold_wdata,     // no register field lies above bit 15
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic ack_seen;
  logic ack_q;
  logic accept;

  sde_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_reg),
    .rst (rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // REQUEST
  // A new request waits until the core has dropped its acknowledge of the last one.
  assign accept = reg_req & ~req_level & ~ack_q & ~ack_seen;

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (req_level & ack_seen) begin
        req_level <= 1'b0;
      end
      if (req_level & ack_seen) begin
        ack_q <= 1'b1;
      end else if (~reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Held fields are not reset: the core samples them only behind req_level.
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[15:0];
    end
  end

  // RESPONSE
  always_ff @(posedge clk_reg) begin
    if (req_level & ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_q & ~rst;

endmodule
