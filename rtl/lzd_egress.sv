// -----------------------------------------------------------------------------
// lzd_egress.sv   Output skid buffer
// -----------------------------------------------------------------------------

module lzd_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [5:0]   push_count,
  output logic         full,
  output logic         full_next,
  output logic         empty,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [5:0]   out_count,
  input  logic         out_ready
);

  // full is taken from the two valid flops alone, because out_ready arrives
  // too late in the cycle to reach the pipeline enables.

  logic         spare_valid;
  logic [255:0] spare_data;
  logic [5:0]   spare_count;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         out_valid_next;
  logic         spare_valid_next;
  logic         head_gclk;
  logic         spare_gclk;

  assign pop              = out_valid && out_ready;
  assign full             = out_valid && spare_valid;
  assign empty            = !out_valid && !spare_valid;
  assign head_load        = push ? (!out_valid || (pop && !spare_valid)) : (pop && spare_valid);
  assign spare_load       = push && ((out_valid && !pop) || (pop && spare_valid));
  assign out_valid_next   = push || spare_valid || (out_valid && !pop);
  assign spare_valid_next = push ? (out_valid && (!pop || spare_valid)) : (spare_valid && !pop);
  assign full_next        = out_valid_next && spare_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // out_count is a control output, so it is reset and kept off the gated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 6'd0;
    end else if (head_load) begin
      out_count <= spare_valid ? spare_count : push_count;
    end
  end

  lzd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  lzd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_data  <= push_data;
    spare_count <= push_count;
  end

endmodule
