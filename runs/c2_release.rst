Release run C2
==============

Run C2 is release 1.0: ``make signoff`` in a fresh clone of commit fa2338a
with an empty build folder, at the Makefile's pinned thread count of 8, on a
machine with 15 cores. It started at 11:16:48 UTC on 2026-12-26 and ended at
14:28:14 UTC, 3 h 11 min, with exit status 0. Afterwards the clone was
brought to the commit of the corrected Liberty comparison (3a52917), which
changes no stage input, for the release sign-off runs and ``make handoff``.

Repeatability
-------------

Every stage result of both levels was compared with the main build folder,
where runs P12 (partition) and T11 (top) had been built stage by stage:

.. list-table::
   :header-rows: 1

   * - files
     - compared
     - result
   * - every stage database (``.odb``) of both levels, the final netlists,
       DEF and GDS files, the abstract LEF and the Liberty views at SS, TT
       and FF
     - 52 files, byte for byte
     - identical
   * - the fill and final SPEF files of both levels
     - without the ``*DATE`` line
     - identical
   * - the figures of both whole sign-off runs (``report.json``)
     - every figure
     - identical
   * - the project's checks: clock report, SLVT share, utilization
     - their logs
     - identical
   * - the flat timing log
     - every figure
     - identical; only the sessions' run times differ

So the chain from the committed files repeats exactly at 8 threads, and
the figures of P12 and T11 are C2's.

Sign-off in the run
-------------------

The tool's own lines from ``make signoff``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tsn_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS iris_tsnt: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` had no locked copy to compare with beside the clone; in the main
checkout it passes on both levels. The ``record`` check compared every
figure in ``runs/signoff.csv`` (P12's and T11's) with the run's own and
found each within its tolerance.

The project's checks in the same run::

    FIGURE flat_setup_wns_func_ss_ps 4.4
    FIGURE flat_hold_wns_func_ss_ps 1.6
    FIGURE flat_hold_wns_func_ff_ps 4.0
    FIGURE flat_hold_wns_shift_ss_ps 1.6
    FIGURE flat_hold_wns_shift_ff_ps 4.0
    FLAT TIMING PASS
    FIGURE clock_insertion_clk_core_ss_ps 565.2
    FIGURE clock_skew_clk_core_ss_ps 74.0
    FIGURE clock_skew_clk_half_ss_ps 80.1
    FIGURE clock_skew_clk_qtr_ss_ps 44.4
    FIGURE crossing_skew_clk_core_clk_half_ss_ps 39.9
    FIGURE crossing_skew_clk_core_clk_qtr_ss_ps 22.9
    FIGURE crossing_skew_clk_half_clk_qtr_ss_ps 73.1
    CLOCK REPORT PASS
    FIGURE slvt_share_pct 1.30
    SLVT SHARE PASS
    FIGURE channel_max_um 10.260
    UTILIZATION PASS
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    RESET XCHECK PASS

The scan shift simulation found chains 0 to 23 of 1,148 and 1,149 flops in
each partition and chains 24 to 31 of 389, 390, 582, 583, 582, 583, 652 and
652 flops at the top.

Release sign-off
----------------

``signoff run --release`` on both levels, in the clone at 3a52917 on C2's
build folder, each into a folder of its own (``--release`` cannot be
combined with ``--record``)::

    SIGNOFF PASS tsn_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 30 passed; not applicable: lock, frozen, antenna, faults

Both reports carry ``"release": true`` and no check left out, and every
figure equals that of the run's own sign-off.

A whole run of each level with ``--record`` followed (partition, then top,
each into a folder of its own)::

    SIGNOFF PASS tsn_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iris_tsnt: 29 passed; not applicable: lock, frozen, antenna, faults, record

They rewrote ``runs/signoff.csv`` byte for byte as it was, so its rows are
C2's. At fbdc683, the commit that added this record, ``make handoff-keys
LEVEL=iris_tsnt`` in the clone again found every stage of both levels
current. The goals passed (1 of 1 at
the partition, 4 of 4 at the top), among them ``die_area_um2``.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=4`` in the clone at 3a52917 found every
stage key of both levels current, collected the views and passed both
checks (exit status 0)::

    PASS build/handoff/tsn_port/tsn_port_slow.lib: 600 of 600 ports are pins, 0 missing, ...
    tsn_port: 0 comparisons beyond tolerance, 0 rows marked as estimates
    PASS build/handoff/iris_tsnt/iris_tsnt_slow.lib: 1134 of 1134 ports are pins, 0 missing, ...
    iris_tsnt: 0 comparisons beyond tolerance, 0 rows marked as estimates

The typical and fast views read the same. The manifest's sha256 of the
top's GDS, netlist, LEF and Liberty views are those of the files compared
above.

The Liberty comparison
----------------------

Before this run, ``make check-liberty`` failed the top's views of T11 on 30
rows and passed the partition's. Two faults in the comparison's own
timing (``scripts/liberty_timing.tcl``) were the cause:

* A capture clock path of a clock generated on a divider gate starts at the
  gate, with the source latency from the ``clk_core`` pin to the gate as
  its arrival. The script counted the latency from that start, so it left
  out 272.5 ps at SS: ``s_axi_araddr[4]`` hold read 146.1 ps against the
  view's 418.6 ps. A session that printed the capture path's start
  (``u_clock_gen.u_half_gate.u_icg/GCLK``, 286.2 ps with derates) showed
  it. The latency now counts from the clock edge.
* The tree paths came from ``report_clock_latency``, which gave
  ``scan_clk`` a latest path of 3.3 ns at SS, and ``clk_core`` one that
  left out the divided clocks' registers, which the views count through
  the gates. They are now the earliest and latest arrival at a register
  clock pin of the port's clocks and of the clocks written as that port.

The comparison also treated each generated clock's row as if it alone set
the view's arc. A timing model has one arc for each input, clock pin and
edge, the worst over all the registers behind it, so the worst of the rows
that relate to one clock pin must now equal the arc, and the others must
lie within it; two new unit tests show a row within the arc passing and a
generated clock's row beyond it failing.

On T11 and P12, before the release, the corrected comparison gave::

    iris_tsnt: 0 comparisons beyond tolerance, 0 rows marked as estimates
    tsn_port: 0 comparisons beyond tolerance, 0 rows marked as estimates

with, for example at SS::

    s_axi_araddr[4]   hold   fall clk_half@inner  SS   418.60   418.60  -0.00   451.32  against the view's clk_core
    clk_core          max tree path          SS   550.40   550.40   0.00   577.92
    scan_clk          max tree path          SS   535.66   535.66  -0.00   562.44

Pictures
--------

``make images`` in the clone drew both levels by unit and by clock domain.
All five pictures are byte-identical to those in ``runs/``
(``iris_tsnt_units.png``, ``iris_tsnt_clock.png``, ``iris_tsnt_small.png``,
``tsn_port_units.png``, ``tsn_port_clock.png``), which were drawn from T11
and P12, so they show the release layout.
