// -----------------------------------------------------------------------------
// lzd_sync.sv   Two-stage single-bit synchronizer
// -----------------------------------------------------------------------------

module lzd_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic data_sync_stage1;
  logic data_sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_sync_stage1 <= RESET_VALUE;
      data_sync_stage2 <= RESET_VALUE;
    end else begin
      data_sync_stage1 <= d;
      data_sync_stage2 <= data_sync_stage1;
    end
  end

  assign q = data_sync_stage2;

endmodule
