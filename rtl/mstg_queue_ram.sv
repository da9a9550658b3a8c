// Stream queue, 128 x 64, one write and one read port on separate clocks
// Each macro clock passes only at edges with its port's enable high, since its Liberty charges every clock edge.

module mstg_queue_ram (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic wgclk;
  logic rgclk;

  mstg_clock_gate u_gate_write (
    .clk     (wclk),
    .en      (we),
    .test_en (scan_en),
    .gclk    (wgclk)
  );

  mstg_clock_gate u_gate_read (
    .clk     (rclk),
    .en      (re),
    .test_en (scan_en),
    .gclk    (rgclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wgclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rgclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // Functional-mode gate check
  // Outside the shift, which holds every SRAM gate open, the macro may see a clock edge only with we high.
  always @(posedge wgclk) begin
    assert (scan_en !== 1'b0 || we !== 1'b0) else $error("%m: write clock edge with we low in functional mode");
  end

  // Functional-mode gate check
  // Outside the shift, which holds every SRAM gate open, the macro may see a clock edge only with re high.
  always @(posedge rgclk) begin
    assert (scan_en !== 1'b0 || re !== 1'b0) else $error("%m: read clock edge with re low in functional mode");
  end

endmodule
