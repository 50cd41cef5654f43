// Detector output control and the codeword index of every word sent.
module rrc_det_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cw_shift,

  // READ CONTROL
  input  logic        rd_run,
  input  logic        rd_flush,
  input  logic        cut,               // a READ or MERGE is taken in this cycle
  input  logic [15:0] restart_index,
  output logic [2:0]  out_count,

  // LAST LOCK-STEP STAGE
  input  logic        word_valid,        // stage valid of the merge slices

  // DETECTOR
  input  logic        det_ready,
  output logic        det_valid,
  output logic [15:0] det_index,

  // MERGE BUFFER WRITE
  output logic        word_loaded,       // det_data holds a word loaded in the last cycle
  output logic [8:0]  word_position      // position of that word in codeword det_index
);

  logic        run_delayed_q;
  logic        flush_delayed_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_read_q;
  logic [1:0]  skid_write_q;
  logic [2:0]  skid_first_q;           // first word of a read
  logic        first_pending_q;
  logic        cut_q;
  logic [15:0] restart_q;

  // SKID CONTROL
  // Each merge slice repeats this buffer control for its own data, so the
  // update rules below must stay identical to rrc_merge_slice.
  // From the edge that takes a READ or MERGE, or from a flush at the pins,
  // until the flush has emptied the pipeline, no further word of the ended
  // read is loaded and the skid buffer is emptied. The word on det_data stays.
  logic drop;
  logic word_in;
  logic from_skid;
  logic out_free;
  logic out_load;
  logic to_skid;
  logic first_in;

  assign drop = cut || rd_flush || cut_q || flush_delayed_q;
  assign word_in = run_delayed_q && word_valid && !drop;
  assign from_skid = (skid_count_q != 2'd0) && !drop;
  assign out_free = !det_valid || det_ready;
  assign out_load = out_free && (from_skid || word_in);
  assign to_skid = word_in && (from_skid || !out_free);
  assign out_count = {2'b00, det_valid} + {1'b0, skid_count_q};

  // FIRST WORD OF A READ
  logic skid_first;

  always_comb begin
    case (skid_read_q)
      2'd0:    skid_first = skid_first_q[0];
      2'd1:    skid_first = skid_first_q[1];
      default: skid_first = skid_first_q[2];
    endcase
  end

  assign first_in = from_skid ? skid_first : first_pending_q;

  // PIPELINE COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed_q <= 1'b0;
      flush_delayed_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      run_delayed_q <= rd_run;
      flush_delayed_q <= rd_flush;
      cut_q <= cut || (cut_q && !flush_delayed_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 2'd0;
      skid_write_q <= 2'd0;
      skid_first_q <= 3'b000;
      det_valid <= 1'b0;
      word_loaded <= 1'b0;
      first_pending_q <= 1'b0;
    end else begin
      if (drop) begin
        skid_count_q <= 2'd0;
        skid_read_q <= 2'd0;
        skid_write_q <= 2'd0;
      end else begin
        skid_count_q <= skid_count_q + {1'b0, to_skid} - {1'b0, out_load && from_skid};
        if (to_skid) begin
          skid_write_q <= (skid_write_q == 2'd2) ? 2'd0 : skid_write_q + 2'd1;
          for (int entry = 0; entry < 3; entry++) begin
            if (skid_write_q == 2'(entry)) begin
              skid_first_q[entry] <= first_pending_q;
            end
          end
        end
        if (out_load && from_skid) begin
          skid_read_q <= (skid_read_q == 2'd2) ? 2'd0 : skid_read_q + 2'd1;
        end
      end
      det_valid <= out_load || (det_valid && !det_ready);
      word_loaded <= out_load;
      if (drop) begin
        first_pending_q <= 1'b1;
      end else if (word_in) begin
        first_pending_q <= 1'b0;
      end
    end
  end

  // RESTART INDEX
  logic restart_clk;

  rrc_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (flush_delayed_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 16'd0;
    end else begin
      restart_q <= restart_index;
    end
  end

  // INDEX OF THE WORD ON det_data
  logic [8:0] last_position;
  logic       index_clk;

  assign last_position = 9'(10'd64 << cw_shift) - 9'd1;

  rrc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_index <= 16'd0;
      word_position <= 9'd0;
    end else if (first_in) begin
      det_index <= restart_q;
      word_position <= 9'd0;
    end else if (word_position == last_position) begin
      det_index <= det_index + 16'd1;
      word_position <= 9'd0;
    end else begin
      word_position <= word_position + 9'd1;
    end
  end

endmodule
