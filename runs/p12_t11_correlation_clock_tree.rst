Repeatability, timing correlation and the divided-clock tree
===========================================================

This record covers a second build of the top at one commit (run R1), the
correlation between the flow's timing and sign-off's, the partition rebuilt
with the new constraint loading (run P12) and the top with the new
divided-clock tree (run T11). Every run used 8 threads.

Run R1: the top built twice at one commit
-----------------------------------------

A fresh clone of commit 245a554 got its own build folder, with the
partition's results and the top's synthesis, floorplan and pin stages
copied from the main build folder, and ``make abstract LEVEL=iris_tsnt``
then built the top's stages from ``macros`` to ``abstract`` again. Those of
the main folder had been made for run T10 by the same targets. Every stage
came out byte-identical:

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - macros, pdn, scan, gplace, place
     - ``.odb``
     - identical
   * - cts, route, eco, trim
     - ``.odb`` (``cts.def`` too)
     - identical
   * - fill, final
     - ``.odb``, ``.def``, ``.v``
     - identical
   * - abstract
     - LEF and the three Liberty views
     - identical
   * - fill, final
     - ``.gds``, ``.spef``
     - differ in their time stamps only (1182 bytes of GDS record dates, the
       SPEF's ``*DATE`` line)

So the stage scripts repeat at a fixed thread count, as the partition did
in run C1. Why run C1's top differed from run T5 at the same commit could
not be found out afterwards, because T5's stage results had been
overwritten. T5 was built stage by stage in a folder that had held the
runs before it, and the one way found here for such a folder to hold a
result that its key does not describe is an input edited while a stage ran:
the keys are computed when make starts, and a stage reads its scripts when
it starts. Each stage now computes its key again when it ends and fails if
any input changed meanwhile. The GDS writer now leaves out the time stamps,
so that a GDS written twice is identical.

Correlation between the flow and sign-off
-----------------------------------------

In run T10 the trim stage's timing in the shift mode's constraints read
the hold path from ``scan_in[29]`` to
``g_port[3].u_gcl_streamer.rsp_interval[16]/SI`` at +10.4 ps at FF, and
sign-off at -2.5 ps. Timing the same layout in both ways gave:

::

    sign-off, shift FF:  reference u_shaper.q_hi[9]$_DFF_P_/CLK, launch at 310.1 ps, slack -2.49 ps
    flow, shift FF:      reference g_port[3].u_link.gcl_rsp_interval[4]$_DFF_P_/CLK, 324.6 ps, worst +10.38 ps
    flow, mean arrival of scan_clk: 347.7 ps

The reference register, which ``at_mean_arrival`` picks as the one nearest
the mean clock arrival, differed by 14.5 ps. The cause is the kit's clock
gate model. Its ``CLK`` to ``GCLK`` arc is conditional on ``(ENA) + (!ENA *
SE)``, and OpenSTA drops a conditional arc once case analysis holds its
condition, so with ``scan_en`` held at 1 no clock passed any inferred gate:
in the flow's shift-mode timing every gated register was unclocked. Their
paths went untimed, and the mean arrival came from the ungated registers
alone. Sign-off reads copies of the sequential views without that condition.
The flow now makes the same copies at run time (``scripts/gate_lib.awk``,
checked byte for byte against sign-off's), and reads them wherever it times
the shift mode: the trim stage's shift pass, the flat timing and ``make
mode-timing``. Reading the parasitics before and again after the SDC, as
sign-off does, changed nothing on this path, but it is what ``signoff help
timing`` asks for and every stage after the tree now does it
(``read_timing`` in ``flow/timing.tcl``).

Note that the project's own flat timing had the same blind spot: in the
shift mode it timed no gated register, and its +10.4 ps at FF in run T10
was not a real figure.

``make mode-timing`` times each mode at SS and FF on the final layout, one
session each, in sign-off's order and with its views, and sets the figures
beside those of the last sign-off run. On run T10's layout (flow ps, then
sign-off ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - with the kit's gate views, hold
   * - func SS
     - 2.96, 2.96
     - 19.15, 19.15
     -
   * - func FF
     - 215.42, 215.41
     - 8.78, 8.78
     -
   * - shift SS
     - 2197.12, 2197.12
     - 0.75, 0.75
     - 31.43 (``tx2_data[30]``)
   * - shift FF
     - 2451.28, 2451.28
     - -2.49, -2.49
     - 10.38 (``g_port[0].u_link.reg_wdata[31]``)

Every reference register is the one sign-off chose. On run P12's partition
the eight figures agree within 0.01 ps as well.

Run P12: the partition with the new constraint loading
-------------------------------------------------------

Commit 307cdbc rebuilt the partition from its tree stage, because every
stage after the tree now loads its constraints as sign-off does; commit
28ecf09 then streamed its GDS again without time stamps. It reads
``SIGNOFF PASS tsn_port: 27 passed`` (recorded in ``runs/signoff.csv``):
setup +13.2 ps at SS, hold +8.6 ps at FF, 35,110 placed cells, IR drop
0.32%. Against run P11 setup lost 5.5 ps and hold gained 0.2 ps.

Run T11: the divided-clock tree
-------------------------------

Commits 307cdbc to 28ecf09, on the partition of run P12. The tree stage
builds ``clk_half`` and ``clk_qtr`` as ``doc/plan.rst`` describes: 134 and
95 clock gate copies, a BUFx16f trunk with a tap per port band, the tree
builder on the tap nets alone, then delay buffers for early bands (6) and
early leaves (46). The first attempt stopped in the trim stage, whose
clock-pin slew pass took only leaf buffers as drivers: 49 register clock
pins read 55 to 59.9 ps at SS, among them the registers of three gate
copies. The pass now copies the driver whatever it is, and leaves the
largest group on a driver whose registers are all slow (the second
attempt had left two gate copies without a load, and the router stopped
with DRT-0222 on their nets). 9 pins stayed between 55 and 55.5 ps.

``make stage-clocks`` gives the insertion and skew of each clock at SS
after every stage, and the worst crossing skew, with each partition's
registers placed at its clock pin plus its own mean insertion (so its
``clk_core`` figures are not the flat ones):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_half`` skew, T10 / T11
     - ``clk_qtr`` skew
     - ``clk_core`` to ``clk_half`` crossing
     - ``clk_half`` to ``clk_qtr`` crossing
   * - cts
     - 84.1 / 29.1
     - 30.6 / 26.7
     - 112.2 / 34.7
     - 122.0 / 57.2
   * - route
     - 81.6 / 71.3
     - 35.4 / 30.6
     - 107.1 / 41.4
     - 126.3 / 62.2
   * - eco
     - 96.7 / 80.1
     - 32.7 / 29.5
     - 114.2 / 46.2
     - 133.0 / 68.6
   * - trim, final
     - 126.2 / 80.1
     - 32.6 / 44.4
     - 114.2 / 46.1
     - 133.2 / 73.1

The worst crossing pairs no longer end at a clock gate far ahead of its
registers. What now sets the ``clk_half`` skew is the SRAM branch: its
clock pins arrive at 479 ps against up to 559 ps for the registers. It was
within the 10 ps tolerance at the tree stage on estimated wires and had
therefore no delay buffer, came out 33 ps early once routed, and the routed
ECO, which only lengthens or shortens existing chains, left it so
(``branch sram is 33.1 ps early and has no delay buffers``). The same
branch sets the worst setup path before the final stage, from
``u_engine.look_second`` to ``u_ss[0].u_macro/ce_in`` (-11.0 ps after the
trim stage), which the SLVT swap closed (+5.8 ps).

Sign-off first read ``SIGNOFF FAIL ... failed: slack`` only because nothing
failed any more under the pending row of the shift hold path. With both
pending rows removed it reads ``SIGNOFF PASS iris_tsnt: 31 passed`` (the
figures recorded in ``runs/signoff.csv``), and ``make mode-timing`` agrees
with it as on T10:

::

    mode   corner check  flow ps   sign-off ps  difference  flow endpoint
    func   slow   setup      5.77         5.77       -0.00  u_ss[0].u_macro/wd_in[89]
    func   slow   hold      20.60        20.60       -0.00  result_high_minus_one[6]$_DFF_P_/SI
    func   fast   hold       7.61         7.61       +0.00  g_port[2].u_link.gcl_rsp_index[1]$_DFF_P_/D
    shift  slow   hold      12.88        12.88       +0.00  u_axi.op_addr[4]$_DFF_P_/D
    shift  fast   hold       7.61         7.61       +0.00  g_port[2].u_link.gcl_rsp_index[1]$_DFF_P_/D

Every reference register is sign-off's. ``make checks``:
flat timing met in both modes at SS and FF (setup +4.4 ps at SS; hold
+1.6 ps at SS and +4.0 ps at FF, the same in shift), ``CLOCK REPORT PASS``,
SLVT 1.30%, utilization 56.35% and channels 10.26 um. The scan shift
passed through every chain of both final netlists.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - T10
     - T11
   * - setup, sign-off
     - +3.0 ps
     - +5.8 ps
   * - hold, sign-off
     - -2.5 ps (shift, FF)
     - +7.6 ps (FF)
   * - placed cells, sign-off
     - 30,614
     - 29,640
   * - IR drop, sign-off
     - 2.04%
     - 2.04%
   * - ``clk_core`` insertion and skew, flat
     - 582.3 ps, 75.7 ps
     - 565.2 ps, 74.0 ps
   * - ``clk_half`` insertion and skew, flat
     - 641.9 ps, 126.2 ps
     - 559.1 ps, 80.1 ps
   * - ``clk_qtr`` insertion and skew, flat
     - 563.2 ps, 32.6 ps
     - 561.1 ps, 44.4 ps
   * - crossing skew ``clk_core`` and ``clk_half``, flat
     - 108.6 ps
     - 39.9 ps
   * - crossing skew ``clk_core`` and ``clk_qtr``, flat
     - 21.2 ps
     - 22.9 ps
   * - crossing skew ``clk_half`` and ``clk_qtr``, flat
     - 133.2 ps
     - 73.1 ps
   * - power (sign-off, TT)
     - 96.4 mW
     - 96.8 mW

Not done here: the SRAM branch is still balanced only on estimated wires,
and the trim stage's clock copies are still needed (10 copies in T11); both
are listed in the README.
