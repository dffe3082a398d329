// In-order read queue of one partition, placed under the partition.
// A request from the partition pins goes straight to the issue registers when
// nothing is stored and its bank is free, and into the 16-entry store otherwise.
// The issue registers stand at the bank groups, outside this module, and take
// the issue, the owned bank and the address from here. The head is issued
// only when the write pipeline will not hand a write to the owned bank in the
// cycle the read arrives there.
module ulp_read_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        own_set,
  input  logic [3:0]  own_layer,
  input  logic        own_clear,
  output logic [15:0] owned_bank,

  input  logic        write_valid,
  input  logic [3:0]  write_layer,

  input  logic        req_valid,
  input  logic [7:0]  req_addr,

  output logic            issue,
  output logic [7:0]      issue_addr,
  output logic [15:0]     waiting_bank,
  output logic            direct,
  input  logic            issued
);

  localparam int DEPTH = 16;

  logic [3:0]  owned_layer;
  logic        set_arrived;
  logic [3:0]  layer_arrived;
  logic        clear_arrived;
  logic        set_seen;
  logic [3:0]  set_layer_seen;
  logic        clear_seen;
  logic        waiting;
  logic        notice_valid;
  logic [3:0]  notice_layer;
  logic [7:0]  entry [DEPTH];
  logic [3:0]  read_ptr;
  logic [3:0]  read_next;
  logic [3:0]  read_after;
  logic [7:0]  this_head;
  logic [7:0]  next_head;
  logic [7:0]  head_addr;
  logic [7:0]  stored_head;
  logic [3:0]  write_ptr;
  logic [4:0]  count;
  logic        stored;
  logic        blocked;
  logic        push;
  logic        pop;

  // Ownership
  // The dealer stands at the west end, so its set and clear pass two
  // registers here, the first a repeater on the long wire. Set and clear are
  // delayed alike, so their order holds, and the job reaches the partition
  // through the link in two edges, so its first request still finds the bank
  // owned (request_needs_owner).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_arrived   <= 1'b0;
      clear_arrived <= 1'b0;
      set_seen      <= 1'b0;
      clear_seen    <= 1'b0;
    end else begin
      set_arrived   <= own_set;
      clear_arrived <= own_clear;
      set_seen      <= set_arrived;
      clear_seen    <= clear_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (own_set) begin
      layer_arrived <= own_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (set_arrived) begin
      set_layer_seen <= layer_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_bank <= '0;
    end else if (set_seen) begin
      owned_bank <= 16'(1) << set_layer_seen;
    end else if (clear_seen) begin
      owned_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_layer <= '0;
    end else if (set_seen) begin
      owned_layer <= set_layer_seen;
    end
  end

  // Write notice
  // This copy of the first write stage is taken beside the queue, so the long
  // wire from the write pipeline ends in a register and the compare below
  // starts from local flops. It holds the same value as the second write
  // stage, and synthesis must be told to keep it apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      notice_layer <= write_layer;
    end
  end

  assign blocked = notice_valid && (notice_layer == owned_layer);

  // Issue decision
  assign issue   = !blocked && (stored || req_valid);
  assign direct  = req_valid && !stored && !blocked;
  assign push    = req_valid && !direct;
  assign pop     = stored && !blocked;
  assign waiting = push || (count > 5'd1) || (stored && !pop);

  // Store
  // Every request is written at the write pointer, which moves only on a
  // push, so the wide enables do not wait for the write compare. A request
  // that goes straight to the issue register leaves a copy in a free entry.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      entry[write_ptr] <= req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 4'd1;
    end
  end

  assign read_after = read_ptr + 4'd1;
  assign read_next  = pop ? read_after : read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_next;
    end
  end

  // Head entry
  // The head's address is kept in a register of its own, so the issue
  // registers at the far bank groups see a 2:1 choice and not the store's
  // 16:1 read. A request written into the new head's entry in this cycle is
  // taken straight from the pins. Both candidates are read ahead of the pop,
  // which arrives late from the write compare and picks only between them.
  assign this_head = (req_valid && (write_ptr == read_ptr)) ? req_addr : entry[read_ptr];
  assign next_head = (req_valid && (write_ptr == read_after)) ? req_addr : entry[read_after];

  always_ff @(posedge clk) begin
    head_addr <= pop ? next_head : this_head;
  end

  // The store's empty flag is a flop of its own, because it selects the
  // issue address that crosses the row to the far bank groups.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      stored <= 1'b0;
    end else if (push && !pop) begin
      count  <= count + 5'd1;
      stored <= 1'b1;
    end else if (pop && !push) begin
      count  <= count - 5'd1;
      stored <= count != 5'd1;
    end
  end

  assign issue_addr = stored ? head_addr : req_addr;

  // Read notice to the ingest, registered here as the owned bank and again
  // beside the ingest, so the wire across the row starts and ends in flops.
  // The owned bank changes only while the queue is empty, when no read waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_bank <= '0;
    end else begin
      waiting_bank <= waiting ? owned_bank : '0;
    end
  end

  // Checks
  assign stored_head = entry[read_ptr];

  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  head_matches_store: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !stored || (head_addr == stored_head))
    else $error("head register differs from the store");

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(count == 5'(DEPTH) && push && !pop))
    else $error("read queue overflow");

  request_needs_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !req_valid || (owned_bank != '0))
    else $error("read request without an owned bank");

  owner_changes_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(set_seen || clear_seen) || (!stored && !issued))
    else $error("ownership changed with reads in the queue");

  one_job_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(set_seen && !clear_seen) || (owned_bank == '0))
    else $error("new owner before the previous job ended");

endmodule
