// Job dealing to the partitions, with bank ownership.
// A job goes to the first port in rotation order, counted from the one after
// the last taker, that is free and whose previous job was not dropped. When
// there is none it waits for the first port in service of the rotation, unless
// a free and clean port turns up first, and a chosen port keeps the job. The
// chosen partition and the layer's bank group get their pending terms first,
// and the job is sent once both have been awake for two cycles. Every input
// arrives in a local copy, so the choice and the deal start from flops here.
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
  logic [3:0]       clean;
  logic [1:0]       rotation_start;
  logic [3:0]       free;
  logic [3:0]       free_clean;
  logic             clean_found;
  logic [1:0]       clean_port;
  logic             any_in_service;
  logic [1:0]       rotation_port;
  logic [3:0]       job_layer;
  logic [1:0]       job_group;
  logic             layer_busy;
  logic             want;
  logic             keep;
  logic             pick_valid;
  logic [1:0]       pick_port;
  logic             chosen;
  logic [1:0]       chosen_port;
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

  // Rotation search, returning {found, port}
  function automatic logic [2:0] first_in_rotation(input logic [3:0] ports, input logic [1:0] start);
    logic [1:0] candidate;
    first_in_rotation = 3'b000;
    for (int step = 3; step >= 0; step--) begin
      candidate = start + 2'(step);
      if (ports[candidate]) begin
        first_in_rotation = {1'b1, candidate};
      end
    end
  endfunction

  // Port choice
  assign free       = in_service & ~held & port_ready;
  assign free_clean = free & clean;

  assign {clean_found, clean_port}       = first_in_rotation(free_clean, rotation_start);
  assign {any_in_service, rotation_port} = first_in_rotation(in_service, rotation_start);

  always_comb begin
    layer_busy = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (held[p] && (held_layer[p] == job_layer)) begin
        layer_busy = 1'b1;
      end
    end
  end

  assign want = job_valid && !layer_busy && any_in_service;

  // A chosen port lapses only when it leaves service, since a register write
  // applies from the next job dealt. The search then starts over.
  assign keep       = chosen && in_service[chosen_port];
  assign pick_valid = want && (keep || clean_found || free[rotation_port]);

  always_comb begin
    if (keep) begin
      pick_port = chosen_port;
    end else if (clean_found) begin
      pick_port = clean_port;
    end else begin
      pick_port = rotation_port;
    end
  end

  // Pending terms
  always_comb begin
    part_request  = held;
    group_request = '0;
    for (int p = 0; p < 4; p++) begin
      if (held[p]) begin
        group_request[held_layer[p][3:2]] = 1'b1;
      end
    end
    if (pick_valid) begin
      part_request[pick_port] = 1'b1;
    end
    if (want) begin
      group_request[job_group] = 1'b1;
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

  assign port_open  = free & part_awake & part_job_pending & part_asked_before;
  assign group_open = group_awake & group_job_pending & group_asked_before;

  // Dealing
  // Only a registered choice is dealt, so the search stays off the send path.
  // A deal clears the choice, which also keeps the cycle after a send free of
  // deals, as the links need because they take the job bus a cycle late.
  assign deal         = chosen && job_valid && port_open[chosen_port] && group_open[job_group];
  assign job_drop_now = job_valid && !layer_busy && !any_in_service;
  assign job_take     = deal || job_drop_now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chosen         <= 1'b0;
      chosen_port    <= '0;
      rotation_start <= '0;
      job_send       <= '0;
      own_set        <= '0;
    end else begin
      chosen      <= pick_valid && !deal;
      chosen_port <= pick_port;
      job_send    <= deal ? (4'd1 << chosen_port) : 4'd0;
      own_set     <= deal ? (4'd1 << chosen_port) : 4'd0;
      if (deal) begin
        rotation_start <= chosen_port + 2'd1;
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
      end else if (deal && (chosen_port == 2'(p))) begin
        held[p] <= 1'b1;
      end else if (finished[p]) begin
        held[p] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        clean[p] <= 1'b1;
      end else if (finished[p]) begin
        clean[p] <= !dropped_seen[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (deal && (chosen_port == 2'(p))) begin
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
  // The rotation checks compare each port's distance from the search start.
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  choice_kept: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (chosen && !deal && in_service[chosen_port]) |=> (chosen && (chosen_port == $past(chosen_port))))
    else $error("chosen port changed before the job was sent");

  deal_spacing: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(deal && (job_send != '0)))
    else $error("job dealt in the cycle after a send");

  for (genvar p = 0; p < 4; p++) begin : g_rule_check
    send_to_free: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      job_send[p] |-> $past(in_service[p] && !held[p] && port_ready[p]))
      else $error("job sent to port %0d, which was not free", p);

    first_clean: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (pick_valid && !keep && (free_clean != '0)) |->
        (free_clean[pick_port]
         && !(free_clean[p] && (2'(2'(p) - rotation_start) < 2'(pick_port - rotation_start)))))
      else $error("port %0d is free and clean and comes before the chosen port", p);

    first_in_service: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (pick_valid && !keep && (free_clean == '0)) |->
        (free[pick_port]
         && !(in_service[p] && (2'(2'(p) - rotation_start) < 2'(pick_port - rotation_start)))))
      else $error("port %0d is in service and comes before the chosen port", p);
  end

  for (genvar p = 0; p < 4; p++) begin : g_owner_check
    for (genvar q = p + 1; q < 4; q++) begin : g_pair
      one_owner: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
        !(held[p] && held[q] && (held_layer[p] == held_layer[q])))
        else $error("two partitions hold jobs of one layer");
    end
  end

endmodule
