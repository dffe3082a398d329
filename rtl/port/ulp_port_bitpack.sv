// Parameter byte and the top W bits of 24 sample slots, most significant bit first, as bytes with byte 0 in the low lane
module ulp_port_bitpack (
  input  logic [3:0]        width,
  input  logic [7:0]        param,
  input  logic [23:0][15:0] slots,
  output logic [391:0]      bytes
);

  logic [4:0]   sample_width;
  logic [383:0] stream;

  assign sample_width = (width == 4'd0) ? 5'd16 : {1'b0, width};

  // Bit stream, first bit at the top
  always_comb begin
    stream = '0;
    for (int w = 8; w <= 16; w++) begin
      if (sample_width == 5'(w)) begin
        for (int j = 0; j < 24 * w; j++) begin
          stream[383 - j] = slots[j / w][15 - (j % w)];
        end
      end
    end
  end

  // Bytes in lane order
  always_comb begin
    bytes[7:0] = param;
    for (int i = 0; i < 48; i++) begin
      bytes[8 * i + 8 +: 8] = stream[383 - 8 * i -: 8];
    end
  end

endmodule
