// Gate and SRAM pins of a netlist of mstg for the gate bench, by the instance names that synthesis keeps

module mstg_gate_probe (
  output logic        terms_known,
  output logic [5:0]  region_clock,
  output logic [5:0]  region_enable,
  output logic [5:0]  expected_enable,
  output logic [12:0] sram_clock,
  output logic [12:0] sram_access
);

  // The enable terms are not kept as nets, so only the gates' own pins are judged here
  assign terms_known = 1'b0;
  assign expected_enable = '0;

  // Regions: streams 0 to 3, SDP inserter, tile load
  assign region_clock[0] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[0].u_gate.u_icg .GCLK;
  assign region_enable[0] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[0].u_gate.u_icg .ENA;
  assign region_clock[1] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[1].u_gate.u_icg .GCLK;
  assign region_enable[1] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[1].u_gate.u_icg .ENA;
  assign region_clock[2] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[2].u_gate.u_icg .GCLK;
  assign region_enable[2] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[2].u_gate.u_icg .ENA;
  assign region_clock[3] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[3].u_gate.u_icg .GCLK;
  assign region_enable[3] = mstg_gates_tb.dut.\u_gate_ctl.g_gate[3].u_gate.u_icg .ENA;
  assign region_clock[4] = mstg_gates_tb.dut.\u_gate_ctl.u_gate_sdp.u_icg .GCLK;
  assign region_enable[4] = mstg_gates_tb.dut.\u_gate_ctl.u_gate_sdp.u_icg .ENA;
  assign region_clock[5] = mstg_gates_tb.dut.\u_gate_ctl.u_gate_load.u_icg .GCLK;
  assign region_enable[5] = mstg_gates_tb.dut.\u_gate_ctl.u_gate_load.u_icg .ENA;

  // SRAM clock and access pins: tile, queue write and queue read of each stream, then the SDP SRAM
  assign sram_clock[0] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_tile_ram.u_macro .clk;
  assign sram_access[0] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_tile_ram.u_macro .ce_in;
  assign sram_clock[1] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_queue_ram.u_macro .wclk;
  assign sram_access[1] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_queue_ram.u_macro .wen_in;
  assign sram_clock[2] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_queue_ram.u_macro .rclk;
  assign sram_access[2] = mstg_gates_tb.dut.\g_stream[0].u_stream.u_queue_ram.u_macro .ren_in;
  assign sram_clock[3] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_tile_ram.u_macro .clk;
  assign sram_access[3] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_tile_ram.u_macro .ce_in;
  assign sram_clock[4] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_queue_ram.u_macro .wclk;
  assign sram_access[4] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_queue_ram.u_macro .wen_in;
  assign sram_clock[5] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_queue_ram.u_macro .rclk;
  assign sram_access[5] = mstg_gates_tb.dut.\g_stream[1].u_stream.u_queue_ram.u_macro .ren_in;
  assign sram_clock[6] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_tile_ram.u_macro .clk;
  assign sram_access[6] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_tile_ram.u_macro .ce_in;
  assign sram_clock[7] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_queue_ram.u_macro .wclk;
  assign sram_access[7] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_queue_ram.u_macro .wen_in;
  assign sram_clock[8] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_queue_ram.u_macro .rclk;
  assign sram_access[8] = mstg_gates_tb.dut.\g_stream[2].u_stream.u_queue_ram.u_macro .ren_in;
  assign sram_clock[9] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_tile_ram.u_macro .clk;
  assign sram_access[9] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_tile_ram.u_macro .ce_in;
  assign sram_clock[10] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_queue_ram.u_macro .wclk;
  assign sram_access[10] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_queue_ram.u_macro .wen_in;
  assign sram_clock[11] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_queue_ram.u_macro .rclk;
  assign sram_access[11] = mstg_gates_tb.dut.\g_stream[3].u_stream.u_queue_ram.u_macro .ren_in;
  assign sram_clock[12] = mstg_gates_tb.dut.\u_sdp.u_sdp_ram.u_macro .clk;
  assign sram_access[12] = mstg_gates_tb.dut.\u_sdp.u_sdp_ram.u_macro .ce_in;

endmodule
