// Regional clock gates of the partitions and bank groups, with their enables.
// A region's enable is high during reset, in uplink slots of the TDD pattern
// and while a requester has raised a pending term for it, or, for a partition,
// while its port reset settles. The enable register
// stands beside its gate, and a requester may transfer once the enable has
// been high for two cycles, which region_ready tells it from a flop.
module ulp_clock_ctrl (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,

  // Symbol strobe, registered at the pins
  input  logic        strobe_seen,
  input  logic        strobe_frame_start,
  input  logic        strobe_slot_start,

  // TDD pattern
  input  logic [5:0]  tdd_period,
  input  logic [63:0] tdd_uplink,

  // Pending terms
  input  logic [3:0]  part_job_pending,
  input  logic [3:0]  part_reg_pending,
  input  logic [3:0]  part_idle,
  input  logic [3:0]  part_settling,
  input  logic [3:0]  group_write_pending,
  input  logic [3:0]  group_job_pending,

  // Gated clocks and readiness
  output logic [3:0]  part_clk,
  output logic [3:0]  group_clk,
  output logic [3:0]  part_ready,
  output logic [3:0]  group_ready
);

  logic [5:0] slot_position;
  logic [5:0] period;
  logic [5:0] next_position;
  logic       uplink_slot;
  logic [7:0] region_pending;
  logic [7:0] enable_next;
  logic [7:0] region_enable;
  logic [7:0] region_ready;

  // TDD slot position
  assign period        = (tdd_period == 6'd0) ? 6'd1 : tdd_period;
  assign next_position = (slot_position + 6'd1 >= period) ? 6'd0 : slot_position + 6'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_position <= '0;
    end else if (strobe_seen && strobe_frame_start) begin
      slot_position <= '0;
    end else if (strobe_seen && strobe_slot_start) begin
      slot_position <= next_position;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      uplink_slot <= 1'b0;
    end else begin
      uplink_slot <= tdd_uplink[slot_position];
    end
  end

  // Enables
  assign region_pending[3:0] = part_job_pending | part_reg_pending | ~part_idle | part_settling;
  assign region_pending[7:4] = group_write_pending | group_job_pending;
  assign enable_next         = {8{core_in_reset || uplink_slot}} | region_pending;

  // Plain flops without reset: core_in_reset holds them high through reset
  always_ff @(posedge core_clk) begin
    region_enable <= enable_next;
  end

  // High when the enable has been high in this cycle and the one before
  always_ff @(posedge core_clk) begin
    region_ready <= enable_next & region_enable;
  end

  assign part_ready  = region_ready[3:0];
  assign group_ready = region_ready[7:4];

  // Gates
  for (genvar p = 0; p < 4; p++) begin : g_part_gate
    ulp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (region_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[p])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_gate
    ulp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (region_enable[4 + g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

endmodule
