// Dual-clock FIFO of eight entries with Gray pointers and a registered head.
module sde_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             wr_clk,
  input  logic             wr_flush,
  input  logic             wr_stop,    // reads as full, pointers kept
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_level,   // entries held, as seen by the write side
  input  logic             rd_clk,
  input  logic             rd_flush,
  input  logic             rd_stop,    // reads as empty, pointers kept
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_wclk;
  logic [3:0] rd_bin_wclk;
  logic       full_q;
  logic       push;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_rclk;
  logic       head_valid;
  logic [WIDTH-1:0] head_data;
  logic       fifo_empty;
  logic       load;

  // WRITE SIDE
  assign wr_ready = ~wr_flush & ~wr_stop & ~full_q;
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {3'd0, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  sde_sync #(.WIDTH(4)) u_rd_ptr_sync (
    .clk (wr_clk),
    .rst (wr_flush),
    .d   (rd_gray),
    .q   (rd_gray_wclk)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin <= '0;
      wr_gray <= '0;
      full_q <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      full_q <= (wr_gray_next == {~rd_gray_wclk[3:2], rd_gray_wclk[1:0]});
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[2:0]] <= wr_data;
    end
  end

  // LEVEL FOR CREDIT ACCOUNTING
  // A read side that was flushed first can look like a backward step of its
  // pointer, so the level is forced to full while this side is held.
  assign rd_bin_wclk[3] = rd_gray_wclk[3];
  assign rd_bin_wclk[2] = rd_bin_wclk[3] ^ rd_gray_wclk[2];
  assign rd_bin_wclk[1] = rd_bin_wclk[2] ^ rd_gray_wclk[1];
  assign rd_bin_wclk[0] = rd_bin_wclk[1] ^ rd_gray_wclk[0];
  assign wr_level = (wr_flush | wr_stop) ? 4'(DEPTH) : wr_bin - rd_bin_wclk;

  // READ SIDE
  sde_sync #(.WIDTH(4)) u_wr_ptr_sync (
    .clk (rd_clk),
    .rst (rd_flush),
    .d   (wr_gray),
    .q   (wr_gray_rclk)
  );

  assign fifo_empty = (rd_gray == wr_gray_rclk);
  // The read side stops before its pointers clear. A write side that is
  // flushed first moves its pointer back to zero, and a running read side
  // would take that for new data.
  assign rd_valid = head_valid & ~rd_flush & ~rd_stop;
  assign load = ~fifo_empty & ~rd_stop & (~head_valid | rd_ready);

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
    end else if (load) begin
      rd_bin <= rd_bin + 4'd1;
      rd_gray <= (rd_bin + 4'd1) ^ ((rd_bin + 4'd1) >> 1);
      head_valid <= 1'b1;
    end else if (rd_valid & rd_ready) begin
      head_valid <= 1'b0;
    end
  end

  // Storage is read only after the write pointer that covers it has been synchronized
  always_ff @(posedge rd_clk) begin
    if (load) begin
      head_data <= storage[rd_bin[2:0]];
    end
  end

  assign rd_data = head_data;

endmodule
