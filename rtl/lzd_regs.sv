// -----------------------------------------------------------------------------
// lzd_regs.sv   Register port, control and status crossings
// -----------------------------------------------------------------------------

module lzd_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // Bits above the widest field are reserved and ignored on writes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [5:0]  status_set,
  input  logic        core_empty,
  output logic        running,
  output logic [14:0] hist_size
);

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [15:0] ADDR_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_HIST_SIZE = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ID        = 16'h000C;
  localparam logic [31:0] ID_VALUE       = 32'h4C5A_4401;
  localparam logic [14:0] HIST_SIZE_MAX  = 15'd16384;

  logic        port_ready;
  logic        request;
  logic        access;
  logic        ctrl_write;
  logic        size_write;
  logic        status_write;
  logic        ctrl_enable;
  logic [14:0] hist_size_cfg;
  logic        size_legal;
  logic        size_accept;
  logic        size_reject;
  logic [5:0]  status_cfg;
  logic        idle_cfg;
  logic        clear_toggle;
  logic [5:0]  clear_mask;
  logic [31:0] read_data;

  logic        enable_sync;
  logic        running_start;
  logic [5:0]  status_core;
  logic        idle_core;
  logic        clear_sync;
  logic        clear_seen;
  logic [5:0]  clear_bits;

  // ===========================================================================
  // cfg_clk domain
  // ===========================================================================

  // Request port register
  // After reset the port waits one extra cycle before it samples reg_req, so
  // the first access already sees STATUS refilled from the core.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_ready <= 1'b0;
      request    <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      request    <= reg_req & port_ready;
    end
  end

  assign access     = request & ~reg_ack;
  assign ctrl_write = access & reg_write & (reg_addr == ADDR_CTRL);
  assign size_write = access & reg_write & (reg_addr == ADDR_HIST_SIZE);
  assign status_write = access & reg_write & (reg_addr == ADDR_STATUS);

  // Read select
  always_comb begin
    case (reg_addr)
      ADDR_CTRL:      read_data = {31'b0, ctrl_enable};
      ADDR_HIST_SIZE: read_data = {17'b0, hist_size_cfg};
      ADDR_STATUS:    read_data = {22'b0, size_reject, idle_cfg, 2'b0, status_cfg};
      ADDR_ID:        read_data = ID_VALUE;
      default:        read_data = 32'b0;
    endcase
  end

  // Acknowledge and read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'b0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= reg_write ? 32'b0 : read_data;
    end else if (!request) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'b0;
    end
  end

  // Size check
  assign size_legal  = (reg_wdata[14:0] != 15'd0) & (reg_wdata[14:0] <= HIST_SIZE_MAX);
  assign size_accept = ~ctrl_enable & idle_cfg & size_legal;

  // Enable
  // ENABLE clears asynchronously, as soon as the synchronized reset asserts.
  // The core reset is the shorter one, so with both resets applied together
  // from power-up the core is released before the first cfg_clk edge in reset
  // and would otherwise synchronize a random ENABLE. This flop is left out of
  // the scan chains, like the reset synchronizers.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_enable <= reg_wdata[0];
    end
  end

  // Reject flag
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      size_reject <= 1'b0;
    end else if (ctrl_write && !ctrl_enable && reg_wdata[0]) begin
      size_reject <= 1'b0;
    end else if (size_write && !size_accept) begin
      size_reject <= 1'b1;
    end
  end

  // History size setting
  // The core copies this register while its synchronized enable is high. In
  // reset it takes its reset value only from the second cfg_clk edge on
  // (port_ready already low), a full cycle after ENABLE cleared, so a reset
  // never changes it while the core may still be loading it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!port_ready) begin
        hist_size_cfg <= HIST_SIZE_MAX;
      end
    end else if (size_write && size_accept) begin
      hist_size_cfg <= reg_wdata[14:0];
    end
  end

  // Status clear request
  // Each STATUS write flips the toggle and holds its bit mask until the next
  // write. The reset is asserted asynchronously, so at its first edge some of
  // these flops may take it and others not. The toggle is therefore cleared
  // only from the second edge on, once port_ready is low and the mask has
  // been cleared, and a toggle change made by the reset never carries a mask.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_mask <= 6'b0;
      if (!port_ready) begin
        clear_toggle <= 1'b0;
      end
    end else if (status_write) begin
      clear_toggle <= ~clear_toggle;
      clear_mask   <= reg_wdata[5:0];
    end
  end

  // Status into cfg_clk
  // Each sticky bit only rises until the core clears it, so the bits are
  // synchronized one by one.
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_status_sync
    lzd_sync #(
      .RESET_VALUE (1'b0)
    ) u_status_sync (
      .clk   (cfg_clk),
      .rst_n (cfg_rst_n),
      .d     (status_core[bit_index]),
      .q     (status_cfg[bit_index])
    );
  end

  lzd_sync #(
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (idle_core),
    .q     (idle_cfg)
  );

  // ===========================================================================
  // core_clk domain
  // ===========================================================================

  // Enable into core_clk
  lzd_sync #(
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  // Running state
  // The core starts only once it is empty. The size is copied and the sticky
  // bits are cleared in that same cycle.
  assign running_start = enable_sync & ~running & core_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= enable_sync & (running | core_empty);
    end
  end

  // History size copy
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_size <= HIST_SIZE_MAX;
    end else if (running_start) begin
      hist_size <= hist_size_cfg;
    end
  end

  // Status clear into core_clk
  // Neither the synchronizer nor clear_seen is reset. clear_seen follows the
  // synchronized toggle through a core reset, so a clear written before the
  // reset is taken up there and never applied after it.
  lzd_sync #(
    .RESET_VALUE (1'b0)
  ) u_clear_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (clear_toggle),
    .q     (clear_sync)
  );

  always_ff @(posedge core_clk) begin
    clear_seen <= clear_sync;
  end

  assign clear_bits = (clear_sync != clear_seen) ? clear_mask : 6'b0;

  // Sticky status
  // An event in the start cycle or in the cycle of a clear is kept. The start
  // clears every older bit, a clear only the bits of its mask.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_core <= 6'b0;
    end else if (running_start) begin
      status_core <= status_set;
    end else begin
      status_core <= (status_core & ~clear_bits) | status_set;
    end
  end

  // Idle flag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_core <= 1'b0;
    end else begin
      idle_core <= ~enable_sync & core_empty;
    end
  end

endmodule
