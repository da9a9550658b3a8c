Bingley-MSTG design review
==========================

The plan of the block was reviewed twice before design work, each time by
working concrete cases through it by reading, and it was changed for every
case found. Each row gives the failing case as it held for the plan at the
time, its severity, the fix that the design now takes (or the reason for
none), and the run that covers it. A testbench run is named by its plusarg
to ``mstg_tb``. A flow run that has not been made yet is marked as not yet
run. Later changes of the architecture get the same review.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Stream 1 is on and stopped at high water, so its gate is closed, when
       ``lclk_rst_n`` is asserted. Gate control clears ``on``, the enable
       stays low, and stream 1 sees no edge for the whole reset. Its
       synchronous reset never acts, and stale words leave when it is turned
       on again. The SDP and tile-load regions, and power-up, behave alike.
     - serious
     - ``rst_l`` is a term of every gate enable, so every gate is open while
       lclk is in reset. The minimum reset length counts the gated
       pipelines.
     - ``test=reset_lclk`` (each gate closed at high water when the reset
       comes), and the four-state simulation after reset
   * - DR2
     - A stream that is on but has no slots fills its queue to high water in
       about 640 cycles, and its gate closes. A register write to it then
       waits for the gate, the table write that would drain it waits behind,
       the ingress FIFO fills and ``host_tready`` stays low for good. A write
       to a stream that is off waits forever. A tile load into an off stream
       opens the gate for about 390 cycles, in which the accumulator runs,
       reads the tile under the load and overflows the queue.
     - serious
     - A run enable (on and below high water) holds the accumulator, the
       timing and the queue writes. The gate enable is that run enable, a
       pending write or load, or the reset, so writes never wait on the
       queue.
     - ``test=gates`` (a queue filled with no slots, then register, table and
       trigger writes, and a tile load into an off stream with M/N set)
   * - DR3
     - A tile load has delivered 40 of its 256 pixels when ``lclk_rst_n``
       pulses. The host goes on with beat 41, and the parser takes pixel data
       for a header, possibly a write. With ``hclk_rst_n`` alone the parser
       still expects 216 beats and writes the next register read into the
       tile.
     - serious
     - After a clear in mid-packet the parser returns to its header state and
       drops unsent responses. ``u_host_if`` discards the rest of the host's
       packet after ``lclk_rst_n`` alone (see R2.3).
     - ``test=reset_lclk``, ``test=reset_hclk``
   * - DR4
     - The parser has read 7 ingress words and the host has written 9 when
       ``lclk_rst_n`` pulses. The read pointer returns to 0 while the write
       pointer stays at 9, so 7 beats are parsed twice. After an odd number
       of topology writes the request toggle returns to 0 while the aux side
       holds 1, and a spurious write clears the branch GUID.
     - serious
     - Each reset is synchronized into every domain that holds part of its
       crossings, both halves of each crossing are cleared by both resets,
       and ports and handshakes stay idle until both halves are out of reset.
       The handshakes are four-phase with held data.
     - ``test=reset_min``
   * - DR5
     - The host writes table B, triggers 10 cycles after an MTP boundary, and
       at once writes table C. The swap is 54 cycles away and C reaches the
       shadow table within 8, so B is never sent, or the live table holds
       entries of both.
     - serious
     - A readable swap-pending bit is set from the trigger to the swap, and
       table writes and triggers that arrive meanwhile are refused and
       counted.
     - ``test=swap``
   * - DR6
     - The port budgets were counted from the mean arrival of all lclk
       registers, about 250 ps, with port registers held within 41 ps of it.
       A PHY row at 60 to 140 ps then fails the port skew check, and its
       outputs miss hold by 85 to 160 ps against a 0 ps hold side.
     - serious
     - The PHY budgets count from the edge at the ``lclk`` pin, the PHY row is
       listed in the sign-off configuration as clocked apart for pin timing,
       and the PHY path budgets are recomputed from the pin.
     - Early sign-off check on the first placed database (sdc and
       constrained checks), then the full run's clocks and port checks of
       the PHY row. Not yet run.
   * - DR7
     - A tile write launched in the tile-load region at 230 ps is captured by
       a tile SRAM clocked at 350 ps. Hold needs 430 ps at SS and gets 270,
       so each of the 296 tile SRAM inputs needs about 11 buffers, as does
       each SDP SRAM input, on top of the kit's usual five.
     - serious
     - Every SRAM input is driven by a flop of the SRAM's own region, and the
       SRAM clock pins sit at the early end of their region.
     - Timing report at FF after clock tree synthesis, hold at the SRAM
       inputs with the hold buffers counted for each SRAM. Not yet run.
   * - DR8
     - The clock windows used the targets themselves. A sink planned at
       350 ps reads 367.5 ps with the late derate, a PHY flop at 60 ps reads
       57 ps, and two sinks 80 ps apart read 90 ps apart.
     - serious
     - Nominal windows inside the targets (gated sinks to 330 ps, PHY row 65
       to 130 ps, 70 ps of spread under a gate), with the derated ends shown
       in the specification.
     - Trunk report with derates, from the routed database at SS. Not yet
       run.
   * - DR9
     - The SDP beat, sequenced under the SDP gate at 350 ps, reaches the PHY
       row at 60 ps through the select and loses 290 ps rather than 190.
       Flags held behind the SDP and tile-load gates drive those gates' own
       enables and lose 250 ps rather than 150.
     - minor
     - The SDP beat is registered again on the ungated branch one slot ahead,
       and the gate enables use ungated copies of their flags.
     - Placed timing report, paths from the ungated SDP beat register into
       the PHY row and into the SDP and tile-load gate enables. Not yet run.
   * - DR10
     - Slot 0 of each MTP is the header, so payload is at most 63/64 of
       77.58 Gb/s, or 76.4 Gb/s, and a payload count could never report
       77.6 Gb/s.
     - minor
     - ``link_gbps`` counts valid PHY beats times 64 bits, and the
       specification states the payload ceiling.
     - ``test=workload`` (``FIGURE link_gbps`` and each stream's delivered
       share)
   * - DR11
     - With high water at 120 the stream writes on its last open edge, and
       the gate closes with the write-enable flop still at 1. A level that
       adds that bit in every cycle climbs past 128, and the multiplexer reads
       unwritten words.
     - minor
     - The level is the difference of the write and read pointers, which are
       both registers.
     - ``test=gates`` (a queue held at high water over many MTPs, its level
       never above the depth)
   * - DR12
     - A tile load is 257 beats through a 16-word FIFO, so a ``tlast`` at
       beat 200 is found after 199 words have been written.
     - minor
     - Only packets of up to 16 beats are dropped whole. A longer one leaves
       a partial tile, sets ``ERRORS.length`` and is counted.
     - ``test=malformed`` (tile loads with early and late ``tlast``)
   * - DR13
     - 11,000 scan flops take 4,010 µm², and with the xp cells barred the
       other cells average about 0.09 µm², not 0.064. The outline grows to
       about 170 x 141 µm. The topology table and message buffer alone are
       2,688 flops.
     - minor
     - The estimates use 0.09 µm² a cell and 2,900 sideband flops.
     - Area report of the first synthesis, which fixes the outline. Not yet
       run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - Streams are running and the parser is writing a register when
       ``hclk_rst_n`` alone falls just before an lclk edge. Its lclk copy
       asserts at once and reaches the parser's flops through their
       synchronous reset logic, so some take the clear, some their next state,
       and some may go metastable. For one cycle a write strobe can stand with
       a mixed address and change a running stream's register. In the same
       way ``lclk_rst_n`` reaches the gate latches asynchronously and can clip
       a clock pulse at the tile SRAMs. Timing analysis launches these paths
       from a clock edge and RTL simulation has no such race, so both miss
       it.
     - serious
     - Every reset synchronizer has two asynchronously cleared flops followed
       by two ordinary flops, so assertion and release both reach the logic
       at a clock edge. The halves of each crossing are cleared by both
       domains' resets.
     - ``test=reset_min``, and the crossings check of sign-off (not yet run)
   * - R2.2
     - A stream stops at high water with pixel P0 on the tile SRAM output, not
       yet taken by the formatter, while the SRAM's input flops hold the
       address of P1 with the read enable high. A register write opens the
       gate for one edge without letting the stream run, and the SRAM reads
       P1 over P0. When the stream resumes it sends P1, P1 instead of P0, P1.
     - serious
     - At the first gated edge that comes while the stream does not run, an
       SRAM output that the formatter has not taken is saved in a 48-bit hold
       register, and the first pixel after the stream resumes comes from it.
       The read stage asks for no new read while the stream is stopped.
     - ``test=gates`` (a register write to a stalled stream, with no pixel
       lost or repeated)
   * - R2.3
     - ``hclk_rst_n`` also clears ``u_host_if`` and with it any record of
       being in a packet. With the reset at beat 100 of a tile load, a flag
       that resets to 0 takes beat 101 as a header, so pixel data can become
       register writes. A flag that resets to 1 discards the first packet
       after every reset. The plan's rule to discard up to ``tlast`` could
       not be built for this reset.
     - serious
     - The interface specification now says that ``hclk_rst_n`` restarts the
       host's stream at a header. Discarding up to ``tlast`` applies only
       after ``lclk_rst_n`` alone, from a flag (``in_packet``) that
       ``lclk_rst_n`` does not clear.
     - ``test=reset_hclk``, ``test=reset_lclk``
   * - R2.4
     - The topology table holds GUID A and the host changes it to B, which
       takes two 64-bit writes. A LINK_ADDRESS request answered between them
       replies with half of each under a correct CRC8, and the device under
       test accepts a GUID that was never programmed. A port record over four
       writes, or a write that lands while a reply waits on ``aux_tx_ready``,
       fails the same way.
     - serious
     - Topology writes carry first and last marks. No reply starts between
       them, and a first write waits for a reply in progress to end.
     - ``test=sideband`` (a topology packet written during a reply)
   * - R2.5
     - An SDP has 4 header bytes and 32 data bytes, 288 bits, but an SDP load
       filled one 256-bit entry, so the header had no storage. Headers for 64
       entries in flops would take 2,048 flops against 700 for all of
       ``mstg_sdp``, and the plan could be read two ways (the header in the
       entry's first bytes, or in a descriptor shared by several entries).
     - serious
     - Each SDP takes two SRAM entries, one for the header and one for the
       data, so the store holds 32 SDPs.
     - ``test=sdp`` (including the load of an SDP while it is being sent)

Review of the shift-mode change
-------------------------------

Holding the PHY outputs at 0 in shift mode, and the shift-mode hold repair
with ``scan_en`` left free, were reviewed in the same way by reading, before
the layout with them was built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.1
     - The shift-mode hold repair leaves ``scan_en`` free, so the gating
       passes data and every PHY output is timed again from the mean
       arrival. The repair then pads them by 50 to 60 ps, and the functional
       PHY output setup (+30 ps at SS) fails.
     - serious
     - The flow's shift constraints mark the PHY outputs false, since
       sign-off times them with ``scan_en`` at 1, where they are constant.
     - the shift-hold stage's log; ``output_setup/func`` at sign-off
   * - R3.2
     - The flow's functional constraints free ``scan_en`` with a 0 ps input
       delay, so the path from ``scan_en`` through the SE tree and the gating
       to the PHY outputs is timed against 264 ps. It becomes the flow's
       worst path, and repair spends buffers on a path that no mode times.
     - serious
     - The flow's functional constraints mark ``scan_en`` false to the PHY
       outputs, since it is static in both modes.
     - the tree and routing stages' slack; DR6 report
   * - R3.3
     - The PHY outputs are now driven by a NOR2 of QN and ``scan_en`` where
       an inverter was, which rises through two PMOS in series, and the
       output budget had 1.6 ps at placement in ``place_05_scan_enable``.
     - moderate
     - None in the design. The repair may size the NOR, and the slack is
       measured on the layout with the gating.
     - ``output_setup/func`` at sign-off; ``make sram-hold``
   * - R3.4
     - In a capture cycle the outputs show the pattern that the chains
       loaded, so the text that the PHY never sees shifted data was wrong.
     - moderate
     - The interface and the integration notes say that the PHY must be in
       its own test mode or held in reset during a scan test.
     - the documents
   * - R3.5
     - The specification still said that no logic stands between the PHY
       port registers and the pins, and the integration notes still gave pin
       timing for the PHY ports in shift mode.
     - moderate
     - Both corrected, and the interface now says that the path from
       ``scan_en`` to the outputs is not timed.
     - the documents
   * - R3.6
     - The testbench pulses ``scan_en`` only between clock edges, so nothing
       shifts, and the scan shift test leaves the PHY outputs unconnected.
       A netlist whose gating is lost in shift would pass both.
     - moderate
     - The scan shift test checks the PHY outputs at 0 at every shift edge,
       and equal to the loaded row once ``scan_en`` falls.
     - ``make scan-shift``, ``make scan-phy-case``
   * - R3.7
     - The misses of the rebuilt layout were taken off the pending list
       before a run had cleared them.
     - minor
     - Rows stay, with their figures, until a run clears them.
     - ``signoff/pending``

Review of the closing layout
----------------------------

The constraints, the ECO stage and the testbench that the first layout of
the frozen RTL used were reviewed by reading, before its closing run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4.1
     - The functional constraints bound every path from lclk to hclk by
       1,250 ps, one hclk period. The lclk-side Gray pointers (the ingress
       FIFO's read pointer and the response FIFO's write pointer) can step
       on consecutive lclk edges, 825 ps apart, so one bit of a step could
       land after a bit of the next step, and the hclk synchronizer could
       sample a code that is neither pointer.
     - serious
     - Paths from lclk to hclk are bounded by 825 ps, the shorter period.
       The specification gives the rule and why the handshakes keep one
       destination period (levels that wait for an answer, data held
       through all four phases). The flow's own constraints keep one hclk
       period for ``scan_en``, which they time against lclk.
     - sign-off timing of the closing run (the register paths from lclk to
       hclk had about 520 ps to spare under the new bound on the first
       layout of the frozen RTL)
   * - R4.2
     - The ECO stage read sign-off's SPEF whenever its file was newer than
       the routed database. A clean ``make signoff`` never has that file, and
       a rebuild after a sign-off run does, so one commit could give two
       layouts.
     - serious
     - Each ECO round reads only the extraction that the flow made of the
       database that the round starts from, and no stage reads sign-off's
       output or a file date.
     - the closing run from a clean checkout
   * - R4.3
     - Two surviving mutants are not equivalent: ``tx_valid`` left out of
       the lclk reset, and a stream region's SRAM clock inverted. Neither
       the reset edges of the PHY outputs nor a stream's latency were
       checked cycle-exact.
     - minor
     - The specification gives the lclk edges after ``lclk_rst_n`` falls
       from which each PHY output holds its reset value, and a stream's start
       latency to the edge. The testbench checks the PHY outputs at those
       edges in every run in which ``lclk_rst_n`` falls, and the level of
       each stream in twelve ``QSTATUS`` reads right after it is turned on.
     - every run (reset edges), ``test=workload`` (start latency); both
       mutants are caught in the mutants check of the closing run
   * - R4.4
     - ``test=reset_min`` samples 14 phases 4 ns apart, which does not reach
       every cycle of a transfer between clocks (a topology write spans
       several auxclk cycles).
     - serious
     - Each reset alone and all three together, at the minimum length, are
       swept over each cycle of the slower clock of one transfer of each
       crossing, twice a cycle (88 points a reset, 352 in all), and the next
       transfer and every port are then checked. Sign-off takes at most 12
       runs, so the sweeps are part of the four reset runs. They found no
       fault in the RTL.
     - ``test=reset_lclk``, ``test=reset_hclk``, ``test=reset_aux`` (each
       reset alone), ``test=reset_min`` (all three)

Review of the ECO rounds and crossing bounds
--------------------------------------------

The new crossing bounds, the PHY outputs' reset edges, a stream's start
latency and the two ECO rounds were reviewed by reading, before the closing
run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1
     - A clock uncertainty on a pin replaces the clock's own for setup as
       well as hold, so the SRAM hold pass timed every SRAM input with no
       setup uncertainty and could spend up to 24.75 ps of setup that does
       not exist.
     - serious
     - The pass no longer uses a clock uncertainty. The closing run's first
       layout then showed that ``repair_timing -hold`` itself put a scan
       input's hold buffer on a register output shared with a stream's
       longest path (15 ps of setup lost), because it reads its new nets by
       wire load. Both rounds now repair hold with delay buffers in front of
       each failing pin alone, the functional round only as many as the
       pin's setup slack at SS covers, with 17 ps at SRAM inputs and 8 ps
       elsewhere.
     - the functional round's log (buffers, pins, pins held back by setup);
       sign-off setup and hold
   * - R5.2
     - The shift round buffered D pins of paths within one functional clock,
       whose hold is the same in both modes, with no functional setup in
       view (a pin at +10 ps setup and +6 ps shift hold would lose some
       30 ps at SS).
     - moderate
     - The shift round buffers only pins that shift mode alone times:
       paths from a port, and paths between registers of two functional
       clocks. The functional round repairs the rest.
     - the shift round's log (pins buffered, paths left to the functional
       round); sign-off setup and hold in both modes
   * - R5.3
     - The functional round could remove, resize or reroute the shift
       round's buffers, and nothing failed when shift-mode hold was lost.
     - moderate
     - The functional round keeps the shift buffers (``dont_touch``), and the
       shift-mode report after both rounds stops the flow on a hold miss and
       removes the round's database.
     - the shift-mode report of the closing run, and its planted failing case
       (``ECO_REPORT_MIN_HOLD`` above the slack)
   * - R5.4
     - A round wrote its database before its extraction, so a run that died
       between the two left a new database beside an old SPEF, and a failing
       shift-mode report left the functional round's database standing.
     - moderate
     - The database takes its name after the SPEF, and a failing report
       removes the database. The thread count stays out of the stamps; a run
       at another count is another run and is named so in its record.
     - the closing run
   * - R5.5
     - The PHY outputs' reset edges were counted from the pin's fall, but the
       clear reaches the synchronizer after the reset net's delay, so the
       edges can move one cycle either way, and ``blk_start`` is not a port.
     - minor
     - E1 is the first edge at which the synchronizer sees the clear; the
       specification gives the window and the first edge at which the
       outputs can change after release.
     - ``test=reset_lclk`` (in simulation E1 is the first edge after the fall)
   * - R5.6
     - The reason given for the reset pins' bound did not explain it.
     - minor
     - The bound keeps the clear within one cycle of every synchronizer's
       clock, as the edge counts assume.
     - the specification
   * - R5.7
     - The RTL keeps three prefetched words a stream, while the
       specification said two, and the start latency did not say that the
       level counts a word as read when its read is issued.
     - minor
     - Both corrected in the specification.
     - ``test=workload`` (start latency at ``QSTATUS``)
   * - R5.8
     - The ECO sessions read the constraints before the parasitics, so the
       port budgets took their reference register from latencies without
       wires, unlike sign-off.
     - minor
     - The parasitics are read first. The reference register can still
       differ from sign-off's, which picks it one corner at a time, so the
       flow's port-path hold reads up to 20 ps worse than sign-off's at FF
       and the shift round pads more than sign-off needs.
     - the shift round's log against sign-off's shift-mode hold report

Review of release 1.0
---------------------

The release commit was read, and one ``make signoff`` from a clean checkout
of it repeated the release figures (SIGNOFF PASS, setup +15.9 ps at SS, hold
+6.3 ps, 63.5 mW, clock slew 59.6 ps at TT).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6.1
     - Sign-off's clock slew at TT is 59.6 ps against its 60 ps, at
       ``u_lrst_lclk.meta_reg/CLK``, so a small metal change near the
       synchronizer can fail sign-off.
     - serious
     - The tree builder left that leaf buffer 87 µm from its four sinks, and the
       hand-built SRAM branches and the ports' first nets were as long, so
       the routed tree reached 132 ps at SS. The tree stage now mends every
       clock net whose estimated slew comes within 5 ps of the clock-path
       limit (repeaters towards far loads, a buffer beside a weak driver or a
       port), and the 45 ps limit that the tree is built to is in the
       constraints of both modes.
     - ``make clock-slew`` on the final layout (every clock-tree pin, SS and
       FF, both modes) and sign-off's clock check at TT, run
       ``signoff_07_recovery``
   * - R6.2
     - The timing models are optimistic against the block's own sign-off at
       the PHY ports by up to 40.4 ps in hold and 9.5 ps in setup at SS, and
       a chip's timing reads the Liberty, not the PHY table.
     - moderate
     - ``write_timing_model`` ignores the derates and writes one late arc a
       pin, and OpenSTA keeps one of two timing groups with the same pins. The
       PHY ports' arcs are measured again with the derates in each corner's
       session, and each output gets a late arc and an early one (with the
       condition ``!scan_en``), merged into one Liberty a corner. The read-back
       holds each PHY port to the PHY table within 2 ps.
     - ``make handoff-check`` (within -0.3 and +0.5 ps on the release 1.0
       layout) and its planted cases ``handoff_lib_hold_early`` and
       ``handoff_lib_early_arc_removed``
   * - R6.3
     - The README and the integration notes called 45 mW of the block's power
       the SRAMs' stated figures, while the stated figures are 15 mW and the
       other 30.1 mW is the SRAMs' Liberty internal power.
     - minor
     - Both give the breakdown by sign-off's power figures.
     - the README's power table
   * - R6.4
     - The integration notes still listed the release figures and the
       read-back of the release layout as open, and counted 28 unscanned
       synchronizer flops where the scan swap keeps 14.
     - minor
     - Corrected in the integration notes and the specification's Scan
       section.
     - the integration notes
   * - R6.5
     - The hand-off check's record named machine paths of the build machine,
       and the trunk report named a region's unit ``_114641_``.
     - minor
     - The read-back's summary and record give paths relative to the
       repository, or a make variable for a folder outside it. The trunk
       report names units by instance path and module, and counts a register
       that synthesis numbered (``_114641_`` is a copy of ``u_cfg``'s
       ``topo_index`` register) in the unit that holds most of its fan-in,
       with a note.
     - the hand-off check's record and the trunk report of run
       ``signoff_07_recovery``
   * - R6.6
     - Chain 7 (auxclk) held 2,454 flops against 1,304 and 1,305 on the lclk
       chains and 1,270 on hclk, so shift time was set by chain 7.
     - moderate
     - Five lclk chains, one hclk chain and two auxclk chains, each
       stitched by location as before. The longest has 1,566 flops.
     - the stitch log and ``make scan-shift`` of run ``signoff_07_recovery``,
       and the hand-off's chain list

Review of the SRAM clock gates
------------------------------

The change that gives each SRAM clock pin its own gate was reviewed before
its RTL was written, by reading the change, the RTL, the tree and ECO stages
and the release 1.0 layout, with timing sessions on that layout and the
kit's Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7.1
     - The gate's ``ICGx2_ASAP7_75t_L`` cannot drive an SRAM clock pin
       (25 fF): 136.5 ps of transition at SS and 88.4 ps at TT, over every
       slew limit, and its 75.8 ps of delay would take the SRAM clock lead
       away.
     - serious
     - The tree stage puts a leaf buffer (``BUFx6f_ASAP7_75t_SL``) after
       each SRAM gate, beside the pin. The gate's and buffer's delays are in
       the planned arrivals.
     - the tree stage's log and ``make clock-slew`` (SRAM clock pins at SS and
       FF)
   * - R7.2
     - The pad loop stopped half a pad step short of the target, so an SRAM
       pin could come up to 14 ps early and the skew under a gate reach
       83.5 to 88.3 ps.
     - serious
     - Padding stops at the first step at or past the target, in the tree
       stage and in the ECO.
     - the trunk report of run ``signoff_07_recovery``
   * - R7.3
     - The trunk report filed each sink under the nearest gate above it, so
       the SRAM pins would have formed one-sink regions and their skew would
       never be judged.
     - moderate
     - A sink below an SRAM gate belongs to its regional gate's region. The
       report has a table of the SRAM gates, and a planted SRAM pin moved
       early must fail.
     - ``make trunk-report-case`` (SRAM pin off its gate, a read pin 725 ps
       late, an SRAM gate's enable missing setup) and the trunk report of the
       final layout
   * - R7.4
     - The plan put the queue read gates both beside their SRAMs and on the
       multiplexer's buffer. On the buffer, an ICG would drive up to 104 µm
       of wire and the pin.
     - moderate
     - The read gates sit beside their SRAMs, and the read pins are planned
       at 165 to 200 ps, with the ``q_ren`` hold derived again.
     - the trunk report's ``u_gate_read`` rows at SS and FF, and
       ``make sram-hold``
   * - R7.5
     - The gate's place as the tree stage first computed it (west of the
       macro at its mid-height) lies off the core or inside another macro for
       the MY macros of streams 0 and 2, whose pins face east near their
       north ends.
     - moderate
     - The gate goes on the pin side, level with the clock pin, and the
       stage stops if the gate or its leaf buffer stands more than 12 µm from
       the pin. The specification now names streams 0 and 2 as MY.
     - the tree stage's log (each gate 0.3 to 1.6 µm from its root driver,
       run ``cts_03_sram_gates``)
   * - R7.6
     - The hold buffer count named only the ECO, while the tree stage and
       placement put 683 of release 1.0's 1,667 SRAM-input buffers in.
     - moderate
     - The specification gives both stages and the expected count.
     - ``make sram-hold`` on the tree stage's database and on the final one
       (buffers in front of each SRAM's inputs)
   * - R7.7
     - The lead was quoted from the wrong baseline and at SS, where hold
       does not bind.
     - minor
     - The specification gives 27 to 43 ps at SS and 19 to 30 ps at FF.
     - the specification
   * - R7.8
     - The Liberty's charge is on both clock edges, and the plan gave no
       expected saving.
     - minor
     - Corrected, with the expected saving of some 21 mW by clock pin.
     - sign-off's power of run ``signoff_07_recovery`` against
       ``signoff_06_release``
   * - R7.9
     - A mutant of an SRAM gate's enable (``queue_we`` stuck at 1 at the
       gate) changes only how often the SRAM is clocked, never an output, so
       the locked testbench cannot catch it.
     - minor
     - None in the design. Such survivors are listed with the mutant score.
     - the mutant run of sign-off (``queue_we`` and ``test_en`` of a queue's
       gates among the survivors)
   * - R7.10
     - The wrappers' new ``scan_en`` ports and the gates' full instance
       names were not given.
     - minor
     - The specification gives both.
     - the specification
   * - R7.11
     - The reset wording said the macros see the cleared access pins, while
       with the gates they see no edge.
     - minor
     - Corrected: the access in flight passes the clearing edge, since its
       enable is already latched.
     - ``test=reset_lclk``, ``test=reset_hclk``
   * - R7.12
     - The enable hold figures had no FF values and left out the ICG's own
       hold requirement.
     - minor
     - Both given in *Path budgets*.
     - the trunk report's SRAM gate table at FF

Review of release 1.1
---------------------

The release commit of release 1.1 was read, with its run record and hand-off
record. No flow was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8.1
     - The ECO's SRAM clock padding followed only pad buffers up from a
       branch's hook, so a branch whose gate hangs below one of the tree
       stage's repeaters found no regional gate and was skipped without a
       log line (stream 0's two SRAM branches in run
       ``signoff_07_recovery``).
     - moderate
     - The ECO traces up through every buffer to the regional gate. A
       branch on the multiplexer branch gets a log line of its own, and a
       branch that reaches neither stops the round with the branch named.
     - ``make eco-branch-case`` (a repeater planted above stream 1's tile
       gate is traced through, and a branch cut from its clock stops the
       round); on release 1.1's database the trace finds ``g_gate[0]``
       above stream 0's branches; the ECO log of run ``signoff_08_spares``
       (stream 0's two branches traced and found 24 ps past their target,
       the four queue read branches logged as on the multiplexer branch)
   * - R8.2
     - The SRAM clock lead fell short of the plan: the tile SRAMs led their
       regions by 11 to 23 ps at SS against 27 to 43 ps, stream 0's queue
       write pin by -1.8 ps and the SDP SRAM by -23.0 ps, and 1,075 buffers
       stood in front of SRAM inputs against the plan's 400 to 600.
     - moderate
     - A pin buffer beside each SRAM clock pin keeps the leaf net light, and
       the tree stage pads SRAM branches only to 25 ps before their target
       so that the ECO pads them with routed parasitics (*Bingley-MSTG
       specification*, *SRAM clock gates*). Stream 0 and the SDP SRAM cannot
       reach the plan, for the reasons given there.
     - the trunk report's SRAM gate table and ``make sram-hold`` of run
       ``signoff_08_spares``: not reached. Two of nine SRAMs lead their
       region's earliest register by 27 ps or more (9.6 to 31.5 ps, SDP
       -13.6 ps), skew under each gate 46.3 to 68.9 ps, and 1,366 buffers in
       front of SRAM inputs against 1,075. The item stays open.
   * - R8.3
     - The signed layout of release 1.1 was assembled from stages of three
       commits (cfd4beb, ae3b510 and 7f42b14), so its commit alone does not
       rebuild it, and a metal-only fix needs its exact database.
     - moderate
     - The release layout is built by one ``make signoff`` from an empty
       build folder at one commit, and built a second time from empty at the
       same thread count and compared (``make compare-layout``).
     - run ``signoff_08_spares``: one ``make signoff`` from an empty folder at
       ff83c08, and a second build from empty compared equal; release 1.1's
       layout also came back equal from cc6905e
   * - R8.4
     - The run record named no worst path.
     - minor
     - ``make worst-paths`` (part of ``make signoff``) reports the five worst
       setup endpoints at SS and the five worst hold endpoints at FF in each
       mode, with start, end, unit, slack and the parts of each path. The
       run record gives them with what would be tried next.
     - ``make worst-paths-case`` (100 ps more setup uncertainty takes 100 ps
       off the worst setup slack in both modes); the run record of
       ``signoff_08_spares``

Review of the spare cells and decoupling
----------------------------------------

The plan of the spare cells, the decap cells and the SRAM pin buffers
(*Bingley-MSTG specification*, *Spare cells*, *Decoupling* and *SRAM clock
gates*) was reviewed before the flow that builds them was committed, by
reading it with the flow scripts, by sessions on copies of release 1.1's
databases, and from the logs of a first run of the changed flow up to its
ECO round.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9.1
     - The pin buffer was argued from the wire's resistance into the pin,
       while in release 1.1 each SRAM pin hung 3 to 5 µm from a repeater of
       the slew mending. On the first layout with pin buffers the tree stage
       padded five branches on placement estimates, the routed wires read
       them later, and every gated SRAM pin ended 0.5 to 26 ps past its
       target, with leads of -14.5 to 38.4 ps.
     - serious
     - The paragraph now gives the measured cause. The tree stage pads an
       SRAM branch only to 25 ps before its target, and the ECO pads the
       rest with routed parasitics. Stream 0 and the SDP SRAM are named as
       short of the plan, with the reasons. Finer pad steps were not tried.
     - the ECO's SRAM pad lines, the trunk report's SRAM gate table and
       ``make sram-hold`` of run ``signoff_08_spares``: the ECO padded six
       branches, several one 17 ps step past their target, and the SRAM-input
       buffers rose to 1,366, so the bias did not help. Open.
   * - R9.2
     - One PHY group for a 132 µm row stood 126 µm from the farthest
       register, and its ``SDFHx1`` takes 69 to 116 ps from clock to output
       at SS, over a PHY output's budget.
     - serious
     - At least two groups a unit, one at each half of the row, and the
       PHY row's spare flops are ``SDFHx4_ASAP7_75t_SL``.
     - the spare stage's log (PHY registers 23 µm from a group at the
       median). A trial fix timed against the output budget was not run.
   * - R9.3
     - The host groups sat over the ingress FIFO's storage, 86 to 114 µm
       from ``u_host_if``'s own logic, and gate control had no group.
     - moderate
     - Gate control is a unit of its own, and the host interface counts only
       ``u_host_if``'s registers.
     - the spare stage's log (each unit's registers to the nearest group:
       host 22 µm at the median and 48 at most, gate control 27 and 57)
   * - R9.4
     - A group could not make a new counter bit above about six bits, and
       the three-input cells asked for exist only in barred xp sizes.
     - moderate
     - ``NAND3x1`` and ``NOR3x1`` in every group, and the specification
       says which fixes take one group and which take two.
     - the specification; release 1.3's fix took twelve cells of three
       sideband groups, with its timing (run ``signoff_09_nak``)
   * - R9.5
     - No fix was shown to be possible in metal alone, and OpenROAD counts
       decap cells as fill, so an ECO that begins with ``remove_fillers``
       deletes them and fails sign-off's frozen base layers.
     - moderate
     - The specification and the integration notes say never to call
       ``remove_fillers`` in a fix, and how sign-off judges a fix with its
       ``[frozen]`` table. A rehearsal fix was not made.
     - the fix of release 1.3, made in metal and vias alone and passed by
       the ``frozen`` check (run ``signoff_09_nak``)
   * - R9.6
     - The spare flops moved the multiplexer branch's latest register from
       252 to 261 ps and the SDP region 20 ps later (332.6 ps derated at
       the tree stage, against 350 ps).
     - moderate
     - None in the plan: the spare flops stay in their regions' windows,
       and the figures are held to the specification's targets.
     - the trunk report of run ``signoff_08_spares``: latest gated sink
       321.0 ps (SDP), multiplexer branch 129.6 to 267.4 ps, every target met
   * - R9.7
     - The decaps left one free site beside a cell where the placer keeps
       two, went in before the routing stage's repair (whose legalization
       then moved cells up to 14 µm), and their capacitance was not given.
     - minor
     - Two free sites on each side, and the decaps go in after the repair's
       legalization. Their capacitance stays unknown, as the kit gives no
       Liberty view, and the specification says so.
     - the routing stage's log of run ``signoff_08_spares`` (3,231 decaps,
       0 routing violations, setup after repair +9.4 ps as before)
   * - R9.8
     - The spare flops' clock power was not stated (about 0.05 mW).
     - minor
     - Stated in *Spare cells*.
     - the spares group of ``scripts/power_compare.py`` on run
       ``signoff_08_spares`` (0.08 mW)
   * - R9.9
     - The chain list and the *Scan* section did not count the spare flops,
       and what a fix that stitches one must regenerate was not said.
     - minor
     - The chain list gives the count, and both sections say it.
     - the hand-off chain view and its check
   * - R9.10
     - The tie sentence was wrong (six, six and five spares), and the
       specification did not name the cells that serve no function.
     - minor
     - Corrected.
     - the specification

Review of release 1.2
---------------------

Release 1.2 (run ``signoff_08_spares``) was reviewed by reading its commit,
run record, README and layout picture. No flow was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10.1
     - The release run at 11a52f6, on a byte-identical build beside other
       heavy runs, failed ``rtl`` (1,292 registers and ``host_tready``)
       after the check took its optimised read of the RTL, while the runs
       on an idle machine passed. The README asked for release runs on an
       idle machine.
     - serious
     - The check's folder of that run shows the cause. Its first read of
       the RTL ended at 17:26:15, no comparison of it was left in the
       folder, and the optimised read began at 18:06:26, 40 minutes and 11
       seconds later. The passing run of the same build had compared that
       read in 32 minutes. We read this as the first comparison running
       into a time-out of 40 minutes, after which the check fell back to
       the optimised read. ``signoff/mstg.toml`` now sets ``patience = 3``.
       The optimised read's false difference was not seen again, so no
       'tool:' row was needed.
     - ``signoff run --only rtl`` on release 1.2's layout beside the base
       build of this release (its routing stage): PASS in 188 s, 11,682 of
       11,683 registers proved and the last on random runs, as before;
       the release run of release 1.3 on a machine under load
   * - R10.2
     - The SRAM clock lead missed the plan three times (runs
       ``cts_03_sram_gates``, ``signoff_07_recovery``,
       ``signoff_08_spares``). Two of nine gated SRAMs reach 27 ps, and the
       buffers in front of SRAM inputs rose from 1,075 to 1,366 against the
       plan's 400 to 600.
     - moderate
     - The specification's SRAM clock plan now gives the lead that the skew
       rule allows with regional spreads of 75 to 90 ps (below), keeps the
       miss, and names what the next base tries. The base layers of release
       1.3 are release 1.2's, so the figures stay.
     - *SRAM clock gates* in the specification; README; not yet run on a
       new base
   * - R10.3
     - The README's table of targets headed its measured column "Measured
       (release 1.1)" while its figures were release 1.2's, with release
       1.1's in brackets.
     - minor
     - The table gives release 1.3's figures and release 1.2's in a column
       of their own.
     - the README
   * - R10.4
     - ``runs/mstg_spares.png`` had no legend; its colours were named only
       in the run record.
     - minor
     - ``scripts/spare_picture.py`` draws a legend of the units beside the
       die, and the fix's picture has one too.
     - ``make spare-picture`` of run ``signoff_09_nak``
   * - R10.5
     - Synthesis numbers registers as well as gates. The worst setup path of
       run ``signoff_08_spares`` ends at ``_114619_/D`` in ``u_cfg``, so the
       netlist that integration receives, and a metal-only fix, cannot find
       that register by its RTL name.
     - moderate
     - Release 1.2's netlist has 10 numbered flops (``_114612_`` to
       ``_114619_``, ``_114641_`` and ``_114642_``) among its 11,566
       functional flops (0.09%), and every sideband register kept its name.
       They are flops that Yosys made after the flow's renaming step. The
       fix plan's gate model of the RTL shows two of them, as
       ``$auto$ff.cc`` slices in ``u_cfg``; the other eight were not traced
       to their RTL registers. The fix plan reaches each of its points from named
       registers (*Release 1.3 metal-only fix*). The next base renames the
       mapped flops once more after the last optimisation, as ``signoff
       help logic`` advises, which release 1.3 does not change since its
       base layers are release 1.2's.
     - the fix plan's query table and the fix stage's log of run
       ``signoff_09_nak``; the next base, not yet run

Review of the release 1.3 fix plan
----------------------------------

The interface change, the RTL change and the fix plan (*Release 1.3
metal-only fix*) were reviewed before the fix's layout, against the
requirements, by reading them with the fix stage and its sign-off
configuration, by a simulation of the changed sideband alone (Icarus), and
from the trial layouts of the fix on a copy of release 1.2's database.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11.1
     - The ``[frozen]`` table held V7, M8, V8 and M9, which carry no shape
       in this block (the grid ends on M6), so the supply wiring on M1 to
       M6 and every net that the fix does not touch were not held.
     - moderate
     - Every layer from M1 to M9 is held, with the 37 nets that the fix
       routes again under ``except``, and ``ports``, ``clock_tree`` and
       ``pin_order`` join ``keep``.
     - ``signoff run --only frozen`` on the trial layout: 24 of 24 items,
       0 cells added, removed, resized or moved, 37 nets rerouted; the
       frozen check of run ``signoff_09_nak``
   * - R11.2
     - The requirements ask an ECO to leave the frozen RTL and scripts as
       they are, with RTL and test changes as a patch in ``eco/`` applied to
       a copy, and its own sign-off configuration with ``[frozen]`` and its
       own targets. The fix changes ``rtl/``, ``tb/`` and ``model/`` in
       place and puts ``[frozen]`` in the block's configuration, with no
       targets of its own.
     - serious
     - The release 1.2 RTL and scripts stay as they are at that release's
       commit, from which ``make base`` rebuilds the database, and this
       release asked for the RTL, model and bench changes in place and
       allowed the block's configuration to take ``[frozen]``. The fix's own
       targets are now goals of that configuration (no cell added, removed,
       resized or moved, at most 37 nets routed again). The ``eco/`` patch
       form was not adopted, and the README lists it as a difference from
       the requirements.
     - the goals check of run ``signoff_09_nak``; README
   * - R11.3
     - The ``ID`` register has no revision field, so software cannot tell
       release 1.3 from release 1.2, which answer a wrong-length request
       differently.
     - moderate
     - The integration notes give a probe (one LINK_ADDRESS with
       ``body_length`` 3: NAK ``81`` and ``SB_COUNT1`` up, or no reply and
       ``SB_COUNT0[23:16]`` up), and the next base plans a revision field
       on tie cells.
     - ``test=sideband`` (the LINK_ADDRESS NAK case checks both counters)
   * - R11.4
     - The interface text said every other message counts as dropped (CRC
       errors do not), that the bytes after the request are not read (they
       enter the CRC8), left out a port above 7 and ``body_length`` 0, and
       did not say that the pending-reply row applies at any length.
     - minor
     - Corrected, and reason 04 is said to make the ENUM_PATH_RESOURCES NAKs
       the same bytes.
     - *Interface*, *Sideband responder*
   * - R11.5
     - The plan said the router works on M2 to M7 (it adds pin vias on M1),
       that hold can only improve (one path is shorter), that the longest
       connection is 40 µm (40 µm each way), and the specification that
       release 1.3's figures are release 1.2's (the new wires change the
       coupling of some 1,870 nets).
     - minor
     - Corrected. Every figure of release 1.3 is measured on the fixed
       layout.
     - the record of run ``signoff_09_nak``
   * - R11.6
     - Three points (``final``, ``byte0``, ``byte4_n``) were found by pin
       position without checking the gates on the way, so a changed base
       could give a wrong net.
     - minor
     - Each gate on those paths must be of the expected cell, or the stage
       stops before any edit.
     - ``make fix-case`` (the gate before ``aux_tx_data[4]`` turned into an
       OAI21: the stage stops, nothing written)
   * - R11.7
     - The bench had no LINK_ADDRESS of 65 bytes, no message of 66 bytes and
       no AUX reset during a NAK.
     - minor
     - Three cases added to ``test=sideband``.
     - ``test=sideband``

Review of release 1.3
---------------------

Release 1.3 (commit 624c717, run ``signoff_09_nak``) was reviewed by reading
its commit against the requirements. No flow was run for the review.
Release 1.4 answers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12.1
     - The release commit exported without its history (``git archive``
       into an empty folder, as a hand-off tarball is made) cannot run
       ``make signoff``, because ``make base`` takes release 1.2 from
       ``.git``. ``signoff/mstg.toml`` signed off the fix, not the design
       that the tree's RTL describes.
     - serious
     - The tree is release 1.2's design again (``git diff f3a66f7 -- rtl tb
       model`` is empty), and ``make final`` builds its database, which the
       base check compares with the recorded checksums without git. The fix
       is the ECO of ``eco/nak/``: patches applied to a copy, the fix
       stage's scripts and make rules, and ``signoff/mstg_nak.toml`` with
       ``[frozen]`` and the fix's goals. ``signoff/mstg.toml`` signs off
       the base. This also settles R11.2.
     - run ``signoff_10_eco``, made in a folder exported from one commit
       without history
   * - R12.2
     - Sign-off's DRC deck runs on 61 of the 304 windows, and the record of
       run ``signoff_09_nak`` did not say whether any checked window holds
       a wire of the fix's 37 nets. The only DRC figure stated for the fix
       was the router's 0 violations.
     - moderate
     - ``make drc-windows`` reads the windows from the ``drc`` folder of the
       ECO's sign-off and gives, for each of the fix's nets, the segments
       that lie in a checked window (``scripts/drc_windows.py``). It fails
       when it cannot read a window or finds no wire for a net
       (``make drc-windows-case``). The project runs no copy of the deck.
     - ``make drc-windows`` in run ``signoff_10_eco`` (25 of 37 nets,
       556 of 1,786 segments), and ``make drc-seeds`` on the same build
       (five further draws: all 37 nets, 1,743 of the segments)
   * - R12.3
     - ``runs/mstg_spares.png`` drew its legend over the band of the east
       edge's pins, which hid the first letters of STREAM0 to LOAD.
     - minor
     - The legend starts 26 µm east of the die, clear of the band.
     - ``runs/mstg_spares.png`` of run ``signoff_10_eco``
   * - R12.4
     - The comment on ``patience`` gave "32 minutes beside a flow build"
       with no run, while the record gave 188 s beside a routing stage and
       1,030 s in the release run.
     - minor
     - The comment gives the time-out of run ``signoff_08_spares`` and the
       188 s and 1,030 s of run ``signoff_09_nak``, each with its run.
     - ``signoff/mstg.toml``, ``signoff/mstg_nak.toml``

Review of release 1.4 and the release 2.0 plan
-----------------------------------------------

The release 2.0 plan (*Bingley-MSTG implementation plan*, section *Release
2.0: the next base*) was read with the requirements and with the block's
documents and flow scripts as landed at release 1.4. Release 2.0 answers
each row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13.1
     - Every metal-revision bit is 0 in release 2.0, and placement's
       ``repair_tie_fanout -separation 1`` puts a new tie beside each load
       of a TIELO or TIEHI that is not dont_touch, deletes the wrapper's
       cell, and deletes an unloaded tie with its net. The pairs would be
       gone while ``equiv``, ``rtl`` and the testbench all pass, since a tie
       of the same value drives the same pin.
     - serious
     - The floorplan stage finds the 16 tie cells and 8 bit nets by query
       (``flow/revision.tcl``, exactly 8 pairs or the stage stops) and sets
       them dont_touch. The placement stage places the pairs as one group
       beside the register read logic of ``u_cfg`` and locks them. The
       spare list lists each pair as kind ``revision``, and its read-back
       fails on a missing or split pair.
     - ``make revision-pairs`` on the final database of run
       ``signoff_11_base`` (8 of 8 pairs whole), and ``make
       handoff-check-cases`` with the planted split and removed pairs
       (run ``build_11_first``: 22 of 22 cases caught)
   * - R13.2
     - With 61 of 304 windows a draw, about 29 uniform draws would be needed
       to see every window once, and the deck favours windows with signal
       wire, so windows inside the SRAMs come up about once in 250 draws.
       Drawing until every window is covered does not end.
     - serious
     - The record run adds ten further draws of sign-off's deck
       (``make drc-seeds``), each of which must pass, and states how many
       windows their union covers and what the unchecked windows hold
       (``scripts/drc_coverage.py``, which fails on an empty or unreadable
       draw, ``make drc-coverage-case``). Full coverage is not planned.
     - ``make drc-seeds`` on the build of run ``signoff_11_base``
   * - R13.3
     - Padding stops at the first step at or past a target, so with the SDP
       target at its earliest register the pin ended at or after it (13.6 ps
       after in release 1.2) with any step size. The queue read pins are on
       the ungated multiplexer branch and have no pads.
     - moderate
     - The lead is planned for the nine gated pins only. The tile and queue
       write pins aim at a lead of 20 ps within 10 to 30 ps. The SDP pin
       leads as far as the skew limit allows, stopping 5 ps inside it. Pads
       are one of three flavours of ``BUFx2`` chosen per step, and the ECO
       round trims with the flavour of the pin buffer
       (``flow/sram_lead.tcl``). The queue read pins keep 140 to 215 ps.
       The trunk report judges each pin against its band at SS.
     - the SRAM lead table of the trunk report in run ``signoff_11_base``,
       and ``make trunk-report-case`` (a queue write pin padded behind its
       region must fail)
   * - R13.4
     - ``test=malformed`` writes and reads 0x009 as an unmapped address and
       expects status 1 and data 0, and the model treats global offsets
       above 8 as unmapped. The four-state Icarus check compiles the RTL
       with one kit model, the clock gate, so the tie instances would be
       unknown modules.
     - minor
     - The probe moves to 0x00A, the model maps 0x009, and the tie cells'
       simulation models are in ``rtl/models``, which every RTL simulation
       of the project compiles. Sign-off's own simulations supply kit cells.
     - ``test=malformed``, ``make xcheck``, ``make revision-sim``
   * - R13.5
     - The floorplan places pins only on the south, north and west edges,
       yet the spare picture's legend called a 20 µm black band outside the
       east edge "pins", and the layout picture showed black bars at the row
       ends of both sides.
     - minor
     - The bars were KLayout's name labels of the cells that the pictures
       load without layout (the row-end ``TAPCELL_ASAP7_75t_L`` cells, for
       example ``PHY_EDGE_ROW_0_Right_437``, and their neighbours), on no
       layer. The pictures now hide those labels and draw each signal pin
       from the DEF where it is: 40 on M4 on the west edge, 73 on M5 on the
       south edge and 144 on M5 on the north edge.
     - ``runs/mstg_layout.png`` and ``runs/mstg_spares.png`` of run
       ``signoff_11_base``

The survivors of review row R7.9 were taken up again for release 2.0. Of the
three mutants that survived in release 1.4, the one that holds the SE pin of
stream 3's queue write gate at 1 was caught from release 2.0 to release
3.0 by the project's model of the queue SRAM, which failed a run on a clock
edge with its enable low. From release 4.0 that check is an assertion in the
SRAM wrappers, which sign-off's mutant run drops, so the mutant survives
there again (rows R18.4 and R18.8). The other two stay survivors
with their reasons. ``~wlive`` stuck at 0 in the ingress FIFO's ``wfull``
changes nothing that a port can see, since the reset synchronizer holds the
FIFO's reset for at least two hclk cycles, so ``wlive`` is never low in a
cycle where it alone decides ``wfull``. Stream 1's ``queue_we`` stuck at 1 at
the queue SRAM's ``wen_in`` acts only at edges that the SRAM's gate lets
through, and the gate lets an edge through only with ``queue_we`` high, so
the SRAM never sees the difference. Sign-off's mutant run on release 2.0
catches 28 of 30 and 20 of 20 in control logic.

Review of release 2.0 and the release 2.1 plan
-----------------------------------------------

The release 2.1 plan (*Bingley-MSTG implementation plan*, section *Release
2.1: a metal-only fix on release 2.0*) was read with the requirements and
with the block's RTL, documents and flow scripts as landed at release 2.0.
The function was traced through ``mstg_sideband``. Rows R14.7 to R14.10 come
from the review of release 2.0 as landed. Release 2.1 answers each row, and
the runs that cover them are those of run ``signoff_12_crcnak`` unless a row
names another.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14.1
     - Both scan choices for the used spare flop fail a check already in the
       tree. Off the chains with SE and SI tied, a flop that the spare list
       marks as wired fails the read-back (an input on a tie net). On a
       chain, the hand-off's chain view refuses a spare flop and writes no
       view.
     - serious
     - The flop stays off the chains with every input on logic: SE the new
       accept, SI ``crc8_bad`` through a spare buffer, D its own state
       through a spare inverter. *Release 2.1 metal-only fix*, section *The
       flop and its polarity*, gives the effect on test coverage.
     - the spare list's read-back (``make revision-pairs`` on the fixed
       layout) and the chain view of ``make handoff-check``
   * - R14.2
     - A CRC-bad LINK_ADDRESS with no reply busy counts in
       ``SB_COUNT0[15:8]``, and the NAK's message in ``SB_COUNT0[31:24]``
       when its last byte is taken, where the plan called the reply counter
       unchanged.
     - minor
     - The specification patch says so, and the bench reads both counters
       after each case.
     - ``+test=sideband`` of the patched bench
   * - R14.3
     - ``flow/base_2_0.sha256`` holds the three final views only, so a
       differing base cannot name its first differing stage from the
       repository.
     - minor
     - A differing base stops the fix before any edit (the fix stage's
       stamp depends on the base check's verdict file), and the check
       prints each view's digest beside the listed one.
     - the base check of run ``signoff_12_crcnak`` (EQUAL, 3 of 3), and
       ``make base-check-case`` (a changed digest must stop the check)
   * - R14.4
     - Sign-off's register match names a register after its output net, and
       the spare flop's QN net is ``<instance>_q``, which names no RTL
       register.
     - minor
     - Tried as planned and changed. With the QN net named after the
       register, ``equiv`` takes the flop's state for the register and
       ``rtl`` the net's value, which differ on a QN-only flop, so one of
       the two failed in each polarity. The QN net takes a name of its own
       (``crcnak_reply_crc_n``), and both checks pair the flop by function.
     - ``equiv`` and ``rtl`` of ``mstg_crcnak``, and the development runs
       named in *Release 2.1 metal-only fix*
   * - R14.5
     - DRC draws judged per net left 43 of 1,786 segments of release 1.4's
       fix unchecked, and new pin-access vias are where an ECO route most
       often breaks a rule.
     - minor
     - ``make drc-fix-seeds`` draws further windows until every window that
       holds a pin or via of a changed net is checked, at most twenty draws,
       and lists any left with what it holds (``scripts/drc_fix_windows.py``,
       which fails on a net that the layout lacks,
       ``make drc-fix-windows-case``).
     - ``make drc-fix-seeds`` on the development build of the fix, whose
       final database is byte-identical to run ``signoff_12_crcnak``'s: 20
       draws, each passing, checked 23 of the 30 windows. The 7 left are
       listed in the run record.
   * - R14.6
     - If the netlist's enable of ``answered`` is the accept net itself,
       widening accept in place counts the CRC NAK in ``SB_COUNT1``.
     - minor
     - The fix plan's check showed that it is (``_026804_`` also enables
       ``dropped``), so the five counter loads move to a separate net that
       is release 2.0's accept.
     - ``make fix-plan`` (diff and verify) and ``equiv``
   * - R14.7
     - Run ``signoff_11_base`` was made in an export whose three ECO scripts
       were replaced while it routed, and no second build of one commit was
       compared with it.
     - moderate
     - Release 2.1's base check is a rebuild of release 2.0 from one
       commit, and every record run is made from one export with no file
       changed while it runs.
     - run ``base_12_rebuild`` (an export of 0348a1b, EQUAL 3 of 3) and the
       base check of the record run
   * - R14.8
     - The README carries every release's history, build story and open
       items at length (19 KB).
     - minor
     - The README keeps the design, the picture, the targets of release 2.1
       against 2.0, how it is built and signed off, and the open items. The
       history moved to *Bingley-MSTG release notes*.
     - ``README.md`` and *Bingley-MSTG release notes*
   * - R14.9
     - The integration notes' figure tables still stand under release 1.2's
       heading.
     - minor
     - The tables are renewed from the release 2.1 run, each naming its run.
     - *Bingley-MSTG integration notes*
   * - R14.10
     - ``make handoff-check-cases`` ran on the first release 2.0 build, not
       on the record's layout.
     - minor
     - It runs on the released layout of release 2.1.
     - the hand-off of the record build

Review of release 2.1 and the release 3.0 plan
-----------------------------------------------

The release 3.0 plan (*Bingley-MSTG implementation plan*, section *Release
3.0: the next base*) was read with the requirements and the tree as landed at
release 2.1, looking for faults in ordinary operation, at resets and mode
changes, and against the budgets. Rows R15.6 and R15.7 come from release 2.1
as it landed. Release 3.0 answers each row, and the runs that cover them are
those of the record build ``signoff_14_base`` unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15.1
     - A run copy clocked behind its own stream's gate misses the edge at
       which the gate reopens. Stream 0 fills to high water at edge E, the
       gate blocks E+1 onward, reads resume at edge R and the ungated copy
       loads 1, but a gated copy holds 0, so the stream loses a cycle at
       every reopening (and the gate's own copy would never reopen). A
       proof with one implied global clock updates gated flops at every
       step and passes that design.
     - serious
     - Every copy (``run_gate`` and ``run_copy``) is on the ungated lclk,
       and the write pointer's next state counts ``queue_we`` only at an
       edge that the gate passes. The tree hangs each stream's copies on a
       branch padded to their loads' region. The proof models every clock
       and the ICG latch.
     - ``make prove`` (k-induction with Z3 and Yices, a reopening reached on
       a trace from reset) and ``make prove-case`` (the copies on the gated
       clock fail both, while the single-clock model passes them)
   * - R15.2
     - The tree stage leaves the gated SRAM pins 35 to 55 ps ahead, and the
       post-route round pads them into their bands, which takes 9 to 19 ps
       of FF hold from every input of those SRAMs after routing. Release
       2.0's round then needed 807 buffers (513 of them for its own pads).
     - serious
     - Before routing, each gated SRAM pin carries a hold uncertainty of the
       delay that padding it to the late end of its band adds at FF, with
       the SRAM margin on top, at the tree stage and again at global route
       (``sram_hold_projection``). The margins come from the hold gap table.
     - the route and ECO logs of the record run (hold buffers by stage) and
       ``make hold-gap``
   * - R15.3
     - If bit 1's net crosses bit 0's TIEHI pin, a trial that flips all
       eight bits reroutes bit 1's net, which is excepted, and passes. The
       next real fix of bit 0 alone then moves bit 1's net.
     - moderate
     - Eight trials, each flipping one bit on its own copy of the final
       database and excepting only that bit's nets.
     - ``make revision-trial``
   * - R15.4
     - The revision simulation expects base revision 8'h20 and its case
       greps for it, and CI names ``signoff/mstg_crcnak.toml`` and
       ``eco/crcnak/``, so ``make ci`` fails at the fold.
     - minor
     - The fold changes the expected base revision, the case and the CI
       targets with it.
     - ``make ci`` at the fold commit 87fed61 (9 passed)
   * - R15.5
     - A copy of the tree's bench alone has neither the CRC NAK cases nor
       the ``FIGURE revision`` line.
     - minor
     - ``tb/`` equals the locked bench, the tree's bench with release 2.1's
       bench patch applied without fuzz. The expected ``REVISION`` stays in
       the model.
     - sign-off's lock check and bench (``bench_revision`` 12288 as a goal)
   * - R15.6
     - The H pin of revision bit 0's TIEHI drove no wire in release 2.0, and
       release 2.1's router moved ``_006785_`` and ``_057786_`` to reach it.
     - minor
     - Routing obstructions keep other nets off each pair's unused cell from
       global routing to the final views, where they are removed.
     - ``make revision-trial`` on the record build, and
       ``make revision-trial-case`` on release 2.0's layout
   * - R15.7
     - Release 2.1's ``reply_crc`` flop is off the chains, so its pins are
       tested only through functional paths, and the block has no
       fault-coverage figure.
     - minor
     - ``reply_crc`` is an ordinary register of ``mstg_sideband`` on a scan
       chain. No fault-coverage figure is computed, which stays an open
       item.
     - the scan stitch log and the chain view of the hand-off

Each row of release 3.0 as it stands after the record build ``signoff_15_base``:

- R15.1, resolved: ``make prove`` passes by k-induction with the cover
  reached, and ``make prove-case`` fails both as required (CI at 832a04b and
  later); the record's bench (12 of 12 runs) and gate runs (24 of 24) pass
  with the copies, and its tree stage hangs each stream's 19 copies within
  7.2 to 17.3 ps of each other.
- R15.2, resolved: after routing, the SRAM inputs took one buffer (772 in
  all, 684 of them at the tree stage) and the post-route rounds 17 cells in
  all, against release 2.0's 849 (``make buffer-stages``); one SRAM input
  stood under the round's 17 ps after routing (``make hold-gap``).
- R15.3, resolved: ``make revision-trial`` moves each bit alone on its own
  copy of the final database and excepts only that bit's net; in the record
  build it passed all eight bits.
- R15.4, resolved: ``make ci`` passed at the fold commit 87fed61.
- R15.5, resolved: sign-off's lock check (3 of 3) and the goal on
  ``bench_revision`` (12288) pass in the record build.
- R15.6, resolved: in ``signoff_14_base`` the keep-outs covered the pair but
  bit 7's trial routed the bit net out to its load 5 um away and moved a
  wire of another net there; with each bit net ending on its buffer inside
  the group (R16), all eight trials of ``signoff_15_base`` passed. ``make
  revision-trial-case`` failed bit 0 on release 2.0's final layout, naming
  ``_006785_`` and ``_057786_`` (run outside the record builds).
- R15.7, open in part: ``u_sideband.reply_crc_reg`` is flop 708 of chain 7
  in the record build's chain list; no fault-coverage figure is computed.

Review of the revision bit buffers
----------------------------------

After bit 7's trial failed in ``signoff_14_base``, commit dcb3160 gave each
bit net a buffer between the pair's two tie cells as its one load, moved the
keep-outs to end at the buffer's input, and fixed the spare groups by unit
as a table. That change was read against the requirements, the release 3.0
plan and rows R15.3 and R15.6, with the flow, hand-off and fix scripts that
read the revision pairs, and measured on a placed development database of
dcb3160. Nothing routed was read for it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16.1
     - A final database whose read logic is back on the bit net, or whose
       buffer was removed or moved, passes the spare read-back, the picture
       and the trial, which look only at the tie cells and the registers
       behind them. A tie cell moved by up to 0.35 µm still counts as beside
       its pair.
     - moderate
     - The read-back requires each bit net to end on its buffer alone, a
       ``dont_touch`` placed ``REVISION_BUFFER`` named ``u_level_buf`` in
       the pair's row between the two cells, which drives a load.
     - ``make handoff-check-cases`` (case ``handoff_spares_revision_bypassed``)
       and the own check ``revision-pairs``
   * - R16.2
     - The integration notes lost the steps of a bit move (pins H and L,
       the new net ``tie_low``, the move the other way).
     - moderate
     - The steps are back, with the buffer left as it is.
     - *Bingley-MSTG integration notes*, *Revision pairs*, read against the
       trial's commands
   * - R16.3
     - The figures, pictures, base checksums and README describe
       ``signoff_14_base``, a layout without buffers, which the tree no
       longer builds.
     - moderate
     - All of them are renewed from the record build of dcb3160.
     - the record build ``signoff_15_base``
   * - R16.4
     - The integration notes still say that the bit net runs into the read
       logic.
     - minor
     - It runs to the bit's buffer.
     - *Bingley-MSTG integration notes*, *Revision pairs*
   * - R16.5
     - Clearing a bit after a fix routes the bit net from the right-hand
       cell across the buffer to its input, on the path of the base's own
       route, which no keep-out holds and no trial checks.
     - minor
     - None in release 3.0. The integration notes state it.
     - open
   * - R16.6
     - No trial has run on a layout with buffers, and bit 7's trial passed
       on one build and failed on the next, so one clean run shows little.
     - moderate
     - The record build's eight trials judge the buffered layout.
     - ``make revision-trial`` in ``signoff_15_base``
   * - R16.7
     - The read-back took its expected group count from the spare stage's
       own log, so a wrong table passes, and a table entry of 0 becomes one
       group.
     - minor
     - The read-back expects the sum of ``SPARE_UNIT_GROUPS``. A stage check
       of each entry (two or more) is left for the next base, since the
       spare stage's script stays the record's.
     - ``make handoff-check`` and ``revision-pairs`` with 52 groups
   * - R16.8
     - Comments of ``flow/revision.tcl`` describe a pair as three elements
       and its check as the pair alone, and the specification said that the
       flow's placement still gives release 1.1's spare figures.
     - minor
     - The specification is corrected. The comments are left for the next
       base, with the stage script.
     - reading
   * - R16.9
     - The revision picture puts each buffer's bit label over the next
       row's buffer.
     - minor
     - A load inside the group takes no label, since its pair names the
       bit.
     - ``make revision-picture`` on the record's layout

Each row of the buffers' change as it stands after ``signoff_15_base``:

- R16.1, resolved: the read-back passed on the record's layout (8 of 8
  pairs whole) and caught case ``handoff_spares_revision_bypassed``
  (bit 5's buffer removed, ``make handoff-check-cases`` 23 of 23). The record's own ``revision-pairs`` check ran dcb3160's
  script, without the buffer test.
- R16.2, resolved: the steps match ``flow/revision_trial.tcl`` as read.
- R16.3, resolved: figures, pictures, checksums and README are those of
  ``signoff_15_base``.
- R16.4, resolved.
- R16.5, open: no trial clears a bit after a fix.
- R16.6, resolved: the eight trials passed on the buffered layout.
- R16.7, resolved in part: the read-back expected 52 groups from the table;
  the stage's own check of the entries is open.
- R16.8, resolved in part: the specification is corrected; the two comments
  stay until the next base.
- R16.9, resolved: ``make revision-picture`` on the record's layout drew the
  buffers without labels, and ``make revision-picture-case`` refused the
  copy without bit 3's pair.

Review of the release 3.0.1 plan
--------------------------------

Release 3.0.1 adds test views to release 3.0's layout and strengthens the
testbench. Its plan was read against the requirements and the rest of the
plan, looking for faults in ordinary operation, at resets and mode changes,
and against the budgets. Rows R17.6 to R17.8 come from reading release 3.0
as it landed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17.1
     - A scan flop with ``SE`` stuck at 1 still shifts, and so does a
       clock gate with ``SE`` stuck at 1, so every chain test passes.
       Credited to the chain test by pin type, some 11,600 such faults
       would count as detected with no pattern behind them.
     - serious
     - A fault counts as detected by the chain test only where a
       simulation of the chain test with it fails. ``SE`` stuck at 1 is
       left to the capture patterns.
     - the fault report's classes, and the fault sample in the gate-level
       pattern simulation
   * - R17.2
     - A pattern simulation of the good machine alone passes a fault
       simulator that injects on nets instead of pins, lets a faulty
       machine ignore a closed gate, or reads an SRAM output as a value.
     - serious
     - A sample of faults of every class and cell type is forced onto
       their pins in the gate-level simulation. Each detected fault must
       differ on an unmasked bit of its pattern, and each other fault must
       not. The generator's planted cases include a fault that only a
       branch can show.
     - ``make pattern-sim``, ``make atpg-cases`` and
       ``make pattern-sim-case``
   * - R17.3
     - One capture pulse on all three clock ports races every crossing at
       chip level, because the three ports are reached by three paths and
       no view carries the skew between them.
     - serious
     - One capture clock a pattern, the other two held.
     - the pattern file's capture clocks and the gate-level pattern
       simulation
   * - R17.4
     - The ``queue_we`` survivor was thought to write the queue SRAM at
       edges where the design does not, so a proof over SRAM writes would
       fail.
     - moderate
     - A proof from any state, with the write gate and its ICG model, that
       every edge reaching the macro's ``wclk`` finds ``wen_in`` already at
       1. The SRAM then takes the same words at the same edges, and the
       premise does not hold in the functional mode.
     - ``make survivor-proofs`` and ``make survivor-proofs-case``
   * - R17.5
     - With the reset ports held inactive, every flop's synchronous reset
       input counts as tied and drops out of test coverage.
     - moderate
     - The reset ports are pattern inputs, asserted in the capture window.
       Reset faults that no pattern detects count as not detected.
     - the fault report's reset row
   * - R17.6
     - Release 3.0 has 5,798 hold buffers, against about 2,600 in release
       2.1, with 3,035 from the shift-hold stage.
     - moderate
     - The buffers are classed by the path that each serves, for the next
       base to set margins per class.
     - ``make hold-classes``
   * - R17.7
     - *Shift-mode timing* gave margins of 10 ps and 8 ps where the flow
       uses 16 ps and 14 ps.
     - minor
     - The specification follows the flow.
     - reading
   * - R17.8
     - No test closes the SDP and tile-load gates, so a stuck-open SDP gate
       survives the mutant run.
     - minor
     - An own gate bench on the RTL and both netlists checks that every
       regional and SRAM gate closes and reopens as specified, and the
       SRAM models fail a run on a clock edge without their enable.
     - ``make gate-check``, ``make gate-check-case`` and
       ``make sram-gate-cases``

Each row as it stands after the development run ``views_16_dev`` on release 3.0's layout, before
release 3.0.1's record build:

- R17.1, resolved: the chain test is simulated with each of 85,377 faults that can change the shift,
  11,989 scan-enable faults stuck at 0 among them; ``SE`` stuck at 1 is left to capture. The pattern simulation saw each of the 50
  sampled chain-test faults fail.
- R17.2, resolved: 304 of 304 sampled detected faults differed on an unmasked bit and 219 of 219 others
  matched, with pin injection shown by the five-flop case and the generator's branch case. 460 of the
  523 ran by parallel load and unload, chosen by a structural check.
- R17.3, resolved: every capture pattern names one clock port, and the simulation pulses that port
  alone.
- R17.4, resolved: both survivors are proved equal at the ports (the queue write for the functional
  mode) and each proof fails on its planted fault. Sign-off's count is unchanged.
- R17.5, resolved: reset faults are tested through the pattern resets; 70 without a test count as not
  detected.
- R17.6, resolved: 5,800 hold buffers classed; 426 to 645 of the 656 on crossings' D paths serve no test.
- R17.7, resolved: *Shift-mode timing* gives the flow's margins.
- R17.8, resolved in part: the own gate bench catches the SDP gate held open on the RTL, and passes on
  both netlists. Sign-off's mutant run still counts it as a survivor, since its bench cannot reach inside
  the design.

One row comes from reading release 3.0.1's first record build, ``signoff_16_views``:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17.9
     - The base check requires the final database's bytes to repeat, but
       they carry the object numbering of parallel pin access and differ
       from the global route stage on, while the DEF and the netlist are
       the same. It also read no checksum from release 3.0's run record.
     - serious
     - The check reads ``make base-sums``' line form, and compares the
       database by a sorted text of its content (``final.odb.canon``),
       reporting its bytes without requiring them.
     - ``make base-check`` and ``make base-check-case`` on
       ``signoff_16_views``' layout

- R17.9, resolved in part: the check gives EQUAL for ``signoff_16_views`` and ``signoff_15_base`` and
  fails on both planted lists; no record build has run with it yet.

Release 4.0
-----------

Release 4.0 mends five defects of release 3.0 that were shown at the ports,
and the first attempts at its layout added three rows. The change of the
accumulator, of the stream gates and of the parser was reviewed again by
working cases through it (rows R18.9 onward).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18.1
     - Stream 0 is off. M = 1, N = 1000, CTRL = 0x0800 and CTRL = 0x0801
       are written, and 200 cycles later N = 1. The first step already
       makes a pixel and leaves ``acc`` at 1 - 1000, and no pixel follows
       for some 800 steps after N = 1. A stopped stream's rate terms
       followed a write only at the next gated edge, and for two steps
       after a write to a running stream the sum took the new M while the
       look-ahead decision used the old terms, so ``acc`` could leave
       [0, N) for up to 2^24 steps.
     - serious
     - The terms of a running cycle (``m_now``, ``step_now``) are one edge
       behind M and N, the next decision is summed from ``acc`` with
       registered look-ahead terms that a write sets at the edge that
       takes it, a stream that does not run judges ``acc`` against the
       next step at every edge, and gate control passes the edge after
       each write.
     - ``test=bpc`` (twelve reads after each rate write, from a reference
       accumulator), ``make rate-check`` and ``make rate-check-case``
   * - R18.2
     - Stream 3 is stopped 60 + 7i cycles after a start. In about half of
       the stops the word that the stream finished in the cycle of the
       stop stays in the queue write register until the next write, tile
       load or restart, and then leaves ahead of the new run's first word,
       or at once while the stream is off.
     - serious
     - The gate passes the edge after the stop's write, which commits that
       word, so it is in the queue before a read behind the write.
     - ``test=gates`` (16 stops, restarts at another bpc, HTOTAL, M and
       tile writes to the stopped stream)
   * - R18.3
     - A read of ``MALFORMED_COUNT`` followed at once by a packet of
       opcode 0 returns the count with that packet in it, because the
       parser judged the next header before the read sampled.
     - moderate
     - The parser takes no header while a read is under way.
     - ``test=malformed`` (every malformed form, the length and refused
       tile counts, each right behind a read)
   * - R18.4
     - With ``scan_en`` at 1 the SRAM models stop the simulation at the
       first shift edge with "clock edge with ce_in low", since the shift
       holds every SRAM gate open. Only a simulator option that no
       document named turned the check off.
     - moderate
     - The models carry no check. Each SRAM wrapper asserts that the
       macro's clock rises only with its enable high while its
       ``scan_en`` is 0, and the gate bench checks every SRAM clock edge
       on the RTL and both netlists.
     - ``make shift-models`` (fails on release 3.0's models with 3,327
       errors) and ``make sram-gate-cases`` (gates held open and test
       enables tied high)
   * - R18.5
     - The crossing entry of the live flags listed
       ``u_count_handshake.slive_reg``, which stays in its own domain in
       the RTL, and left out ``u_topo_handshake.dlive_reg`` and
       ``u_ingress_fifo.wlive_reg``, which reach an ``mstg_sync``. Its
       reason was false for the first.
     - minor
     - The entry judges the netlist, where synthesis merges the flags that
       one clock loads from one reset: five flops carry the six flags that
       cross, and the topology handshake's destination flag is
       ``u_count_handshake.slive_reg``. The list stays, and its reason
       names each merge. Naming the six RTL flags instead failed
       sign-off's ``crossings`` check in the record build.
     - sign-off's ``crossings`` check
   * - R18.6
     - In the first attempt at the layout, the step of a rate write was
       subtracted from the bus into flops on the ungated branch. The path
       launches in the late ``u_cfg`` region and is captured early, and
       placement ended at -31 ps (-224 ps before repair) at
       ``written_step[23]``.
     - serious
     - Only the written value and its offset cross on the ungated clock,
       unchanged, and the sums are captured in the stream's own region.
     - the place stage of the record build
   * - R18.7
     - The same attempt stopped at the placement check (padding of the tie
       cells of bits 0, 1, 4 and 5): a tap cell sat in the two-site gap
       between two cells of the revision group.
     - moderate
     - The group's search treats a fixed cell inside a slot's padding as
       an obstacle.
     - the place stage of the record build
   * - R18.8
     - With the functional-mode check as an assertion in the SRAM wrappers,
       sign-off's mutant run, which reads the RTL without assertions, lets
       the queue write gate's test enable stuck at 1 survive (26 of 30).
       Keeping the check in the models, with the block's ``scan_en`` read
       by the upward name ``mstg.scan_en``, caught it (27 of 30), but
       sign-off's ``macros`` check builds each model alone and could not
       read them, and Yosys' reading of the queue write proof stopped.
     - moderate
     - The check stays in the wrappers, and the mutant stays a survivor of
       sign-off's count, caught by the wrappers' assertions on the RTL and
       by the gate bench on the netlists.
     - sign-off's ``macros`` and ``mutants`` checks, ``make
       sram-gate-cases``
   * - R18.9
     - A reading of the rate terms as first written put the bus
       subtraction into ``written_step`` on the multiplexer branch at some
       619 ps of logic against about 584 ps at the planned arrivals, and
       the path from ``wr_take`` through the term select and a
       three-operand sum into ``ahead_step`` at some 716 ps against about
       644 ps at release 3.0's built arrivals.
     - moderate
     - The first is R18.6. The second stays as written: the tree stage of
       the record build ends at +20.1 ps with ``phy_lane_en[2]`` as the
       worst endpoint, ahead of the rate terms.
     - the record build's stage reports and ``make worst-paths``
   * - R18.10
     - The new stop paragraph said that words completed before the last
       four running cycles are written. For a stream stalled at high water
       when the stop comes, the word in the last formatter stage is not
       loaded at the stop's edge (36 of 113 stalled stops in a sweep of
       stop times differ), and a pending word is written at the stop's
       own edge.
     - moderate
     - The interface drops the positions of the last five cycles in which
       the stream ran, counting the cycle that takes the stop, and has
       every word before them written by the edge after the stop.
     - ``make rate-check`` (no queue write pending from the second edge
       after a stop) and ``make rate-check-case`` (the edge after a
       write kept for M and N alone)
   * - R18.11
     - The new sentence on the end of a reply was one edge late: a
       request whose last byte is sampled at the edge before the reply's
       last byte is taken is answered, since the verdict comes one edge
       after sampling and ``aux_tx_valid`` falls at the taking edge.
     - minor
     - The interface gives the edge before.
     - reading of ``mstg_sideband``
   * - R18.12
     - The specification's table of gate enables left out
       ``write_tail[s]``.
     - minor
     - Added.
     - reading
   * - R18.13
     - A functional-mode check in the SRAM wrapper reads the wrapper's own
       ``scan_en``, so it cannot see that input tied high by its parent.
     - minor
     - The gate bench, which compares every SRAM clock edge with its
       region's and the enable, catches it.
     - ``make sram-gate-cases`` (the tile wrapper's ``scan_en`` tied high
       in the stream)
   * - R18.14
     - At the commit under review, CI's ``sram-gate-cases`` still looked
       for the models' old message.
     - minor
     - The cases look for the functional-mode message.
     - CI
   * - R18.15
     - The outline froze with release 1.0's RTL at 53% starting
       utilization. Release 4.0's rate terms (some 400 flops and eight
       adders over the four streams) bring the cells after the scan swap
       to 54.21% of that outline, outside the floorplan check's band of
       53 +/- 0.5%.
     - minor
     - None in the outline, which stays frozen within the specification's
       die area. The floorplan check holds the core to the frozen size and
       lists the utilization as a miss up to 54.3%.
     - ``make check-floorplan`` in CI

Each row as it stands after release 4.0's record build ``signoff_17_base``:

- R18.1, resolved: the bench's rate checks in ``test=bpc`` pass on the RTL and on both netlists (sign-off's
  ``bench`` 17 of 17 and ``gatesim`` 24 of 24), and ``make rate-check`` passes six seeds of some 100,000
  steps each, failing on both planted forms.
- R18.2, resolved: ``test=gates`` passes its 16 stops; ``make rate-check`` sees no queue write pending from the
  second edge after some 4,000 stops and fails with the edge after a write kept for M and N alone.
- R18.3, resolved: ``test=malformed`` passes every malformed form behind a read.
- R18.4, resolved: ``make shift-models`` passes; ``make sram-gate-cases`` fails 5 of 5 planted gates.
- R18.5, resolved: sign-off's ``crossings`` check passes 9 of 9 in the record build.
- R18.6, resolved: the rate terms end below the top of the list (+31.8 ps at SS, set by
  ``u_slot_mux.sdp_vmark[1]``).
- R18.7, resolved: the place stage passes the placement check, and all eight revision pairs are whole.
- R18.8, open: sign-off's count is 26 of 30 with the queue write gate's test enable a survivor; the RTL's
  assertions and the gate bench catch it.
- R18.9, resolved: see R18.6.
- R18.10 to R18.14, resolved as the rows give.
- R18.15, open: 54.21% starting utilization, listed by the floorplan check.
