Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
the specification's uncertainty. Placed runs use ideal clocks; run P4 has its
clock tree and extracted parasitics, as have later routed runs. Hold is at
the fast corner. Overflow is
global routing's, DRC the router's and sign-off's. Area is the placed standard-cell area; at the top it
includes the four partitions and the 16 SRAMs as blocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - ``tsn_port``
     - RTL of d1c820f, first flow
     - detailed placement
     - -125.8
     - -3001.9
     - not recorded
     - not routed
     - not routed
     - 4369.9
   * - P2
     - ``tsn_port``
     - bfb443d, 4 threads
     - detailed placement
     - +1.4
     - 0
     - not recorded
     - not routed
     - not routed
     - 4813.1
   * - P3
     - ``tsn_port``
     - fa7b410, 8 threads
     - detailed placement
     - +3.1
     - 0
     - +5.6
     - not routed
     - not routed
     - 4820.7
   * - P4
     - ``tsn_port``
     - d83fff2, 8 threads
     - routed, GDS, views, whole sign-off run
     - +22.1
     - 0
     - +2.9 (FF, sign-off)
     - 0
     - 0
     - 5438.5
   * - P5
     - ``tsn_port``
     - scripts of c442c94, 8 threads
     - routed, GDS
     - +17.8
     - 0
     - -3.7
     - 0
     - 0
     - 5516.2
   * - P6
     - ``tsn_port``
     - scripts of c442c94 with HB1xp67 hold cells, 8 threads
     - routed, GDS
     - -7.5
     - -7.5
     - +6.9
     - 0
     - 0
     - 5626.1
   * - P7
     - ``tsn_port``
     - P6 and the SLVT swap stage of e20727d
     - routed, swapped, whole sign-off run
     - +2.7
     - 0
     - +8.9 (FF, sign-off)
     - 0
     - 0
     - 5589.7
   * - P9
     - ``tsn_port``
     - growth 1.41 and the new clock pin, 8 threads
     - routed, swapped
     - -15.0
     - -15.0
     - +5.3
     - 0
     - 0
     - 5495.7
   * - P10
     - ``tsn_port``
     - e20727d, 8 threads
     - routed, views, whole sign-off run
     - +1.2
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - 5445.9
   * - P11
     - ``tsn_port``
     - a30cc2c, 8 threads
     - routed ECO, views, whole sign-off run
     - +18.7
     - 0
     - +8.4 (SS, sign-off)
     - 0
     - 0
     - 5464.8
   * - T1
     - ``iris_tsnt``
     - scripts of 3effba5 with 26.67 ps of ``clk_core`` uncertainty, 8 threads
     - detailed placement
     - +5.8
     - 0
     - not recorded
     - not routed
     - not routed
     - 55307.8
   * - T2
     - ``iris_tsnt``
     - fa7b410, 8 threads
     - detailed placement
     - +5.7
     - 0
     - +13.6
     - not routed
     - not routed
     - 55307.8
   * - T3
     - ``iris_tsnt``
     - 41caa32 with the P10 partition, 8 threads
     - routed, GDS, views, whole sign-off run
     - -49.1 (flat)
     - -649.7 (flat)
     - -13.9 (FF, flat)
     - 0 after 4 extra iterations
     - 0
     - 59552.6
   * - T4
     - ``iris_tsnt``
     - a30cc2c with the P11 partition, 8 threads
     - routed ECO, GDS, views, whole sign-off run
     - -84.5 (flat)
     - -376.0 (flat)
     - +0.4 (FF, flat)
     - 0
     - 0
     - 59650.5
   * - T5
     - ``iris_tsnt``
     - T4 with the scan pin nets repairable and the AXI shift hold constraints, 8 threads
     - routed ECO, GDS, views, whole sign-off run
     - +13.8 (flat)
     - 0 (flat)
     - -2.8 (FF, flat)
     - 0
     - 0
     - 59671.7
   * - C1
     - both
     - 6762957, ``make signoff`` in a clean clone, 8 threads
     - both levels to GDS and views, whole sign-off runs, every check
     - +18.7 (top, flat)
     - 0 (flat)
     - -3.5 (FF, flat)
     - 0
     - 0
     - 59668.6
   * - T6
     - ``iris_tsnt``
     - 8bad46d, 8 threads
     - routed ECO, trim with a full new route, GDS, views, whole sign-off run
     - +10.8 (sign-off)
     - 0
     - -8.6 (SS, shift, sign-off)
     - 0
     - 0
     - not recorded
   * - T7
     - ``iris_tsnt``
     - b00fb72, 8 threads, from T6's routed ECO
     - trim routing only the changed nets, GDS, views, whole sign-off run
     - +7.1 (flat)
     - 0 (flat)
     - -3.2 (FF, flat)
     - 0
     - 0
     - 59736.8
   * - T8
     - ``iris_tsnt``
     - 5e8c4d2, 8 threads, from T6's routed ECO
     - trim stopped: router exception after 18 violations
     - not routed
     - not routed
     - not routed
     - 0
     - 18
     - not recorded
   * - T9
     - ``iris_tsnt``
     - fdeb3e4, 8 threads, from T6's routed ECO
     - trim, GDS, views, whole sign-off run
     - +3.0 (flat)
     - 0 (flat)
     - +1.2 (FF, flat)
     - 0
     - 0
     - not recorded
   * - T10
     - ``iris_tsnt``
     - b6f251b, 8 threads, from T6's routed ECO
     - trim with a shift-mode hold pass, GDS, views, whole sign-off run
     - +3.0 (flat)
     - 0 (flat)
     - +5.7 (FF, flat)
     - 0
     - 0
     - 59738.0
   * - R1
     - ``iris_tsnt``
     - 245a554 in a fresh clone, 8 threads, T10's partition
     - the top's stages from ``macros`` to ``abstract`` again, compared with T10's
     - identical to T10
     - identical to T10
     - identical to T10
     - 0
     - 0
     - identical to T10
   * - P12
     - ``tsn_port``
     - 307cdbc and 28ecf09, 8 threads
     - tree to views again, whole sign-off run
     - +13.2 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 5467.8
   * - T11
     - ``iris_tsnt``
     - 307cdbc to 28ecf09, 8 threads, on P12
     - divided-clock trunk and gate copies, GDS, views, whole sign-off run
     - +5.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 59677.3
   * - C2
     - both
     - fa2338a, ``make signoff`` in a fresh clone with an empty build folder,
       8 threads; release 1.0
     - both levels to GDS and views, whole sign-off runs (also with
       ``--release``), every check, hand-off views; byte-identical to P12 and
       T11 at every stage
     - +13.2 (partition), +5.8 (top, sign-off)
     - 0
     - +8.6 (partition), +7.6 (top, FF, sign-off)
     - 0
     - 0
     - 5467.8 (partition), 59677.3 (top)
   * - C3
     - both
     - 6e98b72 (v1.0), ``make signoff`` in a fresh clone on a second
       machine of the same kind, 8 threads; **failed** (flat timing)
     - as C2; the partition equal to C2 in every sign-off figure, the top
       different from the ``eco`` stage on
     - +13.2 (partition), +4.2 (top, sign-off), **-1.1** (top, flat)
     - 0 (sign-off)
     - +10.0 (top, FF, sign-off), +1.6 (top, SS, flat)
     - 0
     - 0
     - not reported
   * - T12
     - ``iris_tsnt``
     - 52a14e9 and 12264d9, 8 threads, on P12 (main build folder)
     - the top rebuilt from synthesis with the partitions' early derate, the
       scan input budget and the 10 ps trim and final margins; checks and a
       whole sign-off run of the top
     - +23.1 (sign-off), +13.2 (flat)
     - 0
     - +10.0 (FF, sign-off), +4.0 (SS, flat)
     - 0
     - 0
     - 59685.0
   * - R2
     - ``iris_tsnt``
     - 6e98b72 in a second clone, 8 threads, C2's ``cts.odb``
     - the ``route`` stage again
     - identical to C2
     - identical to C2
     - identical to C2
     - 0
     - 0
     - identical to C2
   * - R3
     - ``iris_tsnt``
     - as R2, in a third clone at another path with a cut-down environment,
       side by side with R2
     - the ``route`` stage again
     - identical to C2
     - identical to C2
     - identical to C2
     - 0
     - 0
     - identical to C2
   * - R4
     - ``iris_tsnt``
     - C2's ``route.odb``, in the usual and in a cut-down environment
     - extraction only
     - SPEF identical apart from the date line
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - R5
     - ``iris_tsnt``
     - 12264d9 in a fourth clone, 8 threads, T12's ``place.odb``
     - the ``cts`` stage again
     - identical to C4 (not to T12)
     - identical to C4
     - identical to C4
     - not routed
     - not routed
     - identical to C4
   * - T13
     - ``iris_tsnt``
     - 8561bfd in a fifth clone, 8 threads, C4's ``place.odb``
     - the top's stages from ``cts`` again; stopped in ``trim``
     - identical to T12 (not to C4) through ``eco``
     - identical to T12
     - identical to T12
     - 0
     - 0
     - not reached
   * - C4
     - both
     - 12264d9, ``make signoff`` in a fresh clone with an empty build folder,
       8 threads; release 1.0.1
     - both levels to GDS and views, whole sign-off runs (also with
       ``--release``), every check, hand-off views; the partition
       byte-identical to C2, the top different from T12 from ``cts`` on
     - +13.2 (partition), +13.4 (top, sign-off), +13.2 (flat)
     - 0
     - +8.6 (partition), +10.1 (top, FF, sign-off), +8.8 (FF, flat)
     - 0
     - 0
     - 5467.8 (partition), 59687.7 (top)
   * - C5
     - both
     - a1c51d9, ``make signoff`` in a fresh clone on a second machine of the
       same kind, empty build folder, 8 threads; figures as reported from
       there
     - both levels to GDS and views, whole sign-off runs, every check; the
       top's tree stage mirrored 9,021 cells, as in C4
     - equal to C4
     - 0
     - equal to C4
     - not reported
     - none at sign-off
     - top sign-off cell area 4,464.5 um2, as C4
   * - R6
     - ``iris_tsnt``
     - a1c51d9 in a scratch clone, 8 threads, C4's ``place.odb``
     - the tree pass of ``cts`` 12 times, and ``optimize_mirroring`` alone 16
       times on the database saved before it
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - P13
     - ``tsn_port``
     - chains stitched again after the tree, 8 threads
     - stopped in ``route``
     - +16.3 (tree stage)
     - 0
     - +8.0 (FF, tree stage)
     - not reached
     - not reached
     - not reached
   * - P14
     - ``tsn_port``
     - P13 with a tree hold margin of 8 ps, mirroring at the start of routing
     - GDS and views
     - +9.0
     - 0
     - -2.4 (FF), -3.7 (SS)
     - 0
     - 0
     - not recorded
   * - P15
     - ``tsn_port``
     - 3d1db53: P14 with a second routed hold pass
     - GDS and views, sign-off (all but ``record`` passed)
     - +12.3
     - 0
     - +4.2 (FF), +12.7 (SS)
     - 0
     - 0
     - 5184.3
   * - P16
     - ``tsn_port``
     - P15 with clock gates copied beside their registers, scratch clone
     - GDS and views; power, slack, clocks, electrical and routing checks
     - +8.9
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - not recorded
   * - T14
     - ``iris_tsnt``
     - 3d1db53 on P15's views, chains stitched again after the tree
     - stopped in ``trim`` (DRT-1231)
     - -43.1 (before trim)
     - -394.2
     - -13.9 (FF, after ``eco``)
     - 0
     - not reached
     - not recorded
   * - T15
     - ``iris_tsnt``
     - 938bc3b (mended RTL and shift-mode derate), fresh clone, 8 threads
     - sign-off: structure, electrical and clocks failed; flat shift hold and
       ``clk_core`` skew missed
     - +19.6
     - 0
     - +9.3 (FF)
     - 0
     - none
     - 4513.0
   * - C6
     - both
     - e47f076 in T15's clone (partition from b490496), the top's trim stage
       and the stages after it built again, 8 threads
     - both levels to GDS and views, whole sign-off runs, every check;
       release 1.0.2
     - +17.3 (flat +5.3)
     - 0
     - +9.4 (FF; flat +8.8)
     - 0
     - none at sign-off
     - 4518.7
   * - C7
     - both
     - 1a08b6d in C6's clone, the top's trim stage and the stages after it
       built again, 8 threads
     - both levels to GDS and views, whole sign-off runs, every check and
       the hand-off checks; release 1.0.2
     - +10.5 (flat +5.3)
     - 0
     - +9.3 (FF; flat +8.8)
     - 0
     - none at sign-off
     - 4518.9
   * - C8
     - both
     - fd149d6 to d24192b in a fresh clone with C7's partition stages, the
       top from synthesis on the mended RTL, 8 threads
     - both levels to GDS and views, release-bar sign-off runs, every check
       and the hand-off checks; release 1.0.3 (four-state check open in
       the run, passed with the corrected bench at 38bb4e9)
     - +11.4 (flat +11.4)
     - 0
     - +10.1 (FF; flat +8.8)
     - 0
     - none at sign-off
     - 4506.0

The top's routed runs give the flat timing's setup and hold, with both
netlists and their SPEF, at SS for setup and FF for hold. T4's setup misses
are the scan output paths, which T5's functional SDC gives 5% outside.

``signoff.csv`` is written by ``signoff run ... --record``. The partition's
rows come from a ``--record`` run on C6 and the top's from one on C8, whose
whole sign-off runs read ``SIGNOFF PASS`` and passed that comparison
against the rows that the file held before. A whole run compares its main figures with
them.

Records:

* ``first_synthesis.rst``: the first partition synthesis and the choice of
  ``STAT_COUNTERS``.
* ``p1_tsn_port_place.rst``: the partition's ripple carries and the fix (P1 to
  P2 and P3).
* ``p4_tsn_port_route.rst``: the partition's clock tree, routing and first
  whole sign-off run (P4).
* ``t1_iris_tsnt_place.rst``: the top's first placement with the partition as
  a block (T1), and the shaper and engine stages that were split before it.
* ``p5_p10_tsn_port_closure.rst``: the partition's IR drop, sizing, hold
  cells, SLVT swap stage and repeated reset stage (P5 to P10).
* ``t3_iris_tsnt_route.rst``: the top's clock tree, routing, GDS and first
  whole sign-off run (T3).
* ``p11_tsn_port_eco.rst``: the routed ECO stage and the partition's first
  ``SIGNOFF PASS`` (P11).
* ``t4_t5_iris_tsnt_eco.rst``: the top's rx port buffers, scan chains by
  clock tree, bump plan and mesh, routed clock balance and sign-off runs (T4
  and T5).
* ``t6_t10_iris_tsnt_trim.rst``: the first ``make signoff`` from a clean
  checkout (C1), the ``rx`` hold delay cells and the routed trim stage (T6
  to T10).
* ``p12_t11_correlation_clock_tree.rst``: the top built twice at one commit
  (R1), the correlation between the flow's timing and sign-off's, and the
  divided-clock trunk with clock gate copies (P12, T11).
* ``c2_release.rst``: the release run, ``make signoff`` from a fresh clone
  (C2), its stage-by-stage comparison with P12 and T11, the release
  sign-off runs, the hand-off views and the corrected Liberty comparison.
* ``c4_release.rst``: the release run of release 1.0.1 (C4), its comparison
  with C2 and T12, the release sign-off runs and the hand-off views.
* ``hold_cells_1_0_1.rst``: release 1.0.1's hold cells by path and cause,
  the error of the flow's wire estimates, and the tree stage's mirroring
  repeats (R6).
* ``p13_p16_scan_order.rst``: the chains stitched again in leaf order, the
  measured tree margin, the second hold pass and the gate copies (P13 to
  P16), and the top built on them (T14).
* ``mutants_1_0_1.rst``: the eight mutants that survived at release 1.0.1,
  the cases that kill five of them, and why three remain.
* ``byte_counter_carries.rst``: the runs in which each port's byte counter
  carries twice with no write between, and the counter fault that only they
  show.
* ``c6_release.rst``: the first build of release 1.0.2 (C6), the top's
  first build on the mended RTL (T15), what failed there and the trim
  stage's repairs.
* ``c7_release.rst``: release 1.0.2 as handed off (C7): C6 with the top's
  trim stage built again to give ``half_phase`` a buffer beside its pin,
  and the hand-off comparison that then passed.
* ``c8_release.rst``: release 1.0.3 (C8): the top laid out from synthesis
  on the mended RTL, the trim stage's new routing session after DRT-1231,
  and the ``clock_late`` stage for the late ``clk_core`` leaves.
* ``c5_second_machine.rst``: release 1.0.1 built on a second machine (C5),
  with the figures reported from there beside C4's.
* ``c3_second_machine.rst``: release 1.0 built on a second machine (C3),
  where its top parts from C2, the repeat runs of the route stage, the
  extraction and the clock tree stage on this machine (R2 to R5), and what
  changed for release 1.0.1.

Pictures: ``tsn_port_place.png`` (P3) and ``iris_tsnt_place.png`` (T1),
made by ``make image``; ``iris_tsnt_units.png``, ``iris_tsnt_clock.png``,
``iris_tsnt_small.png`` (C8), ``tsn_port_units.png`` and
``tsn_port_clock.png`` (C8, byte for byte those of P12, C4, C6 and C7), copies of what ``make images`` writes from the
final DEF files: standard cells coloured by unit (cells without a unit in
their name take the unit of their nearest named neighbours in the netlist),
macros and partitions as named outlines, and each clock net as a star from
its driver to its loads, coloured by domain. Port 0 is at the north.
