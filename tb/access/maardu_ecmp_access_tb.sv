// Member table access at the ports: rotation slots and the word hold after a drain
module maardu_ecmp_access_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_model_pkg::*;
  import ecmp_driver_pkg::*;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 24;
  localparam int WATCHDOG_EDGES = 6000;
  localparam int SETTLE_EDGES = 16;
  localparam int STALL_EDGES = 100;

  // Header stages H9 and H10
  localparam int ADDRESS_STAGE = 9;
  localparam int MACRO_STAGE = 10;

  // Pending load after the last beat
  localparam int LOAD_DELAY = 2;

  localparam int MEMBER_BEATS = 3;

  // Lookups of the written word at the bank groups, the last one at the drain edge
  localparam int DRAIN_LOOKUPS = 5;

  // Last beat to hold round read. With the idle read bound of 8 edges, the timed lookup's header
  // always comes before the read's beat.
  localparam int READ_GAP = 16;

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
  int           reads_timed;
  int           writes_timed;

  // Round words and flows
  int      slot_macro;
  int      lane_words [LANES];
  int      slot_write_word;
  int      slot_read_word;
  header_t lane_flows [LANES];
  int      hold_macro;
  int      pending_word;
  int      hold_read_word;
  header_t pending_flow;

  // Idle lane latencies
  int idle_write;
  int idle_slot_read [LANES];
  int idle_hold_read [LANES];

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

  // One edge: drive a quarter period after the last edge, sample a quarter period after this
  // one, and hold every output to the reference model
  task automatic tick();
    string error;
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
      driver.transferred();
    end
    observed_before = observed;
    if (edge_count >= WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: still running at edge %0d", edge_count));
    end
  endtask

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

  task automatic wait_phase(int origin, int phase);
    while ((edge_count - origin) % LANES != phase) begin
      tick();
    end
  endtask

  // Member write latency
  task automatic write_timed(int word, int limit, string where, output int latency);
    driver.member_write(word, driver.random_member_word());
    while (model.engine != ENGINE_WRITE) begin
      tick();
    end
    while (model.engine == ENGINE_WRITE) begin
      if (edge_count - model.packet_end_edge >= limit) begin
        fail($sformatf("%s: member write to word %0d not complete %0d edges after its last beat at edge %0d",
                       where, word, edge_count - model.packet_end_edge, model.packet_end_edge));
      end
      tick();
    end
    latency = edge_count - model.packet_end_edge;
    writes_timed++;
  endtask

  // Member read latency
  task automatic read_timed(int copy, int index, int limit, string where, output int latency);
    driver.member_read(copy, index);
    while (model.engine != ENGINE_RESPONSE) begin
      tick();
    end
    while (model.response_offered_edge < 0) begin
      if (edge_count - model.packet_end_edge >= limit) begin
        fail($sformatf("%s: member read of copy %0d, entry %0d, not answered %0d edges after the read at edge %0d",
                       where, copy, index, edge_count - model.packet_end_edge, model.packet_end_edge));
      end
      tick();
    end
    latency = model.response_offered_edge - model.packet_end_edge;
    reads_timed++;
    wait_configuration();
  endtask

  // Power-up reset
  task automatic power_up();
    reset_level = 1'b0;
    driver.set_lanes(0);
    run_cycles(10);
    reset_level = 1'b1;
    run_cycles(4);
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    wait_configuration();
  endtask

  function automatic int macro_word(int macro, int row);
    return 8 * (row % 256) + macro;
  endfunction

  // Group word naming one member
  task automatic fixed_member_group(int group_word, int word, output header_t flow);
    int        entry;
    bit        half;
    bit [31:0] value;
    entry = driver.random_below(4);
    half = driver.random32()[0];
    value = driver.group_entry(4 * word + entry, 0, half);
    driver.group_write(group_word, {value, value});
    flow = driver.make_flow();
    flow.group = 10'(2 * group_word);
  endtask

  // ------------------------------------------------------------------------------------------
  // Tables and idle timings

  task automatic setup_tables();
    int first_row;
    int first_group;
    int entry;

    // Rows of two macros
    slot_macro = driver.random_below(8);
    hold_macro = (slot_macro + 1 + driver.random_below(7)) % 8;
    first_row = driver.random_below(256);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = macro_word(slot_macro, first_row + 37 * lane);
    end
    slot_write_word = macro_word(slot_macro, first_row + 37 * LANES);
    slot_read_word = macro_word(slot_macro, first_row + 37 * (LANES + 1));
    pending_word = macro_word(hold_macro, first_row);
    hold_read_word = macro_word(hold_macro, first_row + 37);

    for (int lane = 0; lane < LANES; lane++) begin
      driver.member_write(lane_words[lane], driver.random_member_word());
    end
    driver.member_write(slot_write_word, driver.random_member_word());
    driver.member_write(slot_read_word, driver.random_member_word());
    driver.member_write(pending_word, driver.random_member_word());
    driver.member_write(hold_read_word, driver.random_member_word());

    first_group = driver.random_below(512 - LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_member_group(first_group + lane, lane_words[lane], lane_flows[lane]);
    end
    fixed_member_group(first_group + LANES, pending_word, pending_flow);
    wait_configuration();

    // Fill the pools, since the driver sends no header while they are empty.
    driver.flow_pool = '{pending_flow};
    driver.group_pool = '{int'(pending_flow.group)};
    driver.traffic_mode = TRAFFIC_FIXED;

    write_timed(slot_write_word, STALL_EDGES, "idle lanes", idle_write);
    for (int copy = 0; copy < LANES; copy++) begin
      entry = driver.random_below(4);
      read_timed(copy, 4 * slot_read_word + entry, STALL_EDGES, "idle lanes", idle_slot_read[copy]);
      entry = driver.random_below(4);
      read_timed(copy, 4 * hold_read_word + entry, STALL_EDGES, "idle lanes", idle_hold_read[copy]);
    end
    $display("idle lanes: member write %0d edges; member reads of macro %0d %0d %0d %0d %0d, of macro %0d %0d %0d %0d %0d",
             idle_write, slot_macro, idle_slot_read[0], idle_slot_read[1], idle_slot_read[2], idle_slot_read[3],
             hold_macro, idle_hold_read[0], idle_hold_read[1], idle_hold_read[2], idle_hold_read[3]);
  endtask

  // ------------------------------------------------------------------------------------------
  // Slot round. Three lanes read their own words of one macro in every cycle and the fourth is idle,
  // so each bank group has the macro free only when the rotation pairs it with the idle lane, once in
  // four cycles. A write then completes three edges later than with idle lanes, and reads started at
  // four phases wait 0, 1, 2 and 3 edges.

  task automatic slot_round(int idle_lane);
    int             origin;
    int             entry;
    int             latency;
    int             waits [LANES];
    bit [LANES-1:0] seen;
    string          where;

    where = $sformatf("lane %0d idle, traffic on macro %0d", idle_lane, slot_macro);
    for (int lane = 0; lane < LANES; lane++) begin
      driver.fixed_header[lane] = lane_flows[lane];
      driver.lane_percent[lane] = lane == idle_lane ? 0 : 100;
    end
    run_cycles(SETTLE_EDGES);
    origin = edge_count;

    // Writes at every phase
    for (int phase = 0; phase < LANES; phase++) begin
      wait_phase(origin, phase);
      write_timed(slot_write_word, idle_write + LANES - 1, where, latency);
      if (latency != idle_write + LANES - 1) begin
        fail($sformatf("%s: member write to word %0d took the next packet %0d edges after its last beat; with one free cycle in %0d for each copy, %0d (idle lanes %0d)",
                       where, slot_write_word, latency, LANES, idle_write + LANES - 1, idle_write));
      end
    end

    // Reads of every copy
    for (int copy = 0; copy < LANES; copy++) begin
      seen = '0;
      for (int phase = 0; phase < LANES; phase++) begin
        wait_phase(origin, phase);
        entry = driver.random_below(4);
        read_timed(copy, 4 * slot_read_word + entry, idle_slot_read[copy] + LANES - 1, where, latency);
        waits[phase] = latency - idle_slot_read[copy];
        if (waits[phase] < 0) begin
          fail($sformatf("%s: member read of copy %0d answered %0d edges after the read, sooner than with idle lanes (%0d)",
                         where, copy, latency, idle_slot_read[copy]));
        end
        seen[waits[phase]] = 1'b1;
      end
      if (seen != '1) begin
        fail($sformatf("%s: member reads of copy %0d at four phases waited %0d, %0d, %0d and %0d edges for the macro; one free cycle in four gives each of 0 to 3",
                       where, copy, waits[0], waits[1], waits[2], waits[3]));
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Hold round. Every lane looks up the written word up to the drain edge C + 3, and that last lookup
  // reaches its macro edge after the pending register is cleared, so it reads the macro and leaves the
  // word in the hold. A later lookup of the word is then a hold hit, and a read of another word of the
  // macro that meets it at the macro is answered as fast as with idle lanes.

  task automatic hold_round(int copy, int offset);
    int    end_edge;
    int    drain_edge;
    int    header_edge;
    int    read_edge;
    int    lookup_edge;
    bit    looked_up;
    int    entry;
    int    latency;
    string where;

    where = $sformatf("copy %0d, word %0d looked up at its drain edge and again at the macros %0d edges after the read",
                      copy, pending_word, offset);
    for (int lane = 0; lane < LANES; lane++) begin
      driver.fixed_header[lane] = pending_flow;
    end

    // Lookups up to the drain edge
    end_edge = edge_count + 12;
    drain_edge = end_edge + LOAD_DELAY + 1;
    while (edge_count + 1 < end_edge - (MEMBER_BEATS - 1)) begin
      header_edge = edge_count + 1;
      driver.set_lanes(header_edge + ADDRESS_STAGE <= drain_edge &&
                       header_edge + ADDRESS_STAGE > drain_edge - DRAIN_LOOKUPS ? 100 : 0);
      tick();
    end
    driver.set_lanes(0);
    write_timed(pending_word, idle_write, where, latency);
    if (model.packet_end_edge != end_edge) begin
      fail($sformatf("bench: the write ended at edge %0d, planned for %0d", model.packet_end_edge, end_edge));
    end
    if (latency != idle_write) begin
      fail($sformatf("%s: member write served by the bypass took the next packet %0d edges after its last beat; with idle lanes %0d",
                     where, latency, idle_write));
    end

    // One timed lookup on every lane
    read_edge = end_edge + READ_GAP;
    lookup_edge = read_edge + offset - MACRO_STAGE;
    looked_up = 1'b0;
    while (edge_count + 1 < read_edge) begin
      driver.set_lanes(edge_count + 1 == lookup_edge ? 100 : 0);
      looked_up |= edge_count + 1 == lookup_edge;
      tick();
    end
    driver.set_lanes(0);
    entry = driver.random_below(4);
    read_timed(copy, 4 * hold_read_word + entry, idle_hold_read[copy], where, latency);
    if (model.packet_end_edge != read_edge || !looked_up) begin
      fail($sformatf("bench: the read ended at edge %0d, planned for %0d with the lookup at edge %0d (sent %0d)",
                     model.packet_end_edge, read_edge, lookup_edge, looked_up));
    end
    if (latency != idle_hold_read[copy]) begin
      fail($sformatf("%s: member read answered %0d edges after the read; with idle lanes %0d", where, latency,
                     idle_hold_read[copy]));
    end
  endtask

  // ------------------------------------------------------------------------------------------

  initial begin
    int seed;
    string problem;

    failed = 1'b0;
    edge_count = 0;
    reads_timed = 0;
    writes_timed = 0;
    reset_level = 1'b0;
    stimulus = '0;
    observed = '0;
    observed_before = '0;
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("access bench, seed %0d, LANES %0d, period %0.3f ns", seed, LANES, period_ns);

    driver = new(LANES, seed);
    model = new(LANES);
    problem = model_self_test();
    if (problem != "") begin
      fail(problem);
    end

    stimulus.rst_n = 1'b0;
    drive_ports();
    power_up();
    setup_tables();

    // Each lane idle in turn
    for (int idle_lane = 0; idle_lane < LANES; idle_lane++) begin
      slot_round(idle_lane);
    end
    driver.set_lanes(0);
    run_cycles(RESULT_LATENCY + 2);

    // Every copy and macro edge
    for (int copy = 0; copy < LANES; copy++) begin
      for (int offset = 0; offset <= idle_hold_read[copy]; offset++) begin
        hold_round(copy, offset);
      end
    end

    driver.set_lanes(0);
    wait_configuration();
    run_cycles(RESULT_LATENCY + 4);
    if (model.results_checked == 0) begin
      fail("no result was checked");
    end
    $display("edges %0d (%0.0f ns), results checked %0d, timed writes %0d, timed reads %0d", edge_count, $realtime,
             model.results_checked, writes_timed, reads_timed);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
