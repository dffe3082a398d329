// Per-layer energy accumulators of the decision window being received.
// Beats inside the window add their energy to their layer's sum, the low 21
// bits in one cycle and the high 20 bits with the carry in the next, so two
// beats of one layer may follow each other. The close token that ends the
// window compares every sum with the window's limit once the last carry is
// in, then clears the sums for the next window.
module ulp_energy (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [3:0]  beat_layer,
  input  logic [33:0] beat_energy,
  input  logic        beat_in_window,
  input  logic        window_close,
  input  logic [39:0] limit,
  output logic        decision_valid,
  output logic [15:0] energy_ok
);

  logic [15:0][20:0] energy_low;
  logic [15:0][19:0] energy_high;
  logic              adding;
  logic [21:0]       low_sum;
  logic              high_valid;
  logic              high_token;
  logic [3:0]        high_layer;
  logic [12:0]       high_energy;
  logic              high_carry;
  logic [19:0]       high_sum;

  // Low half
  // The token in the high stage clears the low sums as the next window's
  // first beat may already be adding here.
  assign adding  = beat_valid && beat_in_window;
  assign low_sum = {1'b0, high_token ? 21'd0 : energy_low[beat_layer]} + {1'b0, beat_energy[20:0]};

  for (genvar l = 0; l < 16; l++) begin : g_low
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        energy_low[l] <= '0;
      end else if (adding && (beat_layer == 4'(l))) begin
        energy_low[l] <= low_sum[20:0];
      end else if (high_token) begin
        energy_low[l] <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_token <= 1'b0;
    end else begin
      high_valid <= adding;
      high_token <= window_close;
    end
  end

  always_ff @(posedge core_clk) begin
    if (adding) begin
      high_layer  <= beat_layer;
      high_energy <= beat_energy[33:21];
      high_carry  <= low_sum[21];
    end
  end

  // High half
  assign high_sum = energy_high[high_layer] + {7'd0, high_energy} + {19'd0, high_carry};

  for (genvar l = 0; l < 16; l++) begin : g_high
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        energy_high[l] <= '0;
      end else if (high_token) begin
        energy_high[l] <= '0;
      end else if (high_valid && (high_layer == 4'(l))) begin
        energy_high[l] <= high_sum;
      end
    end

    always_ff @(posedge core_clk) begin
      if (high_token) begin
        energy_ok[l] <= {energy_high[l], energy_low[l]} >= {1'b0, limit};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= high_token;
    end
  end

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (core_clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  token_alone: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(window_close && beat_valid))
    else $error("close token shares a cycle with a beat");

endmodule
