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
    bit [2:0]  ref_lane [GROUPS];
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
      foreach (ref_lane[g]) ref_lane[g] = 0;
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

    function bit [31:0] ref_value();
      return {17'd0, ref_lane[3], 1'b0, ref_lane[2], 1'b0, ref_lane[1], 1'b0, ref_lane[0]};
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

  // ONE GROUP IN ONE READ

  // A reader is the tracker and the read side of one group for one read.
  // It measures codeword after codeword from the marks and reads its eight
  // lanes at B = G + O + 1 through the equalizer.
  class rrc_reader;
    rrc_epoch epoch;
    int       group;
    int       reference;
    int       length;
    int       window;
    int       shift;
    int       start_from;
    int       bank;
    int       coef [LANES][EQ_TAPS];
    int       history [LANES][EQ_TAPS];
    int       seed [LANES];
    int       base [$];
    int       offsets [$];
    bit       missed [$];
    int       search [LANES];
    int       codeword;
    int       word;
    int       last_where [LANES];
    bit       error;

    function new(rrc_epoch epoch, rrc_config cfg, int start_from, int seed_offsets [LANES],
                 int coef_bank [TRACKS][EQ_TAPS], int bank);
      this.epoch = epoch;
      group = epoch.group;
      reference = cfg.ref_lane[group];
      length = cfg.codeword_length();
      window = cfg.mark_window;
      shift = cfg.shift();
      this.start_from = start_from;
      this.bank = bank;
      for (int i = 0; i < LANES; i++) begin
        seed[i] = (i == reference) ? 0 : clamp9(seed_offsets[i]);
        search[i] = 0;
        for (int k = 0; k < EQ_TAPS; k++) begin
          coef[i][k] = coef_bank[LANES*group+i][k];
          history[i][k] = 0;
        end
      end
      codeword = 0;
      word = 0;
      error = 0;
    endfunction

    function rrc_reader copy();
      rrc_reader other;
      other = new this;
      return other;
    endfunction

    function bit started();
      return base.size() > 0;
    endfunction

    // Codeword 0 starts at the first reference mark at or after start_from.
    function bit try_start();
      int mark;
      if (started()) return 1;
      mark = epoch.mark_from(reference, start_from);
      if (mark < 0) return 0;
      base.push_back(mark);
      for (int i = 0; i < LANES; i++) offsets.push_back(seed[i]);
      missed.push_back(0);
      return 1;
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
      int previous;
      int measured;
      j = base.size();
      predicted = base[j-1] + length;
      low = predicted - window;
      high = predicted + window;
      complete = 1;
      for (int i = 0; i < LANES; i++) begin
        while (search[i] < epoch.marks[i].size() && epoch.marks[i][search[i]] < low) search[i]++;
        have[i] = 0;
        found[i] = 0;
        if (search[i] < epoch.marks[i].size()) begin
          if (epoch.marks[i][search[i]] <= high && epoch.marks[i][search[i]] < limit) begin
            have[i] = 1;
            found[i] = epoch.marks[i][search[i]];
          end
        end
        if (!have[i]) complete = 0;
      end
      if (!complete && limit <= high) return 0;
      deviation = have[reference] ? found[reference] - predicted : 0;
      base.push_back(predicted + deviation);
      for (int i = 0; i < LANES; i++) begin
        previous = offsets[LANES*(j-1)+i];
        if (i == reference) begin
          offsets.push_back(0);
        end else if (have[i]) begin
          measured = clamp9((found[i] - predicted) - deviation);
          offsets.push_back(clamp9(previous + ((measured - previous) >>> shift)));
        end else begin
          offsets.push_back(previous);
        end
      end
      missed.push_back(!have[reference]);
      return 1;
    endfunction

    function void measure_ahead(int limit);
      if (!started()) return;
      while (measure_next(limit)) begin
      end
    endfunction

    function int offset(int j, int lane);
      return offsets[LANES*j+lane];
    endfunction

    function int latest_offset(int lane);
      if (!started()) return seed[lane];
      return offsets[LANES*(base.size()-1)+lane];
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

    int        history_offsets [HISTORY_SLOTS][TRACKS];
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
    int        tracker_offsets [TRACKS];
    int        last_delivered;
    word_t     last_word;
    bit        delivered_any;

    // Misses and restarts counted since the last count clear.
    int        misses_closed;
    int        misses_cleared;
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
      foreach (tracker_offsets[t]) tracker_offsets[t] = 0;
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
        if (!read.lead(g).started()) continue;
        for (int i = 0; i < LANES; i++) tracker_offsets[LANES*g+i] = read.lead(g).latest_offset(i);
      end
    endfunction

    function int latest_offset(int track);
      update_tracker();
      return tracker_offsets[track];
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

    function int miss_count();
      int count;
      count = misses_total() - misses_cleared;
      return (count > 65535) ? 65535 : count;
    endfunction

    function int resync_count();
      return restarts - restarts_cleared;
    endfunction

    function void close_read();
      if (read == null) return;
      update_tracker();
      for (int g = 0; g < GROUPS; g++) begin
        if (read.candidates[g].size() > 0) misses_closed += read.lead(g).misses();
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
      int seeds [LANES];
      int lows [2];
      int banks;
      rrc_reader reader;
      update_tracker();
      close_read();
      ending = read;
      ending_word = held_word;
      if (seeded) begin
        for (int t = 0; t < TRACKS; t++) begin
          tracker_offsets[t] = history_valid[slot] ? history_offsets[slot][t] : 0;
        end
      end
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
        for (int i = 0; i < LANES; i++) seeds[i] = tracker_offsets[LANES*g+i];
        lows[0] = epochs[g].size() - COMMAND_AMBIGUITY;
        lows[1] = epochs[g].size();
        if (lows[0] < 0) lows[0] = 0;
        for (int k = 0; k < 2; k++) begin
          if (k == 1 && epochs[g].mark_from(cfg.ref_lane[g], lows[0]) >= lows[1]) continue;
          if (k == 1 && epochs[g].mark_from(cfg.ref_lane[g], lows[0]) < 0) continue;
          reader = new(epochs[g], cfg, lows[k], seeds, cfg.active, 0);
          read.candidates[g].push_back(reader);
          if (banks == 2) begin
            reader = new(epochs[g], cfg, lows[k], seeds, new_bank, 1);
            read.candidates[g].push_back(reader);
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
      if (this_read.word != 1 || this_read.codeword == 0) return;
      previous_index = (this_read.first_index + this_read.codeword - 1) & 16'hFFFF;
      current_index = (this_read.first_index + this_read.codeword) & 16'hFFFF;
      if ((previous_index >> cfg.ds_shift) == (current_index >> cfg.ds_shift)) return;
      slot = (previous_index >> cfg.ds_shift) % HISTORY_SLOTS;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < LANES; i++) begin
          history_offsets[slot][LANES*g+i] = this_read.lead(g).offset(this_read.codeword - 1, i);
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
      int seeds [LANES];
      int from;
      int jump;
      jump = (index - last_delivered) & 16'hFFFF;
      if (!delivered_any) jump = (index - read.first_index + 1) & 16'hFFFF;
      if (jump < 1 || jump > 64) return null;
      update_tracker();
      fresh = new(index, read.merge, read.weight, cfg.codeword_length());
      fresh.restarted = 1;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < LANES; i++) seeds[i] = tracker_offsets[LANES*g+i];
        from = (fault_epoch[g] == epochs[g]) ? fault_from[g] : 0;
        foreach (epochs[g].marks[cfg.ref_lane[g]][k]) begin
          if (epochs[g].marks[cfg.ref_lane[g]][k] < from) continue;
          reader = new(epochs[g], cfg, epochs[g].marks[cfg.ref_lane[g]][k], seeds, cfg.active, 0);
          fresh.candidates[g].push_back(reader);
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
          close_read();
          read = fresh;
          read_ended = 0;
          restarts++;
          resync = 1;
          if (((index - last_delivered) & 16'hFFFF) > longest_jump) longest_jump = (index - last_delivered) & 16'hFFFF;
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
          value = (cfg.ref_value() & ~mask) | (data & mask);
          cfg.ref_lane[0] = value[2:0];
          cfg.ref_lane[1] = value[6:4];
          cfg.ref_lane[2] = value[10:8];
          cfg.ref_lane[3] = value[14:12];
        end
        12'h014: begin
          if (strobe[0]) cfg.commit_pending = data[0];
        end
        12'h018: begin
          if (strobe[0] && data[1]) coef_taken = 0;
          if (strobe[0] && data[2]) resync = 0;
        end
        12'h020: begin
          if (strobe[0] && data[1]) capture_miss = 0;
          if (strobe[0] && data[2]) bad_op = 0;
        end
        12'h040: begin
          if (strobe[0] && data[0]) begin
            misses_cleared = misses_total();
            restarts_cleared = restarts;
            longest_jump = 0;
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
      value = 0;
      known = 32'hFFFF_FFFF;
      case (address) inside
        12'h000: value = 32'h5252_4301;
        12'h004: value = cfg.ctrl_value();
        12'h008: value = cfg.sync_value();
        12'h00C: value = cfg.window_value();
        12'h010: value = cfg.ref_value();
        12'h014: value = {31'd0, cfg.commit_pending};
        12'h018: begin
          value = {29'd0, resync, coef_taken, 1'b0};
          known = 32'hFFFF_FFF6;
          if (bank_pending) known[1] = 0;
          if (fault_open) known[2] = 0;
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
          if (!quiet) known = 32'hFFFF_0000;
        end
        12'h02C: known = 32'hFFFF_0000;
        [12'h030:12'h03C]: known = 32'hFFFF_0000;
        12'h040: known = 0;
        [12'h100:12'h17C]: begin
          track = (address - 12'h100) >> 2;
          value = cfg.coef_value(track);
          if (address[1:0] != 0) known = 0;
        end
        [12'h200:12'h27C]: begin
          track = (address - 12'h200) >> 2;
          value = latest_offset(track);
          if (address[1:0] != 0 || !quiet) known = 0;
        end
        default: value = 0;
      endcase
    endfunction
  endclass

endpackage
