// Core end of the register port: control, status, kernel shadow and working sets.
module sde_regfile (
  input  logic          clk_core,
  input  logic          rst,             // core_clear
  input  logic          core_rst,        // core reset seen before core_clear
  input  logic          reg_rst,         // rst_reg_n in the core domain
  input  logic          scan_en,
  // handshake with the front end
  input  logic          req_level,
  input  logic          hold_write,
  input  logic [15:0]   hold_addr,
  input  logic [15:0]   hold_wdata,
  output logic          ack_level,
  output logic [31:0]   rdata,
  // frame events and figures
  input  logic          start,
  input  logic          busy,
  input  logic          early_sof,
  input  logic          orphan,
  input  logic          collision,
  input  logic [15:0]   frame_count,
  input  logic [31:0]   cycles,
  // settings
  output logic          enable,
  output logic [2:0]    passes,
  output logic [1023:0] coef
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ACTIVE = 16'h0002;
  localparam logic [15:0] ADDR_CYCLES = 16'h0003;

  // HANDSHAKE
  logic        req_seen;
  logic        served;
  logic        capture;
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        read_stage;
  logic [31:0] read_word;
  logic [15:0] read_coef;

  // DECODE
  logic        is_ctrl;
  logic        is_status;
  logic        is_active;
  logic        is_cycles;
  logic        is_coef;
  logic        write_ctrl;
  logic        write_status;
  logic        write_coef;
  logic        passes_valid;

  // REGISTERS
  logic [2:0]  shadow_passes;
  logic        commit_pending;
  logic        early_sof_flag;
  logic        orphan_flag;
  logic        locked_flag;
  logic        bad_passes_flag;
  logic        collision_flag;
  logic        early_sof_q;
  logic        orphan_q;
  logic        collision_q;
  logic        apply;
  logic [15:0] shadow [64];
  logic [63:0] shadow_clk;
  logic [3:0]  working_clk;

  // REQUEST CAPTURE
  // Held address and data are stable while req_level is high, so they are
  // captured in the cycle that first sees the synchronized request. Requests
  // wait while the core is in reset.
  sde_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_core),
    .rst (reg_rst),
    .d   (req_level),
    .q   (req_seen)
  );

  assign capture = req_seen & ~served & ~core_rst & ~rst;

  always_ff @(posedge clk_core) begin
    if (reg_rst) begin
      served <= 1'b0;
      access <= 1'b0;
      read_stage <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= capture;
      read_stage <= access;
      if (~req_seen) begin
        served <= 1'b0;
        ack_level <= 1'b0;
      end else begin
        if (capture) begin
          served <= 1'b1;
        end
        if (read_stage) begin
          ack_level <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // DECODE
  assign is_ctrl = (access_addr == ADDR_CTRL);
  assign is_status = (access_addr == ADDR_STATUS);
  assign is_active = (access_addr == ADDR_ACTIVE);
  assign is_cycles = (access_addr == ADDR_CYCLES);
  assign is_coef = (access_addr[15:6] == 10'h001);
  assign write_ctrl = access & access_write & is_ctrl;
  assign write_status = access & access_write & is_status;
  assign write_coef = access & access_write & is_coef;
  assign passes_valid = (access_wdata[6:4] >= 3'd2) & (access_wdata[6:4] <= 3'd6);

  // CONTROL AND STATUS
  assign apply = start & commit_pending;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      early_sof_q <= 1'b0;
      orphan_q <= 1'b0;
      collision_q <= 1'b0;
    end else begin
      early_sof_q <= early_sof;
      orphan_q <= orphan;
      collision_q <= collision;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
      shadow_passes <= 3'd4;
      passes <= 3'd4;
      early_sof_flag <= 1'b0;
      orphan_flag <= 1'b0;
      locked_flag <= 1'b0;
      bad_passes_flag <= 1'b0;
      collision_flag <= 1'b0;
    end else begin
      // Commit at the start event; a commit request in the same cycle is kept for the next frame
      if (write_ctrl & access_wdata[1]) begin
        commit_pending <= 1'b1;
      end else if (apply) begin
        commit_pending <= 1'b0;
      end
      if (apply) begin
        passes <= shadow_passes;
      end

      if (write_ctrl) begin
        enable <= access_wdata[0];
        if (commit_pending) begin
          locked_flag <= 1'b1;
        end else if (passes_valid) begin
          shadow_passes <= access_wdata[6:4];
        end else begin
          bad_passes_flag <= 1'b1;
        end
      end
      if (write_coef & commit_pending) begin
        locked_flag <= 1'b1;
      end

      // Sticky flags, set wins over write-one-to-clear
      if (write_status & access_wdata[8]) begin
        early_sof_flag <= 1'b0;
      end
      if (write_status & access_wdata[9]) begin
        orphan_flag <= 1'b0;
      end
      if (write_status & access_wdata[10]) begin
        locked_flag <= 1'b0;
      end
      if (write_status & access_wdata[11]) begin
        bad_passes_flag <= 1'b0;
      end
      if (write_status & access_wdata[12]) begin
        collision_flag <= 1'b0;
      end
      if (early_sof_q) begin
        early_sof_flag <= 1'b1;
      end
      if (orphan_q) begin
        orphan_flag <= 1'b1;
      end
      if (collision_q) begin
        collision_flag <= 1'b1;
      end
    end
  end

  // KERNEL SHADOW SET
  // One clock gate per coefficient replaces the load multiplexer of its 16 flops.
  for (genvar i = 0; i < 64; i++) begin : g_shadow
    logic        load;
    logic [15:0] value;

    assign load = rst | (write_coef & ~commit_pending & (access_addr[5:0] == 6'(i)));

    sde_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (shadow_clk[i])
    );

    always_ff @(posedge shadow_clk[i]) begin
      value <= rst ? 16'd0 : access_wdata[15:0];
    end

    assign shadow[i] = value;
  end

  // KERNEL WORKING SET
  // Copied whole at the start event, one clock gate per filter. The set has no
  // reset term of its own: core_clear lasts many cycles, and from its second
  // cycle on the copy loads the cleared shadow set.
  for (genvar f = 0; f < 4; f++) begin : g_working
    sde_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (rst | apply),
      .scan_en (scan_en),
      .gclk    (working_clk[f])
    );

    for (genvar t = 0; t < 16; t++) begin : g_tap
      always_ff @(posedge working_clk[f]) begin
        coef[256*f+16*t +: 16] <= shadow[16*f+t];
      end
    end
  end

  // READ
  // The coefficient multiplexer is registered on its own to keep the read path short.
  always_ff @(posedge clk_core) begin
    if (access) begin
      read_coef <= shadow[access_addr[5:0]];
      read_word <= '0;
      if (is_ctrl) begin
        read_word <= {25'd0, shadow_passes, 2'd0, commit_pending, enable};
      end
      if (is_status) begin
        read_word <= {frame_count, 3'd0, collision_flag, bad_passes_flag, locked_flag,
                      orphan_flag, early_sof_flag, 6'd0, commit_pending, busy};
      end
      if (is_active) begin
        read_word <= {29'd0, passes};
      end
      if (is_cycles) begin
        read_word <= cycles;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_stage) begin
      rdata <= is_coef ? {16'd0, read_coef} : read_word;
    end
  end

endmodule
