// Picks the inner source, destination and protocol out of the 48 header bytes and finds the
// transport ports. The inner header starts at an 8-byte aligned offset, one-hot for 0, 8, .., 40
// and all zero when it lies at byte 48 or beyond. A field's candidate offsets are listed only
// where the whole field fits in the 48 bytes, so an absent field selects nothing and reads as zero.
module ecmp_inner_select (
  input  logic [383:0]  header_bytes,
  input  logic          inner_ipv6,
  input  logic          inner_ipv4,
  input  logic          inner_transport,
  input  logic [5:0]    offset_select,
  input  logic [7:0]    transport_protocol,
  output logic [127:0]  inner_source,
  output logic [127:0]  inner_destination,
  output logic [7:0]    protocol,
  output logic [11:0]   port_select
);

  localparam int BYTES = 48;
  localparam int OFFSETS = 6;
  localparam int PORT_POSITIONS = 12;
  localparam logic [15:0] MAPPED_MARK = 16'hffff;

  function automatic logic [7:0] byte_at(logic [383:0] bytes, int index);
    return bytes[383 - 8 * index -: 8];
  endfunction

  function automatic logic [3:0] length_at(logic [383:0] bytes, int index);
    return bytes[379 - 8 * index -: 4];
  endfunction

  // MF or a fragment offset
  function automatic logic fragment_at(logic [383:0] bytes, int index);
    return |bytes[381 - 8 * (index + 6) -: 14];
  endfunction

  function automatic logic carries_ports(logic [7:0] value);
    return (value == 8'd6) | (value == 8'd17) | (value == 8'd132);
  endfunction

  logic [7:0]   ipv6_protocol;
  logic [127:0] ipv6_source;
  logic [127:0] ipv6_destination;
  logic         ipv6_ports;

  logic [3:0]   ipv4_length;
  logic         ipv4_fragment;
  logic [7:0]   ipv4_protocol;
  logic         ipv4_protocol_present;
  logic [31:0]  ipv4_source;
  logic         ipv4_source_present;
  logic [31:0]  ipv4_destination;
  logic         ipv4_destination_present;
  logic [11:0]  ipv4_position;
  logic         ipv4_ports;

  logic [11:0]  transport_position;

  // IPv6 fields
  always_comb begin
    ipv6_protocol = '0;
    ipv6_source = '0;
    ipv6_destination = '0;
    for (int offset = 0; 8 * offset + 6 < BYTES; offset++) begin
      ipv6_protocol = ipv6_protocol | ({8{offset_select[offset]}} & byte_at(header_bytes, 8 * offset + 6));
    end
    for (int offset = 0; 8 * offset + 23 < BYTES; offset++) begin
      ipv6_source = ipv6_source | ({128{offset_select[offset]}} & header_bytes[383 - 8 * (8 * offset + 8) -: 128]);
    end
    for (int offset = 0; 8 * offset + 39 < BYTES; offset++) begin
      ipv6_destination = ipv6_destination | ({128{offset_select[offset]}} & header_bytes[383 - 8 * (8 * offset + 24) -: 128]);
    end
  end

  // Ports right after a fixed IPv6 header fit only behind offset 0
  assign ipv6_ports = offset_select[0] & carries_ports(ipv6_protocol);

  // IPv4 fields
  always_comb begin
    ipv4_length = '0;
    ipv4_fragment = 1'b0;
    ipv4_protocol = '0;
    ipv4_protocol_present = 1'b0;
    ipv4_source = '0;
    ipv4_source_present = 1'b0;
    ipv4_destination = '0;
    ipv4_destination_present = 1'b0;
    for (int offset = 0; 8 * offset + 7 < BYTES; offset++) begin
      ipv4_length = ipv4_length | ({4{offset_select[offset]}} & length_at(header_bytes, 8 * offset));
      ipv4_fragment = ipv4_fragment | (offset_select[offset] & fragment_at(header_bytes, 8 * offset));
    end
    for (int offset = 0; 8 * offset + 9 < BYTES; offset++) begin
      ipv4_protocol = ipv4_protocol | ({8{offset_select[offset]}} & byte_at(header_bytes, 8 * offset + 9));
      ipv4_protocol_present = ipv4_protocol_present | offset_select[offset];
    end
    for (int offset = 0; 8 * offset + 15 < BYTES; offset++) begin
      ipv4_source = ipv4_source | ({32{offset_select[offset]}} & header_bytes[383 - 8 * (8 * offset + 12) -: 32]);
      ipv4_source_present = ipv4_source_present | offset_select[offset];
    end
    for (int offset = 0; 8 * offset + 19 < BYTES; offset++) begin
      ipv4_destination = ipv4_destination | ({32{offset_select[offset]}} & header_bytes[383 - 8 * (8 * offset + 16) -: 32]);
      ipv4_destination_present = ipv4_destination_present | offset_select[offset];
    end
  end

  // IPv4 transport position, offset plus IHL words, decoded without an adder
  always_comb begin
    ipv4_position = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int length = 5; length < 16; length++) begin
        if (2 * offset + length < PORT_POSITIONS) begin
          ipv4_position[2 * offset + length] = ipv4_position[2 * offset + length] | (offset_select[offset] & (ipv4_length == 4'(length)));
        end
      end
    end
  end

  assign ipv4_ports = ipv4_protocol_present & carries_ports(ipv4_protocol) & !ipv4_fragment;

  // Transport header at the inner offset itself
  always_comb begin
    transport_position = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      transport_position[2 * offset] = offset_select[offset];
    end
  end

  // Fields by inner header type
  always_comb begin
    inner_source = '0;
    inner_destination = '0;
    protocol = '0;
    port_select = '0;
    if (inner_ipv6) begin
      inner_source = ipv6_source;
      inner_destination = ipv6_destination;
      protocol = ipv6_protocol;
      port_select[10] = ipv6_ports;
    end
    if (inner_ipv4) begin
      inner_source = ipv4_source_present ? {80'd0, MAPPED_MARK, ipv4_source} : 128'd0;
      inner_destination = ipv4_destination_present ? {80'd0, MAPPED_MARK, ipv4_destination} : 128'd0;
      protocol = ipv4_protocol;
      port_select = ipv4_ports ? ipv4_position : 12'd0;
    end
    if (inner_transport) begin
      protocol = transport_protocol;
      port_select = transport_position;
    end
  end

endmodule
