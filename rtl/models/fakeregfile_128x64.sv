// Simulation model of the fakeregfile_128x64 macro, pins as in its Liberty view

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Clock gate check
  // Each port's SRAM gate passes an edge only with the port's enable high in functional mode. The macro has
  // no scan pin, so the model reads the block's scan_en by an upward name, and the shift, which holds every
  // gate open, is not judged. The first two edges are not judged either, since a gate latch can start open
  // before reset.
  int write_edges = 0;
  int read_edges = 0;

  always @(posedge wclk) begin
    write_edges <= write_edges + 1;
    if (write_edges >= 2 && wen_in === 1'b0 && mstg.scan_en === 1'b0)
      $error("%m: write clock edge with wen_in low in functional mode");
  end

  always @(posedge rclk) begin
    read_edges <= read_edges + 1;
    if (read_edges >= 2 && ren_in === 1'b0 && mstg.scan_en === 1'b0)
      $error("%m: read clock edge with ren_in low in functional mode");
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
