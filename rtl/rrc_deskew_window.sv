// Three-word read window of one deskew lane, with its sample select.
module rrc_deskew_window (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,          // a fetched word lands this cycle
  input  logic        load_from_a,   // the word came through port A
  input  logic [1:0]  load_slot,
  input  logic [63:0] data_a,
  input  logic [63:0] data_b,
  input  logic [1:0]  read_slot,
  input  logic [2:0]  read_phase,
  output logic [7:0]  sample
);

  logic [63:0] fill_data;
  logic [2:0]  slot_clk;
  logic [63:0] slot0;
  logic [63:0] slot1;
  logic [63:0] slot2;
  logic [7:0]  sample0;
  logic [7:0]  sample1;
  logic [7:0]  sample2;

  assign fill_data = load_from_a ? data_a : data_b;

  // SLOT CLOCK GATES
  for (genvar s = 0; s < 3; s++) begin : g_gate
    rrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (load_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  // SLOTS
  always_ff @(posedge slot_clk[0]) begin
    slot0 <= fill_data;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1 <= fill_data;
  end

  always_ff @(posedge slot_clk[2]) begin
    slot2 <= fill_data;
  end

  // SAMPLE SELECT
  assign sample0 = slot0[8*read_phase +: 8];
  assign sample1 = slot1[8*read_phase +: 8];
  assign sample2 = slot2[8*read_phase +: 8];
  assign sample = (read_slot == 2'd0) ? sample0 : (read_slot == 2'd1) ? sample1 : sample2;

endmodule
