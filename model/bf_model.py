# Brachiumo-BF reference model

import math

import numpy as np

SLOTS_PER_PART = 4
PARTITIONS = 4
CHANNELS = 32
FIFO_DEPTH = 32
TABLE_ENTRIES = 32

# Register addresses
ID = 0x00
CTRL = 0x01
S1_CFG = 0x02
S2_CFG = 0x03
FOCUS = 0x04
STATUS = 0x05
SKIP_COUNT = 0x06
BIST_CTRL = 0x07
BIST_FAIL = 0x08
EMISSION = 0x09
OFFSET = 0x10
APOD = 0x18
TABLE = 0x40

# CTRL bits
S2_EN = 1 << 0
CLAMP = 1 << 1
PART_RST = 1 << 2

# STATUS bits
OVERRUN = 1 << 0
FIFO_OVF = 1 << 1
SHORT_LINE = 1 << 2
ABORT = 1 << 3
PSUM_ERR = 1 << 4
S2_BUSY = 1 << 8
PGOOD = 1 << 9
PART_IN_RESET = 1 << 10
STICKY = OVERRUN | FIFO_OVF | SHORT_LINE | ABORT | PSUM_ERR
STATUS_KNOWN = STICKY | S2_BUSY | PGOOD | PART_IN_RESET

ID_BASE = 0x42460100

# Fractions for path lengths under four samples, as printed in the
# interface document (Delay generator).
PRINTED_FRACTIONS = {
    0: (0,),
    1: (0, 7, 12),
    2: (0, 4, 7, 10, 13),
    3: (0, 3, 5, 7, 10, 12, 14),
}


class NotModelled(Exception):
    pass


def shift_round(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift:
        values = values + (1 << (shift - 1))
    return np.clip(values >> shift, -32768, 32767)


def near_fraction(n, r):
    # Round 16 (sqrt(n^2 + r) - n) in integers, which is exact at every n.
    return (math.isqrt(1024 * (n * n + r)) + 1) // 2 - 16 * n


NEAR_FRACTIONS = {n: tuple(near_fraction(n, r) for r in range(2 * n + 1)) for n in range(4)}
if NEAR_FRACTIONS != PRINTED_FRACTIONS:
    raise RuntimeError(f"fraction table {NEAR_FRACTIONS} differs from the printed one")


def divide_fraction(n, r):
    return (32 * r + 2 * n + 1) // (4 * n + 2)


def fraction(n, r):
    if n < 4:
        return NEAR_FRACTIONS[n][r]
    return divide_fraction(n, r)


def delay_path(path, remainder, focus, points):
    """Delay generator run for one slot and image line.

    Returns arrays of h, n, r and x16 per depth z = 0 .. points-1.
    """
    q2 = path * path + remainder - focus * focus
    if not 0 <= remainder <= 2 * path or q2 < 0:
        raise ValueError(f"entry path {path} remainder {remainder} does not fit focus {focus}")
    n = path
    r = remainder
    rows = np.zeros((4, points), dtype=np.int64)
    for z in range(points):
        h = abs(z - focus)
        if n * n + r != q2 + h * h or not 0 <= r <= 2 * n:
            raise AssertionError(f"delay generator lost the path at z {z}")
        dq = 16 * n + fraction(n, r)
        x16 = 16 * focus - dq if z < focus else 16 * focus + dq
        rows[:, z] = (h, n, r, x16)

        # Step to the next depth
        if z < focus:
            r -= 2 * h - 1
            if r < 0:
                r += 2 * n - 1
                n -= 1
        else:
            r += 2 * h + 1
            if r >= 2 * n + 1:
                r -= 2 * n + 1
                n += 1
    return rows


def geometry_table(pitch, focus, tan, weights):
    """Per-offset table from the line pitch (samples), focus and opening half-width."""
    if pitch % 4:
        raise ValueError("pitch must be a multiple of 4 samples")
    entries = []
    for i in range(TABLE_ENTRIES):
        offset = i * pitch // 4
        total = offset * offset + focus * focus
        path = math.isqrt(total)
        band = max(3, math.ceil(offset / tan - 1e-9))
        if path > 0x7FF:
            raise ValueError(f"path length {path} does not fit the PATH field")
        entries.append(Entry(path, total - path * path, weights[i], min(band, 1023)))
    return entries


def window(kind, rng=None):
    if kind == "hann":
        return [round(255 * 0.5 * (1 + math.cos(math.pi * i / TABLE_ENTRIES))) for i in range(TABLE_ENTRIES)]
    if kind == "flat":
        return [255] * TABLE_ENTRIES
    if kind == "random":
        return [1 + rng.below(255) for _ in range(TABLE_ENTRIES)]
    raise ValueError(kind)


class Entry:
    def __init__(self, path, remainder, weight, band):
        self.path = path
        self.remainder = remainder
        self.weight = weight
        self.band = band

    def words(self):
        return (self.remainder << 16) | self.path, (self.band << 16) | self.weight

    def key(self):
        return (self.path, self.remainder, self.weight, self.band)


class Window:
    """The two words that a slot's window holds, as its read logic tracks them."""

    def __init__(self):
        self.lower = None
        self.upper = None
        self.chained = []

    def reads(self, words):
        """Macro reads for points at these words, one each where the window lacks a word."""
        count = 0
        advanced = False
        chained = False
        self.chained = []
        for word in words:
            following = (word + 1) & 0xFF
            if self.lower == word and self.upper == following:
                advanced = False
                self.chained.append(chained)
                continue
            count += 1

            # Mark the points whose lower word came in by the second of two advances in a row.
            if word == self.upper:
                chained = advanced
                advanced = True
            else:
                chained = chained and word == self.lower
                advanced = False
            self.chained.append(chained)
            if word in (self.lower, self.upper):
                self.lower, self.upper = word, following
            else:
                self.lower, self.upper = word, None
        return count


class Activity:
    """Least and most macro accesses over a case (Memory and clock activity)."""

    NAMES = ("slot_reads", "slot_writes", "lane_reads", "lane_writes")

    def __init__(self):
        self.bounds = {name: [0, 0] for name in self.NAMES}
        self.partition_resets = 0

    def add(self, name, least, most=None):
        self.bounds[name][0] += least
        self.bounds[name][1] += least if most is None else most

    def loosen(self, name, less, more=0):
        self.bounds[name][0] = max(0, self.bounds[name][0] - less)
        self.bounds[name][1] += more


def stage_one_line(words, offsets, apodization, shift, length):
    """Line samples y[t] for t < min(words, length)."""
    count = min(len(words), length)
    accumulator = np.zeros(count, dtype=np.int64)
    for channel in range(CHANNELS):
        offset = offsets[channel]
        if offset < count:
            accumulator[offset:] += words[:count - offset, channel] * apodization[channel]
    return shift_round(accumulator, shift)


class Beat:
    __slots__ = ("data", "last", "droppable", "unspecified", "cut")

    def __init__(self, data, last, droppable=False, unspecified=False):
        self.data = int(data) & 0xFFFF
        self.last = bool(last)
        self.droppable = droppable
        self.unspecified = unspecified
        self.cut = False

    def word(self):
        return self.data | self.last << 16 | self.cut << 17 | self.droppable << 18 | self.unspecified << 19


class Line:
    """Stage-one output line, rendered at once."""

    def __init__(self, beats):
        self.beats_list = beats
        self.count = len(beats)
        self.required = sum(not beat.droppable for beat in beats)

    def beats(self):
        return self.beats_list


class Slot:
    def __init__(self):
        self.samples = None
        self.length = 0
        self.written = False


class Schedule:
    """One schedule: L image lines of N points from the active set."""

    def __init__(self, model, emission, active):
        self.model = model
        self.emission = emission
        self.slot_count = model.slot_count
        self.lines = model.lines()
        self.points = model.points()
        self.shift = (model.s2_cfg >> 24) & 0x1F
        self.focus = model.focus
        self.entries = [Entry(*entry.key()) for entry in model.table]
        self.slots = {g: (model.slots[g].samples, model.slots[g].length) for g in active}
        self.leaving = None
        self.aborted = None
        self.cut = False
        self.count = self.lines * self.points
        self.required = self.count
        self.rendered = None
        self.reads = {g: 0 for g in active}
        for line in range(self.lines):
            for g in sorted(active):
                self.reads[g] += model.slot_reads(self, g, line)
        model.activity.add("slot_reads", sum(self.reads.values()))

    def leave(self, slot, exact_from):
        # Points before exact_from may hold either emission in the slot.
        if slot in self.slots:
            self.leaving = (slot, exact_from)
            self.model.activity.loosen("slot_reads", self.reads[slot])

    def abort(self, delivered):
        self.give_up_reads()
        self.aborted = delivered
        self.count = delivered + (1 if delivered % self.points else 0)
        self.required = self.count

    def cut_short(self):
        # Only the testbench sees where the abort falls, so every beat stays exact and is marked.
        self.give_up_reads()
        self.cut = True
        self.rendered = None

    def give_up_reads(self):
        # The points after the abort are not issued, and the windows are left where the abort found them.
        self.model.activity.loosen("slot_reads", sum(self.reads.values()))
        self.model.uncertain.update(self.slots)

    def offset_index(self, slot, line):
        k = (self.emission - slot) % self.slot_count
        return abs(4 * k - 2 * self.slot_count + line * (4 // self.lines))

    def contributions(self, slot, line):
        samples, length = self.slots[slot]
        index = self.offset_index(slot, line)
        entry = self.entries[index]
        h, n, r, x16 = self.model.path(entry, self.focus, self.points)
        m = x16 >> 4
        p = x16 & 15
        inside = h >= entry.band
        in_line = (m >= 0) & (m <= length - 2)
        take = inside & in_line
        safe = np.where(take, m, 0)
        values = np.zeros(self.points, dtype=np.int64)
        if take.any():
            lower = samples[safe]
            upper = samples[np.minimum(safe + 1, length - 1)]
            values = np.where(take, (lower * (16 - p) + upper * p) * entry.weight, 0)
        self.model.cover(self, slot, line, index, entry, h, n, r, m, p, inside, take, length)
        return values

    def beats(self):
        if self.rendered is not None:
            return self.rendered
        beats = []
        for line in range(self.lines):
            total = np.zeros(self.points, dtype=np.int64)
            rest = None
            for slot in sorted(self.slots):
                values = self.contributions(slot, line)
                total += values
                if self.leaving and self.leaving[0] == slot:
                    rest = -values
            outputs = shift_round(total, self.shift)
            if rest is not None:
                exact = shift_round(total + rest, self.shift)
            for z in range(self.points):
                index = line * self.points + z
                value = outputs[z]
                unspecified = False
                if rest is not None:
                    unspecified = index < self.leaving[1]
                    value = exact[z]
                beats.append(Beat(value, z == self.points - 1, unspecified=unspecified))
        if self.aborted is not None:
            beats = [Beat(0, beat.last, unspecified=True) for beat in beats[:self.aborted]]
            if self.aborted % self.points:
                beats.append(Beat(0, True))
        for beat in beats:
            beat.cut = self.cut
        self.rendered = beats
        return beats


class Model:
    def __init__(self, slots_per_part=SLOTS_PER_PART):
        self.slots_per_part = slots_per_part
        self.slot_count = PARTITIONS * slots_per_part
        self.paths = {}
        self.coverage = {}
        self.pgood = True
        self.activity = Activity()
        self.windows = [Window() for _ in range(self.slot_count)]
        self.uncertain = set()
        self.reset()

    # Reset and clear
    def reset(self):
        self.ctrl = CLAMP
        self.s1_cfg = 1023
        self.s2_cfg = 63 << 8
        self.focus = 0
        self.status = 0
        self.skip_count = 0
        self.offsets = [0] * CHANNELS
        self.apodization = [0] * CHANNELS
        self.table = [Entry(0, 0, 0, 0) for _ in range(TABLE_ENTRIES)]
        self.schedule = None
        self.latest_emission = 0
        self.open_status = 0
        self.skip_open = False
        self.clear()

    def clear(self):
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.next_emission = 0
        self.latest_emission = 0
        self.emission_open = False
        self.open_emissions = 0

    def partitions_in_reset(self):
        return bool(self.ctrl & PART_RST) or not self.pgood

    def clamped(self):
        return bool(self.ctrl & CLAMP) or not self.pgood

    def set_pgood(self, value):
        was = self.partitions_in_reset()
        self.pgood = bool(value)
        if not was and self.partitions_in_reset():
            self.clear()
        if was != self.partitions_in_reset():
            self.activity.partition_resets += 1

    # Settings
    def length(self):
        return (self.s1_cfg & 0x3FF) + 1

    def s1_shift(self):
        return (self.s1_cfg >> 16) & 0xF

    def lines(self):
        return (1, 2, 4, 4)[self.s2_cfg & 3]

    def points(self):
        return max(63, (self.s2_cfg >> 8) & 0x3FF) + 1

    # Register ring
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            before = self.ctrl
            in_reset = self.partitions_in_reset()
            self.ctrl = data & 7
            if self.ctrl & S2_EN and not before & S2_EN:
                self.clear()
            if not in_reset and self.partitions_in_reset():
                self.clear()
            if in_reset != self.partitions_in_reset():
                self.activity.partition_resets += 1
        elif address == S1_CFG:
            self.s1_cfg = data & 0x000F03FF
        elif address == S2_CFG:
            self.s2_cfg = data & 0x1F03FF03
        elif address == FOCUS:
            self.focus = data & 0x3FF
        elif address == STATUS:
            self.status &= ~(data & STICKY)
            self.open_status &= ~(data & STICKY)
        elif address == SKIP_COUNT:
            self.skip_count = 0
            self.skip_open = False
        elif address == BIST_CTRL:
            raise NotModelled("memory BIST")
        elif OFFSET <= address < OFFSET + 8 or APOD <= address < APOD + 8:
            target = self.offsets if address < APOD else self.apodization
            base = 4 * (address & 7)
            for i in range(4):
                target[base + i] = (data >> (8 * i)) & 0xFF
        elif TABLE <= address < TABLE + 2 * TABLE_ENTRIES:
            entry = self.table[(address - TABLE) // 2]
            if address & 1:
                entry.weight = data & 0xFF
                entry.band = (data >> 16) & 0x3FF
            else:
                entry.path = data & 0x7FF
                entry.remainder = (data >> 16) & 0xFFF

    def read(self, address):
        """Expected value and the mask of its known bits, with stage two idle."""
        if address == ID:
            return ID_BASE + self.slots_per_part, 0xFFFFFFFF
        if address == CTRL:
            return self.ctrl, 0xFFFFFFFF
        if address == S1_CFG:
            return self.s1_cfg, 0xFFFFFFFF
        if address == S2_CFG:
            return (self.s2_cfg & ~(0x3FF << 8)) | (self.points() - 1) << 8, 0xFFFFFFFF
        if address == FOCUS:
            return self.focus, 0xFFFFFFFF
        if address == STATUS:
            value = self.status
            value |= PGOOD if self.pgood else 0
            value |= PART_IN_RESET if self.partitions_in_reset() else 0
            return value & ~self.open_status, STATUS_KNOWN & ~self.open_status
        if address == SKIP_COUNT:
            return self.skip_count, 0 if self.skip_open else 0xFFFFFFFF
        if address == EMISSION:
            return self.latest_emission & 0xFFFF, 0 if self.emission_open else 0xFFFFFFFF
        if OFFSET <= address < OFFSET + 8 or APOD <= address < APOD + 8:
            source = self.offsets if address < APOD else self.apodization
            base = 4 * (address & 7)
            return sum(source[base + i] << (8 * i) for i in range(4)), 0xFFFFFFFF
        if TABLE <= address < TABLE + 2 * TABLE_ENTRIES:
            return self.table[(address - TABLE) // 2].words()[address & 1], 0xFFFFFFFF
        if address in (BIST_CTRL, BIST_FAIL):
            raise NotModelled("memory BIST")
        return 0, 0xFFFFFFFF

    # Stage one
    def emission(self, words, end="valid", during_schedule=False, fifo_free=None, exact_from=48):
        """One emission of valid words (count x 32 signed samples).

        end is "valid" when adc_valid falls and "adc_reset" when adc_rst_n is
        asserted after the last word. during_schedule tells that the schedule
        of the previous emission still runs. fifo_free is the number of free
        FIFO entries when the host holds TREADY low across a stage-one line.
        Returns the output item (Line or Schedule) or None.
        """
        length = self.length()
        samples = stage_one_line(words, self.offsets, self.apodization, self.s1_shift(), length)
        early = len(words) < length
        lost = early and end == "adc_reset"
        self.lane_accesses(min(len(words), length), lost)
        if early:
            samples = np.append(samples, 0)
            self.status |= SHORT_LINE

        if not self.ctrl & S2_EN:
            beats = [Beat(value, False) for value in samples]
            beats[-1].last = True

            # The word captured on the edge before adc_rst_n may not cross.
            if lost and len(beats) > 1:
                beats[-2].droppable = True

            if fifo_free is not None:
                kept = fifo_free - 1
                for beat in beats[kept:-1]:
                    beat.droppable = True
                if len(beats) - 1 > kept:
                    self.status |= FIFO_OVF
            self.schedule = None
            return Line(beats)

        if self.partitions_in_reset() or self.clamped():
            raise NotModelled("stage-two emission with the partitions off")
        emission = self.next_emission
        self.next_emission += 1
        self.latest_emission = emission
        slot = emission % self.slot_count
        item = None
        if during_schedule:
            if self.schedule is None:
                raise ValueError("no schedule runs")
            self.skip_count = min(self.skip_count + 1, 0xFFFF)
            self.status |= OVERRUN
            self.schedule.leave(slot, exact_from)
        else:
            active = [g for g in range(self.slot_count) if self.slots[g].written and g != slot]
            item = Schedule(self, emission, active)
            self.schedule = item

        # Every word of the line is written once, and the first write empties the slot's window.
        taken = min(len(words), length)
        self.activity.add("slot_writes", (taken - lost + early + 3) // 4, (taken + early + 3) // 4)
        self.windows[slot] = Window()
        self.uncertain.discard(slot)

        # Store the line, and keep the slot unwritten after an early end
        stored = Slot()
        if not early:
            stored.samples = np.asarray(samples, dtype=np.int64)
            stored.length = length
            stored.written = True
        self.slots[slot] = stored
        return item

    def held_line(self, words):
        """Stage-one line that may reach the output FIFO while it is held for stage two.

        The line that is sent is a prefix of its beats and its last beat, or
        nothing, and no beat of another line comes between them. Only the
        testbench sees where the hold ends, so the beats are marked cut and
        droppable, and STATUS.FIFO_OVF is left open.
        """
        if self.ctrl & S2_EN:
            raise ValueError("a held line needs stage-one mode")
        line = self.emission(words)
        for beat in line.beats():
            beat.cut = True
            beat.droppable = True
        line.required = 0
        self.open_status |= FIFO_OVF
        return line

    def open_mode_line(self, words):
        """Line that starts too close to the write that clears S2_EN for its mode to be known.

        As a stage-one line it may meet the hold. As a stage-two emission it is
        an overrun, which goes to the next slot and empties that slot's window.
        """
        line = self.held_line(words)
        taken = min(len(words), self.length())
        self.activity.add("slot_writes", 0, (taken + 3) // 4)
        self.uncertain.add((self.next_emission + self.open_emissions) % self.slot_count)
        self.open_emissions += 1
        self.open_status |= OVERRUN
        self.skip_open = True
        self.emission_open = True
        return line

    def abort(self, delivered):
        """Abort the running schedule after that many points were delivered."""
        if self.schedule is None:
            raise ValueError("no schedule runs")
        self.schedule.abort(delivered)
        self.status |= ABORT
        self.schedule = None

    def cut_schedule(self):
        """Abort the running schedule at a point that only the testbench sees."""
        if self.schedule is None:
            raise ValueError("no schedule runs")
        self.schedule.cut_short()
        self.status |= ABORT
        self.schedule = None

    def lane_accesses(self, taken, lost):
        """One write per lane and one read per channel whose offset the sample has reached."""
        reads = [sum(offset <= t for offset in self.offsets) for t in range(taken)]
        self.activity.add("lane_writes", 8 * (taken - lost), 8 * taken)
        self.activity.add("lane_reads", sum(reads) - (reads[-1] if lost and taken else 0), sum(reads))

    # Stage two
    def slot_reads(self, schedule, slot, line):
        entry = schedule.entries[schedule.offset_index(slot, line)]
        h, _, _, x16 = self.path(entry, schedule.focus, schedule.points)
        words = [int(word) for word in (x16 >> 6) & 0xFF]
        reads = self.windows[slot].reads(words)

        # count contributing points that use a word loaded by back-to-back advances
        m = x16 >> 4
        length = schedule.slots[slot][1]
        take = (h >= entry.band) & (m >= 0) & (m <= length - 2)
        chained = int((take & np.array(self.windows[slot].chained, dtype=bool)).sum())
        if chained:
            self.count("window_double_advance", chained)
            self.count(f"window_double_advance_slot_{slot}", chained)
        if slot in self.uncertain:
            # A window left by an abort may save or cost the first two reads.
            self.activity.loosen("slot_reads", 2, 2)
            self.uncertain.discard(slot)
        return reads

    def path(self, entry, focus, points):
        key = (entry.path, entry.remainder, focus, points)
        if key not in self.paths:
            self.paths[key] = delay_path(entry.path, entry.remainder, focus, points)
        return self.paths[key]

    def count(self, name, amount=1):
        self.coverage[name] = self.coverage.get(name, 0) + int(amount)

    def cover(self, schedule, slot, line, index, entry, h, n, r, m, p, inside, take, length):
        self.count("slot_lines")
        self.count("contributions", take.sum())
        self.count("band_excluded", (~inside).sum())
        self.count("index_low", (inside & (m < 0)).sum())
        self.count("index_high", (inside & (m > length - 2)).sum())
        self.count("index_last", (take & (m == length - 2)).sum())
        self.count("index_past", (inside & (m == length - 1)).sum())
        if (take & (m == length - 2)).any():
            self.count(f"index_last_{length}")
        if (inside & (m == length - 1)).any():
            self.count(f"index_past_{length}")
        self.count("near_source", (take & (n < 4)).sum())
        self.count("near_source_remainder", (take & (n < 4) & (r > 0)).sum())
        for fraction_value in range(16):
            if (take & (p == fraction_value)).any():
                self.count(f"fraction_{fraction_value}")
        if not take.any():
            return
        above = take[:schedule.focus].any()
        below = take[schedule.focus:].any()
        if above and below:
            offset_class = "small" if index <= 4 else "large" if index >= 16 else "middle"
            self.count(f"focus_crossing_{offset_class}")
        if below:
            first = schedule.focus + int(np.argmax(take[schedule.focus:]))
            self.count(f"refill_phase_{m[first] & 3}")
        if schedule.leaving and schedule.leaving[0] == slot:
            self.count("leaving_after", take[max(0, schedule.leaving[1] - line * schedule.points):].sum())
