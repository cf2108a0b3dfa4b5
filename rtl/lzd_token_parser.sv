// -----------------------------------------------------------------------------
// lzd_token_parser.sv   Token tables, boundary loop and token decode
// -----------------------------------------------------------------------------

module lzd_token_parser #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [255:0]         head_data,
  input  logic [7:0]           head_seq,
  output logic                 head_take,

  input  logic                 replay_now,
  input  logic [7:0]           acked_seq,
  input  logic [7:0]           acked_next,
  input  logic                 rewind,
  input  logic [15:0]          rewind_pos,
  input  logic                 rewind_full,
  input  logic [14:0]          hist_size,

  output logic                 cp_write,
  output logic [7:0]           cp_seq,
  output logic [15:0]          cp_pos,
  output logic                 cp_full,

  input  logic                 dec_consumed_idle,
  input  logic                 dec_consumed_ready,
  input  logic                 agen_ready,
  output logic                 dec_valid,
  output logic [7:0]           dec_seq,
  output logic [31*8-1:0]      dec_literals,
  output logic [15:0]          dec_grp_pos,
  output logic                 dec_full,
  output logic [8:0]           dec_total,
  output logic [LANES-1:0]     dec_lane_valid,
  output logic [LANES-1:0]     dec_lane_lit,
  output logic [LANES-1:0]     dec_lane_copy,
  output logic [LANES-1:0]     dec_lane_beyond,
  output logic [LANES*9-1:0]   dec_lane_off,
  output logic [LANES*5-1:0]   dec_lane_base,
  output logic [LANES*9-1:0]   dec_lane_spread,
  output logic [LANES*14-1:0]  dec_lane_offset_minus1,

  output logic                 status_overrun,
  output logic                 status_beyond,
  output logic                 parser_empty
);

  localparam logic [5:0] END = 6'd32;

  typedef logic [31:0][5:0] table_t;

  // A table entry is either a later byte position or END, so each
  // composition only looks at positions above p.
  function automatic table_t compose(input table_t outer, input table_t inner);
    table_t result;
    for (int p = 0; p < 32; p++) begin
      result[p] = {inner[p][5], 5'd0};
      for (int q = p + 1; q < 32; q++) begin
        result[p] = result[p] | ({6{inner[p] == 6'(q)}} & outer[q]);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] select_flag(input logic [31:0] flags, input table_t position);
    logic [31:0] result;
    for (int p = 0; p < 32; p++) begin
      result[p] = 1'b0;
      for (int q = p + 1; q < 32; q++) begin
        result[p] = result[p] | ((position[p] == 6'(q)) & flags[q]);
      end
    end
    return result;
  endfunction

  function automatic logic overruns(input logic [7:0] header, input int position);
    return header[7] ? (position >= 30) : (8'(position + 1) + {1'b0, header[6:0]} > 8'd32);
  endfunction

  function automatic logic seq_after(input logic [7:0] seq, input logic [7:0] ref_seq);
    logic [7:0] distance;
    distance = seq - ref_seq;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic       pre1_valid;
  logic       pre2_valid;
  logic       loop_valid;
  logic       pre1_load;
  logic       pre2_load;
  logic       loop_load;
  logic       dec_take;
  logic       loop_last;
  logic [7:0] pre1_seq;
  logic [7:0] pre2_seq;
  logic [7:0] loop_seq;
  logic [7:0] decode_distance;
  logic       decode_in_window;
  logic       dec_new;
  logic       dec_last;

  // At most 32 decoded flits wait for an acknowledgement, so a group is
  // taken only within 32 sequences of the acknowledged one.
  assign decode_distance  = loop_seq - acked_seq;
  assign decode_in_window = decode_distance[7] || (decode_distance <= 8'd32);

  // The stage loads are worked out for every value of the two late inputs,
  // agen_ready (bit 0 of the case) and loop_last (bit 1), and selected by
  // them at the end.
  logic [3:0] dec_take_case;
  logic [3:0] loop_load_case;
  logic [3:0] pre2_load_case;
  logic [3:0] head_take_case;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      dec_take_case[c]  = loop_valid && (!dec_valid || (c[0] ? dec_consumed_ready : dec_consumed_idle)) && decode_in_window && !replay_now;
      loop_load_case[c] = pre2_valid && (!loop_valid || dec_take_case[c]) && !replay_now;
      pre2_load_case[c] = pre1_valid && (!pre2_valid || (loop_load_case[c] && c[1])) && !replay_now;
      head_take_case[c] = (!pre1_valid || pre2_load_case[c]) && !replay_now;
    end
  end

  assign dec_take  = agen_ready ? dec_take_case[1] : dec_take_case[0];
  assign loop_load = agen_ready ? loop_load_case[1] : loop_load_case[0];
  assign pre2_load = loop_last ? (agen_ready ? pre2_load_case[3] : pre2_load_case[2]) : (agen_ready ? pre2_load_case[1] : pre2_load_case[0]);
  assign head_take = loop_last ? (agen_ready ? head_take_case[3] : head_take_case[2]) : (agen_ready ? head_take_case[1] : head_take_case[0]);
  assign pre1_load = head_take && head_valid;

  // ---------------------------------------------------------------------------
  // PRE1: spans, next and next2
  // ---------------------------------------------------------------------------

  // The next2 select is driven by a match of each header against the
  // positions after it, built from the bytes, which is faster than decoding
  // the sum that gives next1.
  table_t      next1_comb;
  table_t      next2_comb;
  logic [31:0] next_match [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0] header;
      logic [7:0] target;
      header = head_data[8*p +: 8];
      target = header[7] ? 8'(p + 3) : 8'(p + 1) + {1'b0, header[6:0]};
      next1_comb[p] = ((header == 8'd0) || (target > 8'd31)) ? END : target[5:0];
      for (int q = 0; q < 32; q++) begin
        if (q <= p) begin
          next_match[p][q] = 1'b0;
        end else if (q == p + 3) begin
          next_match[p][q] = header[7] || (header[6:0] == 7'(q - p - 1));
        end else begin
          next_match[p][q] = !header[7] && (q > p + 1) && (header[6:0] == 7'(q - p - 1));
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      next2_comb[p] = {!(|next_match[p]), 5'd0};
      for (int q = p + 1; q < 32; q++) begin
        next2_comb[p] = next2_comb[p] | ({6{next_match[p][q]}} & next1_comb[q]);
      end
    end
  end

  logic         pre1_gclk;
  logic [255:0] pre1_data;
  table_t       pre1_next1;
  table_t       pre1_next2;

  lzd_clock_gate u_pre1_gate (
    .clk         (clk),
    .enable      (pre1_load),
    .test_enable (scan_en),
    .gated_clk   (pre1_gclk)
  );

  always_ff @(posedge pre1_gclk) begin
    pre1_data  <= head_data;
    pre1_seq   <= head_seq;
    pre1_next1 <= next1_comb;
    pre1_next2 <= next2_comb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre1_valid <= 1'b0;
    end else if (replay_now) begin
      pre1_valid <= pre1_valid && !seq_after(pre1_seq, acked_next);
    end else if (pre1_load) begin
      pre1_valid <= 1'b1;
    end else if (pre2_load) begin
      pre1_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // PRE2: next3 and next4
  // ---------------------------------------------------------------------------

  // Entry k-1 of the set holds the position k tokens ahead. Lane starts use
  // entries 1 to LANES-1 and the boundary loop uses entry LANES.
  table_t next_comb [1:LANES];

  always_comb begin
    next_comb[1] = pre1_next1;
    next_comb[2] = pre1_next2;
    for (int k = 3; k <= LANES; k++) begin
      if (k <= 4) begin
        next_comb[k] = compose(next_comb[k-2], pre1_next2);
      end else begin
        next_comb[k] = compose(next_comb[k-4], next_comb[4]);
      end
    end
  end

  // A group closes the flit when the token after it is an end byte or
  // overruns byte 31, so an overrunning token never takes a group of its own.
  // The flag for the loop target is built beside next4, from next2 twice, so
  // the loop keeps one select.
  logic [31:0] flit_stop;
  logic [31:0] loop_end_comb;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      flit_stop[p] = (pre1_data[8*p +: 8] == 8'd0) || overruns(pre1_data[8*p +: 8], p);
    end
    if (LANES == 4) begin
      loop_end_comb = select_flag(select_flag(flit_stop, pre1_next2), pre1_next2);
    end else if (LANES == 5) begin
      loop_end_comb = select_flag(select_flag(flit_stop, pre1_next1), next_comb[4]);
    end else begin
      loop_end_comb = select_flag(select_flag(flit_stop, pre1_next2), next_comb[4]);
    end
  end

  logic             pre2_gclk;
  logic [255:0]     pre2_data;
  table_t           pre2_next [1:LANES];
  logic [31:0]      pre2_loop_end;

  lzd_clock_gate u_pre2_gate (
    .clk         (clk),
    .enable      (pre2_load),
    .test_enable (scan_en),
    .gated_clk   (pre2_gclk)
  );

  always_ff @(posedge pre2_gclk) begin
    pre2_data          <= pre1_data;
    pre2_seq           <= pre1_seq;
    pre2_next          <= next_comb;
    pre2_loop_end      <= loop_end_comb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre2_valid <= 1'b0;
    end else if (replay_now) begin
      pre2_valid <= pre2_valid && !seq_after(pre2_seq, acked_next);
    end else if (pre2_load) begin
      pre2_valid <= 1'b1;
    end else if (loop_load && loop_last) begin
      pre2_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // LOOP: boundary loop, lane starts
  // ---------------------------------------------------------------------------

  logic [5:0]  token_start;
  logic [5:0]  next_start;
  logic [5:0]  lane_start [LANES+1];
  logic [31:0] lane_select_comb [LANES];
  logic [32:1] lane_after_comb [LANES+1];

  assign next_start = pre2_next[LANES][token_start[4:0]] | {token_start[5], 5'd0};
  assign loop_last  = next_start[5] || (!token_start[5] && pre2_loop_end[token_start[4:0]]);

  always_comb begin
    lane_start[0] = token_start;
    for (int k = 1; k < LANES; k++) begin
      lane_start[k] = pre2_next[k][token_start[4:0]] | {token_start[5], 5'd0};
    end
    lane_start[LANES] = next_start;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < 32; p++) begin
        lane_select_comb[k][p] = (lane_start[k] == 6'(p));
      end
    end
    for (int k = 0; k <= LANES; k++) begin
      for (int i = 1; i <= 32; i++) begin
        lane_after_comb[k][i] = (lane_start[k] < 6'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_start <= 6'd0;
    end else if (replay_now) begin
      if (seq_after(pre2_seq, acked_next)) begin
        token_start <= 6'd0;
      end
    end else if (loop_load) begin
      token_start <= loop_last ? 6'd0 : next_start;
    end
  end

  // Token fields by position, worked out beside the boundary loop
  logic [31:0]      token_ok_comb;
  logic [31:0]      token_overrun_comb;
  logic [31:0]      token_copy_comb;
  logic [31:0][6:0] token_length_comb;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0] header;
      logic       overrun;
      header  = pre2_data[8*p +: 8];
      overrun = overruns(header, p);
      token_ok_comb[p]      = (header != 8'd0) && !overrun;
      token_overrun_comb[p] = (header != 8'd0) && overrun;
      token_copy_comb[p]    = header[7];
      if (!token_ok_comb[p]) begin
        token_length_comb[p] = 7'd0;
      end else if (header[7]) begin
        token_length_comb[p] = {1'b0, header[5:0]} + 7'd1;
      end else begin
        token_length_comb[p] = header[6:0];
      end
    end
  end

  logic             loop_gclk;
  logic [255:0]     loop_data;
  logic             loop_flit_last;
  logic [31:0]      loop_select [LANES];
  logic [32:1]      loop_after [LANES+1];
  logic [31:0]      loop_token_ok;
  logic [31:0]      loop_token_overrun;
  logic [31:0]      loop_token_copy;
  logic [31:0][6:0] loop_token_length;

  lzd_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_load),
    .test_enable (scan_en),
    .gated_clk   (loop_gclk)
  );

  always_ff @(posedge loop_gclk) begin
    loop_data          <= pre2_data;
    loop_seq           <= pre2_seq;
    loop_flit_last     <= loop_last;
    loop_select        <= lane_select_comb;
    loop_after         <= lane_after_comb;
    loop_token_ok      <= token_ok_comb;
    loop_token_overrun <= token_overrun_comb;
    loop_token_copy    <= token_copy_comb;
    loop_token_length  <= token_length_comb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else if (replay_now) begin
      loop_valid <= loop_valid && !seq_after(loop_seq, acked_next);
    end else if (loop_load) begin
      loop_valid <= 1'b1;
    end else if (dec_take) begin
      loop_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // DEC: token fields, output offsets, size checks
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] lane_overrun;
  logic [LANES-1:0] lane_copy;
  logic [LANES-1:0] lane_literal;
  logic [LANES-1:0] lane_beyond;
  logic [6:0]       lane_length [LANES];
  logic [7:0]       lane_byte1 [LANES];
  logic [7:0]       lane_byte2 [LANES];
  logic [4:0]       literal_index_plus [3*LANES];
  logic [13:0]      lane_offset_minus1 [LANES];
  logic [8:0]       lane_prefix [LANES+1];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_ok[k]            = |(loop_select[k] & loop_token_ok);
      lane_overrun[k]       = |(loop_select[k] & loop_token_overrun);
      lane_copy[k]          = |(loop_select[k] & loop_token_copy);
      lane_length[k]        = 7'd0;
      lane_byte1[k]         = 8'd0;
      lane_byte2[k]         = 8'd0;
      for (int p = 0; p < 32; p++) begin
        lane_length[k]        = lane_length[k] | ({7{loop_select[k][p]}} & loop_token_length[p]);
        if (p < 31) begin
          lane_byte1[k] = lane_byte1[k] | ({8{loop_select[k][p]}} & loop_data[8*(p+1) +: 8]);
        end
        if (p < 30) begin
          lane_byte2[k] = lane_byte2[k] | ({8{loop_select[k][p]}} & loop_data[8*(p+2) +: 8]);
        end
      end
      lane_offset_minus1[k] = {lane_byte1[k][5:0], lane_byte2[k]};
      lane_beyond[k]        = lane_ok[k] && lane_copy[k] && ({1'b0, lane_offset_minus1[k]} >= hist_size);
    end
  end

  // First data byte of the group plus a small step, straight from the one-hot
  // start, so the packing distances need no adder.
  always_comb begin
    for (int j = 0; j < 3 * LANES; j++) begin
      literal_index_plus[j] = 5'd0;
      for (int p = 0; p < 31; p++) begin
        literal_index_plus[j] = literal_index_plus[j] | ({5{loop_select[0][p]}} & 5'(p + 1 + j));
      end
    end
  end

  // Output offsets within the group, summed as a tree of lane pairs
  localparam int PAIRS = (LANES + 1) / 2;

  logic [8:0] pair_sum [PAIRS];
  logic [8:0] pair_prefix [PAIRS+1];

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_sum[i] = {2'b00, lane_length[2*i]};
      if (2*i + 1 < LANES) begin
        pair_sum[i] = pair_sum[i] + {2'b00, lane_length[2*i+1]};
      end
    end
    pair_prefix[0] = 9'd0;
    for (int i = 0; i < PAIRS; i++) begin
      pair_prefix[i+1] = pair_prefix[i] + pair_sum[i];
    end
    for (int k = 0; k <= LANES; k++) begin
      if (k % 2 == 0) begin
        lane_prefix[k] = pair_prefix[k/2];
      end else begin
        lane_prefix[k] = pair_prefix[k/2] + {2'b00, lane_length[k-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DEC literal packing: the group's literal bytes move to the front, in order
  // ---------------------------------------------------------------------------

  // Every token before a literal lane is a literal or a copy, so the distance
  // a literal byte moves is the group start plus one byte for each lane before
  // it and two more for each copy among them.
  logic [4:0]       lane_drop [LANES];
  logic [4:0]       lane_base [LANES];
  logic [8:0]       lane_spread [LANES];
  logic [31:0]      byte_keep;
  logic [4:0]       byte_drop [32];
  logic [7:0]       pack_data [6][32];
  logic [4:0]       pack_drop [6][32];

  always_comb begin
    logic [LANES:0] copies;
    logic [4:0]     literal_sum;
    logic [8:0]     copy_sum;
    copies      = (LANES+1)'(1);
    literal_sum = 5'd0;
    copy_sum    = 9'd0;
    for (int k = 0; k < LANES; k++) begin
      lane_literal[k] = lane_ok[k] && !lane_copy[k];
      lane_drop[k]    = 5'd0;
      for (int c = 0; c <= k; c++) begin
        lane_drop[k] = lane_drop[k] | ({5{copies[c]}} & literal_index_plus[k + 2*c]);
      end
      lane_base[k]    = literal_sum;
      lane_spread[k]  = copy_sum;
      copies          = lane_copy[k] ? copies << 1 : copies;
      literal_sum     = literal_sum + (lane_literal[k] ? lane_length[k][4:0] : 5'd0);
      copy_sum        = copy_sum + (lane_copy[k] ? {2'b00, lane_length[k]} : 9'd0);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_keep[i] = 1'b0;
      byte_drop[i] = 5'd0;
      if (i > 0) begin
        for (int k = 0; k < LANES; k++) begin
          if (lane_literal[k] && loop_after[k][i] && !loop_after[k+1][i+1]) begin
            byte_keep[i] = 1'b1;
            byte_drop[i] = byte_drop[i] | lane_drop[k];
          end
        end
      end
      pack_data[0][i] = loop_data[8*i +: 8];
      pack_drop[0][i] = byte_drop[i];
    end
    for (int s = 0; s < 5; s++) begin
      for (int x = 0; x < 32; x++) begin
        logic mover;
        logic stay;
        mover = 1'b0;
        stay  = !pack_drop[s][x][s] && (s > 0 || byte_keep[x]);
        pack_data[s+1][x] = {8{stay}} & pack_data[s][x];
        pack_drop[s+1][x] = {5{stay}} & pack_drop[s][x];
        if (x + (1 << s) < 32) begin
          mover = pack_drop[s][x + (1 << s)][s];
          pack_data[s+1][x] = pack_data[s+1][x] | ({8{mover}} & pack_data[s][x + (1 << s)]);
          pack_drop[s+1][x] = pack_drop[s+1][x] | ({5{mover}} & pack_drop[s][x + (1 << s)]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DEC position: base of the last group plus its length
  // ---------------------------------------------------------------------------

  logic [15:0] position_base;
  logic        position_added;
  logic        position_full;
  logic [15:0] group_position;
  logic        group_full;

  // The last group's length is its dec_total register, counted once a group
  // has been taken since the last rewind.
  assign group_position = position_base + {7'd0, dec_total & {9{position_added}}};
  assign group_full     = position_full || group_position[14];

  // The rewind lands in the cycle after the replay. A rewind means that the
  // acknowledged flit was decoded, so no group of it or of an earlier flit
  // is left in LOOP to be taken in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_base  <= 16'd0;
      position_added <= 1'b0;
      position_full  <= 1'b0;
    end else if (rewind) begin
      position_base  <= rewind_pos;
      position_added <= 1'b0;
      position_full  <= rewind_full;
    end else if (dec_take) begin
      position_base  <= group_position;
      position_added <= 1'b1;
      position_full  <= group_full;
    end
  end

  rewind_without_take : assert property (@(posedge clk) disable iff (!rst_n) !(rewind && dec_take));

  // ---------------------------------------------------------------------------
  // DEC register
  // ---------------------------------------------------------------------------

  logic dec_gclk;

  lzd_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_take),
    .test_enable (scan_en),
    .gated_clk   (dec_gclk)
  );

  always_ff @(posedge dec_gclk) begin
    dec_seq     <= loop_seq;
    dec_last    <= loop_flit_last;
    for (int c = 0; c < 31; c++) begin
      dec_literals[8*c +: 8] <= pack_data[5][c];
    end
    dec_grp_pos <= group_position;
    dec_full    <= group_full;
    dec_total   <= lane_prefix[LANES];
    for (int k = 0; k < LANES; k++) begin
      dec_lane_valid[k]          <= lane_ok[k];
      dec_lane_lit[k]            <= lane_ok[k] && !lane_copy[k];
      dec_lane_copy[k]           <= lane_ok[k] && lane_copy[k];
      dec_lane_beyond[k]         <= lane_beyond[k];
      dec_lane_off[9*k +: 9]     <= lane_prefix[k];
      dec_lane_base[5*k +: 5]    <= lane_base[k];
      dec_lane_spread[9*k +: 9]  <= lane_spread[k];
      dec_lane_offset_minus1[14*k +: 14] <= lane_offset_minus1[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_new   <= 1'b0;
    end else if (replay_now) begin
      dec_valid <= dec_valid && !seq_after(dec_seq, acked_next);
      dec_new   <= 1'b0;
    end else if (dec_take) begin
      dec_valid <= 1'b1;
      dec_new   <= 1'b1;
    end else begin
      dec_valid <= dec_valid && !(agen_ready ? dec_consumed_ready : dec_consumed_idle);
      dec_new   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint of the flit end, one cycle after its last group
  // ---------------------------------------------------------------------------

  logic [15:0] checkpoint_sum;

  assign checkpoint_sum = dec_grp_pos + {7'd0, dec_total};
  // A flit squashed in this cycle may still write its entry: it is after the
  // acknowledged one, so it is neither loaded as the committed pointer nor
  // kept valid, and its entry is rewritten before any read.
  assign cp_write       = dec_valid && dec_new && dec_last;
  assign cp_seq         = dec_seq;
  assign cp_pos         = checkpoint_sum;
  assign cp_full        = dec_full || checkpoint_sum[14];

  // ---------------------------------------------------------------------------
  // Status and occupancy
  // ---------------------------------------------------------------------------

  // A flit that ends on an overrunning token has no group for it, so the
  // group before reports the overrun. Every token takes two bytes or more,
  // so the next start is never below 2*LANES.
  logic tail_overrun;

  always_comb begin
    tail_overrun = 1'b0;
    for (int p = 2 * LANES; p < 32; p++) begin
      tail_overrun = tail_overrun | (loop_after[LANES][p+1] && !loop_after[LANES][p] && loop_token_overrun[p]);
    end
  end

  assign status_overrun = dec_take && (|lane_overrun || tail_overrun);
  assign status_beyond  = dec_take && |lane_beyond;
  assign parser_empty   = !pre1_valid && !pre2_valid && !loop_valid && !dec_valid;

endmodule
