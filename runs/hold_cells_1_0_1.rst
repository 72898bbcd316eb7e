Hold cells of release 1.0.1, and what the tree stage repeats
============================================================

Release 1.0.1 (run C4) places 35,110 cells in the partition for 25,276
synthesized, and 6,619 of them are hold cells (HB1xp67). The top holds 3,105
more of its own. Before changing the clock tree or the scan order, we
classified every hold cell of C4's routed levels by the path it repairs and
by what made it needed, and measured how far the flow's wire estimates read
hold from the extracted result. The tables below were made by ``make
hold-classes`` and ``make hold-estimate`` (``scripts/hold_classes.tcl`` and
``.py``, ``scripts/hold_estimate.tcl`` and ``.py``) on C4's ``final.odb`` and
``final.spef``, read as the flow reads them, one corner a session.

How a cell is classified
------------------------

Each hold cell is traced forward through hold cells, buffers and inverters
to the pins it delays, and the worst hold path to those pins is taken at SS
and at FF. The corner where the path would be worst without its hold cells
decides. The path class comes from its ends: an SI pin fed from a flop on
the same leaf clock net or on another, a functional register pair, a port or
partition pin, an SRAM input, or two clocks of different frequency
(``crossing``). The cause is the first of these terms that, added in this
order, puts the path without its hold cells below zero: the library hold
time, the skew (capture clock net of pessimism removal, less launch clock),
the specification's 8 ps uncertainty, and otherwise the flow's own margin.
Under ``port or partition pin`` the skew column gives the capture clock's
latency, because a port launches at zero with its input delay in the data.

At the top, a path search through some cells does not end (their fan-in
reaches a clock select), so a cell whose loads are no timing endpoints is
counted under ``no path`` there. The partition searches through such cells.

The partition (C4)
------------------

.. list-table::
   :header-rows: 1

   * - class
     - skew
     - uncertainty
     - flow margin
     - total
     - mean skew (ps)
   * - scan hop, one leaf net
     - 0
     - 0
     - 32
     - 32
     - 0.8
   * - scan hop, two leaf nets
     - 1,658
     - 1,649
     - 2,484
     - 5,791
     - 21.8
   * - register to register
     - 20
     - 73
     - 276
     - 369
     - 25.6
   * - port
     - 215
     - 67
     - 145
     - 427
     - 229.8

No cell was needed for the library hold time alone. 5,683 cells are decided
at FF and 936 at SS. Scan hops between leaf nets hold 87% of the cells: the
chains are stitched by location before the tree exists, so a hop often
joins two leaf nets whose clocks differ by tens of ps (21.8 ps on average,
the later one capturing), and 43% of those cells were needed only for the
flow's margin.

The top (C4)
------------

.. list-table::
   :header-rows: 1

   * - class
     - hold time
     - skew
     - uncertainty
     - flow margin
     - total
     - mean skew (ps)
   * - scan hop, one leaf net
     - 0
     - 0
     - 0
     - 106
     - 106
     - 0.9
   * - scan hop, two leaf nets
     - 0
     - 181
     - 204
     - 1,379
     - 1,764
     - 10.3
   * - register to register
     - 0
     - 8
     - 1
     - 59
     - 68
     - 13.0
   * - port or partition pin
     - 0
     - 54
     - 32
     - 181
     - 267
     - 448.8
   * - SRAM input
     - 8
     - 0
     - 0
     - 44
     - 52
     - -10.2
   * - crossing
     - 0
     - 466
     - 113
     - 82
     - 661
     - 44.1
   * - no path
     -
     -
     -
     -
     - 187
     -

2,768 cells are decided at FF and 150 at SS. Scan hops are again the largest
class (1,870 cells), most of them kept for the margin alone. Crossings come
next: their capture clock is 44 ps later on average. Only 8 SRAM input cells
were needed for the SRAM's 50 ps hold time itself.

The flow's margins against its estimates
----------------------------------------

For every register data pin whose extracted hold slack is under 30 ps, the
slack on the placement estimate and on the global-route estimate was set
against the extracted slack (positive: the estimate reads better):

.. list-table::
   :header-rows: 1

   * - level, corner
     - pins
     - placement, 99th percentile (ps)
     - global route, 99th percentile (ps)
     - margins of 1.0.1 (ps)
   * - partition, FF
     - 8,511
     - 7.7
     - 15.1
     - 10 (tree), 15 (global route)
   * - partition, SS
     - 13
     - 19.6
     - 5.7
     - as at FF
   * - top, FF
     - 5,049
     - 19.9
     - 34.8
     - 15 (tree), 20 (global route)

The partition's 99th percentiles at FF, where hold binds, are 7.7 and 15.1
ps. Flat timing on C4 read the worst hold inside a partition at FF as
+8.8 ps against the partition's own +8.6 ps, so the hierarchy costs the
partition nothing that a margin must cover. Runs P14 and P15 therefore set
the partition's tree margin (``HOLD_MARGIN``) to 8 ps and kept its
global-route margin at 15 ps (``runs/p13_p16_scan_order.rst``). The top's
estimates are further off (19.9 and 34.8 ps), and its margins were not
changed.

What the tree stage repeats
---------------------------

From equal inputs the top's tree stage mirrored 9,021 or 9,022 cells
(``runs/c3_second_machine.rst``). We repeated the stage's tree pass from
C4's ``place.odb`` in a scratch clone of a1c51d9 at 8 threads (runs R6):

.. list-table::
   :header-rows: 1

   * - runs
     - condition
     - mirrored
   * - 4
     - as in the flow
     - 9,021 twice, 9,022 twice
   * - 4
     - address-space randomization off (``setarch -R``)
     - 9,022 three times, 9,021 once
   * - 4
     - the database saved just before ``optimize_mirroring``, three runs as
       in the flow and one with ``setarch -R``
     - 9,022 in the three, 9,021 in the fourth; the four saved databases
       byte-identical (sha256 ``bf363642cf029a6b...``)
   * - 16
     - ``optimize_mirroring`` alone in a fresh session on that saved
       database: 6 as in the flow, 6 with ``setarch -R``, 4 at one thread
     - 9,021 every time, one database (``296d89eee3303f1c...``)

So everything up to the mirroring repeats, memory layout does not decide the
outcome, and the mirroring repeats when it runs in a session of its own on
the saved database. The variation lies in state that the session keeps from
its earlier detailed placements. Runs P14 to P16 and T14 mirror at the start
of the route stage instead, in a fresh session, at both levels (commit
3d1db53; the main line's flow is still release 1.0.1's). The place stage
mirrors in its own session too; its databases have been byte-identical in
every build so far (T12, C4, C5).

Not done here: a repeat of whole builds with the change, and the same
experiment on a second machine.
