// Retry command intake for read control and the merge unit.
module rrc_retry_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FORMATTER
  input  logic        retry_valid,
  output logic        retry_ready,
  input  logic [31:0] retry_data,

  // APPLICATION
  input  logic        tracker_busy,
  output logic        start_valid,       // READ or MERGE, held until start_taken
  input  logic        start_taken,
  output logic        start_now,         // a READ or MERGE is taken in this cycle
  output logic        capture_valid,     // one cycle
  output logic        bad_op_event,
  output logic        cmd_merge,
  output logic [3:0]  cmd_weight,
  output logic [3:0]  cmd_hist,
  output logic        cmd_seed,
  output logic [2:0]  cmd_span,
  output logic [15:0] cmd_index          // also RETRY_STATUS.last_index
);

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_CAPTURE = 2'd1;
  localparam logic [1:0] OP_MERGE   = 2'd2;

  // Held low this long after a start, until the tracker's busy has risen.
  localparam logic [1:0] BUSY_GUARD = 2'd3;

  logic       pending_q;
  logic [1:0] op_q;
  logic [1:0] guard_q;
  logic       take;
  logic       done;

  assign take = retry_valid && retry_ready;
  assign start_now = take && ((retry_data[31:30] == OP_READ) || (retry_data[31:30] == OP_MERGE));

  // COMMAND REGISTER
  logic cmd_clk;

  rrc_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= OP_READ;
      cmd_weight <= 4'd0;
      cmd_hist <= 4'd0;
      cmd_seed <= 1'b0;
      cmd_span <= 3'd0;
      cmd_index <= 16'd0;
    end else begin
      op_q <= retry_data[31:30];
      cmd_weight <= retry_data[29:26];
      cmd_hist <= retry_data[25:22];
      cmd_seed <= retry_data[21];
      cmd_span <= retry_data[18:16];
      cmd_index <= retry_data[15:0];
    end
  end

  // DISPATCH
  assign start_valid = pending_q && ((op_q == OP_READ) || (op_q == OP_MERGE));
  assign capture_valid = pending_q && (op_q == OP_CAPTURE);
  assign bad_op_event = pending_q && (op_q == 2'd3);
  assign cmd_merge = op_q == OP_MERGE;
  assign done = start_taken || capture_valid || bad_op_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      guard_q <= 2'd0;
      retry_ready <= 1'b0;
    end else begin
      if (take) begin
        pending_q <= 1'b1;
      end else if (done) begin
        pending_q <= 1'b0;
      end
      if (start_taken) begin
        guard_q <= BUSY_GUARD;
      end else if (guard_q != 2'd0) begin
        guard_q <= guard_q - 2'd1;
      end
      retry_ready <= !take && !(pending_q && !done) && !start_taken && (guard_q == 2'd0) && !tracker_busy;
    end
  end

endmodule
