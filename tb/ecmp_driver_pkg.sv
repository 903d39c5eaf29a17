// Stimulus of the maardu_ecmp bench: random numbers, headers, table contents and the
// configuration master
package ecmp_driver_pkg;

  import ecmp_model_pkg::*;

  localparam int TRAFFIC_POOL = 0;
  localparam int TRAFFIC_FIXED = 1;
  localparam int TRAFFIC_PATTERN = 2;
  localparam int TRAFFIC_LIST = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;

  typedef struct packed {
    bit [63:0] data;
    bit        last;
  } beat_t;

  typedef struct packed {
    int first;
    int count;
  } region_t;

  class ecmp_driver;

    int lanes;

    // The bench's own random numbers, so that every simulator sees the same stimulus. Each
    // number is drawn in a statement of its own, because the order in which operands, arguments
    // and the arms of ?: are evaluated is not defined, and the simulators differ there.
    bit [63:0] random_state;

    // Lanes
    int      lane_percent [MAX_LANES];
    int      lane_group [MAX_LANES];
    int      traffic_mode;
    header_t flow_pool[$];
    int      group_pool[$];
    header_t fixed_header [MAX_LANES];
    header_t pattern_header [2];
    header_t crafted[$];
    int      crafted_copies;

    // Configuration master: a beat stays offered until it is transferred
    beat_t master_queue[$];
    bit    master_presenting;
    beat_t master_beat;
    int    master_gap_percent;
    bit    oneshot_pending;
    bit    oneshot_active;
    beat_t oneshot_beat;
    int    tag_counter;

    // Response ready
    int out_ready_mode;
    int out_ready_percent;
    int stretch_left;
    bit stretch_level;

    // Written parts of the tables
    region_t  regions[$];
    int       group_words[$];
    int       member_words[$];
    bit [7:0] packet_bytes [48];

    function new(int lanes, int seed);
      this.lanes = lanes;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) begin
        random_state = 1;
      end
      traffic_mode = TRAFFIC_POOL;
      crafted_copies = 1;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_percent[lane] = 0;
        lane_group[lane] = -1;
        fixed_header[lane] = '0;
      end
      pattern_header[0] = '0;
      pattern_header[1] = '0;
      master_presenting = 1'b0;
      master_beat = '0;
      master_gap_percent = 0;
      oneshot_pending = 1'b0;
      oneshot_active = 1'b0;
      oneshot_beat = '0;
      tag_counter = 0;
      out_ready_mode = READY_ALWAYS;
      out_ready_percent = 100;
      stretch_left = 0;
      stretch_level = 1'b0;
      for (int index = 0; index < 48; index++) begin
        packet_bytes[index] = '0;
      end
    endfunction

    // A beat offered at the last edge was transferred
    function void transferred();
      if (!oneshot_active) begin
        master_presenting = 1'b0;
      end
    endfunction
    function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    // Values of several random words, drawn in a fixed order
    function bit [63:0] random64();
      bit [31:0] high;
      bit [31:0] low;
      high = random32();
      low = random32();
      return {high, low};
    endfunction

    function bit [127:0] random128();
      bit [63:0] high;
      bit [63:0] low;
      high = random64();
      low = random64();
      return {high, low};
    endfunction

    function int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() >> 1) % limit;
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function header_t next_header(int lane, int next_edge);
      header_t header;
      case (traffic_mode)
        TRAFFIC_FIXED: begin
          header = fixed_header[lane];
        end
        TRAFFIC_PATTERN: begin
          header = pattern_header[next_edge & 1];
        end
        default: begin
          header = flow_pool[random_below(flow_pool.size())];
          header.group = group_pool[random_below(group_pool.size())];
        end
      endcase
      if (lane_group[lane] >= 0) begin
        header.group = lane_group[lane];
      end
      return header;
    endfunction

    function stimulus_t build_stimulus(int next_edge);
      stimulus_t stimulus;
      stimulus = '0;

      // Lanes
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        stimulus.hdr_valid[lane] = 1'b0;
        if (lane >= lanes) begin
          stimulus.hdr[lane] = '0;
          continue;
        end
        stimulus.hdr_valid[lane] = 1'b1;
        if (lane_percent[lane] < 100) begin
          stimulus.hdr_valid[lane] = chance(lane_percent[lane]);
        end
        if (traffic_mode == TRAFFIC_LIST) begin
          if (stimulus.hdr_valid[lane] && crafted.size() > 0) begin
            stimulus.hdr[lane] = crafted.pop_front();
          end else begin
            stimulus.hdr_valid[lane] = 1'b0;
          end
        end else if (flow_pool.size() > 0 && group_pool.size() > 0) begin
          stimulus.hdr[lane] = next_header(lane, next_edge);
        end else begin
          stimulus.hdr_valid[lane] = 1'b0;
        end
      end

      // Configuration master: a beat stays offered until it is transferred
      oneshot_active = 1'b0;
      if (oneshot_pending) begin
        oneshot_pending = 1'b0;
        oneshot_active = 1'b1;
        stimulus.cfg_in_valid = 1'b1;
        stimulus.cfg_in_data = oneshot_beat.data;
        stimulus.cfg_in_last = oneshot_beat.last;
      end else begin
        if (!master_presenting && master_queue.size() > 0) begin
          if (!chance(master_gap_percent)) begin
            master_beat = master_queue.pop_front();
            master_presenting = 1'b1;
          end
        end
        stimulus.cfg_in_valid = master_presenting;
        if (master_presenting) begin
          stimulus.cfg_in_data = master_beat.data;
        end else begin
          stimulus.cfg_in_data = random64();
        end
        stimulus.cfg_in_last = master_presenting ? master_beat.last : 1'b0;
      end

      // Response ready
      case (out_ready_mode)
        READY_RANDOM: begin
          stimulus.cfg_out_ready = chance(out_ready_percent);
        end
        READY_STRETCHES: begin
          if (stretch_left == 0) begin
            stretch_level = !stretch_level;
            if (stretch_level) begin
              stretch_left = 1 + random_below(12);
            end else begin
              stretch_left = 1 + random_below(60);
            end
          end
          stretch_left--;
          stimulus.cfg_out_ready = stretch_level;
        end
        READY_LOW: begin
          stimulus.cfg_out_ready = 1'b0;
        end
        default: begin
          stimulus.cfg_out_ready = 1'b1;
        end
      endcase
      return stimulus;
    endfunction

    // Configuration packets
    function void send(bit [63:0] data, bit last);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      master_queue.push_back(beat);
    endfunction

    function bit [63:0] request(bit [3:0] opcode, bit [3:0] copy, bit [15:0] address);
      tag_counter++;
      return configuration_header(opcode, copy, tag_counter[7:0], random32()[15:0], address);
    endfunction

    function bit [3:0] any_copy();
      return random32()[3:0];
    endfunction

    function void register_write(bit [7:0] address, bit [63:0] value);
      bit [3:0] copy;
      copy = any_copy();
      send(request(OP_REGISTER_WRITE, copy, {8'h00, address}), 1'b0);
      send(value, 1'b1);
    endfunction

    function void register_read(bit [7:0] address);
      bit [3:0] copy;
      copy = any_copy();
      send(request(OP_REGISTER_READ, copy, {8'h00, address}), 1'b1);
    endfunction

    function void group_write(int word, bit [63:0] value);
      bit [3:0] copy;
      bit [6:0] upper;
      copy = any_copy();
      upper = random32()[6:0];
      send(request(OP_GROUP_WRITE, copy, {upper, word[8:0]}), 1'b0);
      send(value, 1'b1);
    endfunction

    function void group_read(int copy, int word);
      bit [6:0] upper;
      upper = random32()[6:0];
      send(request(OP_GROUP_READ, copy[3:0], {upper, word[8:0]}), 1'b1);
    endfunction

    function void member_write(int word, bit [127:0] value);
      bit [3:0] copy;
      bit [4:0] upper;
      copy = any_copy();
      upper = random32()[4:0];
      send(request(OP_MEMBER_WRITE, copy, {upper, word[10:0]}), 1'b0);
      send(value[63:0], 1'b0);
      send(value[127:64], 1'b1);
    endfunction

    function void member_read(int copy, int index);
      bit [2:0] upper;
      upper = random32()[2:0];
      send(request(OP_MEMBER_READ, copy[3:0], {upper, index[12:0]}), 1'b1);
    endfunction

    function void clear_master();
      master_queue.delete();
      master_presenting = 1'b0;
    endfunction

    // Beats the master still has to transfer before the current packet's last beat
    function int beats_before_last();
      int position;
      if (master_presenting) begin
        if (master_beat.last) begin
          return 0;
        end
        position = 1;
      end else begin
        position = 0;
      end
      foreach (master_queue[index]) begin
        if (master_queue[index].last) begin
          return position;
        end
        position++;
      end
      return -1;
    endfunction

    // Header builders
    function void bytes_random();
      for (int index = 0; index < 48; index++) begin
        packet_bytes[index] = random32()[7:0];
      end
    endfunction

    function void put(int index, bit [7:0] value);
      if (index >= 0 && index < 48) begin
        packet_bytes[index] = value;
      end
    endfunction

    function void put_ipv6(int offset, bit [7:0] protocol);
      put(offset, {4'h6, random32()[3:0]});
      put(offset + 6, protocol);
    endfunction

    function void put_ipv4(int offset, bit [3:0] header_length, bit [7:0] protocol, bit more_fragments,
                                     bit [12:0] fragment_offset);
      put(offset, {4'h4, header_length});
      put(offset + 6, {1'b0, random32()[0], more_fragments, fragment_offset[12:8]});
      put(offset + 7, fragment_offset[7:0]);
      put(offset + 9, protocol);
    endfunction

    function void put_srh(bit [7:0] next_header, bit [7:0] length, bit [7:0] routing_type);
      put(0, next_header);
      put(1, length);
      put(2, routing_type);
    endfunction

    function header_t packed_header(bit [7:0] next_header, bit [127:0] dst, bit [9:0] group);
      header_t header;
      header.group = group;
      header.dst = dst;
      header.flow_label = random32()[19:0];
      if (chance(30)) begin
        header.flow_label = 20'h0;
      end
      header.next_header = next_header;
      for (int index = 0; index < 48; index++) begin
        header.bytes[383 - 8 * index -: 8] = packet_bytes[index];
      end
      return header;
    endfunction

    // Standard locator blocks: overlapping pairs, every length and one disabled block
    function bit [63:0] standard_prefix(int block);
      case (block)
        0: return 64'h2001_0db8_0000_0000;
        1: return 64'h2001_0000_0000_0000;
        2: return 64'hfc00_0011_0022_0000;
        3: return 64'hfd00_1111_2222_3333;
        4: return 64'h3fff_0000_0000_0000;
        7: return 64'hfc00_0011_0000_0000;
        15: return 64'h2a00_abcd_ef01_2345;
        default: return 64'h0;
      endcase
    endfunction

    function bit [2:0] standard_control(int block);
      case (block)
        0: return 3'b011;
        1: return 3'b001;
        2: return 3'b101;
        3: return 3'b111;
        4: return 3'b010;
        7: return 3'b011;
        15: return 3'b111;
        default: return 3'b000;
      endcase
    endfunction

    function bit [127:0] random_destination();
      bit [127:0] tail;
      int         selector;
      bit [15:0]  unit;
      tail = random128();
      selector = random_below(10);
      unit = 16'(random_below(50));
      case (selector)
        0, 1, 2: return {32'h2001_0db8, tail[95:0]};
        3: return {16'h2001, 16'h0db9 + unit, tail[95:0]};
        4: return {48'hfc00_0011_0022, tail[79:0]};
        5: return {32'hfc00_0011, 16'h0023 + unit, tail[79:0]};
        6: return {64'hfd00_1111_2222_3333, tail[63:0]};
        7: return {64'h2a00_abcd_ef01_2345, tail[63:0]};
        8: return {32'h3fff_0000, tail[95:0]};
        default: return tail;
      endcase
    endfunction

    function bit [7:0] pick_protocol();
      int choice;
      choice = random_below(100);
      if (choice < 45) return 8'd6;
      if (choice < 85) return 8'd17;
      if (choice < 90) return 8'd132;
      if (choice < 95) return 8'd1;
      return 8'd58;
    endfunction

    function header_t make_flow();
      int       choice;
      int       offset;
      bit [7:0] next;
      bit [7:0] length;
      bit [7:0] next_header;
      bit [3:0] header_length;
      bit [7:0] protocol;
      bit       more_fragments;
      bit [12:0] fragment_offset;
      int        selector;
      bytes_random();
      choice = random_below(100);
      if (choice < 15) begin
        next_header = 8'd41;
        put_ipv6(0, pick_protocol());
      end else if (choice < 30) begin
        next_header = 8'd4;
        header_length = 4'(5 + random_below(4));
        if (chance(80)) begin
          header_length = 4'd5;
        end
        protocol = pick_protocol();
        more_fragments = chance(5);
        fragment_offset = 13'(random_below(8000));
        if (!chance(5)) begin
          fragment_offset = 13'd0;
        end
        put_ipv4(0, header_length, protocol, more_fragments, fragment_offset);
      end else if (choice < 60) begin
        next_header = 8'd43;
        length = 8'(2 * random_below(3));
        selector = random_below(4);
        case (selector)
          0: next = 8'd41;
          1: next = 8'd4;
          2: next = 8'd6;
          default: next = 8'd17;
        endcase
        put_srh(next, length, 8'd4);
        offset = (length + 1) * 8;
        if (next == 8'd41) begin
          put_ipv6(offset, pick_protocol());
        end else if (next == 8'd4) begin
          put_ipv4(offset, 4'd5, pick_protocol(), 1'b0, 13'd0);
        end
      end else if (choice < 75) begin
        next_header = 8'd6;
      end else if (choice < 88) begin
        next_header = 8'd17;
      end else if (choice < 91) begin
        next_header = 8'd132;
      end else begin
        selector = random_below(5);
        case (selector)
          0: next_header = 8'd58;
          1: next_header = 8'd59;
          2: next_header = 8'd0;
          3: next_header = 8'd44;
          default: next_header = 8'd50;
        endcase
      end
      return packed_header(next_header, random_destination(), 10'd0);
    endfunction

    function void build_flow_pool(int count);
      flow_pool.delete();
      repeat (count) begin
        flow_pool.push_back(make_flow());
      end
    endfunction

    // Table contents
    function bit [127:0] random_member_word();
      return random128();
    endfunction

    function bit [31:0] make_group_entry();
      region_t region;
      int      size;
      int      base;
      bit [4:0] reserved;
      bit       half;
      int       selector;
      region = regions[random_below(regions.size())];
      selector = random_below(10);
      case (selector)
        0: size = 0;
        1: size = 1;
        2, 3, 4, 5: size = 2 + random_below(15);
        6, 7, 8: size = 17 + random_below(48);
        default: size = region.count;
      endcase
      if (size > region.count) begin
        size = region.count;
      end
      if (size == 0) begin
        base = region.first + random_below(region.count);
      end else begin
        base = region.first + random_below(region.count - size + 1);
      end
      reserved = random32()[4:0];
      half = random32()[0];
      return {reserved, half, 13'(size), 13'(base % MEMBER_ENTRIES)};
    endfunction

    // A group entry with reserved bits that follow from the fields, so that no random number is drawn
    function bit [31:0] group_entry(int base, int size, bit half);
      bit [4:0] reserved;
      reserved = 5'(base + 3 * size + 1);
      return {reserved, half, 13'(size), 13'(base)};
    endfunction

    function bit [63:0] random_group_word();
      bit [31:0] low;
      bit [31:0] high;
      low = make_group_entry();
      high = make_group_entry();
      return {high, low};
    endfunction

    function void random_group_read();
      int copy;
      int word;
      copy = random_below(lanes);
      word = group_words[random_below(group_words.size())];
      group_read(copy, word);
    endfunction

    function void random_member_read();
      int copy;
      int index;
      copy = random_below(lanes);
      index = known_member_index();
      member_read(copy, index);
    endfunction

    function void random_member_write();
      int word;
      word = member_words[random_below(member_words.size())];
      member_write(word, random_member_word());
    endfunction

    function void add_group_word(int word);
      foreach (group_words[index]) begin
        if (group_words[index] == word) begin
          return;
        end
      end
      group_words.push_back(word);
    endfunction

    function void add_member_word(int word);
      foreach (member_words[index]) begin
        if (member_words[index] == word) begin
          return;
        end
      end
      member_words.push_back(word);
    endfunction

    function int known_member_index();
      region_t region;
      region = regions[random_below(regions.size())];
      return (region.first + random_below(region.count)) % MEMBER_ENTRIES;
    endfunction

    function bit [7:0] any_register();
      int choice;
      choice = random_below(33);
      return choice == 32 ? REGISTER_SEED : 8'(REGISTER_LOCATOR_BASE + choice);
    endfunction

    // Random traffic and configuration
    function void randomize_traffic();
      int choice;
      choice = random_below(6);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_percent[lane] = random_below(101);
        if (choice == 0) begin
          lane_percent[lane] = 100;
        end else if (choice == 1) begin
          lane_percent[lane] = 0;
        end
      end
      choice = random_below(8);
      out_ready_mode = choice < 4 ? READY_ALWAYS : choice < 6 ? READY_RANDOM : READY_STRETCHES;
      out_ready_percent = 20 + random_below(80);
      master_gap_percent = random_below(60);
      if (chance(50)) begin
        master_gap_percent = 0;
      end
    endfunction

    // A crafted header through both hash halves, each repeated so that it can reach every lane
    function void add_crafted(header_t header);
      for (int group = 0; group < 2; group++) begin
        header.group = 10'(group);
        repeat (crafted_copies) begin
          crafted.push_back(header);
        end
      end
    endfunction

    function bit [127:0] destination_case(int index);
      bit [127:0] tail;
      tail = random128();
      case (index)
        0: return {32'h2001_0db8, tail[95:0]};
        1: return {64'h2001_0db8_0000_0000, 64'h0};
        2: return {16'h2001, 16'h0db9, tail[95:0]};
        3: return {16'h2001, tail[111:0]};
        4: return {48'hfc00_0011_0022, tail[79:0]};
        5: return {48'hfc00_0011_0023, tail[79:0]};
        6: return {48'hfc00_0011_0022, 16'h0000, 64'h0};
        7: return {64'hfd00_1111_2222_3333, tail[63:0]};
        8: return {64'hfd00_1111_2222_3332, tail[63:0]};
        9: return {64'h2a00_abcd_ef01_2345, tail[63:0]};
        10: return {64'h2a00_abcd_ef01_2344, tail[63:0]};
        11: return {32'h3fff_0000, tail[95:0]};
        12: return {32'hfc01_0011, tail[95:0]};
        13: return {128'h2001_0db8_0100_0200_0300_0000_0000_0000};
        14: return {16'h2000, tail[111:0]};
        default: return tail;
      endcase
    endfunction

    function void set_lanes(int percent);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_percent[lane] = percent;
      end
    endfunction

    function void clear_lane_groups();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_group[lane] = -1;
      end
    endfunction

    // One malformed packet of each kind, by number
    function void malformed_packet(int kind);
      bit [63:0] header;
      case (kind)
        0: begin
          send({16'hEC5B, request(OP_REGISTER_READ, 4'd0, 16'h0000)[47:0]}, 1'b1);
        end
        1: begin
          // The dropped beat looks like a valid register read and must not execute
          send({16'h0000, request(OP_REGISTER_WRITE, 4'd0, 16'h0000)[47:0]}, 1'b0);
          send(request(OP_REGISTER_READ, 4'd0, 16'h0000), 1'b0);
          send({32'h0, random32()}, 1'b1);
        end
        2: begin
          send({16'h5AEC, request(4'd9, 4'd0, 16'h0021)[47:0]}, 1'b1);
        end
        3: begin
          send(request(4'd0, 4'd0, 16'h0000), 1'b1);
        end
        4: begin
          send(request(4'd7, 4'd0, 16'h0000), 1'b0);
          send(random64(), 1'b1);
        end
        5: begin
          send(request(4'd15, 4'd1, 16'h0020), 1'b0);
          send(random64(), 1'b0);
          send(random64(), 1'b1);
        end
        6: begin
          send(request(OP_GROUP_READ, 4'(lanes), 16'h0000), 1'b1);
        end
        7: begin
          send(request(OP_MEMBER_READ, 4'd15, 16'h0000), 1'b1);
        end
        8: begin
          send(request(OP_GROUP_READ, 4'd9, 16'h0002), 1'b0);
          send(random64(), 1'b1);
        end
        9: begin
          send(request(OP_REGISTER_READ, 4'd0, 16'h0001), 1'b1);
        end
        10: begin
          send(request(OP_REGISTER_READ, 4'd0, 16'h001F), 1'b1);
        end
        11: begin
          send(request(OP_REGISTER_READ, 4'd0, 16'h0040), 1'b1);
        end
        12: begin
          send(request(OP_REGISTER_WRITE, 4'd0, 16'h00FF), 1'b0);
          send(random64(), 1'b1);
        end
        13: begin
          send(request(OP_REGISTER_WRITE, 4'd0, 16'h0010), 1'b1);
        end
        14: begin
          send(request(OP_REGISTER_WRITE, 4'd0, 16'h0000), 1'b1);
        end
        15: begin
          send(request(OP_REGISTER_WRITE, 4'd0, 16'h0000), 1'b0);
          send(random64(), 1'b0);
          send(random64(), 1'b1);
        end
        16: begin
          send(request(OP_REGISTER_READ, 4'd0, 16'h0000), 1'b0);
          send(random64(), 1'b1);
        end
        17: begin
          send(request(OP_GROUP_WRITE, 4'd0, 16'h0000), 1'b1);
        end
        18: begin
          send(request(OP_GROUP_WRITE, 4'd0, 16'h0000), 1'b0);
          send(random_group_word(), 1'b0);
          send(random_group_word(), 1'b1);
        end
        19: begin
          send(request(OP_GROUP_READ, 4'd0, 16'h0000), 1'b0);
          send(random64(), 1'b1);
        end
        20: begin
          send(request(OP_MEMBER_WRITE, 4'd0, 16'h0005), 1'b0);
          send(random64(), 1'b1);
        end
        21: begin
          send(request(OP_MEMBER_WRITE, 4'd0, 16'h0005), 1'b0);
          send(random64(), 1'b0);
          send(random64(), 1'b0);
          send(random64(), 1'b1);
        end
        22: begin
          send(request(OP_MEMBER_READ, 4'd0, 16'h0014), 1'b0);
          send(random64(), 1'b1);
        end
        default: begin
          header = request(OP_REGISTER_READ, 4'd0, 16'h0000);
          send({header[63:48] ^ 16'h0100, header[47:0]}, 1'b1);
        end
      endcase
    endfunction

    function void random_operation();
      int        word;
      int        block;
      int        source;
      int        selector;
      bit [63:0] value;
      selector = random_below(16);
      case (selector)
        0: begin
          register_write(REGISTER_SEED, random64());
        end
        1: begin
          block = random_below(16);
          if (chance(50)) begin
            value = random64();
            source = random_below(16);
            if (chance(50)) begin
              value = standard_prefix(source);
            end
            register_write(8'(REGISTER_LOCATOR_BASE + 2 * block), value);
          end else begin
            register_write(8'(REGISTER_LOCATOR_BASE + 2 * block + 1), random64());
          end
        end
        2, 3: begin
          register_read(any_register());
        end
        4, 5: begin
          word = group_words[random_below(group_words.size())];
          group_write(word, random_group_word());
        end
        6, 7: begin
          random_group_read();
        end
        8, 9: begin
          random_member_write();
        end
        10, 11: begin
          random_member_read();
        end
        12: begin
          malformed_packet(random_below(24));
        end
        13: begin
          word = group_words[random_below(group_words.size())];
          group_write(word, random_group_word());
          random_member_write();
        end
        14: begin
          word = member_words[random_below(member_words.size())];
          member_write(word, random_member_word());
          member_write(word, random_member_word());
        end
        default: begin
          random_group_read();
          random_member_read();
          register_read(any_register());
        end
      endcase
    endfunction

    function void build_parse_cases();
      bit [7:0] next_headers [14];
      bit [7:0] inner_protocols [10];
      bit [7:0] srh_lengths [10];
      bit [7:0] srh_next [7];
      bit [7:0] routing_types [6];
      bit [7:0] decoded [6];
      int       offset;

      crafted.delete();
      next_headers = '{8'd41, 8'd4, 8'd6, 8'd17, 8'd132, 8'd43, 8'd0, 8'd58, 8'd59, 8'd44, 8'd50, 8'd51, 8'd255, 8'd1};
      inner_protocols = '{8'd6, 8'd17, 8'd132, 8'd58, 8'd1, 8'd0, 8'd44, 8'd43, 8'd41, 8'd4};
      srh_lengths = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7, 8'd9, 8'd255};
      srh_next = '{8'd41, 8'd4, 8'd6, 8'd17, 8'd132, 8'd43, 8'd59};
      routing_types = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd255};
      decoded = '{8'd41, 8'd4, 8'd6, 8'd17, 8'd132, 8'd43};

      // Locator blocks: matches, near misses, overlaps, the disabled block and no match
      for (int index = 0; index < 16; index++) begin
        bytes_random();
        add_crafted(packed_header(8'd6, destination_case(index), 10'd0));
        bytes_random();
        put_ipv6(0, 8'd17);
        add_crafted(packed_header(8'd41, destination_case(index), 10'd0));
      end

      // Outer Next Header, ports at offset 0 for 6, 17 and 132
      foreach (next_headers[index]) begin
        for (int trial = 0; trial < 2; trial++) begin
          bytes_random();
          if (next_headers[index] == 8'd43) begin
            put_srh(8'd6, 8'd0, 8'd4);
          end
          add_crafted(packed_header(next_headers[index], destination_case(random_below(17)), 10'd0));
        end
      end

      // Inner IPv6 protocols at offset 0
      foreach (inner_protocols[index]) begin
        bytes_random();
        put_ipv6(0, inner_protocols[index]);
        add_crafted(packed_header(8'd41, destination_case(random_below(17)), 10'd0));
      end

      // Inner IPv4: every IHL with and without fragments, a few protocols
      for (int header_length = 0; header_length < 16; header_length++) begin
        for (int fragment = 0; fragment < 5; fragment++) begin
          bytes_random();
          put_ipv4(0, 4'(header_length), 8'd6, fragment == 1 || fragment == 4,
                   fragment == 2 ? 13'd1 : fragment == 3 || fragment == 4 ? 13'h1FFF : 13'd0);
          add_crafted(packed_header(8'd4, destination_case(random_below(17)), 10'd0));
        end
      end
      foreach (inner_protocols[index]) begin
        bytes_random();
        put_ipv4(0, 4'd5, inner_protocols[index], 1'b0, 13'd0);
        add_crafted(packed_header(8'd4, destination_case(random_below(17)), 10'd0));
      end

      // SRH lengths and next headers, and routing types other than 4
      foreach (srh_lengths[length_index]) begin
        foreach (srh_next[next_index]) begin
          bytes_random();
          put_srh(srh_next[next_index], srh_lengths[length_index], 8'd4);
          offset = (srh_lengths[length_index] + 1) * 8;
          if (srh_next[next_index] == 8'd41) begin
            put_ipv6(offset, chance(50) ? 8'd6 : 8'd17);
          end else if (srh_next[next_index] == 8'd4) begin
            put_ipv4(offset, 4'd5, chance(50) ? 8'd6 : 8'd17, 1'b0, 13'd0);
          end
          add_crafted(packed_header(8'd43, destination_case(random_below(17)), 10'd0));
        end
      end
      foreach (routing_types[index]) begin
        bytes_random();
        put_srh(8'd41, 8'd0, routing_types[index]);
        put_ipv6(8, 8'd6);
        add_crafted(packed_header(8'd43, destination_case(random_below(17)), 10'd0));
      end

      // IPv4 after an SRH, with options pushing the ports across byte 48
      for (int length = 0; length < 4; length++) begin
        for (int header_length = 5; header_length < 16; header_length++) begin
          bytes_random();
          put_srh(8'd4, 8'(length), 8'd4);
          put_ipv4((length + 1) * 8, 4'(header_length), 8'd17, 1'b0, 13'd0);
          add_crafted(packed_header(8'd43, destination_case(random_below(17)), 10'd0));
        end
      end

      // Next Header and SRH selectors one bit away from every decoded code, and routing types
      // one bit away from 4
      foreach (decoded[index]) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          bytes_random();
          put_ipv6(0, 8'd6);
          put_ipv4(0, 4'd5, 8'd17, 1'b0, 13'd0);
          add_crafted(packed_header(decoded[index] ^ (8'd1 << bit_index), destination_case(16), 10'd0));
          bytes_random();
          put_srh(decoded[index] ^ (8'd1 << bit_index), 8'd0, 8'd4);
          put_ipv6(8, 8'd6);
          add_crafted(packed_header(8'd43, destination_case(16), 10'd0));
        end
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        bytes_random();
        put_srh(8'd41, 8'd0, 8'd4 ^ (8'd1 << bit_index));
        put_ipv6(8, 8'd17);
        add_crafted(packed_header(8'd43, destination_case(16), 10'd0));
      end

      // IPv6 after an SRH at every offset that leaves part of it inside the 48 bytes
      for (int length = 0; length < 6; length++) begin
        bytes_random();
        put_srh(8'd41, 8'(length), 8'd4);
        put_ipv6((length + 1) * 8, 8'd6);
        add_crafted(packed_header(8'd43, destination_case(random_below(17)), 10'd0));
      end
    endfunction

  endclass

endpackage
