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
  // too late in the cycle to reach the pipeline enables. Every next state is
  // formed twice, for a pop and for none, with the reset folded in, so that
  // out_ready only drives the final 2:1 choice or a clock gate enable.

  logic         spare_valid;
  logic [255:0] spare_data;
  logic [5:0]   spare_count;
  logic         head_load;
  logic         spare_load;
  logic         head_gclk;
  logic         spare_gclk;

  logic         load_if_pop;
  logic         load_if_stay;
  logic         spare_load_if_pop;
  logic         spare_load_if_stay;
  logic         valid_if_pop;
  logic         valid_if_stay;
  logic         spare_valid_if_pop;
  logic         spare_valid_if_stay;
  logic [5:0]   head_count;
  logic [5:0]   count_if_pop;
  logic [5:0]   count_if_stay;

  assign full  = out_valid && spare_valid;
  assign empty = !out_valid && !spare_valid;

  // Next state with and without a pop
  assign load_if_pop         = push ? (!out_valid || !spare_valid) : (out_valid && spare_valid);
  assign load_if_stay        = push && !out_valid;
  assign spare_load_if_pop   = push && out_valid && spare_valid;
  assign spare_load_if_stay  = push && out_valid;
  assign valid_if_pop        = rst_n && (push || spare_valid);
  assign valid_if_stay       = rst_n && (push || spare_valid || out_valid);
  assign spare_valid_if_pop  = rst_n && (push ? (out_valid && spare_valid) : (spare_valid && !out_valid));
  assign spare_valid_if_stay = rst_n && (push ? out_valid : spare_valid);

  assign head_count    = spare_valid ? spare_count : push_count;
  assign count_if_pop  = !rst_n ? 6'd0 : (load_if_pop ? head_count : out_count);
  assign count_if_stay = !rst_n ? 6'd0 : (load_if_stay ? head_count : out_count);

  assign head_load  = out_ready ? load_if_pop : load_if_stay;
  assign spare_load = out_ready ? spare_load_if_pop : spare_load_if_stay;
  assign full_next  = out_ready ? (valid_if_pop && spare_valid_if_pop) : (valid_if_stay && spare_valid_if_stay);

  // Reset is folded into both choices; out_count is a control output and
  // stays off the gated clock
  always_ff @(posedge clk) begin
    out_valid   <= out_ready ? valid_if_pop : valid_if_stay;
    spare_valid <= out_ready ? spare_valid_if_pop : spare_valid_if_stay;
    out_count   <= out_ready ? count_if_pop : count_if_stay;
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
