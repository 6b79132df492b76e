import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import quenda_corr_model as model  # noqa: E402


def chip_sign(chip):
    return -1 if chip else 1


def row_sign(row, repetition):
    return -1 if (row >> repetition) & 1 else 1


def echo(length, repetitions, code, row, target, amplitude, count=None):
    # periodic transmission with the row's sign on each repetition, delayed by target
    count = length * repetitions if count is None else count
    samples = []
    for t in range(count):
        sent = t - target
        sign = row_sign(row, (sent // length) % repetitions) * chip_sign(code[sent % length])
        samples.append((sign * amplitude[0], sign * amplitude[1]))
    return np.array(samples, dtype=np.int64)


def direct(samples, code, repetitions, offset, rows, lanes, held=None):
    # the interface formula, term by term
    length = len(code)
    bins = 6 * lanes
    result = np.zeros((2, 2, bins), dtype=np.int64)
    for b in range(bins):
        r = offset + b
        for k in range(repetitions):
            for s in range(length // 64):
                partial = [0, 0]
                for n in range(64 * s, 64 * s + 64):
                    weight = chip_sign(code[(n - r) % length])
                    partial[0] += weight * int(samples[k * length + n][0])
                    partial[1] += weight * int(samples[k * length + n][1])
                if held is None:
                    h = (k + (64 * s + 32 - r) // length) % repetitions
                else:
                    h = held(b, k, s)
                for channel in (0, 1):
                    sign = row_sign(rows[channel], h)
                    result[channel, 0, b] += sign * partial[0]
                    result[channel, 1, b] += sign * partial[1]
    half = 1 << 29
    result = ((result + half) % (1 << 30)) - half
    return result[:, 0, :], result[:, 1, :]


def random_code(rng, length):
    return [rng.getrandbits(1) for _ in range(length)]


# single echo

@pytest.mark.parametrize("channel", [0, 1])
def test_echo_gain_on_matching_channel(channel):
    rng = random.Random(11)
    length, repetitions, offset = 256, 4, 100
    code = random_code(rng, length)
    rows = (0x0, 0xA)
    target = offset + 156
    amplitude = (700, -300)
    samples = echo(length, repetitions, code, rows[channel], target, amplitude)

    i, q = model.profile(samples, code, repetitions, offset, *rows)

    assert i[channel, 156] == length * repetitions * amplitude[0]
    assert q[channel, 156] == length * repetitions * amplitude[1]
    assert i[1 - channel, 156] == 0
    assert q[1 - channel, 156] == 0


def test_echo_gain_with_equal_rows():
    rng = random.Random(12)
    length, repetitions, offset = 128, 2, 0
    code = random_code(rng, length)
    samples = echo(length, repetitions, code, 0, 70, (-1000, 2000))

    i, q = model.profile(samples, code, repetitions, offset, 0, 0)

    assert list(i[:, 70]) == [-1000 * 256, -1000 * 256]
    assert list(q[:, 70]) == [2000 * 256, 2000 * 256]


# 30-bit wrap

def test_wrap30_helper():
    assert model.wrap30((1 << 29) - 1) == (1 << 29) - 1
    assert model.wrap30(1 << 29) == -(1 << 29)
    assert model.wrap30(-(1 << 29)) == -(1 << 29)
    assert model.wrap30(-(1 << 29) - 1) == (1 << 29) - 1


def test_largest_sum_wraps():
    # every sample -2048, every chip subtracting, every sign adding
    length, repetitions = 4096, 64
    samples = np.full((length * repetitions, 2), -2048, dtype=np.int64)
    samples[:, 1] = 5
    code = [1] * length

    i, q = model.profile(samples, code, repetitions, 0, 0, (1 << 64) - 1, lanes=48)

    assert np.all(i == -(1 << 29))
    assert np.all(q[0] == -5 * length * repetitions)
    assert np.all(q[1] == 5 * length * repetitions)
    stream = model.beats(i, q)
    assert stream[0].tdata == ((-5 * 262144) & 0xFFFFFFFF) << 32 | 0xE0000000


def test_sign_extension_in_beats():
    i = np.zeros((2, 288), dtype=np.int64)
    q = np.zeros((2, 288), dtype=np.int64)
    i[0, 1] = -1
    q[0, 1] = (1 << 29) - 1
    i[1, 0] = -(1 << 29)
    q[1, 0] = -2

    stream = model.beats(i, q)

    assert stream[1].tdata == 0x1FFFFFFF_FFFFFFFF
    assert stream[288].tdata == 0xFFFFFFFE_E0000000


# sign rule

@pytest.mark.parametrize("length, repetitions, offset, b, k, s, expected", [
    (128, 4, 0, 32, 0, 0, 0),
    (128, 4, 0, 33, 0, 0, 3),
    (128, 4, 0, 40, 0, 1, 0),
    (128, 4, 0, 40, 2, 0, 1),
    (128, 4, 200, 0, 2, 1, 1),
    (128, 4, 300, 0, 2, 0, 3),
    (128, 4, 300, 0, 0, 1, 2),
    (64, 1, 4095, 383, 0, 0, 0),
    (512, 64, 0, 256, 0, 3, 63),
    (512, 64, 0, 256, 0, 4, 0),
])
def test_held_repetition(length, repetitions, offset, b, k, s, expected):
    held = model.mid_segment_repetition(384, repetitions, length, offset)

    assert held[k, s, b] == expected


def test_single_sample_takes_sign_of_segment_middle():
    # chip 0 of repetition 0: bin 32 holds it at repetition 0, bin 33 at repetition 1
    length, repetitions = 128, 2
    samples = np.zeros((length * repetitions, 2), dtype=np.int64)
    samples[0] = (1000, -7)

    i, q = model.profile(samples, [0] * length, repetitions, 0, 0x0, 0x2)

    assert i[0, 32] == 1000 and q[0, 32] == -7
    assert i[0, 33] == 1000 and q[0, 33] == -7
    assert i[1, 32] == 1000 and q[1, 32] == -7
    assert i[1, 33] == -1000 and q[1, 33] == 7


def test_single_sample_with_code_chip():
    # chip index 10 of repetition 1 in bin 3 uses chip 7
    length, repetitions = 64, 4
    code = [0] * length
    code[7] = 1
    samples = np.zeros((length * repetitions, 2), dtype=np.int64)
    samples[length + 10] = (-2048, 2047)

    i, q = model.profile(samples, code, repetitions, 0, 0b0010, 0b1101)

    assert (i[0, 3], q[0, 3]) == (-2048, 2047)
    assert (i[1, 3], q[1, 3]) == (2048, -2047)
    assert (i[0, 4], q[0, 4]) == (2048, -2047)


@pytest.mark.parametrize("repetitions", [4, 64])
def test_review_case_alternating_row_at_half_length(repetitions):
    # old rule: the sign of the received repetition, which cancels this target
    rng = random.Random(13)
    length = 512
    code = random_code(rng, length)
    alternating = sum(1 << j for j in range(1, repetitions, 2))
    amplitude = (900, 400)
    samples = echo(length, repetitions, code, alternating, 256, amplitude)

    i, q = model.profile(samples, code, repetitions, 0, 0, alternating)

    assert i[1, 256] == length * repetitions * amplitude[0]
    assert q[1, 256] == length * repetitions * amplitude[1]
    assert i[0, 256] == 0 and q[0, 256] == 0

    old = 0
    for k in range(repetitions):
        weight = row_sign(alternating, k)
        for n in range(length):
            t = k * length + n
            old += weight * chip_sign(code[(n - 256) % length]) * int(samples[t][0])
    assert old == 0


def test_leak_between_general_rows():
    # rows (+,+,-,-) and (+,-,-,+): the whole-repetition sign leaked 400 times the amplitude
    rng = random.Random(19)
    length, repetitions = 512, 4
    code = random_code(rng, length)
    samples = echo(length, repetitions, code, 0b0110, 100, (1000, 0))

    i, q = model.profile(samples, code, repetitions, 0, 0b1100, 0b0110)

    # two of the four repetition boundaries change the sign of channel 1
    assert i[0, 100] == -112 * 1000
    assert i[1, 100] == (length * repetitions - 2 * 2 * 28) * 1000


def test_unaligned_target_loses_chips_past_middle():
    # bin 100 at L = 512: 28 chips of segment 1 carry the other sign
    rng = random.Random(14)
    length, repetitions = 512, 4
    code = random_code(rng, length)
    samples = echo(length, repetitions, code, 0xA, 100, (1000, 0))

    i, q = model.profile(samples, code, repetitions, 0, 0x0, 0xA)

    assert i[1, 100] == (length - 2 * 28) * repetitions * 1000
    assert i[0, 100] == 0


# lane count

def test_lanes_48_gives_288_bins():
    rng = random.Random(15)
    length, repetitions = 128, 2
    code = random_code(rng, length)
    samples = np.array([(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                        for _ in range(length * repetitions)])

    i, q = model.profile(samples, code, repetitions, 9, 0x1, 0x2, lanes=48)
    full_i, full_q = model.profile(samples, code, repetitions, 9, 0x1, 0x2, lanes=64)
    stream = model.beats(i, q)

    assert i.shape == (2, 288) and q.shape == (2, 288)
    assert np.array_equal(i, full_i[:, :288]) and np.array_equal(q, full_q[:, :288])
    assert len(stream) == 576
    assert [n for n, beat in enumerate(stream) if beat.tlast] == [287, 575]
    assert [n for n, beat in enumerate(stream) if beat.tuser & 2] == [0, 288]
    assert [beat.tuser & 1 for beat in stream] == [0] * 288 + [1] * 288


@pytest.mark.parametrize("lanes", [47, 65])
def test_lane_count_out_of_range(lanes):
    with pytest.raises(ValueError):
        model.profile(np.zeros((256, 2)), [0] * 256, 1, 0, 0, 0, lanes=lanes)


# fast against direct

@pytest.mark.parametrize("seed", range(6))
def test_fast_matches_direct(seed):
    rng = random.Random(100 + seed)
    length = rng.choice([64, 128, 192])
    repetitions = rng.choice([1, 2, 3, 4]) if length > 64 else rng.choice([2, 4, 5])
    offset = rng.choice([0, rng.randrange(4096), rng.randrange(length), 4095])
    lanes = rng.choice([48, rng.randint(48, 64), 64])
    code = random_code(rng, length)
    rows = (rng.getrandbits(64), rng.getrandbits(64))
    samples = np.array([(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                        for _ in range(length * repetitions)])

    fast = model.profile(samples, code, repetitions, offset, *rows, lanes=lanes)
    slow = direct(samples, code, repetitions, offset, rows, lanes)

    assert np.array_equal(fast[0], slow[0])
    assert np.array_equal(fast[1], slow[1])


def test_stream_order_and_fields():
    rng = random.Random(16)
    length, repetitions = 64, 4
    code = random_code(rng, length)
    samples = np.array([(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                        for _ in range(length * repetitions)])

    i, q = model.profile(samples, code, repetitions, 3, 0x3, 0x5)
    stream = model.beats(i, q)

    assert len(stream) == 768
    for n, beat in enumerate(stream):
        channel, b = divmod(n, 384)
        low = beat.tdata & 0xFFFFFFFF
        high = beat.tdata >> 32
        assert low - ((low >> 31) << 32) == i[channel, b]
        assert high - ((high >> 31) << 32) == q[channel, b]
        assert (low >> 29) in (0, 7) and (high >> 29) in (0, 7)
        assert beat.tuser == channel | (2 if b == 0 else 0)
        assert beat.tlast == (1 if n in (383, 767) else 0)


# one packet a channel (release 1.1; release 1.0 set tlast on channel 1 alone)

@pytest.mark.parametrize("lanes", [48, 64])
def test_one_packet_each_channel(lanes):
    bins = 6 * lanes
    rng = random.Random(20 + lanes)
    i = np.array([[rng.randint(-(1 << 29), (1 << 29) - 1) for _ in range(bins)] for _ in range(2)])
    q = np.array([[rng.randint(-(1 << 29), (1 << 29) - 1) for _ in range(bins)] for _ in range(2)])

    stream = model.beats(i, q)

    # cut at every tlast, as a DMA in packet mode does: two packets of BINS beats, one channel each,
    # each starting with the tuser[1] of bin 0
    packets = [[]]
    for beat in stream:
        packets[-1].append(beat)
        if beat.tlast:
            packets.append([])
    assert packets[-1] == []
    packets = packets[:-1]
    assert [len(packet) for packet in packets] == [bins, bins]
    for channel, packet in enumerate(packets):
        assert {beat.tuser & 1 for beat in packet} == {channel}
        assert [n for n, beat in enumerate(packet) if beat.tuser & 2] == [0]
        assert packet[-1].tlast == 1 and not any(beat.tlast for beat in packet[:-1])


def test_stream_of_two_intervals_has_four_packets():
    rng = random.Random(21)
    config = model.IntervalConfig(tuple(random_code(rng, 128)), 2, 7, 0x1, 0x2)
    samples = np.array([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(512)])

    stream = model.stream_beats(samples, [config, config], lanes=48)

    assert [n for n, beat in enumerate(stream) if beat.tlast] == [287, 575, 863, 1151]
    assert [stream[n].tuser & 1 for n in (287, 575, 863, 1151)] == [0, 1, 0, 1]


# register ID

@pytest.mark.parametrize("lanes, value", [(48, 0x5143_0630), (64, 0x5143_0640)])
def test_id_register_holds_revision_6(lanes, value):
    assert model.REVISION == 0x06
    assert model.id_register(lanes) == value
    assert (model.id_register(lanes) >> 8) & 0xFF == 0x06


@pytest.mark.parametrize("lanes", [47, 65])
def test_id_register_lane_count_out_of_range(lanes):
    with pytest.raises(ValueError):
        model.id_register(lanes)


# PROFILE_BUSY, owed from the interval's last sample (release 1.4)

def test_profile_busy_is_status_bit_9():
    assert model.PROFILE_BUSY == 0x200


def test_profile_busy_from_the_last_sample():
    drain = model.Drain(48)
    assert not drain.profile_busy
    drain.last_sample()
    assert drain.profile_busy and drain.owed and drain.held == 0


def test_gap_before_the_last_bin_reads_busy():
    # release 1.3 read 0 between the last sample and the freeze
    trace = model.profile_busy_trace(["last_sample", "finish"], lanes=48)

    assert trace == [1, 1]


@pytest.mark.parametrize("lanes", [48, 64])
def test_profile_busy_until_tlast_of_channel_1(lanes):
    bins = 6 * lanes
    drain = model.Drain(lanes)
    drain.last_sample()
    drain.finish()
    assert drain.profile_busy

    # the handshakes follow the model's own beats, and only the tlast of channel 1 ends the hold
    stream = model.beats(np.zeros((2, bins), dtype=np.int64), np.zeros((2, bins), dtype=np.int64))
    busy = []
    for n, beat in enumerate(stream):
        assert drain.handshake() == (beat.tuser & 1, n % bins, beat.tlast)
        busy.append(drain.profile_busy)
    assert busy == [True] * (2 * bins - 1) + [False]
    assert stream[bins - 1].tlast and busy[bins - 1]


def test_profile_busy_stays_set_for_a_queued_profile():
    bins = 288
    events = (["last_sample", "finish"] + ["beat"] * 100 + ["last_sample", "finish"]
              + ["beat"] * (4 * bins - 100))
    trace = model.profile_busy_trace(events, lanes=48)

    assert trace == [1] * (len(events) - 1) + [0]


def test_profile_busy_covers_the_next_interval_while_draining():
    # the next interval's last sample comes before the first profile's last beat
    bins = 288
    events = (["last_sample", "finish"] + ["beat"] * (2 * bins - 1) + ["last_sample", "beat", "finish"]
              + ["beat"] * (2 * bins))
    trace = model.profile_busy_trace(events, lanes=48)

    assert trace == [1] * (len(events) - 1) + [0]


def test_profile_busy_clears_between_separate_profiles():
    bins = 288
    events = (["last_sample", "finish"] + ["beat"] * (2 * bins)) * 2
    trace = model.profile_busy_trace(events, lanes=48)

    assert [n for n, busy in enumerate(trace) if not busy] == [2 * bins + 1, 4 * bins + 3]


def test_dropped_interval_owes_no_profile():
    bins = 288
    assert model.profile_busy_trace(["drop"], lanes=48) == [0]

    # dropped while a profile drains, PROFILE_BUSY clears with that profile's last beat
    events = ["last_sample", "finish"] + ["beat"] * bins + ["drop"] + ["beat"] * bins
    trace = model.profile_busy_trace(events, lanes=48)
    assert trace == [1] * (len(events) - 1) + [0]

    drain = model.Drain(48)
    drain.last_sample(accumulates=False)
    with pytest.raises(ValueError):
        drain.finish()


@pytest.mark.parametrize("taken", [0, 1, 287, 288, 575])
def test_core_reset_or_bist_abandons_the_profiles(taken):
    drain = model.Drain(48)
    drain.last_sample()
    drain.finish()
    drain.last_sample()
    drain.finish()
    for _ in range(taken):
        drain.handshake()
    drain.abandon()

    assert not drain.profile_busy
    with pytest.raises(ValueError):
        drain.handshake()
    drain.last_sample()
    drain.finish()
    assert drain.handshake() == (0, 0, 0)


@pytest.mark.parametrize("held", [0, 1])
def test_abandon_clears_an_owed_profile(held):
    drain = model.Drain(48)
    for _ in range(held):
        drain.last_sample()
        drain.finish()
    drain.last_sample()
    drain.abandon()

    assert not drain.profile_busy
    with pytest.raises(ValueError):
        drain.finish()


def test_no_interval_accumulates_while_both_buffers_hold_a_profile():
    drain = model.Drain(48)
    for _ in range(2):
        drain.last_sample()
        drain.finish()
    with pytest.raises(ValueError):
        drain.last_sample()
    drain.last_sample(accumulates=False)
    assert drain.held == 2 and not drain.owed


def test_last_sample_meets_no_earlier_owed_profile():
    drain = model.Drain(48)
    drain.last_sample()
    with pytest.raises(ValueError):
        drain.last_sample()


@pytest.mark.parametrize("events", [["beat"], ["last_sample", "beat"]])
def test_no_beat_without_a_held_profile(events):
    with pytest.raises(ValueError):
        model.profile_busy_trace(events)


def test_stop_clears_running_as_the_profile_becomes_owed():
    # RUNNING and PROFILE_BUSY after each event, taken together as the status copy takes them. The
    # stopped interval's last sample clears RUNNING and owes its profile, while the previous
    # profile's last beats are still on the stream.
    bins = 288
    events = (["last_sample", "finish"] + ["beat"] * (2 * bins - 10) + ["last_sample"] + ["beat"] * 10
              + ["finish"] + ["beat"] * (2 * bins))
    stop = 2 * bins - 8
    trace = model.profile_busy_trace(events, lanes=48)
    running = [int(n < stop) for n in range(len(events))]
    pairs = list(zip(running, trace))

    assert events[stop] == "last_sample"
    assert (0, 0) not in pairs[:-1]
    assert pairs[-1] == (0, 0)


@pytest.mark.parametrize("seed", range(8))
def test_no_idle_read_while_a_beat_is_owed(seed):
    # random legal histories: after every event that leaves PROFILE_BUSY at 0, neither a freeze
    # nor a beat may come before the next last sample
    rng = random.Random(300 + seed)
    bins = 288
    drain = model.Drain(48)
    events = []
    for _ in range(6000):
        choices = []
        if not drain.owed:
            choices += ["last_sample"] * (drain.held < 2) + ["drop"]
        if drain.owed and drain.held < 2:
            choices += ["finish"] * 4
        if drain.held:
            choices += ["beat"] * 400
        if rng.random() < 0.001:
            choices = ["abandon"]
        event = rng.choice(choices)
        {"last_sample": drain.last_sample, "drop": lambda: drain.last_sample(accumulates=False),
         "finish": drain.finish, "beat": drain.handshake, "abandon": drain.abandon}[event]()
        events.append(event)

    trace = model.profile_busy_trace(events, lanes=48)
    assert 0 in trace and events.count("beat") > 2 * bins
    for n, busy in enumerate(trace):
        if busy:
            continue
        for later in events[n + 1:]:
            if later == "last_sample":
                break
            assert later not in ("finish", "beat"), (n, later)


# intervals in a stream

def test_split_intervals_uses_each_config():
    rng = random.Random(17)
    first = model.IntervalConfig(tuple(random_code(rng, 128)), 2, 5, 0x1, 0x2)
    second = model.IntervalConfig(tuple(random_code(rng, 64)), 4, 300, 0x6, 0x9)
    samples = np.array([(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                        for _ in range(256 + 256 + 100)])

    intervals = model.split_intervals(samples, [first, second, first])
    stream = model.stream_beats(samples, [first, second, first])

    assert [config for config, _ in intervals] == [first, second]
    assert np.array_equal(intervals[1][1], samples[256:512])
    expected = (model.beats(*model.interval_profile(samples[:256], first))
                + model.beats(*model.interval_profile(samples[256:512], second)))
    assert stream == expected


def test_chip_words_round_trip():
    rng = random.Random(18)
    code = random_code(rng, 320)
    words = model.words_from_chips(code)

    assert len(words) == 64 and words[5:] == [0] * 59
    assert words[1] & 1 == code[64] and (words[4] >> 63) & 1 == code[319]
    assert model.chips_from_words(words, 320) == tuple(code)


# committed case files

def test_case_files_match_model():
    import make_case

    folder = Path(__file__).resolve().parent / "cases"
    for name, text in make_case.case_files().items():
        assert (folder / name).read_text() == text, name


def test_case_profile_lines_carry_tuser_and_tlast():
    # each line of the profile file is tlast << 2 | tuser in its first digit, then tdata
    import make_case

    _, _, stream = make_case.build_case()
    lines = make_case.case_files()["model_case_profile.hex"].splitlines()
    assert lines[0].startswith("// generated by model/make_case.py")
    beats = lines[1:]
    assert len(beats) == len(stream) == 2 * 2 * 6 * make_case.LANES
    for line, beat in zip(beats, stream):
        assert len(line) == 17
        assert int(line[0], 16) == beat.tlast << 2 | beat.tuser
        assert int(line[1:], 16) == beat.tdata
    bins = 6 * make_case.LANES
    assert [n for n, line in enumerate(beats) if int(line[0], 16) & 4] == [bins - 1, 2 * bins - 1,
                                                                        3 * bins - 1, 4 * bins - 1]


def test_case_files_of_64_lanes_match_model():
    import make_case

    folder = Path(__file__).resolve().parent / "cases" / "lanes_64"
    for name, text in make_case.case_files(64).items():
        assert text.startswith("// generated by model/make_case.py --lanes 64,")
        assert (folder / name).read_text() == text, name


def test_case_of_64_lanes_has_an_echo_in_the_upper_bins():
    import make_case

    config, _, stream = make_case.build_case(64)
    bins = 6 * 64
    assert len(stream) == 2 * 2 * bins
    assert [n for n, beat in enumerate(stream) if beat.tlast] == [bins - 1, 2 * bins - 1, 3 * bins - 1, 4 * bins - 1]

    # The second echo sits at bin 330 of channel 1, beyond the 288 bins of 48 lanes, where the range
    # exceeds L. L spans every bin, so no bin repeats the one 256 below it as at L = 256.
    channel0 = [int(model.wrap30(beat.tdata & 0x3FFFFFFF)) for beat in stream[:bins]]
    channel1 = [int(model.wrap30(beat.tdata & 0x3FFFFFFF)) for beat in stream[bins:2 * bins]]
    peak = max(range(bins), key=lambda b: abs(channel1[b]))
    assert peak == 330 and config.offset + peak > config.length >= bins
    assert abs(channel1[peak]) > 2 * max(abs(channel1[b]) for b in range(bins) if b != peak)
    for channel in (channel0, channel1):
        assert all(channel[b] != channel[b - 256] for b in range(256, bins))
