--- a/model/mstg_model_pkg.sv
+++ b/model/mstg_model_pkg.sv
@@ -9,7 +9,7 @@
   localparam int SLOTS = 64;
   localparam logic [63:0] STUFFING = 64'hF7F7_F7F7_F7F7_F7F7;
   localparam logic [31:0] ID_VALUE = 32'h4D53_5447;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_2000;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_2001;
   localparam logic [2:0] FREE_ENTRY = 3'd7;
 
   // Queue word kinds
@@ -65,6 +65,13 @@
   localparam int SB_ENUM_PATH = 4;
   localparam int SB_LINK_ADDRESS_NAK = 5;
   localparam int SB_ENUM_PATH_NAK = 6;
+  localparam int SB_LINK_ADDRESS_CRC_NAK = 7;
+  localparam int SB_ENUM_PATH_CRC_NAK = 8;
+
+  // A request refused for its CRC8 counts as a CRC8 error and not as a request
+  function automatic bit sb_crc8_nak(input int kind);
+    return kind == SB_LINK_ADDRESS_CRC_NAK || kind == SB_ENUM_PATH_CRC_NAK;
+  endfunction
 
   function automatic logic [11:0] stream_reg(input int stream, input int offset);
     return 12'((stream + 1) * 256 + offset);
@@ -185,6 +192,8 @@
     int lct;
     int header_length;
     int body_length;
+    bit framed;
+    bit request;
     int count = message.size();
     port = 0;
     seqno = 0;
@@ -196,13 +205,18 @@
     body_length = message[header_length-2][5:0];
     seqno = message[header_length-1][4];
     if (body_length < 1 || count < header_length + body_length) return SB_DROPPED;
-    if (sb_crc8(message, header_length, body_length - 1) != message[header_length+body_length-1])
-      return SB_CRC8_ERROR;
-    if (count != header_length + body_length || count > 64) return SB_DROPPED;
-    if (lct != 1 || message[header_length-2][7] || message[header_length-2][6]) return SB_DROPPED;
-    if (!message[header_length-1][7] || !message[header_length-1][6]) return SB_DROPPED;
+    framed = count == header_length + body_length && count <= 64 && lct == 1 && !message[header_length-2][7] &&
+             !message[header_length-2][6] && message[header_length-1][7] && message[header_length-1][6];
     // A body of one byte is the CRC8 alone and holds no request
-    if (body_length < 2) return SB_DROPPED;
+    request = body_length >= 2 && (message[header_length] == 8'h01 || message[header_length] == 8'h10);
+
+    // A bad CRC8 on a request that is otherwise well formed is refused, whatever its length
+    if (sb_crc8(message, header_length, body_length - 1) != message[header_length+body_length-1]) begin
+      if (!framed || !request) return SB_CRC8_ERROR;
+      return message[header_length] == 8'h01 ? SB_LINK_ADDRESS_CRC_NAK : SB_ENUM_PATH_CRC_NAK;
+    end
+
+    if (!framed || body_length < 2) return SB_DROPPED;
     if (message[header_length] == 8'h01) return body_length == 2 ? SB_LINK_ADDRESS : SB_LINK_ADDRESS_NAK;
     if (message[header_length] == 8'h10) begin
       if (body_length != 3) return SB_ENUM_PATH_NAK;
@@ -259,10 +273,11 @@
         sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
         append(message, bytes_out, last_out);
       end else begin
-        // NAK for an absent port or a wrong body length, 8'h80 | request
-        body = {kind == SB_LINK_ADDRESS_NAK ? 8'h81 : 8'h90};
+        // NAK, 8'h80 | request, with reason 03 for a bad CRC8 and 04 for an absent port or a wrong body length
+        bit link = kind == SB_LINK_ADDRESS_NAK || kind == SB_LINK_ADDRESS_CRC_NAK;
+        body = {link ? 8'h81 : 8'h90};
         foreach (guid[i]) body.push_back(guid[i]);
-        body.push_back(8'h04);
+        body.push_back(sb_crc8_nak(kind) ? 8'h03 : 8'h04);
         body.push_back(8'h00);
         sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
         append(message, bytes_out, last_out);
