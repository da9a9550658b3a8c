Release 4.0: the record build of the mended accumulator, stop, parser and models
================================================================================

Run ``signoff_17_base`` is the record of release 4.0. Its layout was built by one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads (``FLOW_THREADS=6 ROUTE_THREADS=6``) from an empty build folder, in a
folder made from commit 5405ab2 by ``git archive``. That run's sign-off failed on two items that are no input
of any stage (the crossing entry of the live flags and the SRAM models), and it was stopped. Commit 7540d28
mends both, and ``make signoff SIGNOFF_FLAGS=--record`` in a folder made from it, on the same build folder,
ran synthesis again (the stage's inputs had changed in RTL comments and assertions), got the same netlist
byte for byte, ran no other stage, and signed the layout off:

::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock of limits compared (2 of 2), ``signoff/pending`` empty and the goals on ``setup_slack_ns``
(+31.8 ps), ``hold_slack_ns`` (+8.3 ps) and ``bench_revision`` (16384) among the passed checks. The run renewed
the row of ``mstg`` in ``runs/signoff.csv`` and wrote ``flow/base_4_0.sha256``, both committed at 6e25219.

Attempts
--------

The first attempt, an export of cea1c3c, stopped in the place stage. Repair reached -31.2 ps with the step
of a rate write as the worst endpoint, and the placement check then failed on the revision group::

  0* |  0 |   0 |  0 | 0 |   0 | +0.0% | -224.154 | -20663.0 | -21422.0 | 258 | g_stream\[3\].u_stream.written_step\[23\]_reg/D
  final | 2 | 811 | 66 | 2 | 122 | +0.1% | -31.242 | -12741.1 | -199.0 | 15 | g_stream\[2\].u_stream.written_step\[23\]_reg/D
  [WARNING DPL-0011] Padding check failed (4).
   u_cfg.g_revision\[0\].u_bit.u_tielo
  [ERROR DPL-0033] detailed placement checks failed.

The subtraction from the bus launched in the late ``u_cfg`` region and was captured on the early multiplexer
branch. Commit 5405ab2 registers only the written value and its offset on the ungated clock and sums the
terms at the take edge in the stream's own region. The padding failure came from a tap cell in the two-site
gap between two slots of the revision group, and the group's search now treats a fixed cell within a slot's
padding as an obstacle (review rows R18.6 and R18.7).

The second attempt, an export of 5405ab2, built the layout below. Its sign-off failed on two items::

  FAIL  crossings    7 of 9 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_count_handshake.slive_reg (auxclk) to
             u_topo_handshake.u_source_sync.meta[1]_reg (lclk)
        fail reset/u_ingress_fifo.wlive_reg: u_ingress_fifo.wlive_reg, u_topo_handshake.dlive_reg: matches no
             crossing that an earlier entry has not taken
  ERROR macros       12 of 15 items passed
        error model/fakeram_256x64: the model cannot be read: %Error: rtl/models/fakeram_256x64.sv:22:41:
             Can't find definition of scope/variable: 'mstg'

Synthesis merges the live flags that one clock loads from one reset, so the netlist has no
``u_ingress_fifo.wlive_reg`` or ``u_topo_handshake.dlive_reg``, and ``u_count_handshake.slive_reg`` carries the
topology handshake's destination flag. The entry keeps release 3.0's five flops, with a reason that names
each merge. The models had read the block's ``scan_en`` by the upward name ``mstg.scan_en``, which sign-off's
``macros`` check, building each model alone, cannot resolve. The functional-mode check is an assertion in the
SRAM wrappers again (review rows R18.5 and R18.8). The run was stopped after these results, during its
revision trials.

Stages
------

From the second attempt's logs::

  synth: 60928 logic cells (buffers and ties aside), 11951 flops, 5805 buffers
  flow: global_place took 591 s
  place: final | 1 | 308 | 8 | 0 | 39 | +0.0% | 0.121 | -12685.0 | 0.0 | 0 | g_stream\[2\].u_stream.rate_step\[22\]_reg/D
  cts: ss setup WNS 16.4 ps, TNS 0.0 ps, hold WNS 11.9 ps, TNS 0.0 ps
  cts: ff setup WNS 107.1 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
  cts: 2626 hold buffers
  flow: cts took 1422 s
  route: global route ss setup WNS -108.6 ps, TNS -1250.0 ps, hold WNS 21.4 ps, TNS 0.0 ps
  route: 139 hold buffers at global route, 5847 in all
  route: after repair ss setup WNS 12.2 ps, TNS 0.0 ps, hold WNS 29.5 ps, TNS 0.0 ps
  route: after repair ff setup WNS 107.8 ps, TNS 0.0 ps, hold WNS 13.8 ps, TNS 0.0 ps
  route: detailed route left 0 violations
  flow: route took 1932 s
  eco shift: routed ff setup WNS 4365.7 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -2.4 ps
  eco shift: 4 cells added or resized, 8 nets to route again
  eco: routed ss setup WNS 34.0 ps, TNS 0.0 ps, hold WNS 24.4 ps, TNS 0.0 ps
  eco: 6 delay buffers in front of 5 pins, 0 pins held back by setup
  eco: 28 cells added or resized, 45 nets to route again
  eco: after the round ss setup WNS 31.7 ps, TNS 0.0 ps, hold WNS 24.4 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 123.1 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps

The rate terms were the worst endpoints at placement (+0.1 ps with the planned arrivals) and then left the
top of the list: the tree stage ended at +16.4 ps with ``phy_lane_en[2]``, and the routed layout at +31.8 ps
with ``u_slot_mux.sdp_vmark[1]`` to ``u_sdp.sdp_more[1]``. The -2.4 ps of hold at FF after routing lay on a
path within one functional clock, which the main round repaired, as the shift round leaves such paths to it.
The post-route rounds added or resized 32 cells and routed 53 nets again.

Sign-off and own checks
-----------------------

The sign-off of the run on 7540d28::

  PASS  crossings    9 of 9 items passed
  PASS  macros       15 of 15 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 11 (all): rtl/mstg_clock_gate.sv:10: ... test_en stuck at 1 at pin SE of
                g_stream[3].u_stream.u_queue_ram.u_gate_write.u_icg
  PASS  gatesim      24 of 24 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants reach 26 of 30 (the bar) and 19 of 20 in control. The queue write gate's test enable stuck at 1 is
a survivor again, since its check is now an assertion in the SRAM wrappers, which the mutant run reads
without (review row R18.8).

Every own check passed but one. The revision pair read-back found all eight pairs whole but stopped its
search for bit 6's read register at 12 cells, one short::

  FAIL: bit net u_cfg.g_revision[6].u_bit.level of revision bit 6 reaches no register within 12 gates

The bits reach ``u_cfg.rsp_value[b]`` through 6 to 13 cells on this layout. With the search at 20 cells
(commit 3bb8c7f) the read-back passed 8 of 8 on the same final database, and its planted case (commit
5609eac, which judges the verdict line, since OpenROAD's exit status is 0 for a failing read-back) failed
against metal revision 8'hff as it must. The trunk report passed in both modes at both corners (insertion
328.9 ps, skew under a gate 26.0 to 75.0 ps, PHY row 63.2 to 90.6 ps, SRAM leads 11.0 to 20.6 ps and the
SDP pin 0.3 ps at SS), as did the clock slew (44.5 ps SS, 38.0 ps FF), the shares (77.2% gated, 3.9% SLVT),
the SRAM input hold (17.7 ps at FF), the scan shift, the four-state check and the numbered flops.

The test views passed but for the hold classes' planted case, which failed, so that ``make signoff`` failed:
the case named the hold buffer ``hold10302``, which this layout does not have (a rebuild of the same layout
from commit cf4bf33, equal in ``final.def`` and ``final.v``, numbers its hold buffers from ``hold12224``, and
the case stopped there with ``case: no hold10302 in the database``). The other test views::

  atpg: PASS, test coverage 97.04%, fault coverage 95.17%, 3032 patterns, aborted 0.09%
  pattern sim: PASS, 17 patterns, 0 mismatches; 531 faults, 315 detected seen failing (28 from known starts
               only), 216 others matching (17 with unknown bits)
  GATES PASS (RTL, synthesis and final netlists)
  unplanted: PASS  bench  17 of 17; 7 of 7 wrong run decisions FAIL

The revision trials::

  revision trial: 8 of 8 bits moved alone with every other wire in place
  revision trial: clear bit 0 PASS: TIEHI to TIELO; 0 routing violations; frozen pass against the set trial
  (bits 1, 2 and 3 alike)

The clears of bits 4 to 7 have no result: the run was stopped before they ended.

Release run and hand-off
------------------------

The hand-off and the release run ran in an export of commit 6e25219 (the record's ``runs/signoff.csv`` and
``flow/base_4_0.sha256``) on a copy of the record's build folder, beside the record's test views and trials.
``make handoff`` wrote 18 views, ``make handoff-check`` read them back 18 of 18 (every timing figure within
0.1 ps of sign-off's, the pattern file through the hand-off netlist), and ``make handoff-check-cases`` caught
25 of 25 planted faults. The release run failed on one check::

  FAIL  rtl          4 of 6 items passed, 2490 s
        fail registers: 1446 of 12072 registers' next states differ from the RTL: ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL mstg (not signed off): 28 passed; failed: rtl

Its first reading of the RTL (``rtl/read_slang-written/read.log``) ended with no output, twice, and the
fallback reading does not match the netlist, as in release 1.2's release run (``signoff_08_spares``). The
record's sign-off passed ``rtl`` 7 of 7 on the same netlist, and ``signoff run signoff/mstg.toml --only rtl``
in the release export, with the machine less loaded, passed 7 of 7 in 310 s::

  PASS  rtl          7 of 7 items passed, 310 s
          note: not a full proof: 1 of 37550 compare points rest on 20000 random cycles (u_sideband.msg_length[5])

A whole release run that passes is open.

Figures
-------

==================================  ==================================  ==================================
Figure                              Release 3.0 (``signoff_15_base``)   Release 4.0 (``signoff_17_base``)
==================================  ==================================  ==================================
setup WNS, func SS                  +26.7 ps (``phy_lane_en[1]``)       +31.8 ps (``sdp_vmark[1]`` to
                                                                        ``sdp_more[1]``)
hold WNS, func FF                   +8.8 ps                             +8.3 ps (``host_tdata[10]`` input)
hold WNS, shift FF                  +11.7 ps                            +11.1 ps
PHY output setup, SS                +26.7 ps                            +39.7 ps
lclk insertion, SS                  318.6 ps                            328.9 ps
skew under a regional gate, SS      35.6 to 70.7 ps                     26.0 to 75.0 ps
SRAM leads, tile and queue write    10.4 to 17.8 ps (SDP 12.0)          11.0 to 20.6 ps (SDP 0.3)
SRAM input hold, FF                 22.6 ps, 772 buffers                17.7 ps, 797 buffers
hold buffers, tree and GRT          2,638 and 125                       2,626 and 139
cells added after routing           17                                  32 (53 nets routed again)
clock slew, SS and FF               44.4 and 36.0 ps                    44.5 and 38.0 ps
gated share, SLVT share             76.7%, 2.9%                         77.2%, 3.9%
IR drop, VDD                        0.79%                               0.51%
power, workload SS                  41.97 mW                            43.18 mW
logic cells after synthesis         58,519                              60,928
cell area                           9,981.9 um2                         10,408.7 um2
mutants, all and control            27/30, 20/20                        26/30, 19/20
==================================  ==================================  ==================================

The SRAM figures (timing, power, drop) rest on their typical-only views and are estimates. The DRC deck ran
on 61 of the die's 304 windows, as sign-off draws them, and no further draws were made.
