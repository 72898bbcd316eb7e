#!/usr/bin/env python3
"""Writes the stimulus and expected results of every bench run to tests/cases/."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import iris_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

T0 = 0x0000_0005_FFFF_E000
STAMP_NS = 24
OP_SPACING = 12
OP_SLACK = 240

FLAG_CAP = 1
FLAG_NOISE = 2
FLAG_WORKLOAD = 4
FLAG_CLEAR_PHASES = 8

KIND_CODES = {"write": 0, "read": 1, "read_reset": 2, "write_reset": 3, "write_half": 4}


# Frames and mPackets

def payload(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def frame_bytes(rng, length, da, vid=None, pcp=0, bad_crc=False):
    """Frame of `length` bytes, FCS included, with a VLAN tag when vid is given."""
    header = list(da.to_bytes(6, "little")) + [0x02, 0x00, 0x5E, 0x10, 0x20, 0x30]
    if vid is not None:
        tci = (pcp << 13) | vid
        header += [0x81, 0x00, tci >> 8, tci & 0xFF]
    header += [0x88, 0xF7]
    body = header + payload(rng, length - 4 - len(header))
    crc = m.fcs(body)
    if bad_crc:
        crc ^= 0x00010000
    return body + m.fcs_bytes(crc)


def runt(rng, length, da, good=True):
    """A short frame of `length` bytes, FCS included."""
    body = (list(da.to_bytes(6, "little")) + payload(rng, 64))[:length - 4]
    crc = m.fcs(body) ^ (0 if good else 0x80)
    return body + m.fcs_bytes(crc)


def express(frame):
    return [m.SMD_E] + frame


def preempted(frame, sizes, index, skip=None, bad_mcrc=None):
    """mPackets of a preemptable frame; sizes are the frame bytes of each but the last."""
    body = frame[:-4]
    packets = []
    offset = 0
    state = m.CRC_INIT
    count = 0
    for number, size in enumerate(sizes):
        chunk = body[offset:offset + size]
        offset += size
        state = m.crc_update(state, chunk)
        mcrc = m.crc_final(state) ^ 0x0000FFFF
        if number == bad_mcrc:
            mcrc ^= 0x00000100
        if number == 0:
            head = [m.SMD_S[index]]
        else:
            head = [m.SMD_C[index], m.FRAG_COUNT[count % 4]]
            count += 1
        packets.append(head + chunk + m.fcs_bytes(mcrc))
    tail = [m.SMD_C[index], m.FRAG_COUNT[count % 4]] if sizes else [m.SMD_S[index]]
    packets.append(tail + body[offset:] + frame[-4:])
    if skip is not None:
        del packets[skip]
    return packets


def verify_packet(smd):
    body = [0] * 60
    return [smd] + body + m.fcs_bytes(m.fcs(body) ^ 0x0000FFFF)


def to_words(data, split=()):
    """Words of an mPacket; `split` gives the byte count of each leading word."""
    sizes = list(split)
    used = sum(sizes)
    sizes += [4] * ((len(data) - used + 3) // 4)
    words = []
    start = 0
    for size in sizes:
        chunk = data[start:start + size]
        start += size
        value = 0
        for lane, byte in enumerate(chunk):
            value |= byte << (8 * lane)
        words.append((value, (1 << len(chunk)) - 1))
    return words


def colliding_addresses(rng, vid, count, base=0x0200_5E00_0000):
    """Addresses with the same h1 for one VLAN ID, and distinct h2."""
    by_h1 = {}
    while True:
        da = base | rng.randrange(1 << 24)
        key = m.stream_key(da, vid)
        group = by_h1.setdefault(m.hash_h1(key), [])
        if all(m.hash_h2(m.stream_key(other, vid)) != m.hash_h2(key) for other in group):
            group.append(da)
        if len(group) >= count:
            return group


# A run under construction

class Run:
    def __init__(self, name, seed, cycles, flags=FLAG_CAP | FLAG_NOISE):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = m.Stimulus(cycles=cycles, tod_start=T0)
        self.flags = flags
        self.op_cycle = 40
        self.spacing = OP_SPACING
        self.streams = {}
        self.used = [dict() for _ in range(4)]
        self.after_model = []
        self.checks = []

    # Stimulus

    def send(self, port, cycle, data, ts=None, err_word=None, gaps=(), cut=None, split=()):
        """Places an mPacket from `cycle` on; returns the cycle of its last word."""
        words = to_words(data, split)
        if cut is not None:
            words = words[:cut]
        if ts is None:
            ts = (self.stim.tod(cycle) - STAMP_NS) & m.MASK64
        at = cycle
        for number, (value, be) in enumerate(words):
            if number in gaps:
                at += gaps[number] if isinstance(gaps, dict) else 1
            if at in self.stim.words[port]:
                raise ValueError(f"{self.name}: port {port} cycle {at} used twice")
            word = m.Word(value, be, sop=number == 0,
                          eop=number == len(words) - 1 and cut is None,
                          err=number == err_word, ts=ts if number == 0 else 0)
            self.stim.words[port][at] = word
            at += 1
        return at - 1

    def send_all(self, port, cycle, packets, spacing=12):
        last = cycle
        for packet in packets:
            last = self.send(port, cycle, packet)
            cycle = last + spacing
        return last

    # Register access

    def op(self, kind, addr, data=0, cycle=None, strb=0xF, reset_length=0, latest=None):
        if cycle is None:
            cycle = self.op_cycle
            self.op_cycle += self.spacing
        op = m.AxiOp(cycle=cycle, kind=kind, addr=addr, data=data & m.MASK32, strb=strb,
                     latest=latest if latest is not None else cycle + OP_SLACK,
                     reset_length=reset_length)
        if kind == "read" and 0x1040 <= addr < 0x1400 and 0x40 <= (addr & 0xFF) < 0xA0:
            op.stat_counter = True
        self.stim.axi.append(op)
        return op

    def barrier(self, gap=200):
        """Cycle at which traffic may start; every access placed before must be done by then."""
        start = self.op_cycle + gap
        for op in self.stim.axi:
            if op.cycle < start and op.latest > start - 40:
                op.latest = start - 40
        return start

    def write(self, addr, data, cycle=None, **extra):
        return self.op("write", addr, data, cycle, **extra)

    def read(self, addr, cycle=None, **extra):
        return self.op("read", addr, 0, cycle, **extra)

    def write_entry(self, addr, value, words, cycle=None):
        for i in range(words):
            self.write(addr + 4 * i, (value >> (32 * i)) & m.MASK32,
                       None if cycle is None else cycle + i * OP_SPACING)

    def read_entry(self, addr, words):
        for i in range(words):
            self.read(addr + 4 * i)

    def stream(self, port, da, vid=0, min_interval=0, max_interval=0, count=0,
               violations=0, last_ts=0, slot=None):
        key = m.stream_key(da, vid)
        h1, h2 = m.hash_h1(key), m.hash_h2(key)
        if slot is None:
            slot = h1 if h1 not in self.used[port] else h2
        if slot in self.used[port] or slot not in (h1, h2):
            raise ValueError(f"{self.name}: no free slot for stream {da:#x} on port {port}")
        self.used[port][slot] = key
        self.write_entry(0x2000 + 0x800 * port + 8 * slot, key | (1 << 60), 2)
        state = (last_ts & m.MASK64) | (count << 64) | (violations << 80) \
            | (min_interval << 96) | (max_interval << 112)
        self.write_entry(0x4000 + 0x1000 * port + 16 * slot, state, 4)
        self.streams[(port, da, vid)] = slot
        return slot

    def read_stream_state(self, port, da, vid=0):
        slot = self.streams[(port, da, vid)]
        self.read_entry(0x4000 + 0x1000 * port + 16 * slot, 4)

    def read_stats(self, port):
        for i in range(m.STAT_NAMES):
            self.read(0x1000 + 0x100 * port + 0x40 + 4 * i)

    def reset(self, start, domains, length):
        self.stim.resets.append((start, start + length, domains))

    def miss_address(self, port):
        """An untagged address that hits no stream of the port."""
        while True:
            da = 0x0A00_0000_0000 | self.rng.randrange(1 << 32)
            key = m.stream_key(da, 0)
            if m.hash_h1(key) not in self.used[port] and m.hash_h2(key) not in self.used[port]:
                return da

    # Output

    def build(self):
        model = m.Model(self.stim).run()
        for adjust in self.after_model:
            adjust()
        for check in self.checks:
            check(model)
        return model

    def either(self, op, delta):
        """Accepts a second read value where the order against an event is open."""
        def adjust():
            op.alt = (op.expect_resp, (op.expect_data + delta) & m.MASK32)
            op.alt_always = True
        self.after_model.append(adjust)


def encode_runs(run, model, directory):
    directory.mkdir(parents=True, exist_ok=True)
    stim = run.stim
    header = f"// Generated by model/gen_cases.py for run {run.name}; do not edit.\n"

    words = []
    stamps = []
    for port in range(4):
        for cycle, word in stim.words[port].items():
            words.append((cycle, port, word))
    words.sort(key=lambda item: (item[0], item[1]))
    lines = []
    for cycle, port, word in words:
        flags = int(word.sop) | int(word.eop) << 1 | int(word.err) << 2
        expect = model.expect[port].get(cycle) if word.eop else None
        if word.eop and expect is None:
            expect = m.Expect(0, 0, False, m.ANY)
        if expect is None:
            expect = m.Expect()
        lines.append(f"0{cycle:06x}{port:x}{flags:x}{word.be:x}{word.data:08x}"
                     f"{expect.mode:x}{int(expect.trig):x}{expect.verdict:02x}{expect.alt:02x}")
        if word.sop:
            stamps.append(f"{word.ts:016x}")
    write_file(directory / "words.hex", header, lines)
    write_file(directory / "ts.hex", header, stamps)

    steps = [f"{cycle:08x}{value:016x}" for cycle, value in stim.tod_steps]
    write_file(directory / "tod.hex", header, steps)

    changes = {}
    for start, end, domains in stim.resets:
        for domain in domains:
            changes.setdefault(start, []).append((domain, 0))
            changes.setdefault(end, []).append((domain, 1))
    pins = {"core": 1, "half": 1, "qtr": 1}
    reset_lines = []
    for cycle in sorted(changes):
        for domain, value in changes[cycle]:
            pins[domain] = value
        value = pins["core"] | pins["half"] << 1 | pins["qtr"] << 2
        reset_lines.append(f"{cycle:08x}{value:08x}")
    write_file(directory / "rst.hex", header, reset_lines)

    axi_lines = []
    for op in sorted(stim.axi, key=lambda item: item.cycle):
        flags = int(op.stat_counter) | (2 if op.alt is not None else 0) \
            | (4 if op.alt_always else 0) | (8 if op.core_sweep else 0)
        alt_resp, alt_data = op.alt if op.alt is not None else (0, 0)
        axi_lines.append(
            f"00{op.cycle:08x}{op.latest:08x}{KIND_CODES[op.kind]:x}{op.expect_resp:x}"
            f"{alt_resp:x}{flags:x}{op.strb:x}{op.reset_delay:x}{op.addr:04x}{op.reset_length:04x}"
            f"{op.data:08x}{op.expect_data:08x}{op.expect_mask:08x}{alt_data:08x}")
    write_file(directory / "axi.hex", header, axi_lines)

    cap_lines = [f"{e.port:x}{e.verdict:02x}{e.level:x}{int(e.fire):x}{e.alt:02x}0"
                 for e in model.cap_events]
    write_file(directory / "cap.hex", header, cap_lines)

    write_file(directory / "rearm.hex", header, [f"{c:08x}" for c in stim.rearm])

    meta = [stim.cycles, stim.tod_start, len(words), len(stamps), len(axi_lines),
            len(cap_lines), len(steps), len(reset_lines), len(stim.rearm), run.flags,
            stim.phase]
    write_file(directory / "meta.hex", header, [f"{value:016x}" for value in meta])


def write_file(path, header, lines):
    text = header + "".join(line + "\n" for line in lines)
    path.write_text(text)


# Runs

RUNS = {}


def run(function):
    RUNS[function.__name__] = function
    return function


def ids_and_status(r):
    r.read(0x0000)
    r.read(0x0004)


@run
def workload():
    r = Run("workload", 1, cycles=7200, flags=FLAG_CAP | FLAG_WORKLOAD)
    ids_and_status(r)
    addresses = {}
    for port in range(4):
        addresses[port] = []
        for i in range(6):
            da = 0x0200_5E00_0000 | (port << 16) | (i * 0x0101 + 0x11)
            vid = 0x100 + 16 * port + i if i % 2 else None
            r.stream(port, da, vid or 0, min_interval=0 if i else 4, max_interval=0)
            addresses[port].append((da, vid))
        r.write(0x0100 + 16 * port, 600)
        r.write(0x0104 + 16 * port, 20000)
    r.write(0x0040, 0x00_00_00_01 | (0x20 << 8))
    r.write(0x0044, 0x00_00_00_0C)
    r.write(0x0020, 0b0111)
    start = r.barrier()
    period = 30
    for port in range(4):
        cycle = start + 7 * port
        number = 0
        while cycle + 17 < r.stim.cycles - 200:
            da, vid = addresses[port][number % 6] if number % 11 else (r.miss_address(port), None)
            pcp = 3 if (number % 4 == 1 and vid is not None) else 0
            frame = frame_bytes(r.rng, 64, da, vid, pcp)
            r.send(port, cycle, express(frame))
            cycle += period
            number += 1
    return r


@run
def mixed():
    r = Run("mixed", 2, cycles=5200)
    ids_and_status(r)
    da_a = 0x0200_5E00_0A0A
    r.stream(0, da_a, 7)
    r.stream(1, da_a, 0x123)
    da_p = 0x0200_5E00_0E0E
    state_before = 0x0000_0001_0000_0100
    r.stream(0, da_p, 0x0AB, count=5, last_ts=state_before)
    start = r.barrier()

    # express frames of several lengths, tagged and untagged
    cycle = start
    for length in (64, 65, 66, 67, 100, 128, 255, 300, 1522, 1530):
        tagged = length % 2 == 0
        da = da_a if length in (64, 128) else 0x0200_5E00_0000 | length
        frame = frame_bytes(r.rng, length, da, 0x7 if tagged else None, 5 if tagged else 0)
        cycle = r.send(0, cycle, express(frame)) + 3 + length % 5
    port0_end = cycle

    # preempted frames with express frames between their mPackets
    cycle = start
    frame = frame_bytes(r.rng, 300, da_a, 0x123, 1)
    first, second, last = preempted(frame, [100, 80], 1)
    cycle = r.send(1, cycle, first) + 4
    cycle = r.send(1, cycle, express(frame_bytes(r.rng, 64, 0x0200_5E00_0077))) + 4
    cycle = r.send(1, cycle, second) + 4
    cycle = r.send(1, cycle, express(frame_bytes(r.rng, 70, 0x0200_5E00_0078, 9, 6))) + 4
    cycle = r.send(1, cycle, last) + 6
    big = frame_bytes(r.rng, 400, 0x0200_5E00_0099, 0x55, 4)
    packets = preempted(big, [70, 70, 70, 70], 2)
    for number, packet in enumerate(packets):
        cycle = r.send(1, cycle, packet) + 2
        if number % 2 == 0:
            cycle = r.send(1, cycle, express(frame_bytes(r.rng, 66 + number, 0x0200_5E00_0079))) + 2
    for packet in preempted(frame_bytes(r.rng, 200, 0x0200_5E00_009A), [64], 3):
        cycle = r.send(1, cycle, packet) + 2
    cycle = r.send(1, cycle, preempted(frame_bytes(r.rng, 90, da_a, 0x123), [], 0)[0]) + 5

    # errors: CRC, mCRC, rx_err, unknown SMD, verify and respond
    cycle = start
    cycle = r.send(2, cycle, express(frame_bytes(r.rng, 80, 0x0200_5E00_0101,
                                                 bad_crc=True))) + 3
    frame = frame_bytes(r.rng, 200, 0x0200_5E00_0102, 0x44, 2)
    bad = preempted(frame, [90], 0, bad_mcrc=0)
    cycle = r.send(2, cycle, bad[0]) + 3
    cycle = r.send(2, cycle, express(frame_bytes(r.rng, 120, 0x0200_5E00_0103)),
                   err_word=9) + 3
    cycle = r.send(2, cycle, [0x55] + frame_bytes(r.rng, 70, 0x0200_5E00_0104)) + 3
    cycle = r.send(2, cycle, verify_packet(m.SMD_V)) + 3
    cycle = r.send(2, cycle, verify_packet(m.SMD_R)) + 3
    frame = frame_bytes(r.rng, 240, 0x0200_5E00_0105, 0x45, 3)
    packets = preempted(frame, [80, 80], 1)
    cycle = r.send(2, cycle, packets[0]) + 3
    cycle = r.send(2, cycle, packets[1], err_word=5) + 3
    cycle = r.send(2, cycle, express(frame_bytes(r.rng, 90, 0x0200_5E00_0106, 0x46, 7,
                                                 bad_crc=True))) + 3

    # continuation out of order, a cut mPacket, gaps inside mPackets
    cycle = start
    frame = frame_bytes(r.rng, 260, 0x0200_5E00_0201, 0x201, 0)
    packets = preempted(frame, [70, 70], 2, skip=1)
    cycle = r.send(3, cycle, packets[0]) + 3
    cycle = r.send(3, cycle, packets[1]) + 3
    cut = express(frame_bytes(r.rng, 150, 0x0200_5E00_0202))
    cycle = r.send(3, cycle, cut, cut=20) + 2
    cycle = r.send(3, cycle, express(frame_bytes(r.rng, 64, 0x0200_5E00_0203)),
                   gaps={3: 1, 7: 5, 16: 2}) + 3
    orphan = preempted(frame_bytes(r.rng, 150, 0x0200_5E00_0204), [70], 3)[1]
    cycle = r.send(3, cycle, orphan) + 3
    cycle = r.send(3, cycle, express(frame_bytes(r.rng, 100, da_a))) + 3
    frame = frame_bytes(r.rng, 180, 0x0200_5E00_0205, 0x205, 1)
    packets = preempted(frame, [100], 0)
    cycle = r.send(3, cycle, packets[0], gaps={4: 3}) + 1
    cycle = r.send(3, cycle, packets[1], gaps={2: 1, 10: 4}) + 3

    # A preempted frame of a listed stream updates its state once, with the
    # timestamp of its first mPacket
    cycle = port0_end + 40
    frame = frame_bytes(r.rng, 300, da_p, 0x0AB, 4)
    first_ts = (r.stim.tod(cycle) - STAMP_NS) & m.MASK64
    ends = []
    for number, packet in enumerate(preempted(frame, [100, 80], 2)):
        ends.append(r.send(0, cycle, packet, ts=first_ts if number == 0 else None))
        cycle = ends[-1] + 4
        if number < 2:
            filler = frame_bytes(r.rng, 64 + 8 * number, 0x0200_5E00_0300 | number)
            cycle = r.send(0, cycle, express(filler)) + 4
    r.op_cycle = cycle + 150
    r.read_stream_state(0, da_p, 0x0AB)
    state_reads = r.stim.axi[-4:]
    assert r.op_cycle < 3800

    def check_preempted(model):
        paths = [model.expect[0][end].verdict >> 3 & 3 for end in ends]
        assert paths == [2, 2, 0], paths
        assert [op.expect_data for op in state_reads] == [
            first_ts & m.MASK32, first_ts >> 32, 6, 0], "one state update per frame"

    r.checks.append(check_preempted)

    r.op_cycle = 3800
    for port in range(4):
        r.read_stats(port)
    r.op_cycle += 100
    parser_on_every_port(r)
    return r


STAMP_HIGH = (0xFFFF_FFFF, 0xAAAA_AAAA, 0x5555_5555)


def single_word(rng, kind, index):
    """An mPacket of one word: the SMD and three bytes."""
    if kind == "express":
        return [m.SMD_E] + payload(rng, 3)
    if kind == "start":
        return [m.SMD_S[index]] + payload(rng, 3)
    if kind == "continue":
        return [m.SMD_C[index], m.FRAG_COUNT[0]] + payload(rng, 2)
    if kind == "verify":
        return [(m.SMD_V, m.SMD_R)[index % 2]] + payload(rng, 3)
    return [0x55] + payload(rng, 3)


# First word of 1 to 4 lanes, then words of 1 to 4 lanes, so that every
# header byte arrives in every lane
HEADER_SPLITS = [(first,) + (size,) * (17 // size + 1) for first in range(1, 5)
                 for size in range(1, 5)]


def parser_on_every_port(r):
    """Header capture, preemption and mPacket kinds on all four ports.

    Header words with fewer than four byte lanes and idle cycles put each
    header byte in every lane. Preempted frames carry timestamps with high
    bits set, and their state is read back. mPackets of one word follow each
    other in every order of kinds, and the counters start just below their wrap.
    """
    for port in range(4):
        for counter in range(m.STAT_NAMES):
            r.write(0x1000 + 0x100 * port + 0x40 + 4 * counter, 0xFFFF_FFFE - counter % 3)
    target = {}
    stamps = {}
    for port in range(4):
        target[port] = (0x0200_5E00_C000 | port << 8 | port, 0x300 | port << 4 | port)
        r.stream(port, *target[port])
        stamps[port] = [(0x0200_5E00_D000 | port << 8 | number, target[port][1])
                        for number in range(3)]
        for own in stamps[port]:
            r.stream(port, *own)
    start = r.barrier(gap=100)
    kinds = ["express", "start", "continue", "verify", "unknown"]
    for port in range(4):
        rng = r.rng
        da, vid = target[port]
        cycle = start + 3 * port

        # header bytes split over short words and idle cycles, each frame
        # following one to another address
        for number, split in enumerate(HEADER_SPLITS):
            other = frame_bytes(rng, 64, r.miss_address(port), 0xFFF - number, 7)
            cycle = r.send(port, cycle, express(other)) + 2
            frame = frame_bytes(rng, 64 + number, da, vid, (port + number) % 8)
            gaps = {1: 1 + number % 3} if number % 2 else {}
            cycle = r.send(port, cycle, express(frame), split=split, gaps=gaps) + 4

        # mPackets cut short by a new first word
        for number in range(2):
            cut = express(frame_bytes(rng, 100, r.miss_address(port)))
            cycle = r.send(port, cycle, cut, cut=5 + number) + 1 + number

        # preempted frames with express frames between their mPackets, each
        # frame of its own stream
        for number in range(3):
            index = (port + number) % 4
            first_ts = (STAMP_HIGH[number] << 32) | rng.getrandbits(32)
            own = stamps[port][number]
            frame = frame_bytes(rng, 200 + 10 * number, own[0], vid, 1)
            packets = preempted(frame, [64, 60][:number + 1], index)
            for position, packet in enumerate(packets):
                cycle = r.send(port, cycle, packet, ts=first_ts if position == 0 else None) + 3
                if position + 1 < len(packets):
                    other = frame_bytes(rng, 64, r.miss_address(port), 0x40 + position, 5)
                    cycle = r.send(port, cycle, express(other)) + 3
            cycle += 40

        # mPackets back to back, with no idle cycle after an mCRC
        frame = frame_bytes(rng, 180, da, vid, 0)
        packets = preempted(frame, [64], port)
        cycle = r.send(port, cycle, packets[0]) + 1
        cycle = r.send(port, cycle, express(frame_bytes(rng, 64, r.miss_address(port)))) + 1
        cycle = r.send(port, cycle, packets[1]) + 1
        cycle = r.send(port, cycle, express(frame_bytes(rng, 66, r.miss_address(port)))) + 30

        # a frame in one preemptable mPacket, or with a bad mCRC, leaves no frame open
        index = 3 - port
        whole = preempted(frame_bytes(rng, 100, da, vid, 0), [], index)[0]
        cycle = r.send(port, cycle, whole) + 3
        orphan = preempted(frame_bytes(rng, 150, da), [70], index)[1]
        cycle = r.send(port, cycle, orphan) + 3
        broken = preempted(frame_bytes(rng, 150, da, vid, 0), [70], index, bad_mcrc=0)
        cycle = r.send(port, cycle, broken[0]) + 3
        cycle = r.send(port, cycle, broken[1]) + 30

        # one-word mPackets, every kind after every other
        order = []
        for first in kinds:
            for second in kinds:
                if first != second:
                    order += [first, second]
        for number, kind in enumerate(order):
            cycle = r.send(port, cycle, single_word(rng, kind, number % 4)) + 8
        r.op_cycle = max(r.op_cycle, cycle + 100)

    for port in range(4):
        for own in [target[port]] + stamps[port]:
            slot = r.streams[(port, *own)]
            r.read_entry(0x4000 + 0x1000 * port + 16 * slot, 3)
        r.read(0x0010 + 4 * port)
    r.spacing = 20
    for port in range(4):
        r.read_stats(port)


@run
def runts():
    r = Run("runts", 3, cycles=4200)
    ids_and_status(r)
    da = 0x0200_5E00_0C0C
    for port in range(4):
        r.stream(port, da, 0)
    for port in range(4):
        r.write(0x0010 + 4 * port, 1000 * port)
    start = r.barrier()
    for port in range(4):
        cycle = start + port
        for burst in range(6):
            for number in range(12):
                choice = (number + burst + port) % 6
                if choice == 0:
                    packet = express(runt(r.rng, 8 + 4 * (number % 3), da))
                elif choice == 1:
                    packet = express(frame_bytes(r.rng, 60, da))
                elif choice == 2:
                    packet = [m.SMD_S[number % 4]] + runt(r.rng, 12, da)
                elif choice == 3:
                    packet = express(frame_bytes(r.rng, 40, da, bad_crc=True))
                elif choice == 4:
                    packet = express(frame_bytes(r.rng, 63, da, 5, 1))
                else:
                    packet = express(runt(r.rng, 9, da, good=False))
                err = 1 if (number == 5 and burst % 2) else None
                cycle = r.send(port, cycle, packet, err_word=err) + 1
            if burst % 2 == 0:
                cycle = r.send(port, cycle, express(frame_bytes(r.rng, 64, da))) + 1
            cycle += 30
        cycle += 80
        r.send(port, cycle, express(frame_bytes(r.rng, 64, da)))
    r.op_cycle = 3700
    for port in range(4):
        r.read(0x0010 + 4 * port)
        for i in (0, 1, 5, 6, 16):
            r.read(0x1000 + 0x100 * port + 0x40 + 4 * i)
    return r


@run
def streams():
    r = Run("streams", 4, cycles=4600)
    ids_and_status(r)
    vid = 0x321
    pair = colliding_addresses(r.rng, vid, 3)
    slot_x = r.stream(0, pair[0], vid, min_interval=2)
    slot_y = r.stream(0, pair[1], vid, min_interval=2)
    assert slot_x != slot_y
    da_a = 0x0200_5E00_1111
    da_b = 0x0200_5E00_2222
    r.stream(0, da_a, 0)
    r.stream(0, da_b, 0)
    windowed = 0x0200_5E00_3333
    r.stream(1, windowed, 0x10, min_interval=3, max_interval=8)
    for port in (1, 2, 3):
        r.stream(port, 0x0200_5E00_4400 | port, 0)
    state_w = (0x1122_3344_5566_7788) | (100 << 64) | (7 << 80)
    start = r.barrier()

    # four-port bursts, port 0 ending one or two cycles late, then its next frame
    cycle = start
    for repeat in range(6):
        ends = {}
        for port in (1, 2, 3):
            ends[port] = r.send(port, cycle, express(frame_bytes(
                r.rng, 64, 0x0200_5E00_4400 | port)))
        late = 1 + repeat % 2
        first = r.send(0, cycle + late, express(frame_bytes(r.rng, 64, da_a)))
        second = r.send(0, first + 1, express(frame_bytes(r.rng, 64, da_b)))
        if repeat == 2:
            capture = r.stim.capture_edge(second)
            base = 0x4000 + 16 * r.streams[(0, da_b, 0)]
            for i in range(3):
                r.write(base + 4 * i, (state_w >> (32 * i)) & m.MASK32,
                        cycle=capture - 300 + 40 * i)
            # the write meets the event in the engine or just before it
            r.write(base + 12, state_w >> 96, cycle=capture)
        if repeat == 4:
            race = r.read(0x4000 + 16 * r.streams[(0, da_a, 0)] + 8,
                          cycle=r.stim.capture_edge(first))
            r.either(race, -1)
        cycle = second + 120

    # colliding first indexes
    for number in range(4):
        cycle = r.send(0, cycle, express(frame_bytes(r.rng, 64, pair[number % 2], vid, 0))) + 40
    cycle = r.send(0, cycle, express(frame_bytes(r.rng, 64, pair[2], vid, 0))) + 40
    cycle = r.send(0, cycle, express(frame_bytes(r.rng, 64, pair[0], vid, 0))) + 1
    cycle = r.send(0, cycle, express(frame_bytes(r.rng, 64, pair[1], vid, 0))) + 60

    # window: 3 to 8 units of 64 ns
    gaps_ns = [0, 100, 300, 520, 200, 700, 190, 250]
    ts = r.stim.tod(cycle)
    for number, gap in enumerate(gaps_ns):
        ts += gap
        bad = number == 5
        cycle = r.send(1, cycle, express(frame_bytes(r.rng, 64, windowed, 0x10, 0,
                                                     bad_crc=bad)), ts=ts) + 30
    r.op_cycle = cycle + 150
    r.read_stream_state(0, pair[0], vid)
    r.read_stream_state(0, pair[1], vid)
    r.read_stream_state(0, da_a)
    r.read_stream_state(0, da_b)
    r.either(r.stim.axi[-2], 1)
    r.read_stream_state(1, windowed, 0x10)
    for port in range(4):
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 9)
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 10)
    r.op_cycle += 100
    window_sweep(r)
    return r


def window_intervals(rng, low, high):
    """Intervals in ns around the window bounds, and some far outside."""
    choices = [64 * low - 1, 64 * low, 64 * low + 1, 64 * high, 64 * high + 1, 64 * high - 1,
               rng.randrange(64 * high + 2), rng.randrange(1 << 24), rng.randrange(1 << 30),
               (1 << 24) + rng.randrange(1 << 22), rng.getrandbits(64), -rng.randrange(1, 1 << 20),
               64 * low + rng.randrange(-300, 300), 64 * high + rng.randrange(-300, 300)]
    return [choice & m.MASK64 for choice in choices]


def window_sweep(r):
    """Arrival windows with bounds over all 16 bits, on every port.

    Each phase rewrites one stream per port with a new window and a last
    timestamp whose low 24 bits lie near their wrap or anywhere, then sends
    frames whose timestamps step by intervals around both bounds. The gate
    check is off, so timestamps need not follow tod.
    """
    rng = r.rng
    bounds = [(1, 0), (0xFFFF, 0), (0xFFFF, 0xFFFF), (0x8000, 0xC000), (0x0400, 0x0401),
              (0x03FF, 0x0400), (0x1234, 0x4321), (0, 0x0001), (0x00FF, 0x0100), (0x2AAA, 0x5555),
              (0x1000, 0x7FFF), (0x0001, 0xFFFF)]
    streams = {}
    for port in range(4):
        streams[port] = (0x0200_5E00_E000 | port, 0x700 | port)
        r.stream(port, *streams[port])
    for phase, (low, high) in enumerate(bounds):
        cycle = r.op_cycle + 40
        r.op_cycle = cycle
        plans = {}
        for port in range(4):
            low_now = low ^ (port * 0x0101 & 0xFFFF if phase % 2 else 0)
            if high and high < low_now:
                low_now = high
            if phase % 3 == 0:
                last = rng.getrandbits(40) << 24 | (0xFFFFFF - rng.randrange(1 << 16))
            else:
                last = rng.getrandbits(64)
            state = last | 1 << 64 | low_now << 96 | high << 112
            slot = r.streams[(port, *streams[port])]
            r.write_entry(0x4000 + 0x1000 * port + 16 * slot, state, 4)
            steps = window_intervals(rng, low_now, high if high else low_now)
            rng.shuffle(steps)
            plans[port] = (last, steps[:7])
        cycle = r.op_cycle + 60
        end = cycle
        for port in range(4):
            ts, steps = plans[port]
            at = cycle + 3 * port
            for number, step in enumerate(steps):
                ts = (ts + step) & m.MASK64
                frame = frame_bytes(rng, 64, streams[port][0], streams[port][1], 0,
                                    bad_crc=number == 3 and phase % 4 == 1)
                at = r.send(port, at, express(frame), ts=ts) + 8
            end = max(end, at)
        r.op_cycle = end + 60
        for port in range(4):
            slot = r.streams[(port, *streams[port])]
            r.read_entry(0x4000 + 0x1000 * port + 16 * slot, 3)
    for port in range(4):
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 10)


def gate_list(r, port, entries, cycle_ns, base, change, length=None):
    for i, (interval, gates) in enumerate(entries):
        r.write_entry(0x8000 + 0x800 * port + 8 * i, interval | (gates << 32), 2)
    partition = 0x1000 + 0x100 * port
    r.write(partition + 0x08, base & m.MASK32)
    r.write(partition + 0x0C, base >> 32)
    r.write(partition + 0x10, cycle_ns)
    r.write(partition + 0x14, length or len(entries))
    r.write(partition + 0x18, change & m.MASK32)
    r.write(partition + 0x1C, change >> 32)
    r.write(partition + 0x20, 1)


def frame_at_entry(r, port, schedule, after_ns, pcp, ts_back=STAMP_NS, offset=40, da=None):
    """Sends one frame whose first word comes `offset` ns into an entry."""
    tod = r.stim.tod
    target = tod(r.op_cycle) + after_ns
    number, start, end = schedule.locate(max(target, schedule.base))
    want = start + offset
    if target < schedule.base:
        want = target
    elif want < target:
        want = end + offset
    cycle = r.op_cycle
    while tod(cycle) < want:
        cycle += 1
    vid = 0x20 + port
    frame = frame_bytes(r.rng, 64, da or 0x0200_5E00_0100 | port, vid, pcp)
    r.send(port, cycle, express(frame), ts=(tod(cycle) - ts_back) & m.MASK64)
    return cycle


@run
def gates():
    r = Run("gates", 5, cycles=11000)
    ids_and_status(r)
    tod = r.stim.tod
    entries = [(100, 0x81), (100, 0x02), (100, 0xFC), (100, 0x08), (100, 0x01), (50, 0xFF)]
    cycle_ns = 600
    for port in range(4):
        r.write(0x1000 + 0x100 * port, 1)

    # not established before any list swap
    cycle = r.op_cycle + 40
    for port in range(4):
        r.send(port, cycle + 20 * port, express(frame_bytes(r.rng, 64, 0x0200_5E00_0001)))

    # port 0: base in the past; port 1: change inside an idle gap;
    # port 2: base in the future; port 3: change time already passed
    r.op_cycle = cycle + 120
    now = tod(r.op_cycle)
    gate_list(r, 0, entries, cycle_ns, base=now - 1_000_000 + 37, change=now + 2000)
    gate_list(r, 1, entries, cycle_ns, base=now - 13 * cycle_ns, change=now + 5500)
    gate_list(r, 2, entries, cycle_ns, base=now + 8000, change=now + 1500)
    gate_list(r, 3, entries[:4], 400, base=now - 3 * 400 + 10, change=now - 500)
    r.read(0x0200)
    r.read(0x1004)

    schedule0 = m.Schedule(now - 1_000_000 + 37, cycle_ns, entries)
    schedule1 = m.Schedule(now - 13 * cycle_ns, cycle_ns, entries)
    schedule2 = m.Schedule(now + 8000, cycle_ns, entries)
    schedule3 = m.Schedule(now - 3 * 400 + 10, 400, entries[:4])

    def send_at_entry(*args, **extra):
        return frame_at_entry(r, *args, **extra)

    # frames against open and closed gates after the searches
    settle = r.op_cycle + 3000
    r.op_cycle = settle
    for number in range(14):
        pcp = number % 8
        send_at_entry(0, schedule0, 100 * number, pcp)
        send_at_entry(3, schedule3, 100 * number + 30, (pcp + 3) % 8, offset=50)
    # history: previous entry kept, five entries back forgotten
    r.op_cycle = settle + 1700
    send_at_entry(0, schedule0, 0, 1, ts_back=100 + 24)
    send_at_entry(0, schedule0, 330, 1, ts_back=300)
    send_at_entry(0, schedule0, 660, 7, ts_back=560)
    send_at_entry(3, schedule3, 0, 0, ts_back=410)
    # timestamp in the future, judged by the current entry
    send_at_entry(3, schedule3, 400, 3, ts_back=-120)
    # port 2 before and after its base time
    send_at_entry(2, schedule2, schedule2.base - 400 - tod(r.op_cycle), 0)
    send_at_entry(2, schedule2, schedule2.base - tod(r.op_cycle), 0)
    send_at_entry(2, schedule2, schedule2.base + 100 - tod(r.op_cycle), 1)
    send_at_entry(2, schedule2, schedule2.base + 250 - tod(r.op_cycle), 7)

    # port 1 after an idle gap of several cycle times
    r.op_cycle = settle + 5000
    for number in range(6):
        send_at_entry(1, schedule1, 250 * number, number + 2)

    # time step back: every port searches again
    step_cycle = settle + 6400
    r.stim.tod_steps.append((step_cycle, tod(step_cycle) - 5000))
    r.op_cycle = step_cycle + 30
    for port, schedule in ((0, schedule0), (3, schedule3)):
        send_at_entry(port, schedule, 0, 2)
    r.op_cycle = step_cycle + 400
    for number in range(5):
        send_at_entry(0, schedule0, 130 * number, number)
        send_at_entry(3, schedule3, 130 * number, number + 1, offset=60)

    # gate check disabled on port 3
    r.write(0x1300, 0, cycle=step_cycle + 1400)
    r.op_cycle = step_cycle + 1600
    send_at_entry(3, schedule3, 0, 6)
    r.op_cycle = step_cycle + 1800
    r.read(0x1004)
    r.read(0x1024)
    r.read(0x1028)
    r.read(0x102C)
    r.read(0x1030)
    r.read(0xA000 + 8)
    r.read(0xA000 + 12)
    r.write(0xA000 + 8, 0x1234)
    r.write(0xA000 + 12, 0x77)
    r.read(0xA000 + 8)
    r.read(0xA000 + 12)
    r.read(0x0200)

    # port 3 again, now from list A, with a change time already passed
    now = tod(r.op_cycle)
    second = [(200, 0x0F), (150, 0xF0)]
    gate_list(r, 3, second, 400, base=now - 10 * 400 + 5, change=now - 100)
    r.write(0x1300, 1)
    schedule3 = m.Schedule(now - 10 * 400 + 5, 400, second)
    r.op_cycle += 400
    for number in range(6):
        send_at_entry(3, schedule3, 200 * number, (number * 3) % 8, offset=60)
    r.op_cycle += 900
    r.read(0x1330)
    r.read(0x020C)
    for port in range(4):
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 7)
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 8)
    schedules_on_every_port(r)
    r.stim.cycles = r.op_cycle + 600
    return r


def cycle_at(r, cycle, time):
    """First cycle from `cycle` on at which tod has reached `time`."""
    while r.stim.tod(cycle) < time:
        cycle += 1
    return cycle


def gate_probe(r, port, cycle, ts, pcp):
    frame = frame_bytes(r.rng, 64, 0x0200_5E00_0100 | port, 0x20 + port, pcp)
    return r.send(port, cycle, express(frame), ts=ts & m.MASK64)


def probe_entries(r, port, schedule, cycle, count, offset=50, back=(0,), later=(), one_hot=False):
    """Frames `offset` ns into each of `count` entries from `cycle` on.

    Each frame's timestamp lies in the middle of the entry `back` entries
    before the one that holds tod, or `later` ns ahead of tod. With `one_hot`
    the entries open one class each, and every other frame is of the class
    that the judging entry opens. Returns the cycle after the last frame.
    """
    tod = r.stim.tod
    choices = [("back", k) for k in back] + [("later", delta) for delta in later]
    for number in range(count):
        now = max(tod(cycle), schedule.base)
        entry, start, end = schedule.locate(now)
        when = start + offset if start + offset >= tod(cycle) else end + offset
        entry, start, end = schedule.locate(when)
        cycle = cycle_at(r, cycle, when)
        kind, amount = choices[number % len(choices)]
        judge = entry - amount if kind == "back" else entry
        if kind == "back":
            _, first, last = schedule.locate(start - 1) if amount else (entry, start, end)
            for _ in range(amount - 1):
                _, first, last = schedule.locate(first - 1)
            ts = (first + last) // 2
        else:
            ts = tod(cycle) + amount
            while m.near_boundary(schedule, ts, m.GATE_MARGIN_NS + 2):
                ts += 8
        pcp = (number * 3 + port) % 8
        if one_hot:
            pcp = (judge + number % 2) % schedule.count
        gate_probe(r, port, cycle, ts, pcp)
        cycle += 20
    return cycle


def schedules_on_every_port(r):
    """Gate schedules with high base and change times, on all four ports.

    A time step puts tod just below a wrap of its low word, with bit 44 and
    other high bits set. Each port then gets a base time ahead of tod, several
    entries, frames before and after the base, lookups in every kept entry
    and ahead of tod, a second list of the same length with other contents
    (so that prefetched entries of the old list are flushed), and a change
    time that a time step jumps over.
    """
    tod = r.stim.tod
    rng = r.rng
    step_at = max([r.op_cycle] + [max(words) for words in r.stim.words]) + 100
    r.stim.tod_steps.append((step_at, 0x3A5C_F0F0_FFFF_F200))
    r.op_cycle = step_at + 200
    r.spacing = 16
    now = tod(r.op_cycle)
    layouts = [
        [(120, 0x81), (150, 0x7E), (100, 0xC3), (130, 0x3C), (110, 0xAA), (90, 0x55)],
        [(200, 0x0F), (100, 0xF0), (100, 0x33), (150, 0xCC), (250, 0x99)],
        [(100, 0x01), (100, 0x02), (100, 0x04), (100, 0x08), (100, 0x10), (100, 0x20),
         (100, 0x40), (100, 0x80)],
        [(300, 0x66), (120, 0x99), (140, 0x5A), (160, 0xA5)],
    ]
    schedules = {}
    for port in range(4):
        entries = layouts[port]
        cycle_ns = sum(interval for interval, _ in entries) + 40 * port
        base = now + 2600 + 170 * port
        gate_list(r, port, entries, cycle_ns, base=base, change=now + 100)
        schedules[port] = m.Schedule(base, cycle_ns, entries)
    configured = r.op_cycle + 200

    # before the base, then every entry with lookups back and ahead
    ends = []
    for port in range(4):
        schedule = schedules[port]
        cycle = cycle_at(r, configured, schedule.base - 700)
        for ahead in (700, 300, 60):
            cycle = cycle_at(r, cycle, schedule.base - ahead)
            gate_probe(r, port, cycle, tod(cycle) - 24, port)
            cycle += 20
        cycle = cycle_at(r, cycle, schedule.base)
        cycle = probe_entries(r, port, schedule, cycle, 2 * schedule.count + 4,
                              back=(0, 1, 2, 3, 4, 5, 0), later=(30, 1 << 32, 7))
        ends.append(cycle)

    # a second list of the same length, base in the past, frames right after the search
    r.op_cycle = max(ends) + 40
    now = tod(r.op_cycle)
    for port in range(4):
        entries = [(interval + 20 * (i % 3), ~gates & 0xFF) for i, (interval, gates)
                   in enumerate(layouts[port])]
        cycle_ns = sum(interval for interval, _ in entries)
        base = now - 7 * cycle_ns - rng.randrange(cycle_ns) - 333
        gate_list(r, port, entries, cycle_ns, base=base, change=now + 900)
        schedules[port] = m.Schedule(base, cycle_ns, entries)
    change_cycle = cycle_at(r, r.op_cycle, now + 900)
    ends = []
    for port in range(4):
        schedule = schedules[port]
        cycle = change_cycle + m.search_bound(schedule.count) + 40
        ends.append(probe_entries(r, port, schedule, cycle, schedule.count + 3,
                                  back=(0, 1, 0, 2, 3)))

    # a time step over the next change time
    r.op_cycle = max(ends) + 40
    now = tod(r.op_cycle)
    for port in range(4):
        entries = layouts[(port + 1) % 4]
        cycle_ns = sum(interval for interval, _ in entries) + 10
        base = now - 3 * cycle_ns + 111 * port
        gate_list(r, port, entries, cycle_ns, base=base, change=now + 30000)
        schedules[port] = m.Schedule(base, cycle_ns, entries)
    r.read(0x1020)
    jump = r.op_cycle + 100
    r.stim.tod_steps.append((jump, tod(jump) + 31000))
    ends = []
    for port in range(4):
        cycle = jump + m.search_bound(schedules[port].count) + 40
        ends.append(probe_entries(r, port, schedules[port], cycle, schedules[port].count + 2,
                                  back=(0, 1, 2)))
    r.op_cycle = max(ends) + 40
    landing_checks(r)
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        for offset in (0x04, 0x24, 0x28, 0x2C, 0x30):
            r.read(partition + offset)
        r.read(0x0200 + 4 * port)


def landing_checks(r):
    """Searches that land in a known entry, judged before the first cycle ends.

    Neighbouring entries have complementary gates, so a search that lands one
    entry off changes every verdict until the cycle wraps. Lists of one or two
    entries then follow each other with new contents, which leaves prefetched
    entries of the old list with the same index.
    """
    tod = r.stim.tod
    alternating = [(400, 0x01), (150, 0x02), (500, 0x04), (150, 0x08), (200, 0x10)]
    cycle_ns = sum(interval for interval, _ in alternating)
    for landing in (20, 570, 1230):
        now = tod(r.op_cycle)
        change = now + 1200
        schedules = {}
        for port in range(4):
            base = change - landing - 2 * cycle_ns * (port + 1)
            gate_list(r, port, alternating, cycle_ns, base=base, change=change)
            schedules[port] = m.Schedule(base, cycle_ns, alternating)
        change_cycle = cycle_at(r, r.op_cycle, change)
        ends = []
        for port in range(4):
            schedule = schedules[port]
            cycle = change_cycle + m.search_bound(schedule.count) + 8
            if landing < 1000:
                judge = schedule.locate(r.stim.tod(cycle))[0]
                for number in range(4):
                    gate_probe(r, port, cycle, tod(cycle) - 24, (judge + number % 2) % 5)
                    cycle += 40
            ends.append(probe_entries(r, port, schedule, cycle, 6, offset=40,
                                      back=(0, 0, 1), later=(60, 200, 330), one_hot=True))
        r.op_cycle = max(ends) + 40

    # lookups across a wrap of the low word of tod: a time step lands 600 ns
    # before the wrap, in the first entry, and the frames after the wrap look
    # back into the entries before it
    wrap = 0x5A5A_0001_0000_0000
    now = tod(r.op_cycle)
    for port in range(4):
        base = wrap - 700 - 100_000 * cycle_ns
        gate_list(r, port, alternating, cycle_ns, base=base, change=now + 400)
    step_at = r.op_cycle + 300
    r.stim.tod_steps.append((step_at, wrap - 600))
    ends = []
    for port in range(4):
        cycle = step_at
        for when, back in ((30, 225), (90, 500), (200, -400), (260, 225), (310, 500), (420, 225)):
            cycle = cycle_at(r, cycle, wrap + when)
            entry = m.Schedule(base, cycle_ns, alternating).locate(wrap + when)[0]
            judge = entry if back < 0 else m.Schedule(base, cycle_ns, alternating).locate(wrap - back)[0]
            gate_probe(r, port, cycle, wrap - back, (judge + (when // 30 + port) % 2) % 5)
            cycle += 20
        ends.append(cycle)
    r.op_cycle = max(ends) + 40

    short_lists = [[(500, 0x0F)], [(700, 0xF0)], [(300, 0x3C), (400, 0xC3)],
                   [(450, 0x99), (250, 0x66)], [(600, 0xA5)]]
    for entries in short_lists:
        now = tod(r.op_cycle)
        change = now + 1100
        cycle_ns = sum(interval for interval, _ in entries) + 100
        schedules = {}
        for port in range(4):
            base = change - 3 * cycle_ns - 37 * port - 200
            gate_list(r, port, entries, cycle_ns, base=base, change=change)
            schedules[port] = m.Schedule(base, cycle_ns, entries)
        change_cycle = cycle_at(r, r.op_cycle, change)
        ends = []
        for port in range(4):
            cycle = change_cycle + m.search_bound(len(entries)) + 8
            ends.append(probe_entries(r, port, schedules[port], cycle, 3, offset=40,
                                      back=(0, 1)))
        r.op_cycle = max(ends) + 40


@run
def order():
    r = Run("order", 6, cycles=3600)
    r.stim.phase = 1
    ids_and_status(r)
    program = [(0b1000, 0x38, 0x20), (0b0001, 0x38, 0x20), (0b0010, 0x00, 0x00),
               (0b0100, 0x01, 0x00)]
    for level, (ports, mask, value) in enumerate(program):
        r.write(0x0040 + 4 * level, ports | mask << 8 | value << 16)
    r.write(0x0020, 0b1101)
    start = r.barrier()
    cycle = start
    da = 0x0200_5E00_5150
    for repeat in range(8):
        skew = repeat % 4
        r.send(3, cycle, express(frame_bytes(r.rng, 64 + skew, da)))
        r.send(0, cycle + 1, express(frame_bytes(r.rng, 64 + skew, da + 1)))
        r.send(1, cycle + 60, express(frame_bytes(r.rng, 64, da + 2)))
        r.send(2, cycle + 100, express(frame_bytes(r.rng, 70, da + 3)))
        if repeat == 3:
            r.stim.rearm.append(cycle + 180)
        cycle += 240 + skew
    cycle += 100
    for repeat in range(4):
        r.send(0, cycle, express(frame_bytes(r.rng, 64, da + 1)))
        r.send(3, cycle + 1 + repeat % 2, express(frame_bytes(r.rng, 64, da)))
        r.send(1, cycle + 2, express(frame_bytes(r.rng, 64, da + 2)))
        r.send(2, cycle + 3, express(frame_bytes(r.rng, 64, da + 3)))
        cycle += 90
    r.op_cycle = cycle + 200
    r.read(0x0024)
    for port in range(4):
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 13)
    return r


@run
def axi():
    r = Run("axi", 7, cycles=5200)
    ids_and_status(r)
    streams = {}
    for port in range(4):
        streams[port] = [0x0200_5E00_7000 | port << 8 | i for i in range(3)]
        for da in streams[port]:
            r.stream(port, da, 0)
    start = r.barrier()
    end = start + 2600
    for port in range(4):
        cycle = start + 3 * port
        number = 0
        while cycle < end:
            da = streams[port][number % 3]
            if number % 9 == 4:
                packet = express(frame_bytes(r.rng, 32, da))
            elif number % 13 == 6:
                packet = express(frame_bytes(r.rng, 64, da, bad_crc=True))
            else:
                packet = express(frame_bytes(r.rng, 64 + number % 3, da, 0x33 if number % 2 else None,
                                             2 if number % 5 == 0 else 0))
            cycle = r.send(port, cycle, packet) + 13
            number += 1
        r.send(port, end + 120, express(frame_bytes(r.rng, 64, streams[port][0])))

    # register traffic during line rate
    r.op_cycle = start + 40
    for port in range(4):
        r.write(0x0010 + 4 * port, 0x100 * port)
    for level in range(4):
        r.write(0x0040 + 4 * level, 0x00_FF_00_00 | level)
        r.read(0x0040 + 4 * level)
    r.write(0x0120, 0x3FF)
    r.write(0x0124, 0xFFFFFF)
    r.write(0x0128, 0x155)
    r.write(0x012C, 0x123456)
    r.read(0x0120)
    r.read(0x0124)
    r.read(0x0128)
    r.read(0x012C)
    r.write(0x0120, 0)
    r.write(0x0128, 0)
    r.read(0x0200)
    r.read(0x0008)
    r.read(0x0FFC)
    for port in (1, 2):
        partition = 0x1000 + 0x100 * port
        r.write(partition + 0x00, 0)
        r.write(partition + 0x08, 0xDEAD_BEEF)
        r.write(partition + 0x0C, 0x0000_0012)
        r.write(partition + 0x10, 1000)
        r.write(partition + 0x14, 0x3FF)
        r.write(partition + 0x18, 0x1234_5678)
        r.write(partition + 0x1C, 0x7FFF_FFFF)
        for offset in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28,
                       0x2C, 0x30, 0x34, 0x3C, 0xFC):
            r.read(partition + offset)
    r.write(0x1134, 0x5555)
    r.read(0x1134)
    for port in range(4):
        slot = next(i for i in range(256) if i not in r.used[port])
        entry = 0x2000 + 0x800 * port + 8 * slot
        r.write_entry(entry, 0x0AAA_5555_0000_1234 & ~(1 << 60), 2)
        r.read_entry(entry, 2)
        state = 0x4000 + 0x1000 * port + 16 * slot
        r.write_entry(state, 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210, 4)
        r.read_entry(state, 4)
        # a lower word is staged: the SRAM keeps its old value until the highest word
        r.write(state, 0x5A5A_5A5A)
        r.read(state)
        r.write(state + 12, 0x0F0F_0F0F)
        r.read_entry(state, 4)
        # a bad write strobe changes nothing, not even the staging register
        r.write(entry, 0x1111_1111)
        r.write(entry, 0x2222_2222, strb=0x7)
        r.write(entry + 4, 0x0000_0033)
        r.read_entry(entry, 2)
        pending = 0x8000 + 0x800 * port + 8 * (200 + port)
        r.write_entry(pending, 0x00_0000_0FA0 | (0x5A << 32), 2)
        r.read_entry(pending, 2)
    r.write(0x0000, 0x1234, strb=0x0)
    r.write(0x1400, 1)
    r.read(0x1400)
    r.read(0x1FFC)
    r.read(0xC000)
    r.write(0xFFFC, 7)
    r.read(0xFFFC)
    r.write(0x0014, 0x77, strb=0xE)
    r.read(0x0014)
    assert r.op_cycle < end, "register traffic must overlap the line-rate traffic"

    # counters written in the gap before each port's last frame
    r.write(0x1040, 0x5000_0000, cycle=end + 70, latest=end + 160)
    r.write(0x1240 + 4 * 2, 0x7000_0000, cycle=end + 90, latest=end + 160)

    r.op_cycle = max(r.op_cycle, end + 400)
    for port in range(4):
        r.read(0x0010 + 4 * port)
        r.read_stats(port)
        for da in streams[port]:
            r.read_stream_state(port, da)
    r.op_cycle += 100
    # partition accesses take longer than the default spacing
    r.spacing = 20
    register_patterns(r)
    bank_address_sweep(r)
    far_change_times(r)
    shared_staging(r)
    r.stim.cycles = r.op_cycle + 200
    return r


PATTERNS = (0xA5C3_5A3C, 0x5A3C_A5C3)


def register_patterns(r):
    """Complementary patterns through every writable register of the top and the partitions."""
    for pattern in PATTERNS:
        for port in range(4):
            partition = 0x1000 + 0x100 * port
            for offset, mask in ((0x08, m.MASK32), (0x0C, m.MASK32), (0x10, m.MASK32),
                                 (0x14, 0x1FF), (0x18, m.MASK32), (0x1C, m.MASK32)):
                value = (pattern ^ (0xFFFF << (8 * port))) & mask
                r.write(partition + offset, value)
                r.read(partition + offset)
            r.write(0x0010 + 4 * port, pattern ^ port)
            r.read(0x0010 + 4 * port)
            for register in range(4):
                address = 0x0100 + 16 * port + 4 * register
                mask = 0xFFFFFF if register % 2 else 0x3FF
                r.write(address, (pattern >> register) & mask)
                r.read(address)
            r.write(0x0040 + 4 * port, pattern & 0xFFFF0F)
            r.read(0x0040 + 4 * port)
        for port in range(4):
            for counter in range(m.STAT_NAMES):
                address = 0x1000 + 0x100 * port + 0x40 + 4 * counter
                r.write(address, pattern ^ (counter << 8 | port << 4))
                r.read(address)
    for register in range(4):
        for port in range(4):
            r.write(0x0100 + 16 * port + 4 * register, 0)


def bank_address_sweep(r):
    """Entries at address 0 and at each single address bit, in every bank of every port.

    A stuck or swapped address bit folds two of these rows onto one, so the
    read-back of the earlier one fails. Both gate list banks are covered: the
    pending list is written, one list swap per port makes it operational, and
    the other bank is written as the new pending list.
    """
    rows = [0] + [1 << bit for bit in range(8)]

    def value(kind, port, row, words):
        result = 0
        for word in range(words):
            result |= (kind << 28 | port << 24 | row << 16 | word << 12 | 0x0A5) << (32 * word)
        return result

    def read_rows(base, stride, words, kind):
        for port in range(4):
            for row in rows:
                entry = base + stride * port + 8 * (words // 2) * row
                r.read(entry)
                r.read(entry + 4 * (words - 1))

    for port in range(4):
        for row in rows:
            r.write_entry(0x2000 + 0x800 * port + 8 * row,
                          value(1, port, row, 2) & ~(1 << 60), 2)
            r.write_entry(0x4000 + 0x1000 * port + 16 * row, value(2, port, row, 4), 4)
            r.write_entry(0x8000 + 0x800 * port + 8 * row, value(3, port, row, 2), 2)
    read_rows(0x2000, 0x800, 2, 1)
    read_rows(0x4000, 0x1000, 4, 2)
    read_rows(0x8000, 0x800, 2, 3)

    # Swap on every port, with a base far ahead so that the schedule stays
    # before its base; the gate check is off, so no verdict depends on it
    now = r.stim.tod(r.op_cycle)
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        base = (0xA5C3_0000_0000_0000 >> port) + now
        r.write(partition + 0x08, base & m.MASK32)
        r.write(partition + 0x0C, base >> 32)
        r.write(partition + 0x10, 0x5A3C_0000 >> port)
        r.write(partition + 0x14, 3)
        r.write(partition + 0x18, now & m.MASK32)
        r.write(partition + 0x1C, now >> 32)
        r.write(partition + 0x20, 1)
    r.op_cycle += 300
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        for offset in (0x04, 0x20, 0x24, 0x28, 0x2C, 0x30):
            r.read(partition + offset)
        r.read(0x0200 + 4 * port)
    read_rows(0xA000, 0x800, 2, 3)
    for port in range(4):
        for row in rows:
            r.write_entry(0x8000 + 0x800 * port + 8 * row, value(4, port, row, 2), 2)
    read_rows(0x8000, 0x800, 2, 4)
    read_rows(0xA000, 0x800, 2, 3)


def far_change_times(r):
    """Change times that tod will never reach, one high bit at a time.

    Each stays armed. A change time bit that reads or compares wrongly pulls
    the change into the past, and the change then fires at once.
    """
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        r.write(partition + 0x18, 0)
        r.write(partition + 0x1C, 1 << 31)
        r.write(partition + 0x20, 1)
    for bit in range(32):
        high = r.stim.tod(r.op_cycle + 400) >> 32
        if (1 << bit) <= high:
            continue
        for port in range(4):
            partition = 0x1000 + 0x100 * port
            r.write(partition + 0x1C, 1 << bit)
            r.read(partition + 0x20)
            r.read(partition + 0x04)
    high = r.stim.tod(r.op_cycle + 400) >> 32
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        r.write(partition + 0x1C, high + 1)
        r.read(partition + 0x20)
        r.read(partition + 0x1C)
        r.read(partition + 0x18)


def shared_staging(r):
    """Entries whose lower words were last written through another window.

    Every SRAM window stages its lower words in one shared register, so each
    entry below is completed with the lower words that any window wrote last.
    The three windows are on three different ports.
    """
    rows = {0} | {1 << bit for bit in range(8)}
    for port in range(4):
        state_port = (port + 1) % 4
        list_port = (port + 2) % 4
        table_slot = max(i for i in range(256) if i not in r.used[port] and i not in rows)
        state_slot = max(i for i in range(256) if i not in r.used[state_port] and i not in rows)
        table = 0x2000 + 0x800 * port + 8 * table_slot
        state = 0x4000 + 0x1000 * state_port + 16 * state_slot
        pending = 0x8000 + 0x800 * list_port + 8 * (240 + port)
        mark = port << 8
        r.write(state, 0x5700_0000 | mark)
        r.write(state + 4, 0x5701_0000 | mark)
        r.write(table, 0x7A00_0000 | mark)
        r.write(state + 8, 0x5702_0000 | mark)
        # state takes the table's word 0
        r.write(state + 12, 0x5703_0000 | mark)
        r.write(pending, 0x6C00_0000 | mark)
        # table takes the gate list's word 0, with the valid bit clear
        r.write(table + 4, 0x0A01_0000 | mark)
        r.write(state, 0x5704_0000 | mark)
        # gate list takes the state's rewritten word 0
        r.write(pending + 4, 0x0000_006C | mark)
        r.read_entry(table, 2)
        r.read_entry(state, 4)
        r.read_entry(pending, 2)


@run
def shaper():
    r = Run("shaper", 8, cycles=6000)
    ids_and_status(r)
    r.write(0x0110, 256)
    r.write(0x0114, 2000)
    r.write(0x0118, 150)
    r.write(0x011C, 3000)
    r.write(0x0120, 512)
    r.write(0x0124, 0)
    start = r.barrier()
    da = 0x0200_5E00_8800

    # class A on port 1: 256/1024 of line rate, frames of 100 bytes
    ts = r.stim.tod(start)
    cycle = start
    plan = [(0, 100), (30, 100), (480, 100), (100, 100), (40, 100), (40, 100), (600, 1000),
            (200, 64), (20000, 64), (30, 64), (30, 64), (30, 64), (1 << 25, 64), (10, 64)]
    plan += [(2000, 100)] + [(154, 100)] * 6 + [(120, 100)] * 12
    for number, (gap, length) in enumerate(plan):
        ts += gap
        bad = number == 10
        frame = frame_bytes(r.rng, length, da, 0x50, 3, bad_crc=bad)
        cycle = r.send(1, cycle, express(frame), ts=ts) + 30
    # a new idle slope starts the class again from zero credit
    r.write(0x0110, 256, cycle=cycle + 20, latest=cycle + 150)
    cycle += 200
    ts = r.stim.tod(cycle)
    for gap in (0, 20, 20):
        ts += gap
        cycle = r.send(1, cycle, express(frame_bytes(r.rng, 100, da, 0x50, 3)), ts=ts) + 12

    # class B on port 1 and class A on port 2, interleaved with bursts on 0 and 3
    cycle += 60
    for number in range(24):
        gap = 130 if number % 3 else 40
        port = 2 if number % 2 else 1
        frame = frame_bytes(r.rng, 64 + 8 * (number % 4), da + 1, 0x51, 3 if port == 2 else 2)
        last = r.send(port, cycle, express(frame))
        for port in (0, 3):
            r.send(port, last - 16, express(frame_bytes(r.rng, 64, da + 2 + port)))
        cycle += gap

    # class A on port 0, sent twice with the same timestamps and lengths: alone,
    # then behind events of ports 1 to 3 captured one clk_half edge earlier
    pattern = [(0, 100), (40, 100), (400, 200), (60, 100), (60, 64), (800, 300), (30, 64),
               (500, 100), (50, 100), (2000, 64), (90, 128), (70, 64)]
    cycle += 200
    passes = []
    for burst in (False, True):
        r.write(0x0100, 300, cycle=cycle, latest=cycle + 150)
        r.write(0x0104, 1500, cycle=cycle + 12, latest=cycle + 150)
        cycle += 200
        ts = r.stim.tod(cycle)
        ends = []
        for number, (gap, length) in enumerate(pattern):
            ts += gap
            packet = express(frame_bytes(r.rng, length, da + 8, 0x52, 3))
            last = cycle + len(to_words(packet)) - 1
            if burst:
                for port in range(1, 2 + number % 3):
                    other = express(frame_bytes(r.rng, 64, r.miss_address(port)))
                    other_end = last - 2
                    r.send(port, other_end - len(to_words(other)) + 1, other)
                    assert r.stim.capture_edge(other_end) < r.stim.capture_edge(last)
            ends.append(r.send(0, cycle, packet, ts=ts))
            cycle = last + 40
        passes.append(ends)
        cycle += 100

    def check_passes(model):
        verdicts = [[model.expect[0][end].verdict for end in ends] for ends in passes]
        assert verdicts[0] == verdicts[1], verdicts
        flags = {verdict & m.SHAPER_VIOLATION for verdict in verdicts[0]}
        assert flags == {0, m.SHAPER_VIOLATION}, flags

    r.checks.append(check_passes)
    r.op_cycle = cycle + 100
    for port in (0, 1, 2):
        for counter in (11, 20, 21):
            r.read(0x1000 + 0x100 * port + 0x40 + 4 * counter)
    r.op_cycle += 100
    ceiling_sweep(r)
    credit_walk(r)
    return r


def shaper_address(port, klass, ceiling):
    return 0x0100 + 16 * port + 8 * klass + 4 * int(ceiling)


def ceiling_sweep(r):
    """Every bit of the credit ceiling of all eight classes.

    With an idle slope of 1023, a long gap fills the credit to the ceiling and
    a 64-byte frame costs 672 bits times 1024. A second frame with the same
    timestamp then sees a negative credit only when the ceiling is 0, so each
    single-bit ceiling must pass it and a ceiling of 0 must not.
    """
    rng = r.rng
    stamp = {}
    for port in range(4):
        for klass in range(2):
            r.write(shaper_address(port, klass, False), 1023)
            r.write(shaper_address(port, klass, True), 0)
            stamp[(port, klass)] = rng.getrandbits(63) | (1 << 63 >> (2 * port + klass))
    for setting in [None, 0] + [1 << bit for bit in range(24)]:
        if setting is not None:
            for port in range(4):
                for klass in range(2):
                    r.write(shaper_address(port, klass, True), setting)
        cycle = r.op_cycle + 60
        end = cycle
        for port in range(4):
            at = cycle + 2 * port
            for klass in range(2):
                da = 0x0200_5E00_8A00 | port << 4 | klass
                gaps = (0,) if setting is None else ((1 << 25) + rng.randrange(1 << 20), 0)
                for gap in gaps:
                    stamp[(port, klass)] = (stamp[(port, klass)] + gap) & m.MASK64
                    frame = frame_bytes(rng, 64, da, 0x60 | port, 3 - klass)
                    at = r.send(port, at, express(frame), ts=stamp[(port, klass)]) + 4
            end = max(end, at)
        r.op_cycle = end + 60


def credit_walk(r):
    """Credits held at the edge of zero on all eight classes.

    We follow each class with the model's own shaper step and pick every gap
    as the shortest one that brings the credit back to zero or above, or one
    ns less, so that any error in the gain, the cost or the stored credit
    flips a verdict. Some gaps are 0, negative or longer than 2^24 ns.
    """
    rng = r.rng
    setup = {}
    for port in range(4):
        for klass in range(2):
            slope = [1, 2, 3, 7, 100, 333, 512, 1000][(2 * port + klass + 3) % 8]
            slope = slope if port < 2 else rng.randrange(1, 1024)
            ceiling = rng.choice([rng.randrange(1 << 24), rng.randrange(1 << 12), 0xFFFFFF])
            r.write(shaper_address(port, klass, True), ceiling)
            r.write(shaper_address(port, klass, False), slope)
            first = rng.getrandbits(40) << 24 | (0xFFFFFF - rng.randrange(1 << 14))
            setup[(port, klass)] = (slope, ceiling, m.ShaperClass(), [first])
    cycle = r.op_cycle + 60
    end = cycle
    for port in range(4):
        at = cycle + 2 * port
        for number in range(40):
            klass = rng.randrange(2)
            slope, ceiling, state, last = setup[(port, klass)]
            length = rng.choice([64, 64, 100, 128, 200, 300, 1000])
            pick = rng.randrange(12)
            if state.fresh or pick == 0:
                gap = 0
            elif pick == 1:
                gap = (1 << 24) + rng.randrange(1 << 30)
            elif pick == 2:
                gap = -rng.randrange(1, 5000)
            elif state.credit >= 0:
                gap = rng.randrange(100)
            else:
                need = -(state.credit // slope)
                gap = -(-(state.last_bits + need) // 25)
                if pick % 2:
                    gap -= 1
            ts = (last[0] + gap) & m.MASK64
            m.shaper_step(state, ts, length, slope, ceiling)
            last[0] = ts
            da = 0x0200_5E00_8B00 | port << 4 | klass
            frame = frame_bytes(rng, length, da, 0x70 | port, 3 - klass)
            at = r.send(port, at, express(frame), ts=ts) + 2 + rng.randrange(4)
        end = max(end, at)
    r.op_cycle = end + 100
    for port in range(4):
        r.read(0x1000 + 0x100 * port + 0x40 + 4 * 11)


def reset_traffic(r, ports, start, end, hit=None, spacing=24, length=64):
    """Miss traffic of class 0 on the given ports, so that no top state depends on it."""
    for port in ports:
        cycle = start + 5 * port
        while cycle + length // 4 + 2 < end:
            da = r.miss_address(port)
            cycle = r.send(port, cycle, express(frame_bytes(r.rng, length, da))) + spacing


def probe(r, port, cycle, da):
    return r.send(port, cycle, express(frame_bytes(r.rng, 64, da)))


def reset_run(name, seed, domain, length, offsets, extra=None):
    r = Run(name, seed, cycles=1, flags=FLAG_NOISE)
    ids_and_status(r)
    da = {}
    for port in range(4):
        da[port] = 0x0200_5E00_9900 | port
        r.stream(port, da[port], 0)
    cycle = r.barrier()
    for number, offset in enumerate(offsets):
        port = number % 4
        last = probe(r, port, cycle, r.miss_address(port))
        reset_at = last + offset
        r.reset(reset_at, (domain,), length)
        reset_traffic(r, [p for p in range(4) if p != port], cycle - 60, reset_at + length + 20)
        if number % 4 == 0:
            # an access raised during the reset and one in the first cycle after it
            r.read(0x0000, cycle=reset_at + length - 12, latest=reset_at + length + 200)
            r.read(0x1000 + 0x100 * port, cycle=reset_at + length,
                   latest=reset_at + length + 200)
        after = reset_at + length + 80
        for p in range(4):
            probe(r, p, after + 3 * p, da[p])
        cycle = after + 120
    if extra:
        cycle = extra(r, cycle)
    r.stim.cycles = cycle + 300
    return r


@run
def reset_core():
    offsets = list(range(47))

    def extra(r, cycle):
        r.op_cycle = cycle
        r.write(0x1040, 0x1234)
        r.write(0x1100, 1)
        r.write(0x0048, 0x0F_00_00_0F)
        r.read(0x1100)
        r.op_cycle += 40
        r.reset(r.op_cycle, ("core",), 64)
        r.op_cycle += 120
        r.read(0x1040)
        r.read(0x1100)
        r.read(0x0048)
        r.read(0x0004)
        r.op_cycle += 60
        r.op("read_reset", 0x1240, cycle=r.op_cycle, reset_length=64)
        r.op_cycle += 200
        r.read(0x1240)
        r.op("write_reset", 0x1300, 1, cycle=r.op_cycle, reset_length=64)
        r.op_cycle += 200
        r.read(0x1300)
        r.read(0x0004)

        # Partition accesses raised from 14 cycles before the core reset pin
        # falls to 2 after it, on both clk_half phases. Offset 0x3C reads 0
        # before and after the reset, so only the response is open.
        cycle = r.op_cycle + 40
        for number in range(34):
            reset_at = cycle + 40 + number % 2
            lead = 14 - number // 2
            addr = 0x1000 + 0x100 * (number % 4) + 0x3C
            kind = "write" if number % 3 == 2 else "read"
            op = r.op(kind, addr, 0x00C0_FFEE, cycle=reset_at - lead, latest=reset_at + 300)
            op.core_sweep = True
            r.reset(reset_at, ("core",), 64)
            cycle = reset_at + 64 + 160
        r.op_cycle = cycle
        r.read(0x0004)
        return r.op_cycle + 40

    return reset_run("reset_core", 9, "core", 64, offsets, extra)


@run
def reset_half():
    offsets = list(range(47))

    def extra(r, cycle):
        r.op_cycle = cycle
        r.write(0x0014, 0x55)
        r.write(0x0044, 0x0F_00_00_0F)
        r.op_cycle += 40
        r.reset(r.op_cycle, ("half",), 32)
        r.op_cycle += 100
        r.read(0x0014)
        r.read(0x0044)
        r.read(0x0200)
        r.read(0x0204)
        r.read(0x0004)
        cycle = sram_reset_sweep(r, r.op_cycle + 40)
        return gate_after_half_reset(r, cycle)

    return reset_run("reset_half", 10, "half", 32, offsets, extra)


def read_known(r, known, cut=None):
    """Reads every word of the known SRAM entries; the entry in `cut` may hold its old or new value."""
    for (bank, index), value in known.items():
        base, words = (0x2000 + 8 * index, 2) if bank == "st" else (0x4000 + 16 * index, 4)
        for word in range(words):
            op = r.read(base + 4 * word)
            if cut is None or cut[0] != (bank, index):
                continue
            old, new = ((cut[1] >> (32 * word)) & m.MASK32, (cut[2] >> (32 * word)) & m.MASK32)
            if old == new:
                continue

            def adjust(op=op, old=old, new=new):
                assert op.expect_data in (old, new), (hex(op.expect_data), hex(old), hex(new))
                op.alt = (0, old if op.expect_data == new else new)
                op.alt_always = True

            r.after_model.append(adjust)


def sram_reset_sweep(r, cycle):
    """A clk_half reset at each cycle around AXI and engine writes of port 0's banks."""
    r.op_cycle = cycle
    stream_da = 0x0200_5E00_9900
    slot = r.streams[(0, stream_da, 0)]
    free = [i for i in range(256) if i not in r.used[0]]
    table_rows = [slot] + free[3:8]
    state_rows = [slot] + free[40:45]
    for index in free[3:8]:
        r.used[0][index] = None

    # known contents, every word distinct
    known = {}
    for number, index in enumerate(table_rows[1:]):
        known[("st", index)] = 0x0A50_0000_5100_0000 | index << 40 | index << 8 | number << 60
    known[("st", slot)] = m.stream_key(stream_da, 0) | 1 << 60
    for index in state_rows:
        value = 0
        for word in range(4):
            value |= (0x5500_0000 | index << 16 | word << 12) << (32 * word)
        known[("ss", index)] = value
    known[("ss", slot)] &= (1 << 96) - 1
    for (bank, index), value in known.items():
        if bank == "st":
            r.write_entry(0x2000 + 8 * index, value, 2)
        else:
            r.write_entry(0x4000 + 16 * index, value, 4)
    r.op_cycle += 60
    read_known(r, known)

    # AXI writes: the reset pin falls from 8 cycles before the highest word is
    # raised to 7 cycles after. The new value has zero lower words, so a write
    # held back by the reset lands the same whether or not the staging register
    # was cleared.
    for generation in range(32):
        bank = "st" if generation % 2 == 0 else "ss"
        rows = table_rows[1:] if bank == "st" else state_rows[1:]
        index = rows[generation // 2 % len(rows)]
        old = known[(bank, index)]
        words = 2 if bank == "st" else 4
        new = (0x0C00_0000 | index << 16 | generation) << (32 * (words - 1))
        base = 0x2000 + 8 * index if bank == "st" else 0x4000 + 16 * index
        r.op_cycle += 40
        for word in range(words - 1):
            r.write(base + 4 * word, (new >> (32 * word)) & m.MASK32)
        op = r.op("write_half", base + 4 * (words - 1), new >> (32 * (words - 1)),
                  reset_length=32)
        op.reset_delay = generation // 2
        r.op_cycle += 80
        read_known(r, known, ((bank, index), old, new))
        r.write_entry(base, new, words)
        known[(bank, index)] = new

    # engine write-backs: the reset pin falls from 12 cycles before the event's
    # capture edge to 13 cycles after it, which puts the reset's first clk_half
    # edge anywhere from before the tag reads to after the state write
    for offset in range(-12, 14):
        r.op_cycle += 60
        old = known[("ss", slot)]
        ts = r.stim.tod(r.op_cycle) - STAMP_NS
        last = r.send(0, r.op_cycle, express(frame_bytes(r.rng, 64, stream_da)), ts=ts)
        count = (old >> 64) & 0xFFFF
        new = (old & ~((1 << 80) - 1)) | ((count + 1) & 0xFFFF) << 64 | ts
        reset_at = r.stim.capture_edge(last) + offset
        r.reset(reset_at, ("half",), 32)
        r.op_cycle = reset_at + 32
        read_known(r, known, (("ss", slot), old, new))
        old = (old & ~((1 << 80) - 1)) | (offset + 12) << 64 | (0x0000_0006_0000_0000 + offset)
        r.write_entry(0x4000 + 16 * slot, old, 4)
        known[("ss", slot)] = old
    return r.op_cycle + 60


def gate_after_half_reset(r, cycle):
    """Port 0's gate check across a clk_half reset with list B operational."""
    tod = r.stim.tod
    cycle_ns = 600
    first = [(150, 0x0F), (150, 0xF0), (100, 0x3C), (200, 0xC3)]
    third = [(150, 0x35), (150, 0xCA), (100, 0x93), (200, 0x6C)]
    second = [(interval, ~gates & 0xFF) for interval, gates in third]
    r.op_cycle = cycle
    r.write(0x1000, 1)
    now = tod(r.op_cycle)
    base = now - 40 * cycle_ns + 7

    def frames(schedule, count):
        ends = []
        for number in range(count):
            da = r.miss_address(0)
            first_word = frame_at_entry(r, 0, schedule, 0, 3 * number % 8, da=da, offset=50)
            ends.append(first_word + 16)
            r.op_cycle = first_word + 30
        r.op_cycle += 100
        return ends

    # list B operational after one change from the reset selection
    gate_list(r, 0, first, cycle_ns, base=base, change=now - 100)
    r.read(0x0200)
    r.op_cycle += 400
    before = frames(m.Schedule(base, cycle_ns, first), 8)
    r.read(0x0200)
    for i, (interval, gates) in enumerate(second):
        r.write_entry(0x8000 + 8 * i, interval | gates << 32, 2)

    # rst_half_n alone at its minimum length
    r.op_cycle += 100
    r.reset(r.op_cycle, ("half",), 32)
    r.op_cycle += 120
    blind = frames(m.Schedule(base, cycle_ns, third), 4)
    r.read(0x0200)
    status = r.read(0x1004)
    status.expect_mask = 0x4

    # a new change makes list B operational again, with new contents
    now = tod(r.op_cycle)
    gate_list(r, 0, third, cycle_ns, base=base, change=now - 100)
    r.op_cycle += m.search_bound(len(third)) + 200
    after = frames(m.Schedule(base, cycle_ns, third), 8)
    r.read(0x0200)
    r.read(0x1004)
    gcl_reads = [op for op in r.stim.axi if op.addr == 0x0200][-4:]

    def check_gates(model):
        def gate_bits(ends):
            return [model.expect[0][end].verdict & 0x07 for end in ends]
        assert set(gate_bits(before)) == {0, m.GATE_CLOSED}, gate_bits(before)
        assert set(gate_bits(after)) == {0, m.GATE_CLOSED}, gate_bits(after)
        assert gate_bits(blind) == [m.NOT_ESTABLISHED] * len(blind), gate_bits(blind)
        assert [op.expect_data for op in gcl_reads] == [3, 3, 0, 3], gcl_reads

    r.checks.append(check_gates)
    return r.op_cycle + 40


@run
def reset_qtr():
    offsets = list(range(47))

    def extra(r, cycle):
        da = 0x0200_5E00_9A00
        r.op_cycle = cycle
        r.stream(1, da, 0x60)
        r.op_cycle += 20
        r.write(0x0110, 100)
        r.write(0x0114, 100)
        r.write(0x0040, 0x00_00_00_02)
        r.write(0x0020, 0b0001)
        cycle = r.op_cycle + 100
        for number in range(3):
            frame = frame_bytes(r.rng, 200, da, 0x60, 3)
            cycle = r.send(1, cycle, express(frame)) + 10
        r.reset(cycle + 200, ("qtr",), 32)
        cycle += 300
        for number in range(2):
            frame = frame_bytes(r.rng, 200, da, 0x60, 3)
            cycle = r.send(1, cycle, express(frame)) + 10
        r.write(0x0020, 0b0001, cycle=cycle + 60)
        cycle += 160
        frame = frame_bytes(r.rng, 64, da, 0x60, 3)
        cycle = r.send(1, cycle, express(frame)) + 100
        r.op_cycle = cycle
        r.read(0x0024)
        return r.op_cycle + 40

    return reset_run("reset_qtr", 11, "qtr", 32, offsets, extra)


@run
def reset_all():
    r = Run("reset_all", 12, cycles=1, flags=FLAG_NOISE | FLAG_CLEAR_PHASES)
    ids_and_status(r)
    da = {}
    for port in range(4):
        da[port] = 0x0200_5E00_9B00 | port
        r.stream(port, da[port], 0)
    cycle = r.barrier()
    # A divider clear inside the resets can lengthen one divided cycle, so the
    # divided resets get the cycles that it may take from them.
    lengths = {"core": 64, "half": 34, "qtr": 36}
    shapes = [
        {"core": 0, "half": 0, "qtr": 0},
        {"core": 0, "half": 10, "qtr": 20},
        {"core": 30, "half": 0, "qtr": 5},
        {"core": 5, "half": 40, "qtr": 0},
        {"core": 0, "half": 33, "qtr": 60},
    ]
    # The last five put all three resets down together at spacings of 710 to
    # 714 cycles from the previous all-low start, so the divider clear lands on
    # each of the four counter phases.
    together = None
    for number in range(15):
        shape = shapes[number % len(shapes)] if number < 10 else shapes[0]
        # random configuration and traffic before each reset
        r.op_cycle = cycle
        for _ in range(3):
            port = r.rng.randrange(4)
            r.write(0x1000 + 0x100 * port + 0x40 + 4 * r.rng.randrange(8), r.rng.getrandbits(32))
        r.write(0x0010 + 4 * r.rng.randrange(4), r.rng.getrandbits(16))
        r.write(0x0100 + 16 * r.rng.randrange(4), r.rng.randrange(1024))
        cycle = r.op_cycle + 60
        if number < 10:
            reset_at = cycle + 40 + r.rng.randrange(40)
        else:
            reset_at = together + 700 + number
            assert reset_at >= cycle + 40
        for op in r.stim.axi[-5:]:
            op.latest = reset_at - 4
        reset_traffic(r, range(4), cycle, reset_at + 140, spacing=r.rng.randrange(1, 30),
                      length=r.rng.choice([64, 64, 80, 128]))
        end = reset_at
        for domain, delay in shape.items():
            r.reset(reset_at + delay, (domain,), lengths[domain])
            end = max(end, reset_at + delay + lengths[domain])
        low_from = reset_at + max(shape.values())
        if low_from < min(reset_at + delay + lengths[domain] for domain, delay in shape.items()):
            together = low_from
        r.read(0x0004, cycle=end - 8, latest=end + 300)
        r.read(0x1100 + 0x100 * (number % 3), cycle=end, latest=end + 300)
        after = end + 100
        for p in range(4):
            probe(r, p, after + 40 * p, da[p])
        cycle = after + 260
    r.op_cycle = cycle
    r.read(0x0004)
    r.stim.cycles = r.op_cycle + 100
    return r


# Runs aimed at single faults, kept in modules of their own
sys.modules.setdefault("gen_cases", sys.modules[__name__])
import fault_runs_port  # noqa: E402,F401
import fault_runs_gate  # noqa: E402,F401
import fault_runs_axi  # noqa: E402,F401


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        r = RUNS[name]()
        ops = sorted(r.stim.axi, key=lambda op: op.cycle)
        last = max([op.cycle for op in ops] + [max(w, default=0) for w in r.stim.words])
        if r.stim.cycles < last + 200:
            r.stim.cycles = last + 200
        model = r.build()
        encode_runs(r, model, CASES / name)
        words = sum(len(w) for w in r.stim.words)
        print(f"{name}: {r.stim.cycles} cycles, {words} words, {len(ops)} accesses, "
              f"{len(model.events)} events")


if __name__ == "__main__":
    main()
