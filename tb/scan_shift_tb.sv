`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 800;
  localparam int EXTRA_EDGES = 256;
  localparam real PERIOD_NS = 10.0;

  // both clocks at the shift rate
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // shift mode, every functional input quiet
  snoop_filter_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .m2s_req_valid(1'b0),
    .m2s_req_ready(),
    .m2s_req_opcode(2'd0),
    .m2s_req_host(2'd0),
    .m2s_req_tag(16'd0),
    .m2s_req_addr(38'd0),
    .m2s_rwd_valid(1'b0),
    .m2s_rwd_ready(),
    .m2s_rwd_host(2'd0),
    .m2s_rwd_tag(16'd0),
    .m2s_rwd_addr(38'd0),
    .m2s_rwd_data(512'd0),
    .s2m_cmp_valid(),
    .s2m_cmp_ready(1'b0),
    .s2m_cmp_host(),
    .s2m_cmp_tag(),
    .s2m_cmp_opcode(),
    .m2s_birsp_valid(1'b0),
    .m2s_birsp_ready(),
    .m2s_birsp_host(2'd0),
    .m2s_birsp_bitag(6'd0),
    .s2m_bisnp_valid(),
    .s2m_bisnp_ready(1'b0),
    .s2m_bisnp_host(),
    .s2m_bisnp_bitag(),
    .s2m_bisnp_addr(),
    .dma_wr_valid(1'b0),
    .dma_wr_ready(),
    .dma_wr_tag(8'd0),
    .dma_wr_addr(38'd0),
    .dma_wr_data(512'd0),
    .dma_cmp_valid(),
    .dma_cmp_ready(1'b0),
    .dma_cmp_tag(),
    .mc_req_valid(),
    .mc_req_write(),
    .mc_req_host(),
    .mc_req_tag(),
    .mc_req_addr(),
    .mc_req_data(),
    .mc_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_flit(47'd0),
    .ring_out_valid(),
    .ring_out_flit(),
    .ring_node_id(4'd0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_EDGES];
  int edges = 0;
  int errors = 0;
  int unsigned seed = 1;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each flop has only QN and inverts, so a chain of odd length gives out the
  // complement of what went in.
  function automatic bit expected_bit(int chain, int edge_count);
    return pattern[chain][edge_count - lengths[chain]] ^ lengths[chain][0];
  endfunction

  initial begin
    int longest;
    int unsigned state;

    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d outside 1 to %0d", chain, lengths[chain], MAX_LENGTH);
      if (lengths[chain] > longest)
        longest = lengths[chain];
      state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h85eb_ca6b);
      for (int index = 0; index < MAX_LENGTH + EXTRA_EDGES; index++)
        pattern[chain][index] = next_random(state)[7];
    end

    // drive at the falling edge, look after the rising one
    for (int index = 0; index < longest + EXTRA_EDGES; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][index];
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < lengths[chain])
          continue;
        checked[chain]++;
        if (scan_out[chain] !== expected_bit(chain, edges)) begin
          if (mismatches[chain] == 0)
            $display("chain %0d: scan_out %b after %0d edges, expected %b", chain, scan_out[chain], edges,
                     expected_bit(chain, edges));
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %3d flops, %s, %0d of %0d bits out as shifted in", chain, lengths[chain],
               lengths[chain][0] ? "inverted" : "true", checked[chain] - mismatches[chain], checked[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d edges", edges);
    end
    else begin
      $display("SCAN SHIFT FAIL %0d bits wrong", errors);
      $error("scan shift failed");
    end
    $finish;
  end
endmodule
