// Block shift and parameter byte of one PRB, from the OR of its sample magnitudes
module ulp_port_scale (
  input  logic [14:0] magnitude_or,
  input  logic        method,
  input  logic [3:0]  width,
  output logic [3:0]  shift,
  output logic [7:0]  param
);

  logic [3:0] lead;
  logic [3:0] headroom;
  logic [3:0] bfp_shift;

  // Leading zeros, which is 15 - B
  always_comb begin
    lead = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (magnitude_or[i]) begin
        lead = 4'(14 - i);
      end
    end
  end

  // A left shift serves both methods: for block floating point, x >>> e in W bits, left-aligned in
  // 16 bits, is x << min(16 - W, 15 - B), and e is what the headroom 16 - W lacks of that shift
  assign headroom = 4'(5'd16 - ((width == 4'd0) ? 5'd16 : {1'b0, width}));
  assign bfp_shift = (lead < headroom) ? lead : headroom;

  always_comb begin
    if (method) begin
      shift = lead;
      param = {width, lead};
    end else begin
      shift = bfp_shift;
      param = {4'd0, headroom - bfp_shift};
    end
  end

endmodule
