// Sign-correlation sync-mark detector of one lane.
module rrc_sync_mark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_valid,
  input  logic        in_sign,      // bit 7 of the sample
  input  logic [15:0] pattern,
  input  logic [4:0]  threshold,
  output logic        mark          // the vector in the count stage ends a mark
);

  // SIGN HISTORY
  logic        sign_clk;
  logic [14:0] sign_q;              // bit k: sign of sample n - 1 - k
  logic [15:0] window;              // bit k: sign of sample n - k

  assign window = {sign_q, ~in_sign};

  // Both gates stay open while rst_n is asserted, so that a simulator also
  // applies the reset at a clock edge when rst_n starts low.
  rrc_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  // The signs are not cleared at a restart. The hold-off below keeps the
  // first 15 vectors after it from ending a mark, so old signs never count.
  always_ff @(posedge sign_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_q <= '0;
    end else begin
      sign_q <= window[14:0];
    end
  end

  // MATCH COUNT
  logic [15:0] match;
  logic [4:0]  count;
  logic [4:0]  count_q;
  logic        count_valid_q;

  assign match = ~(window ^ pattern);

  always_comb begin
    count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      count = count + {4'd0, match[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q       <= 5'd0;
      count_valid_q <= 1'b0;
    end else begin
      count_q       <= count;
      count_valid_q <= in_valid;
    end
  end

  // THRESHOLD AND HOLD-OFF
  logic       found;
  logic       holdoff_clk;
  logic [3:0] holdoff_q;            // vectors left in which no mark may end

  assign found = count_valid_q && (count_q >= threshold) && (holdoff_q == 4'd0);

  rrc_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (restart || count_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_q <= 4'd15;
    end else if (restart || found) begin
      holdoff_q <= 4'd15;
    end else if (holdoff_q != 4'd0) begin
      holdoff_q <= holdoff_q - 4'd1;
    end
  end

  assign mark = found && !restart;

endmodule
