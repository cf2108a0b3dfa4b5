// -----------------------------------------------------------------------------
// lzd_copy_agen.sv   Copy addresses, bank conflicts and sub-windows
// -----------------------------------------------------------------------------

module lzd_copy_agen #(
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

  input  logic                   replay_now,
  input  logic [7:0]             acked_next,
  input  logic                   hold,
  input  logic                   pipe_busy,
  input  logic [12:0]            hw_word,

  output logic                   bank_valid,
  output logic [15:0]            bank_pos,
  output logic [5:0]             bank_first,
  output logic [5:0]             bank_end,
  output logic [7:0]             bank_seq_a,
  output logic [7:0]             bank_seq_b,
  output logic [5:0]             bank_split,
  output logic [5:0]             bank_rbase,
  output logic [32*8-1:0]        bank_lit,
  output logic [32*2-1:0]        bank_kind,
  output logic [32*6-1:0]        bank_dist5,
  output logic [32*8-1:0]        bank_rel0,
  output logic [32*7-1:0]        bank_index0,
  output logic [32*5-1:0]        bank_rem,

  output logic [15:0]            bank_ren,
  output logic [16*7-1:0]        bank_row,
  output logic [15:0]            rd_recent,
  output logic                   agen_busy
);

  localparam int PIECES = 2 * LANES;

  localparam logic [1:0] KIND_COPY = 2'd2;

  function automatic logic seq_after(input logic [7:0] seq, input logic [7:0] ref_seq);
    logic [7:0] diff;
    diff = seq - ref_seq;
    return (diff != 8'd0) && !diff[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Held window
  // ---------------------------------------------------------------------------

  // A window that needs more than one sub-window is copied here, so that the
  // window register ahead can load the next window in the cycle it is taken.

  logic                  loc_valid;
  logic [PW-1:0]         loc_first;
  logic [5:0]            loc_limit;
  logic [15:0]           loc_pos;
  logic [7:0]            loc_seq_a;
  logic [7:0]            loc_seq_b;
  logic [5:0]            loc_split;
  logic [32*8-1:0]       loc_lit;
  logic [32*PW-1:0]      loc_slot_piece;
  logic [PIECES-1:0]     loc_piece_valid;
  logic [PIECES*2-1:0]   loc_piece_kind;
  logic [PIECES*6-1:0]   loc_piece_start;
  logic [PIECES*6-1:0]   loc_piece_len;
  logic [PIECES*15-1:0]  loc_piece_dist;
  logic [PIECES*16-1:0]  loc_piece_base;

  logic [15:0]           cur_pos;
  logic [7:0]            cur_seq_a;
  logic [7:0]            cur_seq_b;
  logic [5:0]            cur_split;
  logic [32*8-1:0]       cur_lit;
  logic [32*PW-1:0]      cur_slot_piece;
  logic [PIECES-1:0]     cur_piece_valid;
  logic [PIECES*2-1:0]   cur_piece_kind;
  logic [PIECES*6-1:0]   cur_piece_start;
  logic [PIECES*6-1:0]   cur_piece_len;
  logic [PIECES*15-1:0]  cur_piece_dist;
  logic [PIECES*16-1:0]  cur_piece_base;
  logic [PW-1:0]         cur_first;
  logic [5:0]            cur_limit;
  logic                  cur_valid;

  always_comb begin
    if (loc_valid) begin
      cur_pos         = loc_pos;
      cur_seq_a       = loc_seq_a;
      cur_seq_b       = loc_seq_b;
      cur_split       = loc_split;
      cur_lit         = loc_lit;
      cur_slot_piece  = loc_slot_piece;
      cur_piece_valid = loc_piece_valid;
      cur_piece_kind  = loc_piece_kind;
      cur_piece_start = loc_piece_start;
      cur_piece_len   = loc_piece_len;
      cur_piece_dist  = loc_piece_dist;
      cur_piece_base  = loc_piece_base;
      cur_first       = loc_first;
      cur_limit       = loc_limit;
    end else begin
      cur_pos         = win_pos;
      cur_seq_a       = win_seq_a;
      cur_seq_b       = win_seq_b;
      cur_split       = win_split;
      cur_lit         = win_lit_data;
      cur_slot_piece  = win_slot_piece;
      cur_piece_valid = piece_valid;
      cur_piece_kind  = piece_kind;
      cur_piece_start = piece_start;
      cur_piece_len   = piece_len;
      cur_piece_dist  = piece_dist;
      cur_piece_base  = piece_base;
      cur_first       = '0;
      cur_limit       = win_count;
    end
  end

  assign cur_valid = loc_valid || win_valid;

  // ---------------------------------------------------------------------------
  // Piece source ranges
  // ---------------------------------------------------------------------------

  logic [PIECES-1:0]        pv;
  logic [PIECES-1:0]        copy;
  logic [PIECES-1:0]        ext;
  logic [5:0]               pa       [PIECES];
  logic [5:0]               pl       [PIECES];
  logic [14:0]              pd       [PIECES];
  logic [15:0]              pb       [PIECES];
  logic [1:0]               pk       [PIECES];
  logic [6:0]               dsat     [PIECES];
  logic signed [8:0]        src_lo   [PIECES];
  logic signed [8:0]        src_hi   [PIECES];
  logic [6:0]               ext_last [PIECES];
  logic [3:0]               bank_lo  [PIECES];
  logic [3:0]               bank_cnt [PIECES];
  logic [15:0]              bmask    [PIECES];
  logic [15:0]              bwrap    [PIECES];
  logic [7:0]               row_lo   [PIECES];
  logic [7:0]               row_hi   [PIECES];
  logic [8:0]               word_lo  [PIECES];
  logic [8:0]               word_hi  [PIECES];
  logic [6:0]               fit_need [PIECES];
  logic [5:0]               src_len  [PIECES];

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      pa[q] = cur_piece_start[6*q +: 6];
      pl[q] = cur_piece_len[6*q +: 6];
      pd[q] = cur_piece_dist[15*q +: 15];
      pb[q] = cur_piece_base[16*q +: 16];
      pk[q] = cur_piece_kind[2*q +: 2];
      pv[q] = cur_piece_valid[q] && (pa[q] < cur_limit);
      copy[q] = pv[q] && (pk[q] == KIND_COPY);
      dsat[q] = (pd[q] > 15'd127) ? 7'd127 : pd[q][6:0];

      // External part of the source lies below the window start
      ext[q] = copy[q] && (pd[q] > {9'd0, pa[q]});
      fit_need[q] = {1'b0, pa[q]} + {1'b0, pl[q]};
      if (pd[q] >= {8'd0, fit_need[q]}) begin
        ext_last[q] = pb[q][6:0] + {1'b0, pl[q]} - 7'd1;
      end else begin
        ext_last[q] = cur_pos[6:0] - 7'd1;
      end
      bank_lo[q] = pb[q][6:3];
      bank_cnt[q] = ext_last[q][6:3] - bank_lo[q];
      for (int b = 0; b < 16; b++) begin
        bmask[q][b] = ext[q] && ((4'(b) - bank_lo[q]) <= bank_cnt[q]);
        bwrap[q][b] = 4'(b) < bank_lo[q];
      end
      row_lo[q] = pb[q][14:7];
      row_hi[q] = pb[q][14:7] + 8'd1;
      word_lo[q] = pb[q][15:7];
      word_hi[q] = pb[q][15:7] + 9'd1;

      // Source range relative to the window start, for in-window sources
      src_len[q] = ((pl[q] < dsat[q][5:0]) || dsat[q][6]) ? pl[q] : dsat[q][5:0];
      src_lo[q] = $signed({3'd0, pa[q]}) - $signed({2'd0, dsat[q]});
      src_hi[q] = src_lo[q] + $signed({3'd0, src_len[q]});
    end
  end

  // ---------------------------------------------------------------------------
  // Pairwise split conditions
  // ---------------------------------------------------------------------------

  // split_pair[p][q]: piece q cannot join a sub-window that holds piece p,
  // either for a bank needed at two rows or for a source in copy piece p.

  logic [PIECES-1:0] split_pair [PIECES];

  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      for (int q = 0; q < PIECES; q++) begin
        logic eq_same;
        logic eq_p_high;
        logic eq_q_high;
        logic bank_clash;
        logic overlap;
        eq_same = row_lo[p] == row_lo[q];
        eq_p_high = row_hi[p] == row_lo[q];
        eq_q_high = row_lo[p] == row_hi[q];
        bank_clash = 1'b0;
        for (int b = 0; b < 16; b++) begin
          logic same_row;
          if (bwrap[p][b] == bwrap[q][b]) begin
            same_row = eq_same;
          end else if (bwrap[p][b]) begin
            same_row = eq_p_high;
          end else begin
            same_row = eq_q_high;
          end
          bank_clash = bank_clash || (bmask[p][b] && bmask[q][b] && !same_row);
        end
        overlap = copy[p] && copy[q]
               && ($signed({3'd0, pa[p]}) < src_hi[q])
               && ($signed({2'd0, 1'b0, pa[p]} + {3'd0, pl[p]}) > src_lo[q]);
        split_pair[p][q] = (p < q) && (bank_clash || overlap);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sub-window from the first open piece
  // ---------------------------------------------------------------------------

  logic [PIECES-1:0] open_piece;
  logic [PIECES-1:0] cut_before;
  logic              win_done;
  logic [PW-1:0]     next_first;
  logic [5:0]        sub_first;
  logic [5:0]        sub_end;

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      open_piece[q] = q >= int'(cur_first);
    end
    for (int q = 0; q < PIECES; q++) begin
      logic clash;
      clash = 1'b0;
      for (int p = 0; p < PIECES; p++) begin
        clash = clash || (open_piece[p] && split_pair[p][q]);
      end
      cut_before[q] = (q > int'(cur_first)) && (!pv[q] || clash);
    end
    win_done = 1'b1;
    next_first = '0;
    sub_end = cur_limit;
    for (int q = PIECES - 1; q >= 0; q--) begin
      if (cut_before[q] && pv[q]) begin
        win_done = 1'b0;
        next_first = PW'(q);
        sub_end = pa[q];
      end
    end
    sub_first = pa[cur_first];
  end

  // ---------------------------------------------------------------------------
  // Issue control
  // ---------------------------------------------------------------------------

  logic       drain;
  logic       issue_slot;
  logic       issue;
  logic [5:0] prev_len;
  logic [5:0] issue_rbase;
  logic       loc_load;
  logic       loc_gclk;

  // After a replay nothing new is issued until BANK to OUT are empty, and the
  // first window after it takes no bytes from the result register by slot.

  assign issue_slot  = !hold && !replay_now && !(drain && pipe_busy);
  assign issue       = issue_slot && cur_valid;
  assign agen_ready  = issue_slot && !loc_valid;
  assign issue_rbase = (loc_valid && (cur_first != '0)) ? 6'd0 : prev_len;
  assign loc_load    = issue && !loc_valid && !win_done;
  assign agen_busy   = loc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else if (replay_now) begin
      drain <= 1'b1;
    end else if (!pipe_busy && !hold) begin
      drain <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_len <= 6'd0;
    end else if (replay_now) begin
      prev_len <= 6'd0;
    end else if (issue && win_done) begin
      prev_len <= cur_limit;
    end
  end

  logic loc_drop;
  logic loc_cut;

  assign loc_drop = loc_valid && seq_after(loc_seq_a, acked_next);
  assign loc_cut  = loc_valid && seq_after(loc_seq_b, acked_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
    end else if (replay_now) begin
      loc_valid <= loc_valid && !loc_drop && !(loc_cut && (loc_split <= pa[loc_first]));
    end else if (issue) begin
      loc_valid <= !win_done;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_now) begin
      if (loc_cut && (loc_split < loc_limit)) begin
        loc_limit <= loc_split;
      end
    end else if (loc_load) begin
      loc_limit <= win_count;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !win_done) begin
      loc_first <= next_first;
    end
  end

  lzd_clock_gate u_loc_gate (
    .clk         (clk),
    .enable      (loc_load),
    .test_enable (scan_en),
    .gated_clk   (loc_gclk)
  );

  always_ff @(posedge loc_gclk) begin
    loc_pos         <= win_pos;
    loc_seq_a       <= win_seq_a;
    loc_seq_b       <= win_seq_b;
    loc_split       <= win_split;
    loc_lit         <= win_lit_data;
    loc_slot_piece  <= win_slot_piece;
    loc_piece_valid <= piece_valid;
    loc_piece_kind  <= piece_kind;
    loc_piece_start <= piece_start;
    loc_piece_len   <= piece_len;
    loc_piece_dist  <= piece_dist;
    loc_piece_base  <= piece_base;
  end

  // ---------------------------------------------------------------------------
  // Per-slot source fields
  // ---------------------------------------------------------------------------

  // The remainder (slot - start) mod distance is divided in five steps, the
  // two largest here and the other three in BANK.

  logic [1:0] slot_kind  [32];
  logic [5:0] slot_dist5 [32];
  logic [7:0] slot_rel0  [32];
  logic [6:0] slot_index [32];
  logic [4:0] slot_rem   [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [PW-1:0] p;
      logic [5:0]    rem;
      logic [5:0]    dist5;
      p = cur_slot_piece[PW*j +: PW];
      dist5 = {dsat[p] > 7'd31, dsat[p][4:0]};
      rem = 6'(j) - pa[p];
      for (int k = 4; k >= 3; k--) begin
        if (!dist5[5] && ({5'd0, rem} >= ({5'd0, dist5} << k))) begin
          rem = rem - 6'(dist5 << k);
        end
      end
      slot_kind[j] = pv[p] ? pk[p] : 2'd0;
      slot_dist5[j] = dist5;
      slot_rel0[j] = 8'({2'd0, pa[p]} - {1'b0, dsat[p]});
      slot_index[j] = pb[p][6:0];
      slot_rem[j] = rem[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // BANK stage registers
  // ---------------------------------------------------------------------------

  logic bank_load;
  logic bank_cut;
  logic bank_keep;
  logic [5:0] bank_cut_end;
  logic bank_gclk;
  logic desc_gclk;

  assign bank_load = !hold && issue;

  always_comb begin
    bank_cut_end = bank_end;
    if (seq_after(bank_seq_a, acked_next)) begin
      bank_cut_end = bank_first;
    end else if (seq_after(bank_seq_b, acked_next) && (bank_split < bank_end)) begin
      bank_cut_end = bank_split;
    end
  end

  assign bank_cut  = hold && replay_now && bank_valid;
  assign bank_keep = bank_cut_end > bank_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else if (!hold) begin
      bank_valid <= issue;
    end else if (replay_now) begin
      bank_valid <= bank_valid && bank_keep;
    end
  end

  lzd_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (bank_load || bank_cut),
    .test_enable (scan_en),
    .gated_clk   (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    if (bank_cut) begin
      bank_end <= bank_cut_end;
    end else begin
      bank_pos   <= cur_pos;
      bank_first <= sub_first;
      bank_end   <= sub_end;
      bank_seq_a <= cur_seq_a;
      bank_seq_b <= cur_seq_b;
      bank_split <= cur_split;
      bank_rbase <= issue_rbase;
    end
  end

  lzd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk)
  );

  always_ff @(posedge bank_gclk) begin
    bank_lit <= cur_lit;
    for (int j = 0; j < 32; j++) begin
      bank_kind[2*j +: 2]   <= slot_kind[j];
      bank_dist5[6*j +: 6]  <= slot_dist5[j];
      bank_rel0[8*j +: 8]   <= slot_rel0[j];
      bank_index0[7*j +: 7] <= slot_index[j];
      bank_rem[5*j +: 5]    <= slot_rem[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank addresses
  // ---------------------------------------------------------------------------

  // Each bank takes the row of the first open piece that needs it. A piece
  // beyond the sub-window may set a row nobody reads, which costs nothing.

  logic [15:0] need_bank;
  logic [8:0]  need_word [16];
  logic [8:0]  bank_word [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      need_bank[b] = 1'b0;
      need_word[b] = '0;
      for (int q = PIECES - 1; q >= 0; q--) begin
        if (open_piece[q] && bmask[q][b]) begin
          need_bank[b] = 1'b1;
          need_word[b] = bwrap[q][b] ? word_hi[q] : word_lo[q];
        end
      end
    end
  end

  always_ff @(posedge bank_gclk) begin
    for (int b = 0; b < 16; b++) begin
      bank_word[b] <= need_word[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren <= '0;
    end else if (!hold) begin
      bank_ren <= issue ? need_bank : 16'd0;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_row[7*b +: 7] = bank_word[b][6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight classification
  // ---------------------------------------------------------------------------

  // A word at or above hw_word is not in the macro before this edge, either
  // because it is still in the pipeline or because OUT writes it on this edge.

  logic [15:0] recent;
  logic        rd_gclk;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [12:0] diff;
      diff = {bank_word[b], 4'(b)} - hw_word;
      recent[b] = !diff[12];
    end
  end

  lzd_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (!hold && bank_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_recent <= recent;
  end

endmodule
