package rrc_model;

  localparam int GROUPS = 4;
  localparam int LANES = 8;
  localparam int TRACKS = GROUPS * LANES;
  localparam int EQ_TAPS = 2;
  localparam int MERGE_DEPTH = 512;
  localparam int HISTORY_SLOTS = 16;
  localparam int DESKEW_DEPTH = 512;

  // Marks whose last sample was at the pins this many vectors before a command
  // may or may not have reached the core when the command is taken.
  localparam int COMMAND_AMBIGUITY = 12;

  // A measurement without every mark completes only this many vectors after
  // the end of its window, because marks can still be in the detector when
  // the write index leaves it.
  localparam int COMPLETION_MARGIN = 4;

  typedef bit [63:0] vector_t;
  typedef bit [255:0] word_t;

  typedef enum int {
    OP_READ = 0,
    OP_CAPTURE = 1,
    OP_MERGE = 2,
    OP_RESERVED = 3
  } op_t;

  // ARITHMETIC

  function automatic int lane_sample(vector_t vector, int lane);
    byte value;
    value = vector[8*lane +: 8];
    return int'(value);
  endfunction

  function automatic int clamp9(int value);
    if (value > 255) return 255;
    if (value < -256) return -256;
    return value;
  endfunction

  // The window offset stays within 128 of the prediction, so that a mark
  // window of up to 127 never reaches 256 from it.
  function automatic int clamp_window(int value);
    if (value > 128) return 128;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int wrap9(int value);
    logic signed [8:0] low;
    low = value[8:0];
    return int'(low);
  endfunction

  function automatic int saturate8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int tap_value(bit [5:0] field);
    logic signed [5:0] value;
    value = field;
    return int'(value);
  endfunction

  function automatic int merge_sample(int weight, int fresh, int held);
    return (weight * fresh + (16 - weight) * held + 8) >>> 4;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    bit [31:0] mask;
    for (int i = 0; i < 4; i++) begin
      mask[8*i +: 8] = {8{strobe[i]}};
    end
    return mask;
  endfunction

  // CONFIGURATION

  class rrc_config;
    bit [3:0]  filter_shift;
    bit [1:0]  cw_shift;
    bit [3:0]  ds_shift;
    bit [7:0]  avail_margin;
    bit [15:0] sync_pattern;
    bit [4:0]  mark_threshold;
    bit [6:0]  mark_window;
    bit [3:0]  miss_limit;
    int        shadow [TRACKS][EQ_TAPS];
    int        active [TRACKS][EQ_TAPS];
    bit        commit_pending;

    function new();
      reset();
    endfunction

    function void reset();
      filter_shift = 0;
      cw_shift = 0;
      ds_shift = 0;
      avail_margin = 1;
      sync_pattern = 16'hF0A5;
      mark_threshold = 16;
      mark_window = 16;
      miss_limit = 4;
      for (int t = 0; t < TRACKS; t++) begin
        for (int k = 0; k < EQ_TAPS; k++) begin
          shadow[t][k] = (k == 0) ? 16 : 0;
          active[t][k] = shadow[t][k];
        end
      end
      commit_pending = 0;
    endfunction

    function int codeword_length();
      return 64 << cw_shift;
    endfunction

    function int shift();
      return (filter_shift > 8) ? 8 : int'(filter_shift);
    endfunction

    function bit [31:0] ctrl_value();
      return {12'd0, avail_margin, ds_shift, 2'd0, cw_shift, filter_shift};
    endfunction

    function bit [31:0] sync_value();
      return {11'd0, mark_threshold, sync_pattern};
    endfunction

    function bit [31:0] window_value();
      return {25'd0, mark_window};
    endfunction

    function bit [31:0] coef_value(int track);
      bit [31:0] value;
      value = 0;
      for (int k = 0; k < EQ_TAPS; k++) begin
        value[8*k +: 6] = shadow[track][k][5:0];
      end
      return value;
    endfunction

    function void set_ctrl(bit [31:0] value);
      filter_shift = value[3:0];
      cw_shift = value[5:4];
      ds_shift = value[11:8];
      avail_margin = value[19:12];
    endfunction

    function void set_sync(bit [31:0] value);
      sync_pattern = value[15:0];
      mark_threshold = value[20:16];
    endfunction

    function void set_coef(int track, bit [31:0] value);
      for (int k = 0; k < EQ_TAPS; k++) begin
        shadow[track][k] = tap_value(value[8*k +: 6]);
      end
    endfunction
  endclass

  // RECEIVED STREAM OF ONE GROUP

  // One epoch holds the vectors of a group since its last start, indexed by
  // write index, and the marks that the per-track detectors find in them.
  class rrc_epoch;
    int        group;
    int        number;
    vector_t   vectors [$];
    int        marks [LANES][$];
    bit [15:0] signs [LANES];
    int        held;
    int        last_mark [LANES];

    function new(int group, int number);
      this.group = group;
      this.number = number;
      held = 0;
      for (int i = 0; i < LANES; i++) begin
        signs[i] = 0;
        last_mark[i] = -1000;
      end
    endfunction

    function int size();
      return vectors.size();
    endfunction

    function void push(vector_t vector, bit [15:0] pattern, int threshold);
      int index;
      int agree;
      index = vectors.size();
      vectors.push_back(vector);
      if (held < 16) held++;
      for (int i = 0; i < LANES; i++) begin
        signs[i] = {signs[i][14:0], lane_sample(vector, i) >= 0};
        if (held == 16) begin
          agree = $countones(~(signs[i] ^ pattern));
          if (agree >= threshold && index - last_mark[i] >= 16) begin
            marks[i].push_back(index);
            last_mark[i] = index;
          end
        end
      end
    endfunction

    // First mark of a lane at or after a write index, or -1.
    function int mark_from(int lane, int from);
      foreach (marks[lane][k]) begin
        if (marks[lane][k] >= from) return marks[lane][k];
      end
      return -1;
    endfunction
  endclass

  // STATE OF ONE GROUP BETWEEN READS

  // Lane in force, offsets against it, window offset and the move counts of
  // a group, as a read leaves them and as the next one starts from them.
  class rrc_group_state;
    int lane;
    int window;
    int misses_run;
    int runs [LANES];
    int offsets [LANES];
    int moves;
    int held;                          // host change applied when the group next acquires

    function new(int lane = 0);
      this.lane = lane;
      window = 0;
      misses_run = 0;
      moves = 0;
      held = -1;
      for (int i = 0; i < LANES; i++) begin
        runs[i] = 0;
        offsets[i] = 0;
      end
    endfunction

    function rrc_group_state copy();
      rrc_group_state other;
      other = new this;
      return other;
    endfunction

    // Reference change: every offset and the window offset against lane b.
    function void rebase(int lane);
      int shift;
      shift = offsets[lane];
      for (int i = 0; i < LANES; i++) offsets[i] = clamp9(offsets[i] - shift);
      window = clamp_window(window - shift);
      this.lane = lane;
      misses_run = 0;
    endfunction

    function void clear_counts();
      misses_run = 0;
      for (int i = 0; i < LANES; i++) runs[i] = 0;
    endfunction

    // The held change takes effect, after any seed.
    function void apply_held();
      if (held < 0) return;
      rebase(held);
      held = -1;
    endfunction

    function string signature();
      string text;
      text = $sformatf("%0d/%0d/%0d/%0d", lane, window, misses_run, held);
      for (int i = 0; i < LANES; i++) text = {text, $sformatf("/%0d:%0d", offsets[i], runs[i])};
      return text;
    endfunction
  endclass

  function automatic int saturate4(int value);
    return (value > 15) ? 15 : value;
  endfunction

  // ONE GROUP IN ONE READ

  // A reader is the tracker and the read side of one group for one read.
  // While acquiring it counts S-sample periods of marks until the mark of its
  // reference lane, then it measures codeword after codeword and reads its
  // eight lanes at B = G + O + 1 through the equalizer. A reference change
  // between codewords j and j + 1 is applied when j + 1 is measured, so that
  // a host change can still be placed after the last measured codeword.
  class rrc_reader;
    static bit trace = 0;            // print the choice of every move
    rrc_epoch epoch;
    int       group;
    int       length;
    int       window;
    int       shift;
    int       start_from;
    int       bank;
    int       coef [LANES][EQ_TAPS];
    int       history [LANES][EQ_TAPS];

    // tracker state
    int       reference;
    int       window_offset;
    int       seed [LANES];
    int       limit;
    int       misses_run;
    int       runs [LANES];
    int       counted;
    int       moves;
    int       moves_before;
    int       moves_base;              // moves that an ended read has already counted

    // acquisition
    int       period;
    bit       period_marks [LANES];
    bit       period_any;
    bit       period_void;             // period of the last mark before a reference change
    int       take_from;
    int       cursor [LANES];

    // host changes and REF_MOVE writes, replayed by rebuild()
    rrc_reader origin;
    int       host_lane [$];
    int       host_after [$];
    int       acquire_lane [$];
    int       acquire_point [$];
    int       acquire_done;
    int       limit_value [$];
    int       limit_from [$];

    // measured codewords
    int       base [$];
    int       offsets [$];
    bit       missed [$];
    int       lanes [$];
    int       windows [$];
    int       completed [$];
    int       decided [$];
    int       search [LANES];

    // read side
    int       codeword;
    int       word;
    int       last_where [LANES];
    bit       error;

    function new(rrc_epoch epoch, rrc_config cfg, int start_from, rrc_group_state state,
                 int coef_bank [TRACKS][EQ_TAPS], int bank);
      this.epoch = epoch;
      group = epoch.group;
      length = cfg.codeword_length();
      window = cfg.mark_window;
      shift = cfg.shift();
      limit = cfg.miss_limit;
      this.start_from = start_from;
      this.bank = bank;
      reference = state.lane;
      window_offset = state.window;
      misses_run = state.misses_run;
      moves = 0;
      moves_before = state.moves;
      counted = 0;
      moves_base = 0;
      period = 0;
      period_any = 0;
      period_void = 0;
      take_from = start_from;
      acquire_done = 0;
      for (int i = 0; i < LANES; i++) begin
        seed[i] = clamp9(state.offsets[i]);
        runs[i] = state.runs[i];
        period_marks[i] = 0;
        cursor[i] = 0;
        search[i] = 0;
        for (int k = 0; k < EQ_TAPS; k++) begin
          coef[i][k] = coef_bank[LANES*group+i][k];
          history[i][k] = 0;
        end
      end
      codeword = 0;
      word = 0;
      error = 0;
      origin = null;
    endfunction

    function rrc_reader copy();
      rrc_reader other;
      other = new this;
      return other;
    endfunction

    // Keeps the starting state, from which rebuild() replays the read.
    function void seal();
      origin = copy();
    endfunction

    // The same read from its start with the events recorded so far. The
    // read side is kept: only codewords that it has not started may change.
    function rrc_reader rebuild();
      rrc_reader fresh;
      fresh = origin.copy();
      fresh.origin = origin;
      fresh.host_lane = host_lane;
      fresh.host_after = host_after;
      fresh.acquire_lane = acquire_lane;
      fresh.acquire_point = acquire_point;
      fresh.limit_value = limit_value;
      fresh.limit_from = limit_from;
      fresh.moves_base = moves_base;
      fresh.codeword = codeword;
      fresh.word = word;
      fresh.history = history;
      fresh.last_where = last_where;
      fresh.error = error;
      return fresh;
    endfunction

    function bit started();
      return base.size() > 0;
    endfunction

    // MOVE COUNTING

    // One counted codeword or period, then the lane that a move would take,
    // or -1.
    function int count_unit(bit marked [LANES], bit reference_marked, int offsets_now [LANES]);
      int low;
      int high;
      int best;
      int score;
      int best_score;
      foreach (limit_from[k]) begin
        if (limit_from[k] <= counted) limit = limit_value[k];
      end
      counted++;
      misses_run = reference_marked ? 0 : saturate4(misses_run + 1);
      for (int i = 0; i < LANES; i++) runs[i] = marked[i] ? saturate4(runs[i] + 1) : 0;
      if (limit == 0 || misses_run < limit) return -1;
      low = offsets_now[0];
      high = offsets_now[0];
      for (int i = 1; i < LANES; i++) begin
        if (offsets_now[i] < low) low = offsets_now[i];
        if (offsets_now[i] > high) high = offsets_now[i];
      end
      best = -1;
      best_score = 0;
      for (int i = 0; i < LANES; i++) begin
        if (i == reference || runs[i] < limit) continue;
        score = 2 * offsets_now[i] - (low + high);
        if (score < 0) score = -score;
        if (best < 0 || score < best_score) begin
          best = i;
          best_score = score;
        end
      end
      if (trace) begin
        $display("model: group %0d epoch %0d from %0d: unit %0d (%s) lane %0d -> %0d, M %0d, K %p, O %p", group,
                 epoch.number, start_from, counted - 1, started() ? $sformatf("codeword %0d", base.size()) : "period",
                 reference, best, misses_run, runs, offsets_now);
      end
      return best;
    endfunction

    // ACQUISITION

    function void acquire_change(int lane, int point);
      int shift_by;
      shift_by = seed[lane];
      for (int i = 0; i < LANES; i++) seed[i] = clamp9(seed[i] - shift_by);
      window_offset = clamp_window(window_offset - shift_by);
      reference = lane;
      misses_run = 0;
      if (period_any) period_void = 1;
      if (point > take_from) take_from = point;
    endfunction

    // Takes the marks since the start in time order, counting periods, until
    // the reference mark that sets codeword 0.
    function bit try_start();
      int n;
      int p;
      int lane;
      bit at [LANES];
      if (started()) return 1;
      forever begin
        n = -1;
        for (int i = 0; i < LANES; i++) begin
          while (cursor[i] < epoch.marks[i].size() && epoch.marks[i][cursor[i]] < start_from) cursor[i]++;
          if (cursor[i] < epoch.marks[i].size() && (n < 0 || epoch.marks[i][cursor[i]] < n)) n = epoch.marks[i][cursor[i]];
        end
        while (acquire_done < acquire_point.size() &&
               acquire_point[acquire_done] <= ((n < 0) ? epoch.size() : n)) begin
          acquire_change(acquire_lane[acquire_done], acquire_point[acquire_done]);
          acquire_done++;
        end
        if (n < 0) return 0;
        for (int i = 0; i < LANES; i++) at[i] = cursor[i] < epoch.marks[i].size() && epoch.marks[i][cursor[i]] == n;
        if (at[reference] && n >= take_from) begin
          base.push_back(n);
          for (int i = 0; i < LANES; i++) offsets.push_back(seed[i]);
          missed.push_back(0);
          lanes.push_back(reference);
          windows.push_back(window_offset);
          completed.push_back(n + 1);
          decided.push_back(-1);
          misses_run = 0;
          return 1;
        end
        // A period is counted unless the reference lane marked in it, taken
        // or not. A move applies at the mark that counts, so that mark's own
        // period is the last before the change and is never counted.
        p = n / length;
        lane = -1;
        if (period_any && p != period && !period_void && !period_marks[reference]) begin
          lane = count_unit(period_marks, 0, seed);
        end
        if (!period_any || p != period) begin
          period = p;
          period_void = 0;
          for (int i = 0; i < LANES; i++) period_marks[i] = 0;
        end
        for (int i = 0; i < LANES; i++) begin
          if (at[i]) begin
            period_marks[i] = 1;
            cursor[i]++;
          end
        end
        period_any = 1;
        if (lane >= 0) begin
          acquire_change(lane, 0);
          moves++;
          take_from = n + 16;
        end
      end
    endfunction

    // MEASUREMENT

    // Frame in which codeword j + 1 is measured: the one of codeword j, rebased
    // if a host change or a move is applied after j. `applied` is 0, 1 for a
    // host change or 2 for a move.
    function void frame_after(int j, output int frame_base, output int frame [LANES], output int frame_lane,
                              output int frame_window, output int applied);
      int lane;
      int shift_by;
      frame_base = base[j];
      frame_lane = lanes[j];
      frame_window = windows[j];
      for (int i = 0; i < LANES; i++) frame[i] = offsets[LANES*j+i];
      lane = -1;
      applied = 0;
      foreach (host_after[k]) begin
        if (host_after[k] == j) begin
          lane = host_lane[k];
          applied = 1;
        end
      end
      if (applied == 0 && decided[j] >= 0) begin
        lane = decided[j];
        applied = 2;
      end
      if (lane < 0) return;
      shift_by = frame[lane];
      for (int i = 0; i < LANES; i++) frame[i] = clamp9(frame[i] - shift_by);
      frame_window = clamp_window(frame_window - shift_by);
      frame_base = frame_base + shift_by;
      frame_lane = lane;
    endfunction

    // Measures the next codeword when its measurement is complete within the
    // first `limit` vectors of the epoch.
    function bit measure_next(int limit);
      int j;
      int predicted;
      int low;
      int high;
      int found [LANES];
      bit have [LANES];
      bit complete;
      int deviation;
      int measured;
      int last;
      int frame_base;
      int frame [LANES];
      int frame_lane;
      int frame_window;
      int applied;
      int now [LANES];
      j = base.size();
      frame_after(j - 1, frame_base, frame, frame_lane, frame_window, applied);
      predicted = frame_base + length;
      low = predicted + frame_window - window;
      high = predicted + frame_window + window;
      complete = 1;
      last = 0;
      for (int i = 0; i < LANES; i++) begin
        while (search[i] < epoch.marks[i].size() && epoch.marks[i][search[i]] < low) search[i]++;
        have[i] = 0;
        found[i] = 0;
        if (search[i] < epoch.marks[i].size()) begin
          if (epoch.marks[i][search[i]] <= high && epoch.marks[i][search[i]] < limit) begin
            have[i] = 1;
            found[i] = epoch.marks[i][search[i]];
            if (found[i] > last) last = found[i];
          end
        end
        if (!have[i]) complete = 0;
      end
      if (!complete && limit <= high + COMPLETION_MARGIN) return 0;

      // the change after j - 1 takes effect
      if (applied != 0) misses_run = 0;
      if (applied == 2) moves++;
      reference = frame_lane;
      window_offset = frame_window;

      deviation = have[reference] ? found[reference] - predicted : 0;
      base.push_back(predicted + deviation);
      for (int i = 0; i < LANES; i++) begin
        if (i == reference) begin
          now[i] = 0;
        end else if (have[i]) begin
          measured = wrap9((found[i] - predicted) - deviation);
          now[i] = clamp9(frame[i] + ((measured - frame[i]) >>> shift));
        end else begin
          now[i] = frame[i];
        end
        offsets.push_back(now[i]);
      end
      missed.push_back(!have[reference]);
      lanes.push_back(reference);
      windows.push_back(window_offset);
      completed.push_back(complete ? last + 1 : high + COMPLETION_MARGIN + 1);
      decided.push_back(count_unit(have, have[reference], now));
      return 1;
    endfunction

    function void measure_ahead(int limit);
      if (!try_start()) return;
      while (measure_next(limit)) begin
      end
    endfunction

    function int offset(int j, int lane);
      return offsets[LANES*j+lane];
    endfunction

    // STATE SEEN AT THE REGISTERS

    // A change after the last measured codeword is taken as applied.
    function void state_now(rrc_group_state state);
      int frame_base;
      int frame [LANES];
      int applied;
      state.misses_run = misses_run;
      state.runs = runs;
      state.moves = moves_before + moves;
      if (!started()) begin
        state.lane = reference;
        state.window = window_offset;
        state.offsets = seed;
        return;
      end
      frame_after(base.size() - 1, frame_base, frame, state.lane, state.window, applied);
      state.offsets = frame;
      if (applied != 0) state.misses_run = 0;
      if (applied == 2) state.moves++;
    endfunction

    // State in which the reader took codeword 0.
    function void start_state(rrc_group_state state);
      state.lane = lanes[0];
      state.window = windows[0];
      state.misses_run = 0;
      state.runs = runs;
      state.moves = moves_before + moves;
      for (int i = 0; i < LANES; i++) state.offsets[i] = offsets[i];
    endfunction

    function int latest_offset(int lane);
      rrc_group_state state;
      state = new();
      state_now(state);
      return state.offsets[lane];
    endfunction

    function int lane_now();
      rrc_group_state state;
      state = new();
      state_now(state);
      return state.lane;
    endfunction

    function int moves_now();
      rrc_group_state state;
      state = new();
      state_now(state);
      return state.moves - moves_before - moves_base;
    endfunction

    // The same reader, going on in the read that restarts after a fault.
    function rrc_reader carry_on();
      rrc_reader other;
      other = copy();
      other.moves_base = moves;
      return other;
    endfunction

    // States the group can be left in when the read ends at `size` vectors.
    // A change after the last codeword is taken as applied, or, where that
    // codeword completed within the last `recent` vectors, also as not yet
    // applied: a move is then dropped and a host change still held.
    function void end_states(int size, int recent, ref rrc_group_state states [$]);
      rrc_group_state state;
      rrc_group_state unapplied;
      int last;
      int host;
      try_start();
      state = new();
      state_now(state);
      states.push_back(state);
      if (!started()) return;
      last = base.size() - 1;
      host = -1;
      foreach (host_after[k]) if (host_after[k] == last) host = host_lane[k];
      if ((host >= 0 || decided[last] >= 0) && completed[last] > size - recent) begin
        unapplied = new();
        unapplied.lane = lanes[last];
        unapplied.window = windows[last];
        for (int i = 0; i < LANES; i++) unapplied.offsets[i] = offsets[LANES*last+i];
        unapplied.misses_run = misses_run;
        unapplied.runs = runs;
        unapplied.moves = moves_before + moves;
        unapplied.held = host;
        states.push_back(unapplied);
      end
      foreach (host_after[k]) begin
        if (host_after[k] > last) begin
          foreach (states[s]) states[s].held = host_lane[k];
        end
      end
    endfunction

    // Codewords whose measurement was complete at `size` vectors.
    function int complete_by(int size);
      int count;
      count = 0;
      foreach (completed[j]) if (completed[j] <= size) count++;
      return count;
    endfunction

    // Readers for each outcome that the interface allows for a host change
    // to `lane` that reached the core with `arrival` vectors at the pins.
    function void host_change(int lane, int arrival, ref rrc_reader variants [$]);
      rrc_reader fresh;
      int points [$];
      int low;
      int high;
      measure_ahead(epoch.size());
      if (!started() || base[0] >= arrival - 24) begin
        points.push_back((started() && base[0] < arrival) ? base[0] : arrival);

        // A mark next to the change may reach the group on either side of
        // it. For the new lane that decides the mark taken, and for every
        // lane the period that the change leaves uncounted.
        for (int i = 0; i < LANES; i++) begin
          foreach (epoch.marks[i][k]) begin
            if (epoch.marks[i][k] >= arrival - 24 && epoch.marks[i][k] < arrival + 24) begin
              points.push_back(epoch.marks[i][k]);
              points.push_back(epoch.marks[i][k] + 1);
            end
          end
        end
        foreach (points[p]) begin
          fresh = rebuild();
          fresh.acquire_lane.push_back(lane);
          fresh.acquire_point.push_back(points[p]);
          variants.push_back(fresh);
        end
      end
      // Applied after the first codeword still being measured when the change
      // reaches the group, as the tracker may see it up to 24 vectors behind
      // the pins, or after the next one.
      if (!started() || base[0] >= arrival + 4) return;
      low = complete_by(arrival - 24);
      high = complete_by(arrival + 4);
      if (low < codeword - 1) low = codeword - 1;
      if (low < 0) low = 0;
      for (int k = low; k <= high; k++) begin
        fresh = rebuild();
        fresh.host_lane.push_back(lane);
        fresh.host_after.push_back(k);
        variants.push_back(fresh);
      end
    endfunction

    function void limit_change(int value);
      measure_ahead(epoch.size());
      limit_value.push_back(value);
      limit_from.push_back(counted);
    endfunction

    // Two readers with one signature give the same words and registers from
    // here on. Once a reader has its reference mark the run counts from before
    // it no longer matter: the mark clears M, and a move needs L counted
    // codewords after it, which set every K_t >= L alike.
    function string signature();
      string text;
      rrc_group_state state;
      int first;
      state = new();
      state_now(state);
      if (started()) begin
        for (int i = 0; i < LANES; i++) state.runs[i] = 0;
        text = $sformatf("%0d %0d %0d %s", bank, moves_now(), limit, state.signature());
      end else begin
        text = $sformatf("%0d %0d %0d %0d %s", bank, moves, limit, counted, state.signature());
      end
      foreach (limit_from[k]) if (limit_from[k] >= counted) text = {text, $sformatf(" L%0d@%0d", limit_value[k], limit_from[k])};
      if (!started()) begin
        text = {text, $sformatf(" A %0d %0d %0d %0d%0d", start_from, take_from, period, period_any, period_void)};
        for (int i = 0; i < LANES; i++) text = {text, $sformatf(" %0d%0d", period_marks[i], cursor[i])};
        for (int k = acquire_done; k < acquire_point.size(); k++) text = {text, $sformatf(" H%0d@%0d", acquire_lane[k], acquire_point[k])};
        return text;
      end
      first = (codeword > 0) ? codeword - 1 : 0;
      for (int j = first; j < base.size(); j++) begin
        text = {text, $sformatf(" %0d:%0d:%0d", base[j], lanes[j], decided[j])};
        for (int i = 0; i < LANES; i++) text = {text, $sformatf(",%0d", offsets[LANES*j+i])};
      end
      foreach (host_after[k]) begin
        if (host_after[k] >= base.size() - 1) text = {text, $sformatf(" H%0d@%0d", host_lane[k], host_after[k])};
      end
      return text;
    endfunction

    // Distances from the sample just read at which the filter gives `value`,
    // as a hint of where a wrong lane reads from.
    function string nearby(int lane, int value);
      string hint;
      int total;
      int at;
      hint = "";
      for (int delta = -64; delta <= 64; delta++) begin
        at = last_where[lane] + delta;
        if (delta == 0 || at - EQ_TAPS + 1 < 0 || at >= epoch.size()) continue;
        total = 0;
        for (int k = 0; k < EQ_TAPS; k++) total += coef[lane][k] * lane_sample(epoch.vectors[at-k], lane);
        if (saturate8((total + 8) >>> 4) == value) hint = {hint, $sformatf(" %0d", delta)};
      end
      return hint;
    endfunction

    function int misses();
      int count;
      count = 0;
      foreach (missed[j]) count += missed[j];
      return count;
    endfunction

    // Write index of the sample that the next word reads on a lane.
    function int position(int lane);
      if (!started()) return -1;
      if (word == length && base.size() > codeword + 1) return base[codeword+1] + offset(codeword + 1, lane) + 1;
      return base[codeword] + offset(codeword, lane) + 1 + word;
    endfunction

    // Lowest sample index that the group still needs for this read.
    function int oldest();
      int value;
      value = 1 << 30;
      for (int i = 0; i < LANES; i++) begin
        if (position(i) < value) value = position(i);
      end
      return value;
    endfunction

    // Next group word of the read, or 0 when its samples have not arrived.
    function bit next_word(output int samples [LANES]);
      int limit;
      int where [LANES];
      int total;
      limit = epoch.size();
      if (!try_start()) return 0;
      if (word == length) begin
        if (base.size() <= codeword + 1) begin
          if (!measure_next(limit)) return 0;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (word == length) begin
          where[i] = base[codeword+1] + offset(codeword + 1, i) + 1;
        end else begin
          where[i] = base[codeword] + offset(codeword, i) + 1 + word;
        end
        if (where[i] < 0) begin
          error = 1;
          return 0;
        end
        if (where[i] >= limit) return 0;
      end
      if (word == length) begin
        codeword++;
        word = 0;
      end
      for (int i = 0; i < LANES; i++) begin
        last_where[i] = where[i];
        for (int k = EQ_TAPS - 1; k > 0; k--) history[i][k] = history[i][k-1];
        history[i][0] = lane_sample(epoch.vectors[where[i]], i);
        total = 0;
        for (int k = 0; k < EQ_TAPS; k++) total += coef[i][k] * history[i][k];
        samples[i] = saturate8((total + 8) >>> 4);
      end
      word++;
      return 1;
    endfunction
  endclass


  // ONE READ

  class rrc_read;
    int        first_index;
    bit        merge;
    int        weight;
    bit        restarted;
    int        codeword;
    int        word;
    int        length;
    rrc_reader candidates [GROUPS][$];

    function new(int first_index, bit merge, int weight, int length);
      this.first_index = first_index;
      this.merge = merge;
      this.weight = weight;
      this.length = length;
      restarted = 0;
      codeword = 0;
      word = 0;
    endfunction

    function bit [15:0] next_index();
      if (word == length) return 16'(first_index + codeword + 1);
      return 16'(first_index + codeword);
    endfunction

    function bit [15:0] current_index();
      return 16'(first_index + codeword);
    endfunction

    function rrc_read copy();
      rrc_read other;
      other = new this;
      for (int g = 0; g < GROUPS; g++) begin
        other.candidates[g].delete();
        foreach (candidates[g][k]) other.candidates[g].push_back(candidates[g][k].copy());
      end
      return other;
    endfunction

    // Moves on by one word without checking it.
    function bit skip();
      int lanes [LANES];
      for (int g = 0; g < GROUPS; g++) begin
        foreach (candidates[g][k]) begin
          if (!candidates[g][k].next_word(lanes)) return 0;
        end
      end
      if (word == length) begin
        codeword++;
        word = 0;
      end
      word++;
      return 1;
    endfunction

    function rrc_reader lead(int group);
      return candidates[group][0];
    endfunction

    function bit resolved();
      for (int g = 0; g < GROUPS; g++) begin
        if (candidates[g].size() != 1) return 0;
      end
      return 1;
    endfunction
  endclass

  // MODEL OF THE BLOCK

  class rrc_model;
    rrc_config cfg;
    rrc_epoch  epochs [GROUPS];
    int        epoch_count [GROUPS];

    // Each slot keeps, per group, every offset set that a read still open in
    // the model could have stored, with the lane it is measured against.
    int        history_offsets [HISTORY_SLOTS*GROUPS][$];
    int        history_lanes [HISTORY_SLOTS*GROUPS][$];
    bit        history_valid [HISTORY_SLOTS];

    word_t     merge_words [MERGE_DEPTH];
    int        merge_tags [MERGE_DEPTH];
    bit        held;
    int        held_first;
    int        held_length;

    bit        coef_taken;
    bit        resync;
    bit        bad_op;
    bit        capture_miss;
    bit [15:0] last_index;

    rrc_read   read;
    rrc_read   ending;
    bit        ending_word;
    rrc_group_state kept [GROUPS][$];   // states a group can be in between reads
    int        held_host [GROUPS];      // host change waiting for the group to acquire
    int        arrival [GROUPS];        // vectors at the pins when a register write reached the core
    int        last_delivered;
    word_t     last_word;
    bit        delivered_any;

    // Misses and restarts counted since the last count clear.
    int        misses_closed;
    int        misses_cleared;
    int        moves_closed [GROUPS];
    int        moves_cleared;
    int        moved_cleared [GROUPS];
    int        restarts;
    int        restarts_cleared;
    int        longest_jump;

    // Possible faults: a read may end without a command while one is open.
    bit        fault_open;
    rrc_epoch  fault_epoch [GROUPS];
    int        fault_from [GROUPS];
    int        fault_quiet;
    bit        overrun_possible [GROUPS];
    bit        overrun_certain [GROUPS];
    bit        read_ended;             // an rx reset has ended the running read
    int        ended_at [GROUPS];      // vectors of each group when it did
    int        lag_limit;
    int        largest_lag [GROUPS];

    bit        bank_pending;
    int        bank_choice;
    int        new_bank [TRACKS][EQ_TAPS];

    // Set while no vector is arriving, so that offsets and misses are settled.
    bit        quiet;

    int        mismatches;
    int        words_checked;
    string     report [$];

    function new();
      cfg = new();
      foreach (epochs[g]) epoch_count[g] = 0;
      core_reset();
      foreach (largest_lag[g]) begin
        overrun_possible[g] = 0;
        overrun_certain[g] = 0;
        largest_lag[g] = 0;
      end
      mismatches = 0;
      words_checked = 0;
      quiet = 0;
    endfunction

    // RESETS

    function void core_reset();
      rrc_group_state state;
      cfg.reset();
      for (int g = 0; g < GROUPS; g++) begin
        epochs[g] = new(g, epoch_count[g]);
        epoch_count[g]++;
      end
      foreach (history_valid[slot]) history_valid[slot] = 0;
      foreach (merge_tags[i]) merge_tags[i] = -1;
      held = 0;
      held_first = 0;
      held_length = 0;
      coef_taken = 0;
      resync = 0;
      bad_op = 0;
      capture_miss = 0;
      last_index = 0;
      read = null;
      ending = null;
      ending_word = 0;
      for (int g = 0; g < GROUPS; g++) begin
        state = new();
        kept[g].delete();
        kept[g].push_back(state);
        held_host[g] = -1;
        arrival[g] = 0;
        moves_closed[g] = 0;
        moved_cleared[g] = 0;
      end
      moves_cleared = 0;
      delivered_any = 0;
      last_delivered = 0;
      misses_closed = 0;
      misses_cleared = 0;
      restarts = 0;
      restarts_cleared = 0;
      longest_jump = 0;
      fault_open = 0;
      fault_quiet = 0;
      read_ended = 0;
      bank_pending = 0;
    endfunction

    function void group_reset(int group);
      if (read != null && !read_ended) begin
        for (int g = 0; g < GROUPS; g++) ended_at[g] = epochs[g].size();
      end
      if (read != null) read_ended = 1;
      epochs[group] = new(group, epoch_count[group]);
      epoch_count[group]++;
    endfunction

    // A group that stopped (its rx reset) ends the running read once it is
    // back, and the restart takes marks from that point.
    function void group_released(int group);
      if (read != null) open_fault();
    endfunction

    function void open_fault();
      if (fault_open) return;
      fault_open = 1;
      fault_quiet = 0;
      for (int g = 0; g < GROUPS; g++) begin
        fault_epoch[g] = epochs[g];
        fault_from[g] = epochs[g].size();
      end
    endfunction

    // RECEIVED VECTORS

    function void push_vector(int group, vector_t vector);
      int lag;
      int length;
      epochs[group].push(vector, cfg.sync_pattern, cfg.mark_threshold);
      if (read == null) return;

      // A read that waits for a group still acquiring ends in a lag fault
      // once the marks of codeword 2 of a group that has started arrive.
      if (!fault_open && !read_ended && read.codeword == 0 && read.word == 0 && read.candidates[group].size() > 0) begin
        if (read.lead(group).epoch == epochs[group] && read.lead(group).started() &&
            epochs[group].size() > read.lead(group).base[0] + 2 * read.length - cfg.mark_window - 24) begin
          open_fault();
        end
      end

      if (read.candidates[group].size() == 0) return;
      if (read.lead(group).epoch != epochs[group]) return;
      if (!read.lead(group).try_start()) return;
      lag = epochs[group].size() - read.lead(group).oldest();
      length = read.length;
      if (lag > largest_lag[group]) largest_lag[group] = lag;
      if (lag > DESKEW_DEPTH - length - 16) begin
        overrun_possible[group] = 1;
        open_fault();
        fault_quiet = 0;
      end
      // The read that an rx reset ended holds no samples, whatever its lag.
      if (lag > DESKEW_DEPTH + 24 && !read_ended) overrun_certain[group] = 1;
    endfunction

    // Samples the running read holds back in the least buffered group, or -1.
    function int smallest_lag();
      int least;
      int lag;
      least = -1;
      if (read == null) return -1;
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() == 0) return -1;
        if (read.lead(g).epoch != epochs[g] || !read.lead(g).started()) return -1;
        lag = epochs[g].size() - read.lead(g).oldest();
        if (least < 0 || lag < least) least = lag;
      end
      return least;
    endfunction

    function void overrun_cleared();
      foreach (overrun_possible[g]) begin
        overrun_possible[g] = 0;
        overrun_certain[g] = 0;
        largest_lag[g] = 0;
      end
    endfunction

    // TRACKER STATE

    function void update_tracker();
      if (read == null) return;
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() == 0) continue;
        if (read.lead(g).epoch == epochs[g]) read.lead(g).measure_ahead(epochs[g].size());
      end
    endfunction

    function bit group_active(int group);
      return read != null && read.candidates[group].size() > 0;
    endfunction

    // Lane in force of a group, and whether every open outcome agrees on it.
    function int lane_in_force(int group, output bit sure);
      int lane;
      update_tracker();
      sure = 1;
      if (!group_active(group)) begin
        lane = kept[group][0].lane;
        foreach (kept[group][s]) if (kept[group][s].lane != lane) sure = 0;
        return lane;
      end
      lane = read.lead(group).lane_now();
      foreach (read.candidates[group][k]) begin
        if (read.candidates[group][k].epoch == epochs[group]) read.candidates[group][k].measure_ahead(epochs[group].size());
        if (read.candidates[group][k].lane_now() != lane) sure = 0;
      end
      return lane;
    endfunction

    function int reference_lane(int group);
      bit sure;
      return lane_in_force(group, sure);
    endfunction

    // States that the running read can leave a group in. With `limit` set,
    // the read ended when the group had that many vectors.
    function void ending_states(int group, ref rrc_group_state states [$], input int limit = -1,
                                input bit started_only = 0);
      rrc_reader probe;
      rrc_group_state found [$];
      string names [$];
      string name;
      bit seen;
      states.delete();
      if (!group_active(group)) begin
        foreach (kept[group][s]) found.push_back(kept[group][s].copy());
      end else begin
        foreach (read.candidates[group][k]) begin
          probe = read.candidates[group][k];
          if (started_only && probe.epoch == epochs[group] && !probe.started()) continue;
          if (limit >= 0 && probe.epoch == epochs[group]) begin
            probe = probe.rebuild();
            probe.measure_ahead(limit);
            probe.end_states(limit, 24, found);
          end else begin
            probe.end_states(epochs[group].size(), 24, found);
          end
        end
      end
      foreach (found[s]) begin
        if (held_host[group] >= 0) found[s].held = held_host[group];
        name = found[s].signature();
        seen = 0;
        foreach (names[n]) if (names[n] == name) seen = 1;
        if (seen) continue;
        names.push_back(name);
        states.push_back(found[s]);
      end
    endfunction

    // Keeps one reader per distinct outcome.
    function void add_unique(ref rrc_reader list [$], ref string names [$], input rrc_reader reader);
      string name;
      name = reader.signature();
      foreach (names[k]) begin
        if (names[k] == name) return;
      end
      names.push_back(name);
      list.push_back(reader);
    endfunction

    function void add_reader(ref rrc_reader list [$], ref string names [$], input rrc_reader reader);
      reader.seal();
      void'(reader.try_start());
      add_unique(list, names, reader);
    endfunction

    // Write indices from which the marks of a group may count: `from`, and
    // just after each mark between `from` and `to`.
    function void cut_points(int group, int from, int to, ref int cuts [$]);
      bit seen;
      cuts.delete();
      cuts.push_back(from);
      for (int i = 0; i < LANES; i++) begin
        foreach (epochs[group].marks[i][k]) begin
          if (epochs[group].marks[i][k] < from || epochs[group].marks[i][k] >= to) continue;
          seen = 0;
          foreach (cuts[c]) if (cuts[c] == epochs[group].marks[i][k] + 1) seen = 1;
          if (!seen) cuts.push_back(epochs[group].marks[i][k] + 1);
        end
      end
    endfunction

    function int latest_offset(int track);
      int group;
      group = track / LANES;
      update_tracker();
      if (!group_active(group)) return kept[group][0].offsets[track%LANES];
      return read.lead(group).latest_offset(track % LANES);
    endfunction

    // Offsets that a group starts the running read from, as far as the
    // model has seen them.
    function string kept_offsets(int group);
      string text;
      text = "";
      if (!group_active(group)) return "none";
      foreach (read.candidates[group][k]) begin
        text = {text, $sformatf("%s lane %0d:", (k == 0) ? "" : ",", read.candidates[group][k].lanes.size() > 0 ?
                                read.candidates[group][k].lanes[0] : read.candidates[group][k].reference)};
        for (int i = 0; i < LANES; i++) begin
          text = {text, $sformatf(" %0d", read.candidates[group][k].started() ? read.candidates[group][k].offset(0, i)
                                                                                : read.candidates[group][k].seed[i])};
        end
      end
      return text;
    endfunction

    // Whether every open outcome agrees on the offset of a track.
    function bit offset_sure(int track);
      int group;
      int value;
      group = track / LANES;
      value = latest_offset(track);
      if (!group_active(group)) begin
        foreach (kept[group][s]) if (kept[group][s].offsets[track%LANES] != value) return 0;
        return 1;
      end
      foreach (read.candidates[group][k]) begin
        if (read.candidates[group][k].latest_offset(track % LANES) != value) return 0;
      end
      return 1;
    endfunction

    function int misses_total();
      int count;
      update_tracker();
      count = misses_closed;
      if (read != null) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (read.candidates[g].size() > 0) count += read.lead(g).misses();
        end
      end
      return count;
    endfunction

    function int moves_of(int group);
      int count;
      update_tracker();
      count = moves_closed[group];
      if (group_active(group)) count += read.lead(group).moves_now();
      return count;
    endfunction

    function int moves_total();
      int count;
      count = 0;
      for (int g = 0; g < GROUPS; g++) count += moves_of(g);
      return count;
    endfunction

    function bit moves_sure(int group);
      int count;
      if (!group_active(group)) return 1;
      count = read.lead(group).moves_now();
      foreach (read.candidates[group][k]) if (read.candidates[group][k].moves_now() != count) return 0;
      return 1;
    endfunction

    function int move_count();
      int count;
      count = moves_total() - moves_cleared;
      return (count > 65535) ? 65535 : count;
    endfunction

    function bit [3:0] moved_bits();
      bit [3:0] bits;
      for (int g = 0; g < GROUPS; g++) bits[g] = moves_of(g) > moved_cleared[g];
      return bits;
    endfunction

    function int miss_count();
      int count;
      count = misses_total() - misses_cleared;
      return (count > 65535) ? 65535 : count;
    endfunction

    // MISS_COUNT counts the codewords measured without a reference mark. Open
    // outcomes may differ in it.
    function bit miss_count_allowed(int value);
      int low;
      int high;
      int least;
      int most;
      update_tracker();
      low = misses_closed - misses_cleared;
      high = low;
      if (read != null) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (read.candidates[g].size() == 0) continue;
          least = read.candidates[g][0].misses();
          most = least;
          foreach (read.candidates[g][k]) begin
            if (read.candidates[g][k].misses() < least) least = read.candidates[g][k].misses();
            if (read.candidates[g][k].misses() > most) most = read.candidates[g][k].misses();
          end
          low += least;
          high += most;
        end
      end
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      return value >= low && value <= high;
    endfunction

    function int resync_count();
      return restarts - restarts_cleared;
    endfunction

    function void close_read();
      rrc_group_state states [$];
      rrc_reader probe;
      if (read == null) return;
      update_tracker();
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() == 0) continue;
        probe = read.lead(g);
        if (read_ended && probe.epoch == epochs[g] && probe.started()) begin
          probe = probe.rebuild();
          probe.measure_ahead(ended_at[g]);
        end
        misses_closed += probe.misses();
        moves_closed[g] += probe.moves_now();
        ending_states(g, states);
        kept[g] = states;
        held_host[g] = -1;
      end
    endfunction

    // RETRY COMMANDS

    // A command taken with det_valid high and det_ready low leaves that word
    // to the ended read (held_word).
    function void command(bit [31:0] data, bit held_word, bit bank_unknown);
      op_t op;
      int first;
      int span;
      op = op_t'(data[31:30]);
      first = data[15:0];
      span = data[18:16] + 1;
      last_index = data[15:0];
      if (op == OP_RESERVED) begin
        bad_op = 1;
        return;
      end
      if (op == OP_CAPTURE) begin
        capture(first, span);
        return;
      end
      if (op == OP_READ) held = 0;
      start_read(first, op == OP_MERGE, data[29:26], data[21], data[25:22], held_word, bank_unknown);
    endfunction

    function void capture(int first, int span);
      int slots;
      int length;
      bit hit;
      length = cfg.codeword_length();
      slots = MERGE_DEPTH / length;
      hit = (span <= slots);
      for (int k = 0; k < span && hit; k++) begin
        if (merge_tags[((first + k) % slots) * length] != ((first + k) & 16'hFFFF)) hit = 0;
      end
      if (hit) begin
        held = 1;
        held_first = first;
        held_length = span;
      end else begin
        capture_miss = 1;
      end
    endfunction

    function void start_read(int first, bit merge, int weight, bit seeded, int slot, bit held_word,
                             bit bank_unknown);
      rrc_group_state states [$];
      rrc_group_state seeds [$];
      rrc_group_state state;
      int cuts [$];
      int low;
      int lane;
      int alternatives;
      int banks;
      rrc_reader reader;
      string names [$];
      update_tracker();
      close_read();
      ending = read;
      ending_word = held_word;
      // A commit that may reach the core next to the boundary leaves two
      // banks open until the data shows which one filters.
      bank_pending = 0;
      banks = 1;
      if (bank_unknown) begin
        bank_pending = 1;
        new_bank = cfg.shadow;
        banks = 2;
      end else if (cfg.commit_pending) begin
        take_bank();
      end
      read = new(first, merge, weight, cfg.codeword_length());
      for (int g = 0; g < GROUPS; g++) begin
        // seeds, rebased onto the lane in force, then a held change
        seeds.delete();
        names.delete();
        foreach (kept[g][s]) begin
          if (!seeded) begin
            state = kept[g][s].copy();
            state.apply_held();
            state.clear_counts();
            seeds.push_back(state);
            continue;
          end
          alternatives = history_valid[slot] ? history_lanes[slot*GROUPS+g].size() : 1;
          for (int a = 0; a < alternatives; a++) begin
            state = kept[g][s].copy();
            lane = state.lane;
            for (int i = 0; i < LANES; i++) begin
              state.offsets[i] = 0;
              if (history_valid[slot]) begin
                state.offsets[i] = clamp9(history_offsets[slot*GROUPS+g][LANES*a+i] -
                                          history_offsets[slot*GROUPS+g][LANES*a+lane]);
              end
            end
            state.apply_held();
            state.clear_counts();
            seeds.push_back(state);
          end
        end
        if (rrc_reader::trace) begin
          foreach (seeds[s]) $display("model: read 0x%04h group %0d seeds lane %0d window %0d offsets %p", first, g,
                                      seeds[s].lane, seeds[s].window, seeds[s].offsets);
        end
        low = epochs[g].size() - COMMAND_AMBIGUITY;
        if (low < 0) low = 0;
        cut_points(g, low, epochs[g].size(), cuts);
        foreach (seeds[s]) begin
          foreach (cuts[c]) begin
            reader = new(epochs[g], cfg, cuts[c], seeds[s], cfg.active, 0);
            add_reader(read.candidates[g], names, reader);
            if (banks == 2) begin
              reader = new(epochs[g], cfg, cuts[c], seeds[s], new_bank, 1);
              add_reader(read.candidates[g], names, reader);
            end
          end
        end
      end
      fault_open = 0;
      read_ended = 0;
      delivered_any = 0;
    endfunction

    function void take_bank();
      cfg.active = cfg.shadow;
      cfg.commit_pending = 0;
      coef_taken = 1;
    endfunction

    // Keeps the bank that the design took once the data shows it.
    function void settle_bank();
      int choice;
      if (!bank_pending || read == null) return;
      choice = read.candidates[0][0].bank;
      for (int g = 0; g < GROUPS; g++) begin
        foreach (read.candidates[g][k]) begin
          if (read.candidates[g][k].bank != choice) return;
        end
      end
      bank_pending = 0;
      bank_choice = choice;
      if (choice == 1) begin
        cfg.active = new_bank;
        cfg.commit_pending = 0;
        coef_taken = 1;
      end
    endfunction

    // OUTPUT WORDS

    function bit in_held_span(int index);
      return held && (((index - held_first) & 16'hFFFF) < held_length);
    endfunction

    function int held_sample(int index, int position, int track);
      int slots;
      int length;
      byte value;
      length = cfg.codeword_length();
      slots = MERGE_DEPTH / length;
      value = merge_words[(index % slots) * length + position][8*track +: 8];
      return int'(value);
    endfunction

    // Checks one group of a word against every candidate of a read and drops
    // the candidates that disagree. Returns the first candidate's lanes.
    function bit match_group(rrc_read this_read, int group, bit [15:0] index, int position,
                             vector_t got, output vector_t expected, output bit ready);
      rrc_reader kept [$];
      int lanes [LANES];
      vector_t value;
      bit first;
      first = 1;
      ready = 0;
      expected = 0;
      foreach (this_read.candidates[group][k]) begin
        if (!this_read.candidates[group][k].next_word(lanes)) continue;
        for (int i = 0; i < LANES; i++) begin
          if (this_read.merge && in_held_span(index)) begin
            lanes[i] = merge_sample(this_read.weight, lanes[i], held_sample(index, position, LANES*group+i));
          end
          value[8*i +: 8] = lanes[i][7:0];
        end
        if (first) begin
          expected = value;
          ready = 1;
          first = 0;
        end
        if (value == got) kept.push_back(this_read.candidates[group][k]);
      end
      if (kept.size() == 0) begin
        if (this_read.candidates[group].size() > 1) begin
          this_read.candidates[group] = '{this_read.candidates[group][0]};
        end
        return 0;
      end
      this_read.candidates[group] = kept;
      return 1;
    endfunction

    // Tries a word as the next word of a read. Fills the expected word for
    // the report and the groups that disagree.
    function bit try_read(rrc_read this_read, bit [15:0] index, word_t data, output word_t expected,
                          output bit [GROUPS-1:0] wrong, output bit [GROUPS-1:0] missing);
      bit [15:0] want;
      int position;
      vector_t part;
      bit ready;
      bit ok;
      want = this_read.next_index();
      position = (this_read.word == this_read.length) ? 0 : this_read.word;
      ok = (index == want);
      wrong = 0;
      missing = 0;
      expected = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (!match_group(this_read, g, want, position, data[64*g +: 64], part, ready)) begin
          ok = 0;
          wrong[g] = 1;
        end
        missing[g] = !ready;
        expected[64*g +: 64] = part;
      end
      if (this_read.word == this_read.length) begin
        this_read.codeword++;
        this_read.word = 0;
      end
      this_read.word++;
      return ok;
    endfunction

    function void store_history(rrc_read this_read);
      int previous_index;
      int current_index;
      int slot;
      int entry;
      int j;
      bit seen;
      bit same;
      rrc_reader reader;
      if (this_read.word != 1 || this_read.codeword == 0) return;
      previous_index = (this_read.first_index + this_read.codeword - 1) & 16'hFFFF;
      current_index = (this_read.first_index + this_read.codeword) & 16'hFFFF;
      if ((previous_index >> cfg.ds_shift) == (current_index >> cfg.ds_shift)) return;
      slot = (previous_index >> cfg.ds_shift) % HISTORY_SLOTS;
      j = this_read.codeword - 1;
      for (int g = 0; g < GROUPS; g++) begin
        entry = slot * GROUPS + g;
        history_offsets[entry].delete();
        history_lanes[entry].delete();
        foreach (this_read.candidates[g][k]) begin
          reader = this_read.candidates[g][k];
          seen = 0;
          foreach (history_lanes[entry][a]) begin
            same = history_lanes[entry][a] == reader.lanes[j];
            for (int i = 0; i < LANES; i++) begin
              if (history_offsets[entry][LANES*a+i] != reader.offset(j, i)) same = 0;
            end
            if (same) seen = 1;
          end
          if (seen) continue;
          history_lanes[entry].push_back(reader.lanes[j]);
          for (int i = 0; i < LANES; i++) history_offsets[entry].push_back(reader.offset(j, i));
        end
      end
      history_valid[slot] = 1;
    endfunction

    function void record_word(bit [15:0] index, int position, word_t data);
      int slots;
      int length;
      last_word = data;
      length = cfg.codeword_length();
      slots = MERGE_DEPTH / length;
      last_delivered = index;
      delivered_any = 1;
      if (held) return;
      merge_words[(index % slots) * length + position] = data;
      merge_tags[(index % slots) * length] = index;
    endfunction

    // Restart after a fault: every group waits for its next reference mark,
    // offsets are kept, and det_index goes on after the last codeword started.
    function rrc_read restart_read(bit [15:0] index);
      rrc_read fresh;
      rrc_reader reader;
      rrc_reader parent;
      rrc_group_state state;
      string names [$];
      int count;
      rrc_group_state states [$];
      int cuts [$];
      int from;
      int to;
      int jump;
      jump = (index - last_delivered) & 16'hFFFF;
      if (!delivered_any) jump = (index - read.first_index + 1) & 16'hFFFF;
      if (jump < 1 || jump > 64) return null;
      update_tracker();
      fresh = new(index, read.merge, read.weight, cfg.codeword_length());
      fresh.restarted = 1;
      for (int g = 0; g < GROUPS; g++) begin
        names.delete();

        // A group still acquiring when the read ended goes on counting.
        foreach (read.candidates[g][k]) begin
          reader = read.candidates[g][k];
          if (reader.epoch == epochs[g] && !reader.started() && reader.codeword == 0 && reader.word == 0) begin
            reader = reader.carry_on();
            add_unique(fresh.candidates[g], names, reader);
          end
        end

        // The others wait for a mark after the fault. A group that an rx
        // reset restarted counts from its first vectors.
        ending_states(g, states, read_ended ? ended_at[g] : -1, 1);
        foreach (states[s]) states[s].apply_held();
        from = (fault_epoch[g] == epochs[g]) ? fault_from[g] : 0;
        to = (read.candidates[g].size() > 0 && read.lead(g).epoch != epochs[g]) ? 32 : from + cfg.codeword_length() + 96;
        if (to > epochs[g].size()) to = epochs[g].size();
        cut_points(g, from, to, cuts);
        foreach (states[s]) begin
          foreach (cuts[c]) begin
            reader = new(epochs[g], cfg, cuts[c], states[s], cfg.active, 0);
            add_reader(fresh.candidates[g], names, reader);
          end
        end

        // Further faults while the read restarts make a group that has its
        // reference mark wait for a later one, in the state it reached.
        count = fresh.candidates[g].size();
        for (int k = 0; k < count; k++) begin
          parent = fresh.candidates[g][k];
          if (!parent.started()) continue;
          state = new();
          parent.start_state(state);
          foreach (epochs[g].marks[state.lane][m]) begin
            if (epochs[g].marks[state.lane][m] <= parent.base[0]) continue;
            reader = new(epochs[g], cfg, epochs[g].marks[state.lane][m], state, cfg.active, 0);
            reader.moves_base = -parent.moves_now();
            add_reader(fresh.candidates[g], names, reader);
          end
        end
        if (fresh.candidates[g].size() == 0) return null;
      end
      return fresh;
    endfunction

    // Takes one word that left on det_data. Returns 0 on a mismatch, with
    // the reason in `report`.
    function bit deliver(bit [15:0] index, word_t data, realtime now);
      word_t expected;
      word_t spare;
      bit [GROUPS-1:0] wrong;
      bit [GROUPS-1:0] missing;
      bit [GROUPS-1:0] spare_wrong;
      bit [GROUPS-1:0] spare_missing;
      rrc_read fresh;
      rrc_read probe;
      int position;
      int jump;
      words_checked++;

      // word that was on det_data when a command was taken, and words of
      // the ended read that should not have followed it
      if (ending != null) begin
        probe = ending.copy();
        position = (probe.word == probe.length) ? 0 : probe.word;
        if (try_read(probe, index, data, expected, wrong, missing)) begin
          ending = probe;
          record_word(index, position, data);
          if (ending_word) begin
            ending_word = 0;
            return 1;
          end
          mismatches++;
          report.push_back($sformatf("word %0d of codeword 0x%04h of the ended read left after the command was taken",
                                     position, index));
          return 0;
        end
        if (ending_word) begin
          describe(now, "word held over a command", index, position, probe, data, expected, wrong, missing);
          ending_word = 0;
        end
        ending = null;
      end

      if (read == null) begin
        mismatches++;
        report.push_back($sformatf("word index 0x%04h left with no read running", now, index));
        return 0;
      end

      position = (read.word == read.length) ? 0 : read.word;
      if (try_read(read, index, data, expected, wrong, missing)) begin
        settle_bank();
        store_history(read);
        record_word(index, position, data);
        if (fault_open) begin
          fault_quiet++;
          if (fault_quiet > 64 && !fault_recent()) fault_open = 0;
        end
        return 1;
      end

      if (fault_open) begin
        fresh = restart_read(index);
        if (fresh != null && try_read(fresh, index, data, spare, spare_wrong, spare_missing)) begin
          // a read that ends before its first word counts from its own C0
          jump = delivered_any ? (index - last_delivered) & 16'hFFFF : (index - read.first_index + 1) & 16'hFFFF;
          if (jump > longest_jump) longest_jump = jump;
          close_read();
          read = fresh;
          read_ended = 0;
          restarts++;
          resync = 1;
          fault_open = 0;
          store_history(read);
          record_word(index, 0, data);
          return 1;
        end
      end

      describe(now, "word", index, position, read, data, expected, wrong, missing);

      // name the fault when words were lost or one was sent twice
      if (delivered_any && index == last_delivered && data == last_word) begin
        report.push_back("the word before was sent again");
        return 0;
      end
      if (mismatches < 40) begin
        for (int lost = 1; lost <= 2 * read.length; lost++) begin
          fresh = read.copy();
          for (int k = 1; k < lost; k++) begin
            if (!fresh.skip()) begin
              fresh = null;
              break;
            end
          end
          if (fresh == null) break;
          position = (fresh.word == fresh.length) ? 0 : fresh.word;
          if (try_read(fresh, index, data, spare, spare_wrong, spare_missing)) begin
            report.push_back($sformatf("%0d words of the read were not sent before this one", lost));
            read = fresh;
            store_history(read);
            record_word(index, position, data);
            return 0;
          end
        end
      end
      store_history(read);
      record_word(index, position, data);
      return 0;
    endfunction

    function bit fault_recent();
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() == 0) continue;
        if (read.lead(g).epoch != epochs[g]) return 1;
        if (epochs[g].size() - read.lead(g).oldest() > DESKEW_DEPTH - read.length - 16) return 1;
      end
      return 0;
    endfunction

    function void describe(realtime now, string what, bit [15:0] index, int position, rrc_read this_read,
                           word_t data, word_t expected, bit [GROUPS-1:0] wrong, bit [GROUPS-1:0] missing);
      string line;
      int shown;
      bit [15:0] want;
      mismatches++;
      want = 16'(this_read.first_index + this_read.codeword);
      line = $sformatf("%s %0d of codeword 0x%04h: det_index 0x%04h", what, position, want, index);
      if (index != want) line = {line, $sformatf(" (expected 0x%04h)", want)};
      shown = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (!wrong[g] || shown >= 4) continue;
        if (missing[g]) begin
          line = {line, $sformatf(", group %0d has no such sample yet", g)};
          shown++;
          continue;
        end
        for (int i = 0; i < LANES && shown < 4; i++) begin
          if (data[64*g+8*i +: 8] != expected[64*g+8*i +: 8]) begin
            line = {line, $sformatf(", track %0d expected %0d got %0d", LANES * g + i,
                                    $signed(expected[64*g+8*i +: 8]), $signed(data[64*g+8*i +: 8]))};
            if (mismatches <= 12 && this_read.candidates[g].size() > 0) begin
              line = {line, $sformatf(" (write index %0d; got fits at distance%s)",
                                      this_read.lead(g).last_where[i],
                                      this_read.lead(g).nearby(i, $signed(data[64*g+8*i +: 8])))};
            end
            shown++;
          end
        end
      end
      report.push_back(line);
    endfunction

    // Words the running read could still send from the vectors received,
    // keeping `margin` vectors of every group out of reach.
    function int words_due(int margin);
      rrc_reader probe;
      int count;
      int least;
      int limit;
      int first;
      bit blocked;
      if (read == null) return 0;
      least = 1 << 30;
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() == 0) return 0;
        probe = read.lead(g);
        if (probe.epoch != epochs[g]) return 0;
        if (!probe.try_start()) return 0;
        limit = epochs[g].size() - margin;
        probe.measure_ahead(limit);
        count = 0;
        blocked = 0;
        for (int j = probe.codeword; j < probe.base.size() && !blocked; j++) begin
          first = (j == probe.codeword) ? probe.word : 0;
          for (int s = first; s < probe.length && !blocked; s++) begin
            for (int i = 0; i < LANES; i++) begin
              if (probe.base[j] + probe.offset(j, i) + 1 + s >= limit) blocked = 1;
            end
            if (!blocked) count++;
          end
        end
        if (count < least) least = count;
      end
      return least;
    endfunction

    // REGISTERS

    function bit core_address(bit [11:0] address);
      return address != 12'h000;
    endfunction

    // A host change of a group's reference lane through REF.
    function void host_reference(int group, int lane);
      rrc_reader variants [$];
      string names [$];
      update_tracker();
      if (read == null) begin
        foreach (kept[group][s]) kept[group][s].rebase(lane);
        return;
      end
      if (read_ended || read.candidates[group].size() == 0 || read.lead(group).epoch != epochs[group]) begin
        held_host[group] = lane;
        return;
      end
      foreach (read.candidates[group][k]) read.candidates[group][k].host_change(lane, arrival[group], variants);
      read.candidates[group].delete();
      foreach (variants[k]) begin
        variants[k].measure_ahead(epochs[group].size());
        add_unique(read.candidates[group], names, variants[k]);
      end
    endfunction

    // Response and effect of a register write. Returns the response code.
    function bit [1:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit core_in_reset);
      bit [31:0] mask;
      bit [31:0] value;
      int track;
      mask = strobe_mask(strobe);
      if (core_in_reset && core_address(address)) return 2'b10;
      case (address) inside
        12'h004: begin
          value = (cfg.ctrl_value() & ~mask) | (data & mask);
          cfg.set_ctrl(value);
        end
        12'h008: begin
          value = (cfg.sync_value() & ~mask) | (data & mask);
          cfg.set_sync(value);
        end
        12'h00C: begin
          value = (cfg.window_value() & ~mask) | (data & mask);
          cfg.mark_window = value[6:0];
        end
        12'h010: begin
          for (int g = 0; g < GROUPS; g++) begin
            if (strobe[g/2] && data[4*g+3]) host_reference(g, data[4*g +: 3]);
          end
        end
        12'h014: begin
          if (strobe[0]) cfg.commit_pending = data[0];
        end
        12'h018: begin
          if (strobe[0] && data[1]) coef_taken = 0;
          if (strobe[0] && data[2]) resync = 0;
          for (int g = 0; g < GROUPS; g++) begin
            if (strobe[0] && data[4+g]) moved_cleared[g] = moves_of(g);
          end
        end
        12'h020: begin
          if (strobe[0] && data[1]) capture_miss = 0;
          if (strobe[0] && data[2]) bad_op = 0;
        end
        12'h040: begin
          if (strobe[0] && data[0]) begin
            misses_cleared = misses_total();
            moves_cleared = moves_total();
            restarts_cleared = restarts;
            longest_jump = 0;
          end
        end
        12'h044: begin
          if (strobe[0]) begin
            cfg.miss_limit = data[3:0];
            if (read != null) begin
              for (int g = 0; g < GROUPS; g++) begin
                foreach (read.candidates[g][k]) begin
                  if (read.candidates[g][k].epoch == epochs[g]) read.candidates[g][k].limit_change(data[3:0]);
                end
              end
            end
          end
        end
        [12'h100:12'h17C]: begin
          if (address[1:0] == 0) begin
            if (cfg.commit_pending) return 2'b10;
            track = (address - 12'h100) >> 2;
            value = (cfg.coef_value(track) & ~mask) | (data & mask);
            cfg.set_coef(track, value);
          end
        end
        default: begin
        end
      endcase
      return 2'b00;
    endfunction

    // Expected value of a register and the bits of it that the model knows.
    function void read_register(bit [11:0] address, output bit [31:0] value, output bit [31:0] known);
      int track;
      bit sure;
      value = 0;
      known = 32'hFFFF_FFFF;
      case (address) inside
        12'h000: value = 32'h5252_4301;
        12'h004: value = cfg.ctrl_value();
        12'h008: value = cfg.sync_value();
        12'h00C: value = cfg.window_value();
        12'h010: begin
          for (int g = 0; g < GROUPS; g++) begin
            value[4*g +: 3] = 3'(lane_in_force(g, sure));
            if (!sure || (!quiet && group_active(g))) known[4*g +: 3] = 0;
          end
        end
        12'h014: value = {31'd0, cfg.commit_pending};
        12'h018: begin
          value = {24'd0, moved_bits(), 1'b0, resync, coef_taken, 1'b0};
          known = 32'hFFFF_FFF6;
          if (bank_pending) known[1] = 0;
          if (fault_open) known[2] = 0;
          for (int g = 0; g < GROUPS; g++) begin
            if (!moves_sure(g) || (!quiet && group_active(g))) known[4+g] = 0;
          end
        end
        12'h01C: begin
          value = 0;
          known = 0;
        end
        12'h020: value = {last_index, 13'd0, bad_op, capture_miss, held};
        12'h024: begin
          value = resync_count();
          known = 0;
        end
        12'h028: begin
          value = miss_count();
          if (!quiet || !miss_count_allowed(value) || miss_count_allowed(value + 1) || miss_count_allowed(value - 1)) known = 32'hFFFF_0000;
        end
        12'h02C: known = 32'hFFFF_0000;
        [12'h030:12'h03C]: known = 32'hFFFF_0000;
        12'h040: known = 0;
        12'h044: value = {28'd0, cfg.miss_limit};
        12'h048: begin
          value = move_count();
          for (int g = 0; g < GROUPS; g++) begin
            if (!moves_sure(g) || (!quiet && group_active(g))) known = 32'hFFFF_0000;
          end
        end
        [12'h100:12'h17C]: begin
          track = (address - 12'h100) >> 2;
          value = cfg.coef_value(track);
          if (address[1:0] != 0) known = 0;
        end
        [12'h200:12'h27C]: begin
          track = (address - 12'h200) >> 2;
          value = latest_offset(track);
          if (address[1:0] != 0 || !quiet || !offset_sure(track)) known = 0;
        end
        default: value = 0;
      endcase
    endfunction
  endclass

endpackage
