// -----------------------------------------------------------------------------
// lzd_overlap_fwd.sv   Source resolution, forwarding select and OUT stage
// -----------------------------------------------------------------------------

module lzd_overlap_fwd #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            bank_valid,
  input  logic [15:0]     bank_pos,
  input  logic [5:0]      bank_first,
  input  logic [5:0]      bank_end,
  input  logic [7:0]      bank_seq_a,
  input  logic [7:0]      bank_seq_b,
  input  logic [5:0]      bank_split,
  input  logic            bank_split_le_first,
  input  logic            bank_split_lt_end,
  input  logic [5:0]      bank_rbase,
  input  logic [32*8-1:0] bank_lit,
  input  logic [32*2-1:0] bank_kind,
  input  logic [31:0]     bank_far,
  input  logic [32*5-1:0] bank_phase,
  input  logic [32*2*LANES-1:0] bank_piece_hot,
  input  logic [2*LANES*5-1:0] bank_start_phase,
  input  logic [2*LANES*5-1:0] bank_piece_start,
  input  logic [2*LANES*8-1:0] bank_piece_dist,

  input  logic [7:0]      acked_next,
  input  logic            replay_now,

  input  logic [1023:0]   merged,
  input  logic            egress_full,
  input  logic            egress_full_next,

  output logic            hold,
  output logic            hold_next,
  output logic            res_valid,
  output logic            rd_valid,
  output logic            read_capture,
  output logic            fwd_valid,
  output logic            out_valid_stage,
  output logic [1023:0]   view,
  output logic            out_go,
  output logic [10:0]     out_start_word,
  output logic [12:0]     out_stop_word,
  output logic [255:0]    push_data,
  output logic [5:0]      push_count
);

  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam logic [1:0] KIND_COPY    = 2'd2;

  localparam logic [1:0] SEL_NONE    = 2'd0;
  localparam logic [1:0] SEL_LITERAL = 2'd1;
  localparam logic [1:0] SEL_RESULT  = 2'd2;
  localparam logic [1:0] SEL_MERGED  = 2'd3;

  function automatic logic seq_after(input logic [7:0] seq, input logic [7:0] ref_seq);
    logic [7:0] diff;
    diff = seq - ref_seq;
    return (diff != 8'd0) && !diff[7];
  endfunction

  // 8-byte word that holds position + slot
  function automatic logic [12:0] word_of(input logic [15:0] pos, input logic [5:0] slot);
    return 13'((pos + {10'd0, slot}) >> 3);
  endfunction

  logic advance;

  assign advance = !hold;

  // ---------------------------------------------------------------------------
  // Replay cuts
  // ---------------------------------------------------------------------------

  // Each stage carries split <= first and split < end as flags, so that a
  // replay cut needs only the two sequence compares against acked_next.

  logic [5:0]  res_first;
  logic [5:0]  res_end;
  logic [7:0]  res_seq_a;
  logic [7:0]  res_seq_b;
  logic [5:0]  res_split;
  logic        res_split_le_first;
  logic        res_split_lt_end;
  logic [5:0]  rd_first;
  logic [5:0]  rd_end;
  logic [7:0]  rd_seq_a;
  logic [7:0]  rd_seq_b;
  logic [5:0]  rd_split;
  logic        rd_split_le_first;
  logic        rd_split_lt_end;
  logic [5:0]  fwd_first;
  logic [5:0]  fwd_end;
  logic [7:0]  fwd_seq_a;
  logic [7:0]  fwd_seq_b;
  logic [5:0]  fwd_split;
  logic        fwd_split_le_first;
  logic        fwd_split_lt_end;
  logic [5:0]  out_first;
  logic [5:0]  out_end;
  logic [7:0]  out_seq_a;
  logic [7:0]  out_seq_b;
  logic [5:0]  out_split;

  logic bank_keep;
  logic bank_to_split;
  logic res_keep;
  logic res_to_split;
  logic rd_keep;
  logic rd_to_split;
  logic fwd_keep;
  logic fwd_to_split;
  logic out_keep;
  logic out_to_split;
  logic out_split_le_first;
  logic out_need_b;

  always_comb begin
    logic bank_a, bank_b, res_a, res_b, rd_a, rd_b, fwd_a, fwd_b, out_a, out_b;
    bank_a = seq_after(bank_seq_a, acked_next);
    bank_b = seq_after(bank_seq_b, acked_next);
    res_a  = seq_after(res_seq_a, acked_next);
    res_b  = seq_after(res_seq_b, acked_next);
    rd_a   = seq_after(rd_seq_a, acked_next);
    rd_b   = seq_after(rd_seq_b, acked_next);
    fwd_a  = seq_after(fwd_seq_a, acked_next);
    fwd_b  = seq_after(fwd_seq_b, acked_next);
    out_a  = seq_after(out_seq_a, acked_next);
    out_b  = seq_after(out_seq_b, acked_next);
    bank_keep     = !replay_now || (!bank_a && !(bank_b && bank_split_le_first));
    bank_to_split = replay_now && !bank_a && bank_b && bank_split_lt_end;
    res_keep      = !replay_now || (!res_a && !(res_b && res_split_le_first));
    res_to_split  = replay_now && !res_a && res_b && res_split_lt_end;
    rd_keep       = !replay_now || (!rd_a && !(rd_b && rd_split_le_first));
    rd_to_split   = replay_now && !rd_a && rd_b && rd_split_lt_end;
    fwd_keep      = !replay_now || (!fwd_a && !(fwd_b && fwd_split_le_first));
    fwd_to_split  = replay_now && !fwd_a && fwd_b && fwd_split_lt_end;
    out_keep      = !replay_now || (!out_a && !(out_b && out_split_le_first));
    out_to_split  = replay_now && !out_a && out_b && out_need_b;
  end

  // ---------------------------------------------------------------------------
  // BANK: source offset of each slot
  // ---------------------------------------------------------------------------

  // The offset is the slot phase plus the last period start of its piece at
  // or below the piece start, one period further back where the slot phase
  // has reached the start phase. Each sum is also compared with the
  // sub-window start beside the phase compare, which marks the copy slots
  // whose source lies in the sub-window.

  localparam int PIECES = 2 * LANES;

  logic [4:0] period_base  [PIECES];
  logic [7:0] period_back  [PIECES];
  logic [7:0] bank_rel     [32];
  logic       bank_far_slot  [32];
  logic       bank_in_window [32];

  // Per-piece sums first, so that each slot adds its phase only once
  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      period_base[q] = bank_piece_start[5*q +: 5] - bank_start_phase[5*q +: 5];
      period_back[q] = {3'd0, period_base[q]} - bank_piece_dist[8*q +: 8];
    end
    for (int j = 0; j < 32; j++) begin
      logic [4:0] phase;
      logic [4:0] start;
      logic [7:0] rel_base;
      logic [7:0] rel_back;
      logic       window_base;
      logic       window_back;
      phase    = bank_phase[5*j +: 5];
      start    = '0;
      rel_base = '0;
      rel_back = '0;
      for (int q = 0; q < PIECES; q++) begin
        if (bank_piece_hot[PIECES*j + q]) begin
          start    = start | bank_start_phase[5*q +: 5];
          rel_base = rel_base | {3'd0, period_base[q]};
          rel_back = rel_back | period_back[q];
        end
      end

      // Both sums are formed beside the phase compare that chooses one
      rel_base    = {3'd0, phase} + rel_base;
      rel_back    = {3'd0, phase} + rel_back;
      window_base = {1'b0, rel_base[6:0]} >= {2'd0, bank_first};
      window_back = !rel_back[7] && ({1'b0, rel_back[6:0]} >= {2'd0, bank_first});
      if (phase >= start) begin
        bank_rel[j]       = rel_back;
        bank_in_window[j] = window_back;
      end else begin
        bank_rel[j]       = rel_base;
        bank_in_window[j] = window_base;
      end
      bank_far_slot[j]  = bank_far[j];
      bank_in_window[j] = bank_in_window[j] && !bank_far[j] && (bank_kind[2*j +: 2] == KIND_COPY);
    end
  end

  // ---------------------------------------------------------------------------
  // RES stage registers
  // ---------------------------------------------------------------------------

  logic [15:0]     res_pos;
  logic [5:0]      res_rbase;
  logic [32*8-1:0] res_lit;
  logic [1:0]      res_kind      [32];
  logic [7:0]      res_rel       [32];
  logic            res_far       [32];
  logic            res_in_window [32];

  logic       res_load;
  logic       res_cut;
  logic       res_desc_gclk;
  logic       res_data_gclk;

  assign res_load = advance && bank_valid;
  assign res_cut  = hold && replay_now && res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= bank_valid && bank_keep;
    end else if (replay_now) begin
      res_valid <= res_valid && res_keep;
    end
  end

  lzd_clock_gate u_res_desc_gate (
    .clk         (clk),
    .enable      (res_load || res_cut),
    .test_enable (scan_en),
    .gated_clk   (res_desc_gclk)
  );

  always_ff @(posedge res_desc_gclk) begin
    if (res_cut) begin
      if (res_to_split) begin
        res_end          <= res_split;
        res_split_lt_end <= 1'b0;
      end
    end else begin
      res_pos            <= bank_pos;
      res_rbase          <= bank_rbase;
      res_first          <= bank_first;
      res_end            <= bank_to_split ? bank_split : bank_end;
      res_seq_a          <= bank_seq_a;
      res_seq_b          <= bank_seq_b;
      res_split          <= bank_split;
      res_split_le_first <= bank_split_le_first;
      res_split_lt_end   <= bank_split_lt_end && !bank_to_split;
    end
  end

  lzd_clock_gate u_res_data_gate (
    .clk         (clk),
    .enable      (res_load),
    .test_enable (scan_en),
    .gated_clk   (res_data_gclk)
  );

  always_ff @(posedge res_data_gclk) begin
    res_lit <= bank_lit;
    for (int j = 0; j < 32; j++) begin
      res_kind[j]      <= bank_kind[2*j +: 2];
      res_rel[j]       <= bank_rel[j];
      res_far[j]       <= bank_far_slot[j];
      res_in_window[j] <= bank_in_window[j];
    end
  end

  // ---------------------------------------------------------------------------
  // RES: sources in copies of the sub-window
  // ---------------------------------------------------------------------------

  // A copy slot whose source lies in a copy slot of its own sub-window takes
  // that slot's source instead, until the source is a literal slot of the
  // sub-window or lies below it. Each hop moves to an earlier piece, so a
  // chain ends within PIECES - 1 hops. A source below the sub-window start is
  // left alone, since the result register already holds the bytes of earlier
  // sub-windows.
  //
  // Each slot first forms the source it gives as the end of a chain: a class
  // and an address (the literal slot, the result slot or the read byte
  // index). Pointer jumping then follows the chains, each step squaring the
  // next-slot map and taking the source one map further on, so that STEPS
  // selects reach 2^STEPS - 1 hops. The selects are driven by slot numbers
  // alone, which keeps the sums off their select lines.

  localparam int STEPS = $clog2(PIECES);

  logic [4:0] hop_next   [STEPS][32];
  logic [8:0] hop_source [STEPS+1][32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [8:0] result_slot;
      logic [6:0] index;
      result_slot = {res_rel[j][7], res_rel[j]} + {3'd0, res_rbase};
      index       = res_pos[6:0] + res_rel[j][6:0];
      hop_next[0][j] = res_in_window[j] ? res_rel[j][4:0] : 5'(j);
      if (res_kind[j] != KIND_COPY) begin
        hop_source[0][j] = {SEL_LITERAL, 7'(j)};
      end else if (!res_far[j] && (result_slot[8:5] == 4'd0)) begin
        hop_source[0][j] = {SEL_RESULT, 2'd0, result_slot[4:0]};
      end else begin
        hop_source[0][j] = {SEL_MERGED, index};
      end
    end
    for (int k = 0; k < STEPS; k++) begin
      for (int j = 0; j < 32; j++) begin
        hop_source[k+1][j] = '0;
        for (int s = 0; s <= j; s++) begin
          if (hop_next[k][j] == 5'(s)) begin
            hop_source[k+1][j] = hop_source[k+1][j] | hop_source[k][s];
          end
        end
        if (k + 1 < STEPS) begin
          hop_next[k+1][j] = '0;
          for (int s = 0; s <= j; s++) begin
            if (hop_next[k][j] == 5'(s)) begin
              hop_next[k+1][j] = hop_next[k+1][j] | hop_next[k][s];
            end
          end
        end
      end
    end
  end

  // Every chain ends within 2^STEPS - 1 hops
  function automatic logic chains_end(input logic [4:0] next [32]);
    for (int j = 0; j < 32; j++) begin
      logic [4:0] slot;
      slot = 5'(j);
      for (int hop = 1; hop < (1 << STEPS); hop++) begin
        slot = next[slot];
      end
      if (next[slot] != slot) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  chain_resolved : assert property (@(posedge clk) disable iff (!rst_n) !res_valid || chains_end(hop_next[0]));

  // ---------------------------------------------------------------------------
  // RD stage registers
  // ---------------------------------------------------------------------------

  logic [15:0]     rd_pos;
  logic [32*8-1:0] rd_lit;
  logic [1:0]      rd_kind    [32];
  logic [1:0]      rd_source  [32];
  logic [6:0]      rd_address [32];

  logic       rd_load;
  logic       rd_cut;
  logic       rd_desc_gclk;
  logic       rd_data_gclk;

  assign rd_load = advance && res_valid;
  assign rd_cut  = hold && replay_now && rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (advance) begin
      rd_valid <= res_valid && res_keep;
    end else if (replay_now) begin
      rd_valid <= rd_valid && rd_keep;
    end
  end

  lzd_clock_gate u_rd_desc_gate (
    .clk         (clk),
    .enable      (rd_load || rd_cut),
    .test_enable (scan_en),
    .gated_clk   (rd_desc_gclk)
  );

  always_ff @(posedge rd_desc_gclk) begin
    if (rd_cut) begin
      if (rd_to_split) begin
        rd_end          <= rd_split;
        rd_split_lt_end <= 1'b0;
      end
    end else begin
      rd_pos            <= res_pos;
      rd_first          <= res_first;
      rd_end            <= res_to_split ? res_split : res_end;
      rd_seq_a          <= res_seq_a;
      rd_seq_b          <= res_seq_b;
      rd_split          <= res_split;
      rd_split_le_first <= res_split_le_first;
      rd_split_lt_end   <= res_split_lt_end && !res_to_split;
    end
  end

  lzd_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (rd_data_gclk)
  );

  always_ff @(posedge rd_data_gclk) begin
    rd_lit <= res_lit;
    for (int j = 0; j < 32; j++) begin
      rd_kind[j]    <= res_kind[j];
      rd_source[j]  <= hop_source[STEPS][j][8:7];
      rd_address[j] <= hop_source[STEPS][j][6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // RD: source class of each slot
  // ---------------------------------------------------------------------------

  // A literal source lies in this sub-window, below the copy slot that reads
  // it, so slot j selects among slots 0..j only, off the FWD loop. Below the
  // sub-window, the bytes held by slot in the result register come first,
  // and everything older comes from the merged read data.

  logic [1:0] sel_kind  [32];
  logic [7:0] sel_lit   [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic       in_sub;
      logic [4:0] lit_slot;
      in_sub = (6'(j) >= rd_first) && (6'(j) < rd_end);
      lit_slot = (rd_kind[j] == KIND_LITERAL) ? 5'(j) : rd_address[j][4:0];
      sel_lit[j] = 8'd0;
      for (int s = 0; s <= j; s++) begin
        if (lit_slot == 5'(s)) begin
          sel_lit[j] = sel_lit[j] | rd_lit[8*s +: 8];
        end
      end
      if (!in_sub) begin
        sel_kind[j] = SEL_NONE;
      end else if (rd_kind[j] == KIND_LITERAL) begin
        sel_kind[j] = SEL_LITERAL;
      end else begin
        sel_kind[j] = rd_source[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FWD stage registers
  // ---------------------------------------------------------------------------

  // The source of each slot is held decoded: one word out of the sixteen
  // merged words and the four words of the result register, and one byte of
  // that word. FWD is then a plain AND-OR select with no decoder in front.

  localparam int WORDS = 20;

  logic [15:0]       fwd_pos;
  logic [7:0]        fwd_lit       [32];
  logic [WORDS-1:0]  fwd_word_hot  [32];
  logic [7:0]        fwd_byte_hot  [32];

  logic [7:0]        pick_lit      [32];
  logic [WORDS-1:0]  pick_word_hot [32];
  logic [7:0]        pick_byte_hot [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      pick_lit[j] = (sel_kind[j] == SEL_LITERAL) ? sel_lit[j] : 8'd0;
      for (int w = 0; w < 16; w++) begin
        pick_word_hot[j][w] = (sel_kind[j] == SEL_MERGED) && (rd_address[j][6:3] == 4'(w));
      end
      for (int w = 0; w < 4; w++) begin
        pick_word_hot[j][16 + w] = (sel_kind[j] == SEL_RESULT) && (rd_address[j][4:3] == 2'(w));
      end
      for (int b = 0; b < 8; b++) begin
        pick_byte_hot[j][b] = rd_address[j][2:0] == 3'(b);
      end
    end
  end

  logic       fwd_load;
  logic       fwd_cut;
  logic       fwd_desc_gclk;
  logic       fwd_data_gclk;

  assign fwd_load     = advance && rd_valid;
  assign fwd_cut      = hold && replay_now && fwd_valid;
  assign read_capture = fwd_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else if (advance) begin
      fwd_valid <= rd_valid && rd_keep;
    end else if (replay_now) begin
      fwd_valid <= fwd_valid && fwd_keep;
    end
  end

  lzd_clock_gate u_fwd_desc_gate (
    .clk         (clk),
    .enable      (fwd_load || fwd_cut),
    .test_enable (scan_en),
    .gated_clk   (fwd_desc_gclk)
  );

  always_ff @(posedge fwd_desc_gclk) begin
    if (fwd_cut) begin
      if (fwd_to_split) begin
        fwd_end          <= fwd_split;
        fwd_split_lt_end <= 1'b0;
      end
    end else begin
      fwd_pos            <= rd_pos;
      fwd_first          <= rd_first;
      fwd_end            <= rd_to_split ? rd_split : rd_end;
      fwd_seq_a          <= rd_seq_a;
      fwd_seq_b          <= rd_seq_b;
      fwd_split          <= rd_split;
      fwd_split_le_first <= rd_split_le_first;
      fwd_split_lt_end   <= rd_split_lt_end && !rd_to_split;
    end
  end

  lzd_clock_gate u_fwd_data_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (scan_en),
    .gated_clk   (fwd_data_gclk)
  );

  always_ff @(posedge fwd_data_gclk) begin
    for (int j = 0; j < 32; j++) begin
      fwd_lit[j]      <= pick_lit[j];
      fwd_word_hot[j] <= pick_word_hot[j];
      fwd_byte_hot[j] <= pick_byte_hot[j];
    end
  end

  // ---------------------------------------------------------------------------
  // FWD: one select per byte
  // ---------------------------------------------------------------------------

  // The result register enters the select as four words only, which keeps
  // the loop from one window to the next short.

  logic [7:0]  result      [32];
  logic [7:0]  fwd_byte    [32];
  logic [63:0] source_word [WORDS];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      source_word[w] = merged[64*w +: 64];
    end
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 8; b++) begin
        source_word[16 + w][8*b +: 8] = result[8*w + b];
      end
    end
    for (int j = 0; j < 32; j++) begin
      logic [63:0] word_pick;
      word_pick = '0;
      for (int w = 0; w < WORDS; w++) begin
        word_pick = word_pick | (source_word[w] & {64{fwd_word_hot[j][w]}});
      end
      fwd_byte[j] = fwd_lit[j];
      for (int b = 0; b < 8; b++) begin
        fwd_byte[j] = fwd_byte[j] | (word_pick[8*b +: 8] & {8{fwd_byte_hot[j][b]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result register, by slot
  // ---------------------------------------------------------------------------

  // Each slot loads only when its sub-window passes FWD, so the slots of the
  // earlier sub-windows of a window, and of the previous window, stay in place.

  logic [31:0] result_load;
  logic [31:0] result_gclk;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      result_load[j] = advance && fwd_valid && (6'(j) >= fwd_first) && (6'(j) < fwd_end);
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_result
    lzd_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load[j]),
      .test_enable (scan_en),
      .gated_clk   (result_gclk[j])
    );

    logic [7:0] slot_byte;

    always_ff @(posedge result_gclk[j]) begin
      slot_byte <= fwd_byte[j];
    end

    assign result[j] = slot_byte;
  end

  // ---------------------------------------------------------------------------
  // OUT stage
  // ---------------------------------------------------------------------------

  logic [6:0]  out_pos;
  logic [12:0] stop_word;
  logic [12:0] split_word;
  logic [12:0] out_split_word;

  logic        out_load;
  logic        out_cut;
  logic        out_acked;
  logic        out_acked_next;
  logic        out_valid_next;
  logic        out_gclk;
  logic [7:0]  need_seq_next;

  assign stop_word  = word_of(fwd_pos, fwd_end);
  assign split_word = word_of(fwd_pos, fwd_split);
  assign out_load   = advance && fwd_valid;
  assign out_cut    = hold && replay_now && out_valid_stage;

  // Only the flits that own bytes of this sub-window must be acknowledged.
  // The test is made a cycle ahead on acked_next, and hold itself is a flop
  // loaded with its next-cycle value, so that every stage enable and
  // agen_ready come from flops. A window that survives a replay cut is
  // acknowledged.

  always_comb begin
    if (advance) begin
      need_seq_next = fwd_split_lt_end ? fwd_seq_b : fwd_seq_a;
      out_valid_next = fwd_valid && fwd_keep;
    end else begin
      need_seq_next = out_need_b ? out_seq_b : out_seq_a;
      out_valid_next = out_valid_stage && out_keep;
    end
  end

  assign out_acked_next = replay_now || !seq_after(need_seq_next, acked_next);
  assign hold_next      = out_valid_next && !(out_acked_next && !egress_full_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_acked       <= 1'b0;
      out_valid_stage <= 1'b0;
      hold            <= 1'b0;
    end else begin
      out_acked       <= out_acked_next;
      out_valid_stage <= out_valid_next;
      hold            <= hold_next;
    end
  end

  assign out_go = out_valid_stage && out_acked && !egress_full;

  lzd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || out_cut),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (out_cut) begin
      if (out_to_split) begin
        out_end       <= out_split;
        out_need_b    <= 1'b0;
        out_stop_word <= out_split_word;
      end
    end else begin
      out_pos            <= fwd_pos[6:0];
      out_first          <= fwd_first;
      out_end            <= fwd_to_split ? fwd_split : fwd_end;
      out_seq_a          <= fwd_seq_a;
      out_seq_b          <= fwd_seq_b;
      out_split          <= fwd_split;
      out_split_le_first <= fwd_split_le_first;
      out_start_word     <= 11'(word_of(fwd_pos, fwd_first));
      out_stop_word      <= fwd_to_split ? split_word : stop_word;
      out_split_word     <= split_word;
      out_need_b         <= fwd_split_lt_end && !fwd_to_split;
    end
  end

  // ---------------------------------------------------------------------------
  // OUT bytes placed by position
  // ---------------------------------------------------------------------------

  // The OUT sub-window is laid over the recent-byte buffer whether or not it
  // is acknowledged yet. Bytes of a window that a replay cuts later land only
  // on positions below the new history boundary, which are never read here.
  // The slots are turned by position bits 4:0 and then dropped into one of
  // two quarters of the buffer.

  logic [31:0]   out_mask;
  logic [8:0]    turned [32];
  logic [8:0]    step   [32];
  logic [7:0]    recent_buffer [128];
  logic          buffer_gclk;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      out_mask[j] = (6'(j) >= out_first) && (6'(j) < out_end);
      turned[j] = {out_mask[j], result[j]};
    end
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 32; j++) begin
        step[j] = turned[(j - (1 << k)) & 31];
      end
      if (out_pos[k]) begin
        turned = step;
      end
    end
    for (int i = 0; i < 128; i++) begin
      logic       low_part;
      logic [1:0] quarter;
      low_part = 5'(i) < out_pos[4:0];
      quarter = out_pos[6:5] + {1'b0, low_part};
      if (out_valid_stage && turned[i % 32][8] && (2'(i / 32) == quarter)) begin
        view[8*i +: 8] = turned[i % 32][7:0];
      end else begin
        view[8*i +: 8] = recent_buffer[i];
      end
    end
  end

  lzd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (out_valid_stage),
    .test_enable (scan_en),
    .gated_clk   (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    for (int i = 0; i < 128; i++) begin
      recent_buffer[i] <= view[8*i +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Egress word
  // ---------------------------------------------------------------------------

  logic [7:0] aligned [32];
  logic [7:0] moved   [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      aligned[j] = result[j] & {8{out_mask[j]}};
    end
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 32; j++) begin
        moved[j] = (j + (1 << k) < 32) ? aligned[(j + (1 << k)) & 31] : 8'd0;
      end
      if (out_first[k]) begin
        aligned = moved;
      end
    end
    for (int j = 0; j < 32; j++) begin
      push_data[8*j +: 8] = aligned[j];
    end
  end

  assign push_count = out_end - out_first;

endmodule
