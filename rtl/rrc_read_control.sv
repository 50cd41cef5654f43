// Lock-step read sequencing of the four partitions.
module rrc_read_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cw_shift,

  // COMMANDS AND COMMIT
  input  logic        start_valid,       // a READ or MERGE waits to be applied
  input  logic        start_seed,
  input  logic [3:0]  start_hist,
  input  logic [15:0] start_index,
  output logic        start_taken,
  input  logic        commit_pending,
  output logic        commit_taken,

  // PARTITION STATUS, registered at the top
  input  logic [3:0]  avail_ready,
  input  logic [3:0]  avail_cw_ready,
  input  logic [3:0]  group_running,
  input  logic [3:0]  group_stopped,

  // TRACKER
  input  logic [3:0]  meas_done,
  input  logic        lag_fault,
  input  logic        tracker_busy,
  output logic        read_start,
  output logic        read_seed,
  output logic [3:0]  read_hist,
  output logic        read_resync,
  output logic        cw_started,
  output logic [15:0] cw_index,

  // OUTPUT BUFFER
  input  logic [2:0]  out_count,         // words in det_data and the skid buffers
  input  logic        last_valid,        // the last lock-step stage holds a word
  input  logic        det_ready,

  // TO THE PARTITIONS AND THE MERGE UNIT
  output logic        rd_flush,
  output logic        rd_run,
  output logic        rd_en,
  output logic        rd_cw_start,
  output logic        rd_take,
  output logic        rd_cw_wait,
  output logic [15:0] step_index,        // codeword of the step at the pins
  output logic [8:0]  step_position,     // position of that step in its codeword
  output logic [15:0] restart_index,     // first codeword after the last flush

  // STATUS
  output logic        read_running,
  output logic        read_waiting,
  output logic        read_halted,
  output logic        resync_event,
  output logic        boundary_wait
);

  // Cycles after a flush or restart before faults and measurements count again.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // A codeword start waits this long after meas_done, so that the final skew
  // transfer has passed the partition input registers and avail_cw_ready.
  localparam logic [2:0] MEAS_SETTLE = 3'd5;

  // Steps that avail_cw_ready covers after a codeword start.
  localparam logic [2:0] START_CREDIT = 3'd5;

  // rd_cw_wait rises with the step that leaves this many steps in the
  // codeword, so that the partitions can place the next starts while the
  // last words are read. The deskew buffer counts the same number.
  localparam logic [9:0] TAIL_STEPS = 10'd24;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    HALT
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [3:0]  settle_q;
  logic [2:0]  meas_age_q;
  logic [2:0]  credit_q;
  logic [9:0]  position_q;               // steps issued in the current codeword
  logic [15:0] next_index_q;
  logic        take_armed_q;
  logic        run_delayed_q;

  // CONDITIONS
  logic [9:0] cw_length;
  logic [3:0] pipeline_words;
  logic       run_ok;
  logic       bubble_out;
  logic       settled;
  logic       meas_ok;
  logic       reading;
  logic       at_boundary;
  logic       in_tail;
  logic       any_fault;
  logic       groups_up;

  assign cw_length = 10'd64 << cw_shift;
  assign pipeline_words = {1'b0, out_count} + {3'b000, run_delayed_q} + {3'b000, rd_run};
  assign run_ok = pipeline_words <= 4'd3;

  // With the output full, the pipeline still advances when no advance is in
  // flight and its last stage is empty, because that advance leaves no word.
  assign bubble_out = !rd_run && !run_delayed_q && !last_valid;
  assign settled = settle_q == 4'd0;
  assign meas_ok = (meas_age_q == MEAS_SETTLE) && (&meas_done);
  assign reading = (state_q == WAIT) || (state_q == RUN);
  assign at_boundary = (state_q == WAIT) || (position_q == cw_length);
  assign any_fault = (|group_stopped) || lag_fault;
  assign groups_up = (&group_running) && !(|group_stopped);

  // DECISIONS
  logic take_start;
  logic take_fault;
  logic take_resync;
  logic issue_cw;
  logic issue_step;
  logic flush_d;
  logic run_d;

  assign take_start = start_valid && !tracker_busy && !read_start;
  assign take_fault = !take_start && reading && settled && any_fault;
  assign take_resync = !take_start && (state_q == HALT) && settled && groups_up && !tracker_busy;
  assign issue_cw = !take_start && !take_fault && reading && at_boundary && settled && meas_ok
                    && (&avail_cw_ready) && (run_ok || bubble_out);
  assign issue_step = !take_start && !take_fault && (state_q == RUN) && !at_boundary && (run_ok || bubble_out)
                      && ((credit_q != 3'd0) || (&avail_ready));
  assign flush_d = take_start || take_fault;
  assign in_tail = (state_q == RUN) && (position_q + {9'd0, issue_step} >= cw_length - TAIL_STEPS);

  // Without a step the pipeline advances only while det_ready is high. An
  // empty step that enters while the detector stalls stays between the words
  // once the output is full, and costs a cycle when det_ready returns.
  assign run_d = (issue_cw || issue_step || ((run_ok || bubble_out) && det_ready)) && !flush_d
                 && (settle_q < SETTLE_CYCLES - 4'd1);

  assign start_taken = take_start;
  assign commit_taken = issue_cw && take_armed_q && commit_pending;
  assign resync_event = take_fault;
  assign boundary_wait = reading && at_boundary && settled && !meas_ok && (&avail_cw_ready) && run_ok
                         && !take_start && !take_fault;

  always_comb begin
    state_d = state_q;
    if (take_start || take_resync) begin
      state_d = WAIT;
    end else if (take_fault) begin
      state_d = HALT;
    end else if (issue_cw) begin
      state_d = RUN;
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settle_q <= 4'd0;
      meas_age_q <= 3'd0;
      take_armed_q <= 1'b0;
      run_delayed_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (take_start || take_fault || take_resync) begin
        settle_q <= SETTLE_CYCLES;
      end else if (!settled) begin
        settle_q <= settle_q - 4'd1;
      end
      if (!settled || issue_cw || cw_started || !(&meas_done)) begin
        meas_age_q <= 3'd0;
      end else if (meas_age_q != MEAS_SETTLE) begin
        meas_age_q <= meas_age_q + 3'd1;
      end
      if (take_start) begin
        take_armed_q <= 1'b1;
      end else if (issue_cw) begin
        take_armed_q <= 1'b0;
      end
      run_delayed_q <= rd_run;
    end
  end

  // PARTITION CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_flush <= 1'b0;
      rd_run <= 1'b0;
      rd_en <= 1'b0;
      rd_cw_start <= 1'b0;
      rd_take <= 1'b0;
      rd_cw_wait <= 1'b0;
      read_start <= 1'b0;
      read_resync <= 1'b0;
    end else begin
      rd_flush <= flush_d;
      rd_run <= run_d;
      rd_en <= issue_cw || issue_step;
      rd_cw_start <= issue_cw;
      rd_take <= commit_taken;
      rd_cw_wait <= reading && (at_boundary || in_tail) && !issue_cw && !flush_d;
      read_start <= take_start;
      read_resync <= take_resync;
    end
  end

  assign cw_started = rd_cw_start;
  assign cw_index = step_index;

  // STEP POSITION
  logic step_clk;

  rrc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (issue_cw || issue_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 10'd0;
      step_position <= 9'd0;
      credit_q <= 3'd0;
    end else if (issue_cw) begin
      position_q <= 10'd1;
      step_position <= 9'd0;
      credit_q <= START_CREDIT;
    end else begin
      position_q <= position_q + 10'd1;
      step_position <= position_q[8:0];
      if (credit_q != 3'd0) begin
        credit_q <= credit_q - 3'd1;
      end
    end
  end

  // CODEWORD INDEX
  logic index_clk;

  rrc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (take_start || issue_cw || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= 16'd0;
      step_index <= 16'd0;
    end else if (take_start) begin
      next_index_q <= start_index;
    end else begin
      next_index_q <= next_index_q + 16'd1;
      step_index <= next_index_q;
    end
  end

  assign restart_index = next_index_q;

  // SEED REQUEST
  logic seed_clk;

  rrc_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (take_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seed <= 1'b0;
      read_hist <= 4'd0;
    end else begin
      read_seed <= start_seed;
      read_hist <= start_hist;
    end
  end

  // STATUS
  assign read_running = state_q != IDLE;
  assign read_waiting = (state_q == WAIT) || (state_q == HALT);
  assign read_halted = state_q == HALT;

endmodule
