`timescale 1ns/1ps

package reference_model_pkg;

  localparam int WAYS = 8;
  localparam int SETS = 2048;

  typedef enum int {
    READ_SHARED = 0,
    READ_OWN = 1,
    CLEAN_EVICT = 2,
    RESERVED_OP = 3,
    HOST_WRITE = 4,
    DMA_WRITE = 5
  } kind_t;

  localparam int PORT_REQ = 0;
  localparam int PORT_RWD = 1;
  localparam int PORT_DMA = 2;
  localparam int PORT_WB = 3;
  localparam int SOURCES = 4;

  localparam int CMP = 0;
  localparam int CMP_S = 1;
  localparam int CMP_E = 2;

  localparam int VIEW_I = 0;
  localparam int VIEW_S = 1;
  localparam int VIEW_E = 2;

  // an entry that waits for BIRsp: a request with snoops of its own, or a recall
  class sf_waiter;
    int id;
    int owner;
    bit is_recall;
    bit holds_way;
    int way = -1;
    logic [37:0] line;
    bit [3:0] hosts;
    bit [3:0] snooped;
    bit [3:0] answered;
    int bitag = -1;
    bit retired;
    longint retire_cycle = -1;
    longint first_snoop_cycle = -1;
    longint last_snoop_cycle = -1;
    int exempt_pending;
    int fence[$];
  endclass

  class sf_request;
    int id;
    int port;
    kind_t kind;
    int host;
    int tag;
    logic [37:0] addr;
    logic [511:0] data;
    longint commit_cycle = -1;
    longint handshake_cycle = -1;
    bit handshaken;
    bit exempt;
    bit has_mc;
    bit mc_write;
    int cmp_opcode;
    bit full_set;
    bit no_copy_allowed;
    sf_waiter held_waiters[$];
    int full_set_seq;
    int recall_fence[$];
    sf_waiter waiter;
    sf_waiter recall;
    bit settled;
    bit cmp_seen;
    bit mc_seen;
    longint mc_cycle = -1;
    longint cmp_cycle = -1;
    bit next_step_writeback;
    int answers_waiter;

    function string describe();
      return $sformatf("request %0d (%s host %0d tag %h addr %h port %0d)", id, kind.name(), host, tag, addr, port);
    endfunction
  endclass

  class sf_line;
    int order[$];
    sf_waiter waiters[$];
    int open_host_requests[$];
    bit [7:0] view;
    bit lost;
    int reorder_owner;
    longint quiet_until;
  endclass

  class reference_model;
    int tracker_depth = 32;
    int errors;
    longint now;

    // directory
    logic [37:0] way_line [SETS][WAYS];
    bit [3:0] way_hosts [SETS][WAYS];
    bit way_excl [SETS][WAYS];
    bit way_sec [SETS][WAYS];
    bit way_ded [SETS][WAYS];
    int pending_victim [SETS];
    int unsettled [SETS][SOURCES];

    // transactions
    sf_request requests [int];
    sf_line lines [longint];
    int host_key [int];
    int dma_key [int];
    sf_waiter live_waiters [int];
    int fence_candidates [int];
    int outstanding_host_line [longint];
    int next_id;
    int next_waiter;
    int decision_way;
    int open_requests;
    int last_victim_way = -1;
    int full_set_count;
    int full_set_outcome [int];

    // registers
    bit [4:0] sticky;
    bit ecc_valid;
    bit ecc_double;
    int ecc_way;
    int ecc_set;
    bit [6:0] inject_mask;
    bit inject_armed;
    int proto_events [$];
    bit proto_valid_expected;

    // counters since the last clear
    longint count_accept;
    longint count_dir_write;
    longint count_bisnp;
    longint count_birsp;
    longint count_writeback_past_wait;
    longint count_recall;
    longint count_sec;
    longint count_ded;
    longint count_mc;
    longint total_recalls;
    longint total_writebacks_past_wait;
    longint total_ordinary_behind_wait;
    longint total_no_copy;

    function new();
      next_id = 1;
      next_waiter = 1;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0t cycle %0d: %s", $time, now, message);
    endfunction

    // core reset: directory, tracker, queues and counters empty; ERR_INJECT and logs are core registers too
    function void reset_core();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_line[s][w] = '0;
          way_hosts[s][w] = '0;
          way_excl[s][w] = 1'b0;
          way_sec[s][w] = 1'b0;
          way_ded[s][w] = 1'b0;
        end
        pending_victim[s] = 0;
        for (int p = 0; p < SOURCES; p++)
          unsettled[s][p] = 0;
      end
      requests.delete();
      lines.delete();
      host_key.delete();
      dma_key.delete();
      live_waiters.delete();
      fence_candidates.delete();
      outstanding_host_line.delete();
      open_requests = 0;
      full_set_count = 0;
      full_set_outcome.delete();
      sticky = '0;
      ecc_valid = 1'b0;
      ecc_double = 1'b0;
      ecc_way = 0;
      ecc_set = 0;
      inject_mask = '0;
      inject_armed = 1'b0;
      proto_events.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      count_accept = 0;
      count_dir_write = 0;
      count_bisnp = 0;
      count_birsp = 0;
      count_writeback_past_wait = 0;
      count_recall = 0;
      count_sec = 0;
      count_ded = 0;
      count_mc = 0;
    endfunction

    function sf_line get_line(logic [37:0] addr);
      longint key = longint'(addr);
      if (!lines.exists(key))
        lines[key] = new();
      return lines[key];
    endfunction

    function int find_way(int set, logic [37:0] addr);
      for (int w = 0; w < WAYS; w++)
        if (way_hosts[set][w] != 0 && way_line[set][w] == addr)
          return w;
      return -1;
    endfunction

    function int first_empty_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (way_hosts[set][w] == 0)
          return w;
      return -1;
    endfunction

    function bit [3:0] hosts_of(logic [37:0] addr);
      int w = find_way(int'(addr[10:0]), addr);
      return (w < 0) ? 4'b0 : way_hosts[int'(addr[10:0])][w];
    endfunction

    function bit exclusive_of(logic [37:0] addr);
      int w = find_way(int'(addr[10:0]), addr);
      return (w < 0) ? 1'b0 : way_excl[int'(addr[10:0])][w];
    endfunction

    function int lines_in_set(int set);
      int n = 0;
      for (int w = 0; w < WAYS; w++)
        if (way_hosts[set][w] != 0)
          n++;
      return n;
    endfunction

    // directory write of a decision or an SEC write-back; an armed injection lands here
    function void directory_write(int set, int way);
      count_dir_write++;
      decision_way = way;
      way_sec[set][way] = 1'b0;
      way_ded[set][way] = 1'b0;
      if (inject_armed) begin
        inject_armed = 1'b0;
        case ($countones(inject_mask))
          1: way_sec[set][way] = 1'b1;
          2: way_ded[set][way] = 1'b1;
          default: ;
        endcase
      end
    endfunction

    function void log_ecc(bit is_double, int set, int way);
      if (!ecc_valid) begin
        ecc_valid = 1'b1;
        ecc_double = is_double;
        ecc_set = set;
        ecc_way = way;
      end
    endfunction

    // tag read of every accepted request; returns the way with a corrected single-bit error
    function int lookup(int set);
      int sec_way = -1;
      int ded_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (way_ded[set][w]) begin
          if (ded_way < 0)
            ded_way = w;
          if (way_hosts[set][w] != 0)
            lose_line(way_line[set][w]);
          way_hosts[set][w] = '0;
          way_excl[set][w] = 1'b0;
        end
        else if (way_sec[set][w] && sec_way < 0)
          sec_way = w;
      end
      if (ded_way >= 0) begin
        count_ded++;
        sticky[1] = 1'b1;
        log_ecc(1'b1, set, ded_way);
      end
      if (sec_way >= 0) begin
        count_sec++;
        sticky[0] = 1'b1;
        if (ded_way < 0)
          log_ecc(1'b0, set, sec_way);
      end
      decision_way = -1;
      return sec_way;
    endfunction

    // the corrected entry is written back unless the decision wrote another way
    function void write_back(int set, int sec_way);
      if (sec_way >= 0 && decision_way < 0)
        directory_write(set, sec_way);
    endfunction

    function void lose_line(logic [37:0] addr);
      sf_line l = get_line(addr);
      l.lost = 1'b1;
      l.view = '0;
    endfunction

    function bit [1:0] view_of(logic [37:0] addr, int host);
      sf_line l = get_line(addr);
      return l.view[2*host +: 2];
    endfunction

    function void set_view(logic [37:0] addr, int host, int state);
      sf_line l = get_line(addr);
      l.view[2*host +: 2] = state[1:0];
    endfunction

    function int host_key_of(int host, int tag);
      return (host << 16) | tag;
    endfunction

    function longint host_line_key(int host, logic [37:0] addr);
      return (longint'(addr) << 2) | longint'(host);
    endfunction

    function bit host_line_busy(int host, logic [37:0] addr);
      longint key = host_line_key(host, addr);
      return outstanding_host_line.exists(key) && outstanding_host_line[key] > 0;
    endfunction

    function bit dma_tag_busy(int tag);
      return dma_key.exists(tag);
    endfunction

    function bit host_tag_busy(int host, int tag);
      return host_key.exists(host_key_of(host, tag));
    endfunction

    // an active waiter whose decision the slice has certainly made, so a writeback is accepted past it
    function bit exempt_possible(sf_request r);
      sf_line l;
      sf_waiter w;
      if (r.port != PORT_WB || !lines.exists(longint'(r.addr)))
        return 1'b0;
      l = lines[longint'(r.addr)];
      if (l.waiters.size() == 0)
        return 1'b0;
      w = l.waiters[0];
      if (w.is_recall)
        return 1'b1;
      if (requests[w.owner].settled || requests[w.owner].port == r.port)
        return 1'b1;
      return 1'b0;
    endfunction

    // the order of two requests to one set from different sources is not visible, so the bench
    // only offers one when every other source's earlier request to that set is decided. An ordinary
    // host write, like a read, waits for the entries of its line and is decided as if after them
    function bit can_commit(sf_request r);
      int set = int'(r.addr[10:0]);
      sf_line l;
      if (r.kind == DMA_WRITE && r.tag < 0)
        return 1'b0;
      if (lines.exists(longint'(r.addr))) begin
        l = lines[longint'(r.addr)];
        // right after its last BIRsp an entry is neither waiting nor ordered yet
        if (now < l.quiet_until)
          return 1'b0;
        if (l.reorder_owner != 0 && !requests[l.reorder_owner].mc_seen)
          return 1'b0;
        if (r.port == PORT_WB && l.waiters.size() > 0)
          return exempt_possible(r);
      end
      if (pending_victim[set] != 0)
        return 1'b0;
      for (int p = 0; p < SOURCES; p++)
        if (p != r.port && unsettled[set][p] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void add_fence(sf_waiter w, sf_line l, int self_id);
      foreach (fence_candidates[id])
        w.fence.push_back(id);
      foreach (l.open_host_requests[i])
        if (l.open_host_requests[i] != self_id)
          w.fence.push_back(l.open_host_requests[i]);
    endfunction

    function sf_waiter make_waiter(sf_request r, bit [3:0] hosts, bit holds_way);
      sf_waiter w = new();
      sf_line l = get_line(r.addr);
      w.id = next_waiter++;
      w.owner = r.id;
      w.line = r.addr;
      w.hosts = hosts;
      w.holds_way = holds_way;
      if (holds_way)
        w.way = find_way(int'(r.addr[10:0]), r.addr);
      add_fence(w, l, r.id);
      l.waiters.push_back(w);
      r.waiter = w;
      return w;
    endfunction

    function sf_request new_request(int port, kind_t kind, int host, int tag, logic [37:0] addr, logic [511:0] data);
      sf_request r = new();
      r.id = next_id++;
      r.port = port;
      r.kind = kind;
      r.host = host;
      r.tag = tag;
      r.addr = addr;
      r.data = data;
      return r;
    endfunction

    // decision of a request, in the order in which the slice makes it
    function void commit(sf_request r, longint cycle);
      int set = int'(r.addr[10:0]);
      sf_line l = get_line(r.addr);
      int way;
      bit [3:0] me;
      bit [3:0] others;
      int sec_way;

      now = cycle;
      r.commit_cycle = cycle;
      requests[r.id] = r;
      open_requests++;
      me = 4'b1 << r.host;
      if (r.kind == DMA_WRITE) begin
        if (dma_key.exists(r.tag))
          fail($sformatf("bench reused DMA tag %h", r.tag));
        dma_key[r.tag] = r.id;
      end
      else begin
        if (host_key.exists(host_key_of(r.host, r.tag)))
          fail($sformatf("bench reused host %0d tag %h", r.host, r.tag));
        host_key[host_key_of(r.host, r.tag)] = r.id;
        l.open_host_requests.push_back(r.id);
        if (!outstanding_host_line.exists(host_line_key(r.host, r.addr)))
          outstanding_host_line[host_line_key(r.host, r.addr)] = 0;
        outstanding_host_line[host_line_key(r.host, r.addr)] = outstanding_host_line[host_line_key(r.host, r.addr)] + 1;
      end

      // a host gives up its copy when it evicts or writes
      if (r.kind == CLEAN_EVICT || r.kind == HOST_WRITE)
        set_view(r.addr, r.host, VIEW_I);

      // writeback past an entry that waits for BIRsp
      if (r.port == PORT_WB && l.waiters.size() > 0) begin
        sf_waiter w = l.waiters[0];
        int item = w.is_recall ? -w.id : w.owner;
        int position = -1;
        write_back(set, lookup(set));
        r.exempt = 1'b1;
        r.settled = 1'b1;
        r.has_mc = 1'b1;
        r.mc_write = 1'b1;
        r.cmp_opcode = CMP;
        w.exempt_pending++;
        r.answers_waiter = w.id;
        count_writeback_past_wait++;
        total_writebacks_past_wait++;
        foreach (l.order[i])
          if (l.order[i] == item && position < 0)
            position = i;
        if (position < 0) begin
          fail($sformatf("model: waiter of line %h not in its order", r.addr));
          l.order.push_back(r.id);
        end
        else
          l.order.insert(position, r.id);
        return;
      end

      if (r.kind == HOST_WRITE && l.waiters.size() > 0)
        total_ordinary_behind_wait++;
      unsettled[set][r.port]++;
      sec_way = lookup(set);
      way = find_way(set, r.addr);
      others = (way >= 0) ? (way_hosts[set][way] & ~me) : 4'b0;

      case (r.kind)
        READ_SHARED, READ_OWN: begin
          bit own = (r.kind == READ_OWN);
          r.has_mc = 1'b1;
          r.mc_write = 1'b0;
          r.cmp_opcode = own ? CMP_E : CMP_S;
          if (way >= 0) begin
            bit other_exclusive = way_excl[set][way] && (others != 0);
            if (own) begin
              if (way_hosts[set][way] != me || !way_excl[set][way]) begin
                way_hosts[set][way] = me;
                way_excl[set][way] = 1'b1;
                directory_write(set, way);
              end
              if (others != 0)
                void'(make_waiter(r, others, 1'b1));
            end
            else if (other_exclusive) begin
              way_hosts[set][way] = me;
              way_excl[set][way] = 1'b0;
              directory_write(set, way);
              void'(make_waiter(r, others, 1'b1));
            end
            else if ((way_hosts[set][way] & me) == 0 || way_excl[set][way]) begin
              way_hosts[set][way] = way_hosts[set][way] | me;
              way_excl[set][way] = 1'b0;
              directory_write(set, way);
            end
          end
          else begin
            int empty = first_empty_way(set);
            if (empty >= 0) begin
              way_line[set][empty] = r.addr;
              way_hosts[set][empty] = me;
              way_excl[set][empty] = own;
              directory_write(set, empty);
            end
            else begin
              // full set: a recall of a way no waiting read holds, or no copy when every way is held
              bit [WAYS-1:0] held = '0;
              r.full_set = 1'b1;
              r.full_set_seq = ++full_set_count;
              pending_victim[set] = r.id;
              foreach (live_waiters[id])
                if (live_waiters[id].holds_way && live_waiters[id].line[10:0] == r.addr[10:0] && live_waiters[id].way >= 0) begin
                  r.held_waiters.push_back(live_waiters[id]);
                  held[live_waiters[id].way] = 1'b1;
                end
              r.no_copy_allowed = (held == '1);
              foreach (fence_candidates[id])
                r.recall_fence.push_back(id);
            end
          end
        end

        CLEAN_EVICT: begin
          r.cmp_opcode = CMP;
          if (way >= 0 && (way_hosts[set][way] & me) != 0) begin
            way_hosts[set][way] = way_hosts[set][way] & ~me;
            if (way_hosts[set][way] == 0)
              way_excl[set][way] = 1'b0;
            directory_write(set, way);
          end
        end

        RESERVED_OP: begin
          r.cmp_opcode = CMP;
          sticky[3] = 1'b1;
          proto_events.push_back((1 << 16) | (r.host << 8));
        end

        HOST_WRITE: begin
          r.has_mc = 1'b1;
          r.mc_write = 1'b1;
          r.cmp_opcode = CMP;
          if (way >= 0) begin
            way_hosts[set][way] = '0;
            way_excl[set][way] = 1'b0;
            directory_write(set, way);
            if (others != 0)
              void'(make_waiter(r, others, 1'b0));
          end
        end

        DMA_WRITE: begin
          r.has_mc = 1'b1;
          r.mc_write = 1'b1;
          r.cmp_opcode = CMP;
          if (way >= 0) begin
            bit [3:0] all = way_hosts[set][way];
            way_hosts[set][way] = '0;
            way_excl[set][way] = 1'b0;
            directory_write(set, way);
            void'(make_waiter(r, all, 1'b0));
          end
        end
        default: ;
      endcase

      if (!r.full_set)
        write_back(set, sec_way);
      if (r.waiter != null)
        live_waiters[r.waiter.id] = r.waiter;
      if (r.has_mc)
        l.order.push_back(r.id);
    endfunction

    function void handshake(sf_request r, longint cycle);
      now = cycle;
      r.handshaken = 1'b1;
      r.handshake_cycle = cycle;
      count_accept++;
    endfunction

    function void settle(sf_request r);
      if (!r.settled) begin
        r.settled = 1'b1;
        unsettled[int'(r.addr[10:0])][r.port]--;
      end
    endfunction

    function void finish_if_done(sf_request r);
      sf_line l;
      if (!r.cmp_seen || (r.has_mc && !r.mc_seen))
        return;
      open_requests--;
      if (r.kind == DMA_WRITE)
        dma_key.delete(r.tag);
      else
        host_key.delete(host_key_of(r.host, r.tag));
    endfunction

    // completion to a host
    function sf_request observe_completion(int host, int tag, int opcode, longint cycle);
      sf_request r;
      sf_line l;
      int key = host_key_of(host, tag);
      now = cycle;
      if (!host_key.exists(key)) begin
        fail($sformatf("completion to host %0d tag %h that no open request carries", host, tag));
        return null;
      end
      r = requests[host_key[key]];
      if (r.cmp_seen) begin
        fail($sformatf("second completion for %s", r.describe()));
        return null;
      end
      if (r.waiter != null && !r.waiter.retired)
        fail($sformatf("completion for %s before its last BIRsp", r.describe()));
      if (r.full_set && pending_victim[int'(r.addr[10:0])] == r.id && opcode == CMP) begin
        if (!r.no_copy_allowed)
          fail($sformatf("%s served without a copy although only %0d of %0d ways were held by live entries", r.describe(), r.held_waiters.size(), WAYS));
        full_set_outcome[r.full_set_seq] = -2;
        pending_victim[int'(r.addr[10:0])] = 0;
        r.full_set = 1'b0;
        r.cmp_opcode = CMP;
        total_no_copy++;
      end
      else if (opcode != r.cmp_opcode)
        fail($sformatf("completion opcode %0d for %s, expected %0d", opcode, r.describe(), r.cmp_opcode));
      r.cmp_seen = 1'b1;
      r.cmp_cycle = cycle;
      settle(r);
      fence_candidates.delete(r.id);
      l = get_line(r.addr);
      foreach (l.open_host_requests[i])
        if (l.open_host_requests[i] == r.id) begin
          l.open_host_requests.delete(i);
          break;
        end
      outstanding_host_line[host_line_key(r.host, r.addr)] = outstanding_host_line[host_line_key(r.host, r.addr)] - 1;

      // host view and single-writer check
      if (!l.lost && (opcode == CMP_S || opcode == CMP_E) && (r.kind == READ_SHARED || r.kind == READ_OWN)) begin
        for (int g = 0; g < 4; g++) begin
          if (g == host)
            continue;
          if (opcode == CMP_E && view_of(r.addr, g) != VIEW_I)
            fail($sformatf("Cmp-E to host %0d for line %h while host %0d still holds it", host, r.addr, g));
          if (opcode == CMP_S && view_of(r.addr, g) == VIEW_E)
            fail($sformatf("Cmp-S to host %0d for line %h while host %0d holds it exclusive", host, r.addr, g));
        end
        set_view(r.addr, host, (opcode == CMP_E) ? VIEW_E : VIEW_S);
      end

      // an exempt write lets its waiter go once it has completed
      if (r.exempt && live_waiters.exists(r.answers_waiter))
        live_waiters[r.answers_waiter].exempt_pending--;
      finish_if_done(r);
      return r;
    endfunction

    function sf_request observe_dma_completion(int tag, longint cycle);
      sf_request r;
      now = cycle;
      if (!dma_key.exists(tag)) begin
        fail($sformatf("DMA completion with tag %h that no open DMA write carries", tag));
        return null;
      end
      r = requests[dma_key[tag]];
      if (r.cmp_seen) begin
        fail($sformatf("second DMA completion for %s", r.describe()));
        return null;
      end
      if (r.waiter != null && !r.waiter.retired)
        fail($sformatf("DMA completion for %s before its last BIRsp", r.describe()));
      r.cmp_seen = 1'b1;
      r.cmp_cycle = cycle;
      settle(r);
      finish_if_done(r);
      return r;
    endfunction

    // memory controller request, checked against the per-line order
    function sf_request observe_mc(bit write, int host, int tag, logic [37:0] addr, logic [511:0] data, longint cycle);
      sf_request r;
      sf_line l;
      int id = -1;
      now = cycle;
      count_mc++;
      if (write && host == 0 && tag < 256) begin
        if (dma_key.exists(tag))
          id = dma_key[tag];
      end
      else if (host_key.exists(host_key_of(host, tag)))
        id = host_key[host_key_of(host, tag)];
      if (id < 0) begin
        fail($sformatf("memory request write %0d host %0d tag %h addr %h matches no open request", write, host, tag, addr));
        return null;
      end
      r = requests[id];
      if (!r.has_mc || r.mc_seen) begin
        fail($sformatf("memory request not expected for %s", r.describe()));
        return null;
      end
      if (r.mc_write != write)
        fail($sformatf("memory request write flag %0d for %s", write, r.describe()));
      if (addr !== r.addr)
        fail($sformatf("memory request address %h for %s", addr, r.describe()));
      if (write && data !== r.data)
        fail($sformatf("memory write data differs for %s", r.describe()));
      if (r.waiter != null && !r.waiter.retired)
        fail($sformatf("memory request for %s before its last BIRsp", r.describe()));
      l = get_line(r.addr);
      if (l.order.size() == 0 || l.order[0] != r.id) begin
        string expected = (l.order.size() == 0) ? "nothing" :
                          (l.order[0] < 0) ? $sformatf("the end of recall %0d", -l.order[0]) :
                          requests[l.order[0]].describe();
        fail($sformatf("line %h order at the memory controller: %s came ahead of %s", r.addr, r.describe(), expected));
        foreach (l.order[i])
          if (l.order[i] == r.id) begin
            l.order.delete(i);
            break;
          end
      end
      else
        void'(l.order.pop_front());
      r.mc_seen = 1'b1;
      r.mc_cycle = cycle;
      settle(r);
      if (!r.cmp_seen && r.kind != DMA_WRITE)
        fence_candidates[r.id] = 1;
      finish_if_done(r);
      return r;
    endfunction

    function sf_waiter find_bitag_owner(int bitag, sf_waiter self);
      foreach (live_waiters[id])
        if (live_waiters[id] != self && live_waiters[id].bitag == bitag)
          return live_waiters[id];
      return null;
    endfunction

    // whether a way held at the commit of full-set read r was still held at its accept, 2 certainly, 1 perhaps and
    // 0 certainly not. The accept lies between the handshake + 2 and the first recall snoop - 6
    function int held_at_accept(sf_waiter x, sf_request r);
      longint free_from;
      if (!x.retired || x.retire_cycle >= now - 6)
        return 2;
      if (x.is_recall)
        free_from = x.retire_cycle + 3;
      else if (!requests.exists(x.owner) || !requests[x.owner].cmp_seen)
        return 1;
      else
        free_from = requests[x.owner].cmp_cycle - 1;
      return (free_from < r.handshake_cycle + 2) ? 0 : 1;
    endfunction

    // the one victim pointer moves to the way above each recalled victim in the order of the decisions, which for
    // full-set reads is the order of their handshakes, because only m2s_req carries them. skip = 1 gives the pointer
    // from before the latest recall
    function int victim_pointer_for(int seq, int skip);
      for (int k = seq - 1; k >= 1; k--) begin
        if (!full_set_outcome.exists(k))
          return -1;
        if (full_set_outcome[k] >= 0) begin
          if (skip == 0)
            return (full_set_outcome[k] + 1) % WAYS;
          skip--;
        end
      end
      return -1;
    endfunction

    function bit [WAYS-1:0] ways_from_pointer(int pointer, int state [WAYS]);
      bit [WAYS-1:0] allowed = '0;
      for (int k = 0; k < WAYS; k++) begin
        int w = (pointer + k) % WAYS;
        if (state[w] == 2)
          continue;
        allowed[w] = 1'b1;
        if (state[w] == 0)
          break;
      end
      return allowed;
    endfunction

    // a held way is never the victim (R3). With the pointer known, the victim is the first way at or above it that
    // no live entry holds. A read accepted in the cycle after the previous recall's accept still sees the pointer
    // from before that recall, so either pointer is taken
    function void check_victim(sf_request r, int way);
      int state [WAYS];
      bit [WAYS-1:0] allowed;
      int pointer = victim_pointer_for(r.full_set_seq, 0);
      int earlier = victim_pointer_for(r.full_set_seq, 1);
      for (int w = 0; w < WAYS; w++)
        state[w] = 0;
      foreach (r.held_waiters[i]) begin
        int h = held_at_accept(r.held_waiters[i], r);
        if (h > state[r.held_waiters[i].way])
          state[r.held_waiters[i].way] = h;
      end
      if (state[way] == 2)
        fail($sformatf("recall of way %0d of set %h, which a live entry holds (R3)", way, r.addr[10:0]));
      if (pointer < 0 || earlier < 0)
        return;
      allowed = ways_from_pointer(pointer, state) | ways_from_pointer(earlier, state);
      if (!allowed[way])
        fail($sformatf("recall of way %0d of set %h for %s, expected one of ways %b from pointer %0d or %0d", way,
                       r.addr[10:0], r.describe(), allowed, pointer, earlier));
    endfunction

    // victim of a full-set read, learnt from its first recall snoop
    function sf_waiter resolve_victim(int set, logic [37:0] addr);
      sf_request r = requests[pending_victim[set]];
      sf_waiter w;
      sf_line victim_line;
      int way = find_way(set, addr);
      if (way < 0) begin
        fail($sformatf("recall snoop for line %h, which the directory does not hold in set %h", addr, set));
        return null;
      end
      check_victim(r, way);
      victim_line = get_line(addr);
      if (victim_line.waiters.size() > 0)
        fail($sformatf("recall of line %h, which has a live entry", addr));
      if (r.cmp_seen && r.cmp_opcode == CMP)
        fail($sformatf("recall after %s was served without a copy", r.describe()));
      w = new();
      w.id = next_waiter++;
      w.owner = r.id;
      w.is_recall = 1'b1;
      w.line = addr;
      w.hosts = way_hosts[set][way];
      w.holds_way = 1'b1;
      w.way = way;
      // the snoops of a recall also wait for the Cmp of the read that recalls
      w.fence.push_back(r.id);
      foreach (r.recall_fence[i])
        w.fence.push_back(r.recall_fence[i]);
      foreach (victim_line.open_host_requests[i])
        w.fence.push_back(victim_line.open_host_requests[i]);
      victim_line.waiters.push_back(w);
      victim_line.order.push_back(-w.id);
      live_waiters[w.id] = w;
      r.recall = w;
      last_victim_way = way;
      full_set_outcome[r.full_set_seq] = way;
      way_line[set][way] = r.addr;
      way_hosts[set][way] = 4'b1 << r.host;
      way_excl[set][way] = (r.kind == READ_OWN);
      directory_write(set, way);
      count_recall++;
      total_recalls++;
      pending_victim[set] = 0;
      r.full_set = 1'b0;
      return w;
    endfunction

    function sf_waiter observe_bisnp(int host, int bitag, logic [37:0] addr, longint cycle);
      sf_waiter w = null;
      sf_waiter other;
      int set = int'(addr[10:0]);
      longint key = longint'(addr);
      now = cycle;
      count_bisnp++;
      if (lines.exists(key) && lines[key].waiters.size() > 0)
        w = lines[key].waiters[0];
      else if (pending_victim[set] != 0)
        w = resolve_victim(set, addr);
      if (w == null) begin
        fail($sformatf("BISnp to host %0d for line %h that no entry snoops", host, addr));
        return null;
      end
      if (!w.hosts[host])
        fail($sformatf("BISnp to host %0d for line %h, which that host does not hold (hosts %b)", host, addr, w.hosts));
      else if (w.snooped[host])
        fail($sformatf("second BISnp to host %0d for line %h", host, addr));
      else if ((w.snooped >> (host + 1)) != 0)
        fail($sformatf("BISnp to host %0d for line %h after a higher host of the same entry (snooped %b)", host, addr, w.snooped));
      foreach (w.fence[i]) begin
        sf_request f = requests[w.fence[i]];
        if (!f.cmp_seen || f.cmp_cycle >= cycle)
          fail($sformatf("BISnp to host %0d for line %h ahead of the completion of %s, queued before the snoop was decided (R2)", host, addr, f.describe()));
      end
      if (bitag >= tracker_depth)
        fail($sformatf("BISnp bitag %0d beyond the tracker", bitag));
      if (w.bitag < 0) begin
        other = find_bitag_owner(bitag, w);
        if (other != null)
          fail($sformatf("BISnp bitag %0d for line %h is already used by the entry of line %h", bitag, addr, other.line));
        w.bitag = bitag;
      end
      else if (w.bitag != bitag)
        fail($sformatf("BISnp bitag %0d for line %h, earlier snoops of that entry used %0d", bitag, addr, w.bitag));
      if (w.snooped == 0)
        w.first_snoop_cycle = cycle;
      w.last_snoop_cycle = cycle;
      w.snooped[host] = 1'b1;
      if (!w.is_recall)
        settle(requests[w.owner]);
      set_view(addr, host, VIEW_I);
      return w;
    endfunction

    function void retire(sf_waiter w);
      sf_line l = get_line(w.line);
      w.retired = 1'b1;
      w.retire_cycle = now;
      live_waiters.delete(w.id);
      l.quiet_until = now + 8;
      if (!w.is_recall)
        l.reorder_owner = w.owner;
      if (l.waiters.size() == 0 || l.waiters[0] != w)
        fail($sformatf("model: retired entry of line %h is not the active one", w.line));
      else
        void'(l.waiters.pop_front());
      if (w.is_recall)
        foreach (l.order[i])
          if (l.order[i] == -w.id) begin
            l.order.delete(i);
            break;
          end
    endfunction

    // returns the waiter answered, or null for an unmatched response
    function sf_waiter observe_birsp(int host, int bitag, longint cycle);
      now = cycle;
      count_birsp++;
      foreach (live_waiters[id]) begin
        sf_waiter w = live_waiters[id];
        if (w.bitag == bitag && w.snooped[host] && !w.answered[host]) begin
          w.answered[host] = 1'b1;
          if (w.answered == w.hosts)
            retire(w);
          return w;
        end
      end
      sticky[2] = 1'b1;
      proto_events.push_back((0 << 16) | (host << 8) | bitag);
      return null;
    endfunction

    function bit birsp_allowed(sf_waiter w);
      return w.exempt_pending == 0;
    endfunction

    function bit set_busy(int set);
      if (pending_victim[set] != 0)
        return 1'b1;
      for (int p = 0; p < SOURCES; p++)
        if (unsettled[set][p] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit quiet();
      return open_requests == 0 && live_waiters.size() == 0;
    endfunction

    function void report_open(int limit);
      int shown = 0;
      foreach (requests[id]) begin
        sf_request r = requests[id];
        if (!r.cmp_seen || (r.has_mc && !r.mc_seen)) begin
          if (shown < limit)
            fail($sformatf("still open: %s completion %0d memory %0d/%0d", r.describe(), r.cmp_seen, r.has_mc, r.mc_seen));
          shown++;
        end
      end
      foreach (live_waiters[id])
        if (shown++ < limit)
          fail($sformatf("still waiting: entry of line %h hosts %b snooped %b answered %b recall %0d", live_waiters[id].line,
                         live_waiters[id].hosts, live_waiters[id].snooped, live_waiters[id].answered, live_waiters[id].is_recall));
    endfunction

    // register values as the slice must return them; mask 0 bits are not checked
    function void expected_register(int addr, output bit [31:0] value, output bit [31:0] mask, output bit error);
      value = '0;
      mask = 32'hffff_ffff;
      error = 1'b0;
      case (addr)
        8'h00: value = {16'h5346, 8'(tracker_depth), 8'h01};
        8'h01: value = '0;
        8'h02: value = {18'b0, 6'(tracker_depth), 7'b0, 1'b1};
        8'h03: value = 32'(tracker_depth);
        8'h04: value = {27'b0, sticky};
        8'h05: value = {24'b0, inject_armed, inject_mask};
        8'h06: value = ecc_valid ? {16'b0, 11'(ecc_set), 3'(ecc_way), ecc_double, 1'b1} : 32'b0;
        8'h10: value = 32'(count_accept);
        8'h11: mask = '0;
        8'h12: value = 32'(count_dir_write);
        8'h13: value = 32'(count_bisnp);
        8'h14: value = 32'(count_birsp);
        8'h15: value = 32'(count_writeback_past_wait);
        8'h16: value = 32'(count_recall);
        8'h17: value = 32'(count_sec);
        8'h18: value = 32'(count_ded);
        8'h19: value = 32'(count_mc);
        8'h07: mask = '0;
        default: error = 1'b1;
      endcase
    endfunction

    // PROTO_LOG holds the first error since it was cleared; the model knows the set of candidates
    function bit proto_log_ok(bit [31:0] value);
      if (proto_events.size() == 0)
        return value == 0;
      if (value[0] != 1'b1 || value[31:10] != 0)
        return 1'b0;
      foreach (proto_events[i]) begin
        int kind = proto_events[i] >> 16;
        int host = (proto_events[i] >> 8) & 3;
        int bitag = proto_events[i] & 63;
        if (value[1] == kind[0] && value[3:2] == host[1:0] && value[9:4] == bitag[5:0])
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
