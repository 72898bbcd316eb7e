"""Unit tests of the reference model's primitives against values worked by hand."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import iris_model as m  # noqa: E402


def test_crc_check_value():
    # CRC-32 check value of the ASCII string "123456789"
    assert m.fcs(b"123456789") == 0xCBF43926


def test_crc_of_known_frame():
    # 60 bytes of zeros, the shortest frame before its FCS
    assert m.fcs([0] * 60) == 0x04128908
    # a frame followed by its own FCS, least significant byte first, leaves the residue
    frame = [0xFF] * 6 + [0x00, 0x11, 0x22, 0x33, 0x44, 0x55, 0x08, 0x06] + [0] * 46
    state = m.crc_update(m.CRC_INIT, frame + m.fcs_bytes(m.fcs(frame)))
    assert state == 0xDEBB20E3


def test_smd_table():
    assert m.smd_kind(0xD5) == ("express", None)
    assert [m.smd_kind(code) for code in (0xE6, 0x4C, 0x7F, 0xB3)] == [
        ("start", 0), ("start", 1), ("start", 2), ("start", 3)]
    assert [m.smd_kind(code) for code in (0x61, 0x52, 0x2A, 0x9E)] == [
        ("continue", 0), ("continue", 1), ("continue", 2), ("continue", 3)]
    assert m.smd_kind(0x07)[0] == "verify"
    assert m.smd_kind(0x19)[0] == "verify"
    assert m.smd_kind(0x55)[0] == "unknown"
    assert m.FRAG_COUNT == (0xE6, 0x4C, 0x7F, 0xB3)


def test_hashes_by_hand():
    # key {4'b0, vid 0x123, da 01:02:03:04:05:06}; bytes from byte 0 up:
    # 06 05 04 03 02 01 23 01
    key = m.stream_key(0x010203040506, 0x123)
    assert key == 0x0123_0102_0304_0506
    # h1: 06^05^04^03^02^01^23^01 = 0x25
    assert m.hash_h1(key) == 0x25
    # h2: byte i rotated left by i bits
    # 06, 0A, 10, 18, 20, 20, C8, 80 -> XOR = 0x4C
    assert m.hash_h2(key) == 0x4C


def test_rotate():
    assert m.rotl8(0x81, 1) == 0x03
    assert m.rotl8(0x01, 7) == 0x80
    assert m.rotl8(0xA5, 0) == 0xA5


def test_shaper_step_by_hand():
    state = m.ShaperClass()
    # first frame: c = 0, g = 0; 100 bytes is 960 bits; slope 256
    assert not m.shaper_step(state, 1000, 100, 256, 2000)
    assert state.credit == -960 * 768
    # 30 ns later: g = 25 * 30 - 960 < 0, so 0; c_start = -737280 < 0
    assert m.shaper_step(state, 1030, 100, 256, 2000)
    assert state.credit == -737280 - 737280
    # 480 ns later: g = 12000 - 960 = 11040; c_start = -1474560 + 11040 * 256 = 1351680
    assert not m.shaper_step(state, 1510, 100, 256, 2000)
    assert state.credit == 1351680 - 737280


def test_shaper_ceiling_and_long_gap():
    state = m.ShaperClass()
    m.shaper_step(state, 0, 64, 512, 100)
    # the gap is cut at 2^24 ns and the credit at 1024 * hi_credit
    m.shaper_step(state, 1 << 40, 64, 512, 100)
    assert state.credit == 1024 * 100 - 8 * 84 * 512


def test_schedule_entries():
    schedule = m.Schedule(1000, 600, [(100, 0x01), (100, 0x02), (450, 0x04)])
    assert schedule.locate(1000) == (0, 1000, 1100)
    assert schedule.locate(1150) == (1, 1100, 1200)
    # the last entry is cut at the cycle end
    assert schedule.locate(1599) == (2, 1200, 1600)
    assert schedule.locate(1600) == (3, 1600, 1700)
    assert schedule.gate_of(4) == 0x02


def test_frame_fields():
    # frame byte 0 is the lowest byte of the address, as lane 0 is of a word
    body = [1, 2, 3, 4, 5, 6] + [0] * 6 + [0x81, 0x00, 0x61, 0x23] + [0] * 48
    fields = m.frame_fields(body)
    assert fields == {"da": 0x060504030201, "vid": 0x123, "pcp": 3, "tagged": True}


def test_preempted_frame_updates_state_once():
    import gen_cases as g
    r = g.Run("unit", 1, cycles=3000)
    da, vid = 0x0200_5E00_0E0E, 0x0AB
    r.stream(0, da, vid, count=5, last_ts=0x100)
    cycle = r.barrier()
    first_ts = r.stim.tod(cycle) - g.STAMP_NS
    frame = g.frame_bytes(r.rng, 300, da, vid, 4)
    for number, packet in enumerate(g.preempted(frame, [100, 80], 2)):
        cycle = r.send(0, cycle, packet, ts=first_ts if number == 0 else None) + 6
    r.op_cycle = cycle + 150
    r.read_stream_state(0, da, vid)
    r.build()
    state = [op.expect_data for op in r.stim.axi[-4:]]
    assert state == [first_ts & m.MASK32, first_ts >> 32, 6, 0]


def test_frame_near_a_top_reset_is_served_or_missing():
    stimulus = m.Stimulus(cycles=100)
    model = m.Model(stimulus)
    da = 0x0200_5E00_9900
    key = m.stream_key(da, 0)
    model.st[0][m.hash_h1(key)] = key | 1 << 60
    model.ss[0][m.hash_h1(key)] = 7 << 64
    event = {"port": 0, "last_cycle": 10, "da": da, "vid": 0, "pcp": 0}
    assert model.open_flags(event, None) == 0
    assert model.open_flags(dict(event, da=da + 1), None) == m.STREAM_MISS
    # a window makes the next frame's verdict depend on the dropped update
    model.ss[0][m.hash_h1(key)] |= 3 << 96
    try:
        model.open_flags(event, 0)
    except m.AmbiguousStimulus:
        pass
    else:
        raise AssertionError("a windowed stream near a top reset must be refused")


def test_word_split():
    import gen_cases as g
    words = g.to_words(list(range(1, 11)), split=(1, 2, 3))
    assert words == [(0x01, 0x1), (0x0302, 0x3), (0x060504, 0x7), (0x0A090807, 0xF)]
    assert g.to_words([1, 2, 3, 4, 5]) == [(0x04030201, 0xF), (0x05, 0x1)]


def test_ceiling_of_zero_is_the_only_violation():
    # slope 1023: a long gap fills the credit to 1024 * hi, a 64-byte frame costs 672 * 1
    for ceiling, expected in ((0, True), (1, False), (1 << 23, False)):
        state = m.ShaperClass()
        assert not m.shaper_step(state, 0, 64, 1023, ceiling)
        assert not m.shaper_step(state, 1 << 25, 64, 1023, ceiling)
        assert state.credit == 1024 * ceiling - 672
        assert m.shaper_step(state, 1 << 25, 64, 1023, ceiling) == expected


def test_window_across_a_wrap_of_the_low_timestamp_bits():
    import gen_cases as g
    r = g.Run("unit", 2, cycles=3000)
    da, vid = 0x0200_5E00_E000, 0x700
    last = 0x12_00FF_FFFF_FF00
    r.stream(0, da, vid, count=1, last_ts=last, min_interval=100, max_interval=0x1000)
    cycle = r.barrier()
    stamps = [last + 0x200, last + 0x200 + 6400, last + 0x200 + 6400 + 64 * 0x1000 + 1]
    ends = []
    for ts in stamps:
        ends.append(r.send(0, cycle, g.express(g.frame_bytes(r.rng, 64, da, vid)), ts=ts))
        cycle = ends[-1] + 30
    model = r.build()
    flags = [model.expect[0][end].verdict & m.WINDOW_VIOLATION for end in ends]
    assert flags == [m.WINDOW_VIOLATION, 0, m.WINDOW_VIOLATION]


def test_one_staging_register_for_every_window():
    import gen_cases as g
    r = g.Run("unit", 3, cycles=2000)
    table = 0x2000 + 0x800 * 2 + 8 * 7
    state = 0x4000 + 0x1000 * 1 + 16 * 9
    r.write(state, 0x11)
    r.write(state + 4, 0x22)
    r.write(table, 0x33)
    r.write(state + 8, 0x44)
    r.write(state + 12, 0x55)
    # neither an ignored write nor a refused one reaches the staging register
    r.write(0xA000, 0x66)
    r.write(state, 0x77, strb=0x3)
    r.write(table + 4, 0x88)
    r.read_entry(table, 2)
    r.read_entry(state, 4)
    r.build()
    reads = [op.expect_data for op in r.stim.axi[-6:]]
    assert reads == [0x33, 0x88, 0x33, 0x22, 0x44, 0x55]
