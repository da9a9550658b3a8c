// REVISION read through the host port, with the metal revision set by parameter
`timescale 1ns/1ps

module mstg_revision_tb #(
  parameter logic [7:0] METAL_REVISION = 8'h00
);

  logic lclk = 1'b0;
  logic hclk = 1'b0;
  logic auxclk = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic hclk_rst_n = 1'b0;
  logic auxclk_rst_n = 1'b0;

  logic [63:0] phy_tx_data;
  logic phy_tx_valid;
  logic phy_tx_first;
  logic [3:0] phy_lane_en;
  logic phy_blk_start = 1'b0;
  logic [63:0] host_tdata = '0;
  logic [7:0] host_tkeep = '0;
  logic host_tlast = 1'b0;
  logic host_tvalid = 1'b0;
  logic host_tready;
  logic [63:0] host_rsp_tdata;
  logic host_rsp_tlast;
  logic host_rsp_tvalid;
  logic host_rsp_tready = 1'b1;
  logic [7:0] aux_rx_data = '0;
  logic aux_rx_valid = 1'b0;
  logic aux_rx_last = 1'b0;
  logic [7:0] aux_tx_data;
  logic aux_tx_valid;
  logic aux_tx_last;
  logic aux_tx_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mstg #(.METAL_REVISION(METAL_REVISION)) dut (.*);

  always #0.4125 lclk = ~lclk;
  always #0.625 hclk = ~hclk;
  always #5 auxclk = ~auxclk;

  localparam logic [11:0] REVISION_ADDRESS = 12'h009;
  localparam logic [7:0] BASE_REVISION = 8'h40;

  int errors = 0;

  // One register read, header only, and its response
  task automatic read_register(input logic [11:0] address, input logic [7:0] tag, output logic [63:0] response);
    int waited = 0;
    @(negedge hclk);
    host_tdata = {4'h2, 36'h0, tag, 4'h0, address};
    host_tkeep = 8'hFF;
    host_tlast = 1'b1;
    host_tvalid = 1'b1;
    @(posedge hclk);
    while (host_tready !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    @(negedge hclk);
    host_tvalid = 1'b0;
    host_tlast = 1'b0;
    if (waited >= 200) begin
      errors++;
      $display("REVISION FAIL: host_tready low for 200 cycles");
      response = 'x;
      return;
    end
    waited = 0;
    while (host_rsp_tvalid !== 1'b1 && waited < 400) begin
      @(posedge hclk);
      waited++;
    end
    response = host_rsp_tdata;
    @(posedge hclk);
    if (waited >= 400) begin
      errors++;
      $display("REVISION FAIL: no response to the read of %h", address);
    end
  endtask

  initial begin
    logic [63:0] response;
    logic [63:0] expected;

    // All three resets together, longer than the longest minimum
    #100;
    lclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    auxclk_rst_n = 1'b1;
    repeat (20) @(posedge hclk);

    // Two reads, every tag bit at 0 and at 1
    for (int i = 0; i < 2; i++) begin
      logic [7:0] tag;
      tag = i == 0 ? 8'h3C : 8'hC3;
      expected = {4'h2, 4'h0, tag, 4'h0, REVISION_ADDRESS, 16'h0, BASE_REVISION, METAL_REVISION};
      read_register(REVISION_ADDRESS, tag, response);
      if (response !== expected) begin
        errors++;
        $display("REVISION FAIL: response %h, expected %h", response, expected);
      end else begin
        $display("REVISION read %h with metal revision %h", response[31:0], METAL_REVISION);
      end
    end

    if (errors == 0) $display("REVISION PASS metal revision %h", METAL_REVISION);
    else $display("REVISION FAIL metal revision %h: %0d errors", METAL_REVISION, errors);
    $finish;
  end

  initial begin
    #20us;
    $display("REVISION FAIL: watchdog at 20 us");
    $finish;
  end

endmodule
