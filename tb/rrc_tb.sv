module rrc_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         rx_clk0;
  logic         rx_clk1;
  logic         rx_clk2;
  logic         rx_clk3;
  logic         rx_rst_n0;
  logic         rx_rst_n1;
  logic         rx_rst_n2;
  logic         rx_rst_n3;
  logic [63:0]  rx_data0;
  logic [63:0]  rx_data1;
  logic [63:0]  rx_data2;
  logic [63:0]  rx_data3;
  logic         rx_valid0;
  logic         rx_valid1;
  logic         rx_valid2;
  logic         rx_valid3;
  logic         det_valid;
  logic         det_ready;
  logic [255:0] det_data;
  logic [15:0]  det_index;
  logic         retry_valid;
  logic         retry_ready;
  logic [31:0]  retry_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  rrc_top dut (.*);

  rrc_harness harness (
    .speed_run (1'b0),
    .*
  );

endmodule
