// Locator blocks and IPv4 fragments at the ports: reset, block priority, fragment bits
module maardu_ecmp_locator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_model_pkg::*;
  import ecmp_driver_pkg::*;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 24;
  localparam int BLOCKS = 16;
  localparam int WATCHDOG_EDGES = 6000;
  localparam int RESET_EDGES = 10;
  localparam int MEMBER_WORDS = 4;
  localparam int DRAWS = 64;
  localparam int FRAGMENT_BITS = 14;

  // Ports behind an IPv4 header at byte 32 or 40 would end past byte 47, so the fragment bits
  // there change nothing at the ports. Those headers are still sent and checked.
  localparam int LAST_PORTS_OFFSET = 24;

  localparam bit [127:0] FIRST_UNIT = {16'hFFFF, 112'h0};
  localparam bit [127:0] FIRST_FOUR_UNITS = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};

  logic                   clk;
  logic                   rst_n;
  logic [LANES-1:0]       hdr_valid;
  logic [LANES*20-1:0]    hdr_flow_label;
  logic [LANES*128-1:0]   hdr_dst;
  logic [LANES*8-1:0]     hdr_next_header;
  logic [LANES*384-1:0]   hdr_bytes;
  logic [LANES*10-1:0]    hdr_group;
  logic [LANES-1:0]       res_valid;
  logic [LANES*16-1:0]    res_next_hop;
  logic [LANES*9-1:0]     res_port;
  logic [LANES*13-1:0]    res_member;
  logic [LANES*16-1:0]    res_hash;
  logic                   cfg_in_valid;
  logic                   cfg_in_ready;
  logic [63:0]            cfg_in_data;
  logic                   cfg_in_last;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_last;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  maardu_ecmp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_flow_label  (hdr_flow_label),
    .hdr_dst         (hdr_dst),
    .hdr_next_header (hdr_next_header),
    .hdr_bytes       (hdr_bytes),
    .hdr_group       (hdr_group),
    .res_valid       (res_valid),
    .res_next_hop    (res_next_hop),
    .res_port        (res_port),
    .res_member      (res_member),
    .res_hash        (res_hash),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_last     (cfg_in_last),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_last    (cfg_out_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clock from +period_ns
  real period_ns;

  initial begin
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  ecmp_model    model;
  ecmp_driver   driver;
  stimulus_t    stimulus;
  observation_t observed;
  observation_t observed_before;
  int           edge_count;
  bit           reset_level;
  bit           failed;

  // Lane queues and case labels
  header_t lane_queue [LANES][$];
  string   lane_label [LANES][$];
  string   accepted_label [LANES][16];
  int      headers_sent [LANES];
  int      results_seen [LANES];

  int pair_headers;
  int fragment_headers;
  int reset_headers;

  task automatic fail(string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", text);
      $error("%s", text);
    end
    $finish;
  endtask

  // Ports
  function automatic void drive_ports();
    rst_n = stimulus.rst_n;
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_valid[lane] = stimulus.hdr_valid[lane];
      hdr_flow_label[20 * lane +: 20] = stimulus.hdr[lane].flow_label;
      hdr_dst[128 * lane +: 128] = stimulus.hdr[lane].dst;
      hdr_next_header[8 * lane +: 8] = stimulus.hdr[lane].next_header;
      hdr_bytes[384 * lane +: 384] = stimulus.hdr[lane].bytes;
      hdr_group[10 * lane +: 10] = stimulus.hdr[lane].group;
    end
    cfg_in_valid = stimulus.cfg_in_valid;
    cfg_in_data = stimulus.cfg_in_data;
    cfg_in_last = stimulus.cfg_in_last;
    cfg_out_ready = stimulus.cfg_out_ready;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void sample_ports();
    observed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      observed.res_valid[lane] = res_valid[lane];
      observed.res_next_hop[lane] = res_next_hop[16 * lane +: 16];
      observed.res_port[lane] = res_port[9 * lane +: 9];
      observed.res_member[lane] = res_member[13 * lane +: 13];
      observed.res_hash[lane] = res_hash[16 * lane +: 16];
    end
    observed.cfg_in_ready = cfg_in_ready;
    observed.cfg_out_valid = cfg_out_valid;
    observed.cfg_out_data = cfg_out_data;
    observed.cfg_out_last = cfg_out_last;
  endfunction

  // Lane headers from the queues
  function automatic void feed_lanes();
    int slot;
    slot = (edge_count + 1) & 15;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_label[lane][slot] = "";
      if (lane_queue[lane].size() > 0) begin
        stimulus.hdr_valid[lane] = 1'b1;
        stimulus.hdr[lane] = lane_queue[lane].pop_front();
        accepted_label[lane][slot] = lane_label[lane].pop_front();
        headers_sent[lane]++;
      end
    end
  endfunction

  // Case of a failing result
  function automatic string labelled(string error);
    int    edge_number;
    int    lane;
    string label;
    if ($sscanf(error, "edge %d: lane %d:", edge_number, lane) == 2 && lane >= 0 && lane < LANES) begin
      label = accepted_label[lane][(edge_count - RESULT_LATENCY) & 15];
      if (label != "") begin
        return {label, ": ", error};
      end
    end
    return error;
  endfunction

  // One edge: drive a quarter period after the last edge, sample a quarter period after this one
  // and check against the model. tick() only hands the edge to one clocked process, since the
  // simulator copies a task's body into every caller.
  int ticks_requested = 0;
  int ticks_done = 0;

  task automatic tick();
    ticks_requested++;
    wait (ticks_done == ticks_requested);
  endtask

  initial begin
    string error;
    wait (ticks_requested > 0);
    forever begin
      wait (ticks_requested > ticks_done);
      stimulus = driver.build_stimulus(edge_count + 1);
      stimulus.rst_n = reset_level;
      feed_lanes();
      drive_ports();
      @(posedge clk);
      #(period_ns / 4.0);
      edge_count++;
      sample_ports();
      error = model.step(stimulus, observed);
      if (error != "") begin
        fail(labelled(error));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (observed.res_valid[lane] === 1'b1) begin
          results_seen[lane]++;
        end
      end
      if (stimulus.cfg_in_valid && observed_before.cfg_in_ready === 1'b1) begin
        driver.transferred();
      end
      observed_before = observed;
      if (edge_count >= WATCHDOG_EDGES) begin
        fail($sformatf("watchdog: still running at edge %0d", edge_count));
      end
      ticks_done++;
    end
  end

  task automatic run_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic wait_configuration();
    int start;
    start = edge_count;
    while (driver.master_queue.size() > 0 || driver.master_presenting || !model.engine_idle()) begin
      tick();
      if (edge_count - start > 400) begin
        fail($sformatf("configuration still busy 400 edges after edge %0d", start));
      end
    end
  endtask

  function automatic bit lanes_waiting();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Send and check every header
  task automatic drain();
    while (lanes_waiting()) begin
      tick();
    end
    wait_configuration();
    run_cycles(RESULT_LATENCY + 2);
  endtask

  // Reset at the pin
  task automatic pulse_reset();
    driver.clear_master();
    reset_level = 1'b0;
    run_cycles(RESET_EDGES);
    reset_level = 1'b1;
    run_cycles(4);
  endtask

  // ------------------------------------------------------------------------------------------
  // Configuration

  function automatic void prefix_write(int block, bit [63:0] prefix);
    driver.register_write(8'(REGISTER_LOCATOR_BASE + 2 * block), prefix);
  endfunction

  function automatic void control_write(int block, bit enable, bit [1:0] code);
    driver.register_write(8'(REGISTER_LOCATOR_BASE + 2 * block + 1), {61'h0, code, enable});
  endfunction

  // Seed, members and groups
  task automatic load_tables();
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    for (int word = 0; word < MEMBER_WORDS; word++) begin
      driver.member_write(word, driver.random_member_word());
    end
    driver.group_write(0, {driver.group_entry(0, 4 * MEMBER_WORDS, 1'b1),
                           driver.group_entry(0, 4 * MEMBER_WORDS, 1'b0)});
    wait_configuration();
  endtask

  // Prefix of four distinct units
  function automatic bit [63:0] draw_prefix();
    bit [63:0] prefix;
    bit        distinct;
    distinct = 1'b0;
    while (!distinct) begin
      prefix = driver.random64();
      distinct = prefix[63:48] != 16'h0;
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (prefix[16 * first +: 16] == prefix[16 * second +: 16]) begin
            distinct = 1'b0;
          end
        end
      end
    end
    return prefix;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Headers and port outcomes

  function automatic void set_byte(inout header_t header, input int index, input bit [7:0] value);
    if (index >= 0 && index < 48) begin
      header.bytes[383 - 8 * index -: 8] = value;
    end
  endfunction

  function automatic header_t draw_header(bit [127:0] dst);
    header_t   header;
    bit [31:0] value;
    header = '0;
    header.dst = dst;
    value = driver.random32();
    header.flow_label = value[19:0];
    header.group = 10'(driver.random_below(2));
    header.next_header = driver.chance(50) ? 8'd6 : 8'd17;
    for (int index = 0; index < 48; index++) begin
      value = driver.random32();
      set_byte(header, index, value[7:0]);
    end
    return header;
  endfunction

  // Outcome by the hash half
  function automatic bit [15:0] hash_seen(header_t header, locators_t locators);
    parse_t    parse;
    bit [31:0] hash;
    parse = parse_header(header, locators);
    hash = crc32_key(parse.key, model.seed);
    return hash_half(model.group_entry[header.group], hash);
  endfunction

  // Header telling two configurations apart
  function automatic bit draw_telling(bit [127:0] mask, bit [127:0] fixed, locators_t other,
                                      output header_t header);
    bit [127:0] tail;
    for (int draw = 0; draw < DRAWS; draw++) begin
      tail = driver.random128();
      header = draw_header((tail & ~mask) | (fixed & mask));
      if (hash_seen(header, model.locators) != hash_seen(header, other)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void offer(int lane, header_t header, string label);
    lane_queue[lane].push_back(header);
    lane_label[lane].push_back(label);
  endfunction

  // ------------------------------------------------------------------------------------------
  // Reset clears every locator block. A block that kept only its enable would have a zero prefix
  // and length code, so destinations with zero leading units would match it; a block that kept
  // everything would match destinations under the prefixes written before the reset.

  task automatic check_cleared(string when, bit earlier_known, locators_t earlier);
    locators_t held;
    header_t   header;

    // Zero-led destinations
    held = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      held.control[block] = 3'b001;
    end
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!draw_telling(round % 2 == 0 ? FIRST_UNIT : FIRST_FOUR_UNITS, 128'h0, held, header)) begin
          fail($sformatf("bench: no zero-led destination tells an enabled block from none %s", when));
        end
        offer(lane, header, $sformatf("lane %0d %s, destination %h with no block enabled", lane, when, header.dst));
        reset_headers++;
      end
    end

    // Destinations under the earlier blocks
    if (earlier_known) begin
      for (int block = 0; block < BLOCKS; block++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!draw_telling(FIRST_FOUR_UNITS, {earlier.prefix[block], 64'h0}, earlier, header)) begin
            fail($sformatf("bench: no destination under earlier block %0d tells it from none %s", block, when));
          end
          offer(lane, header, $sformatf("lane %0d %s, destination %h under the cleared block %0d", lane, when,
                                        header.dst, block));
          reset_headers++;
        end
      end
    end
    drain();
  endtask

  // Every block enabled, prefixes overlapping
  task automatic configure_all();
    bit [63:0] prefixes [BLOCKS];
    header_t   header;

    for (int block = 0; block < BLOCKS; block++) begin
      if (block < BLOCKS / 2) begin
        prefixes[block] = draw_prefix();
      end else begin
        prefixes[block] = prefixes[block - BLOCKS / 2];
      end
      prefix_write(block, prefixes[block]);
      control_write(block, 1'b1, 2'(driver.random_below(4)));
    end
    wait_configuration();

    for (int block = 0; block < BLOCKS; block++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        header = draw_header({prefixes[block], driver.random64()});
        offer(lane, header, $sformatf("lane %0d, every block enabled, destination %h under block %0d", lane,
                                      header.dst, block));
      end
    end
    drain();
  endtask

  // Control write alone after reset
  task automatic check_enabled_again(locators_t earlier);
    int        block;
    bit [1:0]  code;
    locators_t other;
    header_t   header;

    block = driver.random_below(BLOCKS);
    code = 2'(driver.random_below(4));
    control_write(block, 1'b1, code);
    wait_configuration();

    // Zero-led destinations match it
    other = model.locators;
    other.control[block] = 3'b000;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!draw_telling(FIRST_FOUR_UNITS, 128'h0, other, header)) begin
          fail($sformatf("bench: no zero-led destination tells block %0d from none", block));
        end
        offer(lane, header, $sformatf("lane %0d, block %0d enabled again, destination %h", lane, block,
                                      header.dst));
        reset_headers++;
      end
    end

    // Its old prefix no longer matches
    other = model.locators;
    other.prefix[block] = earlier.prefix[block];
    for (int lane = 0; lane < LANES; lane++) begin
      if (!draw_telling(FIRST_FOUR_UNITS, {earlier.prefix[block], 64'h0}, other, header)) begin
        fail($sformatf("bench: no destination under the earlier prefix of block %0d tells it from a zero prefix",
                       block));
      end
      offer(lane, header, $sformatf("lane %0d, block %0d enabled again, destination %h under its old prefix", lane,
                                    block, header.dst));
      reset_headers++;
    end
    drain();
  endtask

  // ------------------------------------------------------------------------------------------
  // Exactly two blocks match, for every pair. All blocks share one prefix and only the pair is
  // enabled. The upper block's length code has a bit that the lower one's lacks, so that taking
  // the upper block as a winner too, with the codes ORed, shifts the destination differently.

  function automatic bit [1:0] upper_code(bit [1:0] lower_code, int turn);
    bit [1:0] code;
    for (int step = 0; step < 3; step++) begin
      code = 2'(1 + (turn + step) % 3);
      if ((code & ~lower_code) != 2'b00) begin
        return code;
      end
    end
    return 2'd3;
  endfunction

  task automatic check_pairs();
    bit [63:0] prefix;
    bit [1:0]  lower_code;
    bit [1:0]  code;
    locators_t wrong;
    header_t   header;

    // One prefix for every block
    prefix = draw_prefix();
    for (int block = 0; block < BLOCKS; block++) begin
      prefix_write(block, prefix);
    end
    wait_configuration();

    // Pairs, lower block first
    for (int lower = 0; lower < BLOCKS - 1; lower++) begin
      lower_code = 2'(lower % 3);
      control_write(lower, 1'b1, lower_code);
      for (int upper = lower + 1; upper < BLOCKS; upper++) begin
        code = upper_code(lower_code, upper);
        control_write(upper, 1'b1, code);
        wait_configuration();

        wrong = model.locators;
        wrong.control[lower][2:1] = lower_code | code;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!draw_telling(FIRST_FOUR_UNITS, {prefix, 64'h0}, wrong, header)) begin
            fail($sformatf("bench: no destination tells block %0d from blocks %0d and %0d together", lower, lower,
                           upper));
          end
          offer(lane, header, $sformatf("lane %0d, blocks %0d and %0d match with length codes %0d and %0d", lane,
                                        lower, upper, lower_code, code));
          pair_headers++;
        end

        // The headers leave with this write's first beat, so they still see the upper block enabled
        control_write(upper, 1'b0, 2'd0);
      end
      control_write(lower, 1'b0, 2'd0);
    end
    drain();
  endtask

  // ------------------------------------------------------------------------------------------
  // IPv4 fragment bits one at a time

  function automatic header_t ipv4_header(int offset, bit [13:0] fragment);
    header_t   header;
    int        longest;
    bit [3:0]  header_length;
    bit [7:0]  protocol;
    bit [31:0] value;
    int        choice;

    header = draw_header(driver.random128());
    if (offset == 0) begin
      header.next_header = 8'd4;
    end else begin
      header.next_header = 8'd43;
      set_byte(header, 0, 8'd4);
      set_byte(header, 1, 8'(offset / 8 - 1));
      set_byte(header, 2, 8'd4);
    end

    // IHL with the ports inside
    longest = (44 - offset) / 4;
    header_length = 4'd5;
    if (longest > 5) begin
      header_length = 4'(5 + driver.random_below(longest - 4));
    end
    choice = driver.random_below(3);
    protocol = choice == 0 ? 8'd6 : choice == 1 ? 8'd17 : 8'd132;
    value = driver.random32();

    // Random DF, reserved bit clear
    set_byte(header, offset, {4'h4, header_length});
    set_byte(header, offset + 6, {1'b0, value[0], fragment[13:8]});
    set_byte(header, offset + 7, fragment[7:0]);
    set_byte(header, offset + 9, protocol);
    return header;
  endfunction

  function automatic header_t without_fragment(header_t header, int offset);
    header_t whole;
    whole = header;
    set_byte(whole, offset + 6, {header.bytes[383 - 8 * (offset + 6) -: 2], 6'b000000});
    set_byte(whole, offset + 7, 8'h00);
    return whole;
  endfunction

  function automatic string fragment_name(int index);
    if (index == FRAGMENT_BITS - 1) begin
      return "MF";
    end
    return $sformatf("fragment offset bit %0d", index);
  endfunction

  task automatic check_fragments();
    header_t header;
    bit      found;

    for (int offset = 0; offset < 48; offset += 8) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // Not a fragment
        header = ipv4_header(offset, 14'h0);
        offer(lane, header, $sformatf("lane %0d, IPv4 at byte %0d, not a fragment", lane, offset));
        fragment_headers++;

        // Each bit alone
        for (int index = 0; index < FRAGMENT_BITS; index++) begin
          found = 1'b0;
          for (int draw = 0; draw < DRAWS && !found; draw++) begin
            header = ipv4_header(offset, 14'(1) << index);
            found = offset > LAST_PORTS_OFFSET ||
                    hash_seen(header, model.locators) != hash_seen(without_fragment(header, offset), model.locators);
          end
          if (!found) begin
            fail($sformatf("bench: no IPv4 header at byte %0d tells %s from no fragment", offset,
                           fragment_name(index)));
          end
          offer(lane, header, $sformatf("lane %0d, IPv4 at byte %0d with %s alone set", lane, offset,
                                        fragment_name(index)));
          fragment_headers++;
        end
      end
    end
    drain();
  endtask

  // ------------------------------------------------------------------------------------------

  initial begin
    int        seed;
    string     problem;
    locators_t earlier;

    failed = 1'b0;
    edge_count = 0;
    reset_level = 1'b0;
    stimulus = '0;
    observed = '0;
    observed_before = '0;
    pair_headers = 0;
    fragment_headers = 0;
    reset_headers = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      headers_sent[lane] = 0;
      results_seen[lane] = 0;
      for (int slot = 0; slot < 16; slot++) begin
        accepted_label[lane][slot] = "";
      end
    end
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("locator bench, seed %0d, LANES %0d, period %0.3f ns", seed, LANES, period_ns);

    driver = new(LANES, seed);
    model = new(LANES);
    problem = model_self_test();
    if (problem != "") begin
      fail(problem);
    end

    // Power-up reset with idle lanes
    stimulus.rst_n = 1'b0;
    drive_ports();
    driver.set_lanes(0);
    pulse_reset();
    load_tables();

    // Checks after power-up
    check_cleared("after power-up", 1'b0, model.locators);
    check_fragments();
    check_pairs();

    // Second reset after full configuration
    configure_all();
    earlier = model.locators;
    pulse_reset();
    check_cleared("after a second reset", 1'b1, earlier);
    check_enabled_again(earlier);

    // Every result accounted for
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      if (results_seen[lane] != headers_sent[lane]) begin
        fail($sformatf("lane %0d: %0d headers sent, %0d results", lane, headers_sent[lane], results_seen[lane]));
      end
    end
    if (model.results_checked == 0) begin
      fail("no result was checked");
    end
    $display("edges %0d (%0.1f ns), results checked %0d: pair headers %0d, fragment headers %0d, reset headers %0d",
             edge_count, $realtime, model.results_checked, pair_headers, fragment_headers, reset_headers);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
