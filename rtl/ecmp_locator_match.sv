// Locator block match for one lane
module ecmp_locator_match (
  input  logic [63:0]       destination,
  input  logic [15:0][63:0] locator_prefix,
  input  logic [15:0]       locator_enable,
  input  logic [15:0][1:0]  locator_length,
  output logic              block_match,
  output logic [1:0]        block_length
);

  logic [15:0][3:0] unit_equal;
  logic [15:0]      block_hit;
  logic [15:0]      block_first;

  // Unit compares
  always_comb begin
    for (int block = 0; block < 16; block++) begin
      for (int unit = 0; unit < 4; unit++) begin
        unit_equal[block][unit] = destination[63 - 16 * unit -: 16] == locator_prefix[block][63 - 16 * unit -: 16];
      end
    end
  end

  // Length masks
  always_comb begin
    for (int block = 0; block < 16; block++) begin
      block_hit[block] = locator_enable[block]
                       & unit_equal[block][0]
                       & (unit_equal[block][1] | (locator_length[block] < 2'd1))
                       & (unit_equal[block][2] | (locator_length[block] < 2'd2))
                       & (unit_equal[block][3] | (locator_length[block] < 2'd3));
    end
  end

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
      block_length = block_length | ({2{block_first[block]}} & locator_length[block]);
    end
  end

endmodule
