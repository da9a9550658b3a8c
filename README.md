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

This is **release 2.1**, a metal-only fix on release 2.0. A sideband request
whose body CRC8 is wrong is now answered with a NAK of reason 03, and
`REVISION` reads 0x00002001 (*Bingley-MSTG interface*, *Sideband responder*).
The tree stays release 2.0, and `eco/crcnak/` holds the fix as patches that
make applies to a copy, with a fix stage on release 2.0's final database.
`signoff/mstg_crcnak.toml` signs off the fixed layout and `signoff/mstg.toml`
the base. Release 2.1 has not been run yet and is **not signed off**. Earlier
releases are described in *Bingley-MSTG release notes*.

## Targets and results

Release 2.0's figures are from run `signoff_11_base`, built with the inputs
of commit 158c89a and released at commit dfb0025. The SRAMs have
typical-only Liberty, timed with a 10% derate, so every figure that involves
them is an estimate.

| Target | Specification | Release 2.1 | Release 2.0 (`signoff_11_base`) |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | not yet run | PASS, 28 checks, nothing pending |
| Fix: cells added, removed, resized or moved | 0 | not yet run | not a fix |
| Fix: spares and nets | under 20 spares (one a flop), under 50 nets | not yet run | not a fix |
| `REVISION`, revision pairs | 0x00002001, 8 pairs whole | not yet run | 0x00002000, 8 of 8 |
| Setup slack, func | at least 0 | not yet run | +7.3 ps at SS, +118.2 ps at FF |
| Hold slack, func and shift | at least 0 | not yet run | +8.0 ps func and +1.7 ps shift at FF |
| PHY interface, 536 ps | met | not yet run | setup +27.9 ps SS, hold +17.6 ps FF |
| lclk insertion | at most 350 ps | not yet run | 319.1 ps |
| PHY port registers | 60 to 140 ps | not yet run | 65.4 to 94.0 ps |
| Skew under each regional gate | at most 80 ps | not yet run | 40.7 to 68.7 ps |
| SRAM clock lead, tile and queue write | 10 to 30 ps | not yet run | 11.6 to 19.3 ps |
| SRAM input hold at FF | at least 10 ps | not yet run | 16.5 ps, 987 buffers |
| Clock slew, SS and FF | at most 50 ps | not yet run | 43.2 and 42.6 ps |
| Gated share of lclk flops | at least 70% | not yet run | 77.4% |
| SLVT share of instances | at most 28% | not yet run | 3.2% |
| Static IR drop | at most 3% a rail | not yet run | 0.93% |
| DRC, routing, LVS | no error class beyond a stock block's | not yet run | pass, LVS 7 of 7 |
| Power, workload at SS | at most 53 mW | not yet run | 41.51 mW |
| Scan | 8 chains, none mixing clocks | not yet run | 8 chains, longest 1,566 flops |
| Four-state check | no control output unknown | not yet run | pass |
| Link rate | at least 77.5 Gb/s | not yet run | 77.576 Gb/s |
| Testbench, RTL and netlists | every run passes | not yet run | 12 of 12 runs, 24 of 24 gate runs |
| Mutants | 26 of 30, 14 of 20 in control | not yet run | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | not yet run | 100% and 100% |

## Building and signing off

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off tool. Only its verdict SIGNOFF PASS counts.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the
four-state check, the `REVISION` read at two other metal revisions, and the
flow through global placement with the early and floorplan checks, each own
check also on its planted failing case.

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | builds release 2.0 from an empty build folder, checks it against `flow/base_2_0.sha256`, applies the fix, signs off `mstg` and `mstg_crcnak`, runs the own checks and renews `runs/signoff.csv` |
| `signoff run signoff/mstg_crcnak.toml --release` | the release run on the fixed layout |
| `make handoff` | the hand-off views of the tree's layout, or with `HANDOFF_FLOW` of the fix's |
| `make handoff-check` | each view read back in the tool that uses it |
| `make handoff-check-cases` | the read-back on its planted faults |
| `make eco-crcnak-copy` | the patched copy of `rtl/`, `model/`, `tb/` and `doc/` |
| `make drc-seeds` | sign-off's DRC on further draws of windows (`DRC_SEEDS`) |

Stages run at six threads (`FLOW_THREADS`, `ROUTE_THREADS`), and every
figure comes from that count.

## Closed and open

Release 2.0 is signed off. Its record run gave SIGNOFF PASS `mstg` with the lock
compared and every own check passing, its release run passed 29 checks,
`make handoff-check` passed 16 of 16 views, and ten further DRC draws found
0 judged markers. `signoff/pending` is empty, and no limit was found to
misstate the requirements.

Only a new base can mend these:

- The worst setup path at SS, +7.3 ps, is stream 0's `aligned_bits` select
  (`q_wptr[1]` to `aligned_bits[57]`), one buffer driving 75 loads.
- The ECO round adds 807 hold buffers and then routes every signal net
  again, since an incremental route of the cut nets left that select short.
- Shift-mode hold at FF is +1.7 ps on `host_rsp_tdata[61]`.

Other open items:

- `make handoff-check-cases` ran on the first release 2.0 build (22 of 22),
  not on the released layout. CI last passed at commit 3d3308b.
- Release 2.0's record run had three ECO scripts of 158c89a put into its
  export of de89dc0 while it ran, and no build of one commit has been
  compared with it. Release 2.1's base check will be the first.
- The stream 3 queue write pin leads by 11.6 ps, 1.6 ps inside its band.
- The integration notes' figure tables still give release 1.2's values.
- Two mutants survive (review row R7.9).
- The decap cells' capacitance is not known, as the kit has no Liberty view
  of them.
- Only OpenSTA has read the timing models' early arcs (condition
  `!scan_en`), and the host, AUX and scan ports keep one late arc without
  derates.
- The reset sweeps run inside the four reset runs, since sign-off takes at
  most 12 runs.
- The DRC draws have checked 231 of the 304 windows. The 73 unchecked hold
  84% of the SRAM area, and full coverage is not planned.
- The testbench does not cover the MTP count's wrap (3.5 ms of link time) or
  two refusals in one cycle, which one host port cannot cause.
- The SRAMs are empty cells in the GDS and black boxes at LVS, since the kit
  has no layout for them.
