Sign-off of the frozen RTL, closing layout
==========================================

This layout was built with ``make final`` at six threads from a clean checkout of commit 0da2ff0: the
stages through routing and the shift round came from the same inputs as ``signoff_05_closing`` (their
stamps matched), and the functional ECO round, the shift-mode report and the final stage ran again. It was
judged from a clean checkout of commit bb61ead, whose flow files are those of 0da2ff0, with
``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``. It gave::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock compared and the die area goal met (29,091 µm², at most 29,091). Every project check passed
on this layout: the trunk report in both modes at both corners, the gated share (77.5%) and the SLVT share
(3.0%), the SRAM hold report, the scan shift through the eight chains with the PHY outputs at 0 on all
2,966 shift edges, and the four-state check. ``signoff/pending`` is empty.

Against ``signoff_05_closing`` only the functional round's hold repair changed. Every failing pin now gets
a chain of delay buffers in front of it alone, and only as many as its setup slack at SS covers, in place of
``repair_timing -hold``, which had put a scan input's buffer on a register output that starts a stream's
longest path. The SRAM inputs are sized for 17 ps at FF. Setup kept its slack.

ECO rounds
----------

The shift round, on the routing stage's extraction (shift constraints with ``scan_en`` free)::

  eco shift: routed ss setup WNS 4153.4 ps, TNS 0.0 ps, hold WNS -34.6 ps, TNS -41.8 ps
  eco shift: routed ff setup WNS 4387.1 ps, TNS 0.0 ps, hold WNS -21.2 ps, TNS -38.1 ps
  eco shift: 33 delay buffers in front of 28 pins, 0 pins held back by setup
  eco shift: after the round ss setup WNS 4153.4 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps
  eco shift: after the round ff setup WNS 4387.1 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps

On the same database ``make eco-report-case`` ran the report with a hold limit of 1 ns, and it stopped as
it must (``eco report: shift-mode hold at ss is 26.5 ps, under 1000.0 ps``).

The 28 pins are the scan inputs into four chains' first flops and the synchronizers and held words of the
crossings (24 D pins, 4 SI pins). The 2.9 ps left at FF is an SRAM input, which the functional round takes.
The functional round, on the shift round's extraction (functional constraints with ``scan_en`` free)::

  eco: routed ss setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps
  eco: routed ff setup WNS 118.2 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
  eco: routed ff SRAM input hold WNS 2.9 ps at g_stream[3].u_stream.u_queue_ram.u_macro/wen_in
  eco: 990 delay buffers in front of 680 pins, 0 pins held back by setup
  eco: after the round ss setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 26.5 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 118.0 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
  eco: after the round ff SRAM input hold WNS 14.3 ps at u_sdp.u_sdp_ram.u_macro/wd_in[228]

and the shift-mode report of the final database::

  eco report: shift mode after both rounds ss setup WNS 4153.4 ps, TNS 0.0 ps, hold WNS 26.5 ps, TNS 0.0 ps
  eco report: shift mode after both rounds ff setup WNS 4387.0 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

Of the 990 buffers, 984 sit in front of 674 SRAM inputs and 6 in front of scan inputs within one clock
(counted on the final database by the buffers' names and loads). The SRAM margin therefore took 984
buffers and cost 0.3 ps of setup at SS by the flow's extraction (16.2 to 15.9 ps). Sign-off reads +15.9 ps.
The project's SRAM hold report gives at least 14.3 ps at FF on every SRAM by the flow's extraction (16.5 to 19.6 ps on the stream SRAMs, 14.3 ps on the SDP SRAM). Sign-off
lists only the five worst paths of each group, none of them an SRAM input, so every SRAM input is at least
at the worst hold it lists (+8.4 ps at FF), and the 10 ps aim is not shown by sign-off's own extraction.

Worst paths
-----------

The three worst paths of each mode at SS and FF, from sign-off's reports (``timing/MODE/CORNER``)::

  func SS setup  +15.9 ps  g_stream[0].u_stream.q_wptr[1]_reg -> g_stream[0].u_stream.aligned_bits[54]_reg
                 +18.5 ps  g_stream[0].u_stream.q_wptr[1]_reg -> g_stream[0].u_stream.aligned_bits[50]_reg
                 +18.6 ps  g_stream[0].u_stream.q_wptr[1]_reg -> g_stream[0].u_stream.aligned_bits[57]_reg
  func SS hold   +26.5 ps  g_stream[2].u_stream.rate_n[0]_reg -> g_stream[2].u_stream.rate_m[0]_reg
                 +26.7 ps  g_stream[2].u_stream.q_wptr[1]_reg -> g_stream[2].u_stream.tags[63][0]_reg
                 +26.7 ps  u_arst_lclk.meta_reg -> u_arst_lclk.sync_reg
  func FF setup  +118.0 ps u_phy_port.lane_en[0]_reg -> phy_lane_en[0]
                 +120.9 ps u_phy_port.lane_en[3]_reg -> phy_lane_en[3]
                 +122.9 ps u_phy_port.lane_en[1]_reg -> phy_lane_en[1]
  func FF hold   +8.4 ps   u_cfg.rsp_value[3]_reg -> u_response_fifo.mem[5][9]_reg
                 +8.5 ps   g_stream[2].u_stream.frame[9]_reg -> g_stream[2].u_stream.issue_info[9]_reg
                 +8.5 ps   g_stream[3].u_stream.frame[2]_reg -> g_stream[3].u_stream.frame[1]_reg
  shift SS setup +4110.9 ps host_tvalid -> u_ingress_fifo.mem[11][0]_reg
                 +4111.0 ps host_tvalid -> u_ingress_fifo.mem[11][3]_reg
                 +4112.2 ps host_tvalid -> u_ingress_fifo.mem[11][4]_reg
  shift SS hold  +26.5 ps  g_stream[2].u_stream.rate_n[0]_reg -> g_stream[2].u_stream.rate_m[0]_reg
                 +26.7 ps  g_stream[2].u_stream.q_wptr[1]_reg -> g_stream[2].u_stream.tags[63][0]_reg
                 +26.7 ps  u_arst_lclk.meta_reg -> u_arst_lclk.sync_reg
  shift FF setup +4361.3 ps host_tvalid -> u_ingress_fifo.mem[11][3]_reg
                 +4362.1 ps host_tvalid -> u_ingress_fifo.mem[11][4]_reg
                 +4362.9 ps host_tvalid -> u_ingress_fifo.mem[11][0]_reg
  shift FF hold  +6.3 ps   u_host_if.host_rsp_tdata[54]_reg -> host_rsp_tdata[54]
                 +6.6 ps   u_host_if.host_rsp_tdata[52]_reg -> host_rsp_tdata[52]
                 +6.6 ps   u_host_if.host_rsp_tdata[53]_reg -> host_rsp_tdata[53]

The shift-mode FF hold paths end at output ports, which the ECO rounds do not buffer; they have 6.3 ps.

==================================  =================  ===============
figure                              signoff_05_closing this run
==================================  =================  ===============
verdict                             PASS (lock N/A)    PASS (lock compared)
setup WNS, func SS                  +1.4 ps            +15.9 ps
hold WNS, func FF                   +7.5 ps            +8.4 ps
hold WNS, shift FF                  +6.5 ps            +6.3 ps
ECO delay and hold buffers          33 + 1,113         33 + 990
SRAM input hold, FF (own report)    13.2 ps            14.3 ps
PHY output setup, SS                +26.2 ps           +26.2 ps
clock slew, TT                      59.6 ps            59.6 ps
IR drop, VDD                        0.74%              0.73%
power, workload SS                  63.5 mW            63.5 mW
cell area                           9,644.1 µm²        9,635.2 µm²
wire length                         404,312 µm         413,359 µm
mutants, all and control            28/30, 20/20       28/30, 20/20
==================================  =================  ===============

Clock slew at TT is 59.6 ps against sign-off's 60 ps, at the clock pin of ``u_lrst_lclk.meta_reg``, the
first flop of the lclk reset synchronizer. It was 59.6 ps on the first layout of the frozen RTL too and
34.8 ps in ``signoff_04_rate``, and the clock tree stage has not been changed for it. The SRAM figures
(timing, power, drop) rest on their typical-only views and are estimates. The DRC deck ran on a sample of
61 of the die's 304 windows, as sign-off draws them.
