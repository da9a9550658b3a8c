# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg, release 3.0](runs/mstg_layout.png)

This is **release 3.0**, a new base of the block in every layer: commit
2aebf0d, whose message begins "Release 3.0", with the layout built from
commit dcb3160 in run `signoff_15_base`. That record build gave SIGNOFF PASS with
every own check passing, all eight revision trials passed, and the release
run and the hand-off's read-back passed on it. Release 3.0 carries release
2.1's CRC8 NAK in the RTL, so `REVISION` reads 0x00003000. Each stream's run
decision is a register (`run_gate` and 18 copies in each stream, 76 flops),
whose equality with the old combinational decision in every cycle `make
prove` proves. Hold is repaired before detailed routing, with each gated
SRAM clock pin held as if already padded into its band, so the post-route
rounds added 17 cells and routed 30 nets again, where release 2.0's added
849 and routed every net. Each metal-revision bit net runs from its tie cell
to a buffer of its own between the pair's two cells, the keep-outs hold the
path from the unused cell free, and `make revision-trial` moves each bit
alone on a copy of the layout and judges it with sign-off's `frozen` check.
Earlier releases are described in *Bingley-MSTG release notes*.

Release 3.0.1 is in development. It is the same silicon as release 3.0 (the
RTL, the layout, the GDS and `REVISION` do not change) with the views that
chip test needs: stuck-at patterns from the project's own test generator
(`atpg/`), their fault classes and coverage, and a gate-level simulation that
shows both on the netlist. It also strengthens the testbench where release
3.0 left it weak. Every part has landed and has run on release 3.0's layout
(development run `views_16_dev`, below). Its first record build passed
sign-off but stopped at the check that its layout is release 3.0's (see
*Closed and open*), and no record build has yet passed that check, so
release 3.0 stays the signed-off release.

## Targets and results

Release 3.0's figures are from run `signoff_15_base` (an export of commit
dcb3160) and its hand-off, and release 2.1's from run `signoff_12_crcnak`
(an export of commit 45b3539), released at commit 100eb39. The SRAMs have
typical-only Liberty, timed with a 10% derate, so every figure that involves
them is an estimate.

| Target | Specification | Release 3.0 (`signoff_15_base`) | Release 2.1 (`signoff_12_crcnak`) |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 28 checks, nothing pending; release run PASS | PASS, 29 checks, nothing pending |
| Goals: setup at SS, hold at FF, `REVISION` | release 3.0's goals: at least 20 ps, at least 5 ps, 12288 | +26.7 ps, +8.8 ps, 12288 | not set |
| `REVISION`, revision pairs | 0x00003000, 8 pairs whole, each bit moved by its own net alone | 0x00003000, 8 of 8 (metal 8'h00); trials 8 of 8 | 0x00002001, 8 of 8 (metal 8'h01) |
| Setup slack, func | at least 0 | +26.7 ps at SS, +109.1 ps at FF | +7.3 ps at SS, +118.2 ps at FF |
| Hold slack, func and shift | at least 0 | +8.8 ps func and +11.7 ps shift at FF | +8.0 ps func and +1.8 ps shift at FF |
| PHY interface, 536 ps | met | setup +26.7 ps SS, hold +21.2 ps FF | setup +27.9 ps SS, hold +17.6 ps FF |
| lclk insertion | at most 350 ps | 318.6 ps | 319.4 ps |
| PHY port registers | 60 to 140 ps | 62.7 to 92.7 ps | 65.4 to 94.0 ps |
| Skew under each regional gate | at most 80 ps | 35.6 to 70.7 ps | 40.7 to 68.9 ps |
| SRAM clock lead, tile and queue write | 10 to 30 ps | 10.4 to 17.8 ps (SDP pin 12.0 ps, at least 0) | 11.6 to 19.5 ps |
| SRAM input hold at FF | at least 10 ps | 22.6 ps, 772 buffers (1 after routing) | 16.5 ps, 987 buffers |
| Buffers after routing | release 3.0's target: about 100 at most | 17 (1 shift round, 16 main round), 30 nets routed again | 849 (release 2.0), every net routed again |
| Clock slew, SS and FF | at most 50 ps | 44.4 and 36.0 ps | 43.3 and 42.7 ps |
| Gated share of lclk flops | at least 70% | 76.7% | 77.4% |
| SLVT share of instances | at most 28% | 2.9% | 3.2% |
| Static IR drop | at most 3% a rail | 0.79% | 0.93% |
| DRC, routing, LVS | no error class beyond a stock block's | pass, LVS 7 of 7 | pass, LVS 7 of 7 |
| Power, workload at SS | at most 53 mW | 41.97 mW | 41.51 mW |
| Cells | | 58,519 logic cells after synthesis, 70,960 placed | 57,885 logic cells after synthesis |
| Scan | 8 chains, none mixing clocks | 8 chains, longest 1,581 flops | 8 chains, longest 1,566 flops |
| Four-state check | no control output unknown | pass | pass |
| Link rate | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench, RTL and netlists | every run passes | 12 of 12 runs, 24 of 24 gate runs | 12 of 12 runs, 24 of 24 gate runs |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Proof of the run decision | proved, not bounded | PASS (k-induction), cover reached | no registered decision |

Release 3.0.1's test views and testbench on release 3.0's layout, from the
development run `views_16_dev` (the tree at commit 118f23c on the final
views of `signoff_15_base`). These are not yet a record build's figures.

| Target | Plan | Release 3.0.1 (`views_16_dev`) |
|---|---|---|
| Test coverage, stuck-at | measured, no target | 96.88% (collapsed faults), 95.56% uncollapsed |
| Fault coverage, stuck-at | measured, no target | 94.93%, 94.07% uncollapsed |
| Faults | every pin of every cell | 520,158, 308,336 after collapsing |
| Patterns | one capture clock each | 3,047: the chain test, 1,445 on lclk, 109 on hclk, 1,492 on auxclk |
| Aborted faults | at most 1% | 0.11% (326) |
| Pattern simulation on the netlist | every unmasked bit equal, each sampled fault as classed | PASS: 17 patterns through the shift and 77 by parallel load, 0 mismatches; 304 of 304 sampled detected faults differ, 219 of 219 others match; a second run of 65 patterns through the shift, 0 mismatches |
| Mutants | the SDP survivor caught, the other two caught or proved | sign-off's count 27 of 30 and 20 of 20 (the bench cannot reach the SDP gate); the own gate bench catches the SDP survivor; the other two proved equal at the ports |
| Run decision's wrong forms | each caught by the bench | 7 of 7 planted forms fail the bench (3 passed release 3.0's) |
| Gate bench, RTL and both netlists | every gate closes and reopens as specified | PASS on all three |
| Revision trials, clear after set | 8 | 8 of 8 on release 3.0's set trials |
| Hold buffers by class | a table | 5,800: 2,752 scan inputs within a tree, 2,007 SRAM inputs, 656 crossings (426 to 645 of them serve no test), 162 within one clock, 223 others |

## Building and signing off

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off tool. Only its verdict SIGNOFF PASS counts.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the
four-state check, the proof of the run decision, the `REVISION` read at two
other metal revisions, the flow through global placement with the early
and floorplan checks, the test generator and the pattern simulation on their
planted netlists, the gate bench on the RTL and the proofs of the bench's two
survivors, each own check also on its planted failing case.

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | builds the layout from an empty build folder, signs it off, runs the own checks, compares the final views with `flow/base_3_0.sha256`, then runs the test views (`make test-views`), and beside them the revision trials in both directions and the hold gap table, and renews `runs/signoff.csv` |
| `make atpg` | stuck-at patterns, the fault report and the fault sample of the final netlist, in `build/flow/atpg` |
| `make pattern-sim` | the gate-level simulation of a sample of the patterns and of the fault sample on the final netlist |
| `make atpg-cases pattern-sim-case` | the generator on its planted netlists, and the simulation with a flipped expected bit and misclassed faults |
| `make gate-check`, `make gate-check-case`, `make sram-gate-cases` | the gate bench on the RTL and both netlists, and on a held-open SDP gate and SRAM gates |
| `make survivor-proofs`, `make survivor-proofs-case` | the proofs that the ingress FIFO and queue write survivors change no port, and each on its planted fault |
| `make run-decision-cases` | the bench on each planted wrong form of the run decision (each must fail) |
| `make hold-classes` | the final database's hold buffers by the path that each serves and the stage that added it |
| `signoff run signoff/mstg.toml --release` | the release run |
| `make prove` | the proof of the registered run decision |
| `make revision-trial` | each revision bit moved alone on a copy of the final database and then moved back, each move judged by sign-off's `frozen` check |
| `make hold-gap` | hold at FF on global-route parasitics against the routed extraction, endpoint by endpoint |
| `make buffer-stages` | the final database's buffers and delay cells, and those on the SRAM inputs, by the stage that added them |
| `make eco-lead` | the post-route lead pass of the gated SRAM clock pins alone (it runs inside the post-route stage) |
| `make handoff` | the hand-off views of the layout |
| `make layout-picture spare-picture revision-picture` | the pictures of `runs/` from the layout |
| `make handoff-check` | each view read back in the tool that uses it |
| `make handoff-check-cases` | the read-back on its planted faults |
| `make drc-seeds` | sign-off's DRC on further draws of windows (`DRC_SEEDS`) |

Stages run at six threads (`FLOW_THREADS`, `ROUTE_THREADS`), and every
figure comes from that count.

## Closed and open

Release 3.0 is complete. Its record build, run `signoff_15_base`, one `make
signoff SIGNOFF_FLAGS=--record` from an empty build folder in an export of
commit dcb3160, gave SIGNOFF PASS for `mstg` (28 checks, the lock of limits
and bench compared, `signoff/pending` empty, the three goals among the
passed checks), every own check passed, the eight revision trials passed
with no other wire moved, and `make signoff` ended with exit status 0 after
2 h 30 min. Its record is `runs/signoff_15_base.rst`, and its
`runs/signoff.csv` and `flow/base_3_0.sha256` are in commit c84b0b1. The
release run on that build passed (29 checks, `record` among them), the
hand-off was read back 16 of 16 with 23 of 23 planted faults caught, ten further DRC draws passed,
and the pictures in `runs/` are of that layout. No limit was found to misstate the
requirements, and nothing is pending. `.ci/run` passed on a clean clone of
commit 53e0603 with an empty HOME (11 parts, 1,125 s); the commits after it
change only this README, the release notes and the run records in `runs/`.

The record build before it, `signoff_14_base` (export of fc21321), passed
sign-off but failed bit 7's revision trial: the bit net ran out to a
load in the read logic, and routing it again moved a wire of another net
there. Commit dcb3160 ends each bit net on its own buffer between the
pair's cells, and fixes the spare groups by unit as a table (52).

Release 3.0.1 so far:

- Landed: the test generator, the pattern simulation, the gate bench, the
  survivor proofs, the run decision's planted forms with the bench's new
  checks, the hold classes, the clear trials, the test views in the hand-off
  and its read-back, the specification's *Scan test* and corrected
  *Shift-mode timing*, and the integration notes' *Scan test*. Each ran on
  release 3.0's layout in `views_16_dev` (record `runs/views_16_dev.rst`).
- The lock holds the specification's limits alone again, so the testbench
  is the project's own. It only gains against release 3.0's: an exact
  QSTATUS check, reads at high water in the run `test=gates`, and SRAM models
  that fail a run on a clock edge without their enable.
- Open: a record build (one `make signoff SIGNOFF_FLAGS=--record` in an
  export of one commit, whose final views must pass the base check against
  `flow/base_3_0.sha256`), the release run, the hand-off with the pattern
  file and its read-back, and the release notes' section. Until then no
  figure of release 3.0.1 is a record's.
- Release 3.0.1's first record build, run `signoff_16_views` (one `make
  signoff SIGNOFF_FLAGS=--record` in an empty build folder, from an export
  of commit 118f23c, record `runs/signoff_16_views.rst`), cannot release.
  Its sign-off gave SIGNOFF PASS for `mstg` (28 checks, the lock of limits
  compared 2 of 2, the goals among them) with release 3.0's figures, and
  every own check passed. But its base check stopped on release 3.0's run
  record, which quotes the checksums in the form that `make base-sums`
  prints and not in a form that `scripts/base_check.py` reads, so it
  compared nothing. By hand, `final.def` and `final.v` have release 3.0's
  SHA-256 and `final.odb` does not (558 bytes differ, in lists of object
  numbers, from the global route stage on). Then the disk filled up with
  old build folders of this machine while the revision trials ran, and the
  trial script stopped on an empty sign-off report after four set trials
  had passed. By the plan, release 3.0.1 stops at the base check. Since
  that run the check reads that form, and it compares the database by its
  content (`scripts/odb_canon.py`, digest `final.odb.canon` in
  `flow/base_3_0.sha256`), which is the same for this build and release
  3.0's, while it reports the database's own bytes without requiring them.
  Open: a new record build.
- `.ci/run` passed on a clean clone of commit af52212 with an empty HOME
  (18 parts, 762 s), and before at 118f23c (972 s); the commits after
  af52212 change this README, the run records in `runs/` and the revision
  trial script's handling of an unreadable report, which CI does not run.

Open in release 3.0.1, as measured in `views_16_dev`:

- No coverage target is set. The undetected faults lie mostly around the
  SRAMs: 6,656 faults need a value at an SRAM output and 2,099 an
  observation of an SRAM input, since the SRAMs are black boxes with unknown
  contents in capture. 344 are not detected for other reasons (179 that
  change the shift and pass the chain test, 70 reset faults), and 326 were
  aborted at 1,000 backtracks.
- The generator's redundancy proofs (145 faults) rest on its own complete
  search, with no independent check.
- The pattern simulation runs 16 capture patterns and the chain test
  through the shift, and 460 of its 523 sampled faults by parallel load and
  unload, chosen by a structural check of what can disturb the shift.
- Sign-off's mutant count stays 27 of 30: the SDP gate held open changes no
  port or SRAM pin, so only the own gate bench, which reaches inside the
  design, catches it. The queue write and ingress FIFO survivors are proved
  equal at the ports. The queue proof covers the functional mode only.
- The bench's high-water reads catch three wrong forms by sampling at
  varied phases, not by prediction, and `stream_on` at the old value is
  caught only by the start-latency and frame-rate checks.
- The SRAM-input buffer count of the SRAM hold report and `make
  buffer-stages` (772) stops at the inverter behind each flop, while 2,007
  hold buffers serve SRAM inputs by the class table.
- DRC is sampled: the record's draw and ten further draws (`make
  drc-seeds`, each PASS) cover 232 of the die's 304 windows; the 72
  unchecked hold 84% of the SRAM area, 4% of the standard-cell area and 8%
  of the signal wire, which the router alone checked.
- The clear trials start from release 3.0's set trials; a real fix that
  routes other nets over the buffer between setting and clearing is not
  tried (review row R16.5).
- The spare stage does not check that each table entry is two or more, and
  two comments of `flow/revision.tcl` still describe a pair without its
  buffer; both wait for the next base, since the stage scripts stay those
  of the record (review rows R16.7 and R16.8).
- The run decision takes 76 copies (each of at most 32 flops), three times
  the plan's two dozen, since each stream's run enables some 500 flops.
- The shift-hold stage's 16 ps margin added 3,035 delay buffers, 2,253 of
  them on scan inputs within one regional tree and 655 on crossings' D paths,
  which one capture clock a pattern makes needless for test.
- The queue write pin of stream 3 leads its region by 10.4 ps, 0.4 ps inside
  its band.

Other open items, from release 2.1 and earlier:

- The decap cells' capacitance is not known, as the kit has no Liberty view
  of them.
- Only OpenSTA has read the timing models' early arcs (condition
  `!scan_en`), and the host, AUX and scan ports keep one late arc without
  derates.
- The reset sweeps run inside the four reset runs, since sign-off takes at
  most 12 runs.
- The testbench does not cover the MTP count's wrap (3.5 ms of link time) or
  two refusals in one cycle, which one host port cannot cause.
- The SRAMs are empty cells in the GDS and black boxes at LVS, since the kit
  has no layout for them.
