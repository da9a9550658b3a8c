Release 3.0: the record build
=============================

Run ``signoff_14_base`` is the record build of release 3.0, the new base of the block: release 2.1's CRC8
NAK folded into the RTL, ``REVISION`` at 0x00003000, each stream's run decision held in ungated flops,
hold repaired before detailed routing, and the revision pairs' unused cells kept free of other nets. It
was one ``make signoff SIGNOFF_FLAGS=--record`` at six threads (``FLOW_THREADS=6 ROUTE_THREADS=6``) from
an empty build folder, in a folder made from commit fc21321 by ``git archive``, with no file changed while
it ran. It gave SIGNOFF PASS for ``mstg`` in both modes at SS and FF, 28 checks passed, the lock (limits
and bench) compared and ``signoff/pending`` empty, with the goals on ``setup_slack_ns``,
``hold_slack_ns`` and ``bench_revision`` among the passed checks. Every own check passed. The record
renewed the row of ``mstg`` in ``runs/signoff.csv`` and wrote ``flow/base_3_0.sha256``, both committed
at 8d98a94. Seven of the eight revision trials passed; bit 7's failed its ``frozen`` check, so ``make
signoff`` ended with exit status 2 after 3 h 19 min (*Revision trials* below), and release 3.0 is not
complete.

The first record build, ``signoff_13_base`` (``runs/signoff_13_base.rst``), stopped in the post-route
round. The fixes after it are commits f6a90d1 (shift-mode margins), f445d1a (the round's second pass at
any pin under its margin) and fc21321 (the lead pass below).

The development build before the record
---------------------------------------

The development build of ``signoff_13_base`` (its routed stage from the scripts of 84e068c, its
post-route round from those of f445d1a) was run on through its final views and sign-off. Sign-off
passed every check but ``record``, which compared it with release 2.1's row (setup +32.8 ps against
+7.3 ps, and the new ``bench_revision``), and the goals passed (setup +32.8 ps, hold +9.5 ps). Every own
check passed but the trunk report, which found the SDP SRAM pin behind its region's earliest register::

  FAIL: SRAM clock pin u_sdp.u_sdp_ram.u_macro/clk (SDP): -2.9 ps, outside 0 or more ps

The post-route round had padded that pin to +5.3 ps by its own reading. The round reads the lead while
its pads' nets have no routed parasitics, so the pads read fast, and the routed pads were 8.2 ps slower;
the queue write pins of streams 1 and 2 came out 7.4 and 6.7 ps under the round's figures the same way.
Commit fc21321 adds a lead pass after the round (``flow/eco_lead.tcl``, ``make eco-lead``). It reads
every gated SRAM pin's lead on the round's own routed extraction, as the trunk report reads it, and brings
a pin outside its band in by the flavours of the pads and pin buffer on its branch, which have the same
footprint and pins, so no wire is routed again. A flavour is taken only where the SRAM's input hold at FF,
input setup at SS and output hold at FF stay over the smaller of their value before the pass and their
floors (12 ps, and the round's 25 ps and 8 ps). On the development build it read the SDP pin at -2.9 ps,
the trunk report's figure, changed one pad from ``BUFx2_ASAP7_75t_R`` to ``BUFx2_ASAP7_75t_SL`` for
+8.0 ps, and the trunk report then passed in all four sessions. The eight revision trials passed on that
build too (``make revision-trial``, 8 of 8).

Stages
------

The stages' figures, from the build's log (``flow: ... took`` at six threads)::

  synth: 58519 logic cells (buffers and ties aside), 11641 flops, 5795 buffers
  flow: global_place took 414 s
  flow: cts took 937 s
  cts: ss setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 20.4 ps, TNS 0.0 ps
  cts: ff setup WNS 95.8 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps
  flow: shift_hold took 95 s
  shift hold: after repair ss setup WNS 4112.4 ps, hold WNS 23.6 ps, TNS 0.0 ps
  shift hold: after repair ff setup WNS 4371.8 ps, hold WNS 12.2 ps, TNS 0.0 ps
  route: global route ss setup WNS -88.5 ps, TNS -1500.9 ps, hold WNS 23.8 ps, TNS 0.0 ps
  route: 126 hold buffers at global route, 5824 in all
  route: after repair ss setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 24.9 ps, TNS 0.0 ps
  route: after repair ff setup WNS 99.1 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
  route: detailed route left 0 violations
  flow: route took 1580 s

Detailed routing started with no overflow, +15.7 ps of setup at SS and +14.1 ps of hold at FF on
global-route parasitics, each gated SRAM pin held as padded to the late end of its band. The shift-hold
stage at its 16 ps margin (``SHIFT_HOLD_MARGIN``, 10 ps in ``signoff_13_base``) added 2,928 delay buffers
on the scan paths, where the first record build's added fewer than 450, and global routing then needed
126 hold buffers, against 946 in ``signoff_13_base``.

Post-route stages, setup at SS before and after each::

  eco shift: routed ss setup WNS 4122.7 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
  eco shift: routed ff setup WNS 4371.3 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
  eco shift: 4 delay buffers in front of 4 pins, 0 pins held back by setup
  eco shift: 4 cells added or resized, 8 nets to route again
  eco shift: after the round ss setup WNS 4122.7 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
  eco shift: after the round ff setup WNS 4371.3 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
  flow: eco_shift took 738 s
  eco: routed ss setup WNS 31.7 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
  eco: routed ff setup WNS 114.2 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
  eco: 8 SRAM clock pads
  eco: 1 delay buffers in front of 1 pins, 0 pins held back by setup
  eco: 17 cells added or resized, 34 nets to route again
  eco: detailed route left 0 violations
  eco: after the round ss setup WNS 31.8 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 114.1 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
  flow: eco took 747 s
  eco setup: ss setup WNS 31.8 ps, at least 25 ps, no pass
  eco lead: SRAM clock u_sdp.u_sdp_ram.u_macro/clk  lead 8.3 ps from -2.9, in its band (0 to 10.3), 4 buffers on its branch
  eco lead: 1 flavours changed, 0 pins outside their band
  eco lead: after the pass ss setup WNS 31.8 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
  eco lead: after the pass ff setup WNS 114.1 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
  eco report: shift mode after both rounds ss setup WNS 4129.3 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
  eco report: shift mode after both rounds ff setup WNS 4373.9 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps

The functional round's second pass did not start (no pin under its margin less 3 ps, and the SRAM inputs
at +15.5 ps or more at FF), and its setup pass did not run, since setup at SS stood over its 25 ps. The
eight other gated SRAM pins read inside their bands at the lead pass (11.2 to 20.3 ps). The post-route
stages routed 8 and 34 nets again, and the lead pass none.

Buffers by stage
----------------

``make buffer-stages`` (``scripts/buffer_stages.py``) counts the buffers and delay cells of the final
database by the first stage database that holds each name, and those on the SRAM inputs' chains back to
their drivers, once for each input whose chain passes the cell, as the SRAM hold check counts them. On
this build::

  Stage                                            Cells  On SRAM inputs
  synthesis and placement                           3650             104
  scan stitching                                      16               0
  clock tree and its hold repair                    4429             710
  shift-mode hold repair                            2928               0
  global route hold repair                           130               0
  detailed route                                       0               0
  post-route shift round                               4               0
  post-route functional round                         16               1
  final views                                          0               0
  total                                            11173             815

The tree stage's 4,429 cells are its 2,770 hold buffers and the tree's own buffers and pads. The
post-route rounds added 20 cells: the shift round's 4 delay buffers, and in the functional round 8 SRAM
clock pads, 1 delay buffer and 7 buffers of its slew and setup repair. Release 2.0's post-route rounds
added 849 (13 in the shift round, 807 in the main round, 29 in the SRAM pass), and its SRAM inputs had
987 buffers, against 815 here, of which 1 came after routing.

Hold gap
--------

``make hold-gap`` on this build pairs all 32,226 endpoints at FF in func between the global-route estimate
(``8_1_grt.odb``) and the routed extraction (``8_route.odb`` with its SPEF); a negative gap is hold lost
to the routed wires::

  Endpoints                                Count     Min      P1      P5     P10     P25     P50     P75     P90     P95     P99     Max    Mean
  every endpoint                           32226   -52.2   -39.7   -34.2   -30.5   -10.8    -1.5    -0.8    -0.1     0.4     2.1     8.6   -8.27
  estimate under 30 ps                     12118   -11.2    -2.9    -1.9    -1.6    -1.1    -0.7    -0.3     0.4     1.0     2.5     7.6   -0.63
  SRAM inputs                                880   -20.5   -13.1    -8.7    -7.4    -5.7    -4.1    -2.7    -1.6    -0.7     1.0     5.4   -4.37
  SRAM data inputs                           768   -20.5   -12.5    -8.2    -6.9    -5.4    -4.0    -2.7    -1.5    -0.6     1.4     5.4   -4.17
  SRAM address inputs                         94   -14.7   -12.0   -10.6    -8.6    -7.1    -5.1    -3.1    -2.3    -1.9    -0.4    -0.0   -5.38
  SRAM enable inputs                          18   -14.0   -13.8   -13.2   -13.0   -10.3    -7.3    -4.9    -4.0    -3.4    -2.1    -1.7   -7.82

The widest gaps (-52 ps) are on the scan-enable inputs, whose estimates stand over 200 ps. Among the
endpoints within 30 ps of hold on the estimate, which the margins protect, the worst lost 11.2 ps and
the 1st percentile 2.9 ps, inside the 14 ps register margin at global route (``ROUTE_HOLD_MARGIN``); the
SRAM inputs lost up to 20.5 ps, inside their 26 ps (``ROUTE_SRAM_HOLD_MARGIN``). After routing no
register pin, output port or SRAM input stood under the post-route round's margins (8, 8 and 17 ps).

Sign-off
--------

::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=9991.8 wire_length_um=4.1868e+05 power_mw=41.993 setup_slack_ns=0.031755 hold_slack_ns=0.011005 ...

Setup at SS is +31.8 ps (``u_sdp.current_index[0]`` to ``u_sdp.sdp_armed[2]``), +114.1 ps at FF; hold at
FF is +11.0 ps in both modes, +15.7 ps at SS. The goals read setup 0.031755 ns (at least 0.02), hold
0.011005 ns (at least 0.005) and ``REVISION`` 12288 as the bench reads it. Mutants: 27 of 30 caught
(three survivors: ``~wlive`` stuck at 0 in ``u_ingress_fifo.wfull``, the SDP gate request stuck at 1,
and stream 1's ``queue_we`` stuck at 1 at its SRAM pin), 20 of 20 in control. Lines and branches 100%.
The DRC deck ran on 61 of the die's 304 windows, and its 20,116 markers in 15 rules that stock blocks
break too are not judged.

Own checks, all PASS: the trunk report in both modes at SS and FF (SRAM lead table: tile and queue write
pins 11.2 to 20.3 ps, SDP pin 8.5 ps), clock slew (41.7 ps at SS, 37.3 ps at FF), shares (76.7% of lclk
flops gated, 2.9% SLVT), SRAM hold (17.8 ps at FF, 815 buffers), scan shift (8 chains), worst paths, the
four-state check, numbered flops (0 of 11,641 without a register name) and the revision pairs (988
spares in 52 groups, 8 of 8 pairs whole, metal revision 8'h00). ``make base-sums`` wrote::

  base sums: final.odb sha256 e06aa86e583dac7a
  base sums: final.def sha256 56e1e4d8b2ba5d1f
  base sums: final.v sha256 72792d4ffb64d6b2

so that a metal-only fix on release 3.0 finds ``final.odb`` sha256 e06aa86e583dac7a, ``final.def``
sha256 56e1e4d8b2ba5d1f and ``final.v`` sha256 72792d4ffb64d6b2.

Revision trials
---------------

``make revision-trial`` ran inside the record, two trials side by side at two router threads each, each
bit moved alone from ``TIELO`` to ``TIEHI`` on its own copy of the final database with the commands of a
fix stage, and judged by sign-off's ``frozen`` check with only that bit's net excepted::

  revision trial: bit 0 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[0].u_bit.level); SIGNOFF PARTIAL; route 1677 s, frozen 126 s
  revision trial: bit 1 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[1].u_bit.level); SIGNOFF PARTIAL; route 1669 s, frozen 123 s
  revision trial: bit 2 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[2].u_bit.level); SIGNOFF PARTIAL; route 758 s, frozen 138 s
  revision trial: bit 3 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[3].u_bit.level); SIGNOFF PARTIAL; route 1402 s, frozen 149 s
  revision trial: bit 4 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[4].u_bit.level); SIGNOFF PARTIAL; route 1430 s, frozen 144 s
  revision trial: bit 5 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[5].u_bit.level); SIGNOFF PARTIAL; route 1416 s, frozen 158 s
  revision trial: bit 6 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[6].u_bit.level); SIGNOFF PARTIAL; route 814 s, frozen 136 s
  revision trial: bit 7 FAIL: TIELO to TIEHI; 0 routing violations; frozen fail (except u_cfg.g_revision[7].u_bit.level); SIGNOFF FAIL; route 1689 s, frozen 160 s
  revision trial: 7 of 8 bits moved alone with every other wire in place, failed: 7
  fail layer/M2: 1 changes: _058378_ (patch new at 43.906 116.82)

Bit 7's trial failed. Its route left no violation, but the detailed router, rerouting the whole bit net
from its new cell, laid a patch of M2 on ``_058378_`` (``_108790_/Y`` to ``_108793_/D``) at (43.906,
116.82) um, near the bit's load and some 5 um from the pair, outside the keep-outs, which cover only the
pair's unused cell and the gap between the cells. The same trial had passed on the development build,
whose neighbouring nets lay otherwise. The keep-outs therefore do not make a trial independent of the
router's repair along the bit net's whole route, and item 6 of release 3.0 is not met on this layout.

After the record, bit 7's trial was run once more on the record's final database with a copy of the
trial script, outside the tree, that keeps the bit net's wire instead of removing it (six router threads).
The router routed the net again all the same (4 violations on its first pass, 0 at the end), and the
``frozen`` check failed on the same patch::

  layer/M2: 1 changes: _058378_ (patch new at 43.906 116.82)

So the patch comes from the route at the bit's load, not from the removal of the old wire. The bit net's
one load is ``_108730_/A``, an ``INVx1_ASAP7_75t_L`` at (43.956, 116.910) um, and ``_058378_`` is driven by
``_108790_/Y``, an ``OA22x2_ASAP7_75t_L`` in the row below at (43.848, 116.640) um: the patch lies at the
OA22's output, across the row boundary from the inverter's input. Keeping the
bit nets' loads beside their pairs, inside the keep-outs, or keeping other nets off the loads' pins, are
the candidate fixes for the next build; neither has been built.

Release run and hand-off
------------------------

Sign-off's release run, ``signoff run signoff/mstg.toml --release -j 6 --out build/signoff/mstg_release``,
ran in a folder exported from commit 8d98a94 (the record's ``runs/signoff.csv`` committed) whose build
folder was the record's, beside the record's last trials::

  PASS  lock         3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS mstg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,859 s at six cores beside the trials and the hand-off, and its figures equal the record's
(setup 0.031755 ns, hold 0.011005 ns, power 41.993 mW).

``make handoff`` (``HANDOFF_COMMIT`` set to fc21321, since the export has no history), ``make
handoff-check`` and ``make handoff-check-cases`` ran in the record's export after its sign-off and own
checks, beside its trials. The read-back passed 16 of 16 views (``runs/signoff_14_base_handoff_check.txt``),
every timing view within 0.1 ps of sign-off: setup +31.8 ps and hold +15.7 ps at SS, setup +114.1 ps and
hold +11.0 ps at FF in func, and shift-mode hold +15.7 and +11.0 ps. The PHY model held every PHY port
within 0.4 ps of the PHY table at both corners. The planted faults were caught 22 of 22. The PHY table
(``runs/signoff_14_base_phy_timing.rst``) gives setup +38.3 ps at SS and hold +19.1 ps at FF
(``phy_lane_en[3]``, ``phy_blk_start``), the PHY row at 63.7 to 95.5 ps at SS, and the trunk report
(``runs/signoff_14_base_trunk_report.txt``) 313.3 ps of insertion and 50.0 to 73.2 ps of skew under the
regional gates at SS. ``make handoff-record RUN=signoff_14_base`` wrote those three files into the
export's ``runs/`` while the trials ran; they were copied to the tree and removed from the export, and
no stage of the record reads ``runs/``. ``make layout-picture spare-picture revision-picture`` drew
``runs/mstg_layout.png``, ``runs/mstg_spares.png`` and ``runs/mstg_revision.png`` from this layout, and
``make revision-picture-case`` refused the copy without bit 3's pair.

Further DRC draws
-----------------

``make drc-seeds`` ran sign-off's DRC on ten further draws of windows (``--seed`` 1 to 10, two at a time
on four cores each) on the record's layout in its export, after the release run, in 3,765 s. Each passed
(``PASS drc 3 of 3``). With the record's own draw::

  drc coverage: 230 of 304 windows checked by 11 draws; the 74 unchecked hold 86% of the SRAM area, 4% of the standard-cell area and 8% of the signal wire

So 74 windows, mostly over the SRAMs, were checked by the router alone (0 violations at each detailed
route).

What ran and what did not
-------------------------

``make prove`` and ``make prove-case`` are not part of the record; they passed in CI (``.ci/run``) at the
commits named in the README. No fault simulation ran (review row R15.7). The revision trial case on
release 2.0's layout (``make revision-trial-case``) ran outside this build in an earlier session. The
buffer counts by stage (``make buffer-stages``) ran on this build after its final views, from a commit
after the record's (51bd370), and read the stage databases only.
