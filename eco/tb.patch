--- a/tb/flu_tb.sv
+++ b/tb/flu_tb.sv
@@ -32,6 +32,7 @@
   localparam int SWEEPING_BIT = 10;
   localparam int REFUSED_BIT = 16;
   localparam int ABORTED_BIT = 17;
+  localparam int DROPPED_BIT = 18;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -46,6 +47,7 @@
   localparam int GEN_WINDOW = 5;
   localparam int GEN_ALIGN = 6;
   localparam int GEN_DIRECTED = 7;
+  localparam int GEN_RATES = 8;
 
   localparam int DRAIN_LOW = 0;
   localparam int DRAIN_HIGH = 1;
@@ -177,6 +179,8 @@
              reads_one_wait, reads_other_waits, reads_after_write, reads_after_refusal, writes_done, writes_refused);
     if (busy_longest > 0)
       $display("commands: longest busy time seen %0.0f ns", busy_longest / 1ns);
+    $display("dropped: %0d STATUS reads against the model, rule held in %0d read sequences, %0d spanned a refresh",
+             dropped_reads, rule_checks, rule_spanned);
     if (model.errors != 0)
       $display("model reported %0d errors", model.errors);
     if (errors != 0 || model.errors != 0)
@@ -221,6 +225,70 @@
   int          writes_done = 0;
   int          writes_refused = 0;
 
+  // DROPPED against the model
+  // The rule that DROPPED is 1 exactly when some DROPS count of the same snapshot is not zero is held
+  // in two places. The model asserts it of its own state at every clk_pat edge, and every STATUS read
+  // at the port must return a DROPPED value that the model held within the status delay. At the port,
+  // check_dropped_rule reads STATUS, the four DROPS registers and STATUS again, in windows where no
+  // clear sticky or pattern reset can act. The counts then only rise, so when both STATUS reads agree,
+  // the reads between them come from snapshots with that DROPPED value and must show it.
+  localparam int EITHER = 2;
+
+  realtime dropped_times [$];
+  int      dropped_values [$];
+  bit      clear_in_flight = 0;
+  bit      dropped_unknown = 0;
+  int      pattern_edges = 0;
+  realtime ahb_release = 0;
+  int      dropped_reads = 0;
+  int      rule_checks = 0;
+  int      rule_spanned = 0;
+
+  initial begin
+    dropped_times.push_back(0);
+    dropped_values.push_back(0);
+  end
+
+  // the copies keep the value from before a pattern reset until the domain has left it
+  always @(negedge clk_pat) begin
+    int value;
+    if (rst_pat_n !== 1'b1)
+      pattern_edges = 0;
+    else if (pattern_edges < 2)
+      pattern_edges++;
+    if (pattern_edges >= 2) begin
+      value = clear_in_flight || dropped_unknown ? EITHER : int'(model.dropped);
+      if (value != dropped_values[$]) begin
+        dropped_times.push_back($realtime);
+        dropped_values.push_back(value);
+      end
+    end
+  end
+
+  always @(posedge hresetn)
+    ahb_release = $realtime;
+
+  // The model counts a drop one edge before the design sets the flag, so the window reaches one clk_pat
+  // cycle further back than the status delay.
+  function automatic void check_dropped_read(input bit value, input realtime at);
+    realtime oldest;
+    dropped_reads++;
+    // zero until the first refresh after hresetn
+    if (!value && at - ahb_release <= STATUS_DELAY + 2 * hclk_period_ns * 1ns)
+      return;
+    oldest = at - STATUS_DELAY - (hclk_period_ns + pat_period_ns) * 1ns;
+    for (int i = dropped_values.size() - 1; i >= 0; i--) begin
+      if (dropped_times[i] > at)
+        continue;
+      if (dropped_values[i] == EITHER || dropped_values[i] == int'(value))
+        return;
+      if (dropped_times[i] <= oldest)
+        break;
+    end
+    fail($sformatf("STATUS.DROPPED reads %0d, which the model did not hold in the last %0.0f ns", value,
+                   STATUS_DELAY / 1ns));
+  endfunction
+
   function automatic transfer_t nonseq(input bit write, input logic [11:0] address, input logic [31:0] data);
     transfer_t transfer;
     transfer.trans = HTRANS_NONSEQ;
@@ -379,6 +447,8 @@
         bus_error.push_back(response);
         bus_time.push_back($realtime);
         bus_waits.push_back(waits);
+        if (taken && !response && !bus_queue[completing].write && bus_queue[completing].address[11:2] == STATUS[11:2])
+          check_dropped_read(read_data[DROPPED_BIT], $realtime);
         // the transfer that completes next had its address phase in this one's last data-phase cycle
         write_taken = taken && !response && bus_queue[completing].write;
         write_refused = response && bus_queue[completing].write;
@@ -506,6 +576,66 @@
     read_ok(STATUS, status);
   endtask
 
+  int check_dropped_rule_requests = 0;
+  int check_dropped_rule_served = 0;
+  int check_dropped_rule_expected;
+  bit check_dropped_rule_next_edge;
+  logic [31:0] rule_drops [4];
+  bit rule_dropped;
+
+  // expected is 0 or 1, or -1 for either
+  task automatic check_dropped_rule(input int expected);
+    check_dropped_rule_expected = expected;
+    check_dropped_rule_next_edge = 1;
+    check_dropped_rule_requests++;
+    wait (check_dropped_rule_served == check_dropped_rule_requests);
+  endtask
+
+  // the same, starting in the present hclk cycle
+  task automatic check_dropped_rule_now(input int expected);
+    check_dropped_rule_expected = expected;
+    check_dropped_rule_next_edge = 0;
+    check_dropped_rule_requests++;
+    wait (check_dropped_rule_served == check_dropped_rule_requests);
+  endtask
+
+  always begin
+    wait (check_dropped_rule_requests != check_dropped_rule_served);
+    check_dropped_rule_body(check_dropped_rule_expected, check_dropped_rule_next_edge);
+    check_dropped_rule_served++;
+  end
+
+  task automatic check_dropped_rule_body(input int expected, input bit next_edge);
+    bit counted;
+    bus_queue.delete();
+    bus_queue.push_back(read_of(STATUS));
+    for (int s = 0; s < 4; s++)
+      bus_queue.push_back(read_of(DROPS + 12'(4 * s)));
+    bus_queue.push_back(read_of(STATUS));
+    bus_call(next_edge);
+    counted = 0;
+    for (int s = 0; s < 4; s++) begin
+      rule_drops[s] = bus_data[1 + s];
+      if (bus_data[1 + s] != 0)
+        counted = 1;
+    end
+    foreach (bus_error[i])
+      if (bus_error[i])
+        fail($sformatf("read %0d of STATUS and DROPS got ERROR", i));
+    rule_dropped = bus_data[5][DROPPED_BIT];
+    if (bus_data[0][DROPPED_BIT] != rule_dropped)
+      rule_spanned++;
+    else begin
+      rule_checks++;
+      assert (rule_dropped == counted)
+      else fail($sformatf("STATUS.DROPPED reads %0d beside DROPS %08h %08h %08h %08h", rule_dropped, rule_drops[0],
+                          rule_drops[1], rule_drops[2], rule_drops[3]));
+    end
+    if (expected >= 0 && (bus_data[0][DROPPED_BIT] != expected[0] || rule_dropped != expected[0]))
+      fail($sformatf("STATUS.DROPPED reads %0d and %0d, expected %0d", bus_data[0][DROPPED_BIT], rule_dropped,
+                     expected));
+  endtask
+
   int wait_not_busy_requests = 0;
   int wait_not_busy_served = 0;
   realtime wait_not_busy_limit;
@@ -554,6 +684,7 @@
   int     gen_site = 0;
   int     gen_sites = 4'hF;
   int     gen_period = 1;
+  int     gen_site_period [4] = '{1, 1, 1, 1};
   int     gen_valid_percent = 100;
   real    gen_rate = 0.5;
   real    gen_burst = 16.0;
@@ -617,7 +748,7 @@
       end
       GEN_DIRECTED:
         return directed_address[offset];
-      GEN_BURST: begin
+      GEN_BURST, GEN_RATES: begin
         if (pick < 8 && m - 1 >= gen_first)
           return planned(m - 1);
         if (pick < 12 && m - 2 >= gen_first)
@@ -774,6 +905,10 @@
             valid[s] = gen_sites[s] && ((n - gen_first) % gen_period) == 0;
             fail = choose_fail(current, mask, 1, 1);
           end
+          GEN_RATES: begin
+            valid[s] = gen_site_period[s] != 0 && ((n - gen_first) % gen_site_period[s]) == 0;
+            fail = choose_fail(current, mask, 1, 1);
+          end
           GEN_SINGLE, GEN_ALIGN: begin
             valid[s] = s == gen_site && ((n - gen_first) % gen_period) == 0;
             fail = choose_fail(current, mask, 1, gen_mode == GEN_ALIGN);
@@ -1033,7 +1168,10 @@
       ARM: return model.command_arm();
       DISARM: return model.command_disarm();
       APPLY: return model.command_apply(shadow);
-      CLEAR_STICKY: return model.command_clear_sticky();
+      CLEAR_STICKY: begin
+        clear_in_flight = 0;
+        return model.command_clear_sticky();
+      end
       default: return model.command_sweep(code);
     endcase
   endfunction
@@ -1069,7 +1207,11 @@
     bus_queue.push_back(read_of(STATUS));
     bus_queue.push_back(write_of(command_register(code), $urandom()));
     bus_queue.push_back(read_of(STATUS));
+    if (code == CLEAR_STICKY)
+      clear_in_flight = 1;
     bus_call(1);
+    if (code == CLEAR_STICKY && bus_error[2])
+      clear_in_flight = 0;
     if (bus_error[0])
       fail("W1C write to STATUS got ERROR");
     if (bus_data[1][REFUSED_BIT] || bus_data[1][ABORTED_BIT])
@@ -1101,10 +1243,12 @@
     bit error;
     bit refused;
     realtime written;
+    longint drops_at_write;
     logic [31:0] status;
     // the model starts a sweep before the write, so that it expects the first dump record in time
     if (is_sweep(code))
       refused = model_command(code);
+    drops_at_write = model.drops_seen;
     send_command(code, error);
     written = $realtime;
     if (error) begin
@@ -1130,6 +1274,8 @@
     if (status[ARMED_BIT] != model.armed || status[CONFIGURED_BIT] != model.configured || status[SWEEPING_BIT])
       fail($sformatf("command %0d: STATUS 0x%08h as BUSY clears, expected ARMED %0d CONFIGURED %0d", code, status,
                      model.armed, model.configured));
+    if (code == CLEAR_STICKY && model.drops_seen == drops_at_write && status[DROPPED_BIT])
+      fail($sformatf("clear sticky: STATUS 0x%08h as BUSY clears still shows DROPPED", status));
     if (code == APPLY && !refused) begin
       delay_now = int'(shadow.delay);
       check_applied();
@@ -1272,6 +1418,9 @@
         || status[CONFIGURED_BIT] != model.configured)
       fail($sformatf("STATUS 0x%08h, expected ARMED %0d CONFIGURED %0d and neither BUSY nor SWEEPING", status,
                      model.armed, model.configured));
+    if (status[DROPPED_BIT] != model.dropped)
+      fail($sformatf("STATUS 0x%08h, expected DROPPED %0d", status, model.dropped));
+    check_dropped_rule(int'(model.dropped));
   endtask
 
   // every word of the 4 KB window, with the unit quiet
@@ -1284,9 +1433,8 @@
     if (address == ID)
       value = ID_VALUE;
     else if (address == STATUS) begin
-      value[ARMED_BIT] = model.armed;
-      value[CONFIGURED_BIT] = model.configured;
-      care = 32'h0000_070F;
+      value = model.status_snapshot();
+      care = 32'h0004_070F;
     end
     else if (address >= PIN_MASK && address < PIN_MASK + 12'h010) begin
       value = {16'b0, shadow.pin_mask[s]};
@@ -1451,6 +1599,17 @@
     $display("buffer: %0d records written with drain_ready low, %0d held in the FIFOs", written, model.fifo_total());
   endtask
 
+  // a four-site burst that drops records on every site, with capture armed
+  task automatic drops_on_every_site();
+    gen_sites = 4'hF;
+    gen_period = 1;
+    run_traffic(GEN_BURST, 50);
+    wait_quiet(50us);
+    for (int s = 0; s < 4; s++)
+      if (model.drops_register(s) == 0)
+        fail($sformatf("site %0d dropped nothing in the four-site burst", s));
+  endtask
+
   // tests
 
   task automatic test_workload();
@@ -1466,7 +1625,10 @@
     gen_valid_percent = 100;
     gen_rate = 0.55;
     gen_burst = 24.0;
-    run_traffic(GEN_WORKLOAD, 4000);
+    start_traffic(GEN_WORKLOAD, 4000);
+    while (model.edge_count <= gen_last)
+      check_dropped_rule(-1);
+    finish_traffic();
     cycles = gen_last - gen_first + 1;
     figure = real'(gen_vectors) / (4.0 * real'(cycles));
     $display("workload: %0d vectors over %0d cycles, %0d with new bits, %0d records dropped", gen_vectors, cycles,
@@ -1553,6 +1715,161 @@
     wait_quiet(100us);
     finish_with_dump();
     read_window();
+
+    // each site alone with the buffer full, so a drop writes no FIFO entry
+    arm_capture();
+    drain_mode = DRAIN_LOW;
+    fill_buffer(1, model.capacity);
+    if (model.in_buffer != model.capacity || model.fifo_total() != 0)
+      fail($sformatf("buffer holds %0d of %0d with %0d in FIFOs", model.in_buffer, model.capacity, model.fifo_total()));
+    for (int s = 0; s < 4; s++)
+      full_drops_alone(s);
+
+    // the sticky pins are known again only after a clear with no traffic
+    clear_against_drops();
+    arm_against_drops();
+    command(CLEAR_STICKY);
+    disarm_capture();
+    drain_mode = DRAIN_HIGH;
+    wait_quiet(100us);
+    check_counters();
+  endtask
+
+  task automatic full_drops_alone(input int site);
+    int vectors;
+    command(CLEAR_STICKY);
+    check_dropped_rule(0);
+    vectors = model.RECORD_FIFO_DEPTH - model.fifo_count[site] + 2;
+    gen_site = site;
+    gen_period = 1;
+    run_traffic(GEN_SINGLE, vectors);
+    #(STATUS_SETTLE);
+    for (int s = 0; s < 4; s++)
+      expect_register(DROPS + 12'(4 * s), model.drops_register(s), '1, $sformatf("DROPS%0d after site %0d dropped", s,
+                      site));
+    for (int s = 0; s < 4; s++)
+      if ((s == site) != (model.drops_full[s] != 0) || model.drops_burst[s] != 0)
+        fail($sformatf("site %0d: %0d FULL and %0d BURST drops while site %0d dropped alone", s, model.drops_full[s],
+                       model.drops_burst[s], site));
+    check_dropped_rule(1);
+
+    // DROPPED is read-only
+    write_ok(STATUS, 32'h0004_0000);
+    check_dropped_rule(1);
+    $display("full: site %0d alone dropped %0d records into its full FIFO", site, model.drops_full[site]);
+  endtask
+
+  // Clear sticky written into a run of drops that stops a cycle later each time, counted from an hclk edge
+  // four cycles before the write, so that the clear acts after the last drop, with it, or before further ones.
+  // The DROPS registers read afterwards tell the model the edge at which it acted.
+  task automatic clear_against_drops();
+    int met;
+    int after;
+    int later;
+    met = 0;
+    after = 0;
+    later = 0;
+    for (int site = 0; site < 4; site++)
+      for (int lead = 3; lead < 8; lead++)
+        clear_during_drops(site, lead, met, after, later);
+    $display("clear sticky against drops: %0d with the last drop in its cycle, %0d after the last drop, %0d before it",
+             met, after, later);
+    if (met == 0 || after == 0 || later == 0)
+      fail("clear sticky against drops left one of its three cases untried");
+  endtask
+
+  // Arm written while a site whose FIFO is full gets new bits in every cycle, and STATUS read back to
+  // back from the write on. Records are dropped only once capture is armed, so no read may show DROPPED
+  // without ARMED. The model cannot tell the edge at which arm acts, so it arms at the write, and its
+  // counts and DROPPED are not compared until the clear with no traffic that follows.
+  task automatic arm_against_drops();
+    logic [31:0] status;
+    int together;
+    together = 0;
+    dropped_unknown = 1;
+    gen_site = 0;
+    gen_period = 1;
+    start_traffic(GEN_SINGLE, 1000000);
+    for (int trial = 0; trial < 12; trial++) begin
+      disarm_capture();
+      repeat (20)
+        @(posedge clk_pat);
+      command(CLEAR_STICKY);
+      void'(model.command_arm());
+      bus_queue.delete();
+      bus_queue.push_back(write_of(command_register(ARM), '0));
+      for (int i = 0; i < 16; i++)
+        bus_queue.push_back(read_of(STATUS));
+      bus_call(1);
+      if (bus_error[0])
+        fail("arm against drops got ERROR");
+      for (int i = 1; i < bus_data.size(); i++) begin
+        if (bus_data[i][DROPPED_BIT] && !bus_data[i][ARMED_BIT])
+          fail($sformatf("STATUS 0x%08h in read %0d after arm shows DROPPED without ARMED", bus_data[i], i));
+        if (bus_data[i][DROPPED_BIT] && bus_data[i][ARMED_BIT] && !bus_data[i - 1][ARMED_BIT])
+          together++;
+      end
+      if (!bus_data[16][ARMED_BIT] || !bus_data[16][DROPPED_BIT])
+        fail($sformatf("STATUS 0x%08h 640 ns after arm, expected ARMED and DROPPED", bus_data[16]));
+      wait_not_busy(COMMAND_LIMIT, status);
+    end
+    disarm_capture();
+    gen_mode = GEN_IDLE;
+    repeat (20)
+      @(posedge clk_pat);
+    command(CLEAR_STICKY);
+    dropped_unknown = 0;
+    $display("arm against drops: ARMED and DROPPED rose in one read %0d times of 12", together);
+  endtask
+
+  task automatic clear_during_drops(input int site, input int lead, inout int met, inout int after, inout int later);
+    logic [31:0] status;
+    longint clear_edge;
+    int counted;
+    gen_site = site;
+    gen_period = 1;
+    start_traffic(GEN_SINGLE, 1000000);
+    wait (model.edge_count > gen_first + 10);
+    clear_in_flight = 1;
+    model.open_clear_window();
+    bus_queue.delete();
+    for (int i = 0; i < 3; i++) begin
+      bus_queue.push_back(write_of(command_register(CLEAR_STICKY), '0));
+      bus_queue[i].trans = HTRANS_IDLE;
+    end
+    bus_queue.push_back(write_of(command_register(CLEAR_STICKY), '0));
+    fork
+      bus_call(1);
+      begin
+        // three IDLE transfers put the write's address phase four hclk cycles after this edge
+        @(posedge hclk);
+        repeat (lead)
+          @(posedge clk_pat);
+        #(1ns);
+        gen_last = model.edge_count - 1;
+      end
+    join
+    if (bus_error[3])
+      fail("clear sticky against drops got ERROR");
+    wait_not_busy(COMMAND_LIMIT, status);
+    model.close_clear_window();
+    finish_traffic();
+    #(STATUS_SETTLE);
+    check_dropped_rule(-1);
+    clear_edge = model.settle_clear(rule_drops);
+    clear_in_flight = 0;
+    counted = 0;
+    for (int s = 0; s < 4; s++)
+      counted += int'(rule_drops[s][15:0]) + int'(rule_drops[s][31:16]);
+    if (clear_edge >= 0 && model.clear_met_drop && counted == 1)
+      met++;
+    if (clear_edge >= 0 && counted == 0)
+      after++;
+    if (clear_edge >= 0 && counted > 1)
+      later++;
+    if (rule_dropped != (counted != 0))
+      fail($sformatf("clear sticky against drops on site %0d, lead %0d: DROPPED %0d with %0d drops counted", site, lead,
+                     rule_dropped, counted));
   endtask
 
   // The vector whose record a site drops first in a four-site burst from vector 0, with the round robin's
@@ -1657,6 +1974,27 @@
     wait_quiet(50us);
     check_counters();
     finish_with_dump();
+
+    // BURST drops on one site at a time, the others setting new bits in every eighth cycle
+    arm_capture();
+    for (int s = 0; s < 4; s++)
+      burst_drops_alone(s);
+    disarm_capture();
+  endtask
+
+  task automatic burst_drops_alone(input int site);
+    command(CLEAR_STICKY);
+    check_dropped_rule(0);
+    for (int s = 0; s < 4; s++)
+      gen_site_period[s] = s == site ? 1 : 8;
+    run_traffic(GEN_RATES, 120);
+    wait_quiet(50us);
+    check_counters();
+    for (int s = 0; s < 4; s++)
+      if ((s == site) != (model.drops_burst[s] != 0) || model.drops_full[s] != 0)
+        fail($sformatf("site %0d: %0d FULL and %0d BURST drops while site %0d dropped alone", s, model.drops_full[s],
+                       model.drops_burst[s], site));
+    $display("burst: site %0d alone dropped %0d records", site, model.drops_burst[site]);
   endtask
 
   // fail records in every pipeline stage when disarm acts, and the dump written as soon as disarm is idle
@@ -1756,6 +2094,7 @@
     int loose_before;
     settings = plain_settings(17);
     bring_up(settings);
+    drops_on_every_site();
 
     // mid-traffic, with drain_ready low and a record offered
     drain_mode = DRAIN_HIGH;
@@ -1774,11 +2113,25 @@
     old_before = model.old_taken;
     // vectors keep coming through the reset and after it, all ignored
     assert_pattern_reset();
-    repeat (20)
-      @(posedge clk_pat);
+    fork
+      repeat (20)
+        @(posedge clk_pat);
+      begin
+        read_status(status);
+        if (!status[DROPPED_BIT])
+          fail($sformatf("STATUS 0x%08h during a pattern reset lost DROPPED", status));
+      end
+    join
     @(negedge clk_pat);
     #(1ns);
     release_pattern_reset();
+    fork
+      begin
+        @(posedge hclk);
+        #(1ns);
+        statuses_after_pattern_reset(1);
+      end
+    join_none
     force_vector();
     repeat (20)
       @(posedge clk_pat);
@@ -1862,6 +2215,69 @@
     run_traffic(GEN_ALIGN, 150);
     run_traffic(GEN_WORKLOAD, 400);
     finish_with_dump();
+
+    reset_with_drops(plain_settings(4));
+  endtask
+
+  // A pattern reset at another phase of the status refresh each time, with drops counted. The copies
+  // keep DROPPED and the counts of one snapshot while the domain is held in reset.
+  task automatic reset_with_drops(input settings_t settings);
+    for (int trial = 0; trial < 6; trial++) begin
+      sweep(CLEAR);
+      apply_settings(settings);
+      arm_capture();
+      drops_on_every_site();
+      disarm_capture();
+      check_dropped_rule(1);
+      @(posedge hclk);
+      #(1ns + trial * 29ns);
+      assert_pattern_reset();
+      check_dropped_rule(1);
+      check_dropped_rule(1);
+      @(negedge clk_pat);
+      #(1ns);
+      release_pattern_reset();
+      @(posedge hclk);
+      #(1ns);
+      statuses_after_pattern_reset(0);
+      check_reset_state(int'(settings.delay));
+    end
+  endtask
+
+  int statuses_requests = 0;
+  int statuses_served = 0;
+  bit statuses_armed;
+
+  // STATUS read back to back from the first cycle after a pattern reset ends. Before the reset the
+  // unit was configured, with drops counted, and after it neither, so a read that shows CONFIGURED and
+  // DROPPED apart mixes two snapshots. armed_before tells whether ARMED goes with them.
+  task automatic statuses_after_pattern_reset(input bit armed_before);
+    statuses_armed = armed_before;
+    statuses_requests++;
+    wait (statuses_served == statuses_requests);
+  endtask
+
+  always begin
+    wait (statuses_requests != statuses_served);
+    statuses_after_pattern_reset_body(statuses_armed);
+    statuses_served++;
+  end
+
+  task automatic statuses_after_pattern_reset_body(input bit armed_before);
+    logic [31:0] status;
+    bus_queue.delete();
+    for (int i = 0; i < 16; i++)
+      bus_queue.push_back(read_of(STATUS));
+    bus_call(0);
+    foreach (bus_data[i]) begin
+      status = bus_data[i];
+      if (status[CONFIGURED_BIT] != status[DROPPED_BIT] || (status[ARMED_BIT] && !armed_before)
+          || (armed_before && status[ARMED_BIT] != status[DROPPED_BIT]))
+        fail($sformatf("STATUS 0x%08h in read %0d after a pattern reset mixes two snapshots", status, i));
+    end
+    if (bus_data[15][DROPPED_BIT])
+      fail($sformatf("STATUS 0x%08h %0.0f ns after a pattern reset still shows DROPPED", bus_data[15],
+                     (bus_time[15] - bus_time[0]) / 1ns));
   endtask
 
   // every pin of every site failing at the next sample edge; the driver takes over at the falling edge after it
@@ -1891,7 +2307,7 @@
     logic [31:0] status;
     #(STATUS_SETTLE);
     read_status(status);
-    if (status[ARMED_BIT] || status[CONFIGURED_BIT] || status[SWEEPING_BIT])
+    if (status[ARMED_BIT] || status[CONFIGURED_BIT] || status[SWEEPING_BIT] || status[DROPPED_BIT])
       fail($sformatf("STATUS 0x%08h after a pattern reset", status));
     check_applied();
     expect_register(DELAY, shadow_delay, 32'h3F, "DELAY shadow after a pattern reset");
@@ -1967,6 +2383,27 @@
     // the words whose dumps were discarded read as cleared or intact, cleared ones first
     sweep(DUMP);
     check_counters();
+
+    // alone with drops counted, and read in the first cycle after it
+    arm_capture();
+    drops_on_every_site();
+    disarm_capture();
+    check_dropped_rule(1);
+    @(negedge clk_drain);
+    #(3ns);
+    assert_drain_reset();
+    repeat (6)
+      @(negedge clk_drain);
+    release_drain_reset();
+    @(posedge hclk);
+    #(1ns);
+    check_dropped_rule_now(1);
+    for (int s = 0; s < 4; s++)
+      if (rule_drops[s] != model.drops_register(s))
+        fail($sformatf("DROPS%0d reads 0x%08h after a drain reset, expected 0x%08h", s, rule_drops[s],
+                       model.drops_register(s)));
+    #(STATUS_SETTLE);
+    check_counters();
   endtask
 
   task automatic test_reset_ahb();
@@ -2079,6 +2516,58 @@
     arm_capture();
     run_traffic(GEN_WORKLOAD, 500);
     finish_with_dump();
+
+    ahb_reset_with_drops();
+  endtask
+
+  // alone with drops counted: DROPPED reads zero until the first refresh
+  task automatic ahb_reset_with_drops();
+    int first_set;
+    arm_capture();
+    drops_on_every_site();
+    disarm_capture();
+    check_dropped_rule(1);
+    @(posedge hclk);
+    #(7ns);
+    hresetn = 0;
+    shadow = '0;
+    repeat (3)
+      @(posedge hclk);
+    #(1ns);
+    bus_queue.delete();
+    for (int i = 0; i < 16; i++)
+      bus_queue.push_back(read_of(STATUS));
+    fork
+      begin
+        @(posedge hclk);
+        #(1ns);
+        hresetn = 1;
+      end
+      begin
+        @(posedge hclk);
+        #(1ns);
+        bus_run();
+      end
+    join
+    first_set = -1;
+    foreach (bus_data[i]) begin
+      if (bus_error[i])
+        fail($sformatf("STATUS read %0d after hresetn got ERROR", i));
+      if (bus_data[i][DROPPED_BIT] && first_set < 0)
+        first_set = i;
+      if (first_set >= 0 && !bus_data[i][DROPPED_BIT])
+        fail($sformatf("STATUS.DROPPED fell again in read %0d after hresetn", i));
+    end
+    if (first_set == 0)
+      fail("STATUS.DROPPED reads 1 in the first cycle after hresetn");
+    if (first_set < 0)
+      fail("STATUS.DROPPED never read 1 after hresetn");
+    else
+      $display("hresetn: STATUS.DROPPED reads 0 until read %0d, which returned %0.0f ns after the release", first_set,
+               (bus_time[first_set] - ahb_release) / 1ns);
+    check_dropped_rule(1);
+    wait_channel_idle();
+    check_counters();
   endtask
 
   task automatic test_commands();
@@ -2211,6 +2700,8 @@
         bus_queue.push_back(write_of(command_register(codes[i]), '0));
         bus_queue.push_back(read_of(STATUS));
       end
+      if (codes[first] == CLEAR_STICKY)
+        clear_in_flight = 1;
       bus_call(1);
       if (bus_error[0])
         fail($sformatf("command %0d got ERROR with the channel idle", codes[first]));
