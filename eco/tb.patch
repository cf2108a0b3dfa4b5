--- a/tb/kohala_lzd_tb.sv
+++ b/tb/kohala_lzd_tb.sv
@@ -26,6 +26,11 @@
   localparam int          WindowCycles     = 1024;
   localparam int          StuckCycles      = 3000;
   localparam real         CfgPeriodNs      = 5.0;
+  localparam int          EventStages      = 2;
+  localparam int          ClearStages      = 2;
+  localparam real         ClearLatestNs    = 2.71;
+  localparam int          ReleaseIgnored   = 2;
+  localparam int          ModelDepth       = 4096;
 
   localparam logic [15:0] AddrCtrl         = 16'h0000;
   localparam logic [15:0] AddrHistSize     = 16'h0004;
@@ -347,6 +352,11 @@
   int         replay_count         = 0;
   int         core_reset_count     = 0;
 
+  // Timed events, by the core_clk edge at which the input is sampled
+  int         bad_ack_at              = -1;
+  int         no_credit_at            = -1;
+  bit         no_credit_after_release = 1'b0;
+
   // Output and latency bookkeeping
   bit           previous_stalled         = 1'b0;
   logic [5:0]   last_word_count          = '0;
@@ -382,6 +392,105 @@
   longint     bytes_history [WindowCycles];
   real        time_history  [WindowCycles];
 
+  // ===========================================================================
+  // Sticky status model
+  // ===========================================================================
+
+  // Each event that the bench drives is kept with the core_clk edge at which
+  // it sets its sticky bit, and each STATUS write with its clear edge. The
+  // first clear edge is the one of a simulation without delays, the last is
+  // the latest that the crossing allows.
+  int          event_edge  [ModelDepth];
+  int          event_bit   [ModelDepth];
+  int          event_total = 0;
+  int          clear_first [ModelDepth];
+  int          clear_last  [ModelDepth];
+  logic [5:0]  clear_mask  [ModelDepth];
+  int          clear_total = 0;
+  int          start_edge    = 0;
+  bit          start_pending = 1'b0;
+  int          status_writes = 0;
+  bit          status_judged = 1'b0;
+  int          judged_reads  = 0;
+  real         write_edge_ns = 0.0;
+
+  function automatic longint core_half_ps();
+    return longint'(core_period_ns * 500.0);
+  endfunction
+
+  // Rising core_clk edge n is at (2n+1) half periods, and `cycle` numbers it
+  function automatic int edge_after(input real time_ns);
+    longint time_ps;
+    time_ps = longint'(time_ns * 1000.0);
+    if (time_ps < core_half_ps()) return 0;
+    return int'((time_ps - core_half_ps()) / (2 * core_half_ps())) + 1;
+  endfunction
+
+  function automatic int edge_at_or_before(input real time_ns);
+    return edge_after(time_ns) - 1;
+  endfunction
+
+  function automatic bit on_core_edge(input real time_ns);
+    longint time_ps;
+    time_ps = longint'(time_ns * 1000.0);
+    return time_ps >= core_half_ps() && (time_ps - core_half_ps()) % (2 * core_half_ps()) == 0;
+  endfunction
+
+  function automatic void note_event(input int index);
+    if (event_total >= ModelDepth) begin
+      fail("status model: too many events");
+      return;
+    end
+    event_edge[event_total] = cycle + EventStages;
+    event_bit[event_total]  = index;
+    event_total++;
+  endfunction
+
+  // Bits that must read 1 and bits that may read 1, counting the events at
+  // edges below seen_first as seen and those below seen_last as possibly
+  // seen. An event is removed by a later start or core reset, and by a clear
+  // of its bit whose edge comes after it. An exact judgement takes each clear
+  // at its first edge.
+  function automatic void status_bounds(input int seen_first, input int seen_last, input bit exact,
+                                        output logic [5:0] must, output logic [5:0] may);
+    int index;
+    int edge_number;
+    bit stays;
+    bit can_stay;
+    must = '0;
+    may  = '0;
+    for (int e = 0; e < event_total; e++) begin
+      index       = event_bit[e];
+      edge_number = event_edge[e];
+      if (edge_number < start_edge) continue;
+      stays    = edge_number < seen_first;
+      can_stay = edge_number < seen_last;
+      for (int k = 0; k < clear_total; k++) begin
+        if (!clear_mask[k][index]) continue;
+        if ((exact ? clear_first[k] : clear_last[k]) > edge_number) stays = 1'b0;
+        if (clear_first[k] > edge_number) can_stay = 1'b0;
+      end
+      must[index] = must[index] | stays;
+      may[index]  = may[index] | can_stay;
+    end
+  endfunction
+
+  // A read loaded at the edge where reg_ack rises shows the core's bits as
+  // the status synchronizer took them two edges before, or three if it
+  // resolved late.
+  function automatic void status_judge(input logic [31:0] data, input real ack_ns, input bit exact,
+                                       input string what);
+    logic [5:0] must;
+    logic [5:0] may;
+    logic [5:0] wrong;
+    status_bounds(edge_after(ack_ns - 3.0 * CfgPeriodNs), edge_after(ack_ns - 2.0 * CfgPeriodNs), exact, must, may);
+    judged_reads++;
+    wrong = ((data[5:0] & ~may) | (~data[5:0] & must)) & ~status_ever;
+    if (wrong != 6'd0)
+      fail($sformatf("%s: STATUS sticky bits %02h, expected %02h with %02h free (bits %02h wrong)", what, data[5:0],
+                     must, must ^ may, wrong));
+  endfunction
+
   function automatic int stream_end(input int index);
     if (index < 0) return 0;
     return flit_first[index] + flit_length[index];
@@ -579,6 +688,11 @@
         core_rst_n           = 1'b1;
         release_cycle        = cycle;
         credit_start_pending = enable_reg && cycle > enable_change_cycle + DisableSettle;
+        start_edge           = cycle + ReleaseIgnored;
+        if (no_credit_after_release) begin
+          no_credit_at            = cycle + ReleaseIgnored;
+          no_credit_after_release = 1'b0;
+        end
       end
     end
 
@@ -648,11 +762,19 @@
       end else begin
         ack_index = ack_choice();
       end
-      if (ack_index < 0 && inject_bad_ack != 0) begin
+      if (bad_ack_at == cycle) begin
+        retry_ack_valid = 1'b1;
+        retry_ack_seq   = 8'(acked);
+        bad_ack_at      = -1;
+        note_event(StatusBadAck);
+        injected_since_clear[StatusBadAck] = 1'b1;
+        injected_ever[StatusBadAck]        = 1'b1;
+      end else if (ack_index < 0 && inject_bad_ack != 0) begin
         retry_ack_valid = 1'b1;
         if (inject_bad_ack == 1) retry_ack_seq = 8'(last_sent + 5);
         else                     retry_ack_seq = 8'(acked);
         inject_bad_ack        = 0;
+        note_event(StatusBadAck);
         injected_since_clear[StatusBadAck] = 1'b1;
         injected_ever[StatusBadAck]        = 1'b1;
       end else if (ack_index >= 0) begin
@@ -664,12 +786,14 @@
       // Flit
       flit_valid  = 1'b0;
       flit_replay = 1'b0;
-      if (inject_no_credit && link_credits == 0 && credit_return !== 1'b1) begin
+      if ((inject_no_credit || no_credit_at == cycle) && link_credits == 0 && credit_return !== 1'b1) begin
         flit_valid  = 1'b1;
         flit_data   = foreign_flit();
         flit_seq    = 8'(send_index);
         flit_replay = replay_pending;
-        inject_no_credit = 1'b0;
+        if (no_credit_at == cycle) no_credit_at = -1;
+        else                       inject_no_credit = 1'b0;
+        note_event(StatusNoCredit);
         injected_since_clear[StatusNoCredit] = 1'b1;
         injected_ever[StatusNoCredit]        = 1'b1;
       end else begin
@@ -681,6 +805,7 @@
           flit_replay = (inject_bad_seq == BadSeqFlag) ? !replay_pending : replay_pending;
           link_credits--;
           inject_bad_seq = BadSeqNone;
+          note_event(StatusBadSeq);
           injected_since_clear[StatusBadSeq] = 1'b1;
           injected_ever[StatusBadSeq]        = 1'b1;
         end else if (can_send && pacing_allows()) begin
@@ -707,6 +832,15 @@
         end
       end
 
+      if (bad_ack_at >= 0 && bad_ack_at < cycle) begin
+        fail($sformatf("timed BAD_ACK for edge %0d not sent", bad_ack_at));
+        bad_ack_at = -1;
+      end
+      if (no_credit_at >= 0 && no_credit_at <= cycle) begin
+        fail($sformatf("timed NO_CREDIT flit for edge %0d not sent: %0d credits held", no_credit_at, link_credits));
+        no_credit_at = -1;
+      end
+
       // Replay: the acknowledgement of this edge applies first, and a flit
       // transferred on this edge is discarded
       replay_now   = (replay_at == cycle);
@@ -730,6 +864,11 @@
           fail("credit returned while ENABLE is 0");
         if (enable_reg) credit_seen_since_enable = 1'b1;
         credit_start_pending = 1'b0;
+        // The first credit is granted at the edge after the start
+        if (start_pending) begin
+          start_edge    = cycle - 2;
+          start_pending = 1'b0;
+        end
         // A credit needs a running core, which starts only when its FIFO,
         // pipeline and egress are empty
         if (start_check_pending) begin
@@ -804,6 +943,8 @@
 
   bit  cfg_reset_seen       = 1'b0;
   int  ack_position         = 0;
+  real ack_rise_ns          = 0.0;
+  bit  reg_chained          = 1'b0;
   int  cfg_edges_in_reset   = 0;
   bit  size_reject_expected = 1'b0;
 
@@ -825,10 +966,36 @@
     end
   end
 
+  // STATUS write edges: the clear edge follows two core_clk edges after the
+  // first that can take the toggle
+  always @(posedge reg_ack) begin
+    if (cfg_rst_n === 1'b1 && reg_write && reg_addr == AddrStatus) begin
+      if (clear_total >= ModelDepth) begin
+        fail("status model: too many clears");
+      end else begin
+        if (on_core_edge($realtime))
+          fail("STATUS write edge falls on a core_clk edge; the run needs another cfg_clk phase");
+        // Cross-check of the edge numbers, except on a falling edge, where
+        // `cycle` may not have moved yet
+        if (!on_core_edge($realtime + core_period_ns / 2.0) && edge_after($realtime) != (core_clk ? cycle + 1 : cycle))
+          fail($sformatf("edge numbering: edge %0d after the write edge, cycle %0d", edge_after($realtime), cycle));
+        write_edge_ns            = $realtime;
+        clear_first[clear_total] = edge_after($realtime) + ClearStages;
+        clear_last[clear_total]  = edge_at_or_before($realtime + ClearLatestNs);
+        clear_mask[clear_total]  = reg_wdata[5:0];
+        clear_total++;
+        status_writes++;
+      end
+    end
+  end
+
+  // A chained access raises reg_req at the falling edge where the previous
+  // one saw reg_ack low, which is the fastest four-phase timing
   task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] data);
     int waited;
-    @(negedge cfg_clk);
+    if (reg_chained) reg_chained = 1'b0;
+    else             @(negedge cfg_clk);
     reg_addr  = address;
     reg_write = write;
     reg_wdata = value;
@@ -844,6 +1011,7 @@
         $finish;
       end
     end while (reg_ack !== 1'b1);
+    ack_rise_ns  = $realtime - CfgPeriodNs / 2.0;
     data         = reg_rdata;
     ack_position = out_position;
     reg_req = 1'b0;
@@ -868,7 +1036,10 @@
   task automatic reg_write_value(input logic [15:0] address, input logic [31:0] value);
     logic [31:0] unused;
     enable_writing = (address == AddrCtrl);
-    if (address == AddrCtrl && !enable_reg && value[0]) credit_seen_since_enable = 1'b0;
+    if (address == AddrCtrl && !enable_reg && value[0]) begin
+      credit_seen_since_enable = 1'b0;
+      start_pending            = 1'b1;
+    end
     reg_access(1'b1, address, value, unused);
     enable_writing = 1'b0;
     if (address == AddrCtrl) begin
@@ -926,6 +1097,7 @@
 
   task automatic cfg_reset_assert();
     cfg_rst_n            = 1'b0;
+    status_writes        = 0;
     reg_req              = 1'b0;
     enable_reg           = 1'b0;
     enable_change_cycle  = cycle;
@@ -1086,8 +1258,14 @@
     wait_core(64);
     expected = status_since_clear | injected_since_clear;
     reg_read(AddrStatus, data);
-    if (data[5:0] !== expected)
+    if (status_judged) begin
+      expected = status_since_clear;
+      if ((data[5:0] & status_ever) !== expected)
+        fail($sformatf("final STATUS sticky bits %02h from flits, expected %02h", data[5:0] & status_ever, expected));
+      status_judge(data, ack_rise_ns, 1'b0, "final STATUS");
+    end else if (data[5:0] !== expected) begin
       fail($sformatf("final STATUS sticky bits %02h, expected %02h", data[5:0], expected));
+    end
     if (data[StatusIdle] !== 1'b0) fail("STATUS.IDLE set while ENABLE is 1");
     if (data[StatusSizeReject] !== size_reject_expected)
       fail($sformatf("STATUS.SIZE_REJECT is %0d, expected %0d", data[StatusSizeReject], size_reject_expected));
@@ -1128,7 +1306,27 @@
     end
   endtask
 
+  // Injected events and STATUS writes with random masks at random times.
+  // Reads are judged with the crossing windows of the clear and of the
+  // status synchronizer, in which a bit may read either value.
+  task automatic random_clears();
+    logic [31:0] data;
+    if (random_percent(40)) inject_bad_ack = 1 + random_below(2);
+    if (random_percent(30)) inject_bad_seq = BadSeqNumber;
+    repeat (random_below(4)) begin
+      wait_cfg(random_below(3));
+      reg_chained = random_percent(50);
+      reg_write_value(AddrStatus, 32'(random_below(64)));
+      if (random_percent(60)) begin
+        reg_chained = 1'b1;
+        reg_read(AddrStatus, data);
+        status_judge(data, ack_rise_ns, 1'b0, "read after a random clear");
+      end
+    end
+  endtask
+
   task automatic run_random();
+    logic [31:0] data;
     enable_core(case_hist_size);
     ack_mode      = AckRandom;
     send_mode     = SendRandom;
@@ -1136,19 +1334,26 @@
     latency_armed = 1'b1;
     send_enable   = 1'b1;
     send_limit    = flit_count;
+    status_judged = 1'b1;
     wait_sent(flit_count / 4, 40 * flit_count);
     ready_mode    = ReadyRandom;
     while (send_index < flit_count) begin
       status_subset("STATUS during random traffic");
+      reg_read(AddrStatus, data);
+      status_judge(data, ack_rise_ns, 1'b0, "STATUS during random traffic");
+      random_clears();
       ready_percent = 30 + random_below(70);
       if (random_percent(10)) begin
-        ready_mode = ReadyLow;
+        ready_mode       = ReadyLow;
+        inject_no_credit = random_percent(50);
         wait_core(100 + random_below(200));
-        ready_mode = ReadyRandom;
+        inject_no_credit = 1'b0;
+        ready_mode       = ReadyRandom;
       end
       wait_core(200);
     end
     ready_mode = ReadyHigh;
+    $display("random: %0d events, %0d clears, %0d judged reads", event_total, clear_total, judged_reads);
     finish_run();
   endtask
 
@@ -1661,8 +1866,7 @@
     int          limit;
     int          position;
 
-    // A request in the first cfg_clk cycle after the power-up resets
-    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID in the first cycle after cfg reset");
+    power_up_checks();
     enable_core(case_hist_size);
     ack_mode         = AckRandom;
     latency_armed    = 1'b1;
@@ -1752,13 +1956,377 @@
   endtask
 
   // ===========================================================================
+  // STATUS clear
+  // ===========================================================================
+
+  // Clear edge of a STATUS write whose reg_req rises at a given time
+  function automatic int clear_edge_for(input real request_ns);
+    return edge_after(request_ns + 1.5 * CfgPeriodNs) + ClearStages;
+  endfunction
+
+  task automatic status_read_judged(input bit chained, input bit exact, input string what);
+    logic [31:0] data;
+    reg_chained = chained;
+    reg_read(AddrStatus, data);
+    status_judge(data, ack_rise_ns, exact, what);
+  endtask
+
+  task automatic older_events();
+    bad_ack_at = cycle + 2;
+    if (link_credits == 0) no_credit_at = cycle + 2;
+    wait_core(6);
+  endtask
+
+  task automatic check_clear_edge(input int back, input int predicted);
+    if (clear_first[clear_total - back] != predicted)
+      fail($sformatf("clear edge %0d, the bench placed its events for %0d", clear_first[clear_total - back], predicted));
+  endtask
+
+  // Event of one bit placed `offset` edges from the clear edge of that bit,
+  // then a read at the fastest timing and a read once everything has settled
+  task automatic clear_at_event(input int index, input int offset);
+    int clear_edge;
+    older_events();
+    @(negedge cfg_clk);
+    clear_edge = clear_edge_for($realtime + CfgPeriodNs);
+    if (index == StatusBadAck) bad_ack_at   = clear_edge - EventStages + offset;
+    else                       no_credit_at = clear_edge - EventStages + offset;
+    reg_write_value(AddrStatus, 32'h1 << index);
+    check_clear_edge(1, clear_edge);
+    status_read_judged(1'b1, 1'b1, $sformatf("read right after a clear of bit %0d with an event %0d edges from the clear edge",
+                                             index, offset));
+    wait_cfg(4);
+    status_read_judged(1'b0, 1'b1, $sformatf("clear of bit %0d with an event %0d edges from the clear edge", index, offset));
+  endtask
+
+  // Two writes at the fastest timing, NO_CREDIT placed `offset` edges from
+  // the first clear edge and BAD_ACK from the second
+  task automatic clear_pair(input logic [5:0] first_mask, input logic [5:0] second_mask, input int offset);
+    int first_edge;
+    int second_edge;
+    older_events();
+    @(negedge cfg_clk);
+    first_edge   = clear_edge_for($realtime + CfgPeriodNs);
+    second_edge  = clear_edge_for($realtime + 5.0 * CfgPeriodNs);
+    no_credit_at = first_edge - EventStages + offset;
+    bad_ack_at   = second_edge - EventStages + offset;
+    reg_write_value(AddrStatus, first_mask);
+    reg_chained = 1'b1;
+    reg_write_value(AddrStatus, second_mask);
+    check_clear_edge(2, first_edge);
+    check_clear_edge(1, second_edge);
+    status_read_judged(1'b1, 1'b1, $sformatf("read right after clears %02h then %02h, events at offset %0d", first_mask,
+                                             second_mask, offset));
+    wait_cfg(4);
+    status_read_judged(1'b0, 1'b1, $sformatf("clears %02h then %02h, events at offset %0d", first_mask, second_mask,
+                                             offset));
+  endtask
+
+  // A flit of at most 32 bytes is sent with ENABLE at 0 and held in the
+  // egress while ENABLE rises again, so the core starts only after out_ready
+  // rises `ready_lead` edges before the clear edge. BAD_SEQ and BAD_ACK are older, the clear
+  // takes BAD_ACK and a new BAD_ACK comes `offset` edges from the clear edge.
+  task automatic clear_at_start(input int ready_lead, input int offset, output bit on_start);
+    int clear_edge;
+    int start;
+    on_start = 1'b0;
+    while (send_index < flit_count && (flit_length[send_index] == 0 || flit_length[send_index] > 32)) begin
+      send_limit = send_index + 1;
+      send_hold  = 1'b0;
+      wait_stream(send_limit);
+      send_hold  = 1'b1;
+    end
+    if (send_index >= flit_count) begin
+      fail("no flit of 32 bytes or fewer left for the start cases");
+      return;
+    end
+
+    // Word held with ENABLE at 0, so that the flits use credits granted
+    // before and the credits held stay below 8 until the start
+    disable_core();
+    wait_core(DisableSettle);
+    ready_mode = ReadyLow;
+    send_limit = send_index + 1;
+    send_hold  = 1'b0;
+    start      = cycle;
+    while (!(acked >= send_limit - 1 && out_valid === 1'b1) && cycle - start < 400) @(posedge core_clk);
+    if (out_count != 6'(flit_length[send_limit - 1]))
+      $display("status_clear: flit %0d held as a word of %0d of its %0d bytes", send_limit - 1, out_count,
+               flit_length[send_limit - 1]);
+    inject_bad_seq = BadSeqNumber;
+    wait (inject_bad_seq == BadSeqNone);
+    send_hold = 1'b1;
+    bad_ack_at = cycle + 2;
+    wait_core(4);
+    reg_write_value(AddrCtrl, 32'h1);
+
+    @(negedge cfg_clk);
+    clear_edge = clear_edge_for($realtime + CfgPeriodNs);
+    bad_ack_at = clear_edge - EventStages + offset;
+    fork
+      reg_write_value(AddrStatus, 32'h1 << StatusBadAck);
+      begin
+        while (cycle < clear_edge - ready_lead - 1) @(posedge core_clk);
+        ready_mode = ReadyHigh;
+      end
+    join
+    check_clear_edge(1, clear_edge);
+    start = cycle;
+    while (start_pending && cycle - start < 400) @(posedge core_clk);
+    if (start_pending) begin
+      fail("no credit after ENABLE rose with a word held");
+      start_pending = 1'b0;
+      return;
+    end
+    on_start = (start_edge == clear_edge);
+    wait_cfg(2);
+    status_read_judged(1'b0, 1'b1, $sformatf("clear %0d edges from the start edge, BAD_ACK %0d edges from the clear edge",
+                                             clear_edge - start_edge, offset));
+    wait_output(stream_end(send_limit - 1), 400);
+  endtask
+
+  task automatic run_status_clear();
+    bit   on_start;
+    int   lead;
+    int   start_hits;
+    logic [31:0] data;
+
+    $display("status_clear: from cycle %0d", cycle);
+    status_judged = 1'b1;
+    latency_armed = 1'b0;
+    core_reset(CoreResetCycles, 0);
+
+    // Event at the clear edge, one before and one after, core idle
+    for (int offset = -3; offset <= 3; offset++) begin
+      clear_at_event(StatusNoCredit, offset);
+      clear_at_event(StatusBadAck, offset);
+    end
+
+    // Two writes at the fastest timing
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_pair(6'h30, 6'h20, offset);
+      clear_pair(6'h20, 6'h30, offset);
+      clear_pair(6'h10, 6'h00, offset);
+    end
+
+    // The write ignores IDLE and SIZE_REJECT
+    reg_write_value(AddrHistSize, 0);
+    size_reject_expected = 1'b1;
+    reg_write_value(AddrStatus, 32'hFFFF_FFFF);
+    reg_chained = 1'b1;
+    reg_expect(AddrStatus, 32'h1 << StatusIdle | 32'h1 << StatusSizeReject, 32'h1 << StatusIdle | 32'h1 << StatusSizeReject,
+               "IDLE and SIZE_REJECT after a STATUS write of all ones");
+    $display("status_clear: idle cases end at cycle %0d", cycle);
+
+    // Clears in traffic, each read at the fastest timing
+    core_reset(CoreResetCycles, 0);
+    enable_core(case_hist_size);
+    ack_mode     = AckRandom;
+    send_mode    = SendRandom;
+    send_percent = 80;
+    send_enable  = 1'b1;
+    send_limit   = flit_count < 40 ? flit_count : 40;
+    ready_mode   = ReadyRandom;
+    for (int i = 0; i < 8; i++) begin
+      inject_bad_ack = 1 + i % 2;
+      wait (inject_bad_ack == 0);
+      inject_bad_seq = BadSeqNumber;
+      wait (inject_bad_seq == BadSeqNone);
+      wait_core(20 + random_below(30));
+      status_read_judged(1'b0, 1'b1, "STATUS in traffic before a clear");
+      reg_write_value(AddrStatus, (i % 3 == 0) ? 32'h3F : (i % 3 == 1) ? 32'h28 : 32'h08);
+      status_read_judged(1'b1, 1'b1, "read right after a clear in traffic");
+    end
+    ready_mode = ReadyHigh;
+    wait_stream(send_limit);
+    send_hold  = 1'b1;
+    send_mode  = SendSaturate;
+    $display("status_clear: traffic cases end at cycle %0d", cycle);
+
+    // Clear at the start edge: the lead of out_ready is found with the
+    // event on the clear edge, then the events one edge either side
+    start_hits = 0;
+    lead       = -1;
+    for (int step = 0; step <= 8 && lead < 0; step++) begin
+      clear_at_start(step, 0, on_start);
+      if (on_start) begin
+        lead = step;
+        start_hits++;
+      end
+    end
+    if (lead >= 0) begin
+      for (int offset = -1; offset <= 1; offset += 2) begin
+        clear_at_start(lead, offset, on_start);
+        if (on_start) start_hits++;
+      end
+    end
+    if (start_hits < 3)
+      fail($sformatf("a clear edge met the start edge in %0d of the 3 start cases (out_ready lead %0d)", start_hits, lead));
+    $display("status_clear: start cases end at cycle %0d, out_ready lead %0d", cycle, lead);
+
+    // Clear with the core drained and ENABLE at 0
+    send_hold  = 1'b0;
+    send_limit = flit_count;
+    wait_stream(flit_count);
+    disable_core();
+    wait_core(DisableSettle);
+    wait_idle("idle before the clear with ENABLE at 0");
+    bad_ack_at = cycle + 2;
+    wait_core(6);
+    reg_write_value(AddrStatus, 32'h3F);
+    reg_chained = 1'b1;
+    reg_read(AddrStatus, data);
+    status_judge(data, ack_rise_ns, 1'b1, "read right after a clear with the core idle and ENABLE at 0");
+    if (data[StatusIdle] !== 1'b1) fail("IDLE not read 1 right after a clear with the core idle");
+    $display("status_clear: %0d clears, %0d judged reads, %0d cycles", clear_total, judged_reads, cycle);
+  endtask
+
+  // Core reset with its release placed `release_offset` edges from the first
+  // edge after the write edge. BAD_ACK is older, the write clears NO_CREDIT,
+  // and NO_CREDIT comes again at the third edge after the release.
+  task automatic clear_core_reset(input int release_offset, output int clear_to_event);
+    int write_edge;
+    bad_ack_at = cycle + 2;
+    wait_core(6);
+    @(negedge cfg_clk);
+    write_edge              = edge_after($realtime + 2.5 * CfgPeriodNs);
+    reset_length            = CoreResetCycles;
+    reset_at                = write_edge + release_offset - CoreResetCycles;
+    no_credit_after_release = 1'b1;
+    fork
+      reg_write_value(AddrStatus, 32'h1 << StatusNoCredit);
+      begin
+        wait (reset_at < 0);
+        wait (!in_core_reset);
+      end
+    join
+    clear_to_event = clear_first[clear_total - 1] - (release_cycle + ReleaseIgnored + EventStages);
+    wait_core(8);
+    status_read_judged(1'b0, 1'b1, $sformatf("core reset released %0d edges from the write edge, clear edge %0d from the first event",
+                                             release_offset, clear_to_event));
+  endtask
+
+  // Cfg reset asserted `delay_ns` after the write edge of a BAD_ACK clear,
+  // with NO_CREDIT and BAD_ACK older and the toggle of the given parity
+  // before the write
+  task automatic clear_cfg_reset(input real delay_ns, input int parity);
+    older_events();
+    if (status_writes % 2 != parity) reg_write_value(AddrStatus, 32'h0);
+    fork
+      reg_write_value(AddrStatus, 32'h1 << StatusBadAck);
+      begin
+        @(posedge reg_ack);
+        #(delay_ns);
+        cfg_reset_assert();
+        #(CfgResetCycles * CfgPeriodNs);
+        cfg_rst_n = 1'b1;
+      end
+    join
+    wait_cfg(2);
+    status_read_judged(1'b0, 1'b1, $sformatf("cfg reset %0.1f ns after the write edge, toggle parity %0d", delay_ns,
+                                             parity));
+  endtask
+
+  // STATUS write of all ones, with both resets or the cfg reset alone
+  // asserted `delay_ns` after its reg_req rose (the write edge is 7.5 ns in)
+  task automatic clear_raw_reset(input real delay_ns, input bit with_core);
+    older_events();
+    if (with_core) no_credit_after_release = 1'b1;
+    @(negedge cfg_clk);
+    reg_addr  = AddrStatus;
+    reg_write = 1'b1;
+    reg_wdata = 32'h3F;
+    reg_req   = 1'b1;
+    #(delay_ns);
+    if (with_core) begin
+      reset_length = CoreResetCycles;
+      reset_at     = cycle + 1;
+    end
+    cfg_reset_assert();
+    #(CfgResetCycles * CfgPeriodNs);
+    cfg_rst_n = 1'b1;
+    reg_write = 1'b0;
+    reg_addr  = '0;
+    reg_wdata = '0;
+    wait (!in_core_reset && reset_at < 0);
+    wait_cfg(2);
+    status_read_judged(1'b0, 1'b1, $sformatf("%s %0.1f ns after reg_req of a STATUS write rose",
+                                             with_core ? "both resets" : "cfg reset", delay_ns));
+    if (with_core) begin
+      reg_write_value(AddrStatus, 32'h1 << StatusNoCredit);
+      wait_cfg(3);
+      status_read_judged(1'b0, 1'b1, "clear written after both resets");
+    end
+  endtask
+
+  task automatic power_up_checks();
+    // A request in the first cfg_clk cycle after the power-up resets
+    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID in the first cycle after cfg reset");
+    if (event_total == 0) fail("no NO_CREDIT flit after the power-up resets");
+    status_read_judged(1'b0, 1'b1, "STATUS after the power-up resets, NO_CREDIT from the third edge");
+  endtask
+
+  task automatic run_status_resets();
+    int clear_to_event;
+    int in_reset;
+    int before_event;
+    int after_event;
+
+    $display("status_resets: from cycle %0d", cycle);
+    status_judged = 1'b1;
+    latency_armed = 1'b0;
+    core_reset(CoreResetCycles, 0);
+
+    // Core reset alone, released from 12 edges before the write edge to 5 after
+    in_reset     = 0;
+    before_event = 0;
+    after_event  = 0;
+    for (int offset = -12; offset <= 5; offset++) begin
+      clear_core_reset(offset, clear_to_event);
+      if (clear_to_event < -EventStages - ReleaseIgnored + 2) in_reset++;
+      else if (clear_to_event <= 0)                            before_event++;
+      else                                                     after_event++;
+    end
+    if (in_reset == 0 || before_event == 0 || after_event == 0)
+      fail($sformatf("core reset sweep: %0d clears in reset, %0d before the first event, %0d after it", in_reset,
+                     before_event, after_event));
+
+    // Cfg reset alone: after the write edge, cutting the write, and on its own
+    for (int step = 0; step < 12; step++) clear_cfg_reset(0.3 + 0.8 * (step / 2), step % 2);
+    clear_raw_reset(2.0, 1'b0);
+    clear_raw_reset(6.5, 1'b0);
+    if (status_writes % 2 == 1) reg_write_value(AddrStatus, 32'h0);
+    reg_write_value(AddrStatus, 32'h30);
+    if (status_writes % 2 == 0) fail("toggle parity not odd before the cfg reset alone");
+    no_credit_at = cycle + 2;
+    bad_ack_at   = cycle + 2;
+    wait_core(6);
+    @(negedge cfg_clk);
+    cfg_reset_assert();
+    wait_cfg(CfgResetCycles);
+    cfg_rst_n = 1'b1;
+    wait_cfg(1);
+    status_read_judged(1'b0, 1'b1, "cfg reset with the toggle odd and NO_CREDIT and BAD_ACK set");
+
+    // Both resets, before, at, across and after the write edge
+    clear_raw_reset(3.5, 1'b1);
+    clear_raw_reset(7.6, 1'b1);
+    clear_raw_reset(8.4, 1'b1);
+    clear_raw_reset(9.2, 1'b1);
+    clear_raw_reset(10.0, 1'b1);
+    clear_raw_reset(12.0, 1'b1);
+    $display("status_resets: %0d clears, %0d judged reads, %0d cycles", clear_total, judged_reads, cycle);
+  endtask
+
+  // ===========================================================================
   // Main sequence
   // ===========================================================================
 
   initial begin
     int seed;
     void'($value$plusargs("test=%s", test_name));
-    case_name = (test_name == "cuts" || test_name == "stalls") ? "overlap" : test_name;
+    case_name = (test_name == "cuts" || test_name == "stalls") ? "overlap" :
+                (test_name == "status_clear") ? "regs" : (test_name == "status_resets") ? "resets" : test_name;
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     case (test_name)
@@ -1774,6 +2342,8 @@
       "regs":       begin cfg_phase_ns = 3.83; max_cycles = 20000; end
       "resets":     begin cfg_phase_ns = 0.47; max_cycles = 40000; end
       "drains":     begin cfg_phase_ns = 2.93; max_cycles = 80000; end
+      "status_clear":  begin cfg_phase_ns = 3.83; max_cycles = 20000; end
+      "status_resets": begin cfg_phase_ns = 0.47; max_cycles = 20000; end
       default: begin
         $display("BENCH FAIL: unknown run %s", test_name);
         $finish;
@@ -1800,7 +2370,8 @@
     // Both resets are low from time zero. The resets run releases them after
     // exactly their minimum lengths, from the start state of the simulator.
     clocks_started = 1'b1;
-    if (test_name == "resets") begin
+    if (test_name == "resets" || test_name == "status_resets") begin
+      no_credit_after_release = 1'b1;
       both_resets(1'b1);
     end else begin
       wait_core(3);
@@ -1817,8 +2388,19 @@
       "cuts":       run_cuts();
       "stalls":     run_stalls();
       "malformed":  run_malformed();
-      "regs":       run_regs();
-      "resets":     run_resets();
+      "regs": begin
+        run_regs();
+        run_status_clear();
+      end
+      "resets": begin
+        run_resets();
+        run_status_resets();
+      end
+      "status_clear":  run_status_clear();
+      "status_resets": begin
+        power_up_checks();
+        run_status_resets();
+      end
       "drains":     run_drains();
       default: ;
     endcase
