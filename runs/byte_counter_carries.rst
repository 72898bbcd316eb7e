Byte counter: a second carry with no write between
==================================================

A one-line fault in ``rtl/port_stats.sv`` passed every run of both benches.
Line 52 counts up the value prepared for the byte counter's upper half
(counter 2) at a carry of its lower half::

    old: high_plus <= high_plus + 16'd1;
    new: high_plus <= high_plus - 16'd1;

The counter takes the prepared value only at the next carry. A write to the
counter sets the upper half and the prepared value together, and the reset
sets them to 0 and 1, so the fault shows only at a second carry with no
write between, at least 65,537 counted bytes after the write. No run
counted that many bytes on one port: ``counter_carry`` presets the counter
128 below a carry and carries once.

The runs
--------

``model/fault_runs_port.py`` writes four runs,
``byte_counter_carries_0`` to ``byte_counter_carries_3``, through
``model/gen_cases.py``, which still writes every other case byte for byte.
In run ``byte_counter_carries_p``:

* every port's byte counter is preset 64 below a carry, with an upper half
  of 0xFFFE on port p and 0x7FFE, 0x0000 and 0x5A5A on the others, in order;
* each port sends one 64-byte frame, which carries to a lower half of 0, and
  the four counters are read;
* port p sends eight frames of 8,200 bytes (65,600 bytes), which carry once
  more and wrap the upper half from 0xFFFF to 0, and port p's byte counter
  (expected ``00000040``) and counter 23 (mPackets over 1522 bytes,
  expected 8) are read.

A second carry takes at least 16,385 words of one port, and the bench holds
32,768 words in a run, so each port carries twice in a run of its own. A
drawn mutant at the top changes one instance, and each port's counter is
covered by one run. The four runs are in the second bench
(``[[extra_bench]]``) of ``signoff/tsn_port.toml`` and
``signoff/iris_tsnt.toml``, since the first holds twelve runs, so they count
for the coverage and mutants checks and not under the release bars.

With the fault
--------------

The sign-off bench was built with Verilator by the command line that
``signoff run signoff/iris_tsnt.toml --only bench`` wrote beside its log
(``bench/build.log.cmd`` and ``bench/compile.log.cmd``), with
``rtl/port_stats.sv`` replaced by a copy in which line 52 reads as above,
and every run of both benches was run on it with ``+verilator+seed+1
+period_ns=0.889``:

* the twelve runs of the first bench and ``gate_landing_wrap``,
  ``counter_carry``, ``vlan_lookalike`` and ``unaligned_registers``: BENCH
  PASS;
* ``byte_counter_carries_0`` to ``_3``: BENCH FAIL, each on the read of its
  own port's byte counter after the second carry, for example::

      ERROR cycle 17293: AXI  read 1048: expected resp 0 data 00000040, seen resp 0 data fffe0040

  (port 1 reads at ``1148``, port 2 at ``1248``, port 3 at ``1348``).

On the RTL as it is, the four runs read BENCH PASS on the bench built by the
same command.

Sign-off's function checks
--------------------------

``signoff run signoff/tsn_port.toml`` and ``signoff/iris_tsnt.toml``, each
``--only lock,design,bench,coverage,mutants -j 7``, on the RTL as it is
with the four runs in the second bench, printed PASS for all five checks
at both levels, with the figures and survivors that run C8 gave without
the four runs:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``tsn_port``
     - 30 of 30
     - 19 of 20 (survivor 105)
     - 99.1%
     - 98.2%
   * - ``iris_tsnt``
     - 29 of 30 (survivor 15)
     - 19 of 20 (survivor 93)
     - 99.3%
     - 98.1%

The draw holds no mutant of ``high_plus`` in its count, so these figures
do not move; the fault above is shown only by the runs with it built in.

Not run: gate-level simulation of the new runs.
