// Micro-SID shift of the destination behind the matched locator block
module ecmp_destination_shift (
  input  logic [127:0] destination,
  input  logic         block_match,
  input  logic [1:0]   block_length,
  output logic [127:0] shifted
);

  logic [143:0] padded;
  logic [7:0]   unit_kept;

  assign padded = {destination, 16'h0000};

  // Units inside the block stay, the rest move up by one unit
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      unit_kept[unit] = !block_match || (unit <= 32'(block_length));
      shifted[127 - 16 * unit -: 16] = unit_kept[unit] ? padded[143 - 16 * unit -: 16] : padded[127 - 16 * unit -: 16];
    end
  end

endmodule
