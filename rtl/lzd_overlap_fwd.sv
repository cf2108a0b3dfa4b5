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
  input  logic [2*LANES-1:0]   bank_piece_far,

  input  logic [7:0]      acked_next,
  input  logic            replay_now,

  input  logic [1023:0]   merged,
  input  logic            egress_full,
  input  logic            egress_full_next,

  output logic            hold,
  output logic            hold_next,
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
  logic rd_keep;
  logic rd_to_split;
  logic fwd_keep;
  logic fwd_to_split;
  logic out_keep;
  logic out_to_split;
  logic out_split_le_first;
  logic out_need_b;

  always_comb begin
    logic bank_a, bank_b, rd_a, rd_b, fwd_a, fwd_b, out_a, out_b;
    bank_a = seq_after(bank_seq_a, acked_next);
    bank_b = seq_after(bank_seq_b, acked_next);
    rd_a   = seq_after(rd_seq_a, acked_next);
    rd_b   = seq_after(rd_seq_b, acked_next);
    fwd_a  = seq_after(fwd_seq_a, acked_next);
    fwd_b  = seq_after(fwd_seq_b, acked_next);
    out_a  = seq_after(out_seq_a, acked_next);
    out_b  = seq_after(out_seq_b, acked_next);
    bank_keep     = !replay_now || (!bank_a && !(bank_b && bank_split_le_first));
    bank_to_split = replay_now && !bank_a && bank_b && bank_split_lt_end;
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
  // has reached the start phase. The read byte index and the result slot
  // follow from it here, so that RD only classifies. A copy read through the
  // piece before it comes with the sum of both distances and a far flag of
  // its own.

  localparam int PIECES = 2 * LANES;

  logic [4:0] period_base  [PIECES];
  logic [7:0] period_back  [PIECES];
  logic [6:0] index_base   [PIECES];
  logic [6:0] index_back   [PIECES];
  logic [8:0] result_base  [PIECES];
  logic [8:0] result_back  [PIECES];
  logic [7:0] bank_rel     [32];
  logic [6:0] bank_index   [32];
  logic [4:0] bank_rslot   [32];
  logic       bank_in_result [32];
  logic       bank_far_slot  [32];

  // Per-piece sums first, so that each slot adds its phase only once
  always_comb begin
    for (int q = 0; q < PIECES; q++) begin
      period_base[q] = bank_piece_start[5*q +: 5] - bank_start_phase[5*q +: 5];
      period_back[q] = {3'd0, period_base[q]} - bank_piece_dist[8*q +: 8];
      index_base[q]  = bank_pos[6:0] + {2'd0, period_base[q]};
      index_back[q]  = bank_pos[6:0] + period_back[q][6:0];
      result_base[q] = {4'd0, period_base[q]} + {3'd0, bank_rbase};
      result_back[q] = {period_back[q][7], period_back[q]} + {3'd0, bank_rbase};
    end
    for (int j = 0; j < 32; j++) begin
      logic [4:0] phase;
      logic [4:0] start;
      logic [7:0] rel_base;
      logic [7:0] rel_back;
      logic [6:0] index_near;
      logic [6:0] index_far;
      logic [8:0] result_near;
      logic [8:0] result_far;
      logic [8:0] result_slot;
      logic       far;
      phase       = bank_phase[5*j +: 5];
      far         = bank_far[j];
      start       = '0;
      rel_base    = '0;
      rel_back    = '0;
      index_near  = '0;
      index_far   = '0;
      result_near = '0;
      result_far  = '0;
      for (int q = 0; q < PIECES; q++) begin
        if (bank_piece_hot[PIECES*j + q]) begin
          start    = start | bank_start_phase[5*q +: 5];
          rel_base = rel_base | {3'd0, period_base[q]};
          rel_back = rel_back | period_back[q];
          far      = far | bank_piece_far[q];
        end
        if (bank_piece_hot[PIECES*j + q]) begin
          index_near = index_near | index_base[q];
          index_far  = index_far | index_back[q];
        end
        if (bank_piece_hot[PIECES*j + q]) begin
          result_near = result_near | result_base[q];
          result_far  = result_far | result_back[q];
        end
      end

      // Both sums are formed beside the phase compare that chooses one
      rel_base    = {3'd0, phase} + rel_base;
      rel_back    = {3'd0, phase} + rel_back;
      index_near  = {2'd0, phase} + index_near;
      index_far   = {2'd0, phase} + index_far;
      result_near = {4'd0, phase} + result_near;
      result_far  = {4'd0, phase} + result_far;
      if (phase >= start) begin
        bank_rel[j]   = rel_back;
        bank_index[j] = index_far;
        result_slot   = result_far;
      end else begin
        bank_rel[j]   = rel_base;
        bank_index[j] = index_near;
        result_slot   = result_near;
      end
      bank_rslot[j]     = result_slot[4:0];
      bank_far_slot[j]  = far;
      bank_in_result[j] = !far && (result_slot[8:5] == 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // RD stage registers
  // ---------------------------------------------------------------------------

  logic [15:0]     rd_pos;
  logic [32*8-1:0] rd_lit;
  logic [1:0]      rd_kind      [32];
  logic [7:0]      rd_rel       [32];
  logic            rd_far       [32];
  logic [6:0]      rd_index     [32];
  logic [4:0]      rd_rslot     [32];
  logic            rd_in_result [32];

  logic       rd_load;
  logic       rd_cut;
  logic       rd_desc_gclk;
  logic       rd_data_gclk;

  assign rd_load = advance && bank_valid;
  assign rd_cut  = hold && replay_now && rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (advance) begin
      rd_valid <= bank_valid && bank_keep;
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
      rd_pos            <= bank_pos;
      rd_first          <= bank_first;
      rd_end            <= bank_to_split ? bank_split : bank_end;
      rd_seq_a          <= bank_seq_a;
      rd_seq_b          <= bank_seq_b;
      rd_split          <= bank_split;
      rd_split_le_first <= bank_split_le_first;
      rd_split_lt_end   <= bank_split_lt_end && !bank_to_split;
    end
  end

  lzd_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (rd_data_gclk)
  );

  always_ff @(posedge rd_data_gclk) begin
    rd_lit <= bank_lit;
    for (int j = 0; j < 32; j++) begin
      rd_kind[j]  <= bank_kind[2*j +: 2];
      rd_rel[j]       <= bank_rel[j];
      rd_far[j]       <= bank_far_slot[j];
      rd_index[j]     <= bank_index[j];
      rd_rslot[j]     <= bank_rslot[j];
      rd_in_result[j] <= bank_in_result[j];
    end
  end

  // ---------------------------------------------------------------------------
  // RD: source class of each slot
  // ---------------------------------------------------------------------------

  // A source at or above the sub-window start is a literal slot of this
  // window, and its byte is taken here, off the FWD loop. Such a slot lies
  // below the copy slot that reads it, so slot j selects among slots 0..j
  // only. Below the sub-window, the bytes held by slot in the result register
  // come first, and everything older comes from the merged read data.

  logic [1:0] sel_kind  [32];
  logic [7:0] sel_lit   [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic       in_sub;
      logic       from_window;
      logic [4:0] lit_slot;
      in_sub = (6'(j) >= rd_first) && (6'(j) < rd_end);
      from_window = !rd_far[j] && !rd_rel[j][7] && ({1'b0, rd_rel[j][6:0]} >= {2'd0, rd_first});
      lit_slot = (rd_kind[j] == KIND_LITERAL) ? 5'(j) : rd_rel[j][4:0];
      sel_lit[j] = 8'd0;
      for (int s = 0; s <= j; s++) begin
        if (lit_slot == 5'(s)) begin
          sel_lit[j] = sel_lit[j] | rd_lit[8*s +: 8];
        end
      end
      if (!in_sub) begin
        sel_kind[j] = SEL_NONE;
      end else if ((rd_kind[j] == KIND_LITERAL) || from_window) begin
        sel_kind[j] = SEL_LITERAL;
      end else if (rd_in_result[j]) begin
        sel_kind[j] = SEL_RESULT;
      end else begin
        sel_kind[j] = SEL_MERGED;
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
        pick_word_hot[j][w] = (sel_kind[j] == SEL_MERGED) && (rd_index[j][6:3] == 4'(w));
      end
      for (int w = 0; w < 4; w++) begin
        pick_word_hot[j][16 + w] = (sel_kind[j] == SEL_RESULT) && (rd_rslot[j][4:3] == 2'(w));
      end
      for (int b = 0; b < 8; b++) begin
        pick_byte_hot[j][b] = rd_in_result[j] ? (rd_rslot[j][2:0] == 3'(b)) : (rd_index[j][2:0] == 3'(b));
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
