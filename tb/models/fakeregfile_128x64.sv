// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv   Simulation model of the history macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Write with a bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written on the same edge returns unknown data. The
  // inversion makes a two-state simulator return wrong data as well.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~mem[raddr_in] ^ {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
