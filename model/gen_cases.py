#!/usr/bin/env python3
import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from maesteg_model import (ACCEPT_DELAY, ALL_PORTS, BIST_CYCLES, CHIP_ID, FE_MASK, IDLE_STUB, REVISION, Chip, RingOp,
                           Timebase, fe_word, frame_timing, groups_per_cycle, latency, passed_frame, parity,
                           pulse_timing)

COMMAND = "python3 model/gen_cases.py --out tests/cases"
BASE_PERIOD_NS = 8.695
BASE_SPACING = 64
BASE_ECHO_SLOTS = 130
PERIOD_NS, SPACING, ECHO_SLOTS = BASE_PERIOD_NS, BASE_SPACING, BASE_ECHO_SLOTS
REGISTER_NAMES = {
    0x00: "ID", 0x01: "CONTROL", 0x02: "STATUS", 0x03: "BIST_FAIL", 0x04: "BIST_PASS", 0x05: "FE_MASK",
    0x06: "REVISION",
    0x10: "ROWA_WINDOW", 0x11: "ROWA_GEOMETRY", 0x12: "ROWB_WINDOW", 0x13: "ROWB_GEOMETRY",
    0x14: "PT_LIMIT", 0x18: "TABLE_ADDR", 0x19: "TABLE_DATA", 0x1A: "ECC_MASK_LOW",
    0x1B: "ECC_MASK_HIGH", 0x20: "FE_CLUSTERS", 0x21: "FE_PARITY_ERRORS", 0x22: "FE_PARITY_PORTS",
    0x23: "BANK_CORRECTED", 0x24: "BANK_UNCORRECTABLE", 0x25: "SEEDS_SEARCHED",
    0x26: "SEEDS_DROPPED", 0x27: "STUBS_WRITTEN", 0x28: "STUBS_SENT", 0x29: "STUBS_DISCARDED",
    0x2A: "STUBS_DROPPED", 0x2B: "RING_PARITY_ERRORS",
}
COUNTER_READS = (0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28, 0x29, 0x2A)

(OP_SLOT, OP_IDLE, OP_WRITE, OP_READ, OP_RESET, OP_RRESET, OP_MARK, OP_FIGURE, OP_WAITRING, OP_TESTMODE,
 OP_TESTFRAME) = range(1, 12)


def window_register(start, width):
    return (width & 0xFF) << 8 | (start & 0xFF)


def geometry_register(offset, shift, zscale):
    return (zscale & 3) << 14 | (shift & 0x3F) << 8 | (offset & 0xFF)


class GenerationError(Exception):
    pass


class Segment:
    def __init__(self, case, crossings, base):
        self.case = case
        self.crossings = crossings
        self.base = base
        self.words = []
        self.ops = []
        self.marks = {}
        self.modes = {}
        self.test_spans = []
        self.test_frames = {}
        self.unchecked = None

    # traffic

    def ensure(self, length):
        while len(self.words) < length:
            self.words.append([0] * 6)

    def put(self, slot, port, word):
        if not 0 <= port < 6:
            raise GenerationError(f"{self.case.name}: no port {port} at slot {slot}")
        self.ensure(slot + 1)
        self.words[slot][port] = word

    def top(self, slot, strip, width=1, xparity=0, bad=False):
        if not 0 <= strip < 512:
            raise GenerationError(f"{self.case.name}: top strip {strip} at slot {slot}")
        self.put(slot, strip // 256, fe_word(strip % 256, width, xparity, bad))

    def seed(self, slot, row, strip, width=1, xparity=0, bad=False):
        if not 0 <= strip < 512:
            raise GenerationError(f"{self.case.name}: seed strip {strip} at slot {slot}")
        self.put(slot, 2 + 2 * row + strip // 256, fe_word(strip % 256, width, xparity, bad))

    def clear(self, first, last, ports=range(6)):
        for slot in range(max(first, 0), min(last + 1, len(self.words))):
            for port in ports:
                self.words[slot][port] = 0

    # ring

    def timing(self, slot, cycles=0, fall_ps=0):
        chip = self.case.chip_options
        return frame_timing(chip["timebase"], 3 * self.base, slot, chip["ring_margin"], cycles, fall_ps)

    def add_op(self, op):
        # A ring reset that cuts the echo of the frame before it may follow that frame within a spacing,
        # because the testbench drives it only once the frame has been sent.
        if self.ops and op.slot < self.ops[-1].slot + SPACING:
            previous = self.ops[-1]
            if op.kind != "rreset" or previous.kind == "rreset" or not previous.cut:
                raise GenerationError(f"{self.case.name}: ring operation at slot {op.slot} too close")
            timebase = self.case.chip_options["timebase"]
            sent = timebase.ring_time(self.timing(previous.slot)["start"] + 32) - timebase.ring // 2
            if self.timing(op.slot, op.cycles, op.fall_ps)["fall"] < sent:
                raise GenerationError(f"{self.case.name}: ring reset at slot {op.slot} falls before the frame "
                                      f"at slot {previous.slot} has been sent")
        # a ring reset cuts the echo of the frame before it only where that frame expects it
        if op.kind == "rreset" and self.ops and self.ops[-1].kind != "rreset" and not self.ops[-1].cut \
                and op.slot < self.ops[-1].slot + ECHO_SLOTS:
            raise GenerationError(f"{self.case.name}: ring reset at slot {op.slot} meets an echo")
        self.ops.append(op)
        self.ensure(op.slot + (ECHO_SLOTS if op.kind != "rreset" else 10))
        return op

    def write(self, slot, address, data, bad=False):
        return self.add_op(RingOp("write", slot, address, data & 0xFFFF, bad))

    # outputs go unchecked from a read with an rst_n pulse on, since the chip's slot grid restarts at its release
    def read(self, slot, address, mask=0xFFFF, bad=False, data=0, pulse=(0, 0)):
        if pulse[1] and (mask != 0xFFFF or bad or not -128 <= pulse[0] < 128 or not 0 < pulse[1] < 256):
            raise GenerationError(f"{self.case.name}: read at slot {slot} cannot carry an rst_n pulse")
        op = self.add_op(RingOp("read", slot, address, data, bad, mask=mask, pulse_edge=pulse[0], pulse=pulse[1]))
        if op.pulse and (self.unchecked is None or slot < self.unchecked):
            self.unchecked = slot
        return op

    def rreset(self, slot, cycles, fall_ps=0):
        return self.add_op(RingOp("rreset", slot, cycles=cycles, fall_ps=fall_ps))

    def configure(self, slot, registers):
        for address, data in registers:
            self.write(slot, address, data)
            slot += SPACING
        return slot

    def load_table(self, slot, row, index, values):
        self.write(slot, 0x18, row << 8 | index)
        slot += SPACING
        for value in values:
            self.write(slot, 0x19, value)
            slot += SPACING
        return slot

    def read_counters(self, slot, addresses=COUNTER_READS):
        for address in addresses:
            self.read(slot, address)
            slot += SPACING
        return slot

    # quiet windows around uncertain ring effects

    def quiet_seeds(self, low, high):
        for slot in range(len(self.words)):
            if 6 * slot + 8 <= high + 2 and 6 * slot + 3 + 40 >= low - 2:
                self.clear(slot, slot, range(2, 6))

    def quiet_tops(self, low, high):
        for slot in range(len(self.words)):
            if 6 * slot + 7 >= low - 2 and 6 * slot + 6 <= high + 2:
                self.clear(slot, slot, range(0, 2))

    # only the seeds that read the factor at row and index
    def quiet_factor(self, low, high, row, index):
        for slot in range(len(self.words)):
            if 6 * slot + 8 <= high + 2 and 6 * slot + 3 + 40 >= low - 2:
                for port in (2 + 2 * row, 3 + 2 * row):
                    word = self.words[slot][port]
                    if word >> 2 & 3 and (256 * (port % 2) + (word >> 4)) // 2 == index:
                        self.words[slot][port] = 0

    # changed ports of a mask write, in the slots whose capture edge may meet it
    def quiet_ports(self, low, high, ports):
        changed = [port for port in range(6) if ports >> port & 1]
        for slot in range(len(self.words)):
            if low - 2 <= 6 * slot + 3 <= high + 2:
                self.clear(slot, slot, changed)

    def quiet_all(self, low, high):
        for slot in range(len(self.words)):
            if 6 * slot <= high + 2 and 6 * slot + 3 + 48 >= low - 2:
                self.clear(slot, slot)

    # a reset that traffic runs into is left out, since its uncertain outputs are not checked
    def quiet_ring(self):
        mask = 0
        for op in self.ops:
            timing = self.timing(op.slot)
            if getattr(op, "through", False):
                continue
            if op.kind == "write" and op.address == FE_MASK:
                if not op.bad_parity:
                    self.quiet_ports(*timing["effect"], (op.data ^ mask) & ALL_PORTS)
                    mask = op.data & ALL_PORTS
            elif op.kind == "write" or op.address == 0x19:
                low, high = timing["port"] if op.kind == "read" else timing["effect"]
                self.quiet_seeds(low, high)

    def mark(self, slot, value):
        self.marks.setdefault(slot, []).append(value)

    # test_mode high for slots from first, in a quiet stretch, with no output checked from then on
    def test_mode(self, first, slots):
        self.modes[first] = 1
        self.modes[first + slots] = 0
        self.test_spans.append((first, slots))
        self.ensure(first + slots + 1)
        self.clear(first - 40, len(self.words))
        self.unchecked = first

    # a frame shifted through the ring on clk_core in test mode, from the boundary of slot on
    def test_frame(self, slot, frame):
        if not frame >> 27 & 15 or parity(frame):
            raise GenerationError(f"{self.case.name}: ring frame at slot {slot} would be executed or counted")
        if not any(first < slot and slot + 12 <= first + length for first, length in self.test_spans):
            raise GenerationError(f"{self.case.name}: ring frame at slot {slot} does not pass within test mode")
        if any(abs(slot - other) < 6 for other in self.test_frames):
            raise GenerationError(f"{self.case.name}: ring frame at slot {slot} meets another one")
        self.test_frames[slot] = frame

    # a ring reset that falls into the echo of op, on an echo bit that is 1, at least position bits into it
    def cut_echo(self, op, position, cycles=4):
        timebase = self.case.chip_options["timebase"]
        start = self.timing(op.slot)["start"]
        echo = 1 << 31 | 15 << 27 | int(op.kind == "write") << 26 | 1 << 25 | op.address << 17
        if op.kind == "write":
            echo |= op.data << 1
            echo |= bin(echo).count("1") & 1
        last = 31 if op.kind == "write" else 14
        slot = op.slot + SPACING
        while True:
            fall = self.timing(slot)["fall"]
            edge = (fall + timebase.ring // 2 - timebase.ring_phase) // timebase.ring - 1
            bit = edge - start - 31
            if bit > last:
                raise GenerationError(f"{self.case.name}: no ring reset cuts the echo of the frame at slot {op.slot}")
            if bit >= position and echo >> (31 - bit) & 1:
                op.cut = True
                return self.rreset(slot, cycles)
            slot += 1

    # A write from the first slot at or after slot whose request to the core rises at least 1 ns before a
    # core edge, cut by a ring reset half a core cycle after that edge. The synchronized request then lasts
    # one core cycle, in which the core takes the command, and acknowledge rises after it has fallen.
    def cut_handshake(self, slot, address, data, slots=80):
        timebase = self.case.chip_options["timebase"]
        while True:
            raised = timebase.ring_time(self.timing(slot)["start"] + 32)
            sampled = timebase.core_time(0, timebase.core_edge_at_or_after(0, raised))
            if sampled - raised >= 2000:
                break
            slot += 1
        op = self.write(slot, address, data)
        op.cut = True
        reset = slot
        while self.timing(reset)["fall"] < raised + timebase.ring // 2:
            reset += 1
        cycles = -(-6 * slots * timebase.core // timebase.ring)
        return self.rreset(reset, cycles, (sampled + timebase.core // 2 - raised) // 2)

    # first slot from which a frame starts on the fourth ring edge after the release of ring reset op or later
    def after_release(self, op):
        timebase = self.case.chip_options["timebase"]
        release = self.timing(op.slot)["fall"] + op.cycles * timebase.ring
        slot = op.slot + SPACING
        while timebase.ring_time(self.timing(slot)["start"]) < release + 7 * timebase.ring // 2:
            slot += 1
        return slot


class Case:
    def __init__(self, name, seed, **chip_options):
        self.name = name
        self.random = random.Random(seed)
        self.filler = random.Random(seed + 1000)
        self.segments = []
        self.figure = None
        self.chip_options = {"timebase": Timebase(PERIOD_NS), "ring_margin": 1, "bist_cycles": (BIST_CYCLES, BIST_CYCLES)}
        self.chip_options.update(chip_options)
        self.summary = {}

    def reset(self, crossings=4):
        if self.segments:
            last = self.segments[-1]
            base = last.base + 2 * len(last.words) + crossings
        else:
            base = crossings
        segment = Segment(self, crossings, base)
        self.segments.append(segment)
        return segment

    # model runs

    def simulate(self, mode):
        chip = Chip(timebase=self.chip_options["timebase"], ring_margin=self.chip_options["ring_margin"],
                    bist_cycles=self.chip_options["bist_cycles"])
        runs = []
        for segment in self.segments:
            ops = [RingOp(op.kind, op.slot, op.address, op.data, op.bad_parity, op.cycles, op.mask, op.cut,
                          op.fall_ps, op.pulse_edge, op.pulse) for op in segment.ops]
            runs.append(chip.run(segment.words, ops, segment.base, mode))
        return runs

    def allowed(self, segment, early_ops):
        ranges = []
        high_bist = self.chip_options["bist_cycles"][1]
        for op in early_ops:
            if op.kind == "rreset" or not op.executed:
                continue
            if op.kind == "write" or op.address == 0x19:
                first, last = op.effect[0] // 6 - 1, op.effect[1] // 6 + 8
                if op.kind == "write" and op.address == 0x01 and op.data & 0x07:
                    last += ACCEPT_DELAY + 2
                    if op.data & 0x04:
                        last += high_bist // 6 + 1
                ranges.append((first, last))
        return ranges

    # silent ports of a traffic slot carry empty words, which must change nothing
    def dress(self):
        for segment in self.segments:
            for words in segment.words:
                if not any(words):
                    continue
                for port, word in enumerate(words):
                    if word == 0:
                        words[port] = fe_word(self.filler.randrange(256), 0, self.filler.randrange(2))

    def build(self):
        self.dress()
        early_runs = self.simulate("early")
        late_runs = self.simulate("late")
        self.results = []
        for segment, early, late in zip(self.segments, early_runs, late_runs):
            ranges = self.allowed(segment, early.ops)
            checks = []
            for slot, (first, second) in enumerate(zip(early.outputs, late.outputs)):
                same = first == second
                if not same and not any(low <= slot <= high for low, high in ranges):
                    raise GenerationError(f"{self.name}: output slot {slot} differs outside any ring window "
                                          f"({first:05x} against {second:05x})")
                checks.append(same and (segment.unchecked is None or slot < segment.unchecked))
            for op_early, op_late in zip(early.ops, late.ops):
                if op_early.kind != "read" or not op_early.executed:
                    continue
                name = REGISTER_NAMES.get(op_early.address, hex(op_early.address))
                if not op_early.stable or not op_late.stable:
                    raise GenerationError(f"{self.name}: read of {name} at slot {op_early.slot} is not stable")
                if (op_early.result ^ op_late.result) & op_early.mask:
                    raise GenerationError(f"{self.name}: read of {name} at slot {op_early.slot} differs "
                                          f"({op_early.result:#x} against {op_late.result:#x})")
            self.results.append((early, checks))

    # records

    def records(self):
        lines = [f"// generated by {COMMAND}, do not edit"]

        def record(opcode, value, comment=None):
            text = f"{opcode << 120 | value:032x}"
            lines.append(text + (f"  // {comment}" if comment else ""))

        for segment, (run, checks) in zip(self.segments, self.results):
            record(OP_RESET, segment.crossings & 0xFFFF, f"rst_n low for {segment.crossings} crossings")
            emit_at = {}
            for op in run.ops:
                emit_at.setdefault(max(0, op.slot - 8), []).append(op)
            idle = None

            def flush():
                nonlocal idle
                if idle:
                    count, check = idle
                    record(OP_IDLE, check << 32 | count)
                idle = None

            for slot, words in enumerate(segment.words):
                for op in emit_at.get(slot, []):
                    flush()
                    self.ring_record(record, op)
                for value in segment.marks.get(slot, []):
                    flush()
                    record(OP_MARK, value, "measurement window " + ("opens" if value else "closes"))
                if slot in segment.modes:
                    flush()
                    value = segment.modes[slot]
                    record(OP_TESTMODE, value, "test_mode " + ("high" if value else "low"))
                if slot in segment.test_frames:
                    flush()
                    frame = segment.test_frames[slot]
                    record(OP_TESTFRAME, passed_frame(frame) << 32 | frame,
                           f"ring frame {frame:08x} on clk_core, leaving as {passed_frame(frame):08x}")
                expected = run.outputs[slot]
                check = int(checks[slot])
                if not any(words) and (expected == IDLE_STUB or not check):
                    if idle and idle[1] == check:
                        idle = (idle[0] + 1, check)
                    else:
                        flush()
                        idle = (1, check)
                    continue
                flush()
                value = 0
                for word in words:
                    value = value << 12 | word
                value |= expected << 72 | check << 92
                record(OP_SLOT, value)
            flush()
        record(OP_WAITRING, 1)
        if self.figure:
            record(OP_FIGURE, self.figure, "seeds_per_crossing" if self.figure == 1 else "latency_crossings")
        record(0, 0, "end")
        return "\n".join(lines) + "\n"

    def ring_record(self, record, op):
        name = REGISTER_NAMES.get(op.address, f"unmapped {op.address:#04x}")
        bad = " with bad parity" if op.bad_parity else ""
        if op.kind == "rreset":
            fall = f", falling {op.fall_ps / 1000:g} ns after a ring edge" if op.fall_ps else ""
            record(OP_RRESET, op.slot << 64 | op.fall_ps << 32 | op.cycles,
                   f"ring_rst_n low for {op.cycles} ring cycles{fall}")
        elif op.kind == "write":
            value = op.slot << 64 | int(op.cut) << 34 | int(op.bad_parity) << 33 | int(op.executed) << 32
            cut = ", echo cut" if op.cut else ""
            record(OP_WRITE, value | op.address << 16 | op.data, f"write {name} {op.data:#06x}{bad}{cut}")
        else:
            mask = op.mask if op.executed else 0
            data = op.result if op.executed else 0
            if op.in_reset:
                mask, data = 0xFFFF, op.data
            value = op.slot << 64 | int(op.cut) << 50 | int(op.bad_parity) << 49 | int(op.executed) << 48 | mask << 32
            value |= op.pulse << 112 | op.data << 96 | (op.pulse_edge & 0xFF) << 56 | int(op.either) << 51
            cut = ", echo cut" if op.cut else ""
            comment = f"read {name} = {data & mask:#06x}{bad}{cut}"
            if op.in_reset:
                comment = f"read {name} without ack = {op.data:#06x}"
            elif op.either:
                comment += f", or {op.data:#06x} without ack"
            if op.pulse:
                plural = "s" if op.pulse > 1 else ""
                comment += (f", rst_n low for {op.pulse} crossing{plural} "
                            f"from crossing edge {op.pulse_edge} after the address")
            record(OP_READ, value | op.address << 16 | data & mask, comment)

    def reads(self):
        found = []
        for run, _ in self.results:
            for op in run.ops:
                if op.kind == "read" and op.executed:
                    found.append((REGISTER_NAMES.get(op.address, hex(op.address)), op.result))
        return found


# traffic builders

def full_setup(segment, slot, windows, geometries, pt_limit, tables):
    registers = [(0x10, window_register(*windows[0])), (0x12, window_register(*windows[1]))]
    if geometries:
        registers += [(0x11, geometry_register(*geometries[0])), (0x13, geometry_register(*geometries[1]))]
    registers.append((0x14, pt_limit))
    slot = segment.configure(slot, registers)
    for row, index, values in tables:
        slot = segment.load_table(slot, row, index, values)
    return slot


# first slot whose searches can no longer meet the effect of a frame sent from slot
def after_ring(segment, slot):
    return segment.timing(slot)["effect"][1] // 6 + 2


# cases

def case_workload(groups):
    case = Case("workload", 101)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    width = 8 * groups - 7
    factors = [rng.randrange(1500, 3000) for _ in range(8)]
    slot = full_setup(segment, SPACING, [(-(width // 2), width)] * 2,
                      [(0, 8, 1), (-2, 12, 2)], 40000,
                      [(0, 126, factors[:4]), (1, 126, factors[4:])])
    first = after_ring(segment, slot - SPACING)
    length = 400
    segment.mark(first, 1)
    for slot in range(first, first + length):
        for port in range(2):
            strip = rng.randrange(236, 256) if port == 0 else rng.randrange(256, 276)
            segment.top(slot, strip, rng.randrange(1, 4), rng.randrange(2))
        for row in range(2):
            for port in range(2):
                strip = 256 * port + (rng.randrange(252, 256) if port == 0 else rng.randrange(0, 4))
                segment.seed(slot, row, strip, rng.randrange(1, 4), port)
    segment.mark(first + length + 8, 0)
    read_slot = first + length + 10
    segment.read_counters(read_slot, (0x25, 0x26, 0x20, 0x27, 0x28, 0x29, 0x2A))
    case.figure = 1
    case.window = (first, first + length)
    return case


# crossing parity of the rowa0, rowa1, rowb0 and rowb1 seeds, None for no seed
SEED_SPLITS = [
    (0, None, None, 1),
    (0, 1, 0, 1),
    (0, 0, 0, 1),
    (0, 0, 0, 0),
    (1, 0, 1, 1),
    (1, 1, 1, 1),
]


def case_latency(groups):
    case = Case("latency", 102)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    factors = [rng.randrange(1000, 4000) for _ in range(8)]
    # windows as wide as fit the search width, so no search takes a second cycle
    width = 8 * groups - 7
    slot = full_setup(segment, SPACING, [(-(width // 2), width), (64 - width // 2, width)], [(0, 6, 1), (-56, 6, 1)], 0xFFFF,
                      [(0, 126, factors[:4]), (1, 126, factors[4:])])
    first = after_ring(segment, slot - SPACING)
    count = 60
    segment.mark(first, 1)
    for index in range(count):
        slot = first + 4 * index
        # both top clusters in bank 7, one for each crossing of the slot
        segment.top(slot, 248 + rng.randrange(8), rng.randrange(1, 4), 0)
        segment.top(slot, 312 + rng.randrange(8), rng.randrange(1, 4), 1)
        # every split of up to four seeds over the two crossings of the slot
        split = SEED_SPLITS[index % len(SEED_SPLITS)]
        for (row, base), xparity in zip(((0, 252), (0, 256), (1, 252), (1, 256)), split):
            if xparity is not None:
                segment.seed(slot, row, base + rng.randrange(4), rng.randrange(1, 4), xparity)
    last = first + 4 * count
    segment.mark(last + 8, 0)
    segment.read_counters(last + 10, (0x25, 0x27, 0x28, 0x29))
    case.figure = 2
    case.window = (first, last)
    return case


# random words in slots first to last - 1, seeds only at strips whose factors are loaded
def fill(segment, rng, first, last, tops, seeds, top_rate=0.5, seed_rate=0.5, bad_rate=0.0):
    for slot in range(first, last):
        for port in range(2):
            strips = [strip for strip in tops if strip // 256 == port]
            if strips and rng.random() < top_rate:
                segment.top(slot, rng.choice(strips), rng.randrange(1, 4), rng.randrange(2),
                            rng.random() < bad_rate)
        for row in range(2):
            for port in range(2):
                strips = [strip for strip in seeds[row] if strip // 256 == port]
                if strips and rng.random() < seed_rate:
                    segment.seed(slot, row, rng.choice(strips), rng.randrange(1, 4), rng.randrange(2),
                                 rng.random() < bad_rate)


def strips(indices):
    return [2 * index + bit for index in indices for bit in (0, 1)]


# a cluster or seed with good parity on every port of slots first to last - 1
def flood(segment, rng, first, last, tops, seeds):
    fill(segment, rng, first, last, tops, seeds, 1.0, 1.0)


# six words that give stubs at zero bend wherever they are accepted
def bait(segment, slot):
    segment.clear(slot, slot)
    segment.top(slot, 250, 2, 1)
    segment.top(slot, 262, 1, 0)
    segment.seed(slot, 0, 250, 1, 1)
    segment.seed(slot, 0, 262, 3, 0)
    segment.seed(slot, 1, 254, 2, 1)
    segment.seed(slot, 1, 257, 1, 0)


# at most one match a slot, so that no stub waits long enough to be discarded
def trickle(segment, rng, first, last, near):
    for slot in range(first, last):
        xparity = rng.randrange(2)
        strip = rng.choice(near[0])
        segment.seed(slot, 0, strip, rng.randrange(1, 4), xparity)
        segment.top(slot, strip + rng.randrange(-6, 7), rng.randrange(1, 4), xparity)


# XING_RESET from slot for length slots, with traffic from first up to it. The last slots before it give
# four stubs each, so the FIFO holds the same backlog whichever slot the reset acts at.
def hold_crossing(segment, rng, first, slot, length, tops, near, revision=False):
    name = segment.case.name
    release = slot + length
    segment.write(slot, 0x01, 0x0002).through = True
    segment.read(slot + SPACING, 0x02)
    segment.write(slot + 2 * SPACING, 0x01, 0x000A)
    segment.read(slot + 3 * SPACING, 0x29)
    later = slot + 4 * SPACING
    if revision:
        segment.read(later, 0x06)
        later += SPACING
    if release - SPACING >= later:
        segment.read(release - SPACING, 0x29)
    segment.write(release, 0x01, 0x0000)
    segment.read(release + SPACING, 0x29)
    asserted = control_slots(segment, slot)
    released = control_slots(segment, release)
    low, high = segment.timing(slot + 2 * SPACING)["effect"]
    if low // 6 <= asserted[1] + 8 or high // 6 >= released[0]:
        raise GenerationError(f"{name}: counter clear at slot {slot + 2 * SPACING} outside the crossing reset")

    # traffic up to the reset, and none in the slots that may or may not be accepted after it
    backlog = asserted[0] - 16
    if backlog < first:
        raise GenerationError(f"{name}: no room for the backlog before slot {slot}")
    flood(segment, rng, first, backlog, tops, near)
    for index in range(backlog, asserted[1]):
        bait(segment, index)
    segment.clear(released[0], released[1] - 1)
    resume = segment.timing(release + SPACING)["sample"][1] // 6 + 1
    trickle(segment, rng, released[1], resume, near)
    fill(segment, rng, resume, resume + 60, tops, near, 0.9, 0.7)
    return (asserted[1], released[0]), resume + 60


def ring_frame(hop, write, address, data):
    frame = 1 << 31 | hop << 27 | write << 26 | address << 17 | data << 1
    return frame | parity(frame)


# earliest and latest slot boundary at which a control bit written from slot acts
def control_slots(segment, slot):
    low, high = segment.timing(slot)["effect"]
    return -(-low // 6), -(-high // 6)


def case_reset_chip(groups):
    case = Case("reset_chip", 103)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    # clusters that a bank left uncleared would show to the same crossings after the next release,
    # and the reset comes before the scrubber reaches their row
    stale = range(ACCEPT_DELAY + 2, ACCEPT_DELAY + 30)
    for slot in stale:
        segment.top(slot, 256 + slot % 2, 1 + slot % 3, slot % 2)
    segment.ensure(125)

    near = {0: strips([127, 128]), 1: strips([127, 128])}
    tops = list(range(236, 276))
    factors = [rng.randrange(500, 3000) for _ in range(4)]
    for crossings, tables in ((5, True), (6, False)):
        segment = case.reset(crossings)
        slot = full_setup(segment, 1, [(-12, 25), (-12, 25)], None, 30000,
                          [(0, 127, factors[:2]), (1, 127, factors[2:])] if tables else [])
        loaded = after_ring(segment, slot - SPACING)
        length = loaded + 150
        # ignored until the acceptance delay has passed, parity errors included
        fill(segment, rng, 0, ACCEPT_DELAY, tops, near, 1.0, 1.0, 0.3)
        for slot in range(ACCEPT_DELAY, length):
            if slot in stale:
                segment.seed(slot, 0, 256 + slot % 2, 1, slot % 2)
            elif slot >= loaded or not tables:
                fill(segment, rng, slot, slot + 1, tops, near, 0.9, 0.5)
        # the first accepted slot, a match at zero bend that needs no factor, after two that must be ignored
        bait(segment, ACCEPT_DELAY - 2)
        bait(segment, ACCEPT_DELAY - 1)
        segment.clear(ACCEPT_DELAY, ACCEPT_DELAY)
        segment.top(ACCEPT_DELAY, 255, 2, 1)
        segment.seed(ACCEPT_DELAY, 0, 255, 1, 1)
        segment.quiet_ring()
    end = len(segment.words)
    segment.read_counters(end, (0x20, 0x21, 0x25, 0x27, 0x28, 0x02))

    # rst_n pulses inside reads
    pulse_segment(case, random.Random(115))
    return case


# The first slot from slot on, and the crossing edge after the address, at which the first low sample of an
# rst_n pulse falls the given number of whole ring cycles after the edge that samples the frame's last
# address bit, in the given quarter of the next ring cycle.
def pulse_slot(segment, slot, cycles, quarter):
    timebase = segment.case.chip_options["timebase"]
    crossing = 3 * timebase.core
    for candidate in range(slot, slot + SPACING):
        timing = pulse_timing(timebase, 3 * segment.base, candidate, 0, 1)
        delay = timing["first"] - timing["address"]
        for edge in range(-(-4 * timebase.ring // crossing)):
            if (delay + edge * crossing) // (timebase.ring // 4) == 4 * cycles + quarter:
                return candidate, edge
    raise GenerationError(f"{segment.case.name}: no slot for an rst_n pulse {cycles} ring cycles after the address")


# The first slot from slot on, and the crossing edge after the address at which an rst_n pulse of the given
# length starts, so that the read's hand-over is the given ring edge after the release. The release keeps
# 30 ns from every ring edge, so the count of ring edges is exact.
def release_slot(segment, slot, crossings, edge):
    timebase = segment.case.chip_options["timebase"]
    margin = 30 * 2000
    crossing = 3 * timebase.core
    for candidate in range(slot, slot + SPACING):
        start = timebase.ring_time(segment.timing(candidate)["start"])
        timing = pulse_timing(timebase, 3 * segment.base, candidate, 0, crossings)
        for offset in range(-1, -128, -1):
            if timing["first"] + offset * crossing <= start:
                break
            release = timing["release"] + offset * crossing
            after = timebase.ring_edge_at_or_after(release)
            if timebase.ring_time(after) - release >= margin and release - timebase.ring_time(after - 1) >= margin \
                    and timebase.ring_time(after + edge - 1) == timing["address"] + timebase.ring:
                return candidate, offset
    raise GenerationError(f"{segment.case.name}: no slot for an rst_n pulse released {edge} ring edges before "
                          "the hand-over")


# own data that differs from 0x0000 and from both values
def own_data(rng):
    data = 0
    while data in (0, CHIP_ID, REVISION):
        data = rng.randrange(0x10000)
    return data


# Reads of ID and REVISION, each with a pulse on rst_n between its address and its parity bit. Every start
# of 0 to 3 ring cycles meets every length, at a phase that turns through the four quarters of a ring cycle.
# Then pulses before the address whose release puts the read's hand-over at the last ring edge that sees
# the chip in reset or at the first one after it.
def pulse_segment(case, rng):
    segment = case.reset()
    lengths = (1, 2, 3, 5, 8, 13, 21, 30)
    slot = 1
    for row, crossings in enumerate(lengths):
        for cycles in range(4):
            slot, edge = pulse_slot(segment, slot, cycles, (cycles + row) % 4)
            address = (0x00, 0x06)[(cycles + row // 4) % 2]
            segment.read(slot, address, data=own_data(rng), pulse=(edge, crossings))
            slot += SPACING
    for crossings in (1, 5, 21):
        for edge in (3, 4):
            for address in (0x00, 0x06):
                slot, offset = release_slot(segment, slot, crossings, edge)
                segment.read(slot, address, data=own_data(rng), pulse=(offset, crossings))
                slot += SPACING


# a slot and a length for ring_rst_n so that it rises just before the ring edge that samples the start bit
# of a frame sent a spacing later
def ring_reset_before(segment, slot):
    timebase = segment.case.chip_options["timebase"]
    margin = 30 * 2000
    while True:
        begin = timebase.core_time(3 * segment.base, 6 * slot)
        later = timebase.core_time(3 * segment.base, 6 * (slot + SPACING))
        fall = segment.timing(slot)["fall"]
        start = timebase.ring_time(segment.timing(slot + SPACING)["start"])
        if margin <= fall - begin <= timebase.ring - margin and margin <= start - later <= timebase.ring - margin:
            # the first start bit after the release comes at the fourth ring edge, past the reset synchronizer
            return slot, (start - timebase.ring // 2 - fall) // timebase.ring - 3
        slot += 1


def setup_common(case, segment, indices=(127, 128), windows=((-12, 25), (-12, 25)), geometries=None,
                 pt_limit=30000, start=None, rng=None):
    rng = rng or case.random
    tables = [(row, indices[0], [rng.randrange(500, 3000) for _ in indices]) for row in range(2)]
    slot = full_setup(segment, start or SPACING, list(windows), geometries, pt_limit, tables)
    return slot - SPACING, {0: strips(indices), 1: strips(indices)}


def case_reset_domains(groups):
    case = Case("reset_domains", 104)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment, geometries=[(0, 4, 0), (2, 8, 1)])
    tops = list(range(236, 276))
    first = after_ring(segment, last)
    fill(segment, rng, first, first + 80, tops, near, 0.9, 0.7)

    # core domain alone, with traffic up to the reset and the counters cleared before acceptance,
    # since the slot at which the reset acts is not exact
    slot = first + 90
    release = slot + 3 * SPACING
    segment.write(slot, 0x01, 0x0001).through = True
    segment.read(slot + SPACING, 0x02)
    segment.read(slot + 2 * SPACING, 0x06)
    # at 7.692 ns a clear sent a frame after the release can reach the core after the acceptance delay,
    # so there the counters are cleared while the core is still held
    if control_slots(segment, release + SPACING)[1] >= control_slots(segment, release)[0] + ACCEPT_DELAY:
        segment.write(release, 0x01, 0x0009)
        release += SPACING
        segment.write(release, 0x01, 0x0000)
    else:
        segment.write(release, 0x01, 0x0000)
        segment.write(release + SPACING, 0x01, 0x0008)
    asserted = control_slots(segment, slot)
    released = control_slots(segment, release)
    flood(segment, rng, first + 80, asserted[1], tops, near)
    held = [(asserted[1], released[0] + ACCEPT_DELAY)]
    accepted = released[1] + ACCEPT_DELAY
    fill(segment, rng, accepted, accepted + 60, tops, near, 0.9, 0.7)
    segment.top(accepted, 250, 2, 0)
    segment.seed(accepted, 0, 254, 1, 0)
    segment.clear(released[0] + ACCEPT_DELAY, accepted - 1)

    # crossing domain alone
    slot = accepted + 70
    segment.write(slot, 0x01, 0x0002)
    segment.read(slot + SPACING, 0x02)
    segment.write(slot + 2 * SPACING, 0x01, 0x0000)
    segment.read(slot + 3 * SPACING, 0x01)
    asserted = control_slots(segment, slot)
    released = control_slots(segment, slot + 2 * SPACING)
    held.append((asserted[1], released[0]))
    fill(segment, rng, released[1], released[1] + 120, tops, near, 0.9, 0.7)
    segment.top(released[1], 300, 3, 1)
    segment.seed(released[1], 1, 257, 2, 1)
    segment.quiet_all(*segment.timing(slot)["effect"])
    segment.clear(released[0], released[1] - 1)

    # ring domain alone, with traffic running through it
    slot = slot + 4 * SPACING
    segment.write(slot, 0x14, 0x0000, bad=True)
    segment.read(slot + SPACING, 0x2B)
    reset_slot, cycles = ring_reset_before(segment, slot + SPACING + ECHO_SLOTS)
    segment.rreset(reset_slot, cycles)
    segment.read(reset_slot + SPACING, 0x2B)
    segment.read(reset_slot + 2 * SPACING, 0x14)

    # ring resets in the echo of a write, which has taken effect by then, and of a read
    write = segment.write(reset_slot + 3 * SPACING, 0x1B, 0xFFFF)
    cut = segment.cut_echo(write, 12)
    segment.read(cut.slot + SPACING, 0x1B)
    read = segment.read(cut.slot + 2 * SPACING, 0x00)
    cut = segment.cut_echo(read, 1)
    segment.read(cut.slot + SPACING, 0x00)
    segment.read(cut.slot + 2 * SPACING, 0x06)
    fill(segment, rng, released[1] + 120, cut.slot + 3 * SPACING, tops, near, 0.9, 0.7)

    # crossing domain again, with stubs waiting in the FIFO and the counters cleared while it is held
    slot = cut.slot + 3 * SPACING
    hold, resume = hold_crossing(segment, rng, slot, slot, 4 * SPACING, tops, near)
    held.append(hold)

    # the ages of the backlog lie just past 512 slots at the release, within the limit modulo 512
    slot = resume + 30
    hold, resume = hold_crossing(segment, rng, resume, slot, 515, tops, near, revision=True)
    held.append(hold)
    segment.quiet_ring()

    # words while a domain is held are never accepted, whatever the ring does
    for low, high in held:
        flood(segment, rng, low, high, tops, near)
    end = resume + 10
    segment.ensure(end)
    segment.read_counters(end, (0x20, 0x21, 0x25, 0x26, 0x27, 0x28, 0x29, 0x02))

    # ring reset inside a write's handshake with the core
    ring_handshake_segment(case, groups, random.Random(114))
    return case


# arms the bank error injection from slot after writing the masks, and places the target cluster
def inject(segment, slot, masks, target):
    for address, value in masks:
        segment.write(slot, address, value)
        slot += SPACING
    segment.write(slot, 0x01, 0x0010)
    low, high = segment.timing(slot)["effect"]
    hit = high // 6 + 2
    segment.clear(low // 6 - 2, hit + 2, range(0, 2))
    top, seeds = target
    segment.clear(hit, hit)
    segment.top(hit, top, 2, 0)
    for row, strip in seeds:
        segment.seed(hit, row, strip, 1, 0)
    return slot + SPACING


def case_errors(groups):
    case = Case("errors", 105)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment)
    tops = list(range(236, 276))
    first = after_ring(segment, last)

    # front-end parity errors on every port, empty words with either parity
    fill(segment, rng, first, first + 1400, tops, near, 0.7, 0.5)
    for port in range(6):
        for repeat in range(2):
            slot = first + 4 + 6 * port + 3 * repeat
            word = segment.words[slot][port] or fe_word(rng.randrange(256), rng.randrange(1, 4), 0)
            segment.put(slot, port, word ^ 1 << rng.randrange(12))
    for slot in range(first + 50, first + 60):
        port = rng.randrange(6)
        segment.put(slot, port, fe_word(rng.randrange(1, 256), 0, rng.randrange(2), slot % 2 == 0))

    # bank errors: data bit, check bit, two bits, overall parity with a data bit, overall parity alone,
    # then single errors in the first and the last group of a window
    slot = first + 80
    targets = [(252, [(0, 254), (1, 255)]), (262, [(0, 257)]), (249, [(0, 254), (1, 254)]),
               (258, [(0, 256), (1, 257)]), (250, [(0, 255)]), (246, [(0, 255), (1, 256)]),
               (267, [(1, 256)]), (244, [(1, 254)])]
    sequences = [[(0x1A, 0x0004)], [(0x1A, 0x0001)], [(0x1A, 0x0005)], [(0x1A, 0x0004), (0x1B, 0x8000)],
                 [(0x1A, 0x0000)], [(0x1A, 0x0010), (0x1B, 0x0000)], [(0x1A, 0x0040)], [(0x1A, 0x0002)]]
    for masks, target in zip(sequences, targets):
        slot = inject(segment, slot, masks, target)
    segment.read(slot, 0x01)
    segment.read(slot + SPACING, 0x1B)

    # ring frames with bad parity, which leave the registers alone
    slot += 2 * SPACING
    segment.write(slot, 0x14, 0x0000, bad=True)
    segment.read(slot + SPACING, 0x00, bad=True)
    segment.read(slot + 2 * SPACING, 0x14)
    segment.quiet_ring()
    end = first + 1410
    segment.ensure(end)
    segment.read_counters(max(end, slot + 3 * SPACING), (0x20, 0x21, 0x22, 0x23, 0x24, 0x2B, 0x27))
    return case


def case_config(groups):
    case = Case("config", 106)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)

    # ID and REVISION, as software reads them after power-up
    segment.read(SPACING, 0x00)
    segment.read(2 * SPACING, 0x06)
    last, near = setup_common(case, segment, geometries=[(0, 8, 1), (0, 8, 1)], start=3 * SPACING)
    tops = list(range(224, 290))
    first = after_ring(segment, last)
    slot = first + 20
    changes = [
        (0x10, window_register(-30, 20)), (0x11, geometry_register(-8, 20, 3)), (0x14, 5000),
        (0x12, window_register(0, 0)), (0x13, geometry_register(10, 63, 0)), (0x12, window_register(5, 40)),
        (0x10, window_register(-20, 41)), (0x11, geometry_register(6, 2, 2)),
        (0x18, 0x017F), (0x19, 0x0123), (0x1A, 0x0000),
    ]
    for address, value in changes:
        segment.write(slot, address, value)
        slot += SPACING
    segment.read(slot, 0x18)
    segment.read(slot + SPACING, 0x19)
    slot += 2 * SPACING

    # consecutive factors of both rows, as loaded
    for address in (0x017F, 0x007F, 0x0080):
        segment.write(slot, 0x18, address)
        segment.read(slot + SPACING, 0x19)
        slot += 2 * SPACING

    # unmapped addresses and a read-only register
    for kind, address, value in (("write", 0x30, 0xBEEF), ("read", 0x30, 0), ("read", 0x06, 0),
                                 ("read", 0xFF, 0), ("write", 0x00, 0x1234), ("read", 0x00, 0)):
        if kind == "write":
            segment.write(slot, address, value)
        else:
            segment.read(slot, address)
        slot += SPACING
    for address in (0x10, 0x11, 0x12, 0x13, 0x14):
        segment.read(slot, address)
        slot += SPACING
    segment.write(slot, 0x14, 0xFFFF)
    slot += SPACING
    fill(segment, rng, first, slot + 40, tops, near, 0.8, 0.6)
    segment.quiet_ring()

    # counter clear in a quiet stretch, then traffic counted from zero
    clear = slot + 60
    segment.write(clear, 0x01, 0x0008)
    segment.quiet_all(*segment.timing(clear)["effect"])
    restart = control_slots(segment, clear)[1] + 2
    fill(segment, rng, restart, restart + 80, tops, near, 0.8, 0.6)
    segment.ensure(restart + 90)
    slot = segment.read_counters(max(restart + 90, clear + SPACING), (0x20, 0x25, 0x27, 0x28, 0x29, 0x2B))

    # the first unmapped address past REVISION, and a write to REVISION
    segment.read(slot, 0x07)
    segment.write(slot + SPACING, 0x06, 0xD1FF)
    segment.read(slot + 2 * SPACING, 0x06)
    slot += 3 * SPACING

    # Test mode in a quiet stretch keeps the configuration, which only rst_n resets. The ring shifts on
    # clk_core meanwhile, and its frames are addressed to later chips, so the chip passes them on.
    slot += ECHO_SLOTS
    segment.test_mode(slot, 20)
    segment.test_frame(slot + 1, ring_frame(1, 0, 0x14, 0xA55A))
    segment.test_frame(slot + 7, ring_frame(4, 1, 0x14, 0x0F0F))
    segment.read(slot + 40, 0x14)
    segment.read(slot + 40 + SPACING, 0x13)
    segment.read(slot + 40 + 2 * SPACING, 0x00)
    segment.read(slot + 40 + 3 * SPACING, 0x06)
    return case


# earliest and latest slot boundary from which a self-test started from slot holds the core
def bist_slots(segment, slot):
    low, high = segment.timing(slot)["effect"]
    return -(-(low + 2) // 6), -(-(high + 2) // 6)


# earliest and latest slot at which the core leaves the reset of a self-test that holds it from held
def bist_release(segment, held):
    cycles = segment.case.chip_options["bist_cycles"]
    return held[0] + cycles[0] // 6 + 1, held[1] + cycles[1] // 6 + 1


# last slot whose read is sampled wholly before core edge, and first whose read is sampled wholly after it
def read_before(segment, edge):
    slot = edge // 6
    while segment.timing(slot)["sample"][1] >= edge - 2:
        slot -= 1
    return slot


def read_after(segment, edge):
    slot = edge // 6 - 60
    while segment.timing(slot)["sample"][0] <= edge + 2:
        slot += 1
    return slot


# starts a self-test from slot and reads STATUS just before and just after its end
def self_test(segment, slot, quiet=True):
    op = segment.write(slot, 0x01, 0x0004)
    op.through = not quiet
    if quiet:
        segment.quiet_all(*segment.timing(slot)["effect"])
    held = bist_slots(segment, slot)
    cycles = segment.case.chip_options["bist_cycles"]
    busy = read_before(segment, 6 * held[0] + cycles[0])
    done = max(read_after(segment, 6 * held[1] + cycles[1]), busy + SPACING)
    return held, busy, done


def case_bist(groups):
    case = Case("bist", 107)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment)
    tops = list(range(236, 276))
    first = after_ring(segment, last)

    # first test, with traffic up to it and the counters cleared while it runs,
    # since the slot at which it acts is not exact
    start = first + 70
    held, busy, done = self_test(segment, start, quiet=False)
    fill(segment, rng, first, held[1] + 100, tops, near, 0.9, 0.7, 0.05)
    flood(segment, rng, held[0] - 30, held[0], tops, near)
    flooded = [(held[1], bist_release(segment, held)[0] + ACCEPT_DELAY)]

    # table access while the test runs: TABLE_DATA writes advance the index and write nothing,
    # and the results read 0 until the end
    slot = start + SPACING
    segment.read(slot, 0x02)
    for address, value in ((0x01, 0x0008), (0x18, 0x0105), (0x19, 0x1111), (0x19, 0x2222), (0x1B, 0x00C3)):
        slot += SPACING
        segment.write(slot, address, value)
    segment.read(slot + SPACING, 0x18)
    segment.read(slot + 2 * SPACING, 0x19)
    segment.read(slot + 3 * SPACING, 0x04)
    segment.read(slot + 4 * SPACING, 0x03)
    segment.read(slot + 5 * SPACING, 0x06)
    segment.read(busy, 0x02)
    segment.read(done, 0x02)
    segment.read(done + SPACING, 0x04)
    segment.read(done + 2 * SPACING, 0x03)

    # the first slot that is certainly accepted gives stubs with the zero factors the test leaves
    accepted = bist_release(segment, held)[1] + ACCEPT_DELAY
    bait(segment, accepted)
    slot = max(accepted + 2, done + 3 * SPACING)
    for address in (0x02, 0x04, 0x03, 0x19, 0x06):
        segment.read(slot, address)
        slot += SPACING

    # a core reset keeps the results
    segment.write(slot, 0x01, 0x0001)
    segment.write(slot + SPACING, 0x01, 0x0000)
    slot = max(slot + 2 * SPACING, control_slots(segment, slot + SPACING)[1] + ACCEPT_DELAY + 2)
    for address in (0x02, 0x04, 0x03):
        segment.read(slot, address)
        slot += SPACING

    # the self-test leaves the tables at zero, and each is read back after its reload
    factors = [rng.randrange(500, 3000) for _ in range(4)]
    for row in range(2):
        slot = segment.load_table(slot, row, 127, factors[2 * row:2 * row + 2])
        segment.write(slot, 0x18, row << 8 | 128)
        segment.read(slot + SPACING, 0x19)
        slot += 2 * SPACING
    resume = after_ring(segment, slot - SPACING)
    fill(segment, rng, resume, resume + 100, tops, near, 0.9, 0.6)
    segment.ensure(resume + 110)
    slot = segment.read_counters(resume + 110, (0x20, 0x25, 0x27, 0x28, 0x29, 0x02))

    # a second test clears BIST_DONE at its start
    start = slot + SPACING
    held, busy, done = self_test(segment, start)
    flooded.append((held[1], bist_release(segment, held)[0] + ACCEPT_DELAY))
    segment.read(start + SPACING, 0x02)
    segment.read(busy, 0x02)
    segment.read(done, 0x04)
    segment.quiet_ring()
    for low, high in flooded:
        flood(segment, rng, low, high, tops, near)

    # rst_n clears the results
    segment = case.reset(6)
    segment.read(1, 0x02)
    segment.read(1 + SPACING, 0x04)
    segment.read(1 + 2 * SPACING, 0x06)
    return case


def case_edges(groups):
    case = Case("edges", 108)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    factors = [rng.randrange(300, 2000) for _ in range(6)]
    slot = full_setup(segment, SPACING, [(-16, 33), (-16, 33)], [(0, 16, 2), (0, 16, 2)], 60000, [])
    for row in range(2):
        slot = segment.load_table(slot, row, 254, factors[:4])
        slot = segment.load_table(slot, row, 127, factors[4:])
    low_edge = strips([0, 1])
    high_edge = strips([254, 255])
    middle = strips([127, 128])
    tops = list(range(0, 24)) + list(range(240, 272)) + list(range(488, 512))
    first = after_ring(segment, slot - SPACING)

    # seeds at both ends of both rows, the same strips in both rows at equal magnitude
    for slot in range(first, first + 200):
        fill(segment, rng, slot, slot + 1, tops, {0: [], 1: []}, 0.9, 0)
        for xparity in (0, 1):
            if rng.random() < 0.7:
                strip = rng.choice(low_edge + high_edge + middle)
                segment.seed(slot, 0, strip, rng.randrange(1, 4), xparity)
                segment.seed(slot, 1, strip, rng.randrange(1, 4), xparity)
        if slot % 4 == 0:
            other = (slot + 1) % 2
            segment.seed(slot, 0, rng.choice(low_edge), 1, other)
            segment.seed(slot, 0, rng.choice(high_edge), 1, other)
    segment.clear(first + 196, first + 200)

    # ties on the top strip, then windows of several cycles
    slot = first + 200
    segment.write(slot, 0x11, geometry_register(0, 0, 0))
    segment.write(slot + SPACING, 0x12, window_register(-40, 80))
    segment.write(slot + 2 * SPACING, 0x10, window_register(-60, 120))
    start = after_ring(segment, slot)
    for slot in range(start, start + 300):
        phase = (slot - start) % 3
        if phase == 0:
            offset = rng.randrange(1, 3)
            segment.top(slot, 255 - offset, 1, 0)
            segment.top(slot, 255 + offset, 1, 0)
            segment.seed(slot, 0, 255, 1, 0)
            segment.seed(slot, 1, rng.choice(middle), 1, 1)
        else:
            fill(segment, rng, slot, slot + 1, tops, {0: low_edge + high_edge + middle,
                                                      1: low_edge + high_edge + middle}, 0.9, 0.4)
    segment.quiet_ring()
    end = start + 310
    segment.ensure(end)
    segment.read_counters(end, (0x25, 0x26, 0x27, 0x28, 0x29))

    # bends over the whole reachable range
    bend_segment(case, random.Random(116))
    return case


# Bends of up to 508 half-strips, with one candidate in every fourth crossing. A factor of 2**(14 - j) - 1
# gives the bend magnitude u * 2**j the code 2u - 1, so a lost or added partial product from bit j up
# changes the code or fails the pT test. Row A takes bends from -126 to 128 and then, with the offset at
# -128, from 2 to 256. Row B, with the offset at 127, takes -127 to -381 and then, with the window moved,
# -254 to -508, which needs the factors of bits 5 to 8 alone.
def bend_segment(case, rng):
    segment = case.reset()
    segment.rreset(0, 4)
    factors = [2 ** (14 - bit) - 1 for bit in range(9)]
    table_start = {0: 100, 1: 40}
    lowest_bit = {0: 0, 1: 5}
    windows = [[(-128, 255), (0, 255)], [(-128, 255), (127, 255)]]
    offsets = [[0, 127], [-128, 127]]
    tables = [(row, table_start[row], factors[lowest_bit[row]:]) for row in range(2)]
    slot = full_setup(segment, SPACING, windows[0], [(0, 0, 0), (127, 0, 0)], 0xFFFF, tables)

    # four multiples of each bit's power and four random sizes
    phases = [[], []]
    for bit, factor in enumerate(factors):
        largest = min(508, 0xFFFF // factor)
        sizes = [size << bit for size in range(1, 5) if size << bit <= 508]
        sizes += [rng.randrange(1, largest + 1) for _ in range(4)]
        for size in sizes:
            bend = size if size <= 256 and rng.randrange(2) else -size
            if -126 <= bend <= 128:
                phases[0].append((0, bit, bend))
            elif bend > 0:
                phases[1].append((0, bit, bend))
            elif bend >= -381:
                phases[0].append((1, bit, bend))
            else:
                phases[1].append((1, bit, bend))

    start = after_ring(segment, slot - SPACING)
    for phase, candidates in enumerate(phases):
        if phase:
            segment.write(start, 0x11, geometry_register(offsets[1][0], 0, 0))
            segment.write(start + SPACING, 0x12, window_register(*windows[1][1]))
            start = after_ring(segment, start + SPACING)
        rng.shuffle(candidates)
        for number, (row, bit, bend) in enumerate(candidates):
            slot = start + 2 * number
            seed = 2 * (table_start[row] + bit - lowest_bit[row]) + rng.randrange(2)
            top = seed - bend - offsets[phase][row]
            low = max(seed + windows[phase][row][0], 0)
            high = min(seed + sum(windows[phase][row]) - 1, 511)
            if not low <= top <= high:
                raise GenerationError(f"{case.name}: bend {bend} of row {row} outside the window")
            xparity = rng.randrange(2)
            segment.top(slot, top, rng.randrange(1, 4), xparity)
            segment.seed(slot, row, seed, 1, xparity)
        start += 2 * len(candidates) + 12
    segment.quiet_ring()
    segment.ensure(start)
    segment.read_counters(start, (0x25, 0x26, 0x27, 0x28, 0x29))


def case_overload(groups):
    case = Case("overload", 109)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    width = 8 * groups - 7
    last, near = setup_common(case, segment, windows=((-16, width), (-16, width)), pt_limit=0xFFFF)
    tops = list(range(236, 276))
    first = after_ring(segment, last)

    # four stubs a slot against one sent
    for slot in range(first, first + 120):
        segment.top(slot, rng.randrange(244, 256), 1, 0)
        segment.top(slot, rng.randrange(256, 268), 1, 1)
        segment.seed(slot, 0, rng.choice(near[0][:2]), 1, 0)
        segment.seed(slot, 1, rng.choice(near[1][:2]), 1, 0)
        segment.seed(slot, 0, rng.choice(near[0][2:]), 1, 1)
        segment.seed(slot, 1, rng.choice(near[1][2:]), 1, 1)

    # windows wider than one cycle, so that seeds wait, grow old and fill the queue
    slot = first + 130
    segment.write(slot, 0x10, window_register(-24, 8 * groups + 9))
    segment.write(slot + SPACING, 0x12, window_register(-32, 16 * groups + 1))
    start = after_ring(segment, slot + SPACING)
    fill(segment, rng, start, start + 150, tops, near, 1.0, 1.0)
    segment.quiet_ring()
    end = start + 160
    segment.ensure(end)
    segment.read_counters(end, (0x25, 0x26, 0x27, 0x28, 0x29, 0x2A))

    # bursts that fill the best-two write queue
    burst_segment(case, groups, random.Random(113))
    return case


# one seed and both top clusters in a crossing, a search of one cycle that gives two stubs
def pair(segment, rng, slot, xparity):
    strip = rng.choice((254, 255, 256, 257))
    segment.top(slot, rng.randrange(max(strip - 12, 244), 256), rng.randrange(1, 4), xparity)
    segment.top(slot, rng.randrange(256, min(strip + 12, 268) + 1), rng.randrange(1, 4), xparity)
    segment.seed(slot, 0, strip, rng.randrange(1, 4), xparity)


# Each added segment draws from a generator of its own, so that its traffic does not depend on the
# segments before it.
def burst_segment(case, groups, rng):
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment, windows=((-12, 8 * groups - 7), (-128, 255)), pt_limit=0xFFFF,
                              rng=rng)
    first = after_ring(segment, last)

    # The row B searches of a lead slot and a slow slot hold back the one-cycle searches of the next four
    # slots until the first of them is about to expire, so that those four start in consecutive cycles
    # just after the slow slot closes with three stubs.
    for index in range(8):
        slot = first + 24 * index
        segment.top(slot, rng.randrange(244, 256), 1, index % 2)
        segment.seed(slot, 1, rng.choice(near[1][:2]), 1, index % 2)

        slot += 1
        odd = rng.randrange(2)
        segment.top(slot, rng.randrange(244, 256), rng.randrange(1, 4), odd)
        segment.top(slot, rng.randrange(256, 268), rng.randrange(1, 4), 1 - odd)
        for row in range(2):
            segment.seed(slot, row, rng.choice(near[row][:2]), rng.randrange(1, 4), odd)
            segment.seed(slot, row, rng.choice(near[row][2:]), rng.randrange(1, 4), 1 - odd)

        for slot in range(slot + 1, slot + 7):
            pair(segment, rng, slot, rng.randrange(2))

    segment.ensure(first + 24 * 8 + 10)
    segment.read_counters(first + 24 * 8 + 10, (0x25, 0x26, 0x27, 0x28, 0x29, 0x2A))


def case_wrap(groups):
    case = Case("wrap", 110)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment, windows=((-16, 33), (-20, 8 * groups + 9)), pt_limit=60000)
    first = after_ring(segment, last)
    # two groups written only at the start, then searched again 1,024 crossings later
    unhit = [29, 34]
    busy = [strip for strip in range(228, 284) if strip // 8 not in unhit]
    for slot in range(first, first + 12):
        segment.top(slot, 8 * unhit[0] + rng.randrange(8), 2, slot % 2)
        segment.top(slot, 8 * unhit[1] + rng.randrange(8), 2, (slot + 1) % 2)
        segment.seed(slot, 0, rng.choice(near[0]), 1, slot % 2)
        segment.seed(slot, 1, rng.choice(near[1]), 1, (slot + 1) % 2)
    fill(segment, rng, first + 12, first + 540, busy, near, 0.9, 0.7)
    for slot in range(first + 512, first + 524):
        segment.clear(slot, slot, range(0, 2))
    segment.quiet_ring()
    end = first + 550
    segment.ensure(end)
    segment.read_counters(end, (0x20, 0x25, 0x26, 0x27, 0x28, 0x29))
    return case


def case_random(groups):
    case = Case("random", 111)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    indices = (126, 127, 128, 129)
    last, near = setup_common(case, segment, indices=indices, windows=((-14, 29), (-18, 37)),
                              geometries=[(3, 10, 1), (-5, 20, 2)], pt_limit=45000)
    tops = list(range(200, 312))
    first = after_ring(segment, last)
    fill(segment, rng, first, first + 1500, tops, near, 0.6, 0.5, 0.02)
    for slot in range(first, first + 1500, 7):
        segment.put(slot, rng.randrange(6), fe_word(rng.randrange(256), 0, rng.randrange(2)))
    segment.write(first + 200, 0x14, 20000)
    segment.write(first + 200 + SPACING, 0x13, geometry_register(-2, 33, 3))
    segment.quiet_ring()
    # a factor read while seeds are searched, which may delay one of them by a cycle
    slot = first + 200 + 2 * SPACING + 8
    segment.write(slot, 0x18, 0x0080)
    segment.read(slot + SPACING, 0x19)

    # factor writes of both rows while seeds are searched, read back at once, and then used;
    # only the seeds that read the entry keep clear of the write
    slot += 2 * SPACING
    for row, index in ((1, 128), (0, 127)):
        segment.write(slot, 0x18, row << 8 | index)
        segment.write(slot + SPACING, 0x19, rng.randrange(500, 3000))
        segment.quiet_factor(*segment.timing(slot + SPACING)["effect"], row, index)
        segment.write(slot + 2 * SPACING, 0x18, row << 8 | index)
        segment.read(slot + 3 * SPACING, 0x19)
        slot += 4 * SPACING

    # every row B factor the seeds use, written in turn with the frames at a different ring phase
    # to the slots each time, then read back
    segment.write(slot, 0x18, 0x0100 | indices[0])
    for step, index in enumerate(indices):
        slot += SPACING + 3 * step + 1
        segment.write(slot, 0x19, rng.randrange(500, 3000))
        segment.quiet_factor(*segment.timing(slot)["effect"], 1, index)
    for index in indices:
        segment.write(slot + SPACING, 0x18, 0x0100 | index)
        segment.read(slot + 2 * SPACING, 0x19)
        slot += 2 * SPACING
    end = slot + SPACING
    segment.ensure(end)
    segment.read_counters(end)
    return case


# a cluster on each top port and a seed on each bottom port, each seed with a match in its own crossing
def probe(segment, slot):
    segment.clear(slot, slot)
    segment.top(slot, 254, 1, 0)
    segment.top(slot, 258, 2, 1)
    segment.seed(slot, 0, 254, 1, 0)
    segment.seed(slot, 0, 257, 1, 1)
    segment.seed(slot, 1, 255, 2, 1)
    segment.seed(slot, 1, 256, 1, 0)


def case_mask(groups):
    case = Case("mask", 112)
    rng = case.random
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment)
    tops = list(range(236, 276))
    first = after_ring(segment, last)
    held = []

    # rowa0, then top0, masked during traffic
    slot = first + 20
    segment.write(slot, FE_MASK, 0x0004)
    segment.read(slot + SPACING, FE_MASK)
    segment.write(slot + 2 * SPACING, FE_MASK, 0x0001)
    segment.read(slot + 3 * SPACING, FE_MASK)
    segment.write(slot + 4 * SPACING, FE_MASK, 0x0000)
    end = slot + 5 * SPACING
    fill(segment, rng, first, end, tops, near, 0.8, 0.6, 0.02)
    for index in range(first + 10, end, 9):
        probe(segment, index)
    slot = segment.read_counters(end + 10, (0x20, 0x21, 0x25, 0x27))

    # parity errors on masked and open ports
    segment.write(slot, FE_MASK, 0xFFE2)
    segment.read(slot + SPACING, FE_MASK)
    clear = slot + 2 * SPACING
    segment.write(clear, 0x01, 0x0008)
    segment.quiet_all(*segment.timing(clear)["effect"])
    start = control_slots(segment, clear)[1] + 2
    fill(segment, rng, start, start + 60, tops, near, 0.8, 0.6)
    for index in range(start + 4, start + 56, 8):
        probe(segment, index)
    for offset, ports in ((10, (1, 4)), (20, (5, 0)), (30, (1, 5)), (40, (5, 2))):
        for port in ports:
            word = segment.words[start + offset][port] or fe_word(rng.randrange(256), rng.randrange(1, 4), 0)
            segment.put(start + offset, port, word ^ 1 << rng.randrange(12))
    slot = segment.read_counters(max(start + 70, clear + SPACING), (0x20, 0x21, 0x22, 0x25, 0x27, 0x28))

    # every port masked
    segment.write(slot, FE_MASK, 0x003F)
    start = after_ring(segment, slot)
    segment.read(slot + SPACING, FE_MASK)
    end = segment.read_counters(slot + 2 * SPACING, (0x02, 0x20, 0x21, 0x22, 0x25, 0x27, 0x28))
    fill(segment, rng, start, end, tops, near, 1.0, 1.0, 0.2)

    # core reset with rowa1 masked
    slot = end + 10
    segment.write(slot, FE_MASK, 0x0008)
    core = slot + SPACING
    segment.write(core, 0x01, 0x0001)
    segment.read(core + SPACING, FE_MASK)
    segment.write(core + 2 * SPACING, 0x01, 0x0000)
    asserted = control_slots(segment, core)
    released = control_slots(segment, core + 2 * SPACING)
    held.append((asserted[1], released[0] + ACCEPT_DELAY))
    accepted = released[1] + ACCEPT_DELAY
    probe(segment, accepted)
    fill(segment, rng, accepted + 1, accepted + 60, tops, near, 0.8, 0.6)
    for index in range(accepted + 6, accepted + 60, 6):
        probe(segment, index)
    slot = segment.read_counters(max(accepted + 70, core + 3 * SPACING), (0x20, 0x25, 0x27))

    # crossing reset with rowb0 masked
    segment.write(slot, FE_MASK, 0x0010)
    crossing = slot + SPACING
    segment.write(crossing, 0x01, 0x0002)
    segment.read(crossing + SPACING, FE_MASK)
    segment.write(crossing + 2 * SPACING, 0x01, 0x0000)
    asserted = control_slots(segment, crossing)
    released = control_slots(segment, crossing + 2 * SPACING)
    held.append((asserted[1], released[0]))
    segment.quiet_all(*segment.timing(crossing)["effect"])
    segment.clear(released[0], released[1] - 1)
    probe(segment, released[1])
    fill(segment, rng, released[1] + 1, released[1] + 60, tops, near, 0.8, 0.6)
    for index in range(released[1] + 6, released[1] + 60, 6):
        probe(segment, index)
    slot = segment.read_counters(max(released[1] + 70, crossing + 3 * SPACING), (0x20, 0x25, 0x27))

    # self-test with top0 and rowb1 masked
    # The test leaves zero factors, which pass any bend, so the windows stay closed until the tables are
    # loaded again.
    segment.write(slot, FE_MASK, 0x0021)
    slot = segment.configure(slot + SPACING, [(0x10, window_register(-12, 0)), (0x12, window_register(-12, 0))])
    test, busy, done = self_test(segment, slot)
    segment.read(slot + SPACING, FE_MASK)
    segment.read(max(done, slot + 2 * SPACING), 0x02)
    held.append((test[1], bist_release(segment, test)[0] + ACCEPT_DELAY))
    accepted = bist_release(segment, test)[1] + ACCEPT_DELAY
    segment.clear(bist_release(segment, test)[0] + ACCEPT_DELAY, accepted - 1)
    probe(segment, accepted)
    slot = max(accepted + 2, done + SPACING)
    factors = [rng.randrange(500, 3000) for _ in range(4)]
    for row in range(2):
        slot = segment.load_table(slot, row, 127, factors[2 * row:2 * row + 2])
    slot = segment.configure(slot, [(0x10, window_register(-12, 25)), (0x12, window_register(-12, 25))])
    segment.read(slot, FE_MASK)
    resume = after_ring(segment, slot - SPACING)
    fill(segment, rng, resume, resume + 60, tops, near, 0.8, 0.6)
    for index in range(resume, resume + 60, 6):
        probe(segment, index)
    slot = segment.read_counters(max(resume + 70, slot + SPACING), (0x20, 0x25, 0x27))

    # ring reset with top1 masked
    segment.write(slot, FE_MASK, 0x0002)
    start = after_ring(segment, slot)
    reset_slot, cycles = ring_reset_before(segment, slot + ECHO_SLOTS)
    segment.rreset(reset_slot, cycles)
    segment.read(reset_slot + SPACING, FE_MASK)
    end = reset_slot + 2 * SPACING
    fill(segment, rng, start, end, tops, near, 0.8, 0.6)
    for index in range(start, end, 7):
        probe(segment, index)
    slot = segment.read_counters(end + 10, (0x20, 0x25, 0x27))

    # every port masked before rst_n
    segment.write(slot, FE_MASK, 0x003F)
    segment.quiet_ring()
    for low, high in held:
        flood(segment, rng, low, high, tops, near)

    # rst_n opens every port
    segment = case.reset(5)
    segment.read(1, FE_MASK)
    probe(segment, ACCEPT_DELAY)
    slot = full_setup(segment, 1 + SPACING, [(-12, 25), (-12, 25)], None, 30000, [])
    resume = after_ring(segment, slot - SPACING)
    fill(segment, rng, resume, resume + 60, tops, near, 0.8, 0.6)
    for index in range(resume, resume + 60, 6):
        probe(segment, index)
    segment.quiet_ring()
    segment.read_counters(resume + 70, (0x20, 0x21, 0x22, 0x25, 0x27, 0x28))
    return case


def ring_handshake_segment(case, groups, rng):
    segment = case.reset()
    segment.rreset(0, 4)
    last, near = setup_common(case, segment, pt_limit=60000, rng=rng)
    tops = list(range(236, 276))

    # a configuration write and a factor write, each cut by a ring reset while the core takes it
    limit = 9000
    factor = rng.randrange(500, 3000)
    cut = segment.cut_handshake(last + SPACING, 0x14, limit)
    slot = segment.after_release(cut)
    segment.write(slot, 0x18, 0x0100 | 127)
    cut = segment.cut_handshake(slot + SPACING, 0x19, factor)

    # both took effect in full, and the handshake still works
    slot = segment.after_release(cut)
    segment.read(slot, 0x14)
    segment.write(slot + SPACING, 0x18, 0x0100 | 127)
    segment.read(slot + 2 * SPACING, 0x19)
    segment.write(slot + 3 * SPACING, 0x10, window_register(-10, 21))
    segment.read(slot + 4 * SPACING, 0x10)
    first = after_ring(segment, slot + 3 * SPACING)
    fill(segment, rng, first, first + 120, tops, near, 0.9, 0.7)
    segment.quiet_ring()
    segment.ensure(first + 130)
    segment.read_counters(first + 130, (0x20, 0x25, 0x27, 0x28, 0x2B))


CASES = [case_workload, case_latency, case_reset_chip, case_reset_domains, case_errors, case_config,
         case_bist, case_edges, case_overload, case_wrap, case_random, case_mask]


def generate(out):
    groups = groups_per_cycle()
    out.mkdir(parents=True, exist_ok=True)
    cases = []
    for make in CASES:
        case = make(groups)
        case.build()
        (out / f"{case.name}.hex").write_text(case.records())
        cases.append(case)
    return cases


def report(cases):
    for case in cases:
        run = case.results[0][0]
        print(f"{case.name}: {sum(len(segment.words) for segment in case.segments)} slots")
        if case.figure == 1:
            searched = dict(case.reads())["SEEDS_SEARCHED"]
            traffic = sum(1 for words in case.segments[0].words[case.window[0]:case.window[1]] if any(words))
            print(f"  FIGURE seeds_per_crossing {searched / (2 * traffic):.4f}")
        if case.figure == 2:
            worst = latency(run.outputs, case.segments[0].words, case.window)
            print(f"  FIGURE latency_crossings {worst}")
        for name, value in case.reads():
            print(f"  {name} = {value:#06x} ({value})")


# frames are spaced in ring time, and 64 slots at 7.692 ns are shorter than a frame, so at a shorter period
# both spacings grow to cover at least the time they cover at the base period
def set_period(period_ns):
    global PERIOD_NS, SPACING, ECHO_SLOTS
    PERIOD_NS = period_ns
    SPACING = math.ceil(BASE_SPACING * BASE_PERIOD_NS / period_ns - 1e-9)
    ECHO_SLOTS = math.ceil(BASE_ECHO_SLOTS * BASE_PERIOD_NS / period_ns - 1e-9)


def main():
    global COMMAND
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--period-ns", type=float, default=BASE_PERIOD_NS)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()

    COMMAND = f"python3 model/gen_cases.py --out {args.out.as_posix()}"
    if args.period_ns != BASE_PERIOD_NS:
        COMMAND += f" --period-ns {args.period_ns:g}"
    set_period(args.period_ns)
    if args.check:
        with tempfile.TemporaryDirectory() as folder:
            cases = generate(Path(folder))
            names = {f"{case.name}.hex" for case in cases}
            different = [name for name in sorted(names)
                         if not (args.out / name).exists()
                         or not filecmp.cmp(args.out / name, Path(folder) / name, shallow=False)]
            stale = sorted(path.name for path in args.out.glob("*.hex") if path.name not in names)
            if different or stale:
                print(f"case files in {args.out} differ from the generator: " + " ".join(different + stale))
                sys.exit(1)
            print(f"{len(cases)} case files in {args.out} match the generator")
        return
    cases = generate(args.out)
    if args.report:
        report(cases)


if __name__ == "__main__":
    try:
        main()
    except GenerationError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
