// Seeded CRC-32 of the key over two stages. Because the CRC is linear, each hash bit is the XOR of
// the key and seed bits that its row of a constant matrix selects, and we derive the matrix from the
// polynomial at elaboration. The first stage reduces every 64-bit segment of the key, and the seed,
// under each row into a partial word, and the second stage XORs the eight partial words and
// keeps the 16-bit half that the group entry selects.
module ecmp_crc32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic         partial_valid,
  input  logic [443:0] key,
  input  logic [31:0]  seed,
  input  logic         hash_half,
  output logic [15:0]  hash16
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int KEY_BITS = 444;
  localparam int SEGMENT_BITS = 64;
  localparam int KEY_SEGMENTS = (KEY_BITS + SEGMENT_BITS - 1) / SEGMENT_BITS;
  localparam int SEGMENTS = KEY_SEGMENTS + 1;
  localparam int INPUT_BITS = SEGMENTS * SEGMENT_BITS;

  // One zero bit through the register
  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? POLYNOMIAL : 32'h0000_0000);
  endfunction

  // Row r, column c: does input bit c flip hash bit r
  function automatic logic [31:0][INPUT_BITS-1:0] hash_matrix();
    logic [31:0][INPUT_BITS-1:0] matrix;
    logic [31:0]                 column;
    for (int row = 0; row < 32; row++) begin
      matrix[row] = '0;
    end

    // Key bit j is followed by j zero bits
    column = POLYNOMIAL;
    for (int position = 0; position < KEY_BITS; position++) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][position] = column[row];
      end
      column = advance(column);
    end

    // The seed is followed by every key bit. Seed bit m is seed bit 0 advanced m times,
    // because no feedback is taken until a bit reaches the top.
    column = 32'h0000_0001;
    for (int step = 0; step < KEY_BITS; step++) begin
      column = advance(column);
    end
    for (int position = 0; position < 32; position++) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][KEY_SEGMENTS * SEGMENT_BITS + position] = column[row];
      end
      column = advance(column);
    end
    return matrix;
  endfunction

  localparam logic [31:0][INPUT_BITS-1:0] MATRIX = hash_matrix();

  logic [INPUT_BITS-1:0]        crc_input;
  logic [SEGMENTS-1:0][31:0]    partial_next;
  logic [SEGMENTS-1:0][31:0]    partial;
  logic [31:0]                  hash_next;
  logic [15:0]                  hash16_next;
  logic                         partial_clock;
  logic                         hash_clock;

  // Seed segment on top, key zero-extended below it
  assign crc_input = INPUT_BITS'({seed, {(KEY_SEGMENTS * SEGMENT_BITS - KEY_BITS){1'b0}}, key});

  // Stage 1: XOR trees per segment and row
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int row = 0; row < 32; row++) begin
        partial_next[segment][row] = ^(crc_input[segment * SEGMENT_BITS +: SEGMENT_BITS] & MATRIX[row][segment * SEGMENT_BITS +: SEGMENT_BITS]);
      end
    end
  end

  ecmp_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= partial_next;
  end

  // Stage 2: sum of the partial words
  always_comb begin
    hash_next = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      hash_next = hash_next ^ partial[segment];
    end
  end

  ecmp_clock_gate u_gate_hash (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clock)
  );

  assign hash16_next = hash_half ? hash_next[31:16] : hash_next[15:0];

  always_ff @(posedge hash_clock) begin
    hash16 <= hash16_next;
  end

endmodule
