// MAC side of one AXI4-Stream port: tready, stream rules and busy share
`timescale 1ns/1ps

module ulp_tb_axis_sink #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        tvalid,
  output logic        tready,
  input  logic [1:0]  mode,
  input  logic [31:0] seed,
  input  int          mode_serial,
  input  int          phase,
  input  bit          may_run_dry,
  output int          underruns,
  output longint      busy_ready,
  output longint      busy_beats,
  output int          gaps,
  output int          longest_gap
);
  import ulp_tb_pkg::*;

  logic [31:0] lfsr;
  int          serial_seen;
  int          reset_low;
  int          reset_high;
  bit          had_reset;
  bit          held;
  logic [73:0] held_beat;
  bit          in_frame;
  bit          gap;
  bit          valid_before;
  int          phase_seen;
  bit          measuring;
  longint      ready_count;
  longint      beat_count;
  int          gap_length;
  int          gap_count;
  int          gap_longest;

  initial begin
    tready = 1'b1;
    lfsr = 32'h1;
    serial_seen = 0;
    reset_low = 0;
    reset_high = 0;
    had_reset = 0;
    held = 0;
    held_beat = '0;
    in_frame = 0;
    gap = 0;
    valid_before = 0;
    underruns = 0;
    phase_seen = 0;
    measuring = 0;
    ready_count = 0;
    beat_count = 0;
    busy_ready = 0;
    busy_beats = 0;
    gaps = 0;
    longest_gap = 0;
    gap_length = 0;
    gap_count = 0;
    gap_longest = 0;
  end

  // tready: always, pseudo-random, held low or high in about 90% of cycles
  always @(posedge clk) begin
    if (mode_serial != serial_seen) begin
      serial_seen <= mode_serial;
      lfsr <= (seed == 0) ? 32'h1 : seed;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    case (mode)
      2'd0:    tready <= 1'b1;
      2'd1:    tready <= lfsr[7];
      2'd2:    tready <= 1'b0;
      default: tready <= lfsr[7:0] >= 8'd26;
    endcase
  end

  // Stream rules, sampled half a cycle before the edge that takes the beat
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
      had_reset = 1;
    end else begin
      reset_high++;
      reset_low = 0;
    end

    if (judge) begin
      if ($isunknown(tvalid)) begin
        fail($sformatf("port %0d: tvalid unknown", PORT));
      end

      // The port side leaves reset two edges after its pin.
      if (tvalid && ((!rst_n && reset_low >= 3) || (rst_n && had_reset && reset_high <= 2))) begin
        fail($sformatf("port %0d: tvalid high while the port side is in reset", PORT));
      end

      if (!rst_n) begin
        held = 0;
        in_frame = 0;
        gap = 0;
      end else begin
        if (held && !(tvalid && {tuser, tlast, tkeep, tdata} === held_beat)) begin
          fail($sformatf("port %0d: beat changed or withdrawn before tready", PORT));
        end
        held = 0;

        if (tvalid) begin
          if ($isunknown({tuser, tlast, tkeep, tdata})) begin
            fail($sformatf("port %0d: unknown bits in a valid beat", PORT));
          end
          if (!tlast && tkeep !== 8'hff) begin
            fail($sformatf("port %0d: tkeep %02h on a beat before tlast", PORT, tkeep));
          end
          if (tlast && (tkeep == 8'h00 || (tkeep & (tkeep + 8'h01)) != 8'h00)) begin
            fail($sformatf("port %0d: tkeep %02h not contiguous from byte 0", PORT, tkeep));
          end
          if (tuser && !(tlast && tkeep == 8'h01 && tdata == 64'h0)) begin
            fail($sformatf("port %0d: tuser on a beat that is not an abort beat", PORT));
          end

          if (tready) begin
            if (tlast) begin
              if (gap && !tuser && !may_run_dry) begin
                fail($sformatf("port %0d: tvalid fell inside a frame that was not aborted", PORT));
              end
              in_frame = 0;
              gap = 0;
            end else begin
              in_frame = 1;
            end
          end else begin
            held = 1;
            held_beat = {tuser, tlast, tkeep, tdata};
          end
        end else if (in_frame) begin
          if (valid_before) underruns++;
          gap = 1;
        end
      end
      valid_before = rst_n && tvalid === 1'b1;
    end

    // Busy share from the first beat of the phase
    if (phase != phase_seen) begin
      phase_seen = phase;
      measuring = 0;
      ready_count = 0;
      beat_count = 0;
      busy_ready = 0;
      busy_beats = 0;
      gaps = 0;
      longest_gap = 0;
      gap_length = 0;
      gap_count = 0;
      gap_longest = 0;
    end
    if (rst_n && tvalid === 1'b1 && tready) measuring = 1;
    if (measuring) begin
      if (tready) ready_count++;
      if (tvalid === 1'b1 && tready) begin
        beat_count++;
        if (gap_length > 0) begin
          gap_count++;
          if (gap_length > gap_longest) gap_longest = gap_length;
          gap_length = 0;
        end
        busy_ready = ready_count;
        busy_beats = beat_count;
        gaps = gap_count;
        longest_gap = gap_longest;
      end else if (tready) begin
        gap_length++;
      end
    end
  end

endmodule
