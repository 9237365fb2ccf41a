diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index b5bca18..91427e4 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -27,6 +27,7 @@ module ring_node #(
     input  wire [10:0] ecc_set,
     input  wire        ev_birsp_unmatched,
     input  wire        ev_opcode_reserved,
+    input  wire        ev_dma_reserve_refuse,
     input  wire [1:0]  proto_host,
     input  wire [5:0]  proto_bitag,
     output wire [6:0]  err_inject_mask,
@@ -220,6 +221,7 @@ module ring_node #(
         .ecc_set                (ecc_set),
         .ev_birsp_unmatched     (ev_birsp_unmatched),
         .ev_opcode_reserved     (ev_opcode_reserved),
+        .ev_dma_reserve_refuse  (ev_dma_reserve_refuse),
         .proto_host             (proto_host),
         .proto_bitag            (proto_bitag),
         .err_inject_mask        (err_inject_mask),
diff --git a/rtl/ring_registers.v b/rtl/ring_registers.v
index e3bf8bd..e560360 100644
--- a/rtl/ring_registers.v
+++ b/rtl/ring_registers.v
@@ -26,6 +26,7 @@ module ring_registers #(
     input  wire [10:0] ecc_set,
     input  wire        ev_birsp_unmatched,
     input  wire        ev_opcode_reserved,
+    input  wire        ev_dma_reserve_refuse,
     input  wire [1:0]  proto_host,
     input  wire [5:0]  proto_bitag,
     output wire [6:0]  err_inject_mask,
@@ -89,13 +90,14 @@ module ring_registers #(
     assign write_proto_log = write & access_address == ADDRESS_PROTO_LOG;
 
     // sticky status
-    reg [3:0] sticky;
+    reg [4:0] sticky;
 
     always @(posedge clk) begin
         if (core_reset) begin
-            sticky <= 4'd0;
+            sticky <= 5'd0;
         end else begin
-            sticky <= (sticky & ~(write_sticky ? access_write_data[3:0] : 4'd0)) | {ev_opcode_reserved, ev_birsp_unmatched, ev_ded, ev_sec};
+            sticky <= (sticky & ~(write_sticky ? access_write_data[4:0] : 5'd0)) |
+                      {ev_dma_reserve_refuse, ev_opcode_reserved, ev_birsp_unmatched, ev_ded, ev_sec};
         end
     end
 
@@ -188,7 +190,7 @@ module ring_registers #(
                 ADDRESS_NODE_INFO: access_read_data = {16'h5346, DEPTH_FIELD, 8'h01};
                 ADDRESS_STATUS: access_read_data = {18'd0, tracker_free_count, 7'd0, core_ready};
                 ADDRESS_FREE_COUNT: access_read_data = {26'd0, tracker_free_count};
-                ADDRESS_STICKY: access_read_data = {28'd0, sticky};
+                ADDRESS_STICKY: access_read_data = {27'd0, sticky};
                 ADDRESS_ERR_INJECT: access_read_data = {24'd0, inject_armed, inject_mask};
                 ADDRESS_ECC_LOG: access_read_data = {16'd0, ecc_log};
                 ADDRESS_PROTO_LOG: access_read_data = {22'd0, proto_log};
diff --git a/rtl/snoop_filter_slice.v b/rtl/snoop_filter_slice.v
index a194d8b..0673281 100644
--- a/rtl/snoop_filter_slice.v
+++ b/rtl/snoop_filter_slice.v
@@ -184,6 +184,7 @@ module snoop_filter_slice #(
   wire [10:0]                 ecc_set;
   wire                        ev_birsp_unmatched;
   wire                        ev_opcode_reserved;
+  wire                        ev_dma_reserve_refuse;
   wire [1:0]                  unmatched_host;
   wire [5:0]                  unmatched_bitag;
   wire [1:0]                  reserved_host;
@@ -282,7 +283,8 @@ module snoop_filter_slice #(
     .free_count                (tracker_free_count),
     .ev_accept                 (ev_accept),
     .ev_refuse                 (ev_refuse),
-    .ev_writeback_past_wait    (ev_writeback_past_wait)
+    .ev_writeback_past_wait    (ev_writeback_past_wait),
+    .ev_dma_reserve_refuse     (ev_dma_reserve_refuse)
   );
 
   tag_pipeline #(.INDEX_WIDTH(INDEX_WIDTH)) u_tag_pipeline (
@@ -475,6 +477,7 @@ module snoop_filter_slice #(
     .ecc_set                (ecc_set),
     .ev_birsp_unmatched     (ev_birsp_unmatched),
     .ev_opcode_reserved     (ev_opcode_reserved),
+    .ev_dma_reserve_refuse  (ev_dma_reserve_refuse),
     .proto_host             (proto_host),
     .proto_bitag            (proto_bitag),
     .err_inject_mask        (err_inject_mask),
diff --git a/rtl/tracker.v b/rtl/tracker.v
index bf2b8e0..0056b90 100644
--- a/rtl/tracker.v
+++ b/rtl/tracker.v
@@ -59,7 +59,8 @@ module tracker #(
   output wire [5:0]                  free_count,
   output reg                         ev_accept,
   output reg                         ev_refuse,
-  output reg                         ev_writeback_past_wait
+  output reg                         ev_writeback_past_wait,
+  output reg                         ev_dma_reserve_refuse
 );
 
   localparam KIND_READ_SHARED = 3'd0;
@@ -108,6 +109,8 @@ module tracker #(
   wire                     blocked;
   wire                     queue_room;
   wire                     accept_ready;
+  wire                     reserve_engaged;
+  wire                     reserve_refuse;
   wire                     past_wait;
   reg  [7:0]               held_ways;
 
@@ -190,7 +193,7 @@ module tracker #(
   assign blocked = |entry_block;
   assign queue_room = (!candidate_needs_memory | memory_room) & (candidate_is_dma ? dma_completion_room : host_completion_room);
   assign accept_withheld = directory_write_pending | wake_pending;
-  assign accept_ready = candidate_valid & free_available & queue_room & !accept_withheld;
+  assign accept_ready = candidate_valid & free_available & !reserve_refuse & queue_room & !accept_withheld;
   assign accept = accept_ready & !blocked;
 
   // exemption count and victim mask of the accepted request, off the loop
@@ -251,6 +254,11 @@ module tracker #(
   assign release_now = {1'b0, decide_release} + {1'b0, wake_go} + {1'b0, recall_release};
   assign free_count_base = free_entries + {{(COUNT_WIDTH - 2){1'b0}}, release_count};
 
+  // reserve of four entries for writebacks, from the registered count and class
+  // Reads, ordinary host writes and DMA writes are the kinds with bit 1 clear.
+  assign reserve_engaged = free_entries <= 4;
+  assign reserve_refuse = reserve_engaged & !candidate_kind[1];
+
   always @(posedge clk) begin
     if (reset) begin
       free_entries <= TRACKER_DEPTH[COUNT_WIDTH-1:0];
@@ -431,10 +439,12 @@ module tracker #(
       ev_accept <= 1'b0;
       ev_refuse <= 1'b0;
       ev_writeback_past_wait <= 1'b0;
+      ev_dma_reserve_refuse <= 1'b0;
     end else begin
       ev_accept <= accept;
       ev_refuse <= candidate_valid & !accept;
       ev_writeback_past_wait <= accept & past_wait;
+      ev_dma_reserve_refuse <= candidate_valid & candidate_is_dma & reserve_engaged;
     end
   end
 
