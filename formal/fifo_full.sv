// Ingress FIFO full flag with its write term ~wlive left out, against the flag as designed

module mstg_fifo_full_formal (
  input  logic        hclk,
  input  logic        lclk,
  input  logic        hclk_rst_n,
  input  logic        lclk_rst_n,
  input  logic        wvalid,
  input  logic [72:0] wdata,
  input  logic        rpop
);

  // Resets of both halves, wired as in mstg
  logic rst_h;
  logic rst_l_h;
  logic rst_l;
  logic rst_h_l;

  mstg_reset_sync u_hrst_hclk (.clk(hclk), .rst_n_in(hclk_rst_n), .rst_out(rst_h));
  mstg_reset_sync u_lrst_hclk (.clk(hclk), .rst_n_in(lclk_rst_n), .rst_out(rst_l_h));
  mstg_reset_sync u_lrst_lclk (.clk(lclk), .rst_n_in(lclk_rst_n), .rst_out(rst_l));
  mstg_reset_sync u_hrst_lclk (.clk(lclk), .rst_n_in(hclk_rst_n), .rst_out(rst_h_l));

  logic write_reset;
  logic read_reset;

  assign write_reset = rst_h | rst_l_h;
  assign read_reset = rst_l | rst_h_l;

  mstg_async_fifo #(.WIDTH(73), .DEPTH(16)) u_fifo (
    .wclk   (hclk),
    .wrst   (write_reset),
    .wvalid (wvalid),
    .wdata  (wdata),
    .wfull  (),
    .rclk   (lclk),
    .rrst   (read_reset),
    .rvalid (),
    .rdata  (),
    .rpop   (rpop)
  );

  // Power-up reset
  // Both pins are held low for the first RESET_EDGES hclk edges and are free after them. The minimum length of
  // hclk_rst_n (8 ns) holds at least 6 hclk edges, and that of lclk_rst_n more. A synchronizer that no pin has
  // cleared can still hold a power-up 0 in its chain, and that 0 leaves it as a reset of one cycle. Checks start
  // at the first hclk edge that sees the write reset for a second edge in a row, where the write half clears its
  // copy of the read half's live flag.
  localparam int RESET_EDGES = 6;

  logic [2:0] reset_edges = '0;
  logic       reset_done;
  logic       checking = 1'b0;

  assign reset_done = reset_edges == 3'(RESET_EDGES);

  always_ff @(posedge hclk) begin
    if (!reset_done) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (u_fifo.wrst && !u_fifo.wlive) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (!hclk_rst_n && !lclk_rst_n);
    end
  end

  // The clears must reach the write half within the held edges, so that the checks cannot start late
  always_comb begin
    if (reset_done) begin
      reset_seen: assert (checking);
    end
  end

  // The mutant changes wfull alone, so with wfull equal in every cycle it follows the design's states exactly
  logic full_mutant;

  assign full_mutant = u_fifo.full | u_fifo.wrst | ~u_fifo.rlive_sync;

  always_comb begin
    if (checking) begin
      full_equal: assert (u_fifo.wfull == full_mutant);
    end
  end

  // Reachable after the power-up reset: a write, and the cycle after a later write reset in which ~wlive is high
  // with wrst low
  always_comb begin
    cover_written: cover (reset_done && u_fifo.write);
    cover_live_term: cover (reset_done && !u_fifo.wlive && !u_fifo.wrst);
  end

endmodule
