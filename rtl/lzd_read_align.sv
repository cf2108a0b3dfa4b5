// -----------------------------------------------------------------------------
// lzd_read_align.sv   Read data registers merged with recent bytes
// -----------------------------------------------------------------------------

module lzd_read_align (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          capture,
  input  logic [15:0]   recent,
  input  logic [1023:0] read_data,
  input  logic [1023:0] view,

  output logic [1023:0] merged
);

  // Each bank supplies one word to a sub-window, so the choice between the
  // macro and the recent-byte buffer is made once per bank here. The byte
  // select that follows is then a single 128-way choice in FWD.

  logic [1023:0] merged_next;
  logic          read_gclk;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (recent[b]) begin
        merged_next[64*b +: 64] = view[64*b +: 64];
      end else begin
        merged_next[64*b +: 64] = read_data[64*b +: 64];
      end
    end
  end

  lzd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    merged <= merged_next;
  end

endmodule
