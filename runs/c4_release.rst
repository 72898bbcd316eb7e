Release run C4
==============

Run C4 is release 1.0.1: ``make signoff`` in a fresh clone of commit
12264d9 with an empty build folder, at the Makefile's pinned thread count of
8, on a machine with 15 cores, with the locked limits beside the clone. It
started at 19:48:34 UTC on 2026-12-26 and ended at 22:42:53 UTC, 2 h 54 min,
with exit status 0. Other runs shared the machine for part of that time
(T12's top stages and checks, R5). The release sign-off runs, the
``--record`` run and ``make handoff`` followed in the same clone.
``runs/c3_second_machine.rst`` gives the reasons for the changes that C4
carries.

Against earlier runs
--------------------

The partition: every stage database, the final netlist, DEF and GDS, the
abstract LEF and the three Liberty views (18 files) are byte-identical to
run C2's, and the four SPEF files are equal apart from their date line. So
the partition of release 1.0.1 is release 1.0's.

The top: C4 and T12 (the main build folder, the same stage inputs) are
byte-identical from synthesis to ``place.odb`` and differ from ``cts.odb``
on. The clock tree logs agree line for line, every timing figure
included, up to ``optimize_mirroring``, which mirrored 9,021 cells in C4
and 9,022 in T12. Run R5 repeated the stage from T12's ``place.odb`` and
wrote C4's ``cts.odb`` byte for byte; run T13, from C4's ``place.odb``,
wrote T12's, and T12's ``route.odb`` and ``eco.odb`` after it.

The top's stage lines of C4 (ps)::

    place: setup WNS -25.3 ps, TNS -25.3 ps, area 59232.8 um2
    cts_hold fast: setup WNS 273.5 TNS 0.0, hold WNS 13.0 TNS 0.0 ps
    cts_setup slow: setup WNS 15.1 TNS 0.0, hold WNS 16.6 TNS 0.0 ps
    global_route_repair slow: setup WNS 13.6 TNS 0.0, hold WNS 20.5 TNS 0.0 ps
    eco_setup slow: setup WNS -25.0 TNS -399.3, hold WNS -4.9 TNS -9.6 ps
    eco_hold fast: setup WNS 254.4 TNS 0.0, hold WNS -6.8 TNS -93.9 ps
    trim_slow slow: setup WNS -30.6 TNS -30.6, hold WNS 7.9 TNS 0.0 ps
    trim_fast fast: setup WNS 250.7 TNS 0.0, hold WNS 2.3 TNS 0.0 ps
    trim_shift fast: setup WNS 2448.0 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    final_before slow: setup WNS -36.6 TNS -680.1, hold WNS 17.0 TNS 0.0 ps
    final slow: setup WNS 13.4 TNS 0.0, hold WNS 17.0 TNS 0.0 ps

The routed repairs of ``eco`` and ``trim`` still end below their margins
once the changed nets are routed again (``trim_slow`` at -30.6 ps); the
final SLVT swap, which now takes every path under 10 ps, brings setup to
+13.4 ps. The trim stage copied 6 clock drivers (5 of them clock gates).

Sign-off in the run
-------------------

The tool's own lines from ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv``
as committed at 12264d9 (P12's and T11's) and found each within its
tolerance. The top's main figures: setup +13.4 ps at SS, hold +10.1 ps at
FF and +20.8 ps at SS (shift: +10.1 ps and +15.4 ps), 29,838 placed cells,
4,464.5 um2 of cells, 24,446 timed endpoints, 554,471 um of wire, 96.7 mW,
IR drop 1.92% (VDD) and 2.04% (VSS).

The project's checks in the same run::

    FIGURE flat_setup_wns_func_ss_ps 13.2
    FIGURE flat_hold_wns_func_ss_ps 29.6
    FIGURE flat_hold_wns_func_ff_ps 8.8
    FIGURE flat_hold_wns_shift_ss_ps 10.6
    FIGURE flat_hold_wns_shift_ff_ps 8.8
    FLAT TIMING PASS
    FIGURE clock_insertion_clk_core_ss_ps 565.7
    FIGURE clock_skew_clk_core_ss_ps 74.8
    FIGURE clock_skew_clk_half_ss_ps 80.4
    FIGURE clock_skew_clk_qtr_ss_ps 40.8
    FIGURE crossing_skew_clk_core_clk_half_ss_ps 32.8
    FIGURE crossing_skew_clk_core_clk_qtr_ss_ps 22.0
    FIGURE crossing_skew_clk_half_clk_qtr_ss_ps 57.0
    CLOCK REPORT PASS
    FIGURE slvt_share_pct 1.31
    SLVT SHARE PASS
    FIGURE channel_max_um 10.260
    UTILIZATION PASS
    FIGURE view_ratio_min_slow 0.9070
    FIGURE view_ratio_min_fast 0.9338
    FIGURE partition_early_derate 0.8600
    FIGURE partition_early_derate_bound 0.8617
    VIEW RATIO PASS: the partitions' early derate 0.86 is at most 0.8617
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    RESET XCHECK PASS

The flat setup (+13.2 ps, ``reset_stats`` to ``counters[549]``) and the flat
hold at FF (+8.8 ps, ``oper_base[59]`` to ``stat_data[31]``) are paths
inside a partition, beside the partition's own sign-off figures of +13.2
ps and +8.6 ps. The flat
functional hold at SS (+29.6 ps) is from ``scan_in[30]`` to a scan flop's
SI pin, and the shift hold at SS (+10.6 ps) from ``s_axi_araddr[1]`` to
``u_axi.op_addr[1]``. The scan shift simulation found chains 0 to 23 of
1,148 and 1,149 flops in each partition and chains 24 to 31 of 389, 390,
582, 583, 582, 583, 652 and 652 flops at the top.

Release sign-off
----------------

``signoff run --release`` on both levels, in the clone at 12264d9 on C4's
build folder, each into a folder of its own (``--release`` cannot be
combined with ``--record``)::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults

Both reports carry ``"release": true``, and every figure equals that of the
run's own sign-off apart from the RTL simulation's run time.

A whole run of the top with ``--record`` followed, into a folder of its
own::

    SIGNOFF PASS iris_tsnt: 30 passed; not applicable: frozen, antenna, faults, record

It rewrote the top's rows of ``runs/signoff.csv`` with C4's figures (setup
0.013438 ns, hold 0.010101 ns, 4,464.54 um2 of cells, 24,446 timed
endpoints, 554,471 um of wire, 96.7477 mW); the partition's rows, P12's,
equal C4's and were left as they were.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=4`` in the clone at 12264d9 found every
stage of both levels current (13 at the partition, 15 at the top),
collected the views and passed both checks (exit status 0)::

    PASS build/handoff/tsn_port/tsn_port_slow.lib: 600 of 600 ports are pins, 0 missing, ...
    PASS build/handoff/tsn_port/tsn_port_typical.lib: 600 of 600 ports are pins, 0 missing, ...
    PASS build/handoff/tsn_port/tsn_port_fast.lib: 600 of 600 ports are pins, 0 missing, ...
    tsn_port: 0 comparisons beyond tolerance, 0 rows marked as estimates
    PASS build/handoff/iris_tsnt/iris_tsnt_slow.lib: 1134 of 1134 ports are pins, 0 missing, ...
    PASS build/handoff/iris_tsnt/iris_tsnt_typical.lib: 1134 of 1134 ports are pins, 0 missing, ...
    PASS build/handoff/iris_tsnt/iris_tsnt_fast.lib: 1134 of 1134 ports are pins, 0 missing, ...
    iris_tsnt: 0 comparisons beyond tolerance, 0 rows marked as estimates

``make images`` in the clone wrote the pictures in ``runs/``; the
partition's are byte-identical to those of P12.

At c30f98f, the commit that added C4's rows to ``runs/signoff.csv``, ``make
handoff-keys LEVEL=iris_tsnt`` in the clone found every stage of both levels
current (13 at the partition, 15 at the top): the commits after 12264d9
change no stage input.
