// Partition registers on the shared register bus
module ulp_port_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus pins
  input  logic        reg_sel,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Events
  input  logic        frame_written,
  input  logic        job_dropped,
  input  logic        underrun,

  // Settings
  output logic [47:0] mac_da,
  output logic [47:0] mac_sa,
  output logic [15:0] vlan_tci,
  output logic [23:0] stall_timeout,
  output logic [5:0]  start_words
);

  localparam logic [5:0] MacDaHi      = 6'h00;
  localparam logic [5:0] MacDaLo      = 6'h01;
  localparam logic [5:0] MacSaHi      = 6'h02;
  localparam logic [5:0] MacSaLo      = 6'h03;
  localparam logic [5:0] VlanTci      = 6'h04;
  localparam logic [5:0] StallTimeout = 6'h05;
  localparam logic [5:0] StartWords   = 6'h06;
  localparam logic [5:0] FramesSent   = 6'h07;
  localparam logic [5:0] JobsDropped  = 6'h08;
  localparam logic [5:0] Underruns    = 6'h09;

  logic        sel_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] frames_sent;
  logic [31:0] jobs_dropped;
  logic [31:0] underruns;
  logic [31:0] read_value;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= reg_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_sel) begin
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_da        <= '0;
      mac_sa        <= '0;
      vlan_tci      <= '0;
      stall_timeout <= 24'h010000;
      start_words   <= 6'd32;
    end else if (sel_q && we_q) begin
      case (addr_q)
        MacDaHi:      mac_da[47:32] <= wdata_q[15:0];
        MacDaLo:      mac_da[31:0]  <= wdata_q;
        MacSaHi:      mac_sa[47:32] <= wdata_q[15:0];
        MacSaLo:      mac_sa[31:0]  <= wdata_q;
        VlanTci:      vlan_tci      <= wdata_q[15:0];
        StallTimeout: stall_timeout <= wdata_q[23:0];
        StartWords:   start_words   <= wdata_q[5:0];
        default: ;
      endcase
    end
  end

  // Event counters, of which FRAMES_SENT wraps and the others saturate
  ulp_port_counter u_frames_sent (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (frame_written),
    .count    (frames_sent)
  );

  ulp_port_counter #(
    .Saturate (1'b1)
  ) u_jobs_dropped (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (job_dropped),
    .count    (jobs_dropped)
  );

  ulp_port_counter #(
    .Saturate (1'b1)
  ) u_underruns (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (underrun),
    .count    (underruns)
  );

  // Reads
  always_comb begin
    case (addr_q)
      MacDaHi:      read_value = {16'd0, mac_da[47:32]};
      MacDaLo:      read_value = mac_da[31:0];
      MacSaHi:      read_value = {16'd0, mac_sa[47:32]};
      MacSaLo:      read_value = mac_sa[31:0];
      VlanTci:      read_value = {16'd0, vlan_tci};
      StallTimeout: read_value = {8'd0, stall_timeout};
      StartWords:   read_value = {26'd0, start_words};
      FramesSent:   read_value = frames_sent;
      JobsDropped:  read_value = jobs_dropped;
      Underruns:    read_value = underruns;
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= sel_q;
      if (sel_q) begin
        reg_rdata <= we_q ? 32'd0 : read_value;
      end
    end
  end

endmodule
