# Sign-off of the mstg block
include = "signoff/mstg.limits.toml"
design = "design.json"
# The rtl check's first comparison took 32 minutes beside a flow build, and one that took longer under
# heavier load ran into its 40-minute time-out and fell back to an optimised read of the RTL, which
# failed (run signoff_08_spares, release run). Every tool of this large design gets three times its time.
patience = 3

# The flow's build folder; make passes its own. The base is release 1.2's layout, rebuilt by make base.
[vars]
flow_out = "build/flow"
base_flow = "build/base/tree/build/flow"

[files]
synth = "$flow_out/synth/mstg.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

# Release 1.3 is a metal-only fix on release 1.2's base layers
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
reason = "Release 1.3 answers a sideband request of the wrong length with a NAK by wiring twelve spare cells of the sideband in metal and vias on release 1.2's base layers, and routes only the nets whose pins change."

# The fix's own targets: no cell added, removed, resized or moved, and only the planned nets routed again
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

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/mstg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mstg.shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Port environment and the budgets that the specification leaves to the design
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Timing
[[timing.offset]]
name = ["u_phy_port.*"]
reason = "The PHY port register row is clocked early, 60 to 140 ps from the lclk pin, on its own branch, because the PHY budgets count from the pin edge and not from the mean arrival of the core."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and stitched after global placement, so the RTL leaves scan_in unread and scan_out tied low."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wgray[*]_reg", "u_ingress_fifo.rgray[*]_reg", "u_response_fifo.wgray[*]_reg", "u_response_fifo.rgray[*]_reg"]
reason = "The FIFO pointers cross in Gray code, one bit changing per word, each through an mstg_sync of two flops in the other clock; full and empty are judged from the synchronized copy, so a late bit only delays a word."

[[crossing]]
scheme = "synchroniser"
from = ["u_topo_handshake.req_reg", "u_topo_handshake.ack_reg", "u_count_handshake.req_reg", "u_count_handshake.ack_reg"]
reason = "The handshakes' request and acknowledge are levels of a four-phase handshake, each held until the other side answers, and each crosses through an mstg_sync."

[[crossing]]
scheme = "reset"
from = ["u_ingress_fifo.rlive_reg", "u_response_fifo.rlive_reg", "u_response_fifo.wlive_reg", "u_count_handshake.dlive_reg", "u_count_handshake.slive_reg"]
reason = "Each half's out-of-reset flag reaches the other half only through an mstg_sync, and that half holds its port idle until the flag arrives, so both halves leave reset before a transfer starts."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lclk_rst_n", "hclk_rst_n", "auxclk_rst_n"]
to = ["u_lrst_*.meta_reg", "u_lrst_*.sync_reg", "u_hrst_*.meta_reg", "u_hrst_*.sync_reg", "u_arst_*.meta_reg", "u_arst_*.sync_reg"]
reason = "Each reset pin clears the two asynchronously cleared flops of an mstg_reset_sync in every domain that holds part of its crossings, and two ordinary flops behind them release and assert the reset on a clock edge."

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.mem[*][*]_reg"]
to = ["u_cfg.beat_data[*]_reg", "u_cfg.beat_keep_ok_reg", "u_cfg.beat_last_reg"]
reason = "Ingress FIFO words are read only once the synchronized write pointer shows them written, and they stay unchanged until the read pointer passes them."

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.mem[*][*]_reg"]
to = ["u_host_if.host_rsp_tdata[*]_reg"]
reason = "Response FIFO words are read only once the synchronized write pointer shows them written, and they stay unchanged until the read pointer passes them."

[[crossing]]
scheme = "qualified"
from = ["u_topo_handshake.held[*]_reg", "u_count_handshake.held[*]_reg"]
to = ["u_topo_handshake.ddata[*]_reg", "u_count_handshake.ddata[*]_reg"]
reason = "The held word is loaded before the request rises and is not changed until the synchronized acknowledge has fallen, so the destination copies a stable word when it sees the synchronized request."

# Structure
[[allow]]
what = "constant_output"
names = ["host_rsp_tdata[63]", "host_rsp_tdata[62]", "host_rsp_tdata[60]", "host_rsp_tdata[59]", "host_rsp_tdata[58]", "host_rsp_tdata[57]", "host_rsp_tdata[47]", "host_rsp_tdata[46]", "host_rsp_tdata[45]", "host_rsp_tdata[44]"]
reason = "A read response has fixed fields: the zeros of the code 2 in bits 63, 62 and 60, the three reserved status bits 59:57 and the zero nibble 47:44, as the interface's response format gives them. Bit 61 of the code is a register that reads 0 until the first response, so it is not constant."
