Mutants surviving at release 1.0.1
==================================

The mutants check passed at both levels of release 1.0.1, but eight drawn
mutants survived the bench. We ran ``signoff run ... --only mutants`` on
commit a1c51d9 (folders ``build/mut/before_port`` and ``before_top``), wrote
a case from the reference model for each survivor that some input sequence
shows, and ran ``--only lock,design,bench,coverage,mutants`` again with the
new cases (``build/mut/after_port`` and ``after_top``). The draw is the
same in both runs.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - where
     - answer
   * - ``tsn_port``
     - 0
     - ``port_stats.sv:50``, bit 11 of the byte counter's prepared upper
       half stuck at 1
     - killed by ``counter_carry``
   * - ``tsn_port``
     - 12
     - ``gate_checker.sv:441``, ``reach_high_gt`` stuck at 0
     - killed by ``gate_landing_wrap``
   * - ``tsn_port``
     - 21
     - ``frame_parser.sv:304``, bit 4 of ``ether_type`` stuck at 0 when
       byte 12 arrives in lane 0
     - killed by ``vlan_lookalike``
   * - ``tsn_port``
     - 23
     - ``gate_checker.sv:734``, ``snapshot_gates[28]`` stuck at 0
     - killed by ``gate_landing_wrap``
   * - ``tsn_port``
     - 105
     - ``verdict_merge.sv:99``, ``head_tag[1]`` inverted in the bypass
     - survives: not reachable through the top
   * - ``tsn_port``
     - 107
     - ``port_stats.sv:72``, bit 4 of counter 13's upper half stuck at 0
       in its increment
     - killed by ``counter_carry``
   * - ``iris_tsnt``
     - 14
     - ``port_link.sv:60``, ``gcl_swap_done_in`` inverted for port 2
     - survives: timing that the specification leaves open
   * - ``iris_tsnt``
     - 92
     - ``gate_checker.sv:144``, the SWAP constant inverted in ``restart``
       of port 1
     - survives: timing that the specification leaves open

The new cases are written by ``model/fault_runs_port.py`` and
``model/fault_runs_gate.py`` through ``model/gen_cases.py``, which still
writes the twelve existing cases byte for byte:

* ``counter_carry`` presets the byte counter 128 below a carry and counter 13
  one below, arms the sequencer on port 0 and sends two 64-byte frames. The
  first counts without a carry and the second carries, so the byte counter's
  upper half comes from the value that a count prepared. Mutant 0 reads
  ``08010000`` for ``00010000`` and mutant 107 ``00010000`` for
  ``00110000``.
* ``vlan_lookalike`` sends untagged frames of type 0x9100, one bit away from
  the VLAN tag, to a stream on VLAN 0. In the second frame byte 12 falls in
  lane 0, where mutant 21 reads 0x8100, takes VLAN 0x123 and misses the
  stream.
* ``gate_landing_wrap`` steps the time of day to 40 ns before a wrap of its
  low word, inside a gate entry that ends 20 ns before the wrap. The search
  outlasts the entry, so only ``reach_high_gt`` sees that the entry has
  ended (mutant 12), and frames that look back two entries read bit 28 of
  the snapshot (mutant 23). Both mutants give verdict 22 for 20 on the
  first frame.

The bench takes twelve runs at most, and the twelve existing runs fill it.
The three cases therefore run as a second bench of the same top, named under
``[[extra_bench]]`` in ``signoff/tsn_port.toml`` and
``signoff/iris_tsnt.toml``. That bench counts for the coverage and mutants
checks but not under the release bars, and the ``bench`` check does not run
it.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - caught, all (before / after)
     - caught, control (before / after)
     - survivors after
   * - ``tsn_port``
     - 26 of 30 / 30 of 30
     - 18 of 20 / 19 of 20
     - 105
   * - ``iris_tsnt``
     - 29 of 30 / 29 of 30
     - 19 of 20 / 19 of 20
     - 14, 92

The tool's lines from the runs after the change::

    PASS  mutants      2 of 2 items passed, 249 s      (tsn_port)
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 434 s      (iris_tsnt)

Under the release bars only the twelve runs count, which catch 26 and 18 of
the partition's mutants, as before. The bench's runs took 2.9 s and 3.1 s of
simulation at the two levels.

The three survivors
-------------------

Mutant 105 changes the verdict merge only when a verdict arrives in the same
cycle as its frame's last word. At the top a verdict reaches port 0's merge
at least 4 cycles before the merge, because the parser and checkers take 42
cycles against the merge at 46, and port 0 wins ties. A copy of the RTL with
a monitor showed at least 4 cycles of lead over the twelve runs, 64-frame
bursts and 96 sustained patterns on four ports (2 cycles on any port). The
partition's own ``vrd_*`` inputs could show the mutant, so no equivalence
check was made, but no input of the top reaches that timing. The bench drives
the partition only through the top.

Mutants 14 and 92 change when a gate search starts or ends after a gate list
is swapped: port 2 leaves the SWAP state 2 to 4 cycles after ``fire``
instead of 8 to 9 (mutant 14), and port 1 restarts a search on a time step
without waiting for the swap (mutant 92). The search then ends 5 to 13
cycles earlier. The specification bounds the search's end (192 + 5 times
the list length cycles) but not its start, so the reference model accepts
either verdict for frames inside that window, and refuses stimulus whose
result depends on it. A scratch case with the model's check relaxed showed
mutant 14 (verdict 22 for 24 with an entry boundary 78 ns after the change
time), so the block's outputs do tell both mutants apart; an equivalence
check would fail and was not run. The bench cannot be given an expected
result for them.

Not run: gate-level simulation of the new cases, and an equivalence check
for any survivor.
