# Iris-TSNT

Iris-TSNT is the time-sensitive-networking conformance trigger of a four-port
25GbE Ethernet analyzer. Every word that a MAC front-end hands it leaves again
exactly 48 `clk_core` cycles later, and the last word of each mPacket carries a
verdict (CRC and mCRC, 802.1Qbv gate window, stream arrival window,
credit-based shaper) and a trigger mark from a four-level sequencer. It is
built in ASAP7 at 1.125 GHz with two divided clocks, as a port partition
(`tsn_port`) hardened once and placed four times, and a top (`iris_tsnt`) with
the shared logic and 16 SRAMs.

![routed top: the four partitions on the west, the logic strip coloured by unit, the SRAM columns on the east](runs/iris_tsnt_small.png)

**Release 1.0.3** (`doc/release.rst`) is run C8 (`runs/c8_release.rst`):
the partition of release 1.0.2 and a top laid out from synthesis on the
current RTL, in a fresh clone at 8 threads. `make handoff-keys` shows every
stage of both levels current at the release commit. Both levels read
`SIGNOFF PASS`, also with the release bars (`signoff run --release`), and
every project check and both hand-off checks pass (weak points below).

**Toward release 1.1.** Work toward release 1.1 cuts hold cells at their
cause. Release 1.0.1's hold cells are classified in
`runs/hold_cells_1_0_1.rst` (`make hold-classes`, `make hold-estimate`): 88%
of the partition's 6,619 sit on scan hops stitched before the clock tree
existed. Runs P13 to P16 and T14 (`runs/p13_p16_scan_order.rst`, commit
3d1db53) stitched the chains again after the tree in the order of its
leaves. The partition of run P15 then passed every sign-off check except
`record`, with 1,304 hold cells and 30,011 placed cells (release 1.0.1:
6,619 and 35,110), at 18% more wire and 0.5% more power. The top built on it
(T14) stopped in its trim stage on a router error (DRT-1231), which the
trim stage now answers with a new routing session, so those changes have no
whole sign-off, and the flow on this branch does not carry them.

**Repeated and not repeated.** The partition repeats: run C3 on a second
machine matched C2 in every sign-off figure (its files were not available to
compare), and C4 rebuilt it byte for byte as C2 and P12 had here. The top does not repeat exactly, on a second
machine or even on this one: C3 parted from C2 after global routing, and
on this machine runs T12 and C4, built from equal inputs, parted at the
clock tree stage, where OpenROAD's `optimize_mirroring` mirrored 9,022 and
9,021 cells (two repeats of the stage, R5 and T13, gave one outcome each,
and the later stages then repeated). No setting was found that could be shown to remove this (a
tool result, listed below). Release 1.0.1 repeated on a second machine
when its tree stage gave C4's outcome: run C5 built a1c51d9 there from an
empty build folder, its tree stage mirrored 9,021 cells, and every figure
reported from there equals C4's, both SIGNOFF PASS lines included
(`runs/c5_second_machine.rst`). Its two builds here, T12 and C4, both
passed every check; their top figures differ by up to 26 ps in places
(below).

## Targets and results

Figures at the slow corner use 5% derates and the specification's
uncertainty. They come from run C8's sign-off runs of both levels with the
release bars and from the project's checks on it (the partition's figures
are also those of C7, C6, C4, P12 and C2). Runs are listed in `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| event rate, sustained minimum frames on four ports | at least 148.8 events/us | 150 events/us | bench `workload` |
| latency of every word | exactly 48 `clk_core` cycles | 48 minimum, 48 maximum | all 12 bench runs |
| partition cells | about 25,000, at most 50,000 | 25,276 synthesized, 35,110 placed | C8 |
| top cells of its own | about 17,000, at most 34,000 | 20,487 synthesized with 4 partitions and 16 SRAMs as instances; 30,184 placed | C8 |
| setup at SS, 889 ps | no negative slack | partition +13.2 ps (sign-off); top +11.4 ps (sign-off); flat +11.4 ps | C8 |
| hold at SS and FF | no negative slack | partition +11.5 ps SS, +8.6 ps FF (sign-off); top +27.9 ps SS, +10.1 ps FF, the same in shift (sign-off); flat +29.0 ps SS and +8.8 ps FF, the same in shift | C8 |
| insertion delay | 600 ps `clk_core`, 715 ps divided, pin to leaves | flat, at SS: `clk_core` 594.6 ps, `clk_half` 576.1 ps, `clk_qtr` 575.4 ps | C8 |
| skew | 100 ps in a domain and at crossings with `clk_core` | flat, at SS: `clk_core` 90.2 ps, `clk_half` 57.9 ps, `clk_qtr` 25.9 ps; crossings `clk_core` to `clk_half` 65.0 ps, to `clk_qtr` 26.1 ps (`clk_half` to `clk_qtr` 46.2 ps, reported) | C8 |
| SLVT share | at most 32% of cells | 1.32% of the flat design's cells | C8 |
| partition utilization | 58% | 56.35% (sign-off) | C8 |
| channels between partitions | at most 12 um | 10.26 um (C8); the `rx` buffer channel on the west edge is 8.208 um (C4) | C8, C4 |
| die area | partition at most 10,216 um2, top at most 88,784 um2 | 10,215.3 um2 and 88,783.6 um2 | C8 |
| routing layers | M1 to M5 partition, M1 to M7 top | partition signals on M2 to M5; top signals on M2 to M7 | C8 |
| static IR drop | 0.4% partition, 2.6% top | partition 0.32%; top 2.04% with the bumps as sources | C8 |
| DRC and LVS | clean | no router violation; no DRC violation beyond a stock block's in the windows drawn; LVS traced with the SRAMs as black boxes | C8 |
| mutants caught | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20 with the fault runs, 26 of 30 and 18 of 20 by the twelve release runs alone; top 29 of 30 and 19 of 20 | C8, `runs/mutants_1_0_1.rst` |
| coverage | 90% of lines and branches | partition 99.1% of lines, 98.2% of branches; top 99.3% of lines, 98.1% of branches | C8 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks pass); top SIGNOFF PASS (31 checks pass); `lock` included, with the locked limits beside the clone; both with `--release` | C8 |

What changed to get here is in `runs/p12_t11_correlation_clock_tree.rst`.
The flow's own timing did not see the gated registers in the shift mode,
because the kit's clock gate model passes no clock with `scan_en` held at 1;
the flow now reads the same run-time copies of the views as sign-off and
loads its constraints in sign-off's order, and `make mode-timing` shows the
flow's worst setup and hold of each mode and corner within 0.01 ps of
sign-off's. The divided clocks have a tree of their own: clock gates copied
beside their registers, a trunk with a tap per port band, and the tree
builder within each band.

Nothing is open at sign-off, and `tb/pending` holds no row. Every project
check passes. These are weak points that still pass, or what was not run:

* The four-state reset simulation (`make xcheck`) leaves `half_phase` and
  `qtr_phase` unchecked while the power-up reset of its first order is
  held. The divide counter has no reset and runs through every reset, so
  from the simulator's unknown start it is known only from its clear at the
  release. Every control output is checked in every other window, and is
  known in all seven release orders (`runs/c8_release.rst`).
* The top's stages do not always repeat: from equal inputs, OpenROAD's clock
  tree stage gave T12 and C4 different layouts on this machine (the first
  difference is one cell more mirrored by `optimize_mirroring`), and on a
  second machine release 1.0's top parted from C2 in its detailed routes
  (`runs/c3_second_machine.rst`). Repeats of the tree pass (R6,
  `runs/hold_cells_1_0_1.rst`) placed the variation in `optimize_mirroring`
  run at the end of the tree's own session: on the saved database, in a
  session of its own, it gave one result 16 times out of 16. The flow that
  mirrors in a fresh session (commit 3d1db53) has no whole sign-off yet, so
  the main line still mirrors as release 1.0.1 did. The figures of the top are one
  build's. Between T12 and C4 the top's setup in sign-off read +23.1 and
  +13.4 ps and the flat functional hold at SS +4.0 and +29.6 ps; every
  check passed in both. C8's top is a new layout of new RTL and was built
  once.
* Two of C8's figures pass by little. The worst signal slew is 315 ps at
  SS against 320 ps, and the flat hold at FF is +8.8 ps, inside the
  partitions. The latest top `clk_core` registers reach 594.6 ps against
  the 600 ps insertion limit only after the `clock_late` stage swapped two
  of their clock buffers to SLVT: the tree stage had split their leaf net
  for slew and left them at 604.9 ps (`runs/c8_release.rst`).
* The trim stage's detailed router can stop on a pin without an access
  point on a net that it was not asked to route (DRT-1231, in C8 and in
  T14). The pass then goes on in a new OpenROAD session with that net added,
  which routed C8 clean; why the router needs the pin was not found.
* The partitions' timing views carry one clock-to-output arc, the longest
  path; the top's early derate of 0.86 on them covers the shortest path
  (`make view-ratio`). The top's own views are written the same way, and
  their ratio was not measured (`doc/integration.rst`).
* The SRAM branch of `clk_half` is balanced on estimated wires only; after
  the routed ECO its mean arrival was 41.7 ps before the `clk_half`
  registers' in C4 (not measured since; C8's `clk_half` skew is 57.9 ps).
* The trim stage still copies clock drivers for register clock pins over
  55 ps at SS (one copy in C8, 14 in C6 and C7, 6 in C4).
* The SRAM views are typical only, so SS and FF figures through an SRAM,
  the SRAM power and the IR drop that rests on it are estimates; sign-off's
  power adds each SRAM view's power to the specification's, about 26 mW
  high. Dynamic IR drop, electromigration, a capture-mode timing and test
  pattern generation were not run.
* Three drawn mutants survive the bench (`runs/mutants_1_0_1.rst`). The
  partition's mutant 105 changes the verdict merge only when a verdict
  arrives with its frame's last word, which no input of the top can bring
  about. The top's mutants 15 and 93 (14 and 92 before the top's RTL
  changed) move the end of a gate search after a list swap by 5 to 13
  cycles, inside the window that the specification leaves open, so the
  reference model gives no expected result for them. The cases that kill
  the other five, `unaligned_registers` and `byte_counter_carries_0` to
  `_3` (`runs/byte_counter_carries.rst`), run as a second bench
  (`[[extra_bench]]`), because the bench holds twelve runs at most; they do
  not count under the release bars. The withdrawn AXI4-Lite access and the
  `SEQ_CTRL` arm against an event are tested only by `tb/directed_tb.sv`,
  which sets flops by hierarchical assignment and so is no sign-off bench,
  and their branches count for no coverage. Since the top forms partition
  addresses with bits 1:0 at 0, the partition's decode of those bits is
  unreachable through the top.
* The top's Liberty views are written in constraints in which the divided
  clocks are left as `clk_core` through their gates, so the chip must apply
  the multicycles of `doc/integration.rst` to the AXI4-Lite and
  capture-controller ports. `make check-liberty` compares the views of both
  levels with the routed timing within its 3 ps tolerance, on a few ports
  that it chooses (the inputs and outputs with the least slack, and the
  clocks). A view leaves out the wire from an output's driver to its pin,
  so the trim stage gives every output without one a buffer beside its
  pin. On C8 both levels pass, and `half_phase` agrees within 1.2 ps.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit tests of the model and of the project's own checks, the
four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the flow of `tsn_port`
through global placement with the floorplan check, synthesis of the top, and
`signoff run --early` on both levels. It took under 10 minutes on 15 cores.

Besides the bench's twelve runs and the three single-fault cases of
`runs/mutants_1_0_1.rst` in the second bench, these tests check rules that
the bench's stimulus does not reach:

* `tests/cases/byte_counter_carries_0` to `_3` (second bench): each port's
  byte counter carries twice with no write between, the second carry
  wrapping its upper half from 0xFFFF to 0, so the upper half is taken from
  the value that the first carry prepared. A change of that value (for
  example a count down at line 52 of `rtl/port_stats.sv`) passes every other
  run (`runs/byte_counter_carries.rst`).
* `tests/cases/unaligned_registers` (second bench): reads and writes with
  address bits 1:0 not 0 in every window, the partition registers and
  counters of all four ports included.
* `tests/test_directed_tb.py` (`tb/directed_tb.sv`, Icarus):
  `test_withdrawn_access`, in which a write to a partition register or to
  the highest word of a stream table entry, and a read, whose VALID falls
  with `rst_half_n` after the slave raised READY make no transfer and get no
  response; `test_arm_sweep` and `test_arm_sweep_disarmed`, a `SEQ_CTRL`
  write swept across one port-0 event with the sequencer armed and
  disarmed, in which the event is judged either before the write or after
  it, and after the write's response advances the sequencer and leaves it
  armed; and `test_power_up_clears_divide_counter`, a power-up with the edge
  flag at 1 and all three resets seen asserted from the first cycle, from
  each of the four counter values, after which the phases follow the count
  cleared at the release.
* `tests/test_trigger_sequencer.py` (`tb/trigger_sequencer_tb.sv`): every
  mix of arm request, event, match, last level, rearm and `cap_rearm` on
  one `clk_qtr` edge, from every reachable state, against the table of
  requests that meet (640 cases).
* `tests/test_clock_gen.py` (`tb/clock_gen_tb.sv`): the divide counter from
  all 512 start states of the clock generator's unreset flops in 7 release
  orders, and from an unknown start on the RTL and on a netlist of Yosys's
  generic cells, with the count after every release checked for 24 cycles.

`make signoff` rebuilds both levels to their hand-off views (partition first,
then the top on the partition's views), writes the top's bump feed points,
and then runs every check, continuing past failures: the sign-off command on
each level, the project's own checks (`make checks`: flat timing in both
modes at SS and FF, clock insertion and skew, crossing skew for every pair
of clocks, SLVT share, utilization and channel width, and the partitions'
early derate against their shortest and longest paths), the scan shift
simulation through every chain of both final netlists and the four-state
reset simulation. A stage is rebuilt when the content of its inputs or
settings changes, and a stage whose inputs changed while it ran fails
instead of being marked done. At a fixed thread count the partition's
stages repeat exactly, on this machine and on a second one (runs C2, C3 and
C4); the top's usually repeat on this machine (R1, C2, R2 to R5) but not
always (T12 and T13 against C4 and R5). Release 1.0 did not repeat on a
second machine (C3), and release 1.0.1 did (C5). The partition of releases 1.0.2 and 1.0.3 (C6, on a
new machine of the same kind) gave every sign-off figure of C4's. GDS files
are written without time stamps, while a SPEF keeps its date line. Run C4
ran the target in one piece in a fresh clone in 2 h 54 min at 8 threads on
15 cores.

Other targets: `make STAGE LEVEL=tsn_port|iris_tsnt`, where the stages are
`synth floorplan pins pdn scan gplace place cts route eco fill final abstract`
(the top adds `macros`, `trim` and `clock_late` and builds the partition's views first;
`eco` repairs the routed layout on its extracted wires and routes it again,
and at the top also rebalances the clock branches; the top's `trim`
delays early leaves of its `clk_core` registers, moves constant-output
buffers beside their pins, gives an output without a driver of its own a
buffer beside its pin, repairs register clock-pin slew, signal slew,
setup and hold on the extracted wires and routes only the nets that
changed, and starts its router again in a new session where the router
stops on a pin without an access point; `clock_late` swaps the clock
buffers ahead of top `clk_core` registers later than 595 ps at SS to SLVT;
`final` is an SLVT swap on the filled layout), `make images` for the layout pictures of both
levels by unit and by clock domain (those in `runs/` are copies),
`make image LEVEL=... IMAGE_STAGE=...` for a plain picture of one stage,
`make mode-timing LEVEL=...` for each mode's worst setup and hold at SS and
FF beside the last sign-off run's, `make stage-clocks LEVEL=iris_tsnt` for
the insertion, skew and crossing skew after each stage from the tree on,
`make power-sources LEVEL=iris_tsnt` for the bump feed
points (the committed copy is `signoff/iris_tsnt_power.toml`, compared by
sign-off's `rebuilt` check), `make cases` to regenerate the bench's stimulus
and expected results from the reference model, and `make xcheck` for the
four-state reset simulation. The build folder is `build/`; keep it on a
large disk, for example as a link.

`make handoff` collects the hand-off views of both levels into
`build/handoff/LEVEL/` once it has checked that every stage is current: the
GDS, the abstract LEF, one Liberty view for each of SS, TT and FF (each
written in a session of its own), the final netlist, the SPEF (one RC rule
set serves every corner), the constraints by mode and a manifest. It then
checks that every port is a pin of each view with timing arcs, and compares
each view with the routed level's own timing at its boundary
(`scripts/check_liberty.py`). `doc/integration.rst` describes the views.

Tools the project needs: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (read in place, never
copied).

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes (`integration.rst`) and the release (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file; `tsn_port.f` and `iris_tsnt.f` list them |
| `tb/` | the self-checking testbench, the four-state reset bench, the directed and unit benches, and the open items (`pending`) |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD stage scripts and each level's settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table, run records and layout pictures |
