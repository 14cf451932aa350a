// Frame done toggle from clk_stream to a one-cycle pulse in clk_reg.
module sde_done (
  input  logic clk_stream,
  input  logic stream_rst,     // rst_reg_n in the clk_stream domain
  input  logic eof_accepted,
  input  logic clk_reg,
  input  logic reg_rst,
  output logic done
);

  logic toggle;
  logic toggle_seen;
  logic toggle_last;

  // STREAM END
  always_ff @(posedge clk_stream) begin
    if (stream_rst) begin
      toggle <= 1'b0;
    end else if (eof_accepted) begin
      toggle <= ~toggle;
    end
  end

  // REGISTER END
  sde_sync #(.WIDTH(1)) u_toggle_sync (
    .clk (clk_reg),
    .rst (reg_rst),
    .d   (toggle),
    .q   (toggle_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      toggle_last <= 1'b0;
      done <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      done <= toggle_seen ^ toggle_last;
    end
  end

endmodule
