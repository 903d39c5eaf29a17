// Word hold under traffic that repeats one word: drain and read timing at the ports
module maardu_ecmp_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecmp_model_pkg::*;
  import ecmp_driver_pkg::*;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 24;
  localparam int WATCHDOG_EDGES = 20000;
  localparam int SETTLE_EDGES = 16;

  // Reads start at every residue of PHASES edges from one edge of the round, so that a busy
  // macro cycle that comes back every second or third cycle meets one of them.
  localparam int PHASES = 6;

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

  // Edges from a packet's last beat to the rise of cfg_in_ready (writes) or to the response
  // header (reads)
  task automatic member_write_timed(int word, bit [127:0] value, output int latency);
    driver.member_write(word, value);
    while (model.engine != ENGINE_WRITE) begin
      tick();
    end
    while (model.engine == ENGINE_WRITE) begin
      tick();
    end
    latency = edge_count - model.packet_end_edge;
    writes_timed++;
  endtask

  task automatic read_timed(bit group, int copy, int address, output int latency);
    if (group) begin
      driver.group_read(copy, address);
    end else begin
      driver.member_read(copy, address);
    end
    wait_configuration();
    latency = model.response_offered_edge - model.packet_end_edge;
    reads_timed++;
  endtask

  task automatic wait_phase(int origin, int phase);
    while ((edge_count - origin) % PHASES != phase) begin
      tick();
    end
  endtask

  // Power-up reset of 10 edges with idle lanes
  task automatic power_up();
    reset_level = 1'b0;
    driver.set_lanes(0);
    run_cycles(10);
    reset_level = 1'b1;
    run_cycles(4);
    driver.register_write(REGISTER_SEED, {32'h0, driver.random32()});
    wait_configuration();
  endtask

  // ------------------------------------------------------------------------------------------
  // One round: every lane looks up member word 'repeated' through group word 'group_word'
  // while word 'written' of the same member macro is written and read from every copy, and
  // group word 'group_other' of the same group macro is read from every copy

  task automatic hold_round(int round, int macro);
    int         repeated;
    int         written;
    int         row_repeated;
    int         row_written;
    int         group_word;
    int         group_other;
    int         entry;
    int         origin;
    int         latency;
    int         idle_write;
    int         idle_member_read [LANES];
    int         idle_group_read [LANES];
    bit [127:0] value;
    header_t    flow;

    // Two rows of one member macro, and two rows of one group macro
    row_repeated = driver.random_below(256);
    row_written = (row_repeated + 1 + driver.random_below(255)) % 256;
    repeated = 8 * row_repeated + macro;
    written = 8 * row_written + macro;
    entry = driver.random_below(4);
    group_word = 2 * driver.random_below(256) + round % 2;
    group_other = (group_word + 2 * (1 + driver.random_below(255))) % 512;

    // Table contents, with idle lanes
    driver.set_lanes(0);
    driver.member_write(repeated, driver.random_member_word());
    driver.group_write(group_word, {2{driver.group_entry(4 * repeated + entry, 0, 1'b0)}});
    driver.group_write(group_other, {driver.group_entry(driver.random_below(MEMBER_ENTRIES), 0, 1'b1),
                                     driver.group_entry(driver.random_below(MEMBER_ENTRIES), 0, 1'b0)});
    wait_configuration();
    run_cycles(RESULT_LATENCY + 2);

    // Reference timings with idle lanes
    value = driver.random_member_word();
    member_write_timed(written, value, idle_write);
    for (int copy = 0; copy < LANES; copy++) begin
      read_timed(1'b0, copy, 4 * written + driver.random_below(4), idle_member_read[copy]);
      read_timed(1'b1, copy, group_other, idle_group_read[copy]);
    end

    // Every lane on one flow of that group, so every bank group and every lane's group
    // macros see one word in every cycle. The driver sends no header while its pools are empty.
    flow = driver.make_flow();
    flow.group = 10'(2 * group_word);
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      driver.fixed_header[lane] = flow;
    end
    driver.flow_pool = '{flow};
    driver.group_pool = '{2 * group_word};
    driver.traffic_mode = TRAFFIC_FIXED;
    driver.set_lanes(100);
    run_cycles(SETTLE_EDGES);

    // Write under that traffic: each copy drains two cycles after the load, one cycle later than
    // with idle lanes, and the write completes one edge later
    member_write_timed(written, ~value, latency);
    if (latency != idle_write + 1) begin
      fail($sformatf("round %0d: member write to word %0d (macro %0d) under traffic on word %0d raised cfg_in_ready %0d edges after its last beat; expected %0d, one more than with idle lanes",
                     round, written, macro, repeated, latency, idle_write + 1));
    end
    run_cycles(SETTLE_EDGES);

    // Reads under that traffic, every copy at every phase, as fast as with idle lanes: the hold
    // serves the lookups and leaves the macro free for the read
    origin = edge_count;
    for (int copy = 0; copy < LANES; copy++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        wait_phase(origin, phase);
        read_timed(1'b0, copy, 4 * written + driver.random_below(4), latency);
        if (latency != idle_member_read[copy]) begin
          fail($sformatf("round %0d: member read of copy %0d, word %0d (macro %0d), under traffic on word %0d offered its response %0d edges after the read; with idle lanes %0d",
                         round, copy, written, macro, repeated, latency, idle_member_read[copy]));
        end
        wait_phase(origin, phase);
        read_timed(1'b1, copy, group_other, latency);
        if (latency != idle_group_read[copy]) begin
          fail($sformatf("round %0d: group read of copy %0d, word %0d, under traffic on group word %0d offered its response %0d edges after the read; with idle lanes %0d",
                         round, copy, group_other, group_word, latency, idle_group_read[copy]));
        end
      end
    end

    driver.set_lanes(0);
    driver.traffic_mode = TRAFFIC_POOL;
    run_cycles(RESULT_LATENCY + 2);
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
    $display("hold bench, seed %0d, LANES %0d, period %0.3f ns", seed, LANES, period_ns);

    driver = new(LANES, seed);
    model = new(LANES);
    problem = model_self_test();
    if (problem != "") begin
      fail(problem);
    end

    stimulus.rst_n = 1'b0;
    drive_ports();
    power_up();

    // Each macro of a copy in turn
    for (int round = 0; round < 8; round++) begin
      hold_round(round, round);
    end

    driver.set_lanes(0);
    wait_configuration();
    run_cycles(RESULT_LATENCY + 4);
    if (model.results_checked == 0) begin
      fail("no result was checked");
    end
    // No FIGURE lines: the sign-off figures of the bench come from the main bench's runs
    $display("edges %0d, results checked %0d, timed writes %0d, timed reads %0d", edge_count,
             model.results_checked, writes_timed, reads_timed);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
