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
  input  logic [7:0]    acked_seq,
  input  logic [7:0]    acked_next,
  input  logic          ack_take,
  input  logic [7:0]    ack_port_seq,

  output logic          head_valid,
  output logic [255:0]  head_data,
  output logic [7:0]    head_seq,
  input  logic          head_take,

  output logic [7:0]    expected_seq,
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
  logic       consume;
  logic       sequence_ok;
  logic       accept;

  assign consume          = in_valid && (credits_out != 4'd0);
  assign sequence_ok      = (in_seq == expected_seq) && (in_replay == replay_pending);
  assign accept           = consume && !replay_now && sequence_ok;
  assign status_no_credit = in_valid && (credits_out == 4'd0);
  assign status_bad_seq   = consume && !replay_now && !sequence_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq   <= 8'd0;
      replay_pending <= 1'b0;
    end else if (replay_now) begin
      expected_seq   <= acked_next + 8'd1;
      replay_pending <= 1'b1;
    end else if (accept) begin
      expected_seq   <= expected_seq + 8'd1;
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
  logic         head_from_in;
  logic [2:0]   next_read_pointer;
  logic [7:0]   unacked_if_taken;
  logic [7:0]   unacked_if_held;
  logic [3:0]   keep_if_taken;
  logic [3:0]   keep_if_held;
  logic [3:0]   squash_keep;

  assign fifo_empty       = (fifo_count == 4'd0);
  assign head_valid       = fifo_empty ? accept : 1'b1;
  assign head_data        = head_from_in ? in_data : head_entry;
  assign head_seq         = expected_seq - {4'd0, fifo_count};
  assign push             = accept && !(fifo_empty && head_take);
  assign pop              = !fifo_empty && head_take;
  // Entries kept on a replay, computed for both acknowledged sequences that
  // the cycle can end with.
  assign unacked_if_taken = expected_seq - 8'd1 - ack_port_seq;
  assign unacked_if_held  = expected_seq - 8'd1 - acked_seq;
  assign keep_if_taken    = ({4'd0, fifo_count} > unacked_if_taken) ? fifo_count - unacked_if_taken[3:0] : 4'd0;
  assign keep_if_held     = ({4'd0, fifo_count} > unacked_if_held) ? fifo_count - unacked_if_held[3:0] : 4'd0;
  assign squash_keep      = ack_take ? keep_if_taken : keep_if_held;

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

  // Copy of the head entry, so that PRE1 sees a register and not the read
  // multiplexer.
  logic head_gclk;

  assign next_read_pointer = read_pointer + 3'd1;
  assign head_load         = !replay_now && ((pop && (fifo_count > 4'd1)) || (push && (fifo_count == {3'd0, pop})));

  lzd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_entry <= (pop && (fifo_count > 4'd1)) ? fifo_data[next_read_pointer] : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count    <= 4'd0;
      head_from_in  <= 1'b1;
    end else if (replay_now) begin
      write_pointer <= read_pointer + squash_keep[2:0];
      fifo_count    <= squash_keep;
      head_from_in  <= (squash_keep == 4'd0);
    end else begin
      read_pointer  <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, push};
      fifo_count    <= fifo_count + {3'd0, push} - {3'd0, pop};
      head_from_in  <= (fifo_count + {3'd0, push} - {3'd0, pop}) == 4'd0;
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
