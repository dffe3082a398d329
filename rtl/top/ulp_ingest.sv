// RE stream ingest: pin register, holding FIFO, decision windows, ring writes
// and beat energy.
// Beats are registered at the pins, stamped with their air time and queued in
// a four-entry FIFO whose fill sets re_ready a cycle ahead. The head beat is
// written to its layer's ring once its bank group is awake, the write cannot
// reach a protected word and the bank owes no cycle to a read. The head also
// opens and closes windows against the walker's target, and a close travels
// down the pipeline as a token in a cycle of its own.
module ulp_ingest
  import ulp_pkg::*;
#(
  parameter int LAYERS = 16
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             core_in_reset,

  // RE stream
  input  logic             re_valid,
  output logic             re_ready,
  input  logic [127:0]     re_data,
  input  logic [3:0]       re_layer,
  input  logic [8:0]       re_prb,
  input  logic [3:0]       re_symbol,
  input  logic             re_last,

  // Symbol strobe
  input  logic             sym_strobe,
  input  logic [7:0]       sym_frame,
  input  logic [3:0]       sym_subframe,
  input  logic [5:0]       sym_slot,
  input  logic [3:0]       sym_symbol,
  output logic             strobe_seen,
  output logic             strobe_frame_start,
  output logic             strobe_slot_start,

  // Walker
  input  logic             target_valid,
  input  logic [13:0]      target_time,
  input  logic [8:0]       target_first_prb,
  input  logic [8:0]       target_last_prb,
  input  logic [5:0]       target_prb_count,
  input  logic             target_stale,
  input  logic             walker_settled,
  input  logic             walker_can_close,
  output logic             window_open,
  output logic             window_opened,
  output logic [3:0]       opened_layer,
  output logic [13:0]      open_time,
  output logic [7:0]       open_frame,
  output logic [8:0]       open_first_prb,
  output logic [5:0]       open_prb_count,
  output logic             window_close,
  output logic             target_passed,
  output logic             complete_valid,
  output logic [15:0]      complete_mask,
  output logic [3:0]       reference_subframe,
  output logic [5:0]       reference_count,
  output logic [13:0]      last_time,
  output logic [3:0]       last_offset,
  output logic [8:0]       last_prb,
  output logic             last_recent,
  output logic [15:0][8:0] write_pointer,
  input  logic [15:0][8:0] free_pointer,

  // Descriptor store
  output logic [13:0]      accepted_time,
  output logic [3:0]       accepted_offset,
  output logic [8:0]       accepted_prb,
  output logic             accepted_recent,

  // Bank field
  output logic             wr_valid,
  output logic [3:0]       wr_layer,
  output logic [7:0]       wr_addr,
  output logic [127:0]     wr_data,
  input  logic [15:0]      rd_waiting,

  // Bank group clocks
  output logic [3:0]       group_write_pending,
  input  logic [3:0]       group_ready,

  // Beat energy
  output logic             energy_valid,
  output logic [3:0]       energy_layer,
  output logic [33:0]      energy_value,
  output logic             energy_in_window,
  output logic             energy_close
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   layer;
    logic [8:0]   prb;
    logic [7:0]   frame;
    logic [13:0]  air_time;
    logic         last;
  } beat_t;

  // One level of carry-save addition: three words in, two out
  function automatic logic [1:0][30:0] add_three(input logic [30:0] first, input logic [30:0] second,
                                                 input logic [30:0] third);
    add_three[0] = first ^ second ^ third;
    add_three[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // The same at the width of a beat's energy
  function automatic logic [1:0][33:0] add_three_wide(input logic [33:0] first, input logic [33:0] second,
                                                      input logic [33:0] third);
    add_three_wide[0] = first ^ second ^ third;
    add_three_wide[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // The sixteen words of a beat's squares reduced to two without a carry
  // chain. The words are summed modulo 2^34, which is exact because the
  // energy of a beat is below 2^33.
  function automatic logic [1:0][33:0] reduce_words(input logic [7:0][1:0][30:0] square);
    logic [33:0]      words [16];
    logic [33:0]      level1 [11];
    logic [33:0]      level2 [8];
    logic [33:0]      level3 [6];
    logic [33:0]      level4 [4];
    logic [33:0]      level5 [3];
    logic [1:0][33:0] pair;
    for (int j = 0; j < 8; j++) begin
      words[2 * j]     = {3'd0, square[j][0]};
      words[2 * j + 1] = {3'd0, square[j][1]};
    end
    for (int g = 0; g < 5; g++) begin
      pair              = add_three_wide(words[3 * g], words[3 * g + 1], words[3 * g + 2]);
      level1[2 * g]     = pair[0];
      level1[2 * g + 1] = pair[1];
    end
    level1[10] = words[15];
    for (int g = 0; g < 3; g++) begin
      pair              = add_three_wide(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g]     = pair[0];
      level2[2 * g + 1] = pair[1];
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int g = 0; g < 2; g++) begin
      pair              = add_three_wide(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g]     = pair[0];
      level3[2 * g + 1] = pair[1];
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      pair              = add_three_wide(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g]     = pair[0];
      level4[2 * g + 1] = pair[1];
    end
    pair      = add_three_wide(level4[0], level4[1], level4[2]);
    level5[0] = pair[0];
    level5[1] = pair[1];
    level5[2] = level4[3];
    reduce_words = add_three_wide(level5[0], level5[1], level5[2]);
  endfunction

  // Square of a signed sample, as two words whose sum is x^2. With m the
  // magnitude (x, or -x - 1 when x is negative), x^2 = m^2, plus 2m + 1 when
  // x is negative. Row i of the folded m^2 is m[i] * (4^i + 4^(i+1) * (m >> (i+1))),
  // which holds the square term and both copies of every cross term. The rows
  // and the correction are reduced to two words without a carry chain, which
  // stage two resolves. Every partial word is below 2^31, so nothing is lost
  // at the top bit.
  function automatic logic [1:0][30:0] square_words(input logic [14:0] magnitude, input logic negative);
    logic [30:0]      rows [16];
    logic [30:0]      level1 [11];
    logic [30:0]      level2 [8];
    logic [30:0]      level3 [6];
    logic [30:0]      level4 [4];
    logic [30:0]      level5 [3];
    logic [1:0][30:0] pair;
    for (int i = 0; i < 15; i++) begin
      rows[i] = {31{magnitude[i]}} & (((31'(magnitude) >> (i + 1)) << (2 * i + 2)) | (31'd1 << (2 * i)));
    end
    rows[15] = negative ? {15'd0, magnitude, 1'b1} : 31'd0;
    for (int g = 0; g < 5; g++) begin
      pair              = add_three(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g]     = pair[0];
      level1[2 * g + 1] = pair[1];
    end
    level1[10] = rows[15];
    for (int g = 0; g < 3; g++) begin
      pair              = add_three(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g]     = pair[0];
      level2[2 * g + 1] = pair[1];
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int g = 0; g < 2; g++) begin
      pair              = add_three(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g]     = pair[0];
      level3[2 * g + 1] = pair[1];
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      pair              = add_three(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g]     = pair[0];
      level4[2 * g + 1] = pair[1];
    end
    pair      = add_three(level4[0], level4[1], level4[2]);
    level5[0] = pair[0];
    level5[1] = pair[1];
    level5[2] = level4[3];
    square_words = add_three(level5[0], level5[1], level5[2]);
  endfunction

  // Slot state
  logic         strobe_q;
  logic [7:0]   strobe_frame;
  logic [3:0]   strobe_subframe;
  logic         strobe_known;
  logic         reference_known;
  logic [5:0]   strobe_slot;
  logic [3:0]   strobe_symbol;
  logic [7:0]   stamp_current_frame;
  logic [3:0]   stamp_current_subframe;
  logic [5:0]   stamp_current_slot;
  logic [3:0]   stamp_current_symbol;
  logic [7:0]   stamp_previous_frame;
  logic [3:0]   stamp_previous_subframe;
  logic [5:0]   stamp_previous_slot;
  logic [7:0]   current_frame;
  logic [3:0]   current_subframe;
  logic [5:0]   current_slot;
  logic [3:0]   current_symbol;
  logic [7:0]   previous_frame;
  logic [3:0]   previous_subframe;
  logic [5:0]   previous_slot;
  logic         new_slot;

  // Pin register and FIFO
  logic         ready_q;
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_layer;
  logic [8:0]   in_prb;
  logic [3:0]   in_symbol;
  logic         in_last;
  logic         in_previous_slot;
  beat_t        in_beat;
  logic [3:0]   accepted_offset_now;
  beat_t        queue [DEPTH];
  logic [DEPTH-1:0] queue_stale;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         head_load;

  // Head
  beat_t        head;
  logic         head_valid;
  logic         window_active;
  logic [13:0]  window_time;
  logic [7:0]   window_frame;
  logic [8:0]   window_first;
  logic [8:0]   window_last;
  logic [5:0]   window_count;
  logic         close_pending;
  logic         in_window_range;
  logic         need_close;
  logic         emit_close;
  logic         target_match;
  logic         target_behind;
  logic [3:0]   head_offset;
  logic [3:0]   queued_offset;
  logic [3:0]   held_offset;
  logic [3:0]   target_offset;
  logic         head_stale;
  logic         outside;
  logic         open_now;
  logic         same_layer_written;
  logic         pace_block;
  logic         ring_block;
  logic         write_ok;
  logic         pop;
  logic [15:0]  ring_full;
  logic [15:0]  ring_near;

  // Write stage
  logic         w_valid;
  logic         w_token;
  logic [3:0]   w_layer;
  logic [7:0]   w_addr;
  logic [127:0] w_data;
  logic [7:0][14:0] w_magnitude;
  logic [7:0]   w_negative;
  logic [8:0]   w_prb;
  logic [13:0]  w_time;
  logic         w_in_window;
  logic         w_open;
  logic         w_stale;
  logic [3:0]   w_group;
  logic [3:0][3:0] write_trail;
  logic [3:0]   head_group;
  logic [3:0]   last_offset_now;

  // Order tracking
  logic [3:0]   run_layer;
  logic [8:0]   run_prb;
  logic [13:0]  run_time;
  logic [1:0]   run_beats;
  logic         run_in_window;
  logic         run_continues;
  logic         run_broken;
  logic         descending;
  logic [8:0]   expected_prb;
  logic         misplaced;
  logic         beat_bad;
  logic         interrupted;
  logic         run_complete;
  logic [15:0][5:0] layer_runs;
  logic [15:0]  layer_bad;

  // Energy stages
  logic         s1_valid;
  logic         s1_token;
  logic [3:0]   s1_layer;
  logic         s1_in_window;
  logic [7:0][1:0][30:0] s1_square;
  logic         s2_valid;
  logic         s2_token;
  logic [3:0]   s2_layer;
  logic         s2_in_window;
  logic [1:0][33:0] s2_words;
  logic         s3_valid;
  logic         s3_token;
  logic [3:0]   s3_layer;
  logic         s3_in_window;
  logic [33:0]  s3_energy;

  // Symbol strobe
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= sym_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sym_strobe) begin
      strobe_frame  <= sym_frame;
      strobe_slot   <= sym_slot;
      strobe_symbol <= sym_symbol;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      strobe_subframe <= '0;
      strobe_known    <= 1'b0;
    end else if (sym_strobe) begin
      strobe_subframe <= sym_subframe;
      strobe_known    <= 1'b1;
    end
  end

  // Air-time order
  // Every offset below is registered against the same strobe subframe, and
  // reference_subframe is that subframe, so the offsets agree in every cycle.
  // The count steps with the reference subframe, modulo 64, so that the
  // descriptor store can tell how long a descriptor has waited. The first
  // strobe after reset gives the first placement and does not step it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reference_subframe <= '0;
      reference_count    <= '0;
      reference_known    <= 1'b0;
    end else begin
      reference_subframe <= strobe_subframe;
      reference_known    <= strobe_known;
      if (reference_known) begin
        reference_count <= reference_count + {2'd0, subframe_step(strobe_subframe, reference_subframe)};
      end
    end
  end

  assign new_slot = {strobe_frame, strobe_subframe, strobe_slot} != {current_frame, current_subframe, current_slot};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_frame      <= '0;
      current_subframe   <= '0;
      current_slot       <= '0;
      current_symbol     <= '0;
      previous_frame     <= '0;
      previous_subframe  <= '0;
      previous_slot      <= '0;
      strobe_seen        <= 1'b0;
      strobe_frame_start <= 1'b0;
      strobe_slot_start  <= 1'b0;
    end else begin
      strobe_seen        <= strobe_q;
      strobe_frame_start <= (strobe_subframe == 4'd0) && (strobe_slot == 6'd0) && (strobe_symbol == 4'd0);
      strobe_slot_start  <= strobe_symbol == 4'd0;
      if (strobe_q) begin
        current_symbol <= strobe_symbol;
      end
      if (strobe_q && new_slot) begin
        previous_frame    <= current_frame;
        previous_subframe <= current_subframe;
        previous_slot     <= current_slot;
        current_frame     <= strobe_frame;
        current_subframe  <= strobe_subframe;
        current_slot      <= strobe_slot;
      end
    end
  end

  // The stamp looks through the strobe register, so a beat taken in the same
  // cycle as a strobe is stamped against it.
  always_comb begin
    stamp_current_frame     = current_frame;
    stamp_current_subframe  = current_subframe;
    stamp_current_slot      = current_slot;
    stamp_current_symbol    = current_symbol;
    stamp_previous_frame    = previous_frame;
    stamp_previous_subframe = previous_subframe;
    stamp_previous_slot     = previous_slot;
    if (strobe_q) begin
      stamp_current_symbol = strobe_symbol;
    end
    if (strobe_q && new_slot) begin
      stamp_current_frame     = strobe_frame;
      stamp_current_subframe  = strobe_subframe;
      stamp_current_slot      = strobe_slot;
      stamp_previous_frame    = current_frame;
      stamp_previous_subframe = current_subframe;
      stamp_previous_slot     = current_slot;
    end
  end

  // Pin register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= re_valid && ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ready_q) begin
      in_data   <= re_data;
      in_layer  <= re_layer;
      in_prb    <= re_prb;
      in_symbol <= re_symbol;
      in_last   <= re_last;
    end
  end

  // Air time stamp
  assign in_previous_slot = in_symbol > stamp_current_symbol;

  always_comb begin
    in_beat.data  = in_data;
    in_beat.layer = in_layer;
    in_beat.prb   = in_prb;
    in_beat.last  = in_last;
    if (in_previous_slot) begin
      in_beat.frame    = stamp_previous_frame;
      in_beat.air_time = {stamp_previous_subframe, stamp_previous_slot, in_symbol};
    end else begin
      in_beat.frame    = stamp_current_frame;
      in_beat.air_time = {stamp_current_subframe, stamp_current_slot, in_symbol};
    end
  end

  // Position of the last accepted beat
  // It goes stale when its subframe falls more than SUBFRAMES_BEHIND behind
  // the strobe, which shows as its offset wrapping upward, so that an idle
  // stream of any length cannot leave it looking recent.
  assign accepted_offset_now = air_offset(accepted_time[13:10], strobe_subframe);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accepted_recent <= 1'b0;
    end else if (in_valid) begin
      accepted_recent <= 1'b1;
    end else if (accepted_offset_now > accepted_offset) begin
      accepted_recent <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      accepted_time   <= in_beat.air_time;
      accepted_prb    <= in_beat.prb;
      accepted_offset <= air_offset(in_beat.air_time[13:10], strobe_subframe);
    end else begin
      accepted_offset <= accepted_offset_now;
    end
  end

  // Holding FIFO
  // A beat that waits here or at the head until the strobe is more than
  // SUBFRAMES_BEHIND subframes past it is marked stale. It is then written
  // outside any window and passes no target.
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      queue[queue_write] <= in_beat;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue_age
    always_ff @(posedge core_clk) begin
      if (!rst_n || (in_valid && (queue_write == 2'(e)))) begin
        queue_stale[e] <= 1'b0;
      end else if (reference_known && air_wrapped(queue[e].air_time[13:10], strobe_subframe, reference_subframe)) begin
        queue_stale[e] <= 1'b1;
      end
    end
  end

  assign head_load        = (queue_count != 3'd0) && (!head_valid || pop);
  assign queue_count_next = queue_count + {2'd0, in_valid} - {2'd0, head_load};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (in_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (head_load) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // Ready for the next cycle leaves room for the beat that this cycle's ready
  // may still bring in. It drops as soon as the core reset is seen, before
  // the reset has passed its distribution stages.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ((queue_count_next + {2'd0, ready_q}) < 3'(DEPTH)) && !core_in_reset;
    end
  end

  assign re_ready = ready_q;

  // Head register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= queue[queue_read];
    end
  end

  // Both candidates are placed before the load select, which keeps the
  // offset arithmetic off the pop path.
  assign queued_offset = air_offset(queue[queue_read].air_time[13:10], strobe_subframe);
  assign held_offset   = air_offset(head.air_time[13:10], strobe_subframe);

  always_ff @(posedge core_clk) begin
    head_offset   <= head_load ? queued_offset : held_offset;
    target_offset <= air_offset(target_time[13:10], strobe_subframe);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_stale <= 1'b0;
    end else if (head_load) begin
      head_stale <= queue_stale[queue_read]
                    || (reference_known && air_wrapped(queue[queue_read].air_time[13:10], strobe_subframe, reference_subframe));
    end else if (reference_known && (held_offset > head_offset)) begin
      head_stale <= 1'b1;
    end
  end

  // Head classification

  assign in_window_range = window_active && (head.air_time == window_time) && (head.prb <= window_last);
  assign need_close      = close_pending || (window_active && head_valid && !in_window_range);
  assign emit_close      = need_close && walker_can_close;

  // A stale target lies behind every beat that is not stale itself
  assign target_match  = target_valid && !target_stale && !head_stale && (head.air_time == target_time)
                         && (head.prb >= target_first_prb) && (head.prb <= target_last_prb);
  assign target_behind = target_valid && !head_stale
                         && (target_stale
                             || ({head_offset, head.air_time[9:0], head.prb} > {target_offset, target_time[9:0], target_last_prb}));

  assign outside       = head_valid && !window_active && !close_pending && walker_settled;
  assign target_passed = outside && target_behind;

  // Write conditions
  assign same_layer_written = w_valid && (w_layer == head.layer);
  assign pace_block         = same_layer_written && rd_waiting[head.layer];
  assign ring_block         = ring_full[head.layer] || (ring_near[head.layer] && same_layer_written);
  assign write_ok           = group_ready[head.layer[3:2]] && !pace_block && !ring_block;

  assign pop      = head_valid && write_ok && !close_pending
                    && (window_active ? in_window_range : (walker_settled && !target_behind));
  assign open_now = pop && !window_active && target_match;

  assign window_open  = open_now;
  assign window_close = emit_close;

  // Window state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (open_now) begin
        window_active <= 1'b1;
      end else if (emit_close) begin
        window_active <= 1'b0;
      end
      if (pop && head.last && (window_active || open_now)) begin
        close_pending <= 1'b1;
      end else if (emit_close) begin
        close_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_now) begin
      window_time  <= head.air_time;
      window_frame <= head.frame;
      window_first <= target_first_prb;
      window_last  <= target_last_prb;
      window_count <= target_prb_count;
    end
  end

  // The walker takes the window's fields a cycle after the open, when the
  // opening beat's pointer has moved on.
  assign window_opened  = w_valid && w_open;
  assign opened_layer   = w_layer;
  assign open_time      = window_time;
  assign open_frame     = window_frame;
  assign open_first_prb = window_first;
  assign open_prb_count = window_count;

  // Ring pointers
  // The flags lag the pointers by a cycle. The write of the cycle before is
  // covered by the near flag, and a late free pointer only protects more.
  for (genvar l = 0; l < 16; l++) begin : g_ring
    logic [8:0] protected_words;

    assign protected_words = write_pointer[l] - free_pointer[l];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer[l] <= '0;
        ring_full[l]     <= 1'b0;
        ring_near[l]     <= 1'b0;
      end else begin
        ring_full[l] <= protected_words[8];
        ring_near[l] <= protected_words == 9'd255;
        if (pop && (head.layer == 4'(l))) begin
          write_pointer[l] <= write_pointer[l] + 9'd1;
        end
      end
    end
  end

  // Write stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_token <= 1'b0;
    end else begin
      w_valid <= pop;
      w_token <= emit_close;
    end
  end

  // Loaded every cycle and qualified by w_valid, which keeps the wide enable
  // off the head decision.
  always_ff @(posedge core_clk) begin
    w_layer     <= head.layer;
    w_addr      <= write_pointer[head.layer][7:0];
    w_data      <= head.data;
    for (int j = 0; j < 8; j++) begin
      w_magnitude[j] <= head.data[16*j +: 15] ^ {15{head.data[16*j+15]}};
      w_negative[j]  <= head.data[16*j+15];
    end
    w_prb       <= head.prb;
    w_time      <= head.air_time;
    w_in_window <= window_active || open_now;
    w_open      <= open_now;
    w_stale     <= head_stale;
  end

  assign wr_valid = w_valid && (int'(w_layer) < LAYERS);
  assign wr_layer = w_layer;
  assign wr_addr  = w_addr;
  assign wr_data  = w_data;

  // Bank group pending
  // A beat holds its bank group awake from the head until it has passed the
  // bank field's three write stages and the SRAM.
  assign head_group = head_valid ? (4'd1 << head.layer[3:2]) : 4'd0;
  assign w_group    = w_valid ? (4'd1 << w_layer[3:2]) : 4'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_trail <= '0;
    end else begin
      write_trail <= {write_trail[2:0], w_group};
    end
  end

  assign group_write_pending = head_group | w_group | write_trail[0] | write_trail[1]
                               | write_trail[2] | write_trail[3];

  // Order tracking
  // Three consecutive beats of one layer and PRB form a run. A layer is
  // complete in a window when its runs cover the window's PRBs in order and
  // nothing broke them. A window that opens inside a run marks that layer,
  // because the run's first words lie before the window's ring start.
  assign run_continues = w_valid && (run_beats != 2'd0) && (w_layer == run_layer)
                         && (w_prb == run_prb) && (w_time == run_time);
  assign run_broken    = w_valid && (run_beats != 2'd0) && !run_continues;
  assign descending    = w_valid && last_recent && (w_time == last_time) && (w_prb < last_prb);
  assign expected_prb  = window_first + (w_open ? 9'd0 : {3'd0, layer_runs[w_layer]});
  assign misplaced     = w_valid && !run_continues && (w_prb != expected_prb);
  assign beat_bad      = w_in_window && (descending || run_broken || misplaced || (w_open && run_continues));
  assign interrupted   = run_broken && run_in_window && !w_open;
  assign run_complete  = run_continues && (run_beats == 2'd2) && w_in_window;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_beats     <= '0;
      run_in_window <= 1'b0;
    end else if (w_valid) begin
      if (run_continues) begin
        run_beats <= (run_beats == 2'd2) ? 2'd0 : run_beats + 2'd1;
      end else begin
        run_beats     <= 2'd1;
        run_in_window <= w_in_window;
      end
    end else if (w_token) begin
      run_in_window <= 1'b0;
    end
  end

  // Position of the last written beat, stale in the same way as the last
  // accepted one. A beat written stale leaves it as it was.
  assign last_offset_now = air_offset(last_time[13:10], strobe_subframe);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_recent <= 1'b0;
    end else if (w_valid && !w_stale) begin
      last_recent <= 1'b1;
    end else if (last_offset_now > last_offset) begin
      last_recent <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_valid && !w_stale) begin
      last_prb    <= w_prb;
      last_time   <= w_time;
      last_offset <= air_offset(w_time[13:10], strobe_subframe);
    end else begin
      last_offset <= last_offset_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_valid && !run_continues) begin
      run_layer <= w_layer;
      run_prb   <= w_prb;
      run_time  <= w_time;
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_track
    logic own_beat;

    assign own_beat = w_valid && (w_layer == 4'(l));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        layer_bad[l]  <= 1'b0;
        layer_runs[l] <= '0;
      end else if (w_open) begin
        layer_bad[l]  <= own_beat && beat_bad;
        layer_runs[l] <= '0;
      end else begin
        if ((own_beat && beat_bad) || (interrupted && (run_layer == 4'(l)))) begin
          layer_bad[l] <= 1'b1;
        end
        if (own_beat && run_complete) begin
          layer_runs[l] <= layer_runs[l] + 6'd1;
        end
      end
    end

    assign complete_mask[l] = !layer_bad[l] && (layer_runs[l] == window_count)
                              && !((run_beats != 2'd0) && run_in_window && (run_layer == 4'(l)));
  end

  assign complete_valid = w_token;

  // Energy stage one: every sample squared, in carry-save form
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_token <= 1'b0;
    end else begin
      s1_valid <= w_valid;
      s1_token <= w_token;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_valid) begin
      s1_layer     <= w_layer;
      s1_in_window <= w_in_window;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_sample
    always_ff @(posedge core_clk) begin
      if (w_valid) begin
        s1_square[j] <= square_words(w_magnitude[j], w_negative[j]);
      end
    end
  end

  // Energy stage two: the beat's sixteen words reduced to two
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_token <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_token <= s1_token;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s1_valid) begin
      s2_layer     <= s1_layer;
      s2_in_window <= s1_in_window;
      s2_words     <= reduce_words(s1_square);
    end
  end

  // Energy stage three: the beat's sum
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_token <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_token <= s2_token;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_valid) begin
      s3_layer     <= s2_layer;
      s3_in_window <= s2_in_window;
      s3_energy    <= s2_words[0] + s2_words[1];
    end
  end

  assign energy_valid     = s3_valid;
  assign energy_layer     = s3_layer;
  assign energy_value     = s3_energy;
  assign energy_in_window = s3_in_window;
  assign energy_close     = s3_token;

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  fifo_room: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !in_valid || head_load || (queue_count < 3'(DEPTH)))
    else $error("ingest FIFO overflow");

  close_apart: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(pop && emit_close))
    else $error("close token and beat in one cycle");

  for (genvar l = 0; l < 16; l++) begin : g_ring_check
    within_ring: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(pop && (head.layer == 4'(l))) || !ring_full[l])
      else $error("write over a protected ring word");
  end

endmodule
