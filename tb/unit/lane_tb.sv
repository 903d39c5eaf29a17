// Unit test of ecmp_lane against a bit-serial reference of the parse, key, CRC and member index
module lane_tb;

  typedef struct packed {
    logic [127:0] dst;
    logic [19:0]  flow_label;
    logic [7:0]   next_header;
    logic [383:0] bytes;
    logic [9:0]   group;
  } header_t;

  typedef struct packed {
    logic [15:0][63:0] prefix;
    logic [15:0]       enable;
    logic [15:0][1:0]  length;
  } locators_t;

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  logic              clk;
  logic              reset_n;
  logic              scan_en;
  logic              hdr_valid;
  logic [19:0]       hdr_flow_label;
  logic [127:0]      hdr_dst;
  logic [7:0]        hdr_next_header;
  logic [383:0]      hdr_bytes;
  logic [9:0]        hdr_group;
  logic [31:0]       seed;
  logic [15:0][63:0] locator_prefix;
  logic [15:0]       locator_enable;
  logic [15:0][1:0]  locator_length;
  logic              group_lookup_valid;
  logic [9:0]        group_lookup_index;
  logic [31:0]       group_entry;
  logic              member_valid;
  logic [28:0]       member_sum;
  logic [28:0]       member_carry;
  logic [28:0]       member_total;
  logic [12:0]       member_index;
  logic [15:0]       member_hash;

  locators_t locators;
  assign locator_prefix = locators.prefix;
  assign locator_enable = locators.enable;
  assign locator_length = locators.length;

  ecmp_lane u_lane (.*);

  // The lane leaves the member index as a sum and a carry for the adder before H8
  assign member_total = member_sum + member_carry;
  assign member_index = member_total[28:16];

  // Group table copy stand-in: address taken at H1, entry registered at H2
  logic [31:0] group_table [1024];
  logic        lookup_valid_h1;
  logic [9:0]  lookup_index_h1;

  always_ff @(posedge clk) begin
    lookup_valid_h1 <= group_lookup_valid;
    lookup_index_h1 <= group_lookup_index;
    group_entry <= lookup_valid_h1 ? group_table[lookup_index_h1] : 'x;
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reference model

  function automatic logic [7:0] byte_of(logic [383:0] bytes, int index);
    if (index > 47) begin
      return 8'h00;
    end
    return bytes[383 - 8 * index -: 8];
  endfunction

  function automatic logic [127:0] field_of(logic [383:0] bytes, int first, int count);
    logic [127:0] value;
    value = '0;
    for (int index = first; index < first + count; index++) begin
      value = {value[119:0], byte_of(bytes, index)};
    end
    return value;
  endfunction

  function automatic logic fits(int last_byte);
    return last_byte < 48;
  endfunction

  function automatic logic carries_ports(logic [7:0] protocol);
    return protocol == 6 || protocol == 17 || protocol == 132;
  endfunction

  function automatic logic [31:0] crc_serial(logic [31:0] start, logic [443:0] data, int count);
    logic [31:0] crc;
    logic        feedback;
    crc = start;
    for (int index = count - 1; index >= 0; index--) begin
      feedback = crc[31] ^ data[index];
      crc = {crc[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  function automatic int matched_units(logic [127:0] dst, locators_t config_now);
    logic [63:0] mask;
    for (int block = 0; block < 16; block++) begin
      mask = ~64'h0 << (48 - 16 * config_now.length[block]);
      if (config_now.enable[block] && ((dst[127:64] ^ config_now.prefix[block]) & mask) == 64'h0) begin
        return int'(config_now.length[block]) + 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [127:0] shift_model(logic [127:0] dst, int units);
    logic [127:0] kept;
    if (units == 0) begin
      return dst;
    end
    kept = ~128'h0 << (128 - 16 * units);
    return (dst & kept) | ((dst << 16) & ~kept);
  endfunction

  // Inner kinds of the reference
  localparam int NONE = 0;
  localparam int INNER_IPV6 = 1;
  localparam int INNER_IPV4 = 2;
  localparam int TRANSPORT = 3;

  int model_srh_units;
  int model_ports;
  int model_fragment;

  function automatic logic [443:0] key_model(header_t header, locators_t config_now);
    logic [383:0] bytes;
    int           kind;
    int           offset;
    int           transport_offset;
    int           header_length;
    logic [7:0]   next_header;
    logic [7:0]   protocol;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic         ports;
    logic         fragment;

    bytes = header.bytes;
    kind = NONE;
    offset = 0;
    next_header = header.next_header;
    if (header.next_header == 43 && byte_of(bytes, 2) == 4) begin
      offset = (int'(byte_of(bytes, 1)) + 1) * 8;
      next_header = byte_of(bytes, 0);
      model_srh_units = int'(byte_of(bytes, 1)) + 1;
    end else if (header.next_header == 43) begin
      next_header = 8'd255;
    end
    if (next_header == 41) begin
      kind = INNER_IPV6;
    end else if (next_header == 4) begin
      kind = INNER_IPV4;
    end else if (carries_ports(next_header)) begin
      kind = TRANSPORT;
    end

    protocol = '0;
    source = '0;
    destination = '0;
    ports = 1'b0;
    fragment = 1'b0;
    transport_offset = 0;
    case (kind)
      INNER_IPV6: begin
        protocol = fits(offset + 6) ? byte_of(bytes, offset + 6) : 8'd0;
        source = fits(offset + 23) ? field_of(bytes, offset + 8, 16) : 128'd0;
        destination = fits(offset + 39) ? field_of(bytes, offset + 24, 16) : 128'd0;
        transport_offset = offset + 40;
        ports = fits(offset + 6) && carries_ports(protocol);
      end
      INNER_IPV4: begin
        header_length = fits(offset) ? int'(byte_of(bytes, offset)) % 16 : 0;
        fragment = fits(offset + 7) && (field_of(bytes, offset + 6, 2) & 128'h3fff) != 128'd0;
        protocol = fits(offset + 9) ? byte_of(bytes, offset + 9) : 8'd0;
        source = fits(offset + 15) ? {80'd0, 16'hffff, 32'(field_of(bytes, offset + 12, 4))} : 128'd0;
        destination = fits(offset + 19) ? {80'd0, 16'hffff, 32'(field_of(bytes, offset + 16, 4))} : 128'd0;
        transport_offset = offset + 4 * header_length;
        ports = fits(offset + 9) && carries_ports(protocol) && header_length >= 5 && !fragment;
      end
      TRANSPORT: begin
        protocol = next_header;
        transport_offset = offset;
        ports = 1'b1;
      end
      default: begin
      end
    endcase
    ports = ports && fits(transport_offset + 3);
    source_port = ports ? 16'(field_of(bytes, transport_offset, 2)) : 16'd0;
    destination_port = ports ? 16'(field_of(bytes, transport_offset + 2, 2)) : 16'd0;
    model_ports = int'(ports);
    model_fragment = int'(fragment);

    return {shift_model(header.dst, matched_units(header.dst, config_now)), header.flow_label,
            source, destination, protocol, source_port, destination_port};
  endfunction

  // Monitor: headers, and the locators and seed each one samples

  int        edge_number;
  int        errors;
  int        checked;
  int        matched_count [5];
  int        ports_count;
  int        fragment_count;
  int        srh_count [8];
  header_t   sent [int];
  locators_t sampled_locators [int];
  logic [31:0] sampled_seed [int];

  always @(posedge clk) begin
    edge_number++;
    if (!reset_n) begin
      sent.delete();
      sampled_locators.delete();
      sampled_seed.delete();
    end
    if (hdr_valid && reset_n) begin
      sent[edge_number] = {hdr_dst, hdr_flow_label, hdr_next_header, hdr_bytes, hdr_group};
    end
    if (sent.exists(edge_number - 1)) begin
      sampled_locators[edge_number - 1] = locators;
    end
    if (sent.exists(edge_number - 5)) begin
      sampled_seed[edge_number - 5] = seed;
    end
  end

  // Checker: the member index of the header taken at H0 = this edge - 7
  always @(negedge clk) begin
    int           start;
    int           units;
    logic [443:0] key;
    logic [31:0]  hash;
    logic [31:0]  entry;
    logic [15:0]  hash16;
    logic [12:0]  member;
    start = edge_number - 7;
    if (sent.exists(start)) begin
      model_srh_units = 0;
      key = key_model(sent[start], sampled_locators[start]);
      hash = crc_serial(sampled_seed[start], key, 444);
      entry = group_table[sent[start].group];
      hash16 = entry[26] ? hash[31:16] : hash[15:0];
      member = 13'((int'(entry[12:0]) + ((int'(hash16) * int'(entry[25:13])) >> 16)) % 8192);
      checked++;
      units = matched_units(sent[start].dst, sampled_locators[start]);
      matched_count[units]++;
      ports_count += model_ports;
      fragment_count += model_fragment;
      srh_count[model_srh_units > 7 ? 7 : model_srh_units]++;
      if (member_valid !== 1'b1 || member_index !== member || member_hash !== hash16) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH header at edge %0d: valid %b index %h hash %h, expected index %h hash %h",
                   start, member_valid, member_index, member_hash, member, hash16);
        end
      end
      sent.delete(start);
      sampled_locators.delete(start);
      sampled_seed.delete(start);
    end else if (edge_number > 0 && member_valid !== 1'b0) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH unexpected member_valid %b after edge %0d", member_valid, edge_number);
      end
    end
  end

  // Stimulus

  function automatic logic [383:0] random_bytes();
    logic [383:0] value;
    for (int word = 0; word < 12; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [383:0] put(logic [383:0] bytes, int index, logic [7:0] value);
    if (index < 48) begin
      bytes[383 - 8 * index -: 8] = value;
    end
    return bytes;
  endfunction

  function automatic logic [7:0] pick_protocol();
    case ($urandom_range(0, 4))
      0: return 8'd6;
      1: return 8'd17;
      2: return 8'd132;
      3: return 8'd58;
      default: return 8'($urandom);
    endcase
  endfunction

  // IPv4 header at offset with the given IHL and fragment case (0 none, 1 MF, 2 offset, 3 both)
  function automatic logic [383:0] put_ipv4(logic [383:0] bytes, int offset, int header_length, int fragment_case, logic [7:0] protocol);
    logic [7:0] flags;
    logic [7:0] low;
    flags = 8'($urandom) & 8'hc0;
    low = 8'h00;
    if (fragment_case == 1 || fragment_case == 3) begin
      flags[5] = 1'b1;
    end
    if (fragment_case >= 2) begin
      flags[4:0] = 5'($urandom);
      low = 8'($urandom);
      if (flags[4:0] == 5'd0 && low == 8'd0) begin
        low = 8'd1;
      end
    end
    bytes = put(bytes, offset, {4'h4, 4'(header_length)});
    bytes = put(bytes, offset + 6, flags);
    bytes = put(bytes, offset + 7, low);
    bytes = put(bytes, offset + 9, protocol);
    return bytes;
  endfunction

  function automatic logic [383:0] put_inner(logic [383:0] bytes, int offset, logic [7:0] kind);
    case (kind)
      8'd41: bytes = put(bytes, offset + 6, pick_protocol());
      8'd4: bytes = put_ipv4(bytes, offset, $urandom_range(0, 2) == 0 ? $urandom_range(0, 15) : 5,
                             $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0, pick_protocol());
      default: begin
      end
    endcase
    return bytes;
  endfunction

  function automatic logic [7:0] pick_inner();
    case ($urandom_range(0, 6))
      0, 1: return 8'd41;
      2, 3: return 8'd4;
      4: return 8'd6;
      5: return $urandom_range(0, 1) == 1 ? 8'd17 : 8'd132;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] random_dst();
    logic [127:0] dst;
    int           block;
    int           flipped;
    dst = {$urandom, $urandom, $urandom, $urandom};
    if ($urandom_range(0, 9) < 7) begin
      block = $urandom_range(0, 15);
      flipped = $urandom_range(64, 127);
      dst[127:64] = locators.prefix[block];
      if ($urandom_range(0, 3) == 0) begin
        dst[flipped] = ~dst[flipped];
      end
    end
    return dst;
  endfunction

  function automatic header_t random_header();
    header_t    header;
    logic [7:0] inner;
    int         length;
    header.dst = random_dst();
    header.flow_label = 20'($urandom);
    header.group = 10'($urandom);
    header.bytes = random_bytes();
    case ($urandom_range(0, 9))
      0, 1: begin
        header.next_header = 8'd41;
        header.bytes = put_inner(header.bytes, 0, 8'd41);
      end
      2, 3: begin
        header.next_header = 8'd4;
        header.bytes = put_inner(header.bytes, 0, 8'd4);
      end
      4, 5, 6: begin
        header.next_header = 8'd43;
        inner = pick_inner();
        length = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 5);
        header.bytes = put(header.bytes, 0, inner);
        header.bytes = put(header.bytes, 1, 8'(length));
        header.bytes = put(header.bytes, 2, $urandom_range(0, 7) == 0 ? 8'($urandom) : 8'd4);
        header.bytes = put_inner(header.bytes, (length + 1) * 8, inner);
      end
      7: header.next_header = 8'd6;
      8: header.next_header = $urandom_range(0, 1) == 1 ? 8'd17 : 8'd132;
      default: header.next_header = 8'($urandom);
    endcase
    return header;
  endfunction

  task automatic drive(header_t header);
    hdr_valid = 1'b1;
    {hdr_dst, hdr_flow_label, hdr_next_header, hdr_bytes, hdr_group} = header;
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    hdr_valid = 1'b0;
    {hdr_dst, hdr_flow_label, hdr_next_header, hdr_bytes, hdr_group} = random_header();
    @(posedge clk);
    #1;
  endtask

  task automatic random_locator(int block);
    locators.prefix[block] = {$urandom, $urandom};
    locators.enable[block] = $urandom_range(0, 7) != 0;
    locators.length[block] = 2'($urandom);
  endtask

  // Directed headers

  task automatic send_outer(logic [7:0] next_header);
    header_t header;
    header = random_header();
    header.next_header = next_header;
    header.bytes = put_inner(header.bytes, 0, next_header);
    drive(header);
  endtask

  task automatic send_srh(int length, logic [7:0] inner);
    header_t header;
    header = random_header();
    header.next_header = 8'd43;
    header.bytes = put(header.bytes, 0, inner);
    header.bytes = put(header.bytes, 1, 8'(length));
    header.bytes = put(header.bytes, 2, 8'd4);
    header.bytes = put_inner(header.bytes, (length + 1) * 8, inner);
    drive(header);
  endtask

  task automatic send_ipv4(int length, int header_length, int fragment_case, logic [7:0] protocol);
    header_t header;
    header = random_header();
    if (length < 0) begin
      header.next_header = 8'd4;
    end else begin
      header.next_header = 8'd43;
      header.bytes = put(header.bytes, 0, 8'd4);
      header.bytes = put(header.bytes, 1, 8'(length));
      header.bytes = put(header.bytes, 2, 8'd4);
    end
    header.bytes = put_ipv4(header.bytes, (length + 1) * 8, header_length, fragment_case, protocol);
    drive(header);
  endtask

  task automatic send_dst(logic [127:0] dst);
    header_t header;
    header = random_header();
    header.dst = dst;
    drive(header);
  endtask

  // Sequence

  logic [7:0] outer_list [10] = '{8'd6, 8'd17, 8'd132, 8'd41, 8'd4, 8'd43, 8'd0, 8'd59, 8'd44, 8'd255};
  logic [7:0] inner_list [7] = '{8'd41, 8'd4, 8'd6, 8'd17, 8'd132, 8'd59, 8'd43};
  int         length_list [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 31, 128, 255};
  logic [7:0] protocol_list [4] = '{8'd6, 8'd17, 8'd132, 8'd1};

  initial begin
    logic [63:0] base_prefix;

    errors = 0;
    checked = 0;
    edge_number = 0;
    scan_en = 1'b0;
    reset_n = 1'b0;
    hdr_valid = 1'b0;
    seed = 32'h0;

    // Self-check of the reference: CRC-32/MPEG-2 of "123456789", and the /32 example of the shift
    if (crc_serial(32'hffffffff, 444'h313233343536373839, 72) !== 32'h0376e6e7) begin
      $display("MISMATCH reference CRC check value");
      errors++;
    end
    if (shift_model(128'h2001_0db8_0100_0200_0300_0000_0000_0000, 2) !== 128'h2001_0db8_0200_0300_0000_0000_0000_0000) begin
      $display("MISMATCH reference shift example");
      errors++;
    end

    // Group table with the edge entries first
    for (int index = 0; index < 1024; index++) begin
      group_table[index] = $urandom;
    end
    group_table[0] = {5'h1f, 1'b0, 13'd0, 13'd100};
    group_table[1] = {5'h00, 1'b1, 13'd8191, 13'd0};
    group_table[2] = {5'h0a, 1'b1, 13'd8191, 13'd8190};
    group_table[3] = {5'h00, 1'b0, 13'd1, 13'd8191};

    // Locators: blocks 4 to 7 share a prefix with one length each, and blocks 9 and 12 overlap
    base_prefix = {$urandom, $urandom};
    for (int block = 0; block < 16; block++) begin
      random_locator(block);
    end
    for (int block = 4; block < 8; block++) begin
      locators.prefix[block] = base_prefix;
      locators.enable[block] = 1'b1;
      locators.length[block] = 2'(7 - block);
    end
    locators.prefix[12] = base_prefix;
    locators.length[12] = 2'd0;
    locators.enable[12] = 1'b1;
    locators.prefix[9] = {base_prefix[63:48], 48'h1234_5678_9abc};
    locators.length[9] = 2'd0;
    locators.enable[9] = 1'b1;

    // Headers during reset are ignored, the one in the first cycle after it is taken
    for (int cycle = 0; cycle < 6; cycle++) begin
      drive(random_header());
    end
    reset_n = 1'b1;

    // Outer Next Header cases
    for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
      foreach (outer_list[index]) begin
        send_outer(outer_list[index]);
      end
    end

    // SRH lengths and inner types
    foreach (length_list[length]) begin
      foreach (inner_list[inner]) begin
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          send_srh(length_list[length], inner_list[inner]);
        end
      end
    end

    // IPv4 options and fragments at every inner offset
    for (int length = -1; length < 6; length++) begin
      for (int header_length = 0; header_length < 16; header_length++) begin
        for (int fragment_case = 0; fragment_case < 4; fragment_case++) begin
          send_ipv4(length, header_length, fragment_case, protocol_list[$urandom_range(0, 3)]);
        end
      end
      idle();
    end

    // Locator lengths: each of blocks 4 to 7 wins once the longer ones miss, then block 9 and no block
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      for (int unit = 4; unit >= 0; unit--) begin
        send_dst({base_prefix ^ (unit == 4 ? 64'h0 : 64'h1 << (16 * (3 - unit))), $urandom, $urandom});
      end
      send_dst({base_prefix[63:48], 48'h1234_5678_9abc, $urandom, $urandom});
      send_dst({~base_prefix, $urandom, $urandom});
    end

    // Block 0 rewritten in every cycle under headers that it may match, to pin the sampling edge
    for (int cycle = 0; cycle < 64; cycle++) begin
      locators.prefix[0] = base_prefix ^ ($urandom_range(0, 1) == 1 ? 64'h0 : 64'h0000_0000_0001_0000);
      locators.length[0] = 2'($urandom);
      locators.enable[0] = $urandom_range(0, 3) != 0;
      seed = $urandom;
      send_dst({base_prefix, $urandom, $urandom});
    end
    random_locator(0);

    // Random traffic with seed and locator writes under it
    for (int cycle = 0; cycle < 3000; cycle++) begin
      if (cycle % 97 == 0) begin
        seed = $urandom;
      end
      if (cycle % 211 == 0) begin
        random_locator($urandom_range(0, 15));
      end
      if (cycle >= 1500 && cycle < 1540) begin
        seed = $urandom;
        random_locator($urandom_range(4, 12));
      end
      if (cycle == 2200) begin
        reset_n = 1'b0;
      end
      if (cycle == 2203) begin
        reset_n = 1'b1;
      end
      if ($urandom_range(0, 4) == 0) begin
        idle();
      end else begin
        drive(random_header());
      end
    end

    repeat (12) idle();

    $display("headers checked %0d, with ports %0d, IPv4 fragments %0d", checked, ports_count, fragment_count);
    $display("locator units matched 0..4: %0d %0d %0d %0d %0d", matched_count[0], matched_count[1],
             matched_count[2], matched_count[3], matched_count[4]);
    $display("SRH units none, 1..6, more: %0d %0d %0d %0d %0d %0d %0d %0d", srh_count[0], srh_count[1],
             srh_count[2], srh_count[3], srh_count[4], srh_count[5], srh_count[6], srh_count[7]);
    if (errors == 0 && checked > 2500) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
