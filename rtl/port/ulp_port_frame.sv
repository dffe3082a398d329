// Frame plan of the held job: PRB count, length and numbering of each frame in turn.
// Every frame but the last carries k PRBs. The planner works a frame ahead of the packer and forms
// m * (1 + 3W) by shift and add, in at most ten cycles, which is well inside the time the packer spends
// on the frame before.
module ulp_port_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        job_start,
  input  logic [5:0]  prb_count,
  input  logic [5:0]  frame_prbs,
  input  logic [8:0]  start_prb,
  input  logic [7:0]  first_seqid,
  input  logic [3:0]  width,
  input  logic        plan_take,
  output logic        plan_valid,
  output logic [5:0]  plan_prbs,
  output logic [8:0]  plan_words,
  output logic [2:0]  plan_tail,
  output logic [15:0] plan_payload,
  output logic [7:0]  plan_seqid,
  output logic [9:0]  plan_start_prb,
  output logic        plan_job_first,
  output logic        plan_job_last
);

  typedef enum logic [2:0] {
    Idle,
    Size,
    Multiply,
    Length,
    Ready
  } state_t;

  localparam logic [11:0] HeaderBytes = 12'd36;
  localparam logic [11:0] EcpriOffset = 12'd22;

  state_t      state;
  logic [5:0]  left;
  logic [9:0]  next_prb;
  logic [7:0]  next_seqid;
  logic [5:0]  prb_bytes;
  logic [5:0]  size;
  logic [5:0]  per_frame;
  logic [5:0]  multiplier;
  logic [11:0] multiplicand;
  logic [11:0] product;
  logic [11:0] length;
  logic [4:0]  sample_width;
  logic        store;

  assign sample_width = (width == 4'd0) ? 5'd16 : {1'b0, width};

  // A k of 0 is outside the job bus range and is taken as 1
  assign per_frame = (frame_prbs == 6'd0) ? 6'd1 : frame_prbs;
  assign store = state == Ready && (!plan_valid || plan_take);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (job_start) begin
            state <= Size;
          end
        end
        Size: begin
          state <= Multiply;
        end
        Multiply: begin
          if (multiplier == 6'd0) begin
            state <= Length;
          end
        end
        Length: begin
          state <= Ready;
        end
        default: begin
          if (store) begin
            state <= (size == left) ? Idle : Size;
          end
        end
      endcase
    end
  end

  // Job position and m * (1 + 3W)
  always_ff @(posedge clk) begin
    case (state)
      Idle: begin
        left       <= prb_count;
        next_prb   <= {1'b0, start_prb};
        next_seqid <= first_seqid;
        prb_bytes  <= 6'(5'd1 + {sample_width, 1'b0} + sample_width);
      end
      Size: begin
        size         <= (per_frame < left) ? per_frame : left;
        multiplier   <= (per_frame < left) ? per_frame : left;
        multiplicand <= {6'd0, prb_bytes};
        product      <= '0;
      end
      Multiply: begin
        if (multiplier[0]) begin
          product <= product + multiplicand;
        end
        multiplier   <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
      end
      Length: begin
        length <= product + HeaderBytes;
      end
      default: begin
        if (store) begin
          left       <= left - size;
          next_prb   <= next_prb + {4'd0, size};
          next_seqid <= next_seqid + 8'd1;
        end
      end
    endcase
  end

  // Plan register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      plan_valid <= 1'b0;
    end else if (store) begin
      plan_valid <= 1'b1;
    end else if (plan_take) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      plan_prbs      <= size;
      plan_words     <= 9'((length + 12'd7) >> 3);
      plan_tail      <= length[2:0];
      plan_payload   <= {4'd0, length - EcpriOffset};
      plan_seqid     <= next_seqid;
      plan_start_prb <= next_prb;
      plan_job_first <= left == prb_count;
      plan_job_last  <= size == left;
    end
  end

endmodule
