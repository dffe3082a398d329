// Register ring node, ring_clk side.
// Every beat passes an input register, a small buffer and the output register,
// three cycles in all. A request for this node is taken off the ring and held
// on a level handshake to the core side, and its response goes out in the
// first free cycle of ring_out, with later frames queued behind it in the buffer.
module ulp_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [8:0]  request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_in_reset
);

  localparam logic [3:0] NODE_ID = 4'd1;

  // The response holds ring_out for three cycles, so up to three beats gather
  // behind it. They drain in the three empty input cycles of the next request
  // taken off the ring, which comes before its response, so three entries are
  // enough and the fourth keeps the pointers simple.
  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    WAIT_CORE,
    RESPOND
  } state_t;

  logic        reset_n;
  logic        acknowledge_seen;
  logic        core_reset_seen;

  logic        aligned;
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  beat;
  logic        header;
  logic        for_node;
  logic        take;
  logic        taking;

  state_t      state;
  logic [15:0] response_header;
  logic [31:0] response_word;
  logic [1:0]  response_beat;
  logic        response_start;

  logic [15:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_write_ptr;
  logic [1:0]  buffer_read_ptr;
  logic [2:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic [15:0] buffer_in;

  // Reset and crossings
  ulp_reset_sync u_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (reset_n)
  );

  // The synchronizers take the reset pin itself, so reset_n stays a purely
  // synchronous reset. Their second stage already holds its reset value when
  // the pin is released.
  ulp_sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  ulp_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  // Input register
  // After a reset, beats are dropped until ring_in_valid has been low for a
  // cycle, so the tail of a frame cut by the reset is never read as a header.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid && aligned;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data <= ring_in_data;
    end
  end

  // Frame position
  // A gap restarts the count, since the three beats of a frame come in
  // consecutive cycles.
  always_ff @(posedge ring_clk) begin
    if (!reset_n || !in_valid) begin
      beat <= 2'd0;
    end else if (beat == 2'd2) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  assign header   = in_valid && (beat == 2'd0);
  assign for_node = (in_data[15:12] == NODE_ID) && !in_data[10];
  assign take     = header && for_node && (state == IDLE) && !acknowledge_seen && !core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      taking <= 1'b0;
    end else if (header) begin
      taking <= take;
    end
  end

  // Access state
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (!in_valid || beat == 2'd0) begin
            state <= IDLE;
          end else if (beat == 2'd2) begin
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (acknowledge_seen) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_beat == 2'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write   <= in_data[11];
      request_addr    <= in_data[8:0];
      response_header <= {in_data[15:11], 2'b10, in_data[8:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == COLLECT && in_valid && beat == 2'd1) begin
      request_data[31:16] <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == COLLECT && in_valid && beat == 2'd2) begin
      request_data[15:0] <= in_data;
    end
  end

  // Request level
  // It rises once the frame is complete and falls when the response word has
  // been captured.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (state == COLLECT && in_valid && beat == 2'd2) begin
      request <= 1'b1;
    end else if (state == WAIT_CORE && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The core holds response_data from acknowledge until it sees request fall,
  // so it is stable when acknowledge_seen rises.
  always_ff @(posedge ring_clk) begin
    if (state == WAIT_CORE && acknowledge_seen) begin
      response_word <= response_data;
    end
  end

  // Pass-through buffer
  // A busy or in-reset request goes back at once with the response and error
  // bits set and its data unchanged.
  assign buffer_push = in_valid && !take && !(taking && beat != 2'd0);
  assign buffer_in   = (header && for_node && !take) ? (in_data | 16'h0600) : in_data;

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer[buffer_write_ptr] <= buffer_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      buffer_write_ptr <= '0;
    end else if (buffer_push) begin
      buffer_write_ptr <= buffer_write_ptr + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      buffer_read_ptr <= '0;
    end else if (buffer_pop) begin
      buffer_read_ptr <= buffer_read_ptr + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      buffer_count <= '0;
    end else if (buffer_push && !buffer_pop) begin
      buffer_count <= buffer_count + 3'd1;
    end else if (buffer_pop && !buffer_push) begin
      buffer_count <= buffer_count - 3'd1;
    end
  end

  // Output register
  // The response starts only in a cycle with nothing to pass on, which is
  // always between frames.
  assign response_start = (state == RESPOND) && (response_beat == 2'd0) && (buffer_count == 3'd0);
  assign buffer_pop     = (response_beat == 2'd0) && !response_start && (buffer_count != 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      response_beat <= 2'd0;
    end else if (response_start) begin
      response_beat <= 2'd1;
    end else if (response_beat == 2'd2) begin
      response_beat <= 2'd0;
    end else if (response_beat != 2'd0) begin
      response_beat <= response_beat + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= response_start || (response_beat != 2'd0) || buffer_pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      ring_out_data <= response_header;
    end else if (response_beat == 2'd1) begin
      ring_out_data <= response_word[31:16];
    end else if (response_beat == 2'd2) begin
      ring_out_data <= response_word[15:0];
    end else if (buffer_pop) begin
      ring_out_data <= buffer[buffer_read_ptr];
    end
  end

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (ring_clk),
    .rst_n (reset_n),
    .on    (checks_on)
  );

  buffer_no_overflow: assert property (@(posedge ring_clk) disable iff (reset_n !== 1'b1 || !checks_on)
    !(buffer_count == 3'(BUFFER_DEPTH) && buffer_push && !buffer_pop))
    else $error("ring pass-through buffer overflow");

endmodule
