// Top registers beside one partition's pins, on the ungated core clock
module ulp_port_link (
  input  logic        core_clk,
  input  logic        rst_n,

  // From the top units
  input  logic        job_send,
  input  logic [95:0] job_bus,
  input  logic        in_service,
  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [5:0]  reg_address,
  input  logic [31:0] reg_write_data,

  // The partition's port reset, as it arrives at the top pin
  input  logic        port_rst_n,

  // Toward the top units
  output logic        job_ready,
  output logic        job_done,
  output logic        job_dropped,
  output logic        idle,
  output logic        settling,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,

  // Partition pins
  output logic        port_job_valid,
  output logic [95:0] port_job_data,
  output logic        port_in_service,
  output logic        port_reg_sel,
  output logic        port_reg_we,
  output logic [5:0]  port_reg_addr,
  output logic [31:0] port_reg_wdata,
  input  logic        port_job_ready,
  input  logic        port_job_done,
  input  logic        port_job_dropped,
  input  logic        port_idle,
  input  logic        port_reg_ack,
  input  logic [31:0] port_reg_rdata
);

  logic        send_seen;
  logic [95:0] job_seen;
  logic        select_seen;
  logic        ack_due;
  logic        port_out_of_reset;
  logic [5:0]  settle_count;

  // Outbound controls
  // The dealer and the register node stand at the ends of the row, so their
  // send and select are registered here first and then enable the pin
  // registers from a local flop. Both buses hold their value for at least the
  // cycle after a send or select.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_seen       <= 1'b0;
      select_seen     <= 1'b0;
      port_job_valid  <= 1'b0;
      port_in_service <= 1'b0;
      port_reg_sel    <= 1'b0;
    end else begin
      send_seen       <= job_send;
      select_seen     <= reg_select;
      port_job_valid  <= send_seen;
      port_in_service <= in_service;
      port_reg_sel    <= select_seen;
    end
  end

  // Outbound data
  // The job word passes a repeater register on its way from the west end,
  // loaded in the same cycle as send_seen, so the pin register still loads
  // one edge after the send.
  always_ff @(posedge core_clk) begin
    if (job_send) begin
      job_seen <= job_bus;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_seen) begin
      port_job_data <= job_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_seen) begin
      port_reg_we    <= reg_write;
      port_reg_addr  <= reg_address;
      port_reg_wdata <= reg_write_data;
    end
  end

  // Inbound controls
  // Idle starts low so that the region stays awake until the partition has
  // reported after reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_ready   <= 1'b0;
      job_done    <= 1'b0;
      job_dropped <= 1'b0;
      idle        <= 1'b0;
      reg_ack     <= 1'b0;
    end else begin
      job_ready   <= port_job_ready;
      job_done    <= port_job_done;
      job_dropped <= port_job_dropped;
      idle        <= port_idle;
      reg_ack     <= port_reg_ack;
    end
  end

  // Inbound data
  // The read data is taken in every cycle from the select to the acknowledge,
  // so that reg_ack is not an enable straight from the partition pin. The
  // register node takes it with reg_ack.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_due <= 1'b0;
    end else if (port_reg_sel) begin
      ack_due <= 1'b1;
    end else if (reg_ack) begin
      ack_due <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ack_due) begin
      reg_read_data <= port_reg_rdata;
    end
  end

  // Port reset watch
  // A port reset empties the partition's FIFO through a handshake that the core
  // side can only answer while its clock runs. The region is therefore kept awake
  // from the reset until 64 cycles after it ends. The handshake takes under 30
  // cycles at the 2.56 ns port clock, so this covers it twice over. Otherwise a
  // partition gated through the reset would start the handshake only when its
  // next job opens the gate, and would drop that job.
  ulp_reset_sync u_port_reset_watch (
    .clk         (core_clk),
    .async_rst_n (port_rst_n),
    .sync_rst_n  (port_out_of_reset)
  );

  // The count also starts from the core reset, because a port side that leaves
  // its own reset around the end of a core reset asks for the emptying just as
  // the region may close.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count <= '1;
    end else if (!port_out_of_reset) begin
      settle_count <= '1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  assign settling = !port_out_of_reset || settle_count != '0;

endmodule
