`timescale 1ns/1ps

module rrc_four_state_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real RX_PERIOD   = 17.24;        // 58 MHz, the slowest rx clock
  localparam real CORE_RESET  = 69.4;         // minimum low times of the resets
  localparam real CFG_RESET   = 34.7;
  localparam real RX_RESET    = 51.7;
  localparam real RESET_START = 20.0;
  localparam real RUN_TIME    = 4000.0;       // after the last release

  // DESIGN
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

  // CLOCKS
  // The rx clocks run apart from each other and from the core, as in use.
  logic [3:0] rx_clk;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
      if (core_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_rx_clock
    initial begin
      rx_clk[g] = 1'b0;
      #(1.3 * g + 0.7);
      forever begin
        #(RX_PERIOD / 2 - 0.4 * g);
        rx_clk[g] = ~rx_clk[g];
      end
    end
  end

  assign rx_clk0 = rx_clk[0];
  assign rx_clk1 = rx_clk[1];
  assign rx_clk2 = rx_clk[2];
  assign rx_clk3 = rx_clk[3];

  // RESETS
  // Every reset starts unknown, is asserted, and is held for its minimum time alone.
  real core_acted;
  real cfg_acted;

  initial begin
    {core_rst_n, cfg_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = 'x;
    #(RESET_START);
    {core_rst_n, cfg_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '0;
    core_acted = RESET_START + CORE_RESET;
    cfg_acted = RESET_START + CFG_RESET;
    fork
      begin
        #(CORE_RESET);
        core_rst_n = 1'b1;
      end
      begin
        #(CFG_RESET);
        cfg_rst_n = 1'b1;
      end
      begin
        #(RX_RESET);
        {rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '1;
      end
    join
  end

  // INPUTS
  // Known inputs throughout: the rx buses carry a ramp, the detector is always
  // ready, and one register write, one read and one READ command follow the
  // resets, so that handshakes move as well as rest.
  logic [3:0]  rx_valid;
  logic [63:0] rx_data [4];

  for (genvar g = 0; g < 4; g++) begin : g_rx_bus
    initial begin
      rx_valid[g] = 1'b0;
      rx_data[g] = '0;
    end

    always @(posedge rx_clk[g]) begin
      #1.0;
      rx_valid[g] = 1'b1;
      rx_data[g] = rx_data[g] + 64'h0101_0101_0101_0101;
    end
  end

  assign rx_valid0 = rx_valid[0];
  assign rx_valid1 = rx_valid[1];
  assign rx_valid2 = rx_valid[2];
  assign rx_valid3 = rx_valid[3];
  assign rx_data0  = rx_data[0];
  assign rx_data1  = rx_data[1];
  assign rx_data2  = rx_data[2];
  assign rx_data3  = rx_data[3];

  initial begin
    det_ready = 1'b1;
    retry_valid = 1'b0;
    retry_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #(RESET_START + CORE_RESET + 200.0);

    // CTRL write, address and data together
    @(posedge cfg_clk);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h004;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_1000;
    axi_wstrb = 4'hF;
    fork
      begin
        @(posedge cfg_clk iff axi_awready === 1'b1);
        #1;
        axi_awvalid = 1'b0;
      end
      begin
        @(posedge cfg_clk iff axi_wready === 1'b1);
        #1;
        axi_wvalid = 1'b0;
      end
    join

    // ID read
    @(posedge cfg_clk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    @(posedge cfg_clk iff axi_arready === 1'b1);
    #1;
    axi_arvalid = 1'b0;

    // READ command
    @(posedge core_clk iff retry_ready === 1'b1);
    #1;
    retry_valid = 1'b1;
    retry_data = 32'h0020_0000;
    @(posedge core_clk iff retry_ready === 1'b1);
    #1;
    retry_valid = 1'b0;
  end

  // CHECKS
  // Each control output is sampled at every edge of its clock, from the end of
  // its reset's minimum low time to the end of the run.
  localparam int OUTPUTS = 7;

  int  unknown [OUTPUTS];
  int  samples [OUTPUTS];
  real first_unknown [OUTPUTS];

  function automatic string output_name(input int index);
    case (index)
      0: return "det_valid  ";
      1: return "retry_ready";
      2: return "axi_awready";
      3: return "axi_wready ";
      4: return "axi_bvalid ";
      5: return "axi_arready";
      default: return "axi_rvalid ";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(posedge core_clk) begin
    if ($realtime >= core_acted && core_acted > 0.0) begin
      sample(0, det_valid);
      sample(1, retry_ready);
    end
  end

  always @(posedge cfg_clk) begin
    if ($realtime >= cfg_acted && cfg_acted > 0.0) begin
      sample(2, axi_awready);
      sample(3, axi_wready);
      sample(4, axi_bvalid);
      sample(5, axi_arready);
      sample(6, axi_rvalid);
    end
  end

  initial begin
    int failed;
    #(RESET_START + CORE_RESET + RUN_TIME);
    failed = 0;
    $display("four-state reset: control outputs from the end of each reset's minimum time to %0.0f ns", $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("%s  no sample  limit 0 unknown  FAIL", output_name(index));
        failed++;
      end else if (unknown[index] > 0) begin
        $display("%s  %0d unknown of %0d samples, first at %0.1f ns  limit 0  FAIL", output_name(index),
                 unknown[index], samples[index], first_unknown[index]);
        failed++;
      end else begin
        $display("%s  0 unknown of %0d samples  limit 0  pass", output_name(index), samples[index]);
      end
    end
    $display("four-state: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
