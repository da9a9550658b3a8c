Release 3.0: the record build with bit buffers
==============================================

Run ``signoff_15_base`` is the record build of release 3.0 from commit dcb3160. It was one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads (``FLOW_THREADS=6 ROUTE_THREADS=6``) from an empty build folder,
in a folder made from that commit by ``git archive``, with no file changed while it ran. It gave SIGNOFF
PASS for ``mstg`` in both modes at SS and FF, 28 checks passed, the lock (limits and bench) compared and
``signoff/pending`` empty, with the goals on ``setup_slack_ns``, ``hold_slack_ns`` and ``bench_revision``
among the passed checks. Every own check passed, and the eight revision trials passed, each bit moved
alone with no other wire changed. The record renewed the row of ``mstg`` in ``runs/signoff.csv`` and
wrote ``flow/base_3_0.sha256``, both committed at c84b0b1. The whole run took 2 h 30 min, and ``make
signoff`` ended with exit status 0.

The record before it, ``signoff_14_base`` (``runs/signoff_14_base.rst``, an export of fc21321), passed
sign-off and every own check, but bit 7's revision trial moved a wire of another net. Commit dcb3160
changed two things and nothing else in the flow:

- Each bit net ends on a buffer of its own, ``u_cfg.g_revision[b].u_bit.u_level_buf``
  (``BUFx2_ASAP7_75t_L``), which the floorplan inserts between the bit net and the read logic and which
  stands between the pair's two tie cells, its input facing the unused cell. In ``signoff_14_base`` the bit
  net ran from the pair to a load in the read logic some 5 um away, and bit 7's trial, which routes the
  whole bit net again as a fix stage does, laid an M2 patch on ``_058378_`` beside that load. Now the
  whole bit net lies inside the group, and the keep-outs run from the unused cell to the buffer's input.
- The spare groups by unit are a table (``SPARE_UNIT_GROUPS``), release 1.2's 52 groups. A development
  build of the bit buffers through the spare stage, counting from the units' shares, gave 51, one fewer
  in the tile-load unit, because the numbered gates' units follow the placement.

The floorplan and placement logs of the record::

  revision: 8 bit buffers (BUFx2_ASAP7_75t_L) inserted, 8 tie pairs, their buffers and bit nets set dont_touch
  revision: group of 24 cells at 37.638 122.850 to 39.366 123.930 um, 0.00 um from the centre of the read logic
  revision: 24 routing obstructions over the unused cells of 8 pairs
  revision: 24 routing obstructions removed, 0 left in the block

Stages
------

::

  synth: 58519 logic cells (buffers and ties aside), 11641 flops, 5795 buffers
  flow: global_place took 496 s
  flow: cts took 1216 s
  cts: ss setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
  cts: ff setup WNS 100.7 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
  flow: shift_hold took 107 s
  shift hold: after repair ff setup WNS 4367.6 ps, hold WNS 14.9 ps, TNS 0.0 ps
  route: global route ss setup WNS -105.2 ps, TNS -922.3 ps, hold WNS 12.8 ps, TNS 0.0 ps
  route: 125 hold buffers at global route, 5798 in all
  route: after repair ss setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 28.6 ps, TNS 0.0 ps
  route: after repair ff setup WNS 93.2 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
  route: detailed route left 0 violations
  flow: route took 1619 s

Detailed routing started with no overflow, +4.2 ps of setup at SS and +14.1 ps of hold at FF on
global-route parasitics. Setup came out +26.7 ps after detailed routing, 22.5 ps over the global-route
figure, where ``signoff_14_base`` went from +15.7 to +31.7 ps.

Post-route stages::

  eco shift: routed ff setup WNS 4359.2 ps, TNS 0.0 ps, hold WNS 11.7 ps, TNS 0.0 ps
  eco shift: 1 delay buffers in front of 1 pins, 0 pins held back by setup
  eco shift: 1 cells added or resized, 2 nets to route again
  eco: routed ss setup WNS 26.7 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps
  eco: routed ff setup WNS 109.1 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
  eco: 7 SRAM clock pads
  eco: 1 delay buffers in front of 1 pins, 0 pins held back by setup
  eco: 16 cells added or resized, 28 nets to route again
  eco: detailed route left 0 violations
  eco: after the round ss setup WNS 26.7 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 109.1 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps
  eco setup: ss setup WNS 26.7 ps, at least 25 ps, no pass
  eco lead: 0 flavours changed, 0 pins outside their band
  eco report: shift mode after both rounds ff setup WNS 4359.2 ps, TNS 0.0 ps, hold WNS 11.7 ps, TNS 0.0 ps

The post-route rounds routed 2 and 28 nets again, the setup pass did not run (setup at SS over its 25 ps)
and the lead pass changed nothing, every gated SRAM pin reading inside its band on the routed extraction.

Buffers by stage
----------------

``make buffer-stages`` counts the buffers and delay cells of the final database by the first stage database
that holds each name, and those on the SRAM inputs' chains back to their drivers::

  Stage                                            Cells  On SRAM inputs
  synthesis and placement                           3541              87
  scan stitching                                      16               0
  clock tree and its hold repair                    4302             684
  shift-mode hold repair                            3035               0
  global route hold repair                           134               0
  detailed route                                       0               0
  post-route shift round                               1               0
  post-route functional round                         16               1
  final views                                          0               0
  total                                            11045             772

The post-route rounds added 17 cells: the shift round's delay buffer, and in the functional round 7 SRAM
clock pads, 1 delay buffer and 8 more buffers of the round's repair. ``signoff_14_base`` added 20, and
release 2.0's rounds 849. The SRAM inputs have 772 buffers, 1 of them from after routing, against 815 in
``signoff_14_base`` and 987 in release 2.0. The count includes the eight bit buffers, which the floorplan
inserts and the first row counts.

Hold gap
--------

``make hold-gap`` on this build pairs all 32,226 endpoints at FF in func between the global-route estimate
(``8_1_grt.odb``) and the routed extraction (``8_route.odb`` with its SPEF)::

  Endpoints                                Count     Min      P1      P5     P10     P25     P50     P75     P90     P95     P99     Max    Mean
  every endpoint                           32226   -37.0   -25.1   -20.1   -16.3    -7.1    -1.6    -0.8    -0.3     0.1     1.6     7.3   -4.93
  estimate under 30 ps                     12072   -11.2    -4.1    -2.5    -1.8    -1.2    -0.8    -0.4     0.1     0.6     2.1     7.0   -0.83
  SRAM inputs                                880   -16.6   -13.0    -8.3    -7.1    -5.7    -4.4    -3.1    -1.9    -1.0     1.3     4.4   -4.52
  SRAM data inputs                           768   -16.6   -12.0    -7.4    -6.6    -5.4    -4.3    -3.1    -1.8    -0.9     1.5     4.4   -4.29
  SRAM address inputs                         94   -15.6   -13.7   -11.7    -9.3    -7.3    -6.1    -3.1    -2.4    -1.9    -0.3     0.3   -5.91
  SRAM enable inputs                          18   -16.0   -15.3   -12.6   -11.4    -9.3    -7.2    -5.2    -2.6    -2.4    -2.1    -2.1   -7.29

Among the endpoints within 30 ps of hold on the estimate the worst lost 11.2 ps, inside the 14 ps register
margin at global route, and the SRAM inputs lost up to 16.6 ps, inside their 26 ps. After routing no
register pin or output port stood under the post-route round's 8 ps, and one SRAM input stood under its
17 ps (one buffer in the round).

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
  figures: ... cell_area_um2=9981.9 wire_length_um=4.1751e+05 power_mw=41.971 setup_slack_ns=0.02669 hold_slack_ns=0.00884 ...

Setup at SS is +26.7 ps (output ``phy_lane_en[1]``), +109.1 ps at FF. Hold at FF is +8.8 ps in func
(``u_sideband.port_table[353]_reg/SI``) and +11.7 ps in shift, and +20.8 ps at SS. The goals read setup
0.02669 ns (at least 0.02), hold 0.00884 ns (at least 0.005) and ``REVISION`` 12288 as the bench reads it.
Mutants: 27 of 30 caught, the same three survivors as before, 20 of 20 in control. Lines and branches
100%. IR drop 0.79% (VSS), power 41.97 mW at the workload at SS, 70,960 placed cells, 9,982 um2 of
cells. The DRC deck ran on 61 of the die's 304 windows.

Own checks, all PASS: the trunk report in both modes at SS and FF (SRAM lead: tile and queue write pins
10.4 to 17.8 ps, SDP pin 12.0 ps), clock slew (44.4 ps at SS, 36.0 ps at FF), shares (76.7% of lclk flops
gated, 2.9% SLVT), SRAM hold (22.6 ps at FF, 772 buffers), scan shift (8 chains), worst paths, the
four-state check, numbered flops (0 of 11,641 without a register name) and the revision pairs (988 spares
in 52 groups, 8 of 8 pairs whole, metal revision 8'h00). The queue write pin of stream 3 leads by 10.4 ps,
0.4 ps inside its band. ``make base-sums`` wrote::

  base sums: final.odb sha256 903578ff80a5e7c6
  base sums: final.def sha256 f91a4ecc87737b4c
  base sums: final.v sha256 5e35aa2da823ec9c

Revision trials
---------------

``make revision-trial`` ran inside the record, two trials side by side at two router threads each, each
bit moved alone from ``TIELO`` to ``TIEHI`` on its own copy of the final database with the commands of a
fix stage, and judged by sign-off's ``frozen`` check with only that bit's net excepted::

  revision trial: bit 0 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[0].u_bit.level); SIGNOFF PARTIAL; route 974 s, frozen 144 s
  revision trial: bit 1 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[1].u_bit.level); SIGNOFF PARTIAL; route 1001 s, frozen 148 s
  revision trial: bit 2 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[2].u_bit.level); SIGNOFF PARTIAL; route 745 s, frozen 137 s
  revision trial: bit 3 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[3].u_bit.level); SIGNOFF PARTIAL; route 746 s, frozen 137 s
  revision trial: bit 4 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[4].u_bit.level); SIGNOFF PARTIAL; route 758 s, frozen 138 s
  revision trial: bit 5 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[5].u_bit.level); SIGNOFF PARTIAL; route 748 s, frozen 137 s
  revision trial: bit 6 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[6].u_bit.level); SIGNOFF PARTIAL; route 772 s, frozen 157 s
  revision trial: bit 7 PASS: TIELO to TIEHI; 0 routing violations; frozen pass (except u_cfg.g_revision[7].u_bit.level); SIGNOFF PARTIAL; route 784 s, frozen 155 s
  revision trial: 8 of 8 bits moved alone with every other wire in place

Every trial routed clean, and the ``frozen`` check found no wire, via or cell of another net changed. The
routes took 745 to 1,001 s, against 758 to 1,689 s in ``signoff_14_base``, whose bit nets were routed
again out to their loads. Bit 7, whose trial failed there, passed here. The trials show one direction
only, setting a bit from the base; clearing it again after a fix is not tried (review row R16.5).

Release run and hand-off
------------------------

Sign-off's release run, ``signoff run signoff/mstg.toml --release -j 6 --out build/signoff/mstg_release``,
ran in a folder exported from commit c84b0b1 (the record's ``runs/signoff.csv`` committed) whose build
folder was the record's, after the record had ended::

  PASS  lock         3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS mstg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,940 s at six cores beside the hand-off, the DRC draws and CI, and its figures equal the
record's (setup 0.02669 ns, hold 0.00884 ns, power 41.971 mW).

``make handoff`` (``HANDOFF_COMMIT`` set to dcb3160, since the export has no history), ``make
handoff-check`` and ``make handoff-check-cases`` ran in the same export of c84b0b1, whose read-back holds
the buffer test (commit f307515). The read-back passed 16 of 16 views
(``runs/signoff_15_base_handoff_check.txt``), every timing view within 0.1 ps of sign-off: setup +26.7 ps
and hold +20.8 ps at SS, setup +109.1 ps and hold +8.8 ps at FF in func, and shift-mode hold +25.0 and
+11.7 ps. The spare list's read-back found 988 spares in 52 groups and 8 of 8 revision pairs whole, each
bit net on its buffer. The PHY model held every PHY port within 0.5 ps of the PHY table at both corners.
The planted faults were caught 23 of 23, among them the new case of bit 5's buffer removed::

  case handoff_spares_revision_bypassed: caught, spares.csv FAIL: bit net u_cfg.g_revision[5].u_bit.level of revision bit 5 ends on _108657_ (INVx1_ASAP7_75t_L), not a BUFx2_ASAP7_75t_L named u_level_buf (10 s)

The PHY table (``runs/signoff_15_base_phy_timing.rst``) gives setup +26.7 ps at SS (``phy_lane_en[1]``)
and hold +21.2 ps at FF (``phy_blk_start``), and the PHY row at 62.7 to 92.7 ps at SS. The trunk report
(``runs/signoff_15_base_trunk_report.txt``) gives 318.6 ps of insertion (under ``g_gate[3]``) and 35.6 to
70.7 ps of skew under the regional gates at SS. ``make handoff-record RUN=signoff_15_base`` wrote those
three files into the export's ``runs/``, from where they were copied to the tree. ``make layout-picture
spare-picture revision-picture`` drew ``runs/mstg_layout.png``, ``runs/mstg_spares.png`` and
``runs/mstg_revision.png`` from this layout, and ``make revision-picture-case`` refused the copy without
bit 3's pair.

Further DRC draws
-----------------

``make drc-seeds`` ran sign-off's DRC on ten further draws of windows (``--seed`` 1 to 10, two at a time
on four cores each) on the record's layout from the export of c84b0b1, beside the release run and CI, in
3,613 s. Each passed (``PASS drc 3 of 3``). With the record's own draw::

  drc coverage: 232 of 304 windows checked by 11 draws; the 72 unchecked hold 84% of the SRAM area, 4% of the standard-cell area and 8% of the signal wire

So 72 windows, mostly over the SRAMs, were checked by the router alone (0 violations at each detailed
route).

What ran and what did not
-------------------------

``make prove`` and ``make prove-case`` are not part of the record; they passed in CI (``.ci/run``) at the
commits named in the README. No fault simulation ran (review row R15.7). The revision trial case on
release 2.0's layout (``make revision-trial-case``) did not run on this build. The own check of the
revision pairs in the record is dcb3160's, which looks at the tie cells alone; the read-back of the
buffers (commit f307515) ran on this layout in ``make handoff-check`` and its planted case in ``make
handoff-check-cases``. ``make buffer-stages`` ran after the final views from the export of c84b0b1 and
read the stage databases only.
