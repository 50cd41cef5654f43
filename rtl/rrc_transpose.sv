// Double-buffered transpose of eight vectors into eight lane words for the deskew buffer.
module rrc_transpose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [3:0]  in_slot,      // write index bits 3:0 of in_vector
  input  logic [63:0] in_vector,
  output logic        wr_valid,
  output logic [2:0]  wr_lane,
  output logic [12:0] wr_word,
  output logic [63:0] wr_data
);

  // BANKS
  // Bank b holds the vectors whose write index has bit 3 equal to b. Slot s of
  // a bank holds the vector with write index s modulo 8. The slot and drain
  // word gates stay open while rst_n is asserted, so that a simulator also
  // applies the reset at a clock edge when rst_n starts low.
  logic [63:0] slot_vector [2][8];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic        slot_clk;
      logic [63:0] vector_q;

      rrc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((in_valid && (in_slot[3] == b) && (in_slot[2:0] == s)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          vector_q <= '0;
        end else begin
          vector_q <= in_vector;
        end
      end

      assign slot_vector[b][s] = vector_q;
    end
  end

  // BANK FULL FLAGS
  logic [1:0] full_q;
  logic       draining_q;
  logic [2:0] drain_lane_q;
  logic [12:0] drain_word_q;
  logic       drain_bank;
  logic       drain_last;

  assign drain_bank = drain_word_q[0];
  assign drain_last = draining_q && (drain_lane_q == 3'd7);

  for (genvar b = 0; b < 2; b++) begin : g_full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q[b] <= 1'b0;
      end else if (restart) begin
        full_q[b] <= 1'b0;
      end else if (in_valid && (in_slot[3] == b) && (in_slot[2:0] == 3'd7)) begin
        full_q[b] <= 1'b1;
      end else if (drain_last && (drain_bank == b)) begin
        full_q[b] <= 1'b0;
      end
    end
  end

  // DRAIN
  // A drain writes lanes 0 to 7 on consecutive cycles and starts as soon as
  // its bank fills. The cycle after a drain is always idle, which gives the
  // deskew buffer the write-free cycle in every nine that its refills need.
  // A drain falls behind only when a group arrives in eight cycles, and a bank
  // would be written again before its drain ends only after 26 reads on
  // consecutive cycles. Reads come at most at the rx rate (100/115.2 of the
  // core clock) with a backlog of one or two, so that cannot happen.
  logic completes;
  logic drain_word_clk;

  assign completes = in_valid && (in_slot[3] == drain_bank) && (in_slot[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining_q   <= 1'b0;
      drain_lane_q <= 3'd0;
    end else if (restart) begin
      draining_q   <= 1'b0;
      drain_lane_q <= 3'd0;
    end else if (draining_q) begin
      draining_q   <= !drain_last;
      drain_lane_q <= drain_lane_q + 3'd1;
    end else begin
      draining_q   <= full_q[drain_bank] || completes;
      drain_lane_q <= 3'd0;
    end
  end

  rrc_clock_gate u_drain_word_gate (
    .clk         (clk),
    .enable      (restart || drain_last || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_word_clk)
  );

  always_ff @(posedge drain_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_word_q <= 13'd0;
    end else if (restart) begin
      drain_word_q <= 13'd0;
    end else begin
      drain_word_q <= drain_word_q + 13'd1;
    end
  end

  // LANE WORD
  logic [63:0] lane_word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_word[8*k +: 8] = slot_vector[drain_bank][k][8*drain_lane_q +: 8];
    end
  end

  // WRITE REGISTER
  logic        wr_valid_q;
  logic [2:0]  wr_lane_q;
  logic [12:0] wr_word_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_lane_q  <= 3'd0;
      wr_word_q  <= 13'd0;
      wr_data_q  <= '0;
    end else begin
      wr_valid_q <= draining_q && !restart;
      wr_lane_q  <= drain_lane_q;
      wr_word_q  <= drain_word_q;
      wr_data_q  <= lane_word;
    end
  end

  // A word still in the write register when a restart comes is dropped, so
  // no word of the old write index reaches the deskew buffer after it.
  assign wr_valid = wr_valid_q && !restart;
  assign wr_lane  = wr_lane_q;
  assign wr_word  = wr_word_q;
  assign wr_data  = wr_data_q;

endmodule
