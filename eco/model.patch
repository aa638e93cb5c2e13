--- a/model/flu_model.sv
+++ b/model/flu_model.sv
@@ -71,6 +71,12 @@
     logic [63:0] record;
   } offer_t;
 
+  typedef struct {
+    longint      edge_index;
+    int          site;
+    bit          burst;
+  } drop_t;
+
   // applied state of the pattern domain
   settings_t applied;
   bit        armed;
@@ -98,8 +104,16 @@
   logic [15:0] sticky [SITES];
   logic [15:0] drops_full [SITES];
   logic [15:0] drops_burst [SITES];
+  bit          dropped;
   logic [31:0] records_written;
 
+  // clear sticky that acts at an unknown edge while records are being dropped
+  bit          clear_window;
+  longint      clear_first;
+  longint      clear_last;
+  drop_t       drop_log [$];
+  bit          clear_met_drop;
+
   // record path
   bit          pipe_valid [PIPE_SLOTS][SITES];
   logic [63:0] pipe_record [PIPE_SLOTS][SITES];
@@ -259,6 +273,9 @@
       for (int p = 0; p < PIPE_SLOTS; p++)
         pipe_valid[p][s] = 0;
     end
+    dropped = 0;
+    clear_window = 0;
+    drop_log.delete();
     records_written = '0;
     for (int t = 0; t < TILES; t++)
       for (int w = 0; w < TILE_WORDS; w++) begin
@@ -334,6 +351,9 @@
               if (drops_full[s] != 16'hFFFF)
                 drops_full[s]++;
             end
+            dropped = 1;
+            if (clear_window)
+              drop_log.push_back('{edge_count, s, space});
           end
           else begin
             fifo_data[s][(fifo_head[s] + fifo_count[s]) % FIFO_SLOTS] = pipe_record[slot][s];
@@ -374,6 +394,7 @@
 
       if (sweep_pending != 0 && !armed && record_path_idle())
         start_sweep();
+      check_dropped();
     end
 
     sample_vector();
@@ -727,9 +748,74 @@
       drops_full[s] = '0;
       drops_burst[s] = '0;
     end
+    dropped = 0;
+    check_dropped();
     return 0;
   endfunction
 
+  // clear sticky written while drops go on
+  // The model cannot tell the edge at which the command acts, so it logs the drops from the write on
+  // and takes the edge at which the counts read afterwards begin. Drops in that edge's cycle count.
+  function automatic void open_clear_window();
+    clear_window = 1;
+    clear_first = edge_count;
+    clear_last = edge_count;
+    drop_log.delete();
+  endfunction
+
+  function automatic void close_clear_window();
+    clear_last = edge_count;
+  endfunction
+
+  // the edge of the clear that gives the DROPS registers read, or -1 when none of the window does
+  function automatic longint settle_clear(input logic [31:0] read [SITES]);
+    logic [15:0] full [SITES];
+    logic [15:0] burst [SITES];
+    longint found;
+    bit     match;
+    found = -1;
+    for (longint clear_edge = clear_first; clear_edge <= clear_last && found < 0; clear_edge++) begin
+      for (int s = 0; s < SITES; s++) begin
+        full[s] = '0;
+        burst[s] = '0;
+      end
+      foreach (drop_log[i])
+        if (drop_log[i].edge_index >= clear_edge) begin
+          if (drop_log[i].burst)
+            burst[drop_log[i].site]++;
+          else
+            full[drop_log[i].site]++;
+        end
+      match = 1;
+      for (int s = 0; s < SITES; s++)
+        if (read[s] != {burst[s], full[s]})
+          match = 0;
+      if (match)
+        found = clear_edge;
+    end
+    clear_met_drop = 0;
+    if (found < 0)
+      complain($sformatf("DROPS %08h %08h %08h %08h after clear sticky fit no edge from %0d to %0d", read[0], read[1],
+                         read[2], read[3], clear_first, clear_last));
+    else begin
+      foreach (drop_log[i])
+        if (drop_log[i].edge_index == found)
+          clear_met_drop = 1;
+      // the flag is set by every drop counted after the clear
+      dropped = 0;
+      for (int s = 0; s < SITES; s++) begin
+        drops_full[s] = full[s];
+        drops_burst[s] = burst[s];
+        if (full[s] != 0 || burst[s] != 0)
+          dropped = 1;
+      end
+    end
+    clear_window = 0;
+    drop_log.delete();
+    check_dropped();
+    return found;
+  endfunction
+
   // a dump replayed from records that the bench held back: all of it enters the stream at once
   function automatic void sweep_at_once();
     expected_t entry;
@@ -862,6 +948,31 @@
     return {drops_burst[site], drops_full[site]};
   endfunction
 
+  function automatic bit drops_counted();
+    for (int s = 0; s < SITES; s++)
+      if (drops_full[s] != 0 || drops_burst[s] != 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // DROPPED travels in the snapshot with the counts, so it must equal "some count is not zero" at every edge
+  function automatic void check_dropped();
+    assert (dropped == drops_counted())
+    else complain($sformatf("DROPPED %0d beside DROPS counts that are %s", dropped,
+                            dropped ? "all zero" : "not all zero"));
+  endfunction
+
+  // the pattern-domain bits of STATUS in one snapshot
+  function automatic logic [31:0] status_snapshot();
+    logic [31:0] value;
+    value = '0;
+    value[8] = armed;
+    value[9] = configured;
+    value[10] = sweeping();
+    value[18] = dropped;
+    return value;
+  endfunction
+
   function automatic int expected_count();
     return expected.size();
   endfunction
