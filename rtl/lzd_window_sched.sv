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
  input  logic [255:0]           dec_data,
  input  logic [15:0]            dec_grp_pos,
  input  logic                   dec_full,
  input  logic [8:0]             dec_total,
  input  logic [LANES-1:0]       dec_lane_valid,
  input  logic [LANES-1:0]       dec_lane_lit,
  input  logic [LANES-1:0]       dec_lane_copy,
  input  logic [LANES-1:0]       dec_lane_beyond,
  input  logic [LANES*9-1:0]     dec_lane_off,
  input  logic [LANES*9-1:0]     dec_lane_end,
  input  logic [LANES*5-1:0]     dec_lane_shift,
  input  logic [LANES*14-1:0]    dec_lane_offset_minus1,
  output logic                   dec_consumed,

  input  logic                   replay_now,
  input  logic [7:0]             acked_seq,
  input  logic                   ack_take,
  input  logic [7:0]             ack_port_seq,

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

  localparam int PIECES = 2 * LANES;

  // Positions of queued lanes are kept relative to the window cursor, signed.
  typedef logic signed [9:0] rel_t;

  typedef struct packed {
    logic        valid;
    logic        literal;
    logic        copy;
    rel_t        rel_start;
    rel_t        rel_end;
    logic [4:0]  shift;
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

  // After acked_next: both candidates are compared in parallel and the
  // acknowledgement check only selects, which keeps it off the squash paths.
  function automatic logic after_next(input logic [7:0] seq);
    return ack_take ? seq_after(seq, ack_port_seq) : seq_after(seq, acked_seq);
  endfunction

  // ---------------------------------------------------------------------------
  // Queue registers: W0 holds the window cursor, W1 the group after it
  // ---------------------------------------------------------------------------

  logic          queue_valid [2];
  group_t        queue_group [2];
  logic [255:0]  queue_data  [2];
  lane_t         queue_lane  [2][LANES];
  logic [15:0]   cursor;

  // ---------------------------------------------------------------------------
  // Decoded group, with the bytes-written check
  // ---------------------------------------------------------------------------

  logic          dec_nonempty;
  lane_t         dec_lane [LANES];
  logic [LANES-1:0] dec_unwritten;

  assign dec_nonempty = dec_valid && (dec_total != 9'd0);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [16:0] first_byte;
      first_byte = {1'b0, dec_grp_pos} + {8'd0, dec_lane_off[9*k +: 9]};
      dec_unwritten[k]       = dec_lane_copy[k] && !dec_full && ({3'b000, dec_lane_offset_minus1[14*k +: 14]} >= first_byte);
      dec_lane[k].valid      = dec_lane_valid[k];
      dec_lane[k].literal    = dec_lane_lit[k];
      dec_lane[k].copy       = dec_lane_copy[k] && !dec_lane_beyond[k] && !dec_unwritten[k];
      dec_lane[k].rel_start  = rel_t'({1'b0, dec_lane_off[9*k +: 9]});
      dec_lane[k].rel_end    = rel_t'({1'b0, dec_lane_end[9*k +: 9]});
      dec_lane[k].shift      = dec_lane_shift[5*k +: 5];
      dec_lane[k].distance   = {1'b0, dec_lane_offset_minus1[14*k +: 14]} + 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window sources: the decoded group alone while W0 is empty, else W0 and W1
  // ---------------------------------------------------------------------------

  logic          direct;
  lane_t         view [PIECES];
  logic [255:0]  data_a;
  logic [255:0]  data_b;
  rel_t          source_end;
  logic [5:0]    count;
  logic [15:0]   window_pos;
  logic          window_new;

  assign direct     = !queue_valid[0];
  assign data_a     = direct ? dec_data : queue_data[0];
  assign data_b     = queue_data[1];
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
  // Slot masks and pieces
  // ---------------------------------------------------------------------------

  logic [31:0]      slot_mask [PIECES];
  logic [31:0]      literal_mask [PIECES];
  logic [31:0]      shift_select [PIECES];
  logic [PIECES-1:0] piece_valid_comb;
  logic [5:0]       piece_start_comb [PIECES];
  logic [5:0]       piece_len_comb [PIECES];
  logic [15:0]      piece_base_comb [PIECES];
  logic [PW-1:0]    slot_piece_comb [32];

  function automatic logic [31:0] lane_slots(input logic valid, input rel_t rel_start, input rel_t rel_end);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = valid && (rel_start <= rel_t'(j)) && (rel_t'(j) < rel_end);
    end
    return result;
  endfunction

  function automatic logic [31:0] shift_decode(input logic [4:0] shift);
    logic [31:0] result;
    for (int v = 0; v < 32; v++) begin
      result[v] = (shift == 5'(v));
    end
    return result;
  endfunction

  // Masks of the first lanes are built from both sources and selected after,
  // so the source select is not in front of the compares.
  always_comb begin
    for (int p = 0; p < PIECES; p++) begin
      logic [5:0] piece_end;
      if (p < LANES) begin
        slot_mask[p]    = direct ? lane_slots(dec_lane[p].valid, dec_lane[p].rel_start, dec_lane[p].rel_end) : lane_slots(queue_lane[0][p].valid, queue_lane[0][p].rel_start, queue_lane[0][p].rel_end);
        shift_select[p] = direct ? shift_decode(dec_lane[p].shift) : shift_decode(queue_lane[0][p].shift);
      end else begin
        slot_mask[p]    = lane_slots(view[p].valid, view[p].rel_start, view[p].rel_end);
        shift_select[p] = shift_decode(view[p].shift);
      end
      literal_mask[p]     = slot_mask[p] & {32{view[p].literal}};
      piece_valid_comb[p] = view[p].valid && (view[p].rel_start < rel_t'(32)) && (view[p].rel_end > rel_t'(0));
      piece_start_comb[p] = view[p].rel_start[9] ? 6'd0 : view[p].rel_start[5:0];
      piece_end           = (view[p].rel_end > rel_t'(32)) ? 6'd32 : view[p].rel_end[5:0];
      piece_len_comb[p]   = piece_end - piece_start_comb[p];
      piece_base_comb[p]  = window_pos + {10'd0, piece_start_comb[p]} - {1'b0, view[p].distance};
    end
    for (int j = 0; j < 32; j++) begin
      slot_piece_comb[j] = '0;
      for (int p = 0; p < PIECES; p++) begin
        slot_piece_comb[j] = slot_piece_comb[j] | ({PW{slot_mask[p][j]}} & PW'(p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Literal bytes: slot j of a literal piece takes flit byte j + shift
  // ---------------------------------------------------------------------------

  logic [31:0] byte_select_a [32];
  logic [31:0] byte_select_b [32];
  logic [7:0]  literal_comb [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      for (int b = 0; b < 32; b++) begin
        byte_select_a[j][b] = 1'b0;
        byte_select_b[j][b] = 1'b0;
        for (int p = 0; p < LANES; p++) begin
          byte_select_a[j][b] = byte_select_a[j][b] | (literal_mask[p][j] & shift_select[p][(b - j) & 31]);
          byte_select_b[j][b] = byte_select_b[j][b] | (literal_mask[LANES + p][j] & shift_select[LANES + p][(b - j) & 31]);
        end
      end
      literal_comb[j] = 8'd0;
      for (int b = 0; b < 32; b++) begin
        literal_comb[j] = literal_comb[j] | ({8{byte_select_a[j][b]}} & data_a[8*b +: 8]) | ({8{byte_select_b[j][b]}} & data_b[8*b +: 8]);
      end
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
  logic  advance;
  logic  first_done;
  logic  second_done;
  logic  queue_room;
  rel_t  dec_base;
  lane_t dec_enter [LANES];
  lane_t moved [2][LANES];
  rel_t  moved_end [2];
  rel_t  dec_enter_end;

  assign win_load     = !win_valid || agen_ready;
  assign advance      = win_load && window_new;
  assign first_done   = queue_group[0].rel_end <= rel_t'(32);
  assign second_done  = queue_valid[1] && (queue_group[1].rel_end <= rel_t'(32));
  assign queue_room   = direct || !queue_valid[1] || first_done;
  assign dec_consumed = dec_valid && !replay_now && (!dec_nonempty || (win_load && queue_room));

  // The decoded group starts where the last queued group ends.
  assign dec_base      = (direct ? rel_t'(0) : source_end) - rel_t'(count);
  assign dec_enter_end = dec_base + rel_t'({1'b0, dec_total});

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      dec_enter[k]           = dec_lane[k];
      dec_enter[k].rel_start = dec_lane[k].rel_start + dec_base;
      dec_enter[k].rel_end   = dec_lane[k].rel_end + dec_base;
      dec_enter[k].shift     = dec_lane[k].shift - dec_base[4:0];
      for (int g = 0; g < 2; g++) begin
        moved[g][k]           = queue_lane[g][k];
        moved[g][k].rel_start = queue_lane[g][k].rel_start - rel_t'(count);
        moved[g][k].rel_end   = queue_lane[g][k].rel_end - rel_t'(count);
        moved[g][k].shift     = queue_lane[g][k].shift + count[4:0];
      end
    end
    for (int g = 0; g < 2; g++) begin
      moved_end[g] = queue_group[g].rel_end - rel_t'(count);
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

  logic queue_gclk [2];
  logic queue_load [2];

  for (genvar g = 0; g < 2; g++) begin : g_queue
    assign queue_load[g] = advance && next_valid[g] && (next_source[g] != 2'(g));

    group_t        stored_group;
    logic [255:0]  stored_data;
    lane_t         stored_lane [LANES];

    lzd_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (advance || queue_load[g]),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[g])
    );

    always_ff @(posedge queue_gclk[g]) begin
      if (queue_load[g]) begin
        if (next_source[g] == FROM_DEC) begin
          stored_data          <= dec_data;
          stored_group.seq     <= dec_seq;
          stored_group.rel_end <= dec_enter_end;
          stored_lane          <= dec_enter;
        end else begin
          stored_data          <= queue_data[1];
          stored_group.seq     <= queue_group[1].seq;
          stored_group.rel_end <= moved_end[1];
          stored_lane          <= moved[1];
        end
      end else begin
        stored_group.rel_end <= moved_end[g];
        stored_lane          <= moved[g];
      end
    end

    assign queue_data[g]  = stored_data;
    assign queue_group[g] = stored_group;
    assign queue_lane[g]  = stored_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[g] <= 1'b0;
      end else if (replay_now) begin
        queue_valid[g] <= queue_valid[g] && !after_next(queue_group[g].seq);
      end else if (advance) begin
        queue_valid[g] <= next_valid[g];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // WIN register, cut at the acknowledged flit on a replay
  // ---------------------------------------------------------------------------

  logic win_cut;
  logic win_drop;
  logic win_gclk;

  assign win_drop = replay_now && win_valid && !agen_ready && after_next(win_seq_a);
  assign win_cut  = replay_now && win_valid && !agen_ready && !after_next(win_seq_a) && after_next(win_seq_b);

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
