--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -213,10 +213,11 @@
 ======== ======================= ==== ==========================================================
 
 ``REVISION`` tells software which layout it talks to. The base revision is
-set in the RTL, and the metal revision changes only with a metal-only fix. In
-release 2.0 the register reads 32'h00002000 (base 8'h20, metal 8'h00), which
-is also its reset value. It is a constant, so a read in the first cycle after
-any reset ends returns the same value.
+set in the RTL, and the metal revision changes only with a metal-only fix.
+Release 2.0 reads 32'h00002000 (base 8'h20, metal 8'h00), and release 2.1, the
+first metal-only fix on it, reads 32'h00002001 (metal 8'h01). The value is
+also the register's reset value. It is a constant, so a read in the first
+cycle after any reset ends returns the same value.
 
 Stream group s (base 0x100 x (s+1), s below ``STREAMS``)
 
@@ -247,7 +248,7 @@
 Address  Name             Type Fields
 ======== ================ ==== ===========================================================
 0x700    ``SB_COUNT0``    RO   [7:0] CRC4 errors, [15:8] CRC8 errors, [23:16] dropped, [31:24] replies
-0x701    ``SB_COUNT1``    RO   [7:0] requests answered or refused with a NAK
+0x701    ``SB_COUNT1``    RO   [7:0] well-formed requests answered or refused with a NAK
 ======== ================ ==== ===========================================================
 
 The sideband counters count modulo 256 in the AUX domain. Their copy in the
@@ -434,33 +435,50 @@
 ENUM_PATH_RESOURCES. Reason 04 is the one of the NAK for an absent port, so
 for ENUM_PATH_RESOURCES the two NAKs are the same bytes. The bytes between
 the request and the CRC8 of such a message count in the CRC8 and are otherwise
-ignored. ``SB_COUNT1`` counts requests, answered or refused, when they are
-taken, and ``SB_COUNT0[31:24]`` counts reply messages sent (one for each
-``aux_tx_last``). Every other message gets no reply and counts as the table
-gives:
-
-=========================================================== ============================== ====================
-Message                                                     Reply                          Counted in
-=========================================================== ============================== ====================
-request ``01``, ``body_length`` 2                           LINK_ADDRESS reply             ``SB_COUNT1``
-request ``01``, ``body_length`` 3 to 61                     NAK ``81``                     ``SB_COUNT1``
-request ``10``, ``body_length`` 3                           ENUM_PATH_RESOURCES reply,     ``SB_COUNT1``
-                                                            or NAK ``90`` (port absent
-                                                            or above 7)
-request ``10``, ``body_length`` 2 or 4 to 61                NAK ``90``                     ``SB_COUNT1``
-any other request                                           none                           ``SB_COUNT0[23:16]``
-``body_length`` 0                                           none                           ``SB_COUNT0[23:16]``
-``body_length`` 1 (the body is the CRC8 alone, 8'h00)       none                           ``SB_COUNT0[23:16]``
-more than 64 bytes (``body_length`` above 61)               none                           ``SB_COUNT0[23:16]``
-a request of any length while a reply is pending or sent    none                           ``SB_COUNT0[23:16]``
-header CRC4 wrong                                           none                           ``SB_COUNT0[7:0]``
-body CRC8 wrong, header right                               none                           ``SB_COUNT0[15:8]``
-=========================================================== ============================== ====================
+ignored. ``SB_COUNT1`` counts well-formed requests, answered or refused, when
+they are taken, and ``SB_COUNT0[31:24]`` counts reply messages sent (one for
+each ``aux_tx_last``).
+
+A message that is well formed but for its body CRC8 is refused with the NAK
+body ``{8'h80 | request, GUID[0..15], 03, 00}`` when its first body byte is
+8'h01 or 8'h10, its ``body_length`` is at least 2, and no reply is pending or
+being sent. Reason 03 is CRC_FAILURE among the NAK reasons of the DisplayPort
+1.2 sideband messages. The CRC failure takes precedence, so a LINK_ADDRESS of
+the wrong length or an ENUM_PATH_RESOURCES for an absent port gets reason 03
+and never 04 when its CRC8 is wrong. The message counts once, as a CRC8 error
+in ``SB_COUNT0[15:8]`` and not in ``SB_COUNT1``, and its NAK message counts
+in ``SB_COUNT0[31:24]`` when the NAK's last byte is taken. A source whose
+request was corrupted on the AUX channel can then send it again at once
+instead of waiting out its reply time-out.
+
+Every other message gets no reply. The table gives the reply and the counter
+of every case:
+
+==================================================================== ============================== ====================
+Message                                                              Reply                          Counted in
+==================================================================== ============================== ====================
+request ``01``, ``body_length`` 2                                    LINK_ADDRESS reply             ``SB_COUNT1``
+request ``01``, ``body_length`` 3 to 61                              NAK ``81``                     ``SB_COUNT1``
+request ``10``, ``body_length`` 3                                    ENUM_PATH_RESOURCES reply,     ``SB_COUNT1``
+                                                                     or NAK ``90`` (port absent
+                                                                     or above 7)
+request ``10``, ``body_length`` 2 or 4 to 61                         NAK ``90``                     ``SB_COUNT1``
+request ``01`` or ``10``, ``body_length`` 2 to 61, body CRC8 wrong,  NAK ``81`` or ``90``           ``SB_COUNT0[15:8]``
+otherwise well formed, no reply pending or sent                      (reason 03)
+any other request                                                    none                           ``SB_COUNT0[23:16]``
+``body_length`` 0                                                    none                           ``SB_COUNT0[23:16]``
+``body_length`` 1 (the body is the CRC8 alone, 8'h00)                none                           ``SB_COUNT0[23:16]``
+more than 64 bytes (``body_length`` above 61)                        none                           ``SB_COUNT0[23:16]``
+a well-formed request while a reply is pending or sent               none                           ``SB_COUNT0[23:16]``
+header CRC4 wrong                                                    none                           ``SB_COUNT0[7:0]``
+body CRC8 wrong, header right, in any other case                     none                           ``SB_COUNT0[15:8]``
+==================================================================== ============================== ====================
 
 A body of one byte holds no request byte, since that byte is the CRC8, whose
 value over an empty body is 8'h00. Such a message is dropped, and one whose
-only body byte is 8'h01 or 8'h10 counts as a CRC8 error. Releases up to 1.2
-dropped a request of the wrong length unanswered.
+only body byte is 8'h01 or 8'h10 counts as a CRC8 error and gets no NAK.
+Releases up to 1.2 dropped a request of the wrong length unanswered, and
+releases up to 2.0 answered no request whose body CRC8 was wrong.
 
 =================== ========================= ======================================================================================
 Request             Body                      Reply bodies
@@ -469,6 +487,8 @@
 ENUM_PATH_RESOURCES ``10, {port[3:0], 4'h0}`` ``{10, {port, 4'h0}, PBN_full[15:8], PBN_full[7:0], PBN_avail[15:8], PBN_avail[7:0]}``
 wrong length        ``01`` or ``10``, then    ``{8'h80 | request, GUID[0..15], 04, 00}``
                     any bytes
+CRC8 wrong          ``01`` or ``10``, then    ``{8'h80 | request, GUID[0..15], 03, 00}``
+                    any bytes
 =================== ========================= ======================================================================================
 
 Byte 0 of a port record is ``L``, the length of that port's part of the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -135,11 +135,17 @@
 from the topology table on ``aux_tx_*``. A request of the wrong body length
 is refused with a NAK of one message, which goes through the same path as the
 NAK for an absent port: the top bit of the request's port is set when the
-request is taken, and the first NAK byte is ``81`` or ``90`` by request. A
-topology packet reaches it as two or four 64-bit writes, the first and last of
-which are marked. No reply starts between the first and the last write of a
-packet, and a first write waits (``topo_hold``) while a reply is being sent.
-A reply therefore never mixes two states of a record or of the GUID.
+request is taken, and the first NAK byte is ``81`` or ``90`` by request.
+From release 2.1 a request whose body CRC8 fails, in a message that is
+otherwise well formed and has a ``body_length`` of at least 2, is taken the
+same way. The top port bit is then set as well, and one more register, loaded
+when the request is taken, turns the NAK's reason byte from 04 to 03. The
+message still counts as a CRC8 error, because the counters judge a CRC8 error
+before an accepted request. A topology packet reaches it as two or four 64-bit
+writes, the first and last of which are marked. No reply starts between the
+first and the last write of a packet, and a first write waits (``topo_hold``)
+while a reply is being sent. A reply therefore never mixes two states of a
+record or of the GUID.
 
 Signals between units
 ~~~~~~~~~~~~~~~~~~~~~
@@ -213,10 +219,11 @@
 ``mstg_revision_bit`` (``u_cfg.g_revision[b].u_bit``), which holds a
 ``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` side by side. The bit's
 net is on one of them, chosen by the parameter ``METAL_REVISION`` of ``mstg``
-(8'h00 in release 2.0), and the other cell is left unloaded. A metal-only fix
-moves a bit's net from one cell of its pair to the other, so software can tell
-a fixed layout from its base. Synthesis keeps both cells of every pair, and
-the bits reach the read multiplexer as signals, not as constants.
+(8'h00 in release 2.0, 8'h01 in release 2.1), and the other cell is left
+unloaded. A metal-only fix moves a bit's net from one cell of its pair to the
+other, so software can tell a fixed layout from its base. Synthesis keeps
+both cells of every pair, and the bits reach the read multiplexer as signals,
+not as constants.
 
 *Gate control and streams.*
 
