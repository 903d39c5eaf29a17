// The hold bench with one bank group's hold valid flop stuck at 0 (mutant 94 of the seed 11
// draw had it in bank group 1). The hold bench must fail with any BANK from 0 to 3.
module hold_valid_stuck_tb #(
  parameter int BANK = 1
);

  maardu_ecmp_hold_tb bench ();

  for (genvar bank = 0; bank < 4; bank++) begin : g_fault
    if (bank == BANK) begin : g_stuck
      initial force bench.dut.g_bank[bank].u_bank_group.hold_valid = 1'b0;
    end
  end

endmodule
