module known_controls (
  input wire clk,
  input wire rst_n,
  input wire ring_clk,
  input wire ring_rst_n,
  input wire m2s_req_ready,
  input wire m2s_rwd_ready,
  input wire m2s_rwd_writeback_ready,
  input wire m2s_birsp_ready,
  input wire dma_wr_ready,
  input wire s2m_cmp_valid,
  input wire s2m_bisnp_valid,
  input wire dma_cmp_valid,
  input wire mc_req_valid,
  input wire ring_out_valid
);
  // The synchronized reset acts at the third edge from the first one that sees
  // its pin low, however short the pulse. Checks begin two edges later and go
  // on through later resets and traffic.
  localparam int SETTLE_EDGES = 5;

  int core_edges = 0;
  int ring_edges = 0;
  longint core_checks = 0;
  longint ring_checks = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if ((rst_n === 1'b0 || core_edges > 0) && core_edges < SETTLE_EDGES)
      core_edges++;
    if (core_edges == SETTLE_EDGES) begin
      core_checks++;
      if ($isunknown({m2s_req_ready, m2s_rwd_ready, m2s_rwd_writeback_ready, m2s_birsp_ready, dma_wr_ready,
                      s2m_cmp_valid, s2m_bisnp_valid, dma_cmp_valid, mc_req_valid})) begin
        unknowns++;
        if (unknowns <= 5)
          $error("unknown control output at %0t: ready req %b rwd %b writeback %b birsp %b dma %b, valid cmp %b bisnp %b dma_cmp %b mc %b",
                 $time, m2s_req_ready, m2s_rwd_ready, m2s_rwd_writeback_ready, m2s_birsp_ready, dma_wr_ready,
                 s2m_cmp_valid, s2m_bisnp_valid, dma_cmp_valid, mc_req_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if ((ring_rst_n === 1'b0 || ring_edges > 0) && ring_edges < SETTLE_EDGES)
      ring_edges++;
    if (ring_edges == SETTLE_EDGES) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknowns++;
        if (unknowns <= 5)
          $error("unknown ring_out_valid at %0t", $time);
      end
    end
  end

  final begin
    $display("known controls: %0d core edges and %0d ring edges checked, %0d unknown", core_checks, ring_checks, unknowns);
  end
endmodule

bind snoop_filter_slice known_controls u_known_controls (.*);
