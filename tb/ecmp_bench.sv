// Drives maardu_ecmp, checks every edge against the reference model and runs the test named by +test
module ecmp_bench #(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 24
) (
  output logic                   clk,
  output logic                   rst_n,
  output logic [LANES-1:0]       hdr_valid,
  output logic [LANES*20-1:0]    hdr_flow_label,
  output logic [LANES*128-1:0]   hdr_dst,
  output logic [LANES*8-1:0]     hdr_next_header,
  output logic [LANES*384-1:0]   hdr_bytes,
  output logic [LANES*10-1:0]    hdr_group,
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES*16-1:0]    res_next_hop,
  input  logic [LANES*9-1:0]     res_port,
  input  logic [LANES*13-1:0]    res_member,
  input  logic [LANES*16-1:0]    res_hash,
  output logic                   cfg_in_valid,
  input  logic                   cfg_in_ready,
  output logic [63:0]            cfg_in_data,
  output logic                   cfg_in_last,
  input  logic                   cfg_out_valid,
  output logic                   cfg_out_ready,
  input  logic [63:0]            cfg_out_data,
  input  logic                   cfg_out_last,
  output logic                   scan_en,
  output logic [SCAN_CHAINS-1:0] scan_in,
  input  logic [SCAN_CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_model_pkg::*;
  import ecmp_driver_pkg::*;

  localparam int WATCHDOG_EDGES = 40000;

  // Latency bounds under spread traffic on every lane, in edges from the packet's last beat
  localparam int TRAFFIC_READ_BOUND = 40;
  localparam int TRAFFIC_WRITE_BOUND = 40;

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
  int           last_transfer_edge;
  bit           reset_level;
  bit           failed;
  string        test_name;

  bit      window_active;
  longint  window_lookups;
  int      window_edges;
  realtime window_start;
  realtime window_end;

  // Failure and pass
  task automatic fail(string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", text);
      $error("%s", text);
    end
    $finish;
  endtask

  task automatic expect_true(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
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

  // One clock edge: drive, wait, sample, check. The work runs in one clocked process, and
  // tick() only hands over to it, because the simulator copies a task body into every caller.
  int ticks_requested;
  int ticks_done;

  task automatic tick();
    ticks_requested++;
    wait (ticks_done == ticks_requested);
  endtask

  initial begin
    string error;
    ticks_done = 0;
    wait (ticks_requested > 0);
    forever begin
      wait (ticks_requested > ticks_done);
      stimulus = driver.build_stimulus(edge_count + 1);
      stimulus.rst_n = reset_level;
      drive_ports();
      @(posedge clk);
      #(period_ns / 4.0);
      edge_count++;
      sample_ports();
      error = model.step(stimulus, observed);
      if (error != "") begin
        fail(error);
      end
      if (stimulus.cfg_in_valid && observed_before.cfg_in_ready === 1'b1) begin
        last_transfer_edge = edge_count;
        driver.transferred();
      end
      if (window_active) begin
        window_lookups += $countones(observed.res_valid);
        window_edges++;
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

  task automatic wait_configuration(int limit = 3000);
    int start;
    start = edge_count;
    while (driver.master_queue.size() > 0 || driver.master_presenting || !model.engine_idle()) begin
      tick();
      if (edge_count - start > limit) begin
        fail($sformatf("configuration still busy %0d edges after edge %0d (engine state %0d)", limit, start,
                       model.engine));
      end
    end
  endtask

  // The next tick transfers the beat that lies 'count' beats before the last
  task automatic wait_for_beat(int count);
    int start;
    start = edge_count;
    while (!(driver.beats_before_last() == count && observed_before.cfg_in_ready === 1'b1 && driver.master_gap_percent == 0)) begin
      tick();
      if (edge_count - start > 2000) begin
        fail("the configuration master never reached the beat");
      end
    end
  endtask

  // Configuration of a run
  task automatic program_locators();
    for (int block = 0; block < 16; block++) begin
      if (driver.standard_control(block) != 3'b000 || driver.standard_prefix(block) != 64'h0) begin
        driver.register_write(8'(REGISTER_LOCATOR_BASE + 2 * block), driver.standard_prefix(block));
        driver.register_write(8'(REGISTER_LOCATOR_BASE + 2 * block + 1), {61'h0, driver.standard_control(block)});
      end
    end
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
  endtask

  task automatic write_member_region(int first_word, int count);
    for (int word = first_word; word < first_word + count; word++) begin
      driver.member_write(word, driver.random_member_word());
      driver.add_member_word(word);
    end
  endtask

  // Members 0 to 127, 4000 to 4031 and 8160 to 8191, and three regions whose word addresses
  // differ from those of members 0 to 31 in one high bit each; groups on the fixed words 0, 2
  // and 4 and on random words across the table
  task automatic setup_standard(int group_word_count);
    int word;
    program_locators();
    write_member_region(0, 32);
    write_member_region(1000, 8);
    write_member_region(2040, 8);
    write_member_region(256, 8);
    write_member_region(512, 8);
    write_member_region(1024, 8);
    driver.regions.delete();
    driver.regions.push_back('{first: 0, count: 128});
    driver.regions.push_back('{first: 4000, count: 32});
    driver.regions.push_back('{first: 8160, count: 160});
    driver.regions.push_back('{first: 1024, count: 32});
    driver.regions.push_back('{first: 2048, count: 32});
    driver.regions.push_back('{first: 4096, count: 32});
    driver.group_words.delete();
    driver.group_words.push_back(0);
    driver.group_words.push_back(2);
    driver.group_words.push_back(4);
    while (driver.group_words.size() < group_word_count) begin
      driver.add_group_word(driver.random_below(512));
    end
    driver.group_pool.delete();
    foreach (driver.group_words[index]) begin
      driver.group_write(driver.group_words[index], driver.random_group_word());
      driver.group_pool.push_back(2 * driver.group_words[index]);
      driver.group_pool.push_back(2 * driver.group_words[index] + 1);
    end
    wait_configuration();
  endtask

  // Power-up: rst_n low from time zero for the minimum 8 edges; a header on every lane in
  // the first accepting cycle and in the cycle before it, and a register read waiting for
  // the first accepting cycle. The tables are not written yet, so those results are judged
  // by their timing alone.
  task automatic power_up();
    int exit_edge;
    model.allow_unknown_tables = 1'b1;
    reset_level = 1'b0;
    driver.build_flow_pool(16);
    driver.group_pool.delete();
    driver.group_pool.push_back(0);
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    run_cycles(3);
    driver.register_read(REGISTER_SEED);
    run_cycles(5);
    reset_level = 1'b1;
    exit_edge = edge_count + 1 + 3;
    run_cycles(3);
    tick();
    expect_true(edge_count == exit_edge && model.reset_exit_edge == exit_edge,
                $sformatf("power-up reset left at edge %0d, expected %0d", model.reset_exit_edge, exit_edge));
    expect_true(last_transfer_edge == exit_edge,
                $sformatf("the waiting beat was transferred at edge %0d, expected the first accepting edge %0d",
                          last_transfer_edge, exit_edge));
    driver.set_lanes(0);
    wait_configuration();
    run_cycles(RESULT_LATENCY + 2);
    model.allow_unknown_tables = 1'b0;
  endtask

  // A reset of 'length' edges at the pin. A register read waits through it for the first
  // accepting cycle, and the lanes keep whatever traffic the test has set.
  task automatic pulse_reset(int length, bit beat_at_exit);
    int exit_edge;
    reset_level = 1'b0;
    run_cycles(3);
    driver.clear_master();
    if (beat_at_exit) begin
      driver.register_read(REGISTER_SEED);
    end
    run_cycles(length - 3);
    reset_level = 1'b1;
    exit_edge = edge_count + 1 + 3;
    run_cycles(4);
    expect_true(model.reset_exit_edge == exit_edge,
                $sformatf("reset left at edge %0d, expected %0d", model.reset_exit_edge, exit_edge));
    if (beat_at_exit) begin
      expect_true(last_transfer_edge == exit_edge,
                  $sformatf("the waiting beat was transferred at edge %0d, expected the first accepting edge %0d",
                            last_transfer_edge, exit_edge));
    end
  endtask

  task automatic read_member_word_all_copies(int word);
    for (int copy = 0; copy < LANES; copy++) begin
      for (int entry = 0; entry < 4; entry++) begin
        driver.member_read(copy, 4 * word + entry);
      end
    end
    wait_configuration();
  endtask

  task automatic read_group_word_all_copies(int word);
    for (int copy = 0; copy < LANES; copy++) begin
      driver.group_read(copy, word);
    end
    wait_configuration();
  endtask

  task automatic finish_run();
    driver.set_lanes(0);
    driver.out_ready_mode = READY_ALWAYS;
    wait_configuration();
    run_cycles(RESULT_LATENCY + 4);
    expect_true(model.engine_idle() && driver.master_queue.size() == 0, "configuration left busy at the end of the run");
    expect_true(model.results_checked > 0, "no result was checked");
    $display("lookups %0d, results checked %0d, reads %0d, writes %0d, error responses %0d, BUSY %0d, resets %0d",
             model.lookups_done, model.results_checked, model.reads_done, model.writes_done, model.errors_done,
             model.busy_done, model.resets_seen);
    $display("FIGURE cycles %0d", edge_count);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------------------------
  // Sustained workload: every lane valid in every cycle, spread flows and groups

  task automatic test_workload();
    int steady_edges;
    steady_edges = 2000;
    void'($value$plusargs("cycles=%d", steady_edges));
    setup_standard(24);
    driver.build_flow_pool(256);
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    run_cycles(RESULT_LATENCY + 2);
    window_active = 1'b1;
    window_start = $realtime;
    run_cycles(steady_edges);
    window_active = 1'b0;
    window_end = $realtime;
    driver.set_lanes(0);
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_lookups) / real'(window_edges));
    $display("FIGURE steady_start_ns %0.3f", window_start);
    $display("FIGURE steady_end_ns %0.3f", window_end);
    expect_true(window_lookups == longint'(window_edges) * LANES,
                $sformatf("%0d lookups in %0d edges of full traffic", window_lookups, window_edges));
  endtask

  // ------------------------------------------------------------------------------------------
  // Random traffic with configuration interleaved

  task automatic test_random();
    int operations;
    operations = 160;
    void'($value$plusargs("operations=%d", operations));
    setup_standard(16);
    driver.build_flow_pool(128);
    driver.traffic_mode = TRAFFIC_POOL;
    model.read_bound = TRAFFIC_READ_BOUND;
    model.write_bound = TRAFFIC_WRITE_BOUND;
    for (int operation = 0; operation < operations; operation++) begin
      if (operation % 8 == 0) begin
        driver.randomize_traffic();
      end
      driver.random_operation();
      if (driver.chance(60)) begin
        wait_configuration();
      end else begin
        run_cycles(driver.random_below(6));
      end
    end
    driver.master_gap_percent = 0;
    driver.out_ready_mode = READY_ALWAYS;
    wait_configuration();
  endtask

  // ------------------------------------------------------------------------------------------
  // Configuration under full traffic (DR-1), one macro shared by traffic and configuration
  // (second review, case b) and rewrites with fewer set bits (DR-13)

  task automatic test_configuration();
    int        word;
    bit [31:0] keep_entry;
    bit [63:0] group_value;
    setup_standard(24);
    driver.build_flow_pool(128);
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    model.read_bound = TRAFFIC_READ_BOUND;
    model.write_bound = TRAFFIC_WRITE_BOUND;
    run_cycles(20);

    // Every copy read and every table written under full traffic
    for (int round = 0; round < 3; round++) begin
      for (int copy = 0; copy < LANES; copy++) begin
        driver.group_read(copy, driver.group_words[driver.random_below(driver.group_words.size())]);
        driver.member_read(copy, driver.known_member_index());
        wait_configuration();
      end
      word = driver.group_words[driver.random_below(driver.group_words.size())];
      driver.group_write(word, driver.random_group_word());
      driver.random_member_write();
      driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
      driver.register_read(REGISTER_SEED);
      driver.register_read(8'h21);
      wait_configuration();
    end
    for (int copy = 0; copy < LANES; copy++) begin
      word = driver.member_words[driver.random_below(driver.member_words.size())];
      for (int entry = 0; entry < 4; entry++) begin
        driver.member_read(copy, 4 * word + entry);
      end
      word = driver.group_words[driver.random_below(driver.group_words.size())];
      driver.group_read(copy, word);
    end
    wait_configuration();
    $display("FIGURE max_read_latency %0d", model.max_read_latency);
    $display("FIGURE max_write_latency %0d", model.max_write_latency);

    // Lane 0 looks up group 0 in every cycle; group 4 sits in the same macro of copy 0
    driver.lane_group[0] = 0;
    run_cycles(10);
    driver.group_read(0, 2);
    wait_configuration();
    driver.group_read(0, 4);
    wait_configuration();
    driver.group_write(2, driver.random_group_word());
    wait_configuration();
    for (int copy = 0; copy < LANES; copy++) begin
      driver.group_read(copy, 2);
    end
    wait_configuration();

    // Every lane on member 40 (macro 2, row 1); words 2 and 18 share that macro
    keep_entry = model.group_entry[0];
    driver.group_write(0, {driver.group_entry(40, 0, 1'b0), keep_entry});
    wait_configuration();
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      driver.lane_group[lane] = 1;
    end
    run_cycles(10);
    for (int copy = 0; copy < LANES; copy++) begin
      driver.member_read(copy, 8 + copy);
      wait_configuration();
    end
    driver.member_write(18, driver.random_member_word());
    wait_configuration();
    driver.member_read(0, 72);
    wait_configuration();
    driver.clear_lane_groups();

    // Member word 20 rewritten with fewer set bits, looked up through group 8
    word = 20;
    keep_entry = model.group_entry[9];
    driver.group_write(4, {keep_entry, {5'b11111, 1'b1, 13'd4, 13'd80}});
    driver.member_write(word, {4{32'hFFFF_FFFF}});
    wait_configuration();
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      driver.lane_group[lane] = lane[0] ? 8 : -1;
    end
    run_cycles(30);
    read_member_word_all_copies(word);
    driver.member_write(word, {32'h8000_0000, 32'h0000_0100, 32'h0001_0000, 32'h0000_0001});
    wait_configuration();
    run_cycles(30);
    read_member_word_all_copies(word);
    read_group_word_all_copies(4);
    group_value = {keep_entry, {5'b00000, 1'b0, 13'd4, 13'd80}};
    driver.group_write(4, group_value);
    wait_configuration();
    run_cycles(30);
    read_group_word_all_copies(4);
    driver.clear_lane_groups();
    run_cycles(20);
  endtask

  // ------------------------------------------------------------------------------------------
  // One small group rewritten under full traffic (DR-2), one flow across a member rewrite
  // (DR-3) and a group moved off members that are then rewritten (second review, case a)

  int flow_changes [MAX_LANES];
  int flow_change_edge [MAX_LANES][2];
  int write_ends[$];

  // Next hop changes of the results on every lane, and the last-beat edges of the writes
  task automatic watch_flow(int edges);
    bit [15:0] last_hop [MAX_LANES];
    bit        have_last [MAX_LANES];
    write_ends.delete();
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      flow_changes[lane] = 0;
      flow_change_edge[lane][0] = -1;
      flow_change_edge[lane][1] = -1;
      have_last[lane] = 1'b0;
      last_hop[lane] = '0;
    end
    repeat (edges) begin
      tick();
      if (model.engine == ENGINE_WRITE && (write_ends.size() == 0 || write_ends[$] != model.packet_end_edge)) begin
        write_ends.push_back(model.packet_end_edge);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.result_seen[lane]) begin
          if (have_last[lane] && model.result_value[lane].next_hop != last_hop[lane]) begin
            if (flow_changes[lane] < 2) begin
              flow_change_edge[lane][flow_changes[lane]] = model.result_accept_edge;
            end
            flow_changes[lane]++;
          end
          have_last[lane] = 1'b1;
          last_hop[lane] = model.result_value[lane].next_hop;
        end
      end
    end
  endtask

  // Two words that differ in one address bit, looked up in turn on every lane with different
  // contents, so that a hold compare that ignores the bit returns the wrong entry.
  // Member word bits 0 to 10 (index bits 2 to 12) and group word bits 0 to 8 are taken in turn.
  task automatic hold_aliasing();
    int         member_word [2];
    int         group_word [2];
    int         entry;
    bit [127:0] value [2];
    header_t    flows [2];
    for (int step = 0; step < 11; step++) begin
      member_word[0] = driver.random_below(2048) & ~(1 << step);
      member_word[1] = member_word[0] | (1 << step);
      group_word[0] = driver.random_below(512) & ~(1 << (step % 9));
      group_word[1] = group_word[0] | (1 << (step % 9));
      entry = driver.random_below(4);
      value[0] = driver.random_member_word();
      value[1] = driver.random_member_word();
      value[1][32 * entry +: 25] = value[0][32 * entry +: 25] ^ 25'h1A5A5;
      for (int side = 0; side < 2; side++) begin
        driver.member_write(member_word[side], value[side]);
        driver.group_write(group_word[side], {2{driver.group_entry(4 * member_word[side] + entry, 0, step[0])}});
      end
      wait_configuration();
      for (int side = 0; side < 2; side++) begin
        flows[side] = driver.make_flow();
        flows[side].group = 10'(2 * group_word[side] + step[1]);
      end

      // The two words in turn, in every cycle and then with one and two idle cycles between
      driver.traffic_mode = TRAFFIC_FIXED;
      for (int gap = 0; gap < 3; gap++) begin
        for (int cycle = 0; cycle < 12 * (gap + 1); cycle++) begin
          for (int lane = 0; lane < MAX_LANES; lane++) begin
            driver.fixed_header[lane] = flows[(cycle / (gap + 1)) % 2];
          end
          driver.set_lanes(cycle % (gap + 1) == 0 ? 100 : 0);
          tick();
        end
      end
      driver.set_lanes(0);
    end
    driver.traffic_mode = TRAFFIC_POOL;
    run_cycles(RESULT_LATENCY + 2);
  endtask

  // Edges from the last beat of a write to the edge at which the engine takes the next packet
  task automatic timed_write(output int latency);
    while (model.engine != ENGINE_WRITE) begin
      tick();
    end
    while (model.engine == ENGINE_WRITE) begin
      tick();
    end
    latency = edge_count - model.packet_end_edge;
  endtask

  // A write is loaded while the lookup reads word X from the pending word's macro, and the next
  // lookup repeats X. That one is a hold hit, so every copy drains in the cycle after the load and
  // the write completes as with idle lanes, although every later lookup reads another word of
  // the macro than the one before. The packet is timed so that its last beat lands at edge C.
  task automatic drain_after_hold(bit group);
    header_t flows [3];
    int      words [4];
    int      rows [4];
    int      macro;
    int      offset;
    int      beats;
    int      idle_latency;
    int      latency;
    int      end_edge;
    int      lookup_edge;
    int      choice;
    bit [63:0]  group_value;
    bit [127:0] member_value;

    // Pending word, X and two words A and B, all in one macro
    rows[0] = driver.random_below(group ? 256 : 4);
    for (int index = 1; index < 4; index++) begin
      rows[index] = (rows[0] + index * (group ? 37 : 1)) % (group ? 256 : 4);
    end
    if (group) begin
      macro = driver.random_below(2);
      for (int index = 0; index < 4; index++) begin
        words[index] = 2 * rows[index] + macro;
      end
      for (int index = 1; index < 4; index++) begin
        driver.group_write(words[index], {2{driver.group_entry(driver.random_below(128), 0, 1'b0)}});
        flows[index - 1] = driver.make_flow();
        flows[index - 1].group = 10'(2 * words[index]);
      end
      offset = 1;
      beats = 2;
    end else begin
      macro = driver.random_below(8);
      for (int index = 0; index < 4; index++) begin
        words[index] = 8 * rows[index] + macro;
      end
      for (int index = 1; index < 4; index++) begin
        driver.group_write(100 + index, {2{driver.group_entry(4 * words[index] + driver.random_below(4), 0, 1'b0)}});
        flows[index - 1] = driver.make_flow();
        flows[index - 1].group = 10'(200 + 2 * index);
      end
      offset = 10;
      beats = 3;
    end
    wait_configuration();

    // The same write with idle lanes
    driver.set_lanes(0);
    run_cycles(RESULT_LATENCY + 2);
    group_value = driver.random_group_word();
    member_value = driver.random_member_word();
    if (group) begin
      driver.group_write(words[0], group_value);
    end else begin
      driver.member_write(words[0], member_value);
    end
    timed_write(idle_latency);

    // Under the timed traffic on every lane: A and B in turn, X at the load edge and after it
    driver.traffic_mode = TRAFFIC_FIXED;
    driver.set_lanes(100);
    end_edge = edge_count + 30;
    latency = -1;
    while (edge_count < end_edge + 50) begin
      lookup_edge = edge_count + 1 + offset;
      if (lookup_edge == end_edge + 2 || lookup_edge == end_edge + 3) begin
        choice = 0;
      end else begin
        choice = 1 + lookup_edge % 2;
      end
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        driver.fixed_header[lane] = flows[choice];
      end
      if (edge_count == end_edge - beats) begin
        if (group) begin
          driver.group_write(words[0], ~group_value);
        end else begin
          driver.member_write(words[0], ~member_value);
        end
      end
      tick();
      if (latency < 0 && edge_count > end_edge && model.engine != ENGINE_WRITE) begin
        latency = edge_count - end_edge;
      end
    end
    expect_true(model.packet_end_edge == end_edge,
                $sformatf("the timed write ended at edge %0d, planned for %0d", model.packet_end_edge, end_edge));
    expect_true(latency == idle_latency,
                $sformatf("a %s write drained behind a hold hit took the next packet %0d edges after its last beat, with idle lanes %0d",
                          group ? "group" : "member", latency, idle_latency));
    driver.set_lanes(0);
    driver.traffic_mode = TRAFFIC_POOL;
    run_cycles(RESULT_LATENCY + 2);
  endtask

  task automatic test_small_group();
    header_t    flow;
    result_t    original;
    int         word;
    int         entry;
    bit [127:0] value;
    int         first_end;
    int         second_end;

    program_locators();
    write_member_region(0, 32);
    driver.regions.delete();
    driver.regions.push_back('{first: 0, count: 128});
    driver.group_write(0, {driver.group_entry(16, 16, 1'b1), driver.group_entry(0, 16, 1'b0)});
    driver.group_write(2, {driver.group_entry(0, 4, 1'b0), driver.group_entry(32, 8, 1'b0)});
    driver.group_write(4, {driver.group_entry(60, 4, 1'b0), driver.group_entry(48, 8, 1'b1)});
    driver.group_words = '{0, 2, 4};
    wait_configuration();
    model.read_bound = TRAFFIC_READ_BOUND;
    model.write_bound = TRAFFIC_WRITE_BOUND;

    // Group 0 (members 0 to 15, words 0 to 3) rewritten under full traffic
    driver.build_flow_pool(64);
    driver.group_pool = '{0};
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    run_cycles(20);
    for (int round = 0; round < 4; round++) begin
      for (word = 0; word < 4; word++) begin
        driver.member_write(word, driver.random_member_word());
      end
      driver.group_write(0, {model.group_entry[1], round[0] ? driver.group_entry(4, 12, 1'b1) : driver.group_entry(0, 16, 1'b0)});
      for (int copy = 0; copy < LANES; copy++) begin
        driver.member_read(copy, driver.random_below(16));
        driver.group_read(copy, 0);
      end
      run_cycles(driver.random_below(4));
    end
    wait_configuration();
    $display("FIGURE small_group_max_write_latency %0d", model.max_write_latency);

    // One flow at full rate on every lane; its member entry is rewritten twice
    flow = driver.make_flow();
    flow.group = 10'd0;
    driver.traffic_mode = TRAFFIC_FIXED;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      driver.fixed_header[lane] = flow;
    end
    run_cycles(RESULT_LATENCY + 4);
    original = model.predict(flow);
    word = original.member >> 2;
    entry = original.member & 3;
    value = {model.member_entry[4 * word + 3], model.member_entry[4 * word + 2], model.member_entry[4 * word + 1],
             model.member_entry[4 * word]};
    value[32 * entry +: 16] = original.next_hop ^ 16'h5A5A;
    driver.member_write(word, value);
    value[32 * entry +: 16] = original.next_hop ^ 16'hA5A5;
    driver.member_write(word, value);
    watch_flow(80);
    expect_true(write_ends.size() == 2, $sformatf("%0d member writes seen, expected 2", write_ends.size()));
    first_end = write_ends[0];
    second_end = write_ends[1];
    for (int lane = 0; lane < LANES; lane++) begin
      expect_true(flow_changes[lane] == 2 && flow_change_edge[lane][0] == first_end - 7 &&
                  flow_change_edge[lane][1] == second_end - 7,
                  $sformatf("lane %0d: the flow changed next hop %0d times, at headers of edges %0d and %0d; expected twice, at %0d and %0d",
                            lane, flow_changes[lane], flow_change_edge[lane][0], flow_change_edge[lane][1],
                            first_end - 7, second_end - 7));
    end
    $display("flow switch: every lane changed at the headers of edges %0d and %0d", first_end - 7, second_end - 7);

    // Group 5 moves from members 0 to 3 to members 64 to 67; members 0 to 3 then go to group 9
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(0);
    driver.member_write(0, {16'h0000, 16'h5003, 16'h0000, 16'h5002, 16'h0000, 16'h5001, 16'h0000, 16'h5000});
    driver.member_write(16, {16'h0001, 16'h5A03, 16'h0001, 16'h5A02, 16'h0001, 16'h5A01, 16'h0001, 16'h5A00});
    driver.group_write(2, {driver.group_entry(0, 4, 1'b0), model.group_entry[4]});
    wait_configuration();
    driver.group_pool = '{5};
    driver.set_lanes(100);
    run_cycles(20);
    model.forbidden_group = 5;
    model.forbidden_hops = '{16'h9000, 16'h9001, 16'h9002, 16'h9003};
    driver.group_write(2, {driver.group_entry(64, 4, 1'b0), model.group_entry[4]});
    driver.member_write(0, {16'h0002, 16'h9003, 16'h0002, 16'h9002, 16'h0002, 16'h9001, 16'h0002, 16'h9000});
    wait_configuration();
    run_cycles(30);
    model.forbidden_group = -1;
    driver.group_write(4, {driver.group_entry(0, 4, 1'b0), model.group_entry[8]});
    wait_configuration();
    driver.group_pool = '{5, 9};
    run_cycles(40);
    driver.set_lanes(0);

    // Hold compares and drains behind a hold hit
    hold_aliasing();
    drain_after_hold(1'b1);
    drain_after_hold(1'b0);
  endtask

  // ------------------------------------------------------------------------------------------
  // Seed and locator writes under full traffic, judged at the sampling edges (DR-10)

  task automatic test_registers();
    bit [63:0]  first_prefix;
    bit [63:0]  second_prefix;
    header_t    flow;
    bit [63:0]  sweep_prefix [4][16];
    bit [63:0]  sweep_value [16];
    int         sweep_code [16];
    bit [127:0] destination;
    int         units;

    first_prefix = 64'h3ffe_0001_0000_0000;
    second_prefix = 64'h3ffe_0002_aaaa_bbbb;
    program_locators();
    driver.register_write(8'h20 + 2 * 5, first_prefix);
    driver.register_write(8'h21 + 2 * 5, {61'h0, 3'b011});
    write_member_region(0, 32);
    driver.regions.delete();
    driver.regions.push_back('{first: 0, count: 128});
    driver.group_write(0, {driver.group_entry(0, 128, 1'b1), driver.group_entry(0, 128, 1'b0)});
    driver.group_words = '{0};
    wait_configuration();

    // Flows under both prefixes, at every length of the second one
    driver.flow_pool.delete();
    for (int index = 0; index < 64; index++) begin
      flow = driver.make_flow();
      case (index % 4)
        0: flow.dst = {first_prefix[63:32], driver.random128()[95:0]};
        1: flow.dst = {second_prefix, driver.random64()};
        2: flow.dst = {second_prefix[63:32], driver.random128()[95:0]};
        default: flow.dst = {second_prefix[63:16], driver.random128()[79:0]};
      endcase
      driver.flow_pool.push_back(flow);
    end
    driver.group_pool = '{0, 1};
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    run_cycles(20);

    // Seed, back to back
    repeat (3) begin
      driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    end
    wait_configuration();
    run_cycles(10);

    // Prefix moves
    driver.register_write(8'h20 + 2 * 5, second_prefix);
    wait_configuration();
    run_cycles(8);
    driver.register_write(8'h20 + 2 * 5, first_prefix);
    driver.register_write(8'h20 + 2 * 5, second_prefix);
    wait_configuration();
    run_cycles(8);

    // Every length
    for (int code = 0; code < 4; code++) begin
      driver.register_write(8'h21 + 2 * 5, {61'h0, 2'(code), 1'b1});
      wait_configuration();
      run_cycles(6);
    end

    // A lower block takes over and leaves; a higher block changes nothing
    driver.register_write(8'h20 + 2 * 4, {16'h3ffe, 48'h0});
    driver.register_write(8'h21 + 2 * 4, {61'h0, 3'b001});
    wait_configuration();
    run_cycles(8);
    driver.register_write(8'h21 + 2 * 6, {61'h0, 3'b111});
    driver.register_write(8'h20 + 2 * 6, second_prefix);
    driver.register_write(8'h21 + 2 * 4, {61'h0, 3'b000});
    wait_configuration();
    run_cycles(8);

    // Seed and locator writes interleaved, with a disabled block between
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    driver.register_write(8'h21 + 2 * 5, {61'h0, 3'b010});
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    driver.register_write(8'h21 + 2 * 5, {61'h0, 3'b101});
    driver.register_write(8'h20 + 2 * 5, first_prefix);
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    wait_configuration();
    run_cycles(10);

    // Every block at random prefixes and then at their complements, with the lengths rotated so
    // that each block takes every length. On every lane each block is matched once and missed once
    // for each bit of its compared units; the bits past its length are random.
    for (int round = 0; round < 8; round++) begin
      driver.set_lanes(0);
      for (int block = 0; block < 16; block++) begin
        if (round < 4) begin
          sweep_prefix[round][block] = driver.random64();
          sweep_value[block] = sweep_prefix[round][block];
        end else begin
          sweep_value[block] = ~sweep_prefix[round - 4][block];
        end
        sweep_code[block] = (block + round) % 4;
        driver.register_write(8'(8'h20 + 2 * block), sweep_value[block]);
        driver.register_write(8'(8'h21 + 2 * block), {61'h0, 2'(sweep_code[block]), 1'b1});
      end
      wait_configuration();

      // Reads must leave every copy of the registers as it was
      if (round == 0) begin
        for (int address = 8'h20; address < 8'h40; address++) begin
          driver.register_read(8'(address));
        end
        driver.register_read(REGISTER_SEED);
        wait_configuration();
      end
      driver.crafted.delete();
      for (int block = 0; block < 16; block++) begin
        units = sweep_code[block] + 1;
        for (int position = -1; position < 16 * units; position++) begin
          destination = driver.random128();
          for (int unit = 0; unit < units; unit++) begin
            destination[127 - 16 * unit -: 16] = sweep_value[block][63 - 16 * unit -: 16];
          end
          if (position >= 0) begin
            destination[127 - position] = ~destination[127 - position];
          end
          flow = driver.make_flow();
          flow.dst = destination;
          flow.group = 10'(block & 1);
          repeat (LANES) begin
            driver.crafted.push_back(flow);
          end
        end
      end
      driver.traffic_mode = TRAFFIC_LIST;
      driver.set_lanes(100);
      while (driver.crafted.size() > 0) begin
        tick();
      end
    end
    driver.set_lanes(0);
    driver.traffic_mode = TRAFFIC_POOL;
    run_cycles(RESULT_LATENCY + 2);

    // Every register written with bits above its width, then read back
    for (int block = 0; block < 16; block++) begin
      driver.register_write(8'(8'h20 + 2 * block), driver.random64());
      driver.register_write(8'(8'h21 + 2 * block), driver.random64());
    end
    driver.register_write(REGISTER_SEED, driver.random64());
    wait_configuration();
    run_cycles(6);
    for (int address = 8'h20; address < 8'h40; address++) begin
      driver.register_read(8'(address));
    end
    driver.register_read(REGISTER_SEED);
    wait_configuration();
    run_cycles(10);
  endtask

  // ------------------------------------------------------------------------------------------
  // Parse corner cases (DR-11 among them), each header seen through both hash halves, and
  // the member index at its corners

  // Inverse of an odd number modulo 2^16, by Newton's iteration
  function automatic bit [15:0] odd_inverse(bit [15:0] value);
    bit [15:0] inverse;
    inverse = value;
    repeat (4) begin
      inverse = inverse * (16'd2 - value * inverse);
    end
    return inverse;
  endfunction

  // Flows and group sizes whose product has its low 16 bits within 8 of the carry into bit 16,
  // at each of 0xFFF8 to 0x0007 through both hash halves, so that an error in a low bit of the
  // multiplier moves the member index. Which way such an error goes depends on the low bits of
  // the hash and the size, so every residue is taken.
  task automatic member_index_corners();
    localparam int TARGETS = 16;
    header_t    flow;
    bit [31:0]  hash;
    bit [15:0]  hash16;
    bit [15:0]  target;
    bit [15:0]  size;
    bit [31:0]  entries [2 * TARGETS];
    header_t    flows [2 * TARGETS];
    bit         taken [2 * TARGETS];
    int         corner;
    int         found;
    int         tries;
    int         base;
    bit [28:0]  product;
    bit [12:0]  member;

    for (corner = 0; corner < 2 * TARGETS; corner++) begin
      taken[corner] = 1'b0;
    end
    found = 0;
    tries = 0;
    while (found < 2 * TARGETS && tries < 1000) begin
      tries++;
      flow = driver.make_flow();
      hash = model.configured_hash(flow);
      for (int half = 0; half < 2; half++) begin
        hash16 = half ? hash[31:16] : hash[15:0];
        if (hash16 == 0) begin
          continue;
        end
        for (int index = 0; index < TARGETS; index++) begin
          corner = 2 * index + half;
          target = 16'(index - TARGETS / 2);
          // A product of 0 needs an even hash and a power of two as the size
          if (target == 0 && !hash16[0]) begin
            size = 16'h1;
            while (!hash16[0]) begin
              hash16 = hash16 >> 1;
              size = size << 1;
            end
            size = 16'(17'h10000 / size);
            hash16 = half ? hash[31:16] : hash[15:0];
          end else if (hash16[0]) begin
            size = target * odd_inverse(hash16);
          end else begin
            size = 0;
          end
          if (taken[corner] || size == 0 || size >= 8192) begin
            continue;
          end
          base = driver.random_below(MEMBER_ENTRIES);
          entries[corner] = {5'b00000, 1'(half), 13'(size), 13'(base)};
          product = hash16 * 13'(size);
          expect_true(product[15:0] == target,
                      $sformatf("member index corner: %h times %0d gives %h", hash16, size, product));
          member = 13'(base) + product[28:16];
          driver.member_write(member >> 2, driver.random_member_word());
          flow.group = 10'(2 + corner);
          flows[corner] = flow;
          taken[corner] = 1'b1;
          found++;
          break;
        end
      end
    end
    expect_true(found == 2 * TARGETS, $sformatf("only %0d member index corners found", found));
    for (corner = 0; corner < 2 * TARGETS; corner += 2) begin
      driver.group_write(1 + corner / 2, {entries[corner + 1], entries[corner]});
    end
    wait_configuration();
    driver.crafted.delete();
    for (corner = 0; corner < 2 * TARGETS; corner++) begin
      repeat (LANES) begin
        driver.crafted.push_back(flows[corner]);
      end
    end
    driver.traffic_mode = TRAFFIC_LIST;
    driver.set_lanes(100);
    while (driver.crafted.size() > 0) begin
      tick();
    end
    driver.set_lanes(0);
    run_cycles(RESULT_LATENCY + 2);
  endtask

  // Groups of up to 8,191 members at bases across the table, so that every digit of the size
  // reaches the multiplier: a fixed set first, then random sizes, half of them above 4,095.
  // Their members are not all written, so these results are judged by member and hash, and by
  // next hop and port where the entry was written.
  task automatic wide_groups();
    int sizes [8];
    int low_base;
    int high_base;
    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        sizes = '{8191, 4096, 4095, 5461, 2730, 7000, 1, 6553};
      end else begin
        for (int index = 0; index < 8; index++) begin
          sizes[index] = index[0] ? 4096 + driver.random_below(4096) : 1 + driver.random_below(8191);
        end
      end
      for (int index = 0; index < 8; index += 2) begin
        low_base = driver.random_below(MEMBER_ENTRIES);
        high_base = driver.random_below(MEMBER_ENTRIES);
        driver.group_write(20 + index / 2, {driver.group_entry(high_base, sizes[index + 1], 1'b1),
                                            driver.group_entry(low_base, sizes[index], 1'b0)});
      end
      wait_configuration();
      model.allow_unknown_members = 1'b1;
      driver.build_flow_pool(64);
      driver.group_pool = '{40, 41, 42, 43, 44, 45, 46, 47};
      driver.traffic_mode = TRAFFIC_POOL;
      driver.set_lanes(100);
      run_cycles(128);
      driver.set_lanes(0);
      run_cycles(RESULT_LATENCY + 2);
      model.allow_unknown_members = 1'b0;
    end
  endtask

  task automatic test_parse();
    program_locators();
    driver.member_write(1, driver.random_member_word());
    driver.add_member_word(1);
    driver.group_write(0, {driver.group_entry(6, 0, 1'b1), driver.group_entry(5, 0, 1'b0)});
    wait_configuration();
    driver.crafted_copies = LANES;
    driver.build_parse_cases();
    driver.crafted_copies = 1;
    $display("parse cases: %0d headers on every lane", driver.crafted.size() / LANES);
    driver.traffic_mode = TRAFFIC_LIST;
    driver.set_lanes(100);
    while (driver.crafted.size() > 0) begin
      tick();
    end
    driver.set_lanes(0);
    member_index_corners();
    wide_groups();

    // Again with another seed, on lanes that are valid at random
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    wait_configuration();
    driver.build_parse_cases();
    driver.traffic_mode = TRAFFIC_LIST;
    driver.set_lanes(70);
    while (driver.crafted.size() > 0) begin
      tick();
    end
    driver.set_lanes(0);
    driver.traffic_mode = TRAFFIC_POOL;
    run_cycles(RESULT_LATENCY + 2);
  endtask

  // ------------------------------------------------------------------------------------------
  // Malformed packets, BUSY and response back-pressure

  task automatic test_errors();
    bit [63:0] header;
    header_t   flow;
    int        held_edges;
    int        selector;
    setup_standard(8);
    driver.build_flow_pool(64);
    driver.traffic_mode = TRAFFIC_POOL;
    driver.set_lanes(100);
    model.read_bound = TRAFFIC_READ_BOUND;
    model.write_bound = TRAFFIC_WRITE_BOUND;
    run_cycles(20);

    // Each error once, then the word and seed they must not have changed
    for (int kind = 0; kind < 24; kind++) begin
      driver.malformed_packet(kind);
      wait_configuration();
    end
    read_member_word_all_copies(5);
    read_group_word_all_copies(0);
    driver.register_read(REGISTER_SEED);
    for (int block = 0; block < 16; block++) begin
      driver.register_read(8'(8'h21 + 2 * block));
    end
    wait_configuration();

    // Errors back to back with gaps between beats
    driver.master_gap_percent = 40;
    for (int kind = 0; kind < 24; kind++) begin
      driver.malformed_packet(driver.random_below(24));
      if (driver.chance(30)) begin
        driver.random_member_read();
      end
    end
    wait_configuration();
    driver.master_gap_percent = 0;

    // A write opcode ignores the copy field
    driver.send(driver.request(OP_GROUP_WRITE, 4'd15, 16'h0006), 1'b0);
    driver.send(driver.random_group_word(), 1'b1);
    driver.add_group_word(6);
    wait_configuration();
    read_group_word_all_copies(6);

    // Every lane alternates between two rows of group macro 0 and of member macro 0
    driver.group_write(0, {model.group_entry[1], driver.group_entry(0, 0, 1'b0)});
    driver.group_write(2, {model.group_entry[5], driver.group_entry(32, 0, 1'b1)});
    wait_configuration();
    flow = driver.make_flow();
    flow.group = 10'd0;
    driver.pattern_header[0] = flow;
    flow = driver.make_flow();
    flow.group = 10'd4;
    driver.pattern_header[1] = flow;
    driver.traffic_mode = TRAFFIC_PATTERN;
    run_cycles(RESULT_LATENCY);
    model.busy_policy = BUSY_REQUIRED;
    for (int copy = 0; copy < LANES; copy++) begin
      driver.group_read(copy, 4);
      driver.member_read(copy, 64 + copy);
      wait_configuration();
    end
    model.busy_policy = BUSY_NEVER;

    // A member write to that macro waits while the pattern lasts, then completes
    model.write_bound = 1000;
    driver.member_write(16, driver.random_member_word());
    held_edges = 0;
    repeat (100) begin
      tick();
      if (model.engine == ENGINE_WRITE) begin
        held_edges++;
      end
    end
    $display("member write under the alternating pattern: still pending after %0d of 100 edges", held_edges);
    driver.traffic_mode = TRAFFIC_POOL;
    wait_configuration();
    model.write_bound = TRAFFIC_WRITE_BOUND;
    for (int copy = 0; copy < LANES; copy++) begin
      driver.group_read(copy, 4);
      driver.member_read(copy, 64 + copy);
    end
    wait_configuration();

    // Responses held back: no packet is taken meanwhile, lookups go on
    driver.out_ready_mode = READY_LOW;
    driver.register_read(REGISTER_SEED);
    driver.group_read(0, 2);
    driver.member_write(6, driver.random_member_word());
    run_cycles(150);
    driver.out_ready_mode = READY_ALWAYS;
    wait_configuration();
    driver.out_ready_mode = READY_STRETCHES;
    for (int index = 0; index < 16; index++) begin
      selector = driver.random_below(4);
      case (selector)
        0: driver.register_read(driver.any_register());
        1: driver.random_group_read();
        2: driver.random_member_read();
        default: driver.malformed_packet(driver.random_below(24));
      endcase
    end
    wait_configuration(8000);
    driver.out_ready_mode = READY_RANDOM;
    driver.out_ready_percent = 30;
    for (int index = 0; index < 16; index++) begin
      driver.random_member_read();
      driver.malformed_packet(driver.random_below(24));
    end
    wait_configuration(4000);
    driver.out_ready_mode = READY_ALWAYS;

    // Register address bits above [7:0] are ignored like those of table addresses
    header = driver.request(OP_REGISTER_WRITE, 4'd0, 16'h5A00);
    driver.send(header, 1'b0);
    driver.send({32'h0, driver.random32()}, 1'b1);
    driver.send(driver.request(OP_REGISTER_READ, 4'd0, 16'hFF00), 1'b1);
    driver.send(driver.request(OP_REGISTER_READ, 4'd0, 16'h0121), 1'b1);
    wait_configuration();
  endtask

  // ------------------------------------------------------------------------------------------
  // Resets: mid-traffic, minimum length, mid-packet, mid-write, mid-response, back to back

  task automatic reset_during_write(bit group, int offset, int lane_load);
    int word;
    word = group ? 6 : 21;
    driver.set_lanes(lane_load);
    run_cycles(16);
    if (group) begin
      driver.group_write(word, driver.random_group_word());
    end else begin
      driver.member_write(word, driver.random_member_word());
    end
    // offset: edge of the last beat minus the edge that first samples rst_n low
    if (offset >= 0) begin
      wait_for_beat(offset);
      reset_level = 1'b0;
      run_cycles(offset + 1);
    end else begin
      wait_for_beat(0);
      tick();
      repeat (-offset - 1) begin
        tick();
      end
      reset_level = 1'b0;
      tick();
    end
    run_cycles(7);
    reset_level = 1'b1;
    run_cycles(4);
    driver.set_lanes(0);
    if (group) begin
      read_group_word_all_copies(word);
      driver.group_write(word, driver.random_group_word());
      wait_configuration();
      read_group_word_all_copies(word);
    end else begin
      read_member_word_all_copies(word);
      driver.member_write(word, driver.random_member_word());
      wait_configuration();
      read_member_word_all_copies(word);
    end
  endtask

  task automatic test_reset();
    header_t flow;
    int      exit_edge;

    setup_standard(8);
    driver.add_group_word(6);
    driver.group_write(6, driver.random_group_word());
    wait_configuration();
    driver.build_flow_pool(64);
    driver.traffic_mode = TRAFFIC_POOL;

    // Idle lanes; one header and one beat presented only in the cycle before the first
    // accepting cycle, so neither may be taken
    driver.set_lanes(0);
    reset_level = 1'b0;
    run_cycles(8);
    reset_level = 1'b1;
    exit_edge = edge_count + 1 + 3;
    run_cycles(2);
    driver.set_lanes(100);
    driver.oneshot_beat.data = driver.request(OP_REGISTER_READ, 4'd0, 16'h0000);
    driver.oneshot_beat.last = 1'b1;
    driver.oneshot_pending = 1'b1;
    tick();
    driver.set_lanes(0);
    run_cycles(RESULT_LATENCY + 4);
    expect_true(model.reset_exit_edge == exit_edge, "reset exit edge");
    expect_true(model.engine_idle() && last_transfer_edge < exit_edge,
                "a beat offered one cycle before the first accepting cycle was transferred");

    // Register write, then a beat offered only in the first accepting cycle
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    wait_configuration();
    reset_level = 1'b0;
    run_cycles(8);
    reset_level = 1'b1;
    exit_edge = edge_count + 1 + 3;
    run_cycles(3);
    driver.set_lanes(100);
    driver.oneshot_beat.data = driver.request(OP_REGISTER_READ, 4'd0, 16'h0000);
    driver.oneshot_beat.last = 1'b1;
    driver.oneshot_pending = 1'b1;
    tick();
    driver.set_lanes(0);
    expect_true(last_transfer_edge == exit_edge,
                $sformatf("a beat offered in the first accepting cycle (edge %0d) was not transferred", exit_edge));
    wait_configuration();
    run_cycles(RESULT_LATENCY + 2);

    // Mid-traffic at the minimum length, and longer with lanes valid at random
    program_locators();
    wait_configuration();
    driver.set_lanes(100);
    run_cycles(30);
    pulse_reset(8, 1'b1);
    wait_configuration();
    program_locators();
    wait_configuration();
    run_cycles(20);
    driver.set_lanes(60);
    pulse_reset(37, 1'b1);
    run_cycles(RESULT_LATENCY);

    // Back to back: a second reset sampled right after the first accepting cycle
    driver.set_lanes(100);
    pulse_reset(8, 1'b1);
    pulse_reset(9, 1'b1);
    wait_configuration();
    run_cycles(10);

    // Mid-packet: the beats after the cut arrive as packets of their own and fail the check
    program_locators();
    wait_configuration();
    driver.set_lanes(100);
    driver.send(driver.request(OP_MEMBER_WRITE, 4'd0, 16'd21), 1'b0);
    driver.send({16'h1234, driver.random32(), 16'h0001}, 1'b0);
    run_cycles(4);
    pulse_reset(8, 1'b0);
    driver.send({16'h4321, driver.random32(), 16'h0002}, 1'b1);
    wait_configuration();
    driver.send(driver.request(OP_MEMBER_WRITE, 4'd0, 16'd21), 1'b0);
    run_cycles(4);
    pulse_reset(8, 1'b0);
    driver.send({16'h0000, driver.request(OP_REGISTER_WRITE, 4'd0, 16'h0000)[47:0]}, 1'b0);
    driver.send({16'h0000, driver.random32(), 16'h0000}, 1'b1);
    wait_configuration();
    driver.send(driver.request(OP_REGISTER_WRITE, 4'd0, 16'h0000), 1'b0);
    run_cycles(3);
    pulse_reset(8, 1'b0);
    driver.send({32'h0000_0001, driver.random32()}, 1'b1);
    wait_configuration();
    driver.send(driver.request(OP_GROUP_WRITE, 4'd0, 16'd6), 1'b0);
    run_cycles(3);
    pulse_reset(8, 1'b0);
    driver.send({16'h0000, driver.request(OP_GROUP_WRITE, 4'd0, 16'd6)[47:0]}, 1'b1);
    wait_configuration();
    read_member_word_all_copies(21);
    read_group_word_all_copies(6);
    driver.register_read(REGISTER_SEED);
    driver.register_read(8'h21);
    wait_configuration();

    // Mid-write, before and after the pending load, with idle and with busy lanes
    reset_during_write(1'b0, 1, 0);
    reset_during_write(1'b0, 0, 0);
    reset_during_write(1'b0, -1, 0);
    reset_during_write(1'b1, 1, 0);
    reset_during_write(1'b1, 0, 0);
    reset_during_write(1'b1, -1, 0);
    reset_during_write(1'b0, -1, 100);
    reset_during_write(1'b1, -2, 100);

    // Mid-response: header offered and held, then header taken and data held
    program_locators();
    wait_configuration();
    driver.set_lanes(100);
    driver.out_ready_mode = READY_LOW;
    driver.register_read(8'h20);
    run_cycles(20);
    pulse_reset(8, 1'b0);
    driver.out_ready_mode = READY_ALWAYS;
    driver.register_read(REGISTER_SEED);
    wait_configuration();
    driver.group_read(1 % LANES, 0);
    while (observed_before.cfg_out_valid !== 1'b1) begin
      tick();
    end
    driver.out_ready_mode = READY_ALWAYS;
    tick();
    driver.out_ready_mode = READY_LOW;
    run_cycles(6);
    pulse_reset(8, 1'b1);
    driver.out_ready_mode = READY_ALWAYS;
    wait_configuration();
    driver.group_read(0, 0);
    driver.member_read(LANES - 1, 7);
    wait_configuration();
    run_cycles(20);
  endtask

  // ------------------------------------------------------------------------------------------

  initial begin
    int seed;

    failed = 1'b0;
    edge_count = 0;
    ticks_requested = 0;
    reset_level = 1'b0;
    last_transfer_edge = -1;
    window_active = 1'b0;
    window_lookups = 0;
    window_edges = 0;
    window_start = 0;
    window_end = 0;
    stimulus = '0;
    observed = '0;
    observed_before = '0;
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, LANES %0d, period %0.3f ns", test_name, seed, LANES, period_ns);

    driver = new(LANES, seed);
    model = new(LANES);
    begin
      string problem;
      problem = model_self_test();
      if (problem != "") begin
        fail(problem);
      end
    end

    stimulus.rst_n = 1'b0;
    drive_ports();
    power_up();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "configuration": test_configuration();
      "small_group": test_small_group();
      "registers": test_registers();
      "parse": test_parse();
      "errors": test_errors();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
