// Gate and SRAM pins of the RTL for the gate bench, with the enable terms of each regional gate

module mstg_gate_probe (
  output logic        terms_known,
  output logic [5:0]  region_clock,
  output logic [5:0]  region_enable,
  output logic [5:0]  expected_enable,
  output logic [12:0] sram_clock,
  output logic [12:0] sram_access
);

  // Regions: streams 0 to 3, SDP inserter, tile load
  assign terms_known = 1'b1;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign region_clock[s] = mstg_gates_tb.dut.u_gate_ctl.g_gate[s].u_gate.u_icg.GCLK;
    assign region_enable[s] = mstg_gates_tb.dut.u_gate_ctl.g_gate[s].u_gate.u_icg.ENA;
    assign expected_enable[s] = mstg_gates_tb.dut.u_gate_ctl.run_gate[s] | mstg_gates_tb.dut.u_gate_ctl.wr_take[s] |
                                mstg_gates_tb.dut.u_gate_ctl.write_tail[s] | mstg_gates_tb.dut.u_gate_ctl.load_open[s] |
                                mstg_gates_tb.dut.u_gate_ctl.rst_l;
  end

  assign region_clock[4] = mstg_gates_tb.dut.u_gate_ctl.u_gate_sdp.u_icg.GCLK;
  assign region_enable[4] = mstg_gates_tb.dut.u_gate_ctl.u_gate_sdp.u_icg.ENA;
  assign expected_enable[4] = mstg_gates_tb.dut.u_gate_ctl.sdp_gate_req | mstg_gates_tb.dut.u_gate_ctl.wr_take_sdp |
                              mstg_gates_tb.dut.u_gate_ctl.sdp_load_pending_copy | mstg_gates_tb.dut.u_gate_ctl.rst_l;

  // The FIFO's valid is also taken one cycle late, because the parser can pop the last word at the edge at which
  // it raises busy and the copy of busy follows an edge later
  assign region_clock[5] = mstg_gates_tb.dut.u_gate_ctl.u_gate_load.u_icg.GCLK;
  assign region_enable[5] = mstg_gates_tb.dut.u_gate_ctl.u_gate_load.u_icg.ENA;
  assign expected_enable[5] = mstg_gates_tb.dut.u_gate_ctl.in_valid | mstg_gates_tb.dut.u_gate_ctl.in_valid_copy |
                              mstg_gates_tb.dut.u_gate_ctl.cfg_busy_copy | mstg_gates_tb.dut.u_gate_ctl.rst_l |
                              mstg_gates_tb.dut.u_gate_ctl.rst_h_l;

  // SRAM clock and access pins: tile, queue write and queue read of each stream, then the SDP SRAM
  for (genvar s = 0; s < 4; s++) begin : g_sram
    assign sram_clock[3 * s] = mstg_gates_tb.dut.g_stream[s].u_stream.u_tile_ram.u_macro.clk;
    assign sram_access[3 * s] = mstg_gates_tb.dut.g_stream[s].u_stream.u_tile_ram.u_macro.ce_in;
    assign sram_clock[3 * s + 1] = mstg_gates_tb.dut.g_stream[s].u_stream.u_queue_ram.u_macro.wclk;
    assign sram_access[3 * s + 1] = mstg_gates_tb.dut.g_stream[s].u_stream.u_queue_ram.u_macro.wen_in;
    assign sram_clock[3 * s + 2] = mstg_gates_tb.dut.g_stream[s].u_stream.u_queue_ram.u_macro.rclk;
    assign sram_access[3 * s + 2] = mstg_gates_tb.dut.g_stream[s].u_stream.u_queue_ram.u_macro.ren_in;
  end

  assign sram_clock[12] = mstg_gates_tb.dut.u_sdp.u_sdp_ram.u_macro.clk;
  assign sram_access[12] = mstg_gates_tb.dut.u_sdp.u_sdp_ram.u_macro.ce_in;

endmodule
