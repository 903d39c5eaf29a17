// Outer Next Header and Segment Routing Header decode
module ecmp_header_decode (
  input  logic [7:0] next_header,
  input  logic [7:0] srh_next_header,
  input  logic [7:0] routing_type,
  output logic       inner_ipv6,
  output logic       inner_ipv4,
  output logic       inner_transport,
  output logic       inner_after_srh,
  output logic [7:0] transport_protocol
);

  localparam logic [7:0] IPV4 = 8'd4;
  localparam logic [7:0] TCP = 8'd6;
  localparam logic [7:0] UDP = 8'd17;
  localparam logic [7:0] IPV6 = 8'd41;
  localparam logic [7:0] ROUTING = 8'd43;
  localparam logic [7:0] SCTP = 8'd132;
  localparam logic [7:0] SEGMENT_ROUTING = 8'd4;

  logic       outer_transport;
  logic       srh_transport;
  logic [7:0] selected_header;

  // Header in front of the inner one
  assign inner_after_srh = (next_header == ROUTING) & (routing_type == SEGMENT_ROUTING);
  assign selected_header = inner_after_srh ? srh_next_header : next_header;

  // Inner header type
  assign inner_ipv6 = selected_header == IPV6;
  assign inner_ipv4 = selected_header == IPV4;
  assign outer_transport = (next_header == TCP) | (next_header == UDP) | (next_header == SCTP);
  assign srh_transport = (srh_next_header == TCP) | (srh_next_header == UDP) | (srh_next_header == SCTP);
  assign inner_transport = inner_after_srh ? srh_transport : outer_transport;
  assign transport_protocol = inner_transport ? selected_header : 8'd0;

endmodule
