#!/usr/bin/env python3
"""A five-flop scan netlist of kit cells with patterns and faults worked out by hand, for the pattern
simulation: pattern_sim_tiny.py FOLDER writes tiny.v, tiny.patterns and tiny.faults there."""
import hashlib
import os
import sys

# Chain 0 on lclk: f0, f1, an inverter, f2 behind a clock gate enabled by f1's QN. Chain 1 on hclk: g0, g1.
# A reset synchronizer pair r0, r1 on lclk feeds f0's D, and one spare NAND2 is tied off.
NETLIST = """module tiny (lclk, hclk, auxclk, lclk_rst_n, hclk_rst_n, auxclk_rst_n, scan_en, a, b, y, scan_in, scan_out);
 input lclk;
 input hclk;
 input auxclk;
 input lclk_rst_n;
 input hclk_rst_n;
 input auxclk_rst_n;
 input scan_en;
 input a;
 input b;
 output y;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire ck0;
 wire gck;
 wire se0;
 wire hi;
 wire lo;
 wire q0;
 wire q1;
 wire q2;
 wire s2;
 wire d0;
 wire d1;
 wire d2;
 wire m0;
 wire m0i;
 wire m1;
 wire p0;
 wire p1;
 wire e1;
 wire o0;
 wire o1;
 wire spare_y;

 BUFx2_ASAP7_75t_L clock_buffer (.A(lclk),
    .Y(ck0));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(se0));
 TIEHIx1_ASAP7_75t_L tie_high (.H(hi));
 TIELOx1_ASAP7_75t_L tie_low (.L(lo));
 ICGx2_ASAP7_75t_L \\u_gate.u_icg  (.CLK(ck0),
    .ENA(q1),
    .SE(se0),
    .GCLK(gck));
 DFFASRHQNx1_ASAP7_75t_L \\u_rst.meta_reg  (.CLK(ck0),
    .D(hi),
    .QN(m0),
    .RESETN(lclk_rst_n),
    .SETN(hi));
 INVx1_ASAP7_75t_L meta_inverter (.A(m0),
    .Y(m0i));
 DFFASRHQNx1_ASAP7_75t_L \\u_rst.sync_reg  (.CLK(ck0),
    .D(m0i),
    .QN(m1),
    .RESETN(lclk_rst_n),
    .SETN(hi));
 NAND2x1_ASAP7_75t_L d0_gate (.A(a),
    .B(m1),
    .Y(d0));
 XOR2x2_ASAP7_75t_L d1_gate (.A(q2),
    .B(b),
    .Y(d1));
 AND2x2_ASAP7_75t_L d2_gate (.A(q0),
    .B(q1),
    .Y(d2));
 NOR2x1_ASAP7_75t_L e1_gate (.A(p0),
    .B(a),
    .Y(e1));
 AND2x2_ASAP7_75t_L y_gate (.A(q1),
    .B(p1),
    .Y(y));
 SDFHx1_ASAP7_75t_L f0_reg (.CLK(ck0),
    .D(d0),
    .QN(q0),
    .SE(se0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1_reg (.CLK(ck0),
    .D(d1),
    .QN(q1),
    .SE(se0),
    .SI(q0));
 INVx1_ASAP7_75t_L scan_inverter (.A(q1),
    .Y(s2));
 SDFHx1_ASAP7_75t_L f2_reg (.CLK(gck),
    .D(d2),
    .QN(q2),
    .SE(se0),
    .SI(s2));
 BUFx2_ASAP7_75t_L scan_out0_buffer (.A(q2),
    .Y(o0));
 SDFHx1_ASAP7_75t_L g0_reg (.CLK(hclk),
    .D(q0),
    .QN(p0),
    .SE(se0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1_reg (.CLK(hclk),
    .D(e1),
    .QN(p1),
    .SE(se0),
    .SI(p0));
 BUFx2_ASAP7_75t_L scan_out1_buffer (.A(p1),
    .Y(o1));
 NAND2x1_ASAP7_75t_L spare_nand (.A(lo),
    .B(lo),
    .Y(spare_y));
 assign scan_out[0] = o0;
 assign scan_out[1] = o1;
endmodule
"""

# Flop j of a chain holds load character L-1-j, inverted by the inversions from scan_in to its QN (f0 once,
# f1 and f2 evenly, g0 once, g1 evenly), and unload character k is flop L-1-k's QN with the inversions on to
# scan_out (f0 three, f1 two, f2 none, g0 one, g1 none).
#
# Pattern 1, lclk: f0..f2 QN 0, 0, 1 and g0, g1 QN 0, 1, with a=1 and b=0. The gate is closed (f1's QN is 0),
#   so f2 keeps 1. f0 takes NAND(a, m1 = 0) = 1, so QN 0, and f1 takes XOR(q2 = 1, b) = 1, so QN 0. y = 0.
# Pattern 2, lclk with lclk_rst_n low: QN 0, 1, 0 and 1, 0, a=1, b=0. The synchronizer clears, so m1 = 1 and
#   f0 takes NAND(1, 1) = 0 (QN 1). f1 takes XOR(0, 0) = 0 (QN 1). The gate is open and f2 takes
#   AND(q0 = 0, q1 = 1) = 0 (QN 1). y = AND(1, 0) = 0.
# Pattern 3, hclk: QN 0, 1, 1 and 0, 1, a=0, b=1. y = AND(1, 1) = 1. g0 takes q0 = 0 (QN 1) and g1 takes
#   NOR(p0 = 0, a = 0) = 1 (QN 0). Chain 0 holds.
PATTERNS = """# hand-made patterns for the five-flop netlist
format mstg-patterns 1
netlist tiny.v sha256 {digest}
scan_enable scan_en
clocks lclk hclk auxclk
resets lclk_rst_n hclk_rst_n auxclk_rst_n
chain 0 scan_in[0] scan_out[0] lclk 3
chain 1 scan_in[1] scan_out[1] hclk 2
inputs 2 a b
outputs 1 y
patterns 4
pattern 0 chain
load 0 011
load 1 10
unload 0 011
unload 1 10
pattern 1 capture lclk
load 0 101
load 1 11
inputs 10
resets 111
outputs 0
unload 0 101
unload 1 11
pattern 2 capture lclk
load 0 011
load 1 00
inputs 10
resets 011
outputs 0
unload 0 110
unload 1 00
pattern 3 capture hclk
load 0 111
load 1 11
inputs 01
resets 111
outputs 1
unload 0 111
unload 1 00
end
"""

# 1 a closed gate: f2 keeps 0 on pattern 2, unload bit 0 reads 0 for 1
# 2 the reset misses the second synchronizer flop alone: m1 stays 0, f0 takes 1, unload bit 2 reads 1 for 0
# 3 the reset misses the first flop alone: the second still clears, so m1 = 1 as in the good machine, where
#   a stuck net (both flops) would be seen like fault 2
# 4 SE stuck at 1 on f1 still shifts, and in capture f1 takes SI = q0 = 0 (QN 1) on pattern 1, expected 0
# 5 the scan path inverter stuck at 0 loads f2 with QN 1, where pattern 0 unloads 0 first
# 6 a branch of q0 stuck at 1 at g0's D: g0 takes 1 (QN 0) on pattern 3, unload bit 1 reads 1 for 0, and the
#   chain through f1's SI keeps shifting
# 7 the spare NAND2 drives nothing
# 8 g1's clock pin stuck at 0: g1 keeps its start state, unknown from an unknown start, and from either known
#   start scan_out[1] stays at one value where pattern 0 unloads 1 and then 0
FAULTS = """# hand-made faults for the five-flop netlist
format mstg-faults 1
fault 1 u_gate.u_icg ENA 0 DC 2
fault 2 u_rst.sync_reg RESETN 1 DC 2
fault 3 u_rst.meta_reg RESETN 1 ND 0,1,2,3
fault 4 f1_reg SE 1 DC 1
fault 5 scan_inverter Y 0 DS 0
fault 6 g0_reg D 1 DC 3
fault 7 spare_nand A 1 UU 0,1,2,3
fault 8 g1_reg CLK 0 DS 0
"""


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "tiny.v")
    open(netlist, "w").write(NETLIST)
    digest = hashlib.sha256(NETLIST.encode()).hexdigest()
    open(os.path.join(folder, "tiny.patterns"), "w").write(PATTERNS.format(digest=digest))
    open(os.path.join(folder, "tiny.faults"), "w").write(FAULTS)
    print(f"pattern sim case: five-flop netlist, 4 patterns and 8 faults in {folder}")


if __name__ == "__main__":
    main()
