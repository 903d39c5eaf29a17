// Locator block compares for one lane: which enabled blocks match the destination
module ecmp_locator_compare (
  input  logic [63:0]       destination,
  input  logic [15:0][63:0] locator_prefix,
  input  logic [15:0]       locator_enable,
  input  logic [15:0][1:0]  locator_length,
  output logic [15:0]       block_hit
);

  logic [15:0][3:0] unit_equal;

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

endmodule
