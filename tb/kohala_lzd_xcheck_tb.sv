// -----------------------------------------------------------------------------
// kohala_lzd_xcheck_tb.sv   Four-state reset check of the top level
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module kohala_lzd_xcheck_tb;

  localparam real CORE_PERIOD  = 0.678;
  localparam real CFG_PERIOD   = 5.0;
  localparam int  CHECK_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         credit_return;
  logic         out_valid;
  logic [255:0] out_data;
  logic [5:0]   out_count;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  int unknown_cycles = 0;
  int checked_cycles = 0;
  string first_unknown = "";

  // Clocks with a random phase between them
  initial begin
    real core_phase;
    real cfg_phase;
    core_phase = $urandom_range(0, 677) / 1000.0;
    cfg_phase  = $urandom_range(0, 4999) / 1000.0;
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      end
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join
  end

  // Every input other than the resets is idle from the start
  kohala_lzd #(
    .LANES (4)
  ) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .flit_valid      (1'b0),
    .flit_data       (256'b0),
    .flit_seq        (8'b0),
    .flit_replay     (1'b0),
    .retry_ack_valid (1'b0),
    .retry_ack_seq   (8'b0),
    .retry_replay    (1'b0),
    .credit_return   (credit_return),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_count       (out_count),
    .out_ready       (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'b0),
    .reg_wdata       (32'b0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out)
  );

  // Both resets at their minimum lengths, asserted together
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #0.05;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b1;
      end
    join

    // Control outputs, sampled just before each core_clk edge
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      #(CORE_PERIOD / 4.0);
      checked_cycles++;
      if ($isunknown({credit_return, out_valid, out_count, reg_ack, scan_out})) begin
        unknown_cycles++;
        if (first_unknown == "")
          first_unknown = $sformatf("at %0.3f ns credit_return=%b out_valid=%b out_count=%b reg_ack=%b scan_out=%h",
                                    $realtime, credit_return, out_valid, out_count, reg_ack, scan_out);
      end
    end

    if (checked_cycles == CHECK_CYCLES && unknown_cycles == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d of %0d cycles with an unknown control output, first %s",
               unknown_cycles, checked_cycles, first_unknown);
    $finish;
  end

  initial begin
    #1us;
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
