#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ulp_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

OP_END = 0
OP_RE = 1
OP_DESC = 2
OP_STROBE = 3
OP_WRITE = 4
OP_IDLE = 5
OP_READ = 6
OP_WAIT = 7
OP_TREADY = 8
OP_FRAMES_SENT = 9

TREADY_ALWAYS = 0
TREADY_RANDOM = 1

MAX_STIM_LINES = 262_144
MAX_FRAME_LINES = 262_144
JOB_START = 1 << 78
END_MARK = 1 << 79

PORT_PERIOD_NS = 2.56
RING_ACCESS_CYCLES = 300
ALL_LAYERS = list(range(m.LAYERS))


# Sample data

def random_prb(rng):
    pick = rng.random()
    if pick < 0.04:
        return [0] * m.SAMPLES_PER_PRB
    if pick < 0.07:
        return [rng.choice((0, -1)) for _ in range(m.SAMPLES_PER_PRB)]
    if pick < 0.22:
        samples = [rng.randint(-32768, 32767) for _ in range(m.SAMPLES_PER_PRB)]
        high, low = rng.sample(range(m.SAMPLES_PER_PRB), 2)
        samples[high] = 32767
        samples[low] = -32768
        return samples
    bits = rng.randint(1, 15)
    return [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(m.SAMPLES_PER_PRB)]


def four_squares(total):
    for a in range(math.isqrt(total), -1, -1):
        rest_a = total - a * a
        for b in range(min(a, math.isqrt(rest_a)), -1, -1):
            rest_b = rest_a - b * b
            if rest_b > 2 * b * b:
                break
            for c in range(min(b, math.isqrt(rest_b)), -1, -1):
                square = rest_b - c * c
                if square > c * c:
                    break
                d = math.isqrt(square)
                if d * d == square:
                    return [a, b, c, d]
    raise ValueError(total)


def squares_for(total, count):
    values = []
    for _ in range(count - 4):
        value = min(m.FULL_SCALE, math.isqrt(total))
        values.append(value)
        total -= value * value
    return values + four_squares(total)


def samples_with_energy(rng, prb_count, energy):
    """Samples of prb_count PRBs whose I^2 + Q^2 add up to energy exactly."""
    count = m.SAMPLES_PER_PRB * prb_count
    adjust = 8
    spare = min(energy // 2, 2 * m.FULL_SCALE ** 2)
    target = energy - spare
    weights = [rng.random() + 0.25 for _ in range(count - adjust)]
    weight_sum = sum(weights)
    magnitudes = []
    total = 0
    running = 0.0
    for weight in weights:
        running += weight
        wanted = int(target * running / weight_sum) - total
        value = min(m.FULL_SCALE, math.isqrt(max(0, wanted)))
        magnitudes.append(value)
        total += value * value
    magnitudes += squares_for(energy - total, adjust)
    assert sum(value * value for value in magnitudes) == energy
    assert max(magnitudes) <= m.FULL_SCALE
    samples = [value if rng.random() < 0.5 else -value for value in magnitudes]
    prbs = [samples[index:index + m.SAMPLES_PER_PRB] for index in range(0, count, m.SAMPLES_PER_PRB)]
    for block in prbs:
        rng.shuffle(block)
    return prbs


# Case writer

class AirClock:
    def __init__(self, frame):
        self.frame = frame
        self.subframe = 0
        self.slot = 0
        self.symbol = -1

    def advance(self):
        self.symbol += 1
        if self.symbol == 14:
            self.symbol = 0
            self.slot += 1
        if self.slot == 2:
            self.slot = 0
            self.subframe += 1
        if self.subframe == 10:
            self.subframe = 0
            self.frame = (self.frame + 1) & 0xFF

    @property
    def key(self):
        return (self.subframe, self.slot, self.symbol)


class Case:
    def __init__(self, name, seed, frame):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.UplinkPacketizer()
        self.air = AirClock(frame)
        self.commands = []
        self.re_beats = 0
        self.random_ports = set()
        self.measured_ports = 0
        self.cycles = 0
        self.segments = []
        self.frames_at_wait = [0] * m.PORTS
        self.section_id = seed * 37 & 0xFFF
        self.phases = []

    # Commands

    def command(self, opcode, payload, cycles):
        self.commands.append(opcode << 188 | payload)
        self.cycles += cycles

    def write(self, address, value):
        self.model.write_register(address, value)
        self.command(OP_WRITE, address | (value & 0xFFFFFFFF) << 32, RING_ACCESS_CYCLES)

    def read(self, address):
        expected = self.model.read_register(address)
        mask = m.register_mask(address)
        self.command(OP_READ, address | expected << 32 | mask << 64, RING_ACCESS_CYCLES)

    def idle(self, cycles):
        self.command(OP_IDLE, cycles, cycles)

    def tready(self, port, mode, seed=0):
        if mode == TREADY_RANDOM:
            self.random_ports.add(port)
        else:
            self.random_ports.discard(port)
        self.command(OP_TREADY, port | mode << 2 | seed << 32, 1)

    def strobe(self):
        air = self.air
        self.model.strobe(air.frame, air.subframe, air.slot, air.symbol)
        self.command(OP_STROBE, air.frame | air.subframe << 8 | air.slot << 12 | air.symbol << 18, 2)

    def next_symbol(self):
        self.air.advance()
        self.strobe()
        return self.air.key

    def descriptor(self, descriptor):
        word = descriptor.encode() if isinstance(descriptor, m.Descriptor) else descriptor
        self.model.descriptor(word)
        self.command(OP_DESC, word, 4)

    def section(self, key, start, count, method=m.METHOD_BFP, width=16, threshold=0):
        self.section_id = (self.section_id + 0x2A7) & 0xFFF
        subframe, slot, symbol = key
        return m.Descriptor(section_id=self.section_id, subframe=subframe, slot=slot, symbol=symbol,
                            start_prb=start, prb_count=count, method=method, width=width,
                            threshold=threshold)

    def beat(self, word, layer, prb, symbol, last=False):
        self.model.re_beat(word, layer, prb, symbol, last)
        payload = word | layer << 128 | prb << 132 | symbol << 141 | int(last) << 145
        self.command(OP_RE, payload, 1)
        self.re_beats += 1

    def send_prb(self, layer, prb, samples, symbol, last=False):
        for beat in range(m.BEATS_PER_PRB):
            word = m.samples_to_beat(samples[8 * beat:8 * beat + 8])
            self.beat(word, layer, prb, symbol, last and beat == m.BEATS_PER_PRB - 1)

    def send_grid(self, entries, symbol, last=True):
        """entries: (prb, layer, samples) in stream order."""
        entries = list(entries)
        for index, (prb, layer, samples) in enumerate(entries):
            self.send_prb(layer, prb, samples, symbol, last and index == len(entries) - 1)

    def random_grid(self, first, count, layers, shuffle=True, absent=()):
        for prb in range(first, first + count):
            order = list(layers)
            if shuffle:
                self.rng.shuffle(order)
            for layer in order:
                if (prb, layer) not in absent:
                    yield prb, layer, random_prb(self.rng)

    # Frame accounting

    def port_beats(self, port, first_frame, last_frame):
        return sum((len(frame) + 7) // 8 for frame, _ in self.model.frames[port][first_frame:last_frame])

    def wait_frames(self):
        """Waits for every frame so far, whichever port sends it. The time-out
        takes the frames as plain rotation spreads them."""
        counts = self.model.frame_counts()
        port_cycles = 0
        for port in range(m.PORTS):
            beats = self.port_beats(port, self.frames_at_wait[port], counts[port])
            factor = 2.5 if port in self.random_ports else 1.0
            port_cycles = max(port_cycles, int(beats * PORT_PERIOD_NS * factor))
        segment = max(self.cycles, port_cycles) + 2000
        self.segments.append(segment)
        timeout = 4 * segment + 20_000
        total = sum(len(job.neutral) for job in self.model.jobs)
        self.commands.append(OP_WAIT << 188 | total << 32 | timeout)
        self.cycles = 0
        self.frames_at_wait = counts

    def begin_phase(self, label, ports):
        self.phases.append((label, ports, self.model.frame_counts()))

    # Set-up and close

    def setup(self, ports, frame_bytes=1514, tdd=(1, 0xFFFFFFFF, 0), layer_enable=None, eaxc=None,
              tready=None):
        self.read(m.REG_ID)
        for port in range(m.PORTS):
            self.read(m.port_register(port, m.PORT_START_WORDS))
        for port in range(m.PORTS):
            self.write(m.port_register(port, m.PORT_MAC_DA_HI), 0x0211)
            self.write(m.port_register(port, m.PORT_MAC_DA_LO), 0x22334450 | port)
            self.write(m.port_register(port, m.PORT_MAC_SA_HI), 0x06AA)
            self.write(m.port_register(port, m.PORT_MAC_SA_LO), 0xBBCCDDE0 | port)
            self.write(m.port_register(port, m.PORT_VLAN_TCI), 0xE000 | (100 + port))
        self.read(m.port_register(m.PORTS - 1, m.PORT_VLAN_TCI))
        period, uplink_lo, uplink_hi = tdd
        self.write(m.REG_TDD_PERIOD, period)
        self.write(m.REG_TDD_UPLINK_LO, uplink_lo)
        self.write(m.REG_TDD_UPLINK_HI, uplink_hi)
        self.write(m.REG_FRAME_BYTES, frame_bytes)
        self.read(m.REG_FRAME_BYTES)
        if layer_enable is not None:
            self.write(m.REG_LAYER_ENABLE, layer_enable)
        for layer, value in (eaxc or {}).items():
            self.write(m.REG_EAXC_ID + layer, value)
        self.write(m.REG_PORTS_IN_SERVICE, ports)
        self.read(m.REG_PORTS_IN_SERVICE)
        for port in range(m.PORTS):
            mode, seed = (tready or {}).get(port, (TREADY_ALWAYS, 0))
            self.tready(port, mode, seed)

    def change(self, address, value):
        """Register change between traffic: all earlier frames are out first."""
        self.wait_frames()
        self.idle(200)
        self.write(address, value)

    def finish(self):
        self.wait_frames()
        self.idle(500)
        for address in (m.REG_DESC_DROPPED, m.REG_WINDOWS_DONE, m.REG_JOBS_DROPPED):
            self.read(address)
        for port in range(m.PORTS):
            self.command(OP_FRAMES_SENT, port, RING_ACCESS_CYCLES)
            self.read(m.port_register(port, m.PORT_JOBS_DROPPED))
        self.commands.append(OP_END << 188)

    # Output

    def frame_lines(self):
        lines = []
        for job in self.model.jobs:
            assert not job.dropped, (self.name, job.index)
            mark = JOB_START
            for frame in job.neutral:
                for tdata, tkeep, tlast in m.frame_beats(frame):
                    lines.append(f"{mark | tdata | tkeep << 64 | tlast << 72:020x}")
                    mark = 0
        lines.append(f"{END_MARK:020x}")
        return lines

    def check_distinct(self):
        """No two jobs open with the same frame, so a frame names its job."""
        firsts = [job.neutral[0] for job in self.model.jobs]
        assert len(set(firsts)) == len(firsts), self.name

    def write_files(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("port*.hex"):
            stale.unlink()
        stim = [f"{command:048x}" for command in self.commands]
        assert len(stim) <= MAX_STIM_LINES, (self.name, len(stim))
        (folder / "stim.hex").write_text("\n".join(stim) + "\n")
        self.check_distinct()
        lines = self.frame_lines()
        assert len(lines) <= MAX_FRAME_LINES, (self.name, len(lines))
        (folder / "frames.hex").write_text("\n".join(lines) + "\n")
        watchdog = min(0xFFFFFFFF, 3 * sum(self.segments) + 50_000)
        (folder / "config.hex").write_text(f"{watchdog | self.measured_ports << 32:032x}\n")
        (folder / "GENERATED").write_text("Generated by model/gen_cases.py; do not edit.\n")
        (folder / "jobs.txt").write_text(self.job_table())
        return len(stim), len(lines) - 1, watchdog

    def job_table(self):
        lines = ["# job layer eaxc section frame subframe slot symbol start prbs method width seqid frames beats"]
        for job in self.model.jobs:
            method = "bfp" if job.method == m.METHOD_BFP else "mulaw"
            beats = sum((len(frame) + 7) // 8 for frame in job.neutral)
            lines.append(f"{job.index} {job.layer} {job.eaxc_id:04x} {job.section_id:03x} "
                         f"{job.frame} {job.subframe} {job.slot} {job.symbol} {job.start_prb} "
                         f"{job.prb_count} {method} {job.width} {job.first_seqid} {job.frames} {beats}")
        return "\n".join(lines) + "\n"


def chosen_layers(case, first_job):
    return [job.layer for job in case.model.jobs[first_job:]]


# Cases

def case_widths():
    case = Case("widths", seed=8, frame=0x21)
    combos = [(method, width) for width in range(8, 17) for method in (m.METHOD_BFP, m.METHOD_MULAW)]
    case.rng.shuffle(combos)
    groups = [(0xF, 200, combos[0:6]), (0x5, 160, combos[6:10]),
              (0x8, 300, combos[10:14]), (0xE, 130, combos[14:18])]
    case.setup(ports=groups[0][0], frame_bytes=groups[0][1], tdd=(2, 0x1, 0),
               tready={1: (TREADY_RANDOM, 0x1234), 2: (TREADY_RANDOM, 0xBEEF)})

    for number, (ports, frame_bytes, group) in enumerate(groups):
        if number:
            case.change(m.REG_PORTS_IN_SERVICE, ports)
            case.write(m.REG_FRAME_BYTES, frame_bytes)
        for pair in range(0, len(group), 2):
            key = case.next_symbol()
            layers = sorted(case.rng.sample(ALL_LAYERS, case.rng.randint(3, 6)))
            first = case.rng.randint(0, 30)
            count_a = case.rng.randint(5, 14)
            gap = case.rng.randint(2, 6)
            count_b = case.rng.randint(5, 14)
            start_b = first + count_a + gap
            (method_a, width_a), (method_b, width_b) = group[pair], group[pair + 1]
            case.descriptor(case.section(key, first, count_a, method_a, width_a))
            case.descriptor(case.section(key, start_b, count_b, method_b, width_b))
            absent = set()
            if pair == 0:
                absent.add((start_b + 2, layers[0]))
            begin = max(0, first - 2)
            end = start_b + count_b + 2
            case.send_grid(case.random_grid(begin, end - begin, layers, absent=absent), key[2])

    case.finish()
    return case


def case_threshold():
    case = Case("threshold", seed=40, frame=0x40)
    case.setup(ports=0x3, layer_enable=0xFFBF)

    # Constant energy over a 100-PRB section
    key = case.next_symbol()
    threshold = 0x85
    per_prb = m.threshold_value(threshold)
    energies = {0: per_prb - 1, 1: per_prb, 2: per_prb + 1, 3: 3 * per_prb,
                4: per_prb // 2, 5: 0, 6: per_prb + 1}
    case.descriptor(case.section(key, 10, 100, m.METHOD_BFP, 9, threshold))
    first_job = len(case.model.jobs)
    entries = []
    for prb in range(10, 110):
        for layer, energy in energies.items():
            entries.append((prb, layer, samples_with_energy(case.rng, 1, energy)[0]))
    case.send_grid(entries, key[2])
    assert chosen_layers(case, first_job) == [1, 2, 3] * 3

    # Exact window energies at several thresholds
    key = case.next_symbol()

    def exact(count, threshold, offsets):
        limit = m.threshold_value(threshold) * count
        return {layer: samples_with_energy(case.rng, count, limit + offset) for layer, offset in offsets.items()}

    zero = [0] * m.SAMPLES_PER_PRB
    plans = [
        (0, 3, 0xFF, m.METHOD_BFP, 12,
         {**exact(3, 0xFF, {0: -1, 1: 0, 2: 1}), 3: [[32767, -32768] * 12] * 3}),
        (10, 1, 0x01, m.METHOD_MULAW, 12,
         {0: [zero], 1: [[1] + zero[1:]], 2: [[1, -1] + zero[2:]], 3: [[-1] * 24]}),
        (20, 40, 0xC7, m.METHOD_BFP, 12, exact(40, 0xC7, {0: -1, 1: 0, 2: 1})),
        (100, 41, 0x33, m.METHOD_BFP, 16,
         {0: exact(40, 0x33, {0: -1})[0] + exact(1, 0x33, {0: 0})[0],
          1: exact(40, 0x33, {1: 0})[1] + exact(1, 0x33, {1: -1})[1]}),
        (150, 2, 0xF0, m.METHOD_MULAW, 16, {0: [zero] * 2, 1: [random_prb(case.rng) for _ in range(2)]}),
    ]
    for start, count, threshold, method, width, _ in plans:
        case.descriptor(case.section(key, start, count, method, width, threshold))
    first_job = len(case.model.jobs)
    entries = []
    for start, count, _, _, _, grids in plans:
        for index in range(count):
            for layer in sorted(grids):
                entries.append((start + index, layer, grids[layer][index]))
    case.send_grid(entries, key[2])
    assert chosen_layers(case, first_job) == [1, 2, 3, 1, 2, 3, 1, 2, 1, 0, 0, 1]

    # Layer enable from the next window on
    case.change(m.REG_LAYER_ENABLE, 0x5A0F)
    case.read(m.REG_LAYER_ENABLE)
    key = case.next_symbol()
    case.descriptor(case.section(key, 0, 20, m.METHOD_BFP, 10))
    first_job = len(case.model.jobs)
    case.send_grid(case.random_grid(0, 20, ALL_LAYERS), key[2])
    assert chosen_layers(case, first_job) == [layer for layer in ALL_LAYERS if 0x5A0F >> layer & 1]

    case.finish()
    return case


def case_limits():
    case = Case("limits", seed=273, frame=0x80)
    case.setup(ports=0x7, tdd=(4, 0b0101, 0), tready={2: (TREADY_RANDOM, 0x5EED)})
    dropped = 0

    # Unusable descriptors, long sections, uncovered PRBs and an absent PRB
    key = case.next_symbol()
    for width in range(1, 8):
        case.descriptor(case.section(key, 0, 10, m.METHOD_BFP, width))
    case.descriptor(case.section(key, 0, 0))
    case.descriptor(case.section(key, 200, 74))
    case.descriptor(case.section(key, 272, 2))
    dropped += 10
    case.descriptor(case.section(key, 0, 80, m.METHOD_BFP, 12))
    case.descriptor(case.section(key, 120, 153, m.METHOD_MULAW, 10))
    assert case.model.desc_dropped == dropped
    first_job = len(case.model.jobs)
    case.send_grid(case.random_grid(0, 273, [2, 3, 11], absent={(17, 3)}), key[2])
    assert chosen_layers(case, first_job) == [2, 11] + [2, 3, 11] * 5

    # Descriptors out of order
    key = case.next_symbol()
    case.descriptor(case.section(key, 100, 10, m.METHOD_MULAW, 15))
    case.descriptor(case.section(key, 20, 10, m.METHOD_BFP, 14))
    case.send_grid(case.random_grid(0, 120, [5, 6]), key[2])
    dropped += 1
    assert case.model.desc_dropped == dropped

    # Late descriptors, in the same symbol and for an earlier one
    earlier = key
    key = case.next_symbol()
    case.descriptor(case.section(key, 40, 10, m.METHOD_BFP, 13))
    case.descriptor(case.section(key, 60, 8, m.METHOD_MULAW, 11))
    case.send_grid(case.random_grid(0, 31, [1, 9]), key[2], last=False)
    case.descriptor(case.section(key, 10, 10, m.METHOD_BFP, 8))
    case.descriptor(case.section(earlier, 110, 5, m.METHOD_BFP, 8))
    dropped += 2
    assert case.model.desc_dropped == dropped
    first_job = len(case.model.jobs)
    case.send_grid(case.random_grid(31, 49, [1, 9]), key[2])
    assert [(job.layer, job.start_prb) for job in case.model.jobs[first_job:]] == \
        [(1, 40), (9, 40), (1, 60), (9, 60)]

    # Smallest and largest frames
    case.change(m.REG_FRAME_BYTES, 20)
    key = case.next_symbol()
    case.descriptor(case.section(key, 0, 5, m.METHOD_BFP, 8))
    case.send_grid(case.random_grid(0, 5, [0, 15]), key[2])
    case.change(m.REG_FRAME_BYTES, 16383)
    key = case.next_symbol()
    case.descriptor(case.section(key, 100, 40, m.METHOD_BFP, 16))
    case.send_grid(case.random_grid(100, 40, [7]), key[2])
    case.change(m.REG_FRAME_BYTES, 1514)

    # Last symbol of a slot delivered after the next slot has begun
    while case.air.symbol != 12:
        case.air.advance()
    case.read(m.port_register(1, m.PORT_VLAN_TCI))
    late_key = case.next_symbol()
    case.descriptor(case.section(late_key, 0, 6, m.METHOD_MULAW, 8))
    key = case.next_symbol()
    assert key[2] == 0 and late_key[2] == 13
    case.descriptor(case.section(key, 0, 4, m.METHOD_MULAW, 16))
    first_job = len(case.model.jobs)
    case.send_grid(case.random_grid(0, 6, [4, 12]), late_key[2])
    case.read(m.port_register(1, m.PORT_VLAN_TCI))
    case.send_grid(case.random_grid(0, 4, [4]), key[2])
    jobs = case.model.jobs[first_job:]
    assert [(job.layer, job.slot, job.symbol) for job in jobs] == [(4, 0, 13), (12, 0, 13), (4, 1, 0)]

    assert case.model.desc_dropped == dropped
    case.finish()
    return case


def case_sequence():
    case = Case("sequence", seed=4, frame=0x0C)
    eaxc = {layer: 0x4003 + 0x10 * layer for layer in ALL_LAYERS}
    eaxc[15] = 0xFFFF
    case.setup(ports=0xF, frame_bytes=60, eaxc=eaxc, tready={3: (TREADY_RANDOM, 0xC0DE)})
    counts = [3, 5, 7, 6, 1, 9, 2, 11]
    threshold = 0x31
    quiet = [[case.rng.randint(-1, 1) for _ in range(24)] for _ in range(40)]
    for window, count in enumerate(counts):
        key = case.next_symbol()
        others = case.rng.sample(ALL_LAYERS[1:], count - 1 + 2)
        chosen = sorted([0] + others[:count - 1])
        below = others[count - 1:]
        width = 8 + window % 2
        case.descriptor(case.section(key, 40 * (window % 3), 40, window % 2, width, threshold))
        first_job = len(case.model.jobs)
        entries = []
        for index in range(40):
            prb = 40 * (window % 3) + index
            layers = chosen + below
            case.rng.shuffle(layers)
            for layer in layers:
                samples = quiet[index] if layer in below else random_prb(case.rng)
                entries.append((prb, layer, samples))
        case.send_grid(entries, key[2])
        assert chosen_layers(case, first_job) == chosen

    # Sequence IDs per eAxC, in the order the jobs were made, whatever port sent them
    received = {}
    for port in range(m.PORTS):
        for position, (frame, job) in enumerate(case.model.frames[port]):
            received.setdefault(job.eaxc_id, []).append((job.index, position, frame[24], port))
    for frames in received.values():
        frames.sort()
        sequence = [seqid for _, _, seqid, _ in frames]
        assert sequence == [index & 0xFF for index in range(len(sequence))]
    assert len({port for _, _, _, port in received[eaxc[0]]}) == m.PORTS
    assert len(received[eaxc[0]]) > 256

    case.finish()
    return case


def case_contention():
    case = Case("contention", seed=9, frame=0x99)
    case.setup(ports=0x2)
    for layer, start, count, method, width in [(9, 0, 273, m.METHOD_BFP, 16), (9, 0, 273, m.METHOD_MULAW, 9),
                                               (9, 0, 200, m.METHOD_BFP, 11)]:
        key = case.next_symbol()
        case.descriptor(case.section(key, start, count, method, width))
        case.send_grid(case.random_grid(start, count, [layer]), key[2])

    # Port 3 ends a job of layer 5 at ring word 210, and then layer 14 runs
    # against its ring limit on port 1. Its protection must come from its own
    # jobs alone: 210 lies 90 words past the end of its first job.
    for ports, layer, count, width in [(0x8, 5, 70, 12), (0x2, 14, 273, 16)]:
        case.change(m.REG_PORTS_IN_SERVICE, ports)
        key = case.next_symbol()
        case.descriptor(case.section(key, 0, count, m.METHOD_BFP, width))
        case.send_grid(case.random_grid(0, count, [layer]), key[2])
    case.finish()
    return case


def case_workload():
    case = Case("workload", seed=99, frame=0xA5)
    case.setup(ports=0xF)
    case.measured_ports = 0xF
    phases = [("four ports, BFP 16", 0xF, m.METHOD_BFP, 16, [80, 84, 80, 80])]
    for method, label in ((m.METHOD_BFP, "BFP 8"), (m.METHOD_MULAW, "mu-law 8")):
        for port in range(m.PORTS):
            phases.append((f"port {port} alone, {label}", 1 << port, method, 8, [80, 84]))

    for number, (label, ports, method, width, sections) in enumerate(phases):
        if number:
            case.change(m.REG_PORTS_IN_SERVICE, ports)
        case.begin_phase(label, ports)
        keys = []
        air = copy.copy(case.air)
        for _ in sections:
            air.advance()
            keys.append(air.key)
        descriptors = [case.section(key, 0, count, method, width) for key, count in zip(keys, sections)]
        for descriptor in descriptors[:2]:
            case.descriptor(descriptor)
        for index, count in enumerate(sections):
            key = case.next_symbol()
            assert key == keys[index]
            first_job = len(case.model.jobs)
            case.send_grid(case.random_grid(0, count, ALL_LAYERS, shuffle=False), key[2])
            assert len(case.model.jobs) - first_job == m.LAYERS * math.ceil(count / m.WINDOW_PRBS)
            if index + 2 < len(descriptors):
                case.descriptor(descriptors[index + 2])
    case.finish()
    return case


CASES = {
    "widths": case_widths,
    "threshold": case_threshold,
    "limits": case_limits,
    "sequence": case_sequence,
    "contention": case_contention,
    "workload": case_workload,
}


def phase_report(case):
    lines = []
    marks = case.phases + [("end", 0, case.model.frame_counts())]
    for (label, ports, start), (_, _, stop) in zip(marks, marks[1:]):
        for port in range(m.PORTS):
            if ports >> port & 1:
                beats = case.port_beats(port, start[port], stop[port])
                lines.append(f"    {label}: port {port} {beats} beats, {beats * PORT_PERIOD_NS / 1000:.1f} us of port time")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        stim_lines, beats, watchdog = case.write_files(args.out)
        frames = sum(case.model.frame_counts())
        print(f"{name}: {stim_lines} commands, {case.re_beats} RE beats, {len(case.model.jobs)} jobs, "
              f"{frames} frames, {beats} beats, watchdog {watchdog} cycles")
        for line in phase_report(case):
            print(line)


if __name__ == "__main__":
    main()
