// Four-state run of ulp_top: no control output may be unknown after reset
`timescale 1ns/1ps

module reset_xcheck_tb;
  localparam realtime RESET_NS = 200.0;
  localparam int CHECK_CYCLES = 500;
  localparam int MESSAGE_LIMIT = 10;

  // Clocks at their functional rates
  logic       core_clk = 1'b0;
  logic [3:0] port_clk = '0;
  logic       ring_clk = 1'b0;
  logic       resets_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  for (genvar p = 0; p < 4; p++) begin : gen_port_clock
    initial begin
      #(0.37 + 0.61 * p);
      forever #1.28 port_clk[p] = ~port_clk[p];
    end
  end

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design with idle inputs
  wire         re_ready;
  wire         desc_ready;
  wire [63:0]  axis_tdata [4];
  wire [7:0]   axis_tkeep [4];
  wire [3:0]   axis_tlast;
  wire [3:0]   axis_tuser;
  wire [3:0]   axis_tvalid;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [11:0]  scan_out;

  ulp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (resets_n),
    .port_clk0      (port_clk[0]),
    .port_clk1      (port_clk[1]),
    .port_clk2      (port_clk[2]),
    .port_clk3      (port_clk[3]),
    .port_rst0_n    (resets_n),
    .port_rst1_n    (resets_n),
    .port_rst2_n    (resets_n),
    .port_rst3_n    (resets_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (resets_n),
    .re_valid       (1'b0),
    .re_ready       (re_ready),
    .re_data        (128'd0),
    .re_layer       (4'd0),
    .re_prb         (9'd0),
    .re_symbol      (4'd0),
    .re_last        (1'b0),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'd0),
    .sym_strobe     (1'b0),
    .sym_frame      (8'd0),
    .sym_subframe   (4'd0),
    .sym_slot       (6'd0),
    .sym_symbol     (4'd0),
    .axis0_tdata    (axis_tdata[0]),
    .axis0_tkeep    (axis_tkeep[0]),
    .axis0_tlast    (axis_tlast[0]),
    .axis0_tuser    (axis_tuser[0]),
    .axis0_tvalid   (axis_tvalid[0]),
    .axis0_tready   (1'b1),
    .axis1_tdata    (axis_tdata[1]),
    .axis1_tkeep    (axis_tkeep[1]),
    .axis1_tlast    (axis_tlast[1]),
    .axis1_tuser    (axis_tuser[1]),
    .axis1_tvalid   (axis_tvalid[1]),
    .axis1_tready   (1'b1),
    .axis2_tdata    (axis_tdata[2]),
    .axis2_tkeep    (axis_tkeep[2]),
    .axis2_tlast    (axis_tlast[2]),
    .axis2_tuser    (axis_tuser[2]),
    .axis2_tvalid   (axis_tvalid[2]),
    .axis2_tready   (1'b1),
    .axis3_tdata    (axis_tdata[3]),
    .axis3_tkeep    (axis_tkeep[3]),
    .axis3_tlast    (axis_tlast[3]),
    .axis3_tuser    (axis_tuser[3]),
    .axis3_tvalid   (axis_tvalid[3]),
    .axis3_tready   (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, sampled in the middle of every core cycle
  int failures = 0;
  int samples = 0;
  string first_unknown;

  task automatic look(input string name, input logic [7:0] value, input int cycle);
    samples++;
    if ($isunknown(value)) begin
      if (failures == 0) begin
        first_unknown = $sformatf("%s at core cycle %0d", name, cycle);
      end
      if (failures < MESSAGE_LIMIT) begin
        $error("%s is unknown at %0t ps, core cycle %0d after reset", name, $time, cycle);
      end
      failures++;
    end
  endtask

  initial begin
    #(RESET_NS);
    @(posedge core_clk);
    #0.3;
    resets_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      look("re_ready", re_ready, cycle);
      look("desc_ready", desc_ready, cycle);
      look("ring_out_valid", ring_out_valid, cycle);
      for (int p = 0; p < 4; p++) begin
        look($sformatf("axis%0d_tvalid", p), axis_tvalid[p], cycle);
        look($sformatf("axis%0d_tlast", p), axis_tlast[p], cycle);
        look($sformatf("axis%0d_tuser", p), axis_tuser[p], cycle);
        look($sformatf("axis%0d_tkeep", p), axis_tkeep[p], cycle);
      end
    end

    if (failures == 0) begin
      $display("reset-xcheck PASS: 19 control outputs known in %0d core cycles after reset, %0d samples",
               CHECK_CYCLES, samples);
    end else begin
      $display("reset-xcheck FAIL: %0d of %0d samples unknown in %0d core cycles after reset, first %s",
               failures, samples, CHECK_CYCLES, first_unknown);
    end
    $finish;
  end
endmodule
