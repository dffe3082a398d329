// Core reset synchronizer and its distribution through equal register stages
module ulp_reset_ctrl #(
  parameter int UNITS   = 1,
  parameter int WATCHES = 1
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic [UNITS-1:0]   unit_rst_n,
  output logic [3:0]         port_rst_n,
  output logic [WATCHES-1:0] core_in_reset
);

  logic             sync_rst_n;
  logic [2:0]       shared_stage;
  logic             top_stage4;
  logic [UNITS-1:0] top_stage5;
  logic [3:0]       port_stage4;
  logic [WATCHES-1:0] in_reset;

  ulp_reset_sync u_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // Distribution stages
  // Stage four of each partition stands beside its pins, and the partition's
  // own input register is stage five, level with top_stage5 here. Each top
  // unit has its own copy of stage five, placed with the unit, so that no
  // reset net crosses the die in the cycle it is used. These flops carry the
  // reset and therefore have none of their own.
  always_ff @(posedge core_clk) begin
    shared_stage <= {shared_stage[1:0], sync_rst_n};
    top_stage4   <= shared_stage[2];
    top_stage5   <= {UNITS{top_stage4}};
    port_stage4  <= {4{shared_stage[2]}};
  end

  // In reset from the synchronizer until stage five releases, one copy for
  // each unit that watches it. The crossing constraints find these flops by
  // the name in_reset.
  always_ff @(posedge core_clk) begin
    in_reset <= {WATCHES{!(sync_rst_n && (&shared_stage) && top_stage4)}};
  end

  assign unit_rst_n    = top_stage5;
  assign port_rst_n    = port_stage4;
  assign core_in_reset = in_reset;

endmodule
