// Bench top: maardu_ecmp at its default size
module maardu_ecmp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 24;

  logic                   clk;
  logic                   rst_n;
  logic [LANES-1:0]       hdr_valid;
  logic [LANES*20-1:0]    hdr_flow_label;
  logic [LANES*128-1:0]   hdr_dst;
  logic [LANES*8-1:0]     hdr_next_header;
  logic [LANES*384-1:0]   hdr_bytes;
  logic [LANES*10-1:0]    hdr_group;
  logic [LANES-1:0]       res_valid;
  logic [LANES*16-1:0]    res_next_hop;
  logic [LANES*9-1:0]     res_port;
  logic [LANES*13-1:0]    res_member;
  logic [LANES*16-1:0]    res_hash;
  logic                   cfg_in_valid;
  logic                   cfg_in_ready;
  logic [63:0]            cfg_in_data;
  logic                   cfg_in_last;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_last;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  maardu_ecmp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_flow_label  (hdr_flow_label),
    .hdr_dst         (hdr_dst),
    .hdr_next_header (hdr_next_header),
    .hdr_bytes       (hdr_bytes),
    .hdr_group       (hdr_group),
    .res_valid       (res_valid),
    .res_next_hop    (res_next_hop),
    .res_port        (res_port),
    .res_member      (res_member),
    .res_hash        (res_hash),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_last     (cfg_in_last),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_last    (cfg_out_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ecmp_bench #(
    .LANES       (LANES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) bench (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_flow_label  (hdr_flow_label),
    .hdr_dst         (hdr_dst),
    .hdr_next_header (hdr_next_header),
    .hdr_bytes       (hdr_bytes),
    .hdr_group       (hdr_group),
    .res_valid       (res_valid),
    .res_next_hop    (res_next_hop),
    .res_port        (res_port),
    .res_member      (res_member),
    .res_hash        (res_hash),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_last     (cfg_in_last),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_last    (cfg_out_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
