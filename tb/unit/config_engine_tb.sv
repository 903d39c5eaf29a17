// Unit test of the configuration engine with the register file, the reset tree and stand-in table copies
module config_engine_tb #(
  parameter int LANES = 4
);

  localparam int LAST_COPY = LANES - 1;
  localparam int PERIOD = 10;
  localparam int RANDOM_PACKETS = 400;

  localparam logic [15:0] CHECK_FIELD = 16'hEC5A;

  localparam logic [3:0] REGISTER_WRITE = 4'd1;
  localparam logic [3:0] REGISTER_READ = 4'd2;
  localparam logic [3:0] GROUP_WRITE = 4'd3;
  localparam logic [3:0] GROUP_READ = 4'd4;
  localparam logic [3:0] MEMBER_WRITE = 4'd5;
  localparam logic [3:0] MEMBER_READ = 4'd6;

  localparam logic [3:0] OK = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] OPCODE = 4'd2;
  localparam logic [3:0] COPY = 4'd3;
  localparam logic [3:0] ADDRESS = 4'd4;
  localparam logic [3:0] LENGTH = 4'd5;
  localparam logic [3:0] BUSY = 4'd6;

  // Clock and edge count
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int edge_number = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Design
  logic                   rst_n = 1'b0;
  logic                   early_reset_n;
  logic [1:0]             reset_n;

  logic                   cfg_in_valid = 1'b0;
  logic                   cfg_in_ready;
  logic [63:0]            cfg_in_data = '0;
  logic                   cfg_in_last = 1'b0;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready = 1'b1;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_last;

  logic                   register_write;
  logic [7:0]             register_address;
  logic [63:0]            register_data;
  logic [63:0]            register_read_data;
  logic                   register_address_valid;

  logic                   group_write_load;
  logic                   member_write_load;
  logic [10:0]            write_address;
  logic [127:0]           write_data;
  logic [LANES-1:0]       group_pending;
  logic [LANES-1:0]       member_pending;

  logic [LANES-1:0]       group_read_start;
  logic [LANES-1:0]       group_read_cancel;
  logic [8:0]             group_read_address;
  logic [LANES-1:0]       group_read_done;
  logic [LANES-1:0][63:0] group_read_data;

  logic [LANES-1:0]       member_read_start;
  logic [LANES-1:0]       member_read_cancel;
  logic [12:0]            member_read_address;
  logic [LANES-1:0]       member_read_done;
  logic [LANES-1:0][31:0] member_read_data;

  logic [31:0]            seed;
  logic [15:0][63:0]      locator_prefix;
  logic [15:0]            locator_enable;
  logic [15:0][1:0]       locator_length;

  ecmp_reset_tree #(.COPIES(2)) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  ecmp_config_engine #(.LANES(LANES)) u_config (
    .clk                    (clk),
    .reset_n                (reset_n[0]),
    .early_reset_n          (early_reset_n),
    .cfg_in_valid           (cfg_in_valid),
    .cfg_in_ready           (cfg_in_ready),
    .cfg_in_data            (cfg_in_data),
    .cfg_in_last            (cfg_in_last),
    .cfg_out_valid          (cfg_out_valid),
    .cfg_out_ready          (cfg_out_ready),
    .cfg_out_data           (cfg_out_data),
    .cfg_out_last           (cfg_out_last),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_data          (register_data),
    .register_read_data     (register_read_data),
    .register_address_valid (register_address_valid),
    .group_write_load       (group_write_load),
    .member_write_load      (member_write_load),
    .write_address          (write_address),
    .write_data             (write_data),
    .group_pending          (group_pending),
    .member_pending         (member_pending),
    .group_read_start       (group_read_start),
    .group_read_cancel      (group_read_cancel),
    .group_read_address     (group_read_address),
    .group_read_done        (group_read_done),
    .group_read_data        (group_read_data),
    .member_read_start      (member_read_start),
    .member_read_cancel     (member_read_cancel),
    .member_read_address    (member_read_address),
    .member_read_done       (member_read_done),
    .member_read_data       (member_read_data)
  );

  ecmp_register_file u_registers (
    .clk            (clk),
    .reset_n        (reset_n[1]),
    .write          (register_write),
    .address        (register_address),
    .write_data     (register_data),
    .read_data      (register_read_data),
    .address_valid  (register_address_valid),
    .seed           (seed),
    .locator_prefix (locator_prefix),
    .locator_enable (locator_enable),
    .locator_length (locator_length)
  );

  // Stand-in table copies. Each drains its pending word a set number of edges after the load and
  // answers a read a set number of cycles after the start pulse. A cancel drops the read.
  int           group_drain_delay [LANES];
  int           member_drain_delay [LANES];
  int           group_read_latency [LANES];
  int           member_read_latency [LANES];

  logic [63:0]  group_memory [LANES][512];
  logic [127:0] member_memory [LANES][2048];

  logic [8:0]   group_pending_address [LANES];
  logic [63:0]  group_pending_data [LANES];
  int           group_drain_left [LANES];
  logic [10:0]  member_pending_address [LANES];
  logic [127:0] member_pending_data [LANES];
  int           member_drain_left [LANES];

  logic         group_reading [LANES];
  logic [8:0]   group_reading_address [LANES];
  int           group_read_left [LANES];
  logic         member_reading [LANES];
  logic [12:0]  member_reading_address [LANES];
  int           member_read_left [LANES];

  always @(posedge clk) begin
    for (int copy = 0; copy < LANES; copy++) begin
      group_read_done[copy] <= 1'b0;
      member_read_done[copy] <= 1'b0;

      if (!reset_n[0]) begin
        group_pending[copy] <= 1'b0;
        member_pending[copy] <= 1'b0;
        group_reading[copy] <= 1'b0;
        member_reading[copy] <= 1'b0;
      end else begin
        // Group pending word
        if (group_write_load) begin
          group_pending[copy] <= 1'b1;
          group_pending_address[copy] <= write_address[8:0];
          group_pending_data[copy] <= write_data[63:0];
          group_drain_left[copy] <= group_drain_delay[copy];
        end else if (group_pending[copy]) begin
          if (group_drain_left[copy] <= 1) begin
            group_memory[copy][group_pending_address[copy]] <= group_pending_data[copy];
            group_pending[copy] <= 1'b0;
          end
          group_drain_left[copy] <= group_drain_left[copy] - 1;
        end

        // Member pending word
        if (member_write_load) begin
          member_pending[copy] <= 1'b1;
          member_pending_address[copy] <= write_address;
          member_pending_data[copy] <= write_data;
          member_drain_left[copy] <= member_drain_delay[copy];
        end else if (member_pending[copy]) begin
          if (member_drain_left[copy] <= 1) begin
            member_memory[copy][member_pending_address[copy]] <= member_pending_data[copy];
            member_pending[copy] <= 1'b0;
          end
          member_drain_left[copy] <= member_drain_left[copy] - 1;
        end

        // Group read
        if (group_read_cancel[copy]) begin
          group_reading[copy] <= 1'b0;
        end else if (group_read_start[copy] && group_read_latency[copy] == 1) begin
          group_read_done[copy] <= 1'b1;
          group_read_data[copy] <= group_memory[copy][group_read_address];
        end else if (group_read_start[copy]) begin
          group_reading[copy] <= 1'b1;
          group_reading_address[copy] <= group_read_address;
          group_read_left[copy] <= group_read_latency[copy] - 1;
        end else if (group_reading[copy]) begin
          if (group_read_left[copy] == 1) begin
            group_read_done[copy] <= 1'b1;
            group_read_data[copy] <= group_memory[copy][group_reading_address[copy]];
            group_reading[copy] <= 1'b0;
          end
          group_read_left[copy] <= group_read_left[copy] - 1;
        end

        // Member read
        if (member_read_cancel[copy]) begin
          member_reading[copy] <= 1'b0;
        end else if (member_read_start[copy] && member_read_latency[copy] == 1) begin
          member_read_done[copy] <= 1'b1;
          member_read_data[copy] <= member_entry(copy, member_read_address);
        end else if (member_read_start[copy]) begin
          member_reading[copy] <= 1'b1;
          member_reading_address[copy] <= member_read_address;
          member_read_left[copy] <= member_read_latency[copy] - 1;
        end else if (member_reading[copy]) begin
          if (member_read_left[copy] == 1) begin
            member_read_done[copy] <= 1'b1;
            member_read_data[copy] <= member_entry(copy, member_reading_address[copy]);
            member_reading[copy] <= 1'b0;
          end
          member_read_left[copy] <= member_read_left[copy] - 1;
        end
      end
    end
  end

  function automatic logic [31:0] member_entry(input int copy, input logic [12:0] index);
    logic [127:0] word;

    word = member_memory[copy][index[12:2]];
    return word[32 * index[1:0] +: 32];
  endfunction

  // Reference tables and registers
  logic [63:0]  reference_group [512];
  logic [127:0] reference_member [2048];
  logic [31:0]  reference_seed;
  logic [63:0]  reference_prefix [16];
  logic [2:0]   reference_control [16];

  task automatic clear_reference_registers();
    reference_seed = '0;
    for (int block = 0; block < 16; block++) begin
      reference_prefix[block] = '0;
      reference_control[block] = '0;
    end
  endtask

  // Checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_number, message);
    end
  endtask

  // Monitor, sampling in mid-cycle: values are those after edge_number, inputs those for the next edge
  int          ready_rise_edge = -1;
  int          ready_fall_edge = -1;
  int          response_rise_edge = -1;
  int          response_fall_edge = -1;
  int          seed_change_edge = -1;
  int          prefix_change_edge = -1;
  int          register_write_edge = -1;
  int          group_load_edge = -1;
  int          member_load_edge = -1;
  int          read_start_edge = -1;
  int          read_cancel_edge = -1;
  int          done_after_cancel = 0;
  int          command_pulses = 0;
  logic [10:0] loaded_address;
  logic [127:0] loaded_data;
  logic [LANES-1:0] started_group;
  logic [LANES-1:0] started_member;
  logic [LANES-1:0] cancelled_group;
  logic [LANES-1:0] cancelled_member;
  logic [LANES-1:0] group_cancel_open = '0;
  logic [LANES-1:0] member_cancel_open = '0;
  logic [12:0] started_address;

  logic [63:0] response_beats [$];
  logic        response_lasts [$];

  logic        ready_before = 1'b0;
  logic        out_valid_before = 1'b0;
  logic        out_ready_before = 1'b0;
  logic [63:0] out_data_before;
  logic        out_last_before;
  logic        out_data_seen = 1'b0;
  logic [31:0] seed_before = '0;
  logic [63:0] prefix_before = '0;
  logic        command_before = 1'b0;
  logic        in_reset = 1'b1;
  logic        header_next = 1'b1;
  logic        last_taken = 1'b0;
  int          pin_high_cycles = 0;

  always @(negedge clk) begin
    if (cfg_in_ready && !ready_before) begin
      ready_rise_edge = edge_number;
    end
    if (!cfg_in_ready && ready_before) begin
      ready_fall_edge = edge_number;
      check(last_taken || pin_high_cycles < 3, "cfg_in_ready fell without a last beat");
    end
    ready_before = cfg_in_ready;
    last_taken = cfg_in_valid && cfg_in_ready && cfg_in_last;
    pin_high_cycles = rst_n ? pin_high_cycles + 1 : 0;

    if (cfg_out_valid && !out_valid_before && header_next) begin
      response_rise_edge = edge_number;
    end
    if (!cfg_out_valid && out_valid_before) begin
      response_fall_edge = edge_number;
    end

    if (seed !== seed_before) begin
      seed_change_edge = edge_number;
    end
    seed_before = seed;
    if (locator_prefix[7] !== prefix_before) begin
      prefix_change_edge = edge_number;
    end
    prefix_before = locator_prefix[7];

    // Command pulses last one cycle
    if (register_write) begin
      register_write_edge = edge_number;
    end
    if (group_write_load) begin
      group_load_edge = edge_number;
      loaded_address = write_address;
      loaded_data = write_data;
    end
    if (member_write_load) begin
      member_load_edge = edge_number;
      loaded_address = write_address;
      loaded_data = write_data;
    end
    // A done in the cycle of its cancel is allowed, one after it is not
    if ((group_read_done & group_cancel_open) != '0 || (member_read_done & member_cancel_open) != '0) begin
      done_after_cancel++;
    end
    group_cancel_open = (group_cancel_open | group_read_cancel) & ~group_read_start;
    member_cancel_open = (member_cancel_open | member_read_cancel) & ~member_read_start;

    if (group_read_start != '0 || member_read_start != '0) begin
      read_start_edge = edge_number;
      started_group = group_read_start;
      started_member = member_read_start;
      started_address = member_read_address;
      check(group_read_address == member_read_address[8:0], "group and member read addresses differ");
    end
    if (group_read_cancel != '0 || member_read_cancel != '0) begin
      read_cancel_edge = edge_number;
      cancelled_group = group_read_cancel;
      cancelled_member = member_read_cancel;
    end
    if (register_write || group_write_load || member_write_load || group_read_start != '0 || member_read_start != '0) begin
      command_pulses++;
      check(!command_before, "a command is asserted for more than one cycle");
    end
    command_before = register_write | group_write_load | member_write_load | (|group_read_start) | (|member_read_start);
    check($countones({group_read_start, member_read_start}) <= 1, "more than one read start");

    // Response handshake
    if (!in_reset) begin
      if (out_valid_before && !out_ready_before) begin
        check(cfg_out_valid === 1'b1, "cfg_out_valid fell before its beat was taken");
        check(cfg_out_data === out_data_before && cfg_out_last === out_last_before, "a response beat changed before it was taken");
      end
      if (!cfg_out_valid && out_data_seen) begin
        check(cfg_out_data === out_data_before, "cfg_out_data changed while cfg_out_valid is low");
      end
    end
    if (cfg_out_valid && cfg_out_ready && !in_reset) begin
      response_beats.push_back(cfg_out_data);
      response_lasts.push_back(cfg_out_last);
      header_next = cfg_out_last;
    end
    if (cfg_out_valid) begin
      out_data_seen = 1'b1;
    end
    out_valid_before = cfg_out_valid;
    out_ready_before = cfg_out_ready;
    out_data_before = cfg_out_data;
    out_last_before = cfg_out_last;
  end

  // Response ready, low for a share of cycles
  int out_ready_percent = 100;

  always @(posedge clk) begin
    #1;
    cfg_out_ready = $urandom_range(99, 0) < out_ready_percent;
  end

  // Packets. Every task starts and ends one time unit after an edge.
  logic [63:0] packet [8];
  int          gap_percent = 0;
  int          first_accept_edge;
  int          last_accept_edge;

  function automatic logic [63:0] header(input logic [3:0] opcode, input logic [3:0] copy, input logic [7:0] tag, input logic [15:0] address);
    return {CHECK_FIELD, opcode, copy, tag, 16'h0000, address};
  endfunction

  function automatic logic [63:0] response(input logic [63:0] header_beat, input logic [3:0] status);
    return {CHECK_FIELD, header_beat[47:44], status, header_beat[39:32], 16'h0000, header_beat[15:0]};
  endfunction

  task automatic send(input int count, input bit complete = 1'b1);
    for (int index = 0; index < count; index++) begin
      while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        cfg_in_valid = 1'b0;
        cfg_in_data = {$urandom, $urandom};
        cfg_in_last = 1'($urandom_range(1, 0));
        @(posedge clk);
        #1;
      end
      cfg_in_valid = 1'b1;
      cfg_in_data = packet[index];
      cfg_in_last = complete && index == count - 1;
      @(negedge clk);
      while (!cfg_in_ready) begin
        @(negedge clk);
      end
      if (index == 0) begin
        first_accept_edge = edge_number + 1;
      end
      last_accept_edge = edge_number + 1;
      @(posedge clk);
      #1;
    end
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;

    while (!cfg_in_ready && waited < 1000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check(cfg_in_ready, "cfg_in_ready stays low");
  endtask

  task automatic expect_response(input logic [63:0] header_beat, input logic [3:0] status, input logic [63:0] data);
    int beats = status == OK ? 2 : 1;
    int waited = 0;
    logic [63:0] beat;
    logic last;

    while (response_beats.size() < beats && waited < 1000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (response_beats.size() < beats) begin
      check(1'b0, $sformatf("no response to %h", header_beat));
      return;
    end
    beat = response_beats.pop_front();
    last = response_lasts.pop_front();
    check(beat === response(header_beat, status), $sformatf("response header %h, expected %h", beat, response(header_beat, status)));
    check(last === (status != OK), "cfg_out_last is wrong on the response header");
    if (status == OK) begin
      beat = response_beats.pop_front();
      last = response_lasts.pop_front();
      check(beat === data, $sformatf("response data %h, expected %h", beat, data));
      check(last === 1'b1, "cfg_out_last is low on the response data");
    end
    wait_ready();
  endtask

  task automatic expect_silence();
    wait_ready();
    repeat (3) @(posedge clk);
    #1;
    check(response_beats.size() == 0, "a response where none is due");
    response_beats.delete();
    response_lasts.delete();
  endtask

  // Reference results
  function automatic logic valid_register(input logic [7:0] address);
    return address == 8'h00 || address[7:5] == 3'b001;
  endfunction

  function automatic logic [63:0] reference_register(input logic [7:0] address);
    if (address == 8'h00) begin
      return {32'h0, reference_seed};
    end else if (address[0]) begin
      return {61'h0, reference_control[address[4:1]]};
    end
    return reference_prefix[address[4:1]];
  endfunction

  function automatic int beats_needed(input logic [3:0] opcode);
    case (opcode)
      REGISTER_WRITE: return 2;
      GROUP_WRITE: return 2;
      MEMBER_WRITE: return 3;
      default: return 1;
    endcase
  endfunction

  // Status of packet[0..count-1] in the order of priority; a clean write updates the reference
  function automatic logic [3:0] predict(input int count, output logic [63:0] data);
    logic [3:0]  opcode = packet[0][47:44];
    logic [3:0]  copy = packet[0][43:40];
    logic [15:0] address = packet[0][15:0];
    logic [31:0] entry;

    data = '0;
    if (packet[0][63:48] != CHECK_FIELD) begin
      return CHECK;
    end
    if (opcode == 4'd0 || opcode > 4'd6) begin
      return OPCODE;
    end
    if ((opcode == GROUP_READ || opcode == MEMBER_READ) && 32'(copy) >= LANES) begin
      return COPY;
    end
    if ((opcode == REGISTER_WRITE || opcode == REGISTER_READ) && !valid_register(address[7:0])) begin
      return ADDRESS;
    end
    if (count != beats_needed(opcode)) begin
      return LENGTH;
    end
    case (opcode)
      REGISTER_WRITE: begin
        if (address[7:0] == 8'h00) begin
          reference_seed = packet[1][31:0];
        end else if (address[0]) begin
          reference_control[address[4:1]] = packet[1][2:0];
        end else begin
          reference_prefix[address[4:1]] = packet[1];
        end
      end
      REGISTER_READ: data = reference_register(address[7:0]);
      GROUP_WRITE: reference_group[address[8:0]] = packet[1];
      GROUP_READ: data = reference_group[address[8:0]];
      MEMBER_WRITE: reference_member[address[10:0]] = {packet[2], packet[1]};
      default: begin
        entry = reference_member[address[12:2]][32 * address[1:0] +: 32];
        data = {32'h0, entry};
      end
    endcase
    return OK;
  endfunction

  // Send packet[0..count-1] and check its response against the reference
  task automatic exchange(input int count);
    logic [63:0] data;
    logic [3:0]  status;
    logic [3:0]  opcode = packet[0][47:44];
    bit          silent;

    status = predict(count, data);
    silent = status == OK && (opcode == REGISTER_WRITE || opcode == GROUP_WRITE || opcode == MEMBER_WRITE);
    send(count);
    if (silent) begin
      expect_silence();
    end else begin
      expect_response(packet[0], status, data);
    end
  endtask

  task automatic set_latencies(input int group_drain, input int member_drain, input int group_read, input int member_read);
    for (int copy = 0; copy < LANES; copy++) begin
      group_drain_delay[copy] = group_drain;
      member_drain_delay[copy] = member_drain;
      group_read_latency[copy] = group_read;
      member_read_latency[copy] = member_read;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic check_tables();
    for (int copy = 0; copy < LANES; copy++) begin
      for (int word = 0; word < 512; word++) begin
        check(group_memory[copy][word] === reference_group[word], $sformatf("group copy %0d word %0d differs", copy, word));
      end
      for (int word = 0; word < 2048; word++) begin
        check(member_memory[copy][word] === reference_member[word], $sformatf("member copy %0d word %0d differs", copy, word));
      end
    end
  endtask

  task automatic check_registers();
    check(seed === reference_seed, "seed differs");
    for (int block = 0; block < 16; block++) begin
      check(locator_prefix[block] === reference_prefix[block], $sformatf("prefix %0d differs", block));
      check({locator_length[block], locator_enable[block]} === reference_control[block], $sformatf("control %0d differs", block));
    end
  endtask

  // Reset pulse at the pin, returning one edge before the first accepting edge
  int reset_edge;

  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    reset_edge = edge_number + 1;
    idle(cycles);
    rst_n = 1'b1;
    reset_edge = edge_number + 1;
    idle(3);
    clear_reference_registers();
  endtask

  // Tests
  logic [63:0] data;
  logic [63:0] word;
  logic [3:0]  status;
  int          load_edge;
  int          choice;
  int          beat_count;
  logic [3:0]  random_opcode;

  initial begin
    // Tables are filled once reset holds the engine, since a random start state may issue a
    // command in the edges before it does
    set_latencies(1, 1, 1, 1);
    idle(5);
    for (int address = 0; address < 512; address++) begin
      word = {$urandom, $urandom};
      for (int copy = 0; copy < LANES; copy++) begin
        group_memory[copy][address] = word;
      end
      reference_group[address] = word;
    end
    for (int address = 0; address < 2048; address++) begin
      word = {$urandom, $urandom};
      data = {$urandom, $urandom};
      for (int copy = 0; copy < LANES; copy++) begin
        member_memory[copy][address] = {data, word};
      end
      reference_member[address] = {data, word};
    end
    clear_reference_registers();

    // Exit from reset, with a register read offered all the time
    idle(5);
    rst_n = 1'b1;
    reset_edge = edge_number + 1;
    packet[0] = header(REGISTER_READ, 4'd0, 8'h11, 16'h0000);
    send(1);
    in_reset = 1'b0;
    check(ready_rise_edge == reset_edge + 2, $sformatf("cfg_in_ready rose at E+%0d after reset", ready_rise_edge - reset_edge));
    check(first_accept_edge == reset_edge + 3, $sformatf("the first beat was taken at E+%0d", first_accept_edge - reset_edge));
    check(!$isunknown({cfg_out_valid, cfg_out_last, register_write, group_write_load, member_write_load}), "engine outputs unknown after reset");
    check(!$isunknown({group_read_start, group_read_cancel, member_read_start, member_read_cancel}), "read pulses unknown after reset");
    check(!$isunknown({seed, locator_prefix, locator_enable, locator_length}), "registers unknown after reset");
    expect_response(packet[0], OK, 64'h0);
    check_registers();

    // Register write timing and the next packet three edges on
    packet[0] = header(REGISTER_WRITE, 4'd9, 8'h21, 16'h0000);
    packet[1] = 64'hFFFF_FFFF_1234_5678;
    send(2);
    load_edge = last_accept_edge;
    packet[0] = header(REGISTER_READ, 4'd0, 8'h22, 16'h0000);
    send(1);
    check(register_write_edge == load_edge + 1, "register_write is not asserted in the cycle after the data beat");
    check(seed_change_edge == load_edge + 2, $sformatf("the seed changed at C+%0d", seed_change_edge - load_edge));
    check(first_accept_edge == load_edge + 3, $sformatf("the next packet was taken at C+%0d", first_accept_edge - load_edge));
    reference_seed = 32'h1234_5678;
    expect_response(packet[0], OK, 64'h1234_5678);
    check(response_rise_edge == first_accept_edge + 2, $sformatf("register read answered at C+%0d", response_rise_edge - first_accept_edge));

    // Every register, unused bits set
    for (int block = 0; block < 16; block++) begin
      packet[0] = header(REGISTER_WRITE, 4'd0, 8'(block), 16'(8'h20 + 2 * block));
      packet[1] = {$urandom, $urandom};
      exchange(2);
      packet[0] = header(REGISTER_WRITE, 4'd0, 8'(block), 16'(8'h21 + 2 * block));
      packet[1] = {$urandom, $urandom};
      exchange(2);
    end
    check_registers();
    for (int address = 0; address < 256; address++) begin
      packet[0] = header(REGISTER_READ, 4'd0, 8'(address), 16'(address));
      exchange(1);
    end

    // Register prefix timing
    packet[0] = header(REGISTER_WRITE, 4'd0, 8'h31, 16'h002E);
    packet[1] = 64'h0123_4567_89AB_CDEF;
    exchange(2);
    check(prefix_change_edge == last_accept_edge + 2, $sformatf("prefix 7 changed at C+%0d", prefix_change_edge - last_accept_edge));
    check(ready_rise_edge == last_accept_edge + 2, $sformatf("cfg_in_ready rose at C+%0d after a register write", ready_rise_edge - last_accept_edge));

    // Address bits above the register address are ignored
    packet[0] = header(REGISTER_WRITE, 4'd0, 8'h32, 16'hAB00);
    packet[1] = 64'h0000_0000_CAFE_F00D;
    exchange(2);
    check_registers();

    // ADDRESS, also ahead of LENGTH
    command_pulses = 0;
    packet[0] = header(REGISTER_READ, 4'd0, 8'h41, 16'h0001);
    exchange(1);
    packet[0] = header(REGISTER_WRITE, 4'd0, 8'h42, 16'h0040);
    packet[1] = 64'hFFFF_FFFF_FFFF_FFFF;
    exchange(2);
    packet[0] = header(REGISTER_WRITE, 4'd0, 8'h43, 16'h001F);
    exchange(1);
    packet[0] = header(REGISTER_READ, 4'd0, 8'h44, 16'h00FF);
    exchange(3);
    check(command_pulses == 0, "a command for a packet with an ADDRESS error");
    check_registers();

    // CHECK, ahead of everything, dropped to last with ready high
    packet[0] = {16'hEC5B, REGISTER_WRITE, 4'd0, 8'h51, 16'h0000, 16'h0000};
    packet[1] = 64'h1;
    packet[2] = 64'h2;
    ready_fall_edge = -1;
    send(3);
    check(ready_fall_edge == -1 || ready_fall_edge >= last_accept_edge, "cfg_in_ready fell inside a failing packet");
    expect_response(packet[0], CHECK, '0);
    check(ready_fall_edge == last_accept_edge, "cfg_in_ready did not fall at the last beat");
    packet[0] = {16'h0000, 4'd9, 4'd15, 8'h52, 16'h0000, 16'h0001};
    exchange(1);
    packet[0] = {16'h5AEC, REGISTER_READ, 4'd0, 8'h53, 16'h0000, 16'h0000};
    exchange(5);

    // OPCODE
    foreach (packet[index]) begin
      packet[index] = {$urandom, $urandom};
    end
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 6) begin
        continue;
      end
      packet[0] = header(4'(opcode), 4'(opcode), 8'(opcode), 16'hFFFF);
      exchange(1 + opcode % 3);
    end

    // COPY, ahead of LENGTH, and ignored by writes
    packet[0] = header(GROUP_READ, 4'(LANES), 8'h61, 16'h0001);
    exchange(1);
    packet[0] = header(MEMBER_READ, 4'd15, 8'h62, 16'h1FFF);
    exchange(2);
    packet[0] = header(GROUP_WRITE, 4'd15, 8'h63, 16'h0005);
    packet[1] = 64'hAAAA_5555_0000_FFFF;
    exchange(2);
    packet[0] = header(MEMBER_WRITE, 4'd12, 8'h64, 16'h0006);
    packet[1] = 64'h1111_2222_3333_4444;
    packet[2] = 64'h5555_6666_7777_8888;
    exchange(3);

    // LENGTH in both directions, and no command
    command_pulses = 0;
    for (int opcode = 1; opcode <= 6; opcode++) begin
      for (int count = 1; count <= 5; count++) begin
        if (count == beats_needed(4'(opcode))) begin
          continue;
        end
        packet[0] = header(4'(opcode), 4'd1, 8'(16 * opcode + count), 16'h0021);
        exchange(count);
      end
    end
    check(command_pulses == 0, "a command for a packet with a LENGTH error");

    // Group write: pulse timing, data, and completion ten edges after the load
    packet[0] = header(GROUP_WRITE, 4'd0, 8'h71, 16'hFE0A);
    packet[1] = 64'h0123_4567_89AB_CDEF;
    exchange(2);
    check(group_load_edge == last_accept_edge + 1, "group_write_load is not asserted in the cycle after the data beat");
    check(loaded_address[8:0] == 9'h00A && loaded_data[63:0] == packet[1], "group write address or data");
    check(ready_rise_edge == last_accept_edge + 12, $sformatf("group write complete at C+%0d", ready_rise_edge - last_accept_edge));

    // A slow copy holds the group write
    group_drain_delay[LAST_COPY] = 15;
    packet[0] = header(GROUP_WRITE, 4'd0, 8'h72, 16'h01FF);
    packet[1] = 64'hFEDC_BA98_7654_3210;
    exchange(2);
    check(ready_rise_edge == last_accept_edge + 2 + 16, $sformatf("slow group write complete at C+%0d", ready_rise_edge - last_accept_edge));
    group_drain_delay[LAST_COPY] = 40;
    packet[0] = header(GROUP_WRITE, 4'd0, 8'h73, 16'h0100);
    packet[1] = 64'h0F0F_0F0F_F0F0_F0F0;
    exchange(2);
    check(ready_rise_edge == last_accept_edge + 2 + 41, $sformatf("slow group write complete at C+%0d", ready_rise_edge - last_accept_edge));
    group_drain_delay[LAST_COPY] = 1;

    // Member write: completion once every copy has drained, judged from the cycle after the load
    packet[0] = header(MEMBER_WRITE, 4'd0, 8'h81, 16'hFFFF);
    packet[1] = 64'h0000_0001_0000_0000;
    packet[2] = 64'h0000_0003_0000_0002;
    exchange(3);
    check(member_load_edge == last_accept_edge + 1, "member_write_load is not asserted in the cycle after the last beat");
    check(loaded_address == 11'h7FF && loaded_data == {packet[2], packet[1]}, "member write address or data");
    check(ready_rise_edge == last_accept_edge + 4, $sformatf("member write complete at C+%0d", ready_rise_edge - last_accept_edge));
    member_drain_delay[0] = 3;
    member_drain_delay[LAST_COPY] = 7;
    packet[0] = header(MEMBER_WRITE, 4'd0, 8'h82, 16'h0123);
    packet[1] = {$urandom, $urandom};
    packet[2] = {$urandom, $urandom};
    exchange(3);
    check(ready_rise_edge == last_accept_edge + 2 + 8, $sformatf("slow member write complete at C+%0d", ready_rise_edge - last_accept_edge));
    set_latencies(1, 1, 1, 1);
    check_tables();

    // Reads of every copy, start pulse timing and response at the read latency
    for (int copy = 0; copy < LANES; copy++) begin
      for (int latency = 1; latency <= 64; latency += 9) begin
        group_read_latency[copy] = latency;
        member_read_latency[copy] = latency;
        packet[0] = header(GROUP_READ, 4'(copy), 8'(latency), 16'(latency * 37 + copy));
        exchange(1);
        check(read_start_edge == last_accept_edge + 1 && started_group == LANES'(1 << copy) && started_member == '0, "group read start");
        check(response_rise_edge == last_accept_edge + 3 + latency, $sformatf("group read answered at C+%0d", response_rise_edge - last_accept_edge));
        packet[0] = header(MEMBER_READ, 4'(copy), 8'(latency), 16'(latency * 101 + copy));
        exchange(1);
        check(read_start_edge == last_accept_edge + 1 && started_member == LANES'(1 << copy) && started_group == '0, "member read start");
        check(started_address == 13'(latency * 101 + copy), "member read address");
        check(response_rise_edge == last_accept_edge + 3 + latency, $sformatf("member read answered at C+%0d", response_rise_edge - last_accept_edge));
      end
    end

    // Read timeout: a word in the 64th cycle after the start is taken, a later one gets BUSY and a
    // cancel, which follows the return register by one cycle
    for (int latency = 63; latency <= 68; latency++) begin
      group_read_latency[1] = latency;
      member_read_latency[LAST_COPY] = latency;
      read_cancel_edge = -1;
      packet[0] = header(GROUP_READ, 4'd1, 8'h90, 16'h0033);
      status = latency <= 64 ? OK : BUSY;
      send(1);
      expect_response(packet[0], status, reference_group[9'h033]);
      if (latency > 64) begin
        check(read_cancel_edge == last_accept_edge + 67 && cancelled_group == LANES'(2) && cancelled_member == '0, $sformatf("group read cancel at C+%0d", read_cancel_edge - last_accept_edge));
        check(response_rise_edge == last_accept_edge + 67, "BUSY response timing");
      end else begin
        check(read_cancel_edge == -1, "a cancel for a read that was answered");
      end
      read_cancel_edge = -1;
      packet[0] = header(MEMBER_READ, 4'(LAST_COPY), 8'h91, 16'h1234);
      send(1);
      word = {32'h0, reference_member[11'h48D][31:0]};
      expect_response(packet[0], status, word);
      if (latency > 64) begin
        check(read_cancel_edge == last_accept_edge + 67 && cancelled_member == LANES'(1 << LAST_COPY) && cancelled_group == '0, $sformatf("member read cancel at C+%0d", read_cancel_edge - last_accept_edge));
      end
    end
    idle(10);
    check(done_after_cancel == 0, "a read_done after its cancel");
    check(group_reading[1] == 1'b0 && member_reading[LAST_COPY] == 1'b0, "a cancelled read is still running");
    set_latencies(1, 1, 1, 1);
    group_read_latency[0] = 1000;
    packet[0] = header(GROUP_READ, 4'd0, 8'h92, 16'h0000);
    send(1);
    expect_response(packet[0], BUSY, '0);
    group_read_latency[0] = 1;
    packet[0] = header(GROUP_READ, 4'd0, 8'h93, 16'h0000);
    exchange(1);

    // Random packets, errors and latencies under response back-pressure
    out_ready_percent = 60;
    gap_percent = 20;
    for (int number = 0; number < RANDOM_PACKETS; number++) begin
      choice = $urandom_range(99, 0);
      random_opcode = 4'($urandom_range(6, 1));

      set_latencies($urandom_range(20, 1), $urandom_range(20, 1), $urandom_range(64, 1), $urandom_range(64, 1));
      for (int index = 0; index < 8; index++) begin
        packet[index] = {$urandom, $urandom};
      end
      packet[0] = header(random_opcode, 4'($urandom_range(LANES - 1, 0)), 8'(number), 16'($urandom));
      if (random_opcode == REGISTER_WRITE || random_opcode == REGISTER_READ) begin
        packet[0][7:0] = 1'($urandom_range(1, 0)) ? 8'h00 : 8'($urandom_range(8'h3F, 8'h20));
      end
      beat_count = beats_needed(random_opcode);
      if (choice < 4) begin
        packet[0][63:48] = 16'($urandom);
      end else if (choice < 8) begin
        packet[0][47:44] = 1'($urandom_range(1, 0)) ? 4'd0 : 4'($urandom_range(15, 7));
      end else if (choice < 12) begin
        packet[0][43:40] = 4'($urandom_range(15, LANES));
      end else if (choice < 16) begin
        packet[0][7:0] = 8'($urandom_range(255, 64));
      end else if (choice < 22) begin
        beat_count = $urandom_range(5, 1);
      end
      exchange(beat_count);
    end
    out_ready_percent = 100;
    gap_percent = 0;
    check_tables();
    check_registers();

    // Reset in mid-packet: the rest of the packet fails as a new one, and nothing is written
    packet[0] = header(REGISTER_WRITE, 4'd0, 8'hA0, 16'h0000);
    packet[1] = 64'hA5A5_A5A5;
    exchange(2);
    packet[0] = header(MEMBER_WRITE, 4'd0, 8'hA1, 16'h0042);
    send(1, 1'b0);
    idle(2);
    check(cfg_in_ready, "cfg_in_ready low inside a packet");
    ready_fall_edge = -1;
    rst_n = 1'b0;
    reset_edge = edge_number + 1;
    idle(5);
    check(ready_fall_edge == reset_edge + 2, $sformatf("cfg_in_ready fell at E+%0d on reset", ready_fall_edge - reset_edge));
    check(seed_change_edge == reset_edge + 3, $sformatf("the seed was cleared at E+%0d", seed_change_edge - reset_edge));
    idle(3);
    rst_n = 1'b1;
    reset_edge = edge_number + 1;
    clear_reference_registers();
    command_pulses = 0;
    packet[0] = 64'h0123_4567_89AB_CDEF;
    packet[1] = 64'hFEDC_BA98_7654_3210;
    send(2);
    check(first_accept_edge == reset_edge + 3, $sformatf("first beat after reset taken at E+%0d", first_accept_edge - reset_edge));
    expect_response(packet[0], CHECK, '0);
    check(command_pulses == 0, "an orphan beat was executed");
    check_registers();

    // Reset in a response: the beat is cut at E+3 without its last
    out_ready_percent = 0;
    packet[0] = header(REGISTER_READ, 4'd0, 8'hA2, 16'h0000);
    send(1);
    idle(5);
    check(cfg_out_valid === 1'b1, "no response held");
    response_fall_edge = -1;
    in_reset = 1'b1;
    rst_n = 1'b0;
    reset_edge = edge_number + 1;
    idle(8);
    check(response_fall_edge == reset_edge + 3, $sformatf("cfg_out_valid fell at E+%0d on reset", response_fall_edge - reset_edge));
    out_ready_percent = 100;
    rst_n = 1'b1;
    idle(3);
    in_reset = 1'b0;
    check(response_beats.size() == 0, "a beat of a cut response was transferred");

    // Reset while a group write waits for a slow copy
    group_drain_delay[0] = 100;
    packet[0] = header(GROUP_WRITE, 4'd0, 8'hA3, 16'h0007);
    packet[1] = 64'h7777_7777_7777_7777;
    send(2);
    idle(20);
    check(!cfg_in_ready, "group write finished before its slow copy");
    pulse_reset(8);
    check(cfg_in_ready, "cfg_in_ready low after reset");
    group_drain_delay[0] = 1;
    reference_group[7] = group_memory[1][7];
    packet[0] = header(GROUP_READ, 4'd1, 8'hA4, 16'h0007);
    exchange(1);

    idle(5);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
