// One level of 3:2 compressors over a stack of rows
module ecmp_carry_save_level #(
  parameter int WIDTH    = 29,
  parameter int IN_ROWS  = 3,
  parameter int OUT_ROWS = 2 * (IN_ROWS / 3) + IN_ROWS % 3
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int ADDERS = IN_ROWS / 3;

  // Full adders on every column of three rows; carries above the top bit are dropped
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-1:0] majority;

    assign first = rows_in[3 * adder];
    assign second = rows_in[3 * adder + 1];
    assign third = rows_in[3 * adder + 2];
    assign majority = (first & second) | (first & third) | (second & third);
    assign rows_out[2 * adder] = first ^ second ^ third;
    assign rows_out[2 * adder + 1] = {majority[WIDTH-2:0], 1'b0};
  end

  // Rows left over pass to the next level
  for (genvar row = 0; row < IN_ROWS % 3; row++) begin : g_pass
    assign rows_out[2 * ADDERS + row] = rows_in[3 * ADDERS + row];
  end

endmodule
