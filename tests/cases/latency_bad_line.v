// Latency check input with a behavioural line, which a gate-level netlist never holds
module maardu_ecmp (clk, hdr_valid, res_valid);
  input clk;
  input [3:0] hdr_valid;
  output [3:0] res_valid;
  wire valid_n;
  DFFHQNx1_ASAP7_75t_L valid_h0 (.CLK(clk), .D(hdr_valid[0]), .QN(valid_n));
  always @(posedge clk) res_valid[1] <= hdr_valid[1];
  INVx1_ASAP7_75t_L valid_out (.A(valid_n), .Y(res_valid[0]));
endmodule
