// Top registers, addresses 0x000 to 0x0FF
module ulp_reg_file #(
  parameter int LAYERS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write,
  input  logic [7:0]         addr,
  input  logic [31:0]        write_data,
  output logic [31:0]        read_data,

  output logic [3:0]         ports_in_service,
  output logic [15:0]        layer_enable,
  output logic [5:0]         tdd_period,
  output logic [63:0]        tdd_uplink,
  output logic [13:0]        frame_bytes,
  output logic [15:0][15:0]  eaxc_id,
  input  logic [31:0]        desc_dropped,
  input  logic [31:0]        jobs_dropped,
  input  logic [31:0]        windows_done,
  output logic               settings_written
);

  localparam logic [31:0] BLOCK_ID       = 32'h554C_5001;
  localparam logic [15:0] PRESENT_LAYERS = 16'((17'(1) << LAYERS) - 17'(1));

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_PORTS_IN_SERVICE = 8'h01;
  localparam logic [7:0] ADDR_LAYER_ENABLE     = 8'h02;
  localparam logic [7:0] ADDR_TDD_PERIOD       = 8'h03;
  localparam logic [7:0] ADDR_TDD_UPLINK_LO    = 8'h04;
  localparam logic [7:0] ADDR_TDD_UPLINK_HI    = 8'h05;
  localparam logic [7:0] ADDR_FRAME_BYTES      = 8'h06;
  localparam logic [7:0] ADDR_DESC_DROPPED     = 8'h07;
  localparam logic [7:0] ADDR_JOBS_DROPPED     = 8'h08;
  localparam logic [7:0] ADDR_WINDOWS_DONE     = 8'h09;

  logic eaxc_range;

  assign eaxc_range = (addr[7:4] == 4'h1);

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_in_service <= '0;
    end else if (write && addr == ADDR_PORTS_IN_SERVICE) begin
      ports_in_service <= write_data[3:0];
    end
  end

  // Bits of layers that are not built read as 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_enable <= PRESENT_LAYERS;
    end else if (write && addr == ADDR_LAYER_ENABLE) begin
      layer_enable <= write_data[15:0] & PRESENT_LAYERS;
    end
  end

  // A period of 0 is stored as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdd_period <= 6'd1;
    end else if (write && addr == ADDR_TDD_PERIOD) begin
      tdd_period <= (write_data[5:0] == 6'd0) ? 6'd1 : write_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdd_uplink[31:0] <= '0;
    end else if (write && addr == ADDR_TDD_UPLINK_LO) begin
      tdd_uplink[31:0] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdd_uplink[63:32] <= '0;
    end else if (write && addr == ADDR_TDD_UPLINK_HI) begin
      tdd_uplink[63:32] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bytes <= 14'd1514;
    end else if (write && addr == ADDR_FRAME_BYTES) begin
      frame_bytes <= write_data[13:0];
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_eaxc
    if (l < LAYERS) begin : g_present
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          eaxc_id[l] <= 16'(l);
        end else if (write && eaxc_range && addr[3:0] == 4'(l)) begin
          eaxc_id[l] <= write_data[15:0];
        end
      end
    end else begin : g_absent
      assign eaxc_id[l] = '0;
    end
  end

  // The walker keeps its own copies of LAYER_ENABLE and FRAME_BYTES, and
  // reloads them after this pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_written <= 1'b0;
    end else begin
      settings_written <= write && ((addr == ADDR_LAYER_ENABLE) || (addr == ADDR_FRAME_BYTES));
    end
  end

  // Reads
  always_comb begin
    read_data = '0;
    if (eaxc_range) begin
      read_data[15:0] = eaxc_id[addr[3:0]];
    end else begin
      case (addr)
        ADDR_ID:               read_data = BLOCK_ID;
        ADDR_PORTS_IN_SERVICE: read_data[3:0] = ports_in_service;
        ADDR_LAYER_ENABLE:     read_data[15:0] = layer_enable;
        ADDR_TDD_PERIOD:       read_data[5:0] = tdd_period;
        ADDR_TDD_UPLINK_LO:    read_data = tdd_uplink[31:0];
        ADDR_TDD_UPLINK_HI:    read_data = tdd_uplink[63:32];
        ADDR_FRAME_BYTES:      read_data[13:0] = frame_bytes;
        ADDR_DESC_DROPPED:     read_data = desc_dropped;
        ADDR_JOBS_DROPPED:     read_data = jobs_dropped;
        ADDR_WINDOWS_DONE:     read_data = windows_done;
        default:               read_data = '0;
      endcase
    end
  end

endmodule
