// Layer banks, per-partition read queues and the 16-to-4 crossbar.
// Ingest writes pass three register stages along the bank row and always win
// their bank. Reads leave each partition's queue only when the owned bank is
// free in the cycle they arrive, so the slices never arbitrate. Without a
// write in the way a request reaches rd_valid four edges after it entered,
// or five with CROSSBAR_STAGE.
module ulp_bank_field #(
  parameter int LAYERS         = 16,
  parameter bit CROSSBAR_STAGE = 1'b0
) (
  input  logic                    core_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              group_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rst_n,
  input  logic                    wr_valid,
  input  logic [3:0]              wr_layer,
  input  logic [7:0]              wr_addr,
  input  logic [127:0]            wr_data,
  output logic [15:0]             rd_waiting,
  input  logic [3:0]              own_set,
  input  logic [3:0][3:0]         own_layer,
  input  logic [3:0]              own_clear,
  input  logic [3:0]              rd_req_valid,
  input  logic [3:0][7:0]         rd_req_addr,
  output logic [3:0]              rd_valid,
  output logic [3:0][127:0]       rd_data
);

  localparam int WRITE_LATENCY = 3;
  localparam int LAST          = WRITE_LATENCY - 1;
  localparam int READ_LATENCY  = 4 + int'(CROSSBAR_STAGE);

  // Stage 0 is the first write register
  logic         write_valid [LAST];
  logic [3:0]   write_layer [LAST];
  logic [7:0]   write_addr  [WRITE_LATENCY];
  logic [127:0] write_data  [WRITE_LATENCY];

  // Bits of absent banks go unused when LAYERS is below 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  write_bank;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0][15:0]   owned_bank;
  logic [3:0]         issue_valid;
  logic [3:0][7:0]    issue_addr;
  logic [3:0]         waiting;
  logic [3:0]         direct;
  logic [15:0][3:0]   bank_owner;
  logic [15:0][3:0]   read_owner;
  logic [15:0][3:0]   out_owner;
  logic [15:0][127:0] out_data;
  logic [15:0]        waiting_bank;

  // Write pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid[0] <= 1'b0;
    end else begin
      write_valid[0] <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      write_layer[0] <= wr_layer;
      write_addr[0]  <= wr_addr;
      write_data[0]  <= wr_data;
    end
  end

  for (genvar s = 1; s < LAST; s++) begin : g_write_stage
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_valid[s] <= 1'b0;
      end else begin
        write_valid[s] <= write_valid[s-1];
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_valid[s-1]) begin
        write_layer[s] <= write_layer[s-1];
        write_addr[s]  <= write_addr[s-1];
        write_data[s]  <= write_data[s-1];
      end
    end
  end

  // The last stage holds the bank as one-hot, so each slice sees its write
  // grant straight from a flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else if (write_valid[LAST-1]) begin
      write_bank <= 16'(1) << write_layer[LAST-1];
    end else begin
      write_bank <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid[LAST-1]) begin
      write_addr[LAST] <= write_addr[LAST-1];
      write_data[LAST] <= write_data[LAST-1];
    end
  end

  // Read queues
  // A queue issuing at edge n meets the write that enters the last stage at
  // edge n, so it watches the stage two before the last.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    ulp_read_queue u_queue (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .own_set     (own_set[p]),
      .own_layer   (own_layer[p]),
      .own_clear   (own_clear[p]),
      .owned_bank  (owned_bank[p]),
      .write_valid (write_valid[LAST-2]),
      .write_layer (write_layer[LAST-2]),
      .req_valid   (rd_req_valid[p]),
      .req_addr    (rd_req_addr[p]),
      .issue_valid (issue_valid[p]),
      .issue_addr  (issue_addr[p]),
      .waiting     (waiting[p]),
      .direct      (direct[p])
    );
  end

  // Bank slices
  for (genvar l = 0; l < 16; l++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_owner
      assign bank_owner[l][p] = owned_bank[p][l];
    end

    assign waiting_bank[l] = (bank_owner[l] & waiting) != '0;

    if (l < LAYERS) begin : g_present
      ulp_bank_slice u_slice (
        .clk         (group_clk[l/4]),
        .rst_n       (rst_n),
        .write_hit   (write_bank[l]),
        .write_addr  (write_addr[LAST]),
        .write_data  (write_data[LAST]),
        .issue_valid (issue_valid),
        .owner       (bank_owner[l]),
        .issue_addr  (issue_addr),
        .read_owner  (read_owner[l]),
        .out_owner   (out_owner[l]),
        .out_data    (out_data[l])
      );
    end else begin : g_absent
      assign read_owner[l] = '0;
      assign out_owner[l]  = '0;
      assign out_data[l]   = '0;
    end
  end

  // Read notice to the ingest
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_waiting <= '0;
    end else begin
      rd_waiting <= waiting_bank;
    end
  end

  // Crossbar
  ulp_crossbar #(
    .CROSSBAR_STAGE (CROSSBAR_STAGE)
  ) u_crossbar (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bank_next_owner (read_owner),
    .bank_owner      (out_owner),
    .bank_data       (out_data),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

  // Checks
  write_to_present_bank: assert property (@(posedge core_clk) disable iff (!rst_n)
    wr_valid |-> (int'(wr_layer) < LAYERS))
    else $error("write to an absent bank");

  for (genvar l = 0; l < 16; l++) begin : g_owner_check
    single_owner: assert property (@(posedge core_clk) disable iff (!rst_n)
      $onehot0(bank_owner[l]))
      else $error("two partitions own one bank");

    if (l >= LAYERS) begin : g_absent_check
      no_owner: assert property (@(posedge core_clk) disable iff (!rst_n)
        bank_owner[l] == '0)
        else $error("owner set for an absent bank");
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_latency_check
    read_latency: assert property (@(posedge core_clk) disable iff (!rst_n)
      $past(direct[p], READ_LATENCY) |-> rd_valid[p])
      else $error("unblocked read missed its latency");
  end

endmodule
