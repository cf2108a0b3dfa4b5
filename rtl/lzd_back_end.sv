// -----------------------------------------------------------------------------
// lzd_back_end.sv   Copy engine, history and output
// -----------------------------------------------------------------------------

module lzd_back_end #(
  parameter int LANES = 4,
  parameter int PW    = $clog2(2*LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   win_valid,
  input  logic [15:0]            win_pos,
  input  logic [5:0]             win_count,
  input  logic [7:0]             win_seq_a,
  input  logic [7:0]             win_seq_b,
  input  logic [5:0]             win_split,
  input  logic [32*8-1:0]        win_lit_data,
  input  logic [32*PW-1:0]       win_slot_piece,
  input  logic [2*LANES-1:0]     piece_valid,
  input  logic [2*LANES*2-1:0]   piece_kind,
  input  logic [2*LANES*6-1:0]   piece_start,
  input  logic [2*LANES*6-1:0]   piece_len,
  input  logic [2*LANES*15-1:0]  piece_dist,
  input  logic [2*LANES*16-1:0]  piece_base,
  output logic                   agen_ready,

  // The back end cuts and releases windows on acked_next alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             acked_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   replay_now,
  input  logic [7:0]             acked_next,

  output logic                   out_valid,
  output logic [255:0]           out_data,
  output logic [5:0]             out_count,
  input  logic                   out_ready,

  output logic                   be_empty
);

  logic            hold;
  logic            hold_next;
  logic            pipe_busy;
  logic            agen_busy;
  logic            egress_full;
  logic            egress_full_next;
  logic            egress_empty;
  logic [12:0]     hw_word;

  logic            bank_valid;
  logic [15:0]     bank_pos;
  logic [5:0]      bank_first;
  logic [5:0]      bank_end;
  logic [7:0]      bank_seq_a;
  logic [7:0]      bank_seq_b;
  logic [5:0]      bank_split;
  logic            bank_split_le_first;
  logic            bank_split_lt_end;
  logic [5:0]      bank_rbase;
  logic [32*8-1:0] bank_lit;
  logic [32*2-1:0] bank_kind;
  logic [31:0]     bank_far;
  logic [32*5-1:0] bank_phase;
  logic [32*2*LANES-1:0] bank_piece_hot;
  logic [2*LANES*5-1:0] bank_start_phase;
  logic [2*LANES*5-1:0] bank_piece_start;
  logic [2*LANES*8-1:0] bank_piece_dist;
  logic [15:0]     read_ren;
  logic [16*7-1:0] read_row;
  logic [15:0]     rd_recent;

  logic            res_valid;
  logic            rd_valid;
  logic            read_capture;
  logic            fwd_valid;
  logic            out_valid_stage;
  logic [1023:0]   view;
  logic [1023:0]   read_data;
  logic [1023:0]   merged;
  logic            out_go;
  logic [10:0]     out_start_word;
  logic [12:0]     out_stop_word;
  logic [255:0]    push_data;
  logic [5:0]      push_count;

  assign pipe_busy = bank_valid || res_valid || rd_valid || fwd_valid || out_valid_stage;
  assign be_empty  = !pipe_busy && !agen_busy && egress_empty;

  lzd_copy_agen #(
    .LANES (LANES),
    .PW    (PW)
  ) u_copy_agen (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .win_valid           (win_valid),
    .win_pos             (win_pos),
    .win_count           (win_count),
    .win_seq_a           (win_seq_a),
    .win_seq_b           (win_seq_b),
    .win_split           (win_split),
    .win_lit_data        (win_lit_data),
    .win_slot_piece      (win_slot_piece),
    .piece_valid         (piece_valid),
    .piece_kind          (piece_kind),
    .piece_start         (piece_start),
    .piece_len           (piece_len),
    .piece_dist          (piece_dist),
    .piece_base          (piece_base),
    .agen_ready          (agen_ready),
    .replay_now          (replay_now),
    .acked_next          (acked_next),
    .hold                (hold),
    .hold_next           (hold_next),
    .res_valid           (res_valid),
    .rd_valid            (rd_valid),
    .fwd_valid           (fwd_valid),
    .out_valid_stage     (out_valid_stage),
    .hw_word             (hw_word),
    .bank_valid          (bank_valid),
    .bank_pos            (bank_pos),
    .bank_first          (bank_first),
    .bank_end            (bank_end),
    .bank_seq_a          (bank_seq_a),
    .bank_seq_b          (bank_seq_b),
    .bank_split          (bank_split),
    .bank_split_le_first (bank_split_le_first),
    .bank_split_lt_end   (bank_split_lt_end),
    .bank_rbase          (bank_rbase),
    .bank_lit            (bank_lit),
    .bank_kind           (bank_kind),
    .bank_far            (bank_far),
    .bank_phase          (bank_phase),
    .bank_piece_hot      (bank_piece_hot),
    .bank_start_phase    (bank_start_phase),
    .bank_piece_start    (bank_piece_start),
    .bank_piece_dist     (bank_piece_dist),
    .read_ren            (read_ren),
    .read_row            (read_row),
    .rd_recent           (rd_recent),
    .agen_busy           (agen_busy)
  );

  lzd_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_enable (read_ren),
    .read_hold   (hold),
    .read_row    (read_row),
    .read_data   (read_data),
    .write_go    (out_go),
    .write_start (out_start_word),
    .write_stop  (out_stop_word),
    .view        (view),
    .hw_word     (hw_word)
  );

  lzd_read_align u_read_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .capture   (read_capture),
    .recent    (rd_recent),
    .read_data (read_data),
    .view      (view),
    .merged    (merged)
  );

  lzd_overlap_fwd #(
    .LANES (LANES)
  ) u_overlap_fwd (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bank_valid          (bank_valid),
    .bank_pos            (bank_pos),
    .bank_first          (bank_first),
    .bank_end            (bank_end),
    .bank_seq_a          (bank_seq_a),
    .bank_seq_b          (bank_seq_b),
    .bank_split          (bank_split),
    .bank_split_le_first (bank_split_le_first),
    .bank_split_lt_end   (bank_split_lt_end),
    .bank_rbase          (bank_rbase),
    .bank_lit            (bank_lit),
    .bank_kind           (bank_kind),
    .bank_far            (bank_far),
    .bank_phase          (bank_phase),
    .bank_piece_hot      (bank_piece_hot),
    .bank_start_phase    (bank_start_phase),
    .bank_piece_start    (bank_piece_start),
    .bank_piece_dist     (bank_piece_dist),
    .acked_next          (acked_next),
    .replay_now          (replay_now),
    .merged              (merged),
    .egress_full         (egress_full),
    .egress_full_next    (egress_full_next),
    .hold                (hold),
    .hold_next           (hold_next),
    .res_valid           (res_valid),
    .rd_valid            (rd_valid),
    .read_capture        (read_capture),
    .fwd_valid           (fwd_valid),
    .out_valid_stage     (out_valid_stage),
    .view                (view),
    .out_go              (out_go),
    .out_start_word      (out_start_word),
    .out_stop_word       (out_stop_word),
    .push_data           (push_data),
    .push_count          (push_count)
  );

  lzd_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out_go),
    .push_data  (push_data),
    .push_count (push_count),
    .full       (egress_full),
    .full_next  (egress_full_next),
    .empty      (egress_empty),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_count  (out_count),
    .out_ready  (out_ready)
  );

endmodule
