// Self-checking top-level testbench of mstg

module mstg_tb;

  import mstg_model_pkg::*;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  int fail_count = 0;
  real watchdog_us = 60.0;

  // Clocks
  real period_ns = 0.825;
  int lclk_period_ps = 825;
  int lclk_high_ps = 412;
  int lclk_low_ps = 413;
  logic lclk = 1'b0;
  logic hclk = 1'b0;
  logic auxclk = 1'b0;

  // Resets
  logic lclk_rst_n = 1'b1;
  logic hclk_rst_n = 1'b1;
  logic auxclk_rst_n = 1'b1;

  // PHY
  logic [63:0] phy_tx_data;
  logic phy_tx_valid;
  logic phy_tx_first;
  logic [3:0] phy_lane_en;
  logic phy_blk_start = 1'b0;

  // Host port
  logic [63:0] host_tdata = '0;
  logic [7:0] host_tkeep = '0;
  logic host_tlast = 1'b0;
  logic host_tvalid = 1'b0;
  logic host_tready;
  logic [63:0] host_rsp_tdata;
  logic host_rsp_tlast;
  logic host_rsp_tvalid;
  logic host_rsp_tready = 1'b0;

  // AUX port
  logic [7:0] aux_rx_data = '0;
  logic aux_rx_valid = 1'b0;
  logic aux_rx_last = 1'b0;
  logic [7:0] aux_tx_data;
  logic aux_tx_valid;
  logic aux_tx_last;
  logic aux_tx_ready = 1'b0;

  // Scan is held off but for the pulses of the workload run's scan check
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mstg dut (.*);

  // Reporting

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // The reset sweeps name the point that they are at, so that a failure says which reset, crossing and cycle it follows
  string sweep_where = "";

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 30) begin
      if (sweep_where != "") $display("BENCH FAIL at %t: %s [after %s]", $realtime, message, sweep_where);
      else $display("BENCH FAIL at %t: %s", $realtime, message);
    end
  endfunction

  function automatic void bench_error(input string message);
    fail({"bench: ", message});
  endfunction

  task automatic run_end();
    repeat (20) @(posedge lclk);
    finish_run();
  endtask

  task automatic finish_run();
    int sdps = 0;
    foreach (sdp_sent[k]) sdps += sdp_sent[k];
    $display("checked: %0d MTPs, %0d swaps, words %0d %0d %0d %0d, %0d SDPs, %0d responses, %0d replies",
             mtp_count, swap_count, words_sent[0], words_sent[1], words_sent[2], words_sent[3], sdps,
             responses_seen, replies_done);
    if (fail_count == 0) begin
      $display("run %s: no mismatch", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d mismatches", test_name, fail_count);
    end
    $finish;
  endtask

  // Bench random numbers, from +seed and the simulator's own seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_range(input int unsigned high, input int unsigned low = 0);
    return low + random32() % (high - low + 1);
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    lclk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    lclk_high_ps = lclk_period_ps / 2;
    lclk_low_ps = lclk_period_ps - lclk_high_ps;
    forever begin
      #(lclk_low_ps * 1ps) lclk = 1'b1;
      #(lclk_high_ps * 1ps) lclk = 1'b0;
    end
  end

  // hclk and auxclk start at odd offsets so that no edge meets an lclk edge
  initial begin
    #(137ps);
    forever #(625ps) hclk = ~hclk;
  end

  initial begin
    #(2311ps);
    forever #(5000ps) auxclk = ~auxclk;
  end

  function automatic bit near_edge(input longint time_ps);
    longint l_phase = (time_ps - lclk_low_ps) % lclk_period_ps;
    longint h_phase = (time_ps - 137) % 625;
    longint a_phase = (time_ps - 2311) % 5000;
    if (l_phase < 0) l_phase += lclk_period_ps;
    if (h_phase < 0) h_phase += 625;
    if (a_phase < 0) a_phase += 5000;
    return l_phase < 4 || l_phase > lclk_period_ps - 4 || h_phase < 4 || h_phase > 621 ||
           a_phase < 4 || a_phase > 4996;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Model state: link domain registers and tables

  logic [3:0] reg_lanes = '0;
  logic [3:0] reg_errors = '0;
  int count_malformed = 0;
  int count_length = 0;
  int count_refused = 0;
  int count_load_refused = 0;
  logic [13:0] reg_share[STREAMS];
  logic [31:0] reg_ctrl[STREAMS];
  logic [31:0] reg_m[STREAMS];
  logic [31:0] reg_n[STREAMS];
  logic [31:0] reg_htotal[STREAMS];
  logic [31:0] reg_hactive[STREAMS];
  logic [31:0] reg_vtotal[STREAMS];
  logic [31:0] reg_vactive[STREAMS];
  logic [31:0] reg_desc[SDP_COUNT];
  logic [31:0] reg_desc_old[SDP_COUNT];
  bit desc_uncertain[SDP_COUNT];
  logic [2:0] table_active[SLOTS];
  logic [2:0] table_shadow[SLOTS];
  bit table_index = 1'b0;
  bit lanes_uncertain = 1'b0;

  // Swap trigger: none, sent but not known to have landed, landed
  localparam int TRIG_NONE = 0;
  localparam int TRIG_SENT = 1;
  localparam int TRIG_LANDED = 2;
  int trig_state = TRIG_NONE;
  int trig_landed_cycle = 0;
  int late_headers = 0;
  int swap_count = 0;
  bit phy_paused_mid = 1'b0;

  typedef logic [3*SLOTS-1:0] table_t;

  // Memories that no reset clears
  logic [47:0] tile_model[STREAMS][256];
  logic [31:0] sdp_header[SDP_COUNT];
  logic [255:0] sdp_data[SDP_COUNT];
  logic [31:0] sdp_header_old[SDP_COUNT];
  logic [255:0] sdp_data_old[SDP_COUNT];
  int sdp_old_until[SDP_COUNT];
  int sdp_new_from[SDP_COUNT];

  // Packets and their landing

  int pkt_seq = 0;
  int landed_seq = 0;
  int host_epoch = 0;

  localparam int ACT_RATE_RELEASE = 0;
  localparam int ACT_RATE_START = 1;
  localparam int ACT_TRIGGER = 2;
  localparam int ACT_LANES = 3;
  localparam int ACT_BPC = 4;
  localparam int ACT_STOP = 5;
  localparam int ACT_DESC = 6;
  localparam int ACT_SDP = 7;
  localparam int ACT_TOPOLOGY = 8;

  typedef struct {
    int seq;
    int kind;
    int arg;
  } action_t;

  action_t actions[$];

  function automatic void add_action(input int seq, input int kind, input int arg);
    action_t item;
    item.seq = seq;
    item.kind = kind;
    item.arg = arg;
    actions.push_back(item);
  endfunction

  // PHY model state

  int l_cycle = 0;
  bit l_pin = 1'b1;
  int l_fall = 1000;
  int l_rise = 1000;
  bit phy_checking = 1'b0;
  int last_accept = -1000;
  int block_starts[$];
  int block_accepts[$];
  int current_block = -1000;
  int current_accept = -1000;
  int blocks_accepted = 0;
  int slot = 0;
  int mtp_count = 0;
  int credit_acc[STREAMS];
  int credit[STREAMS];

  // Measurement window of the workload run
  bit measuring = 1'b0;
  int measure_beats = 0;
  int measure_blocks = 0;
  int measure_target_blocks = 0;
  real measure_start_ns = 0.0;
  real measure_end_ns = 0.0;
  bit measure_done = 1'b0;
  int measure_words[STREAMS];
  int measure_credit[STREAMS];
  int measure_short[STREAMS];
  int measure_mtps = 0;

  // Stream word sequence candidates
  stream_gen candidates[STREAMS][$];
  stream_gen fresh[STREAMS];
  bit restart_open[STREAMS];
  int stream_epoch[STREAMS];
  int bpc_epoch[STREAMS];
  int bpc_window_open[STREAMS];
  int bpc_close_sent[STREAMS];
  int stop_bound[STREAMS];
  int words_sent[STREAMS];
  int vmarks_seen[STREAMS];
  int vmark_cycle[STREAMS][16];
  // Set once QSTATUS has shown the queue of a stream that is off empty, until the stream's next word
  bit queue_drained[STREAMS];

  // Pacing estimate, a lower bound of the words that each stream has written
  bit rate_on[STREAMS];
  bit rate_hold[STREAMS];
  longint rate_acc[STREAMS];
  int rate_h[STREAMS];
  int rate_v[STREAMS];
  int rate_bits[STREAMS];
  int words_made[STREAMS];
  int short_slots[STREAMS];
  int made_history[STREAMS][64];

  // SDPs due after a vertical marker
  typedef struct {
    int index;
    bit certain;
    bit repeat_flag;
  } due_t;

  due_t due[STREAMS][$];
  int sdp_pos[STREAMS];
  // The versions that the SDP in progress may be, taken when its first beat left
  bit sdp_use_new[STREAMS];
  bit sdp_use_old[STREAMS];
  logic [31:0] sdp_lock_header[STREAMS][2];
  logic [255:0] sdp_lock_data[STREAMS][2];
  int sdp_wait[STREAMS];
  int sdp_sent[SDP_COUNT];

  // phy_lane_en follows the LANES writes in order
  logic [3:0] lane_values[$];
  int lane_seqs[$];
  bit lane_required[$];
  int lane_pos = 0;
  int lane_deadline_index = -1;
  int lane_deadline_cycle = 0;

  // Link domain reset

  function automatic void link_reset();
    reg_lanes = '0;
    reg_errors = '0;
    lanes_uncertain = 1'b0;
    count_malformed = 0;
    count_length = 0;
    count_refused = 0;
    count_load_refused = 0;
    for (int s = 0; s < STREAMS; s++) begin
      reg_share[s] = '0;
      reg_ctrl[s] = 32'h0000_0800;
      reg_m[s] = '0;
      reg_n[s] = '0;
      reg_htotal[s] = '0;
      reg_hactive[s] = '0;
      reg_vtotal[s] = '0;
      reg_vactive[s] = '0;
      credit_acc[s] = 0;
      credit[s] = 0;
      candidates[s].delete();
      fresh[s] = null;
      restart_open[s] = 1'b0;
      bpc_window_open[s] = 0;
      stop_bound[s] = -1;
      queue_drained[s] = 1'b0;
      words_sent[s] = 0;
      rate_on[s] = 1'b0;
      rate_hold[s] = 1'b0;
      words_made[s] = 0;
      foreach (made_history[s][i]) made_history[s][i] = 0;
      due[s].delete();
      sdp_pos[s] = 0;
      sdp_wait[s] = 0;
    end
    for (int k = 0; k < SDP_COUNT; k++) begin
      reg_desc[k] = '0;
      reg_desc_old[k] = '0;
      desc_uncertain[k] = 1'b0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      table_active[j] = FREE_ENTRY;
      table_shadow[j] = FREE_ENTRY;
    end
    table_index = 1'b0;
    trig_state = TRIG_NONE;
    late_headers = 0;
    last_accept = -1000;
    block_starts.delete();
    block_accepts.delete();
    current_block = -1000;
    blocks_accepted = 0;
    slot = 0;
    mtp_count = 0;
    lane_values = {4'h0};
    lane_seqs = {0};
    lane_required = {1'b1};
    lane_pos = 0;
    lane_deadline_index = -1;
    actions.delete();
    rsp_clear_pending = 1'b1;
    sb_copy_cleared_ns = now_ns();
    topology_link_reset();
  endfunction

  // PHY strobe driver

  localparam int STROBE_OFF = 0;
  localparam int STROBE_EVERY8 = 1;
  localparam int STROBE_GAPS = 2;
  localparam int STROBE_EXTRA = 3;
  int strobe_mode = STROBE_OFF;
  int strobe_pause_slot = -1;

  always @(negedge lclk) begin
    automatic int since = l_cycle + 1 - last_accept;
    automatic bit can_open = since >= 8;
    automatic bit paused = strobe_pause_slot >= 0 && ((blocks_accepted % 8) * 8 == strobe_pause_slot);
    automatic bit quiet = lclk_rst_n && l_rise < 4;
    automatic bit start = 1'b0;
    case (strobe_mode)
      STROBE_EVERY8: start = can_open && !paused;
      STROBE_GAPS: start = can_open && !paused && (random_range(99) < 30);
      STROBE_EXTRA: start = (can_open && !paused) || (!can_open && (random_range(99) < 25));
      default: start = 1'b0;
    endcase
    phy_blk_start = start && !quiet;
  end

  function automatic bit phy_idle();
    return block_starts.size() == 0 && (l_cycle - current_block >= 8);
  endfunction

  // PHY checker

  // The PHY outputs reach their reset values at fixed edges (specification, Resets). With E1 the first rising edge
  // after lclk_rst_n falls, phy_tx_valid, phy_tx_first and phy_lane_en are 0 from E3 and phy_tx_data from E4, and
  // until then the outputs go on as before. This block sees at each edge what the registers took at the edge before,
  // so at l_fall = n it sees the values of edge E(n-1). When the PHY was running in step with the model as the pin
  // fell (phy_synced), the model goes on through E2 and is cleared before it judges the values of E3.
  localparam int PHY_CTRL_ZERO_FALL = 4;
  localparam int PHY_DATA_ZERO_FALL = 5;
  bit phy_synced = 1'b0;
  bit fall_live = 1'b0;

  always @(posedge lclk) begin
    l_cycle++;
    if (!lclk_rst_n) begin
      if (l_pin) begin
        l_fall = 1;
        fall_live = phy_synced;
      end else begin
        l_fall = l_fall + 1;
      end
      l_rise = 0;
      phy_synced = 1'b0;
    end else begin
      l_rise = l_pin ? l_rise + 1 : 1;
      if (l_rise > PHY_DATA_ZERO_FALL) phy_synced = 1'b1;
    end
    l_pin = lclk_rst_n;
    if (!lclk_rst_n && l_fall == (fall_live ? PHY_CTRL_ZERO_FALL : 1)) link_reset();
    if (phy_checking) phy_check();
    rate_model_step();
  end

  function automatic void phy_check();
    bit in_reset = (!lclk_rst_n && (!fall_live || l_fall >= PHY_CTRL_ZERO_FALL)) || (lclk_rst_n && l_rise <= 4);
    int beat = -1;
    if (!in_reset) begin
      if (block_starts.size() > 0 && block_starts[0] == l_cycle) begin
        current_block = block_starts.pop_front();
        current_accept = block_accepts.pop_front();
      end
      if (l_cycle - current_block < 8) beat = l_cycle - current_block;
    end
    if (in_reset) begin
      string edge_name = lclk_rst_n ? $sformatf("edge %0d after lclk_rst_n rose", l_rise - 1)
                                    : $sformatf("edge E%0d after lclk_rst_n fell", l_fall - 1);
      if (lclk_rst_n || l_fall >= PHY_CTRL_ZERO_FALL) begin
        if (phy_tx_valid !== 1'b0 || phy_tx_first !== 1'b0 || phy_lane_en !== 4'h0)
          fail($sformatf("PHY controls not 0 at %s: valid %b first %b lanes %h", edge_name, phy_tx_valid,
                         phy_tx_first, phy_lane_en));
      end
      if (lclk_rst_n || l_fall >= PHY_DATA_ZERO_FALL) begin
        if (phy_tx_data !== 64'h0) fail($sformatf("phy_tx_data not 0 at %s: %h", edge_name, phy_tx_data));
      end
    end else begin
      if (beat >= 0) begin
        if (phy_tx_valid !== 1'b1) fail($sformatf("phy_tx_valid low on beat %0d of the block", beat));
        if (phy_tx_first !== (beat == 0)) fail($sformatf("phy_tx_first is %b on beat %0d", phy_tx_first, beat));
        if (beat == 0 && measure_target_blocks > 0) measure_block_start();
        if (measuring) measure_beats++;
        process_slot(phy_tx_data);
      end else begin
        if (phy_tx_valid !== 1'b0 || phy_tx_first !== 1'b0 || phy_tx_data !== 64'h0)
          fail($sformatf("no block open, but valid %b first %b data %h", phy_tx_valid, phy_tx_first, phy_tx_data));
      end
      lane_check();
    end
    if (!in_reset && phy_blk_start === 1'b1 && l_cycle - last_accept >= 8) begin
      last_accept = l_cycle;
      block_starts.push_back(l_cycle + 4);
      block_accepts.push_back(l_cycle);
      blocks_accepted++;
    end
  endfunction

  function automatic void measure_block_start();
    if (!measuring && !measure_done && slot == 0) begin
      measuring = 1'b1;
      measure_beats = 0;
      measure_blocks = 0;
      measure_mtps = 0;
      measure_start_ns = now_ns();
      for (int s = 0; s < STREAMS; s++) begin
        measure_words[s] = 0;
        measure_credit[s] = 0;
        measure_short[s] = 0;
      end
    end
    if (measuring) begin
      if (measure_blocks == measure_target_blocks) begin
        measuring = 1'b0;
        measure_done = 1'b1;
        measure_end_ns = now_ns();
      end
      measure_blocks++;
    end
  endfunction

  function automatic void process_slot(input logic [63:0] data);
    if (slot == 0) begin
      header_slot(data);
    end else if (table_active[slot] >= STREAMS) begin
      if (data !== 64'h0) fail($sformatf("free slot %0d carries %h", slot, data));
    end else begin
      if (trace_stream == table_active[slot])
        $display("%t: MTP %0d slot %0d stream %0d data %h credit %0d due %0d sdp beat %0d queued %0d", $realtime,
                 mtp_count - 1, slot, table_active[slot], data, credit[table_active[slot]], due[table_active[slot]].size(),
                 sdp_pos[table_active[slot]], queued_estimate(table_active[slot]));
      stream_slot(table_active[slot], data);
    end
    slot = (slot + 1) % SLOTS;
  endfunction

  function automatic void header_slot(input logic [63:0] data);
    bit act = data[31];
    bit index = data[24];
    if (data[63:48] !== 16'h4D54 || data[47:32] !== 16'(mtp_count) || data[30:25] !== 6'h0 || data[23:0] !== 24'h0)
      fail($sformatf("MTP header %h, expected %h", data, mtp_header(mtp_count, act, index)));
    if (trig_state != TRIG_NONE && act === 1'b1 && index === !table_index) begin
      logic [2:0] saved[SLOTS];
      saved = table_active;
      table_active = table_shadow;
      table_shadow = saved;
      table_index = !table_index;
      trig_state = TRIG_NONE;
      late_headers = 0;
      swap_count++;
    end else if (act !== 1'b0 || index !== table_index) begin
      fail($sformatf("MTP %0d header act %b table %b, expected act 0 table %b (trigger state %0d)",
                     mtp_count, act, index, table_index, trig_state));
    end else if (trig_state == TRIG_LANDED && current_accept > trig_landed_cycle + 16) begin
      late_headers++;
      if (late_headers >= 2) fail($sformatf("MTP %0d: no swap although the trigger landed", mtp_count));
    end
    mtp_count++;
    if (measuring) measure_mtps++;
    for (int s = 0; s < STREAMS; s++) begin
      credit_acc[s] = (credit_acc[s] & 255) + int'(reg_share[s]);
      credit[s] = credit_acc[s] >> 8;
      if (measuring) measure_credit[s] += credit[s];
    end
  endfunction

  // Stream slots

  function automatic int queued_estimate(input int s);
    return made_history[s][(l_cycle + 64 - 40) % 64] - words_sent[s];
  endfunction

  function automatic void stream_slot(input int s, input logic [63:0] data);
    if (due[s].size() > 0) begin
      if (sdp_slot(s, data)) return;
    end
    if (credit[s] > 0) begin
      if (data === STUFFING) begin
        if (measuring) measure_short[s]++;
        short_slots[s]++;
        if (queued_estimate(s) >= 32)
          fail($sformatf("stream %0d: stuffing in slot %0d with credit %0d left and at least %0d words queued",
                         s, slot, credit[s], queued_estimate(s)));
      end else begin
        match_word(s, data);
        credit[s]--;
      end
    end else if (data !== STUFFING) begin
      fail($sformatf("stream %0d: slot %0d carries %h after its credit is used", s, slot, data));
    end
  endfunction

  function automatic void expand_bpc(input int s);
    int count = candidates[s].size();
    for (int i = 0; i < count; i++) begin
      stream_gen candidate = candidates[s][i];
      if (candidate.at_line_start() && candidate.bpc_epoch < bpc_epoch[s]) begin
        if (bpc_window_open[s] != 0 && (bpc_close_sent[s] < 0 || words_sent[s] < bpc_close_sent[s])) begin
          stream_gen other = candidate.clone();
          other.bpc = reg_ctrl[s][12:8];
          other.bpc_epoch = bpc_epoch[s];
          candidates[s].push_back(other);
        end else begin
          candidate.bpc = reg_ctrl[s][12:8];
          candidate.bpc_epoch = bpc_epoch[s];
        end
      end
    end
  endfunction

  function automatic void match_word(input int s, input logic [63:0] data);
    stream_gen kept[$];
    int kind = -1;
    bit old_matched = 1'b0;
    bit new_matched = 1'b0;
    logic [63:0] expected = 64'h0;
    bit have_expected = 1'b0;
    // The old run has left the queue, so the next word can only be line 0 word 0 of a new run
    if (queue_drained[s]) begin
      queue_drained[s] = 1'b0;
      if (candidates[s].size() == 0) begin
        words_sent[s]++;
        fail($sformatf("stream %0d: word %h in slot %0d while the stream is off, after QSTATUS showed its queue empty",
                       s, data, slot));
        return;
      end
      if (data !== candidates[s][0].peek()) begin
        words_sent[s]++;
        fail($sformatf("stream %0d: first word after the restart is %h, expected %h, line 0 word 0 of the new run at %0d bpc",
                       s, data, candidates[s][0].peek(), candidates[s][0].bpc));
        return;
      end
    end
    expand_bpc(s);
    foreach (candidates[s][i]) begin
      stream_gen candidate = candidates[s][i];
      if (!have_expected) begin
        expected = candidate.peek();
        have_expected = 1'b1;
      end
      if (candidate.peek() === data) begin
        kind = candidate.peek_kind();
        candidate.pop();
        kept.push_back(candidate);
        if (candidate.epoch < stream_epoch[s]) old_matched = 1'b1;
        else new_matched = 1'b1;
      end
    end
    if (restart_open[s] && fresh[s] != null) begin
      stream_gen candidate = fresh[s].clone();
      if (!have_expected) begin
        expected = candidate.peek();
        have_expected = 1'b1;
      end
      if (candidate.peek() === data) begin
        kind = candidate.peek_kind();
        candidate.pop();
        kept.push_back(candidate);
        new_matched = 1'b1;
      end
    end
    words_sent[s]++;
    if (measuring) measure_words[s]++;
    if (kept.size() == 0) begin
      if (!have_expected) fail($sformatf("stream %0d: word %h in slot %0d, but the stream never ran", s, data, slot));
      else if (restart_open[s] && fresh[s] != null)
        fail($sformatf("stream %0d: word %h in slot %0d, expected %h, or %h after the restart", s, data, slot, expected,
                       fresh[s].peek()));
      else fail($sformatf("stream %0d: word %h in slot %0d, expected %h", s, data, slot, expected));
      return;
    end
    // Old-epoch words may drain only while the queue can still hold them
    if (old_matched && stop_bound[s] >= 0 && words_sent[s] > stop_bound[s]) begin
      stream_gen newer[$];
      foreach (kept[i]) if (kept[i].epoch == stream_epoch[s]) newer.push_back(kept[i]);
      if (newer.size() == 0) begin
        fail($sformatf("stream %0d: word %h sent %0d words after the stop landed", s, data,
                       words_sent[s] - stop_bound[s] + 140));
      end
      kept = newer;
    end
    while (kept.size() > 8) void'(kept.pop_front());
    candidates[s] = kept;
    if (restart_open[s]) begin
      bit any_old = 1'b0;
      foreach (kept[i]) if (kept[i].epoch < stream_epoch[s]) any_old = 1'b1;
      if (!any_old) restart_open[s] = 1'b0;
    end
    if (bpc_window_open[s] != 0 && bpc_close_sent[s] >= 0 && words_sent[s] >= bpc_close_sent[s])
      bpc_window_open[s] = 0;
    if (kind == WORD_VMARK) begin
      vmarks_seen[s]++;
      vmark_cycle[s][vmarks_seen[s] % 16] = l_cycle;
      make_due(s);
    end
  endfunction

  // SDP insertion

  function automatic void make_due(input int s);
    for (int k = 0; k < SDP_COUNT; k++) begin
      bit now_due = reg_desc[k][8] && reg_desc[k][2:0] == 3'(s);
      bit old_due = reg_desc_old[k][8] && reg_desc_old[k][2:0] == 3'(s);
      due_t item;
      item.index = k;
      item.repeat_flag = reg_desc[k][4];
      if (desc_uncertain[k] && now_due != old_due) begin
        item.certain = 1'b0;
        due[s].push_back(item);
      end else if (now_due) begin
        item.certain = 1'b1;
        due[s].push_back(item);
      end
    end
    sdp_pos[s] = 0;
    sdp_wait[s] = 0;
  endfunction

  function automatic bit sdp_beat_matches(input int k, input int beat, input bit use_new, input logic [63:0] data);
    if (use_new) return sdp_beat(sdp_header[k], sdp_data[k], beat) === data;
    return sdp_beat(sdp_header_old[k], sdp_data_old[k], beat) === data;
  endfunction

  function automatic bit sdp_lock_matches(input int s, input int version, input int beat, input logic [63:0] data);
    return sdp_beat(sdp_lock_header[s][version], sdp_lock_data[s][version], beat) === data;
  endfunction

  function automatic bit sdp_slot(input int s, input logic [63:0] data);
    if (sdp_pos[s] > 0) begin
      int k = due[s][0].index;
      bit new_ok = sdp_use_new[s] && sdp_lock_matches(s, 1, sdp_pos[s], data);
      bit old_ok = sdp_use_old[s] && sdp_lock_matches(s, 0, sdp_pos[s], data);
      if (data === STUFFING && !new_ok && !old_ok) begin
        sdp_wait_count(s);
        return 1'b1;
      end
      if (!new_ok && !old_ok) begin
        fail($sformatf("stream %0d: SDP %0d beat %0d is %h, expected %h", s, k, sdp_pos[s], data,
                       sdp_beat(sdp_lock_header[s][sdp_use_new[s]], sdp_lock_data[s][sdp_use_new[s]], sdp_pos[s])));
      end
      sdp_use_new[s] = new_ok;
      sdp_use_old[s] = old_ok;
      sdp_advance(s);
      return 1'b1;
    end
    while (due[s].size() > 0) begin
      int k = due[s][0].index;
      bit new_ok = (l_cycle >= sdp_new_from[k]) && sdp_beat_matches(k, 0, 1'b1, data);
      bit old_ok = (l_cycle < sdp_old_until[k]) && sdp_beat_matches(k, 0, 1'b0, data);
      if (new_ok || old_ok) begin
        sdp_use_new[s] = new_ok;
        sdp_use_old[s] = old_ok;
        sdp_lock_header[s][1] = sdp_header[k];
        sdp_lock_data[s][1] = sdp_data[k];
        sdp_lock_header[s][0] = sdp_header_old[k];
        sdp_lock_data[s][0] = sdp_data_old[k];
        sdp_pos[s] = 0;
        sdp_advance(s);
        return 1'b1;
      end
      if (data === STUFFING) begin
        if (due[s][0].certain) sdp_wait_count(s);
        return 1'b1;
      end
      if (due[s][0].certain) begin
        fail($sformatf("stream %0d: slot %0d carries %h while SDP %0d is due", s, slot, data, k));
        void'(due[s].pop_front());
        return 1'b1;
      end
      void'(due[s].pop_front());
    end
    return 1'b0;
  endfunction

  function automatic void sdp_wait_count(input int s);
    sdp_wait[s]++;
    if (sdp_wait[s] == 400) fail($sformatf("stream %0d: SDP %0d not sent after 400 slots", s, due[s][0].index));
  endfunction

  function automatic void sdp_advance(input int s);
    sdp_pos[s]++;
    sdp_wait[s] = 0;
    if (sdp_pos[s] == 6) begin
      due_t item = due[s].pop_front();
      sdp_sent[item.index]++;
      if (!item.repeat_flag) begin
        reg_desc[item.index][8] = 1'b0;
        reg_desc_old[item.index][8] = 1'b0;
      end
      sdp_pos[s] = 0;
    end
  endfunction

  // Lane enables

  function automatic void lane_push(input logic [3:0] value, input int seq);
    lane_values.push_back(value);
    lane_seqs.push_back(seq);
    lane_required.push_back(1'b1);
  endfunction

  function automatic void lane_check();
    int found = -1;
    for (int i = lane_pos; i < lane_values.size(); i++) begin
      if (lane_values[i] === phy_lane_en) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("phy_lane_en %h, expected %h", phy_lane_en, lane_values[lane_pos]));
      lane_pos = lane_values.size() - 1;
    end else begin
      lane_pos = found;
    end
    // A LANES write that has landed is on phy_lane_en within 8 cycles, or a later one is
    if (lane_deadline_index >= 0 && l_cycle >= lane_deadline_cycle) begin
      int later = -1;
      for (int i = lane_deadline_index; i < lane_values.size(); i++) begin
        if (later < 0 && lane_values[i] === phy_lane_en) later = i;
      end
      if (later < 0) fail($sformatf("phy_lane_en %h does not follow LANES = %h", phy_lane_en, lane_values[lane_deadline_index]));
      else lane_pos = later;
      lane_deadline_index = -1;
    end
  endfunction

  // Pacing estimate

  function automatic void rate_pixel(input int s);
    int depth = clamp_bpc(reg_ctrl[s][12:8]);
    int hactive = reg_hactive[s];
    int vactive = reg_vactive[s];
    int h = rate_h[s];
    int v = rate_v[s];
    if (v < vactive) begin
      if (h < hactive) begin
        int previous_bits = rate_bits[s];
        rate_bits[s] += 3 * depth;
        words_made[s] += rate_bits[s] / 64 - previous_bits / 64;
      end else if (h == hactive) begin
        if (rate_bits[s] % 64 != 0) words_made[s]++;
      end else if (h == hactive + 1) begin
        words_made[s]++;
      end else if (h == hactive + 2 && v == vactive - 1) begin
        words_made[s]++;
      end
    end
    h++;
    if (h >= reg_htotal[s]) begin
      h = 0;
      rate_bits[s] = 0;
      v++;
      if (v >= reg_vtotal[s]) v = 0;
    end
    rate_h[s] = h;
    rate_v[s] = v;
  endfunction

  function automatic void rate_model_step();
    for (int s = 0; s < STREAMS; s++) begin
      if (rate_on[s] && !rate_hold[s] && reg_n[s] != 0 && words_made[s] - words_sent[s] < 100) begin
        rate_acc[s] += reg_m[s];
        if (rate_acc[s] >= reg_n[s]) begin
          rate_acc[s] -= reg_n[s];
          rate_pixel(s);
        end
      end
      made_history[s][l_cycle % 64] = words_made[s];
    end
  endfunction

  // Host domain view

  int h_cycle = 0;
  bit h_pin = 1'b1;
  int h_fall = 1000;
  int h_rise = 1000;
  bit hh_pin = 1'b1;
  bit rsp_clear_pending = 1'b0;
  bit host_abort = 1'b0;
  int host_gap_pct = 0;
  int host_wait_limit = 4000;
  int rsp_ready_mode = 1;
  bit rsp_held = 1'b0;
  logic [63:0] rsp_held_data = '0;
  int responses_seen = 0;
  int next_tag = 0;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_QSTATUS = 1;
  localparam int CHECK_QSTATUS_EXACT = 2;

  typedef struct {
    logic [7:0] tag;
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] alt;
    bit has_alt;
    bit optional;
    int seq;
    int kind;
    int arg;
    int most;
    int capture;
    int drain;
    string label;
  } expect_t;

  expect_t rsp_expect[$];
  int host_beats = 0;
  // Times of port events that anchor the reset sweeps: the hclk edge that took the last host beat, the auxclk edge
  // that took the last byte of a sideband message, and the release of the last reset pin
  longint host_take_ps = 0;
  longint aux_msg_ps = 0;
  int messages_taken = 0;
  longint last_release_ps = 0;
  bit host_hold = 1'b0;
  int last_first_beat_rise = 0;
  logic [63:0] last_rsp_data = '0;
  logic [47:0] tile_next[STREAMS][256];
  int qstatus_min_of[int];
  bit sb_zero_of[int];
  int qstatus_max_of[int];
  bit qstatus_exact_of[int];
  // Reads whose level a rate case judges itself, reads that confirm a stopped stream's queue empty, and reads
  // named in their failure messages
  int capture_of[int];
  int drain_of[int];
  string read_label_of[int];

  always @(negedge hclk) begin
    case (rsp_ready_mode)
      0: host_rsp_tready = 1'b0;
      2: host_rsp_tready = random_range(99) < 60;
      default: host_rsp_tready = 1'b1;
    endcase
  end

  always @(posedge hclk) begin
    automatic bit pin = lclk_rst_n && hclk_rst_n;
    h_cycle++;
    if (!pin) begin
      h_fall = h_pin ? 1 : h_fall + 1;
      h_rise = 0;
    end else begin
      h_rise = h_pin ? h_rise + 1 : 1;
    end
    h_pin = pin;
    if (!hclk_rst_n && hh_pin) host_reset();
    hh_pin = hclk_rst_n;
    if ((!pin && h_fall >= 4) || (pin && h_rise <= 4)) begin
      if (phy_checking && (host_tready !== 1'b0 || host_rsp_tvalid !== 1'b0))
        fail($sformatf("host port open in reset: tready %b rsp_tvalid %b", host_tready, host_rsp_tvalid));
      if (rsp_clear_pending) begin
        rsp_expect.delete();
        rsp_clear_pending = 1'b0;
      end
      rsp_held = 1'b0;
    end else if (phy_checking && pin) begin
      response_monitor();
    end
  end

  function automatic void host_reset();
    foreach (rsp_expect[i]) rsp_expect[i].optional = 1'b1;
    rsp_clear_pending = 1'b1;
    for (int i = 0; i < lane_values.size(); i++) if (lane_seqs[i] >= landed_seq) lane_required[i] = 1'b0;
    lanes_uncertain = 1'b1;
    actions.delete();
    foreach (topo_landed_ns[id]) begin
      if (topo_landed_ns[id] == 0.0) begin
        topo_maybe_lost[id] = 1'b1;
        topo_landed_ns[id] = now_ns() + 1000.0;
        topology_split(id);
      end
    end
  endfunction

  function automatic void response_monitor();
    if (host_rsp_tvalid === 1'b1) begin
      if (host_rsp_tlast !== 1'b1) fail("host_rsp_tlast low with host_rsp_tvalid");
      if (rsp_held && host_rsp_tdata !== rsp_held_data)
        fail($sformatf("response changed from %h to %h while stalled", rsp_held_data, host_rsp_tdata));
      if (host_rsp_tready === 1'b1) begin
        check_response(host_rsp_tdata);
        rsp_held = 1'b0;
      end else begin
        rsp_held = 1'b1;
        rsp_held_data = host_rsp_tdata;
      end
    end else begin
      if (rsp_held) fail("response withdrawn before it was taken");
      rsp_held = 1'b0;
    end
  endfunction

  function automatic bit response_matches(input expect_t item, input logic [63:0] data);
    if (item.kind == CHECK_QSTATUS) begin
      int level = data[7:0];
      bit running = data[8];
      if (data[63:9] !== item.value[63:9]) return 1'b0;
      if (level > item.most || level < item.arg) return 1'b0;
      if (!item.alt[0]) return !running;
      if (level >= HIGH_WATER && running) return 1'b0;
      if (level <= HIGH_WATER - 3 && !running) return 1'b0;
      return 1'b1;
    end
    // The run bit and the level are registers read in one cycle, so the bit is exactly on && level < 120
    if (item.kind == CHECK_QSTATUS_EXACT) begin
      int level = data[7:0];
      bit running = data[8];
      if (data[63:9] !== item.value[63:9]) return 1'b0;
      if (level > item.most || level < item.arg) return 1'b0;
      return running == (item.alt[0] && level < HIGH_WATER);
    end
    if (((data ^ item.value) & item.mask) == 64'h0) return 1'b1;
    if (item.has_alt && ((data ^ item.alt) & item.mask) == 64'h0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_response(input logic [63:0] data);
    expect_t item;
    logic [7:0] tag = data[55:48];
    responses_seen++;
    last_rsp_data = data;
    while (rsp_expect.size() > 0 && rsp_expect[0].optional && rsp_expect[0].tag != tag) void'(rsp_expect.pop_front());
    if (rsp_expect.size() == 0) begin
      fail($sformatf("unexpected response %h", data));
      return;
    end
    item = rsp_expect.pop_front();
    if (item.tag != tag) begin
      fail($sformatf("response %h has tag %h, expected tag %h", data, tag, item.tag));
      return;
    end
    if (!response_matches(item, data)) begin
      if (item.kind == CHECK_QSTATUS)
        fail($sformatf("QSTATUS response %h: level %0d running %b, expected level %0d to %0d", data, data[7:0], data[8],
                       item.arg, item.most));
      else if (item.kind == CHECK_QSTATUS_EXACT)
        fail($sformatf("QSTATUS response %h: level %0d running %b, expected level %0d to %0d and running %b", data,
                       data[7:0], data[8], item.arg, item.most, item.alt[0] && data[7:0] < HIGH_WATER));
      else if (item.label != "")
        fail($sformatf("%s: data %h, expected %h (response %h)", item.label, data[31:0], item.value[31:0], data));
      else if (item.has_alt)
        fail($sformatf("response %h, expected %h or %h (mask %h)", data, item.value, item.alt, item.mask));
      else
        fail($sformatf("response %h, expected %h (mask %h)", data, item.value, item.mask));
    end else if (item.drain >= 0) begin
      queue_empty_seen(item.drain);
    end
    if (item.capture >= 0) rate_seen[item.capture] = data[7:0];
    if (item.seq > landed_seq) begin
      landed_seq = item.seq;
      process_actions();
    end
  endfunction

  function automatic void process_actions();
    action_t rest[$];
    foreach (actions[i]) begin
      action_t item = actions[i];
      if (item.seq >= landed_seq) begin
        rest.push_back(item);
        continue;
      end
      case (item.kind)
        ACT_RATE_RELEASE: rate_hold[item.arg] = 1'b0;
        ACT_RATE_START: begin
          rate_on[item.arg] = 1'b1;
          rate_hold[item.arg] = 1'b0;
          rate_acc[item.arg] = 0;
          rate_h[item.arg] = 0;
          rate_v[item.arg] = 0;
          rate_bits[item.arg] = 0;
        end
        ACT_TRIGGER: if (trig_state == TRIG_SENT) begin
          trig_state = TRIG_LANDED;
          trig_landed_cycle = l_cycle;
        end
        ACT_LANES: begin
          lane_deadline_index = item.arg;
          lane_deadline_cycle = l_cycle + 8;
        end
        ACT_BPC: bpc_close_sent[item.arg] = words_sent[item.arg] + QUEUE_DEPTH + 80;
        // A start that lands together with the stop after it leaves the estimate stopped
        ACT_STOP: begin
          stop_bound[item.arg] = words_sent[item.arg] + 140;
          rate_on[item.arg] = 1'b0;
        end
        ACT_DESC: begin
          desc_uncertain[item.arg] = 1'b0;
          reg_desc_old[item.arg] = reg_desc[item.arg];
        end
        ACT_SDP: sdp_old_until[item.arg] = l_cycle + 32;
        ACT_TOPOLOGY: topology_landed(item.arg);
        default: ;
      endcase
    end
    actions = rest;
  endfunction

  // Host packets as the parser must take them

  function automatic void model_packet(input logic [63:0] data[$], input logic [7:0] keep[$]);
    logic [63:0] header = data[0];
    logic [3:0] opcode = header[63:60];
    int count = data.size();
    int expected = 0;
    bit bad_keep = 1'b0;
    int seq;
    pkt_seq++;
    seq = pkt_seq;
    if (opcode == OP_TILE_LOAD) begin
      model_tile_load(data);
      return;
    end
    foreach (keep[i]) if (keep[i] !== 8'hFF) bad_keep = 1'b1;
    case (opcode)
      OP_REG_WRITE: expected = 2;
      OP_REG_READ: expected = 1;
      OP_TABLE_WRITE: expected = 5;
      OP_SDP_LOAD: expected = 6;
      OP_TOPOLOGY: expected = (header[3:0] == 4'd8) ? 3 : (header[3:0] < 4'd8) ? 5 : 0;
      default: expected = 0;
    endcase
    if (expected == 0 || count != expected || bad_keep) begin
      reg_errors[ERR_MALFORMED] = 1'b1;
      if (count_malformed < 16'hFFFF) count_malformed++;
      return;
    end
    case (opcode)
      OP_REG_WRITE: model_reg_write(header[11:0], data[1][31:0], seq);
      OP_REG_READ: model_reg_read(header[11:0], header[23:16], seq);
      OP_TABLE_WRITE: model_table_write(data);
      OP_SDP_LOAD: model_sdp_load(data, seq);
      default: model_topology(data, seq);
    endcase
  endfunction

  function automatic void model_tile_load(input logic [63:0] data[$]);
    int s = data[0][2:0];
    int pixels = data.size() - 1;
    if (s >= STREAMS || reg_ctrl[s][0]) begin
      reg_errors[ERR_LOAD_REFUSED] = 1'b1;
      if (count_load_refused < 16'hFFFF) count_load_refused++;
      return;
    end
    if (pixels > 256) pixels = 256;
    for (int i = 0; i < pixels; i++) tile_model[s][i] = data[1+i][47:0];
    if (data.size() != 257) begin
      reg_errors[ERR_LENGTH] = 1'b1;
      if (count_length < 16'hFFFF) count_length++;
    end
  endfunction

  function automatic void model_trigger(input int seq);
    if (trig_state == TRIG_NONE) begin
      trig_state = TRIG_SENT;
      add_action(seq, ACT_TRIGGER, 0);
    end else if (phy_paused_mid) begin
      reg_errors[ERR_REFUSED] = 1'b1;
      if (count_refused < 16'hFFFF) count_refused++;
    end else begin
      bench_error("trigger sent while a swap may be pending");
    end
  endfunction

  function automatic void model_table_write(input logic [63:0] data[$]);
    if (trig_state != TRIG_NONE) begin
      if (phy_paused_mid) begin
        reg_errors[ERR_REFUSED] = 1'b1;
        if (count_refused < 16'hFFFF) count_refused++;
      end else begin
        bench_error("table write sent while a swap may be pending");
      end
      return;
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 16; i++) table_shadow[16*k+i] = data[1+k][4*i +: 3];
  endfunction

  function automatic void model_reg_write(input logic [11:0] address, input logic [31:0] data, input int seq);
    int group = address[11:8];
    int offset = address[7:0];
    if (group == 0) begin
      if (offset == 2 && data[0]) model_trigger(seq);
      if (offset == 3) begin
        reg_lanes = data[3:0];
        lanes_uncertain = 1'b0;
        lane_push(data[3:0], seq);
        add_action(seq, ACT_LANES, lane_values.size() - 1);
      end
      if (offset == 4) reg_errors = reg_errors & ~data[3:0];
      if (offset >= 16 && offset < 16 + STREAMS) reg_share[offset-16] = data[13:0];
    end else if (group >= 1 && group <= STREAMS && offset <= OFS_VACTIVE) begin
      model_stream_write(group - 1, offset, data, seq);
    end else if (group == 6 && offset < SDP_COUNT) begin
      if (!desc_uncertain[offset]) reg_desc_old[offset] = reg_desc[offset];
      reg_desc[offset] = data & 32'h0000_0117;
      desc_uncertain[offset] = 1'b1;
      add_action(seq, ACT_DESC, offset);
    end
  endfunction

  function automatic void model_stream_write(input int s, input int offset, input logic [31:0] data, input int seq);
    bit was_on = reg_ctrl[s][0];
    logic [4:0] old_bpc = reg_ctrl[s][12:8];
    logic [31:0] previous = offset == OFS_CTRL ? reg_ctrl[s] : offset == OFS_M ? reg_m[s] : offset == OFS_N ? reg_n[s] :
                            offset == OFS_HTOTAL ? reg_htotal[s] : offset == OFS_HACTIVE ? reg_hactive[s] :
                            offset == OFS_VTOTAL ? reg_vtotal[s] : reg_vactive[s];
    bit changed;
    case (offset)
      OFS_CTRL: begin
        reg_ctrl[s] = data & 32'h0000_1F01;
        if (was_on && !data[0]) stream_stop(s, seq);
        else if (!was_on && data[0]) stream_start(s, seq);
        else if (was_on && data[12:8] != old_bpc) stream_bpc(s, seq);
      end
      OFS_M: reg_m[s] = data & 32'h00FF_FFFF;
      OFS_N: reg_n[s] = data & 32'h00FF_FFFF;
      OFS_HTOTAL: reg_htotal[s] = data & 32'h0000_0FFF;
      OFS_HACTIVE: reg_hactive[s] = data & 32'h0000_0FFF;
      OFS_VTOTAL: reg_vtotal[s] = data & 32'h0000_0FFF;
      default: reg_vactive[s] = data & 32'h0000_0FFF;
    endcase
    changed = previous != (offset == OFS_CTRL ? reg_ctrl[s] : offset == OFS_M ? reg_m[s] : offset == OFS_N ? reg_n[s] :
                           offset == OFS_HTOTAL ? reg_htotal[s] : offset == OFS_HACTIVE ? reg_hactive[s] :
                           offset == OFS_VTOTAL ? reg_vtotal[s] : reg_vactive[s]);
    if ((offset == OFS_HACTIVE || offset == OFS_VACTIVE) && reg_ctrl[s][0] && changed)
      bench_error("active size written while the stream runs");
    // The pacing estimate waits for a changed value to land
    if (!(offset == OFS_CTRL && !was_on && data[0]) && changed) begin
      rate_hold[s] = 1'b1;
      add_action(seq, ACT_RATE_RELEASE, s);
    end
  endfunction

  function automatic void stream_start(input int s, input int seq);
    stream_gen start = new();
    start.tile = tile_model[s];
    start.bpc = reg_ctrl[s][12:8];
    start.hactive = reg_hactive[s];
    start.vactive = reg_vactive[s];
    stream_epoch[s]++;
    start.epoch = stream_epoch[s];
    start.bpc_epoch = bpc_epoch[s];
    if (candidates[s].size() == 0) begin
      candidates[s].push_back(start);
      restart_open[s] = 1'b0;
    end else begin
      fresh[s] = start;
      restart_open[s] = 1'b1;
    end
    rate_on[s] = 1'b0;
    add_action(seq, ACT_RATE_START, s);
  endfunction

  function automatic void stream_stop(input int s, input int seq);
    stream_epoch[s]++;
    fresh[s] = null;
    restart_open[s] = 1'b0;
    stop_bound[s] = -1;
    rate_on[s] = 1'b0;
    add_action(seq, ACT_STOP, s);
  endfunction

  function automatic void stream_bpc(input int s, input int seq);
    bpc_epoch[s]++;
    bpc_window_open[s] = 1;
    bpc_close_sent[s] = -1;
    add_action(seq, ACT_BPC, s);
  endfunction

  function automatic void model_sdp_load(input logic [63:0] data[$], input int seq);
    logic [63:0] header = data[0];
    int k = header[4:0];
    if (!desc_uncertain[k]) reg_desc_old[k] = reg_desc[k];
    reg_desc[k] = (32'(header[13]) << 8) | (32'(header[12]) << 4) | 32'(header[10:8]);
    desc_uncertain[k] = 1'b1;
    add_action(seq, ACT_DESC, k);
    sdp_header_old[k] = sdp_header[k];
    sdp_data_old[k] = sdp_data[k];
    sdp_header[k] = data[1][31:0];
    sdp_data[k] = {data[5], data[4], data[3], data[2]};
    sdp_new_from[k] = l_cycle;
    sdp_old_until[k] = 32'h3FFF_FFFF;
    add_action(seq, ACT_SDP, k);
  endfunction

  function automatic void model_topology(input logic [63:0] data[$], input int seq);
    int record = data[0][3:0];
    logic [7:0] bytes_in[$];
    for (int i = 0; i < 8 * (data.size() - 1); i++) bytes_in.push_back(data[1 + i/8][8*(i%8) +: 8]);
    topology_write(record, bytes_in, seq);
  endfunction

  // Expected read data, in the order of the packets
  function automatic void model_reg_read(input logic [11:0] address, input logic [7:0] tag, input int seq);
    expect_t item;
    int group = address[11:8];
    int offset = address[7:0];
    logic [31:0] data = '0;
    logic [31:0] mask = 32'hFFFF_FFFF;
    logic [31:0] alt = '0;
    bit has_alt = 1'b0;
    item.kind = CHECK_EXACT;
    item.arg = 0;
    item.most = 0;
    item.capture = capture_of.exists(tx_done) ? capture_of[tx_done] : -1;
    item.drain = drain_of.exists(tx_done) ? drain_of[tx_done] : -1;
    item.label = read_label_of.exists(tx_done) ? read_label_of[tx_done] : "";
    if (!register_mapped(address)) begin
      item.value = read_response(4'h1, tag, address, 32'h0);
    end else begin
      if (group == 0) begin
        case (offset)
          0: data = ID_VALUE;
          1: begin
            data = {20'h0, 4'(STREAMS), 6'h0, table_index, 1'b0};
            if (trig_state != TRIG_NONE) begin
              data[0] = 1'b1;
              if (!phy_paused_mid) begin
                alt = {20'h0, 4'(STREAMS), 6'h0, !table_index, 1'b0};
                has_alt = 1'b1;
              end
            end
          end
          3: begin
            data = 32'(reg_lanes);
            if (lanes_uncertain) mask = 32'hFFFF_FFF0;
          end
          4: data = 32'(reg_errors);
          5: data = count_malformed;
          6: data = count_length;
          7: data = count_refused;
          8: data = count_load_refused;
          9: data = REVISION_VALUE;
          default: if (offset >= 16) data = 32'(reg_share[offset-16]);
        endcase
      end else if (group >= 1 && group <= STREAMS) begin
        int s = group - 1;
        case (offset)
          OFS_CTRL: data = reg_ctrl[s];
          OFS_M: data = reg_m[s];
          OFS_N: data = reg_n[s];
          OFS_HTOTAL: data = reg_htotal[s];
          OFS_HACTIVE: data = reg_hactive[s];
          OFS_VTOTAL: data = reg_vtotal[s];
          OFS_VACTIVE: data = reg_vactive[s];
          default: begin
            item.kind = CHECK_QSTATUS;
            item.arg = qstatus_min_of.exists(tx_done) ? qstatus_min_of[tx_done] : 0;
            item.most = qstatus_max_of.exists(tx_done) ? qstatus_max_of[tx_done] : HIGH_WATER + 1;
            alt = 32'(reg_ctrl[s][0]);
            if (qstatus_exact_of.exists(tx_done)) item.kind = CHECK_QSTATUS_EXACT;
          end
        endcase
      end else if (group == 6) begin
        data = reg_desc[offset];
        for (int s = 0; s < STREAMS; s++)
          foreach (due[s][i]) if (due[s][i].index == offset && !due[s][i].repeat_flag) mask[8] = 1'b0;
      end else begin
        if (offset == 0) data = {8'(sb_reply_count), 8'(sb_dropped_count), 8'(sb_crc8_count), 8'(sb_crc4_count)};
        else data = 32'(8'(sb_answered_count));
        if (now_ns() < sb_settled_ns()) mask = 32'h0;
        // A read that lands while auxclk_rst_n holds the counter copy cleared reads 0
        if (sb_zero_of.exists(tx_done)) begin
          data = '0;
          mask = 32'hFFFF_FFFF;
        end
      end
      item.value = read_response(4'h0, tag, address, data);
    end
    item.tag = tag;
    item.mask = {32'hFFFF_FFFF, mask};
    item.alt = {item.value[63:32], alt};
    item.has_alt = has_alt;
    item.optional = 1'b0;
    item.seq = seq;
    rsp_expect.push_back(item);
  endfunction


  // Host driver

  // Tests queue commands; the driver process builds each packet and sends it one beat a cycle at most
  localparam int CMD_REG_WRITE = 0;
  localparam int CMD_REG_READ = 1;
  localparam int CMD_TABLE = 2;
  localparam int CMD_TILE = 3;
  localparam int CMD_SDP = 4;
  localparam int CMD_TOPOLOGY = 5;
  localparam int CMD_RAW = 6;
  localparam int CMD_HEADER = 7;

  localparam int TILE_RANDOM = 0;
  localparam int TILE_SAME = 1;

  // A command is {kind[7:0], a[23:0], b, c, d}; tables and SDP data go beside it in cmd_wide
  logic [127:0] cmd_q[$];
  logic [255:0] cmd_wide[$];
  topology cmd_topology[$];
  int tx_queued = 0;
  int tx_done = 0;
  int tx_seq_of[int];

  function automatic void command(input int kind, input int a, input int b, input int c, input int d);
    cmd_q.push_back({8'(kind), 24'(a), 32'(b), 32'(c), 32'(d)});
    tx_queued++;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic void random_tile(input int s);
    for (int i = 0; i < 256; i++) begin
      /*verilator unroll_disable*/
      tile_next[s][i] = random64();
    end
  endfunction

  // Beats of a queued command; pixel words carry opcode 0 in bits 63:60
  function automatic void build_packet(input logic [127:0] item, output logic [63:0] data[$], output logic [7:0] keep[$]);
    int kind = item[127:120];
    int a = item[119:96];
    int b = item[95:64];
    int c = item[63:32];
    int d = item[31:0];
    logic [255:0] wide = '0;
    topology table_value = null;
    logic [63:0] header = random64();
    logic [63:0] beat;
    if (kind == CMD_TABLE || kind == CMD_SDP || kind == CMD_HEADER) wide = cmd_wide.pop_front();
    if (kind == CMD_TOPOLOGY) table_value = cmd_topology.pop_front();
    data = {};
    keep = {};
    case (kind)
      CMD_REG_WRITE: begin
        beat = random64();
        header[63:60] = OP_REG_WRITE;
        header[11:0] = a[11:0];
        beat[31:0] = b;
        data = {header, beat};
      end
      CMD_REG_READ: begin
        header[63:60] = OP_REG_READ;
        header[23:16] = b[7:0];
        header[11:0] = a[11:0];
        data = {header};
      end
      CMD_TABLE: begin
        header[63:60] = OP_TABLE_WRITE;
        data = {header};
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          beat = random64();
          for (int i = 0; i < 16; i++) begin
            /*verilator unroll_disable*/
            beat[4*i +: 3] = wide[3*(16*k+i) +: 3];
          end
          data.push_back(beat);
        end
      end
      CMD_TILE: begin
        header[63:60] = OP_TILE_LOAD;
        header[2:0] = a[2:0];
        if (a < STREAMS) begin
          if (c[0] == TILE_RANDOM) random_tile(a);
          else tile_next[a] = tile_model[a];
        end
        data = {header};
        for (int i = 1; i < b; i++) begin
          /*verilator unroll_disable*/
          beat = random64();
          beat[63:60] = 4'h0;
          if (i <= 256 && a < STREAMS) beat[47:0] = tile_next[a][i-1];
          data.push_back(beat);
        end
        // Trailing beats after a missing tlast look like LANES writes
        for (int i = 0; i < d; i++) begin
          /*verilator unroll_disable*/
          beat = random64();
          if (i % 2 == 0) begin
            beat[63:60] = OP_REG_WRITE;
            beat[11:0] = REG_LANES;
          end else begin
            beat[31:0] = 32'hC;
          end
          data.push_back(beat);
        end
      end
      CMD_SDP: begin
        beat = random64();
        header[63:60] = OP_SDP_LOAD;
        header[13] = c[1];
        header[12] = c[0];
        header[10:8] = b[2:0];
        header[4:0] = a[4:0];
        beat[31:0] = d;
        data = {header, beat, wide[63:0], wide[127:64], wide[191:128], wide[255:192]};
      end
      CMD_TOPOLOGY: begin
        header[63:60] = OP_TOPOLOGY;
        header[3:0] = a[3:0];
        data = {header};
        for (int b8 = 0; b8 < (a == 8 ? 2 : 4); b8++) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++) begin
            /*verilator unroll_disable*/
            if (a == 8) beat[8*i +: 8] = table_value.guid[8*b8 + i];
            else beat[8*i +: 8] = table_value.record[a][8*b8 + i];
          end
          data.push_back(beat);
        end
      end
      CMD_HEADER: begin
        header = wide[63:0];
        data = {header};
        for (int i = 1; i < c; i++) begin
          /*verilator unroll_disable*/
          data.push_back(random64());
        end
      end
      default: begin
        // Raw packet: opcode a[3:0], header bits 11:0 b, c beats, keep d[7:0] on beat d[15:8]
        header[63:60] = a[3:0];
        header[11:0] = b[11:0];
        data = {header};
        for (int i = 1; i < c; i++) begin
          /*verilator unroll_disable*/
          beat = random64();
          if (i == 1) beat[31:0] = 32'hA;
          data.push_back(beat);
        end
      end
    endcase
    foreach (data[i]) begin
      if (kind == CMD_RAW && d[15:8] == i && d[16]) keep.push_back(d[7:0]);
      else if (kind == CMD_TILE && c[8] && i % 5 == 2) keep.push_back(8'h0F);
      else if (kind == CMD_TILE && c[9] && i == 0) keep.push_back(8'h3C);
      else keep.push_back(8'hFF);
    end
  endfunction

  // With host_back_to_back set, a packet's header follows the last beat of the one before without a gap
  bit host_back_to_back = 1'b0;

  initial begin
    logic [63:0] data[$];
    logic [7:0] keep[$];
    bit chained = 1'b0;
    forever begin
      int length;
      automatic int epoch_start = -1;
      automatic bit taken = 1'b1;
      if (!chained) @(negedge hclk);
      chained = 1'b0;
      if (cmd_q.size() == 0 || host_abort || host_hold) begin
        host_tvalid = 1'b0;
        host_tlast = 1'b0;
        continue;
      end
      build_packet(cmd_q.pop_front(), data, keep);
      length = data.size();
      for (int i = 0; i < length; i++) begin
        automatic int waited = 0;
        if (host_gap_pct > 0 && random_range(99) < host_gap_pct) begin
          host_tvalid = 1'b0;
          repeat (random_range(3, 1)) @(negedge hclk);
        end
        host_tdata = data[i];
        host_tkeep = keep[i];
        host_tlast = (i == length - 1);
        host_tvalid = 1'b1;
        @(posedge hclk);
        while (host_tready !== 1'b1 && !host_abort) begin
          @(posedge hclk);
          waited++;
          if (waited == host_wait_limit) fail($sformatf("host_tready low for %0d cycles", waited));
        end
        if (host_abort) begin
          taken = 1'b0;
          @(negedge hclk);
          break;
        end
        host_beats++;
        host_take_ps = now_ps();
        // A beat taken while a reset pin is low belongs to a packet that the reset drops
        if (!lclk_rst_n || !hclk_rst_n) taken = 1'b0;
        if (i == 0) begin
          epoch_start = host_epoch;
          last_first_beat_rise = h_rise;
        end
        if (i < length - 1) @(negedge hclk);
      end
      if (!host_abort) @(negedge hclk);
      chained = host_back_to_back && !host_abort && !host_hold && cmd_q.size() > 0;
      if (!chained) begin
        host_tvalid = 1'b0;
        host_tlast = 1'b0;
      end
      tx_done++;
      tx_seq_of[tx_done] = -1;
      if (verbose) $display("%t: packet %0d header %h beats %0d %s", $realtime, tx_done, data[0], length,
                            (taken && epoch_start == host_epoch && lclk_rst_n && hclk_rst_n) ? "taken" : "lost");
      if (taken && epoch_start == host_epoch && lclk_rst_n && hclk_rst_n) begin
        model_packet(data, keep);
        tx_seq_of[tx_done] = pkt_seq;
      end
    end
  end

  function automatic void reg_write(input logic [11:0] address, input logic [31:0] value);
    command(CMD_REG_WRITE, address, value, 0, 0);
  endfunction

  function automatic void reg_read(input logic [11:0] address);
    command(CMD_REG_READ, address, next_tag % 256, 0, 0);
    next_tag++;
  endfunction

  function automatic void table_write(input table_t entries);
    cmd_wide.push_back(256'(entries));
    command(CMD_TABLE, 0, 0, 0, 0);
  endfunction

  function automatic void trigger();
    reg_write(REG_ALLOC, 32'h1 | (random32() & 32'hFFFF_FFFE));
  endfunction

  // Tile loads of beats_total beats; TILE_SAME rewrites the tile that the model holds
  function automatic void tile_load(input int s, input int beats_total, input int mode);
    command(CMD_TILE, s, beats_total, mode, 0);
  endfunction

  // host_tkeep is not checked on a tile load, neither on its header nor on its pixel beats
  function automatic void tile_load_keep(input int s);
    command(CMD_TILE, s, 257, TILE_RANDOM | 32'h300, 0);
  endfunction

  function automatic void tile_load_trailing(input int s, input int extra);
    command(CMD_TILE, s, 257, TILE_RANDOM, extra);
  endfunction

  function automatic void sdp_load(input int k, input int s, input bit repeat_flag, input bit enable,
                                   input logic [31:0] header_bytes);
    cmd_wide.push_back(random256());
    command(CMD_SDP, k, s, {enable, repeat_flag}, header_bytes);
  endfunction

  function automatic void write_record(input topology table_value, input int record);
    cmd_topology.push_back(table_value.copy());
    command(CMD_TOPOLOGY, record, 0, 0, 0);
  endfunction

  function automatic void write_topology(input topology table_value);
    for (int record = 0; record <= 8; record++) begin
      /*verilator unroll_disable*/
      write_record(table_value, record);
    end
  endfunction

  function automatic void send_raw(input logic [3:0] opcode, input logic [11:0] low, input int beats);
    command(CMD_RAW, opcode, low, beats, 0);
  endfunction

  function automatic void send_raw_keep(input logic [3:0] opcode, input logic [11:0] low, input int beats,
                                        input int bad_beat, input logic [7:0] keep_value);
    command(CMD_RAW, opcode, low, beats, 32'h10000 | (bad_beat << 8) | keep_value);
  endfunction

  // A packet with the whole header given and random data beats
  function automatic void send_header(input logic [63:0] header, input int beats);
    cmd_wide.push_back(256'(header));
    command(CMD_HEADER, 0, 0, beats, 0);
  endfunction

  task automatic host_wait(input int id);
    int waited = 0;
    while (tx_done < id && waited < 40000) begin
      @(posedge hclk);
      waited++;
    end
    if (tx_done < id) fail("host packets not taken");
  endtask

  // A read has shown the queue of stream s empty while the stream is off, so no word of its old run is left to send
  function automatic void queue_empty_seen(input int s);
    if (reg_ctrl[s][0]) return;
    queue_drained[s] = 1'b1;
    candidates[s].delete();
    fresh[s] = null;
    restart_open[s] = 1'b0;
  endfunction

  // Waits until the response to packet id shows that every packet before it was carried out
  task automatic wait_landed(input int id);
    int waited = 0;
    host_wait(id);
    if (tx_seq_of[id] < 0) begin
      fail("a read for a fence was lost");
      return;
    end
    while (landed_seq < tx_seq_of[id] && waited < 40000) begin
      @(posedge hclk);
      waited++;
    end
    if (landed_seq < tx_seq_of[id]) fail("no response to a fence read");
  endtask

  task automatic fence();
    reg_read(REG_ID);
    wait_landed(tx_queued);
  endtask

  task automatic wait_responses();
    int waited = 0;
    host_wait(tx_queued);
    while (rsp_expect.size() > 0 && waited < 40000) begin
      @(posedge hclk);
      waited++;
    end
    if (rsp_expect.size() > 0) fail($sformatf("%0d responses missing", rsp_expect.size()));
  endtask

  function automatic topology random_topology();
    topology t = new();
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      t.guid[i] = 8'(random32());
    end
    for (int p = 0; p < 8; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 32; i++) begin
        /*verilator unroll_disable*/
        t.record[p][i] = 8'(random32());
      end
      case (random_range(9))
        0, 1, 2: t.record[p][0] = 8'd0;
        3: t.record[p][0] = 8'd27;
        4: t.record[p][0] = 8'(random_range(255, 28));
        default: t.record[p][0] = 8'(random_range(26, 1));
      endcase
    end
    return t;
  endfunction

  // Stream set-up

  function automatic void stream_setup(input int s, input int bpc, input int m, input int n,
                                       input int htotal, input int hactive, input int vtotal, input int vactive);
    reg_write(stream_reg(s, OFS_M), m);
    reg_write(stream_reg(s, OFS_N), n);
    reg_write(stream_reg(s, OFS_HTOTAL), htotal);
    reg_write(stream_reg(s, OFS_HACTIVE), hactive);
    reg_write(stream_reg(s, OFS_VTOTAL), vtotal);
    reg_write(stream_reg(s, OFS_VACTIVE), vactive);
    reg_write(stream_reg(s, OFS_CTRL), bpc << 8);
    stream_bpc_sent[s] = bpc;
  endfunction

  // Set up and start with one CTRL write, so that no stop comes before the start
  function automatic void stream_setup_on(input int s, input int bpc, input int m, input int n,
                                          input int htotal, input int hactive, input int vtotal, input int vactive);
    reg_write(stream_reg(s, OFS_M), m);
    reg_write(stream_reg(s, OFS_N), n);
    reg_write(stream_reg(s, OFS_HTOTAL), htotal);
    reg_write(stream_reg(s, OFS_HACTIVE), hactive);
    reg_write(stream_reg(s, OFS_VTOTAL), vtotal);
    reg_write(stream_reg(s, OFS_VACTIVE), vactive);
    reg_write(stream_reg(s, OFS_CTRL), (bpc << 8) | 1);
    stream_bpc_sent[s] = bpc;
  endfunction

  // The bench keeps the bpc it last wrote, because the model's copy changes only when a packet is taken
  int stream_bpc_sent[STREAMS];

  function automatic void stream_on(input int s);
    reg_write(stream_reg(s, OFS_CTRL), (stream_bpc_sent[s] << 8) | 1);
  endfunction

  function automatic void stream_off(input int s);
    reg_write(stream_reg(s, OFS_CTRL), stream_bpc_sent[s] << 8);
  endfunction

  // Stream start latency, cycle-exact at QSTATUS.
  //
  // Words that a stream started at h = v = 0 with acc = 0 has made in its first `cycles` running cycles, by the
  // interface's rules: a pixel in each cycle in which acc + M >= N, each position a pixel, a line flush, or a marker.
  function automatic int start_words(input int bpc, input int m, input int n, input int htotal, input int hactive,
                                     input int vtotal, input int vactive, input int cycles);
    int depth = clamp_bpc(bpc);
    longint acc = 0;
    int h = 0;
    int v = 0;
    int bits = 0;
    int words = 0;
    for (int j = 0; j < cycles; j++) begin
      acc += m;
      if (acc >= n) begin
        acc -= n;
        if (v < vactive) begin
          if (h < hactive) begin
            int held_bits = bits;
            bits += 3 * depth;
            words += bits / 64 - held_bits / 64;
          end else if (h == hactive) begin
            if (bits % 64 != 0) words++;
          end else if (h == hactive + 1) begin
            words++;
          end else if (h == hactive + 2 && v == vactive - 1) begin
            words++;
          end
        end
        h++;
        if (h >= htotal) begin
          h = 0;
          bits = 0;
          v++;
          if (v >= vtotal) v = 0;
        end
      end
    end
    return words;
  endfunction

  // A CTRL write that turns a stream on is taken by u_cfg's bus at edge k. Register reads queued behind it in the
  // ingress FIFO sample reg_rdata at k+6, k+10, k+14 ..., that is they see the registers as they are after edge
  // k+5+4i (the address at k+4+4i, read data two edges later, the next read when the bus and the response register
  // are free). The stream counts in q_wptr, after edge k+e, the words of its first e-START_LAG running cycles.
  // With no slot and no strobe the multiplexer only prefetches: q_rptr issues one read an edge, up to three words in
  // hand, so q_rptr after edge e is min(3, q_wptr after edge e-1). QSTATUS reads q_wptr - q_rptr.
  localparam int START_READ_FIRST = 5;
  localparam int START_READ_STEP = 4;
  localparam int START_LAG = 8;
  localparam int START_READS = 12;
  localparam int PREFETCH_WORDS = 3;

  function automatic int start_level(input int s, input int e, input int lag);
    int now = start_words(stream_bpc_sent[s], reg_m[s], reg_n[s], reg_htotal[s], reg_hactive[s], reg_vtotal[s],
                          reg_vactive[s], e - lag);
    int earlier = start_words(stream_bpc_sent[s], reg_m[s], reg_n[s], reg_htotal[s], reg_hactive[s], reg_vtotal[s],
                             reg_vactive[s], e - 1 - lag);
    return now - (earlier < PREFETCH_WORDS ? earlier : PREFETCH_WORDS);
  endfunction

  // Turns an idle stream on (off, queue and prefetch empty, no strobe or no slot of its own) and checks its queue level
  // in each of the START_READS reads that follow the write. The check must tell the latency from one cycle more or
  // less, or it says so.
  task automatic stream_on_timed(input int s);
    bit early_seen = 1'b0;
    bit late_seen = 1'b0;
    bit saved = host_back_to_back;
    host_wait(tx_queued);
    for (int i = 0; i < START_READS; i++) begin
      int e = START_READ_FIRST + START_READ_STEP * i;
      if (start_level(s, e, START_LAG - 1) != start_level(s, e, START_LAG)) early_seen = 1'b1;
      if (start_level(s, e, START_LAG + 1) != start_level(s, e, START_LAG)) late_seen = 1'b1;
    end
    if (!early_seen || !late_seen)
      bench_error($sformatf("stream %0d: the start latency check cannot tell one cycle %s", s,
                            early_seen ? "later" : "earlier"));
    host_back_to_back = 1'b1;
    stream_on(s);
    for (int i = 0; i < START_READS; i++) begin
      int level = start_level(s, START_READ_FIRST + START_READ_STEP * i, START_LAG);
      reg_read(stream_reg(s, OFS_QSTATUS));
      qstatus_min_of[tx_queued] = level;
      qstatus_max_of[tx_queued] = level;
    end
    host_wait(tx_queued);
    host_back_to_back = saved;
  endtask

  function automatic void read_qstatus(input int s, input int minimum);
    reg_read(stream_reg(s, OFS_QSTATUS));
    qstatus_min_of[tx_queued] = minimum;
  endfunction

  // Only an edge that the gate passes for a register write or a tile load commits a word that waits in the write
  // pipeline of a stopped stream. Without one since the stream last stopped, its level stays at high water or below.
  function automatic void read_qstatus_held(input int s, input int minimum);
    read_qstatus(s, minimum);
    qstatus_max_of[tx_queued] = HIGH_WATER;
  endfunction

  // A read of a stream that is off, whose queue must be empty
  function automatic void read_qstatus_empty(input int s);
    read_qstatus(s, 0);
    qstatus_max_of[tx_queued] = 0;
    drain_of[tx_queued] = s;
  endfunction

  // A read whose run bit must be exactly on && level < 120, with the level at most 121
  function automatic void read_qstatus_exact(input int s);
    read_qstatus(s, 0);
    qstatus_exact_of[tx_queued] = 1'b1;
  endfunction

  // Wait until a stream's queue passes the level, by polling QSTATUS
  task automatic wait_level(input int s, input int level);
    bit reached = 1'b0;
    for (int tries = 0; tries < 60 && !reached; tries++) begin
      read_qstatus(s, 0);
      wait_landed(tx_queued);
      reached = last_rsp_data[7:0] >= level;
      if (!reached) repeat (60) @(posedge lclk);
    end
    if (!reached) fail($sformatf("stream %0d queue never reached %0d words", s, level));
  endtask

  // PHY control

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic phy_run(input int mode);
    strobe_pause_slot = -1;
    phy_paused_mid = 1'b0;
    strobe_mode = mode;
  endtask

  task automatic phy_pause(input int at_slot);
    int waited = 0;
    strobe_pause_slot = at_slot;
    while (!((blocks_accepted % 8) * 8 == at_slot && phy_idle() && l_cycle - last_accept > 11) && waited < 4000) begin
      @(posedge lclk);
      waited++;
    end
    if (waited >= 4000) fail("PHY did not reach its pause slot");
    phy_paused_mid = at_slot != 0;
  endtask

  task automatic wait_swap();
    int waited = 0;
    while (trig_state != TRIG_NONE && waited < 3000) begin
      @(posedge lclk);
      waited++;
    end
    if (trig_state != TRIG_NONE) fail("table swap not seen");
  endtask

  // Reset pulses come from one process, so that the tests only name them
  event reset_go;
  event reset_done;
  bit reset_do[3];
  real reset_length_ns[3];

  task automatic reset_pulse(input bit do_l, input bit do_h, input bit do_a,
                             input real l_ns, input real h_ns, input real a_ns);
    reset_do = '{do_l, do_h, do_a};
    reset_length_ns = '{l_ns, h_ns, a_ns};
    -> reset_go;
    @(reset_done);
  endtask

  longint release_ps[3];
  bit release_pending[3];

  initial begin
    forever begin
      longint start;
      @(reset_go);
      if (verbose) $display("%t: reset pulse %b%b%b", $realtime, reset_do[0], reset_do[1], reset_do[2]);
      while (near_edge(now_ps())) #(1ps);
      start = now_ps();
      for (int i = 0; i < 3; i++) begin
        release_pending[i] = reset_do[i];
        release_ps[i] = start + longint'(reset_length_ns[i] * 1000.0);
        while (near_edge(release_ps[i])) release_ps[i]++;
      end
      if (reset_do[0]) begin
        lclk_rst_n = 1'b0;
        host_epoch++;
      end
      if (reset_do[1]) begin
        hclk_rst_n = 1'b0;
        host_epoch++;
        host_abort = 1'b1;
      end
      if (reset_do[2]) begin
        auxclk_rst_n = 1'b0;
        aux_abort = 1'b1;
      end
      while (release_pending[0] || release_pending[1] || release_pending[2]) begin
        automatic int first = 0;
        int delay_ps;
        while (!release_pending[first]) first++;
        for (int i = first + 1; i < 3; i++) if (release_pending[i] && release_ps[i] < release_ps[first]) first = i;
        delay_ps = int'(release_ps[first] - now_ps());
        if (delay_ps > 0) #(delay_ps * 1ps);
        release_pending[first] = 1'b0;
        if (verbose) $display("%t: reset %0d released", $realtime, first);
        if (first == 0) lclk_rst_n = 1'b1;
        if (first == 1) begin
          hclk_rst_n = 1'b1;
          host_abort = 1'b0;
        end
        if (first == 2) begin
          auxclk_rst_n = 1'b1;
          aux_abort = 1'b0;
        end
      end
      last_release_ps = now_ps();
      -> reset_done;
    end
  end

  // AUX side

  int a_cycle = 0;
  bit a_pin = 1'b1;
  int a_fall = 1000;
  int a_rise = 1000;
  bit aux_abort = 1'b0;
  int aux_ready_mode = 1;
  logic [7:0] rx_bytes[$];
  int sb_crc4_count = 0;
  int sb_crc8_count = 0;
  int sb_dropped_count = 0;
  int sb_reply_count = 0;
  int sb_answered_count = 0;
  real sb_event_ns = 0.0;
  real sb_copy_cleared_ns = 0.0;
  sb_expect reply_alts[$];
  int reply_pos = 0;
  bit reply_active = 1'b0;
  bit reply_started = 1'b0;
  bit reply_late_reported = 1'b0;
  int reply_request_cycle = 0;
  real reply_end_ns = 0.0;
  int replies_done = 0;
  int reply_state_id = 0;
  int reply_start_cycle = 0;
  int message_start_rise = 0;
  logic [7:0] reply_bytes[$];

  // Topology states that the AUX side may hold, each with the last write it includes
  topology topo_states[$];
  int topo_state_ids[$];
  int topo_writes = 0;
  real topo_landed_ns[int];
  bit topo_maybe_lost[int];
  int topo_write_record[int];
  topology topo_write_data[int];
  bit topo_known = 1'b0;

  function automatic real sb_settled_ns();
    real latest = sb_event_ns;
    if (sb_copy_cleared_ns > latest) latest = sb_copy_cleared_ns;
    return latest + 1300.0;
  endfunction

  always @(negedge auxclk) begin
    case (aux_ready_mode)
      0: aux_tx_ready = 1'b0;
      2: aux_tx_ready = random_range(99) < 40;
      default: aux_tx_ready = 1'b1;
    endcase
  end

  always @(posedge auxclk) begin
    bit in_reset;
    a_cycle++;
    if (!auxclk_rst_n) begin
      if (a_pin) aux_reset();
      a_fall = a_pin ? 1 : a_fall + 1;
      a_rise = 0;
    end else begin
      a_rise = a_pin ? a_rise + 1 : 1;
    end
    a_pin = auxclk_rst_n;
    in_reset = !auxclk_rst_n || a_rise <= 4;
    if (phy_checking) begin
      if (in_reset) begin
        if ((auxclk_rst_n || a_fall >= 5) && aux_tx_valid !== 1'b0) fail("aux_tx_valid high in AUX reset");
      end else begin
        aux_tx_monitor();
      end
    end
    if (!in_reset && aux_rx_valid === 1'b1) begin
      if (rx_bytes.size() == 0) message_start_rise = a_rise;
      rx_bytes.push_back(aux_rx_data);
      if (aux_rx_last === 1'b1) begin
        aux_msg_ps = now_ps();
        messages_taken++;
        message_done(rx_bytes);
        rx_bytes.delete();
      end
    end
    topology_prune();
  end

  function automatic void aux_reset();
    sb_crc4_count = 0;
    sb_crc8_count = 0;
    sb_dropped_count = 0;
    sb_reply_count = 0;
    sb_answered_count = 0;
    sb_copy_cleared_ns = now_ns();
    rx_bytes.delete();
    reply_alts.delete();
    reply_active = 1'b0;
    foreach (topo_landed_ns[id]) begin
      topo_maybe_lost[id] = 1'b1;
      topology_split(id);
    end
  endfunction

  // A packet cut by an AUX reset lands 64-bit write by 64-bit write, each whole or not at all
  function automatic void topology_split(input int id);
    int record = topo_write_record[id];
    int chunks = record == 8 ? 2 : 4;
    int count = topo_states.size();
    for (int i = 0; i < count; i++) begin
      for (int mask = 1; mask < (1 << chunks); mask++) begin
        topology next = topo_states[i].copy();
        for (int b = 0; b < 8 * chunks; b++) begin
          if (mask[b / 8]) begin
            if (record == 8) next.guid[b] = topo_write_data[id].guid[b];
            else next.record[record][b] = topo_write_data[id].record[record][b];
          end
        end
        topo_states.push_back(next);
        topo_state_ids.push_back(topo_state_ids[i]);
      end
    end
    topology_dedupe();
  endfunction

  function automatic void message_done(input logic [7:0] message[$]);
    int port;
    bit seqno;
    int kind = sb_classify(message, port, seqno);
    sb_event_ns = now_ns();
    if (verbose) $display("%t: sideband message of %0d bytes, class %0d, port %0d, reply active %b", $realtime,
                          message.size(), kind, port, reply_active);
    case (kind)
      SB_CRC4_ERROR: sb_crc4_count++;
      SB_CRC8_ERROR: sb_crc8_count++;
      SB_DROPPED: sb_dropped_count++;
      default: begin
        if (reply_active) begin
          if (sb_crc8_nak(kind)) sb_crc8_count++;
          else sb_dropped_count++;
        end else begin
          if (!topo_known) bench_error("request sent before the topology was written");
          reply_alts.delete();
          foreach (topo_states[i]) begin
            sb_expect alternative = new();
            bit duplicate = 1'b0;
            topo_states[i].reply(kind, port, seqno, alternative.bytes, alternative.last);
            alternative.state_id = topo_state_ids[i];
            foreach (reply_alts[j]) if (reply_alts[j].bytes == alternative.bytes) duplicate = 1'b1;
            if (!duplicate) reply_alts.push_back(alternative);
          end
          reply_active = 1'b1;
          reply_started = 1'b0;
          reply_late_reported = 1'b0;
          reply_pos = 0;
          reply_request_cycle = a_cycle;
          if (sb_crc8_nak(kind)) sb_crc8_count++;
          else sb_answered_count++;
        end
      end
    endcase
  endfunction

  function automatic bit topology_in_flight();
    return topo_landed_ns.num() > 0;
  endfunction

  function automatic void aux_tx_monitor();
    if (aux_tx_valid === 1'b1) begin
      if (!reply_active) begin
        fail($sformatf("aux_tx_valid with no reply due (data %h)", aux_tx_data));
        return;
      end
      if (!reply_started) reply_start_cycle = a_cycle;
      reply_started = 1'b1;
      if (aux_tx_ready === 1'b1) begin
        sb_expect kept[$];
        if (verbose) $display("%t: reply byte %0d %h last %b", $realtime, reply_pos, aux_tx_data, aux_tx_last);
        foreach (reply_alts[i]) begin
          if (reply_pos < reply_alts[i].bytes.size() && reply_alts[i].bytes[reply_pos] === aux_tx_data &&
              reply_alts[i].last[reply_pos] === aux_tx_last)
            kept.push_back(reply_alts[i]);
        end
        if (kept.size() == 0) begin
          fail($sformatf("reply byte %0d is %h last %b, expected %h last %b (%0d possible replies)", reply_pos, aux_tx_data,
                         aux_tx_last, reply_alts[0].bytes[reply_pos], reply_alts[0].last[reply_pos], reply_alts.size()));
          reply_active = 1'b0;
          return;
        end
        reply_alts = kept;
        reply_pos++;
        if (reply_pos == reply_alts[0].bytes.size()) begin
          int oldest = reply_alts[0].state_id;
          foreach (reply_alts[i]) if (reply_alts[i].state_id < oldest) oldest = reply_alts[i].state_id;
          topology_drop_before(oldest);
          reply_state_id = oldest;
          reply_bytes = reply_alts[0].bytes;
          foreach (reply_alts[0].last[i]) if (reply_alts[0].last[i]) sb_reply_count++;
          reply_active = 1'b0;
          reply_end_ns = now_ns();
          sb_event_ns = now_ns();
          replies_done++;
        end
      end
    end else if (reply_active && !reply_started && !reply_late_reported && a_cycle > reply_request_cycle + 9 &&
                 !topology_in_flight()) begin
      fail("reply did not start within 8 auxclk cycles of the request");
      reply_late_reported = 1'b1;
    end
  endfunction

  function automatic void topology_write(input int record, input logic [7:0] bytes_in[$], input int seq);
    int count = topo_states.size();
    topo_writes++;
    // A write that meets an AUX reset lands whole or not at all
    topo_maybe_lost[topo_writes] = !auxclk_rst_n || a_rise <= 12;
    for (int i = 0; i < count; i++) begin
      topology next = topo_states[i].copy();
      if (record == 8) for (int b = 0; b < 16; b++) next.guid[b] = bytes_in[b];
      else for (int b = 0; b < 32; b++) next.record[record][b] = bytes_in[b];
      topo_states.push_back(next);
      topo_state_ids.push_back(topo_writes);
    end
    topology_dedupe();
    topo_write_record[topo_writes] = record;
    topo_write_data[topo_writes] = new();
    if (record == 8) for (int b = 0; b < 16; b++) topo_write_data[topo_writes].guid[b] = bytes_in[b];
    else for (int b = 0; b < 32; b++) topo_write_data[topo_writes].record[record][b] = bytes_in[b];
    topo_landed_ns[topo_writes] = 0.0;
    add_action(seq, ACT_TOPOLOGY, topo_writes);
  endfunction

  function automatic void topology_dedupe();
    topology states[$];
    int ids[$];
    for (int i = topo_states.size() - 1; i >= 0; i--) begin
      bit duplicate = 1'b0;
      foreach (states[j]) if (states[j].same(topo_states[i])) duplicate = 1'b1;
      if (!duplicate) begin
        states.push_front(topo_states[i]);
        ids.push_front(topo_state_ids[i]);
      end
    end
    topo_states = states;
    topo_state_ids = ids;
  endfunction

  function automatic void topology_drop_before(input int id);
    topology states[$];
    int ids[$];
    foreach (topo_states[i]) begin
      if (topo_state_ids[i] >= id) begin
        states.push_back(topo_states[i]);
        ids.push_back(topo_state_ids[i]);
      end
    end
    if (states.size() > 0) begin
      topo_states = states;
      topo_state_ids = ids;
    end
  endfunction

  function automatic void topology_landed(input int id);
    if (topo_landed_ns.exists(id)) topo_landed_ns[id] = now_ns() + 1000.0;
  endfunction

  function automatic void topology_prune();
    int done[$];
    foreach (topo_landed_ns[id]) begin
      if (topo_landed_ns[id] > 0.0 && now_ns() >= topo_landed_ns[id] && !reply_active &&
          now_ns() >= reply_end_ns + 300.0) begin
        if (!topo_maybe_lost[id]) topology_drop_before(id);
        done.push_back(id);
      end
    end
    foreach (done[i]) begin
      topo_landed_ns.delete(done[i]);
      topo_maybe_lost.delete(done[i]);
      topo_write_record.delete(done[i]);
      topo_write_data.delete(done[i]);
    end
  endfunction

  // An lclk reset may cut a topology packet, and each of its 64-bit writes has then landed whole or not at all
  function automatic void topology_link_reset();
    foreach (topo_landed_ns[id]) topology_split(id);
    topo_landed_ns.delete();
    topo_maybe_lost.delete();
  endfunction

  // After a full rewrite the AUX side holds exactly the last state
  task automatic topology_settle();
    int waited = 0;
    while (topology_in_flight() && waited < 2000) begin
      @(posedge auxclk);
      waited++;
    end
    if (topology_in_flight()) fail("topology writes did not land");
  endtask

  task automatic load_topology(input topology table_value);
    if (!topo_known) begin
      topo_states = {table_value.copy()};
      topo_state_ids = {topo_writes + 1};
    end
    write_topology(table_value);
    fence();
    topology_settle();
    topo_states = {topo_states[topo_states.size()-1]};
    topo_state_ids = {topo_state_ids[topo_state_ids.size()-1]};
    topo_known = 1'b1;
  endtask

  // Messages wait here in order for the AUX driver
  logic [7:0] ax_bytes[$];
  int ax_length[$];
  int ax_gap[$];
  int ax_queued = 0;
  int ax_done = 0;

  function automatic void aux_enqueue(input logic [7:0] message[$], input int gap_pct);
    foreach (message[i]) ax_bytes.push_back(message[i]);
    ax_length.push_back(message.size());
    ax_gap.push_back(gap_pct);
    ax_queued++;
  endfunction

  initial begin
    forever begin
      int length;
      int gap_pct;
      logic [7:0] message[$];
      @(negedge auxclk);
      if (ax_length.size() == 0 || aux_abort) continue;
      length = ax_length.pop_front();
      gap_pct = ax_gap.pop_front();
      message = {};
      for (int i = 0; i < length; i++) message.push_back(ax_bytes.pop_front());
      for (int i = 0; i < length; i++) begin
        if (aux_abort) break;
        if (gap_pct > 0 && random_range(99) < gap_pct) begin
          aux_rx_valid = 1'b0;
          aux_rx_last = 1'b0;
          @(negedge auxclk);
        end
        aux_rx_data = message[i];
        aux_rx_valid = 1'b1;
        aux_rx_last = (i == length - 1);
        if (i < length - 1) @(negedge auxclk);
      end
      if (!aux_abort) @(negedge auxclk);
      aux_rx_valid = 1'b0;
      aux_rx_last = 1'b0;
      ax_done++;
    end
  end

  task automatic aux_wait();
    int waited = 0;
    while (ax_done < ax_queued && waited < 3000) begin
      @(posedge auxclk);
      waited++;
    end
    if (ax_done < ax_queued) fail("sideband messages not sent");
  endtask

  function automatic void sb_request(input logic [7:0] body[$], input bit seqno);
    logic [7:0] message[$];
    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, seqno, 1'b0, 1'b0);
    aux_enqueue(message, 20);
  endfunction

  task automatic wait_reply(input int most_cycles = 3000);
    int waited = 0;
    aux_wait();
    @(negedge auxclk);
    while (reply_active && waited < most_cycles) begin
      @(posedge auxclk);
      waited++;
    end
    // Give up on a reply that never came, so that the next messages are judged on their own
    if (reply_active) begin
      fail("sideband reply not finished");
      reply_active = 1'b0;
    end
    repeat (3) @(posedge auxclk);
  endtask

  task automatic link_address(input bit seqno);
    int replies_before = replies_done;
    sb_request({8'h01}, seqno);
    wait_reply();
    if (replies_done == replies_before) fail("no reply to LINK_ADDRESS");
  endtask

  task automatic enum_path(input int port, input bit seqno);
    logic [7:0] port_byte = {4'(port), 4'h0};
    int replies_before = replies_done;
    sb_request({8'h10, port_byte}, seqno);
    wait_reply();
    if (replies_done == replies_before) fail($sformatf("no reply to ENUM_PATH_RESOURCES for port %0d", port));
  endtask

  // A request of the wrong body length, answered by a NAK of one message
  task automatic refused(input logic [7:0] body[$], input bit seqno);
    int replies_before = replies_done;
    sb_request(body, seqno);
    wait_reply(400);
    if (replies_done == replies_before)
      fail($sformatf("no NAK to request %h with body_length %0d", body[0], body.size() + 1));
  endtask

  // A request sent without gaps, for cases timed to the cycle
  function automatic void sb_request_gapless(input logic [7:0] body[$], input bit seqno);
    logic [7:0] message[$];
    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, seqno, 1'b0, 1'b0);
    aux_enqueue(message, 0);
  endfunction

  // A request with its CRC8 byte changed by flip
  function automatic void sb_request_crc_bad(input logic [7:0] body[$], input bit seqno, input logic [7:0] flip,
                                             input int gap_pct);
    logic [7:0] message[$];
    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, seqno, 1'b0, 1'b0);
    message[message.size()-1] ^= flip;
    aux_enqueue(message, gap_pct);
  endfunction

  // The bytes of each reply are judged against the model as they leave. For a NAK of reason 03 the request and
  // reason bytes are checked here as well, so that a fault shared by the model and the RTL still shows.
  function automatic void crc_nak_check(input logic [7:0] request);
    if (reply_bytes.size() != 23 || reply_bytes[3] !== (8'h80 | request) || reply_bytes[20] !== 8'h03 ||
        reply_bytes[21] !== 8'h00)
      fail($sformatf("reply to request %h with a bad CRC8 is not a NAK of reason 03 (%0d bytes)", request,
                     reply_bytes.size()));
  endfunction

  // Waits until a reply has sent some bytes, for cases that act while it is sent
  task automatic wait_reply_sent(input int bytes);
    int waited = 0;
    while (!(reply_active && reply_started && reply_pos >= bytes) && waited < 200) begin
      @(posedge auxclk);
      waited++;
    end
    if (!(reply_active && reply_started && reply_pos >= bytes)) fail($sformatf("no reply with %0d bytes sent", bytes));
  endtask

  // A request with a bad CRC8, refused with reason 03
  task automatic crc_refused(input logic [7:0] body[$], input bit seqno, input logic [7:0] flip);
    int replies_before = replies_done;
    sb_request_crc_bad(body, seqno, flip, 20);
    wait_reply(400);
    if (replies_done == replies_before)
      fail($sformatf("no NAK to request %h with a bad CRC8 and body_length %0d", body[0], body.size() + 1));
    else
      crc_nak_check(body[0]);
  endtask

  task automatic read_sb_counts();
    while (now_ns() < sb_settled_ns()) @(posedge lclk);
    reg_read(REG_SB_COUNT0);
    reg_read(REG_SB_COUNT1);
  endtask

  task automatic read_error_counts();
    reg_read(REG_ERRORS);
    reg_read(REG_MALFORMED_COUNT);
    reg_read(REG_LENGTH_ERR_COUNT);
    reg_read(REG_REFUSED_COUNT);
    reg_read(REG_LOAD_REFUSED_COUNT);
  endtask

  // Common bring-up

  localparam real RESET_NS = 60.0;

  task automatic bringup(input bit minimum);
    phy_checking = 1'b1;
    if (minimum) reset_pulse(1'b1, 1'b1, 1'b1, 40.0, 8.0, 40.0);
    else reset_pulse(1'b1, 1'b1, 1'b1, RESET_NS, RESET_NS, RESET_NS);
    // Access in the first cycle after
    reg_read(REG_REVISION);
    repeat (16) @(posedge hclk);
    phy_run(STROBE_EVERY8);
    phy_pause(32);
  endtask

  function automatic table_t free_table();
    return {SLOTS{FREE_ENTRY}};
  endfunction

  // Allocates slots first to first+count-1 to a stream
  function automatic table_t allocate(input table_t entries, input int s, input int first, input int count);
    for (int j = first; j < first + count && j < SLOTS; j++) begin
      /*verilator unroll_disable*/
      entries[3*j +: 3] = 3'(s);
    end
    return entries;
  endfunction

  task automatic set_shares(input int shares[STREAMS]);
    for (int s = 0; s < STREAMS; s++) reg_write(REG_SHARE + 12'(s), shares[s]);
  endtask

  // Shares, table and trigger while the multiplexer stands inside an MTP
  task automatic allocate_streams(input table_t entries, input int shares[STREAMS], input int mode);
    phy_pause(32);
    set_shares(shares);
    table_write(entries);
    trigger();
    fence();
    phy_run(mode);
    wait_swap();
  endtask

  task automatic load_tiles(input int count);
    for (int s = 0; s < count; s++) begin
      tile_load(s, 257, TILE_RANDOM);
    end
  endtask


  task automatic wait_sdp_sent(input int k, input int count);
    int waited = 0;
    while (sdp_sent[k] < count && waited < 20000) begin
      @(posedge lclk);
      waited++;
    end
    if (sdp_sent[k] < count) fail($sformatf("SDP %0d sent %0d times, expected %0d", k, sdp_sent[k], count));
  endtask

  task automatic wait_words(input int s, input int count);
    int target = words_sent[s] + count;
    int waited = 0;
    while (words_sent[s] < target && waited < 20000) begin
      @(posedge lclk);
      waited++;
    end
    if (words_sent[s] < target) fail($sformatf("stream %0d sent too few words", s));
  endtask

  // test=workload

  task automatic sideband_traffic();
    aux_ready_mode = 2;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0) link_address(1'(i / 2));
      else enum_path(i, 1'(i / 2));
      repeat (4) @(posedge auxclk);
    end
    aux_ready_mode = 1;
  endtask

  bit background_sideband = 1'b0;

  initial begin
    forever begin
      @(posedge auxclk);
      if (background_sideband) begin
        sideband_traffic();
        background_sideband = 1'b0;
      end
    end
  end

  task automatic test_workload();
    table_t entries;
    int bpcs[STREAMS] = '{8, 10, 12, 16};
    int rate_m[STREAMS] = '{7, 5, 3, 2};
    int rate_n[STREAMS] = '{8, 6, 4, 3};
    int shares[STREAMS] = '{32'h0B40, 32'h0C80, 32'h0DC0, 32'h0E80};
    real gbps;
    watchdog_us = 30.0;
    bringup(1'b0);
    load_topology(random_topology());
    load_tiles(STREAMS);
    sdp_load(0, 0, 1'b1, 1'b1, 32'h1C02_8001);
    sdp_load(1, 0, 1'b1, 1'b1, 32'h0000_0A02);
    sdp_load(2, 1, 1'b0, 1'b1, 32'h4433_2211);
    sdp_load(3, 2, 1'b1, 1'b1, 32'hFF00_7F80);
    sdp_load(4, 3, 1'b1, 1'b1, 32'h1B1A_1918);
    sdp_load(5, 3, 1'b1, 1'b0, 32'h0505_0505);
    for (int s = 0; s < STREAMS; s++) stream_setup(s, bpcs[s], rate_m[s], rate_n[s], 26, 20, 6, 4);
    reg_write(REG_LANES, 32'hF);
    // Each stream's start, cycle-exact at QSTATUS
    for (int s = 0; s < STREAMS; s++) stream_on_timed(s);
    fence();

    // Queues fill to high water before the slots are given out
    wait_lclk(700);
    entries = free_table();
    for (int j = 1; j <= 60; j++) entries[3*j +: 3] = 3'((j - 1) % STREAMS);
    allocate_streams(entries, shares, STROBE_EVERY8);

    // DR10: link rate over 96 whole MTPs with a strobe every 8 cycles, and each stream's share
    measure_target_blocks = 96 * 8;
    background_sideband = 1'b1;
    // A read in mid-traffic
    reg_read(REG_REVISION);
    while (!measure_done) @(posedge lclk);
    gbps = measure_beats * 64.0 / (measure_end_ns - measure_start_ns);
    $display("FIGURE link_gbps %0.3f", gbps);
    $display("FIGURE workload_start_ns %0.1f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.1f", measure_end_ns);
    $display("workload: %0d beats in %0.1f ns over %0d MTPs", measure_beats, measure_end_ns - measure_start_ns, measure_mtps);
    if (gbps < 77.5) fail($sformatf("link rate %0.3f Gb/s is below 77.5", gbps));
    for (int s = 0; s < STREAMS; s++) begin
      real delivered = real'(measure_words[s]) / measure_mtps;
      $display("stream %0d: %0d words in %0d MTPs, %0.2f a MTP, share %0.2f, whole credit %0d, short slots %0d",
               s, measure_words[s], measure_mtps, delivered, shares[s] / 256.0, measure_credit[s], measure_short[s]);
      if (measure_words[s] > measure_credit[s]) fail($sformatf("stream %0d sent more words than its credit", s));
      // DR10: with every queue at high water, no slot with credit left carries stuffing
      if (measure_short[s] > 0)
        fail($sformatf("stream %0d sent stuffing in %0d slots with credit left and its queue full", s, measure_short[s]));
    end
    read_error_counts();
    for (int s = 0; s < STREAMS; s++) read_qstatus(s, 64);
    reg_read(REG_SDP_DESC + 12'd2);
    while (background_sideband) @(posedge lclk);
    read_sb_counts();
    wait_responses();

    // REVISION as read, for sign-off's goal of the fixed layout
    reg_read(REG_REVISION);
    wait_responses();
    $display("FIGURE revision %0d", last_rsp_data[31:0]);

    // PHY outputs held at 0 while scan_en is 1, over two whole blocks of live beats
    check_scan_hold(16);
  endtask

  // Scan hold of the PHY outputs

  localparam int SCAN_PULSE_PS = 100;
  localparam int SCAN_MARGIN_PS = 20;

  function automatic longint next_toggle(input longint time_ps, input longint first_ps, input longint half_ps);
    if (time_ps <= first_ps) return first_ps;
    return first_ps + (time_ps - first_ps + half_ps - 1) / half_ps * half_ps;
  endfunction

  function automatic bit clear_of_clocks(input longint from_ps, input longint to_ps);
    return next_toggle(from_ps, 137, 625) > to_ps && next_toggle(from_ps, 2311, 5000) > to_ps;
  endfunction

  // scan_en is pulsed inside the low phase of lclk, clear of every hclk and auxclk edge. No flop is clocked while
  // it is high, so the chains of a scan netlist never shift and the scoreboard still sees every beat at its edge.
  task automatic check_scan_hold(input int cycles);
    logic [69:0] row;
    logic [69:0] seen = '0;
    int pulses = 0;
    int waited = 0;
    while ((pulses < cycles || seen !== '1) && waited < 1000) begin
      longint start_ps;
      longint last_ps;
      @(negedge lclk);
      waited++;
      start_ps = now_ps() + SCAN_MARGIN_PS;
      last_ps = now_ps() + lclk_low_ps - SCAN_MARGIN_PS - SCAN_PULSE_PS;
      while (start_ps <= last_ps &&
             !clear_of_clocks(start_ps - SCAN_MARGIN_PS, start_ps + SCAN_PULSE_PS + SCAN_MARGIN_PS))
        start_ps += 10;
      if (start_ps > last_ps) continue;
      #((start_ps - now_ps()) * 1ps);

      row = {phy_tx_data, phy_tx_valid, phy_tx_first, phy_lane_en};
      scan_en = 1'b1;
      #(SCAN_PULSE_PS * 1ps);
      if (phy_tx_valid !== 1'b0 || phy_tx_first !== 1'b0 || phy_tx_data !== 64'h0 || phy_lane_en !== 4'h0)
        fail($sformatf("PHY outputs not 0 with scan_en at 1: valid %b first %b data %h lanes %h",
                       phy_tx_valid, phy_tx_first, phy_tx_data, phy_lane_en));

      scan_en = 1'b0;
      #(1ps);
      if ({phy_tx_data, phy_tx_valid, phy_tx_first, phy_lane_en} !== row)
        fail($sformatf("PHY outputs changed across a scan_en pulse: valid %b first %b data %h lanes %h, were %b %b %h %h",
                       phy_tx_valid, phy_tx_first, phy_tx_data, phy_lane_en, row[5], row[4], row[69:6], row[3:0]));
      seen |= row;
      pulses++;
    end
    if (seen !== '1)
      bench_error($sformatf("scan pulses over %0d cycles never saw these PHY output bits high: %h", waited, ~seen));
  endtask

  // test=gates

  task automatic test_gates();
    table_t entries;
    int shares[STREAMS] = '{32'h0600, 32'h0400, 32'h0500, 32'h0};
    watchdog_us = 30.0;
    bringup(1'b0);
    load_tiles(3);
    stream_setup(0, 8, 1, 1, 26, 20, 6, 4);
    stream_on(0);
    fence();

    // DR2: a stream with no slots fills its queue and its gate closes at high water
    phy_run(STROBE_EVERY8);
    wait_level(0, HIGH_WATER - 1);

    // DR11: a queue held at high water over many MTPs, its level never above high water
    for (int i = 0; i < 12; i++) begin
      read_qstatus_held(0, HIGH_WATER - 8);
      wait_lclk(70);
    end
    wait_responses();

    // DR2: register, table and trigger writes to the stalled stream never wait on its queue
    // R2.2: register write to a stalled stream, no pixel lost or repeated
    reg_write(stream_reg(0, OFS_M), 3);
    reg_write(stream_reg(0, OFS_N), 4);
    reg_write(stream_reg(0, OFS_HTOTAL), 30);
    reg_write(stream_reg(0, OFS_VTOTAL), 7);
    read_qstatus(0, HIGH_WATER - 8);
    reg_read(stream_reg(0, OFS_HTOTAL));
    fence();

    // DR2: a tile load into an off stream with M/N set leaves its queue empty
    stream_setup(1, 10, 1, 1, 26, 20, 6, 4);
    entries = free_table();
    entries = allocate(entries, 0, 1, 10);
    entries = allocate(entries, 1, 11, 10);
    entries = allocate(entries, 2, 21, 10);
    allocate_streams(entries, shares, STROBE_EVERY8);
    tile_load(1, 257, TILE_RANDOM);
    read_qstatus(1, 0);
    fence();
    wait_lclk(400);
    read_qstatus(1, 0);
    for (int i = 0; i < 6; i++) begin
      read_qstatus(0, HIGH_WATER - 16);
      wait_lclk(64);
    end

    // Gates reopen: stream 1 starts, stream 2 runs with an SDP behind the SDP gate
    stream_on(1);
    sdp_load(3, 2, 1'b1, 1'b1, 32'h0302_0100);
    stream_setup(2, 12, 2, 3, 26, 20, 6, 4);
    stream_on(2);
    fence();
    wait_sdp_sent(3, 2);

    // Stream 1 drains through its few slots and stops again and again at high water, at every place in its lines
    for (int i = 0; i < 16; i++) begin
      read_qstatus_held(1, 0);
      wait_lclk(37);
    end

    // A stream turned off closes its gate, and on again starts a new frame
    stream_off(0);
    fence();
    wait_lclk(1500);
    read_qstatus(0, 0);
    stream_on(0);
    sdp_load(4, 2, 1'b0, 1'b1, 32'h0807_0605);
    fence();
    wait_words(0, 80);
    wait_sdp_sent(4, 1);
    reg_read(REG_SDP_DESC + 12'd4);
    read_error_counts();
    wait_responses();
    high_water_steps();
    stop_restart_steps();
  endtask

  // Run decisions at high water
  // Streams 0 to 2 stand at high water with few slots, so their levels move between about 115 and 121 with a write,
  // a read, both or neither at each edge. Each read of QSTATUS must show the run bit as on && level < 120 of that
  // cycle. The reads of a batch are four edges apart, and a batch lands at another phase of the MTP than the last
  // one, because the host clock drifts against lclk and the gap after each batch changes.
  localparam int HIGH_WATER_BATCHES = 90;
  localparam int HIGH_WATER_READS = 8;

  task automatic high_water_reads(input int batches, input bit [STREAMS-1:0] mask);
    bit saved = host_back_to_back;
    int s = 0;
    host_back_to_back = 1'b1;
    for (int batch = 0; batch < batches; batch++) begin
      for (int i = 0; i < HIGH_WATER_READS; i++) begin
        while (!mask[s]) s = (s + 1) % STREAMS;
        read_qstatus_exact(s);
        s = (s + 1) % STREAMS;
      end
      wait_landed(tx_queued);
      wait_lclk(batch % 7);
    end
    host_back_to_back = saved;
  endtask

  task automatic high_water_steps();
    // Write and read steps of running streams, and stream 3 off and empty
    high_water_reads(HIGH_WATER_BATCHES, 4'b1111);

    // Neither step: with no strobe the levels stand still, at high water or one above
    phy_pause(0);
    high_water_reads(4, 4'b0111);
    phy_run(STROBE_EVERY8);

    // stream_on changed at high water, with reads right behind each CTRL write. Once only, because the word model
    // follows one restart at a time and stream 1's old words take some 30 MTPs to drain.
    stream_off(1);
    high_water_reads(1, 4'b0010);
    stream_on(1);
    high_water_reads(2, 4'b0010);

    // A register write opens a stopped stream's gate, which commits the word that waits behind it
    for (int i = 0; i < 6; i++) begin
      reg_write(stream_reg(0, OFS_HTOTAL), 30);
      high_water_reads(1, 4'b0001);
      wait_lclk(13 * i);
    end
    high_water_reads(HIGH_WATER_BATCHES / 3, 4'b0111);
    wait_responses();
  endtask

  // A stop at every stage of the pipeline
  // Stream 3 runs on 48 slots and is stopped 60 + 7i cycles after each start. Once QSTATUS has shown its queue
  // empty, no word of the old run may leave, not even when a register write or a tile load opens its gate, and the
  // first word after the restart, at the other bpc, is line 0 word 0 of the new run.
  localparam int STOPS = 16;

  task automatic stop_restart_steps();
    table_t entries = free_table();
    int shares[STREAMS] = '{32'h0500, 32'h0500, 32'h0500, 32'h3000};
    watchdog_us = now_ns() / 1000.0 + 80.0;
    entries = allocate(entries, 3, 1, 48);
    entries = allocate(entries, 0, 49, 5);
    entries = allocate(entries, 1, 54, 5);
    entries = allocate(entries, 2, 59, 5);
    tile_load(3, 257, TILE_RANDOM);
    stream_setup(3, 8, 1, 1, 24, 20, 5, 4);
    allocate_streams(entries, shares, STROBE_EVERY8);
    for (int i = 0; i < STOPS; i++) begin
      stream_on(3);
      host_wait(tx_queued);
      wait_lclk(60 + 7 * i);
      stream_off(3);
      host_wait(tx_queued);
      wait_lclk(3030);
      read_qstatus_empty(3);
      wait_responses();

      // A gate edge for the stopped stream
      if (i % 4 != 0) begin
        if (i % 4 == 1) reg_write(stream_reg(3, OFS_HTOTAL), 24);
        else if (i % 4 == 2) reg_write(stream_reg(3, OFS_M), 1);
        else tile_load(3, 257, TILE_RANDOM);
        fence();
        wait_lclk(200);
        read_qstatus_empty(3);
        wait_responses();
      end
      stream_bpc_sent[3] = stream_bpc_sent[3] == 8 ? 12 : 8;
    end
    stream_on(3);
    fence();
    wait_words(3, 40);
    wait_responses();
  endtask

  // test=swap

  task automatic test_swap();
    table_t table_a;
    table_t table_b;
    table_t table_c;
    int shares[STREAMS] = '{32'h0A00, 32'h0800, 32'h0, 32'h0};
    watchdog_us = 30.0;
    bringup(1'b0);
    load_tiles(2);
    stream_setup(0, 8, 1, 2, 26, 20, 6, 4);
    stream_setup(1, 16, 1, 3, 26, 20, 6, 4);
    stream_on(0);
    stream_on(1);
    table_a = free_table();
    table_a = allocate(table_a, 0, 1, 20);
    table_a = allocate(table_a, 1, 21, 20);
    table_b = free_table();
    for (int j = 1; j < SLOTS; j++) table_b[3*j +: 3] = (j % 3 == 0) ? FREE_ENTRY : 3'(j % 2);
    table_c = free_table();
    table_c = allocate(table_c, 1, 1, 63);
    allocate_streams(table_a, shares, STROBE_EVERY8);
    wait_lclk(500);

    // DR5: table writes and triggers during a pending swap are refused and counted
    phy_pause(40);
    table_write(table_b);
    trigger();
    table_write(table_c);
    trigger();
    reg_read(REG_STATUS);
    reg_read(REG_REFUSED_COUNT);
    reg_read(REG_ERRORS);
    fence();
    phy_run(STROBE_EVERY8);
    wait_swap();
    wait_lclk(300);
    reg_read(REG_STATUS);
    reg_write(REG_ERRORS, 32'h4);
    read_error_counts();

    // A trigger with no table write brings the old allocation back
    phy_pause(16);
    trigger();
    fence();
    phy_run(STROBE_EVERY8);
    wait_swap();
    wait_lclk(200);

    // Trigger on slot 63: the multiplexer stands after the last slot of an MTP
    phy_pause(0);
    trigger();
    fence();
    reg_read(REG_STATUS);
    phy_run(STROBE_EVERY8);
    wait_swap();
    wait_lclk(150);

    // Trigger on slot 0: the header block has just left
    phy_pause(8);
    trigger();
    fence();
    phy_run(STROBE_EVERY8);
    wait_swap();

    // Triggers at every point of the MTP with the link running
    for (int i = 0; i < 8; i++) begin
      table_t entries;
      entries = free_table();
      for (int j = 1; j < SLOTS; j++) begin
        int pick = random_range(3);
        /*verilator unroll_disable*/
        entries[3*j +: 3] = pick < 2 ? 3'(pick) : FREE_ENTRY;
      end
      table_write(entries);
      fence();
      wait_lclk(random_range(63) + 8 * i);
      trigger();
      reg_read(REG_STATUS);
      fence();
      wait_swap();
      wait_lclk(64);
    end
    reg_read(REG_STATUS);
    read_error_counts();
    wait_responses();
  endtask

  // test=malformed

  task automatic test_malformed();
    table_t entries;
    int shares[STREAMS] = '{32'h0800, 32'h0800, 32'h0800, 32'h0};
    topology table_value = random_topology();
    int refusals;
    watchdog_us = 600.0;
    bringup(1'b0);
    load_topology(table_value);
    load_tiles(2);
    stream_setup(0, 8, 1, 2, 26, 20, 6, 4);
    stream_on(0);
    reg_write(REG_LANES, 5);
    entries = free_table();
    entries = allocate(entries, 0, 1, 12);
    entries = allocate(entries, 1, 13, 12);
    entries = allocate(entries, 2, 25, 12);
    allocate_streams(entries, shares, STROBE_EVERY8);

    // Opcodes other than 1 to 6
    send_raw(4'h0, REG_LANES, 2);
    send_raw(4'h7, REG_LANES, 1);
    send_raw(4'h9, REG_LANES, 1);
    send_raw(4'hF, REG_LANES, 2);

    // tlast early
    send_raw(OP_REG_WRITE, REG_LANES, 1);
    send_raw(OP_TABLE_WRITE, 12'h0, 3);
    send_raw(OP_SDP_LOAD, 12'h100, 4);
    send_raw(OP_TOPOLOGY, 12'h3, 4);
    send_raw(OP_TOPOLOGY, 12'h8, 2);

    // tlast late
    send_raw(OP_REG_READ, REG_ID, 2);
    send_raw(OP_REG_WRITE, REG_LANES, 3);
    send_raw(OP_TABLE_WRITE, 12'h0, 6);
    send_raw(OP_SDP_LOAD, 12'h100, 7);
    send_raw(OP_TOPOLOGY, 12'h3, 6);
    send_raw(OP_TOPOLOGY, 12'h8, 4);
    send_raw(OP_REG_WRITE, REG_LANES, 20);

    // host_tkeep other than 8'hFF
    send_raw_keep(OP_REG_WRITE, REG_LANES, 2, 0, 8'h7F);
    send_raw_keep(OP_REG_WRITE, REG_LANES, 2, 1, 8'h0F);
    send_raw_keep(OP_REG_READ, REG_ID, 1, 0, 8'h00);
    send_raw_keep(OP_TABLE_WRITE, 12'h0, 5, 3, 8'hFE);

    // Topology record numbers above 8
    for (int record = 9; record < 16; record += 3) send_raw(OP_TOPOLOGY, 12'(record), 5);

    // Writes to read-only and unmapped addresses change nothing
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MALFORMED_COUNT, 32'h0);
    reg_write(stream_reg(0, OFS_QSTATUS), 32'h0);
    reg_write(REG_SB_COUNT0, 32'hFFFF_FFFF);
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    reg_write(12'h00A, 32'hFFFF_FFFF);
    reg_write(12'h500, 32'h1);
    reg_write(12'h620, 32'h111);
    reg_read(REG_ID);
    reg_read(REG_STATUS);
    reg_read(REG_SB_COUNT0);
    reg_read(REG_REVISION);
    reg_read(12'h00A);
    reg_read(12'h014);
    reg_read(12'h108);
    reg_read(12'h500);
    reg_read(12'h620);
    reg_read(12'h702);
    reg_read(12'hF00);
    fence();
    if (count_malformed != 23) bench_error($sformatf("%0d packets taken as malformed, 23 sent", count_malformed));
    read_error_counts();
    reg_read(REG_LANES);
    reg_read(REG_SDP_DESC);
    wait_responses();
    link_address(1'b0);
    reg_write(REG_ERRORS, 32'h1);
    read_error_counts();

    // DR12: tile loads with early and late tlast leave a partly new tile
    tile_load(1, 100, TILE_RANDOM);
    tile_load_trailing(1, 12);
    read_error_counts();
    tile_load_keep(2);

    // Tile loads refused: the stream is on, or it is not below STREAMS
    tile_load(0, 257, TILE_RANDOM);
    tile_load(5, 257, TILE_RANDOM);
    tile_load(7, 3, TILE_RANDOM);
    read_error_counts();
    stream_setup(1, 12, 2, 3, 26, 20, 6, 4);
    stream_on(1);
    stream_setup(2, 9, 1, 2, 26, 20, 6, 4);
    stream_on(2);
    fence();
    wait_words(1, 60);
    wait_words(2, 60);
    wait_words(0, 40);

    // The shadow table was never touched by the malformed table writes
    phy_pause(32);
    trigger();
    fence();
    phy_run(STROBE_EVERY8);
    wait_swap();
    wait_lclk(300);
    reg_write(REG_ERRORS, 32'hF);
    read_error_counts();
    wait_responses();

    // A read right before a malformed, cut or refused packet returns the registers as they were before it
    reads_before_bad_packets();

    // The four error counters saturate at 16'hFFFF, with one-beat packets sent back to back:
    // malformed opcodes, tile loads with tlast on the header, and tile loads for stream 5
    host_back_to_back = 1'b1;
    flood_raw(4'h0, 12'h0, 1, 16'hFFFF + 2 - count_malformed);
    flood_raw(OP_TILE_LOAD, 12'h3, 1, 16'hFFFF + 2 - count_length);
    flood_raw(OP_TILE_LOAD, 12'h5, 1, 16'hFFFF + 2 - count_load_refused);
    fence();
    read_error_counts();

    // Triggers refused while the swap stays pending
    phy_pause(40);
    refusals = 16'hFFFF + 2 - count_refused;
    trigger();
    for (int i = 0; i < refusals; i++) begin
      while (cmd_q.size() >= 8) @(negedge hclk);
      trigger();
    end
    fence();
    host_back_to_back = 1'b0;
    read_error_counts();
    phy_run(STROBE_EVERY8);
    wait_swap();
    wait_responses();
  endtask

  // Reads of the counts and of ERRORS, each with a packet right behind it that changes what it read. Packets are
  // carried out in order, so every read returns the value from before its packet.
  localparam int BAD_FORMS = 13;

  function automatic string bad_form_name(input int form);
    case (form)
      0: return "a packet of opcode 7";
      1: return "a packet of opcode 12";
      2: return "a write header with tlast";
      3: return "a table header with tlast";
      4: return "an SDP header with tlast";
      5: return "a topology header with tlast";
      6: return "a GUID header with tlast";
      7: return "a topology header of record 10";
      8: return "a read without tlast";
      9: return "a read with host_tkeep 8'h00";
      10: return "a write header with host_tkeep 8'h7F";
      11: return "a write whose data beat has host_tkeep 8'h0F";
      default: return "a table write with tlast on its third beat";
    endcase
  endfunction

  function automatic void send_bad_form(input int form);
    case (form)
      0: send_raw(4'h7, REG_LANES, 1);
      1: send_raw(4'hC, REG_LANES, 2);
      2: send_raw(OP_REG_WRITE, REG_LANES, 1);
      3: send_raw(OP_TABLE_WRITE, 12'h0, 1);
      4: send_raw(OP_SDP_LOAD, 12'h100, 1);
      5: send_raw(OP_TOPOLOGY, 12'h3, 1);
      6: send_raw(OP_TOPOLOGY, 12'h8, 1);
      7: send_raw(OP_TOPOLOGY, 12'hA, 5);
      8: send_raw(OP_REG_READ, REG_ID, 2);
      9: send_raw_keep(OP_REG_READ, REG_ID, 1, 0, 8'h00);
      10: send_raw_keep(OP_REG_WRITE, REG_LANES, 2, 0, 8'h7F);
      11: send_raw_keep(OP_REG_WRITE, REG_LANES, 2, 1, 8'h0F);
      default: send_raw(OP_TABLE_WRITE, 12'h0, 3);
    endcase
  endfunction

  function automatic void labeled_read(input logic [11:0] address, input string label);
    reg_read(address);
    read_label_of[tx_queued] = label;
  endfunction

  task automatic reads_before_bad_packets();
    bit saved = host_back_to_back;
    host_back_to_back = 1'b1;

    // Opcode 0 with one data beat, behind a count read and behind a read of ERRORS just cleared
    labeled_read(REG_MALFORMED_COUNT, "MALFORMED_COUNT read right before a packet of opcode 0");
    send_header(64'h0EB3_507B_9A01_C88C, 2);
    reg_write(REG_ERRORS, 32'hF);
    labeled_read(REG_ERRORS, "ERRORS read right before a packet of opcode 0");
    send_header(64'h0EB3_507B_9A01_C88C, 2);
    wait_responses();

    // The parser's other malformed forms
    for (int form = 0; form < BAD_FORMS; form++) begin
      labeled_read(REG_MALFORMED_COUNT, {"MALFORMED_COUNT read right before ", bad_form_name(form)});
      send_bad_form(form);
      reg_write(REG_ERRORS, 32'hF);
      labeled_read(REG_ERRORS, {"ERRORS read right before ", bad_form_name(form)});
      send_bad_form(form);
      wait_responses();
    end

    // Tile loads cut or refused, stream 3 being off and stream 0 on
    labeled_read(REG_LENGTH_ERR_COUNT, "LENGTH_ERR_COUNT read right before a tile load with tlast on its header");
    send_raw(OP_TILE_LOAD, 12'h3, 1);
    reg_write(REG_ERRORS, 32'hF);
    labeled_read(REG_ERRORS, "ERRORS read right before a tile load with tlast on its header");
    send_raw(OP_TILE_LOAD, 12'h3, 1);
    labeled_read(REG_LENGTH_ERR_COUNT, "LENGTH_ERR_COUNT read right before a tile load cut after 9 pixels");
    tile_load(3, 10, TILE_RANDOM);
    labeled_read(REG_LOAD_REFUSED_COUNT, "LOAD_REFUSED_COUNT read right before a tile load for stream 5");
    send_raw(OP_TILE_LOAD, 12'h5, 1);
    reg_write(REG_ERRORS, 32'hF);
    labeled_read(REG_ERRORS, "ERRORS read right before a tile load for stream 5");
    send_raw(OP_TILE_LOAD, 12'h5, 1);
    labeled_read(REG_LOAD_REFUSED_COUNT, "LOAD_REFUSED_COUNT read right before a tile load for stream 0, which is on");
    send_raw(OP_TILE_LOAD, 12'h0, 1);
    read_error_counts();
    wait_responses();
    host_back_to_back = saved;
  endtask

  // Packets in bulk, handed to the driver a few at a time
  task automatic flood_raw(input logic [3:0] opcode, input logic [11:0] low, input int beats, input int count);
    for (int i = 0; i < count; i++) begin
      while (cmd_q.size() >= 8) @(negedge hclk);
      send_raw(opcode, low, beats);
    end
  endtask

  // test=sideband

  task automatic send_message(input logic [7:0] body[$], input int lct, input bit broadcast, input bit path,
                              input bit somt, input bit eomt, input bit bad_crc4, input bit bad_crc8);
    logic [7:0] message[$];
    sb_message(message, body, lct, broadcast, path, somt, eomt, 1'b0, bad_crc4, bad_crc8);
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);
  endtask

  task automatic test_sideband();
    topology table_value = random_topology();
    logic [7:0] message[$];
    logic [7:0] body[$];
    logic [7:0] port_byte;
    int replies_before;
    int guid_write;
    int free_latency;
    int crc_latency;
    logic [7:0] other_requests[6] = '{8'h00, 8'h03, 8'h11, 8'h81, 8'h90, 8'hEF};
    watchdog_us = 300.0;
    bringup(1'b0);
    phy_run(STROBE_EVERY8);
    load_topology(table_value);

    // Replies
    link_address(1'b0);
    link_address(1'b1);
    enum_path(0, 1'b0);
    enum_path(7, 1'b1);
    enum_path(2, 1'b0);
    enum_path(9, 1'b1);
    enum_path(15, 1'b0);

    // CRC errors. A bad CRC8 on a request of the right form is refused with a NAK.
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    send_message({8'h10, 8'h30}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    crc_refused({8'h01}, 1'b0, 8'h01);
    crc_refused({8'h10, 8'h10}, 1'b0, 8'h01);

    // Dropped messages
    send_message({8'h01}, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    send_message({8'h01}, 2, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    send_message({8'h01}, 1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    send_message({8'h01}, 1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    send_message({8'h05}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    message.push_back(8'h00);
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);
    body = {8'h01};
    for (int i = 0; i < 60; i++) body.push_back(8'(random32()));
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    link_address(1'b0);

    // Messages that end inside their header or before their CRC8 are dropped
    aux_enqueue({8'h10}, 0);
    aux_enqueue({8'h10, 8'h02}, 0);
    aux_enqueue({8'h40, 8'h11, 8'h12, 8'h02}, 0);
    sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    void'(message.pop_back());
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);
    read_sb_counts();

    // Requests of the wrong body length are refused with the NAK 81 or 90. The ENUM_PATH_RESOURCES requests name a
    // present port where there is one, so that only their length makes them a NAK.
    port_byte = 8'h00;
    for (int p = 7; p >= 0; p--) if (table_value.record[p][0] != 8'd0) port_byte = {4'(p), 4'h0};
    refused({8'h01, 8'h00}, 1'b1);
    refused({8'h01, 8'hF0}, 1'b0);
    refused({8'h10}, 1'b1);
    refused({8'h10, port_byte, 8'h00}, 1'b0);
    body = {8'h01};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    refused(body, 1'b1);
    body[0] = 8'h10;
    body[1] = port_byte;
    refused(body, 1'b0);
    free_latency = reply_start_cycle - reply_request_cycle;
    read_sb_counts();

    // A bad CRC8 on either request is refused with reason 03, also where the body length is wrong, and counts as a
    // CRC8 error and not as a request. An ENUM_PATH_RESOURCES for a present port is refused too.
    crc_refused({8'h01}, 1'b1, 8'h80);
    crc_refused({8'h01, 8'h00}, 1'b0, 8'hFF);
    crc_refused({8'h10}, 1'b1, 8'h01);
    crc_refused({8'h10, port_byte}, 1'b0, 8'h40);
    crc_refused({8'h10, 8'hB0}, 1'b1, 8'h02);
    body = {8'h01};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    crc_refused(body, 1'b0, 8'h10);
    body[0] = 8'h10;
    body[1] = port_byte;
    crc_refused(body, 1'b1, 8'h01);
    crc_latency = reply_start_cycle - reply_request_cycle;
    read_sb_counts();

    // A bad CRC8 on any other request is only counted
    foreach (other_requests[i]) send_message({other_requests[i], port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    read_sb_counts();

    // So is a bad CRC8 on a message that is not otherwise well formed: LCT 0 or 2, broadcast, path, SOMT or EOMT
    // clear, a wrong CRC4, a byte after the CRC8, or more than 64 bytes
    send_message({8'h01}, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    send_message({8'h10, port_byte}, 2, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    send_message({8'h01}, 1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    send_message({8'h10, port_byte}, 1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    send_message({8'h01, 8'h00}, 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    send_message({8'h10, port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    read_sb_counts();
    sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    message.push_back(8'h00);
    aux_enqueue(message, 0);
    sb_message(message, {8'h10, port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    message.push_back(message[message.size()-1] ^ 8'h01);
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);
    body = {8'h01};
    for (int i = 0; i < 60; i++) body.push_back(8'(random32()));
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    body[0] = 8'h10;
    body.push_back(8'(random32()));
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    read_sb_counts();

    // A request that ends before its CRC8 is dropped, also right after one whose CRC8 was bad
    crc_refused({8'h01, 8'h00}, 1'b1, 8'h01);
    sb_message(message, {8'h01, 8'h00}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    void'(message.pop_back());
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);
    read_sb_counts();

    // A body of one byte is the CRC8 alone, so 00 there is dropped, and 01 or 10 is a CRC8 error
    body = {};
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    message[3] = 8'h10;
    aux_enqueue(message, 0);
    aux_wait();
    repeat (12) @(posedge auxclk);

    // An ENUM_PATH_RESOURCES of 65 bytes is dropped
    body = {8'h10, port_byte};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    read_sb_counts();

    // So is a LINK_ADDRESS of 65 bytes
    body[0] = 8'h01;
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    read_sb_counts();

    // And either request of 66 bytes, body_length 63
    body.push_back(8'(random32()));
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    body[0] = 8'h10;
    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    read_sb_counts();

    // A request while a reply is being sent is dropped
    aux_ready_mode = 2;
    sb_request({8'h01}, 1'b1);
    while (!reply_started) @(posedge auxclk);
    sb_request({8'h10, 8'h00}, 1'b0);
    wait_reply();

    // So are requests of the wrong body length
    replies_before = replies_done;
    sb_request({8'h01}, 1'b0);
    while (!(reply_active && reply_started)) @(posedge auxclk);
    sb_request({8'h01, 8'h00}, 1'b1);
    sb_request({8'h10}, 1'b1);
    sb_request({8'h10, port_byte, 8'h00}, 1'b1);
    aux_wait();
    if (replies_done != replies_before || !reply_active)
      bench_error("the reply ended before the wrong-length requests arrived");
    wait_reply();
    read_sb_counts();

    // CRC errors that arrive during a reply count as CRC errors, and the reply goes on
    sb_request({8'h01}, 1'b1);
    while (!(reply_active && reply_started)) @(posedge auxclk);
    sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
    aux_enqueue(message, 0);
    sb_message(message, {8'h10, 8'h20}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    aux_enqueue(message, 0);
    aux_wait();
    if (!reply_active) bench_error("the reply ended before the CRC errors arrived");
    wait_reply();
    read_sb_counts();

    // Requests with a bad CRC8 that arrive while a reply or a NAK of reason 03 is being sent are CRC8 errors, with no
    // reply
    replies_before = replies_done;
    sb_request({8'h01}, 1'b0);
    wait_reply_sent(0);
    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h20, 0);
    sb_request_crc_bad({8'h01, 8'h00}, 1'b1, 8'h80, 0);
    aux_wait();
    if (replies_done != replies_before || !reply_active)
      bench_error("the reply ended before the requests with a bad CRC8 arrived");
    wait_reply();
    replies_before = replies_done;
    sb_request_crc_bad({8'h10}, 1'b0, 8'h01, 0);
    wait_reply_sent(0);
    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h01, 0);
    aux_wait();
    if (replies_done != replies_before || !reply_active)
      bench_error("the NAK ended before the requests with a bad CRC8 arrived");
    wait_reply();
    crc_nak_check(8'h10);
    read_sb_counts();

    // R2.4: topology written during a reply, which is wholly old while the next is wholly new
    sb_request({8'h01}, 1'b0);
    while (!reply_started) @(posedge auxclk);
    table_value.guid[3] = ~table_value.guid[3];
    table_value.record[1][0] = 8'd5;
    table_value.record[1][2] = ~table_value.record[1][2];
    write_record(table_value, 8);
    write_record(table_value, 1);
    wait_reply();
    fence();
    topology_settle();
    aux_ready_mode = 1;
    link_address(1'b1);

    // A request that completes while a topology packet is written waits for its last write
    table_value.record[4][30] = ~table_value.record[4][30];
    table_value.record[4][0] = 8'd20;
    write_record(table_value, 4);
    repeat (2) @(posedge auxclk);
    enum_path(4, 1'b0);
    fence();
    topology_settle();
    enum_path(4, 1'b1);
    link_address(1'b0);

    // A LINK_ADDRESS that ends while a record is written waits for the packet's last write, and a wrong-length
    // request that ends meanwhile is dropped. A record's first write lands about 5 auxclk cycles after its command
    // and the last about 18 cycles later, and the last bytes of the two requests come about 8 and 14 cycles after
    // the command.
    table_value.record[6][1] = ~table_value.record[6][1];
    @(posedge auxclk);
    write_record(table_value, 6);
    repeat (3) @(posedge auxclk);
    sb_request_gapless({8'h01}, 1'b1);
    sb_request_gapless({8'h10}, 1'b0);
    aux_wait();
    if (!reply_active || reply_started) bench_error("the wrong-length request did not end while a reply was pending");
    wait_reply();
    fence();
    topology_settle();
    read_sb_counts();

    // A wrong-length request that ends while the GUID is written is refused after the packet's last write, so the
    // NAK carries the new GUID. The GUID's two writes land about 4 and 10 auxclk cycles after the packet's command,
    // so we start the request ahead of the command, and its last byte comes about 4 cycles after it.
    table_value.guid[0] = ~table_value.guid[0];
    table_value.guid[15] = ~table_value.guid[15];
    replies_before = replies_done;
    body = {8'h01, 8'h00};
    @(posedge auxclk);
    sb_request_gapless(body, 1'b0);
    repeat (body.size()) @(posedge auxclk);
    write_record(table_value, 8);
    host_wait(tx_queued);
    guid_write = topo_writes;
    wait_reply(400);
    if (replies_done == replies_before) fail("no NAK to a wrong-length request that ended during a GUID packet");
    else if (reply_state_id < guid_write)
      bench_error("the wrong-length request ended before the GUID packet's first write");
    else if (reply_start_cycle - reply_request_cycle <= free_latency)
      bench_error("the wrong-length request ended after the GUID packet's last write");
    fence();
    topology_settle();

    // With aux_tx_ready low, messages that arrive while a NAK is pending and then being sent are dropped or counted
    // as CRC errors, and the NAK goes out unchanged once the port takes bytes again
    table_value.guid[7] = ~table_value.guid[7];
    replies_before = replies_done;
    aux_ready_mode = 0;
    body = {8'h10, port_byte, 8'h00};
    @(posedge auxclk);
    sb_request_gapless(body, 1'b1);
    repeat (body.size()) @(posedge auxclk);
    write_record(table_value, 8);
    sb_request_gapless({8'h01}, 1'b0);
    sb_request_gapless({8'h10, port_byte}, 1'b0);
    sb_request_gapless({8'h01, 8'h70}, 1'b0);
    sb_message(message, {8'h10, 8'h20}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    aux_enqueue(message, 0);
    body = {8'h01};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    sb_request_gapless(body, 1'b0);
    host_wait(tx_queued);
    guid_write = topo_writes;
    aux_wait();
    if (!reply_started || replies_done != replies_before)
      bench_error("the NAK was not held while the messages arrived");
    repeat (20) @(posedge auxclk);
    aux_ready_mode = 1;
    wait_reply(400);
    if (replies_done == replies_before) fail("no NAK to a wrong-length request held by aux_tx_ready");
    else if (reply_state_id < guid_write)
      bench_error("the held wrong-length request ended before the GUID packet's first write");
    else if (reply_start_cycle - reply_request_cycle <= free_latency)
      bench_error("the held wrong-length request ended after the GUID packet's last write");
    fence();
    topology_settle();
    read_sb_counts();

    // A request with a bad CRC8 that ends while a record is written gets its NAK after the packet's last write, and
    // one that ends while that NAK is pending is only counted. The timing is that of the wrong-length case above.
    table_value.record[6][2] = ~table_value.record[6][2];
    replies_before = replies_done;
    @(posedge auxclk);
    write_record(table_value, 6);
    repeat (3) @(posedge auxclk);
    sb_request_crc_bad({8'h01}, 1'b1, 8'h04, 0);
    sb_request_crc_bad({8'h10}, 1'b0, 8'h01, 0);
    aux_wait();
    if (!reply_active || reply_started) bench_error("the second request with a bad CRC8 did not end while a NAK was pending");
    wait_reply();
    if (replies_done == replies_before) fail("no NAK to a request with a bad CRC8 that ended during a record packet");
    else crc_nak_check(8'h01);
    fence();
    topology_settle();
    read_sb_counts();

    // A request with a bad CRC8 that ends while the GUID is written is refused after the packet's last write, so the
    // NAK carries the new GUID
    table_value.guid[1] = ~table_value.guid[1];
    table_value.guid[14] = ~table_value.guid[14];
    replies_before = replies_done;
    body = {8'h10, port_byte};
    @(posedge auxclk);
    sb_request_crc_bad(body, 1'b1, 8'h08, 0);
    repeat (body.size()) @(posedge auxclk);
    write_record(table_value, 8);
    host_wait(tx_queued);
    guid_write = topo_writes;
    wait_reply(400);
    if (replies_done == replies_before) begin
      fail("no NAK to a request with a bad CRC8 that ended during a GUID packet");
    end else begin
      crc_nak_check(8'h10);
      if (reply_state_id < guid_write)
        bench_error("the request with a bad CRC8 ended before the GUID packet's first write");
      else if (reply_start_cycle - reply_request_cycle <= crc_latency)
        bench_error("the request with a bad CRC8 ended after the GUID packet's last write");
    end
    fence();
    topology_settle();
    read_sb_counts();

    // With aux_tx_ready low, a NAK of reason 03 waits while messages arrive, and goes out unchanged once the port
    // takes bytes again. The requests with a bad CRC8 among them count as CRC8 errors, and the others as dropped.
    table_value.guid[9] = ~table_value.guid[9];
    replies_before = replies_done;
    aux_ready_mode = 0;
    body = {8'h01, 8'h00};
    @(posedge auxclk);
    sb_request_crc_bad(body, 1'b0, 8'hC3, 0);
    repeat (body.size()) @(posedge auxclk);
    write_record(table_value, 8);
    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
    sb_request_gapless({8'h10, port_byte}, 1'b1);
    sb_request_crc_bad({8'h10}, 1'b1, 8'h01, 0);
    sb_request_gapless({8'h01, 8'h70}, 1'b1);
    body = {8'h10, port_byte};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    sb_request_crc_bad(body, 1'b1, 8'h01, 0);
    host_wait(tx_queued);
    guid_write = topo_writes;
    aux_wait();
    if (!reply_started || replies_done != replies_before)
      bench_error("the NAK of reason 03 was not held while the messages arrived");
    repeat (20) @(posedge auxclk);
    aux_ready_mode = 1;
    wait_reply(400);
    if (replies_done == replies_before) begin
      fail("no NAK to a request with a bad CRC8 held by aux_tx_ready");
    end else begin
      crc_nak_check(8'h01);
      if (reply_state_id < guid_write)
        bench_error("the held request with a bad CRC8 ended before the GUID packet's first write");
      else if (reply_start_cycle - reply_request_cycle <= crc_latency)
        bench_error("the held request with a bad CRC8 ended after the GUID packet's last write");
    end
    fence();
    topology_settle();
    read_sb_counts();

    // Sideband counters past half their range
    for (int i = 0; i < 140; i++) begin
      logic [7:0] message[$];
      sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
      aux_enqueue(message, 0);
      if (i < 70) begin
        sb_message(message, {8'h01}, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
        aux_enqueue(message, 0);
      end
    end
    aux_wait();
    read_sb_counts();

    // The error counters wrap at 256: CRC4 errors on bare headers, CRC8 errors and one-byte messages
    while (sb_crc4_count < 260 || sb_crc8_count < 260 || sb_dropped_count < 260) begin
      int crc4_more = 260 - sb_crc4_count;
      int crc8_more = 260 - sb_crc8_count;
      int dropped_more = 260 - sb_dropped_count;
      for (int i = 0; i < 40; i++) begin
        if (i < crc4_more) begin
          sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
          message = message[0:2];
          aux_enqueue(message, 0);
        end
        if (i < crc8_more) begin
          sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
          aux_enqueue(message, 0);
        end
        if (i < dropped_more) aux_enqueue({8'h10}, 0);
      end
      aux_wait();
    end
    read_sb_counts();

    // Every port absent once and present once
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int p = 0; p < 8; p++) table_value.record[p][0] = (p % 2 == pattern) ? 8'd0 : (p >= 6) ? 8'(20 * p) : 8'(3 + p);
      load_topology(table_value);
      link_address(1'(pattern));
      enum_path(pattern, 1'b0);
      enum_path(pattern + 1, 1'b1);
    end
    read_sb_counts();

    // The request and reply counters wrap at 256 too
    while (sb_answered_count < 260 || sb_reply_count < 260) enum_path(2, 1'(sb_answered_count));
    read_sb_counts();
    wait_responses();

    // A wrong-length request in the first cycle after an AUX reset ends, the fifth edge after the pin rises
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    while (a_rise < 3) @(negedge auxclk);
    #(1ns);
    replies_before = replies_done;
    sb_request_gapless({8'h10, port_byte, 8'h00}, 1'b1);
    wait_reply(400);
    if (message_start_rise != 5)
      bench_error($sformatf("the request after the AUX reset started at edge %0d after the release, not 5", message_start_rise));
    if (replies_done == replies_before) fail("no NAK to a wrong-length request in the first cycle after an AUX reset");
    read_sb_counts();
    wait_responses();

    // An AUX reset cuts a NAK being sent, and the next wrong-length request gets a whole NAK. The bytes that leave
    // before the reset reaches the logic are not judged, and none may follow once it has.
    aux_ready_mode = 1;
    replies_before = replies_done;
    sb_request({8'h01, 8'h00}, 1'b0);
    aux_wait();
    while (reply_active && reply_pos < 6) @(posedge auxclk);
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    if (replies_done != replies_before) bench_error("the NAK ended before the AUX reset");
    while (a_rise < 12) @(posedge auxclk);
    repeat (30) @(posedge auxclk);
    refused({8'h01, 8'h00, 8'h00}, 1'b1);
    read_sb_counts();
    wait_responses();

    // A request with a bad CRC8 in the first cycle after an AUX reset ends is refused
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    while (a_rise < 3) @(negedge auxclk);
    #(1ns);
    replies_before = replies_done;
    sb_request_crc_bad({8'h01}, 1'b0, 8'h01, 0);
    wait_reply(400);
    if (message_start_rise != 5)
      bench_error($sformatf("the request after the AUX reset started at edge %0d after the release, not 5", message_start_rise));
    if (replies_done == replies_before) fail("no NAK to a request with a bad CRC8 in the first cycle after an AUX reset");
    else crc_nak_check(8'h01);
    read_sb_counts();
    wait_responses();

    // An AUX reset in the middle of a request with a bad CRC8 leaves nothing to answer or count
    body = {8'h10, port_byte};
    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
    sb_request_crc_bad(body, 1'b0, 8'h01, 0);
    while (rx_bytes.size() < 30) @(posedge auxclk);
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    while (a_rise < 12) @(posedge auxclk);
    aux_wait();
    repeat (30) @(posedge auxclk);
    read_sb_counts();

    // An AUX reset cuts a NAK of reason 03 being sent, and the next request with a bad CRC8 gets a whole NAK
    replies_before = replies_done;
    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h01, 20);
    aux_wait();
    wait_reply_sent(9);
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    if (replies_done != replies_before) bench_error("the NAK of reason 03 ended before the AUX reset");
    while (a_rise < 12) @(posedge auxclk);
    repeat (30) @(posedge auxclk);
    crc_refused({8'h10, port_byte, 8'h00}, 1'b0, 8'h01);
    read_sb_counts();
    wait_responses();
  endtask

  // test=bpc

  task automatic wait_mtp();
    int count = mtp_count;
    while (mtp_count == count) @(posedge lclk);
  endtask

  // Frame period against M/N, from the vertical markers of streams whose queues never fill
  task automatic check_frame_rate(input int frames, input bit [STREAMS-1:0] mask = '1);
    int first[STREAMS];
    int waited = 0;
    bit done = 1'b0;
    for (int s = 0; s < STREAMS; s++) first[s] = vmarks_seen[s] + 1;
    while (!done && waited < 30000) begin
      @(posedge lclk);
      waited++;
      done = 1'b1;
      for (int s = 0; s < STREAMS; s++) if (mask[s] && vmarks_seen[s] < first[s] + frames) done = 1'b0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      real expected = real'(frames) * reg_htotal[s] * reg_vtotal[s] * reg_n[s] / reg_m[s];
      int measured = vmark_cycle[s][(first[s] + frames) % 16] - vmark_cycle[s][first[s] % 16];
      if (!mask[s]) continue;
      if (verbose) $display("stream %0d: %0d frames in %0d cycles, M/N gives %0.1f", s, frames, measured, expected);
      if (vmarks_seen[s] < first[s] + frames) fail($sformatf("stream %0d sent too few frames", s));
      else if (measured > expected + 64.0 || measured < expected - 64.0)
        fail($sformatf("stream %0d: %0d frames took %0d cycles, M/N gives %0.0f", s, frames, measured, expected));
    end
  endtask

  task automatic test_bpc();
    table_t entries;
    int shares[STREAMS] = '{32'h0E00, 32'h0E00, 32'h0E00, 32'h0E00};
    int frames_target;
    int waited = 0;
    watchdog_us = 600.0;
    bringup(1'b0);
    load_tiles(STREAMS);
    stream_setup(0, 6, 377, 1000, 26, 20, 6, 4);
    stream_setup(1, 16, 1000, 2999, 26, 20, 6, 4);
    stream_setup(2, 11, 65535, 131071, 25, 21, 5, 3);
    stream_setup(3, 3, 4000000, 9999999, 24, 19, 6, 4);
    for (int s = 0; s < STREAMS; s++) stream_on(s);
    for (int s = 0; s < STREAMS; s++)
      for (int offset = OFS_CTRL; offset < OFS_QSTATUS; offset++) reg_read(stream_reg(s, offset));
    entries = free_table();
    for (int s = 0; s < STREAMS; s++) entries = allocate(entries, s, 1 + 16 * s, 15);
    allocate_streams(entries, shares, STROBE_EVERY8);
    for (int s = 0; s < STREAMS; s++) reg_read(REG_SHARE + 12'(s));
    wait_words(1, 100);
    for (int s = 0; s < STREAMS; s++) reg_read(stream_reg(s, OFS_CTRL));

    // M/N pacing, with every queue short of its credit so that markers leave as they are made
    check_frame_rate(5);

    // Writes to other registers of running streams leave them running
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_reg(s, OFS_M), reg_m[s]);
      reg_write(stream_reg(s, OFS_HTOTAL), reg_htotal[s]);
      reg_write(stream_reg(s, OFS_VTOTAL), reg_vtotal[s]);
    end
    fence();
    check_frame_rate(3);

    // bpc changes while the streams run take effect at a line start
    reg_write(stream_reg(0, OFS_CTRL), (13 << 8) | 1);
    reg_write(stream_reg(3, OFS_CTRL), (25 << 8) | 1);
    reg_write(stream_reg(2, OFS_CTRL), (7 << 8) | 1);
    fence();
    for (int s = 0; s < STREAMS; s++) reg_read(stream_reg(s, OFS_CTRL));
    wait_words(0, 150);
    wait_words(3, 150);
    wait_words(2, 100);
    check_frame_rate(4);

    // Small M against N, where one step of the accumulator moves a pixel by many cycles
    for (int s = 0; s < STREAMS; s++) stream_off(s);
    fence();
    stream_setup_on(0, 8, 3, 700, 4, 1, 2, 1);
    stream_setup_on(1, 8, 5, 1111, 4, 1, 2, 1);
    stream_setup_on(2, 8, 7, 1500, 5, 2, 2, 1);
    stream_setup_on(3, 8, 2, 513, 4, 1, 3, 2);
    fence();
    check_frame_rate(3);

    // Tall frames and long lines reach the upper bits of the line and pixel counters
    for (int s = 0; s < STREAMS; s++) stream_off(s);
    fence();
    stream_setup_on(0, 10, 1, 3, 4, 1, 70, 66);
    stream_setup_on(1, 8, 1, 1, 2100, 3, 2, 1);
    for (int s = 0; s < 2; s++)
      for (int offset = OFS_CTRL; offset <= OFS_QSTATUS; offset++) reg_read(stream_reg(s, offset));
    fence();
    check_frame_rate(2, 4'b0011);
    read_error_counts();
    wait_responses();

    // The frame count wraps after 65,536 frames, here of the shortest frame (4 x 2 positions, 8 cycles)
    for (int s = 0; s < STREAMS; s++) stream_off(s);
    fence();
    stream_setup_on(0, 10, 1, 1, 4, 1, 2, 1);
    entries = allocate(free_table(), 0, 1, 63);
    allocate_streams(entries, '{32'h3F00, 32'h0, 32'h0, 32'h0}, STROBE_EVERY8);
    frames_target = vmarks_seen[0] + 65540;
    while (vmarks_seen[0] < frames_target && waited < 700000) begin
      @(posedge lclk);
      waited++;
    end
    if (vmarks_seen[0] < frames_target)
      fail($sformatf("stream 0 sent %0d frames of the 65,540 awaited", 65540 - frames_target + vmarks_seen[0]));

    // A start that also changes bpc, with M = N so that the first pixel is made in the first cycle that runs.
    // Its line starts after the write, so it takes the new bpc.
    stream_off(0);
    fence();
    wait_lclk(200);
    stream_setup_on(0, 8, 1, 1, 5, 2, 2, 1);
    fence();
    wait_words(0, 12);
    wait_responses();

    // The rate accumulator against its definition, on streams that start from reset
    bringup(1'b0);
    rate_cases();
  endtask

  // Rate cases
  //
  // A rate case follows one run of a stream with no slot and no strobe, from the CTRL write that starts it (write 0)
  // through the M and N writes after it, with RATE_READS reads of QSTATUS right behind each write. When write w is
  // at edge e_w, its reads sample the registers after edges e_w + 5 + 4i, the run's first step is at e_0 + 3, and
  // the word of the step at edge e is counted at e + 6 (specification, Signals between units). With no slot the
  // multiplexer only prefetches three words, so the level is the words written less min(3, those of the edge
  // before). The bench sees the writes only at the host port, so it takes each e_w - e_(w-1) within RATE_SLACK
  // cycles of the gap seen there. A write of M or N reaches the accumulator "from the second cycle after the
  // write", which we take as the step at e_w + 3 or at e_w + 4. The levels read must be exactly those of one such
  // choice.
  localparam int RATE_WRITES = 3;
  localparam int RATE_READS = 12;
  localparam int RATE_SLACK = 4;
  localparam int RATE_POSITIONS = 1000;

  int rate_count = 0;
  longint rate_m_after[RATE_WRITES];
  longint rate_n_after[RATE_WRITES];
  int rate_cycle[RATE_WRITES];
  int rate_seen[RATE_WRITES * RATE_READS];

  // Words made by the first p positions of a run from h = v = 0
  function automatic void rate_word_table(input int s, output int words[RATE_POSITIONS + 1]);
    int depth = clamp_bpc(stream_bpc_sent[s]);
    int h = 0;
    int v = 0;
    int bits = 0;
    words[0] = 0;
    for (int p = 1; p <= RATE_POSITIONS; p++) begin
      words[p] = words[p-1];
      if (v < reg_vactive[s]) begin
        if (h < reg_hactive[s]) begin
          int held_bits = bits;
          bits += 3 * depth;
          words[p] += bits / 64 - held_bits / 64;
        end else if (h == reg_hactive[s]) begin
          if (bits % 64 != 0) words[p]++;
        end else if (h == reg_hactive[s] + 1) begin
          words[p]++;
        end else if (h == reg_hactive[s] + 2 && v == reg_vactive[s] - 1) begin
          words[p]++;
        end
      end
      h++;
      if (h >= reg_htotal[s]) begin
        h = 0;
        bits = 0;
        v++;
        if (v >= reg_vtotal[s]) v = 0;
      end
    end
  endfunction

  // Reference accumulator: levels of every read for the write edges edge_of and the first steps reach_of that take
  // each write's terms, steps counted from the run's first
  function automatic void rate_predict(input int words[RATE_POSITIONS + 1], input int edge_of[RATE_WRITES],
                                       input int reach_of[RATE_WRITES], output int levels[RATE_WRITES * RATE_READS]);
    int steps = edge_of[rate_count - 1] + 4 * RATE_READS;
    int positions[$];
    longint acc = 0;
    int w = 0;
    positions.push_back(0);
    for (int t = 0; t < steps; t++) begin
      int made = positions[t];
      while (w + 1 < rate_count && reach_of[w + 1] <= t) w++;
      acc += rate_m_after[w];
      if (acc >= rate_n_after[w]) begin
        acc -= rate_n_after[w];
        made++;
      end
      positions.push_back(made > RATE_POSITIONS ? RATE_POSITIONS : made);
    end
    for (int write = 0; write < rate_count; write++) begin
      for (int i = 0; i < RATE_READS; i++) begin
        int counted = edge_of[write] + 4 * i - 3;
        int written = counted <= 0 ? 0 : words[positions[counted]];
        int prefetched = counted <= 1 ? 0 : words[positions[counted - 1]];
        if (prefetched > PREFETCH_WORDS) prefetched = PREFETCH_WORDS;
        levels[RATE_READS * write + i] = written - prefetched;
      end
    end
  endfunction

  function automatic string rate_text(input int levels[RATE_WRITES * RATE_READS]);
    string text = "";
    for (int write = 0; write < rate_count; write++) begin
      if (write > 0) text = {text, " |"};
      for (int i = 0; i < RATE_READS; i++) text = $sformatf("%s %0d", text, levels[RATE_READS * write + i]);
    end
    return text;
  endfunction

  // The levels read against every choice of the edges that the host port leaves open
  function automatic void rate_judge(input int s, input string name);
    int words[RATE_POSITIONS + 1];
    int best_levels[RATE_WRITES * RATE_READS];
    int best_misses = RATE_WRITES * RATE_READS + 1;
    int choices = 1;
    for (int w = 1; w < rate_count; w++) choices *= 2 * (2 * RATE_SLACK + 1);
    rate_word_table(s, words);
    for (int choice = 0; choice < choices; choice++) begin
      int edge_of[RATE_WRITES];
      int reach_of[RATE_WRITES];
      int levels[RATE_WRITES * RATE_READS];
      int code = choice;
      int misses = 0;
      edge_of[0] = 0;
      reach_of[0] = 0;
      for (int w = 1; w < rate_count; w++) begin
        edge_of[w] = edge_of[w-1] + rate_cycle[w] - rate_cycle[w-1] - RATE_SLACK + code % (2 * RATE_SLACK + 1);
        code /= 2 * RATE_SLACK + 1;
        reach_of[w] = edge_of[w] + code % 2;
        code /= 2;
      end
      rate_predict(words, edge_of, reach_of, levels);
      for (int i = 0; i < rate_count * RATE_READS; i++) if (levels[i] != rate_seen[i]) misses++;
      if (misses < best_misses) begin
        best_misses = misses;
        best_levels = levels;
        if (verbose) for (int w = 1; w < rate_count; w++)
          $display("  write %0d: host gap %0d, edge %0d, reach %0d, misses %0d", w, rate_cycle[w] - rate_cycle[w-1],
                   edge_of[w], reach_of[w] - edge_of[w] + 3, misses);
      end
      if (misses == 0) break;
    end
    if (verbose) $display("%t: stream %0d, %s: levels%s, nearest%s", $realtime, s, name, rate_text(rate_seen),
                          rate_text(best_levels));
    if (best_misses > 0)
      fail($sformatf("stream %0d, %s: QSTATUS levels%s, expected%s", s, name, rate_text(rate_seen), rate_text(best_levels)));
    else if (best_levels.max()[0] >= HIGH_WATER - 3)
      bench_error($sformatf("stream %0d, %s: the case reaches high water", s, name));
  endfunction

  // A write to stream s with the case's reads right behind it
  task automatic rate_write(input int s, input int offset, input int value);
    bit saved = host_back_to_back;
    int id;
    wait_responses();
    host_back_to_back = 1'b1;
    reg_write(stream_reg(s, offset), value);
    id = tx_queued;
    for (int i = 0; i < RATE_READS; i++) begin
      reg_read(stream_reg(s, OFS_QSTATUS));
      capture_of[tx_queued] = RATE_READS * rate_count + i;
    end
    host_wait(id);
    rate_cycle[rate_count] = l_cycle;
    rate_m_after[rate_count] = reg_m[s];
    rate_n_after[rate_count] = reg_n[s];
    rate_count++;
    host_wait(tx_queued);
    host_back_to_back = saved;
    wait_responses();
  endtask

  // M and N and the timing of the cases, a CTRL write with on = 0, then the start and its reads. With rates_last
  // the CTRL write follows right after M and N.
  task automatic rate_start(input int s, input int m, input int n, input bit rates_last);
    rate_count = 0;
    foreach (rate_seen[i]) rate_seen[i] = -1;
    if (!rates_last) begin
      reg_write(stream_reg(s, OFS_M), m);
      reg_write(stream_reg(s, OFS_N), n);
    end
    reg_write(stream_reg(s, OFS_HTOTAL), 25);
    reg_write(stream_reg(s, OFS_HACTIVE), 20);
    reg_write(stream_reg(s, OFS_VTOTAL), 5);
    reg_write(stream_reg(s, OFS_VACTIVE), 4);
    if (rates_last) begin
      reg_write(stream_reg(s, OFS_M), m);
      reg_write(stream_reg(s, OFS_N), n);
    end
    reg_write(stream_reg(s, OFS_CTRL), 32'h0800);
    stream_bpc_sent[s] = 8;
    fence();
    rate_write(s, OFS_CTRL, 32'h0801);
  endtask

  // Every slot of stream s with credit left carries a word over the next MTPs
  task automatic full_credit(input int s, input int mtps, input string after);
    int short_before = short_slots[s];
    int words_before = words_sent[s];
    int last_mtp = mtp_count + mtps;
    while (mtp_count < last_mtp && short_slots[s] == short_before) @(posedge lclk);
    if (short_slots[s] != short_before)
      fail($sformatf("stream %0d: stuffing in a slot with credit left %0d MTPs after %s, expected a word in every such slot (%0d words sent)",
                     s, mtps - (last_mtp - mtp_count), after, words_sent[s] - words_before));
  endtask

  task automatic rate_cases();
    table_t entries;

    // Rate writes to a stream that is off: M/N 1/1000 from the start, so no pixel in 200 steps, then a pixel in
    // every step once N = 1 has reached it
    rate_start(0, 1, 1000, 1'b1);
    wait_lclk(150);
    rate_write(0, OFS_N, 1);
    rate_judge(0, "M/N 1/1000 from its start, then N = 1");

    // No pixel at M = 0, in the first step or any other, until M = N = 1
    rate_start(1, 0, 5000, 1'b1);
    wait_lclk(60);
    rate_write(1, OFS_N, 1);
    wait_lclk(60);
    rate_write(1, OFS_M, 1);
    rate_judge(1, "M/N 0/5000 from its start, then N = 1 and M = 1");

    // N raised and lowered while the stream runs
    rate_start(2, 1, 1, 1'b1);
    rate_write(2, OFS_N, 24'hFF_FFFF);
    wait_lclk(120);
    rate_write(2, OFS_N, 1);
    rate_judge(2, "M/N 1/1 from its start, then N = 0xFFFFFF and N = 1");

    // M raised at M/N 0/4: a pixel in every step from the one that takes the new M
    rate_start(3, 0, 4, 1'b0);
    wait_lclk(60);
    rate_write(3, OFS_M, 4);
    rate_judge(3, "M/N 0/4 from its start, then M = 4");

    // Rate writes to a stream stopped at high water. On 12 slots with a share of 12 its queue drains 12 words an
    // MTP, and a pixel in every step makes about 18, so no slot with credit left may carry stuffing.
    wait_level(0, HIGH_WATER);
    reg_write(stream_reg(0, OFS_N), 24'hFF_FFFF);
    fence();
    reg_write(stream_reg(0, OFS_N), 1);
    read_qstatus(0, HIGH_WATER);
    fence();
    entries = allocate(free_table(), 0, 1, 12);
    allocate_streams(entries, '{32'h0C00, 32'h0, 32'h0, 32'h0}, STROBE_EVERY8);
    full_credit(0, 40, "N = 0xFFFFFF and N = 1 written at high water");

    // The same while the stream moves about high water, where the queue only drains for a few MTPs while N is large
    reg_write(stream_reg(0, OFS_N), 24'hFF_FFFF);
    fence();
    wait_lclk(150);
    reg_write(stream_reg(0, OFS_N), 1);
    fence();
    full_credit(0, 40, "N = 0xFFFFFF and N = 1 written about high water");
    wait_responses();
  endtask

  // test=strobe_gaps

  task automatic test_strobe_gaps();
    table_t entries;
    int shares[STREAMS] = '{32'h0A80, 32'h0640, 32'h0, 32'h0};
    watchdog_us = 30.0;
    bringup(1'b0);
    load_tiles(2);
    stream_setup(0, 8, 1, 2, 26, 20, 6, 4);
    stream_setup(1, 12, 1, 3, 26, 20, 6, 4);
    stream_on(0);
    stream_on(1);
    entries = free_table();
    for (int j = 1; j < 50; j++) entries[3*j +: 3] = 3'(j % 2);
    allocate_streams(entries, shares, STROBE_EVERY8);

    // Gaps in the strobe
    phy_run(STROBE_GAPS);
    wait_lclk(2500);

    // Strobes inside a block are ignored
    phy_run(STROBE_EXTRA);
    wait_lclk(1500);

    // No strobe for a long time: the multiplexer keeps its place
    phy_run(STROBE_OFF);
    wait_lclk(400);
    phy_run(STROBE_EVERY8);
    wait_lclk(600);
    for (int i = 0; i < 8; i++) begin
      phy_pause(8 * random_range(7));
      wait_lclk(random_range(40));
      phy_run(i % 2 == 0 ? STROBE_GAPS : STROBE_EXTRA);
      wait_lclk(150);
    end
    phy_run(STROBE_EVERY8);
    wait_lclk(300);
    read_error_counts();
    wait_responses();
  endtask

  // test=sdp

  task automatic test_sdp();
    table_t entries;
    int shares[STREAMS] = '{32'h0300, 32'h0A00, 32'h0800, 32'h0600};
    int waited = 0;
    watchdog_us = 40.0;
    bringup(1'b0);
    load_tiles(STREAMS);

    // Every descriptor holds its fields; streams 4 to 7 never send
    for (int k = 0; k < SDP_COUNT; k++) reg_write(REG_SDP_DESC + 12'(k), 32'h100 | ((k % 2) << 4) | (4 + k % 4));
    for (int k = 0; k < SDP_COUNT; k++) reg_read(REG_SDP_DESC + 12'(k));
    for (int k = 0; k < SDP_COUNT; k++) reg_write(REG_SDP_DESC + 12'(k), 32'hFFFF_FE00 | ((1 - k % 2) << 4) | ((k / 4) % 8));
    for (int k = 0; k < SDP_COUNT; k++) reg_read(REG_SDP_DESC + 12'(k));
    fence();

    sdp_load(0, 0, 1'b1, 1'b1, 32'h5580_0001);
    sdp_load(31, 1, 1'b1, 1'b1, 32'h3131_3131);
    sdp_load(18, 0, 1'b0, 1'b1, 32'h1818_1818);
    sdp_load(1, 0, 1'b0, 1'b1, 32'hC3A5_FF7E);
    sdp_load(2, 1, 1'b1, 1'b1, 32'h0102_0408);
    sdp_load(7, 0, 1'b1, 1'b0, 32'h7777_7777);
    sdp_load(9, 5, 1'b1, 1'b1, 32'h9999_9999);
    sdp_load(12, 1, 1'b0, 1'b1, 32'h1234_5678);
    sdp_load(5, 2, 1'b1, 1'b1, 32'h0505_0A0A);
    sdp_load(27, 3, 1'b1, 1'b1, 32'h2727_2727);
    sdp_load(20, 3, 1'b0, 1'b1, 32'h2020_2020);
    stream_setup(0, 8, 1, 2, 26, 20, 6, 4);
    stream_setup(1, 10, 1, 2, 26, 20, 6, 4);
    stream_setup(2, 12, 1, 3, 26, 20, 6, 4);
    stream_setup(3, 6, 1, 2, 24, 18, 5, 3);
    for (int s = 0; s < STREAMS; s++) stream_on(s);
    entries = free_table();
    entries = allocate(entries, 0, 1, 4);
    entries = allocate(entries, 1, 21, 20);
    entries = allocate(entries, 2, 41, 10);
    entries = allocate(entries, 3, 51, 10);
    allocate_streams(entries, shares, STROBE_EVERY8);

    // Repeat and once
    wait_sdp_sent(1, 1);
    wait_sdp_sent(12, 1);
    wait_sdp_sent(18, 1);
    wait_sdp_sent(31, 1);
    wait_sdp_sent(20, 1);
    wait_sdp_sent(5, 2);
    wait_sdp_sent(27, 2);
    fence();
    reg_read(REG_SDP_DESC + 12'd20);
    reg_read(REG_SDP_DESC + 12'd18);
    reg_read(REG_SDP_DESC + 12'd31);
    reg_read(REG_SDP_DESC + 12'd1);
    reg_read(REG_SDP_DESC + 12'd12);
    reg_read(REG_SDP_DESC + 12'd0);

    // R2.5: an SDP loaded while it is being sent leaves wholly old or wholly new
    while (!(due[0].size() > 0 && due[0][0].index == 0 && sdp_pos[0] > 0) && waited < 20000) begin
      @(posedge lclk);
      waited++;
    end
    sdp_load(0, 0, 1'b1, 1'b1, 32'hA1B2_C3D4);
    fence();
    wait_sdp_sent(0, sdp_sent[0] + 2);

    // An SDP loaded while SDPs of its stream are due waits for the next vertical marker
    waited = 0;
    while (!(due[1].size() > 0 && sdp_pos[1] > 0) && waited < 20000) begin
      @(posedge lclk);
      waited++;
    end
    sdp_load(13, 1, 1'b1, 1'b1, 32'h1313_1313);
    fence();
    wait_sdp_sent(13, 2);

    // A descriptor write turns an SDP off
    reg_write(REG_SDP_DESC + 12'd2, 32'h0);
    reg_write(REG_SDP_DESC + 12'd12, 32'h0111);
    fence();
    reg_read(REG_SDP_DESC + 12'd2);
    wait_sdp_sent(12, 2);
    wait_sdp_sent(13, sdp_sent[13] + 1);

    // Stream 0 on every second slot with its queue full, so that each word, the vertical marker too, is read ahead
    // while two others wait. SDP 0 must still follow each marker.
    entries = free_table();
    for (int j = 6; j <= 12; j += 2) entries = allocate(entries, 0, j, 1);
    entries = allocate(entries, 1, 21, 20);
    entries = allocate(entries, 2, 41, 10);
    entries = allocate(entries, 3, 51, 10);
    allocate_streams(entries, shares, STROBE_EVERY8);
    wait_sdp_sent(0, sdp_sent[0] + 4);
    read_error_counts();
    wait_responses();
  endtask

  // Reset runs


  task automatic reset_after_beats(input int beats, input bit do_l, input bit do_h, input real length_ns);
    int target = host_beats + beats;
    while (host_beats < target) @(posedge hclk);
    #(300ps);
    reset_pulse(do_l, do_h, 1'b0, length_ns, length_ns, 0.0);
  endtask

  task automatic read_reset_values();
    reg_read(REG_ID);
    reg_read(REG_STATUS);
    reg_read(REG_LANES);
    read_error_counts();
    for (int s = 0; s < STREAMS; s++) begin
      reg_read(REG_SHARE + 12'(s));
      reg_read(stream_reg(s, OFS_CTRL));
      reg_read(stream_reg(s, OFS_M));
      reg_read(stream_reg(s, OFS_VACTIVE));
      read_qstatus(s, 0);
    end
    reg_read(REG_SDP_DESC);
    reg_read(12'h500);
  endtask

  task automatic start_all_streams(input int shares[STREAMS]);
    table_t entries;
    for (int s = 0; s < STREAMS; s++) stream_setup_on(s, 8 + 2 * s, 1, 2, 26, 20, 6, 4);
    entries = free_table();
    for (int s = 0; s < STREAMS; s++) entries = allocate(entries, s, 1 + 15 * s, 14);
    allocate_streams(entries, shares, STROBE_EVERY8);
  endtask

  task automatic test_reset_lclk();
    int shares[STREAMS] = '{32'h0600, 32'h0600, 32'h0600, 32'h0600};
    topology table_value;
    watchdog_us = 40.0;
    bringup(1'b0);
    table_value = random_topology();
    load_topology(table_value);
    load_tiles(STREAMS);
    sdp_load(0, 0, 1'b1, 1'b1, 32'h0D0C_0B0A);
    for (int s = 0; s < STREAMS; s++) begin
      stream_setup(s, 8, 1, 1, 26, 20, 6, 4);
      stream_on(s);
    end
    reg_write(REG_LANES, 6);
    fence();
    phy_run(STROBE_EVERY8);
    for (int s = 0; s < STREAMS; s++) wait_level(s, HIGH_WATER);
    for (int s = 0; s < STREAMS; s++) read_qstatus_held(s, HIGH_WATER);
    wait_responses();

    // DR1, DR3: lclk reset in the middle of a tile load and of a read, every stream gate closed at high water
    rsp_ready_mode = 0;
    reg_read(REG_LANES);
    tile_load(0, 257, TILE_SAME);
    reset_after_beats(60, 1'b1, 1'b0, RESET_NS);
    // Access in the first cycle after: the rest of the tile load is discarded, then reads
    reg_read(REG_REVISION);
    reg_read(REG_ID);
    rsp_ready_mode = 1;
    read_reset_values();
    wait_responses();

    // DR1: tiles, SDP store and topology survive, and each stream starts at its first pixel
    start_all_streams(shares);
    reg_write(REG_SDP_DESC, 32'h0110);
    fence();
    link_address(1'b1);
    wait_sdp_sent(0, 1);
    for (int s = 0; s < STREAMS; s++) wait_words(s, 40);

    // lclk reset in the middle of a tile load into an off stream
    stream_off(3);
    fence();
    tile_load(3, 257, TILE_SAME);
    reset_after_beats(100, 1'b1, 1'b0, RESET_NS);
    reg_read(REG_LANES);
    read_error_counts();
    wait_responses();

    // R2.3: a one-beat read taken as lclk_rst_n falls ends its packet, so the next packet counts
    host_hold = 1'b1;
    reg_read(REG_ID);
    @(posedge hclk);
    host_hold = 1'b0;
    @(negedge hclk);
    #(300ps);
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_NS, 0.0, 0.0);
    reg_write(REG_LANES, 32'hB);
    reg_read(REG_LANES);
    wait_responses();
    start_all_streams(shares);
    fence();
    for (int s = 0; s < STREAMS; s++) wait_words(s, 60);
    wait_responses();

    // lclk reset while a topology packet crosses. The record keeps the writes that landed, and the reset also ends
    // the packet on the AUX side, so a request right after it is answered at once. The reset comes 100 cycles after
    // the last host beat, while the four writes of the packet are under way.
    table_value.record[5][0] = 8'd20;
    for (int i = 1; i < 32; i++) table_value.record[5][i] = 8'(random32());
    write_record(table_value, 5);
    host_wait(tx_queued);
    wait_lclk(100);
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_NS, 0.0, 0.0);
    link_address(1'b0);
  endtask

  task automatic test_reset_hclk();
    int shares[STREAMS] = '{32'h0600, 32'h0700, 32'h0, 32'h0500};
    table_t entries;
    watchdog_us = 30.0;
    bringup(1'b0);
    load_tiles(STREAMS);
    stream_setup(0, 8, 1, 2, 26, 20, 6, 4);
    stream_setup(1, 12, 1, 2, 26, 20, 6, 4);
    stream_setup(3, 10, 1, 2, 26, 20, 6, 4);
    stream_on(0);
    stream_on(1);
    reg_write(REG_LANES, 9);
    entries = free_table();
    entries = allocate(entries, 0, 1, 10);
    entries = allocate(entries, 1, 11, 10);
    entries = allocate(entries, 3, 31, 10);
    allocate_streams(entries, shares, STROBE_EVERY8);

    // DR3, R2.3: hclk reset alone in the middle of a tile load and of a read
    rsp_ready_mode = 0;
    reg_read(REG_LANES);
    reg_read(REG_ID);
    tile_load(3, 257, TILE_SAME);
    reset_after_beats(40, 1'b0, 1'b1, 20.0);
    // Access in the first cycle after: a read
    reg_read(REG_REVISION);
    host_wait(tx_queued);
    if (last_first_beat_rise > 13) fail($sformatf("first beat after hclk reset taken %0d cycles after release", last_first_beat_rise));
    reg_read(stream_reg(0, OFS_CTRL));
    rsp_ready_mode = 1;
    wait_responses();
    read_error_counts();
    reg_read(REG_LANES);

    // The packet framing is back: a whole tile load lands and the streams never stopped
    tile_load(3, 257, TILE_RANDOM);
    stream_on(3);
    fence();
    wait_words(3, 80);
    wait_words(0, 40);

    // hclk reset in the middle of a read response held by the host
    rsp_ready_mode = 0;
    reg_read(stream_reg(1, OFS_CTRL));
    repeat (30) @(posedge hclk);
    reset_pulse(1'b0, 1'b1, 1'b0, 0.0, 8.0, 0.0);
    reg_read(REG_LANES);
    rsp_ready_mode = 1;
    wait_responses();
    wait_words(1, 30);
    read_error_counts();
    wait_responses();
  endtask


  task automatic test_reset_aux();
    topology table_value = random_topology();
    watchdog_us = 40.0;
    bringup(1'b0);
    phy_run(STROBE_EVERY8);
    load_topology(table_value);
    link_address(1'b0);

    // auxclk reset alone in the middle of a reply
    aux_ready_mode = 2;
    sb_request({8'h01}, 1'b1);
    while (reply_pos < 12) @(posedge auxclk);
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    // The host port stays open, so a read goes at once
    reg_read(REG_REVISION);
    aux_ready_mode = 1;
    // Access in the first cycle in which the port is open again
    while (a_rise < 12) @(posedge auxclk);
    link_address(1'b0);
    read_sb_counts();
    wait_responses();

    // auxclk reset alone in the middle of a topology packet: the record lands whole or not at all
    table_value.record[3][0] = 8'd9;
    for (int i = 1; i < 32; i++) table_value.record[3][i] = 8'(random32());
    write_record(table_value, 3);
    repeat (12) @(posedge lclk);
    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
    while (a_rise < 12) @(posedge auxclk);
    fence();
    topology_settle();
    enum_path(3, 1'b1);
    link_address(1'b0);

    // Counters work again after the reset
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    read_sb_counts();

    // The same record written again after the reset is known for certain
    table_value.record[3][5] = ~table_value.record[3][5];
    write_record(table_value, 3);
    fence();
    topology_settle();
    link_address(1'b1);
    wait_responses();
  endtask

  // Background traffic for the reset phases: LANES writes and reads, and bad sideband messages
  bit traffic_on = 1'b0;
  int traffic_lanes = 1;

  initial begin
    forever begin
      @(negedge hclk);
      if (traffic_on && cmd_q.size() < 2) begin
        traffic_lanes = (traffic_lanes % 15) + 1;
        reg_write(REG_LANES, traffic_lanes);
        reg_read(REG_LANES);
      end
    end
  end

  initial begin
    forever begin
      @(negedge auxclk);
      if (traffic_on && ax_length.size() == 0) begin
        logic [7:0] message[$];
        sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
        aux_enqueue(message, 0);
      end
    end
  end

  task automatic test_reset_min();
    int shares[STREAMS] = '{32'h0800, 32'h0, 32'h0, 32'h0};
    table_t entries;
    topology table_value = random_topology();
    bit need_setup = 1'b1;
    watchdog_us = 120.0;

    // From the random start state, all three resets together at their minimum lengths
    bringup(1'b1);
    read_reset_values();
    wait_responses();
    load_topology(table_value);
    load_tiles(1);

    // DR4: each reset alone and together, at many phases of the FIFO, topology and counter transfers
    // R2.1: asynchronous assertion at any phase of each clock, while the parser writes registers
    for (int phase = 0; phase < 14; phase++) begin
      int kind = phase % 7;
      bit do_l = kind == 0 || kind == 3 || kind == 4 || kind == 6;
      bit do_h = kind == 1 || kind == 3 || kind == 5 || kind == 6;
      bit do_a = kind == 2 || kind == 4 || kind == 5 || kind == 6;
      // The stream is set up again after every lclk reset
      if (phase == 0 || need_setup) begin
        need_setup = 1'b0;
        stream_setup_on(0, 8, 1, 2, 26, 20, 6, 4);
        entries = free_table();
        entries = allocate(entries, 0, 1, 12);
        allocate_streams(entries, shares, STROBE_EVERY8);
      end

      // Topology handshake: a packet that has landed before the reset, or one still on its way
      if (phase % 3 != 0) begin
        int record = phase % 9;
        if (record == 8) begin
          table_value.guid[phase % 16] = 8'(random32());
        end else begin
          table_value.record[record][1] = 8'(random32());
          table_value.record[record][28] = 8'(random32());
        end
        write_record(table_value, record);
        if (phase % 3 == 1) begin
          fence();
          topology_settle();
        end
      end

      // FIFO words and counter updates in flight
      traffic_on = 1'b1;
      #((20 + 4 * phase) * 1ns);
      #((phase * 97) * 1ps);
      reset_pulse(do_l, do_h, do_a, 40.0, 8.0, 40.0);
      traffic_on = 1'b0;
      // Access as the port opens, behind the traffic packets queued before the reset
      reg_read(REG_REVISION);
      need_setup = do_l;
      while (a_rise < 12 || h_rise < 16) @(posedge hclk);
      fence();
      reg_write(REG_LANES, phase % 16);
      reg_read(REG_LANES);
      reg_read(REG_STATUS);
      read_error_counts();
      fence();
      if (!topo_known) load_topology(table_value);
      else topology_settle();
      link_address(1'(phase));
      if (topo_states.size() > 1) load_topology(table_value);
      send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
      read_sb_counts();
      wait_responses();
    end
  endtask

  // Reset sweeps (R4.4)
  //
  // Each reset alone and all three together, each pin at its minimum length (40 ns lclk_rst_n, 8 ns hclk_rst_n,
  // 40 ns auxclk_rst_n), asserted in each cycle of the slower clock of one transfer of each crossing, from its launch
  // to its acknowledge. A transfer is started from the ports, and its anchor is the port event that launches it: the
  // hclk edge that takes a host beat (ingress word), the same edge for the response that the beat asks for (response
  // word, launched some hclk cycles later), the hclk edge that takes a topology packet's last beat (topology write),
  // and the auxclk edge that takes the last byte of a sideband message that a counter counts (counter update). Point i
  // asserts the reset i cycles of the slower clock after the anchor, at an offset inside the cycle that moves from
  // point to point. The windows reach past the acknowledge by a cycle or more, so they hold if the fast side moves.
  //
  // After each point the bench checks the transfer (whole or not at all, never twice; exactly once where the reset
  // does not touch the crossing), every port while the reset acts (the PHY, host and AUX monitors), and then one more
  // transfer of the same crossing end to end, with the host port's next access.

  localparam int SWEEP_L = 1;
  localparam int SWEEP_H = 2;
  localparam int SWEEP_A = 4;
  localparam int SWEEP_ALL = 7;
  localparam longint HCLK_PS = 1250;
  localparam longint AUX_PS = 10000;
  // A one-beat read: its beat is in the ingress FIFO from the anchor, its pointer is back in hclk about 5 cycles later,
  // and its response leaves the response FIFO and its read pointer is back in lclk by about 13 cycles.
  localparam int SWEEP_FIFO_CYCLES = 16;
  // A topology record of four writes: the first leaves about one auxclk cycle after the anchor, and each takes about
  // 6 auxclk cycles from request to the source seeing the acknowledge fall. The window covers the first two writes.
  localparam int SWEEP_TOPO_CYCLES = 14;
  localparam int SWEEP_TOPO_RECORD = 5;
  // The counter handshake runs without a pause; a count made at the anchor leaves with the next transfer that starts,
  // within one transfer, and lands within another.
  localparam int SWEEP_COUNT_CYCLES = 14;
  // Each cycle is met twice, half a cycle apart, and the offset inside the cycle moves by 37% of it from point to point
  localparam int SWEEP_PASSES = 2;
  int sweep_points = 0;

  function automatic longint sweep_offset(input int i, input int pass, input longint period);
    longint offset = (period / 10 + i * (period * 37 / 100) + pass * (period / 2)) % period;
    return offset < 50 ? offset + 50 : offset;
  endfunction

  function automatic string sweep_name(input int kind);
    case (kind)
      SWEEP_L: return "lclk_rst_n";
      SWEEP_H: return "hclk_rst_n";
      SWEEP_A: return "auxclk_rst_n";
      default: return "all three resets";
    endcase
  endfunction

  function automatic longint max_time(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // First rising auxclk edge after a time; auxclk first rises at 7311 ps and then every 10 ns
  function automatic longint aux_edge_after(input longint time_ps);
    if (time_ps < 7311) return 7311;
    return 7311 + ((time_ps - 7311) / AUX_PS + 1) * AUX_PS;
  endfunction

  // Asserts the resets of the point at the given time, waits until every port is open again, and names the point
  task automatic sweep_fire(input int kind, input longint at_ps, input string what, input int cycle);
    while (near_edge(at_ps)) at_ps++;
    if (at_ps <= now_ps()) begin
      bench_error($sformatf("sweep point %s cycle %0d: its time has passed", what, cycle));
      at_ps = now_ps() + 1;
    end
    #((at_ps - now_ps()) * 1ps);
    sweep_where = $sformatf("%s at %0.3f ns, in cycle %0d of the %s", sweep_name(kind), now_ns(), cycle, what);
    if (verbose) $display("%t: sweep point: %s", $realtime, sweep_where);
    // Under auxclk_rst_n alone the host port stays open, and the counter copy is cleared from the fourth lclk edge
    // after the fall until the handshake, out of reset on both sides, brings the next word: a read sent as the pin
    // falls lands inside that time and reads 0
    if (kind == SWEEP_A) begin
      reg_read(REG_SB_COUNT0);
      sb_zero_of[tx_queued] = 1'b1;
    end
    reset_pulse(kind[0], kind[1], kind[2], 40.0, 8.0, 40.0);
    sweep_points++;
    // The logic leaves reset 4 or 5 edges after its pin rises, and the ports open within 8 cycles of the slowest
    // clock of the crossing after that (interface, Resets): 13 auxclk cycles after the last pin rose
    while (now_ps() < last_release_ps + 13 * AUX_PS) @(posedge hclk);
  endtask

  // The host port's next access: a write and reads back, exact
  task automatic sweep_next_access(input int i);
    reg_write(REG_LANES, 32'(1 + i % 15));
    reg_read(REG_LANES);
    reg_read(REG_ID);
    reg_read(REG_REVISION);
    reg_read(REG_STATUS);
    wait_responses();
  endtask

  // Ingress and response words: a one-beat read of LANES, with three more reads right behind it. The response FIFO's
  // write half sits behind the tile-load gate, so it sees the read pointer of the first response only while the gate
  // is open; the reads behind keep it open until then, which bounds the first response's acknowledge (about 10 hclk
  // cycles after the anchor). Where the reset clears a FIFO a response may be lost, but never doubled (a second
  // response with its tag is unexpected) nor wrong; under auxclk_rst_n alone every one must come.
  task automatic sweep_fifo(input int kind);
    for (int n = 0; n < SWEEP_PASSES * SWEEP_FIFO_CYCLES; n++) begin
      int i = n % SWEEP_FIFO_CYCLES;
      int taken_before;
      wait_responses();
      repeat (3) @(posedge hclk);
      taken_before = host_beats;
      host_back_to_back = 1'b1;
      reg_read(REG_LANES);
      reg_read(REG_ID);
      reg_read(REG_STATUS);
      reg_read(REG_LANES);
      wait (host_beats != taken_before);
      fork
        begin
          host_wait(tx_queued);
          host_back_to_back = 1'b0;
        end
      join_none
      sweep_fire(kind, host_take_ps + i * HCLK_PS + sweep_offset(i, n / SWEEP_FIFO_CYCLES, HCLK_PS),
                 "hclk cycles after a read beat (ingress word, then its response word)", i);
      sweep_next_access(i);
      sweep_where = "";
    end
  endtask

  // A new record value, every byte changed, with a length of 26 or 27 so that LINK_ADDRESS shows bytes 0 to 27 and
  // ENUM_PATH_RESOURCES bytes 28 to 31
  function automatic void sweep_record(inout topology table_value, input int i);
    for (int b = 1; b < 32; b++) table_value.record[SWEEP_TOPO_RECORD][b] = ~table_value.record[SWEEP_TOPO_RECORD][b] ^ 8'(random32() & 8'h7E);
    table_value.record[SWEEP_TOPO_RECORD][0] = 8'(26 + i % 2);
  endfunction

  // What a record written by a packet of four 64-bit writes may hold after a reset met the packet. Under hclk_rst_n
  // alone the packet is dropped whole while it arrives, or carried out whole once u_cfg has checked it. Under
  // lclk_rst_n (alone or with the others) u_cfg stops the packet: the writes before the one in the handshake have
  // landed, that one may have, and none after it is sent, so the record holds new words up to some beat and old ones
  // after. Under auxclk_rst_n alone u_cfg goes on, and only the word in the handshake may be lost: every beat is new
  // but at most one. Each write lands whole or not at all in every case.
  function automatic void topology_allowed(input int kind, input topology old_value, input topology new_value,
                                           input int record);
    topology states[$];
    for (int j = 0; j <= 4; j++) begin
      topology next = new_value.copy();
      for (int beat = 0; beat < 4; beat++) begin
        bit keep_old = 1'b0;
        if (kind == SWEEP_H) keep_old = j < 4;
        else if (kind == SWEEP_A) keep_old = beat == j;
        else keep_old = beat >= j;
        if (keep_old) for (int b = 0; b < 8; b++) next.record[record][8*beat+b] = old_value.record[record][8*beat+b];
      end
      states.push_back(next);
    end
    topo_states = states;
    topo_state_ids = {};
    foreach (states[i]) topo_state_ids.push_back(topo_writes);
    topology_dedupe();
  endfunction

  task automatic sweep_topology_check(input int i);
    link_address(1'(i));
    enum_path(SWEEP_TOPO_RECORD, 1'(i));
  endtask

  task automatic sweep_topology(input int kind, inout topology table_value);
    for (int n = 0; n < SWEEP_PASSES * SWEEP_TOPO_CYCLES; n++) begin
      int i = n % SWEEP_TOPO_CYCLES;
      topology old_value = table_value.copy();
      int taken_before = host_beats;
      sweep_record(table_value, i);
      write_record(table_value, SWEEP_TOPO_RECORD);
      wait (host_beats == taken_before + 5);
      // Cycle 0 is the auxclk cycle in which the packet's last beat is taken
      sweep_fire(kind, max_time(aux_edge_after(host_take_ps) - AUX_PS + i * AUX_PS + sweep_offset(i, n / SWEEP_TOPO_CYCLES, AUX_PS),
                                host_take_ps + 200), "auxclk cycles after a topology packet (its writes from the first)", i);
      // The record may hold only what topology_allowed gives
      fence();
      topology_settle();
      topology_allowed(kind, old_value, table_value, SWEEP_TOPO_RECORD);
      sweep_topology_check(i);
      // The next packet lands whole and alone
      sweep_record(table_value, i + 1);
      write_record(table_value, SWEEP_TOPO_RECORD);
      fence();
      topology_settle();
      if (topo_states.size() != 1) fail($sformatf("%0d topology states left after a whole record was written", topo_states.size()));
      sweep_topology_check(i + 1);
      sweep_next_access(i);
      sweep_where = "";
    end
  endtask

  // Counter update: a sideband header with a bad CRC4, counted as it ends. SB_COUNT0 must then show the count that
  // the reset leaves (the copy cleared and refilled, or the counters cleared), and the next count must come through.
  task automatic sweep_counter(input int kind);
    for (int n = 0; n < SWEEP_PASSES * SWEEP_COUNT_CYCLES; n++) begin
      int i = n % SWEEP_COUNT_CYCLES;
      logic [7:0] message[$];
      int taken_before;
      read_sb_counts();
      wait_responses();
      sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
      message = message[0:2];
      taken_before = messages_taken;
      aux_enqueue(message, 0);
      wait (messages_taken != taken_before);
      sweep_fire(kind, aux_msg_ps + i * AUX_PS + sweep_offset(i, n / SWEEP_COUNT_CYCLES, AUX_PS),
                 "auxclk cycles after a counted sideband error (counter update)", i);
      read_sb_counts();
      wait_responses();
      sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
      message = message[0:2];
      aux_enqueue(message, 0);
      aux_wait();
      read_sb_counts();
      sweep_next_access(i);
      sweep_where = "";
    end
  endtask

  // One reset kind over the four crossings. Under hclk_rst_n or auxclk_rst_n alone stream 2, which no reset run uses
  // before, runs through the sweep with slots of its own, and must go on untouched.
  task automatic reset_sweep(input int kind);
    int shares[STREAMS] = '{32'h0, 32'h0, 32'h0800, 32'h0};
    topology table_value = random_topology();
    int start_points = sweep_points;
    watchdog_us = now_ns() / 1000.0 + 400.0;
    traffic_on = 1'b0;
    rsp_ready_mode = 1;
    aux_ready_mode = 1;
    host_gap_pct = 0;
    host_back_to_back = 1'b0;
    wait_responses();
    for (int p = 0; p < 8; p++) table_value.record[p][0] = 8'd0;
    table_value.record[SWEEP_TOPO_RECORD][0] = 8'd27;
    // No request is made while the table is loaded, so the model starts from the value loaded rather than from every
    // state that the run may have left (a cut packet leaves many, and each write would double them)
    topology_settle();
    topo_known = 1'b0;
    load_topology(table_value);
    if (kind == SWEEP_H || kind == SWEEP_A) begin
      table_t entries = allocate(free_table(), 2, 1, 12);
      tile_load(2, 257, TILE_RANDOM);
      stream_setup_on(2, 10, 1, 2, 26, 20, 6, 4);
      allocate_streams(entries, shares, STROBE_EVERY8);
    end
    phy_run(STROBE_EVERY8);
    sweep_fifo(kind);
    sweep_topology(kind, table_value);
    sweep_counter(kind);
    if (kind == SWEEP_H || kind == SWEEP_A) wait_words(2, 40);
    $display("reset sweep, %s: %0d points", sweep_name(kind), sweep_points - start_points);
  endtask

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9E37_79B9) ^ random32();
    if (random_state == 0) random_state = 1;
    for (int k = 0; k < SDP_COUNT; k++) begin
      sdp_old_until[k] = 0;
      sdp_new_from[k] = 0;
      sdp_sent[k] = 0;
      sdp_header[k] = '0;
      sdp_data[k] = '0;
      sdp_header_old[k] = '0;
      sdp_data_old[k] = '0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_epoch[s] = 0;
      bpc_epoch[s] = 0;
      vmarks_seen[s] = 0;
      foreach (vmark_cycle[s][i]) vmark_cycle[s][i] = 0;
      bpc_close_sent[s] = -1;
      sdp_use_new[s] = 1'b0;
      sdp_use_old[s] = 1'b0;
      rate_acc[s] = 0;
      rate_h[s] = 0;
      rate_v[s] = 0;
      rate_bits[s] = 0;
      for (int i = 0; i < 256; i++) begin
        tile_model[s][i] = '0;
        tile_next[s][i] = '0;
      end
    end
    link_reset();
    #(1ps);
    $display("run %s, seed %0d, lclk period %0d ps", test_name, seed, lclk_period_ps);
    if (!(test_name inside {"workload", "reset_lclk", "reset_hclk", "reset_aux", "reset_min", "gates", "swap",
                            "malformed", "sideband", "bpc", "strobe_gaps", "sdp"})) begin
      fail({"unknown run ", test_name});
      finish_run();
    end
  end

  // One process a run, so that each compiles on its own
  initial begin
    #(2ps);
    if (test_name == "workload") begin
      test_workload();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "reset_lclk") begin
      // +sweep_only leaves out the run's own phases, to look at the sweep alone
      if ($test$plusargs("sweep_only")) bringup(1'b1);
      else test_reset_lclk();
      reset_sweep(SWEEP_L);
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "reset_hclk") begin
      // +sweep_only leaves out the run's own phases, to look at the sweep alone
      if ($test$plusargs("sweep_only")) bringup(1'b1);
      else test_reset_hclk();
      reset_sweep(SWEEP_H);
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "reset_aux") begin
      // +sweep_only leaves out the run's own phases, to look at the sweep alone
      if ($test$plusargs("sweep_only")) bringup(1'b1);
      else test_reset_aux();
      reset_sweep(SWEEP_A);
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "reset_min") begin
      // +sweep_only leaves out the run's own phases, to look at the sweep alone
      if ($test$plusargs("sweep_only")) bringup(1'b1);
      else test_reset_min();
      reset_sweep(SWEEP_ALL);
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "gates") begin
      test_gates();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "swap") begin
      test_swap();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "malformed") begin
      test_malformed();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "sideband") begin
      test_sideband();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "bpc") begin
      test_bpc();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "strobe_gaps") begin
      test_strobe_gaps();
      run_end();
    end
  end

  initial begin
    #(2ps);
    if (test_name == "sdp") begin
      test_sdp();
      run_end();
    end
  end

  // Watchdog
  bit verbose = 1'b0;
  int trace_stream = -1;

  initial begin
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_stream=%d", trace_stream));
    forever begin
      #(1us);
      if (verbose) begin
        $display("%t: lclk %0d, packets %0d of %0d, responses %0d, mtp %0d, trig %0d", $realtime, l_cycle, tx_done,
                 tx_queued, responses_seen, mtp_count, trig_state);
        $fflush;
      end
      if (now_ns() > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still going at %0.1f us", test_name, watchdog_us));
        finish_run();
      end
      if (fail_count > 40) finish_run();
    end
  end

endmodule
