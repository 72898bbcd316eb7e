Runs P13 to P16 and T14: scan order by clock leaf, measured margins, gate copies
================================================================================

``runs/hold_cells_1_0_1.rst`` traced 5,823 of the partition's 6,619 hold
cells to scan hops, stitched by location before the tree existed. Runs P13
to P16 rebuilt the partition from release 1.0.1's ``place.odb`` (the stages
up to placement are unchanged) at 8 threads, in the main build folder (P13
to P15) and in a scratch clone (P16).

P13: chains in leaf order
-------------------------

``flow/scan_order.tcl`` stitches the chains again in the tree stage, leaf
net by leaf net from the latest FF arrival to the earliest, with the same
ports and lengths (``doc/plan.rst``, Scan chains). The stage's own lines::

    scan order: 6885 hops, 612 between leaf nets, 391 with a later capture (worst 10.1 ps, fast/slow), 49417 um of hops, 10 hop buffers removed
    [INFO RSZ-0032] Inserted 693 hold buffers.        (release 1.0.1: 4969)

The tree stage also tried ``clock_tree_synthesis -balance_levels``. The tree
came out the same (801 buffers, the same insertion and spread at both
corners), so the option was dropped. P13 was stopped during routing, once
the margins below were measured.

P14: the tree margin from its measured error
--------------------------------------------

``HOLD_MARGIN`` went from 10 to 8 ps, the 99th percentile of the placement
estimate's error at FF on release 1.0.1 (``runs/hold_cells_1_0_1.rst``),
and the cells are mirrored at the start of the route stage. The tree stage
inserted 585 hold cells and the route stage 704 (1,594 in release 1.0.1).
The routed ECO's hold pass then left the partition below zero::

    eco_hold_before fast: setup WNS 222.7 TNS 0.0, hold WNS -2.0 TNS -2.0 ps
    eco_hold fast: setup WNS 220.8 TNS 0.0, hold WNS -2.4 TNS -2.6 ps
    final slow: setup WNS 9.0 TNS 0.0, hold WNS -3.7 TNS -3.7 ps

The worst path was ``rx_ts[27]`` to ``in_ts[27]``, an input port through the
input buffer and a 23.6 ps wire to a register whose clock arrives 31 ps after
the reference register's. It had more than 5 ps of slack before the hold
pass, which did not touch it, and lost at least 7.8 ps when its neighbours were
routed again after the repair.

P15: a second hold pass
-----------------------

The routed ECO now repairs hold twice (``ECO_PASSES = setup hold hold``).
The second pass found the same path at -2.1 ps, inserted 8 cells and ended
positive::

    eco_hold fast: setup WNS 226.5 TNS 0.0, hold WNS 4.2 TNS 0.0 ps
    final slow: setup WNS 12.3 TNS 0.0, hold WNS 12.7 TNS 0.0 ps

Sign-off on P15 passed every check but ``record``, whose rows hold release
1.0.1's figures::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 5184.3, recorded as 5467.8 (within 109)
            fail wire_length_um: 2.3475e+05, recorded as 1.9949e+05 (within 3.99e+03)
    SIGNOFF FAIL tsn_port (not signed off): 27 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0.1 (C4)
     - P15
   * - placed cells
     - 35,110
     - 30,011
   * - cell area (um2)
     - 5,467.8
     - 5,184.3
   * - hold cells (HB1xp67)
     - 6,619
     - 1,304
   * - wire (um)
     - 199,490
     - 234,747
   * - setup at SS (ps)
     - +13.2
     - +12.3
   * - hold at SS and FF (ps)
     - +11.5 and +8.6
     - +12.7 and +4.2
   * - power at the workload (mW)
     - 6.705
     - 6.742
   * - of it in the clock tree (mW)
     - 2.566
     - 2.592

Hold cells of P15 by class (``make hold-classes``), against release 1.0.1:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1
     - P15
   * - scan hop, one leaf net
     - 32
     - 167
   * - scan hop, two leaf nets
     - 5,791
     - 166
   * - register to register
     - 369
     - 577
   * - port
     - 427
     - 394

The scan hops' cells fell by 94% (5,823 to 333). The register-to-register
class grew by 208 cells. Most likely some of release 1.0.1's scan-hop cells
sat ahead of a flop's functional loads as well and served both paths; this
was not traced. The chains' hops are longer (49,417 um of hops by
placement), so the wire grew by 18% and the power at the workload rose by
0.5% despite 5,315 fewer hold cells. The clock tree is release 1.0.1's and
still draws 2.59 mW.

P16: clock gates beside their registers
---------------------------------------

P16 built the partition's clock the way the top builds its divided clocks
(``flow/top_clock.tcl``): every clock gate copied for each 16 of its
registers within a half perimeter of 30 um (an ICGx4 beside them, driving
them without a tree), the tree builder on the root net alone, and the leaves
more than 15 ps ahead of the mean at SS padded with BUFx4f delay buffers.
At the tree stage:

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - P15
     - P16
   * - clock buffers
     - 801 BUFx12f and 25 delay buffers
     - 249 BUFx12f and 30 delay buffers, 473 gate copies
   * - insertion at SS, mean (ps)
     - 248.4
     - 208.1
   * - spread at SS and FF (ps)
     - 47.7 and 32.2
     - 32.6 and 20.5
   * - hold cells, tree and global route
     - 585 and 704
     - 261 and 442

The gate copies' clock pins are one gate delay ahead of their registers, so
the enable paths' clock-gating checks lost that much, and the routed ECO
left setup at -17.2 ps::

    eco_setup slow: setup WNS -17.2 TNS -354.8, hold WNS 15.9 TNS 0.0 ps
    Endpoint: clkgate_42173_17 (rising clock gating-check end-point clocked by clk_core)   -16.01

The final SLVT swap closed it, and the second hold pass ended at +8.1 ps at
FF::

    final slow: setup WNS 8.9 TNS 0.0, hold WNS 13.5 TNS 0.0 ps

Sign-off's power check on P16 (``--only power,slack,clocks,electrical,routing``,
all passed) read 8.640 mW at the workload, 4.483 mW of it in the clock tree,
against P15's 6.742 and 2.592 mW. Every gate copy's clock pin now sees the
free-running clock, 473 of them where the 117 gates of P15 stood at the top
of their subtrees, and the subtree buffers below those gates toggle only
while their gate is open. Copying the gates beside their registers thus
trades 1.9 mW of clock power for 40 ps of insertion and a third of the skew,
and was not adopted. A tree that keeps each gate at the head of its
registers and trims the buffers below it is the next attempt.

T14: the top on P15
-------------------

T14 built the top at commit 3d1db53 on P15's views, with its own chains
stitched again in leaf order at SS and the mirroring moved to the route
stage. Against release 1.0.1 (C4)::

    scan order: 4405 hops, 333 between leaf nets, 89 with a later capture (worst 1.4 ps, slow), 31519 um of hops, 12 hop buffers removed
    [INFO RSZ-0032] Inserted 280 hold buffers.     (tree pass at SS; C4: 389)
    [INFO RSZ-0032] Inserted 1022 hold buffers.    (hold pass at FF; C4: 2458)
    [INFO RSZ-0032] Inserted 19 hold buffers.      (global route)
    eco_hold fast: setup WNS 263.5 TNS 0.0, hold WNS -13.9 TNS -75.4 ps     (C4: -6.8)
    trim_slow_before slow: setup WNS -43.1 TNS -394.2, hold WNS -20.4 TNS -67.3 ps

The trim stage's first detailed route then stopped::

    [ERROR DRT-1231] Pin slope_write\[2\]$_SDFF_PN0_/SI does not have access point
    Error: route_trim.tcl, 292 DRT-1231

This is the router's known stop on a routed database, on a pin whose net
the ECO did not touch; the trim stage has no retry that destroys such a
net's wires and routes again. Neither the retry nor the rest of T14 could be
run before this record was written, so the top with the new chains has no
sign-off yet. Because of that, the flow on the main line is release 1.0.1's
again. Commit 3d1db53 holds the changes of P15 and T14 (``flow/scan_order.tcl``,
the mirroring in the route stages, ``HOLD_MARGIN`` of 8 ps and the second
hold pass in ``flow/tsn_port.mk``, and the plan's Scan chains section) for
the next run, which needs the DRT-1231 retry in ``flow/route_trim.tcl``.

Not run: a whole sign-off on P16, a repeat of P15, and the flat timing of P15 with
a top built on it.
