// Top-level testbench of ulp_top
`timescale 1ns/1ps

module ulp_tb;
  import ulp_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real        core_period;
  logic       core_clk;
  logic [3:0] port_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic [3:0] port_rst_n;
  logic       ring_rst_n;

  initial begin
    string text;
    core_period = 1.0;
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The four MAC clocks differ by a few hundred ppm so that their phases walk.
  for (genvar p = 0; p < 4; p++) begin : gen_port_clock
    localparam real PERIOD = 2.560 + 0.0005 * ((p == 0) ? -1 : (p == 1) ? 1 : (p == 2) ? -2 : 2);
    initial begin
      port_clk[p] = 1'b0;
      #(0.37 + 0.61 * p);
      forever #(PERIOD / 2.0) port_clk[p] = ~port_clk[p];
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         re_valid;
  logic         re_ready;
  logic [127:0] re_data;
  logic [3:0]   re_layer;
  logic [8:0]   re_prb;
  logic [3:0]   re_symbol;
  logic         re_last;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         sym_strobe;
  logic [7:0]   sym_frame;
  logic [3:0]   sym_subframe;
  logic [5:0]   sym_slot;
  logic [3:0]   sym_symbol;
  logic [63:0]  axis_tdata [4];
  logic [7:0]   axis_tkeep [4];
  logic [3:0]   axis_tlast;
  logic [3:0]   axis_tuser;
  logic [3:0]   axis_tvalid;
  logic [3:0]   axis_tready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [11:0]  scan_out;

  ulp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk0      (port_clk[0]),
    .port_clk1      (port_clk[1]),
    .port_clk2      (port_clk[2]),
    .port_clk3      (port_clk[3]),
    .port_rst0_n    (port_rst_n[0]),
    .port_rst1_n    (port_rst_n[1]),
    .port_rst2_n    (port_rst_n[2]),
    .port_rst3_n    (port_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_layer       (re_layer),
    .re_prb         (re_prb),
    .re_symbol      (re_symbol),
    .re_last        (re_last),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .sym_strobe     (sym_strobe),
    .sym_frame      (sym_frame),
    .sym_subframe   (sym_subframe),
    .sym_slot       (sym_slot),
    .sym_symbol     (sym_symbol),
    .axis0_tdata    (axis_tdata[0]),
    .axis0_tkeep    (axis_tkeep[0]),
    .axis0_tlast    (axis_tlast[0]),
    .axis0_tuser    (axis_tuser[0]),
    .axis0_tvalid   (axis_tvalid[0]),
    .axis0_tready   (axis_tready[0]),
    .axis1_tdata    (axis_tdata[1]),
    .axis1_tkeep    (axis_tkeep[1]),
    .axis1_tlast    (axis_tlast[1]),
    .axis1_tuser    (axis_tuser[1]),
    .axis1_tvalid   (axis_tvalid[1]),
    .axis1_tready   (axis_tready[1]),
    .axis2_tdata    (axis_tdata[2]),
    .axis2_tkeep    (axis_tkeep[2]),
    .axis2_tlast    (axis_tlast[2]),
    .axis2_tuser    (axis_tuser[2]),
    .axis2_tvalid   (axis_tvalid[2]),
    .axis2_tready   (axis_tready[2]),
    .axis3_tdata    (axis_tdata[3]),
    .axis3_tkeep    (axis_tkeep[3]),
    .axis3_tlast    (axis_tlast[3]),
    .axis3_tuser    (axis_tuser[3]),
    .axis3_tvalid   (axis_tvalid[3]),
    .axis3_tready   (axis_tready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string  test_name;
  bit     judge;
  bit     case_mode;
  bit     finishing;
  longint core_cycle;
  longint watchdog_cycles;
  int     phase;
  logic [1:0]  tready_mode [4];
  logic [31:0] tready_seed [4];
  int          tready_serial [4];
  longint      busy_ready [4];
  longint      busy_beats [4];
  int          busy_gaps [4];
  int          busy_longest [4];
  logic [3:0]  measured_ports;
  real         least_busy;
  int          busy_samples;

  // Frames as they arrive, in either kind of run
  logic [73:0] rx_beats [4][$];
  realtime     rx_start [4];

  // Frame scoreboard, for runs whose stimulus the bench makes. Frames are
  // planned per job, and a job belongs to the port that sends its first frame.
  frame_t      planned [$];
  job_t        jobs [$];
  int          port_job [4];
  int          port_last_job [4];
  int          unclaimed_from;
  int          outstanding;
  int          epoch_floor;
  realtime     epoch_time;
  bit          need_later_job [4];
  int          frames_whole [4];
  int          frames_aborted [4];
  int          frames_cut [4];
  int          frames_sent [4];
  int          jobs_taken [4];
  logic [31:0] drops_seen [4];

  // Frame scoreboard, for runs from a case folder
  logic [79:0] case_lines [$];
  int          case_frame_line [$];
  int          case_job_frame [$];
  int          case_job_port [$];
  int          case_job_seen [$];
  int          case_port_job [4];
  int          case_port_last [4];
  int          case_unclaimed;
  int          case_frames [4];
  int          case_jobs [4];
  int          case_total;

  // Reference state of the design, as the bench drives it
  logic [3:0]  model_ports;
  logic [15:0] model_layer_enable;
  int          model_frame_bytes;
  logic [15:0] model_eaxc [16];
  logic [47:0] model_mac_da [4];
  logic [47:0] model_mac_sa [4];
  logic [15:0] model_vlan [4];
  logic [7:0]  model_seq [16];
  int          model_windows;
  int          model_desc_dropped;
  int          model_dropped_at_once;
  bit          model_dropping;
  int          model_dropping_count;

  bit          stream_stop;
  int          beats_sent;
  int          descriptors_sent;
  airtime_t    air_now;

  initial begin
    judge = 0;
    case_mode = 0;
    finishing = 0;
    core_cycle = 0;
    watchdog_cycles = 200000;
    phase = 0;
    measured_ports = 4'h0;
    least_busy = 100.0;
    busy_samples = 0;
    stream_stop = 0;
    beats_sent = 0;
    descriptors_sent = 0;
    air_now = '{frame: 8'd3, subframe: 4'd0, slot: 6'd0, symbol: 4'd0};
    unclaimed_from = 0;
    outstanding = 0;
    epoch_floor = 0;
    epoch_time = 0.0;
    case_unclaimed = 0;
    case_total = 0;
    for (int p = 0; p < 4; p++) begin
      tready_mode[p] = 2'd0;
      tready_seed[p] = 32'h0;
      tready_serial[p] = 0;
      rx_start[p] = 0.0;
      port_job[p] = -1;
      port_last_job[p] = -1;
      need_later_job[p] = 0;
      frames_whole[p] = 0;
      frames_aborted[p] = 0;
      frames_cut[p] = 0;
      frames_sent[p] = 0;
      jobs_taken[p] = 0;
      drops_seen[p] = 0;
      case_port_job[p] = -1;
      case_port_last[p] = -1;
      case_frames[p] = 0;
      case_jobs[p] = 0;
    end
    model_reset();
  end

  // ---------------------------------------------------------------------------
  // Reset windows and unknown outputs
  // ---------------------------------------------------------------------------

  int edges_since_fall;
  int edges_since_rise;
  int stored_at_most;
  int desc_low;
  int ring_low;
  int ring_high;
  int ring_resets;

  initial begin
    edges_since_fall = 0;
    edges_since_rise = 0;
    stored_at_most = 0;
    desc_low = 0;
    ring_low = 0;
    ring_high = 0;
    ring_resets = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == watchdog_cycles) fail($sformatf("watchdog: run still going after %0d core_clk cycles", watchdog_cycles));
    if (failed && !finishing) finish_run();
    if (!core_rst_n) begin
      edges_since_fall++;
      edges_since_rise = 0;
    end else begin
      edges_since_rise++;
      edges_since_fall = 0;
    end
  end

  // re_ready and desc_ready are low from the second edge after core_rst_n
  // falls until the eighth after it rises. Outside that window desc_ready
  // may dip for a cycle or two, but not stay low, while the store cannot be
  // full.
  always @(negedge core_clk) begin
    if (core_rst_n && desc_ready === 1'b0) desc_low++;
    else desc_low = 0;
    if (judge) begin
      if ($isunknown({re_ready, desc_ready})) fail("re_ready or desc_ready unknown");
      if (((!core_rst_n && edges_since_fall >= 2) || (core_rst_n && edges_since_rise < 8))
          && (re_ready !== 1'b0 || desc_ready !== 1'b0)) begin
        fail($sformatf("re_ready or desc_ready high %0d edges after core_rst_n %s",
                       core_rst_n ? edges_since_rise : edges_since_fall, core_rst_n ? "rose" : "fell"));
      end
      if (edges_since_rise >= 8 && stored_at_most < 128 && desc_low > 3) begin
        fail($sformatf("desc_ready low for %0d cycles with at most %0d descriptors stored", desc_low, stored_at_most));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Stream ports
  // ---------------------------------------------------------------------------

  // Falls of tvalid inside a frame, allowed only where a run asks for them
  bit may_run_dry [4];
  int underruns_seen [4];

  initial for (int p = 0; p < 4; p++) may_run_dry[p] = 0;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    bit reset_before;

    initial reset_before = 0;

    ulp_tb_axis_sink #(.PORT(p)) u_sink (
      .clk         (port_clk[p]),
      .rst_n       (port_rst_n[p]),
      .judge       (judge),
      .tdata       (axis_tdata[p]),
      .tkeep       (axis_tkeep[p]),
      .tlast       (axis_tlast[p]),
      .tuser       (axis_tuser[p]),
      .tvalid      (axis_tvalid[p]),
      .tready      (axis_tready[p]),
      .mode        (tready_mode[p]),
      .seed        (tready_seed[p]),
      .mode_serial (tready_serial[p]),
      .phase       (phase),
      .may_run_dry (may_run_dry[p]),
      .underruns   (underruns_seen[p]),
      .busy_ready  (busy_ready[p]),
      .busy_beats  (busy_beats[p]),
      .gaps        (busy_gaps[p]),
      .longest_gap (busy_longest[p])
    );

    always @(negedge port_clk[p]) begin
      if (!port_rst_n[p]) begin
        if (!reset_before && judge) need_later_job[p] = 1;
        reset_before = 1;
        if (!case_mode && rx_beats[p].size() > 0) check_frame(p, 1);
      end else begin
        reset_before = 0;
        if (judge && axis_tvalid[p] === 1'b1 && axis_tready[p] === 1'b1) begin
          if (rx_beats[p].size() == 0) rx_start[p] = $realtime;
          rx_beats[p].push_back({axis_tuser[p], axis_tlast[p], axis_tkeep[p], axis_tdata[p]});
          if (axis_tlast[p]) begin
            if (case_mode) case_frame(p);
            else check_frame(p, 0);
          end
        end
      end
    end
  end

  // Header of a received frame, for messages
  function automatic string rx_header(input int p);
    logic [7:0] header [40];
    int count;
    count = rx_beats[p].size();
    for (int i = 0; i < 40; i++) header[i] = 8'h00;
    for (int j = 0; j < 5 && j < count; j++) begin
      for (int i = 0; i < 8; i++) header[8 * j + i] = rx_beats[p][j][8 * i +: 8];
    end
    return $sformatf("%0d beats, eAxC %02h%02h seq %0d air %0d/%0h%02h section %0h start %0d num %0d comp %02h",
                     count, header[22], header[23], header[24], header[27], header[28], header[29],
                     {header[30], header[31][7:4]}, {header[31][1:0], header[32]}, header[33], header[34]);
  endfunction

  // ---------------------------------------------------------------------------
  // Case runs: frames of a job from the case folder
  // ---------------------------------------------------------------------------

  // Beat k of a case frame as port p must send it. The case leaves bytes 0 to
  // 11 and 14 to 15 at 0, and the bench fills in the port's addresses and
  // VLAN tag from the register writes it has made.
  function automatic logic [73:0] case_beat(input int p, input int frame, input int k);
    logic [73:0] beat;
    beat = case_lines[case_frame_line[frame] + k][73:0];
    if (k == 0) begin
      for (int i = 0; i < 6; i++) beat[8 * i +: 8] = model_mac_da[p][8 * (5 - i) +: 8];
      beat[55:48] = model_mac_sa[p][47:40];
      beat[63:56] = model_mac_sa[p][39:32];
    end else if (k == 1) begin
      for (int i = 0; i < 4; i++) beat[8 * i +: 8] = model_mac_sa[p][8 * (3 - i) +: 8];
      beat[55:48] = model_vlan[p][15:8];
      beat[63:56] = model_vlan[p][7:0];
    end
    return beat;
  endfunction

  function automatic int case_frame_beats(input int frame);
    return case_frame_line[frame + 1] - case_frame_line[frame];
  endfunction

  // First beat at which the received frame differs from a case frame, or -1
  function automatic int case_difference(input int p, input int frame);
    int count;
    int beats;
    count = rx_beats[p].size();
    beats = case_frame_beats(frame);
    for (int k = 0; k < count && k < beats; k++) begin
      if (rx_beats[p][k] !== case_beat(p, frame, k)) return k;
    end
    if (count != beats) return (count < beats) ? count : beats;
    return -1;
  endfunction

  function automatic void case_show(input int p, input int frame, input int k);
    logic [73:0] got;
    logic [73:0] want;
    got = (k < rx_beats[p].size()) ? rx_beats[p][k] : 74'h0;
    want = (k < case_frame_beats(frame)) ? case_beat(p, frame, k) : 74'h0;
    $display("  port %0d beat %0d: got user %b last %b keep %02h data %016h, expected user %b last %b keep %02h data %016h",
             p, k, got[73], got[72], got[71:64], got[63:0], want[73], want[72], want[71:64], want[63:0]);
  endfunction

  // A port that holds a job must send its next frame. Otherwise the frame
  // opens a job that no port has taken yet, later than the port's last one,
  // since jobs are dealt in order.
  function automatic void case_frame(input int p);
    int job;
    int frame;
    int k;

    job = case_port_job[p];
    if (job >= 0) begin
      frame = case_job_frame[job] + case_job_seen[job];
      k = case_difference(p, frame);
      if (k >= 0) begin
        case_show(p, frame, k);
        fail($sformatf("port %0d: frame %0d of job %0d differs at beat %0d (%s)",
                       p, case_job_seen[job], job, k, rx_header(p)));
        rx_beats[p].delete();
        return;
      end
    end else begin
      for (int j = case_unclaimed; j < case_job_port.size() && job < 0; j++) begin
        if (case_job_port[j] < 0 && j > case_port_last[p] && case_difference(p, case_job_frame[j]) < 0) job = j;
      end
      if (job < 0) begin
        frame = -1;
        for (int j = case_unclaimed; j < case_job_port.size() && frame < 0; j++) begin
          if (case_job_port[j] < 0 && j > case_port_last[p]) frame = case_job_frame[j];
        end
        if (frame >= 0) case_show(p, frame, case_difference(p, frame));
        fail($sformatf("port %0d: frame (%s) opens no job that is still to come", p, rx_header(p)));
        rx_beats[p].delete();
        return;
      end
      if (!model_ports[p]) fail($sformatf("port %0d: took job %0d while out of service", p, job));
      case_job_port[job] = p;
      case_port_last[p] = job;
      case_jobs[p]++;
    end

    case_job_seen[job]++;
    case_frames[p]++;
    case_total++;
    case_port_job[p] = (case_job_frame[job] + case_job_seen[job] == case_job_frame[job + 1]) ? -1 : job;
    while (case_unclaimed < case_job_port.size() && case_job_port[case_unclaimed] >= 0) case_unclaimed++;
    rx_beats[p].delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Runs with their own stimulus: frames of planned jobs
  // ---------------------------------------------------------------------------

  // Frame i of job j as port p sends it
  function automatic frame_t job_frame(input int j, input int i, input int p);
    frame_t f;
    f = planned[jobs[j].first + i];
    f.mac_da = jobs[j].mac_da[p];
    f.mac_sa = jobs[j].mac_sa[p];
    f.vlan = jobs[j].vlan[p];
    return f;
  endfunction

  // The received frame is frame f, or begins like it when partial. The
  // header goes first, as it rules out most candidates without the payload.
  function automatic bit frame_matches(input int p, input frame_t f, input bit partial, input int prefix);
    logic [7:0] bytes [FRAME_MAX];
    int length;
    int beats;

    length = frame_length(f);
    beats = (length + 7) / 8;
    if (partial ? (prefix >= beats) : (prefix != beats)) return 0;
    for (int i = 0; i < FRAME_MAX; i++) bytes[i] = 8'h00;
    build_header(f, bytes);
    for (int j = 0; j < 4 && j < prefix; j++) begin
      if (rx_beats[p][j] !== frame_beat(bytes, length, j)) return 0;
    end
    length = build_frame(f, bytes);
    for (int j = 0; j < prefix; j++) begin
      if (rx_beats[p][j] !== frame_beat(bytes, length, j)) return 0;
    end
    return 1;
  endfunction

  function automatic void show_difference(input int p, input frame_t f);
    logic [7:0] bytes [FRAME_MAX];
    int length;
    length = build_frame(f, bytes);
    for (int j = 0; j < rx_beats[p].size(); j++) begin
      if (j * 8 < length && rx_beats[p][j] !== frame_beat(bytes, length, j)) begin
        $display("  port %0d beat %0d got %h expected %h", p, j, rx_beats[p][j], frame_beat(bytes, length, j));
        break;
      end
    end
  endfunction

  function automatic void set_droppable(input int j);
    if (!jobs[j].droppable) begin
      jobs[j].droppable = 1;
      outstanding -= jobs[j].count - jobs[j].seen;
    end
  endfunction

  // A test marks, when it resets or stalls a port, the job that port is
  // sending and every job that no port has taken yet, as any of them may
  // have been dealt to it. A core reset marks every job of all ports.
  function automatic void mark_droppable(input logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (ports[p] && port_job[p] >= 0) set_droppable(port_job[p]);
    end
    for (int j = unclaimed_from; j < jobs.size(); j++) begin
      if (jobs[j].port < 0) set_droppable(j);
    end
  endfunction

  // A port sends the frames of its job in order. A job may stop early only
  // when it may be dropped, and a frame that was aborted or cut by a port
  // reset must begin like one of such a job. A frame that does not continue
  // the port's job opens a later job that no port has taken yet. After a
  // core reset, a frame that begins more than 64 ns later must belong to
  // traffic planned after the reset.
  function automatic void check_frame(input int p, input bit cut);
    int   count;
    int   prefix;
    int   job;
    int   low;
    bit   aborted;
    bit   partial;
    bit   stale;
    bit   continues;

    count = rx_beats[p].size();
    aborted = !cut && rx_beats[p][count - 1][73];
    partial = cut || aborted;
    prefix = aborted ? count - 1 : count;
    stale = rx_start[p] > epoch_time;

    if (aborted && rx_beats[p][count - 1] !== {1'b1, 1'b1, 8'h01, 64'h0}) begin
      fail($sformatf("port %0d: malformed abort beat %h", p, rx_beats[p][count - 1]));
    end
    if (aborted && prefix == 0) begin
      fail($sformatf("port %0d: abort beat outside a frame", p));
    end

    // The port's own job first
    job = port_job[p];
    if (job >= 0) begin
      continues = !need_later_job[p] && !(stale && job < epoch_floor)
                  && frame_matches(p, job_frame(job, jobs[job].seen, p), partial, prefix);
      if (!continues && jobs[job].droppable) begin
        jobs[job].broken = 1;
        port_job[p] = -1;
        job = -1;
      end else if (!continues) begin
        show_difference(p, job_frame(job, jobs[job].seen, p));
        fail($sformatf("port %0d: frame %0d of job %0d (%s) missing, %s frame (%s) came instead",
                       p, jobs[job].seen, job, frame_name(job_frame(job, jobs[job].seen, p)),
                       cut ? "a cut" : aborted ? "an aborted" : "a whole", rx_header(p)));
        rx_beats[p].delete();
        return;
      end
    end

    // Else a later job that no port has taken
    if (job < 0) begin
      low = unclaimed_from;
      if (stale && low < epoch_floor) low = epoch_floor;
      for (int j = low; j < jobs.size() && job < 0; j++) begin
        if (jobs[j].port < 0 && j > port_last_job[p] && frame_matches(p, job_frame(j, 0, p), partial, prefix)) job = j;
      end
      if (job < 0) begin
        low = -1;
        for (int j = unclaimed_from; j < jobs.size() && low < 0; j++) begin
          if (jobs[j].port < 0 && j > port_last_job[p] && !jobs[j].droppable) low = j;
        end
        if (low >= 0) begin
          show_difference(p, job_frame(low, 0, p));
          fail($sformatf("port %0d: %s frame (%s) opens no job still to come; the first job no port has taken is %0d (%s)",
                         p, cut ? "cut" : aborted ? "aborted" : "whole", rx_header(p), low, frame_name(job_frame(low, 0, p))));
        end else begin
          fail($sformatf("port %0d: %s frame (%s) after every expected frame",
                         p, cut ? "cut" : aborted ? "aborted" : "whole", rx_header(p)));
        end
        rx_beats[p].delete();
        return;
      end
      if (!jobs[job].in_service[p] && !model_ports[p]) begin
        fail($sformatf("port %0d: took job %0d while out of service", p, job));
      end
      jobs[job].port = p;
      port_last_job[p] = job;
      jobs_taken[p]++;
      while (unclaimed_from < jobs.size() && jobs[unclaimed_from].port >= 0) unclaimed_from++;
    end

    if (partial && !jobs[job].droppable) begin
      fail($sformatf("port %0d: frame %s %s", p, frame_name(job_frame(job, jobs[job].seen, p)),
                     cut ? "cut short" : "aborted"));
    end
    if (need_later_job[p] && !cut) begin
      if (partial) fail($sformatf("port %0d: first frame after a port reset is not whole", p));
      need_later_job[p] = 0;
    end

    if (!jobs[job].droppable) outstanding--;
    jobs[job].seen++;
    if (partial) begin
      jobs[job].broken = 1;
      jobs[job].broken_at = jobs[job].seen - 1;
      port_job[p] = -1;
    end else begin
      port_job[p] = (jobs[job].seen == jobs[job].count) ? -1 : job;
    end
    if (cut) frames_cut[p]++;
    else if (aborted) frames_aborted[p]++;
    else begin
      frames_whole[p]++;
      if (job >= epoch_floor) frames_sent[p]++;
    end
    rx_beats[p].delete();
  endfunction

  task automatic wait_frames_done(input int timeout);
    int cycles;
    cycles = 0;
    while (outstanding > 0) begin
      core_edge();
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("%0d expected frames still outstanding after %0d cycles", outstanding, timeout));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
    int          start;
  } ring_frame_t;

  ring_frame_t ring_pass [$];
  ring_frame_t ring_responses [$];
  int          ring_cycle;
  int          ring_beat;
  ring_frame_t ring_rx;
  int          ring_response_start;

  initial begin
    ring_cycle = 0;
    ring_beat = 0;
    ring_rx = '{header: 16'h0, data: 32'h0, start: 0};
    ring_response_start = -100;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
    end else begin
      ring_high++;
      if (ring_low > 0) ring_resets++;
      ring_low = 0;
    end

    if (judge) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && ((!ring_rst_n && ring_low >= 3) || (ring_rst_n && ring_resets > 0 && ring_high <= 1))) begin
        fail("ring_out_valid high during ring reset");
      end
      if (!ring_rst_n) begin
        ring_beat = 0;
      end else if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data unknown in a valid beat");
        case (ring_beat)
          0: begin
            ring_rx.header = ring_out_data;
            ring_rx.start = ring_cycle;
          end
          1: ring_rx.data[31:16] = ring_out_data;
          default: ring_rx.data[15:0] = ring_out_data;
        endcase
        ring_beat++;
        if (ring_beat == 3) begin
          ring_beat = 0;
          ring_frame_out(ring_rx);
        end
      end else if (ring_beat != 0) begin
        fail("ring frame on ring_out shorter than three beats");
        ring_beat = 0;
      end
    end
  end

  // A frame on ring_out is either the next frame sent for passing through,
  // three cycles after it went in unless a response held it back, or a
  // response to the access under way.
  function automatic void ring_frame_out(input ring_frame_t frame);
    int latency;
    if (ring_pass.size() > 0 && frame.header == ring_pass[0].header && frame.data == ring_pass[0].data) begin
      latency = frame.start - ring_pass[0].start;
      if (latency != 3 && !(ring_response_start > ring_pass[0].start && latency > 3 && latency <= 9)) begin
        fail($sformatf("ring: frame %04h %08h passed through in %0d cycles", frame.header, frame.data, latency));
      end
      ring_pass.pop_front();
    end else if (frame.header[15:12] == 4'd1 && frame.header[10]) begin
      ring_responses.push_back(frame);
      ring_response_start = frame.start;
    end else begin
      fail($sformatf("ring: unexpected frame %04h %08h", frame.header, frame.data));
    end
  endfunction

  // Inputs change a little after the edge. A flop in Verilator can see a
  // value that a resumed process writes on its own edge.
  task automatic core_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #0.1;
  endtask

  task automatic port_edge(input int p);
    @(posedge port_clk[p]);
    #0.1;
  endtask

  // Ring tasks start and end just after a ring_clk edge.
  task automatic ring_send(input logic [15:0] header, input logic [31:0] data, input bit pass_through);
    if (pass_through) ring_pass.push_back('{header: header, data: data, start: ring_cycle + 1});
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    ring_edge();
    ring_in_data <= data[31:16];
    ring_edge();
    ring_in_data <= data[15:0];
    ring_edge();
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0;
  endtask

  task automatic ring_idle(input int cycles);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0;
    repeat (cycles) ring_edge();
  endtask

  task automatic ring_wait_response(input int timeout, output ring_frame_t frame, output bit arrived);
    arrived = 0;
    frame = '{header: 16'h0, data: 32'h0, start: 0};
    for (int i = 0; i < timeout && !arrived; i++) begin
      @(negedge ring_clk);
      if (ring_responses.size() > 0) begin
        frame = ring_responses.pop_front();
        arrived = 1;
      end
    end
    ring_edge();
  endtask

  task automatic reg_access(input bit write, input logic [8:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    ring_frame_t response;
    bit          arrived;
    logic [15:0] header;

    header = {4'd1, write, 1'b0, 1'b0, address};
    if (ring_responses.size() != 0) fail("ring: response without a request");
    ring_edge();
    ring_send(header, data, 0);
    ring_wait_response(400, response, arrived);
    read_data = response.data;
    if (!arrived) begin
      fail($sformatf("ring: no response to %s of %03h", write ? "write" : "read", address));
    end else if (response.header !== (header | 16'h0400)) begin
      fail($sformatf("ring: %s of %03h answered with header %04h", write ? "write" : "read", address, response.header));
    end else if (write && response.data !== data) begin
      fail($sformatf("ring: write of %03h answered with data %08h, not %08h", address, response.data, data));
    end
    if (write) model_register_write(address, data);
    core_edge();
  endtask

  task automatic reg_write(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [8:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    reg_access(0, address, 32'h0, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, want, mask));
    end
  endtask

  function automatic logic [8:0] port_register(input int p, input int offset);
    return 9'(32'h100 + 32'h40 * p + offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  function automatic void model_reset();
    model_ports = 4'h0;
    model_layer_enable = 16'hffff;
    model_frame_bytes = 1514;
    for (int l = 0; l < 16; l++) begin
      model_eaxc[l] = 16'(l);
      model_seq[l] = 8'h0;
    end
    for (int p = 0; p < 4; p++) begin
      model_mac_da[p] = 48'h0;
      model_mac_sa[p] = 48'h0;
      model_vlan[p] = 16'h0;
    end
    model_windows = 0;
    model_desc_dropped = 0;
    model_dropped_at_once = 0;
    model_dropping = 0;
    model_dropping_count = 0;
  endfunction

  function automatic void model_register_write(input logic [8:0] address, input logic [31:0] data);
    int p;
    if (address == 9'h001) model_ports = data[3:0];
    if (address == 9'h002) model_layer_enable = data[15:0];
    if (address == 9'h006) model_frame_bytes = int'(data[13:0]);
    if (address >= 9'h010 && address < 9'h020) model_eaxc[address - 9'h010] = data[15:0];
    if (address >= 9'h100) begin
      p = (address - 9'h100) / 9'h040;
      case (address[5:0])
        6'h00: model_mac_da[p][47:32] = data[15:0];
        6'h01: model_mac_da[p][31:0] = data;
        6'h02: model_mac_sa[p][47:32] = data[15:0];
        6'h03: model_mac_sa[p][31:0] = data;
        6'h04: model_vlan[p] = data[15:0];
        default: ;
      endcase
    end
  endfunction

  // Jobs and frames that the sections of one symbol give, in dealing order.
  // Every present layer brings all three beats of every PRB from first_prb
  // to last_prb. Which port takes a job depends on when the ports come free,
  // so it is left open here.
  function automatic void plan_symbol(input airtime_t air, input section_t sections[$],
                                      input logic [15:0] present, input int first_prb, input int last_prb);
    int     previous_end;
    int     width;
    int     count;
    int     k;
    int     frames;
    longint energy;
    frame_t f;
    job_t   job;

    previous_end = 0;
    foreach (sections[s]) begin
      if ((sections[s].width >= 1 && sections[s].width <= 7) || sections[s].num_prb == 0
          || sections[s].start_prb + sections[s].num_prb > 273 || sections[s].start_prb < previous_end) begin
        model_desc_dropped++;
        continue;
      end
      previous_end = sections[s].start_prb + sections[s].num_prb;
      width = sample_width(sections[s].width);

      for (int start = sections[s].start_prb; start < previous_end; start += WINDOW_PRBS) begin
        count = (previous_end - start < WINDOW_PRBS) ? previous_end - start : WINDOW_PRBS;
        model_windows++;
        for (int l = 0; l < layer_count; l++) begin
          if (!model_layer_enable[l] || !present[l] || start < first_prb || start + count - 1 > last_prb) continue;
          energy = 0;
          for (int prb = start; prb < start + count; prb++) energy += prb_energy(air, l, prb);
          if (energy < threshold_value(sections[s].threshold) * count) continue;

          // With no port in service the top drops the job at once, and
          // while every port in service drops what it is dealt, the
          // partition does. Its frames still advance the sequence counter.
          k = prbs_per_frame(model_frame_bytes, width);
          frames = (count + k - 1) / k;
          if (model_ports == 4'h0 || model_dropping) begin
            model_seq[l] = 8'(model_seq[l] + frames);
            if (model_dropping) model_dropping_count++;
            else model_dropped_at_once++;
            continue;
          end
          job.first = planned.size();
          job.count = frames;
          job.port = -1;
          job.seen = 0;
          job.droppable = 0;
          job.broken = 0;
          job.broken_at = -1;
          job.in_service = model_ports;
          for (int p = 0; p < 4; p++) begin
            job.mac_da[p] = model_mac_da[p];
            job.mac_sa[p] = model_mac_sa[p];
            job.vlan[p] = model_vlan[p];
          end
          for (int i = 0; i < frames; i++) begin
            f.job = jobs.size();
            f.layer = l;
            f.eaxc = model_eaxc[l];
            f.seqid = 8'(model_seq[l] + i);
            f.section_id = sections[s].section_id;
            f.air = air;
            f.start_prb = start + i * k;
            f.num_prb = (count - i * k < k) ? count - i * k : k;
            f.method = sections[s].method;
            f.width = width;
            f.mac_da = 48'h0;
            f.mac_sa = 48'h0;
            f.vlan = 16'h0;
            planned.push_back(f);
          end
          jobs.push_back(job);
          outstanding += frames;
          model_seq[l] = 8'(model_seq[l] + frames);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream, descriptors and strobe (tasks start and end just after a core_clk edge)
  // ---------------------------------------------------------------------------

  task automatic drive_beat(input logic [127:0] data, input int layer, input int prb,
                            input int symbol, input bit last);
    bit taken;
    re_valid <= 1'b1;
    re_data <= data;
    re_layer <= 4'(layer);
    re_prb <= 9'(prb);
    re_symbol <= 4'(symbol);
    re_last <= last;
    taken = 0;
    while (!taken && !stream_stop) begin
      @(negedge core_clk);
      taken = (re_ready === 1'b1);
      core_edge();
    end
    if (taken) beats_sent++;
  endtask

  task automatic drive_desc(input logic [63:0] data);
    bit taken;
    desc_valid <= 1'b1;
    desc_data <= data;
    taken = 0;
    while (!taken && !stream_stop) begin
      @(negedge core_clk);
      taken = (desc_ready === 1'b1);
      core_edge();
    end
    desc_valid <= 1'b0;
    if (taken) begin
      descriptors_sent++;
      stored_at_most++;
    end
  endtask

  task automatic strobe(input airtime_t air);
    sym_strobe <= 1'b1;
    sym_frame <= air.frame;
    sym_subframe <= air.subframe;
    sym_slot <= air.slot;
    sym_symbol <= air.symbol;
    core_edge();
    sym_strobe <= 1'b0;
  endtask

  task automatic core_idle(input int cycles);
    re_valid <= 1'b0;
    desc_valid <= 1'b0;
    repeat (cycles) core_edge();
  endtask

  task automatic stream(input airtime_t air, input logic [15:0] present, input int first_prb, input int last_prb);
    int last_layer;
    last_layer = 0;
    for (int l = 0; l < 16; l++) if (present[l]) last_layer = l;
    for (int prb = first_prb; prb <= last_prb && !stream_stop; prb++) begin
      for (int l = 0; l < 16 && !stream_stop; l++) begin
        if (!present[l]) continue;
        for (int b = 0; b < 3 && !stream_stop; b++) begin
          drive_beat(re_word(air, l, prb, b), l, prb, air.symbol, prb == last_prb && l == last_layer && b == 2);
        end
      end
    end
    re_valid <= 1'b0;
  endtask

  task automatic send_symbol(input airtime_t air, input section_t sections[$], input logic [15:0] present,
                             input int first_prb, input int last_prb);
    plan_symbol(air, sections, present, first_prb, last_prb);
    foreach (sections[s]) drive_desc(descriptor(sections[s], air));
    strobe(air);
    stream(air, present, first_prb, last_prb);
  endtask

  function automatic airtime_t next_symbol(input airtime_t air);
    airtime_t next;
    next = air;
    next.symbol++;
    if (next.symbol == 4'd14) begin
      next.symbol = 4'd0;
      next.slot++;
      if (next.slot == 6'd2) begin
        next.slot = 6'd0;
        next.subframe++;
        if (next.subframe == 4'd10) begin
          next.subframe = 4'd0;
          next.frame++;
        end
      end
    end
    return next;
  endfunction

  function automatic airtime_t next_slot(input airtime_t air);
    airtime_t next;
    next = air;
    next.symbol = 4'd13;
    next = next_symbol(next);
    return next;
  endfunction

  function automatic section_t make_section(input int id, input int start, input int count,
                                            input bit method, input int width);
    section_t s;
    s.section_id = 12'(id);
    s.start_prb = start;
    s.num_prb = count;
    s.method = method;
    s.width = width;
    s.threshold = 8'h00;
    return s;
  endfunction

  // One symbol carrying one section over PRBs first..first+count-1
  task automatic traffic_symbol(input int id, input int first, input int count, input bit method,
                                input int width, input logic [15:0] present);
    section_t sections[$];
    sections.push_back(make_section(id, first, count, method, width));
    air_now = next_symbol(air_now);
    send_symbol(air_now, sections, present, first, first + count - 1);
  endtask

  task automatic set_tready(input int p, input logic [1:0] mode, input logic [31:0] seed);
    tready_mode[p] = mode;
    tready_seed[p] = seed;
    tready_serial[p]++;
  endtask

  // ---------------------------------------------------------------------------
  // Common set-up and closing checks
  // ---------------------------------------------------------------------------

  task automatic initial_reset();
    core_rst_n = 1'b0;
    port_rst_n = 4'h0;
    ring_rst_n = 1'b0;
    re_valid = 1'b0;
    re_data = '0;
    re_layer = '0;
    re_prb = '0;
    re_symbol = '0;
    re_last = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    sym_strobe = 1'b0;
    sym_frame = '0;
    sym_subframe = '0;
    sym_slot = '0;
    sym_symbol = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #100;
    judge = 1;
    #100;
    core_edge();
    #0.3;
    core_rst_n = 1'b1;
    port_rst_n = 4'hf;
    ring_rst_n = 1'b1;
    repeat (40) core_edge();
  endtask

  // Every partition, with its own addresses and an eAxC map that is not the
  // identity, so that a frame from the wrong port or layer cannot pass.
  task automatic configure_ports(input logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_register(p, 0), 32'h0000_0200 + p);
      reg_write(port_register(p, 1), 32'h5a00_1000 + 32'h11 * p);
      reg_write(port_register(p, 2), 32'h0000_0c00 + p);
      reg_write(port_register(p, 3), 32'h3c00_2000 + 32'h101 * p);
      reg_write(port_register(p, 4), 32'h0000_e000 + 32'h10 * p);
    end
    for (int l = 0; l < 16; l++) reg_write(9'(9'h010 + l), 32'h0000_7100 + 32'h1F * l);
    reg_write(9'h001, {28'h0, ports});
  endtask

  task automatic check_counters(input bit exact_frames);
    reg_read(9'h007, model_desc_dropped, 32'hffff_ffff);
    reg_read(9'h008, 32'h0, 32'hffff_ffff);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      if (exact_frames) reg_read(port_register(p, 7), frames_sent[p], 32'hffff_ffff);
      reg_read(port_register(p, 8), 32'h0, 32'hffff_ffff);
      reg_read(port_register(p, 9), 32'h0, 32'hffff_ffff);
    end
  endtask

  task automatic finish_run();
    int missing;
    finishing = 1;
    missing = 0;
    if (!failed) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_beats[p].size() != 0) fail($sformatf("port %0d: frame unfinished at the end (%s)", p, rx_header(p)));
      end
    end
    if (!failed && case_mode) begin
      for (int j = 0; j < case_job_port.size() && !failed; j++) begin
        if (case_job_frame[j] + case_job_seen[j] != case_job_frame[j + 1]) begin
          fail($sformatf("job %0d: %0d of %0d frames came", j, case_job_seen[j], case_job_frame[j + 1] - case_job_frame[j]));
        end
      end
    end
    if (!failed && !case_mode) begin
      foreach (jobs[j]) begin
        if (jobs[j].seen < jobs[j].count && !jobs[j].droppable) begin
          fail($sformatf("job %0d: frame %s never came", j, frame_name(job_frame(j, jobs[j].seen, 0))));
          break;
        end
        if (jobs[j].port < 0) missing++;
      end
    end
    if (!failed && ring_pass.size() != 0) fail("ring: a frame did not pass through");
    if (!failed && ring_responses.size() != 0) fail("ring: response without a request");

    for (int p = 0; p < 4; p++) begin
      if (case_mode) begin
        $display("port %0d: %0d jobs, %0d frames", p, case_jobs[p], case_frames[p]);
      end else begin
        $display("port %0d: %0d jobs, %0d whole frames, %0d aborted, %0d cut by reset",
                 p, jobs_taken[p], frames_whole[p], frames_aborted[p], frames_cut[p]);
      end
    end
    if (case_mode) $display("jobs %0d, frames %0d", case_job_port.size(), case_total);
    else $display("jobs %0d, of which %0d never came", jobs.size(), missing);
    $display("RE beats %0d, descriptors %0d, core_clk cycles %0d", beats_sent, descriptors_sent, core_cycle);
    if (failed) $display("BENCH FAIL %s: %s", test_name, fail_reason);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Busy share of every measured port that sent in the phase just ended
  function automatic void close_phase();
    real share;
    for (int p = 0; p < 4; p++) begin
      if (measured_ports[p] && busy_beats[p] > 0) begin
        share = 100.0 * busy_beats[p] / busy_ready[p];
        $display("phase %0d port %0d: %0d beats in %0d ready cycles, %0.2f%% busy, %0d gaps, longest %0d",
                 phase, p, busy_beats[p], busy_ready[p], share, busy_gaps[p], busy_longest[p]);
        if (share < least_busy) least_busy = share;
        busy_samples++;
      end
    end
    phase++;
  endfunction

  // ---------------------------------------------------------------------------
  // Case folder runs
  // ---------------------------------------------------------------------------

  logic [191:0] stim [262144];
  logic [79:0]  frame_file [262144];
  logic [127:0] case_config [1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string folder);
    string path;
    bit    closed;
    bit    frame_open;

    path = {folder, "/config.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    case_config[0] = '0;
    $readmemh(path, case_config);
    watchdog_cycles = core_cycle + case_config[0][31:0];
    measured_ports = case_config[0][35:32];

    path = {folder, "/stim.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    for (int i = 0; i < 262144; i++) stim[i] = '0;
    $readmemh(path, stim);

    // Beats of every job in order: bit 78 marks a job's first beat, and a
    // line with bit 79 alone ends the file. Lines past the end of the file
    // read as all ones, which is no end marker.
    path = {folder, "/frames.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    for (int i = 0; i < 262144; i++) frame_file[i] = '1;
    $readmemh(path, frame_file);
    closed = 0;
    frame_open = 0;
    for (int i = 0; i < 262144 && !closed && !failed; i++) begin
      if (frame_file[i] === {1'b1, 79'h0}) begin
        closed = 1;
      end else if (frame_file[i][79] || frame_file[i][77:73] != 5'd0 || $isunknown(frame_file[i])) begin
        fail($sformatf("%s line %0d is no beat: %h", path, i + 1, frame_file[i]));
      end else begin
        if (frame_file[i][78]) begin
          if (frame_open) fail($sformatf("%s line %0d starts a job inside a frame", path, i + 1));
          case_job_frame.push_back(case_frame_line.size());
        end
        if (!frame_open) begin
          if (case_job_frame.size() == 0) fail($sformatf("%s begins without a job", path));
          case_frame_line.push_back(case_lines.size());
        end
        case_lines.push_back(frame_file[i]);
        frame_open = !frame_file[i][72];
      end
    end
    if (!closed) fail($sformatf("%s has no end marker", path));
    if (frame_open) fail($sformatf("%s ends inside a frame", path));
    case_frame_line.push_back(case_lines.size());
    case_job_frame.push_back(case_frame_line.size() - 1);
    for (int j = 0; j + 1 < case_job_frame.size(); j++) begin
      case_job_port.push_back(-1);
      case_job_seen.push_back(0);
    end
  endtask

  task automatic run_case(input string name);
    logic [191:0] command;
    logic [31:0]  value;
    bit           done;
    int           cycles;

    case_mode = 1;
    load_case({"tests/cases/", name});
    done = failed;
    for (int i = 0; i < 262144 && !done; i++) begin
      command = stim[i];
      if (command[191:188] != 4'd1) re_valid <= 1'b0;
      case (command[191:188])
        4'd0: done = 1;
        4'd1: drive_beat(command[127:0], int'(command[131:128]), int'(command[140:132]),
                         int'(command[144:141]), command[145]);
        4'd2: drive_desc(command[63:0]);
        4'd3: strobe('{frame: command[7:0], subframe: command[11:8], slot: command[17:12], symbol: command[21:18]});
        4'd4: reg_write(command[8:0], command[63:32]);
        4'd5: core_idle(int'(command[31:0]));
        4'd6: reg_read(command[8:0], command[63:32], command[95:64]);
        4'd7: begin
          cycles = 0;
          while (!failed && case_total < command[63:32]) begin
            core_edge();
            cycles++;
            if (cycles > command[31:0]) begin
              fail($sformatf("command %0d: %0d frames after %0d cycles, expected %0d (ports %0d %0d %0d %0d)",
                             i, case_total, cycles, command[63:32],
                             case_frames[0], case_frames[1], case_frames[2], case_frames[3]));
            end
          end
          close_phase();
        end
        4'd8: set_tready(int'(command[1:0]), command[3:2], command[63:32]);
        4'd9: reg_read(port_register(int'(command[1:0]), 7), case_frames[command[1:0]], 32'hffff_ffff);
        default: fail($sformatf("command %0d: unknown opcode %0d", i, command[191:188]));
      endcase
      if (failed) done = 1;
    end
    re_valid <= 1'b0;

    // Drain, then allow time for any extra beat
    while (!failed && case_total < case_frame_line.size() - 1) core_edge();
    core_idle(2000);
    if (measured_ports != 4'h0) begin
      close_phase();
      if (busy_samples == 0) fail("no phase measured a port");
      else $display("FIGURE port_busy_pct %0.1f", $floor(least_busy * 10.0) / 10.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring: registers, ring protocol and the ring reset
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [8:0]  address;
    logic [31:0] reset_value;
    logic [31:0] field;
    bit          writable;
  } register_t;

  register_t registers [$];

  function automatic void add_register(input logic [8:0] address, input logic [31:0] reset_value,
                                       input logic [31:0] field, input bit writable);
    registers.push_back('{address: address, reset_value: reset_value, field: field, writable: writable});
  endfunction

  function automatic void list_registers();
    registers.delete();
    add_register(9'h000, 32'h554c5001, 32'hffff_ffff, 0);
    add_register(9'h001, 32'h0, 32'h0000_000f, 1);
    add_register(9'h002, 32'hffff, 32'h0000_ffff, 1);
    add_register(9'h003, 32'h1, 32'h0000_003f, 1);
    add_register(9'h004, 32'h0, 32'hffff_ffff, 1);
    add_register(9'h005, 32'h0, 32'hffff_ffff, 1);
    add_register(9'h006, 32'd1514, 32'h0000_3fff, 1);
    add_register(9'h007, 32'h0, 32'hffff_ffff, 0);
    add_register(9'h008, 32'h0, 32'hffff_ffff, 0);
    add_register(9'h009, 32'h0, 32'hffff_ffff, 0);
    for (int l = 0; l < 16; l++) add_register(9'(9'h010 + l), 32'(l), 32'h0000_ffff, 1);
    for (int p = 0; p < 4; p++) begin
      add_register(port_register(p, 0), 32'h0, 32'h0000_ffff, 1);
      add_register(port_register(p, 1), 32'h0, 32'hffff_ffff, 1);
      add_register(port_register(p, 2), 32'h0, 32'h0000_ffff, 1);
      add_register(port_register(p, 3), 32'h0, 32'hffff_ffff, 1);
      add_register(port_register(p, 4), 32'h0, 32'h0000_ffff, 1);
      add_register(port_register(p, 5), 32'h0001_0000, 32'h00ff_ffff, 1);
      add_register(port_register(p, 6), 32'd32, 32'h0000_003f, 1);
      add_register(port_register(p, 7), 32'h0, 32'hffff_ffff, 0);
      add_register(port_register(p, 8), 32'h0, 32'hffff_ffff, 0);
      add_register(port_register(p, 9), 32'h0, 32'hffff_ffff, 0);
    end
  endfunction

  function automatic bit mapped(input logic [8:0] address);
    if (address < 9'h00a) return 1;
    if (address >= 9'h010 && address < 9'h020) return 1;
    if (address >= 9'h100 && address[5:0] < 6'h0a) return 1;
    return 0;
  endfunction

  // Test pattern of a register. TDD_PERIOD never gets 0 here, since 0 reads as 1.
  function automatic logic [31:0] pattern(input logic [8:0] address, input bit invert);
    logic [31:0] value;
    value = mix32({23'h0, address}) ^ (invert ? 32'hffff_ffff : 32'h0);
    if (address == 9'h003 && value[5:0] == 6'h0) value[0] = 1'b1;
    return value;
  endfunction

  // Ring reset while the core side holds an access. The crossing has no
  // stated latency, so the same access is timed first (a write with the
  // opposite data, so that the read-back tells the two apart), and the reset
  // then acts halfway between the last beat and the start of that response.
  // That leaves a ring cycle or more on either side against a shift in the
  // phase of core_clk.
  task automatic ring_reset_at_core(input bit write, input logic [8:0] address, input logic [31:0] value,
                                    input int reset_cycles);
    ring_frame_t response;
    bit          arrived;
    logic [15:0] header;
    logic [31:0] timed;
    string       kind;
    int          finished;
    int          delay;

    header = {4'd1, write, 2'b00, address};
    timed = write ? ~value : 32'h0;
    kind = write ? "write" : "read";
    if (ring_responses.size() != 0) fail("ring: response without a request");
    ring_edge();
    ring_send(header, timed, 0);
    finished = ring_cycle;
    ring_wait_response(100, response, arrived);
    delay = response.start - finished;
    if (!arrived || response.header !== (header | 16'h0400) || response.data !== (write ? timed : value)
        || delay < 4) begin
      fail($sformatf("ring: %s of %03h to be timed answered with %04h %08h after %0d cycles",
                     kind, address, response.header, response.data, delay));
    end
    $display("ring reset at the core side: %s of %03h answered after %0d cycles, reset %0d cycles after its last beat",
             kind, address, delay, (delay - 2) / 2 + 1);
    if (write) model_register_write(address, timed);

    ring_idle(5);
    ring_send(header, write ? value : 32'h0, 0);
    ring_idle((delay - 2) / 2);
    ring_rst_n <= 1'b0;
    ring_idle(reset_cycles);
    ring_rst_n <= 1'b1;
    if (write) model_register_write(address, value);

    // The next frame starts on the fourth edge after the release
    ring_idle(3);
  endtask

  // Access after a ring reset that cut one at the core side. A node left
  // busy refuses it, and one that still sends the cut response answers
  // with the wrong header or data.
  task automatic access_after_cut(input string cut, input bit write, input logic [8:0] address,
                                  input logic [31:0] data, input logic [31:0] want);
    ring_frame_t response;
    bit          arrived;
    logic [15:0] header;
    string       kind;

    header = {4'd1, write, 2'b00, address};
    kind = write ? "write" : "read";
    if (ring_responses.size() != 0) begin
      fail($sformatf("ring: %s cut by ring reset at the core side was answered with %04h %08h",
                     cut, ring_responses[0].header, ring_responses[0].data));
    end
    ring_send(header, data, 0);
    ring_wait_response(100, response, arrived);
    if (!arrived) begin
      fail($sformatf("ring: no response to %s of %03h after a ring reset cut %s at the core side",
                     kind, address, cut));
    end else if (response.header !== (header | 16'h0400) || response.data !== want) begin
      fail($sformatf("ring: %s of %03h after a ring reset cut %s at the core side answered with %04h %08h, not %04h %08h",
                     kind, address, cut, response.header, response.data, header | 16'h0400, want));
    end
    if (write) model_register_write(address, data);
  endtask

  task automatic run_ring();
    logic [8:0]  neighbour;
    logic [8:0]  probes [$];
    logic [31:0] value;
    ring_frame_t response;
    bit          arrived;
    bit          listed;
    logic [1:0]  busy_answers;
    int          finished;
    int          delay;

    watchdog_cycles = 120000;
    list_registers();

    // Reset values, read before the TDD pattern is written, so every region is gated
    foreach (registers[r]) reg_read(registers[r].address, registers[r].reset_value,
                                    registers[r].writable ? registers[r].field : 32'hffff_ffff);

    // Unmapped addresses one bit away from a mapped one read 0
    foreach (registers[r]) begin
      for (int b = 0; b < 9; b++) begin
        neighbour = registers[r].address ^ 9'(1 << b);
        if (!mapped(neighbour) && (registers[r].address < 9'h100 || registers[r].address[7:6] == 2'd1
                                   || b >= 6)) begin
          listed = 0;
          foreach (probes[i]) if (probes[i] == neighbour) listed = 1;
          if (!listed) probes.push_back(neighbour);
        end
      end
    end
    foreach (probes[i]) reg_read(probes[i], 32'h0, 32'hffff_ffff);

    // Every writable bit both ways, then all read back to catch aliasing
    for (int pass = 0; pass < 2; pass++) begin
      foreach (registers[r]) begin
        if (!registers[r].writable) continue;
        reg_write(registers[r].address, pattern(registers[r].address, pass == 1));
        reg_read(registers[r].address, pattern(registers[r].address, pass == 1), registers[r].field);
      end
    end
    foreach (registers[r]) begin
      if (registers[r].writable) reg_read(registers[r].address, pattern(registers[r].address, 1), registers[r].field);
    end

    // Writes to read-only and unmapped addresses are acknowledged and ignored
    foreach (registers[r]) begin
      if (!registers[r].writable) begin
        reg_write(registers[r].address, 32'hffff_ffff);
        reg_read(registers[r].address, registers[r].reset_value, 32'hffff_ffff);
      end
    end
    foreach (probes[i]) begin
      if (i % 4 == 0) begin
        reg_write(probes[i], 32'hffff_ffff);
        reg_read(probes[i], 32'h0, 32'hffff_ffff);
      end
    end
    reg_write(9'h003, 32'h0);
    reg_read(9'h003, 32'h1, 32'h3f);

    // Frames for other nodes, and responses, pass through unchanged
    ring_edge();
    for (int i = 0; i < 16; i++) begin
      value = mix32(32'h5151 + i);
      if (i == 1) ring_send({4'd1, value[11], 1'b1, value[9:0] & 10'h1ff}, value, 1);
      else ring_send({4'(i), value[11:0]}, value, 1);
      ring_idle(i % 3);
    end
    ring_idle(20);

    // A request while another is outstanding is returned with the error bit,
    // and a write so returned changes nothing
    reg_write(9'h002, 32'h0000_a5c3);
    ring_edge();
    ring_send({4'd1, 1'b0, 2'b00, port_register(3, 1)}, 32'h1234_5678, 0);
    ring_send({4'd1, 1'b1, 2'b00, 9'h002}, 32'h0000_0f0f, 0);
    busy_answers = 0;
    for (int i = 0; i < 2; i++) begin
      ring_wait_response(400, response, arrived);
      if (arrived && response.header === {4'd1, 1'b1, 1'b1, 1'b1, 9'h002} && response.data === 32'h0000_0f0f) begin
        busy_answers[0] = 1;
      end else if (arrived && response.header === {4'd1, 1'b0, 1'b1, 1'b0, port_register(3, 1)}
                   && response.data === pattern(port_register(3, 1), 1)) begin
        busy_answers[1] = 1;
      end else begin
        fail($sformatf("ring: request during an access, response %0d is %04h %08h", i, response.header, response.data));
      end
    end
    if (busy_answers != 2'b11) fail("ring: request during an access not answered with the error bit");
    reg_read(9'h002, 32'h0000_a5c3, 32'hffff);

    // Pass-through frames queued behind a response
    ring_edge();
    ring_send({4'd1, 1'b0, 2'b00, 9'h000}, 32'h0, 0);
    for (int i = 0; i < 4; i++) begin
      ring_idle(3);
      ring_send({4'd2, 12'h0a0 + 12'(i)}, 32'hc0de_0000 + i, 1);
    end
    ring_wait_response(400, response, arrived);
    if (!arrived || response.header !== {4'd1, 1'b0, 1'b1, 1'b0, 9'h000} || response.data !== 32'h554c5001) begin
      fail($sformatf("ring: read of ID among other frames answered with %04h %08h", response.header, response.data));
    end
    ring_idle(20);
    core_edge();

    // Registers for traffic
    configure_ports(4'hf);
    reg_write(9'h002, 32'hffff);
    reg_write(9'h006, 32'd700);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_register(p, 5), 32'h0001_0000);
      reg_write(port_register(p, 6), 32'd32);
    end

    // Ring reset in mid-traffic: a request cut after its header, a write
    // already passed to the core, and a read in the first cycle after it
    fork
      begin
        traffic_symbol(1, 0, 24, 0, 9, 16'hffff);
        traffic_symbol(2, 30, 12, 1, 11, 16'h0ff0);
      end
      begin
        repeat (300) ring_edge();
        ring_in_valid <= 1'b1;
        ring_in_data <= {4'd1, 1'b1, 2'b00, 9'h004};
        ring_edge();
        ring_in_data <= 16'hdead;
        ring_edge();
        ring_rst_n <= 1'b0;
        ring_in_data <= 16'hbeef;
        ring_edge();
        ring_idle(9);
        ring_rst_n <= 1'b1;
        ring_send({4'd1, 1'b0, 2'b00, 9'h000}, 32'h0, 0);
        ring_wait_response(100, response, arrived);
        if (arrived && (response.header !== {4'd1, 1'b0, 1'b1, 1'b0, 9'h000} || response.data !== 32'h554c5001)) begin
          fail($sformatf("ring: read in the first cycle after ring reset answered with %04h %08h",
                         response.header, response.data));
        end
        $display("read in the first ring cycle after ring reset: %s", arrived ? "answered" : "not taken");
        reg_read(9'h000, 32'h554c5001, 32'hffff_ffff);

        // Time a write's response, then reset the ring side two cycles
        // before the response to the next write would start. The core has
        // acknowledged that write by then, so it must have taken effect.
        ring_send({4'd1, 1'b1, 2'b00, 9'h005}, 32'h2468_ace0, 0);
        finished = ring_cycle;
        ring_wait_response(100, response, arrived);
        delay = response.start - finished;
        if (!arrived || delay < 3) fail($sformatf("ring: write of 005 answered after %0d cycles", delay));
        ring_idle(5);
        ring_send({4'd1, 1'b1, 2'b00, 9'h005}, 32'h1357_9bdf, 0);
        ring_idle(delay - 2);
        ring_rst_n <= 1'b0;
        ring_idle(10);
        ring_rst_n <= 1'b1;
        ring_idle(100);
        if (ring_responses.size() != 0) fail("ring: response of an access cut by ring reset was sent");
        reg_read(9'h005, 32'h1357_9bdf, 32'hffff_ffff);
        reg_read(9'h004, pattern(9'h004, 1), 32'hffff_ffff);
      end
    join
    wait_frames_done(40000);
    core_idle(500);
    check_counters(1);

    // Ring reset with a partition write at the core side
    ring_reset_at_core(1, port_register(2, 3), 32'h92de_f3a5, 10);
    access_after_cut("a write", 0, 9'h000, 32'h0, 32'h554c5001);
    access_after_cut("a write", 0, port_register(2, 3), 32'h0, 32'h92de_f3a5);
    access_after_cut("a write", 1, port_register(1, 1), 32'h0f1e_2d3c, 32'h0f1e_2d3c);
    access_after_cut("a write", 0, port_register(1, 1), 32'h0, 32'h0f1e_2d3c);

    // Shortest ring reset with a top read at the core side
    ring_reset_at_core(0, 9'h015, {16'h0, model_eaxc[5]}, 8);
    access_after_cut("a read", 1, 9'h016, 32'h0000_4c3b, 32'h0000_4c3b);
    access_after_cut("a read", 0, 9'h015, 32'h0, {16'h0, model_eaxc[5]});
    access_after_cut("a read", 0, 9'h016, 32'h0, 32'h0000_4c3b);
    access_after_cut("a read", 0, port_register(2, 3), 32'h0, 32'h92de_f3a5);
    ring_idle(20);
    if (ring_responses.size() != 0) fail("ring: response without a request after the cut accesses");
    core_edge();
  endtask

  // ---------------------------------------------------------------------------
  // tdd: regional gating through uplink and downlink slots
  // ---------------------------------------------------------------------------

  // Strobes for slots 0, 1 and 2 of a frame, then one PRB of layers 0, 4, 8
  // and 12 in slot 2 with no descriptor. The layers take turns at the four
  // bank groups, so a gated group holds up the stream at every turn.
  task automatic slot_two_burst(input logic [7:0] frame, output int cycles);
    airtime_t air;
    longint   start;

    air = '{frame: frame, subframe: 4'd0, slot: 6'd0, symbol: 4'd0};
    strobe(air);
    for (int s = 0; s < 2; s++) begin
      core_idle(20);
      air = next_slot(air);
      strobe(air);
    end
    core_idle(20);

    start = core_cycle;
    stream(air, 16'h1111, 0, 3);
    cycles = int'(core_cycle - start);
    core_idle(20);
  endtask

  task automatic run_tdd();
    section_t sections[$];
    airtime_t uplink;
    airtime_t late;
    int       awake;
    int       uplink_cycles;
    longint   start;

    watchdog_cycles = 150000;
    configure_ports(4'hf);
    reg_write(9'h003, 32'd2);
    reg_write(9'h004, 32'h1);
    reg_write(9'h005, 32'h0);
    reg_write(9'h006, 32'd300);
    set_tready(1, 2'd1, 32'h1111_0001);
    set_tready(3, 2'd1, 32'h3333_0003);

    // Slots alternate uplink and downlink. Each uplink slot ends a few cycles
    // after its last beat, a cycle later each time, so that some job is dealt
    // in the last cycle of an uplink slot.
    air_now = '{frame: 8'd9, subframe: 4'd0, slot: 6'd0, symbol: 4'd0};
    for (int i = 0; i < 18; i++) begin
      uplink = air_now;
      sections.delete();
      sections.push_back(make_section(100 + i, 4 + i, 2, i % 2, 8 + i % 9));
      send_symbol(uplink, sections, 16'hffff, 4 + i, 5 + i);
      core_idle(i);
      air_now = next_slot(uplink);
      strobe(air_now);
      reg_read(port_register(i % 4, 1), model_mac_da[i % 4][31:0], 32'hffff_ffff);
      if (i % 6 == 5) begin
        wait_frames_done(20000);
        core_idle(200);
        for (int p = 0; p < 4; p++) reg_read(port_register(p, 7), frames_sent[p], 32'hffff_ffff);
      end
      air_now = next_slot(air_now);
      strobe(air_now);
    end

    // The last uplink symbol arrives after its slot has ended
    for (int i = 0; i < 2; i++) begin
      late = air_now;
      late.symbol = 4'd13;
      sections.delete();
      sections.push_back(make_section(200 + i, 100, 6, i, 16));
      plan_symbol(late, sections, 16'hffff, 100, 105);
      drive_desc(descriptor(sections[0], late));
      strobe(late);
      air_now = next_slot(air_now);
      strobe(air_now);
      core_idle(50);
      stream(late, 16'hffff, 100, 105);
      air_now = next_slot(air_now);
      strobe(air_now);
    end

    wait_frames_done(40000);
    core_idle(500);

    // Position 2 of a four-slot pattern (subframe 1, slot 0) as the only
    // uplink slot. A region's enable is 1 throughout an uplink slot, so the
    // stream there must flow exactly as it does when every slot is uplink.
    // The position comes from counting slots since the frame began, not from
    // the slot number, which is 0 here.
    reg_write(9'h003, 32'd4);
    reg_write(9'h004, 32'hf);
    slot_two_burst(8'd40, awake);
    reg_write(9'h004, 32'h4);
    slot_two_burst(8'd41, uplink_cycles);
    $display("tdd: 48 beats in slot 2 took %0d cycles with every slot uplink and %0d with slot 2 alone",
             awake, uplink_cycles);
    if (uplink_cycles != awake) begin
      fail($sformatf("48 beats in uplink slot 2 took %0d cycles, against %0d with every slot uplink",
                     uplink_cycles, awake));
    end

    check_counters(1);

    // A core reset with the position at 2 sets it to 0. With only position
    // 0 uplink, the same burst before any strobe must flow as it does in an
    // uplink slot.
    quiet_core_reset();
    reg_write(9'h003, 32'd4);
    reg_write(9'h004, 32'h1);
    core_idle(20);
    start = core_cycle;
    stream(air_now, 16'h1111, 0, 3);
    uplink_cycles = int'(core_cycle - start);
    $display("tdd: 48 beats after a core reset, before any strobe, took %0d cycles", uplink_cycles);
    if (uplink_cycles != awake) begin
      fail($sformatf("48 beats after a core reset with position 0 uplink took %0d cycles, against %0d in an uplink slot",
                     uplink_cycles, awake));
    end
  endtask

  // ---------------------------------------------------------------------------
  // descriptors: store full, out of order, late, invalid
  // ---------------------------------------------------------------------------

  task automatic run_descriptors();
    section_t sections[$];
    airtime_t air;
    int       taken;
    int       start;

    watchdog_cycles = 150000;
    configure_ports(4'hf);
    reg_write(9'h006, 32'd200);
    for (int p = 0; p < 4; p++) set_tready(p, 2'd1, 32'h2468_0000 + p);

    // One-PRB frames are 8 to 11 words and the stream feeds them slowly. A
    // START_WORDS of 8 still covers the wait for the PRB behind the header,
    // where a port side that started on the header alone would run dry.
    for (int p = 0; p < 4; p++) reg_write(port_register(p, 6), 32'd8);

    // 140 one-PRB sections in one symbol. With no beat yet, the store fills:
    // 128 descriptors, and at most two more if the walker has taken the
    // first ones out. Then one more for each section the walker retires.
    air_now = next_symbol(air_now);
    air = air_now;
    for (int s = 0; s < 140; s++) sections.push_back(make_section(s, s, 1, s % 3 == 0, 8 + s % 9));
    plan_symbol(air, sections, 16'h0201, 0, 139);
    fork
      check_store_dips();
    join_none
    fork
      foreach (sections[s]) drive_desc(descriptor(sections[s], air));
      begin
        wait (descriptors_sent == 128);
        repeat (100) core_edge();
        taken = descriptors_sent;
        $display("store took %0d descriptors before the stream", taken);
        if (taken > 130) fail($sformatf("store took %0d descriptors", taken));
        repeat (100) begin
          @(negedge core_clk);
          if (desc_ready !== 1'b0) fail("desc_ready high with the store full");
        end
        core_edge();
        strobe(air);
        for (int prb = 0; prb < 140 && !failed; prb++) begin
          while (descriptors_sent <= prb) core_edge();
          for (int b = 0; b < 3; b++) drive_beat(re_word(air, 0, prb, b), 0, prb, air.symbol, 0);
          for (int b = 0; b < 3; b++) drive_beat(re_word(air, 9, prb, b), 9, prb, air.symbol, prb == 139 && b == 2);
        end
        re_valid <= 1'b0;
      end
    join
    set_tready(2, 2'd2, 32'h0);
    core_idle(2500);
    set_tready(2, 2'd1, 32'h2468_0002);
    wait_frames_done(60000);

    // Out of order: the section at PRB 20 comes after the one at PRB 50
    sections.delete();
    sections.push_back(make_section(300, 50, 10, 0, 12));
    sections.push_back(make_section(301, 20, 5, 0, 12));
    sections.push_back(make_section(302, 70, 3, 1, 10));
    air_now = next_symbol(air_now);
    send_symbol(air_now, sections, 16'h000e, 0, 79);

    // Late: a descriptor after its PRBs, never matched to the same symbol of
    // the next frame
    sections.delete();
    sections.push_back(make_section(310, 0, 10, 0, 14));
    air_now = next_symbol(air_now);
    air = air_now;
    send_symbol(air, sections, 16'h0030, 0, 29);
    drive_desc(descriptor(make_section(311, 5, 5, 0, 14), air));
    model_desc_dropped++;
    air.frame++;
    sections.delete();
    strobe(air);
    stream(air, 16'h0030, 0, 29);

    // Invalid fields around a valid section
    sections.delete();
    sections.push_back(make_section(320, 0, 4, 0, 3));
    sections.push_back(make_section(321, 4, 0, 0, 8));
    sections.push_back(make_section(322, 10, 8, 1, 0));
    sections.push_back(make_section(323, 270, 4, 0, 8));
    air_now = next_symbol(air);
    send_symbol(air_now, sections, 16'h8001, 0, 272);

    // Early: a descriptor for the next subframe is taken while REs of this
    // subframe that no descriptor covers still stream, and must be kept
    air_now = next_symbol(air_now);
    air = air_now;
    do air = next_slot(air); while (air.subframe == air_now.subframe);
    sections.delete();
    sections.push_back(make_section(330, 20, 12, 1, 13));
    plan_symbol(air, sections, 16'h4100, 20, 31);
    drive_desc(descriptor(sections[0], air));
    strobe(air_now);
    stream(air_now, 16'h4100, 0, 40);
    air_now = air;
    strobe(air_now);
    stream(air_now, 16'h4100, 20, 31);
    wait_frames_done(60000);

    // START_WORDS against full-rate ports. Each one-PRB job wakes a
    // partition whose clock gate has closed, and a frame started on its
    // header alone would run dry, which a random tready hides.
    for (int p = 0; p < 4; p++) set_tready(p, 2'd0, 32'h0);
    sections.delete();
    start = 0;
    for (int s = 0; start < 273; s++) begin
      sections.push_back(make_section(340 + s, start, 1, s % 2 == 1, 8 + s % 9));
      start += 8 + mix32(s) % 5;
    end
    air_now = next_symbol(air_now);
    send_symbol(air_now, sections, 16'h0040, 0, 272);

    wait_frames_done(60000);
    core_idle(500);
    check_counters(1);

    dry_frames();
  endtask

  // With the store empty and the walker holding no section, descriptors
  // offered in every cycle meet desc_ready 1, 1, 1, 0, 0, 1, 1, 0, 0 and then
  // 1. Each dip is the cycle after a write held back the walker's read: two
  // let the first descriptor through to the walker, two the second into its
  // head.
  task automatic check_store_dips();
    string seen;
    string expected;
    expected = "1110011001111111";
    seen = "";
    do @(negedge core_clk); while (desc_valid !== 1'b1);
    for (int i = 0; i < expected.len(); i++) begin
      if (i > 0) @(negedge core_clk);
      seen = {seen, (desc_ready === 1'b1) ? "1" : (desc_ready === 1'b0) ? "0" : "x"};
    end
    $display("desc_ready from the first offer into the empty store: %s", seen);
    if (seen != expected) begin
      fail($sformatf("desc_ready from the first offer into the empty store was %s, not %s", seen, expected));
    end
  endtask

  // START_WORDS of 0 against full-rate ports: a frame starts on its header
  // and runs dry behind it. Every fall of tvalid inside a frame must show in
  // the port's UNDERRUNS, and every port needs 16 of them so that the count
  // carries into its second digit.
  task automatic dry_frames();
    section_t    sections[$];
    int          start;
    logic [31:0] value;

    for (int p = 0; p < 4; p++) begin
      reg_write(port_register(p, 6), 32'd0);
      may_run_dry[p] = 1;
    end
    for (int i = 0; i < 4; i++) begin
      sections.delete();
      start = 0;
      for (int s = 0; start < 273; s++) begin
        sections.push_back(make_section(400 + 40 * i + s, start, 1, s % 2 == 0, 8 + (s + i) % 9));
        start += 8 + mix32(100 * i + s) % 5;
      end
      air_now = next_symbol(air_now);
      send_symbol(air_now, sections, 16'h0040, 0, 272);
    end
    wait_frames_done(60000);
    core_idle(500);

    for (int p = 0; p < 4; p++) begin
      reg_access(0, port_register(p, 9), 32'h0, value);
      $display("port %0d: tvalid fell %0d times inside a frame, UNDERRUNS reads %0d", p, underruns_seen[p], value);
      if (value != underruns_seen[p]) begin
        fail($sformatf("port %0d: UNDERRUNS reads %0d, but tvalid fell %0d times inside a frame",
                       p, value, underruns_seen[p]));
      end else if (value < 16) begin
        fail($sformatf("port %0d: only %0d underruns with a START_WORDS of 0", p, value));
      end
      reg_read(port_register(p, 7), frames_sent[p], 32'hffff_ffff);
      reg_read(port_register(p, 8), 32'h0, 32'hffff_ffff);
    end
    reg_read(9'h007, model_desc_dropped, 32'hffff_ffff);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained four-port traffic for the stall and reset runs
  // ---------------------------------------------------------------------------

  task automatic four_port_traffic(input int symbols, input int width, input int prbs);
    for (int i = 0; i < symbols && !stream_stop; i++) begin
      traffic_symbol(400 + i, 0, prbs, i % 2 == 1 && width < 16, width, 16'hffff);
    end
  endtask

  // No port offers a beat for the given number of cycles, so that jobs which
  // may be dropped have also ended before the next part of a run
  task automatic wait_quiet(input int cycles, input int timeout);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < cycles && !failed) begin
      @(negedge core_clk);
      quiet = (axis_tvalid == 4'h0) ? quiet + 1 : 0;
      core_edge();
      waited++;
      if (waited > timeout) fail($sformatf("ports still sending after %0d cycles", timeout));
    end
  endtask

  task automatic wait_mid_frame(input int p, input int beats);
    while (rx_beats[p].size() < beats) core_edge();
  endtask

  // tready falls in the port_clk cycle that takes beat (beats - left) of a
  // job's first frame, so that the stall holds the next beat on offer
  task automatic stall_near_end(input int p, input int beats, input int left, input int cycles);
    do begin
      @(negedge port_clk[p]);
      #0.05;
    end while (!(port_job[p] < 0 && rx_beats[p].size() == beats - left) && !failed);
    set_tready(p, 2'd2, 32'h0);
    repeat (cycles) port_edge(p);
    mark_droppable(4'(1 << p));
    set_tready(p, 2'd0, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // stall: one port's tready low past the stall time-out
  // ---------------------------------------------------------------------------

  task automatic run_stall();
    real         share;
    logic [31:0] dropped;
    bit          all_dropped;
    int          first;
    int          aborted;
    int          whole;
    int          beats;
    section_t    sections[$];
    int          windows;
    int          count;
    int          polls;
    logic [31:0] expected;
    logic [31:0] value;

    watchdog_cycles = 250000;
    configure_ports(4'hf);
    reg_write(port_register(2, 5), 32'd64);
    for (int p = 0; p < 4; p++) measured_ports[p] = (p != 2);

    fork
      four_port_traffic(4, 16, 80);
      begin
        wait_mid_frame(0, 40);
        core_edge();
        set_tready(0, 2'd2, 32'h0);
        repeat (120) port_edge(0);
        set_tready(0, 2'd0, 32'h0);
        wait_mid_frame(2, 30);
        set_tready(2, 2'd2, 32'h0);
        repeat (1500) port_edge(2);
        mark_droppable(4'h4);
        set_tready(2, 2'd0, 32'h0);
      end
    join
    wait_frames_done(60000);
    core_idle(500);

    for (int p = 0; p < 4; p++) begin
      if (p == 2) continue;
      share = 100.0 * busy_beats[p] / busy_ready[p];
      $display("port %0d: %0d beats in %0d ready cycles, %0.2f%% busy, %0d gaps, longest %0d",
               p, busy_beats[p], busy_ready[p], share, busy_gaps[p], busy_longest[p]);
      if (share < 99.0) fail($sformatf("port %0d only %0.2f%% busy while port 2 stalled", p, share));
    end
    if (frames_aborted[2] == 0) fail("port 2: the stalled frame did not end with an abort beat");
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, 9), 32'h0, 32'hffff_ffff);
      if (p != 2) reg_read(port_register(p, 8), 32'h0, 32'hffff_ffff);
    end
    check_drops(2, 0, jobs.size(), dropped, all_dropped);
    if (dropped < 1) fail("port 2: no job dropped after the stall");
    reg_read(9'h008, drops_seen[2], 32'hffff_ffff);
    check_turns(2, 0, jobs.size(), all_dropped);

    // Port 1 taken out of service while it sends a job of two frames (39
    // and 1 PRBs at 12 bits). It finishes the frame it is writing and drops
    // the job, and gets no job after.
    wait_quiet(1000, 20000);
    first = jobs.size();
    fork
      four_port_traffic(2, 12, 80);
      begin
        wait_mid_frame(1, 20);
        reg_write(9'h001, 32'hd);
        mark_droppable(4'h2);
      end
    join
    wait_frames_done(60000);
    wait_quiet(1000, 20000);
    for (int j = first; j < jobs.size(); j++) begin
      if (jobs[j].port >= 0 && jobs[j].port != 1 && jobs[j].seen < jobs[j].count) begin
        fail($sformatf("job %0d cut short on port %0d", j, jobs[j].port));
      end
    end
    check_drops(1, first, jobs.size(), dropped, all_dropped);
    if (dropped < 1) fail("port 1: no job dropped when it left service");

    // No port in service: jobs are dropped at once, and the sequence IDs
    // after them skip their frames
    reg_write(9'h001, 32'h0);
    traffic_symbol(450, 0, 40, 1, 9, 16'h8421);
    core_idle(3000);
    if (rx_beats[0].size() + rx_beats[1].size() + rx_beats[2].size() + rx_beats[3].size() != 0
        || axis_tvalid != 4'h0) begin
      fail("a port sends with no port in service");
    end
    reg_write(9'h001, 32'hf);
    traffic_symbol(451, 0, 40, 0, 10, 16'h8421);
    wait_frames_done(40000);

    // Each port's own time-out of 100 cycles: tready low for 85 cycles keeps
    // the frame, and for 120 cycles aborts it. The second stall waits for
    // beat 70 of a job's first frame (30 PRBs, 189 beats), which the core
    // side is still writing, so the job is dropped.
    wait_quiet(1000, 20000);
    for (int p = 0; p < 4; p++) reg_write(port_register(p, 5), 32'd100);
    for (int p = 0; p < 4; p++) begin
      first = jobs.size();
      aborted = frames_aborted[p];
      fork
        four_port_traffic(2, 16, 40);
        begin
          wait_mid_frame(p, 30);
          set_tready(p, 2'd2, 32'h0);
          repeat (85) port_edge(p);
          set_tready(p, 2'd0, 32'h0);
          whole = frames_whole[p];
          while (frames_whole[p] == whole) core_edge();
          wait_mid_frame(p, 70);
          set_tready(p, 2'd2, 32'h0);
          repeat (120) port_edge(p);
          mark_droppable(4'(1 << p));
          set_tready(p, 2'd0, 32'h0);
        end
      join
      wait_frames_done(60000);
      wait_quiet(1000, 20000);
      if (frames_aborted[p] != aborted + 1) begin
        fail($sformatf("port %0d: %0d aborts for stalls of 85 and 120 cycles against a time-out of 100",
                       p, frames_aborted[p] - aborted));
      end
      for (int j = first; j < jobs.size(); j++) begin
        if (jobs[j].port >= 0 && jobs[j].port != p && jobs[j].seen < jobs[j].count) begin
          fail($sformatf("job %0d cut short on port %0d", j, jobs[j].port));
        end
      end
      check_drops(p, first, jobs.size(), dropped, all_dropped);
      check_turns(p, first, jobs.size(), all_dropped);
    end

    // Port 0 stalls with the last beat of a frame on offer, which then
    // completes without an abort beat, and with the last two, which ends in
    // an abort. Frames of 5 PRBs (36 beats) give each job eight, so the core
    // side is still writing the job and drops it both times.
    wait_quiet(1000, 20000);
    reg_write(9'h006, 32'd300);
    beats = (36 + prbs_per_frame(300, 16) * 49 + 7) / 8;
    for (int left = 1; left <= 2; left++) begin
      first = jobs.size();
      aborted = frames_aborted[0];
      fork
        four_port_traffic(1, 16, 40);
        stall_near_end(0, beats, left, 120);
      join
      wait_frames_done(60000);
      wait_quiet(1000, 20000);
      if (frames_aborted[0] != aborted + left - 1) begin
        fail($sformatf("port 0: %0d aborts for a stall with %0d beats of the frame left",
                       frames_aborted[0] - aborted, left));
      end
      check_drops(0, first, jobs.size(), dropped, all_dropped);
      if (dropped < 1) fail($sformatf("port 0: no job dropped after a stall with %0d beats left", left));
    end

    // Port 0 alone in service with tready held low. The time-out drops its
    // job while the core side still writes it, and as the abort beat cannot
    // leave, the partition then drops every job it is dealt. One-PRB windows
    // of all 16 layers take its JOBS_DROPPED to between 12'hFF0 and 12'hFFF,
    // past the carries out of the three low digits, where it must hold.
    wait_quiet(1000, 20000);
    reg_write(9'h001, 32'h1);
    set_tready(0, 2'd2, 32'h0);
    first = jobs.size();
    traffic_symbol(700, 0, 40, 0, 16, 16'h0001);
    core_idle(1000);
    mark_droppable(4'h1);
    model_dropping = 1;
    windows = (32'hff0 - drops_seen[0] + 14) / 16;
    while (windows > 0 && !failed) begin
      count = (windows < 120) ? windows : 120;
      sections.delete();
      for (int s = 0; s < count; s++) sections.push_back(make_section(710 + s, s, 1, 0, 8));
      air_now = next_symbol(air_now);
      send_symbol(air_now, sections, 16'hffff, 0, count - 1);
      windows -= count;
    end
    expected = drops_seen[0] + 1 + model_dropping_count;
    polls = 0;
    do begin
      core_idle(200);
      reg_access(0, port_register(0, 8), 32'h0, value);
      polls++;
    end while (value < expected && polls < 20);
    reg_read(port_register(0, 8), expected, 32'hffff_ffff);
    core_idle(100);
    reg_read(port_register(0, 8), expected, 32'hffff_ffff);
    $display("port 0: JOBS_DROPPED %0h after %0d jobs dealt behind a held stall", expected, model_dropping_count);
    model_dropping = 0;
    drops_seen[0] = expected;
    set_tready(0, 2'd0, 32'h0);
    wait_quiet(1000, 20000);
    if (!jobs[first].broken || jobs[first].broken_at != 0) fail("port 0: the frame held by the stall did not end in an abort");

    core_idle(500);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) reg_read(port_register(p, 9), 32'h0, 32'hffff_ffff);
    check_drop_sum();

    held_stall_carry(2);
    stalls_after_jobs_ended(3);
  endtask

  // Port p alone in service, with tready held low, is dealt two one-PRB jobs
  // while every slot is downlink. Both jobs end as soon as their frames are
  // in the FIFO, so from then on only those words keep the partition's
  // region awake. The first frame is held past the time-out, and once its
  // abort beat has gone, the second frame is held as long. Both frames must
  // end in an abort beat, and neither job counts as dropped, because each
  // was written in full before its stall fired.
  task automatic stalls_after_jobs_ended(input int p);
    int aborted;

    reg_write(9'h001, 32'(1 << p));
    set_tready(p, 2'd2, 32'h0);
    aborted = frames_aborted[p];
    traffic_symbol(850, 0, 1, 0, 8, 16'h0003);
    for (int i = 0; i < 2 && !failed; i++) begin
      hold_offered_beat(p, 120);
      mark_droppable(4'(1 << p));
      take_until_abort(p, 100);
    end
    set_tready(p, 2'd0, 32'h0);
    wait_quiet(200, 5000);
    if (frames_aborted[p] != aborted + 2) begin
      fail($sformatf("port %0d: %0d of two frames held past the time-out after their jobs had ended were aborted",
                     p, frames_aborted[p] - aborted));
    end
    reg_read(port_register(p, 8), drops_seen[p], 32'hffff_ffff);
    check_drop_sum();
  endtask

  // With tready held low, wait until a beat has been on offer for the given
  // number of consecutive port_clk cycles
  task automatic hold_offered_beat(input int p, input int cycles);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < cycles && !failed) begin
      @(negedge port_clk[p]);
      held = (axis_tvalid[p] === 1'b1 && axis_tready[p] === 1'b0) ? held + 1 : 0;
      waited++;
      if (waited > 5000) fail($sformatf("port %0d: no beat held on offer for %0d cycles", p, cycles));
    end
  endtask

  // tready high until an abort beat is taken, then low again, for at most the
  // given number of port_clk cycles
  task automatic take_until_abort(input int p, input int cycles);
    bit taken;
    taken = 0;
    set_tready(p, 2'd0, 32'h0);
    for (int i = 0; i < cycles && !taken; i++) begin
      @(negedge port_clk[p]);
      taken = axis_tvalid[p] === 1'b1 && axis_tready[p] === 1'b1 && axis_tuser[p] === 1'b1;
    end
    set_tready(p, 2'd2, 32'h0);
  endtask

  // Port p alone in service behind a held stall, as port 0 above, is dealt
  // one-PRB windows until its JOBS_DROPPED has carried into the second digit
  // and ends on a low digit of 4'hF, where it must hold. A wrong carry there
  // either loses 16 or keeps counting.
  task automatic held_stall_carry(input int p);
    section_t    sections[$];
    int          first;
    int          polls;
    int          layers;
    logic [31:0] expected;
    logic [31:0] value;

    wait_quiet(1000, 20000);
    reg_write(9'h001, 32'(1 << p));
    set_tready(p, 2'd2, 32'h0);
    first = jobs.size();
    traffic_symbol(760, 0, 40, 0, 16, 16'h0001);
    core_idle(1000);
    mark_droppable(4'(1 << p));
    model_dropping = 1;
    model_dropping_count = 0;
    expected = (drops_seen[p] + 17) | 32'hf;
    layers = expected - drops_seen[p] - 1;
    for (int i = 0; layers > 0; i++) begin
      sections.delete();
      sections.push_back(make_section(770 + i, 0, 1, 0, 8));
      air_now = next_symbol(air_now);
      send_symbol(air_now, sections, (layers >= 16) ? 16'hffff : 16'((1 << layers) - 1), 0, 0);
      layers -= 16;
    end
    if (drops_seen[p] + 1 + model_dropping_count != expected) fail("bench: held stall planned the wrong number of drops");

    polls = 0;
    do begin
      core_idle(200);
      reg_access(0, port_register(p, 8), 32'h0, value);
      polls++;
    end while (value < expected && polls < 20);
    reg_read(port_register(p, 8), expected, 32'hffff_ffff);
    core_idle(100);
    reg_read(port_register(p, 8), expected, 32'hffff_ffff);
    $display("port %0d: JOBS_DROPPED %0h after %0d jobs dealt behind a held stall", p, expected, model_dropping_count);
    model_dropping = 0;
    drops_seen[p] = expected;
    set_tready(p, 2'd0, 32'h0);
    wait_quiet(1000, 20000);
    if (!jobs[first].broken || jobs[first].broken_at != 0) begin
      fail($sformatf("port %0d: the frame held by the stall did not end in an abort", p));
    end
    check_drop_sum();
  endtask

  // Jobs that never came were dropped by port p (the caller has seen that
  // no other port dropped one in the range), and a job that p cut short may
  // have been. What the port's JOBS_DROPPED has gained since the last look
  // lies between the two counts.
  task automatic check_drops(input int p, input int first, input int last, output logic [31:0] dropped,
                             output bit all_dropped);
    int          missing;
    int          short_jobs;
    logic [31:0] count;
    missing = 0;
    short_jobs = 0;
    for (int j = first; j < last; j++) begin
      if (jobs[j].port < 0) missing++;
      else if (jobs[j].port == p && (jobs[j].broken || jobs[j].seen < jobs[j].count)) short_jobs++;
    end
    reg_access(0, port_register(p, 8), 32'h0, count);
    dropped = count - drops_seen[p];
    drops_seen[p] = count;
    if (dropped < missing || dropped > missing + short_jobs) begin
      fail($sformatf("port %0d: JOBS_DROPPED rose by %0d, with %0d jobs missing and %0d cut short",
                     p, dropped, missing, short_jobs));
    end
    all_dropped = (dropped == missing + short_jobs);
    $display("port %0d: %0d jobs dropped, %0d never came, %0d cut short", p, dropped, missing, short_jobs);
  endtask

  // After port p has dropped a job it is not clean, and until it sends a job
  // whole again it may take a job only in its turn: when no port is free and
  // clean and the rotation starts at p, that is, when the job before went to
  // the port before p. Jobs that never came count as dealt to p. When not
  // every job cut short was counted as dropped, the cut one may have ended
  // clean, as it does when no more than a FIFO of its words follow the cut,
  // and the job after it is then let pass once.
  task automatic check_turns(input int p, input int first, input int last, input bit all_dropped);
    int stopped;
    int previous;
    int behind;
    int turns;
    bit excused;

    previous = (p + 3) % 4;
    stopped = -1;
    for (int j = first; j < last && stopped < 0; j++) begin
      if (jobs[j].port == p && jobs[j].broken_at >= 0) stopped = j;
    end
    if (stopped < 0) begin
      fail($sformatf("port %0d: no job was cut short", p));
      return;
    end
    for (int j = first; j < stopped; j++) begin
      if (jobs[j].port < 0) fail($sformatf("job %0d, dealt before port %0d stopped, never came", j, p));
    end

    behind = 0;
    for (int i = jobs[stopped].broken_at + 1; i < jobs[stopped].count; i++) begin
      behind += (frame_length(planned[jobs[stopped].first + i]) + 7) / 8;
    end
    excused = !all_dropped && behind <= 64;
    turns = 0;
    for (int j = stopped + 1; j < last && !failed; j++) begin
      if (jobs[j].port >= 0 && jobs[j].port != p) continue;
      if (excused) begin
        excused = 0;
      end else begin
        turns++;
        if (jobs[j - 1].port < 0) begin
          fail($sformatf("port %0d took jobs %0d and %0d in a row while not clean", p, j - 1, j));
        end else if (jobs[j - 1].port != previous) begin
          fail($sformatf("port %0d took job %0d while not clean out of its turn: job %0d went to port %0d",
                         p, j, j - 1, jobs[j - 1].port));
        end
      end
      if (jobs[j].port == p && !jobs[j].broken && jobs[j].seen == jobs[j].count) break;
    end
    $display("port %0d: stopped in job %0d, then took %0d jobs in its turn before one went out whole", p, stopped, turns);
  endtask

  // Core reset with every port quiet, for runs that need the reset state
  // again. The ring may refuse requests for a few cycles after it.
  task automatic quiet_core_reset();
    #0.3;
    core_rst_n = 1'b0;
    mark_droppable(4'hf);
    epoch_floor = jobs.size();
    epoch_time = $realtime + 64.0;
    for (int p = 0; p < 4; p++) frames_sent[p] = 0;
    model_reset();
    stored_at_most = 0;
    repeat (20) core_edge();
    #0.3;
    core_rst_n = 1'b1;
    repeat (10) ring_edge();
    core_edge();
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: the core reset alone, twice, in mid-frame
  // ---------------------------------------------------------------------------

  task automatic core_reset_pulse(input int wait_port);
    ring_frame_t response;
    bit          arrived;

    wait_mid_frame(wait_port, 12);
    #0.3;
    core_rst_n = 1'b0;
    stream_stop = 1;
    mark_droppable(4'hf);
    epoch_floor = jobs.size();
    epoch_time = $realtime + 64.0;
    for (int p = 0; p < 4; p++) frames_sent[p] = 0;
    model_reset();
    stored_at_most = 0;

    // A request while the core is in reset comes back with the error bit.
    // It is sent once the ring side has had time to see the reset.
    repeat (5) ring_edge();
    ring_send({4'd1, 1'b0, 2'b00, 9'h000}, 32'hfeed_f00d, 0);
    ring_wait_response(100, response, arrived);
    if (!arrived || response.header !== {4'd1, 1'b0, 1'b1, 1'b1, 9'h000} || response.data !== 32'hfeed_f00d) begin
      fail($sformatf("ring: request during core reset answered with %04h %08h", response.header, response.data));
    end
    core_edge();
    re_valid <= 1'b0;
    desc_valid <= 1'b0;
    repeat (20) core_edge();
    stream_stop = 0;
  endtask

  // A request in the first ring cycle after core reset may still find the
  // core in reset, as the ring side sees the reset through a synchronizer.
  // Either answer is accepted, but nothing else.
  task automatic first_ring_request();
    ring_frame_t response;
    bit          arrived;
    ring_edge();
    ring_send({4'd1, 1'b0, 2'b00, 9'h000}, 32'h0bad_cafe, 0);
    ring_wait_response(100, response, arrived);
    if (arrived && response.header === {4'd1, 1'b0, 1'b1, 1'b0, 9'h000} && response.data === 32'h554c5001) begin
      $display("ring request in the first cycle after core reset: answered");
    end else if (arrived && response.header === {4'd1, 1'b0, 1'b1, 1'b1, 9'h000} && response.data === 32'h0bad_cafe) begin
      $display("ring request in the first cycle after core reset: returned with the error bit");
    end else begin
      fail($sformatf("ring: request in the first cycle after core reset answered with %04h %08h",
                     response.header, response.data));
    end
    repeat (10) ring_edge();
    core_edge();
  endtask

  task automatic run_reset_core();
    section_t sections[$];
    airtime_t air;
    int       waited;
    bit       taken;
    real      release_offsets [] = '{-3.5, -2.0, -0.5, 1.0, 2.5, 4.0, 15.0, 40.0};

    watchdog_cycles = core_cycle + 150000;
    configure_ports(4'hf);

    // Reset one: a descriptor offered in the first cycle after it ends
    fork
      four_port_traffic(3, 10, 40);
      core_reset_pulse(1);
    join
    air_now = next_slot(air_now);
    air = air_now;
    sections.push_back(make_section(500, 0, 20, 1, 9));
    #0.3;
    core_rst_n = 1'b1;
    desc_valid = 1'b1;
    desc_data = descriptor(sections[0], air);
    fork
      begin
        waited = 0;
        do begin
          @(negedge core_clk);
          taken = (desc_ready === 1'b1);
          core_edge();
          waited++;
        end while (!taken && waited < 40);
        desc_valid <= 1'b0;
        if (waited != 9) fail($sformatf("descriptor offered from core reset taken at edge %0d, not 9", waited));
        descriptors_sent++;
        stored_at_most++;
      end
      first_ring_request();
    join

    // Reset state, then the registers again
    reg_read(9'h001, 32'h0, 32'hf);
    reg_read(9'h009, 32'h0, 32'hffff_ffff);
    reg_read(port_register(1, 1), 32'h0, 32'hffff_ffff);
    configure_ports(4'hf);
    plan_symbol(air, sections, 16'hffff, 0, 19);
    strobe(air);
    stream(air, 16'hffff, 0, 19);
    wait_frames_done(20000);
    reg_read(9'h007, 32'h0, 32'hffff_ffff);
    reg_read(9'h009, 32'h1, 32'hffff_ffff);

    // Reset two: RE beats that no descriptor covers, offered in the first cycle
    fork
      four_port_traffic(3, 12, 40);
      core_reset_pulse(3);
    join
    #0.3;
    core_rst_n = 1'b1;
    re_valid = 1'b1;
    re_data = re_word(air, 0, 0, 0);
    re_layer = 4'd0;
    re_prb = 9'd0;
    re_symbol = 4'd0;
    re_last = 1'b0;
    waited = 0;
    do begin
      @(negedge core_clk);
      taken = (re_ready === 1'b1);
      core_edge();
      waited++;
    end while (!taken && waited < 40);
    if (!taken) fail("RE beat offered from core reset not taken within 40 edges");
    if (waited < 9) fail($sformatf("RE beat offered from core reset taken at edge %0d", waited));
    beats_sent++;
    $display("RE beat offered from core reset taken at edge %0d", waited);
    drive_beat(re_word(air, 0, 0, 1), 0, 0, 0, 0);
    drive_beat(re_word(air, 0, 0, 2), 0, 0, 0, 1);
    re_valid <= 1'b0;
    repeat (10) ring_edge();
    core_edge();

    // Clean traffic after both resets, every frame whole
    configure_ports(4'hf);
    air_now = next_slot(next_slot(air_now));
    four_port_traffic(2, 16, 40);
    wait_frames_done(60000);
    core_idle(500);
    check_counters(1);

    // Port 1 leaving its own reset around the end of a core reset
    foreach (release_offsets[i]) begin
      if (failed) break;
      port_release_near_core_reset(1, release_offsets[i], 900 + i);
    end
  endtask

  // Port p is held in reset across a core reset and released the given
  // number of ns after core_rst_n rises. Every slot is downlink after the
  // reset, so only the port reset keeps p's region awake for the emptying of
  // its FIFO. The job dealt to p once the ring takes requests again comes long
  // after the emptying and must be sent whole, with JOBS_DROPPED still 0. No
  // register of partition p is read before that job, because the wake would
  // let a stalled emptying finish unseen.
  task automatic port_release_near_core_reset(input int p, input real offset, input int id);
    int          cycles;
    logic [31:0] value;

    port_edge(p);
    port_rst_n[p] = 1'b0;
    repeat (10) core_edge();
    #0.3;
    core_rst_n = 1'b0;
    mark_droppable(4'hf);
    epoch_floor = jobs.size();
    epoch_time = $realtime + 64.0;
    for (int q = 0; q < 4; q++) frames_sent[q] = 0;
    model_reset();
    stored_at_most = 0;
    fork
      #30.0 core_rst_n = 1'b1;
      #(30.0 + offset) port_rst_n[p] = 1'b1;
    join
    repeat (6) ring_edge();
    core_edge();

    reg_write(9'h001, 32'(1 << p));
    traffic_symbol(id, 0, 1, 0, 8, 16'(1 << p));
    cycles = 0;
    while (outstanding > 0 && cycles < 1000) begin
      core_edge();
      cycles++;
    end
    reg_access(0, port_register(p, 8), 32'h0, value);
    if (value != 32'h0 || outstanding > 0) begin
      fail($sformatf("port %0d: released %.1f ns after core_rst_n rose, JOBS_DROPPED reads %0d with %0d of the next job's frames outstanding after %0d cycles",
                     p, offset, value, outstanding, cycles));
    end else begin
      $display("port %0d released %.1f ns after core_rst_n rose: the next job sent whole in %0d cycles", p, offset, cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_port: each port reset alone, in mid-frame
  // ---------------------------------------------------------------------------

  task automatic run_reset_port();
    int          cycles_idle;
    int          first [4];
    int          last [4];
    logic [31:0] dropped;
    bit          all_dropped;
    section_t    sections[$];
    int          target;
    int          polls;
    logic [31:0] expected;
    logic [31:0] value;

    watchdog_cycles = core_cycle + 150000;
    configure_ports(4'hf);
    for (int p = 0; p < 4; p++) begin
      first[p] = jobs.size();
      fork
        four_port_traffic(2, 8 + 2 * p, 40);
        begin
          wait_mid_frame(p, 10);
          port_edge(p);
          port_rst_n[p] = 1'b0;
          mark_droppable(4'(1 << p));
          repeat (12) port_edge(p);
          port_rst_n[p] = 1'b1;

          // tready is high in the first cycle after the reset ends, and no
          // beat may be offered before a new frame is complete.
          cycles_idle = 0;
          repeat (3) begin
            @(negedge port_clk[p]);
            if (axis_tready[p] !== 1'b1) fail("bench: tready low after port reset");
            if (axis_tvalid[p] !== 1'b0) fail($sformatf("port %0d: beat offered %0d cycles after port reset", p, cycles_idle));
            cycles_idle++;
          end
        end
      join
      wait_frames_done(60000);
      wait_quiet(1000, 20000);
      last[p] = jobs.size();
    end

    // Clean traffic, every frame whole
    four_port_traffic(2, 16, 40);
    wait_frames_done(60000);
    core_idle(500);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) reg_read(port_register(p, 9), 32'h0, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      for (int j = first[p]; j < last[p]; j++) begin
        if (jobs[j].port >= 0 && jobs[j].port != p && jobs[j].broken) fail($sformatf("job %0d cut short on port %0d", j, jobs[j].port));
      end
      check_drops(p, first[p], last[p], dropped, all_dropped);
      check_turns(p, first[p], last[p], all_dropped);
    end
    check_drop_sum();

    for (int p = 0; p < 4; p++) reset_in_emptying(p, 5);

    // Port 0 alone in service and held in port reset: each job dealt to it
    // must end at once as dropped, so 16 one-PRB jobs leave the stream free.
    reg_write(9'h001, 32'h1);
    port_edge(0);
    port_rst_n[0] = 1'b0;
    model_dropping = 1;
    for (int s = 0; s < 4; s++) sections.push_back(make_section(600 + s, s, 1, 0, 8));
    air_now = next_symbol(air_now);
    target = beats_sent + 48;
    fork
      send_symbol(air_now, sections, 16'h1111, 0, 3);
    join_none
    expected = drops_seen[0] + 16;
    polls = 0;
    do begin
      repeat (200) core_edge();
      reg_access(0, port_register(0, 8), 32'h0, value);
      polls++;
    end while (value < expected && polls < 10);
    if (value != expected) begin
      fail($sformatf("port 0: JOBS_DROPPED rose by %0d, not 16, for jobs dealt while its port side was in reset",
                     value - drops_seen[0]));
    end
    while (beats_sent < target) core_edge();
    core_edge();
    model_dropping = 0;
    port_rst_n[0] = 1'b1;
    drops_seen[0] = expected;
    check_drop_sum();

    // Port 3 reset while a finished job's last frame waits in its FIFO.
    // The partition is not idle while its FIFO holds words, so its region
    // keeps its clock in these downlink slots and the emptying after the
    // reset runs at once. A job dealt 500 cycles later must be sent.
    reg_write(9'h001, 32'h8);
    set_tready(3, 2'd2, 32'h0);
    traffic_symbol(700, 10, 1, 0, 8, 16'h0001);
    while (axis_tvalid[3] !== 1'b1) core_edge();
    core_idle(300);
    port_edge(3);
    port_rst_n[3] = 1'b0;
    mark_droppable(4'h8);
    repeat (12) port_edge(3);
    port_rst_n[3] = 1'b1;
    set_tready(3, 2'd0, 32'h0);
    core_idle(500);

    traffic_symbol(701, 20, 1, 0, 8, 16'h0001);
    core_idle(300);
    reg_access(0, port_register(3, 8), 32'h0, value);
    if (value != drops_seen[3]) begin
      fail("port 3: a job dealt 500 cycles after its port reset was dropped, as if its FIFO were still emptying");
    end
    wait_frames_done(5000);
    core_idle(200);
    check_drop_sum();
  endtask

  // A port reset in mid-frame, and a second one that falls the given number
  // of port_clk edges after the first has ended. Five edges after a reset
  // the port side has just asked the core side to empty the FIFO and still
  // waits for the acknowledge, so the second reset cuts that handshake. The
  // port must then work again: a job dealt 500 cycles later is sent whole.
  task automatic reset_in_emptying(input int p, input int delay);
    logic [31:0] earlier;
    logic [31:0] value;

    reg_write(9'h001, 32'(1 << p));
    fork
      traffic_symbol(780 + p, 0, 40, 0, 16, 16'h0002);
      begin
        wait_mid_frame(p, 10);
        port_edge(p);
        port_rst_n[p] = 1'b0;
        mark_droppable(4'(1 << p));
        repeat (12) port_edge(p);
        port_rst_n[p] = 1'b1;
        repeat (delay) port_edge(p);
        port_rst_n[p] = 1'b0;
        repeat (12) port_edge(p);
        port_rst_n[p] = 1'b1;
      end
    join
    core_idle(500);
    reg_access(0, port_register(p, 8), 32'h0, earlier);

    traffic_symbol(790 + p, 10, 1, 0, 8, 16'h0002);
    core_idle(300);
    reg_access(0, port_register(p, 8), 32'h0, value);
    if (value != earlier) begin
      fail($sformatf("port %0d: a job dealt 500 cycles after two port resets %0d edges apart was dropped", p, delay));
    end
    wait_frames_done(5000);
    drops_seen[p] = value;
    check_drop_sum();
  endtask

  // ---------------------------------------------------------------------------
  // reset_gated: a port reset while the partition's region is gated
  // ---------------------------------------------------------------------------

  // Pulse port p's reset in a downlink slot after its frames are out. Nothing
  // is then pending for partition p (no job, no register access, FIFO
  // empty), so its regional enable is low, and the bench keeps it so for
  // 2 us after the pulse.
  task automatic gated_port_reset(input int p);
    wait_quiet(200, 20000);
    port_edge(p);
    port_rst_n[p] = 1'b0;
    repeat (12) port_edge(p);
    port_rst_n[p] = 1'b1;
    core_idle(2000);
  endtask

  // Every job planned so far comes whole, and port p drops none of them
  task automatic gated_jobs_whole(input int p, input string part);
    int          cycles;
    int          missing;
    logic [31:0] value;

    cycles = 0;
    while (outstanding > 0 && cycles < 5000) begin
      core_edge();
      cycles++;
    end
    missing = -1;
    foreach (jobs[j]) if (missing < 0 && jobs[j].seen < jobs[j].count) missing = j;
    reg_access(0, port_register(p, 8), 32'h0, value);
    if (value != drops_seen[p]) begin
      fail($sformatf("port %0d: JOBS_DROPPED rose by %0d for jobs dealt %s; job %0d (%s) never came",
                     p, value - drops_seen[p], part, missing,
                     (missing < 0) ? "none" : frame_name(job_frame(missing, jobs[missing].seen, p))));
    end
    wait_frames_done(1000);
    $display("port %0d: jobs dealt %s sent whole", p, part);
  endtask

  task automatic run_reset_gated();
    section_t sections[$];
    airtime_t late;
    int       p;

    watchdog_cycles = core_cycle + 60000;
    p = 2;
    configure_ports(4'(1 << p));
    reg_write(9'h003, 32'd2);
    reg_write(9'h004, 32'h1);
    reg_write(9'h005, 32'h0);
    reg_write(9'h006, 32'd300);

    // Uplink slot, so that the FIFO pointers have moved before the resets
    air_now = '{frame: 8'd20, subframe: 4'd0, slot: 6'd0, symbol: 4'd0};
    sections.push_back(make_section(800, 0, 12, 0, 12));
    send_symbol(air_now, sections, 16'h0303, 0, 11);
    wait_frames_done(20000);

    // Reset in the downlink slot. The next uplink slot's strobe opens the
    // gate before its window makes any job.
    air_now = next_slot(air_now);
    strobe(air_now);
    gated_port_reset(p);
    air_now = next_slot(air_now);
    sections.delete();
    sections.push_back(make_section(801, 20, 10, 1, 9));
    send_symbol(air_now, sections, 16'h0c0c, 20, 29);
    gated_jobs_whole(p, "after a gated port reset, in the next uplink slot");

    // Reset in the downlink slot, before the REs of the uplink slot's last
    // symbol arrive. Their window's first job is then the first thing
    // pending for the partition, so it is dealt in the first cycle that the
    // gate can open, and the rest follow as each job ends.
    late = air_now;
    late.symbol = 4'd13;
    sections.delete();
    sections.push_back(make_section(802, 40, 6, 0, 16));
    plan_symbol(late, sections, 16'h5050, 40, 45);
    drive_desc(descriptor(sections[0], late));
    strobe(late);
    air_now = next_slot(air_now);
    strobe(air_now);
    gated_port_reset(p);
    stream(late, 16'h5050, 40, 45);
    gated_jobs_whole(p, "after a gated port reset, the first as the gate opens");

    core_idle(500);
    check_counters(1);
  endtask

  // JOBS_DROPPED of the top is the sum of the partitions' and of the jobs
  // dropped at once with no port in service
  task automatic check_drop_sum();
    logic [31:0] value;
    logic [31:0] sum;
    sum = model_dropped_at_once;
    for (int p = 0; p < 4; p++) begin
      reg_access(0, port_register(p, 8), 32'h0, value);
      sum += value;
    end
    reg_read(9'h008, sum, 32'hffff_ffff);
    $display("jobs dropped: %0d, of which %0d with no port in service", sum, model_dropped_at_once);
  endtask

  // ---------------------------------------------------------------------------
  // out_of_service: a port taken out of service while it holds a job
  // ---------------------------------------------------------------------------

  // Starts a test from the reset state, so that dealing begins at port 0
  task automatic fresh_start(input logic [3:0] ports);
    wait_quiet(200, 20000);
    quiet_core_reset();
    for (int p = 0; p < 4; p++) drops_seen[p] = 0;
    configure_ports(ports);
  endtask

  task automatic run_out_of_service();
    watchdog_cycles = core_cycle + 150000;
    fresh_start(4'h2);
    reg_write(port_register(1, 5), 32'd0);
    for (int round = 0; round < 12 && !failed; round++) held_port_leaves(round);
    dealing_port_leaves(64);
  endtask

  // Port 1 alone in service, tready held low, takes a job of two frames (30
  // and 10 PRBs at 16 bits) and leaves service while the first frame is
  // being written. Once tready rises, that frame goes out whole and the job
  // ends dropped. Back in service, port 1 must send windows of 1 to 12 PRBs
  // exactly. The hold and the release sweep the phase of the job's end
  // against the port clock.
  task automatic held_port_leaves(input int round);
    int          first;
    int          hold;
    int          release_delay;
    logic [31:0] value;

    hold = 500 + mix32(32'h51 + round) % 600;
    release_delay = mix32(32'h77 + round) % 400;
    $display("port 1 leaves service %0d cycles after its job, and tready rises %0d cycles later", hold, release_delay);
    set_tready(1, 2'd2, 32'h0);
    first = jobs.size();
    traffic_symbol(1000 + round, 0, 40, 0, 16, 16'h0001);
    core_idle(hold);
    reg_write(9'h001, 32'h0);
    mark_droppable(4'h2);
    core_idle(release_delay);
    set_tready(1, 2'd0, 32'h0);
    wait_quiet(500, 20000);

    if (jobs[first].port != 1 || jobs[first].seen != 1 || jobs[first].broken) begin
      fail($sformatf("port 1: left service after %0d cycles with tready low, sent %0d frames of its job, not the first one whole",
                     hold, jobs[first].seen));
    end
    reg_access(0, port_register(1, 8), 32'h0, value);
    if (value != drops_seen[1] + 1) begin
      fail($sformatf("port 1: JOBS_DROPPED rose by %0d, not 1, for the job it held when it left service",
                     value - drops_seen[1]));
    end
    drops_seen[1] = value;

    reg_write(9'h001, 32'h2);
    for (int count = 1; count <= 12; count++) traffic_symbol(1010 + count, 0, count, count % 2, 8, 16'h0001);
    wait_frames_done(20000);
  endtask

  // Ports 0 and 1 in service with tready always high share a run of jobs of
  // one to three PRBs, and port 1 leaves service and returns again and again,
  // so that the write lands in every stage of dealing a job. Every frame that
  // comes must be exact, port 1 must go idle, and the jobs that never came
  // are the ones port 1 dropped.
  task automatic dealing_port_leaves(input int tries);
    section_t    sections[$];
    int          first;
    int          start;
    int          count;
    bit          toggling;
    int          missing;
    logic [31:0] value;

    wait_quiet(200, 20000);
    reg_write(9'h001, 32'h3);
    first = jobs.size();
    toggling = 1;
    fork
      for (int s = 0; toggling && !failed; s++) begin
        sections.delete();
        start = 0;
        for (int i = 0; i < 10; i++) begin
          count = 1 + mix32(32'h300 + 10 * s + i) % 3;
          sections.push_back(make_section(1100 + i, start, count, i % 2, 8 + i % 9));
          start += count;
        end
        air_now = next_symbol(air_now);
        send_symbol(air_now, sections, 16'h0f00, 0, start - 1);
      end
      begin
        for (int i = 0; i < tries && !failed; i++) begin
          repeat (mix32(32'h600 + i) % 97) core_edge();
          reg_write(9'h001, 32'h1);
          mark_droppable(4'h2);
          repeat (mix32(32'h700 + i) % 61) core_edge();
          reg_write(9'h001, 32'h3);

          // Jobs not yet taken may now go to port 1, however long ago
          // they were planned
          for (int j = unclaimed_from; j < jobs.size(); j++) begin
            if (jobs[j].port < 0) jobs[j].in_service |= model_ports;
          end
        end
        toggling = 0;
      end
    join
    wait_frames_done(40000);
    wait_quiet(1000, 20000);

    // A job whose only frame was being written as the port left service
    // comes whole and still counts as dropped, so each leave may add one
    missing = 0;
    for (int j = first; j < jobs.size(); j++) if (jobs[j].port < 0 || jobs[j].seen < jobs[j].count) missing++;
    reg_access(0, port_register(1, 8), 32'h0, value);
    if (value - drops_seen[1] < missing || value - drops_seen[1] > missing + tries) begin
      fail($sformatf("port 1: JOBS_DROPPED rose by %0d after %0d leaves, with %0d jobs missing",
                     value - drops_seen[1], tries, missing));
    end
    $display("port 1: %0d jobs dropped in %0d leaves, %0d never came", value - drops_seen[1], tries, missing);
    drops_seen[1] = value;

    // Clean windows on both ports after the last return
    first = jobs.size();
    for (int count = 1; count <= 12; count++) traffic_symbol(1200 + count, 0, count, 0, 8, 16'h0003);
    wait_frames_done(20000);
    wait_quiet(500, 20000);
    reg_read(port_register(1, 8), drops_seen[1], 32'hffff_ffff);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
  endtask

  // ---------------------------------------------------------------------------
  // stall_queue: a stall with a later job queued behind the held beat
  // ---------------------------------------------------------------------------

  // Port 0 is kept busy by a held tready. Port 1, with a time-out of 300,
  // holds tready low from before it takes a one-frame job of layer 1 and then
  // a 40-PRB job of layer 2, whose words queue behind the held first beat.
  // The time-out must end the layer-2 job as dropped, so that layer 2's next
  // windows are dealt and the RE stream goes on, with port 0 sending them.
  task automatic run_stall_queue();
    int          small_job;
    int          large_job;
    int          first;
    int          target;
    int          waited;
    int          other [4] = '{3, 5, 6, 7};
    bit          window_sent [4];
    logic [31:0] dropped;
    bit          all_dropped;

    watchdog_cycles = core_cycle + 80000;
    fresh_start(4'h3);
    reg_write(port_register(0, 5), 32'd0);
    reg_write(port_register(1, 5), 32'd300);

    set_tready(0, 2'd2, 32'h0);
    traffic_symbol(1300, 0, 40, 0, 16, 16'h0001);
    while (axis_tvalid[0] !== 1'b1) core_edge();
    set_tready(1, 2'd2, 32'h0);
    small_job = jobs.size();
    traffic_symbol(1301, 0, 2, 0, 8, 16'h0002);
    large_job = jobs.size();
    traffic_symbol(1302, 0, 40, 0, 16, 16'h0004);
    set_droppable(small_job);
    set_droppable(large_job);
    core_idle(1500);
    set_tready(0, 2'd0, 32'h0);

    // Four windows of 10 PRBs, each with layer 2 and one other layer
    first = jobs.size();
    target = beats_sent + 4 * 10 * 2 * 3;
    fork
      for (int w = 0; w < 4; w++) traffic_symbol(1303 + w, 0, 10, 0, 12, 16'h0004 | 16'(1 << other[w]));
      begin
        waited = 0;
        while (beats_sent < target && !failed) begin
          core_edge();
          waited++;
          if (waited == 20000) begin
            fail($sformatf("RE stream stopped behind the stalled port 1: %0d beats of the later windows still wait after %0d cycles, re_ready %b, port 0 tvalid %b",
                           target - beats_sent, waited, re_ready, axis_tvalid[0]));
          end
        end
      end
    join
    for (int j = first; j < jobs.size(); j++) set_droppable(j);
    core_idle(3000);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    reg_read(9'h007, model_desc_dropped, 32'hffff_ffff);

    // Every later window went out on port 0
    for (int w = 0; w < 4; w++) window_sent[w] = 0;
    for (int j = first; j < jobs.size(); j++) begin
      if (jobs[j].port == 0 && jobs[j].seen == jobs[j].count) window_sent[planned[jobs[j].first].section_id - 1303] = 1;
    end
    for (int w = 0; w < 4; w++) begin
      if (!window_sent[w]) fail($sformatf("port 0 sent no job of the later window %0d while port 1 was stalled", w));
    end

    set_tready(1, 2'd0, 32'h0);
    wait_quiet(1000, 20000);
    check_drops(1, small_job, jobs.size(), dropped, all_dropped);
    if (jobs[large_job].seen == 0 && dropped < 1) fail("port 1: the job queued behind the held beat was not dropped");
    reg_read(port_register(0, 8), 32'h0, 32'hffff_ffff);
    check_drop_sum();

    // Both ports whole again
    traffic_symbol(1310, 0, 20, 0, 10, 16'h0033);
    wait_frames_done(20000);
  endtask

  // ---------------------------------------------------------------------------
  // idle_gap: a section after subframes without beats
  // ---------------------------------------------------------------------------

  // Next symbol with one slot per subframe
  function automatic airtime_t next_symbol_one_slot(input airtime_t air);
    airtime_t next;
    next = air;
    next.slot = 6'd0;
    next.symbol++;
    if (next.symbol == 4'd14) begin
      next.symbol = 4'd0;
      next.subframe++;
      if (next.subframe == 4'd10) begin
        next.subframe = 4'd0;
        next.frame++;
      end
    end
    return next;
  endfunction

  // A 2-PRB section at symbol 3 of slot 0, then k subframes of strobes alone,
  // then the same section k subframes later, its descriptor taken after the
  // strobe and before the beats. No beat of a later symbol has come, so the
  // section must be sent for every k from 1 to 12.
  task automatic run_idle_gap();
    section_t    sections[$];
    airtime_t    air;
    airtime_t    target;
    int          cycles;
    logic [15:0] present;
    logic [31:0] value;

    watchdog_cycles = core_cycle + 60000;
    configure_ports(4'hf);
    air = air_now;
    air.slot = 6'd0;
    air.symbol = 4'd13;
    air = next_symbol_one_slot(air);
    air.symbol = 4'd3;
    sections.push_back(make_section(1400, 0, 2, 0, 8));
    send_symbol(air, sections, 16'h0010, 0, 1);
    wait_frames_done(5000);

    for (int k = 1; k <= 12 && !failed; k++) begin
      target = air;
      for (int i = 0; i < k; i++) begin
        target.subframe++;
        if (target.subframe == 4'd10) begin
          target.subframe = 4'd0;
          target.frame++;
        end
      end
      do begin
        air = next_symbol_one_slot(air);
        strobe(air);
      end while (air != target);

      present = 16'(1 << (k % 16));
      sections.delete();
      sections.push_back(make_section(1400 + k, 0, 2, k % 2, 8 + k % 9));
      plan_symbol(air, sections, present, 0, 1);
      drive_desc(descriptor(sections[0], air));
      stream(air, present, 0, 1);

      cycles = 0;
      while (outstanding > 0 && cycles < 3000) begin
        core_edge();
        cycles++;
      end
      if (outstanding > 0) begin
        reg_access(0, 9'h007, 32'h0, value);
        fail($sformatf("2-PRB section after %0d subframes of strobes alone not sent (DESC_DROPPED %0d, expected %0d)",
                       k, value, model_desc_dropped));
      end
    end
    core_idle(300);
    reg_read(9'h007, model_desc_dropped, 32'hffff_ffff);
    reg_read(9'h009, model_windows, 32'hffff_ffff);
    air_now = next_slot(air);
  endtask

  // ---------------------------------------------------------------------------
  // late_descriptor: descriptors taken after their first PRB has passed
  // ---------------------------------------------------------------------------

  task automatic run_late_descriptor();
    int starts [6] = '{30, 31, 100, 272, 0, 29};

    watchdog_cycles = core_cycle + 80000;
    configure_ports(4'hf);
    for (int delay = 1; delay <= 5 && !failed; delay++) late_within_symbol(delay);
    foreach (starts[i]) begin
      if (failed) break;
      late_for_symbol_before(starts[i]);
    end
  endtask

  // Sections over PRBs 0 to 9 (layers 0 and 1) and 40 to 44. Layers 2 and 3
  // carry PRBs 10 to 39, which no section covers. A descriptor for PRBs 12
  // and 13 is taken the given number of cycles after the first beat of
  // PRB 13, so it must be discarded and no frame may go out for it.
  task automatic late_within_symbol(input int delay);
    section_t    early[$];
    section_t    later[$];
    section_t    late;
    airtime_t    air;
    logic [31:0] value;
    int          waited;
    bit          taken;

    air_now = next_symbol(air_now);
    air = air_now;
    early.push_back(make_section(1500 + 3 * delay, 0, 10, 0, 9));
    later.push_back(make_section(1501 + 3 * delay, 40, 5, 1, 11));
    late = make_section(1502 + 3 * delay, 12, 2, 0, 10);
    plan_symbol(air, early, 16'h0003, 0, 9);
    plan_symbol(air, later, 16'h0003, 40, 44);
    model_desc_dropped++;
    drive_desc(descriptor(early[0], air));
    strobe(air);
    fork
      for (int prb = 0; prb < 45; prb++) begin
        for (int l = 0; l < 4; l++) begin
          if ((l < 2) != (prb < 10 || prb >= 40)) continue;
          for (int b = 0; b < 3; b++) drive_beat(re_word(air, l, prb, b), l, prb, air.symbol, prb == 44 && l == 1 && b == 2);
        end
      end
      begin
        do @(negedge core_clk); while (!(re_valid === 1'b1 && re_ready === 1'b1 && re_prb == 9'd13));
        core_edge();
        repeat (delay - 1) core_edge();
        desc_valid <= 1'b1;
        desc_data <= descriptor(late, air);
        waited = delay - 1;
        do begin
          @(negedge core_clk);
          taken = (desc_ready === 1'b1);
          core_edge();
          waited++;
        end while (!taken);
        desc_valid <= 1'b0;
        descriptors_sent++;
        stored_at_most++;
        $display("descriptor for PRBs 12 and 13 taken %0d cycles after the first beat of PRB 13", waited);
        drive_desc(descriptor(later[0], air));
      end
    join
    re_valid <= 1'b0;
    wait_frames_done(10000);
    core_idle(500);
    reg_access(0, 9'h007, 32'h0, value);
    if (value != model_desc_dropped) begin
      fail($sformatf("descriptor taken %0d cycles after a beat of a later PRB was not discarded: DESC_DROPPED %0d, expected %0d",
                     waited, value, model_desc_dropped));
    end
    reg_read(9'h009, model_windows, 32'hffff_ffff);
  endtask

  // Symbol A carries PRBs 0 to 30 of layer 1 under one section. After the
  // first beat of symbol B, a one-PRB descriptor for symbol A comes, then a
  // section of symbol B. The late one must be discarded for every start.
  task automatic late_for_symbol_before(input int start);
    section_t    sections[$];
    airtime_t    air;
    airtime_t    next;
    logic [31:0] value;

    air_now = next_symbol(air_now);
    air = air_now;
    sections.push_back(make_section(1530, 0, 31, 0, 12));
    send_symbol(air, sections, 16'h0002, 0, 30);

    air_now = next_symbol(air_now);
    next = air_now;
    sections.delete();
    sections.push_back(make_section(1531, 5, 5, 0, 12));
    plan_symbol(next, sections, 16'h0002, 0, 9);
    strobe(next);
    drive_beat(re_word(next, 1, 0, 0), 1, 0, next.symbol, 0);
    re_valid <= 1'b0;
    drive_desc(descriptor(make_section(1532, start, 1, 0, 12), air));
    model_desc_dropped++;
    drive_desc(descriptor(sections[0], next));
    drive_beat(re_word(next, 1, 0, 1), 1, 0, next.symbol, 0);
    drive_beat(re_word(next, 1, 0, 2), 1, 0, next.symbol, 0);
    stream(next, 16'h0002, 1, 9);
    wait_frames_done(10000);
    core_idle(500);
    reg_access(0, 9'h007, 32'h0, value);
    if (value != model_desc_dropped) begin
      fail($sformatf("descriptor for PRB %0d of the symbol before, taken after a beat of the next symbol, was not discarded: DESC_DROPPED %0d, expected %0d",
                     start, value, model_desc_dropped));
    end
    reg_read(9'h009, model_windows, 32'hffff_ffff);
  endtask

  // ---------------------------------------------------------------------------
  // waiting_air: sections and beats that wait more than four subframes
  // ---------------------------------------------------------------------------

  // Ports 0 to 3 send with tready high, one slot per subframe. First a
  // section whose beats never come, the next section 1 to 11 subframes
  // later. Then port 0 alone holds a window behind tready low, so that
  // beats of the next symbol wait in the ingest while the strobes move on.
  // Last, two sections without beats before a third.
  task automatic run_waiting_air();
    int held_gaps [6] = '{4, 5, 5, 6, 7, 8};
    int held_leads [6] = '{3, 4, 5, 5, 3, 4};
    int pair_gaps [5] = '{2, 6, 7, 8, 9};
    int first_leads [5] = '{0, 0, 2, 4, 1};
    int second_leads [5] = '{0, 1, 3, 5, 0};

    watchdog_cycles = core_cycle + 60000;
    for (int p = 0; p < 4; p++) set_tready(p, 2'd0, 32'h0);
    fresh_start(4'hf);
    air_now.slot = 6'd0;
    air_now.symbol = 4'd13;

    for (int gap = 1; gap <= 11 && !failed; gap++) section_without_beats(gap);

    // Port 0 alone, with no stall time-out
    wait_quiet(200, 20000);
    reg_write(9'h001, 32'h1);
    reg_write(port_register(0, 5), 32'd0);
    for (int i = 0; i < 6 && !failed; i++) beats_held_in_ingest(held_gaps[i], held_leads[i]);
    wait_quiet(200, 20000);
    reg_write(port_register(0, 5), 32'h0001_0000);
    reg_write(9'h001, 32'hf);

    for (int i = 0; i < 5 && !failed; i++) two_sections_without_beats(pair_gaps[i], first_leads[i], second_leads[i]);

    wait_frames_done(5000);
    wait_quiet(200, 20000);
    check_counters(1);
    air_now = next_slot(air_now);
  endtask

  // The same symbol some subframes later, or earlier for a negative count,
  // with one slot per subframe
  function automatic airtime_t subframes_later(input airtime_t air, input int count);
    airtime_t later;
    int       total;
    later = air;
    total = (int'(air.frame) * 10 + int'(air.subframe) + count + 2560) % 2560;
    later.frame = 8'(total / 10);
    later.subframe = 4'(total % 10);
    return later;
  endfunction

  // Strobes alone, one for every symbol after the latest up to the given one
  task automatic strobe_through(input airtime_t air);
    while (air_now != air && !failed) begin
      air_now = next_symbol_one_slot(air_now);
      strobe(air_now);
    end
  endtask

  // Waits for the frames still expected, the section of the given job among
  // them, and reads WINDOWS_DONE and DESC_DROPPED against the model
  task automatic expect_sent(input string what, input int job);
    int          waited;
    logic [31:0] windows;
    logic [31:0] dropped;

    waited = 0;
    while (outstanding > 0 && waited < 3000 && !failed) begin
      core_edge();
      waited++;
    end
    reg_access(0, 9'h009, 32'h0, windows);
    reg_access(0, 9'h007, 32'h0, dropped);
    if (jobs[job].seen < jobs[job].count) begin
      fail($sformatf("%s: %s not sent within %0d cycles, WINDOWS_DONE %0d (expected %0d), DESC_DROPPED %0d (expected %0d)",
                     what, frame_name(planned[jobs[job].first]), waited, windows, model_windows,
                     dropped, model_desc_dropped));
    end else if (outstanding > 0) begin
      fail($sformatf("%s: %0d expected frames still outstanding after %0d cycles", what, outstanding, waited));
    end else if (windows != model_windows || dropped != model_desc_dropped) begin
      fail($sformatf("%s: WINDOWS_DONE %0d (expected %0d), DESC_DROPPED %0d (expected %0d)",
                     what, windows, model_windows, dropped, model_desc_dropped));
    end
  endtask

  // A section at symbol 3 whose beats never come, then strobes alone up to
  // the same symbol gap subframes later, and a section there with its
  // beats. They close the waiting section, whose window counts in
  // WINDOWS_DONE without frames, and the later section goes out.
  task automatic section_without_beats(input int gap);
    section_t    sections[$];
    airtime_t    waiting;
    airtime_t    air;
    logic [15:0] present;
    int          job;
    string       what;

    what = $sformatf("section without beats %0d subframes before the next", gap);
    if (gap == 1) what = "section without beats 1 subframe before the next";
    $display("waiting_air: %s", what);
    waiting = subframes_later(air_now, 1);
    waiting.symbol = 4'd3;
    strobe_through(waiting);
    sections.push_back(make_section(1600 + 2 * gap, 0, 2, 0, 8));
    plan_symbol(waiting, sections, 16'h0000, 0, 1);
    drive_desc(descriptor(sections[0], waiting));

    air = subframes_later(waiting, gap);
    strobe_through(air);
    present = 16'(1 << (gap % 16));
    sections.delete();
    sections.push_back(make_section(1601 + 2 * gap, 0, 2, gap % 2, 8 + gap % 9));
    job = jobs.size();
    plan_symbol(air, sections, present, 0, 1);
    drive_desc(descriptor(sections[0], air));
    stream(air, present, 0, 1);
    expect_sent(what, job);
  endtask

  // Port 0 keeps the job of a 40-PRB window of layer 1, as tready is low
  // and no time-out ends it, so 120 words of the layer's ring stay pending.
  // The next symbol brings PRBs 0 to 45 of layer 1 that no section covers.
  // They fill the other 136 words, and the beats of PRB 45 that do not fit
  // wait in the ingest. The strobes run on to symbol 3 gap subframes after
  // those beats, where a section of layer 2 has its descriptor taken lead
  // subframes ahead. tready rises just before that subframe's strobes, so
  // the held beats are written after them, and the section must go out.
  task automatic beats_held_in_ingest(input int gap, input int lead);
    section_t    held[$];
    section_t    sections[$];
    airtime_t    held_air;
    airtime_t    uncovered;
    airtime_t    air;
    airtime_t    last;
    int          held_job;
    int          job;
    int          target;
    int          waited;
    string       what;

    what = $sformatf("beats held in the ingest %0d subframes before the section, its descriptor %0d subframes ahead",
                     gap, lead);
    $display("waiting_air: %s", what);
    set_tready(0, 2'd2, 32'h0);
    held_air = subframes_later(air_now, 1);
    held_air.symbol = 4'd3;
    air = subframes_later(held_air, gap);
    strobe_through(held_air);
    held.push_back(make_section(1700 + 8 * gap + 2 * (lead - 3), 0, 40, 0, 8));
    sections.push_back(make_section(1701 + 8 * gap + 2 * (lead - 3), 0, 2, 0, 8));
    held_job = jobs.size();
    plan_symbol(held_air, held, 16'h0002, 0, 39);
    drive_desc(descriptor(held[0], held_air));
    if (lead == gap) begin
      job = jobs.size();
      plan_symbol(air, sections, 16'h0004, 0, 1);
      drive_desc(descriptor(sections[0], air));
    end
    stream(held_air, 16'h0002, 0, 39);

    waited = 0;
    while (axis_tvalid[0] !== 1'b1 && waited < 2000 && !failed) begin
      core_edge();
      waited++;
    end
    if (axis_tvalid[0] !== 1'b1) begin
      fail($sformatf("%s: port 0 offered no frame of the 40-PRB window within %0d cycles", what, waited));
      return;
    end

    // Only the beats of PRB 45 that do not fit wait, fewer than the four
    // that the ingest holds, so every beat of the symbol must be taken
    uncovered = held_air;
    uncovered.symbol = 4'd4;
    strobe_through(uncovered);
    target = beats_sent + 46 * 3;
    fork
      stream(uncovered, 16'h0002, 0, 45);
      begin
        waited = 0;
        while (beats_sent < target && waited < 2000) begin
          core_edge();
          waited++;
        end
        if (beats_sent < target) begin
          fail($sformatf("%s: %0d of the 138 beats of PRBs 0 to 45 not taken after %0d cycles, re_ready %b",
                         what, target - beats_sent, waited, re_ready));
          stream_stop = 1;
        end
      end
    join
    if (failed) return;

    if (lead < gap) begin
      strobe_through(subframes_later(air, -lead));
      job = jobs.size();
      plan_symbol(air, sections, 16'h0004, 0, 1);
      drive_desc(descriptor(sections[0], air));
    end
    last = subframes_later(air, -1);
    last.symbol = 4'd13;
    strobe_through(last);
    set_tready(0, 2'd0, 32'h0);
    strobe_through(air);

    // The job ends only once the frame's last word is in the FIFO, 64
    // words behind the port. While fewer than 32 beats have been taken,
    // the ring is still full and the held beats have not been written.
    if (jobs[held_job].seen > 0 || rx_beats[0].size() >= 32) begin
      fail($sformatf("%s: port 0 had taken %0d frames and %0d beats of the held window by the strobe of %0d/%0d/%0d/%0d",
                     what, jobs[held_job].seen, rx_beats[0].size(), air.frame, air.subframe, air.slot, air.symbol));
      return;
    end
    stream(air, 16'h0004, 0, 1);
    expect_sent(what, job);
  endtask

  // Two sections whose beats never come, taken first_lead and second_lead
  // subframes ahead of their strobes, then strobes alone up to a section
  // gap subframes after the first. Its beats pass both, whose windows count
  // in WINDOWS_DONE without frames and not in DESC_DROPPED.
  task automatic two_sections_without_beats(input int gap, input int first_lead, input int second_lead);
    section_t    sections[$];
    airtime_t    accept;
    airtime_t    first_air;
    airtime_t    second_air;
    airtime_t    air;
    logic [15:0] present;
    int          job;
    string       what;

    what = $sformatf("two sections without beats %0d and %0d subframes before the next, taken %0d and %0d subframes ahead",
                     gap, gap - 1, first_lead, second_lead);
    $display("waiting_air: %s", what);
    accept = subframes_later(air_now, 1);
    accept.symbol = 4'd3;
    first_air = subframes_later(accept, first_lead);
    second_air = subframes_later(first_air, 1);
    strobe_through(accept);
    sections.push_back(make_section(1800 + 3 * gap, 0, 2, 0, 8));
    plan_symbol(first_air, sections, 16'h0000, 0, 1);
    drive_desc(descriptor(sections[0], first_air));

    strobe_through(subframes_later(second_air, -second_lead));
    sections.delete();
    sections.push_back(make_section(1801 + 3 * gap, 0, 2, 1, 9));
    plan_symbol(second_air, sections, 16'h0000, 0, 1);
    drive_desc(descriptor(sections[0], second_air));

    air = subframes_later(first_air, gap);
    strobe_through(air);
    present = 16'(1 << ((gap + 7) % 16));
    sections.delete();
    sections.push_back(make_section(1802 + 3 * gap, 0, 2, gap % 2, 8 + (gap + 3) % 9));
    job = jobs.size();
    plan_symbol(air, sections, present, 0, 1);
    drive_desc(descriptor(sections[0], air));
    stream(air, present, 0, 1);
    expect_sent(what, job);
  endtask

  // ---------------------------------------------------------------------------
  // waiting_long: descriptors that wait 64 subframes or more in the store
  // ---------------------------------------------------------------------------

  // Ports 0 to 3 send with tready high, one slot per subframe. Each part
  // leaves two sections without beats, the second taken some subframes
  // ahead of its strobe or just after it, and then only strobes come for
  // 64 to 73 or about 128 subframes. The first part, a wait of 64 with the
  // second section 5 subframes ahead, lost a section when the store counted
  // the wait modulo 64.
  task automatic run_waiting_long();
    int waits [13] = '{64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 127, 128, 129};
    int leads [13] = '{5, -1, 0, -1, 1, -1, 2, 3, 4, 5, 0, 3, -1};

    watchdog_cycles = core_cycle + 80000;
    for (int p = 0; p < 4; p++) set_tready(p, 2'd0, 32'h0);
    fresh_start(4'hf);
    air_now.slot = 6'd0;
    air_now.symbol = 4'd13;

    for (int i = 0; i < 13 && !failed; i++) section_after_long_wait(i, waits[i], leads[i]);

    wait_frames_done(5000);
    wait_quiet(200, 20000);
    check_counters(1);
    air_now = next_slot(air_now);
  endtask

  // Section A at symbol 3 and section B after it, neither with beats. B is
  // taken lead subframes ahead of its strobe, or with a lead of 0 or -1 one
  // or two subframes after A, at or after its own strobe. Odd parts add a
  // third section on PRBs 2 and 3 of B's symbol, which then waits in the
  // SRAM while B waits at the walker's head. Strobes alone follow up to
  // section C, wait subframes after B was taken, and then up to section D
  // at the next subframe with B's subframe number, where a store that took
  // B for a fresh descriptor would send D's beats under B. A and B count
  // in WINDOWS_DONE without frames, and C and D are sent.
  task automatic section_after_long_wait(input int part, input int wait_subframes, input int lead);
    section_t    sections[$];
    airtime_t    first_air;
    airtime_t    second_air;
    airtime_t    accept;
    airtime_t    air;
    int          id;
    int          gap;
    int          job;
    string       taken;
    string       what;

    if (lead > 1) taken = $sformatf("%0d subframes ahead of its symbol", lead);
    else if (lead == 1) taken = "1 subframe ahead of its symbol";
    else if (lead == 0) taken = "after its own strobe";
    else taken = "1 subframe after its own strobe";
    what = $sformatf("descriptor taken %s, then %0d subframes of strobes alone", taken, wait_subframes);
    $display("waiting_long: %s", what);
    id = 1900 + 5 * part;

    first_air = subframes_later(air_now, 1);
    first_air.symbol = 4'd3;
    accept = (lead > 0) ? first_air : subframes_later(first_air, 1 - lead);
    second_air = subframes_later(accept, lead);

    // A and B, without beats
    strobe_through(first_air);
    sections.push_back(make_section(id, 0, 2, 0, 8));
    plan_symbol(first_air, sections, 16'h0000, 0, 1);
    drive_desc(descriptor(sections[0], first_air));
    strobe_through(accept);
    sections.delete();
    sections.push_back(make_section(id + 1, 0, 2, 1, 9));
    if (part % 2 == 1) sections.push_back(make_section(id + 2, 2, 2, 1, 10));
    plan_symbol(second_air, sections, 16'h0000, 0, 1);
    foreach (sections[s]) drive_desc(descriptor(sections[s], second_air));

    // C on layer 1
    air = subframes_later(accept, wait_subframes);
    strobe_through(air);
    sections.delete();
    sections.push_back(make_section(id + 3, 0, 2, 0, 8));
    job = jobs.size();
    plan_symbol(air, sections, 16'h0002, 0, 1);
    drive_desc(descriptor(sections[0], air));
    stream(air, 16'h0002, 0, 1);
    expect_sent(what, job);
    if (failed) return;

    // D on layer 2, at B's subframe number
    gap = (int'(second_air.subframe) - int'(air.subframe) + 10) % 10;
    if (gap == 0) gap = 10;
    air = subframes_later(air, gap);
    strobe_through(air);
    sections.delete();
    sections.push_back(make_section(id + 4, 0, 2, 0, 8));
    job = jobs.size();
    plan_symbol(air, sections, 16'h0004, 0, 1);
    drive_desc(descriptor(sections[0], air));
    stream(air, 16'h0004, 0, 1);
    expect_sent($sformatf("%s and %0d more to the waiting section's subframe number", what, gap), job);
  endtask

  // ---------------------------------------------------------------------------
  // reset_abort: the frame in flight when core_rst_n falls
  // ---------------------------------------------------------------------------

  // core_rst_n falls, with the bench's records of the traffic before it
  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    mark_droppable(4'hf);
    epoch_floor = jobs.size();
    epoch_time = $realtime + 64.0;
    for (int p = 0; p < 4; p++) frames_sent[p] = 0;
    model_reset();
    stored_at_most = 0;
  endtask

  // Port_clk cycles with tready high from the fall of core_rst_n until the
  // frame in flight has ended: the abort beat is on offer from the fourth
  // port_clk edge after the fall.
  localparam int ABORT_PORT_CYCLES = 4;

  // From the fall of core_rst_n, port p must end the frame in flight within
  // ABORT_PORT_CYCLES port_clk cycles with tready high, and start no frame
  // after that, for the given number of cycles
  task automatic watch_abort(input int p, input int cycles, input string what);
    int counted;
    bit in_frame;
    bit ended;

    in_frame = rx_beats[p].size() > 0;
    ended = !in_frame;
    counted = 0;
    for (int i = 0; i < cycles && !failed; i++) begin
      @(negedge port_clk[p]);
      if (axis_tready[p] === 1'b1) counted++;
      if (axis_tvalid[p] === 1'b1 && axis_tready[p] === 1'b1) begin
        if (!in_frame && counted > ABORT_PORT_CYCLES) begin
          fail($sformatf("port %0d: a frame from before the core reset starts %0d port_clk cycles after core_rst_n fell (%s)",
                         p, i + 1, what));
        end
        in_frame = !axis_tlast[p];
        if (axis_tlast[p] && !ended) begin
          ended = 1;
          $display("port %0d: frame in flight ended %0d port_clk cycles after core_rst_n fell, %s (%s)",
                   p, i + 1, axis_tuser[p] ? "aborted" : "whole", what);
        end
      end
      if (in_frame && counted > ABORT_PORT_CYCLES) begin
        fail($sformatf("port %0d: frame in flight not ended %0d port_clk cycles after core_rst_n fell, tvalid %b (%s)",
                       p, i + 1, axis_tvalid[p], what));
      end
    end
  endtask

  // Port p alone in service sends a job of one layer. core_rst_n falls when
  // the port has taken the given beat of the frame after skip whole frames,
  // and stays low for the given number of core cycles. With a hold, tready
  // falls a few beats earlier and rises only that many port_clk cycles after
  // the fall, so that a held beat waits across the reset.
  task automatic abort_try(input int p, input int frame_bytes, input int prbs, input int width,
                           input int skip, input int beat, input int low, input int hold, input string what);
    int whole;

    wait_quiet(200, 20000);
    reg_write(9'h001, 32'(1 << p));
    reg_write(9'h006, 32'(frame_bytes));
    whole = frames_whole[p];
    traffic_symbol(1600 + p, 0, prbs, 0, width, 16'h0001);
    while ((frames_whole[p] < whole + skip || rx_beats[p].size() < beat - ((hold > 0) ? 4 : 0)) && !failed) begin
      @(negedge port_clk[p]);
      #0.05;
    end
    if (hold > 0) begin
      set_tready(p, 2'd2, 32'h0);
      repeat (20) port_edge(p);
    end
    #0.3;
    core_reset_fall();
    fork
      watch_abort(p, hold + low / 2 + 200, what);
      begin
        repeat (low) core_edge();
        #0.3;
        core_rst_n = 1'b1;
      end
      if (hold > 0) begin
        repeat (hold) port_edge(p);
        set_tready(p, 2'd0, 32'h0);
      end
    join
    repeat (10) ring_edge();
    core_edge();

    // The port sends whole frames again
    reg_write(9'h001, 32'(1 << p));
    traffic_symbol(1610 + p, 0, 4, 0, 8, 16'h0002);
    wait_frames_done(5000);
  endtask

  task automatic run_reset_abort();
    watchdog_cycles = core_cycle + 60000;
    configure_ports(4'hf);
    abort_try(0, 61, 40, 8, 3, 3, 30, 0, "one-PRB frames queued, 30 cycles low");
    abort_try(0, 61, 40, 8, 1, 6, 30, 0, "one-PRB frames queued, 30 cycles low");
    abort_try(2, 1514, 40, 16, 0, 30, 400, 0, "1506-byte frame, 400 cycles low");
    abort_try(1, 1514, 40, 16, 0, 40, 30, 100, "beat held by tready across the reset");
    abort_try(3, 61, 40, 8, 2, 6, 30, 12, "beat held by tready, one-PRB frames queued");
  endtask

  // ---------------------------------------------------------------------------
  // reset_pair: two core resets close together
  // ---------------------------------------------------------------------------

  // All four ports send 40-PRB jobs with tready high in about 90% of cycles.
  // core_rst_n is low for 24 cycles, high for gap cycles and low for 8 more.
  // No frame from before the resets may start later, and the jobs after them
  // must be exact.
  task automatic reset_pair(input int gap, input int p, input int beats, input real phase);
    $display("core resets %0d cycles apart, the first at beat %0d of port %0d", gap, beats, p);
    wait_quiet(200, 20000);
    reg_write(9'h001, 32'hf);
    for (int q = 0; q < 4; q++) set_tready(q, 2'd3, 32'h1357_0000 + 32'h101 * (gap + q) + beats);
    fork
      four_port_traffic(1, 16, 40);
      begin
        wait_mid_frame(p, beats);
        #(phase);
        core_reset_fall();
        stream_stop = 1;
        repeat (24) core_edge();
        #(phase);
        core_rst_n = 1'b1;
        repeat (gap) core_edge();
        #(phase);
        core_rst_n = 1'b0;
        repeat (8) core_edge();
        #(phase);
        core_rst_n = 1'b1;
        re_valid <= 1'b0;
        desc_valid <= 1'b0;
      end
    join
    stream_stop = 0;
    repeat (10) ring_edge();
    core_edge();
    wait_quiet(300, 20000);

    reg_write(9'h001, 32'hf);
    four_port_traffic(1, 16, 12);
    wait_frames_done(20000);
  endtask

  task automatic run_reset_pair();
    watchdog_cycles = core_cycle + 120000;
    for (int i = 0; i < 9 && !failed; i++) reset_pair(5 + i % 3, i % 4, 10 + 17 * i, 0.2 + 0.07 * i);
    wait_quiet(300, 20000);
    for (int q = 0; q < 4; q++) set_tready(q, 2'd0, 32'h0);
    core_idle(300);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // Each run with its own stimulus is a process of its own, which the main
  // block starts by name and waits for. The simulator makes one coroutine of
  // each process, and a single one that held every run took the C++
  // compiler about half an hour.
  string run_name = "";
  bit    run_busy = 0;
  event  run_go;

  initial forever begin @(run_go); if (run_name == "ring") begin run_ring(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "tdd") begin run_tdd(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "descriptors") begin run_descriptors(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "stall") begin run_stall(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "reset_core") begin run_reset_core(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "reset_port") begin run_reset_port(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "reset_gated") begin run_reset_gated(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "out_of_service") begin run_out_of_service(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "stall_queue") begin run_stall_queue(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "idle_gap") begin run_idle_gap(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "late_descriptor") begin run_late_descriptor(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "reset_abort") begin run_reset_abort(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "reset_pair") begin run_reset_pair(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "waiting_air") begin run_waiting_air(); run_busy = 0; end end
  initial forever begin @(run_go); if (run_name == "waiting_long") begin run_waiting_long(); run_busy = 0; end end

  // Runs with their own stimulus may be joined with '+' (reset_core+reset_port)
  // and then follow each other in one simulation, on the state the last left.
  initial begin : main
    string names [$];
    int    start;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    initial_reset();
    foreach (names[i]) begin
      if (failed) break;
      case (names[i])
        "ring", "tdd", "descriptors", "stall", "reset_core", "reset_port", "reset_gated",
        "out_of_service", "stall_queue", "idle_gap", "late_descriptor", "reset_abort",
        "reset_pair", "waiting_air", "waiting_long": begin
          run_name = names[i];
          run_busy = 1;
          -> run_go;
          wait (!run_busy);
        end
        default: begin
          if (names.size() > 1) fail($sformatf("case run %s cannot be joined with another", names[i]));
          else run_case(names[i]);
        end
      endcase
    end
    if (!finishing) finish_run();
  end

endmodule
