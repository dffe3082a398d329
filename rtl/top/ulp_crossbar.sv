// 16-to-4 read crossbar with the partitions' crossbar registers.
// Each partition has its own 128-bit AND-OR bus over the bank output registers,
// selected by each bank's owner code, which the slice keeps once per lane of
// 32 bits. In each half row the bus is a chain of pair stages that runs toward
// the partition and ends in a register at the pair nearest to it, so the bus
// crosses every cut of the row once. CROSSBAR_STAGE keeps that register, which
// takes one edge more and leaves each cycle at most half a row of wire.
module ulp_crossbar #(
  parameter bit CROSSBAR_STAGE = 1'b0,
  parameter int LANES          = 4
) (
  input  logic                        clk,
  input  logic [3:0]                  rst_n,
  input  logic [15:0][3:0]            bank_next_owner,
  input  logic [15:0][LANES-1:0][3:0] bank_owner,
  input  logic [15:0][127:0]          bank_data,
  output logic [3:0]                  rd_valid,
  output logic [3:0][127:0]           rd_data
);

  localparam int LANE_BITS = 128 / LANES;

  logic [3:0][LANES-1:0][15:0] select;
  logic [3:0][15:0]            next_select;
  logic [3:0][1:0]             half_arriving;
  logic [3:0][1:0][127:0]      half_data;
  logic [3:0]                  bus_valid;
  logic [3:0][127:0]           bus_data;

  // Synthesis must keep these nets, or it rebuilds the chains into wide gates
  // that join banks from both ends of the row.
  (* keep *) logic [3:0][7:0][127:0] pair_data;
  (* keep *) logic [3:0][7:0][127:0] chain_data;

  for (genvar p = 0; p < 4; p++) begin : g_bus

    for (genvar l = 0; l < 16; l++) begin : g_select
      for (genvar k = 0; k < LANES; k++) begin : g_lane
        assign select[p][k][l] = bank_owner[l][k][p];
      end
      assign next_select[p][l] = bank_next_owner[l][p];
    end

    // Valid one edge ahead, per half row
    // The valid is taken from the slices' read tags a cycle early and
    // registered here, so the wide registers get their enables from flops and
    // not from the end of a wide OR.
    for (genvar h = 0; h < 2; h++) begin : g_early
      always_ff @(posedge clk) begin
        if (!rst_n[p]) begin
          half_arriving[p][h] <= 1'b0;
        end else begin
          half_arriving[p][h] <= next_select[p][8*h +: 8] != '0;
        end
      end
    end

    // Bank pairs
    for (genvar k = 0; k < 8; k++) begin : g_pair
      for (genvar j = 0; j < LANES; j++) begin : g_lane
        assign pair_data[p][k][j*LANE_BITS +: LANE_BITS] =
            ({LANE_BITS{select[p][j][2*k]}} & bank_data[2*k][j*LANE_BITS +: LANE_BITS])
          | ({LANE_BITS{select[p][j][2*k+1]}} & bank_data[2*k+1][j*LANE_BITS +: LANE_BITS]);
      end
    end

    // Chains toward the partition
    // Each half row's chain ends at its pair nearest to partition p: the near
    // end of a far half, or the middle pair of the partition's own bank
    // group. Pairs west of the end pass east, pairs east of it pass west.
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int FIRST = 4 * h;
      localparam int LAST  = 4 * h + 3;
      localparam int END   = (p / 2 == h) ? ((p % 2 == 0) ? 2 * p + 1 : 2 * p)
                           : (p / 2 > h) ? LAST : FIRST;

      for (genvar k = FIRST; k <= LAST; k++) begin : g_link
        if (k == END) begin : g_end
          if (k == FIRST && k == LAST) begin : g_alone
            assign chain_data[p][k] = pair_data[p][k];
          end else if (k == FIRST) begin : g_from_east
            assign chain_data[p][k] = pair_data[p][k] | chain_data[p][k+1];
          end else if (k == LAST) begin : g_from_west
            assign chain_data[p][k] = chain_data[p][k-1] | pair_data[p][k];
          end else begin : g_from_both
            assign chain_data[p][k] = chain_data[p][k-1] | pair_data[p][k] | chain_data[p][k+1];
          end
        end else if (k == FIRST || k == LAST) begin : g_start
          assign chain_data[p][k] = pair_data[p][k];
        end else if (k < END) begin : g_east
          assign chain_data[p][k] = chain_data[p][k-1] | pair_data[p][k];
        end else begin : g_west
          assign chain_data[p][k] = pair_data[p][k] | chain_data[p][k+1];
        end
      end

      assign half_data[p][h] = chain_data[p][END];
    end

    if (CROSSBAR_STAGE) begin : g_stage
      logic [1:0][127:0]   stage_data;
      logic [LANES-1:0]    stage_east;
      logic                stage_valid;

      // Half-row registers, at the end pair of each chain
      // A register keeps its last word while the other half answers, so the
      // join below picks one half instead of ORing them. The pick is kept
      // once per lane, like the owner codes.
      for (genvar h = 0; h < 2; h++) begin : g_half_stage
        logic [127:0] data;

        always_ff @(posedge clk) begin
          if (half_arriving[p][h]) begin
            data <= half_data[p][h];
          end
        end

        assign stage_data[h] = data;
      end

      always_ff @(posedge clk) begin
        if (!rst_n[p]) begin
          stage_valid <= 1'b0;
          stage_east  <= '0;
        end else begin
          stage_valid <= half_arriving[p] != '0;
          stage_east  <= {LANES{half_arriving[p][1]}};
        end
      end

      for (genvar j = 0; j < LANES; j++) begin : g_join
        assign bus_data[p][j*LANE_BITS +: LANE_BITS] = stage_east[j] ? stage_data[1][j*LANE_BITS +: LANE_BITS]
                                                                     : stage_data[0][j*LANE_BITS +: LANE_BITS];
      end

      assign bus_valid[p] = stage_valid;
    end else begin : g_direct
      assign bus_valid[p] = half_arriving[p] != '0;
      assign bus_data[p]  = half_data[p][0] | half_data[p][1];
    end

    // Crossbar register
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        rd_valid[p] <= 1'b0;
      end else begin
        rd_valid[p] <= bus_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (bus_valid[p]) begin
        rd_data[p] <= bus_data[p];
      end
    end

    // Checks
    logic checks_on;

    ulp_checks_on u_checks_on (
      .clk   (clk),
      .rst_n (rst_n[p]),
      .on    (checks_on)
    );

    one_bank_per_partition: assert property (@(posedge clk) disable iff (rst_n[p] !== 1'b1 || !checks_on)
      (select[p][0] & (select[p][0] - 16'd1)) == '0)
      else $error("two banks answer one partition in one cycle");

    valid_matches_owner: assert property (@(posedge clk) disable iff (rst_n[p] !== 1'b1 || !checks_on)
      half_arriving[p] == {select[p][0][15:8] != '0, select[p][0][7:0] != '0})
      else $error("early valid differs from the owner codes");

    for (genvar k = 1; k < LANES; k++) begin : g_lane_check
      lanes_agree: assert property (@(posedge clk) disable iff (rst_n[p] !== 1'b1 || !checks_on)
        select[p][k] == select[p][0])
        else $error("owner code copies differ");
    end

  end

endmodule
