// A bank group holds one full copy of the member table in eight macros and serves the one lane
// that the crossbar pairs with it in each cycle. The request is registered at H9 with its lane tag,
// the macro captures its row at H10 and the selected entry is registered at H11. A table write waits
// in the pending register and serves its word through the bypass until a cycle in which the lookup
// leaves its macro free, and the word hold serves repeats of the last word read, so that such
// traffic never blocks a drain or a configuration read.
module ecmp_bank_group #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic [12:0]  request_member,
  input  logic [1:0]   request_lane,
  output logic         return_valid,
  output logic [1:0]   return_lane,
  output logic [31:0]  return_entry,

  input  logic         write_load,
  input  logic [10:0]  write_address,
  input  logic [127:0] write_data,
  output logic         pending,

  input  logic         read_start,
  input  logic         read_cancel,
  input  logic [12:0]  read_address,
  output logic         read_done,
  output logic [31:0]  read_data
);

  localparam int MACROS = 8;

  logic         pending_valid;
  logic [10:0]  pending_address;
  logic [127:0] pending_data;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         fill;
  logic         drain;
  logic [10:0]  match_word;
  logic         address_valid;

  // State after the next edge
  logic        lookup_needs_macro;
  logic [10:0] lookup_word;
  logic        pending_valid_next;
  logic        fill_next;
  logic        hold_valid_next;

  // A word read at the edge that loads the pending register is the old word, so it never fills the hold.
  assign pending_valid_next = write_load | (pending_valid & ~drain);
  assign fill_next = lookup_needs_macro & ~(write_load & (write_address == lookup_word));
  assign hold_valid_next = ~(write_load | drain) & (fill | hold_valid);

  // Request source
  logic [10:0] request_word;
  logic [10:0] hold_word;
  logic        request_pending_match;
  logic        request_hold_match;

  // We decide bypass and hold before the H9 edge, against the state after it, so that the H9
  // register reaches the macro pins through a few gates. A request is matched against the word
  // that the lookup ahead is reading, which fills the hold at the edge at which this one reaches
  // the macros. That data survives a hold clear at the same edge and is never the pending word.
  // The match word takes every valid lookup word, filling or not, to keep the fill decision off the
  // compare. A valid lookup that does not fill either hits the hold with the same word or clears it
  // (a bypass hit always drains, and a load clears).
  assign request_word = request_member[12:2];
  assign hold_word = address_valid ? lookup_word : match_word;
  assign request_pending_match = write_load ? (request_word == write_address)
                                            : (pending_valid & ~drain & (request_word == pending_address));
  assign request_hold_match = (fill_next | hold_valid_next) & (request_word == hold_word);

  // Bank group address register (H9)
  logic [7:0]  address_macro;
  logic        address_bypass;
  logic        address_hold;
  logic        address_served;
  logic [12:0] address_member;
  logic [1:0]  address_lane;

  // The macro is decoded with an AND rather than a shift, so that the unknown member of an invalid
  // request leaves every select low in simulation.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      address_macro <= '0;
    end else begin
      address_valid <= request_valid;
      for (int m = 0; m < MACROS; m++) begin
        address_macro[m] <= request_valid & (request_member[4:2] == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    address_bypass <= request_pending_match;
    address_hold <= ~request_pending_match & request_hold_match;
    address_served <= request_pending_match | request_hold_match;
    address_member <= request_member;
    address_lane <= request_lane;
    match_word <= hold_word;
  end

  logic [7:0]  lookup_row;
  logic [7:0]  lookup_select;
  logic        bypass_hit;
  logic        hold_hit;

  assign lookup_word = address_member[12:2];
  assign lookup_row = address_member[12:5];
  assign lookup_select = address_served ? 8'd0 : address_macro;
  assign lookup_needs_macro = address_valid & ~address_served;
  assign bypass_hit = address_valid & address_bypass;
  assign hold_hit = address_valid & address_hold;

  // The drain is taken from the registers, not from the macro write enables, because lookup_select
  // also drives every macro's address and data selects.
  assign drain = pending_valid & ~(lookup_needs_macro & (address_member[4:2] == pending_address[2:0]));

  // Pending write
  logic [2:0] pending_macro;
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
  assign pending_macro = pending_address[2:0];
  assign pending_row = pending_address[10:3];

  // Configuration read state
  logic       read_waiting;
  logic       read_in_flight;
  logic [7:0] read_row;
  logic [7:0] read_macro;
  logic [3:0] read_entry;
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
      read_row <= read_address[12:5];
      read_macro <= 8'd1 << read_address[4:2];
      read_entry <= 4'd1 << read_address[1:0];
    end
  end

  // Macro ports, lookup before drain before configuration read
  logic [MACROS-1:0]        read_select;
  logic [MACROS-1:0][31:0]  macro_entry;
  logic [MACROS-1:0][127:0] macro_fill;
  logic [MACROS-1:0][31:0]  macro_read;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic         drain_wanted;
    logic         drain_select;
    logic         read_wanted;
    logic         macro_enable;
    logic [7:0]   other_row;
    logic [7:0]   macro_address;
    logic [127:0] read_word;

    assign drain_wanted = pending_valid & (pending_macro == 3'(m));
    assign read_wanted = read_waiting & read_macro[m];
    assign drain_select = drain_wanted & ~lookup_select[m];
    assign read_select[m] = read_wanted & ~drain_wanted & ~lookup_select[m];
    assign macro_enable = reset_n & (lookup_select[m] | drain_wanted | read_wanted);
    assign other_row = drain_wanted ? pending_row : read_row;
    assign macro_address = lookup_select[m] ? lookup_row : other_row;

    ecmp_sram_member u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (macro_enable),
      .write_enable (drain_select),
      .address      (macro_address),
      .write_data   (pending_data),
      .read_data    (read_word)
    );

    // Data selects beside the macro
    logic [3:0] entry_select;
    logic [3:0] fill_select;
    logic [3:0] read_entry_select;

    // Every select has its own flop for each 32 data bits, so that one flop drives a few tens of
    // gates beside this macro's pins (synthesis keeps the copies). We pick the entry here, before
    // the macro select, and only 32 wires per macro reach the data registers. The hold takes the
    // whole word. The read selects follow the read address one cycle late, still a cycle before
    // the earliest read data, to keep read_start from fanning out over the bank group.
    always_ff @(posedge clk) begin
      entry_select <= {4{lookup_select[m]}} & (4'd1 << address_member[1:0]);
      fill_select <= {4{lookup_select[m]}};
      read_entry_select <= {4{read_macro[m]}} & read_entry;
    end

    always_comb begin
      macro_entry[m] = '0;
      macro_read[m] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        macro_entry[m] = macro_entry[m] | ({32{entry_select[entry]}} & read_word[entry*32 +: 32]);
        macro_read[m] = macro_read[m] | ({32{read_entry_select[entry]}} & read_word[entry*32 +: 32]);
        macro_fill[m][entry*32 +: 32] = {32{fill_select[entry]}} & read_word[entry*32 +: 32];
      end
    end
  end

  assign read_taken = |read_select;

  // Access register (H10)
  logic       access_valid;
  logic [1:0] access_lane;
  logic [3:0] access_bypass;
  logic [3:0] access_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      fill <= 1'b0;
    end else begin
      access_valid <= address_valid;
      fill <= fill_next;
    end
  end

  // Bypass and hold flags, one flop for each entry
  always_ff @(posedge clk) begin
    access_lane <= address_lane;
    access_bypass <= {4{bypass_hit}} & (4'd1 << address_member[1:0]);
    access_hold <= {4{hold_hit}} & (4'd1 << address_member[1:0]);
  end

  logic [31:0] early_entry;

  always_comb begin
    early_entry = '0;
    for (int entry = 0; entry < 4; entry++) begin
      early_entry = early_entry | ({32{access_bypass[entry]}} & pending_data[entry*32 +: 32])
                                | ({32{access_hold[entry]}} & hold_data[entry*32 +: 32]);
    end
  end

  // Macro select
  logic [127:0] fill_word;
  logic [31:0]  sram_entry;
  logic [31:0]  sram_read;

  always_comb begin
    fill_word = '0;
    sram_entry = '0;
    sram_read = '0;
    for (int m = 0; m < MACROS; m++) begin
      fill_word = fill_word | macro_fill[m];
      sram_entry = sram_entry | macro_entry[m];
      sram_read = sram_read | macro_read[m];
    end
  end

  // Word hold
  logic hold_clock;

  ecmp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= fill_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // Bank group data register (H11)
  logic return_clock;

  ecmp_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= access_valid;
    end
  end

  always_ff @(posedge return_clock) begin
    return_lane <= access_lane;
    return_entry <= early_entry | sram_entry;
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
    read_data <= sram_read;
  end

endmodule
