// Member index from the hash half and the group entry
module ecmp_member_index (
  input  logic [15:0] hash16,
  input  logic [12:0] base,
  input  logic [12:0] size,
  output logic [12:0] member
);

  logic [28:0] scaled;

  // The base sits above the 16 product bits that are dropped, so the multiplier's
  // partial products and the base reduce in one adder tree.
  assign scaled = 29'(hash16) * 29'(size) + {base, 16'h0000};
  assign member = scaled[28:16];

endmodule
