Release 3.0: first record build
================================

Release 3.0 is a new base of the block: release 2.1's CRC8 NAK folded into the RTL, ``REVISION`` at
0x00003000, each stream's run decision held in 76 ungated flops, hold repaired before detailed routing,
and the revision pairs' unused cells kept free of other nets. Run ``signoff_13_base`` is its first record
build: one ``make signoff SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a folder
made from commit 84e068c by ``git archive``, with no file changed while it ran. It did not reach sign-off.
The post-route round left three functional hold misses at FF, the stage's shift-mode report stopped the
build, and the stage removed its database as it is written to. Release 3.0 is therefore not signed off,
and the fixes below are in later commits that no record build has run yet.

Development builds
------------------

The release 3.0 flow was first built once at six threads in a development folder, from a copy of the
working tree with the stage scripts of commit e5a1c71 (the fold, the registered run decision and the flow
changes, without the revision keep-outs). Its figures decided the record's settings. Placement gave
+1.6 ps at SS (the PHY outputs against their planned arrivals), the tree stage +12.4 ps of setup after
2,501 hold buffers, and global routing +4.2 ps after 1,047 more::

  cts: 2501 hold buffers
  cts: ss setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 20.7 ps, TNS 0.0 ps
  route: 1047 hold buffers at global route, 4169 in all
  route: after repair ss setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 31.4 ps, TNS 0.0 ps
  route: after repair ff setup WNS 89.0 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps

Routed, setup at SS was +30.4 ps and hold at FF +10.0 ps, and the post-route round padded seven SRAM
branches and added one hold buffer, routing 35 nets again::

  eco: routed ss setup WNS 30.4 ps, TNS 0.0 ps, hold WNS 23.7 ps, TNS 0.0 ps
  eco: 7 SRAM clock pads
  eco: 1 delay buffers in front of 1 pins, 0 pins held back by setup
  eco: 18 cells added or resized, 35 nets to route again

Sign-off passed every check but ``record`` (setup +30.4 ps against release 2.1's +7.3 ps, and the new
``bench_revision`` figure), with the goals on setup (+30.4 ps), hold (+8.0 ps) and ``REVISION`` passing.
Two own checks failed. The trunk report found the SDP SRAM pin 7.0 ps after its region's earliest
register, where its lead must be at least 0::

  FAIL: SRAM clock pin u_sdp.u_sdp_ram.u_macro/clk (SDP): -7.0 ps, outside 0 or more ps

The SDP region spread from 212.0 to 312.9 ps (skew 73.5 ps), because two registers (a spare flop and
``u_sdp.image_data[48]``) hung alone on upper buffers of its tree some 48 ps ahead of the region's mean,
and the post-route round padded the SRAM pin to the lead that the skew limit left (its top was -5.4 ps).
The tree stage now pads every register more than 25 ps ahead of its regional tree's mean (commits
1da476b, 7555e27 and ba80b93; at 12 ps the tile-load region took 288 pads). The clock slew check found
four leaf buffer inputs on ``clknet_4_5__leaf_lclk_mux`` at up to 51.6 ps at SS, a net the tree stage had
estimated at 41.8 ps. The tree builder's nets are now mended from 38 ps (``CTS_REACH_SLEW``), and the
hand-built nets keep the 45 ps aim, because at 38 ps the reach buffers of a PHY leaf took the PHY row to
150 ps and the ``lane_en`` outputs 30 ps short of setup at the tree stage (commits f06dddc and 84e068c).
Each stream's 19 run copies now hang on leaf buffers of at most seven, since one buffer for all of them
left ``lclk_run_1`` at 46.4 ps of estimated slew.

The record build
----------------

Every stage up to the post-route round gave the development build's figures for the same scripts (the
tree stage's 2,770 hold buffers and +12.4 ps at SS to the tenth). The stages' times and figures::

  synth: 58519 logic cells (buffers and ties aside), 11641 flops, 5795 buffers
  flow: global_place took 437 s
  flow: cts took 921 s
  cts: 2770 hold buffers
  cts: ss setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 20.4 ps, TNS 0.0 ps
  cts: ff setup WNS 95.8 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps
  shift hold: after repair ff setup WNS 4371.8 ps, hold WNS 7.8 ps, TNS 0.0 ps
  route: 946 hold buffers at global route, 4154 in all
  route: after repair ss setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 26.7 ps, TNS 0.0 ps
  route: after repair ff setup WNS 97.6 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
  route: detailed route left 0 violations
  flow: route took 1744 s

Detailed routing started with no overflow, +14.5 ps of setup at SS and +14.0 ps of hold at FF on
global-route parasitics. The hold gap table of this build (``make hold-gap``, run on it after the build
stopped) pairs all 32,226 endpoints. Among those within 30 ps of hold on the estimate, the gap from the
global-route estimate to the routed extraction has a median of -0.7 ps, a 1st percentile of -3.1 ps and a
worst of -14.1 ps. After routing, no register pin stood under the round's 8 ps and one SRAM input under
its 17 ps, before the round's pads.

The shift round buffered four pins, and its incremental route stopped twice on a pin without an access
point (``u_response_fifo.mem[1][40]_reg``, ``u_phy_port.tx_data[15]_reg``), whose nets were routed again.
The router's repair also rerouted the net from ``scan_in4_buffer`` to ``u_sdp.image_header[41]_reg/SI``,
which took that input from +8.0 ps to +1.6 ps of shift-mode hold at SS::

  eco shift: routed ss setup WNS 4122.6 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
  eco shift: 4 cells added or resized, 8 nets to route again
  eco shift: after the round ss setup WNS 4122.6 ps, TNS 0.0 ps, hold WNS 1.6 ps, TNS 0.0 ps
  eco shift: after the round ff setup WNS 4364.4 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
  flow: eco_shift took 1639 s

The functional round padded eight SRAM branches into their bands and added two hold buffers, where release
2.0's added 807 and routed every net again. It routed 32 nets. Setup at SS was +42.3 ps. But after the
round, three registers of the slot multiplexer read under 0 at FF, one of them 22 ps worse than before
it::

  eco: routed ff setup WNS 113.1 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
  eco: 8 SRAM clock pads
  eco: 2 delay buffers in front of 2 pins, 0 pins held back by setup
  eco: 18 cells added or resized, 32 nets to route again
  eco: after the round ss setup WNS 42.3 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 119.5 ps, TNS 0.0 ps, hold WNS -12.6 ps, TNS -23.8 ps
  u_slot_mux.beat_index[2]_reg/D (SDFHx1_ASAP7_75t_L)  159.47  146.86  -12.61 (VIOLATED)
  u_slot_mux.block_open_reg/D (SDFHx3_ASAP7_75t_SL)  160.86  155.20   -5.66 (VIOLATED)
  u_slot_mux.beat_index[1]_reg/D (SDFHx1_ASAP7_75t_L)  160.14  156.15   -3.99 (VIOLATED)
  eco report: shift-mode hold at ff is -12.6 ps, under 0.0 ps

The round's second pass started only where an SRAM input was under 12 ps, so nothing mended these pins,
and the stage stopped at its report (``rc=2`` after 6,016 s). The round's database was removed, so the
cause of the 22 ps (the round's resizing by ``repair_design`` or the router's repair of a neighbouring net)
was not traced.

Fixes after the build
---------------------

=======  ==========================================================================================
Commit   Change
=======  ==========================================================================================
f6a90d1  Shift-mode hold repair aims at 16 ps on placement estimates and 14 ps on the routed wires
         (``SHIFT_HOLD_MARGIN``, ``ECO_SHIFT_HOLD_MARGIN``), since reroutes moved it by up to 6.4 ps
f445d1a  The post-route round's second pass starts when any pin is under the round's margin less
         3 ps at either corner, not only an SRAM input under 12 ps, and buffers every such pin
=======  ==========================================================================================

The development build was run on from its routed stage with both fixes (its shift-hold stage kept at
10 ps, so that routing was not repeated; ``make eco SHIFT_HOLD_MARGIN=10``). Its tree and route gave the
record's figures, and its functional round met the same three misses, which the second pass then
mended::

  eco shift: 70 delay buffers in front of 69 pins, 0 pins held back by setup
  eco shift: after the round ss setup WNS 4122.7 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps
  eco shift: after the round ff setup WNS 4364.4 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
  eco: after the round ff setup WNS 119.5 ps, TNS 0.0 ps, hold WNS -12.6 ps, TNS -23.8 ps
  eco second: 12 delay buffers in front of 8 pins, 0 pins held back by setup
  eco second: after the pass ff setup WNS 119.5 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
  eco setup: ss setup WNS 32.8 ps, at least 25 ps, no pass
  eco report: shift mode after both rounds ss setup WNS 4122.7 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps
  eco report: shift mode after both rounds ff setup WNS 4364.4 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps

That is 70, 2 and 12 hold buffers and 8 SRAM pads after routing, 92 in all, against release 2.0's 849.
These are the flow's own figures. Sign-off, the own checks and the trials were not run on that build,
and neither fix has been through a record build.

What ran and what did not
-------------------------

Not run on this build, since it stopped before its final views: sign-off, the own checks, the eight
revision trials, ``make base-sums`` (so ``flow/base_3_0.sha256`` does not exist), the release run, the
hand-off and the further DRC draws. ``make prove`` and ``make prove-case`` passed in the working tree and
in CI at commit 832a04b. The revision trial machinery passed eight of eight on release 2.0's routing with
the keep-outs added before detailed routing, and failed bit 0 on release 2.0's final layout, naming
``_006785_`` and ``_057786_`` (``make revision-trial-case``), outside this build.
