Bingley-MSTG release notes
==========================

Every release of ``mstg`` is one flat ASAP7 level with the same ports,
clocks, memories, outline and locked limits. Each was signed off by one
``make signoff`` run, whose record in ``runs/`` carries the run's name, and
each stays buildable at its commit. Release 1.3 is a metal-only fix on
release 1.2, release 1.4 keeps that fix as an ECO on release 1.2's tree, and
release 2.1 is a metal-only fix on release 2.0 in that ECO form. Releases
2.0 and 3.0 are new bases, and each folds the fix before it into its RTL.

=======  =======  =======================  ==================================================  ===========  ===========  =======
Release  Commit   Record run               Change                                              Setup at SS  Hold at FF   Power
                                                                                               (ps)         func, shift  (mW)
                                                                                                            (ps)
=======  =======  =======================  ==================================================  ===========  ===========  =======
1.0      52c6c65  ``signoff_06_release``   first signed-off layout                             +15.9        +8.4, +6.3   63.50
1.1      cc6905e  ``signoff_07_recovery``  SRAM clock gates                                    +22.6        +8.0, +4.3   41.27
1.2      f3a66f7  ``signoff_08_spares``    spare cells and decaps                              +23.6        +8.3, +8.4   41.42
1.3      624c717  ``signoff_09_nak``       NAK for a wrong length, as a metal fix              +23.5        +8.3, +8.4   41.42
1.4      0095205  ``signoff_10_eco``       release 1.3's fix as an ECO of the tree             +23.5        +8.3, +8.4   41.42
2.0      dfb0025  ``signoff_11_base``      new base with the NAK and ``REVISION``              +7.3         +8.0, +1.7   41.51
2.1      100eb39  ``signoff_12_crcnak``    NAK of reason 03 for a bad CRC8, metal fix          +7.3         +8.0, +1.8   41.51
3.0      dcb3160  ``signoff_15_base``      new base with the CRC NAK, registered run decision  +26.7        +8.8, +11.7  41.97
4.0      5405ab2  ``signoff_17_base``      new base mending the accumulator, stop and parser   +31.8        +8.3, +11.1  43.18
=======  =======  =======================  ==================================================  ===========  ===========  =======

Power is sign-off's figure at the workload at SS. The commit is the one that
the record build was made from; each release itself is the later commit whose
message begins with its name, which adds the record's figures and documents.
Release 4.0's layout was built from 5405ab2 and signed off from 7540d28 on the
same build (see below).

Release 4.0
-----------

Release 4.0 is a new base of the same block, in every layer. It mends five
defects of release 3.0 that were shown at the ports, and carries release
3.0.1's test views, which were never released on their own:

- The rate accumulator follows its definition at every step. A running
  cycle adds ``m_now`` or ``step_now``, the terms of that cycle one edge
  behind M and N, and the next decision is summed from ``acc`` with
  look-ahead terms that a write of M or N sets at the edge that takes it,
  from the written value that the ungated clock registered from the bus one
  edge before. A stream that does not run judges ``acc`` against the next
  step at every edge. In release 3.0 a stopped stream's terms waited for the
  next gated edge, and for two steps after a write to a running stream the
  sum and the decision used different terms, so a start after rate writes
  or a raised N could leave ``acc`` outside [0, N) for up to 2^24 steps.
- Gate control passes the edge after every write to a stream
  (``write_tail``). It moves a stopped stream's terms to a written M or N,
  and it commits a queue word that the stream finished in the cycle of a
  stop, which release 3.0 held until the next write, tile load or restart
  and then sent, at times while the stream was off.
- The parser takes no header while a read is under way, so a count or an
  ``ERRORS`` bit never moves before a read ahead of it samples.
- The SRAM models carry no clock gate check, so the scan shift simulates
  with no option. Each SRAM wrapper asserts that the macro's clock rises
  only with its enable high while ``scan_en`` is 0, so an SRAM gate held
  open or with its test enable stuck at 1 fails a simulation of the RTL in
  functional mode, and the gate bench checks every SRAM clock edge on the
  netlists.
- The crossing entry of the live flags gives a true reason for each flop:
  synthesis merges the flags that one clock loads from one reset, so five
  flops carry the six flags that cross.
- ``REVISION`` reads 0x00004000 (base revision 8'h40, metal revision 8'h00).
- The interface settles thirteen open or wrong statements: the words that
  reach the queue at a stop, ``phy_tx_data`` in the first cycle of an lclk
  reset, the end of a reply, an SDP descriptor written while its SDP is due,
  ``LANES``, the sideband copy's 1 us, the first frame count, an early
  strobe, the AUX reset's replies, ``HTOTAL`` and ``VTOTAL`` written below
  the position, the SDP start (7 lclk cycles), and the row of a long
  sideband message.

Its record, ``signoff_17_base``, came in two steps on one build folder
(``runs/signoff_17_base.rst``). One ``make signoff SIGNOFF_FLAGS=--record`` at
six threads from an empty build folder, in an export of commit 5405ab2, built
the layout. Its sign-off failed on the crossing entry and the SRAM models,
which no stage reads, and it was stopped. ``make signoff
SIGNOFF_FLAGS=--record`` in an export of commit 7540d28 on the same build
folder got the same netlist from synthesis, ran no other stage, and gave
SIGNOFF PASS for ``mstg`` with 28 checks, the goals on ``setup_slack_ns``
(+31.8 ps), ``hold_slack_ns`` (+8.3 ps) and ``bench_revision`` (16384) among
them. Every own check passed but the revision pair read-back, whose search
stopped one cell short of bit 6's read register; with a deeper search it
passed on the same layout. The eight set trials passed, the hand-off was
read back 18 of 18 with 25 of 25 planted faults caught, and the clears of
bits 0 to 3 passed. Its release run failed on the ``rtl`` check, whose first
reading of the RTL ended with no output under load, while the same check
alone passed 7 of 7, so a passing release run is still open.

Release 4.0 against release 3.0, from runs ``signoff_17_base`` and
``signoff_15_base``:

============================  ===================================  ===================================
Figure                        Release 4.0                          Release 3.0
============================  ===================================  ===================================
Sign-off                      PASS, ``mstg`` 28 checks             PASS, ``mstg`` 28 checks
Setup slack, func, SS         +31.8 ps                             +26.7 ps
Hold slack, func, FF          +8.3 ps                              +8.8 ps
Hold slack, shift, FF         +11.1 ps                             +11.7 ps
Power, workload at SS         43.18 mW                             41.97 mW
Logic cells after synthesis   60,928                               58,519
Starting utilization          54.21%                               within 53 +/- 0.5%
Mutants                       26 of 30, 19 of 20                   27 of 30, 20 of 20
Test coverage, stuck-at       97.04%                               96.88% (``views_16_dev``)
Cells added post-route        32, 53 nets routed again             17, 30 nets routed again
============================  ===================================  ===================================

Release 3.0
-----------

Release 3.0 is a new base of the same block, in every layer. It folds
release 2.1's CRC8 NAK into the RTL and mends what releases 2.0 and 2.1 left
for the next base:

- A LINK_ADDRESS or ENUM_PATH_RESOURCES request whose body CRC8 fails, in a
  message that is otherwise well formed with a ``body_length`` of at least 2,
  is answered with the NAK of reason 03 by the RTL itself, exactly as the
  patches of ``eco/crcnak/`` gave it, and ``reply_crc`` is an ordinary
  register on a scan chain. ``tb/`` is release 2.1's bench, and the lock now
  holds it. ``eco/crcnak/``, ``signoff/mstg_crcnak.toml`` and
  ``flow/base_2_0.sha256`` have left the tree, and release 2.1 stays
  buildable at commit 100eb39.
- ``REVISION`` reads 0x00003000 (base revision 8'h30, metal revision 8'h00).
- Each stream's run decision is a register: ``run_gate[s]`` in gate control
  and ``run_copy[17:0]`` in the stream, 76 flops on the ungated lclk, which
  load the decision for the pointers and ``stream_on`` after the edge. Each
  copy enables at most 32 flops, where release 2.1's combinational ``run``
  reached some 120 formatter registers of a stream through buffers, one of
  them driving 75. ``make prove`` shows by k-induction, with the three clocks
  free and the clock gates' latch modelled, that every copy equals
  ``stream_on && level < 120`` at every step after reset, and ``make
  prove-case`` shows the proof failing with the copies moved to the stream's
  gated clock.
- Hold before detailed routing is repaired with measured margins. The
  repair on global-route parasitics keeps 14 ps at registers and 26 ps at
  SRAM inputs, which are the post-route round's margins with the widening
  from the global-route estimate to the routed extraction that the hold gap
  table of release 2.0's build gave (``make hold-gap``). SRAM inputs are
  repaired as if each gated SRAM clock pin were already padded to the late
  end of its band, so that the post-route round should need few buffers, and
  that round routes only the nets that it changes.
- Shift-mode hold gets a margin at its cause. The shift flow constraints
  take the port reference from every register, and the ECO rounds buffer
  output ports, where release 2.1's worst shift-mode hold was.
- Each revision bit net ends on a buffer of its own,
  ``u_cfg.g_revision[b].u_bit.u_level_buf``, placed between the pair's two
  tie cells, and the path from the unused cell to the buffer is kept free
  of other nets by routing obstructions from global routing until just
  before the final views, which hold none. ``make revision-trial`` flips
  each bit alone on a copy of the final database and judges it with
  sign-off's ``frozen`` check.
- The spare groups by unit are a table, release 1.2's 52 groups, since the
  count from the units' shares moved with placement.
- The hand-off is of the tree's own layout (``build/flow``) with no fix, and
  the next metal-only fix starts from ``flow/base_3_0.sha256``
  (*Bingley-MSTG integration notes*, *Metal-only fixes*).

Its first record build, ``signoff_13_base``, an export of commit 84e068c,
stopped in the post-route round with three registers of the slot
multiplexer under 0 ps of hold at FF (``runs/signoff_13_base.rst``).
Commits f6a90d1 and f445d1a widened the shift-mode margins and let the
round's second pass take any pin under its margin, and commit fc21321 added
a lead pass that reads each gated SRAM pin on the round's routed extraction
and mends its lead by its branch buffers' flavours.

The second record build, ``signoff_14_base`` (an export of fc21321,
``runs/signoff_14_base.rst``), gave SIGNOFF PASS with every own check
passing, and its release run and hand-off passed, but bit 7's revision trial
failed. Its bit net ran from the pair to a load in the read logic some 5 µm
away, and routing the net again from the other cell laid an M2 patch on
``_058378_`` beside that load. Commit dcb3160 ends each bit net on a buffer
of its own between the pair's cells, so that a fix routes the bit net again
only inside the group, and fixes the spare groups by unit as a table.

The record build of release 3.0, ``signoff_15_base``, was one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a
folder made from commit dcb3160 by ``git archive``, with no file changed
while it ran (``runs/signoff_15_base.rst``). It gave SIGNOFF PASS for
``mstg`` with 28 checks passed, the lock of limits and bench compared and
``signoff/pending`` empty, the goals on ``setup_slack_ns`` (+26.7 ps),
``hold_slack_ns`` (+8.8 ps) and ``bench_revision`` (12288) among them.
Every own check passed, all eight revision trials passed sign-off's
``frozen`` check with only their bit's net excepted, and ``make signoff``
ended with exit status 0 after 2 h 30 min. The record's
``runs/signoff.csv`` and ``flow/base_3_0.sha256`` are in commit c84b0b1.

Sign-off's release run, ``signoff run signoff/mstg.toml --release`` in a
folder exported from commit c84b0b1 on the same build, gave
SIGNOFF PASS with 29 checks passed, ``record`` among them.
``make handoff``, ``make handoff-check`` (16 of 16 views) and ``make
handoff-check-cases`` (23 of 23 planted faults caught) ran on the record's
layout from the same export, and all ten further DRC draws (``make
drc-seeds``) passed; with the record's own draw they cover 232 of the 304
windows, and the 72 unchecked hold 84% of the SRAM area, 4% of the
standard-cell area and 8% of the signal wire.

Release 3.0 against release 2.1, from runs ``signoff_15_base`` and
``signoff_12_crcnak``:

============================  ===================================  ===============================================
Figure                        Release 3.0                          Release 2.1
============================  ===================================  ===============================================
Sign-off                      PASS, ``mstg`` 28 checks             PASS, ``mstg_crcnak`` 29 checks and ``mstg`` 28
Setup slack, func, SS         +26.7 ps (``phy_lane_en[1]``)        +7.3 ps (``q_wptr[1]`` to ``aligned_bits[57]``
                                                                   of stream 0)
Hold slack, func, FF          +8.8 ps                              +8.0 ps
Hold slack, shift, FF         +11.7 ps                             +1.8 ps (output ``host_rsp_tdata[61]``)
Power, workload at SS         41.97 mW                             41.51 mW
Logic cells after synthesis   58,519                               57,885
Hold buffers, tree            2,638 func, 3,035 shift              924 func, 780 shift
Hold buffers, global route    125 (5,798 in all)                   72 (1,776 in all)
Buffers added post-route      1 shift round, 16 main round (7      13 shift round, 807 main round, 29 SRAM pass
                              SRAM pads, 1 hold buffer)
Nets routed again post-route  2 shift round, 28 main round         every signal net
SRAM-input buffers            772 (1 after routing)                987
Revision trials               8 of 8                               none (release 2.1's fix moved 2 other nets)
============================  ===================================  ===============================================

Release 2.1
-----------

Release 2.1 is the first metal-only fix on release 2.0. A LINK_ADDRESS or
ENUM_PATH_RESOURCES request whose body CRC8 fails, in a message that is
otherwise well formed and has a ``body_length`` of at least 2, is answered
with the NAK of reason 03 when no reply is busy, and ``REVISION`` reads
0x00002001. The tree stays release 2.0, and ``eco/crcnak/`` holds the RTL,
model, testbench and specification changes as patches, the fix stage and
its make rules. The fix wires 15 spares of the sideband's groups 44 and 46,
one of them the flop that holds ``reply_crc``, moves revision bit 0 to its
TIEHI, and adds, moves, resizes or removes no cell (*Release 2.1 metal-only
fix*).

Its record run, ``signoff_12_crcnak``, was one ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in an export of commit
45b3539. It rebuilt release 2.0 EQUAL to ``flow/base_2_0.sha256``, the
first build of one commit compared with release 2.0's record, and gave
SIGNOFF PASS for ``mstg`` (28 checks) and ``mstg_crcnak`` (29 checks) with
every own check passing on both layouts. The fixed layout keeps release
2.0's setup, functional hold, power and clock figures within 0.3 ps and
0.01 mW, and its shift-mode hold moves from +1.7 to +1.8 ps at FF and from
+17.2 to +20.8 ps at SS (``runs/signoff_12_crcnak.rst``).

Release 2.0
-----------

Release 2.0 is a new base of the same block. It folds release 1.3's
sideband NAK into the RTL and mends what releases 1.2 to 1.4 left for the
next base:

- The sideband NAK (a LINK_ADDRESS or ENUM_PATH_RESOURCES request of the
  wrong body length is answered with a NAK) is the RTL's own function, and
  ``eco/nak/`` and its configuration ``mstg_nak`` are gone.
- ``REVISION`` (host address 0x009, read-only) gives the base revision 8'h20
  from the RTL and a metal revision from eight pairs of tie cells, which a
  metal-only fix can change one bit at a time (*Bingley-MSTG interface*, and
  *Bingley-MSTG integration notes*, *Revision pairs*). Release 2.0 reads
  0x00002000.
- Every functional flop of the final netlist carries its RTL register name
  (``make numbered-flops``: 0 numbered).
- The gated SRAM clock pins are padded in steps finer than one pad to a lead
  of 10 to 30 ps on their regions (the tile and queue write pins), and the SDP
  pin as far as the skew limit allows.
- The spare cells are placed again on the new placement, and the spare list
  lists the revision pairs and fails on a missing or split pair.

The record run ``signoff_11_base`` was one ``make signoff
SIGNOFF_FLAGS=--record`` at six threads from an empty build folder. The
folder was made from commit de89dc0 by ``git archive``, and its three ECO-stage
scripts were replaced by those of commit 158c89a before the run reached them,
so every stage's inputs are 158c89a's. It gave SIGNOFF PASS ``mstg`` with 28
checks passed, the lock compared and ``signoff/pending`` empty. Every own
check passed: the trunk report with its SRAM lead table in both modes at SS
and FF, clock slew, shares, SRAM hold, scan shift, worst paths, the
four-state check, numbered flops and the revision pairs. The run also wrote
the final views' checksums for the next metal-only fix's base check
(``make base-sums``, ``flow/base_2_0.sha256``). The commits after 158c89a
change no stage of that build.

Sign-off's release run, ``signoff run signoff/mstg.toml --release`` in a
folder exported from commit 3d3308b on the same build, gave SIGNOFF PASS with
29 checks passed, the recorded figures among them, and ``make handoff-check``
passed 16 of 16 views. All ten further DRC draws (``make drc-seeds``) passed.
With the record's own draw they cover 231 of the 304 windows, and the 73
unchecked hold 84% of the SRAM area, 4% of the standard-cell area and 8% of
the signal wire. CI (``.ci/run`` on a clean clone with an empty HOME) passed
at commit 3d3308b in 1,791 s beside other runs.

Three builds came before the record, and each changed the flow (runs
``build_11_first``, ``record_11_first`` and ``record_11_second``). The ECO
round had sent every net to the router through a fault, which took setup at
SS from +15.6 ps before the round to +1.6 ps after it. With the fault mended,
the incremental route of the nets that the round's hold buffers cut left one
75-load select net 20.8 ps short of setup, and then 332 ps of slew at FF. The
round now routes every signal net again after its hold buffers, and a setup
pass sizes cells in place where setup at SS is under 5 ps.

Release 2.0 against release 1.4, from runs ``signoff_11_base`` and
``signoff_10_eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Target
     - Specification
     - Release 2.0
     - Release 1.4
   * - Sign-off, both modes, SS and FF
     - SIGNOFF PASS
     - PASS, 28 checks passed, lock compared, nothing pending (``equiv`` 6 of 6, ``rtl`` 7 of 7, ``gatesim`` 24 of 24 among them)
     - ``mstg_nak`` PASS, 29 checks passed, and ``mstg`` (the base) PASS, 28
   * - Setup slack, func
     - at least 0
     - +7.3 ps at SS, +118.2 ps at FF (output ``phy_lane_en[1]``, +206.2 ps register to register)
     - +23.5 ps at SS, +118.4 ps at FF
   * - Hold slack, func and shift
     - at least 0
     - +8.0 ps (func) and +1.7 ps (shift, output ``host_rsp_tdata[61]``) at FF, +25.7 ps at SS
     - +8.3 ps (func) and +8.4 ps (shift) at FF, +25.6 ps at SS
   * - SRAM clock lead at SS (trunk report)
     - tile and queue write pins 10 to 30 ps ahead of their region's earliest register, SDP pin ahead, queue read pins 140 to 215 ps
     - tile and queue write pins 11.6 to 19.3 ps, all in band, SDP 14.4 ps, read pins 146.0 to 186.6 ps
     - 9.6 to 31.5 ps, two of them 27 or more, SDP -13.6 ps, read pins 144.7 to 184.1 ps
   * - Buffers in front of SRAM inputs
     - fewer than release 1.2's 1,366
     - 987 (``make sram-hold``)
     - 1,366
   * - SRAM input hold at FF
     - at least 10 ps (own check)
     - 16.5 ps or more
     - 12.4 ps or more
   * - PHY outputs, 536 ps from the lclk pin
     - met
     - setup +27.9 ps at SS, hold +17.6 ps at FF (strobe input, outputs +91.1 ps)
     - setup +25.9 ps at SS, hold +17.0 ps at FF
   * - lclk insertion
     - at most 350 ps
     - latest gated sink 319.1 ps (derated, SS)
     - 321.0 ps
   * - PHY port registers
     - 60 to 140 ps
     - 65.4 to 94.0 ps (derated, SS), spare flops included
     - 65.6 to 97.0 ps
   * - Skew under each regional gate
     - at most 80 ps, SRAM pins counted
     - 40.7 to 68.7 ps, SRAM clock pins and spare flops included
     - 46.3 to 68.9 ps
   * - SRAM gate enables
     - setup and hold met, SS and FF, both modes
     - setup 370.2 ps or more, hold 119.2 ps or more (13 gates, four sessions)
     - setup 376.8 ps or more, hold 122.3 ps or more
   * - Clock slew
     - 50 ps clock-path limit at SS and FF (own check)
     - worst 43.2 ps at SS and 42.6 ps at FF over 14,944 clock-tree pins (``make clock-slew``), 30.6 ps at TT in sign-off
     - 47.2 ps at SS, 44.5 ps at FF, 29.6 ps at TT in sign-off
   * - Gated share of lclk flops
     - at least 70%
     - 77.4%
     - 77.5%
   * - SLVT share of instances
     - at most 28%
     - 3.2%
     - 3.0%
   * - Static IR drop
     - at most 3% a rail
     - 0.93%
     - 0.82%
   * - DRC, routing, LVS
     - no class of error beyond a stock block's
     - pass, 0 judged markers in the record's 61 windows, 0 router markers, LVS 7 of 7
     - pass
   * - Numbered flops in the final netlist
     - 0 (own check)
     - 0 of 11,564 functional flops (``make numbered-flops``)
     - 10, in ``u_cfg``
   * - Revision pairs
     - 8 pairs whole, ``REVISION`` reads 0x00002000
     - 8 of 8 pairs whole and dont_touch, metal revision 8'h00 (``make revision-pairs``), ``REVISION`` 0x00002000 in the testbench and the gate simulations
     - no ``REVISION`` register
   * - Die area (goal)
     - at most 29,091 µm²
     - 29,091 µm²
     - 29,091 µm²
   * - Cells
     - nearest 50,000 logic cells
     - 57,877 logic cells after synthesis (63,755 in all), 67,377 placed cells before fill, 11,564 registers
     - 57,815 logic cells (the patched copy's synthesis)
   * - Scan
     - 8 chains, none mixing clocks
     - 8 chains shift through (longest 1,566 flops), 104 spare flops off the chains, PHY outputs at 0 on all 2,078 shift edges
     - 8 chains, longest 1,566 flops, PHY outputs at 0 on 2,078 shift edges
   * - Four-state check
     - no control output unknown after reset
     - pass
     - pass
   * - Link rate (``bench_link_gbps``)
     - at least 77.5 Gb/s
     - 77.576 Gb/s
     - 77.576 Gb/s
   * - Testbench
     - every run passes, RTL and netlists
     - 12 of 12 runs (17 of 17 bench items), gate simulations 24 of 24
     - 12 of 12 runs, gate simulations 24 of 24
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Coverage
     - 90% of lines and of branches
     - 100% and 100%
     - 100% and 100%
   * - Spare cells
     - about 1.5% of the standard cells
     - 988 in 52 groups (1.5% of 67,377 placed cells), all tied and unloaded, and the 16 revision cells
     - 988 in 52 groups, 12 wired by the fix
   * - Power, workload at SS
     - at most 53 mW
     - 41.51 mW
     - 41.42 mW

When it was released, release 2.0 also left these items open:

- ``make handoff-check-cases`` ran on the first build (22 of 22), not on the
  record's layout.
- The ECO round's hold buffers and their routing cost setup that the round
  reads only on estimates (from +15.6 ps to +1.6 ps with every net routed
  again in the first build, and to -20.8 ps with the cut nets routed
  incrementally). The setup pass that follows sizes cells in place.
- The decap cells' capacitance is not known, and nothing measures the droop
  that they save.
- Two mutants survive (28 of 30 caught). ``~wlive`` stuck at 0 in the
  ingress FIFO's full flag acts only in cycles where reset already holds the
  flag, and stream 1's queue write enable stuck at 1 at the SRAM's ``wen_in``
  acts only at edges that the SRAM's gate, whose enable is that same flop,
  lets through (*Bingley-MSTG design review*, row R7.9 and *Review of release
  1.4 and the release 2.0 plan*).
- The reset sweeps reach every cycle of one transfer of each crossing, twice
  a cycle, in the four reset runs, since sign-off takes at most 12 runs. The
  ``REVISION`` read after each of the 14 phase resets of ``+test=reset_min``
  can follow up to three packets queued before the reset, and each run's
  opening reset has it first.
- The testbench does not cover the MTP count's wrap (3.5 ms of link time,
  over the bench's time limit) or two refusals in one cycle, which one host
  port cannot cause.

Release 1.4
-----------

Release 1.4 kept release 1.3's function and layout, and held the fix as the
ECO of ``eco/nak/`` on release 1.2's tree. The RTL, model and testbench
changes were patches that make applied to a copy, and
``signoff/mstg_nak.toml`` signed off the fixed layout. Run ``signoff_10_eco``,
one ``make signoff SIGNOFF_FLAGS=--record`` in a folder exported from commit
114119d without history, gave SIGNOFF PASS ``mstg`` (28 passed) and
``mstg_nak`` (29 passed, ``frozen``, ``equiv``, ``rtl`` and ``goals`` among
them). The base compared equal to release 1.2, and the ECO's final views
equalled release 1.3's byte for byte. The release run passed 30 checks
(record 18 of 18), and the hand-off passed 16 of 16 views and 20 of 20
planted faults. Its figures are in the table of release 2.0 above.

Release 1.3
-----------

Release 1.3 made the NAK for a request of the wrong body length as a
metal-only fix on release 1.2's base layers. Twelve sideband spares were
wired and 37 nets routed again, and no cell was added, removed, resized or
moved. The layout was built at commit 21deb56 by run ``signoff_09_nak``,
which rebuilt release 1.2 from its commit, found it equal to the recorded
checksums, applied the fix and gave SIGNOFF PASS with 29 checks passed
(``frozen``, ``equiv`` and ``rtl`` among them). The release run passed 30
checks. Setup was +23.5 ps at SS and +118.4 ps at FF, and hold +8.3 ps
(func) and +8.4 ps (shift) at FF.

Release 1.2
-----------

Release 1.2 added 988 spare cells in 52 groups beside the logic of every
unit, 3,231 decap cells beside the clock drivers and PHY registers, and a pin
buffer beside each SRAM clock pin. Run ``signoff_08_spares`` was one ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit ff83c08.
Setup was +23.6 ps at SS, hold +8.3 ps (func) and +8.4 ps (shift) at FF, and
1,366 buffers stood in front of SRAM inputs. Two builds of that commit at six
threads gave byte-identical databases (``make compare-layout``), and a run at
another thread count is another run.

Release 1.1
-----------

Release 1.1 added a clock gate in front of each of the 13 SRAM clock pins,
which took the power at the workload from 63.5 to 41.3 mW. Run
``signoff_07_recovery`` gave setup +22.6 ps at SS, hold +8.0 ps (func) and
+4.3 ps (shift) at FF, and 1,075 buffers in front of SRAM inputs against
release 1.0's 1,667.

Release 1.0
-----------

Release 1.0 was the first signed-off layout (run ``signoff_06_release``),
at 63.5 mW with ungated SRAM clocks and 990 hold buffers in the ECO. Setup was
+15.9 ps at SS, and hold +8.4 ps (func) and +6.3 ps (shift) at FF.

RTL freeze and outline
----------------------

The RTL was frozen at commit 2b68d03. Later RTL changes need a reason from a
report, a review or a failing test, and three were made since:

- For release 1.1, the SRAM clock gates of commit a1a07b1. The reason is
  sign-off's power of release 1.0, because the SRAMs' Liberty charges every
  clock edge, and the 13 ungated SRAM clock pins took most of the SRAMs'
  30.1 mW.
- For release 1.3, the NAK for a request of the wrong length in
  ``mstg_sideband`` (commit 1a625ae). The reason is the changed
  specification's failing bench case ("no NAK to request 01 with body_length
  3" in ``+test=sideband``). Release 1.4 kept it as a patch, and release 2.0
  has it in the tree again.
- For release 2.0, the ``REVISION`` register (review row R11.3), since
  without a revision field software could tell a fixed layout only by its
  behaviour.

The last changes before the freeze each came from a report: the PHY outputs
held at 0 in shift mode (shift-mode output hold, and review R3), synthesis
without FSM recoding and the response code set in the host interface
(sign-off's register match), and the stream's rate terms one cycle after a
write (setup, run ``signoff_03_old``).

The outline is frozen with the RTL. The core is 182.088 x 151.74 µm (562
rows of 3,372 sites) and the die 186.408 x 156.06 µm with a 2.16 µm margin,
which 53% utilization and 1.2:1 gave for the netlist of the frozen RTL's
predecessor (9,133.7 µm² of cells after the scan swap and 5,488.6 µm² of
SRAMs). It is set by ``FP_CORE_SIZE`` in ``flow/flow.mk``, and the locked
limits hold its die area (29,091 µm²) as a goal.

Power by release
----------------

Sign-off's power at the workload at SS, by its own figures (releases 1.3 and
1.4 share one layout):

==========================  ===========  ===========  ===========  ============  ===========
Figure (mW)                 Release 1.0  Release 1.1  Release 1.2  1.3 and 1.4   Release 2.0
==========================  ===========  ===========  ===========  ============  ===========
``power_mw``                63.50        41.27        41.42        41.42         41.51
``macro_power_mw``          45.06        22.74        22.74        22.74         22.76
``clock_power_mw``          8.05         8.18         8.26         8.26          8.21
``sequential_power_mw``     7.63         7.63         7.70         7.70          7.72
``combinational_power_mw``  2.77         2.72         2.73         2.73          2.81
``leakage_power_mw``        2.31         2.33         2.34         2.34          2.35
==========================  ===========  ===========  ===========  ============  ===========

``macro_power_mw`` is the SRAMs' Liberty figure plus the stated 15.0 mW:
30.1 mW of Liberty in release 1.0, 7.7 mW in releases 1.1 to 1.4 and 7.8 mW
in release 2.0. The stated 15 mW (1.5 mW for each tile and queue SRAM and
3 mW for the SDP SRAM, in the drop analysis) did not change.

Release 1.1's saving was the SRAM clock gates'. By instance
(``power/instances.tsv``, compared by ``scripts/power_compare.py``), the queue
SRAMs went from 20.97 to 3.98 mW, the tile SRAMs from 7.91 to 3.55 mW and the
SDP SRAM from 1.18 to 0.20 mW. The SRAMs' Liberty charges 1.345 pJ at every
edge of a clock pin whatever the SRAM does, and has no lower figure for a
deselected SRAM, so the saving at the SRAM clock pins is that Liberty's. A
memory whose clock power falls when it is deselected would save less from the
gates.

In release 1.2 the spares and their tie cells took 0.08 mW, almost all of it
the spare flops' clock pins, and the clock buffers 0.07 mW more (the SRAM pin
buffers and the spare flops' load). The decap cells count nothing, as the kit
gives them no Liberty view.
