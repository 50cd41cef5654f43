--- a/tb/rrc_harness.sv
+++ b/tb/rrc_harness.sv
@@ -77,6 +77,8 @@
   int         reported = 0;
   real        watchdog_us = 200.0;
   int         verbose = 0;
+  int         limit_override = -1;  // +ref_miss_limit=N written after every power-on
+  bit [31:0]  digest = 0;
   bit [31:0]  value_scratch;
 
   assign scan_mode = 1'b0;
@@ -123,6 +125,7 @@
   bit     every_edge [GROUPS] = '{0, 0, 0, 0};
   real    next_time [GROUPS] = '{0.0, 0.0, 0.0, 0.0};
   real    release_time [GROUPS] = '{0.0, 0.0, 0.0, 0.0};
+  real    rx_release_time [GROUPS] = '{0.0, 0.0, 0.0, 0.0};
   bit     dropped_possible [GROUPS] = '{0, 0, 0, 0};
   bit     dropped_certain [GROUPS] = '{0, 0, 0, 0};
   int     drops_floor [GROUPS] = '{0, 0, 0, 0};  // DROP_COUNT last read since a clear
@@ -147,15 +150,16 @@
     // with the design's gated clocks can move them by a cycle.
     always @(posedge clock) begin
       // vector at the pins on this edge
+      // A vector during the group's own rx reset counts nothing. One while
+      // the core alone is in reset, with the rx side long out of it, must
+      // show as dropped, and one in the restart hold after a reset may.
       if (valid && core_live) begin
         if (rx_reset_level[g] && core_rst_n) begin
           model.push_vector(g, data);
           if ($realtime - release_time[g] < 400.0) dropped_possible[g] = 1;
-        end else begin
+        end else if (rx_reset_level[g]) begin
           dropped_possible[g] = 1;
-          // A vector that arrives during an rx reset, with the core long out
-          // of reset, must show as dropped.
-          if (core_rst_n && $realtime - core_rise_time > 1000.0) dropped_certain[g] = 1;
+          if ($realtime - rx_release_time[g] > 100.0) dropped_certain[g] = 1;
         end
       end
 
@@ -252,6 +256,7 @@
   task automatic rx_reset_release(int group);
     rx_reset_level[group] = 1'b1;
     release_time[group] = $realtime;
+    rx_release_time[group] = $realtime;
     model.group_released(group);
   endtask
 
@@ -315,6 +320,7 @@
 
   bit bank_unknown = 0;
   int commands_taken = 0;
+  longint command_cycle = 0;  // core cycle in which the last command was taken
 
   initial begin
     retry_valid = 1'b0;
@@ -359,12 +365,15 @@
     end
     retry_valid = 1'b0;
     retry_data = test_random.next();
+    if (count > 16) $display("retry command 0x%08h waited %0d core cycles for retry_ready", command, count);
   endtask
 
   // AXI4-LITE MASTER
 
   bit write_busy = 0;
   bit read_busy = 0;
+  int accepted_sizes [GROUPS];  // vectors at the pins in the cycle a write completed
+  longint accepted_cycle;       // core cycle of that completing edge
 
   initial begin
     axi_awvalid = 1'b0;
@@ -421,9 +430,19 @@
 
   // Order 0 sends address and data together, 1 the address first, 2 the
   // data first. An access that a cfg reset cuts off returns with done low.
+  // With `model_state` 0 or 1 the model takes the write on the edge that
+  // completes it, where it reaches the core, since the response may come
+  // much later.
   task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int order, bit now,
-                           output bit [1:0] response, output bit done);
+                           output bit [1:0] response, output bit done, input int model_state = -1,
+                           output bit [1:0] model_response, output bit landed);
     int count;
+    bit address_taken;
+    bit data_taken;
+    address_taken = 0;
+    data_taken = 0;
+    landed = 0;
+    model_response = 0;
     while (write_busy) cfg_edge();
     write_busy = 1;
     done = 0;
@@ -439,11 +458,25 @@
       axi_wstrb = strobe;
     end
     axi_bready = axi_random.chance(70);
+    foreach (accepted_sizes[g]) accepted_sizes[g] = model.epochs[g].size();
     count = 0;
     forever begin
       cfg_edge();
       count++;
       if (!cfg_rst_n) break;
+      if ((axi_awvalid && cfg_awvalid && cfg_awready === 1'b1) || (axi_wvalid && cfg_wvalid && cfg_wready === 1'b1)) begin
+        foreach (accepted_sizes[g]) accepted_sizes[g] = model.epochs[g].size();
+        accepted_cycle = core_cycle;
+      end
+      if (axi_awvalid && cfg_awvalid && cfg_awready === 1'b1) address_taken = 1;
+      if (axi_wvalid && cfg_wvalid && cfg_wready === 1'b1) data_taken = 1;
+      if (address_taken && data_taken && !landed) begin
+        landed = 1;
+        if (model_state >= 0) begin
+          foreach (accepted_sizes[g]) model.arrival[g] = accepted_sizes[g];
+          model_response = model.write_register(address, data, strobe, model_state == 1);
+        end
+      end
       if (cfg_awvalid && cfg_awready === 1'b1) begin
         axi_awvalid = 1'b0;
         if (order == 1) begin
@@ -529,13 +562,19 @@
     bit [1:0] response;
     bit [1:0] expected;
     bit done;
+    bit landed;
     real start;
     int state;
     start = $realtime;
     if (order < 0) order = axi_random.range(0, 2);
-    axi_write(address, data, strobe, order, now, response, done);
-    if (!done) return;
     state = core_state(start);
+    axi_write(address, data, strobe, order, now, response, done, (state == 2) ? -1 : state, expected, landed);
+    if (!done) return;
+
+    // A write taken on the edge that raised it is not seen completing, so
+    // the model takes it with its response.
+    if (!landed && state != 2) expected = model.write_register(address, data, strobe, state == 1);
+    foreach (accepted_sizes[g]) model.arrival[g] = accepted_sizes[g];
     if (state == 2) begin
       if (response == OKAY) begin
         expected = model.write_register(address, data, strobe, 0);
@@ -545,7 +584,6 @@
       end
       return;
     end
-    expected = model.write_register(address, data, strobe, state == 1);
     if (response != expected) begin
       fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, expected));
     end
@@ -643,6 +681,8 @@
                    $signed(core_det_data[15:8]), $signed(core_det_data[71:64]), $signed(core_det_data[135:128]));
         end
         words_seen++;
+        digest = {digest[30:0], digest[31]} ^ {16'd0, core_det_index};
+        for (int k = 0; k < 8; k++) digest = digest ^ core_det_data[32*k +: 32];
         last_transfer = core_cycle;
         if (burst_on) begin
           if (burst_first < 0) burst_first = core_cycle;
@@ -660,6 +700,7 @@
       if (core_retry_valid && core_retry_ready === 1'b1) begin
         model.command(core_retry_data, core_det_valid === 1'b1 && !core_det_ready, bank_unknown);
         commands_taken++;
+        command_cycle = core_cycle;
       end
     end
   end
@@ -793,13 +834,14 @@
     #2.9;
     core_reset_release();
     core_cycles(16);
+    if (limit_override >= 0) reg_write(12'h044, limit_override);
   endtask
 
   task automatic configure(bit [31:0] ctrl, bit [31:0] sync, bit [31:0] window, bit [31:0] references);
     reg_write(12'h004, ctrl);
     reg_write(12'h008, sync);
     reg_write(12'h00C, window);
-    reg_write(12'h010, references);
+    reg_write(12'h010, references | 32'h0000_8888);
   endtask
 
   function automatic bit [31:0] coef_word(int tap0, int tap1, int tap2);
@@ -854,7 +896,7 @@
   task automatic stop_mid(int length);
     int mark;
     for (int g = 0; g < GROUPS; g++) begin
-      mark = tapes[g].next_mark(model.cfg.ref_lane[g], tape_position[g] + 4);
+      mark = tapes[g].next_mark(model.reference_lane(g), tape_position[g] + 4);
       if (mark < 0) mark = tape_position[g];
       tape_stop[g] = mark + length / 2;
       if (tape_stop[g] > tapes[g].length) tape_stop[g] = tapes[g].length;
@@ -967,8 +1009,19 @@
     check_delivered(where);
     check_faults(where);
     check_offsets(where);
-    expect_field(12'h028, 32'hFFFF, model.miss_count(), {where, ": MISS_COUNT"});
-    expect_field(12'h018, 32'h6, register_value(12'h018), {where, ": STATUS"});
+    check_moves(where);
+  endtask
+
+  // Counts and reference lanes of a quiet point against the model.
+  task automatic check_moves(string where);
+    bit [31:0] value;
+    reg_read(12'h028, value);
+    if (!model.miss_count_allowed(value[15:0])) begin
+      fail($sformatf("%s: MISS_COUNT is %0d, expected %0d", where, value[15:0], model.miss_count()));
+    end
+    expect_field(12'h018, 32'hF6, register_value(12'h018), {where, ": STATUS"});
+    reg_read(12'h010, value);
+    reg_read(12'h048, value);
   endtask
 
   // TESTS
@@ -1105,7 +1158,7 @@
     plain_tapes(5200, 100, 512, 10, references);
     power_on();
     reg_write(12'h004, 32'h0000_1030);
-    reg_write(12'h010, 32'h0000_6420);
+    reg_write(12'h010, 32'h0000_ECA8);
     random_coefficients(1);
     start_streams();
     send_command(retry_command(OP_READ, 16'h0700));
@@ -1138,7 +1191,7 @@
 
   task automatic reset_after_mark(int group);
     int mark;
-    mark = tapes[group].next_mark(model.cfg.ref_lane[group], tape_position[group] + 1);
+    mark = tapes[group].next_mark(model.reference_lane(group), tape_position[group] + 1);
     wait_position(group, mark + 3);
     #(0.37 * period_ns);
   endtask
@@ -1238,7 +1291,7 @@
     set_clocks(RX_100, RX_58, 12.5, 15.0);
     plain_tapes(9000, 100, 64, 6, references);
     power_on();
-    reg_write(12'h010, 32'h0000_3210);
+    reg_write(12'h010, 32'h0000_BA98);
     random_coefficients(1);
     start_streams();
     send_command(retry_command(OP_READ, 16'h0040));
@@ -1591,8 +1644,8 @@
     wait_position(0, 100 + 25 * 64);
     settle("first read", 64);
 
-    step("reread seeded from slot 3 with lane 1 as the reference of group 1, the groups starting at different times");
-    reg_write(12'h010, 32'h0000_4311);
+    step("reread seeded from slot 3 after the host moved the reference of group 1 to lane 1, the groups starting at different times");
+    reg_write(12'h010, 32'h0000_0090);
     rewind(copy_to);
     send_command(retry_command(OP_READ, 16'h0304, 1, 1, 3));
     start_stream(0);
@@ -1670,9 +1723,8 @@
 
   task automatic read_all(string where);
     bit [31:0] value;
-    for (int address = 0; address <= 12'h040; address += 4) reg_read(12'(address), value);
+    for (int address = 0; address <= 12'h04C; address += 4) reg_read(12'(address), value);
     for (int t = 0; t < TRACKS; t++) reg_read(12'h100 + 12'(4 * t), value);
-    reg_read(12'h044, value);
     reg_read(12'h0FC, value);
     reg_read(12'h180, value);
     reg_read(12'h280, value);
@@ -1685,11 +1737,13 @@
     bit [31:0] previous;
     bit [31:0] value;
     bit [1:0] response;
+    bit [1:0] model_response;
+    bit landed;
     bit done;
     previous = register_value(12'h008);
     fork
       begin
-        axi_write(12'h008, data, 4'hF, order, 0, response, done);
+        axi_write(12'h008, data, 4'hF, order, 0, response, done, -1, model_response, landed);
         if (done && response == OKAY) void'(model.write_register(12'h008, data, 4'hF, 0));
       end
       begin
@@ -1698,7 +1752,7 @@
         cfg_reset_pulse();
       end
     join
-    reg_write(12'h010, 32'h0000_1230 + 32'(edges), 4'hF, 0, 1);
+    reg_write(12'h010, 32'h0000_9AB8 + 32'(edges), 4'hF, 0, 1);
     axi_read(12'h008, 0, value, response, done);
     if (value == (data & 32'h001F_FFFF)) void'(model.write_register(12'h008, data, 4'hF, 0));
     else if (value != previous) fail($sformatf("SYNC reads 0x%08h after a cut write, neither 0x%08h nor the new value", value, previous));
@@ -1746,7 +1800,7 @@
     end
 
     step("unlisted and read-only addresses ignore writes");
-    reg_write(12'h044, 32'hFFFF_FFFF);
+    reg_write(12'h04C, 32'hFFFF_FFFF);
     reg_write(12'h000, 32'h0);
     reg_write(12'h024, 32'hFFFF_FFFF);
     reg_write(12'h204, 32'hFFFF_FFFF);
@@ -1967,6 +2021,675 @@
     reg_read(12'h020, value_scratch);
   endtask
 
+  // REFERENCE MOVES
+
+  // Marks of one lane on codewords `from` to `to` of a tape of S-sample
+  // codewords that starts at `first`.
+  task automatic place_lane(int group, int lane, int first, int length, int from, int to, int skew);
+    for (int k = from; k <= to; k++) tapes[group].place_mark(lane, first + k * length + skew, 16'hF0A5);
+  endtask
+
+  task automatic expect_lanes(int lane0, int lane1, int lane2, int lane3, string where);
+    expect_field(12'h010, 32'hFFFF, {16'd0, 4'(lane3), 4'(lane2), 4'(lane1), 4'(lane0)}, {where, ": REF"});
+  endtask
+
+  task automatic expect_moves(int count, bit [3:0] moved, string where);
+    expect_field(12'h048, 32'hFFFF, count, {where, ": MOVE_COUNT"});
+    expect_field(12'h018, 32'hF0, {24'd0, moved, 4'd0}, {where, ": STATUS.ref_moved"});
+  endtask
+
+  // A reference head that dies in mid-read, one that misses three codewords,
+  // a group that falls silent, then reads that start with a dead reference,
+  // with SEED 0 and with SEED 1 from a slot stored after a move.
+  task automatic test_ref_death();
+    int references [GROUPS] = '{0, 3, 0, 5};
+    int skews [GROUPS][LANES] = '{'{0, 4, -3, 2, -5, 6, 1, -2}, '{-5, 4, -2, 0, 6, -7, 3, 1},
+                                  '{0, -9, -4, 2, 7, 11, -6, 5}, '{3, -4, 5, -6, 2, 0, -1, 4}};
+    int first = 100;
+    int region_b;
+    int region_c;
+    new_tapes(first + 64 * 50 + 200);
+    region_b = first + 64 * 25 + 20;
+    region_c = region_b + 64 * 12 + 20;
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        // region A
+        if (g == 0 && i == 0) begin
+          place_lane(g, i, first, 64, 0, 5, skews[g][i]);
+          place_lane(g, i, first, 64, 9, 23, skews[g][i]);
+        end else if (g == 1 && i == 3) begin
+          place_lane(g, i, first, 64, 0, 7, skews[g][i]);
+        end else if (g == 2) begin
+          place_lane(g, i, first, 64, 0, 9, skews[g][i]);
+          place_lane(g, i, first, 64, 16, 23, skews[g][i]);
+        end else begin
+          place_lane(g, i, first, 64, 0, 23, skews[g][i]);
+        end
+        // regions B and C: group 1 keeps lane 3 dead, group 2 starts with
+        // lane 0 dead and, in C, lane 3 as well
+        if (!(g == 1 && i == 3) && !(g == 2 && i == 0)) place_lane(g, i, region_b, 64, 0, 10, skews[g][i]);
+        if (!(g == 1 && i == 3) && !(g == 2 && (i == 0 || i == 3))) place_lane(g, i, region_c, 64, 0, 11, skews[g][i]);
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.6, 11.3, 12.1);
+    power_on();
+    configure(32'h0000_1200, 32'h0010_F0A5, 32'h10, 32'h0000_5030);
+    random_coefficients(1);
+
+    step("group 1's reference dies at codeword 8, group 0's misses three, group 2 is silent for six");
+    expect_field(12'h044, 32'hF, 4, "REF_MOVE after reset");
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0100, 1, 1, 9));
+    wait_position(0, first + 64 * 21);
+    settle("reference death", 64);
+    expect_lanes(0, 2, 0, 5, "reference death");
+    expect_moves(1, 4'b0010, "reference death");
+    reg_write(12'h018, 32'h20);
+    expect_field(12'h018, 32'hF0, 0, "STATUS.ref_moved after W1C");
+
+    step("a read with SEED 0 whose group 2 reference is dead from the command on");
+    send_command(retry_command(OP_READ, 16'h0200));
+    rewind(region_b - 40);
+    start_streams();
+    wait_position(0, region_b + 64 * 9);
+    settle("dead with SEED 0", 64);
+    expect_lanes(0, 2, 3, 5, "dead with SEED 0");
+    expect_moves(2, 4'b0100, "dead with SEED 0");
+
+    step("a read with SEED 1 from a slot stored after the move, group 2 dead again on its lane in force");
+    send_command(retry_command(OP_READ, 16'h0300, 1, 1, 4));
+    rewind(region_c - 40);
+    start_streams();
+    wait_position(0, region_c + 64 * 10);
+    settle("dead with SEED 1", 64);
+    expect_lanes(0, 2, 7, 5, "dead with SEED 1");
+    expect_moves(3, 4'b0100, "dead with SEED 1");
+  endtask
+
+  // A dead reference when the read restarts after an rx reset, and misses
+  // carried through a resynchronization. Then REF_MOVE written in mid-read.
+  task automatic test_ref_resync();
+    int references [GROUPS] = '{1, 4, 0, 6};
+    int skews [LANES] = '{-6, 0, 5, -3, 2, 7, 0, -1};
+    int first = 100;
+    int count = 48;
+    int mark;
+    int previous;
+    longint released;
+    new_tapes(first + 64 * (count + 2));
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        if (g == 1 && i == 4) place_lane(g, i, first, 64, 0, 9, 0);
+        else if (g == 3 && i == 6) place_lane(g, i, first, 64, 0, 19, 0);
+        else if (g == 2 && i == 0) place_lane(g, i, first, 64, 0, 31, 0);
+        else place_lane(g, i, first, 64, 0, count - 1, skews[(i + g) % LANES] - ((i == references[g]) ? skews[(i + g) % LANES] : 0));
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.4, 11.0, 11.7);
+    power_on();
+    configure(32'h0000_1000, 32'h0010_F0A5, 32'h10, 32'h0000_6041);
+    random_coefficients(1);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0700));
+
+    step("rx reset of group 1, whose reference is dead once its stream resumes");
+    previous = model.restarts;
+    tape_stop[1] = first + 64 * 8 + 32;
+    wait (tape_position[1] >= tape_stop[1]);
+    do rx_edge(1); while (rx_valid_now(1));
+    rx_reset_pulse(1);
+    #600.0;
+    tape_position[1] = first + 64 * 10 - 40;
+    start_stream(1);
+    wait_restarts(previous + 1);
+    wait_words(2 * 64);
+
+    step("group 3's reference dies at codeword 20, and group 0's rx reset two codewords later");
+    previous = model.restarts;
+    mark = first + 64 * 22 + 32;
+    tape_stop[0] = mark;
+    wait (tape_position[0] >= tape_stop[0]);
+    do rx_edge(0); while (rx_valid_now(0));
+    rx_reset_pulse(0);
+    released = core_cycle;
+    #600.0;
+    start_stream(0);
+    wait_restarts(previous + 1);
+    // Group 3 carries M = 3 and moves at its first counted period. Had the
+    // resynchronization cleared M, three more periods of 64 vectors at 11.7 ns
+    // (about 260 core cycles) would pass first.
+    $display("restart %0d core cycles after the release of group 0", core_cycle - released);
+    if (core_cycle - released > 450) fail("the restart took too long for misses carried through the resynchronization");
+    wait_position(0, first + 64 * 28);
+    settle("resynchronizations", 64);
+    check_resyncs("resynchronizations", 2, 12);
+    expect_lanes(1, 0, 0, 3, "resynchronizations");
+    expect_moves(2, 4'b1010, "resynchronizations");
+
+    step("REF_MOVE 0 while group 2's reference dies, then 4 in mid-read");
+    reg_write(12'h044, 0);
+    reg_write(12'h040, 1);
+    start_streams();
+    wait_position(0, first + 64 * 37);
+    settle("no moves", 64);
+    expect_lanes(1, 0, 0, 3, "no moves");
+    expect_field(12'h048, 32'hFFFF, 0, "MOVE_COUNT with REF_MOVE 0");
+    reg_write(12'h044, 4);
+    start_streams();
+    wait_position(0, first + 64 * 46);
+    settle("REF_MOVE in mid-read", 64);
+    expect_lanes(1, 0, 4, 3, "REF_MOVE in mid-read");
+    expect_field(12'h048, 32'hFFFF, 1, "MOVE_COUNT after REF_MOVE 4");
+    check_resyncs("REF_MOVE in mid-read", 0, 0);
+  endtask
+
+  // Lanes near both edges of the window when the reference dies, and a
+  // lagging lane nearest the middle that must not be chosen. Then offsets
+  // more than 255 apart, where the rebase clamps.
+  task automatic test_spread();
+    int skews [LANES] = '{-15, -10, -4, 1, 0, 6, 11, 15};
+    int settled [LANES] = '{-12, -6, 0, 6, 4, 9, 14, 17};
+    int first = 100;
+    int count = 26;
+    int skew;
+    new_tapes(first + 64 * (count + 2));
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        for (int k = 0; k < count; k++) begin
+          if (g != 0) begin
+            tapes[g].place_mark(i, first + 64 * k + ((i == 4) ? 0 : skews[(i + 3 * g) % LANES] / 2), 16'hF0A5);
+            continue;
+          end
+          if (i == 4 && k >= 8) continue;
+          if (i == 3 && k == 9) continue;
+          skew = skews[i];
+          if (i == 3 && k > 9) skew = 3;
+          if (i == 0 && k >= 14) skew = -16;
+          if (i == 7 && k >= 14) skew = 13;
+          tapes[g].place_mark(i, first + 64 * k + skew, 16'hF0A5);
+        end
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.8, 11.9, 12.3);
+    power_on();
+    configure(32'h0000_1001, 32'h0010_F0A5, 32'h10, 32'h0000_0004);
+    random_coefficients(1);
+    step("group 0's lanes from -15 to +15 around lane 4, which dies; lane 3 lags");
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0A00));
+    wait_position(0, first + 64 * (count - 2));
+    settle("spread", 64);
+    expect_lanes(2, 0, 0, 0, "spread");
+    expect_moves(1, 4'b0001, "spread");
+    for (int i = 0; i < LANES; i++) begin
+      if (model.latest_offset(i) != settled[i]) begin
+        fail($sformatf("spread: offset of track %0d is %0d in the model, %0d by hand", i, model.latest_offset(i), settled[i]));
+      end
+    end
+
+    step("S = 256 and MARK_WINDOW 110: a lane left 205 behind, a move 95 ahead clamps it, and a step of 256");
+    idle_bench();
+    new_tapes(100 + 256 * 16);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        for (int k = 0; k < 15; k++) begin
+          if (g >= 2) begin
+            tapes[g].place_mark(i, 100 + 256 * k + i - 3, 16'hF0A5);
+            continue;
+          end
+          // group 1: lane 1 left 205 behind finds its next mark 51 ahead
+          if (g == 1 && i == 0) tapes[g].place_mark(i, 100 + 256 * k + ((k >= 3) ? 105 : 0), 16'hF0A5);
+          if (g == 1 && i == 1) tapes[g].place_mark(i, 100 + 256 * k - 100, 16'hF0A5);
+          if (g == 1 && i > 1) tapes[g].place_mark(i, 100 + 256 * k + ((k >= 3) ? 105 : 0) + i, 16'hF0A5);
+          if (g == 1) continue;
+          if (i == 0 && k < 7) tapes[g].place_mark(i, 100 + 256 * k + ((k >= 3) ? 105 : 0), 16'hF0A5);
+          if (i == 1 && k < 4) tapes[g].place_mark(i, 100 + 256 * k - 100, 16'hF0A5);
+          if (i == 2) tapes[g].place_mark(i, 100 + 256 * k + ((k >= 4) ? 200 : 0), 16'hF0A5);
+        end
+      end
+    end
+    clean_tapes();
+    power_on();
+    configure(32'h0000_1020, 32'h0010_F0A5, 32'd110, 32'h0);
+    random_coefficients(1);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0B00));
+    wait_position(0, 100 + 256 * 14);
+    settle("clamp", 256);
+    expect_lanes(2, 0, 0, 0, "clamp");
+    expect_moves(1, 4'b0001, "clamp");
+    if (model.latest_offset(1) != -256) fail($sformatf("clamp: offset of track 1 is %0d in the model", model.latest_offset(1)));
+    if (model.latest_offset(9) != 51) fail($sformatf("clamp: offset of track 9 is %0d in the model", model.latest_offset(9)));
+  endtask
+
+  // Host REF writes swept over the cycles around each measurement and each
+  // history store of group 1, then rereads seeded from every slot.
+  task automatic test_host_sweep();
+    int skews [LANES] = '{0, 7, -5, 12, -9, 3, 10, -12};
+    int lanes [4] = '{3, 5, 0, 6};
+    int first = 100;
+    int count = 76;
+    int shift;
+    int mark;
+    int previous;
+    int seeds [LANES];
+    bit [31:0] value;
+    new_tapes(first + 64 * (count + 2));
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int k = 0; k < count; k++) begin
+        shift = (g == 1) ? test_random.range(-2, 2) : 0;
+        for (int i = 0; i < LANES; i++) begin
+          tapes[g].place_mark(i, first + 64 * k + shift + ((g == 1) ? skews[i] : skews[(i + g) % LANES] / 3), 16'hF0A5);
+        end
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, RX_100, 11.4, 12.0);
+    power_on();
+    configure(32'h0000_8000, 32'h0010_F0A5, 32'h10, 32'h0);
+    random_coefficients(1);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0400));
+    wait_words(3 * 64);
+
+    step("REF writes of group 1 from 24 samples before to 55 after its reference mark, two per codeword");
+    for (int trial = 0; trial < 40; trial++) begin
+      mark = first + 64 * (4 + trial);
+      wait_position(1, mark - 24 + trial);
+      reg_write(12'h010, 32'h0000_0080 | (32'(lanes[trial%4]) << 4), 4'h1);
+      wait_position(1, mark + 16 + trial);
+      reg_write(12'h010, 32'h0000_0080 | (32'(lanes[(trial+1)%4]) << 4), 4'h1);
+    end
+    wait_position(0, first + 64 * 46);
+    settle("host sweep", 64);
+
+    step("a reread seeded from each of the 16 slots");
+    for (int slot = 0; slot < 16; slot++) begin
+      send_command(retry_command(OP_READ, 16'h0800 + 16'h10 * slot, 1, 1, slot));
+      rewind(first + 64 * 60 - 20);
+      if (slot == 0) start_streams();
+      previous = words_seen;
+      wait_words(64 + 8, 600);
+      if (words_seen - previous < 64 + 8) begin
+        for (int t = 8; t < 16; t++) begin
+          reg_read(12'h200 + 12'(4 * t), value);
+          seeds[t-8] = $signed(value);
+        end
+        fail($sformatf("reread from slot %0d (stored against lane %p) did not start: group 1 holds the offsets %p, the model seeds%s",
+                       slot, model.history_lanes[4*slot+1], seeds, model.kept_offsets(1)));
+      end
+    end
+    settle("seeded rereads", 64);
+  endtask
+
+  // Stale whole-word and byte writes of REF after moves, and REF writes for
+  // group 1 in the cycles in which group 0 moves.
+  task automatic test_stale_ref();
+    int skews [LANES] = '{0, 5, -3, 9, -6, 2, -1, 4};
+    int deaths [3] = '{8, 18, 28};
+    int dead [3] = '{0, 5, 6};
+    int window_offsets [3] = '{0, -2, 1};
+    int first = 100;
+    int count = 42;
+    int close;
+    bit [31:0] stale;
+    new_tapes(first + 64 * (count + 2));
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        if (g == 0 && i == 0) place_lane(g, i, first, 64, 0, deaths[0] - 1, 0);
+        else if (g == 0 && i == 5) place_lane(g, i, first, 64, 0, deaths[1] - 1, skews[i]);
+        else if (g == 0 && i == 6) place_lane(g, i, first, 64, 0, deaths[2] - 1, skews[i]);
+        else place_lane(g, i, first, 64, 0, count - 1, (g == 0) ? skews[i] : skews[(i + g) % LANES] - skews[g]);
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.3, 11.6, 13.1);
+    power_on();
+    configure(32'h0000_1000, 32'h0010_F0A5, 32'h10, 32'h0000_3210);
+    random_coefficients(1);
+    reg_read(12'h010, stale);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0C00));
+
+    step("the stale copy of REF written back whole after the first move");
+    wait_position(0, first + 64 * 13 + 32);
+    reg_write(12'h010, stale);
+    step("a byte write for group 1 that carries group 0's stale lane");
+    reg_write(12'h010, (stale & 32'h0000_0007) | 32'h0000_00C0, 4'h1);
+
+    // The move reaches REF about 14 vectors after the vector that times the
+    // codeword out, a delay of this design that the interface does not give.
+    // A write reaches the core only on every second core cycle, so the two
+    // writes start one vector apart.
+    for (int k = 1; k < 3; k++) begin
+      step($sformatf("group 1 changed by the host in the cycle of group 0's move from lane %0d", dead[k]));
+      close = first + 64 * (deaths[k] + 3) + skews[dead[k]] + window_offsets[k] + 16 + 4 + 1;
+      wait_position(0, close + 10 + k);
+      reg_write(12'h010, 32'h0000_0080 | (32'(k) << 4), 4'h1, 0);
+      $display("REF write complete with %0d vectors of group 0 at the pins, time-out at %0d",
+               accepted_sizes[0], close);
+    end
+    wait_position(0, first + 64 * (count - 2));
+    settle("stale writes", 64);
+    expect_lanes(7, 2, 2, 3, "stale writes");
+    expect_moves(3, 4'b0001, "stale writes");
+  endtask
+
+  // Vectors during an rx reset, during a core reset alone and in the restart
+  // hold after an rx reset.
+  task automatic test_dropped();
+    int references [GROUPS] = '{0, 1, 2, 3};
+    int mark;
+    set_clocks(RX_100, 10.9, 11.5, 12.7);
+    plain_tapes(4600, 100, 64, 5, references);
+    power_on();
+    configure(32'h0000_1000, 32'h0010_F0A5, 32'h10, 32'h0000_3210);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0D00));
+    wait_words(3 * 64);
+
+    step("rx reset of group 2 with vectors while it is low and none after it");
+    tape_stop[2] = tapes[2].next_mark(2, tape_position[2] + 1) + 30;
+    wait (tape_position[2] >= tape_stop[2]);
+    do rx_edge(2); while (rx_valid_now(2));
+    rx_reset_assert(2);
+    #(2 * rx_period[2]);
+    tape_stop[2] = tape_position[2] + 4;
+    next_time[2] = $realtime;
+    #(8 * rx_period[2]);
+    rx_reset_release(2);
+    #600.0;
+    start_stream(2);
+    wait_restarts(1);
+    wait_words(2 * 64);
+    expect_field(12'h01C, 32'h8888, 0, "EB_STATUS.dropped after vectors in an rx reset");
+
+    step("core reset with every stream running");
+    reset_after_mark(0);
+    core_reset_pulse();
+    reg_write(12'h004, 32'h0000_1000);
+    reg_write(12'h010, 32'h0000_BA98);
+    send_command(retry_command(OP_READ, 16'h0E00));
+    wait_words(3 * 64);
+    expect_field(12'h01C, 32'h8888, 32'h8888, "EB_STATUS.dropped after the core reset");
+    check_faults("core reset");
+    clear_faults();
+
+    step("rx reset of group 1 with a vector on every edge after its release");
+    reset_after_mark(1);
+    every_edge[1] = 1;
+    rx_reset_pulse(1);
+    #300.0;
+    every_edge[1] = 0;
+    wait_restarts(model.restarts_cleared + 1);
+    wait_words(2 * 64);
+    expect_field(12'h01C, 32'h8888, 32'h0080, "EB_STATUS.dropped after vectors in the restart hold");
+    settle("dropped", 64);
+  endtask
+
+  // Every group moves after the same codeword with MARK_WINDOW 19, the
+  // widest that S = 64 allows with moves enabled, and lane 1 steps to the
+  // first sample of the next window just then, so that a mark lost while the
+  // moves are applied shows in the data.
+  task automatic test_moves_together();
+    int skews [LANES] = '{0, -16, 9, -6, 4, 12, -11, 2};
+    int skew;
+    new_tapes(100 + 64 * 22);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        for (int k = 0; k < 20; k++) begin
+          if (i == 0 && k >= 8) continue;
+          skew = (i == 1 && k >= 12) ? -19 : skews[i];
+          tapes[g].place_mark(i, 100 + 64 * k + skew, 16'hF0A5);
+        end
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, RX_100, RX_100, RX_100);
+    power_on();
+    configure(32'h0000_1000, 32'h0010_F0A5, 32'd19, 32'h0);
+    random_coefficients(1);
+    step("the references of all four groups die at codeword 8, MARK_WINDOW 19");
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0E00));
+    wait_position(0, 100 + 64 * 18);
+    settle("moves together", 64);
+    expect_lanes(3, 3, 3, 3, "moves together");
+    expect_moves(4, 4'b1111, "moves together");
+  endtask
+
+  // With REF_MOVE 0 a read that starts with a dead reference waits until the
+  // host names another lane. The change is applied at once to the kept
+  // offsets, and the group takes the first mark of the new lane after it.
+  task automatic test_host_acquire();
+    int skews [LANES] = '{0, -4, 3, 6, -2, 5, -6, 2};
+    int region = 100 + 64 * 12;
+    int mark;
+    new_tapes(region + 64 * 14);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        place_lane(g, i, 100, 64, 0, 9, skews[(i + g) % LANES] - skews[g]);
+        if (!(g == 2 && i == 0)) place_lane(g, i, region, 64, 0, 12, skews[(i + g) % LANES] - skews[g]);
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.7, 11.2, 12.4);
+    power_on();
+    configure(32'h0000_1000, 32'h0010_F0A5, 32'h10, 32'h0);
+    reg_write(12'h044, 0);
+    random_coefficients(1);
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0F00));
+    wait_position(0, 100 + 64 * 7);
+    settle("offsets kept", 64);
+
+    step("a read with SEED 0 and group 2's reference dead, rescued by the host after three codewords");
+    send_command(retry_command(OP_READ, 16'h0F40));
+    rewind(region - 40);
+    start_streams();
+    mark = region + 64 * 3;
+    wait_position(2, mark + 32);
+    reg_write(12'h010, 32'h0000_0D00, 4'h2);
+    wait_position(0, region + 64 * 11);
+    settle("host rescue", 64);
+    expect_lanes(0, 0, 5, 0, "host rescue");
+    expect_moves(0, 4'b0000, "host rescue");
+  endtask
+
+  // A host change clears the miss count: lane 0 misses three codewords, the
+  // host names lane 1, and lane 1 then misses three more, which must not
+  // move the reference. Then host changes swept across the seed load of
+  // reads seeded from a slot stored against another lane.
+  task automatic test_change_counts();
+    int skews [LANES] = '{0, 3, -5, 7, -2, 4, -7, 1};
+    int region = 100 + 64 * 20;
+    int delay;
+    int mark;
+    new_tapes(region + 64 * 40);
+    for (int g = 0; g < GROUPS; g++) begin
+      for (int i = 0; i < LANES; i++) begin
+        for (int k = 0; k < 18; k++) begin
+          if (i == 0 && k >= 6) continue;
+          if (i == 1 && k >= 9 && k <= 11) continue;
+          tapes[g].place_mark(i, 100 + 64 * k + skews[(i + g) % LANES] - skews[g], 16'hF0A5);
+        end
+        place_lane(g, i, region, 64, 0, 38, skews[(i + 2 * g) % LANES]);
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.6, 11.8, 12.2);
+    power_on();
+    configure(32'h0000_1100, 32'h0010_F0A5, 32'h10, 32'h0);
+    random_coefficients(1);
+    step("three misses of lane 0, the host names lane 1, and lane 1 misses three codewords");
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h0D00));
+    wait_position(0, 100 + 64 * 8 + 32);
+    reg_write(12'h010, 32'h0000_9999);
+    wait_position(0, 100 + 64 * 16);
+    settle("change clears the misses", 64);
+    expect_lanes(1, 1, 1, 1, "change clears the misses");
+    expect_moves(0, 4'b0000, "change clears the misses");
+
+    step("host changes from 36 core cycles before to 8 after the command of reads seeded from slot 2");
+    rewind(region - 20);
+    start_streams();
+    for (int trial = 0; trial < 12; trial++) begin
+      delay = 4 * trial - 36;
+      wait_words(64 + 8);
+      mark = tapes[0].next_mark(model.reference_lane(0), tape_position[0] + 1);
+      wait_position(0, mark + 20);
+      fork
+        begin
+          if (delay < 0) core_cycles(-delay);
+          send_command(retry_command(OP_READ, 16'h0E00 + 16'h10 * trial, 1, 1, 2));
+        end
+        begin
+          if (delay > 0) core_cycles(delay);
+          reg_write(12'h010, (trial % 2 == 0) ? 32'h0000_BBBB : 32'h0000_9999, 4'h3, 0);
+        end
+      join
+      $display("seed load %0d: REF write complete %0d core cycles after the command was taken", trial,
+               accepted_cycle - command_cycle);
+    end
+    wait_words(64 + 8);
+    settle("seed loads", 64);
+  endtask
+
+  // An offset by hand, against the model and the OFFSET register.
+  task automatic expect_offset(int track, int value, string where);
+    if (model.latest_offset(track) != value) begin
+      fail($sformatf("%s: offset of track %0d is %0d in the model, %0d by hand", where, track,
+                     model.latest_offset(track), value));
+    end
+    expect_field(12'h200 + 12'(4 * track), 32'h1FF, 32'(value), $sformatf("%s: OFFSET%0d", where, track));
+  endtask
+
+  // A lane left 132 samples from its reference by a reference jump and
+  // stored in a history slot becomes the reference of a read seeded from
+  // that slot: by a held host change in groups 0 and 2, by a move while
+  // acquiring in groups 1 and 3. The window offset stops at +128 in groups
+  // 0 and 1 and at -128 in groups 2 and 3, and marks on both edges of the
+  // window and one sample beyond them show where it stands. A last read
+  // with MARK_WINDOW 0 measures a lane at the window offset itself.
+  task automatic test_window_clamp();
+    int skews [LANES] = '{0, 0, 2, -3, 1, -2, 3, -1};
+    int distance [LANES] = '{0, 0, 58, 198, 57, 199, 150, 90};  // from the prediction, groups 0 and 1
+    int odd [LANES] = '{0, 0, 1, 0, 1, 0, 0, 1};
+    int expected [LANES];
+    int first = 100;
+    int region = 1900;
+    int last = 4240;
+    int sign;
+    int jump;
+    int origin;
+    new_tapes(region + 256 * 14);
+    for (int g = 0; g < GROUPS; g++) begin
+      sign = (g < 2) ? 1 : -1;
+
+      // first read: lane 0 jumps by 66 at codeword 3, and lane 1 stops there
+      // 66 samples on the other side
+      for (int k = 0; k < 7; k++) begin
+        jump = (k >= 3) ? sign * 66 : 0;
+        for (int i = 0; i < LANES; i++) begin
+          if (i == 1 && k <= 3) tapes[g].place_mark(i, first + 256 * k - sign * 66, 16'hF0A5);
+          if (i != 1) tapes[g].place_mark(i, first + 256 * k + jump + skews[i], 16'hF0A5);
+        end
+      end
+
+      // second read: lane 1 alone marks three periods in groups 1 and 3. The
+      // third mark completes the count 60 samples before codeword 0, which
+      // lies past the 16-sample guard of the move. The window marks of lanes
+      // 2 to 7 come every second codeword, so that no lane becomes a
+      // candidate while lane 1 misses. Groups 2 and 3 run 198 samples late,
+      // so that all four groups read the same stretch of tape. Every read
+      // starts its streams at one position.
+      origin = region + ((g < 2) ? 0 : 198);
+      for (int k = 0; k < 9; k++) begin
+        if (g % 2 == 1 && k < 2) tapes[g].place_mark(1, origin + 256 * k, 16'hF0A5);
+        if (g % 2 == 1 && k == 2) tapes[g].place_mark(1, origin + 256 * 3 - 60, 16'hF0A5);
+        if (k >= 3) tapes[g].place_mark(1, origin + 256 * k, 16'hF0A5);
+        if (k < 4) continue;
+        for (int i = 2; i < LANES; i++) begin
+          if ((k - 3) % 2 == odd[i]) tapes[g].place_mark(i, origin + 256 * k + sign * distance[i], 16'hF0A5);
+        end
+      end
+
+      // third read: lane 2 on the window offset, lanes 3 and 4 one sample
+      // off it
+      origin = last + ((g < 2) ? 0 : 198);
+      for (int k = 0; k < 4; k++) begin
+        tapes[g].place_mark(1, origin + 256 * k, 16'hF0A5);
+        if (k == 0 || k == 3) continue;
+        tapes[g].place_mark(2, origin + 256 * k + sign * 128, 16'hF0A5);
+        tapes[g].place_mark(3, origin + 256 * k + sign * 127, 16'hF0A5);
+        tapes[g].place_mark(4, origin + 256 * k + sign * 129, 16'hF0A5);
+      end
+    end
+    clean_tapes();
+    set_clocks(RX_100, 10.5, 11.1, 11.6);
+    power_on();
+    configure(32'h0000_1020, 32'h0010_F0A5, 32'd70, 32'h0);
+    reg_write(12'h044, 2);
+    random_coefficients(1);
+
+    step("lane 1 measured 132 samples from the reference and stored in slot 4");
+    start_streams();
+    send_command(retry_command(OP_READ, 16'h1100));
+    wait_position(0, first + 256 * 5 + 100);
+    settle("offsets beyond 128", 256);
+    for (int g = 0; g < GROUPS; g++) expect_offset(8 * g + 1, (g < 2) ? -132 : 132, "offsets beyond 128");
+
+    step("host change of groups 0 and 2 to lane 1, held until the next read");
+    reg_write(12'h010, 32'h0000_0909, 4'h3);
+    expect_lanes(0, 0, 0, 0, "held host change");
+
+    step("a read with SEED 1 from slot 4, whose lane 1 becomes the reference");
+    send_command(retry_command(OP_READ, 16'h1200, 1, 1, 4));
+    core_cycles(100);
+    expect_lanes(1, 0, 1, 0, "host change applied after the seed");
+    rewind(region - 50);
+    start_streams();
+    // A smaller MARK_WINDOW written while a window is open can close that
+    // window at once, and the interface leaves open when a WINDOW write takes
+    // effect, so the streams stop between two windows of every group.
+    foreach (tape_stop[g]) tape_stop[g] = region + 256 * 8 + 228;
+    drain();
+    check_delivered("window clamp");
+    check_faults("window clamp");
+    check_offsets("window clamp");
+    check_moves("window clamp");
+    expect_lanes(1, 1, 1, 1, "window clamp");
+    expect_moves(2, 4'b1010, "window clamp");
+
+    // seeds rebased by 132, then the marks inside the window
+    for (int g = 0; g < GROUPS; g++) begin
+      sign = (g < 2) ? 1 : -1;
+      for (int i = 0; i < LANES; i++) expected[i] = skews[i] + sign * 132;
+      expected[1] = 0;
+      foreach (expected[i]) if (i == 2 || i == 3 || i >= 6) expected[i] = sign * distance[i];
+      for (int i = 0; i < LANES; i++) expect_offset(8 * g + i, expected[i], "window clamp");
+    end
+
+    step("MARK_WINDOW 0 and a read with SEED 0, the window offsets kept");
+    reg_write(12'h00C, 0);
+    reg_write(12'h044, 0);
+    send_command(retry_command(OP_READ, 16'h1300));
+    rewind(last - 60);
+    start_streams();
+    wait_position(0, last + 256 * 2 + 224);
+    settle("window of one sample", 256);
+    for (int g = 0; g < GROUPS; g++) begin
+      sign = (g < 2) ? 1 : -1;
+      expect_offset(8 * g + 2, sign * 128, "window of one sample");
+      expect_offset(8 * g + 3, sign * distance[3], "window of one sample");
+      expect_offset(8 * g + 4, skews[4] + sign * 132, "window of one sample");
+    end
+  endtask
+
   // SPEED EXTREMES
 
   task automatic test_speed();
@@ -2004,6 +2727,7 @@
       "speed": return 600.0;
       "resets", "coefficients", "offsets": return 300.0;
       "lead_sweep": return 400.0;
+      "host_sweep": return 300.0;
       "workload": return 120.0;
       default: return 200.0;
     endcase
@@ -2028,6 +2752,16 @@
       "coefficients": test_coefficients();
       "merge": test_merge();
       "speed": test_speed();
+      "ref_death": test_ref_death();
+      "ref_resync": test_ref_resync();
+      "spread": test_spread();
+      "host_sweep": test_host_sweep();
+      "stale_ref": test_stale_ref();
+      "dropped": test_dropped();
+      "moves_together": test_moves_together();
+      "host_acquire": test_host_acquire();
+      "change_counts": test_change_counts();
+      "window_clamp": test_window_clamp();
       default: fail({"no test named ", name});
     endcase
   endtask
@@ -2040,6 +2774,7 @@
       reported++;
     end
     $display("FIGURE cycles %0d", core_cycle);
+    $display("output digest %08h over %0d words", digest, words_seen);
     $display("words checked %0d, mismatches %0d, errors %0d", model.words_checked, model.mismatches, errors);
     if (errors == 0 && model.mismatches == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -2081,6 +2816,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("verbose=%d", verbose));
+    void'($value$plusargs("ref_miss_limit=%d", limit_override));
+    if ($test$plusargs("trace")) rrc_reader::trace = 1;
     tape_random = new(seed);
     ready_random = new(seed + 11);
     axi_random = new(seed + 23);
