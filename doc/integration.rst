Bingley-MSTG integration notes
==============================

``mstg`` is one flat ASAP7 hard block, the multi-stream source engine of the
DisplayPort branch test instrument. It has three clocks (``lclk``, ``hclk``
and ``auxclk``), three active-low asynchronous resets, a scan mode with eight
chains, and nine SRAM macros. What the block does at its ports is given in
*Bingley-MSTG interface*, and its structure in *Bingley-MSTG specification*.
These notes cover what the chip needs to place, connect, time and verify it.

The layout described is release 4.0's, a new base that the tree builds with
no metal fix on it. Its RTL answers a sideband request whose body CRC8 is wrong
with the NAK of reason 03, each stream's run decision is a register, and its
rate accumulator follows its definition after every write of M or N. Its
revision pairs are placed and routed so that a metal-only fix can change a
bit by one wire, and ``REVISION`` reads 32'h00004000. The README states
whether each layout has been signed off and what of its release is still
open.

The figure tables below of the power grid, the PHY interface, the timing
models and the clock tree, and the scan chain lengths, are release 3.0's (run
``signoff_15_base`` and its hand-off). Release 4.0's are in its run record
``runs/signoff_17_base.rst`` and in the files of its hand-off that ``runs/``
keeps (``signoff_17_base_phy_timing.rst``, ``signoff_17_base_trunk_report.txt``
and ``signoff_17_base_handoff_check.txt``). A sentence that names a release
gives that release's figures.

Hand-off views
--------------

The views of release 4.0 are built from the tree's final database in
``build/flow``, and read back, with

::

   make signoff
   make handoff
   make handoff-check
   make handoff-check-cases

``make signoff`` builds the layout and writes sign-off's output of it to
``build/signoff/mstg``, which the read-back of the constraints needs. The
hand-off targets take the tree's own layout with their default variables. A
metal-only fix hands off its own flow folder, and the variables then select
it:

========================  ========================  ========================================================================
Variable                  Release 4.0 (default)     Meaning, and the value that release 2.1 gave as a fix on release 2.0
========================  ========================  ========================================================================
``HANDOFF_FLOW``          ``build/flow``            flow folder whose final views are handed off (``build/eco/crcnak/flow``)
``HANDOFF_FINAL_SCRIPT``  ``flow/final.tcl``        script that wrote the GDS and netlist, as ``MANIFEST`` names it
                                                    (``eco/crcnak/fix_final.tcl``)
``HANDOFF_FIX_NAME``      empty                     name that the spare list's ``fix`` column gives the spares that the fix
                                                    wired (``crcnak``)
``REVISION_METAL``        ``00``                    metal revision in hex that the spare list's read-back expects of the
                                                    revision pairs (``01``)
``HANDOFF_SIGNOFF``       ``build/signoff/mstg``    sign-off's output of the same layout (``build/signoff/mstg_crcnak``)
========================  ========================  ========================================================================

The same variables go to ``make handoff-check-cases`` and ``make
handoff-record``. The views land in ``$(HANDOFF_FLOW)/handoff``, which is
``build/flow/handoff`` for release 4.0. ``make handoff`` runs no flow stage
of its own. It reads ``final.odb``, ``final.gds``, ``final.v`` and
``scan/mstg.scan_chains.txt`` as the flow left them, and rebuilds a view when
that database or the view's script is newer than the view, so the layout
must be built first. A fix's own make rules stand behind its ``final.odb``
(as ``eco.mk`` did for release 2.1), so for a fix make first runs again any
stage of the fix, or of the base below it, whose inputs have changed since
the build.

=========================  ==========  ================================================================================
File                       Corner      Content
=========================  ==========  ================================================================================
``mstg.gds``               any         routed layout; standard cells as instances of the kit's GDS, SRAMs as empty cells
``mstg.lef``               any         abstract: outline, every pin on its edge and layer, M1 to M7 blocked over the outline
``mstg.v``                 any         scan netlist, flat, without tap and filler cells
``mstg.scan_chains.txt``   any         chain list: chain, ``scan_in`` and ``scan_out`` port, clock, length, inversions,
                                       then every flop of every chain in order
``mstg_ss.spef``           SS          parasitics of the final routing (OpenRCX)
``mstg_ff.spef``           FF          the same extraction as ``mstg_ss.spef`` (see below)
``mstg_ss.lib``            SS          timing model of the functional mode
``mstg_ff.lib``            FF          timing model of the functional mode
``mstg_ss.func.sdc``       SS          constraints of the functional mode
``mstg_ff.func.sdc``       FF          constraints of the functional mode
``mstg_ss.shift.sdc``      SS          constraints of scan shift
``mstg_ff.shift.sdc``      FF          constraints of scan shift
``phy_timing.rst``         SS and FF   PHY-interface timing table (every port also in ``phy_timing.csv``)
``trunk_report.txt``       SS and FF   lclk insertion and skew of each region and the gate enables' slack, both modes
``spares.csv``             any         spare cells: group, cell, unit, place and orientation, and each flop's clock net
                                       and clock region
``mstg.patterns``          any         stuck-at scan patterns of ``mstg.v`` (see *Scan test*)
``fault_summary.txt``      any         the patterns' fault classes and coverages, by kind and by unit
``MANIFEST``                           the database's and each file's SHA-256, the script that wrote it and the commit
=========================  ==========  ================================================================================

Each view that OpenROAD writes comes from a session of its own with four
threads, and every session reads sign-off's views of the kit's libraries: the
kit's sequential libraries with the condition taken off the clock gates'
falling-only arcs, without which a gate that ``scan_en`` holds open passes no
clock edge. Views that are built (GDS, netlist, SPEF, Liberty) are not kept in
the repository; ``MANIFEST`` ties them to their database.

GDS and netlist
  ``mstg.gds`` and ``mstg.v`` are the ``final.gds`` and ``final.v`` of the
  final stage, ``flow/final.tcl`` for release 3.0 and a fix's own final
  script for a fixed layout. The layout's top cell is ``mstg``, 186.408 x
  156.06 µm, with a text label on each pin. The kit has no GDS for the three
  SRAM macros, so the flow merges them as empty cells of their own names, ``fakeram_256x64`` (the
  four tile SRAMs), ``fakeregfile_128x64`` (the four queue SRAMs) and
  ``fakeram7_64x256`` (the SDP SRAM). DRC and LVS treat them as black boxes at
  the chip level too. Their LEF and Liberty come from the kit.

Scan chain list
  ``mstg.scan_chains.txt`` is traced from ``mstg.v`` and written only when the
  netlist agrees with the list that scan stitching wrote, chain by chain, in
  ports, clock, length and flop order. A metal-only fix that changes no chain
  keeps the base's list in its flow folder, and the view is then traced again
  from the fixed netlist.

Parasitics
  The platform has one set of extraction rules (``rcx_patterns.rules``) and no
  rules of a corner of its own, so the flow extracts the final routing once.
  ``mstg_ss.spef`` and ``mstg_ff.spef`` are that extraction written twice, each
  under a first comment line that says so; the FF file carries no fast-corner
  wire RC. Vias take the resistance of the platform's ``setRC.tcl`` that the
  flow gives the cut layers, as sign-off's extraction does, so the files time
  the block as sign-off's own parasitics do (the read-back compares them).

Timing models
  Each model is written in a session with its corner alone loaded, from the
  functional constraints. ``write_timing_model`` gives the model's arcs, each
  from the late arrival and without the derates. In the same session the PHY
  ports' arcs are measured again from the block's own timing and merged into
  the one Liberty of the corner. See *Timing models and the PHY table*.

Constraints
  One file a mode and corner, written by ``write_sdc`` from the project's
  constraints on the final layout, with propagated clocks and the corner's
  parasitics. They are complete in themselves and source no other file.

Generated tables
  ``phy_timing.rst`` and ``trunk_report.txt`` are measured afresh on the final
  database. A miss of the trunk report's targets shows as a FAIL line in the
  file that is handed over. ``make handoff-record RUN=NAME`` copies the two
  tables of a released layout, and the read-back's record, into ``runs/`` under
  a first line that names the generator, the commit and the run.

Spare cell list
  ``spares.csv`` has one row a spare cell and one row a revision cell of
  ``final.odb`` (see *Metal-only fixes*) under a first line that names its
  generator. Its columns are the instance, the kind (``spare`` or
  ``revision``), the group of a spare, the bit of a revision cell, the cell
  and its master, the unit, the clock region, the place in µm (``x_um`` and
  ``y_um``, the lower-left corner as in DEF) and the orientation, the clock
  net, the bit net of a revision cell that drives one, and the fix that wired
  the spare. That column is empty in every row of release 3.0, whose spares
  are all tied. A fix stage lists the spares that it wires in
  ``fix/spares_used.txt`` of its flow folder, and the column gives them the
  name in ``HANDOFF_FIX_NAME`` (``crcnak`` for the fifteen spares of release
  2.1).
  Names are given without the escapes of the netlist, as
  ``g_stream[1].u_stream.spare_g05_BUFx2_0``. A flop's region is the regional
  gate or branch buffer above its clock pin, found through the tree's buffers
  (``u_gate_ctl.g_gate[0].u_gate.u_icg``, ``clock_mux``, ``clock_phy_west``),
  or its clock pin where there is none (``hclk``, ``auxclk``). Gates and
  revision cells have no region and no clock.

The SRAMs have a typical view only, which both models and every timing figure
use with a 10% derate. Figures that depend on SRAM timing or power are
therefore estimates (see *Estimates*). The README states whether the database
behind a hand-off has been signed off.

Read-back
~~~~~~~~~

``make handoff-check`` reads each view once in the tool that will use it and
writes ``$(HANDOFF_FLOW)/handoff_check/summary.txt``, with one PASS or FAIL line a
view, and ``record.txt`` beside it, with what was read and what it gave. It
fails on any FAIL and on anything that it cannot read. ``make
handoff-check-cases`` gives each check a bad input from
``tests/cases/handoff_*`` and passes only when the check fails on it. Most
cases spoil a copy of one view. The spare cases that remove a spare, leave an
input open, connect a spare's output to logic, wire a spare as a fix would,
move a flop's clock, or move or remove a revision cell spoil a copy of
``final.odb`` instead, which the check of ``spares.csv`` then reads.

==========================  ================================================================================
View                        Read by, and judged against
==========================  ================================================================================
``MANIFEST``                the SHA-256 of every file and of the database
``mstg.gds``                KLayout: one top cell ``mstg`` over the die, a label on each pin's layer inside
                            its shape (side and layer as in the database), wiring on M2 to M7 and nothing on
                            M8 or M9, every master's instance count as in the database, the SRAM cells
``mstg.lef``                OpenROAD and KLayout: a ``CLASS BLOCK`` macro of the die's size, every pin of the
                            database with its direction, use, layer and shape, each signal pin on the edge and
                            layer of its interface, obstructions over the outline on M1 to M7, nothing above
``mstg.v``                  the scan shift simulation (``make scan-shift`` of ``tests/own.mk``, pointed at the
                            hand-off netlist): every chain shifts through, PHY outputs held at 0 in shift
``mstg.scan_chains.txt``    every row against a trace of the hand-off netlist
``mstg_*.lib``              OpenSTA (``sta``): the model alone in a top module, lclk and the PHY budgets of
                            the corner's functional constraints; every PHY output has a late and an early
                            arc from lclk, and each PHY port's setup and hold slack is the PHY-interface
                            table's within 2 ps either way
``mstg_*.spef``             OpenROAD: read on the final database, as many nets annotated and the same worst
                            slacks as with sign-off's parasitics of the corner
``mstg_*.sdc``              OpenROAD: the final database timed at the file's corner as sign-off times it,
                            worst setup and hold against sign-off's reports of the same layout within 0.1 ps,
                            each reference pin the one that sign-off picks at that corner, and the project's
                            constraint file the one that sign-off read
``phy_timing.rst``          every PHY port at both corners, the window and the PHY row's arrival range
``trunk_report.txt``        four sessions, ten regions, six gate enables and thirteen SRAM gates in each
``mstg.patterns``           the gate-level pattern simulation of the hand-off netlist, with the kit's cell
                            models: the chain test and 16 capture patterns through the shift, capture and
                            unload, every unmasked bit equal, and the netlist's SHA-256 the one in the header
``fault_summary.txt``       the class counts adding up to the fault list, the coverages and the pattern count
                            as the counts and the pattern file give them, of the hand-off netlist
``spares.csv``              OpenROAD: every spare of the database listed, each of the listed cell and placed at
                            its listed place; a spare that the list marks as wired by a fix with every input on
                            logic and its output loaded, every other spare with every input on a net that only
                            tie cells drive and every output without a load; each flop on its listed clock net
                            below its listed region and its unit's own, and the spare stage's count of groups
                            and the plan's cells in each; every revision bit with both cells of its pair listed
                            and placed as listed, the two within 1 µm of each other and all sixteen within a
                            5 µm square, exactly one of them driving logic that reaches only registers of
                            ``u_cfg``, the other unloaded, cells and bit nets ``dont_touch``, and the metal
                            revision that the loaded cells give equal to ``REVISION_METAL``
==========================  ================================================================================

The read-back of the constraints needs sign-off's output of the same layout
(``build/signoff/mstg`` by default, ``HANDOFF_SIGNOFF`` otherwise): its
``report.json`` must name the same ``final.odb`` and the same constraint
sources, and its ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` give the
slack. Its parasitics are read where present, the hand-off SPEF otherwise.
The tolerance is 0.1 ps, the rounding of sign-off's reports (ns to four
places): the session is set up as sign-off's, with the same libraries,
parasitics and analysis settings, so the same constraints give the same
figures.

The summary and the record give paths relative to the repository, and a
folder outside it by its make variable (``$(HANDOFF_FLOW)``,
``$(HANDOFF_SIGNOFF)``). The read-back of release 2.0's layout (run
``signoff_11_base``) gave 16 PASS lines and no FAIL, every timing figure
equal to sign-off's within 0.1 ps and metal revision 8'h00. The read-back of
release 2.1's layout (run ``signoff_12_crcnak``) gave 16 PASS lines and no
FAIL, with 15 spares wired by the fix as listed and metal revision 8'h01.
The read-back of release 3.0's layout (run ``signoff_15_base``) gave 16 PASS
lines and no FAIL, every timing figure equal to sign-off's within 0.1 ps and
metal revision 8'h00, and ``make handoff-check-cases`` caught 23 of 23
planted faults.

Simulation models
-----------------

The kit has no usable simulation model of the SRAM macros, so the block's
own models in ``rtl/models`` (with the Liberty's pin names) go with the scan
netlist for chip simulations, beside ``tb/models/ICGx2_ASAP7_75t_L.sv`` for
the clock gates. An edge with the enable low does nothing in a model, so
the models simulate the scan shift, which holds every SRAM gate open, as
well as the functional mode. The check that an SRAM gate passes an edge only
with its enable high is the RTL's (an assertion in each SRAM wrapper) and
the gate bench's on the netlists, and the models carry none.

Physical integration
--------------------

The outline, the pin positions and the power pins are in ``mstg.lef``: die
186.408 x 156.06 µm, core 182.088 x 151.74 µm with a margin of 2.16 µm.
Signals route on M1 to M7 inside the block, so the abstract blocks each of
those layers over the whole outline, and the chip routes over the block on M8
and above only.

=========  =====  ================================================  =====  =====
Interface  Edge   Pins                                              Layer  Count
=========  =====  ================================================  =====  =====
PHY        south  ``phy_*``, ``lclk``, ``lclk_rst_n``               M5     73
host       north  ``host_*``, ``hclk``, ``hclk_rst_n``              M5     144
AUX        west   ``aux_*``, ``auxclk``, ``auxclk_rst_n``           M4     23
scan       west   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  M4     17
=========  =====  ================================================  =====  =====

That is 257 signal pins, each one shape on the die edge, and nothing on the
east edge. ``lclk`` sits at the centre of the south edge.

Power
~~~~~

The power pins ``VDD`` and ``VSS`` are the block's M6 straps, horizontal
across the core at a pitch of 5.4 µm. The grid below them has M1 and M2 rails
along the rows, M5 straps across the core, and M5 straps over each SRAM that
connect to its M4 power rails. The chip connects to the M6 straps from above.

The block's grid is held to a static drop of 3% of 0.63 V (18.9 mV) on each
rail at SS, measured from its own M6 pins. The drop of the chip's grid down to
those pins adds to it, so the chip must budget its own share on top.

=====================================  =====================================================================================
Figure                                 Release 3.0 value (run ``signoff_15_base``)
=====================================  =====================================================================================
static drop, VDD, at SS                4.72 mV (0.75%), limit 18.9 mV
static drop, VSS, at SS                5.00 mV (0.79%), limit 18.9 mV
block power, workload run at SS        41.97 mW: SRAMs 22.8 (Liberty 7.8, stated 15.0), standard cells 19.2
tile SRAM (``fakeram_256x64``)         1.5 mW each in the drop analysis, four: 6 mW
queue SRAM (``fakeregfile_128x64``)    1.5 mW each in the drop analysis, four: 6 mW
SDP SRAM (``fakeram7_64x256``)         3 mW in the drop analysis, one
=====================================  =====================================================================================

The SRAM figures of the drop analysis, 15 mW together, are the ones that the
specification states for the macros. Sign-off adds them to the SRAMs' Liberty
internal power, which came from 30.1 mW in release 1.0 to 7.7 mW with the
SRAM clock gates. That Liberty charges every clock edge whatever the SRAM
does, so the saving is the Liberty's, and a memory whose clock power falls
when it is deselected would save less. The static drop and the block's power
rest on these typical-only figures, so both are estimates.

Timing
------

The three clocks are asynchronous to each other.

==========  =======  =====  =================  ============================
Clock       Period   Edge   Source             Mode
==========  =======  =====  =================  ============================
``lclk``    825 ps   south  PHY transmit PLL   func
``hclk``    1250 ps  north  instrument fabric  func
``auxclk``  10 ns    west   board reference    func
scan clock  10 ns    all    tester             shift, on all three ports
==========  =======  =====  =================  ============================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps, with on-chip
variation derates of x 0.95 and x 1.05 on cells and nets and x 0.90 and x 1.10
on the SRAMs. Use the ``func`` constraints for normal operation and the
``shift`` constraints for scan shift, each of the corner at which the block is
timed. Times are in ps and loads in fF. ``write_sdc`` keeps no comments, so the
reason for each exception is given only in the project's own constraint files.
The crossings between the clocks and the paths from the three reset inputs are
bounded by ``set_max_delay -ignore_clock_latency`` and have no hold
requirement: 825 ps between ``lclk`` and ``hclk`` in both directions, 825 ps
into ``lclk`` from ``auxclk``, 10 ns into ``auxclk``, and one period of each
destination clock from the resets.

The host, AUX and scan ports are timed from the mean clock arrival at the
registers of their clock. In the written constraints this is a
``-reference_pin`` on the clock pin of the register nearest that mean, which
sign-off picks again at each corner. The register nearest the mean at SS is
not the nearest at FF, so each corner has its own file, and the two files of a
mode differ only in those registers. The budgets are 625 ps for the host port
and 4.5 ns for the AUX port, in and out, and in shift mode 5 ns for every port.

The PHY interface
~~~~~~~~~~~~~~~~~

The PHY ports are timed from the edge at the block's ``lclk`` pin, as the PHY
times the interface from its own transmit clock. The chip must therefore bring
``lclk`` from the PHY to the block's pin with the wire between them counted in
the PHY's own timing.

===============================================================================  =========  ================================================
Ports                                                                            Direction  Window from the rising edge at the lclk pin
===============================================================================  =========  ================================================
``phy_blk_start``                                                                in         arrives 0 to 536 ps after the edge
``phy_tx_data[63:0]``, ``phy_tx_valid``, ``phy_tx_first``, ``phy_lane_en[3:0]``  out        changes from 0 ps after the edge and is valid by
                                                                                            289 ps, 536 ps before the next edge
===============================================================================  =========  ================================================

``phy_timing.rst`` is read as follows. Its summary gives, at SS and FF, the
least setup and hold slack over the 71 PHY ports and the PHY row's clock
arrival range: the earliest early and the latest late arrival of the rising
lclk edge at the clock pins of the 71 PHY port registers, with the derates.
Each corner's table then gives a row a port (the 64 data bits as the bits with
the least setup slack, the least hold slack and the most setup slack), with:

- *Register*: the PHY port register that launches the output or captures the
  strobe;
- *Clock early* and *Clock late*: the arrival of the lclk edge at that
  register's clock pin, in ps after the edge at the lclk pin;
- *Data early* and *Data late*: the arrival at the output pin on the hold and
  the setup path, or, for ``phy_blk_start``, at the register's D pin (the late
  one with the 536 ps input delay in it);
- *Budget*: the external delay of the port, 536 ps;
- *Setup* and *Hold*: the slack, with the setup uncertainty of 24.75 ps and the
  hold uncertainty of 8 ps.

``phy_timing.csv`` gives every port at both corners with the same columns.
Times count from an ideal edge at the input of the lclk port's driving cell in
the constraints (a ``BUFx4_ASAP7_75t_L``, as sign-off models the port), so the
figures contain that cell's few ps; the chip's own driver takes its place.

=====================================  ======================================================
Figure                                 Release 3.0 value (run ``signoff_15_base``)
=====================================  ======================================================
PHY row clock arrival, SS              62.7 to 92.7 ps (71 registers)
PHY row clock arrival, FF              40.9 to 64.1 ps
least PHY setup slack, SS and FF       +26.7 ps, +109.1 ps (both ``phy_lane_en[1]``)
least PHY hold slack, SS and FF        +78.3 ps, +21.2 ps (both ``phy_blk_start``)
=====================================  ======================================================

Release 2.1 (run ``signoff_12_crcnak``) gave a PHY row of 65.4 to 94.0 ps at
SS, +27.9 ps of setup at SS (``phy_tx_valid``) and +17.6 ps of hold at FF
(``phy_blk_start``).

The specification places the PHY row 60 to 140 ps after the pin at SS. The
trunk report judges that window at SS only; at FF the whole tree is faster and
the row arrives earlier, which the FF figures show without a verdict.

Timing models and the PHY table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models cover the functional mode. Their arcs count from the
block's clock pins, and the clock ports carry no driving cell in them, so the
chip's own clock driver is counted once, by the chip. The PHY, host and AUX
arcs already contain the block's clock insertion, and each clock pin carries
its earliest and latest insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``, so the chip must time the model with propagated
clocks.

``write_timing_model`` sets the derates aside and writes one arc a pin from
the late arrival. The PHY ports therefore get arcs measured in the same
session with the derates, from the ``lclk`` pin with the constraints' driving
cell on it, less that cell's own delay. Each PHY output has two arcs from
``lclk``, the late one and the early one, and the chip's STA takes the later
for setup and the earlier for hold. The early arc carries the condition
``!scan_en``, because OpenSTA keeps only one of two timing groups with the
same pins, type and condition. The condition holds in the functional mode,
and the PHY outputs are held at 0 in scan shift. ``phy_blk_start`` has its
setup value from the late data and the early clock, and its hold value from
the early data and the late clock. The arcs are exact at the constraints'
10 fF load, and at other loads they follow ``write_timing_model``'s slope.

The read-back holds every PHY port through the model to the PHY table within
2 ps. The table below gives the model's slack less the table's over the 71
PHY ports, from the most optimistic port to the most pessimistic, in ps. A
single late arc, as release 1.0's model had, was optimistic by up to 9.5 ps in
setup (``phy_blk_start``) and 40.4 ps in hold (``phy_tx_data[21]``) on that
layout. The host, AUX and scan ports keep ``write_timing_model``'s single late
arc without the derates, so their hold through the model is optimistic, and
only OpenSTA has read the models.

======  ======================================================  ======================================================
Corner  Release 3.0, setup (run ``signoff_15_base``)            Release 3.0, hold
======  ======================================================  ======================================================
SS      +0.3 (``phy_tx_data[24]``) to -0.1 (``phy_blk_start``)  +0.5 (``phy_blk_start``) to -0.3 (``phy_lane_en[0]``)
FF      +0.2 (``phy_tx_data[43]``) to +0.0 (``phy_blk_start``)  +0.2 (``phy_blk_start``) to -0.2 (``phy_tx_data[15]``)
======  ======================================================  ======================================================

Clock tree
~~~~~~~~~~

``trunk_report.txt`` gives, at SS and FF in both modes, each region of the
lclk tree with its sinks, its gate's clock pin arrival, the earliest and
latest arrival from the lclk pin and the skew under it, and every gate
enable's setup and hold slack. The regions are the PHY row, the six regional
gates (``g_gate[0]`` to ``g_gate[3]`` for the streams, ``u_gate_load`` for
the tile load and ``u_gate_sdp`` for the SDP inserter), the ungated slot
multiplexer branch (``ungated below clock_mux``) and the crossing branch
(``ungated below crossings_pad_...``). Each SRAM clock pin counts in the
region of the regional gate above its own SRAM gate, and a second table gives
the 13 SRAM gates with the arrival at each gate and at its SRAM pin, the SRAM
pin's lead on its region, and the enable's setup and hold slack. The limits
(insertion 350 ps, skew under a gate 80 ps, PHY row 60 to 140 ps) are judged
at SS, where the specification sets them; FF figures are reported without a
verdict, and an enable that misses fails in any session.

==============================================  ================================================
Figure                                          Release 3.0 value (run ``signoff_15_base``)
==============================================  ================================================
latest lclk insertion, SS                       318.6 ps (gated sink of ``g_gate[3]``, derated)
skew under the regional gates, SS               35.6 to 70.7 ps, SRAM clock pins included
least regional gate enable setup and hold       +123.3 ps setup (SS), +126.3 ps hold (FF)
least SRAM gate enable setup and hold           +372.4 ps setup (SS), +131.3 ps hold (FF)
SRAM clock pins, SS, late                       154.4 to 272.5 ps
SRAM clock lead, SS, tile and queue write       10.4 to 17.8 ps (band 10 to 30 ps)
SRAM clock lead, SS, SDP                        12.0 ps (at least 0 ps)
==============================================  ================================================

Release 2.1 (run ``signoff_12_crcnak``) gave 319.4 ps of insertion and 40.7
to 68.9 ps of skew under the regional gates.

Scan
----

Every flop is a scan flop except the 14 that the reset pins clear
asynchronously (the first two flops of each of the seven reset synchronizers),
and the scan flops form eight chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and a chain never mixes clocks. ``mstg.scan_chains.txt``
holds the order. The chains are balanced within each clock, with five on lclk
and two on auxclk, so that the longest is as short as eight chains of single
clocks allow. The lengths below are those of the release 3.0 layout (run
``signoff_15_base``), from the chain list that scan stitching wrote in that
run, 11,627 flops in all. The spare flops (see *Metal-only fixes*) are scan
flops too, but all 104 stay off the chains, and the chain list gives their
count.

=======  ========  ================================================  ==================================
Chains   Clock     Flops                                             Length
=======  ========  ================================================  ==================================
0 to 4   lclk      the link domain                                   1580, 1581, 1580, 1581, 1580
5        hclk      ``u_host_if`` and the FIFOs' hclk halves          1270
6 and 7  auxclk    ``u_sideband`` and the handshakes' auxclk halves  1228, 1227
=======  ========  ================================================  ==================================

Every scan flop is an ``SDFH``, which drives the next SI from QN, so each flop
inverts, and any inverter between flops adds one. ``scan_out[n]`` gives the
bit shifted in as many edges earlier as the chain has flops, inverted when the
chain's inversions are odd. The list gives each chain's inversions, and each
flop's position and the inversions from ``scan_in`` to the bit that it holds.
Each chain above has as many inversions as flops, so chains 1 and 3 (1581
flops) and chain 7 (1227 flops) invert and the others do not.

Shift and capture:

- ``scan_en`` at 1 selects the scan inputs and holds every clock gate open
  through the gates' SE pins, so every flop shifts. ``scan_en`` must be 0 in
  normal operation.
- The tester drives one 10 ns scan clock into all three clock ports. The
  longest chain takes 1581 edges (15.8 µs) to load.
- In shift mode every port counts from the scan clock's mean arrival, with
  budgets of 5 ns in and out.
- The PHY outputs (``phy_tx_data``, ``phy_tx_valid``, ``phy_tx_first`` and
  ``phy_lane_en``) are held at 0 while ``scan_en`` is 1, so they carry no path
  in that mode and the PHY sees no data while the chains shift. When
  ``scan_en`` returns to 0 they show the PHY port registers at once: in a
  capture cycle what the chains loaded, so the PHY must be in its own test mode
  or held in reset during a scan test. The path from ``scan_en`` to the PHY
  outputs is not timed.

Scan test
---------

``mstg.patterns`` holds stuck-at patterns for the hand-off netlist, made by
the project's own test generator, and ``fault_summary.txt`` the classes of
its faults. The file form and the classes are given in *Bingley-MSTG
specification*, section *Scan test*. Chip test applies each pattern as a
load, a capture window and an unload, and the unload of one pattern is the
load of the next.

- Load and unload are the shift above, with every reset port at 1 and every
  other input at 0. A chain shorter than the longest takes its bits on the
  last edges of the load and shows its unload on the first edges.
- In the capture window ``scan_en`` is 0, the inputs and the three reset
  ports take the pattern's values, and the outputs are strobed. Then one
  rising edge comes on the pattern's capture clock port alone, and the
  other two clock ports stay low. Chip test must deliver exactly that,
  because the block's views carry no skew between its clock pins and a
  pulse on two ports at once can race the crossings.
- A reset port at 0 in the window clears its synchronizers' first stages
  at once. It must return to 1 before the first edge of the unload.
- The PHY outputs show the loaded PHY port registers while ``scan_en`` is 0,
  so the PHY must be in its own test mode or held in reset. ``X`` marks an
  output or unload bit that must not be compared, such as a bit behind an
  SRAM output.

Pattern 0 is the chain test. The figures below are of release 3.0's
netlist, from the development run ``views_16_dev``, since release 3.0.1's
record build is still to be run.

======================================  ===============================================================
Figure                                  Release 3.0's netlist (run ``views_16_dev``)
======================================  ===============================================================
patterns                                3,047: the chain test, 1,445 on lclk, 109 on hclk, 1,492 on auxclk
load of the longest chain               1,581 edges, 15.8 µs at 10 ns
test time at 10 ns a shift edge         about 48 ms (3,047 loads of 1,581 edges, unloads overlapped)
pattern file                            72 MB of text
faults, collapsed                       308,336 (520,158 before collapsing)
test coverage, fault coverage           96.88%, 94.93%
not detected for lack of an SRAM        6,656 need an SRAM output, 2,099 an SRAM input observed
aborted                                 326 (0.11%)
======================================  ===============================================================

Resets
------

Each of ``lclk_rst_n``, ``hclk_rst_n`` and ``auxclk_rst_n`` is active low and
asynchronous, and may be asserted at any time. Inside the block each reset is
synchronized into every clock domain that it touches, so the chip needs no
synchronizer of its own and no timing relation between a reset and any clock.

================  =====================  ==================================  =============================================================
Reset             Synchronized into      Minimum length                      Clears
================  =====================  ==================================  =============================================================
``lclk_rst_n``    lclk, hclk, auxclk     40 ns (4 auxclk, 32 hclk, 49 lclk)  the link domain and both halves of every crossing
``hclk_rst_n``    hclk, lclk             8 ns (6 hclk, 10 lclk)              the host interface, both FIFOs and the parser
``auxclk_rst_n``  auxclk, lclk           40 ns (4 auxclk, 49 lclk)           the sideband responder, both handshakes and the counter copy
================  =====================  ==================================  =============================================================

Each reset must stay low for its minimum length, and every clock that it
clears must run throughout. A reset reaches a domain's logic at most 4 of its
clock cycles after the pin falls, and the logic leaves reset 4 cycles after
the pin rises. What each reset does at the ports is given in *Bingley-MSTG
interface*, section *Resets*.

Metal-only fixes
----------------

The base layers hold spare cells, so that a fault found after the masks can
be fixed in metal and vias alone. There are 52 spare groups of 19 cells,
given to the units as release 1.2 shared them by standard cells, at least two a unit,
and each placed beside the logic of its part of the unit, from two groups in
the PHY row and in gate control to nine in the sideband responder. A group
contains two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, a
``NAND3x1``, a ``NOR3x1``, an ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x2``, ``XNOR2x2`` and ``AO22x1``, a ``TIEHIx1`` and two
``SDFHx1`` flops (``SDFHx4_ASAP7_75t_SL`` in the PHY row). *Bingley-MSTG
specification*, section *Spare cells*, gives the plan, what each cell is for
and which fixes take two groups. Layouts from before the spare stage, release
1.1 among them, have no spare cells.

A spare is named after its unit and group, as ``u_sdp.spare_g27_NAND2x1_0``.
Three ``TIELOx1`` cells in each group (``u_sdp.spare_g27_tie_81`` to ``_83``)
hold every spare input low through the nets ``u_sdp.spare_g27_low_81`` to
``_83`` (the numbers are those of one build). Every spare gate's output is
left unconnected, and each spare flop's QN drives a net of its own,
``<instance>_q``, with no load. A spare flop has D, SE
and SI tied low and its clock pin on its unit's clock, below the same regional
gate or branch as the unit's registers, so it needs no clock wiring.
``spares.csv`` gives each spare's place, and each flop's clock net and region.

A fix starts from the released routed database, the ``final.odb`` of the
release's build. Only the metal and via layers may change. A spare is taken
into use by cutting its inputs off their tie net and wiring them to the
logic, and by wiring its output to the pins that it is to drive. No cell is
added, moved, resized or removed, and the fill stays. The spares, their tie
cells and the tie nets are ``dont_touch``, which keeps every stage of the
flow off them, and OpenDB will not disconnect a pin from a ``dont_touch``
net, so a fix script clears the flag on what it rewires and sets it again.
The decap cells beside the clock trees and the PHY row are fill to OpenROAD,
so a fix script must never call ``remove_fillers``, which would delete them
and change the base layers.

Release 4.0 carries no fix, so all 988 spares are tied and unloaded and
every revision bit is on its ``TIELO``. A fix on release 4.0 is kept as an
ECO in a folder of its own, ``eco/<name>/``, in the form that release 2.1
set up, so that the tree stays release 4.0 and ``make final`` still builds
its layout. Release 2.1's folder ``eco/crcnak/`` and its configuration
``signoff/mstg_crcnak.toml`` are no longer in the tree. They stay at commit
100eb39, and their ``fix.tcl``, ``fix_report.tcl``, ``fix_final.tcl``,
``eco.mk`` and ``plan.mk`` are the pattern to copy into the new folder, with
the fix's own name in place of ``crcnak``. *Release 2.1 metal-only fix* is
the worked example of a fix plan. A fix takes these steps from an empty
build folder:

#. ``make final`` builds release 4.0's routed database from the tree, and
   ``make base`` compares its ``final.def``, ``final.v`` and the canonical
   text of its ``final.odb`` (``final.odb.canon``) with
   ``flow/base_4_0.sha256``, the checksums that ``make base-sums`` wrote in
   run ``signoff_17_base``. A base that differs in any of the three stops
   the fix before any edit, and the check names the views that differ. The
   database's own bytes are reported and not required, since parallel pin
   access numbers its objects differently from run to run.
   ``flow/base_3_0.sha256`` is release 3.0's list, for a fix on release 3.0
   at commit 9e20445.
#. The folder's patches of the RTL, model, testbench and specification are
   applied without fuzz to a copy of ``rtl/``, ``model/``, ``tb/`` and
   ``doc/`` under ``build/eco/<name>/src``. The synthesis of that copy is
   sign-off's reference netlist (``files.synth``) for the fix.
#. The fix stage (``fix.tcl``) reads the base's ``final.odb`` and finds each
   point of the fix by query from named registers. It stops before any edit
   when a step finds no pin, more than one, or a gate of another type. It
   then wires the spares, moves the revision bits that the fix changes,
   removes the wires of every net whose pins changed and routes those nets
   again with the global router's incremental mode and the detailed router.
   A routing violation stops it, and the parasitics are extracted last.
#. ``fix_report.tcl`` times the fixed layout in each mode at SS and FF, and
   ``fix_final.tcl`` writes its final views to ``build/eco/<name>/flow``
   with the base's fill and decaps. A fix that changes no chain copies the
   base's chain list and spare log there.
#. Sign-off judges the fixed layout with the ``[frozen]`` table of the fix's
   own configuration, ``signoff/mstg_<name>.toml``, and ``make fix-plan``
   (``plan.mk``) checks the fixed netlist against the patched RTL's gates
   with ``scripts/fix_plan.py``.

Release 2.1's configuration held its fix to release 2.0's layout with this
table:

::

   [frozen]
   start = "$base_flow/final.odb"
   keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
   layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
   except = [...]  # the 36 nets that the fix routes again and the 2 that the router moves

``base_layers`` holds the fix to the same cells in the same places, fill
included, ``pins`` to the same pin shapes and ``outline`` to the same die and
core. Sign-off holds the listed layers unchanged but for the nets under
``except``, so the supply wiring and every net that the fix does not route
again stay as they were. The fix's own targets are goals of the
configuration. Release 2.1's goals allowed no cell to be added, removed,
resized or moved and at most 38 nets to be routed again, and required the
testbench to read ``REVISION`` as 32'h00002001. A fix on release 4.0 sets
its goals the same way, with its own count of nets and its own
``REVISION``.

Release 2.1, the first fix on release 2.0, wired 15 spares of the
sideband, seven of group 44 and eight of group 46, and its spare list's
``fix`` column named them ``crcnak``. One of them, the flop
``u_sideband.spare_g46_SDFHx1_0`` on auxclk, held the new register
``reply_crc``. It stayed off the scan chains with every input on logic (SE
the load enable, SI the new value and D its own state through a spare
inverter), because the chain view refuses a spare flop on a chain and the
spare list's read-back refuses a wired spare with an input on a tie net. The
fix's new nets were all named ``u_sideband.crcnak_*``. The detailed router
also moved the wires of two nets outside the fix, ``_006785_`` and
``_057786_``, near (40, 124) µm, because an M2 wire of ``_057786_`` crossed
the H pin of revision bit 0's TIEHI, which drove no wire in the base. The
fix stage listed such nets in ``fix/moved.txt``, and sign-off's ``except``
named both beside the 36 nets that the fix routed again. Release 3.0 has the
CRC NAK in its RTL, with ``reply_crc`` an ordinary register on a scan chain.

A fix on release 4.0 should move no such wire. Each bit net ends on its own
buffer between the pair's cells, and the path from the unused cell to that
buffer is kept free, so that moving a bit changes only that bit's own nets,
which ``make revision-trial`` checks bit by bit (see *Revision pairs*). On
the layouts of runs ``signoff_15_base`` and ``signoff_17_base`` it holds for
all eight bits set. On the
first layout of release 3.0 (run ``signoff_14_base``), whose bit nets ran on
to the read logic, moving bit 7 laid an M2 patch on another net beside the
bit's load.

Release 1.3 was the block's first metal-only fix, on release 1.2's base
layers (*Release 1.3 metal-only fix*). It wired twelve sideband spares and
routed 37 nets again, and release 1.4 kept it in the same ECO form on
release 1.2's tree (runs ``signoff_09_nak`` and ``signoff_10_eco``). Release
2.0 took that NAK into its RTL.

Revision pairs
~~~~~~~~~~~~~~

``REVISION`` (0x009) gives the base revision from the RTL in bits [15:8],
8'h40 for release 4.0, and the metal revision in bits [7:0]. Each
metal-revision bit b comes from its own pair of tie cells in ``u_cfg``,
``u_cfg.g_revision[b].u_bit.u_tiehi`` (``TIEHIx1_ASAP7_75t_L``) and
``u_cfg.g_revision[b].u_bit.u_tielo`` (``TIELOx1_ASAP7_75t_L``). The bit net
``u_cfg.g_revision[b].u_bit.level`` runs from one of the two to the bit's
buffer, and the other cell is left unloaded. Release 4.0 ships
metal revision 8'h00, so every bit net is on its ``TIELO``, and each
``TIEHI`` drives only a net of its own with no load
(``u_cfg.g_revision[b].u_bit.tie_high``).

Each bit net has one load, the bit's buffer
``u_cfg.g_revision[b].u_bit.u_level_buf`` (``BUFx2_ASAP7_75t_L``), which the
floorplan inserts between the bit net and the read logic and which drives
that logic through ``u_cfg.g_revision[b].u_bit.level_buf``. The sixteen tie
cells and the eight buffers stand as one group beside the register read logic
of ``u_cfg``, two bits a row, each bit as its unused cell, its buffer and its
loaded cell from left to right (at metal revision 8'h00 the ``TIEHI`` left and
the ``TIELO`` right), so the two tie cells of a pair are 0.65 µm apart centre
to centre and the bit net runs only inside the group. The tie cells, the
buffers and the eight bit nets are ``dont_touch`` from the floorplan on, and
the cells are ``LOCKED`` from placement on, so that no later legalization
moves them. Without ``dont_touch``, the placer's tie repair would put a new
tie beside each load and delete both cells of the pair, and a fix would have
nothing to move the bit to. ``spares.csv`` lists the sixteen tie cells with
the kind ``revision``, their bit and place, and the bit net on the loaded
cell, and ``make handoff-check`` fails on a pair that is missing or split, or
whose bit net has any load but its buffer between the two cells.

A metal-only fix that changes bit b moves the bit net to the other cell of
its pair and leaves ``u_level_buf`` and ``level_buf`` as they are. To set the
bit, the fix clears ``dont_touch`` on the pair and the bit net, disconnects
``tie_high`` from pin H of ``u_tiehi`` and removes that net, and moves
``u_cfg.g_revision[b].u_bit.level`` from pin L of ``u_tielo`` to pin H of
``u_tiehi``. Pin L gets a new unloaded net,
``u_cfg.g_revision[b].u_bit.tie_low``, as the patched RTL's synthesis names
it. The fix then sets ``dont_touch`` again and routes the bit net again, from
``u_tiehi`` to the buffer's input. Clearing a bit is the same move the other
way. Its wire then crosses the buffer to reach the input pin, on the path
that the base's own route of the bit net took, which no keep-out holds and
no trial checks.

Such a move should change the bit's own nets and nothing else. From global
routing to the final views, the flow therefore keeps other nets off each
pair's unused cell with routing obstructions, on M2 and M3 from the unused
cell to the buffer's input and on M1 over the gap between the unused cell and
the buffer, three a pair. No other net's wire or via is then routed over the
unused pin or between it and the buffer, and the buffer keeps the input
access that its bit is routed by. The final
stage removes the 24 obstructions before it writes the views and stops
unless it finds every one, so ``final.odb`` and the hand-off hold none, and a
fix's incremental route finds the pair's region free. ``make
revision-trial`` shows this on the final database. Each of its eight trials
takes its own copy, moves one bit alone with the commands that a fix stage
uses, checks that the detailed route is clean, and runs sign-off's
``frozen`` check against the untouched database with only that bit's nets
excepted. On the layout of run ``signoff_15_base`` all eight trials passed.

Each fix sets the metal revision to a value that no earlier layout of its
base has read, so that software can tell every layout apart. The base
revision tells the base: any value with a base revision of 8'h40 is release
4.0 or a metal-only fix on it.

================  ==================================================================
``REVISION``      Layout
================  ==================================================================
32'h00004000      release 4.0, the base layers as built
32'h000040nn      a metal-only fix on release 4.0 (nn not 00)
32'h00003000      release 3.0
32'h00002000      release 2.0
32'h00002001      release 2.1, the CRC8 NAK fix on release 2.0 (bit 0 on its ``TIEHI``)
unmapped          releases 1.0 to 1.4, which answer a read of 0x009 with status 1 and data 0
================  ==================================================================

Software can also tell releases 2.1, 3.0 and 4.0 from release 2.0 by their
behaviour. A LINK_ADDRESS with ``body_length`` 2 and a wrong body CRC8 gets
the NAK ``81`` with reason 03 from releases 2.1, 3.0 and 4.0 and no reply
from release 2.0. All of them count it as a CRC8 error in ``SB_COUNT0[15:8]``,
and releases 2.1, 3.0 and 4.0 also count the NAK message in ``SB_COUNT0[31:24]``
when its last byte is taken. *Bingley-MSTG interface*, section *Sideband
responder*, lists every case.

Estimates
---------

The SRAMs' Liberty is typical only and is timed at SS and FF with a 10%
derate. These figures rest on it and are estimates:

- the setup and hold slack of every path into or out of an SRAM, at SS and
  FF, in sign-off and in both timing models;
- the arcs of the timing models that pass through an SRAM;
- the SRAMs' power (their Liberty's, and the 15 mW stated for the drop
  analysis), and so the block's power and the static drop.

The PHY interface, the clock tree figures and the scan chains involve no
SRAM. The FF parasitics are the one extraction of the platform's rules, so FF
figures carry no fast-corner wire RC either.

What is open
------------

- The chip reaches the M6 power straps through M7, which the block uses for
  signals and the abstract blocks over the whole outline. Where the chip drops
  its vias onto the straps, and whether the block keeps M7 free there, is not
  yet agreed.
- The SRAM macros have no GDS in the kit: the chip's DRC and LVS must take
  them as black boxes or merge the memory provider's GDS.
- The host, AUX and scan ports of the timing models have late arcs only,
  without the derates, so their hold through the models is optimistic, and
  only OpenSTA has read the PHY ports' conditional early arcs.
- The read-back of ``spares.csv`` checks that a spare marked as wired by a
  fix is wired, not that it is wired as the fix plan says. The function of a
  fix rests on sign-off's ``equiv`` and ``rtl`` and on the fix plan's check
  (``make fix-plan``), as it did for release 2.1.
- The stuck-at coverage figures are the project's own generator's (see
  *Scan test*), with no independent fault simulator behind them. Every
  functional flop but the 14 of the reset synchronizers is on a chain.
