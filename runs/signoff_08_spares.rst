Release 1.2: spare cells, decap cells and a layout from one commit
==================================================================

This layout is the first with spare cells in its base layers and decap cells beside its clock trees. It was
built by one ``make signoff SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a clean
checkout of commit ff83c08 beside the project. The command ran every stage from synthesis to the GDS, then
sign-off with the lock compared, then the project's own checks on the same layout, and wrote
``runs/signoff.csv``::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on this layout: the trunk report in both modes at both corners, the clock slew
report, the gated share (77.5%) and the SLVT share (3.0%), the SRAM hold report (12.4 ps or more at FF), the
scan shift through the eight chains with the PHY outputs at 0 on all 2,078 shift edges, the worst-path
report and the four-state check. Setup is +23.6 ps at SS and +118.4 ps at FF, hold +8.3 ps (func) and
+8.4 ps (shift) at FF, the IR drop 0.82%, the link rate 77.576 Gb/s, mutants 27 of 30 and 20 of 20, and
coverage 100%. Sign-off's power is 41.42 mW.

A second build of the same commit from another empty folder, at six threads and at the same time, gave
the same layout (``make compare-layout``, report below), so the released database comes back from its
commit alone.

Two earlier layouts of this work did not reach sign-off. The first (the flow of commit 5d81c27, with 48
groups of 17 spares) passed every sign-off check but ``rtl``: with the spare flops' QN pins unconnected,
the comparison with the RTL matched 1,292 registers wrongly and reported ``host_tready`` as different.
``signoff run --only rtl`` on copies of that layout passed with the spare flops removed, with all spares
removed, with each spare flop's QN on a net of its own, and with the flops' D tied high. The flops' QN now
drive nets of their own (commit 14af6d7), which did not turn out to be the cause (see *Release run*). The first builds of the flow of 5d81c27 from empty folders
stopped in their ECO stage: each round's session of 13 GB started the second SRAM pass (another 13 GB)
from inside itself, two builds' rounds did not fit in the machine's 47 GB, and the kernel ended them. The
stage now runs the second pass after the round has ended, and a failed stage leaves no database behind.

Same layout twice
-----------------

``make compare-layout FLOW_OUT=A OTHER=B`` on the two builds of ff83c08::

  gds final.gds: equal, by XOR of 38 layers, bytes differ only in 163 date records
  database final.odb: equal, identical bytes (sha256 b1b098b50a209bd8)
  def final.def: equal, identical bytes (sha256 a3f69ffc78894c2f)
  netlist final.v: equal, identical bytes (sha256 873f0074dee1f95f)
  EQUAL

The GDS differs only in the time stamps that KLayout writes into the library and cell headers. Release
1.1's layout, which was assembled from stages of three commits, also came back exactly from a build of its
release commit cc6905e in an empty folder (every stage database byte-identical, the GDS equal by XOR).

Spare cells
-----------

The spare stage placed 52 groups of 19 spares beside the logic of 11 units, with 156 tie cells::

  spares: 988 spares in 52 groups and 156 tie cells, 136.1 um2 and 6.8 um2, of 62996 standard cells (1.82%) after the spares
  spares: phy            307 cells in the unit,  2 groups,  38 spares, clock lclk, its registers 22.6 um (median) to 89.5 um from a group
  spares: control         97 cells in the unit,  2 groups,  38 spares, clock lclk, its registers 27.1 um (median) to 56.8 um from a group
  spares: host           693 cells in the unit,  2 groups,  38 spares, clock hclk, its registers 22.2 um (median) to 47.7 um from a group

That is 1.6% of the placed standard cells, and 1.5% of the final 67,666. The 104 spare flops stay off the
chains (``scan stitch: ... 104 spare flops left off``), and the trees built them into their regions: the
streams' gates now count 1,058 sinks and the PHY row 75. The spare list (``spares.csv``) was read back on
the final database: 988 listed and in the database, 2,340 inputs tied, 988 outputs unloaded, 104 flops on
their listed clock and region, all ``dont_touch``. ``runs/mstg_spares.png`` shows the groups over the
floorplan, coloured by unit (streams 0 to 3 red, orange, olive and brown, multiplexer blue, gate control
cyan, PHY row purple, SDP green, tile load pink, host grey, sideband dark blue) with the SRAMs in grey.

Sign-off's power gives the spares and their ties 0.08 mW (``scripts/power_compare.py``, group ``spares``),
almost all of it the spare flops' clock pins.

Decap cells
-----------

The routing stage placed the decap cells after its repair::

  decap: 3231 decap cells, 482.3 um2, beside 1638 of 1681 clock drivers and PHY registers (43 with less than their own width)
  route: detailed route left 0 violations

The router and the ECO rounds routed around them with no violation, and DRC and LVS passed. Sign-off's
power counts nothing for them, as the kit has no Liberty view of the decap cells, and their capacitance was
not worked out.

SRAM clock lead
---------------

Each SRAM clock pin now has a pin buffer beside it, and the tree stage padded only branches more than 25 ps
ahead of their target. The ECO round padded six of the nine gated branches with routed parasitics, each
with one or two steps of about 17 ps, so several pins ended one step past their target. The routed SRAM
pins against their regions, at SS with the derates (trunk report, func)::

  SRAM gate                                      Release 1.1 lead on        Release 1.2 lead on
                                                 earliest / latest (ps)     earliest / latest (ps)
  g_stream[0].u_stream.u_queue_ram.u_gate_write    -1.8    16.2               17.7    34.1
  g_stream[0].u_stream.u_tile_ram.u_gate           11.4    31.2               18.5    35.0
  g_stream[1].u_stream.u_queue_ram.u_gate_write    34.8    54.9               17.8    31.0
  g_stream[1].u_stream.u_tile_ram.u_gate           23.3    41.8               30.5    48.4
  g_stream[2].u_stream.u_queue_ram.u_gate_write    10.8    29.8               16.9    31.8
  g_stream[2].u_stream.u_tile_ram.u_gate           13.5    36.1               10.7    24.9
  g_stream[3].u_stream.u_queue_ram.u_gate_write    20.2    38.4               31.5    52.6
  g_stream[3].u_stream.u_tile_ram.u_gate           19.5    37.5                9.6    27.7
  u_sdp.u_sdp_ram.u_gate                          -23.0    33.6              -13.6    38.3

Two of the nine reach the planned 27 ps on the earliest register. The skew rule bounds the lead: an SRAM
pin may stand 65 ps (derated) below its region's latest register, and the stream regions' own registers
spread over 75 to 90 ps here, so the rule leaves the pin about level with the earliest register, and a
pad step past the target takes up to 17 ps more. Stream 0's branches, which the ECO of release 1.1 skipped,
were traced through the tree's repeaters and found later than their target (``0 pad buffers, 257.0 ps
(target 232.2)``). The skew under each gate is 46.3 to 68.9 ps with the SRAM pins, within 80.

The SRAM inputs have 1,366 buffers in front of them (SRAM hold report), against 1,075 in release 1.1 and
884 in the first spare layout, whose tree stage had padded the same branches on placement estimates. The
ECO's later pads moved SRAM input hold from the tree stage's repair to the ECO's, which puts a chain of
delay buffers in front of each pin (1,232 buffers in front of 725 pins, against 675 in release 1.1). The
block's hold buffers as a whole stayed at 3,009 cells (3,000 in release 1.1) and 0.07 mW. Finer pad steps,
or the tree stage's padding with a smaller bias, are the next things to try.

ECO rounds
----------

::

  eco shift: 64 delay buffers in front of 51 pins, 0 pins held back by setup
  eco shift: after the round ff setup WNS 4378.0 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
  eco: SRAM clock g_stream[3].u_stream.u_tile_ram.u_macro/clk          2 pad buffers, 254.6 ps (target 239.4), region's registers 273.9 to 291.6 ps
  eco: 1232 delay buffers in front of 725 pins, 0 pins held back by setup
  eco: detailed route left 0 violations
  eco: after the round ss setup WNS 23.6 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 118.4 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
  eco: after the round ff SRAM input hold WNS 12.4 ps at u_sdp.u_sdp_ram.u_macro/wd_in[164]

The SRAM inputs kept 12.4 ps or more at FF by the round's extraction, so the second SRAM pass (under
12 ps) did not run.

Worst paths
-----------

``make worst-paths`` on this layout (sign-off's parasitics and constraints, one corner and mode a session)
agrees with sign-off's worst slacks to 0.1 ps. Skew is capture less launch latency, data the path from the
launching clock pin, and all figures are in ps::

  Mode, corner, check  Slack   Start -> end (unit)                                         Skew   Data (cell/wire)  What sets it
  func SS setup         23.6   u_cfg.reg_addr[2] -> _114619_/D (u_cfg)                    -35.5  746.2 (687.0/59.1) 17 cells from a late u_cfg register into an early one
  func SS setup         25.8   g_stream[1].rate_n[1] -> pixel_due (stream 1)               -45.8  748.0 (742.4/5.6)  the M/N compare, 23 cells
  func SS setup         25.9   u_phy_port.tx_data[60] -> phy_tx_data[60] (PHY output)      -78.2  160.2              the 536 ps budget from the pin edge
  func SS setup         26.1   u_sdp.desc_repeat[19] -> sdp_armed[2] (u_sdp)               -86.0  697.8 (688.3/9.5)  the widest region's skew (SDP)
  func SS setup         26.5   u_cfg.reg_addr[2] -> _114617_/D (u_cfg)                     -33.8  745.6              as the first
  shift SS setup      4109.9   host_tvalid -> u_ingress_fifo.mem[3][60] and four more      -112.1 459.2              the 5 ns shift budget; place7460 (BUFx2, 95 ps)
  func FF hold           8.3   host_tdata[47] -> u_ingress_fifo.mem[1][47]/D (input)       24.6   46.1               the ECO's 8 ps hold aim at an input
  func FF hold           8.4   host_tdata[61], host_tdata[37] -> ingress FIFO (inputs)     17.5   39.1               as above
  func FF hold           8.4   u_slot_mux.ahead_word[666] -> ahead_word[596]/SI (scan)     21.7   28.8               a scan hop with 21.7 ps of skew
  func FF hold           8.5   u_lrst_lclk.hold -> u_gate_ctl.stream_on[0]/SI (scan)       34.2   48.0               a scan hop from the crossing branch
  shift FF hold          8.4   u_slot_mux.ahead_word[666] -> ahead_word[596]/SI            21.7   28.8               as in func
  shift FF hold          8.5   u_host_if.host_rsp_tdata[61] -> host_rsp_tdata[61] (output) 41.9   58.4               the scan clock's port reference (lclk tree)
  shift FF hold          8.5   u_lrst_lclk.hold -> u_gate_ctl.stream_on[0]/SI              34.2   48.0               as in func
  shift FF hold      8.5, 8.6  u_sideband.port_table[1919] and [1090] -> next SI           19.7   30.9               auxclk scan hops

Every hold path sits at the ECO's aim of 8 ps, so hold is set by that margin rather than by a single path.
What we would try next on each: the two u_cfg paths and the SDP path would take a useful-skew buffer on the
capturing register's leaf (they capture 34 to 86 ps before they launch) or SLVT on their OR chains (SLVT is
at 3.0% of 28%); the stream 1 compare an upsized launching register; the PHY output a larger output
register, as the spare flops there are; the shift-mode host_tvalid paths a larger place7460 (only if the
functional host paths allow it); and the hold paths a higher ECO aim where setup allows, since each is a
single buffer short of 10 ps.

Figures
-------

======================================  ==============================  ==============================
Figure                                  Release 1.1 (signoff_07)        Release 1.2 (signoff_08)
======================================  ==============================  ==============================
setup, func, SS / FF                    +22.6 / +120.7 ps               +23.6 / +118.4 ps
hold, func / shift, FF                  +8.0 / +4.3 ps                  +8.3 / +8.4 ps
PHY outputs setup SS / hold FF          +26.2 / +20.7 ps                +25.9 / +17.0 ps
lclk insertion (latest gated sink)      315.5 ps                        321.0 ps
PHY row window                          64.4 to 94.1 ps                 65.6 to 97.0 ps
skew under each gate                    42.1 to 70.2 ps                 46.3 to 68.9 ps
SRAM gate enables setup / hold          379.8 / 119.3 ps or more        376.8 / 122.3 ps or more
clock slew, own SS / FF; sign-off TT    46.8 / 42.4; 30.4 ps            47.1 / 44.5; 29.6 ps
gated share; SLVT                       77.5%; 3.0%                     77.5%; 3.0%
IR drop                                 0.81%                           0.82%
SRAM-input buffers                      1,075                           1,366
standard cells (final)                  66,493                          67,666
power                                   41.27 mW                        41.42 mW
======================================  ==============================  ==============================

Of the 0.15 mW, the spares take 0.08 mW and the clock buffers 0.07 mW (the pin buffers and the spare
flops' load). The decap cells count nothing.

Release run
-----------

Sign-off's release run (``signoff run signoff/mstg.toml --release``) from a clean checkout of commit
35f0120, which holds this run's ``runs/signoff.csv``, on the same build, with the machine otherwise idle::

  SIGNOFF PASS mstg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  record 18 of 18 items passed
  rtl 7 of 7 items passed

An earlier release run from commit 11a52f6 on the same build, while the own checks, the hand-off
read-back and CI ran beside it, did not pass::

  SIGNOFF FAIL mstg (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
  fail outputs: 1 of 147 outputs differ from the RTL: host_tready
  fail registers: 1292 of 11633 registers' next states differ from the RTL: u_ingress_fifo.u_rgray_sync.meta, ...

That is the signature of the first spare layout's ``rtl`` failure, which we had put down to the spare
flops' unconnected QN. The database is byte-identical to the one whose ``rtl`` passed in the record run
and in the later release run. In both failing runs the check's folder holds an optimised read of the RTL
(``rtl/read_slang-optimised``, a ``synth`` and ``rename -enumerate`` of the RTL, with ABC's conflict limit
at 100), and in every passing run it does not (limit 3000). So the RTL's registers lost their names in
the failing runs and 47 of them found no partner. Both failing runs shared the machine with other heavy
runs. Why the check took that read is not known, and a release run should be made on an idle machine.
The QN nets stay, since they cost nothing, but they are not shown to be needed.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on this layout, from a clean checkout of commit 446446d (ff83c08
with the spare picture's target and no change to the flow), read back 16 of 16 views, the spare list
among them (``runs/signoff_08_spares_handoff_check.txt``)::

  PASS spares.csv: OpenROAD: 988 listed and 988 in the database (plan 988, 52 groups of 19), 2340 inputs tied, 988 outputs unloaded, 104 flops on their listed clock and region, 988 dont_touch (3 s)
  handoff check: 16 passed, 0 failed (277 s)

The PHY-interface table and the trunk report are ``runs/signoff_08_spares_phy_timing.rst`` and
``runs/signoff_08_spares_trunk_report.txt``.

Not checked
-----------

- No metal-only fix has been made on this layout, so the steps in *Bingley-MSTG integration notes*,
  *Metal-only fixes*, and sign-off's ``[frozen]`` judgement of one have not been tried.
- The decap cells' capacitance and the droop they save are not known.
- A fix mapped onto the spare groups with its timing (a compare, an enable, a counter bit) was not tried.
- DRC ran on 61 of the die's 304 windows, as sign-off draws them.
