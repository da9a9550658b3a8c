# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg, release 2.0](runs/mstg_layout.png)

This is **release 2.0** of the block: the commit whose message begins
"Release 2.0". It is a new base of the same block, with the same level,
ports, clocks, memories, outline and locked limits. It folds release 1.3's
sideband NAK into the RTL and mends what releases 1.2 to 1.4 left for the
next base:

- the sideband NAK (a LINK_ADDRESS or ENUM_PATH_RESOURCES request of the
  wrong body length is answered with a NAK) is the RTL's own function, and
  `eco/nak/` and its configuration `mstg_nak` are gone;
- `REVISION` (host address 0x009, read-only) gives the base revision 8'h20
  from the RTL and a metal revision from eight pairs of tie cells, which a
  metal-only fix can change one bit at a time (*Bingley-MSTG interface*,
  *Bingley-MSTG integration notes*, *Revision pairs*); release 2.0 reads
  0x00002000;
- every functional flop of the final netlist carries its RTL register name
  (`make numbered-flops`: 0 numbered);
- the gated SRAM clock pins are padded in steps finer than one pad to a
  lead of 10 to 30 ps on their regions (the tile and queue write pins), and
  the SDP pin as far as the skew limit allows;
- the spare cells are placed again on the new placement, and the spare list
  lists the revision pairs and fails on a missing or split pair.

The block is **signed off** (run `runs/signoff_11_base.rst`): one `make
signoff SIGNOFF_FLAGS=--record` at six threads from an empty build folder,
in a folder made from commit de89dc0 by `git archive` whose three ECO-stage
scripts were replaced by those of commit 158c89a before the run reached
them (so every stage's inputs are 158c89a's), built the layout and gave
SIGNOFF PASS `mstg` with 28 checks passed, the lock compared and
`signoff/pending` empty. Sign-off's release run, `signoff run signoff/mstg.toml --release` in a folder exported from commit 3d3308b on the same build, gave SIGNOFF PASS with 29 checks passed, the recorded figures among them, and `make handoff-check` passed 16 of 16 views. All ten further DRC draws (`make drc-seeds`) passed, and with the record's own draw they cover 231 of the 304 windows; the 73 unchecked hold 84% of the SRAM area, 4% of the standard-cell area and 8% of the signal wire. The commits after 158c89a change no
stage of that build. `make signoff` also ran the project's own checks and
wrote the final views' checksums for the next metal-only fix's base check
(`make base-sums`). Every own check passed: the trunk report with its SRAM lead table in both modes at SS and FF, clock slew, shares, SRAM hold, scan shift, worst paths, the four-state check, numbered flops and the revision pairs (`runs/signoff_11_base.rst`). The checksums are in `flow/base_2_0.sha256`.

Three builds came before the record, and each changed the flow (first
build, run `build_11_first`; first and second record builds, runs
`record_11_first` and `record_11_second`): the ECO round had sent every net
to the router through a fault, and with the fault mended the incremental
route of the nets that its hold buffers cut left one 75-load select net
20.8 ps short of setup and then 332 ps of slew at FF. The round now routes
every signal net again after its hold buffers, and a setup pass sizes cells
in place where setup at SS is under 5 ps.

Earlier releases stay buildable at their commits: release 1.4 (commit
0095205, run `runs/signoff_10_eco.rst`) held release 1.3's fix as an ECO of
release 1.2's tree; release 1.3 (commit 624c717, run `runs/signoff_09_nak.rst`)
made the NAK as a metal-only fix; release 1.2 (commit f3a66f7, run
`runs/signoff_08_spares.rst`) added the spare cells and the decaps; release
1.1 (commit cc6905e, run `runs/signoff_07_recovery.rst`) added the SRAM clock
gates (63.5 to 41.3 mW); release 1.0 (commit 52c6c65, run
`runs/signoff_06_release.rst`) was the first signed-off layout.

## RTL freeze and outline

The RTL was frozen at commit 2b68d03. Later RTL changes need a reason from a
report, a review or a failing test. Three were made since. For release 1.1,
the SRAM clock gates of commit a1a07b1, whose reason is sign-off's power of
release 1.0 (the SRAMs' Liberty charges every clock edge, and the 13 ungated
SRAM clock pins took most of the SRAMs' 30.1 mW). For release 1.3, the NAK
for a request of the wrong length in `mstg_sideband` (commit 1a625ae), whose
reason is the changed specification's failing bench case ("no NAK to request
01 with body_length 3" in `+test=sideband`); release 1.4 kept it as a patch
and release 2.0 has it in the tree again. For release 2.0, the `REVISION`
register (review row R11.3: no revision field, so software could tell a
fixed layout only by its behaviour). The last changes before the freeze
each came from a report: the PHY outputs held at 0 in shift mode (shift-mode
output hold, and review R3), synthesis without FSM recoding and the response
code set in the host interface (sign-off's register match), and the stream's
rate terms one cycle after a write (setup, `runs/signoff_03_old.rst`).

The outline is frozen with it: core 182.088 x 151.74 µm (562 rows of
3,372 sites) and die 186.408 x 156.06 µm with a 2.16 µm margin, which 53%
utilization and 1.2:1 gave for the netlist of the frozen RTL's predecessor
(9,133.7 µm² of cells after the scan swap and 5,488.6 µm² of SRAMs). It is
set by `FP_CORE_SIZE` in `flow/flow.mk`, and the locked limits hold its die
area (29,091 µm²) as a goal.

## Targets and results

Every release 2.0 figure is from run `signoff_11_base` (`runs/signoff_11_base.rst`), and every release
1.4 figure from run `signoff_10_eco`.

| Target | Specification | Release 2.0 | Release 1.4 |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 28 checks passed, lock compared, nothing pending (`equiv` 6 of 6, `rtl` 7 of 7, `gatesim` 24 of 24 among them) | `mstg_nak` PASS, 29 checks passed; `mstg` (the base) PASS, 28 |
| Setup slack, func | at least 0 | +7.3 ps at SS, +118.2 ps at FF (output `phy_lane_en[1]`; +206.2 ps register to register) | +23.5 ps at SS, +118.4 ps at FF |
| Hold slack, func and shift | at least 0 | +8.0 ps (func) and +1.7 ps (shift, output `host_rsp_tdata[61]`) at FF, +25.7 ps at SS | +8.3 ps (func) and +8.4 ps (shift) at FF, +25.6 ps at SS |
| SRAM clock lead at SS (trunk report) | tile and queue write pins 10 to 30 ps ahead of their region's earliest register, SDP pin ahead, queue read pins 140 to 215 ps | tile and queue write pins 11.6 to 19.3 ps, all in band; SDP 14.4 ps; read pins 146.0 to 186.6 ps | 9.6 to 31.5 ps, two of them 27 or more; SDP -13.6 ps; read pins 144.7 to 184.1 ps |
| Buffers in front of SRAM inputs | fewer than release 1.2's 1,366 | 987 (`make sram-hold`) | 1,366 |
| SRAM input hold at FF | at least 10 ps (own check) | 16.5 ps or more | 12.4 ps or more |
| PHY outputs, 536 ps from the lclk pin | met | setup +27.9 ps at SS, hold +17.6 ps at FF (strobe input; outputs +91.1 ps) | setup +25.9 ps at SS, hold +17.0 ps at FF |
| lclk insertion | at most 350 ps | latest gated sink 319.1 ps (derated, SS) | 321.0 ps |
| PHY port registers | 60 to 140 ps | 65.4 to 94.0 ps (derated, SS), spare flops included | 65.6 to 97.0 ps |
| Skew under each regional gate | at most 80 ps, SRAM pins counted | 40.7 to 68.7 ps, SRAM clock pins and spare flops included | 46.3 to 68.9 ps |
| SRAM gate enables | setup and hold met, SS and FF, both modes | setup 370.2 ps or more, hold 119.2 ps or more (13 gates, four sessions) | setup 376.8 ps or more, hold 122.3 ps or more |
| Clock slew | 50 ps clock-path limit at SS and FF (own check) | worst 43.2 ps at SS and 42.6 ps at FF over 14,944 clock-tree pins (`make clock-slew`); 30.6 ps at TT in sign-off | 47.2 ps at SS, 44.5 ps at FF; 29.6 ps at TT in sign-off |
| Gated share of lclk flops | at least 70% | 77.4% | 77.5% |
| SLVT share of instances | at most 28% | 3.2% | 3.0% |
| Static IR drop | at most 3% a rail | 0.93% | 0.82% |
| DRC, routing, LVS | no class of error beyond a stock block's | pass: 0 judged markers in the record's 61 windows, 0 router markers, LVS 7 of 7 | pass |
| Numbered flops in the final netlist | 0 (own check) | 0 of 11,564 functional flops (`make numbered-flops`) | 10, in `u_cfg` |
| Revision pairs | 8 pairs whole, `REVISION` reads 0x00002000 | 8 of 8 pairs whole and dont_touch, metal revision 8'h00 (`make revision-pairs`); `REVISION` reads 0x00002000 in the testbench and the gate simulations | no `REVISION` register |
| Die area (goal) | at most 29,091 µm² | 29,091 µm² | 29,091 µm² |
| Cells | nearest 50,000 logic cells | 57,877 logic cells after synthesis (63,755 in all), 67,377 placed cells before fill, 11,564 registers | 57,815 logic cells (the patched copy's synthesis) |
| Scan | 8 chains, none mixing clocks | 8 chains shift through (longest 1,566 flops), 104 spare flops off the chains; PHY outputs at 0 on all 2,078 shift edges | 8 chains, longest 1,566 flops, PHY outputs at 0 on 2,078 shift edges |
| Four-state check | no control output unknown after reset | pass | pass |
| Link rate (`bench_link_gbps`) | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench | every run passes, RTL and netlists | 12 of 12 runs (17 of 17 bench items); gate simulations 24 of 24 | 12 of 12 runs; gate simulations 24 of 24 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | 100% and 100% | 100% and 100% |
| Spare cells | about 1.5% of the standard cells | 988 in 52 groups (1.5% of 67,377 placed cells), all tied and unloaded, and the 16 revision cells | 988 in 52 groups, 12 wired by the fix |
| Power, workload at SS | at most 53 mW | 41.51 mW | 41.42 mW |

The SRAMs have typical-only Liberty, timed with a 10% derate, so every figure
that involves them is an estimate.

### Power

Sign-off's power at the workload at SS, by its own figures (release 2.0 from
run `signoff_11_base`; releases 1.3 and 1.4 share one layout):

| Figure (mW) | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 and 1.4 | Release 2.0 |
|---|---|---|---|---|---|
| `power_mw` | 63.50 | 41.27 | 41.42 | 41.42 | 41.51 |
| `macro_power_mw` (Liberty + the stated 15.0) | 45.06 (30.1 + 15.0) | 22.74 (7.7 + 15.0) | 22.74 (7.7 + 15.0) | 22.74 (7.7 + 15.0) | 22.76 (7.8 + 15.0) |
| `clock_power_mw` | 8.05 | 8.18 | 8.26 | 8.26 | 8.21 |
| `sequential_power_mw` | 7.63 | 7.63 | 7.70 | 7.70 | 7.72 |
| `combinational_power_mw` | 2.77 | 2.72 | 2.73 | 2.73 | 2.81 |
| `leakage_power_mw` | 2.31 | 2.33 | 2.34 | 2.34 | 2.35 |

By instance (`power/instances.tsv`, compared by `scripts/power_compare.py`),
the spares and their tie cells take 0.08 mW, almost all of it the spare
flops' clock pins, and the clock buffers 0.07 mW more (the SRAM pin buffers
and the spare flops' load). The decap cells count nothing, as the kit gives
them no Liberty view. Release 1.1's saving was the SRAM clock gates':
the queue SRAMs went from 20.97 to 3.98 mW, the tile SRAMs from 7.91 to
3.55 mW and the SDP SRAM from 1.18 to 0.20 mW.

The SRAMs' Liberty charges 1.345 pJ at every edge of a clock pin whatever
the SRAM does, and has no lower figure for a deselected SRAM, so the saving at
the SRAM clock pins is that Liberty's. A memory whose clock power falls when
it is deselected would save less from the gates. The stated 15 mW of the
SRAMs (1.5 mW for each tile and queue SRAM and 3 mW for the SDP SRAM, in the
drop analysis) is added by sign-off to the Liberty's figure in
`macro_power_mw`, and did not change.

## Using it

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/mstg.toml --only lock,design,bench,mutants,coverage`
(the design description, the twelve testbench runs, mutants and coverage),
the four-state Icarus check and its failing case, the `REVISION` read with
two other metal revisions and its failing case, the numbered-flop check's
failing case, and the flow through global placement with the early sign-off
check (`signoff run --early` on the placed database) and the floorplan check
with its failing case.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make report` | the flow through placement and its timing report |
| `make spares`, `make stitch cts shift-hold route` | the spare cells after placement, scan chains, clock trees, shift-mode hold repair on estimates, routing |
| `make eco-shift eco final` | the ECO rounds on the routed database (shift-mode hold, then the SRAM clock lead, slew, setup and hold with the functional constraints, then a shift-mode report that stops the flow on a hold miss) and the final views with GDS, in `build/flow` |
| `make signoff` | everything above from an empty build folder, then `signoff run signoff/mstg.toml`, the project's own checks (trunk report with the SRAM lead table, clock slew, shares, SRAM hold, scan shift, worst paths, four-state check, numbered flops) and the final views' checksums (`make base-sums`); `SIGNOFF_FLAGS=--record` renews the row of `mstg` in `runs/signoff.csv` |
| `make base` | this build's final views against the checksums of release 2.0 (`flow/base_2_0.sha256`), the check that a metal-only fix runs on its start |
| `make drc-seeds`, `make drc-coverage`, `make drc-coverage-case` | sign-off's DRC on ten further draws of windows (`--seed`, `DRC_SEEDS`), the windows that the draws cover together and what the others hold, and the coverage on an empty and a cut-short draw (must fail) |
| `make numbered-flops`, `make numbered-flops-case` | flops of the final netlist without a register name (0 required), and the check on a planted netlist |
| `make revision-sim`, `make revision-sim-case` | `REVISION` read from builds with metal revisions 8'hA5 and 8'h5A, and the same with a bit stuck (must fail) |
| `make own-cases`, `make eco-report-case`, `make eco-branch-case` | each own check on its planted failing case, the shift-mode report on a 1 ns limit, and the ECO's SRAM branch tracing on a planted repeater and a cut branch |
| `make compare-layout OTHER=DIR`, `make compare-layout-case` | this build's layout against another build's (GDS by XOR, databases, netlist, first differing stage), and the comparison on a planted moved cell |
| `make handoff` | the hand-off views of the final database, the spare list with the revision pairs among them (see *Bingley-MSTG integration notes*); in a tree exported without history, `HANDOFF_COMMIT=` names its commit |
| `make handoff-check`, `make handoff-check-cases` | each view read back in the tool that uses it, and the read-back on its planted faults |
| `make layout-picture`, `make spare-picture`, `make revision-picture` | the routed layout with its pins, the spare groups over the floorplan, and the revision pairs beside `u_cfg`'s read logic, as PNGs |
| `make handoff-record RUN=NAME` | the PHY-interface table, the trunk report and the read-back record copied into `runs/` |

Stages run with six threads by default (`FLOW_THREADS`, `ROUTE_THREADS`), and
the figures above come from that count. A run at another count is another
run. Two builds of one commit at six threads give byte-identical databases.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` the project's simulation models of the SRAMs and tie cells |
| `tb/`, `model/` | the self-checking testbench `mstg_tb` and its reference model |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the constraints of both modes in `flow/sdc/` |
| `signoff/` | the sign-off configuration (`mstg.toml`), its settings that a metal-only fix's configuration would share, and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, the release 1.3 fix plan |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `runs/` | run records and the run table |

## Open items

- `make handoff-check-cases` ran on the first build (22 of 22), not on the
  record's layout. CI (`.ci/run` on a clean clone with an empty HOME) passed
  at commit 3d3308b (1,791 s beside other runs); the later commits change
  documents and run records only.
- Shift-mode hold at FF is +1.7 ps (output `host_rsp_tdata[61]`), against
  +8.4 ps in release 1.4; it passes with little margin.
- The stream 3 queue write pin's lead of 11.6 ps stands 1.6 ps above the
  band's low end, since the routed wires moved it 6.7 ps from the ECO
  round's figure.
- The integration notes' figure tables still give release 1.2's values,
  each under that heading.
- The ECO round's hold buffers and their routing cost setup that the round
  reads only on estimates (from +15.6 ps to +1.6 ps with every net routed
  again in the first build, and to -20.8 ps with the cut nets routed
  incrementally); the setup pass that follows sizes cells in place.
- The decap cells' capacitance is not known (the kit gives no Liberty view),
  and nothing measures the droop they save.
- Two mutants survive (28 of 30 caught). `~wlive` stuck at 0 in the ingress
  FIFO's full flag acts only in cycles where reset already holds the flag,
  and stream 1's queue write enable stuck at 1 at the SRAM's `wen_in` acts
  only at edges that the SRAM's gate, whose enable is that same flop, lets
  through (review row R7.9 and *Review of release 1.4 and the release 2.0
  plan*).
- Only OpenSTA has read the timing models' early arcs, which carry the
  condition `!scan_en`, and the host, AUX and scan ports keep one late arc
  without derates (see *Bingley-MSTG integration notes*).
- The reset sweeps reach every cycle of one transfer of each crossing, twice
  a cycle, in the four reset runs. Sign-off takes at most 12 runs, so they
  are not runs of their own. The `REVISION` read after each of the 14 phase
  resets of `+test=reset_min` can follow up to three packets queued before
  the reset; each run's opening reset has it first.
- The DRC deck runs on a sample of the die's windows (61 of 304), as
  sign-off draws them; full coverage is not planned (review row R13.2).
- The testbench does not cover the MTP count's wrap (3.5 ms of link time, over
  the bench's time limit) or two refusals in one cycle, which one host port
  cannot cause.
- The SRAMs are empty cells in the GDS and black boxes at LVS, because the
  kit has no layout for them.
- No pending row, no 'tool:' row; no limit was found to misstate the
  requirements.
