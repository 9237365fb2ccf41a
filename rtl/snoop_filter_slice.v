module snoop_filter_slice #(
  parameter TRACKER_DEPTH = 48
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         m2s_req_valid,
  output wire         m2s_req_ready,
  input  wire [1:0]   m2s_req_opcode,
  input  wire [1:0]   m2s_req_host,
  input  wire [15:0]  m2s_req_tag,
  input  wire [37:0]  m2s_req_addr,

  input  wire         m2s_rwd_valid,
  output wire         m2s_rwd_ready,
  input  wire         m2s_rwd_writeback,
  output wire         m2s_rwd_writeback_ready,
  input  wire [1:0]   m2s_rwd_host,
  input  wire [15:0]  m2s_rwd_tag,
  input  wire [37:0]  m2s_rwd_addr,
  input  wire [511:0] m2s_rwd_data,

  output wire         s2m_cmp_valid,
  input  wire         s2m_cmp_ready,
  output wire [1:0]   s2m_cmp_host,
  output wire [15:0]  s2m_cmp_tag,
  output wire [1:0]   s2m_cmp_opcode,

  input  wire         m2s_birsp_valid,
  output wire         m2s_birsp_ready,
  input  wire [1:0]   m2s_birsp_host,
  input  wire [5:0]   m2s_birsp_bitag,

  output wire         s2m_bisnp_valid,
  input  wire         s2m_bisnp_ready,
  output wire [1:0]   s2m_bisnp_host,
  output wire [5:0]   s2m_bisnp_bitag,
  output wire [37:0]  s2m_bisnp_addr,

  input  wire         dma_wr_valid,
  output wire         dma_wr_ready,
  input  wire [7:0]   dma_wr_tag,
  input  wire [37:0]  dma_wr_addr,
  input  wire [511:0] dma_wr_data,

  output wire         dma_cmp_valid,
  input  wire         dma_cmp_ready,
  output wire [7:0]   dma_cmp_tag,

  output wire         mc_req_valid,
  output wire         mc_req_write,
  output wire [1:0]   mc_req_host,
  output wire [15:0]  mc_req_tag,
  output wire [37:0]  mc_req_addr,
  output wire [511:0] mc_req_data,
  input  wire         mc_credit,

  input  wire         ring_in_valid,
  input  wire [46:0]  ring_in_flit,
  output wire         ring_out_valid,
  output wire [46:0]  ring_out_flit,
  input  wire [3:0]   ring_node_id,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // resets
  wire core_reset;
  wire ring_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (ring_reset)
  );

  // the flow stitches the chains
  assign scan_out = 16'd0;

  // internal nets
  localparam INDEX_WIDTH = (TRACKER_DEPTH > 32) ? 6 : 5;

  wire                        core_ready;
  wire                        accept;
  wire                        accept_withheld;
  wire                        candidate_valid;
  wire [2:0]                  candidate_kind;
  wire [1:0]                  candidate_host;
  wire [15:0]                 candidate_tag;
  wire [37:0]                 candidate_address;
  wire [5:0]                  candidate_line;
  wire                        rwd_handshake;
  wire                        dma_handshake;
  wire                        rwd_data_ready_next;
  wire                        dma_data_ready_next;
  wire [5:0]                  rwd_line;
  wire [5:0]                  dma_line;
  wire [63:0]                 line_written;
  wire                        drain_next;
  wire [5:0]                  drain_next_line;
  wire [511:0]                drain_data;

  wire                        lookup_valid;
  wire [INDEX_WIDTH-1:0]      lookup_entry;
  wire [2:0]                  lookup_kind;
  wire [1:0]                  lookup_host;
  wire [15:0]                 lookup_tag;
  wire [37:0]                 lookup_address;
  wire [5:0]                  lookup_line;
  wire                        lookup_past_wait;
  wire                        past_wait_in_flight;
  wire [7:0]                  lookup_held_ways;
  wire [38*TRACKER_DEPTH-1:0] entry_addresses;
  wire                        wake_enqueue;
  wire                        wake_write;
  wire [1:0]                  wake_host;
  wire [15:0]                 wake_tag;
  wire [37:0]                 wake_address;
  wire [5:0]                  wake_line;
  wire                        wake_host_completion;
  wire                        wake_dma_completion;
  wire [1:0]                  wake_opcode;
  wire [5:0]                  tracker_free_count;

  wire                        directory_write_pending;
  wire                        decide_valid;
  wire [INDEX_WIDTH-1:0]      decide_entry;
  wire                        decide_free;
  wire                        decide_wait;
  wire                        decide_recall;
  wire                        decide_hold_way;
  wire [2:0]                  decide_way;
  wire [37:0]                 victim_address;
  wire                        give_back_memory;
  wire                        give_back_host_completion;
  wire                        give_back_dma_completion;

  wire                        memory_enqueue;
  wire                        memory_write;
  wire [1:0]                  memory_host;
  wire [15:0]                 memory_tag;
  wire [37:0]                 memory_address;
  wire [5:0]                  memory_line;
  wire                        memory_release;

  wire                        host_completion_enqueue;
  wire [1:0]                  host_completion_host;
  wire [15:0]                 host_completion_tag;
  wire [1:0]                  host_completion_opcode;
  wire                        dma_completion_enqueue;
  wire [7:0]                  dma_completion_tag;
  wire                        host_completion_release;
  wire                        dma_completion_release;
  wire [3:0]                  fence_value;
  wire [3:0]                  departed_count;

  wire                        snoop_set;
  wire [3:0]                  snoop_hosts;
  wire [TRACKER_DEPTH-1:0]    snoop_done;

  wire                        ev_accept;
  wire                        ev_refuse;
  wire                        ev_dir_write;
  wire                        ev_bisnp_sent;
  wire                        ev_birsp_received;
  wire                        ev_writeback_past_wait;
  wire                        ev_recall;
  wire                        ev_sec;
  wire                        ev_ded;
  wire [2:0]                  ecc_way;
  wire [10:0]                 ecc_set;
  wire                        ev_birsp_unmatched;
  wire                        ev_opcode_reserved;
  wire [1:0]                  unmatched_host;
  wire [5:0]                  unmatched_bitag;
  wire [1:0]                  reserved_host;
  wire [1:0]                  proto_host;
  wire [5:0]                  proto_bitag;
  wire [6:0]                  err_inject_mask;
  wire                        err_inject_armed;
  wire                        err_inject_taken;

  ingress u_ingress (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .core_ready              (core_ready),
    .m2s_req_valid           (m2s_req_valid),
    .m2s_req_ready           (m2s_req_ready),
    .m2s_req_opcode          (m2s_req_opcode),
    .m2s_req_host            (m2s_req_host),
    .m2s_req_tag             (m2s_req_tag),
    .m2s_req_addr            (m2s_req_addr),
    .m2s_rwd_valid           (m2s_rwd_valid),
    .m2s_rwd_ready           (m2s_rwd_ready),
    .m2s_rwd_writeback       (m2s_rwd_writeback),
    .m2s_rwd_writeback_ready (m2s_rwd_writeback_ready),
    .m2s_rwd_host            (m2s_rwd_host),
    .m2s_rwd_tag             (m2s_rwd_tag),
    .m2s_rwd_addr            (m2s_rwd_addr),
    .dma_wr_valid            (dma_wr_valid),
    .dma_wr_ready            (dma_wr_ready),
    .dma_wr_tag              (dma_wr_tag),
    .dma_wr_addr             (dma_wr_addr),
    .rwd_data_ready_next     (rwd_data_ready_next),
    .dma_data_ready_next     (dma_data_ready_next),
    .rwd_line                (rwd_line),
    .dma_line                (dma_line),
    .rwd_handshake           (rwd_handshake),
    .dma_handshake           (dma_handshake),
    .accept                  (accept),
    .accept_withheld         (accept_withheld),
    .candidate_valid         (candidate_valid),
    .candidate_kind          (candidate_kind),
    .candidate_host          (candidate_host),
    .candidate_tag           (candidate_tag),
    .candidate_address       (candidate_address),
    .candidate_line          (candidate_line)
  );

  tracker #(.TRACKER_DEPTH(TRACKER_DEPTH), .INDEX_WIDTH(INDEX_WIDTH)) u_tracker (
    .clk                       (clk),
    .reset                     (core_reset),
    .scan_en                   (scan_en),
    .candidate_valid           (candidate_valid),
    .candidate_kind            (candidate_kind),
    .candidate_host            (candidate_host),
    .candidate_tag             (candidate_tag),
    .candidate_address         (candidate_address),
    .candidate_line            (candidate_line),
    .accept                    (accept),
    .accept_withheld           (accept_withheld),
    .directory_write_pending   (directory_write_pending),
    .memory_release            (memory_release),
    .host_completion_release   (host_completion_release),
    .dma_completion_release    (dma_completion_release),
    .decide_valid              (decide_valid),
    .decide_entry              (decide_entry),
    .decide_free               (decide_free),
    .decide_wait               (decide_wait),
    .decide_recall             (decide_recall),
    .decide_hold_way           (decide_hold_way),
    .decide_way                (decide_way),
    .victim_address            (victim_address),
    .give_back_memory          (give_back_memory),
    .give_back_host_completion (give_back_host_completion),
    .give_back_dma_completion  (give_back_dma_completion),
    .snoop_done                (snoop_done),
    .past_wait_in_flight       (past_wait_in_flight),
    .lookup_valid              (lookup_valid),
    .lookup_entry              (lookup_entry),
    .lookup_kind               (lookup_kind),
    .lookup_host               (lookup_host),
    .lookup_tag                (lookup_tag),
    .lookup_address            (lookup_address),
    .lookup_line               (lookup_line),
    .lookup_past_wait          (lookup_past_wait),
    .lookup_held_ways          (lookup_held_ways),
    .wake_enqueue              (wake_enqueue),
    .wake_write                (wake_write),
    .wake_host                 (wake_host),
    .wake_tag                  (wake_tag),
    .wake_address              (wake_address),
    .wake_line                 (wake_line),
    .wake_host_completion      (wake_host_completion),
    .wake_dma_completion       (wake_dma_completion),
    .wake_opcode               (wake_opcode),
    .entry_addresses           (entry_addresses),
    .free_count                (tracker_free_count),
    .ev_accept                 (ev_accept),
    .ev_refuse                 (ev_refuse),
    .ev_writeback_past_wait    (ev_writeback_past_wait)
  );

  tag_pipeline #(.INDEX_WIDTH(INDEX_WIDTH)) u_tag_pipeline (
    .clk                       (clk),
    .reset                     (core_reset),
    .scan_en                   (scan_en),
    .lookup_valid              (lookup_valid),
    .lookup_entry              (lookup_entry),
    .lookup_kind               (lookup_kind),
    .lookup_host               (lookup_host),
    .lookup_tag                (lookup_tag),
    .lookup_address            (lookup_address),
    .lookup_line               (lookup_line),
    .lookup_past_wait          (lookup_past_wait),
    .lookup_held_ways          (lookup_held_ways),
    .err_inject_mask           (err_inject_mask),
    .err_inject_armed          (err_inject_armed),
    .err_inject_taken          (err_inject_taken),
    .core_ready                (core_ready),
    .directory_write_pending   (directory_write_pending),
    .past_wait_in_flight       (past_wait_in_flight),
    .decide_valid              (decide_valid),
    .decide_entry              (decide_entry),
    .decide_free               (decide_free),
    .decide_wait               (decide_wait),
    .decide_recall             (decide_recall),
    .decide_hold_way           (decide_hold_way),
    .decide_way                (decide_way),
    .victim_address            (victim_address),
    .give_back_memory          (give_back_memory),
    .give_back_host_completion (give_back_host_completion),
    .give_back_dma_completion  (give_back_dma_completion),
    .memory_enqueue            (memory_enqueue),
    .memory_write              (memory_write),
    .memory_host               (memory_host),
    .memory_tag                (memory_tag),
    .memory_address            (memory_address),
    .memory_line               (memory_line),
    .host_completion_enqueue   (host_completion_enqueue),
    .host_completion_host      (host_completion_host),
    .host_completion_tag       (host_completion_tag),
    .host_completion_opcode    (host_completion_opcode),
    .dma_completion_enqueue    (dma_completion_enqueue),
    .dma_completion_tag        (dma_completion_tag),
    .snoop_set                 (snoop_set),
    .snoop_hosts               (snoop_hosts),
    .ev_dir_write              (ev_dir_write),
    .ev_recall                 (ev_recall),
    .ev_sec                    (ev_sec),
    .ev_ded                    (ev_ded),
    .ecc_way                   (ecc_way),
    .ecc_set                   (ecc_set),
    .ev_opcode_reserved        (ev_opcode_reserved),
    .reserved_host             (reserved_host)
  );

  back_invalidate #(.TRACKER_DEPTH(TRACKER_DEPTH), .INDEX_WIDTH(INDEX_WIDTH)) u_back_invalidate (
    .clk                (clk),
    .reset              (core_reset),
    .core_ready         (core_ready),
    .m2s_birsp_valid    (m2s_birsp_valid),
    .m2s_birsp_ready    (m2s_birsp_ready),
    .m2s_birsp_host     (m2s_birsp_host),
    .m2s_birsp_bitag    (m2s_birsp_bitag),
    .s2m_bisnp_valid    (s2m_bisnp_valid),
    .s2m_bisnp_ready    (s2m_bisnp_ready),
    .s2m_bisnp_host     (s2m_bisnp_host),
    .s2m_bisnp_bitag    (s2m_bisnp_bitag),
    .s2m_bisnp_addr     (s2m_bisnp_addr),
    .snoop_set          (snoop_set),
    .snoop_entry        (decide_entry),
    .snoop_hosts        (snoop_hosts),
    .fence_value        (fence_value),
    .departed_count     (departed_count),
    .entry_addresses    (entry_addresses),
    .snoop_done         (snoop_done),
    .ev_bisnp_sent      (ev_bisnp_sent),
    .ev_birsp_received  (ev_birsp_received),
    .ev_birsp_unmatched (ev_birsp_unmatched),
    .proto_host         (unmatched_host),
    .proto_bitag        (unmatched_bitag)
  );

  memory_queue u_memory_queue (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .enqueue         (memory_enqueue),
    .enqueue_write   (memory_write),
    .enqueue_host    (memory_host),
    .enqueue_tag     (memory_tag),
    .enqueue_address (memory_address),
    .enqueue_line    (memory_line),
    .wake_enqueue    (wake_enqueue),
    .wake_write      (wake_write),
    .wake_host       (wake_host),
    .wake_tag        (wake_tag),
    .wake_address    (wake_address),
    .wake_line       (wake_line),
    .line_written    (line_written),
    .drain_next      (drain_next),
    .drain_next_line (drain_next_line),
    .drain_data      (drain_data),
    .place_release   (memory_release),
    .mc_req_valid    (mc_req_valid),
    .mc_req_write    (mc_req_write),
    .mc_req_host     (mc_req_host),
    .mc_req_tag      (mc_req_tag),
    .mc_req_addr     (mc_req_addr),
    .mc_req_data     (mc_req_data),
    .mc_credit       (mc_credit)
  );

  completion u_completion (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .host_enqueue        (host_completion_enqueue),
    .host_enqueue_host   (host_completion_host),
    .host_enqueue_tag    (host_completion_tag),
    .host_enqueue_opcode (host_completion_opcode),
    .dma_enqueue         (dma_completion_enqueue),
    .dma_enqueue_tag     (dma_completion_tag),
    .wake_host_enqueue   (wake_host_completion),
    .wake_dma_enqueue    (wake_dma_completion),
    .wake_host           (wake_host),
    .wake_tag            (wake_tag),
    .wake_opcode         (wake_opcode),
    .s2m_cmp_valid       (s2m_cmp_valid),
    .s2m_cmp_ready       (s2m_cmp_ready),
    .s2m_cmp_host        (s2m_cmp_host),
    .s2m_cmp_tag         (s2m_cmp_tag),
    .s2m_cmp_opcode      (s2m_cmp_opcode),
    .dma_cmp_valid       (dma_cmp_valid),
    .dma_cmp_ready       (dma_cmp_ready),
    .dma_cmp_tag         (dma_cmp_tag),
    .host_release        (host_completion_release),
    .dma_release         (dma_completion_release),
    .fence_value         (fence_value),
    .departed_count      (departed_count)
  );

  write_buffer u_write_buffer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .m2s_rwd_data        (m2s_rwd_data),
    .dma_wr_data         (dma_wr_data),
    .rwd_handshake       (rwd_handshake),
    .dma_handshake       (dma_handshake),
    .rwd_data_ready_next (rwd_data_ready_next),
    .dma_data_ready_next (dma_data_ready_next),
    .rwd_line            (rwd_line),
    .dma_line            (dma_line),
    .line_written        (line_written),
    .drain_next          (drain_next),
    .drain_next_line     (drain_next_line),
    .drain_data          (drain_data)
  );

  // an unmatched BIRsp owns the protocol fields when both errors fall in one cycle
  assign proto_host = ev_birsp_unmatched ? unmatched_host : reserved_host;
  assign proto_bitag = ev_birsp_unmatched ? unmatched_bitag : 6'd0;

  ring_node #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_ring_node (
    .clk                    (clk),
    .core_reset             (core_reset),
    .ring_clk               (ring_clk),
    .ring_reset             (ring_reset),
    .scan_en                (scan_en),
    .ring_in_valid          (ring_in_valid),
    .ring_in_flit           (ring_in_flit),
    .ring_out_valid         (ring_out_valid),
    .ring_out_flit          (ring_out_flit),
    .ring_node_id           (ring_node_id),
    .core_ready             (core_ready),
    .tracker_free_count     (tracker_free_count),
    .ev_accept              (ev_accept),
    .ev_refuse              (ev_refuse),
    .ev_dir_write           (ev_dir_write),
    .ev_bisnp_sent          (ev_bisnp_sent),
    .ev_birsp_received      (ev_birsp_received),
    .ev_writeback_past_wait (ev_writeback_past_wait),
    .ev_recall              (ev_recall),
    .ev_sec                 (ev_sec),
    .ev_ded                 (ev_ded),
    .ev_mc_request          (mc_req_valid),
    .ecc_way                (ecc_way),
    .ecc_set                (ecc_set),
    .ev_birsp_unmatched     (ev_birsp_unmatched),
    .ev_opcode_reserved     (ev_opcode_reserved),
    .proto_host             (proto_host),
    .proto_bitag            (proto_bitag),
    .err_inject_mask        (err_inject_mask),
    .err_inject_armed       (err_inject_armed),
    .err_inject_taken       (err_inject_taken)
  );

endmodule
