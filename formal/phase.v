// lclk of the cover, one phase a step of the global clock, for the yosys Verilog frontend

module mstg_formal_phase (
  output reg phase
);

  initial phase = 1'b0;

  always @($global_clock) begin
    phase <= !phase;
  end

endmodule
