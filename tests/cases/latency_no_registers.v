// Latency check input whose header registers lead to no key or crossbar register
module maardu_ecmp (clk, scan_en, hdr_valid, res_valid);
  input clk;
  input scan_en;
  input [3:0] hdr_valid;
  output [3:0] res_valid;
  wire [3:0] valid_n;
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.stage_valid[0]  (.CLK(clk), .D(hdr_valid[0]), .QN(valid_n[0]));
  DFFHQNx1_ASAP7_75t_L \g_lane[1].u_lane.stage_valid[0]  (.CLK(clk), .D(hdr_valid[1]), .QN(valid_n[1]));
  DFFHQNx1_ASAP7_75t_L \g_lane[2].u_lane.stage_valid[0]  (.CLK(clk), .D(hdr_valid[2]), .QN(valid_n[2]));
  DFFHQNx1_ASAP7_75t_L \g_lane[3].u_lane.stage_valid[0]  (.CLK(clk), .D(hdr_valid[3]), .QN(valid_n[3]));
  INVx1_ASAP7_75t_L \valid_out[0]  (.A(valid_n[0]), .Y(res_valid[0]));
  INVx1_ASAP7_75t_L \valid_out[1]  (.A(valid_n[1]), .Y(res_valid[1]));
  INVx1_ASAP7_75t_L \valid_out[2]  (.A(valid_n[2]), .Y(res_valid[2]));
  INVx1_ASAP7_75t_L \valid_out[3]  (.A(valid_n[3]), .Y(res_valid[3]));
endmodule
