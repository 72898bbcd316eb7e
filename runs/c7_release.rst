Release run C7
==============

Run C7 is release 1.0.2 as handed off. It is run C6 (``c6_release.rst``)
with the top's trim stage built again at commit 1a08b6d, in C6's clone and
build folder on the same machine, at the pinned thread count of 8. Every
stage of the partition and the top's stages up to the routed ECO are C6's,
since their inputs did not change. The trim stage ran from 21:18:07 to
21:48:15 UTC on 2026-12-27, and ``make signoff`` then built fill, final and
abstract and ran every check from 21:48 to 22:38:28 UTC. ``make handoff``
passed from 22:38 to 22:43:27 UTC. ``make handoff-keys`` shows every stage
of both levels current at 1a08b6d.

Why the trim stage changed
--------------------------

C6's hand-off timing comparison failed at the top on one output. The top's
views gave ``half_phase`` a clock-to-output 12 to 17 ps shorter than the
routed timing, at every corner. On C6's routed layout, read at SS with the
flow's constraints:

* ``half_phase`` was the one output of 541 without a buffer of its own by
  its pin. Its net was driven by a repair buffer (``wire2527``, BUFx16f)
  94 um from the pin, and it also fed ``u_port0/half_phase`` and two
  gates. Every other output had its driver 1.7 to 2.3 um from its pin.
* The path ended in 33.9 ps of wire from that buffer to the pin. A timing
  view rebuilds an output's last stage from its driver's table at the
  port's load, so that wire was not in it.

The trim stage now gives an output a buffer of its own beside its pin
(``TRIM_OUTPUT_BUFFER``, BUFx2) where the output's net has other loads or
its driver stands more than 20 um from the pin. The port keeps its net, and
the driver and the other loads move to a new one. In C7 it buffered
``half_phase`` alone, with its three other loads moved to ``out_trim_0``.

Stage lines of the trim stage and after (ps)::

    trim_slow slow: setup WNS 9.7 TNS 0.0, hold WNS 2.3 TNS 0.0 ps
    trim_fast fast: setup WNS 239.6 TNS 0.0, hold WNS 9.3 TNS 0.0 ps
    trim_shift fast: setup WNS 2397.4 TNS 0.0, hold WNS 9.3 TNS 0.0 ps
    final slow: setup WNS 10.5 TNS 0.0, hold WNS 13.9 TNS 0.0 ps

The trim stage delayed the same five leaves with the same 12 buffers as in
C6, moved the same four constant-output buffers and copied 14 clock
drivers. It changed 373 cells at SS (C6: 368). The final stage's SLVT swap
gained 0.8 ps of setup, against 7.7 ps in C6. The top's worst setup path in
sign-off is now a ``clk_half`` path from ``u_engine.upd_port[0]`` to
``u_ss[0]``'s write data (+10.5 ps).

Figures
-------

Sign-off and the project's checks of C7 against C6:

.. list-table::
   :header-rows: 1

   * - figure
     - C6
     - C7
   * - top setup at SS, sign-off
     - +17.3 ps
     - +10.5 ps
   * - top hold at SS and FF, sign-off, the same in shift
     - +14.2, +9.4 ps
     - +13.9, +9.3 ps
   * - clk_core port skew at SS, TT, FF (limit 44.45 ps)
     - 36.5, 37.9, 39.5 ps
     - 36.5, 37.9, 39.5 ps
   * - worst signal slew at SS (limit 320 ps)
     - 319 ps
     - 319 ps
   * - flat setup at SS
     - +5.3 ps
     - +5.3 ps
   * - flat hold, functional, SS and FF
     - +18.8, +8.8 ps
     - +20.4, +8.8 ps
   * - flat hold, shift, SS and FF
     - +21.6, +8.8 ps
     - +20.0, +8.8 ps
   * - flat skew at SS, clk_core, clk_half, clk_qtr
     - 99.3, 58.2, 47.3 ps
     - 99.3, 58.4, 47.4 ps
   * - flat insertion at SS, clk_core, clk_half, clk_qtr
     - 587.1, 564.0, 571.2 ps
     - 587.1, 564.0, 571.3 ps
   * - crossing skew at SS, core to half, core to qtr
     - 55.5, 11.9 ps
     - 55.7, 11.9 ps
   * - SLVT share of the flat design
     - 1.31%
     - 1.29%
   * - top placed cells, cell area, wire
     - 30,389, 4,518.7 um2, 558,577 um
     - 30,392, 4,518.9 um2, 558,596 um
   * - top power, IR drop
     - 96.870 mW, 2.04%
     - 96.868 mW, 2.04%

The partition's figures are C6's, which equal C4's. The top's coverage and
mutant figures come from the same RTL and bench as C6's: 99.3% of lines,
98.1% of branches, 29 of 30 and 19 of 20 mutants.

Sign-off in the run
-------------------

::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING PASS
    CLOCK REPORT PASS
    SLVT SHARE PASS
    UTILIZATION PASS
    VIEW RATIO PASS: the partitions' early derate 0.86 is at most 0.8617
    SCAN SHIFT PASS
    RESET XCHECK PASS

A ``--record`` run of the top then renewed its rows of ``runs/signoff.csv``
(the partition's rows are unchanged), and the release bars gave, at
1a08b6d with the renewed file::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults

Hand-off
--------

``make handoff`` wrote both levels' views and passed both checks on both
levels. The comparison chose the same ports as in C6, and on
``half_phase`` it now reads (view, routed, difference, in ps)::

    half_phase  clk-to-out rise clk_core  SS  903.73  904.91  -1.18
    half_phase  clk-to-out fall clk_core  FF  533.37  534.06  -0.69

    iris_tsnt: 0 comparisons beyond tolerance, 0 rows marked as estimates

The top's layout pictures in ``runs/`` are C7's. The partition's are
byte-identical to C6's.
