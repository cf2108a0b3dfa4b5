// -----------------------------------------------------------------------------
// lzd_clock_mux.sv   Functional or scan clock select
// -----------------------------------------------------------------------------

module lzd_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // The kit has no two-input mux, so the select is an AND-OR cell with its
  // own inverter. Both are instances to keep synthesis from restructuring the
  // clock path or merging it with other logic.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1 (clk_func),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
