// Three register bits, one of them under a generated name, and a spare flop
module planted (clk, d, q);
  input clk;
  input [2:0] d;
  output [2:0] q;
  wire [2:0] qn;

  DFFHQNx1_ASAP7_75t_L \u_cfg.read_tag[0]_reg  (
    .CLK(clk),
    .D(d[0]),
    .QN(qn[0])
  );
  SDFHx1_ASAP7_75t_L \u_cfg.read_tag[1]_reg  (
    .CLK(clk),
    .D(d[1]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(qn[1])
  );
  DFFHQNx1_ASAP7_75t_L _114612_ (
    .CLK(clk),
    .D(d[2]),
    .QN(qn[2])
  );
  SDFHx1_ASAP7_75t_L \spare_g00_SDFHx1_0  (
    .CLK(clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(1'b0),
    .QN()
  );
  INVx1_ASAP7_75t_L _000001_ (
    .A(qn[0]),
    .Y(q[0])
  );
  assign q[2:1] = ~qn[2:1];
endmodule
