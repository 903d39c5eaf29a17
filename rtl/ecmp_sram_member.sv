// Member table macro, 256 words of 128 bits
module ecmp_sram_member (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The chip enable is held off in scan shift, so shifting never writes a table.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
