// Proof harness of the registered run decision, around the real top

module mstg_run_formal (
  input  logic        lclk,
  input  logic        lclk_rst_n,
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        auxclk,
  input  logic        auxclk_rst_n,
  input  logic        phy_blk_start,
  input  logic [63:0] host_tdata,
  input  logic [7:0]  host_tkeep,
  input  logic        host_tlast,
  input  logic        host_tvalid,
  output logic        host_tready,
  input  logic        host_rsp_tready,
  input  logic [7:0]  aux_rx_data,
  input  logic        aux_rx_valid,
  input  logic        aux_rx_last,
  input  logic        aux_tx_ready,
  input  logic [7:0]  scan_in
);

  localparam int STREAMS = 4;
  localparam logic [7:0] HIGH_WATER = 8'd120;
  localparam int RESET_EDGES = 4;

  // Function mode only, so scan_en is tied low
  mstg #(.STREAMS(STREAMS)) dut (
    .lclk            (lclk),
    .lclk_rst_n      (lclk_rst_n),
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .auxclk          (auxclk),
    .auxclk_rst_n    (auxclk_rst_n),
    .phy_tx_data     (),
    .phy_tx_valid    (),
    .phy_tx_first    (),
    .phy_lane_en     (),
    .phy_blk_start   (phy_blk_start),
    .host_tdata      (host_tdata),
    .host_tkeep      (host_tkeep),
    .host_tlast      (host_tlast),
    .host_tvalid     (host_tvalid),
    .host_tready     (host_tready),
    .host_rsp_tdata  (),
    .host_rsp_tlast  (),
    .host_rsp_tvalid (),
    .host_rsp_tready (host_rsp_tready),
    .aux_rx_data     (aux_rx_data),
    .aux_rx_valid    (aux_rx_valid),
    .aux_rx_last     (aux_rx_last),
    .aux_tx_data     (),
    .aux_tx_valid    (),
    .aux_tx_last     (),
    .aux_tx_ready    (aux_tx_ready),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // Reset
  // lclk_rst_n is held low for the first RESET_EDGES rising edges of lclk and is free after them. The checks start
  // after the first edge at which the synchronized reset rst_l is high, and that edge must come among those first
  // edges. The synchronizer's steps are asserted as well, so that this reset check is inductive.
  logic [2:0] reset_edges = '0;
  logic       reset_done;
  logic       checking = 1'b0;

  assign reset_done = reset_edges == 3'(RESET_EDGES);

  always_ff @(posedge lclk) begin
    if (!reset_done) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (dut.rst_l) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (!lclk_rst_n);
    end
  end

  always_comb begin
    if (!reset_done && reset_edges >= 3'd1) begin
      reset_stage_low: assert (!dut.u_lrst_lclk.stage);
    end
    if (!reset_done && reset_edges >= 3'd2) begin
      reset_asserted: assert (dut.rst_l);
    end
    if (reset_edges >= 3'd3) begin
      reset_seen: assert (checking);
    end
  end

  // Run decisions
  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    localparam int COPIES = dut.g_stream[s].u_stream.RUN_COPIES;

    logic [7:0] level;
    logic       expected;

    assign level = dut.g_stream[s].u_stream.q_wptr - dut.u_slot_mux.q_rptr[s];
    assign expected = dut.u_gate_ctl.stream_on[s] && level < HIGH_WATER;

    always_comb begin
      if (checking) begin
        run_gate_equal: assert (dut.u_gate_ctl.run_gate[s] == expected);
      end
    end

    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      always_comb begin
        if (checking) begin
          run_copy_equal: assert (dut.g_stream[s].u_stream.run_copy[k] == expected);
        end
      end
    end
  end

endmodule
