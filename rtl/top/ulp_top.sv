// Lanarkite-ULP uplink section packetizer, top level.
// The west end takes the RE stream and the section descriptors, chooses each
// window's layers by energy and deals one job per chosen layer to the four
// port partitions along the north edge. The bank row in the south holds every
// layer's ring, and the register node at the east end serves the ring bus.
module ulp_top #(
  parameter int LAYERS = 16
) (
  // West: RE stream
  input  logic          re_valid,
  output logic          re_ready,
  input  logic [127:0]  re_data,
  input  logic [3:0]    re_layer,
  input  logic [8:0]    re_prb,
  input  logic [3:0]    re_symbol,
  input  logic          re_last,

  // West: descriptors
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,

  // West: symbol strobe
  input  logic          sym_strobe,
  input  logic [7:0]    sym_frame,
  input  logic [3:0]    sym_subframe,
  input  logic [5:0]    sym_slot,
  input  logic [3:0]    sym_symbol,

  // North: port 0
  input  logic          port_clk0,
  input  logic          port_rst0_n,
  output logic [63:0]   axis0_tdata,
  output logic [7:0]    axis0_tkeep,
  output logic          axis0_tlast,
  output logic          axis0_tuser,
  output logic          axis0_tvalid,
  input  logic          axis0_tready,

  // North: port 1
  input  logic          port_clk1,
  input  logic          port_rst1_n,
  output logic [63:0]   axis1_tdata,
  output logic [7:0]    axis1_tkeep,
  output logic          axis1_tlast,
  output logic          axis1_tuser,
  output logic          axis1_tvalid,
  input  logic          axis1_tready,

  // North: port 2
  input  logic          port_clk2,
  input  logic          port_rst2_n,
  output logic [63:0]   axis2_tdata,
  output logic [7:0]    axis2_tkeep,
  output logic          axis2_tlast,
  output logic          axis2_tuser,
  output logic          axis2_tvalid,
  input  logic          axis2_tready,

  // North: port 3
  input  logic          port_clk3,
  input  logic          port_rst3_n,
  output logic [63:0]   axis3_tdata,
  output logic [7:0]    axis3_tkeep,
  output logic          axis3_tlast,
  output logic          axis3_tuser,
  output logic          axis3_tvalid,
  input  logic          axis3_tready,

  // East: register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  // East: core clock and reset
  input  logic          core_clk,
  input  logic          core_rst_n,

  // South: test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // Reset, one copy of the last stage per unit
  localparam int RST_CLOCK   = 0;
  localparam int RST_REGS    = 1;
  localparam int RST_DESC    = 2;
  localparam int RST_INGEST  = 3;
  localparam int RST_ENERGY  = 4;
  localparam int RST_WALKER  = 5;
  localparam int RST_DEALER  = 6;
  localparam int RST_BANKS   = 7;
  localparam int RST_GROUP   = 8;
  localparam int RST_READ    = 12;
  localparam int RST_LINK    = 16;
  localparam int RESET_UNITS = 20;

  localparam int WATCH_CLOCK  = 0;
  localparam int WATCH_REGS   = 1;
  localparam int WATCH_DESC   = 2;
  localparam int WATCH_INGEST = 3;

  logic [RESET_UNITS-1:0] unit_rst_n;
  logic [3:0]        port_core_rst_n;
  logic [3:0]        core_in_reset;

  // Clock regions
  logic [3:0]        part_clk;
  logic [3:0]        group_clk;
  logic [3:0]        part_ready;
  logic [3:0]        group_ready;
  logic [3:0]        part_job_pending;
  logic [3:0]        group_job_pending;
  logic [3:0]        group_write_pending;
  logic              strobe_seen;
  logic              strobe_frame_start;
  logic              strobe_slot_start;

  // Registers
  logic [3:0]        ports_in_service;
  logic [15:0]       layer_enable;
  logic [5:0]        tdd_period;
  logic [63:0]       tdd_uplink;
  logic [13:0]       frame_bytes;
  logic [15:0][15:0] eaxc_id;
  logic [31:0]       desc_dropped;
  logic [31:0]       jobs_dropped;
  logic [31:0]       windows_done;
  logic              settings_written;
  logic [3:0]        part_reg_pending;
  logic [3:0]        part_reg_sel;
  logic              part_reg_we;
  logic [5:0]        part_reg_addr;
  logic [31:0]       part_reg_wdata;
  logic [3:0]        part_reg_ack;
  logic [3:0][31:0]  part_reg_rdata;

  // Descriptors
  logic              desc_head_valid;
  logic [63:0]       desc_head_data;
  logic              desc_head_aged;
  logic              desc_take;
  logic              store_busy;

  // Ingest and walker
  logic              target_valid;
  logic [13:0]       target_time;
  logic [8:0]        target_first_prb;
  logic [8:0]        target_last_prb;
  logic [5:0]        target_prb_count;
  logic              walker_settled;
  logic              walker_can_close;
  logic              window_open;
  logic              window_opened;
  logic [3:0]        opened_layer;
  logic [13:0]       open_time;
  logic [7:0]        open_frame;
  logic [8:0]        open_first_prb;
  logic [5:0]        open_prb_count;
  logic              window_close;
  logic              target_passed;
  logic              complete_valid;
  logic [15:0]       complete_mask;
  logic [3:0]        reference_subframe;
  logic [5:0]        reference_count;
  logic              target_stale;
  logic [13:0]       last_time;
  logic [3:0]        last_offset;
  logic [8:0]        last_prb;
  logic              last_recent;
  logic [13:0]       accepted_time;
  logic [3:0]        accepted_offset;
  logic [8:0]        accepted_prb;
  logic              accepted_recent;
  logic [15:0][8:0]  write_pointer;
  logic [15:0][8:0]  free_pointer;

  // Energy
  logic              energy_valid;
  logic [3:0]        energy_layer;
  logic [33:0]       energy_value;
  logic              energy_in_window;
  logic              energy_close;
  logic [39:0]       energy_limit;
  logic              decision_valid;
  logic [15:0]       energy_ok;

  // Jobs
  logic              job_valid;
  logic [95:0]       job_word;
  logic [8:0]        job_end_pointer;
  logic              job_take;
  logic              job_drop_now;
  logic [3:0]        end_valid;
  logic [3:0][3:0]   end_layer;
  logic [3:0][8:0]   end_pointer;
  logic [3:0]        job_send;
  logic [95:0]       job_bus;
  logic [3:0]        job_ready;
  logic [3:0]        job_done;
  logic [3:0]        job_dropped;
  logic [3:0]        part_idle;
  logic [3:0]        part_settling;
  logic [3:0]        port_rst_n;

  // Bank field
  logic              wr_valid;
  logic [3:0]        wr_layer;
  logic [7:0]        wr_addr;
  logic [127:0]      wr_data;
  logic [15:0]       rd_waiting;
  logic [3:0]        own_set;
  logic [3:0][3:0]   own_layer;
  logic [3:0]        own_clear;
  logic [3:0]        rd_req_valid;
  logic [3:0][7:0]   rd_req_addr;
  logic [3:0]        rd_valid;
  logic [3:0][127:0] rd_data;

  // Partition pins
  logic [3:0]        port_job_valid;
  logic [3:0][95:0]  port_job_data;
  logic [3:0]        port_in_service;
  logic [3:0]        port_reg_sel;
  logic [3:0]        port_reg_we;
  logic [3:0][5:0]   port_reg_addr;
  logic [3:0][31:0]  port_reg_wdata;
  logic [3:0]        port_job_ready;
  logic [3:0]        port_job_done;
  logic [3:0]        port_job_dropped;
  logic [3:0]        port_idle;
  logic [3:0]        port_reg_ack;
  logic [3:0][31:0]  port_reg_rdata;

  // The top's own chains are stitched after placement
  logic              unused_test;

  assign unused_test    = ^{scan_in[11:8], test_mode};
  assign scan_out[11:8] = 4'd0;

  // Reset and clocks
  assign port_rst_n = {port_rst3_n, port_rst2_n, port_rst1_n, port_rst0_n};

  ulp_reset_ctrl #(
    .UNITS   (RESET_UNITS),
    .WATCHES (4)
  ) u_reset_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .unit_rst_n    (unit_rst_n),
    .port_rst_n    (port_core_rst_n),
    .core_in_reset (core_in_reset)
  );

  ulp_clock_ctrl u_clock_ctrl (
    .core_clk            (core_clk),
    .rst_n               (unit_rst_n[RST_CLOCK]),
    .core_in_reset       (core_in_reset[WATCH_CLOCK]),
    .scan_en             (scan_en),
    .strobe_seen         (strobe_seen),
    .strobe_frame_start  (strobe_frame_start),
    .strobe_slot_start   (strobe_slot_start),
    .tdd_period          (tdd_period),
    .tdd_uplink          (tdd_uplink),
    .part_job_pending    (part_job_pending),
    .part_reg_pending    (part_reg_pending),
    .part_idle           (part_idle),
    .part_settling       (part_settling),
    .group_write_pending (group_write_pending),
    .group_job_pending   (group_job_pending),
    .part_clk            (part_clk),
    .group_clk           (group_clk),
    .part_ready          (part_ready),
    .group_ready         (group_ready)
  );

  // Register node
  ulp_reg_node #(
    .LAYERS (LAYERS)
  ) u_reg_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[RST_REGS]),
    .core_in_reset    (core_in_reset[WATCH_REGS]),
    .ports_in_service (ports_in_service),
    .layer_enable     (layer_enable),
    .tdd_period       (tdd_period),
    .tdd_uplink       (tdd_uplink),
    .frame_bytes      (frame_bytes),
    .eaxc_id          (eaxc_id),
    .desc_dropped     (desc_dropped),
    .jobs_dropped     (jobs_dropped),
    .windows_done     (windows_done),
    .settings_written (settings_written),
    .part_reg_pending (part_reg_pending),
    .part_clock_ready (part_ready),
    .part_reg_sel     (part_reg_sel),
    .part_reg_we      (part_reg_we),
    .part_reg_addr    (part_reg_addr),
    .part_reg_wdata   (part_reg_wdata),
    .part_reg_ack     (part_reg_ack),
    .part_reg_rdata   (part_reg_rdata)
  );

  // Descriptor store
  ulp_desc_store u_desc_store (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[RST_DESC]),
    .core_in_reset (core_in_reset[WATCH_DESC]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .reference_subframe (reference_subframe),
    .reference_count (reference_count),
    .accepted_time   (accepted_time),
    .accepted_offset (accepted_offset),
    .accepted_prb    (accepted_prb),
    .accepted_recent (accepted_recent),
    .head_valid    (desc_head_valid),
    .head_data     (desc_head_data),
    .head_aged     (desc_head_aged),
    .head_take     (desc_take),
    .busy          (store_busy)
  );

  // Ingest
  ulp_ingest #(
    .LAYERS (LAYERS)
  ) u_ingest (
    .core_clk            (core_clk),
    .rst_n               (unit_rst_n[RST_INGEST]),
    .core_in_reset       (core_in_reset[WATCH_INGEST]),
    .re_valid            (re_valid),
    .re_ready            (re_ready),
    .re_data             (re_data),
    .re_layer            (re_layer),
    .re_prb              (re_prb),
    .re_symbol           (re_symbol),
    .re_last             (re_last),
    .sym_strobe          (sym_strobe),
    .sym_frame           (sym_frame),
    .sym_subframe        (sym_subframe),
    .sym_slot            (sym_slot),
    .sym_symbol          (sym_symbol),
    .strobe_seen         (strobe_seen),
    .strobe_frame_start  (strobe_frame_start),
    .strobe_slot_start   (strobe_slot_start),
    .target_valid        (target_valid),
    .target_time         (target_time),
    .target_first_prb    (target_first_prb),
    .target_last_prb     (target_last_prb),
    .target_prb_count    (target_prb_count),
    .target_stale        (target_stale),
    .walker_settled      (walker_settled),
    .walker_can_close    (walker_can_close),
    .window_open         (window_open),
    .window_opened       (window_opened),
    .opened_layer        (opened_layer),
    .open_time           (open_time),
    .open_frame          (open_frame),
    .open_first_prb      (open_first_prb),
    .open_prb_count      (open_prb_count),
    .window_close        (window_close),
    .target_passed       (target_passed),
    .complete_valid      (complete_valid),
    .complete_mask       (complete_mask),
    .reference_subframe  (reference_subframe),
    .reference_count     (reference_count),
    .last_time           (last_time),
    .last_offset         (last_offset),
    .last_prb            (last_prb),
    .last_recent         (last_recent),
    .accepted_time       (accepted_time),
    .accepted_offset     (accepted_offset),
    .accepted_prb        (accepted_prb),
    .accepted_recent     (accepted_recent),
    .write_pointer       (write_pointer),
    .free_pointer        (free_pointer),
    .wr_valid            (wr_valid),
    .wr_layer            (wr_layer),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .rd_waiting          (rd_waiting),
    .group_write_pending (group_write_pending),
    .group_ready         (group_ready),
    .energy_valid        (energy_valid),
    .energy_layer        (energy_layer),
    .energy_value        (energy_value),
    .energy_in_window    (energy_in_window),
    .energy_close        (energy_close)
  );

  ulp_energy u_energy (
    .core_clk       (core_clk),
    .rst_n          (unit_rst_n[RST_ENERGY]),
    .beat_valid     (energy_valid),
    .beat_layer     (energy_layer),
    .beat_energy    (energy_value),
    .beat_in_window (energy_in_window),
    .window_close   (energy_close),
    .limit          (energy_limit),
    .decision_valid (decision_valid),
    .energy_ok      (energy_ok)
  );

  // Section walker and dealing
  ulp_walker #(
    .LAYERS (LAYERS)
  ) u_walker (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[RST_WALKER]),
    .desc_valid       (desc_head_valid),
    .desc_data        (desc_head_data),
    .desc_aged        (desc_head_aged),
    .store_busy       (store_busy),
    .desc_take        (desc_take),
    .target_valid     (target_valid),
    .target_time      (target_time),
    .target_first_prb (target_first_prb),
    .target_last_prb  (target_last_prb),
    .target_prb_count (target_prb_count),
    .target_stale     (target_stale),
    .settled          (walker_settled),
    .can_close        (walker_can_close),
    .window_open      (window_open),
    .window_opened    (window_opened),
    .opened_layer     (opened_layer),
    .open_time        (open_time),
    .open_frame       (open_frame),
    .open_first_prb   (open_first_prb),
    .open_prb_count   (open_prb_count),
    .window_close     (window_close),
    .target_passed    (target_passed),
    .complete_valid   (complete_valid),
    .complete_mask    (complete_mask),
    .reference_subframe (reference_subframe),
    .reference_count  (reference_count),
    .last_time        (last_time),
    .last_offset      (last_offset),
    .last_prb         (last_prb),
    .last_recent      (last_recent),
    .write_pointer    (write_pointer),
    .free_pointer     (free_pointer),
    .energy_limit     (energy_limit),
    .decision_valid   (decision_valid),
    .energy_ok        (energy_ok),
    .layer_enable     (layer_enable),
    .frame_bytes      (frame_bytes),
    .eaxc_id          (eaxc_id),
    .settings_written (settings_written),
    .desc_dropped     (desc_dropped),
    .windows_done     (windows_done),
    .job_valid        (job_valid),
    .job_word         (job_word),
    .job_end_pointer  (job_end_pointer),
    .job_take         (job_take),
    .job_drop_now     (job_drop_now),
    .end_valid        (end_valid),
    .end_layer        (end_layer),
    .end_pointer      (end_pointer)
  );

  ulp_dealer u_dealer (
    .core_clk          (core_clk),
    .rst_n             (unit_rst_n[RST_DEALER]),
    .job_valid         (job_valid),
    .job_word          (job_word),
    .job_end_pointer   (job_end_pointer),
    .job_take          (job_take),
    .job_drop_now      (job_drop_now),
    .end_valid         (end_valid),
    .end_layer         (end_layer),
    .end_pointer       (end_pointer),
    .ports_in_service  (ports_in_service),
    .jobs_dropped      (jobs_dropped),
    .part_ready        (part_ready),
    .group_ready       (group_ready),
    .part_job_pending  (part_job_pending),
    .group_job_pending (group_job_pending),
    .job_send          (job_send),
    .job_bus           (job_bus),
    .job_ready         (job_ready),
    .job_done          (job_done),
    .job_dropped       (job_dropped),
    .own_set           (own_set),
    .own_layer         (own_layer),
    .own_clear         (own_clear)
  );

  // Bank row
  // The crossbar register stage is used, so a read reaches the partition's
  // input register on the sixth edge.
  ulp_bank_field #(
    .LAYERS         (LAYERS),
    .CROSSBAR_STAGE (1'b1)
  ) u_bank_field (
    .core_clk     (core_clk),
    .group_clk    (group_clk),
    .rst_n        (unit_rst_n[RST_BANKS]),
    .group_rst_n  (unit_rst_n[RST_GROUP +: 4]),
    .read_rst_n   (unit_rst_n[RST_READ +: 4]),
    .wr_valid     (wr_valid),
    .wr_layer     (wr_layer),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_waiting   (rd_waiting),
    .own_set      (own_set),
    .own_layer    (own_layer),
    .own_clear    (own_clear),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // Registers beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_link
    ulp_port_link u_link (
      .core_clk         (core_clk),
      .rst_n            (unit_rst_n[RST_LINK + p]),
      .job_send         (job_send[p]),
      .job_bus          (job_bus),
      .in_service       (ports_in_service[p]),
      .reg_select       (part_reg_sel[p]),
      .reg_write        (part_reg_we),
      .reg_address      (part_reg_addr),
      .reg_write_data   (part_reg_wdata),
      .port_rst_n       (port_rst_n[p]),
      .job_ready        (job_ready[p]),
      .job_done         (job_done[p]),
      .job_dropped      (job_dropped[p]),
      .idle             (part_idle[p]),
      .settling         (part_settling[p]),
      .reg_ack          (part_reg_ack[p]),
      .reg_read_data    (part_reg_rdata[p]),
      .port_job_valid   (port_job_valid[p]),
      .port_job_data    (port_job_data[p]),
      .port_in_service  (port_in_service[p]),
      .port_reg_sel     (port_reg_sel[p]),
      .port_reg_we      (port_reg_we[p]),
      .port_reg_addr    (port_reg_addr[p]),
      .port_reg_wdata   (port_reg_wdata[p]),
      .port_job_ready   (port_job_ready[p]),
      .port_job_done    (port_job_done[p]),
      .port_job_dropped (port_job_dropped[p]),
      .port_idle        (port_idle[p]),
      .port_reg_ack     (port_reg_ack[p]),
      .port_reg_rdata   (port_reg_rdata[p])
    );
  end

  // Port partitions, west to east
  ulp_port u_port0 (
    .core_clk     (part_clk[0]),
    .core_rst_n   (port_core_rst_n[0]),
    .port_clk     (port_clk0),
    .port_rst_n   (port_rst0_n),
    .in_service   (port_in_service[0]),
    .job_valid    (port_job_valid[0]),
    .job_ready    (port_job_ready[0]),
    .job_data     (port_job_data[0]),
    .job_done     (port_job_done[0]),
    .job_dropped  (port_job_dropped[0]),
    .rd_req_valid (rd_req_valid[0]),
    .rd_req_addr  (rd_req_addr[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .reg_sel      (port_reg_sel[0]),
    .reg_we       (port_reg_we[0]),
    .reg_addr     (port_reg_addr[0]),
    .reg_wdata    (port_reg_wdata[0]),
    .reg_rdata    (port_reg_rdata[0]),
    .reg_ack      (port_reg_ack[0]),
    .idle         (port_idle[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .axis_tdata   (axis0_tdata),
    .axis_tkeep   (axis0_tkeep),
    .axis_tlast   (axis0_tlast),
    .axis_tuser   (axis0_tuser),
    .axis_tvalid  (axis0_tvalid),
    .axis_tready  (axis0_tready)
  );

  ulp_port u_port1 (
    .core_clk     (part_clk[1]),
    .core_rst_n   (port_core_rst_n[1]),
    .port_clk     (port_clk1),
    .port_rst_n   (port_rst1_n),
    .in_service   (port_in_service[1]),
    .job_valid    (port_job_valid[1]),
    .job_ready    (port_job_ready[1]),
    .job_data     (port_job_data[1]),
    .job_done     (port_job_done[1]),
    .job_dropped  (port_job_dropped[1]),
    .rd_req_valid (rd_req_valid[1]),
    .rd_req_addr  (rd_req_addr[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .reg_sel      (port_reg_sel[1]),
    .reg_we       (port_reg_we[1]),
    .reg_addr     (port_reg_addr[1]),
    .reg_wdata    (port_reg_wdata[1]),
    .reg_rdata    (port_reg_rdata[1]),
    .reg_ack      (port_reg_ack[1]),
    .idle         (port_idle[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .axis_tdata   (axis1_tdata),
    .axis_tkeep   (axis1_tkeep),
    .axis_tlast   (axis1_tlast),
    .axis_tuser   (axis1_tuser),
    .axis_tvalid  (axis1_tvalid),
    .axis_tready  (axis1_tready)
  );

  ulp_port u_port2 (
    .core_clk     (part_clk[2]),
    .core_rst_n   (port_core_rst_n[2]),
    .port_clk     (port_clk2),
    .port_rst_n   (port_rst2_n),
    .in_service   (port_in_service[2]),
    .job_valid    (port_job_valid[2]),
    .job_ready    (port_job_ready[2]),
    .job_data     (port_job_data[2]),
    .job_done     (port_job_done[2]),
    .job_dropped  (port_job_dropped[2]),
    .rd_req_valid (rd_req_valid[2]),
    .rd_req_addr  (rd_req_addr[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .reg_sel      (port_reg_sel[2]),
    .reg_we       (port_reg_we[2]),
    .reg_addr     (port_reg_addr[2]),
    .reg_wdata    (port_reg_wdata[2]),
    .reg_rdata    (port_reg_rdata[2]),
    .reg_ack      (port_reg_ack[2]),
    .idle         (port_idle[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .axis_tdata   (axis2_tdata),
    .axis_tkeep   (axis2_tkeep),
    .axis_tlast   (axis2_tlast),
    .axis_tuser   (axis2_tuser),
    .axis_tvalid  (axis2_tvalid),
    .axis_tready  (axis2_tready)
  );

  ulp_port u_port3 (
    .core_clk     (part_clk[3]),
    .core_rst_n   (port_core_rst_n[3]),
    .port_clk     (port_clk3),
    .port_rst_n   (port_rst3_n),
    .in_service   (port_in_service[3]),
    .job_valid    (port_job_valid[3]),
    .job_ready    (port_job_ready[3]),
    .job_data     (port_job_data[3]),
    .job_done     (port_job_done[3]),
    .job_dropped  (port_job_dropped[3]),
    .rd_req_valid (rd_req_valid[3]),
    .rd_req_addr  (rd_req_addr[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .reg_sel      (port_reg_sel[3]),
    .reg_we       (port_reg_we[3]),
    .reg_addr     (port_reg_addr[3]),
    .reg_wdata    (port_reg_wdata[3]),
    .reg_rdata    (port_reg_rdata[3]),
    .reg_ack      (port_reg_ack[3]),
    .idle         (port_idle[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .axis_tdata   (axis3_tdata),
    .axis_tkeep   (axis3_tkeep),
    .axis_tlast   (axis3_tlast),
    .axis_tuser   (axis3_tuser),
    .axis_tvalid  (axis3_tvalid),
    .axis_tready  (axis3_tready)
  );

endmodule
