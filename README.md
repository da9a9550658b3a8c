# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg, release 2.1](runs/mstg_layout.png)

The tree is **release 3.0**, a new base that is being built and is not yet
signed off. It carries release 2.1's CRC8 NAK in the RTL (`REVISION` reads
0x00003000), registers each stream's run decision (proved by `make prove`),
repairs hold before detailed routing, and keeps other nets off the revision
pairs' unused cells (`make revision-trial`). Its first record build,
`signoff_13_base` (an export of commit 84e068c), stopped in the post-route
round with three hold misses at FF and did not reach sign-off
(`runs/signoff_13_base.rst`), so release 3.0 is **not signed off**.
`.ci/run` passed on a clean clone of commit de6f4a1 with an empty HOME
(11 parts, 917 s beside other runs).
The signed-off release is still **release 2.1**, commit 100eb39 (run
`signoff_12_crcnak`), and the figures below are release 2.1's. Earlier
releases are described in *Bingley-MSTG release notes*.

## Targets and results

Release 2.1's figures are from run `signoff_12_crcnak` (an export of commit
45b3539) and its hand-off, and release 2.0's from run `signoff_11_base`, built
with the inputs of commit 158c89a and released at commit dfb0025. The SRAMs have
typical-only Liberty, timed with a 10% derate, so every figure that involves
them is an estimate.

| Target | Specification | Release 2.1 (`signoff_12_crcnak`) | Release 2.0 (`signoff_11_base`) |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 29 checks, nothing pending | PASS, 28 checks, nothing pending |
| Fix: cells added, removed, resized or moved | 0 | 0, 0, 0, 0 | not a fix |
| Fix: spares and nets | under 20 spares (one a flop), under 50 nets | 15 spares (one a flop), 37 nets changed, 38 routed or moved | not a fix |
| `REVISION`, revision pairs | 0x00002001, 8 pairs whole | 0x00002001, 8 of 8 (metal 8'h01) | 0x00002000, 8 of 8 |
| Setup slack, func | at least 0 | +7.3 ps at SS, +118.2 ps at FF | +7.3 ps at SS, +118.2 ps at FF |
| Hold slack, func and shift | at least 0 | +8.0 ps func and +1.8 ps shift at FF | +8.0 ps func and +1.7 ps shift at FF |
| PHY interface, 536 ps | met | setup +27.9 ps SS, hold +17.6 ps FF | setup +27.9 ps SS, hold +17.6 ps FF |
| lclk insertion | at most 350 ps | 319.4 ps | 319.1 ps |
| PHY port registers | 60 to 140 ps | 65.4 to 94.0 ps | 65.4 to 94.0 ps |
| Skew under each regional gate | at most 80 ps | 40.7 to 68.9 ps | 40.7 to 68.7 ps |
| SRAM clock lead, tile and queue write | 10 to 30 ps | 11.6 to 19.5 ps | 11.6 to 19.3 ps |
| SRAM input hold at FF | at least 10 ps | 16.5 ps, 987 buffers | 16.5 ps, 987 buffers |
| Clock slew, SS and FF | at most 50 ps | 43.3 and 42.7 ps | 43.2 and 42.6 ps |
| Gated share of lclk flops | at least 70% | 77.4% | 77.4% |
| SLVT share of instances | at most 28% | 3.2% | 3.2% |
| Static IR drop | at most 3% a rail | 0.93% | 0.93% |
| DRC, routing, LVS | no error class beyond a stock block's | pass, LVS 7 of 7 | pass, LVS 7 of 7 |
| Power, workload at SS | at most 53 mW | 41.51 mW | 41.51 mW |
| Scan | 8 chains, none mixing clocks | 8 chains, longest 1,566 flops | 8 chains, longest 1,566 flops |
| Four-state check | no control output unknown | pass | pass |
| Link rate | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench, RTL and netlists | every run passes | 12 of 12 runs, 24 of 24 gate runs | 12 of 12 runs, 24 of 24 gate runs |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |

## Building and signing off

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off tool. Only its verdict SIGNOFF PASS counts.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the
four-state check, the proof of the run decision, the `REVISION` read at two
other metal revisions, and the flow through global placement with the early
and floorplan checks, each own check also on its planted failing case.

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | builds the layout from an empty build folder, signs it off, runs the own checks, the eight revision trials and the hold gap table, writes `flow/base_3_0.sha256` and renews `runs/signoff.csv` |
| `signoff run signoff/mstg.toml --release` | the release run |
| `make prove` | the proof of the registered run decision |
| `make revision-trial` | each revision bit moved alone on a copy of the final database, judged by sign-off's `frozen` check |
| `make hold-gap` | hold at FF on global-route parasitics against the routed extraction, endpoint by endpoint |
| `make handoff` | the hand-off views of the layout |
| `make handoff-check` | each view read back in the tool that uses it |
| `make handoff-check-cases` | the read-back on its planted faults |
| `make drc-seeds` | sign-off's DRC on further draws of windows (`DRC_SEEDS`) |

Stages run at six threads (`FLOW_THREADS`, `ROUTE_THREADS`), and every
figure comes from that count.

## Closed and open

Release 2.1 (commit 100eb39, run `signoff_12_crcnak`) is the signed-off
release; its record, release run and hand-off are described in
*Bingley-MSTG release notes* and `runs/signoff_12_crcnak.rst`. No limit was
found to misstate the requirements, and `signoff/pending` is empty.

Release 3.0 in the tree:

- Done: the fold (`make ci` passed at 87fed61, 9 parts), the registered run
  decision with its proof and planted case (`make prove`, `make prove-case`),
  the goals on `setup_slack_ns` (20 ps), `hold_slack_ns` (5 ps) and
  `bench_revision` (12288) in `signoff/mstg.toml`, hold repair before
  detailed routing with the SRAM pins held as padded, the incremental
  post-route round, the revision keep-outs and `make revision-trial`, the
  hold gap table (`make hold-gap`), and review rows R15.1 to R15.7.
- A development build (`build_13_first` in `runs/runs.csv`) passed every
  sign-off check but `record` (setup +30.4 ps at SS against release 2.1's
  +7.3 ps, hold +8.0 ps at FF in both modes, the goals passing), and failed
  two own checks, the SDP SRAM pin's lead and one clock net's slew, which
  commits 1da476b to 84e068c address.
- The record build `signoff_13_base` stopped in the post-route round
  (`u_slot_mux.beat_index[2]` at -12.6 ps of hold at FF, and shift-mode hold
  at +1.6 ps at SS after the shift round). Commits f6a90d1 and f445d1a
  widen the shift margins and let the round's second pass take any pin
  under its margin. A development build run on from the routed stage with
  both met hold at FF in both modes (+9.5 ps) with 92 post-route buffers
  and setup at SS of +32.8 ps, by the flow's own figures
  (`runs/signoff_13_base.rst`). No record build has run them, so sign-off, the own
  checks, the revision trials, `flow/base_3_0.sha256`, the release run, the
  hand-off with its pictures and the ten further DRC draws are all still to
  be run. The integration notes' figure tables still give release 2.1's
  figures, each naming its release.
- The SDP SRAM pin's lead came out at 5.3 ps by the round's own estimate in
  the record build, with the skew limit capping it at about 9 ps, so sign-off's
  extraction may still read it under 0.
- The locked bench passes several wrong forms of the run decision's next
  state (seen with planted faults), so the proof is their only test, and a
  third mutant survives in the development build (`sdp_gate_req |
  wr_take_sdp` stuck at 1, which leaves the SDP gate open and changes no
  port).
- The run decision takes 76 copies (each of at most 32 flops), three times
  the plan's two dozen, since each stream's run enables some 500 flops.
- No fault-coverage figure is computed (R15.7).

Other open items, from release 2.1 and earlier:

- The stream 3 queue write pin leads by 11.6 ps, 1.6 ps inside its band.
- Two mutants survive (review row R7.9).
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
