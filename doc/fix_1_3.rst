Release 1.3 metal-only fix
==========================

Release 1.3 answers a sideband request of the wrong body length with a NAK
(*Interface*, section *Sideband responder*). The change is made on release
1.2's base layers: twelve spare cells of the sideband are wired to the logic
in metal and vias, sixteen pins of the logic move to other nets, and no cell
is added, moved, resized or removed. This document is the plan of that fix,
written before its layout, and the record of how each point was found.

Release 2.0 has the NAK in its RTL and no longer holds the fix. The fix's
scripts, patches and make rules are those of release 1.4 (commit 0095205),
where the steps below run, and this document keeps them as the worked
example of a metal-only fix on this block.

In release 1.4 the fix was kept as an ECO. The tree (``rtl/``, ``tb/``,
``model/`` and the flow) is release 1.2's design, and ``make final`` builds
release 1.2's routed database from it. ``eco/nak/`` holds the fix: the RTL,
model and bench changes as patches (``rtl.patch``, ``model.patch`` and
``tb.patch``), the fix stage's scripts and their make rules. make applies
the patches to a copy under the build folder and never to the tree, and the
fix has its own sign-off configuration, ``signoff/mstg_nak.toml``. Where
this plan says "the changed RTL", it means that patched copy.

The RTL change
--------------

The RTL change in ``mstg_sideband`` was written so that it maps onto the base
netlist with few gates. No register is added. A request of the wrong length
is refused the way an ENUM_PATH_RESOURCES for a port above 7 is, by setting
the top bit of ``reply_port`` when the request is taken. A LINK_ADDRESS reply
does not use the port, so for a LINK_ADDRESS of the right length that bit is
cleared, and the reply start takes the LINK_ADDRESS layout only with it clear.
The old length check, ``(request_link && body_length == 2) || (request_enum
&& body_length == 3)``, is kept as ``length_right``, and the request is now
known when ``request_link`` or ``request_enum`` is set. The first NAK body
byte is ``{1, 00, !reply_link, 000, reply_link}``, which is 90 as before for
ENUM_PATH_RESOURCES and 81 for LINK_ADDRESS.

Only four terms of the netlist change:

============================ ===================================================== ==================================================
Term                         Release 1.2                                           Release 1.3
============================ ===================================================== ==================================================
accept                       message checks, not busy, ``length_right``            message checks, not busy, ``request_link | request_enum``
``reply_port[3]`` at accept  ``request_port[3]``                                   ``request_port[3] & !request_link | !length_right``
LINK_ADDRESS layout          ``reply_link``                                        ``reply_link & !reply_port[3]``
first NAK byte, bits 0, 4    0, 1                                                  ``reply_link``, ``!reply_link``
============================ ===================================================== ==================================================

The bit of ``reply_port`` and the byte are exact functions of the registers,
in every state and not only in reachable ones, because sign-off compares
next states register by register.

Registers that change
---------------------

``make fix-plan`` synthesizes release 1.2's RTL (the tree's) and the
changed RTL to gates with the registers named as the flow's synthesis names
them, and evaluates both, and release 1.2's netlist, over 4,096 register
states (``scripts/fix_plan.py``). Random states rarely meet all fifteen
message checks, so blocks of the states hold them, the reply start and the
first NAK byte. The base netlist pairs all 2,329 sideband registers by name,
and each has the next state of release 1.2's RTL. In the changed RTL 35 of
them change: ``answered[7:0]``, ``dropped[7:0]``, ``reply_pending``,
``reply_link``, ``reply_seqno`` and ``reply_port[3:0]`` (through accept),
``msg_layout[1:0]``, ``msg_length[2:0]`` and ``msg_eomt`` (the reply start),
and ``aux_tx_data[0]``, ``aux_tx_data[4]`` and ``tx_crc8`` bits 0, 1, 2 and 7
(the first NAK byte). The rest of the block does not change.

How the points were found
-------------------------

Every sideband register kept its RTL name in release 1.2's netlist, while
synthesis numbered every gate and most nets. A point of the fix is therefore
reached from named registers through the connections: the net on a
register's QN pin, the one gate of a given cell type that has that net on a
given pin (and other named nets on other pins, where one pin is not enough),
and that gate's output. ``scripts/fix_plan.py`` found the nets that carry the
RTL signals of the table above by their values over the 4,096 states, and
the cones of those nets were read to choose the points. The fix stage
(``eco/nak/fix.tcl``) finds each point by the same query on the database and
stops if a step finds no pin or more than one. It prints the name that each
query gave; on the base these are:

=================== ========== ================================================================================
Point               Base name  Query
=================== ========== ================================================================================
``length5``         _026780_   output of the INVx1 on QN of ``body_length[5]``
``broadcast``       _026781_   output of the INVx1 on QN of ``broadcast``
``length_high``     _026795_   output of the OR4x1 with the inverted ``body_length[4]`` on A
``checks_done``     _026788_   output of the OR3x1 with QN of ``crc8_done`` on A
``accept_a``        _067224_   OR5x1 with ``length5`` on A (accept, first copy, 19 loads with its buffer)
``accept_b``        _072431_   OR5x1 with ``length5`` on B (inner OR of the second copy)
``accept_c``        _067223_   OR5x1 with ``length_high`` on E (inner OR of the first copy)
``accept_d``        _072432_   OR5x1 with ``length_high`` on C (second copy, one load)
``length_low``      _067212_   AO21x1 with QN of ``request_link`` on A1
``length_enum``     _067210_   OA211x2 with the inverted ``request_enum`` on A1
``port_mux``        _095299_   NOR2x1 with QN of ``request_port[3]`` on A and the accept copy on B
``reply_link``      _047921_   output of the INVx1 on QN of ``reply_link``
``reply_port3``     _047923_   output of the INVx1 on QN of ``reply_port[3]``
``layout_a``        _063295_   AO21x1 with QN of ``reply_link`` on A1
``layout_b``        _110986_   AO22x1 with QN of ``reply_link`` on A1
``layout_c``        _110991_   OA21x2 with ``reply_link`` on A1
``index3``          _022904_   AND2x2 of ``tx_index[4:2] == 0`` and ``tx_index[1:0] == 3``
``layout0``         _022820_   output of the INVx1 on QN of ``msg_layout[0]``
``layout1``         _022905_   output of the INVx1 on QN of ``msg_layout[1]``
``final``           _022847_   ``tx_final``, pin B of the NAND2 behind the hold of ``aux_tx_last``
``byte0``           _023707_   ``tx_byte[0]``, pin A2 of the gate that drives D of ``aux_tx_data[0]``
``byte4_n``         _025459_   ``!tx_byte[4]``, pin A2 of the gate that drives D of ``aux_tx_data[4]``
=================== ========== ================================================================================

Accept is computed twice, as an OR of negated checks. Its length terms are
``length5``, ``length_high`` and the output of ``length_low``, which gives
``(!request_link & !body_length[0]) | (!request_enum & body_length[0])``
together with ``overrun`` and ``crc8_index[6]``. Each of the four OR inputs
that carries ``length5`` or ``length_high`` takes a net that its gate already
has, so the term drops out without a tie cell. ``length_low`` takes QN of
``request_enum`` in place of QN of ``body_length[0]``, which gives
``!request_link & !request_enum``, and ``length_enum`` takes the same net on
A2, so that its OR with ``request_enum`` is always 1 and only ``overrun`` and
``crc8_index[6]`` are left. The accept terms then need no spare cell.

Spare cells
-----------

Six cells of group 43 (west end of the north band, beside the request
decode) build the new ``reply_port[3]`` value, and five of group 49 and one of
group 46 (beside the reply sequencer) build the LINK_ADDRESS choice and the
first NAK byte. Every other spare stays tied and unloaded.

=======================  =======  ==============  =============================================  ================================
Spare                    Cell     Place (µm)      Inputs                                         Output net, loads
=======================  =======  ==============  =============================================  ================================
``spare_g43_INVx2_0``    INVx2    47.25, 130.95   QN ``request_port[3]``                         ``nak_request_port3``
``spare_g43_NAND2x1_0``  NAND2x1  45.90, 132.03   ``nak_request_port3``, QN ``request_link``     ``nak_port_kept_n``
``spare_g43_INVx2_1``    INVx2    45.20, 131.49   QN ``body_length[0]``                          ``nak_length0``
``spare_g43_AOI22x1_0``  AOI22x1  46.76, 132.03   QN ``request_link``, QN ``body_length[0]``,    ``nak_length0_right_n``
                                                  QN ``request_enum``, ``nak_length0``
``spare_g43_NAND2x1_1``  NAND2x1  47.52, 131.76   ``nak_length0_right_n``, ``nak_port_kept_n``   ``nak_refused``
``spare_g43_NOR3x1_0``   NOR3x1   46.55, 130.95   ``length5``, ``length_high``, ``nak_refused``  ``nak_port3_n``, to
                                                                                                 ``port_mux``/A
``spare_g49_NAND2x1_0``  NAND2x1  128.09, 120.15  ``reply_link``, QN ``reply_port[3]``           ``nak_link_layout_n``, to
                                                                                                 ``layout_a``/A1, ``layout_b``/A1
``spare_g49_NOR2x1_0``   NOR2x1   128.20, 123.12  QN ``reply_link``, ``reply_port3``             ``nak_link_layout``, to
                                                                                                 ``layout_c``/A1
``spare_g49_NAND3x1_0``  NAND3x1  128.90, 120.15  ``index3``, ``layout0``, ``layout1``           ``nak_first_n``
``spare_g49_NOR3x1_0``   NOR3x1   128.30, 121.23  ``nak_first_n``, ``final``, QN ``reply_link``  ``nak_link_first``
``spare_g49_AO22x1_0``   AO22x1   129.44, 121.77  ``nak_link_first`` twice, ``byte0`` twice      ``nak_tx_byte0``, to the three
                                                                                                 loads of ``byte0``
``spare_g46_AO22x1_0``   AO22x1   107.30, 104.76  ``nak_link_first`` twice, ``byte4_n`` twice    ``nak_tx_byte4_n``, to the three
                                                                                                 loads of ``byte4_n``
=======================  =======  ==============  =============================================  ================================

All spares are named ``u_sideband.spare_g<group>_<cell>_<index>``, and the new
nets ``u_sideband.nak_*``, so both can be found in the netlist that
integration receives. The loads of ``byte0`` and ``byte4_n`` are the data
input of ``aux_tx_data`` and two gates of the ``tx_crc8`` update each.

Scan
----

No spare flop is used, so the chains, the chain list, the scan shift test
and the hand-off chain view stay release 1.2's. The spare flops of the
sideband stay off the chains and tied. A fix that needs a register would put
a spare flop onto an ``auxclk`` chain in metal, between two flops of the
sideband, and the chain list would then be written again.

Routing and timing
------------------

The fix routes 37 nets again: the 12 new nets, the 19 nets whose pins change
and the 6 tie nets that lose spare inputs. Their old wires are removed, the
global router routes them incrementally, and the detailed router connects
them on M2 to M7, with new pin access vias (VIA12) on M1. The longest new
connections run between group 43 and the request decode at the west edge,
about 40 µm each way. The sideband runs on auxclk (10 ns), so setup has
several ns to spare on every new path. Most new paths are longer than the
ones they replace, but one is shorter (``length_low`` takes QN of
``request_enum`` directly), so hold on the fix's paths is measured and not
assumed. A hold miss on a new path would be mended with a spare buffer of the
same group, or it stays a listed miss. The new wires also change the
coupling of neighbouring nets, so every timing figure of the release is
measured again on the fixed layout.

Sign-off takes the fixed layout with the ``[frozen]`` table of
``signoff/mstg_nak.toml``. Its start is the tree's base database, and it
keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``. Sign-off holds the layers that the table lists unchanged, so
M1 to M9 and their vias are listed with the 37 nets under ``except``. The
plan first listed only V7, M8, V8 and M9 (review row R11.1). Any change to a
cell, its place, the fill or another net fails. ``equiv`` proves the fixed
netlist equal to the synthesis of the patched copy.

How the fix is built
--------------------

In release 1.4, ``make signoff`` ran these steps from an empty build folder,
and none of them read the repository's history:

#. ``make final`` builds release 1.2's routed database from the tree in
   ``build/flow``, and ``make base`` compares its ``final.odb``,
   ``final.def`` and ``final.v`` with the checksums of run
   ``signoff_08_spares`` (``flow/base_1_2.sha256``). The fix stage does not
   start unless all three are equal.
#. ``make eco-nak-copy`` copies ``rtl/``, ``model/`` and ``tb/`` to
   ``build/eco/nak/src``, applies the three patches there without fuzz, and
   writes the copy's design description (``scripts/eco_design.py``).
   ``make eco-nak-synth`` synthesizes the copy with the tree's script.
#. ``eco/nak/fix.tcl`` reads the base database, finds the points by query,
   rewires the spares and the pins, and routes the 37 nets again.
   ``eco/nak/fix_report.tcl`` times the result in both modes at SS and FF,
   and ``eco/nak/fix_final.tcl`` writes the final views to
   ``build/eco/nak/flow``.
#. Sign-off runs on the base with ``signoff/mstg.toml`` and on the fix with
   ``signoff/mstg_nak.toml``. The project's own checks then run on the fix's
   layout, ``make eco-nak-same`` compares its final views with release 1.3's
   checksums (``eco/nak/release_1_3.sha256``), and ``make drc-windows``
   lists which of the fix's nets lie in the windows that sign-off's DRC deck
   checked.
