// Turns a module's assertions on once it has seen its reset for eight cycles.
// A simulation that starts from random or all-ones state has random values in
// the reset pipeline for its first cycles, which can read as a short reset
// before the real one arrives, so a check that waits for any low cycle, or is
// only held off while reset is low, would judge that random state.
module ulp_checks_on (
  input  logic clk,
  input  logic rst_n,
  output logic on
);

  logic [3:0] low_cycles;

  // Start values for simulation. Synthesis removes the flag, which has no load.
  initial begin
    on         = 1'b0;
    low_cycles = '0;
  end

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      low_cycles <= '0;
    end else if (low_cycles != 4'd8) begin
      low_cycles <= low_cycles + 4'd1;
    end else begin
      on <= 1'b1;
    end
  end

endmodule
