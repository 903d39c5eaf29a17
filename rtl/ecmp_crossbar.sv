// The crossbar pairs each lane's request register (H8) with one bank group, rotating the pairing
// in every cycle, and brings each entry back to its lane at H12 by the lane tag that travelled with
// the request. Member index and hash wait beside the access in a four-stage delay line, so the
// lane return register holds them together with the entry.
module ecmp_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][12:0] lane_member,
  input  logic [LANES-1:0][15:0] lane_hash,

  output logic [LANES-1:0]       bank_valid,
  output logic [LANES-1:0][12:0] bank_member,
  output logic [LANES-1:0][1:0]  bank_lane,

  input  logic [LANES-1:0]       bank_return_valid,
  input  logic [LANES-1:0][1:0]  bank_return_lane,
  input  logic [LANES-1:0][31:0] bank_return_entry,

  output logic [LANES-1:0]       result_valid,
  output logic [LANES-1:0][12:0] result_member,
  output logic [LANES-1:0][15:0] result_hash,
  output logic [LANES-1:0][31:0] result_entry
);

  // Rotation with a lane select and lane tag per bank group
  //
  // The pairing has registers of its own, so that only an AND-OR lies between the H8 registers
  // and the long wires to the bank groups.
  logic [1:0]                  rotation;
  logic [1:0]                  rotation_next;
  logic [LANES-1:0][LANES-1:0] pairing;
  logic [LANES-1:0][1:0]       pairing_lane;

  assign rotation_next = (rotation == 2'(LANES - 1)) ? 2'd0 : rotation + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 2'd0;
      for (int group = 0; group < LANES; group++) begin
        pairing[group] <= LANES'(1 << group);
        pairing_lane[group] <= 2'(group);
      end
    end else begin
      rotation <= rotation_next;
      for (int group = 0; group < LANES; group++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pairing[group][lane] <= rotation_next == 2'((group - lane + LANES) % LANES);
          if (rotation_next == 2'((group - lane + LANES) % LANES)) begin
            pairing_lane[group] <= 2'(lane);
          end
        end
      end
    end
  end

  // Lane request register (H8)
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][12:0] request_member;
  logic [LANES-1:0][15:0] request_hash;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_member <= lane_member;
    request_hash <= lane_hash;
  end

  // Pairing, bank group (l + r) mod LANES serves lane l
  always_comb begin
    for (int group = 0; group < LANES; group++) begin
      bank_valid[group] = 1'b0;
      bank_member[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_valid[group] = bank_valid[group] | (pairing[group][lane] & request_valid[lane]);
        bank_member[group] = bank_member[group] | ({13{pairing[group][lane]}} & request_member[lane]);
      end
    end
  end

  assign bank_lane = pairing_lane;

  // Member and hash beside the access (H9 to H11)
  logic [LANES-1:0][12:0] member_h9;
  logic [LANES-1:0][12:0] member_h10;
  logic [LANES-1:0][12:0] member_h11;
  logic [LANES-1:0][15:0] hash_h9;
  logic [LANES-1:0][15:0] hash_h10;
  logic [LANES-1:0][15:0] hash_h11;

  always_ff @(posedge clk) begin
    member_h9 <= request_member;
    member_h10 <= member_h9;
    member_h11 <= member_h10;
    hash_h9 <= request_hash;
    hash_h10 <= hash_h9;
    hash_h11 <= hash_h10;
  end

  // Return multiplexer
  logic [LANES-1:0]       return_valid;
  logic [LANES-1:0][31:0] return_entry;
  logic                   tag_match;

  always_comb begin
    tag_match = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      return_valid[lane] = 1'b0;
      return_entry[lane] = '0;
      for (int group = 0; group < LANES; group++) begin
        tag_match = bank_return_valid[group] & (bank_return_lane[group] == 2'(lane));
        return_valid[lane] = return_valid[lane] | tag_match;
        return_entry[lane] = return_entry[lane] | ({32{tag_match}} & bank_return_entry[group]);
      end
    end
  end

  // Lane return register (H12)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_member <= member_h11;
    result_hash <= hash_h11;
    result_entry <= return_entry;
  end

endmodule
