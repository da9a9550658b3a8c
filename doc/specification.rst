Bingley-MSTG specification
==========================

The design in brief
-------------------

Bingley-MSTG is the multi-stream source engine of a DisplayPort branch test
instrument. It takes configuration packets from the instrument fabric on a
64-bit AXI4-Stream port, runs ``STREAMS`` test-pattern stream generators with
their own video timing, multiplexes them into 64-slot MST transport packets
(MTPs) with secondary data packets (SDPs) in blanking, and hands the PHY one
64-bit beat in every link clock cycle of an open block. A sideband responder
on the AUX clock answers topology queries from a table that the host
programs.

The block is one flat ASAP7 level named ``mstg`` (top module ``mstg``) with a
link clock ``lclk`` of 825 ps. ``STREAMS`` is 4 in this build and may be 5.
The aggregate link rate is the same in both cases. What is seen at the ports
and in the registers is given in *Bingley-MSTG interface*, which this document
does not repeat. This document gives the structure behind it, with the sizes
and budgets that the implementation must meet.

Units and data flow
-------------------

Data flows from north to south. Packets come in at the host port on the north
edge, are parsed in the link domain, and fill the stream generators' tile
memories and registers. The streams write their queues, and the slot
multiplexer on the south side reads the queues and sends beats to the PHY port
registers on the south edge.

=================================  =================  ====================  ================================================================  =====  =====
Instance                           Module             Clock                 Function                                                          Cells  Flops
=================================  =================  ====================  ================================================================  =====  =====
``u_host_if``                      ``mstg_host_if``   hclk                  AXI4-Stream ingress and egress, hclk halves of both FIFOs         3,000  1,300
``u_cfg``                          ``mstg_cfg``       lclk, tile-load gate  packet parser, register bus, tile, table, SDP and topology loads  3,000  600
``g_stream[s].u_stream``           ``mstg_stream``    lclk, its own gate    video timing, M/N pacing, tile read, formatter, queue write       6,000  1,000
``u_gate_ctl``                     ``mstg_gate_ctl``  lclk, ungated         queue levels, run decisions, the six regional clock gates         800    150
``u_slot_mux``                     ``mstg_slot_mux``  lclk, ungated         payload tables, MTP framing, shares, stuffing, prefetch, select   5,000  1,300
``u_phy_port``                     ``mstg_phy_port``  lclk, early branch    PHY port register row                                             200    80
``u_sdp``                          ``mstg_sdp``       lclk, SDP gate        SDP descriptors and store, header parity, beat sequencing         3,000  700
``u_sideband``                     ``mstg_sideband``  auxclk                byte receiver, CRC4 and CRC8, request decode, replies, topology   7,500  2,900
crossings and reset synchronizers  various            all three             FIFOs, handshakes, ``mstg_sync``, ``mstg_reset_sync``             1,000  200
=================================  =================  ====================  ================================================================  =====  =====

The cell and flop counts are planning estimates (the stream row is per
stream). With four streams they add up to 47,500 cells and 11,230 flops. The
sideband's flops are mostly its topology table (16 GUID bytes and eight
32-byte port records, 2,176 flops) and its 64-byte message buffer (512 flops).
SRAMs, clock gates and synchronizers sit behind the wrappers
``mstg_tile_ram``, ``mstg_queue_ram``, ``mstg_sdp_ram``, ``mstg_clock_gate``,
``mstg_sync`` and ``mstg_reset_sync``.

Configuration path
~~~~~~~~~~~~~~~~~~

``u_host_if`` writes each host beat into the ingress FIFO ``u_ingress_fifo``
(16 words of 73 bits, ``{tlast, tkeep[7:0], tdata[63:0]}``) and returns read
responses from the response FIFO ``u_response_fifo`` (8 words of 64 bits).
``u_cfg`` pops the ingress FIFO on lclk, checks each packet, and carries it
out. Register writes and reads go over the register bus. Table writes go to
the shadow payload table in ``u_slot_mux``, tile loads to one stream's tile
SRAM, SDP loads to ``u_sdp``, and topology writes through the topology
handshake to ``u_sideband``. Every packet but a tile load is checked up to
its last beat before anything of it is carried out, so a malformed one is
dropped whole. The parser takes no header while a read is under way, from
the read's commit to the edge at which it samples ``reg_rdata``, so no count
or error flag that a packet moves can change before a read ahead of it has
sampled it. A tile load is much longer than the FIFO, so it is written as it
arrives, and an early or late ``tlast`` leaves the tile partly written.

``u_host_if`` keeps an ``in_packet`` flag that says whether the host is in the
middle of a packet. Only ``hclk_rst_n`` clears it, and after that reset the
host starts again at a header. When ``lclk_rst_n`` alone has cleared the
ingress FIFO while ``in_packet`` was set, ``u_host_if`` takes and discards host
beats up to and including the next ``tlast``, so the parser never reads the
middle of a packet as a header.

Stream generator
~~~~~~~~~~~~~~~~

A stream runs in each cycle in which it is on and its queue is below the high
water mark of 120 words. Gate control makes that decision (``run[s]``), and the
same signal opens the stream's clock gate. While the stream does not run, its
accumulator, video timing, tile read and queue writes hold still. On each
pixel enable of the M/N accumulator the timing advances one position, the tile
SRAM is read at ``{v[3:0], h[3:0]}``, and the formatter cuts the pixel to the
programmed bpc and packs it into 64-bit queue words through a two-stage funnel
shifter. Line and frame ends are written into the queue as marker words, and a
two-bit tag for each queue word is kept in flops beside the queue.

While the stream does not run, the tile SRAM output is held. An edge that
the gate lets through for a register write therefore cannot replace a pixel
that the formatter has not taken yet.

The accumulator is a loop of one adder and a select. In a running cycle
``acc`` takes ``acc + step_now`` when ``pixel_due`` is set and ``acc +
m_now`` otherwise, where ``m_now`` and ``step_now`` (M - N) are the terms of
that cycle. The next decision is summed from ``acc`` beside the update, with
``ahead_m`` (M plus the next step) and ``ahead_step`` (the step plus the next
step) registered one edge earlier, so the compare never follows the adder. The
value of a write of M or N (``written_value``) and the register it is for
(``written_m``, ``written_n``) are registered on the ungated clock at the edge
before the stream takes the write, from the bus, which holds the write from
its strobe on. At the edge that takes the write, ``rate_step`` and the two
look-ahead terms are summed from M and N as the write leaves them, and at the
next edge ``m_now`` and ``step_now`` follow. So the first cycle after the edge
that takes the write still runs on the old terms and the second on the new
ones. A stream that does not run keeps ``acc`` and judges it against
``rate_step`` at every edge that it sees, so its decision is right for
whichever cycle it runs next, and a stop judges 0 against it.

A register write to a stream opens its gate for the write's edge and the next
without letting the stream run, so the write never waits on the queue. The
second edge (``write_tail`` in gate control) moves the terms of a stopped
stream to a written M or N, and commits a queue word that the stream
finished in the cycle of a stop. A tile load opens the gate
of its stream (which must be off) for the load.

Slot multiplexer and PHY port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat is one slot, so an MTP is 64 beats, or 8 blocks of 8 beats. Slot 0
carries the MTP header and slots 1 to 63 follow the active payload table (3
bits an entry). An allocation-change trigger swaps the active and shadow
tables at the next MTP boundary. Table writes and triggers that arrive while
the swap is pending are refused and counted. Each stream's slots carry queue
words while its fractional credit lasts and its queue has a word, and stuffing
otherwise.

Queue reads are issued ahead, and each stream keeps up to three prefetched
words in registers beside the select, since a read takes three edges from its
issue to the head register. The SDP beat is also held in a register on the
ungated branch, one slot ahead. On a strobe the block's eight beats leave
through the one-hot six-way AND-OR select (four streams, SDP, header and
stuffing) into the PHY port registers of ``u_phy_port``. A free slot selects
nothing and carries 0. ``u_phy_port`` holds every PHY port register. The only
logic between a register and its pin is the scan gating, a NOR of the
register's QN and ``scan_en`` in place of the output inverter, which holds the
outputs at 0 while the chains shift (see *Shift-mode timing*).

SDP inserter
~~~~~~~~~~~~

Each SDP takes two consecutive entries of the SDP SRAM, entry 2k for its
header and entry 2k+1 for its 32 data bytes, so the 64-entry store holds 32
SDPs. When a stream's vertical marker leaves, ``u_sdp`` sends that stream's due
SDPs in the stream's following slots as header, parity and four data beats.
It reads the two entries of an SDP back to back, with no load written between
them, and keeps them until the SDP has left. An SDP that is loaded while it is
sent therefore leaves wholly old or wholly new.

Sideband responder
~~~~~~~~~~~~~~~~~~

``u_sideband`` fills a 64-byte message buffer from ``aux_rx_*``, checks the
header CRC4 and body CRC8, and answers LINK_ADDRESS and ENUM_PATH_RESOURCES
from the topology table on ``aux_tx_*``. A request of the wrong body length
is refused with a NAK of one message, which goes through the same path as the
NAK for an absent port: the top bit of the request's port is set when the
request is taken, and the first NAK byte is ``81`` or ``90`` by request.
From release 2.1 a request whose body CRC8 fails, in a message that is
otherwise well formed and has a ``body_length`` of at least 2, is taken the
same way. The top port bit is then set as well, and one more register, loaded
when the request is taken, turns the NAK's reason byte from 04 to 03. The
message still counts as a CRC8 error, because the counters judge a CRC8 error
before an accepted request. A topology packet reaches it as two or four 64-bit
writes, the first and last of which are marked. No reply starts between the
first and the last write of a packet, and a first write waits (``topo_hold``)
while a reply is being sent. A reply therefore never mixes two states of a
record or of the GUID.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Every signal is synchronous and active high unless its name ends in ``_n``.
Widths are given with ``S`` = ``STREAMS``.

*Register bus.* ``u_cfg`` drives the bus, and every unit returns read data
combinationally from ``reg_addr``, 0 when the address is not its own.
``mstg`` ORs them into ``reg_rdata``.

===============  =====  ===============  ===========================================================
Signal           Width  Source           Meaning
===============  =====  ===============  ===========================================================
``reg_wr``       1      ``u_cfg``        write strobe, one cycle, at edge k
``reg_addr``     12     ``u_cfg``        address, held from edge k up to and including edge k+3
``reg_wdata``    32     ``u_cfg``        write data, held with the address
``reg_rdata``    32     OR of all units  read data, sampled by ``u_cfg`` two edges after the address
``wr_take``      S      ``u_gate_ctl``   set at edge k+1 when ``reg_wr`` addresses stream group s
``wr_take_sdp``  1      ``u_gate_ctl``   the same for the SDP group
===============  =====  ===============  ===========================================================

Ungated units take a write at edge k+1. Streams and the SDP inserter take it
at edge k+2, when ``wr_take`` is high, because their gate can only pass an
edge after gate control has seen the write. For example, a write to ``M`` of
stream 2 at edge k sets ``wr_take[2]`` at k+1. The gate of stream 2 then
passes edges k+2 and k+3 even if the stream is stopped at high water, and stream 2
takes the value at k+2. The next write can come at edge k+4.

A stream's start is cycle-exact, and the testbench checks it through
``QSTATUS``. When the write that turns stream s on is at edge k, the stream
takes it at k+2 and its accumulator makes its first step at k+3. The word of
the position made in running cycle j (j = 0 at k+3) is counted in
``q_wptr[s]`` at edge k+9+j, six edges after its step. A read queued right
behind the write takes the bus at k+4 and reads the registers as they are
after k+5, and each further read comes four edges later. With no slot and no
strobe, the multiplexer reads ahead one word an edge until three words are in
hand or in flight, and it issues the read of a counted word at the next edge.
The level counts a word as read when its read is issued. For example,
stream 0 of the workload run (8 bpc, M/N 7/8) reads 0, 0, 0, 0, 1, 2, 3, 5,
6, 6, 8 and 9 in twelve such reads.

*Configuration outputs of u_cfg.* These are registers of ``u_cfg``.

=============================  =====  ===============================================================================
Signal                         Width  Meaning
=============================  =====  ===============================================================================
``busy``                       1      from the first beat of a packet to the end of its last commit
``tile_load_active``           S      high for stream s from at least 2 cycles before its first tile write to 4 after its last
``tile_we``                    1      one pulse a tile word
``tile_addr``, ``tile_wdata``  8, 64  tile word address and pixel
``table_we``                   1      table write pulse
``table_data``                 192    the shadow table, slot i at bits 3i+2:3i
``sdp_load_we``                1      SDP load pulse, with the fields below held until ``sdp_load_done``
``sdp_load_index``             5      SDP number
``sdp_load_desc``              9      ``{enable, 3'b0, repeat, 1'b0, stream[2:0]}``
``sdp_load_header``            32     HB0 to HB3
``sdp_load_data``              256    DB0 to DB31
``sdp_load_pending``           1      a load waits for ``sdp_load_done`` from ``u_sdp``
``topo_valid``, ``topo_word``  1, 72  a topology write to the handshake, taken with ``topo_ready``
``rsp_valid``, ``rsp_data``    1, 64  a response beat into the response FIFO, held off by ``rsp_full``
``in_pop``                     1      pops the ingress FIFO word ``in_data[72:0]`` while ``in_valid``
=============================  =====  ===============================================================================

``u_cfg`` reads ``stream_on[S-1:0]`` from gate control to refuse tile loads
into a stream that is on. It holds ``ID``, ``REVISION``, bits 0, 1 and 3 of
``ERRORS``, and the counts ``MALFORMED_COUNT``, ``LENGTH_ERR_COUNT`` and
``LOAD_REFUSED_COUNT``.

Each bit of the metal revision (``REVISION[7:0]``) comes from its own
``mstg_revision_bit`` (``u_cfg.g_revision[b].u_bit``), which holds a
``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` side by side. The bit's
net is on one of them, chosen by the parameter ``METAL_REVISION`` of ``mstg``
(8'h00 in release 3.0), and the other cell is left
unloaded. A metal-only fix moves a bit's net from one cell of its pair to the
other, so software can tell a fixed layout from its base. Synthesis keeps
both cells of every pair, and the bits reach the read multiplexer as signals,
not as constants.

*Gate control and streams.*

=========================  =====  ==============  ==================================================================
Signal                     Width  Source          Meaning
=========================  =====  ==============  ==================================================================
``stream_on``              S      ``u_gate_ctl``  its own copy of each ``CTRL.on``, taken from the bus at k+1
``run_next``               S      ``u_gate_ctl``  the run decision for the registers as they will be after the edge
``run_gate``               S      ``u_gate_ctl``  ``stream_on[s] & (level[s] < 120)`` in every cycle, a register
``run_copy``               18     stream s        copies of ``run_gate[s]`` that enable the stream's registers
``level[s]``               8      ``u_gate_ctl``  ``q_wptr[s] - q_rptr[s]``, read as ``QSTATUS``
``clk_stream``             S      ``u_gate_ctl``  the stream gates' outputs
``clk_sdp``, ``clk_load``  1, 1   ``u_gate_ctl``  the SDP and tile-load gates' outputs
``q_wptr[s]``              8      stream s        queue write pointer, a register
``q_rdata[s]``             64     stream s        queue read data, one cycle after ``q_ren``
``q_tag[s]``               2      stream s        tag of the word at ``q_raddr``, from the tag flops
``q_raddr[s]``, ``q_ren``  7, 1   ``u_slot_mux``  queue read address and enable
``q_rptr[s]``              8      ``u_slot_mux``  queue read pointer, a register
``tile_sel``               1      ``u_cfg``       ``tile_load_active[s]``, so a stream takes only its own tile words
=========================  =====  ==============  ==================================================================

*Link side.* ``u_phy_port`` registers ``phy_blk_start`` into ``blk_start`` for
``u_slot_mux``, and registers ``beat_data[63:0]``, ``beat_valid``,
``beat_first`` and ``lanes[3:0]`` from ``u_slot_mux`` onto the PHY outputs.
``sdp_gate_req`` is a register on the ungated branch that opens the SDP gate
while SDPs are due, and the SDP beat interface between ``u_slot_mux`` and
``u_sdp`` is their own.

*Crossing words.*

==================  ====  ====================================================================
Word                Bits  Content
==================  ====  ====================================================================
ingress FIFO        73    ``{tlast, tkeep[7:0], tdata[63:0]}``
response FIFO       64    the response beat
topology handshake  72    ``{first, last, record[3:0], beat[1:0], data[63:0]}``
counter handshake   40    ``{rx_answered, replies, dropped, crc8_err, crc4_err}``, 8 bits each
==================  ====  ====================================================================

The sideband sees topology writes as ``topo_dvalid`` and ``topo_ddata[71:0]``
and sends its counters as ``cnt_valid``, ``cnt_data[39:0]`` with
``cnt_ready``, starting a new transfer whenever the previous one has ended.
The lclk side keeps the last counter word received and returns it as
``SB_COUNT0`` and ``SB_COUNT1``.

Memories
--------

============================================  ======================  =====  ====  ============  =====  ========================================
Instance                                      Macro                   Words  Bits  Size (µm)     Count  Clocks
============================================  ======================  =====  ====  ============  =====  ========================================
``g_stream[s].u_stream.u_tile_ram.u_macro``   ``fakeram_256x64``      256    64    16.72 x 42.0  S      its stream's gated clock
``g_stream[s].u_stream.u_queue_ram.u_macro``  ``fakeregfile_128x64``  128    64    8.36 x 33.6   S      write on its stream's gate, read ungated
``u_sdp.u_sdp_ram.u_macro``                   ``fakeram7_64x256``     64     256   33.25 x 46.8  1      the SDP gate
============================================  ======================  =====  ====  ============  =====  ========================================

With four streams there are nine macros. Each clock pin has a gate of its
own below the one that the table names (see *SRAM clock gates*). The kit provides a typical view only,
with a clock to output of 218 ps and setup and hold of 50 ps at every input,
so the SRAMs get a 10% derate (240 ps and 55 ps). Their pins all lie on one
edge, on M4, the west edge in R0.

Every SRAM input is driven by a flop in the SRAM's own clock region, so tile
and SDP load data is registered again under the destination gate, and queue
read addresses come from ``u_slot_mux`` on the ungated branch. The
queue's write mask is tied high in ``mstg_queue_ram``. The tile and SDP SRAMs
read synchronously: ``rd_out`` takes the addressed word at an edge with
``ce_in`` high and ``we_in`` low and holds otherwise, and a write leaves
``rd_out`` unchanged. The queue SRAM writes on ``wclk`` when ``wen_in`` is high
and reads on ``rclk`` when ``ren_in`` is high. The kit ships no usable simulation model, so the
project has its own models in ``rtl/models``, with the Liberty's pin names,
used by the testbench and sign-off's simulations but never synthesized. An
edge with the enable low does nothing in a model. Each SRAM wrapper asserts
that the macro's clock rises only with its enable high while its
``scan_en`` is 0, so a gate held open or with its test enable stuck at 1
fails a simulation of the RTL in functional mode, and the shift, which holds
every gate open, simulates with no option. On the netlists the gate bench
(``make gate-check``) checks every SRAM clock edge against its enable.

Clocks, resets and modes
------------------------

==========  =========  =====  =======  =====  =================
Clock       Port       Edge   Period   Mode   Source
==========  =========  =====  =======  =====  =================
lclk        lclk       south  825 ps   func   PHY transmit PLL
hclk        hclk       north  1250 ps  func   instrument fabric
auxclk      auxclk     west   10 ns    func   board reference
scan clock  all three  each   10 ns    shift  tester
==========  =========  =====  =======  =====  =================

The three functional clocks are mutually asynchronous. Timing uses a setup
uncertainty of 3% of each period (24.75 ps for lclk), a hold uncertainty of
8 ps, and 5% derates early and late on cells and nets, 10% on the SRAMs. The
mode ``func`` has ``scan_en`` at 0, and the mode ``shift`` has ``scan_en`` at 1
with the scan clock on every clock port. Each mode has its own constraint
file.

Resets
~~~~~~

Each domain has an active-low reset input that may be asserted at any time.
A reset of one domain clears that domain and both halves of every crossing
that it touches, so each reset is synchronized into each clock that holds part
of its crossings. Each ``mstg_reset_sync`` has two flops with an asynchronous
clear on the pin (``DFFASRHQNx1_ASAP7_75t_L`` after mapping) followed by two
ordinary flops, and its output is the last flop inverted. Assertion and
release both reach the logic at a clock edge. These are the only flops with
an asynchronous reset, because the ASAP7 scan flops have none. Every other
flop takes its reset synchronously.

===============  ================  ======  ===========  =======================================================================
Instance         Pin               Clock   Output       Clears
===============  ================  ======  ===========  =======================================================================
``u_lrst_lclk``  ``lclk_rst_n``    lclk    ``rst_l``    every lclk register
``u_lrst_hclk``  ``lclk_rst_n``    hclk    ``rst_l_h``  the hclk halves of both FIFOs
``u_lrst_aux``   ``lclk_rst_n``    auxclk  ``rst_l_a``  the aux halves of both handshakes, the responder's topology-packet flag
``u_hrst_hclk``  ``hclk_rst_n``    hclk    ``rst_h``    ``u_host_if`` and the hclk halves of both FIFOs
``u_hrst_lclk``  ``hclk_rst_n``    lclk    ``rst_h_l``  the lclk halves of both FIFOs and the parser of ``u_cfg``
``u_arst_aux``   ``auxclk_rst_n``  auxclk  ``rst_a``    ``u_sideband`` and the aux halves of both handshakes
``u_arst_lclk``  ``auxclk_rst_n``  lclk    ``rst_a_l``  the lclk halves of both handshakes and the counter copy
===============  ================  ======  ===========  =======================================================================

While ``rst_l`` is high every regional gate is held open, so the gated
regions see the edges that their synchronous reset needs. While ``rst_h_l`` is
high the tile-load gate is held open for ``u_cfg``. A port accepts no transfer
until both halves of the crossing behind it are out of reset:
``host_tready`` stays low, and the handshakes stay idle.

The PHY outputs reach their reset values at fixed lclk edges. Take E1 as
the first rising edge of lclk at which ``u_lrst_lclk`` sees its cleared
flops, which in simulation is the first edge after ``lclk_rst_n`` falls.
``rst_l`` rises after E2, so ``phy_tx_valid``, ``phy_tx_first`` and
``phy_lane_en`` are 0 from E3, and ``phy_tx_data`` is 0 from E4, because the
beat register has no reset and takes the multiplexer's cleared beat one edge
later. On release they keep these values up to the second edge after
``rst_l`` falls, because their inputs are ``u_slot_mux`` registers, which
leave reset at the first. In silicon the clear reaches the synchronizer
after the reset net's delay (bounded by one lclk period), and the
synchronizer's clock arrives 150 to 250 ps after the edge at the pin, so a
fall near an lclk edge can move E1 by one cycle either way.

``rst_h_l`` clears the parser and a packet that is still arriving, but not a
packet that ``u_cfg`` has already checked and is carrying out. An SDP load
handed to ``u_sdp`` writes both of its entries, and the writes of a topology
packet run to the one marked last, so the responder never waits for a last
write that cannot come. ``lclk_rst_n`` can cut a topology packet, and that is
why ``rst_l_a`` also clears the responder's topology-packet flag.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are those of *Bingley-MSTG interface*, section *Resets*:
40 ns for ``lclk_rst_n``, 8 ns for ``hclk_rst_n`` and 40 ns for
``auxclk_rst_n``. Here we show that they are enough.

When the pin falls, the two asynchronous flops clear at once. The clear
reaches the output at the second edge after that, or the third if the first
ordinary flop samples it too close to an edge, and the logic is cleared at the
next edge. A domain's logic is therefore cleared by the fourth edge of its
clock after the pin falls. On release, the output falls 4 or 5 edges after
the pin rises, so the logic stays in reset for at least three more full
cycles.

We ask that, before the pin rises, every domain that the reset clears has
cleared its logic, and every gated pipeline in it has had its edges. Both
halves of each crossing are then in reset together from the rise of the pin
until at least three cycles of the faster clock later, so neither half can
act on the other's state from before the reset. The gated pipelines are the
SRAM inputs. Under ``rst_l`` every gate is open, and one more edge after the
clearing edge hands the cleared wrapper flops to the macros. Under
``rst_h_l`` the tile write that ``u_cfg`` issued last is still in its
stream's register when ``u_cfg`` clears, and it reaches the tile SRAM at the
next edge. Gate control's copy of ``tile_load_active`` is a register, so it
falls one edge after ``u_cfg`` and the stream's gate passes that edge. A pulse
of length L contains at least floor(L / T) rising edges of a clock of period
T.

========================  ======  =================  ===========  ====================  =====
Reset, minimum length     Clock   Edges needed       Time needed  Edges in the minimum  Spare
========================  ======  =================  ===========  ====================  =====
``lclk_rst_n``, 40 ns     auxclk  4                  40 ns        4                     0
``lclk_rst_n``, 40 ns     hclk    4                  5 ns         32                    28
``lclk_rst_n``, 40 ns     lclk    4 + 1 (SRAMs)      4.1 ns       48                    43
``hclk_rst_n``, 8 ns      hclk    4                  5 ns         6                     2
``hclk_rst_n``, 8 ns      lclk    4 + 1 (tile SRAM)  4.1 ns       9                     4
``auxclk_rst_n``, 40 ns   auxclk  4                  40 ns        4                     0
``auxclk_rst_n``, 40 ns   lclk    4                  3.3 ns       48                    44
========================  ======  =================  ===========  ====================  =====

The auxclk rows have no spare edge under this rule, but the rule is stricter
than the crossings need. What they need is that the slower half is cleared
before the faster half leaves reset. With ``lclk_rst_n`` at 40 ns, the aux
halves of the handshakes are cleared within 4 x 10 = 40 ns of the fall, and
the lclk halves leave reset no earlier than 40 + 3 x 0.825 = 42.5 ns after it.
That leaves 2.5 ns. ``auxclk_rst_n`` has the same 2.5 ns. Each clock that a
reset clears must run throughout its minimum length.

Clock structure
---------------

``lclk`` enters at the centre of the south edge. From the root, a short branch
of its own clocks the PHY port register row early, and a placed trunk of large
buffers on the upper layers carries the clock north to six regional gates and
two ungated branches. CTS builds a tree below each gate and each branch.
The trunk nets and the PHY row's spines take a non-default rule of double
spacing on M4 to M7 at the default width, since the kit forbids wires on those
layers whose width is an even multiple of the minimum (M4.W.3 to M7.W.3).

====================================  ===============================================================================
Branch                                Sinks
====================================  ===============================================================================
PHY row branch (early, off the root)  ``u_phy_port``
multiplexer branch (ungated)          ``u_slot_mux``, ``u_gate_ctl``, the queue SRAM read gates
crossing branch (ungated)             the ingress FIFO's read half, both handshakes' lclk halves, the reset synchronizers
gate of stream s                      stream s's flops, the gates of its tile SRAM and its queue write clock
SDP gate                              ``u_sdp`` and the SDP SRAM's gate
tile-load gate                        ``u_cfg`` and the response FIFO's write half
====================================  ===============================================================================

The response FIFO's write half sits behind the tile-load gate with ``u_cfg``,
which writes it only while busy, so its 512 storage flops count as gated. A
full flag read behind a closed gate is only stale on the safe side, since the
read pointer can only have moved on.

Each gate is an ``mstg_clock_gate`` in ``u_gate_ctl`` (``g_gate[s].u_gate``,
``u_gate_sdp`` and ``u_gate_load``), holding one ``ICGx2_ASAP7_75t_L`` named
``u_icg`` or a larger ICG. Its SE pin is driven by ``scan_en``, so shift mode
holds every gate open. Gate control makes each enable from registers on the
ungated branch. The copies of
``busy``, ``sdp_load_pending`` and ``tile_load_active`` are its own ungated
registers, because a flag that sits behind a gate would reach its own gate's
enable too late.

=========  ==============================================================
Gate       Enable
=========  ==============================================================
stream s   ``run_gate[s] | wr_take[s] | write_tail[s] | load_open[s] | rst_l``
SDP        ``sdp_gate_req | wr_take_sdp | sdp_load_pending_copy | rst_l``
tile load  ``in_valid | in_valid_copy | cfg_busy_copy | rst_l | rst_h_l``
=========  ==============================================================

``write_tail[s]`` is ``wr_take[s]`` one edge later, and ``load_open[s]`` is
gate control's registered copy of ``tile_load_active[s]``. ``in_valid_copy`` holds the ingress FIFO's valid
for one more edge, because the parser can pop the last word at the edge at
which it raises ``busy``, and ``cfg_busy_copy`` follows one edge later. The level is the difference of two registers, so it
counts only writes that a clock edge let through, and the stream gate closes
one cycle after the level reaches high water. The ICG latches its enable while
lclk is low, so an enable computed in the cycle after edge c decides whether
edge c+1 passes.

Registered run decision
~~~~~~~~~~~~~~~~~~~~~~~

A stream's run decision is a register. Gate control loads
``u_gate_ctl.run_gate[s]`` on the ungated lclk with ``run_next[s]``, the
decision for the queue pointers and ``stream_on`` as they will be after the
edge. In every cycle ``run_gate[s]`` therefore equals
``stream_on[s] & (level[s] < 120)`` of the present registers, as the
combinational ``run`` of release 2.1 did, and the gate still closes one cycle
after the level reaches high water. The subtraction and the compare now end at
a flop instead of at the stream's load enables.

The level after an edge is the present level, one more or one less, modulo
256. We compare all three with 120 from the present pointers, and two late
signals pick one of them. The write step is the stream's ``queue_we`` at an
edge that its gate passes, and the read step is the multiplexer's
``issue[s]`` (the port ``q_issue``). The ICG latches ``ENA | SE`` while lclk is
low, so the gate passes an edge exactly when its enable or ``scan_en`` was
high in the cycle before. A ``queue_we`` that waits behind a closed gate is not
counted, because ``q_wptr`` moves only at edges that the gate lets through. For
example, at a level of 119 with a write step and no read step the decision
falls, and with both steps it stays high. Reset needs no term of its own,
because ``stream_on`` is cleared at a reset edge and ``run_next`` is then low.

Each stream holds 18 more copies, ``g_stream[s].u_stream.run_copy[17:0]``,
which load the same ``run_next[s]``. Every copy is clocked from the ungated
lclk and cleared by ``rst_l``. A copy behind the stream's own gate would miss
the edge at which the gate reopens, and the stream would then lose a cycle at
every reopening. ``run_gate`` drives the gate enable and the run bit of
``QSTATUS``. Each ``run_copy`` bit drives at most 32 flops of one pipeline
stage, as the table shows. Synthesis keeps all 76 copies as separate flops
under their RTL names (``u_gate_ctl.run_gate[0]_reg``,
``g_stream[0].u_stream.run_copy[0]_reg``).

====  ===============================================================================================  =====
Copy  Registers that the copy enables                                                                  Flops
====  ===============================================================================================  =====
0     ``acc``, ``pixel_due``, ``position_valid``                                                        26
1     ``h``, ``v``, ``position_column``, ``position_pixel``, ``position_flush``, ``position_hmark``,    32
      ``position_vmark``
2     ``position_v``, ``position_bpc_step``, ``line_step``, ``issue_valid``, ``issue_kind``,            24
      ``tile_ce``
3     ``issue_info``, ``hold_info``                                                                     32
4     ``hold_valid``, ``hold_kind``, ``hold_rgb[23:0]``                                                 27
5     ``hold_rgb[47:24]``                                                                               24
6     ``pixel_valid``, ``pixel_kind``, ``pixel_info``, ``fill``                                         25
7     ``pixel_rgb[23:0]``                                                                               24
8     ``pixel_rgb[47:24]``                                                                              24
9     ``aligned_valid``, ``aligned_kind``, ``aligned_info``, ``aligned_fine``, ``aligned_carry``,       32
      ``aligned_partial``, ``aligned_bits[7:0]``
10    ``aligned_bits[39:8]``                                                                            32
11    ``aligned_bits[71:40]``                                                                           32
12    ``aligned_bits[103:72]``                                                                          32
13    ``word_open[31:0]``                                                                               32
14    ``word_open[63:32]``                                                                              32
15    ``queue_we``, ``queue_wtag``, ``queue_wdata[20:0]``                                               24
16    ``queue_wdata[41:21]``                                                                            21
17    ``queue_wdata[63:42]``                                                                            22
====  ===============================================================================================  =====

The copies are ungated flops whose loads lie in the stream's gated region, so
the clock tree hangs each stream's copies and its ``run_gate`` on a branch of
their own from the gates' clock net, padded to the mean arrival of that region.
The copy-to-load paths then need no long hold delay. The proof of the form is
described under *Proof of the run decision*.

Proof of the run decision
~~~~~~~~~~~~~~~~~~~~~~~~~

``make prove`` runs SBY on the whole ``mstg`` with ``scan_en`` at 0. lclk,
hclk and auxclk are free inputs (``multiclock on``), so any waveform and any
relation between them is covered, every gate is the ICG's latch model, every
flop, latch and memory starts in an arbitrary state, and the three SRAM
macros are cut, so their outputs are free at every step. ``lclk_rst_n`` is
held low for the first four lclk edges and is free after them. From the first
edge at which the link reset is asserted inside the block, every
``run_gate[s]`` and ``run_copy[k]`` must equal ``stream_on[s] &&
(q_wptr[s] - q_rptr[s]) < 120`` at every step, with the pointers read from
the stream and the multiplexer themselves. k-induction proves it with Z3 and
with Yices (depth 2), and three more assertions show that the reset edge comes
within the first three lclk edges, so the check cannot start vacuously late.

The cover runs a concrete trace from reset through the host port, with the
clocks equal, and must reach a reopening of stream 0's gate after its queue
reached high water with every assertion holding on the way. It is found by
bounded model checking of a negated assertion, because the cover mode of
smtbmc took several seconds a step over some 390 steps. ``make prove-case``
moves ``run_copy`` onto the stream's gated clock and must fail both: the
induction fails on the 18 copies of stream 0, and the trace shows the edge at
which ``q_rptr`` moves, ``run_gate[0]`` loads 1 and the copies stay at 0. The
same bad design passes under one implied global clock with the gates as
wires, which is why the proof models the clocks as they are.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAMs' Liberty charges 1.345 pJ at each rising and each falling edge of a
clock pin, whatever ``ce_in``, ``wen_in`` or ``ren_in`` is, so a clock pin
that toggles in every lclk cycle costs about 3.3 mW. Each of the 13 SRAM
clock pins therefore has a gate of its own, an ``mstg_clock_gate`` inside the
SRAM's wrapper, below the regional gate or branch of its SRAM. The wrappers
take ``scan_en``, which drives SE as on the regional gates, so shift mode
opens these gates too.

=============================================================  =========  ===============
Gate                                                           Enable     Clocked from
=============================================================  =========  ===============
``g_stream[s].u_stream.u_tile_ram.u_gate.u_icg``               tile_ce    gate of stream s
``g_stream[s].u_stream.u_queue_ram.u_gate_write.u_icg``        queue_we   gate of stream s
``g_stream[s].u_stream.u_queue_ram.u_gate_read.u_icg``         q_ren[s]   multiplexer
``u_sdp.u_sdp_ram.u_gate.u_icg``                               ram_ce     SDP gate
=============================================================  =========  ===============

Each enable is the flop that drives the SRAM's own access pin (``ce_in``,
``wen_in`` or ``ren_in``). That flop is launched at edge c, the SRAM samples
it at the next edge that its region lets through, and the gate has latched
the same flop while the clock was low before that edge. An edge therefore
reaches the SRAM exactly when the SRAM would act on it, and an edge that is
held back is one at which the SRAM would only have held its output. The tile
and SDP SRAMs keep ``rd_out`` with ``ce_in`` low and the queue keeps
``rdata_out`` with ``ren_in`` low, so the outputs, the hold register behind
the tile SRAM and the queue's write port behave cycle for cycle as before.
Under ``rst_l`` the regional gates are held open and the access flops are
cleared at the first edge, so an access that was in flight still passes that
edge, since its enable is already latched, and the SRAM then sees no edge.
The edge counts of *Minimum reset lengths* are unchanged.

The power figures of release 1.0 (run ``signoff_06_release``) give the
saving that we expect, from the read and write rates of the workload run.

=====================  =================  ============  ==========
SRAM clock pins        Release 1.0 (mW)   Gated (mW)    Saved (mW)
=====================  =================  ============  ==========
queue ``rclk``         13.0               1.7           11.3
queue ``wclk``         7.4                1.7           5.7
tile ``clk``           7.4                4.4 or less   3.0 or more
SDP ``clk``            1.05               0.07          1.0
=====================  =================  ============  ==========

That is some 21 mW of the SRAMs' Liberty power. The stated 15 mW of the
macros does not change, and a memory whose clock power falls when it is
deselected would save less.

The ICG cannot drive an SRAM clock pin, whose 25 fF give 136 ps of transition
at SS. The tree stage therefore places each SRAM gate beside the root driver
of its region (the regional gate, or the multiplexer branch's buffer), on the
root net itself, with a leaf buffer (``BUFx12f_ASAP7_75t_SL``) beside it that
drives the wire towards the SRAM, and a pin buffer of the same cell 3 µm from
the SRAM's clock pin that drives the pin. The stage stops if a gate stands
more than 12 µm from its root driver. A gate beside the SRAM, fed by a branch
buffer from the root, put the pin 24 ps later and the branch buffer's long
wire at 67 ps of slew (run ``cts_03_sram_gates``). The enable then runs from
the access flop beside the SRAM to the gate, which only adds to its hold.

In release 1.1 the leaf buffer drove the wire towards the pin, and the tree
stage's slew mending put 22 repeaters on those wires and sized eight leaf
buffers up, so each SRAM pin hung 3 to 5 µm from a repeater and each repeater
stage cost 16 to 27 ps. The pin buffer keeps the leaf net light, and the
mending then leaves it alone.

Each gated SRAM pin is brought to a lead on its region's earliest register
by pads in front of its SRAM gate (``flow/sram_lead.tcl``). A pad is a
``BUFx2`` in one of three flavours (about 12, 15 and 21 ps at SS), chosen at
each step so that the lead comes nearest the aim without falling under the
band, and the ECO round then trims the last few ps by the flavour of the pin
buffer. A pad only delays the pin, so a step that would take a lead already
in the band under it is not made. The lead is the early arrival at SS of the
region's earliest register less the pin's own, as the trunk report reads
it, and it also stops where the skew under the gate, with the pin counted,
would pass 75 ps. The tree stage works on placement estimates and pads only
down to a lead of 55 ps (band 35 to 55 ps), because the routed wires move a
lead by some ps either way and the ECO round can only pad. The ECO round
pads the tile and queue write pins into 10 to 30 ps (aim 20 ps) and the SDP
pin to at most 30 ps, on the routed parasitics.

Until release 1.2 (run ``signoff_08_spares``) the pads were whole
``BUFx2_ASAP7_75t_L`` cells of about 17 ps, and padding stopped at the first
step at or past a target that the skew rule set, so several branches ended a
step past it: two of the nine gated SRAMs led their region by 27 ps or more
(9.6 to 31.5 ps, the SDP SRAM -13.6 ps), and 1,366 buffers stood in front of
SRAM inputs. The first build of release 2.0 reached the table below at the
ECO round, before the round's own routing (lead in ps at SS, early
arrivals).

===============================  ==========  ===========  =====================================
SRAM clock pin                   Tree stage  ECO round    ECO pads and pin buffer
===============================  ==========  ===========  =====================================
stream 0 tile, queue write       15.9, 16.4  18.0, 17.3   none
stream 1 tile, queue write       14.9, 17.1  13.6, 16.9   none
stream 2 tile, queue write       20.9, 27.0  19.4, 18.1   pin buffer LVT on the queue
stream 3 tile, queue write       52.6, 54.3  23.7, 18.3   one RVT pad and an LVT pin buffer on
                                                          the tile, RVT and SLVT pads on the
                                                          queue
SDP                              35.8        18.5         one LVT pad
===============================  ==========  ===========  =====================================

The tree stage's figures are placement estimates. In this layout the SDP
region's registers spread less than in release 1.2 (238.8 ps early to
299.7 ps late at the ECO round), so the skew limit left the SDP pin up to
30 ps of lead. The record build of release 2.0 gave the same figures, and
those of the released layout are in *Planned arrivals*.

The enables are late core flops into early gates, which is the case that
*Path budgets* checks for the regional gates. Here the flop and the gate sit
in one region. The gate's clock arrives about 80 ps before the SRAM pin (the
gate, the leaf and pin buffers and the wire), early in the region, while the flop
launches anywhere in the region's window, so setup has nearly a cycle and
hold has the region's delay below the gate. The rows are in *Path budgets*.

Planned arrivals
~~~~~~~~~~~~~~~~

The arrivals below are planned at SS from the lclk pin. The targets hold with
the derates applied, so we plan nominal windows inside them and check the
derated ends (late x 1.05, early x 0.95).

=================================================  ============  ==========  =========  ===========
Sinks                                              Nominal (ps)  Early (ps)  Late (ps)  Target (ps)
=================================================  ============  ==========  =========  ===========
PHY port registers                                 65 to 130     61.8        136.5      60 to 140
regional gate clock pins                           100 to 170    95.0        178.5
ungated branches                                   150 to 250    142.5       262.5      at most 350
SRAM gate clock pins in gated regions              130 to 190    123.5       199.5
queue read gate clock pins                         70 to 100     66.5        105.0
queue read clock pins                              140 to 215    133.0       225.8      at most 350
gated regions                                      230 to 330    218.5       346.5      at most 350
SRAM clock pins in gated regions (early end)       200 to 260    190.0       273.0      at most 350
=================================================  ============  ==========  =========  ===========

The skew under a gate is taken as the timer takes it, with the common clock
path credited. For two sinks with delays a and b below their last common
buffer, a nominal spread of b - a becomes (b - a) + 0.05 x (a + b) with the
derates. We plan at most 70 ps of nominal spread under each gate, so the
derated skew stays within 80 ps when a + b is at most 200 ps, that is when
the earliest sink is at most 65 ps and the latest at most 135 ps below their
last common buffer. Each gate therefore drives a buffered spine to its region,
and the tree fans out from the end of the spine. For example, sinks 40 to
110 ps below the end of a stream's spine give 70 + 0.05 x 150 = 77.5 ps.

Each SRAM gate hangs on a padded branch of its own from the root of its
region (the regional gate's output, or the multiplexer branch's buffer). A
sink below an SRAM gate belongs to the region of the regional gate above it,
so the SRAM clock pin counts in the skew under its regional gate. The SRAM's
50 ps of hold is taken first from the clock, so each gated SRAM pin leads
its region's earliest register. The tile and queue write pins lead by 10 to
30 ps at SS (early arrivals, as the trunk report reads them), and the SDP
pin leads by as much as the skew limit leaves, up to 30 ps. The tree and ECO
stages pad to these leads as *SRAM clock gates* describes. The skew limit
binds for the SDP SRAM, whose region spread over 94 ps in release 1.2
(227.5 to 321.0 ps derated), so that within 80 ps its pin could not lead at
all, and the stage stops 5 ps inside the limit.

The first plan put the pins as early as a rule of 65 ps below the region's
latest register allowed, to gain 27 to 43 ps of SRAM input hold at SS and 19
to 30 ps at FF. With regions spread over 75 to 90 ps that rule left the pins
about level with the earliest register, and releases 1.1 and 1.2 reached the
leads below with whole pads. Release 2.0 plans the band above and expects
fewer buffers in front of SRAM inputs than release 1.2's 1,366. The SRAM
inputs' setup loses the lead from at least 270 ps, and the SRAMs' read paths
into their regions gain it.

=======================  ===========  ========================  ===============================
Run                      Gated SRAMs  Lead (ps, SS)             Buffers in front of SRAM inputs
=======================  ===========  ========================  ===============================
``signoff_07_recovery``  9            tile 11 to 23             1,075
``signoff_08_spares``    9            9.6 to 31.5, two of them  1,366
                                      27 or more, SDP -13.6
``signoff_11_base``      9            11.6 to 19.3, SDP 14.4    987  
=======================  ===========  ========================  ===============================

Release 2.0 (run ``signoff_11_base``) reached the plan: every tile and queue
write pin leads its region by 11.6 to 19.3 ps at SS, the SDP pin by 14.4 ps,
and the queue read pins stand at 146.0 to 186.6 ps nominal. The skew under
each gate, SRAM pins counted, is 40.7 to 68.7 ps. The stream 3 queue write
pin is the nearest to the band's edge, since its routed wires took 6.7 ps of
the lead that the ECO round had set.

The queue read pins are on the ungated multiplexer branch, whose skew has no
target. Their gates sit beside the branch's buffer, and the pins come at 140
to 215 ps, the latest for the stream 0 queue, which stands some 100 µm west
of the buffer.

The trunk report reads these figures from the routed database at SS with the
derates: insertion and skew for each region, and the PHY row's window, all
from the clock pin. It also gives the worst setup and hold slack into each
gate's enable, so that every enable is seen to close.

Paths between branches of different arrival are planned (see *Path budgets*
below). Paths from a gated region into the ungated branch are register to
register. Paths from an early branch to a later one, such as ``blk_start``
into the multiplexer, are few, and they take hold buffers where they need
them.

Crossings
---------

=============  =====================  ======  ======  ==========================  ================================
Crossing       Instance               From    To      Content                     Scheme
=============  =====================  ======  ======  ==========================  ================================
ingress FIFO   ``u_ingress_fifo``     hclk    lclk    host beats, 16 x 73         asynchronous FIFO, Gray pointers
response FIFO  ``u_response_fifo``    lclk    hclk    read responses, 8 x 64      asynchronous FIFO, Gray pointers
topology       ``u_topo_handshake``   lclk    auxclk  topology writes, 72 bits    four-phase handshake, held data
counters       ``u_count_handshake``  auxclk  lclk    sideband counters, 40 bits  four-phase handshake, held data
resets         ``u_*rst_*``           pin     each    the three resets            ``mstg_reset_sync``
=============  =====================  ======  ======  ==========================  ================================

The pointers, requests and acknowledges cross through ``mstg_sync``, two
flops with a synchronous reset to 0. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and is
listed in the sign-off configuration with its scheme.

A Gray pointer can step on two consecutive edges of its own clock. If one bit
of a step arrived after a bit of the next step, the synchronizer could sample
a code that is neither pointer, and the FIFO would misjudge full or empty.
The FIFO crossings are therefore bounded by the shorter period of their two
clocks, 825 ps in both directions, so every bit of a step lands before the
next step is launched. The handshakes keep a bound of one destination period
(825 ps into lclk, 10 ns into auxclk). Their request and acknowledge are
levels that change only after the other side has answered, and the held
word stays unchanged through all four phases, so no two transitions of a
handshake can overtake each other. The reset pins are bounded by one period
of each destination clock, so that the clear reaches every synchronizer
within one cycle of its clock, as the edge counts under *Minimum reset
lengths* and the PHY outputs' reset edges assume. The pointers, requests
and acknowledges are synchronizers, the FIFO words and held data are qualified
by them, and the reset synchronizers are resets.

FIFOs
~~~~~

``mstg_async_fifo`` keeps its words in flops written on the write clock, with
binary and Gray pointers on each side. Each side sees the other's Gray pointer
through an ``mstg_sync``. The read side offers the word at the head while
``rvalid`` is high (first-word fall-through). The synchronized pointers lag
by two or three cycles of the reading clock, so full and empty are
conservative and a word is read only after it has been written. The round
trip of the ingress pointers is about five hclk cycles, which 16 words cover
with room, so the host can send a beat in every hclk cycle while the parser
keeps up.

Each half is cleared by the OR of both domains' resets (``rst_h | rst_l_h``
on hclk, ``rst_l | rst_h_l`` on lclk). Both pointers then start from zero,
and the words left in the storage are never read. Without this rule, an lclk
reset after the parser had read 7 of 9 words would return the read pointer to
0 with the write pointer still at 9, and the 7 words would be parsed again.

Four-phase handshakes
~~~~~~~~~~~~~~~~~~~~~

``mstg_handshake`` passes one word at a time. The source loads its data
register and raises its request. The destination sees the request through an
``mstg_sync``, takes the word from the source register (``dvalid`` is high for
one cycle), and raises its acknowledge. The source sees the acknowledge and
drops the request, and the destination then drops the acknowledge. The source
starts a new transfer only when its request and the synchronized acknowledge
are both low, so its data register never changes while the destination may
still sample it. While ``dhold`` is high, the destination takes no new
request and its acknowledge waits. The topology handshake's ``dhold`` is the
sideband's ``topo_hold``, and the counter handshake's is tied low.

The data register has no reset, and this is what keeps a transfer whole under
either reset. Both halves are cleared by both domains' resets, and the
minimum lengths make their resets overlap. If the destination saw the request
before its reset took hold, it has already applied the word, whole, because
the word was stable before the request rose. Otherwise the word is never
applied. A word can be applied twice only if a destination half leaves reset
while its source half still holds the request. The minimum lengths rule that
out, and if a synchronizer resolves late it is still harmless. A topology
write puts the same bytes into the same record again, and the counter copy
takes the same value again.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.2:1 rectangle, wider than tall, at 53% starting
utilization, counting standard cells after the scan swap and the macros over
the core. The platform bars the xp cells, so we take 0.09 µm² for an average
logic cell and 0.36 µm² for a scan flop (``SDFHx1_ASAP7_75t_L`` is
0.3645 µm²). The macro areas are their LEF sizes.

===================  ========================  ==========
Item                 Arithmetic                Area (µm²)
===================  ========================  ==========
logic cells          (47,500 - 11,230) x 0.09  3,264
scan flops           11,230 x 0.36             4,043
tile SRAMs           4 x 16.72 x 42.0          2,809
queue SRAMs          4 x 8.36 x 33.6           1,124
SDP SRAM             33.25 x 46.8              1,556
total                                          12,796
core at 53%          12,796 / 0.53             24,143
core width at 1.2:1  sqrt(24,143 x 1.2)        170.2 µm
core height          170.2 / 1.2               141.8 µm
===================  ========================  ==========

On the ASAP7 grid (0.054 µm sites, 0.270 µm rows) the core becomes 3,153
sites by 526 rows, 170.262 x 142.020 µm, at 52.9%. A margin of 2.700 µm east
and west and 2.160 µm north and south for the pins gives a die of 175.662 x
146.340 µm, 1.20:1. The clock tree, the hold buffers at the SRAM inputs (see
*SRAM hold*) and the tap cells come on top of the cell estimate, in the 47%
of the core that is left.

These figures are an estimate from the planning counts above. The first
synthesis replaces them, and the outline is frozen at RTL freeze.

====================================  =================  ====================  ====================
Figure                                Estimate           Synthesis, 4 streams  Synthesis, 5 streams
====================================  =================  ====================  ====================
logic cells (buffers and ties aside)  47,500             56,123                63,841
flops                                 11,230             11,297                12,568
standard cell area after scan swap    7,307 µm²          8,889 µm²             not placed
core (width x height)                 170.262 x 142.020  180.47 x 150.39       not placed
die (width x height)                  175.662 x 146.340  184.79 x 154.71       not placed
====================================  =================  ====================  ====================

The synthesized figures come from the flow's synthesis and floorplan stages
(``make synth floorplan``, and ``make synth DESIGN_PARAMS=STREAMS=5``) on the
RTL of commit c34c30c. Four streams come nearer 50,000 logic cells (6,123
over, against 13,841 over with five), so ``STREAMS`` is 4. The logic came out
18% above the plan's estimate. Trial mappings of single units put the
stream generators at about 7,100 cells each (the tag array and the
formatter's funnel shifter cost more than planned), the SDP inserter at 4,600
and the sideband responder at 10,400. ASAP7 has no enable flop, so every
register that holds its value costs a flop and a multiplexer.

Placement
~~~~~~~~~

::

                          north: host port, hclk, hclk_rst_n
   +-------------------------------------------------------------------------+
   | sideband          | host interface, FIFOs,     | config and tile load   |
   |                   | lclk halves of crossings   |                        |
   |-----------+-----------+-----+-----------+-----------+-------------------|
   | T0        | T1        |     |        T2 |        T3 |                   |
   |  stream 0 |  stream 1 |  t  | stream 2  | stream 3  |                   |
   |           |           |  r  |           |           |  SDP inserter     |
   |           |           |  u  |           |           |         +---------|
   |           |           |  n  |           |           |         |   SDP   |
   | Q0        | Q1        |  k  |        Q2 |        Q3 |         |   SRAM  |
   |-----------+-----------+-----+-----------+-----------+---------+---------|
   |        slot multiplexer, payload tables, gate control, gates            |
   |                         PHY port register row                           |
   +-------------------------------------------------------------------------+
                      south: PHY interface, lclk, lclk_rst_n
   west edge: AUX port, auxclk, auxclk_rst_n, scan

The north band holds the sideband, the host interface with the crossings, and
the configuration unit, and takes about 26 µm of the core's height. The
south band holds the slot multiplexer, gate control with the six gates, and
the PHY row along the edge, about 12 µm. The four stream columns fill the
band between, each about 33 µm wide, with the trunk in a channel between
streams 1 and 2. The SDP SRAM and its inserter take the east side.

Each stream column has its tile SRAM (T) at its north end and its queue SRAM
(Q) at its south end, next to the slot multiplexer, both on the column's outer
side with their pin edge facing the column's logic. Streams 0 and 2 take the
macros in MY, with their pins facing east, and streams 1 and 3 in R0, with
their pins facing west. The SDP SRAM stands against the east edge in R0, with
its pins facing the inserter. Macros are never rotated, because their M4 pins
need a horizontal approach. Each macro has a free channel along its pin edge
for pin access, and sits on the core edge or far enough from it for tapped
rows. Placement, pins and macros are set by scripts that find objects by
query.

The sixteen tie cells of ``REVISION``'s metal bits and the eight bit buffers
stand as one group beside the register read logic of ``u_cfg`` in the north
band, two bits a row. Each bit takes three cells in a row, from left to
right: its unused tie cell, its buffer and its loaded tie cell, with one free
site beside each cell; at metal revision 8'h00 the unused cell is the
``TIEHI``. The buffer, ``u_cfg.g_revision[b].u_bit.u_level_buf``
(``BUFx2_ASAP7_75t_L``), is the bit net's one load. The floorplan inserts it
between the bit net and the read logic, which it drives through a net of its
own, ``u_cfg.g_revision[b].u_bit.level_buf``, so that the bit net runs only
inside the group, and its input pin, at its left edge, faces the unused cell.
Placement finds the read logic from the eight bit nets forward to
``rsp_value[7:0]`` and puts the group at its centre before timing repair.
The tie cells, the buffers and the bit nets are ``dont_touch`` from the
floorplan on and the cells are locked from placement on, because the
placer's tie repair would otherwise replace each loaded tie by a new one
beside its load and delete the unloaded one (release 2.0).

Pins
~~~~

=========  =====  ================================================  =====  ======================================
Interface  Edge   Pins                                              Layer  Order
=========  =====  ================================================  =====  ======================================
PHY        south  ``phy_*`` (71), ``lclk``, ``lclk_rst_n``          M5     centred on ``lclk`` at the edge centre
host       north  ``host_*`` (142), ``hclk``, ``hclk_rst_n``        M5     over the host interface
AUX        west   ``aux_*`` (21), ``auxclk``, ``auxclk_rst_n``      M4     north part, beside the sideband
scan       west   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  M4     south part
=========  =====  ================================================  =====  ======================================

There are 257 signal pins. The north edge has the most, 144 pins on 170 µm,
about 1.2 µm apart.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the rows, M5 straps and M6 straps across
the core, and M5 straps over each SRAM that connect to its M4 power rails.
The block's power pins are on M6, the top strap layer. We start from the kit's
block pitch of 5.4 µm on both strap layers. Signals route on M1 to M7. The
static drop limit is 3% of 0.63 V, or 18.9 mV, on each rail at SS. The SRAMs
count 15 mW together (1.5 mW for each tile and queue SRAM and 3 mW for the SDP
SRAM), and the cells count what the workload run's activity gives.

Decoupling
~~~~~~~~~~

The clock drivers and the PHY port registers switch at every lclk edge, and
the clock trees draw their current within a few tens of picoseconds of it.
Decap cells (``DECAPx1`` to ``DECAPx10``) therefore go into the free sites
beside each clock driver, each regional and SRAM gate, and each PHY port
register, within 3 µm in its own row or the rows above and below, up to the
driver's own width. They are placed in the routing stage after the repair's
legalization and before detailed routing, so that the repair buffers take the
sites beside their pins first and the router sees the decaps' M1 shapes. Each
gap keeps two free sites on both sides, as many as the placer's padding
leaves between two cells. Releases 1.0 and 1.1 had no decap cells, because
filling them after routing put M1 shapes beside the finished wiring.

On the tree-stage database of release 1.1 (run ``signoff_07_recovery``)
this gives 3,143 decap cells of 480 µm², beside 1,624 of the 1,668 clock
drivers and PHY registers, and in release 1.2 (run ``signoff_08_spares``)
3,231 cells of 482 µm². The kit has no Liberty view of the decap cells,
so their capacitance and leakage are not known to the flow or to sign-off,
and sign-off's power counts nothing for them. We have not worked out their
capacitance from the kit's netlists, nor the droop that it saves. Their area
is 1.7% of the core. The remaining free sites take plain fillers at the end
of the flow. OpenROAD counts decap cells as fill, so an ECO must never call
``remove_fillers``, which would delete them.

Scan
----

Every flop is a scan flop except the first two flops of each of the seven
reset synchronizers, 14 in all, which the reset pin clears asynchronously, as
no ASAP7 scan flop can. The two ordinary flops behind them are scan flops. A
project script swaps the flops from DFFHQN to SDFH after the floorplan, and
the back end stitches them by location on the placed database. There are
eight chains, five on lclk, one on hclk and two on auxclk, on ``scan_in[n]``
and ``scan_out[n]`` for chain n. A chain never mixes clocks and never ends on
a synchronizer's first stage. ``scan_en`` holds every gate open through the
ICGs' SE pins, and in shift mode all three clock ports carry the 10 ns scan
clock.

=======  ======  =================================================  ==============
Chains   Clock   Flops in release 1.0                               Flops a chain
=======  ======  =================================================  ==============
0 to 4   lclk    7,828 (all of the link domain)                     1,565 or 1,566
5        hclk    1,270 (``u_host_if`` and the FIFOs' hclk halves)   1,270
6 and 7  auxclk  2,454 (``u_sideband`` and the handshakes' halves)  1,227
=======  ======  =================================================  ==============

The longest chain sets the load time, and the split between the clocks
follows from it. Six lclk chains would leave all 2,454 auxclk flops on one
chain, 1.9 times an lclk chain, and four lclk chains would hold about 1,960
flops each. Five lclk chains and two auxclk chains put the longest chain at
about 1,566 flops, which takes about 15.7 µs to load at 10 ns a bit.

Each lclk chain takes one gated region (a stream or the SDP inserter), a share
of the ungated branch and a share of the tile-load region. The tile-load
region lies along the north band over the whole width, so both shares are cut
by x, west to east in the order of the regions. A chain starts in the southern
half of its region, takes its ungated share, returns to the northern half and
ends in its tile-load band. Both ends thus lie in gated regions, whose
registers sit near the mean lclk arrival that the scan ports count from, and a
chain passes from a gated region to an earlier branch only once. The step into
the tile-load band stays between gated regions, which the tree builds to one
planned arrival. The PHY row, which is clocked earliest, runs in one piece at
the head of the ungated share of the smallest region (the SDP inserter's). The
hclk chain and the two auxclk chains follow a serpentine through the flops of
their clock, and the auxclk serpentine is cut in the middle.

The spare flops (see *Spare cells*) are left off the chains, and the chain
list gives their count. The RTL declares the scan ports and ties ``scan_out`` low until the chains are
stitched. A short Verilator run on the scan netlist shifts a pattern through
every chain.

Shift-mode timing
~~~~~~~~~~~~~~~~~

In shift mode the one scan clock reaches the three trees, so the paths between
the functional clocks, which the functional constraints bound only by
``set_max_delay`` with no hold requirement, become paths of one clock with a
hold check. The scan flop's D pin keeps its Liberty hold check whatever
``scan_en`` selects. The hclk and auxclk trees are shorter than the lclk tree
(mean arrivals of 146, 180 and 242 ps at SS in the run ``signoff_01_first``),
so a register on an early tree that feeds a synchronizer's first stage or a
held word on the lclk tree misses hold by up to 71 ps unless its path is
delayed.

Hold is repaired five times in the flow, three times with the functional
constraints and twice with the shift constraints alone. The functional
repairs read their constraints with ``scan_en`` free, so they also repair
the scan inputs of paths within one clock.

===========================  ==========  ======================  ====================  ===========  =============================================
Stage                        Mode        Parasitics              Registers and ports   SRAM inputs  Buffers
===========================  ==========  ======================  ====================  ===========  =============================================
tree stage                   functional  placement estimates     10 ps                 22 ps        ``repair_timing``
shift-mode stage             shift       placement estimates     16 ps                 16 ps        ``repair_timing``, at most 5% of the cells
global route                 functional  global-route estimates  14 ps                 26 ps        ``repair_timing``
post-route shift round       shift       routed extraction       14 ps                 none         delay buffers, delay taken low
post-route functional round  functional  routed extraction       8 ps                  17 ps        delay buffers within the pin's setup at SS
===========================  ==========  ======================  ====================  ===========  =============================================

The SRAM margins before routing are the register margin with 12 ps on top,
and each gated SRAM clock pin is held as if already padded to the late end
of its band, so that the post-route round's pads leave the inputs their
margin. The post-route rounds each read the flow's own extraction of the
database that they start from.

The shift-mode stage runs after the clock trees, in a session of its own.
It aims higher than the tree stage because the wires move shift-mode hold
after it. In the first record build of release 3.0 (run
``signoff_13_base``) the stage still aimed at the tree stage's 10 ps, and
the router's repair in the post-route shift round rerouted the net from
``scan_in4_buffer`` to ``u_sdp.image_header[41]_reg/SI``, which took that
input from +8.0 to +1.6 ps at SS. The shift round's 14 ps is about the
functional round's 8 ps with that 6.4 ps on top, and the stage on placement
estimates aims 2 ps higher at 16 ps. At 16 ps the stage reaches
the scan paths that the tree stage left between 10 and 16 ps. It added
2,928 buffers in run ``signoff_14_base`` and 3,035 in run
``signoff_15_base``, where the first record build's had added fewer than
450, and global routing then needed 126 and 125 hold buffers against 946.
The stage may add at most 5% of the cells (``-max_buffer_percent 5``). A
margin of 20 ps took in some 4,000 scan paths that the functional repair
had left between 10 and 20 ps, and stopped with ``RSZ-0060`` after 3,472
buffers (run ``signoff_02_rebuilt``). The buffers that the stage adds on
crossing paths keep their delay far below the paths' functional bound.

The post-route shift round puts delay buffers (``BUFx2_ASAP7_75t_R``, taken
as 10 ps at FF and 20 ps at SS) in front of each register pin and output
port whose shift-mode hold slack is under 14 ps, where shift mode alone times the path
(from a port, or between registers of two functional clocks), as many as
the deficit needs. It does not use ``repair_timing``, which sees only the
10 ns of shift-mode setup in that session, and which in a trial buffered a
register output that also drives a functional path (19 ps of functional
setup lost). Paths within one functional clock have the same hold in both
modes and are left to the functional round, and so are the SRAM inputs.
The round renames every net named like a cell before its extraction, since
the SPEF cannot hold both names. In run ``signoff_15_base`` it added one
buffer.

The post-route functional round repairs slew, setup and hold with the
functional constraints and so has the last word on functional timing. It
repairs hold the same way, with a chain of delay buffers in front of each
pin under 8 ps, but a pin gets only as many buffers as its setup slack over
25 ps at SS covers with each buffer's delay taken as 50 ps. The shift
round's buffers are kept as they are, since this round does not see shift
mode. ``repair_timing`` had put a scan input's hold buffer on a register
output that also starts a stream's longest path, which lost 14.8 ps of setup
(run ``signoff_05_closing``), because it reads its new nets by wire load.
The 8 ps is kept because a repair reached its 5 ps margin and lost about
4 ps to the new wires and to sign-off's extraction. The SRAM inputs, whose
paths are the same in both modes, are sized for 17 ps at FF, so that at
least 10 ps remains by sign-off's extraction, because the SRAMs' timing
view is typical only. An SRAM input under 12 ps, or any pin under 5 ps (the
margin less 3 ps), at either corner after the round starts a second pass at
the same margins in a session of its own. The round's resizing and reroutes
took ``u_slot_mux.beat_index[2]`` from +9.5 to -12.6 ps at FF in run
``signoff_13_base``, where only the SRAM inputs started that pass.

A report of shift-mode timing on the final database follows the rounds and
stops the flow on any hold slack under 0. In run ``signoff_15_base`` it read
+11.7 ps at FF, as sign-off did.

In shift mode every port counts from the scan clock's mean arrival, about
220 ps at SS, while the PHY row is clocked at 60 to 140 ps. A PHY output would
then change some 60 ps before its hold side. The PHY outputs are therefore
held at 0 while ``scan_en`` is 1 (a NOR of the register's QN and ``scan_en``
in place of the output inverter), so they carry no path in shift mode and the
PHY sees no data while the chains shift. In a capture cycle (``scan_en`` at 0)
the outputs show what the chains loaded into the row, so the PHY must be in
its own test mode or held in reset during a scan test. The path from
``scan_en`` through the gating to the outputs is timed in neither mode, since
``scan_en`` is static in both. The flow's own constraints, which leave
``scan_en`` free, therefore mark it false to the PHY outputs in the
functional repair and leave the PHY outputs out of the shift-mode hold repair.

OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so a
session with ``scan_en`` at 1 by case analysis leaves every gated register
untimed, while sign-off times them. The flow's shift-mode repairs therefore
read the shift constraints with ``scan_en`` left free, which times the D and
SI paths of every scan flop.

Scan test
~~~~~~~~~

Chip test loads the chains, lets one clock edge capture, and unloads the
result while the next pattern loads. We generate the patterns ourselves from
the final scan netlist, since the machine has no test generator, and every
figure below counts faults of that netlist.

A load or unload holds ``scan_en`` at 1, the three reset ports at 1 and
every other input at 0, and pulses the scan clock on all three clock ports
together. All eight chains shift together for as many edges as the longest
chain has flops. A shorter chain takes its bits on the last edges of the
load and shows its unload on the first edges, and it takes 0 on the edges
before its bits. The capture window between a load and the next unload
runs as follows.

1. With every clock low, ``scan_en`` falls to 0, the inputs take the
   pattern's values and each reset port takes the pattern's level. A reset
   port at 0 clears the first two flops of its synchronizers at once.
2. The outputs are strobed and compared with the pattern's expected values.
3. One clock port alone rises and falls. The other two stay low.
4. The reset ports return to 1 and ``scan_en`` to 1 before the first edge
   of the unload.

One capture clock a pattern is a rule of the protocol, not a choice of the
generator. At chip level the test clock reaches ``lclk`` on the south edge,
``hclk`` on the north and ``auxclk`` on the west by three different paths,
and no hand-off view can state the skew between two clock pins. With one
pulse on two ports at once, an ``lclk`` flop could capture a word that an
``hclk`` flop launched on the same pulse. The crossings are therefore never
launched and captured by one pulse.

A flop behind a closed regional or SRAM gate keeps its state, because the
ICG samples ``ENA`` while the clock is low and ``SE`` is 0 in capture. The
enables come from loaded flops, so the generator controls them like any other
logic. A reset asserted in the window reaches the third flop of each of its
synchronizers through the asynchronous clear, and the synchronizers' outputs
come from scan flops, so both the reset pins and the synchronous resets of
the logic are tested. The SRAMs are black boxes in capture and their outputs
are unknown. The PHY outputs show the loaded PHY row while ``scan_en`` is 0,
so the PHY must be held in reset or in its own test mode during a scan test,
as in shift. Pattern 0 is the chain test, a load and an unload with no
capture window.

Fault list and classes
^^^^^^^^^^^^^^^^^^^^^^

The fault list holds stuck-at-0 and stuck-at-1 on every pin of every cell of
the final netlist. Equivalent faults are collapsed, but a fault on a fanout
branch is kept apart from the fault on its stem. Each fault falls into one
class.

=====  ==========================  ==================================================================
Class  Name                        Meaning
=====  ==========================  ==================================================================
DC     detected by capture         an unmasked output or unload bit of some pattern differs
DS     detected by the chain test  the chain test with the fault fails in simulation
UT     tied                        the pin is constant at the stuck value
UU     unused                      the pin drives nothing that reaches an output, as in the spares
UB     blocked                     constants stop every path from the pin
UR     redundant                   a complete search finds no test
NC     no control point            a test needs a value at an SRAM output
NO     no observation point        a test needs to observe an SRAM input
ND     not detected                no pattern detects it, and it is none of the above
AB     aborted                     the search reached its backtrack limit
=====  ==========================  ==================================================================

A fault counts as detected by the chain test only where a simulation of the
chain test with that fault fails. A scan flop's ``SE`` stuck at 1, or a
clock gate's ``SE`` stuck at 1, still shifts correctly, so those faults are
left to the capture patterns. Reset faults that no pattern detects count as
not detected, never as untestable. Test coverage is the detected share of all
faults less the untestable ones (UT, UU, UB and UR), and fault coverage the
detected share of all faults.

Pattern file
^^^^^^^^^^^^

The patterns are a text file. Its header names the netlist with its SHA-256,
the scan enable, the clocks, the resets, one line for each chain (its ports,
clock and length) and the inputs and outputs in the order that the patterns
use. Each pattern gives one ``load`` line and one ``unload`` line for every
chain, and a capture pattern also gives its capture clock, the input values,
the reset levels and the expected outputs.

==========================  =====================================================================
Line                        Content
==========================  =====================================================================
``pattern N chain``         pattern 0, the chain test
``pattern N capture CLK``   a capture pattern on clock port ``CLK``
``load C BITS``             the value on ``scan_in[C]`` at each of the chain's load edges, first edge first
``inputs BITS``             the inputs in the header's order
``resets BITS``             ``lclk_rst_n``, ``hclk_rst_n`` and ``auxclk_rst_n`` in the window
``outputs BITS``            the outputs strobed before the capture edge, ``X`` where unknown
``unload C BITS``           ``scan_out[C]`` before each unload edge, first edge first, ``X`` where unknown
==========================  =====================================================================

Spare cells
-----------

A fix after the masks should change only metal and vias, so the base layers
hold spare cells beside the logic of every unit. The fixes that we expect are
small: a changed condition in a state machine or a clock-gate enable, a
compare against another constant, a multiplexer select, a counter or register
bit, or a status bit of the wrong polarity. A spare group holds the cells
below.

=========================  =====  ==============================================
Cell                       Count  For
=========================  =====  ==============================================
``INVx2``                  2      an inverted bit, a select's complement
``BUFx2``                  1      a repeater or a delay
``NAND2x1``, ``NOR2x1``    2, 2   a new term of a condition
``NAND3x1``, ``NOR3x1``    1, 1   a term of three inputs
``AOI21x1``, ``OAI21x1``   1, 1   an AND-OR of three inputs
``AOI22x1``, ``OAI22x1``   1, 1   two terms of two inputs
``XOR2x2``, ``XNOR2x2``    1, 1   a compare bit, a polarity fix
``AO22x1``                 1      a two-way multiplexer, with an ``INVx2``
``TIEHIx1``                1      a constant 1 (a tie below gives 0)
``SDFHx1``                 2      a register or counter bit
=========================  =====  ==============================================

The kit's AOI and OAI cells with a three-input term (``AOI31``, ``AOI33`` and
their OAI twins) exist only in the xp sizes that the flow bars, so
``NAND3x1`` and ``NOR3x1`` stand in for them. A group is these 19 cells and
three ``TIELOx1`` cells, which tie the inputs of seven, seven and five spares
low. The gates' outputs are left unconnected, and each spare flop's QN has a
net of its own without a load, so a fix cuts a spare's inputs off its tie net
and connects the spare in metal. The QN nets were added after sign-off's
``rtl`` check failed on the first layout with spares, but the same failure
came back once on the release 1.2 layout, which has them, and the check
passed on that layout in two other runs (run ``signoff_08_spares``). The nets
cost nothing, so they stay, though they are not shown to be needed. The cells take the threshold flavour that
most cells of their part of the unit have, which is LVT throughout in this
build.

One group makes a changed enable of three inputs (two gates), a compare of a
4-bit field against a new constant (four or five gates), an inverted status
bit or a new select (one or two gates). A new bit on a counter of more than
about six bits, or a compare of more than about eight, takes a second group
as well. Groups stand 20 to 40 µm apart in a unit, and each hop between them
costs some 65 ps at SS (``NAND2x1`` into 10 fF), so such a fix suits paths
with slack to spare.

The spare flops are ``SDFHx1`` like the other flops of the units, with D, SE
and SI tied low, and they are left off the scan chains. The chains and the
shift timing therefore stay as they are, and a fix that takes a spare flop
can also put it on a chain in metal, since it is already a scan flop. That
changes the chain's length and its inversion, so the chain list, the scan
shift test and the hand-off chain view are then regenerated. The PHY row's
spare flops are ``SDFHx4_ASAP7_75t_SL``, the row's fastest kind, because
a PHY output has only 67 to 97 ps for its buffer and wire and an ``SDFHx1``
alone takes 69 to 116 ps from clock to output at SS. Each spare flop's clock
pin is on its unit's clock: the regional gate of its stream, of the SDP
inserter or of the tile-load path, the multiplexer's ungated branch, the PHY
row branch, hclk or auxclk. The trees are built with the spare flops as sinks,
so they are balanced with their region and a fix needs no clock wiring. A
spare flop in a gated region counts as gated, and the trunk report and the
gated share count the spare flops in their region.

Each unit has a fixed number of groups, 52 in all, as in the table below.
Release 1.2 gave the groups by the units' share of the standard cells (48 by
share and at least two a unit, so that the PHY row has one at each half).
From release 3.0 the flow keeps those counts as a table
(``SPARE_UNIT_GROUPS``), because the share moves with placement and took a
group from the tile-load unit on one placement of release 3.0.

Synthesis numbered most gates, so the spare stage finds a unit's cells by
query. Each register belongs to the unit of its clock region. Gate control
(``u_gate_ctl``) is a unit apart from the multiplexer, because its gate
enables are the likeliest fix on the ungated branch, and the host interface
counts only ``u_host_if``'s own registers, so that its groups follow its
logic rather than the ingress FIFO's storage. Each numbered gate takes the
unit of most of its neighbours on nets of up to 16 pins, repeated until no
gate changes. The crossings' registers, the FIFOs' hclk storage among them,
and 871 gates belong to no unit. A unit's cells are then split at the median
of the longer side into one part a group, and each group is placed at the
cell nearest its part's centre.

==============  ==============  ======  =======  ==========================  ======================
Unit            Standard cells  Groups  Spares   Clock of the spare flops    Registers to a group
==============  ==============  ======  =======  ==========================  ======================
stream 0 to 3   6,391 to 6,639  5 each  95 each  gate of the stream          12 to 14 µm, 53 at most
multiplexer     7,366           6       114      multiplexer branch          21 µm, 86 at most
gate control    97              2       38       multiplexer branch          27 µm, 57 at most
PHY row         307             2       38       PHY row branch              23 µm, 90 at most
SDP inserter    4,996           4       76       SDP gate                    16 µm, 64 at most
tile load       8,248           7       133      tile-load gate (``u_cfg``)  17 µm, 38 at most
host interface  693             2       38       hclk                        22 µm, 48 at most
sideband        11,695          9       171      auxclk                      13 µm, 106 at most
all             59,295          52      988      104 flops
==============  ==============  ======  =======  ==========================  ======================

The last column gives the median and the largest distance from a unit's
named registers to the nearest spare. That is 988 spares and 156 tie cells,
1.6% of the placed standard cells (1.8% with the ties), and 136 µm² of
spares and 7 µm² of ties. The placed utilization goes from 52.9% to 53.4% of
the frozen core. The cell counts and distances are the spare stage's on the
placed database of release 1.1, and the group counts are the table's, which
every build keeps. Of the 104 spare flops, 62 sit behind regional gates.

The spares are created after placement's repair and legalization, and
legalized alone with every other cell locked, so a group spreads over about
3 by 3 µm beside its anchor. They and their tie nets are ``dont_touch``, so no
later stage removes, resizes or reuses them. The tree stage frees the flops
while the trees are built, because the tree builder stops on a ``dont_touch``
sink, and sets them again after its repair. The spare flops' clock pins toggle
with their region, which comes to some 0.05 mW at SS. Apart from the decap
cells, the fill and the unloaded cell of each revision pair, the spares and
their ties are the only cells of the block that serve no function.

Revision pairs
~~~~~~~~~~~~~~

The eight revision pairs and their buffers stand as one locked group beside
``u_cfg``'s read logic, each pair's two tie cells in one row with the bit's
buffer between them. A metal-only fix moves a bit's net from the loaded cell
to the unused one, and it should then change that bit's own nets and nothing
else. In release 2.1 the H pin of bit 0's TIEHI lay under wires of two other
nets, which the router moved to reach it. In the first record build of
release 3.0 (run ``signoff_14_base``), whose bit nets ran from the pair to a
load in the read logic some 5 µm away, the trial of bit 7 routed the whole
bit net again and the router's repair near that load laid a patch on
another net. The bit net therefore ends on the bit's buffer, beside the pair,
and a fix routes it again only inside the group.

From global routing to the final views, each pair's unused cell carries
routing obstructions: M2 and M3 from the far edge of the unused cell to one
M2 pitch short of the tall M1 bar of the buffer's input pin, and M1 over the
gap between the unused cell and the buffer only, since an obstruction over a
pin takes away the router's access to it. The boxes stay half an M2 pitch
inside the row, clear of the supply rails. No other net's wire or via is
then routed over the unused pin or between it and the buffer, and the
buffer keeps the input access that its bit is routed by. The final stage
removes the 24 obstructions before it writes the views and stops unless it
finds every one, so the final database holds none and a fix's incremental
route finds the region free. On a layout without bit buffers (release 2.0's)
the same boxes end one M2 pitch short of the loaded cell's output bar.

``make revision-trial`` shows it on the final database. Each of the eight
trials takes its own copy, moves one bit to the other cell with the commands
that a fix stage uses (cut, connect, the bit net's wire destroyed and routed
again incrementally), checks that detailed routing is clean, and runs
sign-off's ``frozen`` check against the untouched final database with only
that bit's net excepted. A trial of all eight at once could hide one bit's
net crossing another bit's pin. ``make revision-trial-case`` runs the trial
of bit 0 on release 2.0's layout and must fail, naming ``_006785_`` and
``_057786_``.

Budgets
-------

Path budgets
~~~~~~~~~~~~

All figures are at SS against 825 ps. A clock arrival is taken late (x 1.05)
at the launch and early (x 0.95) at the capture, cells and wires on the path
late, and the setup uncertainty is 24.75 ps. From the kit's SS LVT Liberty at
light load we take 55 ps clock to output for a flop (57.75 ps late), 25 ps
setup for a flop and 45 ps for the ICG enable. The SRAMs are 240 ps clock to
output and 55 ps setup and hold with their derate. The last column is what is
left for the logic and wire of the path, nominal (the derated figure divided
by 1.05).

===========================================  =================================================  =========
Path                                         Arithmetic (ps, derated)                           Left (ps)
===========================================  =================================================  =========
PHY output, row at 100 ps                    825 - 536 - 24.75 - 105 - 57.75 = 101.5            96.7
PHY output, row at 130 ps                    825 - 536 - 24.75 - 136.5 - 57.75 = 70.0           66.7
strobe input to the PHY row                  825 + 61.75 - 25 - 24.75 - 536 = 301.0             286.7
select into the PHY row                      825 + 61.75 - 25 - 24.75 - 262.5 - 57.75 = 516.75  492.1
ungated enable terms into a gate             825 + 95 - 45 - 24.75 - 262.5 - 57.75 = 530.0      504.8
SRAM access flop into its SRAM gate          825 + 142.5 - 45 - 24.75 - 346.5 - 57.75 = 493.5   470.0
queue read flop into its read gate           825 + 66.5 - 45 - 24.75 - 262.5 - 57.75 = 501.5    477.6
write pointers into the enable compare       825 + 95 - 45 - 24.75 - 346.5 - 57.75 = 446.0      424.8
write pointers into the multiplexer          825 + 142.5 - 25 - 24.75 - 346.5 - 57.75 = 513.5   489.0
tile or SDP SRAM read into its region        825 + 218.5 - 25 - 24.75 - 273 - 240 = 480.75      457.9
queue SRAM read into the prefetch registers  825 + 142.5 - 25 - 24.75 - 178.5 - 240 = 499.25    475.5
===========================================  =================================================  =========

The PHY budgets count from the edge at the ``lclk`` pin, as the PHY times its
interface from its own transmit clock. With nominal figures and the row at
its aim of 100 ps, a PHY output has 825 - 536 - 25 - 100 - 55 = 109 ps for its
buffer and wire. At the late end of the row's window that drops to 67 ps, so
the row sits directly behind the pins. Output hold is no risk, because the
earliest output changes about 110 ps after the edge and the hold side is 0 ps.

The strobe input has the opposite problem. Its hold side is 0 ps, so the
path from the pin to the row must be at least (136.5 + 8) / 0.95 = 152 ps
nominal to meet hold at the late end of the row, and at most 287 ps to meet
setup at the early end. It takes hold buffers to sit in that window.

The select into the PHY row loses 262.5 - 61.75 = 200.75 ps to the early
capture, and the write pointers lose 346.5 - 95 = 251.5 ps into the gates.
Both still leave more than 420 ps for their logic. Hold on the ungated enable
terms is the tight case: a flop launching at the early end of the ungated
window (142.5 + 52.25 = 194.75 ps) has 8 ps over a gate at the late end of its
window (178.5 + 8 = 186.5 ps) before the enable logic's own delay, so hold
repair may pad a few of them.

An SRAM gate's enable has the same hold case inside its region. The access
flop launches no earlier than the region's early end (218.5 + 52.25 =
270.75 ps) and the gate is at most 199.5 + 8 = 207.5 ps late, so it keeps
about 60 ps at SS and some 35 ps at FF. The queue read flop on the
multiplexer branch launches at 142.5 + 52.25 = 194.75 ps against a read gate
at most 105 + 8 = 113 ps late, some 80 ps at SS and 45 ps at FF. The ICG's
own hold requirement at ENA is negative (-11 to -47 ps in the kit's tables),
which adds to both.

SRAM hold
~~~~~~~~~

Each SRAM input is driven by a flop of the SRAM's own region. With the flop
and the SRAM clock pin at the same nominal arrival A and no credit for the
common path, the data path must add 0.1 x A + 55 + 8 ps, less the flop's
early clock to output. Hold binds at FF, because the SRAM's 50 ps does not
shrink there while the cells do. The kit's FF buffers are about 56% of SS
(``BUFx2_ASAP7_75t_L`` 13 ps against 23 ps at light load), so A is about
140 ps and a flop's clock to output about 29 ps, and the path needs
14 + 63 - 27.5 = 49.5 ps, or about four hold buffers for each input. The
SRAMs have about 880 inputs that switch (74 for each tile SRAM, 80 for each
queue SRAM, 264 for the SDP SRAM).

The SRAM clock lead of *Planned arrivals* takes 19 to 30 ps of this at FF.
Two stages buffer the rest: the tree stage's hold repair at a 10 ps margin
with estimated wires, and the ECO stage's delay buffers at 17 ps with the
routed ones. Release 1.0, whose SRAM pins had no lead, carried 1,667 buffers
in front of SRAM inputs (587 from the tree stage, 984 from the ECO and 96
from placement, by the project's SRAM hold report). From its routed paths at
FF with the planned lead added we first expected some 400 to 600, but the
lead that the skew rule allows gave 1,075 (release 1.1) and 1,366 (release
1.2), and the plan is now 1,100 to 1,400 (*SRAM clock gates*). The SRAM hold
report gives the count after each run.

Queue headroom
~~~~~~~~~~~~~~

The queue holds 128 words and the high water is 120, so 8 words of headroom
take whatever can land after the level reaches high water. Two things can.

The first is the decision cycle. If the level is 119 after edge c, ``run`` is
high in that cycle, edge c+1 passes, and the stream writes one more word. The
level is then 120, ``run`` falls, and edge c+2 is blocked. The second is the
words in flight in the write pipeline. Every stage from the accumulator to the
queue write port holds still while the stream does not run, except the flops
at the queue SRAM's write port, which take a word at one edge and hand it to
the SRAM at the next. A word that they took at edge c+1 is written at the next
edge that the gate lets through (for a register write, say), and ``q_wptr``
counts it then.

============================================  =====
Term                                          Words
============================================  =====
highest level at which the stream still runs  119
the decision cycle                            1
words in flight (the queue write port flops)  1
highest level                                 121
queue depth                                   128
============================================  =====

The headroom covers the decision cycle and up to seven words in flight, and
the design has one. ``q_wptr`` counts a word at the edge at which the SRAM
writes it, never before, so the multiplexer never reads a word that is not
there yet. The same reasoning is why the decision must stay at one cycle. Each
added cycle of decision would let one more word in.

Strobe to first beat
~~~~~~~~~~~~~~~~~~~~

If ``phy_blk_start`` is sampled high at edge k, the first beat of the block is
driven from edge k+3.

====  ====================  ============================================================================
Edge  Stage                 What is registered
====  ====================  ============================================================================
k     strobe register       ``u_phy_port`` takes ``phy_blk_start`` into ``blk_start``
k+1   multiplexer decision  ``u_slot_mux`` opens the block, and the source of beat 0 is decided after it
k+2   select                the one-hot select registers take that decision, beside the words they choose
k+3   PHY row               ``u_phy_port`` takes the AND-OR result and drives ``phy_tx_*``
====  ====================  ============================================================================

The latency is fixed, because no stage waits on anything. Every source of a
beat (the prefetched queue words, the SDP beat, the header and stuffing) is in
a register before the strobe comes. The PCS takes the first beat at most four
cycles after its strobe, and three stages is the fewest that the budgets
allow. The strobe has about 300 ps from the pin and can only be registered.
The decision looks at the slot count, the table entry, the credit and the
queue and SDP state, which fills a cycle. The select into the PHY row loses
200 ps of its cycle to the early row, so it cannot take the decision too.
Three cycles leave one in hand under the PCS limit.

Throughput
~~~~~~~~~~

The link carries one 64-bit beat a cycle when a strobe comes every 8 cycles,
so the link rate is 64 bits x 1.2121 GHz = 77.58 Gb/s. That is the UHBR20
rate of four lanes after 128b/132b coding (4 x 20 x 128 / 132 = 77.58 Gb/s).
Slot 0 of each MTP is the header, so the stream and SDP payload is at most
63/64 of the link rate, 76.36 Gb/s. The workload run reports ``link_gbps`` as
the valid PHY beats times 64 bits over its measured time, which counts the
header slot, and sign-off holds that figure to at least 77.5 Gb/s.

For example, a stream at 8 bpc with M/N = 1/4 makes a 24-bit pixel every four
cycles, or 384 bits (6 queue words) in each 64-cycle MTP of active video. Its
``SHARE`` must be at least 6 slots (0x0600) plus its markers' part, and four
such streams use about 24 of the 63 payload slots.

Size and other targets
~~~~~~~~~~~~~~~~~~~~~~

At least 70% of the lclk flops must sit behind the regional gates. On the
estimates, the gated regions have 5,300 flops (``u_cfg``, four streams and
``u_sdp``). The ungated lclk flops are those of ``u_gate_ctl`` (150),
``u_slot_mux`` (1,300) and ``u_phy_port`` (80), and the lclk halves of the
crossings. These halves are larger than the 200 flops that the unit table
gives for all crossings, because the response FIFO keeps its 512 storage
flops on its lclk write side. With them and the two handshakes' lclk halves
(about 120) the ungated count is about 2,200, and the share is 5,300 / 7,500,
about 71%. This is the thinnest margin among the targets. If the first
synthesis gives less than 70%, we will move the response FIFO's write side
behind the tile-load gate, since ``u_cfg`` writes it only while that gate is
open. That change would need the same review as any other change of the
architecture.

=============================  =========================  ========================================
Item                           Target                     Measured by
=============================  =========================  ========================================
logic cells                    nearest 50,000             every synthesis
gated share of lclk flops      at least 70%               project script on the final netlist
SLVT share                     at most 28% of instances   project script (LVT is the base flavour)
lclk insertion                 at most 350 ps             trunk report, routed, SS, with derates
skew under each regional gate  at most 80 ps              trunk report
PHY port register window       60 to 140 ps               trunk report
static IR drop                 3% of 0.63 V on each rail  sign-off, at SS
link rate                      77.6 Gb/s                  ``FIGURE link_gbps`` of the workload run
=============================  =========================  ========================================

Timing is first judged at placement against 825 ps, with scan flops, gates,
OCV and uncertainty in.
