"""Reference model of Lanarkite-ULP as seen at its ports and registers."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

LAYERS = 16
PORTS = 4
CARRIER_PRBS = 273
WINDOW_PRBS = 40
BEATS_PER_PRB = 3
SAMPLES_PER_PRB = 24
HEADER_BYTES = 36
MAX_PRBS_PER_FRAME = 63
SUBFRAMES = 10
SUBFRAMES_BEHIND = 4
FULL_SCALE = 32767

METHOD_BFP = 0
METHOD_MULAW = 1

# Top registers
REG_ID = 0x000
REG_PORTS_IN_SERVICE = 0x001
REG_LAYER_ENABLE = 0x002
REG_TDD_PERIOD = 0x003
REG_TDD_UPLINK_LO = 0x004
REG_TDD_UPLINK_HI = 0x005
REG_FRAME_BYTES = 0x006
REG_DESC_DROPPED = 0x007
REG_JOBS_DROPPED = 0x008
REG_WINDOWS_DONE = 0x009
REG_EAXC_ID = 0x010

ID_VALUE = 0x554C5001

# Partition registers, offsets within a partition's block
PORT_MAC_DA_HI = 0x00
PORT_MAC_DA_LO = 0x01
PORT_MAC_SA_HI = 0x02
PORT_MAC_SA_LO = 0x03
PORT_VLAN_TCI = 0x04
PORT_STALL_TIMEOUT = 0x05
PORT_START_WORDS = 0x06
PORT_FRAMES_SENT = 0x07
PORT_JOBS_DROPPED = 0x08
PORT_UNDERRUNS = 0x09

TOP_FIELDS = {
    REG_PORTS_IN_SERVICE: (0xF, 0x0),
    REG_LAYER_ENABLE: (0xFFFF, 0xFFFF),
    REG_TDD_PERIOD: (0x3F, 1),
    REG_TDD_UPLINK_LO: (0xFFFFFFFF, 0),
    REG_TDD_UPLINK_HI: (0xFFFFFFFF, 0),
    REG_FRAME_BYTES: (0x3FFF, 1514),
}
TOP_FIELDS.update({REG_EAXC_ID + layer: (0xFFFF, layer) for layer in range(LAYERS)})

PORT_FIELDS = {
    PORT_MAC_DA_HI: (0xFFFF, 0),
    PORT_MAC_DA_LO: (0xFFFFFFFF, 0),
    PORT_MAC_SA_HI: (0xFFFF, 0),
    PORT_MAC_SA_LO: (0xFFFFFFFF, 0),
    PORT_VLAN_TCI: (0xFFFF, 0),
    PORT_STALL_TIMEOUT: (0xFFFFFF, 0x10000),
    PORT_START_WORDS: (0x3F, 32),
}


def port_register(port: int, offset: int) -> int:
    return 0x100 + 0x40 * port + offset


def register_mask(address: int) -> int:
    """Bits of a register that hold state, for comparing read data."""
    if address in TOP_FIELDS:
        return TOP_FIELDS[address][0]
    if address >= 0x100 and (address & 0x3F) in PORT_FIELDS:
        return PORT_FIELDS[address & 0x3F][0]
    return 0xFFFFFFFF


# Sample arithmetic

def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value: int, width: int) -> int:
    return value & ((1 << width) - 1)


def magnitude(sample: int) -> int:
    return sample if sample >= 0 else -sample - 1


def block_bits(samples: list[int]) -> int:
    combined = 0
    for sample in samples:
        combined |= magnitude(sample)
    return combined.bit_length()


def width_field(width: int) -> int:
    return width & 0xF


def width_from_field(value: int) -> int:
    return 16 if value == 0 else value


def beat_samples(word: int) -> list[int]:
    """I and Q of the four REs of a 128-bit beat, RE 0 first."""
    samples = []
    for element in range(4):
        resource = (word >> (32 * element)) & 0xFFFFFFFF
        samples.append(to_signed(resource >> 16, 16))
        samples.append(to_signed(resource, 16))
    return samples


def samples_to_beat(samples: list[int]) -> int:
    word = 0
    for element in range(4):
        in_phase = to_unsigned(samples[2 * element], 16)
        quadrature = to_unsigned(samples[2 * element + 1], 16)
        word |= (in_phase << 16 | quadrature) << (32 * element)
    return word


def beat_energy(word: int) -> int:
    return sum(sample * sample for sample in beat_samples(word))


def threshold_value(threshold: int) -> int:
    return (threshold & 0xF) << (2 * (threshold >> 4 & 0xF))


# Compression

def bfp_compress(samples: list[int], width: int) -> tuple[int, list[int]]:
    exponent = max(0, block_bits(samples) + 1 - width)
    return exponent, [to_unsigned(sample >> exponent, width) for sample in samples]


def mulaw_code(value: int, width: int) -> int:
    mantissa_bits = width - 4
    reduced = value >> max(0, 8 - mantissa_bits)
    length = reduced.bit_length()
    if length <= mantissa_bits:
        segment = 0
        mantissa = reduced
    else:
        segment = length - mantissa_bits
        mantissa = reduced >> (segment - 1)
    mantissa &= (1 << mantissa_bits) - 1
    return segment << mantissa_bits | mantissa


def mulaw_compress(samples: list[int], width: int) -> tuple[int, list[int]]:
    shift = 15 - block_bits(samples)
    codes = []
    for sample in samples:
        scaled = sample << shift
        assert -32768 <= scaled <= 32767
        sign = 1 if scaled < 0 else 0
        codes.append(sign << (width - 1) | mulaw_code(magnitude(scaled), width))
    return width_field(width) << 4 | shift, codes


def pack_codes(codes: list[int], width: int) -> bytes:
    packed = 0
    for code in codes:
        packed = packed << width | code
    return packed.to_bytes(len(codes) * width // 8, "big")


def compress_prb(samples: list[int], method: int, width: int) -> bytes:
    if method == METHOD_BFP:
        parameter, codes = bfp_compress(samples, width)
    else:
        parameter, codes = mulaw_compress(samples, width)
    return bytes([parameter]) + pack_codes(codes, width)


def prbs_per_frame(frame_bytes: int, width: int) -> int:
    count = (frame_bytes - HEADER_BYTES) // (1 + 3 * width)
    return min(MAX_PRBS_PER_FRAME, max(1, count))


def frame_count(prb_count: int, per_frame: int) -> int:
    return -(-prb_count // per_frame)


# Descriptors

@dataclass
class Descriptor:
    section_id: int
    subframe: int
    slot: int
    symbol: int
    start_prb: int
    prb_count: int
    method: int
    width: int
    threshold: int = 0

    def encode(self) -> int:
        return (self.section_id << 52 | self.subframe << 48 | self.slot << 42
                | self.symbol << 38 | self.start_prb << 29 | self.prb_count << 20
                | self.method << 19 | width_field(self.width) << 15
                | self.threshold << 7)

    @classmethod
    def decode(cls, word: int) -> "Descriptor":
        raw_width = word >> 15 & 0xF
        return cls(section_id=word >> 52 & 0xFFF,
                   subframe=word >> 48 & 0xF,
                   slot=word >> 42 & 0x3F,
                   symbol=word >> 38 & 0xF,
                   start_prb=word >> 29 & 0x1FF,
                   prb_count=word >> 20 & 0x1FF,
                   method=word >> 19 & 1,
                   width=raw_width if 1 <= raw_width <= 7 else width_from_field(raw_width),
                   threshold=word >> 7 & 0xFF)

    @property
    def air_key(self) -> tuple[int, int, int]:
        return (self.subframe, self.slot, self.symbol)

    def usable(self) -> bool:
        return (self.width >= 8 and self.prb_count > 0
                and self.start_prb + self.prb_count <= CARRIER_PRBS)


# Jobs and frames

@dataclass
class Job:
    index: int
    layer: int
    start_prb: int
    prb_count: int
    section_id: int
    frame: int
    subframe: int
    slot: int
    symbol: int
    method: int
    width: int
    eaxc_id: int
    per_frame: int
    words: list[int]
    first_seqid: int = 0
    port: int | None = None
    dropped: bool = False
    neutral: list[bytes] = field(default_factory=list)

    @property
    def frames(self) -> int:
        return frame_count(self.prb_count, self.per_frame)


@dataclass
class PortSettings:
    mac_da: bytes = bytes(6)
    mac_sa: bytes = bytes(6)
    vlan_tci: int = 0


def frame_header(job: Job, settings: PortSettings, index: int, prbs: int) -> bytes:
    length = HEADER_BYTES + prbs * (1 + 3 * job.width)
    start = job.start_prb + index * job.per_frame
    method_code = 1 if job.method == METHOD_BFP else 3
    header = bytearray()
    header += settings.mac_da
    header += settings.mac_sa
    header += (0x8100).to_bytes(2, "big")
    header += settings.vlan_tci.to_bytes(2, "big")
    header += (0xAEFE).to_bytes(2, "big")
    header += bytes([0x10, 0x00])
    header += (length - 22).to_bytes(2, "big")
    header += job.eaxc_id.to_bytes(2, "big")
    header += bytes([(job.first_seqid + index) & 0xFF, 0x80, 0x10, job.frame & 0xFF])
    header += bytes([job.subframe << 4 | job.slot >> 2,
                     (job.slot & 3) << 6 | job.symbol])
    header += (job.section_id << 4 | start >> 8 & 3).to_bytes(2, "big")
    header += bytes([start & 0xFF, prbs, width_field(job.width) << 4 | method_code, 0])
    return bytes(header)


def job_prb_samples(job: Job, prb: int) -> list[int]:
    samples = []
    for word in job.words[BEATS_PER_PRB * prb:BEATS_PER_PRB * (prb + 1)]:
        samples += beat_samples(word)
    return samples


def job_frames(job: Job, settings: PortSettings) -> list[bytes]:
    frames = []
    for index in range(job.frames):
        first = index * job.per_frame
        last = min(first + job.per_frame, job.prb_count)
        payload = b"".join(compress_prb(job_prb_samples(job, prb), job.method, job.width)
                           for prb in range(first, last))
        frames.append(frame_header(job, settings, index, last - first) + payload)
    return frames


def with_port(frame: bytes, settings: PortSettings) -> bytes:
    """A port-neutral frame with the port's addresses and VLAN tag put in."""
    return (settings.mac_da + settings.mac_sa + frame[12:14]
            + settings.vlan_tci.to_bytes(2, "big") + frame[16:])


def frame_beats(frame: bytes) -> list[tuple[int, int, int]]:
    """AXI4-Stream beats (tdata, tkeep, tlast) of one frame, byte 0 in tdata[7:0]."""
    beats = []
    for offset in range(0, len(frame), 8):
        chunk = frame[offset:offset + 8]
        last = offset + 8 >= len(frame)
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(last)))
    return beats


# Dealing

def rotation(in_service: int, last_port: int | None) -> list[int]:
    """Ports in service in the order the dealer searches them."""
    start = 0 if last_port is None else last_port + 1
    order = [(start + step) % PORTS for step in range(PORTS)]
    return [port for port in order if in_service >> port & 1]


def choose_port(in_service: int, last_port: int | None, free: int, clean: int,
                freed: list[tuple[int, bool]] = ()) -> int | None:
    """Port that takes the next job, or None with no port in service.

    free and clean are masks of the ports as the job becomes ready. When no
    port is both, freed lists the ports in the order they become free later,
    each with whether its last job ended clean.
    """
    order = rotation(in_service, last_port)
    if not order:
        return None
    for port in order:
        if free >> port & clean >> port & 1:
            return port
    first = order[0]
    if free >> first & 1:
        return first
    for port, is_clean in freed:
        if port == first or (is_clean and port in order):
            return port
    raise ValueError("the job waits for a port that never becomes free")


class PortView:
    """What the dealer sees of the ports when a job is ready.

    The model has no time, so it cannot know when ports become free. By
    default every port is free and clean, and the dealing is a plain rotation
    over the ports in service. A test that needs busy or dropping ports
    replaces status().
    """

    def status(self, job: "Job") -> tuple[int, int, list[tuple[int, bool]]]:
        return (1 << PORTS) - 1, (1 << PORTS) - 1, []


class ScriptedPorts(PortView):
    """Port states given job by job, in dealing order."""

    def __init__(self, states: list[tuple[int, int, list[tuple[int, bool]]]]) -> None:
        self.states = deque(states)

    def status(self, job: "Job") -> tuple[int, int, list[tuple[int, bool]]]:
        if not self.states:
            return super().status(job)
        return self.states.popleft()


# Windows and sections

@dataclass
class Window:
    start_prb: int
    prb_count: int
    beats: list[list[tuple[int, int]]] = field(default_factory=lambda: [[] for _ in range(LAYERS)])
    energy: list[int] = field(default_factory=lambda: [0] * LAYERS)
    broken: set[int] = field(default_factory=set)
    decided: bool = False

    def complete(self, layer: int) -> bool:
        if layer in self.broken:
            return False
        expected = [self.start_prb + index // BEATS_PER_PRB
                    for index in range(BEATS_PER_PRB * self.prb_count)]
        return [prb for prb, _ in self.beats[layer]] == expected


@dataclass
class Section:
    descriptor: Descriptor
    windows: list[Window]
    air_time: tuple[int, int, int, int] | None = None

    @classmethod
    def open(cls, descriptor: Descriptor) -> "Section":
        windows = []
        for first in range(0, descriptor.prb_count, WINDOW_PRBS):
            count = min(WINDOW_PRBS, descriptor.prb_count - first)
            windows.append(Window(descriptor.start_prb + first, count))
        return cls(descriptor, windows)

    @property
    def end_prb(self) -> int:
        return self.descriptor.start_prb + self.descriptor.prb_count


class UplinkPacketizer:
    """Whole-block model, fed in the order the stimulus is accepted."""

    def __init__(self, ports: PortView | None = None) -> None:
        self.ports = ports or PortView()
        self.reset()

    def reset(self) -> None:
        self.top = {address: reset for address, (_, reset) in TOP_FIELDS.items()}
        self.port_regs = [{offset: reset for offset, (_, reset) in PORT_FIELDS.items()}
                          for _ in range(PORTS)]
        self.desc_dropped = 0
        self.jobs_dropped = 0
        self.windows_done = 0
        self.port_jobs_dropped = [0] * PORTS
        self.sequence = [0] * LAYERS
        self.last_port: int | None = None
        self.jobs: list[Job] = []
        self.frames: list[list[tuple[bytes, Job]]] = [[] for _ in range(PORTS)]
        self.queue: deque[Descriptor] = deque()
        self.section: Section | None = None
        self.position: tuple[tuple[int, int, int], int] | None = None
        self.previous: tuple[tuple[int, int, int], int] | None = None
        self.reference_subframe = 0
        self.slot_now = (0, 0, 0)
        self.slot_before = (0, 0, 0)
        self.strobe_symbol = 0
        self.group: tuple[int, int, int, Window | None] | None = None

    # Registers

    def write_register(self, address: int, value: int) -> None:
        value &= 0xFFFFFFFF
        if address in TOP_FIELDS:
            self.top[address] = value & TOP_FIELDS[address][0]
        elif 0x100 <= address < 0x100 + 0x40 * PORTS:
            port, offset = divmod(address - 0x100, 0x40)
            if offset in PORT_FIELDS:
                self.port_regs[port][offset] = value & PORT_FIELDS[offset][0]

    def read_register(self, address: int) -> int:
        if address == REG_ID:
            return ID_VALUE
        if address == REG_TDD_PERIOD:
            return self.top[address] or 1
        if address in TOP_FIELDS:
            return self.top[address]
        if address == REG_DESC_DROPPED:
            return min(self.desc_dropped, 0xFFFFFFFF)
        if address == REG_JOBS_DROPPED:
            return min(self.jobs_dropped, 0xFFFFFFFF)
        if address == REG_WINDOWS_DONE:
            return self.windows_done & 0xFFFFFFFF
        if 0x100 <= address < 0x100 + 0x40 * PORTS:
            port, offset = divmod(address - 0x100, 0x40)
            if offset in PORT_FIELDS:
                return self.port_regs[port][offset]
            if offset == PORT_FRAMES_SENT:
                return len(self.frames[port]) & 0xFFFFFFFF
            if offset == PORT_JOBS_DROPPED:
                return self.port_jobs_dropped[port]
        return 0

    def port_settings(self, port: int) -> PortSettings:
        regs = self.port_regs[port]
        return PortSettings(
            mac_da=regs[PORT_MAC_DA_HI].to_bytes(2, "big") + regs[PORT_MAC_DA_LO].to_bytes(4, "big"),
            mac_sa=regs[PORT_MAC_SA_HI].to_bytes(2, "big") + regs[PORT_MAC_SA_LO].to_bytes(4, "big"),
            vlan_tci=regs[PORT_VLAN_TCI])

    # Air time

    def strobe(self, frame: int, subframe: int, slot: int, symbol: int) -> None:
        # The last beat's position goes stale once its subframe falls more
        # than SUBFRAMES_BEHIND behind the strobe, seen as its offset wrapping
        if self.position is not None:
            before = self._offset(self.position[0][0])
            self.reference_subframe = subframe
            if self._offset(self.position[0][0]) > before:
                self.position = None
        self.reference_subframe = subframe
        slot_id = (frame, subframe, slot)
        if slot_id != self.slot_now:
            self.slot_before = self.slot_now
            self.slot_now = slot_id
        self.strobe_symbol = symbol

    def _offset(self, subframe: int) -> int:
        return (subframe - self.reference_subframe + SUBFRAMES_BEHIND) % SUBFRAMES

    def order(self, key: tuple[int, int, int]) -> tuple[int, int, int]:
        """Air time (subframe, slot, symbol) in stream order, placed against
        the latest strobe from SUBFRAMES_BEHIND subframes behind it to
        9 - SUBFRAMES_BEHIND ahead."""
        subframe, slot, symbol = key
        return (self._offset(subframe), slot, symbol)

    def air_time(self, symbol: int) -> tuple[int, int, int, int]:
        slot_id = self.slot_now if symbol <= self.strobe_symbol else self.slot_before
        return (*slot_id, symbol)

    # Descriptors

    def descriptor(self, word: int) -> None:
        descriptor = Descriptor.decode(word)
        if not descriptor.usable() or self._passed(descriptor, self.position):
            self.desc_dropped += 1
            return
        self.queue.append(descriptor)
        self._next_section()

    def _passed(self, descriptor: Descriptor, position) -> bool:
        if position is None:
            return False
        key, prb = position
        return (*self.order(key), prb) > (*self.order(descriptor.air_key), descriptor.start_prb)

    def _out_of_order(self, descriptor: Descriptor) -> bool:
        if self.previous is None:
            return False
        key, end = self.previous
        return (*self.order(descriptor.air_key), descriptor.start_prb) < (*self.order(key), end)

    def _next_section(self, position=None) -> None:
        # A descriptor in arrival order was judged when it was accepted. One
        # out of order can find its first PRB passed when its turn comes.
        position = position or self.position
        while self.section is None and self.queue:
            descriptor = self.queue.popleft()
            if self._out_of_order(descriptor) and self._passed(descriptor, position):
                self.desc_dropped += 1
            else:
                self.section = Section.open(descriptor)
                self.previous = (descriptor.air_key, descriptor.start_prb + descriptor.prb_count)

    # RE stream

    def re_beat(self, word: int, layer: int, prb: int, symbol: int, last: bool = False) -> None:
        air = self.air_time(symbol)
        key = air[1:]
        position = (key, prb)
        window = self._place(position, air)

        # Order of the three beats of a PRB
        if self.group is not None:
            group_layer, group_prb, count, group_window = self.group
            if count < BEATS_PER_PRB and (group_layer, group_prb) != (layer, prb):
                if group_window is not None:
                    group_window.broken.add(group_layer)
                if window is not None:
                    window.broken.add(layer)
                self.group = (layer, prb, 1, window)
            elif count < BEATS_PER_PRB:
                self.group = (layer, prb, count + 1, window)
            else:
                self.group = (layer, prb, 1, window)
        else:
            self.group = (layer, prb, 1, window)
        if self.position is not None and self.position[0] == key and prb < self.position[1]:
            if window is not None:
                window.broken.add(layer)

        if window is not None:
            window.beats[layer].append((prb, word))
            window.energy[layer] += beat_energy(word)
        self.position = position

        if last and self.section is not None and self.section.descriptor.air_key == key \
                and prb >= self.section.descriptor.start_prb:
            self._close_section()
            self._next_section()

    def _place(self, position, air) -> Window | None:
        key, prb = position
        while True:
            if self.section is None:
                self._next_section(position)
                if self.section is None:
                    return None
            section = self.section
            descriptor = section.descriptor
            here = self.order(key)
            there = self.order(descriptor.air_key)
            if here > there or (here == there and prb >= section.end_prb):
                self._close_section()
                continue
            if here < there or prb < descriptor.start_prb:
                return None
            if section.air_time is None:
                section.air_time = air
            index = (prb - descriptor.start_prb) // WINDOW_PRBS
            for earlier in section.windows[:index]:
                if not earlier.decided:
                    self._decide(section, earlier)
            return section.windows[index]

    def _close_section(self) -> None:
        section = self.section
        for window in section.windows:
            if not window.decided:
                self._decide(section, window)
        self.section = None

    # Layer choice and dealing

    def _decide(self, section: Section, window: Window) -> None:
        window.decided = True
        self.windows_done += 1
        descriptor = section.descriptor
        frame, subframe, slot, symbol = section.air_time or (self.slot_now[0], *descriptor.air_key)
        limit = threshold_value(descriptor.threshold) * window.prb_count
        enable = self.top[REG_LAYER_ENABLE]
        per_frame = prbs_per_frame(self.top[REG_FRAME_BYTES], descriptor.width)
        for layer in range(LAYERS):
            if not enable >> layer & 1 or not window.complete(layer):
                continue
            if window.energy[layer] < limit:
                continue
            job = Job(index=len(self.jobs), layer=layer, start_prb=window.start_prb,
                      prb_count=window.prb_count, section_id=descriptor.section_id,
                      frame=frame, subframe=subframe, slot=slot, symbol=symbol,
                      method=descriptor.method, width=descriptor.width,
                      eaxc_id=self.top[REG_EAXC_ID + layer], per_frame=per_frame,
                      words=[word for _, word in window.beats[layer]])
            self._deal(job)

    def _deal(self, job: Job) -> None:
        self.jobs.append(job)
        job.first_seqid = self.sequence[job.layer]
        self.sequence[job.layer] = (self.sequence[job.layer] + job.frames) & 0xFF
        job.neutral = job_frames(job, PortSettings())
        free, clean, freed = self.ports.status(job)
        port = choose_port(self.top[REG_PORTS_IN_SERVICE], self.last_port, free, clean, freed)
        if port is None:
            job.dropped = True
            self.jobs_dropped += 1
            return
        job.port = port
        self.last_port = port
        settings = self.port_settings(port)
        for frame in job.neutral:
            self.frames[port].append((with_port(frame, settings), job))

    def frame_counts(self) -> list[int]:
        return [len(frames) for frames in self.frames]
