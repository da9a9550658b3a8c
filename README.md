# Bingley-MSTG

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs four test-pattern stream generators with their
own video timing and M/N pacing, multiplexes them into 64-slot MST transport
packets with secondary data packets in blanking, and hands the PHY one 64-bit
beat per link clock (825 ps, 77.6 Gb/s). A sideband responder on the AUX
clock answers LINK_ADDRESS and ENUM_PATH_RESOURCES queries from a programmed
topology table. The block is one flat ASAP7 level, `mstg`, with nine SRAMs.

![mstg, release 1.4](runs/mstg_layout.png)

This is **release 1.4** of the block: the commit whose message begins
"Release 1.4". Its function and layout are release 1.3's, a sideband request
of the wrong body length answered with a NAK (*Bingley-MSTG interface*,
*Sideband responder*) by a metal-only fix on release 1.2's base layers. Release
1.4 keeps that fix in the form that the requirements give for an ECO:

- the tree (`rtl/`, `tb/`, `model/` and the flow) is **release 1.2's design**,
  and `make final` builds release 1.2's routed database from it, which `make
  base` compares with the checksums of run `signoff_08_spares` without any
  use of git; `signoff/mstg.toml` signs off that database;
- **`eco/nak/` is release 1.3's fix**: the RTL, model and bench changes as
  patches, which make applies to a copy under the build folder and never to
  the tree, the fix stage's scripts and their make rules (`eco/nak/eco.mk`),
  and the checksums of release 1.3's final views; `signoff/mstg_nak.toml`
  (design `mstg_nak`) signs off the fixed layout with a `[frozen]` table and
  the fix's own targets as goals. Both configurations include the locked
  limits and `signoff/mstg.shared.toml`.

The block is **signed off**: one `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder, in a folder exported from commit 114119d by `git archive`
with no history, built the base from the tree, signed it off (SIGNOFF PASS
`mstg`), applied the ECO, signed it off (SIGNOFF PASS `mstg_nak`, with
`frozen`, `equiv`, `rtl` and `goals` passed), and ran every project check on
the ECO's layout, whose `final.odb`, `final.def` and `final.v` equal release
1.3's byte for byte (`runs/signoff_10_eco.rst`). The commits after 114119d
change no stage of that build: only documents, the run record, a comment in
the hand-off's make file, the make variable that the read-back's record
names for a folder outside the repository, and the target `make drc-seeds`
with its figures, which came after the release commit. `signoff/pending`
is empty. The released layout is the ECO's, and so are its hand-off views
(`make handoff`, `make handoff-check`: 16 of 16 views). Sign-off's release
run, `signoff run signoff/mstg_nak.toml --release` in a folder exported from
commit 2bb4e89 (which holds this run's `runs/signoff.csv`) on the same build,
gave SIGNOFF PASS with 30 checks passed, the recorded figures among them (18
of 18).

Earlier releases stay buildable at their commits: release 1.3 (commit 624c717,
run `runs/signoff_09_nak.rst`) made the NAK fix with the RTL changed in place
and the base rebuilt from the repository's history; release 1.2 (commit
f3a66f7, run `runs/signoff_08_spares.rst`) added the spare cells and the
decaps and is the base of the fix; release 1.1 (commit cc6905e, run
`runs/signoff_07_recovery.rst`) added the SRAM clock gates (63.5 to 41.3 mW);
release 1.0 (commit 52c6c65, run `runs/signoff_06_release.rst`) was the first
signed-off layout.

What changed for release 1.4:

- `git diff f3a66f7 -- rtl tb model` is empty, and the three patches of
  `eco/nak/` are exactly the difference of those folders between f3a66f7 and
  624c717; applied to a copy they give release 1.3's files;
- `make eco-nak-same` compares the ECO's final views with release 1.3's
  checksums, `make drc-windows` lists which of the fix's nets lie in the
  windows that sign-off's DRC deck checked, and `make drc-seeds` runs that
  deck on further draws of windows (review row R12.2);
- CI runs the lock, design and bench of both configurations, and mutants
  and coverage on the ECO's patched copy, which is the function that ships;
  the four-state check runs on that copy too;
- the spare picture's legend stands clear of the east pins (R12.3), and the
  comment on `patience` names the run of each time (R12.4).

## RTL freeze and outline

The RTL was frozen at commit 2b68d03. Later RTL changes need a reason from a
report, a review or a failing test. Two were made since. For release 1.1,
the SRAM clock gates of commit a1a07b1, whose reason is sign-off's power of
release 1.0 (the SRAMs' Liberty charges every clock edge, and the 13 ungated
SRAM clock pins took most of the SRAMs' 30.1 mW). For release 1.3, the NAK
for a request of the wrong length in `mstg_sideband` (commit 1a625ae), whose
reason is the changed specification's failing bench case ("no NAK to request
01 with body_length 3" in `+test=sideband`). Since release 1.4 that change
stands as the patch `eco/nak/rtl.patch`, and the tree's `mstg_sideband` is
release 1.2's. The last changes before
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

Every release 1.4 figure is from run `signoff_10_eco` (`runs/`): one `make
signoff SIGNOFF_FLAGS=--record` at six threads from an empty build folder, in
a folder exported from commit 114119d without history, which built and signed
off the base, applied and signed off the ECO, and ran the project's own checks
on the ECO's layout. Release 1.3's figures (run `signoff_09_nak`) stand
beside them. The layout is the same, so the figures are too.

| Target | Specification | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | `mstg_nak` (the ECO): PASS, 29 checks passed (`frozen`, `equiv`, `rtl` and `goals` among them); `mstg` (the tree's base): PASS, 28 passed; lock compared, nothing pending | PASS, 29 checks passed |
| Base | the tree's build equal to release 1.2 | EQUAL, 3 of 3 files, no use of git | EQUAL, rebuilt from the history |
| Final views | release 1.3's | `final.odb`, `final.def`, `final.v` equal byte for byte (`make eco-nak-same`) | (the reference) |
| Base layers (`frozen`) | no cell added, removed, resized or moved; base layers, pins, outline, ports and clock tree kept; M1 to M9 kept but for the fix's nets | 0 added, 0 removed, 0 resized, 0 moved; 37 nets rerouted; 24 of 24 items | the same |
| Equivalence | fixed netlist equal to the patched RTL's synthesis and to the patched RTL | `equiv` 6 of 6, `rtl` 7 of 7 | 6 of 6, 7 of 7 |
| Setup slack, func | at least 0 | +23.5 ps at SS, +118.4 ps at FF | +23.5, +118.4 |
| Hold slack, func and shift | at least 0 | +8.3 ps (func) and +8.4 ps (shift) at FF, +25.6 ps at SS | +8.3, +8.4, +25.6 |
| Fix's paths (sideband, auxclk) | met | setup +8,202 ps at SS, hold +72.0 ps at FF (fix report) | +8,202, +72.0 |
| SRAM input hold at FF | at least 10 ps (own check) | 12.4 ps or more (`make sram-hold`), 1,366 buffers in front of SRAM inputs | 12.4, 1,366 |
| PHY outputs, 536 ps from the lclk pin | met | setup +25.9 ps at SS, hold +17.0 ps at FF | +25.9, +17.0 |
| lclk insertion | at most 350 ps | latest gated sink 321.0 ps (derated, SS) | 321.0 |
| PHY port registers | 60 to 140 ps | 65.6 to 97.0 ps (derated, SS), spare flops included | 65.6 to 97.0 |
| Skew under each regional gate | at most 80 ps | 46.3 to 68.9 ps, SRAM clock pins and spare flops included | 46.3 to 68.9 |
| SRAM gate enables | setup and hold met, SS and FF, both modes | setup 376.8 ps or more, hold 122.3 ps or more (13 gates, four sessions) | 376.8, 122.3 |
| Clock slew | 50 ps clock-path limit at SS and FF (own check); at most 54 ps at TT in sign-off's clock check | worst 47.2 ps at SS and 44.5 ps at FF over 14,910 clock-tree pins (`make clock-slew`); 29.6 ps at TT in sign-off | 47.2, 44.5; 29.6 |
| Gated share of lclk flops | at least 70% | 77.5% | 77.5% |
| SLVT share of instances | at most 28% | 3.0% | 3.0% |
| Static IR drop | at most 3% a rail | 0.82% (estimate, SRAM power from the stated figures) | 0.82% |
| DRC, routing, LVS | no class of error beyond a stock block's | pass (0 judged markers, 0 router markers, no open or short); the deck's windows hold wire of 25 of the fix's 37 nets, and of all 37 with five further draws | pass |
| Die area (goal) | at most 29,091 µm² | 29,091 µm² | 29,091 µm² |
| Scan | 8 chains, none mixing clocks | 8 chains shift through (longest 1,566 flops), 104 spare flops off the chains; PHY outputs at 0 on all 2,078 shift edges | the same |
| Four-state check | no control output unknown after reset | pass (the patched copy) | pass |
| Link rate (`bench_link_gbps`) | at least 77.5 Gb/s | 77.576 Gb/s | 77.576 Gb/s |
| Testbench | every run passes, RTL and netlists | 12 of 12 runs (17 of 17 bench items) on the patched copy, and 12 of 12 on the tree; gate simulations 24 of 24 | 12 of 12; 24 of 24 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 (the patched copy) | 27 of 30, 20 of 20 |
| Coverage | 90% of lines and of branches | 100% and 100% (the patched copy) | 100% and 100% |
| Spare cells | about 1% to 2% of the standard cells | 988 spares in 52 groups, 12 wired by the fix, 976 tied and unloaded | the same |
| Power, workload at SS | at most 53 mW (aim 50) | 41.42 mW | 41.42 mW |

The SRAMs have typical-only Liberty, timed with a 10% derate, so every figure
that involves them is an estimate.

### Power

Sign-off's power at the workload at SS, by its own figures. The fix's twelve
spares and wires changed none of them at this precision, and release 1.4
(run `signoff_10_eco`, the same layout) gave release 1.3's figures:

| Figure (mW) | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| `power_mw` | 63.50 | 41.27 | 41.42 | 41.42 |
| `macro_power_mw` (Liberty + the stated 15.0) | 45.06 (30.1 + 15.0) | 22.74 (7.7 + 15.0) | 22.74 (7.7 + 15.0) | 22.74 (7.7 + 15.0) |
| `clock_power_mw` | 8.05 | 8.18 | 8.26 | 8.26 |
| `sequential_power_mw` | 7.63 | 7.63 | 7.70 | 7.70 |
| `combinational_power_mw` | 2.77 | 2.72 | 2.73 | 2.73 |
| `leakage_power_mw` | 2.31 | 2.33 | 2.34 | 2.34 |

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

It runs `signoff run signoff/mstg.toml --only lock,design,bench` (the tree's
design: the design description and the twelve testbench runs) and `signoff
run signoff/mstg_nak.toml --only lock,design,bench,mutants,coverage` on the
ECO's patched copy (`make eco-nak-copy`), the four-state Icarus check of that
copy and its failing case, and the flow through global placement of the tree
with the early sign-off check (`signoff run --early` on the placed database)
and the floorplan check with its failing case.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make report` | the flow through placement and its timing report |
| `make stitch cts shift-hold route` | scan chains, clock trees, shift-mode hold repair on estimates, routing |
| `make eco-shift eco final` | the ECO rounds on the routed database (shift-mode hold, then slew, setup and hold with the functional constraints, then a shift-mode report that stops the flow on a hold miss) and the final views with GDS: release 1.2's layout, in `build/flow` |
| `make spares` | the spare cells after placement (`5_spares.odb`) |
| `make base` | the tree's final views compared with the checksums of run `signoff_08_spares` (`build/flow/base.ok`) |
| `make eco-nak-copy`, `make eco-nak-synth` | the patched copy of `rtl/`, `model/` and `tb/` in `build/eco/nak/src`, and its synthesis |
| `make eco-nak-fix`, `make eco-nak-report`, `make eco-nak-final` | the metal-only fix on the base that passed its check, its timing in both modes at SS and FF, and its final views in `build/eco/nak/flow` |
| `make eco-nak-same` | the ECO's final views against release 1.3's checksums |
| `make drc-windows`, `make drc-windows-case` | the fix's nets in the windows that sign-off's DRC deck checked, and the same on a net that the layout does not have (must fail) |
| `make drc-seeds` | sign-off's DRC on further draws of windows (`--seed`, `DRC_SEEDS`), with the fix's nets looked up in each |
| `make fix-plan`, `make fix-plan-case`, `make fix-case` | the registers that the patch changes and the fixed netlist against the patched RTL, the same on the unfixed netlist (must fail), and the fix stage on a base with a swapped gate (must stop) |
| `make signoff` | everything above from an empty build folder, then `signoff run signoff/mstg.toml` on the base and `signoff run signoff/mstg_nak.toml` on the ECO, and the project's own checks on the ECO's layout (trunk report, clock slew, shares, SRAM hold, scan shift, worst paths, four-state check, the checksums of release 1.3, the DRC windows); `SIGNOFF_FLAGS=--record` renews the rows of both names in `runs/signoff.csv` |
| `make own-cases`, `make eco-report-case`, `make eco-branch-case` | each own check on its planted failing case, the shift-mode report on a 1 ns limit, and the ECO's SRAM branch tracing on a planted repeater and a cut branch |
| `make compare-layout OTHER=DIR`, `make compare-layout-case` | this build's layout against another build's (GDS by XOR, databases, netlist, first differing stage), and the comparison on a planted moved cell |
| `make handoff` | the hand-off views of the ECO's final database, the spare list among them (see *Bingley-MSTG integration notes*); in a tree exported without history, `HANDOFF_COMMIT=` names its commit |
| `make handoff-check`, `make handoff-check-cases` | each view read back in the tool that uses it, and the read-back on its planted faults |
| `make spare-picture`, `make fix-picture` | the spare groups over the floorplan, and the fix's wiring over the sideband's groups, as PNGs |
| `make handoff-record RUN=NAME` | the PHY-interface table, the trunk report and the read-back record copied into `runs/` |

Stages run with six threads by default (`FLOW_THREADS`, `ROUTE_THREADS`), and
the figures above come from that count. A run at another count is another
run. Two builds of one commit at six threads give byte-identical databases.
A full `make signoff` takes about two hours and ten minutes on this machine
(run `signoff_10_eco`: the base 61 minutes, the ECO 11, the two sign-offs 20
each, the own checks 17), and a build needs about 14 GB of memory at the base's ECO stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.2, one module a file; `rtl/models/` the project's SRAM simulation models |
| `tb/`, `model/` | the self-checking testbench `mstg_tb` and its reference model, release 1.2's |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the constraints of both modes in `flow/sdc/` |
| `eco/nak/` | release 1.3's NAK fix: patches of `rtl/`, `model/` and `tb/`, the fix stage's scripts, its make rules and release 1.3's checksums |
| `signoff/` | the sign-off configurations of the base (`mstg.toml`) and of the ECO (`mstg_nak.toml`), their shared settings, and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, the release 1.3 fix plan |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `runs/` | run records and the run table |

## Open items

Nothing is open at sign-off. These are the known weaknesses and limits of what was checked:

- The SRAM clock lead is short of the first plan (review rows R8.2, R9.1 and
  R10.2): two of the nine gated SRAMs lead their region's earliest register
  by 27 ps or more, and 1,366 buffers stand in front of SRAM inputs. The skew
  rule under each gate bounds the lead against regional spreads of 75 to
  90 ps, and the specification now plans the lead that it allows (10 to
  30 ps, 1,100 to 1,400 buffers). The next base tries finer pad steps, then
  a regional tree with less spread. Releases 1.3 and 1.4 keep release 1.2's
  base layers, so these figures are release 1.2's.
- Synthesis names 10 of the 11,566 functional flops by number (`_114612_`
  to `_114619_`, `_114641_`, `_114642_`, in `u_cfg`), so integration and a
  fix cannot find them by their RTL names; every sideband register kept its
  name. The next base renames the flops again after the last optimisation
  (review row R10.5).
- The `ID` register has no revision field, so software tells the fixed
  layout (releases 1.3 and 1.4) from release 1.2 by its answer to a
  wrong-length request (integration notes); the next base plans a field on
  tie cells (review row R11.3).
- The `rtl` check's failure under load in release 1.2's release run is
  explained by the timestamps of its folder (a 40-minute time-out of its
  first comparison, then a fallback read), not by a log line; with
  `patience = 3` it passed beside a routing stage in 188 s (run
  `signoff_09_nak`, review row R10.1).
- The decap cells' capacitance is not known (the kit gives no Liberty view),
  and nothing measures the droop they save.
- Three mutants survive (27 of 30 caught). `~wlive` stuck at 0 in the
  ingress FIFO's full flag acts only in cycles where reset already holds the
  flag at 1, and stream 1's queue write enable stuck at 1 at the SRAM's
  `wen_in` writes only the entry at `q_wptr`, which is not readable yet. The
  third holds a queue write gate's SE at 1: the SRAM is then clocked at every
  edge of its region, which changes power and no output, so no functional
  test can see it (review row R7.9).
- Only OpenSTA has read the timing models' early arcs, which carry the
  condition `!scan_en`, and the host, AUX and scan ports keep one late arc
  without derates (see *Bingley-MSTG integration notes*).
- The reset sweeps reach every cycle of one transfer of each crossing, twice
  a cycle, in the four reset runs. Sign-off takes at most 12 runs, so they
  are not runs of their own.
- The DRC deck runs on a sample of the die's windows (61 of 304), as
  sign-off draws them. In run `signoff_10_eco` those windows hold wire of
  25 of the fix's 37 nets (556 of their 1,786 segments, `make
  drc-windows`), and the other 12 nets lie in no checked window. Five
  further draws of sign-off's own deck (`make drc-seeds`, seeds 1 to 5 on
  the same build, each with 0 judged markers) reach wire of all 37 nets
  and 1,743 of the 1,786 segments. The other 43 segments, of three nets,
  were checked by the detailed router alone (0 violations), not by the
  deck (review row R12.2).
- The testbench does not cover the MTP count's wrap (3.5 ms of link time, over
  the bench's time limit) or two refusals in one cycle, which one host port
  cannot cause.
- The SRAMs are empty cells in the GDS and black boxes at LVS, because the
  kit has no layout for them.
