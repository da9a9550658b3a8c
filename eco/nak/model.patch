diff --git a/model/mstg_model_pkg.sv b/model/mstg_model_pkg.sv
index 5a4b339..293057f 100644
--- a/model/mstg_model_pkg.sv
+++ b/model/mstg_model_pkg.sv
@@ -61,6 +61,8 @@ package mstg_model_pkg;
   localparam int SB_DROPPED = 2;
   localparam int SB_LINK_ADDRESS = 3;
   localparam int SB_ENUM_PATH = 4;
+  localparam int SB_LINK_ADDRESS_NAK = 5;
+  localparam int SB_ENUM_PATH_NAK = 6;
 
   function automatic logic [11:0] stream_reg(input int stream, input int offset);
     return 12'((stream + 1) * 256 + offset);
@@ -197,8 +199,11 @@ package mstg_model_pkg;
     if (count != header_length + body_length || count > 64) return SB_DROPPED;
     if (lct != 1 || message[header_length-2][7] || message[header_length-2][6]) return SB_DROPPED;
     if (!message[header_length-1][7] || !message[header_length-1][6]) return SB_DROPPED;
-    if (message[header_length] == 8'h01 && body_length == 2) return SB_LINK_ADDRESS;
-    if (message[header_length] == 8'h10 && body_length == 3) begin
+    // A body of one byte is the CRC8 alone and holds no request
+    if (body_length < 2) return SB_DROPPED;
+    if (message[header_length] == 8'h01) return body_length == 2 ? SB_LINK_ADDRESS : SB_LINK_ADDRESS_NAK;
+    if (message[header_length] == 8'h10) begin
+      if (body_length != 3) return SB_ENUM_PATH_NAK;
       port = message[header_length+1][7:4];
       return SB_ENUM_PATH;
     end
@@ -246,16 +251,17 @@ package mstg_model_pkg;
           sb_message(message, body, 1, 0, 0, 0, n == present.size() - 1, seqno, 0, 0);
           append(message, bytes_out, last_out);
         end
+      end else if (kind == SB_ENUM_PATH && port <= 7 && record[port][0] != 0) begin
+        logic [7:0] port_byte = {4'(port), 4'h0};
+        body = {8'h10, port_byte, record[port][28], record[port][29], record[port][30], record[port][31]};
+        sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
+        append(message, bytes_out, last_out);
       end else begin
-        if (port > 7 || record[port][0] == 0) begin
-          body = {8'h90};
-          foreach (guid[i]) body.push_back(guid[i]);
-          body.push_back(8'h04);
-          body.push_back(8'h00);
-        end else begin
-          logic [7:0] port_byte = {4'(port), 4'h0};
-          body = {8'h10, port_byte, record[port][28], record[port][29], record[port][30], record[port][31]};
-        end
+        // NAK for an absent port or a wrong body length, 8'h80 | request
+        body = {kind == SB_LINK_ADDRESS_NAK ? 8'h81 : 8'h90};
+        foreach (guid[i]) body.push_back(guid[i]);
+        body.push_back(8'h04);
+        body.push_back(8'h00);
         sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
         append(message, bytes_out, last_out);
       end
