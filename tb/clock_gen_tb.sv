`timescale 1ps/1ps

// Divide counter through power-up and reset release, on RTL or a netlist.
// With START_STATES defined the bench sets every start state of the flops
// without reset and every release order; without it the run starts from the
// simulator's unknown state, as a netlist does at power-up.
module clock_gen_tb;

  localparam int HALF_PERIOD_PS = 444;
  localparam int RESET_EDGES = 64;
  localparam int CHECK_EDGES = 24;
  localparam int RELEASE_SEEN_EDGES = 4;

  logic       clk_core = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_half_n = 1'b0;
  logic       rst_qtr_n = 1'b0;
  logic       clk_root;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] count_next;
  logic       half_phase;
  logic       qtr_phase;
  logic       rst_core_sync_n;
  logic       rst_half_sync_n;
  logic       rst_qtr_sync_n;

  clock_gen dut (.*);

  always #HALF_PERIOD_PS clk_core = !clk_core;

  // Release orders: together, then each pin first by one to three edges
  int delays [7][3] = '{'{0, 0, 0}, '{0, 1, 2}, '{0, 3, 1}, '{1, 0, 3}, '{2, 0, 1},
                        '{3, 2, 0}, '{1, 2, 0}};

  int edge_count = 0;
  int runs = 0;
  int errors = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  task automatic next_edge();
    @(posedge clk_core);
    #1;
  endtask

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // Each reset pin rises after its own number of edges past the first.
  // The first rise is seen RELEASE_SEEN_EDGES edges later, and the counter
  // holds 0 after the next edge.
  task automatic release_and_check(input string what, input int core_delay, input int half_delay,
                                   input int qtr_delay);
    int first_edge;
    int clear_edge;
    int count;
    first_edge = edge_count;
    clear_edge = first_edge + RELEASE_SEEN_EDGES + 1;
    while (edge_count < clear_edge + CHECK_EDGES) begin
      if (edge_count - first_edge == core_delay) rst_core_n = 1'b1;
      if (edge_count - first_edge == half_delay) rst_half_n = 1'b1;
      if (edge_count - first_edge == qtr_delay) rst_qtr_n = 1'b1;
      next_edge();
      if (edge_count >= clear_edge) begin
        count = (edge_count - clear_edge) % 4;
        if (half_phase !== count[0] || qtr_phase !== (count == 3)
            || count_next !== 2'(count + 1)) begin
          error($sformatf("%s: after edge %0d of the release half_phase %b qtr_phase %b count_next %b, expected count %0d",
                          what, edge_count - first_edge, half_phase, qtr_phase, count_next, count));
        end
        // The gates' enables for the clear edge itself come from the count before it
        if (edge_count > clear_edge
            && (^{clk_half, clk_qtr, rst_core_sync_n, rst_half_sync_n, rst_qtr_sync_n}) === 1'bx) begin
          error($sformatf("%s: after edge %0d of the release clk_half %b clk_qtr %b resets %b%b%b",
                          what, edge_count - first_edge, clk_half, clk_qtr, rst_core_sync_n,
                          rst_half_sync_n, rst_qtr_sync_n));
        end
      end
    end
    runs++;
  endtask

  initial begin
`ifdef START_STATES
    for (int state = 0; state < 512; state++) begin
      for (int order = 0; order < 7; order++) begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        #1;
        dut.all_reset_seen_q = state[0];
        dut.u_core_reset.stage_1 = state[1];
        dut.u_core_reset.stage_2 = state[2];
        dut.u_half_reset_seen.stage_1 = state[3];
        dut.u_half_reset_seen.stage_2 = state[4];
        dut.u_qtr_reset_seen.stage_1 = state[5];
        dut.u_qtr_reset_seen.stage_2 = state[6];
        dut.div_count = state[8:7];
        repeat (RESET_EDGES) next_edge();
        release_and_check($sformatf("start state %03h order %0d", state, order),
                          delays[order][0], delays[order][1], delays[order][2]);
      end
    end
`else
    repeat (RESET_EDGES) next_edge();
    release_and_check("unknown start", 0, 0, 0);
`endif
    $display("%0d releases checked, %0d errors", runs, errors);
    if (errors == 0) begin
      $display("CLOCK GEN PASS");
    end else begin
      $display("CLOCK GEN FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR watchdog");
    $display("CLOCK GEN FAIL");
    $finish;
  end

endmodule
