// Input word buffer and PRB assembly.
// Ring words wait in an eight-entry buffer, which the job unit never lets overflow, and every three of them
// make a PRB. The magnitude OR is gathered word by word, so a full PRB is launched into the coding pipeline
// with its block shift in one step, but only while fewer than two PRBs sit between the launch and the
// packer's chunk register.
module ulp_port_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              word_valid,
  input  logic [127:0]      word,
  input  logic              method,
  input  logic [3:0]        width,
  input  logic              prb_taken,
  output logic [3:0]        buffer_count,
  output logic              prb_valid,
  output logic [23:0][15:0] prb_samples,
  output logic [3:0]        prb_shift,
  output logic [7:0]        prb_param
);

  localparam int Depth = 8;

  logic [127:0]      buffer [Depth];
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [127:0]      head;
  logic [14:0]       head_or;
  logic              pop;
  logic              load;
  logic              fill;

  logic [2:0][127:0] words;
  logic [1:0]        held;
  logic [1:0]        target;
  logic [14:0]       magnitude_or;
  logic [1:0]        pending;
  logic              launch;
  logic [23:0][15:0] samples;
  logic [3:0]        shift;
  logic [7:0]        param;

  // The data registers load without the flush term, which only clears the counts that decide what is read
  assign head = buffer[read_ptr];
  assign load = held == 2'd3 && pending != 2'd2;
  assign fill = buffer_count != 4'd0 && (held != 2'd3 || load);
  assign launch = load && !flush;
  assign pop = fill && !flush;
  assign target = load ? 2'd0 : held;

  // Word buffer
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      buffer_count <= '0;
    end else begin
      if (word_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      buffer_count <= buffer_count + {3'd0, word_valid} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      buffer[write_ptr] <= word;
    end
  end

  // Magnitude OR of one word
  always_comb begin
    head_or = '0;
    for (int i = 0; i < 8; i++) begin
      head_or = head_or | (head[16 * i +: 15] ^ {15{head[16 * i + 15]}});
    end
  end

  // Assembly
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held      <= '0;
      pending   <= '0;
      prb_valid <= 1'b0;
    end else begin
      if (pop) begin
        held <= target + 2'd1;
      end else if (launch) begin
        held <= 2'd0;
      end
      pending   <= pending + {1'b0, launch} - {1'b0, prb_taken};
      prb_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      words[target] <= head;
      magnitude_or  <= (target == 2'd0) ? head_or : (magnitude_or | head_or);
    end
  end

  // Samples I0, Q0 .. I11, Q11 of the three words
  always_comb begin
    for (int re = 0; re < 12; re++) begin
      samples[2 * re]     = words[re / 4][32 * (re % 4) + 16 +: 16];
      samples[2 * re + 1] = words[re / 4][32 * (re % 4) +: 16];
    end
  end

  ulp_port_scale u_scale (
    .magnitude_or (magnitude_or),
    .method       (method),
    .width        (width),
    .shift        (shift),
    .param        (param)
  );

  // Launch register
  always_ff @(posedge clk) begin
    if (load) begin
      prb_samples <= samples;
      prb_shift   <= shift;
      prb_param   <= param;
    end
  end

  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  a_buffer_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) buffer_count <= 4'(Depth));
  a_pending_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) pending <= 2'd2);

endmodule
