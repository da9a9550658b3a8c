// Tile store of one stream, 256 x 64, single port
// The macro's clock passes only at edges with ce high, since its Liberty charges every clock edge.

module mstg_tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  mstg_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Functional-mode gate check
  // Outside the shift, which holds every SRAM gate open, the macro may see a clock edge only with ce high.
  always @(posedge gclk) begin
    assert (scan_en !== 1'b0 || ce !== 1'b0) else $error("%m: SRAM clock edge with ce low in functional mode");
  end

endmodule
