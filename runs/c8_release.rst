Release run C8
==============

Run C8 is release 1.0.3. It was built in a fresh clone with run C7's
partition stages copied into its build folder, at the pinned thread count of
8, on a machine with 15 cores. The partition's stages were current there and
were not run again. The top was laid out from synthesis on the mended RTL
(commit fd149d6). ``make signoff`` started at 00:37:19 UTC on 2026-12-28 and
stopped in the top's trim stage at 01:48. The third of three changes to the
trim stage (commits 9ec9751, 1105b89 and 03c47b9) took the top through it,
and both levels read ``SIGNOFF PASS`` at 04:04. The project's clock report
then failed on ``clk_core``, and a new stage, ``clock_late`` (commits
2a7a6d9 and d24192b), mended it on the filled layout. The final and abstract
stages, sign-off of both levels with the release bars and every project
check then ran again from 04:20, and ``make handoff`` passed at 05:09. ``make handoff-keys`` shows every stage of both levels
current at the release commit.

Trim stage: a pin without an access point
-----------------------------------------

The trim stage's first pass at SS changed 275 cells and routed their 274
nets again. The detailed router stopped in its first iteration::

    [ERROR DRT-1231] Pin u_shaper.start_ts\[253\]$_DFF_P_/SE does not have access point

The flop had not moved, no cell within 2 um of it in its row or the rows
beside it had changed, and its scan enable net (``net3160``, 22 pins) was
not among the nets that the pass had asked the router to route. We tried the
router again in the same session twice. With the cell's nets added, the
second run began from the first one's violations and stayed at 2,069 from
its fourth iteration on (980 shorts, 860 of them on M3, and 619 end-of-line
keep-outs, each involving a net that the pass routed). With the wires of
every routed net taken off first, the next run again began at 2,069. The
router thus appears to keep the stopped run's state within the session; its
source was not read to confirm this.

The pass now writes its layout before routing, with the net of the pin that
stopped the router added to the routed nets, and goes on in a new OpenROAD
session (``flow/route_trim.tcl``, up to five times). In C8 the new session
routed the 275 nets clean::

    trim slow: no access point for u_shaper.start_ts\[253\]$_DFF_P_/SE, 275 nets routed again in a new session
    trim slow: new routing session 2, 275 nets
    [INFO DRT-0199]   Number of violations = 2546.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 16.
    detailed route: 0 violations
    trim_slow slow: setup WNS 11.5 TNS 0.0, hold WNS 21.8 TNS 0.0 ps

The FF and shift passes routed at the first attempt.

Late clk_core leaves
--------------------

With the trim stage through, the first whole check of C8 read::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults
    miss: clk_core insertion 604.9 ps at g_port[2].u_link.gcl_rsp_interval[25]$_DFF_P_/CLK (ss), limit 600 ps
    miss: clk_core skew 100.5 ps at ss, limit 100 ps
    CLOCK REPORT FAIL

The tree stage had split the slow leaf net below ``clkbuf_leaf_21`` between
two new buffers (``clksplit3480`` and ``clksplit3481``, BUFx12f, 15
registers each), so those registers had one more buffer ahead of them than
any other top register. The tree stage's own report already had them at
601.1 and 613.8 ps on estimated wires. The trim stage delays early leaves
only, so nothing later in the flow moved them.

The new ``clock_late`` stage, between fill and final, swaps the drivers of
top ``clk_core`` registers later than 595 ps at SS for their SLVT twins,
one clock level a round, from the leaf up. The twins have the same
footprint and pins, so no wire moves and the SPEF is kept. In C8::

    clk_core registers over 595 ps at SS: 15, latest 604.9 ps
    round 1: 1 clock drivers swapped to SLVT, 6 registers over 595 ps, latest 600.3 ps
    round 2: 1 clock drivers swapped to SLVT, 0 registers over 595 ps, latest 594.6 ps
      clksplit3481 from BUFx12f_ASAP7_75t_L
      clkbuf_leaf_21_clk_root_regs from BUFx12f_ASAP7_75t_L

Its first version walked each late register one level further up the same
path within one round and swapped the whole top ``clk_core`` trunk, which
moved every top register about 50 ps earlier (latest 553.4 ps). That
layout was built again before any check read it.

Stage lines
-----------

The top's stages at SS, and hold at FF where named (ps)::

    place: setup WNS 2.1 ps, TNS 0.0 ps, area 59243.7 um2
    cts slow: setup WNS 18.0 TNS 0.0, hold WNS 9.3 TNS 0.0 ps
    global_route_repair slow: setup WNS 11.1 TNS 0.0, hold WNS 21.2 TNS 0.0 ps
    eco_setup slow: setup WNS -27.0 TNS -384.0, hold WNS 8.0 TNS 0.0 ps
    eco_hold fast: setup WNS 248.0 TNS 0.0, hold WNS 0.9 TNS 0.0 ps
    trim_slow slow: setup WNS 11.5 TNS 0.0, hold WNS 21.8 TNS 0.0 ps
    trim_fast fast: setup WNS 247.8 TNS 0.0, hold WNS 9.0 TNS 0.0 ps
    trim_shift fast: setup WNS 2393.8 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    final slow: setup WNS 11.4 TNS 0.0, hold WNS 27.9 TNS 0.0 ps

The trim stage added no delay buffer ahead of early leaves (C7: 12), moved
the same four constant-output buffers, buffered ``half_phase`` beside its
pin and copied one clock driver. The final stage swapped two slew drivers
to SLVT.

Figures
-------

Sign-off and the project's checks of C8 against C7 (release 1.0.2):

.. list-table::
   :header-rows: 1

   * - figure
     - C7
     - C8
   * - top setup at SS, sign-off
     - +10.5 ps
     - +11.4 ps
   * - top hold at SS and FF, sign-off, the same in shift
     - +13.9, +9.3 ps
     - +27.9, +10.1 ps
   * - clk_core port skew at SS, TT, FF (limit 44.45 ps)
     - 36.5, 37.9, 39.5 ps
     - 17.9, 15.9, 14.6 ps
   * - worst signal slew at SS (limit 320 ps)
     - 319 ps
     - 315 ps
   * - flat setup at SS
     - +5.3 ps
     - +11.4 ps
   * - flat hold, functional, SS and FF
     - +20.4, +8.8 ps
     - +29.0, +8.8 ps
   * - flat hold, shift, SS and FF
     - +20.0, +8.8 ps
     - +29.0, +8.8 ps
   * - flat skew at SS, clk_core, clk_half, clk_qtr
     - 99.3, 58.4, 47.4 ps
     - 90.2, 57.9, 25.9 ps
   * - flat insertion at SS, clk_core, clk_half, clk_qtr
     - 587.1, 564.0, 571.3 ps
     - 594.6, 576.1, 575.4 ps
   * - crossing skew at SS, core to half, core to qtr
     - 55.7, 11.9 ps
     - 65.0, 26.1 ps
   * - SLVT share of the flat design
     - 1.29%
     - 1.32%
   * - top placed cells, cell area, wire
     - 30,392, 4,518.9 um2, 558,596 um
     - 30,184, 4,506.0 um2, 559,598 um
   * - top power, IR drop
     - 96.868 mW, 2.04%
     - 96.941 mW, 2.04%

The partition's figures are C7's, which equal C4's. The top's coverage
(99.3% of lines, 98.1% of branches) and mutants (29 of 30 and 19 of 20, the
same two survivors) are unchanged by the mended RTL.

Sign-off in the run
-------------------

After the ``clock_late`` stage, the release bars and the project's checks
gave, on the final layouts::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING PASS
    CLOCK REPORT PASS
    SLVT SHARE PASS
    UTILIZATION PASS
    VIEW RATIO PASS: the partitions' early derate 0.86 is at most 0.8617
    SCAN SHIFT PASS          (tsn_port, 6 chains)
    SCAN SHIFT PASS          (iris_tsnt, 32 chains)
    RESET XCHECK OPEN

The four-state reset simulation is open on its one row of ``tb/pending``:
the locked bench finds ``half_phase`` and ``qtr_phase`` unknown in all 64
checked cycles of the power-up reset (128 unknown values and 63 phase
errors), and no finding in any other window or order. The two SIGNOFF PASS
lines are from ``signoff run --release``. A ``--record`` run of the top
renewed its rows of ``runs/signoff.csv``; the partition's rows are
unchanged.

Hand-off
--------

``make handoff`` wrote both levels' views and passed both checks on both
levels. Every port of each view is a pin with timing arcs (600 of 600 at
the partition, 1,134 of 1,134 at the top), and the comparison with the
routed timing found nothing beyond its tolerance. At the top it chose
``s_axi_araddr[0]`` and ``[1]`` (setup), ``scan_in[12]`` (hold),
``half_phase`` and ``tx2_ts[13]`` (outputs) and both clocks. On
``half_phase`` it reads (view, routed, difference, in ps)::

    half_phase  clk-to-out rise clk_core  SS  853.38  854.51  -1.13
    half_phase  clk-to-out fall clk_core  FF  511.25  511.94  -0.69

    iris_tsnt: 0 comparisons beyond tolerance, 0 rows marked as estimates

The top's layout pictures in ``runs/`` are C8's. The partition's are
byte-identical to C7's.

Four-state check with the corrected bench
-----------------------------------------

The locked four-state bench was corrected after the run. It now leaves
``half_phase`` and ``qtr_phase`` unchecked only while the power-up reset of
its first order is held, which no divide counter without a reset can meet
from an unknown start. With that bench at commit 38bb4e9, the ``tb/pending``
row and the script's special case removed, ``make xcheck`` on release
1.0.3's RTL gave, in 7 s::

    ORDER together: in reset 64 cycles, unknown 0, phase errors 0; after reset 300 cycles, unknown 0, phase errors 0: PASS
    ORDER core,half,qtr: in reset 64 cycles, unknown 0, phase errors 0; after reset 300 cycles, unknown 0, phase errors 0: PASS
    ...
    ORDER qtr,half,core: in reset 64 cycles, unknown 0, phase errors 0; after reset 300 cycles, unknown 0, phase errors 0: PASS
    RESET XCHECK PASS

The other five orders read the same. Every project check therefore passes
on C8, and ``tb/pending`` holds no row. The ``in reset`` count of
the first order leaves out the two phase outputs. ``tests/test_reset_xcheck.py``
shows the check failing in all seven orders on a divide counter with no
clear, and on ``cap_trigger`` and ``s_axi_bvalid`` without their resets.
Neither layout was built or signed off again for this, since no RTL,
constraint or layout changed.

