Release 2.1 metal-only fix
==========================

Release 2.1 answers a sideband request whose body CRC8 is wrong with a NAK
of reason 03 (*Bingley-MSTG interface*, section *Sideband responder*, as the
patched copy gives it) and reads ``REVISION`` as 0x00002001. The change is
made on release 2.0's base layers: fifteen spare cells of the sideband, one
of them a flop, are wired to the logic in metal and vias, metal revision bit
0 moves from its pair's TIELO to its TIEHI, and no cell is added, moved,
resized or removed. This document is the plan of that fix and the record of
how each point was found.

The tree (``rtl/``, ``model/``, ``tb/``, ``doc/`` and the flow) stays
release 2.0, and ``make final`` builds release 2.0's routed database from it.
``eco/crcnak/`` holds the fix: the RTL, model, testbench and specification
changes as patches, the fix stage's scripts and their make rules. make
applies the patches to a copy under the build folder and never to the tree,
and the fix has its own sign-off configuration, ``signoff/mstg_crcnak.toml``.
Where this plan says "the patched RTL", it means that copy.

The RTL change
--------------

The RTL change in ``mstg_sideband`` was written so that it maps onto the base
netlist with few gates. The accept term keeps every check of a well-formed
message but the CRC8 (``framed``) and now also takes a bad CRC8 when
``body_length`` is at least 2. A CRC-bad request is refused the way a request
of the wrong length is, by setting the top bit of ``reply_port`` when it is
taken, so the reply start picks the NAK layout. One new register,
``reply_crc``, holds ``!crc8_good`` from the same accept, and body byte 17 of
the NAK layout is 8'h03 with it set and 8'h04 without. The counters are not
changed in the RTL. A CRC-bad message has ``body_fault`` set, which the
counter chain tests before ``accept``, so it counts as a CRC8 error and never
in ``answered`` or ``dropped``. ``METAL_REVISION`` is 8'h01.

============================ ===================================================== ==================================================
Term                         Release 2.0                                           Release 2.1
============================ ===================================================== ==================================================
accept                       ``framed & crc8_good``, known request, not busy       ``framed & (crc8_good | body_length > 1)``, known request, not busy
``reply_port[3]`` at accept  ``request_port[3] & !request_link | !length_right``   the same ``| !crc8_good``
``reply_crc`` at accept      (no register)                                         ``!crc8_good``
NAK body byte 17             8'h04                                                 ``reply_crc ? 8'h03 : 8'h04``
metal revision bit 0         TIELO                                                 TIEHI
============================ ===================================================== ==================================================

Registers that change
---------------------

``make fix-plan`` synthesizes release 2.0's RTL (the tree's) and the patched
RTL to gates with the registers named as the flow's synthesis names them,
and evaluates both, and release 2.0's final netlist, over random register
states (``scripts/fix_plan.py``). Random states rarely meet all the message
checks, so blocks of the states hold them, with the CRC8 bad and body
lengths 1, 2, 3 and above, and the NAK byte at body index 17. The base
netlist pairs every register of the sideband and of ``u_cfg`` by name, and
each has the next state of release 2.0's RTL. In the patched RTL 15 of them
change: ``reply_pending``, ``reply_link``, ``reply_seqno`` and
``reply_port[3:0]`` (through accept), the new ``reply_crc``,
``aux_tx_data[2:0]`` and ``tx_crc8`` bits 2, 4 and 6 (the NAK byte), and
``u_cfg.rsp_value[0]`` (the ``REVISION`` read). The rest of the block does
not change.

The same run answers the question of review row R14.6. The accept net of
the base netlist (``_026804_``, the OR5x1 on QN of ``message_end``) is the
enable of ``answered`` itself, and of ``dropped``: synthesis used the fact
that accept implies a good CRC8. Widening accept in place would count the
CRC NAK in ``SB_COUNT1``, so the fix keeps release 2.0's accept for the
counters as a separate net.

How the points were found
-------------------------

Every register keeps its RTL name in the final netlist, while synthesis
numbers most gates and nets. A point of the fix is therefore reached from
named registers through the connections: the net on a register's QN pin,
the one gate of a given cell type that has that net on a given pin (and
other named nets on other pins, where one pin is not enough), and that
gate's output. ``scripts/fix_plan.py diff`` found the nets that carry the RTL
signals by their values over the register states, and the cones of those
nets were read to choose the points. The fix stage (``eco/crcnak/fix.tcl``)
finds each point by the same query on the database and stops if a step
finds no pin or more than one, or a gate of another type. It prints the name
that each query gave. On release 2.0's base these are:

=================== ================= ================================================================================
Point               Base name         Query
=================== ================= ================================================================================
``crc8_bad``        _000016_          QN of ``crc8_good``
``crc8_good``       _029888_          output of the INVx1 on ``crc8_bad``
``accept_n``        _026804_          output of the OR5x1 with QN of ``message_end`` on B
``checks``          _067246_          OR5x1 with ``crc8_bad`` on D, whose output is pin C of the accept gate
``length1_n``       _008873_ and on   QN of ``body_length[1]`` to ``body_length[5]``
``accept_buffered`` net8668           pin A of the NOR2x1 behind the AO21x1 that drives D of ``reply_port[3]``
``port3_keep_n``    _048048_          pin B of that NOR2x1, the complement of the ``reply_port[3]`` term
``byte0``           _023577_          ``tx_byte[0]``, pin A2 of the OA21x2 that drives D of ``aux_tx_data[0]``
``byte1_n``         _024157_          ``!tx_byte[1]``, pin A2 of the AOI21x1 that drives D of ``aux_tx_data[1]``
``byte2_n``         _024628_          ``!tx_byte[2]``, pin A2 of the AOI21x1 that drives D of ``aux_tx_data[2]``
``nak17_n``         _024619_          OR3x1 with QN of ``msg_layout[1]`` on A, buffered QN of ``msg_layout[0]`` on B
                                      and an inverted AND2x2 (``tx_index == 20``) on C
``tx_final``        _022851_          pin B of the NAND2x1 behind the hold of ``aux_tx_last``, an AND4x1
=================== ================= ================================================================================

The loads of ``accept_n`` are sorted by the registers that they reach: four
reach only the reply registers (``reply_pending``, ``reply_link``,
``reply_seqno`` and ``reply_port``), and five reach only ``answered`` and
``dropped``. A load that reaches both kinds stops the stage.

The fix
-------

The accept term's D input, ``crc8_bad``, becomes ``!crc8_good &
body_length < 2`` (``crcnak_crc8_fault``), so ``accept_n`` is the accept of
release 2.1. The five counter loads move to ``crcnak_accept_good_n``, the
NAND of the new accept and ``crc8_good``, which is release 2.0's accept in
every state. The NOR2x1 that gave ``accept & term`` to ``reply_port[3]`` is
bypassed by an AOI21 that adds ``!crc8_good``, and its output is left
unloaded. The flop that holds ``reply_crc`` loads ``crc8_bad`` on SI when the
new accept is on SE and holds its state through D and a spare inverter (next
section). At body index 17 of the NAK layout with ``reply_crc`` set,
``crcnak_reason`` is 1. In every state with that term set, release 2.0's byte
is 8'h04, so each of the three low bits becomes its own net XOR the term,
and the three loads of each bit (the gate before its ``aux_tx_data`` flop and
two gates of the ``tx_crc8`` update) move to the new net.

``crc8_good`` and ``crc8_bad`` reach the spares through an inverter and a
buffer of group 44 on QN of ``crc8_good``. The first layout took the
register's own QN and INVx1 (``_029888_``), which then drove some 150 µm of
new wire to both groups, and sign-off found six pins of the INVx1's net over
the 320 ps slew limit at SS (worst 350 ps, on the AOI21 of group 46).

Seven cells of group 44 (nearest the accept term, about 35 µm from it) build
the accept terms, and eight of group 46 (beside the reply registers and the
transmit byte) build the rest. Every other spare stays tied and unloaded.

=========================  ========  ==============  ================================================  ===================================
Spare                      Cell      Place (µm)      Inputs                                            Output net, loads
=========================  ========  ==============  ================================================  ===================================
``spare_g44_INVx2_1``      INVx2     69.66, 123.12   ``crc8_bad``                                      ``crcnak_crc8_good``, 3 loads
``spare_g44_BUFx2_0``      BUFx2     71.17, 122.31   ``crc8_bad``                                      ``crcnak_crc8_bad``
``spare_g44_NAND3x1_0``    NAND3x1   69.39, 121.77   QN ``body_length[1]``, ``[2]``, ``[3]``           ``crcnak_length13``
``spare_g44_NAND2x1_0``    NAND2x1   70.09, 122.58   QN ``body_length[4]``, ``[5]``                    ``crcnak_length45``
``spare_g44_NOR3x1_0``     NOR3x1    70.25, 121.77   ``crcnak_length13``, ``crcnak_length45``,         ``crcnak_crc8_fault``, to
                                                     ``crcnak_crc8_good``                              ``checks``/D
``spare_g44_INVx2_0``      INVx2     67.77, 121.23   ``accept_n``                                      ``crcnak_accept``
``spare_g44_NAND2x1_1``    NAND2x1   68.26, 121.50   ``crcnak_accept``, ``crcnak_crc8_good``           ``crcnak_accept_good_n``, 5 counter
                                                                                                       loads
``spare_g46_AOI21x1_0``    AOI21x1   108.54, 102.87  ``port3_keep_n``, ``crcnak_crc8_good``,           ``crcnak_port3_take``, to the AO21
                                                     ``accept_buffered``                               of ``reply_port[3]``
``spare_g46_SDFHx1_0``     SDFHx1    106.65, 101.52  SE ``crcnak_accept``, SI ``crcnak_crc8_bad``,     ``crcnak_reply_crc_n`` (QN)
                                                     D ``crcnak_reply_crc``, auxclk leaf 44
``spare_g46_INVx2_0``      INVx2     107.78, 102.06  ``crcnak_reply_crc_n``                            ``crcnak_reply_crc``
``spare_g46_NOR3x1_0``     NOR3x1    108.27, 102.60  ``crcnak_reply_crc_n``, ``nak17_n``,               ``crcnak_reason``
                                                     ``tx_final``
``spare_g46_INVx2_1``      INVx2     109.46, 102.06  ``crcnak_reason``                                 ``crcnak_reason_n``
``spare_g46_XOR2x2_0``     XOR2x2    109.67, 101.79  ``byte0``, ``crcnak_reason``                      ``crcnak_tx_byte0``, 3 loads
``spare_g46_XNOR2x2_0``    XNOR2x2   107.35, 101.79  ``byte1_n``, ``crcnak_reason_n``                  ``crcnak_tx_byte1_n``, 3 loads
``spare_g46_AO22x1_0``     AO22x1    108.43, 102.33  ``crcnak_reason`` twice, ``byte2_n`` twice        ``crcnak_tx_byte2_n``, 3 loads
=========================  ========  ==============  ================================================  ===================================

All spares are named ``u_sideband.spare_g<group>_<cell>_<index>``, and the new
nets ``u_sideband.crcnak_*``, so both can be found in the netlist that
integration receives.

The flop and its polarity
-------------------------

ASAP7's SDFH has only QN. Every flop of the base stores its register's RTL
value and drives its complement on QN, and sign-off pairs it with the RTL by
its instance name. The spare flop does the same: it stores ``reply_crc``, so
its QN net, ``crcnak_reply_crc_n``, carries ``!reply_crc``, which the reason
NOR takes directly, and the inverter on D gives ``reply_crc`` back to hold
the state. The spare's own output net (``spare_g46_SDFHx1_0_q``) is removed.

The plan (review row R14.4) was to name the QN net after the register, so
that sign-off would pair it by name. On a QN-only flop that cannot satisfy
both of sign-off's comparisons. With the QN net named ``u_sideband.reply_crc``
and the flop storing ``reply_crc``, ``equiv`` passed and ``rtl`` found
``reply_crc``, ``aux_tx_data[2:0]`` and three ``tx_crc8`` bits different. With
the flop storing the complement, so that the named net carried
``reply_crc``, ``rtl`` passed and ``equiv`` found ``aux_tx_data[2:0]`` and the
``tx_crc8`` bits different. ``equiv`` takes a flop's state for the register
that its output net names, and ``rtl`` the net's value. With a QN net of no RTL
name and the flop storing ``reply_crc``, both pass, pairing the flop by
function. ``scripts/fix_plan.py verify`` pairs it by instance
(``FIX_PLAN_PAIRS``).

The flop stays off the scan chains (review row R14.1). The hand-off's chain
view refuses a spare flop on a chain, and the spare list's read-back refuses
a wired spare with an input on a tie net, so every input goes to logic: SE
is the load enable, SI the new value and D the flop's own state through an
inverter. The flop is not scanned, so its state cannot be set or observed through the
chains, and the faults of its pins and of the reason gates can be tested only
through functional paths from scanned flops (``reply_crc`` feeds the reply
byte, which feeds ``aux_tx_data`` and ``tx_crc8``, both scanned). No
test-coverage figure is computed for this block, so the effect is stated
here and not measured.

Revision bit 0
--------------

The bit net ``u_cfg.g_revision[0].u_bit.level`` moves from the pair's
``u_tielo`` to its ``u_tiehi``, which is beside it in the revision group. The
TIELO keeps a new unloaded net, ``u_cfg.g_revision[0].u_bit.tie_low``, as the
patched RTL's synthesis names it, and the TIEHI's old unloaded net is
removed. Both cells, and the bit net, stay dont_touch.

Routing and timing
------------------

The fix changes 37 nets: 16 new nets, 16 nets whose pins change and 5 tie
nets that lose spare inputs, and it removes 2 nets that had no wires. The
new unloaded net of revision bit 0's TIELO has no wire, so 36 nets are
routed. Their old wires are removed, the global router routes them
incrementally, and the detailed router connects them.

The detailed router also moves two wires of other nets, ``_006785_`` and
``_057786_``, near 40, 124 µm. An M2 wire of ``_057786_`` crosses the H pin of
revision bit 0's TIEHI, which drove no wire in the base, and the router moves
it to reach the pin. The stage compares every other net's wire shapes before
and after the route and lists the nets that moved (``fix/moved.txt``). Two
ways of holding every other wire were tried and dropped. With the other nets
held as special wiring, which the router takes as fixed, the router saw no
corner spacing to those shapes and left three M3 corner-to-corner markers
(M3.S.6) at sign-off, and the nets left free over the TIEHI got new patches.
With only the nets near the fix held, the router moved some hundreds of
wires at the border of the held region.

The sideband runs on auxclk (10 ns), so setup has several ns to spare on
every new path, while hold is measured on each one (``fix/timing.txt``,
written by ``eco/crcnak/fix_report.tcl``).

Sign-off takes the fixed layout with the ``[frozen]`` table of
``signoff/mstg_crcnak.toml``. Its start is release 2.0's final database, and
it keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``, with M1 to M9 and their vias held but for the 38 routed and
moved nets under ``except``. Its goals allow no cell added, removed, resized
or moved, at most 38 nets routed again, and a ``REVISION`` of 0x00002001 read
by the testbench. ``equiv`` proves the fixed netlist equal to the synthesis
of the patched copy, and ``rtl`` compares it with the patched RTL.
