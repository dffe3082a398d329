// Register node: ring side, crossing into core_clk, top registers and the
// shared partition register bus.
// The ring side holds one request on a level handshake. The core side captures
// it, reads a top register or runs one access on the partition bus once the
// partition's clock region is awake, takes the answer into the response
// register one cycle later, then holds it on acknowledge until the request
// falls.
module ulp_reg_node #(
  parameter int LAYERS = 16
) (
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               core_in_reset,
  output logic [3:0]         ports_in_service,
  output logic [15:0]        layer_enable,
  output logic [5:0]         tdd_period,
  output logic [63:0]        tdd_uplink,
  output logic [13:0]        frame_bytes,
  output logic [15:0][15:0]  eaxc_id,
  input  logic [31:0]        desc_dropped,
  input  logic [31:0]        jobs_dropped,
  input  logic [31:0]        windows_done,
  output logic               settings_written,
  output logic [3:0]         part_reg_pending,
  input  logic [3:0]         part_clock_ready,
  output logic [3:0]         part_reg_sel,
  output logic               part_reg_we,
  output logic [5:0]         part_reg_addr,
  output logic [31:0]        part_reg_wdata,
  input  logic [3:0]         part_reg_ack,
  input  logic [3:0][31:0]   part_reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT_CLOCK,
    WAIT_ACK,
    ANSWER,
    DONE
  } state_t;

  logic             request;
  logic             request_write;
  logic [8:0]       request_addr;
  logic [31:0]      request_data;
  logic             request_seen;
  logic             acknowledge;
  logic [31:0]      response_data;

  state_t           state;
  logic             access_write;
  logic [8:0]       access_addr;
  logic [31:0]      access_data;
  logic             access_top;
  logic [1:0]       access_port;
  logic [31:0]      top_read_data;
  logic [31:0]      read_word;
  logic [3:0]       ack_in;
  logic [31:0]      desc_dropped_seen;
  logic [31:0]      jobs_dropped_seen;
  logic [31:0]      windows_done_seen;
  logic [3:0][31:0] rdata_in;

  // Ring side
  ulp_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .core_in_reset  (core_in_reset)
  );

  // The core reset is synchronous, so this synchronizer has none and keeps
  // following the ring side through it.
  ulp_sync_bit u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Access state
  // A request is taken only once the whole core is out of reset, so an access
  // caught by a core reset runs again after it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && !core_in_reset) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_top) begin
            state <= ANSWER;
          end else begin
            state <= WAIT_CLOCK;
          end
        end
        WAIT_CLOCK: begin
          if (part_clock_ready[access_port]) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_in[access_port]) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          state <= DONE;
        end
        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The ring side holds these while request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_data  <= request_data;
    end
  end

  assign access_top  = !access_addr[8];
  assign access_port = access_addr[7:6];

  // Counter copies
  // The counters stand at the west end, so they are registered here before
  // the read mux. A read returns the value of one cycle before.
  always_ff @(posedge core_clk) begin
    desc_dropped_seen <= desc_dropped;
    jobs_dropped_seen <= jobs_dropped;
    windows_done_seen <= windows_done;
  end

  // Top registers
  ulp_reg_file #(
    .LAYERS (LAYERS)
  ) u_reg_file (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .write            (state == ACCESS && access_top && access_write),
    .addr             (access_addr[7:0]),
    .write_data       (access_data),
    .read_data        (top_read_data),
    .ports_in_service (ports_in_service),
    .layer_enable     (layer_enable),
    .tdd_period       (tdd_period),
    .tdd_uplink       (tdd_uplink),
    .frame_bytes      (frame_bytes),
    .eaxc_id          (eaxc_id),
    .desc_dropped     (desc_dropped_seen),
    .jobs_dropped     (jobs_dropped_seen),
    .windows_done     (windows_done_seen),
    .settings_written (settings_written)
  );

  // Partition bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_reg_pending <= '0;
    end else if (state == ACCESS && !access_top) begin
      part_reg_pending <= 4'(1) << access_port;
    end else if (state == WAIT_ACK && ack_in[access_port]) begin
      part_reg_pending <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_reg_we   <= 1'b0;
      part_reg_addr <= '0;
    end else if (state == ACCESS && !access_top) begin
      part_reg_we   <= access_write;
      part_reg_addr <= access_addr[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCESS && !access_top) begin
      part_reg_wdata <= access_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_reg_sel <= '0;
    end else if (state == WAIT_CLOCK && part_clock_ready[access_port]) begin
      part_reg_sel <= 4'(1) << access_port;
    end else begin
      part_reg_sel <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= part_reg_ack;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rdata
    always_ff @(posedge core_clk) begin
      if (part_reg_ack[p]) begin
        rdata_in[p] <= part_reg_rdata[p];
      end
    end
  end

  // Answer
  // The top registers' read mux ends in a register of its own, and the
  // answer is chosen a cycle later from flops only. The ring side sees one
  // cycle more before the acknowledge.
  always_ff @(posedge core_clk) begin
    if (state == ACCESS) begin
      read_word <= top_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ANSWER) begin
      if (access_write) begin
        response_data <= access_data;
      end else if (access_top) begin
        response_data <= read_word;
      end else begin
        response_data <= rdata_in[access_port];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (state == ANSWER) begin
      acknowledge <= 1'b1;
    end else if (state == DONE && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  select_after_wake: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (part_reg_sel == '0) || ($past(part_reg_pending) == part_reg_sel))
    else $error("partition selected without its pending bit");

endmodule
