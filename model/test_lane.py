import random

import pytest

import lane

PIPELINE = 1 + lane.SHAPER_STAGES + lane.PREDISTORTER_STAGES


def configure(model, points=None, coefficients=None, modulation=0, pd_enable=0):
    """Writes the registers through the bus, one request per cycle."""
    requests = []
    for i, point in enumerate(points or []):
        requests.append((lane.ADDR_CONST + i, point))
    for k, value in enumerate(coefficients or []):
        requests.append((lane.ADDR_COEF + k, value & 0xFFFF))
    requests.append((lane.ADDR_CTRL, modulation | 4 | pd_enable << 3))
    for addr, data in requests:
        model.step(lrb_en=1, lrb_we=1, lrb_addr=addr, lrb_wdata=data)


def const_word(i, q):
    return (i & 0xFFF) << 16 | (q & 0xFFF)


# UNPACKER
@pytest.mark.parametrize("modulation, bits, count", [(0, 2, 16), (1, 3, 10), (2, 4, 8), (3, 2, 16)])
def test_unpack_takes_symbols_lsb_first(modulation, bits, count):
    word = 0xCB5DD810
    symbols = lane.unpack_word(word, modulation)
    assert len(symbols) == count
    assert symbols[0] == word & ((1 << bits) - 1)
    assert symbols[1] == (word >> bits) & ((1 << bits) - 1)
    rebuilt = sum(s << (bits * j) for j, s in enumerate(symbols))
    assert rebuilt == word & ((1 << (bits * count)) - 1)


# SHAPER
def test_shaper_impulse_gives_coefficients():
    taps = 6
    coefficients = [1000 * (k + 1) * (-1) ** k for k in range(2 * taps)]
    for t in range(taps):
        history = [(0, 0)] * taps
        history[t] = (2047, -2048)
        for phase in (0, 1):
            c = coefficients[2 * t + phase]
            expected_i = (c * 2047 + (1 << 14)) >> 15
            expected_q = (c * -2048 + (1 << 14)) >> 15
            assert lane.shaper_output(history, coefficients, phase, taps) == (expected_i, expected_q)


def test_shaper_saturates_and_rounds_half_up():
    taps = 4
    full = [(2047, -2048)] * taps
    coefficients = [32767] * (2 * taps)
    assert lane.shaper_output(full, coefficients, 0, taps) == (2047, -2048)
    half = [(1, 0)] + [(0, 0)] * (taps - 1)
    assert lane.shaper_output(half, [1 << 14] + [0] * 7, 0, taps) == (1, 0)
    assert lane.shaper_output(half, [(1 << 14) - 1] + [0] * 7, 0, taps) == (0, 0)


# PREDISTORTER
def test_unity_gain_is_identity():
    rng = random.Random(3)
    for _ in range(200):
        x0 = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        x1 = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        assert lane.predistort(x0, x1, lane.UNITY_GAIN, 0) == x0


def test_complex_product_and_saturation():
    j_gain = 0x00004000                          # 0 + j1.0
    assert lane.predistort((100, 30), (0, 0), j_gain, 0) == (-30, 100)
    assert lane.predistort((0, 0), (100, 30), 0, j_gain) == (-30, 100)
    half = 0x20000000                            # 0.5, rounds half up
    assert lane.predistort((1, -1), (0, 0), half, 0) == (1, 0)
    assert lane.predistort((3, -3), (0, 0), half, 0) == (2, -1)
    double = 0x7FFF0000                          # about 2.0
    assert lane.predistort((2000, -2000), (0, 0), double, 0) == (2047, -2048)


def test_table_index_shift_and_clamp():
    assert lane.table_index(0, 0, 15) == 0
    assert lane.table_index(2047, 2047, 15) == (2 * 2047 * 2047) >> 15
    assert lane.table_index(-2048, -2048, 0) == 255
    assert lane.table_index(-2048, -2048, 31) == 0
    assert lane.table_index(16, 0, 1) == 128


# CYCLE MODEL
def test_bus_read_latency_and_map():
    model = lane.LaneModel(taps=4)
    model.step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_SKEW, lrb_wdata=300)
    model.step(lrb_en=1, lrb_we=1, lrb_addr=0x105, lrb_wdata=0x12345678)
    requests = [lane.ADDR_SKEW, 0x105, lane.ADDR_INDEX_SHIFT, lane.ADDR_COEF + 8, 0x3FF]
    issued = {}
    returned = {}
    for n in range(len(requests) + 4):
        if n < len(requests):
            issued[model.cycle] = requests[n]
            out = model.step(lrb_en=1, lrb_we=0, lrb_addr=requests[n])
        else:
            out = model.step()
        if out["lrb_rvalid"]:
            returned[model.cycle - 1 - lane.READ_LATENCY] = out["lrb_rdata"]
        else:
            assert out["lrb_rdata"] == 0
    assert sorted(returned) == sorted(issued)
    assert [returned[c] for c in sorted(returned)] == [lane.MAX_SKEW, 0x12345678, 15, 0, 0]


def test_symbol_phase_follows_align_start():
    """Lanes whose resets ended a cycle apart hand off symbols together after align_start."""
    early = lane.LaneModel()
    late = lane.LaneModel()
    early.step()
    align_time = 6
    for time in range(1, 14):
        early.step(align_start=int(time == align_time))
        late.step(align_start=int(time == align_time))
    early_loads = {c for c, _ in early.symbol_log}
    late_loads = {c + 1 for c, _ in late.symbol_log}
    assert {c for c in early_loads if c <= align_time} != {c for c in late_loads if c <= align_time}
    assert {c for c in early_loads if c > align_time} == {c for c in late_loads if c > align_time}
    assert align_time + 1 in early_loads


def sustained_stream(model, words):
    """Offers words in every cycle, so the input FIFO stays full."""
    queue = list(words)
    def step(**request):
        out = model.step(in_valid=int(bool(queue)), in_data=queue[0] if queue else 0, **request)
        if queue and out["in_ready"]:
            queue.pop(0)
        return out
    return step


@pytest.mark.parametrize("modulation", [0, 1, 2])
def test_words_follow_each_other_without_a_gap(modulation):
    model = lane.LaneModel()
    configure(model, points=[const_word(300, -300)] * 16, modulation=modulation)
    rng = random.Random(modulation)
    words = [rng.getrandbits(32) for _ in range(40)]
    step = sustained_stream(model, words)
    for _ in range(40):
        step()
    events = model.underflow_events
    first = len(model.symbol_log)
    for _ in range(200):
        step()
    assert model.underflow_events == events
    handed = [s for _, s in model.symbol_log[first:]]
    assert None not in handed


@pytest.mark.parametrize("modulation", [0, 1, 2])
def test_align_start_on_the_last_symbol_of_a_word(modulation):
    """The forced phase-0 cycle after a cut at a word boundary gets the next word's first symbol."""
    model = lane.LaneModel()
    configure(model, points=[const_word(300, -300)] * 16, modulation=modulation)
    words = [0x76543210 ^ (0x11111111 * n) for n in range(12)]
    step = sustained_stream(model, words)
    for _ in range(30):
        step()
    while not (model.phase == 0 and model.remaining == 1):
        step()
    next_word = model.fifo[0]
    events = model.underflow_events
    step(align_start=1)
    step()
    last, forced = model.symbol_log[-2], model.symbol_log[-1]
    assert forced[0] == last[0] + 1
    assert forced[1] == lane.unpack_word(next_word, modulation)[0]
    assert model.underflow_events == events


def test_modulation_applies_from_the_next_word_started():
    model = lane.LaneModel()
    configure(model, points=[const_word(300, -300)] * 16, modulation=2)
    words = [0xFEDCBA98, 0x01234567, 0x89ABCDEF, 0x13579BDF, 0x2468ACE0, 0x0F1E2D3C]
    step = sustained_stream(model, words)
    first = len(model.symbol_log)
    while model.remaining != 5:
        step()
    step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_CTRL, lrb_wdata=4)  # QPSK, enabled
    for _ in range(200):
        step()
    handed = [s for _, s in model.symbol_log[first:] if s is not None]
    expected = lane.unpack_word(words[0], 2)
    for word in words[1:]:
        expected += lane.unpack_word(word, 0)
    assert handed[:len(expected)] == expected


def test_underflow_gives_zero_symbols_and_sticky_flag():
    model = lane.LaneModel()
    outputs = [model.step() for _ in range(40)]
    assert model.underflow == 0
    assert all(o["pd_valid"] == 0 for o in outputs)

    configure(model, points=[const_word(500, 500)] * 16, coefficients=[16000] * 12)
    outputs = [model.step() for _ in range(40)]
    assert model.underflow == 1
    assert all(o["pd_valid"] == 0 and o["pd_data"] == 0 for o in outputs)

    # a clear in a cycle with a new underflow leaves the flag set
    while model.phase != 0:
        model.step()
    model.step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_STATUS, lrb_wdata=1)
    assert model.underflow == 1

    # a disabled lane reports no underflow
    model.step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_CTRL, lrb_wdata=0)
    model.step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_STATUS, lrb_wdata=1)
    for _ in range(20):
        model.step()
    assert model.underflow == 0


def test_first_output_of_a_symbol_comes_after_the_pipeline():
    model = lane.LaneModel()
    configure(model, points=[const_word(1000, -1000)] * 16, coefficients=[0, 0] * 6)
    configure(model, coefficients=[20000, 0] + [0] * 10)
    loads = len(model.symbol_log)
    model.step(in_valid=1, in_data=0)
    outputs = []
    for _ in range(80):
        outputs.append((model.cycle, model.step()))
    handed = [c for c, s in model.symbol_log[loads:] if s is not None]
    first_valid = next(n for n, o in outputs if o["pd_valid"])
    first_nonzero = next(n for n, o in outputs if o["pd_data"])
    assert first_valid == handed[0] + PIPELINE
    assert first_nonzero == handed[0] + PIPELINE


def test_table_write_visible_from_two_cycles_ahead():
    """x at cycle k reads tables with every write requested up to cycle k+2."""
    def run(write_cycle_offset):
        model = lane.LaneModel()
        configure(model, points=[const_word(1500, 0)] * 16, coefficients=[30000, 30000] + [0] * 10, pd_enable=1)
        for addr in range(256):
            model.step(lrb_en=1, lrb_we=1, lrb_addr=addr, lrb_wdata=lane.UNITY_GAIN)
            model.step(lrb_en=1, lrb_we=1, lrb_addr=256 + addr, lrb_wdata=0)
        for _ in range(8):
            model.step(in_valid=1, in_data=0)
        for _ in range(40):
            model.step()
        k = model.cycle + 10
        target = model.collision_index(0)
        while model.cycle < k + write_cycle_offset:
            model.step()
        index = lane.table_index(*model.x[k], model.index_shift)
        model.step(lrb_en=1, lrb_we=1, lrb_addr=index, lrb_wdata=0)
        for _ in range(20):
            model.step()
        assert target is not None
        return model.pd_log[k + lane.PREDISTORTER_STAGES][0]

    assert run(2) == 0
    assert run(3) != 0


def test_dac_stream_follows_skew():
    assert lane.dac_source_cycle(100, 0, 0) == 106
    assert lane.dac_source_cycle(100, 5, 3) == 104
    assert lane.skew_start_address(250, 0) == 0
    assert lane.skew_start_address(3, lane.MAX_SKEW) == (3 + 6 - 243) & 0xFF


@pytest.mark.parametrize("written, stored", [(0, 0), (243, 243), (244, 243), (255, 243), (0x1C5, 243), (0xFFFFFFFF, 243)])
def test_skew_limit_compares_the_whole_word(written, stored):
    model = lane.LaneModel(taps=4)
    model.step(lrb_en=1, lrb_we=1, lrb_addr=lane.ADDR_SKEW, lrb_wdata=written)
    assert model.skew == stored
