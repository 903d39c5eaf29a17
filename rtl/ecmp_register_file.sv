// Configuration registers: CRC seed and the sixteen locator blocks
module ecmp_register_file (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              write,
  input  logic [7:0]        address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data,
  output logic              address_valid,

  output logic [31:0]       seed,
  output logic [15:0][63:0] locator_prefix,
  output logic [15:0]       locator_enable,
  output logic [15:0][1:0]  locator_length
);

  localparam logic [7:0] SEED_ADDRESS = 8'h00;
  localparam logic [2:0] LOCATOR_PAGE = 3'b001;

  logic       seed_selected;
  logic       locator_selected;
  logic [3:0] block;
  logic       control_selected;

  // Address decode
  assign seed_selected = address == SEED_ADDRESS;
  assign locator_selected = address[7:5] == LOCATOR_PAGE;
  assign block = address[4:1];
  assign control_selected = address[0];
  assign address_valid = seed_selected | locator_selected;

  // Seed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed <= '0;
    end else if (write && seed_selected) begin
      seed <= write_data[31:0];
    end
  end

  // Locator blocks
  for (genvar b = 0; b < 16; b++) begin : g_block
    logic block_selected;

    assign block_selected = write && locator_selected && block == b;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        locator_prefix[b] <= '0;
      end else if (block_selected && !control_selected) begin
        locator_prefix[b] <= write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        locator_enable[b] <= 1'b0;
        locator_length[b] <= '0;
      end else if (block_selected && control_selected) begin
        locator_enable[b] <= write_data[0];
        locator_length[b] <= write_data[2:1];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    if (seed_selected) begin
      read_data[31:0] = seed;
    end else if (locator_selected && !control_selected) begin
      read_data = locator_prefix[block];
    end else if (locator_selected) begin
      read_data[2:0] = {locator_length[block], locator_enable[block]};
    end
  end

endmodule
