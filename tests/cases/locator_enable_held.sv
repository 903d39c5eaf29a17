// The locator bench with one lane's copy of the locator block enables kept through reset
module locator_enable_held_tb #(
  parameter int LANE = 3
);

  maardu_ecmp_locator_tb bench ();

  for (genvar lane = 0; lane < 4; lane++) begin : g_fault
    if (lane == LANE) begin : g_held
      wire        clk = bench.dut.g_lane[lane].u_registers.clk;
      wire        write = bench.dut.g_lane[lane].u_registers.write;
      wire [7:0]  address = bench.dut.g_lane[lane].u_registers.address;
      wire [63:0] data = bench.dut.g_lane[lane].u_registers.write_data;

      // The enables follow LOC_CONTROL writes and nothing else. They start at zero, as two-state
      // registers do, so the first reset hides the fault and only the reset after the blocks
      // were enabled can show it.
      logic [15:0] held_enable = '0;

      always @(posedge clk) begin
        if (write && address[7:5] == 3'b001 && address[0]) begin
          held_enable[address[4:1]] <= data[0];
        end
      end

      initial force bench.dut.g_lane[lane].u_registers.locator_enable = held_enable;
    end
  end

endmodule
