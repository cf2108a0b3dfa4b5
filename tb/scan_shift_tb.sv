// -----------------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chain_pkg::*;

  localparam real HALF_PERIOD = 5.0;
  // Two loads of the test sequence: the second shifts the first pattern out.
  localparam int  SHIFTS      = 2 * SHIFT_COUNT;
  localparam int  REPORTS     = 4;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic [MAX_LENGTH-1:0] state [CHAINS];

  // Shift mode
  // Both clock muxes pass scan_clk and every clock gate is open. The resets
  // are held released, as the tester does while the chains shift.
  kohala_lzd dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .cfg_clk         (1'b0),
    .cfg_rst_n       (1'b1),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .flit_valid      (1'b0),
    .flit_data       ('0),
    .flit_seq        ('0),
    .flit_replay     (1'b0),
    .retry_ack_valid (1'b0),
    .retry_ack_seq   ('0),
    .retry_replay    (1'b0),
    .credit_return   (),
    .out_valid       (),
    .out_data        (),
    .out_count       (),
    .out_ready       (1'b1),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       ()
  );

  scan_shift_chains u_chains (.state(state));

  // Shifted data, as sent
  // shifted[c][k] is the bit that entered chain c k + 1 edges ago. A flop or
  // scan output shows it through the inversions of the path up to it.
  logic [MAX_LENGTH-1:0] shifted [CHAINS];
  int unsigned           errors [CHAINS];
  int unsigned           total_errors;

  function automatic logic pattern_bit(int chain, int shift);
    if (shift <= MAX_LENGTH + 16) begin
      return shift == chain;
    end
    return $urandom_range(1, 0);
  endfunction

  task automatic report(int chain, string what);
    errors[chain]++;
    total_errors++;
    if (errors[chain] <= REPORTS) begin
      $error("chain %0d: %s", chain, what);
    end
  endtask

  task automatic check_chain(int chain, int shift);
    int   length   = LENGTH[chain];
    logic expected;

    if (shift + 1 < length) begin
      return;
    end
    expected = shifted[chain][length-1] ^ OUT_INVERT[chain];
    if (scan_out[chain] !== expected) begin
      report(chain, $sformatf("scan_out is %b after %0d shifts, expected %b (bit %0d)",
                              scan_out[chain], shift + 1, expected, shift + 1 - length));
    end
    for (int k = 0; k < length; k++) begin
      expected = shifted[chain][k] ^ INVERT[chain][k];
      if (state[chain][k] !== expected) begin
        report(chain, $sformatf("flop %0d is %b after %0d shifts, expected %b",
                                k, state[chain][k], shift + 1, expected));
        break;
      end
    end
  endtask

  initial begin
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      shifted[c] = 'x;
      errors[c]  = 0;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern_bit(c, shift);
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        shifted[c] = {shifted[c][MAX_LENGTH-2:0], scan_in[c]};
      end
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        check_chain(c, shift);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %4d flops  scan_out %s  %0d errors", c, LENGTH[c],
               OUT_INVERT[c] ? "inverted" : "true    ", errors[c]);
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts (two loads of %0d)", CHAINS, SHIFTS, SHIFT_COUNT);
    end else begin
      $display("SCAN FAIL %0d errors", total_errors);
    end
    $finish;
  end

endmodule
