// The locator bench with one lane's block priority blind to one lower block
module locator_pair_first_tb #(
  parameter int LANE = 0,
  parameter int UPPER = 1,
  parameter int LOWER = 0
);

  maardu_ecmp_locator_tb bench ();

  // When blocks LOWER and UPPER both match, both count as first and their length codes are ORed
  function automatic logic [15:0] first_without_term(logic [15:0] hit);
    logic [15:0] first;
    for (int block = 0; block < 16; block++) begin
      first[block] = hit[block];
      for (int lower = 0; lower < block; lower++) begin
        if (!(block == UPPER && lower == LOWER)) begin
          first[block] = first[block] & ~hit[lower];
        end
      end
    end
    return first;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_fault
    if (lane == LANE) begin : g_blind
      logic [15:0] first;

      assign first = first_without_term(bench.dut.g_lane[lane].u_lane.u_locator_match.block_hit);

      initial force bench.dut.g_lane[lane].u_lane.u_locator_match.block_first = first;
    end
  end

endmodule
