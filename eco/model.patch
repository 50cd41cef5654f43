--- a/model/rrc_model.sv
+++ b/model/rrc_model.sv
@@ -36,6 +36,12 @@
     return value;
   endfunction
 
+  function automatic int wrap9(int value);
+    logic signed [8:0] low;
+    low = value[8:0];
+    return int'(low);
+  endfunction
+
   function automatic int saturate8(int value);
     if (value > 127) return 127;
     if (value < -128) return -128;
@@ -70,7 +76,7 @@
     bit [15:0] sync_pattern;
     bit [4:0]  mark_threshold;
     bit [6:0]  mark_window;
-    bit [2:0]  ref_lane [GROUPS];
+    bit [3:0]  miss_limit;
     int        shadow [TRACKS][EQ_TAPS];
     int        active [TRACKS][EQ_TAPS];
     bit        commit_pending;
@@ -87,7 +93,7 @@
       sync_pattern = 16'hF0A5;
       mark_threshold = 16;
       mark_window = 16;
-      foreach (ref_lane[g]) ref_lane[g] = 0;
+      miss_limit = 4;
       for (int t = 0; t < TRACKS; t++) begin
         for (int k = 0; k < EQ_TAPS; k++) begin
           shadow[t][k] = (k == 0) ? 16 : 0;
@@ -117,10 +123,6 @@
       return {25'd0, mark_window};
     endfunction
 
-    function bit [31:0] ref_value();
-      return {17'd0, ref_lane[3], 1'b0, ref_lane[2], 1'b0, ref_lane[1], 1'b0, ref_lane[0]};
-    endfunction
-
     function bit [31:0] coef_value(int track);
       bit [31:0] value;
       value = 0;
@@ -203,15 +205,83 @@
     endfunction
   endclass
 
+  // STATE OF ONE GROUP BETWEEN READS
+
+  // Lane in force, offsets against it, window offset and the move counts of
+  // a group, as a read leaves them and as the next one starts from them.
+  class rrc_group_state;
+    int lane;
+    int window;
+    int misses_run;
+    int runs [LANES];
+    int offsets [LANES];
+    int moves;
+    int held;                          // host change applied when the group next acquires
+
+    function new(int lane = 0);
+      this.lane = lane;
+      window = 0;
+      misses_run = 0;
+      moves = 0;
+      held = -1;
+      for (int i = 0; i < LANES; i++) begin
+        runs[i] = 0;
+        offsets[i] = 0;
+      end
+    endfunction
+
+    function rrc_group_state copy();
+      rrc_group_state other;
+      other = new this;
+      return other;
+    endfunction
+
+    // Reference change: every offset and the window offset against lane b.
+    function void rebase(int lane);
+      int shift;
+      shift = offsets[lane];
+      for (int i = 0; i < LANES; i++) offsets[i] = clamp9(offsets[i] - shift);
+      window = clamp9(window - shift);
+      this.lane = lane;
+      misses_run = 0;
+    endfunction
+
+    function void clear_counts();
+      misses_run = 0;
+      for (int i = 0; i < LANES; i++) runs[i] = 0;
+    endfunction
+
+    // The held change takes effect, after any seed.
+    function void apply_held();
+      if (held < 0) return;
+      rebase(held);
+      held = -1;
+    endfunction
+
+    function string signature();
+      string text;
+      text = $sformatf("%0d/%0d/%0d/%0d", lane, window, misses_run, held);
+      for (int i = 0; i < LANES; i++) text = {text, $sformatf("/%0d:%0d", offsets[i], runs[i])};
+      return text;
+    endfunction
+  endclass
+
+  function automatic int saturate4(int value);
+    return (value > 15) ? 15 : value;
+  endfunction
+
   // ONE GROUP IN ONE READ
 
   // A reader is the tracker and the read side of one group for one read.
-  // It measures codeword after codeword from the marks and reads its eight
-  // lanes at B = G + O + 1 through the equalizer.
+  // While acquiring it counts S-sample periods of marks until the mark of its
+  // reference lane, then it measures codeword after codeword and reads its
+  // eight lanes at B = G + O + 1 through the equalizer. A reference change
+  // between codewords j and j + 1 is applied when j + 1 is measured, so that
+  // a host change can still be placed after the last measured codeword.
   class rrc_reader;
+    static bit trace = 0;            // print the choice of every move
     rrc_epoch epoch;
     int       group;
-    int       reference;
     int       length;
     int       window;
     int       shift;
@@ -219,28 +289,78 @@
     int       bank;
     int       coef [LANES][EQ_TAPS];
     int       history [LANES][EQ_TAPS];
+
+    // tracker state
+    int       reference;
+    int       window_offset;
     int       seed [LANES];
+    int       limit;
+    int       misses_run;
+    int       runs [LANES];
+    int       counted;
+    int       moves;
+    int       moves_before;
+    int       moves_base;              // moves that an ended read has already counted
+
+    // acquisition
+    int       period;
+    bit       period_marks [LANES];
+    bit       period_any;
+    int       take_from;
+    int       cursor [LANES];
+
+    // host changes and REF_MOVE writes, replayed by rebuild()
+    rrc_reader origin;
+    int       host_lane [$];
+    int       host_after [$];
+    int       acquire_lane [$];
+    int       acquire_point [$];
+    int       acquire_done;
+    int       limit_value [$];
+    int       limit_from [$];
+
+    // measured codewords
     int       base [$];
     int       offsets [$];
     bit       missed [$];
+    int       lanes [$];
+    int       windows [$];
+    int       completed [$];
+    int       decided [$];
     int       search [LANES];
+
+    // read side
     int       codeword;
     int       word;
     int       last_where [LANES];
     bit       error;
 
-    function new(rrc_epoch epoch, rrc_config cfg, int start_from, int seed_offsets [LANES],
+    function new(rrc_epoch epoch, rrc_config cfg, int start_from, rrc_group_state state,
                  int coef_bank [TRACKS][EQ_TAPS], int bank);
       this.epoch = epoch;
       group = epoch.group;
-      reference = cfg.ref_lane[group];
       length = cfg.codeword_length();
       window = cfg.mark_window;
       shift = cfg.shift();
+      limit = cfg.miss_limit;
       this.start_from = start_from;
       this.bank = bank;
+      reference = state.lane;
+      window_offset = state.window;
+      misses_run = state.misses_run;
+      moves = 0;
+      moves_before = state.moves;
+      counted = 0;
+      moves_base = 0;
+      period = 0;
+      period_any = 0;
+      take_from = start_from;
+      acquire_done = 0;
       for (int i = 0; i < LANES; i++) begin
-        seed[i] = (i == reference) ? 0 : clamp9(seed_offsets[i]);
+        seed[i] = clamp9(state.offsets[i]);
+        runs[i] = state.runs[i];
+        period_marks[i] = 0;
+        cursor[i] = 0;
         search[i] = 0;
         for (int k = 0; k < EQ_TAPS; k++) begin
           coef[i][k] = coef_bank[LANES*group+i][k];
@@ -250,6 +370,7 @@
       codeword = 0;
       word = 0;
       error = 0;
+      origin = null;
     endfunction
 
     function rrc_reader copy();
@@ -258,20 +379,176 @@
       return other;
     endfunction
 
+    // Keeps the starting state, from which rebuild() replays the read.
+    function void seal();
+      origin = copy();
+    endfunction
+
+    // The same read from its start with the events recorded so far. The
+    // read side is kept: only codewords that it has not started may change.
+    function rrc_reader rebuild();
+      rrc_reader fresh;
+      fresh = origin.copy();
+      fresh.origin = origin;
+      fresh.host_lane = host_lane;
+      fresh.host_after = host_after;
+      fresh.acquire_lane = acquire_lane;
+      fresh.acquire_point = acquire_point;
+      fresh.limit_value = limit_value;
+      fresh.limit_from = limit_from;
+      fresh.moves_base = moves_base;
+      fresh.codeword = codeword;
+      fresh.word = word;
+      fresh.history = history;
+      fresh.last_where = last_where;
+      fresh.error = error;
+      return fresh;
+    endfunction
+
     function bit started();
       return base.size() > 0;
     endfunction
 
-    // Codeword 0 starts at the first reference mark at or after start_from.
+    // MOVE COUNTING
+
+    // One counted codeword or period, then the lane that a move would take,
+    // or -1.
+    function int count_unit(bit marked [LANES], bit reference_marked, int offsets_now [LANES]);
+      int low;
+      int high;
+      int best;
+      int score;
+      int best_score;
+      foreach (limit_from[k]) begin
+        if (limit_from[k] <= counted) limit = limit_value[k];
+      end
+      counted++;
+      misses_run = reference_marked ? 0 : saturate4(misses_run + 1);
+      for (int i = 0; i < LANES; i++) runs[i] = marked[i] ? saturate4(runs[i] + 1) : 0;
+      if (limit == 0 || misses_run < limit) return -1;
+      low = offsets_now[0];
+      high = offsets_now[0];
+      for (int i = 1; i < LANES; i++) begin
+        if (offsets_now[i] < low) low = offsets_now[i];
+        if (offsets_now[i] > high) high = offsets_now[i];
+      end
+      best = -1;
+      best_score = 0;
+      for (int i = 0; i < LANES; i++) begin
+        if (i == reference || runs[i] < limit) continue;
+        score = 2 * offsets_now[i] - (low + high);
+        if (score < 0) score = -score;
+        if (best < 0 || score < best_score) begin
+          best = i;
+          best_score = score;
+        end
+      end
+      if (trace) begin
+        $display("model: group %0d epoch %0d from %0d: unit %0d (%s) lane %0d -> %0d, M %0d, K %p, O %p", group,
+                 epoch.number, start_from, counted - 1, started() ? $sformatf("codeword %0d", base.size()) : "period",
+                 reference, best, misses_run, runs, offsets_now);
+      end
+      return best;
+    endfunction
+
+    // ACQUISITION
+
+    function void acquire_change(int lane, int point);
+      int shift_by;
+      shift_by = seed[lane];
+      for (int i = 0; i < LANES; i++) seed[i] = clamp9(seed[i] - shift_by);
+      window_offset = clamp9(window_offset - shift_by);
+      reference = lane;
+      misses_run = 0;
+      if (point > take_from) take_from = point;
+    endfunction
+
+    // Takes the marks since the start in time order, counting periods, until
+    // the reference mark that sets codeword 0.
     function bit try_start();
-      int mark;
+      int n;
+      int p;
+      int lane;
+      bit at [LANES];
       if (started()) return 1;
-      mark = epoch.mark_from(reference, start_from);
-      if (mark < 0) return 0;
-      base.push_back(mark);
-      for (int i = 0; i < LANES; i++) offsets.push_back(seed[i]);
-      missed.push_back(0);
-      return 1;
+      forever begin
+        n = -1;
+        for (int i = 0; i < LANES; i++) begin
+          while (cursor[i] < epoch.marks[i].size() && epoch.marks[i][cursor[i]] < start_from) cursor[i]++;
+          if (cursor[i] < epoch.marks[i].size() && (n < 0 || epoch.marks[i][cursor[i]] < n)) n = epoch.marks[i][cursor[i]];
+        end
+        while (acquire_done < acquire_point.size() &&
+               acquire_point[acquire_done] <= ((n < 0) ? epoch.size() : n)) begin
+          acquire_change(acquire_lane[acquire_done], acquire_point[acquire_done]);
+          acquire_done++;
+        end
+        if (n < 0) return 0;
+        for (int i = 0; i < LANES; i++) at[i] = cursor[i] < epoch.marks[i].size() && epoch.marks[i][cursor[i]] == n;
+        if (at[reference] && n >= take_from) begin
+          base.push_back(n);
+          for (int i = 0; i < LANES; i++) offsets.push_back(seed[i]);
+          missed.push_back(0);
+          lanes.push_back(reference);
+          windows.push_back(window_offset);
+          completed.push_back(n + 1);
+          decided.push_back(-1);
+          misses_run = 0;
+          return 1;
+        end
+        p = n / length;
+        if (period_any && p != period) begin
+          lane = count_unit(period_marks, 0, seed);
+          if (lane >= 0) begin
+            acquire_change(lane, 0);
+            moves++;
+            take_from = n + 16;
+          end
+        end
+        if (!period_any || p != period) begin
+          period = p;
+          for (int i = 0; i < LANES; i++) period_marks[i] = 0;
+        end
+        for (int i = 0; i < LANES; i++) begin
+          if (at[i]) begin
+            period_marks[i] = 1;
+            cursor[i]++;
+          end
+        end
+        period_any = 1;
+      end
+    endfunction
+
+    // MEASUREMENT
+
+    // Frame in which codeword j + 1 is measured: the one of codeword j, rebased
+    // if a host change or a move is applied after j. `applied` is 0, 1 for a
+    // host change or 2 for a move.
+    function void frame_after(int j, output int frame_base, output int frame [LANES], output int frame_lane,
+                              output int frame_window, output int applied);
+      int lane;
+      int shift_by;
+      frame_base = base[j];
+      frame_lane = lanes[j];
+      frame_window = windows[j];
+      for (int i = 0; i < LANES; i++) frame[i] = offsets[LANES*j+i];
+      lane = -1;
+      applied = 0;
+      foreach (host_after[k]) begin
+        if (host_after[k] == j) begin
+          lane = host_lane[k];
+          applied = 1;
+        end
+      end
+      if (applied == 0 && decided[j] >= 0) begin
+        lane = decided[j];
+        applied = 2;
+      end
+      if (lane < 0) return;
+      shift_by = frame[lane];
+      for (int i = 0; i < LANES; i++) frame[i] = clamp9(frame[i] - shift_by);
+      frame_window = clamp9(frame_window - shift_by);
+      frame_base = frame_base + shift_by;
+      frame_lane = lane;
     endfunction
 
     // Measures the next codeword when its measurement is complete within the
@@ -285,13 +562,21 @@
       bit have [LANES];
       bit complete;
       int deviation;
-      int previous;
       int measured;
+      int last;
+      int frame_base;
+      int frame [LANES];
+      int frame_lane;
+      int frame_window;
+      int applied;
+      int now [LANES];
       j = base.size();
-      predicted = base[j-1] + length;
-      low = predicted - window;
-      high = predicted + window;
+      frame_after(j - 1, frame_base, frame, frame_lane, frame_window, applied);
+      predicted = frame_base + length;
+      low = predicted + frame_window - window;
+      high = predicted + frame_window + window;
       complete = 1;
+      last = 0;
       for (int i = 0; i < LANES; i++) begin
         while (search[i] < epoch.marks[i].size() && epoch.marks[i][search[i]] < low) search[i]++;
         have[i] = 0;
@@ -300,30 +585,42 @@
           if (epoch.marks[i][search[i]] <= high && epoch.marks[i][search[i]] < limit) begin
             have[i] = 1;
             found[i] = epoch.marks[i][search[i]];
+            if (found[i] > last) last = found[i];
           end
         end
         if (!have[i]) complete = 0;
       end
       if (!complete && limit <= high) return 0;
+
+      // the change after j - 1 takes effect
+      if (applied != 0) misses_run = 0;
+      if (applied == 2) moves++;
+      reference = frame_lane;
+      window_offset = frame_window;
+
       deviation = have[reference] ? found[reference] - predicted : 0;
       base.push_back(predicted + deviation);
       for (int i = 0; i < LANES; i++) begin
-        previous = offsets[LANES*(j-1)+i];
         if (i == reference) begin
-          offsets.push_back(0);
+          now[i] = 0;
         end else if (have[i]) begin
-          measured = clamp9((found[i] - predicted) - deviation);
-          offsets.push_back(clamp9(previous + ((measured - previous) >>> shift)));
+          measured = wrap9((found[i] - predicted) - deviation);
+          now[i] = clamp9(frame[i] + ((measured - frame[i]) >>> shift));
         end else begin
-          offsets.push_back(previous);
+          now[i] = frame[i];
         end
+        offsets.push_back(now[i]);
       end
       missed.push_back(!have[reference]);
+      lanes.push_back(reference);
+      windows.push_back(window_offset);
+      completed.push_back(complete ? last + 1 : high + 1);
+      decided.push_back(count_unit(have, have[reference], now));
       return 1;
     endfunction
 
     function void measure_ahead(int limit);
-      if (!started()) return;
+      if (!try_start()) return;
       while (measure_next(limit)) begin
       end
     endfunction
@@ -332,9 +629,190 @@
       return offsets[LANES*j+lane];
     endfunction
 
+    // STATE SEEN AT THE REGISTERS
+
+    // A change after the last measured codeword is taken as applied.
+    function void state_now(rrc_group_state state);
+      int frame_base;
+      int frame [LANES];
+      int applied;
+      state.misses_run = misses_run;
+      state.runs = runs;
+      state.moves = moves_before + moves;
+      if (!started()) begin
+        state.lane = reference;
+        state.window = window_offset;
+        state.offsets = seed;
+        return;
+      end
+      frame_after(base.size() - 1, frame_base, frame, state.lane, state.window, applied);
+      state.offsets = frame;
+      if (applied != 0) state.misses_run = 0;
+      if (applied == 2) state.moves++;
+    endfunction
+
+    // State in which the reader took codeword 0.
+    function void start_state(rrc_group_state state);
+      state.lane = lanes[0];
+      state.window = windows[0];
+      state.misses_run = 0;
+      state.runs = runs;
+      state.moves = moves_before + moves;
+      for (int i = 0; i < LANES; i++) state.offsets[i] = offsets[i];
+    endfunction
+
     function int latest_offset(int lane);
-      if (!started()) return seed[lane];
-      return offsets[LANES*(base.size()-1)+lane];
+      rrc_group_state state;
+      state = new();
+      state_now(state);
+      return state.offsets[lane];
+    endfunction
+
+    function int lane_now();
+      rrc_group_state state;
+      state = new();
+      state_now(state);
+      return state.lane;
+    endfunction
+
+    function int moves_now();
+      rrc_group_state state;
+      state = new();
+      state_now(state);
+      return state.moves - moves_before - moves_base;
+    endfunction
+
+    // The same reader, going on in the read that restarts after a fault.
+    function rrc_reader carry_on();
+      rrc_reader other;
+      other = copy();
+      other.moves_base = moves;
+      return other;
+    endfunction
+
+    // States the group can be left in when the read ends at `size` vectors.
+    // A change after the last codeword is taken as applied, or, where that
+    // codeword completed within the last `recent` vectors, also as not yet
+    // applied: a move is then dropped and a host change still held.
+    function void end_states(int size, int recent, ref rrc_group_state states [$]);
+      rrc_group_state state;
+      rrc_group_state unapplied;
+      int last;
+      int host;
+      try_start();
+      state = new();
+      state_now(state);
+      states.push_back(state);
+      if (!started()) return;
+      last = base.size() - 1;
+      host = -1;
+      foreach (host_after[k]) if (host_after[k] == last) host = host_lane[k];
+      if ((host >= 0 || decided[last] >= 0) && completed[last] > size - recent) begin
+        unapplied = new();
+        unapplied.lane = lanes[last];
+        unapplied.window = windows[last];
+        for (int i = 0; i < LANES; i++) unapplied.offsets[i] = offsets[LANES*last+i];
+        unapplied.misses_run = misses_run;
+        unapplied.runs = runs;
+        unapplied.moves = moves_before + moves;
+        unapplied.held = host;
+        states.push_back(unapplied);
+      end
+      foreach (host_after[k]) begin
+        if (host_after[k] > last) begin
+          foreach (states[s]) states[s].held = host_lane[k];
+        end
+      end
+    endfunction
+
+    // Codewords whose measurement was complete at `size` vectors.
+    function int complete_by(int size);
+      int count;
+      count = 0;
+      foreach (completed[j]) if (completed[j] <= size) count++;
+      return count;
+    endfunction
+
+    // Readers for each outcome that the interface allows for a host change
+    // to `lane` that reached the core with `arrival` vectors at the pins.
+    function void host_change(int lane, int arrival, ref rrc_reader variants [$]);
+      rrc_reader fresh;
+      int points [$];
+      int low;
+      int high;
+      measure_ahead(epoch.size());
+      if (!started() || base[0] >= arrival - 24) begin
+        points.push_back((started() && base[0] < arrival) ? base[0] : arrival);
+
+        // A mark of the new lane next to the change may reach the group on
+        // either side of it.
+        foreach (epoch.marks[lane][k]) begin
+          if (epoch.marks[lane][k] >= arrival - 24 && epoch.marks[lane][k] < arrival + 24) begin
+            points.push_back(epoch.marks[lane][k]);
+            points.push_back(epoch.marks[lane][k] + 1);
+          end
+        end
+        foreach (points[p]) begin
+          fresh = rebuild();
+          fresh.acquire_lane.push_back(lane);
+          fresh.acquire_point.push_back(points[p]);
+          variants.push_back(fresh);
+        end
+      end
+      // Applied after the first codeword still being measured when the change
+      // reaches the group, as the tracker may see it up to 24 vectors behind
+      // the pins, or after the next one.
+      if (!started() || base[0] >= arrival + 4) return;
+      low = complete_by(arrival - 24);
+      high = complete_by(arrival + 4);
+      if (low < codeword - 1) low = codeword - 1;
+      if (low < 0) low = 0;
+      for (int k = low; k <= high; k++) begin
+        fresh = rebuild();
+        fresh.host_lane.push_back(lane);
+        fresh.host_after.push_back(k);
+        variants.push_back(fresh);
+      end
+    endfunction
+
+    function void limit_change(int value);
+      measure_ahead(epoch.size());
+      limit_value.push_back(value);
+      limit_from.push_back(counted);
+    endfunction
+
+    // Two readers with one signature give the same words and registers from
+    // here on. Once a reader has its reference mark the run counts from before
+    // it no longer matter: the mark clears M, and a move needs L counted
+    // codewords after it, which set every K_t >= L alike.
+    function string signature();
+      string text;
+      rrc_group_state state;
+      int first;
+      state = new();
+      state_now(state);
+      if (started()) begin
+        for (int i = 0; i < LANES; i++) state.runs[i] = 0;
+        text = $sformatf("%0d %0d %0d %s", bank, moves_now(), limit, state.signature());
+      end else begin
+        text = $sformatf("%0d %0d %0d %0d %s", bank, moves, limit, counted, state.signature());
+      end
+      foreach (limit_from[k]) if (limit_from[k] >= counted) text = {text, $sformatf(" L%0d@%0d", limit_value[k], limit_from[k])};
+      if (!started()) begin
+        text = {text, $sformatf(" A %0d %0d %0d %0d", start_from, take_from, period, period_any)};
+        for (int i = 0; i < LANES; i++) text = {text, $sformatf(" %0d%0d", period_marks[i], cursor[i])};
+        for (int k = acquire_done; k < acquire_point.size(); k++) text = {text, $sformatf(" H%0d@%0d", acquire_lane[k], acquire_point[k])};
+        return text;
+      end
+      first = (codeword > 0) ? codeword - 1 : 0;
+      for (int j = first; j < base.size(); j++) begin
+        text = {text, $sformatf(" %0d:%0d:%0d", base[j], lanes[j], decided[j])};
+        for (int i = 0; i < LANES; i++) text = {text, $sformatf(",%0d", offsets[LANES*j+i])};
+      end
+      foreach (host_after[k]) begin
+        if (host_after[k] >= base.size() - 1) text = {text, $sformatf(" H%0d@%0d", host_lane[k], host_after[k])};
+      end
+      return text;
     endfunction
 
     // Distances from the sample just read at which the filter gives `value`,
@@ -419,6 +897,7 @@
     endfunction
   endclass
 
+
   // ONE READ
 
   class rrc_read;
@@ -495,7 +974,10 @@
     rrc_epoch  epochs [GROUPS];
     int        epoch_count [GROUPS];
 
-    int        history_offsets [HISTORY_SLOTS][TRACKS];
+    // Each slot keeps, per group, every offset set that a read still open in
+    // the model could have stored, with the lane it is measured against.
+    int        history_offsets [HISTORY_SLOTS*GROUPS][$];
+    int        history_lanes [HISTORY_SLOTS*GROUPS][$];
     bit        history_valid [HISTORY_SLOTS];
 
     word_t     merge_words [MERGE_DEPTH];
@@ -513,7 +995,9 @@
     rrc_read   read;
     rrc_read   ending;
     bit        ending_word;
-    int        tracker_offsets [TRACKS];
+    rrc_group_state kept [GROUPS][$];   // states a group can be in between reads
+    int        held_host [GROUPS];      // host change waiting for the group to acquire
+    int        arrival [GROUPS];        // vectors at the pins when a register write reached the core
     int        last_delivered;
     word_t     last_word;
     bit        delivered_any;
@@ -521,6 +1005,9 @@
     // Misses and restarts counted since the last count clear.
     int        misses_closed;
     int        misses_cleared;
+    int        moves_closed [GROUPS];
+    int        moves_cleared;
+    int        moved_cleared [GROUPS];
     int        restarts;
     int        restarts_cleared;
     int        longest_jump;
@@ -533,6 +1020,7 @@
     bit        overrun_possible [GROUPS];
     bit        overrun_certain [GROUPS];
     bit        read_ended;             // an rx reset has ended the running read
+    int        ended_at [GROUPS];      // vectors of each group when it did
     int        lag_limit;
     int        largest_lag [GROUPS];
 
@@ -564,6 +1052,7 @@
     // RESETS
 
     function void core_reset();
+      rrc_group_state state;
       cfg.reset();
       for (int g = 0; g < GROUPS; g++) begin
         epochs[g] = new(g, epoch_count[g]);
@@ -582,7 +1071,16 @@
       read = null;
       ending = null;
       ending_word = 0;
-      foreach (tracker_offsets[t]) tracker_offsets[t] = 0;
+      for (int g = 0; g < GROUPS; g++) begin
+        state = new();
+        kept[g].delete();
+        kept[g].push_back(state);
+        held_host[g] = -1;
+        arrival[g] = 0;
+        moves_closed[g] = 0;
+        moved_cleared[g] = 0;
+      end
+      moves_cleared = 0;
       delivered_any = 0;
       last_delivered = 0;
       misses_closed = 0;
@@ -597,6 +1095,9 @@
     endfunction
 
     function void group_reset(int group);
+      if (read != null && !read_ended) begin
+        for (int g = 0; g < GROUPS; g++) ended_at[g] = epochs[g].size();
+      end
       if (read != null) read_ended = 1;
       epochs[group] = new(group, epoch_count[group]);
       epoch_count[group]++;
@@ -625,6 +1126,16 @@
       int length;
       epochs[group].push(vector, cfg.sync_pattern, cfg.mark_threshold);
       if (read == null) return;
+
+      // A read that waits for a group still acquiring ends in a lag fault
+      // once the marks of codeword 2 of a group that has started arrive.
+      if (!fault_open && !read_ended && read.codeword == 0 && read.word == 0 && read.candidates[group].size() > 0) begin
+        if (read.lead(group).epoch == epochs[group] && read.lead(group).started() &&
+            epochs[group].size() > read.lead(group).base[0] + 2 * read.length - cfg.mark_window - 24) begin
+          open_fault();
+        end
+      end
+
       if (read.candidates[group].size() == 0) return;
       if (read.lead(group).epoch != epochs[group]) return;
       if (!read.lead(group).try_start()) return;
@@ -670,14 +1181,144 @@
       for (int g = 0; g < GROUPS; g++) begin
         if (read.candidates[g].size() == 0) continue;
         if (read.lead(g).epoch == epochs[g]) read.lead(g).measure_ahead(epochs[g].size());
-        if (!read.lead(g).started()) continue;
-        for (int i = 0; i < LANES; i++) tracker_offsets[LANES*g+i] = read.lead(g).latest_offset(i);
+      end
+    endfunction
+
+    function bit group_active(int group);
+      return read != null && read.candidates[group].size() > 0;
+    endfunction
+
+    // Lane in force of a group, and whether every open outcome agrees on it.
+    function int lane_in_force(int group, output bit sure);
+      int lane;
+      update_tracker();
+      sure = 1;
+      if (!group_active(group)) begin
+        lane = kept[group][0].lane;
+        foreach (kept[group][s]) if (kept[group][s].lane != lane) sure = 0;
+        return lane;
+      end
+      lane = read.lead(group).lane_now();
+      foreach (read.candidates[group][k]) begin
+        if (read.candidates[group][k].epoch == epochs[group]) read.candidates[group][k].measure_ahead(epochs[group].size());
+        if (read.candidates[group][k].lane_now() != lane) sure = 0;
+      end
+      return lane;
+    endfunction
+
+    function int reference_lane(int group);
+      bit sure;
+      return lane_in_force(group, sure);
+    endfunction
+
+    // States that the running read can leave a group in. With `limit` set,
+    // the read ended when the group had that many vectors.
+    function void ending_states(int group, ref rrc_group_state states [$], input int limit = -1,
+                                input bit started_only = 0);
+      rrc_reader probe;
+      rrc_group_state found [$];
+      string names [$];
+      string name;
+      bit seen;
+      states.delete();
+      if (!group_active(group)) begin
+        foreach (kept[group][s]) found.push_back(kept[group][s].copy());
+      end else begin
+        foreach (read.candidates[group][k]) begin
+          probe = read.candidates[group][k];
+          if (started_only && probe.epoch == epochs[group] && !probe.started()) continue;
+          if (limit >= 0 && probe.epoch == epochs[group]) begin
+            probe = probe.rebuild();
+            probe.measure_ahead(limit);
+            probe.end_states(limit, 24, found);
+          end else begin
+            probe.end_states(epochs[group].size(), 24, found);
+          end
+        end
+      end
+      foreach (found[s]) begin
+        if (held_host[group] >= 0) found[s].held = held_host[group];
+        name = found[s].signature();
+        seen = 0;
+        foreach (names[n]) if (names[n] == name) seen = 1;
+        if (seen) continue;
+        names.push_back(name);
+        states.push_back(found[s]);
+      end
+    endfunction
+
+    // Keeps one reader per distinct outcome.
+    function void add_unique(ref rrc_reader list [$], ref string names [$], input rrc_reader reader);
+      string name;
+      name = reader.signature();
+      foreach (names[k]) begin
+        if (names[k] == name) return;
+      end
+      names.push_back(name);
+      list.push_back(reader);
+    endfunction
+
+    function void add_reader(ref rrc_reader list [$], ref string names [$], input rrc_reader reader);
+      reader.seal();
+      void'(reader.try_start());
+      add_unique(list, names, reader);
+    endfunction
+
+    // Write indices from which the marks of a group may count: `from`, and
+    // just after each mark between `from` and `to`.
+    function void cut_points(int group, int from, int to, ref int cuts [$]);
+      bit seen;
+      cuts.delete();
+      cuts.push_back(from);
+      for (int i = 0; i < LANES; i++) begin
+        foreach (epochs[group].marks[i][k]) begin
+          if (epochs[group].marks[i][k] < from || epochs[group].marks[i][k] >= to) continue;
+          seen = 0;
+          foreach (cuts[c]) if (cuts[c] == epochs[group].marks[i][k] + 1) seen = 1;
+          if (!seen) cuts.push_back(epochs[group].marks[i][k] + 1);
+        end
       end
     endfunction
 
     function int latest_offset(int track);
+      int group;
+      group = track / LANES;
       update_tracker();
-      return tracker_offsets[track];
+      if (!group_active(group)) return kept[group][0].offsets[track%LANES];
+      return read.lead(group).latest_offset(track % LANES);
+    endfunction
+
+    // Offsets that a group starts the running read from, as far as the
+    // model has seen them.
+    function string kept_offsets(int group);
+      string text;
+      text = "";
+      if (!group_active(group)) return "none";
+      foreach (read.candidates[group][k]) begin
+        text = {text, $sformatf("%s lane %0d:", (k == 0) ? "" : ",", read.candidates[group][k].lanes.size() > 0 ?
+                                read.candidates[group][k].lanes[0] : read.candidates[group][k].reference)};
+        for (int i = 0; i < LANES; i++) begin
+          text = {text, $sformatf(" %0d", read.candidates[group][k].started() ? read.candidates[group][k].offset(0, i)
+                                                                                : read.candidates[group][k].seed[i])};
+        end
+      end
+      return text;
+    endfunction
+
+    // Whether every open outcome agrees on the offset of a track.
+    function bit offset_sure(int track);
+      int group;
+      int value;
+      group = track / LANES;
+      value = latest_offset(track);
+      if (!group_active(group)) begin
+        foreach (kept[group][s]) if (kept[group][s].offsets[track%LANES] != value) return 0;
+        return 1;
+      end
+      foreach (read.candidates[group][k]) begin
+        if (read.candidates[group][k].latest_offset(track % LANES) != value) return 0;
+      end
+      return 1;
     endfunction
 
     function int misses_total();
@@ -692,21 +1333,96 @@
       return count;
     endfunction
 
+    function int moves_of(int group);
+      int count;
+      update_tracker();
+      count = moves_closed[group];
+      if (group_active(group)) count += read.lead(group).moves_now();
+      return count;
+    endfunction
+
+    function int moves_total();
+      int count;
+      count = 0;
+      for (int g = 0; g < GROUPS; g++) count += moves_of(g);
+      return count;
+    endfunction
+
+    function bit moves_sure(int group);
+      int count;
+      if (!group_active(group)) return 1;
+      count = read.lead(group).moves_now();
+      foreach (read.candidates[group][k]) if (read.candidates[group][k].moves_now() != count) return 0;
+      return 1;
+    endfunction
+
+    function int move_count();
+      int count;
+      count = moves_total() - moves_cleared;
+      return (count > 65535) ? 65535 : count;
+    endfunction
+
+    function bit [3:0] moved_bits();
+      bit [3:0] bits;
+      for (int g = 0; g < GROUPS; g++) bits[g] = moves_of(g) > moved_cleared[g];
+      return bits;
+    endfunction
+
     function int miss_count();
       int count;
       count = misses_total() - misses_cleared;
       return (count > 65535) ? 65535 : count;
     endfunction
 
+    // MISS_COUNT counts the codewords measured without a reference mark. Open
+    // outcomes may differ in it.
+    function bit miss_count_allowed(int value);
+      int low;
+      int high;
+      int least;
+      int most;
+      update_tracker();
+      low = misses_closed - misses_cleared;
+      high = low;
+      if (read != null) begin
+        for (int g = 0; g < GROUPS; g++) begin
+          if (read.candidates[g].size() == 0) continue;
+          least = read.candidates[g][0].misses();
+          most = least;
+          foreach (read.candidates[g][k]) begin
+            if (read.candidates[g][k].misses() < least) least = read.candidates[g][k].misses();
+            if (read.candidates[g][k].misses() > most) most = read.candidates[g][k].misses();
+          end
+          low += least;
+          high += most;
+        end
+      end
+      if (low > 65535) low = 65535;
+      if (high > 65535) high = 65535;
+      return value >= low && value <= high;
+    endfunction
+
     function int resync_count();
       return restarts - restarts_cleared;
     endfunction
 
     function void close_read();
+      rrc_group_state states [$];
+      rrc_reader probe;
       if (read == null) return;
       update_tracker();
       for (int g = 0; g < GROUPS; g++) begin
-        if (read.candidates[g].size() > 0) misses_closed += read.lead(g).misses();
+        if (read.candidates[g].size() == 0) continue;
+        probe = read.lead(g);
+        if (read_ended && probe.epoch == epochs[g] && probe.started()) begin
+          probe = probe.rebuild();
+          probe.measure_ahead(ended_at[g]);
+        end
+        misses_closed += probe.misses();
+        moves_closed[g] += probe.moves_now();
+        ending_states(g, states);
+        kept[g] = states;
+        held_host[g] = -1;
       end
     endfunction
 
@@ -755,19 +1471,20 @@
 
     function void start_read(int first, bit merge, int weight, bit seeded, int slot, bit held_word,
                              bit bank_unknown);
-      int seeds [LANES];
-      int lows [2];
+      rrc_group_state states [$];
+      rrc_group_state seeds [$];
+      rrc_group_state state;
+      int cuts [$];
+      int low;
+      int lane;
+      int alternatives;
       int banks;
       rrc_reader reader;
+      string names [$];
       update_tracker();
       close_read();
       ending = read;
       ending_word = held_word;
-      if (seeded) begin
-        for (int t = 0; t < TRACKS; t++) begin
-          tracker_offsets[t] = history_valid[slot] ? history_offsets[slot][t] : 0;
-        end
-      end
       // A commit that may reach the core next to the boundary leaves two
       // banks open until the data shows which one filters.
       bank_pending = 0;
@@ -781,18 +1498,48 @@
       end
       read = new(first, merge, weight, cfg.codeword_length());
       for (int g = 0; g < GROUPS; g++) begin
-        for (int i = 0; i < LANES; i++) seeds[i] = tracker_offsets[LANES*g+i];
-        lows[0] = epochs[g].size() - COMMAND_AMBIGUITY;
-        lows[1] = epochs[g].size();
-        if (lows[0] < 0) lows[0] = 0;
-        for (int k = 0; k < 2; k++) begin
-          if (k == 1 && epochs[g].mark_from(cfg.ref_lane[g], lows[0]) >= lows[1]) continue;
-          if (k == 1 && epochs[g].mark_from(cfg.ref_lane[g], lows[0]) < 0) continue;
-          reader = new(epochs[g], cfg, lows[k], seeds, cfg.active, 0);
-          read.candidates[g].push_back(reader);
-          if (banks == 2) begin
-            reader = new(epochs[g], cfg, lows[k], seeds, new_bank, 1);
-            read.candidates[g].push_back(reader);
+        // seeds, rebased onto the lane in force, then a held change
+        seeds.delete();
+        names.delete();
+        foreach (kept[g][s]) begin
+          if (!seeded) begin
+            state = kept[g][s].copy();
+            state.apply_held();
+            state.clear_counts();
+            seeds.push_back(state);
+            continue;
+          end
+          alternatives = history_valid[slot] ? history_lanes[slot*GROUPS+g].size() : 1;
+          for (int a = 0; a < alternatives; a++) begin
+            state = kept[g][s].copy();
+            lane = state.lane;
+            for (int i = 0; i < LANES; i++) begin
+              state.offsets[i] = 0;
+              if (history_valid[slot]) begin
+                state.offsets[i] = clamp9(history_offsets[slot*GROUPS+g][LANES*a+i] -
+                                          history_offsets[slot*GROUPS+g][LANES*a+lane]);
+              end
+            end
+            state.apply_held();
+            state.clear_counts();
+            seeds.push_back(state);
+          end
+        end
+        if (rrc_reader::trace) begin
+          foreach (seeds[s]) $display("model: read 0x%04h group %0d seeds lane %0d window %0d offsets %p", first, g,
+                                      seeds[s].lane, seeds[s].window, seeds[s].offsets);
+        end
+        low = epochs[g].size() - COMMAND_AMBIGUITY;
+        if (low < 0) low = 0;
+        cut_points(g, low, epochs[g].size(), cuts);
+        foreach (seeds[s]) begin
+          foreach (cuts[c]) begin
+            reader = new(epochs[g], cfg, cuts[c], seeds[s], cfg.active, 0);
+            add_reader(read.candidates[g], names, reader);
+            if (banks == 2) begin
+              reader = new(epochs[g], cfg, cuts[c], seeds[s], new_bank, 1);
+              add_reader(read.candidates[g], names, reader);
+            end
           end
         end
       end
@@ -913,14 +1660,34 @@
       int previous_index;
       int current_index;
       int slot;
+      int entry;
+      int j;
+      bit seen;
+      bit same;
+      rrc_reader reader;
       if (this_read.word != 1 || this_read.codeword == 0) return;
       previous_index = (this_read.first_index + this_read.codeword - 1) & 16'hFFFF;
       current_index = (this_read.first_index + this_read.codeword) & 16'hFFFF;
       if ((previous_index >> cfg.ds_shift) == (current_index >> cfg.ds_shift)) return;
       slot = (previous_index >> cfg.ds_shift) % HISTORY_SLOTS;
+      j = this_read.codeword - 1;
       for (int g = 0; g < GROUPS; g++) begin
-        for (int i = 0; i < LANES; i++) begin
-          history_offsets[slot][LANES*g+i] = this_read.lead(g).offset(this_read.codeword - 1, i);
+        entry = slot * GROUPS + g;
+        history_offsets[entry].delete();
+        history_lanes[entry].delete();
+        foreach (this_read.candidates[g][k]) begin
+          reader = this_read.candidates[g][k];
+          seen = 0;
+          foreach (history_lanes[entry][a]) begin
+            same = history_lanes[entry][a] == reader.lanes[j];
+            for (int i = 0; i < LANES; i++) begin
+              if (history_offsets[entry][LANES*a+i] != reader.offset(j, i)) same = 0;
+            end
+            if (same) seen = 1;
+          end
+          if (seen) continue;
+          history_lanes[entry].push_back(reader.lanes[j]);
+          for (int i = 0; i < LANES; i++) history_offsets[entry].push_back(reader.offset(j, i));
         end
       end
       history_valid[slot] = 1;
@@ -944,8 +1711,14 @@
     function rrc_read restart_read(bit [15:0] index);
       rrc_read fresh;
       rrc_reader reader;
-      int seeds [LANES];
+      rrc_reader parent;
+      rrc_group_state state;
+      string names [$];
+      int count;
+      rrc_group_state states [$];
+      int cuts [$];
       int from;
+      int to;
       int jump;
       jump = (index - last_delivered) & 16'hFFFF;
       if (!delivered_any) jump = (index - read.first_index + 1) & 16'hFFFF;
@@ -954,12 +1727,46 @@
       fresh = new(index, read.merge, read.weight, cfg.codeword_length());
       fresh.restarted = 1;
       for (int g = 0; g < GROUPS; g++) begin
-        for (int i = 0; i < LANES; i++) seeds[i] = tracker_offsets[LANES*g+i];
+        names.delete();
+
+        // A group still acquiring when the read ended goes on counting.
+        foreach (read.candidates[g][k]) begin
+          reader = read.candidates[g][k];
+          if (reader.epoch == epochs[g] && !reader.started() && reader.codeword == 0 && reader.word == 0) begin
+            reader = reader.carry_on();
+            add_unique(fresh.candidates[g], names, reader);
+          end
+        end
+
+        // The others wait for a mark after the fault. A group that an rx
+        // reset restarted counts from its first vectors.
+        ending_states(g, states, read_ended ? ended_at[g] : -1, 1);
+        foreach (states[s]) states[s].apply_held();
         from = (fault_epoch[g] == epochs[g]) ? fault_from[g] : 0;
-        foreach (epochs[g].marks[cfg.ref_lane[g]][k]) begin
-          if (epochs[g].marks[cfg.ref_lane[g]][k] < from) continue;
-          reader = new(epochs[g], cfg, epochs[g].marks[cfg.ref_lane[g]][k], seeds, cfg.active, 0);
-          fresh.candidates[g].push_back(reader);
+        to = (read.candidates[g].size() > 0 && read.lead(g).epoch != epochs[g]) ? 32 : from + cfg.codeword_length() + 96;
+        if (to > epochs[g].size()) to = epochs[g].size();
+        cut_points(g, from, to, cuts);
+        foreach (states[s]) begin
+          foreach (cuts[c]) begin
+            reader = new(epochs[g], cfg, cuts[c], states[s], cfg.active, 0);
+            add_reader(fresh.candidates[g], names, reader);
+          end
+        end
+
+        // Further faults while the read restarts make a group that has its
+        // reference mark wait for a later one, in the state it reached.
+        count = fresh.candidates[g].size();
+        for (int k = 0; k < count; k++) begin
+          parent = fresh.candidates[g][k];
+          if (!parent.started()) continue;
+          state = new();
+          parent.start_state(state);
+          foreach (epochs[g].marks[state.lane][m]) begin
+            if (epochs[g].marks[state.lane][m] <= parent.base[0]) continue;
+            reader = new(epochs[g], cfg, epochs[g].marks[state.lane][m], state, cfg.active, 0);
+            reader.moves_base = -parent.moves_now();
+            add_reader(fresh.candidates[g], names, reader);
+          end
         end
         if (fresh.candidates[g].size() == 0) return null;
       end
@@ -1152,6 +1959,27 @@
       return address != 12'h000;
     endfunction
 
+    // A host change of a group's reference lane through REF.
+    function void host_reference(int group, int lane);
+      rrc_reader variants [$];
+      string names [$];
+      update_tracker();
+      if (read == null) begin
+        foreach (kept[group][s]) kept[group][s].rebase(lane);
+        return;
+      end
+      if (read_ended || read.candidates[group].size() == 0 || read.lead(group).epoch != epochs[group]) begin
+        held_host[group] = lane;
+        return;
+      end
+      foreach (read.candidates[group][k]) read.candidates[group][k].host_change(lane, arrival[group], variants);
+      read.candidates[group].delete();
+      foreach (variants[k]) begin
+        variants[k].measure_ahead(epochs[group].size());
+        add_unique(read.candidates[group], names, variants[k]);
+      end
+    endfunction
+
     // Response and effect of a register write. Returns the response code.
     function bit [1:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit core_in_reset);
       bit [31:0] mask;
@@ -1173,11 +2001,9 @@
           cfg.mark_window = value[6:0];
         end
         12'h010: begin
-          value = (cfg.ref_value() & ~mask) | (data & mask);
-          cfg.ref_lane[0] = value[2:0];
-          cfg.ref_lane[1] = value[6:4];
-          cfg.ref_lane[2] = value[10:8];
-          cfg.ref_lane[3] = value[14:12];
+          for (int g = 0; g < GROUPS; g++) begin
+            if (strobe[g/2] && data[4*g+3]) host_reference(g, data[4*g +: 3]);
+          end
         end
         12'h014: begin
           if (strobe[0]) cfg.commit_pending = data[0];
@@ -1185,6 +2011,9 @@
         12'h018: begin
           if (strobe[0] && data[1]) coef_taken = 0;
           if (strobe[0] && data[2]) resync = 0;
+          for (int g = 0; g < GROUPS; g++) begin
+            if (strobe[0] && data[4+g]) moved_cleared[g] = moves_of(g);
+          end
         end
         12'h020: begin
           if (strobe[0] && data[1]) capture_miss = 0;
@@ -1193,10 +2022,23 @@
         12'h040: begin
           if (strobe[0] && data[0]) begin
             misses_cleared = misses_total();
+            moves_cleared = moves_total();
             restarts_cleared = restarts;
             longest_jump = 0;
           end
         end
+        12'h044: begin
+          if (strobe[0]) begin
+            cfg.miss_limit = data[3:0];
+            if (read != null) begin
+              for (int g = 0; g < GROUPS; g++) begin
+                foreach (read.candidates[g][k]) begin
+                  if (read.candidates[g][k].epoch == epochs[g]) read.candidates[g][k].limit_change(data[3:0]);
+                end
+              end
+            end
+          end
+        end
         [12'h100:12'h17C]: begin
           if (address[1:0] == 0) begin
             if (cfg.commit_pending) return 2'b10;
@@ -1214,6 +2056,7 @@
     // Expected value of a register and the bits of it that the model knows.
     function void read_register(bit [11:0] address, output bit [31:0] value, output bit [31:0] known);
       int track;
+      bit sure;
       value = 0;
       known = 32'hFFFF_FFFF;
       case (address) inside
@@ -1221,13 +2064,21 @@
         12'h004: value = cfg.ctrl_value();
         12'h008: value = cfg.sync_value();
         12'h00C: value = cfg.window_value();
-        12'h010: value = cfg.ref_value();
+        12'h010: begin
+          for (int g = 0; g < GROUPS; g++) begin
+            value[4*g +: 3] = 3'(lane_in_force(g, sure));
+            if (!sure || (!quiet && group_active(g))) known[4*g +: 3] = 0;
+          end
+        end
         12'h014: value = {31'd0, cfg.commit_pending};
         12'h018: begin
-          value = {29'd0, resync, coef_taken, 1'b0};
+          value = {24'd0, moved_bits(), 1'b0, resync, coef_taken, 1'b0};
           known = 32'hFFFF_FFF6;
           if (bank_pending) known[1] = 0;
           if (fault_open) known[2] = 0;
+          for (int g = 0; g < GROUPS; g++) begin
+            if (!moves_sure(g) || (!quiet && group_active(g))) known[4+g] = 0;
+          end
         end
         12'h01C: begin
           value = 0;
@@ -1240,11 +2091,18 @@
         end
         12'h028: begin
           value = miss_count();
-          if (!quiet) known = 32'hFFFF_0000;
+          if (!quiet || !miss_count_allowed(value) || miss_count_allowed(value + 1) || miss_count_allowed(value - 1)) known = 32'hFFFF_0000;
         end
         12'h02C: known = 32'hFFFF_0000;
         [12'h030:12'h03C]: known = 32'hFFFF_0000;
         12'h040: known = 0;
+        12'h044: value = {28'd0, cfg.miss_limit};
+        12'h048: begin
+          value = move_count();
+          for (int g = 0; g < GROUPS; g++) begin
+            if (!moves_sure(g) || (!quiet && group_active(g))) known = 32'hFFFF_0000;
+          end
+        end
         [12'h100:12'h17C]: begin
           track = (address - 12'h100) >> 2;
           value = cfg.coef_value(track);
@@ -1253,7 +2111,7 @@
         [12'h200:12'h27C]: begin
           track = (address - 12'h200) >> 2;
           value = latest_offset(track);
-          if (address[1:0] != 0 || !quiet) known = 0;
+          if (address[1:0] != 0 || !quiet || !offset_sure(track)) known = 0;
         end
         default: value = 0;
       endcase
