// The project's simulation model of the kit's TIEHIx1_ASAP7_75t_L tie cell

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
