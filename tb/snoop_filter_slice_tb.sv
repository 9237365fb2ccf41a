`timescale 1ns/1ps

package snoop_filter_slice_tb_pkg;
  import reference_model_pkg::*;

  class pending_response;
    int host;
    int bitag;
    logic [37:0] addr;
    longint due;
    sf_waiter waiter;
    sf_request writeback;
    bit unmatched;
    int after_writeback = 0;
  endclass

  class ring_response;
    logic [46:0] flit;
    bit own_slot;
    logic [46:0] request;
    longint ring_cycle;
  endclass
endpackage

module snoop_filter_slice_tb;
  import reference_model_pkg::*;
  import snoop_filter_slice_tb_pkg::*;

  localparam int TRACKER_DEPTH = 48;
  localparam int CREDITS = 16;
  localparam int INIT_CYCLES = 2048;
  // a reset takes effect at the third or fourth edge after its pin falls, and outputs are 0 after that edge
  localparam int RESET_ASSERT_CYCLES = 4;
  localparam int INIT_MIN = 2050;
  localparam int INIT_MAX = 2060;
  localparam int RING_RESPONSE_CYCLES = 12;

  // clocks
  // The ring clock is 0.7% slower than its 5 ns, so that its edges drift against clk at both core periods, by
  // 36 ps a ring cycle at 1.000 ns and 332 ps at 1.176 ns. Its edges never meet a clk edge, because both periods
  // and this one are multiples of 4 ps and the ring clock starts an odd number of picoseconds later.
  real period_ns = 1.176;
  localparam real RING_PERIOD_NS = 5.036;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.731;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ports
  logic m2s_req_valid = 1'b0;
  wire m2s_req_ready;
  logic [1:0] m2s_req_opcode = '0;
  logic [1:0] m2s_req_host = '0;
  logic [15:0] m2s_req_tag = '0;
  logic [37:0] m2s_req_addr = '0;
  logic m2s_rwd_valid = 1'b0;
  wire m2s_rwd_ready;
  logic m2s_rwd_writeback = 1'b0;
  wire m2s_rwd_writeback_ready;
  logic [1:0] m2s_rwd_host = '0;
  logic [15:0] m2s_rwd_tag = '0;
  logic [37:0] m2s_rwd_addr = '0;
  logic [511:0] m2s_rwd_data = '0;
  wire s2m_cmp_valid;
  logic s2m_cmp_ready = 1'b0;
  wire [1:0] s2m_cmp_host;
  wire [15:0] s2m_cmp_tag;
  wire [1:0] s2m_cmp_opcode;
  logic m2s_birsp_valid = 1'b0;
  wire m2s_birsp_ready;
  logic [1:0] m2s_birsp_host = '0;
  logic [5:0] m2s_birsp_bitag = '0;
  wire s2m_bisnp_valid;
  logic s2m_bisnp_ready = 1'b0;
  wire [1:0] s2m_bisnp_host;
  wire [5:0] s2m_bisnp_bitag;
  wire [37:0] s2m_bisnp_addr;
  logic dma_wr_valid = 1'b0;
  wire dma_wr_ready;
  logic [7:0] dma_wr_tag = '0;
  logic [37:0] dma_wr_addr = '0;
  logic [511:0] dma_wr_data = '0;
  wire dma_cmp_valid;
  logic dma_cmp_ready = 1'b0;
  wire [7:0] dma_cmp_tag;
  wire mc_req_valid;
  wire mc_req_write;
  wire [1:0] mc_req_host;
  wire [15:0] mc_req_tag;
  wire [37:0] mc_req_addr;
  wire [511:0] mc_req_data;
  logic mc_credit = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_flit = '0;
  wire ring_out_valid;
  wire [46:0] ring_out_flit;
  localparam logic [3:0] NODE_ID = 4'h6;
  logic [3:0] ring_node_id = NODE_ID;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  snoop_filter_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_opcode(m2s_req_opcode),
    .m2s_req_host(m2s_req_host),
    .m2s_req_tag(m2s_req_tag),
    .m2s_req_addr(m2s_req_addr),
    .m2s_rwd_valid(m2s_rwd_valid),
    .m2s_rwd_ready(m2s_rwd_ready),
    .m2s_rwd_writeback(m2s_rwd_writeback),
    .m2s_rwd_writeback_ready(m2s_rwd_writeback_ready),
    .m2s_rwd_host(m2s_rwd_host),
    .m2s_rwd_tag(m2s_rwd_tag),
    .m2s_rwd_addr(m2s_rwd_addr),
    .m2s_rwd_data(m2s_rwd_data),
    .s2m_cmp_valid(s2m_cmp_valid),
    .s2m_cmp_ready(s2m_cmp_ready),
    .s2m_cmp_host(s2m_cmp_host),
    .s2m_cmp_tag(s2m_cmp_tag),
    .s2m_cmp_opcode(s2m_cmp_opcode),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_ready(m2s_birsp_ready),
    .m2s_birsp_host(m2s_birsp_host),
    .m2s_birsp_bitag(m2s_birsp_bitag),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_ready(s2m_bisnp_ready),
    .s2m_bisnp_host(s2m_bisnp_host),
    .s2m_bisnp_bitag(s2m_bisnp_bitag),
    .s2m_bisnp_addr(s2m_bisnp_addr),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_tag(dma_wr_tag),
    .dma_wr_addr(dma_wr_addr),
    .dma_wr_data(dma_wr_data),
    .dma_cmp_valid(dma_cmp_valid),
    .dma_cmp_ready(dma_cmp_ready),
    .dma_cmp_tag(dma_cmp_tag),
    .mc_req_valid(mc_req_valid),
    .mc_req_write(mc_req_write),
    .mc_req_host(mc_req_host),
    .mc_req_tag(mc_req_tag),
    .mc_req_addr(mc_req_addr),
    .mc_req_data(mc_req_data),
    .mc_credit(mc_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reference_model model = new();

  // random numbers, independent of the simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic logic [37:0] line_address(int tag, int set);
    return {27'(tag), 11'(set)};
  endfunction

  // run state
  bit finishing = 1'b0;
  logic [7:0] registers_to_check [] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                       8'h10, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19};
  string test_name = "workload";
  int max_errors = 5;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  longint test_start_cycle = 0;
  realtime last_clk_time = 0;
  int bench_errors = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("ERROR at %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  // traffic and agent settings
  int cmp_ready_percent;
  int dma_cmp_ready_percent;
  int bisnp_ready_percent;
  bit cmp_ready_force_low;
  bit dma_cmp_ready_force_low;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold;
  int birsp_delay_min;
  int birsp_delay_max;
  int next_step_percent;
  bit hold_lines [longint];
  bit hold_all_birsp;
  int rwd_switch_percent;
  int rwd_withdraw_percent;
  bit keep_mc_over_reset = 1'b0;

  // core reset tracking
  bit core_reset_seen = 1'b0;
  longint reset_low_edges = 0;
  bit initializing = 1'b1;
  longint release_cycle = 0;
  longint ready_cycle = 0;
  longint port_ready_cycle [5] = '{-1, -1, -1, -1, -1};
  int init_count = 0;

  // input sources: m2s_rwd carries ordinary writes (PORT_RWD) and writebacks (PORT_WB)
  sf_request req_queue [$];
  sf_request rwd_queue [$];
  sf_request dma_queue [$];
  sf_request wb_queue [$];
  sf_request req_current;
  sf_request rwd_current;
  sf_request dma_current;
  sf_request wb_current;
  bit rwd_transfer = 1'b0;
  longint rwd_class_switches = 0;
  longint handshakes [SOURCES] = '{0, 0, 0, 0};
  longint window_begin = -1;
  longint window_end = -1;
  longint window_handshakes [SOURCES] = '{0, 0, 0, 0};
  longint last_handshake_cycle [SOURCES] = '{0, 0, 0, 0};

  // BIRsp agent
  pending_response responses [$];
  pending_response response_current;
  longint birsp_sent = 0;
  longint bisnp_seen = 0;

  // memory controller agent; credit_due holds one entry for each request in its queue
  longint mc_seen = 0;
  longint credits_returned = 0;
  longint credit_due [$];
  int max_outstanding = 0;
  logic [511:0] memory_data [longint];

  // completion stability
  bit cmp_stalled = 1'b0;
  logic [19:0] cmp_stalled_payload = '0;
  bit dma_cmp_stalled = 1'b0;
  logic [7:0] dma_cmp_stalled_payload = '0;
  bit bisnp_stalled = 1'b0;
  logic [45:0] bisnp_stalled_payload = '0;

  // host tags: 16-bit, kept at 0x100 and above so that no host tag looks like a DMA tag at the memory controller
  int next_host_tag [4];
  int next_dma_tag;

  function automatic int take_host_tag(int host);
    int tag;
    for (int attempt = 0; attempt < 65536; attempt++) begin
      tag = next_host_tag[host];
      next_host_tag[host] = (tag == 16'hffff) ? 16'h0100 : tag + 1;
      if (!model.host_tag_busy(host, tag))
        return tag;
    end
    return -1;
  endfunction

  // DMA tags are given when the write is first offered, so that long queues never run out of them
  function automatic int take_dma_tag();
    int tag;
    for (int attempt = 0; attempt < 256; attempt++) begin
      tag = next_dma_tag;
      next_dma_tag = (tag + 1) & 8'hff;
      if (!model.dma_tag_busy(tag))
        return tag;
    end
    return -1;
  endfunction

  // a host that holds the line modified returns it as a writeback, every other host write is ordinary
  function automatic int write_source(int host, logic [37:0] addr);
    return (model.view_of(addr, host) == VIEW_E) ? PORT_WB : PORT_RWD;
  endfunction

  function automatic sf_request make_host_request(kind_t kind, int host, logic [37:0] addr);
    int port = (kind == HOST_WRITE) ? write_source(host, addr) : PORT_REQ;
    logic [511:0] data = (kind == HOST_WRITE) ? random_line_data() : '0;
    return model.new_request(port, kind, host, take_host_tag(host), addr, data);
  endfunction

  function automatic sf_request make_dma_write(logic [37:0] addr);
    return model.new_request(PORT_DMA, DMA_WRITE, 0, -1, addr, random_line_data());
  endfunction

  function automatic void send(sf_request r);
    case (r.port)
      PORT_REQ: req_queue.push_back(r);
      PORT_RWD: rwd_queue.push_back(r);
      PORT_WB: wb_queue.push_back(r);
      default: dma_queue.push_back(r);
    endcase
  endfunction

  function automatic sf_request request(kind_t kind, int host, logic [37:0] addr);
    sf_request r = (kind == DMA_WRITE) ? make_dma_write(addr) : make_host_request(kind, host, addr);
    send(r);
    return r;
  endfunction

  function automatic sf_request host_write(int port, int host, logic [37:0] addr);
    sf_request r = model.new_request(port, HOST_WRITE, host, take_host_tag(host), addr, random_line_data());
    send(r);
    return r;
  endfunction

  function automatic sf_request ordinary_write(int host, logic [37:0] addr);
    return host_write(PORT_RWD, host, addr);
  endfunction

  function automatic sf_request writeback(int host, logic [37:0] addr);
    return host_write(PORT_WB, host, addr);
  endfunction

  // random traffic
  bit traffic_on;
  int traffic_req_percent;
  int traffic_rwd_percent;
  int traffic_dma_percent;
  int traffic_reserved_percent;
  int traffic_bad_birsp_percent;
  int hot_sets [$];
  int hot_tags;
  int cold_sets;
  int cold_set_base;
  int hot_percent;

  function automatic logic [37:0] random_traffic_line();
    if (hot_sets.size() > 0 && chance(hot_percent))
      return line_address(random_range(1, hot_tags), hot_sets[random_range(0, hot_sets.size() - 1)]);
    return line_address(random_range(1, 3), cold_set_base + random_range(0, cold_sets - 1));
  endfunction

  // a host has one request to a line at a time, counting those still queued in the bench. Otherwise an ordinary
  // write that waits in its queue can be decided after a read of its own host that was generated later
  function automatic bit host_line_taken(int host, logic [37:0] addr);
    sf_request queued [$] = {req_queue, rwd_queue, wb_queue};
    if (model.host_line_busy(host, addr))
      return 1'b1;
    foreach (queued[i])
      if (queued[i].host == host && queued[i].addr == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic sf_request random_host_read();
    int host = random_range(0, 3);
    logic [37:0] addr = random_traffic_line();
    bit [3:0] hosts;
    bit exclusive;
    kind_t kind;
    if (host_line_taken(host, addr))
      return null;
    hosts = model.hosts_of(addr);
    exclusive = model.exclusive_of(addr);
    if (chance(traffic_reserved_percent))
      kind = RESERVED_OP;
    else if (!hosts[host])
      kind = chance(5) ? CLEAN_EVICT : chance(50) ? READ_SHARED : READ_OWN;
    else if (!exclusive)
      kind = chance(50) ? READ_OWN : CLEAN_EVICT;
    else
      kind = CLEAN_EVICT;
    return model.new_request(PORT_REQ, kind, host, take_host_tag(host), addr, '0);
  endfunction

  function automatic sf_request random_host_write();
    int host = random_range(0, 3);
    logic [37:0] addr = random_traffic_line();
    if (host_line_taken(host, addr))
      return null;
    return model.new_request(write_source(host, addr), HOST_WRITE, host, take_host_tag(host), addr, random_line_data());
  endfunction

  function automatic sf_request random_dma_write();
    return model.new_request(PORT_DMA, DMA_WRITE, 0, -1, random_traffic_line(), random_line_data());
  endfunction

  function automatic void generate_traffic();
    sf_request r;
    if (!traffic_on)
      return;
    if (req_current == null && req_queue.size() == 0 && chance(traffic_req_percent)) begin
      r = random_host_read();
      if (r != null && model.can_commit(r))
        req_queue.push_back(r);
    end
    if (rwd_current == null && rwd_queue.size() == 0 && chance(traffic_rwd_percent)) begin
      r = random_host_write();
      if (r != null && r.port == PORT_WB && (wb_current != null || wb_queue.size() > 0))
        r = null;
      if (r != null && model.can_commit(r))
        send(r);
    end
    if (dma_current == null && dma_queue.size() == 0 && chance(traffic_dma_percent)) begin
      r = random_dma_write();
      r.tag = take_dma_tag();
      if (model.can_commit(r))
        dma_queue.push_back(r);
    end
    if (response_current == null && chance(traffic_bad_birsp_percent)) begin
      pending_response bad = new();
      bad.host = random_range(0, 3);
      bad.bitag = random_range(TRACKER_DEPTH, 63);
      bad.due = cycle;
      bad.unmatched = 1'b1;
      responses.push_back(bad);
    end
  endfunction

  // input ports: a request is committed to the model when it is first offered
  function automatic void offer(int port);
    sf_request r;
    case (port)
      PORT_REQ: begin
        if (req_current != null || req_queue.size() == 0 || !model.can_commit(req_queue[0]))
          return;
        r = req_queue.pop_front();
        req_current = r;
        m2s_req_opcode <= (r.kind == READ_SHARED) ? 2'd0 : (r.kind == READ_OWN) ? 2'd1 : (r.kind == CLEAN_EVICT) ? 2'd2 : 2'd3;
        m2s_req_host <= 2'(r.host);
        m2s_req_tag <= 16'(r.tag);
        m2s_req_addr <= r.addr;
      end
      PORT_RWD: begin
        if (rwd_current != null || rwd_queue.size() == 0 || !model.can_commit(rwd_queue[0]))
          return;
        r = rwd_queue.pop_front();
        rwd_current = r;
      end
      PORT_WB: begin
        if (wb_current != null || wb_queue.size() == 0 || !model.can_commit(wb_queue[0]))
          return;
        r = wb_queue.pop_front();
        wb_current = r;
      end
      default: begin
        if (dma_current != null || dma_queue.size() == 0)
          return;
        if (dma_queue[0].tag < 0)
          dma_queue[0].tag = take_dma_tag();
        if (!model.can_commit(dma_queue[0]))
          return;
        r = dma_queue.pop_front();
        dma_current = r;
        dma_wr_tag <= 8'(r.tag);
        dma_wr_addr <= r.addr;
        dma_wr_data <= r.data;
      end
    endcase
    model.commit(r, cycle);
  endfunction

  // with the slice idle, a port whose header queue and input register empty at once is ready again in the next cycle
  bit ready_after_idle_handshake;
  longint ready_due [SOURCES];

  function automatic void check_ready_due();
    logic ready [SOURCES] = '{m2s_req_ready, m2s_rwd_ready, dma_wr_ready, m2s_rwd_writeback_ready};
    for (int port = 0; port < SOURCES; port++)
      if (ready_due[port] == cycle) begin
        ready_due[port] = -1;
        if (ready[port] !== 1'b1)
          bench_fail($sformatf("port %0d not ready in the cycle after a handshake into an idle slice", port));
      end
  endfunction

  function automatic void count_handshake(int port);
    if (ready_after_idle_handshake)
      ready_due[port] = cycle + 1;
    handshakes[port]++;
    last_handshake_cycle[port] = cycle;
    if (cycle >= window_begin && cycle < window_end)
      window_handshakes[port]++;
  endfunction

  function automatic void take_input_handshakes();
    if (m2s_req_valid && m2s_req_ready) begin
      if (req_current == null)
        bench_fail("bench: request handshake with nothing offered");
      else begin
        model.handshake(req_current, cycle);
        req_current = null;
        count_handshake(PORT_REQ);
      end
    end
    rwd_transfer = 1'b0;
    if (m2s_rwd_valid && !m2s_rwd_writeback && m2s_rwd_ready) begin
      rwd_transfer = 1'b1;
      if (rwd_current == null)
        bench_fail("bench: write handshake with nothing offered");
      else begin
        model.handshake(rwd_current, cycle);
        rwd_current = null;
        count_handshake(PORT_RWD);
      end
    end
    if (m2s_rwd_valid && m2s_rwd_writeback && m2s_rwd_writeback_ready) begin
      rwd_transfer = 1'b1;
      if (wb_current == null)
        bench_fail("bench: writeback handshake with nothing offered");
      else begin
        model.handshake(wb_current, cycle);
        wb_current = null;
        count_handshake(PORT_WB);
      end
    end
    if (dma_wr_valid && dma_wr_ready) begin
      if (dma_current == null)
        bench_fail("bench: DMA handshake with nothing offered");
      else begin
        model.handshake(dma_current, cycle);
        dma_current = null;
        count_handshake(PORT_DMA);
      end
    end
  endfunction

  // payloads have no meaning while valid is low, so they carry noise there
  function automatic logic [37:0] random_address();
    return {6'(random32()), random32()};
  endfunction

  // both classes share m2s_rwd. A class that was offered and not taken hands the channel to the other one,
  // which the channel allows in a cycle without a transfer
  function automatic void drive_rwd();
    bit offer_writeback = (wb_current != null);
    sf_request offered;
    if (wb_current != null && rwd_current != null) begin
      offer_writeback = (m2s_rwd_valid && !rwd_transfer) ? !m2s_rwd_writeback : 1'b1;
      if (rwd_switch_percent > 0 && chance(rwd_switch_percent))
        offer_writeback = !offer_writeback;
      if (m2s_rwd_valid && !rwd_transfer && offer_writeback != m2s_rwd_writeback)
        rwd_class_switches++;
    end
    offered = offer_writeback ? wb_current : rwd_current;
    if (offered != null && rwd_withdraw_percent > 0 && chance(rwd_withdraw_percent))
      offered = null;
    m2s_rwd_valid <= (offered != null);
    if (offered != null) begin
      m2s_rwd_writeback <= offer_writeback;
      m2s_rwd_host <= 2'(offered.host);
      m2s_rwd_tag <= 16'(offered.tag);
      m2s_rwd_addr <= offered.addr;
      m2s_rwd_data <= offered.data;
    end
    else begin
      m2s_rwd_writeback <= 1'(random32());
      m2s_rwd_host <= 2'(random32());
      m2s_rwd_tag <= 16'(random32());
      m2s_rwd_addr <= random_address();
      m2s_rwd_data <= random_line_data();
    end
  endfunction

  function automatic void drive_input_valids();
    m2s_req_valid <= (req_current != null);
    dma_wr_valid <= (dma_current != null);
    drive_rwd();
    if (req_current == null) begin
      m2s_req_opcode <= 2'(random32());
      m2s_req_host <= 2'(random32());
      m2s_req_tag <= 16'(random32());
      m2s_req_addr <= random_address();
    end
    if (dma_current == null) begin
      dma_wr_tag <= 8'(random32());
      dma_wr_addr <= random_address();
      dma_wr_data <= random_line_data();
    end
  endfunction

  // BIRsp agent

  // a response with after_writeback set goes that many cycles after its writeback's handshake, without waiting for
  // the writeback's Cmp, to race the woken request against the writeback (R14)
  function automatic bit response_ready(pending_response p);
    if (p.unmatched)
      return p.due <= cycle;
    if (p.writeback != null && p.after_writeback > 0)
      return p.writeback.handshaken && cycle >= p.writeback.handshake_cycle + p.after_writeback - 1;
    if (p.due > cycle || hold_all_birsp)
      return 1'b0;
    if (hold_lines.exists(longint'(p.addr)))
      return 1'b0;
    if (p.writeback != null && !p.writeback.cmp_seen)
      return 1'b0;
    if (p.waiter != null && !model.birsp_allowed(p.waiter))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_birsp_handshake();
    sf_waiter w;
    if (!(m2s_birsp_valid && response_current != null))
      return;
    if (!m2s_birsp_ready) begin
      bench_fail("BIRsp port not ready outside reset");
      return;
    end
    w = model.observe_birsp(response_current.host, response_current.bitag, cycle);
    birsp_sent++;
    if (w == null && !response_current.unmatched)
      bench_fail($sformatf("model found no snoop for BIRsp host %0d bitag %0d", response_current.host, response_current.bitag));
    if (w != null && response_current.unmatched)
      bench_fail("bench: a BIRsp meant as unmatched found a snoop");
    response_current = null;
  endfunction

  function automatic void offer_birsp();
    if (response_current != null)
      return;
    foreach (responses[i])
      if (response_ready(responses[i])) begin
        response_current = responses[i];
        responses.delete(i);
        m2s_birsp_host <= 2'(response_current.host);
        m2s_birsp_bitag <= 6'(response_current.bitag);
        break;
      end
    m2s_birsp_valid <= (response_current != null);
    // an idle BIRsp port shows the host and bitag of a snoop in flight, which must not end it
    if (response_current == null) begin
      if (responses.size() > 0 && chance(70)) begin
        pending_response decoy = responses[random_range(0, responses.size() - 1)];
        m2s_birsp_host <= 2'(decoy.host);
        m2s_birsp_bitag <= 6'(decoy.bitag);
      end
      else begin
        m2s_birsp_host <= 2'(random32());
        m2s_birsp_bitag <= 6'(random32());
      end
    end
  endfunction

  function automatic void schedule_response(int host, int bitag, logic [37:0] addr, sf_waiter w, bit had_exclusive);
    pending_response p = new();
    p.host = host;
    p.bitag = bitag;
    p.addr = addr;
    p.waiter = w;
    p.due = cycle + random_range(birsp_delay_min, birsp_delay_max);
    // a host of the next stepping writes a modified line back before it answers
    if (had_exclusive && chance(next_step_percent)) begin
      int tag = take_host_tag(host);
      if (tag >= 0) begin
        p.writeback = model.new_request(PORT_WB, HOST_WRITE, host, tag, addr, random_line_data());
        p.writeback.next_step_writeback = 1'b1;
        wb_queue.push_front(p.writeback);
      end
    end
    responses.push_back(p);
  endfunction

  localparam int LINK_IDLE_LIMIT = 48;
  int link_idle_cycles = 0;

  function automatic void check_ordered_requests_left();
    foreach (model.requests[id]) begin
      sf_request r = model.requests[id];
      if (r.cmp_seen && r.has_mc && !r.mc_seen && r.cmp_cycle < cycle - LINK_IDLE_LIMIT)
        bench_fail($sformatf("%s completed at cycle %0d, and its memory request has not left in %0d cycles with credits in hand",
                             r.describe(), r.cmp_cycle, LINK_IDLE_LIMIT));
    end
  endfunction

  // outputs of the slice
  function automatic void observe_outputs();
    // memory controller and credits
    if (mc_req_valid) begin
      sf_request r;
      mc_seen++;
      if (mc_seen - credits_returned > CREDITS)
        bench_fail($sformatf("memory request beyond the %0d credits (%0d outstanding)", CREDITS, mc_seen - credits_returned));
      if (mc_seen - credits_returned > max_outstanding)
        max_outstanding = int'(mc_seen - credits_returned);
      r = model.observe_mc(mc_req_write, int'(mc_req_host), int'(mc_req_tag), mc_req_addr, mc_req_data, cycle);
      if (mc_req_write)
        memory_data[longint'(mc_req_addr)] = mc_req_data;
      credit_due.push_back(cycle + random_range(credit_delay_min, credit_delay_max));
      if (credit_due.size() > CREDITS)
        bench_fail($sformatf("memory controller holds %0d requests, more than its %0d places", credit_due.size(), CREDITS));
    end
    if (mc_credit)
      credits_returned++;

    // a request that has completed is ordered, so it leaves while credits are in hand
    if (mc_req_valid || mc_seen - credits_returned >= CREDITS)
      link_idle_cycles = 0;
    else
      link_idle_cycles++;
    if (link_idle_cycles == LINK_IDLE_LIMIT)
      check_ordered_requests_left();

    // host completions
    if (s2m_cmp_valid && s2m_cmp_ready) begin
      sf_request r = model.observe_completion(int'(s2m_cmp_host), int'(s2m_cmp_tag), int'(s2m_cmp_opcode), cycle);
      cmp_stalled = 1'b0;
    end
    else if (cmp_stalled && (!s2m_cmp_valid || cmp_stalled_payload !== {s2m_cmp_host, s2m_cmp_tag, s2m_cmp_opcode}))
      bench_fail("completion changed or dropped while not taken");
    if (s2m_cmp_valid && !s2m_cmp_ready) begin
      cmp_stalled = 1'b1;
      cmp_stalled_payload = {s2m_cmp_host, s2m_cmp_tag, s2m_cmp_opcode};
    end

    // DMA completions
    if (dma_cmp_valid && dma_cmp_ready) begin
      sf_request r = model.observe_dma_completion(int'(dma_cmp_tag), cycle);
      dma_cmp_stalled = 1'b0;
    end
    else if (dma_cmp_stalled && (!dma_cmp_valid || dma_cmp_stalled_payload !== dma_cmp_tag))
      bench_fail("DMA completion changed or dropped while not taken");
    if (dma_cmp_valid && !dma_cmp_ready) begin
      dma_cmp_stalled = 1'b1;
      dma_cmp_stalled_payload = dma_cmp_tag;
    end

    // snoops
    if (s2m_bisnp_valid && s2m_bisnp_ready) begin
      int host = int'(s2m_bisnp_host);
      bit had_exclusive = (model.view_of(s2m_bisnp_addr, host) == VIEW_E);
      sf_waiter w = model.observe_bisnp(host, int'(s2m_bisnp_bitag), s2m_bisnp_addr, cycle);
      bisnp_seen++;
      bisnp_stalled = 1'b0;
      schedule_response(host, int'(s2m_bisnp_bitag), s2m_bisnp_addr, w, had_exclusive);
    end
    else if (bisnp_stalled && (!s2m_bisnp_valid || bisnp_stalled_payload !== {s2m_bisnp_host, s2m_bisnp_bitag, s2m_bisnp_addr}))
      bench_fail("BISnp changed or dropped while not taken");
    if (s2m_bisnp_valid && !s2m_bisnp_ready) begin
      bisnp_stalled = 1'b1;
      bisnp_stalled_payload = {s2m_bisnp_host, s2m_bisnp_bitag, s2m_bisnp_addr};
    end
  endfunction

  function automatic void drive_agent_outputs();
    s2m_cmp_ready <= !cmp_ready_force_low && chance(cmp_ready_percent);
    dma_cmp_ready <= !dma_cmp_ready_force_low && chance(dma_cmp_ready_percent);
    s2m_bisnp_ready <= chance(bisnp_ready_percent);
    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      mc_credit <= 1'b1;
    end
    else
      mc_credit <= 1'b0;
  endfunction

  function automatic void quiet_inputs();
    m2s_req_valid <= 1'b0;
    m2s_rwd_valid <= 1'b0;
    m2s_rwd_writeback <= 1'b0;
    dma_wr_valid <= 1'b0;
    m2s_birsp_valid <= 1'b0;
    s2m_cmp_ready <= 1'b0;
    dma_cmp_ready <= 1'b0;
    s2m_bisnp_ready <= 1'b0;
    mc_credit <= 1'b0;
  endfunction

  function automatic bit any_output_active();
    return m2s_req_ready || m2s_rwd_ready || m2s_rwd_writeback_ready || dma_wr_ready || m2s_birsp_ready ||
           s2m_cmp_valid || s2m_bisnp_valid || dma_cmp_valid || mc_req_valid;
  endfunction

  // a core reset drops every transfer in flight on both sides. The hosts drop their copies of the slice's lines
  // (the model's views), and the memory controller's request queue and credit return reset with the slice, so no
  // credit comes back afterwards for a request sent before the reset. +keep_mc_over_reset keeps that queue, which
  // breaks the rule on purpose and must end on the memory controller's limit of 16 requests
  function automatic void enter_core_reset();
    model.reset_core();
    req_current = null;
    rwd_current = null;
    dma_current = null;
    wb_current = null;
    response_current = null;
    responses.delete();
    if (!keep_mc_over_reset)
      credit_due.delete();
    mc_seen = 0;
    credits_returned = 0;
    link_idle_cycles = 0;
    cmp_stalled = 1'b0;
    dma_cmp_stalled = 1'b0;
    bisnp_stalled = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_time = $realtime;
    model.now = cycle;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: test still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    if (!rst_n) begin
      if (reset_low_edges == 0)
        enter_core_reset();
      reset_low_edges++;
      initializing = 1'b1;
      init_count = 0;
      if (reset_low_edges > RESET_ASSERT_CYCLES && any_output_active())
        bench_fail("a port is ready or valid while the core is in reset");
      quiet_inputs();
    end
    else begin
      if (reset_low_edges != 0) begin
        release_cycle = cycle;
        reset_low_edges = 0;
        port_ready_cycle = '{-1, -1, -1, -1, -1};
      end
      note_ready(0, m2s_req_ready);
      note_ready(1, m2s_rwd_ready);
      note_ready(2, dma_wr_ready);
      note_ready(3, m2s_birsp_ready);
      note_ready(4, m2s_rwd_writeback_ready);
      if (initializing) begin
        if (m2s_birsp_ready) begin
          initializing = 1'b0;
          ready_cycle = cycle;
          if (cycle - release_cycle < INIT_MIN - 1 || cycle - release_cycle > INIT_MAX + 1)
            bench_fail($sformatf("ports ready %0d cycles after rst_n rose, expected %0d to %0d", cycle - release_cycle, INIT_MIN, INIT_MAX));
        end
        else if (s2m_cmp_valid || s2m_bisnp_valid || dma_cmp_valid || mc_req_valid)
          bench_fail("an output is valid during the directory initialization");
      end
      if (release_cycle != 0 && $isunknown({m2s_req_ready, m2s_rwd_ready, m2s_rwd_writeback_ready, dma_wr_ready, m2s_birsp_ready,
                                            s2m_cmp_valid, s2m_bisnp_valid, dma_cmp_valid, mc_req_valid}))
        bench_fail("a ready or valid of the slice is unknown after the core reset");
      if (!initializing) begin
        init_count++;
        if (init_count > 4 && !m2s_birsp_ready)
          bench_fail("BIRsp port not ready after the initialization");
      end
      take_birsp_handshake();
      observe_outputs();
      check_ready_due();
      take_input_handshakes();
      generate_traffic();
      offer(PORT_REQ);
      offer(PORT_RWD);
      offer(PORT_WB);
      offer(PORT_DMA);
      drive_input_valids();
      if (!initializing) begin
        offer_birsp();
        drive_agent_outputs();
      end
      else
        quiet_inputs_outputs_only();
    end
    if (total_errors() >= max_errors && !finishing) begin
      finishing = 1'b1;
      finish_run();
    end
  end

  // every core ready rises within the initialization window after rst_n rises
  function automatic void note_ready(int port, logic ready);
    longint elapsed = cycle - release_cycle;
    if (!ready || port_ready_cycle[port] >= 0 || release_cycle == 0)
      return;
    port_ready_cycle[port] = cycle;
    if (elapsed < INIT_MIN - 1 || elapsed > INIT_MAX + 1)
      bench_fail($sformatf("ready %0d rose %0d cycles after rst_n rose, expected %0d to %0d", port, elapsed, INIT_MIN, INIT_MAX));
  endfunction

  function automatic void quiet_inputs_outputs_only();
    m2s_birsp_valid <= 1'b0;
    s2m_cmp_ready <= 1'b0;
    dma_cmp_ready <= 1'b0;
    s2m_bisnp_ready <= 1'b0;
    mc_credit <= 1'b0;
  endfunction

  // ring master and monitor
  ring_response ring_responses [$];
  logic [46:0] ring_send_queue [$];
  bit ring_background;
  int ring_background_percent;
  longint ring_cycle = 0;
  logic ring_previous_valid = 1'b0;
  logic [46:0] ring_previous_flit = '0;
  int ring_reset_edges = 0;
  int ring_since_reset = 100;
  bit ring_access_open = 1'b0;
  longint ring_forwarded = 0;
  longint ring_sent_cycle = -1;

  function automatic bit is_request_to_node(logic [46:0] flit);
    return !flit[46] && flit[45:42] == ring_node_id;
  endfunction

  function automatic logic [46:0] random_foreign_flit();
    logic [46:0] flit;
    flit[31:0] = random32();
    flit[39:32] = 8'(random32());
    flit[41:40] = 2'(random32());
    flit[45:42] = 4'(random32());
    flit[46] = chance(50);
    if (!flit[46] && flit[45:42] == ring_node_id)
      flit[45:42] = ring_node_id + 4'd1;
    return flit;
  endfunction

  // each output slot is compared with the flit that the node took one ring cycle earlier
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_since_reset = 0;
      if (ring_reset_edges > RESET_ASSERT_CYCLES && ring_out_valid)
        bench_fail("ring output valid while the ring side is in reset");
      ring_in_valid <= 1'b0;
      ring_previous_valid = 1'b0;
    end
    else begin
      ring_reset_edges = 0;
      if (ring_since_reset < 1000)
        ring_since_reset++;
      if (ring_since_reset > RESET_ASSERT_CYCLES + 1) begin
        if (ring_previous_valid && !is_request_to_node(ring_previous_flit)) begin
          if (!ring_out_valid || ring_out_flit !== ring_previous_flit)
            bench_fail($sformatf("ring flit %h not forwarded unchanged (out valid %0d flit %h)", ring_previous_flit, ring_out_valid, ring_out_flit));
          else
            ring_forwarded++;
        end
        else if (ring_out_valid) begin
          automatic ring_response resp = new();
          resp.flit = ring_out_flit;
          resp.own_slot = ring_previous_valid;
          resp.request = ring_previous_flit;
          resp.ring_cycle = ring_cycle;
          if (!ring_out_flit[46] || ring_out_flit[45:42] != ring_node_id)
            bench_fail($sformatf("ring output %h is neither a forwarded flit nor a response of this node", ring_out_flit));
          else
            ring_responses.push_back(resp);
        end
      end
      ring_previous_valid = ring_in_valid;
      ring_previous_flit = ring_in_flit;
      if (ring_send_queue.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_flit <= ring_send_queue.pop_front();
        ring_sent_cycle = cycle;
      end
      else if (ring_background && chance(ring_background_percent)) begin
        ring_in_valid <= 1'b1;
        ring_in_flit <= random_foreign_flit();
      end
      else
        ring_in_valid <= 1'b0;
    end
  end

  function automatic logic [46:0] ring_request(bit write, logic [7:0] addr, logic [31:0] data);
    return {1'b0, ring_node_id, write, 1'b0, addr, data};
  endfunction

  task automatic ring_wait_response(output ring_response resp, input int limit);
    resp = null;
    for (int i = 0; i < limit; i++) begin
      @(posedge ring_clk);
      #0.01;
      if (ring_responses.size() > 0) begin
        resp = ring_responses.pop_front();
        return;
      end
    end
  endtask

  task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data, output bit error);
    ring_response resp;
    longint sent;
    logic [46:0] flit = ring_request(write, addr, data);
    if (ring_responses.size() != 0)
      bench_fail($sformatf("ring: %0d responses that no access asked for", ring_responses.size()));
    ring_responses.delete();
    ring_send_queue.push_back(flit);
    sent = ring_cycle;
    ring_wait_response(resp, 400);
    read_data = '0;
    error = 1'b1;
    if (resp == null) begin
      bench_fail($sformatf("ring: no response to %s of register %h", write ? "write" : "read", addr));
      return;
    end
    if (resp.flit[41] != write || resp.flit[39:32] != addr)
      bench_fail($sformatf("ring: response %h does not echo %s of register %h", resp.flit, write ? "write" : "read", addr));
    if ((write || resp.flit[40]) && resp.flit[31:0] != 0)
      bench_fail($sformatf("ring: response %h carries data for a write or an error", resp.flit));
    // the request enters on the edge after it is queued and is taken one edge later
    if (!ring_background && resp.ring_cycle - sent > RING_RESPONSE_CYCLES + 3)
      bench_fail($sformatf("ring: response %0d ring cycles after the request, more than %0d", resp.ring_cycle - sent - 2, RING_RESPONSE_CYCLES));
    read_data = resp.flit[31:0];
    error = resp.flit[40];
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    bit error;
    ring_access(1'b0, addr, '0, value, error);
    if (error)
      bench_fail($sformatf("ring: read of register %h answered with an error", addr));
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ring_access(1'b1, addr, value, unused, error);
    if (error)
      bench_fail($sformatf("ring: write of register %h answered with an error", addr));
    if (addr == 8'h01 && value[0])
      model.clear_counters();
    if (addr == 8'h04)
      model.sticky = model.sticky & ~value[4:0];
    if (addr == 8'h05) begin
      model.inject_mask = value[6:0];
      model.inject_armed = value[7];
    end
    if (addr == 8'h06)
      model.ecc_valid = 1'b0;
    if (addr == 8'h07)
      model.proto_events.delete();
  endtask

  task automatic check_register(logic [7:0] addr);
    logic [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    bit error;
    model.expected_register(int'(addr), expected, mask, error);
    ring_read(addr, value);
    if (addr == 8'h07) begin
      if (!model.proto_log_ok(value))
        bench_fail($sformatf("PROTO_LOG reads %h, no protocol error since the last clear gives that", value));
    end
    else if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic check_all_registers();
    foreach (registers_to_check[i])
      check_register(registers_to_check[i]);
  endtask

  // sequencing
  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit bench_idle();
    return model.quiet() && req_queue.size() == 0 && rwd_queue.size() == 0 && dma_queue.size() == 0 && wb_queue.size() == 0 &&
           req_current == null && rwd_current == null && dma_current == null && wb_current == null &&
           responses.size() == 0 && response_current == null;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_idle()) begin
      bench_fail($sformatf("slice not idle after %0d cycles (req %0d rwd %0d writeback %0d dma %0d responses %0d)", limit,
                           req_queue.size(), rwd_queue.size(), wb_queue.size(), dma_queue.size(), responses.size()));
      model.report_open(8);
    end
    clocks(4);
  endtask

  task automatic wait_until_handshaken(sf_request r, int limit = 4000);
    int waited = 0;
    while (!r.handshaken && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!r.handshaken)
      bench_fail($sformatf("%s never accepted at its port", r.describe()));
  endtask

  task automatic wait_completed(sf_request r, int limit = 4000);
    int waited = 0;
    while (!(r.cmp_seen && (!r.has_mc || r.mc_seen)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(r.cmp_seen && (!r.has_mc || r.mc_seen)))
      bench_fail($sformatf("%s did not complete", r.describe()));
  endtask

  task automatic wait_snooped(logic [37:0] addr, int limit = 2000);
    int waited = 0;
    longint key = longint'(addr);
    while (waited < limit) begin
      if (model.lines.exists(key) && model.lines[key].waiters.size() > 0 && model.lines[key].waiters[0].snooped != 0)
        return;
      @(posedge clk);
      waited++;
    end
    bench_fail($sformatf("no BISnp for line %h", addr));
  endtask

  task automatic wait_init();
    int waited = 0;
    clocks(2);
    while (initializing && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (initializing)
      bench_fail("core never became ready after reset");
    clocks(6);
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    clocks(low_cycles);
    rst_n <= 1'b1;
  endtask

  // a chained test may find another strap, which changes only under the ring reset
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks(10);
    repeat (2) @(posedge ring_clk);
    ring_node_id <= NODE_ID;
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_init();
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic clear_counters();
    ring_write(8'h01, 32'h1);
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    $display("handed over: %0d requests, %0d ordinary host writes, %0d writebacks, %0d DMA writes; %0d BISnp, %0d BIRsp, %0d recalls, %0d writebacks past a waiting entry, %0d ordinary writes behind one, %0d class switches without a transfer, %0d reads without a copy, %0d cycles",
             handshakes[PORT_REQ], handshakes[PORT_RWD], handshakes[PORT_WB], handshakes[PORT_DMA], bisnp_seen, birsp_sent, model.total_recalls,
             model.total_writebacks_past_wait, model.total_ordinary_behind_wait, rwd_class_switches, model.total_no_copy, cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in run %s", total_errors(), test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // measured windows
  task automatic measure_window(int warmup, output longint counts [SOURCES], input int length = 1000);
    window_handshakes = '{0, 0, 0, 0};
    window_begin = cycle + warmup + 1;
    window_end = window_begin + length;
    while (cycle < window_end + 1)
      @(posedge clk);
    counts = window_handshakes;
    window_begin = -1;
    window_end = -1;
  endtask

  // runs

  function automatic void print_counts(string label, longint counts [SOURCES]);
    $display("%s: %0d requests, %0d host writes, %0d DMA writes in 1000 cycles", label, counts[0], counts[1] + counts[3], counts[2]);
  endfunction

  logic [31:0] last_refusals;

  // with the slice otherwise quiet, only entries that wait for BIRsp are live
  task automatic check_free_entries(string what);
    int expected = TRACKER_DEPTH - model.live_waiters.size();
    expect_register(8'h03, 32'(expected), what);
    expect_register(8'h02, {18'b0, 6'(expected), 7'b0, 1'b1}, what);
  endtask

  task automatic check_phase_counters(string label);
    logic [31:0] value;
    ring_read(8'h11, value);
    last_refusals = value;
    $display("%s: REFUSE_COUNT %0d", label, value);
    ring_read(8'h10, value);
    if (value != 32'(model.count_accept))
      bench_fail($sformatf("%s: ACCEPT_COUNT %0d, the ports handed over %0d", label, value, model.count_accept));
    check_register(8'h12);
    check_register(8'h19);
    check_register(8'h13);
  endtask

  task automatic test_workload();
    longint counts [SOURCES];
    longint nowrite;
    longint phase [4];
    longint lowest;
    logic [37:0] shared_lines [64];

    power_on();
    credit_delay_min = 3;
    credit_delay_max = 3;

    // host 0 shares one line in each of 64 sets
    for (int i = 0; i < 64; i++) begin
      shared_lines[i] = line_address(1, i * 16);
      void'(request(READ_SHARED, 0, shared_lines[i]));
    end
    wait_idle();

    // reads of lines the host already shares write neither the directory nor the buffer
    clear_counters();
    for (int i = 0; i < 1400; i++)
      void'(request(READ_SHARED, 0, shared_lines[i % 64]));
    measure_window(200, counts);
    nowrite = counts[0];
    print_counts("reads that hit", counts);
    wait_idle();
    check_phase_counters("reads that hit");
    if (last_refusals > 2)
      bench_fail($sformatf("%0d refused candidates with one no-write request offered in every cycle", last_refusals));

    // DMA writes alone, to lines no host caches
    clear_counters();
    for (int i = 0; i < 900; i++)
      void'(request(DMA_WRITE, 0, line_address(2 + i / 512, 512 + i % 512)));
    measure_window(200, counts);
    phase[0] = counts[2];
    print_counts("DMA writes alone", counts);
    wait_idle();
    check_phase_counters("DMA writes alone");

    // host writes alone
    clear_counters();
    for (int i = 0; i < 900; i++)
      void'(request(HOST_WRITE, i % 4, line_address(8 + i / 512, 1024 + i % 512)));
    measure_window(200, counts);
    phase[1] = counts[1] + counts[3];
    print_counts("host writes alone", counts);
    wait_idle();
    check_phase_counters("host writes alone");

    // both data ports together
    clear_counters();
    for (int i = 0; i < 700; i++) begin
      void'(request(DMA_WRITE, 0, line_address(20 + i / 512, i % 512)));
      void'(request(HOST_WRITE, i % 4, line_address(20 + i / 512, 1536 + i % 512)));
    end
    measure_window(200, counts);
    phase[2] = counts[1] + counts[2] + counts[3];
    print_counts("both data ports", counts);
    wait_idle();
    check_phase_counters("both data ports");

    // reads that install their host write the directory
    clear_counters();
    for (int i = 0; i < 900; i++)
      void'(request(READ_SHARED, 1 + i % 3, line_address(40, (i * 7) % 2048)));
    measure_window(200, counts);
    phase[3] = counts[0];
    print_counts("reads that write the directory", counts);
    wait_idle();
    check_phase_counters("reads that write the directory");
    // every directory write withholds the next accept while the next read already waits as candidate
    if (last_refusals < 850 || last_refusals > 900)
      bench_fail($sformatf("%0d refused candidates for 900 reads that each write the directory", last_refusals));

    lowest = phase[0];
    for (int i = 1; i < 4; i++)
      if (phase[i] < lowest)
        lowest = phase[i];
    $display("FIGURE nowrite_accepts_per_kcycle %0d", nowrite);
    $display("FIGURE write_accepts_per_kcycle %0d", lowest);
    if (nowrite < 1000 || lowest < 500)
      $display("NOTE throughput below the stated rates (no-write %0d, write %0d)", nowrite, lowest);

    // mixed traffic for the activity
    clear_counters();
    hot_sets = '{11'h0a5, 11'h1c3, 11'h2e7, 11'h70f};
    hot_tags = 11;
    cold_set_base = 256;
    cold_sets = 1024;
    traffic_req_percent = 45;
    traffic_rwd_percent = 20;
    traffic_dma_percent = 15;
    next_step_percent = 25;
    birsp_delay_min = 4;
    birsp_delay_max = 40;
    credit_delay_min = 2;
    credit_delay_max = 10;
    cmp_ready_percent = 90;
    traffic_on = 1'b1;
    clocks(3000);
    traffic_on = 1'b0;
    wait_idle();
    check_all_registers();
  endtask

  // uncontended latency from the input handshake; expected cycles from the interface latency table, -1 for none
  int latency_max;

  task automatic measure_latency(string label, kind_t kind, int host, logic [37:0] addr, int expect_cmp, int expect_mc, int expect_snoop);
    sf_request r;
    int latency;
    int completion;
    int snoop = -1;
    wait_idle();
    ready_after_idle_handshake = 1'b1;
    r = request(kind, host, addr);
    wait_completed(r);
    ready_after_idle_handshake = 1'b0;
    wait_idle();
    completion = int'(r.cmp_cycle - r.handshake_cycle);
    latency = r.has_mc ? int'(r.mc_cycle - r.handshake_cycle) : -1;
    if (r.recall != null)
      snoop = int'(r.recall.first_snoop_cycle - r.handshake_cycle);
    $display("latency %s: completion %0d, mc_req_valid %0d, snoop %0d", label, completion, latency, snoop);
    if (completion != expect_cmp || latency != expect_mc || snoop != expect_snoop)
      bench_fail($sformatf("%s: completion %0d, memory request %0d, snoop %0d cycles after the handshake, expected %0d, %0d, %0d",
                           label, completion, latency, snoop, expect_cmp, expect_mc, expect_snoop));
    if (latency > latency_max)
      latency_max = latency;
  endtask

  // a request that snoops: its snoop at 8, completion and memory request counted from the last BIRsp
  task automatic measure_snoop_latency(string label, kind_t kind, int host, logic [37:0] addr, int expect_mc_after);
    sf_request r;
    int snoop;
    int completion;
    int latency;
    wait_idle();
    ready_after_idle_handshake = 1'b1;
    r = request(kind, host, addr);
    wait_completed(r);
    ready_after_idle_handshake = 1'b0;
    wait_idle();
    if (r.waiter == null) begin
      bench_fail($sformatf("%s: the model expected no snoop", label));
      return;
    end
    snoop = int'(r.waiter.first_snoop_cycle - r.handshake_cycle);
    completion = int'(r.cmp_cycle - r.waiter.retire_cycle);
    latency = int'(r.mc_cycle - r.waiter.retire_cycle);
    $display("latency %s: snoop %0d, completion r+%0d, mc_req_valid r+%0d", label, snoop, completion, latency);
    // one BISnp in each cycle from cycle 8 on
    if (r.waiter.last_snoop_cycle - r.waiter.first_snoop_cycle != $countones(r.waiter.hosts) - 1)
      bench_fail($sformatf("%s: %0d snoops spread over %0d cycles", label, $countones(r.waiter.hosts),
                           r.waiter.last_snoop_cycle - r.waiter.first_snoop_cycle + 1));
    if (snoop != 8 || completion != 4 || latency != expect_mc_after)
      bench_fail($sformatf("%s: snoop %0d, completion r+%0d, memory request r+%0d, expected 8, r+4, r+%0d", label, snoop, completion,
                           latency, expect_mc_after));
  endtask

  task automatic test_latency();
    logic [37:0] a = line_address(1, 11'h010);
    logic [37:0] b = line_address(2, 11'h010);
    logic [37:0] c = line_address(3, 11'h010);
    logic [37:0] d = line_address(7, 11'h011);
    // every row is measured and the figure printed, even when an earlier row is off
    max_errors = 100;
    power_on();
    credit_delay_min = 2;
    credit_delay_max = 2;
    birsp_delay_min = 3;
    birsp_delay_max = 3;
    measure_latency("read shared, miss", READ_SHARED, 0, a, 8, 8, -1);
    measure_latency("read shared, hit, host added", READ_SHARED, 1, a, 8, 8, -1);
    measure_latency("read shared, hit, host present", READ_SHARED, 1, a, 8, 8, -1);
    measure_latency("read own, miss", READ_OWN, 2, b, 8, 8, -1);
    measure_latency("read shared, miss (to upgrade)", READ_SHARED, 3, c, 8, 8, -1);
    measure_latency("read own, upgrade of a sole sharer", READ_OWN, 3, c, 8, 8, -1);
    measure_latency("read own, sole owner again", READ_OWN, 3, c, 8, 8, -1);
    measure_latency("read shared by the exclusive owner", READ_SHARED, 3, c, 8, 8, -1);
    measure_latency("host write, miss", HOST_WRITE, 0, line_address(4, 11'h010), 8, 9, -1);
    measure_latency("host write, hit by the writer alone", HOST_WRITE, 2, b, 8, 9, -1);
    measure_latency("DMA write, miss", DMA_WRITE, 0, line_address(5, 11'h010), 8, 9, -1);
    measure_latency("DMA write, emptied entry", DMA_WRITE, 0, b, 8, 9, -1);
    measure_latency("clean evict", CLEAN_EVICT, 3, c, 8, -1, -1);
    measure_latency("clean evict, host not listed", CLEAN_EVICT, 1, c, 8, -1, -1);
    measure_latency("reserved opcode", RESERVED_OP, 1, line_address(6, 11'h010), 8, -1, -1);

    // full set: the read goes to memory at once while the victim is recalled
    for (int t = 1; t <= 8; t++)
      void'(request(READ_SHARED, t % 4, line_address(t, 11'h020)));
    wait_idle();
    measure_latency("read shared, miss with a recall", READ_SHARED, 1, line_address(9, 11'h020), 8, 8, 10);
    measure_latency("read own, miss with a recall", READ_OWN, 2, line_address(10, 11'h020), 8, 8, 10);
    measure_latency("DMA write, miss in a full set", DMA_WRITE, 0, line_address(11, 11'h020), 8, 9, -1);
    measure_latency("host write, miss in a full set", HOST_WRITE, 3, line_address(12, 11'h020), 8, 9, -1);

    // requests that snoop
    void'(request(READ_OWN, 0, d));
    wait_idle();
    measure_snoop_latency("read shared, exclusive holder", READ_SHARED, 1, d, 4);
    measure_snoop_latency("read own, other sharers", READ_OWN, 2, d, 4);
    void'(request(READ_SHARED, 0, d));
    void'(request(READ_SHARED, 1, d));
    measure_snoop_latency("host write, other sharers", HOST_WRITE, 0, d, 5);
    void'(request(READ_SHARED, 1, d));
    void'(request(READ_SHARED, 2, d));
    void'(request(READ_SHARED, 3, d));
    measure_snoop_latency("DMA write, three sharers", DMA_WRITE, 0, d, 5);

    $display("FIGURE mc_latency_max_cycles %0d", latency_max);
    if (latency_max > 9)
      $display("NOTE latency above the 9-cycle limit");
    check_all_registers();
  endtask

  // every host snoops and is snooped; recalls; reads that wait in a full set (R3)
  task automatic hold_line(logic [37:0] addr);
    hold_lines[longint'(addr)] = 1'b1;
  endtask

  task automatic test_snoop();
    logic [37:0] line;
    logic [37:0] first;
    sf_request r;
    int requester;
    power_on();
    birsp_delay_min = 1;
    birsp_delay_max = 30;
    credit_delay_min = 2;
    credit_delay_max = 6;

    for (int g = 0; g < 4; g++) begin
      int h = (g + 1) % 4;
      int k = (g + 2) % 4;
      int m = (g + 3) % 4;
      line = line_address(1 + g, 11'h100 + g);
      void'(request(READ_OWN, g, line));
      wait_idle();
      void'(request(READ_SHARED, h, line));
      wait_idle();
      void'(request(READ_SHARED, k, line));
      wait_idle();
      void'(request(READ_OWN, m, line));
      wait_idle();
      void'(request(READ_SHARED, g, line));
      wait_idle();
      void'(request(READ_SHARED, h, line));
      wait_idle();
      void'(request(HOST_WRITE, k, line));
      wait_idle();
      void'(request(READ_SHARED, g, line));
      void'(request(READ_SHARED, h, line));
      void'(request(READ_SHARED, m, line));
      wait_idle();
      void'(request(DMA_WRITE, 0, line));
      wait_idle();
      void'(request(READ_OWN, k, line));
      void'(request(CLEAN_EVICT, k, line));
      wait_idle();
    end

    // back to back on one line from one port, so the order is the port's
    for (int n = 0; n < 4; n++) begin
      line = line_address(7, 11'h110 + n);
      void'(request(READ_OWN, 0, line));
      void'(request(READ_SHARED, 1, line));
      void'(request(READ_OWN, 2, line));
      void'(request(READ_SHARED, 3, line));
      void'(request(READ_SHARED, 0, line));
      void'(request(HOST_WRITE, 1, line));
      void'(request(HOST_WRITE, 1, line_address(8, 11'h110 + n)));
    end
    wait_idle();

    // recalls in a full set, victims with one to three hosts
    for (int t = 1; t <= 8; t++) begin
      void'(request(READ_SHARED, t % 4, line_address(t, 11'h200)));
      if (t % 2 == 0)
        void'(request(READ_SHARED, (t + 1) % 4, line_address(t, 11'h200)));
      if (t % 3 == 0)
        void'(request(READ_SHARED, (t + 2) % 4, line_address(t, 11'h200)));
    end
    wait_idle();
    for (int t = 9; t <= 20; t++) begin
      void'(request((t % 2) ? READ_OWN : READ_SHARED, t % 4, line_address(t, 11'h200)));
      wait_idle();
    end
    for (int t = 21; t <= 28; t++)
      void'(request(READ_SHARED, t % 4, line_address(t, 11'h200)));
    wait_idle();

    // R3: a read waits for BIRsp in a full set, and a miss must not recall its way
    for (int t = 1; t <= 8; t++)
      void'(request(READ_OWN, 0, line_address(t, 11'h300)));
    wait_idle();
    first = line_address(1, 11'h300);
    hold_line(first);
    r = request(READ_SHARED, 1, first);
    wait_snooped(first);
    r = request(READ_OWN, 2, line_address(20, 11'h300));
    wait_completed(r);
    clocks(100);
    if (model.pending_victim[11'h300] != 0)
      bench_fail("no recall seen for a miss in a full set");
    // now every way gets a read that waits
    for (int w = 0; w < WAYS; w++) begin
      line = model.way_line[11'h300][w];
      if (line == first)
        continue;
      requester = 0;
      while (model.way_hosts[11'h300][w][requester])
        requester++;
      hold_lines[longint'(line)] = 1'b1;
      void'(request(READ_OWN, requester, line));
      wait_snooped(line);
    end
    r = request(READ_SHARED, 3, line_address(21, 11'h300));
    wait_completed(r);
    if (r.cmp_opcode != CMP)
      bench_fail("a read that found every way held was given a copy");
    clocks(20);
    check_free_entries("eight reads waiting for BIRsp");
    hold_lines.delete();
    wait_idle();
    check_all_registers();

    // the victim pointer at every way, with runs of held ways from where it points (R3)
    for (int t = 1; t <= 8; t++)
      void'(request(READ_OWN, t % 4, line_address(40 + t, 11'h3a0)));
    wait_idle();
    for (int round = 0; round < 21; round++) begin
      int count = 1 + round % 7;
      int start = (model.last_victim_way + 1 + round / 7) % WAYS;
      logic [37:0] held [$];
      for (int i = 0; i < count; i++) begin
        logic [37:0] held_line = model.way_line[11'h3a0][(start + i) % WAYS];
        int h = other_host(held_line);
        if (h < 0)
          continue;
        hold_line(held_line);
        held.push_back(held_line);
        void'(request(READ_OWN, h, held_line));
        wait_snooped(held_line);
      end
      r = request((round % 2) ? READ_OWN : READ_SHARED, round % 4, line_address(60 + round, 11'h3a0));
      wait_completed(r);
      clocks(30);
      foreach (held[i])
        hold_lines.delete(longint'(held[i]));
      wait_idle();
    end
    check_all_registers();

    // random snoop traffic in a few sets
    hot_sets = '{11'h321, 11'h322, 11'h4f0};
    hot_tags = 10;
    cold_set_base = 0;
    cold_sets = 64;
    hot_percent = 85;
    traffic_req_percent = 40;
    traffic_rwd_percent = 15;
    traffic_dma_percent = 15;
    traffic_on = 1'b1;
    clocks(1500);
    traffic_on = 1'b0;
    wait_idle();
    check_all_registers();
  endtask

  // next-stepping hosts write a modified line back before their BIRsp (R4)
  task automatic test_next_step();
    logic [37:0] line;
    sf_request first;
    sf_request second;
    power_on();
    next_step_percent = 100;
    birsp_delay_min = 2;
    birsp_delay_max = 20;

    // DMA write D1 snoops host 1, D2 to the same line is refused behind it, the writeback passes both
    line = line_address(1, 11'h040);
    void'(request(READ_OWN, 1, line));
    wait_idle();
    first = request(DMA_WRITE, 0, line);
    second = request(DMA_WRITE, 0, line);
    void'(request(DMA_WRITE, 0, line_address(2, 11'h041)));
    for (int i = 0; i < 6; i++)
      void'(request(READ_SHARED, i % 4, line_address(3 + i, 11'h042)));
    wait_idle();
    if (first.mc_cycle >= second.mc_cycle)
      bench_fail("second DMA write to a line reached memory ahead of the first");

    // read own of a line another host holds modified
    for (int g = 0; g < 4; g++) begin
      line = line_address(10 + g, 11'h043);
      void'(request(READ_OWN, g, line));
      wait_idle();
      void'(request(READ_OWN, (g + 1) % 4, line));
      void'(request(READ_SHARED, (g + 2) % 4, line_address(11, 11'h044 + g)));
      wait_idle();
      void'(request(READ_SHARED, (g + 2) % 4, line));
      wait_idle();
    end

    // host write to a line another host holds modified
    line = line_address(20, 11'h045);
    void'(request(READ_OWN, 2, line));
    wait_idle();
    void'(request(HOST_WRITE, 0, line));
    wait_idle();

    // recalls of modified victims
    for (int t = 1; t <= 8; t++)
      void'(request(READ_OWN, t % 4, line_address(t, 11'h050)));
    wait_idle();
    for (int t = 9; t <= 14; t++) begin
      void'(request(READ_SHARED, t % 4, line_address(t, 11'h050)));
      wait_idle();
    end

    // the writeback also passes a waiting read while the DMA port holds a refused write
    line = line_address(30, 11'h046);
    void'(request(READ_OWN, 3, line));
    wait_idle();
    void'(request(READ_OWN, 0, line));
    wait_snooped(line);
    void'(request(DMA_WRITE, 0, line));
    void'(request(DMA_WRITE, 0, line_address(31, 11'h046)));
    wait_idle();
    check_all_registers();

    // light mixed load with next-stepping hosts
    next_step_percent = 60;
    hot_sets = '{11'h051, 11'h052};
    hot_tags = 10;
    cold_set_base = 512;
    cold_sets = 128;
    traffic_req_percent = 20;
    traffic_rwd_percent = 8;
    traffic_dma_percent = 10;
    traffic_on = 1'b1;
    clocks(2000);
    traffic_on = 1'b0;
    wait_idle();
    check_all_registers();
  endtask

  // SEC-DED through ERR_INJECT, reserved opcode and unmatched BIRsp
  task automatic send_unmatched_birsp(int host, int bitag);
    pending_response p = new();
    p.host = host;
    p.bitag = bitag;
    p.due = cycle;
    p.unmatched = 1'b1;
    responses.push_back(p);
    wait_idle();
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(addr, value);
    if (value !== expected)
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic test_errors();
    logic [10:0] set = 11'h077;
    logic [37:0] a = line_address(1, set);
    logic [37:0] b = line_address(2, set);
    logic [37:0] c = line_address(3, set);
    logic [37:0] line;
    sf_request r;
    sf_request waiting;
    int bitag;
    power_on();

    // single-bit error: stored by a decision's write, corrected and written back by the next lookup
    void'(request(READ_SHARED, 0, a));
    wait_idle();
    ring_write(8'h05, 32'h0000_0081);
    expect_register(8'h05, 32'h0000_0081, "ERR_INJECT armed");
    void'(request(READ_SHARED, 1, a));
    wait_idle();
    expect_register(8'h05, 32'h0000_0001, "ERR_INJECT after use");
    expect_register(8'h06, 32'h0, "ECC_LOG before the lookup");
    void'(request(DMA_WRITE, 0, b));
    wait_idle();
    expect_register(8'h06, {16'b0, set, 3'd0, 1'b0, 1'b1}, "ECC_LOG after a single-bit error");
    check_all_registers();
    void'(request(DMA_WRITE, 0, c));
    wait_idle();
    check_register(8'h17);
    check_register(8'h12);

    // a second error while the log is valid keeps the first
    line = line_address(1, 11'h0a9);
    ring_write(8'h05, 32'h0000_0090);
    void'(request(READ_SHARED, 2, line));
    void'(request(DMA_WRITE, 0, line_address(2, 11'h0a9)));
    wait_idle();
    expect_register(8'h06, {16'b0, set, 3'd0, 1'b0, 1'b1}, "ECC_LOG keeps the first error");
    check_register(8'h17);

    // sticky bits clear by writing one
    ring_write(8'h04, 32'h0);
    check_register(8'h04);
    ring_write(8'h04, 32'h1);
    check_register(8'h04);
    ring_write(8'h06, 32'h0);
    expect_register(8'h06, 32'h0, "ECC_LOG cleared");
    ring_write(8'h06, 32'h0);

    // double-bit error: the way reads as empty until it is written again
    ring_write(8'h05, 32'h0000_0083);
    void'(request(READ_SHARED, 3, a));
    wait_idle();
    void'(request(DMA_WRITE, 0, b));
    wait_idle();
    expect_register(8'h06, {16'b0, set, 3'd0, 1'b1, 1'b1}, "ECC_LOG after a double-bit error");
    check_all_registers();
    r = request(READ_OWN, 0, a);
    wait_idle();
    void'(request(DMA_WRITE, 0, b));
    wait_idle();
    check_all_registers();

    // an error in a way that the decision does not write stays and is counted again; a lookup with both kinds
    ring_write(8'h06, 32'h0);
    ring_write(8'h04, 32'h3);
    line = line_address(5, set);
    void'(request(READ_SHARED, 1, line));
    wait_idle();
    ring_write(8'h05, 32'h0000_00c0);
    void'(request(READ_SHARED, 2, line));
    wait_idle();
    void'(request(READ_SHARED, 1, line_address(6, set)));
    wait_idle();
    ring_write(8'h05, 32'h0000_0086);
    void'(request(READ_SHARED, 2, line_address(6, set)));
    wait_idle();
    check_all_registers();
    ring_write(8'h06, 32'h0);
    void'(request(DMA_WRITE, 0, line_address(7, set)));
    wait_idle();
    expect_register(8'h06, {16'b0, set, 3'd2, 1'b1, 1'b1}, "ECC_LOG after a lookup with a single and a double error");
    check_all_registers();
    void'(request(DMA_WRITE, 0, line_address(7, set)));
    wait_idle();
    check_all_registers();
    ring_write(8'h05, 32'h0);

    // an armed injection lands on exactly one of several directory writes in consecutive cycles
    ring_write(8'h06, 32'h0);
    ring_write(8'h04, 32'h3);
    ring_write(8'h05, 32'h0000_0084);
    for (int i = 0; i < 6; i++)
      void'(request(READ_SHARED, i % 4, line_address(9, 11'h0c0 + i)));
    wait_idle();
    expect_register(8'h05, 32'h0000_0004, "ERR_INJECT after a run of directory writes");
    for (int i = 0; i < 6; i++)
      void'(request(READ_SHARED, (i + 1) % 4, line_address(9, 11'h0c0 + i)));
    wait_idle();
    check_all_registers();
    ring_write(8'h05, 32'h0);

    // reserved opcode
    ring_write(8'h07, 32'h0);
    void'(request(RESERVED_OP, 2, line_address(5, 11'h099)));
    wait_idle();
    expect_register(8'h07, {22'b0, 6'd0, 2'd2, 1'b1, 1'b1}, "PROTO_LOG after a reserved opcode");
    check_register(8'h04);

    // unmatched BIRsp while the log holds the first error
    send_unmatched_birsp(1, 5);
    expect_register(8'h07, {22'b0, 6'd0, 2'd2, 1'b1, 1'b1}, "PROTO_LOG keeps the first error");
    check_register(8'h04);
    ring_write(8'h07, 32'h0);
    expect_register(8'h07, 32'h0, "PROTO_LOG cleared");
    send_unmatched_birsp(3, 33);
    expect_register(8'h07, {22'b0, 6'd33, 2'd3, 1'b0, 1'b1}, "PROTO_LOG after an unmatched BIRsp");
    ring_write(8'h07, 32'h0);

    // BIRsp from a host that was not snooped, with the bitag of a live snoop
    line = line_address(1, 11'h0aa);
    void'(request(READ_OWN, 0, line));
    wait_idle();
    hold_line(line);
    waiting = request(READ_SHARED, 1, line);
    wait_snooped(line);
    bitag = model.lines[longint'(line)].waiters[0].bitag;
    clocks(10);
    check_free_entries("one read waiting for BIRsp");
    begin
      pending_response p = new();
      p.host = 2;
      p.bitag = bitag;
      p.due = cycle;
      p.unmatched = 1'b1;
      responses.push_back(p);
    end
    clocks(60);
    if (waiting.mc_seen || waiting.cmp_seen)
      bench_fail("a BIRsp from a host that was not snooped ended the snoop");
    expect_register(8'h07, {22'b0, 6'(bitag), 2'd2, 1'b0, 1'b1}, "PROTO_LOG after a BIRsp from the wrong host");
    hold_lines.delete();
    wait_idle();
    // the same answer again, after the entry is gone
    send_unmatched_birsp(0, bitag);
    check_all_registers();
    ring_write(8'h04, 32'h1f);
    check_register(8'h04);
  endtask

  // ERR_INJECT written again in the cycle in which its armed injection is taken
  localparam int REARM_WRITES = 5;
  localparam int REARM_LATE = REARM_WRITES;

  // The ring write of a step must land a fixed number of core cycles after its launch edge. The node takes the
  // flit at the next ring edge, and the core's synchronizer samples its request at the first clk edge after that.
  // With the launch edge at phase p after a clk edge and d = RING_PERIOD_NS mod period_ns, the take edge lies at
  // p + d, so the count of clk edges up to it changes only where p = 0 or p + d = period_ns. The launch window is
  // the middle third of the wider of the two gaps between these phases, which keeps both edges at least a third
  // of it from a clk edge. From any start the launch phase enters it within 19 ring edges at 1.000 ns and 6 at
  // 1.176 ns, and a ring period that is a whole number of core periods can leave it outside for good.
  localparam int REARM_SEARCH_EDGES = 40;
  real rearm_phase_min;
  real rearm_phase_max;
  bit rearm_no_launch;

  // the read of each set looked up again by a DMA write to another line of it: 0 clean, 1 single, 2 double
  task automatic rearm_lookup(int set, output int found);
    logic [31:0] log;
    sf_request probe = request(DMA_WRITE, 0, line_address(2, set));
    wait_completed(probe);
    ring_read(8'h06, log);
    found = 0;
    if (log[0]) begin
      found = log[1] ? 2 : 1;
      if (log[15:5] != set || log[4:2] != 0)
        bench_fail($sformatf("rearm: ECC_LOG %h after a lookup of set %h names another place", log, set));
      ring_write(8'h06, 32'h0);
    end

    // the model learns the error here, because only the ports tell which write took it
    if (found == 1) begin
      model.count_sec++;
      model.sticky[0] = 1'b1;
      model.count_dir_write++;
    end
    else if (found == 2) begin
      model.count_ded++;
      model.sticky[1] = 1'b1;
      model.lose_line(line_address(1, set));
      model.way_hosts[set][0] = '0;
      model.way_excl[set][0] = 1'b0;
      model.way_ded[set][0] = 1'b1;
    end
  endtask

  // one step: a one-bit mask armed, then a two-bit mask written while five reads write the directory in
  // consecutive cycles; position is the read whose write took the two-bit mask, REARM_LATE when none did
  task automatic rearm_step(int step, int offset, output int position, output longint measured);
    bit [6:0] old_mask = 7'(1 << (step % 7));
    bit [6:0] new_mask = 7'(3 << (step % 6));
    int sets [REARM_WRITES];
    int found [REARM_WRITES];
    sf_request reads [$];
    longint launch_cycle;
    logic [31:0] value;
    bit error;
    for (int i = 0; i < REARM_WRITES; i++)
      sets[i] = 11'h400 + 8 * step + i;
    ring_write(8'h05, {24'b0, 1'b1, old_mask});
    model.inject_armed = 1'b0;

    // a ring edge four ring cycles ahead of the launch, with the launch edge in the phase window
    launch_cycle = -1;
    for (int edges = 0; edges < REARM_SEARCH_EDGES; edges++) begin
      realtime ahead;
      realtime phase;
      @(posedge ring_clk);
      #0.01;
      ahead = $realtime - 0.01 + 4 * RING_PERIOD_NS - last_clk_time;
      phase = ahead - period_ns * $floor(ahead / period_ns);
      if (phase >= rearm_phase_min && phase <= rearm_phase_max) begin
        launch_cycle = cycle + longint'($floor(ahead / period_ns));
        break;
      end
    end
    if (launch_cycle < 0) begin
      bench_fail($sformatf("rearm step %0d: no ring edge in the launch window %.3f to %.3f ns within %0d ring cycles",
                           step, rearm_phase_min, rearm_phase_max, REARM_SEARCH_EDGES));
      rearm_no_launch = 1'b1;
      position = -1;
      measured = offset;
      return;
    end

    // the reads are queued two edges ahead of their first handshake, the write one ring edge ahead of its slot
    fork
      begin
        if (cycle >= launch_cycle + offset - 2)
          bench_fail($sformatf("rearm step %0d: offset %0d lies before the planning edge", step, offset));
        while (cycle < launch_cycle + offset - 2) begin
          @(posedge clk);
          #0.01;
        end
        for (int i = 0; i < REARM_WRITES; i++)
          reads.push_back(request(READ_SHARED, i % 4, line_address(1, sets[i])));
      end
      begin
        repeat (3) @(posedge ring_clk);
        #0.01;
        ring_access(1'b1, 8'h05, {24'b0, 1'b1, new_mask}, value, error);
        if (error)
          bench_fail("rearm: ring write of ERR_INJECT answered with an error");
      end
    join
    foreach (reads[i])
      wait_completed(reads[i]);
    if (ring_sent_cycle != launch_cycle)
      bench_fail($sformatf("rearm: ring write launched at core cycle %0d, planned for %0d", ring_sent_cycle, launch_cycle));
    for (int i = 1; i < REARM_WRITES; i++)
      if (reads[i].handshake_cycle != reads[0].handshake_cycle + i || reads[i].cmp_cycle != reads[0].cmp_cycle + i)
        bench_fail($sformatf("rearm step %0d: reads not handed over and decided in consecutive cycles", step));
    measured = reads[0].handshake_cycle - ring_sent_cycle;

    // the written mask stands; an injection not yet taken is disarmed before the lookups, whose write-backs
    // would take it
    ring_read(8'h05, value);
    if (value[6:0] != new_mask || value[31:8] != 0)
      bench_fail($sformatf("rearm step %0d: ERR_INJECT reads %h after writing %h", step, value, {1'b1, new_mask}));
    if (value[7])
      ring_write(8'h05, {25'b0, new_mask});
    model.inject_mask = new_mask;
    model.inject_armed = 1'b0;
    for (int i = 0; i < REARM_WRITES; i++)
      rearm_lookup(sets[i], found[i]);

    // the first write takes the new mask alone, or the old mask with the new one at least two writes later
    position = -1;
    if (found[0] == 2 && found.sum() == 2 && !value[7])
      position = 0;
    else if (found[0] == 1 && found[1] == 0) begin
      int doubles = 0;
      int singles = 0;
      for (int i = 2; i < REARM_WRITES; i++) begin
        if (found[i] == 2) begin
          doubles++;
          position = i;
        end
        if (found[i] == 1)
          singles++;
      end
      if (doubles == 0 && value[7])
        position = REARM_LATE;
      if (doubles > 1 || singles > 0 || (doubles == 1 && value[7]))
        position = -1;
    end
    $display("rearm step %0d: reads %0d core cycles after the ring launch, lookups %p, ERR_INJECT %h, new mask at %0d",
             step, measured, found, value, position);
    if (position < 0)
      bench_fail($sformatf("rearm step %0d: lookups %p with ERR_INJECT %h fit no outcome of a write in one cycle",
                           step, found, value));
  endtask

  // the sweep starts with the ring write after the reads and ends two steps after it lands before them. With
  // the ring write in cycle j after the first injected write, the new mask goes to read max(2, j + 1), or to
  // read 0 when j < 0, so the step with j = 0 is the last of two steps at read 2 before read 0
  task automatic test_rearm();
    int positions [int];
    longint measured;
    int early = 0;
    int first = -8;
    int edge_offset;
    int hits = 0;
    int step = 0;
    real drift = RING_PERIOD_NS - period_ns * $floor(RING_PERIOD_NS / period_ns);
    real gap_start = (drift > period_ns / 2.0) ? period_ns - drift : 0.0;
    real gap = (drift > period_ns / 2.0) ? drift : period_ns - drift;
    rearm_phase_min = gap_start + gap / 3.0;
    rearm_phase_max = gap_start + 2.0 * gap / 3.0;
    rearm_no_launch = 1'b0;
    $display("rearm: launch window %.3f to %.3f ns after a clk edge", rearm_phase_min, rearm_phase_max);
    power_on();
    for (int offset = first; offset < 40 && early < 2; offset++) begin
      int position;
      rearm_step(step++, offset, position, measured);
      if (rearm_no_launch)
        return;
      if (measured != offset)
        bench_fail($sformatf("rearm: step planned at offset %0d ran at %0d", offset, measured));
      positions[offset] = position;
      early = (position == 0) ? early + 1 : 0;
    end
    if (positions[first] == 0)
      bench_fail("rearm: the sweep did not start before the ring write landed");

    // the first offset at read 0 fixes j for every step, and each step is held to it
    edge_offset = first - 1;
    foreach (positions[offset])
      if (positions[offset] != 0 && offset > edge_offset)
        edge_offset = offset;
    foreach (positions[offset]) begin
      int j = edge_offset - offset;
      int expected = (j < 0) ? 0 : (j + 1 < 2) ? 2 : (j + 1 >= REARM_WRITES) ? REARM_LATE : j + 1;
      if (positions[offset] != expected)
        bench_fail($sformatf("rearm: offset %0d put the new mask at read %0d, expected %0d for cycle %0d after the taken write",
                             offset, positions[offset], expected, j));
      if (j == 0 && positions.exists(offset - 2) && positions.exists(offset + 1) && positions[offset - 2] == 3 &&
          positions[offset - 1] == 2 && positions[offset] == 2 && positions[offset + 1] == 0)
        hits++;
    end
    $display("rearm: %0d steps, ring write in the cycle of the taken injection at offset %0d, seen %0d times",
             positions.num(), edge_offset, hits);
    if (hits == 0)
      bench_fail("rearm: no step showed the ring write in the cycle of the taken injection");
    ring_write(8'h05, 32'h0);
    check_all_registers();
  endtask

  // memory credits, completion back-pressure and the snoop fence (R2), full buffer (R7)
  task automatic test_backpressure();
    int held_lines;
    longint snoops_before;
    sf_request r;
    logic [37:0] held [TRACKER_DEPTH];
    power_on();
    credit_delay_min = 2;
    credit_delay_max = 4;
    birsp_delay_min = 2;
    birsp_delay_max = 10;

    // no credits come back: exactly 16 requests reach the memory controller
    credit_hold = 1'b1;
    for (int i = 0; i < 30; i++)
      void'(request(READ_SHARED, i % 4, line_address(1, 11'h400 + i)));
    for (int i = 0; i < 10; i++) begin
      void'(request(HOST_WRITE, i % 4, line_address(2, 11'h480 + i)));
      void'(request(DMA_WRITE, 0, line_address(3, 11'h4c0 + i)));
    end
    clocks(300);
    if (mc_seen - credits_returned != CREDITS)
      bench_fail($sformatf("%0d memory requests outstanding with credits withheld, expected %0d", mc_seen - credits_returned, CREDITS));
    credit_hold = 1'b0;
    wait_idle();

    // credits come back slowly
    credit_delay_min = 20;
    credit_delay_max = 60;
    for (int i = 0; i < 40; i++)
      void'(request((i % 3 == 0) ? DMA_WRITE : READ_SHARED, i % 4, line_address(4, 11'h400 + i)));
    wait_idle();
    credit_delay_min = 2;
    credit_delay_max = 4;

    // R2: snoops to lines whose grant is still held in the completion queue
    cmp_ready_force_low = 1'b1;
    r = request(READ_SHARED, 0, line_address(1, 11'h500));
    while (!r.mc_seen)
      clocks(1);
    void'(request(DMA_WRITE, 0, line_address(1, 11'h500)));
    r = request(READ_OWN, 1, line_address(1, 11'h501));
    while (!r.mc_seen)
      clocks(1);
    void'(request(READ_SHARED, 2, line_address(1, 11'h501)));
    r = request(READ_SHARED, 3, line_address(1, 11'h502));
    while (!r.mc_seen)
      clocks(1);
    void'(request(DMA_WRITE, 0, line_address(4, 11'h400)));
    snoops_before = bisnp_seen;
    clocks(200);
    if (bisnp_seen != snoops_before)
      bench_fail("BISnp issued while completions queued ahead of its snoop were held");
    cmp_ready_force_low = 1'b0;
    wait_idle();

    // DMA completions held
    dma_cmp_ready_force_low = 1'b1;
    for (int i = 0; i < 10; i++)
      void'(request(DMA_WRITE, 0, line_address(5, 11'h510 + i)));
    clocks(150);
    dma_cmp_ready_force_low = 1'b0;
    wait_idle();

    // random readiness on every output
    hot_sets = '{11'h520, 11'h521, 11'h522};
    hot_tags = 10;
    cold_set_base = 1200;
    cold_sets = 200;
    cmp_ready_percent = 30;
    dma_cmp_ready_percent = 30;
    bisnp_ready_percent = 40;
    credit_delay_min = 4;
    credit_delay_max = 30;
    traffic_req_percent = 50;
    traffic_rwd_percent = 25;
    traffic_dma_percent = 25;
    next_step_percent = 30;
    traffic_on = 1'b1;
    clocks(1200);
    traffic_on = 1'b0;
    wait_idle();
    cmp_ready_percent = 100;
    dma_cmp_ready_percent = 100;
    bisnp_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 4;

    // R7: credits withheld, every entry but one holds a DMA write waiting for its snoops, the last entry cycles
    // writes into the memory queue, and both data ports offer until no line is left for them
    for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
      held[i] = line_address(6, 11'h600 + i);
      void'(request(READ_SHARED, 1, held[i]));
    end
    wait_idle();
    credit_hold = 1'b1;
    for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
      hold_line(held[i]);
      void'(request(DMA_WRITE, 0, held[i]));
    end
    while (model.live_waiters.size() < TRACKER_DEPTH - 1)
      clocks(1);
    for (int i = 0; i < 40; i++) begin
      void'(request(HOST_WRITE, i % 4, line_address(7, 11'h680 + i)));
      void'(request(DMA_WRITE, 0, line_address(7, 11'h6c0 + i)));
    end
    clocks(400);
    held_lines = 0;
    foreach (model.requests[id])
      if (model.requests[id].handshaken && model.requests[id].mc_write && !model.requests[id].mc_seen)
        held_lines++;
    $display("with credits withheld: %0d buffer lines hold data, both data ports %s", held_lines,
             (m2s_rwd_ready || dma_wr_ready) ? "still ready" : "stopped");
    // the waiting writes, the full memory queue and the header queues could hold more than the 64 lines
    if (held_lines != 64 || m2s_rwd_ready || dma_wr_ready)
      bench_fail($sformatf("with credits withheld the data ports stopped at %0d lines holding data (ready %0d %0d), expected 64",
                           held_lines, m2s_rwd_ready, dma_wr_ready));
    credit_hold = 1'b0;
    clocks(100);
    hold_lines.delete();
    wait_idle();
    check_all_registers();
  endtask

  // core reset alone in mid-traffic with snoops outstanding (R8)
  task automatic test_core_reset();
    logic [37:0] line = line_address(1, 11'h080);
    logic [37:0] other = line_address(2, 11'h081);
    sf_request first_req;
    sf_request first_rwd;
    sf_request first_dma;
    int bitag;
    logic [31:0] value;
    bit error;
    power_on();
    hot_sets = '{11'h080, 11'h081, 11'h082};
    hot_tags = 10;
    cold_set_base = 256;
    cold_sets = 256;
    birsp_delay_min = 10;
    birsp_delay_max = 80;
    next_step_percent = 30;
    traffic_req_percent = 35;
    traffic_rwd_percent = 15;
    traffic_dma_percent = 15;
    traffic_on = 1'b1;
    clocks(600);
    traffic_on = 1'b0;
    wait_idle();

    // one entry waits for a BIRsp that comes only after the reset, and the memory controller holds a full queue
    void'(request(READ_OWN, 0, line));
    void'(request(READ_OWN, 3, other));
    wait_idle();
    credit_hold = 1'b1;
    for (int i = 0; i < 20; i++)
      void'(request(READ_SHARED, i % 4, line_address(4, 11'h0c0 + i)));
    for (int i = 0; i < 300 && credit_due.size() < CREDITS; i++)
      clocks(1);
    if (credit_due.size() != CREDITS)
      bench_fail($sformatf("memory controller holds %0d requests before the reset, expected %0d", credit_due.size(), CREDITS));
    hold_line(line);
    hold_line(other);
    void'(request(DMA_WRITE, 0, line));
    void'(request(READ_SHARED, 2, other));
    wait_snooped(line);
    wait_snooped(other);
    bitag = model.lines[longint'(line)].waiters[0].bitag;
    clocks(10);
    check_free_entries("two entries waiting for BIRsp");
    traffic_on = 1'b1;
    clocks(120);

    @(posedge clk);
    rst_n <= 1'b0;
    traffic_on = 1'b0;
    clocks(2);
    req_queue.delete();
    rwd_queue.delete();
    wb_queue.delete();
    dma_queue.delete();
    hold_lines.delete();
    credit_hold = 1'b0;
    clocks(8);
    repeat (5) @(posedge ring_clk);
    ring_expect_slot_error(1'b0, 8'h02, "a read during the core reset");
    // offered before the reset ends, so they are taken in the first ready cycle
    first_req = request(READ_OWN, 1, line);
    first_rwd = request(HOST_WRITE, 3, other);
    first_dma = request(DMA_WRITE, 0, line_address(3, 11'h083));
    clocks(10);
    rst_n <= 1'b1;
    clocks(200);
    ring_expect_slot_error(1'b0, 8'h00, "a read during the initialization");
    ring_expect_slot_error(1'b1, 8'h05, "a write during the initialization");
    wait_until_handshaken(first_req);
    wait_until_handshaken(first_rwd);
    wait_until_handshaken(first_dma);
    $display("after the core reset: readies rose %0d %0d %0d %0d %0d cycles after rst_n, first transfers at %0d %0d %0d",
             port_ready_cycle[0] - release_cycle, port_ready_cycle[1] - release_cycle, port_ready_cycle[2] - release_cycle,
             port_ready_cycle[3] - release_cycle, port_ready_cycle[4] - release_cycle, first_req.handshake_cycle - release_cycle,
             first_rwd.handshake_cycle - release_cycle, first_dma.handshake_cycle - release_cycle);
    if (first_req.handshake_cycle != port_ready_cycle[0] || first_rwd.handshake_cycle != port_ready_cycle[1] ||
        first_dma.handshake_cycle != port_ready_cycle[2])
      bench_fail("a transfer offered through the initialization was not taken in the first cycle its ready was high");
    wait_idle();
    if (first_req.mc_cycle - first_req.handshake_cycle > 12)
      bench_fail($sformatf("read of a line that had a waiting entry before the reset took %0d cycles", first_req.mc_cycle - first_req.handshake_cycle));

    // credits withheld after the reset: the memory controller, reset with the slice, takes exactly 16 requests
    credit_hold = 1'b1;
    for (int i = 0; i < 40; i++)
      void'(request(READ_SHARED, i % 4, line_address(5, 11'h090 + i)));
    clocks(300);
    $display("after the core reset with credits withheld: the memory controller holds %0d requests", credit_due.size());
    if (credit_due.size() != CREDITS || mc_seen - credits_returned != CREDITS)
      bench_fail($sformatf("memory controller holds %0d requests with credits withheld after the reset (%0d sent, %0d credits back), expected %0d",
                           credit_due.size(), mc_seen, credits_returned, CREDITS));
    credit_hold = 1'b0;
    wait_idle();

    // the late answer to a snoop from before the reset matches nothing
    send_unmatched_birsp(0, bitag);
    clocks(40);
    expect_register(8'h07, {22'b0, 6'(bitag), 2'd0, 1'b0, 1'b1}, "PROTO_LOG after a BIRsp from before the reset");
    check_all_registers();

    // traffic again
    traffic_on = 1'b1;
    clocks(800);
    traffic_on = 1'b0;
    wait_idle();
    check_all_registers();

    // a core reset while a ring access is in flight: error, or the value when the core finished it first
    for (int delay = 1; delay <= 5; delay += 2) begin
      ring_response resp;
      ring_responses.delete();
      ring_send_queue.push_back(ring_request(1'b0, 8'h00, 32'h0));
      repeat (delay) @(posedge ring_clk);
      @(posedge clk);
      rst_n <= 1'b0;
      ring_wait_response(resp, 40);
      if (resp == null)
        bench_fail("ring: no response to an access cut by a core reset");
      else if (resp.flit[40] ? resp.flit[31:0] != 0 : resp.flit[31:0] != {16'h5346, 8'(TRACKER_DEPTH), 8'h01})
        bench_fail($sformatf("ring: access cut by a core reset answered with %h", resp.flit));
      clocks(6);
      rst_n <= 1'b1;
      wait_init();
    end
    repeat (6) @(posedge ring_clk);
    check_all_registers();

    // a short reset with everything quiet, and an access in the first ready cycle
    @(posedge clk);
    rst_n <= 1'b0;
    clocks(5);
    first_req = request(READ_SHARED, 2, line);
    rst_n <= 1'b1;
    wait_until_handshaken(first_req);
    if (first_req.handshake_cycle != port_ready_cycle[0])
      bench_fail("request not taken in the first ready cycle after a short reset");
    wait_idle();
    check_all_registers();
  endtask

  // ring: every register, forwarding, response slots, busy and reset answers, ring reset alone (R8 for the ring)
  task automatic ring_expect_slot_error(bit write, logic [7:0] addr, string what);
    ring_response resp;
    logic [46:0] flit = ring_request(write, addr, 32'h1234_5678);
    ring_responses.delete();
    ring_send_queue.push_back(flit);
    ring_wait_response(resp, 20);
    if (resp == null)
      bench_fail($sformatf("ring: no answer to %s", what));
    else if (!resp.own_slot || resp.request !== flit || !resp.flit[40] || resp.flit[31:0] != 0 || resp.flit[41] != write || resp.flit[39:32] != addr)
      bench_fail($sformatf("ring: %s answered with %h (own slot %0d), expected an error in its own slot", what, resp.flit, resp.own_slot));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit error;
    ring_response resp;
    logic [7:0] unmapped [] = '{8'h08, 8'h0b, 8'h0f, 8'h1a, 8'h1f, 8'h20, 8'h3f, 8'h80, 8'hff};
    logic [7:0] read_only [] = '{8'h00, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19};
    power_on();
    check_all_registers();

    // some traffic with snoops and a recall, then every counter
    for (int t = 1; t <= 9; t++)
      void'(request(READ_OWN, t % 4, line_address(t, 11'h030)));
    void'(request(READ_SHARED, 1, line_address(1, 11'h030)));
    void'(request(HOST_WRITE, 0, line_address(3, 11'h030)));
    void'(request(DMA_WRITE, 0, line_address(4, 11'h030)));
    void'(request(RESERVED_OP, 3, line_address(20, 11'h031)));
    wait_idle();
    check_all_registers();

    // writes to read-only registers are ignored without an error
    foreach (read_only[i]) begin
      ring_write(read_only[i], 32'hffff_ffff);
      if (read_only[i] != 8'h11)
        check_register(read_only[i]);
    end

    // CONTROL clears only on bit 0 and reads 0
    ring_write(8'h01, 32'hffff_fffe);
    check_all_registers();
    ring_write(8'h01, 32'hffff_ffff);
    check_all_registers();
    ring_read(8'h11, value);
    if (value != 0)
      bench_fail($sformatf("REFUSE_COUNT %0d after a clear with the slice idle", value));

    // ERR_INJECT holds what was written while not armed
    ring_write(8'h05, 32'h0000_0055);
    check_register(8'h05);
    ring_write(8'h05, 32'hffff_ff7f);
    check_register(8'h05);
    ring_write(8'h05, 32'h0);
    check_register(8'h05);

    // STICKY and the logs
    ring_write(8'h04, 32'h0);
    check_register(8'h04);
    ring_write(8'h04, 32'h8);
    check_register(8'h04);
    ring_write(8'h04, 32'hffff_ffff);
    check_register(8'h04);
    ring_write(8'h07, 32'hffff_ffff);
    check_register(8'h07);
    ring_write(8'h06, 32'hffff_ffff);
    check_register(8'h06);

    // unmapped addresses answer with an error and no data
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 32'h0, value, error);
      if (!error || value != 0)
        bench_fail($sformatf("ring: read of unmapped %h gave error %0d data %h", unmapped[i], error, value));
      ring_access(1'b1, unmapped[i], 32'hdead_beef, value, error);
      if (!error)
        bench_fail($sformatf("ring: write of unmapped %h gave no error", unmapped[i]));
    end

    // traffic of other nodes passes, and responses wait for an empty slot
    ring_background_percent = 70;
    ring_background = 1'b1;
    for (int i = 0; i < 6; i++)
      check_register(8'h00);
    ring_background_percent = 100;
    ring_send_queue.push_back(ring_request(1'b0, 8'h00, 32'h0));
    repeat (60) @(posedge ring_clk);
    if (ring_responses.size() != 0)
      bench_fail("ring: a response went out with no empty slot");
    ring_background_percent = 0;
    ring_wait_response(resp, 10);
    if (resp == null || resp.flit[40] || resp.flit[31:0] != {16'h5346, 8'(TRACKER_DEPTH), 8'h01})
      bench_fail("ring: response held by a full ring did not arrive in the first empty slot");
    ring_background = 1'b0;

    // a second request while one is in flight is refused in its own slot
    ring_responses.delete();
    ring_send_queue.push_back(ring_request(1'b0, 8'h00, 32'h0));
    ring_send_queue.push_back(ring_request(1'b0, 8'h02, 32'h0));
    ring_wait_response(resp, 10);
    if (resp == null || !resp.own_slot || !resp.flit[40] || resp.flit[39:32] != 8'h02)
      bench_fail("ring: request during an access was not refused in its own slot");
    ring_wait_response(resp, 400);
    if (resp == null || resp.flit[40] || resp.flit[39:32] != 8'h00 || resp.flit[31:0] != {16'h5346, 8'(TRACKER_DEPTH), 8'h01})
      bench_fail("ring: the access in flight was not answered after the refused one");

    // requests for other node ids pass, whatever the strap says
    for (int n = 0; n < 16; n++)
      if (n != ring_node_id)
        ring_send_queue.push_back({1'b0, 4'(n), 1'b0, 1'b0, 8'h00, 32'h0});
    ring_send_queue.push_back({1'b1, ring_node_id, 1'b1, 1'b1, 8'h12, 32'h1});
    repeat (24) @(posedge ring_clk);
    if (ring_responses.size() != 0)
      bench_fail("ring: the node answered flits that were not requests to it");

    // ring reset alone in the middle of an access, with core traffic running
    hot_sets = '{11'h032};
    hot_tags = 10;
    cold_set_base = 300;
    cold_sets = 64;
    traffic_on = 1'b1;
    ring_write(8'h05, 32'h0000_0012);
    for (int delay = 1; delay <= 12; delay++) begin
      ring_responses.delete();
      ring_send_queue.push_back(ring_request(1'b0, 8'h00, 32'h0));
      repeat (delay) @(posedge ring_clk);
      ring_rst_n <= 1'b0;
      repeat (6) @(posedge ring_clk);
      ring_responses.delete();
      ring_rst_n <= 1'b1;
      // queued after the second edge, so the node sees it at the fourth, the first edge out of reset at the latest
      repeat (2) @(posedge ring_clk);
      #0.1;
      if (ring_responses.size() != 0)
        bench_fail("ring: response of an access from before the ring reset");
      ring_responses.delete();
      ring_access(1'b0, 8'h05, 32'h0, value, error);
      if (error || value != 32'h0000_0012)
        bench_fail($sformatf("ring: access after a ring reset gave error %0d data %h", error, value));
    end
    traffic_on = 1'b0;
    wait_idle();

    // the strap may change while the ring reset is asserted
    ring_rst_n <= 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_node_id <= 4'h9;
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_send_queue.push_back({1'b0, 4'h6, 1'b0, 1'b0, 8'h00, 32'h0});
    repeat (20) @(posedge ring_clk);
    if (ring_responses.size() != 0)
      bench_fail("ring: the node answered a request to its old node number");
    ring_write(8'h05, 32'h0);
    check_all_registers();
  endtask

  // sets that hold no line and no request, for directed work beside other traffic
  function automatic void free_sets(int count, int skip, ref int sets [$]);
    sets.delete();
    for (int set = SETS - 1 - skip; set >= 0 && sets.size() < count; set--) begin
      bit hot = 1'b0;
      foreach (hot_sets[i])
        if (hot_sets[i] == set)
          hot = 1'b1;
      if (!hot && model.lines_in_set(set) == 0 && !model.set_busy(set))
        sets.push_back(set);
    end
    if (sets.size() < count)
      bench_fail($sformatf("only %0d of %0d free sets", sets.size(), count));
  endfunction

  // the tracker entry that waits for BIRsp on behalf of a request: its own snoops or its recall
  function automatic sf_waiter entry_waiter(sf_request r);
    return (r.waiter != null) ? r.waiter : r.recall;
  endfunction

  function automatic bit all_snooped(ref sf_request list [$]);
    foreach (list[i])
      if (entry_waiter(list[i]) == null || entry_waiter(list[i]).snooped != entry_waiter(list[i]).hosts)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_all_snooped(ref sf_request list [$], input string what, input int limit = 6000);
    int waited = 0;
    while (!all_snooped(list) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_snooped(list)) begin
      int missing = 0;
      foreach (list[i])
        if (entry_waiter(list[i]) == null || entry_waiter(list[i]).snooped != entry_waiter(list[i]).hosts)
          missing++;
      bench_fail($sformatf("%s: %0d of %0d requests never sent all their snoops", what, missing, list.size()));
    end
  endtask

  // the snoops of the listed requests carry one bitag each, and together they name every tracker entry
  function automatic void check_every_bitag(ref sf_request list [$], input string what);
    bit [63:0] seen = '0;
    foreach (list[i])
      if (entry_waiter(list[i]) != null && entry_waiter(list[i]).bitag >= 0)
        seen[entry_waiter(list[i]).bitag] = 1'b1;
    if ($countones(seen) != TRACKER_DEPTH || seen[63:TRACKER_DEPTH] != 0)
      bench_fail($sformatf("%s: snoops of %0d waiting requests name entries %h, expected all %0d", what, list.size(), seen, TRACKER_DEPTH));
  endfunction

  task automatic release_in_random_order(logic [37:0] lines [$], int gap_min, int gap_max);
    while (lines.size() > 0) begin
      int pick = random_range(0, lines.size() - 1);
      hold_lines.delete(longint'(lines[pick]));
      lines.delete(pick);
      clocks(random_range(gap_min, gap_max));
    end
  endtask

  // every tracker entry takes a DMA write that snoops all four hosts, and one more request finds none free
  task automatic check_tracker_capacity(string what);
    int sets [$];
    logic [37:0] lines [$];
    sf_request writes [$];
    sf_request extra;
    int first;
    wait_idle();
    free_sets(TRACKER_DEPTH + 1, 0, sets);
    if (sets.size() < TRACKER_DEPTH + 1)
      return;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines.push_back(line_address(4000 + i, sets[i]));
      for (int h = 0; h < 4; h++)
        void'(request(READ_SHARED, h, lines[i]));
    end
    wait_idle();
    foreach (lines[i])
      hold_line(lines[i]);
    foreach (lines[i])
      writes.push_back(request(DMA_WRITE, 0, lines[i]));
    wait_all_snooped(writes, what);
    check_every_bitag(writes, what);
    clocks(10);
    check_free_entries({what, ", every entry waiting"});
    extra = request(READ_SHARED, 1, line_address(4100, sets[TRACKER_DEPTH]));
    clocks(150);
    if (extra.cmp_seen || extra.mc_seen)
      bench_fail($sformatf("%s: a request was served while every tracker entry waited for BIRsp", what));

    // with one entry free, every waiting entry lets a snooped host's writeback of its line pass and holds a read of it
    first = random_range(0, lines.size() - 1);
    hold_lines.delete(longint'(lines[first]));
    lines.delete(first);
    wait_completed(extra);
    while (lines.size() > 0) begin
      int pick = random_range(0, lines.size() - 1);
      sf_request write = writeback(random_range(0, 3), lines[pick]);
      sf_request read;
      wait_completed(write, 200);
      read = request(READ_SHARED, random_range(0, 3), lines[pick]);
      clocks(30);
      if (read.cmp_seen || read.mc_seen)
        bench_fail($sformatf("%s: read of line %h served while its DMA write waited for BIRsp", what, lines[pick]));
      hold_lines.delete(longint'(lines[pick]));
      lines.delete(pick);
      wait_completed(read, 400);
    end
    wait_idle();
    check_free_entries({what, ", after the releases"});
  endtask

  // a host whose read own of the line snoops some other host
  function automatic int other_host(logic [37:0] addr);
    bit [3:0] hosts = model.hosts_of(addr);
    int start = random_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      int h = (start + i) % 4;
      if ((hosts & ~(4'b1 << h)) != 0 && !model.host_line_busy(h, addr))
        return h;
    end
    return -1;
  endfunction

  // data of both ports held deep into the buffer: credits used up, writes waiting for BIRsp, a full memory queue
  task automatic fill_buffer(int host_waiting, int dma_waiting, int host_queued, int dma_queued, int tag_base);
    int sets [$];
    logic [37:0] held [$];
    int set_index = 0;
    int credit_reads;
    free_sets(host_waiting + dma_waiting + CREDITS + 16, 0, sets);
    for (int i = 0; i < host_waiting + dma_waiting; i++) begin
      held.push_back(line_address(tag_base + i, sets[set_index++]));
      void'(request(READ_SHARED, 1 + i % 3, held[i]));
      void'(request(READ_SHARED, 1 + (i + 1) % 3, held[i]));
    end
    wait_idle();
    credit_hold = 1'b1;
    clocks(4);
    credit_reads = CREDITS - int'(mc_seen - credits_returned);
    for (int i = 0; i < credit_reads; i++)
      void'(request(READ_SHARED, i % 4, line_address(tag_base + 100, sets[host_waiting + dma_waiting + i])));
    set_index = host_waiting + dma_waiting + CREDITS;
    for (int i = 0; i < 400 && mc_seen - credits_returned < CREDITS; i++)
      clocks(1);
    if (mc_seen - credits_returned != CREDITS)
      bench_fail($sformatf("%0d memory requests outstanding after the reads that use up the credits", mc_seen - credits_returned));
    foreach (held[i])
      hold_line(held[i]);
    for (int i = 0; i < host_waiting; i++)
      void'(request(HOST_WRITE, 0, held[i]));
    for (int i = 0; i < dma_waiting; i++)
      void'(request(DMA_WRITE, 0, held[host_waiting + i]));
    clocks(60);
    for (int i = 0; i < host_queued; i++)
      void'(request(HOST_WRITE, i % 4, line_address(tag_base + 200 + i, sets[set_index + i % 8])));
    for (int i = 0; i < dma_queued; i++)
      void'(request(DMA_WRITE, 0, line_address(tag_base + 300 + i, sets[set_index + 8 + i % 8])));
    clocks(300);
    if (mc_seen - credits_returned != CREDITS)
      bench_fail($sformatf("%0d memory requests outstanding with the credits used up", mc_seen - credits_returned));
    credit_hold = 1'b0;
    clocks(random_range(20, 80));
    release_in_random_order(held, 0, 3);
    wait_idle();
  endtask

  // tracker slots, requests that keep an entry waiting for BIRsp on a held line
  sf_request slots [$];
  sf_request slot_new [$];
  logic [37:0] slot_line [int];
  logic [37:0] slot_pool [$];
  int slot_recall_sets [$];
  int slot_freed [$];
  int slot_recalls;

  function automatic bit slot_uses_set(int set);
    foreach (slots[i])
      if (slots[i].addr[10:0] == set)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit slot_uses_line(logic [37:0] addr);
    foreach (slots[i])
      if (slots[i].addr == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  // a read own of a pool line that another host holds, or a miss in a full set that recalls a victim; every line
  // of that set is held until the victim is known
  function automatic sf_request add_slot(bit recall);
    sf_request r;
    if (recall) begin
      int start = random_range(0, slot_recall_sets.size() - 1);
      for (int i = 0; i < slot_recall_sets.size(); i++) begin
        int set = slot_recall_sets[(start + i) % slot_recall_sets.size()];
        if (slot_uses_set(set) || model.lines_in_set(set) != WAYS || model.set_busy(set))
          continue;
        for (int w = 0; w < WAYS; w++)
          hold_lines[longint'(model.way_line[set][w])] = 1'b1;
        r = request(READ_SHARED, random_range(0, 3), line_address(900 + slot_recalls++, set));
        slots.push_back(r);
        slot_new.push_back(r);
        return r;
      end
    end
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [37:0] line = slot_pool[random_range(0, slot_pool.size() - 1)];
      int h;
      if (slot_uses_line(line))
        continue;
      h = other_host(line);
      if (h < 0)
        continue;
      hold_lines[longint'(line)] = 1'b1;
      r = request(READ_OWN, h, line);
      slot_line[r.id] = line;
      slots.push_back(r);
      slot_new.push_back(r);
      return r;
    end
    bench_fail("no pool line free for a new slot");
    return null;
  endfunction

  // the new slots send their snoops, recalls keep only their victim held, and with every other entry in use the
  // new requests took the freed entries, lowest first
  task automatic settle_slots(int expected, string what);
    wait_all_snooped(slot_new, what);
    foreach (slot_new[i])
      if (!slot_line.exists(slot_new[i].id) && slot_new[i].recall != null) begin
        slot_line[slot_new[i].id] = slot_new[i].recall.line;
        for (int w = 0; w < WAYS; w++)
          if (model.way_line[slot_new[i].addr[10:0]][w] != slot_new[i].recall.line)
            hold_lines.delete(longint'(model.way_line[slot_new[i].addr[10:0]][w]));
      end
    if (expected == 0)
      check_every_bitag(slot_new, what);
    else
      foreach (slot_new[i])
        if (i < slot_freed.size() && entry_waiter(slot_new[i]).bitag != slot_freed[i])
          bench_fail($sformatf("%s: request %0d into a tracker with entries %p free snoops as entry %0d, expected %0d",
                               what, i, slot_freed, entry_waiter(slot_new[i]).bitag, slot_freed[i]));
    for (int i = 0; i < slot_new.size() && slot_freed.size() > 0; i++)
      void'(slot_freed.pop_front());
    slot_new.delete();
  endtask

  // the listed entries get their BIRsp and finish, and their indices become the free entries to expect
  task automatic release_slots(int entries [$]);
    sf_request leaving [$];
    int waited = 0;
    foreach (entries[e])
      foreach (slots[i])
        if (entry_waiter(slots[i]).bitag == entries[e]) begin
          leaving.push_back(slots[i]);
          hold_lines.delete(longint'(slot_line[slots[i].id]));
          slots.delete(i);
          break;
        end
    if (leaving.size() != entries.size())
      bench_fail($sformatf("entries %p not all held by slots", entries));
    foreach (leaving[i])
      while (!(leaving[i].cmp_seen && leaving[i].mc_seen && entry_waiter(leaving[i]).retired) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    if (waited >= 2000)
      bench_fail("a waiting read or recall did not finish after its BIRsp");
    clocks(8);
    slot_freed = entries;
    slot_freed.sort();
  endtask

  task automatic test_fill();
    int sets [$];
    logic [37:0] lines [$];
    sf_request writes [$];
    power_on();
    birsp_delay_min = 1;
    birsp_delay_max = 12;
    credit_delay_min = 2;
    credit_delay_max = 6;
    bisnp_ready_percent = 70;

    // every entry snoops every host, with grants held in the completion channel ahead of its snoops (R2)
    free_sets(2 * TRACKER_DEPTH + 8, 0, sets);
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      lines.push_back(line_address(500 + i, sets[i]));
      for (int h = 0; h < 4; h++)
        void'(request(READ_SHARED, (h + i) % 4, lines[i]));
    end
    wait_idle();
    foreach (lines[i])
      hold_line(lines[i]);
    cmp_ready_percent = 20;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      void'(request((i % 2) ? READ_OWN : READ_SHARED, i % 4, line_address(600 + i, sets[TRACKER_DEPTH + i])));
      writes.push_back(request(DMA_WRITE, 0, lines[i]));
    end
    wait_all_snooped(writes, "DMA writes behind held grants");
    cmp_ready_percent = 100;
    check_every_bitag(writes, "DMA writes behind held grants");
    clocks(10);
    check_free_entries("every entry waiting for BIRsp");
    release_in_random_order(lines, 0, 5);
    wait_idle();
    check_free_entries("after the DMA writes");

    // the tracker stays full while a few random entries leave and new reads take their places; some of the
    // new reads miss in a full set and leave a recall entry behind
    for (int i = 0; i < TRACKER_DEPTH + 8; i++) begin
      slot_pool.push_back(line_address(700 + i, sets[i]));
      void'(request(READ_OWN, i % 4, slot_pool[i]));
    end
    for (int i = 0; i < 8; i++) begin
      slot_recall_sets.push_back(sets[2 * TRACKER_DEPTH + i]);
      for (int t = 0; t < WAYS; t++)
        void'(request(READ_SHARED, (t + i) % 4, line_address(800 + t, slot_recall_sets[i])));
    end
    wait_idle();
    cmp_ready_percent = 60;
    bisnp_ready_percent = 60;
    for (int i = 0; i < TRACKER_DEPTH; i++)
      void'(add_slot(chance(15)));
    settle_slots(0, "reads that fill the tracker");
    for (int round = 0; round < 60; round++) begin
      int leave [$];
      for (int i = 0; i < random_range(1, (round % 3 == 0) ? 6 : 3); i++)
        leave.push_back(entry_waiter(slots[random_range(0, slots.size() - 1)]).bitag);
      leave = leave.unique();
      release_slots(leave);
      foreach (leave[i])
        void'(add_slot(chance(15)));
      settle_slots(leave.size(), "reads that refill the tracker");
      if (round % 20 == 0) begin
        clocks(10);
        check_free_entries("tracker refilled");
      end
    end

    // free entries a and a+2^k+1 with every other entry in use, alone and above a lower free entry, so that both
    // free-entry searches see each pair; the new requests at a and its partner recall where a full set is free
    for (int k = 0; k < 6; k++)
      for (int a = 0; a + (1 << k) + 1 < TRACKER_DEPTH; a++) begin
        int b = a + (1 << k) + 1;
        int leave [$];
        if (a > 0)
          leave.push_back(random_range(0, a - 1));
        leave.push_back(a);
        leave.push_back(b);
        release_slots(leave);
        if (a > 0) begin
          void'(add_slot(1'b0));
          settle_slots(1, "read into the lowest free entry");
          clocks(6);
        end
        void'(add_slot(1'b1));
        void'(add_slot(1'b1));
        settle_slots(2, "reads into a pair of free entries");
      end
    foreach (slots[i])
      hold_lines.delete(longint'(slot_line[slots[i].id]));
    slots.delete();
    $display("churn: %0d misses in full sets recalled a victim", slot_recalls);
    cmp_ready_percent = 100;
    bisnp_ready_percent = 100;
    wait_idle();
    check_all_registers();
    check_tracker_capacity("after the churn");

    // buffer lines deep from both ends, then the queued writes drain with nothing else to write
    fill_buffer(30, 10, 16, 0, 1000);
    fill_buffer(4, 40, 0, 16, 2000);
    fill_buffer(20, 20, 8, 8, 3000);
    check_all_registers();
  endtask

  // every entry in turn is freed at its decision, recalls a victim and waits for BIRsp, with all entries below it
  // waiting, so each index takes every kind of release
  task automatic test_occupancy();
    int sets [$];
    int recall_set;
    logic [37:0] spare;
    power_on();
    birsp_delay_min = 1;
    birsp_delay_max = 6;
    free_sets(TRACKER_DEPTH + 10, 0, sets);
    for (int i = 0; i < TRACKER_DEPTH + 8; i++) begin
      slot_pool.push_back(line_address(700 + i, sets[i]));
      void'(request(READ_OWN, i % 4, slot_pool[i]));
    end
    recall_set = sets[TRACKER_DEPTH + 8];
    for (int t = 0; t < WAYS; t++)
      void'(request(READ_SHARED, t % 4, line_address(800 + t, recall_set)));
    spare = line_address(1, sets[TRACKER_DEPTH + 9]);
    wait_idle();

    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      sf_request dma = request(DMA_WRITE, 0, spare);
      sf_request read;
      int waited = 0;
      wait_completed(dma);
      read = request(READ_SHARED, k % 4, line_address(900 + k, recall_set));
      wait_recall(read);
      while (!(read.recall != null && read.recall.retired && read.cmp_seen && read.mc_seen) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (read.recall == null || !read.recall.retired)
        bench_fail($sformatf("occupancy: recall from entry %0d never ended", k));
      else if (read.recall.bitag != k)
        bench_fail($sformatf("occupancy: recall with entries 0 to %0d waiting snoops as entry %0d", k - 1, read.recall.bitag));
      clocks(4);
      slot_freed = '{k};
      void'(add_slot(1'b0));
      settle_slots(1, $sformatf("read own into entry %0d", k));
      if (k % 8 == 7) begin
        clocks(10);
        check_free_entries($sformatf("occupancy, entries 0 to %0d waiting", k));
      end
    end

    // free entries p < a < b = a + 2^s + 1 with every other entry waiting, and three reads accepted in consecutive
    // cycles: the free-entry search made at each accept is the one that the next accept uses
    for (int s = 0; s < 6; s++)
      for (int a = 1; a + (1 << s) + 1 < TRACKER_DEPTH; a++) begin
        int leave [$];
        sf_request reads [$];
        leave = '{random_range(0, a - 1), a, a + (1 << s) + 1};
        release_slots(leave);
        for (int i = 0; i < 3; i++)
          reads.push_back(add_slot(1'b0));
        settle_slots(3, $sformatf("reads into entries %p", leave));
        for (int i = 0; i < 3; i++)
          if (reads[i].waiter == null || reads[i].handshake_cycle != reads[0].handshake_cycle + i ||
              reads[i].waiter.first_snoop_cycle != reads[i].handshake_cycle + 8)
            bench_fail($sformatf("occupancy: reads into entries %p not accepted in consecutive cycles (handshakes %0d %0d %0d)",
                                 leave, reads[0].handshake_cycle, reads[1].handshake_cycle, reads[2].handshake_cycle));
      end
    clocks(10);
    check_free_entries("occupancy, after the free-entry patterns");
    foreach (slots[i])
      hold_lines.delete(longint'(slot_line[slots[i].id]));
    slots.delete();
    wait_idle();
    check_all_registers();
    check_tracker_capacity("after the occupancy sweep");
    check_all_registers();
  endtask

  // the response that a host owes for its snoop of a line is sent after the Cmp of its writeback of that line
  function automatic sf_request answer_with_writeback(int host, logic [37:0] addr);
    sf_request wb = writeback(host, addr);
    foreach (responses[i])
      if (responses[i].host == host && responses[i].addr == addr && responses[i].writeback == null) begin
        responses[i].writeback = wb;
        return wb;
      end
    bench_fail($sformatf("bench: no BIRsp of host %0d for line %h to follow its writeback", host, addr));
    return wb;
  endfunction

  task automatic wait_recall(sf_request r, int limit = 2000);
    int waited = 0;
    while (!(r.recall != null && r.recall.snooped == r.recall.hosts) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (r.recall == null)
      bench_fail($sformatf("%s recalled no victim", r.describe()));
  endtask

  // the write was handed over and stays in its header queue: no completion, no memory request, not counted as
  // accepted
  task automatic expect_held_back(sf_request r, string what);
    logic [31:0] accepted;
    wait_until_handshaken(r);
    clocks(40);
    ring_read(8'h10, accepted);
    clocks(20);
    if (r.cmp_seen || r.mc_seen)
      bench_fail($sformatf("%s: %s completed while the entry of its line waited for BIRsp", what, r.describe()));
    if (accepted != 32'(model.count_accept - 1))
      bench_fail($sformatf("%s: ACCEPT_COUNT %0d with %0d headers handed over, expected the write not to be accepted", what,
                           accepted, model.count_accept));
  endtask

  function automatic void expect_memory(logic [37:0] addr, sf_request writer, string what);
    if (!memory_data.exists(longint'(addr)) || memory_data[longint'(addr)] !== writer.data)
      bench_fail($sformatf("%s: memory holds other data than %s for line %h", what, writer.describe(), addr));
  endfunction

  // F-b: an ordinary write to a line whose entry waits for BIRsp waits until that entry is ordered
  task automatic test_lost_write();
    logic [10:0] set = 11'h2b0;
    logic [37:0] line;
    sf_request read;
    sf_request write;
    sf_request answer;
    power_on();
    birsp_delay_min = 2;
    birsp_delay_max = 6;

    // host 1 holds every line of a full set exclusive, and a miss by host 0 recalls one of them from host 1
    for (int t = 1; t <= WAYS; t++)
      void'(request(READ_OWN, 1, line_address(t, set)));
    wait_idle();
    for (int t = 1; t <= WAYS; t++)
      hold_line(line_address(t, set));
    read = request(READ_SHARED, 0, line_address(20, set));
    wait_recall(read);
    line = read.recall.line;

    // host 2, with no copy, writes the victim; host 1 then writes it back and answers
    write = ordinary_write(2, line);
    expect_held_back(write, "ordinary write to a line under recall");
    answer = answer_with_writeback(1, line);
    hold_lines.delete();
    wait_completed(write);
    wait_idle();
    $display("lost write, recall: writeback at memory %0d, last BIRsp %0d, ordinary write completed %0d and at memory %0d",
             answer.mc_cycle, read.recall.retire_cycle, write.cmp_cycle, write.mc_cycle);
    if (!(answer.mc_seen && write.mc_seen && answer.mc_cycle < write.mc_cycle))
      bench_fail("lost write, recall: host 1's writeback did not reach memory ahead of host 2's write");
    // accepted at the earliest in the cycle of the last BIRsp, and completed six cycles after its accept
    if (write.cmp_cycle < read.recall.retire_cycle + 6)
      bench_fail($sformatf("lost write, recall: ordinary write completed at %0d, accepted before the recall's last BIRsp at %0d",
                           write.cmp_cycle, read.recall.retire_cycle));
    expect_memory(line, write, "lost write, recall");

    // a read shared by host 0 waits for host 1, which holds the line exclusive; host 2 writes the line
    line = line_address(1, 11'h2b1);
    void'(request(READ_OWN, 1, line));
    wait_idle();
    hold_line(line);
    read = request(READ_SHARED, 0, line);
    wait_snooped(line);
    write = ordinary_write(2, line);
    expect_held_back(write, "ordinary write to a line with a waiting read");
    answer = answer_with_writeback(1, line);
    hold_lines.delete();
    wait_completed(write);
    wait_idle();
    $display("lost write, waiting read: read completed %0d and at memory %0d, write snooped host 0 at %0d, completed %0d, at memory %0d",
             read.cmp_cycle, read.mc_cycle, (write.waiter != null) ? write.waiter.first_snoop_cycle : -1, write.cmp_cycle, write.mc_cycle);
    if (write.waiter == null || write.waiter.hosts != 4'b0001 || write.waiter.snooped != 4'b0001)
      bench_fail("lost write, waiting read: host 2's write did not snoop host 0 alone");
    else if (write.waiter.first_snoop_cycle <= read.cmp_cycle)
      bench_fail("lost write, waiting read: host 0 was snooped before its Cmp-S");
    if (read.cmp_opcode != CMP_S || write.cmp_cycle <= read.cmp_cycle)
      bench_fail("lost write, waiting read: host 2's write was not ordered after the read");
    if (!(answer.mc_cycle < read.mc_cycle && read.mc_cycle < write.mc_cycle))
      bench_fail("lost write, waiting read: memory saw the writeback, the read and the write out of order");
    expect_memory(line, write, "lost write, waiting read");
    check_all_registers();
  endtask

  // R14: host g's writeback passes h's read, which waits for g, and g's BIRsp comes 1 to 4 cycles after the
  // writeback's handshake, before the writeback has decided
  task automatic test_wake_hold();
    power_on();
    birsp_delay_min = 2;
    birsp_delay_max = 6;
    for (int k = 1; k <= 4; k++) begin
      int g = k % 4;
      int h = (k + 1) % 4;
      logic [37:0] line = line_address(k, 11'h2c0 + k);
      sf_request read;
      sf_request answer;
      sf_request check;
      string label = $sformatf("wake hold, BIRsp %0d after the writeback", k);
      void'(request(READ_OWN, g, line));
      wait_idle();
      hold_line(line);
      read = request(READ_SHARED, h, line);
      wait_snooped(line);
      clocks(10);
      answer = answer_with_writeback(g, line);
      foreach (responses[i])
        if (responses[i].writeback == answer)
          responses[i].after_writeback = k;
      hold_lines.delete();
      wait_completed(read);
      wait_idle();
      $display("%s: writeback handshake %0d, BIRsp %0d, writeback completed +%0d and at memory +%0d, read completed +%0d and at memory +%0d",
               label, answer.handshake_cycle, read.waiter.retire_cycle, answer.cmp_cycle - answer.handshake_cycle,
               answer.mc_cycle - answer.handshake_cycle, read.cmp_cycle - answer.handshake_cycle, read.mc_cycle - answer.handshake_cycle);
      if (read.waiter.retire_cycle != answer.handshake_cycle + k)
        bench_fail($sformatf("%s: bench sent the BIRsp %0d cycles after the writeback", label, read.waiter.retire_cycle - answer.handshake_cycle));
      if (!answer.exempt || answer.cmp_cycle - answer.handshake_cycle != 8)
        bench_fail($sformatf("%s: writeback not accepted past the waiting read at once", label));
      if (!(answer.mc_cycle < read.mc_cycle && answer.cmp_cycle < read.cmp_cycle))
        bench_fail($sformatf("%s: read ordered ahead of the writeback that passed it", label));

      // the directory lists h alone, so a DMA write snoops h and no other host
      check = request(DMA_WRITE, 0, line);
      wait_completed(check);
      wait_idle();
      if (check.waiter == null || check.waiter.hosts != 4'(1 << h) || check.waiter.snooped != 4'(1 << h))
        bench_fail($sformatf("%s: DMA write after it did not snoop host %0d alone", label, h));
    end
    check_all_registers();
  endtask

  // F-c: reads that install and clean evicts that remove, alternating on m2s_req, beside DMA writes that miss.
  // Every request writes the directory and withholds the accept after its decision. The withheld candidate keeps
  // its place and is accepted in the next cycle, and otherwise the candidate alternates between the two ports, so
  // each request takes two cycles of accept and each DMA write one, and accepts pair up: DMA writes take a third
  // of the cycles, 666 in 2,000. Counted at the handshake, the window can lose a period at each end and the three
  // headers that the DMA queue holds, so at least 660 are required. Without the hold every withheld accept falls
  // on a DMA candidate and DMA writes stop.
  localparam int ROTATION_CYCLES = 2000;
  localparam int ROTATION_DMA_MIN = 660;

  task automatic test_rotation();
    longint counts [SOURCES];
    logic [31:0] refusals;
    int pairs = 450;
    power_on();
    credit_delay_min = 2;
    credit_delay_max = 2;
    for (int i = 0; i < pairs; i++)
      void'(request(READ_SHARED, i % 4, line_address(200 + i / 512, 512 + i % 512)));
    wait_idle();

    clear_counters();
    for (int i = 0; i < pairs; i++) begin
      void'(request(READ_SHARED, i % 4, line_address(100 + i / 512, i % 512)));
      void'(request(CLEAN_EVICT, i % 4, line_address(200 + i / 512, 512 + i % 512)));
    end
    for (int i = 0; i < 2 * pairs; i++)
      void'(request(DMA_WRITE, 0, line_address(300 + i / 1024, 1024 + i % 1024)));
    measure_window(200, counts, ROTATION_CYCLES);
    if (req_queue.size() == 0 || dma_queue.size() == 0)
      bench_fail("rotation: a port ran out of requests inside the window");
    wait_idle();
    ring_read(8'h11, refusals);
    $display("rotation: %0d DMA writes and %0d requests in %0d cycles, DMA share %0d per 1000, REFUSE_COUNT %0d",
             counts[PORT_DMA], counts[PORT_REQ], ROTATION_CYCLES, counts[PORT_DMA] * 1000 / ROTATION_CYCLES, refusals);
    if (counts[PORT_DMA] < ROTATION_DMA_MIN)
      bench_fail($sformatf("rotation: %0d DMA writes in %0d cycles, at least %0d expected", counts[PORT_DMA], ROTATION_CYCLES,
                           ROTATION_DMA_MIN));
    check_all_registers();
  endtask

  // R12: requests accepted in consecutive cycles that both write the directory
  task automatic check_consecutive(sf_request first, sf_request second, string label);
    if (second.handshake_cycle != first.handshake_cycle + 1 || first.cmp_cycle - first.handshake_cycle != 8 ||
        second.cmp_cycle != first.cmp_cycle + 1)
      bench_fail($sformatf("%s: handshakes at %0d and %0d, completions at %0d and %0d, not accepted in consecutive cycles", label,
                           first.handshake_cycle, second.handshake_cycle, first.cmp_cycle, second.cmp_cycle));
  endtask

  // a DMA write to each line snoops exactly the hosts that the line's reads installed
  task automatic expect_listed(logic [37:0] lines [$], int hosts [$], string label);
    sf_request writes [$];
    foreach (lines[i])
      writes.push_back(request(DMA_WRITE, 0, lines[i]));
    wait_idle();
    foreach (writes[i])
      if (writes[i].waiter == null || writes[i].waiter.hosts != 4'(1 << hosts[i]) || writes[i].waiter.snooped != 4'(1 << hosts[i]))
        bench_fail($sformatf("%s: DMA write to line %h did not snoop host %0d alone, so its directory write was lost", label,
                             lines[i], hosts[i]));
  endtask

  task automatic test_consecutive_writes();
    logic [37:0] lines [$];
    int hosts [$];
    sf_request reads [$];
    sf_request dma;
    sf_request read;
    longint snoops_before;
    power_on();
    birsp_delay_min = 2;
    birsp_delay_max = 6;

    // pairs of reads to two sets, both installing their host
    for (int pair = 0; pair < 4; pair++) begin
      lines = '{line_address(1 + pair, 11'h5a0 + 2 * pair), line_address(1 + pair, 11'h5a1 + 2 * pair)};
      hosts = '{pair % 4, (pair + 1) % 4};
      wait_idle();
      reads.delete();
      foreach (lines[i])
        reads.push_back(request((pair + i) % 2 ? READ_OWN : READ_SHARED, hosts[i], lines[i]));
      wait_completed(reads[1]);
      wait_idle();
      check_consecutive(reads[0], reads[1], $sformatf("pair %0d", pair));
      expect_listed(lines, hosts, $sformatf("pair %0d", pair));
    end

    // six reads from one port: five are accepted in consecutive cycles, and the directory writes of the first five
    // decisions withhold the sixth for five cycles
    lines.delete();
    hosts.delete();
    reads.delete();
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      lines.push_back(line_address(9, 11'h5b0 + i));
      hosts.push_back(i % 4);
      reads.push_back(request(READ_SHARED, i % 4, lines[i]));
    end
    wait_completed(reads[5]);
    wait_idle();
    for (int i = 0; i < 4; i++)
      check_consecutive(reads[i], reads[i + 1], $sformatf("run of reads, %0d and %0d", i, i + 1));
    if (reads[5].cmp_cycle < reads[0].cmp_cycle + 10)
      bench_fail($sformatf("run of reads: sixth read completed %0d cycles after the first, accepted while a directory write withheld it",
                           reads[5].cmp_cycle - reads[0].cmp_cycle));
    expect_listed(lines, hosts, "run of reads");

    // a DMA write that empties an entry and a read that installs, from two ports in the same cycle
    for (int i = 0; i < 4; i++) begin
      logic [37:0] emptied = line_address(12, 11'h5c0 + 2 * i);
      logic [37:0] installed = line_address(12, 11'h5c1 + 2 * i);
      void'(request(READ_SHARED, (i + 3) % 4, emptied));
      wait_idle();
      dma = request(DMA_WRITE, 0, emptied);
      read = request(READ_SHARED, i, installed);
      wait_idle();
      if (dma.handshake_cycle != read.handshake_cycle)
        bench_fail("DMA write and read: not handed over in the same cycle");
      // the emptied entry lists nobody, so a read own of its line snoops no host
      snoops_before = bisnp_seen;
      void'(request(READ_OWN, (i + 1) % 4, emptied));
      wait_idle();
      if (bisnp_seen != snoops_before)
        bench_fail($sformatf("DMA write and read %0d: the DMA write's emptying of line %h was lost", i, emptied));
      lines = '{installed};
      hosts = '{i};
      expect_listed(lines, hosts, $sformatf("DMA write and read %0d", i));
    end
    check_all_registers();
  endtask

  // random mixed traffic
  task automatic test_random();
    int saved_next_step;
    power_on();
    for (int i = 0; i < 2 + random_range(0, 3); i++)
      hot_sets.push_back(random_range(0, 2047));
    hot_tags = random_range(9, 14);
    cold_set_base = random_range(0, 1024);
    cold_sets = random_range(16, 512);
    hot_percent = random_range(40, 80);
    traffic_req_percent = random_range(20, 60);
    traffic_rwd_percent = random_range(10, 30);
    traffic_dma_percent = random_range(5, 30);
    traffic_reserved_percent = 2;
    traffic_bad_birsp_percent = 1;
    rwd_switch_percent = random_range(0, 30);
    rwd_withdraw_percent = random_range(0, 10);
    next_step_percent = random_range(0, 60);
    birsp_delay_min = 1;
    birsp_delay_max = random_range(5, 60);
    credit_delay_min = 1;
    credit_delay_max = random_range(2, 20);
    cmp_ready_percent = random_range(50, 100);
    dma_cmp_ready_percent = random_range(50, 100);
    bisnp_ready_percent = random_range(50, 100);
    traffic_on = 1'b1;
    clocks(1500);
    credit_hold = 1'b1;
    clocks(150);
    credit_hold = 1'b0;
    cmp_ready_force_low = 1'b1;
    clocks(120);
    cmp_ready_force_low = 1'b0;
    clocks(1500);

    // BIRsp held while traffic goes on, so waiting entries pile up in the tracker. Hosts of the next stepping stay
    // out of it, because their writebacks need entries of their own
    saved_next_step = next_step_percent;
    next_step_percent = 0;
    hold_all_birsp = 1'b1;
    clocks(random_range(200, 600));
    hold_all_birsp = 1'b0;
    next_step_percent = saved_next_step;
    clocks(2000);
    traffic_on = 1'b0;
    wait_idle();
    check_all_registers();
    check_tracker_capacity("end of the random run");
    check_all_registers();
  endtask

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0405 + 7);
    random_start = random_state;
    keep_mc_over_reset = $test$plusargs("keep_mc_over_reset");
    model.tracker_depth = TRACKER_DEPTH;
    $display("run %s, clock period %0.3f ns", test_name, period_ns);

    // a run may chain several tests, named with commas between them, each from its own power-on
    begin
      automatic string names [$];
      automatic int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[n]) begin
        if (n > 0)
          end_checks();
        run_test(names[n]);
      end
    end
    end_checks();
    finish_run();
  end

  // every test of a chain starts from the settings and bench state of a fresh run, so the order of a chain
  // changes no result; the random stream restarts too
  int unsigned random_start;

  task automatic fresh_bench();
    random_state = random_start;
    test_start_cycle = cycle;

    // agents
    cmp_ready_percent = 100;
    dma_cmp_ready_percent = 100;
    bisnp_ready_percent = 100;
    cmp_ready_force_low = 1'b0;
    dma_cmp_ready_force_low = 1'b0;
    credit_delay_min = 2;
    credit_delay_max = 2;
    credit_hold = 1'b0;
    birsp_delay_min = 2;
    birsp_delay_max = 12;
    next_step_percent = 0;
    hold_lines.delete();
    hold_all_birsp = 1'b0;
    rwd_switch_percent = 0;
    rwd_withdraw_percent = 0;
    ready_after_idle_handshake = 1'b0;
    ready_due = '{-1, -1, -1, -1};
    next_host_tag = '{16'h0100, 16'h0100, 16'h0100, 16'h0100};
    next_dma_tag = 0;
    memory_data.delete();

    // random traffic
    traffic_on = 1'b0;
    traffic_req_percent = 30;
    traffic_rwd_percent = 15;
    traffic_dma_percent = 10;
    traffic_reserved_percent = 0;
    traffic_bad_birsp_percent = 0;
    hot_sets.delete();
    hot_tags = 12;
    cold_sets = 256;
    cold_set_base = 1024;
    hot_percent = 60;

    // ring
    ring_background = 1'b0;
    ring_background_percent = 0;
    ring_responses.delete();
    ring_send_queue.delete();

    // test state
    latency_max = 0;
    last_refusals = '0;
    slots.delete();
    slot_new.delete();
    slot_line.delete();
    slot_pool.delete();
    slot_recall_sets.delete();
    slot_freed.delete();
    slot_recalls = 0;
  endtask

  task automatic run_test(string name);
    fresh_bench();
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "snoop": test_snoop();
      "next_step": test_next_step();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "random": test_random();
      "fill": test_fill();
      "lost_write": test_lost_write();
      "wake_hold": test_wake_hold();
      "rotation": test_rotation();
      "consecutive_writes": test_consecutive_writes();
      "occupancy": test_occupancy();
      "rearm": test_rearm();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic end_checks();
    traffic_on = 1'b0;
    hold_all_birsp = 1'b0;
    hold_lines.delete();
    credit_hold = 1'b0;
    cmp_ready_force_low = 1'b0;
    dma_cmp_ready_force_low = 1'b0;
    wait_idle();

    // credits owed and ring accesses drain before the next power-on
    for (int i = 0; i < 400 && (credit_due.size() > 0 || ring_send_queue.size() > 0); i++)
      clocks(1);
    if (credit_due.size() > 0 || ring_send_queue.size() > 0)
      bench_fail($sformatf("%0d credits and %0d ring requests still due at the end of a test", credit_due.size(), ring_send_queue.size()));
    foreach (model.pending_victim[s])
      if (model.pending_victim[s] != 0)
        bench_fail($sformatf("read %0d in set %h never showed its recall or no-copy outcome", model.pending_victim[s], s));
    if (ring_responses.size() != 0)
      bench_fail("ring responses that no access asked for");
  endtask

endmodule
