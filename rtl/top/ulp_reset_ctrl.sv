// Core reset synchronizer and its distribution through equal register stages
module ulp_reset_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       unit_rst_n,
  output logic [3:0] port_rst_n,
  output logic       core_in_reset
);

  logic       sync_rst_n;
  logic [2:0] shared_stage;
  logic       top_stage4;
  logic       top_stage5;
  logic [3:0] port_stage4;
  logic       in_reset;

  ulp_reset_sync u_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // Distribution stages
  // Stage four of each partition stands beside its pins, and the partition's
  // own input register is stage five, level with top_stage5 here. These flops
  // carry the reset and therefore have none of their own.
  always_ff @(posedge core_clk) begin
    shared_stage <= {shared_stage[1:0], sync_rst_n};
    top_stage4   <= shared_stage[2];
    top_stage5   <= top_stage4;
    port_stage4  <= {4{shared_stage[2]}};
  end

  // In reset from the synchronizer until stage five releases
  always_ff @(posedge core_clk) begin
    in_reset <= !(sync_rst_n && (&shared_stage) && top_stage4);
  end

  assign unit_rst_n    = top_stage5;
  assign port_rst_n    = port_stage4;
  assign core_in_reset = in_reset;

endmodule
