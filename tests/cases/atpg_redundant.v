// Planted case for the stuck-at generator: in a b + !a c + b c the term b c is the consensus of the other two,
// so its AND output stuck at 0 has no test
module atpg_redundant (lclk, hclk, auxclk, lclk_rst_n, hclk_rst_n, auxclk_rst_n, scan_en, scan_in, scan_out);
 input lclk;
 input hclk;
 input auxclk;
 input lclk_rst_n;
 input hclk_rst_n;
 input auxclk_rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire qa;
 wire qb;
 wire qc;
 wire qy;
 wire a;
 wire b;
 wire c;
 wire a_n;
 wire ab;
 wire a_n_c;
 wire bc;
 wire f;

 SDFHx1_ASAP7_75t_L flop_a (.CLK(lclk), .D(qc), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
 SDFHx1_ASAP7_75t_L flop_b (.CLK(lclk), .D(qa), .SE(scan_en), .SI(qa), .QN(qb));
 SDFHx1_ASAP7_75t_L flop_c (.CLK(lclk), .D(qb), .SE(scan_en), .SI(qb), .QN(qc));
 SDFHx1_ASAP7_75t_L flop_y (.CLK(lclk), .D(f), .SE(scan_en), .SI(qc), .QN(qy));
 INVx1_ASAP7_75t_L inv_a (.A(qa), .Y(a));
 INVx1_ASAP7_75t_L inv_b (.A(qb), .Y(b));
 INVx1_ASAP7_75t_L inv_c (.A(qc), .Y(c));
 INVx1_ASAP7_75t_L not_a (.A(a), .Y(a_n));
 AND2x2_ASAP7_75t_L and_ab (.A(a), .B(b), .Y(ab));
 AND2x2_ASAP7_75t_L and_a_n_c (.A(a_n), .B(c), .Y(a_n_c));
 AND2x2_ASAP7_75t_L and_bc (.A(b), .B(c), .Y(bc));
 OR3x1_ASAP7_75t_L or_f (.A(ab), .B(a_n_c), .C(bc), .Y(f));
 BUFx2_ASAP7_75t_L out_buffer (.A(qy), .Y(scan_out[0]));
endmodule
