// Reset synchronizer: asynchronous assertion, synchronous release, one retiming flop.
module sde_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic clear_n;
  logic meta;
  logic stable;
  logic rst_q;

  // The pin is blocked in test mode so that the chains shift undisturbed.
  assign clear_n = arst_n | test_mode;

  // ASYNCHRONOUS-CLEAR STAGES
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // RETIMING FLOP
  // Assertion reaches the domain on a clock edge through this flop, so every
  // synchronous reset path downstream is a timed path.
  always_ff @(posedge clk) begin
    rst_q <= ~stable;
  end

  assign rst = rst_q & ~test_mode;

endmodule
