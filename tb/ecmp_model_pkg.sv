// Reference model of maardu_ecmp, cycle by cycle at the ports
package ecmp_model_pkg;

  localparam int MAX_LANES = 4;
  localparam int GROUP_ENTRIES = 1024;
  localparam int MEMBER_ENTRIES = 8192;
  localparam int RESULT_LATENCY = 13;
  localparam int BUSY_CYCLES = 64;

  localparam bit [15:0] CHECK_FIELD = 16'hEC5A;
  localparam bit [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;

  // Opcodes
  localparam bit [3:0] OP_REGISTER_WRITE = 4'd1;
  localparam bit [3:0] OP_REGISTER_READ = 4'd2;
  localparam bit [3:0] OP_GROUP_WRITE = 4'd3;
  localparam bit [3:0] OP_GROUP_READ = 4'd4;
  localparam bit [3:0] OP_MEMBER_WRITE = 4'd5;
  localparam bit [3:0] OP_MEMBER_READ = 4'd6;

  // Response status
  localparam bit [3:0] STATUS_OK = 4'd0;
  localparam bit [3:0] STATUS_CHECK = 4'd1;
  localparam bit [3:0] STATUS_OPCODE = 4'd2;
  localparam bit [3:0] STATUS_COPY = 4'd3;
  localparam bit [3:0] STATUS_ADDRESS = 4'd4;
  localparam bit [3:0] STATUS_LENGTH = 4'd5;
  localparam bit [3:0] STATUS_BUSY = 4'd6;

  // Register map
  localparam bit [7:0] REGISTER_SEED = 8'h00;
  localparam bit [7:0] REGISTER_LOCATOR_BASE = 8'h20;

  // BUSY expectations for reads
  localparam int BUSY_NEVER = 0;
  localparam int BUSY_ALLOWED = 1;
  localparam int BUSY_REQUIRED = 2;

  typedef struct packed {
    bit [9:0]   group;
    bit [127:0] dst;
    bit [19:0]  flow_label;
    bit [7:0]   next_header;
    bit [383:0] bytes;
  } header_t;

  typedef struct packed {
    bit [15:0] next_hop;
    bit [8:0]  port;
    bit [12:0] member;
    bit [15:0] hash;
  } result_t;

  typedef struct packed {
    bit [15:0][63:0] prefix;
    bit [15:0][2:0]  control;
  } locators_t;

  typedef struct packed {
    bit         matched;
    bit [3:0]   block;
    bit [2:0]   units;
    bit [15:0]  micro_sid;
    bit [443:0] key;
  } parse_t;

  // Inputs as sampled at one edge
  typedef struct packed {
    bit                                 rst_n;
    bit [MAX_LANES-1:0]                 hdr_valid;
    header_t [MAX_LANES-1:0]            hdr;
    bit                                 cfg_in_valid;
    bit [63:0]                          cfg_in_data;
    bit                                 cfg_in_last;
    bit                                 cfg_out_ready;
  } stimulus_t;

  // Outputs as they stand after one edge
  typedef struct packed {
    logic [MAX_LANES-1:0]               res_valid;
    logic [MAX_LANES-1:0][15:0]         res_next_hop;
    logic [MAX_LANES-1:0][8:0]          res_port;
    logic [MAX_LANES-1:0][12:0]         res_member;
    logic [MAX_LANES-1:0][15:0]         res_hash;
    logic                               cfg_in_ready;
    logic                               cfg_out_valid;
    logic [63:0]                        cfg_out_data;
    logic                               cfg_out_last;
  } observation_t;

  // Header bytes and fields
  function automatic bit [7:0] header_byte(bit [383:0] bytes, int index);
    return bytes[383 - 8 * index -: 8];
  endfunction

  function automatic bit field_present(int last_byte);
    return last_byte <= 47;
  endfunction

  function automatic bit is_transport(bit [7:0] protocol);
    return protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132;
  endfunction

  function automatic bit [127:0] bytes_to_address(bit [383:0] bytes, int first, int count);
    bit [127:0] value;
    value = '0;
    for (int index = 0; index < count; index++) begin
      value = {value[119:0], header_byte(bytes, first + index)};
    end
    return value;
  endfunction

  // Parse and key
  function automatic parse_t parse_header(header_t header, locators_t locators);
    parse_t     parse;
    bit [127:0] shifted;
    bit [127:0] keep_mask;
    bit [127:0] inner_source;
    bit [127:0] inner_destination;
    bit [7:0]   protocol;
    bit [15:0]  source_port;
    bit [15:0]  destination_port;
    bit         protocol_present;
    bit         ports_allowed;
    int         kind;
    int         offset;
    int         transport_offset;
    int         units;
    bit [7:0]   selector;

    parse = '0;

    // Block match, lowest block wins
    for (int block = 15; block >= 0; block--) begin
      units = locators.control[block][2:1] + 1;
      keep_mask = ~128'h0 << (128 - 16 * units);
      if (locators.control[block][0] &&
          ((header.dst & keep_mask) == (({locators.prefix[block], 64'h0}) & keep_mask))) begin
        parse.matched = 1'b1;
        parse.block = block[3:0];
        parse.units = units[2:0];
      end
    end

    // Micro-SID shift
    if (parse.matched) begin
      units = parse.units;
      keep_mask = ~128'h0 << (128 - 16 * units);
      parse.micro_sid = header.dst[127 - 16 * units -: 16];
      shifted = (header.dst & keep_mask) | ((header.dst << 16) & ~keep_mask);
    end else begin
      shifted = header.dst;
    end

    // Inner header location: kind 0 none, 1 IPv6, 2 IPv4, 3 transport
    kind = 0;
    offset = 0;
    selector = header.next_header;
    if (header.next_header == 8'd43) begin
      if (header_byte(header.bytes, 2) == 8'd4) begin
        selector = header_byte(header.bytes, 0);
        offset = (header_byte(header.bytes, 1) + 1) * 8;
      end else begin
        selector = 8'd0;
      end
    end
    if (selector == 8'd41) begin
      kind = 1;
    end else if (selector == 8'd4) begin
      kind = 2;
    end else if (is_transport(selector)) begin
      kind = 3;
    end

    inner_source = '0;
    inner_destination = '0;
    protocol = '0;
    protocol_present = 1'b0;
    ports_allowed = 1'b0;
    transport_offset = 0;
    source_port = '0;
    destination_port = '0;

    case (kind)
      1: begin
        if (field_present(offset + 6)) begin
          protocol = header_byte(header.bytes, offset + 6);
          protocol_present = 1'b1;
        end
        if (field_present(offset + 23)) begin
          inner_source = bytes_to_address(header.bytes, offset + 8, 16);
        end
        if (field_present(offset + 39)) begin
          inner_destination = bytes_to_address(header.bytes, offset + 24, 16);
        end
        transport_offset = offset + 40;
        ports_allowed = protocol_present && is_transport(protocol);
      end
      2: begin
        bit [3:0] header_length;
        bit       fragment;
        header_length = '0;
        fragment = 1'b0;
        if (field_present(offset)) begin
          header_length = header_byte(header.bytes, offset)[3:0];
        end
        if (field_present(offset + 7)) begin
          fragment = header_byte(header.bytes, offset + 6)[5] ||
                     ({header_byte(header.bytes, offset + 6)[4:0], header_byte(header.bytes, offset + 7)} != 13'd0);
        end
        if (field_present(offset + 9)) begin
          protocol = header_byte(header.bytes, offset + 9);
          protocol_present = 1'b1;
        end
        if (field_present(offset + 15)) begin
          inner_source = {80'h0, 16'hFFFF, bytes_to_address(header.bytes, offset + 12, 4)[31:0]};
        end
        if (field_present(offset + 19)) begin
          inner_destination = {80'h0, 16'hFFFF, bytes_to_address(header.bytes, offset + 16, 4)[31:0]};
        end
        transport_offset = offset + 4 * header_length;
        ports_allowed = protocol_present && is_transport(protocol) && header_length >= 4'd5 && !fragment;
      end
      3: begin
        protocol = selector;
        transport_offset = offset;
        ports_allowed = 1'b1;
      end
      default: begin
      end
    endcase

    if (ports_allowed && field_present(transport_offset + 3)) begin
      source_port = {header_byte(header.bytes, transport_offset), header_byte(header.bytes, transport_offset + 1)};
      destination_port = {header_byte(header.bytes, transport_offset + 2), header_byte(header.bytes, transport_offset + 3)};
    end

    parse.key = {shifted, header.flow_label, inner_source, inner_destination, protocol, source_port, destination_port};
    return parse;
  endfunction

  // CRC-32, unreflected, bit 443 first
  bit [31:0] crc_table [256];
  bit        crc_table_ready = 1'b0;

  function automatic bit [31:0] crc32_bitwise(bit [443:0] key, bit [31:0] seed);
    bit [31:0] crc;
    bit        feedback;
    crc = seed;
    for (int index = 443; index >= 0; index--) begin
      feedback = crc[31] ^ key[index];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  function automatic void crc_table_build();
    bit [31:0] crc;
    for (int value = 0; value < 256; value++) begin
      crc = value << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[31] ? ({crc[30:0], 1'b0} ^ CRC_POLYNOMIAL) : {crc[30:0], 1'b0};
      end
      crc_table[value] = crc;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc32_key(bit [443:0] key, bit [31:0] seed);
    bit [31:0] crc;
    bit        feedback;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    crc = seed;
    // The key is 55 bytes and a nibble, so the top nibble goes bit by bit.
    for (int index = 443; index >= 440; index--) begin
      feedback = crc[31] ^ key[index];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
    end
    for (int byte_index = 54; byte_index >= 0; byte_index--) begin
      crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ key[8 * byte_index +: 8]];
    end
    return crc;
  endfunction

  // Member index
  function automatic bit [15:0] hash_half(bit [31:0] group_entry, bit [31:0] hash);
    return group_entry[26] ? hash[31:16] : hash[15:0];
  endfunction

  function automatic bit [12:0] member_index(bit [31:0] group_entry, bit [15:0] hash16);
    bit [28:0] product;
    product = hash16 * group_entry[25:13];
    return group_entry[12:0] + product[28:16];
  endfunction

  // Configuration beats
  function automatic int beats_needed(bit [3:0] opcode);
    case (opcode)
      OP_REGISTER_WRITE: return 2;
      OP_REGISTER_READ: return 1;
      OP_GROUP_WRITE: return 2;
      OP_GROUP_READ: return 1;
      OP_MEMBER_WRITE: return 3;
      OP_MEMBER_READ: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_exists(bit [7:0] address);
    return address == REGISTER_SEED || (address >= 8'h20 && address <= 8'h3F);
  endfunction

  function automatic bit [63:0] configuration_header(bit [3:0] opcode, bit [3:0] copy, bit [7:0] tag,
                                                     bit [15:0] reserved, bit [15:0] address);
    return {CHECK_FIELD, opcode, copy, tag, reserved, address};
  endfunction

  function automatic bit [63:0] response_header(bit [63:0] request, bit [3:0] status);
    return {CHECK_FIELD, request[47:44], status, request[39:32], 16'h0, request[15:0]};
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("next hop %h port %h member %h hash %h", result.next_hop, result.port, result.member,
                     result.hash);
  endfunction

  // Self-test of the hash against the bit-serial definition and a known value
  function automatic string model_self_test();
    bit [443:0] key;
    bit [127:0] dst;
    locators_t  locators;
    header_t    header;
    parse_t     parse;

    // "123456789" with a zero seed: CRC-32/CKSUM without its length and final inversion
    key = '0;
    key[71:0] = 72'h31_32_33_34_35_36_37_38_39;
    if (crc32_key(key, 32'h0) != 32'h89A1897F) begin
      return $sformatf("model self-test: CRC of the check string is %h", crc32_key(key, 32'h0));
    end
    for (int trial = 0; trial < 8; trial++) begin
      for (int word = 0; word < 14; word++) begin
        key[32 * word +: 32] = 32'h9E3779B9 * (word + 1) ^ (32'h7F4A7C15 << trial);
      end
      key[443:440] = trial[3:0];
      if (crc32_key(key, 32'hA5A50000 + trial) != crc32_bitwise(key, 32'hA5A50000 + trial)) begin
        return "model self-test: table CRC differs from the bit-serial CRC";
      end
    end

    // The /32 example of the specification, section Locator blocks
    locators = '0;
    locators.prefix[3] = 64'h2001_0db8_0000_0000;
    locators.control[3] = 3'b011;
    header = '0;
    header.dst = 128'h2001_0db8_0100_0200_0300_0000_0000_0000;
    parse = parse_header(header, locators);
    dst = parse.key[443:316];
    if (!parse.matched || parse.micro_sid != 16'h0100 || dst != 128'h2001_0db8_0200_0300_0000_0000_0000_0000) begin
      return $sformatf("model self-test: shifted destination %h", dst);
    end
    return "";
  endfunction

  // Visibility of a change to the lookups: headers accepted at 'effective' or later see it
  typedef struct packed {
    int        effective;
    int        index;
    bit [63:0] value;
  } change_t;

  typedef struct packed {
    bit      valid;
    int      accept_edge;
    header_t header;
  } in_flight_t;

  typedef enum int {
    ENGINE_IDLE,
    ENGINE_RECEIVING,
    ENGINE_WRITE,
    ENGINE_RESPONSE,
    ENGINE_RELEASE
  } engine_state_t;

  class ecmp_model;

    int lanes;
    int edge_index;
    string failure;

    // Reset pins as sampled, [0] at this edge, [3] three edges earlier
    bit [3:0] reset_samples;
    bit armed_ready;
    bit armed;
    bit reset_active;
    int reset_start_edge;
    int reset_exit_edge;
    int resets_seen;

    // Registers as read back and as seen by lookups
    bit [31:0] seed;
    locators_t locators;
    bit [31:0] seed_view;
    locators_t locators_view;
    change_t seed_changes[$];
    change_t locator_changes[$];

    // Tables as read back; 'other' is the second value of a word that a reset left unequal
    bit [31:0] group_entry [GROUP_ENTRIES];
    bit [31:0] group_other [GROUP_ENTRIES];
    bit        group_known [GROUP_ENTRIES];
    bit        group_unsettled [GROUP_ENTRIES];
    bit [31:0] member_entry [MEMBER_ENTRIES];
    bit [31:0] member_other [MEMBER_ENTRIES];
    bit        member_known [MEMBER_ENTRIES];
    bit        member_unsettled [MEMBER_ENTRIES];

    // Tables as seen by lookups
    bit [31:0] group_view [GROUP_ENTRIES];
    bit [31:0] group_view_other [GROUP_ENTRIES];
    bit        group_view_known [GROUP_ENTRIES];
    bit        group_view_unsettled [GROUP_ENTRIES];
    bit [31:0] member_view [MEMBER_ENTRIES];
    bit [31:0] member_view_other [MEMBER_ENTRIES];
    bit        member_view_known [MEMBER_ENTRIES];
    bit        member_view_unsettled [MEMBER_ENTRIES];
    change_t   group_changes[$];
    change_t   member_changes[$];

    // Lane pipelines, indexed by accept edge modulo 16
    in_flight_t in_flight [MAX_LANES][16];
    int last_header_edge;

    // Results of this step, for the tests
    bit      result_seen [MAX_LANES];
    result_t result_value [MAX_LANES];
    header_t result_header [MAX_LANES];
    int      result_accept_edge;
    int      results_checked;

    // Held result fields
    bit      held_known [MAX_LANES];
    result_t held_result [MAX_LANES];

    // Configuration engine
    engine_state_t engine;
    bit [63:0] packet_header;
    bit [63:0] packet_data [2];
    int        packet_beats;
    int        packet_end_edge;
    int        write_kind;
    int        write_minimum;
    int        release_edge;
    int        packets_done;

    // Write whose pending registers may be loaded and not drained
    bit        pending_active;
    bit        pending_group;
    int        pending_end_edge;
    int        pending_first;
    int        pending_count;
    bit [31:0] pending_old [4];
    bit        pending_old_known [4];

    // Response due
    bit        response_due;
    bit [63:0] response_request;
    bit [3:0]  response_status;
    bit        response_read;
    bit [63:0] response_data [$];
    bit        response_any_data;
    int        response_busy;
    int        response_beats;
    int        response_offered_edge;
    int        response_header_edge;
    bit        response_was_busy;
    bit        out_held_known;
    bit [63:0] out_held_data;

    // Bounds and policies that the tests set
    int  busy_policy;
    int  read_bound;
    int  write_bound;
    int  idle_read_bound;
    bit  allow_unknown_tables;
    bit  allow_unknown_members;
    int  forbidden_group;
    bit [15:0] forbidden_hops[$];

    // Figures
    int max_read_latency;
    int max_write_latency;
    int max_idle_read_latency;
    int max_idle_member_write;
    int max_idle_group_write;
    int reads_done;
    int writes_done;
    int errors_done;
    int busy_done;
    int lookups_done;

    function new(int lanes);
      this.lanes = lanes;
      edge_index = 0;
      failure = "";
      reset_samples = 4'b1111;
      armed_ready = 1'b0;
      armed = 1'b0;
      reset_active = 1'b0;
      reset_start_edge = -1;
      reset_exit_edge = -1;
      resets_seen = 0;
      seed = '0;
      locators = '0;
      seed_view = '0;
      locators_view = '0;
      for (int index = 0; index < GROUP_ENTRIES; index++) begin
        group_entry[index] = '0;
        group_other[index] = '0;
        group_known[index] = 1'b0;
        group_unsettled[index] = 1'b0;
        group_view[index] = '0;
        group_view_other[index] = '0;
        group_view_known[index] = 1'b0;
        group_view_unsettled[index] = 1'b0;
      end
      for (int index = 0; index < MEMBER_ENTRIES; index++) begin
        member_entry[index] = '0;
        member_other[index] = '0;
        member_known[index] = 1'b0;
        member_unsettled[index] = 1'b0;
        member_view[index] = '0;
        member_view_other[index] = '0;
        member_view_known[index] = 1'b0;
        member_view_unsettled[index] = 1'b0;
      end
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        for (int slot = 0; slot < 16; slot++) begin
          in_flight[lane][slot].valid = 1'b0;
          in_flight[lane][slot].accept_edge = 0;
          in_flight[lane][slot].header = '0;
        end
        result_seen[lane] = 1'b0;
        result_value[lane] = '0;
        result_header[lane] = '0;
        held_known[lane] = 1'b0;
        held_result[lane] = '0;
      end
      last_header_edge = -100;
      result_accept_edge = 0;
      results_checked = 0;
      engine = ENGINE_IDLE;
      packet_header = '0;
      packet_data[0] = '0;
      packet_data[1] = '0;
      packet_beats = 0;
      packet_end_edge = 0;
      write_kind = 0;
      write_minimum = 0;
      release_edge = 0;
      packets_done = 0;
      pending_active = 1'b0;
      pending_group = 1'b0;
      pending_end_edge = 0;
      pending_first = 0;
      pending_count = 0;
      for (int index = 0; index < 4; index++) begin
        pending_old[index] = '0;
        pending_old_known[index] = 1'b0;
      end
      response_due = 1'b0;
      response_request = '0;
      response_status = '0;
      response_read = 1'b0;
      response_any_data = 1'b0;
      response_busy = BUSY_NEVER;
      response_beats = 0;
      response_offered_edge = -1;
      response_header_edge = -1;
      response_was_busy = 1'b0;
      out_held_known = 1'b0;
      out_held_data = '0;
      busy_policy = BUSY_NEVER;
      read_bound = 40;
      write_bound = 40;
      idle_read_bound = 8;
      allow_unknown_tables = 1'b0;
      allow_unknown_members = 1'b0;
      forbidden_group = -1;
      max_read_latency = 0;
      max_write_latency = 0;
      max_idle_read_latency = 0;
      max_idle_member_write = 0;
      max_idle_group_write = 0;
      reads_done = 0;
      writes_done = 0;
      errors_done = 0;
      busy_done = 0;
      lookups_done = 0;
    endfunction

    function void fail(string text);
      if (failure == "") begin
        failure = $sformatf("edge %0d: %s", edge_index, text);
      end
    endfunction

    // No header since 13 edges before the packet's last beat, so no lookup competes with it
    function bit lanes_quiet();
      return last_header_edge < packet_end_edge - 13;
    endfunction

    function string write_name();
      if (write_kind == 0) begin
        return "register";
      end
      if (write_kind == 1) begin
        return "group";
      end
      return "member";
    endfunction

    function bit engine_idle();
      return engine == ENGINE_IDLE && !response_due;
    endfunction

    // Lookup view, brought up to the accept edge of a header
    function void apply_changes(int accept_edge);
      while (seed_changes.size() > 0 && seed_changes[0].effective <= accept_edge) begin
        seed_view = seed_changes[0].value[31:0];
        void'(seed_changes.pop_front());
      end
      while (locator_changes.size() > 0 && locator_changes[0].effective <= accept_edge) begin
        if (locator_changes[0].index >= 16) begin
          locators_view.control[locator_changes[0].index - 16] = locator_changes[0].value[2:0];
        end else begin
          locators_view.prefix[locator_changes[0].index] = locator_changes[0].value;
        end
        void'(locator_changes.pop_front());
      end
      while (group_changes.size() > 0 && group_changes[0].effective <= accept_edge) begin
        group_view[group_changes[0].index] = group_changes[0].value[31:0];
        group_view_known[group_changes[0].index] = 1'b1;
        group_view_unsettled[group_changes[0].index] = 1'b0;
        void'(group_changes.pop_front());
      end
      while (member_changes.size() > 0 && member_changes[0].effective <= accept_edge) begin
        member_view[member_changes[0].index] = member_changes[0].value[31:0];
        member_view_known[member_changes[0].index] = 1'b1;
        member_view_unsettled[member_changes[0].index] = 1'b0;
        void'(member_changes.pop_front());
      end
    endfunction

    // Each queue is kept in order of its effective edge.
    function void push_change(int queue_select, int effective, int index, bit [63:0] value);
      change_t change;
      int      last_effective;
      change.effective = effective;
      change.index = index;
      change.value = value;
      last_effective = -1000000;
      case (queue_select)
        0: begin
          if (seed_changes.size() > 0) last_effective = seed_changes[$].effective;
          seed_changes.push_back(change);
        end
        1: begin
          if (locator_changes.size() > 0) last_effective = locator_changes[$].effective;
          locator_changes.push_back(change);
        end
        2: begin
          if (group_changes.size() > 0) last_effective = group_changes[$].effective;
          group_changes.push_back(change);
        end
        default: begin
          if (member_changes.size() > 0) last_effective = member_changes[$].effective;
          member_changes.push_back(change);
        end
      endcase
      if (last_effective > effective) begin
        fail("bench: visibility changes out of order");
      end
    endfunction

    // Every result that the specification allows for one header: a group or member word
    // that a reset left unequal between copies gives two candidates.
    result_t candidates [4];
    bit      candidate_partial [4];
    bit      table_unknown;

    function int expected_results(header_t header, int accept_edge);
      parse_t    parse;
      bit [31:0] hash;
      bit [31:0] group_values [2];
      int        group_count;
      int        count;
      bit [15:0] hash16;
      bit [12:0] member;
      bit [31:0] member_values [2];
      int        member_count;

      apply_changes(accept_edge);
      parse = parse_header(header, locators_view);
      hash = crc32_key(parse.key, seed_view);
      table_unknown = 1'b0;
      count = 0;

      group_values[0] = group_view[header.group];
      group_values[1] = group_view_other[header.group];
      group_count = group_view_unsettled[header.group] ? 2 : 1;
      if (!group_view_known[header.group]) begin
        table_unknown = 1'b1;
        return 0;
      end
      for (int group_choice = 0; group_choice < group_count; group_choice++) begin
        hash16 = hash_half(group_values[group_choice], hash);
        member = member_index(group_values[group_choice], hash16);
        if (!member_view_known[member]) begin
          if (!allow_unknown_members) begin
            table_unknown = 1'b1;
            return 0;
          end
          // The entry was never written: member and hash are still judged
          candidates[count] = '0;
          candidates[count].member = member;
          candidates[count].hash = hash16;
          candidate_partial[count] = 1'b1;
          count++;
          continue;
        end
        member_values[0] = member_view[member];
        member_values[1] = member_view_other[member];
        member_count = member_view_unsettled[member] ? 2 : 1;
        for (int member_choice = 0; member_choice < member_count; member_choice++) begin
          candidates[count].next_hop = member_values[member_choice][15:0];
          candidates[count].port = member_values[member_choice][24:16];
          candidates[count].member = member;
          candidates[count].hash = hash16;
          candidate_partial[count] = 1'b0;
          count++;
        end
      end
      return count;
    endfunction

    // Hash of a header against the configuration as last written
    function bit [31:0] configured_hash(header_t header);
      parse_t parse;
      parse = parse_header(header, locators);
      return crc32_key(parse.key, seed);
    endfunction

    // Result of a header against the configuration as last written
    function result_t predict(header_t header);
      parse_t    parse;
      bit [31:0] hash;
      bit [31:0] group_value;
      result_t   result;
      parse = parse_header(header, locators);
      hash = crc32_key(parse.key, seed);
      group_value = group_entry[header.group];
      result.hash = hash_half(group_value, hash);
      result.member = member_index(group_value, result.hash);
      result.next_hop = member_entry[result.member][15:0];
      result.port = member_entry[result.member][24:16];
      return result;
    endfunction

    // Register access
    function bit [63:0] register_value(bit [7:0] address);
      int block;
      if (address == REGISTER_SEED) begin
        return {32'h0, seed};
      end
      block = (address - REGISTER_LOCATOR_BASE) >> 1;
      if (address[0]) begin
        return {61'h0, locators.control[block]};
      end
      return locators.prefix[block];
    endfunction

    function void register_write(bit [7:0] address, bit [63:0] data, int end_edge);
      int block;
      if (address == REGISTER_SEED) begin
        seed = data[31:0];
        push_change(0, end_edge - 2, 0, {32'h0, data[31:0]});
        return;
      end
      block = (address - REGISTER_LOCATOR_BASE) >> 1;
      if (address[0]) begin
        locators.control[block] = data[2:0];
        push_change(1, end_edge + 2, 16 + block, {61'h0, data[2:0]});
      end else begin
        locators.prefix[block] = data;
        push_change(1, end_edge + 2, block, data);
      end
    endfunction

    // Table writes
    function void group_write(bit [8:0] word, bit [63:0] data, int end_edge);
      pending_active = 1'b1;
      pending_group = 1'b1;
      pending_end_edge = end_edge;
      pending_first = 2 * word;
      pending_count = 2;
      for (int entry = 0; entry < 2; entry++) begin
        int index;
        index = 2 * word + entry;
        pending_old[entry] = group_entry[index];
        pending_old_known[entry] = group_known[index] && !group_unsettled[index];
        group_entry[index] = data[32 * entry +: 32];
        group_known[index] = 1'b1;
        group_unsettled[index] = 1'b0;
        push_change(2, end_edge + 2, index, {32'h0, data[32 * entry +: 32]});
      end
    endfunction

    function void member_write(bit [10:0] word, bit [63:0] first, bit [63:0] second, int end_edge);
      bit [127:0] data;
      data = {second, first};
      pending_active = 1'b1;
      pending_group = 1'b0;
      pending_end_edge = end_edge;
      pending_first = 4 * word;
      pending_count = 4;
      for (int entry = 0; entry < 4; entry++) begin
        int index;
        index = 4 * word + entry;
        pending_old[entry] = member_entry[index];
        pending_old_known[entry] = member_known[index] && !member_unsettled[index];
        member_entry[index] = data[32 * entry +: 32];
        member_known[index] = 1'b1;
        member_unsettled[index] = 1'b0;
        push_change(3, end_edge - 7, index, {32'h0, data[32 * entry +: 32]});
      end
    endfunction

    // Reads: every data value that may come back
    function void group_read_data(bit [8:0] word);
      bit [63:0] primary;
      bit [63:0] other;
      bit        unsettled;
      primary = {group_entry[2 * word + 1], group_entry[2 * word]};
      other = {group_other[2 * word + 1], group_other[2 * word]};
      unsettled = group_unsettled[2 * word] || group_unsettled[2 * word + 1];
      response_data.delete();
      response_any_data = 1'b0;
      if (!group_known[2 * word] || !group_known[2 * word + 1]) begin
        if (!allow_unknown_tables) begin
          fail($sformatf("bench: group word %0d is read before it was written", word));
        end
        response_any_data = 1'b1;
        return;
      end
      response_data.push_back(primary);
      if (unsettled) begin
        response_data.push_back(other);
      end
    endfunction

    function void member_read_data(bit [12:0] index);
      response_data.delete();
      response_any_data = 1'b0;
      if (!member_known[index]) begin
        if (!allow_unknown_tables) begin
          fail($sformatf("bench: member %0d is read before it was written", index));
        end
        response_any_data = 1'b1;
        return;
      end
      response_data.push_back({32'h0, member_entry[index]});
      if (member_unsettled[index]) begin
        response_data.push_back({32'h0, member_other[index]});
      end
    endfunction

    // Configuration packets
    function bit [3:0] header_status();
      bit [3:0] opcode;
      bit [3:0] copy;
      opcode = packet_header[47:44];
      copy = packet_header[43:40];
      if (packet_header[63:48] != CHECK_FIELD) begin
        return STATUS_CHECK;
      end
      if (opcode < OP_REGISTER_WRITE || opcode > OP_MEMBER_READ) begin
        return STATUS_OPCODE;
      end
      if ((opcode == OP_GROUP_READ || opcode == OP_MEMBER_READ) && copy >= lanes) begin
        return STATUS_COPY;
      end
      if ((opcode == OP_REGISTER_WRITE || opcode == OP_REGISTER_READ) && !register_exists(packet_header[7:0])) begin
        return STATUS_ADDRESS;
      end
      return STATUS_OK;
    endfunction

    function void expect_response(bit [3:0] status, bit read);
      response_due = 1'b1;
      response_request = packet_header;
      response_status = status;
      response_read = read;
      response_busy = read ? busy_policy : BUSY_NEVER;
      response_beats = 0;
      response_offered_edge = -1;
      response_was_busy = 1'b0;
      engine = ENGINE_RESPONSE;
    endfunction

    function void finish_packet();
      bit [3:0] opcode;
      bit [3:0] status;
      opcode = packet_header[47:44];
      status = header_status();
      if (status == STATUS_OK && packet_beats != beats_needed(opcode)) begin
        status = STATUS_LENGTH;
      end
      packet_end_edge = edge_index;
      if (status != STATUS_OK) begin
        response_data.delete();
        expect_response(status, 1'b0);
        return;
      end
      case (opcode)
        OP_REGISTER_WRITE: begin
          register_write(packet_header[7:0], packet_data[0], edge_index);
          engine = ENGINE_WRITE;
          write_kind = 0;
          write_minimum = 2;
        end
        OP_REGISTER_READ: begin
          response_data.delete();
          response_any_data = 1'b0;
          response_data.push_back(register_value(packet_header[7:0]));
          expect_response(STATUS_OK, 1'b1);
        end
        OP_GROUP_WRITE: begin
          group_write(packet_header[8:0], packet_data[0], edge_index);
          engine = ENGINE_WRITE;
          write_kind = 1;
          // Load at C + 2 and ten more cycles before the write is complete
          write_minimum = 12;
        end
        OP_GROUP_READ: begin
          group_read_data(packet_header[8:0]);
          expect_response(STATUS_OK, 1'b1);
        end
        OP_MEMBER_WRITE: begin
          member_write(packet_header[10:0], packet_data[0], packet_data[1], edge_index);
          engine = ENGINE_WRITE;
          write_kind = 2;
          // Load at C + 2 and the earliest drain at C + 3
          write_minimum = 3;
        end
        default: begin
          member_read_data(packet_header[12:0]);
          expect_response(STATUS_OK, 1'b1);
        end
      endcase
    endfunction

    function void take_configuration_beat(bit [63:0] data, bit last);
      case (engine)
        ENGINE_IDLE: begin
          packet_header = data;
          packet_beats = 1;
          if (last) begin
            finish_packet();
          end else begin
            engine = ENGINE_RECEIVING;
          end
        end
        ENGINE_RECEIVING: begin
          if (packet_beats <= 2) begin
            packet_data[packet_beats - 1] = data;
          end
          packet_beats++;
          if (last) begin
            finish_packet();
          end
        end
        default: begin
          fail("a configuration beat was transferred while the engine was busy");
        end
      endcase
    endfunction

    function void take_response_beat(logic [63:0] data, logic last);
      bit [63:0] expected;
      bit        matched;
      if (!response_due) begin
        fail($sformatf("response beat %h transferred with no response due", data));
        return;
      end
      if (response_beats == 0) begin
        expected = response_header(response_request, response_status);
        if (response_busy != BUSY_NEVER && data === response_header(response_request, STATUS_BUSY)) begin
          response_was_busy = 1'b1;
          if (last !== 1'b1) begin
            fail("BUSY response header without last");
          end
          if (response_offered_edge < packet_end_edge + BUSY_CYCLES) begin
            fail($sformatf("BUSY response offered %0d edges after the read, before %0d cycles had passed",
                           response_offered_edge - packet_end_edge, BUSY_CYCLES));
          end
          busy_done++;
          finish_response();
          return;
        end
        if (data !== expected) begin
          fail($sformatf("response header: expected %h, seen %h (request %h)", expected, data, response_request));
          return;
        end
        if (response_busy == BUSY_REQUIRED) begin
          fail($sformatf("read %h completed with OK where no free macro cycle existed", response_request));
          return;
        end
        if (response_read) begin
          if (last !== 1'b0) begin
            fail("read response header with last set");
          end
          response_beats = 1;
          response_header_edge = edge_index;
        end else begin
          if (last !== 1'b1) begin
            fail("error response header without last");
          end
          errors_done++;
          finish_response();
        end
        return;
      end
      matched = response_any_data;
      foreach (response_data[index]) begin
        if (data === response_data[index]) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("response data for request %h: expected %h, seen %h", response_request,
                       response_data.size() > 0 ? response_data[0] : 64'h0, data));
      end
      if (last !== 1'b1) begin
        fail("response data beat without last");
      end
      reads_done++;
      finish_response();
    endfunction

    function void finish_response();
      response_due = 1'b0;
      engine = ENGINE_RELEASE;
      release_edge = edge_index;
    endfunction

    // Reset entry: what the specification clears, and the write that may be cut
    function void enter_reset();
      int load_edge;
      bit quiet;
      resets_seen++;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        for (int slot = 0; slot < 16; slot++) begin
          in_flight[lane][slot].valid = 1'b0;
        end
      end
      apply_changes(edge_index + 1000);
      seed = '0;
      locators = '0;
      seed_view = '0;
      locators_view = '0;
      seed_changes.delete();
      locator_changes.delete();

      if (pending_active && engine == ENGINE_WRITE) begin
        load_edge = pending_end_edge + 2;
        quiet = last_header_edge < load_edge - 12;
        if (load_edge >= edge_index || (quiet && load_edge + 1 >= edge_index)) begin
          // Not loaded, or loaded with no free cycle left before reset: every copy keeps the old word
          for (int entry = 0; entry < pending_count; entry++) begin
            restore_entry(pending_first + entry, pending_old[entry], pending_old_known[entry], 1'b0);
          end
        end else if (!quiet) begin
          for (int entry = 0; entry < pending_count; entry++) begin
            restore_entry(pending_first + entry, pending_old[entry], pending_old_known[entry], 1'b1);
          end
        end
      end
      pending_active = 1'b0;
      engine = ENGINE_IDLE;
      response_due = 1'b0;
      response_data.delete();
      packet_beats = 0;
    endfunction

    function void restore_entry(int index, bit [31:0] old_value, bit old_known, bit unsettled);
      if (pending_group) begin
        if (unsettled) begin
          group_other[index] = old_value;
          group_view_other[index] = old_value;
          group_unsettled[index] = old_known;
          group_view_unsettled[index] = old_known;
          group_known[index] = old_known;
          group_view_known[index] = old_known;
        end else begin
          group_entry[index] = old_value;
          group_view[index] = old_value;
          group_known[index] = old_known;
          group_view_known[index] = old_known;
        end
      end else begin
        if (unsettled) begin
          member_other[index] = old_value;
          member_view_other[index] = old_value;
          member_unsettled[index] = old_known;
          member_view_unsettled[index] = old_known;
          member_known[index] = old_known;
          member_view_known[index] = old_known;
        end else begin
          member_entry[index] = old_value;
          member_view[index] = old_value;
          member_known[index] = old_known;
          member_view_known[index] = old_known;
        end
      end
    endfunction

    // Lane results due at this edge
    function void check_results(observation_t observed, bit in_reset);
      int        slot;
      bit        expected_valid;
      int        count;
      bit        matched;
      bit        partial;
      result_t   seen;
      in_flight_t entry;

      result_accept_edge = edge_index - RESULT_LATENCY;
      slot = (edge_index - RESULT_LATENCY) & 15;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        result_seen[lane] = 1'b0;
      end
      for (int lane = 0; lane < lanes; lane++) begin
        entry = in_flight[lane][slot];
        expected_valid = !in_reset && entry.valid && entry.accept_edge == edge_index - RESULT_LATENCY;
        if (observed.res_valid[lane] !== expected_valid) begin
          fail($sformatf("lane %0d: res_valid expected %0d, seen %b (last header on the lane at edge %0d)", lane,
                         expected_valid, observed.res_valid[lane], entry.accept_edge));
          return;
        end
        seen.next_hop = observed.res_next_hop[lane];
        seen.port = observed.res_port[lane];
        seen.member = observed.res_member[lane];
        seen.hash = observed.res_hash[lane];
        if (expected_valid) begin
          in_flight[lane][slot].valid = 1'b0;
          lookups_done++;
          count = expected_results(entry.header, entry.accept_edge);
          if (table_unknown) begin
            if (!allow_unknown_tables) begin
              fail($sformatf("bench: lane %0d header of edge %0d uses group %0d, which is not fully written",
                             lane, entry.accept_edge, entry.header.group));
            end
            held_known[lane] = 1'b0;
            continue;
          end
          matched = 1'b0;
          partial = 1'b0;
          for (int index = 0; index < count; index++) begin
            if (candidate_partial[index]) begin
              if (!$isunknown({observed.res_member[lane], observed.res_hash[lane]}) &&
                  seen.member == candidates[index].member && seen.hash == candidates[index].hash) begin
                matched = 1'b1;
                partial = 1'b1;
              end
            end else if (!$isunknown({observed.res_next_hop[lane], observed.res_port[lane],
                                      observed.res_member[lane], observed.res_hash[lane]}) &&
                         seen == candidates[index]) begin
              matched = 1'b1;
            end
          end
          if (forbidden_group == entry.header.group) begin
            foreach (forbidden_hops[index]) begin
              if (observed.res_next_hop[lane] === forbidden_hops[index]) begin
                fail($sformatf("lane %0d: header of edge %0d for group %0d carries next hop %h of another group",
                               lane, entry.accept_edge, forbidden_group, forbidden_hops[index]));
                return;
              end
            end
          end
          if (!matched) begin
            fail($sformatf("lane %0d: header of edge %0d (group %0d): expected %s, seen next hop %h port %h member %h hash %h",
                           lane, entry.accept_edge, entry.header.group, result_text(candidates[0]),
                           observed.res_next_hop[lane], observed.res_port[lane], observed.res_member[lane],
                           observed.res_hash[lane]));
            return;
          end
          results_checked++;
          result_seen[lane] = !partial;
          result_value[lane] = seen;
          result_header[lane] = entry.header;
          held_known[lane] = !partial;
          held_result[lane] = seen;
        end else if (held_known[lane]) begin
          if ({observed.res_next_hop[lane], observed.res_port[lane], observed.res_member[lane],
               observed.res_hash[lane]} !== held_result[lane]) begin
            fail($sformatf("lane %0d: result fields changed while res_valid was low: held %s, seen %h %h %h %h", lane,
                           result_text(held_result[lane]), observed.res_next_hop[lane], observed.res_port[lane],
                           observed.res_member[lane], observed.res_hash[lane]));
            return;
          end
        end
      end
    endfunction

    // Configuration outputs after this edge
    function void check_configuration(stimulus_t stimulus, observation_t observed, observation_t previous,
                                      bit in_reset, bit ready_low);
      int latency;

      // Response channel
      if (in_reset) begin
        if (observed.cfg_out_valid !== 1'b0) begin
          fail($sformatf("cfg_out_valid is %b in reset", observed.cfg_out_valid));
        end
      end else begin
        if (previous.cfg_out_valid === 1'b1 && !stimulus.cfg_out_ready) begin
          if (observed.cfg_out_valid !== 1'b1 || observed.cfg_out_data !== previous.cfg_out_data ||
              observed.cfg_out_last !== previous.cfg_out_last) begin
            fail($sformatf("response beat changed before it was transferred: %b %h %b, then %b %h %b",
                           previous.cfg_out_valid, previous.cfg_out_data, previous.cfg_out_last,
                           observed.cfg_out_valid, observed.cfg_out_data, observed.cfg_out_last));
          end
        end
        // One idle cycle between the header and the data beat of a read response
        if (response_due && response_beats == 1 && edge_index == response_header_edge &&
            observed.cfg_out_valid !== 1'b0) begin
          fail("read response data beat offered without the idle cycle after its header");
        end
        if (response_due && response_beats == 1 && edge_index == response_header_edge + 1 &&
            observed.cfg_out_valid !== 1'b1) begin
          fail("read response data beat not offered in the cycle after the idle cycle");
        end
        if (observed.cfg_out_valid === 1'b1) begin
          if (!response_due) begin
            fail($sformatf("cfg_out_valid with no response due (data %h)", observed.cfg_out_data));
          end else if (response_offered_edge < 0) begin
            response_offered_edge = edge_index;
            latency = edge_index - packet_end_edge;
            if (response_read && !lanes_quiet() && latency > max_read_latency) begin
              max_read_latency = latency;
            end
            if (response_read && lanes_quiet() && latency > max_idle_read_latency) begin
              max_idle_read_latency = latency;
            end
          end
        end else if (observed.cfg_out_valid !== 1'b0) begin
          fail($sformatf("cfg_out_valid is %b", observed.cfg_out_valid));
        end
        if (response_due && response_offered_edge < 0) begin
          latency = edge_index - packet_end_edge;
          if (!response_read && latency > idle_read_bound) begin
            fail($sformatf("error response not offered %0d edges after the packet's last beat", latency));
          end else if (response_read && lanes_quiet() && response_busy == BUSY_NEVER && latency > idle_read_bound) begin
            fail($sformatf("read response not offered %0d edges after the read, with idle lanes", latency));
          end else if (response_read && response_busy == BUSY_NEVER && latency > read_bound) begin
            fail($sformatf("read response not offered %0d edges after the read (bound %0d)", latency, read_bound));
          end else if (response_read && latency > BUSY_CYCLES + 12) begin
            fail($sformatf("read response not offered %0d edges after the read", latency));
          end
        end
      end
      if (observed.cfg_out_valid === 1'b1) begin
        out_held_known = 1'b1;
        out_held_data = observed.cfg_out_data;
      end else if (out_held_known && observed.cfg_out_data !== out_held_data) begin
        fail($sformatf("cfg_out_data changed while cfg_out_valid was low: %h, then %h", out_held_data,
                       observed.cfg_out_data));
      end

      // Input channel
      if (ready_low) begin
        if (observed.cfg_in_ready !== 1'b0) begin
          fail($sformatf("cfg_in_ready is %b during reset", observed.cfg_in_ready));
        end
        return;
      end
      case (engine)
        ENGINE_IDLE, ENGINE_RECEIVING: begin
          if (observed.cfg_in_ready !== 1'b1) begin
            fail($sformatf("cfg_in_ready is %b while the engine takes a packet", observed.cfg_in_ready));
          end
        end
        ENGINE_WRITE: begin
          latency = edge_index - packet_end_edge;
          if (observed.cfg_in_ready === 1'b1) begin
            if (latency < write_minimum || (lanes_quiet() && write_kind == 2 && latency < 4)) begin
              fail($sformatf("cfg_in_ready high %0d edges after the last beat of a %s write, before it can be complete",
                             latency, write_name()));
            end
            if (write_kind != 0) begin
              if (!lanes_quiet() && latency > max_write_latency) begin
                max_write_latency = latency;
              end
              if (lanes_quiet() && write_kind == 1 && latency > max_idle_group_write) begin
                max_idle_group_write = latency;
              end
              if (lanes_quiet() && write_kind == 2 && latency > max_idle_member_write) begin
                max_idle_member_write = latency;
              end
            end
            pending_active = 1'b0;
            writes_done++;
            packets_done++;
            engine = ENGINE_IDLE;
          end else if (observed.cfg_in_ready !== 1'b0) begin
            fail($sformatf("cfg_in_ready is %b", observed.cfg_in_ready));
          end else if (write_kind == 0 && latency >= 2) begin
            fail("a register write did not take the next packet 3 edges after its data beat");
          end else if (lanes_quiet() && write_kind == 2 && latency >= 4) begin
            fail("a member write with idle lanes did not take the next packet 5 edges after its last beat");
          end else if (lanes_quiet() && write_kind == 1 && latency >= 12) begin
            fail("a group write with idle lanes did not take the next packet 13 edges after its last beat");
          end else if (latency >= write_bound) begin
            fail($sformatf("a %s write is not complete %0d edges after its last beat (bound %0d)",
                           write_name(), latency, write_bound));
          end
        end
        ENGINE_RESPONSE: begin
          if (observed.cfg_in_ready !== 1'b0) begin
            fail($sformatf("cfg_in_ready is %b before the response was transferred", observed.cfg_in_ready));
          end
        end
        default: begin
          // cfg_in_ready rises at the edge after the last response beat is transferred
          if (edge_index == release_edge) begin
            if (observed.cfg_in_ready !== 1'b0) begin
              fail($sformatf("cfg_in_ready is %b at the edge that transfers the last response beat",
                             observed.cfg_in_ready));
            end
          end else if (observed.cfg_in_ready === 1'b1) begin
            packets_done++;
            engine = ENGINE_IDLE;
          end else begin
            fail($sformatf("cfg_in_ready is %b the edge after the last response beat was transferred",
                           observed.cfg_in_ready));
          end
        end
      endcase
    endfunction

    // One clock edge: the inputs that it sampled and the outputs that followed it
    observation_t previous;

    function string step(stimulus_t stimulus, observation_t observed);
      bit in_reset;
      bit ready_low;

      failure = "";
      edge_index++;
      reset_samples = {reset_samples[2:0], stimulus.rst_n};
      in_reset = !reset_samples[3];
      ready_low = !reset_samples[2];
      if (ready_low) begin
        armed_ready = 1'b1;
      end
      // Nothing is judged before reset has acted
      if (!armed && in_reset) begin
        armed = 1'b1;
        previous = observed;
        previous.cfg_out_valid = 1'b0;
        previous.cfg_in_ready = 1'b0;
      end
      if (!armed) begin
        if (armed_ready && ready_low && observed.cfg_in_ready !== 1'b0) begin
          fail($sformatf("cfg_in_ready is %b two edges after reset was sampled", observed.cfg_in_ready));
        end
        previous = observed;
        return failure;
      end

      if (previous.cfg_out_valid === 1'b1 && stimulus.cfg_out_ready) begin
        take_response_beat(previous.cfg_out_data, previous.cfg_out_last);
      end

      if (in_reset) begin
        if (!reset_active) begin
          reset_active = 1'b1;
          reset_start_edge = edge_index;
          enter_reset();
        end
      end else begin
        if (reset_active) begin
          reset_active = 1'b0;
          reset_exit_edge = edge_index;
        end
        for (int lane = 0; lane < lanes; lane++) begin
          if (stimulus.hdr_valid[lane]) begin
            in_flight[lane][edge_index & 15].valid = 1'b1;
            in_flight[lane][edge_index & 15].accept_edge = edge_index;
            in_flight[lane][edge_index & 15].header = stimulus.hdr[lane];
            last_header_edge = edge_index;
          end
        end
        if (stimulus.cfg_in_valid && previous.cfg_in_ready === 1'b1) begin
          take_configuration_beat(stimulus.cfg_in_data, stimulus.cfg_in_last);
        end
      end

      check_results(observed, in_reset);
      check_configuration(stimulus, observed, previous, in_reset, ready_low);
      previous = observed;
      return failure;
    endfunction

  endclass

endpackage
