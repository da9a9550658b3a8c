diff --git a/rtl/mstg_sideband.sv b/rtl/mstg_sideband.sv
index 1166391..c7ca6b1 100644
--- a/rtl/mstg_sideband.sv
+++ b/rtl/mstg_sideband.sv
@@ -1,8 +1,9 @@
 // Sideband responder on auxclk. We check each received message as its bytes
 // arrive (header CRC4, body CRC8, byte count and addressing) and keep only the
 // fields that a reply needs. An accepted LINK_ADDRESS or ENUM_PATH_RESOURCES
-// request is answered byte by byte from the topology table with fresh CRCs,
-// and topology writes from the link domain are held off while a reply is due.
+// request is answered byte by byte from the topology table with fresh CRCs, or
+// refused with a NAK when its body length is not that request's, and topology
+// writes from the link domain are held off while a reply is due.
 module mstg_sideband (
   input  logic        clk,
   input  logic        rst_a,
@@ -178,7 +179,8 @@ module mstg_sideband (
   wire body_fault = crc4_done && crc4_good && crc8_done && !crc8_good;
   wire well_formed = crc4_done && crc4_good && crc8_done && crc8_good && !overrun
                      && !crc8_index[6] && lct_one && !broadcast && !path && rx_somt && rx_eomt;
-  wire known_request = (request_link && body_length == 6'd2) || (request_enum && body_length == 6'd3);
+  wire known_request = request_link || request_enum;
+  wire length_right = (request_link && body_length == 6'd2) || (request_enum && body_length == 6'd3);
   wire accept = message_end && well_formed && known_request && !reply_busy;
 
   // Counters, modulo 256
@@ -267,6 +269,9 @@ module mstg_sideband (
   end
 
   // Accepted request
+  // A request of the wrong length is refused like an ENUM_PATH_RESOURCES for a
+  // port above 7, so the top port bit marks a NAK. A LINK_ADDRESS reply does not
+  // use the port, so there the bit is cleared for the right length.
   logic       reply_link;
   logic [3:0] reply_port;
   logic       reply_seqno;
@@ -287,7 +292,7 @@ module mstg_sideband (
   always_ff @(posedge clk) begin
     if (accept) begin
       reply_link <= request_link;
-      reply_port <= request_port;
+      reply_port <= {request_port[3] && !request_link || !length_right, request_port[2:0]};
       reply_seqno <= rx_seqno;
     end
   end
@@ -364,7 +369,7 @@ module mstg_sideband (
       end
       default: begin
         case (body_index)
-          5'd0: body_byte = 8'h90;
+          5'd0: body_byte = {1'b1, 2'b00, !reply_link, 3'b000, reply_link};
           5'd17: body_byte = 8'h04;
           5'd18: body_byte = 8'h00;
           default: body_byte = guid_byte;
@@ -405,7 +410,7 @@ module mstg_sideband (
       tx_crc8 <= 8'h00;
       msg_somt <= 1'b1;
       msg_port <= reply_port[2:0];
-      if (reply_link) begin
+      if (reply_link && !reply_port[3]) begin
         msg_layout <= LAYOUT_LINK;
         msg_length <= 6'd19;
         msg_eomt <= present == 8'h00;
