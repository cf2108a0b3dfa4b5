// -----------------------------------------------------------------------------
// lzd_history.sv   History banks, word writes and written boundary
// -----------------------------------------------------------------------------

module lzd_history (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   read_enable,
  input  logic          read_hold,
  input  logic [16*7-1:0] read_row,
  output logic [1023:0] read_data,

  input  logic          write_go,
  input  logic [10:0]   write_start,
  input  logic [12:0]   write_stop,
  input  logic [1023:0] view,

  output logic [12:0]   hw_word
);

  // ---------------------------------------------------------------------------
  // Complete words
  // ---------------------------------------------------------------------------

  // A word is written once its last byte has passed OUT, so the words taken
  // are those from the start word up to, but not including, the stop word.

  logic [10:0] first_word;
  logic [12:0] stop_word;
  logic [3:0]  word_count;
  logic [15:0] write_enable;
  logic [6:0]  write_row [16];

  assign first_word = write_start;
  assign stop_word  = write_stop;
  assign word_count = stop_word[3:0] - first_word[3:0];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [3:0] step;
      step = 4'(b) - first_word[3:0];
      write_enable[b] = write_go && (step < word_count);
      write_row[b] = first_word[10:4] + {6'd0, (4'(b) < first_word[3:0])};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_word <= 13'd0;
    end else if (write_go) begin
      hw_word <= stop_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Reads stop while the pipeline holds. The macro then keeps the words of
  // the sub-window in RD on its outputs until that sub-window moves on.

  for (genvar b = 0; b < 16; b++) begin : g_bank
    lzd_history_bank u_bank (
      .clk          (clk),
      .read_enable  (read_enable[b] && !read_hold),
      .read_row     (read_row[7*b +: 7]),
      .read_data    (read_data[64*b +: 64]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b]),
      .write_data   (view[64*b +: 64])
    );
  end

endmodule
