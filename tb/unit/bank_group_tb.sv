// Unit test of ecmp_bank_group, two copies against a table model
module bank_group_tb;

  localparam int COPIES = 2;
  localparam int WORKING_WORDS = 32;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic reset_n;
  logic scan_en;

  logic         request_valid [COPIES];
  logic [12:0]  request_member [COPIES];
  logic [1:0]   request_lane [COPIES];
  logic         return_valid [COPIES];
  logic [1:0]   return_lane [COPIES];
  logic [31:0]  return_entry [COPIES];
  logic         pending [COPIES];
  logic         read_start [COPIES];
  logic         read_cancel [COPIES];
  logic [12:0]  read_address [COPIES];
  logic         read_done [COPIES];
  logic [31:0]  read_data [COPIES];

  logic         write_load;
  logic [10:0]  write_address;
  logic [127:0] write_data;

  int errors = 0;
  int edge_count = 0;

  // Devices and the enable check in reset
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    ecmp_bank_group #(.LANES(4)) u_dut (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .request_valid  (request_valid[c]),
      .request_member (request_member[c]),
      .request_lane   (request_lane[c]),
      .return_valid   (return_valid[c]),
      .return_lane    (return_lane[c]),
      .return_entry   (return_entry[c]),
      .write_load     (write_load),
      .write_address  (write_address),
      .write_data     (write_data),
      .pending        (pending[c]),
      .read_start     (read_start[c]),
      .read_cancel    (read_cancel[c]),
      .read_address   (read_address[c]),
      .read_done      (read_done[c]),
      .read_data      (read_data[c])
    );

    for (genvar m = 0; m < 8; m++) begin : g_enable_check
      always @(posedge clk) begin
        if (reset_n !== 1'b1 && u_dut.g_macro[m].macro_enable !== 1'b0) begin
          $display("ERROR copy %0d macro %0d enabled in reset", c, m);
          errors++;
        end
      end
    end
  end

  // Table model, one per copy, because a reset can leave the copies unequal
  logic [127:0] table_model [COPIES][2048];
  logic         table_known [COPIES][2048];

  function automatic logic [31:0] entry_of(logic [127:0] word, logic [1:0] entry);
    return word[entry*32 +: 32];
  endfunction

  // Scoreboard, which sees every signal as it stood in the cycle that ends at this edge
  logic        expected_valid [COPIES][4];
  logic [1:0]  expected_lane [COPIES][4];
  logic [31:0] expected_entry [COPIES][4];
  int          read_state [COPIES];
  logic [31:0] expected_read [COPIES];
  int          lookups_checked = 0;
  int          reads_checked = 0;
  int          bypass_count = 0;
  int          hold_count = 0;

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      for (int s = 0; s < 4; s++) begin
        expected_valid[c][s] = 1'b0;
      end
      read_state[c] = 0;
      for (int w = 0; w < 2048; w++) begin
        table_known[c][w] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    int slot;
    slot = edge_count % 4;

    for (int c = 0; c < COPIES; c++) begin
      if (edge_count < 4) begin
        // outputs are unknown until reset has reached them
      end else if (return_valid[c] !== expected_valid[c][slot]) begin
        $display("ERROR %0d copy %0d return_valid %b expected %b", edge_count, c, return_valid[c],
                 expected_valid[c][slot]);
        errors++;
      end else if (expected_valid[c][slot]) begin
        lookups_checked++;
        if (return_lane[c] !== expected_lane[c][slot] || return_entry[c] !== expected_entry[c][slot]) begin
          $display("ERROR %0d copy %0d return lane %0d entry %h expected lane %0d entry %h", edge_count, c,
                   return_lane[c], return_entry[c], expected_lane[c][slot], expected_entry[c][slot]);
          errors++;
        end
      end
      expected_valid[c][slot] = 1'b0;
    end

    // Reset drops the lookups in flight
    if (!reset_n) begin
      for (int c = 0; c < COPIES; c++) begin
        for (int s = 0; s < 4; s++) begin
          expected_valid[c][s] = 1'b0;
        end
      end
    end

    // Pending registers load at this edge
    if (reset_n && write_load) begin
      for (int c = 0; c < COPIES; c++) begin
        table_model[c][write_address] = write_data;
        table_known[c][write_address] = 1'b1;
      end
    end

    // A request registered here reaches the macro at the next edge and returns two edges later
    for (int c = 0; c < COPIES; c++) begin
      if (reset_n && request_valid[c]) begin
        if (!table_known[c][request_member[c][12:2]]) begin
          $display("ERROR %0d test looks up an unwritten word %h", edge_count, request_member[c][12:2]);
          errors++;
        end
        expected_valid[c][(edge_count + 3) % 4] = 1'b1;
        expected_lane[c][(edge_count + 3) % 4] = request_lane[c];
        expected_entry[c][(edge_count + 3) % 4] = entry_of(table_model[c][request_member[c][12:2]],
                                                           request_member[c][1:0]);
      end
    end

    // Configuration reads
    for (int c = 0; c < COPIES; c++) begin
      if (edge_count < 4) begin
        // outputs are unknown until reset has reached them
      end else if (read_done[c] === 1'b1) begin
        if (read_state[c] != 1) begin
          $display("ERROR %0d copy %0d read_done without a read (state %0d)", edge_count, c, read_state[c]);
          errors++;
        end else if (read_data[c] !== expected_read[c]) begin
          $display("ERROR %0d copy %0d read %h expected %h", edge_count, c, read_data[c], expected_read[c]);
          errors++;
        end else begin
          reads_checked++;
        end
        read_state[c] = 0;
      end else if (read_done[c] !== 1'b0) begin
        $display("ERROR %0d copy %0d read_done unknown", edge_count, c);
        errors++;
      end
      if (reset_n && read_start[c]) begin
        read_state[c] = 1;
        expected_read[c] = entry_of(table_model[c][read_address[c][12:2]], read_address[c][1:0]);
      end
      if (reset_n && read_cancel[c]) begin
        read_state[c] = 2;
      end
      if (!reset_n) begin
        read_state[c] = 0;
      end
    end

    if (g_copy[0].u_dut.access_valid && g_copy[0].u_dut.access_bypass) bypass_count++;
    if (g_copy[0].u_dut.access_valid && g_copy[0].u_dut.access_hold) hold_count++;
    if (g_copy[1].u_dut.access_valid && g_copy[1].u_dut.access_bypass) bypass_count++;
    if (g_copy[1].u_dut.access_valid && g_copy[1].u_dut.access_hold) hold_count++;

    edge_count++;
  end

  // Traffic, driven after the main sequence in each cycle
  localparam int IDLE = 0;
  localparam int REPEAT = 1;
  localparam int ALTERNATE = 2;
  localparam int RANDOM = 3;

  int          traffic_mode [COPIES];
  logic [12:0] traffic_first [COPIES];
  logic [12:0] traffic_second [COPIES];
  logic        traffic_phase [COPIES];
  int          focus_macro = 0;
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  function automatic logic [10:0] working_word(int unsigned pick);
    logic [7:0] rows [4];
    rows[0] = 8'd0;
    rows[1] = 8'd1;
    rows[2] = 8'd2;
    rows[3] = 8'd255;
    return {rows[(pick >> 3) % 4], 3'(pick % 8)};
  endfunction

  function automatic logic [10:0] focus_word(int unsigned pick);
    logic [10:0] word;
    word = working_word(pick);
    return {word[10:3], 3'(focus_macro)};
  endfunction

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      traffic_mode[c] = IDLE;
      traffic_phase[c] = 1'b0;
      request_valid[c] = 1'b0;
      request_member[c] = '0;
      request_lane[c] = '0;
    end
    forever begin
      @(posedge clk);
      #2;
      for (int c = 0; c < COPIES; c++) begin
        request_lane[c] = 2'(next_random());
        case (traffic_mode[c])
          REPEAT: begin
            request_valid[c] = 1'b1;
            request_member[c] = traffic_first[c];
          end
          ALTERNATE: begin
            request_valid[c] = 1'b1;
            request_member[c] = traffic_phase[c] ? traffic_second[c] : traffic_first[c];
            traffic_phase[c] = ~traffic_phase[c];
          end
          RANDOM: begin
            int unsigned roll;
            roll = next_random() % 16;
            if (roll < 2) begin
              request_valid[c] = 1'b0;
              request_member[c] = 'x;
            end else if (roll < 9 && request_valid[c]) begin
              request_member[c][1:0] = 2'(next_random());
            end else if (roll < 13) begin
              request_valid[c] = 1'b1;
              request_member[c][12:2] = focus_word(next_random());
              request_member[c][1:0] = 2'(next_random());
            end else begin
              request_valid[c] = 1'b1;
              request_member[c][12:2] = working_word(next_random());
              request_member[c][1:0] = 2'(next_random());
            end
          end
          default: begin
            request_valid[c] = 1'b0;
            request_member[c] = 'x;
          end
        endcase
      end
    end
  end

  // Main sequence
  task automatic next_cycle();
    @(posedge clk);
    #1;
    write_load = 1'b0;
    for (int c = 0; c < COPIES; c++) begin
      read_start[c] = 1'b0;
      read_cancel[c] = 1'b0;
    end

    // Inputs that no valid or pulse qualifies go unknown between uses, so that one reaching a
    // select or a chip enable shows up as an error.
    write_address = 'x;
    write_data = 'x;
    for (int c = 0; c < COPIES; c++) begin
      read_address[c] = 'x;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $display("ERROR %0d %s", edge_count, message);
      errors++;
    end
  endtask

  // Load a write and wait until every copy has drained
  task automatic write_word(logic [10:0] address, logic [127:0] data, int limit);
    int waited;
    write_load = 1'b1;
    write_address = address;
    write_data = data;
    next_cycle();
    waited = 0;
    while ((pending[0] || pending[1]) && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(!pending[0] && !pending[1], $sformatf("write %h not drained after %0d cycles", address, limit));
    next_cycle();
  endtask

  // Start a read and wait for its read_done
  task automatic read_entry(int copy, logic [12:0] member, int limit, output int cycles);
    read_start[copy] = 1'b1;
    read_address[copy] = member;
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
    end while (!read_done[copy] && cycles < limit);
    check(read_done[copy], $sformatf("read %h of copy %0d not done after %0d cycles", member, copy, limit));
  endtask

  function automatic logic [127:0] pattern(logic [10:0] address, int salt);
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      value[part*32 +: 32] = {address, 5'(part), 16'(salt * 977 + part * 31 + 7)};
    end
    return value;
  endfunction

  initial begin
    int cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    reset_n = 1'b0;
    scan_en = 1'b0;
    write_load = 1'b0;
    write_address = '0;
    write_data = '0;
    for (int c = 0; c < COPIES; c++) begin
      read_start[c] = 1'b0;
      read_cancel[c] = 1'b0;
      read_address[c] = '0;
    end
    wait_cycles(8);
    reset_n = 1'b1;
    wait_cycles(2);

    // Fill the working set, idle drains take one cycle
    for (int pick = 0; pick < WORKING_WORDS; pick++) begin
      write_load = 1'b1;
      write_address = working_word(pick);
      write_data = pattern(working_word(pick), 0);
      next_cycle();
      check(pending[0] && pending[1], "pending not loaded");
      next_cycle();
      check(!pending[0] && !pending[1], "idle drain took more than one cycle");
    end

    // Every entry of the working set on both copies
    for (int pick = 0; pick < WORKING_WORDS * 4; pick++) begin
      traffic_mode[0] = REPEAT;
      traffic_mode[1] = REPEAT;
      traffic_first[0] = {working_word(pick / 4), 2'(pick)};
      traffic_first[1] = {working_word(WORKING_WORDS - 1 - pick / 4), 2'(pick)};
      next_cycle();
    end

    // Bypass around the load edge, with both copies repeating the rewritten word
    traffic_first[0] = {working_word(9), 2'd1};
    traffic_first[1] = {working_word(9), 2'd3};
    wait_cycles(4);
    write_word(working_word(9), pattern(working_word(9), 1), 4);
    wait_cycles(4);

    // One word of macro 3 repeats while another word of macro 3 drains
    traffic_first[0] = {11'h0_0b, 2'd2};
    traffic_first[1] = {11'h0_0b, 2'd0};
    wait_cycles(4);
    write_word(11'h0_13, pattern(11'h0_13, 2), 3);
    traffic_first[0] = {11'h0_13, 2'd2};
    traffic_first[1] = {11'h0_13, 2'd1};
    wait_cycles(4);

    // One word repeats while a read of another word of the same macro completes
    for (int c = 0; c < COPIES; c++) begin
      traffic_first[0] = {11'h7_fd, 2'd3};
      traffic_first[1] = {11'h7_fd, 2'd3};
      wait_cycles(4);
      read_entry(c, {11'h0_0d, 2'd2}, 8, cycles);
      check(cycles <= 4, $sformatf("read under repeated traffic took %0d cycles", cycles));
      wait_cycles(2);
    end

    // A rewrite with fewer set bits reads back exactly
    traffic_mode[0] = RANDOM;
    traffic_mode[1] = RANDOM;
    focus_macro = 6;
    write_word(11'h0_0e, {128{1'b1}}, 200);
    wait_cycles(8);
    write_word(11'h0_0e, {32'h0000_0001, 32'h8000_0000, 32'h0001_0100, 32'h0000_0000}, 200);
    wait_cycles(8);
    for (int entry = 0; entry < 4; entry++) begin
      for (int c = 0; c < COPIES; c++) begin
        read_entry(c, {11'h0_0e, 2'(entry)}, 64, cycles);
        wait_cycles(1);
      end
    end
    traffic_mode[0] = REPEAT;
    traffic_mode[1] = REPEAT;
    for (int entry = 0; entry < 4; entry++) begin
      traffic_first[0] = {11'h0_0e, 2'(entry)};
      traffic_first[1] = {11'h0_0e, 2'(3 - entry)};
      wait_cycles(2);
    end

    // Two words of macro 5 alternate in copy 0 and hold its drain and reads back
    traffic_mode[0] = ALTERNATE;
    traffic_first[0] = {11'h0_05, 2'd0};
    traffic_second[0] = {11'h0_0d, 2'd1};
    traffic_mode[1] = REPEAT;
    traffic_first[1] = {11'h0_15, 2'd0};
    wait_cycles(4);
    write_load = 1'b1;
    write_address = 11'h7_fd;
    write_data = pattern(11'h7_fd, 3);
    next_cycle();
    traffic_first[1] = {11'h7_fd, 2'd2};
    wait_cycles(2);
    check(pending[0] && !pending[1], "copy 0 should be held back and copy 1 drained");
    wait_cycles(30);
    check(pending[0], "copy 0 drained under alternating traffic");
    traffic_mode[0] = REPEAT;
    traffic_first[0] = {11'h0_04, 2'd0};
    next_cycle();
    check(pending[0], "copy 0 drained a cycle early");
    next_cycle();
    check(!pending[0], "copy 0 did not drain at the first free cycle");
    traffic_first[0] = {11'h7_fd, 2'd1};
    wait_cycles(4);

    traffic_mode[0] = ALTERNATE;
    wait_cycles(4);
    read_start[0] = 1'b1;
    read_address[0] = {11'h0_15, 2'd3};
    wait_cycles(30);
    check(read_state[0] == 1, "read done under alternating traffic");
    read_cancel[0] = 1'b1;
    next_cycle();
    traffic_mode[0] = IDLE;
    wait_cycles(12);
    check(read_state[0] == 2, "read_done after a cancel");

    // A read that meets a held-back write on its macro waits for the drain and sees the new word
    traffic_mode[0] = ALTERNATE;
    traffic_first[0] = {11'h0_05, 2'd0};
    traffic_second[0] = {11'h0_0d, 2'd1};
    traffic_mode[1] = ALTERNATE;
    traffic_first[1] = {11'h0_05, 2'd2};
    traffic_second[1] = {11'h0_0d, 2'd3};
    wait_cycles(4);
    write_load = 1'b1;
    write_address = 11'h0_15;
    write_data = pattern(11'h0_15, 6);
    next_cycle();
    read_start[0] = 1'b1;
    read_address[0] = {11'h0_15, 2'd2};
    read_start[1] = 1'b1;
    read_address[1] = {11'h7_fd, 2'd1};
    wait_cycles(8);
    check(pending[0] && pending[1] && read_state[0] == 1 && read_state[1] == 1, "write and reads should wait");
    traffic_mode[0] = IDLE;
    traffic_mode[1] = IDLE;
    wait_cycles(6);
    check(!pending[0] && !pending[1] && read_state[0] == 0 && read_state[1] == 0, "write and reads not done");

    // Cancels close to the macro cycle never give a read_done
    traffic_mode[0] = IDLE;
    for (int delay = 0; delay < 3; delay++) begin
      read_start[0] = 1'b1;
      read_address[0] = {11'h0_15, 2'd1};
      wait_cycles(delay);
      read_cancel[0] = 1'b1;
      next_cycle();
      wait_cycles(6);
      check(read_state[0] == 2, $sformatf("read_done after a cancel %0d cycles after the start", delay));
    end
    read_entry(0, {11'h0_15, 2'd1}, 8, cycles);
    check(cycles <= 3, $sformatf("idle read took %0d cycles", cycles));

    // Reset while copy 0 is held back leaves it with the old word
    traffic_mode[0] = ALTERNATE;
    traffic_first[0] = {11'h0_02, 2'd0};
    traffic_second[0] = {11'h0_0a, 2'd0};
    traffic_mode[1] = IDLE;
    wait_cycles(4);
    begin
      logic [127:0] old_word;
      old_word = table_model[0][11'h0_12];
      write_load = 1'b1;
      write_address = 11'h0_12;
      write_data = pattern(11'h0_12, 4);
      next_cycle();
      wait_cycles(4);
      check(pending[0] && !pending[1], "reset case: copy 0 should be held back");
      reset_n = 1'b0;
      table_model[0][11'h0_12] = old_word;
      next_cycle();
      traffic_mode[0] = IDLE;
    end
    wait_cycles(8);
    reset_n = 1'b1;
    check(!pending[0] && !pending[1], "pending survived reset");
    wait_cycles(2);
    traffic_mode[0] = REPEAT;
    traffic_mode[1] = REPEAT;
    traffic_first[0] = {11'h0_12, 2'd2};
    traffic_first[1] = {11'h0_12, 2'd2};
    wait_cycles(6);
    traffic_mode[0] = IDLE;
    traffic_mode[1] = IDLE;
    read_entry(0, {11'h0_12, 2'd0}, 8, cycles);
    read_entry(1, {11'h0_12, 2'd0}, 8, cycles);
    write_word(11'h0_12, pattern(11'h0_12, 5), 4);

    // Random traffic with writes, reads and cancels
    traffic_mode[0] = RANDOM;
    traffic_mode[1] = RANDOM;
    for (int round = 0; round < 600; round++) begin
      int unsigned roll;
      focus_macro = int'(next_random() % 8);
      wait_cycles(int'(next_random() % 6));
      roll = next_random() % 8;
      if (roll < 4) begin
        logic [10:0]  address;
        logic [127:0] data;
        address = (roll == 0) ? focus_word(next_random()) : working_word(next_random());
        data = pattern(address, round);
        if (roll == 1) begin
          data = data & {4{32'h0101_0000}};
        end
        write_word(address, data, 400);
      end else begin
        int copy;
        int limit;
        copy = int'(next_random() % 2);
        limit = (roll == 7) ? int'(next_random() % 4) : 64;
        read_start[copy] = 1'b1;
        if (next_random() % 4 == 0) begin
          read_address[copy][12:2] = focus_word(next_random());
        end else begin
          read_address[copy][12:2] = working_word(next_random());
        end
        read_address[copy][1:0] = 2'(next_random());
        cycles = 0;
        do begin
          next_cycle();
          cycles++;
        end while (!read_done[copy] && cycles < limit);
        if (!read_done[copy]) begin
          read_cancel[copy] = 1'b1;
          next_cycle();
        end
      end
    end
    traffic_mode[0] = IDLE;
    traffic_mode[1] = IDLE;
    wait_cycles(8);

    $display("lookups checked %0d, reads checked %0d, bypass %0d, hold %0d", lookups_checked, reads_checked,
             bypass_count, hold_count);
    if (errors == 0 && lookups_checked > 1000 && reads_checked > 100) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
