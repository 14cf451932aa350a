// Complex-by-real multiply-accumulate lane with a symmetric pre-adder.
module sde_lane import sde_pkg::*; (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               tap_valid,   // tap command for this lane
  input  logic               centre,
  input  logic               first,
  input  logic               last,
  input  logic [FIELD_W-1:0] left,        // X[c - i], one cycle after the tap command
  input  logic [FIELD_W-1:0] right,       // X[c + i]
  input  logic [COEF_W-1:0]  coef,        // coefficient, one cycle after the tap command
  output logic               result_valid,
  output logic [FIELD_W-1:0] result
);

  localparam int PART_W = PRE_W + 8;

  // LOCAL CONTROL COPY
  // Kept apart from the other lanes' copies so that every lane drives its own
  // pipeline enables instead of sharing one high-fanout register.
  logic pre_valid;
  logic pre_centre;
  logic pre_first;
  logic pre_last;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= tap_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pre_centre <= centre;
    pre_first <= first;
    pre_last <= last;
  end

  // CONTROL PIPELINE
  logic mul_valid;
  logic add_valid;
  logic acc_valid;
  logic mul_first;
  logic add_first;
  logic acc_first;
  logic mul_last;
  logic add_last;
  logic acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
      add_valid <= 1'b0;
      acc_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      mul_valid <= pre_valid;
      add_valid <= mul_valid;
      acc_valid <= add_valid;
      result_valid <= acc_valid & acc_last;
    end
  end

  always_ff @(posedge clk) begin
    mul_first <= pre_first;
    add_first <= mul_first;
    acc_first <= add_first;
    mul_last <= pre_last;
    add_last <= mul_last;
    acc_last <= add_last;
  end

  // PRE-ADD
  logic                     pre_clk;
  logic signed [PRE_W-1:0]  pre_i;
  logic signed [PRE_W-1:0]  pre_q;
  logic        [COEF_W-1:0] coef_for_i;
  logic        [COEF_W-1:0] coef_for_q;
  logic signed [PRE_W-1:0]  mirror_i;
  logic signed [PRE_W-1:0]  mirror_q;

  // The centre tap has no mirrored partner, so its right operand is dropped.
  assign mirror_i = pre_centre ? '0 : PRE_W'($signed(right[SAMPLE_W-1:0]));
  assign mirror_q = pre_centre ? '0 : PRE_W'($signed(right[FIELD_W-1:SAMPLE_W]));

  sde_clock_gate u_pre_gate (
    .clk     (clk),
    .enable  (pre_valid),
    .scan_en (scan_en),
    .gclk    (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_i <= PRE_W'($signed(left[SAMPLE_W-1:0])) + mirror_i;
    pre_q <= PRE_W'($signed(left[FIELD_W-1:SAMPLE_W])) + mirror_q;
  end

  // Each component's multipliers get their own coefficient copy, because
  // every bit drives the Booth selects of a whole partial product row.
  (* keep *)
  always_ff @(posedge pre_clk) begin
    coef_for_i <= coef;
    coef_for_q <= coef;
  end

  // PARTIAL PRODUCTS
  logic                     mul_clk;
  logic signed [PART_W-1:0] low_i;
  logic signed [PART_W-1:0] low_q;
  logic signed [PART_W-1:0] high_i;
  logic signed [PART_W-1:0] high_q;
  logic signed [8:0]        coef_low_i;
  logic signed [8:0]        coef_low_q;
  logic signed [7:0]        coef_high_i;
  logic signed [7:0]        coef_high_q;

  assign coef_low_i = $signed({1'b0, coef_for_i[7:0]});
  assign coef_low_q = $signed({1'b0, coef_for_q[7:0]});
  assign coef_high_i = $signed(coef_for_i[15:8]);
  assign coef_high_q = $signed(coef_for_q[15:8]);

  sde_clock_gate u_mul_gate (
    .clk     (clk),
    .enable  (mul_valid),
    .scan_en (scan_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    low_i <= PART_W'(pre_i * coef_low_i);
    low_q <= PART_W'(pre_q * coef_low_q);
    high_i <= PART_W'(pre_i * coef_high_i);
    high_q <= PART_W'(pre_q * coef_high_q);
  end

  // FINAL ADD
  // The product is pre * coef >>> 6. Its low eight bits come from the low
  // partial product alone, so the adder is only 30 bits wide.
  logic                    add_clk;
  logic signed [ACC_W-1:0] product_i;
  logic signed [ACC_W-1:0] product_q;
  logic signed [PART_W-1:0] upper_i;
  logic signed [PART_W-1:0] upper_q;

  assign upper_i = high_i + PART_W'($signed(low_i[PART_W-1:8]));
  assign upper_q = high_q + PART_W'($signed(low_q[PART_W-1:8]));

  sde_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (add_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    product_i <= {upper_i, low_i[7:6]};
    product_q <= {upper_q, low_q[7:6]};
  end

  // ACCUMULATE
  logic                    acc_clk;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;

  sde_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= (acc_first ? '0 : acc_i) + product_i;
    acc_q <= (acc_first ? '0 : acc_q) + product_q;
  end

  // ROUND AND SATURATE
  assign result = {round_acc(acc_q), round_acc(acc_i)};

endmodule
