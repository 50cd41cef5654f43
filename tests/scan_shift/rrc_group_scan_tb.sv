`timescale 1ns/1ps

module rrc_group_scan_tb;

  logic        clock;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [31:0] cfg_rd_data;
  logic [15:0] avail_windex;
  logic [7:0]  mark_mask;
  logic [15:0] mark_time;
  logic [63:0] eq_data;
  logic [7:0]  stat_flags;
  logic [15:0] stat_drops;
  logic        avail_ready;
  logic        avail_cw_ready;
  logic        mark_valid;
  logic        eq_valid;

  // Shift mode: the resets stay released, since scan_mode hands their pins
  // straight to the flops, and both clocks are pulsed together.
  rrc_group dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .rx_clk         (clock),
    .rx_rst_n       (1'b1),
    .rx_data        (64'd0),
    .rx_valid       (1'b0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_wr_en      (1'b0),
    .cfg_wr_addr    (4'd0),
    .cfg_wr_data    (32'd0),
    .cfg_rd_addr    (3'd0),
    .cfg_rd_data    (cfg_rd_data),
    .rd_flush       (1'b0),
    .rd_run         (1'b0),
    .rd_en          (1'b0),
    .rd_cw_start    (1'b0),
    .rd_take        (1'b0),
    .rd_cw_wait     (1'b0),
    .skew_valid     (1'b0),
    .skew_mask      (8'd0),
    .skew_offset    (72'd0),
    .skew_base      (16'd0),
    .avail_ready    (avail_ready),
    .avail_cw_ready (avail_cw_ready),
    .avail_windex   (avail_windex),
    .mark_valid     (mark_valid),
    .mark_mask      (mark_mask),
    .mark_time      (mark_time),
    .eq_valid       (eq_valid),
    .eq_data        (eq_data),
    .stat_flags     (stat_flags),
    .stat_drops     (stat_drops)
  );

  rrc_scan_shifter #(.CHAINS(4)) shifter (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
