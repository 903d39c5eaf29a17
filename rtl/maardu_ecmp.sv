// Maardu-ECMP: SRv6 micro-SID ECMP and flow-hash stage.
// Each lane parses, hashes and resolves one header per clock. The group table
// has a copy per lane; the member table has a copy per bank group, and a
// rotating crossbar pairs every lane with one bank group in every cycle.
module maardu_ecmp #(
  parameter int LANES       = 4,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // header lanes
  input  logic [LANES-1:0]        hdr_valid,
  input  logic [LANES*20-1:0]     hdr_flow_label,
  input  logic [LANES*128-1:0]    hdr_dst,
  input  logic [LANES*8-1:0]      hdr_next_header,
  input  logic [LANES*384-1:0]    hdr_bytes,
  input  logic [LANES*10-1:0]     hdr_group,

  // results
  output logic [LANES-1:0]        res_valid,
  output logic [LANES*16-1:0]     res_next_hop,
  output logic [LANES*9-1:0]      res_port,
  output logic [LANES*13-1:0]     res_member,
  output logic [LANES*16-1:0]     res_hash,

  // configuration
  input  logic                    cfg_in_valid,
  output logic                    cfg_in_ready,
  input  logic [63:0]             cfg_in_data,
  input  logic                    cfg_in_last,
  output logic                    cfg_out_valid,
  input  logic                    cfg_out_ready,
  output logic [63:0]             cfg_out_data,
  output logic                    cfg_out_last,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int RESET_COPIES = 2 * LANES + 2;

  // Reset tree
  logic                    early_reset_n;
  logic [RESET_COPIES-1:0] reset_n;

  ecmp_reset_tree #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  // Configuration register bus
  logic              register_write;
  logic [7:0]        register_address;
  logic [63:0]       register_data;
  logic [63:0]       register_read_data;
  logic              register_address_valid;

  // Table write and read commands
  logic                         group_write_load;
  logic                         member_write_load;
  logic [10:0]                  write_address;
  logic [127:0]                 write_data;
  logic [LANES-1:0]             group_pending;
  logic [LANES-1:0]             member_pending;
  logic [LANES-1:0]             group_read_start;
  logic [LANES-1:0]             group_read_cancel;
  logic [8:0]                   group_read_address;
  logic [LANES-1:0]             group_read_done;
  logic [LANES-1:0][63:0]       group_read_data;
  logic [LANES-1:0]             member_read_start;
  logic [LANES-1:0]             member_read_cancel;
  logic [12:0]                  member_read_address;
  logic [LANES-1:0]             member_read_done;
  logic [LANES-1:0][31:0]       member_read_data;

  ecmp_config_engine #(
    .LANES (LANES)
  ) u_config (
    .clk                    (clk),
    .reset_n                (reset_n[2*LANES]),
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

  // Lane to crossbar and crossbar to result
  logic [LANES-1:0]             request_valid;
  logic [LANES-1:0][12:0]       request_member;
  logic [LANES-1:0][15:0]       request_hash;
  logic [LANES-1:0]             bank_valid;
  logic [LANES-1:0][12:0]       bank_member;
  logic [LANES-1:0][1:0]        bank_lane;
  logic [LANES-1:0]             bank_return_valid;
  logic [LANES-1:0][1:0]        bank_return_lane;
  logic [LANES-1:0][31:0]       bank_return_entry;
  logic [LANES-1:0]             return_valid;
  logic [LANES-1:0][12:0]       return_member;
  logic [LANES-1:0][15:0]       return_hash;
  logic [LANES-1:0][31:0]       return_entry;

  // Lanes with their group table copies and result registers
  // Every lane keeps its own copy of the configuration registers beside its match
  // logic, because 1,024 prefix bits cannot reach four lanes from one place in a cycle.
  // All copies take the same writes at the same edge; lane 0's copy answers reads.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              group_lookup_valid;
    logic [9:0]        group_lookup_index;
    logic [31:0]       group_entry;
    logic [31:0]       seed;
    logic [15:0][63:0] locator_prefix;
    logic [15:0]       locator_enable;
    logic [15:0][1:0]  locator_length;
    logic [63:0]       read_data;
    logic              address_valid;
    logic [28:0]       member_sum;
    logic [28:0]       member_carry;

    ecmp_register_file u_registers (
      .clk            (clk),
      .reset_n        (reset_n[lane]),
      .write          (register_write),
      .address        (register_address),
      .write_data     (register_data),
      .read_data      (read_data),
      .address_valid  (address_valid),
      .seed           (seed),
      .locator_prefix (locator_prefix),
      .locator_enable (locator_enable),
      .locator_length (locator_length)
    );

    if (lane == 0) begin : g_read
      assign register_read_data = read_data;
      assign register_address_valid = address_valid;
    end

    ecmp_lane u_lane (
      .clk                (clk),
      .reset_n            (reset_n[lane]),
      .scan_en            (scan_en),
      .hdr_valid          (hdr_valid[lane]),
      .hdr_flow_label     (hdr_flow_label[lane*20 +: 20]),
      .hdr_dst            (hdr_dst[lane*128 +: 128]),
      .hdr_next_header    (hdr_next_header[lane*8 +: 8]),
      .hdr_bytes          (hdr_bytes[lane*384 +: 384]),
      .hdr_group          (hdr_group[lane*10 +: 10]),
      .seed               (seed),
      .locator_prefix     (locator_prefix),
      .locator_enable     (locator_enable),
      .locator_length     (locator_length),
      .group_lookup_valid (group_lookup_valid),
      .group_lookup_index (group_lookup_index),
      .group_entry        (group_entry),
      .member_valid       (request_valid[lane]),
      .member_sum         (member_sum),
      .member_carry       (member_carry),
      .member_hash        (request_hash[lane])
    );

    ecmp_member_resolve u_member_resolve (
      .sum    (member_sum),
      .carry  (member_carry),
      .member (request_member[lane])
    );

    ecmp_group_copy u_group_copy (
      .clk           (clk),
      .reset_n       (reset_n[lane]),
      .scan_en       (scan_en),
      .lookup_valid  (group_lookup_valid),
      .lookup_index  (group_lookup_index),
      .lookup_entry  (group_entry),
      .write_load    (group_write_load),
      .write_address (write_address[8:0]),
      .write_data    (write_data[63:0]),
      .pending       (group_pending[lane]),
      .read_start    (group_read_start[lane]),
      .read_cancel   (group_read_cancel[lane]),
      .read_address  (group_read_address),
      .read_done     (group_read_done[lane]),
      .read_data     (group_read_data[lane])
    );

    ecmp_result_register u_result (
      .clk           (clk),
      .reset_n       (reset_n[lane]),
      .scan_en       (scan_en),
      .return_valid  (return_valid[lane]),
      .return_member (return_member[lane]),
      .return_hash   (return_hash[lane]),
      .return_entry  (return_entry[lane]),
      .res_valid     (res_valid[lane]),
      .res_next_hop  (res_next_hop[lane*16 +: 16]),
      .res_port      (res_port[lane*9 +: 9]),
      .res_member    (res_member[lane*13 +: 13]),
      .res_hash      (res_hash[lane*16 +: 16])
    );
  end

  // Crossbar
  ecmp_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk               (clk),
    .reset_n           (reset_n[2*LANES+1]),
    .lane_valid        (request_valid),
    .lane_member       (request_member),
    .lane_hash         (request_hash),
    .bank_valid        (bank_valid),
    .bank_member       (bank_member),
    .bank_lane         (bank_lane),
    .bank_return_valid (bank_return_valid),
    .bank_return_lane  (bank_return_lane),
    .bank_return_entry (bank_return_entry),
    .result_valid      (return_valid),
    .result_member     (return_member),
    .result_hash       (return_hash),
    .result_entry      (return_entry)
  );

  // Bank groups, one member table copy each
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    ecmp_bank_group #(
      .LANES (LANES)
    ) u_bank_group (
      .clk            (clk),
      .reset_n        (reset_n[LANES + bank]),
      .scan_en        (scan_en),
      .request_valid  (bank_valid[bank]),
      .request_member (bank_member[bank]),
      .request_lane   (bank_lane[bank]),
      .return_valid   (bank_return_valid[bank]),
      .return_lane    (bank_return_lane[bank]),
      .return_entry   (bank_return_entry[bank]),
      .write_load     (member_write_load),
      .write_address  (write_address),
      .write_data     (write_data),
      .pending        (member_pending[bank]),
      .read_start     (member_read_start[bank]),
      .read_cancel    (member_read_cancel[bank]),
      .read_address   (member_read_address),
      .read_done      (member_read_done[bank]),
      .read_data      (member_read_data[bank])
    );
  end

  // Scan outputs stay low until the chains are stitched after placement.
  assign scan_out = '0;

endmodule
