Iris-TSNT plan
==============

Iris-TSNT watches the four 25GbE ports of the analyzer. Each word that a MAC
front-end hands us on the west edge leaves on the east edge 48 ``clk_core``
cycles later, and the last word of each mPacket carries a conformance verdict
and a trigger mark. In between, the port logic parses and checks the frame
while the shared logic looks up its stream, updates the stream state, models
the credit-based shaper and runs the trigger sequencer. The pins, registers and
behaviours are given in the interface specification.

Levels
------

The block is built in two levels. The port partition ``tsn_port`` is hardened
once and placed four times, as ``u_port0`` (north) to ``u_port3`` (south). The
top ``iris_tsnt`` holds the shared logic, the clock generation and the 16
SRAMs. Each level has its own sign-off configuration (``signoff/tsn_port.toml``
and ``signoff/iris_tsnt.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
   * - partition
     - ``tsn_port``
     - ``u_port0`` to ``u_port3``
     - 25,000 each
   * - top
     - ``iris_tsnt``
     - 1
     - 17,000 of its own
   * - block
     -
     -
     - 42,000 unique, 117,000 placed

The partition's size is mostly set by ``STAT_COUNTERS``, the number of
statistics counters per port. We plan 16 and accept 8 to 24. It is fixed at the
first synthesis to bring the partition nearest 25,000 cells. Throughput does
not depend on it.

Units and pipeline
------------------

The partition runs on ``clk_core`` alone. It contains these units:

* Parser. Decodes the SMD and the fragment count, extracts destination
  address, VLAN ID and priority, and checks CRC and mCRC over 32 bits a cycle.
* Runt filter. An mPacket shorter than 64 bytes gets its verdict in the
  partition and takes no engine slot. The partition counts these and reports
  the count with its next event.
* Gate checker. Follows the port's gate schedule in real time from ``tod``,
  with the entries that the top streams ahead of it. After a configuration
  change or a time step it finds its place by a sequential remainder. The
  64-bit timestamp compares are split or precomputed, because one 64-bit
  compare and the window logic do not fit in 889 ps.
* Delay line. Carries every word, valid or not, and puts the verdict and
  trigger mark on the last word at the merge stage. It never waits for a late
  verdict. The timestamp travels in a small per-frame queue.
* Statistics. ``STAT_COUNTERS`` counters, read over the partition's register
  link.

The top contains these units:

* Clock generation. Root clock mux, divide counter, the two divider clock
  gates and the three reset synchronizers.
* Event collector (``clk_half``). Captures each partition's event and serves
  events oldest first, ties in port order.
* Lookup and state engine (``clk_half``). Two-choice hashing into the port's
  stream table, then a read-modify-write of the 128-bit stream state. It takes
  one event per two ``clk_half`` cycles in four stages: two tag reads, a state
  read and the write-back.
* Shaper model and trigger sequencer (``clk_qtr``). Credit for classes A and B
  of each port, and the four-level sequencer over the events' verdicts.
* Gate list streamers (``clk_half``). One per port, reading the operational
  list ahead of the partition's schedule pointer and swapping the lists at the
  change time.
* AXI4-Lite register block (``clk_half``) and capture-controller port
  (``clk_qtr``).

A frame's path through the block is therefore: partition (``clk_core``),
collector and engine (``clk_half``), shaper and sequencer (``clk_qtr``), a top
``clk_core`` register, and back into the partition to meet its last word.

Latency
-------

Every word spends 48 ``clk_core`` cycles in the block, counted from the edge at
which the partition's input register samples it to the edge at which the
capture buffer samples it. The rx pins feed the partition's input registers
directly, so the top has no rx register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - edge (word sampled at k)
   * - partition input register
     - 1
     - k
   * - delay line
     - 45
     - k+1 to k+45
   * - merge stage, verdict onto the last word
     - 1
     - k+46
   * - top tx register beside the east edge
     - 1
     - k+47
   * - capture buffer samples
     -
     - k+48
   * - total
     - 48
     -

The verdict must be back at the merge stage before the last word gets there.
Its worst path, counted in ``clk_core`` cycles from the last word at the rx
pins, is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - partition input register
     - 1
   * - CRC and mCRC result, event register
     - 4
   * - capture by the next ``clk_half`` edge
     - up to 2
   * - wait for an engine slot behind three other ports
     - up to 16
   * - two tag reads, state read and write-back (four ``clk_half`` stages)
     - 8
   * - wait for ``clk_qtr``, shaper idle and judge stages, sequencer
     - up to 12
   * - return to the partition and merge
     - 3
   * - total, against the merge stage at 46
     - 46

The engine wait is the case where all four ports' events are captured on the
same ``clk_half`` edge just after a slot has started. The last in port order
waits up to 4 cycles for the next slot and then 12 for the three ahead of it.
The shaper takes two ``clk_qtr`` stages, because the credit update did not fit
in one ``clk_qtr`` period (a multiply, a 43-bit add, a compare and a subtract
in series). This table, which rounds every wait up, then leaves no margin. By
construction the partition samples the verdict into its boundary register at
edge k+44 at the latest, where k is the edge that sampled the last word, and
k+44 is also the last edge from which the verdict reaches that word in the
merge stage at k+46. A verdict that the partition samples later gives the
frame ``path`` 3, and its sequence tag keeps it from being paired with the
next frame.

Event rate
----------

A minimum frame occupies 84 bytes of the wire: 64 frame bytes, 8 of preamble
and SMD and 12 of inter-frame gap. At 25 Gb/s that is 672 bits in 26.88 ns, or
30.24 ``clk_core`` cycles, which we round down to 30.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - line rate, one port
     - 25e9 / 672 = 37.20 M frames/s
   * - line rate, four ports (goal)
     - 148.8 events/us
   * - four ports of minimum frames
     - one event per 30 / 4 = 7.5 ``clk_core`` cycles
   * - engine
     - one event per 2 ``clk_half`` = 4 ``clk_core`` cycles
   * - engine load at line rate
     - 4 / 7.5 = 53%
   * - sustained workload, 30 cycles per frame (rounded down)
     - 4 / (30 x 0.889 ns) = 150 events/us

The testbench rounds the preamble and gap down to whole cycles, so the
sustained workload offers 150 events per microsecond against the goal of 148.8.
The word bus itself is faster than the line. A minimum mPacket is 17 words
(the SMD and 64 bytes), so even with no gaps four ports could offer one event
per 4.25 cycles, still below the engine's one per 4. The collector therefore
never holds more than one event per port. Runts cannot raise this rate because
they take no engine slot.

Clocks
------

``clk_core`` (889 ps) enters on the north edge from the analyzer PLL. A clock
mux at the root selects ``scan_clk`` (5000 ps) in scan mode. ``clk_half``
(1778 ps) and ``clk_qtr`` (3556 ps) are integrated clock gates on the root,
enabled every second and every fourth root cycle by a 2-bit divide counter, so
every divided edge is a root edge and all three clocks share one root. In scan
shift the gates are forced open and every flop sees ``scan_clk``. Every path
between the three functional clocks is timed as a synchronous path.

The divide counter never stops, because the AXI fabric and the capture
controller keep clocking their side through any reset. It is cleared to 0 only
in the first cycle in which the three resets are no longer all seen asserted,
which is where the first of them is seen released. From 0 the next
``clk_half`` edge is two root cycles away and the next ``clk_qtr`` edge four,
so a clear can lengthen a divided cycle but never shorten one, and
``half_phase`` and ``qtr_phase`` follow the counter through it.

The tree is budgeted by position. The root mux and the divider gates sit at the
die's middle latitude beside the top logic strip, and each partition's
``clk_core`` pin is at the middle of its east edge.

.. list-table::
   :header-rows: 1

   * - segment
     - ``clk_core``, partition leaves
     - ``clk_core``, top leaves
     - ``clk_half``, ``clk_qtr``
   * - pin to root mux
     - 150 ps
     - 150 ps
     - 150 ps
   * - divider gate
     -
     -
     - 45 ps
   * - root to the four partition pins, delay-matched
     - 150 ps
     -
     -
   * - tree to the leaves
     - 250 ps
     - 400 ps
     - 355 ps
   * - leaf arrival target
     - 550 ps
     - 550 ps
     - 550 ps
   * - limit
     - 600 ps
     - 600 ps
     - 715 ps

Every crossing flop, on either side, lands within 40 ps of 550 ps, so two
crossing flops differ by at most 80 ps. That leaves 20 ps of the 100 ps skew
limit for variation on the unshared branches, which is 5% of one 400 ps branch
(everything after the root mux is unshared). The 715 ps figure for the divided
clocks is a ceiling, not a target, and the 50 ps between the leaves and the 600
ps limit is the margin for the insertion delay of ``clk_core``.

As built, the register trees come from the tree builder, and the rest is
placed by ``flow/top_cts.tcl``. The root mux and both divider gates sit just
east of the partition column at the middle latitude. A buffer there feeds a
north and a south buffer, which feed one buffer beside each partition pin, so
the four pins see equal wires. The SRAMs get a feed of the same shape from
the ``clk_half`` gate, one row per port. Each of the top's ``clk_core`` tree,
the two gates, the partition feed and the SRAM feed then takes BUFx4f delay
buffers at its root until its mean arrival at SS is within 10 ps of the
latest, the partition feed counting the partition's own tree. Balancing is
done at SS. The partition's tree scales less from SS to FF than the top's
delay buffers do, so at FF the partition leaves arrive later than the top's
(run T3 measured it on the rx input paths).

Balancing on estimated wires drifts once the tree is routed. In run T3 the
``clk_half`` registers came out 50 ps late and the ``clk_core`` registers of
the top 30 ps late against the target. The routed ECO stage
(``flow/route_eco.tcl``) therefore measures every branch again on the
extracted wires at SS and takes out or adds delay buffers until each branch's
mean arrival is nearest 550 ps. The partition's own tree is counted as its mean
insertion behind the BUFx12f that feeds its pin at the top (227 ps at SS in
run P10), not behind the SDC's port driver, which gave 29 ps more.

The divided clocks need a tree of their own shape. Their registers fill the
logic strip, which is about 20 um wide and as tall as the die, and up to run
T10 the tree builder spread their leaves along it unevenly: the latest
``clk_half`` registers hung on a leaf whose input wire took 96 ps at SS, and
below every clock gate it built a subtree of about 100 ps, so a gate's clock
pin stood that far ahead of its registers. A gate whose enable comes from
``clk_core`` is a crossing endpoint, and these gates set the crossing skew
(108.6 ps in run T10). Since run T11 ``flow/top_clock.tcl`` builds the
divided clocks in three steps before the tree builder runs:

* Gate copies. Each clock gate of ``clk_half`` and ``clk_qtr`` is split by
  port band and then into clusters of at most 16 registers within a half
  perimeter of 30 um, and every cluster gets a copy of the gate (an ICGx4)
  placed among its registers, which it drives without a tree of its own. The
  copies share the enable and the test enable. A gated register then arrives
  one gate delay after its gate's clock pin, about 35 ps at SS.
* Trunk. A buffer beside the divider gate drives a north and a south buffer,
  each halfway between two port bands, and each of them a tap at the centre
  of its bands. The wires from the gate to every tap are therefore equal. The
  trunk cells are BUFx16f, because the tree builder skips a net that one of
  its own cells already drives (CTS-0105).
* Band trees. The tree builder builds a tree on each tap net alone
  (``clock_tree_synthesis -clk_nets``), so no leaf reaches across a band.

After the tree builder, the early bands get BUFx4f delay buffers ahead of
their tap until each band's mean is within 10 ps of the latest, and the
leaves more than 15 ps ahead of their clock's mean get delay buffers ahead
of their driver. The latter mostly evens out the gate delay between plain
and gated leaves. The branches from the root mux are then balanced as
before.

In run T11 the ``clk_half`` spread was 29.1 ps at the tree stage and 80.1
ps flat on the final layout, and the crossing skew to ``clk_core`` 39.9 ps
(108.6 ps in T10). What sets the ``clk_half`` figure now is the SRAM branch,
which is balanced on estimated wires, came out 33 ps early once routed, and
has no delay buffer for the routed ECO to lengthen. The trim stage still
gives the far registers of a slow leaf a copy of its driver, now a leaf
buffer or a gate copy (10 copies in T11).

Crossings
---------

Every ``clk_half`` and ``clk_qtr`` edge is also a ``clk_core`` edge, so a
crossing into or out of ``clk_core`` gets one ``clk_core`` period and a
crossing between ``clk_half`` and ``clk_qtr`` gets one ``clk_half`` period.
Sign-off times these paths with 5% early and late derates, so a crossing pays
5% of each 400 ps unshared branch on both sides (40 ps) on top of the 80 ps
skew window. We carry that in the setup budgets below rather than in the skew
figure. The flop cost is clock-to-output and setup of a plain flop at SS with
the derate, about 150 ps from the kit's Liberty.

.. list-table:: Setup budget at SS, in ps
   :header-rows: 1

   * - crossing
     - paths
     - window
     - uncertainty
     - skew
     - derate
     - flops
     - left for logic and wire
   * - ``clk_core`` to ``clk_half``
     - partition events, register replies, gate requests and swap requests
       into the top
     - 889
     - 53
     - 80
     - 40
     - 150
     - 566
   * - ``clk_half`` to ``clk_core``
     - gate entries, register accesses and ``gcl_ok`` into the top's
       ``clk_core`` registers
     - 889
     - 27
     - 80
     - 40
     - 150
     - 592
   * - ``clk_qtr`` to ``clk_core``
     - verdict and trigger mark into the top's return register
     - 889
     - 27
     - 80
     - 40
     - 150
     - 592
   * - ``clk_half`` to ``clk_qtr``
     - engine result into the shaper stage, register writes
     - 1778
     - 107
     - 80
     - 40
     - 150
     - 1401
   * - ``clk_qtr`` to ``clk_half``
     - register reads of shaper and sequencer state
     - 1778
     - 53
     - 80
     - 40
     - 150
     - 1455

No path from ``clk_core`` to ``clk_qtr`` is planned. It would have 889 ps with
107 ps of uncertainty, leaving 512 ps. On the partition's side of the first row
the signal leaves a ``clk_core`` register straight for the pin, within the half
cycle (444 ps) that a partition port path may use, and the top registers every
partition output before it goes further. Hold is checked on the shared edge,
where the capturing flop can be up to 80 ps plus 40 ps of derate late, so short
crossing paths get hold buffers.

Resets
------

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are asynchronous at the pins.
Each has a synchronizer in its own domain at the top, followed by two plain
registers of that domain, so reset assertion is synchronous and timed like any
other path. Flops behind it use synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. The core reset reaches each partition as ``rst_n``
and is pipelined inside it.

Each minimum length must cover every stage that the reset passes plus the
longest piece of work of that domain that is still in flight when it asserts.
The lengths are in cycles of the reset's own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - plain stages
     - what else must clear
     - sum
     - minimum
   * - ``rst_core_n``
     - 2
     - 2
     - partition reset pipeline (P), verdict round trip (46)
     - 50 + P
     - 64 ``clk_core``
   * - ``rst_half_n``
     - 2
     - 2
     - four engine stages, partition link handshake (up to 4)
     - 12
     - 16 ``clk_half``
   * - ``rst_qtr_n``
     - 2
     - 2
     - shaper and sequencer stages (2)
     - 6
     - 8 ``clk_qtr``

For ``rst_core_n`` the round trip is the point. A partition keeps sending
events until the reset has passed the stages in front of its flops, and the
last event's verdict can take 46 cycles to come back. Because 64 cycles cover
the stages and the round trip together, that verdict reaches a partition that
is still in reset and is dropped. This allows a partition reset pipeline (P) of
up to 14 stages, against the 3 that the partition has. For
``rst_half_n`` the handshake is one register request to a partition and its
held reply, so a reply in flight lands while the AXI block is still in reset.

A reset of one domain alone clears that domain and leaves the others running.
In short:

* ``rst_core_n`` empties the delay lines and the partition registers, so the
  gate schedule must be configured again. Events already in the engine finish,
  but their verdicts are dropped. SRAM contents are kept.
* ``rst_half_n`` drops events in the collector and the engine (those frames
  get ``path`` 3), returns the gate list selection to list A and clears
  ``gcl_ok``. The partitions report ``not_established`` until the next list
  swap and then search again.
* ``rst_qtr_n`` clears the shaper credits and the sequencer, and events in the
  ``clk_qtr`` stage are lost.

The AXI4-Lite slave accepts no transfer while any domain, or any partition's
reset pipeline, is in reset, and an outstanding partition access ends with
``SLVERR``. The exact outcome of each case is in the interface specification.

Floorplan
---------

The die is a rectangle 1.5 times as tall as wide. The four partitions form a
column along the west edge, port 0 at the north, so each rx bus enters its
partition straight from the pins. East of the column lies the top logic strip,
where the event, verdict and gate interfaces meet, then three SRAM columns, and
a narrow band of tx registers along the east edge. The tx buses cross the SRAM
columns on M6, the only east-west layer over the macros. AXI4-Lite,
capture-controller and clock pins are on the north edge, scan pins on the
south.

Partition size
~~~~~~~~~~~~~~

A partition is sized for 58% utilization of its final placed cells, with scan
flops, clock tree, repair and hold buffers included. Sizing it from the first
synthesis would end far above 58%. About 27% of the cells are flops, and each
scan flop (``SDFHx1``, 0.365 um2) is 0.073 um2 larger than a plain one
(``DFFHQNx1``, 0.292 um2). With a mean cell of about 0.137 um2 that adds 14% of
cell area. Repair and the clock tree add 8 to 24%.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - estimate
   * - synthesized cell area
     - 25,000 cells x 0.137 um2
     - 3,430 um2
   * - final placed cell area
     - synthesized x 1.14 x (1.08 to 1.24)
     - 1.23 to 1.41 times synthesized
   * - area at 58%
     - final / 0.58
     - 2.12 to 2.44 times synthesized
   * - partition outline, at 2.2 times
     - 2.2 x 3,430 um2
     - 7,550 um2, placed as 92 x 82 um

We take 2.2, which corresponds to 12% of repair and tree. The 0.137 um2 mean
is our estimate from the kit's cells. ``make synth`` gives the real area, and
the outline is recomputed from it with the same factor.

A partition has about 500 pins on its east edge (tx, events, verdicts, gate
entries, register link, ``tod`` and scan) and 104 on its west edge. On 82 um
of M4 at a 48 nm pitch, that is one pin per three or four tracks.

Die size
~~~~~~~~

The height comes from the partition column, with plain channels of 10 um
between the partitions (the specification allows 12 um). The partition height
of 82 um is chosen so that each port's band, one partition and one channel
(92 um), can hold its SRAMs beside it. That is an 84 um state bank in one
column, and a stream table bank and a gate list bank (42 um each) one above the
other in the next, 86.2 um with the 2.16 um gap that we keep between stacked
macros. A shorter partition would push the gate list banks into a fourth
column.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - height
     - 4 partitions x 82 + 3 channels x 10
     - 358
   * - width
     - 358 / 1.5
     - 238.7
   * - of which
     - partition column
     - 92
   * -
     - top logic strip
     - 61.5
   * -
     - 3 SRAM columns, each a 10 um pin-side channel and a 16.72 um macro
     - 80.2
   * -
     - tx register band
     - 5

The strip is wider than the top's 17,000 cells need (about 2,980 um2 placed,
near 14% of the strip). The die's height is held by the SRAM columns and its
width by the aspect ratio, so we keep the room for the hold buffers at the
crossings and the SRAM inputs. The same outline holds until the partition's
synthesized area passes about 5,000 um2. Beyond that the strip would have to be
filled above 58%, and the die must grow.

The flow recomputes both outlines from the synthesized area (``make
floorplan``). With the partition at 25,239 cells and 3991.5 um2 (run P3 in
``runs/``), the partition core is 3991.5 x 1.28 / 0.58 = 8808.9 um2. The flow
chooses the partition's width so that the whole die comes out 1.5 times as
tall as wide, and keeps each port's band tall enough for the 84 um state bank
with its gap. That gives a partition die of 120.96 x 76.68 um and a top die of
231.552 x 347.760 um, with 10 um channels, a 26.1 um logic strip and the three
SRAM columns (run T1). The partition is wider and flatter than the estimate
above, because its area came out 16% larger and the SRAM stacks, centred on
each partition with 1.08 um gaps, fit a 76.68 um partition.

Each ``rx`` port has a BUFx2 at the top, because sign-off wants a buffer at
every port and the partition's own input buffers sit inside a hardened
block. From run T6 each of these buffers drives two RVT BUFx2 before the
partition pin: the path from an ``rx`` pin into its partition is only the
buffer and a short wire, and at FF it missed hold by up to 4.8 ps in the
functional mode and 14.6 ps in shift in run T5, where the input delay is
placed at the registers' mean arrival and the partition's input register
sits on a late leaf. Those paths had at least 218 ps of setup to spare at
SS, and the two cells add about 30 ps at FF and 60 ps at SS. The buffers
and delay cells stand in a channel of rows between the die's west edge
and the partition column, at most nine to a row, each chain at its pin's
latitude so that pin, buffer and partition pin share one M4 track. The
channel is 8.208 um wide because its rows take their supply from the first
M5 strap pair of the core grid, which lies 6.7 um in from the core edge, and
the partition's halo lies beyond it. The channel moves the partitions east,
and the die grows by its width rather than narrowing the logic strip: with a
12 um strip the routing stage's wire buffers found no free rows. The top's
utilization target is therefore 38%, which sets the plan by width (die
243.216 x 365.040 um, strip 20 um, run T4).

Macros
~~~~~~

All 16 SRAMs are the kit's single-port macros on ``clk_half``, with their pins
on the left edge on M4. Each column has its own channel of 10 um on that side
for pin access and the hold buffers that SRAM inputs need, because the back of
the column to its west blocks M1 to M4. Each port's banks sit at its
partition's latitude, and the stream table and state banks are nearest the
engine.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
     - column
   * - ``u_ss[n]``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - stream state
     - 1 (next to the strip)
   * - ``u_st[n]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - stream table
     - 2
   * - ``u_gcl_a[n]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - gate control list
     - 2
   * - ``u_gcl_b[n]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - gate control list
     - 3

Column 1 stacks four 84 um banks and column 2 eight 42 um banks, 336 um of
macro in each. With the 2.16 um gaps, column 2 is 351.1 um tall, which leaves
6.9 um of the 358 um height for the edges.
The SRAM timing views are typical only, so they carry a 10% derate and every
figure that rests on them is an estimate.

Layers
~~~~~~

Signals use M1 to M5 in the partitions and M1 to M7 at the top. M8 and M9
carry only power.

Power grid
----------

Each partition has rails on M1 and M2 and straps on M5, which are its supply
pins. The top has an M8 and M9 mesh that drops through M7 and M6 to the
partitions' M5 straps, to its own M5 straps and to M5 straps over the SRAMs.
The mesh is fed under bump pads on a 50 um pitch, with a row of bumps over the
SRAM columns.

The static drop limit of 3% is shared between the levels, because a cell at
the end of a partition rail sees the top's drop and the partition's added.
Sign-off's ``ir`` check reads the drop at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - at 0.7 V
   * - partition
     - M5 straps to the M1 and M2 rails
     - 0.4%
     - 2.8 mV
   * - top
     - bumps through M9 and M8, down M7 and M6 to the M5 straps
     - 2.6%
     - 18.2 mV
   * - total
     -
     - 3.0%
     - 21.0 mV

The partition's share is small because its M5 straps are fed from the top mesh
directly above, so its current only runs along short rails. The top takes the
rest because the SRAM columns have the highest power density on the die. We
take each ``fakeram_256x64`` as 2 mW and each ``fakeram_256x128`` as 3.5 mW at
``clk_half``, 38 mW for all 16 (about 54 mA at 0.7 V).

.. list-table::
   :header-rows: 1

   * - area
     - power
     - area (um2)
     - density (W/mm2)
   * - one ``fakeram_256x64``
     - 2.0 mW
     - 702
     - 2.85
   * - one ``fakeram_256x128``
     - 3.5 mW
     - 1,404
     - 2.49
   * - column 1 with its channel
     - 14 mW
     - 9,566
     - 1.46
   * - column 2 with its channel
     - 16 mW
     - 9,566
     - 1.67
   * - column 3 with its channel
     - 8 mW
     - 9,566
     - 0.84

Over the macros themselves the density is 2.5 to 2.9 W/mm2. A grid fed only
at the die's ordinary bump sites would drop most over these columns, so the
row of bumps runs over them and feeds the straps there directly.

Flow timing
-----------

The flow must see the paths that sign-off judges, or its repair leaves them
alone. Every stage after the tree therefore reads its layout as sign-off
does: the parasitics first, then the SDC with ``clock_tree_built`` set, so
that each port delay counts from the register nearest the mean clock arrival
on real wires, then the parasitics again (``read_timing`` in
``flow/timing.tcl``). Wherever the flow times the shift mode itself, it reads
run-time copies of the kit's sequential views in which a clock gate passes
the clock with ``scan_en`` held at 1 (``scripts/gate_lib.awk``), as sign-off
does. With the kit's views no gated register was clocked in shift, and the
trim stage read a hold path 12.9 ps better than sign-off (run T10). ``make
mode-timing`` sets the flow's worst setup and hold of each mode and corner
beside sign-off's; on runs T10, P12 and T11 they agree within 0.01 ps.

A stage is redone when the content of its inputs or settings changes, and
fails if one of them changes while it runs. At a fixed thread count the
stages repeat exactly (run R1).

Estimates and measurements
--------------------------

The figures below are estimates until a run measures them. The make target
named in each row produces the figure.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - formula
     - measured by
   * - partition cells
     - 25,000
     - sized by ``STAT_COUNTERS``
     - ``make synth``
   * - top cells (own)
     - 17,000
     -
     - ``make synth``
   * - unique and placed cells
     - 42,000 and 117,000
     - 25,000 + 17,000 and 4 x 25,000 + 17,000
     - ``make synth``
   * - partition synthesized area
     - 3,430 um2
     - cells x 0.137 um2
     - ``make synth``
   * - partition placed utilization
     - 58%
     - 1.14 x 1.12 / 2.2
     - ``make place``, and on the final layout ``make signoff``
   * - clock insertion and crossing skew
     - 550 ps, within 40 ps at crossing flops
     - tree budget above
     - ``make signoff``
   * - crossing setup slack
     - as in the budget table
     - window less uncertainty, skew, derate and flops
     - ``make signoff``
   * - events per microsecond
     - 150
     - 4 / (30 x 0.889 ns)
     - ``make bench`` (run ``workload``)

RTL freeze
----------

The partition's RTL is frozen as of commit e20727d. Its last change repeated
the partition's final reset stage for each unit, because the single register
was the partition's worst routed path (run record
``runs/p5_p10_tsn_port_closure.rst``). The top's RTL is frozen as of commit
fd149d6, whose change mended two faults that failing tests showed
(``doc/release.rst``, release 1.0.3). Coverage by the bench stands at 99.1%
of lines and 98.2% of branches for the partition and 99.3% and 98.1% for the
top (sign-off in run C8), above the 90% that the freeze asks for, and CI
runs the coverage check on both levels. A later RTL change needs a reason
from a report, a review finding or a failing test.

