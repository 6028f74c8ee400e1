#!/usr/bin/env python3

import argparse
import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bct_model as model  # noqa: E402
from bct_model import Config, Commit, XorShift32  # noqa: E402

MAGIC = 0xBC7C0001
NONE = 0xFFFFFFFF
MAX_HYPOTHESES = 4096

# EVENT PROGRAM OPCODES
EV_FRAME = 1
EV_HOLD = 2
EV_END = 3
EV_IDLE = 4
EV_SPACE = 5
EV_FLUSH = 6
EV_EMPTY_RUN = 7

FRAME_FULL_RATE = 1
FRAME_PART = 2

# REGISTER PROGRAM OPCODES
R_WRITE = 1
R_READ = 2
R_WAIT_HOLD = 3
R_RELEASE = 4
R_WAIT_RESULTS = 5
R_WAIT_DRAIN = 6
R_WAIT_CORE = 7
R_READY = 8
R_CORE_RESET = 9
R_REG_RESET = 10
R_TXN_RESET = 11
R_FIGURE = 12
R_CHECK_STOP = 13
R_END = 14
R_WAIT_REG = 15
R_WAIT_BEATS = 16
R_BOTH_RESET = 17
R_COMMIT = 18
R_COMMIT_RELEASE = 19
R_READ_RELEASE = 20

RESET_CORE = 1
RESET_REG = 2
REQUEST_HOLD = 0
REQUEST_DROP = 1

READY_ALWAYS = 0
READY_LOW = 1
READY_RANDOM = 2

FIGURE_FRAME_CYCLES = 1
FIGURE_SHIFT_LATENCY = 2

LANES = 8


class Epoch:
    def __init__(self, revision=model.BASE):
        self.revision = revision
        self.id_value = model.id_value(revision, LANES)
        self.frames = []
        self.event_words = []
        self.register_words = []
        self.commits = []
        self.reads = []
        self.staging = Config()
        self.staging_shift = (0, 0)
        self.shift_written = False
        self.active = Config()
        self.frames_ended = 0
        self.open_frame = None
        self.holds = 0
        self.hold_frames = None
        self.results_known = 0
        self.slot_phase = 0
        self.beats = 0
        self.ended = False
        self.pending_write = None
        self.implicit = None

    # EVENT STREAM

    def frame(self, kind, seed, count, a=0, b=0, c=0, listed=(), gap=0, full_rate=False, part=False):
        assert count >= 1
        if kind == model.KIND_SPREAD or full_rate:
            assert self.slot_phase == 0 and count % 4 == 0
        slots = model.expand(kind, seed, count, a, b, c, listed)
        if part:
            slots[-1] &= ~model.EOF_BIT
        flags = (FRAME_FULL_RATE if full_rate else 0) | (FRAME_PART if part else 0)
        self.event_words += [EV_FRAME | (kind << 8) | (flags << 16), seed, count, a, b, c, gap,
                             model.checksum(slots)]
        if kind == model.KIND_LIST:
            self.event_words += list(listed)
        if self.open_frame is None:
            self.open_frame = []
        self.open_frame += slots
        if not part:
            self.frames.append(self.open_frame)
            self.open_frame = None
            self.frames_ended += 1
        self.beats += (self.slot_phase + count) // 4
        self.slot_phase = (self.slot_phase + count) % 4
        return slots

    def pad(self):
        if self.slot_phase:
            self.beats += 1
        self.slot_phase = 0

    def events(self, slots, gap=0, part=False):
        return self.frame(model.KIND_LIST, 1, len(slots), listed=slots, gap=gap, part=part)

    def random_frame(self, seed, beats, center, radius=24, empty=40, background=50, garbage=0, gap=0,
                     part=False):
        a = center[0] | (center[1] << 16)
        b = radius | (empty << 8) | (background << 16) | (garbage << 24)
        return self.frame(model.KIND_RANDOM, seed, 4 * beats, a, b, gap=gap, part=part)

    def empty_frames(self, count, garbage=False):
        for _ in range(count):
            self.frame(model.KIND_EMPTY, 7, 1, b=int(garbage))

    def empty_run(self, count):
        """Single-slot empty frames, four to a beat, with no rows in the result table."""
        assert self.implicit is None and self.open_frame is None
        self.event_words.append(EV_EMPTY_RUN | (count << 8))
        slots = [model.EOF_BIT]
        self.implicit = (len(self.frames), count)
        self.frames += [slots] * count
        self.frames_ended += count
        self.beats += (self.slot_phase + count) // 4
        self.slot_phase = (self.slot_phase + count) % 4

    def flush(self):
        self.event_words.append(EV_FLUSH)
        self.pad()

    def idle(self, cycles):
        self.event_words.append(EV_IDLE | (cycles << 8))
        self.pad()

    def space(self, cycles):
        self.event_words.append(EV_SPACE | (cycles << 8))
        self.pad()

    def hold(self, wait=True):
        self.holds += 1
        self.event_words.append(EV_HOLD | (self.holds << 8))
        if wait:
            self.register_words.append(R_WAIT_HOLD | (self.holds << 8))
        self.pad()
        self.hold_frames = self.frames_ended
        return self.holds

    def wait_hold(self, hold):
        self.register_words.append(R_WAIT_HOLD | (hold << 8))

    def release(self, hold):
        self.register_words.append(R_RELEASE | (hold << 8))
        self.hold_frames = None

    # REGISTER PROGRAM

    def staged_word(self, address, config=None, shift=None):
        """What a read of the address returns after the program's own writes, or
        None where traffic decides it."""
        config = self.staging if config is None else config
        shift = self.staging_shift if shift is None else shift
        if address == model.REG_ID:
            return self.id_value
        if address == model.REG_SHIFT:
            return model.shift_word(shift)
        if model.REG_THRESHOLD01 <= address <= model.REG_GRID:
            return dict(config.words())[address]
        if address in (model.REG_STATUS, model.REG_SHIFT_NOW, model.REG_DROPPED, model.REG_FRAMES):
            return None
        return 0

    def check(self, spec):
        if spec is None:
            return NONE
        self.reads.append(spec)
        return len(self.reads) - 1

    def write(self, address, data, returned=None):
        """A write, checked against the value that a read of its address returns
        just before it takes effect. returned overrides that value where the
        program alone does not fix it."""
        if returned is None:
            value = self.staged_word(address)
            returned = None if value is None else ("value", value)
        self.register_words += [R_WRITE, address, data, self.check(returned)]
        self.staging = self.staging.with_word(address, data)
        if address == model.REG_SHIFT:
            self.staging_shift = model.shift_from_word(data)
            self.shift_written = True

    def stage(self, config):
        for address, data in config.words():
            self.write(address, data)

    def read(self, address, spec=None):
        self.register_words += [R_READ, address, self.check(spec)]

    def read_value(self, address, value):
        self.read(address, ("value", value))

    def read_release(self, address, spec, delay_ps):
        """A checked read that ends the hold delay_ps after its request is raised."""
        index = len(self.reads)
        self.reads.append(spec)
        self.register_words += [R_READ_RELEASE | (self.holds << 8), address, index, delay_ps]
        self.hold_frames = None

    def wait_results(self, count):
        self.register_words.append(R_WAIT_RESULTS | (count << 8))
        self.results_known = max(self.results_known, count)

    def wait_drain(self):
        assert self.hold_frames is not None
        self.register_words.append(R_WAIT_DRAIN)
        self.results_known = self.hold_frames

    def wait_core(self, cycles):
        self.register_words.append(R_WAIT_CORE | (cycles << 8))

    def wait_reg(self, cycles):
        self.register_words.append(R_WAIT_REG | (cycles << 8))

    def wait_beats(self, beats):
        """Waits until this many more beats than those offered so far are taken."""
        self.register_words.append(R_WAIT_BEATS | ((self.beats + beats) << 8))

    def ready(self, mode, level=0):
        self.register_words.append(R_READY | (mode << 8) | (level << 16))

    def check_stop(self, cycles):
        self.register_words.append(R_CHECK_STOP | (cycles << 8))

    def figure(self, kind, first, last):
        self.register_words += [R_FIGURE | (kind << 8), first, last]

    def transfer_reset(self, resets, request, write, address, data, delay_ps, core_cycles, reg_cycles,
                       expected=None):
        """A transfer that a reset meets; expected holds the two values allowed.
        A write returns the register's value from before the reset, or from
        after it, which is the reset value after a core reset and its own data
        after a register-port reset, since a held request can then be served
        again."""
        if write and expected is None:
            before = self.staged_word(address)
            if resets & RESET_CORE:
                after = self.staged_word(address, Config(), (0, 0))
            else:
                written = self.staging.with_word(address, data)
                after = self.staged_word(address, written, model.shift_from_word(data))
            if before is not None:
                expected = (before, after)
        first, second = expected if expected is not None else (0, 0)
        self.register_words += [R_TXN_RESET | (resets << 8) | (request << 16) | (int(write) << 24), address,
                                data & model.MASK32, delay_ps & model.MASK32, core_cycles, reg_cycles,
                                int(expected is not None), first, second]
        if resets & RESET_CORE:
            self.event_words.append(EV_END)
            self.ended = True

    def commit(self, data=0, address=model.REG_COMMIT, config_frames=None, shift_frames=None, drops=(False, True),
               release=None):
        """A commit with the stream held. A directed case whose timing fixes the
        outcome names the frames that take the set and the shift, and whether
        the waiting loop update is dropped. With release, the hold ends that many
        picoseconds after the commit request is raised."""
        assert self.hold_frames is not None, "a commit needs the stream held"
        low = self.results_known
        high = self.hold_frames
        shift = self.staging_shift if self.shift_written else None
        if config_frames is None:
            config_frames = tuple(range(low, high + 1))
        if shift is None:
            shift_frames = (None,)
        elif shift_frames is None:
            shift_frames = tuple(range(low, high + 2))
        commit = Commit(self.staging, shift, tuple(config_frames), tuple(shift_frames), tuple(drops))
        returned = self.check(("value", self.staged_word(address)))
        if release is None:
            self.register_words += [R_COMMIT, address, data, len(self.commits), returned]
        else:
            self.register_words += [R_COMMIT_RELEASE | (self.holds << 8), address, data, len(self.commits), release,
                                    returned]
            self.hold_frames = None
        self.commits.append(commit)
        self.shift_written = False
        self.active = self.staging

    def quiet(self):
        hold = self.hold()
        self.wait_drain()
        return hold

    def status_spec(self, low=None, high=None):
        """STATUS as read now. In the metal revision its clamp flag may be that of any
        frame count from low to high, by default from the results known to the frames
        that have ended."""
        bits = model.STATUS_UP | (model.STATUS_LOOP if self.active.loop else 0)
        if self.revision != model.METAL:
            return ("value", bits)
        if low is None:
            low = self.results_known
        if high is None:
            high = self.frames_ended if self.hold_frames is None else self.hold_frames
        return ("status", bits, low, high)

    def status(self, low=None, high=None):
        self.read(model.REG_STATUS, self.status_spec(low, high))

    def check_counters(self):
        """Counter reads at a quiet point."""
        frames = self.hold_frames
        self.read(model.REG_FRAMES, ("value", frames & 0xFFFF))
        self.read(model.REG_DROPPED, ("dropped", frames))
        self.read(model.REG_SHIFT_NOW, ("shift_now", frames, len(self.commits)))
        self.status()

    def check_staging(self):
        for address, data in self.staging.words():
            self.read_value(address, data)
        self.read_value(model.REG_SHIFT, model.shift_word(self.staging_shift))

    def end(self):
        self.event_words.append(EV_END)
        self.register_words.append(R_END)
        self.ended = True

    def end_by(self, words):
        """Ends the epoch with a reset op."""
        self.event_words.append(EV_END)
        self.register_words += words
        self.ended = True

    # EXPECTED VALUES

    def hypotheses(self, cache):
        """Expected values for every allowed timing of the commits. Timings that
        nothing at the ports can tell apart are merged, keeping the range of
        first frames of each commit."""
        options = model.choices(self.commits, len(self.frames))
        merged = {}
        for choice in options:
            trace = model.run_frames(self.frames, self.commits, choice, cache)
            reads = []
            for spec in self.reads:
                if spec[0] == "value":
                    reads.append((spec[1], spec[1]))
                elif spec[0] == "alt":
                    reads.append((spec[1], spec[2]))
                elif spec[0] == "dropped":
                    total = min(sum(r.dropped for r in trace.results[:spec[1]]), model.MASK32)
                    reads.append((total, total))
                elif spec[0] == "shift_now":
                    lazy, eager = model.shift_register_values(trace, spec[1], self.commits, choice, spec[2])
                    reads.append((model.shift_word(lazy), model.shift_word(eager)))
                elif spec[0] == "status":
                    _, bits, low, high = spec
                    flags = {model.clamp_flag(trace, frames) for frames in range(low, high + 1)}
                    values = sorted(bits | (model.STATUS_CLAMPED if flag else 0) for flag in flags)
                    reads.append((values[0], values[-1]))
                else:
                    raise ValueError(spec)
            words = tuple(r.word() for r in trace.results)
            key = (words, tuple(reads))
            ranges = [(c, c, NONE if s is None else s, NONE if s is None else s) for c, s, _ in choice]
            if key in merged:
                known = merged[key][2]
                ranges = [(min(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]),
                           b[3] if a[3] == NONE else max(a[3], b[3])) for a, b in zip(known, ranges)]
                merged[key] = (words, reads, ranges, merged[key][3])
            else:
                merged[key] = (words, reads, ranges, trace)
        table = list(merged.values())
        assert 1 <= len(table) <= MAX_HYPOTHESES, len(table)
        return table


class Image:
    def __init__(self, name, description, revision=model.BASE):
        self.name = name
        self.description = description
        self.revision = revision
        self.epochs = []

    def epoch(self):
        epoch = Epoch(self.revision)
        if self.epochs:
            epoch.ready(READY_ALWAYS)
            pending = self.epochs[-1].pending_write
            if pending is not None:
                address, data = pending
                reset_value = dict(Config().words())[address]
                epoch.read(address, ("alt", data, reset_value))
                epoch.write(address, reset_value, ("alt", data, reset_value))
        self.epochs.append(epoch)
        return epoch

    def build(self):
        cache = model.FrameCache(self.revision)
        words = [MAGIC, len(self.epochs)] + [0] * len(self.epochs)
        summary = []
        for number, epoch in enumerate(self.epochs):
            assert epoch.ended and epoch.open_frame is None
            table = epoch.hypotheses(cache)
            header_at = len(words)
            words[2 + number] = header_at
            words += [0] * 11
            event_at = len(words)
            words += epoch.event_words
            register_at = len(words)
            words += epoch.register_words
            result_at = len(words)
            implicit_from, implicit_count = epoch.implicit or (len(epoch.frames), 0)
            for frame in range(len(epoch.frames)):
                if implicit_from <= frame < implicit_from + implicit_count:
                    continue
                for results, _, _, _ in table:
                    words += [results[frame] & model.MASK32, results[frame] >> 32]
            commit_at = len(words)
            for index in range(len(epoch.commits)):
                for _, _, ranges, _ in table:
                    words += list(ranges[index])
            read_at = len(words)
            for index in range(len(epoch.reads)):
                for _, reads, _, _ in table:
                    words += list(reads[index])
            words[header_at:header_at + 11] = [event_at, register_at, len(table), len(epoch.frames),
                                               result_at, len(epoch.commits), commit_at, read_at,
                                               len(epoch.reads), implicit_from, implicit_count]
            traces = [trace for _, _, _, trace in table]
            summary.append(coverage(epoch, traces))
        return words, summary

    def write(self, folder):
        words, summary = self.build()
        path = folder / f"{self.name}.hex"
        with path.open("w") as stream:
            stream.write(f"// generated by tests/gen_cases.py: {self.description}\n")
            for word in words:
                stream.write(f"{word & model.MASK32:08x}\n")
        return path, len(words), summary


def coverage(epoch, traces):
    results = [r for trace in traces for r in trace.results]
    shifts = [s for trace in traces for s in trace.shifts]
    return {
        "frames": len(epoch.frames),
        "hypotheses": len(traces),
        "empty": sum(r.empty for r in traces[0].results),
        "edge": sum(r.edge for r in results),
        "score_saturated": sum(not r.empty and not model.SCORE_MIN <= r.score <= model.SCORE_MAX for r in results),
        "center_clamped": sum(not r.empty and (r.center_x in (0, 8191) or r.center_y in (0, 8191)) for r in results),
        "dropped": sum(r.dropped for r in traces[0].results),
        "shift_limit": sum(s[0] in (-512, 511) or s[1] in (-512, 511) for s in shifts),
        "shift_negative": sum(s[0] < 0 or s[1] < 0 for s in shifts),
        "shift_positive": sum(s[0] > 0 or s[1] > 0 for s in shifts),
        "update_clamped": sum(bool(c) for trace in traces for c in trace.clamped),
    }


# CONFIGURATIONS

def random_config(rng, loop=False, ordered=True):
    if ordered:
        radii = sorted(rng.below(40) + 1 for _ in range(8))
        thresholds = tuple(r * r for r in radii)
    else:
        thresholds = tuple(rng.below(1 << 16) if rng.below(4) == 0 else rng.below(900) for _ in range(8))
    weights = tuple(model.signed(rng.next(), 8) for _ in range(8))
    return Config(thresholds, weights, 1 + rng.below(7), 20 + rng.below(88), 20 + rng.below(88), loop)


def slot(column, row, multiplicity=1, end=False, reserved=0):
    return column | (row << 9) | (multiplicity << 18) | (int(end) << 20) | (reserved << 21)


def beam_for(config, offset_x=0, offset_y=0, shift=(0, 0)):
    """Sensor position of a beam that bins near the grid reference."""
    return (model.clamp(4 * config.ref_x + 2 + offset_x + shift[0], 0, 511),
            model.clamp(4 * config.ref_y + 2 + offset_y + shift[1], 0, 511))


# RUNS

def workload(revision=model.BASE):
    image = Image("workload", "sustained workload, loop tracking and full-rate frames", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0001)
    epoch.stage(Config(step=2))
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)
    for frame in range(12):
        beats = 1000 + rng.below(2001)
        center = beam_for(epoch.active, rng.below(17) - 8, rng.below(17) - 8)
        epoch.random_frame(0x100 + frame, beats, center, radius=20 + rng.below(8),
                           empty=30, background=25)
    epoch.figure(FIGURE_FRAME_CYCLES, 4, 11)
    epoch.quiet()
    epoch.check_counters()
    tracking = Config(step=2, loop=True)
    epoch.stage(tracking)
    epoch.commit()
    epoch.status()
    release = epoch.holds
    epoch.release(release)
    first = epoch.frames_ended
    for frame in range(8):
        epoch.space(4096)
        beam = (300 + 6 * frame, 240 - 4 * frame)
        epoch.random_frame(0x200 + frame, 1500 + rng.below(1500), beam, radius=22, empty=25, background=25)
    epoch.figure(FIGURE_SHIFT_LATENCY, first, epoch.frames_ended - 1)
    epoch.quiet()
    epoch.check_counters()
    epoch.stage(Config(step=3))
    epoch.commit()
    epoch.release(epoch.holds)
    epoch.flush()
    # The last two put every beat's events into one bank of each tile, and
    # the last one keeps each bank for 128 beats.
    for frame in range(4):
        bank_mode = (0, 0, 0x100, 0x300)[frame]
        epoch.frame(model.KIND_SPREAD, 0x300 + frame, 4 * 4096, a=(60 + 3 * frame) | ((66 - frame) << 16),
                    b=(10 + frame) | bank_mode, full_rate=True)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def frame_ends(revision=model.BASE):
    image = Image("frames", "frame ends in every slot position and empty frames", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0002)
    config = Config(step=1, ref_x=50, ref_y=70)
    epoch.stage(config)
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)
    beam = beam_for(config, 3, -2)

    def event():
        dx, dy = model.disc_offset(rng, 10)
        return slot(beam[0] + dx, beam[1] + dy, 1 + rng.below(3), False, rng.below(2048))

    def empty():
        return rng.next() & 0xFFE3FFFF

    # frame lengths in slots, E for an empty frame, N for one with events
    plan = ("E1 E1 E1 E1 E2 E2 E3 E1 E1 E3 N41 E1 E1 N2 E2 N1 E1 N3 N1 E5 E1 E1 E1 N4 E2 E1 N1 E3 "
            "E1 E1 N2 E1 E1 E2 N1 E1 E2 E1 N6 E1 E1").split()
    for entry in plan:
        length = int(entry[1:])
        if entry[0] == "E":
            epoch.events([empty() for _ in range(length)])
        else:
            slots = [event() for _ in range(length)]
            if length > 2:
                slots[rng.below(length - 1)] = empty()
            epoch.events(slots)
    epoch.random_frame(0x400, 700, beam, radius=16, garbage=1, part=True)
    epoch.events([event()])
    epoch.empty_frames(3, garbage=True)
    epoch.quiet()
    epoch.check_counters()

    # frames whose events are all dropped
    epoch.write(model.REG_SHIFT, model.shift_word((100, -60)))
    epoch.commit()
    epoch.read_value(model.REG_SHIFT_NOW, model.shift_word((100, -60)))
    epoch.release(epoch.holds)
    epoch.events([slot(50, 10, 2), slot(99, 300, 1), slot(200, 460, 3)])
    epoch.events([slot(20, 20, 1), slot(30, 30, 1)])
    epoch.events([empty()])
    epoch.events([slot(beam[0] + 100, beam[1] - 60, 1)])
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end_by([R_CORE_RESET, 4, 123])

    # frame numbers wrap at 65,536
    epoch = image.epoch()
    epoch.random_frame(0x410, 300, beam_for(Config(), 1, 2), radius=12)
    epoch.empty_run(65536 + 5)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.random_frame(0x411, 300, beam_for(Config(), -2, 1), radius=12)
    epoch.empty_frames(2)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def configuration(revision=model.BASE):
    image = Image("config", "register map and commits in every phase of a frame", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0003)

    # reset values
    epoch.read_value(model.REG_ID, epoch.id_value)
    epoch.read_value(model.REG_STATUS, 1)
    epoch.read_value(model.REG_COMMIT, 0)
    epoch.check_staging()
    for address in (model.REG_SHIFT_NOW, model.REG_DROPPED, model.REG_FRAMES):
        epoch.read_value(address, 0)
    for address in (0x03, 0x0F, 0x10, 0x1B, 0x2A, 0x4B, 0x8B, 0x8C, 0xFF):
        epoch.read_value(address, 0)

    # read-back and reserved bits
    for address in range(0x04, 0x0C):
        epoch.write(address, 0xFFFFFFFF)
    epoch.check_staging()
    for address in range(0x04, 0x0C):
        epoch.write(address, 0x5A5A5A5A ^ (address * 0x01010101))
    epoch.check_staging()
    for address in range(0x04, 0x0C):
        epoch.write(address, rng.next())
    epoch.check_staging()

    # writes that must have no effect
    staged = epoch.staging
    epoch.write(model.REG_SHIFT, model.shift_word((3, -5)))
    for address in (0x03, 0x0F, 0x82, 0x42, 0x12, 0x8A, 0x84, 0xFE):
        epoch.write(address, 0xFFFFFFFF)
    epoch.write(model.REG_ID, 0xFFFFFFFF)
    epoch.write(model.REG_STATUS, 0xFFFFFFFF, ("value", 1))
    for address in (model.REG_SHIFT_NOW, model.REG_DROPPED, model.REG_FRAMES):
        epoch.write(address, 0xFFFFFFFF, ("value", 0))
    epoch.read_value(model.REG_ID, epoch.id_value)
    epoch.read_value(model.REG_STATUS, 1)
    epoch.read_value(model.REG_SHIFT_NOW, 0)
    epoch.read_value(model.REG_DROPPED, 0)
    epoch.read_value(model.REG_FRAMES, 0)
    epoch.check_staging()
    assert epoch.staging == staged

    # a known set committed with its shift
    first = Config(step=2, ref_x=60, ref_y=66)
    epoch.stage(first)
    epoch.write(model.REG_SHIFT, model.shift_word((8, -6)))
    epoch.quiet()
    epoch.commit(data=rng.next())
    epoch.read_value(model.REG_SHIFT_NOW, model.shift_word((8, -6)))
    epoch.status()
    epoch.read_value(model.REG_COMMIT, 0)

    # a commit of other settings keeps the shift
    epoch.stage(replace(first, ref_x=61))
    epoch.commit()
    epoch.read_value(model.REG_SHIFT_NOW, model.shift_word((8, -6)))
    epoch.release(epoch.holds)
    epoch.empty_frames(1)

    # commits at several points of the frame sequence, a few to an epoch
    plans = [
        [("part", 400, 1, False), ("boundary", 0, 2, True), ("part", 1200, 0, False)],
        [("part", 100, 2, False), ("boundary", 0, 1, True), ("part", 1800, 3, False)],
        [("boundary", 0, 0, False), ("part", 700, 1, True), ("part", 50, 2, False)],
    ]
    frame_seed = 0x500
    for number, plan in enumerate(plans):
        if number:
            epoch = image.epoch()
        configs = [random_config(rng) for _ in plan]
        epoch.random_frame(frame_seed, 900, beam_for(configs[0], 3, 3))
        frame_seed += 1
        for index, (where, beats_before, behind, with_shift) in enumerate(plan):
            config = configs[index]
            beam = beam_for(config, rng.below(9) - 4, rng.below(9) - 4)
            if where == "part":
                epoch.random_frame(frame_seed, beats_before, beam, part=True)
                frame_seed += 1
            hold = epoch.hold()
            epoch.stage(config)
            if with_shift:
                epoch.write(model.REG_SHIFT, model.shift_word((rng.below(9) - 4, rng.below(9) - 4)))
            epoch.wait_results(max(0, epoch.hold_frames - behind))
            epoch.commit()
            epoch.status()
            epoch.release(hold)
            epoch.random_frame(frame_seed, 1000 + rng.below(1200), beam)
            frame_seed += 1
            if index == 1:
                epoch.events([slot(0, 0, 0)])
        epoch.quiet()
        epoch.check_counters()
        epoch.check_staging()
        epoch.release(epoch.holds)
        if number + 1 < len(plans):
            epoch.end_by([R_CORE_RESET, 4, 211])
    epoch.end()
    return image


def tracking(revision=model.BASE):
    image = Image("loop", "de-scan loop, blanked frames, drops, edges, clamping and committed shifts", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0004)
    config = Config(step=2, ref_x=64, ref_y=64, loop=True)
    epoch.stage(config)
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)

    beam = [330, 200]
    for frame in range(6):
        epoch.random_frame(0x600 + frame, 600 + rng.below(400), tuple(beam), radius=20, background=20)
        beam[0] += 5
        beam[1] -= 3
    epoch.empty_frames(2, garbage=True)
    epoch.random_frame(0x610, 700, tuple(beam), radius=20, background=20)
    epoch.events([slot(1, 1, 0, True)])
    epoch.random_frame(0x611, 700, tuple(beam), radius=20, background=20)
    epoch.quiet()
    epoch.check_counters()

    # committed shift in traffic while the loop runs
    epoch.release(epoch.holds)
    epoch.random_frame(0x612, 900, tuple(beam), radius=20, background=20)
    epoch.random_frame(0x613, 300, tuple(beam), radius=20, background=20, part=True)
    hold = epoch.hold()
    epoch.write(model.REG_SHIFT, model.shift_word((-40, 90)))
    epoch.wait_results(epoch.hold_frames - 1)
    epoch.commit()
    epoch.release(hold)
    epoch.random_frame(0x614, 500, tuple(beam), radius=20, background=20)
    for frame in range(3):
        epoch.random_frame(0x615 + frame, 800, tuple(beam), radius=20, background=20)
    epoch.quiet()
    epoch.check_counters()

    # far jump: edge peaks pull the shift across
    epoch.release(epoch.holds)
    far = (60, 470)
    for frame in range(5):
        epoch.random_frame(0x620 + frame, 700, far, radius=18, background=15)
    epoch.quiet()
    epoch.check_counters()

    # clamping at the shift limits, both signs
    edge_config = Config(step=7, ref_x=120, ref_y=8, loop=True)
    epoch.stage(edge_config)
    epoch.write(model.REG_SHIFT, model.shift_word((500, -505)))
    epoch.commit()
    epoch.release(epoch.holds)
    for frame in range(5):
        epoch.random_frame(0x630 + frame, 600, (511, 0), radius=30, background=60)
    epoch.quiet()
    epoch.check_counters()
    low_config = Config(step=6, ref_x=4, ref_y=122, loop=True)
    epoch.stage(low_config)
    epoch.write(model.REG_SHIFT, model.shift_word((-500, 480)))
    epoch.commit()
    epoch.release(epoch.holds)
    for frame in range(4):
        epoch.random_frame(0x640 + frame, 600, (0, 511), radius=30, background=60)
    epoch.quiet()
    epoch.check_counters()

    # loop updates that land on half a pixel, both signs on both axes
    epoch.release(epoch.holds)
    epoch.empty_frames(1)
    epoch.quiet()
    half_config = Config(step=1, ref_x=64, ref_y=64, loop=True)
    shift = (10, -10)
    epoch.stage(half_config)
    epoch.write(model.REG_SHIFT, model.shift_word(shift))
    epoch.commit()
    epoch.release(epoch.holds)
    epoch.empty_frames(1)
    shifts = {0: shift, 1: shift}
    seed = 0x660
    targets = ((0, 1, 8), (0, -1, 8), (1, 1, 8), (1, -1, 8), (0, 1, 7), (1, -1, 7))
    for index, (axis, sign, residue) in enumerate(targets):
        seed, displacement = half_pixel_frame(epoch, half_config, shifts[index], axis, sign, residue, seed)
        shifts[index + 2] = model.loop_update(shifts[index], displacement)
    epoch.empty_frames(1)
    epoch.quiet()
    epoch.check_counters()

    # loop off again: the shift stays
    epoch.stage(replace(config, loop=False))
    epoch.commit()
    epoch.release(epoch.holds)
    epoch.random_frame(0x650, 600, (250, 250), radius=20)
    epoch.random_frame(0x651, 600, (250, 250), radius=20)
    epoch.random_frame(0x652, 600, (250, 250), radius=20)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end_by([R_CORE_RESET, 4, 123])
    shift_commits(image)
    return image


def half_pixel_frame(epoch, config, shift, axis, sign, residue, seed):
    """Adds the first frame from seed on whose displacement on axis has the given
    sign and residue modulo 16, which puts the loop update at or next to a
    rounding step."""
    while True:
        offset = (sign * 3, -sign * 2) if axis == 0 else (sign * 2, sign * 3)
        center = beam_for(config, offset[0], offset[1], shift)
        slots = model.expand(model.KIND_RANDOM, seed, 4 * 300, center[0] | (center[1] << 16),
                             14 | (30 << 8) | (20 << 16))
        result = model.process_frame(0, slots, shift, config)
        displacement = result.displacement[axis]
        seed += 1
        if not result.empty and not result.edge and displacement % 16 == residue and displacement * sign > 0:
            epoch.random_frame(seed - 1, 300, center, radius=14, empty=30, background=20)
            return seed, result.displacement


def stress(revision=model.BASE):
    image = Image("stress", "bursts into one bank, runs on one bin, stalled output and input gaps", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0005)
    config = Config(step=1, ref_x=40, ref_y=90)
    epoch.stage(config)
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)

    # one tile, one bank
    epoch.frame(model.KIND_BANK, 0x700, 2400, a=2 | (1 << 8))
    epoch.idle(37)
    epoch.frame(model.KIND_BANK, 0x701, 1600, a=0 | (3 << 8), gap=40 | (6 << 8))
    # runs on one bin, saturating above 255
    epoch.frame(model.KIND_BIN, 0x702, 1100, a=(4 * 40 + 1) | ((4 * 90 + 3) << 16))
    epoch.frame(model.KIND_BIN, 0x703, 900, a=(4 * 41) | ((4 * 89) << 16), b=1)
    # runs on a few bins of one word and one bank
    epoch.random_frame(0x704, 900, beam_for(config, 1, 1), radius=3, empty=10, background=5)
    epoch.random_frame(0x705, 700, beam_for(config, -6, 5), radius=1, empty=0, background=0, gap=80 | (3 << 8))
    epoch.quiet()
    epoch.check_counters()

    # stalled output: the input must stop and no result may be lost
    epoch.ready(READY_LOW)
    epoch.release(epoch.holds)
    epoch.empty_frames(3)
    for frame in range(5):
        epoch.random_frame(0x710 + frame, 300 + 50 * frame, beam_for(config, frame, -frame), radius=12)
        epoch.empty_frames(1)
    epoch.events([slot(1, 1, 0, True) for _ in range(4)])
    epoch.random_frame(0x720, 200, beam_for(config), radius=12)
    epoch.check_stop(400)
    epoch.wait_core(3000)
    epoch.check_stop(200)
    epoch.ready(READY_RANDOM, 90)
    epoch.wait_core(1500)
    epoch.ready(READY_LOW)
    epoch.wait_core(500)
    epoch.ready(READY_ALWAYS)
    epoch.quiet()
    epoch.check_counters()

    # toggling output and input gaps together
    epoch.ready(READY_RANDOM, 160)
    epoch.release(epoch.holds)
    for frame in range(4):
        epoch.random_frame(0x730 + frame, 500, beam_for(config, 2 * frame, 0), radius=14,
                           gap=100 | (9 << 8))
        epoch.events([slot(0, 0, 0, True)] * (1 + frame))
    epoch.quiet()
    epoch.ready(READY_ALWAYS)
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def extremes(revision=model.BASE):
    image = Image("extremes", "score saturation, center clamping, grid steps and odd thresholds", revision)
    epoch = image.epoch()
    rng = XorShift32(0x5EED0006)
    cases = [
        Config(thresholds=(400,) + (65535,) * 7, weights=(127, 0, 0, 0, 0, 0, 0, 0), step=1, ref_x=64, ref_y=64),
        Config(thresholds=(65535,) * 8, weights=(-128,) * 8, step=3, ref_x=64, ref_y=64),
        Config(thresholds=(0,) * 8, weights=(5,) * 8, step=4, ref_x=10, ref_y=100),
        Config(step=0, ref_x=30, ref_y=30),
        Config(step=7, ref_x=0, ref_y=127),
        Config(step=7, ref_x=127, ref_y=0),
        Config(thresholds=(900, 4, 50, 20, 400, 10, 6000, 1), weights=(3, -7, 90, -100, 12, 77, -1, 127),
               step=5, ref_x=64, ref_y=64),
        random_config(rng, ordered=False),
        random_config(rng, ordered=False),
        random_config(rng),
    ]
    shifts = [(0, 0), (0, 0), (0, 0), (-511, 200), (-500, 480), (480, -500), (7, -9), (30, -30), (-3, 4), (0, 0)]
    for index, (config, shift) in enumerate(zip(cases, shifts)):
        epoch.stage(config)
        epoch.write(model.REG_SHIFT, model.shift_word(shift))
        epoch.quiet()
        epoch.commit()
        epoch.release(epoch.holds)
        epoch.empty_frames(1)
        beam = beam_for(config, rng.below(13) - 6, rng.below(13) - 6, shift)
        beats = 1700 if index < 2 else 500 + rng.below(600)
        epoch.random_frame(0x800 + index, beats, beam, radius=6 + rng.below(30), background=30)
        if index in (3, 4, 5):
            epoch.random_frame(0x880 + index, 400, (rng.below(512), rng.below(512)), radius=40, background=80)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def core_resets(revision=model.BASE):
    image = Image("reset_core", "core reset alone, in mid-traffic and in every cycle of a transfer", revision)
    rng = XorShift32(0x5EED0007)
    config = Config(step=2, ref_x=70, ref_y=58)
    period_ps = 741

    # reset in mid-frame with results pending
    epoch = image.epoch()
    epoch.stage(config)
    epoch.write(model.REG_SHIFT, model.shift_word((12, -4)))
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)
    epoch.random_frame(0x900, 900, beam_for(config), radius=18)
    epoch.empty_frames(2)
    epoch.random_frame(0x901, 2000, beam_for(config), radius=18)
    epoch.wait_results(1)
    epoch.wait_beats(-600)
    epoch.end_by([R_CORE_RESET, 4, 170])

    # the frames after a mid-frame reset see clean memories and reset values
    epoch = image.epoch()
    epoch.random_frame(0x902, 900, beam_for(Config(), 5, -3), radius=18)
    epoch.random_frame(0x903, 800, beam_for(Config(), -4, 2), radius=18)
    epoch.empty_frames(1)
    epoch.quiet()
    epoch.check_staging()
    epoch.check_counters()

    # writes after the reset return the reset values
    epoch.stage(config)
    epoch.write(model.REG_SHIFT, model.shift_word((12, -4)))
    epoch.ready(READY_LOW)
    epoch.release(epoch.holds)
    epoch.empty_frames(3)
    epoch.random_frame(0x904, 600, beam_for(Config()), radius=18)
    epoch.wait_beats(-300)
    epoch.end_by([R_CORE_RESET, 4, 300])

    # reset in each cycle of a write transfer; the next epoch reads it back at once.
    # The core side acts about 8 ns and 48 ns after the request, so those spans
    # are stepped finer than a core cycle.
    delays = list(range(0, 22000, 610)) + list(range(22000, 36000, 3300)) + list(range(36000, 62000, 610))
    delays += list(range(62000, 90 * period_ps, 3300))
    for delay in delays:
        epoch = image.epoch()
        data = rng.next()
        epoch.events([slot(rng.below(512), rng.below(512), 0)])
        epoch.transfer_reset(RESET_CORE, REQUEST_HOLD, True, model.REG_THRESHOLD01 + 1, data, delay, 4, 0)
        epoch.pending_write = (model.REG_THRESHOLD01 + 1, data)

    # reads met by the reset
    for delay in range(300, 80 * period_ps, 9 * period_ps + 311):
        epoch = image.epoch()
        epoch.events([slot(rng.below(512), rng.below(512), 0)])
        epoch.write(model.REG_WEIGHT47, 0x01020304)
        epoch.transfer_reset(RESET_CORE, REQUEST_HOLD, False, model.REG_WEIGHT47, 0, delay, 4, 0,
                             (0x01020304, Config().weight_word(1)))

    # resets swept over the passes, the zone sums and the fit's tail. Every
    # epoch sends the same two frames, so the second one's passes end
    # 3,987 + 512 p cycles after its last beat is taken, its last zone sum
    # reaches the fit at 7,070 and its center leaves the fit at 7,102. The
    # first frame checks what the previous reset left behind.
    for delay in (3990, 6540, 7056, 7064, 7070, 7078, 7086, 7100):
        epoch = image.epoch()
        epoch.random_frame(0xB00, 150, beam_for(Config(), 3, -2), radius=14)
        epoch.random_frame(0xB01, 150, beam_for(Config(), -5, 4), radius=14)
        epoch.wait_beats(0)
        epoch.wait_core(delay)
        epoch.end_by([R_CORE_RESET, 4, 211])

    # long reset with a request raised inside it
    epoch = image.epoch()
    epoch.random_frame(0x905, 700, beam_for(Config(), 2, 2), radius=16)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.transfer_reset(RESET_CORE, REQUEST_HOLD, False, model.REG_ID, 0, -30000, 200, 0,
                         (epoch.id_value, epoch.id_value))

    epoch = image.epoch()
    epoch.read_value(model.REG_FRAMES, 0)
    epoch.random_frame(0x906, 800, beam_for(Config(), -2, 1), radius=16)
    epoch.events([slot(0, 0, 0)])
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def register_resets(revision=model.BASE):
    image = Image("reset_reg", "register-port reset alone, in traffic, in every cycle of a transfer, and both",
                  revision)
    rng = XorShift32(0x5EED0008)
    epoch = image.epoch()
    config = Config(step=3, ref_x=66, ref_y=61)
    epoch.stage(config)
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)

    # traffic runs on through register resets
    epoch.random_frame(0xA00, 1500, beam_for(config, 1, 1), radius=20)
    epoch.random_frame(0xA01, 1500, beam_for(config, -2, 3), radius=20)
    epoch.empty_frames(3)
    epoch.random_frame(0xA02, 1500, beam_for(config, 4, 0), radius=20)
    held = epoch.hold(wait=False)
    epoch.wait_beats(-4300)
    epoch.register_words += [R_REG_RESET, 4, 2300]
    epoch.read_value(model.REG_ID, epoch.id_value)
    epoch.wait_reg(3)
    epoch.wait_beats(-2500)
    epoch.register_words += [R_REG_RESET, 9, 2100]
    epoch.check_staging()
    staged = dict(epoch.staging.words())

    # reset in each clk_reg cycle of a transfer, request held or dropped
    for request in (REQUEST_HOLD, REQUEST_DROP):
        for cycle in range(9):
            delay = 10000 * cycle + 1700 + 3311 * request
            address = model.REG_THRESHOLD01 + (cycle % 4)
            data = rng.next()
            old = staged[address]
            if cycle % 2 == 0:
                epoch.transfer_reset(RESET_REG, request, True, address, data, delay, 0, 4)
                if request == REQUEST_HOLD:
                    epoch.read_value(address, data)
                    epoch.write(address, old, ("value", data))
                else:
                    epoch.read(address, ("alt", old, data))
                    epoch.write(address, old, ("alt", old, data))
            else:
                epoch.transfer_reset(RESET_REG, request, False, address, 0, delay, 0, 4, (old, old))
                epoch.read_value(model.REG_ID, epoch.id_value)
                epoch.write(address, old)
    epoch.check_staging()
    epoch.release(held)
    epoch.random_frame(0xA03, 900, beam_for(config, -1, -1), radius=20)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.random_frame(0xA04, 1200, beam_for(config, 3, -3), radius=20)
    epoch.wait_beats(-600)
    epoch.end_by([R_BOTH_RESET, 4, 4])

    # both resets met by a transfer, then an access in the first cycle after
    for delay in (900, 14000, 23000, 37000, 52000, 61000):
        epoch = image.epoch()
        epoch.events([slot(3, 3, 0)])
        data = rng.next()
        epoch.transfer_reset(RESET_CORE | RESET_REG, REQUEST_DROP, True, model.REG_THRESHOLD01 + 1, data,
                             delay, 4, 4)
        epoch.pending_write = (model.REG_THRESHOLD01 + 1, data)
    epoch = image.epoch()
    epoch.random_frame(0xA05, 700, beam_for(Config(), 0, 3), radius=16)
    epoch.quiet()
    epoch.check_counters()
    epoch.check_staging()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def shift_commits(image):
    epoch = image.epoch()
    config = Config(step=2, ref_x=64, ref_y=64, loop=True)
    epoch.stage(config)
    epoch.write(model.REG_SHIFT, model.shift_word((60, -50)))
    epoch.quiet()
    epoch.commit(config_frames=(0,), shift_frames=(0,), drops=(False,))
    epoch.release(epoch.holds)
    beam = (330, 200)
    seed = 0xC00

    def frame(beats=250, part=False):
        nonlocal seed
        epoch.random_frame(seed, beats, beam, radius=16, background=10, part=part)
        seed += 1

    for _ in range(3):
        frame()

    # The update of the last frame waits for the next frame, which is not sent.
    epoch.hold()
    epoch.wait_results(epoch.frames_ended)
    epoch.write(model.REG_SHIFT, model.shift_word((84, -48)))
    first = epoch.frames_ended
    epoch.commit(config_frames=(first,), shift_frames=(first,), drops=(True,))
    epoch.read_value(model.REG_SHIFT_NOW, model.shift_word((84, -48)))
    epoch.release(epoch.holds)
    for _ in range(3):
        frame()

    # The commit comes after the next frame has started and before the
    # result of the frame whose update it drops.
    frame(part=True)
    hold = epoch.hold()
    epoch.wait_results(epoch.frames_ended - 1)
    epoch.wait_core(60)
    epoch.write(model.REG_SHIFT, model.shift_word((62, -68)))
    first = epoch.frames_ended + 1
    epoch.commit(config_frames=(first - 1,), shift_frames=(first,), drops=(False,))
    epoch.release(hold)
    frame(100)
    for _ in range(3):
        frame()

    # The next frame's first beat is offered around the cycle in which the
    # commit lands, while the previous frame's update is still to come. The
    # request reaches the core side 15 ns after reg_req rises, and a release
    # half a core cycle after that keeps the beat on a fixed core edge
    # relative to the commit. The frame starts from two cycles before the
    # commit to two cycles after it.
    for index, step in enumerate(range(-1, 4)):
        delay = 15365 + 740 * step
        hold = epoch.hold()
        epoch.wait_results(epoch.frames_ended - 1)
        offset = ((12, -10), (-12, 10), (12, 10), (-12, -10))[index % 4]
        epoch.write(model.REG_SHIFT, model.shift_word((72 + offset[0], -58 + offset[1])))
        first = epoch.frames_ended
        epoch.commit(config_frames=(first,), shift_frames=(first, first + 1), drops=(False,), release=delay)
        frame()
        frame()
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()


def register_capture(revision=model.BASE):
    image = Image("capture", "register reads swept over the cycle in which the value read changes", revision)
    epoch = image.epoch()
    epoch.write(model.REG_SHIFT, model.shift_word((100, -60)))
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)

    # Each step releases one frame of a single dropped event at a set time
    # after the read request rises. The request reaches the core side about
    # 15 ns after it rises, so the sweep runs in half core cycles across that
    # point. Either count is allowed.
    dropped = 0
    for step in range(40):
        delay = 9000 + 370 * step
        epoch.hold()
        if step % 2 == 0:
            epoch.read_release(model.REG_DROPPED, ("alt", dropped, dropped + 1), delay)
        else:
            frames = epoch.frames_ended
            epoch.read_release(model.REG_FRAMES, ("alt", frames, frames + 1), delay)
        epoch.events([slot(50, 10, 1 + step % 3)])
        dropped += 1
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def pass_resets(revision=model.BASE):
    image = Image("reset_pass", "core resets in each cycle around a pass end and through the zone sums", revision)
    beam = beam_for(Config(), 2, -3)

    # Each epoch checks one frame, then sends a second one and resets the core
    # a set number of cycles after its last beat. Its first pass reads word 511
    # 533 cycles after that beat, and the tiles enter reset 4 cycles after the
    # delay, so the sweep moves the tiles' first reset edge from 3 cycles
    # before that word to 9 after it, then through the zone sums behind it.
    for delay in tuple(range(526, 539)) + (560, 600):
        epoch = image.epoch()
        epoch.random_frame(0xD00, 60, beam, radius=12)
        epoch.quiet()
        epoch.release(epoch.holds)
        epoch.random_frame(0xD01, 60, beam, radius=12)
        epoch.wait_beats(0)
        epoch.wait_core(delay)
        epoch.end_by([R_CORE_RESET, 4, 211])
    epoch = image.epoch()
    epoch.random_frame(0xD00, 60, beam, radius=12)
    epoch.random_frame(0xD01, 60, beam, radius=12)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


def multiplicities(revision=model.ECO):
    image = Image("multiplicity", "every multiplicity, runs on one bin and one word, and saturation", revision)
    epoch = image.epoch()

    # Zone 0 is the candidate's own bin and the only weighted zone, so each
    # score is one bin's count. With step 4 the peak bin A, its neighbour B in
    # the same word and bank, and the other neighbours L, U and D of the
    # candidate grid are all seen through the center.
    probe = Config(thresholds=(1,) + (0,) * 7, weights=(1,) + (0,) * 7, step=4, ref_x=64, ref_y=64)
    epoch.stage(probe)
    epoch.quiet()
    epoch.commit()
    epoch.release(epoch.holds)
    bins = {"A": (64, 64), "B": (68, 64), "L": (60, 64), "U": (64, 60), "D": (64, 68)}

    def place(name, multiplicity, index):
        bin_x, bin_y = bins[name]
        return slot(4 * bin_x + index % 4, 4 * bin_y + (3 * index) % 4, multiplicity)

    def frame(runs):
        """Slots that interleave the bins' runs in the order given, one slot each in turn."""
        slots = []
        position = [0] * len(runs)
        while any(position[index] < len(values) for index, (_, values) in enumerate(runs)):
            for index, (name, values) in enumerate(runs):
                if position[index] < len(values):
                    slots.append(place(name, values[position[index]], len(slots)))
                    position[index] += 1
        epoch.events(slots)

    def mixed(seed, count):
        rng = XorShift32(seed)
        return [1 + rng.below(3) for _ in range(count)]

    # one event of each multiplicity, and empty slots aimed at U that must write nothing
    frame([("A", [3]), ("B", [2]), ("L", [1]), ("U", [0, 0, 0])])
    frame([("A", [1, 0, 2, 0, 3])])
    empty = [place("U", 0, index) | (index << 21) for index in range(6)]
    epoch.events([place("D", 2, 0)] + empty + [place("A", 1, 1)])

    # runs on one bin, then on two bins of one word, back to back in one bank
    frame([("A", mixed(0xE01, 41))])
    frame([("A", mixed(0xE02, 30)), ("B", mixed(0xE03, 30))])
    frame([("A", mixed(0xE04, 20)), ("A", mixed(0xE05, 20)), ("B", mixed(0xE06, 16)), ("L", mixed(0xE07, 12))])
    frame([("B", mixed(0xE08, 9)), ("A", [3, 3, 1, 2, 2, 1, 3, 3, 3, 2]), ("D", mixed(0xE09, 11))])

    # saturation from each side of 255, in one bank and word and in another bank
    frame([("A", [3] * 84 + [3]), ("B", [2] * 127 + [2]), ("L", [3] * 84 + [1, 2])])
    frame([("A", [2] * 127 + [1, 1, 3, 2]), ("B", [3] * 84 + [1, 1]), ("L", [2] * 125 + [3])])
    epoch.frame(model.KIND_BIN, 0xE0A, 300, a=(4 * 64 + 1) | ((4 * 64 + 2) << 16), b=1)
    epoch.frame(model.KIND_BIN, 0xE0B, 120, a=(4 * 68 + 3) | ((4 * 64) << 16))

    # mixed multiplicities on a few bins of one word, through the reset template
    epoch.quiet()
    epoch.check_counters()
    epoch.stage(Config())
    epoch.commit()
    epoch.release(epoch.holds)
    epoch.random_frame(0xE10, 40, beam_for(Config(), 1, 1), radius=3, empty=10, background=5)
    epoch.random_frame(0xE11, 30, beam_for(Config(), -6, 5), radius=1, empty=0, background=0)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image



def clamp_status(revision=model.METAL):
    image = Image("clamp_status", "shift clamped flag at both limits of both axes, with reads around each change",
                  revision)
    epoch = image.epoch()
    cache = model.FrameCache(revision)

    # Zone 0 is the only weighted zone and covers every candidate within 16 bins
    # of the event. A single event on one corner candidate leaves the opposite
    # corner alone with score 0, and that edge peak moves the shift by 24 pixels
    # on both axes, away from the event. An event that no candidate sees leaves
    # every score at 0, so the lowest candidate wins and both axes move down.
    def push_config(ref_x, ref_y, loop=True):
        return Config(thresholds=(260,) + (0,) * 7, weights=(-16,) + (0,) * 7, step=2, ref_x=ref_x, ref_y=ref_y,
                      loop=loop)

    def trace_of(frames):
        (choice,) = model.choices(epoch.commits, len(frames))
        return model.run_frames(frames, epoch.commits, choice, cache)

    def event_in(bin_x, bin_y, shift):
        """An event that bins to the given bin under the shift, or None where no sensor pixel does."""
        position = []
        for bin_index, offset in ((bin_x, shift[0]), (bin_y, shift[1])):
            low = max(0, offset + 4 * bin_index)
            high = min(model.SENSOR - 1, offset + 4 * bin_index + 3)
            if low > high:
                return None
            position.append((low + high) // 2)
        return slot(position[0], position[1], 1)

    # Every frame fills whole beats, because the empty slots that fill a beat
    # would start the next frame before a commit.
    def send(bin_options, clamped):
        """Sends a frame of one event in the first bin that the frame's shift can reach,
        and checks the clamp of its loop update."""
        shift = trace_of(epoch.frames + [[model.EOF_BIT]]).shifts[-1]
        for bin_x, bin_y in bin_options:
            event = event_in(bin_x, bin_y, shift)
            if event is not None:
                break
        assert event is not None, shift
        epoch.events([event, 0, 0, 0])
        assert trace_of(epoch.frames).clamped[-1] == clamped, (shift, bin_x, bin_y)

    def push(direction_x, direction_y, clamped):
        config = epoch.active
        send([(config.ref_x - 3 * config.step * direction_x, config.ref_y - 3 * config.step * direction_y)], clamped)

    def away():
        config = epoch.active
        centers = [model.candidate_center(config, candidate) for candidate in range(model.CANDIDATES)]
        unseen = [(bin_x, bin_y) for bin_x in range(model.BINS) for bin_y in range(model.BINS)
                  if all((bin_x - x) ** 2 + (bin_y - y) ** 2 >= config.thresholds[0] for x, y in centers)]
        unseen.sort(key=lambda bin_xy: ((bin_xy[0] - config.ref_x) ** 2 + (bin_xy[1] - config.ref_y) ** 2, bin_xy))
        send(unseen, False)

    def start(config, shift):
        """Commits the staged set and a shift at a quiet point, so the next frame takes both
        and the update that waits for it is dropped."""
        if config is not None:
            epoch.stage(config)
        epoch.write(model.REG_SHIFT, model.shift_word(shift))
        hold = epoch.holds if epoch.hold_frames is not None else epoch.quiet()
        first = epoch.frames_ended
        epoch.commit(config_frames=(first,), shift_frames=(first,), drops=(True,))
        return hold

    def settle():
        """Ends a step behind an empty frame, which writes the last loop update to the
        shift register before SHIFT_NOW is read and before a commit can drop it."""
        epoch.events([0] * 4)
        epoch.quiet()
        epoch.check_counters()

    def watch(hold, frame):
        """Releases one frame and reads STATUS while it streams and once its result is out."""
        frames = epoch.frames_ended
        epoch.release(hold)
        frame()
        epoch.status(frames, frames)
        epoch.wait_results(frames + 1)
        epoch.status()

    # reset values, and the flag is read-only
    epoch.read_value(model.REG_ID, epoch.id_value)
    epoch.status()
    epoch.write(model.REG_STATUS, 0xFFFFFFFF, epoch.status_spec())
    epoch.write(model.REG_ID, 0xFFFFFFFF)

    # The loop crosses each limit alone, then both together. The committed shift
    # lies 35 or 36 pixels inside the limit, the first two frames move it 24
    # pixels on, and the next two would cross the limit by 12 or 13. Every limit
    # starts with the flag set by the one before, and its first updates clear it.
    # At 511 one more frame clamps again, while at -512 every event is dropped.
    limits = [
        ((6, 64), (476, 0), ((1, 1), (1, -1), (1, -1), (1, 1)), True),
        ((121, 64), (-476, 0), ((-1, 1), (-1, -1), (-1, -1), (-1, 1)), False),
        ((64, 6), (0, 476), ((1, 1), (-1, 1), (-1, 1), (1, 1)), True),
        ((64, 121), (0, -476), ((1, -1), (-1, -1), (-1, -1), (1, -1)), False),
        ((6, 6), (476, 476), ((1, 1), (1, 1), (1, 1), (1, 1)), True),
    ]
    for ref, shift, pushes, again in limits:
        hold = start(push_config(*ref), shift)
        epoch.status()
        epoch.read_value(model.REG_SHIFT_NOW, model.shift_word(shift))
        epoch.release(hold)
        push(*pushes[0], False)
        push(*pushes[1], False)
        hold = epoch.quiet()
        epoch.status()
        watch(hold, lambda: push(*pushes[2], True))
        push(*pushes[3], True)
        if again:
            push(*pushes[2], True)
        settle()

    # empty frames, frames of dropped events and frames with the loop off leave the flag
    epoch.write(model.REG_STATUS, 0xFFFFFFFF, epoch.status_spec())
    epoch.release(epoch.holds)
    epoch.events([0] * 4)
    epoch.events([slot(0, 3, 2), slot(5, 40, 0), slot(2, 9, 1), 0])
    epoch.empty_frames(4, garbage=True)
    hold = epoch.quiet()
    epoch.check_counters()
    epoch.stage(push_config(6, 6, loop=False))
    epoch.commit()
    epoch.status()
    epoch.release(hold)
    send([(0, 0)], None)
    epoch.quiet()
    epoch.check_counters()

    # an update that is not clamped clears it
    hold = start(push_config(6, 6), (300, 300))
    epoch.status()
    watch(hold, away)
    settle()

    # Reads swept over the cycle in which the flag changes, set and cleared in
    # turn. Each step commits a shift from which the frame's update is clamped or
    # not, and reads STATUS a set number of core cycles after the frame is
    # released. Either value is allowed.
    epoch.stage(push_config(6, 64))
    for step, delay in enumerate(SWEEP_DELAYS):
        clamped = step % 2 == 0
        hold = start(None, (500, 0) if clamped else (0, 0))
        frames = epoch.frames_ended
        epoch.release(hold)
        push(1, 1, clamped)
        epoch.wait_core(delay)
        epoch.status(frames, frames + 1)
    settle()

    # a core reset clears it
    hold = start(None, (500, 0))
    epoch.release(hold)
    push(1, 1, True)
    epoch.quiet()
    epoch.status()
    epoch.release(epoch.holds)
    epoch.end_by([R_CORE_RESET, 4, 123])

    epoch = image.epoch()
    cache = model.FrameCache(revision)
    epoch.read_value(model.REG_ID, epoch.id_value)
    epoch.status()
    hold = start(push_config(6, 64), (100, 0))
    epoch.status()
    epoch.release(hold)
    push(1, 1, False)
    epoch.quiet()
    epoch.check_counters()
    epoch.release(epoch.holds)
    epoch.end()
    return image


# Core cycles from the release of a frame to the STATUS read that meets its update. The
# frame's result is taken 3,659 cycles after its beat, and a read request reaches the core
# side about 15 ns after it rises, so the first reads of the sweep see the old flag and the
# last ones the new.
SWEEP_DELAYS = tuple(range(3603, 3639, 3))

RUNS = {
    "workload": workload,
    "frames": frame_ends,
    "config": configuration,
    "loop": tracking,
    "stress": stress,
    "extremes": extremes,
    "reset_core": core_resets,
    "reset_reg": register_resets,
    "capture": register_capture,
    "reset_pass": pass_resets,
}

# The ECO revision runs the base's own runs with its own expected results,
# and a directed run of its own. The metal revision runs all of the base's.
ECO_RUNS = {name: RUNS[name] for name in
            ("workload", "frames", "config", "loop", "stress", "extremes", "reset_core", "reset_reg")}
ECO_RUNS["multiplicity"] = multiplicities
METAL_RUNS = dict(RUNS)
METAL_RUNS["clamp_status"] = clamp_status

REVISION_RUNS = {model.BASE: RUNS, model.ECO: ECO_RUNS, model.METAL: METAL_RUNS}
REVISION_FOLDERS = {model.BASE: ".", model.ECO: "eco", model.METAL: "metal"}
REVISION_NAMES = {model.ECO: "ECO revision", model.METAL: "metal revision"}


def revision_image(run, revision):
    image = run(revision)
    if revision in REVISION_NAMES and run not in (multiplicities, clamp_status):
        image.description += ", " + REVISION_NAMES[revision]
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--revision", choices=model.REVISIONS + ("all",), default="all")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    revisions = model.REVISIONS if arguments.revision == "all" else (arguments.revision,)
    jobs = []
    for revision in revisions:
        runs = REVISION_RUNS[revision]
        names = arguments.runs or list(runs)
        folder = Path(arguments.out) / REVISION_FOLDERS[revision]
        jobs += [(folder, runs[name], revision) for name in names if name in runs]
    for folder, run, revision in jobs:
        folder.mkdir(parents=True, exist_ok=True)
        path, size, summary = revision_image(run, revision).write(folder)
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: {size} words, "
              f"{len(summary)} epochs")
        if arguments.summary:
            for number, entry in enumerate(summary):
                print(f"  epoch {number}: {entry}")


if __name__ == "__main__":
    main()
