// The locator bench with one lane's IPv4 fragment test blind to one flag bit at one offset
module fragment_bit_lost_tb #(
  parameter int LANE = 0,
  parameter int OFFSET = 2,
  parameter int BIT = 8
);

  maardu_ecmp_locator_tb bench ();

  // OFFSET counts 8-byte steps from byte 0; BIT counts the 14 MF and fragment offset bits up from
  // offset bit 0, so 13 is MF
  function automatic logic fragment_without_bit(logic [383:0] bytes, logic [5:0] offset_select);
    logic [13:0] flags;
    logic        fragment;
    fragment = 1'b0;
    for (int offset = 0; offset < 6; offset++) begin
      flags = bytes[381 - 8 * (8 * offset + 6) -: 14];
      if (offset == OFFSET) begin
        flags[BIT] = 1'b0;
      end
      fragment = fragment | (offset_select[offset] & (|flags));
    end
    return fragment;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_fault
    if (lane == LANE) begin : g_lost
      logic fragment;

      assign fragment = fragment_without_bit(bench.dut.g_lane[lane].u_lane.u_inner_select.header_bytes,
                                             bench.dut.g_lane[lane].u_lane.u_inner_select.offset_select);

      initial force bench.dut.g_lane[lane].u_lane.u_inner_select.ipv4_fragment = fragment;
    end
  end

endmodule
