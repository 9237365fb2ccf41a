diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index 91427e4..2050931 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -32,7 +32,8 @@ module ring_node #(
     input  wire [5:0]  proto_bitag,
     output wire [6:0]  err_inject_mask,
     output wire        err_inject_armed,
-    input  wire        err_inject_taken
+    input  wire        err_inject_taken,
+    output wire        reserve_disable
 );
 
     localparam STATE_IDLE = 2'd0;
@@ -226,7 +227,8 @@ module ring_node #(
         .proto_bitag            (proto_bitag),
         .err_inject_mask        (err_inject_mask),
         .err_inject_armed       (err_inject_armed),
-        .err_inject_taken       (err_inject_taken)
+        .err_inject_taken       (err_inject_taken),
+        .reserve_disable        (reserve_disable)
     );
 
 endmodule
diff --git a/rtl/ring_registers.v b/rtl/ring_registers.v
index e560360..1d869ff 100644
--- a/rtl/ring_registers.v
+++ b/rtl/ring_registers.v
@@ -31,7 +31,8 @@ module ring_registers #(
     input  wire [5:0]  proto_bitag,
     output wire [6:0]  err_inject_mask,
     output wire        err_inject_armed,
-    input  wire        err_inject_taken
+    input  wire        err_inject_taken,
+    output wire        reserve_disable
 );
 
     localparam ADDRESS_NODE_INFO = 8'h00;
@@ -42,6 +43,7 @@ module ring_registers #(
     localparam ADDRESS_ERR_INJECT = 8'h05;
     localparam ADDRESS_ECC_LOG = 8'h06;
     localparam ADDRESS_PROTO_LOG = 8'h07;
+    localparam ADDRESS_RESERVE_CONTROL = 8'h09;
     localparam COUNTERS = 10;
 
     localparam [7:0] DEPTH_FIELD = TRACKER_DEPTH;
@@ -65,7 +67,8 @@ module ring_registers #(
             ADDRESS_STICKY,
             ADDRESS_ERR_INJECT,
             ADDRESS_ECC_LOG,
-            ADDRESS_PROTO_LOG: mapped = 1'b1;
+            ADDRESS_PROTO_LOG,
+            ADDRESS_RESERVE_CONTROL: mapped = 1'b1;
             default: mapped = counter_address;
         endcase
     end
@@ -83,11 +86,13 @@ module ring_registers #(
     wire write_err_inject;
     wire write_ecc_log;
     wire write_proto_log;
+    wire write_reserve_control;
     assign write_control = write & access_address == ADDRESS_CONTROL;
     assign write_sticky = write & access_address == ADDRESS_STICKY;
     assign write_err_inject = write & access_address == ADDRESS_ERR_INJECT;
     assign write_ecc_log = write & access_address == ADDRESS_ECC_LOG;
     assign write_proto_log = write & access_address == ADDRESS_PROTO_LOG;
+    assign write_reserve_control = write & access_address == ADDRESS_RESERVE_CONTROL;
 
     // sticky status
     reg [4:0] sticky;
@@ -120,6 +125,18 @@ module ring_registers #(
     assign err_inject_mask = inject_mask;
     assign err_inject_armed = inject_armed;
 
+    // reserve control
+    reg reserve_control;
+
+    always @(posedge clk) begin
+        if (core_reset)
+            reserve_control <= 1'b0;
+        else if (write_reserve_control)
+            reserve_control <= access_write_data[0];
+    end
+
+    assign reserve_disable = reserve_control;
+
     // error logs
     reg [15:0] ecc_log;
     reg [9:0]  proto_log;
@@ -194,6 +211,7 @@ module ring_registers #(
                 ADDRESS_ERR_INJECT: access_read_data = {24'd0, inject_armed, inject_mask};
                 ADDRESS_ECC_LOG: access_read_data = {16'd0, ecc_log};
                 ADDRESS_PROTO_LOG: access_read_data = {22'd0, proto_log};
+                ADDRESS_RESERVE_CONTROL: access_read_data = {31'd0, reserve_control};
                 default: begin
                     for (index = 0; index < COUNTERS; index = index + 1) begin
                         if (counter_address && counter_index == index[3:0])
diff --git a/rtl/snoop_filter_slice.v b/rtl/snoop_filter_slice.v
index 0673281..45426fa 100644
--- a/rtl/snoop_filter_slice.v
+++ b/rtl/snoop_filter_slice.v
@@ -185,6 +185,7 @@ module snoop_filter_slice #(
   wire                        ev_birsp_unmatched;
   wire                        ev_opcode_reserved;
   wire                        ev_dma_reserve_refuse;
+  wire                        reserve_disable;
   wire [1:0]                  unmatched_host;
   wire [5:0]                  unmatched_bitag;
   wire [1:0]                  reserved_host;
@@ -261,6 +262,7 @@ module snoop_filter_slice #(
     .give_back_dma_completion  (give_back_dma_completion),
     .snoop_done                (snoop_done),
     .past_wait_in_flight       (past_wait_in_flight),
+    .reserve_disable           (reserve_disable),
     .lookup_valid              (lookup_valid),
     .lookup_entry              (lookup_entry),
     .lookup_kind               (lookup_kind),
@@ -482,7 +484,8 @@ module snoop_filter_slice #(
     .proto_bitag            (proto_bitag),
     .err_inject_mask        (err_inject_mask),
     .err_inject_armed       (err_inject_armed),
-    .err_inject_taken       (err_inject_taken)
+    .err_inject_taken       (err_inject_taken),
+    .reserve_disable        (reserve_disable)
   );
 
 endmodule
diff --git a/rtl/tracker.v b/rtl/tracker.v
index 0056b90..63d8eff 100644
--- a/rtl/tracker.v
+++ b/rtl/tracker.v
@@ -34,6 +34,7 @@ module tracker #(
 
   input  wire [TRACKER_DEPTH-1:0]    snoop_done,
   input  wire                        past_wait_in_flight,
+  input  wire                        reserve_disable,
 
   output reg                         lookup_valid,
   output reg  [INDEX_WIDTH-1:0]      lookup_entry,
@@ -257,7 +258,7 @@ module tracker #(
   // reserve of four entries for writebacks, from the registered count and class
   // Reads, ordinary host writes and DMA writes are the kinds with bit 1 clear.
   assign reserve_engaged = free_entries <= 4;
-  assign reserve_refuse = reserve_engaged & !candidate_kind[1];
+  assign reserve_refuse = reserve_engaged & !candidate_kind[1] & !reserve_disable;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -444,7 +445,7 @@ module tracker #(
       ev_accept <= accept;
       ev_refuse <= candidate_valid & !accept;
       ev_writeback_past_wait <= accept & past_wait;
-      ev_dma_reserve_refuse <= candidate_valid & candidate_is_dma & reserve_engaged;
+      ev_dma_reserve_refuse <= candidate_valid & candidate_is_dma & reserve_engaged & !reserve_disable;
     end
   end
 
