// -----------------------------------------------------------------------------
// lzd_reset_sync.sv   Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module lzd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic release_pending;
  logic reset_released;

  // Stage polarity
  // The cell has only a QN output. RESETN forces QN high and SETN forces it
  // low, so stage 1 is cleared to QN = 1 and loads QN = 0, and stage 2 is set
  // to QN = 0 and loads QN = 1 from stage 1. The output is then active low
  // without an inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (release_pending)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (release_pending),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (reset_released)
  );

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : reset_released;

endmodule
