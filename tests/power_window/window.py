#!/usr/bin/env python3
"""Power windows of the workload run"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
LEVELS = ("bf_top", "bf_part")
KEYS = ("from_ns", "to_ns")

# The top's window is the interval of this emission, the second after the slot ring is full
TOP_EMISSION = 16

# Registers and fields of the Brachiumo-BF interface that the case writes
A_CTRL = 0x01
A_S1_CFG = 0x02
A_S2_CFG = 0x03
CTRL_RUNNING = 0x1

# Schedule length from the first word of its emission: L N + 80 cycles after the first write,
# which comes up to 60 cycles after that word (Timing rule for L x N)
SCHEDULE_EXTRA_CYCLES = 140

# Statements of the testbench that the schedule below follows, with whitespace folded
BENCH_STATEMENTS = [
    ("seed plusarg", r'if \(!\$value\$plusargs\("seed=%d", bench_seed\)\) bench_seed = (?P<seed>\d+);'),
    ("clk phase", r"initial begin #\((?P<base>[\d.]+) \+ \(bench_seed % (?P<modulo>\d+)\) \* (?P<step>[\d.]+)\); "
                  r"forever #\(clk_period / 2\.0\) clk = ~clk; end"),
    ("adc_clk phase", r"initial begin #\((?P<base>[\d.]+) \+ \(bench_seed % (?P<modulo>\d+)\) \* (?P<step>[\d.]+)\); "
                      r"forever begin #\(adc_period / 2\.0\); adc_clk = ~adc_clk; "),
    ("ring_clk phase", r"initial begin #\((?P<base>[\d.]+) \+ \(bench_seed % (?P<modulo>\d+)\) \* (?P<step>[\d.]+)\); "
                       r"forever #\(ring_period / 2\.0\) ring_clk = ~ring_clk; end"),
    ("adc_clk period", r"real adc_period = (?P<period>[\d.]+);"),
    ("ring_clk period", r"real ring_period = (?P<period>[\d.]+);"),
    ("power-on waits", r"repeat \((?P<ring_rises>\d+)\) @\(posedge ring_clk\); @\(negedge clk\); rst_n = 1'b1; "
                       r"take_switch_counts\(\); switch_judged = 1'b1; @\(negedge adc_clk\); adc_rst_n = 1'b1; "
                       r"@\(negedge ring_clk\); ring_rst_n = 1'b1; repeat \((?P<ring_falls>\d+)\) @\(negedge ring_clk\); "
                       r"sink_armed = 1'b1; run_activity_start = activity_now\(\); "
                       r"ring_after_reset\(expect_unknown\(\)\); endtask"),
    ("run of a case", r'"workload", [^:]*: begin power_on\(\); play_case\(test_name\);'),
    ("ADC driver", r"task automatic adc_drive\(input logic valid, input logic \[383:0\] data, input logic reset\); "
                   r"@\(negedge adc_clk\); adc_valid = valid;"),
    ("ring alignment", r"task automatic ring_align\(\); if \(ring_clk\) @\(negedge ring_clk\); endtask"),
    ("ring bit", r"for \(int i = count - 1; i >= 0; i--\) begin ring_update = 1'b0; ring_in = bits\[i\]; "
                 r"@\(posedge ring_clk\); @\(negedge ring_clk\); end"),
    ("ring update", r"ring_in = 1'b0; ring_update = 1'b1; @\(posedge ring_clk\); -> ring_updated; "
                    r"@\(negedge ring_clk\); ring_update = 1'b0;"),
    ("ring frame", r"ring_shift\(\{41'h0, write, addr, data\}, (?P<bits>\d+), 1'b0, captured\); ring_pulse_update\(\);"),
    ("ring flush", r"while \(ring_due\.wanted \|\| ring_later\.wanted\) ring_filler\(\);"),
    ("beat wait", r"while \(exp_index < count\) begin @\(posedge clk\);"),
    ("kind 0", r"4'd0: ring_frame\(write, addr, data, expect_done\(addr\)\);"),
    ("kind 1", r"4'd1: ring_frame\(write, addr, data, expect_value\(addr, data, mask\)\);"),
    ("kind 2", r"4'd2: begin @\(negedge clk\); sa_pgood = data\[0\]; end"),
    ("kind 3", r"4'd3: repeat \(data\) @\(posedge clk\);"),
    ("kind 4", r"4'd4: wait_beats\(data\);"),
    ("kind 5", r"for \(int w = 0; w < data\[23:0\]; w\+\+\) begin logic \[387:0\] word; word = adc_mem\[adc_pos\]; "
               r"adc_drive\(word\[384\], word\[383:0\], word\[385\]\); adc_pos\+\+; end adc_drive\(1'b0, adc_data, 1'b0\);"),
    ("kind 6", r"4'd6: begin @\(negedge clk\); ready_mode = data\[1:0\]; end"),
    ("kind 8", r"4'd8: begin wait_beats\(exp_count\);"),
    ("flush after ring commands", r"if \(kind <= 4'd1 && \(c \+ 1 >= cmd_count \|\| cmd_mem\[c \+ 1\]\[79:76\] > 4'd1\)\) "
                                  r"ring_flush\(\);"),
]


class Failure(Exception):
    pass


QUIET = False


def progress(message):
    if not QUIET or message.startswith("FAIL"):
        print(f"power-window: {message}", flush=True)


def ns(ps):
    text = f"{ps / 1000:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def delay_ps(value_ns):
    # Delays are rounded to the bench's 1 ps precision, half away from zero
    return int(math.floor(value_ns * 1000.0 + 0.5))


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} is not TOML: {error}")


def read_hex(path, count, width):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) != count:
        raise Failure(f"{path} holds {len(lines)} lines, meta.hex gives {count}")
    values = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise Failure(f"unparsed line {number} of {path}: {line[:40]!r}")
        value = int(line, 16)
        if value >> width:
            raise Failure(f"line {number} of {path} is wider than {width} bits")
        values.append(value)
    return values


def shown(path, root):
    if path is None:
        return None
    path = os.path.abspath(path)
    inside = os.path.relpath(path, os.path.abspath(root))
    return path if inside.startswith("..") else inside


# Configuration of a level

class Level:
    def __init__(self, root, name, design_path=None):
        self.name = name
        self.config_path = os.path.normpath(os.path.join(root, "signoff", f"{name}.toml"))
        config = read_toml(self.config_path)
        self.config = config
        self.design_path = design_path or os.path.normpath(os.path.join(root, config.get("design", "")))
        design = read_json(self.design_path)
        clocks = design.get("clocks") or []
        if not clocks or clocks[0].get("port") != "clk" or not isinstance(clocks[0].get("period_ns"), (int, float)):
            raise Failure(f"{self.design_path}: the first clock must be clk with a numeric period_ns")
        self.period_ns = float(clocks[0]["period_ns"])
        bench = design.get("bench") or {}
        if bench.get("top") != "bf_tb":
            raise Failure(f"{self.design_path}: the bench top is {bench.get('top')}, the schedule follows bf_tb")
        sources = [path for path in bench.get("files", []) if os.path.basename(path) == "bf_tb.sv"]
        if len(sources) != 1:
            raise Failure(f"{self.design_path}: the bench files hold no single bf_tb.sv")
        self.bench_path = os.path.normpath(os.path.join(root, sources[0]))
        packages = [path for path in design.get("files", []) if os.path.basename(path) == "bf_pkg.sv"]
        if len(packages) != 1:
            raise Failure(f"{self.design_path}: the design files hold no single bf_pkg.sv")
        self.package_path = os.path.normpath(os.path.join(root, packages[0]))
        self.copy = None
        if "instance" in bench:
            match = re.fullmatch(r"dut\.u_part(\d+)", bench["instance"])
            if not match:
                raise Failure(f"{self.design_path}: instance {bench['instance']} is no partition copy of bf_top")
            self.copy = int(match.group(1))
        elif name == "bf_part":
            raise Failure(f"{self.design_path}: the partition is tested where it stands, but its bench names no instance")
        self.read_workload(root)

    def read_workload(self, root):
        power = self.config.get("power")
        if not isinstance(power, dict) or not isinstance(power.get("workload"), str):
            raise Failure(f"{self.config_path}: no [power] workload")
        variables = self.config.get("vars", {})
        self.test = None
        self.cases = "tests/cases/"
        self.seed = None
        for token in power["workload"].split():
            token = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), token)
            match = re.fullmatch(r"\+?(test|cases|seed)=(\S+)", token)
            if not match or "$" in token:
                raise Failure(f"{self.config_path}: unparsed workload argument {token!r}")
            key, value = match.groups()
            if key == "test":
                self.test = value
            elif key == "cases":
                self.cases = value
            else:
                if not value.isdigit():
                    raise Failure(f"{self.config_path}: unparsed seed {value!r}")
                self.seed = int(value)
        if self.test != "workload":
            raise Failure(f"{self.config_path}: the power run plays test {self.test}, the schedule follows workload")
        self.case_dir = os.path.normpath(os.path.join(root, self.cases, self.test))

    def window_keys(self):
        power = self.config["power"]
        values = {}
        for key in KEYS:
            if key not in power:
                raise Failure(f"{self.config_path}: [power] has no {key}")
            value = power[key]
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                raise Failure(f"{self.config_path}: [power] {key} is {value!r}, not a time in ns")
            values[key] = delay_ps(float(value))
        return values


# Testbench statements and constants

def read_bench(path):
    text = " ".join(read_text(path).split())
    found = {}
    for label, pattern in BENCH_STATEMENTS:
        match = re.search(pattern, text)
        if not match:
            raise Failure(f"{path} no longer reads as modelled: {label}")
        found[label] = match.groupdict()
    return found


def read_package(path):
    text = read_text(path)
    sizes = {}
    for name in ("SLOTS_PER_PART", "PARTS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise Failure(f"{path}: no {name}")
        sizes[name] = int(match.group(1))
    return sizes


# Clocks of the bench, in whole picoseconds

class Clock:
    def __init__(self, name, start_ps, half_ps):
        self.name = name
        self.start = start_ps
        self.half = half_ps
        self.period = 2 * half_ps

    def toggles_at(self, time):
        return time > self.start and (time - self.start) % self.half == 0

    def guard(self, time, woken_by):
        if self.toggles_at(time) and woken_by != self.name:
            raise Failure(f"{self.name} changes at {ns(time)} ns, where the bench was woken by {woken_by}, "
                       "so the order of the two events decides the schedule")

    def level(self, time, woken_by):
        self.guard(time, woken_by)
        toggles = 0 if time < self.start + self.half else (time - self.start) // self.half
        return toggles % 2

    def next_edge(self, time, rising, woken_by):
        self.guard(time, woken_by)
        index = 1 if time < self.start + self.half else (time - self.start) // self.half + 1
        if (index % 2 == 1) != rising:
            index += 1
        return self.start + index * self.half

    def rising_index(self, time):
        # the number of rising edges up to and including time
        if time < self.start + self.half:
            return 0
        return ((time - self.start) // self.half + 1) // 2


def bench_clocks(statements, period_ns, seed):
    def phase(label):
        fields = statements[label]
        return float(fields["base"]) + (seed % int(fields["modulo"])) * float(fields["step"])

    adc_period = float(statements["adc_clk period"]["period"])
    ring_period = float(statements["ring_clk period"]["period"])
    return {
        "clk": Clock("clk", delay_ps(phase("clk phase")), delay_ps(period_ns / 2.0)),
        "adc_clk": Clock("adc_clk", delay_ps(phase("adc_clk phase")), delay_ps(adc_period / 2.0)),
        "ring_clk": Clock("ring_clk", delay_ps(phase("ring_clk phase")), delay_ps(ring_period / 2.0)),
    }


# The case as the bench plays it

class Emission:
    def __init__(self, index, rise, capture, ctrl, s2_cfg, s1_cfg, pgood):
        self.index = index
        self.rise = rise
        self.capture = capture
        self.ctrl = ctrl
        self.pgood = pgood
        self.words = 0
        self.line_len = (s1_cfg & 0x3FF) + 1
        self.lines = {0: 1, 1: 2}.get(s2_cfg & 0x3, 4)
        self.points = max(((s2_cfg >> 8) & 0x3FF) + 1, 64)


class Player:
    def __init__(self, clocks, statements):
        self.clocks = clocks
        self.statements = statements
        self.now = 0
        self.woken_by = None
        self.valid = 0
        self.registers = {A_CTRL: 0x2, A_S1_CFG: 0x3FF, A_S2_CFG: 0x3F00}
        self.ctrl_writes = []
        self.changes = []
        self.pgood = 1
        self.ready_high = True
        self.emissions = []
        self.ring_due = False
        self.ring_later = False

    def wait(self, clock, rising):
        self.now = self.clocks[clock].next_edge(self.now, rising, self.woken_by)
        self.woken_by = clock

    def power_on(self):
        waits = self.statements["power-on waits"]
        for _ in range(int(waits["ring_rises"])):
            self.wait("ring_clk", True)
        self.wait("clk", False)
        self.wait("adc_clk", False)
        self.wait("ring_clk", False)
        for _ in range(int(waits["ring_falls"])):
            self.wait("ring_clk", False)

    def ring_frame(self, wanted):
        if self.clocks["ring_clk"].level(self.now, self.woken_by):
            self.wait("ring_clk", False)
        for _ in range(int(self.statements["ring frame"]["bits"]) + 1):
            self.wait("ring_clk", True)
            self.wait("ring_clk", False)
        self.ring_due = self.ring_later
        self.ring_later = wanted

    def ring_flush(self):
        while self.ring_due or self.ring_later:
            self.ring_frame(False)

    def drive(self, valid):
        self.wait("adc_clk", False)
        if valid and not self.valid:
            capture = self.clocks["adc_clk"].next_edge(self.now, True, self.woken_by)
            self.emissions.append(Emission(len(self.emissions), self.now, capture, self.registers[A_CTRL],
                                           self.registers[A_S2_CFG], self.registers[A_S1_CFG], self.pgood))
        if valid:
            self.emissions[-1].words += 1
        self.valid = valid

    def beats_in_by(self, count):
        # The bench waits at the edges of clk for beats that the design sends. The timing rule places the
        # last beat of each schedule, so a wait is modelled only where every beat it needs is in by then.
        if not self.ready_high:
            raise Failure(f"a wait at {ns(self.now)} ns follows a change of the TREADY mode, and the timing rule "
                          "holds only with TREADY high")
        done = 0
        for emission in self.emissions:
            if done >= count:
                break
            done += emission.lines * emission.points
            deadline = emission.capture + (emission.lines * emission.points + SCHEDULE_EXTRA_CYCLES) \
                * self.clocks["clk"].period
            if deadline >= self.now:
                raise Failure(f"a wait at {ns(self.now)} ns needs the beats of emission {emission.index}, which the "
                              f"timing rule places only by {ns(deadline)} ns, so the design decides when it ends")
        if done < count:
            raise Failure(f"a wait at {ns(self.now)} ns needs {count} beats, more than the {done} that the "
                          "emissions played so far can send")

    def play(self, case):
        commands, words, beats = case["commands"], case["adc"], case["beats"]
        position = 0
        for number, command in enumerate(commands):
            kind = command >> 76
            write = (command >> 40) & 1
            address = (command >> 32) & 0xFF
            data = command & 0xFFFFFFFF
            if kind in (0, 1):
                self.ring_frame(kind == 1)
                if write:
                    self.registers[address] = data
                    if address == A_CTRL:
                        self.ctrl_writes.append((self.now, data, len(self.emissions)))
                        self.changes.append((self.now, "CTRL is written", len(self.emissions)))
            elif kind == 2:
                self.wait("clk", False)
                self.pgood = data & 1
                self.changes.append((self.now, "sa_pgood is set", len(self.emissions)))
            elif kind == 3:
                for _ in range(data):
                    self.wait("clk", True)
            elif kind == 4:
                self.beats_in_by(data)
            elif kind == 5:
                count = data & 0xFFFFFF
                if position + count > len(words):
                    raise Failure(f"command {number} plays past the end of adc.hex")
                for word in words[position:position + count]:
                    if (word >> 385) & 1:
                        raise Failure(f"adc.hex word {position} asserts adc_rst_n, which the slot numbering "
                                      "does not follow")
                    self.drive((word >> 384) & 1)
                    position += 1
                self.drive(0)
            elif kind == 6:
                self.wait("clk", False)
                self.ready_high &= (data & 0x3) == 0
            elif kind == 7:
                pass
            elif kind == 8:
                self.beats_in_by(beats)
                return
            else:
                raise Failure(f"command {number} is of kind {kind}, whose timing the design decides")
            following = commands[number + 1] >> 76 if number + 1 < len(commands) else None
            if kind <= 1 and (following is None or following > 1):
                self.ring_flush()
        raise Failure("the case has no end-of-case command")


def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"), 4, 32)
    return {
        "commands": read_hex(os.path.join(folder, "cmd.hex"), meta[0], 80),
        "adc": read_hex(os.path.join(folder, "adc.hex"), meta[1], 388),
        "beats": len(read_hex(os.path.join(folder, "out.hex"), meta[2], 20)),
    }


# Windows

class Window:
    def __init__(self, level, emission, start, end, cycles):
        self.level = level
        self.emission = emission
        self.start = start
        self.end = end
        self.cycles = cycles
        self.copy = None


def schedule_of(player, sizes, emission):
    # slot of each earlier emission, the slot that this one writes, and the written slots
    slots = sizes["PARTS"] * sizes["SLOTS_PER_PART"]
    written = {}
    for earlier in player.emissions[:emission.index]:
        if earlier.words >= earlier.line_len:
            written[earlier.index % slots] = earlier.index
        else:
            written.pop(earlier.index % slots, None)
    writing = emission.index % slots
    active = {slot: source for slot, source in written.items() if slot != writing}
    return slots, writing, active


def describe_copies(player, sizes, emission, copies):
    slots, writing, active = schedule_of(player, sizes, emission)
    parts = sizes["PARTS"]
    for copy in copies:
        own = [slot for slot in range(slots) if slot % parts == copy]
        ages = [(emission.index - slot) % slots for slot in own]
        summing = [slot for slot in own if slot in active]
        offsets = []
        for slot in summing:
            age = (emission.index - slot) % slots
            offsets += [abs(4 * age - 2 * slots + line * (4 // emission.lines)) for line in range(emission.lines)]
        state = "sums all its slots" if len(summing) == len(own) else \
            f"sums {len(summing)} of {len(own)}" + (f", slot {writing} is being written" if writing in own else "")
        progress(f"  u_part{copy}: slots {' '.join(map(str, own))}, ages {' '.join(map(str, ages))}, {state}, "
                 f"table offsets {min(offsets)} to {max(offsets)}, mean {sum(offsets) / len(offsets):.2f}"
                 if offsets else f"  u_part{copy}: slots {' '.join(map(str, own))}, {state}")


def derive(root, top, part):
    if top.period_ns != part.period_ns:
        raise Failure(f"{top.design_path} gives {top.period_ns} ns and {part.design_path} {part.period_ns} ns, "
                      "so the two power runs do not share one schedule")
    for attribute in ("bench_path", "case_dir", "seed"):
        if getattr(top, attribute) != getattr(part, attribute):
            raise Failure(f"the two levels' power runs differ in {attribute.replace('_', ' ')}")
    statements = read_bench(top.bench_path)
    sizes = read_package(top.package_path)
    seed = top.seed if top.seed is not None else int(statements["seed plusarg"]["seed"])
    clocks = bench_clocks(statements, top.period_ns, seed)
    progress(f"bench {top.bench_path}, seed {seed}, +period_ns={top.period_ns:g}")
    for clock in clocks.values():
        progress(f"  {clock.name}: first rising edge {ns(clock.start + clock.half)} ns, period {ns(clock.period)} ns")

    case = read_case(top.case_dir)
    player = Player(clocks, statements)
    player.power_on()
    progress(f"power-on ends at {ns(player.now)} ns")
    player.play(case)
    progress(f"case {top.case_dir}: {len(case['commands'])} commands, "
             f"{len(case['adc'])} adc words, {len(player.emissions)} emissions, "
             f"modelled up to {ns(player.now)} ns")

    # every emission in stage-two mode from one clear, with the partitions running
    if not player.emissions:
        raise Failure("the case plays no emission")
    clears = [write for write in player.ctrl_writes if write[1] & 1]
    if not clears or clears[0][2] != 0:
        raise Failure("the case does not set CTRL.S2_EN before its first emission, so emissions are not "
                      "numbered from a clear")
    for emission in player.emissions:
        if emission.ctrl != CTRL_RUNNING or not emission.pgood:
            raise Failure(f"emission {emission.index} starts with CTRL {emission.ctrl:#x} and sa_pgood "
                          f"{emission.pgood}, not in stage-two mode with the partitions running")
    period = clocks["clk"].period
    for emission in player.emissions:
        edge = clocks["clk"].next_edge(emission.rise, True, "adc_clk")
        emission.edge = edge
        emission.edge_number = clocks["clk"].rising_index(edge)
        progress(f"emission {emission.index:2d}: adc_valid rises at {ns(emission.rise)} ns, first clk edge "
                 f"{ns(edge)} ns (edge {emission.edge_number}), {emission.words} words, L = {emission.lines}, "
                 f"N = {emission.points}")

    if len(player.emissions) < TOP_EMISSION + 2:
        raise Failure(f"the case has {len(player.emissions)} emissions, the top's window needs "
                      f"{TOP_EMISSION + 2}")

    # top: from the emission's first edge to the next emission's
    first, second = player.emissions[TOP_EMISSION], player.emissions[TOP_EMISSION + 1]
    top_window = Window("bf_top", first, first.edge, second.edge, second.edge_number - first.edge_number)
    deadline = first.capture + (first.lines * first.points + SCHEDULE_EXTRA_CYCLES) * period
    progress(f"bf_top: emission {TOP_EMISSION} to {TOP_EMISSION + 1}, {ns(top_window.start)} to "
             f"{ns(top_window.end)} ns, {top_window.cycles} core cycles; its schedule ends by "
             f"{ns(deadline)} ns by the timing rule, {(top_window.end - deadline) // period} cycles before the end")
    if deadline >= top_window.end:
        raise Failure("the top's schedule may run past its window")
    describe_copies(player, sizes, first, range(sizes["PARTS"]))

    # partition: the next emission whose slot lies in another copy, with every slot of this copy written
    copy = part.copy
    parts = sizes["PARTS"]
    chosen = None
    for emission in player.emissions[TOP_EMISSION + 1:]:
        slots, writing, active = schedule_of(player, sizes, emission)
        own = [slot for slot in range(slots) if slot % parts == copy]
        if writing % parts != copy and all(slot in active for slot in own):
            chosen = emission
            break
    if chosen is None:
        raise Failure(f"no emission after {TOP_EMISSION} has every slot of u_part{copy} summing")
    previous = player.emissions[chosen.index - 1]
    interval = chosen.rise - previous.rise
    cycles = -(-interval // period)
    part_window = Window("bf_part", chosen, chosen.edge, chosen.edge + cycles * period, cycles)
    part_window.copy = copy
    deadline = chosen.capture + (chosen.lines * chosen.points + SCHEDULE_EXTRA_CYCLES) * period
    progress(f"bf_part: u_part{copy}, emission {chosen.index}, one emission interval of {ns(interval)} ns "
             f"rounded up to {cycles} core cycles, {ns(part_window.start)} to {ns(part_window.end)} ns; its "
             f"schedule ends by {ns(deadline)} ns, {(part_window.end - deadline) // period} cycles before the end")
    if deadline >= part_window.end:
        raise Failure("the partition's schedule may run past its window")
    following = player.emissions[chosen.index + 1:chosen.index + 2]
    if following and following[0].rise < part_window.end:
        raise Failure(f"emission {following[0].index} starts inside the partition's window")
    if part_window.end >= player.now:
        raise Failure("the partition's window ends after the last modelled command of the case")
    late = [change for change in player.changes if 0 < change[2] <= chosen.index + 1]
    if late:
        raise Failure(f"{late[0][1]} at {ns(late[0][0])} ns, after the first emission and before the windows end")
    describe_copies(player, sizes, chosen, [copy])
    written = (first.index % (parts * sizes["SLOTS_PER_PART"])) % parts
    progress(f"u_part{written} is the copy whose slot is written in the top's window; u_part{copy} is the "
             "partition's power run")
    return {"bf_top": top_window, "bf_part": part_window}, player


# Actions

def check(levels, windows):
    failed = False
    for name in LEVELS:
        level, window = levels[name], windows[name]
        try:
            values = level.window_keys()
        except Failure as error:
            progress(f"FAIL, {error}")
            failed = True
            continue
        for key, wanted in zip(KEYS, (window.start, window.end)):
            if values[key] == wanted:
                progress(f"{level.config_path} [power] {key} = {ns(values[key])}, as derived")
            else:
                progress(f"FAIL, {level.config_path} [power] {key} is {ns(values[key])} ns, the derivation gives "
                         f"{ns(wanted)} ns")
                failed = True
    return not failed


COMMENT = ["# Full-imaging window of the workload run in ns (Brachiumo-BF design specification, Sizes and margins,",
           "# Power window). tests/power_window/window.py derives it from the case and the clock period, and make",
           "# power-window-check checks it."]


def write(levels, windows):
    for name in LEVELS:
        level, window = levels[name], windows[name]
        lines = read_text(level.config_path).split("\n")
        header = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
        if len(header) != 1:
            raise Failure(f"{level.config_path} has no single [power] table")
        end = header[0] + 1
        while end < len(lines) and not lines[end].startswith("["):
            end += 1
        values = {"from_ns": ns(window.start), "to_ns": ns(window.end)}
        missing = []
        for key, value in values.items():
            found = [index for index in range(header[0] + 1, end) if re.match(rf"{key}\s*=", lines[index])]
            if found:
                lines[found[0]] = f"{key} = {value}"
            else:
                missing.append(f"{key} = {value}")
        if missing:
            workload = [index for index in range(header[0] + 1, end) if re.match(r"workload\s*=", lines[index])]
            if not workload:
                raise Failure(f"{level.config_path}: [power] has no workload line")
            lines[workload[0] + 1:workload[0] + 1] = COMMENT + missing
        with open(level.config_path, "w") as handle:
            handle.write("\n".join(lines))
        progress(f"wrote {level.config_path}: from_ns = {values['from_ns']}, "
                 f"to_ns = {values['to_ns']}")


def monitor_arguments(level, windows):
    top, part = windows["bf_top"], windows["bf_part"]
    arguments = [f"+test={level.test}", f"+cases={level.cases}"]
    if level.seed is not None:
        arguments.append(f"+seed={level.seed}")
    arguments += [f"+top_emission={top.emission.index}", f"+part_emission={part.emission.index}",
                  f"+part_cycles={part.cycles}", f"+period_ns={level.period_ns:g}"]
    print(" ".join(arguments))


def compare(log_path, player, windows):
    # the monitor's lines against the model, to the picosecond
    seen = {}
    bounds = {}
    for line in read_text(log_path).split("\n"):
        match = re.match(r"power-window: emission (\d+) adc_valid rises at ([\d.]+) ns, first clk edge "
                         r"([\d.]+) ns, edge (\d+)$", line)
        if match:
            seen[int(match.group(1))] = (delay_ps(float(match.group(2))), delay_ps(float(match.group(3))),
                                         int(match.group(4)))
        match = re.match(r"power-window: window (bf_top|bf_part) from ([\d.]+) to ([\d.]+) ns, (\d+) core cycles$", line)
        if match:
            bounds[match.group(1)] = (delay_ps(float(match.group(2))), delay_ps(float(match.group(3))),
                                      int(match.group(4)))
    if not seen or not re.search(r"^power-window: done$", read_text(log_path), re.M):
        raise Failure(f"{log_path} holds no finished monitor run")
    failed = False
    for index, (rise, edge, number) in sorted(seen.items()):
        if index >= len(player.emissions):
            progress(f"FAIL, the run shows emission {index}, which the model does not have")
            failed = True
            continue
        emission = player.emissions[index]
        model = (emission.rise, emission.edge, emission.edge_number)
        same = model == (rise, edge, number)
        failed |= not same
        progress(f"{'' if same else 'FAIL, '}emission {index}: simulated {ns(rise)} / {ns(edge)} ns edge {number}, "
                 f"modelled {ns(model[0])} / {ns(model[1])} ns edge {model[2]}")
    last = max(window.emission.index for window in windows.values()) + 1
    if set(range(min(last, len(player.emissions)))) - set(seen):
        progress(f"FAIL, the run stopped before it showed emissions 0 to {last - 1}")
        failed = True
    for name, window in windows.items():
        model = (window.start, window.end, window.cycles)
        same = bounds.get(name) == model
        failed |= not same
        simulated = bounds.get(name)
        progress(f"{'' if same else 'FAIL, '}{name} window: simulated "
                 + (f"{ns(simulated[0])} to {ns(simulated[1])} ns, {simulated[2]} cycles" if simulated else "none")
                 + f", modelled {ns(window.start)} to {ns(window.end)} ns, {window.cycles} cycles")
    if failed:
        progress("FAIL, the simulated times differ from the derivation")
    return bound(log_path, windows) and not failed


ACTIVITY = ("reads", "writes", "read-data bit changes", "contribution bit changes", "partial-sum bit changes")


def bound(log_path, windows):
    # Four times the partition's copy in its window against the four copies in the top's window. Slot
    # macro accesses are held to it, and the data changes, which follow the data, are shown beside them.
    counts = {}
    for line in read_text(log_path).split("\n"):
        match = re.match(r"power-window: activity (emission \d+|bf_part window) u_part(\d+): (.*)$", line)
        if match:
            values = re.fullmatch(", ".join(rf"(\d+) {re.escape(label)}" for label in ACTIVITY), match.group(3))
            if not values:
                raise Failure(f"unparsed activity line in {log_path}: {line[:80]!r}")
            counts[(match.group(1), int(match.group(2)))] = [int(value) for value in values.groups()]
    top_name = f"emission {windows['bf_top'].emission.index}"
    copies = sorted(copy for name, copy in counts if name == top_name)
    part_copy = windows["bf_part"].copy
    if not copies or ("bf_part window", part_copy) not in counts:
        raise Failure(f"{log_path} holds no activity of both windows")
    part = counts[("bf_part window", part_copy)]
    tops = [counts[(top_name, copy)] for copy in copies]
    for index, label in enumerate(ACTIVITY):
        each = " + ".join(str(top[index]) for top in tops)
        total = sum(top[index] for top in tops)
        bounded = len(copies) * part[index]
        margin = f"{100.0 * (bounded - total) / total:+.1f} %" if total else "no activity"
        progress(f"{label}: {len(copies)} x {part[index]} = {bounded} in the partition's window, "
                 f"{each} = {total} in the top's ({margin})")
    accesses = len(copies) * (part[0] + part[1])
    top_accesses = sum(top[0] + top[1] for top in tops)
    progress(f"slot macro accesses: {accesses} in the partition's window against {top_accesses} in the top's")
    if accesses < top_accesses:
        progress(f"FAIL, {len(copies)} times the partition's {part[0] + part[1]} slot macro accesses do not bound "
                 f"the top's {top_accesses}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Derive sign-off's power windows from the workload case")
    parser.add_argument("--root", default=ROOT, help="project root")
    parser.add_argument("--top-design", help="design file of the top, instead of the one that its configuration names")
    parser.add_argument("--part-design", help="design file of the partition, instead of its configuration's")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--check", action="store_true", help="compare with from_ns and to_ns of both configurations")
    action.add_argument("--write", action="store_true", help="write from_ns and to_ns into both configurations")
    action.add_argument("--monitor-args", choices=LEVELS, metavar="LEVEL",
                        help="print the plusargs of LEVEL's power run and of the validation monitor")
    action.add_argument("--compare", metavar="LOG", help="compare a monitor run's times with the derivation")
    options = parser.parse_args()

    global QUIET
    QUIET = bool(options.monitor_args)

    # Work from the project root, so that every path it prints is relative to the tree
    designs = [shown(options.top_design, options.root), shown(options.part_design, options.root)]
    log = shown(options.compare, options.root)
    os.chdir(options.root)
    root = "."
    try:
        levels = {"bf_top": Level(root, "bf_top", designs[0]),
                  "bf_part": Level(root, "bf_part", designs[1])}
        windows, player = derive(root, levels["bf_top"], levels["bf_part"])
        if options.monitor_args:
            monitor_arguments(levels[options.monitor_args], windows)
            return 0
        if options.write:
            write(levels, windows)
        elif options.compare:
            if not compare(log, player, windows):
                progress("FAIL")
                return 1
            progress("PASS, the simulated times equal the derivation, and the partition's accesses bound the top's")
        elif options.check:
            if not check(levels, windows):
                progress("FAIL")
                return 1
            progress("PASS")
    except Failure as error:
        progress(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
