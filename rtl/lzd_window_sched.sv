// -----------------------------------------------------------------------------
// lzd_window_sched.sv   Token queue and 32-byte output windows
// -----------------------------------------------------------------------------

module lzd_window_sched #(
  parameter int LANES = 4,
  parameter int PW    = $clog2(2*LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dec_valid,
  input  logic [7:0]             dec_seq,
  input  logic [31*8-1:0]        dec_literals,
  input  logic [15:0]            dec_grp_pos,
  input  logic                   dec_full,
  input  logic [8:0]             dec_total,
  input  logic [LANES-1:0]       dec_lane_valid,
  input  logic [LANES-1:0]       dec_lane_lit,
  input  logic [LANES-1:0]       dec_lane_copy,
  input  logic [LANES-1:0]       dec_lane_beyond,
  input  logic [LANES*9-1:0]     dec_lane_off,
  input  logic [LANES*5-1:0]     dec_lane_base,
  input  logic [LANES*9-1:0]     dec_lane_spread,
  input  logic [LANES*14-1:0]    dec_lane_offset_minus1,
  output logic                   dec_consumed_idle,
  output logic                   dec_consumed_ready,

  input  logic                   replay_now,
  input  logic [7:0]             acked_next,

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
  input  logic                   agen_ready,

  output logic                   status_unwritten,
  output logic                   sched_empty
);

  localparam int PIECES   = 2 * LANES;
  localparam int LITERALS = 31;
  localparam int REL_BITS = $clog2(2 * LANES * 64 + 64) + 1;

  typedef logic [LITERALS-1:0][7:0] literals_t;

  // Positions of queued lanes are kept relative to the window cursor, signed.
  // A full group can wait behind another, so the range is twice the largest
  // group and a window.
  typedef logic signed [REL_BITS-1:0] rel_t;

  typedef struct packed {
    logic        valid;
    logic        literal;
    logic        copy;
    rel_t        rel_start;
    rel_t        rel_end;
    rel_t        spread;
    logic [4:0]  base;
    logic [14:0] distance;
  } lane_t;

  typedef struct packed {
    logic [7:0]  seq;
    rel_t        rel_end;
  } group_t;

  function automatic logic seq_after(input logic [7:0] seq, input logic [7:0] ref_seq);
    logic [7:0] distance;
    distance = seq - ref_seq;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Queue registers: W0 holds the window cursor, W1 the group after it
  // ---------------------------------------------------------------------------

  logic          queue_valid [2];
  group_t        queue_group [2];
  literals_t     queue_literals [2];
  lane_t         queue_lane  [2][LANES];
  logic [15:0]   cursor;

  // ---------------------------------------------------------------------------
  // Decoded group, with the bytes-written check
  // ---------------------------------------------------------------------------

  logic          dec_nonempty;
  lane_t         dec_lane [LANES];
  logic [LANES-1:0] dec_unwritten;
  logic [8:0]    dec_end [LANES];

  assign dec_nonempty = dec_valid && (dec_total != 9'd0);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      dec_end[k] = (k < LANES - 1) ? dec_lane_off[9*(k+1) +: 9] : dec_total;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [16:0] first_byte;
      first_byte = {1'b0, dec_grp_pos} + {8'd0, dec_lane_off[9*k +: 9]};
      dec_unwritten[k]       = dec_lane_copy[k] && !dec_full && ({3'b000, dec_lane_offset_minus1[14*k +: 14]} >= first_byte);
      dec_lane[k].valid      = dec_lane_valid[k];
      dec_lane[k].literal    = dec_lane_lit[k];
      dec_lane[k].copy       = dec_lane_copy[k] && !dec_lane_beyond[k] && !dec_unwritten[k];
      dec_lane[k].rel_start  = rel_t'({1'b0, dec_lane_off[9*k +: 9]});
      dec_lane[k].rel_end    = rel_t'({1'b0, dec_end[k]});
      dec_lane[k].spread     = rel_t'({1'b0, dec_lane_spread[9*k +: 9]});
      dec_lane[k].base       = dec_lane_base[5*k +: 5];
      dec_lane[k].distance   = {1'b0, dec_lane_offset_minus1[14*k +: 14]} + 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window sources: the decoded group alone while W0 is empty, else W0 and W1
  // ---------------------------------------------------------------------------

  logic          direct;
  lane_t         view [PIECES];
  rel_t          source_end;
  logic [5:0]    count;
  logic [15:0]   window_pos;
  logic          window_new;

  assign direct     = !queue_valid[0];
  assign window_pos = direct ? dec_grp_pos : cursor;
  assign window_new = !replay_now && (direct ? dec_nonempty : 1'b1);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      view[k]               = direct ? dec_lane[k] : queue_lane[0][k];
      view[LANES + k]       = queue_lane[1][k];
      view[LANES + k].valid = queue_lane[1][k].valid && !direct && queue_valid[1];
    end
    if (direct) begin
      source_end = rel_t'({1'b0, dec_total});
    end else if (queue_valid[1]) begin
      source_end = queue_group[1].rel_end;
    end else begin
      source_end = queue_group[0].rel_end;
    end
    count = (source_end > rel_t'(32)) ? 6'd32 : source_end[5:0];
  end

  // ---------------------------------------------------------------------------
  // Pieces and the piece of each slot
  // ---------------------------------------------------------------------------

  logic [PIECES-1:0] piece_valid_comb;
  logic [5:0]       piece_start_comb [PIECES];
  logic [5:0]       piece_len_comb [PIECES];
  logic [15:0]      piece_base_comb [PIECES];
  logic [PW-1:0]    slot_piece_comb [32];

  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      logic [5:0] piece_end;
      piece_valid_comb[p] = view[p].valid && (view[p].rel_start < rel_t'(32)) && (view[p].rel_end > rel_t'(0));
      piece_start_comb[p] = view[p].rel_start[REL_BITS-1] ? 6'd0 : view[p].rel_start[5:0];
      piece_end           = (view[p].rel_end > rel_t'(32)) ? 6'd32 : view[p].rel_end[5:0];
      piece_len_comb[p]   = piece_end - piece_start_comb[p];
      if (p < LANES) begin
        piece_base_comb[p] = direct ? dec_grp_pos + {7'd0, dec_lane_off[9*p +: 9]} - {1'b0, dec_lane[p].distance}
                                    : cursor + {10'd0, piece_start_comb[p]} - {1'b0, view[p].distance};
      end else begin
        piece_base_comb[p] = cursor + {10'd0, piece_start_comb[p]} - {1'b0, view[p].distance};
      end
    end
  end

  // Valid pieces tile the window in order, so a slot belongs to the last
  // valid piece that starts at or before it. Slots past the count read 0.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [PIECES-1:0] begun;
      logic [PIECES-1:0] later;
      for (int p = 0; p < PIECES; p++) begin
        begun[p] = piece_valid_comb[p] && (piece_start_comb[p] <= 6'(j));
      end
      later[PIECES-1] = 1'b0;
      for (int p = PIECES - 2; p >= 0; p--) begin
        later[p] = later[p+1] || begun[p+1];
      end
      slot_piece_comb[j] = '0;
      for (int p = 0; p < PIECES; p++) begin
        slot_piece_comb[j] = slot_piece_comb[j] | ({PW{begun[p] && !later[p] && (6'(j) < count)}} & PW'(p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Literal bytes: each packed array spreads out into the slots
  // ---------------------------------------------------------------------------

  // Side 0 is the decoded group or W0, side 1 is W1. A packed byte moves right
  // by the spread of the last literal lane that starts at or before it. The
  // spread never falls from one byte to the next, so a shifter that takes the
  // largest step first moves every byte without collision. Bytes past the
  // last literal lane carry zero and fall behind the real ones.
  lane_t            side_lane [2][LANES];
  logic             side_on [2];
  literals_t        side_literals [2];
  logic [4:0]       byte_shift [2][LITERALS];
  logic [LITERALS-1:0] byte_far [2];
  logic [4:0]       consumed [2];
  logic [7:0]       spread_data [2][6][32];
  logic [4:0]       spread_shift [2][6][32];
  logic [7:0]       literal_comb [32];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      side_lane[0][k] = direct ? dec_lane[k] : queue_lane[0][k];
      side_lane[1][k] = queue_lane[1][k];
    end
    side_on[0]       = 1'b1;
    side_on[1]       = queue_valid[1];
    side_literals[0] = direct ? literals_t'(dec_literals) : queue_literals[0];
    side_literals[1] = queue_literals[1];
    for (int side = 0; side < 2; side++) begin
      for (int c = 0; c < LITERALS; c++) begin
        logic [LANES-1:0] reach;
        logic [LANES-1:0] later;
        rel_t             spread;
        spread = '0;
        for (int k = 0; k < LANES; k++) begin
          reach[k] = side_lane[side][k].literal && (5'(c) >= side_lane[side][k].base);
        end
        later[LANES-1] = 1'b0;
        for (int k = LANES - 2; k >= 0; k--) begin
          later[k] = later[k+1] || reach[k+1];
        end
        for (int k = 0; k < LANES; k++) begin
          spread = spread | ({REL_BITS{reach[k] && !later[k]}} & side_lane[side][k].spread);
        end
        byte_shift[side][c] = spread[4:0];
        byte_far[side][c]   = !side_on[side] || !(|reach) || (spread[REL_BITS-1:5] != '0);
      end

      // Literal bytes a full window takes from the side, decided by the lane
      // that holds slot 31: a literal lane takes up to the slot, and a copy
      // lane leaves exactly the bytes before it.
      consumed[side] = 5'd0;
      for (int k = 0; k < LANES; k++) begin
        if (side_lane[side][k].valid && (side_lane[side][k].rel_start < rel_t'(32)) && (side_lane[side][k].rel_end > rel_t'(31))) begin
          consumed[side] = consumed[side] | (side_lane[side][k].literal ? 5'(6'd32 - {1'b0, side_lane[side][k].spread[4:0]}) : side_lane[side][k].base);
        end
      end
    end

    for (int side = 0; side < 2; side++) begin
      for (int x = 0; x < 32; x++) begin
        spread_data[side][5][x]  = (x < LITERALS) ? side_literals[side][x] : 8'd0;
        spread_shift[side][5][x] = (x < LITERALS) ? byte_shift[side][x] : 5'd0;
      end
      for (int s = 4; s >= 0; s--) begin
        for (int x = 0; x < 32; x++) begin
          logic mover;
          logic stay;
          mover = 1'b0;
          stay  = !spread_shift[side][s+1][x][s] && (s < 4 || (x < LITERALS && !byte_far[side][x]));
          spread_data[side][s][x]  = {8{stay}} & spread_data[side][s+1][x];
          spread_shift[side][s][x] = {5{stay}} & spread_shift[side][s+1][x];
          if (x >= (1 << s)) begin
            mover = spread_shift[side][s+1][x - (1 << s)][s] && (s < 4 || !byte_far[side][x - (1 << s)]);
            spread_data[side][s][x]  = spread_data[side][s][x] | ({8{mover}} & spread_data[side][s+1][x - (1 << s)]);
            spread_shift[side][s][x] = spread_shift[side][s][x] | ({5{mover}} & spread_shift[side][s+1][x - (1 << s)]);
          end
        end
      end
    end
    for (int j = 0; j < 32; j++) begin
      literal_comb[j] = spread_data[0][0][j] | spread_data[1][0][j];
    end
  end

  // ---------------------------------------------------------------------------
  // Flit boundary inside the window
  // ---------------------------------------------------------------------------

  logic        second_flit;
  logic [5:0]  split_comb;
  logic [7:0]  seq_a_comb;
  logic [7:0]  seq_b_comb;
  logic        second_in_window;

  assign second_in_window = !direct && queue_valid[1] && (queue_group[0].rel_end < rel_t'(32));
  assign second_flit      = second_in_window && (queue_group[1].seq != queue_group[0].seq);
  assign seq_a_comb       = direct ? dec_seq : queue_group[0].seq;
  assign seq_b_comb       = second_flit ? queue_group[1].seq : seq_a_comb;
  assign split_comb       = second_flit ? queue_group[0].rel_end[5:0] : count;

  // ---------------------------------------------------------------------------
  // Queue advance
  // ---------------------------------------------------------------------------

  logic  win_load;
  logic  dec_consumed;
  logic  advance;
  logic  first_done;
  logic  second_done;
  logic  queue_room;
  rel_t  tail_end;
  lane_t dec_enter [2][LANES];
  rel_t  dec_enter_end [2];
  lane_t moved [2][LANES];
  rel_t  moved_end [2];

  assign win_load     = !win_valid || agen_ready;
  assign advance      = win_load && window_new;
  assign first_done   = queue_group[0].rel_end <= rel_t'(32);
  assign second_done  = queue_valid[1] && (queue_group[1].rel_end <= rel_t'(32));
  assign queue_room   = direct || !queue_valid[1] || first_done;
  assign dec_consumed = dec_valid && !replay_now && (!dec_nonempty || (win_load && queue_room));

  // Both outcomes of agen_ready, for the parser to select late
  assign dec_consumed_idle  = dec_valid && !replay_now && (!dec_nonempty || (!win_valid && queue_room));
  assign dec_consumed_ready = dec_valid && !replay_now && (!dec_nonempty || queue_room);

  // The decoded group starts where the last queued group ends. A group still
  // running after the window always leaves a full window, so every carried
  // position moves by 32. The decoded group enters W0 right after a window of
  // its own (direct) or at slot 0 of the next window, and enters W1 behind
  // the group that runs past this window.
  assign tail_end         = queue_valid[1] ? queue_group[1].rel_end : queue_group[0].rel_end;
  assign dec_enter_end[0] = rel_t'({1'b0, dec_total}) - (direct ? rel_t'(32) : rel_t'(0));
  assign dec_enter_end[1] = rel_t'({1'b0, dec_total}) + tail_end - rel_t'(32);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      dec_enter[0][k]           = dec_lane[k];
      dec_enter[0][k].rel_start = dec_lane[k].rel_start - (direct ? rel_t'(32) : rel_t'(0));
      dec_enter[0][k].rel_end   = dec_lane[k].rel_end - (direct ? rel_t'(32) : rel_t'(0));
      dec_enter[0][k].spread    = dec_lane[k].spread - (direct ? rel_t'(32) - rel_t'({1'b0, consumed[0]}) : rel_t'(0));
      dec_enter[0][k].base      = (!direct || dec_lane[k].base > consumed[0]) ? dec_lane[k].base - (direct ? consumed[0] : 5'd0) : 5'd0;
      dec_enter[1][k]           = dec_lane[k];
      dec_enter[1][k].rel_start = dec_lane[k].rel_start + tail_end - rel_t'(32);
      dec_enter[1][k].rel_end   = dec_lane[k].rel_end + tail_end - rel_t'(32);
      dec_enter[1][k].spread    = dec_lane[k].spread + tail_end - rel_t'(32);
      for (int g = 0; g < 2; g++) begin
        moved[g][k]           = queue_lane[g][k];
        moved[g][k].rel_start = queue_lane[g][k].rel_start - rel_t'(32);
        moved[g][k].rel_end   = queue_lane[g][k].rel_end - rel_t'(32);
        moved[g][k].spread    = queue_lane[g][k].spread - rel_t'(32) + rel_t'({1'b0, consumed[g]});
        moved[g][k].base      = (queue_lane[g][k].base > consumed[g]) ? queue_lane[g][k].base - consumed[g] : 5'd0;
      end
    end
    for (int g = 0; g < 2; g++) begin
      moved_end[g] = queue_group[g].rel_end - rel_t'(32);
    end
  end

  // Next contents of W0 and W1
  logic         next_valid [2];
  logic [1:0]   next_source [2];
  localparam logic [1:0] FROM_W0  = 2'd0;
  localparam logic [1:0] FROM_W1  = 2'd1;
  localparam logic [1:0] FROM_DEC = 2'd2;

  always_comb begin
    next_valid[0]  = 1'b0;
    next_valid[1]  = 1'b0;
    next_source[0] = FROM_DEC;
    next_source[1] = FROM_DEC;
    if (direct) begin
      next_valid[0] = dec_total > 9'd32;
    end else if (!first_done) begin
      next_source[0] = FROM_W0;
      next_valid[0]  = 1'b1;
      next_source[1] = queue_valid[1] ? FROM_W1 : FROM_DEC;
      next_valid[1]  = queue_valid[1] || dec_nonempty;
    end else if (queue_valid[1] && !second_done) begin
      next_source[0] = FROM_W1;
      next_valid[0]  = 1'b1;
      next_valid[1]  = dec_nonempty;
    end else begin
      next_valid[0]  = dec_nonempty;
    end
  end

  // Packed array kept in W0: the bytes this window took are shifted out
  literals_t    pack_in;
  logic [4:0]   pack_amount;
  literals_t    pack_stage [6];

  always_comb begin
    if (next_source[0] == FROM_W1) begin
      pack_in     = queue_literals[1];
      pack_amount = consumed[1];
    end else if (next_source[0] == FROM_DEC && !direct) begin
      pack_in     = literals_t'(dec_literals);
      pack_amount = 5'd0;
    end else begin
      pack_in     = side_literals[0];
      pack_amount = consumed[0];
    end
    pack_stage[0] = pack_in;
    for (int s = 0; s < 5; s++) begin
      for (int x = 0; x < LITERALS; x++) begin
        if (!pack_amount[s]) begin
          pack_stage[s+1][x] = pack_stage[s][x];
        end else if (x + (1 << s) < LITERALS) begin
          pack_stage[s+1][x] = pack_stage[s][x + (1 << s)];
        end else begin
          pack_stage[s+1][x] = 8'd0;
        end
      end
    end
  end

  logic queue_gclk [2];
  logic queue_take [2];

  // The selects below leave out agen_ready, which only opens the clock gates
  for (genvar g = 0; g < 2; g++) begin : g_queue
    assign queue_take[g] = next_valid[g] && (next_source[g] != 2'(g));

    group_t        stored_group;
    lane_t         stored_lane [LANES];

    lzd_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[g])
    );

    always_ff @(posedge queue_gclk[g]) begin
      if (queue_take[g]) begin
        if (next_source[g] == FROM_DEC) begin
          stored_group.seq     <= dec_seq;
          stored_group.rel_end <= dec_enter_end[g];
          stored_lane          <= dec_enter[g];
        end else begin
          stored_group.seq     <= queue_group[1].seq;
          stored_group.rel_end <= moved_end[1];
          stored_lane          <= moved[1];
        end
      end else begin
        stored_group.rel_end <= moved_end[g];
        stored_lane          <= moved[g];
      end
    end

    assign queue_group[g] = stored_group;
    assign queue_lane[g]  = stored_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[g] <= 1'b0;
      end else if (replay_now) begin
        queue_valid[g] <= queue_valid[g] && !seq_after(queue_group[g].seq, acked_next);
      end else if (advance) begin
        queue_valid[g] <= next_valid[g];
      end
    end
  end

  w1_behind_w0 : assert property (@(posedge clk) disable iff (!rst_n) !queue_valid[1] || queue_valid[0]);

  // Packed literal arrays
  literals_t w0_literals;
  literals_t w1_literals;
  logic      w1_literal_gclk;

  always_ff @(posedge queue_gclk[0]) begin
    w0_literals <= pack_stage[5];
  end

  lzd_clock_gate u_w1_literal_gate (
    .clk         (clk),
    .enable      (advance && next_valid[1] && (next_source[1] == FROM_DEC)),
    .test_enable (scan_en),
    .gated_clk   (w1_literal_gclk)
  );

  always_ff @(posedge w1_literal_gclk) begin
    w1_literals <= literals_t'(dec_literals);
  end

  assign queue_literals[0] = w0_literals;
  assign queue_literals[1] = w1_literals;

  // ---------------------------------------------------------------------------
  // WIN register, cut at the acknowledged flit on a replay
  // ---------------------------------------------------------------------------

  logic win_cut;
  logic win_drop;
  logic win_gclk;

  assign win_drop = replay_now && win_valid && !agen_ready && seq_after(win_seq_a, acked_next);
  assign win_cut  = replay_now && win_valid && !agen_ready && !seq_after(win_seq_a, acked_next) && seq_after(win_seq_b, acked_next);

  lzd_clock_gate u_win_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (win_gclk)
  );

  always_ff @(posedge win_gclk) begin
    cursor     <= window_pos + {10'd0, count};
    win_pos    <= window_pos;
    win_seq_a  <= seq_a_comb;
    win_split  <= split_comb;
    for (int j = 0; j < 32; j++) begin
      win_lit_data[8*j +: 8]     <= literal_comb[j];
      win_slot_piece[PW*j +: PW] <= slot_piece_comb[j];
    end
    for (int p = 0; p < PIECES; p++) begin
      piece_kind[2*p +: 2]   <= view[p].copy ? 2'd2 : 2'd1;
      piece_start[6*p +: 6]  <= piece_start_comb[p];
      piece_len[6*p +: 6]    <= piece_len_comb[p];
      piece_dist[15*p +: 15] <= view[p].distance;
      piece_base[16*p +: 16] <= piece_base_comb[p];
    end
  end

  // The replay cut rewrites only the fields below, which stay on the free
  // clock because the cut is known too late for a clock gate enable.
  always_ff @(posedge clk) begin
    if (win_cut) begin
      win_count  <= win_split;
      win_seq_b  <= win_seq_a;
      for (int p = 0; p < PIECES; p++) begin
        piece_valid[p] <= piece_valid[p] && (piece_start[6*p +: 6] < win_split);
      end
    end else if (advance) begin
      win_count   <= count;
      win_seq_b   <= seq_b_comb;
      piece_valid <= piece_valid_comb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (replay_now) begin
      win_valid <= win_valid && !agen_ready && !win_drop;
    end else if (win_load) begin
      win_valid <= window_new;
    end
  end

  assign status_unwritten = dec_consumed && |(dec_unwritten & dec_lane_valid);
  assign sched_empty      = !queue_valid[0] && !queue_valid[1] && !win_valid;

endmodule
