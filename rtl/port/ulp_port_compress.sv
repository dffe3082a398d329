// Sample coding pipeline: block shift, mu-law segment, then mantissa and bit packing
module ulp_port_compress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              method,
  input  logic [3:0]        width,
  input  logic              in_valid,
  input  logic [23:0][15:0] in_samples,
  input  logic [3:0]        in_shift,
  input  logic [7:0]        in_param,
  output logic              out_valid,
  output logic [391:0]      out_bytes
);

  logic              shift_valid;
  logic              code_valid;
  logic [7:0]        shift_param;
  logic [7:0]        code_param;
  logic [23:0][15:0] slots;

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      shift_valid <= 1'b0;
      code_valid  <= 1'b0;
    end else begin
      shift_valid <= in_valid;
      code_valid  <= shift_valid;
    end
  end

  // Parameter byte alongside
  always_ff @(posedge clk) begin
    if (in_valid) begin
      shift_param <= in_param;
    end
    if (shift_valid) begin
      code_param <= shift_param;
    end
  end

  for (genvar i = 0; i < 24; i++) begin : g_sample
    ulp_port_sample u_sample (
      .clk        (clk),
      .load_shift (in_valid),
      .sample     (in_samples[i]),
      .shift      (in_shift),
      .load_code  (shift_valid),
      .method     (method),
      .width      (width),
      .slot       (slots[i])
    );
  end

  ulp_port_bitpack u_bitpack (
    .width (width),
    .param (code_param),
    .slots (slots),
    .bytes (out_bytes)
  );

  assign out_valid = code_valid;

endmodule
