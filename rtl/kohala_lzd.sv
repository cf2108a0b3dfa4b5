// -----------------------------------------------------------------------------
// kohala_lzd.sv   LZ history decompressor top level
// -----------------------------------------------------------------------------

module kohala_lzd #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  input  logic [7:0]   flit_seq,
  input  logic         flit_replay,
  input  logic         retry_ack_valid,
  input  logic [7:0]   retry_ack_seq,
  input  logic         retry_replay,
  output logic         credit_return,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [5:0]   out_count,
  input  logic         out_ready,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int PW = $clog2(2 * LANES);

  logic                   core_clock;
  logic                   cfg_clock;
  logic                   core_reset_n;
  // ENABLE clears on this reset asynchronously, every other cfg_clk flop
  // synchronously.
  // verilator lint_off SYNCASYNCNET
  logic                   cfg_reset_n;
  // verilator lint_on SYNCASYNCNET

  logic                   running;
  logic [14:0]            hist_size;
  logic [5:0]             status_set;
  logic                   fe_empty;
  logic                   be_empty;
  logic                   core_empty;

  logic [7:0]             acked_seq;
  logic                   replay_now;
  logic [7:0]             acked_next;

  logic                   win_valid;
  logic [15:0]            win_pos;
  logic [5:0]             win_count;
  logic [7:0]             win_seq_a;
  logic [7:0]             win_seq_b;
  logic [5:0]             win_split;
  logic [32*8-1:0]        win_lit_data;
  logic [32*PW-1:0]       win_slot_piece;
  logic [2*LANES-1:0]     piece_valid;
  logic [2*LANES*2-1:0]   piece_kind;
  logic [2*LANES*6-1:0]   piece_start;
  logic [2*LANES*6-1:0]   piece_len;
  logic [2*LANES*15-1:0]  piece_dist;
  logic [2*LANES*16-1:0]  piece_base;
  logic                   agen_ready;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  lzd_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  lzd_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  lzd_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  lzd_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================
  lzd_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_seq        (flit_seq),
    .flit_replay     (flit_replay),
    .retry_ack_valid (retry_ack_valid),
    .retry_ack_seq   (retry_ack_seq),
    .retry_replay    (retry_replay),
    .credit_return   (credit_return),
    .running         (running),
    .hist_size       (hist_size),
    .status_set      (status_set),
    .fe_empty        (fe_empty),
    .acked_seq       (acked_seq),
    .replay_now      (replay_now),
    .acked_next      (acked_next),
    .win_valid       (win_valid),
    .win_pos         (win_pos),
    .win_count       (win_count),
    .win_seq_a       (win_seq_a),
    .win_seq_b       (win_seq_b),
    .win_split       (win_split),
    .win_lit_data    (win_lit_data),
    .win_slot_piece  (win_slot_piece),
    .piece_valid     (piece_valid),
    .piece_kind      (piece_kind),
    .piece_start     (piece_start),
    .piece_len       (piece_len),
    .piece_dist      (piece_dist),
    .piece_base      (piece_base),
    .agen_ready      (agen_ready)
  );

  // ===========================================================================
  // Back end
  // ===========================================================================
  lzd_back_end #(
    .LANES (LANES)
  ) u_back_end (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_pos        (win_pos),
    .win_count      (win_count),
    .win_seq_a      (win_seq_a),
    .win_seq_b      (win_seq_b),
    .win_split      (win_split),
    .win_lit_data   (win_lit_data),
    .win_slot_piece (win_slot_piece),
    .piece_valid    (piece_valid),
    .piece_kind     (piece_kind),
    .piece_start    (piece_start),
    .piece_len      (piece_len),
    .piece_dist     (piece_dist),
    .piece_base     (piece_base),
    .agen_ready     (agen_ready),
    .acked_seq      (acked_seq),
    .replay_now     (replay_now),
    .acked_next     (acked_next),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_ready      (out_ready),
    .be_empty       (be_empty)
  );

  assign core_empty = fe_empty & be_empty;

  // ===========================================================================
  // Registers
  // ===========================================================================
  lzd_regs u_regs (
    .cfg_clk    (cfg_clock),
    .cfg_rst_n  (cfg_reset_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .status_set (status_set),
    .core_empty (core_empty),
    .running    (running),
    .hist_size  (hist_size)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 16'b0;

endmodule
