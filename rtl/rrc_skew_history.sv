// Offset history of sixteen data sets, written at each codeword start and read back to seed a read.
module rrc_skew_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   ds_shift,

  // OFFSETS IN USE
  input  logic [59:0]  store_chunks,   // group g's part of the word written at [15g+14:15g]
  input  logic         cw_started,
  input  logic [15:0]  cw_index,
  output logic         commit_hold,    // no commit at the end of this cycle
  input  logic [11:0]  ref_lanes,      // lane in force of group g at [3g+2:3g]

  // SEED REQUEST
  input  logic         read_start,
  input  logic         read_resync,
  input  logic         read_seed,
  input  logic [3:0]   read_hist,

  // SEED DATA
  output logic         seed_load,      // one cycle per 64-bit word of the slot
  output logic [2:0]   seed_word,
  output logic [63:0]  seed_data,      // zero for a slot that is not valid
  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    STORE,
    SEED
  } op_t;

  localparam logic [2:0] LAST_WORD = 3'd4;
  localparam logic [2:0] LAST_SEED_STEP = 3'd6;   // five reads, the last loaded two cycles later

  op_t         op_q;
  op_t         op_d;
  logic [2:0]  step_q;
  logic [2:0]  step_d;
  logic [3:0]  slot_q;
  logic        bank_q;
  logic        seed_pending_q;
  logic [3:0]  seed_slot_q;
  logic        seed_valid_q;
  logic        busy_q;
  logic        have_previous_q;
  logic [15:0] previous_index_q;
  logic [3:0]  previous_slot_q;
  logic [15:0] valid_q;
  logic [15:0] select_q;                // stored bank of each slot
  logic [63:0] read_data_q;

  // DATA SETS
  logic [15:0] index_change;
  logic [15:0] set_bits;
  logic        crossing;
  logic [3:0]  current_slot;

  assign index_change  = cw_index ^ previous_index_q;
  assign set_bits      = 16'hFFFF << ds_shift;
  assign crossing      = cw_started && have_previous_q && ((index_change & set_bits) != 16'd0);
  assign current_slot  = 4'(cw_index >> ds_shift);

  // A restart may commit offsets while a store still reads them, so the codeword before a
  // restart never becomes a stored bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous_q <= 1'b0;
    end else begin
      have_previous_q <= !(read_start || read_resync) && (have_previous_q || cw_started);
    end
  end

  logic index_clk;

  rrc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (cw_started),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_index_q <= 16'd0;
      previous_slot_q  <= 4'd0;
    end else begin
      previous_index_q <= cw_index;
      previous_slot_q  <= current_slot;
    end
  end

  // VALID AND BANK SELECT
  // Each slot has two banks of five words. Every codeword start writes the offsets it applied
  // into the bank that is not the stored one, and a data-set crossing only flips the bank select,
  // so the stored bank always holds the last codeword of its data set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 16'd0;
      select_q <= 16'd0;
    end else if (crossing) begin
      valid_q[previous_slot_q]  <= 1'b1;
      select_q[previous_slot_q] <= !select_q[previous_slot_q];
    end
  end

  // SEQUENCER
  logic seed_start;
  logic seed_pending_d;

  assign seed_start = !cw_started && (op_q == IDLE) && seed_pending_q;

  // The first word of a store is written in the cycle of cw_started itself.
  always_comb begin
    op_d   = op_q;
    step_d = step_q + 3'd1;
    if (cw_started) begin
      op_d   = STORE;
      step_d = 3'd1;
    end else if (seed_start) begin
      op_d   = SEED;
      step_d = 3'd0;
    end else if (op_q == IDLE) begin
      step_d = 3'd0;
    end else if ((op_q == STORE) && (step_q == LAST_WORD)) begin
      op_d   = IDLE;
      step_d = 3'd0;
    end else if ((op_q == SEED) && (step_q == LAST_SEED_STEP)) begin
      op_d   = IDLE;
      step_d = 3'd0;
    end
  end

  // A store preempts a seed, which then runs again from its first word.
  assign seed_pending_d = (read_start && read_seed) || (cw_started && (op_q == SEED)) || (seed_pending_q && !seed_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q           <= IDLE;
      step_q         <= 3'd0;
      slot_q         <= 4'd0;
      bank_q         <= 1'b0;
      seed_pending_q <= 1'b0;
      seed_slot_q    <= 4'd0;
      seed_valid_q   <= 1'b0;
      busy_q         <= 1'b0;
    end else begin
      op_q           <= op_d;
      step_q         <= step_d;
      seed_pending_q <= seed_pending_d;
      busy_q         <= seed_pending_d || (op_d == SEED);
      if (cw_started) begin
        slot_q <= current_slot;
        bank_q <= !select_q[current_slot];
      end else if (seed_start) begin
        slot_q       <= seed_slot_q;
        bank_q       <= select_q[seed_slot_q];
        seed_valid_q <= valid_q[seed_slot_q];
      end
      if (read_start && read_seed) begin
        seed_slot_q <= read_hist;
      end
    end
  end

  // SRAM ACCESS
  logic        store_write;
  logic        seed_read;
  logic        sram_enable;
  logic [2:0]  sram_word;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign store_write = cw_started || (op_q == STORE);
  assign seed_read   = (op_q == SEED) && seed_valid_q && (step_q <= LAST_WORD);
  assign sram_enable = store_write || seed_read;
  assign sram_word   = cw_started ? 3'd0 : step_q;

  always_comb begin
    if (cw_started) begin
      sram_addr = {current_slot, !select_q[current_slot], sram_word};
    end else begin
      sram_addr = {slot_q, bank_q, sram_word};
    end
  end

  // Word k of a bank holds bits [15k+14:15k] of every group's offsets (track
  // t at [9t+8:9t] of its group's 72), group g at [15g+14:15g]. The last word
  // has 12 bits of each group and the group's reference lane above them.
  always_comb begin
    sram_wdata = {4'd0, store_chunks};
    if (sram_word == 3'd4) begin
      for (int g = 0; g < 4; g++) begin
        sram_wdata[15*g + 12 +: 3] = ref_lanes[3*g +: 3];
      end
    end
  end

  rrc_sram_1p_256x32 u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (store_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[31:0]),
    .rdata  (sram_rdata[31:0])
  );

  rrc_sram_1p_256x32 u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (store_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[63:32]),
    .rdata  (sram_rdata[63:32])
  );

  // READ REGISTER
  logic read_enable;
  logic read_clk;

  assign read_enable = (op_q == SEED) && seed_valid_q && (step_q >= 3'd1) && (step_q <= 3'd5);

  rrc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 64'd0;
    end else begin
      read_data_q <= sram_rdata;
    end
  end

  // OUTPUTS
  // Words 1 to 4 are still to be written after cw_started, so the groups hold their commits.
  assign commit_hold = cw_started || ((op_q == STORE) && (step_q != LAST_WORD));
  assign seed_load   = (op_q == SEED) && (step_q >= 3'd2);
  assign seed_word   = step_q - 3'd2;
  assign seed_data   = seed_valid_q ? read_data_q : 64'd0;
  assign busy        = busy_q;

endmodule
