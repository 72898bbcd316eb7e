Iris-TSNT integration notes
===========================

Iris-TSNT is the TSN conformance trigger of the analyzer. It takes the four
25GbE frame streams from the MAC front-ends on its west edge and hands each
word to the capture buffer on its east edge 48 ``clk_core`` cycles later, with
a verdict and a trigger mark on the last word. It is one hard block in ASAP7,
built from four copies of the partition ``tsn_port`` and the top
``iris_tsnt``, which holds the shared logic and 16 SRAMs. The pins, registers
and behaviours are given in the interface specification, and the floorplan and
budgets in the plan.

Every figure below names the run that made it, and ``runs/index.rst`` lists
the runs. Run C8 is the release run of release 1.0.3 (``doc/release.rst``),
whose partition is that of releases 1.0.1 and 1.0.2. Run C4 is the release
run of release 1.0.1: ``make signoff`` in a fresh clone with an empty build
folder. It rebuilt the partition byte for byte as runs P12 and C2 (release
1.0) had, so a partition figure of C4 is also one of P12 and C2, and the
partition of C6, C7 and C8 gave every sign-off figure of C4's. The
top was laid out again in releases 1.0.1, 1.0.2 and 1.0.3, so a top figure
of C4 is that release's. Runs C2 and T11 are release 1.0's top, named where an
earlier finding rests on them. Run T10 is the top before the divided-clock tree, on the partition
of run P11, and is named only for comparison. The flat
clock and crossing figures come from the project's own checks (``make
checks``) on the final netlists and parasitics of the run named.

Views
-----

Both levels are handed off from their final stage by ``make handoff``,
which collects the files below into ``build/handoff/tsn_port`` and
``build/handoff/iris_tsnt``. It first recomputes every stage key of the level
and stops if make would run a stage again, so the views always describe the
layout on disk and the flow is never started by it. The partition's folder
holds the views of one ``tsn_port``, which the top places four times.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``LEVEL.gds``
     - layout, at the top with the partition's GDS merged into its instances
     - final stage, KLayout stream
   * - ``LEVEL.lef``
     - abstract: outline, pins and blockages
     - abstract stage, ``write_abstract_lef``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
     - abstract stage, ``write_timing_model``, one session a corner
   * - ``LEVEL.v``
     - final netlist
     - final stage
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, for every corner
     - fill stage, OpenRCX with the kit's rules
   * - ``constraints/``
     - flow, functional and scan shift SDC
     - written by hand
   * - ``MANIFEST``
     - sha256 and origin of every file
     - ``make handoff``

Each timing model is written from the routed level with its extracted
parasitics and built clock tree, clocks propagated. It holds a setup and a
hold value for each input against its clock pin, and a clock-to-output table
against the load for each output. A clock pin that carries one clock also
gets its minimum and maximum insertion delay. Port delays, output loads,
input drivers, clock uncertainty and the 5% derates are set aside while a
model is written, so the chip's constraints must add their own uncertainty.
Note that the setup and hold values carry no OCV: at SS the partition's own
derated timing is 14 to 21 ps worse on the arcs compared. The flat timing
of the block therefore stays the reference at sign-off.

A clock-to-output table is the nominal delay of the longest path to its
output; the model has no separate table for the shortest. Whoever times the
views for hold must therefore take the shortest path from the early derate.
On the routed partition (``make view-ratio``, from run P12, which C2 and C4
share) the nominal shortest path to an output is at least 0.907 of the
longest at SS and 0.934 at FF (means 0.931 and 0.952), so the top sets an
early cell derate of 0.86 on its four partitions, 0.95 times the smaller
ratio, in every mode (``constraints/iris_tsnt.sdc``). With 0.95 instead,
the top read the ``evt_ts`` outputs up to about 20 ps later than the flat
netlist, and its hold repair left the flat hold at +1.6 ps at SS (run C2;
run C3 read the same figure). The top's own views are written the same way, so their
clock-to-output arcs are also the longest paths. Their ratio was not
measured: ``scripts/view_ratio.tcl`` needs output delays, which the views'
constraints do not set, and the paths through the partitions would read
the partitions' single arcs. The chip should time the top's outputs for
hold with an early derate below 0.95 of its own, the partition's 0.86
being the only measured figure.

ASAP7 has a single RC rule set, so one extraction serves all three corners
and is handed off once. The SRAMs have a typical view only, so every SS or FF
figure on a path through them is an estimate.

``make check-liberty LEVEL=...`` compares each view with the level's own
routed timing at the ports chosen by rule (the two inputs and two outputs with
the least setup slack, the input with the least hold slack, and every clock
pin) and fails beyond 3 ps. ``make handoff-pins`` checks that every netlist
port is a pin of each view and has timing arcs. On the partition of run P11
the views agreed with the layout to 0.01 ps on setup and hold and 2.2 ps on
clock-to-output. The top's views of run T10 failed both checks: the
AXI4-Lite, ``cap_*`` and scan ports had no arcs, because their registers are
clocked by clocks generated on the divider gates, which a timing model cannot
relate to a port, and the views counted a BUFx4 input driver (about 35 ps on
``clk_core``). The top's views are therefore written in constraints of their
own (``constraints/iris_tsnt_view.sdc``), in which ``clk_core`` and
``scan_clk`` pass the divider gates and no driver is set. Every ``clk_half``
and ``clk_qtr`` edge is a ``clk_core`` edge, so the arcs hold as written, and
the chip's constraints give the AXI4-Lite ports a multicycle of 2 and the
capture-controller ports one of 4 against ``clk_core``. The four constant
output bits (``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``cap_event_verdict[4:3]``)
have no arcs.

The comparison times the top in its flow constraints, in which the divided
and scan clocks are generated on the divider gates, and relates them to the
port clocks that the views are written with (``VIEW_CLOCK_ALIASES`` in
``flow/iris_tsnt.mk``). A timing model has one arc for each input, clock pin
and edge, the worst over every register behind that pin, so the worst of the
rows that relate to one clock pin must equal the view's arc within 3 ps and
the others must lie within it. Latencies count from the clock edge at the
port, a generated clock's source latency included, and the clock tree paths
are the earliest and latest arrival at a register clock pin of the port's
clocks.

An earlier version of the comparison measured a generated clock's latency
from its divider gate and took the tree paths from ``report_clock_latency``.
It failed the top's views of run T11 on 30 rows: ``s_axi_araddr[4]`` hold
read 418.6 ps in the slow view against 146.1 ps, short by exactly the
272.5 ps from the ``clk_core`` pin to the divider gate, and the ``scan_clk``
latest tree path read 3.3 ns, although no register clock pin of
``scan_clk`` or of the clocks generated from it is reached later than
535.7 ps; where ``report_clock_latency`` found its figure was not traced.
With both corrected, the same views of run T11 and run P12, and those of run
C2, which are byte-identical to them, pass with no row
beyond tolerance: ``s_axi_araddr[4]`` hold is 418.60 ps at SS in the view and
in the layout, the tree paths agree within 0.01 ps, and the ``scan_en``
setup rows of the ``clk_half`` and ``clk_qtr`` registers (731.96 ps and
548.78 ps) lie within the view's arc of 2239.52 ps, which is set by a
register inside the partitions.

A view rebuilds an output's last stage from its driver's table at the
port's load, so the wire from the driver to the pin is not in it. Every
output of both levels is therefore driven by a buffer of its own, with no
other load, within 4 um of its pin: the flow buffers the ports at
placement, and the top's trim stage adds a buffer beside the pin of an
output whose net has other loads or whose driver stands over 20 um away
(``half_phase``, whose net also feeds ``u_port0``). Read on the final
layouts of run C7, the drivers stand 1.7 to 3.7 um from their pins, and on
the ports compared the top's views agree with the routed timing within
1.2 ps.

Outline and pins
----------------

The block is a rectangle of 243.216 um by 365.040 um (88,783.6 um2, run C4).
Signals are routed on M1 to M7 and the power mesh takes M8 and M9, so the chip
cannot route over the block. The pins on the west and east edges are on M4,
those on the north and south edges on M5. Positions below are those of the
final DEF of run C4 (the pins stage of C2 placed them alike), in um from the south-west corner. Each frame port sits
at the latitude of its own partition, port 0 at the north, so the front-end
and the capture buffer should be placed beside those edges.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - position (um)
   * - ``rx0_*``, ``rx1_*``, ``rx2_*``, ``rx3_*``
     - 104 each
     - west
     - y 314.4 to 324.3, 225.9 to 235.7, 137.3 to 147.2, 48.7 to 58.6
   * - ``tx0_*``, ``tx1_*``, ``tx2_*``, ``tx3_*``
     - 113 each
     - east
     - y 276.5 to 287.2, 188.0 to 198.7, 166.9 to 177.6, 78.3 to 89.0
   * - ``s_axi_*``, ``cap_*``, ``tod_ns[63:0]``, ``half_phase``,
       ``qtr_phase``, ``clk_core``, ``scan_clk``, ``rst_core_n``,
       ``rst_half_n``, ``rst_qtr_n``
     - 200
     - north
     - x 142.0 to 161.1
   * - ``scan_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 66
     - south
     - x 142.0 to 148.2

Port budgets
------------

The outside delay is the share of the clock period that logic outside the
block may use before an input pin or after an output pin. Every budget counts
from the block's own clock arrival (see Clocks), and the minimum outside delay
is 0 on every port. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving
each input and 5 fF on each output, so a stronger load or a slower edge at the
pins comes out of these budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - outside delay
   * - frame in
     - ``rxN_*``
     - ``clk_core``
     - input 40%, 356 ps
   * - frame out
     - ``txN_*``
     - ``clk_core``
     - output 40%, 356 ps
   * - time of day
     - ``tod_ns[63:0]``
     - ``clk_core``
     - input 40%, 356 ps
   * - divided clock phase
     - ``half_phase``, ``qtr_phase``
     - ``clk_core``
     - output 40%, 356 ps
   * - registers
     - ``s_axi_*``
     - ``clk_half``
     - 55%, 978 ps
   * - capture controller
     - ``cap_*``
     - ``clk_qtr``
     - 45%, 1600 ps
   * - resets
     - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - asynchronous
     - none; inside the block the wire to each synchronizer is held to 889 ps
   * - scan, functional mode
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk_core``
     - input 5%, 44 ps; output 5%, 44 ps
   * - scan, shift mode
     - every other input and output
     - ``scan_clk``
     - 40%, 2000 ps
   * - test mode and shift enable
     - ``scan_mode``, ``scan_en``
     - static
     - held by case analysis in both modes, so not timed

``scan_in`` and ``scan_out`` keep only 5% outside in functional mode because
nothing samples a scan input or a scan output while ``scan_en`` is low. The
AXI4-Lite and ``cap_*`` budgets are in periods of the divided clocks, whose
edges the chip sees through ``half_phase`` and ``qtr_phase``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - use
   * - ``clk_core``
     - 1.125 GHz (889 ps)
     - analyzer PLL, every functional register
   * - ``scan_clk``
     - 200 MHz (5000 ps)
     - scan shift only

The root of the block's tree is a clock mux that selects ``scan_clk`` when
``scan_mode`` is high. ``clk_half`` (562.5 MHz) and ``clk_qtr`` (281.25 MHz)
are made inside the block by two clock gates on that root, and neither leaves
the block. Internal paths are timed with 27 ps of setup uncertainty on
``clk_core`` (3% of the period) and 8 ps for hold, so the PLL's period jitter
must fit within the setup figure.

The SDC places every port delay on the register nearest the mean arrival of
its clock, so the port budgets hold when the chip's registers that face the
block see their clock edge this long after the edge at the block's
``clk_core`` pin. Any difference comes out of the outside delay. The figures
are the mean arrivals of the sign-off run on C4 (functional mode, and
``scan_clk`` in shift).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 535.4 ps
     - 399.3 ps
     - 322.6 ps
   * - ``clk_half``
     - 536.3 ps
     - 396.7 ps
     - 319.0 ps
   * - ``clk_qtr``
     - 539.5 ps
     - 398.3 ps
     - 320.0 ps
   * - ``scan_clk``
     - 549.0 ps
     - 401.5 ps
     - 318.2 ps

Inside the block the flat insertion from the ``clk_core`` pin to every
register clock pin, partitions included, measures as follows (run C4). The
specification allows 600 ps for ``clk_core`` and 715 ps for the divided
clocks, and 100 ps of skew within each. The ``clk_half`` figures include the
SRAM clock pins, which set its minimum.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS min, mean, max
     - skew at SS
     - FF min, mean, max
     - skew at FF
   * - ``clk_core``
     - 28,358
     - 490.9, 528.0, 565.7 ps
     - 74.8 ps
     - 304.1, 328.7, 347.2 ps
     - 43.1 ps
   * - ``clk_half``
     - 2,349
     - 475.2, 536.0, 555.6 ps
     - 80.4 ps
     - 287.4, 318.9, 332.3 ps
     - 45.0 ps
   * - ``clk_qtr``
     - 1,308
     - 521.3, 539.5, 562.0 ps
     - 40.8 ps
     - 307.1, 320.0, 341.6 ps
     - 34.6 ps

Divided clock phase
~~~~~~~~~~~~~~~~~~~

``half_phase`` is high during each ``clk_core`` cycle that ends with a
``clk_half`` edge, and ``qtr_phase`` during each cycle that ends with a
``clk_qtr`` edge. Both come from ``clk_core`` registers. Logic outside that
drives or samples the AXI4-Lite and ``cap_*`` pins runs on ``clk_core`` and
uses these two signals as clock enables, so its registers move on the divided
edges. For example, a fabric register that drives ``s_axi_wdata`` loads only
at the end of a cycle in which ``half_phase`` is high, and the block captures
it at the next ``clk_half`` edge, 1778 ps later. The chip's constraints must
give these paths two (AXI4-Lite) or four (``cap_*``) ``clk_core`` cycles for
setup, with hold checked against the launching edge, to match the budgets
above.

The divide counter behind the phases never stops. It is cleared only where all
three resets have been asserted together and the first of them is released,
and the clear can lengthen one divided cycle but never shorten one, so outside
logic that follows ``half_phase`` and ``qtr_phase`` stays in step through every
reset.

Crossing skew
-------------

Every path between ``clk_core``, ``clk_half`` and ``clk_qtr`` is timed as a
synchronous path, so the skew between the launching and the capturing register
of each crossing matters as much as the skew within a domain. It is measured on
the flat layout (both final netlists with their parasitics, the four partition
copies in place) as the largest difference in clock arrival between the two
registers of any crossing pair, each arrival taken midway between its early and
late value. A clock gate whose enable comes from another clock is a crossing
endpoint too, with its own clock pin as the capture arrival. The specification
sets 100 ps between ``clk_core`` and either divided clock. It sets no limit
between ``clk_half`` and ``clk_qtr``, and that pair is reported without one.

.. list-table::
   :header-rows: 1

   * - pair
     - register pairs
     - SS
     - FF
     - limit
     - run
   * - ``clk_core`` and ``clk_half``
     - 1,157
     - 32.8 ps
     - 33.4 ps
     - 100 ps
     - C4
   * - ``clk_core`` and ``clk_qtr``
     - 20
     - 22.0 ps
     - 17.7 ps
     - 100 ps
     - C4
   * - ``clk_half`` and ``clk_qtr``
     - 6,556
     - 57.0 ps
     - 37.6 ps
     - none
     - C4

Since run T11 every clock gate of the divided clocks is copied beside its
registers, so a gate's clock pin arrives one gate delay before them rather
than at the head of a subtree. In T10 the worst pairs ended at such gates
(108.6 ps and 133.2 ps at SS). In C4 the worst ``clk_core`` to ``clk_half``
pair at SS joins a GCL streamer's ``rsp_gates[7]`` (``clk_half``, 531.7 ps)
to its port link's ``gcl_rsp_gates[7]`` (``clk_core``, 564.5 ps); at FF it
ends at a gate copy that a partition's ``evt_valid`` enables. Between
``clk_half`` and ``clk_qtr`` the worst pair ends at a copy of a gate that
the engine's ``result_valid`` enables (545.3 ps against 488.4 ps at SS). No ``clk_core`` register launches
a path to ``clk_qtr``, so that row comes from the 20 paths from ``clk_qtr``
registers back into the top's ``clk_core`` port links.

Latency
-------

A word sampled on ``rxN_*`` at ``clk_core`` edge k is driven on ``txN_*`` from
edge k+47, and the capture buffer samples it at edge k+48. This holds in every
cycle, whether the word is valid or not, and the capture buffer aligns to it.
During a core reset, and until the words sampled after it arrive, the tx
outputs are 0. The bench measured 48 cycles on every word of every run,
the sustained workload included (sign-off run on C4).

Resets
------

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are asynchronous and active
low, and may be asserted and released in any order. Each passes a two-flop
synchronizer and two plain registers of its own domain inside the block, so
assertion takes effect a few cycles after the pin falls and release is
synchronous. ``clk_core`` must keep running through every reset, and the
divided clocks then keep running too. Each reset must stay low for at least
its minimum length, counted in cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - at the nominal period
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - 56.9 ns
   * - ``rst_half_n``
     - 16 ``clk_half`` cycles
     - 28.4 ns
   * - ``rst_qtr_n``
     - 8 ``clk_qtr`` cycles
     - 28.4 ns

At power-up all three should be asserted together for at least 64
``clk_core`` cycles, which covers every minimum. The divide counter runs from
its power-up value during the reset and is cleared where the resets are seen
released: it holds 0 after the fifth ``clk_core`` edge that follows the rise of
the first of the three pins, so ``half_phase`` and ``qtr_phase`` start from the
same count after every power-up. The divided domains leave reset after the
clear.

The AXI4-Lite slave is reset by ``rst_half_n``, and a transfer in progress is
lost with it. The fabric's reset of this port must therefore be asserted
together with ``rst_half_n``. While any domain, or any partition's reset
pipeline, is in reset the slave accepts no transfer, so a master that starts
one then waits until all domains are out of reset. The slave can still accept
a transfer up to 6 ``clk_core`` cycles after ``rst_core_n`` or ``rst_half_n``
falls and up to 12 after ``rst_qtr_n`` falls. ``STATUS`` shows which domains are
ready.

Test
----

``scan_mode`` is held high in test. It selects ``scan_clk`` at the clock root
and holds both divider gates open, so every scan flop shifts on ``scan_clk``.
``scan_en`` high selects the scan inputs. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Every flop is on a chain except the reset synchronizers and
the divide counter. Each scan flop passes its scan input inverted, so a chain
of odd length returns the pattern inverted. The longest chain has 1,149 flops,
so a full load takes 1,149 ``scan_clk`` cycles, 5.7 us at 200 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock tree in functional mode
     - flops per chain (run C4)
   * - 0 to 23
     - partitions, ``u_portN`` carries 6N to 6N+5 in order
     - ``clk_core``
     - 1,148 on even chains, 1,149 on odd chains
   * - 24, 25
     - top
     - ``clk_core``
     - 389, 390
   * - 26 to 29
     - top
     - ``clk_half``
     - 582, 583, 582, 583
   * - 30, 31
     - top
     - ``clk_qtr``
     - 652, 652

The chains hold 31,977 scan flops, 27,564 of them in the partitions. Each top
chain keeps to one clock tree, so no shift path crosses between trees and no
chain needs a lockup latch. The scan shift simulation of the final netlists of
run C4 shifted a pattern through every chain without a miss
(``make signoff-scan``).

Power
-----

The block's power mesh on M8 and M9 is fed from bump pads on a 50 um pitch
over the whole block, with one row over the SRAM columns, where the power
density is highest. In each bump column VDD and VSS pads alternate 25 um
apart, staggered between columns, and the chip's bump array must place supply
bumps at those positions. The 3% static drop limit is counted from the bumps,
with 2.6% allowed on the top grid and 0.4% inside a partition. The drop in the
package and above the bumps is not part of it.

The power figures come from the bench's sustained workload (minimum-size
frames at line rate on all four ports, ``clk_core`` at 889 ps), at TT, with
each partition counted at the power of its own run.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - run
   * - four partitions, 6.705 mW each
     - 26.8 mW
     - C4
   * - 16 SRAMs
     - 64.4 mW
     - C4
   * - the top's own cells (clock 2.38 mW, registers 1.86 mW, logic 1.32 mW)
     - 5.6 mW
     - C4
   * - block
     - 96.7 mW
     - C4

The SRAM row is an estimate. The sign-off power run counts each SRAM with the
power of its typical Liberty view (26.4 mW for all 16) plus the power that the
specification sets for it at ``clk_half`` (2 mW for each 256x64 and 3.5 mW for
each 256x128, 38 mW for all 16), so the row errs high.

.. list-table::
   :header-rows: 1

   * - static IR drop
     - VDD
     - VSS
     - limit
     - run
   * - top grid, from the bumps
     - 1.92% (13.4 mV)
     - 2.04% (14.3 mV)
     - 2.6%
     - C4
   * - inside a partition, from its M5 pins
     - 0.26% (1.84 mV)
     - 0.32% (2.23 mV)
     - 0.4%
     - C4

The worst top drop is over ``u_gcl_b[3]``, a gate control list bank of port 3
near the south-east corner. The two levels' worst drops add up to 2.36%
against the 3% limit.

Open items and estimates
------------------------

Release 1.0.3 is run C8. Both levels read ``SIGNOFF PASS`` with the release
bars (``signoff run --release``), and every project check passes on C8.
The README holds the table of targets against measured results and
``doc/release.rst`` the release. What the chip team should know:

* Flat setup is +11.4 ps at SS and flat hold +8.8 ps at FF, the hold inside
  a partition (run C8). The top's figures are one build's: two builds of
  the same inputs on the same machine (runs T12 and C4) read +23.1 and
  +13.4 ps of setup in sign-off (``runs/c3_second_machine.rst``).
* The ``clk_half`` SRAM clock pins arrive about 80 ps before the latest
  ``clk_half`` registers at SS (run C4, not measured since), which is
  within the skew limit.
* The SRAM timing views of the kit are typical only. Paths through an SRAM are
  timed at SS and FF on those views with a 10% derate instead of 5%, so every
  timing figure that passes through an SRAM is an estimate, and so are the
  SRAM power and the IR drop that rests on it.
* Power is given at TT only, from an activity without cell delays, so glitch
  power is left out. All four partitions are counted at the power of
  ``u_port0``.
* The IR drop is static, with ideal supplies at the bump feed points. Dynamic
  drop and electromigration were not run.
* No capture mode was timed and no test patterns were generated. The two
  signed-off modes are functional and scan shift, which hold ``scan_en`` and
  ``scan_mode`` by case analysis.
* The flat timing and the crossing skew use the flow's own extraction, not a
  separate sign-off extractor, and no timing was run with the chip's clock
  tree in front of the block.
