// One lane's copy of the group table in two macros, read with the lane's H0 group index. The macro
// captures the row at H1 and the entry is registered at H2 for the lane. A table write waits in the
// pending register and serves its word through the bypass until the lookup leaves its macro free,
// and the word hold serves repeats of the last word read, so that such traffic never blocks a drain
// or a configuration read.
module ecmp_group_copy (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [9:0]  lookup_index,
  output logic [31:0] lookup_entry,

  input  logic        write_load,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  output logic        pending,

  input  logic        read_start,
  input  logic        read_cancel,
  input  logic [8:0]  read_address,
  output logic        read_done,
  output logic [63:0] read_data
);

  localparam int MACROS = 2;

  logic [8:0] lookup_word;
  logic       lookup_macro;
  logic [7:0] lookup_row;

  assign lookup_word = lookup_index[9:1];
  assign lookup_macro = lookup_index[1];
  assign lookup_row = lookup_index[9:2];

  logic        pending_valid;
  logic [8:0]  pending_address;
  logic [63:0] pending_data;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        fill;
  logic        drain;
  logic        match_valid;
  logic [8:0]  match_word;

  // Lookup source
  logic pending_match;
  logic hold_match;
  logic hold_row_match;
  logic served;
  logic bypass_hit;
  logic hold_hit;
  logic lookup_needs_macro;

  // The match register holds the word that the hold will have when this lookup's data is selected,
  // which is the word the lookup ahead is reading if that one fills the hold. That data survives a
  // hold clear at the same edge and is never the pending word.
  assign pending_match = pending_valid & (pending_address == lookup_word);
  assign hold_match = match_valid & (match_word == lookup_word);
  assign hold_row_match = match_word[8:1] == lookup_row;
  assign served = pending_match | hold_match;
  assign bypass_hit = lookup_valid & pending_match;
  assign hold_hit = lookup_valid & ~pending_match & hold_match;
  assign lookup_needs_macro = lookup_valid & ~served;

  // State after the next edge
  logic pending_valid_next;
  logic fill_next;
  logic hold_valid_next;

  // A word read at the edge that loads the pending register is the old word, so it never fills the hold.
  assign pending_valid_next = write_load | (pending_valid & ~drain);
  assign fill_next = lookup_needs_macro & ~(write_load & (write_address == lookup_word));
  assign hold_valid_next = ~(write_load | drain) & (fill | hold_valid);

  // The index arrives late from the lane's H0 register, so the match word loads every valid index
  // without waiting for the compares. A valid lookup that does not fill the hold either hits it with
  // the same word or clears it (a bypass hit always drains, and a load clears), and then match_valid
  // is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= fill_next | hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      match_word <= lookup_word;
    end
  end

  // Pending write
  logic       pending_macro;
  logic [7:0] pending_row;
  logic       pending_clock;

  ecmp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_address <= write_address;
    pending_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  assign pending = pending_valid;
  assign pending_macro = pending_address[0];
  assign pending_row = pending_address[8:1];

  // Configuration read state
  logic       read_waiting;
  logic       read_in_flight;
  logic [7:0] read_row;
  logic       read_macro;
  logic       read_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_waiting <= 1'b0;
      read_in_flight <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_cancel) begin
        read_waiting <= 1'b0;
      end else if (read_start) begin
        read_waiting <= 1'b1;
      end else if (read_taken) begin
        read_waiting <= 1'b0;
      end
      read_in_flight <= read_taken & ~read_cancel;
      read_done <= read_in_flight & ~read_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_row <= read_address[8:1];
      read_macro <= read_address[0];
    end
  end

  // Macro ports, lookup before drain before configuration read
  logic [MACROS-1:0]       read_select;
  logic [MACROS-1:0][31:0] macro_entry;
  logic [MACROS-1:0][63:0] macro_fill;
  logic [MACROS-1:0][63:0] macro_read;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        lookup_here;
    logic        lookup_select;
    logic        drain_wanted;
    logic        drain_select;
    logic        read_wanted;
    logic        other_wanted;
    logic        hold_contest;
    logic        hold_handover;
    logic        macro_enable;
    logic [7:0]  other_row;
    logic [7:0]  lookup_address;
    logic [7:0]  macro_address;
    logic [63:0] read_word;

    assign lookup_here = lookup_valid & (lookup_macro == 1'(m));
    assign lookup_select = lookup_here & ~served;
    assign drain_wanted = pending_valid & (pending_macro == 1'(m));
    assign read_wanted = read_waiting & (read_macro == 1'(m));
    assign other_wanted = drain_wanted | read_wanted;
    assign drain_select = drain_wanted & ~lookup_select;
    assign read_select[m] = read_wanted & ~drain_wanted & ~lookup_select;
    assign macro_enable = reset_n & (lookup_select | other_wanted);
    assign other_row = drain_wanted ? pending_row : read_row;

    // The row takes no pending compare. A bypass hit reads exactly the pending word, so its row is
    // the drain row, and only a hold hit hands the macro to a drain or read with another row. The
    // hold compare selects last, in front of the pins.
    assign hold_contest = other_wanted & match_valid & (match_word[0] == 1'(m));
    assign hold_handover = hold_contest & hold_row_match;
    assign lookup_address = lookup_here ? lookup_row : other_row;
    assign macro_address = hold_handover ? other_row : lookup_address;

    ecmp_sram_group u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (macro_enable),
      .write_enable (drain_select),
      .address      (macro_address),
      .write_data   (pending_data),
      .read_data    (read_word)
    );

    // Data selects beside the macro
    logic [1:0] entry_select;
    logic [1:0] fill_select;
    logic [1:0] read_word_select;

    // Every select has its own flop for each 32 data bits, so that one flop drives a few tens of
    // gates beside this macro's pins (synthesis keeps the copies). The read selects follow the read
    // address one cycle late, still a cycle before the earliest read data.
    always_ff @(posedge clk) begin
      entry_select[0] <= lookup_select & ~lookup_index[0];
      entry_select[1] <= lookup_select & lookup_index[0];
      fill_select <= {2{lookup_select}};
      read_word_select <= {2{read_macro == 1'(m)}};
    end

    assign macro_entry[m] = ({32{entry_select[0]}} & read_word[31:0]) | ({32{entry_select[1]}} & read_word[63:32]);
    assign macro_fill[m] = {{32{fill_select[1]}}, {32{fill_select[0]}}} & read_word;
    assign macro_read[m] = {{32{read_word_select[1]}}, {32{read_word_select[0]}}} & read_word;
  end

  assign drain = pending_valid & ~(lookup_needs_macro & (lookup_macro == pending_macro));
  assign read_taken = |read_select;

  // Access register (H1)
  logic       access_valid;
  logic [1:0] access_bypass;
  logic [1:0] access_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      fill <= 1'b0;
    end else begin
      access_valid <= lookup_valid;
      fill <= fill_next;
    end
  end

  // Bypass and hold flags, one flop for each entry
  always_ff @(posedge clk) begin
    access_bypass <= {bypass_hit & lookup_index[0], bypass_hit & ~lookup_index[0]};
    access_hold <= {hold_hit & lookup_index[0], hold_hit & ~lookup_index[0]};
  end

  logic [31:0] early_entry;

  assign early_entry = ({32{access_bypass[0]}} & pending_data[31:0])
                     | ({32{access_bypass[1]}} & pending_data[63:32])
                     | ({32{access_hold[0]}} & hold_data[31:0])
                     | ({32{access_hold[1]}} & hold_data[63:32]);

  // Word hold
  logic hold_clock;

  ecmp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= macro_fill[0] | macro_fill[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // Group entry register (H2)
  logic entry_clock;

  ecmp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    lookup_entry <= early_entry | macro_entry[0] | macro_entry[1];
  end

  // Configuration read register
  logic read_clock;

  ecmp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_in_flight),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_read[0] | macro_read[1];
  end

endmodule
