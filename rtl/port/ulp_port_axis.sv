// Port side of the partition: frame start, FIFO reads, beat buffer and the AXI4-Stream output register.
// A frame starts once its length is in the side FIFO and either all of its words or START_WORDS of them are
// in the FIFO. Reads run up to three beats ahead of the output register, which covers the read latency of
// the macro. A core reset or a stall time-out in mid-frame replaces the rest of the frame with the abort
// beat, after the beat on offer has been taken. After a stall time-out the beats behind it are discarded
// up to the first beat of the next job, which is marked from the side FIFO, and stall_held stays up until
// the held beat and its abort beat have gone.
module ulp_port_axis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  start_words,
  input  logic [23:0] stall_timeout,

  // FIFO
  input  logic        read_run,
  input  logic        core_reset_seen,
  input  logic        stall_busy,
  input  logic [6:0]  read_avail,
  input  logic [63:0] read_data,
  input  logic        head_valid,
  input  logic        head_first,
  input  logic [8:0]  head_words,
  input  logic [2:0]  head_tail,
  output logic        read_issue,
  output logic        side_pop,
  output logic        stall_drop,
  output logic        stall_held,
  output logic        output_busy,
  output logic        underrun,

  // AXI4-Stream
  output logic [63:0] axis_tdata,
  output logic [7:0]  axis_tkeep,
  output logic        axis_tlast,
  output logic        axis_tuser,
  output logic        axis_tvalid,
  input  logic        axis_tready
);

  logic        frame_active;
  logic [8:0]  frame_left;
  logic [2:0]  frame_tail;
  logic [7:0]  tail_keep;
  logic [9:0]  beyond;
  logic        start_ok;
  logic        frame_start;
  logic        start_pending;

  logic        in_flight;
  logic        in_flight_last;
  logic        in_flight_start;
  logic [7:0]  in_flight_keep;

  logic [63:0] buffer_data [4];
  logic [7:0]  buffer_keep [4];
  logic [3:0]  buffer_last;
  logic [3:0]  buffer_start;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic        buffer_ready;

  logic        load;
  logic        trigger;
  logic        abort_now;
  logic        abort_pending;
  logic        frame_open;
  logic        take_buffer;
  logic        head_start;
  logic        discard;
  logic        drop_beat;
  logic        send_ready;

  logic        ready_q;
  logic        valid_q;
  logic        stalled;
  logic [23:0] stall_count;
  logic        stall_fire;

  // Frame start, counting only the words behind the frame being read
  assign beyond = {3'd0, read_avail} - (frame_active ? {1'b0, frame_left} : 10'd0);
  assign start_ok = !beyond[9] && (beyond[8:0] >= head_words || beyond[8:0] >= {3'd0, start_words});
  assign read_issue = read_run && frame_active && read_avail != 7'd0
                      && buffer_count + {2'd0, in_flight} <= 3'd2;
  assign frame_start = read_run && head_valid && start_ok
                       && (!frame_active || (read_issue && frame_left == 9'd1));
  assign side_pop = frame_start;
  assign tail_keep = (frame_tail == 3'd0) ? 8'hFF : 8'hFF >> (4'd8 - {1'b0, frame_tail});

  always_ff @(posedge clk) begin
    if (!rst_n || !read_run) begin
      frame_active <= 1'b0;
      in_flight    <= 1'b0;
    end else begin
      in_flight <= read_issue;
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (read_issue && frame_left == 9'd1) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_left    <= head_words;
      frame_tail    <= head_tail;
      start_pending <= head_first;
    end else if (read_issue) begin
      frame_left    <= frame_left - 9'd1;
      start_pending <= 1'b0;
    end
    if (read_issue) begin
      in_flight_last  <= frame_left == 9'd1;
      in_flight_start <= start_pending;
      in_flight_keep  <= (frame_left == 9'd1) ? tail_keep : 8'hFF;
    end
  end

  // Beat buffer, four entries for plain pointers although at most three fill
  always_ff @(posedge clk) begin
    if (!rst_n || !read_run) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (in_flight) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (take_buffer) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, in_flight} - {2'd0, take_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      buffer_data[buffer_write] <= read_data;
      buffer_keep[buffer_write] <= in_flight_keep;
      buffer_last[buffer_write] <= in_flight_last;
      buffer_start[buffer_write] <= in_flight_start;
    end
  end

  // Abort triggers. No frame opens while the core reset is seen, so its level serves as the trigger.
  assign trigger = core_reset_seen || stall_fire;
  assign abort_now = abort_pending || (trigger && frame_open);

  // Discard after a stall drop
  assign head_start = buffer_start[buffer_read];
  assign drop_beat = discard && buffer_ready && !head_start;

  always_ff @(posedge clk) begin
    if (!rst_n || !read_run) begin
      discard <= 1'b0;
    end else if (stall_drop) begin
      discard <= 1'b1;
    end else if (buffer_ready && head_start) begin
      discard <= 1'b0;
    end
  end

  // Output register. axis_tready only opens its enable, as the AXI handshake needs it in the same cycle.
  assign load = !axis_tvalid || axis_tready;
  assign buffer_ready = buffer_count != 3'd0 && read_run && !trigger;
  assign send_ready = buffer_ready && (!discard || head_start);
  assign take_buffer = (load && !abort_now && send_ready) || drop_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_tvalid   <= 1'b0;
      axis_tdata    <= '0;
      axis_tkeep    <= '0;
      axis_tlast    <= 1'b0;
      axis_tuser    <= 1'b0;
      abort_pending <= 1'b0;
      frame_open    <= 1'b0;
    end else begin
      abort_pending <= abort_now && !load;
      if (load) begin
        axis_tvalid <= abort_now || send_ready;
        if (abort_now) begin
          axis_tdata <= '0;
          axis_tkeep <= 8'h01;
          axis_tlast <= 1'b1;
          axis_tuser <= 1'b1;
          frame_open <= 1'b0;
        end else if (send_ready) begin
          axis_tdata <= buffer_data[buffer_read];
          axis_tkeep <= buffer_keep[buffer_read];
          axis_tlast <= buffer_last[buffer_read];
          axis_tuser <= 1'b0;
          frame_open <= !buffer_last[buffer_read];
        end
      end
    end
  end

  assign output_busy = axis_tvalid || abort_pending;

  // Stalled beat still on offer, or its abort beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_held <= 1'b0;
    end else begin
      stall_held <= (stall_held || stall_fire) && !(load && !abort_now);
    end
  end

  // Stall timer
  assign stalled = valid_q && !ready_q;
  assign stall_fire = stalled && stall_timeout != 24'd0 && stall_count == stall_timeout - 24'd1 && !stall_busy;
  assign stall_drop = stall_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      valid_q     <= 1'b0;
      stall_count <= '0;
      underrun    <= 1'b0;
    end else begin
      ready_q     <= axis_tready;
      valid_q     <= axis_tvalid;
      stall_count <= stalled ? stall_count + 24'd1 : 24'd0;
      underrun    <= valid_q && !axis_tvalid && frame_open;
    end
  end

  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  a_hold_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !$past(axis_tvalid && !axis_tready)
    || (axis_tvalid && axis_tdata == $past(axis_tdata) && axis_tkeep == $past(axis_tkeep)
        && axis_tlast == $past(axis_tlast) && axis_tuser == $past(axis_tuser)));
  a_buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    buffer_count <= 3'd3);

endmodule
