Iris-TSNT releases
==================

Release 1.0.3
-------------

Release 1.0.3 is the block as run C8 built it (``runs/c8_release.rst``). The
partition's RTL and layout are those of release 1.0.2. The top's RTL changed
in two places, and the top was laid out again from synthesis, with the two
changes to its flow that are given below the RTL's.

What changed
~~~~~~~~~~~~

* An event that advances the trigger sequencer leaves it armed
  (``rtl/trigger_sequencer.sv``). When a ``SEQ_CTRL`` arm reached a
  disarmed sequencer on the ``clk_qtr`` edge of an event that advanced it,
  the advance was made and the arm was lost, so the sequencer stood at the
  next level, disarmed, and ignored every later event.
* The divide counter is cleared in the first ``clk_core`` cycle in which the
  three resets are no longer all seen asserted, in place of the first cycle
  in which they are all seen asserted (``rtl/clock_gen.sv``). The flops that
  see the resets have no reset, so with the resets low from the first edge
  a power-up state could skip the old clear, and the counter then ran on
  from its power-up value. At the release those flops are known from every
  power-up state. The counter now holds 0 after the fifth ``clk_core`` edge
  that follows the first reset pin to rise.

From an unknown start, ``half_phase`` and ``qtr_phase`` are unknown until
that clear. The four-state bench (``tb/reset_xcheck_tb.sv``) leaves those two
outputs unchecked only while the power-up reset of its first order is held,
and every control output is known in all seven release orders.

The first build of the new top stopped in the trim stage, where the
detailed router found no access point on a pin of a net that it had not
been asked to route (DRT-1231). A pass whose router stops that way now goes
on in a new OpenROAD session with that net added (``flow/route_trim.tcl``).
The tree stage had split one slow leaf net of ``clk_core`` between two new
buffers, and the registers behind them reached 604.9 ps at SS in the flat
design, against the 600 ps insertion limit. A new stage between fill and
final, ``clock_late``, swaps the drivers of top registers later than 595 ps
for their SLVT twins, and in C8 two swaps took the latest to 594.6 ps.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - setup (SS)
     - hold (SS, FF)
     - IR drop
   * - ``tsn_port``
     - SIGNOFF PASS
     - 28 passed
     - +13.2 ps
     - +11.5 ps, +8.6 ps
     - 0.32%
   * - ``iris_tsnt``
     - SIGNOFF PASS
     - 31 passed
     - +11.4 ps (flat +11.4 ps)
     - +27.9 ps, +10.1 ps, the same in shift (flat +29.0 ps, +8.8 ps; in
       shift +29.0 ps, +8.8 ps)
     - 2.04%

Both levels pass with the release bars. Of the project's checks on C8, flat
timing in both modes at SS and FF, clock insertion, skew and crossing skew
(``clk_core`` insertion 594.6 ps, skew 90.2 ps), SLVT share (1.32%),
utilization and channel width, the view ratio and scan shift through every
chain of both final netlists and the four-state reset simulation in all
seven release orders pass, so every project check passes, and
``tb/pending`` holds no row. ``runs/c8_release.rst`` holds the figures
beside C7's. ``make handoff`` writes the views of both levels, and both
its checks pass on both levels.

Release 1.0.2
-------------

Release 1.0.2 is the block as run C7 built it at commit 1a08b6d
(``runs/c7_release.rst``): in the fresh clone with an empty build folder in
which run C6 had built it at the pinned thread count of 8
(``runs/c6_release.rst``), the top's trim stage and the stages after it
were built again. The partition and the top's stages up to the routed ECO
were built at earlier commits with the same stage inputs, and ``make
handoff-keys`` shows every stage current at 1a08b6d. The partition's RTL
and layout are those of release 1.0.1. The top's RTL and constraints and
one check changed, and the top was laid out again by the same stage
scripts.

What changed
~~~~~~~~~~~~

* The top forms the partition register address as ``{addr[7:2], 2'b00}``
  (``rtl/axi_regs.sv``). Address bits 1:0 reached the partitions, whose
  decode reads the whole byte, so an unaligned address in a partition
  window read 0 and lost its write.
* The AXI4-Lite slave carries a chosen transfer out only if its VALID
  signals are still high on the edge at which it holds READY high, and
  returns to idle otherwise (``rtl/axi_regs.sv``). A write whose master
  dropped VALID at a ``clk_half`` reset, before any handshake, was made.
* A ``SEQ_CTRL`` arm is applied ahead of the event on the ``clk_qtr`` edge
  that takes it, so that edge judges its event after the write, armed at
  level 0 with the new fields (``rtl/trigger_sequencer.sv``). The event was
  judged with the new last level and the old level, and the arm then threw
  its advance away.
* Every mode of the top sources one derate file,
  ``constraints/iris_tsnt_derate.sdc``, so the shift mode gets the
  partitions' early derate of 0.86 as well. ``make view-ratio`` reads every
  mode's constraints and fails on a mode without the derate, as on release
  1.0.1's shift file. The shift-mode hold at the top of release 1.0.1 was
  timed with 0.95 on the partitions and was optimistic on their outputs.

The new layout needed four repairs in the top's trim stage
(``flow/route_trim.tcl``). Leaves of the top's ``clk_core`` registers more
than 20 ps ahead of their mean get delay buffers, because the first build
had tx1's output registers 56 ps ahead of the port registers' mean, against
44.45 ps allowed. Constant-output buffers that stand far from their pins
move beside them with tie cells of their own, because the first build had
four of them 280 um away at 397 ps of slew. The AXI4-Lite and ``cap_rearm``
inputs repair their shift-mode hold against a ``scan_clk`` mean 60 ps
earlier than the top's own, as the flat design counts it, because the first
build missed flat shift-mode hold at SS by 2.9 ps. An output whose net has
other loads, or whose driver stands over 20 um from its pin, gets a buffer
of its own beside the pin, because a timing view leaves out the wire from
the driver to the pin: in C6, ``half_phase`` ended in 34 ps of wire at SS
from a repair buffer 94 um away, and the top's views gave it a
clock-to-output 12 to 17 ps shorter than the routed timing. The address bits 1:0
that every window ignores are listed as unread inputs in
``signoff/iris_tsnt.toml``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - setup (SS)
     - hold (SS, FF)
     - IR drop
   * - ``tsn_port``
     - SIGNOFF PASS
     - 28 passed
     - +13.2 ps
     - +11.5 ps, +8.6 ps
     - 0.32%
   * - ``iris_tsnt``
     - SIGNOFF PASS
     - 31 passed
     - +10.5 ps (flat +5.3 ps)
     - +13.9 ps, +9.3 ps, the same in shift (flat +20.4 ps, +8.8 ps; in
       shift +20.0 ps, +8.8 ps)
     - 2.04%

Both levels also pass with the release bars. The project's own checks of C7
all pass: flat timing in both modes at SS and FF, clock insertion, skew and
crossing skew (``clk_core`` skew 99.3 ps against 100 ps), SLVT share
(1.29%), utilization and channel width, the view ratio in every mode, scan
shift through all 32 chains of both final netlists, and the four-state
reset simulation. ``runs/c7_release.rst`` holds the figures beside C6's,
and ``runs/c6_release.rst`` C6's beside C4's. ``make handoff`` writes the
views of both levels, and both its checks pass on both levels.

The divide counter's clear at power-up is not mended. With the resets low
from the first clock edge, the state of its unreset flops after power-up can
equal their state later in a long reset, after the clear, so no logic
without a power-on reset can clear in the first cycle from every power-up
state. The integration notes give the reset sequence that makes sure of the
clear, and ``tests/test_directed_tb.py`` keeps the case as a strict expected
failure.


Release 1.0.1
-------------

Release 1.0.1 is the block as run C4 built it: ``make signoff`` in a fresh
clone of commit 12264d9 with an empty build folder and the pinned thread
count of 8, started at 19:48:34 UTC on 2026-12-26, which took 2 h 54 min.
The RTL is unchanged from release 1.0; the partition is too, byte for byte.
The later commits change only documents, run records, a comment in
``flow/iris_tsnt.mk`` and ``runs/signoff.csv``: ``make handoff-keys`` found
every stage of both levels current in C4's folder at c30f98f.

Why
~~~

Run C3 built release 1.0 (commit 6e98b72) the same way on a second machine
of the same kind. Its partition repeated C2 in every sign-off figure, but
its top parted from C2 after global routing, and its flat timing failed:
-1.1 ps of setup at SS in the functional mode, from ``scan_in[5]`` to a flop
in ``u_port0``, where C2 had read +4.4 ps. Release 1.0's flat margins (+4.4
ps of setup, +1.6 ps of hold at SS) were smaller than the spread between two
builds of one commit. ``runs/c3_second_machine.rst`` holds C3's figures,
where the two builds part, and the repeat runs made here to find the cause.

The cause of the spread was not found in the project's files: the
environment, the checkout path and the load change neither the route stage
nor the extraction here (runs R2 to R4). It lies in the tools: on this
machine too the top's clock tree stage gave two results from equal inputs
(runs T12 and T13 against C4 and R5, which first differ in the number of cells that
``optimize_mirroring`` mirrored), and on the second machine the top parted
from C2 somewhere between the clock tree stage and the first detailed
routes. No setting was found that could be shown to
remove it. Release 1.0.1 makes the result robust instead.

What changed
~~~~~~~~~~~~

* Functional-mode scan inputs keep 5% of the ``clk_core`` cycle outside,
  not 40% (``constraints/iris_tsnt_func.sdc``, ``signoff/iris_tsnt.toml``).
  A scan input reaches only scan-flop SI pins, which do not sample it with
  ``scan_en`` held at 0. The flow times scan inputs on ``scan_clk`` only, so
  no stage ever repaired the functional-mode path that failed in C3; its
  slack was whatever the layout gave. This is a budget with its reason, as
  the scan outputs already had, not a timing exception.
* The top's early cell derate on its four partitions is 0.86
  (``constraints/iris_tsnt.sdc``). A partition's timing view holds one
  clock-to-output arc per output, from the nominal longest path; the top
  took 0.95 of it for hold, but the shortest path is down to 0.907 of the
  longest at SS and 0.934 at FF. The flat hold of +1.6 ps at SS in C2 was
  on such paths (``evt_ts`` into the collector), which the top read up to
  about 20 ps later than the flat netlist; C3 read +1.6 ps as well. 0.86 is 0.95 times the smaller
  ratio; ``make view-ratio`` (part of ``make checks``) measures the ratios
  on the routed partition and fails if the derate does not cover them.
* The top's trim stage keeps 10 ps of setup instead of 5
  (``TRIM_SETUP_MARGIN``), and the final SLVT swap takes every path under
  10 ps instead of only the failing ones (``FINAL_SETUP_MARGIN``, read by
  ``flow/eco.tcl``; the partition keeps 0, so its layout is unchanged). In
  C2 and C3 the final swap left +5.8 and +4.2 ps, whatever the last swap
  happened to give.

Verdicts
~~~~~~~~

``make signoff`` in C4's clone, with the locked limits beside it, ran
every step and exited 0 (``runs/c4_release.rst`` holds the tool's lines).
``signoff run --release`` on both levels followed in the same clone.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - setup (SS)
     - hold (SS, FF)
     - IR drop
   * - ``tsn_port``
     - SIGNOFF PASS
     - 28 passed
     - +13.2 ps
     - +11.5 ps, +8.6 ps
     - 0.32%
   * - ``iris_tsnt``
     - SIGNOFF PASS
     - 31 passed
     - +13.4 ps (flat +13.2 ps, inside a partition)
     - +20.8 ps, +10.1 ps (flat +29.6 ps, +8.8 ps; in shift +10.6 ps,
       +8.8 ps)
     - 2.04%

The project's own checks of C4 all passed: flat timing in both modes at SS
and FF, clock insertion, skew and crossing skew, SLVT share (1.31%),
utilization and channel width, the new ``make view-ratio``, scan shift
through all 32 chains of both final netlists, and the four-state reset
simulation in every order of release. The partition's sign-off figures are
those of release 1.0; its stage databases, netlist, GDS and views are
byte-identical to C2's and P12's.

Repeatability
~~~~~~~~~~~~~

The partition repeats: run C3 on a second machine matched C2 in every
sign-off figure, and C4 rebuilt it byte for byte. The top does not repeat
exactly. C3 parted from C2 after global routing on a second machine, and on
this machine runs T12 (main build folder) and C4 (release clone), built from
equal stage inputs, parted at the clock tree stage. Both passed every check;
their top figures:

.. list-table::
   :header-rows: 1

   * - figure
     - T12
     - C4
   * - top setup at SS, sign-off
     - +23.1 ps
     - +13.4 ps
   * - top hold at FF, sign-off
     - +10.0 ps
     - +10.1 ps
   * - flat functional hold at SS
     - +4.0 ps (``scan_in[28]`` to a scan flop's SI pin)
     - +29.6 ps
   * - flat hold in shift at SS
     - +7.8 ps
     - +10.6 ps
   * - ``clk_half`` skew at SS
     - 66.2 ps
     - 80.4 ps

Run C5 built release 1.0.1 (commit a1c51d9) on a second machine of the
same kind, from an empty build folder at 8 threads. Its top's tree stage
mirrored 9,021 cells, as C4's did, and every figure reported from there
equals C4's, both SIGNOFF PASS lines included (``runs/c5_second_machine.rst``).
So release 1.0.1 repeated on a second machine when the tree stage gave
C4's outcome. The README states which results were repeated.

Views
~~~~~

``make handoff`` in C4's clone found every stage key of both levels
current, collected the hand-off views into ``build/handoff/tsn_port`` and
``build/handoff/iris_tsnt``, and passed the pin check on all six Liberty
views and the comparison of each view with its level's routed timing (no
row beyond the 3 ps tolerance at SS, TT or FF on either level). The
partition's views are byte-identical to release 1.0's. ``doc/integration.rst``
describes the views, among them the single clock-to-output arc per output
and what it means for hold. The views are build results and are not
committed.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. What the chip team should still know is
in ``doc/integration.rst`` and the README: the top's figures are one
build's, and its stages are not guaranteed to repeat; the SRAM views are
typical only, so figures through an SRAM, the SRAM power (about 26 mW high)
and the IR drop are estimates; dynamic IR drop, electromigration, a
capture-mode timing, test patterns, timing with the chip's clock tree in
front of the block and a separate sign-off extractor were not run; the top's
Liberty views relate the divided-clock ports to ``clk_core``, and the chip
applies the multicycles given in ``doc/integration.rst``.

Rebuilding
~~~~~~~~~~

From a clone of the release commit with an empty build folder: ``make
signoff`` (2 h 54 min on 15 cores at 8 threads in C4), then ``make
handoff``. The partition will come out byte for byte as C4's; the top
may not (above).

Release 1.0
-----------

Release 1.0 is the block as run C2 built it: ``make signoff`` in a fresh
clone of commit fa2338a with an empty build folder and the pinned thread
count of 8, started at 11:16:48 UTC on 2026-12-26, which took 3 h 11 min.
The release sign-off runs and ``make handoff`` ran in the same clone at
commit 3a52917. That commit, and the release commit that adds this
document, differ from fa2338a only in the project's Liberty comparison, its
tests and the documents. No stage input changed: ``make handoff``
recomputes every stage key of both levels before it collects the views, and
found all of them current in C2's build folder.

Run C2 reproduced the main build folder's runs P12 and T11 byte for byte at
every stage that was compared (every stage database, the final netlists, DEF, GDS, abstract LEF and Liberty views of both levels, 52 files; the SPEF files apart from their date line), so the figures of C2 are those
of P12 and T11; ``runs/index.rst`` lists the runs.

Verdicts
~~~~~~~~

``signoff run --release`` on both levels at commit 3a52917 on C2's build
folder (``runs/c2_release.rst`` holds the tool's lines). ``lock`` had no
locked copy to compare with beside the clone and reads not applicable there;
in the main checkout it passes on both levels.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - setup (SS)
     - hold (SS, FF)
     - IR drop
   * - ``tsn_port``
     - SIGNOFF PASS
     - 27 passed
     - +13.2 ps
     - +11.5 ps, +8.6 ps
     - 0.32%
   * - ``iris_tsnt``
     - SIGNOFF PASS
     - 30 passed
     - +5.8 ps (flat +4.4 ps)
     - +20.6 ps, +7.6 ps (flat +1.6 ps, +4.0 ps)
     - 2.04%

The recorded figures are in ``runs/signoff.csv``; every one of them was
compared with C2's by sign-off's ``record`` check and passed, and a
``--record`` run of each level on C2 rewrote the file unchanged. The
project's own checks of C2 (``make checks``, the scan shift simulation of
both final netlists and the four-state reset simulation) all passed: flat timing, clock insertion, skew and crossing skew, SLVT share (1.30%), utilization and channel width, scan shift through all 32 chains, and the reset simulation in every order of release.

Views
~~~~~

``make handoff`` in C2's clone at the release commit collected, for each
level, the GDS, the abstract LEF, the Liberty views at SS, TT and FF (one
session a corner), the final netlist, the SPEF, the constraints by mode and
a manifest with the sha256 of every file, into ``build/handoff/tsn_port``
and ``build/handoff/iris_tsnt``. The pin check passed on all six Liberty
views, and the comparison of each view with its level's routed timing found
no row beyond its 3 ps tolerance at SS, TT or FF on either level. ``doc/integration.rst`` describes each view and how it is
made. The views are build results and are not committed; they are rebuilt
by ``make signoff`` and ``make handoff`` from this commit.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row: nothing is open at sign-off. What the
chip team should still know, from ``doc/integration.rst`` and the README:

* Estimates: the SRAM timing views are typical only, so every SS or FF
  figure through an SRAM rests on them with a 10% derate; the SRAM power
  adds each view's power to the specification's, so it errs high by about
  26 mW; the IR drop rests on that power.
* Not run: dynamic IR drop, electromigration, a capture-mode timing and
  test pattern generation, timing with the chip's clock tree in front of
  the block, and a separate sign-off extractor for the flat timing.
* Thin margins that pass: flat hold +1.6 ps at SS; the ``clk_half`` SRAM
  branch arrives 33 ps early after routing and sets that domain's skew
  (80.1 ps against 100 ps).
* The top's Liberty views relate the divided-clock ports to ``clk_core``;
  the chip applies the multicycles given in ``doc/integration.rst``.

Rebuilding
~~~~~~~~~~

From a clone of the release commit with an empty build folder: ``make
signoff`` (about 3 h 11 min on 15 cores at 8 threads), then ``make handoff``.
