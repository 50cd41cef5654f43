// Skew tracker of the four groups with the offset history that seeds each read.
module rrc_skew_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic [1:0]   cw_shift,
  input  logic [3:0]   ds_shift,
  input  logic [3:0]   filter_shift,
  input  logic [6:0]   mark_window,
  input  logic [3:0]   miss_limit,
  input  logic [3:0]   ref_change,        // host change of group g's reference lane
  input  logic [11:0]  host_lane,         // group g at [3g+2:3g]
  input  logic [11:0]  ref_lane,          // lane in force
  output logic [3:0]   lane_apply,
  output logic [11:0]  lane_next,
  output logic [3:0]   move_event,

  // MARKS
  input  logic [3:0]   mark_valid,
  input  logic [31:0]  mark_mask,         // group g at [8g+7:8g]
  input  logic [63:0]  mark_time,         // group g at [16g+15:16g]
  input  logic [63:0]  windex,

  // TRANSFERS
  output logic [3:0]   skew_valid,
  output logic [31:0]  skew_mask,
  output logic [287:0] skew_offset,       // group g at [72g+71:72g]
  output logic [63:0]  skew_base,

  // READ CONTROL
  input  logic         read_start,
  input  logic         read_seed,
  input  logic [3:0]   read_hist,
  input  logic         read_resync,
  input  logic         read_halted,
  input  logic         cw_started,
  input  logic [15:0]  cw_index,
  output logic [3:0]   meas_done,
  output logic         lag_fault,
  output logic         busy,
  output logic [3:0]   miss_event,
  output logic [287:0] offsets            // track t at [9t+8:9t]
);

  // Extra vectors past P + MARK_WINDOW before a window closes, to cover the marks
  // still in the partition's detector when its write index moves on.
  localparam logic [8:0] CLOSE_MARGIN = 9'd4;

  // DERIVED SETTINGS
  logic [9:0]  span;
  logic [7:0]  window_width;
  logic [8:0]  close_limit;

  assign span           = 10'd64 << cw_shift;
  assign window_width   = {mark_window, 1'b0};
  assign close_limit    = {mark_window, 1'b0} + CLOSE_MARGIN;

  // GROUPS
  logic         restart;
  logic         halt;
  logic [3:0]   lag;
  logic [59:0]  store_chunks;
  logic         seed_load;
  logic [2:0]   seed_word;
  logic [63:0]  seed_data;
  logic         seeding;
  logic         commit_hold;

  assign restart = read_start || read_resync;
  assign halt    = |lag;

  for (genvar g = 0; g < 4; g++) begin : g_group
    rrc_skew_group #(
      .GROUP (g)
    ) u_group (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .mark_window    (mark_window),
      .window_width   (window_width),
      .close_limit    (close_limit),
      .span           (span),
      .filter_shift   (filter_shift),
      .miss_limit     (miss_limit),
      .host_change    (ref_change[g]),
      .host_lane      (host_lane[3*g +: 3]),
      .ref_lane       (ref_lane[3*g +: 3]),
      .lane_apply     (lane_apply[g]),
      .lane_next      (lane_next[3*g +: 3]),
      .mark_valid     (mark_valid[g]),
      .mark_mask      (mark_mask[8*g +: 8]),
      .mark_time      (mark_time[16*g +: 16]),
      .windex         (windex[16*g +: 16]),
      .read_start     (read_start),
      .restart        (restart),
      .halt           (halt),
      .read_halted    (read_halted),
      .cw_started     (cw_started),
      .seeding        (seeding),
      .commit_hold    (commit_hold),
      .seed_load      (seed_load),
      .seed_word      (seed_word),
      .seed_data      (seed_data),
      .skew_valid     (skew_valid[g]),
      .skew_mask      (skew_mask[8*g +: 8]),
      .skew_offset    (skew_offset[72*g +: 72]),
      .skew_base      (skew_base[16*g +: 16]),
      .meas_done      (meas_done[g]),
      .miss_event     (miss_event[g]),
      .move_event     (move_event[g]),
      .lag            (lag[g]),
      .store_chunk    (store_chunks[15*g +: 15])
    );
  end

  // LAG FAULT
  logic lag_fault_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_fault_q <= 1'b0;
    end else begin
      lag_fault_q <= halt;
    end
  end

  assign lag_fault = lag_fault_q;

  // HISTORY
  rrc_skew_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ds_shift    (ds_shift),
    .store_chunks (store_chunks),
    .cw_started  (cw_started),
    .cw_index    (cw_index),
    .commit_hold (commit_hold),
    .ref_lanes   (ref_lane),
    .read_start  (read_start),
    .read_resync (read_resync),
    .read_seed   (read_seed),
    .read_hist   (read_hist),
    .seed_load   (seed_load),
    .seed_word   (seed_word),
    .seed_data   (seed_data),
    .busy        (seeding)
  );

  assign busy    = seeding;
  assign offsets = skew_offset;

endmodule
