// Eight-entry elastic buffer from rx_clk to core_clk, restarted by a reset handshake.
module rrc_elastic_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        restart,      // one cycle: the group starts again at write index 0
  output logic        running,
  output logic        overflow,     // one-cycle status events
  output logic        underflow,
  output logic        dropped
);

  // Each side is reset by its own reset only and learns of the other through
  // a synchronized level. A start takes four steps:
  //   1. The core side sees rx_request low. It stops reading, clears its read
  //      pointer and pulses restart, with core_running low.
  //   2. The rx side sees core_running low. It clears its write pointer and
  //      raises rx_request. Vectors are dropped until step 4.
  //   3. The core side sees rx_request high and the write pointer at 0, and
  //      raises core_running.
  //   4. The rx side sees core_running high and the read pointer at 0, and
  //      starts writing.
  // An rx reset drops rx_request and starts at step 1. A core reset drops
  // core_running at once and the rx side goes back to step 2; it sees the drop
  // within three rx cycles, well inside the minimum core reset. The core side
  // leaves reset seeing rx_request low (the synchronizer's reset value).

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // RX SIDE HANDSHAKE
  logic       rx_request_q;   // asks for a run, or is running
  logic       rx_run_q;       // steps 2 to 4 done
  logic       core_running_rx;
  logic [3:0] read_gray_rx;
  logic       rx_accept;

  logic       core_running_q;
  logic [3:0] read_gray_q;

  // The core side may be running when the rx side leaves reset, so the rx side
  // waits for a real low level rather than trusting the reset value.
  rrc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_running_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_running_q),
    .q     (core_running_rx)
  );

  rrc_sync #(.WIDTH(4)) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_request_q <= 1'b0;
      rx_run_q     <= 1'b0;
    end else if (!rx_request_q) begin
      rx_request_q <= !core_running_rx;
    end else if (!rx_run_q) begin
      rx_run_q <= core_running_rx && (read_gray_rx == 4'd0);
    end else if (!core_running_rx) begin
      rx_request_q <= 1'b0;
      rx_run_q     <= 1'b0;
    end
  end

  assign rx_accept = rx_run_q && core_running_rx;

  // WRITE POINTER
  logic       write_clear;
  logic       write;
  logic       full;
  logic       write_clk;
  logic [3:0] write_ptr_q;
  logic [3:0] write_gray_q;

  assign write_clear = !rx_request_q && !core_running_rx;
  assign full        = write_gray_q == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write       = rx_accept && rx_valid && !full;

  // This gate and the entry gates stay closed during rx reset. write_clear is
  // low then, so an open gate would count the pointer up.
  rrc_clock_gate u_write_gate (
    .clk         (rx_clk),
    .enable      (write_clear || write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // No reset on the write pointer or the entries: the core side can still be
  // reading them when rx_rst_n falls, and a cleared Gray pointer would jump by
  // several bits. Step 2 clears the pointer once the core side has stopped.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr_q  <= 4'd0;
      write_gray_q <= 4'd0;
    end else begin
      write_ptr_q  <= write_ptr_q + 4'd1;
      write_gray_q <= to_gray(write_ptr_q + 4'd1);
    end
  end

  // ENTRIES
  logic [63:0] entry_q [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] vector_q;

    rrc_clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (write && (write_ptr_q[2:0] == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vector_q <= rx_data;
    end

    assign entry_q[e] = vector_q;
  end

  // RX STATUS EVENTS
  // An event pulse lasts one rx cycle, at least 10 ns, so the core clock
  // always samples it. Only its rising edge counts on the core side.
  logic overflow_event_q;
  logic dropped_event_q;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_event_q <= 1'b0;
      dropped_event_q  <= 1'b0;
    end else begin
      overflow_event_q <= rx_accept && rx_valid && full;
      dropped_event_q  <= !rx_accept && rx_valid;
    end
  end

  // CORE SIDE HANDSHAKE
  logic       rx_request_core;
  logic [3:0] write_gray_core;
  logic [1:0] event_core;
  logic [1:0] event_prev_q;
  logic       core_armed_q;   // step 1 done, waiting for step 3
  logic       stop;
  logic       start;

  // Reset value 0: after a core reset the rx side is treated as stopped.
  rrc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_request_q),
    .q     (rx_request_core)
  );

  rrc_sync #(.WIDTH(4)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  rrc_sync #(.WIDTH(2)) u_event_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({overflow_event_q, dropped_event_q}),
    .q     (event_core)
  );

  assign stop  = !rx_request_core && !core_armed_q;
  assign start = rx_request_core && core_armed_q && (write_gray_core == 4'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_armed_q   <= 1'b0;
      core_running_q <= 1'b0;
    end else if (stop) begin
      core_armed_q   <= 1'b1;
      core_running_q <= 1'b0;
    end else if (start) begin
      core_armed_q   <= 1'b0;
      core_running_q <= 1'b1;
    end
  end

  // READ POINTER
  logic [3:0] fill;
  logic       fill_bad;
  logic       read;
  logic       read_clk;
  logic [3:0] read_ptr_q;

  // A fill above eight means the write pointer is behind the read pointer,
  // which only a corrupted crossing can give. It reads nothing and is
  // reported as underflow.
  assign fill     = from_gray(write_gray_core) - read_ptr_q;
  assign fill_bad = fill[3] && (fill[2:0] != 3'd0);
  assign read     = core_running_q && rx_request_core && (fill != 4'd0) && !fill_bad;

  // The core-side gates stay open while core_rst_n is asserted, so that a
  // simulator also applies the reset at a clock edge when it starts low.
  rrc_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (stop || read || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr_q  <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (stop) begin
      read_ptr_q  <= 4'd0;
      read_gray_q <= 4'd0;
    end else begin
      read_ptr_q  <= read_ptr_q + 4'd1;
      read_gray_q <= to_gray(read_ptr_q + 4'd1);
    end
  end

  // READ REGISTER
  logic        data_clk;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  rrc_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (read || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= entry_q[read_ptr_q[2:0]];
    end
  end

  // CORE STATUS EVENTS
  logic restart_q;
  logic overflow_q;
  logic underflow_q;
  logic dropped_q;

  // Overflow counts only while running: a core reset stops the reads before the
  // rx side notices, and the buffer may fill in that time.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid_q  <= 1'b0;
      restart_q    <= 1'b0;
      event_prev_q <= 2'b00;
      overflow_q   <= 1'b0;
      underflow_q  <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      out_valid_q  <= read;
      restart_q    <= stop;
      event_prev_q <= event_core;
      overflow_q   <= event_core[1] && !event_prev_q[1] && core_running_q;
      underflow_q  <= core_running_q && rx_request_core && fill_bad;
      dropped_q    <= event_core[0] && !event_prev_q[0];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign restart   = restart_q;
  assign running   = core_running_q;
  assign overflow  = overflow_q;
  assign underflow = underflow_q;
  assign dropped   = dropped_q;

endmodule
