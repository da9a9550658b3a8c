// Run decisions and regional clock gates of the link domain.
// A stream runs while it is on and its queue level, the difference of the two queue pointers, is below high water.
// We hold that decision in flops on the ungated branch, loaded from the next state of the pointers and of
// stream_on, so that in every cycle it equals the compare of the present registers and a gate still closes one
// cycle after its queue reaches high water. Every gate is held open while the link domain is in reset.

module mstg_gate_ctl #(
  parameter int STREAMS = 4
) (
  input  logic                    clk,
  input  logic                    rst_l,
  input  logic                    rst_h_l,
  input  logic                    scan_en,

  input  logic                    reg_wr,
  input  logic [11:0]             reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             reg_rdata,

  input  logic [STREAMS-1:0][7:0] q_wptr,
  input  logic [STREAMS-1:0][7:0] q_rptr,
  input  logic [STREAMS-1:0]      q_we,
  input  logic [STREAMS-1:0]      q_issue,
  input  logic [STREAMS-1:0]      tile_load_active,
  input  logic                    in_valid,
  input  logic                    cfg_busy,
  input  logic                    sdp_gate_req,
  input  logic                    sdp_load_pending,

  output logic [STREAMS-1:0]      stream_on,
  output logic [STREAMS-1:0]      run_next,
  output logic [STREAMS-1:0]      wr_take,
  output logic                    wr_take_sdp,
  output logic [STREAMS-1:0]      clk_stream,
  output logic                    clk_sdp,
  output logic                    clk_load
);

  localparam logic [7:0] HIGH_WATER = 8'd120;
  localparam logic [7:0] CTRL_OFFSET = 8'h00;
  localparam logic [7:0] QSTATUS_OFFSET = 8'h07;
  localparam logic [3:0] SDP_GROUP = 4'h6;

  logic [STREAMS-1:0][7:0]  level;
  logic [STREAMS-1:0]       group_hit;
  logic [STREAMS-1:0]       stream_on_next;
  logic [STREAMS-1:0]       load_open;
  logic [STREAMS-1:0]       gate_en;
  logic [STREAMS-1:0]       gate_pass;
  logic [STREAMS-1:0]       write_step;
  logic [STREAMS-1:0]       below_now;
  logic [STREAMS-1:0]       below_up;
  logic [STREAMS-1:0]       below_down;
  logic [STREAMS-1:0]       below_next;
  logic [STREAMS-1:0]       run_gate;
  logic [STREAMS-1:0]       write_tail;
  logic [STREAMS-1:0][31:0] qstatus_rdata;
  logic                     cfg_busy_copy;
  logic                     in_valid_copy;
  logic                     sdp_load_pending_copy;

  // Register writes seen on the ungated branch
  for (genvar s = 0; s < STREAMS; s++) begin : g_group
    assign group_hit[s] = reg_addr[11:8] == 4'(s + 1);
  end

  // The copy of CTRL.on follows at the edge where the stream itself takes the write, so that a stream that is
  // switched on runs first at the next edge, with its new bpc and timing already in place.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst_l) begin
        stream_on_next[s] = 1'b0;
      end else if (wr_take[s] && reg_addr[7:0] == CTRL_OFFSET) begin
        stream_on_next[s] = reg_wdata[0];
      end else begin
        stream_on_next[s] = stream_on[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    stream_on <= stream_on_next;
  end

  // A stream's gate passes the edge after each write as well, so that a stopped stream moves its rate terms to a
  // written M or N and commits a queue word that it finished in the cycle of a stop.
  always_ff @(posedge clk) begin
    if (rst_l) begin
      wr_take <= '0;
      wr_take_sdp <= 1'b0;
      write_tail <= '0;
    end else begin
      wr_take <= {STREAMS{reg_wr}} & group_hit;
      wr_take_sdp <= reg_wr && reg_addr[11:8] == SDP_GROUP;
      write_tail <= wr_take;
    end
  end

  // Next run decisions
  // The level after the edge is the present level plus one, minus one or unchanged, so we make all three compares
  // from the present pointers and let the late step signals choose. The write pointer moves only at an edge that
  // the stream's gate passes, which is known from the gate's enable and scan_en in the cycle before. The pointers'
  // reset needs no term, because stream_on_next is low under reset.
  for (genvar s = 0; s < STREAMS; s++) begin : g_level
    assign level[s] = q_wptr[s] - q_rptr[s];
    assign below_now[s] = level[s] < HIGH_WATER;
    assign below_up[s] = 8'(level[s] + 8'd1) < HIGH_WATER;
    assign below_down[s] = 8'(level[s] - 8'd1) < HIGH_WATER;

    assign gate_pass[s] = gate_en[s] | scan_en;
    assign write_step[s] = gate_pass[s] & q_we[s];

    always_comb begin
      case ({write_step[s], q_issue[s]})
        2'b10: below_next[s] = below_up[s];
        2'b01: below_next[s] = below_down[s];
        default: below_next[s] = below_now[s];
      endcase
    end

    assign run_next[s] = stream_on_next[s] & below_next[s];
  end

  // Run decisions of the gates and QSTATUS
  // Each stream holds its own copies of this register for its loads. Synthesis keeps every copy.
  always_ff @(posedge clk) begin
    if (rst_l) begin
      run_gate <= '0;
    end else begin
      run_gate <= run_next;
    end
  end

  // Ungated copies of load and SDP flags
  // The FIFO's valid is also kept delayed by one cycle, because the parser can pop the last word at the same edge
  // at which it raises busy, and the copy of busy only follows one edge later.
  always_ff @(posedge clk) begin
    if (rst_l) begin
      load_open <= '0;
      cfg_busy_copy <= 1'b0;
      in_valid_copy <= 1'b0;
      sdp_load_pending_copy <= 1'b0;
    end else begin
      load_open <= tile_load_active;
      cfg_busy_copy <= cfg_busy;
      in_valid_copy <= in_valid;
      sdp_load_pending_copy <= sdp_load_pending;
    end
  end

  // Regional clock gates
  for (genvar s = 0; s < STREAMS; s++) begin : g_gate
    assign gate_en[s] = run_gate[s] | wr_take[s] | write_tail[s] | load_open[s] | rst_l;

    mstg_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_en[s]),
      .test_en (scan_en),
      .gclk    (clk_stream[s])
    );
  end

  mstg_clock_gate u_gate_sdp (
    .clk     (clk),
    .en      (sdp_gate_req | wr_take_sdp | sdp_load_pending_copy | rst_l),
    .test_en (scan_en),
    .gclk    (clk_sdp)
  );

  mstg_clock_gate u_gate_load (
    .clk     (clk),
    .en      (in_valid | in_valid_copy | cfg_busy_copy | rst_l | rst_h_l),
    .test_en (scan_en),
    .gclk    (clk_load)
  );

  // QSTATUS read data
  for (genvar s = 0; s < STREAMS; s++) begin : g_qstatus
    assign qstatus_rdata[s] = (group_hit[s] && reg_addr[7:0] == QSTATUS_OFFSET) ? {23'd0, run_gate[s], level[s]} : 32'd0;
  end

  always_comb begin
    reg_rdata = '0;
    for (int s = 0; s < STREAMS; s++) begin
      reg_rdata = reg_rdata | qstatus_rdata[s];
    end
  end

endmodule
