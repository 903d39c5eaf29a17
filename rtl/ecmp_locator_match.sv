// Locator block priority for one lane: the lowest matching block gives the length
module ecmp_locator_match (
  input  logic [15:0]      block_hit,
  input  logic [15:0][1:0] block_lengths,
  output logic             block_match,
  output logic [1:0]       block_length
);

  logic [15:0] block_first;

  // Lowest block wins
  always_comb begin
    for (int block = 0; block < 16; block++) begin
      block_first[block] = block_hit[block];
      for (int lower = 0; lower < block; lower++) begin
        block_first[block] = block_first[block] & ~block_hit[lower];
      end
    end
  end

  always_comb begin
    block_match = |block_hit;
    block_length = 2'd0;
    for (int block = 0; block < 16; block++) begin
      block_length = block_length | ({2{block_first[block]}} & block_lengths[block]);
    end
  end

endmodule
