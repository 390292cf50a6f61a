"""Port-level reference model of the join cluster's forward-only search (no timing)."""

from dataclasses import dataclass

MASK32 = 0xFFFFFFFF
LANES = 16
LINES = 4096
ENTRIES = 4 * LINES
LINES_PER_BEAT = 2
BEATS = LINES // LINES_PER_BEAT
LEADER_INDEX_MOD = 1 << 18


@dataclass(frozen=True)
class Record:
    last: bool
    data: int

    def word(self, lane):
        # lane[39:36], end flag[32], record[31:0]
        return (lane << 36) | (int(self.last) << 32) | self.data


def hit_record(leader_index, follower_index):
    return Record(False, ((leader_index % LEADER_INDEX_MOD) << 14) | follower_index)


def end_record(leaders):
    return Record(True, (leaders % LEADER_INDEX_MOD) << 14)


class FollowerArray:
    """The sixteen banks seen as one array of 16,384 coordinates.

    Entries that no fill has written are None, and reading one inside the
    count raises, because the hardware result would then be undefined.
    """

    def __init__(self):
        self.entries = [None] * ENTRIES

    def fill(self, beats):
        # beat k writes lines 2k and 2k+1, wrapping after 2,048 beats
        for k, beat in enumerate(beats):
            first_line = (LINES_PER_BEAT * k) % LINES
            for offset in range(8):
                self.entries[4 * first_line + offset] = beat[offset] & MASK32

    def fill_coordinates(self, coordinates):
        self.fill(beats_from_coordinates(coordinates))

    def clear_to_zero(self):
        # a BIST run leaves every word at 0
        self.entries = [0] * ENTRIES

    def value(self, index, count):
        if index >= count:
            return None
        value = self.entries[index]
        if value is None:
            raise ValueError(f"follower {index} is valid (count {count}) but was never filled")
        return value


def beats_from_coordinates(coordinates):
    """Pad to whole beats of eight coordinates with all-ones words."""
    padded = list(coordinates)
    while len(padded) % 8:
        padded.append(MASK32)
    return [padded[i:i + 8] for i in range(0, len(padded), 8)]


def beat_word(beat):
    # coordinate m of the beat in fill_data[32m+31:32m]
    word = 0
    for m, value in enumerate(beat):
        word |= (value & MASK32) << (32 * m)
    return word


def search_line(array, count, position, leader):
    line = position
    while line < LINES - 1:
        last_entry = array.value(4 * line + 3, count)
        if last_entry is None or last_entry >= leader:
            break
        line += 1
    return line


def join_stream(array, count, enable, leaders):
    """Records of one stream in the order the lane sends them."""
    if not leaders:
        raise ValueError("a stream has at least one leader")
    records = []
    position = 0
    for j, leader in enumerate(leaders):
        leader &= MASK32
        position = search_line(array, count, position, leader)
        if not enable:
            continue
        for k in range(4):
            index = 4 * position + k
            if array.value(index, count) == leader:
                records.append(hit_record(j, index))
                break
    records.append(end_record(len(leaders)))
    return records


def join_lanes(array, count, enable_mask, streams_by_lane):
    """streams_by_lane[lane] is a list of streams, each a list of leaders."""
    result = {}
    for lane, streams in streams_by_lane.items():
        enable = (enable_mask >> lane) & 1
        records = []
        for stream in streams:
            records.extend(join_stream(array, count, enable, stream))
        result[lane] = records
    return result


def checksum(records):
    """Hit count and a running checksum of the hit records, as the bench computes them."""
    hits = 0
    total = 0
    for record in records:
        if record.last:
            continue
        hits += 1
        total = (total * 33 + record.data) & MASK32
    return hits, total


class Prng:
    """xorshift32, mirrored in the testbench."""

    def __init__(self, seed):
        self.state = (seed & MASK32) or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x


def generated_sequence(seed, length, gap_mask, base=0):
    """Strictly increasing coordinates with gaps of 1 to gap_mask + 1."""
    prng = Prng(seed)
    value = base + (prng.next() & gap_mask)
    values = [value & MASK32]
    for _ in range(length - 1):
        value += 1 + (prng.next() & gap_mask)
        values.append(value & MASK32)
    return values


def stream_seed(phase, lane, stream):
    return (((phase << 16) + (lane << 8) + stream) * 0x9E3779B1 + 0x7F4A7C15) & MASK32 | 1


# gallop, as the specification's section Gallop defines it

GALLOP_FIRST_STEP = 5
GALLOP_PROBES = 4
GALLOP_SLIDE_SPAN = 8
GALLOP_ROOM = 11
GALLOP_FIXED_CYCLES = 47
GALLOP_ROUND_CYCLES = 20
GALLOP_SLIDE_CYCLES = 4


@dataclass(frozen=True)
class Gallop:
    rounds: list          # probe lines of each round, in the order they are sent
    low: int              # the low end when the span has fallen to eight lines or fewer
    high: int             # the high end then
    slides: int           # slides after the gallop until the leader's line is the window's last line
    leader_line: int      # the line that the forward-only search selects
    bound_cycles: int     # 47 + 20 R + 4 S, from the leader port to the tuple port

    @property
    def probes(self):
        return [line for round_lines in self.rounds for line in round_lines]


def narrow_step(span):
    return ((13 * span) // 64) | 1


def gallop(values, count, leader, base):
    """The rounds of a gallop that starts with the window at lines base to base+3.

    values[i] is follower coordinate i, valid when i < count. Entry 3 of a probe line is compared with the
    leader, and an invalid entry is not smaller than any leader. Raises ValueError when the rules give no
    gallop: the leader within the window, or eleven lines or fewer left before the count's last line.
    """
    leader &= MASK32
    # the high end: the line at which the forward-only search stops at the latest, the least n with 4n+3 >= C
    high = min(count // 4, LINES - 1)

    def below(line):
        # entry 3 of the line is valid and smaller than the leader
        index = 4 * line + 3
        return index < count and values[index] < leader

    low = base + 3
    if high - base <= GALLOP_ROOM:
        raise ValueError(f"window base {base}: {high - base} lines left before line {high}, no gallop")
    if not below(low):
        raise ValueError(f"the leader lies within the window at base {base}")

    rounds = []
    step = GALLOP_FIRST_STEP
    growing = True
    while high - low > GALLOP_SLIDE_SPAN:
        span = high - low
        if growing and step >= span:
            growing = False
        if not growing:
            step = narrow_step(span)
        probes = [low + step * k for k in range(1, GALLOP_PROBES + 1) if low + step * k < high]
        rounds.append(probes)
        passed = [line for line in probes if not below(line)]
        if passed:
            first = probes.index(passed[0])
            high = probes[first]
            low = probes[first - 1] if first else low
            growing = False
        else:
            low = probes[-1]
            if growing and len(probes) == GALLOP_PROBES:
                step = GALLOP_PROBES * step + 1
            else:
                growing = False

    # ordinary slides from the low end: the lane compares each line that slides in
    line = low + 1
    while line < LINES - 1 and below(line):
        line += 1
    slides = line - low
    bound = GALLOP_FIXED_CYCLES + GALLOP_ROUND_CYCLES * len(rounds) + GALLOP_SLIDE_CYCLES * slides
    return Gallop(rounds, low, high, slides, line, bound)
