--- a/rtl/mstg.sv
+++ b/rtl/mstg.sv
@@ -2,7 +2,7 @@
 
 module mstg #(
     parameter int         STREAMS        = 4,
-    parameter logic [7:0] METAL_REVISION = 8'h00
+    parameter logic [7:0] METAL_REVISION = 8'h01
 ) (
     // clocks and resets
     input  logic        lclk,
--- a/rtl/mstg_sideband.sv
+++ b/rtl/mstg_sideband.sv
@@ -2,8 +2,9 @@
 // arrive (header CRC4, body CRC8, byte count and addressing) and keep only the
 // fields that a reply needs. An accepted LINK_ADDRESS or ENUM_PATH_RESOURCES
 // request is answered byte by byte from the topology table with fresh CRCs, or
-// refused with a NAK when its body length is not that request's, and topology
-// writes from the link domain are held off while a reply is due.
+// refused with a NAK when its body length is not that request's or its body
+// CRC8 fails, and topology writes from the link domain are held off while a
+// reply is due.
 module mstg_sideband (
   input  logic        clk,
   input  logic        rst_a,
@@ -177,11 +178,16 @@
   wire reply_busy = reply_pending || reply_active || aux_tx_valid;
   wire header_fault = crc4_done && !crc4_good;
   wire body_fault = crc4_done && crc4_good && crc8_done && !crc8_good;
-  wire well_formed = crc4_done && crc4_good && crc8_done && crc8_good && !overrun
-                     && !crc8_index[6] && lct_one && !broadcast && !path && rx_somt && rx_eomt;
+  wire framed = crc4_done && crc4_good && crc8_done && !overrun
+                && !crc8_index[6] && lct_one && !broadcast && !path && rx_somt && rx_eomt;
   wire known_request = request_link || request_enum;
   wire length_right = (request_link && body_length == 6'd2) || (request_enum && body_length == 6'd3);
-  wire accept = message_end && well_formed && known_request && !reply_busy;
+
+  // A request whose body CRC8 fails is refused with reason 03, so that the
+  // source can retry at once. A body of one byte is the CRC8 alone and holds
+  // no request, so it is still only counted.
+  wire crc_refused = framed && !crc8_good && body_length > 6'd1;
+  wire accept = message_end && (framed && crc8_good || crc_refused) && known_request && !reply_busy;
 
   // Counters, modulo 256
   logic [7:0] crc4_errors;
@@ -269,12 +275,14 @@
   end
 
   // Accepted request
-  // A request of the wrong length is refused like an ENUM_PATH_RESOURCES for a
-  // port above 7, so the top port bit marks a NAK. A LINK_ADDRESS reply does not
-  // use the port, so there the bit is cleared for the right length.
+  // A request of the wrong length or with a bad CRC8 is refused like an
+  // ENUM_PATH_RESOURCES for a port above 7, so the top port bit marks a NAK. A
+  // LINK_ADDRESS reply does not use the port, so there the bit is cleared for
+  // the right length and a good CRC8.
   logic       reply_link;
   logic [3:0] reply_port;
   logic       reply_seqno;
+  logic       reply_crc;
 
   // A word that the handshake took just before the hold rose lands one cycle
   // later, so a reply must not start while topo_dvalid is high.
@@ -292,8 +300,9 @@
   always_ff @(posedge clk) begin
     if (accept) begin
       reply_link <= request_link;
-      reply_port <= {request_port[3] && !request_link || !length_right, request_port[2:0]};
+      reply_port <= {request_port[3] && !request_link || !length_right || !crc8_good, request_port[2:0]};
       reply_seqno <= rx_seqno;
+      reply_crc <= !crc8_good;
     end
   end
 
@@ -370,7 +379,7 @@
       default: begin
         case (body_index)
           5'd0: body_byte = {1'b1, 2'b00, !reply_link, 3'b000, reply_link};
-          5'd17: body_byte = 8'h04;
+          5'd17: body_byte = reply_crc ? 8'h03 : 8'h04;
           5'd18: body_byte = 8'h00;
           default: body_byte = guid_byte;
         endcase
