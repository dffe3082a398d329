// 32-bit event counter for the status registers, wrapping or saturating
module ulp_port_counter #(
  parameter bit Saturate = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  output logic [31:0] count
);

  // Each nibble keeps a registered all-ones flag, so a carry never ripples through more than four bits
  logic [7:0]      nibble_full;
  logic [7:0]      carry_in;
  logic [7:0][3:0] nibble_next;
  logic            counting;

  assign counting = event_in && !(Saturate && &nibble_full);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      carry_in[i] = counting;
      for (int j = 0; j < i; j++) begin
        carry_in[i] = carry_in[i] && nibble_full[j];
      end
      nibble_next[i] = count[4 * i +: 4] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      nibble_full <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (carry_in[i]) begin
          count[4 * i +: 4] <= nibble_next[i];
          nibble_full[i]    <= nibble_next[i] == 4'hF;
        end
      end
    end
  end

endmodule
