# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg after routing](runs/mstg_layout.png)

This is **release 1.1** of the block, its first power and area recovery:
the commit whose message begins "Release 1.1", which adds the release run's
verdict to the record of run `signoff_07_recovery`. The block is **signed off**: one `make signoff` from a
clean checkout gave SIGNOFF PASS in both modes at SS, TT and FF with the lock
compared and every project check passing (run
`runs/signoff_07_recovery.rst`, layout of commit 7f42b14 judged at commit
851724a, which adds only README lines). `signoff/pending` is empty. The
hand-off views of that layout are built by `make handoff` and read back by
`make handoff-check` (15 of 15 views pass), and the release run
(`signoff run signoff/mstg.toml --release`) gave SIGNOFF PASS with 29 checks
passed, the recorded figures among them (18 of 18)
(`runs/signoff_07_recovery.rst`).

Since release 1.1 the flow has changed for metal-only fixes, and the head of
`main` is not yet signed off (release 1.2 in progress):

- spare cells in the base layers, 52 groups of 19 beside the logic of every
  unit, with the spare flops on their units' clocks and off the chains
  (*Bingley-MSTG specification*, *Spare cells*), and their list as a hand-off
  view (`spares.csv`, read back by `make handoff-check`);
- decap cells beside the clock drivers and the PHY row, placed before detailed
  routing (*Decoupling*);
- a pin buffer beside each SRAM clock pin, and SRAM branches padded by the ECO
  with routed parasitics (review rows R8.2 and R9.1);
- the ECO's SRAM padding traced through the tree's repeaters (R8.1), the
  worst-path report `make worst-paths` (R8.4), and `make compare-layout`
  for two builds of one commit (R8.3).

A first layout of the changed flow (commit 5d81c27's flow with 48 groups of
17) passed every sign-off check but `rtl`, whose register match the spare
flops' unconnected QN pins broke; the flops' QN now drive nets of their own
(commit 14af6d7). Release 1.1's layout, built again from an empty folder at
commit cc6905e, compares equal to the released one (`make compare-layout`:
every stage database byte-identical). The figures below are still release
1.1's.

Release 1.0 (commit 52c6c65, run `runs/signoff_06_release.rst`) was the first
signed-off layout, at 63.5 mW, with ungated SRAM clocks and 990 hold buffers
in the ECO.

What changed for release 1.1:

- a clock gate in front of each of the 13 SRAM clock pins, enabled by the
  SRAM's own access flop (*Bingley-MSTG specification*, *SRAM clock gates*),
  reviewed before the RTL (rows R7.1 to R7.12 of *Bingley-MSTG design
  review*);
- SRAM gates beside their region's root with a leaf buffer, and the SRAM
  clock pins placed as early as 65 ps of derated skew below their region's
  latest register allows, in the tree stage and again in the ECO;
- the clock tree mended to a 45 ps aim under a 50 ps clock-path limit in the
  constraints of both modes, and the project's slew report of every
  clock-tree pin (`make clock-slew`);
- the trunk report's table of the SRAM gates; timing models with early and
  late arcs at the PHY ports; five lclk, one hclk and two auxclk scan chains
  (longest 1,566 flops, from 2,454);
- the review of release 1.0 (rows R6.1 to R6.6).

## RTL freeze and outline

The RTL was frozen at commit 2b68d03. Later RTL changes need a reason from a
report, a review or a failing test. One was made since, for release 1.1: the
SRAM clock gates of commit a1a07b1, whose reason is sign-off's power of
release 1.0 (the SRAMs' Liberty charges every clock edge, and the 13 ungated
SRAM clock pins took most of the SRAMs' 30.1 mW). The last changes before
the freeze each came from a report: the PHY outputs held at 0 in shift mode
(shift-mode output hold, and review R3), synthesis without FSM recoding and
the response code set in the host interface (sign-off's register match), and
the stream's rate terms one cycle after a write (setup,
`runs/signoff_03_old.rst`).

The outline is frozen with it: core 182.088 x 151.74 µm (562 rows of
3,372 sites) and die 186.408 x 156.06 µm with a 2.16 µm margin, which 53%
utilization and 1.2:1 gave for the netlist of the frozen RTL's predecessor
(9,133.7 µm² of cells after the scan swap and 5,488.6 µm² of SRAMs). It is
set by `FP_CORE_SIZE` in `flow/flow.mk`, and the locked limits hold its die
area (29,091 µm²) as a goal.

## Targets and results

Every figure is from run `signoff_07_recovery` (`runs/`): the layout of
commit 7f42b14 built at six threads, judged with `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, which ran sign-off with the
lock compared and then the project's own checks on the same layout.

| Target | Specification | Measured |
|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | PASS, 28 checks passed, lock compared, nothing pending |
| Setup slack, func | at least 0 | +22.6 ps at SS, +120.7 ps at FF (release 1.0: +15.9 ps) |
| Hold slack, func and shift | at least 0 | +8.0 ps (func) and +4.3 ps (shift) at FF, +25.0 ps at SS |
| SRAM input hold at FF | at least 10 ps (own check) | 14.4 ps or more by the flow's extraction (`make sram-hold`), with 1,075 buffers in front of SRAM inputs against 1,667 in release 1.0 |
| PHY outputs, 536 ps from the lclk pin | met | setup +26.2 ps at SS, hold +20.7 ps at FF (PHY-interface table) |
| lclk insertion | at most 350 ps | latest gated sink 315.5 ps (derated, SS) |
| PHY port registers | 60 to 140 ps | 64.4 to 94.1 ps (derated, SS) |
| Skew under each regional gate | at most 80 ps | 42.1 to 70.2 ps, SRAM clock pins included |
| SRAM gate enables | setup and hold met, SS and FF, both modes | setup 379.8 ps or more, hold 119.3 ps or more (13 gates, four sessions) |
| Clock slew | 50 ps clock-path limit at SS and FF (own check); at most 54 ps at TT in sign-off's clock check | worst 46.8 ps at SS and 42.4 ps at FF over 14,778 clock-tree pins, both modes (`make clock-slew`); 30.4 ps at TT in sign-off (release 1.0: 59.6 ps) |
| Gated share of lclk flops | at least 70% | 77.5% |
| SLVT share of instances | at most 28% | 3.0% |
| Static IR drop | at most 3% a rail | 0.81% (estimate, SRAM power from the stated figures) |
| DRC, routing, LVS | no class of error beyond a stock block's | pass (0 judged markers, 0 router markers, no open or short) |
| Die area (goal) | at most 29,091 µm² | 29,091 µm² |
| Scan | 8 chains, none mixing clocks | 8 chains shift through (longest 1,566 flops); PHY outputs at 0 on all 2,078 shift edges |
| Four-state check | no control output unknown after reset | pass |
| Link rate (`bench_link_gbps`) | at least 77.5 Gb/s | 77.576 Gb/s |
| Testbench | every run passes, RTL and netlists | 12 of 12 runs (17 of 17 bench items); gate simulations 24 of 24 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | 100% and 100% |
| Power, workload at SS | at most 53 mW (aim 50) | 41.3 mW (release 1.0: 63.5 mW) |

The SRAMs have typical-only Liberty, timed with a 10% derate, so every figure
that involves them is an estimate.

### Power

Sign-off's power at the workload at SS, by its own figures:

| Figure (mW) | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| `power_mw` | 63.50 | 41.27 | -22.23 |
| `macro_power_mw` (Liberty + the stated 15.0) | 45.06 (30.1 + 15.0) | 22.74 (7.7 + 15.0) | -22.32 |
| `clock_power_mw` | 8.05 | 8.18 | +0.14 |
| `sequential_power_mw` | 7.63 | 7.63 | 0.00 |
| `combinational_power_mw` | 2.77 | 2.72 | -0.05 |
| `leakage_power_mw` | 2.31 | 2.33 | +0.02 |

By instance (`power/instances.tsv`, compared by `scripts/power_compare.py`),
the SRAM gates took the queue SRAMs from 20.97 to 3.98 mW, the tile SRAMs
from 7.91 to 3.55 mW and the SDP SRAM from 1.18 to 0.20 mW: -22.3 mW, all of
the saving. The clock network gained 36 buffers and 13 gates (+0.14 mW, the
repeaters and larger drivers of the slew repair against the smaller SRAM pad
buffers), and the hold buffers of the ECO and of the tree stage's repair fell
from 4,199 to 3,000 cells (-0.04 mW).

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
(the design description, the twelve testbench runs, the mutants and line and
branch coverage), the four-state Icarus check and
its failing case, and the flow through global placement with the early
sign-off check (`signoff run --early` on the placed database) and the
floorplan check with its failing case.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make report` | the flow through placement and its timing report |
| `make stitch cts shift-hold route` | scan chains, clock trees, shift-mode hold repair on estimates, routing |
| `make eco-shift eco final` | the ECO rounds on the routed database (shift-mode hold, then slew, setup and hold with the functional constraints, then a shift-mode report that stops the flow on a hold miss) and the final views with GDS |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/mstg.toml` and the project's own checks (trunk report, clock slew, shares, SRAM hold, scan shift, four-state check); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-cases`, `make eco-report-case` | each own check on its planted failing case, and the shift-mode report on a 1 ns limit |
| `make handoff` | the hand-off views of the final database (see *Bingley-MSTG integration notes*) |
| `make handoff-check`, `make handoff-check-cases` | each view read back in the tool that uses it, and the read-back on ten planted faults |
| `make handoff-record RUN=NAME` | the PHY-interface table, the trunk report and the read-back record copied into `runs/` |

Stages run with six threads by default (`FLOW_THREADS`, `ROUTE_THREADS`), and
the figures above come from that count. A run at another count is another
run. A full `make signoff` takes about two hours on this machine (flow
80 minutes, sign-off 25, own checks 10).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` the project's SRAM simulation models |
| `tb/`, `model/` | the self-checking testbench `mstg_tb` and its reference model |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the constraints of both modes in `flow/sdc/` |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `runs/` | run records and the run table |

## Open items

Nothing is open at sign-off. These are the known weaknesses and limits of what was checked:

- Three mutants survive (27 of 30 caught). `~wlive` stuck at 0 in the
  ingress FIFO's full flag acts only in cycles where reset already holds the
  flag at 1, and stream 1's queue write enable stuck at 1 at the SRAM's
  `wen_in` writes only the entry at `q_wptr`, which is not readable yet. The
  third, new with the SRAM gates, holds a queue write gate's SE at 1: the
  SRAM is then clocked at every edge of its region, which changes power and
  no output, so no functional test can see it (review row R7.9).
- The SRAM clock lead is smaller than planned for the tile SRAMs, which
  stand 70 to 150 µm from the gates beside the tap, so most SRAM-input hold
  at FF still comes from delay buffers (see the run record).
- The ECO's SRAM clock padding skips, without a log line, a branch whose gate
  hangs below one of the tree stage's repeaters; in this layout that was
  stream 0's two gated SRAMs, both later than their targets.
- Only OpenSTA has read the timing models' early arcs, which carry the
  condition `!scan_en`, and the host, AUX and scan ports keep one late arc
  without derates (see *Bingley-MSTG integration notes*).
- The reset sweeps reach every cycle of one transfer of each crossing, twice
  a cycle, in the four reset runs. Sign-off takes at most 12 runs, so they
  are not runs of their own.
- The DRC deck runs on a sample of the die's windows (61 of 304), as
  sign-off draws them.
- The testbench does not cover the MTP count's wrap (3.5 ms of link time, over
  the bench's time limit) or two refusals in one cycle, which one host port
  cannot cause.
- The SRAMs are empty cells in the GDS and black boxes at LVS, because the
  kit has no layout for them.
