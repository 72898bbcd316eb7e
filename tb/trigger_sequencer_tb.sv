`timescale 1ns/1ps

// Every mix of arm request, event, rearm and cap_rearm on one clk_qtr edge
module trigger_sequencer_tb;

  logic            clk_qtr = 1'b0;
  logic            rst_n = 1'b0;
  logic            evt_valid = 1'b0;
  logic [1:0]      evt_port = 2'd0;
  logic [3:0]      evt_tag = 4'd0;
  logic [7:0]      evt_verdict = 8'd0;
  logic            arm_request = 1'b0;
  logic            rearm = 1'b0;
  logic [1:0]      last_level = 2'd3;
  logic [3:0][3:0] cond_ports = '1;
  logic [3:0][7:0] cond_mask = '0;
  logic [3:0][7:0] cond_value = '0;
  logic            cap_rearm = 1'b0;
  logic            cap_trigger;
  logic            cap_event_valid;
  logic [1:0]      cap_event_port;
  logic [7:0]      cap_event_verdict;
  logic [1:0]      cap_event_level;
  logic [3:0]      vrd_tag;
  logic [1:0]      level;
  logic            armed;
  logic [7:0]      fire_count;

  trigger_sequencer dut (.*);

  always #5 clk_qtr = !clk_qtr;

  int cases = 0;
  int errors = 0;

  task automatic edge_step();
    @(posedge clk_qtr);
    #1;
  endtask

  // Reset, then arm and advance with last level 3 up to the start level
  task automatic start_state(input logic [1:0] start_level, input bit start_armed);
    rst_n = 1'b0;
    evt_valid = 1'b0;
    arm_request = 1'b0;
    cap_rearm = 1'b0;
    rearm = 1'b0;
    last_level = 2'd3;
    cond_ports = '1;
    edge_step();
    edge_step();
    rst_n = 1'b1;
    if (start_armed) begin
      arm_request = 1'b1;
      edge_step();
      arm_request = 1'b0;
      for (int step = 0; step < start_level; step++) begin
        evt_valid = 1'b1;
        evt_port = 2'(step);
        edge_step();
      end
      evt_valid = 1'b0;
    end
  endtask

  // Outcome by the table of requests that meet on one edge: the arm comes
  // first, then the event, then cap_rearm
  task automatic run_case(input logic [1:0] start_level, input bit start_armed, input bit arm,
                          input bit event_in, input bit match, input logic [1:0] last,
                          input bit rearm_in, input bit cap_rearm_in);
    logic [1:0] judged_level;
    bit         judged_armed;
    bit         fire;
    bit         advance;
    logic [1:0] expect_level;
    bit         expect_armed;
    logic [7:0] count_before;
    string      what;

    start_state(start_level, start_armed);
    if (level !== start_level || armed !== start_armed) begin
      errors++;
      $display("ERROR start state level %0d armed %b not reached (level %b armed %b)",
               start_level, start_armed, level, armed);
    end

    judged_level = arm ? 2'd0 : start_level;
    judged_armed = arm || start_armed;
    fire = event_in && judged_armed && match && judged_level >= last;
    advance = event_in && judged_armed && match && judged_level < last;
    expect_level = start_level;
    expect_armed = start_armed;
    if (fire) begin
      expect_level = 2'd0;
      expect_armed = rearm_in;
    end else if (advance) begin
      expect_level = judged_level + 2'd1;
      expect_armed = 1'b1;
    end else if (arm) begin
      expect_level = 2'd0;
      expect_armed = 1'b1;
    end
    if (cap_rearm_in) begin
      expect_level = 2'd0;
      expect_armed = 1'b1;
    end

    // The edge under test
    count_before = fire_count;
    last_level = last;
    rearm = rearm_in;
    cond_ports = match ? '1 : '0;
    evt_port = 2'd2;
    evt_verdict = 8'h5A;
    evt_valid = event_in;
    arm_request = arm;
    cap_rearm = cap_rearm_in;
    edge_step();
    evt_valid = 1'b0;
    arm_request = 1'b0;
    cap_rearm = 1'b0;
    cases++;

    what = $sformatf("start level %0d armed %b, arm %b event %b match %b last %0d rearm %b cap_rearm %b",
                     start_level, start_armed, arm, event_in, match, last, rearm_in, cap_rearm_in);
    if (level !== expect_level || armed !== expect_armed) begin
      errors++;
      $display("ERROR %s: level %b armed %b, expected level %0d armed %b", what, level, armed,
               expect_level, expect_armed);
    end
    if (cap_trigger !== fire || fire_count !== 8'(count_before + 8'(fire))) begin
      errors++;
      $display("ERROR %s: cap_trigger %b fire count %0d to %0d, expected fire %b", what,
               cap_trigger, count_before, fire_count, fire);
    end
    if (cap_event_valid !== event_in || (event_in && cap_event_level !== judged_level)) begin
      errors++;
      $display("ERROR %s: cap_event_valid %b level %b, expected %b level %0d", what,
               cap_event_valid, cap_event_level, event_in, judged_level);
    end
  endtask

  initial begin
    for (int start = 0; start < 5; start++) begin
      for (int inputs = 0; inputs < 128; inputs++) begin
        run_case(start == 4 ? 2'd0 : 2'(start), start != 4, inputs[0], inputs[1], inputs[2],
                 2'(inputs[4:3]), inputs[5], inputs[6]);
      end
    end
    $display("%0d cases, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("SEQUENCER PASS");
    end else begin
      $display("SEQUENCER FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR watchdog");
    $display("SEQUENCER FAIL");
    $finish;
  end

endmodule
