# Sign-off of the ECO of eco/crcnak: release 2.1, the CRC8 NAK as a metal-only fix on release 2.0's layout
include = ["signoff/mstg.limits.toml", "signoff/mstg.shared.toml"]
name = "mstg_crcnak"
design = "$eco_src/design.json"
patience = 3

# The patched copy that make eco-crcnak-copy writes, the ECO's flow folder and the base it starts from
[vars]
eco_src = "build/eco/crcnak/src"
flow_out = "build/eco/crcnak/flow"
base_flow = "build/flow"

[files]
synth = "$flow_out/synth/mstg.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

# The reply_crc flop of the fix is off the chains and keeps loading from the sideband's logic in shift mode,
# so sign-off searches shift mode for crossings too, where release 2.0 only shifts chains. There the reset
# pins reach the same reset synchronizers as in func mode, on the scan clock.
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["lclk_rst_n", "hclk_rst_n", "auxclk_rst_n"]
to = ["u_lrst_*.meta_reg", "u_lrst_*.sync_reg", "u_hrst_*.meta_reg", "u_hrst_*.sync_reg", "u_arst_*.meta_reg", "u_arst_*.sync_reg"]
reason = "Each reset pin clears the two asynchronously cleared flops of an mstg_reset_sync in every domain that holds part of its crossings, and two ordinary flops behind them release and assert the reset on a clock edge; in shift mode those flops are clocked by the scan clock."

# Sign-off holds every listed layer unchanged but for the nets of the except list: the 36 nets whose wires the
# fix stage removes and routes again (its list fix/rerouted.txt, without the new unloaded net of revision bit
# 0's TIELO, which has no wire), and the 2 nets that the detailed router moved to reach the H pin of revision
# bit 0's TIEHI, which drove no wire in the base (its list fix/moved.txt). The two nets that the fix removes
# (the used flop's own output net and the unused tie net of revision bit 0) have no wires. A name that
# matches no change fails too.
[frozen]
start = "$base_flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_000006_", "_000016_", "_006785_", "_008870_", "_008871_", "_008872_", "_008873_", "_022851_", "_023577_",
  "_024157_", "_024619_", "_024628_", "_026804_", "_048048_", "_048049_", "_057786_", "net8668",
  "u_cfg.g_revision[0].u_bit.level", "u_sideband.crcnak_accept", "u_sideband.crcnak_accept_good_n",
  "u_sideband.crcnak_crc8_bad", "u_sideband.crcnak_crc8_fault", "u_sideband.crcnak_crc8_good",
  "u_sideband.crcnak_length13", "u_sideband.crcnak_length45", "u_sideband.crcnak_port3_take",
  "u_sideband.crcnak_reason", "u_sideband.crcnak_reason_n", "u_sideband.crcnak_reply_crc",
  "u_sideband.crcnak_reply_crc_n", "u_sideband.crcnak_tx_byte0", "u_sideband.crcnak_tx_byte1_n",
  "u_sideband.crcnak_tx_byte2_n", "u_sideband.spare_g44_low_132", "u_sideband.spare_g44_low_133",
  "u_sideband.spare_g46_low_138", "u_sideband.spare_g46_low_139", "u_sideband.spare_g46_low_140"
]
reason = "The ECO answers a CRC8-bad sideband request with a NAK of reason 03 by wiring fifteen spare cells of the sideband in metal and vias on release 2.0's base layers and moves metal revision bit 0 to its TIEHI. It routes the nets whose pins change, and the router moves two neighbouring wires that cross the TIEHI's pin."

# The ECO's own targets: no cell added, removed, resized or moved, only the nets of the except list routed
# again, and REVISION read as 0x00002001 by the bench (its workload run prints the value read)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 38

[[goal]]
figure = "bench_revision"
min = 8193
max = 8193
