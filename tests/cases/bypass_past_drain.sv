// Access bench with one bank group's bypass kept at its drain edge
module bypass_past_drain_tb #(
  parameter int BANK = 0
);

  maardu_ecmp_access_tb bench ();

  // The pending match ignores the drain, so the lookup registered as the pending register drains
  // still takes the bypass and leaves the word hold empty. The bench must fail with any BANK.
  for (genvar bank = 0; bank < 4; bank++) begin : g_fault
    if (bank == BANK) begin : g_held
      initial force bench.dut.g_bank[bank].u_bank_group.request_pending_match =
        bench.dut.g_bank[bank].u_bank_group.write_load
          ? (bench.dut.g_bank[bank].u_bank_group.request_word == bench.dut.g_bank[bank].u_bank_group.write_address)
          : (bench.dut.g_bank[bank].u_bank_group.pending_valid
             & (bench.dut.g_bank[bank].u_bank_group.request_word == bench.dut.g_bank[bank].u_bank_group.pending_address));
    end
  end

endmodule
