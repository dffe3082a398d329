// Ethernet, VLAN, eCPRI, O-RAN application and section header of one frame, byte 0 in the low lane
module ulp_port_header (
  input  logic [47:0]  mac_da,
  input  logic [47:0]  mac_sa,
  input  logic [15:0]  vlan_tci,
  input  logic [15:0]  payload_size,
  input  logic [15:0]  pcid,
  input  logic [7:0]   seqid,
  input  logic [7:0]   frame,
  input  logic [3:0]   subframe,
  input  logic [5:0]   slot,
  input  logic [3:0]   symbol,
  input  logic [11:0]  section_id,
  input  logic [9:0]   start_prb,
  input  logic [5:0]   prb_count,
  input  logic         method,
  input  logic [3:0]   width,
  output logic [287:0] header
);

  logic [35:0][7:0] field;

  // Ethernet and VLAN
  assign field[0]  = mac_da[47:40];
  assign field[1]  = mac_da[39:32];
  assign field[2]  = mac_da[31:24];
  assign field[3]  = mac_da[23:16];
  assign field[4]  = mac_da[15:8];
  assign field[5]  = mac_da[7:0];
  assign field[6]  = mac_sa[47:40];
  assign field[7]  = mac_sa[39:32];
  assign field[8]  = mac_sa[31:24];
  assign field[9]  = mac_sa[23:16];
  assign field[10] = mac_sa[15:8];
  assign field[11] = mac_sa[7:0];
  assign field[12] = 8'h81;
  assign field[13] = 8'h00;
  assign field[14] = vlan_tci[15:8];
  assign field[15] = vlan_tci[7:0];
  assign field[16] = 8'hAE;
  assign field[17] = 8'hFE;

  // eCPRI common header and IQ data
  assign field[18] = 8'h10;
  assign field[19] = 8'h00;
  assign field[20] = payload_size[15:8];
  assign field[21] = payload_size[7:0];
  assign field[22] = pcid[15:8];
  assign field[23] = pcid[7:0];
  assign field[24] = seqid;
  assign field[25] = 8'h80;

  // O-RAN application header
  assign field[26] = 8'h10;
  assign field[27] = frame;
  assign field[28] = {subframe, slot[5:2]};
  assign field[29] = {slot[1:0], 2'b00, symbol};

  // Section header
  assign field[30] = section_id[11:4];
  assign field[31] = {section_id[3:0], 2'b00, start_prb[9:8]};
  assign field[32] = start_prb[7:0];
  assign field[33] = {2'b00, prb_count};
  assign field[34] = {width, method ? 4'd3 : 4'd1};
  assign field[35] = 8'h00;

  assign header = field;

endmodule
