// Reset from an unknown start: control outputs must be known in every cycle once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 24;
  localparam real PERIOD = 0.678;
  localparam int RESET_EDGES = 8;
  localparam int WATCHDOG_EDGES = 2000;
  localparam int REPORTED = 20;

  // Group 10 (word 5, low entry) points at members 64 to 67, all in member word 16.
  localparam logic [9:0]  GROUP = 10'd10;
  localparam logic [12:0] BASE = 13'd64;
  localparam logic [12:0] SIZE = 13'd4;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic                   rst_n;
  logic [LANES-1:0]       hdr_valid;
  logic [LANES*20-1:0]    hdr_flow_label;
  logic [LANES*128-1:0]   hdr_dst;
  logic [LANES*8-1:0]     hdr_next_header;
  logic [LANES*384-1:0]   hdr_bytes;
  logic [LANES*10-1:0]    hdr_group;
  wire  [LANES-1:0]       res_valid;
  wire  [LANES*16-1:0]    res_next_hop;
  wire  [LANES*9-1:0]     res_port;
  wire  [LANES*13-1:0]    res_member;
  wire  [LANES*16-1:0]    res_hash;
  logic                   cfg_in_valid;
  wire                    cfg_in_ready;
  logic [63:0]            cfg_in_data;
  logic                   cfg_in_last;
  wire                    cfg_out_valid;
  logic                   cfg_out_ready;
  wire  [63:0]            cfg_out_data;
  wire                    cfg_out_last;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Edges and errors
  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= REPORTED) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endfunction

  // Monitor, a quarter period before each edge. The first edge that samples rst_n low
  // is edge 1, so the logic is in reset from edge 4 and cfg_in_ready is low from edge 3.
  int results = 0;
  int response_beats = 0;
  int response_data_beats = 0;
  bit data_checked = 1'b0;

  always @(negedge clk) begin
    #(PERIOD / 4);
    if (edge_count == 2 && !$isunknown({res_valid, cfg_out_valid, cfg_out_last})) begin
      report("outputs are known before reset has acted, so the run did not start from unknown values");
    end
    if (edge_count >= 3 && $isunknown(cfg_in_ready)) begin
      report("cfg_in_ready is unknown");
    end
    if (edge_count >= 4) begin
      if ($isunknown(res_valid)) begin
        report($sformatf("res_valid is %b", res_valid));
      end
      if ($isunknown(cfg_out_valid)) begin
        report("cfg_out_valid is unknown");
      end
      if ($isunknown(cfg_out_last)) begin
        report("cfg_out_last is unknown");
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane] === 1'b1) begin
        results++;
        if (data_checked && $isunknown({res_next_hop[lane*16 +: 16], res_port[lane*9 +: 9],
                                        res_member[lane*13 +: 13], res_hash[lane*16 +: 16]})) begin
          report($sformatf("lane %0d result has unknown bits: next hop %h port %h member %h hash %h", lane,
                           res_next_hop[lane*16 +: 16], res_port[lane*9 +: 9], res_member[lane*13 +: 13],
                           res_hash[lane*16 +: 16]));
        end
      end
    end

    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      response_beats++;
      if ($isunknown(cfg_out_data)) begin
        report($sformatf("response beat has unknown bits: %h", cfg_out_data));
      end
      if (cfg_out_data[63:48] !== 16'hEC5A) begin
        response_data_beats++;
      end
    end
  end

  // Inputs change a quarter period after an edge. Data fields are unknown whenever their
  // valid is low, so that no control path may depend on them.
  task automatic next_edge();
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  task automatic idle_inputs();
    hdr_valid = '0;
    hdr_flow_label = 'x;
    hdr_dst = 'x;
    hdr_next_header = 'x;
    hdr_bytes = 'x;
    hdr_group = 'x;
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    cfg_in_last = 1'bx;
  endtask

  task automatic send_beat(logic [63:0] data, logic last);
    int waited = 0;

    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    cfg_in_last = last;
    while (cfg_in_ready !== 1'b1) begin
      next_edge();
      waited++;
      if (waited > 100) begin
        report("cfg_in_ready stayed low for 100 cycles");
        break;
      end
    end
    next_edge();
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    cfg_in_last = 1'bx;
  endtask

  function automatic logic [63:0] packet_header(logic [3:0] opcode, logic [3:0] copy, logic [15:0] address);
    return {16'hEC5A, opcode, copy, 8'(opcode), 16'h0000, address};
  endfunction

  task automatic wait_response(int beats);
    int target = response_beats + beats;
    int waited = 0;

    while (response_beats < target && waited < 100) begin
      next_edge();
      waited++;
    end
    if (response_beats < target) begin
      report("no response within 100 cycles");
    end
  endtask

  task automatic wait_ready();
    int waited = 0;

    while (cfg_in_ready !== 1'b1 && waited < 100) begin
      next_edge();
      waited++;
    end
  endtask

  // A burst of headers on every lane, all to one group
  int headers = 0;

  task automatic send_headers(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hdr_flow_label[lane*20 +: 20] = 20'($urandom);
        hdr_dst[lane*128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
        hdr_next_header[lane*8 +: 8] = (cycle % 2 == 0) ? 8'd41 : 8'd17;
        for (int word = 0; word < 12; word++) begin
          hdr_bytes[lane*384 + 32*word +: 32] = $urandom;
        end
        hdr_group[lane*10 +: 10] = GROUP;
      end
      hdr_valid = '1;
      headers += LANES;
      next_edge();
    end
    idle_inputs();
  endtask

  initial begin
    int reads;

    // Reset from time zero, for the minimum length
    rst_n = 1'b0;
    cfg_out_ready = 1'b1;
    scan_in = '0;
    idle_inputs();
    #(PERIOD / 4);
    repeat (RESET_EDGES) next_edge();
    rst_n = 1'b1;

    // Idle
    repeat (20) next_edge();

    // Register read of the seed, then group and member writes
    send_beat(packet_header(4'd2, 4'd0, 16'h0000), 1'b1);
    wait_response(2);
    wait_ready();
    send_beat(packet_header(4'd3, 4'd0, 16'(GROUP >> 1)), 1'b0);
    send_beat({32'h0, 5'h0, 1'b0, SIZE, BASE}, 1'b1);
    wait_ready();
    send_beat(packet_header(4'd5, 4'd0, 16'(BASE >> 2)), 1'b0);
    send_beat({7'h0, 9'd2, 16'h1002, 7'h0, 9'd1, 16'h1001}, 1'b0);
    send_beat({7'h0, 9'd4, 16'h1004, 7'h0, 9'd3, 16'h1003}, 1'b1);
    wait_ready();

    // Headers, some idle cycles, then a group read and a member read
    data_checked = 1'b1;
    send_headers(6);
    repeat (10) next_edge();
    send_headers(3);
    repeat (20) next_edge();
    send_beat(packet_header(4'd4, 4'd1, 16'(GROUP >> 1)), 1'b1);
    wait_response(2);
    wait_ready();
    send_beat(packet_header(4'd6, 4'd2, 16'(BASE + 2)), 1'b1);
    wait_response(2);
    repeat (20) next_edge();

    reads = 3;
    $display("xcheck: %0d edges, %0d headers, %0d results, %0d response beats (%0d data), %0d errors",
             edge_count, headers, results, response_beats, response_data_beats, errors);
    if (results != headers) begin
      report($sformatf("%0d headers gave %0d results", headers, results));
    end
    if (response_beats != 2 * reads) begin
      report($sformatf("%0d reads gave %0d response beats", reads, response_beats));
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_EDGES * PERIOD);
    $display("XCHECK FAIL (no end after %0d edges)", WATCHDOG_EDGES);
    $finish;
  end

endmodule
