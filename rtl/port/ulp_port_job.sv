// Job register, ring read requests against credits, and the end of each job.
// A job is dropped at once if the port is out of service or its port side is being emptied. Otherwise
// requests go out in address order while credits last and the input buffer can take the words, and the
// job ends when its last frame word is in the FIFO. A port taken out of service finishes the frame being
// written, and a dropped job ends once every requested word has come back.
module ulp_port_job #(
  parameter int BufferWords = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Job bus pins
  input  logic        job_valid,
  input  logic [95:4] job_data,
  input  logic        in_service,
  output logic        job_ready,
  output logic        job_done,
  output logic        job_dropped,

  // Ring reads
  output logic        rd_req_valid,
  output logic [7:0]  rd_req_addr,
  input  logic        rd_valid,
  input  logic [3:0]  buffer_count,

  // Partition state
  input  logic        port_blocked,
  input  logic        job_written,
  input  logic        between_frames,
  output logic        job_start,
  output logic        job_stopping,
  output logic        job_dropping,
  output logic        job_running,
  output logic        job_held,
  output logic        reads_idle,

  // Held job
  output logic [8:0]  start_prb,
  output logic [5:0]  prb_count,
  output logic [11:0] section_id,
  output logic [7:0]  frame,
  output logic [3:0]  subframe,
  output logic [5:0]  slot,
  output logic [3:0]  symbol,
  output logic        method,
  output logic [3:0]  width,
  output logic [7:0]  first_seqid,
  output logic [15:0] pcid,
  output logic [5:0]  frame_prbs
);

  typedef enum logic [1:0] {
    Idle,
    Send,
    Stop,
    Drop
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        valid_q;
  logic        in_service_q;
  logic [95:4] job_q;
  logic [7:0]  first_addr;
  logic [4:0]  credits;
  logic [7:0]  requested;
  logic [7:0]  word_total;
  logic [4:0]  words_out;
  logic        drop_now;
  logic        issue;

  // Pin registers. The top deals only while job_ready is high, so the data register keeps the held job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      in_service_q <= 1'b0;
    end else begin
      valid_q      <= job_valid && job_ready;
      in_service_q <= in_service;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_q <= job_data;
    end
  end

  // Job fields
  assign first_addr  = job_q[11:4];
  assign start_prb   = job_q[20:12];
  assign prb_count   = job_q[26:21];
  assign section_id  = job_q[38:27];
  assign frame       = job_q[46:39];
  assign subframe    = job_q[50:47];
  assign slot        = job_q[56:51];
  assign symbol      = job_q[60:57];
  assign method      = job_q[61];
  assign width       = job_q[65:62];
  assign first_seqid = job_q[73:66];
  assign pcid        = job_q[89:74];
  assign frame_prbs  = job_q[95:90];

  // Request issue
  assign word_total = {1'b0, prb_count, 1'b0} + {2'b00, prb_count};
  assign words_out = 5'd16 - credits;
  assign drop_now = !in_service_q || port_blocked || prb_count == 6'd0;
  assign issue = (state == Send || state == Stop) && !port_blocked && requested != word_total && credits != 5'd0
                 && words_out + {1'b0, buffer_count} < 5'(BufferWords);

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (valid_q) begin
          state_next = drop_now ? Drop : Send;
        end
      end
      Send: begin
        if (port_blocked) begin
          state_next = Drop;
        end else if (job_written) begin
          state_next = Idle;
        end else if (!in_service_q) begin
          state_next = Stop;
        end
      end
      Stop: begin
        if (port_blocked || job_written || between_frames) begin
          state_next = Drop;
        end
      end
      default: begin
        if (credits == 5'd16) begin
          state_next = Idle;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= Idle;
      credits      <= 5'd16;
      requested    <= '0;
      rd_req_valid <= 1'b0;
      job_ready    <= 1'b0;
      job_done     <= 1'b0;
      job_dropped  <= 1'b0;
      job_start    <= 1'b0;
    end else begin
      state        <= state_next;
      credits      <= credits - {4'd0, issue} + {4'd0, rd_valid};
      rd_req_valid <= issue;
      job_ready    <= state_next == Idle;
      job_done     <= state != Idle && state_next == Idle;
      job_dropped  <= state == Drop && state_next == Idle;
      job_start    <= state == Idle && state_next == Send;
      if (state == Idle) begin
        requested <= '0;
      end else if (issue) begin
        requested <= requested + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_req_addr <= first_addr + requested;
    end
  end

  assign job_running = (state == Send || state == Stop) && !port_blocked;
  assign job_stopping = state == Stop;
  assign job_dropping = state == Drop;
  assign job_held = state != Idle;
  assign reads_idle = credits == 5'd16;

  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  a_credits_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) credits <= 5'd16);
  a_credits_spent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !issue || credits != 5'd0);
  a_no_extra_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !rd_valid || credits != 5'd16);

endmodule
