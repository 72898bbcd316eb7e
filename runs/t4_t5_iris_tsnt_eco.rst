Top port buffers, routed clock balance and bump plan
====================================================

Runs T4 and T5 took the top from floorplan to GDS again with the partition of
run P11, at 8 threads (``make abstract power-sources LEVEL=iris_tsnt``). T4
is commit a30cc2c with the SLVT swap stage skipping dont-touch cells. T5
adds two fixes that T4's sign-off run called for. Both ran the whole sign-off
command and the project's checks.

What changed from T3
--------------------

Port buffers
  Sign-off wants a buffer at every port, and 464 ports met a partition pin
  directly (416 ``rx`` pins and the 48 scan pins of the partition chains).
  The macros stage now gives each of them a BUFx2. The ``rx`` buffers stand
  in a channel of rows, 8.208 um wide, between the die's west edge and the
  partition column, each at its pin's latitude. They and their nets are
  dont-touch. The die grows by the channel's width to 243.216 x 365.040 um,
  so that the logic strip keeps its 20 um (``doc/plan.rst``, Die size).

Scan chains
  Each of the top's eight chains keeps to one clock tree (two ``clk_core``,
  four ``clk_half``, two ``clk_qtr`` chains of 389 to 652 flops), so no shift
  path crosses between trees and no lockup latch is needed
  (``flow/top_gplace.tcl``).

Bumps and mesh
  Each 16 um pad feeds its M9 strap at nine points, on a 50 um checkerboard
  for each rail with a column over every SRAM column
  (``scripts/bump_sources.py``). On T3's grid that plan read 3.1% however the
  bumps were placed, so the M8 and M9 mesh pitch went from 25 um to 10 um.

Routed ECO
  ``flow/route_eco.tcl`` runs after routing. The setup pass extracts the
  layout at SS, gives the ten register clock pins over 60 ps of slew a
  buffer of their own, and takes out or adds BUFx4f delay buffers at the
  head of each clock branch until its mean arrival is nearest 550 ps. It
  then routes the block globally again and repairs slew, setup and hold on
  that estimate. The hold pass repairs hold at FF on the extracted wires.
  Each pass routes the block again.

Partition insertion
  The partition's insertion is now measured behind the top's BUFx12f feed
  (227.1 ps at SS, was 256.5 ps behind the SDC's port driver), so the tree
  stage balances the partition branch 29 ps earlier than in T3.

Clock balance
-------------

The tree stage balanced every branch within 3.3 ps of the latest on
estimated wires (T4: core 544.8, half 545.0, qtr 548.1, partition 547.0,
SRAM 540.8 ps). Routed and extracted, the branches came out 10 to 25 ps
early, and the ECO added one delay buffer to the ``clk_core``, ``clk_half``
and ``clk_qtr`` branches (about 30 ps each). After the ECO's route:

::

    branch means at SS before: qtr 532.8 half_regs 533.5 sram 520.6 core 532.3 partition 537.5
    branch means at SS after:  qtr 551.5 half_regs 557.5 sram 551.9 core 550.9 partition 540.2

The branch means are now within 17 ps of each other. What remains is the
spread inside the register trees: the tree builder pads its gated branches
with its own delay buffers, and one ``clk_half`` branch reached 650 ps.

Estimated against extracted setup
---------------------------------

The repair on the global route's estimate read 46 to 70 ps better than the
extracted result on the top's long nets (T4: +7.3 ps after the routing
stage's repair, -64.2 ps extracted). The setup pass keeps 30 ps of margin on
the estimate, and the SLVT swap stage after fill closes the rest in place
(T4: -67.0 ps extracted after the hold pass, +12.7 ps after 131 swaps).

Sign-off of T4
--------------

T4 read ``SIGNOFF FAIL``, only because three open rows no longer held
anything and the recorded figures of T3 no longer matched: the constant
outputs passed with their reasons, the IR drop read 2.04% (14.3 mV) against
2.6%, and the worst register clock-pin slew was 58.0 ps. Still open were:

::

    slew/func/SS: 26 pins over; worst scan_in_2_buffer/A 0.6027 ns (at most 0.32)
    output_setup/func/SS: -0.06463 ns, u_port0/scan_out[4] to scan_out[4]
    hold/shift/SS: -0.043657 ns, s_axi_wdata[22] to count_wdata[22]$_DFF_P_/D

The scan pins' nets were dont-touch like the ``rx`` nets, so nothing could
repair their long wires to the south edge; in T5 only the ``rx`` nets are.
The shift-mode hold misses are AXI inputs into ``clk_half`` registers, which
the shift mode times against ``scan_clk``'s mean arrival and the flow timed
only against ``clk_half``. The flow's SDC now adds a ``scan_clk`` minimum
input delay on the AXI and ``cap_rearm`` inputs, so hold repair sees them.

Sign-off's power read 69.7 mW in T4 against 96.4 mW in T3. The difference
is four times the partition's 6.70 mW. In T4 and the first T5 run the
partition's GDS had been streamed again after its own sign-off run, which
is the likely reason that the partitions were left out; the last T5 run,
after the partition's run was repeated, read 96.4 mW again. This was not
investigated further.

T5
--

T5 leaves the scan pins' nets to repair and adds the ``scan_clk`` hold
constraints on the AXI and ``cap_rearm`` inputs. Its tree stage balanced as
T4's did, and the routed branches came out near the target, so the ECO
added only one SRAM delay buffer:

::

    branch means at SS before: qtr 557.5 half_regs 552.5 sram 533.9 core 549.5 partition 552.0
    branch means at SS after:  qtr 534.8 half_regs 540.3 sram 549.5 core 535.2 partition 539.8

.. list-table::
   :header-rows: 1

   * - step (flow's timing, one corner a session)
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - routed
     - -42.6
     - -3.3
     -
   * - ECO setup pass, routed and extracted
     - -5.2
     - +1.3
     - -17.7
   * - ECO hold pass, routed and extracted
     -
     -
     - -7.1
   * - filled, before the SLVT swaps
     - -26.6
     - +9.4
     -
   * - final, after 103 SLVT swaps
     - +27.4
     - +9.4
     -

The second route of the hold pass moved setup by 21 ps and left hold at FF
7 ps short, which the single-corner SLVT stage cannot see. The project's
checks on T5 (``make checks``, with the functional SDC's scan output budget
below) read:

::

    FIGURE flat_setup_wns_func_ss_ps 13.8
    FIGURE flat_hold_wns_func_ss_ps -3.6
    FIGURE flat_hold_wns_func_ff_ps -2.8
    FIGURE flat_hold_wns_shift_ff_ps -2.4
    FIGURE clock_insertion_clk_core_ss_ps 570.6
    FIGURE clock_skew_clk_core_ss_ps 78.7
    FIGURE clock_insertion_clk_half_ss_ps 630.4
    FIGURE clock_skew_clk_half_ss_ps 128.6
    FIGURE crossing_skew_clk_core_clk_half_ss_ps 113.0
    FIGURE slvt_share_pct 1.44
    FIGURE partition_utilization_pct 56.32
    FIGURE channel_max_um 10.260

``clk_core`` now meets its 600 ps limit and 100 ps skew. ``clk_half`` does
not: one gated branch of its register tree sits at 630 ps behind the tree
builder's own delay buffers, while the rest of the branch is near 540 ps.
The scan shift simulation passed through every chain of both final netlists
(``make signoff-scan``).

The first sign-off run on T5 failed only on stale open rows and the record
of T3, with these items open:

::

    slew/func/SS: 5 pins over; worst _27581_/B1 0.3465 ns (at most 0.32)
    output_setup/func/SS: -0.11106 ns, u_port0/scan_out[4] to scan_out[4]
    hold/func/FF: -0.004757 ns, rx1_ts[23] to u_port1/rx_ts[23]; 20 of 11442 endpoints miss
    hold/shift/SS: -0.000723 ns, s_axi_araddr[3] to count_port[1]$_DFF_P_/D
    hold/shift/FF: -0.014569 ns, rx1_ts[23] to u_port1/rx_ts[23]; 150 of 11442 endpoints miss
    slew/func/TT: 64.991 ps (at most 60), g_port[2].u_gcl_streamer.rsp_interval[26]$_DFF_P_/CLK; 13 of 4435 pins over

The shift-mode AXI misses fell from 44 ps to 0.7 ps with the new
constraints. A scan output carries the last flop of its chain, which nothing
samples in functional mode, and the partitions' chains end up to 350 um from
the scan pins on the south edge. The functional mode therefore keeps only
5% of the ``clk_core`` cycle outside a scan output (and a
``[[timing.port]]`` entry that says so), where the earlier 40% left no
room for the wire. Sign-off's ``sdc`` check wants a budget above zero, so a
first try with none failed there.

The ``rx`` hold misses at FF come from the dont-touch nets between pin,
channel buffer and partition: the partition's input registers see the
top's ``clk_core`` later than its mean arrival, and no hold buffer may go on
those nets. The clock-pin slews at TT read 65 ps on pins that the ECO
measured under 60 ps at SS, so its threshold is too high for TT. These stay
open in ``signoff/pending``.

Sign-off of T5
--------------

With the rows that no longer held anything removed, ``signoff run
signoff/iris_tsnt.toml --record`` on T5 wrote the top's row of
``runs/signoff.csv`` and read:

::

    SIGNOFF OPEN iris_tsnt (not signed off): 27 passed; open: slack, clocks, electrical
    figures: ... die_area_um2=88784 ... cell_area_um2=4448.5 ... power_mw=96.412 period_ns=0.889 setup_slack_ns=0.034854 hold_slack_ns=-0.014569

Setup is +34.9 ps at SS, hold +16.3 ps at SS in the functional mode, the IR
drop 2.04% (14.3 mV), 29,634 placed cells, coverage 99.5% of lines and 98.6%
of branches, mutants 29 of 30 and 19 of 20, and ``levels`` passes on the
partition's repeated P11 run. Open, with their rows in
``signoff/pending``: the ``rx`` hold at FF and in shift, one shift hold of
0.7 ps at SS, slew on 5 pins at SS and the 13 register clock pins at TT.
