// In-order read queue of one partition, placed under the partition.
// A request from the partition pins goes straight into the issue register when
// nothing is stored and its bank is free, and into the 16-entry store otherwise.
// The issue register drives the bank row directly. The head is issued only when
// the write pipeline will not hand a write to the owned bank in the cycle the
// read arrives there.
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

  output logic        issue_valid,
  output logic [7:0]  issue_addr,
  output logic        waiting,
  output logic        direct
);

  localparam int DEPTH = 16;

  logic [3:0]  owned_layer;
  logic        notice_valid;
  logic [3:0]  notice_layer;
  logic [7:0]  entry [DEPTH];
  logic [3:0]  read_ptr;
  logic [3:0]  write_ptr;
  logic [4:0]  count;
  logic        stored;
  logic        blocked;
  logic        issue;
  logic        push;
  logic        pop;

  // Ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_bank <= '0;
    end else if (own_set) begin
      owned_bank <= 16'(1) << own_layer;
    end else if (own_clear) begin
      owned_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_layer <= '0;
    end else if (own_set) begin
      owned_layer <= own_layer;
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
  assign stored  = (count != 5'd0);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 5'd1;
    end else if (pop && !push) begin
      count <= count - 5'd1;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (stored || req_valid) begin
      issue_addr <= stored ? entry[read_ptr] : req_addr;
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(count == 5'(DEPTH) && push && !pop))
    else $error("read queue overflow");

  request_needs_owner: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid |-> (owned_bank != '0))
    else $error("read request without an owned bank");

  owner_changes_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (own_set || own_clear) |-> (!stored && !issue_valid))
    else $error("ownership changed with reads in the queue");

  one_job_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    (own_set && !own_clear) |-> (owned_bank == '0))
    else $error("new owner before the previous job ended");

endmodule
