`timescale 1ns/1ps

module rrc_top_scan_tb;

  logic         clock;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         det_valid;
  logic [255:0] det_data;
  logic [15:0]  det_index;
  logic         retry_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Shift mode: the resets stay released, since scan_mode hands their pins
  // straight to the flops, and every clock is pulsed together.
  rrc_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .cfg_clk     (clock),
    .cfg_rst_n   (1'b1),
    .rx_clk0     (clock),
    .rx_clk1     (clock),
    .rx_clk2     (clock),
    .rx_clk3     (clock),
    .rx_rst_n0   (1'b1),
    .rx_rst_n1   (1'b1),
    .rx_rst_n2   (1'b1),
    .rx_rst_n3   (1'b1),
    .rx_data0    (64'd0),
    .rx_data1    (64'd0),
    .rx_data2    (64'd0),
    .rx_data3    (64'd0),
    .rx_valid0   (1'b0),
    .rx_valid1   (1'b0),
    .rx_valid2   (1'b0),
    .rx_valid3   (1'b0),
    .det_valid   (det_valid),
    .det_ready   (1'b0),
    .det_data    (det_data),
    .det_index   (det_index),
    .retry_valid (1'b0),
    .retry_ready (retry_ready),
    .retry_data  (32'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rrc_scan_shifter #(.CHAINS(20)) shifter (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
