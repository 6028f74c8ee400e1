from dataclasses import dataclass, field, replace
from itertools import product

MASK32 = 0xFFFFFFFF

SENSOR = 512
BINS = 128
CANDIDATES = 49
ZONES = 8
COUNT_MAX = 255
SHIFT_MIN = -512
SHIFT_MAX = 511
CENTER_MAX = 8191
SCORE_MIN = -(1 << 19)
SCORE_MAX = (1 << 19) - 1
FRAME_MASK = 0xFFFF

EOF_BIT = 1 << 20

# REVISIONS
# The base adds 1 per counted event, the ECO revision the event's multiplicity. The metal
# revision counts as the base does, and adds the shift clamped flag to STATUS.
BASE = "base"
ECO = "eco"
METAL = "metal"
REVISIONS = (BASE, ECO, METAL)
REVISION_NUMBER = {BASE: 1, ECO: 1, METAL: 2}

# REGISTER ADDRESSES
REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_THRESHOLD01 = 0x04
REG_WEIGHT03 = 0x08
REG_WEIGHT47 = 0x09
REG_GRID = 0x0A
REG_SHIFT = 0x0B
REG_SHIFT_NOW = 0x0C
REG_DROPPED = 0x0D
REG_FRAMES = 0x0E

GRID_MASK = 0x807F7F07
SHIFT_MASK = 0x03FF03FF

STATUS_UP = 1 << 0
STATUS_LOOP = 1 << 1
STATUS_CLAMPED = 1 << 2


def id_value(revision, lanes=8):
    return 0xBC700000 | (REVISION_NUMBER[revision] << 8) | lanes


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# STIMULUS RANDOM SOURCE

class XorShift32:
    def __init__(self, seed):
        self.state = (seed & MASK32) or 0x2545F491

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit


def checksum(slots):
    value = 0
    for slot in slots:
        value = ((value << 5) | (value >> 27)) & MASK32
        value = ((value ^ slot) + 1) & MASK32
    return value


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    thresholds: tuple = (16, 36, 64, 100, 144, 196, 256, 324)
    weights: tuple = (32, 16, 0, -8, -8, -8, -8, -8)
    step: int = 1
    ref_x: int = 64
    ref_y: int = 64
    loop: bool = False

    def threshold_word(self, pair):
        return self.thresholds[2 * pair] | (self.thresholds[2 * pair + 1] << 16)

    def weight_word(self, group):
        word = 0
        for index in range(4):
            word |= (self.weights[4 * group + index] & 0xFF) << (8 * index)
        return word

    def grid_word(self):
        return self.step | (self.ref_x << 8) | (self.ref_y << 16) | (int(self.loop) << 31)

    def words(self):
        """Register writes that load this set into the staging registers."""
        writes = [(REG_THRESHOLD01 + pair, self.threshold_word(pair)) for pair in range(4)]
        writes.append((REG_WEIGHT03, self.weight_word(0)))
        writes.append((REG_WEIGHT47, self.weight_word(1)))
        writes.append((REG_GRID, self.grid_word()))
        return writes

    def with_word(self, address, word):
        if REG_THRESHOLD01 <= address <= REG_THRESHOLD01 + 3:
            pair = address - REG_THRESHOLD01
            thresholds = list(self.thresholds)
            thresholds[2 * pair] = word & 0xFFFF
            thresholds[2 * pair + 1] = word >> 16
            return replace(self, thresholds=tuple(thresholds))
        if address in (REG_WEIGHT03, REG_WEIGHT47):
            group = address - REG_WEIGHT03
            weights = list(self.weights)
            for index in range(4):
                weights[4 * group + index] = signed(word >> (8 * index), 8)
            return replace(self, weights=tuple(weights))
        if address == REG_GRID:
            return replace(self, step=word & 7, ref_x=(word >> 8) & 0x7F,
                           ref_y=(word >> 16) & 0x7F, loop=bool(word >> 31))
        return self


def shift_word(shift):
    return (shift[0] & 0x3FF) | ((shift[1] & 0x3FF) << 16)


def shift_from_word(word):
    return (signed(word, 10), signed(word >> 16, 10))


# INGRESS

def bin_frame(slots, shift, revision=BASE):
    """Counts per bin (sparse) and the number of dropped events."""
    shift_x, shift_y = shift
    counts = {}
    dropped = 0
    for slot in slots:
        multiplicity = (slot >> 18) & 3
        if multiplicity == 0:
            continue
        column = (slot & 0x1FF) - shift_x
        row = ((slot >> 9) & 0x1FF) - shift_y
        if not (0 <= column < SENSOR and 0 <= row < SENSOR):
            dropped += 1
            continue
        key = (column >> 2, row >> 2)
        increment = multiplicity if revision == ECO else 1
        counts[key] = min(COUNT_MAX, counts.get(key, 0) + increment)
    return counts, dropped


# CORRELATION AND FIT

def candidate_center(config, candidate):
    offset_x = candidate % 7 - 3
    offset_y = candidate // 7 - 3
    return (config.ref_x + offset_x * config.step, config.ref_y + offset_y * config.step)


def zone_sums(counts, config):
    thresholds = config.thresholds
    sums = [[0] * ZONES for _ in range(CANDIDATES)]
    centers = [candidate_center(config, candidate) for candidate in range(CANDIDATES)]
    for (bin_x, bin_y), count in counts.items():
        for candidate, (center_x, center_y) in enumerate(centers):
            distance = (bin_x - center_x) ** 2 + (bin_y - center_y) ** 2
            for zone in range(ZONES):
                if distance < thresholds[zone]:
                    sums[candidate][zone] += count
                    break
    return sums


def axis_offset(step, offset, score_minus, score_peak, score_plus):
    if offset in (-3, 3):
        return 0, True
    numerator = score_plus - score_minus
    denominator = 2 * score_peak - score_minus - score_plus
    assert denominator > 0
    magnitude = (32 * step * abs(numerator)) // denominator
    return (magnitude if numerator >= 0 else -magnitude), False


@dataclass
class FrameResult:
    frame: int
    empty: bool
    center_x: int = 0
    center_y: int = 0
    score: int = 0
    edge: bool = False
    displacement: tuple = (0, 0)
    dropped: int = 0
    peak: int = 0

    def word(self):
        if self.empty:
            return (self.frame & FRAME_MASK) | (1 << 63)
        score = clamp(self.score, SCORE_MIN, SCORE_MAX) & 0xFFFFF
        return ((self.frame & FRAME_MASK) | (self.center_x << 16) | (self.center_y << 29)
                | (score << 42) | (int(self.edge) << 62))


def process_frame(number, slots, shift, config, revision=BASE):
    counts, dropped = bin_frame(slots, shift, revision)
    if not counts:
        return FrameResult(number, True, dropped=dropped)
    sums = zone_sums(counts, config)
    scores = [sum(w * s for w, s in zip(config.weights, sums[c])) for c in range(CANDIDATES)]
    peak = 0
    for candidate in range(1, CANDIDATES):
        if scores[candidate] > scores[peak]:
            peak = candidate
    offset_x = peak % 7 - 3
    offset_y = peak // 7 - 3
    fine_x, edge_x = 0, True
    fine_y, edge_y = 0, True
    if offset_x not in (-3, 3):
        fine_x, edge_x = axis_offset(config.step, offset_x, scores[peak - 1], scores[peak], scores[peak + 1])
    if offset_y not in (-3, 3):
        fine_y, edge_y = axis_offset(config.step, offset_y, scores[peak - 7], scores[peak], scores[peak + 7])
    displacement_x = 64 * offset_x * config.step + fine_x
    displacement_y = 64 * offset_y * config.step + fine_y
    center_x = clamp(16 * shift[0] + 64 * config.ref_x + 24 + displacement_x, 0, CENTER_MAX)
    center_y = clamp(16 * shift[1] + 64 * config.ref_y + 24 + displacement_y, 0, CENTER_MAX)
    return FrameResult(number, False, center_x, center_y, scores[peak], edge_x or edge_y,
                       (displacement_x, displacement_y), dropped, peak)


def loop_update(shift, displacement):
    return tuple(clamp(s + (d + 8) // 16, SHIFT_MIN, SHIFT_MAX) for s, d in zip(shift, displacement))


def update_clamped(shift, displacement):
    """Whether the unclamped loop update leaves the shift range on either axis."""
    return any(not SHIFT_MIN <= s + (d + 8) // 16 <= SHIFT_MAX for s, d in zip(shift, displacement))


# FRAME SEQUENCE

@dataclass
class Commit:
    """A commit: the active set after it, the shift it carries (or None), the
    frames that may first take each, and whether it may drop the loop update
    that waits for its shift's first frame to start."""
    config: Config
    shift: tuple = None
    config_frames: tuple = (0,)
    shift_frames: tuple = (None,)
    drops: tuple = (False, True)


@dataclass
class Trace:
    results: list = field(default_factory=list)
    shifts: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    clamped: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    dropped_updates: set = field(default_factory=set)


class FrameCache:
    def __init__(self, revision=BASE):
        assert revision in REVISIONS
        self.revision = revision
        self.entries = {}

    def result(self, number, slots_key, slots, shift, config):
        key = (slots_key, shift, config)
        if key not in self.entries:
            self.entries[key] = process_frame(0, slots, shift, config, self.revision)
        return replace(self.entries[key], frame=number & FRAME_MASK)


def run_frames(frames, commits, choice, cache, initial_shift=(0, 0), initial_config=Config()):
    """Frame-level run of one epoch. choice gives, per commit, the frame that first
    takes its set, the frame that first takes its shift, and whether the loop
    update still waiting for that frame's start is dropped by the commit."""
    trace = Trace()
    register = initial_shift
    dropped_updates = set()
    for commit, (_, shift_frame, drop) in zip(commits, choice):
        if shift_frame is not None and drop:
            dropped_updates.add(shift_frame - 1)
    trace.dropped_updates = dropped_updates
    for number, slots in enumerate(frames):
        config = initial_config
        for commit, (config_frame, _, _) in zip(commits, choice):
            if config_frame <= number:
                config = commit.config
        if number >= 2 and trace.updates[number - 2] is not None and number - 2 not in dropped_updates:
            register = trace.updates[number - 2]
        for commit, (_, shift_frame, _) in zip(commits, choice):
            if shift_frame == number:
                register = commit.shift
        shift = register
        result = cache.result(number, id(slots), slots, shift, config)
        update = None
        clamped = None
        if not result.empty and config.loop:
            update = loop_update(shift, result.displacement)
            clamped = update_clamped(shift, result.displacement)
        trace.results.append(result)
        trace.shifts.append(shift)
        trace.updates.append(update)
        trace.clamped.append(clamped)
        trace.configs.append(config)
    return trace


def clamp_flag(trace, frames_done):
    """STATUS[2] of the metal revision once the frames before frames_done have their
    results. It is the clamp of the last loop update produced, whether the shift
    register took that update or a commit dropped it. Empty frames leave it, and
    every epoch starts from a core reset, which clears it."""
    for clamped in reversed(trace.clamped[:frames_done]):
        if clamped is not None:
            return clamped
    return False


def shift_register_values(trace, frames_done, commits, choice, commits_issued, initial_shift=(0, 0)):
    """Possible values of the shift register at a quiet point: frames before
    frames_done are finished and the next frame has not taken any slot. The
    second value allows for an ingress that starts the next frame ahead of its
    first slot."""
    issued = [(commit, shift_frame) for commit, (_, shift_frame, _) in
              zip(commits[:commits_issued], choice[:commits_issued])
              if commit.shift is not None and shift_frame is not None]
    dropped = trace.dropped_updates
    pending = [commit for commit, shift_frame in issued if shift_frame >= frames_done]
    if pending:
        value = pending[-1].shift
        return value, value
    if frames_done == 0:
        lazy = initial_shift
    else:
        lazy = trace.shifts[frames_done - 1]
        if frames_done >= 2 and trace.updates[frames_done - 2] is not None and frames_done - 2 not in dropped:
            lazy = trace.updates[frames_done - 2]
    eager = lazy
    if frames_done >= 1 and trace.updates[frames_done - 1] is not None and frames_done - 1 not in dropped:
        eager = trace.updates[frames_done - 1]
    return lazy, eager


def choices(commits, frame_count):
    """Every allowed assignment of first frames to the commits, in commit order."""
    options = []
    for commit in commits:
        pairs = []
        drops = (None,) if commit.shift is None else commit.drops
        for config_frame in commit.config_frames:
            for shift_frame in commit.shift_frames:
                for drop in drops:
                    pairs.append((min(config_frame, frame_count),
                                  None if shift_frame is None else min(shift_frame, frame_count), drop))
        options.append(sorted(set(pairs)))
    allowed = []
    for combination in product(*options):
        ordered = True
        for earlier, later in zip(combination, combination[1:]):
            if later[0] < earlier[0]:
                ordered = False
        shift_frames = [entry[1] for entry in combination if entry[1] is not None]
        if any(b < a for a, b in zip(shift_frames, shift_frames[1:])):
            ordered = False
        if ordered:
            allowed.append(combination)
    return allowed


# FRAME GENERATORS
# The testbench expands the same descriptors, so the two must change together.

KIND_LIST = 0
KIND_RANDOM = 1
KIND_BIN = 2
KIND_BANK = 3
KIND_SPREAD = 4
KIND_EMPTY = 5


def disc_offset(rng, radius):
    span = 2 * radius + 1
    offset_x = rng.below(span) - radius
    offset_y = rng.below(span) - radius
    if offset_x * offset_x + offset_y * offset_y > radius * radius:
        offset_x >>= 1
        offset_y >>= 1
    return offset_x, offset_y


def expand(kind, seed, count, a=0, b=0, c=0, listed=()):
    """Slot words of one frame; the last carries end of frame."""
    rng = XorShift32(seed)
    slots = []
    for index in range(count):
        if kind == KIND_LIST:
            slot = listed[index] & ~EOF_BIT
        elif kind == KIND_RANDOM:
            center_x = a & 0xFFFF
            center_y = a >> 16
            radius = b & 0xFF
            empty_level = (b >> 8) & 0xFF
            background_level = (b >> 16) & 0xFF
            garbage = (b >> 24) & 1
            x = rng.next()
            if (x & 0xFF) < empty_level:
                slot = (rng.next() & 0xFFE3FFFF) if garbage else 0
            else:
                if ((x >> 8) & 0xFF) < background_level:
                    column = rng.below(SENSOR)
                    row = rng.below(SENSOR)
                else:
                    offset_x, offset_y = disc_offset(rng, radius)
                    column = clamp(center_x + offset_x, 0, SENSOR - 1)
                    row = clamp(center_y + offset_y, 0, SENSOR - 1)
                multiplicity = 1 + (x >> 16) % 3
                reserved = (x >> 21) & 0x7FF if garbage else 0
                slot = column | (row << 9) | (multiplicity << 18) | (reserved << 21)
        elif kind == KIND_BIN:
            x = rng.next()
            slot = (a & 0x1FF) | (((a >> 16) & 0x1FF) << 9) | ((1 + x % 3) << 18)
            if (b & 1) and (x >> 8) & 1:
                slot = 0
        elif kind == KIND_BANK:
            tile = a & 3
            bank = (a >> 8) & 3
            x = rng.next()
            local_row = rng.below(32)
            word = 4 * rng.below(4) + ((bank - local_row) & 3)
            bin_x = 8 * word + rng.below(8)
            bin_y = 4 * local_row + tile
            column = 4 * bin_x + rng.below(4)
            row = 4 * bin_y + rng.below(4)
            slot = column | (row << 9) | ((1 + x % 3) << 18)
        elif kind == KIND_SPREAD:
            center_x = a & 0xFFFF
            center_y = a >> 16
            radius = b & 0xFF
            tile = index % 4
            beat_bank = index // 512 if b & 0x200 else index // 4
            bank = (beat_bank + (0 if b & 0x100 else tile)) % 4
            x = rng.next()
            offset_x, offset_y = disc_offset(rng, radius)
            disc_x = clamp(center_x + offset_x, 0, BINS - 1)
            disc_y = clamp(center_y + offset_y, 0, BINS - 1)
            bin_y = (disc_y & ~3) | tile
            local_row = bin_y >> 2
            word = ((disc_x >> 3) & ~3) | ((bank - local_row) & 3)
            bin_x = 8 * word + (disc_x & 7)
            column = 4 * bin_x + rng.below(4)
            row = 4 * bin_y + rng.below(4)
            slot = column | (row << 9) | ((1 + x % 3) << 18)
        elif kind == KIND_EMPTY:
            slot = (rng.next() & 0xFFE3FFFF) if b & 1 else 0
        else:
            raise ValueError(kind)
        if index == count - 1:
            slot |= EOF_BIT
        slots.append(slot)
    return slots
