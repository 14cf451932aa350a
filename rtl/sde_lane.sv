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

  localparam int PROD_W = PRE_W + COEF_W;
  localparam int DIGITS = COEF_W / 2;

  // BOOTH MULTIPLY
  // Row j is radix-4 digit j times the operand, sign-extended and shifted by
  // 2j. A negative digit takes the inverted row, and its +1 goes to a
  // correction row.
  function automatic logic [1:0][PROD_W-1:0] carry_save_product(input logic signed [PRE_W-1:0] operand,
                                                                input logic [COEF_W-1:0] coefficient);
    logic [DIGITS:0][PROD_W-1:0] row;
    logic signed [PRE_W:0]       magnitude;
    logic [2:0]                  window;
    logic                        one;
    logic                        two;
    logic [1:0][PROD_W-1:0]      level1_a;
    logic [1:0][PROD_W-1:0]      level1_b;
    logic [1:0][PROD_W-1:0]      level1_c;
    logic [1:0][PROD_W-1:0]      level2_a;
    logic [1:0][PROD_W-1:0]      level2_b;
    logic [1:0][PROD_W-1:0]      level3;

    row[DIGITS] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      window = {coefficient[2*j+1], coefficient[2*j], (j == 0) ? 1'b0 : coefficient[2*j-1]};
      one = window[1] ^ window[0];
      two = (window == 3'b100) || (window == 3'b011);
      magnitude = one ? (PRE_W+1)'(operand) : (two ? {operand, 1'b0} : '0);
      row[j] = PROD_W'($signed(window[2] ? ~magnitude : magnitude)) << (2 * j);
      row[DIGITS][2*j] = window[2];
    end

    // Nine rows reach two in four levels of 3:2 adders.
    level1_a = add_3_2(row[0], row[1], row[2]);
    level1_b = add_3_2(row[3], row[4], row[5]);
    level1_c = add_3_2(row[6], row[7], row[8]);
    level2_a = add_3_2(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = add_3_2(level1_b[1], level1_c[0], level1_c[1]);
    level3 = add_3_2(level2_a[0], level2_a[1], level2_b[0]);
    return add_3_2(level3[0], level3[1], level2_b[1]);
  endfunction

  // 3:2 adder returning {carry, sum}
  function automatic logic [1:0][PROD_W-1:0] add_3_2(input logic [PROD_W-1:0] a,
                                                     input logic [PROD_W-1:0] b,
                                                     input logic [PROD_W-1:0] c);
    logic [1:0][PROD_W-1:0] vectors;
    vectors[0] = a ^ b ^ c;
    vectors[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return vectors;
  endfunction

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
  // Radix-4 Booth rows of the 16-bit coefficient, reduced to a sum and a
  // carry vector. The carry-propagate add is left to the next stage.
  logic                     mul_clk;
  logic        [PROD_W-1:0] sum_i;
  logic        [PROD_W-1:0] sum_q;
  logic        [PROD_W-1:0] carry_i;
  logic        [PROD_W-1:0] carry_q;

  sde_clock_gate u_mul_gate (
    .clk     (clk),
    .enable  (mul_valid),
    .scan_en (scan_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    {carry_i, sum_i} <= carry_save_product(pre_i, coef_for_i);
    {carry_q, sum_q} <= carry_save_product(pre_q, coef_for_q);
  end

  // FINAL ADD
  // The product is pre * coef >>> 6, so the low six bits of the sum only
  // carry into it.
  logic                     add_clk;
  logic signed [ACC_W-1:0]  product_i;
  logic signed [ACC_W-1:0]  product_q;

  sde_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (add_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    product_i <= ACC_W'((sum_i + carry_i) >> 6);
    product_q <= ACC_W'((sum_q + carry_q) >> 6);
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
