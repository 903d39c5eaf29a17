// Reset tree: pin register, one early level and separate second-level copies
module ecmp_reset_tree #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              early_reset_n,
  output logic [COPIES-1:0] reset_n
);

  logic pin_reset_n;

  // Pin register
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  // Level 1
  always_ff @(posedge clk) begin
    early_reset_n <= pin_reset_n;
  end

  // Level 2, one flop per copy so each can be placed beside its loads
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      reset_n[copy] <= early_reset_n;
    end
  end

endmodule
