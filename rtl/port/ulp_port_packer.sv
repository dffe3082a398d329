// PRB queue, frame sequencer and byte packer.
// Coded PRBs wait in a two-entry queue. The sequencer loads the chunk register with a frame's header and
// then with its PRBs, and the chunk register hands on eight bytes a cycle. Each chunk is joined to the bytes
// left over from the one before, so every word written to the FIFO is full except the last of a frame,
// which may take one extra cycle to leave.
module ulp_port_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [3:0]   width,
  input  logic         stop,

  // Coded PRBs
  input  logic         prb_valid,
  input  logic [391:0] prb_bytes,
  output logic         prb_taken,

  // Frame plan and header
  input  logic         plan_valid,
  input  logic [5:0]   plan_prbs,
  input  logic         plan_job_last,
  input  logic [287:0] header,
  output logic         plan_take,

  // FIFO write side
  input  logic         room,
  input  logic         side_room,
  output logic         write_valid,
  output logic [63:0]  write_data,
  output logic         frame_written,
  output logic         job_written,
  output logic         between_frames
);

  logic [391:0] queue [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;

  logic [391:0] unit;
  logic [5:0]   unit_bytes;
  logic [3:0]   chunk_bytes;
  logic         unit_ends;
  logic         unit_valid;
  logic         unit_last;
  logic         unit_job_last;
  logic [5:0]   frame_left;
  logic         frame_job_last;

  logic [63:0]  residue;
  logic [2:0]   residue_bytes;
  logic [7:0]   residue_place;
  logic         tail_pending;
  logic         tail_job_last;

  logic [4:0]   sample_width;
  logic [5:0]   prb_length;
  logic         advance;
  logic         next_needed;
  logic         take_prb;
  logic         take_header;
  logic         chunk_last;
  logic [127:0] joined;
  logic [3:0]   total;
  logic         tail_out;
  logic         emit;
  logic         emit_last;
  logic         emit_job_last;

  assign sample_width = (width == 4'd0) ? 5'd16 : {1'b0, width};
  assign prb_length = 6'(5'd1 + {sample_width, 1'b0} + sample_width);

  // Sequencer
  assign advance = unit_valid && room && !tail_pending;
  assign next_needed = !unit_valid || (advance && unit_ends);
  assign take_prb = next_needed && frame_left != 6'd0 && queue_count != 2'd0;
  assign take_header = next_needed && frame_left == 6'd0 && plan_valid && side_room && room && !stop && !flush;
  assign prb_taken = take_prb;
  assign between_frames = frame_left == 6'd0 && !unit_valid && !tail_pending;
  assign plan_take = take_header;

  // Chunk joined to the residue
  assign chunk_last = unit_last && unit_ends;
  // The residue length is also held one-hot, which keeps a decoder out of the 128-bit placing step
  always_comb begin
    joined = {64'd0, residue};
    for (int k = 0; k < 8; k++) begin
      joined = joined | ({64'd0, unit[63:0] & {64{residue_place[k]}}} << (8 * k));
    end
  end
  assign total = {1'b0, residue_bytes} + chunk_bytes;

  assign tail_out = tail_pending && room;
  assign emit = tail_out || (advance && (total[3] || chunk_last));
  assign emit_last = tail_out || (advance && chunk_last && total <= 4'd8);
  assign emit_job_last = tail_out ? tail_job_last : unit_job_last;

  // PRB queue
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (prb_valid) begin
        queue_write <= !queue_write;
      end
      if (take_prb) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, prb_valid} - {1'b0, take_prb};
    end
  end

  always_ff @(posedge clk) begin
    if (prb_valid) begin
      queue[queue_write] <= prb_bytes;
    end
  end

  // Chunk register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unit_valid     <= 1'b0;
      frame_left     <= '0;
      unit_last      <= 1'b0;
      unit_job_last  <= 1'b0;
      frame_job_last <= 1'b0;
    end else if (take_prb) begin
      unit_valid    <= 1'b1;
      unit_last     <= frame_left == 6'd1;
      unit_job_last <= frame_job_last && frame_left == 6'd1;
      frame_left    <= frame_left - 6'd1;
    end else if (take_header) begin
      unit_valid     <= 1'b1;
      unit_last      <= 1'b0;
      unit_job_last  <= 1'b0;
      frame_left     <= plan_prbs;
      frame_job_last <= plan_job_last;
    end else if (next_needed) begin
      unit_valid <= 1'b0;
    end
  end

  // The chunk size and the last-chunk flag are kept beside the byte count, out of the packing path
  always_ff @(posedge clk) begin
    if (take_prb) begin
      unit        <= queue[queue_read];
      unit_bytes  <= prb_length;
      chunk_bytes <= 4'd8;
      unit_ends   <= 1'b0;
    end else if (take_header) begin
      unit        <= {104'd0, header};
      unit_bytes  <= 6'd36;
      chunk_bytes <= 4'd8;
      unit_ends   <= 1'b0;
    end else if (advance && !unit_ends) begin
      unit        <= unit >> 64;
      unit_bytes  <= unit_bytes - 6'd8;
      chunk_bytes <= (unit_bytes <= 6'd16) ? 4'(unit_bytes - 6'd8) : 4'd8;
      unit_ends   <= unit_bytes <= 6'd16;
    end
  end

  // Residue
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      residue       <= '0;
      residue_bytes <= '0;
      residue_place <= 8'd1;
      tail_pending  <= 1'b0;
      tail_job_last <= 1'b0;
    end else if (tail_out) begin
      residue       <= '0;
      residue_bytes <= '0;
      residue_place <= 8'd1;
      tail_pending  <= 1'b0;
    end else if (advance) begin
      // Bytes of joined from total upward are zero. Taking the upper half after a last chunk that fits
      // therefore clears the residue, and keeps the byte compare out of the select of the 64 residue bits.
      residue <= (total[3] || chunk_last) ? joined[127:64] : joined[63:0];
      if (chunk_last && total <= 4'd8) begin
        residue_bytes <= '0;
        residue_place <= 8'd1;
      end else begin
        residue_bytes <= total[2:0];
        residue_place <= 8'd1 << total[2:0];
        tail_pending  <= chunk_last;
        tail_job_last <= unit_job_last;
      end
    end
  end

  // FIFO word register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid   <= 1'b0;
      frame_written <= 1'b0;
      job_written   <= 1'b0;
    end else begin
      write_valid   <= emit;
      frame_written <= emit && emit_last;
      job_written   <= emit && emit_last && emit_job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_data <= tail_out ? residue : joined[63:0];
    end
  end

  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  a_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) queue_count <= 2'd2);
  a_residue_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(advance && chunk_last && total <= 4'd8) || joined[127:64] == 64'd0);
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !prb_valid || queue_count != 2'd2 || take_prb);

endmodule
