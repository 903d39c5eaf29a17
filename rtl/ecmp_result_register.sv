// Result register of one lane (H13), beside the east pins
module ecmp_result_register (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        return_valid,
  input  logic [12:0] return_member,
  input  logic [15:0] return_hash,
  input  logic [31:0] return_entry,

  output logic        res_valid,
  output logic [15:0] res_next_hop,
  output logic [8:0]  res_port,
  output logic [12:0] res_member,
  output logic [15:0] res_hash
);

  logic result_enable;
  logic result_clock;

  // A return that reset cuts off never reaches the result fields, so they keep the last result.
  assign result_enable = return_valid & reset_n;

  ecmp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= return_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    res_next_hop <= return_entry[15:0];
    res_port <= return_entry[24:16];
    res_member <= return_member;
    res_hash <= return_hash;
  end

endmodule
