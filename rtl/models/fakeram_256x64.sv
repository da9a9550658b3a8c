// Simulation model of the fakeram_256x64 macro, pins as in its Liberty view

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // Clock gate check
  // The SRAM gate passes an edge only with ce_in high in functional mode. The macro has no scan pin, so the
  // model reads the block's scan_en by an upward name, and the shift, which holds every gate open, is not
  // judged. The first two edges are not judged either, since a gate latch can start open before reset.
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 2 && ce_in === 1'b0 && mstg.scan_en === 1'b0)
      $error("%m: clock edge with ce_in low in functional mode");
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
