# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg, release 4.0](runs/mstg_layout.png)

This is **release 4.0**, a new base of the block in every layer, with
`REVISION` at 0x00004000. It mends five defects of release 3.0: the rate
accumulator now follows its definition after every write of M or N and at
every start, a stop leaves no word behind in its stream, no parser count
moves before a read queued ahead of the packet, the SRAM models simulate the
scan shift, and the crossing entry of the live flags gives a true reason for
each flop. It also carries release 3.0.1's test views (stuck-at patterns
from the project's own generator, their fault classes and a gate-level
pattern simulation), which were never released on their own. Its layout was
built from commit 5405ab2 and signed off by `make signoff
SIGNOFF_FLAGS=--record` in an export of commit 7540d28 on that build folder
(run `signoff_17_base`, see *Closed and open*). Earlier releases are
described in *Bingley-MSTG release notes*.

## Targets and results

Release 4.0's figures are from run `signoff_17_base` and its hand-off, and
release 3.0's from run `signoff_15_base` (an export of commit dcb3160). The
SRAMs have typical-only Liberty, timed with a 10% derate, so every figure
that involves them is an estimate.

| Target | Specification | Release 4.0 (`signoff_17_base`) | Release 3.0 (`signoff_15_base`) |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 28 checks, nothing pending | PASS, 28 checks, nothing pending; release run PASS |
| Goals: setup at SS, hold at FF, `REVISION` | at least 20 ps, at least 5 ps, the release's value | +31.8 ps, +8.3 ps, 16384 | +26.7 ps, +8.8 ps, 12288 |
| `REVISION`, revision pairs | the base revision and 8 pairs whole | 0x00004000, 8 of 8 (metal 8'h00) | 0x00003000, 8 of 8 (metal 8'h00) |
| Setup slack, func | at least 0 | +31.8 ps at SS (`sdp_vmark[1]` to `sdp_more[1]`), +205.8 ps at FF | +26.7 ps at SS, +109.1 ps at FF |
| Hold slack, func and shift | at least 0 | +8.3 ps func and +11.1 ps shift at FF | +8.8 ps func and +11.7 ps shift at FF |
| PHY interface, 536 ps | met | setup +39.7 ps SS, hold +17.4 ps FF | setup +26.7 ps SS, hold +21.2 ps FF |
| lclk insertion | at most 350 ps | 328.9 ps | 318.6 ps |
| PHY port registers | 60 to 140 ps | 63.2 to 90.6 ps | 62.7 to 92.7 ps |
| Skew under each regional gate | at most 80 ps | 26.0 to 75.0 ps | 35.6 to 70.7 ps |
| SRAM clock lead, tile and queue write | 10 to 30 ps | 11.0 to 20.6 ps (SDP pin 0.3 ps, at least 0) | 10.4 to 17.8 ps (SDP pin 12.0 ps) |
| SRAM input hold at FF | at least 10 ps | 17.7 ps, 797 buffers | 22.6 ps, 772 buffers |
| Buffers after routing | about 100 at most | 10 delay cells (4 shift round, 6 main round), 32 cells added or resized, 53 nets routed again | 17 (1 shift round, 16 main round), 30 nets routed again |
| Clock slew, SS and FF | at most 50 ps | 44.5 and 38.0 ps | 44.4 and 36.0 ps |
| Gated share of lclk flops | at least 70% | 77.2% | 76.7% |
| SLVT share of instances | at most 28% | 3.9% | 2.9% |
| Static IR drop | at most 3% a rail | 0.52% | 0.79% |
| DRC, routing, LVS | no error class beyond a stock block's | pass, LVS 7 of 7 | pass, LVS 7 of 7 |
| Power, workload at SS | at most 53 mW | 43.18 mW | 41.97 mW |
| Cells | | 60,928 logic cells after synthesis, 74,543 placed | 58,519 logic cells after synthesis, 70,960 placed |
| Starting utilization | 53% at the outline frozen with the RTL | 54.21% at that outline (listed miss) | within 53 +/- 0.5% |
| Scan | 8 chains, none mixing clocks | 8 chains, longest 1,643 flops | 8 chains, longest 1,581 flops |
| Four-state check | no control output unknown | pass | pass |
| Link rate | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench, RTL and netlists | every run passes | 12 of 12 runs, 24 of 24 gate runs | 12 of 12 runs, 24 of 24 gate runs |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 27 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Proof of the run decision | proved, not bounded | PASS (k-induction), cover reached | PASS |

Test views of release 4.0's netlist, from the same run:

| Target | Plan | Release 4.0 (`signoff_17_base`) |
|---|---|---|
| Test coverage, stuck-at | measured, no target | 97.04% (collapsed faults) |
| Fault coverage, stuck-at | measured, no target | 95.17% |
| Patterns | one capture clock each | 3,032 |
| Aborted faults | at most 1% | 0.09% |
| Pattern simulation on the netlist | every unmasked bit equal, each sampled fault as classed | PASS: 17 patterns through the shift, 0 mismatches; 315 of 315 sampled detected faults differ, 216 of 216 others match |
| Gate bench, RTL and both netlists | every gate closes and reopens as specified | PASS on all three; planted SDP and SRAM gate cases fail |
| Run decision's wrong forms | each caught by the bench | 7 of 7 planted forms fail the bench |
| Survivor proofs | the two survivors equal at the ports | PASS, each failing on its planted fault |
| Revision trials | each bit moved alone, and back | 8 of 8 set; clears 0 to 3 passed, 4 to 7 without a result |

## Building and signing off

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off tool. Only its verdict SIGNOFF PASS counts.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the
four-state check, a scan shift of the RTL with its SRAM models, the proof of
the run decision, the `REVISION` read at two other metal revisions, the flow
through global placement with the early and floorplan checks, the rate
accumulator of one stream against its definition, the test generator and
the pattern simulation on their planted netlists, the gate bench on the RTL
and the proofs of the bench's two survivors, each own check also on its
planted failing case (21 parts).

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | builds the layout from an empty build folder, signs it off, runs the own checks, writes the final views' checksums to `flow/base_4_0.sha256` for the next metal-only fix, then runs the test views (`make test-views`), and beside them the revision trials in both directions and the hold gap table, and renews `runs/signoff.csv` |
| `make atpg` | stuck-at patterns, the fault report and the fault sample of the final netlist, in `build/flow/atpg` |
| `make pattern-sim` | the gate-level simulation of a sample of the patterns and of the fault sample on the final netlist |
| `make atpg-cases pattern-sim-case` | the generator on its planted netlists, and the simulation with a flipped expected bit and misclassed faults |
| `make gate-check`, `make gate-check-case`, `make sram-gate-cases` | the gate bench on the RTL and both netlists, and on a held-open SDP gate and SRAM gates |
| `make survivor-proofs`, `make survivor-proofs-case` | the proofs that the ingress FIFO and queue write survivors change no port, and each on its planted fault |
| `make run-decision-cases` | the bench on each planted wrong form of the run decision (each must fail) |
| `make rate-check`, `make rate-check-case` | one stream's rate accumulator and stop against their definitions with random rate writes, stops, starts and stalls, and the same on planted wrong forms |
| `make shift-models` | a scan shift of the RTL with the SRAM and clock gate models, failing on any model error |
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

Release 4.0 is signed off, and its release run is open. Its record, run `signoff_17_base`
(`runs/signoff_17_base.rst`), came in two steps on one build folder:

- The layout was built by one `make signoff SIGNOFF_FLAGS=--record` at six
  threads from an empty build folder, in an export of commit 5405ab2. That
  run's sign-off failed on the crossing entry of the live flags and on the
  SRAM models, neither of which is an input of any stage, and it was
  stopped during its revision trials.
- `make signoff SIGNOFF_FLAGS=--record` in an export of commit 7540d28,
  which mends both, on the same build folder ran synthesis again, got the
  same netlist byte for byte, ran no other stage, and gave SIGNOFF PASS for
  `mstg` (28 checks, the lock of limits compared, `signoff/pending` empty,
  the three goals among the passed checks). It renewed `runs/signoff.csv`
  and wrote `flow/base_4_0.sha256` (commit 6e25219).
- Own checks of that run: every one passed but the revision pair read-back,
  whose search for each bit's read register stopped at 12 cells while bit 6
  reaches `u_cfg.rsp_value[6]` through 13. With the search at 20 cells
  (commit 3bb8c7f) it passed 8 of 8 pairs on the same layout.
- Test views of that run: the generator (test coverage 97.04%, fault
  coverage 95.17%, 3,032 patterns, 0.09% aborted), the pattern simulation,
  the gate bench on the RTL and both netlists, the survivor proofs, the run
  decision's seven planted forms and every planted case passed or failed as
  required but one: the hold classes' planted case (`make
  hold-classes-case`) failed, and so `make signoff` failed, since the case
  named the hold buffer `hold10302`, which release 4.0's layout does not
  have (its hold buffers are numbered from `hold12224`). The case now
  swaps the first hold buffer of the database by name for an inverter; see
  *Hold classes' case* below. The revision trials moved each of the eight bits alone with
  every other wire in place; the clear trials of bits 0 to 3 passed against their set trials, and those of bits 4 to 7 have no result, since the run was stopped before they ended.
- The hand-off (`make handoff`, commit 6e25219) was read back 18 of 18
  views (`make handoff-check`, every timing figure within 0.1 ps of
  sign-off's) and caught 25 of 25 planted faults (`make
  handoff-check-cases`); its PHY table, trunk report and read-back are in
  `runs/signoff_17_base_*`, and the pictures of `runs/` are of this layout.
  These ran on a copy of the record's build folder, in an export of 6e25219.
- The release run (`signoff run signoff/mstg.toml --release` in the same
  export) gave SIGNOFF FAIL with 28 checks passed, `record` 19 of 19 among
  them, and `rtl` failed. Twice its first reading of the RTL ended with no
  output under the load of the trials, test views and hand-off beside it,
  and the fallback reading differed from the netlist in 1,446 registers, as
  release 1.2's release run once did. The same check alone (`signoff run
  signoff/mstg.toml --only rtl`) in that export passed 7 of 7 in 310 s. A
  release run that passes whole is still open.
- The RTL of the release commit differs from 5405ab2's in assertions and
  comments alone; sign-off's `rtl` and `equiv` checks passed on it.
- `.ci/run` passed on a clean clone of commit 5609eac, the last commit that
  changes code or checks, with an empty HOME (21 parts, 32 min 32 s beside
  the trials, and 20 min 43 s at 4a50e86 on a quieter machine). The commits
  after it change documents and `runs/` alone; `.ci/run` passed again on a
  clean clone of a3d08eb with an empty HOME (21 parts, 20 min 7 s), and on
  a clean clone of ee8e0f4, which mends the hold classes' planted case,
  with an empty HOME (21 parts, 0 failed, 33 min 13 s beside a rebuild of
  the layout).

Hold classes' case:

- A rebuild of the layout by `make signoff` (no record) from a clean export
  of commit cf4bf33 at six threads on this machine gave the record's
  `final.def` and `final.v` byte for byte (their sha256 equal to
  `flow/base_4_0.sha256`) and SIGNOFF PASS for `mstg` (28 checks). On its
  final database the case as it stood at cf4bf33 stopped with `case: no
  hold10302 in the database`, and `make hold-classes-case` failed; with the
  case as it is now, the planted buffer `eco_hold_118109` (a
  `BUFx2_ASAP7_75t_R`) became an `INVx2_ASAP7_75t_R`, the hold classes
  failed on it as they must, and `make hold-classes-case` passed. Both ran
  on the functional round's extraction (`9_eco.spef`), before sign-off's
  parasitics were written.
- The rest of that rebuild's `make signoff` (test views, revision trials,
  hold gap table) had not ended when these figures were taken, so a whole
  `make signoff` that exits 0 is not yet shown.

Open in release 4.0:

- A release run that passes whole (see above), and the clear trials of bits
  4 to 7.
- A whole `make signoff` that exits 0 with the mended hold classes' case.
- The starting utilization is 54.21% of the outline that froze at 53% with
  release 1.0's RTL. The rate terms (some 400 flops and eight adders over
  the four streams) added it. The floorplan check lists it as a miss up to
  54.3% (review row R18.15); the die area stays within the specification's
  29,091 um2.
- Sign-off's mutant count is 26 of 30 (the bar) and 19 of 20 in control.
  The queue write gate's test enable stuck at 1 survives again, since the
  functional-mode check is an assertion in the SRAM wrappers, which the
  mutant run drops; the RTL's bench runs and the gate bench catch it (review
  row R18.8). The other survivors are release 3.0's two (proved equal at
  the ports) and the SDP gate held open, and in control one prefetch
  condition of the slot multiplexer.
- The SDP SRAM's clock pin leads its region by 0.3 ps, inside its band of
  at least 0 but below release 3.0's 12.0 ps; the SDP gate's skew is
  75.0 ps of the 80 ps allowed.
- The bench accepts a word at a stop either written or dropped; the exact
  rule of the interface is checked by `make rate-check` at one stream's
  ports, not at the block's.
- No coverage target is set for the stuck-at patterns. The undetected
  faults lie mostly around the SRAMs, which are black boxes with unknown
  contents in capture, and the generator's redundancy proofs rest on its
  own search.
- DRC is sampled: sign-off's deck ran on 61 of the die's 304 windows, and
  no further draws (`make drc-seeds`) were run for release 4.0.
- The run decision takes 76 copies, three times the plan's two dozen; the
  shift-hold stage's margin adds some 3,000 delay buffers that one capture
  clock a pattern makes needless for test.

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
