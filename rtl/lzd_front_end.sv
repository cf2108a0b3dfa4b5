// -----------------------------------------------------------------------------
// lzd_front_end.sv   Ingress, parser, window scheduler and rollback
// -----------------------------------------------------------------------------

module lzd_front_end #(
  parameter int LANES = 4,
  parameter int PW    = $clog2(2*LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   flit_valid,
  input  logic [255:0]           flit_data,
  input  logic [7:0]             flit_seq,
  input  logic                   flit_replay,
  input  logic                   retry_ack_valid,
  input  logic [7:0]             retry_ack_seq,
  input  logic                   retry_replay,
  output logic                   credit_return,

  input  logic                   running,
  input  logic [14:0]            hist_size,
  output logic [5:0]             status_set,
  output logic                   fe_empty,
  output logic [7:0]             acked_seq,
  output logic                   replay_now,
  output logic [7:0]             acked_next,

  output logic                   win_valid,
  output logic [15:0]            win_pos,
  output logic [5:0]             win_count,
  output logic [7:0]             win_seq_a,
  output logic [7:0]             win_seq_b,
  output logic [5:0]             win_split,
  output logic [32*8-1:0]        win_lit_data,
  output logic [32*PW-1:0]       win_slot_piece,
  output logic [2*LANES-1:0]     piece_valid,
  output logic [2*LANES*2-1:0]   piece_kind,
  output logic [2*LANES*6-1:0]   piece_start,
  output logic [2*LANES*6-1:0]   piece_len,
  output logic [2*LANES*15-1:0]  piece_dist,
  output logic [2*LANES*16-1:0]  piece_base,
  input  logic                   agen_ready
);

  // ---------------------------------------------------------------------------
  // Connections
  // ---------------------------------------------------------------------------

  logic                 head_valid;
  logic [255:0]         head_data;
  logic [7:0]           head_seq;
  logic                 head_take;
  logic [7:0]           expected_seq;
  logic [7:0]           expected_succ;
  logic                 flit_accept;
  logic                 credit_hold;
  logic                 rewind;
  logic [15:0]          rewind_pos;
  logic                 rewind_full;
  logic                 cp_write;
  logic [7:0]           cp_seq;
  logic [15:0]          cp_pos;
  logic                 cp_full;
  logic                 dec_consumed_idle;
  logic                 dec_consumed_ready;
  logic                 dec_valid;
  logic [7:0]           dec_seq;
  logic [31*8-1:0]      dec_literals;
  logic [15:0]          dec_grp_pos;
  logic                 dec_full;
  logic [8:0]           dec_total;
  logic [LANES-1:0]     dec_lane_valid;
  logic [LANES-1:0]     dec_lane_lit;
  logic [LANES-1:0]     dec_lane_copy;
  logic [LANES-1:0]     dec_lane_beyond;
  logic [LANES*9-1:0]   dec_lane_off;
  logic [LANES*5-1:0]   dec_lane_base;
  logic [LANES*9-1:0]   dec_lane_spread;
  logic [LANES*14-1:0]  dec_lane_offset_minus1;
  logic                 status_overrun;
  logic                 status_unwritten;
  logic                 status_beyond;
  logic                 status_bad_seq;
  logic                 status_no_credit;
  logic                 status_bad_ack;
  logic                 ingress_empty;
  logic                 parser_empty;
  logic                 sched_empty;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  lzd_flit_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_seq         (flit_seq),
    .flit_replay      (flit_replay),
    .credit_return    (credit_return),
    .running          (running),
    .credit_hold      (credit_hold),
    .replay_now       (replay_now),
    .acked_next       (acked_next),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_seq         (head_seq),
    .head_take        (head_take),
    .expected_seq     (expected_seq),
    .expected_succ    (expected_succ),
    .flit_accept      (flit_accept),
    .status_bad_seq   (status_bad_seq),
    .status_no_credit (status_no_credit),
    .ingress_empty    (ingress_empty)
  );

  lzd_token_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .head_seq               (head_seq),
    .head_take              (head_take),
    .replay_now             (replay_now),
    .acked_seq              (acked_seq),
    .acked_next             (acked_next),
    .rewind                 (rewind),
    .rewind_pos             (rewind_pos),
    .rewind_full            (rewind_full),
    .hist_size              (hist_size),
    .cp_write               (cp_write),
    .cp_seq                 (cp_seq),
    .cp_pos                 (cp_pos),
    .cp_full                (cp_full),
    .dec_consumed_idle      (dec_consumed_idle),
    .dec_consumed_ready     (dec_consumed_ready),
    .agen_ready             (agen_ready),
    .dec_valid              (dec_valid),
    .dec_seq                (dec_seq),
    .dec_literals           (dec_literals),
    .dec_grp_pos            (dec_grp_pos),
    .dec_full               (dec_full),
    .dec_total              (dec_total),
    .dec_lane_valid         (dec_lane_valid),
    .dec_lane_lit           (dec_lane_lit),
    .dec_lane_copy          (dec_lane_copy),
    .dec_lane_beyond        (dec_lane_beyond),
    .dec_lane_off           (dec_lane_off),
    .dec_lane_base          (dec_lane_base),
    .dec_lane_spread        (dec_lane_spread),
    .dec_lane_offset_minus1 (dec_lane_offset_minus1),
    .status_overrun         (status_overrun),
    .status_beyond          (status_beyond),
    .parser_empty           (parser_empty)
  );

  lzd_window_sched #(
    .LANES (LANES),
    .PW    (PW)
  ) u_window (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .dec_valid              (dec_valid),
    .dec_seq                (dec_seq),
    .dec_literals           (dec_literals),
    .dec_grp_pos            (dec_grp_pos),
    .dec_full               (dec_full),
    .dec_total              (dec_total),
    .dec_lane_valid         (dec_lane_valid),
    .dec_lane_lit           (dec_lane_lit),
    .dec_lane_copy          (dec_lane_copy),
    .dec_lane_beyond        (dec_lane_beyond),
    .dec_lane_off           (dec_lane_off),
    .dec_lane_base          (dec_lane_base),
    .dec_lane_spread        (dec_lane_spread),
    .dec_lane_offset_minus1 (dec_lane_offset_minus1),
    .dec_consumed_idle      (dec_consumed_idle),
    .dec_consumed_ready     (dec_consumed_ready),
    .replay_now             (replay_now),
    .acked_next             (acked_next),
    .win_valid              (win_valid),
    .win_pos                (win_pos),
    .win_count              (win_count),
    .win_seq_a              (win_seq_a),
    .win_seq_b              (win_seq_b),
    .win_split              (win_split),
    .win_lit_data           (win_lit_data),
    .win_slot_piece         (win_slot_piece),
    .piece_valid            (piece_valid),
    .piece_kind             (piece_kind),
    .piece_start            (piece_start),
    .piece_len              (piece_len),
    .piece_dist             (piece_dist),
    .piece_base             (piece_base),
    .agen_ready             (agen_ready),
    .status_unwritten       (status_unwritten),
    .sched_empty            (sched_empty)
  );

  lzd_rollback u_rollback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .retry_ack_valid (retry_ack_valid),
    .retry_ack_seq   (retry_ack_seq),
    .retry_replay    (retry_replay),
    .expected_seq    (expected_seq),
    .expected_succ   (expected_succ),
    .flit_accept     (flit_accept),
    .cp_write        (cp_write),
    .cp_seq          (cp_seq),
    .cp_pos          (cp_pos),
    .cp_full         (cp_full),
    .acked_seq       (acked_seq),
    .acked_next      (acked_next),
    .replay_now      (replay_now),
    .rewind          (rewind),
    .rewind_pos      (rewind_pos),
    .rewind_full     (rewind_full),
    .credit_hold     (credit_hold),
    .status_bad_ack  (status_bad_ack)
  );

  // ---------------------------------------------------------------------------
  // Status and occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_set <= 6'd0;
    end else begin
      status_set <= {status_bad_ack, status_no_credit, status_bad_seq, status_beyond, status_unwritten, status_overrun};
    end
  end

  assign fe_empty   = ingress_empty && parser_empty && sched_empty;

endmodule
