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

This is **release 3.0**, a new base of the block in every layer. Its record
build, run `signoff_14_base` (an export of commit fc21321), gave SIGNOFF
PASS with every own check passing, and the release run and the hand-off's
read-back passed on it; but one of the eight revision trials failed (bit
7), so release 3.0 is **not complete** (see *Closed and open*). It carries release
2.1's CRC8 NAK in the RTL, so `REVISION` reads 0x00003000. Each stream's run
decision is a register (`run_gate` and 18 copies in each stream, 76 flops),
whose equality with the old combinational decision in every cycle `make
prove` proves. Hold is repaired before detailed routing, with each gated
SRAM clock pin held as if already padded into its band, so the post-route
rounds added 20 cells and routed 42 nets again, where release 2.0's added
849 and routed every net. The revision pairs' unused cells are kept free of
other nets, and `make revision-trial` moves each metal-revision bit alone on
a copy of the layout and judges it with sign-off's `frozen` check. Earlier
releases are described in
*Bingley-MSTG release notes*.

## Targets and results

Release 3.0's figures are from run `signoff_14_base` (an export of commit
fc21321) and its hand-off, and release 2.1's from run `signoff_12_crcnak`
(an export of commit 45b3539), released at commit 100eb39. The SRAMs have
typical-only Liberty, timed with a 10% derate, so every figure that involves
them is an estimate.

| Target | Specification | Release 3.0 (`signoff_14_base`) | Release 2.1 (`signoff_12_crcnak`) |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 28 checks, nothing pending; release run PASS | PASS, 29 checks, nothing pending |
| Goals: setup at SS, hold at FF, `REVISION` | release 3.0's goals: at least 20 ps, at least 5 ps, 12288 | +31.8 ps, +11.0 ps, 12288 | not set |
| `REVISION`, revision pairs | 0x00003000, 8 pairs whole, each bit moved by its own net alone | 0x00003000, 8 of 8 (metal 8'h00); trials **7 of 8** (bit 7 moved a patch of another net) | 0x00002001, 8 of 8 (metal 8'h01) |
| Setup slack, func | at least 0 | +31.8 ps at SS, +114.1 ps at FF | +7.3 ps at SS, +118.2 ps at FF |
| Hold slack, func and shift | at least 0 | +11.0 ps func and +11.0 ps shift at FF | +8.0 ps func and +1.8 ps shift at FF |
| PHY interface, 536 ps | met | setup +38.3 ps SS, hold +19.1 ps FF | setup +27.9 ps SS, hold +17.6 ps FF |
| lclk insertion | at most 350 ps | 313.3 ps | 319.4 ps |
| PHY port registers | 60 to 140 ps | 63.7 to 95.5 ps | 65.4 to 94.0 ps |
| Skew under each regional gate | at most 80 ps | 50.0 to 73.2 ps | 40.7 to 68.9 ps |
| SRAM clock lead, tile and queue write | 10 to 30 ps | 11.2 to 20.3 ps (SDP pin 8.5 ps, at least 0) | 11.6 to 19.5 ps |
| SRAM input hold at FF | at least 10 ps | 17.8 ps, 815 buffers (1 after routing) | 16.5 ps, 987 buffers |
| Buffers after routing | release 3.0's target: about 100 at most | 20 (4 shift round, 16 main round), 42 nets routed again | 849 (release 2.0), every net routed again |
| Clock slew, SS and FF | at most 50 ps | 41.7 and 37.3 ps | 43.3 and 42.7 ps |
| Gated share of lclk flops | at least 70% | 76.7% | 77.4% |
| SLVT share of instances | at most 28% | 2.9% | 3.2% |
| Static IR drop | at most 3% a rail | 0.78% | 0.93% |
| DRC, routing, LVS | no error class beyond a stock block's | pass, LVS 7 of 7 | pass, LVS 7 of 7 |
| Power, workload at SS | at most 53 mW | 41.99 mW | 41.51 mW |
| Cells | | 58,519 logic cells after synthesis, 71,087 placed | 57,885 logic cells after synthesis |
| Scan | 8 chains, none mixing clocks | 8 chains, longest 1,581 flops | 8 chains, longest 1,566 flops |
| Four-state check | no control output unknown | pass | pass |
| Link rate | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench, RTL and netlists | every run passes | 12 of 12 runs, 24 of 24 gate runs | 12 of 12 runs, 24 of 24 gate runs |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Proof of the run decision | proved, not bounded | PASS (k-induction), cover reached | no registered decision |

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

Release 3.0's record build, run `signoff_14_base`, one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in an export of commit
fc21321, gave SIGNOFF PASS for `mstg` (28 checks, the lock of limits and
bench compared, `signoff/pending` empty, the three goals among the passed
checks), and every own check passed; its record is
`runs/signoff_14_base.rst`, and its `runs/signoff.csv` and
`flow/base_3_0.sha256` are in commit 8d98a94. The release run on that build
passed (29 checks), the hand-off was read back 16 of 16 with 22 of 22
planted faults caught, and the pictures in `runs/` are of that layout. No
limit was found to misstate the requirements, and nothing is pending.
Release 2.1 (commit 100eb39) stays the last complete release. `.ci/run`
passed on a clean clone of commit ad87efa with an empty HOME (11 parts,
1,073 s); the commits after it change only this README and the run record.

Open in release 3.0:

- **Revision trial of bit 7 fails** (7 of 8 pass). Rerouting the bit net
  from its other cell, the detailed router laid a patch of M2 on
  `_058378_` at the output of the OA22 in the row below the bit's load
  (`_108730_`, an inverter) some 5 um from the pair, outside
  the keep-outs; the same trial passed on the development build. So a
  metal fix of bit 7 on this layout would move a wire of another net, and
  `make signoff` ended with exit status 2. The keep-outs cover only the
  pair, while the trial, as a fix stage does, routes the whole bit net
  again, and a trial that kept the bit net's wire gave the same patch. The
  candidate fixes (each bit's load beside its pair inside the keep-outs, or
  other nets kept off the loads' pins) need a new record build, which has
  not run.
- DRC is sampled: the record's draw and ten further draws (`make
  drc-seeds`, each PASS) cover 230 of the die's 304 windows; the 74
  unchecked hold 86% of the SRAM area, 4% of the standard-cell area and 8%
  of the signal wire, which the router alone checked.
- No fault-coverage figure is computed (review row R15.7).
- The locked bench passes several wrong forms of the run decision's next
  state (seen with planted faults), so the proof is their only test. Three
  mutants survive (27 of 30): the two of review row R7.9 and `sdp_gate_req |
  wr_take_sdp` stuck at 1, which leaves the SDP gate open and changes no
  port.
- The run decision takes 76 copies (each of at most 32 flops), three times
  the plan's two dozen, since each stream's run enables some 500 flops.
- The shift-hold stage's 16 ps margin added 2,928 delay buffers on the scan
  paths (10 ps had added fewer than 450), which with the run copies takes
  cell area to 9,992 um2 against release 2.1's 9,689.
- The SDP SRAM pin's lead is 8.5 ps at SS, where the skew limit under its
  gate leaves about 10 ps; the post-route lead pass, not the padding, put it
  there. The queue write pin of stream 2 leads by 11.2 ps, 1.2 ps inside its
  band.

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
