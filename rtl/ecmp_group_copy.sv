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
  logic [8:0]  hold_address;
  logic [63:0] hold_data;
  logic        fill;
  logic        drain;
  logic [8:0]  access_word;
  logic        match_valid;
  logic [8:0]  match_address;

  // Lookup source
  logic pending_match;
  logic hold_match;
  logic served;
  logic bypass_hit;
  logic hold_hit;
  logic lookup_needs_macro;

  // The lane's index comes straight from its H0 register, so the compares stay in this cycle.
  // The match register holds the word that the hold will have when this lookup's data is
  // selected, which is the word the lookup ahead is reading if that one fills the hold. That
  // data survives a hold clear at the same edge and is never the pending word.
  assign pending_match = pending_valid & (pending_address == lookup_word);
  assign hold_match = match_valid & (match_address == lookup_word);
  assign served = pending_match | hold_match;
  assign bypass_hit = lookup_valid & pending_match;
  assign hold_hit = lookup_valid & ~pending_match & hold_match;
  assign lookup_needs_macro = lookup_valid & ~served;

  // State after the next edge
  logic       pending_valid_next;
  logic       fill_next;
  logic       hold_valid_next;
  logic [8:0] hold_address_next;

  // A word read at the edge that loads the pending register is the old word, so it never fills the hold.
  assign pending_valid_next = write_load | (pending_valid & ~drain);
  assign fill_next = lookup_needs_macro & ~(write_load & (write_address == lookup_word));
  assign hold_valid_next = ~(write_load | drain) & (fill | hold_valid);
  assign hold_address_next = fill ? access_word : hold_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= fill_next | hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    match_address <= fill_next ? lookup_word : hold_address_next;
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
  logic [MACROS-1:0][63:0] macro_read_data;
  logic [MACROS-1:0]       lookup_select;
  logic [MACROS-1:0]       drain_select;
  logic [MACROS-1:0]       read_select;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic       drain_wanted;
    logic       read_wanted;
    logic       macro_enable;
    logic [7:0] other_row;
    logic [7:0] macro_address;

    assign lookup_select[m] = lookup_valid & (lookup_macro == 1'(m)) & ~served;
    assign drain_wanted = pending_valid & (pending_macro == 1'(m));
    assign read_wanted = read_waiting & (read_macro == 1'(m));
    assign drain_select[m] = drain_wanted & ~lookup_select[m];
    assign read_select[m] = read_wanted & ~drain_wanted & ~lookup_select[m];
    assign macro_enable = reset_n & (lookup_select[m] | drain_wanted | read_wanted);
    assign other_row = drain_wanted ? pending_row : read_row;
    assign macro_address = lookup_select[m] ? lookup_row : other_row;

    ecmp_sram_group u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (macro_enable),
      .write_enable (drain_select[m]),
      .address      (macro_address),
      .write_data   (pending_data),
      .read_data    (macro_read_data[m])
    );
  end

  assign drain = |drain_select;
  assign read_taken = |read_select;

  // Access register (H1)
  logic              access_valid;
  logic              access_entry;
  logic              access_bypass;
  logic              access_hold;
  logic [MACROS-1:0] access_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      fill <= 1'b0;
    end else begin
      access_valid <= lookup_valid;
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    access_entry <= lookup_index[0];
    access_word <= lookup_word;
    access_bypass <= bypass_hit;
    access_hold <= hold_hit;
    access_select <= lookup_select;
  end

  // Macro and entry select
  logic [63:0] sram_word;
  logic [31:0] sram_entry;
  logic [31:0] bypass_entry;
  logic [31:0] hold_entry;
  logic [31:0] early_entry;
  logic [31:0] selected_entry;

  assign sram_word = ({64{access_select[0]}} & macro_read_data[0]) | ({64{access_select[1]}} & macro_read_data[1]);
  assign sram_entry = access_entry ? sram_word[63:32] : sram_word[31:0];
  assign bypass_entry = access_entry ? pending_data[63:32] : pending_data[31:0];
  assign hold_entry = access_entry ? hold_data[63:32] : hold_data[31:0];
  assign early_entry = access_bypass ? bypass_entry : hold_entry;
  assign selected_entry = (access_bypass | access_hold) ? early_entry : sram_entry;

  // Word hold
  logic hold_clock;

  ecmp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_address <= access_word;
    hold_data <= sram_word;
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
    lookup_entry <= selected_entry;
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
    read_data <= read_macro ? macro_read_data[1] : macro_read_data[0];
  end

endmodule
