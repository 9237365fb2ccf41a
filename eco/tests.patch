diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,17 +57,17 @@
       "tb/reference_model.sv",
       "tb/snoop_filter_slice_tb.sv"
     ],
-    "inc": [],
+    "inc": ["tb"],
     "data": [],
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload,rotation",
-      "+test=consecutive_writes,latency",
-      "+test=snoop,occupancy",
+      "+test=consecutive_writes,latency,reserve_edges",
+      "+test=snoop,occupancy,reserve_next_step",
       "+test=next_step,wake_hold,lost_write",
-      "+test=errors,rearm",
-      "+test=backpressure",
+      "+test=errors,rearm,reserve_sticky",
+      "+test=backpressure,reserve_resets",
       "+test=fill",
       "+test=core_reset",
       "+test=ring",
diff -ruN a/tb/eco_tests.svh b/tb/eco_tests.svh
--- a/tb/eco_tests.svh
+++ b/tb/eco_tests.svh
@@ -0,0 +1,625 @@
+  // reserve check at the ports
+  // A request is accepted between its handshake + 2 and its first output - 6. The free count certainly holds its
+  // entry from the cycle after that latest accept until a cycle after the earliest release: the decision at
+  // accept + 4, the order of a waiting request at its last BIRsp + 2 or later, the end of a recall at its last BIRsp
+  // or later. A DMA write, host read or ordinary write needs a cycle in its window in which more than
+  // RESERVE_ENTRIES entries can be free.
+  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
+
+  int reserve_open [$];
+  longint reserve_earliest [int];
+  longint reserve_latest [int];
+  longint reserve_checked = 0;
+  longint reserve_met = 0;
+  int reserve_fewest_free = TRACKER_DEPTH;
+
+  function automatic bit reserve_class(sf_request r);
+    return r.port == PORT_DMA || r.port == PORT_RWD || r.kind == READ_SHARED || r.kind == READ_OWN;
+  endfunction
+
+  function automatic longint first_output(sf_request r);
+    longint first = NEVER;
+    if (r.cmp_seen && r.cmp_cycle < first)
+      first = r.cmp_cycle;
+    if (r.mc_seen && r.mc_cycle < first)
+      first = r.mc_cycle;
+    if (r.waiter != null && r.waiter.snooped != 0 && r.waiter.first_snoop_cycle < first)
+      first = r.waiter.first_snoop_cycle;
+    if (r.recall != null && r.recall.snooped != 0 && r.recall.first_snoop_cycle < first)
+      first = r.recall.first_snoop_cycle;
+    return first;
+  endfunction
+
+  function automatic longint accept_cycle(sf_request r);
+    longint first = first_output(r);
+    return (first == NEVER) ? NEVER : first - 6;
+  endfunction
+
+  function automatic longint held_until(int id);
+    sf_request r = model.requests[id];
+    if (r.waiter != null)
+      return r.waiter.retired ? r.waiter.retire_cycle + 3 : NEVER;
+    if (r.recall != null)
+      return r.recall.retired ? r.recall.retire_cycle + 1 : NEVER;
+    return reserve_earliest[id] + 5;
+  endfunction
+
+  function automatic void certain_entries(longint low, longint high, ref int count []);
+    count = new[high - low + 1];
+    foreach (reserve_latest[id]) begin
+      longint from = reserve_latest[id] + 1;
+      longint last = held_until(id);
+      if (from < low)
+        from = low;
+      if (last > high)
+        last = high;
+      for (longint t = from; t <= last; t++)
+        count[t - low]++;
+    end
+  endfunction
+
+  function automatic void reserve_resolve(int id, longint first);
+    sf_request r = model.requests[id];
+    longint low = reserve_earliest[id];
+    longint high = first - 6;
+    int count [];
+    int most = 0;
+    int least = TRACKER_DEPTH;
+    if (reserve_class(r) && high >= low) begin
+      certain_entries(low, high, count);
+      foreach (count[i]) begin
+        if (count[i] > most)
+          most = count[i];
+        if (count[i] < least)
+          least = count[i];
+      end
+      reserve_checked++;
+      if (TRACKER_DEPTH - count[0] <= RESERVE_ENTRIES)
+        reserve_met++;
+      if (TRACKER_DEPTH - most < reserve_fewest_free)
+        reserve_fewest_free = TRACKER_DEPTH - most;
+      if (TRACKER_DEPTH - least <= RESERVE_ENTRIES)
+        bench_fail($sformatf("reserve: %s accepted between cycles %0d and %0d, when at most %0d entries were free",
+                             r.describe(), low, high, TRACKER_DEPTH - least));
+    end
+    reserve_latest[id] = high;
+  endfunction
+
+  // an entry that the free count may still hold: a waiting request until its completion, a recall shortly after its
+  // last BIRsp, a read in a full set until its recall is known, any other request until its latest decision
+  function automatic bit possibly_held(int id);
+    sf_request r = model.requests[id];
+    if (r.waiter != null)
+      return !r.cmp_seen;
+    if (r.recall != null)
+      return !r.recall.retired || r.recall.retire_cycle + 4 >= cycle;
+    return r.full_set || reserve_latest[id] + 6 >= cycle;
+  endfunction
+
+  function automatic bit reserve_may_be_met();
+    int count = reserve_open.size();
+    bit dma_waits = 1'b0;
+    foreach (reserve_open[i])
+      if (model.requests.exists(reserve_open[i]) && model.requests[reserve_open[i]].port == PORT_DMA)
+        dma_waits = 1'b1;
+    if (!dma_waits)
+      return 1'b0;
+    foreach (reserve_latest[id]) begin
+      if (count >= TRACKER_DEPTH - RESERVE_ENTRIES)
+        break;
+      if (possibly_held(id))
+        count++;
+    end
+    return count >= TRACKER_DEPTH - RESERVE_ENTRIES;
+  endfunction
+
+  // entries whose hold ended before every open window no longer count
+  function automatic void reserve_prune();
+    longint oldest = cycle;
+    int gone [$];
+    foreach (reserve_open[i])
+      if (reserve_earliest[reserve_open[i]] < oldest)
+        oldest = reserve_earliest[reserve_open[i]];
+    foreach (reserve_latest[id])
+      if (held_until(id) < oldest - 8 && !possibly_held(id))
+        gone.push_back(id);
+    foreach (gone[i]) begin
+      reserve_latest.delete(gone[i]);
+      reserve_earliest.delete(gone[i]);
+    end
+  endfunction
+
+  function automatic void reserve_forget();
+    reserve_open.delete();
+    reserve_earliest.delete();
+    reserve_latest.delete();
+  endfunction
+
+  function automatic void reserve_take(int id);
+    if (id < 0 || !model.requests.exists(id))
+      bench_fail("reserve: a handshake that the bench cannot name");
+    else begin
+      reserve_open.push_back(id);
+      reserve_earliest[id] = model.requests[id].handshake_cycle + 2;
+    end
+  endfunction
+
+  function automatic int host_request_id(int host, int tag);
+    int key = model.host_key_of(host, tag);
+    return model.host_key.exists(key) ? model.host_key[key] : -1;
+  endfunction
+
+  function automatic void reserve_cycle(bit took_req, bit took_rwd, bit took_dma, logic [1:0] req_host, logic [15:0] req_tag,
+                                        logic [1:0] rwd_host, logic [15:0] rwd_tag, logic [7:0] dma_tag);
+    int still [$];
+    if (took_req)
+      reserve_take(host_request_id(int'(req_host), int'(req_tag)));
+    if (took_rwd)
+      reserve_take(host_request_id(int'(rwd_host), int'(rwd_tag)));
+    if (took_dma)
+      reserve_take(model.dma_key.exists(int'(dma_tag)) ? model.dma_key[int'(dma_tag)] : -1);
+    foreach (reserve_open[i]) begin
+      int id = reserve_open[i];
+      longint first;
+      if (!model.requests.exists(id))
+        continue;
+      first = first_output(model.requests[id]);
+      if (first == NEVER)
+        still.push_back(id);
+      else
+        reserve_resolve(id, first);
+    end
+    reserve_open = still;
+    if (reserve_latest.size() > 256)
+      reserve_prune();
+
+    // STICKY[4] goes unchecked once a DMA write may have met the reserve
+    if (!model.sticky_reserve_unknown && reserve_may_be_met()) begin
+      model.sticky_reserve_unknown = 1'b1;
+      $display("reserve: STICKY[4] unchecked from cycle %0d, where a DMA write may meet the reserve", cycle);
+    end
+  endfunction
+
+  // the port values of the edge, taken before the bench drives new ones, and checked once the bench has handled it
+  always @(posedge clk) begin
+    automatic bit in_reset = !rst_n;
+    automatic bit took_req = m2s_req_valid && m2s_req_ready;
+    automatic bit took_rwd = m2s_rwd_valid && (m2s_rwd_writeback ? m2s_rwd_writeback_ready : m2s_rwd_ready);
+    automatic bit took_dma = dma_wr_valid && dma_wr_ready;
+    automatic logic [1:0] req_host = m2s_req_host;
+    automatic logic [15:0] req_tag = m2s_req_tag;
+    automatic logic [1:0] rwd_host = m2s_rwd_host;
+    automatic logic [15:0] rwd_tag = m2s_rwd_tag;
+    automatic logic [7:0] dma_tag = dma_wr_tag;
+    #0.01;
+    if (in_reset)
+      reserve_forget();
+    else
+      reserve_cycle(took_req, took_rwd, took_dma, req_host, req_tag, rwd_host, rwd_tag, dma_tag);
+  end
+
+  function automatic void print_reserve_monitor(string label);
+    $display("%s: reserve check of %0d DMA writes, host reads and ordinary writes, %0d of them met the reserve first, fewest free entries certain %0d",
+             label, reserve_checked, reserve_met, reserve_fewest_free);
+  endfunction
+
+  // ECO tests
+
+  task automatic reserve_settings();
+    traffic_on = 1'b0;
+    hot_sets.delete();
+    next_step_percent = 0;
+    cmp_ready_percent = 100;
+    dma_cmp_ready_percent = 100;
+    bisnp_ready_percent = 100;
+    credit_delay_min = 2;
+    credit_delay_max = 4;
+    birsp_delay_min = 2;
+    birsp_delay_max = 12;
+    rwd_switch_percent = 0;
+    rwd_withdraw_percent = 0;
+    traffic_reserved_percent = 0;
+    traffic_bad_birsp_percent = 0;
+  endtask
+
+  function automatic int snooped_count(ref sf_request list [$]);
+    int count = 0;
+    foreach (list[i])
+      if (list[i].waiter != null && list[i].waiter.snooped != 0)
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_snooped_count(ref sf_request list [$], input int count, input string what, input int limit = 3000);
+    int waited = 0;
+    while (snooped_count(list) < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (snooped_count(list) < count)
+      bench_fail($sformatf("%s: %0d of %0d DMA writes snooped", what, snooped_count(list), count));
+  endtask
+
+  // lines in free sets, from the top set down past skip
+  task automatic unused_lines(int count, int tag, int skip, ref logic [37:0] lines [$]);
+    int sets [$];
+    free_sets(count, skip, sets);
+    lines.delete();
+    foreach (sets[i])
+      lines.push_back(line_address(tag, sets[i]));
+  endtask
+
+  // lines that one host holds modified
+  task automatic owned_lines(int host, int count, int tag, ref logic [37:0] lines [$]);
+    unused_lines(count, tag, 0, lines);
+    foreach (lines[i])
+      void'(request(READ_OWN, host, lines[i]));
+    wait_idle();
+  endtask
+
+  // DMA writes to held lines of host 1 take every entry they can and wait for BIRsp
+  task automatic fill_entries(logic [37:0] lines [$], int waiting, ref sf_request writes [$], input string what);
+    foreach (lines[i])
+      hold_line(lines[i]);
+    foreach (lines[i])
+      writes.push_back(request(DMA_WRITE, 0, lines[i]));
+    wait_snooped_count(writes, waiting, what);
+    clocks(40);
+    if (snooped_count(writes) != waiting)
+      bench_fail($sformatf("%s: %0d DMA writes accepted, %0d expected with %0d entries kept back", what, snooped_count(writes),
+                           waiting, RESERVE_ENTRIES));
+    expect_register(8'h03, 32'(TRACKER_DEPTH - snooped_count(writes)), {what, ", FREE_COUNT"});
+  endtask
+
+  task automatic expect_refused(sf_request r, int cycles, string what);
+    wait_until_handshaken(r);
+    clocks(cycles);
+    if (first_output(r) != NEVER)
+      bench_fail($sformatf("%s: %s was served", what, r.describe()));
+  endtask
+
+  function automatic sf_request waiting_write(ref sf_request writes [$], logic [37:0] addr);
+    foreach (writes[i])
+      if (writes[i].addr == addr)
+        return writes[i];
+    return null;
+  endfunction
+
+  // next-stepping host 1 holds every line modified; DMA writes fill the tracker but the reserve and wait for it
+  task automatic test_reserve_next_step();
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    sf_request writes [$];
+    sf_request answers [$];
+    sf_request ordinary;
+    sf_request read;
+    sf_request evict;
+    sf_request reserved;
+    int waiting = TRACKER_DEPTH - RESERVE_ENTRIES;
+    int waited = 0;
+    bit done;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH + 1, 70, lines);
+    unused_lines(4, 71, 100, fresh);
+
+    fill_entries(lines, waiting, writes, "next stepping");
+    expect_register(8'h04, 32'h10, "next stepping, STICKY after the reserve refused a DMA write");
+    model.sticky[4] = 1'b1;
+
+    // an ordinary write to a line that no entry waits for heads its queue and is refused, and so is a read
+    evict = request(CLEAN_EVICT, 0, fresh[2]);
+    reserved = request(RESERVED_OP, 2, fresh[3]);
+    ordinary = ordinary_write(2, fresh[0]);
+    read = request(READ_SHARED, 3, fresh[1]);
+    wait_completed(evict, 200);
+    wait_completed(reserved, 200);
+    expect_refused(ordinary, 60, "next stepping, ordinary write within the reserve");
+    expect_refused(read, 0, "next stepping, read within the reserve");
+
+    // host 1 writes back every line that a DMA write waits for, and answers after each writeback's Cmp
+    next_step_percent = 100;
+    foreach (writes[i])
+      if (writes[i].waiter != null && writes[i].waiter.snooped != 0)
+        answers.push_back(answer_with_writeback(1, writes[i].addr));
+    do begin
+      done = 1'b1;
+      foreach (answers[i])
+        if (!answers[i].cmp_seen)
+          done = 1'b0;
+      @(posedge clk);
+      waited++;
+    end while (!done && waited < 2000);
+    if (!done)
+      bench_fail("next stepping: writebacks not taken within the reserve");
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES), "next stepping, FREE_COUNT after the writebacks");
+    if (first_output(ordinary) != NEVER || first_output(read) != NEVER)
+      bench_fail("next stepping: a request of the reserve classes was served while the writebacks went past");
+    foreach (writes[i])
+      if (writes[i].cmp_seen)
+        bench_fail($sformatf("next stepping: %s completed before its BIRsp", writes[i].describe()));
+
+    hold_lines.delete();
+    wait_idle(20000);
+    foreach (lines[i])
+      expect_memory(lines[i], writes[i], "next stepping");
+    $display("next stepping: %0d DMA writes waited, %0d refused by the reserve, %0d writebacks went past; ordinary write completed at %0d, read at %0d, last DMA write at %0d",
+             waiting, lines.size() - waiting, answers.size(), ordinary.cmp_cycle, read.cmp_cycle, writes[lines.size() - 1].cmp_cycle);
+    print_reserve_monitor("next stepping");
+    check_all_registers();
+  endtask
+
+  // the reserve at exactly five and four free entries, releases and allocations in one cycle, a woken request
+  task automatic test_reserve_edges();
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    logic [37:0] first_lines [$];
+    sf_request writes [$];
+    sf_request read;
+    sf_request second_read;
+    sf_request second_dma;
+    sf_request released;
+    sf_request evicts [$];
+    longint earliest;
+    int coincidences = 0;
+    int line_index;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH, 80, lines);
+    unused_lines(40, 81, 100, fresh);
+
+    // five free: a read is accepted at once, then a DMA write takes the fifth entry
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES - 1; i++)
+      first_lines.push_back(lines[i]);
+    fill_entries(first_lines, TRACKER_DEPTH - RESERVE_ENTRIES - 1, writes, "five free");
+    read = request(READ_SHARED, 2, fresh[0]);
+    wait_completed(read);
+    if (read.cmp_cycle - read.handshake_cycle != 8)
+      bench_fail($sformatf("five free: read completed %0d cycles after its handshake, expected 8", read.cmp_cycle - read.handshake_cycle));
+    clocks(10);
+    hold_line(lines[TRACKER_DEPTH - RESERVE_ENTRIES - 1]);
+    writes.push_back(request(DMA_WRITE, 0, lines[TRACKER_DEPTH - RESERVE_ENTRIES - 1]));
+    wait_snooped_count(writes, TRACKER_DEPTH - RESERVE_ENTRIES, "four free");
+    clocks(10);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES), "four free, FREE_COUNT");
+
+    // four free: a read and a DMA write wait until a waiting DMA write is ordered
+    second_read = request(READ_OWN, 0, fresh[1]);
+    second_dma = request(DMA_WRITE, 0, fresh[2]);
+    expect_refused(second_read, 40, "four free, read");
+    expect_refused(second_dma, 0, "four free, DMA write");
+    released = writes[3];
+    hold_lines.delete(longint'(released.addr));
+    wait_completed(second_read);
+    wait_completed(second_dma);
+    earliest = accept_cycle(second_read) < accept_cycle(second_dma) ? accept_cycle(second_read) : accept_cycle(second_dma);
+    $display("four free: last BIRsp at %0d, the read accepted at %0d and the DMA write at %0d", released.waiter.retire_cycle,
+             accept_cycle(second_read), accept_cycle(second_dma));
+    // ordered at r + 2 at the earliest and counted free two cycles later
+    if (earliest < released.waiter.retire_cycle + 4 || earliest > released.waiter.retire_cycle + 8)
+      bench_fail($sformatf("four free: first accept at %0d after the last BIRsp at %0d, expected 4 to 8 cycles later", earliest,
+                           released.waiter.retire_cycle));
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES + 1), "five free again, FREE_COUNT");
+
+    // writebacks past waiting entries, each freed at its decision in the cycle of a later one's accept, while a DMA
+    // write and a read arrive from 0 to 7 cycles after the first writeback
+    line_index = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      sf_request answers [$];
+      sf_request dma;
+      sf_request host_read;
+      for (int n = 0; n < 3; n++) begin
+        while (writes[line_index] == released || writes[line_index].waiter == null || writes[line_index].waiter.snooped == 0)
+          line_index++;
+        answers.push_back(answer_with_writeback(1, writes[line_index].addr));
+        line_index++;
+      end
+      wait_until_handshaken(answers[0]);
+      clocks(offset);
+      dma = request(DMA_WRITE, 0, fresh[3 + 2 * offset]);
+      host_read = request(READ_SHARED, offset % 4, fresh[4 + 2 * offset]);
+      wait_completed(dma);
+      wait_completed(host_read);
+      foreach (answers[i])
+        wait_completed(answers[i]);
+      foreach (answers[i])
+        foreach (answers[j])
+          if (accept_cycle(answers[j]) == accept_cycle(answers[i]) + 4)
+            coincidences++;
+      $display("reserve edge, offset %0d: writebacks accepted at %0d %0d %0d, DMA write at %0d, read at %0d", offset,
+               accept_cycle(answers[0]), accept_cycle(answers[1]), accept_cycle(answers[2]), accept_cycle(dma), accept_cycle(host_read));
+      clocks(10);
+    end
+    if (coincidences == 0)
+      bench_fail("reserve edge: no writeback was accepted in the cycle in which an earlier one was freed");
+    expect_register(8'h03, 32'(RESERVE_ENTRIES + 1), "after the writebacks, FREE_COUNT");
+
+    // a woken DMA write waits for room in the DMA completion queue while four waiting writes hold its places,
+    // and no accept is made in that time, not even of a clean evict
+    hold_line(lines[TRACKER_DEPTH - 1]);
+    writes.push_back(request(DMA_WRITE, 0, lines[TRACKER_DEPTH - 1]));
+    wait_snooped_count(writes, TRACKER_DEPTH - RESERVE_ENTRIES + 1, "woken write");
+    dma_cmp_ready_force_low = 1'b1;
+    for (int i = 0; i < 5; i++)
+      hold_lines.delete(longint'(writes[10 + i].addr));
+    clocks(60);
+    for (int i = 0; i < 3; i++)
+      evicts.push_back(request(CLEAN_EVICT, 3, fresh[20 + i]));
+    evicts.push_back(request(READ_SHARED, 3, fresh[23]));
+    clocks(60);
+    foreach (evicts[i])
+      if (first_output(evicts[i]) != NEVER)
+        bench_fail($sformatf("woken write: %s served while a woken DMA write waited for room", evicts[i].describe()));
+    dma_cmp_ready_force_low = 1'b0;
+    foreach (evicts[i])
+      wait_completed(evicts[i]);
+
+    hold_lines.delete();
+    wait_idle();
+    expect_register(8'h03, 32'(TRACKER_DEPTH), "edges done, FREE_COUNT");
+    $display("reserve edge: %0d writebacks accepted in the cycle of an earlier one's release", coincidences);
+    print_reserve_monitor("reserve edges");
+    check_all_registers();
+  endtask
+
+  // STICKY[4]: set by DMA refusals alone, and a refusal in the cycle of the clearing write is kept
+  task automatic test_reserve_sticky();
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    sf_request writes [$];
+    sf_request read;
+    sf_request ordinary;
+    sf_request evict;
+    sf_request dma;
+    logic [31:0] value;
+    int refusals;
+    int results [$];
+    int first_one = -1;
+    bit order_ok = 1'b1;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES, 90, lines);
+    unused_lines(80, 91, 100, fresh);
+
+    // a read and an ordinary write refused by the reserve leave STICKY[4] clear
+    fill_entries(lines, TRACKER_DEPTH - RESERVE_ENTRIES, writes, "sticky");
+    expect_register(8'h04, 32'h0, "sticky, no DMA write refused yet");
+    read = request(READ_SHARED, 2, fresh[0]);
+    ordinary = ordinary_write(3, fresh[1]);
+    expect_refused(read, 40, "sticky, read within the reserve");
+    expect_refused(ordinary, 0, "sticky, ordinary write within the reserve");
+    expect_register(8'h04, 32'h0, "sticky, after refused reads and writes");
+    hold_lines.delete(longint'(lines[0]));
+    wait_completed(read);
+    wait_completed(ordinary);
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES + 1), "sticky, five free");
+
+    // a clean evict holds the fifth entry for five cycles, and a DMA write reaches the accept in the last of them
+    for (int k = -1; k < 24; k++) begin
+      fork
+        begin
+          if (k >= 0)
+            ring_write(8'h04, 32'h10);
+        end
+        begin
+          clocks(k < 0 ? 0 : k);
+          evict = request(CLEAN_EVICT, 1, fresh[2 + 3 * (k + 1)]);
+          wait_until_handshaken(evict);
+          while (cycle < evict.handshake_cycle + 3)
+            @(posedge clk);
+          dma = request(DMA_WRITE, 0, fresh[3 + 3 * (k + 1)]);
+          wait_completed(dma);
+        end
+      join
+      clocks(10);
+      refusals = int'(accept_cycle(dma) - dma.handshake_cycle - 2);
+      ring_read(8'h04, value);
+      model.sticky[4] = value[4];
+      if (k < 0) begin
+        $display("sticky: a clean evict at %0d, the DMA write refused %0d times, STICKY %h", accept_cycle(evict), refusals, value);
+        if (refusals < 1 || value[4] != 1'b1)
+          bench_fail($sformatf("sticky: DMA write refused %0d times by the reserve, STICKY reads %h", refusals, value));
+        continue;
+      end
+      if (refusals != 1)
+        bench_fail($sformatf("sticky: point %0d refused the DMA write %0d times, expected once", k, refusals));
+      results.push_back(value[4]);
+      if (value[4] && first_one < 0)
+        first_one = k;
+      if (!value[4] && first_one >= 0)
+        order_ok = 1'b0;
+    end
+    $display("sticky: STICKY[4] after the clearing write, refusal 0 to 23 cycles after the ring request: %p", results);
+    if (first_one <= 0 || !order_ok)
+      bench_fail("sticky: a refusal sweep over the clearing write did not read 0 before it and 1 from it on");
+
+    hold_lines.delete();
+    wait_idle();
+    print_reserve_monitor("reserve sticky");
+    check_all_registers();
+  endtask
+
+  // ring reset alone and core reset alone with the reserve engaged
+  task automatic test_reserve_resets();
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    sf_request writes [$];
+    sf_request queued [$];
+    sf_request answer;
+    sf_request first_req;
+    sf_request first_rwd;
+    sf_request first_dma;
+    logic [31:0] value;
+    bit error;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES, 95, lines);
+    unused_lines(8, 96, 100, fresh);
+    fill_entries(lines, TRACKER_DEPTH - RESERVE_ENTRIES, writes, "resets");
+    queued.push_back(request(DMA_WRITE, 0, fresh[0]));
+    queued.push_back(request(READ_SHARED, 2, fresh[1]));
+    queued.push_back(ordinary_write(3, fresh[2]));
+    foreach (queued[i])
+      expect_refused(queued[i], 20, "resets, before the ring reset");
+
+    // ring reset alone: the core keeps its reserve and takes a writeback meanwhile, the registers keep their values
+    ring_rst_n <= 1'b0;
+    answer = answer_with_writeback(1, lines[5]);
+    repeat (6) @(posedge ring_clk);
+    ring_responses.delete();
+    ring_rst_n <= 1'b1;
+    repeat (2) @(posedge ring_clk);
+    #0.1;
+    ring_responses.delete();
+    ring_access(1'b0, 8'h03, 32'h0, value, error);
+    if (error || value != 32'(RESERVE_ENTRIES))
+      bench_fail($sformatf("resets: first ring access after the ring reset gave error %0d FREE_COUNT %h", error, value));
+    expect_register(8'h04, 32'h10, "resets, STICKY after the ring reset");
+    wait_completed(answer);
+    foreach (queued[i])
+      if (first_output(queued[i]) != NEVER)
+        bench_fail($sformatf("resets: %s served through the ring reset", queued[i].describe()));
+
+    // core reset alone: every entry is freed, and a DMA write, a read and an ordinary write offered through the
+    // initialization are taken in the first ready cycle and accepted at once
+    @(posedge clk);
+    rst_n <= 1'b0;
+    clocks(2);
+    req_queue.delete();
+    rwd_queue.delete();
+    wb_queue.delete();
+    dma_queue.delete();
+    hold_lines.delete();
+    clocks(8);
+    first_dma = request(DMA_WRITE, 0, fresh[3]);
+    first_req = request(READ_SHARED, 1, fresh[4]);
+    first_rwd = ordinary_write(2, fresh[5]);
+    clocks(10);
+    rst_n <= 1'b1;
+    wait_until_handshaken(first_req);
+    wait_until_handshaken(first_rwd);
+    wait_until_handshaken(first_dma);
+    wait_completed(first_req);
+    wait_completed(first_rwd);
+    wait_completed(first_dma);
+    $display("resets: after the core reset the first transfers at %0d %0d %0d, completed %0d %0d %0d cycles later",
+             first_req.handshake_cycle - release_cycle, first_rwd.handshake_cycle - release_cycle, first_dma.handshake_cycle - release_cycle,
+             first_req.cmp_cycle - first_req.handshake_cycle, first_rwd.cmp_cycle - first_rwd.handshake_cycle,
+             first_dma.cmp_cycle - first_dma.handshake_cycle);
+    if (first_req.handshake_cycle != port_ready_cycle[0] || first_rwd.handshake_cycle != port_ready_cycle[1] ||
+        first_dma.handshake_cycle != port_ready_cycle[2])
+      bench_fail("resets: a transfer offered through the initialization was not taken in the first cycle its ready was high");
+    // one accept in each cycle, with every entry free
+    if ((first_req.cmp_cycle - first_req.handshake_cycle) + (first_rwd.cmp_cycle - first_rwd.handshake_cycle) +
+        (first_dma.cmp_cycle - first_dma.handshake_cycle) != 27)
+      bench_fail("resets: the first requests after the core reset were not accepted in consecutive cycles");
+    wait_idle();
+    repeat (6) @(posedge ring_clk);
+    expect_register(8'h03, 32'(TRACKER_DEPTH), "resets, FREE_COUNT after the core reset");
+    expect_register(8'h04, 32'h0, "resets, STICKY after the core reset");
+    print_reserve_monitor("reserve resets");
+    check_all_registers();
+  endtask
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -125,6 +125,8 @@
 
     // registers
     bit [4:0] sticky;
+    // a DMA write may have met the reserve, which the ports do not show exactly
+    bit sticky_reserve_unknown;
     bit ecc_valid;
     bit ecc_double;
     int ecc_way;
@@ -185,6 +187,7 @@
       full_set_count = 0;
       full_set_outcome.delete();
       sticky = '0;
+      sticky_reserve_unknown = 1'b0;
       ecc_valid = 1'b0;
       ecc_double = 1'b0;
       ecc_way = 0;
@@ -1007,7 +1010,11 @@
         8'h01: value = '0;
         8'h02: value = {18'b0, 6'(tracker_depth), 7'b0, 1'b1};
         8'h03: value = 32'(tracker_depth);
-        8'h04: value = {27'b0, sticky};
+        8'h04: begin
+          value = {27'b0, sticky};
+          if (sticky_reserve_unknown)
+            mask[4] = 1'b0;
+        end
         8'h05: value = {24'b0, inject_armed, inject_mask};
         8'h06: value = ecc_valid ? {16'b0, 11'(ecc_set), 3'(ecc_way), ecc_double, 1'b1} : 32'b0;
         8'h10: value = 32'(count_accept);
diff -ruN a/tb/snoop_filter_slice_tb.sv b/tb/snoop_filter_slice_tb.sv
--- a/tb/snoop_filter_slice_tb.sv
+++ b/tb/snoop_filter_slice_tb.sv
@@ -27,6 +27,8 @@
   import snoop_filter_slice_tb_pkg::*;
 
   localparam int TRACKER_DEPTH = 48;
+  // entries that only writebacks, clean evicts and the reserved opcode may take
+  localparam int RESERVE_ENTRIES = 4;
   localparam int CREDITS = 16;
   localparam int INIT_CYCLES = 2048;
   // a reset takes effect at the third or fourth edge after its pin falls, and outputs are 0 after that edge
@@ -2073,6 +2075,7 @@
   // memory credits, completion back-pressure and the snoop fence (R2), full buffer (R7)
   task automatic test_backpressure();
     int held_lines;
+    int queued_writes [SOURCES];
     longint snoops_before;
     sf_request r;
     logic [37:0] held [TRACKER_DEPTH];
@@ -2158,19 +2161,20 @@
     credit_delay_min = 2;
     credit_delay_max = 4;
 
-    // R7: credits withheld, every entry but one holds a DMA write waiting for its snoops, the last entry cycles
-    // writes into the memory queue, and both data ports offer until no line is left for them
-    for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
+    // R7: credits withheld, every entry but the reserve and one more holds a DMA write waiting for its snoops, the
+    // last entry outside the reserve cycles writes into the memory queue, and both data ports offer until no line is
+    // left for them
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES - 1; i++) begin
       held[i] = line_address(6, 11'h600 + i);
       void'(request(READ_SHARED, 1, held[i]));
     end
     wait_idle();
     credit_hold = 1'b1;
-    for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES - 1; i++) begin
       hold_line(held[i]);
       void'(request(DMA_WRITE, 0, held[i]));
     end
-    while (model.live_waiters.size() < TRACKER_DEPTH - 1)
+    while (model.live_waiters.size() < TRACKER_DEPTH - RESERVE_ENTRIES - 1)
       clocks(1);
     for (int i = 0; i < 40; i++) begin
       void'(request(HOST_WRITE, i % 4, line_address(7, 11'h680 + i)));
@@ -2178,13 +2182,19 @@
     end
     clocks(400);
     held_lines = 0;
+    queued_writes = '{0, 0, 0, 0};
     foreach (model.requests[id])
-      if (model.requests[id].handshaken && model.requests[id].mc_write && !model.requests[id].mc_seen)
+      if (model.requests[id].handshaken && model.requests[id].mc_write && !model.requests[id].mc_seen) begin
         held_lines++;
-    $display("with credits withheld: %0d buffer lines hold data, both data ports %s", held_lines,
-             (m2s_rwd_ready || dma_wr_ready) ? "still ready" : "stopped");
-    // the waiting writes, the full memory queue and the header queues could hold more than the 64 lines
-    if (held_lines != 64 || m2s_rwd_ready || dma_wr_ready)
+        if (!model.requests[id].cmp_seen && model.requests[id].waiter == null)
+          queued_writes[model.requests[id].port]++;
+      end
+    $display("with credits withheld: %0d buffer lines hold data, %0d ordinary and %0d DMA writes in their header queues, both data ports %s",
+             held_lines, queued_writes[PORT_RWD], queued_writes[PORT_DMA], (m2s_rwd_ready || dma_wr_ready) ? "still ready" : "stopped");
+    // the waiting writes, the full memory queue and the header queues could hold more than the 64 lines. A port whose
+    // header queue is full may keep the last line for its next handshake
+    if (!(held_lines == 64 || (held_lines == 63 && (queued_writes[PORT_RWD] == 3 || queued_writes[PORT_DMA] == 3))) ||
+        m2s_rwd_ready || dma_wr_ready)
       bench_fail($sformatf("with credits withheld the data ports stopped at %0d lines holding data (ready %0d %0d), expected 64",
                            held_lines, m2s_rwd_ready, dma_wr_ready));
     credit_hold = 1'b0;
@@ -2536,14 +2546,15 @@
     end
   endtask
 
-  // the snoops of the listed requests carry one bitag each, and together they name every tracker entry
+  // the snoops of the listed requests carry one bitag each, all of them different
   function automatic void check_every_bitag(ref sf_request list [$], input string what);
     bit [63:0] seen = '0;
     foreach (list[i])
       if (entry_waiter(list[i]) != null && entry_waiter(list[i]).bitag >= 0)
         seen[entry_waiter(list[i]).bitag] = 1'b1;
-    if ($countones(seen) != TRACKER_DEPTH || seen[63:TRACKER_DEPTH] != 0)
-      bench_fail($sformatf("%s: snoops of %0d waiting requests name entries %h, expected all %0d", what, list.size(), seen, TRACKER_DEPTH));
+    if ($countones(seen) != list.size() || seen[63:TRACKER_DEPTH] != 0)
+      bench_fail($sformatf("%s: snoops of %0d waiting requests name entries %h, expected %0d different ones", what, list.size(), seen,
+                           list.size()));
   endfunction
 
   task automatic release_in_random_order(logic [37:0] lines [$], int gap_min, int gap_max);
@@ -2555,7 +2566,7 @@
     end
   endtask
 
-  // every tracker entry takes a DMA write that snoops all four hosts, and one more request finds none free
+  // every tracker entry outside the reserve takes a DMA write that snoops all four hosts, and one more read is refused
   task automatic check_tracker_capacity(string what);
     int sets [$];
     logic [37:0] lines [$];
@@ -2566,7 +2577,7 @@
     free_sets(TRACKER_DEPTH + 1, 0, sets);
     if (sets.size() < TRACKER_DEPTH + 1)
       return;
-    for (int i = 0; i < TRACKER_DEPTH; i++) begin
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++) begin
       lines.push_back(line_address(4000 + i, sets[i]));
       for (int h = 0; h < 4; h++)
         void'(request(READ_SHARED, h, lines[i]));
@@ -2583,7 +2594,7 @@
     extra = request(READ_SHARED, 1, line_address(4100, sets[TRACKER_DEPTH]));
     clocks(150);
     if (extra.cmp_seen || extra.mc_seen)
-      bench_fail($sformatf("%s: a request was served while every tracker entry waited for BIRsp", what));
+      bench_fail($sformatf("%s: a read was served while every entry outside the reserve waited for BIRsp", what));
 
     // with one entry free, every waiting entry lets a snooped host's writeback of its line pass and holds a read of it
     first = random_range(0, lines.size() - 1);
@@ -2784,7 +2795,7 @@
 
     // every entry snoops every host, with grants held in the completion channel ahead of its snoops (R2)
     free_sets(2 * TRACKER_DEPTH + 8, 0, sets);
-    for (int i = 0; i < TRACKER_DEPTH; i++) begin
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++) begin
       lines.push_back(line_address(500 + i, sets[i]));
       for (int h = 0; h < 4; h++)
         void'(request(READ_SHARED, (h + i) % 4, lines[i]));
@@ -2793,7 +2804,7 @@
     foreach (lines[i])
       hold_line(lines[i]);
     cmp_ready_percent = 20;
-    for (int i = 0; i < TRACKER_DEPTH; i++) begin
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++) begin
       void'(request((i % 2) ? READ_OWN : READ_SHARED, i % 4, line_address(600 + i, sets[TRACKER_DEPTH + i])));
       writes.push_back(request(DMA_WRITE, 0, lines[i]));
     end
@@ -2820,7 +2831,7 @@
     wait_idle();
     cmp_ready_percent = 60;
     bisnp_ready_percent = 60;
-    for (int i = 0; i < TRACKER_DEPTH; i++)
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++)
       void'(add_slot(chance(15)));
     settle_slots(0, "reads that fill the tracker");
     for (int round = 0; round < 60; round++) begin
@@ -2841,7 +2852,7 @@
     // free entries a and a+2^k+1 with every other entry in use, alone and above a lower free entry, so that both
     // free-entry searches see each pair; the new requests at a and its partner recall where a full set is free
     for (int k = 0; k < 6; k++)
-      for (int a = 0; a + (1 << k) + 1 < TRACKER_DEPTH; a++) begin
+      for (int a = 0; a + (1 << k) + 1 < TRACKER_DEPTH - RESERVE_ENTRIES; a++) begin
         int b = a + (1 << k) + 1;
         int leave [$];
         if (a > 0)
@@ -2895,7 +2906,7 @@
     spare = line_address(1, sets[TRACKER_DEPTH + 9]);
     wait_idle();
 
-    for (int k = 0; k < TRACKER_DEPTH; k++) begin
+    for (int k = 0; k < TRACKER_DEPTH - RESERVE_ENTRIES; k++) begin
       sf_request dma = request(DMA_WRITE, 0, spare);
       sf_request read;
       int waited = 0;
@@ -2923,7 +2934,7 @@
     // free entries p < a < b = a + 2^s + 1 with every other entry waiting, and three reads accepted in consecutive
     // cycles: the free-entry search made at each accept is the one that the next accept uses
     for (int s = 0; s < 6; s++)
-      for (int a = 1; a + (1 << s) + 1 < TRACKER_DEPTH; a++) begin
+      for (int a = 1; a + (1 << s) + 1 < TRACKER_DEPTH - RESERVE_ENTRIES; a++) begin
         int leave [$];
         sf_request reads [$];
         leave = '{random_range(0, a - 1), a, a + (1 << s) + 1};
@@ -3283,6 +3294,8 @@
     check_all_registers();
   endtask
 
+`include "eco_tests.svh"
+
   initial begin
     automatic int seed = 1;
     void'($value$plusargs("test=%s", test_name));
@@ -3391,6 +3404,10 @@
       "wake_hold": test_wake_hold();
       "rotation": test_rotation();
       "consecutive_writes": test_consecutive_writes();
+      "reserve_next_step": test_reserve_next_step();
+      "reserve_edges": test_reserve_edges();
+      "reserve_sticky": test_reserve_sticky();
+      "reserve_resets": test_reserve_resets();
       "occupancy": test_occupancy();
       "rearm": test_rearm();
       default: bench_fail($sformatf("unknown test %s", name));
