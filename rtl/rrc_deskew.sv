// Deskew buffer: per-lane read windows over a two-port SRAM pair, with a fill check on writes.
module rrc_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_restart,
  input  logic        wr_valid,
  input  logic [2:0]  wr_lane,
  input  logic [12:0] wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_overrun,
  output logic        wr_drop,
  input  logic        rd_flush,
  input  logic        rd_run,
  input  logic        rd_en,
  input  logic        rd_cw_start,
  input  logic        rd_cw_wait,
  input  logic        skew_valid,
  input  logic [7:0]  skew_mask,
  input  logic [71:0] skew_offset,
  input  logic [15:0] skew_base,
  input  logic [7:0]  avail_margin,
  output logic        avail_ready,
  output logic        avail_cw_ready,
  output logic        out_valid,
  output logic [63:0] out_samples
);

  function automatic logic [1:0] slot_add(input logic [1:0] head, input logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, head} + {1'b0, offset};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // Samples up to position + margin + 5 must be written for six steps from
  // position. ahead is the written count less the whole words of margin + 5.
  function automatic logic is_written(input logic [4:0] position, input logic [2:0] reach_low, input logic [8:0] ahead);
    logic       carry;
    logic [2:0] last_word;
    carry = ({1'b0, position[2:0]} + {1'b0, reach_low}) >= 4'd8;
    last_word = {1'b0, position[4:3]} + {2'd0, carry};
    return ~ahead[8] & (ahead[7:0] > {5'd0, last_word});
  endfunction

  // Read control raises rd_cw_wait with the step that leaves TAIL_STEPS steps
  // in the codeword and keeps it up until the next codeword start.
  localparam logic [4:0] TAIL_STEPS = 5'd24;

  // INPUT DECODE
  logic       step;
  logic       cw_step;
  logic       clear;
  logic       reading;
  logic       pending_mode;
  logic [4:0] cw_left;           // steps of the codeword left before this cycle's step
  logic       cw_done;           // cw_left is 0
  logic       boundary;
  logic       tail;              // the read is in the last steps of a codeword

  assign step = rd_run & rd_en;
  assign cw_step = step & rd_cw_start;
  assign clear = rd_flush | wr_restart;
  assign boundary = rd_cw_wait & cw_done;
  assign tail = reading & rd_cw_wait & ~cw_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_left <= TAIL_STEPS + 5'd1;
      cw_done <= 1'b0;
    end else if (rd_cw_wait & ~clear) begin
      cw_left <= cw_left - {4'd0, step};
      cw_done <= cw_done | ((cw_left == 5'd1) & step);
    end else begin
      cw_left <= TAIL_STEPS + 5'd1;
      cw_done <= 1'b0;
    end
  end

  // PENDING START
  logic        pend_clk;
  logic [7:0]  offset_clk;
  logic [15:0] pend_base;
  logic [8:0]  pend_offset [8];
  logic        pend_valid;
  logic        pend_fresh;       // loaded since the last codeword start
  logic        pend_placed;      // fresh, and the lanes have taken its base
  logic        skew_late;        // skew_valid in the previous cycle
  logic [15:0] base_change;
  logic [10:0] base_delta;       // base change not yet applied to the lanes
  logic        base_delta_far;

  // Back-to-back transfers add up their base changes, which the lanes take in
  // the first cycle without a transfer.
  assign base_change = skew_base - pend_base + (skew_late ? {{5{base_delta[10]}}, base_delta} : 16'd0);

  // The gates that clock reset registers stay open during reset, so that a
  // simulator also applies the reset at a clock edge when rst_n starts low.
  rrc_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (skew_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_base <= '0;
      base_delta <= '0;
      base_delta_far <= 1'b0;
    end else begin
      pend_base <= skew_base;
      base_delta <= base_change[10:0];
      base_delta_far <= ((base_change[15:10] != 6'b000000) & (base_change[15:10] != 6'b111111)) | (skew_late & base_delta_far);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_offset
    logic [8:0] offset_q;

    rrc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((skew_valid & skew_mask[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk[i])
    );

    always_ff @(posedge offset_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
      end else begin
        offset_q <= skew_offset[9*i +: 9];
      end
    end

    assign pend_offset[i] = offset_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_fresh <= 1'b0;
      pend_placed <= 1'b0;
      skew_late <= 1'b0;
      reading <= 1'b0;
    end else begin
      pend_valid <= ~clear & (pend_valid | skew_valid);
      pend_fresh <= ~clear & (skew_valid | (pend_fresh & ~cw_step));
      pend_placed <= ~clear & ((skew_late & ~skew_valid) | (pend_placed & ~cw_step));
      skew_late <= skew_valid & ~clear;
      reading <= ~clear & (reading | cw_step);
    end
  end

  // Windows follow the pending starts while nothing is read or the read is held for them.
  assign pending_mode = pend_valid & pend_fresh & (~reading | boundary);

  // WRITE HEAD
  logic        head_clk;
  logic [12:0] head_word;        // next word of the lanes at or above head_lane
  logic [2:0]  head_lane;
  logic        overrun;
  logic        drop;
  logic        write_take;
  logic        write_conflict;
  logic        b_collision;
  logic        write_accept;
  logic        write_refuse;
  logic        write_gap;
  logic [7:0]  write_hit;
  logic        gap_open;         // no row started since the last gap
  logic [6:0]  rows_valid;       // complete rows since the last gap, up to 64
  logic [6:0]  depth_low;        // valid words of the lanes at or above head_lane
  logic [6:0]  depth_high;

  assign write_take = wr_valid & ~wr_restart;
  assign write_accept = write_take & ~overrun & ~write_conflict & ~b_collision;
  assign write_refuse = write_take & (overrun | write_conflict | b_collision);
  assign write_gap = wr_restart | (rd_flush & (overrun | write_refuse));

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_hit[i] = write_accept & (wr_lane == 3'(i));
    end
  end

  rrc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (write_accept | wr_restart | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
      head_lane <= '0;
    end else if (wr_restart) begin
      head_word <= '0;
      head_lane <= '0;
    end else begin
      head_word <= (wr_lane == 3'd7) ? wr_word + 13'd1 : wr_word;
      head_lane <= wr_lane + 3'd1;
    end
  end

  // The SRAM rows written before a gap (restart, or a flush that ends an
  // overrun) are stale, so only rows started after it count.
  assign depth_low = rows_valid;
  assign depth_high = (gap_open | (rows_valid == 7'd64)) ? rows_valid : rows_valid + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      drop <= 1'b0;
      gap_open <= 1'b1;
      rows_valid <= '0;
    end else begin
      overrun <= ~clear & (overrun | write_refuse);
      drop <= write_refuse;
      if (write_gap) begin
        gap_open <= 1'b1;
        rows_valid <= '0;
      end else if (write_accept) begin
        if (wr_lane == 3'd0) begin
          gap_open <= 1'b0;
        end
        if ((wr_lane == 3'd7) & ~gap_open & (rows_valid != 7'd64)) begin
          rows_valid <= rows_valid + 7'd1;
        end
      end
    end
  end

  assign wr_overrun = overrun;
  assign wr_drop = drop;

  // LANE STATE
  // Positions are kept in samples from each lane's window base, so that the
  // per-lane arithmetic stays narrow. Of the base word itself only the low six
  // bits are held, which address the lane's SRAM rows.
  logic [5:0]  read_pos    [8];  // next read sample from the window base
  logic        read_known  [8];
  logic [10:0] pend_pos    [8];  // pending start from the window base, signed
  logic        pend_known  [8];
  logic [7:0]  written     [8];  // words written from the window base on, signed
  logic [5:0]  base_word   [8];
  logic [1:0]  head_slot   [8];  // physical slot of the window base
  logic [1:0]  alloc_count [8];  // slots landed or in flight
  logic [1:0]  fill_count  [8];  // slots landed
  logic        window_live [8];
  logic        window_lost [8];

  // REBASE
  // A window that must move to its pending start is placed from the pending
  // registers by one shared unit, which visits the lanes in turn: the offset
  // sum is registered, the written words follow in the next cycle. A transfer
  // in between voids the result, and a step or the end of the hold skips it.
  //
  // In the last steps of a codeword a lane whose pending start the window
  // cannot reach from its last words is placed early, once those words have
  // landed. The window then keeps them in its first slots and the placed start
  // follows them, so the base is the start's word less the kept words.
  logic [2:0]  sweep;
  logic        abs_valid;
  logic        abs_early;
  logic [1:0]  abs_keep;         // words of the old codeword kept in the window
  logic [2:0]  abs_lane;
  logic [2:0]  abs_low;
  logic [6:0]  abs_word;         // word of the pending start from the base word, signed
  logic [5:0]  abs_base;
  logic [5:0]  abs_kept_base;    // base word with the kept words ahead of the start
  logic [9:0]  start_sum;
  logic [12:0] head_gap;
  logic        abs_ahead;        // the lane has written the current row
  logic [10:0] abs_written;
  logic [8:0]  abs_kept_written; // written words from the kept base
  logic [6:0]  abs_depth;
  logic        abs_lost;
  logic [7:0]  need_abs;
  logic        place_early;
  logic [1:0]  place_keep;
  logic [7:0]  early_placed;     // lanes placed early since the codeword start
  logic [7:0]  sweep_want;       // lanes the sweep still has to visit
  logic [2:0]  sweep_next;

  assign start_sum = {7'd0, pend_base[2:0]} + 10'd1 + {pend_offset[sweep][8], pend_offset[sweep]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      abs_valid <= 1'b0;
      abs_early <= 1'b0;
    end else begin
      sweep <= sweep_next;
      abs_valid <= (need_abs[sweep] | place_early) & ~skew_valid & ~clear;
      abs_early <= place_early;
    end
  end

  always_ff @(posedge clk) begin
    abs_lane <= sweep;
    abs_keep <= place_keep;
    abs_low <= start_sum[2:0];
    abs_word <= start_sum[9:3];
    abs_base <= pend_base[8:3] + start_sum[8:3];
  end

  always_comb begin
    head_gap = head_word - pend_base[15:3];
    abs_ahead = abs_lane < head_lane;
    abs_written = {{2{head_gap[8]}}, head_gap[8:0]} + {10'd0, abs_ahead} - {{4{abs_word[6]}}, abs_word};
    abs_kept_base = abs_base - {4'd0, abs_keep};
    abs_kept_written = {abs_written[7], abs_written[7:0]} + {7'd0, abs_keep};
    abs_depth = abs_ahead ? depth_high : depth_low;
    abs_lost = (head_gap[12:8] != 5'b00000) & (head_gap[12:8] != 5'b11111);
    if (~abs_written[10] & (abs_written[9:0] > {3'd0, abs_depth})) begin
      abs_lost = 1'b1;
    end
    if (abs_written[10] & (abs_written < 11'h7a0)) begin
      abs_lost = 1'b1;
    end
  end

  // WINDOW CONTROL
  logic [5:0] pos_advance   [8];
  logic       known_advance [8];
  logic       pend_window   [8];  // pending start within the three words
  logic       pend_first    [8];  // pending start in the base word
  logic       slot0_done    [8];
  logic       hold          [8];
  logic       shift         [8];
  logic       shift_drop    [8];
  logic       shift_early   [8];  // an ordinary step frees slot 0 at the end of this cycle
  logic       rebase        [8];
  logic       early_apply   [8];  // an early placement lands on the lane
  logic [1:0] head_last     [8];  // window word of the fifth step after a pending start
  logic       start_held    [8];
  logic       keep_first    [8];  // the base word holds a fresh pending start to keep
  logic       hold_free     [8];  // the codeword ends within the window, so a hold costs no fetch
  logic [7:0] release_first;      // a start in the base word that the window will not keep

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pend_window[i] = pend_known[i] & (pend_pos[i][10:5] == 6'd0) & (pend_pos[i][4:3] != 2'd3);
      pend_first[i] = pend_known[i] & (pend_pos[i][10:3] == 8'd0);
      slot0_done[i] = (fill_count[i] != 2'd0) | (alloc_count[i] == 2'd0);
      head_last[i] = 2'((pend_pos[i][4:0] + 5'd5) >> 3);
      keep_first[i] = pend_fresh & pend_first[i] & ~release_first[i];
      hold_free[i] = tail & (read_pos[i][3] ? (cw_left <= 5'd9) : (cw_left <= 5'd16));
      // A window that holds the start's words where the steps left keep them
      // may have licensed the codeword start, so it is not placed again.
      start_held[i] = pend_window[i] & (head_last[i] < alloc_count[i]) & (~pend_first[i] | keep_first[i] | (read_pos[i] <= 6'd2));
      // The window does not shift in the cycle of an early placement, since the
      // kept words are counted from the current base.
      early_apply[i] = abs_valid & abs_early & (abs_lane == 3'(i)) & ~cw_step & ~clear & ~start_held[i];
      hold[i] = 1'b0;
      need_abs[i] = 1'b0;

      if (step) begin
        pos_advance[i] = (cw_step ? pend_pos[i][5:0] : read_pos[i]) + 6'd1;
        known_advance[i] = cw_step ? (pend_window[i] & window_live[i] & ~window_lost[i]) : read_known[i];
        hold[i] = ~cw_step & keep_first[i] & hold_free[i] & (pos_advance[i] < 6'd16);
        shift[i] = known_advance[i] & (pos_advance[i] >= 6'd8) & ~hold[i] & slot0_done[i] & ~early_apply[i];
      end else if (pending_mode) begin
        // The lanes take a base change one cycle after the transfer, so the
        // window waits for it before it moves.
        pos_advance[i] = read_pos[i];
        known_advance[i] = 1'b0;
        need_abs[i] = ~window_live[i] | ~pend_known[i] | (~skew_late & (window_lost[i] | ~pend_window[i]));
        shift[i] = ~need_abs[i] & ~skew_late & ~pend_first[i] & slot0_done[i];
      end else begin
        // A fresh pending start in the base word keeps that word while the
        // current position still fits in the window behind it. The hold waits
        // for the codeword's end to lie within the window, since before that it
        // would stop the fetches that the steps need.
        pos_advance[i] = read_pos[i];
        known_advance[i] = read_known[i];
        hold[i] = keep_first[i] & hold_free[i] & (pos_advance[i] < 6'd16);
        shift[i] = known_advance[i] & (pos_advance[i] >= 6'd8) & ~hold[i] & slot0_done[i] & ~early_apply[i];
      end

      // A restart stops fetching at once but keeps positions and window
      // contents, so steps that were already licensed still read their words.
      if (rd_flush) begin
        shift[i] = 1'b0;
      end
      if (clear) begin
        need_abs[i] = 1'b0;
      end
      rebase[i] = early_apply[i] | (abs_valid & ~abs_early & (abs_lane == 3'(i)) & pending_mode & ~step & ~clear);
      shift_drop[i] = shift[i] & (alloc_count[i] != 2'd0);
      shift_early[i] = step & ~rd_cw_start & ~rd_flush & read_known[i] & (read_pos[i] >= 6'd7) & slot0_done[i] & (alloc_count[i] != 2'd0);
      shift_early[i] = shift_early[i] & ~(keep_first[i] & hold_free[i] & (read_pos[i] < 6'd15));
    end
  end

  // SWEEP ORDER
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sweep_want[i] = pending_mode ? need_abs[i] : ~early_placed[i] & ~pend_window[i];
    end
    sweep_next = sweep + 3'd1;
    for (int j = 7; j >= 1; j--) begin
      if (sweep_want[3'(j) + sweep]) begin
        sweep_next = 3'(j) + sweep;
      end
    end
  end

  // EARLY PLACEMENT
  // The lane under the sweep is checked for an early placement. Its window can
  // reach the pending start from the codeword's last words when the start lies
  // from one word before the last word to one word after it. Otherwise the base
  // word no longer holds the start for it, and it is placed once its last
  // words have all landed and been written with the margin beyond them, which
  // takes at most three words after this cycle's shift. Outside the boundary
  // wait the sweep visits only lanes whose start lies outside the window and
  // that are not yet placed.
  logic [3:0] pend_near [8];     // start within eight words, and its word
  logic [3:0] near;
  logic [5:0] tail_end;          // first sample after the codeword, from the base
  logic [2:0] tail_words;        // words from the base to the codeword's last sample
  logic [2:0] tail_kept;
  logic       tail_check;
  logic       reachable;
  logic [8:0] tail_reach;        // from the base to the codeword's last sample and the margin beyond it
  logic       tail_written;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pend_near[i] = {pend_known[i] & (pend_pos[i][10:6] == 5'd0), pend_pos[i][5:3]};
    end
    near = pend_near[sweep];
    tail_end = {1'b0, read_pos[sweep][4:0]} + {1'b0, cw_left};
    tail_words = 3'(({1'b0, tail_end} + 7'd7) >> 3);
    tail_kept = tail_words - {2'd0, shift[sweep]};
    tail_reach = {3'd0, tail_end} + {1'b0, avail_margin} - 9'd1;
    tail_written = ~written[sweep][7] & ({1'b0, written[sweep][6:0]} > {2'd0, tail_reach[8:3]});
    tail_check = tail & pend_fresh & ~skew_late & ~skew_valid & read_known[sweep] & ~early_placed[sweep];
    reachable = near[3] & ({1'b0, near[2:0]} + 4'd2 >= {1'b0, tail_words} + {3'd0, tail_end[2:0] == 3'd0})
                & (near[2:0] <= tail_words);
    place_early = tail_check & ~reachable & ~tail_kept[2] & ({1'b0, fill_count[sweep]} >= tail_words) & tail_written;
    place_keep = place_early ? tail_kept[1:0] : 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_placed <= '0;
    end else if (clear | cw_step) begin
      early_placed <= '0;
    end else if (abs_valid & rebase[abs_lane]) begin
      early_placed[abs_lane] <= abs_early;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= '0;
    end else if (clear | cw_step | skew_valid) begin
      release_first <= '0;
    end else if (tail_check & ~reachable) begin
      release_first <= release_first | (8'd1 << sweep);
    end
  end

  // FETCH REQUESTS
  logic       issue_a_valid;
  logic [2:0] issue_a_lane;
  logic [1:0] issue_a_slot;
  logic [5:0] issue_a_word;
  logic       issue_b_valid;
  logic [2:0] issue_b_lane;
  logic [1:0] issue_b_slot;
  logic [5:0] issue_b_word;
  logic [7:0] request;
  logic       near_end;
  logic [7:0] waiting;            // lanes near the boundary whose next word belongs to their start
  logic [7:0] waiting_q;          // the same, registered for timing
  logic [7:0] urgent;
  logic [1:0] pick_a_slot;
  logic [5:0] pick_a_word;
  logic [1:0] pick_b_slot;
  logic [5:0] pick_b_word;

  assign near_end = rd_cw_wait & ~cw_left[4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic ahead;
      logic needed;
      logic room;
      logic open;

      ahead = ~written[i][7] & (written[i][6:0] > {5'd0, alloc_count[i]});
      needed = step | ~pending_mode | (alloc_count[i] >= pend_pos[i][4:3]);
      room = (alloc_count[i] != 2'd3) | shift_early[i];
      open = window_live[i] & ~window_lost[i] & ~clear & room & ahead & needed;
      // the lane of the pending A pick is served through that pick
      request[i] = open & ~(issue_a_valid & (issue_a_lane == 3'(i)));
      waiting[i] = near_end & pend_fresh & pend_window[i] & (head_last[i] >= alloc_count[i]) & (alloc_count[i] >= pend_pos[i][4:3]);
      urgent[i] = request[i] & (waiting_q[i] | (near_end & release_first[i] & ~early_placed[i]) | (alloc_count[i] < 2'd2));
    end
  end

  // FETCH ARBITER
  // Port B takes the first requesting lane after the round-robin pointer and
  // port A the last one. When a write blocks port A, port B takes over the A
  // pick in that cycle (same slot and word), so an A pick lands at most one
  // cycle after a B pick would and the lane's fetches stay in order.
  //
  // Port B, which writes never block, first serves the urgent lanes: those
  // near the boundary that wait for a word of their start or for their last
  // words before an early placement, and those with less than two words. While
  // a lane waits for a word of its start, port A picks only urgent words,
  // since any other A pick would most likely take port B over in the next cycle.
  logic [2:0] pointer;
  logic [7:0] rotated;
  logic [2:0] first;
  logic [2:0] first_urgent;
  logic [7:0] urgent_a;           // urgent lanes that port B does not take in this cycle
  logic [2:0] first_urgent_a;
  logic [2:0] last;
  logic       steal;
  logic       grant_b_valid;
  logic       grant_a_valid;
  logic [2:0] grant_b_lane;
  logic [2:0] grant_a_lane;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[j] = request[3'(j) + pointer];
    end
    first = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (rotated[j]) begin
        first = 3'(j);
      end
    end
    last = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (rotated[j]) begin
        last = 3'(j);
      end
    end
    first_urgent = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (urgent[j]) begin
        first_urgent = 3'(j);
      end
    end
    steal = issue_a_valid & wr_valid;
    if (steal) begin
      grant_b_lane = issue_a_lane;
    end else if (urgent != 8'd0) begin
      grant_b_lane = first_urgent;
    end else begin
      grant_b_lane = pointer + first;
    end
    grant_b_valid = steal | (rotated != 8'd0);

    // While writes block port A, port B serves only the A picks it takes
    // over, so port A also picks urgent lanes first.
    urgent_a = urgent & ~(8'd1 << grant_b_lane);
    first_urgent_a = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (urgent_a[j]) begin
        first_urgent_a = 3'(j);
      end
    end
    grant_a_lane = (urgent_a != 8'd0) ? first_urgent_a : pointer + last;
    grant_a_valid = (rotated != 8'd0) & ~(grant_b_valid & (grant_a_lane == grant_b_lane)) & ((waiting_q == 8'd0) | urgent[grant_a_lane]);
    // slot and word of each pick: the next one after the lane's allocated slots
    pick_a_slot = slot_add(head_slot[grant_a_lane], alloc_count[grant_a_lane]);
    pick_a_word = base_word[grant_a_lane] + {4'd0, alloc_count[grant_a_lane]};
    pick_b_slot = slot_add(head_slot[grant_b_lane], alloc_count[grant_b_lane]);
    pick_b_word = base_word[grant_b_lane] + {4'd0, alloc_count[grant_b_lane]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= waiting & ~{8{clear}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant_b_valid & ~steal) begin
      pointer <= grant_b_lane + 3'd1;
    end
  end

  // FETCH PIPELINE
  // Issue, SRAM read, capture, land: a word picked in cycle c is in its window
  // from c+4, or from c+5 when port B has taken it over from port A.
  logic        a_issue;
  logic        read_a_valid;
  logic [2:0]  read_a_lane;
  logic [1:0]  read_a_slot;
  logic        read_b_valid;
  logic [2:0]  read_b_lane;
  logic [1:0]  read_b_slot;
  logic        land_a_valid;
  logic [2:0]  land_a_lane;
  logic [1:0]  land_a_slot;
  logic        land_b_valid;
  logic [2:0]  land_b_lane;
  logic [1:0]  land_b_slot;
  logic [7:0]  lane_drop;
  logic [7:0]  pick;
  logic [7:0]  land;
  logic [7:0]  land_from_a;

  assign a_issue = issue_a_valid & ~wr_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_drop[i] = rd_flush | rebase[i];
      pick[i] = (grant_b_valid & (grant_b_lane == 3'(i)) & ~steal) | (grant_a_valid & (grant_a_lane == 3'(i)));
      land_from_a[i] = land_a_valid & (land_a_lane == 3'(i));
      land[i] = land_from_a[i] | (land_b_valid & (land_b_lane == 3'(i)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a_valid <= 1'b0;
      issue_b_valid <= 1'b0;
      read_a_valid <= 1'b0;
      read_b_valid <= 1'b0;
      land_a_valid <= 1'b0;
      land_b_valid <= 1'b0;
    end else begin
      // a pick in the cycle of its lane's rebase belongs to the old window
      issue_a_valid <= grant_a_valid & ~lane_drop[grant_a_lane];
      issue_b_valid <= grant_b_valid & ~lane_drop[grant_b_lane];
      read_a_valid <= a_issue & ~lane_drop[issue_a_lane];
      read_b_valid <= issue_b_valid & ~lane_drop[issue_b_lane];
      land_a_valid <= read_a_valid & ~lane_drop[read_a_lane];
      land_b_valid <= read_b_valid & ~lane_drop[read_b_lane];
    end
  end

  always_ff @(posedge clk) begin
    issue_a_lane <= grant_a_lane;
    issue_a_slot <= pick_a_slot;
    issue_a_word <= pick_a_word;
    issue_b_lane <= grant_b_lane;
    issue_b_slot <= steal ? issue_a_slot : pick_b_slot;
    issue_b_word <= steal ? issue_a_word : pick_b_word;
    read_a_lane <= issue_a_lane;
    read_a_slot <= issue_a_slot;
    read_b_lane <= issue_b_lane;
    read_b_slot <= issue_b_slot;
    land_a_lane <= read_a_lane;
    land_a_slot <= read_a_slot;
    land_b_lane <= read_b_lane;
    land_b_slot <= read_b_slot;
  end

  // SRAM
  logic        a_enable;
  logic [8:0]  a_addr;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [63:0] capture_a;
  logic [63:0] capture_b;

  assign a_enable = write_accept | a_issue;
  assign a_addr = wr_valid ? {wr_lane, wr_word[5:0]} : {issue_a_lane, issue_a_word};

  rrc_sram_2p_512x32 u_sram_low (
    .clk      (clk),
    .a_enable (a_enable),
    .a_write  (write_accept),
    .a_addr   (a_addr),
    .a_wdata  (wr_data[31:0]),
    .a_rdata  (a_rdata[31:0]),
    .b_enable (issue_b_valid),
    .b_write  (1'b0),
    .b_addr   ({issue_b_lane, issue_b_word}),
    .b_wdata  (32'd0),
    .b_rdata  (b_rdata[31:0])
  );

  rrc_sram_2p_512x32 u_sram_high (
    .clk      (clk),
    .a_enable (a_enable),
    .a_write  (write_accept),
    .a_addr   (a_addr),
    .a_wdata  (wr_data[63:32]),
    .a_rdata  (a_rdata[63:32]),
    .b_enable (issue_b_valid),
    .b_write  (1'b0),
    .b_addr   ({issue_b_lane, issue_b_word}),
    .b_wdata  (32'd0),
    .b_rdata  (b_rdata[63:32])
  );

  // The read access leaves no room for logic, so both outputs are captured every cycle.
  always_ff @(posedge clk) begin
    capture_a <= a_rdata;
    capture_b <= b_rdata;
  end

  // Port B never reads the row that port A writes in the same cycle: such a
  // write is refused. In a consistent state the fill check refuses it anyway,
  // because the word is in flight.
  assign b_collision = issue_b_valid & wr_valid & (wr_lane == issue_b_lane) & (wr_word[5:0] == issue_b_word);

  // FILL CHECK
  // A write to lane L overwrites the word 64 rows behind it. It is refused when
  // that word is the first one of the window that has not landed, while the
  // window is read, filled or waited for, or when it is a fresh pending start
  // behind the window base. Until the lanes take the base change of a transfer,
  // pend_pos still holds the start that the read has passed, which can lie up
  // to a codeword behind the base, so the pending start is checked only once
  // it is placed.
  always_comb begin
    logic [8:0] behind;
    logic [8:0] pend_word;
    logic       fresh;
    logic       hit_window;
    logic       hit_pend;

    behind = {written[wr_lane][7], written[wr_lane]} - 9'd64;
    pend_word = {pend_pos[wr_lane][10], pend_pos[wr_lane][10:3]};
    fresh = pend_valid & pend_placed & pend_known[wr_lane] & window_live[wr_lane] & ~window_lost[wr_lane];
    hit_window = window_live[wr_lane] & (behind == {7'd0, fill_count[wr_lane]});
    hit_window = hit_window & ((reading & read_known[wr_lane]) | (alloc_count[wr_lane] != fill_count[wr_lane]) | fresh);
    hit_pend = fresh & pend_word[8] & (behind == pend_word);
    write_conflict = hit_window | hit_pend;
  end

  // LANE UPDATE
  logic [5:0]  read_pos_next   [8];
  logic        read_known_next [8];
  logic [10:0] pend_pos_next   [8];
  logic        pend_known_next [8];
  logic [7:0]  written_next    [8];
  logic [5:0]  base_word_next  [8];
  logic [1:0]  head_slot_next  [8];
  logic [1:0]  alloc_next      [8];
  logic [1:0]  fill_next       [8];
  logic        live_next       [8];
  logic        lost_next       [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [11:0] pend_start;
      logic [9:0]  offset_move;
      logic [11:0] row_move;
      logic [11:0] pend_sum;
      logic        base_taken;
      logic [8:0]  written_sum;
      logic [1:0]  alloc_sum;
      logic [1:0]  fill_sum;

      // read position
      read_pos_next[i] = shift[i] ? pos_advance[i] - 6'd8 : pos_advance[i];
      read_known_next[i] = known_advance[i] & ~rd_flush;

      // pending start: an offset change at once, the base change one cycle later
      base_taken = skew_late & ~skew_valid & ~rebase[i];
      // The offset's move, new less old, fits in ten bits.
      offset_move = {skew_offset[9*i+8], skew_offset[9*i +: 9]} - {pend_offset[i][8], pend_offset[i]};
      row_move = 12'd0;
      if (skew_valid & skew_mask[i]) begin
        row_move = {{2{offset_move[9]}}, offset_move};
      end else if (base_taken) begin
        row_move = {base_delta[10], base_delta};
      end
      if (rebase[i]) begin
        pend_start = {7'd0, abs_keep, abs_low};
      end else begin
        pend_start = {pend_pos[i][10], pend_pos[i]} - (shift[i] ? 12'd8 : 12'd0);
      end
      pend_sum = pend_start + row_move;
      pend_pos_next[i] = pend_sum[10:0];
      if (clear) begin
        pend_known_next[i] = 1'b0;
      end else if (rebase[i]) begin
        pend_known_next[i] = ~(abs_early & skew_valid);
      end else begin
        pend_known_next[i] = pend_known[i] & (pend_sum[11] == pend_sum[10]) & ~(base_taken & base_delta_far);
      end

      // A start that moves after an early placement can fall among the kept
      // words, whose data is not that of the start's rows, so it is placed again.
      if (early_placed[i] & (skew_valid | base_taken)) begin
        pend_known_next[i] = 1'b0;
      end

      // written words from the base
      written_sum = (rebase[i] ? abs_kept_written : {written[i][7], written[i]})
                    + {8'd0, write_hit[i]} - {8'd0, shift[i] & ~rebase[i]};
      written_next[i] = written_sum[7:0];
      if (written_sum[8] != written_sum[7]) begin
        written_next[i] = written_sum[8] ? 8'h80 : 8'h7f;
      end

      // window base and slots
      if (rebase[i]) begin
        base_word_next[i] = abs_kept_base;
      end else begin
        base_word_next[i] = base_word[i] + {5'd0, shift[i]};
      end
      if (rd_flush) begin
        head_slot_next[i] = 2'd0;
      end else begin
        head_slot_next[i] = shift[i] ? slot_add(head_slot[i], 2'd1) : head_slot[i];
      end
      // two-bit arithmetic wraps, but the result always lies in 0 to 3
      alloc_sum = alloc_count[i] + {1'b0, pick[i]} - {1'b0, shift_drop[i]};
      fill_sum = fill_count[i] + {1'b0, land[i]} - {1'b0, shift_drop[i]};
      alloc_next[i] = rd_flush ? 2'd0 : (rebase[i] ? abs_keep : alloc_sum);
      fill_next[i] = rd_flush ? 2'd0 : (rebase[i] ? abs_keep : fill_sum);
      live_next[i] = ~clear & (window_live[i] | rebase[i]);
      if (clear) begin
        lost_next[i] = 1'b0;
      end else if (rebase[i]) begin
        lost_next[i] = abs_lost;
      end else begin
        lost_next[i] = window_lost[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        read_pos[i] <= '0;
        read_known[i] <= 1'b0;
        pend_pos[i] <= '0;
        pend_known[i] <= 1'b0;
        written[i] <= '0;
        base_word[i] <= '0;
        head_slot[i] <= '0;
        alloc_count[i] <= '0;
        fill_count[i] <= '0;
        window_live[i] <= 1'b0;
        window_lost[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        read_pos[i] <= read_pos_next[i];
        read_known[i] <= read_known_next[i];
        pend_pos[i] <= pend_pos_next[i];
        pend_known[i] <= pend_known_next[i];
        written[i] <= written_next[i];
        base_word[i] <= base_word_next[i];
        head_slot[i] <= head_slot_next[i];
        alloc_count[i] <= alloc_next[i];
        fill_count[i] <= fill_next[i];
        window_live[i] <= live_next[i];
        window_lost[i] <= lost_next[i];
      end
    end
  end

  // WINDOWS
  logic [7:0] lane_sample [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [4:0] index;
    logic [1:0] land_slot;

    assign index = cw_step ? pend_pos[i][4:0] : read_pos[i][4:0];
    assign land_slot = land_from_a[i] ? land_a_slot : land_b_slot;

    rrc_deskew_window u_window (
      .clk         (clk),
      .scan_en     (scan_en),
      .load        (land[i]),
      .load_from_a (land_from_a[i]),
      .load_slot   (land_slot),
      .data_a      (capture_a),
      .data_b      (capture_b),
      .read_slot   (slot_add(head_slot[i], index[4:3])),
      .read_phase  (index[2:0]),
      .sample      (lane_sample[i])
    );
  end

  // READ STAGES
  logic        stage_clk;
  logic        select_valid;
  logic [63:0] select_samples;

  rrc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rd_run | rd_flush | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      select_valid <= step & ~rd_flush;
      out_valid <= select_valid & ~rd_flush;
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 8; i++) begin
      select_samples[8*i +: 8] <= lane_sample[i];
    end
    out_samples <= select_samples;
  end

  // AVAILABILITY
  // A step that this cycle's decision licenses can read the window two cycles
  // later, since the top may take it at the pins in the cycle the output rises.
  // Words past the issue stage are in the window by then. The newest word of a
  // lane, while still in issue, lands one cycle later, or two when port B takes
  // it over in this cycle, so it counts only where the steps cannot reach it
  // sooner than that.
  logic [8:0] reach;
  logic [2:0] look;              // steps after the next one that are still in the codeword, up to five
  logic       ready_next;
  logic       cw_ready_next;
  logic [5:0] hold_limit;        // last position from which the codeword's steps keep the base word

  assign reach = {1'b0, avail_margin} + 9'd5;
  assign look = (tail & (cw_left < 5'd6)) ? cw_left[2:0] - 3'd1 : 3'd5;
  assign hold_limit = (tail & (cw_left < 5'd6)) ? 6'd15 - {3'd0, cw_left[2:0]} : 6'd10;

  always_comb begin
    ready_next = ~clear & reading & ~pending_mode;
    cw_ready_next = ~clear & pend_valid & ~skew_valid & ~skew_late;
    for (int i = 0; i < 8; i++) begin
      logic [8:0] ahead;
      logic [1:0] read_last;
      logic       usable;
      logic       kept;
      logic       issuing;
      logic       moved;
      logic [1:0] newest;      // window word of the newest fetch
      logic       read_late;
      logic       pend_late;
      logic [1:0] start_need;  // last window word that the start needs fetched

      ahead = {written[i][7], written[i]} - {3'd0, reach[8:3]};
      usable = window_live[i] & ~window_lost[i];
      read_last = 2'((read_pos[i][4:0] + {2'd0, look}) >> 3);

      issuing = (issue_a_valid & (issue_a_lane == 3'(i))) | (issue_b_valid & (issue_b_lane == 3'(i)));
      moved = steal & (issue_a_lane == 3'(i));
      newest = alloc_count[i] - 2'd1;
      read_late = issuing & ((newest == read_pos[i][4:3]) | ((newest == read_pos[i][4:3] + 2'd1) & (read_pos[i][2:0] >= 3'd6 - {2'd0, moved})));
      pend_late = issuing & ((newest == pend_pos[i][4:3]) | ((newest == pend_pos[i][4:3] + 2'd1) & moved & (pend_pos[i][2:0] == 3'd7)));

      // Up to five unseen steps, and in the last steps of a codeword exactly
      // those left, must not move the base past a pending start in slot 0.
      kept = pending_mode | ~read_known[i] | ~pend_first[i] | (read_pos[i] <= 6'd2) | (keep_first[i] & (read_pos[i] <= hold_limit));

      // A lane placed early reads the codeword's last steps from its kept
      // words, which had landed, and been written with the margin, when it was placed.
      if (early_placed[i]) begin
        if (~(read_known[i] & (read_pos[i] <= 6'd18) & (read_last < alloc_count[i]))) begin
          ready_next = 1'b0;
        end
      end else if (~(read_known[i] & usable & (read_pos[i] <= 6'd18) & (read_last < alloc_count[i]) & ~read_late
                     & is_written(read_pos[i][4:0], reach[2:0], ahead))) begin
        ready_next = 1'b0;
      end
      // A start placed early also waits for the word after its own, since
      // lanes placed together would otherwise all fetch it after the start.
      start_need = (early_placed[i] & (pend_pos[i][4:3] != 2'd2)) ? pend_pos[i][4:3] + 2'd1 : head_last[i];
      if (~(pend_window[i] & usable & kept & (pend_pos[i][4:0] <= 5'd18) & (start_need < alloc_count[i]) & ~pend_late & is_written(pend_pos[i][4:0], reach[2:0], ahead))) begin
        cw_ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_ready <= 1'b0;
      avail_cw_ready <= 1'b0;
    end else begin
      avail_ready <= ready_next;
      avail_cw_ready <= cw_ready_next;
    end
  end

endmodule
