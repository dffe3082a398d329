// 16-to-4 read crossbar with the partitions' crossbar registers.
// Each partition has its own 128-bit AND-OR bus over the bank output registers,
// selected by each bank's owner code. The OR tree joins neighbours only (bank
// pair, bank group, half row), so every level can sit in the pair channels on
// its way along the row. CROSSBAR_STAGE adds one register after the tree.
module ulp_crossbar #(
  parameter bit CROSSBAR_STAGE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0][3:0]       bank_next_owner,
  input  logic [15:0][3:0]       bank_owner,
  input  logic [15:0][127:0]     bank_data,
  output logic [3:0]             rd_valid,
  output logic [3:0][127:0]      rd_data
);

  logic [3:0][15:0]         select;
  logic [3:0][15:0]         next_select;
  logic [3:0]               arriving;
  logic [3:0][7:0][127:0]   pair_data;
  logic [3:0][3:0][127:0]   group_data;
  logic [3:0][1:0][127:0]   half_data;
  logic [3:0][127:0]        bus_data;
  logic [3:0]               stage_valid;
  logic [3:0][127:0]        stage_data;

  for (genvar p = 0; p < 4; p++) begin : g_bus

    for (genvar l = 0; l < 16; l++) begin : g_select
      assign select[p][l]      = bank_owner[l][p];
      assign next_select[p][l] = bank_next_owner[l][p];
    end

    // Valid one edge ahead
    // The bus valid is taken from the slices' read tags a cycle early and
    // registered here, so the wide crossbar register gets its enable from a
    // flop and not from the end of a 16-input OR.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arriving[p] <= 1'b0;
      end else begin
        arriving[p] <= next_select[p] != '0;
      end
    end

    // Bank pairs
    for (genvar k = 0; k < 8; k++) begin : g_pair
      assign pair_data[p][k] = ({128{select[p][2*k]}} & bank_data[2*k])
                             | ({128{select[p][2*k+1]}} & bank_data[2*k+1]);
    end

    // Bank groups
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_data[p][g] = pair_data[p][2*g] | pair_data[p][2*g+1];
    end

    // Half rows
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign half_data[p][h] = group_data[p][2*h] | group_data[p][2*h+1];
    end

    assign bus_data[p]  = half_data[p][0] | half_data[p][1];

    // Optional repeater stage
    if (CROSSBAR_STAGE) begin : g_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[p] <= 1'b0;
        end else begin
          stage_valid[p] <= arriving[p];
        end
      end

      always_ff @(posedge clk) begin
        if (arriving[p]) begin
          stage_data[p] <= bus_data[p];
        end
      end
    end else begin : g_direct
      assign stage_valid[p] = arriving[p];
      assign stage_data[p]  = bus_data[p];
    end

    // Crossbar register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[p] <= 1'b0;
      end else begin
        rd_valid[p] <= stage_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[p]) begin
        rd_data[p] <= stage_data[p];
      end
    end

    // Checks
    one_bank_per_partition: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(select[p]))
      else $error("two banks answer one partition in one cycle");

    valid_matches_owner: assert property (@(posedge clk) disable iff (!rst_n)
      arriving[p] == (select[p] != '0))
      else $error("early valid differs from the owner codes");

  end

endmodule
