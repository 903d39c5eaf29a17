// Member index from the hash half and the group entry, as a sum and a carry.
// The size arrives as seven radix-4 Booth digits, so the product is seven rows of the
// hash, each shifted, doubled or negated, with one row of negation carries and the base
// placed above the 16 product bits that are dropped. Four levels of 3:2 compressors
// reduce the nine rows, and the carry-propagate add is left to the wire towards the
// crossbar (ecmp_member_resolve), because the whole sum does not fit the H7 stage.
module ecmp_member_index (
  input  logic [15:0] hash16,
  input  logic [12:0] base,
  input  logic [6:0]  digit_one,
  input  logic [6:0]  digit_two,
  input  logic [6:0]  digit_negative,
  output logic [28:0] sum,
  output logic [28:0] carry
);

  localparam int WIDTH = 29;
  localparam int ROWS0 = 9;
  localparam int ROWS1 = 2 * (ROWS0 / 3) + ROWS0 % 3;
  localparam int ROWS2 = 2 * (ROWS1 / 3) + ROWS1 % 3;
  localparam int ROWS3 = 2 * (ROWS2 / 3) + ROWS2 % 3;
  localparam int ROWS4 = 2 * (ROWS3 / 3) + ROWS3 % 3;

  logic [ROWS0-1:0][WIDTH-1:0] level0;
  logic [ROWS1-1:0][WIDTH-1:0] level1;
  logic [ROWS2-1:0][WIDTH-1:0] level2;
  logic [ROWS3-1:0][WIDTH-1:0] level3;
  logic [ROWS4-1:0][WIDTH-1:0] level4;
  logic [WIDTH-1:0]            negation;

  // Booth rows: a negative digit adds the complement here and a one at the row's lowest bit
  for (genvar digit = 0; digit < 7; digit++) begin : g_row
    logic [16:0]      magnitude;
    logic [WIDTH-1:0] extended;

    assign magnitude = ({17{digit_one[digit]}} & {1'b0, hash16}) | ({17{digit_two[digit]}} & {hash16, 1'b0});
    assign extended = {{(WIDTH - 17){digit_negative[digit]}}, magnitude ^ {17{digit_negative[digit]}}};
    assign level0[digit] = extended << (2 * digit);
    assign negation[2 * digit] = digit_negative[digit];
    assign negation[2 * digit + 1] = 1'b0;
  end
  assign negation[WIDTH-1:14] = '0;
  assign level0[7] = negation;
  assign level0[8] = {base, 16'h0000};

  // Compressor levels
  ecmp_carry_save_level #(.WIDTH(WIDTH), .IN_ROWS(ROWS0)) u_level1 (.rows_in(level0), .rows_out(level1));
  ecmp_carry_save_level #(.WIDTH(WIDTH), .IN_ROWS(ROWS1)) u_level2 (.rows_in(level1), .rows_out(level2));
  ecmp_carry_save_level #(.WIDTH(WIDTH), .IN_ROWS(ROWS2)) u_level3 (.rows_in(level2), .rows_out(level3));
  ecmp_carry_save_level #(.WIDTH(WIDTH), .IN_ROWS(ROWS3)) u_level4 (.rows_in(level3), .rows_out(level4));

  assign sum = level4[0];
  assign carry = level4[1];

endmodule
