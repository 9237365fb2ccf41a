`timescale 1ns/1ps

// Directory ECC at the ports of snoop_filter_slice.
//
// The main bench builds its line addresses from small tag numbers, so the directory data bits that hold the upper
// tag bits stay 0 in the entries that it reads, and many terms of each syndrome equation never see a 1. This bench
// fills directory entries whose data bits take many values and checks, at the ports alone, that clean entries read back
// without an error and that injected errors are counted, logged and corrected as the Snoop-filter slice interface
// states. In the RTL a directory entry holds the exclusive bit in data bit 0, the presence bits of hosts 0 to 3 in
// data bits 1 to 4 and tag bits 0 to 26 in data bits 5 to 31, under check bits 32 to 38.
//
// Part 1, clean entries: 16 sets hold 1 to 8 lines each (79 lines, every way of the set in use in some sets). The
// first 27 tags each have one bit set, walking over the 27 tag bits, two tags are all ones and alternate ones, and
// the rest are random. Each line is installed by reads from a random set of hosts, or by one read own. Every line
// is then read again by a listed host, which writes nothing, and is finally hit by a DMA write, which must snoop
// exactly its listed hosts. SEC_COUNT, DED_COUNT, ECC_LOG and STICKY[1:0] must stay 0, and DIR_WRITE_COUNT must count
// only the writes that the decisions make, so a clean entry that reads as if in error fails the run.
//
// Part 2, injected errors: each of the 7 one-bit and 21 two-bit masks of ERR_INJECT is taken by the install of a line
// in a set of its own, in way 0 to 7 behind clean lines. The line is then read again by its host. A one-bit mask must
// be corrected and written back (SEC_COUNT and DIR_WRITE_COUNT up by one, STICKY[0], ECC_LOG naming set and way as
// single); a two-bit mask must make the way count as empty, so the read installs its host there again (DED_COUNT and
// DIR_WRITE_COUNT up by one, STICKY[1], ECC_LOG as double). A DMA write must then hit the line and snoop the host.
//
// Every completion, snoop and memory request is compared with the expected one after each request, and the run ends
// with BENCH PASS or BENCH FAIL.

module directory_ecc_tb;

  localparam int RESET_CYCLES = 10;
  localparam int INIT_LIMIT = 3000;
  localparam int SETTLE_CYCLES = 12;
  localparam int SETTLE_LIMIT = 2000;
  localparam int RING_LIMIT = 40;
  localparam logic [3:0] NODE_ID = 4'h9;
  localparam logic [1:0] READ_SHARED = 2'd0;
  localparam logic [1:0] READ_OWN = 2'd1;
  localparam logic [1:0] CMP = 2'd0;
  localparam logic [1:0] CMP_S = 2'd1;
  localparam logic [1:0] CMP_E = 2'd2;

  // clocks as in the main bench (Snoop-filter slice specification, section Testbench clocks): the ring clock drifts
  // against clk and starts an odd number of picoseconds late, so its edges never meet those of clk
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
  logic s2m_cmp_ready = 1'b1;
  wire [1:0] s2m_cmp_host;
  wire [15:0] s2m_cmp_tag;
  wire [1:0] s2m_cmp_opcode;
  logic m2s_birsp_valid = 1'b0;
  wire m2s_birsp_ready;
  logic [1:0] m2s_birsp_host = '0;
  logic [5:0] m2s_birsp_bitag = '0;
  wire s2m_bisnp_valid;
  logic s2m_bisnp_ready = 1'b1;
  wire [1:0] s2m_bisnp_host;
  wire [5:0] s2m_bisnp_bitag;
  wire [37:0] s2m_bisnp_addr;
  logic dma_wr_valid = 1'b0;
  wire dma_wr_ready;
  logic [7:0] dma_wr_tag = '0;
  logic [37:0] dma_wr_addr = '0;
  logic [511:0] dma_wr_data = '0;
  wire dma_cmp_valid;
  logic dma_cmp_ready = 1'b1;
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

  // run state
  int errors = 0;
  int max_errors = 10;
  longint cycle = 0;
  bit live = 1'b0;
  int unsigned random_state = 32'h6d2b_79f5;

  always @(posedge clk)
    cycle++;

  function automatic void bench_fail(string message);
    errors++;
    $display("ERROR at %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  initial begin
    #2_000_000;
    bench_fail("watchdog: the run is still going after 2 ms");
    finish_run();
  end

  // what the outputs showed since the last check; the monitors start once the core readies have risen
  typedef struct packed {
    logic [1:0] host;
    logic [15:0] tag;
    logic [1:0] opcode;
  } completion_t;

  typedef struct packed {
    logic [1:0] host;
    logic [37:0] addr;
  } snoop_t;

  typedef struct packed {
    logic write;
    logic [1:0] host;
    logic [15:0] tag;
    logic [37:0] addr;
    logic [511:0] data;
  } memory_request_t;

  typedef struct packed {
    logic [1:0] host;
    logic [5:0] bitag;
    longint due;
  } birsp_t;

  completion_t completions [$];
  logic [7:0] dma_completions [$];
  snoop_t snoops [$];
  memory_request_t memory_requests [$];
  birsp_t birsp_due [$];
  longint credit_due [$];
  bit output_activity = 1'b0;

  // outputs are stable at the falling edge, and a valid seen there is taken at the next rising edge, since the
  // bench keeps every ready of its own at 1
  always @(negedge clk) begin
    output_activity = 1'b0;
    if (live) begin
      if (s2m_cmp_valid) begin
        completions.push_back(completion_t'{s2m_cmp_host, s2m_cmp_tag, s2m_cmp_opcode});
        output_activity = 1'b1;
      end
      if (dma_cmp_valid) begin
        dma_completions.push_back(dma_cmp_tag);
        output_activity = 1'b1;
      end
      if (s2m_bisnp_valid) begin
        snoops.push_back(snoop_t'{s2m_bisnp_host, s2m_bisnp_addr});
        birsp_due.push_back(birsp_t'{s2m_bisnp_host, s2m_bisnp_bitag, cycle + 3});
        output_activity = 1'b1;
      end
      if (mc_req_valid) begin
        memory_requests.push_back(memory_request_t'{mc_req_write, mc_req_host, mc_req_tag, mc_req_addr, mc_req_data});
        credit_due.push_back(cycle + 4);
        output_activity = 1'b1;
      end
    end
  end

  // memory credits: one returned in each cycle, four cycles after its request at the earliest
  always @(negedge clk) begin
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      mc_credit = 1'b1;
    end
    else
      mc_credit = 1'b0;
  end

  // BIRsp: each snoop is answered three cycles after it was seen; m2s_birsp_ready is sampled at the falling edge,
  // where it holds the value of the next rising edge, so a valid is dropped at the falling edge after its transfer
  bit birsp_taken_next = 1'b0;

  always @(negedge clk) begin
    birsp_t response;
    if (m2s_birsp_valid && birsp_taken_next)
      m2s_birsp_valid = 1'b0;
    if (!m2s_birsp_valid && birsp_due.size() > 0 && birsp_due[0].due <= cycle) begin
      response = birsp_due.pop_front();
      m2s_birsp_valid = 1'b1;
      m2s_birsp_host = response.host;
      m2s_birsp_bitag = response.bitag;
    end
    birsp_taken_next = m2s_birsp_ready;
  end

  // drivers of the request channels, from the falling edge, holding valid until the edge of the transfer
  task automatic send_request(logic [1:0] opcode, logic [1:0] host, logic [15:0] tag, logic [37:0] addr);
    bit taken;
    @(negedge clk);
    m2s_req_valid = 1'b1;
    m2s_req_opcode = opcode;
    m2s_req_host = host;
    m2s_req_tag = tag;
    m2s_req_addr = addr;
    do begin
      taken = m2s_req_ready;
      @(negedge clk);
    end while (!taken);
    m2s_req_valid = 1'b0;
  endtask

  task automatic send_dma_write(logic [7:0] tag, logic [37:0] addr, logic [511:0] data);
    bit taken;
    @(negedge clk);
    dma_wr_valid = 1'b1;
    dma_wr_tag = tag;
    dma_wr_addr = addr;
    dma_wr_data = data;
    do begin
      taken = dma_wr_ready;
      @(negedge clk);
    end while (!taken);
    dma_wr_valid = 1'b0;
  endtask

  // waits until the outputs, the BIRsp and the credits have been quiet for SETTLE_CYCLES cycles
  task automatic settle();
    int quiet = 0;
    int waited = 0;
    while (quiet < SETTLE_CYCLES && waited < SETTLE_LIMIT) begin
      @(negedge clk);
      #0.001;
      waited++;
      if (output_activity || m2s_birsp_valid || birsp_due.size() > 0 || credit_due.size() > 0 || mc_credit)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < SETTLE_CYCLES)
      bench_fail($sformatf("the slice is still busy %0d cycles after a request", SETTLE_LIMIT));
  endtask

  // ring access: one request flit in an empty slot, then the response of this node
  task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    bit answered = 1'b0;
    value = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = {1'b0, NODE_ID, write, 1'b0, addr, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    for (int i = 0; i < RING_LIMIT && !answered; i++) begin
      if (ring_out_valid) begin
        if (!ring_out_flit[46] || ring_out_flit[45:42] != NODE_ID)
          bench_fail($sformatf("ring: output flit %h is not a response of this node", ring_out_flit));
        else begin
          answered = 1'b1;
          if (ring_out_flit[41] != write || ring_out_flit[39:32] != addr)
            bench_fail($sformatf("ring: response %h does not echo the %s of register %h", ring_out_flit, write ? "write" : "read", addr));
          if (ring_out_flit[40])
            bench_fail($sformatf("ring: %s of register %h answered with an error", write ? "write" : "read", addr));
          value = ring_out_flit[31:0];
        end
      end
      if (!answered)
        @(negedge ring_clk);
    end
    if (!answered)
      bench_fail($sformatf("ring: no response to the %s of register %h", write ? "write" : "read", addr));
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    ring_access(1'b1, addr, value, unused);
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    ring_access(1'b0, addr, '0, value);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(addr, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  // expected outputs of one request, compared after it has settled
  completion_t expected_completions [$];
  logic [7:0] expected_dma_completions [$];
  snoop_t expected_snoops [$];
  memory_request_t expected_memory_requests [$];

  task automatic check_outputs(string what);
    if (completions.size() != expected_completions.size())
      bench_fail($sformatf("%s: %0d completions, expected %0d", what, completions.size(), expected_completions.size()));
    else
      foreach (completions[i])
        if (completions[i] !== expected_completions[i])
          bench_fail($sformatf("%s: completion host %0d tag %h opcode %0d, expected host %0d tag %h opcode %0d", what,
                               completions[i].host, completions[i].tag, completions[i].opcode,
                               expected_completions[i].host, expected_completions[i].tag, expected_completions[i].opcode));
    if (dma_completions.size() != expected_dma_completions.size())
      bench_fail($sformatf("%s: %0d DMA completions, expected %0d", what, dma_completions.size(), expected_dma_completions.size()));
    else
      foreach (dma_completions[i])
        if (dma_completions[i] !== expected_dma_completions[i])
          bench_fail($sformatf("%s: DMA completion tag %h, expected %h", what, dma_completions[i], expected_dma_completions[i]));
    // the snoops of one request leave lowest host first
    if (snoops.size() != expected_snoops.size())
      bench_fail($sformatf("%s: %0d snoops, expected %0d", what, snoops.size(), expected_snoops.size()));
    else
      foreach (snoops[i])
        if (snoops[i] !== expected_snoops[i])
          bench_fail($sformatf("%s: snoop to host %0d of line %h, expected host %0d of line %h", what,
                               snoops[i].host, snoops[i].addr, expected_snoops[i].host, expected_snoops[i].addr));
    if (memory_requests.size() != expected_memory_requests.size())
      bench_fail($sformatf("%s: %0d memory requests, expected %0d", what, memory_requests.size(), expected_memory_requests.size()));
    else
      foreach (memory_requests[i]) begin
        automatic memory_request_t seen = memory_requests[i];
        automatic memory_request_t wanted = expected_memory_requests[i];
        if (!wanted.write)
          seen.data = '0;
        if (seen !== wanted)
          bench_fail($sformatf("%s: memory %s of line %h host %0d tag %h, expected %s of line %h host %0d tag %h", what,
                               seen.write ? "write" : "read", seen.addr, seen.host, seen.tag,
                               wanted.write ? "write" : "read", wanted.addr, wanted.host, wanted.tag));
      end
    completions.delete();
    dma_completions.delete();
    snoops.delete();
    memory_requests.delete();
    expected_completions.delete();
    expected_dma_completions.delete();
    expected_snoops.delete();
    expected_memory_requests.delete();
  endtask

  // the bench's picture of the directory: the listed hosts and the exclusive bit of each line it installed
  logic [3:0] presence [logic [37:0]];
  bit exclusive [logic [37:0]];
  longint directory_writes = 0;
  logic [15:0] next_tag = 16'h0001;
  logic [7:0] next_dma_tag = 8'h01;

  function automatic string line_name(logic [37:0] line);
    return $sformatf("line %h (set %h, tag %h)", line, line[10:0], line[37:11]);
  endfunction

  // a read by one host of a line that no other host holds exclusive, so it sends no snoop
  task automatic read(logic [1:0] opcode, logic [1:0] host, logic [37:0] line);
    logic [15:0] tag = next_tag;
    logic [3:0] listed = presence.exists(line) ? presence[line] : 4'b0;
    bit writes;
    next_tag++;
    if (opcode == READ_OWN) begin
      writes = !(listed == (4'b1 << host) && exclusive.exists(line) && exclusive[line]);
      presence[line] = 4'b1 << host;
      exclusive[line] = 1'b1;
    end
    else begin
      writes = !listed[host] || (exclusive.exists(line) && exclusive[line]);
      presence[line] = listed | (4'b1 << host);
      exclusive[line] = 1'b0;
    end
    if (writes)
      directory_writes++;
    expected_completions.push_back(completion_t'{host, tag, opcode == READ_OWN ? CMP_E : CMP_S});
    expected_memory_requests.push_back(memory_request_t'{1'b0, host, tag, line, 512'b0});
    send_request(opcode, host, tag, line);
    settle();
    check_outputs($sformatf("%s by host %0d of %s", opcode == READ_OWN ? "read own" : "read shared", host, line_name(line)));
  endtask

  // a DMA write that must hit the line and snoop every listed host, which empties the entry
  task automatic dma_write(logic [37:0] line);
    logic [7:0] tag = next_dma_tag;
    logic [511:0] data = random_line_data();
    logic [3:0] listed = presence.exists(line) ? presence[line] : 4'b0;
    next_dma_tag++;
    for (int h = 0; h < 4; h++)
      if (listed[h])
        expected_snoops.push_back(snoop_t'{2'(h), line});
    if (listed != 0)
      directory_writes++;
    presence.delete(line);
    exclusive.delete(line);
    expected_dma_completions.push_back(tag);
    expected_memory_requests.push_back(memory_request_t'{1'b1, 2'd0, {8'h00, tag}, line, data});
    send_dma_write(tag, line, data);
    settle();
    check_outputs($sformatf("DMA write of %s", line_name(line)));
  endtask

  // directory registers: ECC_LOG, STICKY[1:0], SEC_COUNT, DED_COUNT and DIR_WRITE_COUNT against what is expected
  task automatic check_directory(string what, longint sec, longint ded, logic [31:0] ecc_log);
    expect_register(8'h17, 32'hffff_ffff, 32'(sec), {what, ", SEC_COUNT"});
    expect_register(8'h18, 32'hffff_ffff, 32'(ded), {what, ", DED_COUNT"});
    expect_register(8'h12, 32'hffff_ffff, 32'(directory_writes), {what, ", DIR_WRITE_COUNT"});
    expect_register(8'h06, 32'h0000_ffff, ecc_log, {what, ", ECC_LOG"});
    expect_register(8'h04, 32'h0000_0003, {30'b0, ecc_log[0] & ecc_log[1], ecc_log[0] & !ecc_log[1]}, {what, ", STICKY"});
  endtask

  function automatic bit tag_taken(logic [26:0] tag, logic [26:0] tags [$]);
    foreach (tags[i])
      if (tags[i] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [26:0] clean_tag(int n);
    if (n < 27)
      return 27'b1 << n;
    if (n == 27)
      return '1;
    if (n == 28)
      return 27'h2aa_aaaa;
    return 27'(random32());
  endfunction

  // part 1: clean entries with tags over all 27 bits
  localparam int CLEAN_SETS = 16;
  int lines_per_set [CLEAN_SETS] = '{8, 1, 2, 3, 4, 5, 6, 7, 8, 3, 5, 7, 2, 4, 6, 8};

  task automatic clean_entries();
    logic [37:0] lines [$];
    int n = 0;
    for (int s = 0; s < CLEAN_SETS; s++) begin
      logic [10:0] set;
      logic [26:0] tags [$];
      set = 11'(16'h0103 + 16'd131 * 16'(s));
      tags.delete();
      for (int w = 0; w < lines_per_set[s]; w++) begin
        logic [26:0] tag;
        logic [37:0] line;
        int hosts;
        do begin
          tag = clean_tag(n);
          n++;
        end while (tag == 0 || tag_taken(tag, tags));
        tags.push_back(tag);
        line = {tag, set};
        lines.push_back(line);
        hosts = 1 + int'(random32() % 15);
        if (random32() % 4 == 0)
          read(READ_OWN, 2'(random32()), line);
        else
          for (int h = 0; h < 4; h++)
            if (hosts[h])
              read(READ_SHARED, 2'(h), line);
      end
    end
    check_directory("clean entries installed", 0, 0, 32'h0);

    // a read again by a listed host writes nothing; the exclusive holder reads own, another host reads shared
    foreach (lines[i]) begin
      logic [37:0] line;
      int h;
      line = lines[i];
      h = 0;
      while (!presence[line][h])
        h++;
      read(exclusive[line] ? READ_OWN : READ_SHARED, 2'(h), line);
    end
    check_directory("clean entries read again", 0, 0, 32'h0);

    foreach (lines[i])
      dma_write(lines[i]);
    check_directory("clean entries hit by DMA writes", 0, 0, 32'h0);
  endtask

  // part 2: every one-bit and two-bit mask of ERR_INJECT, one set each
  task automatic injected_errors();
    logic [6:0] masks [$];
    longint sec = 0;
    longint ded = 0;
    for (int a = 0; a < 7; a++)
      masks.push_back(7'b1 << a);
    for (int a = 0; a < 7; a++)
      for (int b = a + 1; b < 7; b++)
        masks.push_back((7'b1 << a) | (7'b1 << b));
    foreach (masks[m]) begin
      logic [10:0] set;
      int way;
      bit double;
      logic [37:0] line;
      logic [1:0] host;
      logic [26:0] tags [$];
      string what;
      set = 11'(16'h0411 + 16'd37 * 16'(m));
      way = m % 8;
      double = $countones(masks[m]) == 2;
      host = 2'(random32());
      tags.delete();
      // clean lines in the ways below
      for (int w = 0; w <= way; w++) begin
        logic [26:0] tag;
        do
          tag = 27'(random32());
        while (tag == 0 || tag_taken(tag, tags));
        tags.push_back(tag);
      end
      for (int w = 0; w < way; w++)
        read(READ_SHARED, 2'(random32()), {tags[w], set});
      line = {tags[way], set};
      what = $sformatf("mask %b in way %0d of set %h", masks[m], way, set);

      ring_write(8'h05, {24'b0, 1'b1, masks[m]});
      read(READ_SHARED, host, line);
      expect_register(8'h05, 32'hffff_ffff, {25'b0, masks[m]}, {what, ", ERR_INJECT after its write"});
      check_directory({what, ", installed"}, sec, ded, 32'h0);

      // the lookup of the read again: a corrected error is written back, a way with a double error is empty, so
      // the read installs its host there again
      read(READ_SHARED, host, line);
      if (double) begin
        ded++;
        directory_writes++;
      end
      else begin
        sec++;
        directory_writes++;
      end
      check_directory({what, ", read again"}, sec, ded, {16'b0, set, 3'(way), double, 1'b1});

      dma_write(line);
      check_directory({what, ", hit by a DMA write"}, sec, ded, {16'b0, set, 3'(way), double, 1'b1});
      ring_write(8'h06, 32'h0);
      ring_write(8'h04, 32'h3);
      check_directory({what, ", log and sticky bits cleared"}, sec, ded, 32'h0);
    end
  endtask

  task automatic power_on();
    int waited = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!m2s_req_ready && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!m2s_req_ready) begin
      bench_fail($sformatf("the core readies are still low %0d cycles after reset", INIT_LIMIT));
      finish_run();
    end
    live = 1'b1;
    // the ring side sees the core ready within three ring cycles
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // stop at the first errors, since later checks only repeat them
  always @(posedge clk)
    if (errors >= max_errors)
      finish_run();

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h6d2b_79f5 ^ (32'(seed) * 32'h0101_0405 + 32'd7);
    $display("run directory ECC, seed %0d, clock period %0.3f ns", seed, period_ns);
    power_on();
    clean_entries();
    injected_errors();
    $display("checked %0d directory writes", directory_writes);
    finish_run();
  end

endmodule
