// Two-clock word FIFO with its frame-length side FIFO, the pointer crossings and the reset and stall handshakes.
// The FIFO is always emptied by a four-phase request from the port side and acknowledge from the core side.
// The port side asks after its own reset, after a core reset that it sees through core_live while it happens,
// and after a stall time-out that finds the core side holding a job. A published pointer is not reset with
// its side but cleared while the other side is known to hold, and the request falls only after that, so the
// other side sees the zero first. The core side blocks from its own reset, and from the port side's reset,
// until the port side's request after it, so jobs dealt meanwhile are dropped at once.
module ulp_port_fifo (
  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        side_push,
  input  logic        side_first,
  input  logic [8:0]  side_words,
  input  logic [2:0]  side_tail,
  input  logic        job_running,
  output logic        write_room,
  output logic        side_room,
  output logic        port_blocked,
  output logic        write_run,
  output logic        core_empty,

  // Port side
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_sync_rst_n,
  input  logic        port_live,
  input  logic        core_live,
  input  logic        read_issue,
  input  logic        side_pop,
  input  logic        stall_drop,
  input  logic        stall_held,
  input  logic        output_busy,
  output logic [63:0] read_data,
  output logic [6:0]  read_avail,
  output logic        head_valid,
  output logic        head_first,
  output logic [8:0]  head_words,
  output logic [2:0]  head_tail,
  output logic        read_run,
  output logic        core_reset_seen,
  output logic        stall_busy
);

  // Port side handshake phases. The acknowledge synchronizer resets to 1, so a port side that leaves reset
  // waits for the core side's real acknowledge to be low.
  typedef enum logic [1:0] {
    Run,
    Clear,
    Request,
    Release
  } phase_t;

  function automatic logic [6:0] gray7(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] binary7(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic        core_ack;
  logic        emptying;
  logic        port_req_seen;
  logic        port_live_seen;
  logic        port_down;
  logic        core_run;
  logic        core_clear;
  logic        write_enable;
  logic [6:0]  write_ptr;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_seen;
  logic [6:0]  read_seen;
  logic [6:0]  fill;
  logic [12:0] side_entry [8];
  logic [3:0]  side_write_ptr;
  logic [3:0]  side_write_gray;
  logic [3:0]  side_read_gray_seen;
  logic [3:0]  side_read_seen;
  logic [3:0]  side_fill;
  logic        stall_req_seen;
  logic        stall_decide;
  logic        stall_own;
  logic        stall_ack;
  logic        stall_hit;
  logic        stall_hold;
  logic        stall_block;

  phase_t      port_phase;
  logic        port_req;
  logic        core_down;
  logic        core_ack_seen;
  logic        port_clear;
  logic [6:0]  read_ptr;
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_seen;
  logic [6:0]  write_seen;
  logic [3:0]  side_read_ptr;
  logic [3:0]  side_read_gray;
  logic [3:0]  side_write_gray_seen;
  logic [3:0]  side_write_seen;
  logic        stall_req;
  logic        stall_ack_seen;
  logic        stall_ack_late;
  logic        stall_hit_seen;
  logic        stall_answer;

  // Core side handshake
  ulp_sync_bit u_port_req_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_rst_n),
    .async_in (port_req),
    .sync_out (port_req_seen)
  );

  // Port side in reset. The core side also blocks from its own reset on, since the port side then empties
  // the FIFO. Either way it stays blocked until the port side's next request is seen, which then keeps it
  // blocked through the emptying handshake.
  ulp_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_port_live_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_rst_n),
    .async_in (port_live),
    .sync_out (port_live_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_down <= 1'b1;
    end else begin
      port_down <= !port_live_seen || (port_down && !port_req_seen);
    end
  end

  // The core side reads emptying, a twin of core_ack, so that core_ack drives only its synchronizer.
  // Synthesis leaves an enable ungated when it reads the launch register of a timing exception.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      emptying <= 1'b0;
    end else begin
      core_ack <= port_req_seen || (core_ack && (read_gray_seen != 7'd0 || side_read_gray_seen != 4'd0));
      emptying <= port_req_seen || (emptying && (read_gray_seen != 7'd0 || side_read_gray_seen != 4'd0));
    end
  end

  assign core_run = !port_req_seen && !emptying && !port_down;
  assign core_clear = port_req_seen || emptying;
  assign port_blocked = port_req_seen || emptying || stall_hold || stall_block || port_down;
  assign write_run = core_run;

  // Stall drop, core side. Any job held when the verdict is taken has words behind the held beat or is
  // about to write them, so it is dropped and the port side empties the FIFO. Jobs that ended before are
  // left to the port side, which discards the rest of the aborted job itself. Either way jobs are dropped
  // until the held beat and its abort beat have gone, as the port side's request stays up until then.
  ulp_sync_bit u_stall_req_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_rst_n),
    .async_in (stall_req),
    .sync_out (stall_req_seen)
  );

  assign stall_decide = stall_req_seen && !stall_ack;
  assign stall_own = job_running;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall_ack   <= 1'b0;
      stall_hit   <= 1'b0;
      stall_hold  <= 1'b0;
      stall_block <= 1'b0;
    end else begin
      if (stall_decide) begin
        stall_ack <= 1'b1;
        stall_hit <= stall_own;
      end else if (!stall_req_seen) begin
        stall_ack <= 1'b0;
      end
      // A dropped job's verdict holds until the port side's empty request arrives
      stall_hold  <= !port_req_seen && (stall_hold || (stall_decide && stall_own));
      stall_block <= stall_decide || (stall_block && stall_req_seen);
    end
  end

  // Write pointers. The Gray copies keep their value through a core reset until the port side's request
  // after it, so they are never cleared while the port side may still read.
  assign write_enable = write_valid && core_run;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr      <= '0;
      side_write_ptr <= '0;
    end else if (core_clear) begin
      write_ptr       <= '0;
      write_gray      <= '0;
      side_write_ptr  <= '0;
      side_write_gray <= '0;
    end else if (core_run) begin
      if (write_enable) begin
        write_ptr  <= write_ptr + 7'd1;
        write_gray <= gray7(write_ptr + 7'd1);
      end
      if (side_push) begin
        side_write_ptr  <= side_write_ptr + 4'd1;
        side_write_gray <= gray4(side_write_ptr + 4'd1);
      end
    end
  end

  // An entry written while the pointer holds lies past the published pointer, and the port side never reads it
  always_ff @(posedge core_clk) begin
    if (side_push) begin
      side_entry[side_write_ptr[2:0]] <= {side_first, side_words, side_tail};
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_read_ptr_sync
    ulp_sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_sync_rst_n),
      .async_in (read_gray[i]),
      .sync_out (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_side_read_ptr_sync
    ulp_sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_sync_rst_n),
      .async_in (side_read_gray[i]),
      .sync_out (side_read_gray_seen[i])
    );
  end

  // Room is decided a cycle early, so it leaves space for the word being formed and the one in the register
  assign fill = write_ptr + {6'd0, write_enable} - read_seen;
  assign side_fill = side_write_ptr - side_read_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_seen      <= '0;
      side_read_seen <= '0;
      write_room     <= 1'b0;
      side_room      <= 1'b0;
    end else begin
      read_seen      <= binary7(read_gray_seen);
      side_read_seen <= binary4(side_read_gray_seen);
      write_room     <= core_run && fill <= 7'd62;
      side_room      <= core_run && side_fill <= 4'd6;
    end
  end

  assign core_empty = write_ptr == read_seen && side_write_ptr == side_read_seen && !write_valid;

  // Storage
  ulp_fifo_ram_64x64 u_ram (
    .write_clk    (core_clk),
    .write_enable (write_enable),
    .write_addr   (write_ptr[5:0]),
    .write_data   (write_data),
    .read_clk     (port_clk),
    .read_enable  (read_issue),
    .read_addr    (read_ptr[5:0]),
    .read_data    (read_data)
  );

  // Port side handshake
  ulp_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_ack_sync (
    .clk      (port_clk),
    .rst_n    (port_sync_rst_n),
    .async_in (core_ack),
    .sync_out (core_ack_seen)
  );

  // Core side in reset. core_live falls without waiting for port_clk, and this register is the one place
  // where the port side samples it, so every reader sees the same cycle.
  always_ff @(posedge port_clk) begin
    core_down <= !core_live;
  end

  always_ff @(posedge port_clk) begin
    if (!port_rst_n || core_down) begin
      port_phase <= Clear;
      port_req   <= 1'b0;
    end else begin
      case (port_phase)
        Run: begin
          if (stall_answer && stall_hit_seen) begin
            port_phase <= Clear;
          end
        end
        Clear: begin
          if (!core_ack_seen) begin
            port_phase <= Request;
            port_req   <= 1'b1;
          end
        end
        // The request stays up until the held beat and the abort beat are sent
        Request: begin
          if (core_ack_seen && read_gray == 7'd0 && side_read_gray == 4'd0 && !output_busy) begin
            port_phase <= Release;
            port_req   <= 1'b0;
          end
        end
        default: begin
          if (!core_ack_seen && write_gray_seen == 7'd0 && side_write_gray_seen == 4'd0) begin
            port_phase <= Run;
          end
        end
      endcase
    end
  end

  // The read pointers may be cleared while the core side is in reset, as its synchronizers are then held
  assign read_run = port_phase == Run && !core_down;
  assign port_clear = (port_phase == Request && core_ack_seen) || port_phase == Release || core_down;
  assign core_reset_seen = core_down;

  // Stall drop, port side. The verdict is read one cycle after the acknowledge is seen, once it has
  // passed its own synchronizer.
  ulp_sync_bit u_stall_ack_sync (
    .clk      (port_clk),
    .rst_n    (port_sync_rst_n),
    .async_in (stall_ack),
    .sync_out (stall_ack_seen)
  );

  ulp_sync_bit u_stall_hit_sync (
    .clk      (port_clk),
    .rst_n    (port_sync_rst_n),
    .async_in (stall_hit),
    .sync_out (stall_hit_seen)
  );

  assign stall_answer = stall_req && stall_ack_seen && stall_ack_late;
  assign stall_busy = port_phase != Run || stall_req || stall_ack_seen;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      stall_req      <= 1'b0;
      stall_ack_late <= 1'b0;
    end else begin
      stall_ack_late <= stall_ack_seen;
      if (stall_drop) begin
        stall_req <= 1'b1;
      end else if (stall_answer && !stall_held) begin
        stall_req <= 1'b0;
      end
    end
  end

  // Read pointers, cleared under the same rule as the write pointers
  always_ff @(posedge port_clk) begin
    if (port_clear) begin
      read_ptr       <= '0;
      read_gray      <= '0;
      side_read_ptr  <= '0;
      side_read_gray <= '0;
    end else if (!port_rst_n) begin
      read_ptr      <= '0;
      side_read_ptr <= '0;
    end else if (read_run) begin
      if (read_issue) begin
        read_ptr  <= read_ptr + 7'd1;
        read_gray <= gray7(read_ptr + 7'd1);
      end
      if (side_pop) begin
        side_read_ptr  <= side_read_ptr + 4'd1;
        side_read_gray <= gray4(side_read_ptr + 4'd1);
      end
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_write_ptr_sync
    ulp_sync_bit u_sync (
      .clk      (port_clk),
      .rst_n    (port_sync_rst_n),
      .async_in (write_gray[i]),
      .sync_out (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_side_write_ptr_sync
    ulp_sync_bit u_sync (
      .clk      (port_clk),
      .rst_n    (port_sync_rst_n),
      .async_in (side_write_gray[i]),
      .sync_out (side_write_gray_seen[i])
    );
  end

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      write_seen      <= '0;
      side_write_seen <= '0;
    end else begin
      write_seen      <= binary7(write_gray_seen);
      side_write_seen <= binary4(side_write_gray_seen);
    end
  end

  assign read_avail = write_seen - read_ptr;
  assign head_valid = side_write_seen != side_read_ptr;
  assign {head_first, head_words, head_tail} = side_entry[side_read_ptr[2:0]];

  logic checks_on_core;

  ulp_checks_on u_checks_on_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .on    (checks_on_core)
  );

  a_no_overflow: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on_core)
    !write_enable || 7'(write_ptr - read_seen) < 7'd64);
  a_side_no_overflow: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on_core)
    !(side_push && core_run) || 4'(side_write_ptr - side_read_seen) < 4'd8);
  logic checks_on_port;

  ulp_checks_on u_checks_on_port (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .on    (checks_on_port)
  );

  a_no_underflow: assert property (@(posedge port_clk) disable iff (port_rst_n !== 1'b1 || !checks_on_port)
    !read_issue || (read_avail != 7'd0 && read_avail <= 7'd64));

endmodule
