// Air-time helpers shared by the ingest, the walker and the descriptor store
package ulp_pkg;

  // Subframes that an air time may lie behind the latest strobe. An air time
  // may lie up to 9 - SUBFRAMES_BEHIND subframes ahead of it.
  localparam int SUBFRAMES_BEHIND = 4;

  // Subframe placed against the latest strobe's subframe, 0 for the oldest
  // and SUBFRAMES_BEHIND for the strobe's own. With {offset, slot, symbol}
  // air times compare in order across the frame boundary.
  function automatic logic [3:0] air_offset(input logic [3:0] subframe, input logic [3:0] reference);
    logic [4:0] shifted;
    shifted = {1'b0, subframe} + 5'(10 + SUBFRAMES_BEHIND) - {1'b0, reference};
    if (shifted >= 5'd20) begin
      shifted = shifted - 5'd20;
    end else if (shifted >= 5'd10) begin
      shifted = shifted - 5'd10;
    end
    air_offset = shifted[3:0];
  endfunction

  // An air time's offset wraps upward when the strobe moves more than
  // SUBFRAMES_BEHIND subframes past it. A waiting air time is stale from then on.
  function automatic logic air_wrapped(input logic [3:0] subframe, input logic [3:0] reference,
                                       input logic [3:0] reference_previous);
    air_wrapped = air_offset(subframe, reference) > air_offset(subframe, reference_previous);
  endfunction

  // An air time placed at offset now, seen first elapsed strobe subframes
  // ago, has wrapped and is stale when the two sum past the last offset. The
  // elapsed count is modulo 64, so it is read only for air times seen within
  // the last 48 subframes.
  function automatic logic count_stale(input logic [3:0] offset, input logic [5:0] elapsed);
    count_stale = ({3'd0, offset} + {1'b0, elapsed}) > 7'd9;
  endfunction

  // Subframes from one strobe subframe to the next, 0 to 9
  function automatic logic [3:0] subframe_step(input logic [3:0] subframe, input logic [3:0] previous);
    logic [4:0] step;
    step = {1'b0, subframe} + 5'd10 - {1'b0, previous};
    if (step >= 5'd10) begin
      step = step - 5'd10;
    end
    subframe_step = step[3:0];
  endfunction

endpackage
