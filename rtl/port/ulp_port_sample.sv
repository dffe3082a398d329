// One sample of a PRB: block shift, then the mu-law segment and mantissa
module ulp_port_sample (
  input  logic        clk,
  input  logic        load_shift,
  input  logic [15:0] sample,
  input  logic [3:0]  shift,
  input  logic        load_code,
  input  logic        method,
  input  logic [3:0]  width,
  output logic [15:0] slot
);

  logic [15:0] shifted;
  logic [14:0] folded;
  logic [3:0]  length;
  logic [3:0]  knee;
  logic        above;

  logic        sign;
  logic [14:0] magnitude;
  logic [2:0]  segment;
  logic [2:0]  align;
  logic [11:0] mantissa;

  // Block shift
  always_ff @(posedge clk) begin
    if (load_shift) begin
      shifted <= sample << shift;
    end
  end

  // Leading one of the magnitude
  assign folded = shifted[14:0] ^ {15{shifted[15]}};

  always_comb begin
    length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (folded[i]) begin
        length = 4'(i + 1);
      end
    end
  end

  // The code keeps W - 4 mantissa bits, and magnitudes shorter than max(8, W - 4) bits stay in segment 0
  always_comb begin
    case (width)
      4'd13:   knee = 4'd9;
      4'd14:   knee = 4'd10;
      4'd15:   knee = 4'd11;
      4'd0:    knee = 4'd12;
      default: knee = 4'd8;
    endcase
  end

  assign above = length > knee;

  // Segment and mantissa alignment
  always_ff @(posedge clk) begin
    if (load_code) begin
      sign <= shifted[15];
      if (method) begin
        magnitude <= folded;
        segment   <= above ? 3'(length - knee) : 3'd0;
        align     <= above ? 3'(5'd16 - {1'b0, length}) : 3'(4'd15 - knee);
      end else begin
        magnitude <= shifted[14:0];
        segment   <= 3'd0;
        align     <= 3'd0;
      end
    end
  end

  // Mantissa, left-aligned below the leading one
  assign mantissa = 12'((magnitude << align) >> 3);
  assign slot = method ? {sign, segment, mantissa} : {sign, magnitude};

endmodule
