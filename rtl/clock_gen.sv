// Root clock select, divided clocks, phase outputs and domain resets.
// A 2-bit counter on the root enables the two clock gates, so every divided
// edge is a root edge. The counter never stops. It is cleared in one root
// cycle only: the first in which the three resets are no longer all seen
// asserted, after one or more cycles in which they all were.
module clock_gen (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  output logic       clk_root,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] count_next,
  output logic       half_phase,
  output logic       qtr_phase,
  output logic       rst_core_sync_n,
  output logic       rst_half_sync_n,
  output logic       rst_qtr_sync_n
);

  logic [1:0] div_count;
  logic       half_reset_seen_n;
  logic       qtr_reset_seen_n;
  logic       all_reset_seen;
  logic       all_reset_seen_q;
  logic       qtr_enable;

  // Root select
  clock_mux u_root_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  // Core reset, which also tells the counter that the core reset is seen
  reset_sync u_core_reset (
    .clk         (clk_root),
    .rst_async_n (rst_core_n),
    .rst_n       (rst_core_sync_n)
  );

  // Divided-domain resets seen on the root
  reset_sync u_half_reset_seen (
    .clk         (clk_root),
    .rst_async_n (rst_half_n),
    .rst_n       (half_reset_seen_n)
  );

  reset_sync u_qtr_reset_seen (
    .clk         (clk_root),
    .rst_async_n (rst_qtr_n),
    .rst_n       (qtr_reset_seen_n)
  );

  assign all_reset_seen = !rst_core_sync_n && !half_reset_seen_n && !qtr_reset_seen_n;

  always_ff @(posedge clk_root) begin
    all_reset_seen_q <= all_reset_seen;
  end

  // Divide counter: the clear comes where the resets are seen released, so
  // the synchronizer stages and the flag are known from any power-up state.
  assign count_next = (all_reset_seen_q && !all_reset_seen) ? 2'd0 : div_count + 2'd1;

  always_ff @(posedge clk_root) begin
    div_count <= count_next;
  end

  // Phase outputs
  always_ff @(posedge clk_root) begin
    half_phase <= count_next[0];
    qtr_phase  <= &count_next;
  end

  // Divided clocks
  assign qtr_enable = &div_count;

  clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (div_count[0]),
    .test_enable (scan_mode),
    .gclk        (clk_half)
  );

  clock_gate u_qtr_gate (
    .clk         (clk_root),
    .enable      (qtr_enable),
    .test_enable (scan_mode),
    .gclk        (clk_qtr)
  );

  // Divided-domain resets
  reset_sync u_half_reset (
    .clk         (clk_half),
    .rst_async_n (rst_half_n),
    .rst_n       (rst_half_sync_n)
  );

  reset_sync u_qtr_reset (
    .clk         (clk_qtr),
    .rst_async_n (rst_qtr_n),
    .rst_n       (rst_qtr_sync_n)
  );

endmodule
