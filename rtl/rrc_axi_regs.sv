// AXI4-Lite register interface on cfg_clk.
module rrc_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,        // synchronized core reset, seen here through rrc_sync

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CORE REQUEST
  output logic        req_phase,
  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,          // word address
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        core_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h5252_4301;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // CORE RESET VIEW
  // Out of a cfg_rst_n the core is taken to be running, so that an access in
  // the first cycles is handled normally. A request that a core in reset
  // drops is answered with SLVERR once the synchronizer shows the reset.
  logic core_alive;

  rrc_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  function automatic logic core_register(input logic [9:0] word);
    core_register = ((word >= 10'd1) && (word <= 10'd18)) || (word[9:5] == 5'd2) || (word[9:5] == 5'd4);
  endfunction

  // CHANNEL STATE
  logic       aw_held_q;
  logic [9:0] aw_word_q;
  logic       w_held_q;
  logic [31:0] w_data_q;
  logic [3:0] w_strb_q;
  logic       ar_held_q;
  logic [9:0] ar_word_q;
  logic       write_wait_q;
  logic       read_wait_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_word;
  logic        write_complete;
  logic        write_to_core;
  logic        read_have;
  logic        read_to_core;
  logic        read_local;
  logic        channel_free;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign write_word = aw_held_q ? aw_word_q : axi_awaddr[11:2];
  assign write_data = w_held_q ? w_data_q : axi_wdata;
  assign write_strb = w_held_q ? w_strb_q : axi_wstrb;
  assign read_word = ar_held_q ? ar_word_q : axi_araddr[11:2];

  // A write completes in the edge of its second handshake and is launched to
  // the core in that same edge. The ready outputs are only high while the
  // core channel is free, and a read waiting for the channel gives way.
  assign channel_free = !write_wait_q && !read_wait_q && !core_busy;
  assign write_complete = (aw_held_q || aw_take) && (w_held_q || w_take);
  assign write_to_core = write_complete && core_register(write_word) && core_alive;
  assign read_have = ar_held_q || ar_take;
  assign read_to_core = read_have && core_register(read_word) && core_alive && channel_free && !write_to_core;
  assign read_local = read_have && !(core_register(read_word) && core_alive);

  // RESPONSES
  logic write_done;
  logic read_done;
  logic bvalid_d;
  logic rvalid_d;
  logic write_wait_d;
  logic read_wait_d;
  logic aw_held_d;
  logic w_held_d;
  logic ar_held_d;

  assign write_done = write_wait_q && (resp_valid || !core_alive);
  assign read_done = read_wait_q && (resp_valid || !core_alive);
  assign bvalid_d = (write_complete && !write_to_core) || write_done || (axi_bvalid && !axi_bready);
  assign rvalid_d = read_local || read_done || (axi_rvalid && !axi_rready);
  assign write_wait_d = write_to_core || (write_wait_q && !write_done);
  assign read_wait_d = read_to_core || (read_wait_q && !read_done);
  assign aw_held_d = (aw_held_q || aw_take) && !write_complete;
  assign w_held_d = (w_held_q || w_take) && !write_complete;
  assign ar_held_d = read_have && !read_to_core && !read_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      write_wait_q <= 1'b0;
      read_wait_q <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      aw_held_q <= aw_held_d;
      w_held_q <= w_held_d;
      ar_held_q <= ar_held_d;
      write_wait_q <= write_wait_d;
      read_wait_q <= read_wait_d;
      axi_awready <= !aw_held_d && !write_wait_d && !bvalid_d && !read_wait_d && !core_busy;
      axi_wready <= !w_held_d && !write_wait_d && !bvalid_d && !read_wait_d && !core_busy;
      axi_arready <= !ar_held_d && !read_wait_d && !rvalid_d;
      axi_bvalid <= bvalid_d;
      axi_rvalid <= rvalid_d;
    end
  end

  // HELD ADDRESSES AND DATA
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  rrc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  rrc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  rrc_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_word_q <= 10'd0;
    end else begin
      aw_word_q <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_data_q <= 32'd0;
      w_strb_q <= 4'd0;
    end else begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_word_q <= 10'd0;
    end else begin
      ar_word_q <= axi_araddr[11:2];
    end
  end

  // RESPONSE REGISTERS
  logic b_clk;
  logic r_clk;

  rrc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (write_complete || write_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  rrc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_local || read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bresp <= OKAY;
    end else if (write_done) begin
      axi_bresp <= (resp_valid && !resp_error) ? OKAY : SLVERR;
    end else begin
      axi_bresp <= core_register(write_word) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= 32'd0;
      axi_rresp <= OKAY;
    end else if (read_done) begin
      axi_rdata <= resp_valid ? resp_rdata : 32'd0;
      axi_rresp <= (resp_valid && !resp_error) ? OKAY : SLVERR;
    end else begin
      axi_rdata <= (read_word == 10'd0) ? BLOCK_ID : 32'd0;
      axi_rresp <= core_register(read_word) ? SLVERR : OKAY;
    end
  end

  // CORE REQUEST REGISTERS
  // These registers have no asynchronous reset and clear on cfg_clk only, so
  // that a cfg_rst_n never changes them between two core_clk edges.
  logic launch;
  logic request_clk;

  assign launch = write_to_core || read_to_core;

  rrc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_phase <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_phase <= !req_phase;
      req_valid <= launch;
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= 10'd0;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
    end else if (write_to_core) begin
      req_write <= 1'b1;
      req_addr <= write_word;
      req_wdata <= write_data;
      req_wstrb <= write_strb;
    end else begin
      req_write <= 1'b0;
      req_addr <= read_word;
    end
  end

endmodule
