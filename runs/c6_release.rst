Release run C6
==============

Run C6 is release 1.0.2. It was built in a fresh clone with an empty build
folder, at the Makefile's pinned thread count of 8, on a machine with 15
cores, with the locked limits beside the clone for the second sign-off run.
The partition was built at commit b490496 from 16:00:43 UTC on 2026-12-27,
and ``make signoff`` followed at 938bc3b from 17:05:13 to 18:57:16 UTC. The
top failed three sign-off checks and two project checks there (T15 below).
The top's trim stage then changed (commit e47f076), so trim, fill, final
and abstract were built again, and a second ``make signoff`` in the same
clone, from 19:07:33 UTC, passed every step. ``make handoff-keys`` shows
every stage of both levels current at the release commit.

The partition
-------------

Its RTL, scripts and settings are release 1.0.1's, and every figure of its
sign-off equals C4's (setup 0.013246 ns, hold 0.008558 ns, 5,467.78 um2 of
cells, 199,488 um of wire, 6.70506 mW). C4's databases were not on this
machine. The partition's two pictures, which ``make images`` draws from its
final DEF, are byte-identical to the committed ones of P12.

The top's first build (T15)
---------------------------

The mended RTL synthesized to 20,466 cells (C4: 20,533), and the die came
out as C4's, 243.216 by 365.040 um. The tree stage mirrored 8,781 cells.
Sign-off failed on three checks::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
      s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    fail slew/func/SS: 4 pins over; worst _33555_/Y 0.3972 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.056344 ns (at most 0.04445),
      tx1_ts[8]$_SDFF_PN0_/CLK at 0.4903, mean 0.5466; 88 of 518 port registers over

and the project's checks on two::

    miss: hold in shift_ss: WNS -2.9 ps, TNS -3.8 ps over 2 endpoints
    miss: clk_core skew 104.4 ps at ss, limit 100 ps

The causes, read from the reports and the layout:

* Address bits 1:0 are now unread in every window, as the specification
  has it, so they are listed under ``[[allow]]`` with that reason.
* The four constant outputs (``cap_event_verdict[4:3]``,
  ``s_axi_bresp[0]``, ``s_axi_rresp[0]``) are driven by buffers from one
  tie cell. The placer left the buffers beside the tie, 280 um south of
  their pins on the north edge.
* The tree builder hung three leaves of clk_core registers next to the
  root mux: tx1's output registers, link registers and the core reset
  synchronizer, at 490 ps at SS, while tx0's output registers arrived at
  592 ps.
* Two AXI4-Lite inputs missed hold in the flat shift mode at SS (-2.9 ps at
  ``count_port[1]``, -0.9 ps at ``u_axi.op_addr[8]``). Their hold counts
  from the mean arrival of ``scan_clk``. The flat design's mean counts the
  partitions' registers and stood at 500.2 ps, the top's own at 556.9 ps,
  and the flow repairs against the top's own.

The trim stage now delays leaves of the top's clk_core registers that are
more than 20 ps ahead of their mean, moves such constant-output buffers
beside their pins with tie cells of their own, and repairs the AXI4-Lite
and ``cap_rearm`` inputs' shift-mode hold against a mean 60 ps earlier. In
C6 it delayed five leaves with 12 buffers and moved the four buffers.

Stage lines of the top (ps)::

    place: setup WNS 1.4 ps, TNS 0.0 ps, area 59251.3 um2
    cts_hold fast: setup WNS 273.8 TNS 0.0, hold WNS 9.5 TNS 0.0 ps
    cts_setup slow: setup WNS 3.6 TNS 0.0, hold WNS 18.6 TNS 0.0 ps
    global_route_repair slow: setup WNS 7.9 TNS 0.0, hold WNS 20.3 TNS 0.0 ps
    eco_setup slow: setup WNS -60.5 TNS -234.3, hold WNS -21.2 TNS -37.0 ps
    eco_hold fast: setup WNS 248.6 TNS 0.0, hold WNS -10.0 TNS -114.6 ps
    trim_slow slow: setup WNS 9.6 TNS 0.0, hold WNS 2.2 TNS 0.0 ps
    trim_fast fast: setup WNS 239.6 TNS 0.0, hold WNS 8.1 TNS 0.0 ps
    trim_shift fast: setup WNS 2395.7 TNS 0.0, hold WNS 9.4 TNS 0.0 ps
    final slow: setup WNS 17.3 TNS 0.0, hold WNS 14.2 TNS 0.0 ps

The shift pass now times the partitions with the early derate of 0.86. It
started at +8.1 ps and added 10 cells. The trim stage copied 14 clock
drivers (C4: 6).

Figures
-------

Sign-off and the project's checks of C6 against C4 (release 1.0.1):

.. list-table::
   :header-rows: 1

   * - figure
     - C4
     - T15
     - C6
   * - top setup at SS, sign-off
     - +13.4 ps
     - +19.6 ps
     - +17.3 ps
   * - top hold at SS and FF, sign-off
     - +20.8, +10.1 ps
     - not read
     - +14.2, +9.4 ps
   * - top hold in shift at SS and FF, sign-off
     - +15.4, +10.1 ps (partitions at 0.95)
     - not read
     - +14.2, +9.4 ps
   * - clk_core port skew at SS, TT, FF
     - passed
     - 56.3, 47.9, 45.2 ps
     - 36.5, 37.9, 39.5 ps (limit 44.45)
   * - worst signal slew at SS
     - passed
     - 397 ps
     - 319 ps (limit 320)
   * - flat setup at SS
     - +13.2 ps
     - +13.2 ps
     - +5.3 ps
   * - flat hold, functional, SS and FF
     - +29.6, +8.8 ps
     - +17.4, +8.8 ps
     - +18.8, +8.8 ps
   * - flat hold, shift, SS and FF
     - +10.6, +8.8 ps
     - -2.9, +8.8 ps
     - +21.6, +8.8 ps
   * - flat clk_core skew at SS
     - 74.8 ps
     - 104.4 ps
     - 99.3 ps
   * - flat insertion at SS, clk_core, clk_half, clk_qtr
     - 565.7, 555.6, 562.0 ps
     - 592.5, 567.9, 571.5 ps
     - 587.1, 564.0, 571.2 ps
   * - crossing skew at SS, core to half, core to qtr
     - 32.8, 22.0 ps
     - 70.3, 55.3 ps
     - 55.5, 11.9 ps
   * - top placed cells, cell area, wire
     - 29,838, 4,464.5 um2, 554,471 um
     - 4,513.0 um2, 559,610 um
     - 30,389, 4,518.7 um2, 558,577 um
   * - top power, IR drop
     - 96.748 mW, 2.04%
     - 96.840 mW
     - 96.870 mW, 2.04%
   * - top coverage, lines and branches
     - 99.5%, 98.6%
     - 99.3%, 98.1%
     - 99.3%, 98.1%

C6's flat setup of +5.3 ps is on the core reset: ``rst_core_sync_n`` sits on
one of the leaves that the trim stage delayed by three buffers, and its path
to ``u_port3/reset_pin`` crosses the die. C6's flat clk_core skew of 99.3 ps
runs from tx0's output registers (587.1 ps) to the earliest registers inside
``u_port3`` (487.9 ps). The trim stage does not move either end, so the
margin to the 100 ps limit is 0.7 ps.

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

The view-ratio check read the flow, functional and shift constraints and
found the derate of 0.86 in each. The scan shift simulation passed through
all 32 chains of both final netlists, and the four-state reset simulation
in every order of release. ``--record`` runs on both levels then renewed
``runs/signoff.csv``, and at commit 2206bc0 the release bars gave::

    SIGNOFF PASS tsn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS iris_tsnt: 31 passed; not applicable: frozen, antenna, faults

Hand-off
--------

``make handoff`` in the clone wrote both levels' views and checked them. The
partition passed both checks. At the top the pin check first failed on the
address buses, whose bits 1:0 have no arcs, until it read the unread inputs
of ``signoff/iris_tsnt.toml`` as it reads the constant outputs. The timing
comparison fails on one output at every corner::

    half_phase  clk-to-out rise clk_core  SS  857.62  874.91  -17.29  FAIL
    half_phase  clk-to-out fall clk_core  FF  506.76  518.84  -12.08  FAIL

The view's arc is shorter than the routed timing. The path ends in a 34 ps
wire at SS from a repair buffer (``wire2527``) to the pin, while every other
output agrees within the 3 ps tolerance. It was not repaired.

