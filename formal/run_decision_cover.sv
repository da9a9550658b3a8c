// Stream 0 filled to high water and reopened, through the host port from a zero power-up state

module mstg_run_cover (
`ifdef GLOBAL_CLOCK
  input  logic       lclk,
`endif
  input  logic [7:0] scan_in
);

  localparam int RESET_EDGES = 4;
  localparam logic [7:0] HIGH_WATER = 8'd120;

  // Clocks and resets
  // lclk is one phase a step of the global clock. With one implied global clock, where every flop steps at every
  // step and a clock driven by logic is refused, lclk is a free input instead. scan_in is left free and unused,
  // because yosys-witness cannot map the trace of a model without an input.
  logic       lclk_rst_n;
  logic [2:0] reset_edges = '0;

`ifndef GLOBAL_CLOCK
  logic lclk;

  mstg_formal_phase u_phase (.phase(lclk));
`endif

  always_ff @(posedge lclk) begin
    if (!lclk_rst_n) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  assign lclk_rst_n = reset_edges == 3'(RESET_EDGES);

  // Host beats
  // Stream 0 gets lines of three pixels at 16 bits per component with both markers (HTOTAL 6, HACTIVE 3,
  // VTOTAL 1, VACTIVE 1) at the reset rate of one position a cycle, then it is switched on. Its share and a table
  // of stream 0 alone with the allocation trigger follow while the queue fills.
  logic        host_tready;
  logic [4:0]  beat = '0;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beats_left;

  always_comb begin
    case (beat)
      5'd0:    beat_data = {4'h1, 48'd0, 12'h103};
      5'd1:    beat_data = 64'd6;
      5'd2:    beat_data = {4'h1, 48'd0, 12'h104};
      5'd3:    beat_data = 64'd3;
      5'd4:    beat_data = {4'h1, 48'd0, 12'h105};
      5'd5:    beat_data = 64'd1;
      5'd6:    beat_data = {4'h1, 48'd0, 12'h106};
      5'd7:    beat_data = 64'd1;
      5'd8:    beat_data = {4'h1, 48'd0, 12'h100};
      5'd9:    beat_data = 64'h1001;
      5'd10:   beat_data = {4'h1, 48'd0, 12'h010};
      5'd11:   beat_data = 64'h3FFF;
      5'd12:   beat_data = {4'h3, 60'd0};
      5'd17:   beat_data = {4'h1, 48'd0, 12'h002};
      5'd18:   beat_data = 64'd1;
      default: beat_data = 64'd0;
    endcase
    case (beat)
      5'd1, 5'd3, 5'd5, 5'd7, 5'd9, 5'd11, 5'd16, 5'd18: beat_last = 1'b1;
      default: beat_last = 1'b0;
    endcase
  end

  assign beats_left = beat < 5'd19;

  always_ff @(posedge lclk) begin
    if (lclk_rst_n && beats_left && host_tready) begin
      beat <= beat + 5'd1;
    end
  end

  // Reopening monitor
  // Blocks start only once stream 0's gate has closed at high water, so that the queue fills first.
  logic       stream_on;
  logic       run_gate;
  logic [7:0] level;
  logic       closed_high = 1'b0;
  logic       passed = 1'b0;

  assign stream_on = u_check.dut.u_gate_ctl.stream_on[0];
  assign run_gate = u_check.dut.u_gate_ctl.run_gate[0];
  assign level = u_check.g_check[0].level;

  always_ff @(posedge lclk) begin
    if (u_check.checking && stream_on && level >= HIGH_WATER && !run_gate) begin
      closed_high <= 1'b1;
    end
  end

  always_ff @(posedge u_check.dut.clk_stream[0]) begin
    if (closed_high && stream_on && run_gate) begin
      passed <= 1'b1;
    end
  end

  // The witness is found as the failure of this assertion, because bmc3 reaches it in about a second while
  // smtbmc in cover mode took several seconds for each of the 390 steps before it.
  always_comb begin
    reopened: assert (!passed);
  end

  mstg_run_formal u_check (
    .lclk            (lclk),
    .lclk_rst_n      (lclk_rst_n),
    .hclk            (lclk),
    .hclk_rst_n      (lclk_rst_n),
    .auxclk          (lclk),
    .auxclk_rst_n    (lclk_rst_n),
    .phy_blk_start   (closed_high),
    .host_tdata      (beat_data),
    .host_tkeep      (8'hFF),
    .host_tlast      (beat_last),
    .host_tvalid     (lclk_rst_n && beats_left),
    .host_tready     (host_tready),
    .host_rsp_tready (1'b1),
    .aux_rx_data     (8'd0),
    .aux_rx_valid    (1'b0),
    .aux_rx_last     (1'b0),
    .aux_tx_ready    (1'b0),
    .scan_in         (scan_in)
  );

endmodule
