// Merge slice of one group, from its partition output to its part of det_data.
module rrc_merge_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ CONTROL
  input  logic        rd_run,
  input  logic        rd_flush,
  input  logic        cut,               // a READ or MERGE is taken in this cycle

  // PARTITION OUTPUT
  input  logic        eq_valid,
  input  logic [63:0] eq_data,

  // MERGE CONTROLLER
  input  logic        sram_enable,
  input  logic        sram_write,
  input  logic [8:0]  sram_addr,
  input  logic        old_load,
  input  logic        merge_select,
  input  logic [3:0]  weight,

  // DETECTOR
  input  logic        det_ready,
  output logic        word_valid,
  output logic [63:0] det_data
);

  logic        run_delayed_q;
  logic        flush_delayed_q;
  logic        cut_q;
  logic [3:0]  weight_q;
  logic [63:0] new_q;
  logic [63:0] old_q;
  logic [63:0] sram_rdata;
  logic [63:0] merged;

  // PIPELINE COPIES
  // The weight is copied here too, so that its wire from the controller ends
  // in a register and not in the merge arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed_q <= 1'b0;
      flush_delayed_q <= 1'b0;
      cut_q <= 1'b0;
      weight_q <= 4'd0;
    end else begin
      run_delayed_q <= rd_run;
      flush_delayed_q <= rd_flush;
      cut_q <= cut || (cut_q && !flush_delayed_q);
      weight_q <= weight;
    end
  end

  // INPUT STAGE
  // The input register is one more stage of the partition's read pipeline and
  // advances on the same delayed enable, so every word moves exactly once.
  logic stage_clk;

  rrc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (run_delayed_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_q <= 64'd0;
    end else begin
      new_q <= eq_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush_delayed_q) begin
      word_valid <= 1'b0;
    end else if (run_delayed_q) begin
      word_valid <= eq_valid;
    end
  end

  // MERGE BUFFER
  rrc_sram_1p_512x64 u_buffer (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (det_data),
    .rdata  (sram_rdata)
  );

  logic old_clk;

  rrc_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_q <= 64'd0;
    end else begin
      old_q <= sram_rdata;
    end
  end

  // WEIGHTED MERGE
  // w * new + (16 - w) * old is the sum over weight bits k of 2^k * (w[k] ? new : old),
  // plus old once more, so each sample needs only muxes and one five-term sum.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [7:0]  new_sample;
    logic signed [7:0]  old_sample;
    logic signed [11:0] term [4];
    logic signed [11:0] sum;

    assign new_sample = new_q[8*lane +: 8];
    assign old_sample = old_q[8*lane +: 8];

    for (genvar k = 0; k < 4; k++) begin : g_term
      assign term[k] = 12'(weight_q[k] ? new_sample : old_sample) <<< k;
    end

    assign sum = term[0] + term[1] + term[2] + term[3] + 12'(old_sample) + 12'sd8;
    assign merged[8*lane +: 8] = merge_select ? sum[11:4] : new_sample;
  end

  // SKID CONTROL
  // Same update rules as rrc_det_out, which keeps det_valid and det_index.
  logic       drop;
  logic [1:0] skid_count_q;
  logic [1:0] skid_read_q;
  logic [1:0] skid_write_q;
  logic       out_valid_q;
  logic       word_in;
  logic       from_skid;
  logic       out_free;
  logic       out_load;
  logic       to_skid;

  assign drop = cut || rd_flush || cut_q || flush_delayed_q;
  assign word_in = run_delayed_q && word_valid && !drop;
  assign from_skid = (skid_count_q != 2'd0) && !drop;
  assign out_free = !out_valid_q || det_ready;
  assign out_load = out_free && (from_skid || word_in);
  assign to_skid = word_in && (from_skid || !out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 2'd0;
      skid_write_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (drop) begin
        skid_count_q <= 2'd0;
        skid_read_q <= 2'd0;
        skid_write_q <= 2'd0;
      end else begin
        skid_count_q <= skid_count_q + {1'b0, to_skid} - {1'b0, out_load && from_skid};
        if (to_skid) begin
          skid_write_q <= (skid_write_q == 2'd2) ? 2'd0 : skid_write_q + 2'd1;
        end
        if (out_load && from_skid) begin
          skid_read_q <= (skid_read_q == 2'd2) ? 2'd0 : skid_read_q + 2'd1;
        end
      end
      out_valid_q <= out_load || (out_valid_q && !det_ready);
    end
  end

  // SKID BUFFER
  // An entry is written whenever a word arrives and it is its turn. The write
  // pointer only moves on when the word really stays in the buffer.
  logic [63:0] skid_q [3];

  for (genvar entry = 0; entry < 3; entry++) begin : g_skid
    logic        entry_clk;
    logic [63:0] word_q;

    rrc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((word_in && (skid_write_q == 2'(entry))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 64'd0;
      end else begin
        word_q <= merged;
      end
    end

    assign skid_q[entry] = word_q;
  end

  // OUTPUT REGISTER
  logic        out_clk;
  logic [63:0] skid_head;

  always_comb begin
    case (skid_read_q)
      2'd0:    skid_head = skid_q[0];
      2'd1:    skid_head = skid_q[1];
      default: skid_head = skid_q[2];
    endcase
  end

  rrc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_data <= 64'd0;
    end else if (from_skid) begin
      det_data <= skid_head;
    end else begin
      det_data <= merged;
    end
  end

endmodule
