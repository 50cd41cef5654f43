// Core-domain registers, counters and the partition register bus.
module rrc_core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER INTERFACE, cfg_clk registers timed as synchronous paths
  input  logic         req_phase,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,
  output logic         busy,

  // CONFIGURATION
  output logic [3:0]   filter_shift,
  output logic [1:0]   cw_shift,
  output logic [3:0]   ds_shift,
  output logic [6:0]   mark_window,
  output logic [11:0]  ref_lane,          // lane in force of group g at [3g+2:3g]
  output logic [11:0]  host_lane,         // lane last written by the host
  output logic [3:0]   ref_change,        // one cycle after a REF write that sets the group's update bit
  input  logic [3:0]   lane_apply,        // a reference change of group g takes effect
  input  logic [11:0]  lane_next,
  output logic [3:0]   miss_limit,
  output logic         commit_pending,
  input  logic         commit_taken,

  // PARTITION REGISTER BUS
  output logic [3:0]   cfg_wr_en,
  output logic [3:0]   cfg_wr_addr,
  output logic [31:0]  cfg_wr_data,
  output logic [2:0]   cfg_rd_addr,
  input  logic [127:0] cfg_rd_data,
  input  logic [31:0]  stat_flags,
  input  logic [63:0]  stat_drops,

  // STATUS
  input  logic         read_running,
  input  logic         read_waiting,
  input  logic         resync_event,
  input  logic         boundary_wait,
  input  logic [3:0]   miss_event,
  input  logic [3:0]   move_event,
  input  logic         capture_miss_event,
  input  logic         bad_op_event,
  input  logic         held,
  input  logic [15:0]  last_index,
  input  logic [287:0] offsets
);

  // Partition register addresses
  localparam logic [3:0] PART_SYNC   = 4'd8;
  localparam logic [3:0] PART_MARGIN = 4'd9;
  localparam logic [3:0] PART_FLAGS  = 4'd10;
  localparam logic [3:0] PART_DROPS  = 4'd11;

  // Core cycles from cfg_rd_addr to its data in the top's input register, plus one.
  localparam logic [2:0] FETCH_CYCLES = 3'd4;

  // Core cycles after a partition write before the status registers at the
  // top's inputs show its effect.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    INIT_SYNC,
    INIT_MARGIN,
    IDLE,
    FETCH,
    WRITE,
    SETTLE
  } state_t;

  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                             input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      byte_merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // REQUEST PHASE
  // cfg_clk runs at half the core clock, edge-aligned. req_phase toggles on every
  // cfg_clk edge, so it differs from its core-clocked copy in the first core
  // cycle of each cfg cycle, and a request is taken in that cycle only.
  logic   phase_seen_q;
  state_t state_q;
  logic   take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen_q <= 1'b0;
    end else begin
      phase_seen_q <= req_phase;
    end
  end

  assign take = req_valid && (req_phase != phase_seen_q) && (state_q == IDLE);

  // DECODE
  logic [9:0]  word;
  logic        write_take;
  logic        sel_ctrl;
  logic        sel_sync;
  logic        sel_window;
  logic        sel_ref;
  logic        sel_commit;
  logic        sel_status;
  logic        sel_eb;
  logic        sel_retry;
  logic        sel_clear;
  logic        sel_move;
  logic        sel_coef;
  logic        sel_offset;

  assign word = req_addr;
  assign write_take = take && req_write;
  assign sel_ctrl = word == 10'd1;
  assign sel_sync = word == 10'd2;
  assign sel_window = word == 10'd3;
  assign sel_ref = word == 10'd4;
  assign sel_commit = word == 10'd5;
  assign sel_status = word == 10'd6;
  assign sel_eb = word == 10'd7;
  assign sel_retry = word == 10'd8;
  assign sel_clear = word == 10'd16;
  assign sel_move = word == 10'd17;
  assign sel_coef = word[9:5] == 5'd2;
  assign sel_offset = word[9:5] == 5'd4;

  // CONFIGURATION REGISTERS
  logic [7:0]  avail_margin;
  logic [20:0] sync_q;
  logic [31:0] ctrl_value;
  logic [31:0] sync_value;
  logic [31:0] ref_value;
  logic [31:0] ctrl_merged;
  logic [31:0] sync_merged;
  logic [31:0] window_merged;
  logic [31:0] move_merged;
  logic [3:0]  ref_update;
  logic [11:0] ref_written;
  logic [11:0] lane_taken;

  assign ctrl_value = {12'd0, avail_margin, ds_shift, 2'b00, cw_shift, filter_shift};
  assign sync_value = {11'd0, sync_q};
  assign ref_value = {17'd0, ref_lane[11:9], 1'b0, ref_lane[8:6], 1'b0, ref_lane[5:3], 1'b0, ref_lane[2:0]};
  assign ctrl_merged = byte_merge(ctrl_value, req_wdata, req_wstrb);
  assign sync_merged = byte_merge(sync_value, req_wdata, req_wstrb);
  assign window_merged = byte_merge({25'd0, mark_window}, req_wdata, req_wstrb);
  assign move_merged = byte_merge({28'd0, miss_limit}, req_wdata, req_wstrb);

  // A REF write changes only the groups whose update bit it sets in an enabled byte.
  for (genvar g = 0; g < 4; g++) begin : g_ref_update
    assign ref_update[g] = write_take && sel_ref && req_wstrb[g / 2] && req_wdata[4*g+3];
    assign ref_written[3*g +: 3] = ref_update[g] ? req_wdata[4*g +: 3] : host_lane[3*g +: 3];
    assign lane_taken[3*g +: 3]  = lane_apply[g] ? lane_next[3*g +: 3] : ref_lane[3*g +: 3];
  end

  logic ctrl_clk;
  logic sync_clk;
  logic window_clk;
  logic ref_clk;
  logic move_clk;

  rrc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      ((write_take && sel_ctrl) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  rrc_clock_gate u_sync_gate (
    .clk         (clk),
    .enable      ((write_take && sel_sync) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  rrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((write_take && sel_window) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  rrc_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      ((write_take && sel_ref) || (lane_apply != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  rrc_clock_gate u_move_gate (
    .clk         (clk),
    .enable      ((write_take && sel_move) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_shift <= 4'd0;
      cw_shift <= 2'd0;
      ds_shift <= 4'd0;
      avail_margin <= 8'd1;
    end else begin
      filter_shift <= ctrl_merged[3:0];
      cw_shift <= ctrl_merged[5:4];
      ds_shift <= ctrl_merged[11:8];
      avail_margin <= ctrl_merged[19:12];
    end
  end

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 21'h10_F0A5;
    end else begin
      sync_q <= sync_merged[20:0];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_window <= 7'h10;
    end else begin
      mark_window <= window_merged[6:0];
    end
  end

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_lane  <= 12'd0;
      host_lane <= 12'd0;
    end else begin
      ref_lane  <= lane_taken;
      host_lane <= ref_written;
    end
  end

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_limit <= 4'd4;
    end else begin
      miss_limit <= move_merged[3:0];
    end
  end

  // COMMIT AND STICKY STATUS
  // An event that sets a bit wins over a W1C write in the same cycle, and a
  // take wins over a commit write that lands with it.
  logic coef_taken_q;
  logic resync_q;
  logic capture_miss_q;
  logic bad_op_q;
  logic [3:0] ref_moved_q;
  logic status_w1c;
  logic retry_w1c;

  assign status_w1c = write_take && sel_status && req_wstrb[0];
  assign retry_w1c = write_take && sel_retry && req_wstrb[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      coef_taken_q <= 1'b0;
      resync_q <= 1'b0;
      capture_miss_q <= 1'b0;
      bad_op_q <= 1'b0;
      ref_moved_q <= 4'd0;
      ref_change <= 4'd0;
    end else begin
      if (commit_taken) begin
        commit_pending <= 1'b0;
      end else if (write_take && sel_commit && req_wstrb[0]) begin
        commit_pending <= req_wdata[0];
      end
      coef_taken_q <= commit_taken || (coef_taken_q && !(status_w1c && req_wdata[1]));
      resync_q <= resync_event || (resync_q && !(status_w1c && req_wdata[2]));
      capture_miss_q <= capture_miss_event || (capture_miss_q && !(retry_w1c && req_wdata[1]));
      bad_op_q <= bad_op_event || (bad_op_q && !(retry_w1c && req_wdata[2]));
      ref_moved_q <= move_event | (ref_moved_q & ~(status_w1c ? req_wdata[7:4] : 4'd0));
      ref_change <= ref_update;
    end
  end

  // COUNTERS
  logic        count_clear;
  logic [15:0] resync_count_q;
  logic [15:0] miss_count_q;
  logic [15:0] boundary_count_q;
  logic [15:0] move_count_q;
  logic [2:0]  miss_sum;
  logic [16:0] miss_total;
  logic [2:0]  move_sum;
  logic [16:0] move_total;

  assign count_clear = write_take && sel_clear && req_wstrb[0] && req_wdata[0];
  assign miss_sum = {2'b00, miss_event[0]} + {2'b00, miss_event[1]} + {2'b00, miss_event[2]}
                    + {2'b00, miss_event[3]};
  assign miss_total = {1'b0, miss_count_q} + {14'd0, miss_sum};
  assign move_sum = {2'b00, move_event[0]} + {2'b00, move_event[1]} + {2'b00, move_event[2]}
                    + {2'b00, move_event[3]};
  assign move_total = {1'b0, move_count_q} + {14'd0, move_sum};

  logic resync_count_clk;
  logic miss_count_clk;
  logic boundary_count_clk;
  logic move_count_clk;

  rrc_clock_gate u_resync_count_gate (
    .clk         (clk),
    .enable      (count_clear || resync_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (resync_count_clk)
  );

  rrc_clock_gate u_miss_count_gate (
    .clk         (clk),
    .enable      (count_clear || (|miss_event) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (miss_count_clk)
  );

  rrc_clock_gate u_boundary_count_gate (
    .clk         (clk),
    .enable      (count_clear || boundary_wait || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (boundary_count_clk)
  );

  rrc_clock_gate u_move_count_gate (
    .clk         (clk),
    .enable      (count_clear || (|move_event) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (move_count_clk)
  );

  always_ff @(posedge resync_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count_q <= 16'd0;
    end else if (count_clear) begin
      resync_count_q <= 16'd0;
    end else if (resync_count_q != 16'hFFFF) begin
      resync_count_q <= resync_count_q + 16'd1;
    end
  end

  always_ff @(posedge miss_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count_q <= 16'd0;
    end else if (count_clear) begin
      miss_count_q <= 16'd0;
    end else if (miss_total[16]) begin
      miss_count_q <= 16'hFFFF;
    end else begin
      miss_count_q <= miss_total[15:0];
    end
  end

  always_ff @(posedge boundary_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_count_q <= 16'd0;
    end else if (count_clear) begin
      boundary_count_q <= 16'd0;
    end else if (boundary_count_q != 16'hFFFF) begin
      boundary_count_q <= boundary_count_q + 16'd1;
    end
  end

  always_ff @(posedge move_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_count_q <= 16'd0;
    end else if (count_clear) begin
      move_count_q <= 16'd0;
    end else if (move_total[16]) begin
      move_count_q <= 16'hFFFF;
    end else begin
      move_count_q <= move_total[15:0];
    end
  end

  // READ DATA
  logic [31:0] eb_value;
  logic [31:0] local_rdata;
  logic [8:0]  offset_value;

  assign eb_value = {16'd0, stat_flags[27:24], stat_flags[19:16], stat_flags[11:8], stat_flags[3:0]};
  assign offset_value = offsets[9*word[4:0] +: 9];

  always_comb begin
    local_rdata = 32'd0;
    case (word)
      10'd1:   local_rdata = ctrl_value;
      10'd2:   local_rdata = sync_value;
      10'd3:   local_rdata = {25'd0, mark_window};
      10'd4:   local_rdata = ref_value;
      10'd5:   local_rdata = {31'd0, commit_pending};
      10'd6:   local_rdata = {24'd0, ref_moved_q, read_waiting, resync_q, coef_taken_q, read_running};
      10'd7:   local_rdata = eb_value;
      10'd8:   local_rdata = {last_index, 13'd0, bad_op_q, capture_miss_q, held};
      10'd9:   local_rdata = {16'd0, resync_count_q};
      10'd10:  local_rdata = {16'd0, miss_count_q};
      10'd11:  local_rdata = {16'd0, boundary_count_q};
      10'd12:  local_rdata = {16'd0, stat_drops[15:0]};
      10'd13:  local_rdata = {16'd0, stat_drops[31:16]};
      10'd14:  local_rdata = {16'd0, stat_drops[47:32]};
      10'd15:  local_rdata = {16'd0, stat_drops[63:48]};
      10'd17:  local_rdata = {28'd0, miss_limit};
      10'd18:  local_rdata = {16'd0, move_count_q};
      default: local_rdata = sel_offset ? {{23{offset_value[8]}}, offset_value} : 32'd0;
    endcase
  end

  // SEQUENCER
  // Writes that reach the partitions, and COEF accesses, which go through the
  // partition's own registers, take several cycles. The rest answer at once.
  // After reset the partitions get SYNC and AVAIL_MARGIN once, so that their
  // copies agree with the reset values here.
  state_t      state_d;
  logic [2:0]  count_q;
  logic [1:0]  group_q;
  logic        op_write_q;
  logic        per_group_q;
  logic [3:0]  op_wstrb_q;
  logic [3:0]  part_groups_q;
  logic [31:0] fetched;
  logic [31:0] flags_clear;
  logic        part_write;
  logic        coef_refused;
  logic        fetch_done;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  assign fetched = cfg_rd_data[32*group_q +: 32];
  assign flags_clear = byte_merge(32'd0, req_wdata, req_wstrb);
  assign coef_refused = write_take && sel_coef && commit_pending;
  assign part_write = write_take && (sel_ctrl || sel_sync || sel_eb || count_clear
                      || (sel_coef && !commit_pending));
  assign fetch_done = (state_q == FETCH) && (count_q == FETCH_CYCLES);

  always_comb begin
    state_d = state_q;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    case (state_q)
      INIT_SYNC: begin
        state_d = INIT_MARGIN;
      end
      INIT_MARGIN: begin
        state_d = IDLE;
      end
      IDLE: begin
        if (take) begin
          if (sel_coef && !coef_refused && !(req_write && (req_wstrb == 4'hF))) begin
            state_d = FETCH;
          end else if (part_write) begin
            state_d = WRITE;
          end else begin
            respond = 1'b1;
            respond_error = coef_refused;
            respond_data = req_write ? 32'd0 : local_rdata;
          end
        end
      end
      FETCH: begin
        if (fetch_done) begin
          if (op_write_q) begin
            state_d = WRITE;
          end else begin
            state_d = IDLE;
            respond = 1'b1;
            respond_data = fetched;
          end
        end
      end
      WRITE: begin
        if (!per_group_q || (count_q == 3'd3)) begin
          state_d = SETTLE;
        end
      end
      SETTLE: begin
        if (count_q == SETTLE_CYCLES) begin
          state_d = IDLE;
          respond = 1'b1;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= INIT_SYNC;
      count_q <= 3'd0;
    end else begin
      state_q <= state_d;
      if (state_d != state_q) begin
        count_q <= 3'd0;
      end else if (state_q != IDLE) begin
        count_q <= count_q + 3'd1;
      end
    end
  end

  // OPERATION REGISTERS
  // cfg_wr_addr and cfg_wr_data are these registers themselves, and they
  // change in the cycle that loads cfg_wr_en for the write they carry. The
  // per-group EB_STATUS clear shifts its data down by one group per write.
  logic op_clk;
  logic group_shift;

  assign group_shift = (state_q == WRITE) && per_group_q && (count_q != 3'd0);

  rrc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take || fetch_done || (state_q == INIT_MARGIN) || group_shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write_q <= 1'b0;
      op_wstrb_q <= 4'd0;
      group_q <= 2'd0;
      per_group_q <= 1'b0;
      part_groups_q <= 4'd0;
      cfg_wr_addr <= PART_SYNC;
      cfg_wr_data <= {11'd0, 21'h10_F0A5};
      cfg_rd_addr <= 3'd0;
    end else if (state_q == INIT_MARGIN) begin
      cfg_wr_addr <= PART_MARGIN;
      cfg_wr_data <= {24'd0, avail_margin};
    end else if (fetch_done) begin
      cfg_wr_data <= byte_merge(fetched, cfg_wr_data, op_wstrb_q);
    end else if (!take) begin
      cfg_wr_data <= {4'd0, cfg_wr_data[31:4]};
    end else begin
      op_write_q <= req_write;
      op_wstrb_q <= req_wstrb;
      group_q <= word[4:3];
      cfg_rd_addr <= word[2:0];
      per_group_q <= sel_eb;
      part_groups_q <= sel_coef ? (4'b0001 << word[4:3]) : 4'b1111;
      if (sel_ctrl) begin
        cfg_wr_addr <= PART_MARGIN;
        cfg_wr_data <= {24'd0, ctrl_merged[19:12]};
      end else if (sel_sync) begin
        cfg_wr_addr <= PART_SYNC;
        cfg_wr_data <= {11'd0, sync_merged[20:0]};
      end else if (sel_eb) begin
        cfg_wr_addr <= PART_FLAGS;
        cfg_wr_data <= {16'd0, flags_clear[15:0]};
      end else if (sel_clear) begin
        cfg_wr_addr <= PART_DROPS;
        cfg_wr_data <= 32'd1;
      end else begin
        cfg_wr_addr <= {1'b0, word[2:0]};
        cfg_wr_data <= req_wdata;
      end
    end
  end

  // PARTITION WRITE ENABLES
  logic [3:0] write_groups;

  always_comb begin
    write_groups = 4'd0;
    case (state_q)
      INIT_SYNC: begin
        write_groups = 4'b1111;
      end
      INIT_MARGIN: begin
        write_groups = 4'b1111;
      end
      WRITE: begin
        write_groups = per_group_q ? (4'b0001 << count_q[1:0]) : part_groups_q;
      end
      default: begin
        write_groups = 4'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_en <= 4'd0;
    end else begin
      cfg_wr_en <= write_groups;
    end
  end

  // RESPONSE REGISTERS
  // The register interface samples these on cfg_clk, so they clear on core_clk
  // edges only. A pulse of two core cycles is seen in one cfg_clk edge.
  logic       hold_q;
  logic       response_clk;

  rrc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      hold_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      resp_valid <= respond || (resp_valid && !hold_q);
      hold_q <= resp_valid && !hold_q;
      busy <= (state_d != IDLE) || respond || (resp_valid && !hold_q);
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_error <= respond_error;
      resp_rdata <= respond_data;
    end
  end

endmodule
