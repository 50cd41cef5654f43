// Mark measurement and offset filter for the eight lanes of one group.
module rrc_skew_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic [2:0]  ref_lane,
  input  logic [6:0]  mark_window,
  input  logic [7:0]  window_width,     // 2 x MARK_WINDOW
  input  logic [8:0]  close_limit,      // write index past the low edge that closes the window
  input  logic [9:0]  span,             // S
  input  logic [15:0] window_advance,   // S - MARK_WINDOW
  input  logic [3:0]  filter_shift,     // 0 to 8

  // MARKS
  input  logic        mark_valid,
  input  logic [7:0]  mark_mask,
  input  logic [15:0] mark_time,
  input  logic [15:0] windex,

  // READ CONTROL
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
  output logic        lag,
  output logic [71:0] committed
);

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    MEASURE,
    HOLD
  } mode_t;

  localparam int SPLIT = 64 - 8 * GROUP;   // first bit of this group taken from the next seed word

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
  logic [7:0]  ref_error_q;                // reference mark against the window's low edge
  logic [15:0] base_q;                     // G of the codeword being measured
  logic [15:0] window_low_q;               // P - MARK_WINDOW
  logic [SPLIT-1:0] prior_low_q;
  logic [71-SPLIT:0] prior_high_q;
  logic [71:0] prior_q;                    // O(j-1), lane i at [9i+8:9i]
  logic [71:0] value;                      // O(j) as far as it is known
  logic        skew_valid_q;
  logic [7:0]  skew_mask_q;
  logic [71:0] skew_offset_q;
  logic [15:0] skew_base_q;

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

  // MARK ACCEPTANCE
  logic       measuring;
  logic       holding;
  logic [7:0] accept;
  logic [7:0] marked_next;
  logic       ref_accept;
  logic       ref_found;
  logic       complete;
  logic       missed;

  assign measuring   = (mode_q == MEASURE);
  assign holding     = (mode_q == HOLD);
  assign accept      = (mark_valid && measuring && in_window) ? (mark_mask & ~marked_q) : 8'd0;
  assign marked_next = marked_q | accept;
  assign ref_accept  = accept[ref_lane];
  assign ref_found   = (mode_q == ACQUIRE) && mark_valid && mark_mask[ref_lane];
  assign complete    = measuring && ((&marked_next) || closed);
  assign missed      = closed && !ref_seen_q && !ref_accept;

  // TRANSFER DECISION
  logic free;
  logic send_final;
  logic send_update;
  logic send;
  logic commit;

  assign free        = !meas_done_q && !seeding && !restart;
  assign send_final  = holding && !sent_q && free;
  assign send_update = measuring && free && (unsent_q != 8'd0);
  assign send        = send_final || send_update;

  // The filter state takes the final transfer from the output registers one cycle or more
  // after it is sent, so it always matches what the partition holds. A restart or halt takes
  // a held commit at once.
  assign commit = holding && sent_q && (!commit_hold || restart || halt);

  // The next codeword's window opens while this one still waits for its start.
  assign lag = holding && moved_q && meas_done_q && opened && !restart;

  // FILTER DATAPATH
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       raw_clk;
    logic [7:0] raw_q;                     // lane mark against the window's low edge
    logic [8:0] prior;
    logic [9:0] deviation;
    logic [8:0] step;
    logic [8:0] filtered;
    logic       is_ref;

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

    assign prior     = prior_q[9*lane +: 9];
    assign deviation = {2'b00, raw_q} - {2'b00, ref_error_q} - {prior[8], prior};
    assign step      = marked_q[lane] ? 9'($signed(deviation) >>> filter_shift) : 9'd0;

    // The sum lies between O(j-1) and d, so it cannot leave the 9-bit range.
    assign filtered = prior + step;

    assign is_ref             = (ref_lane == 3'(lane));
    assign value[9*lane +: 9] = is_ref ? 9'd0 : filtered;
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
    if (ref_found) begin
      unsent_d = 8'hFF;
    end
    if (restart || halt) begin
      unsent_d = 8'd0;
    end
  end

  // CONTROL FLAGS
  logic clear;

  assign clear = restart || halt || commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q       <= IDLE;
      moved_q      <= 1'b0;
      sent_q       <= 1'b0;
      meas_done_q  <= 1'b0;
      miss_q       <= 1'b0;
      ref_seen_q   <= 1'b0;
      marked_q     <= 8'd0;
      unsent_q     <= 8'd0;
      skew_valid_q <= 1'b0;
    end else begin
      mode_q       <= mode_d;
      moved_q      <= holding;
      sent_q       <= holding && (send_final || sent_q) && !commit && !restart && !halt;
      meas_done_q  <= send_final || (meas_done_q && !cw_started && !restart && !halt);
      miss_q       <= complete && missed && !restart && !halt;
      ref_seen_q   <= !clear && (ref_seen_q || ref_accept);
      marked_q     <= clear ? 8'd0 : marked_next;
      unsent_q     <= unsent_d;
      skew_valid_q <= send && !read_halted;
    end
  end

  // REFERENCE MARK
  logic ref_enable;
  logic ref_clk;

  assign ref_enable = ref_accept || clear;

  rrc_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_enable),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  // Until the reference mark arrives the lanes are measured against P itself, which lies
  // MARK_WINDOW above the window's low edge.
  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_error_q <= 8'd0;
    end else if (clear) begin
      ref_error_q <= {1'b0, mark_window};
    end else begin
      ref_error_q <= mark_offset[7:0];
    end
  end

  // REFERENCE TIME
  logic base_enable;
  logic base_clk;

  assign base_enable = ref_found || ref_accept || commit;

  rrc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_enable),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  // A committed codeword moves the base on to the next prediction.
  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= 16'd0;
    end else if (commit) begin
      base_q <= base_q + {6'd0, span};
    end else begin
      base_q <= mark_time;
    end
  end

  // WINDOW EDGE
  logic window_enable;
  logic window_clk;

  assign window_enable = holding && !moved_q;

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
      window_low_q <= base_q + window_advance;
    end
  end

  // FILTER STATE
  logic low_enable;
  logic high_enable;
  logic low_clk;
  logic high_clk;

  assign low_enable  = commit || (seed_load && (seed_word == 3'(GROUP)));
  assign high_enable = commit || (seed_load && (seed_word == 3'(GROUP + 1)));

  rrc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rrc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // Seed words are 64 bits of the 288-bit offset vector, so each group spans two of them.
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_low_q <= '0;
    end else if (seed_load) begin
      prior_low_q <= seed_data[63:8*GROUP];
    end else begin
      prior_low_q <= skew_offset_q[SPLIT-1:0];
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_high_q <= '0;
    end else if (seed_load) begin
      prior_high_q <= seed_data[8*GROUP+7:0];
    end else begin
      prior_high_q <= skew_offset_q[71:SPLIT];
    end
  end

  assign prior_q = {prior_high_q, prior_low_q};

  // TRANSFER REGISTERS
  logic send_clk;

  rrc_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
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
  assign committed   = prior_q;

endmodule
