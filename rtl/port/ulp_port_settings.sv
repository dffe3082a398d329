// Copies STALL_TIMEOUT and START_WORDS into port_clk, and carries underrun events back to core_clk.
// The copy runs as a repeating request and acknowledge exchange: the core side loads its launch register
// only while both are low, and the port side captures it once it sees the request, so the data is still
// while it is sampled. A port reset therefore needs no special case.
module ulp_port_settings (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic [23:0] stall_timeout,
  input  logic [5:0]  start_words,
  input  logic        write_run,
  output logic        underrun_seen,

  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_sync_rst_n,
  input  logic        underrun,
  output logic [23:0] port_stall_timeout,
  output logic [5:0]  port_start_words
);

  logic        copy_req;
  logic [29:0] copy_data;
  logic        copy_ack;
  logic        copy_ack_seen;
  logic        copy_req_seen;
  logic        underrun_toggle;
  logic        underrun_level;
  logic        underrun_late;
  logic        underrun_before;

  // Core side launch
  ulp_sync_bit u_copy_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_rst_n),
    .async_in (copy_ack),
    .sync_out (copy_ack_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_req <= 1'b0;
    end else if (!copy_req && !copy_ack_seen) begin
      copy_req <= 1'b1;
    end else if (copy_req && copy_ack_seen) begin
      copy_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!copy_req && !copy_ack_seen) begin
      copy_data <= {stall_timeout, start_words};
    end
  end

  // Port side capture
  ulp_sync_bit u_copy_req_sync (
    .clk      (port_clk),
    .rst_n    (port_sync_rst_n),
    .async_in (copy_req),
    .sync_out (copy_req_seen)
  );

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      copy_ack           <= 1'b0;
      port_stall_timeout <= 24'h010000;
      port_start_words   <= 6'd32;
    end else begin
      copy_ack <= copy_req_seen;
      if (copy_req_seen && !copy_ack) begin
        {port_stall_timeout, port_start_words} <= copy_data;
      end
    end
  end

  // Underrun events; two are at least two port cycles apart, so a toggle is never missed
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (underrun) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  ulp_sync_bit u_underrun_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_rst_n),
    .async_in (underrun_toggle),
    .sync_out (underrun_level)
  );

  // A reset of either side can flip the toggle, so changes only count while the FIFO write side runs. The
  // extra stage makes a flip from a port reset arrive no earlier than the port's reset request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      underrun_late   <= 1'b0;
      underrun_before <= 1'b0;
    end else begin
      underrun_late   <= underrun_level;
      underrun_before <= underrun_late;
    end
  end

  assign underrun_seen = underrun_late != underrun_before && write_run;

endmodule
