diff -ru a/rtl/flu.sv b/rtl/flu.sv
--- a/rtl/flu.sv	2026-12-23 10:54:54.022255863 +0000
+++ b/rtl/flu.sv	2026-12-23 10:54:54.152235918 +0000
@@ -94,6 +94,8 @@
     logic [3:0]        stage_pop;
     logic [3:0][15:0]  drops_full;
     logic [3:0][15:0]  drops_burst;
+    logic [3:0]        drop_pulse;
+    logic [3:0]        clear_pulse;
 
     logic              dump_move;
     logic [43:0]       dump_fields;
@@ -174,7 +176,9 @@
             .empty          (fifo_empty[site]),
             .clear_counters (clear_sticky),
             .drops_full     (drops_full[site]),
-            .drops_burst    (drops_burst[site])
+            .drops_burst    (drops_burst[site]),
+            .drop_pulse     (drop_pulse[site]),
+            .clear_pulse    (clear_pulse[site])
         );
 
         // output stage, beside the arbiter
@@ -347,6 +351,8 @@
         .sticky_pins     (sticky_pins),
         .drops_full      (drops_full),
         .drops_burst     (drops_burst),
+        .drop_pulse      (drop_pulse),
+        .drop_clear      (clear_pulse[0]),
         .records_written (records_written),
         .clk_drain       (clk_drain),
         .rst_drain_n     (rst_drain_sync_n),
diff -ru a/rtl/flu_ahb_regs.sv b/rtl/flu_ahb_regs.sv
--- a/rtl/flu_ahb_regs.sv	2026-12-23 10:54:54.022323249 +0000
+++ b/rtl/flu_ahb_regs.sv	2026-12-23 10:54:54.152453245 +0000
@@ -36,6 +36,8 @@
     input  logic [3:0][15:0] sticky_pins,
     input  logic [3:0][15:0] drops_full,
     input  logic [3:0][15:0] drops_burst,
+    input  logic [3:0]       drop_pulse,
+    input  logic             drop_clear,
     input  logic [31:0]      records_written,
 
     input  logic             clk_drain,
@@ -196,6 +198,10 @@
     logic                    snapshot_ack_q;
     logic                    snapshot_loaded_q;
     logic [SNAPSHOT_WIDTH-1:0] snapshot_q;
+    logic                    dropped_q;
+    logic                    snapshot_dropped_q;
+    logic                    pattern_copy_dropped_q;
+    logic                    view_dropped;
 
     logic [1:0]              drain_startup_q;
     logic                    drain_request_sync;
@@ -423,6 +429,7 @@
     always_ff @(posedge hclk) begin
         if (pattern_copy_load) begin
             pattern_copy_q <= snapshot_q;
+            pattern_copy_dropped_q <= snapshot_dropped_q;
         end
     end
 
@@ -484,6 +491,7 @@
 
     assign pattern_view = pattern_copy_valid_q ? pattern_copy_q : '0;
     assign drain_view = drain_copy_valid_q ? drain_copy_q : '0;
+    assign view_dropped = pattern_copy_valid_q && pattern_copy_dropped_q;
 
     assign {view_armed,
             view_configured,
@@ -512,6 +520,7 @@
                 read_data[10] = view_sweeping;
                 read_data[16] = refused_q;
                 read_data[17] = aborted_q;
+                read_data[18] = view_dropped;
             end
             INDEX_PIN_MASK + 10'd0: begin
                 read_data[15:0] = shadow_pin_mask_q[0];
@@ -788,6 +797,18 @@
                            drops_full,
                            drops_burst,
                            records_written};
+            snapshot_dropped_q <= dropped_q;
+        end
+    end
+
+    // clk_pat: drop summary
+    // set by any site's registered drop pulse and cleared with the drop counters, so that a drop
+    // in the cycle of the clear leaves it set, as it leaves that counter at 1
+    always_ff @(posedge clk_pat or negedge rst_pat_n) begin
+        if (!rst_pat_n) begin
+            dropped_q <= 1'b0;
+        end else begin
+            dropped_q <= (dropped_q && !drop_clear) || drop_pulse != '0;
         end
     end
 
diff -ru a/rtl/flu_record_fifo.sv b/rtl/flu_record_fifo.sv
--- a/rtl/flu_record_fifo.sv	2026-12-23 10:54:54.022881755 +0000
+++ b/rtl/flu_record_fifo.sv	2026-12-23 10:54:54.152059217 +0000
@@ -16,7 +16,9 @@
 
     input  logic        clear_counters,
     output logic [15:0] drops_full,
-    output logic [15:0] drops_burst
+    output logic [15:0] drops_burst,
+    output logic        drop_pulse,
+    output logic        clear_pulse
 );
 
     // The output stage beside the arbiter holds up to two of the site's DEPTH records, one per
@@ -116,6 +118,9 @@
         end
     end
 
+    assign drop_pulse = drop_full_q || drop_burst_q;
+    assign clear_pulse = clear_q;
+
     // A drop in the cycle of a clear is counted after the clear, so the counter reads 1.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
