// Frame done event from clk_stream to a one-cycle pulse in clk_reg, by a
// four-phase handshake. The register reset only holds the clk_reg end, so an
// event that is waiting or crossing when it falls gives its pulse once the
// register domain has left reset. Both ends are cleared only while all three
// resets are low together, as at power-up.
module sde_done (
  input  logic clk_stream,
  input  logic full_rst_stream,  // all three resets, in the clk_stream domain
  input  logic eof_accepted,
  input  logic clk_reg,
  input  logic reg_rst,
  output logic done
);

  logic req;        // clk_stream: a pulse is asked for and not yet acknowledged
  logic pending;    // clk_stream: a frame has ended while a handshake was busy
  logic ack_seen;   // ack, synchronized into clk_stream
  logic req_seen;   // req, synchronized into clk_reg
  logic ack;        // clk_reg: the pulse for req has been given

  // STREAM END
  // req rises with the transfer of a beat with out_eof when the handshake is
  // idle, and falls once the acknowledge has crossed back. A frame that ends
  // while it is busy, as during a register reset, waits in pending and gets
  // the next handshake, so at most two frames ending in one register reset
  // keep their pulses.
  always_ff @(posedge clk_stream) begin
    if (full_rst_stream) begin
      req <= 1'b0;
      pending <= 1'b0;
    end else if (!req && !ack_seen && (pending || eof_accepted)) begin
      req <= 1'b1;
      pending <= 1'b0;
    end else begin
      if (eof_accepted) begin
        pending <= 1'b1;
      end
      if (req && ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  sde_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_stream),
    .rst (full_rst_stream),
    .d   (ack),
    .q   (ack_seen)
  );

  // REGISTER END
  // The request synchronizer is never cleared, so it always shows the stream
  // end's level. ack holds its value while the register domain is in reset,
  // and done is low then, so a request that arrives during the reset gives
  // its pulse at the first edge after it, and the reset itself gives none.
  // After the power-up reset req_seen is 0, which sets done and ack to 0.
  sde_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_reg),
    .rst (1'b0),
    .d   (req),
    .q   (req_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!reg_rst) begin
      ack <= req_seen;
    end
    done <= req_seen & ~ack & ~reg_rst;
  end

endmodule
