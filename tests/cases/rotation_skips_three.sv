// Access bench with the rotation counter skipping 3
module rotation_skips_three_tb;

  maardu_ecmp_access_tb bench ();

  // Bit 1 of the counter reads as 0 where it is incremented, so it runs 0, 1, 2, 1, 2 and never
  // reaches 3 again. The bench must fail.
  initial force bench.dut.u_crossbar.rotation_next =
    (bench.dut.u_crossbar.rotation == 2'd3) ? 2'd0 : {1'b0, bench.dut.u_crossbar.rotation[0]} + 2'd1;

endmodule
