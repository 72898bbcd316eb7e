"""Reference model of Iris-TSNT at the pins and registers.

Given the rx words of the four ports by clk_core cycle, the time of day, the
resets, the AXI4-Lite accesses and the cap_rearm pulses, it gives every tx
verdict and trigger mark, the capture-controller events in order and every AXI
response. It steps from event to event: an mPacket is judged at its last word,
an engine event at the clk_half edge that captures it, and an access at the
cycle it is issued. Where pipeline timing leaves an outcome open, the model
gives both allowed verdicts, or refuses a stimulus that it cannot judge.
"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

MERGE_STAGE = 46
EVENT_STAGE = 4
MIN_MPACKET = 64
JUMBO_LIMIT = 1522
STAT_NAMES = 24
ID_VALUE = 0x15E70001

# Margins within which an outcome is taken as open: gate times in ns, the
# rest in clk_core cycles
GATE_MARGIN_NS = 16
SEARCH_MARGIN = 12
AXI_SLACK = 64
CORE_RESET_BEFORE = 52
CORE_RESET_AFTER = 16
TOP_RESET_BEFORE = 52
TOP_RESET_AFTER = 24

# SMD codes
SMD_E = 0xD5
SMD_S = (0xE6, 0x4C, 0x7F, 0xB3)
SMD_C = (0x61, 0x52, 0x2A, 0x9E)
SMD_V = 0x07
SMD_R = 0x19
FRAG_COUNT = (0xE6, 0x4C, 0x7F, 0xB3)

# Verdict bits
FCS_ERR = 0x01
GATE_CLOSED = 0x02
NOT_ESTABLISHED = 0x04
PATH_ENGINE = 0 << 3
PATH_LOCAL = 1 << 3
PATH_CONTINUED = 2 << 3
PATH_MISSING = 3 << 3
STREAM_MISS = 0x20
WINDOW_VIOLATION = 0x40
SHAPER_VIOLATION = 0x80

# Statistics counter indexes
ST_LAST_WORD = 0
ST_EVENTS = 1
ST_BYTES = 2
ST_EXPRESS = 3
ST_PREEMPTABLE = 4
ST_FCS = 5
ST_LOCAL = 6
ST_GATE = 7
ST_NOT_EST = 8
ST_MISS = 9
ST_WINDOW = 10
ST_SHAPER = 11
ST_MISSING = 12
ST_TRIGGER = 13
ST_TAGGED = 14
ST_UNTAGGED = 15
ST_RX_ERR = 16
ST_CUT = 17
ST_ORDER = 18
ST_VERIFY = 19
ST_CLASS_A = 20
ST_CLASS_B = 21
ST_CONTINUED = 22
ST_JUMBO = 23

# Verify modes of an expected verdict
EXACT = 0
EITHER = 1
ANY = 2


def smd_kind(smd):
    if smd == SMD_E:
        return ("express", None)
    if smd in SMD_S:
        return ("start", SMD_S.index(smd))
    if smd in SMD_C:
        return ("continue", SMD_C.index(smd))
    if smd in (SMD_V, SMD_R):
        return ("verify", None)
    return ("unknown", None)


# Ethernet CRC-32

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()
CRC_INIT = 0xFFFFFFFF


def crc_update(state, data):
    for byte in data:
        state = CRC_TABLE[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state


def crc_final(state):
    return state ^ 0xFFFFFFFF


def fcs(data):
    return crc_final(crc_update(CRC_INIT, data))


def fcs_bytes(value):
    return list(value.to_bytes(4, "little"))


# Stream hashing

def stream_key(da, vid):
    return ((vid & 0xFFF) << 48) | (da & 0xFFFFFFFFFFFF)


def key_bytes(key):
    return [(key >> (8 * i)) & 0xFF for i in range(8)]


def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF if amount else value


def hash_h1(key):
    result = 0
    for byte in key_bytes(key):
        result ^= byte
    return result


def hash_h2(key):
    result = 0
    for i, byte in enumerate(key_bytes(key)):
        result ^= rotl8(byte, i)
    return result


# Credit-based shaper

@dataclass
class ShaperClass:
    credit: int = 0
    last_start: int = 0
    last_bits: int = 0
    fresh: bool = True


def shaper_step(state, ts, length, slope, hi_credit):
    """One frame through the shaper; returns the violation flag."""
    bits = 8 * (length + 20)
    if state.fresh:
        idle = 0
        credit = 0
    else:
        elapsed = 0 if ts < state.last_start else min(ts - state.last_start, 1 << 24)
        idle = max(25 * elapsed - state.last_bits, 0)
        credit = state.credit
    start_credit = min(credit + idle * slope, 1024 * hi_credit)
    violation = start_credit < 0
    state.credit = max(start_credit - bits * (1024 - slope), -(1 << 41))
    state.last_start = ts
    state.last_bits = bits
    state.fresh = False
    return violation


# Gate schedule

class Schedule:
    """Operational schedule of one port, as a sequence of numbered entries."""

    def __init__(self, base, cycle, entries):
        self.base = base
        self.cycle = cycle
        self.starts = []
        self.gates = []
        offset = 0
        for interval, gates in entries:
            if offset >= cycle:
                break
            self.starts.append(offset)
            self.gates.append(gates & 0xFF)
            offset += interval
        self.count = len(self.starts)

    def locate(self, time):
        """Global entry number, its start and its end, for a time at or after base."""
        cycle_number, offset = divmod(time - self.base, self.cycle)
        index = 0
        for i, start in enumerate(self.starts):
            if start <= offset:
                index = i
        start = self.base + cycle_number * self.cycle + self.starts[index]
        if index + 1 < self.count:
            end = self.base + cycle_number * self.cycle + self.starts[index + 1]
        else:
            end = self.base + (cycle_number + 1) * self.cycle
        return cycle_number * self.count + index, start, end

    def gate_of(self, number):
        return self.gates[number % self.count]


def search_bound(length):
    """Longest gate search in clk_core cycles, for entries of 16 ns or more."""
    return 192 + 5 * length


def near_boundary(schedule, time, margin):
    if time < schedule.base + margin:
        return abs(time - schedule.base) < margin
    _, start, end = schedule.locate(time)
    return time - start < margin or end - time <= margin


# Stimulus records

@dataclass
class Word:
    data: int
    be: int
    sop: bool = False
    eop: bool = False
    err: bool = False
    ts: int = 0


@dataclass
class AxiOp:
    cycle: int
    kind: str
    addr: int
    data: int = 0
    strb: int = 0xF
    latest: int = 0
    reset_length: int = 0
    reset_delay: int = 0
    core_sweep: bool = False
    stat_counter: bool = False
    alt_data: object = None
    expect_resp: int = 0
    expect_data: int = 0
    expect_mask: int = MASK32
    alt: object = None
    alt_always: bool = False


@dataclass
class Expect:
    verdict: int = 0
    alt: int = 0
    trig: bool = False
    mode: int = EXACT


@dataclass
class CapEvent:
    port: int
    verdict: int
    level: int
    fire: bool
    alt: int


@dataclass
class Stimulus:
    cycles: int
    words: list = field(default_factory=lambda: [dict() for _ in range(4)])
    tod_start: int = 0
    tod_steps: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    axi: list = field(default_factory=list)
    rearm: list = field(default_factory=list)
    phase: int = 0

    def tod(self, cycle):
        origin, value = 0, self.tod_start
        for step_cycle, step_value in self.tod_steps:
            if step_cycle <= cycle:
                origin, value = step_cycle, step_value
        return (value + (cycle - origin) * 889 // 1000) & MASK64

    def half_edge(self, cycle):
        return (cycle + self.phase) % 2 == 1

    def capture_edge(self, last_cycle):
        edge = last_cycle + EVENT_STAGE + 1
        while not self.half_edge(edge):
            edge += 1
        return edge


# Partition state

@dataclass
class OpenFrame:
    next_count: int
    crc: int
    length: int
    info: dict
    local: int
    local_alt: int


class AmbiguousStimulus(Exception):
    """The stimulus leaves an outcome to pipeline timing that it should fix."""


class Partition:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.gate_enable = False
        self.admin = {"base_lo": 0, "base_hi": 0, "cycle": 0, "length": 0,
                      "change_lo": 0, "change_hi": 0}
        self.oper = {"base": 0, "cycle": 0, "length": 0}
        self.armed = False
        self.arm_cycle = None
        self.schedule = None
        self.search = None
        self.stats = [0] * STAT_NAMES
        self.stat_open = [[] for _ in range(STAT_NAMES)]
        self.open = [None] * 4
        self.current = None
        self.short_count = 0


class Model:
    def __init__(self, stimulus):
        self.stim = stimulus
        self.ports = [Partition(p) for p in range(4)]
        self.expect = [dict() for _ in range(4)]
        self.cap_events = []
        self.events = []
        self.pending_events = []
        self.st = [dict() for _ in range(4)]
        self.ss = [dict() for _ in range(4)]
        self.gcl = [[dict(), dict()] for _ in range(4)]
        self.staging = [0, 0, 0]
        self.deferred = []
        self.reset_top()
        self.reset_qtr()

    # Register and top state

    def reset_top(self):
        self.list_b = [False] * 4
        self.gcl_ok = [False] * 4
        self.local_count = [0] * 4
        self.seq_ctrl = 0
        self.seq_cond = [0] * 4
        self.shaper_idle = [[0, 0] for _ in range(4)]
        self.shaper_hi = [[0, 0] for _ in range(4)]
        self.staging = [0, 0, 0]

    def reset_qtr(self):
        self.shaper = [[ShaperClass(), ShaperClass()] for _ in range(4)]
        self.level = 0
        self.armed = False
        self.fire_count = 0

    # Time

    def tod(self, cycle):
        return self.stim.tod(cycle)

    # Resets

    def reset_windows(self):
        """Cycle windows in which outcomes are open, by domain."""
        windows = {"core": [], "half": [], "qtr": []}
        for start, end, domains in self.stim.resets:
            for domain in domains:
                windows[domain].append((start, end))
        return windows

    # Gate check of one mPacket, at the cycle its first word is sampled

    def gate_check(self, part, cycle, ts, traffic_class):
        """Gate bits of an mPacket and, while the search may still run, the other outcome."""
        if not part.gate_enable:
            return 0, None
        if not self.gcl_ok[part.port] or part.schedule is None:
            return NOT_ESTABLISHED, None
        search_end = part.search[1]
        if cycle <= search_end:
            try:
                settled = self.judge(part, cycle, ts, traffic_class)
            except AmbiguousStimulus:
                settled = NOT_ESTABLISHED
            return NOT_ESTABLISHED, settled
        return self.judge(part, cycle, ts, traffic_class), None

    def judge(self, part, cycle, ts, traffic_class):
        schedule = part.schedule
        landing_start, landing_end = part.search[2]
        now = self.tod(cycle)
        margin = GATE_MARGIN_NS
        where = f"port {part.port} cycle {cycle} ts {ts}"
        if now < schedule.base:
            if now > schedule.base - margin and ts >= schedule.base - margin:
                raise AmbiguousStimulus(f"{where}: time of day at the base time")
            return NOT_ESTABLISHED
        if ts < schedule.base:
            if ts > schedule.base - margin:
                raise AmbiguousStimulus(f"{where}: timestamp at the base time")
            return NOT_ESTABLISHED
        if near_boundary(schedule, now, margin):
            raise AmbiguousStimulus(f"{where}: time of day at an entry boundary")
        current = schedule.locate(now)[0]
        number = schedule.locate(ts)[0]
        if near_boundary(schedule, ts, margin):
            raise AmbiguousStimulus(f"{where}: timestamp at an entry boundary")
        if ts > now:
            number = current
        else:
            first_kept = schedule.locate(max(landing_start, schedule.base))[0]
            # Judged while the search may still run, the outcome assumes that
            # it has ended, so it landed no later than now
            surely_kept = schedule.locate(max(min(landing_end, now), schedule.base))[0]
            if number <= current - 5 or number < first_kept:
                return NOT_ESTABLISHED
            if number < surely_kept:
                raise AmbiguousStimulus(f"{where}: entry kept only by some search timings")
        if schedule.gate_of(number) >> traffic_class & 1:
            return 0
        return GATE_CLOSED

    def start_search(self, part, first_cycle, last_cycle):
        base = (part.admin["base_hi"] << 32) | part.admin["base_lo"]
        length = part.admin["length"]
        part.oper = {"base": base, "cycle": part.admin["cycle"], "length": length}
        selection = 0 if self.list_b[part.port] else 1
        self.list_b[part.port] = not self.list_b[part.port]
        self.gcl_ok[part.port] = True
        bank = self.gcl[part.port][selection]
        entries = []
        for i in range(length):
            word = bank.get(i)
            if word is None:
                raise ValueError(f"port {part.port}: gate list entry {i} never written")
            entries.append((word & MASK32, (word >> 32) & 0xFF))
        part.schedule = Schedule(base, part.admin["cycle"], entries)
        self.begin_search(part, first_cycle, last_cycle)

    def begin_search(self, part, first_cycle, last_cycle):
        length = part.oper["length"]
        end = last_cycle + search_bound(length) + SEARCH_MARGIN
        part.search = (first_cycle - SEARCH_MARGIN, end,
                       (self.tod(first_cycle), self.tod(end)))

    # Parser: one mPacket at its last word

    def finish_mpacket(self, part, packet, last_cycle):
        # Counters count at the verdict merge
        tally = [0] * STAT_NAMES
        try:
            self.judge_mpacket(part, packet, last_cycle, tally)
        finally:
            self.deferred.append((last_cycle + MERGE_STAGE, part, tally))

    def judge_mpacket(self, part, packet, last_cycle, stats):
        port = part.port
        data = packet["bytes"]
        kind, index = smd_kind(data[0])
        first_cycle = packet["first_cycle"]
        if kind == "continue":
            body = data[2:]
        else:
            body = data[1:]
        length = len(body)
        stats[ST_LAST_WORD] += 1
        stats[ST_BYTES] += length
        if kind == "express":
            stats[ST_EXPRESS] += 1
        if kind in ("start", "continue"):
            stats[ST_PREEMPTABLE] += 1
        if kind == "verify":
            stats[ST_VERIFY] += 1
        if packet["err"]:
            stats[ST_RX_ERR] += 1
        if length > JUMBO_LIMIT:
            stats[ST_JUMBO] += 1

        fcs_err = False
        info = None
        frame = None
        if kind in ("express", "start"):
            info = dict(frame_fields(body), ts=packet["ts"])
            stats[ST_TAGGED if info["tagged"] else ST_UNTAGGED] += 1
            if info["pcp"] == 3:
                stats[ST_CLASS_A] += 1
            if info["pcp"] == 2:
                stats[ST_CLASS_B] += 1
        elif kind == "continue":
            frame = part.open[index]
            if frame is not None:
                info = frame.info
                expected = FRAG_COUNT[frame.next_count]
                if len(data) < 2 or data[1] != expected:
                    fcs_err = True
                    stats[ST_ORDER] += 1
            else:
                fcs_err = True
                stats[ST_ORDER] += 1

        traffic_class = info["pcp"] if info else 0
        gate_bits, gate_alt = self.gate_check(part, first_cycle, packet["ts"], traffic_class)
        if packet["err"]:
            fcs_err = True

        # CRC and the kind of ending
        ending = None
        state = frame.crc if frame is not None else CRC_INIT
        if len(body) >= 4:
            tail = int.from_bytes(bytes(body[-4:]), "little")
            state = crc_update(state, body[:-4])
            if tail == crc_final(state):
                ending = "crc"
            elif tail == crc_final(state) ^ 0x0000FFFF:
                ending = "mcrc"
        if kind == "express" and ending != "crc":
            fcs_err = True
        if kind in ("start", "continue", "verify") and ending is None:
            fcs_err = True
        if kind == "unknown":
            fcs_err = True
        local = (FCS_ERR if fcs_err else 0) | gate_bits
        local_alt = local if gate_alt is None else (local & ~0x06) | gate_alt

        if (length < MIN_MPACKET or packet["err"] or kind in ("verify", "unknown")
                or (kind == "continue" and frame is None)):
            path = PATH_LOCAL
        elif kind in ("start", "continue") and ending == "mcrc":
            path = PATH_CONTINUED
        else:
            path = PATH_ENGINE

        if kind == "start" and path != PATH_LOCAL:
            part.open[index] = None
        if kind == "continue" and frame is not None and path != PATH_CONTINUED:
            part.open[index] = None

        if path == PATH_LOCAL:
            stats[ST_LOCAL] += 1
            self.count_local_bits(stats, local)
            part.short_count += 1
            self.set_expect(port, last_cycle, packet, local | PATH_LOCAL, local_alt | PATH_LOCAL)
            return
        if path == PATH_CONTINUED:
            if kind == "start":
                part.open[index] = OpenFrame(0, state, length - 4, info, local, local_alt)
            else:
                frame.crc = state
                frame.length += length - 4
                frame.local |= local
                frame.local_alt |= local_alt
                frame.next_count = (frame.next_count + 1) % 4
            stats[ST_CONTINUED] += 1
            self.count_local_bits(stats, local)
            self.set_expect(port, last_cycle, packet, local | PATH_CONTINUED,
                            local_alt | PATH_CONTINUED)
            return

        # Engine event for the whole frame
        if kind == "continue":
            local |= frame.local
            local_alt |= frame.local_alt
            length += frame.length
            first_ts = info["ts"]
        else:
            first_ts = packet["ts"]
        event = {
            "port": port,
            "last_cycle": last_cycle,
            "capture": self.stim.capture_edge(last_cycle),
            "da": info["da"],
            "vid": info["vid"],
            "pcp": info["pcp"],
            "ts": first_ts,
            "length": length,
            "local": local,
            "local_alt": local_alt,
            "short": min(part.short_count, 255),
            "packet": packet,
        }
        part.short_count = 0
        self.pending_events.append(event)
        stats[ST_EVENTS] += 1

    @staticmethod
    def count_local_bits(stats, verdict):
        if verdict & FCS_ERR:
            stats[ST_FCS] += 1
        if verdict & GATE_CLOSED:
            stats[ST_GATE] += 1
        if verdict & NOT_ESTABLISHED:
            stats[ST_NOT_EST] += 1

    def set_expect(self, port, cycle, packet, verdict, alt, trig=False):
        if packet.get("core_open"):
            entry = Expect(verdict, verdict, False, ANY)
        elif alt != verdict:
            entry = Expect(verdict, alt, trig, EITHER)
            self.note_open_counts(self.ports[port], verdict, alt)
        else:
            entry = Expect(verdict, verdict, trig, EXACT)
        self.expect[port][cycle] = entry

    @staticmethod
    def verdict_counts(verdict):
        path = verdict >> 3 & 3
        return {ST_FCS: verdict & 1, ST_GATE: verdict >> 1 & 1, ST_NOT_EST: verdict >> 2 & 1,
                ST_LOCAL: int(path == 1), ST_CONTINUED: int(path == 2),
                ST_MISSING: int(path == 3), ST_MISS: verdict >> 5 & 1,
                ST_WINDOW: verdict >> 6 & 1, ST_SHAPER: verdict >> 7 & 1}

    def note_open_counts(self, part, verdict, alt):
        """Counters that an open verdict leaves at one of two values."""
        first = self.verdict_counts(verdict)
        second = self.verdict_counts(alt)
        for index, value in first.items():
            if second[index] != value:
                part.stat_open[index].append(second[index] - value)

    # Engine, shaper and sequencer for one captured event

    def lookup(self, port, da, vid):
        key = stream_key(da, vid)
        for index in (hash_h1(key), hash_h2(key)):
            entry = self.st[port].get(index)
            if entry is not None and (entry >> 60) & 1 and (entry & ((1 << 60) - 1)) == key:
                return index
        return None

    def open_flags(self, event, top):
        """Top flags of an event that a top reset may have dropped; only plain outcomes are judged."""
        where = f"port {event['port']} cycle {event['last_cycle']}"
        hit = self.lookup(event["port"], event["da"], event["vid"])
        if hit is None:
            flags = STREAM_MISS
        else:
            state = self.ss[event["port"]].get(hit, 0)
            if state >> 96:
                raise AmbiguousStimulus(f"{where}: a stream near a top reset must have no window")
            flags = 0
        if event["pcp"] in (2, 3) or (top is not None and top != flags):
            raise AmbiguousStimulus(f"{where}: a frame near a top reset must carry no shaped class")
        return flags

    def serve_event(self, event):
        port = event["port"]
        fcs_err = bool(event["local"] & FCS_ERR)
        self.local_count[port] = (self.local_count[port] + event["short"]) & MASK32
        hit = self.lookup(port, event["da"], event["vid"])
        flags = 0
        if hit is None:
            flags |= STREAM_MISS
        elif not fcs_err:
            state = self.ss[port].get(hit)
            if state is None:
                raise ValueError(f"port {port}: stream state {hit} never written")
            last_ts = state & MASK64
            frame_count = (state >> 64) & 0xFFFF
            violations = (state >> 80) & 0xFFFF
            min_interval = (state >> 96) & 0xFFFF
            max_interval = (state >> 112) & 0xFFFF
            interval = (event["ts"] - last_ts) & MASK64
            violation = frame_count != 0 and (
                interval < 64 * min_interval
                or (max_interval != 0 and interval > 64 * max_interval))
            if violation:
                flags |= WINDOW_VIOLATION
            new_state = (event["ts"] & MASK64) \
                | (((frame_count + 1) & 0xFFFF) << 64) \
                | (((violations + int(violation)) & 0xFFFF) << 80) \
                | (state & (MASK32 << 96))
            self.ss[port][hit] = new_state
        if not fcs_err and event["pcp"] in (2, 3):
            klass = 0 if event["pcp"] == 3 else 1
            slope = self.shaper_idle[port][klass]
            if slope:
                if shaper_step(self.shaper[port][klass], event["ts"], event["length"],
                               slope, self.shaper_hi[port][klass]):
                    flags |= SHAPER_VIOLATION
        verdict = event["local"] | PATH_ENGINE | flags
        if event["local_alt"] != event["local"] and self.armed:
            raise AmbiguousStimulus(f"port {port}: sequencer armed for an open gate verdict")
        event["flags"] = flags
        event["fire"] = self.sequence(port, verdict, event["local_alt"] | PATH_ENGINE | flags)
        self.events.append(event)

    def sequence(self, port, verdict, alt):
        level_before = self.level
        fire = False
        if self.armed:
            cond = self.seq_cond[self.level]
            port_mask = cond & 0xF
            mask = (cond >> 8) & 0xFF
            value = (cond >> 16) & 0xFF
            if port_mask >> port & 1 and (verdict & mask) == value:
                if self.level >= (self.seq_ctrl >> 2) & 3:
                    fire = True
                    self.fire_count = (self.fire_count + 1) & 0xFF
                    self.level = 0
                    self.armed = bool(self.seq_ctrl >> 1 & 1)
                else:
                    self.level += 1
        self.cap_events.append(CapEvent(port, verdict, level_before, fire, alt))
        return fire

    def merge_event(self, event):
        """Verdict merge of an engine event, 46 cycles after its last word."""
        port = event["port"]
        stats = self.ports[port].stats
        packet = event["packet"]
        top = event.get("flags")
        trig = bool(event.get("fire"))
        if top is None:
            verdict = event["local"] | PATH_MISSING
            alt = event["local_alt"] | PATH_MISSING
            stats[ST_MISSING] += 1
        else:
            verdict = event["local"] | PATH_ENGINE | top
            alt = event["local_alt"] | PATH_ENGINE | top
            for bit, index in ((STREAM_MISS, ST_MISS), (WINDOW_VIOLATION, ST_WINDOW),
                               (SHAPER_VIOLATION, ST_SHAPER)):
                if verdict & bit:
                    stats[index] += 1
        self.count_local_bits(stats, verdict)
        if trig:
            stats[ST_TRIGGER] += 1
        if packet.get("top_open"):
            # Served or dropped by the reset: either the plain lookup result or a missing verdict
            served = self.open_flags(event, top)
            verdict = event["local"] | served
            alt = event["local"] | PATH_MISSING
            trig = False
        self.set_expect(port, event["last_cycle"], packet, verdict, alt, trig)

    # AXI4-Lite

    def axi(self, op, cycle):
        addr = op.addr & ~3
        write = op.kind in ("write", "write_reset", "write_half")
        if write and op.strb != 0xF:
            return 2, 0
        if addr < 0x1000:
            return self.top_register(addr, write, op.data)
        if addr < 0x1400:
            port = (addr - 0x1000) >> 8
            return self.partition_register(self.ports[port], addr & 0xFF, write, op.data, cycle)
        if 0x2000 <= addr < 0x4000:
            port, index = (addr - 0x2000) >> 11, ((addr - 0x2000) & 0x7FF) >> 3
            return self.sram_access(self.st[port], ("st", port), index, (addr >> 2) & 1, 2,
                                    write, op.data)
        if 0x4000 <= addr < 0x8000:
            port, index = (addr - 0x4000) >> 12, ((addr - 0x4000) & 0xFFF) >> 4
            return self.sram_access(self.ss[port], ("ss", port), index, (addr >> 2) & 3, 4,
                                    write, op.data)
        if 0x8000 <= addr < 0xA000:
            port, index = (addr - 0x8000) >> 11, ((addr - 0x8000) & 0x7FF) >> 3
            bank = self.gcl[port][0 if self.list_b[port] else 1]
            return self.sram_access(bank, ("gcl", port), index, (addr >> 2) & 1, 2,
                                    write, op.data)
        if 0xA000 <= addr < 0xC000:
            port, index = (addr - 0xA000) >> 11, ((addr - 0xA000) & 0x7FF) >> 3
            if write:
                return 0, 0
            bank = self.gcl[port][1 if self.list_b[port] else 0]
            return self.sram_access(bank, None, index, (addr >> 2) & 1, 2, False, 0)
        return 2, 0

    def sram_access(self, bank, name, index, word, words, write, data):
        if not write:
            entry = bank.get(index)
            if entry is None:
                raise ValueError(f"read of an SRAM entry never written: {name} {index}")
            return 0, (entry >> (32 * word)) & MASK32
        # One staging register serves every window, so lower words written to
        # one window go into the next entry completed in any window
        if word < words - 1:
            self.staging[word] = data
            return 0, 0
        value = data << (32 * word)
        for i in range(words - 1):
            value |= self.staging[i] << (32 * i)
        bank[index] = value
        return 0, 0

    def top_register(self, addr, write, data):
        if not write:
            return 0, self.read_top(addr)
        if 0x10 <= addr < 0x20 and addr % 4 == 0:
            self.local_count[(addr - 0x10) >> 2] = data
        elif addr == 0x20:
            self.seq_ctrl = data & 0xF
            if data & 1:
                self.armed = True
                self.level = 0
        elif 0x40 <= addr < 0x50 and addr % 4 == 0:
            self.seq_cond[(addr - 0x40) >> 2] = data & 0xFFFF0F
        elif 0x100 <= addr < 0x140:
            port, reg = (addr - 0x100) >> 4, (addr & 0xF) >> 2
            klass = reg >> 1
            if reg & 1:
                self.shaper_hi[port][klass] = data & 0xFFFFFF
            else:
                self.shaper_idle[port][klass] = data & 0x3FF
                self.shaper[port][klass] = ShaperClass()
        return 0, 0

    def read_top(self, addr):
        if addr == 0x0:
            return ID_VALUE
        if addr == 0x4:
            return 0xF7
        if 0x10 <= addr < 0x20 and addr % 4 == 0:
            return self.local_count[(addr - 0x10) >> 2]
        if addr == 0x24:
            return self.level | (int(self.armed) << 2) | (self.fire_count << 8)
        if 0x40 <= addr < 0x50 and addr % 4 == 0:
            return self.seq_cond[(addr - 0x40) >> 2]
        if 0x100 <= addr < 0x140:
            port, reg = (addr - 0x100) >> 4, (addr & 0xF) >> 2
            klass = reg >> 1
            return self.shaper_hi[port][klass] if reg & 1 else self.shaper_idle[port][klass]
        if 0x200 <= addr < 0x210 and addr % 4 == 0:
            port = (addr - 0x200) >> 2
            return int(self.list_b[port]) | (int(self.gcl_ok[port]) << 1)
        return 0

    def partition_register(self, part, offset, write, data, cycle):
        admin = part.admin
        names = {0x08: "base_lo", 0x0C: "base_hi", 0x10: "cycle", 0x14: "length",
                 0x18: "change_lo", 0x1C: "change_hi"}
        if write:
            if offset == 0x00:
                part.gate_enable = bool(data & 1)
            elif offset in names:
                mask = 0x1FF if offset == 0x14 else MASK32
                admin[names[offset]] = data & mask
            elif offset == 0x20 and data & 1:
                part.armed = True
                part.arm_cycle = cycle
            elif 0x40 <= offset < 0x40 + 4 * STAT_NAMES and offset % 4 == 0:
                part.stats[(offset - 0x40) >> 2] = data
                part.stat_open[(offset - 0x40) >> 2] = []
            return 0, 0
        if offset == 0x00:
            return 0, int(part.gate_enable)
        if offset == 0x04:
            established = part.search is not None and cycle > part.search[1]
            searching = part.search is not None and cycle <= part.search[1]
            return 0, (int(established) | (int(part.armed) << 1)
                       | (int(self.gcl_ok[part.port]) << 2) | (int(searching) << 3))
        if offset in names:
            return 0, admin[names[offset]]
        if offset == 0x20:
            return 0, int(part.armed)
        if offset == 0x24:
            return 0, part.oper["base"] & MASK32
        if offset == 0x28:
            return 0, part.oper["base"] >> 32
        if offset == 0x2C:
            return 0, part.oper["cycle"]
        if offset == 0x30:
            return 0, part.oper["length"]
        if 0x40 <= offset < 0x40 + 4 * STAT_NAMES and offset % 4 == 0:
            return 0, part.stats[(offset - 0x40) >> 2] & MASK32
        return 0, 0

    # Main loop

    def run(self):
        stim = self.stim
        actions = {}

        def add(cycle, order, item):
            actions.setdefault(cycle, []).append((order, item))

        for start, end, domains in stim.resets:
            add(start, 0, ("reset", domains, start, end))
        for op in stim.axi:
            add(op.cycle, 2, ("axi", op))
        for cycle in stim.rearm:
            add(cycle, 3, ("rearm",))
        for port in range(4):
            for cycle in stim.words[port]:
                add(cycle, 5, ("word", port))
        for step_cycle, _ in stim.tod_steps:
            add(step_cycle, 4, ("step",))

        windows = self.reset_windows()
        cycle_list = sorted(actions)
        self.merges = []
        index = 0
        cycle = 0
        while True:
            next_cycles = [c for c in (cycle_list[index] if index < len(cycle_list) else None,
                                       self.next_pending_cycle(),
                                       self.next_change_cycle(cycle)) if c is not None]
            if not next_cycles:
                break
            cycle = min(next_cycles)
            self.activate_changes(cycle)
            self.apply_counts(cycle)
            items = []
            if index < len(cycle_list) and cycle_list[index] == cycle:
                items = sorted(actions[cycle], key=lambda pair: pair[0])
                index += 1
            for order, item in items:
                if order >= 2:
                    break
                self.do_reset(item, windows)
            self.serve_until(cycle)
            for order, item in items:
                if item[0] == "axi":
                    self.do_axi(item[1], cycle)
                elif item[0] == "rearm":
                    self.armed = True
                    self.level = 0
                elif item[0] == "step":
                    for part in self.ports:
                        if part.schedule is not None:
                            self.begin_search(part, cycle, cycle)
                elif item[0] == "word":
                    self.do_word(item[1], cycle, windows)
            self.serve_until(cycle)
        self.serve_until(1 << 40)
        self.apply_counts(1 << 40)
        return self

    def apply_counts(self, cycle):
        due = [entry for entry in self.deferred if entry[0] <= cycle]
        self.deferred = [entry for entry in self.deferred if entry[0] > cycle]
        for _, part, tally in due:
            for index, delta in enumerate(tally):
                part.stats[index] = (part.stats[index] + delta) & MASK32

    def next_pending_cycle(self):
        cycles = [e["capture"] for e in self.pending_events]
        cycles += [c for c, _ in self.merges]
        return min(cycles) if cycles else None

    def next_change_cycle(self, cycle):
        best = None
        for part in self.ports:
            if part.armed and part.arm_cycle is not None:
                change = (part.admin["change_hi"] << 32) | part.admin["change_lo"]
                at = max(part.arm_cycle, cycle)
                while at < self.stim.cycles and self.tod(at) < change:
                    at += max(1, (change - self.tod(at)) * 1000 // 889 - 2)
                if at >= self.stim.cycles:
                    continue
                if best is None or at < best:
                    best = at
        return best

    def activate_changes(self, cycle):
        for part in self.ports:
            if not part.armed:
                continue
            change = (part.admin["change_hi"] << 32) | part.admin["change_lo"]
            if self.tod(cycle) >= change:
                part.armed = False
                if cycle <= part.arm_cycle + AXI_SLACK:
                    self.start_search(part, part.arm_cycle, part.arm_cycle + AXI_SLACK)
                else:
                    self.start_search(part, cycle, cycle)

    def serve_until(self, cycle):
        while True:
            ready = [e for e in self.pending_events if e["capture"] <= cycle]
            merges = [m for m in self.merges if m[0] <= cycle]
            if not ready and not merges:
                return
            first_capture = min((e["capture"] for e in ready), default=None)
            first_merge = min((m[0] for m in merges), default=None)
            if first_merge is not None and (first_capture is None or first_merge < first_capture):
                entry = min(merges, key=lambda m: m[0])
                self.merges.remove(entry)
                self.merge_event(entry[1])
                continue
            batch = sorted([e for e in ready if e["capture"] == first_capture],
                           key=lambda e: e["port"])
            for event in batch:
                self.pending_events.remove(event)
                if not event.get("dropped"):
                    self.serve_event(event)
                self.merges.append((event["last_cycle"] + MERGE_STAGE, event))

    def do_reset(self, item, windows):
        _, domains, start, end = item
        if "core" in domains:
            self.core_reset()
        if "half" in domains:
            self.reset_top()
            self.drop_pending_events()
        if "qtr" in domains:
            self.reset_qtr()
            for event in self.pending_events:
                event["dropped"] = True

    def drop_pending_events(self):
        for event in self.pending_events:
            event["dropped"] = True

    def core_reset(self):
        for part in self.ports:
            part.reset()
        self.deferred = []

    def do_axi(self, op, cycle):
        resp, data = self.axi(op, cycle)
        reading = op.kind in ("read", "read_reset")
        op.expect_resp = resp
        op.expect_data = data if reading else 0
        if op.stat_counter:
            part = self.ports[(op.addr - 0x1000) >> 8]
            deltas = part.stat_open[((op.addr & 0xFF) - 0x40) >> 2]
            if len(deltas) == 1:
                op.alt = (resp, (data + deltas[0]) & MASK32)
                op.alt_always = True
            elif deltas:
                op.expect_mask = 0
        if op.kind in ("read_reset", "write_reset"):
            # The core reset falls while the partition access is outstanding
            op.alt = (resp, op.expect_data)
            op.expect_resp = 2
            op.expect_data = 0
            self.core_reset()
        if op.kind == "write_half":
            # The clk_half reset falls a few cycles after the write is accepted
            self.reset_top()
            self.drop_pending_events()

    def do_word(self, port, cycle, windows):
        part = self.ports[port]
        word = self.stim.words[port][cycle]
        if word.sop:
            if part.current is not None:
                part.stats[ST_CUT] += 1
            part.current = {"bytes": [], "err": False, "ts": word.ts, "first_cycle": cycle,
                            "words": []}
        packet = part.current
        if packet is None:
            return
        for lane in range(4):
            if word.be >> lane & 1:
                packet["bytes"].append((word.data >> (8 * lane)) & 0xFF)
        packet["err"] |= word.err
        packet["words"].append(cycle)
        if word.eop:
            part.current = None
            if in_windows(packet["first_cycle"], cycle, windows["core"],
                          CORE_RESET_BEFORE, CORE_RESET_AFTER):
                packet["core_open"] = True
            if in_windows(cycle + EVENT_STAGE, cycle + EVENT_STAGE,
                          windows["half"] + windows["qtr"], TOP_RESET_BEFORE, TOP_RESET_AFTER):
                packet["top_open"] = True
            self.finish_mpacket(part, packet, cycle)



def in_windows(first, last, windows, before, after):
    for start, end in windows:
        if last >= start - before and first < end + after:
            return True
    return False


def frame_fields(body):
    """Address, VLAN ID, priority and tag flag from the first frame bytes."""
    da = int.from_bytes(bytes(body[:6]), "little") if len(body) >= 6 else 0
    tagged = len(body) >= 14 and body[12] == 0x81 and body[13] == 0x00
    vid = 0
    pcp = 0
    if tagged and len(body) >= 16:
        tci = (body[14] << 8) | body[15]
        pcp = tci >> 13
        vid = tci & 0xFFF
    return {"da": da, "vid": vid, "pcp": pcp, "tagged": tagged}
