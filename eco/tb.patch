--- a/tb/pac_ref_model.sv
+++ b/tb/pac_ref_model.sv
@@ -201,8 +201,13 @@
     bit held;
     bit held_wait_reported;
     bit free_wait_reported;
+    bit parked_wait_reported;
     longint accepted_cycle;
     longint free_ready_at_accept;
+    longint parked_start;
+    longint port_stuck;
+    longint parked_wait;
+    bit behind_older;
     int state_index;
     logic [127:0] old_quarter;
   endclass
@@ -234,12 +239,16 @@
   class pac_ref_model;
     // A new-epoch request transferred before flush_ack rises completes within HELD_WAIT_LIMIT cycles with
     // cpl_ready high after that flush_ack or, for a miss, after the last fill beat of its line, whichever
-    // is later. No completion waits FREE_WAIT_LIMIT such cycles while no flush is pending. The in-flight
-    // table replays its lowest eligible entry, so under a stream of misses to other slots a parked miss
-    // can wait thousands of cycles (3,244 in the powerfail sweep), and the limit is set above that.
+    // is later. No completion waits FREE_WAIT_LIMIT such cycles while no flush is pending.
     localparam int HELD_WAIT_LIMIT = 700;
     localparam int FREE_WAIT_LIMIT = 4000;
 
+    // Forward progress: every request completes within PARKED_WAIT_LIMIT counted cycles of its slice
+    // (count_progress) after its transfer, or after the completion of the last older request of its slot
+    // if that came later. The limit is 2 * D * D + 28 * D + 270 for an in-flight table of D entries.
+    localparam int FWD_DEPTH = 8;
+    localparam int PARKED_WAIT_LIMIT = 2 * FWD_DEPTH * FWD_DEPTH + 28 * FWD_DEPTH + 270;
+
     pac_mem_settings memory = new;
     longint cycle;
     bit core_judged;
@@ -272,6 +281,14 @@
     bit fill_pending [logic [33:0]];
     int held_wait_max;
     int free_wait_max;
+
+    // Counted cycles of each slice and the last request taken on each slot
+    longint progress_cycles [SLICES];
+    logic [15:0] last_of_slot [logic [10:0]];
+    logic [15:0] follower [logic [15:0]];
+    pac_expected starting[$];
+    logic [15:0] last_taken[$];
+    int parked_wait_max;
     int completed;
     int completed_of_slice [SLICES];
     int writebacks;
@@ -321,6 +338,7 @@
     function void reset_all();
       quarters.delete();
       outstanding.delete();
+      clear_progress();
       foreach (slot_order[index]) begin
         slot_order[index].delete();
         resident_valid[index] = 0;
@@ -361,8 +379,14 @@
       entry.held = epoch > flushes_done;
       entry.held_wait_reported = 0;
       entry.free_wait_reported = 0;
+      entry.parked_wait_reported = 0;
       entry.accepted_cycle = cycle;
       entry.free_ready_at_accept = free_ready_cycles;
+      entry.parked_start = -1;
+      entry.port_stuck = 0;
+      entry.parked_wait = 0;
+      entry.behind_older = 0;
+      take_progress(entry);
       entry.well_formed = !is_malformed(request);
       entry.completion.tag = request.tag;
       entry.completion.size = request.size;
@@ -420,6 +444,8 @@
       if (entry.well_formed)
         check(check_slot_order(entry));
       check(check_wait(entry, 1));
+      check(check_parked_wait(entry, 1));
+      leave_progress(entry);
 
       if (flush_acks < entry.epoch)
         return $sformatf("tag %h of epoch %0d completed while the flush that opened its epoch was pending",
@@ -543,8 +569,104 @@
     endfunction
 
     function void check_waits();
-      foreach (outstanding[tag])
+      foreach (outstanding[tag]) begin
         check(check_wait(outstanding[tag], 0));
+        check(check_parked_wait(outstanding[tag], 0));
+      end
+    endfunction
+
+    // Forward progress bookkeeping of a request taken on the link. Its count starts after the edge that
+    // transferred it, so it is set by the count of that edge's cycle.
+    function void take_progress(pac_expected entry);
+      logic [10:0] slot_key;
+      slot_key = {slice_of(entry.request.addr), slot_of(entry.request.addr)};
+      // A malformed request counts from its own transfer and holds no later request back
+      if (entry.well_formed) begin
+        if (last_of_slot.exists(slot_key) && outstanding.exists(last_of_slot[slot_key])) begin
+          entry.behind_older = 1;
+          follower[last_of_slot[slot_key]] = entry.request.tag;
+        end
+        last_of_slot[slot_key] = entry.request.tag;
+      end
+      starting.push_back(entry);
+      last_taken.push_back(entry.request.tag);
+      if (last_taken.size() > 2)
+        void'(last_taken.pop_front());
+    endfunction
+
+    // A completion: requests of its slot that waited for it start their count now
+    function void leave_progress(pac_expected entry);
+      int slice;
+      pac_expected next;
+      slice = slice_of(entry.request.addr);
+      if (follower.exists(entry.request.tag)) begin
+        if (outstanding.exists(follower[entry.request.tag])) begin
+          next = outstanding[follower[entry.request.tag]];
+          next.behind_older = 0;
+          next.parked_start = progress_cycles[slice];
+          next.port_stuck = 0;
+        end
+        follower.delete(entry.request.tag);
+      end
+    endfunction
+
+    // One cycle of the core clock, given the link signals of that cycle (cpl_ready, req_ready, and the
+    // completion on the link, if any) and whether each slice holds read and write credits with no fill
+    // outstanding. The cycle counts for a slice when cpl_ready is high, no flush is pending, the link
+    // carries no completion of another slice, the slice is not waiting on its memory link and no
+    // undo-log read of the slice is under way on the register bus. It does not count for the two requests taken
+    // last while req_ready is low, because they may still sit in the request port.
+    function void count_progress(bit ready, bit flush_pending, bit request_ready, bit completion_valid,
+                                 logic [15:0] completion_tag, bit memory_ready [SLICES], int log_read_slice);
+      int carried;
+      bit counted [SLICES];
+      carried = -1;
+      if (completion_valid && outstanding.exists(completion_tag))
+        carried = slice_of(outstanding[completion_tag].request.addr);
+      for (int slice = 0; slice < SLICES; slice++) begin
+        counted[slice] = ready && !flush_pending && (carried < 0 || carried == slice) && memory_ready[slice]
+                         && slice != log_read_slice;
+        if (counted[slice])
+          progress_cycles[slice]++;
+      end
+      if (!request_ready)
+        foreach (last_taken[index])
+          if (outstanding.exists(last_taken[index]) && counted[slice_of(outstanding[last_taken[index]].request.addr)]
+              && outstanding[last_taken[index]].parked_start >= 0)
+            outstanding[last_taken[index]].port_stuck++;
+      foreach (starting[index])
+        starting[index].parked_start = progress_cycles[slice_of(starting[index].request.addr)];
+      starting.delete();
+    endfunction
+
+    function longint parked_wait(pac_expected entry);
+      if (entry.parked_start < 0 || entry.behind_older)
+        return -1;
+      return progress_cycles[slice_of(entry.request.addr)] - entry.parked_start - entry.port_stuck;
+    endfunction
+
+    function string check_parked_wait(pac_expected entry, bit leaving);
+      longint waited;
+      waited = parked_wait(entry);
+      if (leaving) begin
+        entry.parked_wait = waited;
+        if (waited > parked_wait_max)
+          parked_wait_max = int'(waited);
+      end
+      if (waited > PARKED_WAIT_LIMIT && !entry.parked_wait_reported) begin
+        entry.parked_wait_reported = 1;
+        return $sformatf("tag %h to slice %0d slot %0d %s %0d counted cycles, over %0d", entry.request.tag,
+                         slice_of(entry.request.addr), slot_of(entry.request.addr),
+                         leaving ? "completed after" : "still waits after", waited, PARKED_WAIT_LIMIT);
+      end
+      return "";
+    endfunction
+
+    function void clear_progress();
+      last_of_slot.delete();
+      follower.delete();
+      starting.delete();
+      last_taken.delete();
     endfunction
 
     function int outstanding_count();
@@ -554,6 +676,7 @@
     // Requests lost by a core reset in mid-traffic
     function void drop_outstanding();
       outstanding.delete();
+      clear_progress();
       foreach (slot_order[index])
         slot_order[index].delete();
     endfunction
--- a/tb/pac_tb.sv
+++ b/tb/pac_tb.sv
@@ -87,6 +87,12 @@
   logic [2:0] ahb_hsize;
   logic [31:0] ahb_hwdata;
   logic ahb_hready;
+
+  // Undo-log reads on the register bus: from the edge that samples a LOG_WORD read's address phase to
+  // the edge that ends its data phase, with the slice that the last LOG_SEL write selected
+  logic [2:0] log_select_slice;
+  bit log_select_write;
+  bit log_read_under_way;
   logic ahb_hreadyout;
   logic ahb_hresp;
   logic [31:0] ahb_hrdata;
@@ -367,6 +373,15 @@
   // New-epoch requests taken per slice while a flush is pending
   int accepted_in_flush [8];
 
+  // Memory links as the forward-progress count sees them: read and write credits that each slice
+  // holds, and whether it waits for a fill. The controllers' outputs seen at the falling edge are
+  // those of the last rising edge, the slices' outputs those of the coming one.
+  int read_credits [8];
+  int write_credits [8];
+  bit fill_open [8];
+  bit fill_second [8];
+  longint watch_parked [logic [15:0]];
+
   // Cases of the run and the counts at the start of the current one
   string case_names[$];
   int case_accepted;
@@ -490,6 +505,20 @@
       reset_clk_remaining--;
   end
 
+  always @(posedge hclk) begin
+    if (hresetn !== 1'b1) begin
+      log_select_slice <= '0;
+      log_select_write <= 0;
+      log_read_under_way <= 0;
+    end else if (ahb_hready === 1'b1) begin
+      if (log_select_write)
+        log_select_slice <= ahb_hwdata[10:8];
+      log_select_write <= ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr == REG_LOG_SEL;
+      log_read_under_way <= ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0 && ahb_haddr >= REG_LOG_WORD0
+                            && ahb_haddr < REG_LOG_WORD0 + 8'd32;
+    end
+  end
+
   always @(posedge hclk)
     if (rst_n !== 1'b1 && reset_hclk_remaining > 0)
       reset_hclk_remaining--;
@@ -519,6 +548,9 @@
     logic sampled_ack;
     pac_expected entry;
     string problem;
+    bit flush_open;
+    bit memory_ready [8];
+    completion_t sampled_completion;
 
     coming = cycle + 1;
     model.cycle = cycle;
@@ -656,6 +688,7 @@
 
     // The port takes the flush at the first edge at which it sees flush_req,
     // after any request of that same edge
+    flush_open = model.epoch > model.flushes_done;
     next_flush_req = flush_wanted && !core_in_reset;
     if (model.core_judged && next_flush_req && flush_req !== 1'b1) begin
       judge_flush_writebacks();
@@ -682,6 +715,11 @@
     end
     if (model.core_judged && rst_n === 1'b1 && next_cpl_ready)
       model.note_ready();
+    track_memory(memory_ready);
+    sampled_completion = completion_t'(sampled_data);
+    if (model.core_judged && rst_n === 1'b1)
+      model.count_progress(next_cpl_ready, flush_open, sampled_ready === 1'b1, sampled_valid === 1'b1,
+                           sampled_completion.tag, memory_ready, log_read_under_way ? int'(log_select_slice) : -1);
     if (model.core_judged && rst_n === 1'b1 && sampled_valid === 1'b1 && next_cpl_ready) begin
       problem = model.complete(completion_t'(sampled_data), flush_acks, coming, entry);
       model.check(problem);
@@ -689,6 +727,8 @@
       last_progress = cycle;
       if (entry != null)
         note_completed(entry.request.tag);
+      if (entry != null && kind_of.exists(entry.request.tag) && kind_of[entry.request.tag] == KIND_WATCH)
+        watch_parked[entry.request.tag] = entry.parked_wait;
       if (entry != null)
         note_completion(entry.request.tag, coming);
       if (entry != null && fairness_on)
@@ -719,6 +759,39 @@
     return value;
   endfunction
 
+  function automatic void track_memory(output bit memory_ready [8]);
+    for (int slice = 0; slice < 8; slice++) begin
+      if (rst_n !== 1'b1) begin
+        read_credits[slice] = 0;
+        write_credits[slice] = 0;
+        fill_open[slice] = 0;
+        fill_second[slice] = 0;
+        memory_ready[slice] = 0;
+        continue;
+      end
+
+      // controller's transfers at the last edge
+      if (mem_rd_credit[slice] === 1'b1)
+        read_credits[slice]++;
+      if (mem_wr_credit[slice] === 1'b1)
+        write_credits[slice]++;
+      if (mem_fill_valid[slice] === 1'b1) begin
+        if (fill_second[slice])
+          fill_open[slice] = 0;
+        fill_second[slice] = !fill_second[slice];
+      end
+      memory_ready[slice] = !fill_open[slice] && read_credits[slice] > 0 && write_credits[slice] > 0;
+
+      // slice's transfers at the coming edge
+      if (mem_rd_valid[slice] === 1'b1) begin
+        read_credits[slice]--;
+        fill_open[slice] = 1;
+      end
+      if (mem_wr_valid[slice] === 1'b1)
+        write_credits[slice]--;
+    end
+  endfunction
+
   function automatic void present(source_t item);
     logic [127:0] quarter;
     logic [127:0] old_value;
@@ -3241,6 +3314,216 @@
     finish_case();
   endtask
 
+  // Report of a watched request that must make progress
+  function automatic void report_watched(string what, logic [15:0] tag);
+    if (!completed_edge.exists(tag)) begin
+      model.fail($sformatf("%s: the watched request %h did not complete", what, tag));
+      return;
+    end
+    $display("%s: the watched request completed %0d cycles after its transfer, %0d counted cycles of its slice (limit %0d)",
+             what, watch_latency[tag], watch_parked[tag], pac_ref_model::PARKED_WAIT_LIMIT);
+  endfunction
+
+  // starve_trace
+  // The model's starvation trace on slice 0: A and C to slot P, B to slot Q, all misses. C parks behind A
+  // and is eligible for the fill engine once A has left. Each time a request of slot Q completes, the
+  // next one is sent with the other line of Q, so a Q entry below C always wants the engine when it is
+  // free. Never more than two Q requests are in flight, else one would park above C.
+  localparam int TRACE_SLOT_P = 5;
+  localparam int TRACE_SLOT_Q = 9;
+  localparam int TRACE_Q_REQUESTS = 120;
+
+  function automatic logic [15:0] trace_send(int slot, int line_tag, int kind = KIND_PLAIN);
+    return send(atomic(OP_FETCH_ADD, SIZE_64, atomic_addr(0, slot, line_tag, 0, SIZE_64, 0), random_operand()), 0, kind);
+  endfunction
+
+  task automatic test_starve_trace();
+    logic [15:0] first_tag;
+    logic [15:0] waiting_tag;
+    logic [15:0] slot_q[$];
+
+    memory_timing(20, 20, 1, 1);
+    first_tag = trace_send(TRACE_SLOT_P, 16'h6c0);
+    slot_q.push_back(trace_send(TRACE_SLOT_Q, 16'h6c2));
+    waiting_tag = trace_send(TRACE_SLOT_P, 16'h6c1, KIND_WATCH);
+    while (model.outstanding.exists(first_tag) || source.size() > 0 || presenting)
+      @(posedge clk);
+    slot_q.push_back(trace_send(TRACE_SLOT_Q, 16'h6c3));
+    for (int index = 2; index < TRACE_Q_REQUESTS; index++) begin
+      while (model.outstanding.exists(slot_q[0]) || source.size() > 0 || presenting)
+        @(posedge clk);
+      void'(slot_q.pop_front());
+      slot_q.push_back(trace_send(TRACE_SLOT_Q, index % 2 == 0 ? 16'h6c2 : 16'h6c3));
+    end
+    wait_quiet();
+    report_watched("starve_trace", waiting_tag);
+    finish_case();
+  endtask
+
+  // starve_stream
+  // Slice 4 holds one parked miss W in entry 2 while a stream of misses to other slots keeps two more
+  // entries busy. Each stream miss is sent as soon as one of the two before it completes, so the entry
+  // that a fill frees is taken again from the ingress queue before the fill engine is free.
+  localparam int STREAM_SLICE = 4;
+  localparam int STREAM_MISSES = 120;
+
+  task automatic test_starve_stream();
+    logic [15:0] waiting_tag;
+    int in_flight;
+
+    memory_timing(30, 30, 1, 2);
+    void'(send(random_atomic(STREAM_SLICE, 10, 16'h680, 0), 0));
+    void'(send(random_atomic(STREAM_SLICE, 11, 16'h680, 0), 0));
+    waiting_tag = send(random_atomic(STREAM_SLICE, 12, 16'h681, 0), 0, KIND_WATCH);
+    for (int index = 0; index < STREAM_MISSES; index++) begin
+      do begin
+        in_flight = model.outstanding_count() + source.size() + presenting - model.outstanding.exists(waiting_tag);
+        if (in_flight >= 2)
+          @(posedge clk);
+      end while (in_flight >= 2);
+      void'(send(random_atomic(STREAM_SLICE, 13 + index % 32, 16'h690 + index, random.below(4)), 0));
+    end
+    wait_quiet();
+    report_watched("starve_stream", waiting_tag);
+    finish_case();
+  endtask
+
+  // starve_held
+  // A new-epoch miss P on slice 5 parks during a flush, and new-epoch hits to other slots fill the held
+  // queue before its fill returns. After flush_ack the hits keep coming at the slice's own rate, so each
+  // held place that a rebuild frees is wanted at once. P must still replay.
+  localparam int STARVE_HITS = 1300;
+
+  task automatic test_starve_held();
+    logic [15:0] parked_tag;
+
+    memory_timing(10, 10, 1, 2);
+    warm_lines(HELD_SLICE, HELD_SLICE, 60, 8, 16'h6a0);
+    memory_timing(200, 200, 1, 2);
+    flush_latency(150);
+    accepted_in_flush[HELD_SLICE] = 0;
+    open_flush();
+    parked_tag = send(random_atomic(HELD_SLICE, 70, 16'h6a1, 0), 0, KIND_WATCH);
+    for (int index = 0; index < STARVE_HITS; index++)
+      void'(send(random_atomic(HELD_SLICE, 60 + index % 8, 16'h6a0, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
+    quick_ack_drop(20);
+    wait_flush_ack();
+    check_held_full("starve_held", HELD_SLICE, HELD_SLICE);
+    finish_flush(0);
+    wait_quiet();
+    report_watched("starve_held", parked_tag);
+    memory_timing(10, 10, 1, 2);
+    flush_latency(4);
+    finish_case();
+  endtask
+
+  // held_chain
+  // Every slice's held queue is full when flush_ack rises. One slice holds a chain of atomics to line X
+  // of one slot, with W, an atomic to another slot, between them in the request order; X and W's line
+  // miss. After flush_ack the host sends one request a cycle, in turn to the eight slices: atomics to X
+  // to that slice and hits to the others, so that every held place that a rebuild frees in that slice
+  // is wanted at once. W must complete while the stream lasts.
+  localparam int CHAIN_ROUNDS = 1000;
+
+  task automatic test_held_chain();
+    int chain_slice;
+    int chain_slot;
+    int watched_slot;
+    int resident_slot;
+    logic [15:0] watched_tag;
+    longint stream_end;
+
+    chain_slice = random.below(8);
+    chain_slot = random.below(128);
+    watched_slot = (chain_slot + 1 + random.below(127)) % 128;
+    resident_slot = 128 + random.below(125);
+    memory_timing(20, 20, 1, 1);
+    warm_lines(0, 7, resident_slot, 4, 16'h6e0);
+    flush();
+
+    flush_latency(1500);
+    for (int slice = 0; slice < 8; slice++)
+      accepted_in_flush[slice] = 0;
+    open_flush();
+    for (int index = 0; index < 8 * HELD_DEPTH; index++)
+      void'(send(random_atomic(index % 8, resident_slot + (index / 8) % 4, 16'h6e0, random.below(4)), 0));
+    for (int index = 0; index < 4; index++)
+      void'(send(random_atomic(chain_slice, chain_slot, 16'h6e1, random.below(4)), 0));
+    watched_tag = send(random_atomic(chain_slice, watched_slot, 16'h6e2, random.below(4)), 0, KIND_WATCH);
+    for (int index = 0; index < 6; index++)
+      void'(send(random_atomic(chain_slice, chain_slot, 16'h6e1, random.below(4)), 0));
+    wait_flush_ack();
+    check_held_full("held_chain", 0, 7);
+    for (int index = 0; index < 8 * CHAIN_ROUNDS; index++)
+      if (index % 8 == chain_slice)
+        void'(send(random_atomic(chain_slice, chain_slot, 16'h6e1, random.below(4)), 0));
+      else
+        void'(send(random_atomic(index % 8, resident_slot + (index / 8) % 4, 16'h6e0, random.below(4)), 0));
+    finish_flush(0);
+    wait_sent();
+    stream_end = cycle;
+    wait_quiet();
+    report_watched("held_chain", watched_tag);
+    if (completed_edge.exists(watched_tag) && completed_edge[watched_tag] > stream_end)
+      model.fail($sformatf("held_chain: the watched request to slice %0d completed %0d cycles after the stream ended",
+                           chain_slice, completed_edge[watched_tag] - stream_end));
+    flush_latency(4);
+    finish_case();
+  endtask
+
+  // held_open
+  // A slice's held queue is full when flush_ack rises, and a miss M to a fresh slot waits at its ingress
+  // head behind the held completions. The head is looked at only while the held queue has a free place,
+  // counting the place that a rebuild frees in its own odd cycle, so M takes the place that the first
+  // rebuild frees. With flush_ack first high in cycle E, release_held reaches the slice by cycle E + 2, so
+  // the first rebuild is granted in an odd cycle G of at most E + 3, in which M is the candidate; M parks
+  // and takes the fill engine in cycle G + 1, and its fill request is out in cycle G + 3 (plan, section
+  // Replay selection and forward progress). M's fill request therefore rises at most OPEN_FILL_LIMIT
+  // cycles after flush_ack, in one round on each slice, the rounds shifting the parity of flush_ack.
+  localparam int OPEN_FILL_LIMIT = 6;
+
+  task automatic test_held_open();
+    int ack_edge;
+    int fill_edge;
+    int edge_count;
+
+    memory_timing(10, 10, 1, 2);
+    warm_lines(0, 7, 40, 8, 16'h6f0);
+    flush();
+    for (int round = 0; round < 8; round++) begin
+      flush_latency(200 + round);
+      accepted_in_flush[round] = 0;
+      open_flush();
+      for (int index = 0; index < HELD_DEPTH; index++)
+        void'(send(random_atomic(round, 40 + index % 8, 16'h6f0, random.below(4)), 0));
+      void'(send(random_atomic(round, 20 + round, 16'h6f1 + round, 0), 0));
+      wait_sent();
+      check_held_full("held_open", round, round);
+      ack_edge = -1;
+      fill_edge = -1;
+      edge_count = 0;
+      while (fill_edge < 0 && edge_count < FLUSH_LIMIT) begin
+        after_edge();
+        edge_count++;
+        if (ack_edge < 0 && flush_ack === 1'b1)
+          ack_edge = edge_count;
+        if (ack_edge >= 0 && mem_rd_valid[round] === 1'b1)
+          fill_edge = edge_count;
+      end
+      $display("held_open round %0d, slice %0d: fill request %0d cycles after flush_ack (limit %0d)", round, round,
+               fill_edge - ack_edge, OPEN_FILL_LIMIT);
+      if (fill_edge < 0)
+        model.fail($sformatf("held_open round %0d: no fill request of slice %0d after flush_ack", round, round));
+      else if (fill_edge - ack_edge > OPEN_FILL_LIMIT)
+        model.fail($sformatf("held_open round %0d: the waiting miss's fill request came %0d cycles after flush_ack, over %0d",
+                             round, fill_edge - ack_edge, OPEN_FILL_LIMIT));
+      finish_flush(0);
+      wait_quiet();
+    end
+    flush_latency(4);
+    finish_case();
+  endtask
+
   // Settings that every case starts from
   function automatic void case_defaults(string name);
     int name_hash;
@@ -3282,7 +3565,8 @@
       "workload", "latency", "same_line", "random", "backpressure", "flush", "reset_core", "reset_fabric",
       "reset_min", "ahb", "slot", "powerfail", "evict_clean", "drain_epoch", "random_flush", "held_order",
       "held_wait", "fabric_reset_log", "reset_edges", "flush_one_slice", "held_rebuild", "held_full",
-      "held_replay", "held_stall", "held_same_line", "log_epoch", "powerfail_held", "workload_flush":
+      "held_replay", "held_stall", "held_same_line", "log_epoch", "powerfail_held", "workload_flush",
+      "starve_trace", "starve_stream", "starve_held", "held_chain", "held_open":
         return 1;
       default:
         return 0;
@@ -3319,6 +3603,11 @@
       "log_epoch": test_log_epoch();
       "powerfail_held": test_powerfail_held();
       "workload_flush": test_workload_flush();
+      "starve_trace": test_starve_trace();
+      "starve_stream": test_starve_stream();
+      "starve_held": test_starve_held();
+      "held_chain": test_held_chain();
+      "held_open": test_held_open();
     endcase
   endtask
 
@@ -3363,6 +3652,9 @@
 
     $display("held completions left at most %0d cycles with cpl_ready high after their flush_ack (limit %0d); other completions waited at most %0d such cycles with no flush pending (limit %0d)",
              model.held_wait_max, pac_ref_model::HELD_WAIT_LIMIT, model.free_wait_max, pac_ref_model::FREE_WAIT_LIMIT);
+    $display("completions waited at most %0d counted cycles of their slice (limit %0d)", model.parked_wait_max,
+             pac_ref_model::PARKED_WAIT_LIMIT);
+    $display("FIGURE parked_wait_max %0d", model.parked_wait_max);
     if (model.errors > 0)
       $display("BENCH FAIL %0d errors, see the first ERROR lines above", model.errors);
     else
