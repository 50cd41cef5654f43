`timescale 1ns/1ps

module rrc_latency_tb;

  localparam real         CORE_PERIOD  = 8.68;
  localparam real         INPUT_DELAY  = 1.0;       // rx pins' minimum input delay
  localparam real         LIMIT        = 20.0;      // core cycles
  localparam real         TIMEOUT      = 60.0;      // core cycles without an update
  localparam int          SPAN         = 64;        // codeword at the reset value of CW_SHIFT
  localparam int          LEAD         = 4;         // samples ahead of the reference
  localparam logic [15:0] SYNC_PATTERN = 16'hF0A5;  // reset value of SYNC
  localparam logic [31:0] READ_COMMAND = 32'h0020_0000;  // READ at codeword 0, seeded from an empty slot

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

  // PROBE
  // Each partition's pending offsets in its deskew buffer, and the transfer
  // that loads them on the next core_clk edge.
  wire [3:0]  load_valid;
  wire [7:0]  load_mask [4];
  wire [71:0] pending   [4];

  assign load_valid[0] = dut.u_group0.u_deskew.skew_valid;
  assign load_valid[1] = dut.u_group1.u_deskew.skew_valid;
  assign load_valid[2] = dut.u_group2.u_deskew.skew_valid;
  assign load_valid[3] = dut.u_group3.u_deskew.skew_valid;
  assign load_mask[0]  = dut.u_group0.u_deskew.skew_mask;
  assign load_mask[1]  = dut.u_group1.u_deskew.skew_mask;
  assign load_mask[2]  = dut.u_group2.u_deskew.skew_mask;
  assign load_mask[3]  = dut.u_group3.u_deskew.skew_mask;

  for (genvar i = 0; i < 8; i++) begin : g_probe
    assign pending[0][9*i +: 9] = dut.u_group0.u_deskew.pend_offset[i];
    assign pending[1][9*i +: 9] = dut.u_group1.u_deskew.pend_offset[i];
    assign pending[2][9*i +: 9] = dut.u_group2.u_deskew.pend_offset[i];
    assign pending[3][9*i +: 9] = dut.u_group3.u_deskew.pend_offset[i];
  end

  // SCENARIO
  // +rx_mhz=58 or 100, +lead_lane=N makes lane N of every group lead its
  // reference by LEAD samples (8 for none), +codewords=N sets how many are
  // measured (at most 15).
  real rx_period;
  int  rx_mhz;
  int  lead_lane;
  int  codewords;

  initial begin
    if (!$value$plusargs("rx_mhz=%d", rx_mhz)) begin
      rx_mhz = 58;
    end
    if (!$value$plusargs("lead_lane=%d", lead_lane)) begin
      lead_lane = 8;
    end
    if (!$value$plusargs("codewords=%d", codewords)) begin
      codewords = 6;
    end
    rx_period = 1000.0 / rx_mhz;
  end

  // CLOCKS
  // cfg_clk is half of core_clk with the same rising edges. The four rx clocks
  // run in phase, so that every mark of a sample reaches the core together.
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

  initial begin
    rx_clk = 4'b0000;
    #0.1;
    forever begin
      #(rx_period / 2);
      rx_clk = ~rx_clk;
    end
  end

  assign rx_clk0 = rx_clk[0];
  assign rx_clk1 = rx_clk[1];
  assign rx_clk2 = rx_clk[2];
  assign rx_clk3 = rx_clk[3];

  // RX SAMPLES
  // A lane's samples are +24 except over a mark, whose signs follow
  // SYNC_PATTERN from bit 15 to bit 0. The mark of codeword k ends on vector
  // first_mark + k * SPAN, LEAD vectors earlier on the leading lane.
  logic [3:0]  rx_valid;
  logic [63:0] rx_data [4];
  logic        rx_start;                 // resets released, vectors follow
  int          first_mark = -1;
  int          vector_count [4];
  real         drive_time [4][8][16];   // codewords 1 to 15

  function automatic int mark_end(input int lane, input int codeword);
    return first_mark + codeword * SPAN - ((lane == lead_lane) ? LEAD : 0);
  endfunction

  function automatic logic [7:0] sample_of(input int lane, input int count);
    for (int codeword = 0; codeword <= codewords; codeword++) begin
      int distance;
      distance = mark_end(lane, codeword) - count;
      if (first_mark >= 0 && distance >= 0 && distance < 16) begin
        return SYNC_PATTERN[distance] ? 8'sd24 : -8'sd24;
      end
    end
    return 8'sd24;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_rx
    initial begin
      vector_count[g] = 0;
      rx_valid[g] = 1'b0;
      rx_data[g] = '0;
      for (int i = 0; i < 8; i++) begin
        for (int codeword = 0; codeword < 16; codeword++) begin
          drive_time[g][i][codeword] = 0.0;
        end
      end
    end

    always @(posedge rx_clk[g]) begin
      #(INPUT_DELAY);
      if (rx_valid[g] || rx_start === 1'b1) begin
        rx_valid[g] = 1'b1;
        for (int i = 0; i < 8; i++) begin
          rx_data[g][8*i +: 8] = sample_of(i, vector_count[g]);
          for (int codeword = 1; codeword <= codewords; codeword++) begin
            if (first_mark >= 0 && vector_count[g] == mark_end(i, codeword)) begin
              drive_time[g][i][codeword] = $realtime;
            end
          end
        end
        vector_count[g]++;
      end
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

  // MEASUREMENT
  // The mark of codeword 0 only places the read, so codewords 1 onwards are
  // measured. A track's update is the first load of its pending offset after
  // the mark's last sample was driven that holds the expected offset.
  real latency [4][8];
  int  measured [4][8];
  int  waiting [4][8];               // codeword awaited, 0 for none
  int  timed_out [4][8];             // first codeword that timed out, 0 for none

  initial begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        latency[g][i] = 0.0;
        measured[g][i] = 0;
        waiting[g][i] = 0;
        timed_out[g][i] = 0;
      end
    end
  end

  function automatic logic [8:0] expected_offset(input int lane);
    return (lane == lead_lane) ? 9'(-LEAD) : 9'd0;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] valid_before;
    logic [7:0] mask_before [4];
    valid_before = load_valid;
    for (int g = 0; g < 4; g++) begin
      mask_before[g] = load_mask[g];
    end
    #0.1;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        for (int codeword = 1; codeword <= codewords; codeword++) begin
          if (first_mark >= 0 && waiting[g][i] == 0 && measured[g][i] == codeword - 1
              && drive_time[g][i][codeword] > 0.0) begin
            waiting[g][i] = codeword;
          end
        end
        if (waiting[g][i] != 0) begin
          real cycles;
          cycles = ($realtime - 0.1 - drive_time[g][i][waiting[g][i]]) / CORE_PERIOD;
          if (valid_before[g] && mask_before[g][i] && pending[g][9*i +: 9] == expected_offset(i)) begin
            if (cycles > latency[g][i]) begin
              latency[g][i] = cycles;
            end
            measured[g][i] = waiting[g][i];
            waiting[g][i] = 0;
          end else if (cycles > TIMEOUT) begin
            latency[g][i] = TIMEOUT;
            if (timed_out[g][i] == 0) begin
              timed_out[g][i] = waiting[g][i];
            end
            measured[g][i] = waiting[g][i];
            waiting[g][i] = 0;
          end
        end
      end
    end
  end

  // SEQUENCE
  int failed;

  initial begin
    rx_start = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = 4'b1111;
    det_ready = 1'b1;
    retry_valid = 1'b0;
    retry_data = '0;
    {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = '0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // The resets fall once every reset synchronizer has filled with ones. From
    // a random start, a synchronized reset that is low from time 0 never falls,
    // and a two-state simulator then leaves the registers behind a closed clock
    // gate at their start values.
    #40;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = 4'b0000;

    #160;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = 4'b1111;
    rx_start = 1'b1;

    // One READ command once the block takes commands
    repeat (40) @(posedge core_clk);
    while (!retry_ready) begin
      @(posedge core_clk);
    end
    #1;
    retry_valid = 1'b1;
    retry_data = READ_COMMAND;
    @(posedge core_clk);
    #1;
    retry_valid = 1'b0;

    // The marks start some vectors after the command reached the core.
    repeat (20) @(posedge rx_clk[0]);
    first_mark = vector_count[0] + 24;

    repeat ((codewords + 1) * SPAN + 40) @(posedge rx_clk[0]);
    repeat (int'(TIMEOUT) + 10) @(posedge core_clk);

    $display("skew-update latency at rx_clk %0d MHz, %s, codewords 1 to %0d", rx_mhz,
             (lead_lane < 8) ? $sformatf("lane %0d of every group %0d samples ahead", lead_lane, LEAD) :
             "all 32 marks in one sample", codewords);
    failed = 0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        if (measured[g][i] != codewords || latency[g][i] >= TIMEOUT) begin
          $display("track %2d  no update for codeword %0d  limit %0.0f  FAIL", 8*g + i,
                   (timed_out[g][i] != 0) ? timed_out[g][i] : measured[g][i] + 1, LIMIT);
          failed++;
        end else if (latency[g][i] > LIMIT) begin
          $display("track %2d  %4.1f core cycles  limit %0.0f  FAIL", 8*g + i, latency[g][i], LIMIT);
          failed++;
        end else begin
          $display("track %2d  %4.1f core cycles  limit %0.0f  pass", 8*g + i, latency[g][i], LIMIT);
        end
      end
    end
    $display("latency: %0d passed, %0d failed", 32 - failed, failed);
    if (failed == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
