module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PERIODS AND MINIMUM RESET LENGTHS (ns)
  localparam realtime CORE_NS = 0.909;
  localparam realtime STREAM_NS = 1.6667;
  localparam realtime REG_NS = 10.0;
  localparam realtime CORE_RESET_NS = 20.0;
  localparam realtime STREAM_RESET_NS = 12.0;
  localparam realtime REG_RESET_NS = 40.0;

  localparam int TIMEOUT_CYCLES = 200;

  // DUT
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_stream_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_sof;
  logic out_eof;
  logic [63:0] out_data;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  sde dut (
    .clk_core    (clk_core),
    .clk_stream  (clk_stream),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_stream_n(rst_stream_n),
    .rst_reg_n   (rst_reg_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .done        (done),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Odd start offsets keep the three domains apart, as they are asynchronous.
  initial begin
    #(0.13);
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.41);
    forever #(STREAM_NS / 2.0) clk_stream = ~clk_stream;
  end

  initial begin
    #(1.7);
    forever #(REG_NS / 2.0) clk_reg = ~clk_reg;
  end

  // JUDGING WINDOWS
  // An output is judged from the third rising edge of its clock after the
  // first reset that acts on it has fallen, which is one edge later than the
  // interface allows for the reset to reach the pin. Core state clears eight
  // cycles after the synchronized reset rises, so RTL assertions are judged
  // from the twelfth core edge on.
  int stream_edges = -1;
  int reg_edges = -1;
  int core_edges = -1;
  int errors = 0;

  always @(posedge clk_stream) if (stream_edges >= 0) stream_edges++;
  always @(posedge clk_reg) if (reg_edges >= 0) reg_edges++;
  always @(posedge clk_core) begin
    if (core_edges >= 0) core_edges++;
    if (core_edges == 12) $display("core state judged from %0d ps", longint'($realtime * 1000.0));
  end

  always @(negedge rst_stream_n or negedge rst_core_n) if (stream_edges < 0) stream_edges = 0;
  always @(negedge rst_reg_n) if (reg_edges < 0) reg_edges = 0;
  always @(negedge rst_core_n) if (core_edges < 0) core_edges = 0;

  // X MONITORS
  // The first unknown sample of an output is printed with its time, and every
  // such sample is counted.
  localparam int OUTPUTS = 7;
  string names[OUTPUTS] = '{"in_ready", "out_valid", "out_sof", "out_eof", "reg_ack", "done", "scan_out"};
  int bad[OUTPUTS];
  int samples[OUTPUTS];

  function automatic void judge(int index, logic [9:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (bad[index] == 0) $display("X %s at %0.3f ns: %b", names[index], $realtime, value);
      bad[index]++;
    end
  endfunction

  always @(negedge clk_stream) begin
    if (stream_edges >= 3) begin
      judge(0, {9'd0, in_ready});
      judge(1, {9'd0, out_valid});
      judge(2, {9'd0, out_sof});
      judge(3, {9'd0, out_eof});
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= 3) begin
      judge(4, {9'd0, reg_ack});
      judge(5, {9'd0, done});
    end
  end

  always @(negedge clk_core) begin
    if (core_edges >= 3) judge(6, scan_out);
  end

  // REGISTER ACCESS
  // Four-phase handshake driven at falling edges. A missing or unknown
  // acknowledge is an error of its own, so the run cannot pass by stalling.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("ERROR no reg_ack for address %04x within %0d clk_reg cycles", addr, TIMEOUT_CYCLES);
      errors++;
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("ERROR reg_ack stays up for address %04x", addr);
      errors++;
    end
  endtask

  // STREAM INPUT
  // Beats with no in_sof, which the core drops as orphans.
  task automatic send_beats(int count);
    int sent;
    int cycles;
    sent = 0;
    cycles = 0;
    while (sent < count && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_stream);
      in_valid = 1'b1;
      in_data = {32'(sent) * 32'h9E37_79B9, 32'(sent)};
      @(posedge clk_stream);
      if (in_ready === 1'b1) sent++;
      cycles++;
    end
    @(negedge clk_stream);
    in_valid = 1'b0;
    if (sent < count) begin
      $display("ERROR only %0d of %0d beats taken", sent, count);
      errors++;
    end
  endtask

  // RESETS
  // Each pin falls at its own time and stays low for exactly its minimum length.
  task automatic reset_all(realtime core_at, realtime stream_at, realtime reg_at);
    fork
      begin
        #(core_at);
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
      begin
        #(stream_at);
        rst_stream_n = 1'b0;
        #(STREAM_RESET_NS);
        rst_stream_n = 1'b1;
      end
      begin
        #(reg_at);
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // SEQUENCE
  initial begin
    // power-up with every flop unknown, then the resets in overlapping order
    reset_all(31.0, 44.0, 25.0);
    repeat (20) @(negedge clk_reg);
    out_ready = 1'b1;

    // traffic that moves the handshakes of every domain
    reg_access(1'b1, 16'h0000, 32'h0000_0041);
    reg_access(1'b0, 16'h0001, 32'h0);
    send_beats(12);
    reg_access(1'b0, 16'h0003, 32'h0);
    reg_access(1'b1, 16'h0001, 32'h0000_1F00);

    // a second round in another order, with traffic left in flight
    fork
      send_beats(6);
      reg_access(1'b1, 16'h0040, 32'h0000_1234);
      reset_all(9.0, 3.0, 14.0);
    join
    repeat (40) @(negedge clk_reg);
    reg_access(1'b0, 16'h0040, 32'h0);

    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-10s %0d samples, %0d unknown", names[i], samples[i], bad[i]);
      if (bad[i] != 0) failed++;
      if (samples[i] == 0) begin
        $display("ERROR %s never judged", names[i]);
        errors++;
      end
    end
    $display("simulated %0.1f ns", $realtime);
    if (failed == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown after reset, %0d other errors", failed, errors);
    end
    $finish;
  endtask

endmodule
