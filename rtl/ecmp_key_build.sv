// Port select and 444-bit flow key
module ecmp_key_build (
  input  logic [127:0] shifted_destination,
  input  logic [19:0]  flow_label,
  input  logic [127:0] inner_source,
  input  logic [127:0] inner_destination,
  input  logic [7:0]   protocol,
  input  logic [383:0] header_bytes,
  input  logic [11:0]  port_select,
  output logic [443:0] key
);

  logic [31:0] ports;

  // Source and destination port, one-hot by 4-byte position
  always_comb begin
    ports = '0;
    for (int position = 0; position < 12; position++) begin
      ports = ports | ({32{port_select[position]}} & header_bytes[383 - 32 * position -: 32]);
    end
  end

  assign key = {shifted_destination, flow_label, inner_source, inner_destination, protocol, ports};

endmodule
