// -----------------------------------------------------------------------------
// lzd_overlap_fwd.sv   Source resolution, forwarding select and OUT stage
// -----------------------------------------------------------------------------

module lzd_overlap_fwd (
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
  input  logic [5:0]      bank_rbase,
  input  logic [32*8-1:0] bank_lit,
  input  logic [32*2-1:0] bank_kind,
  input  logic [32*6-1:0] bank_dist5,
  input  logic [32*8-1:0] bank_rel0,
  input  logic [32*7-1:0] bank_index0,
  input  logic [32*5-1:0] bank_rem,

  input  logic [7:0]      acked_next,
  input  logic            replay_now,

  input  logic [1023:0]   merged,
  input  logic            egress_full,

  output logic            hold,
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

  // End slot left after a replay cut, equal to first when nothing is left
  function automatic logic [5:0] cut_end(input logic [5:0] first, input logic [5:0] stop,
                                         input logic [7:0] seq_a, input logic [7:0] seq_b,
                                         input logic [5:0] split, input logic [7:0] acked);
    logic [5:0] result;
    result = stop;
    if (seq_after(seq_a, acked)) begin
      result = first;
    end else if (seq_after(seq_b, acked) && (split < stop)) begin
      result = split;
    end
    return result;
  endfunction

  logic advance;

  assign advance = !hold;

  // ---------------------------------------------------------------------------
  // BANK: last remainder steps
  // ---------------------------------------------------------------------------

  logic [4:0] bank_offset [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [5:0] dist5;
      logic [4:0] rem;
      dist5 = bank_dist5[6*j +: 6];
      rem = bank_rem[5*j +: 5];
      for (int k = 2; k >= 0; k--) begin
        if (!dist5[5] && ({5'd0, rem} >= ({5'd0, dist5[4:0]} << k))) begin
          rem = rem - 5'(dist5[4:0] << k);
        end
      end
      bank_offset[j] = rem;
    end
  end

  // ---------------------------------------------------------------------------
  // RD stage registers
  // ---------------------------------------------------------------------------

  logic [15:0]     rd_pos;
  logic [5:0]      rd_first_slot;
  logic [5:0]      rd_end;
  logic [7:0]      rd_seq_a;
  logic [7:0]      rd_seq_b;
  logic [5:0]      rd_split;
  logic [5:0]      rd_rbase;
  logic [32*8-1:0] rd_lit;
  logic [1:0]      rd_kind   [32];
  logic [7:0]      rd_rel0   [32];
  logic [6:0]      rd_index0 [32];
  logic [4:0]      rd_offset [32];

  logic [5:0] bank_keep_end;
  logic [5:0] rd_keep_end;
  logic       rd_load;
  logic       rd_cut;
  logic       rd_desc_gclk;
  logic       rd_data_gclk;

  assign bank_keep_end = replay_now ? cut_end(bank_first, bank_end, bank_seq_a, bank_seq_b, bank_split, acked_next) : bank_end;
  assign rd_keep_end   = cut_end(rd_first_slot, rd_end, rd_seq_a, rd_seq_b, rd_split, acked_next);
  assign rd_load       = advance && bank_valid;
  assign rd_cut        = hold && replay_now && rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (advance) begin
      rd_valid <= bank_valid && (bank_keep_end > bank_first);
    end else if (replay_now) begin
      rd_valid <= rd_valid && (rd_keep_end > rd_first_slot);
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
      rd_end <= rd_keep_end;
    end else begin
      rd_pos        <= bank_pos;
      rd_first_slot <= bank_first;
      rd_end        <= bank_keep_end;
      rd_seq_a      <= bank_seq_a;
      rd_seq_b      <= bank_seq_b;
      rd_split      <= bank_split;
      rd_rbase      <= bank_rbase;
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
      rd_kind[j]   <= bank_kind[2*j +: 2];
      rd_rel0[j]   <= bank_rel0[8*j +: 8];
      rd_index0[j] <= bank_index0[7*j +: 7];
      rd_offset[j] <= bank_offset[j];
    end
  end

  // ---------------------------------------------------------------------------
  // RD: source class of each slot
  // ---------------------------------------------------------------------------

  // A source at or above the sub-window start is a literal slot of this
  // window. Below it, the bytes held by slot in the result register come
  // first, and everything older comes from the merged read data.

  logic [1:0] sel_kind  [32];
  logic [6:0] sel_index [32];
  logic [7:0] rd_rel    [32];
  logic [6:0] rd_index  [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rd_rel[j] = rd_rel0[j] + {3'd0, rd_offset[j]};
      rd_index[j] = rd_index0[j] + {2'd0, rd_offset[j]};
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic       in_sub;
      logic       from_window;
      logic       from_result;
      logic [8:0] result_slot;
      in_sub = (6'(j) >= rd_first_slot) && (6'(j) < rd_end);
      from_window = !rd_rel[j][7] && ({1'b0, rd_rel[j][6:0]} >= {2'd0, rd_first_slot});
      result_slot = {rd_rel[j][7], rd_rel[j]} + {3'd0, rd_rbase};
      from_result = result_slot[8:5] == 4'd0;
      sel_kind[j] = SEL_NONE;
      sel_index[j] = rd_index[j];
      if (!in_sub) begin
        sel_kind[j] = SEL_NONE;
      end else if (rd_kind[j] == KIND_LITERAL) begin
        sel_kind[j] = SEL_LITERAL;
        sel_index[j] = 7'(j);
      end else if (from_window) begin
        sel_kind[j] = SEL_LITERAL;
        sel_index[j] = {2'd0, rd_rel[j][4:0]};
      end else if (from_result) begin
        sel_kind[j] = SEL_RESULT;
        sel_index[j] = {2'd0, result_slot[4:0]};
      end else begin
        sel_kind[j] = SEL_MERGED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FWD stage registers
  // ---------------------------------------------------------------------------

  logic [15:0]     fwd_pos;
  logic [5:0]      fwd_first;
  logic [5:0]      fwd_end;
  logic [7:0]      fwd_seq_a;
  logic [7:0]      fwd_seq_b;
  logic [5:0]      fwd_split;
  logic [32*8-1:0] fwd_lit;
  logic [1:0]      fwd_kind  [32];
  logic [6:0]      fwd_index [32];

  logic [5:0] rd_next_end;
  logic [5:0] fwd_keep_end;
  logic       fwd_load;
  logic       fwd_cut;
  logic       fwd_desc_gclk;
  logic       fwd_data_gclk;

  assign rd_next_end  = replay_now ? rd_keep_end : rd_end;
  assign fwd_keep_end = cut_end(fwd_first, fwd_end, fwd_seq_a, fwd_seq_b, fwd_split, acked_next);
  assign fwd_load     = advance && rd_valid;
  assign fwd_cut      = hold && replay_now && fwd_valid;
  assign read_capture = fwd_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else if (advance) begin
      fwd_valid <= rd_valid && (rd_next_end > rd_first_slot);
    end else if (replay_now) begin
      fwd_valid <= fwd_valid && (fwd_keep_end > fwd_first);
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
      fwd_end <= fwd_keep_end;
    end else begin
      fwd_pos   <= rd_pos;
      fwd_first <= rd_first_slot;
      fwd_end   <= rd_next_end;
      fwd_seq_a <= rd_seq_a;
      fwd_seq_b <= rd_seq_b;
      fwd_split <= rd_split;
    end
  end

  lzd_clock_gate u_fwd_data_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (scan_en),
    .gated_clk   (fwd_data_gclk)
  );

  always_ff @(posedge fwd_data_gclk) begin
    fwd_lit <= rd_lit;
    for (int j = 0; j < 32; j++) begin
      fwd_kind[j]  <= sel_kind[j];
      fwd_index[j] <= sel_index[j];
    end
  end

  // ---------------------------------------------------------------------------
  // FWD: one select per byte
  // ---------------------------------------------------------------------------

  // The result register enters the select as 32 inputs only, which keeps the
  // loop from one window to the next short.

  logic [7:0] result      [32];
  logic [7:0] fwd_byte    [32];
  logic [7:0] outer_byte  [32];
  logic [7:0] result_part [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      outer_byte[j] = 8'd0;
      result_part[j] = 8'd0;
      for (int s = 0; s < 32; s++) begin
        if ((fwd_kind[j] == SEL_LITERAL) && (fwd_index[j][4:0] == 5'(s))) begin
          outer_byte[j] = outer_byte[j] | fwd_lit[8*s +: 8];
        end
      end
      for (int i = 0; i < 128; i++) begin
        if ((fwd_kind[j] == SEL_MERGED) && (fwd_index[j] == 7'(i))) begin
          outer_byte[j] = outer_byte[j] | merged[8*i +: 8];
        end
      end
      for (int s = 0; s < 32; s++) begin
        if ((fwd_kind[j] == SEL_RESULT) && (fwd_index[j][4:0] == 5'(s))) begin
          result_part[j] = result_part[j] | result[s];
        end
      end
      fwd_byte[j] = outer_byte[j] | result_part[j];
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

  logic [15:0] out_pos;
  logic [5:0]  out_first;
  logic [5:0]  out_end;
  logic [7:0]  out_seq_a;
  logic [7:0]  out_seq_b;
  logic [5:0]  out_split;
  logic        out_need_b;
  logic [15:0] start_pos;
  logic [15:0] stop_pos;
  logic [15:0] split_pos;
  logic [12:0] out_split_word;

  logic [5:0]  fwd_next_end;
  logic [5:0]  out_keep_end;
  logic        out_load;
  logic        out_cut;
  logic        out_acked;
  logic        out_gclk;
  logic [7:0]  need_seq_next;

  assign fwd_next_end = replay_now ? fwd_keep_end : fwd_end;
  assign start_pos    = fwd_pos + {10'd0, fwd_first};
  assign stop_pos     = fwd_pos + {10'd0, fwd_end};
  assign split_pos    = fwd_pos + {10'd0, fwd_split};
  assign out_keep_end = cut_end(out_first, out_end, out_seq_a, out_seq_b, out_split, acked_next);
  assign out_load     = advance && fwd_valid;
  assign out_cut      = hold && replay_now && out_valid_stage;

  // Only the flits that own bytes of this sub-window must be acknowledged.
  // The test is made a cycle ahead on acked_next, so that hold comes from
  // flops alone. A window that survives a replay cut is acknowledged.

  always_comb begin
    if (advance) begin
      need_seq_next = (fwd_end > fwd_split) ? fwd_seq_b : fwd_seq_a;
    end else begin
      need_seq_next = out_need_b ? out_seq_b : out_seq_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_acked <= 1'b0;
    end else begin
      out_acked <= replay_now || !seq_after(need_seq_next, acked_next);
    end
  end

  assign out_go = out_valid_stage && out_acked && !egress_full;
  assign hold   = out_valid_stage && !out_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_stage <= 1'b0;
    end else if (advance) begin
      out_valid_stage <= fwd_valid && (fwd_next_end > fwd_first);
    end else if (replay_now) begin
      out_valid_stage <= out_valid_stage && (out_keep_end > out_first);
    end
  end

  lzd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || out_cut),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (out_cut) begin
      out_end    <= out_keep_end;
      out_need_b <= out_keep_end > out_split;
      if (out_keep_end == out_split) begin
        out_stop_word <= out_split_word;
      end
    end else begin
      out_pos    <= fwd_pos;
      out_first  <= fwd_first;
      out_end    <= fwd_next_end;
      out_seq_a  <= fwd_seq_a;
      out_seq_b  <= fwd_seq_b;
      out_split  <= fwd_split;
      out_start_word <= start_pos[13:3];
      out_stop_word  <= (fwd_next_end == fwd_end) ? stop_pos[15:3] : split_pos[15:3];
      out_split_word <= split_pos[15:3];
      out_need_b <= fwd_next_end > fwd_split;
    end
  end

  // ---------------------------------------------------------------------------
  // OUT bytes placed by position
  // ---------------------------------------------------------------------------

  // The OUT sub-window is laid over the recent-byte buffer whether or not it
  // is acknowledged yet. Bytes of a window that a replay cuts later land only
  // on positions below the new history boundary, which are never read here.

  logic [31:0]   out_mask;
  logic [8:0]    placed [128];
  logic [8:0]    turned [128];
  logic [7:0]    recent_buffer [128];
  logic          buffer_gclk;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      out_mask[j] = (6'(j) >= out_first) && (6'(j) < out_end);
    end
    for (int i = 0; i < 128; i++) begin
      if (i < 32) begin
        placed[i] = {out_mask[i], result[i] & {8{out_mask[i]}}};
      end else begin
        placed[i] = 9'd0;
      end
    end
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 128; i++) begin
        turned[i] = placed[(i - (1 << k)) & 127];
      end
      if (out_pos[k]) begin
        placed = turned;
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (out_valid_stage && placed[i][8]) begin
        view[8*i +: 8] = placed[i][7:0];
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
