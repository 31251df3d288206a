#!/usr/bin/env python3
# Test-vector generator

import argparse
import copy
import json
import math
import os
import random
import shutil
import sys
import tempfile

import numpy as np

import bf_model as bf

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# The cases directly under tests/cases were made at this period and stay as they are, although the
# testbench plays them at the design's core period (design.json). Those under tests/cases/grade are sized
# at the design's period.
CORE_PERIOD = 6.45
ADC_PERIOD = 50.0
RING_PERIOD = 100.0
CYCLES_PER_SAMPLE = ADC_PERIOD / CORE_PERIOD
SCHEDULE_OVERHEAD = 80
MARGIN = 100
SETTLE_CYCLES = 64

# A line whose first word comes within this many core cycles of the update
# edge of the write that clears S2_EN may start in either mode.
MODE_GUARD = 8

# Command kinds
WRITE = 0
READ = 1
SET_PGOOD = 2
WAIT = 3
WAIT_BEATS = 4
PLAY = 5
TREADY = 6
WINDOW = 7
END = 8
JUDGE = 9
WINDOW_WRITE = 10
WINDOW_JUDGE = 11

# TREADY modes
HIGH = 0
RANDOM = 1
LOW = 2
SPARSE = 3


def design_period():
    with open(os.path.join(ROOT, "design.json")) as file:
        return float(json.load(file)["clocks"][0]["period_ns"])


class Rng:
    """Seeded source that stays the same across Python and NumPy versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def bits(self, count):
        return self.source.getrandbits(count)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.bits(width)
            if value < limit:
                return value

    def samples(self, count):
        raw = self.bits(count * 384).to_bytes(count * 48, "little") if count else b""
        data = np.frombuffer(raw, dtype=np.uint8).astype(np.int64).reshape(count, 16, 3)
        even = data[:, :, 0] | (data[:, :, 1] & 0xF) << 8
        odd = data[:, :, 1] >> 4 | data[:, :, 2] << 4
        words = np.stack([even, odd], axis=2).reshape(count, bf.CHANNELS)
        words = np.where(words >= 2048, words - 4096, words)
        return words


def encode_word(samples, valid, reset):
    fields = np.asarray(samples, dtype=np.int64) & 0xFFF
    pairs = fields.reshape(16, 2)
    data = np.zeros((16, 3), dtype=np.uint8)
    data[:, 0] = pairs[:, 0] & 0xFF
    data[:, 1] = (pairs[:, 0] >> 8) | (pairs[:, 1] & 0xF) << 4
    data[:, 2] = pairs[:, 1] >> 4
    value = int.from_bytes(data.tobytes(), "little")
    return value | valid << 384 | reset << 385


def pack_bytes(values):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))


def used_entries(lines, slot_count=bf.PARTITIONS * bf.SLOTS_PER_PART):
    return sorted({abs(4 * k - 2 * slot_count + line * (4 // lines))
                   for k in range(1, slot_count) for line in range(lines)})


class Case:
    def __init__(self, name, seed, summary, period=CORE_PERIOD):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.cycles_per_sample = ADC_PERIOD / period
        self.frame_cycles = 42 * RING_PERIOD / period
        self.rng = Rng(seed)
        self.model = bf.Model()
        self.commands = []
        self.adc = []
        self.pending_lines = 0
        self.items = []
        self.required = 0
        self.waited = 0
        self.tready_mode = HIGH
        self.settle = False
        self.frames = 0
        self.waits = 0
        self.tables = []
        self.checks = []
        self.last_schedule = None
        self.window_classes = {"stage_two": 0, "either": 0, "stage_one": 0}

    # Commands
    def command(self, kind, data=0, address=0, mask=0, write=False):
        word = kind << 76 | (mask & 0xFFFFFFFF) << 44 | int(write) << 40 | address << 32 | (data & 0xFFFFFFFF)
        self.commands.append(word)

    def flush(self):
        if not self.pending_lines:
            return
        if self.settle:
            self.command(WAIT, SETTLE_CYCLES)
            self.waits += SETTLE_CYCLES
            self.settle = False
        self.command(PLAY, self.pending_lines)
        self.pending_lines = 0

    def wait_output(self):
        self.flush()
        if self.required > self.waited:
            if self.tready_mode == LOW:
                raise ValueError(f"{self.name}: waiting for output with TREADY low")
            self.command(WAIT_BEATS, self.required)
            self.waited = self.required
            return True
        return False

    def write(self, address, data):
        self.flush()
        if self.tready_mode != LOW:
            self.wait_output()
        self.command(WRITE, data, address, write=True)
        self.model.write(address, data)
        self.frames += 1
        self.settle = True

    def read(self, address, mask=None):
        self.flush()
        if self.tready_mode != LOW and self.wait_output():
            self.wait(50)
        value, known = self.model.read(address)
        mask = known if mask is None else mask & known
        self.command(READ, value, address, mask)
        self.frames += 2

    def pgood(self, value):
        self.flush()
        self.command(SET_PGOOD, value)
        self.model.set_pgood(value)
        self.settle = True

    def wait(self, cycles):
        self.flush()
        self.command(WAIT, cycles)
        self.waits += cycles

    def tready(self, mode):
        self.flush()
        if mode == LOW:
            self.wait_output()
        self.command(TREADY, mode)
        self.tready_mode = mode

    def window(self, beats):
        self.wait_output()
        self.command(WINDOW, beats)

    def abort(self, schedule, how, value, settle=400):
        """Cut the running schedule by a CTRL write or by sa_pgood, then judge its beats."""
        if self.model.schedule is not schedule or self.items[-1] is not schedule:
            raise ValueError(f"{self.name}: the schedule to cut is not the latest")
        self.flush()
        first = sum(len(item.beats()) for item in self.items[:-1])

        # issue the abort at once, without waiting for the schedule's beats
        if how == "pgood":
            self.command(SET_PGOOD, value)
            self.model.set_pgood(value)
        else:
            self.command(WRITE, value, bf.CTRL, write=True)
            self.model.write(bf.CTRL, value)
            self.frames += 1
        self.model.cut_schedule()
        self.wait(settle)
        self.command(JUDGE, first)
        self.waited = self.required
        self.last_schedule = None
        self.settle = True

    def window_round(self, offset, block, abort=True):
        """Clear S2_EN with a block of ADC lines placed around the write's update edge, then judge the round.

        The testbench starts the block on the first ADC edge at or after offset
        core cycles from the update edge, so each line starts up to one ADC
        period after its planned offset. block holds (words, gap) per line.
        """
        schedule = self.model.schedule
        if not self.model.ctrl & bf.S2_EN:
            raise ValueError(f"{self.name}: a window round needs S2_EN set")
        if abort and (schedule is None or self.items[-1] is not schedule):
            raise ValueError(f"{self.name}: the schedule to cut is not the latest")
        if not -400 <= offset < 0x8000 or block[-1][1] < 8:
            raise ValueError(f"{self.name}: window block at {offset} cannot be played")
        self.flush()
        first = sum(len(item.beats()) for item in (self.items[:-1] if abort else self.items))
        scheduled = len(schedule.beats()) if abort else 0

        # lay out the block, one line per emission
        start = len(self.adc)
        planned = []
        for count, gap in block:
            words = self.rng.samples(count)
            planned.append((offset + (len(self.adc) - start) * self.cycles_per_sample, words))
            for samples in words:
                self.line(samples)
            self.idle(gap)
        self.pending_lines = 0
        self.command(WINDOW_WRITE, 0, bf.CTRL, (offset & 0xFFFF) << 16 | (len(self.adc) - start), write=True)
        self.frames += 1

        # Lines that surely start before the write are overruns, and those that surely start after it are
        # stage-one lines that may meet the hold. Every line is written out, because only the testbench
        # knows where each one starts, and it expects no beat of an overrun.
        overruns = {}
        for index, (planned_offset, words) in enumerate(planned):
            if planned_offset + self.cycles_per_sample <= -MODE_GUARD:
                if not abort:
                    raise ValueError(f"{self.name}: stage-two line at {planned_offset:.1f} without a schedule")
                samples = bf.stage_one_line(words, self.model.offsets, self.model.apodization,
                                            self.model.s1_shift(), self.model.length())
                self.model.emission(words, during_schedule=True)
                overruns[index] = bf.Line([bf.Beat(value, t == len(samples) - 1) for t, value in enumerate(samples)])
                self.window_classes["stage_two"] += 1
        self.model.write(bf.CTRL, 0)
        if abort:
            self.model.cut_schedule()
        for index, (planned_offset, words) in enumerate(planned):
            if index in overruns:
                line = overruns[index]
                for beat in line.beats():
                    beat.cut = True
                    beat.droppable = True
            elif planned_offset < MODE_GUARD:
                if not abort:
                    raise ValueError(f"{self.name}: line at {planned_offset:.1f} of open mode without a schedule")
                line = self.model.open_mode_line(words)
                self.window_classes["either"] += 1
            elif abort:
                line = self.model.held_line(words)
                self.window_classes["stage_one"] += 1
            else:
                line = self.model.emission(words)
                for beat in line.beats():
                    beat.cut = True
            self.items.append(line)

        # judge once every sample has reached the output
        self.tready(HIGH)
        status, _ = self.model.read(bf.STATUS)
        count = sum(len(item.beats()) for item in self.items) - first
        if bool(status & bf.ABORT) != abort or (abort and count <= scheduled):
            raise ValueError(f"{self.name}: window round at {offset} does not hold what it cuts")
        self.command(WINDOW_JUDGE, first, mask=count << 16 | (status & 0xFFFF))
        self.model.write(bf.STATUS, bf.STICKY)
        self.model.write(bf.SKIP_COUNT, 0)
        self.frames += 4
        self.required = sum(len(item.beats()) for item in self.items)
        self.waited = self.required
        self.last_schedule = None
        self.settle = True

    def timed_write(self, address, data, offset, count, gap):
        """Write a register while one stage-two emission is played around the write's update edge.

        The testbench starts the emission's count words on the first ADC edge
        at or after offset core cycles from the update edge (kind 10), then
        plays gap idle cycles. A negative offset puts the update edge that many
        core cycles, up to one ADC period less, after the emission's first
        word. The emission is modelled before the write, so its schedule keeps
        the settings from before the write and the next schedule takes the new
        ones. Returns the schedule of the emission.
        """
        if not self.model.ctrl & bf.S2_EN:
            raise ValueError(f"{self.name}: a timed write needs S2_EN set")
        if not -400 <= offset < 0x8000 or gap < 8:
            raise ValueError(f"{self.name}: timed write at {offset} cannot be played")
        self.wait_output()
        self.check_interval()
        if self.settle:
            self.command(WAIT, SETTLE_CYCLES)
            self.waits += SETTLE_CYCLES
        start = len(self.adc)
        words = self.rng.samples(count)
        for samples in words:
            self.line(samples)
        self.idle(gap)
        self.pending_lines = 0
        self.command(WINDOW_WRITE, data, address, (offset & 0xFFFF) << 16 | (len(self.adc) - start), write=True)
        self.frames += 1
        item = self.model.emission(words)
        if not isinstance(item, bf.Schedule):
            raise ValueError(f"{self.name}: the timed write's emission starts no schedule")
        self.items.append(item)
        self.required += item.required
        self.last_schedule = (start, (3 if self.tready_mode == RANDOM else 1) * item.count)
        self.model.write(address, data)
        self.settle = True
        return item

    def end(self):
        self.wait_output()
        self.wait(200)
        self.read(bf.STATUS)
        self.command(END)

    # Sample bus
    def line(self, samples, valid=1, reset=0):
        self.adc.append(encode_word(samples, valid, reset))
        self.pending_lines += 1

    def idle(self, count, noise=False):
        quiet = np.zeros(bf.CHANNELS, dtype=np.int64)
        for words in (self.rng.samples(count) if noise else [quiet] * count):
            self.line(words, valid=0)

    def emission(self, count, gap, end="valid", during_schedule=False, fifo_free=None,
                 reset_cycles=6, noise=False, follow=False):
        """Play one emission of count valid words, then gap idle cycles.

        follow keeps the emission in the same play as the one before it.
        """
        stage_two = bool(self.model.ctrl & bf.S2_EN)
        if stage_two and not during_schedule:
            if not follow:
                self.wait_output()
            self.check_interval()
        start = len(self.adc)
        words = self.rng.samples(count)
        for samples in words:
            self.line(samples)
        if end == "adc_reset":
            for samples in self.rng.samples(reset_cycles):
                self.line(samples, valid=1, reset=1)
        self.idle(gap, noise)

        item = self.model.emission(words, end, during_schedule, fifo_free)
        if item is not None:
            self.items.append(item)
            self.required += item.required
        if isinstance(item, bf.Schedule):
            rate = 3 if self.tready_mode == RANDOM else 1
            self.last_schedule = (start, rate * item.count)
        return item

    def check_interval(self):
        if self.last_schedule is None:
            return
        start, points = self.last_schedule
        interval = (len(self.adc) - start) * self.cycles_per_sample
        if points + SCHEDULE_OVERHEAD + MARGIN > interval:
            raise ValueError(f"{self.name}: emission interval of {interval:.0f} cycles is short for {points} points")
        self.last_schedule = None

    def expect(self, condition, message):
        self.checks.append((condition, message))

    # Configuration
    def open_up(self):
        self.idle(4)
        self.pgood(1)
        self.wait(64)
        self.write(bf.CTRL, 0)
        self.read(bf.STATUS)

    def stage_one(self, offsets, apodization, length, shift):
        for q in range(8):
            self.write(bf.OFFSET + q, pack_bytes(offsets[4 * q:4 * q + 4]))
        for q in range(8):
            self.write(bf.APOD + q, pack_bytes(apodization[4 * q:4 * q + 4]))
        self.line_config(length, shift)

    def line_config(self, length, shift):
        self.write(bf.S1_CFG, (length - 1) | shift << 16)

    def stage_two(self, entries, lines, points, shift, focus):
        for i in used_entries(lines):
            path, band = entries[i].words()
            self.write(bf.TABLE + 2 * i, path)
            self.write(bf.TABLE + 2 * i + 1, band)
        self.write(bf.S2_CFG, {1: 0, 2: 1, 4: 2}[lines] | (points - 1) << 8 | shift << 24)
        self.write(bf.FOCUS, focus)
        self.tables.append((f"{self.name} focus {focus}", entries, focus))

    # Output
    def beats(self):
        return [beat for item in self.items for beat in item.beats()]

    def gap_for(self, length, lines, points, rate=1):
        needed = math.ceil((rate * lines * points + SCHEDULE_OVERHEAD + MARGIN) / self.cycles_per_sample)
        return max(16, needed - length)

    def write_files(self, folder):
        beats = self.beats()
        failed = [message for condition, message in self.checks if not condition()]
        if failed:
            raise AssertionError(f"{self.name}: " + "; ".join(failed))
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "meta.hex"), "w") as meta:
            for value in (len(self.commands), len(self.adc), len(beats), self.seed):
                meta.write(f"{value:08x}\n")
        with open(os.path.join(path, "cmd.hex"), "w") as commands:
            commands.writelines(f"{word:020x}\n" for word in self.commands)
        with open(os.path.join(path, "adc.hex"), "w") as adc:
            adc.writelines(f"{word:097x}\n" for word in self.adc)
        with open(os.path.join(path, "out.hex"), "w") as out:
            out.writelines(f"{beat.word():05x}\n" for beat in beats)
        with open(os.path.join(path, "activity.hex"), "w") as activity:
            activity.writelines(f"{value:08x}\n" for value in self.activity())
        with open(os.path.join(path, "NOTE.txt"), "w") as note:
            note.write(f"Generated by model/gen_cases.py (make cases). Do not edit.\n\n{self.summary}\n\n")
            note.write(self.sizes(beats) + "\n")
        return self.sizes(beats)

    def activity(self):
        """Bounds of the macro accesses, then the most changes of the slot macros' data pins."""
        bounds = self.model.activity.bounds
        values = [value for name in bf.Activity.NAMES for value in bounds[name]]

        # Each write changes the data of its partition's macros, and a partition reset may change them twice.
        values.append(bf.SLOTS_PER_PART * bounds["slot_writes"][1]
                      + 2 * self.model.slot_count * self.model.activity.partition_resets)
        return values

    def sizes(self, beats):
        cycles = len(self.adc) * self.cycles_per_sample + self.frames * self.frame_cycles + self.waits
        unspecified = sum(beat.unspecified for beat in beats)
        droppable = sum(beat.droppable for beat in beats)
        return (f"{len(self.commands)} commands, {len(self.adc)} adc cycles, {len(beats)} beats "
                f"({droppable} droppable, {unspecified} unspecified), {self.frames} ring frames, "
                f"about {cycles / 1000:.0f} kcycles of the core clock")


def random_offsets(rng, fixed=()):
    offsets = [rng.below(64) if channel % 2 else rng.below(256) for channel in range(bf.CHANNELS)]
    for channel, value in fixed:
        offsets[channel] = value
    return offsets


def random_apodization(rng):
    apodization = [rng.below(256) for _ in range(bf.CHANNELS)]
    apodization[0] = 255
    apodization[1] = 0
    return apodization


def saturated(item):
    return sum(beat.data in (0x7FFF, 0x8000) for beat in item.beats())


# Cases
def s1_lines():
    case = Case("s1_lines", 101, "Stage-one lines with lengths 1, 2, 3, 64, 100, 150 and 300, words past the "
                "line length, offsets of 0, 255 and random, random apodization, S1_SHIFT of 0 (saturating), "
                "4, 7, 8 and 15, random TREADY, one line ended early by adc_valid falling and one by "
                "adc_rst_n, and ring reads of STATUS.SHORT_LINE and its clearing.")
    rng = case.rng
    offsets = random_offsets(rng, [(0, 0), (1, 0), (2, 255), (3, 255), (4, 0)])
    apodization = random_apodization(rng)
    case.open_up()
    case.stage_one(offsets, apodization, 64, 8)
    case.read(bf.OFFSET)
    case.read(bf.APOD + 7)

    # Short and ordinary lines
    case.emission(64, 8, noise=True)
    case.line_config(1, 8)
    case.emission(1, 8, noise=True)
    case.emission(1, 8, noise=True)
    case.line_config(2, 8)
    case.emission(2, 8, noise=True)
    case.line_config(3, 4)
    case.emission(7, 8, noise=True)
    case.line_config(300, 8)
    long_line = case.emission(300, 8, noise=True)
    case.line_config(100, 0)
    loud = case.emission(100, 8, noise=True)
    case.tready(RANDOM)
    case.line_config(100, 15)
    case.emission(100, 8, noise=True)
    case.line_config(150, 7)
    case.emission(150, 8, noise=True)

    # Early end by adc_valid
    case.emission(77, 8, noise=True)
    case.read(bf.STATUS)
    case.write(bf.STATUS, bf.SHORT_LINE)
    case.read(bf.STATUS)

    # Early end by the sample-domain reset
    case.emission(90, 8, end="adc_reset", noise=True)
    case.read(bf.STATUS)
    case.write(bf.STATUS, bf.SHORT_LINE)
    case.read(bf.STATUS)
    case.emission(150, 8, noise=True)
    case.tready(HIGH)

    # New offsets, and unlisted S1_CFG bits
    case.stage_one(random_offsets(rng, [(5, 255), (6, 0)]), random_apodization(rng), 120, 7)
    case.emission(120, 8, noise=True)
    case.write(bf.S1_CFG, 0xFFF0FC00 | 63 | 5 << 16)
    case.read(bf.S1_CFG)
    case.emission(64, 8, noise=True)
    case.end()

    case.expect(lambda: saturated(loud) > 10, "the S1_SHIFT 0 line does not saturate")
    case.expect(lambda: any(beat.data for beat in long_line.beats()[255:]), "the 300-sample line ends empty")
    return case


def traffic():
    case = Case("traffic", 107, "Short stage-one configuration and four 64-sample lines. The testbench replays "
                "this case after each reset.")
    rng = case.rng
    case.open_up()
    case.write(bf.OFFSET, pack_bytes([0, 3, 17, 40]))
    case.write(bf.OFFSET + 1, pack_bytes([1, 9, 2, 63]))
    case.write(bf.APOD, pack_bytes([rng.below(256) for _ in range(4)]))
    case.write(bf.APOD + 1, pack_bytes([rng.below(256) for _ in range(4)]))
    case.line_config(64, 6)
    for _ in range(4):
        case.emission(64, 8)
    case.end()
    return case


def imaging(case, length, lines, points, focus, entries, shift, s1_shift=7):
    rng = case.rng
    case.open_up()
    case.stage_one(random_offsets(rng), random_apodization(rng), length, s1_shift)
    case.stage_two(entries, lines, points, shift, focus)
    case.write(bf.CTRL, bf.S2_EN)
    return entries


def near_focus_table(focus, rng):
    """Entries whose squared lateral offsets run from 4 to 9, with random weights and the least band."""
    entries = []
    for i in range(bf.TABLE_ENTRIES):
        total = focus * focus + 4 + i % 6
        path = math.isqrt(total)
        entries.append(bf.Entry(path, total - path * path, 1 + rng.below(255), 3))
    return entries


def first_image_zero(case, schedule):
    case.expect(lambda: not any(beat.data for beat in schedule.beats()), "the first image after a clear is not zero")


def tail_with_shift(schedule, shift, points):
    """The last points of a schedule as they would be with another S2_SHIFT, without counting model coverage."""
    twin = copy.copy(schedule)
    twin.shift = shift
    twin.rendered = None
    model = schedule.model
    model.cover = lambda *args: None
    try:
        return [beat.data for beat in twin.beats()[-points:]]
    finally:
        del model.cover


def s2_l1():
    case = Case("s2_l1", 201, "Stage-two imaging at L = 1 from a clear through 18 emissions of 128 samples, "
                "N = 160, focus 64, pitch 16 samples, random weights, S2_SHIFT 13 and then 10 (saturating).")
    length, lines, points = 128, 1, 160
    imaging(case, length, lines, points, 64, bf.geometry_table(16, 64, 1.5, bf.window("random", case.rng)), 13)
    gap = case.gap_for(length, lines, points)
    schedules = [case.emission(length, gap) for _ in range(10)]
    case.write(bf.S2_CFG, (points - 1) << 8 | 10 << 24)
    schedules += [case.emission(length, gap) for _ in range(8)]
    case.read(bf.EMISSION)
    case.end()
    first_image_zero(case, schedules[0])
    case.expect(lambda: saturated(schedules[-1]) > 0, "S2_SHIFT 10 does not saturate")
    return case


def shift_writes():
    case = Case("writes/s2_l1", 205, "Stage-two imaging at L = 1 from a clear through 20 emissions of 128 samples, "
                "N = 120, focus 64, pitch 16 samples, random weights, S2_SHIFT 12. Emissions 15 to 18 each carry "
                "a write of S2_SHIFT (14, 11, 13 and 12) whose update edge comes 80, 130, 190 and 235 core "
                "cycles, less up to one ADC period, after the emission's first word. Each of those schedules "
                "keeps the S2_SHIFT from before the write to its last point, and the next schedule takes the "
                "new one.")
    length, lines, points = 128, 1, 120
    imaging(case, length, lines, points, 64, bf.geometry_table(16, 64, 1.5, bf.window("random", case.rng)), 12)
    gap = case.gap_for(length, lines, points)
    schedules = [case.emission(length, gap) for _ in range(15)]

    # A schedule's first write comes up to 60 core cycles after the emission's first word, and it takes
    # L N + 80 = 200 core cycles from there, its last points included, so the first three update edges
    # fall inside the schedule. The fourth is meant for the last points, after the last one is issued.
    timed = [(14, -80), (11, -130), (13, -190), (12, -235)]
    for shift, offset in timed:
        schedules.append(case.timed_write(bf.S2_CFG, (points - 1) << 8 | shift << 24, offset, length, gap))
    schedules.append(case.emission(length, gap))
    case.read(bf.S2_CFG)
    case.end()
    first_image_zero(case, schedules[0])
    shifts = [12, 12, 14, 11, 13, 12]
    case.expect(lambda: [schedule.shift for schedule in schedules[14:]] == shifts,
                f"the schedules from emission 14 on do not have S2_SHIFT {shifts}")

    # The last points of each schedule written across must change with the new shift, or a shift taken
    # before the schedule's last point left the pipeline would go unseen.
    tail = 8
    for index, (shift, _) in zip(range(15, 19), timed):
        case.expect(lambda index=index, shift=shift:
                    tail_with_shift(schedules[index], shift, tail) != [beat.data for beat in schedules[index].beats()[-tail:]],
                    f"the last {tail} points of schedule {index} would not show S2_SHIFT {shift}")
    return case


def s2_l2():
    case = Case("s2_l2", 202, "Stage-two imaging at L = 2 from a clear through 24 emissions of 100 samples, "
                "N = 128, focus 40, pitch 8 samples, Hann weights. Emission 5 ends early, so its slot stays out "
                "of the schedules until emission 21 writes it again. POINTS_M1 under 63 reads as 63. Three more "
                "emissions image with the focus at depth 0.")
    length, lines, points = 100, 2, 128
    imaging(case, length, lines, points, 40, bf.geometry_table(8, 40, 1.0, bf.window("hann")), 12)
    case.write(bf.S2_CFG, 1 | 20 << 8 | 12 << 24)
    case.read(bf.S2_CFG)
    case.write(bf.S2_CFG, 1 | (points - 1) << 8 | 12 << 24)
    gap = case.gap_for(length, lines, points)
    schedules = []
    for emission in range(24):
        if emission == 5:
            schedules.append(case.emission(60, gap + length - 60))
            case.read(bf.STATUS)
            case.write(bf.STATUS, bf.SHORT_LINE)
        else:
            schedules.append(case.emission(length, gap))

    # move the focus to depth 0, so every point lies at or below it
    case.stage_two(bf.geometry_table(8, 0, 1.0, bf.window("hann")), lines, points, 12, 0)
    surface = [case.emission(length, gap) for _ in range(3)]
    case.read(bf.EMISSION)
    case.end()
    first_image_zero(case, schedules[0])
    case.expect(lambda: 5 not in schedules[20].slots and 5 in schedules[22].slots, "the short line's slot is not skipped")
    case.expect(lambda: all(any(beat.data for beat in schedule.beats()) for schedule in surface),
                "an image with the focus at depth 0 is zero")
    return case


def s2_l4():
    case = Case("s2_l4", 204, "Stage-two imaging at L = 4 from a clear through 18 emissions of 160 samples, "
                "N = 200, focus 100, pitch 4 samples (offsets 0 to 31 samples), Hann weights. It covers the "
                "focus crossing with small and large offsets, points at path lengths under four samples, and "
                "indices at len - 2 (interpolated) and len - 1 (not contributing). Two more emissions image "
                "with focus 103 and a table of squared offsets 4 to 9 with band 3 and random weights, in "
                "which every slot's window advances at two points in a row at the focus.")
    length, lines, points = 160, 4, 200
    imaging(case, length, lines, points, 100, bf.geometry_table(4, 100, 1.0, bf.window("hann")), 12)
    gap = case.gap_for(length, lines, points)
    schedules = [case.emission(length, gap) for _ in range(18)]

    # With F = 3 mod 4 and q2 of 6 to 8, m is F - 4, F - 3 and F + 2 at depths F - 2, F - 1 and F.
    # The window then advances twice in a row, and the first points outside the band use the second word.
    focus = 103
    case.stage_two(near_focus_table(focus, case.rng), lines, points, 12, focus)
    near_focus = [case.emission(length, gap) for _ in range(2)]
    case.end()
    first_image_zero(case, schedules[0])
    case.expect(lambda: all(case.model.coverage.get(f"window_double_advance_slot_{slot}", 0)
                            for slot in range(case.model.slot_count)),
                "a slot's window never advances twice in a row before a contributing point")
    case.expect(lambda: all(saturated(schedule) < 8 for schedule in near_focus), "the images near the focus saturate")
    return case


def workload(name="workload", period=CORE_PERIOD):
    lines, length = 4, 200
    gap = 16
    interval = (length + gap) * ADC_PERIOD / period
    points = int((interval - SCHEDULE_OVERHEAD - MARGIN) // lines)
    print(f"{name}: N = {points} at L = {lines}, an emission interval of {interval:.1f} cycles at {period:.3f} ns",
          flush=True)
    summary = (f"Sustained imaging at L = 4 with N = {points}, the largest that an emission "
               f"interval of {length + gap} ADC samples allows, through 18 emissions of {length} samples. "
               "Every schedule from emission 15 on sums 15 slots. TREADY stays high, and a throughput "
               "window covers the whole schedule of emission 17.")
    if period != CORE_PERIOD:
        summary = (f"Full imaging at the design's core period of {period:g} ns, where an emission interval of "
                   f"{length + gap} ADC samples is {interval:.0f} core cycles. It is the workload case sized "
                   "by the same rule at that period, with the same seed, geometry and emissions, and it is "
                   "the power workload of sign-off at both levels. " + summary)
    case = Case(name, 300, summary, period)
    imaging(case, length, lines, points, 100, bf.geometry_table(8, 100, 1.5, bf.window("hann")), 13)
    schedules = []
    for emission in range(18):
        if emission == 17:
            case.window(lines * points)
        schedules.append(case.emission(length, gap))
    case.end()
    first_image_zero(case, schedules[0])
    case.expect(lambda: all(len(schedule.slots) == 15 for schedule in schedules[15:]), "late schedules miss slots")
    return case


def backpressure():
    case = Case("backpressure", 400, "Stage-one lines with TREADY held low across a 120-sample line, so the "
                "FIFO overflows and the line keeps its first 31 samples and its last, then stage-two imaging at "
                "L = 2 with random TREADY, then TREADY held low across the next emission start (an overrun of "
                "slot 12 while the second image line waits), "
                "and exact images again.")
    rng = case.rng
    case.open_up()
    case.stage_one(random_offsets(rng), random_apodization(rng), 120, 7)

    # Stage-one overflow
    case.emission(120, 8)
    case.tready(LOW)
    overflow = case.emission(120, 16, fifo_free=bf.FIFO_DEPTH)
    case.tready(HIGH)
    case.read(bf.STATUS)
    case.write(bf.STATUS, bf.FIFO_OVF)
    case.read(bf.STATUS)
    case.tready(RANDOM)
    case.emission(120, 8)

    # Stage-two imaging with random TREADY
    length, lines, points = 64, 2, 64
    entries = bf.geometry_table(4, 20, 2.0, bf.window("hann"))
    case.line_config(length, 7)
    case.stage_two(entries, lines, points, 12, 20)
    case.write(bf.CTRL, bf.S2_EN)
    gap = case.gap_for(length, lines, points, rate=3)
    # Run 27 emissions, so that the overrun writes slot 12, the last local slot of partition 0. Its
    # first write falls after the setups of the schedule's second line, which a slot that takes setup
    # words meant for another slot would miss.
    for _ in range(27):
        case.emission(length, gap)

    # Overrun
    case.tready(HIGH)
    case.wait_output()
    case.tready(LOW)
    stalled = case.emission(length, gap)
    case.emission(length, gap, during_schedule=True)
    case.tready(HIGH)
    case.read(bf.STATUS)
    case.read(bf.SKIP_COUNT)
    case.read(bf.EMISSION)
    case.write(bf.STATUS, bf.OVERRUN)
    case.write(bf.SKIP_COUNT, 0)
    case.read(bf.STATUS)
    case.read(bf.SKIP_COUNT)

    # Exact images again
    case.tready(RANDOM)
    after = [case.emission(length, gap) for _ in range(3)]
    case.tready(HIGH)
    case.end()

    case.expect(lambda: sum(beat.droppable for beat in overflow.beats()) == 120 - 32, "overflow marks the wrong beats")
    case.expect(lambda: stalled.leaving is not None, "the overrun does not hit a slot in use")
    case.expect(lambda: stalled.leaving[0] // bf.PARTITIONS == bf.SLOTS_PER_PART - 1,
                "the overrun does not hit a partition's last local slot")
    case.expect(lambda: len(after[0].slots) == 15, "the schedule after the overrun misses slots")
    return case


def r4_lengths():
    case = Case("r4_lengths", 500, "Stage-two lines of 1,024, 1,023, 1,022 and 1,021 samples, each length as a "
                "pair of emissions back to back (one idle ADC cycle between), then lines of 1 sample with "
                "words past the line length. L = 1 and N = 1,024 read every stored sample, the tails included, and each "
                "schedule reads the line sent just before its own emission.")
    lines, points, focus = 1, 1024, 512
    imaging(case, 1024, lines, points, focus, bf.geometry_table(16, focus, 2.0, bf.window("hann")), 12)

    pairs = []
    for length in (1024, 1023, 1022, 1021):
        case.line_config(length, 7)
        first = case.emission(length, 1)
        pairs.append((first, case.emission(length, 16, follow=True)))
    case.line_config(1, 7)
    gap = case.gap_for(40, lines, points)
    schedules = [case.emission(40, gap) for _ in range(3)]
    case.read(bf.EMISSION)
    case.end()
    for length in (1024, 1023, 1022, 1021):
        case.expect(lambda length=length: case.model.coverage.get(f"index_last_{length}", 0) > 0, f"no index at {length} - 2")
        case.expect(lambda length=length: case.model.coverage.get(f"index_past_{length}", 0) > 0, f"no index at {length} - 1")
    case.expect(lambda: len(schedules[-1].slots) == 10, "the last schedule misses slots")
    for first, second in pairs:
        case.expect(lambda first=first, second=second: first.emission % 16 in second.slots,
                    "a line sent back to back is missing from the next schedule")
    return case


def power():
    case = Case("power", 600, "Stage-two images, the power-down sequence (wait for S2_BUSY = 0, clear S2_EN, "
                "close the clamps and hold the partitions in reset, sa_pgood low), stage-one lines while "
                "VDD_SA is off, sa_pgood high, the clamps opened and the reset released, and exact images "
                "again from the clear.")
    length, lines, points = 80, 2, 64
    imaging(case, length, lines, points, 30, bf.geometry_table(8, 30, 1.5, bf.window("hann")), 12)
    gap = case.gap_for(length, lines, points)
    before = [case.emission(length, gap) for _ in range(5)]

    # Power down
    case.wait_output()
    case.wait(100)
    case.read(bf.STATUS)
    case.write(bf.CTRL, 0)
    case.write(bf.CTRL, bf.CLAMP | bf.PART_RST)
    case.pgood(0)
    case.wait(100)
    case.read(bf.STATUS)
    case.read(bf.CTRL)
    for _ in range(3):
        case.emission(length, 8)

    # Power up
    case.pgood(1)
    case.wait(100)
    case.read(bf.STATUS)
    case.write(bf.CTRL, 0)
    case.wait(64)
    case.read(bf.STATUS)
    case.write(bf.CTRL, bf.S2_EN)
    after = [case.emission(length, gap) for _ in range(5)]
    case.read(bf.EMISSION)
    case.end()
    first_image_zero(case, before[0])
    first_image_zero(case, after[0])
    case.expect(lambda: len(after[-1].slots) == 4, "images after power-up miss slots")
    return case


def aborts():
    case = Case("aborts", 700, "Stage-two imaging at L = 4 with N = 512 from 128-sample lines, focus 64, pitch 8 "
                "samples, Hann weights. Four schedules are cut in mid-line: by CTRL.PART_RST, by closing the "
                "clamps, by sa_pgood falling and by clearing CTRL.S2_EN. After each cut STATUS.ABORT is read and "
                "cleared and the partitions or the mode come back, and the images that follow are exact. A "
                "throughput window covers the last schedule, so credits lost in an abort show.")
    length, lines, points = 128, 4, 512
    imaging(case, length, lines, points, 64, bf.geometry_table(8, 64, 1.5, bf.window("hann")), 12)
    gap = case.gap_for(length, lines, points)

    def images(count):
        return [case.emission(length, gap) for _ in range(count)]

    # A short gap ends the play long before the schedule, so the abort falls in its second half.
    def cut(how, value):
        schedule = case.emission(length, 2)
        case.abort(schedule, how, value)
        case.read(bf.STATUS)
        case.write(bf.STATUS, bf.ABORT)
        return schedule

    # Partition reset, which clears the slots
    first = images(4)
    cuts = [cut("write", bf.S2_EN | bf.PART_RST)]
    case.read(bf.EMISSION)
    case.write(bf.CTRL, bf.S2_EN)
    after_reset = images(3)

    # Clamps, which keep the slots
    cuts.append(cut("write", bf.S2_EN | bf.CLAMP))
    case.write(bf.CTRL, bf.S2_EN)
    after_clamp = images(2)

    # Power good, which resets the partitions and closes the clamps
    cuts.append(cut("pgood", 0))
    case.pgood(1)
    case.wait(100)
    case.read(bf.STATUS)
    after_power = images(2)

    # Stage-two mode, with a stage-one line before it is set again
    cuts.append(cut("write", 0))
    case.emission(length, 16)
    case.write(bf.CTRL, bf.S2_EN)
    images(2)
    case.window(lines * points)
    images(1)
    case.read(bf.EMISSION)
    case.end()

    first_image_zero(case, first[0])
    first_image_zero(case, after_reset[0])
    first_image_zero(case, after_power[0])
    for schedule in cuts:
        case.expect(lambda schedule=schedule: any(beat.data for beat in schedule.beats()[:points]),
                    "a cut schedule has no data before its cut")
    case.expect(lambda: cuts[1].emission % 16 in after_clamp[0].slots, "closing the clamps lost a slot")
    case.expect(lambda: len(after_clamp[0].slots) == 4, "images after the clamps miss slots")
    return case


def window_sweep(offset, pattern, until=300):
    """Block of lines from offset to past until core cycles, with (words, gap) taken in turn from pattern."""
    block = []
    position = 0
    while offset + position * CYCLES_PER_SAMPLE <= until:
        words, gap = pattern[len(block) % len(pattern)]
        block.append((words, gap))
        position += words + gap
    block[-1] = (block[-1][0], 12)
    return block


def abort_window():
    case = Case("abort_window", 800, "Thirty schedules at L = 2 and N = 1,024 are cut by clearing CTRL.S2_EN while "
                "stage-one lines start from 100 core cycles before the update edge of that write to 300 after "
                "it. Lines of 1 and 3 samples, some with words past the line length, follow each other as "
                "closely as the sample bus allows, and between them the rounds put a line on every ADC edge "
                "of that span. Lines of 40 and 300 samples start at single offsets. Lines that start before the "
                "write are overruns, and those within 8 core cycles of it may start in either mode. TREADY is "
                "held high, random, or high in one cycle of eight. Two more rounds clear S2_EN after the "
                "schedule has ended, so that no line may be cut, and the first of them gives the testbench the "
                "stage-one latency. Exact images at L = 1 and exact stage-one lines follow.")
    rng = case.rng
    lines, points, focus = 2, 1024, 48
    case.open_up()
    case.stage_one([rng.below(2) for _ in range(bf.CHANNELS)], random_apodization(rng), 1, 10)
    case.stage_two(bf.geometry_table(4, focus, 1.5, bf.window("hann")), lines, points, 12, focus)
    schedules = []

    # Each round sets S2_EN, which clears the slots, so the cut schedule is
    # the zero image of emission 0 unless a second emission follows.
    def cut_round(tready, offset, block, length, images=1):
        case.tready(tready)
        case.write(bf.CTRL, bf.S2_EN)
        if images == 2:
            case.emission(length, 2)
            case.wait_output()
            case.last_schedule = None
        schedules.append(case.emission(min(length, 16) if images == 1 else length, 2))
        case.window_round(offset, block)

    def calm_round(tready, offset, block, length):
        case.tready(tready)
        case.write(bf.CTRL, bf.S2_EN)
        case.emission(min(length, 16), 2)
        case.wait_output()
        case.wait(64)
        case.window_round(offset, block, abort=False)

    # One-sample lines, in pairs of rounds one ADC edge apart, so that each edge gets a line
    case.line_config(1, 10)
    single = [(1, 1)]
    calm_round(HIGH, 8, window_sweep(8, single), 1)
    for tready, pattern in ((HIGH, single), (RANDOM, single), (SPARSE, [(2, 1), (1, 1)])):
        for offset in (-100, -92):
            cut_round(tready, offset, window_sweep(offset, pattern), 1)

    # Three-sample lines with words past the line length, four rounds a quarter of the spacing apart
    case.line_config(3, 10)
    triple = [(3, 2), (4, 1), (5, 2), (3, 1)]
    for offset in (-100, -92, -84, -77):
        cut_round(HIGH, offset, window_sweep(offset, triple), 3)
    cut_round(RANDOM, -100, window_sweep(-100, triple), 3)
    cut_round(RANDOM, -84, window_sweep(-84, triple), 3)
    cut_round(SPARSE, -92, window_sweep(-92, triple), 3)

    # 40-sample lines, two a round; two rounds cut an image of emission 0's line
    case.line_config(40, 10)
    pair = [(40, 2), (40, 12)]
    cut_round(HIGH, -100, pair, 40, images=2)
    for offset in (-24, -6, 1, 9, 17, 33, 60):
        cut_round(HIGH, offset, pair, 40)
    cut_round(RANDOM, -5, pair, 40, images=2)
    cut_round(RANDOM, 12, pair, 40)
    cut_round(SPARSE, 0, pair, 40)
    calm_round(RANDOM, 8, pair, 40)

    # 300-sample lines; emission 0 ends early, so its schedule starts at once
    case.line_config(300, 10)
    long_line = [(300, 12)]
    cut_round(HIGH, -60, long_line, 300)
    cut_round(HIGH, -3, long_line, 300)
    cut_round(HIGH, 12, long_line, 300)
    cut_round(RANDOM, 4, long_line, 300)
    cut_round(SPARSE, 25, long_line, 300)
    cut_round(HIGH, 100, long_line, 300)

    # Exact images and stage-one lines again
    case.tready(HIGH)
    case.line_config(64, 10)
    case.write(bf.S2_CFG, (128 - 1) << 8 | 12 << 24)
    case.write(bf.CTRL, bf.S2_EN)
    case.tready(RANDOM)
    gap = case.gap_for(64, 1, 128, rate=3)
    images = [case.emission(64, gap) for _ in range(5)]
    case.tready(HIGH)
    case.wait_output()
    case.wait(100)
    case.read(bf.STATUS)
    case.write(bf.CTRL, 0)
    case.tready(RANDOM)
    for _ in range(3):
        case.emission(64, 8, noise=True)
    case.tready(HIGH)
    case.end()

    first_image_zero(case, images[0])
    case.expect(lambda: all(any(beat.data for beat in image.beats()) for image in images[1:]),
                "an image after the rounds is zero")
    case.expect(lambda: any(any(beat.data for beat in schedule.beats()[:600]) for schedule in schedules),
                "no cut schedule has data before its cut")
    case.expect(lambda: min(case.window_classes.values()) >= 6, f"too few lines of a class: {case.window_classes}")
    return case


CASES = {
    "s1_lines": s1_lines,
    "s2_l1": s2_l1,
    "s2_l2": s2_l2,
    "s2_l4": s2_l4,
    "workload": workload,
    "backpressure": backpressure,
    "r4_lengths": r4_lengths,
    "power": power,
    "traffic": traffic,
    "aborts": aborts,
    "abort_window": abort_window,
    "grade/workload": lambda: workload("grade/workload", design_period()),
    "writes/s2_l1": shift_writes,
}

COVERAGE = {
    "s2_l4": ("near_source", "near_source_remainder", "focus_crossing_small", "focus_crossing_large",
              "index_last", "index_past", "index_low", "band_excluded", "window_double_advance"),
    "workload": tuple(f"refill_phase_{phase}" for phase in range(4)) + tuple(f"fraction_{p}" for p in range(16)),
    "grade/workload": tuple(f"refill_phase_{phase}" for phase in range(4)) + tuple(f"fraction_{p}" for p in range(16)),
    "backpressure": ("leaving_after",),
}


def tables():
    for name, build in CASES.items():
        yield from build().tables


def generate(folder, names):
    for name in names:
        print(f"{name}: building", flush=True)
        case = CASES[name]()
        sizes = case.write_files(folder)
        for goal in COVERAGE.get(name, ()):
            if not case.model.coverage.get(goal, 0):
                raise AssertionError(f"{name}: nothing covers {goal}")
        print(f"{name}: {sizes}", flush=True)


def compare(expected, actual, names):
    differences = []
    for name in names:
        wanted = sorted(os.listdir(os.path.join(expected, name)))
        present = sorted(os.listdir(os.path.join(actual, name))) if os.path.isdir(os.path.join(actual, name)) else []
        if wanted != present:
            differences.append(f"{name}: files {present} instead of {wanted}")
            continue
        for file in wanted:
            with open(os.path.join(expected, name, file), "rb") as left, \
                    open(os.path.join(actual, name, file), "rb") as right:
                if left.read() != right.read():
                    differences.append(f"{name}/{file} differs")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}")

    if not arguments.check:
        for name in names:
            shutil.rmtree(os.path.join(arguments.out, name), ignore_errors=True)
        generate(arguments.out, names)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, names)
        differences = compare(folder, arguments.out, names)
    for line in differences:
        print(line)
    print("FAIL: cases differ from their generator" if differences else "PASS: cases match their generator")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
