// -----------------------------------------------------------------------------
// lzd_rollback.sv   Acknowledged sequence, checkpoints and rewind
// -----------------------------------------------------------------------------

module lzd_rollback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         retry_ack_valid,
  input  logic [7:0]   retry_ack_seq,
  input  logic         retry_replay,
  input  logic [7:0]   expected_seq,
  input  logic [7:0]   expected_succ,
  input  logic         flit_accept,

  input  logic         cp_write,
  input  logic [7:0]   cp_seq,
  input  logic [15:0]  cp_pos,
  input  logic         cp_full,

  output logic [7:0]   acked_seq,
  output logic [7:0]   acked_next,
  output logic         replay_now,
  output logic         rewind,
  output logic [15:0]  rewind_pos,
  output logic         rewind_full,
  output logic         credit_hold,
  output logic         status_bad_ack
);

  // ---------------------------------------------------------------------------
  // Acknowledge and replay port registers
  // ---------------------------------------------------------------------------

  // An acknowledgement is checked as it is captured, against the acknowledged
  // and expected sequences that hold after that edge. It is good when after
  // the acknowledged sequence and before the expected one. A replay leaves
  // nothing between the two. The sequence is captured beside its verdict and
  // acked_next selects it or the held value, so no select stands between the
  // retry port and a register.
  logic       ack_valid;
  logic       ack_good;
  logic       ack_good_next;
  logic [7:0] ack_seq;
  logic [7:0] acked_held;
  logic after_acked;
  logic before_expected;

  // A lies 1 to 127 sequences after B. The sign of A - B is taken from a
  // magnitude compare of the low seven bits rather than from the borrow of
  // a subtraction, which the retry port would otherwise ripple through.
  function automatic logic ahead(input logic [7:0] a, input logic [7:0] b);
    logic borrow;
    logic same;
    borrow = 1'b0;
    same   = 1'b1;
    for (int i = 6; i >= 0; i--) begin
      borrow = borrow | (same & ~a[i] & b[i]);
      same   = same & (a[i] ~^ b[i]);
    end
    return (a != b) && !(a[7] ^ b[7] ^ borrow);
  endfunction

  // Both bounds of the expected side are compared from registers, and
  // flit_accept, which comes later, only selects between the two results.
  logic before_current;
  logic before_succ;

  assign after_acked     = ahead(retry_ack_seq, acked_next);
  assign before_current  = ahead(expected_seq, retry_ack_seq);
  assign before_succ     = ahead(expected_succ, retry_ack_seq);
  assign before_expected = flit_accept ? before_succ : before_current;
  assign ack_good_next   = retry_ack_valid && !replay_now && after_acked && before_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid  <= 1'b0;
      ack_good   <= 1'b0;
      acked_held <= 8'd255;
      replay_now <= 1'b0;
    end else begin
      ack_valid  <= retry_ack_valid;
      ack_good   <= ack_good_next;
      acked_held <= acked_next;
      replay_now <= retry_replay;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq <= retry_ack_seq;
  end

  assign acked_next = ack_good ? ack_seq : acked_held;

  // ---------------------------------------------------------------------------
  // Acknowledged sequence
  // ---------------------------------------------------------------------------

  logic [7:0] ack_distance;
  logic       ack_advance;

  assign ack_advance    = ack_good;
  assign ack_distance   = acked_next - acked_seq;
  assign status_bad_ack = ack_valid && !ack_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_seq <= 8'd255;
    end else begin
      acked_seq <= acked_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint table
  // ---------------------------------------------------------------------------

  // A valid bit marks a decoded flit that is not yet acknowledged. Those
  // flits lie in the 32 sequences after the acknowledged one, so an entry
  // never holds two of them.
  logic [31:0] entry_valid;
  logic [15:0] entry_pos  [32];
  logic        entry_full [32];

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_gclk;
    logic [15:0] stored_pos;
    logic        stored_full;

    lzd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (cp_write && (cp_seq[4:0] == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored_pos  <= cp_pos;
      stored_full <= cp_full;
    end

    assign entry_pos[i]  = stored_pos;
    assign entry_full[i] = stored_full;
  end

  // ---------------------------------------------------------------------------
  // Committed pointer
  // ---------------------------------------------------------------------------

  logic [7:0]  cp_distance;
  logic        cp_acked;
  logic        ack_decoded;
  logic [31:0] ack_clear;
  logic [31:0] valid_next;
  logic        acked_decoded;
  logic        acked_decoded_next;
  logic [15:0] committed_pos;
  logic        committed_full;
  logic [15:0] committed_pos_next;
  logic        committed_full_next;

  assign cp_distance       = cp_seq - acked_next;
  assign cp_acked          = cp_write && (cp_distance == 8'd0 || cp_distance[7]);
  assign ack_decoded = ack_advance && entry_valid[acked_next[4:0]] && (ack_distance <= 8'd32);

  // Entries from the old acknowledged sequence up to the new one are retired.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [4:0] slot_distance;
      slot_distance = 5'(i) - acked_seq[4:0] - 5'd1;
      ack_clear[i]  = ack_advance && ((ack_distance > 8'd31) || ({3'd0, slot_distance} < ack_distance));
    end
  end

  always_comb begin
    if (cp_acked) begin
      committed_pos_next  = cp_pos;
      committed_full_next = cp_full;
      acked_decoded_next  = (cp_distance == 8'd0);
    end else if (ack_decoded) begin
      committed_pos_next  = entry_pos[acked_next[4:0]];
      committed_full_next = entry_full[acked_next[4:0]];
      acked_decoded_next  = 1'b1;
    end else begin
      committed_pos_next  = committed_pos;
      committed_full_next = committed_full;
      acked_decoded_next  = acked_decoded && !ack_advance;
    end
    valid_next = entry_valid & ~ack_clear;
    if (cp_write && !cp_acked) begin
      valid_next[cp_seq[4:0]] = 1'b1;
    end
  end

  // A flit checkpointed after the acknowledged one is void after a replay, so
  // every valid bit clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= 32'd0;
      committed_pos  <= 16'd0;
      committed_full <= 1'b0;
      acked_decoded  <= 1'b1;
    end else begin
      entry_valid    <= replay_now ? 32'd0 : valid_next;
      committed_pos  <= committed_pos_next;
      committed_full <= committed_full_next;
      acked_decoded  <= acked_decoded_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Rewind and credit hold
  // ---------------------------------------------------------------------------

  // The rewind is registered and takes the committed pointer as it stands
  // after the replay edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind <= 1'b0;
    end else begin
      rewind <= replay_now && acked_decoded_next;
    end
  end

  assign rewind_pos  = committed_pos;
  assign rewind_full = committed_full;
  assign credit_hold = &entry_valid;

endmodule
