module rrc_speed_tb;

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
    .speed_run (1'b1),
    .*
  );

  // RX CLOCK ASSIGNMENT
  // +rx_mhz=F0,F1,F2,F3 replaces the harness's clocks as soon as it sets them,
  // before any rx edge, and the tape runs at the rate of the slowest clock.
  string rx_mhz_arg;
  real   rx_mhz [4];

  initial begin
    if ($value$plusargs("rx_mhz=%s", rx_mhz_arg)) begin
      if ($sscanf(rx_mhz_arg, "%f,%f,%f,%f", rx_mhz[0], rx_mhz[1], rx_mhz[2], rx_mhz[3]) != 4) begin
        $display("ERROR: +rx_mhz=%s is not four frequencies", rx_mhz_arg);
        $display("BENCH FAIL");
        $finish;
      end
      wait (harness.clocks_set);
      harness.tape_period = 0.0;
      foreach (rx_mhz[g]) begin
        harness.rx_period[g] = 1000.0 / rx_mhz[g];
        if (harness.rx_period[g] > harness.tape_period) harness.tape_period = harness.rx_period[g];
      end
    end else begin
      wait (harness.clocks_set);
      foreach (rx_mhz[g]) rx_mhz[g] = 1000.0 / harness.rx_period[g];
    end
    $display("speed clocks: rx %0.3f %0.3f %0.3f %0.3f ns, tape period %0.3f ns", harness.rx_period[0],
             harness.rx_period[1], harness.rx_period[2], harness.rx_period[3], harness.tape_period);
  end

  // ELASTIC-BUFFER EVENTS
  // The core-side event registers of each group's elastic buffer pulse for one
  // core cycle per overflow or underflow. A netlist keeps their names, flattened
  // into its partition.
  logic [3:0] overflow_event;
  logic [3:0] underflow_event;

`ifdef SPEED_NETLIST
  assign overflow_event = {dut.u_group3.\u_buffer.overflow_q , dut.u_group2.\u_buffer.overflow_q ,
                           dut.u_group1.\u_buffer.overflow_q , dut.u_group0.\u_buffer.overflow_q };
  assign underflow_event = {dut.u_group3.\u_buffer.underflow_q , dut.u_group2.\u_buffer.underflow_q ,
                            dut.u_group1.\u_buffer.underflow_q , dut.u_group0.\u_buffer.underflow_q };
`else
  assign overflow_event = {dut.u_group3.u_buffer.overflow_q, dut.u_group2.u_buffer.overflow_q,
                           dut.u_group1.u_buffer.overflow_q, dut.u_group0.u_buffer.overflow_q};
  assign underflow_event = {dut.u_group3.u_buffer.underflow_q, dut.u_group2.u_buffer.underflow_q,
                            dut.u_group1.u_buffer.underflow_q, dut.u_group0.u_buffer.underflow_q};
`endif

  int  overflow_count [4] = '{0, 0, 0, 0};
  int  underflow_count [4] = '{0, 0, 0, 0};
  bit  reset_seen = 0;

  always @(negedge core_rst_n) reset_seen = 1;

  // Sampled mid-cycle, so that a pulse counts once whatever the tree's delta
  // cycles. An unknown value counts as an event.
  always @(negedge core_clk) begin
    if (reset_seen && core_rst_n) begin
      foreach (overflow_count[g]) begin
        if (overflow_event[g] !== 1'b0) overflow_count[g]++;
        if (underflow_event[g] !== 1'b0) underflow_count[g]++;
      end
    end
  end

  // EB_STATUS READS
  // Each read of EB_STATUS is taken from the AXI pins as it completes.
  logic [11:0] read_address;
  logic [31:0] eb_status = '0;
  int          eb_status_reads = 0;

  always @(negedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (axi_rvalid && axi_rready && read_address == 12'h01C && axi_rresp == 2'b00) begin
        eb_status = axi_rdata;
        eb_status_reads++;
      end
      if (axi_arvalid && axi_arready) read_address = axi_araddr;
    end
  end

  final begin
    $display("speed monitor: rx_mhz %0.1f %0.1f %0.1f %0.1f, overflow %0d %0d %0d %0d, underflow %0d %0d %0d %0d, EB_STATUS reads %0d, last 0x%04h",
             rx_mhz[0], rx_mhz[1], rx_mhz[2], rx_mhz[3],
             overflow_count[0], overflow_count[1], overflow_count[2], overflow_count[3],
             underflow_count[0], underflow_count[1], underflow_count[2], underflow_count[3],
             eb_status_reads, eb_status[15:0]);
  end

endmodule
