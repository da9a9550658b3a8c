// Planted case for the stuck-at generator: on chain 0 the stem n feeds both inputs of an XOR, so the stem's
// faults have no test while each branch's are detected; on chain 1 the stem m feeds m (m + b), where the
// OR's branch stuck at 1 has no test while the stem stuck at 1 is detected
module atpg_branch (lclk, hclk, auxclk, lclk_rst_n, hclk_rst_n, auxclk_rst_n, scan_en, scan_in, scan_out);
 input lclk;
 input hclk;
 input auxclk;
 input lclk_rst_n;
 input hclk_rst_n;
 input auxclk_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire qa;
 wire qx;
 wire a;
 wire n;
 wire x;
 wire qm;
 wire qb;
 wire qz;
 wire m_in;
 wire m;
 wire b;
 wire o;
 wire z;

 SDFHx1_ASAP7_75t_L flop_a (.CLK(lclk), .D(qx), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
 SDFHx1_ASAP7_75t_L flop_x (.CLK(lclk), .D(x), .SE(scan_en), .SI(qa), .QN(qx));
 INVx1_ASAP7_75t_L inv_a (.A(qa), .Y(a));
 BUFx2_ASAP7_75t_L stem_n (.A(a), .Y(n));
 XOR2x2_ASAP7_75t_L xor_x (.A(n), .B(n), .Y(x));
 BUFx2_ASAP7_75t_L out_x (.A(qx), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L flop_m (.CLK(lclk), .D(qz), .SE(scan_en), .SI(scan_in[1]), .QN(qm));
 SDFHx1_ASAP7_75t_L flop_b (.CLK(lclk), .D(qm), .SE(scan_en), .SI(qm), .QN(qb));
 SDFHx1_ASAP7_75t_L flop_z (.CLK(lclk), .D(z), .SE(scan_en), .SI(qb), .QN(qz));
 INVx1_ASAP7_75t_L inv_m (.A(qm), .Y(m_in));
 BUFx2_ASAP7_75t_L stem_m (.A(m_in), .Y(m));
 INVx1_ASAP7_75t_L inv_b (.A(qb), .Y(b));
 OR2x2_ASAP7_75t_L or_o (.A(m), .B(b), .Y(o));
 AND2x2_ASAP7_75t_L and_z (.A(m), .B(o), .Y(z));
 BUFx2_ASAP7_75t_L out_z (.A(qz), .Y(scan_out[1]));
endmodule
