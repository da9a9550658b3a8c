Bingley-MSTG interface
======================

The ``mstg`` block takes configuration packets on its host port, runs
``STREAMS`` test-pattern stream generators (4 in this build), and sends one
64-bit beat to the PHY in each link clock cycle in which a block is open. A
sideband responder answers topology queries on the AUX port. This document
gives everything that is seen at the ports and in the registers. The
specification gives the structure behind it.

Clocks and resets
-----------------

================ === ===== =============================================
Port             Dir Clock Function
================ === ===== =============================================
``lclk``         in        link clock, 825 ps, from the PHY transmit PLL
``lclk_rst_n``   in  async link domain reset, active low
``hclk``         in        host clock, 1250 ps
``hclk_rst_n``   in  async host domain reset, active low
``auxclk``       in        AUX clock, 10 ns
``auxclk_rst_n`` in  async AUX domain reset, active low
================ === ===== =============================================

The three clocks are asynchronous to each other. Each reset may be asserted at
any time and must then stay low for at least its minimum length (see *Resets*).

Ports
-----

PHY interface (lclk)
~~~~~~~~~~~~~~~~~~~~

===================== === =================================================================================================
Port                  Dir Function
===================== === =================================================================================================
``phy_tx_data[63:0]`` out beat; lane n on bits 16n+15:16n; 0 while ``phy_tx_valid`` is low, except in the first cycle of an lclk reset
``phy_tx_valid``      out a beat of an open block is on ``phy_tx_data``
``phy_tx_first``      out the beat is the first of its block
``phy_lane_en[3:0]``  out lane enables, from the ``LANES`` register
``phy_blk_start``     in  block-start strobe from the PCS, one cycle high
===================== === =================================================================================================

Every PHY port is registered at the port. The PHY times the interface from the
edge at its own ``lclk`` pin: inputs are sampled 536 ps after that edge and
outputs are valid within 536 ps of it.

Host port (hclk)
~~~~~~~~~~~~~~~~

======================== === =============================================================
Port                     Dir Function
======================== === =============================================================
``host_tdata[63:0]``     in  configuration beat
``host_tkeep[7:0]``      in  byte enables; must be ``8'hFF`` (see *Malformed packets*)
``host_tlast``           in  last beat of a packet
``host_tvalid``          in  beat valid
``host_tready``          out beat accepted when valid and ready are both high
``host_rsp_tdata[63:0]`` out read response
``host_rsp_tlast``       out always high with ``host_rsp_tvalid`` (responses are one beat)
``host_rsp_tvalid``      out response valid
``host_rsp_tready``      in  response accepted when valid and ready are both high
======================== === =============================================================

Both directions are AXI4-Stream. ``host_tready`` may fall while
``host_tvalid`` is low or high; the host holds a beat until it is taken.
A response is held until ``host_rsp_tready`` is high.

AUX port (auxclk)
~~~~~~~~~~~~~~~~~

===================== ===== =========================================================
Port                  Dir   Function
===================== ===== =========================================================
``aux_rx_data[7:0]``  in    sideband byte from the device under test
``aux_rx_valid``      in    byte valid (no back-pressure)
``aux_rx_last``       in    last byte of a message, with ``aux_rx_valid``
``aux_tx_data[7:0]``  out   reply byte
``aux_tx_valid``      out   byte valid
``aux_tx_last``       out   last byte of a message
``aux_tx_ready``      in    byte accepted when valid and ready are both high
===================== ===== =========================================================

Scan
~~~~

================= === =========================================================================
Port              Dir Function
================= === =========================================================================
``scan_en``       in  0 in functional mode; 1 shifts the chains and holds every clock gate open
``scan_in[7:0]``  in  chain inputs (chains 0 to 4 on lclk, 5 on hclk, 6 and 7 on auxclk)
``scan_out[7:0]`` out chain outputs; 0 in the RTL, where the chains are not yet stitched
================= === =========================================================================

``scan_en`` must be 0 in functional operation. The scan clock (10 ns) is
applied on all three clock ports in shift mode. While ``scan_en`` is 1, every
PHY output (``phy_tx_data``, ``phy_tx_valid``, ``phy_tx_first`` and
``phy_lane_en``) is held at 0. When ``scan_en`` returns to 0 the outputs show
the PHY port registers at once (combinationally). Without a clock edge in
between these are the values from before, and after a shift they are what the
chains loaded, so the PHY must be in its own test mode or held in reset during
a scan test. The path from ``scan_en`` to these outputs is not timed.

Host packets
------------

A packet is a header beat followed by the data beats of its opcode, with
``host_tlast`` on the last beat. Bits of a header that a packet does not use
are ignored.

============== ============== ==================================================================================== ===================================
``hdr[63:60]`` Packet         Header fields                                                                        Beats (header included)
============== ============== ==================================================================================== ===================================
1              register write ``hdr[11:0]`` address                                                                2
2              register read  ``hdr[11:0]`` address, ``hdr[23:16]`` tag                                            1
3              table write    (none)                                                                               5
4              tile load      ``hdr[2:0]`` stream                                                                  257
5              SDP load       ``hdr[4:0]`` SDP index, ``hdr[10:8]`` stream, ``hdr[12]`` repeat, ``hdr[13]`` enable 6
6              topology write ``hdr[3:0]`` record (0 to 7 port, 8 GUID)                                            5 for a port record, 3 for the GUID
============== ============== ==================================================================================== ===================================

Register write
  The data beat carries the value in bits 31:0. Bits 63:32 are ignored.

Register read
  The response is one beat, ``{4'h2, status[3:0], tag[7:0], 4'h0,
  address[11:0], data[31:0]}`` from bit 63 down. Status 0 is a mapped
  address and 1 an unmapped one, whose data is 0. Responses leave in the order
  of their reads. The mapped addresses are exactly those in the register
  tables below (with ``SHARE[s]`` and the stream groups only for s below
  ``STREAMS``).

Table write
  The four data beats rewrite the whole shadow payload table. Beat k (k = 0 to
  3) carries slots 16k to 16k+15, slot 16k+i in bits 4i+2:4i (bit 4i+3 is
  ignored). The entry of slot 0 is stored but never used, since slot 0 is the
  MTP header. An entry below ``STREAMS`` allocates the slot to that stream, and
  any other value (the reset value is 7) leaves it free.

Tile load
  The 256 data beats are the pixels of one 16 x 16 tile, in row order, pixel
  (x, y) at beat 16y + x, written to tile address ``{y[3:0], x[3:0]}``. A pixel
  word holds three 16-bit components, ``R = [47:32]``, ``G = [31:16]`` and
  ``B = [15:0]``; bits 63:48 are stored and ignored. ``host_tkeep`` is not
  checked on data beats of a tile load. A tile load is accepted only while its
  stream is off (``CTRL.on`` = 0) and the stream number is below ``STREAMS``;
  otherwise the whole packet is discarded, ``ERRORS.load_refused`` is set and
  ``LOAD_REFUSED_COUNT`` counts it.

SDP load
  Data beat 1 carries the SDP header bytes, HB0 in bits 7:0 up to HB3 in bits
  31:24 (bits 63:32 are ignored). Data beats 2 to 5 carry data bytes DB0 to
  DB31, DB0 in bits 7:0 of beat 2 and DB8 in bits 7:0 of beat 3. SDP k is
  stored in SDP SRAM entries 2k (header) and 2k+1 (data), and its descriptor
  (``SDP_DESC[k]``) takes the stream, repeat and enable bits of the header.
  An SDP index of 0 to 31 is valid; the stream is not checked here.

Topology write
  A port record is 32 bytes in four data beats, byte 0 in bits 7:0 of beat 1
  and byte 8 in bits 7:0 of beat 2. The GUID is 16 bytes in two beats, in the
  same byte order. A record number above 8 makes the packet malformed.

A tile load, a table write and an SDP load never wait on the state of the
streams or the multiplexer. A register write to a stream register is carried
out whether the stream runs, is stopped at high water or is off.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet other than a tile load is malformed when its opcode is not 1 to 6,
when ``host_tlast`` comes on another beat than its last (early or late), when
any beat has ``host_tkeep`` other than ``8'hFF``, or when a topology record
number is above 8. A malformed packet is dropped whole, up to and including
its ``host_tlast``: nothing of it is written and no response is sent.
``ERRORS.malformed`` is set and ``MALFORMED_COUNT`` counts it.

A tile load whose ``host_tlast`` comes early writes the pixels up to it and
stops. One whose ``host_tlast`` is missing on beat 257 writes all 256 pixels
and discards the beats that follow, up to and including the next
``host_tlast``. Either sets ``ERRORS.length`` and counts in
``LENGTH_ERR_COUNT``. The tile is then partly new. The beat that carries an
early ``host_tlast`` is itself a pixel, and a tile load with ``host_tlast``
on its header writes nothing. The header's ``host_tkeep`` is not checked. A
refused tile load counts only as refused, whatever its length. Each malformed
or cut packet is counted once.

Registers
---------

Registers are 32 bits wide, addressed by a 12-bit word address. Bits 11:8 of
the address select a group. A write to a read-only register, or to an unmapped
address, is ignored. Reserved bits read as 0. All registers reset to 0 under
``lclk_rst_n`` unless a reset value is given. An error bit that is set and
written with 1 in the same cycle stays set, and two refusals in one cycle (a
table write and a trigger) count 2.

Global group (0x000)

======== ======================= ==== ==========================================================
Address  Name                    Type Fields
======== ======================= ==== ==========================================================
0x000    ``ID``                  RO   32'h4D535447
0x001    ``STATUS``              RO   [0] swap pending, [1] active table (0 or 1), [11:8] ``STREAMS``
0x002    ``ALLOC``               W    writing 1 to bit 0 is the allocation-change trigger; reads 0
0x003    ``LANES``               RW   [3:0] ``phy_lane_en``
0x004    ``ERRORS``              W1C  [0] malformed, [1] length, [2] refused, [3] load_refused
0x005    ``MALFORMED_COUNT``     RO   [15:0], saturates at 16'hFFFF
0x006    ``LENGTH_ERR_COUNT``    RO   [15:0], saturates
0x007    ``REFUSED_COUNT``       RO   [15:0] table writes and triggers refused, saturates
0x008    ``LOAD_REFUSED_COUNT``  RO   [15:0] tile loads refused, saturates
0x009    ``REVISION``            RO   [7:0] metal revision, [15:8] base revision
0x010+s  ``SHARE[s]``            RW   [13:0] stream s's share in slots per MTP, 6.8 fixed point
======== ======================= ==== ==========================================================

``phy_lane_en`` shows a write of ``LANES`` before a read queued behind that
write is carried out.

``REVISION`` tells software which layout it talks to. The base revision is
set in the RTL, and the metal revision changes only with a metal-only fix.
Release 4.0 reads 32'h00004000 (base 8'h40, metal 8'h00). Releases 2.0, 2.1
and 3.0 read 32'h00002000, 32'h00002001 and 32'h00003000, so any value with a
base revision of 8'h40 comes from the release 4.0 layout or a metal-only fix
on it. The value is
also the register's reset value. It is a constant, so a read in the first
cycle after any reset ends returns the same value.

Stream group s (base 0x100 x (s+1), s below ``STREAMS``)

======== ============ ==== ===============================================================
Offset   Name         Type Fields
======== ============ ==== ===============================================================
0x00     ``CTRL``     RW   [0] on, [12:8] bpc (6 to 16; reset value 8)
0x01     ``M``        RW   [23:0] rate numerator
0x02     ``N``        RW   [23:0] rate denominator
0x03     ``HTOTAL``   RW   [11:0] pixels per line
0x04     ``HACTIVE``  RW   [11:0] active pixels per line
0x05     ``VTOTAL``   RW   [11:0] lines per frame
0x06     ``VACTIVE``  RW   [11:0] active lines per frame
0x07     ``QSTATUS``  RO   [7:0] queue level in words, [8] running
======== ============ ==== ===============================================================

SDP group (0x600)

======== ================= ==== ==========================================================
Address  Name              Type Fields
======== ================= ==== ==========================================================
0x600+k  ``SDP_DESC[k]``   RW   [2:0] stream, [4] repeat, [8] enable (k = 0 to 31)
======== ================= ==== ==========================================================

Sideband group (0x700)

======== ================ ==== ===========================================================
Address  Name             Type Fields
======== ================ ==== ===========================================================
0x700    ``SB_COUNT0``    RO   [7:0] CRC4 errors, [15:8] CRC8 errors, [23:16] dropped, [31:24] replies
0x701    ``SB_COUNT1``    RO   [7:0] well-formed requests answered or refused with a NAK
======== ================ ==== ===========================================================

The sideband counters count modulo 256 in the AUX domain. Their copy in the
link domain follows within 1 us. ``auxclk_rst_n`` or ``lclk_rst_n``
clears the copy.

A value of ``CTRL.bpc`` below 6 is used as 6 and a value above 16 as 16; the
register reads back as written.

Stream operation
----------------

A stream runs in each cycle in which ``CTRL.on`` is 1 and its queue level is
below the high-water mark of 120 words (the queue holds 128). A write
already in the pipeline completes after the stream stops, so the level can
reach 121. In each cycle
in which it runs, its rate accumulator ``acc`` (25 bits) takes ``acc + M``;
when ``acc + M >= N`` it takes ``acc + M - N`` instead and the stream produces
one pixel. ``M`` must not exceed ``N``, and ``N`` must not be 0. A write of
``M`` or ``N`` reaches the accumulator from the second cycle after the stream
takes the write, so for a write at edge k the step at k+4 is the first to use
the new value (a start written at edge k makes its first step at k+3).

Each pixel advances the video timing by one position: ``h`` counts 0 to
``HTOTAL``-1 and then ``v`` advances, counting 0 to ``VTOTAL``-1. A position
with ``h < HACTIVE`` and ``v < VACTIVE`` is active. ``HTOTAL`` must be at least
``HACTIVE`` + 3, ``VTOTAL`` at least ``VACTIVE`` + 1, and both actives at least 1.

An active pixel reads tile address ``{v[3:0], h[3:0]}``, so the tile repeats
every 16 pixels and 16 lines. At ``b`` bits per component the pixel value is
the 3b-bit ``{R[15:16-b], G[15:16-b], B[15:16-b]}``. Pixel values are packed
into 64-bit queue words least significant bit first: the first pixel of a
line starts at bit 0 of a word, and a pixel that does not fit in the current
word continues at bit 0 of the next. The positions after the last active
pixel of a line carry no pixel. At the first of them (``h = HACTIVE``) a
partly filled word is written with its unused upper bits 0. At the second the
horizontal blanking marker is written. On the last active line
(``v = VACTIVE``-1) the third writes the vertical blanking marker.

================= ============================================================= ===
Queue word        Value                                                         Tag
================= ============================================================= ===
pixel data        packed pixels                                                 0
horizontal marker ``64'hB5B5_B5B5_0000_0000`` plus ``v`` in bits 11:0           1
vertical marker   ``64'hB6B6_B6B6_0000_0000`` plus the frame count in bits 15:0 2
================= ============================================================= ===

The frame count counts vertical markers modulo 65,536, and the first
vertical marker after a start carries 0. So a frame of a
stream is, in its queue, for each active line ``v``: the line's
``ceil(3b x HACTIVE / 64)`` data words, then the horizontal marker; and after
the last line's marker, the vertical marker.

Writing ``CTRL`` with ``on`` = 0 stops the stream at once and clears its
timing, accumulator, frame count and partly filled word. The positions made
in the last five cycles in which the stream ran, counting the cycle that
takes the stop, are dropped with the partly filled word. Every word
completed before them is written into the queue by the edge after the stop.
This is over before a read queued behind the write samples ``QSTATUS``, so
once ``QSTATUS`` shows the queue empty no word of the stopped run is left. Words in the queue are still sent. Setting ``on`` to 1 starts the stream at ``h = 0``,
``v = 0`` with ``acc = 0``; writing ``CTRL`` with ``on`` = 1 to a stream that
is already on changes only its bpc and does not restart it. Other register writes take effect at once and
never disturb a pixel already read. The bpc is taken at the first position of
each line (``h = 0``), so a change applies from the next line that starts.
A write of ``HTOTAL`` at or below the present ``h`` of a running stream ends
the line at its next position, and a write of ``VTOTAL`` at or below the
present ``v`` ends the frame at the end of that line.

Link output
-----------

A block is 8 beats, and a transport packet (MTP) is 64 beats, one beat a
slot. Slot 0 of each MTP is the MTP header, and slots 1 to 63 follow the
active payload table.

If ``phy_blk_start`` is sampled high at lclk edge k, the block's first beat is
driven from edge k+3 with ``phy_tx_first`` high, and its beats 1 to 7 from
edges k+4 to k+10, each with ``phy_tx_valid`` high. A strobe sampled at edges
k+1 to k+7 is ignored. While no block is open, ``phy_tx_valid``,
``phy_tx_first`` and ``phy_tx_data`` are 0 and the multiplexer keeps its
place in the MTP. With a strobe every 8 cycles every cycle carries a beat, so
the link rate is 64 bits x 1.2121 GHz = 77.6 Gb/s, of which the stream and SDP
payload is at most 63/64, or 76.4 Gb/s.

The MTP header is ``{16'h4D54, count[15:0], act, 6'b0, table, 24'h0}`` from
bit 63 down, where ``count`` counts MTPs from 0 modulo 65,536, ``table`` is
the active table (0 or 1) and ``act`` is 1 in the first MTP after a swap.

A slot whose table entry is free carries 0. A slot allocated to stream s
carries, in order of priority:

1. the next beat of an SDP of stream s being sent, if it is ready;
2. stuffing (``64'hF7F7_F7F7_F7F7_F7F7``) while an SDP of stream s is being sent
   and its next beat is not yet ready;
3. the next queue word of stream s, if the stream has whole credit left in this
   MTP and a word is ready;
4. stuffing.

Each queue word taken uses one unit of credit. At each MTP's slot 0, stream s
takes ``acc_s = frac(acc_s) + SHARE[s] / 256`` and its whole credit for the
MTP is ``floor(acc_s)``. Credit not used by the end of the MTP is lost; the
fraction is carried. A stream with ``SHARE[s]`` of 11.25 slots (0x0B40) thus
sends 11, 11, 11 and 12 words in four MTPs whose queue never runs short, if it
has that many slots. SDP beats use no credit. Words of a stream that is off
still leave as long as they are queued. ``acc_s`` is cleared by
``lclk_rst_n`` only.

Table swap
~~~~~~~~~~

A table write fills the shadow table. Writing 1 to ``ALLOC`` bit 0 sets
``STATUS.swap pending``. At the next slot 0 that the multiplexer builds after
that, the tables swap: that MTP's header has ``act`` set and the new
``table``, and its slots 1 to 63 follow the new active table. The pending bit
clears at the swap. A table write or a trigger that arrives while the pending
bit is set is refused: nothing changes, ``ERRORS.refused`` is set and
``REFUSED_COUNT`` counts it. The old active table becomes the shadow table,
so a new table write is needed before the next trigger unless the old
allocation is wanted back. Triggers and table writes that land in the same
cycle as the swap are taken after it, so they are refused only while the bit
reads 1.

SDP insertion
~~~~~~~~~~~~~

When the vertical marker of stream s leaves in a slot, each SDP k whose
descriptor is enabled with stream s is due, in order of k. The due SDPs are
sent one after another in the following slots of stream s, each as six beats:

====== =================================================================
Beat   Content
====== =================================================================
0      ``{32'h0, HB3, HB2, HB1, HB0}``
1      ``{32'h0, PB3, PB2, PB1, PB0}``
2 to 5 DB0 to DB31, eight bytes a beat, DB0 in bits 7:0 of beat 2
====== =================================================================

``PBn`` is the CRC-8 of the single byte ``HBn`` with the polynomial
x^8 + x^2 + x + 1, an initial value of 0 and no reflection, so HB = 8'h01
gives PB = 8'h07 and HB = 8'h80 gives PB = 8'h89. An SDP whose descriptor has
``repeat`` = 0 clears its ``enable`` once it has been sent, and one with
``repeat`` = 1 is sent after every vertical marker. When the descriptor of an
SDP that is due or being sent is written (by ``SDP_DESC`` or an SDP load), a
write that comes after the SDP's fetch has begun is kept as written, so a new
``enable`` survives the send. Otherwise the clear takes the ``repeat`` that
the descriptor has when the SDP has been sent. While SDPs of stream s are
due, no queue word of stream s is sent. The header and data of one SDP are
read together, so an SDP that is loaded while it is being sent leaves wholly
old or wholly new. An SDP load that arrives while SDPs are due is stored at
once; it is sent after the next vertical marker if it was not yet due.
The due set is taken when the marker leaves: an SDP enabled after that waits
for the next marker, and one disabled after that is still sent. SDPs are
fetched one at a time for the whole block, so when SDPs of several streams are
due they are sent one after another, lowest stream first, and an SDP whose
stream has no slots in the active table holds back the SDPs of the other
streams until it is sent. With no other SDP being fetched or sent and no SDP
load being stored, the header beat is ready 7 lclk cycles after the marker's
slot, so the first slot of the stream 7 or more cycles after the marker
carries it. An SDP load being stored delays the header by up to 2 cycles. The
stream's slots before the header carry stuffing.

Sideband responder
------------------

Sideband messages are bytes on ``aux_rx_*``, from the first byte after reset
or after an ``aux_rx_last`` to the next ``aux_rx_last``. The header is:

====== ==================================================================
Byte   Content
====== ==================================================================
0      ``{LCT[3:0], LCR[3:0]}``
1..R   relative address, ``R = floor(LCT / 2)`` bytes
R+1    ``{broadcast, path, body_length[5:0]}``
R+2    ``{SOMT, EOMT, 1'b0, seqno, CRC4[3:0]}``
====== ==================================================================

CRC4 uses x^4 + x + 1 with an initial value of 0 over the header's nibbles,
most significant nibble of byte 0 first and bits most significant first, up to
and excluding the CRC4 nibble. The body is ``body_length`` bytes, the last of
which is the CRC8 of the others, with x^8 + x^7 + x^6 + x^4 + x^2 + 1, an
initial value of 0 and bits most significant first.

A message is well formed when its header CRC4 and body CRC8 are right, its
byte count is the header's length plus ``body_length``, it has ``LCT`` = 1,
``broadcast`` = 0, ``path`` = 0, ``SOMT`` = 1 and ``EOMT`` = 1, and it is at
most 64 bytes. Its first body byte is the request. A CRC4 error counts in
``SB_COUNT0[7:0]`` and a CRC8 error (with a good CRC4) in ``SB_COUNT0[15:8]``.
Each failed message counts once, judged at its last byte in this order: a CRC4
error, then a CRC8 error, then dropped. A message that ends before its CRC4
byte, or whose ``body_length`` is 0 or longer than the bytes that follow the
header, is dropped; one with more bytes than the header states and a wrong
byte where the CRC8 should be counts as a CRC8 error. Bit 5 of the last header
byte and ``LCR`` are not checked.

A well-formed message whose request is 8'h01 (LINK_ADDRESS) or 8'h10
(ENUM_PATH_RESOURCES) is answered when it ends with no reply pending or being
sent. A reply is being sent up to the edge at which its last byte is taken,
and a request whose last byte is sampled at the edge before that one, or
later, is answered. One that ends earlier is dropped. LINK_ADDRESS takes ``body_length`` 2 and ENUM_PATH_RESOURCES 3, and the
low nibble of the port byte is ignored. A request with another
``body_length`` is refused with the one-message NAK body ``{8'h80 | request,
GUID[0..15], 04, 00}``, that is ``81`` for LINK_ADDRESS and ``90`` for
ENUM_PATH_RESOURCES. Reason 04 is the one of the NAK for an absent port, so
for ENUM_PATH_RESOURCES the two NAKs are the same bytes. The bytes between
the request and the CRC8 of such a message count in the CRC8 and are otherwise
ignored. ``SB_COUNT1`` counts well-formed requests, answered or refused, when
they are taken, and ``SB_COUNT0[31:24]`` counts reply messages sent (one for
each ``aux_tx_last``).

A message that is well formed but for its body CRC8 is refused with the NAK
body ``{8'h80 | request, GUID[0..15], 03, 00}`` when its first body byte is
8'h01 or 8'h10, its ``body_length`` is at least 2, and no reply is pending or
being sent. Reason 03 is CRC_FAILURE among the NAK reasons of the DisplayPort
1.2 sideband messages. The CRC failure takes precedence, so a LINK_ADDRESS of
the wrong length or an ENUM_PATH_RESOURCES for an absent port gets reason 03
and never 04 when its CRC8 is wrong. The message counts once, as a CRC8 error
in ``SB_COUNT0[15:8]`` and not in ``SB_COUNT1``, and its NAK message counts
in ``SB_COUNT0[31:24]`` when the NAK's last byte is taken. A source whose
request was corrupted on the AUX channel can then send it again at once
instead of waiting out its reply time-out.

Every other message gets no reply. The table gives the reply and the counter
of every case:

==================================================================== ============================== ====================
Message                                                              Reply                          Counted in
==================================================================== ============================== ====================
request ``01``, ``body_length`` 2                                    LINK_ADDRESS reply             ``SB_COUNT1``
request ``01``, ``body_length`` 3 to 61                              NAK ``81``                     ``SB_COUNT1``
request ``10``, ``body_length`` 3                                    ENUM_PATH_RESOURCES reply,     ``SB_COUNT1``
                                                                     or NAK ``90`` (port absent
                                                                     or above 7)
request ``10``, ``body_length`` 2 or 4 to 61                         NAK ``90``                     ``SB_COUNT1``
request ``01`` or ``10``, ``body_length`` 2 to 61, body CRC8 wrong,  NAK ``81`` or ``90``           ``SB_COUNT0[15:8]``
otherwise well formed, no reply pending or sent                      (reason 03)
any other request                                                    none                           ``SB_COUNT0[23:16]``
``body_length`` 0                                                    none                           ``SB_COUNT0[23:16]``
``body_length`` 1 (the body is the CRC8 alone, 8'h00)                none                           ``SB_COUNT0[23:16]``
more than 64 bytes (``body_length`` above 61), body CRC8 right       none                           ``SB_COUNT0[23:16]``
a well-formed request while a reply is pending or sent               none                           ``SB_COUNT0[23:16]``
header CRC4 wrong                                                    none                           ``SB_COUNT0[7:0]``
body CRC8 wrong, header right, in any other case                     none                           ``SB_COUNT0[15:8]``
==================================================================== ============================== ====================

A body of one byte holds no request byte, since that byte is the CRC8, whose
value over an empty body is 8'h00. Such a message is dropped, and one whose
only body byte is 8'h01 or 8'h10 counts as a CRC8 error and gets no NAK.
Releases up to 1.2 dropped a request of the wrong length unanswered, and
releases up to 2.0 answered no request whose body CRC8 was wrong.

=================== ========================= ======================================================================================
Request             Body                      Reply bodies
=================== ========================= ======================================================================================
LINK_ADDRESS        ``01``                    ``{01, GUID[0..15], ports}``, then one message for each present port
ENUM_PATH_RESOURCES ``10, {port[3:0], 4'h0}`` ``{10, {port, 4'h0}, PBN_full[15:8], PBN_full[7:0], PBN_avail[15:8], PBN_avail[7:0]}``
wrong length        ``01`` or ``10``, then    ``{8'h80 | request, GUID[0..15], 04, 00}``
                    any bytes
CRC8 wrong          ``01`` or ``10``, then    ``{8'h80 | request, GUID[0..15], 03, 00}``
                    any bytes
=================== ========================= ======================================================================================

Byte 0 of a port record is ``L``, the length of that port's part of the
LINK_ADDRESS reply (0 to 27, 0 for an absent port); bytes 1 to L are that
part as sent. Bytes 28 and 29 are the port's full PBN and bytes 30 and 31 its
available PBN, most significant byte first. ``ports`` is the number of records
with ``L`` not 0, and each present port's message body is its ``L`` bytes, in
order of port number. A record with ``L`` above 27 is sent as 27 bytes. An ENUM_PATH_RESOURCES for a port above 7 or an absent
port is answered by the NAK body ``{90, GUID[0..15], 04, 00}``.

Each reply message has the header ``{8'h10, {2'b00, body_length}, {SOMT,
EOMT, 1'b0, seqno, CRC4}}`` with the request's ``seqno``, SOMT on the first
message of the reply and EOMT on the last, and the body's CRC8 as its last
byte. ``aux_tx_last`` marks the last byte of each message. A reply starts
within 8 auxclk cycles of the request's last byte, unless a topology packet is
being written (below).

The topology table (GUID and eight port records) is not cleared by any reset;
it holds what was last written. A topology packet reaches the AUX domain as
two or four 64-bit writes. No reply starts between the first and the last
write of a packet, and the first write of a packet waits until a reply being
sent has ended, so a reply never mixes two states of one record or of the
GUID. A request that completes meanwhile is answered after the last write.

Resets
------

Each reset clears its own domain and both halves of every crossing that it
touches. A port accepts no transfer until both halves of the crossing behind
it are out of reset. Each reset must be held low for at least its minimum
length, in which every clock that it clears must run:

================ =================================== ==========================
Reset            Minimum length                      Clocks that must run
================ =================================== ==========================
``lclk_rst_n``   40 ns (4 auxclk, 32 hclk, 49 lclk)  lclk, hclk, auxclk
``hclk_rst_n``   8 ns (6 hclk, 10 lclk)              hclk, lclk
``auxclk_rst_n`` 40 ns (4 auxclk, 49 lclk)           auxclk, lclk
================ =================================== ==========================

A reset reaches a domain's logic at most 4 of its clock cycles after the
reset pin falls, and the logic leaves reset 4 cycles after the pin rises (two
synchronizer stages and two ordinary stages). Ports open within 8 cycles of
the slowest clock of the crossing after that. A host beat taken in the cycles
between the pin falling and the reset reaching the host interface is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Reset alone
     - Link domain and PHY
     - Host and AUX ports
   * - ``lclk_rst_n``
     - every register, table, stream, counter and queue pointer cleared; ``phy_tx_*`` and ``phy_lane_en`` 0; tiles, SDP SRAM and topology are kept
     - ``host_tready`` low while the ingress FIFO is in reset; a response not yet sent is lost; after it ``mstg`` discards the rest of a packet that the host was in the middle of, up to its ``host_tlast``. The sideband keeps running; a topology packet cut by the reset may leave its record partly written
   * - ``hclk_rst_n``
     - registers, streams and PHY output unchanged; a packet still arriving is dropped (a tile load stops with its tile partly written), while one wholly received (an SDP load or a topology packet being sent on) is finished; a response not yet sent is lost
     - ``host_tready`` and ``host_rsp_tvalid`` low; both FIFOs cleared. The host must start again with a header beat after this reset
   * - ``auxclk_rst_n``
     - registers, streams and PHY output unchanged; the sideband counter copy cleared
     - ``aux_tx_valid`` low; message state, reply and counters cleared; topology table kept; a topology packet cut by the reset may leave its record partly written, and replies wait for the last write of that packet, which still lands

After a reset that clears either side of the ingress FIFO in the middle of a
packet, the parser starts again at a header. A tile load cut by a reset is
not counted as a length error. A strobe sampled at the fifth lclk edge after
``lclk_rst_n`` rises, or later, opens a block, and an earlier one is ignored. Where the host was still sending
that packet (``lclk_rst_n`` alone), the beats up to and including its
``host_tlast`` are taken and discarded.

Where requests meet
-------------------

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
table write or trigger while a swap is pending   refused and counted (see *Table swap*)
register write to a stream stopped at high water carried out at once; the stream stays stopped
register read of a register being written        packets are carried out in order, so a read after a write returns the new value
tile load to a stream that is on                 refused and counted; the tile is unchanged
SDP load of an SDP being sent                    the SDP leaves wholly old or wholly new
SDP load and an SDP read in the same cycle       the load is written first; the read follows
topology write during a reply                    the reply ends first; the write then lands
request during a topology packet                 answered after the packet's last write
trigger in the cycle of a swap                   taken after the swap, so it is refused only while the pending bit reads 1
two resets together                              the outcome of each reset alone, both applied
================================================ ==============================================
