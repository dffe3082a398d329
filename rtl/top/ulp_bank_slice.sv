// One layer bank with its grant, address mux and output register.
// The SRAM address is driven in the grant cycle from the group's copy of the
// write stage and of the four issue registers, through one AND-OR mux. The
// word comes back one edge later and is held in the output register with the
// one-hot owner code of the partition that asked for it.
module ulp_bank_slice #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_hit,
  input  logic [7:0]                write_addr,
  input  logic [127:0]              write_data,

  input  logic [3:0]                read_select,
  input  logic [3:0][7:0]           issue_addr,

  output logic [3:0]                read_owner,
  output logic [LANES-1:0][3:0]     out_owner,
  output logic [127:0]              out_data
);

  logic         read_grant;
  logic         read_taken;
  logic [7:0]   read_addr;
  logic         ram_enable;
  logic [7:0]   ram_addr;
  logic [127:0] ram_read_data;

  // Grant and address mux
  assign read_grant = (read_select != '0) && !write_hit;

  always_comb begin
    read_addr = '0;
    for (int p = 0; p < 4; p++) begin
      read_addr = read_addr | ({8{read_select[p]}} & issue_addr[p]);
    end
  end

  assign ram_enable = write_hit || read_grant;
  assign ram_addr   = write_hit ? write_addr : read_addr;

  ulp_ram_256x128 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_hit),
    .addr       (ram_addr),
    .write_data (write_data),
    .read_data  (ram_read_data)
  );

  // Owner code beside the read
  // These bits run on the bank group clock and clear only while it runs. The
  // regional enable keeps the group awake while the bank is owned, which
  // covers the two edges after every read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= '0;
      read_taken <= 1'b0;
    end else begin
      read_owner <= read_grant ? read_select : 4'b0;
      read_taken <= read_grant;
    end
  end

  // The owner code is kept once for each lane of 32 data bits, so that no
  // select bit of the crossbar drives more than a quarter of the word.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_owner[k] <= '0;
      end else begin
        out_owner[k] <= read_owner;
      end
    end
  end

  // Output register, enabled from a flop of its own
  always_ff @(posedge clk) begin
    if (read_taken) begin
      out_data <= ram_read_data;
    end
  end

  // Checks
  logic checks_on;

  ulp_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  write_read_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(write_hit && (read_select != '0)))
    else $error("write and read met at one bank");

  single_reader: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (read_select & (read_select - 4'd1)) == '0)
    else $error("two partitions read one bank");

  for (genvar p = 0; p < 4; p++) begin : g_address_check
    granted_address: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(read_grant && read_select[p]) || (ram_addr == issue_addr[p]))
      else $error("SRAM address differs from the granted request");
  end

endmodule
