// Frame control: start event, plane ownership, busy, frame count and cycle count.
module sde_frame_ctrl import sde_pkg::*; (
  input  logic        clk_core,
  input  logic        rst,            // core_clear or stream abort
  input  logic        clear,          // core_clear only, for the counters
  input  logic        input_active,
  input  logic        ld_last,        // last M sample leaves the decimator
  input  logic        finish,         // last pass written
  input  logic        read_done,      // last S word of the frame read
  input  logic        frame_done,     // last beat of the frame in the output FIFO
  input  logic        output_busy,
  output logic        start,          // start event, one cycle
  output logic        passes_done,    // planes free for the next load, readout may begin
  output logic        busy,
  output logic [15:0] frame_count,
  output logic [31:0] cycles
);

  // The last sample crosses one register stage at the top before the partition
  // port, and the partition needs LD_LATENCY cycles to merge it.
  localparam int DRAIN = LD_LATENCY + 2;

  logic [3:0]  drain_count;
  logic        draining;
  logic        loaded;
  logic        running;
  logic        readout_pending;
  logic        start_now;
  logic [31:0] cycle_count;

  // START EVENT
  assign start_now = loaded & ~running & ~readout_pending;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      drain_count <= '0;
      draining <= 1'b0;
      loaded <= 1'b0;
      running <= 1'b0;
      readout_pending <= 1'b0;
      start <= 1'b0;
      passes_done <= 1'b0;
    end else begin
      if (ld_last) begin
        draining <= 1'b1;
        drain_count <= 4'(DRAIN);
      end else if (draining) begin
        drain_count <= drain_count - 4'd1;
        if (drain_count == 4'd1) begin
          draining <= 1'b0;
          loaded <= 1'b1;
        end
      end
      if (start_now) begin
        loaded <= 1'b0;
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (finish) begin
        readout_pending <= 1'b1;
      end else if (read_done) begin
        readout_pending <= 1'b0;
      end
      start <= start_now;
      passes_done <= finish;
    end
  end

  assign busy = input_active | draining | loaded | running | readout_pending | output_busy;

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (clear) begin
      frame_count <= '0;
      cycles <= '0;
      cycle_count <= '0;
    end else begin
      if (start) begin
        cycle_count <= 32'd1;
      end else if (running) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (finish) begin
        cycles <= cycle_count;
      end
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

endmodule
