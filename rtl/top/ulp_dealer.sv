// Job dealing to the partitions in strict rotation, with bank ownership.
// The staged job goes to the next port in service after the one that took
// the previous job, and waits while that port holds a job or its layer has
// one running. Everything the dealer hears from the partition links, the
// clock regions and the registers arrives in local copies, so the deal is
// decided from flops beside it. The partition's and the bank group's pending
// terms are raised first, and the job is sent once both regions have been
// awake for two cycles. With no port in service the job is dropped.
module ulp_dealer (
  input  logic             core_clk,
  input  logic             rst_n,

  // Walker
  input  logic             job_valid,
  input  logic [95:0]      job_word,
  input  logic [8:0]       job_end_pointer,
  output logic             job_take,
  output logic             job_drop_now,
  output logic [3:0]       end_valid,
  output logic [3:0][3:0]  end_layer,
  output logic [3:0][8:0]  end_pointer,

  // Registers
  input  logic [3:0]       ports_in_service,
  output logic [31:0]      jobs_dropped,

  // Clock regions
  input  logic [3:0]       part_ready,
  input  logic [3:0]       group_ready,
  output logic [3:0]       part_job_pending,
  output logic [3:0]       group_job_pending,

  // Partition links
  output logic [3:0]       job_send,
  output logic [95:0]      job_bus,
  input  logic [3:0]       job_ready,
  input  logic [3:0]       job_done,
  input  logic [3:0]       job_dropped,

  // Bank ownership
  output logic [3:0]       own_set,
  output logic [3:0][3:0]  own_layer,
  output logic [3:0]       own_clear
);

  // Local copies
  logic [3:0]       in_service;
  logic [3:0]       port_ready;
  logic [3:0]       done_seen;
  logic [3:0]       dropped_seen;
  logic [3:0]       part_awake;
  logic [3:0]       group_awake;
  logic [3:0]       part_asked_before;
  logic [3:0]       group_asked_before;

  logic [3:0]       held;
  logic [3:0][3:0]  held_layer;
  logic [3:0][8:0]  held_end;
  logic             started;
  logic [1:0]       last_port;
  logic [1:0]       target_port;
  logic             any_in_service;
  logic [3:0]       job_layer;
  logic [1:0]       job_group;
  logic             layer_busy;
  logic             want;
  logic [3:0]       part_request;
  logic [3:0]       group_request;
  logic [3:0]       port_open;
  logic [3:0]       group_open;
  logic             deal;
  logic [3:0]       finished;
  logic [2:0]       drop_count;

  assign job_layer = job_word[3:0];
  assign job_group = job_layer[3:2];

  // Local copies
  // The links stand under the partitions and the clock control beside its
  // gates, up to the whole row away, so their signals are registered here
  // first. job_ready, job_done and job_dropped share one delay and keep their
  // order.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_service   <= '0;
      port_ready   <= '0;
      done_seen    <= '0;
      dropped_seen <= '0;
      part_awake   <= '0;
      group_awake  <= '0;
    end else begin
      in_service   <= ports_in_service;
      port_ready   <= job_ready;
      done_seen    <= job_done;
      dropped_seen <= job_dropped;
      part_awake   <= part_ready;
      group_awake  <= group_ready;
    end
  end

  // Rotation
  // After reset the search starts at port 0, later at the port after the
  // one that took the last job.
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    target_port = 2'd0;
    found       = 1'b0;
    for (int step = 0; step < 4; step++) begin
      candidate = started ? (last_port + 2'(step + 1)) : 2'(step);
      if (!found && in_service[candidate]) begin
        target_port = candidate;
        found       = 1'b1;
      end
    end
  end

  assign any_in_service = in_service != 4'd0;

  // Pending terms, raised from the moment the job waits for its port
  always_comb begin
    layer_busy = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (held[p] && (held_layer[p] == job_layer)) begin
        layer_busy = 1'b1;
      end
    end
  end

  assign want = job_valid && !layer_busy && any_in_service;

  always_comb begin
    part_request  = held;
    group_request = '0;
    for (int p = 0; p < 4; p++) begin
      if (held[p]) begin
        group_request[held_layer[p][3:2]] = 1'b1;
      end
    end
    if (want) begin
      part_request[target_port] = 1'b1;
      group_request[job_group]  = 1'b1;
    end
  end

  // The pending terms leave on registers, and the awake copies are a cycle
  // old. A region therefore counts as open only when its term has been raised
  // for the last two cycles: the enable is then high from two cycles before
  // the deal on, and the held job keeps it high after.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_job_pending   <= '0;
      group_job_pending  <= '0;
      part_asked_before  <= '0;
      group_asked_before <= '0;
    end else begin
      part_job_pending   <= part_request;
      group_job_pending  <= group_request;
      part_asked_before  <= part_job_pending;
      group_asked_before <= group_job_pending;
    end
  end

  assign port_open  = ~held & port_ready & part_awake & part_job_pending & part_asked_before;
  assign group_open = group_awake & group_job_pending & group_asked_before;

  // Dealing
  // The links take the job bus a cycle after the send, so no job is dealt in
  // the cycle right after another.
  assign deal         = want && port_open[target_port] && group_open[job_group] && (job_send == '0);
  assign job_drop_now = job_valid && !layer_busy && !any_in_service;
  assign job_take     = deal || job_drop_now;

  // Send registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_send  <= '0;
      own_set   <= '0;
      started   <= 1'b0;
      last_port <= '0;
    end else begin
      job_send <= deal ? (4'd1 << target_port) : 4'd0;
      own_set  <= deal ? (4'd1 << target_port) : 4'd0;
      if (deal) begin
        started   <= 1'b1;
        last_port <= target_port;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (deal) begin
      job_bus <= job_word;
    end
  end

  // Held jobs
  assign finished = done_seen & held;

  for (genvar p = 0; p < 4; p++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held[p] <= 1'b0;
      end else if (deal && (target_port == 2'(p))) begin
        held[p] <= 1'b1;
      end else if (finished[p]) begin
        held[p] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (deal && (target_port == 2'(p))) begin
        held_layer[p] <= job_layer;
        held_end[p]   <= job_end_pointer;
        own_layer[p]  <= job_layer;
      end
    end

    // Releases reach the walker a cycle after job_done is seen
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        end_valid[p] <= 1'b0;
      end else begin
        end_valid[p] <= finished[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (finished[p]) begin
        end_layer[p]   <= held_layer[p];
        end_pointer[p] <= held_end[p];
      end
    end
  end

  assign own_clear = finished;

  // Drop counter
  always_comb begin
    drop_count = {2'd0, job_drop_now};
    for (int p = 0; p < 4; p++) begin
      drop_count = drop_count + {2'd0, finished[p] && dropped_seen[p]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      jobs_dropped <= '0;
    end else if (jobs_dropped > 32'hFFFF_FFFF - {29'd0, drop_count}) begin
      jobs_dropped <= 32'hFFFF_FFFF;
    end else begin
      jobs_dropped <= jobs_dropped + {29'd0, drop_count};
    end
  end

  // Checks
  no_double_deal: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !(deal && held[target_port]))
    else $error("job dealt to a partition that holds one");

  for (genvar p = 0; p < 4; p++) begin : g_owner_check
    for (genvar q = p + 1; q < 4; q++) begin : g_pair
      one_owner: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        !(held[p] && held[q] && (held_layer[p] == held_layer[q])))
        else $error("two partitions hold jobs of one layer");
    end
  end

endmodule
