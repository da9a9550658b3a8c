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
pairs' unused cells (`make revision-trial`). Its record run is
`signoff_13_base`, one `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder in an export of commit 84e068c, which had not ended when this
README was written. `.ci/run` passed on a clean clone of commit 832a04b with
an empty HOME (11 parts, 1,005 s beside the record run).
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

Release 2.1 is signed off. Run `signoff_12_crcnak`, one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in an export of commit
45b3539 with no file changed while it ran, rebuilt release 2.0 EQUAL to
`flow/base_2_0.sha256`, applied the fix and gave SIGNOFF PASS for `mstg`
(28 checks) and `mstg_crcnak` (29 checks, `frozen`, `equiv`, `rtl` and
`goals` among them), with the lock compared, `signoff/pending` empty and
every own check passing on both layouts. The release run `signoff run signoff/mstg_crcnak.toml --release` on that
build passed 30 checks, `record` 19 of 19 among them (1,484 s). The hand-off
of the fixed layout passed `make handoff-check` (16 of 16 views) and
`make handoff-check-cases` (22 of 22 planted faults caught); its excerpts
and the layout, spare, revision and fix pictures are in `runs/`. No limit was found to
misstate the requirements.

Only a new base can mend these:

- The worst setup path at SS, +7.3 ps, is stream 0's `aligned_bits` select
  (`q_wptr[1]` to `aligned_bits[57]`), one buffer driving 75 loads.
- The ECO round adds 807 hold buffers and then routes every signal net
  again, since an incremental route of the cut nets left that select short.
- Shift-mode hold at FF is +1.8 ps on `host_rsp_tdata[61]` (release 2.0:
  +1.7 ps).

Other open items:

- Sign-off's DRC deck checks 61 of 304 windows a draw. With 20 further
  draws, 23 of the 30 windows that hold a pin or via of the fix's 39 changed
  or moved nets were checked, all passing. The 7 left (5,8 5,9 5,10 5,11
  8,10 8,11 9,11) hold vias and two pins of the fix's nets, and six of them
  are half or more SRAM. The draws ran on the
  development build of the fix, whose final database is byte-identical to
  the record's (`runs/signoff_12_crcnak.rst`).
- The fix moves two wires of other nets (`_006785_`, `_057786_`) to reach
  the pin of revision bit 0's TIEHI, which drove no wire in the base.
- The spare flop that holds `reply_crc` is not on a scan chain, and no
  test-coverage figure is computed for the block.
- The QN net of that flop does not take the register's name as planned,
  since `equiv` and `rtl` then disagree on its polarity (*Release 2.1
  metal-only fix*).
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
