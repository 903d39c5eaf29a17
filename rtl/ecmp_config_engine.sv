// The configuration engine takes packets from cfg_in one beat per cycle and acts on a packet once its
// last beat is in. A clean write sends one command pulse to the register file or to every table copy
// and waits until the write is complete. A read goes to one copy and waits for its word or for the
// timeout. Reads and failed packets are answered on cfg_out, and cfg_in_ready stays low from the last
// beat until the packet is finished.
module ecmp_config_engine #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   early_reset_n,

  input  logic                   cfg_in_valid,
  output logic                   cfg_in_ready,
  input  logic [63:0]            cfg_in_data,
  input  logic                   cfg_in_last,
  output logic                   cfg_out_valid,
  input  logic                   cfg_out_ready,
  output logic [63:0]            cfg_out_data,
  output logic                   cfg_out_last,

  output logic                   register_write,
  output logic [7:0]             register_address,
  output logic [63:0]            register_data,
  input  logic [63:0]            register_read_data,
  input  logic                   register_address_valid,

  output logic                   group_write_load,
  output logic                   member_write_load,
  output logic [10:0]            write_address,
  output logic [127:0]           write_data,
  input  logic [LANES-1:0]       group_pending,
  input  logic [LANES-1:0]       member_pending,

  output logic [LANES-1:0]       group_read_start,
  output logic [LANES-1:0]       group_read_cancel,
  output logic [8:0]             group_read_address,
  input  logic [LANES-1:0]       group_read_done,
  input  logic [LANES-1:0][63:0] group_read_data,

  output logic [LANES-1:0]       member_read_start,
  output logic [LANES-1:0]       member_read_cancel,
  output logic [12:0]            member_read_address,
  input  logic [LANES-1:0]       member_read_done,
  input  logic [LANES-1:0][31:0] member_read_data
);

  localparam logic [15:0] CHECK_FIELD = 16'hEC5A;

  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'd2;
  localparam logic [3:0] OPCODE_GROUP_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_GROUP_READ = 4'd4;
  localparam logic [3:0] OPCODE_MEMBER_WRITE = 4'd5;
  localparam logic [3:0] OPCODE_MEMBER_READ = 4'd6;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CHECK = 4'd1;
  localparam logic [3:0] STATUS_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_COPY = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;
  localparam logic [3:0] STATUS_LENGTH = 4'd5;
  localparam logic [3:0] STATUS_BUSY = 4'd6;

  // The wait counter is 0 in the command cycle and 1 in the cycle after the pending load, so a
  // count of 10 ends the group write at the tenth edge after the load. A read_done in cycle 64
  // after the start pulse reaches the return register one cycle later, hence the 65.
  localparam logic [6:0] GROUP_WRITE_COUNT = 7'd10;
  localparam logic [6:0] READ_TIMEOUT_COUNT = 7'd65;

  // One-hot state bits
  localparam int STATE_RECEIVE = 0;
  localparam int STATE_GROUP_WRITE = 1;
  localparam int STATE_MEMBER_WRITE = 2;
  localparam int STATE_TABLE_READ = 3;
  localparam int STATE_STATUS = 4;
  localparam int STATE_RESPOND = 5;

  // Errors found in the header beat alone, in the order of their priority
  function automatic logic [3:0] header_status(
    input logic [15:0] check,
    input logic [3:0]  opcode,
    input logic [3:0]  copy
  );
    logic table_read;

    table_read = opcode == OPCODE_GROUP_READ || opcode == OPCODE_MEMBER_READ;
    if (check != CHECK_FIELD) begin
      return STATUS_CHECK;
    end else if (opcode == 4'd0 || opcode > OPCODE_MEMBER_READ) begin
      return STATUS_OPCODE;
    end else if (table_read && 32'(copy) >= LANES) begin
      return STATUS_COPY;
    end
    return STATUS_OK;
  endfunction

  // Index of the last beat that the opcode needs
  function automatic logic [1:0] last_beat_index(input logic [3:0] opcode);
    case (opcode)
      OPCODE_REGISTER_WRITE: return 2'd1;
      OPCODE_GROUP_WRITE: return 2'd1;
      OPCODE_MEMBER_WRITE: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  logic [5:0] state;
  logic [5:0] state_next;

  // Beat input registers
  logic        beat_accept;
  logic        beat_capture;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;

  assign beat_accept = cfg_in_valid & cfg_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b1;
      beat_last <= 1'b1;
    end else begin
      beat_valid <= beat_accept;
      if (beat_accept) begin
        beat_first <= beat_last;
        beat_last <= cfg_in_last;
      end
    end
  end

  // The data register loads whenever ready is high, so that cfg_in_valid, which arrives late,
  // drives only the few flops above. A beat is used only in the cycle after its edge.
  always_ff @(posedge clk) begin
    if (beat_capture) begin
      beat_data <= cfg_in_data;
    end
  end

  // Header registers
  logic [3:0]  header_opcode;
  logic [3:0]  header_copy;
  logic [7:0]  header_tag;
  logic [15:0] header_address;
  logic [1:0]  header_error;
  logic        header_load;

  assign header_load = beat_valid & beat_first;

  // The header checks give only the codes 0 to 3, so the stored error has two bits
  always_ff @(posedge clk) begin
    if (header_load) begin
      header_opcode <= beat_data[47:44];
      header_copy <= beat_data[43:40];
      header_tag <= beat_data[39:32];
      header_address <= beat_data[15:0];
      header_error <= 2'(header_status(beat_data[63:48], beat_data[47:44], beat_data[43:40]));
    end
  end

  assign register_address = header_address[7:0];
  assign write_address = header_address[10:0];
  assign group_read_address = header_address[8:0];
  assign member_read_address = header_address[12:0];

  // Packet decode, from the beat itself while it is the header
  logic [3:0]       packet_opcode;
  logic [3:0]       packet_copy;
  logic [3:0]       packet_error;
  logic [1:0]       beats_seen;
  logic [1:0]       beat_index;
  logic             packet_end;
  logic             packet_clean;
  logic [LANES-1:0] copy_select;

  assign packet_opcode = beat_first ? beat_data[47:44] : header_opcode;
  assign packet_copy = beat_first ? beat_data[43:40] : header_copy;
  assign packet_error = beat_first ? header_status(beat_data[63:48], beat_data[47:44], beat_data[43:40]) : {2'b00, header_error};
  assign beat_index = beat_first ? 2'd0 : beats_seen;
  assign packet_end = beat_valid & beat_last;
  assign packet_clean = packet_error == STATUS_OK && beat_index == last_beat_index(packet_opcode);

  for (genvar copy = 0; copy < LANES; copy++) begin : g_copy_select
    assign copy_select[copy] = packet_copy == 4'(copy);
  end

  // Beat count, saturating at 3 since no packet needs more
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_seen <= '0;
    end else if (beat_valid) begin
      beats_seen <= beat_index == 2'd3 ? 2'd3 : beat_index + 2'd1;
    end
  end

  // Write data, entries 0 and 1 from the first data beat and 2 and 3 from the second
  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd1) begin
      write_data[63:0] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd2) begin
      write_data[127:64] <= beat_data;
    end
  end

  assign register_data = write_data[63:0];

  // Outcome of a finished packet
  logic execute_register_write;
  logic execute_group_write;
  logic execute_member_write;
  logic execute_group_read;
  logic execute_member_read;

  assign execute_register_write = packet_end & packet_clean & packet_opcode == OPCODE_REGISTER_WRITE & register_address_valid;
  assign execute_group_write = packet_end & packet_clean & packet_opcode == OPCODE_GROUP_WRITE;
  assign execute_member_write = packet_end & packet_clean & packet_opcode == OPCODE_MEMBER_WRITE;
  assign execute_group_read = packet_end & packet_clean & packet_opcode == OPCODE_GROUP_READ;
  assign execute_member_read = packet_end & packet_clean & packet_opcode == OPCODE_MEMBER_READ;

  // Wait counter, cleared while packets are received and saturating so a long drain never wraps it
  logic [6:0] wait_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else if (state[STATE_RECEIVE]) begin
      wait_count <= '0;
    end else if (wait_count != '1) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  // Write completion
  logic group_write_done;
  logic member_write_done;

  assign group_write_done = state[STATE_GROUP_WRITE] && wait_count >= GROUP_WRITE_COUNT && group_pending == '0;
  assign member_write_done = state[STATE_MEMBER_WRITE] && wait_count != '0 && member_pending == '0;

  // Read return from the addressed copy
  logic [LANES-1:0] read_copy;
  logic             read_member;
  logic             read_done;
  logic             read_timeout;
  logic [63:0]      read_word;
  logic             returned_done;
  logic [63:0]      returned_word;

  // The word select has one flop for every 16 bits of every copy, so that no select net
  // has to cross the spine to reach a hundred multiplexer inputs.
  localparam int SLICES = 4;
  localparam int MEMBER_SLICES = 2;

  logic [LANES-1:0][SLICES-1:0]        group_word_select;
  logic [LANES-1:0][MEMBER_SLICES-1:0] member_word_select;

  always_ff @(posedge clk) begin
    if (execute_group_read || execute_member_read) begin
      for (int copy = 0; copy < LANES; copy++) begin
        group_word_select[copy] <= {SLICES{copy_select[copy] & execute_group_read}};
        member_word_select[copy] <= {MEMBER_SLICES{copy_select[copy] & execute_member_read}};
      end
    end
  end

  always_comb begin
    read_done = 1'b0;
    read_word = '0;
    for (int copy = 0; copy < LANES; copy++) begin
      if (read_member) begin
        read_done |= read_copy[copy] & member_read_done[copy];
      end else begin
        read_done |= read_copy[copy] & group_read_done[copy];
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        read_word[16*slice +: 16] |= {16{group_word_select[copy][slice]}} & group_read_data[copy][16*slice +: 16];
      end
      for (int slice = 0; slice < MEMBER_SLICES; slice++) begin
        read_word[16*slice +: 16] |= {16{member_word_select[copy][slice]}} & member_read_data[copy][16*slice +: 16];
      end
    end
  end

  // The copies stand along the whole spine, so their done and word are registered here before
  // they select anything.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned_done <= 1'b0;
    end else begin
      returned_done <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    returned_word <= read_word;
  end

  assign read_timeout = !returned_done && wait_count == READ_TIMEOUT_COUNT;

  // Response selection
  logic        response_load;
  logic [3:0]  response_status;
  logic [63:0] response_header;
  logic [63:0] response_data;
  logic        response_transfer;
  logic        data_beat_due;
  logic        register_opcode;
  logic        length_error;

  assign register_opcode = header_opcode == OPCODE_REGISTER_WRITE || header_opcode == OPCODE_REGISTER_READ;
  assign response_transfer = cfg_out_valid & cfg_out_ready;

  always_comb begin
    response_load = 1'b0;
    response_status = STATUS_OK;
    if (state[STATE_STATUS]) begin
      response_load = 1'b1;
      if ({2'b00, header_error} != STATUS_OK) begin
        response_status = {2'b00, header_error};
      end else if (register_opcode && !register_address_valid) begin
        response_status = STATUS_ADDRESS;
      end else if (length_error) begin
        response_status = STATUS_LENGTH;
      end
    end else if (state[STATE_TABLE_READ]) begin
      response_load = returned_done | read_timeout;
      if (!returned_done) begin
        response_status = STATUS_BUSY;
      end
    end
  end

  assign response_header = {CHECK_FIELD, header_opcode, response_status, header_tag, 16'h0000, header_address};

  // Next state
  always_comb begin
    state_next = state;
    if (state[STATE_RECEIVE] && packet_end && !execute_register_write) begin
      state_next = '0;
      if (execute_group_write) begin
        state_next[STATE_GROUP_WRITE] = 1'b1;
      end else if (execute_member_write) begin
        state_next[STATE_MEMBER_WRITE] = 1'b1;
      end else if (execute_group_read || execute_member_read) begin
        state_next[STATE_TABLE_READ] = 1'b1;
      end else begin
        state_next[STATE_STATUS] = 1'b1;
      end
    end

    if (group_write_done || member_write_done || (state[STATE_RESPOND] && response_transfer && cfg_out_last)) begin
      state_next = '0;
      state_next[STATE_RECEIVE] = 1'b1;
    end

    if (response_load) begin
      state_next = '0;
      state_next[STATE_RESPOND] = 1'b1;
    end
  end

  // Control state and command pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= 6'(1) << STATE_RECEIVE;
      length_error <= 1'b0;
      read_copy <= '0;
      read_member <= 1'b0;
      register_write <= 1'b0;
      group_write_load <= 1'b0;
      member_write_load <= 1'b0;
      group_read_start <= '0;
      member_read_start <= '0;
      group_read_cancel <= '0;
      member_read_cancel <= '0;
    end else begin
      state <= state_next;
      register_write <= execute_register_write;
      group_write_load <= execute_group_write;
      member_write_load <= execute_member_write;
      group_read_start <= execute_group_read ? copy_select : '0;
      member_read_start <= execute_member_read ? copy_select : '0;

      if (packet_end) begin
        length_error <= beat_index != last_beat_index(packet_opcode);
      end

      if (execute_group_read || execute_member_read) begin
        read_copy <= copy_select;
        read_member <= execute_member_read;
      end

      if (state[STATE_TABLE_READ] && read_timeout) begin
        group_read_cancel <= read_member ? '0 : read_copy;
        member_read_cancel <= read_member ? read_copy : '0;
      end else begin
        group_read_cancel <= '0;
        member_read_cancel <= '0;
      end
    end
  end

  // Response beats. The data beat follows one cycle after the header is taken, so that
  // cfg_out_ready, which arrives late, never selects the 64 data flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
      data_beat_due <= 1'b0;
    end else begin
      data_beat_due <= response_transfer & ~cfg_out_last;
      if (response_load) begin
        cfg_out_valid <= 1'b1;
        cfg_out_last <= response_status != STATUS_OK;
      end else if (data_beat_due) begin
        cfg_out_valid <= 1'b1;
        cfg_out_last <= 1'b1;
      end else if (response_transfer) begin
        cfg_out_valid <= 1'b0;
      end
    end
  end

  // Response data, held while cfg_out_valid is low
  always_ff @(posedge clk) begin
    if (state[STATE_STATUS]) begin
      response_data <= register_read_data;
    end else if (state[STATE_TABLE_READ] && returned_done) begin
      response_data <= returned_word;
    end
  end

  // A beat that reset cuts off is not loaded, so the data never move while cfg_out_valid is low.
  always_ff @(posedge clk) begin
    if (reset_n && (response_load || data_beat_due)) begin
      cfg_out_data <= data_beat_due ? response_data : response_header;
    end
  end

  // Ready, on the early reset so that it rises one edge before the rest of the engine runs. A copy
  // of the flop enables the beat data register, so the one at the pin drives only its port.
  logic ready_release;
  logic ready_next;

  assign ready_release = (state[STATE_RECEIVE] && !packet_end) || group_write_done || member_write_done;
  assign ready_next = !(beat_accept && cfg_in_last) && (cfg_in_ready || ready_release);

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      cfg_in_ready <= 1'b0;
      beat_capture <= 1'b0;
    end else begin
      cfg_in_ready <= ready_next;
      beat_capture <= ready_next;
    end
  end

endmodule
