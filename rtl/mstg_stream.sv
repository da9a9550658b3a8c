// One test-pattern stream generator, from its rate accumulator to its queue SRAM.
// Each pixel enable of the M/N accumulator advances the video timing by one position, and that position becomes a
// token (pixel, line flush, horizontal or vertical marker) that travels through the tile SRAM read and the pixel
// formatter into the queue. The stream moves only in cycles in which run is high. Other edges of its gated clock
// (register writes and the edge after each, tile loads) only complete the SRAM read and the queue write that are
// already under way and move the rate terms to M and N as written.
// Run is held in copies on the ungated clock, each driving one group of loads, and every copy equals gate
// control's own run register.

module mstg_stream #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rclk,
  input  logic        rst_l,
  input  logic        scan_en,
  input  logic        run_next,

  input  logic        wr_take,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  input  logic        tile_we,
  input  logic [7:0]  tile_addr,
  input  logic [63:0] tile_wdata,
  input  logic        tile_sel,

  input  logic [6:0]  q_raddr,
  input  logic        q_ren,
  output logic [7:0]  q_wptr,
  output logic        q_we,
  output logic [63:0] q_rdata,
  output logic [1:0]  q_tag
);

  localparam logic [3:0] GROUP = 4'(INDEX + 1);

  localparam logic [7:0] CTRL_OFFSET = 8'h00;
  localparam logic [7:0] M_OFFSET = 8'h01;
  localparam logic [7:0] N_OFFSET = 8'h02;
  localparam logic [7:0] HTOTAL_OFFSET = 8'h03;
  localparam logic [7:0] HACTIVE_OFFSET = 8'h04;
  localparam logic [7:0] VTOTAL_OFFSET = 8'h05;
  localparam logic [7:0] VACTIVE_OFFSET = 8'h06;

  // Token kinds, with the marker kinds equal to their queue tags
  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_HMARK = 2'd1;
  localparam logic [1:0] KIND_VMARK = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam logic [31:0] HMARK_WORD = 32'hB5B5_B5B5;
  localparam logic [31:0] VMARK_WORD = 32'hB6B6_B6B6;

  // Run copies
  // Each copy drives at most 32 flops of one pipeline stage. A wide register takes the copies that follow the
  // first copy of its group, one for each slice.
  localparam int RUN_RATE = 0;
  localparam int RUN_TIMING = 1;
  localparam int RUN_POSITION = 2;
  localparam int RUN_INFO = 3;
  localparam int RUN_HOLD = 4;
  localparam int RUN_PIXEL = 6;
  localparam int RUN_ALIGNED = 9;
  localparam int RUN_WORD = 13;
  localparam int RUN_QUEUE = 15;
  localparam int RUN_COPIES = 18;

  // The copies share their input, and synthesis keeps each of them as a flop of its own.
  logic [RUN_COPIES-1:0] run_copy;

  always_ff @(posedge rclk) begin
    if (rst_l) begin
      run_copy <= '0;
    end else begin
      run_copy <= {RUN_COPIES{run_next}};
    end
  end

  // Stream registers
  logic        ctrl_on;
  logic [4:0]  ctrl_bpc;
  logic [23:0] rate_m;
  logic [23:0] rate_n;
  logic [11:0] htotal;
  logic [11:0] hactive;
  logic [11:0] vtotal;
  logic [11:0] vactive;
  logic [11:0] h_last;
  logic [11:0] v_last;
  logic        stop;

  assign stop = wr_take && reg_addr[7:0] == CTRL_OFFSET && !reg_wdata[0];

  always_ff @(posedge clk) begin
    if (rst_l) begin
      ctrl_on <= 1'b0;
      ctrl_bpc <= 5'd8;
      rate_m <= '0;
      rate_n <= '0;
      htotal <= '0;
      hactive <= '0;
      vtotal <= '0;
      vactive <= '0;
      h_last <= '1;
      v_last <= '1;
    end else if (wr_take) begin
      case (reg_addr[7:0])
        CTRL_OFFSET: begin
          ctrl_on <= reg_wdata[0];
          ctrl_bpc <= reg_wdata[12:8];
        end
        M_OFFSET: rate_m <= reg_wdata[23:0];
        N_OFFSET: rate_n <= reg_wdata[23:0];
        HTOTAL_OFFSET: begin
          htotal <= reg_wdata[11:0];
          h_last <= reg_wdata[11:0] - 12'd1;
        end
        HACTIVE_OFFSET: hactive <= reg_wdata[11:0];
        VTOTAL_OFFSET: begin
          vtotal <= reg_wdata[11:0];
          v_last <= reg_wdata[11:0] - 12'd1;
        end
        VACTIVE_OFFSET: vactive <= reg_wdata[11:0];
        default: ;
      endcase
    end
  end

  // Rate terms
  // The value and the offset of a rate write are registered on the ungated clock at the edge before the stream
  // takes the write, from the bus that holds the write from its strobe on. At the edge that takes it, rate_step and
  // both look-ahead terms are summed from M and N as the write leaves them, and at the next edge m_now and step_now
  // follow. Gate control passes that next edge after every write, even to a stopped stream.
  logic        written_m;
  logic        written_n;
  logic [23:0] written_value;
  logic [23:0] m_after;
  logic [23:0] n_after;
  logic [25:0] rate_step;
  logic [23:0] m_now;
  logic [25:0] step_now;
  logic [25:0] ahead_m;
  logic [25:0] ahead_step;

  always_ff @(posedge rclk) begin
    written_m <= reg_addr[7:0] == M_OFFSET;
    written_n <= reg_addr[7:0] == N_OFFSET;
    written_value <= reg_wdata[23:0];
  end

  assign m_after = (wr_take && written_m) ? written_value : rate_m;
  assign n_after = (wr_take && written_n) ? written_value : rate_n;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      rate_step <= '0;
      m_now <= '0;
      step_now <= '0;
      ahead_m <= '0;
      ahead_step <= '0;
    end else begin
      rate_step <= 26'(m_after) - 26'(n_after);
      m_now <= rate_m;
      step_now <= rate_step;
      ahead_m <= 26'(rate_m) + 26'(m_after) - 26'(n_after);
      ahead_step <= rate_step + 26'(m_after) - 26'(n_after);
    end
  end

  // Register read data
  always_comb begin
    reg_rdata = '0;
    if (reg_addr[11:8] == GROUP) begin
      case (reg_addr[7:0])
        CTRL_OFFSET: reg_rdata = {19'd0, ctrl_bpc, 7'd0, ctrl_on};
        M_OFFSET: reg_rdata = {8'd0, rate_m};
        N_OFFSET: reg_rdata = {8'd0, rate_n};
        HTOTAL_OFFSET: reg_rdata = {20'd0, htotal};
        HACTIVE_OFFSET: reg_rdata = {20'd0, hactive};
        VTOTAL_OFFSET: reg_rdata = {20'd0, vtotal};
        VACTIVE_OFFSET: reg_rdata = {20'd0, vactive};
        default: reg_rdata = '0;
      endcase
    end
  end

  // Rate accumulator
  // In a running cycle acc takes acc + step_now with a pixel, or acc + m_now without one. pixel_due holds the
  // decision (acc + M - N >= 0) for the present acc and the present terms, and each next decision is summed from
  // acc in parallel with the update (ahead_m and ahead_step add the next step), so the compare stays out of the
  // accumulator loop. A stream that does not run keeps acc and judges it against the next step at every edge.
  logic [23:0] acc;
  logic        pixel_due;
  logic [23:0] acc_plus_m;
  logic [23:0] acc_plus_step;
  logic [25:0] held_sum;
  logic [25:0] after_m_sum;
  logic [25:0] after_pixel_sum;

  assign acc_plus_m = acc + m_now;
  assign acc_plus_step = acc + step_now[23:0];
  assign held_sum = 26'(acc) + rate_step;
  assign after_m_sum = 26'(acc) + ahead_m;
  assign after_pixel_sum = 26'(acc) + ahead_step;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      acc <= '0;
      pixel_due <= 1'b1;
    end else if (stop) begin
      acc <= '0;
      pixel_due <= !rate_step[25];
    end else if (run_copy[RUN_RATE]) begin
      acc <= pixel_due ? acc_plus_step : acc_plus_m;
      pixel_due <= pixel_due ? !after_pixel_sum[25] : !after_m_sum[25];
    end else begin
      pixel_due <= !held_sum[25];
    end
  end

  // Video timing
  logic [11:0] h;
  logic [11:0] v;
  logic        advance;
  logic        position_take;
  logic        h_wrap;
  logic        v_wrap;

  assign advance = run_copy[RUN_TIMING] && pixel_due;
  assign position_take = run_copy[RUN_POSITION] && pixel_due;
  assign h_wrap = h >= h_last;
  assign v_wrap = v >= v_last;

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      h <= '0;
      v <= '0;
    end else if (advance) begin
      h <= h_wrap ? 12'd0 : h + 12'd1;
      if (h_wrap) begin
        v <= v_wrap ? 12'd0 : v + 12'd1;
      end
    end
  end

  // Position stage
  logic [12:0] h_past_active;
  logic        line_active;
  logic        line_last;
  logic [3:0]  bpc_step;
  logic [3:0]  line_step;
  logic [3:0]  position_step;
  logic        position_valid;
  logic        position_pixel;
  logic        position_flush;
  logic        position_hmark;
  logic        position_vmark;
  logic [11:0] position_v;
  logic [3:0]  position_column;
  logic [3:0]  position_bpc_step;

  assign h_past_active = 13'(h) - 13'(hactive);
  assign line_active = v < vactive;
  assign line_last = 13'(v) + 13'd1 == 13'(vactive);

  // Out-of-range bpc values are used as 6 and 16
  always_comb begin
    if (ctrl_bpc < 5'd6) begin
      bpc_step = 4'd0;
    end else if (ctrl_bpc > 5'd16) begin
      bpc_step = 4'd10;
    end else begin
      bpc_step = 4'(ctrl_bpc - 5'd6);
    end
  end

  // The line's bpc is taken at its first position, so a change waits for the next line
  assign position_step = (h == 12'd0) ? bpc_step : line_step;

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      position_valid <= 1'b0;
    end else if (run_copy[RUN_RATE]) begin
      position_valid <= pixel_due;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      position_pixel <= line_active && h_past_active[12];
      position_flush <= line_active && h_past_active == 13'd0;
      position_hmark <= line_active && h_past_active == 13'd1;
      position_vmark <= line_last && h_past_active == 13'd2;
      position_column <= h[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (position_take) begin
      position_v <= v;
      position_bpc_step <= position_step;
      line_step <= position_step;
    end
  end

  // Token issue and tile SRAM inputs
  // The issue stage empties at every edge: its token moves on with the SRAM read that the same edge performs.
  logic        issue_take;
  logic        info_take;
  logic        token_valid;
  logic [1:0]  token_kind;
  logic [15:0] token_info;
  logic [15:0] frame;
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [15:0] issue_info;
  logic        tile_ce;
  logic        tile_wr;
  logic [7:0]  tile_addr_q;
  logic [63:0] tile_wdata_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tile_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_take = run_copy[RUN_POSITION] && position_valid;
  assign info_take = run_copy[RUN_INFO] && position_valid;
  assign token_valid = position_pixel || position_flush || position_hmark || position_vmark;

  always_comb begin
    token_kind = KIND_PIXEL;
    token_info = {12'd0, position_bpc_step};
    if (position_flush) begin
      token_kind = KIND_FLUSH;
    end else if (position_hmark) begin
      token_kind = KIND_HMARK;
      token_info = {4'd0, position_v};
    end else if (position_vmark) begin
      token_kind = KIND_VMARK;
      token_info = frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_take && token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      issue_kind <= token_kind;
    end
    if (info_take) begin
      issue_info <= token_info;
    end
  end

  // Frame count, advanced once its vertical marker has been issued
  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      frame <= '0;
    end else if (issue_valid && issue_kind == KIND_VMARK) begin
      frame <= frame + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l) begin
      tile_ce <= 1'b0;
      tile_wr <= 1'b0;
    end else begin
      tile_ce <= (tile_we && tile_sel) || (issue_take && position_pixel);
      tile_wr <= tile_we && tile_sel;
    end
  end

  always_ff @(posedge clk) begin
    tile_addr_q <= (tile_we && tile_sel) ? tile_addr : {position_v[3:0], position_column};
    tile_wdata_q <= tile_wdata;
  end

  mstg_tile_ram u_tile_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tile_ce),
    .we      (tile_wr),
    .addr    (tile_addr_q),
    .wdata   (tile_wdata_q),
    .rdata   (tile_rdata)
  );

  // SRAM output stage and hold register
  // The SRAM reads at every edge its inputs ask for, run or not. An edge that comes while the stream is stopped
  // (a register write or a load) therefore saves an unconsumed SRAM output here first, so that no pixel is lost or
  // repeated, and the first token after the stream resumes is taken from this register.
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [15:0] read_info;
  logic        hold_valid;
  logic [1:0]  hold_kind;
  logic [15:0] hold_info;
  logic [47:0] hold_rgb;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [15:0] head_info;
  logic [47:0] head_rgb;

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid || (read_valid && hold_valid);
      hold_valid <= !run_copy[RUN_HOLD] && (hold_valid || read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_kind <= issue_kind;
      read_info <= issue_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!run_copy[RUN_INFO] && !hold_valid) begin
      hold_info <= read_info;
    end
    if (!run_copy[RUN_HOLD] && !hold_valid) begin
      hold_kind <= read_kind;
      hold_rgb[23:0] <= tile_rdata[23:0];
    end
    if (!run_copy[RUN_HOLD + 1] && !hold_valid) begin
      hold_rgb[47:24] <= tile_rdata[47:24];
    end
  end

  assign head_valid = hold_valid || read_valid;
  assign head_kind = hold_valid ? hold_kind : read_kind;
  assign head_info = hold_valid ? hold_info : read_info;
  assign head_rgb = hold_valid ? hold_rgb : tile_rdata[47:0];

  // Formatter stage 1: pixel register
  logic        pixel_valid;
  logic [1:0]  pixel_kind;
  logic [15:0] pixel_info;
  logic [47:0] pixel_rgb;

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      pixel_valid <= 1'b0;
    end else if (run_copy[RUN_PIXEL]) begin
      pixel_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run_copy[RUN_PIXEL] && head_valid) begin
      pixel_kind <= head_kind;
      pixel_info <= head_info;
    end
    if (run_copy[RUN_PIXEL + 1] && head_valid) begin
      pixel_rgb[23:0] <= head_rgb[23:0];
    end
    if (run_copy[RUN_PIXEL + 2] && head_valid) begin
      pixel_rgb[47:24] <= head_rgb[47:24];
    end
  end

  // Formatter stage 2: truncation, packing and funnel shift by whole bytes
  // The pixel at b bits per component is {R[15:16-b], G[15:16-b], B[15:16-b]}, with b = 6 + step.
  logic [3:0]   pixel_step;
  logic [5:0]   pixel_length;
  logic [15:0]  blue_top;
  logic [15:0]  green_top;
  logic [15:0]  red_top;
  logic [47:0]  pixel_packed;
  logic [5:0]   fill;
  logic [6:0]   fill_sum;
  logic [103:0] aligned_next;
  logic         aligned_valid;
  logic [1:0]   aligned_kind;
  logic [15:0]  aligned_info;
  logic [103:0] aligned_bits;
  logic [2:0]   aligned_fine;
  logic         aligned_carry;
  logic         aligned_partial;

  assign pixel_step = pixel_info[3:0];
  assign pixel_length = 6'd18 + 6'(pixel_step) * 6'd3;

  assign blue_top = 16'((26'(pixel_rgb[15:0]) << pixel_step) >> 10);
  assign green_top = 16'((26'(pixel_rgb[31:16]) << pixel_step) >> 10);
  assign red_top = 16'((26'(pixel_rgb[47:32]) << pixel_step) >> 10);
  assign pixel_packed = 48'(blue_top) | ((48'(green_top) << 6) << pixel_step) | ((48'(red_top) << 12) << (5'(pixel_step) << 1));

  assign fill_sum = 7'(fill) + 7'(pixel_length);
  assign aligned_next = 104'(pixel_packed) << {fill[5:3], 3'd0};

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      fill <= '0;
    end else if (run_copy[RUN_PIXEL] && pixel_valid) begin
      if (pixel_kind == KIND_PIXEL) begin
        fill <= fill_sum[5:0];
      end else if (pixel_kind == KIND_FLUSH) begin
        fill <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      aligned_valid <= 1'b0;
    end else if (run_copy[RUN_ALIGNED]) begin
      aligned_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run_copy[RUN_ALIGNED] && pixel_valid) begin
      aligned_kind <= pixel_kind;
      aligned_info <= pixel_info;
      aligned_fine <= fill[2:0];
      aligned_carry <= fill_sum[6];
      aligned_partial <= fill != 6'd0;
      aligned_bits[7:0] <= aligned_next[7:0];
    end
    if (run_copy[RUN_ALIGNED + 1] && pixel_valid) begin
      aligned_bits[39:8] <= aligned_next[39:8];
    end
    if (run_copy[RUN_ALIGNED + 2] && pixel_valid) begin
      aligned_bits[71:40] <= aligned_next[71:40];
    end
    if (run_copy[RUN_ALIGNED + 3] && pixel_valid) begin
      aligned_bits[103:72] <= aligned_next[103:72];
    end
  end

  // Formatter stage 3: funnel shift by bits and word assembly
  logic [110:0] word_shifted;
  logic [63:0]  word_merged;
  logic [63:0]  word_open;
  logic [63:0]  word_open_next;
  logic         word_emit;
  logic [63:0]  word_value;
  logic [1:0]   word_tag;

  assign word_shifted = 111'(aligned_bits) << aligned_fine;
  assign word_merged = word_open | word_shifted[63:0];

  always_comb begin
    word_emit = 1'b1;
    word_value = word_merged;
    word_tag = 2'd0;
    case (aligned_kind)
      KIND_PIXEL: word_emit = aligned_carry;
      KIND_FLUSH: begin
        word_emit = aligned_partial;
        word_value = word_open;
      end
      KIND_HMARK: begin
        word_value = {HMARK_WORD, 20'd0, aligned_info[11:0]};
        word_tag = KIND_HMARK;
      end
      default: begin
        word_value = {VMARK_WORD, 16'd0, aligned_info};
        word_tag = KIND_VMARK;
      end
    endcase
  end

  always_comb begin
    word_open_next = word_open;
    if (aligned_kind == KIND_PIXEL) begin
      word_open_next = aligned_carry ? 64'(word_shifted[110:64]) : word_merged;
    end else if (aligned_kind == KIND_FLUSH) begin
      word_open_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l || stop) begin
      word_open <= '0;
    end else begin
      if (run_copy[RUN_WORD] && aligned_valid) begin
        word_open[31:0] <= word_open_next[31:0];
      end
      if (run_copy[RUN_WORD + 1] && aligned_valid) begin
        word_open[63:32] <= word_open_next[63:32];
      end
    end
  end

  // Queue write
  // A word loaded here is committed at the next edge of the gated clock, whichever it is, and the write pointer
  // moves at that same edge, so the level counts exactly the words that the SRAM has taken. A word finished in the
  // cycle of a stop is committed at the edge that gate control passes after the write.
  logic        queue_we;
  logic [63:0] queue_wdata;
  logic [1:0]  queue_wtag;
  logic [1:0]  tags [128];

  always_ff @(posedge clk) begin
    if (rst_l) begin
      queue_we <= 1'b0;
    end else begin
      queue_we <= run_copy[RUN_QUEUE] && aligned_valid && word_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (run_copy[RUN_QUEUE] && aligned_valid && word_emit) begin
      queue_wtag <= word_tag;
      queue_wdata[20:0] <= word_value[20:0];
    end
    if (run_copy[RUN_QUEUE + 1] && aligned_valid && word_emit) begin
      queue_wdata[41:21] <= word_value[41:21];
    end
    if (run_copy[RUN_QUEUE + 2] && aligned_valid && word_emit) begin
      queue_wdata[63:42] <= word_value[63:42];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l) begin
      q_wptr <= '0;
    end else if (queue_we) begin
      q_wptr <= q_wptr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_we) begin
      tags[q_wptr[6:0]] <= queue_wtag;
    end
  end

  assign q_tag = tags[q_raddr];
  assign q_we = queue_we;

  mstg_queue_ram u_queue_ram (
    .scan_en (scan_en),
    .wclk    (clk),
    .we      (queue_we),
    .waddr   (q_wptr[6:0]),
    .wdata   (queue_wdata),
    .rclk    (rclk),
    .re      (q_ren),
    .raddr   (q_raddr),
    .rdata   (q_rdata)
  );

endmodule
