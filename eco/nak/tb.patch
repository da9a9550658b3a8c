diff --git a/tb/mstg_tb.sv b/tb/mstg_tb.sv
index a515bb5..885f8a1 100644
--- a/tb/mstg_tb.sv
+++ b/tb/mstg_tb.sv
@@ -1929,6 +1929,9 @@ module mstg_tb;
   int reply_request_cycle = 0;
   real reply_end_ns = 0.0;
   int replies_done = 0;
+  int reply_state_id = 0;
+  int reply_start_cycle = 0;
+  int message_start_rise = 0;
 
   // Topology states that the AUX side may hold, each with the last write it includes
   topology topo_states[$];
@@ -1974,6 +1977,7 @@ module mstg_tb;
       end
     end
     if (!in_reset && aux_rx_valid === 1'b1) begin
+      if (rx_bytes.size() == 0) message_start_rise = a_rise;
       rx_bytes.push_back(aux_rx_data);
       if (aux_rx_last === 1'b1) begin
         aux_msg_ps = now_ps();
@@ -2068,6 +2072,7 @@ module mstg_tb;
         fail($sformatf("aux_tx_valid with no reply due (data %h)", aux_tx_data));
         return;
       end
+      if (!reply_started) reply_start_cycle = a_cycle;
       reply_started = 1'b1;
       if (aux_tx_ready === 1'b1) begin
         sb_expect kept[$];
@@ -2089,6 +2094,7 @@ module mstg_tb;
           int oldest = reply_alts[0].state_id;
           foreach (reply_alts[i]) if (reply_alts[i].state_id < oldest) oldest = reply_alts[i].state_id;
           topology_drop_before(oldest);
+          reply_state_id = oldest;
           foreach (reply_alts[0].last[i]) if (reply_alts[0].last[i]) sb_reply_count++;
           reply_active = 1'b0;
           reply_end_ns = now_ns();
@@ -2264,15 +2270,19 @@ module mstg_tb;
     aux_enqueue(message, 20);
   endfunction
 
-  task automatic wait_reply();
+  task automatic wait_reply(input int most_cycles = 3000);
     int waited = 0;
     aux_wait();
     @(negedge auxclk);
-    while (reply_active && waited < 3000) begin
+    while (reply_active && waited < most_cycles) begin
       @(posedge auxclk);
       waited++;
     end
-    if (reply_active) fail("sideband reply not finished");
+    // Give up on a reply that never came, so that the next messages are judged on their own
+    if (reply_active) begin
+      fail("sideband reply not finished");
+      reply_active = 1'b0;
+    end
     repeat (3) @(posedge auxclk);
   endtask
 
@@ -2291,6 +2301,22 @@ module mstg_tb;
     if (replies_done == replies_before) fail($sformatf("no reply to ENUM_PATH_RESOURCES for port %0d", port));
   endtask
 
+  // A request of the wrong body length, answered by a NAK of one message
+  task automatic refused(input logic [7:0] body[$], input bit seqno);
+    int replies_before = replies_done;
+    sb_request(body, seqno);
+    wait_reply(400);
+    if (replies_done == replies_before)
+      fail($sformatf("no NAK to request %h with body_length %0d", body[0], body.size() + 1));
+  endtask
+
+  // A request sent without gaps, for cases timed to the cycle
+  function automatic void sb_request_gapless(input logic [7:0] body[$], input bit seqno);
+    logic [7:0] message[$];
+    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, seqno, 1'b0, 1'b0);
+    aux_enqueue(message, 0);
+  endfunction
+
   task automatic read_sb_counts();
     while (now_ns() < sb_settled_ns()) @(posedge lclk);
     reg_read(REG_SB_COUNT0);
@@ -2834,6 +2860,10 @@ module mstg_tb;
     topology table_value = random_topology();
     logic [7:0] message[$];
     logic [7:0] body[$];
+    logic [7:0] port_byte;
+    int replies_before;
+    int guid_write;
+    int free_latency;
     watchdog_us = 200.0;
     bringup(1'b0);
     phy_run(STROBE_EVERY8);
@@ -2883,6 +2913,51 @@ module mstg_tb;
     repeat (12) @(posedge auxclk);
     read_sb_counts();
 
+    // Requests of the wrong body length are refused with the NAK 81 or 90. The ENUM_PATH_RESOURCES requests name a
+    // present port where there is one, so that only their length makes them a NAK.
+    port_byte = 8'h00;
+    for (int p = 7; p >= 0; p--) if (table_value.record[p][0] != 8'd0) port_byte = {4'(p), 4'h0};
+    refused({8'h01, 8'h00}, 1'b1);
+    refused({8'h01, 8'hF0}, 1'b0);
+    refused({8'h10}, 1'b1);
+    refused({8'h10, port_byte, 8'h00}, 1'b0);
+    body = {8'h01};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    refused(body, 1'b1);
+    body[0] = 8'h10;
+    body[1] = port_byte;
+    refused(body, 1'b0);
+    free_latency = reply_start_cycle - reply_request_cycle;
+    read_sb_counts();
+
+    // A body of one byte is the CRC8 alone, so 00 there is dropped, and 01 or 10 is a CRC8 error
+    body = {};
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    sb_message(message, body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+    message[3] = 8'h10;
+    aux_enqueue(message, 0);
+    aux_wait();
+    repeat (12) @(posedge auxclk);
+
+    // An ENUM_PATH_RESOURCES of 65 bytes is dropped
+    body = {8'h10, port_byte};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    read_sb_counts();
+
+    // So is a LINK_ADDRESS of 65 bytes
+    body[0] = 8'h01;
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    read_sb_counts();
+
+    // And either request of 66 bytes, body_length 63
+    body.push_back(8'(random32()));
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    body[0] = 8'h10;
+    send_message(body, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    read_sb_counts();
+
     // A request while a reply is being sent is dropped
     aux_ready_mode = 2;
     sb_request({8'h01}, 1'b1);
@@ -2890,6 +2965,19 @@ module mstg_tb;
     sb_request({8'h10, 8'h00}, 1'b0);
     wait_reply();
 
+    // So are requests of the wrong body length
+    replies_before = replies_done;
+    sb_request({8'h01}, 1'b0);
+    while (!(reply_active && reply_started)) @(posedge auxclk);
+    sb_request({8'h01, 8'h00}, 1'b1);
+    sb_request({8'h10}, 1'b1);
+    sb_request({8'h10, port_byte, 8'h00}, 1'b1);
+    aux_wait();
+    if (replies_done != replies_before || !reply_active)
+      bench_error("the reply ended before the wrong-length requests arrived");
+    wait_reply();
+    read_sb_counts();
+
     // CRC errors that arrive during a reply count as CRC errors, and the reply goes on
     sb_request({8'h01}, 1'b1);
     while (!(reply_active && reply_started)) @(posedge auxclk);
@@ -2927,6 +3015,80 @@ module mstg_tb;
     enum_path(4, 1'b1);
     link_address(1'b0);
 
+    // A LINK_ADDRESS that ends while a record is written waits for the packet's last write, and a wrong-length
+    // request that ends meanwhile is dropped. A record's first write lands about 5 auxclk cycles after its command
+    // and the last about 18 cycles later, and the last bytes of the two requests come about 8 and 14 cycles after
+    // the command.
+    table_value.record[6][1] = ~table_value.record[6][1];
+    @(posedge auxclk);
+    write_record(table_value, 6);
+    repeat (3) @(posedge auxclk);
+    sb_request_gapless({8'h01}, 1'b1);
+    sb_request_gapless({8'h10}, 1'b0);
+    aux_wait();
+    if (!reply_active || reply_started) bench_error("the wrong-length request did not end while a reply was pending");
+    wait_reply();
+    fence();
+    topology_settle();
+    read_sb_counts();
+
+    // A wrong-length request that ends while the GUID is written is refused after the packet's last write, so the
+    // NAK carries the new GUID. The GUID's two writes land about 4 and 10 auxclk cycles after the packet's command,
+    // so we start the request ahead of the command, and its last byte comes about 4 cycles after it.
+    table_value.guid[0] = ~table_value.guid[0];
+    table_value.guid[15] = ~table_value.guid[15];
+    replies_before = replies_done;
+    body = {8'h01, 8'h00};
+    @(posedge auxclk);
+    sb_request_gapless(body, 1'b0);
+    repeat (body.size()) @(posedge auxclk);
+    write_record(table_value, 8);
+    host_wait(tx_queued);
+    guid_write = topo_writes;
+    wait_reply(400);
+    if (replies_done == replies_before) fail("no NAK to a wrong-length request that ended during a GUID packet");
+    else if (reply_state_id < guid_write)
+      bench_error("the wrong-length request ended before the GUID packet's first write");
+    else if (reply_start_cycle - reply_request_cycle <= free_latency)
+      bench_error("the wrong-length request ended after the GUID packet's last write");
+    fence();
+    topology_settle();
+
+    // With aux_tx_ready low, messages that arrive while a NAK is pending and then being sent are dropped or counted
+    // as CRC errors, and the NAK goes out unchanged once the port takes bytes again
+    table_value.guid[7] = ~table_value.guid[7];
+    replies_before = replies_done;
+    aux_ready_mode = 0;
+    body = {8'h10, port_byte, 8'h00};
+    @(posedge auxclk);
+    sb_request_gapless(body, 1'b1);
+    repeat (body.size()) @(posedge auxclk);
+    write_record(table_value, 8);
+    sb_request_gapless({8'h01}, 1'b0);
+    sb_request_gapless({8'h10, port_byte}, 1'b0);
+    sb_request_gapless({8'h01, 8'h70}, 1'b0);
+    sb_message(message, {8'h10, 8'h20}, 1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
+    aux_enqueue(message, 0);
+    body = {8'h01};
+    for (int i = 0; i < 59; i++) body.push_back(8'(random32()));
+    sb_request_gapless(body, 1'b0);
+    host_wait(tx_queued);
+    guid_write = topo_writes;
+    aux_wait();
+    if (!reply_started || replies_done != replies_before)
+      bench_error("the NAK was not held while the messages arrived");
+    repeat (20) @(posedge auxclk);
+    aux_ready_mode = 1;
+    wait_reply(400);
+    if (replies_done == replies_before) fail("no NAK to a wrong-length request held by aux_tx_ready");
+    else if (reply_state_id < guid_write)
+      bench_error("the held wrong-length request ended before the GUID packet's first write");
+    else if (reply_start_cycle - reply_request_cycle <= free_latency)
+      bench_error("the held wrong-length request ended after the GUID packet's last write");
+    fence();
+    topology_settle();
+    read_sb_counts();
+
     // Sideband counters past half their range
     for (int i = 0; i < 140; i++) begin
       logic [7:0] message[$];
@@ -2975,6 +3137,34 @@ module mstg_tb;
     while (sb_answered_count < 260 || sb_reply_count < 260) enum_path(2, 1'(sb_answered_count));
     read_sb_counts();
     wait_responses();
+
+    // A wrong-length request in the first cycle after an AUX reset ends, the fifth edge after the pin rises
+    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
+    while (a_rise < 3) @(negedge auxclk);
+    #(1ns);
+    replies_before = replies_done;
+    sb_request_gapless({8'h10, port_byte, 8'h00}, 1'b1);
+    wait_reply(400);
+    if (message_start_rise != 5)
+      bench_error($sformatf("the request after the AUX reset started at edge %0d after the release, not 5", message_start_rise));
+    if (replies_done == replies_before) fail("no NAK to a wrong-length request in the first cycle after an AUX reset");
+    read_sb_counts();
+    wait_responses();
+
+    // An AUX reset cuts a NAK being sent, and the next wrong-length request gets a whole NAK. The bytes that leave
+    // before the reset reaches the logic are not judged, and none may follow once it has.
+    aux_ready_mode = 1;
+    replies_before = replies_done;
+    sb_request({8'h01, 8'h00}, 1'b0);
+    aux_wait();
+    while (reply_active && reply_pos < 6) @(posedge auxclk);
+    reset_pulse(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_NS);
+    if (replies_done != replies_before) bench_error("the NAK ended before the AUX reset");
+    while (a_rise < 12) @(posedge auxclk);
+    repeat (30) @(posedge auxclk);
+    refused({8'h01, 8'h00, 8'h00}, 1'b1);
+    read_sb_counts();
+    wait_responses();
   endtask
 
   // test=bpc
