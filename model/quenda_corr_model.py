from dataclasses import dataclass

import numpy as np

SEGMENT = 64
ACC_BITS = 30
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047

# register ID: bits 31:16 0x5143, bits 15:8 REVISION (0x06 from release 1.6), bits 7:0 LANES
ID_TAG = 0x5143
REVISION = 0x06

# register STATUS, bit 9 from release 1.2
PROFILE_BUSY = 1 << 9


@dataclass(frozen=True)
class IntervalConfig:
    code: tuple
    repetitions: int
    offset: int
    sign0: int
    sign1: int

    @property
    def length(self):
        return len(self.code)


@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: int


def wrap30(values):
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (ACC_BITS - 1)
    return ((values + half) & ((1 << ACC_BITS) - 1)) - half


def chips_from_words(words, length):
    return tuple((int(words[n // 64]) >> (n % 64)) & 1 for n in range(length))


def words_from_chips(chips, count=64):
    words = [0] * count
    for n, chip in enumerate(chips):
        words[n // 64] |= (int(chip) & 1) << (n % 64)
    return words


def sample_array(samples):
    array = np.asarray(samples)
    if np.iscomplexobj(array):
        array = np.stack([array.real, array.imag], axis=-1)
    array = np.asarray(array, dtype=np.int64).reshape(-1, 2)
    if array.min(initial=0) < SAMPLE_MIN or array.max(initial=0) > SAMPLE_MAX:
        raise ValueError("samples must be 12-bit two's complement")
    return array


def sign_bits(row, repetitions):
    return np.array([(int(row) >> j) & 1 for j in range(repetitions)], dtype=np.int64)


def check_config(length, repetitions, offset, lanes):
    if length % SEGMENT or not 64 <= length <= 4096:
        raise ValueError("L must be a multiple of 64 from 64 to 4096")
    if not 1 <= repetitions <= 64:
        raise ValueError("M must be 1 to 64")
    if not 0 <= offset <= 4095:
        raise ValueError("OFFSET must be 0 to 4095")
    if not 48 <= lanes <= 64:
        raise ValueError("LANES must be 48 to 64")


def mid_segment_repetition(bins, repetitions, length, offset):
    # h(b, k, s) as an array indexed [k, s, b]
    ranges = offset + np.arange(bins, dtype=np.int64)
    middles = SEGMENT * np.arange(length // SEGMENT, dtype=np.int64) + SEGMENT // 2
    shift = np.floor_divide(middles[:, None] - ranges[None, :], length)
    ks = np.arange(repetitions, dtype=np.int64)
    return (ks[:, None, None] + shift[None, :, :]) % repetitions


def partial_sums(samples, code, repetitions, offset, bins):
    # P(b, k, s) as an array indexed [s, k, half, b]
    length = len(code)
    segments = length // SEGMENT
    ranges = offset + np.arange(bins, dtype=np.int64)
    chips = np.asarray(code, dtype=np.int64)
    positions = (np.arange(length, dtype=np.int64)[None, :] - ranges[:, None]) % length
    weights = 1 - 2 * chips[positions]

    # integer products stay far below 2**53, so the float matmul is exact
    weights = weights.reshape(bins, segments, SEGMENT).transpose(1, 2, 0).astype(np.float64)
    x = samples.reshape(repetitions, segments, SEGMENT, 2).transpose(1, 0, 3, 2).astype(np.float64)
    return np.rint(x @ weights[:, None]).astype(np.int64)


def profile(samples, code, repetitions, offset, sign0, sign1, lanes=64):
    """Return (i, q), each an int64 array [channel, bin] of 30-bit values."""
    code = tuple(int(chip) & 1 for chip in code)
    length = len(code)
    check_config(length, repetitions, offset, lanes)
    samples = sample_array(samples)
    if len(samples) != length * repetitions:
        raise ValueError("an interval holds exactly L*M samples")

    bins = 6 * lanes
    sums = partial_sums(samples, code, repetitions, offset, bins)
    held = mid_segment_repetition(bins, repetitions, length, offset)

    result = np.zeros((2, 2, bins), dtype=np.int64)
    for channel, row in enumerate((sign0, sign1)):
        signs = 1 - 2 * sign_bits(row, repetitions)[held]
        result[channel] = np.einsum("ksb,skhb->hb", signs, sums)
    result = wrap30(result)
    return result[:, 0, :], result[:, 1, :]


def interval_profile(samples, config, lanes=64):
    return profile(samples, config.code, config.repetitions, config.offset,
                   config.sign0, config.sign1, lanes)


def id_register(lanes):
    """Value of register ID for a block of the given lane count."""
    if not 48 <= lanes <= 64:
        raise ValueError("LANES must be 48 to 64")
    return ID_TAG << 16 | REVISION << 8 | lanes


class Drain:
    """The profiles owed to the stream, as PROFILE_BUSY shows them.

    A profile is owed from the last sample of its interval. The drain takes it when the interval's
    last bin is written (the freeze) and holds it until the handshake of its last beat, the tlast
    beat of channel 1. Two accumulator buffers allow one profile on the stream and one queued
    behind it. An interval that was dropped owes none. A core reset or BIST abandons every profile.
    """

    def __init__(self, lanes=64):
        self.bins = 6 * lanes
        self.owed = False
        self.held = 0
        self.taken = 0

    @property
    def profile_busy(self):
        return self.owed or self.held > 0

    def last_sample(self, accumulates=True):
        """The last sample of an interval is taken, from an interval that accumulates or was dropped."""
        if not accumulates:
            return
        if self.owed:
            raise ValueError("the previous interval's last bin is not yet written")
        if self.held == 2:
            raise ValueError("both buffers already hold a profile, so the interval was dropped")
        self.owed = True

    def finish(self):
        """The last bin of the owed profile is written and the drain takes it."""
        if not self.owed:
            raise ValueError("no interval has taken its last sample")
        self.owed = False
        self.held += 1

    def handshake(self):
        """Take one beat and return its (channel, bin, tlast)."""
        if not self.held:
            raise ValueError("no profile is held for the stream")
        channel, b = divmod(self.taken, self.bins)
        self.taken += 1
        if self.taken == 2 * self.bins:
            self.held -= 1
            self.taken = 0
        return channel, b, int(b == self.bins - 1)

    def abandon(self):
        self.owed = False
        self.held = 0
        self.taken = 0


def profile_busy_trace(events, lanes=64):
    """PROFILE_BUSY after each event.

    The events are "last_sample" (of an interval that accumulates), "drop" (the last sample of a
    dropped interval), "finish" (its last bin written), "beat" (a handshake) and "abandon" (a core
    reset or BIST).
    """
    drain = Drain(lanes)
    actions = {
        "last_sample": drain.last_sample,
        "drop": lambda: drain.last_sample(accumulates=False),
        "finish": drain.finish,
        "beat": drain.handshake,
        "abandon": drain.abandon,
    }
    trace = []
    for event in events:
        actions[event]()
        trace.append(int(drain.profile_busy))
    return trace


def beats(i, q):
    """The beats of one profile: channel 0 bins 0 to BINS-1, then channel 1.

    Each channel is a packet of its own, ended by tlast on its bin BINS-1.
    """
    bins = i.shape[1]
    stream = []
    for channel in (0, 1):
        for b in range(bins):
            low = int(i[channel, b]) & 0xFFFFFFFF
            high = int(q[channel, b]) & 0xFFFFFFFF
            tuser = channel | (2 if b == 0 else 0)
            tlast = 1 if b == bins - 1 else 0
            stream.append(Beat((high << 32) | low, tuser, tlast))
    return stream


def split_intervals(samples, configs):
    """Cut a sample stream into consecutive intervals, one config each.

    Returns a list of (config, samples) pairs. Samples after the last whole
    interval, or beyond the last config, are left out.
    """
    samples = sample_array(samples)
    intervals = []
    start = 0
    for config in configs:
        end = start + config.length * config.repetitions
        if end > len(samples):
            break
        intervals.append((config, samples[start:end]))
        start = end
    return intervals


def stream_beats(samples, configs, lanes=64):
    stream = []
    for config, interval in split_intervals(samples, configs):
        stream.extend(beats(*interval_profile(interval, config, lanes)))
    return stream
