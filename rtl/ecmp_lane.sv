// One lane's front end, from the header input register (H0) to the member index (H7). The header
// is matched against the locator blocks, its destination shifted and its inner header located, and
// the selected fields form the key, which is hashed in two CRC stages. The member index combines
// the hash with the group entry that the lane's group table copy returns at H2.
module ecmp_lane (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              hdr_valid,
  input  logic [19:0]       hdr_flow_label,
  input  logic [127:0]      hdr_dst,
  input  logic [7:0]        hdr_next_header,
  input  logic [383:0]      hdr_bytes,
  input  logic [9:0]        hdr_group,

  input  logic [31:0]       seed,
  input  logic [15:0][63:0] locator_prefix,
  input  logic [15:0]       locator_enable,
  input  logic [15:0][1:0]  locator_length,

  output logic              group_lookup_valid,
  output logic [9:0]        group_lookup_index,
  input  logic [31:0]       group_entry,

  output logic              member_valid,
  output logic [28:0]       member_sum,
  output logic [28:0]       member_carry,
  output logic [15:0]       member_hash
);

  localparam int ENTRY_BITS = 27;

  logic [6:0] stage_valid;

  logic         clock_h0;
  logic [127:0] destination_h0;
  logic [63:0]  match_destination_h0;
  logic [19:0]  flow_label_h0;
  logic [7:0]   next_header_h0;
  logic [383:0] bytes_h0;
  logic [9:0]   group_h0;

  logic [15:0]  block_hit;
  logic         inner_ipv6;
  logic         inner_ipv4;
  logic         inner_transport;
  logic         inner_after_srh;
  logic [7:0]   transport_protocol;

  logic         clock_h1;
  logic [127:0] destination_h1;
  logic [19:0]  flow_label_h1;
  logic [383:0] bytes_h1;
  logic [15:0]      block_hit_h1;
  logic [15:0][1:0] block_lengths_h1;
  logic             block_match;
  logic [1:0]       block_length;
  logic         inner_ipv6_h1;
  logic         inner_ipv4_h1;
  logic         inner_transport_h1;
  logic         inner_after_srh_h1;
  logic [4:0]   transport_protocol_h1;

  logic [127:0] shifted;
  logic [5:0]   offset_select;

  logic         clock_h2;
  logic [127:0] shifted_h2;
  logic [19:0]  flow_label_h2;
  logic [383:0] bytes_h2;
  logic         inner_ipv6_h2;
  logic         inner_ipv4_h2;
  logic         inner_transport_h2;
  logic [5:0]   offset_select_h2;
  logic [4:0]   transport_protocol_h2;

  logic [127:0] inner_source;
  logic [127:0] inner_destination;
  logic [7:0]   protocol;
  logic [11:0]  port_select;

  logic                  clock_h3;
  logic [127:0]          shifted_h3;
  logic [19:0]           flow_label_h3;
  logic [127:0]          inner_source_h3;
  logic [127:0]          inner_destination_h3;
  logic [7:0]            protocol_h3;
  logic [9:0]            port_select_h3;
  logic [383:0]          bytes_h3;
  logic [ENTRY_BITS-1:0] entry_h3;

  logic [443:0] key;

  logic                  clock_h4;
  logic [443:0]          key_h4;
  logic [ENTRY_BITS-1:0] entry_h4;

  logic                  clock_h5;
  logic [ENTRY_BITS-1:0] entry_h5;

  logic                  clock_h6;
  logic [15:0]           hash_h6;
  logic [12:0]           base_h6;
  logic [6:0]            digit_one;
  logic [6:0]            digit_two;
  logic [6:0]            digit_negative;
  logic [6:0]            digit_one_h6;
  logic [6:0]            digit_two_h6;
  logic [5:0]            digit_negative_h6;

  logic [28:0] sum;
  logic [28:0] carry;
  logic        clock_h7;
  logic [24:0] carry_h7;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      member_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], hdr_valid};
      member_valid <= stage_valid[6];
    end
  end

  // H0 input register
  ecmp_clock_gate u_gate_h0 (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_h0)
  );

  // The block compares take their own copy of the prefix half, so that the register can
  // stand beside the sixteen compares instead of at the pins.
  always_ff @(posedge clock_h0) begin
    destination_h0 <= hdr_dst;
    match_destination_h0 <= hdr_dst[127:64];
    flow_label_h0 <= hdr_flow_label;
    next_header_h0 <= hdr_next_header;
    bytes_h0 <= hdr_bytes;
    group_h0 <= hdr_group;
  end

  assign group_lookup_valid = stage_valid[0];
  assign group_lookup_index = group_h0;

  // H1 block compares and header decode. The lengths are sampled with the compares, and the
  // lowest matching block is picked at H2, where the shift has time to spare.
  ecmp_locator_compare u_locator_compare (
    .destination    (match_destination_h0),
    .locator_prefix (locator_prefix),
    .locator_enable (locator_enable),
    .locator_length (locator_length),
    .block_hit      (block_hit)
  );

  ecmp_header_decode u_header_decode (
    .next_header        (next_header_h0),
    .srh_next_header    (bytes_h0[383:376]),
    .routing_type       (bytes_h0[367:360]),
    .inner_ipv6         (inner_ipv6),
    .inner_ipv4         (inner_ipv4),
    .inner_transport    (inner_transport),
    .inner_after_srh    (inner_after_srh),
    .transport_protocol (transport_protocol)
  );

  ecmp_clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_h1)
  );

  // The transport protocol is 0, 6, 17 or 132, which leaves bits 3, 5 and 6 clear. Those bits
  // have no flop and go back in as zeros at the inner select.
  always_ff @(posedge clock_h1) begin
    destination_h1 <= destination_h0;
    flow_label_h1 <= flow_label_h0;
    bytes_h1 <= bytes_h0;
    block_hit_h1 <= block_hit;
    block_lengths_h1 <= locator_length;
    inner_ipv6_h1 <= inner_ipv6;
    inner_ipv4_h1 <= inner_ipv4;
    inner_transport_h1 <= inner_transport;
    inner_after_srh_h1 <= inner_after_srh;
    transport_protocol_h1 <= {transport_protocol[7], transport_protocol[4], transport_protocol[2:0]};
  end

  // H2 block priority, shift and inner offset
  ecmp_locator_match u_locator_match (
    .block_hit     (block_hit_h1),
    .block_lengths (block_lengths_h1),
    .block_match   (block_match),
    .block_length  (block_length)
  );

  ecmp_destination_shift u_destination_shift (
    .destination  (destination_h1),
    .block_match  (block_match),
    .block_length (block_length),
    .shifted      (shifted)
  );

  // The SRH spans (HdrExtLen + 1) * 8 bytes, HdrExtLen being byte 1. From HdrExtLen 5 on the
  // inner header starts beyond byte 47, so no offset bit is set.
  always_comb begin
    offset_select = '0;
    if (!inner_after_srh_h1) begin
      offset_select[0] = 1'b1;
    end
    for (int offset = 1; offset < 6; offset++) begin
      if (inner_after_srh_h1 && bytes_h1[375:368] == 8'(offset - 1)) begin
        offset_select[offset] = 1'b1;
      end
    end
  end

  ecmp_clock_gate u_gate_h2 (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_h2)
  );

  always_ff @(posedge clock_h2) begin
    shifted_h2 <= shifted;
    flow_label_h2 <= flow_label_h1;
    bytes_h2 <= bytes_h1;
    inner_ipv6_h2 <= inner_ipv6_h1;
    inner_ipv4_h2 <= inner_ipv4_h1;
    inner_transport_h2 <= inner_transport_h1;
    offset_select_h2 <= offset_select;
    transport_protocol_h2 <= transport_protocol_h1;
  end

  // H3 inner select
  ecmp_inner_select u_inner_select (
    .header_bytes       (bytes_h2),
    .inner_ipv6         (inner_ipv6_h2),
    .inner_ipv4         (inner_ipv4_h2),
    .inner_transport    (inner_transport_h2),
    .offset_select      (offset_select_h2),
    .transport_protocol ({transport_protocol_h2[4], 2'b00, transport_protocol_h2[3], 1'b0, transport_protocol_h2[2:0]}),
    .inner_source       (inner_source),
    .inner_destination  (inner_destination),
    .protocol           (protocol),
    .port_select        (port_select)
  );

  ecmp_clock_gate u_gate_h3 (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_h3)
  );

  // Ports never start at 4-byte positions 1 and 3 (bytes 4 and 12), because a transport header
  // starts on an 8-byte boundary or at least 20 bytes in, behind an IPv4 header. Those two
  // select bits have no flop.
  always_ff @(posedge clock_h3) begin
    shifted_h3 <= shifted_h2;
    flow_label_h3 <= flow_label_h2;
    inner_source_h3 <= inner_source;
    inner_destination_h3 <= inner_destination;
    protocol_h3 <= protocol;
    port_select_h3 <= {port_select[11:4], port_select[2], port_select[0]};
    bytes_h3 <= bytes_h2;
    entry_h3 <= group_entry[ENTRY_BITS-1:0];
  end

  // H4 key register
  ecmp_key_build u_key_build (
    .shifted_destination (shifted_h3),
    .flow_label          (flow_label_h3),
    .inner_source        (inner_source_h3),
    .inner_destination   (inner_destination_h3),
    .protocol            (protocol_h3),
    .header_bytes        (bytes_h3),
    .port_select         ({port_select_h3[9:2], 1'b0, port_select_h3[1], 1'b0, port_select_h3[0]}),
    .key                 (key)
  );

  ecmp_clock_gate u_gate_h4 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_h4)
  );

  always_ff @(posedge clock_h4) begin
    key_h4 <= key;
    entry_h4 <= entry_h3;
  end

  // H5 and H6 hash, with the group entry beside it
  ecmp_crc32 u_crc32 (
    .clk           (clk),
    .scan_en       (scan_en),
    .key_valid     (stage_valid[4]),
    .partial_valid (stage_valid[5]),
    .key           (key_h4),
    .seed          (seed),
    .hash_half     (entry_h5[26]),
    .hash16        (hash_h6)
  );

  ecmp_clock_gate u_gate_h5 (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_h5)
  );

  always_ff @(posedge clock_h5) begin
    entry_h5 <= entry_h4;
  end

  ecmp_clock_gate u_gate_h6 (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_h6)
  );

  ecmp_booth_recode u_booth_recode (
    .size           (entry_h5[25:13]),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_negative (digit_negative)
  );

  always_ff @(posedge clock_h6) begin
    base_h6 <= entry_h5[12:0];
    digit_one_h6 <= digit_one;
    digit_two_h6 <= digit_two;
    // The top digit of a 13-bit size is never negative, so it has no flop
    digit_negative_h6 <= digit_negative[5:0];
  end

  // H7 member index
  ecmp_member_index u_member_index (
    .hash16         (hash_h6),
    .base           (base_h6),
    .digit_one      (digit_one_h6),
    .digit_two      (digit_two_h6),
    .digit_negative ({1'b0, digit_negative_h6}),
    .sum            (sum),
    .carry          (carry)
  );

  ecmp_clock_gate u_gate_h7 (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clock_h7)
  );

  // Carry bits 0, 1, 3 and 5 are zero for every hash and size and have no flop. Bit 0 is the
  // carry row's shift, and the last compressor level never has two rows set at columns 0, 2
  // and 4.
  always_ff @(posedge clock_h7) begin
    member_sum <= sum;
    carry_h7 <= {carry[28:6], carry[4], carry[2]};
    member_hash <= hash_h6;
  end

  assign member_carry = {carry_h7[24:2], 1'b0, carry_h7[1], 1'b0, carry_h7[0], 2'b00};

endmodule
