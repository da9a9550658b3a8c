# Settings of mstg's sign-off that a metal-only fix's configuration shares with the block's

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
reason = "Each half's out-of-reset flag reaches the other half only through an mstg_sync, and that half holds its port idle until the flag arrives, so both halves leave reset before a transfer starts. Synthesis merges the flags that one clock loads from one reset, so five flops carry the six flags that cross: u_response_fifo.rlive_reg also carries the ingress FIFO's write flag (hclk), and u_count_handshake.slive_reg carries the topology handshake's destination flag (auxclk), which crosses, while the count handshake's own source flag in it does not. u_count_handshake.dlive_reg likewise also carries the topology handshake's source flag (lclk)."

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
