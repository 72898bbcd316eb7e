Run C3: release 1.0 built on a second machine, and repeat runs R2 to R5
=======================================================================

Run C3 (failed)
---------------

Run C3 is ``make signoff`` from a fresh clone of commit 6e98b72 (tag v1.0)
with an empty build folder, ``THREADS=8``, ``TERM=xterm``, ``TMPDIR=/tmp``
and the locked limits beside the clone, on a second machine of the same
kind as the one that built C2 (15 cores, AMD EPYC, 47 GB). It ran 3 h 49 min
and exited with status 2, because the flat timing failed. Its build folder
is not available here: the figures and log lines below are those reported
with the run, set beside C2's from C2's build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - C2 (release 1.0)
     - C3 (second machine)
   * - ``tsn_port`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed (``lock`` included); every figure
       equal to C2's
   * - ``iris_tsnt`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks passed (``lock`` included)
   * - top setup SS, hold FF (sign-off)
     - +5.8 ps, +7.6 ps
     - +4.2 ps, +10.0 ps
   * - top shift hold SS
     - +12.9 ps
     - +11.0 ps
   * - top cell area, timed endpoints, wire
     - 4454.07 um2, 24,454, 554,420 um
     - 4451.7 um2, 24,446, 554,320 um
   * - flat setup func SS, hold SS
     - +4.4 ps, +1.6 ps
     - **-1.1 ps**, +1.6 ps: FLAT TIMING FAIL
   * - clock report (skew)
     - ``clk_core`` 74.0, ``clk_half`` 80.1, ``clk_qtr`` 44.4 ps
     - ``clk_core`` 75.1, ``clk_half`` 82.1, ``clk_qtr`` 38.6 ps; pass
   * - SLVT, utilization, scan shift (both levels), reset simulation
     - pass
     - pass

The failing flat path, functional mode at SS::

    Startpoint: scan_in[5] (input port clocked by clk_core)
    Endpoint: u_port0/tx_ts[59]$_SDFF_PP0_
     569.95 ^ u_port1/counters[286]$_SDFFE_PP0P_/CLK   (reference pin of the input delay)
     355.60  925.55 v input external delay
     ... wire3038, wire3037 (BUFx16f), scan_in_5_buffer (BUFx2)
     ... u_port0/hold7241, hold6174, hold1678 (HB1xp67), input206 (BUFx2), hold1679 (HB1xp67)
            1344.44   data arrival time
            1343.33   data required time (capture clock 1385.46, uncertainty -27.0, setup -15.13)
              -1.12   slack (VIOLATED)

So the partition repeated on the second machine and the top did not, and
release 1.0's flat margins were smaller than the difference between two
builds of one commit.

Where the two builds part
-------------------------

The top's stage lines of both runs (ps, SS unless marked; a dash where the
line was not reported with C3):

.. list-table::
   :header-rows: 1

   * - line
     - C2
     - C3
   * - place
     - setup -25.3, area 59232.8 um2
     - equal
   * - cts_tree, cts, cts_hold_before, cts_hold
     - as in ``runs/c2_release.rst``
     - equal
   * - global_route
     - setup -68.4 TNS -1624.7, hold 3.1
     - equal
   * - global_route_repair
     - setup 18.8, hold 20.8
     - equal
   * - eco_setup_before
     - **setup -10.5 TNS -110.8, hold 15.3**
     - **setup -19.4 TNS -307.0, hold 15.0**
   * - eco_setup_global_route
     - setup -20.5 TNS -69.5, hold 2.2
     - equal
   * - eco_setup
     - setup -6.2 TNS -6.2, hold 7.9
     - setup -3.5 TNS -17.3, hold 7.6
   * - eco_hold_before (FF)
     - setup 245.4, hold 0.1
     - setup 247.0, hold 1.0
   * - eco_hold (FF)
     - setup 255.1, hold -5.0 TNS -7.9
     - setup 247.0, hold -4.1 TNS -10.4
   * - trim_slow_before
     - setup -9.4 TNS -93.3, hold 10.4
     - setup -4.9 TNS -37.1, hold 5.9
   * - trim_slow
     - setup -11.0 TNS -11.0, hold 11.4
     - setup 4.2, hold 10.2
   * - trim_fast (FF)
     - setup 243.9, hold 7.3
     - setup 237.9, hold 7.1
   * - trim_shift (FF)
     - setup 2481.3, hold 7.6
     - setup 2476.8, hold 10.0
   * - final
     - setup 5.8, hold 12.4
     - setup 4.2, hold 12.3

Every figure up to the end of global routing and its repair is equal, and
so is every sign-off figure of the partition. The first line that differs
is ``eco_setup_before``: the first timing of the ``eco`` stage, on the route
stage's database as OpenRCX extracts it. The next line,
``eco_setup_global_route``, is equal again: it times the same database
after the clock branch edits, with the signal wires taken out and routed
globally anew. Equal lines do not make equal databases, though (run R5
below differs from run T12 at the clock tree stage with every timing line
equal), and C3's databases could not be compared. So the first stage whose
result differs lies somewhere from ``cts`` to ``route``, and it shows first
in the detailed routes or their extraction.

Repeat runs on this machine
---------------------------

The route stage and the extraction were repeated here from C2's databases:

* R2: the top's ``route`` stage from C2's ``cts.odb``, in a second clone of
  6e98b72 at another path, in the usual environment.
* R3: the same stage in a third clone at a path of another length, with the
  environment cut down to ``PATH``, ``HOME`` (an empty folder),
  ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR=/tmp``,
  ``TERM=xterm`` and ``LANG``. R2 and R3 ran side by side, 16 threads on
  15 cores, so their thread timing differed from C2's, which ran alone.
* R4: OpenRCX on C2's ``route.odb``, once in the usual and once in the cut
  environment.

R2 and R3 wrote ``route.odb`` byte for byte as C2 did (sha256
``74c346a7e310e56e...`` in all three), in 832 s and 1223 s against C2's
941 s. R4's two SPEF files are equal apart from their date line. Earlier,
runs T11 and C2 (two folders) and R1 (the top built twice at one commit)
were equal too.

Later, with the changes of release 1.0.1, the clock tree stage did not
repeat on this machine either. Runs T12 (main build folder) and C4 (release
clone) started the top's ``cts`` stage from byte-identical ``place.odb``
files with equal stage keys, and wrote different ``cts.odb`` files. Their
logs are equal line for line, every timing figure included, up to the
mirroring step at the end of the tree session: ``optimize_mirroring``
mirrored 9,022 cells in T12 and 9,021 in C4, and the wire length after it
reads 503,410.3 um against 503,410.2 um. A third run of the stage, R5 (a
fourth clone, from T12's ``place.odb``), mirrored 9,021 cells and wrote
C4's ``cts.odb`` byte for byte. A fourth, T13 (a fifth clone, from C4's
``place.odb``), mirrored 9,022 cells and wrote T12's ``cts.odb``, and then
T12's ``route.odb`` and ``eco.odb`` byte for byte; it was stopped in the
trim stage when the session's time ran out. So this machine gave one of two
clock trees from equal inputs, and the stages after it repeated the tree
they were given. All four runs ran while other runs loaded the machine, so
the load alone does not tell the outcomes apart.

The cause
---------

Nothing in the project's files was found to explain the difference. Every
setting that a stage reads from the environment is in its key; the stage
scripts keep their order in Tcl dictionaries and sorted lists, never in
arrays, hashes or directory listings; every file that a stage reads is in
its key or is a kit file read in place. The environment, the checkout path
and the load changed neither the route stage (R2, R3) nor the extraction
(R4).

The cause lies in the tools: from equal inputs, OpenROAD's clock tree
stage gave two different results on this machine (T12 and T13 against C4
and R5),
differing first in the count that ``optimize_mirroring`` reports, and on
the second machine the top parted from C2 somewhere between the clock
tree stage and the first detailed routes.
What decides the outcome (thread scheduling, memory layout, the host's
processor) could not be found: the two outcomes on this machine came from
runs with the same environment, and the second machine and its databases
were not available. This machine is an AMD EPYC under KVM, 15 cores, with
AVX2 and FMA and without AVX-512, Linux 7.3.0 and glibc 2.41; the second
machine's details were not reported. Leaving out ``optimize_mirroring``
might remove one source, but no run could show that the stages would then
repeat, so it was not done; the README lists the limit plainly: the top's
stages usually repeat on one machine and are not guaranteed to.

What changed for release 1.0.1
------------------------------

The result is made to survive the spread between builds instead:

* The failing path is a functional-mode path from a scan input, which no
  flop samples with ``scan_en`` at 0. The flow's own constraints time the
  scan inputs on ``scan_clk`` only, so no stage ever saw this path, and its
  slack was whatever the layout gave. The functional mode now gives the
  scan inputs 5% of the cycle outside, as it gave the scan outputs
  (``constraints/iris_tsnt_func.sdc``, ``signoff/iris_tsnt.toml``): a budget
  with its reason, not an exception.
* The flat hold of +1.6 ps at SS (in both builds; C2's path is known) was
  on the paths from the partitions' ``evt_ts`` outputs to the collector. A partition's timing
  view holds one arc per output, from its nominal longest path, and the top
  took 0.95 of it as the shortest; the routed partition's shortest path is
  down to 0.907 of the longest at SS and 0.934 at FF. The top's early
  derate on the partitions is now 0.86, and ``make view-ratio`` checks it
  against the partition.
* The top's trim stage keeps 10 ps of setup instead of 5, and the final
  SLVT swap takes every path under 10 ps, not only the failing ones.

Runs T12 and C4 (``runs/c4_release.rst``) are the build and the release
made with these changes.
