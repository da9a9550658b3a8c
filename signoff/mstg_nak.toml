# Sign-off of the ECO of eco/nak: release 1.3's NAK as a metal-only fix on the tree's layout
include = ["signoff/mstg.limits.toml", "signoff/mstg.shared.toml"]
name = "mstg_nak"
# The patched copy of rtl/, model/ and tb/ that make eco-nak-copy writes
design = "build/eco/nak/src/design.json"

# As in signoff/mstg.toml: the rtl check timed out at its first comparison under load in run
# signoff_08_spares, and passed with three times the time-out in run signoff_09_nak.
patience = 3

# The ECO's flow folder and the base that it starts from; make passes its own
[vars]
flow_out = "build/eco/nak/flow"
base_flow = "build/flow"

[files]
synth = "$flow_out/synth/mstg.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

# Sign-off holds every listed layer unchanged but for the nets of the except list, which are the 37 nets that
# the fix stage routes again (its list fix/rerouted.txt): 12 new nets, 19 nets whose pins change and the 6 tie
# nets that lose spare inputs. A name that matches no change fails too.
[frozen]
start = "$base_flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_000005_", "_000012_", "_000013_", "_000014_", "_004550_", "_004551_", "_008876_", "_022820_", "_022847_",
  "_022904_", "_022905_", "_023707_", "_025459_", "_026780_", "_026781_", "_026788_", "_026795_", "_047921_",
  "_047923_", "u_sideband.nak_first_n", "u_sideband.nak_length0", "u_sideband.nak_length0_right_n",
  "u_sideband.nak_link_first", "u_sideband.nak_link_layout", "u_sideband.nak_link_layout_n",
  "u_sideband.nak_port3_n", "u_sideband.nak_port_kept_n", "u_sideband.nak_refused",
  "u_sideband.nak_request_port3", "u_sideband.nak_tx_byte0", "u_sideband.nak_tx_byte4_n",
  "u_sideband.spare_g43_low_129", "u_sideband.spare_g43_low_130", "u_sideband.spare_g46_low_140",
  "u_sideband.spare_g49_low_147", "u_sideband.spare_g49_low_148", "u_sideband.spare_g49_low_149"
]
reason = "The ECO answers a sideband request of the wrong length with a NAK by wiring twelve spare cells of the sideband in metal and vias on the tree's base layers, and routes only the nets whose pins change."

# The ECO's own targets: no cell added, removed, resized or moved, and only the planned nets routed again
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
max = 37
