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
  input  logic                   hold_next,
  input  logic                   res_valid,
  input  logic                   rd_valid,
  input  logic                   fwd_valid,
  input  logic                   out_valid_stage,
  input  logic [12:0]            hw_word,

  output logic                   bank_valid,
  output logic [15:0]            bank_pos,
  output logic [5:0]             bank_first,
  output logic [5:0]             bank_end,
  output logic [7:0]             bank_seq_a,
  output logic [7:0]             bank_seq_b,
  output logic [5:0]             bank_split,
  output logic                   bank_split_le_first,
  output logic                   bank_split_lt_end,
  output logic [5:0]             bank_rbase,
  output logic [32*8-1:0]        bank_lit,
  output logic [32*2-1:0]        bank_kind,
  output logic [31:0]            bank_far,
  output logic [32*5-1:0]        bank_phase,
  output logic [32*2*LANES-1:0]  bank_piece_hot,
  output logic [2*LANES*5-1:0]   bank_start_phase,
  output logic [2*LANES*5-1:0]   bank_piece_start,
  output logic [2*LANES*8-1:0]   bank_piece_dist,

  output logic [15:0]            read_ren,
  output logic [16*7-1:0]        read_row,
  output logic [15:0]            rd_recent,
  output logic                   agen_busy
);

  localparam int PIECES = 2 * LANES;
  localparam int PAIRS  = PIECES * (PIECES - 1) / 2;

  localparam logic [1:0] KIND_COPY  = 2'd2;

  function automatic logic seq_after(input logic [7:0] seq, input logic [7:0] ref_seq);
    logic [7:0] diff;
    diff = seq - ref_seq;
    return (diff != 8'd0) && !diff[7];
  endfunction

  // Only pairs p < q can split, so the held matrix keeps those alone
  function automatic int pair_index(input int p, input int q);
    return q * (q - 1) / 2 + p;
  endfunction

  // Word positions compare on their 13-bit difference, because they wrap
  function automatic logic word_below(input logic [12:0] word, input logic [12:0] bound);
    return 1'((word - bound) >> 12);
  endfunction

  // ---------------------------------------------------------------------------
  // Piece ranges of the incoming window
  // ---------------------------------------------------------------------------

  logic [PIECES-1:0]        pv;
  logic [PIECES-1:0]        copy;
  logic [PIECES-1:0]        ext;
  logic [5:0]               pa       [PIECES];
  logic [5:0]               pl       [PIECES];
  logic [14:0]              pd       [PIECES];
  logic [15:0]              pb       [PIECES];
  logic [1:0]               pk       [PIECES];
  logic [5:0]               cnt_full [PIECES];
  logic [5:0]               cnt_part [PIECES];
  logic [3:0]               bank_lo  [PIECES];
  logic [3:0]               bank_cnt [PIECES];
  logic [15:0]              bmask    [PIECES];
  logic [15:0]              bwrap    [PIECES];
  logic [7:0]               row_lo   [PIECES];
  logic [7:0]               row_hi   [PIECES];
  logic [8:0]               word_lo  [PIECES];
  logic [8:0]               word_up  [PIECES];
  logic [6:0]               fit_need [PIECES];

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      pa[q] = piece_start[6*q +: 6];
      pl[q] = piece_len[6*q +: 6];
      pd[q] = piece_dist[15*q +: 15];
      pb[q] = piece_base[16*q +: 16];
      pk[q] = piece_kind[2*q +: 2];
      pv[q] = piece_valid[q] && (pa[q] < win_count);
      copy[q] = pv[q] && pk[q][1];

      // External part of the source lies below the window start
      ext[q] = copy[q] && (pd[q] > {9'd0, pa[q]});
      // Banks after the first: the external bytes run from base for len
      // bytes, or up to the window start when the source reaches into it.
      // Both counts are formed at once and chosen by the reach compare.
      fit_need[q] = {1'b0, pa[q]} + {1'b0, pl[q]};
      cnt_full[q] = 6'({3'd0, pb[q][2:0]} + pl[q] - 6'd1);
      cnt_part[q] = 6'({3'd0, pb[q][2:0]} + pd[q][5:0] - pa[q] - 6'd1);
      bank_lo[q] = pb[q][6:3];
      bank_cnt[q] = (pd[q] >= {8'd0, fit_need[q]}) ? {1'b0, cnt_full[q][5:3]} : {1'b0, cnt_part[q][5:3]};
      for (int b = 0; b < 16; b++) begin
        bmask[q][b] = ext[q] && ((4'(b) - bank_lo[q]) <= bank_cnt[q]);
        bwrap[q][b] = 4'(b) < bank_lo[q];
      end
      row_lo[q] = pb[q][14:7];
      row_hi[q] = pb[q][14:7] + 8'd1;
      word_lo[q] = pb[q][15:7];
      word_up[q] = pb[q][15:7] + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pairwise split conditions
  // ---------------------------------------------------------------------------

  // split_pair[p][q]: piece q cannot join a sub-window that holds piece p,
  // because both need one bank at different rows. A source in another copy
  // of the window never splits, since RES resolves it.

  logic [PIECES-1:0] split_pair [PIECES];
  logic              new_done;

  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      for (int q = 0; q < PIECES; q++) begin
        logic eq_same;
        logic eq_p_high;
        logic eq_q_high;
        logic bank_clash;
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
        split_pair[p][q] = (p < q) && bank_clash;
      end
    end
    new_done = 1'b1;
    for (int q = 0; q < PIECES; q++) begin
      for (int p = 0; p < PIECES; p++) begin
        if (split_pair[p][q] && pv[q]) begin
          new_done = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held window
  // ---------------------------------------------------------------------------

  // Every window taken is kept here with its split matrix while its
  // sub-windows pass BANK. The end of the sub-window in BANK is found from
  // these flops during BANK, so the cut search is off the path from WIN.

  logic                  loc_more;
  logic [PW-1:0]         loc_first;
  logic [5:0]            loc_limit;
  logic [15:0]           loc_pos;
  logic [7:0]            loc_seq_a;
  logic [7:0]            loc_seq_b;
  logic [5:0]            loc_split;
  logic [PIECES-1:0]     loc_piece_valid;
  logic [5:0]            loc_pa    [PIECES];
  logic [PAIRS-1:0]      loc_pair;
  logic [15:0]           loc_bmask [PIECES];
  logic [3:0]            loc_lo    [PIECES];
  logic [8:0]            loc_word  [PIECES];
  logic [8:0]            loc_word_up [PIECES];
  logic                  loc_gclk;

  // ---------------------------------------------------------------------------
  // Sub-window cuts of the held window
  // ---------------------------------------------------------------------------

  // cut_at[f][q]: piece q starts a new sub-window when the sub-window starts
  // at piece f.

  logic [PIECES-1:0] lpv;
  logic [PIECES-1:0] cut_at    [PIECES];
  logic [PIECES-1:0] any_after;
  logic [PIECES-1:0] cut_here;
  logic              cut_found;
  logic [PW-1:0]     cut_piece;
  logic              more_after_cut;

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      lpv[q] = loc_piece_valid[q] && (loc_pa[q] < loc_limit);
    end
    for (int f = 0; f < PIECES; f++) begin
      for (int q = 0; q < PIECES; q++) begin
        logic clash;
        clash = 1'b0;
        for (int p = 0; p < PIECES; p++) begin
          if ((p >= f) && (p < q)) begin
            clash = clash || loc_pair[pair_index(p, q)];
          end
        end
        cut_at[f][q] = (q > f) && lpv[q] && clash;
      end
      any_after[f] = |cut_at[f];
    end
    cut_here = cut_at[loc_first];
    cut_found = |cut_here;
    cut_piece = '0;
    for (int q = PIECES - 1; q >= 0; q--) begin
      if (cut_here[q]) begin
        cut_piece = PW'(q);
      end
    end
    more_after_cut = any_after[cut_piece];
    bank_end = cut_found ? loc_pa[cut_piece] : loc_limit;
  end

  assign bank_pos          = loc_pos;
  assign bank_seq_a        = loc_seq_a;
  assign bank_seq_b        = loc_seq_b;
  assign bank_split        = loc_split;
  assign bank_split_lt_end = loc_split < bank_end;

  // ---------------------------------------------------------------------------
  // Issue control
  // ---------------------------------------------------------------------------

  // agen_ready is a flop: it is loaded with the next-cycle values of hold,
  // the pending sub-windows and the drain block. During a replay cycle it is
  // withheld, and a window taken at the replay edge is cut here. A window
  // without slots is taken and dropped, and leaves the held window alone, so
  // that the next window still finds its predecessor's length.

  logic drain;
  logic block;
  logic issue_new;
  logic win_live;
  logic issue_try;
  logic issue_loc;
  logic issue_any;
  logic more_next;
  logic bank_valid_next;
  logic busy_next;
  logic drain_next;
  logic ready_next;
  logic pipe_busy;
  logic win_drop;
  logic win_cut;
  logic loc_drop;
  logic loc_cut;
  logic [5:0] win_keep;
  logic [5:0] loc_keep;

  assign pipe_busy = bank_valid || res_valid || rd_valid || fwd_valid || out_valid_stage;
  assign block     = drain && pipe_busy;
  assign issue_new = win_valid && agen_ready;
  assign win_live  = win_count != 6'd0;
  assign issue_try = loc_more && !hold && !block;
  assign issue_loc = issue_try && cut_found;
  assign issue_any = issue_new || issue_try;
  assign agen_busy = loc_more;

  assign win_drop = replay_now && seq_after(win_seq_a, acked_next);
  assign win_cut  = replay_now && seq_after(win_seq_b, acked_next);
  assign loc_drop = replay_now && seq_after(loc_seq_a, acked_next);
  assign loc_cut  = replay_now && seq_after(loc_seq_b, acked_next);

  always_comb begin
    win_keep = win_count;
    if (win_drop) begin
      win_keep = 6'd0;
    end else if (win_cut && (win_split < win_count)) begin
      win_keep = win_split;
    end
    loc_keep = loc_limit;
    if (loc_drop) begin
      loc_keep = 6'd0;
    end else if (loc_cut && (loc_split < loc_limit)) begin
      loc_keep = loc_split;
    end
  end

  always_comb begin
    if (issue_new) begin
      bank_valid_next = win_live && !win_drop;
      more_next = win_live && !new_done;
    end else if (issue_try) begin
      bank_valid_next = cut_found && !loc_drop && !(loc_cut && (loc_split <= loc_pa[cut_piece]));
      more_next = cut_found && more_after_cut;
    end else begin
      bank_valid_next = hold && bank_valid && !loc_drop && !(loc_cut && bank_split_le_first);
      more_next = loc_more;
    end
  end

  // Next-cycle busy and drain, taken without a replay (a replay withholds
  // agen_ready anyway)
  assign busy_next  = issue_new || issue_loc || (hold && bank_valid)
                   || (hold ? (res_valid || rd_valid || fwd_valid || out_valid_stage)
                            : (bank_valid || res_valid || rd_valid || fwd_valid));
  assign drain_next = drain && (pipe_busy || hold);
  assign ready_next = !hold_next && !more_next && !replay_now && !(drain_next && busy_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain      <= 1'b0;
      loc_more   <= 1'b0;
      bank_valid <= 1'b0;
      agen_ready <= 1'b0;
      loc_limit  <= 6'd0;
    end else begin
      if (replay_now) begin
        drain <= 1'b1;
      end else if (!pipe_busy && !hold) begin
        drain <= 1'b0;
      end
      loc_more   <= more_next;
      bank_valid <= bank_valid_next;
      agen_ready <= ready_next;
      loc_limit  <= (issue_new && win_live) ? win_keep : loc_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      loc_first <= '0;
    end else if (issue_try) begin
      loc_first <= cut_piece;
    end
  end

  lzd_clock_gate u_loc_gate (
    .clk         (clk),
    .enable      (issue_new && win_live),
    .test_enable (scan_en),
    .gated_clk   (loc_gclk)
  );

  always_ff @(posedge loc_gclk) begin
    for (int q = 1; q < PIECES; q++) begin
      for (int p = 0; p < q; p++) begin
        loc_pair[pair_index(p, q)] <= split_pair[p][q];
      end
    end
    loc_pos         <= win_pos;
    loc_seq_a       <= win_seq_a;
    loc_seq_b       <= win_seq_b;
    loc_split       <= win_split;
    loc_piece_valid <= piece_valid;
    for (int q = 0; q < PIECES; q++) begin
      loc_pa[q]    <= pa[q];
      loc_bmask[q] <= bmask[q];
      loc_lo[q]    <= bank_lo[q];
      loc_word[q]  <= word_lo[q];
      loc_word_up[q] <= word_up[q];
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slot source fields
  // ---------------------------------------------------------------------------

  // The source offset of slot j in copy piece (a, d) is a - d + (j - a) mod d.
  // It is split into phases that need no division per slot: j mod d depends
  // on d alone for a fixed slot, a mod d is found once per piece, and the
  // offset is then j mod d plus one of two per-piece constants, which BANK
  // forms and chooses by comparing the two phases. Distances of 32 and more
  // leave both phases unreduced. The offset is kept modulo 256 with a far
  // flag beyond 127.

  function automatic logic [4:0] phase_of(input logic [4:0] value, input logic [5:0] dist5);
    logic [9:0] rem;
    rem = {5'd0, value};
    if (!dist5[5] && (dist5[4:0] != 5'd0)) begin
      for (int k = 4; k >= 0; k--) begin
        if (rem >= ({5'd0, dist5[4:0]} << k)) begin
          rem = rem - ({5'd0, dist5[4:0]} << k);
        end
      end
    end
    return rem[4:0];
  endfunction

  logic [5:0] piece_dist5  [PIECES];
  logic [4:0] start_phase  [PIECES];

  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      piece_dist5[q] = {pd[q] > 15'd31, pd[q][4:0]};
      start_phase[q] = phase_of(pa[q][4:0], piece_dist5[q]);
    end
  end

  logic [1:0] slot_kind  [32];
  logic       slot_far   [32];
  logic [4:0] slot_phase [32];
  logic [PIECES-1:0] slot_piece_hot [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [PW-1:0] p;
      p = win_slot_piece[PW*j +: PW];
      slot_piece_hot[j] = PIECES'(1) << p;
      slot_kind[j] = pv[p] ? (pk[p][1] ? KIND_COPY : pk[p]) : 2'd0;
      slot_far[j] = pd[p] > 15'd127;
      slot_phase[j] = phase_of(5'(j), piece_dist5[p]);
    end
  end

  // ---------------------------------------------------------------------------
  // BANK stage registers
  // ---------------------------------------------------------------------------

  logic bank_gclk;
  logic slot_gclk;

  lzd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (bank_gclk)
  );

  always_ff @(posedge bank_gclk) begin
    if (issue_new) begin
      bank_first          <= 6'd0;
      bank_rbase          <= loc_limit;
      bank_split_le_first <= win_split == 6'd0;
    end else begin
      bank_first          <= loc_pa[cut_piece];
      bank_rbase          <= 6'd0;
      bank_split_le_first <= loc_split <= loc_pa[cut_piece];
    end
  end

  lzd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue_new),
    .test_enable (scan_en),
    .gated_clk   (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    bank_lit <= win_lit_data;
    for (int j = 0; j < 32; j++) begin
      bank_kind[2*j +: 2]                <= slot_kind[j];
      bank_far[j]                        <= slot_far[j];
      bank_phase[5*j +: 5]               <= slot_phase[j];
      bank_piece_hot[PIECES*j +: PIECES] <= slot_piece_hot[j];
    end
    for (int q = 0; q < PIECES; q++) begin
      bank_start_phase[5*q +: 5] <= start_phase[q];
      bank_piece_start[5*q +: 5] <= pa[q][4:0];
      bank_piece_dist[8*q +: 8]  <= pd[q][7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank addresses
  // ---------------------------------------------------------------------------

  // Each bank takes the row of the first open piece that needs it. A piece
  // beyond the sub-window may set a row nobody reads, which costs nothing.
  // Every piece holds its word and the word after it, so that the choice of
  // row is a plain select, not an increment behind the piece select.

  logic [15:0] new_bank;
  logic [15:0] bank_ren;
  logic [8:0]  new_word  [16];
  logic [15:0] loc_bank;
  logic [8:0]  loc_need  [16];
  logic [8:0]  bank_word [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      new_bank[b] = 1'b0;
      new_word[b] = '0;
      loc_bank[b] = 1'b0;
      loc_need[b] = '0;
      for (int q = PIECES - 1; q >= 0; q--) begin
        if (bmask[q][b]) begin
          new_bank[b] = 1'b1;
          new_word[b] = bwrap[q][b] ? word_up[q] : word_lo[q];
        end
        if ((q >= int'(cut_piece)) && loc_bmask[q][b]) begin
          loc_bank[b] = 1'b1;
          loc_need[b] = (4'(b) < loc_lo[q]) ? loc_word_up[q] : loc_word[q];
        end
      end
    end
  end

  always_ff @(posedge bank_gclk) begin
    for (int b = 0; b < 16; b++) begin
      bank_word[b] <= issue_new ? new_word[b] : loc_need[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren <= '0;
    end else if (!hold) begin
      bank_ren <= issue_new ? new_bank : (issue_loc ? loc_bank : 16'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // RES stage: read address
  // ---------------------------------------------------------------------------

  // The banks are read at the edge that ends RES, so that the read data meet
  // the resolved sources in RD.

  logic [15:0] res_ren;
  logic [8:0]  res_word [16];
  logic        res_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ren <= '0;
    end else if (!hold) begin
      res_ren <= bank_ren;
    end
  end

  lzd_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (!hold && bank_valid),
    .test_enable (scan_en),
    .gated_clk   (res_gclk)
  );

  always_ff @(posedge res_gclk) begin
    res_word <= bank_word;
  end

  assign read_ren = res_ren;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      read_row[7*b +: 7] = res_word[b][6:0];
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
      recent[b] = !word_below({res_word[b], 4'(b)}, hw_word);
    end
  end

  lzd_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (!hold && res_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_recent <= recent;
  end

endmodule
