// -----------------------------------------------------------------------------
// lzd_flit_ingress.sv   Flit port, flit FIFO and credits
// -----------------------------------------------------------------------------

module lzd_flit_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          flit_valid,
  input  logic [255:0]  flit_data,
  input  logic [7:0]    flit_seq,
  input  logic          flit_replay,
  output logic          credit_return,

  input  logic          running,
  input  logic          credit_hold,
  input  logic          replay_now,
  input  logic [7:0]    acked_next,

  output logic          head_valid,
  output logic [255:0]  head_data,
  output logic [7:0]    head_seq,
  input  logic          head_take,

  output logic [7:0]    expected_seq,
  output logic [7:0]    expected_succ,
  output logic          flit_accept,
  output logic          status_bad_seq,
  output logic          status_no_credit,
  output logic          ingress_empty
);

  // ---------------------------------------------------------------------------
  // IN port registers
  // ---------------------------------------------------------------------------

  logic          in_valid;
  logic [255:0]  in_data;
  logic [7:0]    in_seq;
  logic          in_replay;
  logic          in_gclk;

  lzd_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data   <= flit_data;
    in_seq    <= flit_seq;
    in_replay <= flit_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= flit_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit, sequence and replay checks
  // ---------------------------------------------------------------------------

  logic [3:0] credits_out;
  logic       replay_pending;
  logic       credit_held;
  logic       consume;
  logic       sequence_ok;
  logic       accept;

  // The credit granted at the transfer edge of the flit in IN is not its own,
  // because the link sees that credit only in the next cycle. Taking it would
  // leave the link one credit above credits_out.
  assign credit_held      = credits_out > {3'd0, credit_return};
  assign consume          = in_valid && credit_held;
  assign sequence_ok      = (in_seq == expected_seq) && (in_replay == replay_pending);
  assign accept           = consume && !replay_now && sequence_ok;
  assign status_no_credit = in_valid && !credit_held;
  assign status_bad_seq   = consume && !replay_now && !sequence_ok;
  assign flit_accept      = accept;

  // The successor of the expected sequence is kept in a register of its own,
  // so that the acknowledgement compare of the rollback unit starts only from
  // the port and from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq   <= 8'd0;
      expected_succ  <= 8'd1;
      replay_pending <= 1'b0;
    end else if (replay_now) begin
      expected_seq   <= acked_next + 8'd1;
      expected_succ  <= acked_next + 8'd2;
      replay_pending <= 1'b1;
    end else if (accept) begin
      expected_seq   <= expected_seq + 8'd1;
      expected_succ  <= expected_succ + 8'd1;
      replay_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit FIFO
  // ---------------------------------------------------------------------------

  // The FIFO always holds the last accepted flits, so the head sequence is
  // derived from the expected sequence and the count.
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [3:0]   fifo_count;
  logic         fifo_empty;
  logic         push;
  logic         pop;
  logic [255:0] fifo_data [8];
  logic [255:0] head_entry;
  logic         head_load;
  logic         head_from_port;
  logic [3:0]   count_next;
  logic [3:0]   count_if_take;
  logic [3:0]   count_if_idle;
  logic         port_if_take;
  logic         port_if_idle;
  logic [2:0]   next_read_pointer;
  logic [7:0]   unacked;
  logic [3:0]   squash_keep;

  assign fifo_empty       = (fifo_count == 4'd0);
  assign head_valid       = fifo_empty ? accept : 1'b1;
  assign head_data        = head_entry;
  assign head_seq         = expected_seq - {4'd0, fifo_count};
  assign push             = accept && !(fifo_empty && head_take);
  assign pop              = !fifo_empty && head_take;
  // Acknowledged entries stay in the FIFO on a replay
  assign unacked          = expected_seq - 8'd1 - acked_next;
  assign squash_keep      = ({4'd0, fifo_count} > unacked) ? fifo_count - unacked[3:0] : 4'd0;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_gclk;
    logic [255:0] entry_data;

    lzd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_data <= in_data;
    end

    assign fifo_data[i] = entry_data;
  end

  // The head register holds the FIFO head, or the flit in IN while the FIFO
  // is empty. It takes the port flit whenever the FIFO is empty after the
  // edge, so PRE1 reads one register with no bypass multiplexer in front.
  logic head_gclk;

  // The count after the edge is formed for both outcomes of head_take, which
  // arrives late from the parser.
  assign next_read_pointer = read_pointer + 3'd1;
  assign count_if_take     = fifo_empty ? 4'd0 : fifo_count - {3'd0, !accept};
  assign count_if_idle     = fifo_count + {3'd0, accept};
  assign count_next        = replay_now ? squash_keep : head_take ? count_if_take : count_if_idle;
  assign port_if_take      = (count_if_take == 4'd0);
  assign port_if_idle      = replay_now ? (squash_keep == 4'd0) : (count_if_idle == 4'd0);
  assign head_from_port    = head_take ? port_if_take : port_if_idle;
  assign head_load         = head_take ? (port_if_take ? flit_valid : !fifo_empty) : (port_if_idle && flit_valid);

  lzd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_from_port) begin
      head_entry <= flit_data;
    end else if (fifo_count > 4'd1) begin
      head_entry <= fifo_data[next_read_pointer];
    end else begin
      head_entry <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count    <= 4'd0;
    end else if (replay_now) begin
      write_pointer <= read_pointer + squash_keep[2:0];
      fifo_count    <= squash_keep;
    end else begin
      read_pointer  <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, push};
      fifo_count    <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits: one returned while free entries exceed those outstanding
  // ---------------------------------------------------------------------------

  logic grant;

  assign grant = running && !credit_hold && ((credits_out + fifo_count) < 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_out   <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      credits_out   <= credits_out - {3'd0, consume} + {3'd0, grant};
      credit_return <= grant;
    end
  end

  assign ingress_empty = !in_valid && fifo_empty;

endmodule
