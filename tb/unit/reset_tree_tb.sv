// Unit test of the reset tree: lags in edges on entry to and exit from reset
module reset_tree_tb;

  localparam int PERIOD = 10;
  localparam int HISTORY = 512;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int edge_number = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  logic       rst_n = 1'b1;
  logic       early_reset_n_8;
  logic [7:0] reset_n_8;
  logic       early_reset_n_3;
  logic [2:0] reset_n_3;

  ecmp_reset_tree #(.COPIES(8)) u_reset_8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_reset_n (early_reset_n_8),
    .reset_n       (reset_n_8)
  );

  ecmp_reset_tree #(.COPIES(3)) u_reset_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_reset_n (early_reset_n_3),
    .reset_n       (reset_n_3)
  );

  // A register of the logic, cleared by one reset copy
  logic logic_running;

  always @(posedge clk) begin
    if (!reset_n_8[5]) begin
      logic_running <= 1'b0;
    end else begin
      logic_running <= 1'b1;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_number, message);
    end
  endtask

  // Level of rst_n sampled at every edge
  logic sampled [HISTORY];

  always @(posedge clk) begin
    if (edge_number + 1 < HISTORY) begin
      sampled[edge_number + 1] <= rst_n;
    end
  end

  // Every level of the tree against the sampled pin, after every edge
  always @(negedge clk) begin
    if (edge_number >= 4 && edge_number < HISTORY) begin
      check(early_reset_n_8 === sampled[edge_number - 1], "early_reset_n is not the pin level of one edge before");
      check(early_reset_n_3 === sampled[edge_number - 1], "early_reset_n of the three-copy tree is not the pin level of one edge before");
      check(reset_n_8 === {8{sampled[edge_number - 2]}}, "a reset_n copy is not the pin level of two edges before");
      check(reset_n_3 === {3{sampled[edge_number - 2]}}, "a reset_n copy of the three-copy tree is not the pin level of two edges before");
      check(logic_running === sampled[edge_number - 3], "the logic does not follow the pin three edges later");
    end
  end

  // Lags from the first edge that samples a new level
  int entry_early_lag;
  int entry_copy_lag;
  int entry_logic_lag;
  int exit_early_lag;
  int exit_copy_lag;
  int exit_logic_lag;

  task automatic measure(input logic level, output int early_lag, output int copy_lag, output int logic_lag);
    int sample_edge;

    // The pin changes after an edge, so the next edge samples it first
    rst_n = level;
    sample_edge = edge_number + 1;
    early_lag = -1;
    copy_lag = -1;
    logic_lag = -1;
    while (edge_number < sample_edge + 6) begin
      @(negedge clk);
      if (early_lag < 0 && early_reset_n_8 === level) begin
        early_lag = edge_number - sample_edge;
      end
      if (copy_lag < 0 && reset_n_8 === {8{level}} && reset_n_3 === {3{level}}) begin
        copy_lag = edge_number - sample_edge;
      end
      if (logic_lag < 0 && logic_running === level) begin
        logic_lag = edge_number - sample_edge;
      end
    end
    @(posedge clk);
    #1;
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;

    // Exit, then entry, at the minimum length
    measure(1'b1, exit_early_lag, exit_copy_lag, exit_logic_lag);
    repeat (4) @(posedge clk);
    #1;
    measure(1'b0, entry_early_lag, entry_copy_lag, entry_logic_lag);
    repeat (2) @(posedge clk);
    #1;
    $display("exit:  early_reset_n E+%0d, reset_n E+%0d, logic runs from E+%0d", exit_early_lag, exit_copy_lag, exit_logic_lag);
    $display("entry: early_reset_n E+%0d, reset_n E+%0d, logic cleared at E+%0d", entry_early_lag, entry_copy_lag, entry_logic_lag);
    check(exit_early_lag == 1 && exit_copy_lag == 2 && exit_logic_lag == 3, "exit lags differ from 1, 2 and 3 edges");
    check(entry_early_lag == 1 && entry_copy_lag == 2 && entry_logic_lag == 3, "entry lags differ from 1, 2 and 3 edges");

    // Short and random pulses, followed edge by edge
    for (int pulse = 0; pulse < 60; pulse++) begin
      rst_n = 1'($urandom_range(1, 0));
      repeat ($urandom_range(4, 1)) @(posedge clk);
      #1;
    end
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
