// Slot multiplexer of the link domain.
// We decide each beat of an open block one cycle ahead of the PHY row and hold the decision in one-hot select
// registers, so the PHY row sees only an AND-OR of those selects with the words that wait beside them.
// Each stream keeps up to three queue words in registers, read ahead of its slots, and sends at most its whole credit
// of them in an MTP. A vertical marker hands the stream's next slots to the SDP inserter until its due SDPs have left.

module mstg_slot_mux #(
  parameter int STREAMS = 4
) (
  input  logic                       clk,
  input  logic                       rst_l,

  // PHY row
  input  logic                       blk_start,
  output logic [63:0]                beat_data,
  output logic                       beat_valid,
  output logic                       beat_first,
  output logic [3:0]                 lanes,

  // Queue read ports
  input  logic [STREAMS-1:0][7:0]    q_wptr,
  input  logic [STREAMS-1:0][63:0]   q_rdata,
  input  logic [STREAMS-1:0][1:0]    q_tag,
  output logic [STREAMS-1:0][6:0]    q_raddr,
  output logic [STREAMS-1:0]         q_ren,
  output logic [STREAMS-1:0][7:0]    q_rptr,
  output logic [STREAMS-1:0]         q_issue,

  // Register bus and table writes
  input  logic                       reg_wr,
  input  logic [11:0]                reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                reg_rdata,
  input  logic                       table_we,
  input  logic [191:0]               table_data,

  // SDP inserter
  output logic                       sdp_gate_req,
  output logic [STREAMS-1:0]         sdp_vmark,
  output logic                       sdp_done,
  output logic [2:0]                 sdp_beat_index,
  input  logic                       sdp_ready,
  input  logic [2:0]                 sdp_stream,
  input  logic [63:0]                sdp_beat,
  input  logic [STREAMS-1:0]         sdp_busy,
  input  logic [STREAMS-1:0]         sdp_more,
  input  logic [STREAMS-1:0]         sdp_armed
);

  localparam logic [63:0] STUFFING = 64'hF7F7_F7F7_F7F7_F7F7;
  localparam logic [1:0]  TAG_VERTICAL = 2'd2;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ALLOC = 12'h002;
  localparam logic [11:0] ADDR_LANES = 12'h003;
  localparam logic [11:0] ADDR_ERRORS = 12'h004;
  localparam logic [11:0] ADDR_REFUSED = 12'h007;
  localparam logic [11:0] ADDR_SHARE = 12'h010;

  // Block framing
  // A strobe opens a block unless one is open and has beats left to decide, so strobes inside a block are dropped.
  logic       block_open;
  logic [2:0] beat_index;
  logic       block_accept;

  assign block_accept = blk_start & (~block_open | (beat_index == 3'd7));

  always_ff @(posedge clk) begin
    if (rst_l) begin
      block_open <= 1'b0;
      beat_index <= 3'd0;
    end else if (block_accept) begin
      block_open <= 1'b1;
      beat_index <= 3'd0;
    end else if (block_open) begin
      block_open <= beat_index != 3'd7;
      beat_index <= beat_index + 3'd1;
    end
  end

  // Swap control
  logic                    swap_pending;
  logic                    active_table;
  logic                    active_next;
  logic                    slot_header;
  logic                    build_header;
  logic                    swap;
  logic                    trigger;
  logic                    refuse_trigger;
  logic                    refuse_table;
  logic                    table_take;

  assign build_header = block_open & slot_header;
  assign swap = build_header & swap_pending;
  assign active_next = active_table ^ swap;
  assign trigger = reg_wr & (reg_addr == ADDR_ALLOC) & reg_wdata[0];

  // A trigger or a table write at the edge of the swap is taken after it.
  assign refuse_trigger = trigger & swap_pending & ~swap;
  assign refuse_table = table_we & swap_pending & ~swap;
  assign table_take = table_we & ~refuse_table;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      swap_pending <= 1'b0;
      active_table <= 1'b0;
    end else begin
      swap_pending <= swap ? trigger : (swap_pending | trigger);
      active_table <= active_next;
    end
  end

  // Payload tables
  logic [63:0][2:0] table_zero;
  logic [63:0][2:0] table_one;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      table_zero <= {64{3'd7}};
      table_one <= {64{3'd7}};
    end else if (table_take) begin
      if (active_next) begin
        table_zero <= table_data;
      end else begin
        table_one <= table_data;
      end
    end
  end

  // Slot position and next slot's owner
  // The owner is looked up one slot ahead from the table that will be active, so the decision starts from flops.
  logic [5:0]         slot;
  logic [5:0]         slot_next;
  logic [2:0]         entry_next;
  logic [STREAMS-1:0] slot_owner;

  assign slot_next = block_open ? slot + 6'd1 : slot;
  assign entry_next = active_next ? table_one[slot_next] : table_zero[slot_next];

  always_ff @(posedge clk) begin
    if (rst_l) begin
      slot <= 6'd0;
      slot_header <= 1'b1;
      slot_owner <= '0;
    end else begin
      slot <= slot_next;
      slot_header <= slot_next == 6'd0;
      for (int s = 0; s < STREAMS; s++) begin
        slot_owner[s] <= entry_next == 3'(s);
      end
    end
  end

  // MTP header fields
  logic [15:0] mtp_count;
  logic        act_flag;
  logic        sel_header;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      mtp_count <= 16'd0;
      act_flag <= 1'b0;
    end else begin
      if (sel_header) begin
        mtp_count <= mtp_count + 16'd1;
      end
      if (build_header) begin
        act_flag <= swap;
      end
    end
  end

  // Share registers and credit
  logic [STREAMS-1:0][13:0] share;
  logic [STREAMS-1:0][7:0]  credit_fraction;
  logic [STREAMS-1:0][6:0]  credit;
  logic [STREAMS-1:0][14:0] credit_sum;
  logic [STREAMS-1:0]       claim;

  for (genvar s = 0; s < STREAMS; s++) begin : g_credit
    assign credit_sum[s] = {1'b0, share[s]} + {7'd0, credit_fraction[s]};

    always_ff @(posedge clk) begin
      if (rst_l) begin
        share[s] <= 14'd0;
        credit_fraction[s] <= 8'd0;
        credit[s] <= 7'd0;
      end else begin
        if (reg_wr && reg_addr == ADDR_SHARE + 12'(s)) begin
          share[s] <= reg_wdata[13:0];
        end
        if (build_header) begin
          credit_fraction[s] <= credit_sum[s][7:0];
          credit[s] <= credit_sum[s][14:8];
        end else if (claim[s]) begin
          credit[s] <= credit[s] - 7'd1;
        end
      end
    end
  end

  // Select registers
  logic [STREAMS-1:0] sel_stream;
  logic               sel_sdp;
  logic               sel_stuffing;
  logic [STREAMS-1:0] sdp_hold;

  // SDP beat beside the select
  // The inserter's image is read by our own beat index, and the beat is registered here one slot ahead.
  logic [63:0]        sdp_word;
  logic               sdp_valid;
  logic               sdp_last;
  logic [STREAMS-1:0] sdp_owner;
  logic               sdp_fresh;
  logic               sdp_load;
  logic               sdp_available;

  assign sdp_fresh = ~sdp_valid & sdp_ready & ~sdp_done;
  assign sdp_load = sdp_fresh | (sel_sdp & ~sdp_last);
  assign sdp_available = sdp_valid & ~(sel_sdp & sdp_last);

  always_ff @(posedge clk) begin
    if (rst_l) begin
      sdp_valid <= 1'b0;
      sdp_last <= 1'b0;
      sdp_beat_index <= 3'd0;
      sdp_done <= 1'b0;
    end else begin
      sdp_done <= sel_sdp & sdp_last;
      if (sdp_load) begin
        sdp_valid <= 1'b1;
        sdp_last <= sdp_beat_index == 3'd5;
        sdp_beat_index <= (sdp_beat_index == 3'd5) ? 3'd0 : sdp_beat_index + 3'd1;
      end else if (sel_sdp) begin
        sdp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sdp_load) begin
      sdp_word <= sdp_beat;
    end
    if (sdp_fresh) begin
      for (int s = 0; s < STREAMS; s++) begin
        sdp_owner[s] <= sdp_stream == 3'(s);
      end
    end
  end

  // Queue prefetch
  // Up to three words wait in a small shift queue for each stream, with the head in entry 0 beside the select.
  // A read takes three edges from its issue to entry 0, so three entries keep a stream at one word a cycle
  // through a run of its own slots. A read is issued only if its word still has an entry when it lands, counting
  // the pops already decided.
  logic [STREAMS-1:0][2:0][63:0] ahead_word;
  logic [STREAMS-1:0][2:0][1:0]  ahead_tag;
  logic [STREAMS-1:0][1:0]       ahead_count;
  logic [STREAMS-1:0][1:0]       landing_tag;
  logic [STREAMS-1:0]            landing;
  logic [STREAMS-1:0][63:0]      head_word;
  logic [STREAMS-1:0][1:0]       head_tag_next;
  logic [STREAMS-1:0]            word_available;
  logic [STREAMS-1:0]            issue;
  logic [STREAMS-1:0][2:0]       in_hand;
  logic [STREAMS-1:0][2:0]       in_hand_limit;
  logic [STREAMS-1:0][1:0]       kept;

  for (genvar s = 0; s < STREAMS; s++) begin : g_prefetch
    // Entries left after this edge's pop, before the landing word joins them
    assign kept[s] = ahead_count[s] - 2'(sel_stream[s]);
    assign head_word[s] = ahead_word[s][0];
    assign word_available[s] = (kept[s] != 2'd0) | landing[s];
    assign head_tag_next[s] = sel_stream[s] ? ((ahead_count[s] >= 2'd2) ? ahead_tag[s][1] : landing_tag[s])
                                            : ((ahead_count[s] != 2'd0) ? ahead_tag[s][0] : landing_tag[s]);

    assign in_hand[s] = 3'(ahead_count[s]) + 3'(q_ren[s]) + 3'(landing[s]);
    assign in_hand_limit[s] = 3'd2 + 3'(sel_stream[s]) + 3'(claim[s]);
    assign issue[s] = (q_wptr[s] != q_rptr[s]) & (in_hand[s] <= in_hand_limit[s]);
    assign q_issue[s] = issue[s];

    always_ff @(posedge clk) begin
      if (rst_l) begin
        q_ren[s] <= 1'b0;
        q_rptr[s] <= 8'd0;
        landing[s] <= 1'b0;
        ahead_count[s] <= 2'd0;
      end else begin
        q_ren[s] <= issue[s];
        if (issue[s]) begin
          q_rptr[s] <= q_rptr[s] + 8'd1;
        end
        landing[s] <= q_ren[s];
        ahead_count[s] <= kept[s] + 2'(landing[s]);
      end
    end

    // The tag comes from the stream's flops for the address we drive, so it is held at the edge of the read.
    always_ff @(posedge clk) begin
      if (issue[s]) begin
        q_raddr[s] <= q_rptr[s][6:0];
      end
      if (q_ren[s]) begin
        landing_tag[s] <= q_tag[s];
      end
    end

    // Each entry takes the one above it on a pop, and the landing word fills the first free entry.
    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic shift_in;
      logic land_here;

      if (e < 2) begin : g_above
        assign shift_in = sel_stream[s] & (ahead_count[s] > 2'(e + 1));
      end else begin : g_top
        assign shift_in = 1'b0;
      end
      assign land_here = landing[s] & (kept[s] == 2'(e));

      always_ff @(posedge clk) begin
        if (land_here) begin
          ahead_word[s][e] <= q_rdata[s];
          ahead_tag[s][e] <= landing_tag[s];
        end else if (shift_in) begin
          ahead_word[s][e] <= ahead_word[s][(e < 2) ? e + 1 : e];
          ahead_tag[s][e] <= ahead_tag[s][(e < 2) ? e + 1 : e];
        end
      end
    end
  end

  // Slot decision
  logic               build_slot;
  logic               take_sdp;
  logic               take_stuffing;

  assign build_slot = block_open & ~slot_header;
  assign take_sdp = build_slot & sdp_available & |(slot_owner & sdp_owner);

  for (genvar s = 0; s < STREAMS; s++) begin : g_claim
    assign claim[s] = build_slot & slot_owner[s] & ~(sdp_owner[s] & sdp_available) & ~sdp_hold[s]
                      & (credit[s] != 7'd0) & word_available[s];
  end

  assign take_stuffing = build_slot & |slot_owner & ~take_sdp & ~|claim;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      sel_stream <= '0;
      sel_sdp <= 1'b0;
      sel_header <= 1'b0;
      sel_stuffing <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      sel_stream <= claim;
      sel_sdp <= take_sdp;
      sel_header <= build_header;
      sel_stuffing <= take_stuffing;
      beat_valid <= block_open;
      beat_first <= block_open & (beat_index == 3'd0);
    end
  end

  // SDP hold per stream
  // A vertical marker holds the stream's queue words back when the inserter has SDPs armed for it. The hold stays
  // at least until the inserter has answered the marker, and then as long as it reports SDPs due. We release it
  // ourselves as the last beat of the stream's last due SDP is taken, because the inserter's due flags fall two
  // edges later and the stream's next slots would carry stuffing meanwhile.
  logic [STREAMS-1:0] vmark_next;
  logic [STREAMS-1:0] sdp_hold_next;
  logic [STREAMS-1:0] sdp_release;
  logic               sdp_taking_last;

  // The beat that a slot takes is the one being loaded when the current one leaves, else the one that waits.
  assign sdp_taking_last = (sel_sdp & ~sdp_last) ? (sdp_beat_index == 3'd5) : sdp_last;

  for (genvar s = 0; s < STREAMS; s++) begin : g_hold
    assign vmark_next[s] = claim[s] & (head_tag_next[s] == TAG_VERTICAL) & sdp_armed[s];
    assign sdp_release[s] = take_sdp & sdp_taking_last & sdp_owner[s] & ~sdp_more[s];
    assign sdp_hold_next[s] = vmark_next[s] | (sdp_hold[s] & (sdp_vmark[s] | sdp_busy[s]) & ~sdp_release[s]);
  end

  always_ff @(posedge clk) begin
    if (rst_l) begin
      sdp_vmark <= '0;
      sdp_hold <= '0;
      sdp_gate_req <= 1'b0;
    end else begin
      sdp_vmark <= vmark_next;
      sdp_hold <= sdp_hold_next;
      // The SDP gate stays open while the inserter reports SDPs due, so that it sees the last beat's done after
      // we have released the hold.
      sdp_gate_req <= |sdp_hold_next | |sdp_busy;
    end
  end

  // Beat select into the PHY row
  logic [63:0] header_word;

  assign header_word = {16'h4D54, mtp_count, act_flag, 6'd0, active_table, 24'd0};

  always_comb begin
    beat_data = ({64{sel_header}} & header_word) | ({64{sel_stuffing}} & STUFFING) | ({64{sel_sdp}} & sdp_word);
    for (int s = 0; s < STREAMS; s++) begin
      beat_data = beat_data | ({64{sel_stream[s]}} & head_word[s]);
    end
  end

  // Lanes, refusals and their count
  logic        refused;
  logic [15:0] refused_count;
  logic [1:0]  refusals;

  assign refusals = 2'(refuse_trigger) + 2'(refuse_table);

  always_ff @(posedge clk) begin
    if (rst_l) begin
      lanes <= 4'd0;
      refused <= 1'b0;
      refused_count <= 16'd0;
    end else begin
      if (reg_wr && reg_addr == ADDR_LANES) begin
        lanes <= reg_wdata[3:0];
      end
      if (refusals != 2'd0) begin
        refused <= 1'b1;
      end else if (reg_wr && reg_addr == ADDR_ERRORS && reg_wdata[2]) begin
        refused <= 1'b0;
      end
      if ({1'b0, refused_count} + 17'(refusals) > 17'hFFFF) begin
        refused_count <= 16'hFFFF;
      end else begin
        refused_count <= refused_count + 16'(refusals);
      end
    end
  end

  // Register read data
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_STATUS: reg_rdata = {20'd0, 4'(STREAMS), 6'd0, active_table, swap_pending};
      ADDR_LANES: reg_rdata = {28'd0, lanes};
      ADDR_ERRORS: reg_rdata = {29'd0, refused, 2'd0};
      ADDR_REFUSED: reg_rdata = {16'd0, refused_count};
      default: reg_rdata = 32'd0;
    endcase
    for (int s = 0; s < STREAMS; s++) begin
      if (reg_addr == ADDR_SHARE + 12'(s)) begin
        reg_rdata = {18'd0, share[s]};
      end
    end
  end

endmodule
