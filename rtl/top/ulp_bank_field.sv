// Layer banks, per-partition read queues and the 16-to-4 crossbar.
// Ingest writes pass three register stages along the bank row, the second
// kept once per half row and the last once per bank group, and always win
// their bank. Reads
// leave each partition's queue only when the owned bank is free in the cycle
// they arrive, so the slices never arbitrate. Without a write in the way a
// request reaches rd_valid four edges after it entered, or five with
// CROSSBAR_STAGE.
module ulp_bank_field #(
  parameter int LAYERS         = 16,
  parameter bit CROSSBAR_STAGE = 1'b0
) (
  input  logic                    core_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              group_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rst_n,
  input  logic [3:0]              group_rst_n,
  input  logic [3:0]              read_rst_n,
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

  localparam int LANES        = 4;
  localparam int READ_LATENCY = 4 + int'(CROSSBAR_STAGE);

  // Write stage zero, and the group of stage one
  logic         write_valid;
  logic [3:0]   write_layer;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [3:0]   next_group;

  // Write stage two, one per bank group
  // Bits of absent banks go unused when LAYERS is below 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]    group_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][7:0]    group_write_addr;
  logic [3:0][127:0]  group_write_data;

  logic [3:0][15:0]         owned_bank;
  logic [3:0]               issue;
  logic [3:0][7:0]          issue_addr;
  logic [3:0][3:0][3:0]     group_select;
  logic [3:0][3:0][7:0]     group_addr;
  logic [3:0]               issued;
  logic [3:0][15:0]         queue_waiting;
  logic [3:0]               direct;
  logic [15:0][3:0]         bank_owner;
  logic [15:0][3:0]         read_owner;
  logic [15:0][LANES-1:0][3:0] out_owner;
  logic [15:0][127:0]       out_data;

  // Write stage zero
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      write_layer <= wr_layer;
      write_addr  <= wr_addr;
      write_data  <= wr_data;
    end
  end

  // Write stage one
  // The group of the write is held one-hot, so each group's last stage takes
  // its enable straight from a flop. The data is kept once for each half row
  // and loaded only for a write into that half.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_group <= '0;
    end else begin
      next_group <= write_valid ? (4'd1 << write_layer[3:2]) : 4'd0;
    end
  end

  // Stage one of each half row, and stage two beside each group
  for (genvar h = 0; h < 2; h++) begin : g_write_half
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;

    always_ff @(posedge core_clk) begin
      if (write_valid && (write_layer[3] == 1'(h))) begin
        bank <= write_layer[1:0];
        addr <= write_addr;
        data <= write_data;
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_write_group
      localparam int G = 2 * h + j;

      logic [3:0]   hit;
      logic [7:0]   last_addr;
      logic [127:0] last_data;

      always_ff @(posedge core_clk) begin
        if (!group_rst_n[G]) begin
          hit <= '0;
        end else begin
          hit <= next_group[G] ? (4'd1 << bank) : 4'd0;
        end
      end

      always_ff @(posedge core_clk) begin
        if (next_group[G]) begin
          last_addr <= addr;
          last_data <= data;
        end
      end

      assign group_write[G]      = hit;
      assign group_write_addr[G] = last_addr;
      assign group_write_data[G] = last_data;
    end
  end

  // Read queues
  // A queue issuing at edge n meets the write that enters stage two at edge
  // n, so it watches stage zero, through a register of its own.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    ulp_read_queue u_queue (
      .clk          (core_clk),
      .rst_n        (read_rst_n[p]),
      .own_set      (own_set[p]),
      .own_layer    (own_layer[p]),
      .own_clear    (own_clear[p]),
      .owned_bank   (owned_bank[p]),
      .write_valid  (write_valid),
      .write_layer  (write_layer),
      .req_valid    (rd_req_valid[p]),
      .req_addr     (rd_req_addr[p]),
      .issue        (issue[p]),
      .issue_addr   (issue_addr[p]),
      .waiting_bank (queue_waiting[p]),
      .direct       (direct[p]),
      .issued       (issued[p])
    );

    assign issued[p] = group_select[p] != '0;
  end

  // Issue registers, one set per bank group and placed at the group, so that
  // the one-cycle grant and address mux in the slices starts from local flops.
  // The select names the owned bank within the group. The address copies load
  // every cycle, because an enable would have to cross the row to their clock
  // gates in time, and only the select marks a read.
  for (genvar g = 0; g < 4; g++) begin : g_request
    for (genvar p = 0; p < 4; p++) begin : g_queue
      logic [3:0] select;
      logic [7:0] address;

      always_ff @(posedge core_clk) begin
        if (!group_rst_n[g]) begin
          select <= '0;
        end else begin
          select <= issue[p] ? owned_bank[p][4*g +: 4] : 4'd0;
        end
      end

      always_ff @(posedge core_clk) begin
        address <= issue_addr[p];
      end

      assign group_select[p][g] = select;
      assign group_addr[p][g]   = address;
    end
  end

  // Bank slices
  for (genvar l = 0; l < 16; l++) begin : g_bank
    logic [3:0]      read_select;
    logic [3:0][7:0] read_addr;

    for (genvar p = 0; p < 4; p++) begin : g_owner
      assign bank_owner[l][p]  = owned_bank[p][l];
      assign read_select[p]    = group_select[p][l/4][l%4];
      assign read_addr[p]      = group_addr[p][l/4];
    end

    if (l < LAYERS) begin : g_present
      ulp_bank_slice #(
        .LANES (LANES)
      ) u_slice (
        .clk         (group_clk[l/4]),
        .rst_n       (group_rst_n[l/4]),
        .write_hit   (group_write[l/4][l%4]),
        .write_addr  (group_write_addr[l/4]),
        .write_data  (group_write_data[l/4]),
        .read_select (read_select),
        .issue_addr  (read_addr),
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
      rd_waiting <= queue_waiting[0] | queue_waiting[1] | queue_waiting[2] | queue_waiting[3];
    end
  end

  // Crossbar
  ulp_crossbar #(
    .CROSSBAR_STAGE (CROSSBAR_STAGE),
    .LANES          (LANES)
  ) u_crossbar (
    .clk             (core_clk),
    .rst_n           (read_rst_n),
    .bank_next_owner (read_owner),
    .bank_owner      (out_owner),
    .bank_data       (out_data),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  write_to_present_bank: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !wr_valid || (int'(wr_layer) < LAYERS))
    else $error("write to an absent bank");

  for (genvar l = 0; l < 16; l++) begin : g_owner_check
    single_owner: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (bank_owner[l] & (bank_owner[l] - 4'd1)) == '0)
      else $error("two partitions own one bank");

    if (l >= LAYERS) begin : g_absent_check
      no_owner: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
        bank_owner[l] == '0)
        else $error("owner set for an absent bank");
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_latency_check
    read_latency: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !$past(direct[p], READ_LATENCY) || rd_valid[p])
      else $error("unblocked read missed its latency");
  end

endmodule
