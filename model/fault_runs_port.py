"""Runs aimed at single faults in the statistics, parser, verdict merge and port link."""

from gen_cases import Run, express, frame_bytes, m, payload, run

STAT_BASE = 0x1000 + 0x40


def stat_address(index, port=0):
    return STAT_BASE + 0x100 * port + 4 * index


def lookalike_frame(rng, length, da, tci):
    """Untagged frame whose type field is 0x9100, one bit away from the VLAN tag."""
    header = list(da.to_bytes(6, "little")) + [0x02, 0x00, 0x5E, 0x10, 0x20, 0x31]
    header += [0x91, 0x00, tci >> 8, tci & 0xFF, 0x88, 0xF7]
    body = header + payload(rng, length - 4 - len(header))
    return body + m.fcs_bytes(m.fcs(body))


@run
def counter_carry():
    r = Run("counter_carry", 21, cycles=1400)

    # sequencer fires on the first event of port 0
    r.write(0x0040, 0b0001)
    r.write(0x0020, 0b0001)

    # byte counter 64 below a carry, trigger counter one below, upper halves 0 and 0x10
    r.write(stat_address(m.ST_BYTES), 0x0000_FF80)
    r.write(stat_address(m.ST_TRIGGER), 0x0010_FFFF)
    start = r.barrier()

    # The first frame counts without a carry and the second carries, so the
    # byte counter's upper half is taken from the value prepared by a count.
    da = 0x0200_5E00_C0C0
    last = r.send(0, start, express(frame_bytes(r.rng, 64, da)))
    last = r.send(0, last + 12, express(frame_bytes(r.rng, 64, da)))

    r.op_cycle = last + 120
    r.read(stat_address(m.ST_BYTES))
    r.read(stat_address(m.ST_TRIGGER))
    r.read(stat_address(m.ST_LAST_WORD))
    return r


@run
def vlan_lookalike():
    r = Run("vlan_lookalike", 22, cycles=1400)
    da = 0x0200_5E00_9100
    r.stream(0, da)
    start = r.barrier()

    # Read as tagged, the frame would carry VLAN ID 0x123 and miss the stream.
    # The second copy has only its start delimiter in the first word, which
    # puts byte 12 in lane 0.
    last = r.send(0, start, express(lookalike_frame(r.rng, 64, da, 0x0123)))
    last = r.send(0, last + 12, express(lookalike_frame(r.rng, 80, da, 0x0123)), split=(1,))

    r.op_cycle = last + 120
    r.read(stat_address(m.ST_TAGGED))
    r.read(stat_address(m.ST_UNTAGGED))
    r.read(stat_address(m.ST_MISS))
    r.read_stream_state(0, da)
    return r
