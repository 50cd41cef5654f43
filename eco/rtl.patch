--- a/rtl/rrc_axi_regs.sv
+++ b/rtl/rrc_axi_regs.sv
@@ -59,7 +59,7 @@
   );
 
   function automatic logic core_register(input logic [9:0] word);
-    core_register = ((word >= 10'd1) && (word <= 10'd16)) || (word[9:5] == 5'd2) || (word[9:5] == 5'd4);
+    core_register = ((word >= 10'd1) && (word <= 10'd18)) || (word[9:5] == 5'd2) || (word[9:5] == 5'd4);
   endfunction
 
   // CHANNEL STATE
--- a/rtl/rrc_core_regs.sv
+++ b/rtl/rrc_core_regs.sv
@@ -21,7 +21,12 @@
   output logic [1:0]   cw_shift,
   output logic [3:0]   ds_shift,
   output logic [6:0]   mark_window,
-  output logic [11:0]  ref_lane,
+  output logic [11:0]  ref_lane,          // lane in force of group g at [3g+2:3g]
+  output logic [11:0]  host_lane,         // lane last written by the host
+  output logic [3:0]   ref_change,        // one cycle after a REF write that sets the group's update bit
+  input  logic [3:0]   lane_apply,        // a reference change of group g takes effect
+  input  logic [11:0]  lane_next,
+  output logic [3:0]   miss_limit,
   output logic         commit_pending,
   input  logic         commit_taken,
 
@@ -40,6 +45,7 @@
   input  logic         resync_event,
   input  logic         boundary_wait,
   input  logic [3:0]   miss_event,
+  input  logic [3:0]   move_event,
   input  logic         capture_miss_event,
   input  logic         bad_op_event,
   input  logic         held,
@@ -106,6 +112,7 @@
   logic        sel_eb;
   logic        sel_retry;
   logic        sel_clear;
+  logic        sel_move;
   logic        sel_coef;
   logic        sel_offset;
 
@@ -120,6 +127,7 @@
   assign sel_eb = word == 10'd7;
   assign sel_retry = word == 10'd8;
   assign sel_clear = word == 10'd16;
+  assign sel_move = word == 10'd17;
   assign sel_coef = word[9:5] == 5'd2;
   assign sel_offset = word[9:5] == 5'd4;
 
@@ -131,21 +139,32 @@
   logic [31:0] ref_value;
   logic [31:0] ctrl_merged;
   logic [31:0] sync_merged;
-  logic [31:0] ref_merged;
   logic [31:0] window_merged;
+  logic [31:0] move_merged;
+  logic [3:0]  ref_update;
+  logic [11:0] ref_written;
+  logic [11:0] lane_taken;
 
   assign ctrl_value = {12'd0, avail_margin, ds_shift, 2'b00, cw_shift, filter_shift};
   assign sync_value = {11'd0, sync_q};
   assign ref_value = {17'd0, ref_lane[11:9], 1'b0, ref_lane[8:6], 1'b0, ref_lane[5:3], 1'b0, ref_lane[2:0]};
   assign ctrl_merged = byte_merge(ctrl_value, req_wdata, req_wstrb);
   assign sync_merged = byte_merge(sync_value, req_wdata, req_wstrb);
-  assign ref_merged = byte_merge(ref_value, req_wdata, req_wstrb);
   assign window_merged = byte_merge({25'd0, mark_window}, req_wdata, req_wstrb);
+  assign move_merged = byte_merge({28'd0, miss_limit}, req_wdata, req_wstrb);
+
+  // A REF write changes only the groups whose update bit it sets in an enabled byte.
+  for (genvar g = 0; g < 4; g++) begin : g_ref_update
+    assign ref_update[g] = write_take && sel_ref && req_wstrb[g / 2] && req_wdata[4*g+3];
+    assign ref_written[3*g +: 3] = ref_update[g] ? req_wdata[4*g +: 3] : host_lane[3*g +: 3];
+    assign lane_taken[3*g +: 3]  = lane_apply[g] ? lane_next[3*g +: 3] : ref_lane[3*g +: 3];
+  end
 
   logic ctrl_clk;
   logic sync_clk;
   logic window_clk;
   logic ref_clk;
+  logic move_clk;
 
   rrc_clock_gate u_ctrl_gate (
     .clk         (clk),
@@ -170,11 +189,18 @@
 
   rrc_clock_gate u_ref_gate (
     .clk         (clk),
-    .enable      ((write_take && sel_ref) || !rst_n),
+    .enable      ((write_take && sel_ref) || (lane_apply != 4'd0) || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (ref_clk)
   );
 
+  rrc_clock_gate u_move_gate (
+    .clk         (clk),
+    .enable      ((write_take && sel_move) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (move_clk)
+  );
+
   always_ff @(posedge ctrl_clk or negedge rst_n) begin
     if (!rst_n) begin
       filter_shift <= 4'd0;
@@ -207,9 +233,19 @@
 
   always_ff @(posedge ref_clk or negedge rst_n) begin
     if (!rst_n) begin
-      ref_lane <= 12'd0;
+      ref_lane  <= 12'd0;
+      host_lane <= 12'd0;
+    end else begin
+      ref_lane  <= lane_taken;
+      host_lane <= ref_written;
+    end
+  end
+
+  always_ff @(posedge move_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      miss_limit <= 4'd4;
     end else begin
-      ref_lane <= {ref_merged[14:12], ref_merged[10:8], ref_merged[6:4], ref_merged[2:0]};
+      miss_limit <= move_merged[3:0];
     end
   end
 
@@ -220,6 +256,7 @@
   logic resync_q;
   logic capture_miss_q;
   logic bad_op_q;
+  logic [3:0] ref_moved_q;
   logic status_w1c;
   logic retry_w1c;
 
@@ -233,6 +270,8 @@
       resync_q <= 1'b0;
       capture_miss_q <= 1'b0;
       bad_op_q <= 1'b0;
+      ref_moved_q <= 4'd0;
+      ref_change <= 4'd0;
     end else begin
       if (commit_taken) begin
         commit_pending <= 1'b0;
@@ -243,6 +282,8 @@
       resync_q <= resync_event || (resync_q && !(status_w1c && req_wdata[2]));
       capture_miss_q <= capture_miss_event || (capture_miss_q && !(retry_w1c && req_wdata[1]));
       bad_op_q <= bad_op_event || (bad_op_q && !(retry_w1c && req_wdata[2]));
+      ref_moved_q <= move_event | (ref_moved_q & ~(status_w1c ? req_wdata[7:4] : 4'd0));
+      ref_change <= ref_update;
     end
   end
 
@@ -251,17 +292,24 @@
   logic [15:0] resync_count_q;
   logic [15:0] miss_count_q;
   logic [15:0] boundary_count_q;
+  logic [15:0] move_count_q;
   logic [2:0]  miss_sum;
   logic [16:0] miss_total;
+  logic [2:0]  move_sum;
+  logic [16:0] move_total;
 
   assign count_clear = write_take && sel_clear && req_wstrb[0] && req_wdata[0];
   assign miss_sum = {2'b00, miss_event[0]} + {2'b00, miss_event[1]} + {2'b00, miss_event[2]}
                     + {2'b00, miss_event[3]};
   assign miss_total = {1'b0, miss_count_q} + {14'd0, miss_sum};
+  assign move_sum = {2'b00, move_event[0]} + {2'b00, move_event[1]} + {2'b00, move_event[2]}
+                    + {2'b00, move_event[3]};
+  assign move_total = {1'b0, move_count_q} + {14'd0, move_sum};
 
   logic resync_count_clk;
   logic miss_count_clk;
   logic boundary_count_clk;
+  logic move_count_clk;
 
   rrc_clock_gate u_resync_count_gate (
     .clk         (clk),
@@ -284,6 +332,13 @@
     .gated_clk   (boundary_count_clk)
   );
 
+  rrc_clock_gate u_move_count_gate (
+    .clk         (clk),
+    .enable      (count_clear || (|move_event) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (move_count_clk)
+  );
+
   always_ff @(posedge resync_count_clk or negedge rst_n) begin
     if (!rst_n) begin
       resync_count_q <= 16'd0;
@@ -316,6 +371,18 @@
     end
   end
 
+  always_ff @(posedge move_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      move_count_q <= 16'd0;
+    end else if (count_clear) begin
+      move_count_q <= 16'd0;
+    end else if (move_total[16]) begin
+      move_count_q <= 16'hFFFF;
+    end else begin
+      move_count_q <= move_total[15:0];
+    end
+  end
+
   // READ DATA
   logic [31:0] eb_value;
   logic [31:0] local_rdata;
@@ -332,7 +399,7 @@
       10'd3:   local_rdata = {25'd0, mark_window};
       10'd4:   local_rdata = ref_value;
       10'd5:   local_rdata = {31'd0, commit_pending};
-      10'd6:   local_rdata = {28'd0, read_waiting, resync_q, coef_taken_q, read_running};
+      10'd6:   local_rdata = {24'd0, ref_moved_q, read_waiting, resync_q, coef_taken_q, read_running};
       10'd7:   local_rdata = eb_value;
       10'd8:   local_rdata = {last_index, 13'd0, bad_op_q, capture_miss_q, held};
       10'd9:   local_rdata = {16'd0, resync_count_q};
@@ -342,6 +409,8 @@
       10'd13:  local_rdata = {16'd0, stat_drops[31:16]};
       10'd14:  local_rdata = {16'd0, stat_drops[47:32]};
       10'd15:  local_rdata = {16'd0, stat_drops[63:48]};
+      10'd17:  local_rdata = {28'd0, miss_limit};
+      10'd18:  local_rdata = {16'd0, move_count_q};
       default: local_rdata = sel_offset ? {{23{offset_value[8]}}, offset_value} : 32'd0;
     endcase
   end
--- a/rtl/rrc_skew_group.sv
+++ b/rtl/rrc_skew_group.sv
@@ -7,13 +7,19 @@
   input  logic        scan_en,
 
   // CONFIGURATION
-  input  logic [2:0]  ref_lane,
   input  logic [6:0]  mark_window,
   input  logic [7:0]  window_width,     // 2 x MARK_WINDOW
   input  logic [8:0]  close_limit,      // write index past the low edge that closes the window
   input  logic [9:0]  span,             // S
-  input  logic [15:0] window_advance,   // S - MARK_WINDOW
-  input  logic [3:0]  filter_shift,     // 0 to 8
+  input  logic [3:0]  filter_shift,     // FILTER_SHIFT as written, more than 8 acts as 8
+  input  logic [3:0]  miss_limit,       // REF_MISS_LIMIT, 0 never moves
+
+  // REFERENCE LANE
+  input  logic        host_change,      // REF written with this group's update bit
+  input  logic [2:0]  host_lane,
+  input  logic [2:0]  ref_lane,         // lane in force
+  output logic        lane_apply,       // ref_lane takes lane_next at the end of this cycle
+  output logic [2:0]  lane_next,
 
   // MARKS
   input  logic        mark_valid,
@@ -22,6 +28,7 @@
   input  logic [15:0] windex,
 
   // READ CONTROL
+  input  logic        read_start,
   input  logic        restart,
   input  logic        halt,
   input  logic        read_halted,
@@ -43,6 +50,7 @@
   // STATUS
   output logic        meas_done,
   output logic        miss_event,
+  output logic        move_event,
   output logic        lag,
   output logic [71:0] committed
 );
@@ -54,6 +62,16 @@
     HOLD
   } mode_t;
 
+  // Rebase steps: the new reference lane's offset is taken first, then the
+  // offsets are rebased into the transfer registers and taken back into the
+  // filter state in the last step.
+  typedef enum logic [1:0] {
+    REBASE_NONE,
+    REBASE_FIRST,
+    REBASE_SECOND,
+    REBASE_THIRD
+  } rebase_t;
+
   localparam int SPLIT = 64 - 8 * GROUP;   // first bit of this group taken from the next seed word
 
   mode_t       mode_q;
@@ -66,9 +84,9 @@
   logic [7:0]  marked_q;
   logic [7:0]  unsent_q;
   logic [7:0]  unsent_d;
-  logic [7:0]  ref_error_q;                // reference mark against the window's low edge
+  logic [7:0]  ref_error_q;                // reference mark against the measuring base
   logic [15:0] base_q;                     // G of the codeword being measured
-  logic [15:0] window_low_q;               // P - MARK_WINDOW
+  logic [15:0] window_low_q;               // P + W - MARK_WINDOW
   logic [SPLIT-1:0] prior_low_q;
   logic [71-SPLIT:0] prior_high_q;
   logic [71:0] prior_q;                    // O(j-1), lane i at [9i+8:9i]
@@ -77,6 +95,27 @@
   logic [7:0]  skew_mask_q;
   logic [71:0] skew_offset_q;
   logic [15:0] skew_base_q;
+  logic [2:0]  target_q;                   // lane that the running rebase makes the reference
+  logic [8:0]  target_offset_q;            // O_b
+  logic [8:0]  window_offset_q;            // W
+  rebase_t     rebase_q;
+  rebase_t     rebase_d;
+  logic        rebase_change_q;            // a reference change, not a seed
+  logic        rebase_measure_q;           // started while measuring, so G and the window follow
+  logic        host_pending_q;
+  logic        move_wait_q;
+  logic        move_held_q;                // decided move waiting for the commit or the read's end
+  logic [2:0]  move_lane_q;                // nearest candidate so far while deciding, then b
+  logic        guard_q;                    // after a move in acquisition, marks near t0 are passed over
+  logic [7:0]  period_q;                   // lanes marked in the current period of acquisition
+  logic [3:0]  misses_q;                   // M
+  logic [31:0] runs_q;                     // K, lane i at [4i+3:4i]
+  logic        move_q;
+  logic        counted_q;                  // first HOLD cycle of a measured codeword
+  logic        host_apply;
+  logic        move_pending;
+  logic        low_seed;                   // seed word of this group's low part
+  logic        high_seed;
 
   // WINDOW CHECKS
   logic [15:0] mark_offset;
@@ -91,9 +130,39 @@
   assign closed       = !write_offset[15] && (write_offset[14:0] > {6'd0, close_limit});
   assign opened       = !write_offset[15] && (write_offset[14:0] != 15'd0);
 
+  // MEASURING BASE
+  // Marks are measured against the window's low edge, or against P where the
+  // window offset lies above MARK_WINDOW, so that m - P stays within the eight
+  // bits of raw_q and ref_error_q. The filter then keeps its release form.
+  logic [9:0] window_excess;               // W - MARK_WINDOW
+  logic [7:0] base_lift;
+  logic [7:0] mark_lifted;
+
+  assign window_excess = {window_offset_q[8], window_offset_q} - {3'b000, mark_window};
+  assign base_lift     = window_excess[9] ? 8'd0 : window_excess[7:0];
+  assign mark_lifted   = mark_offset[7:0] + base_lift;
+
+  // REBASE STATE
+  logic rebasing;
+  logic rebase_first;
+  logic rebase_second;
+  logic rebase_third;
+  logic rebase_skip;
+  logic measure_rebase;
+
+  assign rebasing       = (rebase_q != REBASE_NONE);
+  assign rebase_first   = (rebase_q == REBASE_FIRST);
+  assign rebase_second  = (rebase_q == REBASE_SECOND);
+  assign rebase_third   = (rebase_q == REBASE_THIRD) && !commit_hold && !seed_load;
+  assign rebase_skip    = rebase_second && !rebase_change_q && (target_offset_q == 9'd0);
+  assign measure_rebase = rebase_third && rebase_measure_q;
+
   // MARK ACCEPTANCE
   logic       measuring;
+  logic       acquiring;
   logic       holding;
+  logic [2:0] found_lane;
+  logic       near_start;
   logic [7:0] accept;
   logic [7:0] marked_next;
   logic       ref_accept;
@@ -102,14 +171,32 @@
   logic       missed;
 
   assign measuring   = (mode_q == MEASURE);
+  assign acquiring   = (mode_q == ACQUIRE);
   assign holding     = (mode_q == HOLD);
+  assign found_lane  = rebasing ? target_q : ref_lane;
+  assign near_start  = guard_q && (mark_offset[15:4] == 12'd0);
   assign accept      = (mark_valid && measuring && in_window) ? (mark_mask & ~marked_q) : 8'd0;
   assign marked_next = marked_q | accept;
   assign ref_accept  = accept[ref_lane];
-  assign ref_found   = (mode_q == ACQUIRE) && mark_valid && mark_mask[ref_lane];
+  assign ref_found   = acquiring && !move_pending && !move_held_q && !host_apply && mark_valid
+                       && mark_mask[found_lane] && !near_start;
   assign complete    = measuring && ((&marked_next) || closed);
   assign missed      = closed && !ref_seen_q && !ref_accept;
 
+  // ACQUISITION PERIODS
+  // Marks are grouped by the period of S samples that holds their time. The
+  // first mark of each period is kept in base_q until the reference mark,
+  // which ends the acquisition without counting the period before it.
+  logic [15:0] period_bits;
+  logic        later_period;
+  logic        period_start;
+  logic        period_count;
+
+  assign period_bits  = ~({6'd0, span} - 16'd1);
+  assign later_period = ((mark_time ^ base_q) & period_bits) != 16'd0;
+  assign period_start = acquiring && mark_valid && (later_period || (period_q == 8'd0));
+  assign period_count = acquiring && mark_valid && later_period && (period_q != 8'd0) && !ref_found;
+
   // TRANSFER DECISION
   logic free;
   logic send_final;
@@ -117,7 +204,7 @@
   logic send;
   logic commit;
 
-  assign free        = !meas_done_q && !seeding && !restart;
+  assign free        = !meas_done_q && !seeding && !restart && !rebasing;
   assign send_final  = holding && !sent_q && free;
   assign send_update = measuring && free && (unsent_q != 8'd0);
   assign send        = send_final || send_update;
@@ -130,15 +217,70 @@
   // The next codeword's window opens while this one still waits for its start.
   assign lag = holding && moved_q && meas_done_q && opened && !restart;
 
+  // REFERENCE CHANGES
+  // A host change waits for the next commit while the group measures, and for
+  // the end of a seed while it acquires. A move is decided in the eight cycles
+  // after its count and applied from the next cycle on. One decided while the
+  // codeword is held waits for the commit, and one that the read's end
+  // overtakes is applied as the group acquires or idles. A host change takes
+  // the place of a move at the same point.
+  logic move_decided;
+  logic deciding;
+  logic move_point;
+  logic move_apply;
+  logic seed_apply;
+  logic change_apply;
+  logic move_wanted;
+  logic quiet;
+
+  assign quiet        = !seeding && !rebasing && !restart && !halt;
+  assign host_apply   = host_pending_q && (commit || (quiet && ((mode_q == IDLE) || acquiring)));
+  assign move_point   = commit || (quiet && !holding);
+  assign move_apply   = move_held_q && move_point && !host_apply;
+  assign seed_apply   = high_seed;
+  assign change_apply = host_apply || move_apply;
+  assign move_pending = move_wait_q && move_wanted;
+  assign deciding     = move_pending && !move_held_q && !seeding && !rebasing;
+
+  // FILTER SETTING
+  // FILTER_SHIFT is taken every cycle, and the clamp stays behind the register.
+  logic [3:0] filter_shift_q;
+  logic [3:0] shift;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      filter_shift_q <= 4'd0;
+    end else begin
+      filter_shift_q <= filter_shift;
+    end
+  end
+
+  assign shift = filter_shift_q[3] ? 4'd8 : filter_shift_q;
+
   // FILTER DATAPATH
+  logic [7:0]  is_ref;
+  logic [7:0]  is_target;
+  logic [8:0]  target_offset;
+  logic [71:0] rebased;                    // O - O_b, clamped to 9 bits
+
+  always_comb begin
+    target_offset = 9'd0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (is_target[lane]) begin
+        target_offset = target_offset | prior_q[9*lane +: 9];
+      end
+    end
+  end
+
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
     logic       raw_clk;
-    logic [7:0] raw_q;                     // lane mark against the window's low edge
+    logic [7:0] raw_q;                     // lane mark against the measuring base
     logic [8:0] prior;
     logic [9:0] deviation;
+    logic [8:0] shifted;
     logic [8:0] step;
     logic [8:0] filtered;
-    logic       is_ref;
+    logic [9:0] moved;
 
     rrc_clock_gate u_raw_gate (
       .clk         (clk),
@@ -151,19 +293,25 @@
       if (!rst_n) begin
         raw_q <= 8'd0;
       end else begin
-        raw_q <= mark_offset[7:0];
+        raw_q <= mark_lifted;
       end
     end
 
     assign prior     = prior_q[9*lane +: 9];
     assign deviation = {2'b00, raw_q} - {2'b00, ref_error_q} - {prior[8], prior};
-    assign step      = marked_q[lane] ? 9'($signed(deviation) >>> filter_shift) : 9'd0;
+    assign shifted   = 9'($signed(deviation) >>> shift);
+    assign step      = marked_q[lane] ? shifted : 9'd0;
 
     // The sum lies between O(j-1) and d, so it cannot leave the 9-bit range.
     assign filtered = prior + step;
 
-    assign is_ref             = (ref_lane == 3'(lane));
-    assign value[9*lane +: 9] = is_ref ? 9'd0 : filtered;
+    assign is_ref[lane]       = (ref_lane == 3'(lane));
+    assign is_target[lane]    = (target_q == 3'(lane));
+    assign value[9*lane +: 9] = is_ref[lane] ? 9'd0 : filtered;
+
+    // REBASE
+    assign moved                = {prior[8], prior} - {target_offset_q[8], target_offset_q};
+    assign rebased[9*lane +: 9] = (moved[9] == moved[8]) ? moved[8:0] : {moved[9], {8{!moved[9]}}};
   end
 
   // MODE
@@ -187,7 +335,7 @@
     if (ref_accept) begin
       unsent_d = unsent_d | marked_q;
     end
-    if (ref_found) begin
+    if (ref_found || measure_rebase) begin
       unsent_d = 8'hFF;
     end
     if (restart || halt) begin
@@ -195,6 +343,23 @@
     end
   end
 
+  // REBASE SEQUENCE
+  // A rebase that has begun always runs to its end, since a restart or halt
+  // between its steps would leave the offsets half moved. A seed that is already
+  // against the lane in force is left as it is.
+  always_comb begin
+    rebase_d = rebase_q;
+    if (rebase_first) begin
+      rebase_d = REBASE_SECOND;
+    end else if (rebase_second) begin
+      rebase_d = rebase_skip ? REBASE_NONE : REBASE_THIRD;
+    end else if (rebase_third) begin
+      rebase_d = REBASE_NONE;
+    end else if (change_apply || seed_apply) begin
+      rebase_d = REBASE_FIRST;
+    end
+  end
+
   // CONTROL FLAGS
   logic clear;
 
@@ -202,33 +367,320 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      mode_q       <= IDLE;
-      moved_q      <= 1'b0;
-      sent_q       <= 1'b0;
-      meas_done_q  <= 1'b0;
-      miss_q       <= 1'b0;
-      ref_seen_q   <= 1'b0;
-      marked_q     <= 8'd0;
-      unsent_q     <= 8'd0;
-      skew_valid_q <= 1'b0;
-    end else begin
-      mode_q       <= mode_d;
-      moved_q      <= holding;
-      sent_q       <= holding && (send_final || sent_q) && !commit && !restart && !halt;
-      meas_done_q  <= send_final || (meas_done_q && !cw_started && !restart && !halt);
-      miss_q       <= complete && missed && !restart && !halt;
-      ref_seen_q   <= !clear && (ref_seen_q || ref_accept);
-      marked_q     <= clear ? 8'd0 : marked_next;
-      unsent_q     <= unsent_d;
-      skew_valid_q <= send && !read_halted;
+      mode_q         <= IDLE;
+      moved_q        <= 1'b0;
+      sent_q         <= 1'b0;
+      meas_done_q    <= 1'b0;
+      miss_q         <= 1'b0;
+      ref_seen_q     <= 1'b0;
+      marked_q       <= 8'd0;
+      unsent_q       <= 8'd0;
+      skew_valid_q   <= 1'b0;
+      rebase_q       <= REBASE_NONE;
+      host_pending_q <= 1'b0;
+      move_wait_q    <= 1'b0;
+      move_held_q    <= 1'b0;
+      move_q         <= 1'b0;
+      guard_q        <= 1'b0;
+      counted_q      <= 1'b0;
+    end else begin
+      mode_q         <= mode_d;
+      moved_q        <= holding;
+      sent_q         <= holding && (send_final || sent_q) && !commit && !restart && !halt;
+      meas_done_q    <= send_final || (meas_done_q && !cw_started && !restart && !halt);
+      miss_q         <= complete && missed && !restart && !halt;
+      ref_seen_q     <= !clear && (ref_seen_q || ref_accept);
+      marked_q       <= clear ? 8'd0 : marked_next;
+      unsent_q       <= unsent_d;
+      skew_valid_q   <= send && !read_halted;
+      rebase_q       <= rebase_d;
+      host_pending_q <= host_change || (host_pending_q && !host_apply);
+      move_wait_q    <= !restart && !halt && !host_apply && !move_apply
+                        && ((move_wait_q && (move_wanted || move_held_q)) || counted_q || period_count);
+      move_held_q    <= (move_decided || move_held_q) && !move_apply && !host_apply;
+      move_q         <= move_apply;
+      counted_q      <= complete && !restart && !halt;
+      guard_q        <= (move_apply && acquiring && move_wait_q)
+                        || (guard_q && !ref_found && !host_apply && !restart && !halt);
     end
   end
 
-  // REFERENCE MARK
-  logic ref_enable;
-  logic ref_clk;
+  // LANE IN FORCE
+  // The target lane is taken when a change is applied. The register file makes
+  // it the lane in force in the cycle that loads the rebased offsets, so a
+  // history store never sees one without the other.
+  logic lane_enable;
+  logic lane_clk;
+
+  assign lane_enable = change_apply || seed_apply;
+
+  rrc_clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      (lane_enable),
+    .test_enable (scan_en),
+    .gated_clk   (lane_clk)
+  );
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      target_q         <= 3'd0;
+      rebase_change_q  <= 1'b0;
+      rebase_measure_q <= 1'b0;
+    end else begin
+      target_q         <= host_apply ? host_lane : (move_apply ? move_lane_q : ref_lane);
+      rebase_change_q  <= change_apply;
+      rebase_measure_q <= change_apply && ((mode_q == MEASURE) || holding);
+    end
+  end
+
+  // MISS AND RUN COUNTS
+  // A measured codeword is counted in the cycle after it completes, from the
+  // registered marks, to keep the counts off the mark path.
+  logic        count_enable;
+  logic        count_clk;
+  logic [7:0]  lane_marked;
+  logic [3:0]  misses_d;
+  logic [31:0] runs_d;
 
-  assign ref_enable = ref_accept || clear;
+  assign count_enable = read_start || counted_q || period_count || ref_found || change_apply;
+  assign lane_marked  = counted_q ? marked_q : period_q;
+
+  rrc_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_comb begin
+    misses_d = misses_q;
+    runs_d   = runs_q;
+    if (counted_q || period_count) begin
+      misses_d = (misses_q == 4'd15) ? 4'd15 : (misses_q + 4'd1);
+      for (int lane = 0; lane < 8; lane++) begin
+        if (!lane_marked[lane]) begin
+          runs_d[4*lane +: 4] = 4'd0;
+        end else if (runs_q[4*lane +: 4] != 4'd15) begin
+          runs_d[4*lane +: 4] = runs_q[4*lane +: 4] + 4'd1;
+        end
+      end
+    end
+    if ((counted_q && ref_seen_q) || ref_found || change_apply) begin
+      misses_d = 4'd0;
+    end
+    if (read_start) begin
+      misses_d = 4'd0;
+      runs_d   = 32'd0;
+    end
+  end
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      misses_q <= 4'd0;
+      runs_q   <= 32'd0;
+    end else begin
+      misses_q <= misses_d;
+      runs_q   <= runs_d;
+    end
+  end
+
+  // MOVE CONDITION
+  logic [7:0] candidates;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_candidate
+    assign candidates[lane] = !is_ref[lane] && (runs_q[4*lane +: 4] >= miss_limit);
+  end
+
+  assign move_wanted = (miss_limit != 4'd0) && (misses_q >= miss_limit) && (candidates != 8'd0);
+
+  // MOVE DECISION
+  // The decision walks the transfer registers, which the count loads with the
+  // offsets, two lanes a cycle: four steps for the least and greatest offset,
+  // then four for the candidate nearest their middle, ties to the lower lane.
+  // A count during the walk starts it again, since it changes the candidates.
+  logic [2:0]  walk_q;                     // [2] nearest, [1:0] lane pair
+  logic [8:0]  lowest_q;
+  logic [8:0]  highest_q;
+  logic [9:0]  nearest_q;                  // |2 O - (lo + hi)|, top bit for no candidate
+  logic        counting;
+  logic        walking;
+  logic [17:0] pair_offsets;
+  logic [1:0]  pair_candidates;
+
+  assign counting        = counted_q || period_count;
+  assign walking         = deciding && !counting;
+  assign move_decided    = walking && (walk_q == 3'd7);
+  assign pair_offsets    = skew_offset_q[18*walk_q[1:0] +: 18];
+  assign pair_candidates = candidates[2*walk_q[1:0] +: 2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      walk_q <= 3'd0;
+    end else begin
+      walk_q <= walking ? (walk_q + 3'd1) : 3'd0;
+    end
+  end
+
+  // Least and greatest offset
+  logic [8:0] first;
+  logic [8:0] second;
+  logic       order;
+  logic [8:0] pair_low;
+  logic [8:0] pair_high;
+  logic       extent_enable;
+  logic       extent_clk;
+
+  assign first         = pair_offsets[8:0];
+  assign second        = pair_offsets[17:9];
+  assign order         = $signed(first) < $signed(second);
+  assign pair_low      = order ? first : second;
+  assign pair_high     = order ? second : first;
+  assign extent_enable = walking && !walk_q[2];
+
+  rrc_clock_gate u_extent_gate (
+    .clk         (clk),
+    .enable      (extent_enable),
+    .test_enable (scan_en),
+    .gated_clk   (extent_clk)
+  );
+
+  always_ff @(posedge extent_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lowest_q  <= 9'd0;
+      highest_q <= 9'd0;
+    end else begin
+      if ((walk_q == 3'd0) || ($signed(pair_low) < $signed(lowest_q))) begin
+        lowest_q <= pair_low;
+      end
+      if ((walk_q == 3'd0) || ($signed(pair_high) > $signed(highest_q))) begin
+        highest_q <= pair_high;
+      end
+    end
+  end
+
+  // Candidate nearest the middle. The distance is at most hi - lo, so it fits
+  // nine bits, and a lane that is no candidate gets the top bit.
+  logic [9:0] distance [2];
+  logic       upper;
+  logic [9:0] pair_nearest;
+  logic [2:0] pair_lane;
+  logic       nearer;
+  logic       nearest_clk;
+
+  for (genvar side = 0; side < 2; side++) begin : g_distance
+    logic [8:0]  offset;
+    logic [10:0] twice;
+    logic [8:0]  size;
+
+    assign offset         = pair_offsets[9*side +: 9];
+    assign twice          = {offset[8], offset, 1'b0} - {{2{lowest_q[8]}}, lowest_q}
+                            - {{2{highest_q[8]}}, highest_q};
+    assign size           = twice[10] ? (9'd0 - twice[8:0]) : twice[8:0];
+    assign distance[side] = {!pair_candidates[side], size};
+  end
+
+  assign upper        = distance[1] < distance[0];
+  assign pair_nearest = upper ? distance[1] : distance[0];
+  assign pair_lane    = {walk_q[1:0], upper};
+  assign nearer       = walking && walk_q[2] && ((walk_q[1:0] == 2'd0) || (pair_nearest < nearest_q));
+
+  rrc_clock_gate u_nearest_gate (
+    .clk         (clk),
+    .enable      (nearer),
+    .test_enable (scan_en),
+    .gated_clk   (nearest_clk)
+  );
+
+  always_ff @(posedge nearest_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      nearest_q   <= 10'd0;
+      move_lane_q <= 3'd0;
+    end else begin
+      nearest_q   <= pair_nearest;
+      move_lane_q <= pair_lane;
+    end
+  end
+
+  // PERIOD MARKS
+  logic period_enable;
+  logic period_clk;
+
+  assign period_enable = read_start || (acquiring && mark_valid);
+
+  rrc_clock_gate u_period_gate (
+    .clk         (clk),
+    .enable      (period_enable),
+    .test_enable (scan_en),
+    .gated_clk   (period_clk)
+  );
+
+  always_ff @(posedge period_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      period_q <= 8'd0;
+    end else if (read_start || ref_found) begin
+      period_q <= 8'd0;
+    end else if (later_period) begin
+      period_q <= mark_mask;
+    end else begin
+      period_q <= period_q | mark_mask;
+    end
+  end
+
+  // NEW REFERENCE OFFSET
+  logic target_clk;
+
+  rrc_clock_gate u_target_gate (
+    .clk         (clk),
+    .enable      (rebase_first),
+    .test_enable (scan_en),
+    .gated_clk   (target_clk)
+  );
+
+  always_ff @(posedge target_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      target_offset_q <= 9'd0;
+    end else begin
+      target_offset_q <= target_offset;
+    end
+  end
+
+  // WINDOW OFFSET
+  // W is held within -128 .. 128, so MARK_WINDOW + |W| stays below 256.
+  logic       offset_enable;
+  logic       offset_clk;
+  logic [9:0] offset_moved;
+
+  assign offset_enable = rebase_second && rebase_change_q;
+  assign offset_moved  = {window_offset_q[8], window_offset_q} - {target_offset_q[8], target_offset_q};
+
+  rrc_clock_gate u_offset_gate (
+    .clk         (clk),
+    .enable      (offset_enable),
+    .test_enable (scan_en),
+    .gated_clk   (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_offset_q <= 9'd0;
+    end else if ($signed(offset_moved) > 10'sd128) begin
+      window_offset_q <= 9'd128;
+    end else if ($signed(offset_moved) < -10'sd128) begin
+      window_offset_q <= 9'h180;
+    end else begin
+      window_offset_q <= offset_moved[8:0];
+    end
+  end
+
+  // REFERENCE MARK
+  logic       ref_enable;
+  logic       ref_clk;
+  logic [9:0] window_error;                // MARK_WINDOW - W
+  logic [7:0] base_error;                  // P against the measuring base
+
+  assign ref_enable   = ref_accept || clear || measure_rebase;
+  assign window_error = {3'b000, mark_window} - {window_offset_q[8], window_offset_q};
+  assign base_error   = window_error[9] ? 8'd0 : (window_error[8] ? 8'hFF : window_error[7:0]);
 
   rrc_clock_gate u_ref_gate (
     .clk         (clk),
@@ -237,23 +689,28 @@
     .gated_clk   (ref_clk)
   );
 
-  // Until the reference mark arrives the lanes are measured against P itself, which lies
-  // MARK_WINDOW above the window's low edge.
+  // Until the reference mark arrives the lanes are measured against P itself.
   always_ff @(posedge ref_clk or negedge rst_n) begin
     if (!rst_n) begin
       ref_error_q <= 8'd0;
-    end else if (clear) begin
-      ref_error_q <= {1'b0, mark_window};
+    end else if (clear || measure_rebase) begin
+      ref_error_q <= base_error;
     end else begin
-      ref_error_q <= mark_offset[7:0];
+      ref_error_q <= mark_lifted;
     end
   end
 
   // REFERENCE TIME
-  logic base_enable;
-  logic base_clk;
-
-  assign base_enable = ref_found || ref_accept || commit;
+  logic        base_enable;
+  logic        base_clk;
+  logic        base_rebase;
+  logic [15:0] base_step;
+  logic [15:0] base_sum;
+
+  assign base_rebase = rebase_second && rebase_measure_q && !acquiring;
+  assign base_enable = ref_found || ref_accept || commit || period_start || base_rebase;
+  assign base_step   = base_rebase ? {{7{target_offset_q[8]}}, target_offset_q} : {6'd0, span};
+  assign base_sum    = base_q + base_step;
 
   rrc_clock_gate u_base_gate (
     .clk         (clk),
@@ -262,22 +719,28 @@
     .gated_clk   (base_clk)
   );
 
-  // A committed codeword moves the base on to the next prediction.
+  // A committed codeword moves the base on to the next prediction, and a
+  // rebase while measuring moves it onto the new reference lane.
   always_ff @(posedge base_clk or negedge rst_n) begin
     if (!rst_n) begin
       base_q <= 16'd0;
-    end else if (commit) begin
-      base_q <= base_q + {6'd0, span};
+    end else if (commit || (base_rebase && !period_start)) begin
+      base_q <= base_sum;
     end else begin
       base_q <= mark_time;
     end
   end
 
   // WINDOW EDGE
-  logic window_enable;
-  logic window_clk;
-
-  assign window_enable = holding && !moved_q;
+  // After a move in acquisition the edge holds the time of the mark that
+  // completed the count, against which the guard measures.
+  logic        window_enable;
+  logic        window_clk;
+  logic [10:0] window_lead;
+
+  assign window_enable = (holding && !moved_q) || measure_rebase || (move_apply && acquiring);
+  assign window_lead   = (holding ? {1'b0, span} : 11'd0)
+                         - ((holding || measure_rebase) ? {window_error[9], window_error} : 11'd0);
 
   rrc_clock_gate u_window_gate (
     .clk         (clk),
@@ -290,7 +753,7 @@
     if (!rst_n) begin
       window_low_q <= 16'd0;
     end else begin
-      window_low_q <= base_q + window_advance;
+      window_low_q <= base_q + {{5{window_lead[10]}}, window_lead};
     end
   end
 
@@ -300,8 +763,10 @@
   logic low_clk;
   logic high_clk;
 
-  assign low_enable  = commit || (seed_load && (seed_word == 3'(GROUP)));
-  assign high_enable = commit || (seed_load && (seed_word == 3'(GROUP + 1)));
+  assign low_seed    = seed_load && (seed_word == 3'(GROUP));
+  assign high_seed   = seed_load && (seed_word == 3'(GROUP + 1));
+  assign low_enable  = commit || rebase_third || low_seed;
+  assign high_enable = commit || rebase_third || high_seed;
 
   rrc_clock_gate u_low_gate (
     .clk         (clk),
@@ -323,6 +788,8 @@
       prior_low_q <= '0;
     end else if (seed_load) begin
       prior_low_q <= seed_data[63:8*GROUP];
+    end else if (rebase_third) begin
+      prior_low_q <= rebased[SPLIT-1:0];
     end else begin
       prior_low_q <= skew_offset_q[SPLIT-1:0];
     end
@@ -333,6 +800,8 @@
       prior_high_q <= '0;
     end else if (seed_load) begin
       prior_high_q <= seed_data[8*GROUP+7:0];
+    end else if (rebase_third) begin
+      prior_high_q <= rebased[71:SPLIT];
     end else begin
       prior_high_q <= skew_offset_q[71:SPLIT];
     end
@@ -341,11 +810,26 @@
   assign prior_q = {prior_high_q, prior_low_q};
 
   // TRANSFER REGISTERS
+  // A count loads O(j) here without a transfer, for the move decision to read,
+  // and so does the cycle after a rebase, so that OFFSET reads the rebased
+  // offsets while the group is idle or acquiring.
+  logic rebased_q;
+  logic send_enable;
   logic send_clk;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rebased_q <= 1'b0;
+    end else begin
+      rebased_q <= rebase_third;
+    end
+  end
+
+  assign send_enable = send || rebased_q || counted_q || period_count;
+
   rrc_clock_gate u_send_gate (
     .clk         (clk),
-    .enable      (send),
+    .enable      (send_enable),
     .test_enable (scan_en),
     .gated_clk   (send_clk)
   );
@@ -372,6 +856,9 @@
   assign skew_base   = skew_base_q;
   assign meas_done   = meas_done_q;
   assign miss_event  = miss_q;
+  assign move_event  = move_q;
   assign committed   = prior_q;
+  assign lane_apply  = rebase_third;
+  assign lane_next   = target_q;
 
 endmodule
--- a/rtl/rrc_skew_history.sv
+++ b/rtl/rrc_skew_history.sv
@@ -10,6 +10,7 @@
   input  logic         cw_started,
   input  logic [15:0]  cw_index,
   output logic         commit_hold,    // no commit at the end of this cycle
+  input  logic [11:0]  ref_lanes,      // lane in force of group g at [3g+2:3g]
 
   // SEED REQUEST
   input  logic         read_start,
@@ -191,7 +192,7 @@
       3'd1:    sram_wdata = committed[127:64];
       3'd2:    sram_wdata = committed[191:128];
       3'd3:    sram_wdata = committed[255:192];
-      default: sram_wdata = {32'd0, committed[287:256]};
+      default: sram_wdata = {20'd0, ref_lanes, committed[287:256]};
     endcase
   end
 
--- a/rtl/rrc_skew_tracker.sv
+++ b/rtl/rrc_skew_tracker.sv
@@ -9,7 +9,13 @@
   input  logic [3:0]   ds_shift,
   input  logic [3:0]   filter_shift,
   input  logic [6:0]   mark_window,
-  input  logic [11:0]  ref_lane,          // group g at [3g+2:3g]
+  input  logic [3:0]   miss_limit,
+  input  logic [3:0]   ref_change,        // host change of group g's reference lane
+  input  logic [11:0]  host_lane,         // group g at [3g+2:3g]
+  input  logic [11:0]  ref_lane,          // lane in force
+  output logic [3:0]   lane_apply,
+  output logic [11:0]  lane_next,
+  output logic [3:0]   move_event,
 
   // MARKS
   input  logic [3:0]   mark_valid,
@@ -44,16 +50,12 @@
 
   // DERIVED SETTINGS
   logic [9:0]  span;
-  logic [15:0] window_advance;
   logic [7:0]  window_width;
   logic [8:0]  close_limit;
-  logic [3:0]  shift;
 
   assign span           = 10'd64 << cw_shift;
-  assign window_advance = {6'd0, span} - {9'd0, mark_window};
   assign window_width   = {mark_window, 1'b0};
   assign close_limit    = {mark_window, 1'b0} + CLOSE_MARGIN;
-  assign shift          = filter_shift[3] ? 4'd8 : filter_shift;
 
   // GROUPS
   logic         restart;
@@ -76,17 +78,22 @@
       .clk            (clk),
       .rst_n          (rst_n),
       .scan_en        (scan_en),
-      .ref_lane       (ref_lane[3*g +: 3]),
       .mark_window    (mark_window),
       .window_width   (window_width),
       .close_limit    (close_limit),
       .span           (span),
-      .window_advance (window_advance),
-      .filter_shift   (shift),
+      .filter_shift   (filter_shift),
+      .miss_limit     (miss_limit),
+      .host_change    (ref_change[g]),
+      .host_lane      (host_lane[3*g +: 3]),
+      .ref_lane       (ref_lane[3*g +: 3]),
+      .lane_apply     (lane_apply[g]),
+      .lane_next      (lane_next[3*g +: 3]),
       .mark_valid     (mark_valid[g]),
       .mark_mask      (mark_mask[8*g +: 8]),
       .mark_time      (mark_time[16*g +: 16]),
       .windex         (windex[16*g +: 16]),
+      .read_start     (read_start),
       .restart        (restart),
       .halt           (halt),
       .read_halted    (read_halted),
@@ -102,6 +109,7 @@
       .skew_base      (skew_base[16*g +: 16]),
       .meas_done      (meas_done[g]),
       .miss_event     (miss_event[g]),
+      .move_event     (move_event[g]),
       .lag            (lag[g]),
       .committed      (committed[72*g +: 72])
     );
@@ -130,6 +138,7 @@
     .cw_started  (cw_started),
     .cw_index    (cw_index),
     .commit_hold (commit_hold),
+    .ref_lanes   (ref_lane),
     .read_start  (read_start),
     .read_resync (read_resync),
     .read_seed   (read_seed),
--- a/rtl/rrc_top.sv
+++ b/rtl/rrc_top.sv
@@ -333,6 +333,11 @@
   logic [3:0]   ds_shift;
   logic [6:0]   mark_window;
   logic [11:0]  ref_lane;
+  logic [11:0]  host_lane;
+  logic [3:0]   ref_change;
+  logic [3:0]   lane_apply;
+  logic [11:0]  lane_next;
+  logic [3:0]   miss_limit;
   logic         commit_pending;
   logic         commit_taken;
 
@@ -375,6 +380,7 @@
   logic         resync_event;
   logic         boundary_wait;
   logic [3:0]   miss_event;
+  logic [3:0]   move_event;
   logic         capture_miss_event;
   logic         bad_op_event;
   logic         held;
@@ -400,6 +406,11 @@
     .ds_shift           (ds_shift),
     .mark_window        (mark_window),
     .ref_lane           (ref_lane),
+    .host_lane          (host_lane),
+    .ref_change         (ref_change),
+    .lane_apply         (lane_apply),
+    .lane_next          (lane_next),
+    .miss_limit         (miss_limit),
     .commit_pending     (commit_pending),
     .commit_taken       (commit_taken),
     .cfg_wr_en          (cfg_wr_en),
@@ -414,6 +425,7 @@
     .resync_event       (resync_event),
     .boundary_wait      (boundary_wait),
     .miss_event         (miss_event),
+    .move_event         (move_event),
     .capture_miss_event (capture_miss_event),
     .bad_op_event       (bad_op_event),
     .held               (held),
@@ -523,7 +535,13 @@
     .ds_shift     (ds_shift),
     .filter_shift (filter_shift),
     .mark_window  (mark_window),
+    .miss_limit   (miss_limit),
+    .ref_change   (ref_change),
+    .host_lane    (host_lane),
     .ref_lane     (ref_lane),
+    .lane_apply   (lane_apply),
+    .lane_next    (lane_next),
+    .move_event   (move_event),
     .mark_valid   (mark_valid_q),
     .mark_mask    (mark_mask_q),
     .mark_time    (mark_time_q),
