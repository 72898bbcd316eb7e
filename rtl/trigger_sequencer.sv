// Four-level trigger sequencer and capture-controller port on clk_qtr.
// When armed, an event that matches the condition of the current level moves
// the sequencer up one level, and at the last level it fires instead: the
// frame gets the trigger mark and cap_trigger pulses. Every event leaves on
// cap_event_* with the level it found, and its verdict goes back to its port.
module trigger_sequencer (
  input  logic            clk_qtr,
  input  logic            rst_n,

  // event from the shaper stage
  input  logic            evt_valid,
  input  logic [1:0]      evt_port,
  input  logic [3:0]      evt_tag,
  input  logic [7:0]      evt_verdict,

  // configuration, on clk_half
  input  logic            arm_request,
  input  logic            rearm,
  input  logic [1:0]      last_level,
  input  logic [3:0][3:0] cond_ports,
  input  logic [3:0][7:0] cond_mask,
  input  logic [3:0][7:0] cond_value,

  // capture controller
  input  logic            cap_rearm,
  output logic            cap_trigger,
  output logic            cap_event_valid,
  output logic [1:0]      cap_event_port,
  output logic [7:0]      cap_event_verdict,
  output logic [1:0]      cap_event_level,

  // verdict back to the partition
  output logic [3:0]      vrd_tag,

  // SEQ_STATUS
  output logic [1:0]      level,
  output logic            armed,
  output logic [7:0]      fire_count
);

  logic [3:0] level_ports;
  logic [1:0] judge_level;
  logic       judge_armed;
  logic match;
  logic fire;
  logic advance;

  // A SEQ_CTRL write acts as a whole. Its last level and rearm apply from
  // the clk_half edge that writes them, so the clk_qtr edge that takes its
  // arm judges that edge's event after the write: armed, at level 0, with
  // the new fields. An event that advances leaves the sequencer armed, one
  // that fires leaves it armed only with rearm, and a cap_rearm on the edge
  // of an event applies after it.
  assign judge_level = arm_request ? 2'd0 : level;
  assign judge_armed = arm_request || armed;

  assign level_ports = cond_ports[judge_level];
  assign match   = level_ports[evt_port] && (evt_verdict & cond_mask[judge_level]) == cond_value[judge_level];
  assign fire    = evt_valid && judge_armed && match && judge_level >= last_level;
  assign advance = evt_valid && judge_armed && match && judge_level < last_level;

  // Sequencer state
  always_ff @(posedge clk_qtr) begin
    if (!rst_n) begin
      level      <= 2'd0;
      armed      <= 1'b0;
      fire_count <= 8'd0;
    end else begin
      if (fire) begin
        fire_count <= fire_count + 8'd1;
      end

      if (cap_rearm) begin
        level <= 2'd0;
        armed <= 1'b1;
      end else if (fire) begin
        level <= 2'd0;
        armed <= rearm;
      end else if (advance) begin
        level <= judge_level + 2'd1;
        armed <= 1'b1;
      end else if (arm_request) begin
        level <= 2'd0;
        armed <= 1'b1;
      end
    end
  end

  // Capture-controller outputs
  always_ff @(posedge clk_qtr) begin
    if (!rst_n) begin
      cap_trigger       <= 1'b0;
      cap_event_valid   <= 1'b0;
      cap_event_port    <= 2'd0;
      cap_event_verdict <= 8'd0;
      cap_event_level   <= 2'd0;
      vrd_tag           <= 4'd0;
    end else begin
      cap_trigger     <= fire;
      cap_event_valid <= evt_valid;
      if (evt_valid) begin
        cap_event_port    <= evt_port;
        cap_event_verdict <= evt_verdict;
        cap_event_level   <= judge_level;
        vrd_tag           <= evt_tag;
      end
    end
  end

endmodule
