--- a/tb/mstg_tb.sv
+++ b/tb/mstg_tb.sv
@@ -1933,6 +1933,7 @@
   int reply_state_id = 0;
   int reply_start_cycle = 0;
   int message_start_rise = 0;
+  logic [7:0] reply_bytes[$];
 
   // Topology states that the AUX side may hold, each with the last write it includes
   topology topo_states[$];
@@ -2040,7 +2041,8 @@
       SB_DROPPED: sb_dropped_count++;
       default: begin
         if (reply_active) begin
-          sb_dropped_count++;
+          if (sb_crc8_nak(kind)) sb_crc8_count++;
+          else sb_dropped_count++;
         end else begin
           if (!topo_known) bench_error("request sent before the topology was written");
           reply_alts.delete();
@@ -2057,7 +2059,8 @@
           reply_late_reported = 1'b0;
           reply_pos = 0;
           reply_request_cycle = a_cycle;
-          sb_answered_count++;
+          if (sb_crc8_nak(kind)) sb_crc8_count++;
+          else sb_answered_count++;
         end
       end
     endcase
@@ -2096,6 +2099,7 @@
           foreach (reply_alts[i]) if (reply_alts[i].state_id < oldest) oldest = reply_alts[i].state_id;
           topology_drop_before(oldest);
           reply_state_id = oldest;
+          reply_bytes = reply_alts[0].bytes;
           foreach (reply_alts[0].last[i]) if (reply_alts[0].last[i]) sb_reply_count++;
           reply_active = 1'b0;
           reply_end_ns = now_ns();
@@ -2318,6 +2322,45 @@
     aux_enqueue(message, 0);
   endfunction
 
+  // A request with its CRC8 byte changed by flip
+  function automatic void sb_request_crc_bad(input logic [7:0] body[$], input bit seqno, input logic [7:0] flip,
+                                             input int gap_pct);
+    logic [7:0] message[$];
+    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, seqno, 1'b0, 1'b0);
+    message[message.size()-1] ^= flip;
+    aux_enqueue(message, gap_pct);
+  endfunction
+
+  // The bytes of each reply are judged against the model as they leave. For a NAK of reason 03 the request and
+  // reason bytes are checked here as well, so that a fault shared by the model and the RTL still shows.
+  function automatic void crc_nak_check(input logic [7:0] request);
+    if (reply_bytes.size() != 23 || reply_bytes[3] !== (8'h80 | request) || reply_bytes[20] !== 8'h03 ||
+        reply_bytes[21] !== 8'h00)
+      fail($sformatf("reply to request %h with a bad CRC8 is not a NAK of reason 03 (%0d bytes)", request,
+                     reply_bytes.size()));
+  endfunction
+
+  // Waits until a reply has sent some bytes, for cases that act while it is sent
+  task automatic wait_reply_sent(input int bytes);
+    int waited = 0;
+    while (!(reply_active && reply_started && reply_pos >= bytes) && waited < 200) begin
+      @(posedge auxclk);
+      waited++;
+    end
+    if (!(reply_active && reply_started && reply_pos >= bytes)) fail($sformatf("no reply with %0d bytes sent", bytes));
+  endtask
+
+  // A request with a bad CRC8, refused with reason 03
+  task automatic crc_refused(input logic [7:0] body[$], input bit seqno, input logic [7:0] flip);
+    int replies_before = replies_done;
+    sb_request_crc_bad(body, seqno, flip, 20);
+    wait_reply(400);
+    if (replies_done == replies_before)
+      fail($sformatf("no NAK to request %h with a bad CRC8 and body_length %0d", body[0], body.size() + 1));
+    else
+      crc_nak_check(body[0]);
+  endtask
+
   task automatic read_sb_counts();
     while (now_ns() < sb_settled_ns()) @(posedge lclk);
     reg_read(REG_SB_COUNT0);
@@ -2482,6 +2525,11 @@
     read_sb_counts();
     wait_responses();
 
+    // REVISION as read, for sign-off's goal of the fixed layout
+    reg_read(REG_REVISION);
+    wait_responses();
+    $display("FIGURE revision %0d", last_rsp_data[31:0]);
+
     // PHY outputs held at 0 while scan_en is 1, over two whole blocks of live beats
     check_scan_hold(16);
   endtask
@@ -2871,7 +2919,9 @@
     int replies_before;
     int guid_write;
     int free_latency;
-    watchdog_us = 200.0;
+    int crc_latency;
+    logic [7:0] other_requests[6] = '{8'h00, 8'h03, 8'h11, 8'h81, 8'h90, 8'hEF};
+    watchdog_us = 300.0;
     bringup(1'b0);
     phy_run(STROBE_EVERY8);
     load_topology(table_value);
@@ -2885,11 +2935,11 @@
     enum_path(9, 1'b1);
     enum_path(15, 1'b0);
 
-    // CRC errors
+    // CRC errors. A bad CRC8 on a request of the right form is refused with a NAK.
     send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
     send_message({8'h10, 8'h30}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
-    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
-    send_message({8'h10, 8'h10}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    crc_refused({8'h01}, 1'b0, 8'h01);
+    crc_refused({8'h10, 8'h10}, 1'b0, 8'h01);
 
     // Dropped messages
     send_message({8'h01}, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
@@ -2937,6 +2987,61 @@
     free_latency = reply_start_cycle - reply_request_cycle;
     read_sb_counts();
 
+    // A bad CRC8 on either request is refused with reason 03, also where the body length is wrong, and counts as a
+    // CRC8 error and not as a request. An ENUM_PATH_RESOURCES for a present port is refused too.
+    crc_refused({8'h01}, 1'b1, 8'h80);
+    crc_refused({8'h01, 8'h00}, 1'b0, 8'hFF);
+    crc_refused({8'h10}, 1'b1, 8'h01);
+    crc_refused({8'h10, port_byte}, 1'b0, 8'h40);
+    crc_refused({8'h10, 8'hB0}, 1'b1, 8'h02);
+    body = {8'h01};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    crc_refused(body, 1'b0, 8'h10);
+    body[0] = 8'h10;
+    body[1] = port_byte;
+    crc_refused(body, 1'b1, 8'h01);
+    crc_latency = reply_start_cycle - reply_request_cycle;
+    read_sb_counts();
+
+    // A bad CRC8 on any other request is only counted
+    foreach (other_requests[i]) send_message({other_requests[i], port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    read_sb_counts();
+
+    // So is a bad CRC8 on a message that is not otherwise well formed: LCT 0 or 2, broadcast, path, SOMT or EOMT
+    // clear, a wrong CRC4, a byte after the CRC8, or more than 64 bytes
+    send_message({8'h01}, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    send_message({8'h10, port_byte}, 2, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    send_message({8'h01}, 1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    send_message({8'h10, port_byte}, 1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
+    send_message({8'h01, 8'h00}, 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
+    send_message({8'h10, port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
+    send_message({8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
+    read_sb_counts();
+    sb_message(message, {8'h01}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
+    message.push_back(8'h00);
+    aux_enqueue(message, 0);
+    sb_message(message, {8'h10, port_byte}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
+    message.push_back(message[message.size()-1] ^ 8'h01);
+    aux_enqueue(message, 0);
+    aux_wait();
+    repeat (12) @(posedge auxclk);
+    body = {8'h01};
+    for (int i = 0; i < 60; i++) body.push_back(8'(random32()));
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    body[0] = 8'h10;
+    body.push_back(8'(random32()));
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    read_sb_counts();
+
+    // A request that ends before its CRC8 is dropped, also right after one whose CRC8 was bad
+    crc_refused({8'h01, 8'h00}, 1'b1, 8'h01);
+    sb_message(message, {8'h01, 8'h00}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+    void'(message.pop_back());
+    aux_enqueue(message, 0);
+    aux_wait();
+    repeat (12) @(posedge auxclk);
+    read_sb_counts();
+
     // A body of one byte is the CRC8 alone, so 00 there is dropped, and 01 or 10 is a CRC8 error
     body = {};
     send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
@@ -2997,6 +3102,30 @@
     wait_reply();
     read_sb_counts();
 
+    // Requests with a bad CRC8 that arrive while a reply or a NAK of reason 03 is being sent are CRC8 errors, with no
+    // reply
+    replies_before = replies_done;
+    sb_request({8'h01}, 1'b0);
+    wait_reply_sent(0);
+    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
+    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h20, 0);
+    sb_request_crc_bad({8'h01, 8'h00}, 1'b1, 8'h80, 0);
+    aux_wait();
+    if (replies_done != replies_before || !reply_active)
+      bench_error("the reply ended before the requests with a bad CRC8 arrived");
+    wait_reply();
+    replies_before = replies_done;
+    sb_request_crc_bad({8'h10}, 1'b0, 8'h01, 0);
+    wait_reply_sent(0);
+    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
+    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h01, 0);
+    aux_wait();
+    if (replies_done != replies_before || !reply_active)
+      bench_error("the NAK ended before the requests with a bad CRC8 arrived");
+    wait_reply();
+    crc_nak_check(8'h10);
+    read_sb_counts();
+
     // R2.4: topology written during a reply, which is wholly old while the next is wholly new
     sb_request({8'h01}, 1'b0);
     while (!reply_started) @(posedge auxclk);
@@ -3096,6 +3225,88 @@
     topology_settle();
     read_sb_counts();
 
+    // A request with a bad CRC8 that ends while a record is written gets its NAK after the packet's last write, and
+    // one that ends while that NAK is pending is only counted. The timing is that of the wrong-length case above.
+    table_value.record[6][2] = ~table_value.record[6][2];
+    replies_before = replies_done;
+    @(posedge auxclk);
+    write_record(table_value, 6);
+    repeat (3) @(posedge auxclk);
+    sb_request_crc_bad({8'h01}, 1'b1, 8'h04, 0);
+    sb_request_crc_bad({8'h10}, 1'b0, 8'h01, 0);
+    aux_wait();
+    if (!reply_active || reply_started) bench_error("the second request with a bad CRC8 did not end while a NAK was pending");
+    wait_reply();
+    if (replies_done == replies_before) fail("no NAK to a request with a bad CRC8 that ended during a record packet");
+    else crc_nak_check(8'h01);
+    fence();
+    topology_settle();
+    read_sb_counts();
+
+    // A request with a bad CRC8 that ends while the GUID is written is refused after the packet's last write, so the
+    // NAK carries the new GUID
+    table_value.guid[1] = ~table_value.guid[1];
+    table_value.guid[14] = ~table_value.guid[14];
+    replies_before = replies_done;
+    body = {8'h10, port_byte};
+    @(posedge auxclk);
+    sb_request_crc_bad(body, 1'b1, 8'h08, 0);
+    repeat (body.size()) @(posedge auxclk);
+    write_record(table_value, 8);
+    host_wait(tx_queued);
+    guid_write = topo_writes;
+    wait_reply(400);
+    if (replies_done == replies_before) begin
+      fail("no NAK to a request with a bad CRC8 that ended during a GUID packet");
+    end else begin
+      crc_nak_check(8'h10);
+      if (reply_state_id < guid_write)
+        bench_error("the request with a bad CRC8 ended before the GUID packet's first write");
+      else if (reply_start_cycle - reply_request_cycle <= crc_latency)
+        bench_error("the request with a bad CRC8 ended after the GUID packet's last write");
+    end
+    fence();
+    topology_settle();
+    read_sb_counts();
+
+    // With aux_tx_ready low, a NAK of reason 03 waits while messages arrive, and goes out unchanged once the port
+    // takes bytes again. The requests with a bad CRC8 among them count as CRC8 errors, and the others as dropped.
+    table_value.guid[9] = ~table_value.guid[9];
+    replies_before = replies_done;
+    aux_ready_mode = 0;
+    body = {8'h01, 8'h00};
+    @(posedge auxclk);
+    sb_request_crc_bad(body, 1'b0, 8'hC3, 0);
+    repeat (body.size()) @(posedge auxclk);
+    write_record(table_value, 8);
+    sb_request_crc_bad({8'h01}, 1'b1, 8'h01, 0);
+    sb_request_gapless({8'h10, port_byte}, 1'b1);
+    sb_request_crc_bad({8'h10}, 1'b1, 8'h01, 0);
+    sb_request_gapless({8'h01, 8'h70}, 1'b1);
+    body = {8'h10, port_byte};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    sb_request_crc_bad(body, 1'b1, 8'h01, 0);
+    host_wait(tx_queued);
+    guid_write = topo_writes;
+    aux_wait();
+    if (!reply_started || replies_done != replies_before)
+      bench_error("the NAK of reason 03 was not held while the messages arrived");
+    repeat (20) @(posedge auxclk);
+    aux_ready_mode = 1;
+    wait_reply(400);
+    if (replies_done == replies_before) begin
+      fail("no NAK to a request with a bad CRC8 held by aux_tx_ready");
+    end else begin
+      crc_nak_check(8'h01);
+      if (reply_state_id < guid_write)
+        bench_error("the held request with a bad CRC8 ended before the GUID packet's first write");
+      else if (reply_start_cycle - reply_request_cycle <= crc_latency)
+        bench_error("the held request with a bad CRC8 ended after the GUID packet's last write");
+    end
+    fence();
+    topology_settle();
+    read_sb_counts();
+
     // Sideband counters past half their range
     for (int i = 0; i < 140; i++) begin
       logic [7:0] message[$];
@@ -3172,6 +3383,44 @@
     refused({8'h01, 8'h00, 8'h00}, 1'b1);
     read_sb_counts();
     wait_responses();
+
+    // A request with a bad CRC8 in the first cycle after an AUX reset ends is refused
+    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
+    while (a_rise < 3) @(negedge auxclk);
+    #(1ns);
+    replies_before = replies_done;
+    sb_request_crc_bad({8'h01}, 1'b0, 8'h01, 0);
+    wait_reply(400);
+    if (message_start_rise != 5)
+      bench_error($sformatf("the request after the AUX reset started at edge %0d after the release, not 5", message_start_rise));
+    if (replies_done == replies_before) fail("no NAK to a request with a bad CRC8 in the first cycle after an AUX reset");
+    else crc_nak_check(8'h01);
+    read_sb_counts();
+    wait_responses();
+
+    // An AUX reset in the middle of a request with a bad CRC8 leaves nothing to answer or count
+    body = {8'h10, port_byte};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    sb_request_crc_bad(body, 1'b0, 8'h01, 0);
+    while (rx_bytes.size() < 30) @(posedge auxclk);
+    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
+    while (a_rise < 12) @(posedge auxclk);
+    aux_wait();
+    repeat (30) @(posedge auxclk);
+    read_sb_counts();
+
+    // An AUX reset cuts a NAK of reason 03 being sent, and the next request with a bad CRC8 gets a whole NAK
+    replies_before = replies_done;
+    sb_request_crc_bad({8'h10, port_byte}, 1'b1, 8'h01, 20);
+    aux_wait();
+    wait_reply_sent(9);
+    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
+    if (replies_done != replies_before) bench_error("the NAK of reason 03 ended before the AUX reset");
+    while (a_rise < 12) @(posedge auxclk);
+    repeat (30) @(posedge auxclk);
+    crc_refused({8'h10, port_byte, 8'h00}, 1'b0, 8'h01);
+    read_sb_counts();
+    wait_responses();
   endtask
 
   // test=bpc
