Release 2.0: the next base
==========================

Release 2.0 is a new base of the block. It has the sideband NAK in its RTL, the ``REVISION`` register
with its eight metal-revision tie pairs, every flop named after its RTL register, the gated SRAM clock
pins padded to a lead on their regions in steps finer than one pad, and the spare cells placed again.
This run was one ``make signoff SIGNOFF_FLAGS=--record`` at six threads from an empty build folder, in a
folder made from commit de89dc0 by ``git archive``. The ECO stage's three scripts (``flow/eco.tcl``,
``flow/eco_common.tcl`` and ``flow/eco_setup.tcl``) were replaced by those of commit 158c89a in that folder
while the run was routing, before it reached the stages that read them, so every stage's inputs are
158c89a's, and a folder exported from 158c89a holds the same files. The make files were the same in both
commits. The run gave::

  SIGNOFF PASS mstg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow took 72 minutes (global placement 434 s, tree 361 s, route 1,217 s, shift round 540 s, ECO stage
1,193 s with its SRAM and setup passes), sign-off 29 minutes, and the own checks 25 minutes (144 minutes, 8,639 s, in all), with a hand-off,
the release run and the ten DRC draws beside them. Three builds came before it, and each changed the
flow. They are described first.

First build
-----------

Before the record, the release 2.0 flow was built once from an empty folder in the working copy, at six
threads, with the stage scripts that commit 6ddea2f holds (run ``build_11_first``). Its lead figures
decided the record run's settings, and they are the ones quoted in *Bingley-MSTG specification*,
*SRAM clock gates*. The tree stage, on placement estimates, found every gated SRAM pin inside its band of
35 to 55 ps or under it and padded none. The ECO round, on the routed parasitics, padded four branches::

  eco: SRAM clock g_stream[1].u_stream.u_tile_ram.u_macro/clk          0 pad buffers (), pin buffer BUFx12f_ASAP7_75t_SL, lead 13.6 ps from 13.6 (band 10 20 30, top 30.0), region's registers 253.6 to 306.6 ps
  eco: SRAM clock g_stream[2].u_stream.u_queue_ram.u_macro/wclk        0 pad buffers (), pin buffer BUFx12f_ASAP7_75t_L, lead 18.1 ps from 22.7 (band 10 20 30, top 22.7), region's registers 242.7 to 318.8 ps
  eco: SRAM clock g_stream[3].u_stream.u_queue_ram.u_macro/wclk        2 pad buffers (BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL), pin buffer BUFx12f_ASAP7_75t_SL, lead 18.3 ps from 52.8 (band 10 20 30, top 30.0), region's registers 246.2 to 306.4 ps
  eco: SRAM clock g_stream[3].u_stream.u_tile_ram.u_macro/clk          1 pad buffers (BUFx2_ASAP7_75t_R), pin buffer BUFx12f_ASAP7_75t_L, lead 23.7 ps from 50.9 (band 10 20 30, top 30.0), region's registers 241.3 to 298.8 ps
  eco: SRAM clock u_sdp.u_sdp_ram.u_macro/clk                          1 pad buffers (BUFx2_ASAP7_75t_L), pin buffer BUFx12f_ASAP7_75t_SL, lead 18.5 ps from 34.5 (band 0 20 30, top 30.0), region's registers 238.8 to 299.7 ps

The trunk report on that build's final database gave every tile and queue write pin inside 10 to 30 ps
(11.6 to 19.3 ps), the SDP pin 14.4 ps ahead and the queue read pins at 146.0 to 186.6 ps nominal, so
the settings were kept. Sign-off passed every check but ``record``, which compares the figures with
release 1.4's row of ``runs/signoff.csv`` (setup at SS +1.6 ps, recorded +23.6 ps). ``gatesim`` passed
24 of 24 with the queue SRAM model's new clock check, ``rtl`` 7 of 7 and ``equiv`` 6 of 6 with the renamed
flops, and ``mutants`` 28 of 30 and 20 of 20.

The setup figure led to a fault of the new lead code in the ECO round: the lead's first figure took the
name of the round's list of connections, so the round found every net changed and sent all 67,334 to the
router again, where release 1.4's round sent 1,987. Setup at SS fell from +15.6 ps before the hold
buffers to +1.6 ps. The variable was renamed (commit 2ebb1d3), and the first record build, made from an
export of that commit, then sent 1,449 nets to the router, but the incremental route of the select of
stream 0's ``aligned_bits`` (one repair buffer driving 75 loads, cut by a hold buffer) left setup at
-20.8 ps (TNS -207.8 ps) on twenty of those registers::

  eco: 822 cells added or resized, 1449 nets to route again
  eco: after the round ss setup WNS -20.8 ps, TNS -207.8 ps, hold WNS 25.7 ps, TNS 0.0 ps

That build was stopped at its final stage. The ECO stage now ends with a setup pass in a session of its
own (``flow/eco_setup.tcl``, commit 6c0a47c). Where setup at SS is under ``ECO_SETUP_MARGIN`` (5 ps) on
the round's extraction, it swaps and sizes cells in place, with no new buffer and every delay buffer set
``dont_touch``, then routes the changed nets and extracts again. On a copy of the stopped build's ECO
database it gave::

  eco setup: ss setup WNS -20.8 ps, under 5 ps
  eco setup: 16 cells added or resized, 12 nets to route again
  eco setup: after the pass ss setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 25.7 ps, TNS 0.0 ps
  eco setup: after the pass ff setup WNS 119.1 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps

The second record build, from an export of 6c0a47c, ran the setup pass on the same ECO database and
reached the same +16.5 ps, and every stage before the ECO round gave the first build's figures (the tree
stage's lead lines are the same to the tenth of a ps). Sign-off then failed ``electrical`` alone among
the checks that had run when the run was stopped::

  FAIL  electrical   11 of 13 items passed, 250 s
        fail slew/func/FF: 20 pins over; worst _104467_/A2 0.3322 ns (at most 0.32), _104168_/A2 0.332 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 257 s

All twenty pins are loads of ``net12800``, the 76-pin net of ``wire12801`` (the select of stream 0's
``aligned_bits``). The setup pass had swapped that buffer from RVT to SLVT, and the route that the round
had left on the net gave its far loads 332 ps of slew at FF. The setup pass now repairs slew and
capacitance first (``repair_design -slew_margin 20``, the round's own margin), runs on every build and
keeps every delay buffer (commit de89dc0). The stopped build's ten DRC draws were stopped with it, before
any had finished.

The record build
----------------

Every stage up to the ECO round gave the first build's figures, the SRAM lead lines of the tree stage and
of the ECO round among them. The round padded the same four branches, routed every signal net again after
its 807 delay buffers, and left setup at SS at +1.6 ps, as the first build. The setup pass then swapped one
cell::

  eco: 822 cells added or resized, 67334 nets to route again
  eco: after the round ss setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 25.7 ps, TNS 0.0 ps
  eco second: after the pass ff SRAM input hold WNS 16.5 ps at u_sdp.u_sdp_ram.u_macro/wd_in[237]
  eco setup: ss setup WNS 1.6 ps, under 5 ps
  eco setup: 1 cells added or resized, 2 nets to route again
  eco setup: after the pass ss setup WNS 7.3 ps, TNS 0.0 ps, hold WNS 25.7 ps, TNS 0.0 ps
  eco setup: after the pass ff setup WNS 118.2 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps

Sign-off's figures against release 1.4's (run ``signoff_10_eco``):

==============================================  ===========================  ===========================
Figure                                          Release 2.0                  Release 1.4
==============================================  ===========================  ===========================
setup, func, SS and FF                          +7.3, +118.2 ps              +23.5, +118.4 ps
hold, func FF, shift FF, SS                     +8.0, +1.7, +25.7 ps         +8.3, +8.4, +25.6 ps
power at the workload, SS                       41.51 mW                     41.42 mW
static IR drop                                  0.93%                        0.82%
cell area, logic cells, placed cells            9,689 µm², 57,877, 67,377    9,715 µm², 57,815 (copy)
mutants, coverage                               28/30, 20/20; 100%, 100%     27/30, 20/20; 100%, 100%
==============================================  ===========================  ===========================

The worst setup path is the select of stream 0's ``aligned_bits`` (``q_wptr[1]`` to ``aligned_bits[57]``),
and the worst shift-mode hold is the output ``host_rsp_tdata[61]`` at FF, 1.7 ps where release 1.4 had
8.4 ps. ``rtl`` rests one of 36,167 compare points on random cycles (``u_sideband.msg_length[5]``), as in
every release since 1.2.

Every project check passed on the record's layout::

  trunk report ss func: PASS
  trunk report ss shift: PASS
  trunk report ff func: PASS
  trunk report ff shift: PASS
  clock slew ss func: 14944 clock tree pins, worst 43.2 ps at clkbuf_5_11_0_auxclk/A, 0 over the limit
  clock slew ff func: 14944 clock tree pins, worst 42.6 ps at clkbuf_5_11_0_auxclk/A, 0 over the limit
  shares: PASS (lclk flops behind regional gates 77.4%, SLVT logic cells 3.2%)
  sram hold ss: PASS
  sram hold ff: PASS
  SCAN PASS: 8 chains, PHY outputs held at 0 in shift
  worst paths ss func: 5 setup paths, worst 7.319 ps at g_stream[0].u_stream.aligned_bits[57]_reg/D
  worst paths ff func: 5 hold paths, worst 8.028 ps at u_response_fifo.mem[2][16]_reg/SI
  worst paths ff shift: 5 hold paths, worst 1.670 ps at host_rsp_tdata[61]
  XCHECK PASS
  numbered flops: 0 of 11564 functional flops have no register name (104 spare flops and 19 clock gates not counted) in build/flow/final.v
  spares: PASS, 988 listed and 988 in the database (plan 988, 52 groups of 19), 0 wired by a fix as listed, 2340 inputs tied, 988 outputs unloaded, 104 flops on their listed clock and region, 988 dont_touch, 8 of 8 revision pairs whole (metal revision 8'h00)

The final views' checksums, which the next metal-only fix's base check compares (``flow/base_2_0.sha256``,
written by ``make base-sums``)::

  ``final.odb`` sha256 1967baa2677884fb
  ``final.def`` sha256 696d14a6321d9a3a
  ``final.v`` sha256 8e570cd5c2908b9f

SRAM clock lead
---------------

The trunk report's lead table at SS in the functional mode::

  SRAM clock pin (ss, func)                          Kind             Figure  Band (ps)      Verdict
  g_stream[0].u_stream.u_queue_ram.u_macro/rclk      queue read        186.6  140 to 215     in band
  g_stream[0].u_stream.u_queue_ram.u_macro/wclk      queue write        17.5  10 to 30       in band
  g_stream[0].u_stream.u_tile_ram.u_macro/clk        tile               18.0  10 to 30       in band
  g_stream[1].u_stream.u_queue_ram.u_macro/rclk      queue read        152.5  140 to 215     in band
  g_stream[1].u_stream.u_queue_ram.u_macro/wclk      queue write        16.8  10 to 30       in band
  g_stream[1].u_stream.u_tile_ram.u_macro/clk        tile               13.8  10 to 30       in band
  g_stream[2].u_stream.u_queue_ram.u_macro/rclk      queue read        146.0  140 to 215     in band
  g_stream[2].u_stream.u_queue_ram.u_macro/wclk      queue write        18.2  10 to 30       in band
  g_stream[2].u_stream.u_tile_ram.u_macro/clk        tile               19.3  10 to 30       in band
  g_stream[3].u_stream.u_queue_ram.u_macro/rclk      queue read        153.4  140 to 215     in band
  g_stream[3].u_stream.u_queue_ram.u_macro/wclk      queue write        11.6  10 to 30       in band
  g_stream[3].u_stream.u_tile_ram.u_macro/clk        tile               18.1  10 to 30       in band
  u_sdp.u_sdp_ram.u_macro/clk                        SDP                14.4  0 or more      in band

Every pin is in its band. The skew under each gate, SRAM pins counted, is 40.7 to 68.7 ps, the latest
gated sink 319.1 ps, and the PHY row 65.4 to 94.0 ps. The SRAM hold report counts 987 buffers and delay cells in front of SRAM inputs,
against release 1.2's 1,366, and the least SRAM input hold at FF is 16.5 ps.

Revision pairs and register names
---------------------------------

The spare list's read-back on the final database (``make revision-pairs``) found the 16 revision cells
as eight whole pairs, metal revision 8'h00, beside the 988 spares in 52 groups, all tied and unloaded.
The testbench read ``REVISION`` as 0x00002000 in every run, and sign-off's gate simulations ran the same
runs on the synthesized and the final netlists (24 of 24). ``make revision-sim`` reads 0x000020A5 and
0x0000205A from builds with those metal revisions, and fails with a read-path bit stuck. The revision
picture (``runs/mstg_revision.png``) shows the group beside ``u_cfg``'s read logic and the eight bit nets.

DRC draws
---------

The ten further draws of sign-off's deck (``make drc-seeds``, two at a time at four threads, beside the
release run and the hand-off) each passed with 0 judged markers, and ``make drc-seeds`` then ran the
coverage over the record's own draw and the ten::

  drc coverage: 231 of 304 windows checked by 11 draws; the 73 unchecked hold 84% of the SRAM area, 4% of the standard-cell area and 8% of the signal wire

Most unchecked windows lie over the SRAMs, which the deck's draw seldom picks, as the review expected
(``build/flow/drc_coverage.txt`` gives each window). Full coverage was not planned.

Release run and hand-off
------------------------

The release run, ``signoff run signoff/mstg.toml --release --out build/signoff/release`` in a folder
exported from commit 3d3308b (which holds this run's ``runs/signoff.csv``) on the record's build, beside
the hand-off and the DRC draws::

  SIGNOFF PASS mstg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,010 s, and its ``record`` check passed 18 of 18 recorded figures. The PHY table, the trunk report and the read-back record of the hand-off are in ``runs/signoff_11_base_phy_timing.rst``, ``runs/signoff_11_base_trunk_report.txt`` and ``runs/signoff_11_base_handoff_check.txt``. ``make handoff
HANDOFF_COMMIT=3d3308b`` and ``make handoff-check`` in the same folder passed 16 of 16 views (566 s), with
the spare list's read-back of the 988 spares and the eight revision pairs among them. ``make
handoff-check-cases`` ran on the first build only (22 of 22 planted faults caught). The layout, spare and
revision pictures (``runs/mstg_layout.png``, ``runs/mstg_spares.png``, ``runs/mstg_revision.png``) are the
record build's.

What was not done or not checked
--------------------------------

- The stream 3 queue write pin leads by 11.6 ps, 1.6 ps inside the band, since its routed wires took
  6.7 ps of the ECO round's lead.
- Shift-mode hold at FF is +1.7 ps on the output ``host_rsp_tdata[61]``, against +8.4 ps in release 1.4;
  it passes, with little margin.
- The ECO round now routes every signal net again after its hold buffers. This costs some ten minutes
  over an incremental route and was chosen from two builds, not from a study of the router.
- The integration notes' figure tables still give release 1.2's values, each under that heading.
- No second build of the record's commit was compared with it.
