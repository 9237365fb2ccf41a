diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,14 +63,14 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload,rotation",
-      "+test=consecutive_writes,latency,reserve_edges",
+      "+test=consecutive_writes,latency,reserve_edges,fix_disable",
       "+test=snoop,occupancy,reserve_next_step",
-      "+test=next_step,wake_hold,lost_write",
-      "+test=errors,rearm,reserve_sticky",
+      "+test=next_step,wake_hold,lost_write,fix_evict",
+      "+test=errors,rearm,reserve_sticky,fix_midtraffic",
       "+test=backpressure,reserve_resets",
       "+test=fill",
-      "+test=core_reset",
-      "+test=ring",
+      "+test=core_reset,fix_resets",
+      "+test=ring,fix_register",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
diff -ruN a/tb/eco_tests.svh b/tb/eco_tests.svh
--- a/tb/eco_tests.svh
+++ b/tb/eco_tests.svh
@@ -65,7 +65,7 @@
     int count [];
     int most = 0;
     int least = TRACKER_DEPTH;
-    if (reserve_class(r) && high >= low) begin
+    if (reserve_class(r) && high >= low && model.reserve_in_force(low, high)) begin
       certain_entries(low, high, count);
       foreach (count[i]) begin
         if (count[i] > most)
diff -ruN a/tb/fix_tests.svh b/tb/fix_tests.svh
--- a/tb/fix_tests.svh
+++ b/tb/fix_tests.svh
@@ -0,0 +1,547 @@
+  // reserve control
+
+  longint control_answered;
+
+  // the model opens the span at the request, because the accept can see a set before the answer returns
+  task automatic reserve_control_write(logic [31:0] data, output bit error);
+    logic [31:0] unused;
+    model.reserve_control_sent(data[0], cycle);
+    ring_access(1'b1, 8'h09, data, unused, error);
+    model.reserve_control_answered(data[0], error, cycle);
+    control_answered = cycle;
+  endtask
+
+  task automatic set_reserve_disable(bit value, string what);
+    bit error;
+    reserve_control_write({31'b0, value}, error);
+    if (error)
+      bench_fail($sformatf("%s: write of RESERVE_CONTROL answered with an error", what));
+  endtask
+
+  task automatic check_fix_registers();
+    check_all_registers();
+    check_register(8'h09);
+  endtask
+
+  // waiting DMA writes
+  task automatic fill_waiting(logic [37:0] lines [$], ref sf_request writes [$], input string what);
+    foreach (lines[i])
+      hold_line(lines[i]);
+    foreach (lines[i])
+      writes.push_back(request(DMA_WRITE, 0, lines[i]));
+    wait_snooped_count(writes, writes.size(), what);
+    clocks(20);
+  endtask
+
+  task automatic ring_expect_slot_error_data(bit write, logic [7:0] addr, logic [31:0] data, string what);
+    ring_response resp;
+    logic [46:0] flit = ring_request(write, addr, data);
+    ring_responses.delete();
+    ring_send_queue.push_back(flit);
+    ring_wait_response(resp, 20);
+    if (resp == null)
+      bench_fail($sformatf("ring: no answer to %s", what));
+    else if (!resp.own_slot || resp.request !== flit || !resp.flit[40] || resp.flit[31:0] != 0 || resp.flit[41] != write ||
+             resp.flit[39:32] != addr)
+      bench_fail($sformatf("ring: %s answered with %h (own slot %0d), expected an error in its own slot", what, resp.flit, resp.own_slot));
+  endtask
+
+  function automatic bit fix_queues_empty();
+    return req_queue.size() == 0 && rwd_queue.size() == 0 && wb_queue.size() == 0 && dma_queue.size() == 0 &&
+           req_current == null && rwd_current == null && wb_current == null && dma_current == null;
+  endfunction
+
+  // all but the waiting writes done
+  task automatic wait_settled(int waiting, string what, int limit = 4000);
+    int waited = 0;
+    while (!(fix_queues_empty() && model.open_requests == waiting) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!(fix_queues_empty() && model.open_requests == waiting))
+      bench_fail($sformatf("%s: %0d requests open, expected the %0d that wait", what, model.open_requests, waiting));
+    clocks(20);
+  endtask
+
+  function automatic bit any_within(int list [$], int low, int high);
+    foreach (list[i])
+      if (list[i] >= low && list[i] <= high)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int refusals_of(sf_request r);
+    return int'(accept_cycle(r) - r.handshake_cycle - 2);
+  endfunction
+
+  // register read-back
+  task automatic test_fix_register();
+    logic [31:0] value;
+    bit error;
+    logic [7:0] neighbours [] = '{8'h01, 8'h08, 8'h0b, 8'h0d, 8'h19, 8'h29, 8'h49, 8'h89};
+    logic [31:0] writes [] = '{32'hffff_ffff, 32'h0, 32'hffff_fffe, 32'h1, 32'h1, 32'h8000_0000, 32'h0, 32'h0};
+    logic [31:0] reads [] = '{32'h1, 32'h0, 32'h0, 32'h1, 32'h1, 32'h0, 32'h0, 32'h0};
+    power_on();
+    reserve_settings();
+    expect_register(8'h09, 32'h0, "register, after the core reset");
+    foreach (writes[i]) begin
+      reserve_control_write(writes[i], error);
+      if (error)
+        bench_fail($sformatf("register: write of %h answered with an error", writes[i]));
+      expect_register(8'h09, reads[i], $sformatf("register, after a write of %h", writes[i]));
+    end
+
+    // 0x08 unmapped
+    ring_access(1'b0, 8'h08, 32'h0, value, error);
+    if (!error || value != 0)
+      bench_fail($sformatf("register: read of 0x08 gave error %0d data %h", error, value));
+    ring_access(1'b1, 8'h08, 32'hffff_ffff, value, error);
+    if (!error)
+      bench_fail("register: write of 0x08 gave no error");
+
+    // writes to neighbours
+    for (int v = 0; v < 2; v++) begin
+      set_reserve_disable(v[0], "register, neighbours");
+      foreach (neighbours[i]) begin
+        logic [31:0] data = v[0] ? 32'hffff_fffe : 32'hffff_ffff;
+        bit [31:0] expected;
+        bit [31:0] mask;
+        bit unmapped;
+        model.expected_register(int'(neighbours[i]), expected, mask, unmapped);
+        if (unmapped) begin
+          ring_access(1'b1, neighbours[i], data, value, error);
+          if (!error)
+            bench_fail($sformatf("register: write of unmapped %h gave no error", neighbours[i]));
+        end
+        else
+          ring_write(neighbours[i], data);
+      end
+      ring_write(8'h04, v[0] ? 32'hffff_fffe : 32'hffff_ffff);
+      ring_write(8'h05, {31'b0, !v[0]});
+      ring_write(8'h05, 32'h0);
+      expect_register(8'h09, {31'b0, v[0]}, "register, after writes to its neighbours");
+      check_fix_registers();
+    end
+    set_reserve_disable(1'b0, "register");
+    check_fix_registers();
+  endtask
+
+  // reserve disabled
+  task automatic test_fix_disable();
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    logic [37:0] again [$];
+    sf_request writes [$];
+    sf_request second [$];
+    sf_request read;
+    sf_request dma;
+    sf_request alone [$];
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH, 110, lines);
+    unused_lines(12, 111, 100, fresh);
+    set_reserve_disable(1'b1, "disable");
+    expect_register(8'h09, 32'h1, "disable, RESERVE_CONTROL");
+
+    fill_waiting(lines, writes, "disable, every entry");
+    expect_register(8'h03, 32'h0, "disable, FREE_COUNT with every entry waiting");
+    expect_register(8'h04, 32'h0, "disable, STICKY with every entry waiting");
+
+    // no entry free
+    read = request(READ_SHARED, 2, fresh[0]);
+    dma = request(DMA_WRITE, 0, fresh[1]);
+    expect_refused(read, 40, "disable, read with no entry free");
+    expect_refused(dma, 0, "disable, DMA write with no entry free");
+    expect_register(8'h04, 32'h0, "disable, STICKY after a DMA write found no entry");
+    hold_lines.delete(longint'(lines[0]));
+    wait_completed(read);
+    wait_completed(dma);
+    clocks(20);
+    expect_register(8'h03, 32'h1, "disable, FREE_COUNT with one entry free");
+
+    // one entry free
+    for (int i = 0; i < 5; i++) begin
+      case (i)
+        0: alone.push_back(request(READ_SHARED, 0, fresh[2]));
+        1: alone.push_back(request(READ_OWN, 3, fresh[3]));
+        2: alone.push_back(ordinary_write(2, fresh[4]));
+        3: alone.push_back(request(DMA_WRITE, 0, fresh[5]));
+        default: alone.push_back(request(CLEAN_EVICT, 0, fresh[2]));
+      endcase
+      wait_completed(alone[i]);
+      clocks(10);
+      if (alone[i].cmp_cycle - alone[i].handshake_cycle != 8 ||
+          (alone[i].has_mc && alone[i].mc_cycle - alone[i].handshake_cycle != (alone[i].mc_write ? 9 : 8)))
+        bench_fail($sformatf("disable: %s with one entry free completed %0d cycles and reached memory %0d cycles after its handshake",
+                             alone[i].describe(), alone[i].cmp_cycle - alone[i].handshake_cycle,
+                             alone[i].mc_cycle - alone[i].handshake_cycle));
+    end
+    expect_register(8'h04, 32'h0, "disable, STICKY after accepts within the last four entries");
+    expect_register(8'h03, 32'h1, "disable, FREE_COUNT after accepts within the last four entries");
+
+    hold_lines.delete();
+    wait_idle();
+    expect_register(8'h03, 32'(TRACKER_DEPTH), "disable, FREE_COUNT when idle");
+    expect_register(8'h09, 32'h1, "disable, RESERVE_CONTROL when idle");
+    print_reserve_monitor("disable");
+
+    // cleared while idle
+    set_reserve_disable(1'b0, "disable");
+    expect_register(8'h09, 32'h0, "disable cleared, RESERVE_CONTROL");
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES + 1, 112, again);
+    fill_entries(again, TRACKER_DEPTH - RESERVE_ENTRIES, second, "disable cleared");
+    expect_register(8'h04, 32'h10, "disable cleared, STICKY after the reserve refused a DMA write");
+    model.sticky[4] = 1'b1;
+    hold_lines.delete();
+    wait_idle();
+    check_fix_registers();
+  endtask
+
+  // resets with the bit set
+  task automatic test_fix_resets();
+    logic [37:0] owned [$];
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    logic [37:0] again [$];
+    sf_request writes [$];
+    sf_request second [$];
+    sf_request read;
+    sf_request late;
+    sf_request first_req;
+    sf_request first_rwd;
+    sf_request first_dma;
+    logic [31:0] value;
+    bit error;
+    power_on();
+    reserve_settings();
+    traffic_dma_percent = 15;
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES + 2, 120, owned);
+    unused_lines(8, 121, 100, fresh);
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++)
+      lines.push_back(owned[i]);
+    set_reserve_disable(1'b1, "resets");
+    fill_waiting(lines, writes, "resets");
+    expect_register(8'h03, 32'(RESERVE_ENTRIES), "resets, FREE_COUNT");
+
+    // ring reset alone
+    traffic_on = 1'b1;
+    clocks(200);
+    ring_rst_n <= 1'b0;
+    hold_line(owned[TRACKER_DEPTH - RESERVE_ENTRIES]);
+    writes.push_back(request(DMA_WRITE, 0, owned[TRACKER_DEPTH - RESERVE_ENTRIES]));
+    read = request(READ_SHARED, 2, fresh[0]);
+    repeat (6) @(posedge ring_clk);
+    ring_responses.delete();
+    ring_rst_n <= 1'b1;
+    repeat (2) @(posedge ring_clk);
+    #0.1;
+    ring_responses.delete();
+    ring_access(1'b0, 8'h09, 32'h0, value, error);
+    if (error || value != 32'h1)
+      bench_fail($sformatf("resets: first ring access after the ring reset gave error %0d RESERVE_CONTROL %h, expected 1", error, value));
+    traffic_on = 1'b0;
+    wait_completed(read);
+    wait_settled(writes.size(), "resets, traffic through the ring reset");
+    expect_register(8'h03, 32'(RESERVE_ENTRIES - 1), "resets, FREE_COUNT after the ring reset");
+    hold_line(owned[TRACKER_DEPTH - RESERVE_ENTRIES + 1]);
+    late = request(DMA_WRITE, 0, owned[TRACKER_DEPTH - RESERVE_ENTRIES + 1]);
+    wait_snooped(late.addr, 200);
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES - 2), "resets, FREE_COUNT after a DMA write past the reserve");
+    expect_register(8'h04, 32'h0, "resets, STICKY after the ring reset");
+
+    // core reset alone in mid-traffic
+    traffic_on = 1'b1;
+    clocks(120);
+    @(posedge clk);
+    rst_n <= 1'b0;
+    traffic_on = 1'b0;
+    clocks(2);
+    req_queue.delete();
+    rwd_queue.delete();
+    wb_queue.delete();
+    dma_queue.delete();
+    hold_lines.delete();
+    clocks(8);
+    repeat (5) @(posedge ring_clk);
+    ring_expect_slot_error(1'b0, 8'h09, "a read of RESERVE_CONTROL during the core reset");
+    ring_expect_slot_error_data(1'b1, 8'h09, 32'h1, "a write of RESERVE_CONTROL during the core reset");
+    first_dma = request(DMA_WRITE, 0, fresh[3]);
+    first_req = request(READ_SHARED, 1, fresh[4]);
+    first_rwd = ordinary_write(2, fresh[5]);
+    clocks(10);
+    rst_n <= 1'b1;
+    clocks(200);
+    ring_expect_slot_error(1'b0, 8'h09, "a read of RESERVE_CONTROL during the initialization");
+    ring_expect_slot_error_data(1'b1, 8'h09, 32'hffff_ffff, "a write of RESERVE_CONTROL during the initialization");
+    if (!initializing)
+      bench_fail("resets: the initialization ended before the accesses made during it");
+    // the ring may refuse for three ring cycles after the readies rise, so the request is taken at the fourth edge
+    @(posedge m2s_birsp_ready);
+    repeat (2) @(posedge ring_clk);
+    #0.1;
+    ring_access(1'b0, 8'h09, 32'h0, value, error);
+    if (error || value != 32'h0)
+      bench_fail($sformatf("resets: first ring access after the core reset gave error %0d RESERVE_CONTROL %h, expected 0", error, value));
+    wait_completed(first_req);
+    wait_completed(first_rwd);
+    wait_completed(first_dma);
+    if (first_req.handshake_cycle != port_ready_cycle[0] || first_rwd.handshake_cycle != port_ready_cycle[1] ||
+        first_dma.handshake_cycle != port_ready_cycle[2])
+      bench_fail("resets: a transfer offered through the initialization was not taken in the first cycle its ready was high");
+    wait_idle();
+    expect_register(8'h04, 32'h0, "resets, STICKY after the core reset");
+
+    // reserve on again
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES + 1, 122, again);
+    fill_entries(again, TRACKER_DEPTH - RESERVE_ENTRIES, second, "resets, after the core reset");
+    expect_register(8'h04, 32'h10, "resets, STICKY after the core reset and a refused DMA write");
+    model.sticky[4] = 1'b1;
+    hold_lines.delete();
+    wait_idle();
+    print_reserve_monitor("fix resets");
+    check_fix_registers();
+  endtask
+
+  // one point of the set sweep
+  task automatic set_sweep_point(int k, logic [37:0] addr, output int refusals);
+    sf_request dma;
+    logic [31:0] value;
+    @(posedge ring_clk);
+    @(posedge clk);
+    fork
+      set_reserve_disable(1'b1, "mid-traffic, set sweep");
+      begin
+        clocks(k);
+        dma = request(DMA_WRITE, 0, addr);
+        wait_completed(dma, 200);
+      end
+    join
+    clocks(10);
+    ring_read(8'h04, value);
+    model.sticky[4] = value[4];
+    refusals = refusals_of(dma);
+    if (first_output(dma) == NEVER)
+      refusals = -1;
+    else if ((refusals > 0) != value[4])
+      bench_fail($sformatf("mid-traffic: DMA write refused %0d times around the set, STICKY reads %h", refusals, value));
+    if (refusals > 0 && accept_cycle(dma) > control_answered)
+      bench_fail($sformatf("mid-traffic: refused DMA write accepted at %0d, after the answer to the set at %0d", accept_cycle(dma),
+                           control_answered));
+    if (value[4])
+      ring_write(8'h04, 32'h10);
+    set_reserve_disable(1'b0, "mid-traffic, set sweep");
+  endtask
+
+  // writes in mid-traffic
+  task automatic test_fix_midtraffic();
+    logic [37:0] owned [$];
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    sf_request writes [$];
+    sf_request dma;
+    sf_request read;
+    sf_request ordinary;
+    logic [31:0] value;
+    int refusals;
+    int set_results [$];
+    int clear_results [$];
+    int last_refused = 0;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES + 2, 130, owned);
+    unused_lines(80, 131, 100, fresh);
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++)
+      lines.push_back(owned[i]);
+    fill_entries(lines, TRACKER_DEPTH - RESERVE_ENTRIES, writes, "mid-traffic");
+    expect_register(8'h04, 32'h0, "mid-traffic, no DMA write refused yet");
+
+    // value held, then set
+    dma = request(DMA_WRITE, 0, fresh[0]);
+    expect_refused(dma, 30, "mid-traffic, DMA write within the reserve");
+    set_reserve_disable(1'b0, "mid-traffic, value held");
+    clocks(30);
+    if (first_output(dma) != NEVER)
+      bench_fail("mid-traffic: a write of the value held let a refused DMA write in");
+    set_reserve_disable(1'b1, "mid-traffic, set");
+    wait_completed(dma, 200);
+    if (first_output(dma) != NEVER && accept_cycle(dma) > control_answered)
+      bench_fail($sformatf("mid-traffic: refused DMA write accepted at %0d, after the answer to the set at %0d", accept_cycle(dma),
+                           control_answered));
+    expect_register(8'h04, 32'h10, "mid-traffic, STICKY after a DMA write refused before the set");
+    ring_write(8'h04, 32'h10);
+    clocks(20);
+    expect_register(8'h04, 32'h0, "mid-traffic, STICKY cleared with the bit set");
+    set_reserve_disable(1'b0, "mid-traffic, clear");
+
+    // set sweep
+    // ring and clk phases drift, so the offsets next to the last refusal are repeated until one DMA write meets the
+    // accept in the cycle of the change and others in the cycle after it
+    for (int k = 0; k < 16; k++) begin
+      set_sweep_point(k, fresh[1 + k], refusals);
+      set_results.push_back(refusals);
+    end
+    foreach (set_results[k])
+      if (set_results[k] > 0)
+        last_refused = k;
+    for (int n = 0; n < 20 && (n < 12 || !any_within(set_results, 1, 1)); n++) begin
+      set_sweep_point(last_refused + n % 2, fresh[60 + n], refusals);
+      set_results.push_back(refusals);
+    end
+    $display("mid-traffic: refusals of a DMA write 0 to 15 cycles after the launch of the set, then retries: %p", set_results);
+    if (!any_within(set_results, 1, 1) || !any_within(set_results, 2, 1000) ||
+        !any_within(set_results, 0, 0))
+      bench_fail("mid-traffic: the set sweep did not cover a refusal in the cycle of the write alone, earlier ones and none");
+
+    // clear sweep
+    set_reserve_disable(1'b1, "mid-traffic, clear sweep");
+    for (int k = 0; k < 16; k++) begin
+      bit refused;
+      @(posedge ring_clk);
+      @(posedge clk);
+      fork
+        set_reserve_disable(1'b0, "mid-traffic, clear sweep");
+        begin
+          clocks(k);
+          dma = request(DMA_WRITE, 0, fresh[20 + k]);
+          wait_until_handshaken(dma);
+        end
+      join
+      clocks(40);
+      refused = (first_output(dma) == NEVER);
+      ring_read(8'h04, value);
+      model.sticky[4] = value[4];
+      if (refused != value[4])
+        bench_fail($sformatf("mid-traffic: DMA write %s around the clear, STICKY reads %h", refused ? "refused" : "accepted", value));
+      set_reserve_disable(1'b1, "mid-traffic, clear sweep");
+      wait_completed(dma, 200);
+      refusals = (first_output(dma) == NEVER) ? -1 : refusals_of(dma);
+      clear_results.push_back(refusals);
+      if (!refused && refusals != 0)
+        bench_fail($sformatf("mid-traffic: DMA write accepted around the clear after %0d refusals", refusals));
+      if (refused && refusals >= 0 && accept_cycle(dma) > control_answered)
+        bench_fail($sformatf("mid-traffic: refused DMA write accepted at %0d, after the answer to the set at %0d", accept_cycle(dma),
+                             control_answered));
+      if (value[4])
+        ring_write(8'h04, 32'h10);
+    end
+    $display("mid-traffic: refusals of a DMA write 0 to 15 cycles after the launch of the clear: %p", clear_results);
+    if (clear_results[0] != 0 || clear_results[15] == 0)
+      bench_fail("mid-traffic: the clear sweep did not see an accept before the change and refusals after it");
+
+    // cleared below the reserve
+    for (int i = 0; i < 2; i++) begin
+      hold_line(owned[TRACKER_DEPTH - RESERVE_ENTRIES + i]);
+      writes.push_back(request(DMA_WRITE, 0, owned[TRACKER_DEPTH - RESERVE_ENTRIES + i]));
+      wait_snooped(owned[TRACKER_DEPTH - RESERVE_ENTRIES + i], 200);
+    end
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES - 2), "mid-traffic, FREE_COUNT with two entries past the reserve");
+    set_reserve_disable(1'b0, "mid-traffic, clear below the reserve");
+    clocks(20);
+    expect_register(8'h03, 32'(RESERVE_ENTRIES - 2), "mid-traffic, FREE_COUNT after the clear");
+    read = request(READ_OWN, 3, fresh[40]);
+    ordinary = ordinary_write(2, fresh[41]);
+    dma = request(DMA_WRITE, 0, fresh[42]);
+    expect_refused(read, 40, "mid-traffic, read after the clear");
+    expect_refused(ordinary, 0, "mid-traffic, ordinary write after the clear");
+    expect_refused(dma, 0, "mid-traffic, DMA write after the clear");
+    expect_register(8'h04, 32'h10, "mid-traffic, STICKY after the clear");
+    model.sticky[4] = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      hold_lines.delete(longint'(lines[i]));
+      if (i < 2) begin
+        wait_completed(writes[i]);
+        clocks(30);
+        expect_register(8'h03, 32'(RESERVE_ENTRIES - 1 + i), "mid-traffic, FREE_COUNT after a release");
+        if (first_output(read) != NEVER || first_output(ordinary) != NEVER || first_output(dma) != NEVER)
+          bench_fail($sformatf("mid-traffic: a request of the reserve classes served with %0d entries free", RESERVE_ENTRIES - 1 + i));
+      end
+    end
+    wait_completed(read);
+    wait_completed(ordinary);
+    wait_completed(dma);
+    hold_lines.delete();
+    wait_idle();
+
+    // random traffic with toggles
+    hot_sets = '{11'h015, 11'h016, 11'h017};
+    hot_tags = 10;
+    cold_set_base = 256;
+    cold_sets = 256;
+    hot_percent = 50;
+    traffic_req_percent = 40;
+    traffic_rwd_percent = 20;
+    traffic_dma_percent = 30;
+    birsp_delay_min = 1;
+    birsp_delay_max = 30;
+    traffic_on = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      hold_all_birsp = (round % 4 < 2);
+      clocks(100 + 20 * round);
+      set_reserve_disable(round % 2 == 0, "mid-traffic, random traffic");
+    end
+    traffic_on = 1'b0;
+    hold_all_birsp = 1'b0;
+    wait_idle();
+    print_reserve_monitor("fix mid-traffic");
+    check_fix_registers();
+  endtask
+
+  // clean evict behind a refused read
+  task automatic test_fix_evict();
+    logic [37:0] owned [$];
+    logic [37:0] lines [$];
+    logic [37:0] fresh [$];
+    sf_request writes [$];
+    sf_request read;
+    sf_request evict;
+    logic [31:0] accepted;
+    power_on();
+    reserve_settings();
+    owned_lines(1, TRACKER_DEPTH - RESERVE_ENTRIES + 1, 140, owned);
+    unused_lines(8, 141, 100, fresh);
+    for (int i = 0; i < TRACKER_DEPTH - RESERVE_ENTRIES; i++)
+      lines.push_back(owned[i]);
+    void'(request(READ_SHARED, 2, fresh[0]));
+    void'(request(READ_SHARED, 2, fresh[1]));
+    wait_idle();
+    fill_entries(lines, TRACKER_DEPTH - RESERVE_ENTRIES, writes, "evict");
+
+    for (int pass = 0; pass < 2; pass++) begin
+      string what = pass ? "evict, bit set" : "evict, entry released";
+      read = request(pass ? READ_OWN : READ_SHARED, 3, fresh[2 + pass]);
+      evict = request(CLEAN_EVICT, 2, fresh[pass]);
+      wait_until_handshaken(evict);
+      expect_refused(read, 60, what);
+      ring_read(8'h10, accepted);
+      if (first_output(evict) != NEVER || accepted != 32'(model.count_accept - 2))
+        bench_fail($sformatf("%s: clean evict behind a refused read served or accepted (ACCEPT_COUNT %0d, %0d handed over)", what,
+                             accepted, model.count_accept));
+      if (pass == 0)
+        hold_lines.delete(longint'(lines[0]));
+      else
+        set_reserve_disable(1'b1, what);
+      wait_completed(read);
+      wait_completed(evict);
+      $display("%s: read accepted at %0d, clean evict at %0d", what, accept_cycle(read), accept_cycle(evict));
+      if (first_output(read) != NEVER && first_output(evict) != NEVER && accept_cycle(evict) <= accept_cycle(read))
+        bench_fail($sformatf("%s: clean evict accepted at %0d, not after the read at %0d", what, accept_cycle(evict), accept_cycle(read)));
+      if (pass == 1 && first_output(read) != NEVER && accept_cycle(read) > control_answered)
+        bench_fail($sformatf("%s: refused read accepted at %0d, after the answer to the set at %0d", what, accept_cycle(read),
+                             control_answered));
+      if (pass == 0) begin
+        hold_line(owned[TRACKER_DEPTH - RESERVE_ENTRIES]);
+        writes.push_back(request(DMA_WRITE, 0, owned[TRACKER_DEPTH - RESERVE_ENTRIES]));
+        wait_snooped(owned[TRACKER_DEPTH - RESERVE_ENTRIES], 200);
+        clocks(20);
+        expect_register(8'h03, 32'(RESERVE_ENTRIES), "evict, FREE_COUNT again");
+      end
+    end
+    expect_register(8'h04, 32'h0, "evict, STICKY after refused reads alone");
+    set_reserve_disable(1'b0, "evict");
+    hold_lines.delete();
+    wait_idle();
+    print_reserve_monitor("fix evict");
+    check_fix_registers();
+  endtask
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -133,6 +133,10 @@
     int ecc_set;
     bit [6:0] inject_mask;
     bit inject_armed;
+    // RESERVE_CONTROL and the spans in which the reserve may be off
+    bit reserve_disable;
+    longint reserve_off_from [$];
+    longint reserve_off_to [$];
     int proto_events [$];
     bit proto_valid_expected;
 
@@ -194,10 +198,44 @@
       ecc_set = 0;
       inject_mask = '0;
       inject_armed = 1'b0;
+      reset_reserve_control();
       proto_events.delete();
       clear_counters();
     endfunction
 
+    // cleared by the core reset
+    function void reset_reserve_control();
+      if (reserve_disable)
+        reserve_off_to[reserve_off_to.size() - 1] = now + 8;
+      reserve_disable = 1'b0;
+    endfunction
+
+    // RESERVE_CONTROL write requested
+    function void reserve_control_sent(bit value, longint sent);
+      if (value && !reserve_disable) begin
+        reserve_off_from.push_back(sent);
+        reserve_off_to.push_back(64'h7fff_ffff_ffff_ffff);
+      end
+    endfunction
+
+    // RESERVE_CONTROL write answered
+    // the register changed at an edge before the answer and the accept reads it one cycle later, so a span ends a
+    // cycle after the answer to its clear
+    function void reserve_control_answered(bit value, bit error, longint answered);
+      if (value != reserve_disable && ((value && error) || (!value && !error)))
+        reserve_off_to[reserve_off_to.size() - 1] = answered + 1;
+      if (!error)
+        reserve_disable = value;
+    endfunction
+
+    // reserve on from low to high
+    function bit reserve_in_force(longint low, longint high);
+      foreach (reserve_off_from[i])
+        if (reserve_off_from[i] <= high && reserve_off_to[i] >= low)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
     function void clear_counters();
       count_accept = 0;
       count_dir_write = 0;
@@ -1028,6 +1066,7 @@
         8'h18: value = 32'(count_ded);
         8'h19: value = 32'(count_mc);
         8'h07: mask = '0;
+        8'h09: value = {31'b0, reserve_disable};
         default: error = 1'b1;
       endcase
     endfunction
diff -ruN a/tb/snoop_filter_slice_tb.sv b/tb/snoop_filter_slice_tb.sv
--- a/tb/snoop_filter_slice_tb.sv
+++ b/tb/snoop_filter_slice_tb.sv
@@ -3295,6 +3295,7 @@
   endtask
 
 `include "eco_tests.svh"
+`include "fix_tests.svh"
 
   initial begin
     automatic int seed = 1;
@@ -3410,6 +3411,11 @@
       "reserve_resets": test_reserve_resets();
       "occupancy": test_occupancy();
       "rearm": test_rearm();
+      "fix_register": test_fix_register();
+      "fix_disable": test_fix_disable();
+      "fix_resets": test_fix_resets();
+      "fix_midtraffic": test_fix_midtraffic();
+      "fix_evict": test_fix_evict();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
   endtask
