Iris-TSNT design review
=======================

The plan of Iris-TSNT was worked through case by case before any design work:
area and pins against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a concrete failing case and the plan was then fixed. Rows
R1 to R14 come from the first reading, rows S1 to S6 from a second reading of
the fixed plan, and rows T1 to T9 from a reading, given only the
requirements and the plan, of the plan's Scan chains section and mirroring
paragraph as changed at commit 3d1db53. The main line's flow and plan do not
carry that change yet (``runs/p13_p16_scan_order.rst``), so the rows name
what covers them once it returns. Run names are the testbench's ``+test=`` runs.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The first clock budget put partition ``clk_core`` leaves at 550 ps and
       divided-clock leaves at 695 ps (300 ps to the root, 45 ps of divider
       gate at SS, 350 ps of tree). The collector's ``clk_half`` flops then saw
       about 145 ps of skew against the partitions' event flops, above the
       100 ps limit before any OCV.
     - serious
     - Budget the tree by position: pin to root 150 ps, root to the partition
       pins 150 ps, trees of 250 to 400 ps. Every crossing flop lands at 550 ps
       within 40 ps, so crossings see at most 80 ps, with 20 ps left for
       variation on the unshared branches.
     - ``make clock-report`` (``scripts/clock_report.py``) on the flat
       layout at SS and FF, runs T3, T5, C1, T10 and T11 (the first to meet
       it, after the divided-clock trunk and gate copies)
   * - R2
     - Two events of port 0 two ``clk_half`` cycles apart (a four-port burst
       with port 0 served last, then its next minimum mPacket 17 cycles
       later) put a state write and a state read on one edge of the
       single-port ``u_ss[0]``, and one of them was lost. An AXI write to a
       stream's state between the engine's read and its write-back was
       overwritten with the old state plus one.
     - serious
     - The state is written back on the edge right after its read, and the
       engine takes one event per two ``clk_half`` cycles, so the next read
       follows the last write. AXI accesses to a port's table and state wait
       while an event of that port is in the engine, and the event's write
       goes first.
     - ``streams``, ``axi``
   * - R3
     - With time known only from first-word timestamps, a frame after a 10 ms
       idle gap (1 ms cycle, eight entries) needed at least 160 ``clk_half``
       cycles of entry streaming before its window was known, against about
       21 available. A base time in the past, a change time inside an idle gap
       and a time step back failed in the same way.
     - serious
     - ``tod_ns`` drives the schedule in real time. The partition finds its
       place once by a sequential remainder after a change or a time step,
       gives ``not_established`` meanwhile, and asks for the list swap at the
       change time.
     - ``gates``
   * - R4
     - With one probe into 256 entries, two of a port's streams share an index
       with a chance of 10% at 8 streams and 53% at 20. The second stream of
       such a pair could never be entered.
     - serious
     - Two-choice hashing (``h1`` and ``h2``), with both tags read in two
       ``clk_half`` cycles.
     - ``streams`` (two streams whose first indexes collide)
   * - R5
     - Runts and 8-byte fragments (10 cycles each at line rate) on three ports
       plus minimum frames on the fourth offered 0.33 events per cycle against
       the engine's 0.25. The backlog grew until verdicts missed the merge
       stage.
     - serious
     - mPackets under 64 bytes take no engine slot. The partition gives their
       verdict itself, counts them and reports the count with the next event.
     - ``runts``
   * - R6
     - During a core reset alone, the AXI block (reset only by ``rst_half_n``)
       accepted a statistics read that went to a partition in reset, and the
       read never completed. A verdict sent before a short core reset came back
       after it and could be paired with a new frame.
     - serious
     - AXI accepts no transfer while any domain, or any partition's reset
       pipeline, is in reset. The core reset's minimum length (64 cycles)
       covers the engine round trip, and verdicts carry a per-port sequence
       tag.
     - ``reset_core``, ``reset_all``
   * - R7
     - A divide counter held in reset froze the divider gate enables. A closed
       gate left ``cap_trigger`` and the AXI ready outputs at their pre-reset
       or unknown values, and an open gate ran ``clk_half`` at 889 ps into the
       first functional cycle.
     - serious
     - The counter never stops. It is cleared in one root cycle only, the
       first in which the three resets are no longer all seen asserted
       (see also S2).
     - Four-state reset simulation (``make xcheck``), resets together and
       in every release order
   * - R8
     - About 27% of a partition's cells are flops. Scan adds about 14% of cell
       area, and repair and the clock tree 8 to 24%, so a partition sized for
       58% at the first synthesis ends at 71 to 82%.
     - serious
     - Size each partition for 58% of its final placed cells, about 2.2 times
       the first synthesis' cell area.
     - Floorplan check in CI, ``make utilization`` on the final layout,
       runs P11, C1, T10, P12 and T11
   * - R9
     - The SRAMs draw 2.5 to 2.9 W/mm2 at their specified power. Scaling a
       drop of 2.7% at 1.6 W/mm2, on a grid fed once per bump at a 50 um
       pitch, gives about 3.5% over the SRAM columns, above the top's share of
       2.25% and above the whole 3%.
     - serious
     - Bumps on a 50 um pitch with a row over the SRAM columns, fed along the
       straps under each pad. The limit is split as 0.4% in the partition and
       2.6% at the top.
     - Sign-off's ``ir`` check at both levels, with the bumps of
       ``signoff/iris_tsnt_power.toml`` as sources at the top, runs P11, C1,
       T10, P12 and T11
   * - R10
     - The latency count included a top rx register, but the partitions sit on
       the west edge with no top cells between the pins and the partition, so
       words would leave after 47 cycles.
     - minor
     - The partition's input register is the first stage, and the top
       registers only the tx buses.
     - ``workload`` (latency figures)
   * - R11
     - Port 3 ending a frame one cycle before port 0 could reach the sequencer
       second under round-robin service. A level waiting for port 3 and then
       port 0 never advanced, and the order could not be specified.
     - minor
     - The collector serves events oldest first, ties in port order.
     - ``order``
   * - R12
     - At least three SRAM columns are needed. A second column's M4 pins on
       its left edge faced the back of the first, whose M1 to M4 are blocked,
       with no room for hold buffers. Over the macros only M6 runs east to
       west.
     - minor
     - Every column has its own pin-side channel of about 10 um, counted in
       the die width, and the tx buses cross on M6.
     - Floorplan check in CI (channels, pin sides, macro orientation),
       sign-off's routing check
   * - R13
     - With ``scan_en`` and ``scan_mode`` held by case analysis, OpenSTA passes
       no rising edge through an ASAP7 clock gate whose test enable is held at
       1. The flow would then time and repair no shift hold into ``clk_half``
       and ``clk_qtr`` flops, while sign-off times them. A chain link between
       domains sees up to 100 ps of skew plus OCV.
     - minor
     - The flow reads an SDC that leaves both pins free. Where the flow
       times the shift mode itself (the trim stage's shift pass, the flat
       timing, ``make mode-timing``), it reads run-time copies of the
       sequential views without the gate's condition
       (``scripts/gate_lib.awk``), as sign-off does. Without them the trim
       stage read a shift hold path of run T10 at +10.4 ps that sign-off
       read at -2.5 ps.
     - Sign-off's shift-mode hold at SS and FF; ``make mode-timing``
       against sign-off, runs T10 and T11
   * - R14
     - The collector's wait was undercounted. When four events are captured on
       one ``clk_half`` edge just after an engine slot has started, the last
       in port order waits up to 16 cycles.
     - minor
     - The latency table carries 16 cycles for the wait. With the shaper's
       second ``clk_qtr`` stage the verdict path totals 46 cycles against the
       merge stage at 46, and the RTL registers the verdict at k+44 against
       the merge at k+45.
     - ``workload`` and ``streams`` (four-port bursts, verdict checks)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A preempted frame would update its stream state once for each of its
       mPackets, counting one frame several times.
     - serious
     - One event per frame, sent at its final mPacket. Earlier mPackets get
       ``path`` 2 (continued). The event carries the address, VLAN ID,
       priority and timestamp of the first mPacket.
     - ``mixed``: a three-mPacket frame with express frames between, then
       the stream's state read back (frame count up by one)
   * - S2
     - Clearing the divide counter could give logic outside the block a short
       ``clk_half`` or ``clk_qtr`` cycle.
     - serious
     - The counter is cleared to 0. From 0 the next ``clk_half`` edge is two
       root cycles away and the next ``clk_qtr`` edge four, so a clear can
       only lengthen a divided cycle. ``half_phase`` and ``qtr_phase`` follow
       the counter.
     - ``reset_all``: all three resets together on each of the four counter
       phases with the phase checks on; ``make xcheck``
   * - S3
     - A core reset during an accepted partition register access would leave
       the access without a response and hang the AXI fabric.
     - serious
     - The access ends with ``SLVERR`` when the ready flag falls, and a reply
       that arrives later is discarded.
     - ``reset_core``: 34 partition accesses around the reset edge, each with
       exactly one response; a scratch copy without the ``SLVERR`` exit hung
       and failed the run
   * - S4
     - After a ``clk_half`` reset alone, the gate checker would go on with the
       wrong list or the wrong position in it.
     - serious
     - ``gcl_ok`` is cleared by ``rst_half_n`` and set again by the next list
       swap. While it is low the partition gives ``not_established``, and it
       searches its place again after the swap.
     - ``reset_half``: list B operational, ``rst_half_n`` alone, frames then
       ``not_established`` until a new change
   * - S5
     - An asynchronously asserted reset reaching flops with synchronous reset
       could arrive just before an SRAM write edge and write a wrong row.
     - serious
     - Each reset synchronizer is followed by two plain registers of its
       domain, so reset assertion is synchronous and timed. The minimum reset
       lengths include these two stages.
     - ``reset_half``: 58 resets around AXI and engine writes, then twelve
       known entries read back; sign-off timing of the reset paths (not yet
       run)
   * - S6
     - Shaper credit could depend on traffic at other ports, because events
       reach the shaper after a variable wait in the collector.
     - serious
     - Credit is computed from each frame's start timestamp and length, both
       carried in the event, never from the cycle of arrival.
     - ``shaper``: the same class A frames with and without bursts on the
       other ports, same verdicts

Third reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The chains are ordered at one corner, but hold is signed off at two. At
       the top the tree pass loads SS alone, so a hop ordered later-to-earlier
       at SS may run earlier-to-later at FF.
     - moderate
     - The partition orders at FF with both corners loaded. The top orders at
       SS, and each tree stage reports the hops whose capture is later at a
       loaded corner. The flow repairs shift-mode hold at both corners on every
       hop that still needs it.
     - Tree stage logs (``scan order:`` line); sign-off shift-mode hold at SS
       and FF and ``make mode-timing`` on the routed levels
   * - T2
     - Ordering leaf nets by their mean arrival guarantees no single hop: within
       a net, the nearest-neighbour walk can run from an early flop to a late
       one.
     - moderate
     - Accepted as a residual. Such hops see only one leaf net's spread, and the
       flow's hold repair covers them. The hold-cell count is measured after
       each run.
     - Hold cells by class on the routed partition (``make hold-classes``), run
       P15 and later
   * - T3
     - Each chain now starts on the latest leaf, right behind its scan input, so
       the boundary hop from the top into a partition's first flop sees the
       partition's latest clock.
     - moderate
     - Not changed by the restitch: port paths keep their budgets, and the flow
       repairs their hold in shift as before.
     - Sign-off shift-mode hold at both levels and the flat shift-mode timing
       (``make flat-timing``); not yet run on the restitched layout
   * - T4
     - Consecutive leaf nets follow arrival, not location, so some hops are long
       (tens of um in the partition, more along the top's strip).
     - moderate
     - The stage reports the total length of the hops. Ordering within arrival
       buckets by location is open.
     - Tree stage logs (``um of hops``); routing overflow and DRC of the routed
       run
   * - T5
     - The floorplan check reads the placement-time stitch, which the restitch
       replaces.
     - moderate
     - The plan now states what the check holds (complete chains, every scan
       flop on one) and that the restitch keeps both. The scan shift simulation
       traces the final chains.
     - ``make check-floorplan`` in CI; ``make signoff-scan`` on both final
       netlists
   * - T6
     - The plan did not say where in the flow the restitch runs, so buffers of
       placement repair could stay on old hops.
     - moderate
     - The plan now names the tree stage, after the tree and its delay buffers
       and before timing repair, and the script removes the buffers on old hops.
     - Tree stage logs (``hop buffers removed``)
   * - T7
     - The reason given for no lockup latch rested on what the scan shift
       simulation can trace.
     - minor
     - The plan now gives the design reason: every chain stays within one clock
       tree.
     - None needed
   * - T8
     - The restitch itself was not shown to repeat.
     - minor
     - The script walks the database in its stored order and breaks distance
       ties by that order, with no hash or address order.
     - Not yet run: a repeat of the tree stage with the restitch
   * - T9
     - The mirroring move leaves points open: whether macros can be flipped, the
       thread count, stale tree-stage figures, and how many repeats support one
       result.
     - minor
     - Macros and partitions are FIRM and not mirrored. THREADS is in every
       stage key. Route-stage timing is estimated after the mirroring. The
       repeats are counted in the run record.
     - ``runs/hold_cells_1_0_1.rst`` (R6); macro orientation by sign-off's
       ``macros`` check on the routed top
