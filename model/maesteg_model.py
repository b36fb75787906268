import bisect
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HALF_STRIPS = 512
BANKS = 8
QUEUE_DEPTH = 16
FIFO_DEPTH = 256
ACCEPT_DELAY = 88
STUB_AGE = 6
LAST_START = 24
IDLE_STUB = 0x00008
BIST_CYCLES = 10249
CHIP_ID = 0x5AF1
# release 2.4 with no metal-only change
REVISION_MAJOR = 2
REVISION_MINOR = 4
REVISION_METAL = 0
REVISION = REVISION_MAJOR << 13 | REVISION_MINOR << 9 | REVISION_METAL
MACROS = 11


def groups_per_cycle(path=ROOT / "rtl" / "maesteg_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"GROUPS_PER_CYCLE\s*=\s*(\d+)", text)
    if not match:
        raise RuntimeError(f"GROUPS_PER_CYCLE not found in {path}")
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# front-end words

def parity(value):
    return bin(value).count("1") & 1


def fe_word(centroid, width, xparity, bad_parity=False):
    word = (centroid & 0xFF) << 4 | (width & 3) << 2 | (xparity & 1) << 1
    word |= parity(word) ^ int(bad_parity)
    return word


# bank code

DATA_POSITIONS = [i for i in range(1, 32) if i & (i - 1)]


def secded_encode(data):
    positions = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if data >> bit & 1:
            positions |= 1 << position
    for j in range(5):
        check = 0
        for position in range(1, 32):
            if position >> j & 1 and positions >> position & 1:
                check ^= 1
        positions |= check << (1 << j)
    codeword = positions >> 1
    codeword |= parity(codeword) << 31
    return codeword


# data is None for a double error
def secded_decode(codeword):
    syndrome = 0
    for position in range(1, 32):
        if codeword >> (position - 1) & 1:
            syndrome ^= position
    overall_bad = parity(codeword)
    corrected = False
    if overall_bad:
        corrected = True
        codeword ^= 1 << (31 if syndrome == 0 else syndrome - 1)
    elif syndrome:
        return None, False
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= (codeword >> (position - 1) & 1) << bit
    return data, corrected


def bank_entry(width, centroid, crossing):
    return secded_encode((width & 3) | (centroid & 7) << 2 | (crossing >> 6 & 15) << 5)


# stub word

def stub_word(crossing, row, seed, point, bend_code):
    return (crossing & 15) << 16 | row << 15 | seed << 6 | point << 4 | bend_code & 15


def stub_fields(word):
    return {"tag": word >> 16, "row": word >> 15 & 1, "seed": word >> 6 & 0x1FF,
            "point": word >> 4 & 3, "bend": signed(word, 4)}


# time base in half picoseconds: core edge a at T/2 + a*T, ring edge r at 37 ns + 100 ns * r

class Timebase:
    def __init__(self, period_ns=8.695, ring_ns=100.0, ring_phase_ns=37.0):
        self.core = round(period_ns * 2000)
        self.ring = round(ring_ns * 2000)
        self.ring_phase = round(ring_phase_ns * 2000)

    def core_time(self, base_edge, edge):
        return self.core // 2 + (base_edge + edge) * self.core

    def ring_time(self, ring_edge):
        return self.ring_phase + ring_edge * self.ring

    def ring_edge_at_or_after(self, time):
        return -((self.ring_phase - time) // self.ring)

    def core_edge_at_or_after(self, base_edge, time):
        return -((self.core // 2 + base_edge * self.core - time) // self.core)


# ring edges of a frame sent from slot, and the core edges where it can act
def frame_timing(timebase, base, slot, margin, reset_cycles=0, reset_fall_ps=0):
    margin *= timebase.ring
    slot_time = timebase.core_time(base, 6 * slot)
    start = timebase.ring_edge_at_or_after(slot_time)

    def edge(time):
        return timebase.core_edge_at_or_after(base, time)

    fall = timebase.ring_time(start) - timebase.ring // 2
    if fall < slot_time:
        fall += timebase.ring
    release = fall + reset_cycles * timebase.ring
    if reset_fall_ps:
        fall += 2 * reset_fall_ps - timebase.ring // 2
    parity_time = timebase.ring_time(start + 31)
    address_time = timebase.ring_time(start + 14)
    return {
        "start": start,
        "parity": edge(parity_time),
        "effect": (edge(parity_time - margin), edge(parity_time + 8 * timebase.ring + margin)),
        "sample": (edge(address_time - 4 * timebase.ring), edge(parity_time + margin)),
        "port": (edge(address_time - margin), edge(parity_time + margin)),
        "reset": (edge(fall), edge(release)),
        "fall": fall,
    }


# Crossing edges of an rst_n pulse in the frame sent from slot, counted from the segment's edge 0. Edge counts
# the crossing edges from the first one after the ring edge that samples the frame's last address bit, and is
# negative for a pulse that starts before that edge.
def pulse_timing(timebase, base, slot, edge, crossings):
    start = timebase.ring_edge_at_or_after(timebase.core_time(base, 6 * slot))
    address_time = timebase.ring_time(start + 14)
    first = -(-timebase.core_edge_at_or_after(base, address_time + 1) // 3) + edge
    return {
        "low": first,
        "address": address_time,
        "first": timebase.core_time(base, 3 * first),
        "release": timebase.core_time(base, 3 * (first + crossings)),
        "parity": timebase.ring_time(start + 31),
    }


# a frame that a chip passes on without executing it
def passed_frame(frame):
    hop = ((frame >> 27 & 15) - 1) & 15
    out = (frame & ~(15 << 27 | 1)) | hop << 27
    return out | parity(out) ^ parity(frame)


@dataclass
class RingOp:
    kind: str                    # write, read or rreset
    slot: int
    address: int = 0
    data: int = 0
    bad_parity: bool = False
    cycles: int = 0
    mask: int = 0xFFFF
    cut: bool = False            # the echo is cut by the ring reset that follows
    fall_ps: int = 0             # ring reset falls this long after its ring edge, 0 for half a ring cycle
    pulse_edge: int = 0          # rst_n pulse of a read, as in pulse_timing
    pulse: int = 0               # crossings of that pulse, 0 for none
    # filled in by the model
    start_edge: int = 0
    executed: bool = False
    effect: tuple = (0, 0)       # earliest and latest core edge of the effect
    sample: tuple = (0, 0)       # core edges over which a read may sample
    result: int = 0
    stable: bool = True
    either: bool = False         # may also pass on without ack and with its own data
    in_reset: bool = False       # seen in reset by the ring side from its hand-over on, so passed on without ack


@dataclass
class RowConfig:
    start: int = 0
    width: int = 0
    offset: int = 0
    shift: int = 0
    zscale: int = 0


@dataclass
class Seed:
    slot: int
    crossing: int
    parity: int
    row: int
    strip: int


class Timeline:
    def __init__(self):
        self.edges = {}
        self.values = {}

    def set(self, address, edge, value):
        values = self.values.setdefault(address, [0])
        edges = self.edges.setdefault(address, [-1 << 40])
        if values[-1] == value:
            return
        if edges[-1] == edge:
            values[-1] = value
            return
        edges.append(edge)
        values.append(value)

    def at(self, address, edge):
        edges = self.edges.get(address)
        if not edges:
            return 0
        return self.values[address][bisect.bisect_right(edges, edge) - 1]

    def changes(self, address, low, high):
        edges = self.edges.get(address, [])
        return bisect.bisect_right(edges, high) - bisect.bisect_right(edges, low)


COUNTERS = {0x20: "FE_CLUSTERS", 0x21: "FE_PARITY_ERRORS", 0x23: "BANK_CORRECTED",
            0x24: "BANK_UNCORRECTABLE", 0x25: "SEEDS_SEARCHED", 0x26: "SEEDS_DROPPED",
            0x27: "STUBS_WRITTEN", 0x28: "STUBS_SENT", 0x29: "STUBS_DISCARDED",
            0x2A: "STUBS_DROPPED"}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}
CONFIG_REGISTERS = (0x10, 0x11, 0x12, 0x13, 0x14, 0x1A, 0x1B)
FE_MASK = 0x05
ALL_PORTS = 0x3F


# state that outlives rst_n: the macros and the ring domain
class Chip:
    def __init__(self, timebase=None, groups=None, bist_cycles=(BIST_CYCLES, BIST_CYCLES), ring_margin=1):
        self.timebase = timebase or Timebase()
        self.groups = groups or groups_per_cycle()
        self.bist_cycles = bist_cycles
        self.ring_margin = ring_margin
        # factors are unknown until loaded, since the tables power up random and keep through rst_n
        self.tables = [[None] * 256 for _ in range(2)]
        self.banks = [[0] * 512 for _ in range(BANKS)]
        self.ring_parity_errors = 0

    def run(self, slots, ops, base_edge, mode):
        return Segment(self, slots, ops, base_edge, mode).run()

    def search_cycles(self, lo, hi):
        if lo > hi:
            return 1
        count = hi // 8 - lo // 8 + 1
        return max(1, -(-count // self.groups))


# one stretch from a release of rst_n, in core edges counted from its edge 0
class Segment:
    def __init__(self, chip, slots, ops, base_edge, mode):
        self.chip = chip
        self.slots = slots
        self.ops = sorted(ops, key=lambda op: op.slot)
        self.base = 3 * base_edge
        self.late = mode == "late"
        self.timeline = Timeline()
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.parity_ports = 0
        self.outputs = []
        self.events = {}

        # configuration as seen by the core
        self.rows = [RowConfig(), RowConfig()]
        self.pt_limit = 0
        self.ecc_mask = 0
        self.ecc_armed = False
        self.table_busy = set()
        self.masks = Timeline()

        # ring side registers
        self.ring_registers = {address: 0 for address in CONFIG_REGISTERS}
        self.fe_mask = 0
        self.control = 0
        self.table_address = 0

        # reset and self-test state
        self.core_hold = False
        self.xing_hold = False
        self.core_reset_slots = set()
        self.xing_reset_slots = set()
        self.accept_from = ACCEPT_DELAY
        self.bist_busy = False
        self.bist_busy_now = False
        self.bist_done = False
        self.bist_pass = 0
        self.bist_fail = 0

        # search and output state
        self.queue = deque()
        self.busy_until = -1
        self.slot_seeds = {}
        self.writes = deque()
        self.last_write = -1
        self.fifo = deque()
        self.drops = {"old": 0, "full": 0}

    # timing of ring operations

    def core_edge(self, time):
        return self.chip.timebase.core_edge_at_or_after(self.base, time)

    def schedule(self):
        table_address = 0
        pulsed = None
        for op in self.ops:
            timing = frame_timing(self.chip.timebase, self.base, op.slot, self.chip.ring_margin, op.cycles,
                                  op.fall_ps)
            op.start_edge = timing["start"]
            if pulsed is not None:
                self.after_pulse(op, pulsed)
            if op.pulse:
                pulsed = self.pulse(op)
            if op.kind == "rreset":
                op.effect = timing["reset"]
                self.add_event(op.effect[0], ("rreset",))
                continue
            op.effect = timing["effect"]
            op.sample = timing["sample"]
            op.executed = not op.bad_parity and not op.in_reset
            self.add_event(timing["parity"], ("frame", op))
            if not op.executed:
                continue
            if op.kind == "write":
                # a slot is accepted at its boundary, before the events up to its capture edge, so mask changes are timed here
                if op.address == FE_MASK:
                    self.masks.set(FE_MASK, op.effect[1] if self.late else op.effect[0], op.data & ALL_PORTS)
                if op.address == 0x18:
                    table_address = op.data & 0x1FF
                elif op.address == 0x19:
                    op.table_target = (table_address >> 8 & 1, table_address & 0xFF)
                    table_address = (table_address & 0x100) | ((table_address + 1) & 0xFF)
                self.add_event(op.effect[1] if self.late else op.effect[0], ("write", op))
            elif op.address == 0x19:
                op.effect = timing["port"]
                self.add_event(op.effect[1] if self.late else op.effect[0], ("table_port",))
            if op.kind == "read":
                self.add_event(op.sample[0], ("sample", op, 0))
                self.add_event(op.sample[1], ("sample", op, 1))

    # rst_n pulses inside reads
    # The ring side holds the reset up to the third ring edge after the release, or the fourth when the release
    # comes less than a core period before a ring edge. The outcome is open where that span may end just before
    # the hand-over, or where the first low sample comes less than a core period before the parity bit.
    def pulse(self, op):
        timebase = self.chip.timebase
        timing = pulse_timing(timebase, self.base, op.slot, op.pulse_edge, op.pulse)
        if op.kind != "read" or not timebase.ring_time(op.start_edge) < timing["first"] \
                or not timing["release"] < timing["parity"]:
            raise ValueError(f"slot {op.slot}: an rst_n pulse must fall in a read, after its start bit and "
                             "before its parity bit")
        if any(any(words) for words in self.slots[op.slot:]):
            raise ValueError(f"slot {op.slot}: front-end words after an rst_n pulse")
        handover = timing["address"] + timebase.ring
        after = timebase.ring_edge_at_or_after(timing["release"] + 1)
        held = timebase.ring_time(after + 2)
        close = timebase.ring_time(after) - timing["release"] < timebase.core
        if timing["parity"] - timing["first"] < timebase.core:
            op.either = True
        elif held >= handover:
            op.in_reset = True
        elif close and held + timebase.ring >= handover:
            op.either = True
        # the ring side leaves reset at the fourth ring edge after the release at the latest
        return timebase.ring_time(timebase.ring_edge_at_or_after(timing["release"]) + 3)

    # The slot grid restarts at the release and the configuration is reset, neither of which is modelled
    # within a segment, so only the constant registers are read after a pulse.
    def after_pulse(self, op, ready):
        if op.kind != "read" or op.address not in (0x00, 0x06):
            raise ValueError(f"slot {op.slot}: only ID and REVISION are modelled after an rst_n pulse")
        if self.chip.timebase.ring_time(op.start_edge) <= ready:
            raise ValueError(f"slot {op.slot}: frame starts while the ring side is still in reset")

    def add_event(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    # ring domain

    def ring_frame(self, edge, op):
        if op.bad_parity:
            self.chip.ring_parity_errors = min(0xFFFF, self.chip.ring_parity_errors + 1)
            self.timeline.set(0x2B, edge, self.chip.ring_parity_errors)
            return
        if op.kind != "write":
            return
        address, data = op.address, op.data
        if address in CONFIG_REGISTERS:
            self.ring_registers[address] = data
        elif address == FE_MASK:
            self.fe_mask = data & ALL_PORTS
        elif address == 0x01:
            self.control = data & 0x13
            if data & 0x08:
                self.chip.ring_parity_errors = 0
                self.timeline.set(0x2B, edge, 0)
        elif address == 0x18:
            self.table_address = data & 0x1FF
        elif address == 0x19:
            self.table_address = (self.table_address & 0x100) | ((self.table_address + 1) & 0xFF)

    def core_write(self, edge, op):
        address, data = op.address, op.data
        if address in (0x10, 0x12):
            row = self.rows[(address - 0x10) // 2]
            row.start = signed(data, 8)
            row.width = data >> 8 & 0xFF
        elif address in (0x11, 0x13):
            row = self.rows[(address - 0x11) // 2]
            row.offset = signed(data, 8)
            row.shift = data >> 8 & 0x3F
            row.zscale = data >> 14 & 3
        elif address == 0x14:
            self.pt_limit = data
        elif address == 0x1A:
            self.ecc_mask = (self.ecc_mask & 0xFFFF0000) | data
        elif address == 0x1B:
            self.ecc_mask = (self.ecc_mask & 0xFFFF) | data << 16
        elif address == 0x19:
            if self.bist_busy_now:
                return
            row, index = op.table_target
            self.chip.tables[row][index] = data
            self.table_busy.add(edge)
        elif address == 0x01:
            self.control_effect(edge, data)

    def control_effect(self, edge, data):
        boundary = -(-edge // 6)
        if data & 0x08:
            for name in self.counters:
                self.counters[name] = 0
                self.timeline.set(COUNTER_ADDRESS[name], edge, 0)
            self.parity_ports = 0
            self.timeline.set(0x22, edge, 0)
        if data & 0x10:
            self.ecc_armed = True
            self.timeline.set(0x01, edge, 1)
        if data & 0x04 and not self.bist_busy:
            low, high = self.chip.bist_cycles
            length = high if self.late else low
            self.bist_busy = True
            # the engine is busy from the cycle after the write and must be so before the boundary it holds
            hold = -(-(edge + 2) // 6)
            self.add_event(edge + 1, ("bist_start",))
            self.add_event(6 * hold, ("bist_hold",))
            self.add_event(6 * hold + length, ("bist_end",))
        self.add_event(6 * boundary, ("holds", bool(data & 1), bool(data & 2)))

    def read_value(self, op, edge):
        address = op.address
        if address == 0x00:
            return CHIP_ID
        if address == 0x06:
            return REVISION
        if address in CONFIG_REGISTERS:
            return self.ring_registers[address]
        if address == FE_MASK:
            return self.fe_mask
        if address == 0x01:
            return (self.control & 0x03) | self.timeline.at(0x01, edge) << 4
        if address == 0x18:
            return self.table_address
        if address == 0x19:
            if self.bist_busy_now:
                return 0
            value = self.chip.tables[self.table_address >> 8 & 1][self.table_address & 0xFF]
            if value is None:
                raise ValueError("read of a factor that was never loaded")
            return value
        if address in (0x02, 0x03, 0x04, 0x22, 0x2B) or address in COUNTERS:
            return self.timeline.at(address, edge)
        return 0

    # counters

    def count(self, name, edge, amount=1):
        value = min(0xFFFF, self.counters[name] + amount)
        self.counters[name] = value
        self.timeline.set(COUNTER_ADDRESS[name], edge, value)

    def status(self, edge, ready):
        value = int(ready) | int(self.bist_busy_now) << 1 | int(self.bist_done) << 2
        value |= int(self.bist_fail != 0) << 3
        self.timeline.set(0x02, edge, value)

    # banks

    def bank_write(self, edge, group, crossing, width, centroid):
        codeword = bank_entry(width, centroid, crossing)
        if self.ecc_armed:
            codeword ^= self.ecc_mask
            self.ecc_armed = False
            self.timeline.set(0x01, edge, 0)
        self.chip.banks[group % 8][(crossing % 64) << 3 | group // 8] = codeword

    def scrub(self, crossing):
        address = ((crossing - 32) % 64) << 3 | (crossing // 64) % 8
        for bank in self.chip.banks:
            bank[address] = 0

    # search

    def window(self, seed):
        row = self.rows[seed.row]
        lo = max(seed.strip + row.start, 0)
        hi = min(seed.strip + row.start + row.width - 1, HALF_STRIPS - 1)
        if row.width == 0 or lo > hi:
            return None
        return lo, hi

    def search(self, cycle, seed):
        window = self.window(seed)
        cycles = self.chip.search_cycles(*window) if window else 1
        candidates = []
        if window:
            lo, hi = window
            row = self.rows[seed.row]
            factor = self.chip.tables[seed.row][seed.strip // 2]
            if factor is None:
                factor = UnknownFactor(seed)
            for group in range(lo // 8, hi // 8 + 1):
                codeword = self.chip.banks[group % 8][(seed.crossing % 64) << 3 | group // 8]
                data, corrected = secded_decode(codeword)
                if corrected:
                    self.count("BANK_CORRECTED", cycle)
                if data is None:
                    self.count("BANK_UNCORRECTABLE", cycle)
                    continue
                width = data & 3
                stamp = data >> 5 & 15
                if width == 0 or stamp != (seed.crossing >> 6 & 15):
                    continue
                top = 8 * group + (data >> 2 & 7)
                if not lo <= top <= hi:
                    continue
                d = seed.strip - top - row.offset
                z = min(max(d, 0), row.shift)
                product = (d - z) * factor
                magnitude = abs(product)
                if magnitude > self.pt_limit:
                    continue
                code = magnitude >> 13
                if product < 0:
                    code = -code
                point = min(3, z >> row.zscale)
                word = stub_word(seed.crossing, seed.row, seed.strip, point, code)
                candidates.append(((magnitude, seed.row, seed.strip, top), word))
        return cycles, candidates

    def close_slot(self, slot):
        record = self.slot_seeds.pop(slot)
        last = record["last"]
        best = {}
        for parity in (0, 1):
            ranked = sorted(record["candidates"][parity])
            best[parity] = [word for _, word in ranked[:2]]
        order = []
        for parity in (0, 1):
            if best[parity]:
                order.append((last[parity] + 9, best[parity][0]))
        second_ready = (last[1] if last[1] is not None else last[0])
        for parity in (0, 1):
            if len(best[parity]) > 1:
                order.append((second_ready + 9, best[parity][1]))
        for ready, word in order:
            edge = max(ready, self.last_write + 1)
            self.last_write = edge
            self.writes.append((edge, slot, word))

    def seed_resolved(self, seed, last_cycle=None, candidates=()):
        record = self.slot_seeds[seed.slot]
        record["pending"] -= 1
        if last_cycle is not None:
            record["last"][seed.parity] = last_cycle
            record["candidates"][seed.parity].extend(candidates)
        if record["pending"] == 0:
            self.close_slot(seed.slot)

    def issue(self, cycle):
        while self.queue and cycle > 6 * self.queue[0].slot + 3 + LAST_START:
            seed = self.queue.popleft()
            self.drops["old"] += 1
            self.count("SEEDS_DROPPED", cycle)
            self.seed_resolved(seed)
        if cycle <= self.busy_until or cycle in self.table_busy or not self.queue:
            return
        seed = self.queue[0]
        if cycle < 6 * seed.slot + 8:
            return
        self.queue.popleft()
        cycles, candidates = self.search(cycle, seed)
        self.busy_until = cycle + cycles - 1
        self.count("SEEDS_SEARCHED", cycle)
        self.seed_resolved(seed, self.busy_until, candidates)

    def enter(self, cycle, seeds):
        if not seeds:
            return
        slot = seeds[0].slot
        self.slot_seeds[slot] = {"pending": len(seeds), "last": [None, None],
                                 "candidates": [[], []]}
        for seed in seeds:
            if len(self.queue) >= QUEUE_DEPTH:
                self.drops["full"] += 1
                self.count("SEEDS_DROPPED", cycle)
                self.seed_resolved(seed)
            else:
                self.queue.append(seed)

    # output

    def fifo_writes(self, edge):
        while self.writes and self.writes[0][0] <= edge:
            write_edge, slot, word = self.writes.popleft()
            assert write_edge == edge
            self.count("STUBS_WRITTEN", edge)
            if len(self.fifo) >= FIFO_DEPTH:
                self.count("STUBS_DROPPED", edge)
            else:
                self.fifo.append((edge, slot, word))

    # ages are whole slot differences, not modulo 512, since the reader rests through a crossing reset
    def read_fifo(self, slot, edge):
        limit = 6 * slot + 1
        while self.fifo and self.fifo[0][0] <= limit and slot - self.fifo[0][1] > STUB_AGE:
            self.fifo.popleft()
            self.count("STUBS_DISCARDED", edge)
        if self.fifo and self.fifo[0][0] <= limit:
            self.count("STUBS_SENT", edge)
            return self.fifo.popleft()[2]
        return IDLE_STUB

    def core_reset(self):
        self.queue.clear()
        self.busy_until = -1
        self.slot_seeds.clear()
        self.writes.clear()
        self.fifo.clear()

    # main loop

    def run(self):
        self.schedule()
        chip = self.chip
        slots = self.slots
        count = len(slots)
        seeds_waiting = {}
        tops_waiting = {}
        self.bist_busy = False
        self.bist_busy_now = False
        core_in_reset = False
        bist_active = False
        bist_tail = None
        ready = False
        self.timeline.set(0x2B, -1, chip.ring_parity_errors)
        for bank in chip.banks:
            bank[:] = [0] * 512

        for edge in range(0, 6 * count + 6):
            # ring and control events
            for event in self.events.get(edge, []):
                kind = event[0]
                if kind == "frame":
                    self.ring_frame(edge, event[1])
                elif kind == "write":
                    self.core_write(edge, event[1])
                elif kind == "table_port":
                    self.table_busy.add(edge)
                elif kind == "rreset":
                    chip.ring_parity_errors = 0
                    self.timeline.set(0x2B, edge, 0)
                elif kind == "holds":
                    self.core_hold, self.xing_hold = event[1], event[2]
                elif kind == "bist_start":
                    self.bist_busy_now = True
                    self.bist_done = False
                    self.bist_pass = self.bist_fail = 0
                    self.timeline.set(0x03, edge, 0)
                    self.timeline.set(0x04, edge, 0)
                    self.status(edge, ready)
                elif kind == "bist_hold":
                    bist_active = True
                elif kind == "bist_end":
                    bist_active = False
                    bist_tail = edge
                    self.bist_busy = self.bist_busy_now = False
                    self.bist_done = True
                    self.bist_pass = (1 << MACROS) - 1
                    self.timeline.set(0x04, edge, self.bist_pass)
                    self.status(edge, ready)
                    for bank in chip.banks:
                        bank[:] = [0] * 512
                    for table in chip.tables:
                        table[:] = [0] * 256

            # slot boundary
            if edge % 6 == 0:
                slot = edge // 6
                # the core leaves reset at the boundary after the one where the test ends
                held = self.core_hold or bist_active or edge == bist_tail
                if held and not core_in_reset:
                    core_in_reset = True
                    self.core_reset()
                elif not held and core_in_reset:
                    core_in_reset = False
                    for bank in chip.banks:
                        bank[:] = [0] * 512
                    self.accept_from = slot + ACCEPT_DELAY
                xing_in_reset = self.xing_hold
                if core_in_reset:
                    self.core_reset_slots.add(slot)
                if xing_in_reset:
                    self.xing_reset_slots.add(slot)
                ready = not core_in_reset and not xing_in_reset and slot >= self.accept_from
                self.status(edge, ready)
                if slot < count:
                    if ready:
                        self.accept(slot, edge, seeds_waiting, tops_waiting)

            # writes reach the fifo before the reader looks
            if not core_in_reset:
                self.fifo_writes(edge)
            else:
                while self.writes and self.writes[0][0] <= edge:
                    self.writes.popleft()
            if edge % 6 == 1 and edge // 6 < count:
                slot = edge // 6
                # the reader rests while the crossing domain is held
                if core_in_reset or slot in self.xing_reset_slots:
                    self.outputs.append(IDLE_STUB)
                else:
                    self.outputs.append(self.read_fifo(slot, edge))

            # bank side of slot k
            offset = (edge - 3) % 6
            slot = (edge - 3) // 6
            if not core_in_reset and slot >= 0:
                if offset == 1:
                    self.scrub((2 * slot - 2) % 1024)
                elif offset == 2:
                    self.scrub((2 * slot - 1) % 1024)
                elif offset in (3, 4):
                    for write_edge, args in tops_waiting.get(slot, []):
                        if write_edge == edge:
                            self.bank_write(edge, *args)

            # issue, then new seeds
            if not core_in_reset:
                self.issue(edge)
                if offset == 2 and slot in seeds_waiting:
                    self.enter(edge, seeds_waiting.pop(slot))
            else:
                seeds_waiting.pop(slot, None)

            # register reads, sampled at both ends of their window
            for event in self.events.get(edge, []):
                if event[0] == "sample":
                    op, end = event[1], event[2]
                    value = self.read_value(op, edge)
                    if end == 0:
                        op.result = value
                    else:
                        low, high = op.sample
                        op.stable = op.result == value and self.timeline.changes(op.address, low, high) == 0
                        op.result = value
        return self

    def accept(self, slot, edge, seeds_waiting, tops_waiting):
        words = self.slots[slot]
        capture = edge + 3
        # a mask write that lands on the capture edge itself is too late for this slot
        mask = self.masks.at(FE_MASK, capture - 1)
        tops = []
        seeds = {0: [], 1: []}
        for port, word in enumerate(words):
            if mask >> port & 1:
                continue
            if parity(word):
                self.count("FE_PARITY_ERRORS", capture)
                self.parity_ports |= 1 << port
                self.timeline.set(0x22, capture, self.parity_ports)
                continue
            width = word >> 2 & 3
            if width == 0:
                continue
            self.count("FE_CLUSTERS", capture)
            centroid = word >> 4
            xparity = word >> 1 & 1
            crossing = (2 * slot - 2 + xparity) % 1024
            half_strip = 256 * (port & 1) + centroid
            if port < 2:
                tops.append((half_strip // 8, crossing, width, half_strip % 8))
            else:
                seeds[xparity].append(Seed(slot, crossing, xparity, (port - 2) // 2, half_strip))
        writes = []
        for index, top in enumerate(tops):
            same_bank = index == 1 and tops[0][0] % 8 == top[0] % 8
            writes.append((capture + (4 if same_bank else 3), top))
        if writes:
            tops_waiting[slot] = writes
        ordered = seeds[0] + seeds[1]
        if ordered:
            seeds_waiting[slot] = ordered


class UnknownFactor:
    def __init__(self, seed):
        self.seed = seed

    def __rmul__(self, other):
        if other == 0:
            return 0
        raise ValueError(f"slot {self.seed.slot}: row {'AB'[self.seed.row]} strip {self.seed.strip // 2} "
                         "has no factor loaded")


# worst latency over the crossings of the traffic slots in window, as the testbench measures it
def latency(outputs, slots, window):
    worst = 0
    first, last = window
    for slot in range(first, last):
        words = slots[slot]
        for parity_bit in (0, 1):
            has_seed = any(word >> 2 & 3 and (word >> 1 & 1) == parity_bit for word in words[2:])
            if not has_seed:
                continue
            tag = (2 * slot - 2 + parity_bit) % 16
            for out in range(slot + 1, min(slot + 8, len(outputs))):
                word = outputs[out]
                if word != IDLE_STUB and word >> 16 == tag:
                    worst = max(worst, 2 * (out - slot) + 2)
                    break
    return worst
