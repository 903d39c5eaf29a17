// Member index from the sum and carry of the H7 register, modulo 8192
module ecmp_member_resolve (
  input  logic [28:0] sum,
  input  logic [28:0] carry,
  output logic [12:0] member
);

  logic [28:0] total;

  assign total = sum + carry;
  assign member = total[28:16];

endmodule
