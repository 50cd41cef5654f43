// Reset synchronizer: asserts at once, releases on the second clock edge.
module rrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan mode hands the reset straight to the pin, so shift never pulses it.
  assign rst_n_sync = scan_mode ? rst_n : stage_q[1];

endmodule
