Run C5: release 1.0.1 on a second machine
=========================================

Run C5 is ``make signoff`` from a fresh clone of commit a1c51d9 (release
1.0.1) on a second machine of the same kind as ours (15 cores, AMD EPYC,
47 GB), with ``THREADS=8``, an empty build folder and the locked limits
beside the clone. It ran from 00:37:40 to 04:05:39 UTC on 2026-12-27
(3 h 28 min) and exited with status 0. Neither its databases nor its logs
were available here, so this record gives the figures as they were reported
from that machine, and nothing in it was compared file by file.

The top's clock tree stage mirrored 9,021 cells, as in C4, and every figure
reported equals C4's:

.. list-table::
   :header-rows: 1

   * - figure
     - C4 (this machine)
     - C5 (second machine)
   * - partition sign-off
     - ``SIGNOFF PASS tsn_port: 28 passed``
     - ``SIGNOFF PASS tsn_port: 28 passed``
   * - top sign-off (``lock`` and ``record`` included)
     - ``SIGNOFF PASS iris_tsnt: 31 passed``
     - ``SIGNOFF PASS iris_tsnt: 31 passed``
   * - top setup at SS (ns)
     - 0.013438
     - 0.013438
   * - top hold (ns)
     - 0.010101
     - 0.010101
   * - top cell area (um2)
     - 4,464.5
     - 4,464.5
   * - top wire (um)
     - 554,471.4
     - 554,470 as reported
   * - top power (mW)
     - 96.748
     - 96.748
   * - flat setup, functional, SS (ps)
     - +13.2
     - +13.2
   * - flat hold, functional, SS and FF (ps)
     - +29.6 and +8.8
     - +29.6 and +8.8
   * - flat hold, shift, SS and FF (ps)
     - +10.6 and +8.8
     - +10.6 and +8.8

The clock report, the SLVT share, utilization, the view ratio, both scan
shift simulations and the four-state reset simulation passed there too. The
wire length was reported to the micron, and we could not tell from the
report whether it was rounded down from C4's figure.

So release 1.0.1 repeated on a second machine when its top's tree stage gave
C4's outcome. On this machine the same stage, from equal inputs, has given
either 9,021 or 9,022 mirrored cells (``runs/c3_second_machine.rst``); a
build whose tree stage gives 9,022 is T12's layout, which also passed every
check with different top figures.
