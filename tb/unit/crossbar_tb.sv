// Unit test of ecmp_crossbar with 2, 3 and 4 lanes, behind it the result registers
module crossbar_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic reset_n;

  crossbar_harness #(.LANES(2), .SEED(32'h0000_1111)) u_lanes_2 (.clk(clk), .reset_n(reset_n));
  crossbar_harness #(.LANES(3), .SEED(32'h0002_2222)) u_lanes_3 (.clk(clk), .reset_n(reset_n));
  crossbar_harness #(.LANES(4), .SEED(32'h0033_3333)) u_lanes_4 (.clk(clk), .reset_n(reset_n));

  initial begin
    int errors;
    reset_n = 1'b0;
    repeat (8) @(posedge clk);
    #1 reset_n = 1'b1;
    repeat (1500) @(posedge clk);
    #1 reset_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 reset_n = 1'b1;
    repeat (1500) @(posedge clk);
    #1;
    errors = u_lanes_2.errors + u_lanes_3.errors + u_lanes_4.errors;
    $display("lanes 2: %0d results, %0d pairings; lanes 3: %0d, %0d; lanes 4: %0d, %0d; errors %0d",
             u_lanes_2.results_checked, u_lanes_2.pairings_checked, u_lanes_3.results_checked,
             u_lanes_3.pairings_checked, u_lanes_4.results_checked, u_lanes_4.pairings_checked, errors);
    if (errors == 0 && u_lanes_2.results_checked > 3000 && u_lanes_3.results_checked > 4500
        && u_lanes_4.results_checked > 6000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule

// Entry that every bank group copy holds for a member index
function automatic logic [31:0] crossbar_entry_of(logic [12:0] member);
  return {member[6:0], ~member, 12'(member * 3)};
endfunction

// Bank group stand-in with the request at H9, a macro stage at H10 and the tagged entry at H11.
// Like the real one, it keeps its last tag and entry in a cycle without a request.
module crossbar_bank_model (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request_valid,
  input  logic [12:0] request_member,
  input  logic [1:0]  request_lane,
  output logic        return_valid,
  output logic [1:0]  return_lane,
  output logic [31:0] return_entry
);

  logic        valid_h9;
  logic        valid_h10;
  logic [12:0] member_h9;
  logic [12:0] member_h10;
  logic [1:0]  lane_h9;
  logic [1:0]  lane_h10;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_h9 <= 1'b0;
      valid_h10 <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      valid_h9 <= request_valid;
      valid_h10 <= valid_h9;
      return_valid <= valid_h10;
    end
    member_h9 <= request_member;
    member_h10 <= member_h9;
    lane_h9 <= request_lane;
    lane_h10 <= lane_h9;
    if (valid_h10) begin
      return_lane <= lane_h10;
      return_entry <= crossbar_entry_of(member_h10);
    end
  end

endmodule

// One crossbar with its bank groups, result registers, stimulus and scoreboard
module crossbar_harness #(
  parameter int LANES = 4,
  parameter int unsigned SEED = 1
) (
  input logic clk,
  input logic reset_n
);

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][12:0] lane_member;
  logic [LANES-1:0][15:0] lane_hash;
  logic [LANES-1:0]       bank_valid;
  logic [LANES-1:0][12:0] bank_member;
  logic [LANES-1:0][1:0]  bank_lane;
  logic [LANES-1:0]       bank_return_valid;
  logic [LANES-1:0][1:0]  bank_return_lane;
  logic [LANES-1:0][31:0] bank_return_entry;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][12:0] result_member;
  logic [LANES-1:0][15:0] result_hash;
  logic [LANES-1:0][31:0] result_entry;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][15:0] res_next_hop;
  logic [LANES-1:0][8:0]  res_port;
  logic [LANES-1:0][12:0] res_member;
  logic [LANES-1:0][15:0] res_hash;

  int errors = 0;
  int results_checked = 0;
  int pairings_checked = 0;

  ecmp_crossbar #(.LANES(LANES)) u_crossbar (
    .clk               (clk),
    .reset_n           (reset_n),
    .lane_valid        (lane_valid),
    .lane_member       (lane_member),
    .lane_hash         (lane_hash),
    .bank_valid        (bank_valid),
    .bank_member       (bank_member),
    .bank_lane         (bank_lane),
    .bank_return_valid (bank_return_valid),
    .bank_return_lane  (bank_return_lane),
    .bank_return_entry (bank_return_entry),
    .result_valid      (result_valid),
    .result_member     (result_member),
    .result_hash       (result_hash),
    .result_entry      (result_entry)
  );

  for (genvar g = 0; g < LANES; g++) begin : g_bank
    crossbar_bank_model u_bank (
      .clk            (clk),
      .reset_n        (reset_n),
      .request_valid  (bank_valid[g]),
      .request_member (bank_member[g]),
      .request_lane   (bank_lane[g]),
      .return_valid   (bank_return_valid[g]),
      .return_lane    (bank_return_lane[g]),
      .return_entry   (bank_return_entry[g])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ecmp_result_register u_result (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (1'b0),
      .return_valid  (result_valid[l]),
      .return_member (result_member[l]),
      .return_hash   (result_hash[l]),
      .return_entry  (result_entry[l]),
      .res_valid     (res_valid[l]),
      .res_next_hop  (res_next_hop[l]),
      .res_port      (res_port[l]),
      .res_member    (res_member[l]),
      .res_hash      (res_hash[l])
    );
  end

  // Stimulus
  int unsigned seed = SEED;

  function automatic int unsigned next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  initial begin
    lane_valid = '0;
    lane_member = '0;
    lane_hash = '0;
    forever begin
      @(posedge clk);
      #1;
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] = (next_random() % 8) != 0;
        lane_member[l] = 13'(next_random());
        lane_hash[l] = 16'(next_random());
      end
    end
  end

  // Scoreboard, which sees every signal as it stood in the cycle that ends at this edge
  int                     edge_count = 0;
  int                     rotation = 0;
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][12:0] request_member;
  logic                   expected_valid [8][LANES];
  logic [12:0]            expected_member [8][LANES];
  logic [15:0]            expected_hash [8][LANES];
  logic                   last_known [LANES];
  logic [12:0]            last_member [LANES];
  logic [15:0]            last_hash [LANES];

  initial begin
    request_valid = '0;
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < LANES; l++) begin
        expected_valid[s][l] = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      last_known[l] = 1'b0;
    end
  end

  always @(posedge clk) begin
    int slot;
    int final_slot;
    slot = edge_count % 8;
    final_slot = (edge_count + 7) % 8;

    // Pairing in this cycle, from the lane request registers loaded at the last edge
    if (edge_count >= 4) begin
      for (int group = 0; group < LANES; group++) begin
        int lane;
        lane = (group - rotation + LANES) % LANES;
        pairings_checked++;
        if (bank_lane[group] !== 2'(lane) || bank_valid[group] !== request_valid[lane]
            || (request_valid[lane] && bank_member[group] !== request_member[lane])) begin
          $display("ERROR lanes %0d edge %0d bank group %0d has lane %0d valid %b member %h, expected lane %0d %b %h",
                   LANES, edge_count, group, bank_lane[group], bank_valid[group], bank_member[group], lane,
                   request_valid[lane], request_member[lane]);
          errors++;
        end
      end
    end

    // Lane return register (H12), four edges after the request register
    if (edge_count >= 4) begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] !== expected_valid[slot][l]) begin
          $display("ERROR lanes %0d edge %0d lane %0d result_valid %b expected %b", LANES, edge_count, l,
                   result_valid[l], expected_valid[slot][l]);
          errors++;
        end else if (expected_valid[slot][l]) begin
          results_checked++;
          if (result_member[l] !== expected_member[slot][l] || result_hash[l] !== expected_hash[slot][l]
              || result_entry[l] !== crossbar_entry_of(expected_member[slot][l])) begin
            $display("ERROR lanes %0d edge %0d lane %0d result %h %h %h expected %h %h %h", LANES, edge_count, l,
                     result_member[l], result_hash[l], result_entry[l], expected_member[slot][l],
                     expected_hash[slot][l], crossbar_entry_of(expected_member[slot][l]));
            errors++;
          end
        end
      end
    end

    // Result register (H13), holding the last result while res_valid is low
    if (edge_count >= 4) begin
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] entry;
        if (res_valid[l] !== expected_valid[final_slot][l]) begin
          $display("ERROR lanes %0d edge %0d lane %0d res_valid %b expected %b", LANES, edge_count, l,
                   res_valid[l], expected_valid[final_slot][l]);
          errors++;
        end
        if (expected_valid[final_slot][l]) begin
          last_known[l] = 1'b1;
          last_member[l] = expected_member[final_slot][l];
          last_hash[l] = expected_hash[final_slot][l];
        end
        entry = crossbar_entry_of(last_member[l]);
        if (last_known[l] && (res_member[l] !== last_member[l] || res_hash[l] !== last_hash[l]
                              || res_next_hop[l] !== entry[15:0] || res_port[l] !== entry[24:16])) begin
          $display("ERROR lanes %0d edge %0d lane %0d res %h %h %h %h expected %h %h %h %h", LANES, edge_count, l,
                   res_member[l], res_hash[l], res_next_hop[l], res_port[l], last_member[l], last_hash[l],
                   entry[15:0], entry[24:16]);
          errors++;
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      expected_valid[final_slot][l] = 1'b0;
    end

    // Reset clears every valid bit and the rotation at this edge
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        if (s != final_slot) begin
          for (int l = 0; l < LANES; l++) begin
            expected_valid[s][l] = 1'b0;
          end
        end
      end
    end

    // Requests registered at this edge (H8) return at the fourth edge and leave at the fifth
    for (int l = 0; l < LANES; l++) begin
      expected_valid[(edge_count + 5) % 8][l] = reset_n && lane_valid[l];
      expected_member[(edge_count + 5) % 8][l] = lane_member[l];
      expected_hash[(edge_count + 5) % 8][l] = lane_hash[l];
    end
    request_valid = reset_n ? lane_valid : '0;
    request_member = lane_member;
    rotation = reset_n ? (rotation + 1) % LANES : 0;

    edge_count++;
  end

endmodule
