// Re-equalizer of one lane: FIR filter with shadow and active coefficient banks.
module rrc_equalizer #(
  parameter int EQ_TAPS = 2           // 2 to 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,        // the read stages move on
  input  logic        flush,
  input  logic        take,           // the active bank loads the shadow bank
  input  logic        coef_write,
  input  logic [31:0] coef_data,      // COEF register layout
  output logic [31:0] coef_shadow,    // COEF register layout
  input  logic        in_valid,
  input  logic [7:0]  in_sample,
  output logic [7:0]  out_sample      // two advances after in_sample
);

  localparam logic signed [5:0] UNITY = 6'sd16;

  // COEFFICIENT BANKS
  logic              shadow_clk;
  logic              active_clk;
  logic signed [5:0] shadow_q [EQ_TAPS];
  logic signed [5:0] active_q [EQ_TAPS];

  // Every gate here stays open while rst_n is asserted, so that a simulator
  // also applies the reset at a clock edge when rst_n starts low.
  rrc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (coef_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  rrc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        shadow_q[k] <= (k == 0) ? UNITY : 6'sd0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        shadow_q[k] <= coef_data[8*k +: 6];
      end
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        active_q[k] <= (k == 0) ? UNITY : 6'sd0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        active_q[k] <= shadow_q[k];
      end
    end
  end

  always_comb begin
    coef_shadow = 32'd0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      coef_shadow[8*k +: 6] = shadow_q[k];
    end
  end

  // SAMPLE HISTORY
  logic              history_clk;
  logic signed [7:0] history_q [EQ_TAPS-1];   // entry k: sample m - 1 - k
  logic signed [7:0] tap_sample [EQ_TAPS];    // entry k: sample m - k

  rrc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (flush || (advance && in_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS - 1; k++) begin
        history_q[k] <= 8'sd0;
      end
    end else if (flush) begin
      for (int k = 0; k < EQ_TAPS - 1; k++) begin
        history_q[k] <= 8'sd0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS - 1; k++) begin
        history_q[k] <= tap_sample[k];
      end
    end
  end

  always_comb begin
    tap_sample[0] = in_sample;
    for (int k = 1; k < EQ_TAPS; k++) begin
      tap_sample[k] = history_q[k-1];
    end
  end

  // PRODUCTS
  logic               stage_clk;
  logic signed [13:0] product_q [EQ_TAPS];

  rrc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product_q[k] <= 14'sd0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product_q[k] <= active_q[k] * tap_sample[k];
      end
    end
  end

  // SUM, ROUND AND SATURATE
  logic signed [15:0] sum;
  logic signed [11:0] scaled;
  logic signed [7:0]  limited;
  logic signed [7:0]  out_sample_q;

  always_comb begin
    sum = 16'sd8;
    for (int k = 0; k < EQ_TAPS; k++) begin
      sum = sum + 16'(product_q[k]);
    end
  end

  assign scaled = sum[15:4];

  always_comb begin
    if (scaled > 12'sd127) begin
      limited = 8'sd127;
    end else if (scaled < -12'sd128) begin
      limited = -8'sd128;
    end else begin
      limited = scaled[7:0];
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample_q <= 8'sd0;
    end else begin
      out_sample_q <= limited;
    end
  end

  assign out_sample = out_sample_q;

endmodule
