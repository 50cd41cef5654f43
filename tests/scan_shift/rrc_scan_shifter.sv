`timescale 1ns/1ps

module rrc_scan_shifter #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;      // shift mode

  // Every chain shifts its own pseudo-random sequence. The chain's length is
  // the delay at which its output repeats its input, and the pattern is intact
  // when every bit after that delay matches.
  int                cycles;
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] sent [];         // by cycle
  logic [CHAINS-1:0] received [];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    sent = new [cycles];
    received = new [cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    clock = 1'b0;
    scan_in = '0;
    #(PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[cycle][chain] = state[chain][0];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[cycle][chain] = scan_out[chain];
      end
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= cycles / 2; delay++) begin
        logic intact;
        intact = (length == 0);
        for (int cycle = delay; cycle < cycles; cycle++) begin
          intact = intact && (received[cycle][chain] === sent[cycle - delay][chain]);
        end
        if (intact) begin
          length = delay;
        end
      end
      if (length > 0) begin
        $display("SHIFT chain %0d length %0d intact %0d bits", chain, length, cycles - length);
      end else begin
        $display("SHIFT chain %0d broken: no delay up to %0d repeats the input", chain, cycles / 2);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
