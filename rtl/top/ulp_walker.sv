// Section walker: descriptor matching, windows, layer choice, jobs and ring release.
// The walker takes the oldest usable descriptor as its section and offers the
// section's next window of at most 40 PRBs to the ingest as a target. When
// the ingest closes a window, the walker waits for the energy decision and
// passes the chosen layers to the emit stage, which hands one job per layer
// to the dealer in ascending layer order. A decided window waits while the
// emit stage is busy, so the next window can close behind the one being
// dealt. The walker also keeps, per layer, the oldest ring word that a
// window or job still needs, which the ingest must not overwrite.
module ulp_walker
  import ulp_pkg::*;
#(
  parameter int LAYERS = 16
) (
  input  logic              core_clk,
  input  logic              rst_n,

  // Descriptor store
  input  logic              desc_valid,
  input  logic [63:0]       desc_data,
  input  logic              desc_aged,
  input  logic              store_busy,
  output logic              desc_take,

  // Ingest
  output logic              target_valid,
  output logic [13:0]       target_time,
  output logic [8:0]        target_first_prb,
  output logic [8:0]        target_last_prb,
  output logic [5:0]        target_prb_count,
  output logic              target_stale,
  output logic              settled,
  output logic              can_close,
  input  logic              window_open,
  input  logic              window_opened,
  input  logic [3:0]        opened_layer,
  input  logic [13:0]       open_time,
  input  logic [7:0]        open_frame,
  input  logic [8:0]        open_first_prb,
  input  logic [5:0]        open_prb_count,
  input  logic              window_close,
  input  logic              target_passed,
  input  logic              complete_valid,
  input  logic [15:0]       complete_mask,
  input  logic [3:0]        reference_subframe,
  input  logic [5:0]        reference_count,
  input  logic [13:0]       last_time,
  input  logic [3:0]        last_offset,
  input  logic [8:0]        last_prb,
  input  logic              last_recent,
  input  logic [15:0][8:0]  write_pointer,
  output logic [15:0][8:0]  free_pointer,

  // Energy decision
  output logic [39:0]       energy_limit,
  input  logic              decision_valid,
  input  logic [15:0]       energy_ok,

  // Registers
  input  logic [15:0]       layer_enable,
  input  logic [13:0]       frame_bytes,
  input  logic [15:0][15:0] eaxc_id,
  input  logic              settings_written,
  output logic [31:0]       desc_dropped,
  output logic [31:0]       windows_done,

  // Dealer
  output logic              job_valid,
  output logic [95:0]       job_word,
  output logic [8:0]        job_end_pointer,
  input  logic              job_take,
  input  logic              job_drop_now,
  input  logic [3:0]        end_valid,
  input  logic [3:0][3:0]   end_layer,
  input  logic [3:0][8:0]   end_pointer
);

  localparam logic [15:0] LAYER_MASK = 16'((17'd1 << LAYERS) - 17'd1);
  localparam int          WINDOW_PRBS = 40;
  localparam int          CARRIER_PRBS = 273;
  localparam int          HEADER_BYTES = 36;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DECIDE,
    WALK_HOLD
  } walk_state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_PREPARE,
    DIVIDE_FRAME_SETUP,
    DIVIDE_FRAME,
    DIVIDE_COUNT_SETUP,
    DIVIDE_COUNT,
    DIVIDE_DONE
  } divide_state_t;

  // Copies of the settings
  logic              settings_seen;
  logic [15:0]       layer_enable_copy;
  logic [13:0]       frame_bytes_copy;

  // Descriptor fields
  logic [11:0] desc_section;
  logic [13:0] desc_time;
  logic [8:0]  desc_start;
  logic [8:0]  desc_count;
  logic        desc_method;
  logic [3:0]  desc_width;
  logic [7:0]  desc_threshold;
  logic [9:0]  desc_end;
  logic        desc_unusable;
  logic        desc_late;
  logic [5:0]  desc_date;
  logic        desc_stale;
  logic [3:0]  desc_offset;
  logic        desc_overtaken;
  logic        desc_passed;
  logic        desc_drop;

  // Section
  logic        section_valid;
  logic        section_refresh;
  logic [11:0] section_id;
  logic        section_method;
  logic [3:0]  section_width;
  logic [7:0]  section_threshold;
  logic [8:0]  section_next;
  logic [8:0]  section_left;
  logic        section_step;
  logic [5:0]  refresh_count;
  logic [5:0]  section_date;
  logic        section_stale;
  logic [3:0]  section_offset;

  // Window being received
  logic        window_active;
  logic [11:0] win_section;
  logic [13:0] win_time;
  logic [7:0]  win_frame;
  logic        win_method;
  logic [3:0]  win_width;
  logic [7:0]  win_threshold;
  logic [8:0]  win_first;
  logic [5:0]  win_count;
  logic [5:0]  win_per_frame;
  logic [5:0]  win_frames;

  // Frame arithmetic
  divide_state_t divide_state;
  logic [13:0] divide_rest;
  logic [10:0] divide_step;
  logic [5:0]  divide_quotient;
  logic [2:0]  divide_bit;
  logic [14:0] divide_difference;
  logic        step_fits;
  logic [5:0]  quotient_next;
  logic [4:0]  width_bits;
  logic [5:0]  prb_bytes;
  logic [14:0] payload_bytes;
  logic        payload_short;
  logic        payload_long;

  // Window being decided and emitted
  walk_state_t walk_state;
  logic [11:0] dec_section;
  logic [13:0] dec_time;
  logic [7:0]  dec_frame;
  logic        dec_method;
  logic [3:0]  dec_width;
  logic [7:0]  dec_threshold;
  logic [8:0]  dec_first;
  logic [5:0]  dec_count;
  logic [5:0]  dec_per_frame;
  logic [5:0]  dec_frames;
  logic [15:0] dec_complete;
  logic        complete_seen;
  logic [9:0]  limit_base;
  logic        decide_now;
  logic [15:0] chosen;
  logic [15:0] held_mask;
  logic        emit_free;
  logic        hand_over;

  // Window being emitted
  logic [11:0] emit_section;
  logic [13:0] emit_time;
  logic [7:0]  emit_frame;
  logic        emit_method;
  logic [3:0]  emit_width;
  logic [8:0]  emit_first;
  logic [5:0]  emit_count;
  logic [5:0]  emit_per_frame;
  logic [5:0]  emit_frames;
  logic [15:0][8:0] emit_start;
  logic [15:0] emit_mask;
  logic [3:0]  emit_layer;
  logic        stage_free;
  logic        stage_load;
  logic [15:0][7:0] sequence_id;
  logic        job_start_high;
  logic        sequence_step;
  logic [7:0]  sequence_next;

  // Ring release
  logic [15:0][8:0] open_start;
  logic [15:0][8:0] closing_start;
  logic [15:0][8:0] job_free;
  logic [15:0][2:0] job_count;
  logic [15:0][8:0] free_now;

  // Counters
  logic        passed_seen;
  logic [1:0]  windows_step;

  // Settings copies
  // The register file stands at the east end. Its window settings are copied
  // here after each write to them, two cycles late, and follow it through
  // reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settings_seen <= 1'b0;
    end else begin
      settings_seen <= settings_written;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || settings_seen) begin
      layer_enable_copy <= layer_enable;
      frame_bytes_copy  <= frame_bytes;
    end
  end

  // Descriptor checks
  assign desc_section   = desc_data[63:52];
  assign desc_time      = desc_data[51:38];
  assign desc_start     = desc_data[37:29];
  assign desc_count     = desc_data[28:20];
  assign desc_method    = desc_data[19];
  assign desc_width     = desc_data[18:15];
  assign desc_threshold = desc_data[14:7];
  assign desc_end       = {1'b0, desc_start} + {1'b0, desc_count};

  assign desc_late       = desc_data[0];
  assign desc_date       = desc_data[6:1];

  assign desc_unusable = ((desc_width != 4'd0) && (desc_width < 4'd8)) || (desc_count == 9'd0)
                         || (desc_end > 10'(CARRIER_PRBS));
  // The store marks a descriptor that came after its first PRB had passed.
  // One that came in time can still find its first PRB written by the time
  // it is taken, but only when it broke the arrival order, because the
  // ingest holds beats outside a window until the walker has settled.
  // One that waited in the store until it was stale came in time, and it is
  // never overtaken.
  assign desc_offset    = air_offset(desc_time[13:10], reference_subframe);
  assign desc_stale     = desc_aged || count_stale(desc_offset, reference_count - desc_date);
  assign desc_overtaken = last_recent && !desc_stale
                          && ({last_offset, last_time[9:0], last_prb} > {desc_offset, desc_time[9:0], desc_start});
  assign desc_passed    = desc_late || desc_overtaken;
  assign desc_take     = desc_valid && !section_valid;
  assign desc_drop     = desc_take && (desc_unusable || desc_passed);

  // Section and target
  // Opening a window or passing one moves the target on by one window. The
  // next target's size and last PRB are worked out in the following cycle.
  assign section_step  = window_open || target_passed;
  assign refresh_count = (section_left >= 9'(WINDOW_PRBS)) ? 6'(WINDOW_PRBS) : section_left[5:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      section_valid   <= 1'b0;
      section_refresh <= 1'b0;
    end else if (desc_take) begin
      section_valid   <= !desc_drop;
      section_refresh <= !desc_drop;
    end else if (section_step) begin
      section_valid   <= section_left != {3'd0, target_prb_count};
      section_refresh <= section_left != {3'd0, target_prb_count};
    end else begin
      section_refresh <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_take) begin
      section_id        <= desc_section;
      section_date      <= desc_date;
      target_time       <= desc_time;
      section_method    <= desc_method;
      section_width     <= desc_width;
      section_threshold <= desc_threshold;
      section_next      <= desc_start;
      section_left      <= desc_count;
    end else if (section_step) begin
      section_next <= target_last_prb + 9'd1;
      section_left <= section_left - {3'd0, target_prb_count};
    end
  end

  always_ff @(posedge core_clk) begin
    if (section_refresh) begin
      target_prb_count <= refresh_count;
      target_last_prb  <= section_next + {3'd0, refresh_count} - 9'd1;
    end
  end

  assign target_valid     = section_valid && !section_refresh;

  // A target stays stale once it has wrapped, even when the count comes round
  // again
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      section_stale <= 1'b0;
    end else if (desc_take) begin
      section_stale <= desc_stale;
    end else if (target_stale) begin
      section_stale <= 1'b1;
    end
  end

  assign section_offset = air_offset(target_time[13:10], reference_subframe);
  assign target_stale   = section_stale || count_stale(section_offset, reference_count - section_date);
  assign target_first_prb = section_next;
  assign settled          = !section_refresh && (section_valid || !store_busy);

  // Window being received
  // Taken a cycle after the open. A new section cannot have been loaded by
  // then, because the load follows the step that emptied the section.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
    end else if (window_opened) begin
      window_active <= 1'b1;
    end else if (window_close) begin
      window_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_opened) begin
      win_section   <= section_id;
      win_time      <= open_time;
      win_frame     <= open_frame;
      win_method    <= section_method;
      win_width     <= section_width;
      win_threshold <= section_threshold;
      win_first     <= open_first_prb;
      win_count     <= open_prb_count;
    end
  end

  // PRBs per frame and frame count
  // k = (FRAME_BYTES - 36) / (1 + 3W) clamped to 1..63, then ceil(n / k),
  // by restoring division one quotient bit per cycle. A window takes at least
  // three cycles per PRB to arrive, so this is normally done before it closes.
  assign width_bits = (win_width == 4'd0) ? 5'd16 : {1'b0, win_width};

  always_ff @(posedge core_clk) begin
    prb_bytes     <= 6'd1 + 6'(3 * width_bits);
    payload_bytes <= {1'b0, frame_bytes_copy} - 15'(HEADER_BYTES);
  end

  assign payload_short = payload_bytes[14] || (payload_bytes[13:0] < {8'd0, prb_bytes});
  assign payload_long  = payload_bytes[13:0] >= {2'd0, prb_bytes, 6'd0};
  assign divide_difference = {1'b0, divide_rest} - {4'd0, divide_step};
  assign step_fits         = !divide_difference[14];
  assign quotient_next = divide_quotient | (step_fits ? (6'd1 << divide_bit) : 6'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
    end else if (window_opened) begin
      divide_state <= DIVIDE_PREPARE;
    end else begin
      case (divide_state)
        DIVIDE_PREPARE: begin
          divide_state <= DIVIDE_FRAME_SETUP;
        end
        DIVIDE_FRAME_SETUP: begin
          if (payload_short || payload_long) begin
            divide_state <= DIVIDE_COUNT_SETUP;
          end else begin
            divide_state <= DIVIDE_FRAME;
          end
        end
        DIVIDE_FRAME: begin
          if (divide_bit == 3'd0) begin
            divide_state <= DIVIDE_COUNT_SETUP;
          end
        end
        DIVIDE_COUNT_SETUP: begin
          divide_state <= DIVIDE_COUNT;
        end
        DIVIDE_COUNT: begin
          if (divide_bit == 3'd0) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (divide_state)
      DIVIDE_FRAME_SETUP: begin
        divide_rest     <= payload_bytes[13:0];
        divide_step     <= {prb_bytes, 5'd0};
        divide_quotient <= '0;
        divide_bit      <= 3'd5;
        if (payload_short) begin
          win_per_frame <= 6'd1;
        end else begin
          win_per_frame <= 6'd63;
        end
      end
      DIVIDE_COUNT_SETUP: begin
        divide_rest     <= {8'd0, win_count} + {8'd0, win_per_frame} - 14'd1;
        divide_step     <= {win_per_frame, 5'd0};
        divide_quotient <= '0;
        divide_bit      <= 3'd5;
      end
      DIVIDE_FRAME, DIVIDE_COUNT: begin
        if (step_fits) begin
          divide_rest <= divide_difference[13:0];
        end
        divide_step     <= divide_step >> 1;
        divide_quotient <= quotient_next;
        divide_bit      <= divide_bit - 3'd1;
        if (divide_bit == 3'd0 && divide_state == DIVIDE_FRAME) begin
          win_per_frame <= quotient_next;
        end
        if (divide_bit == 3'd0 && divide_state == DIVIDE_COUNT) begin
          win_frames <= quotient_next;
        end
      end
      default: begin
      end
    endcase
  end

  assign can_close = (walk_state == WALK_IDLE) && window_active && (divide_state == DIVIDE_DONE);

  // Decision and emission
  assign decide_now = (walk_state == WALK_DECIDE) && decision_valid;
  assign chosen     = energy_ok & dec_complete & layer_enable_copy & LAYER_MASK;
  assign stage_free = !job_valid || job_take;
  assign stage_load = stage_free && (emit_mask != 16'd0);

  // The emit stage takes the next window once its last job is staged. The
  // job word is a register by then, and the sequence update that follows
  // the last staging still reads the old emit_frames in the hand-over cycle.
  assign emit_free = emit_mask == 16'd0;
  assign hand_over = emit_free && (decide_now || (walk_state == WALK_HOLD));

  always_comb begin
    emit_layer = 4'd0;
    for (int l = 15; l >= 0; l--) begin
      if (emit_mask[l]) begin
        emit_layer = 4'(l);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_state    <= WALK_IDLE;
      emit_mask     <= '0;
      complete_seen <= 1'b0;
      job_valid     <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (window_close) begin
            walk_state    <= WALK_DECIDE;
            complete_seen <= 1'b0;
          end
        end
        WALK_DECIDE: begin
          if (complete_valid) begin
            complete_seen <= 1'b1;
          end
          if (decision_valid) begin
            walk_state <= emit_free ? WALK_IDLE : WALK_HOLD;
            held_mask  <= chosen;
          end
        end
        WALK_HOLD: begin
          if (emit_free) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
      if (hand_over) begin
        emit_mask <= decide_now ? chosen : held_mask;
      end else if (stage_load) begin
        emit_mask[emit_layer] <= 1'b0;
      end
      if (stage_load) begin
        job_valid <= 1'b1;
      end else if (job_take) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_state == WALK_IDLE && window_close) begin
      dec_section   <= win_section;
      dec_time      <= win_time;
      dec_frame     <= win_frame;
      dec_method    <= win_method;
      dec_width     <= win_width;
      dec_threshold <= win_threshold;
      dec_first     <= win_first;
      dec_count     <= win_count;
      dec_per_frame <= win_per_frame;
      dec_frames    <= win_frames;
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete_valid) begin
      dec_complete <= complete_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hand_over) begin
      emit_section   <= dec_section;
      emit_time      <= dec_time;
      emit_frame     <= dec_frame;
      emit_method    <= dec_method;
      emit_width     <= dec_width;
      emit_first     <= dec_first;
      emit_count     <= dec_count;
      emit_per_frame <= dec_per_frame;
      emit_frames    <= dec_frames;
      emit_start     <= closing_start;
    end
  end

  // Window limit, threshold * n with the threshold as mantissa << (2 * exponent)
  assign limit_base = 10'(dec_threshold[3:0] * dec_count);

  always_ff @(posedge core_clk) begin
    energy_limit <= {30'd0, limit_base} << {dec_threshold[7:4], 1'b0};
  end

  // Job staging
  always_ff @(posedge core_clk) begin
    if (stage_load) begin
      job_word <= {emit_per_frame,
                   eaxc_id[emit_layer],
                   sequence_id[emit_layer],
                   emit_width,
                   emit_method,
                   emit_time[3:0],
                   emit_time[9:4],
                   emit_time[13:10],
                   emit_frame,
                   emit_section,
                   emit_count,
                   emit_first,
                   emit_start[emit_layer][7:0],
                   emit_layer};
      job_start_high <= emit_start[emit_layer][8];
    end
  end

  assign job_end_pointer = {job_start_high, job_word[11:4]} + {2'd0, job_word[26:21], 1'b0}
                           + {3'd0, job_word[26:21]};

  // Sequence counters advance by the job's frame count when it is staged,
  // which is dealing order, since jobs leave the stage in order. The update
  // comes a cycle later from the staged word, which is safe because a window
  // stages each layer once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sequence_step <= 1'b0;
    end else begin
      sequence_step <= stage_load;
    end
  end

  assign sequence_next = job_word[73:66] + {2'd0, emit_frames};

  for (genvar l = 0; l < 16; l++) begin : g_sequence
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        sequence_id[l] <= '0;
      end else if (sequence_step && (job_word[3:0] == 4'(l))) begin
        sequence_id[l] <= sequence_next;
      end
    end
  end

  // Ring release
  // A layer's protected words start at its oldest job that has not ended,
  // counted from its decision, else at the window being decided, else at
  // the window being received, else nothing is protected. A job that ends
  // while a later one of its layer waits frees up to its own end, which
  // keeps the words of unchosen windows in between until the later job ends.
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  for (genvar l = 0; l < 16; l++) begin : g_release
    logic       port_ended;
    logic [8:0] port_pointer;
    logic       drop_ended;
    logic       ended;
    logic [8:0] ended_pointer;
    logic [2:0] count_after_end;
    logic       chosen_here;

    always_comb begin
      port_ended   = 1'b0;
      port_pointer = end_pointer[0];
      for (int p = 0; p < 4; p++) begin
        if (end_valid[p] && (end_layer[p] == 4'(l))) begin
          port_ended   = 1'b1;
          port_pointer = end_pointer[p];
        end
      end
    end

    // A job dropped from the stage can end in the same cycle as the layer's
    // previous job reports from its partition, once the ports have all left
    // service. Both are counted, and the staged job's end is the later one.
    assign drop_ended      = job_take && job_drop_now && (job_word[3:0] == 4'(l));
    assign ended           = port_ended || drop_ended;
    assign ended_pointer   = drop_ended ? job_end_pointer : port_pointer;
    assign count_after_end = job_count[l] - {2'd0, port_ended} - {2'd0, drop_ended};
    assign chosen_here     = decide_now && chosen[l];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        job_count[l] <= '0;
      end else begin
        job_count[l] <= count_after_end + {2'd0, chosen_here};
      end
    end

    always_ff @(posedge core_clk) begin
      if (chosen_here && (count_after_end == 3'd0)) begin
        job_free[l] <= closing_start[l];
      end else if (ended) begin
        job_free[l] <= ended_pointer;
      end
    end

    always_ff @(posedge core_clk) begin
      if (window_opened) begin
        open_start[l] <= write_pointer[l] - {8'd0, opened_layer == 4'(l)};
      end
    end

    always_ff @(posedge core_clk) begin
      if (walk_state == WALK_IDLE && window_close) begin
        closing_start[l] <= open_start[l];
      end
    end

    // Until the walker has taken an open window, the layer counts as free.
    // Nothing else is protected for it then, so the few beats written in
    // that time cannot reach a needed word.
    always_comb begin
      if (job_count[l] != 3'd0) begin
        free_now[l] = job_free[l];
      end else if (walk_state == WALK_DECIDE) begin
        free_now[l] = closing_start[l];
      end else if (window_active) begin
        free_now[l] = open_start[l];
      end else begin
        free_now[l] = write_pointer[l];
      end
    end

    // Registered for the ingest: a late value only protects more words
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        free_pointer[l] <= '0;
      end else begin
        free_pointer[l] <= free_now[l];
      end
    end

    within_ring: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (9'(write_pointer[l] - free_now[l]) <= 9'd256))
      else $error("ring write pointer passed a protected word");

    // A layer can have one job dealt or ending, one in the stage register,
    // one in the emit stage's window and one in the held window. The held
    // window is empty whenever a decision is made, so at most three are left
    // when the fourth is chosen.
    job_count_bound: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(chosen_here && (count_after_end > 3'd3)))
      else $error("more than four jobs of one layer outstanding");

    job_count_floor: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(ended && (job_count[l] < ({2'd0, port_ended} + {2'd0, drop_ended}))))
      else $error("job of a layer ended with none outstanding");
  end

  // Counters
  assign windows_step = {1'b0, decide_now} + {1'b0, passed_seen};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_dropped <= '0;
      windows_done <= '0;
      passed_seen  <= 1'b0;
    end else begin
      passed_seen <= target_passed;
      if (desc_drop && (desc_dropped != 32'hFFFF_FFFF)) begin
        desc_dropped <= desc_dropped + 32'd1;
      end
      windows_done <= windows_done + {30'd0, windows_step};
    end
  end

  // Checks
  decision_in_turn: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !decision_valid || ((walk_state == WALK_DECIDE) && complete_seen))
    else $error("energy decision outside a window decision");

  close_when_ready: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !window_close || can_close)
    else $error("window closed before the walker was ready");

  open_on_target: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !window_open || target_valid)
    else $error("window opened without a target");

endmodule
