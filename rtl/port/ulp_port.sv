// Port partition.
// The core side takes one layer job at a time, reads its ring words against credits, codes each PRB with
// block floating point or mu-law and packs the samples behind the Ethernet, eCPRI and O-RAN headers into
// 64-bit words. The words cross into port_clk through a two-clock FIFO, and the port side sends a frame
// once all of it, or START_WORDS of it, is in the FIFO. A reset of either side empties the FIFO on both
// sides and drops the job being written. A stall time-out drops the job held at the time, emptying the
// FIFO for it, and every job dealt until the held beat has gone.
module ulp_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,

  // Job bus
  input  logic         in_service,
  input  logic         job_valid,
  output logic         job_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  job_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         job_done,
  output logic         job_dropped,

  // Ring reads
  output logic         rd_req_valid,
  output logic [7:0]   rd_req_addr,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // Registers and status
  input  logic         reg_sel,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         idle,

  // Test pins, used once the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // AXI4-Stream
  output logic [63:0]  axis_tdata,
  output logic [7:0]   axis_tkeep,
  output logic         axis_tlast,
  output logic         axis_tuser,
  output logic         axis_tvalid,
  input  logic         axis_tready
);

  logic         job_rst_n;
  logic         gather_rst_n;
  logic         compress_rst_n;
  logic         frame_rst_n;
  logic         packer_rst_n;
  logic         regs_rst_n;
  logic         fifo_rst_n;
  logic         settings_rst_n;
  logic         sync_rst_n;
  logic         core_watch_rst_n;
  logic         core_live;
  logic         port_logic_rst_n;
  logic         port_sync_rst_n;
  logic         port_live;
  logic         rd_valid_q;
  logic [127:0] rd_data_q;

  logic [8:0]   start_prb;
  logic [5:0]   prb_count;
  logic [11:0]  section_id;
  logic [7:0]   frame;
  logic [3:0]   subframe;
  logic [5:0]   slot;
  logic [3:0]   symbol;
  logic         method;
  logic [3:0]   width;
  logic [7:0]   first_seqid;
  logic [15:0]  pcid;
  logic [5:0]   frame_prbs;
  logic         job_start;
  logic         job_stopping;
  logic         job_dropping;
  logic         datapath_flush;
  logic         between_frames;
  logic         job_running;
  logic         job_held;
  logic         reads_idle;

  logic [3:0]   buffer_count;
  logic         launch_valid;
  logic [23:0][15:0] launch_samples;
  logic [3:0]   launch_shift;
  logic [7:0]   launch_param;
  logic         coded_valid;
  logic [391:0] coded_bytes;
  logic         prb_taken;

  logic         plan_valid;
  logic [5:0]   plan_prbs;
  logic [8:0]   plan_words;
  logic [2:0]   plan_tail;
  logic [15:0]  plan_payload;
  logic [7:0]   plan_seqid;
  logic [9:0]   plan_start_prb;
  logic         plan_job_first;
  logic         plan_job_last;
  logic         plan_take;
  logic [287:0] header;

  logic         write_room;
  logic         side_room;
  logic         write_valid;
  logic [63:0]  write_data;
  logic         frame_written;
  logic         job_written;
  logic         port_blocked;
  logic         write_run;
  logic         core_empty;

  logic [47:0]  mac_da;
  logic [47:0]  mac_sa;
  logic [15:0]  vlan_tci;
  logic [23:0]  stall_timeout;
  logic [5:0]   start_words;
  logic         underrun_seen;

  logic [23:0]  port_stall_timeout;
  logic [5:0]   port_start_words;
  logic         read_issue;
  logic         side_pop;
  logic         stall_drop;
  logic         stall_held;
  logic         output_busy;
  logic [63:0]  read_data;
  logic [6:0]   read_avail;
  logic         head_valid;
  logic         head_first;
  logic [8:0]   head_words;
  logic [2:0]   head_tail;
  logic         read_run;
  logic         core_reset_seen;
  logic         stall_busy;
  logic         underrun;

  assign scan_out = 2'b00;

  // Resets. The synchronizers take their asynchronous reset from a register or reset synchronizer of their
  // own, so that no net is both an asynchronous and a synchronous reset. Each unit gets its own copy of the
  // input reset register, which keeps the reset fan-out short. Every copy is the same stage of the top's
  // reset tree, so all units still leave reset in the same cycle.
  always_ff @(posedge core_clk) begin
    job_rst_n        <= core_rst_n;
    gather_rst_n     <= core_rst_n;
    compress_rst_n   <= core_rst_n;
    frame_rst_n      <= core_rst_n;
    packer_rst_n     <= core_rst_n;
    regs_rst_n       <= core_rst_n;
    fifo_rst_n       <= core_rst_n;
    settings_rst_n   <= core_rst_n;
    sync_rst_n       <= core_rst_n;
    core_watch_rst_n <= core_rst_n;
  end

  ulp_reset_sync u_port_reset (
    .clk         (port_clk),
    .async_rst_n (port_rst_n),
    .sync_rst_n  (port_logic_rst_n)
  );

  ulp_reset_sync u_port_sync_reset (
    .clk         (port_clk),
    .async_rst_n (port_rst_n),
    .sync_rst_n  (port_sync_rst_n)
  );

  // Port side out of reset, for the core side's view of the port reset
  ulp_reset_sync u_port_live (
    .clk         (port_clk),
    .async_rst_n (port_rst_n),
    .sync_rst_n  (port_live)
  );

  // Core side out of reset, for the port side's view of the core reset. It falls as soon as the core
  // reset reaches this stage, so the port side stops before the core side leaves reset.
  ulp_reset_sync u_core_live (
    .clk         (port_clk),
    .async_rst_n (core_watch_rst_n),
    .sync_rst_n  (core_live)
  );

  // Ring word input register
  always_ff @(posedge core_clk) begin
    if (!gather_rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_valid) begin
      rd_data_q <= rd_data;
    end
  end

  // Core side
  ulp_port_job u_job (
    .clk            (core_clk),
    .rst_n          (job_rst_n),
    .job_valid      (job_valid),
    .job_data       (job_data[95:4]),
    .in_service     (in_service),
    .job_ready      (job_ready),
    .job_done       (job_done),
    .job_dropped    (job_dropped),
    .rd_req_valid   (rd_req_valid),
    .rd_req_addr    (rd_req_addr),
    .rd_valid       (rd_valid_q),
    .buffer_count   (buffer_count),
    .port_blocked   (port_blocked),
    .job_written    (job_written),
    .between_frames (between_frames),
    .job_start      (job_start),
    .job_stopping   (job_stopping),
    .job_dropping   (job_dropping),
    .job_running    (job_running),
    .job_held       (job_held),
    .reads_idle     (reads_idle),
    .start_prb      (start_prb),
    .prb_count      (prb_count),
    .section_id     (section_id),
    .frame          (frame),
    .subframe       (subframe),
    .slot           (slot),
    .symbol         (symbol),
    .method         (method),
    .width          (width),
    .first_seqid    (first_seqid),
    .pcid           (pcid),
    .frame_prbs     (frame_prbs)
  );

  // A dropped job leaves nothing in the datapath
  assign datapath_flush = port_blocked || job_dropping;

  ulp_port_gather u_gather (
    .clk          (core_clk),
    .rst_n        (gather_rst_n),
    .flush        (datapath_flush),
    .word_valid   (rd_valid_q && job_running),
    .word         (rd_data_q),
    .method       (method),
    .width        (width),
    .prb_taken    (prb_taken),
    .buffer_count (buffer_count),
    .prb_valid    (launch_valid),
    .prb_samples  (launch_samples),
    .prb_shift    (launch_shift),
    .prb_param    (launch_param)
  );

  ulp_port_compress u_compress (
    .clk        (core_clk),
    .rst_n      (compress_rst_n),
    .flush      (datapath_flush),
    .method     (method),
    .width      (width),
    .in_valid   (launch_valid),
    .in_samples (launch_samples),
    .in_shift   (launch_shift),
    .in_param   (launch_param),
    .out_valid  (coded_valid),
    .out_bytes  (coded_bytes)
  );

  ulp_port_frame u_frame (
    .clk            (core_clk),
    .rst_n          (frame_rst_n),
    .flush          (datapath_flush),
    .job_start      (job_start),
    .prb_count      (prb_count),
    .frame_prbs     (frame_prbs),
    .start_prb      (start_prb),
    .first_seqid    (first_seqid),
    .width          (width),
    .plan_take      (plan_take),
    .plan_valid     (plan_valid),
    .plan_prbs      (plan_prbs),
    .plan_words     (plan_words),
    .plan_tail      (plan_tail),
    .plan_payload   (plan_payload),
    .plan_seqid     (plan_seqid),
    .plan_start_prb (plan_start_prb),
    .plan_job_first (plan_job_first),
    .plan_job_last  (plan_job_last)
  );

  ulp_port_header u_header (
    .mac_da       (mac_da),
    .mac_sa       (mac_sa),
    .vlan_tci     (vlan_tci),
    .payload_size (plan_payload),
    .pcid         (pcid),
    .seqid        (plan_seqid),
    .frame        (frame),
    .subframe     (subframe),
    .slot         (slot),
    .symbol       (symbol),
    .section_id   (section_id),
    .start_prb    (plan_start_prb),
    .prb_count    (plan_prbs),
    .method       (method),
    .width        (width),
    .header       (header)
  );

  ulp_port_packer u_packer (
    .clk            (core_clk),
    .rst_n          (packer_rst_n),
    .flush          (datapath_flush),
    .width          (width),
    .stop           (job_stopping),
    .prb_valid      (coded_valid),
    .prb_bytes      (coded_bytes),
    .prb_taken      (prb_taken),
    .plan_valid     (plan_valid),
    .plan_prbs      (plan_prbs),
    .plan_job_last  (plan_job_last),
    .header         (header),
    .plan_take      (plan_take),
    .room           (write_room),
    .side_room      (side_room),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .frame_written  (frame_written),
    .job_written    (job_written),
    .between_frames (between_frames)
  );

  ulp_port_regs u_regs (
    .clk           (core_clk),
    .rst_n         (regs_rst_n),
    .reg_sel       (reg_sel),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .frame_written (frame_written),
    .job_dropped   (job_dropped),
    .underrun      (underrun_seen),
    .mac_da        (mac_da),
    .mac_sa        (mac_sa),
    .vlan_tci      (vlan_tci),
    .stall_timeout (stall_timeout),
    .start_words   (start_words)
  );

  always_ff @(posedge core_clk) begin
    if (!job_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !job_held && reads_idle && core_empty;
    end
  end

  // Clock crossing
  ulp_port_fifo u_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (fifo_rst_n),
    .core_sync_rst_n (sync_rst_n),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .side_push       (plan_take),
    .side_first      (plan_job_first),
    .side_words      (plan_words),
    .side_tail       (plan_tail),
    .job_running     (job_running),
    .write_room      (write_room),
    .side_room       (side_room),
    .port_blocked    (port_blocked),
    .write_run       (write_run),
    .core_empty      (core_empty),
    .port_clk        (port_clk),
    .port_rst_n      (port_logic_rst_n),
    .port_sync_rst_n (port_sync_rst_n),
    .port_live       (port_live),
    .core_live       (core_live),
    .read_issue      (read_issue),
    .side_pop        (side_pop),
    .stall_drop      (stall_drop),
    .stall_held      (stall_held),
    .output_busy     (output_busy),
    .read_data       (read_data),
    .read_avail      (read_avail),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_words      (head_words),
    .head_tail       (head_tail),
    .read_run        (read_run),
    .core_reset_seen (core_reset_seen),
    .stall_busy      (stall_busy)
  );

  ulp_port_settings u_settings (
    .core_clk           (core_clk),
    .core_rst_n         (settings_rst_n),
    .core_sync_rst_n    (sync_rst_n),
    .stall_timeout      (stall_timeout),
    .start_words        (start_words),
    .write_run          (write_run),
    .underrun_seen      (underrun_seen),
    .port_clk           (port_clk),
    .port_rst_n         (port_logic_rst_n),
    .port_sync_rst_n    (port_sync_rst_n),
    .underrun           (underrun),
    .port_stall_timeout (port_stall_timeout),
    .port_start_words   (port_start_words)
  );

  // Port side
  ulp_port_axis u_axis (
    .clk             (port_clk),
    .rst_n           (port_logic_rst_n),
    .start_words     (port_start_words),
    .stall_timeout   (port_stall_timeout),
    .read_run        (read_run),
    .core_reset_seen (core_reset_seen),
    .stall_busy      (stall_busy),
    .read_avail      (read_avail),
    .read_data       (read_data),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_words      (head_words),
    .head_tail       (head_tail),
    .read_issue      (read_issue),
    .side_pop        (side_pop),
    .stall_drop      (stall_drop),
    .stall_held      (stall_held),
    .output_busy     (output_busy),
    .underrun        (underrun),
    .axis_tdata      (axis_tdata),
    .axis_tkeep      (axis_tkeep),
    .axis_tlast      (axis_tlast),
    .axis_tuser      (axis_tuser),
    .axis_tvalid     (axis_tvalid),
    .axis_tready     (axis_tready)
  );

endmodule
