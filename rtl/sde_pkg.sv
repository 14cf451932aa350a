// Shared constants and the pass engine command format.
package sde_pkg;

  // SIZES
  localparam int LANES = 5;            // MAC lanes per partition, 5 to 8
  localparam int MAX_LANES = 8;        // width of the lane-valid mask
  localparam int PARTS = 4;
  localparam int BANKS = 8;
  localparam int COLS = 64;            // coarse plane columns
  localparam int ROWS = 48;            // coarse plane rows
  localparam int PART_ROWS = 12;       // rows owned by one partition
  localparam int GROUPS = 4;           // row groups of three in a partition
  localparam int TAPS = 16;            // unique taps of a 31-tap filter
  localparam int HALF = 15;            // taps on each side of the centre

  // FORMATS
  localparam int SAMPLE_W = 21;        // one component of M, R, S, T
  localparam int FIELD_W = 42;         // {Q, I}
  localparam int WORD_W = 128;         // plane and bank word
  localparam int COEF_W = 16;
  localparam int PRE_W = 22;
  localparam int ACC_W = 32;
  localparam int PLANE_AW = 8;         // {g[1:0], c[5:0]}
  localparam int BANK_AW = 8;          // {k, G[0], c[5:0]}
  localparam int BANK_W = 3;

  // LATENCIES
  localparam int LD_LATENCY = 6;       // ld_valid to M and R written, upper bound
  localparam int RD_LATENCY = 3;       // rd_valid to rd_data_valid
  localparam int XB_LATENCY = 7;       // xb_req_* at the partition port to xb_rdata at its port
  localparam int CMD_PIPE_DEPTH = 2;   // sde_cmd_pipe stages between sde_seq and the partitions
  localparam int COEF_LAG = 2;         // cmd_coef trails the tap command it belongs to

  // COMMAND
  typedef enum logic [2:0] {
    AUX_NONE   = 3'd0,
    AUX_RFILL  = 3'd1,                 // read R word {group, col} into the window
    AUX_TWRITE = 3'd2,                 // send the next row-stage T word to a bank
    AUX_CREQ   = 3'd3,                 // request T word of window group for chain k
    AUX_SWB    = 3'd4                  // write S word of group, then R = sat(M - S)
  } aux_op_e;

  typedef struct packed {
    logic                 mac;         // one tap of a block this cycle
    logic [3:0]           tap;         // tap index, 0 is the centre
    logic [1:0]           sel;         // operand chain: row field f, or column chain k
    logic                 first;       // clear the accumulators
    logic                 last;        // block done, capture results
    logic                 column;      // column stage block
    logic [1:0]           dest;        // row field f, or column block index b
    logic [MAX_LANES-1:0] mask;        // lane-valid mask of the block
    aux_op_e              aux;
    logic [3:0]           group;       // g, or window group q (q = d + 5) for AUX_CREQ
    logic                 k;           // filter component T1 or T2
    logic [5:0]           col;
    logic                 valid;       // address inside the plane and needed
    logic [1:0]           shift;       // column stage chain shifts, one bit per chain
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);

  // ARITHMETIC
  localparam int WIDE_W = ACC_W + 1;
  localparam logic signed [WIDE_W-1:0] SAMPLE_MAX = WIDE_W'(2 ** (SAMPLE_W - 1) - 1);
  localparam logic signed [WIDE_W-1:0] SAMPLE_MIN = -WIDE_W'(2 ** (SAMPLE_W - 1));

  function automatic logic [SAMPLE_W-1:0] sat_sample(input logic signed [WIDE_W-1:0] value);
    if (value > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_W-1:0];
    end
    if (value < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_W-1:0];
    end
    return value[SAMPLE_W-1:0];
  endfunction

  // (acc + 2^8) >>> 9, saturated to a sample
  // The limits are compared on acc itself, beside the rounding add, so
  // that the saturation select does not wait for the add's carry.
  localparam logic signed [ACC_W-1:0] ROUND_HIGH = ACC_W'(2 ** (SAMPLE_W + 8) - 256);
  localparam logic signed [ACC_W-1:0] ROUND_LOW = -ACC_W'(2 ** (SAMPLE_W + 8) + 256);

  function automatic logic [SAMPLE_W-1:0] round_acc(input logic signed [ACC_W-1:0] acc);
    logic [SAMPLE_W+8:0] sum;
    sum = acc[SAMPLE_W+8:0] + (SAMPLE_W+9)'(256);
    if (acc >= ROUND_HIGH) begin
      return SAMPLE_MAX[SAMPLE_W-1:0];
    end
    if (acc < ROUND_LOW) begin
      return SAMPLE_MIN[SAMPLE_W-1:0];
    end
    return sum[SAMPLE_W+8:9];
  endfunction

  function automatic logic [SAMPLE_W-1:0] sub_sample(input logic signed [SAMPLE_W-1:0] minuend,
                                                     input logic signed [SAMPLE_W-1:0] subtrahend);
    logic signed [WIDE_W-1:0] diff;
    diff = WIDE_W'(minuend) - WIDE_W'(subtrahend);
    return sat_sample(diff);
  endfunction

endpackage
