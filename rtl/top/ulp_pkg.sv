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

endpackage
