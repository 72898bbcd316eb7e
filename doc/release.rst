Iris-TSNT release 1.0
=====================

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
--------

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
-----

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
----------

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
----------

From a clone of the release commit with an empty build folder: ``make
signoff`` (about 3 h 11 min on 15 cores at 8 threads), then ``make handoff``.
