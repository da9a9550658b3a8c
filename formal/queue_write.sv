// Queue SRAM write port: every edge that reaches the macro's write clock finds wen_in already high

module mstg_queue_write_formal (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr
);

  // Function mode only. With scan_en high the gate passes every edge, and the mutant then does write.
  mstg_queue_ram u_queue (
    .scan_en (1'b0),
    .wclk    (wclk),
    .we      (we),
    .waddr   (waddr),
    .wdata   (wdata),
    .rclk    (rclk),
    .re      (re),
    .raddr   (raddr),
    .rdata   ()
  );

  // The macro is cut out. These flops sample its write enable as its own input register does, at each rising
  // edge of its write clock, so wen_in held at 1 changes no sample when every sample is already 1.
  logic sampled = 1'b0;
  logic sampled_enable;

  always_ff @(posedge u_queue.wgclk) begin
    sampled <= 1'b1;
    sampled_enable <= u_queue.we;
  end

  always_comb begin
    if (sampled) begin
      write_enable_high: assert (sampled_enable);
    end
  end

  always_comb begin
    cover_write: cover (sampled);
  end

endmodule
