// Scan shift through every chain of a stitched netlist, from an unknown start state
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths and a probe on every listed flop, written from the chain list
  `include "scan_chain_map.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 64;
  localparam int CYCLES = LONGEST + WINDOW;
  localparam int REPORTED = 20;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  maardu_ecmp dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hdr_valid       ('0),
    .hdr_flow_label  ('0),
    .hdr_dst         ('0),
    .hdr_next_header ('0),
    .hdr_bytes       ('0),
    .hdr_group       ('0),
    .res_valid       (),
    .res_next_hop    (),
    .res_port        (),
    .res_member      (),
    .res_hash        (),
    .cfg_in_valid    (1'b0),
    .cfg_in_ready    (),
    .cfg_in_data     ('0),
    .cfg_in_last     (1'b0),
    .cfg_out_valid   (),
    .cfg_out_ready   (1'b0),
    .cfg_out_data    (),
    .cfg_out_last    (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Stream: one xorshift generator per chain, so every chain carries its own sequence
  logic [CHAINS-1:0] stream [CYCLES];

  task automatic make_stream();
    logic [31:0] state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stream[cycle][chain] = state[chain][31];
      end
    end
  endtask

  // Names of the listed flops, for the messages
  string flop_name [CHAINS][LONGEST];

  task automatic read_names();
    string path;
    int    file;
    int    chain;
    int    position;
    string name;

    if (!$value$plusargs("chains=%s", path)) begin
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      return;
    end
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      if (chain < CHAINS && position < LONGEST) begin
        flop_name[chain][position] = name;
      end
    end
    $fclose(file);
  endtask

  int errors = 0;
  int edge_number = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORTED) begin
      $display("edge %0d: %s", edge_number, message);
    end
  endfunction

  // After edge t, flop p of a chain holds stream bit t-1-p, inverted once per flop
  // it has passed (p + 1 times), and scan_out shows flop L-1.
  task automatic check_outputs(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = chain_length(chain);
      logic expected;

      if (edge_count < length) begin
        if (scan_out[chain] !== 1'bx) begin
          report($sformatf("scan_out[%0d] is %b before its %0d flops have filled", chain, scan_out[chain], length));
        end
      end else begin
        expected = stream[edge_count - length][chain] ^ length[0];
        if (scan_out[chain] !== expected) begin
          report($sformatf("scan_out[%0d] is %b, expected %b (chain of %0d flops)", chain, scan_out[chain], expected, length));
        end
      end
    end
  endtask

  task automatic check_flops(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        logic expected;

        expected = stream[edge_count - 1 - position][chain] ^ !position[0];
        if (flop_qn[chain][position] !== expected) begin
          report($sformatf("chain %0d position %0d (%s) holds %b, expected %b", chain, position,
                           flop_name[chain][position], flop_qn[chain][position], expected));
        end
      end
    end
  endtask

  initial begin
    int checked_flops;

    checked_flops = 0;
    make_stream();
    read_names();
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d cycles at %0.1f ns", CHAINS, FLOPS, LONGEST,
             CYCLES, PERIOD);
    scan_in = stream[0];

    for (int edge_count = 1; edge_count < CYCLES; edge_count++) begin
      @(posedge clk);
      edge_number = edge_count;
      #(PERIOD / 4);
      scan_in = stream[edge_count];
      #(PERIOD / 2);
      check_outputs(edge_count);
      if (edge_count >= LONGEST) begin
        check_flops(edge_count);
        checked_flops += FLOPS;
      end
    end

    $display("scan_out checked at %0d edges on every chain; %0d flop states checked", CYCLES - 1, checked_flops);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
