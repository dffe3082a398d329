// Air-time helpers shared by the ingest and the walker
package ulp_pkg;

  // Air time packed as {subframe[3:0], slot[5:0], symbol[3:0]}. A later
  // subframe counts up to half a frame ahead, so the wrap at the frame
  // boundary is not taken for a step back.
  function automatic logic is_later(input logic [13:0] time_a, input logic [13:0] time_b);
    logic [4:0] ahead;
    ahead = {1'b0, time_a[13:10]} + 5'd10 - {1'b0, time_b[13:10]};
    if (ahead >= 5'd10) begin
      ahead = ahead - 5'd10;
    end
    if (ahead == 5'd0) begin
      is_later = time_a[9:0] > time_b[9:0];
    end else begin
      is_later = ahead <= 5'd5;
    end
  endfunction

endpackage
