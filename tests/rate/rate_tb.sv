// Rate accumulator of one stream against its definition, with random rate writes, stops, starts and high-water stalls
`timescale 1ns/1ps

module rate_tb;

  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] RATE_M = 12'h101;
  localparam logic [11:0] RATE_N = 12'h102;
  localparam logic [11:0] HTOTAL = 12'h103;
  localparam logic [11:0] HACTIVE = 12'h104;
  localparam logic [11:0] VTOTAL = 12'h105;
  localparam logic [11:0] VACTIVE = 12'h106;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4125 clk = ~clk;

  // Gate control's part: the run decision, the write strobe and the edge after it
  logic run_next = 1'b0;
  logic run_gate = 1'b0;
  logic reg_wr = 1'b0;
  logic wr_take = 1'b0;
  logic write_tail = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic gated_clk;

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (run_gate | wr_take | write_tail | rst),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  logic [31:0] reg_rdata;
  logic [7:0]  q_wptr;
  logic        q_we;
  logic [63:0] q_rdata;
  logic [1:0]  q_tag;

  mstg_stream #(.INDEX(0)) dut (
    .clk        (gated_clk),
    .rclk       (clk),
    .rst_l      (rst),
    .scan_en    (1'b0),
    .run_next   (run_next),
    .wr_take    (wr_take),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .tile_we    (1'b0),
    .tile_addr  (8'd0),
    .tile_wdata (64'd0),
    .tile_sel   (1'b0),
    .q_raddr    (7'd0),
    .q_ren      (1'b0),
    .q_wptr     (q_wptr),
    .q_we       (q_we),
    .q_rdata    (q_rdata),
    .q_tag      (q_tag)
  );

  // Reference accumulator
  // A running cycle uses the M and N that the registers held in the cycle before, so a write reaches the
  // accumulator from the second cycle after the edge at which the stream takes it.
  longint m_reg = 0;
  longint n_reg = 0;
  longint m_term = 0;
  longint n_term = 0;
  longint acc = 0;
  bit on = 1'b0;
  int errors = 0;
  int steps = 0;
  int pixels = 0;
  int cycle = 0;
  int stop_cycle = -1;
  int stops = 0;
  int words = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("RATE FAIL at cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (q_we) words++;

    // A word finished in the cycle of a stop is written at the edge after it, and none follows
    if (stop_cycle >= 0 && cycle >= stop_cycle + 2 && q_we)
      fail($sformatf("queue write pending %0d cycles after a stop", cycle - stop_cycle));

    if (!rst && run_gate) begin
      bit due;
      due = acc + m_term - n_term >= 0;
      if (dut.pixel_due !== due || dut.acc !== 24'(acc))
        fail($sformatf("acc %0d and decision %b for M %0d, N %0d; the stream has acc %0d and decision %b", acc,
                       due, m_term, n_term, dut.acc, dut.pixel_due));
      steps++;
      if (due) begin
        acc = acc + m_term - n_term;
        pixels++;
      end else begin
        acc = acc + m_term;
      end
    end
    m_term = m_reg;
    n_term = n_reg;
    if (wr_take) begin
      case (reg_addr)
        CTRL: begin
          if (!reg_wdata[0]) begin
            acc = 0;
            stop_cycle = cycle;
            stops++;
          end else if (!on) begin
            stop_cycle = -1;
          end
          on = reg_wdata[0];
        end
        RATE_M: m_reg = reg_wdata[23:0];
        RATE_N: n_reg = reg_wdata[23:0];
        default: ;
      endcase
    end
    if (rst) begin
      m_reg = 0;
      n_reg = 0;
      m_term = 0;
      n_term = 0;
      acc = 0;
      on = 1'b0;
    end
  end

  // Register bus
  // A write holds its address and data for at least four edges, as the bus does. Between writes the address and
  // data change as reads and other units' writes would. M never exceeds N while the stream is on.
  int hold = 0;
  int setup = 0;
  localparam logic [11:0] SETUP_ADDRESS [4] = '{HTOTAL, HACTIVE, VTOTAL, VACTIVE};
  localparam logic [31:0] SETUP_VALUE [4] = '{32'd12, 32'd8, 32'd4, 32'd3};
  longint next_m = 0;
  longint next_n = 0;
  bit next_on = 1'b0;

  function automatic longint pick_m();
    case ($urandom % 4)
      0: return 0;
      1: return $urandom % 8;
      2: return $urandom % 4096;
      default: return $urandom % (1 << 24);
    endcase
  endfunction

  function automatic longint pick_n();
    case ($urandom % 4)
      0: return 1 + $urandom % 8;
      1: return 1 + $urandom % 64;
      2: return 1 + $urandom % 4096;
      default: return 1 + $urandom % ((1 << 24) - 1);
    endcase
  endfunction

  // +no_write_tail drops the edge after each write, +rate_tail_only keeps it for M and N alone
  bit tail_off;
  bit tail_rate_only;

  initial begin
    tail_off = $test$plusargs("no_write_tail");
    tail_rate_only = $test$plusargs("rate_tail_only");
  end

  always @(posedge clk) begin
    write_tail <= wr_take && !tail_off && (!tail_rate_only || reg_addr == RATE_M || reg_addr == RATE_N);
    wr_take <= reg_wr && reg_addr[11:8] == 4'h1;
    run_gate <= run_next;
    run_next <= (on || (wr_take && reg_addr == CTRL && reg_wdata[0])) && $urandom % 8 != 0;
    reg_wr <= 1'b0;
    if (hold > 0) begin
      hold <= hold - 1;
    end else if (!rst && setup < 4) begin
      // Short lines and frames, so that words reach the queue
      reg_wr <= 1'b1;
      hold <= 3;
      reg_addr <= SETUP_ADDRESS[setup];
      reg_wdata <= SETUP_VALUE[setup];
      setup <= setup + 1;
    end else if (!rst && $urandom % 6 == 0) begin
      longint value;
      reg_wr <= 1'b1;
      hold <= 3 + $urandom % 6;
      case ($urandom % 10)
        0, 1, 2, 3: begin
          value = pick_m();
          if (next_on && value > next_n) value = next_n;
          next_m = value;
          reg_addr <= RATE_M;
          reg_wdata <= 32'(value);
        end
        4, 5, 6, 7: begin
          value = pick_n();
          if (next_on && value < next_m) value = next_m;
          next_n = value;
          reg_addr <= RATE_N;
          reg_wdata <= 32'(value);
        end
        8: begin
          next_on = $urandom % 2 == 1 && next_m <= next_n && next_n != 0;
          reg_addr <= CTRL;
          reg_wdata <= {31'd0, next_on};
        end
        default: begin
          reg_addr <= HACTIVE;
          reg_wdata <= 32'd8;
        end
      endcase
    end else if ($urandom % 3 == 0) begin
      reg_addr <= 12'($urandom);
      reg_wdata <= $urandom;
    end
  end

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (300000) @(posedge clk);
    $display("rate: seed %0d, %0d steps, %0d pixels, %0d stops, %0d queue words", seed, steps, pixels, stops, words);
    if (steps < 50000 || pixels < 10000 || stops < 100 || words < 1000) fail("too few steps, pixels, stops or words");
    if (errors == 0) $display("RATE PASS");
    else $display("RATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
