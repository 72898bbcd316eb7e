"""Runs aimed at single faults in the gate checker."""

import iris_model as m
from gen_cases import Run, cycle_at, gate_list, gate_probe, run


@run
def gate_landing_wrap():
    """A search that lands in an entry ending just before a wrap of the low word of tod.

    A time step puts tod 40 ns before the wrap, in an entry that ends 20 ns
    before it. The search outlasts both, so the tracker starts behind tod with
    a higher upper word than the entry end, and must still catch up. Port 0
    then looks back two entries in every following entry. Each entry opens one
    class, and the frames of the first cycle are of the class that the entry
    two back opens, those of the second of one it keeps closed.
    """
    r = Run("gate_landing_wrap", 18, cycles=3000)
    tod = r.stim.tod
    wrap = 0x7A3B_0001_0000_0000
    entries = [(100, 1 << i) for i in range(8)]
    cycle_ns = 800
    base = wrap - 20 - 300 - 4 * cycle_ns
    schedule = m.Schedule(base, cycle_ns, entries)
    r.write(0x1000, 1)
    gate_list(r, 0, entries, cycle_ns, base=base, change=tod(r.op_cycle))

    step_at = r.barrier(gap=100)
    r.stim.tod_steps.append((step_at, wrap - 40))
    assert schedule.locate(wrap - 40)[2] == wrap - 20

    # Probe from the second entry after the one that the search surely keeps
    search_end = step_at + m.search_bound(len(entries)) + m.SEARCH_MARGIN
    start = schedule.locate(tod(search_end))[2] + 100
    for number in range(2 * len(entries)):
        entry = schedule.locate(start)[0]
        cycle = cycle_at(r, search_end, start + 50)
        opened = schedule.gate_of(entry - 2).bit_length() - 1
        pcp = opened if number < len(entries) else (opened + 3) % 8
        gate_probe(r, 0, cycle, start - 150, pcp)
        start += 100
    r.op_cycle = cycle + 100
    r.read(0x1004)
    return r
