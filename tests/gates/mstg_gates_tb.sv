// Regional and SRAM clock gates of mstg, on the RTL or a netlist
`timescale 1ns/1ps

module mstg_gates_tb;

  localparam int STREAMS = 4;
  localparam int REGIONS = 6;
  localparam int SDP_REGION = 4;
  localparam int LOAD_REGION = 5;
  localparam int SRAMS = 13;
  localparam int HIGH_WATER = 120;
  localparam int HIGHEST_LEVEL = 121;

  // Cycles after the last host beat from which no register write, tile load or parse can still hold a gate open.
  // The ingress FIFO can still hold eight register writes then, and each takes four cycles of the bus.
  localparam int QUIET = 100;

  // Edges after a reset pin falls by which every gate is held open, and after it rises until the gates are free
  localparam int RESET_OPEN = 5;
  localparam int RESET_SETTLE = 10;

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

  mstg dut (.*);

  logic terms_known;
  logic [REGIONS-1:0] region_clock;
  logic [REGIONS-1:0] region_enable;
  logic [REGIONS-1:0] expected_enable;
  logic [SRAMS-1:0] sram_clock;
  logic [SRAMS-1:0] sram_access;

  mstg_gate_probe u_probe (.*);

  // Clocks
  always begin
    #0.413 lclk = 1'b1;
    #0.412 lclk = 1'b0;
  end

  initial begin
    #0.137;
    forever #0.625 hclk = ~hclk;
  end

  initial begin
    #2.311;
    forever #5 auxclk = ~auxclk;
  end

  // Reporting
  // +terms_off leaves out the RTL's check of each enable against its terms, so that the rest is seen alone
  int errors = 0;
  bit terms_off;

  initial terms_off = $test$plusargs("terms_off");
  int unsigned l_cycle = 0;
  bit checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("GATES FAIL at %t, cycle %0d: %s", $realtime, l_cycle, message);
  endfunction

  function automatic string region_name(input int g);
    if (g < STREAMS) return $sformatf("stream %0d gate", g);
    return g == SDP_REGION ? "SDP gate" : "tile-load gate";
  endfunction

  function automatic string sram_name(input int j);
    if (j == SRAMS - 1) return "SDP SRAM";
    case (j % 3)
      0: return $sformatf("stream %0d tile SRAM", j / 3);
      1: return $sformatf("stream %0d queue write", j / 3);
      default: return $sformatf("stream %0d queue read", j / 3);
    endcase
  endfunction

  // The region whose clock feeds each SRAM gate, or -1 for the ungated multiplexer branch
  function automatic int sram_region(input int j);
    if (j == SRAMS - 1) return SDP_REGION;
    return j % 3 == 2 ? -1 : j / 3;
  endfunction

  // Edge counts
  int unsigned region_edges[REGIONS];
  int unsigned sram_edges[SRAMS];

  always @(posedge lclk) l_cycle++;

  for (genvar g = 0; g < REGIONS; g++) begin : g_region_count
    always @(posedge region_clock[g]) region_edges[g]++;
  end

  for (genvar j = 0; j < SRAMS; j++) begin : g_sram_count
    always @(posedge sram_clock[j]) sram_edges[j]++;
  end

  // Bench state that the checks rely on
  localparam logic [31:0] SDP_HEADER = 32'hA1B2_C3D4;

  bit stream_on[STREAMS];
  int unsigned last_sdp_cycle = 0;
  int sdp_beats_seen = 0;
  bit sdp_armed = 1'b0;
  int unsigned last_host_cycle = 0;
  int unsigned l_fall_cycle = 0;
  int unsigned l_rise_cycle = 0;
  int unsigned h_fall_cycle = 0;
  int unsigned h_rise_cycle = 0;
  int unsigned writes[STREAMS];
  int unsigned reads[STREAMS];

  always @(negedge lclk_rst_n) l_fall_cycle = l_cycle;
  always @(posedge lclk_rst_n) l_rise_cycle = l_cycle;
  always @(negedge hclk_rst_n) h_fall_cycle = l_cycle;
  always @(posedge hclk_rst_n) h_rise_cycle = l_cycle;

  // Per-cycle checks
  // Each check runs at the falling edge of lclk and judges the rising edge before it against what was sampled at
  // the falling edge before that, when every enable and access pin had settled for that edge.
  int unsigned region_seen[REGIONS];
  int unsigned sram_seen[SRAMS];
  logic [REGIONS-1:0] enable_before = '0;
  logic [SRAMS-1:0] access_before = '0;
  int level_before[STREAMS];
  bit on_before[STREAMS];
  bit quiet_before = 1'b0;
  bit sdp_quiet_before = 1'b0;

  // What the run saw of each gate: cycles checked closed by rule, closed edges, reopenings
  int unsigned closed_checked[REGIONS];
  int unsigned closed_edges[REGIONS];
  int unsigned reopened[REGIONS];
  int unsigned sram_closed[SRAMS];
  int unsigned sram_reopened[SRAMS];
  bit region_was_closed[REGIONS];
  bit sram_was_closed[SRAMS];
  int high_water_closes[STREAMS];

  always @(negedge lclk) begin
    bit [REGIONS-1:0] rose;
    bit [SRAMS-1:0] sram_rose;
    bit l_reset;
    bit h_reset;
    bit l_open;
    bit h_open;
    bit quiet;

    l_reset = !lclk_rst_n || l_cycle - l_rise_cycle < RESET_SETTLE;
    h_reset = !hclk_rst_n || l_cycle - h_rise_cycle < RESET_SETTLE;
    l_open = !lclk_rst_n && l_cycle - l_fall_cycle >= RESET_OPEN;
    h_open = !hclk_rst_n && l_cycle - h_fall_cycle >= RESET_OPEN;
    quiet = !l_reset && !h_reset && beats.size() == 0 && l_cycle - last_host_cycle >= QUIET;

    for (int g = 0; g < REGIONS; g++) begin
      rose[g] = region_edges[g] != region_seen[g];
      region_seen[g] = region_edges[g];
    end
    for (int j = 0; j < SRAMS; j++) begin
      sram_rose[j] = sram_edges[j] != sram_seen[j];
      sram_seen[j] = sram_edges[j];
    end

    // The queue level that gate control sees, from the queue SRAM's own pins. A read is counted when it is issued,
    // one edge before the SRAM reads, so an access pin that is high counts as read already.
    for (int s = 0; s < STREAMS; s++) begin
      if (sram_rose[3 * s + 1]) writes[s]++;
      if (sram_rose[3 * s + 2]) reads[s]++;
      if (!lclk_rst_n || l_cycle - l_rise_cycle < 2) begin
        writes[s] = 0;
        reads[s] = 0;
      end
    end

    if (checking) begin
      for (int g = 0; g < REGIONS; g++) begin
        if (rose[g] !== enable_before[g])
          fail($sformatf("%s %s an edge with its enable at %b", region_name(g), rose[g] ? "passed" : "held back",
                         enable_before[g]));
        if (terms_known && !terms_off && region_enable[g] !== expected_enable[g])
          fail($sformatf("%s enable %b, its terms give %b", region_name(g), region_enable[g], expected_enable[g]));
        if (!rose[g]) begin
          closed_edges[g]++;
          region_was_closed[g] = 1'b1;
        end else if (region_was_closed[g]) begin
          reopened[g]++;
          region_was_closed[g] = 1'b0;
        end
      end

      // Every SRAM clock edge is an edge of its region with the SRAM's access pin high, and every such edge passes
      for (int j = 0; j < SRAMS; j++) begin
        bit region_rose;
        region_rose = sram_region(j) < 0 ? 1'b1 : rose[sram_region(j)];
        if (sram_rose[j] !== (region_rose && access_before[j] === 1'b1))
          fail($sformatf("%s clock %s with its region %s and its access pin at %b", sram_name(j),
                         sram_rose[j] ? "rose" : "stayed low", region_rose ? "passing" : "held", access_before[j]));
        if (!sram_rose[j]) begin
          sram_closed[j]++;
          sram_was_closed[j] = 1'b1;
        end else if (sram_was_closed[j]) begin
          sram_reopened[j]++;
          sram_was_closed[j] = 1'b0;
        end
      end

      // Under a reset every gate that it clears is held open
      for (int g = 0; g < REGIONS; g++) begin
        if ((l_open || (h_open && g == LOAD_REGION)) && !rose[g])
          fail($sformatf("%s held back an edge in reset", region_name(g)));
      end

      // With no packet in flight a stream's gate passes exactly the edges of its run decision, that is while the
      // stream is on and its level is below high water in the cycle before
      for (int s = 0; s < STREAMS; s++) begin
        if (quiet_before && rose[s] != (on_before[s] && level_before[s] < HIGH_WATER))
          fail($sformatf("stream %0d gate %s an edge at level %0d with the stream %s", s,
                         rose[s] ? "passed" : "held back", level_before[s], on_before[s] ? "on" : "off"));
        if (quiet_before) closed_checked[s]++;
        if (quiet_before && on_before[s] && level_before[s] >= HIGH_WATER) high_water_closes[s]++;
      end

      // With no packet in flight and no SDP enabled or still leaving, the SDP gate stays closed
      if (sdp_quiet_before) begin
        closed_checked[SDP_REGION]++;
        if (rose[SDP_REGION]) fail("SDP gate passed an edge with no SDP due, loaded or written");
      end

      // With no packet in flight the tile-load gate stays closed
      if (quiet_before) begin
        closed_checked[LOAD_REGION]++;
        if (rose[LOAD_REGION]) fail("tile-load gate passed an edge with no packet in flight");
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      level_before[s] = int'(writes[s]) - int'(reads[s]) - (sram_access[3 * s + 2] === 1'b1 ? 1 : 0);
      if (checking && !l_reset && level_before[s] > HIGHEST_LEVEL)
        fail($sformatf("stream %0d queue level %0d", s, level_before[s]));
    end
    on_before = stream_on;
    enable_before = region_enable;
    access_before = sram_access;
    quiet_before = quiet;
    sdp_quiet_before = quiet && !sdp_armed && l_cycle - last_sdp_cycle >= QUIET;
  end

  // PHY: a block-start strobe every eight cycles, and the SDP's header beat seen as it leaves
  always @(posedge lclk) begin
    phy_blk_start <= l_cycle % 8 == 0;
    if (phy_tx_valid === 1'b1 && phy_tx_data === {32'h0, SDP_HEADER}) begin
      last_sdp_cycle = l_cycle;
      sdp_beats_seen++;
    end
  end

  // Host driver
  logic [64:0] beats[$];

  always @(posedge hclk) begin
    if (host_tvalid && host_tready) begin
      void'(beats.pop_front());
      last_host_cycle = l_cycle;
    end
  end

  always @(negedge hclk) begin
    host_tvalid <= beats.size() > 0;
    host_tkeep <= 8'hFF;
    if (beats.size() > 0) begin
      host_tdata <= beats[0][63:0];
      host_tlast <= beats[0][64];
    end
  end

  function automatic void reg_write(input logic [11:0] address, input logic [31:0] value);
    beats.push_back({1'b0, 4'h1, 48'h0, address});
    beats.push_back({1'b1, 32'h0, value});
  endfunction

  function automatic logic [11:0] stream_reg(input int s, input int offset);
    return 12'((s + 1) * 256 + offset);
  endfunction

  function automatic void stream_setup(input int s);
    reg_write(stream_reg(s, 1), 1);
    reg_write(stream_reg(s, 2), 1);
    reg_write(stream_reg(s, 3), 19);
    reg_write(stream_reg(s, 4), 16);
    reg_write(stream_reg(s, 5), 2);
    reg_write(stream_reg(s, 6), 1);
  endfunction

  function automatic void stream_ctrl(input int s, input bit on);
    reg_write(stream_reg(s, 0), (8 << 8) | 32'(on));
    stream_on[s] = on;
  endfunction

  function automatic void tile_load(input int s);
    beats.push_back({1'b0, 4'h4, 57'h0, 3'(s)});
    for (int i = 0; i < 256; i++) beats.push_back({i == 255, 16'h0, 16'(i * 257), 16'(i * 13), 16'(~i)});
  endfunction

  function automatic void sdp_load(input int index, input int s);
    beats.push_back({1'b0, 4'h5, 46'h0, 1'b1, 1'b0, 1'b0, 3'(s), 3'h0, 5'(index)});
    beats.push_back({1'b0, 32'h0, SDP_HEADER});
    for (int i = 0; i < 4; i++) beats.push_back({i == 3, 32'h5D50_0000 + 32'(i), 32'h0});
    sdp_armed = 1'b1;
  endfunction

  // Slots 1 to 16 to stream 1 and 17 to 30 to stream 2, the rest free
  function automatic void table_write();
    beats.push_back({1'b0, 4'h3, 60'h0});
    for (int k = 0; k < 4; k++) begin
      logic [63:0] data = '0;
      for (int i = 0; i < 16; i++) begin
        int slot = 16 * k + i;
        data[4 * i +: 4] = slot >= 1 && slot <= 16 ? 4'd1 : slot >= 17 && slot <= 30 ? 4'd2 : 4'd7;
      end
      beats.push_back({k == 3, data});
    end
  endfunction

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic wait_quiet();
    while (beats.size() > 0) @(posedge lclk);
    wait_lclk(QUIET + 8);
  endtask

  // Edges that gates and SRAMs pass within a stretch of the run
  int unsigned region_mark[REGIONS];
  int unsigned sram_mark[SRAMS];

  function automatic void mark();
    region_mark = region_edges;
    sram_mark = sram_edges;
  endfunction

  function automatic void expect_region(input int g, input int unsigned low, input int unsigned high, input string what);
    int unsigned count = region_edges[g] - region_mark[g];
    if (count < low || count > high)
      fail($sformatf("%s passed %0d edges for %s, expected %0d to %0d", region_name(g), count, what, low, high));
  endfunction

  function automatic void expect_sram(input int j, input int unsigned count_expected, input string what);
    int unsigned count = sram_edges[j] - sram_mark[j];
    if (count != count_expected)
      fail($sformatf("%s clock rose %0d times for %s, expected %0d", sram_name(j), count, what, count_expected));
  endfunction

  task automatic reset_pulse(input bit link, input real length_ns);
    if (link) lclk_rst_n = 1'b0;
    else hclk_rst_n = 1'b0;
    #(length_ns);
    lclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    if (link) begin
      stream_on = '{default: 1'b0};
      sdp_armed = 1'b0;
    end
    wait_lclk(RESET_SETTLE + 4);
  endtask

  initial begin
    // Power-up reset of every domain
    #50;
    lclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    auxclk_rst_n = 1'b1;
    wait_lclk(RESET_SETTLE + 4);
    checking = 1'b1;

    // Idle: every gate closed
    wait_lclk(200);

    // Register writes to an off stream pass two edges each (the write's and the next), and no other stream's gate
    // moves
    mark();
    reg_write(stream_reg(0, 1), 1);
    reg_write(stream_reg(0, 2), 1);
    reg_write(stream_reg(0, 3), 19);
    wait_quiet();
    expect_region(0, 6, 6, "three register writes");
    for (int g = 1; g < STREAMS; g++) expect_region(g, 0, 0, "writes to stream 0");
    expect_region(SDP_REGION, 0, 0, "writes to stream 0");
    expect_region(LOAD_REGION, 6, 1000, "three register writes");

    // Descriptor writes pass one SDP edge each
    mark();
    reg_write(12'h601, 32'h0000_0001);
    reg_write(12'h602, 32'h0000_0002);
    wait_quiet();
    expect_region(SDP_REGION, 2, 2, "two descriptor writes");
    for (int s = 0; s < STREAMS; s++) expect_region(s, 0, 0, "descriptor writes");
    expect_sram(SRAMS - 1, 0, "descriptor writes");

    // An SDP load writes its two entries behind the SDP gate
    mark();
    sdp_load(1, 1);
    wait_quiet();
    expect_region(SDP_REGION, 2, 20, "an SDP load");
    expect_sram(SRAMS - 1, 2, "an SDP load");
    for (int s = 0; s < STREAMS; s++) expect_region(s, 0, 0, "an SDP load");

    // A tile load opens its stream's gate for 256 tile writes
    mark();
    tile_load(1);
    wait_quiet();
    expect_region(1, 256, 2000, "a tile load");
    expect_sram(3, 256, "a tile load");
    for (int s = 0; s < STREAMS; s++) if (s != 1) expect_region(s, 0, 0, "a tile load into stream 1");
    expect_region(SDP_REGION, 0, 0, "a tile load");

    // Streams 1 and 2 drain through their slots, 0 and 3 have none and stop at high water
    table_write();
    reg_write(12'h011, 32'h0800);
    reg_write(12'h012, 32'h0600);
    reg_write(12'h002, 32'h1);
    for (int s = 0; s < STREAMS; s++) stream_setup(s);
    for (int s = 0; s < STREAMS; s++) stream_ctrl(s, 1'b1);
    wait_quiet();

    // Stream 1's first vertical marker sends the single-shot SDP, then the descriptor is known clear
    for (int i = 0; i < 200 && sdp_beats_seen == 0; i++) wait_lclk(50);
    if (sdp_beats_seen == 0) fail("the SDP of stream 1 never left");
    wait_lclk(QUIET);
    reg_write(12'h601, 32'h0000_0001);
    sdp_armed = 1'b0;
    wait_quiet();

    // Levels at high water with the gates closing and reopening
    wait_lclk(3000);

    // A register write to a stopped stream lets the word waiting in its pipeline land
    for (int i = 0; i < 4; i++) begin
      reg_write(stream_reg(0, 3), 19);
      reg_write(stream_reg(3, 3), 19);
      wait_quiet();
    end

    // A stream turned off closes its gate, and on again opens it
    stream_ctrl(2, 1'b0);
    wait_quiet();
    wait_lclk(500);
    stream_ctrl(2, 1'b1);
    wait_quiet();
    wait_lclk(500);

    // An hclk reset holds the tile-load gate open, an lclk reset every regional gate
    reset_pulse(1'b0, 20.0);
    wait_quiet();
    reset_pulse(1'b1, 50.0);
    wait_lclk(300);

    // Every gate must have closed and reopened after reset, and the rules must have been applied
    for (int g = 0; g < REGIONS; g++) begin
      if (reopened[g] == 0 || closed_edges[g] == 0)
        fail($sformatf("%s closed %0d times and reopened %0d times", region_name(g), closed_edges[g], reopened[g]));
      if (closed_checked[g] < 500) fail($sformatf("%s checked against its rule in only %0d cycles", region_name(g),
                                                   closed_checked[g]));
    end
    for (int j = 0; j < SRAMS; j++) begin
      if (sram_reopened[j] == 0 || sram_closed[j] == 0)
        fail($sformatf("%s gate closed %0d times and reopened %0d times", sram_name(j), sram_closed[j],
                       sram_reopened[j]));
    end
    for (int s = 0; s < STREAMS; s++)
      if (high_water_closes[s] == 0) fail($sformatf("stream %0d never stood at high water", s));

    $display("gates: %0d cycles; regional gates closed by rule in %0d %0d %0d %0d %0d %0d cycles, reopened %0d %0d %0d %0d %0d %0d times",
             l_cycle, closed_checked[0], closed_checked[1], closed_checked[2], closed_checked[3], closed_checked[4],
             closed_checked[5], reopened[0], reopened[1], reopened[2], reopened[3], reopened[4], reopened[5]);
    $display("gates: cycles at high water %0d %0d %0d %0d, SDP beats seen %0d", high_water_closes[0],
             high_water_closes[1], high_water_closes[2], high_water_closes[3], sdp_beats_seen);
    if (errors == 0) $display("GATES PASS");
    else $display("GATES FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("GATES FAIL: watchdog");
    $finish;
  end

endmodule
