// Mark measurement and offset filter for the eight lanes of one group.
module rrc_skew_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic [6:0]  mark_window,
  input  logic [7:0]  window_width,     // 2 x MARK_WINDOW
  input  logic [8:0]  close_limit,      // write index past the low edge that closes the window
  input  logic [9:0]  span,             // S
  input  logic [3:0]  filter_shift,     // FILTER_SHIFT as written, more than 8 acts as 8
  input  logic [3:0]  miss_limit,       // REF_MISS_LIMIT, 0 never moves

  // REFERENCE LANE
  input  logic        host_change,      // REF written with this group's update bit
  input  logic [2:0]  host_lane,
  input  logic [2:0]  ref_lane,         // lane in force
  output logic        lane_apply,       // ref_lane takes lane_next at the end of this cycle
  output logic [2:0]  lane_next,

  // MARKS
  input  logic        mark_valid,
  input  logic [7:0]  mark_mask,
  input  logic [15:0] mark_time,
  input  logic [15:0] windex,

  // READ CONTROL
  input  logic        read_start,
  input  logic        restart,
  input  logic        halt,
  input  logic        read_halted,
  input  logic        cw_started,
  input  logic        seeding,
  input  logic        commit_hold,

  // SEED
  input  logic        seed_load,
  input  logic [2:0]  seed_word,
  input  logic [63:0] seed_data,

  // TRANSFER
  output logic        skew_valid,
  output logic [7:0]  skew_mask,
  output logic [71:0] skew_offset,
  output logic [15:0] skew_base,

  // STATUS
  output logic        meas_done,
  output logic        miss_event,
  output logic        move_event,
  output logic        lag,
  output logic [14:0] store_chunk       // this group's part of the history word written
);

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    MEASURE,
    HOLD
  } mode_t;

  // Rebase steps: the new reference lane's offset is taken first, then the
  // offsets are rebased into the transfer registers and taken back into the
  // filter state in the last step.
  typedef enum logic [1:0] {
    REBASE_NONE,
    REBASE_FIRST,
    REBASE_SECOND,
    REBASE_THIRD
  } rebase_t;

  mode_t       mode_q;
  mode_t       mode_d;
  logic        moved_q;                    // window edge already advanced in HOLD
  logic        sent_q;                     // final transfer sent, not yet committed
  logic        meas_done_q;
  logic        miss_q;
  logic        ref_seen_q;
  logic [7:0]  marked_q;
  logic [7:0]  unsent_q;
  logic [7:0]  unsent_d;
  logic [8:0]  ref_error_q;                // reference mark or P against the window's low edge
  logic [15:0] base_q;                     // G of the codeword being measured
  logic [15:0] window_low_q;               // P + W - MARK_WINDOW
  logic [71:0] prior_q;                    // O(j-1), lane i at [9i+8:9i]
  logic [71:0] value;                      // O(j) as far as it is known
  logic        skew_valid_q;
  logic [7:0]  skew_mask_q;
  logic [71:0] skew_offset_q;
  logic [15:0] skew_base_q;
  logic [2:0]  target_q;                   // lane that the running rebase makes the reference
  logic [8:0]  target_offset_q;            // O_b
  logic [8:0]  window_offset_q;            // W
  rebase_t     rebase_q;
  rebase_t     rebase_d;
  logic        rebase_change_q;            // a reference change, not a seed
  logic        rebase_measure_q;           // started while measuring, so G and the window follow
  logic        rebased_q;                  // last rebase step one cycle on
  logic        host_pending_q;
  logic        move_wait_q;
  logic        move_held_q;                // decided move waiting for the commit or the read's end
  logic [2:0]  move_lane_q;                // nearest candidate so far while deciding, then b
  logic        guard_q;                    // after a move in acquisition, marks near t0 are passed over
  logic [7:0]  period_q;                   // lanes marked in the current period of acquisition
  logic        forgotten_q;                // period of base_q dropped by a reference change
  logic [3:0]  misses_q;                   // M
  logic [31:0] runs_q;                     // K, lane i at [4i+3:4i]
  logic        move_q;
  logic        counted_q;                  // first HOLD cycle of a measured codeword
  logic        host_apply;
  logic        move_pending;
  logic        last_seed;                  // the seed's last word

  // WINDOW CHECKS
  logic [15:0] mark_offset;
  logic [15:0] write_offset;
  logic        in_window;
  logic        closed;
  logic        opened;

  assign mark_offset  = mark_time - window_low_q;
  assign write_offset = windex - window_low_q;
  assign in_window    = (mark_offset[15:8] == 8'd0) && (mark_offset[7:0] <= window_width);
  assign closed       = !write_offset[15] && (write_offset[14:0] > {6'd0, close_limit});
  assign opened       = !write_offset[15] && (write_offset[14:0] != 15'd0);

  // REBASE STATE
  logic rebasing;
  logic rebase_first;
  logic rebase_second;
  logic rebase_third;
  logic rebase_skip;
  logic measure_rebase;
  logic rebase_settle;                     // first cycle with the new lane in force while measuring
  logic changing;                          // rebase while measuring, up to its last step
  logic ref_marked;                        // new lane marked before its rebase ended

  assign rebasing       = (rebase_q != REBASE_NONE);
  assign rebase_first   = (rebase_q == REBASE_FIRST);
  assign rebase_second  = (rebase_q == REBASE_SECOND);
  assign rebase_third   = (rebase_q == REBASE_THIRD) && !commit_hold && !seed_load;
  assign rebase_skip    = rebase_second && !rebase_change_q && (target_offset_q == 9'd0);
  assign measure_rebase = rebase_third && rebase_measure_q;
  assign rebase_settle  = rebased_q && rebase_measure_q;
  assign changing       = rebasing && rebase_measure_q;

  // MARK ACCEPTANCE
  logic       measuring;
  logic       acquiring;
  logic       holding;
  logic [2:0] found_lane;
  logic       near_start;
  logic [7:0] accept;
  logic [7:0] marked_next;
  logic       ref_accept;
  logic       ref_taken;
  logic       ref_found;
  logic       complete;
  logic       missed;

  assign measuring   = (mode_q == MEASURE);
  assign acquiring   = (mode_q == ACQUIRE);
  assign holding     = (mode_q == HOLD);
  assign found_lane  = rebasing ? target_q : ref_lane;
  assign near_start  = guard_q && (mark_offset[15:4] == 12'd0);
  assign accept      = (mark_valid && measuring && in_window) ? (mark_mask & ~marked_q) : 8'd0;
  assign marked_next = marked_q | accept;
  assign ref_accept  = accept[found_lane];
  assign ref_taken   = ref_accept && !changing;
  assign ref_found   = acquiring && !restart && !move_pending && !move_held_q && !host_apply && mark_valid
                       && mark_mask[found_lane] && !near_start;

  // A measurement cannot complete before its rebase has ended, so that HOLD
  // places the next window from the final G.
  assign complete    = measuring && !changing && ((&marked_next) || closed);
  assign missed      = closed && !ref_seen_q && !ref_accept;

  // ACQUISITION PERIODS
  // Marks are grouped by the period of S samples that holds their time. The
  // first mark of each period is kept in base_q until the reference mark,
  // which ends the acquisition without counting the period before it.
  // Reference marks that are not taken still keep their period from being
  // counted, and so do those in the cycle of a resynchronization, where the
  // group may still be idle. A reference change drops the open period, and
  // marks of that period are then passed over until a later one opens.
  // The period state is cleared in the first HOLD cycle rather than by the
  // reference mark, and the drop waits for the first rebase step, to keep
  // both off the mark path.
  logic        resync;
  logic        period_mark;
  logic        dropping;
  logic        stale;
  logic [7:0]  open_lanes;                 // period_q, or none once the acquisition has ended
  logic [15:0] period_bits;
  logic        later_period;
  logic        period_start;
  logic        period_count;

  assign resync       = restart && !read_start;
  assign period_mark  = mark_valid && (acquiring || resync);
  assign dropping     = rebase_first && rebase_change_q;
  assign open_lanes   = holding ? 8'd0 : period_q;
  assign stale        = (forgotten_q && !holding) || (dropping && (open_lanes != 8'd0));
  assign period_bits  = ~({6'd0, span} - 16'd1);
  assign later_period = ((mark_time ^ base_q) & period_bits) != 16'd0;
  assign period_start = period_mark && (later_period || ((open_lanes == 8'd0) && !stale));
  assign period_count = period_mark && later_period && (open_lanes != 8'd0) && !open_lanes[found_lane]
                        && !ref_found && !dropping;

  // TRANSFER DECISION
  logic free;
  logic send_final;
  logic send_update;
  logic send;
  logic commit;

  assign free        = !meas_done_q && !seeding && !restart && !rebasing;
  assign send_final  = holding && !sent_q && free;
  assign send_update = measuring && free && (unsent_q != 8'd0);
  assign send        = send_final || send_update;

  // The filter state takes the final transfer from the output registers one cycle or more
  // after it is sent, so it always matches what the partition holds. A restart or halt takes
  // a held commit at once.
  assign commit = holding && sent_q && (!commit_hold || restart || halt);

  // A lag counts only while a measured codeword waits behind an earlier one
  // that the read has not started. Once the group has sent its own final
  // transfer, the window placed in HOLD is that of the next codeword, which
  // may open before an early reference's time-out ends the measurement.
  assign lag = holding && moved_q && meas_done_q && !sent_q && opened && !restart;

  // REFERENCE CHANGES
  // A host change waits for the next commit while the group measures, and for
  // the end of a seed while it acquires. A move is decided in the eight cycles
  // after its count and applied from the next cycle on. One decided while the
  // codeword is held waits for the commit, and one that the read's end
  // overtakes is applied as the group acquires or idles. A host change takes
  // the place of a move at the same point.
  logic move_decided;
  logic deciding;
  logic move_point;
  logic move_apply;
  logic seed_apply;
  logic change_apply;
  logic move_wanted;
  logic quiet;

  assign quiet        = !seeding && !rebasing && !restart && !halt;
  assign host_apply   = host_pending_q && (commit || (quiet && ((mode_q == IDLE) || acquiring)));
  assign move_point   = commit || (quiet && !holding);
  assign move_apply   = move_held_q && move_point && !host_apply;
  assign seed_apply   = last_seed;
  assign change_apply = host_apply || move_apply;
  assign move_pending = move_wait_q && move_wanted;
  assign deciding     = move_pending && !move_held_q && !seeding && !rebasing;

  // FILTER SETTING
  // FILTER_SHIFT is taken every cycle, and the clamp stays behind the register.
  logic [3:0] filter_shift_q;
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_shift_q <= 4'd0;
    end else begin
      filter_shift_q <= filter_shift;
    end
  end

  assign shift = filter_shift_q[3] ? 4'd8 : filter_shift_q;

  // FILTER DATAPATH
  logic [7:0]  is_ref;
  logic [7:0]  is_target;
  logic [8:0]  target_offset;
  logic [71:0] rebased;                    // O - O_b, clamped to 9 bits
  logic [63:0] raw_marks;                  // raw_q, lane i at [8i+7:8i]

  always_comb begin
    target_offset = 9'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (is_target[lane]) begin
        target_offset = target_offset | prior_q[9*lane +: 9];
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       raw_clk;
    logic [7:0] raw_q;                     // lane mark against the low edge
    logic [8:0] prior;
    logic [9:0] deviation;
    logic [8:0] shifted;
    logic [8:0] step;
    logic [8:0] filtered;
    logic [9:0] moved;

    rrc_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (accept[lane]),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_q <= 8'd0;
      end else begin
        raw_q <= mark_offset[7:0];
      end
    end

    assign raw_marks[8*lane +: 8] = raw_q;

    assign prior     = prior_q[9*lane +: 9];
    assign deviation = {2'b00, raw_q} - {ref_error_q[8], ref_error_q} - {prior[8], prior};
    assign shifted   = 9'($signed(deviation) >>> shift);
    assign step      = marked_q[lane] ? shifted : 9'd0;

    // The sum lies between O(j-1) and d, so it cannot leave the 9-bit range.
    assign filtered = prior + step;

    assign is_ref[lane]       = (ref_lane == 3'(lane));
    assign is_target[lane]    = (target_q == 3'(lane));
    assign value[9*lane +: 9] = is_ref[lane] ? 9'd0 : filtered;

    // REBASE
    assign moved                = {prior[8], prior} - {target_offset_q[8], target_offset_q};
    assign rebased[9*lane +: 9] = (moved[9] == moved[8]) ? moved[8:0] : {moved[9], {8{!moved[9]}}};
  end

  // MODE
  always_comb begin
    mode_d = mode_q;
    if (restart) begin
      mode_d = ACQUIRE;
    end else if (halt) begin
      mode_d = IDLE;
    end else if (ref_found || complete) begin
      mode_d = HOLD;
    end else if (commit) begin
      mode_d = MEASURE;
    end
  end

  // LANES TO SEND
  always_comb begin
    unsent_d = send ? 8'd0 : unsent_q;
    unsent_d = unsent_d | accept;
    if (ref_accept) begin
      unsent_d = unsent_d | marked_q;
    end
    if (ref_marked) begin
      unsent_d = unsent_d | marked_q;
    end
    if (ref_found || measure_rebase) begin
      unsent_d = 8'hFF;
    end
    if (restart || halt) begin
      unsent_d = 8'd0;
    end
  end

  // REBASE SEQUENCE
  // A rebase that has begun always runs to its end, since a restart or halt
  // between its steps would leave the offsets half moved. A seed that is already
  // against the lane in force is left as it is.
  always_comb begin
    rebase_d = rebase_q;
    if (rebase_first) begin
      rebase_d = REBASE_SECOND;
    end else if (rebase_second) begin
      rebase_d = rebase_skip ? REBASE_NONE : REBASE_THIRD;
    end else if (rebase_third) begin
      rebase_d = REBASE_NONE;
    end else if (change_apply || seed_apply) begin
      rebase_d = REBASE_FIRST;
    end
  end

  // CONTROL FLAGS
  logic clear;

  assign clear = restart || halt || commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q         <= IDLE;
      moved_q        <= 1'b0;
      sent_q         <= 1'b0;
      meas_done_q    <= 1'b0;
      miss_q         <= 1'b0;
      ref_seen_q     <= 1'b0;
      marked_q       <= 8'd0;
      unsent_q       <= 8'd0;
      skew_valid_q   <= 1'b0;
      rebase_q       <= REBASE_NONE;
      host_pending_q <= 1'b0;
      move_wait_q    <= 1'b0;
      move_held_q    <= 1'b0;
      move_q         <= 1'b0;
      guard_q        <= 1'b0;
      forgotten_q    <= 1'b0;
      counted_q      <= 1'b0;
    end else begin
      mode_q         <= mode_d;
      moved_q        <= holding && !(rebase_second && rebase_change_q);
      sent_q         <= holding && (send_final || sent_q) && !commit && !restart && !halt;
      meas_done_q    <= send_final || (meas_done_q && !cw_started && !restart && !halt);
      miss_q         <= complete && missed && !restart && !halt;
      ref_seen_q     <= !clear && (ref_accept || (rebase_settle ? marked_q[ref_lane] : ref_seen_q));
      marked_q       <= clear ? 8'd0 : marked_next;
      unsent_q       <= unsent_d;
      skew_valid_q   <= send && !read_halted;
      rebase_q       <= rebase_d;
      host_pending_q <= host_change || (host_pending_q && !host_apply);
      move_wait_q    <= !halt && !host_apply && !move_apply
                        && ((period_count && !read_start)
                            || (!restart && ((move_wait_q && (move_wanted || move_held_q)) || counted_q)));
      move_held_q    <= (move_decided || move_held_q) && !move_apply && !host_apply;
      move_q         <= move_apply;
      counted_q      <= complete && !restart && !halt;
      guard_q        <= (move_apply && acquiring && move_wait_q)
                        || (guard_q && !ref_found && !host_apply && !restart && !halt);
      forgotten_q    <= !read_start && stale && !(period_mark && later_period);
    end
  end

  // LANE IN FORCE
  // The target lane is taken when a change is applied. The register file makes
  // it the lane in force in the cycle that loads the rebased offsets, so a
  // history store never sees one without the other.
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = change_apply || seed_apply;

  rrc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q         <= 3'd0;
      rebase_change_q  <= 1'b0;
      rebase_measure_q <= 1'b0;
    end else begin
      target_q         <= host_apply ? host_lane : (move_apply ? move_lane_q : ref_lane);
      rebase_change_q  <= change_apply;
      rebase_measure_q <= change_apply && ((mode_q == MEASURE) || holding);
    end
  end

  // MISS AND RUN COUNTS
  // A measured codeword is counted in the cycle after it completes, from the
  // registered marks, to keep the counts off the mark path.
  logic        count_enable;
  logic        count_clk;
  logic [7:0]  lane_marked;
  logic [3:0]  misses_d;
  logic [31:0] runs_d;

  assign count_enable = read_start || counted_q || period_count || ref_found || change_apply;
  assign lane_marked  = counted_q ? marked_q : period_q;

  rrc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_comb begin
    misses_d = misses_q;
    runs_d   = runs_q;
    if (counted_q || period_count) begin
      misses_d = (misses_q == 4'd15) ? 4'd15 : (misses_q + 4'd1);
      for (int lane = 0; lane < 8; lane++) begin
        if (!lane_marked[lane]) begin
          runs_d[4*lane +: 4] = 4'd0;
        end else if (runs_q[4*lane +: 4] != 4'd15) begin
          runs_d[4*lane +: 4] = runs_q[4*lane +: 4] + 4'd1;
        end
      end
    end
    if ((counted_q && ref_seen_q) || ref_found || change_apply) begin
      misses_d = 4'd0;
    end
    if (read_start) begin
      misses_d = 4'd0;
      runs_d   = 32'd0;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      misses_q <= 4'd0;
      runs_q   <= 32'd0;
    end else begin
      misses_q <= misses_d;
      runs_q   <= runs_d;
    end
  end

  // MOVE CONDITION
  logic [7:0] candidates;

  for (genvar lane = 0; lane < 8; lane++) begin : g_candidate
    assign candidates[lane] = !is_ref[lane] && (runs_q[4*lane +: 4] >= miss_limit);
  end

  assign move_wanted = (miss_limit != 4'd0) && (misses_q >= miss_limit) && (candidates != 8'd0);

  // MOVE DECISION
  // The decision walks the transfer registers, which the count loads with the
  // offsets, two lanes a cycle: four steps for the least and greatest offset,
  // then four for the candidate nearest their middle, ties to the lower lane.
  // A count during the walk starts it again, since it changes the candidates.
  logic [2:0]  walk_q;                     // [2] nearest, [1:0] lane pair
  logic [8:0]  lowest_q;
  logic [8:0]  highest_q;
  logic [9:0]  nearest_q;                  // |2 O - (lo + hi)|, top bit for no candidate
  logic        counting;
  logic        walking;
  logic [17:0] pair_offsets;
  logic [1:0]  pair_candidates;

  assign counting        = counted_q || period_count;
  assign walking         = deciding && !counting;
  assign move_decided    = walking && (walk_q == 3'd7);
  assign pair_offsets    = skew_offset_q[18*walk_q[1:0] +: 18];
  assign pair_candidates = candidates[2*walk_q[1:0] +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q <= 3'd0;
    end else begin
      walk_q <= walking ? (walk_q + 3'd1) : 3'd0;
    end
  end

  // Least and greatest offset
  logic [8:0] first;
  logic [8:0] second;
  logic       order;
  logic [8:0] pair_low;
  logic [8:0] pair_high;
  logic       extent_enable;
  logic       extent_clk;

  assign first         = pair_offsets[8:0];
  assign second        = pair_offsets[17:9];
  assign order         = $signed(first) < $signed(second);
  assign pair_low      = order ? first : second;
  assign pair_high     = order ? second : first;
  assign extent_enable = walking && !walk_q[2];

  rrc_clock_gate u_extent_gate (
    .clk         (clk),
    .enable      (extent_enable),
    .test_enable (scan_en),
    .gated_clk   (extent_clk)
  );

  always_ff @(posedge extent_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_q  <= 9'd0;
      highest_q <= 9'd0;
    end else begin
      if ((walk_q == 3'd0) || ($signed(pair_low) < $signed(lowest_q))) begin
        lowest_q <= pair_low;
      end
      if ((walk_q == 3'd0) || ($signed(pair_high) > $signed(highest_q))) begin
        highest_q <= pair_high;
      end
    end
  end

  // Candidate nearest the middle. The distance is at most hi - lo, so it fits
  // nine bits, and a lane that is no candidate gets the top bit.
  logic [9:0] distance [2];
  logic       upper;
  logic [9:0] pair_nearest;
  logic [2:0] pair_lane;
  logic       nearer;
  logic       nearest_clk;

  for (genvar side = 0; side < 2; side++) begin : g_distance
    logic [8:0]  offset;
    logic [10:0] twice;
    logic [8:0]  size;

    assign offset         = pair_offsets[9*side +: 9];
    assign twice          = {offset[8], offset, 1'b0} - {{2{lowest_q[8]}}, lowest_q}
                            - {{2{highest_q[8]}}, highest_q};
    assign size           = twice[10] ? (9'd0 - twice[8:0]) : twice[8:0];
    assign distance[side] = {!pair_candidates[side], size};
  end

  assign upper        = distance[1] < distance[0];
  assign pair_nearest = upper ? distance[1] : distance[0];
  assign pair_lane    = {walk_q[1:0], upper};
  assign nearer       = walking && walk_q[2] && ((walk_q[1:0] == 2'd0) || (pair_nearest < nearest_q));

  rrc_clock_gate u_nearest_gate (
    .clk         (clk),
    .enable      (nearer),
    .test_enable (scan_en),
    .gated_clk   (nearest_clk)
  );

  always_ff @(posedge nearest_clk or negedge rst_n) begin
    if (!rst_n) begin
      nearest_q   <= 10'd0;
      move_lane_q <= 3'd0;
    end else begin
      nearest_q   <= pair_nearest;
      move_lane_q <= pair_lane;
    end
  end

  // PERIOD MARKS
  logic       period_enable;
  logic       period_clk;
  logic [7:0] period_kept;
  logic [7:0] period_next;

  assign period_enable = read_start || period_mark || dropping || (holding && !moved_q);
  assign period_kept   = stale ? 8'd0 : (open_lanes | (period_mark ? mark_mask : 8'd0));
  assign period_next   = (period_mark && later_period) ? mark_mask : period_kept;

  rrc_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_enable),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q <= 8'd0;
    end else if (read_start) begin
      period_q <= 8'd0;
    end else begin
      period_q <= period_next;
    end
  end

  // NEW REFERENCE OFFSET
  logic target_clk;

  rrc_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (rebase_first),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_offset_q <= 9'd0;
    end else begin
      target_offset_q <= target_offset;
    end
  end

  // WINDOW OFFSET
  // W is held within -128 .. 128, so MARK_WINDOW + |W| stays below 256.
  logic       offset_enable;
  logic       offset_clk;
  logic [9:0] offset_moved;

  assign offset_enable = rebase_second && rebase_change_q;
  assign offset_moved  = {window_offset_q[8], window_offset_q} - {target_offset_q[8], target_offset_q};

  rrc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_offset_q <= 9'd0;
    end else if ($signed(offset_moved) > 10'sd128) begin
      window_offset_q <= 9'd128;
    end else if ($signed(offset_moved) < -10'sd128) begin
      window_offset_q <= 9'h180;
    end else begin
      window_offset_q <= offset_moved[8:0];
    end
  end

  // REFERENCE MARK
  logic       ref_enable;
  logic       ref_clk;
  logic [9:0] window_error;                // MARK_WINDOW - W
  logic [7:0] ref_raw;                     // new lane's mark against the low edge
  logic       ref_set;

  assign ref_marked   = rebase_settle && marked_q[ref_lane] && !clear;
  assign ref_raw      = raw_marks[8*ref_lane +: 8];
  assign ref_set      = clear || measure_rebase || ref_marked;
  assign ref_enable   = ref_taken || ref_set;
  assign window_error = {3'b000, mark_window} - {window_offset_q[8], window_offset_q};

  rrc_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_enable),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  // Until the reference mark arrives the lanes are measured against P itself,
  // which lies MARK_WINDOW - W above the low edge. A change applied while
  // measuring makes the new lane's mark the reference even where it arrived
  // before the rebase ended, and only that lane's. Such a mark is taken from
  // the lane's own register once the lane is in force, which leaves G, the
  // reference and the transfers as they would be had it come in that cycle.
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_error_q <= 9'd0;
    end else if (ref_marked) begin
      ref_error_q <= {1'b0, ref_raw};
    end else if (ref_set) begin
      ref_error_q <= window_error[8:0];
    end else begin
      ref_error_q <= {1'b0, mark_offset[7:0]};
    end
  end

  // REFERENCE TIME
  logic        base_enable;
  logic        base_clk;
  logic        base_rebase;
  logic [15:0] base_step;
  logic [15:0] base_sum;
  logic [15:0] ref_time;

  assign base_rebase = rebase_second && rebase_measure_q && !acquiring;
  assign base_enable = ref_found || ref_taken || ref_marked || commit || period_start || base_rebase;
  assign base_step   = base_rebase ? {{7{target_offset_q[8]}}, target_offset_q} : {6'd0, span};
  assign base_sum    = base_q + base_step;
  assign ref_time    = window_low_q + {8'd0, ref_raw};

  rrc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_enable),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  // A committed codeword moves the base on to the next prediction, and a
  // rebase while measuring moves it onto the new reference lane. The base
  // stays at P until that rebase has placed the window from it, so a mark of
  // the new lane in the meantime is taken only in the cycle after.
  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= 16'd0;
    end else if ((commit || base_rebase) && !period_start) begin
      base_q <= base_sum;
    end else if (ref_marked) begin
      base_q <= ref_time;
    end else begin
      base_q <= mark_time;
    end
  end

  // WINDOW EDGE
  // After a move in acquisition the edge holds the time of the mark that
  // completed the count, against which the guard measures. A reference mark
  // found in the first rebase step reaches HOLD as W changes, so the edge is
  // placed once more in the next cycle.
  logic        window_enable;
  logic        window_clk;
  logic [10:0] window_lead;

  assign window_enable = (holding && !moved_q) || measure_rebase || (move_apply && acquiring);
  assign window_lead   = (holding ? {1'b0, span} : 11'd0)
                         - ((holding || measure_rebase) ? {window_error[9], window_error} : 11'd0);

  rrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low_q <= 16'd0;
    end else begin
      window_low_q <= base_q + {{5{window_lead[10]}}, window_lead};
    end
  end

  // FILTER STATE
  // The history keeps a slot as five 64-bit words. Each word holds fifteen
  // bits of every group's 72, group g at [15g+14:15g], so that only those
  // fifteen bits of a word cross the die from each group or to it. Chunk k of
  // the offsets is bits [15k+14:15k], and the last chunk has 12 bits.
  logic [4:0] chunk_seed;
  logic [4:0] chunk_enable;
  logic [4:0] chunk_clk;

  assign last_seed = seed_load && (seed_word == 3'd4);

  for (genvar k = 0; k < 5; k++) begin : g_chunk
    localparam int WIDTH = (k == 4) ? 12 : 15;
    logic [WIDTH-1:0] chunk_q;

    assign chunk_seed[k]   = seed_load && (seed_word == 3'(k));
    assign chunk_enable[k] = commit || rebase_third || chunk_seed[k];

    rrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chunk_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk[k])
    );

    always_ff @(posedge chunk_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        chunk_q <= '0;
      end else if (seed_load) begin
        chunk_q <= seed_data[15*GROUP +: WIDTH];
      end else if (rebase_third) begin
        chunk_q <= rebased[15*k +: WIDTH];
      end else begin
        chunk_q <= skew_offset_q[15*k +: WIDTH];
      end
    end

    assign prior_q[15*k +: WIDTH] = chunk_q;
  end

  // HISTORY STORE
  // The history writes word 0 in the cycle of cw_started and words 1 to 4 in
  // the four cycles after it, and a new cw_started starts again from word 0.
  // The group counts those words itself and sends its chunk of each.
  logic [2:0] store_word_q;                // word written in this cycle, 0 outside a store

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_word_q <= 3'd0;
    end else if (cw_started) begin
      store_word_q <= 3'd1;
    end else if ((store_word_q == 3'd0) || (store_word_q == 3'd4)) begin
      store_word_q <= 3'd0;
    end else begin
      store_word_q <= store_word_q + 3'd1;
    end
  end

  always_comb begin
    case (cw_started ? 3'd0 : store_word_q)
      3'd0:    store_chunk = prior_q[14:0];
      3'd1:    store_chunk = prior_q[29:15];
      3'd2:    store_chunk = prior_q[44:30];
      3'd3:    store_chunk = prior_q[59:45];
      default: store_chunk = {3'd0, prior_q[71:60]};
    endcase
  end

  // TRANSFER REGISTERS
  // A count loads O(j) here without a transfer, for the move decision to read,
  // and so does the cycle after a rebase, so that OFFSET reads the rebased
  // offsets while the group is idle or acquiring.
  logic send_enable;
  logic send_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebased_q <= 1'b0;
    end else begin
      rebased_q <= rebase_third;
    end
  end

  assign send_enable = send || rebased_q || counted_q || period_count;

  rrc_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_enable),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_mask_q   <= 8'd0;
      skew_offset_q <= 72'd0;
      skew_base_q   <= 16'd0;
    end else begin
      skew_mask_q   <= unsent_q;
      skew_offset_q <= value;
      skew_base_q   <= base_q;
    end
  end

  // OUTPUTS
  // While the read is halted no transfer reaches the partition. A window placed
  // then would stop the group's writes 512 samples on and hold the group in
  // overrun, so the read could not restart. The restart sends every lane again.
  assign skew_valid  = skew_valid_q;
  assign skew_mask   = skew_mask_q;
  assign skew_offset = skew_offset_q;
  assign skew_base   = skew_base_q;
  assign meas_done   = meas_done_q;
  assign miss_event  = miss_q;
  assign move_event  = move_q;
  assign lane_apply  = rebase_third;
  assign lane_next   = target_q;

endmodule
