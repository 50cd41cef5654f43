package rrc_tb_pkg;

  import rrc_model::*;

  // RANDOM NUMBERS

  // The bench draws from its own generator, so that a seed gives the same
  // stimulus in every simulator.
  class rrc_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // TAPE OF ONE GROUP

  // Samples of the eight tracks of a group by tape position. Sync patterns
  // are placed where a test wants marks, and the rest is random data that is
  // checked to hold no other mark.
  class rrc_tape;
    int         group;
    int         length;
    vector_t    vectors [];
    bit         fixed [];
    int         intended [LANES][$];
    rrc_random  random;

    function new(int group, int length, rrc_random random);
      this.group = group;
      this.length = length;
      this.random = random;
      vectors = new[length];
      fixed = new[length * LANES];
      for (int p = 0; p < length; p++) begin
        for (int i = 0; i < LANES; i++) begin
          set_sample(p, i, data_sample());
          fixed[p*LANES+i] = 0;
        end
      end
    endfunction

    function int data_sample();
      return random.range(-128, 127);
    endfunction

    function void set_sample(int position, int lane, int value);
      vectors[position][8*lane +: 8] = 8'(value);
    endfunction

    function int sample(int position, int lane);
      return lane_sample(vectors[position], lane);
    endfunction

    // Places a pattern whose last sample is at `last`. Flipped bits make a
    // pattern that must not be taken for a mark.
    function void place_mark(int lane, int last, bit [15:0] pattern, bit [15:0] flipped = 0);
      bit [15:0] bits;
      int position;
      if (last < 15 || last >= length) return;
      bits = pattern ^ flipped;
      for (int k = 0; k < 16; k++) begin
        position = last - 15 + k;
        if (bits[15-k]) set_sample(position, lane, random.range(24, 127));
        else set_sample(position, lane, random.range(-128, -24));
        fixed[position*LANES+lane] = 1;
      end
      if (flipped == 0) intended[lane].push_back(last);
    endfunction

    // Copies a stretch of tape with its marks to another place, adding
    // noise that keeps the sign of every sync sample.
    function void copy_region(int from, int to, int count, int noise);
      int value;
      for (int p = 0; p < count; p++) begin
        for (int i = 0; i < LANES; i++) begin
          value = sample(from + p, i) + random.range(-noise, noise);
          if (fixed[(from+p)*LANES+i]) begin
            if (sample(from + p, i) >= 0 && value < 16) value = 16;
            if (sample(from + p, i) < 0 && value > -16) value = -16;
          end
          if (value > 127) value = 127;
          if (value < -128) value = -128;
          set_sample(to + p, i, value);
          fixed[(to+p)*LANES+i] = fixed[(from+p)*LANES+i];
        end
      end
      for (int i = 0; i < LANES; i++) begin
        foreach (intended[i][k]) begin
          if (intended[i][k] >= from && intended[i][k] < from + count) intended[i].push_back(intended[i][k] - from + to);
        end
      end
    endfunction

    function bit is_intended(int lane, int position);
      foreach (intended[lane][k]) begin
        if (intended[lane][k] == position) return 1;
      end
      return 0;
    endfunction

    // Runs the detector over the whole tape and redraws the data under every
    // mark that no test asked for. Returns the number of wanted marks that are
    // still not found, or of false ones that could not be removed.
    function int clean(bit [15:0] pattern, int threshold);
      rrc_epoch probe;
      int changed;
      int faults;
      for (int pass = 0; pass < 40; pass++) begin
        probe = new(group, 0);
        for (int p = 0; p < length; p++) probe.push(vectors[p], pattern, threshold);
        changed = 0;
        for (int i = 0; i < LANES; i++) begin
          foreach (probe.marks[i][k]) begin
            if (is_intended(i, probe.marks[i][k])) continue;
            for (int p = probe.marks[i][k] - 15; p <= probe.marks[i][k]; p++) begin
              if (!fixed[p*LANES+i]) begin
                set_sample(p, i, data_sample());
                changed++;
              end
            end
          end
        end
        if (changed == 0) break;
      end
      faults = 0;
      probe = new(group, 0);
      for (int p = 0; p < length; p++) probe.push(vectors[p], pattern, threshold);
      for (int i = 0; i < LANES; i++) begin
        faults += (probe.marks[i].size() > intended[i].size()) ? probe.marks[i].size() - intended[i].size() : 0;
        foreach (intended[i][k]) begin
          if (probe.mark_from(i, intended[i][k]) != intended[i][k]) faults++;
        end
      end
      return faults;
    endfunction

    // First wanted mark of a lane at or after a position, or -1.
    function int next_mark(int lane, int from);
      int best;
      best = -1;
      foreach (intended[lane][k]) begin
        if (intended[lane][k] >= from && (best < 0 || intended[lane][k] < best)) best = intended[lane][k];
      end
      return best;
    endfunction
  endclass

endpackage
