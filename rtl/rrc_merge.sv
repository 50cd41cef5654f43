// Merge controller with the buffer tags, the held span and the buffer accesses.
module rrc_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cw_shift,

  // COMMANDS
  input  logic        start_taken,
  input  logic        cmd_merge,
  input  logic [3:0]  cmd_weight,
  input  logic        capture_valid,
  input  logic [15:0] cmd_index,
  input  logic [2:0]  cmd_span,
  output logic        held,
  output logic        capture_miss_event,

  // STEPS AT THE PARTITION PINS
  input  logic        rd_run,
  input  logic        rd_flush,
  input  logic        rd_en,
  input  logic [15:0] step_index,
  input  logic [8:0]  step_position,

  // WORDS SENT ON det_data
  input  logic        word_loaded,
  input  logic [15:0] word_index,
  input  logic [8:0]  word_position,

  // MERGE SLICES
  output logic        sram_enable,
  output logic        sram_write,
  output logic [8:0]  sram_addr,
  output logic        old_load,
  output logic        merge_select,
  output logic [3:0]  weight
);

  logic        run_delayed_q;
  logic        flush_delayed_q;
  logic        merge_mode_q;
  logic [15:0] span_index_q;
  logic [2:0]  span_last_q;            // span length minus one
  logic [1:0]  cw_shift_q;

  // BUFFER GEOMETRY
  // Codeword c occupies slot c mod (512 / S), words slot * S onwards.
  logic [2:0] slot_mask;
  logic [8:0] last_position;

  assign slot_mask = 3'd7 >> cw_shift;
  assign last_position = 9'(10'd64 << cw_shift) - 9'd1;

  function automatic logic [8:0] buffer_address(input logic [1:0] shift, input logic [15:0] index,
                                                input logic [8:0] position);
    case (shift)
      2'd0:    buffer_address = {index[2:0], position[5:0]};
      2'd1:    buffer_address = {index[1:0], position[6:0]};
      2'd2:    buffer_address = {index[0], position[7:0]};
      default: buffer_address = position;
    endcase
  endfunction

  // PIPELINE COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed_q <= 1'b0;
      flush_delayed_q <= 1'b0;
      cw_shift_q <= 2'd0;
    end else begin
      run_delayed_q <= rd_run;
      flush_delayed_q <= rd_flush;
      cw_shift_q <= cw_shift;
    end
  end

  // READ MODE
  logic mode_clk;

  rrc_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (start_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_mode_q <= 1'b0;
      weight <= 4'd0;
    end else begin
      merge_mode_q <= cmd_merge;
      weight <= cmd_weight;
    end
  end

  // STEP SHADOW
  // Stage 1 is free-running like the partition input registers. Stages 2 to 7
  // advance with the delayed enable, as the partition's read stages and the
  // slice input stage do. Stage 5 issues the buffer read, so that the old word
  // reaches its register in the same edge as the new word.
  logic       step_hit;
  logic       first_flag_q;            // the step in stage 1 merges
  logic [8:0] first_addr_q;
  logic [5:0] flag_q;                  // stages 2 to 7
  logic [8:0] addr_q [4];              // stages 2 to 5

  assign step_hit = held && ((step_index - span_index_q) <= {13'd0, span_last_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flag_q <= 1'b0;
      first_addr_q <= 9'd0;
    end else begin
      first_flag_q <= rd_en && merge_mode_q && step_hit;
      first_addr_q <= buffer_address(cw_shift, step_index, step_position);
    end
  end

  logic shadow_clk;

  rrc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (run_delayed_q || flush_delayed_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= 6'd0;
      for (int k = 0; k < 4; k++) begin
        addr_q[k] <= 9'd0;
      end
    end else begin
      flag_q <= flush_delayed_q ? 6'd0 : {flag_q[4:0], first_flag_q};
      addr_q[0] <= first_addr_q;
      for (int k = 1; k < 4; k++) begin
        addr_q[k] <= addr_q[k-1];
      end
    end
  end

  assign merge_select = flag_q[5];

  // BUFFER READ AND OLD WORD CAPTURE
  logic       read_issue_q;
  logic [8:0] read_addr_q;
  logic       read_issue_d;
  logic       old_load_d;

  assign read_issue_d = rd_run && !flush_delayed_q && (run_delayed_q ? flag_q[2] : flag_q[3]);
  assign old_load_d = rd_run && !flush_delayed_q && (run_delayed_q ? flag_q[3] : flag_q[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_q <= 1'b0;
      read_addr_q <= 9'd0;
      old_load <= 1'b0;
    end else begin
      read_issue_q <= read_issue_d;
      read_addr_q <= run_delayed_q ? addr_q[2] : addr_q[3];
      old_load <= old_load_d;
    end
  end

  // BUFFER WRITE
  // det_data is written in the cycle after it is loaded. Writes wait while a
  // merged step is between its read and its old-word capture, so that the
  // read data is never disturbed. A skipped word leaves its codeword untagged.
  logic [2:0] word_slot;
  logic       write_now;

  assign word_slot = word_index[2:0] & slot_mask;
  assign write_now = word_loaded && !held && !first_flag_q && !(|flag_q[4:0]);

  assign sram_enable = read_issue_q || write_now;
  assign sram_write = !read_issue_q && write_now;
  assign sram_addr = read_issue_q ? read_addr_q : buffer_address(cw_shift, word_index, word_position);

  // TAGS
  logic [15:0] tag_q [8];
  logic [7:0]  tag_valid_q;
  logic        complete_q;
  logic        last_word;

  assign last_word = word_position == last_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 8'd0;
      complete_q <= 1'b0;
    end else if (cw_shift != cw_shift_q) begin
      tag_valid_q <= 8'd0;
      complete_q <= 1'b0;
    end else if (write_now) begin
      tag_valid_q[word_slot] <= last_word && complete_q;
      if (word_position == 9'd0) begin
        complete_q <= 1'b1;
      end
    end else if (word_loaded) begin
      complete_q <= 1'b0;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_tag
    logic        tag_clk;
    logic [15:0] index_q;

    rrc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((write_now && last_word && (word_slot == 3'(slot))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= 16'd0;
      end else begin
        index_q <= word_index;
      end
    end

    assign tag_q[slot] = index_q;
  end

  // CAPTURE CHECK
  // Slot i can only hold codewords c with c mod n = i, so the span codeword
  // that belongs in slot i is the first such c at or after cmd_index. A slot
  // that is written in this cycle no longer holds its tagged codeword.
  logic [15:0] span_base;
  logic [15:0] span_next_base;
  logic [7:0]  slot_covered;
  logic [7:0]  slot_ok;
  logic        capture_hit;

  assign span_base = cmd_index & ~{13'd0, slot_mask};
  assign span_next_base = span_base + {12'd0, {1'b0, slot_mask} + 4'd1};

  for (genvar slot = 0; slot < 8; slot++) begin : g_check
    logic [2:0]  distance;
    logic        wrapped;
    logic [15:0] expected;

    assign distance = (3'(slot) - cmd_index[2:0]) & slot_mask;
    assign wrapped = {1'b0, cmd_index[2:0] & slot_mask} > 4'(slot);
    assign expected = (wrapped ? span_next_base : span_base) | 16'(slot);
    assign slot_covered[slot] = ((3'(slot) & ~slot_mask) == 3'd0) && (distance <= cmd_span);
    assign slot_ok[slot] = tag_valid_q[slot] && (tag_q[slot] == expected) && !(write_now && (word_slot == 3'(slot)));
  end

  assign capture_hit = (cmd_span <= slot_mask) && (&(~slot_covered | slot_ok));
  assign capture_miss_event = capture_valid && !capture_hit;

  // HELD SPAN
  logic span_clk;

  rrc_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (capture_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_index_q <= 16'd0;
      span_last_q <= 3'd0;
    end else begin
      span_index_q <= cmd_index;
      span_last_q <= cmd_span;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (capture_valid) begin
      held <= capture_hit;
    end else if (start_taken && !cmd_merge) begin
      held <= 1'b0;
    end
  end

endmodule
