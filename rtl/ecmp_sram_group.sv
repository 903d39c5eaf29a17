// Group table macro, 256 words of 64 bits
module ecmp_sram_group (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The chip enable is held off in scan shift, so shifting never writes a table.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
