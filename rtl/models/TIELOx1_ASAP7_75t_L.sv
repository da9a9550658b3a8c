// The project's simulation model of the kit's TIELOx1_ASAP7_75t_L tie cell

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
