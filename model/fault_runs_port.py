"""Runs aimed at single faults in the statistics, parser, verdict merge and port link."""

from gen_cases import RUNS, Run, express, frame_bytes, m, payload, run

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


def byte_counter_carries(port):
    """Two carries of port `port`'s byte counter lower half with no write between them.

    A write sets the upper half and the value prepared for the next carry
    together, so one carry after a write reads only what the write prepared.
    The second carry reads the value that the first carry prepared. Each port
    presets its byte counter 64 below a carry, with its own upper half, and
    sends a 64-byte frame, which carries to a lower half of 0. Port `port`
    then sends eight frames of 8,200 bytes (65,600 bytes), which carry once
    more and wrap its upper half from 0xFFFF to 0. The counters are read
    after each carry. A second carry takes at least 16,385 words and the
    bench holds 32,768, so each port carries twice in a run of its own.
    """
    name = f"byte_counter_carries_{port}"
    r = Run(name, 24 + port, cycles=20000)
    uppers = [0x7FFE, 0x0000, 0x5A5A]
    uppers.insert(port, 0xFFFE)
    addresses = [0x0200_5E00_B000 + number for number in range(4)]

    for number, upper in enumerate(uppers):
        r.write(stat_address(m.ST_BYTES, number), (upper << 16) | 0xFFC0)
    start = r.barrier()

    last = start
    for number, da in enumerate(addresses):
        last = max(last, r.send(number, start + 2 * number, express(frame_bytes(r.rng, 64, da))))
    r.op_cycle = last + 120
    for number in range(4):
        r.read(stat_address(m.ST_BYTES, number))
    start = r.barrier()

    frames = [express(frame_bytes(r.rng, 8200, addresses[port])) for _ in range(8)]
    last = r.send_all(port, start, frames)
    r.op_cycle = last + 120
    r.read(stat_address(m.ST_BYTES, port))
    r.read(stat_address(m.ST_JUMBO, port))
    return r


for _port in range(4):
    RUNS[f"byte_counter_carries_{_port}"] = (lambda port=_port: byte_counter_carries(port))
