// Section descriptor FIFO in the 128x64 SRAM, with a registered head.
// Descriptors are registered at the pins and written in the next cycle. The
// SRAM has one port, so the walker's read goes in a cycle without a write, and
// desc_ready drops for a cycle whenever a read is held back, so that a steady
// descriptor stream cannot starve the walker. A descriptor whose first PRB had
// already passed among the accepted beats is marked in reserved bit 0 as it
// is written, for the walker to discard, and reserved bits 6:1 take the
// strobe count, so that the walker can tell one that waited here until it
// was stale. The count wraps, so the store also marks a head that has waited
// longer than the count can tell.
module ulp_desc_store
  import ulp_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // C-plane handler
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // Ingest
  input  logic [3:0]  reference_subframe,
  input  logic [5:0]  reference_count,
  input  logic [13:0] accepted_time,
  input  logic [3:0]  accepted_offset,
  input  logic [8:0]  accepted_prb,
  input  logic        accepted_recent,

  // Walker
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_aged,
  input  logic        head_take,
  output logic        busy
);

  localparam int ENTRIES = 128;

  logic        in_valid;
  logic [63:0] in_data;
  logic [6:0]  write_ptr;
  logic [6:0]  read_ptr;
  logic [7:0]  stored;
  logic [7:0]  stored_next;
  logic        read_inflight;
  logic        read_wanted;
  logic        read_start;
  logic        ready_q;
  logic [63:0] ram_read_data;
  logic [3:0]  in_offset;
  logic        in_late;
  logic [5:0]  mark_count;
  logic        mark_due;
  logic        leaving;
  logic [7:0]  queued;
  logic [7:0]  held;
  logic [7:0]  aged;

  // Pin register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid && ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ready_q) begin
      in_data <= desc_data;
    end
  end

  // Read scheduling
  assign read_wanted = (stored != 8'd0) && !read_inflight && (!head_valid || head_take);
  assign read_start  = read_wanted && !in_valid;
  assign stored_next = stored + {7'd0, in_valid} - {7'd0, read_start};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      stored        <= '0;
      read_inflight <= 1'b0;
    end else begin
      stored        <= stored_next;
      read_inflight <= read_start;
      if (in_valid) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (read_start) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  // Ready
  // A descriptor accepted now is written a cycle later, so room is counted
  // for it as well as for the one that the current ready may bring. Ready
  // drops as soon as the core reset is seen.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (stored_next + {7'd0, ready_q} < 8'(ENTRIES)) && !(read_wanted && in_valid) && !core_in_reset;
    end
  end

  assign desc_ready = ready_q;

  // Late mark
  // The accepted position describes the beats accepted up to the cycle before
  // the descriptor, so a beat taken in the same cycle does not count.
  assign in_offset = air_offset(in_data[51:48], reference_subframe);
  assign in_late   = accepted_recent
                     && ({accepted_offset, accepted_time[9:0], accepted_prb} > {in_offset, in_data[47:38], in_data[37:29]});

  // SRAM
  ulp_ram_128x64 u_ram (
    .clk        (core_clk),
    .enable     (in_valid || read_start),
    .write      (in_valid),
    .addr       (in_valid ? write_ptr : read_ptr),
    .write_data ({in_data[63:7], reference_count, in_late}),
    .read_data  (ram_read_data)
  );

  // Head register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (read_inflight) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_inflight) begin
      head_data <= ram_read_data;
    end
  end

  // Waiting time
  // At each mark, set once the count has moved 16 subframes, the store notes how
  // many descriptors it holds. Those it held at the mark before the last have
  // waited at least 16 subframes, longer than any air time that a descriptor can
  // name stays ahead, so a head among them is stale. Every other descriptor came
  // after that mark, at most 48 subframes ago, and its count difference is exact.
  assign mark_due = (reference_count - mark_count) >= 6'd16;
  assign leaving  = head_valid && head_take;
  assign queued   = stored + {7'd0, read_inflight} + {7'd0, head_valid};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mark_count <= '0;
      held       <= '0;
      aged       <= '0;
    end else if (mark_due) begin
      mark_count <= reference_count;
      held       <= queued - {7'd0, leaving};
      aged       <= held - {7'd0, leaving && (held != 8'd0)};
    end else if (leaving) begin
      if (held != 8'd0) begin
        held <= held - 8'd1;
      end
      if (aged != 8'd0) begin
        aged <= aged - 8'd1;
      end
    end
  end

  assign head_aged = aged != 8'd0;

  assign busy = in_valid || (stored != 8'd0) || read_inflight || head_valid;

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  no_overflow: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !in_valid || (stored < 8'(ENTRIES)))
    else $error("descriptor store overflow");

  head_free_for_read: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(read_inflight && head_valid))
    else $error("descriptor read into a full head register");

  marks_within_queue: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (aged <= held) && (held <= queued))
    else $error("descriptor marks exceed the queue");

endmodule
