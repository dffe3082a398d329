// Types, run state and reference functions of the top-level testbench
`timescale 1ns/1ps

package ulp_tb_pkg;

  localparam int FRAME_MAX = 4096;
  localparam int WINDOW_PRBS = 40;

  // Air time of a symbol
  typedef struct {
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [3:0] symbol;
  } airtime_t;

  // One descriptor as the bench sends it
  typedef struct {
    logic [11:0] section_id;
    int          start_prb;
    int          num_prb;
    bit          method;
    int          width;
    logic [7:0]  threshold;
  } section_t;

  // One frame that a port is expected to send
  typedef struct {
    int          job;
    int          layer;
    logic [15:0] eaxc;
    logic [7:0]  seqid;
    logic [11:0] section_id;
    airtime_t    air;
    int          start_prb;
    int          num_prb;
    bit          method;
    int          width;
    logic [47:0] mac_da;
    logic [47:0] mac_sa;
    logic [15:0] vlan;
  } frame_t;

  // One planned job: its frames, and what the bench has seen of it. The
  // addresses are every port's at the time the job was planned, since the
  // port that takes it is known only from its first frame.
  typedef struct {
    int               first;
    int               count;
    int               port;
    int               seen;
    bit               droppable;
    bit               broken;
    int               broken_at;
    logic [3:0]       in_service;
    logic [3:0][47:0] mac_da;
    logic [3:0][47:0] mac_sa;
    logic [3:0][15:0] vlan;
  } job_t;

  // Trip counts of the sample and layer loops of the stimulus and the model. They are
  // variables, never written, rather than constants: the simulator unrolls a
  // loop with a constant bound into every place that the function is
  // inlined, which made the bench's C++ too large to compile quickly.
  int prb_samples = 24;
  int beat_res = 4;
  int layer_count = 16;

  // First failure of the run
  bit    failed = 0;
  string fail_reason = "";

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      fail_reason = reason;
      $display("%t  %s", $realtime, reason);
    end
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int bit_length(input logic [31:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) length = i + 1;
    end
    return length;
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] sample);
    return sample[15] ? ~sample : sample;
  endfunction

  // Bench stimulus: RE samples as a function of where they sit
  function automatic logic [31:0] prb_key(input airtime_t air, input int layer, input int prb);
    logic [31:0] key;
    key = mix32({6'd0, air.frame, air.subframe, air.slot, air.symbol, layer[3:0]});
    return mix32(key ^ prb);
  endfunction

  // Sample i of a PRB is I (even i) or Q (odd i) of RE i/2. Each PRB draws
  // one of several shapes, so that every exponent and shift, the all-zero
  // PRB and the extremes -32768 and 32767 all occur.
  function automatic logic [15:0] re_sample(input airtime_t air, input int layer,
                                            input int prb, input int index);
    logic [31:0] key;
    logic [31:0] noise;
    int          shape;
    int          bits;
    logic [15:0] sample;
    logic signed [15:0] extended;

    key = prb_key(air, layer, prb);
    noise = mix32(key + index * 32'h9e3779b9);
    shape = key[31:27];
    if (shape == 0) begin
      sample = 16'h0000;
    end else if (shape == 1) begin
      sample = noise[0] ? 16'h8000 : 16'h7fff;
    end else if (shape == 2) begin
      sample = 16'hffff;
    end else begin
      // The low 'bits' bits of the noise, sign-extended by an arithmetic
      // shift rather than a loop over the bits, which the simulator would
      // unroll at every place the function is used
      bits = 1 + shape % 16;
      extended = noise[15:0] << (16 - bits);
      sample = extended >>> (16 - bits);
    end
    return sample;
  endfunction

  function automatic logic [127:0] re_word(input airtime_t air, input int layer,
                                           input int prb, input int beat);
    logic [127:0] word;
    int re;
    for (int k = 0; k < beat_res; k++) begin
      re = 4 * beat + k;
      word[32 * k +: 32] = {re_sample(air, layer, prb, 2 * re), re_sample(air, layer, prb, 2 * re + 1)};
    end
    return word;
  endfunction

  function automatic longint prb_energy(input airtime_t air, input int layer, input int prb);
    longint energy;
    logic signed [15:0] sample;
    energy = 0;
    for (int i = 0; i < prb_samples; i++) begin
      sample = re_sample(air, layer, prb, i);
      energy += longint'(sample) * longint'(sample);
    end
    return energy;
  endfunction

  function automatic longint threshold_value(input logic [7:0] field);
    return longint'(field[3:0]) << (2 * field[7:4]);
  endfunction

  function automatic logic [63:0] descriptor(input section_t s, input airtime_t air);
    logic [63:0] d;
    d = '0;
    d[63:52] = s.section_id;
    d[51:48] = air.subframe;
    d[47:42] = air.slot;
    d[41:38] = air.symbol;
    d[37:29] = s.start_prb[8:0];
    d[28:20] = s.num_prb[8:0];
    d[19]    = s.method;
    d[18:15] = s.width[3:0];
    d[14:7]  = s.threshold;
    return d;
  endfunction

  function automatic int sample_width(input int width_field);
    return (width_field == 0) ? 16 : width_field;
  endfunction

  function automatic int prbs_per_frame(input int frame_bytes, input int width);
    int k;
    k = (frame_bytes - 36) / (1 + 3 * width);
    if (frame_bytes < 36) k = 0;
    if (k < 1) k = 1;
    if (k > 63) k = 63;
    return k;
  endfunction

  // Block floating point and mu-law of one PRB, packed as the specification
  // orders it: the parameter byte, then 24 samples of W bits, MSB first
  function automatic int compress_prb(input logic [15:0] samples [24], input bit method, input int width,
                                      inout logic [7:0] bytes [FRAME_MAX], input int at);
    logic [15:0] all_bits;
    logic [15:0] code;
    logic [15:0] scaled;
    logic [15:0] level;
    logic [15:0] reduced;
    logic [63:0] buffer;
    int          held;
    int          exponent;
    int          shift;
    int          mantissa_bits;
    int          right;
    int          length;
    int          segment;
    int          b;

    all_bits = '0;
    for (int i = 0; i < 24; i++) all_bits |= magnitude(samples[i]);
    b = bit_length({16'd0, all_bits});

    exponent = b + 1 - width;
    if (exponent < 0) exponent = 0;
    shift = 15 - b;
    if (method == 0) bytes[at] = exponent[7:0];
    else bytes[at] = {((width == 16) ? 4'd0 : width[3:0]), shift[3:0]};

    buffer = '0;
    held = 0;
    length = 1;
    for (int i = 0; i < 24; i++) begin
      if (method == 0) begin
        code = 16'($signed(samples[i]) >>> exponent);
      end else begin
        scaled = samples[i] << shift;
        level = magnitude(scaled);
        mantissa_bits = width - 4;
        right = 8 - mantissa_bits;
        if (right < 0) right = 0;
        reduced = level >> right;
        segment = bit_length({16'd0, reduced}) - mantissa_bits;
        if (segment <= 0) begin
          segment = 0;
        end else begin
          reduced = reduced >> (segment - 1);
        end
        code = '0;
        for (int j = 0; j < 16; j++) begin
          if (j < mantissa_bits) code[j] = reduced[j];
        end
        code = code | (16'(segment) << mantissa_bits) | (16'(scaled[15]) << (width - 1));
      end
      for (int j = width - 1; j >= 0; j--) begin
        buffer = {buffer[62:0], code[j]};
        held++;
        if (held == 8) begin
          bytes[at + length] = buffer[7:0];
          length++;
          held = 0;
        end
      end
    end
    return length;
  endfunction

  function automatic int frame_length(input frame_t f);
    return 36 + f.num_prb * (1 + 3 * f.width);
  endfunction

  // The 36 header bytes of a frame
  function automatic void build_header(input frame_t f, inout logic [7:0] bytes [FRAME_MAX]);
    int length;
    logic [15:0] pair;

    length = frame_length(f);

    for (int i = 0; i < 6; i++) begin
      bytes[i]     = f.mac_da[8 * (5 - i) +: 8];
      bytes[6 + i] = f.mac_sa[8 * (5 - i) +: 8];
    end
    bytes[12] = 8'h81;
    bytes[13] = 8'h00;
    bytes[14] = f.vlan[15:8];
    bytes[15] = f.vlan[7:0];
    bytes[16] = 8'hae;
    bytes[17] = 8'hfe;
    bytes[18] = 8'h10;
    bytes[19] = 8'h00;
    bytes[20] = 8'((length - 22) >> 8);
    bytes[21] = 8'(length - 22);
    bytes[22] = f.eaxc[15:8];
    bytes[23] = f.eaxc[7:0];
    bytes[24] = f.seqid;
    bytes[25] = 8'h80;
    bytes[26] = 8'h10;
    bytes[27] = f.air.frame;
    bytes[28] = {f.air.subframe, f.air.slot[5:2]};
    bytes[29] = {f.air.slot[1:0], 2'b00, f.air.symbol};
    pair = {f.section_id, 2'b00, 2'(f.start_prb >> 8)};
    bytes[30] = pair[15:8];
    bytes[31] = pair[7:0];
    bytes[32] = 8'(f.start_prb);
    bytes[33] = 8'(f.num_prb);
    bytes[34] = {((f.width == 16) ? 4'd0 : f.width[3:0]), (f.method ? 4'd3 : 4'd1)};
    bytes[35] = 8'h00;
  endfunction

  // Whole frame as bytes on the wire, without FCS; returns its length
  function automatic int build_frame(input frame_t f, output logic [7:0] bytes [FRAME_MAX]);
    int length;
    int prb_bytes;
    logic [15:0] samples [24];

    for (int i = 0; i < FRAME_MAX; i++) bytes[i] = 8'h00;
    prb_bytes = 1 + 3 * f.width;
    length = frame_length(f);
    build_header(f, bytes);

    for (int m = 0; m < f.num_prb; m++) begin
      for (int i = 0; i < prb_samples; i++) samples[i] = re_sample(f.air, f.layer, f.start_prb + m, i);
      void'(compress_prb(samples, f.method, f.width, bytes, 36 + m * prb_bytes));
    end
    return length;
  endfunction

  // Beat j of a frame: {tuser, tlast, tkeep, tdata}
  function automatic logic [73:0] frame_beat(input logic [7:0] bytes [FRAME_MAX],
                                             input int length, input int j);
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
    int          tail;
    for (int i = 0; i < 8; i++) data[8 * i +: 8] = bytes[8 * j + i];
    last = (8 * j + 8 >= length);
    keep = 8'hff;
    if (last) begin
      tail = length % 8;
      if (tail != 0) keep = 8'((1 << tail) - 1);
    end
    return {1'b0, last, keep, data};
  endfunction

  function automatic string frame_name(input frame_t f);
    return $sformatf("eAxC %0h seq %0d section %0h %0d/%0d/%0d/%0d PRB %0d+%0d W%0d %s",
                     f.eaxc, f.seqid, f.section_id, f.air.frame, f.air.subframe,
                     f.air.slot, f.air.symbol, f.start_prb, f.num_prb, f.width,
                     f.method ? "mu-law" : "BFP");
  endfunction

endpackage
