// Scan shift on the RTL with the SRAM and clock gate models
`timescale 1ns/1ps

module mstg_shift_tb;

  localparam int RESET_CYCLES = 60;
  localparam int SETTLE_CYCLES = 20;
  localparam int SHIFT_EDGES = 256;

  logic clock = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] phy_tx_data;
  logic phy_tx_valid;
  logic phy_tx_first;
  logic [3:0] phy_lane_en;

  mstg dut (
    .lclk(clock), .lclk_rst_n(rst_n), .hclk(clock), .hclk_rst_n(rst_n), .auxclk(clock), .auxclk_rst_n(rst_n),
    .phy_tx_data(phy_tx_data), .phy_tx_valid(phy_tx_valid), .phy_tx_first(phy_tx_first), .phy_lane_en(phy_lane_en),
    .phy_blk_start(1'b0),
    .host_tdata(64'd0), .host_tkeep(8'd0), .host_tlast(1'b0), .host_tvalid(1'b0), .host_tready(),
    .host_rsp_tdata(), .host_rsp_tlast(), .host_rsp_tvalid(), .host_rsp_tready(1'b1),
    .aux_rx_data(8'd0), .aux_rx_valid(1'b0), .aux_rx_last(1'b0),
    .aux_tx_data(), .aux_tx_valid(), .aux_tx_last(), .aux_tx_ready(1'b1),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // The scan clock, 10 ns, on all three clock ports
  always #5 clock = ~clock;

  int held_errors = 0;

  initial begin
    // Functional reset of all three domains, longer than the longest minimum (49 lclk edges)
    repeat (RESET_CYCLES) @(posedge clock);
    #2 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clock);

    // Shift, with scan_en changed and scan_in driven between edges
    #2 scan_en = 1'b1;
    for (int edge_count = 0; edge_count < SHIFT_EDGES; edge_count++) begin
      scan_in = 8'($urandom);
      @(posedge clock);
      #1;
      if ({phy_tx_data, phy_tx_valid, phy_tx_first, phy_lane_en} !== '0) held_errors++;
    end
    #2 scan_en = 1'b0;

    if (held_errors != 0) $display("SHIFT FAIL: PHY outputs not 0 after %0d of %0d shift edges", held_errors, SHIFT_EDGES);
    else $display("shift: %0d edges with scan_en at 1, PHY outputs held at 0", SHIFT_EDGES);
    $display("shift: done");
    $finish;
  end

endmodule
