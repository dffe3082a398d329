"""Unit tests of the reference model against hand-worked examples."""

import random
import subprocess
import sys
from pathlib import Path

import pytest

import ulp_model as m

ROOT = Path(__file__).resolve().parent.parent


def prb(*head):
    return list(head) + [0] * (m.SAMPLES_PER_PRB - len(head))


def prb_words(samples):
    return [m.samples_to_beat(samples[8 * beat:8 * beat + 8]) for beat in range(3)]


def make_job(prb_count=1, width=16, method=m.METHOD_BFP, per_frame=30, words=None, **fields):
    values = dict(index=0, layer=0, start_prb=0, prb_count=prb_count, section_id=0,
                  frame=0, subframe=0, slot=0, symbol=0, method=method, width=width,
                  eaxc_id=0, per_frame=per_frame,
                  words=words if words is not None else [0] * (3 * prb_count))
    values.update(fields)
    return m.Job(**values)


# Block floating point

@pytest.mark.parametrize("width, exponent, high, low", [
    (8, 8, 0x7F, 0x80),
    (9, 7, 0x0FF, 0x100),
    (12, 4, 0x7FF, 0x800),
    (16, 0, 0x7FFF, 0x8000),
])
def test_bfp_extremes(width, exponent, high, low):
    parameter, codes = m.bfp_compress(prb(32767, -32768), width)
    assert parameter == exponent
    assert codes[:3] == [high, low, 0]


@pytest.mark.parametrize("width", [8, 9, 12, 16])
def test_bfp_all_zero(width):
    assert m.compress_prb(prb(), m.METHOD_BFP, width) == bytes(1 + 3 * width)


def test_bfp_small_block():
    parameter, codes = m.bfp_compress(prb(300, -5, -1), 8)
    assert parameter == 2
    assert codes[:4] == [0x4B, 0xFE, 0xFF, 0x00]


def test_bfp_minus_one_keeps_exponent_zero():
    parameter, codes = m.bfp_compress([-1] * 24, 8)
    assert parameter == 0
    assert codes == [0xFF] * 24


@pytest.mark.parametrize("width, head", [
    (8, bytes([0x08, 0x7F, 0x80, 0x00])),
    (9, bytes([0x07, 0x7F, 0xC0, 0x00])),
    (12, bytes([0x04, 0x7F, 0xF8, 0x00])),
    (16, bytes([0x00, 0x7F, 0xFF, 0x80, 0x00, 0x00])),
])
def test_bfp_prb_bytes(width, head):
    packed = m.compress_prb(prb(32767, -32768), m.METHOD_BFP, width)
    assert len(packed) == 1 + 3 * width
    assert packed[:len(head)] == head
    assert not any(packed[len(head):])


# Mu-law

@pytest.mark.parametrize("width, parameter, high, low", [
    (8, 0x80, 0x7F, 0xFF),
    (9, 0x90, 0x0FF, 0x1FF),
    (12, 0xC0, 0x7FF, 0xFFF),
    (16, 0x00, 0x3FFF, 0xBFFF),
])
def test_mulaw_extremes(width, parameter, high, low):
    found, codes = m.mulaw_compress(prb(32767, -32768), width)
    assert found == parameter
    assert codes[:3] == [high, low, 0]


@pytest.mark.parametrize("width, parameter", [(8, 0x8F), (9, 0x9F), (12, 0xCF), (16, 0x0F)])
def test_mulaw_all_zero(width, parameter):
    assert m.compress_prb(prb(), m.METHOD_MULAW, width) == bytes([parameter]) + bytes(3 * width)


def test_mulaw_width8_segments():
    parameter, codes = m.mulaw_compress(prb(100, 1, 3, -3), 8)
    assert parameter == 0x88
    assert codes[:5] == [0x79, 0x10, 0x28, 0xA7, 0x00]


def test_mulaw_width9_scaled():
    parameter, codes = m.mulaw_compress(prb(1000, -1001, 16), 9)
    assert parameter == 0x95
    assert codes[:3] == [0x0FE, 0x1FE, 0x040]


def test_mulaw_width12_segments():
    packed = m.compress_prb(prb(32767, 200, 256, -201), m.METHOD_MULAW, 12)
    assert packed[:7] == bytes([0xC0, 0x7F, 0xF0, 0xC8, 0x10, 0x08, 0xC8])


def test_mulaw_width16_small():
    parameter, codes = m.mulaw_compress(prb(32767, 4095, 6144, -6145), 16)
    assert parameter == 0x00
    assert codes[:4] == [0x3FFF, 0x0FFF, 0x1800, 0x9800]


def test_mulaw_minus_one_block():
    parameter, codes = m.mulaw_compress([-1] * 24, 8)
    assert parameter == 0x8F
    assert codes == [0xFF] * 24


@pytest.mark.parametrize("method", [m.METHOD_BFP, m.METHOD_MULAW])
@pytest.mark.parametrize("width", range(8, 17))
def test_prb_length_every_width(method, width):
    assert len(m.compress_prb(prb(12345, -20000, 7), method, width)) == 1 + 3 * width


# Frame size

@pytest.mark.parametrize("frame_bytes, width, expected", [
    (1514, 16, 30),
    (1514, 8, 59),
    (1514, 12, 39),
    (9000, 8, 63),
    (16383, 16, 63),
    (200, 16, 3),
    (134, 16, 2),
    (133, 16, 1),
    (85, 16, 1),
    (60, 16, 1),
    (20, 8, 1),
    (0, 8, 1),
])
def test_prbs_per_frame(frame_bytes, width, expected):
    assert m.prbs_per_frame(frame_bytes, width) == expected


# Headers and beats

SETTINGS = m.PortSettings(mac_da=bytes.fromhex("021122334455"),
                          mac_sa=bytes.fromhex("0266778899aa"),
                          vlan_tci=0xE064)


def test_header_bytes():
    job = make_job(prb_count=5, width=9, method=m.METHOD_MULAW, layer=3, start_prb=261,
                   section_id=0xABC, frame=0x5A, subframe=7, slot=45, symbol=13,
                   eaxc_id=0x1234, first_seqid=0xFE)
    expected = bytes.fromhex(
        "021122334455" "0266778899aa" "8100" "e064" "aefe" "1000" "009a"
        "1234" "fe80105a" "7b" "4d" "abc1" "05" "05" "93" "00")
    frame = m.job_frames(job, SETTINGS)[0]
    assert len(frame) == 36 + 5 * 28
    assert frame[:36] == expected


def test_header_bfp_width16():
    job = make_job(prb_count=2, width=16, start_prb=40, section_id=1)
    header = m.job_frames(job, SETTINGS)[0][:36]
    assert header[20:22] == (36 + 2 * 49 - 22).to_bytes(2, "big")
    assert header[30:36] == bytes([0x00, 0x10, 40, 2, 0x01, 0x00])


def test_frame_split_boundaries():
    job = make_job(prb_count=40, width=16, per_frame=30, start_prb=200, first_seqid=0xFF)
    frames = m.job_frames(job, SETTINGS)
    assert [len(frame) for frame in frames] == [36 + 30 * 49, 36 + 10 * 49]
    assert [frame[24] for frame in frames] == [0xFF, 0x00]
    assert [(frame[31] & 3) << 8 | frame[32] for frame in frames] == [200, 230]
    assert [frame[33] for frame in frames] == [30, 10]


@pytest.mark.parametrize("prb_count, per_frame, sizes", [
    (30, 30, [30]),
    (31, 30, [30, 1]),
    (7, 3, [3, 3, 1]),
    (3, 1, [1, 1, 1]),
])
def test_frame_counts(prb_count, per_frame, sizes):
    job = make_job(prb_count=prb_count, width=8, per_frame=per_frame)
    frames = m.job_frames(job, SETTINGS)
    assert [frame[33] for frame in frames] == sizes


def test_payload_order_follows_prbs():
    first = prb(32767, -32768)
    second = prb(5, -6)
    job = make_job(prb_count=2, width=8, per_frame=1, words=prb_words(first) + prb_words(second))
    frames = m.job_frames(job, SETTINGS)
    assert frames[0][36:39] == bytes([0x08, 0x7F, 0x80])
    assert frames[1][36:39] == bytes([0x00, 0x05, 0xFA])


@pytest.mark.parametrize("length, beats, keep", [(61, 8, 0x1F), (134, 17, 0x3F), (184, 23, 0xFF), (36, 5, 0x0F)])
def test_beats_and_tkeep(length, beats, keep):
    found = m.frame_beats(bytes(length))
    assert len(found) == beats
    assert [beat[1] for beat in found[:-1]] == [0xFF] * (beats - 1)
    assert found[-1][1] == keep
    assert [beat[2] for beat in found] == [0] * (beats - 1) + [1]


def test_byte_lanes():
    beats = m.frame_beats(bytes(range(1, 13)))
    assert beats[0][0] == 0x0807060504030201
    assert beats[1] == (0x0C0B0A09, 0x0F, 1)


def test_re_lanes():
    word = 1 << 127 | 0x7FFF << 112 | 0x8000 << 96 | 0x0001FFFF
    samples = m.beat_samples(word)
    assert samples[:2] == [1, -1]
    assert samples[6:] == [-1, -32768]
    assert m.samples_to_beat(samples) == word


def test_energy_and_threshold_value():
    assert m.beat_energy(m.samples_to_beat([3, 4, -32768, 0, 0, 0, 0, 1])) == 25 + 2 ** 30 + 1
    assert m.threshold_value(0x21) == 16
    assert m.threshold_value(0xFF) == 15 << 30
    assert m.threshold_value(0x0F) == 15


# Block behaviour

def build(in_service=0xF, frame_bytes=1514):
    model = m.UplinkPacketizer()
    model.write_register(m.REG_PORTS_IN_SERVICE, in_service)
    model.write_register(m.REG_FRAME_BYTES, frame_bytes)
    model.strobe(1, 0, 0, 0)
    return model


def send_prb(model, layer, prb_number, samples=None, symbol=0, last=False):
    words = prb_words(samples if samples is not None else prb(1000, -1000))
    for beat, word in enumerate(words):
        model.re_beat(word, layer, prb_number, symbol, last and beat == 2)


def section(start, count, **fields):
    values = dict(section_id=5, subframe=0, slot=0, symbol=0, start_prb=start,
                  prb_count=count, method=m.METHOD_BFP, width=16, threshold=0)
    values.update(fields)
    return m.Descriptor(**values).encode()


def send_symbol(model, layers, first, count, symbol=0, last=True):
    for prb_number in range(first, first + count):
        for layer in layers:
            final = last and prb_number == first + count - 1 and layer == layers[-1]
            send_prb(model, layer, prb_number, symbol=symbol, last=final)


def test_descriptor_round_trip():
    word = section(17, 40, section_id=0xFED, subframe=9, slot=33, symbol=12,
                   method=m.METHOD_MULAW, width=9, threshold=0xA7)
    decoded = m.Descriptor.decode(word)
    assert (decoded.section_id, decoded.slot, decoded.width, decoded.threshold) == (0xFED, 33, 9, 0xA7)
    assert word >> 15 & 0xF == 9
    assert m.Descriptor.decode(section(0, 1, width=16)).width == 16
    assert section(0, 1, width=16) >> 15 & 0xF == 0


def test_rotation_over_ports_in_service():
    model = build(in_service=0b1010)
    model.descriptor(section(0, 2))
    send_symbol(model, [0, 1, 2, 4, 7], 0, 2)
    assert [job.port for job in model.jobs] == [1, 3, 1, 3, 1]
    model = build(in_service=0b1100)
    model.descriptor(section(0, 1))
    send_symbol(model, [5], 0, 1)
    assert model.jobs[0].port == 2


def test_rotation_continues_after_service_change():
    model = build(in_service=0b0011)
    model.descriptor(section(0, 1))
    send_symbol(model, [0, 1, 2], 0, 1)
    assert [job.port for job in model.jobs] == [0, 1, 0]
    model.write_register(m.REG_PORTS_IN_SERVICE, 0b0101)
    model.strobe(1, 0, 0, 1)
    model.descriptor(section(0, 1, symbol=1))
    send_symbol(model, [0, 1], 0, 1, symbol=1)
    assert [job.port for job in model.jobs[3:]] == [2, 0]


# Dealing rule

def test_rotation_skips_busy_port():
    assert m.choose_port(0xF, 0, free=0b1101, clean=0xF) == 2
    assert m.choose_port(0xF, 3, free=0b1110, clean=0xF) == 1
    assert m.choose_port(0b1010, None, free=0b1000, clean=0xF) == 3


def test_free_and_clean_port_first():
    # Port 0 took the last job, 1 is sending, 2 has just dropped, 3 is free
    assert m.choose_port(0xF, 0, free=0b1100, clean=0b1011) == 3


def test_dropping_port_keeps_only_its_turn():
    # Port 3 sending too: the job waits for port 1, the first of the rotation
    assert m.choose_port(0xF, 0, free=0b0100, clean=0b1011, freed=[(1, True)]) == 1
    assert m.choose_port(0xF, 0, free=0b0100, clean=0b1011, freed=[(3, True), (1, True)]) == 3
    assert m.choose_port(0xF, 0, free=0b0100, clean=0b1011, freed=[(0, True)]) == 0
    # Port 1 comes back unclean, yet it is the port waited for
    assert m.choose_port(0xF, 0, free=0b0100, clean=0b0011, freed=[(1, False)]) == 1
    # Port 2 first in the rotation: its turn, although it dropped
    assert m.choose_port(0xF, 1, free=0b0100, clean=0b1011) == 2
    with pytest.raises(ValueError):
        m.choose_port(0xF, 0, free=0b0100, clean=0b1011, freed=[(2, False)])


def test_waited_port_takes_job_unclean():
    assert m.choose_port(0b0110, 2, free=0, clean=0, freed=[(2, False), (1, False)]) == 1
    assert m.choose_port(0b0110, 2, free=0, clean=0b0100, freed=[(2, True), (1, False)]) == 2


def test_no_port_in_service():
    assert m.choose_port(0, 2, free=0xF, clean=0xF) is None
    assert m.rotation(0b1001, 3) == [0, 3]
    assert m.rotation(0b1111, None) == [0, 1, 2, 3]


def test_model_deals_through_port_view():
    # Job 1 finds port 1 busy and goes to 2; job 2 waits for port 3, which
    # comes free after the dropping port 0
    ports = m.ScriptedPorts([(0xF, 0xF, []), (0b1101, 0xF, []), (0b0001, 0b1110, [(0, False), (3, True)])])
    model = m.UplinkPacketizer(ports)
    model.write_register(m.REG_PORTS_IN_SERVICE, 0xF)
    model.write_register(m.port_register(2, m.PORT_VLAN_TCI), 0x0222)
    model.write_register(m.port_register(3, m.PORT_VLAN_TCI), 0x0333)
    model.strobe(1, 0, 0, 0)
    model.descriptor(section(0, 1))
    send_symbol(model, [0, 1, 2, 3], 0, 1)
    assert [job.port for job in model.jobs] == [0, 2, 3, 0]
    assert model.frames[2][0][0][14:16] == bytes([0x02, 0x22])
    assert model.frames[3][0][0][14:16] == bytes([0x03, 0x33])


def test_chosen_port_is_kept():
    ports = m.ScriptedPorts([(0b0100, 0b1011, [(1, False), (3, True)])])
    model = m.UplinkPacketizer(ports)
    model.write_register(m.REG_PORTS_IN_SERVICE, 0xF)
    model.last_port = 0
    model.strobe(1, 0, 0, 0)
    model.descriptor(section(0, 1))
    send_symbol(model, [5], 0, 1)
    job = model.jobs[0]
    assert job.port == 1
    model.write_register(m.REG_PORTS_IN_SERVICE, 0b1000)
    model.write_register(m.port_register(1, m.PORT_VLAN_TCI), 0x0ABC)
    assert job.port == 1 and model.frame_counts() == [0, 1, 0, 0]
    assert model.frames[1][0][0][14:16] == bytes(2)


def test_frames_are_port_neutral_until_dealt():
    settings = m.PortSettings(mac_da=bytes.fromhex("021122334455"), mac_sa=bytes.fromhex("0266778899aa"),
                              vlan_tci=0xE064)
    job = make_job(prb_count=2, width=9)
    neutral = m.job_frames(job, m.PortSettings())
    assert neutral[0][:12] == bytes(12) and neutral[0][14:16] == bytes(2)
    assert [m.with_port(frame, settings) for frame in neutral] == m.job_frames(job, settings)


def test_sequence_continues_across_ports():
    model = build(in_service=0xF, frame_bytes=36 + 2 * 49)
    model.descriptor(section(0, 3))
    send_symbol(model, [0, 1, 2], 0, 3)
    model.strobe(1, 0, 0, 1)
    model.descriptor(section(10, 5, symbol=1))
    send_symbol(model, [0, 2], 10, 5, symbol=1)
    layer0 = [job for job in model.jobs if job.layer == 0]
    assert [(job.port, job.first_seqid, job.frames) for job in layer0] == [(0, 0, 2), (3, 2, 3)]
    sequence = [frame[24] for port in range(4) for frame, job in model.frames[port] if job.layer == 0]
    assert sorted(sequence) == [0, 1, 2, 3, 4]
    assert model.sequence[2] == 5


def test_sequence_wraps():
    model = build(in_service=1, frame_bytes=60)
    for symbol in range(7):
        model.strobe(1, 0, 0, symbol)
        model.descriptor(section(0, 40, symbol=symbol))
        send_symbol(model, [0], 0, 40, symbol=symbol)
    assert len(model.frames[0]) == 280
    assert [frame[24] for frame, _ in model.frames[0][254:258]] == [254, 255, 0, 1]


def test_windows_of_long_section():
    model = build()
    model.descriptor(section(10, 100, section_id=0x77))
    send_symbol(model, [4], 10, 100)
    assert [(job.start_prb, job.prb_count, job.section_id) for job in model.jobs] == \
        [(10, 40, 0x77), (50, 40, 0x77), (90, 20, 0x77)]
    assert model.windows_done == 3


def test_window_decided_on_later_prb():
    model = build()
    model.descriptor(section(0, 41))
    send_symbol(model, [0], 0, 40, last=False)
    assert model.jobs == [] and model.windows_done == 0
    model.re_beat(0, 1, 40, 0)
    assert len(model.jobs) == 1 and model.windows_done == 1
    model.re_beat(0, 1, 40, 0, True)
    assert len(model.jobs) == 1 and model.windows_done == 2


def test_threshold_at_equality():
    model = build()
    model.descriptor(section(0, 1, threshold=0x21))
    send_prb(model, 0, 0, prb(4))
    send_prb(model, 1, 0, prb(3, 2, 1, 1))
    send_prb(model, 2, 0, prb(4, 1))
    send_prb(model, 3, 0, prb(), last=True)
    assert [job.layer for job in model.jobs] == [0, 2]


def test_threshold_scales_with_window_prbs():
    model = build()
    model.descriptor(section(0, 2, threshold=0x21))
    values = {0: (4, 4), 1: (5, 2), 2: (3, 5)}
    for prb_number in range(2):
        for layer, pair in values.items():
            send_prb(model, layer, prb_number, prb(pair[prb_number]), last=prb_number == 1 and layer == 2)
    assert [job.layer for job in model.jobs] == [0, 2]


def test_layer_enable_masks():
    model = build()
    model.write_register(m.REG_LAYER_ENABLE, 0b1010)
    model.descriptor(section(0, 1))
    send_symbol(model, [0, 1, 2, 3], 0, 1)
    assert [job.layer for job in model.jobs] == [1, 3]


def test_absent_prb_drops_layer():
    model = build()
    model.descriptor(section(0, 3))
    for prb_number in range(3):
        layers = [0, 1] if prb_number != 1 else [0]
        for layer in layers:
            send_prb(model, layer, prb_number, last=prb_number == 2 and layer == layers[-1])
    assert [job.layer for job in model.jobs] == [0]


def test_broken_group_drops_both_layers():
    model = build()
    model.descriptor(section(0, 1))
    words = prb_words(prb(9))
    model.re_beat(words[0], 0, 0, 0)
    model.re_beat(words[1], 0, 0, 0)
    model.re_beat(words[0], 1, 0, 0)
    model.re_beat(words[1], 1, 0, 0)
    model.re_beat(words[2], 1, 0, 0)
    send_prb(model, 2, 0, last=True)
    assert [job.layer for job in model.jobs] == [2]


@pytest.mark.parametrize("start, count, width", [
    *[(0, 4, width) for width in range(1, 8)],
    (0, 0, 16),
    (200, 74, 16),
    (272, 2, 8),
])
def test_descriptor_discards(start, count, width):
    model = build()
    model.descriptor(section(start, count, width=width))
    assert model.desc_dropped == 1
    send_symbol(model, [0], 0, 4)
    assert model.jobs == []


def test_last_prb_of_carrier_is_accepted():
    model = build()
    model.descriptor(section(200, 73))
    assert model.desc_dropped == 0
    send_symbol(model, [0], 200, 73)
    assert [job.prb_count for job in model.jobs] == [40, 33]


def test_late_descriptor_is_dropped():
    model = build()
    send_symbol(model, [0], 0, 5, last=False)
    model.descriptor(section(5, 2))
    assert model.desc_dropped == 0
    model.descriptor(section(2, 2))
    assert model.desc_dropped == 1
    send_symbol(model, [0], 5, 3)
    assert [job.start_prb for job in model.jobs] == [5]


def test_descriptor_behind_open_section_is_dropped_when_passed():
    model = build()
    model.descriptor(section(0, 10))
    send_symbol(model, [0], 0, 4, last=False)
    model.descriptor(section(5, 2))
    model.descriptor(section(20, 2))
    assert model.desc_dropped == 0
    send_symbol(model, [0], 4, 16, last=False)
    assert model.desc_dropped == 1
    send_symbol(model, [0], 20, 2)
    assert [(job.start_prb, job.prb_count) for job in model.jobs] == [(0, 10), (20, 2)]



def idle_subframes(model, subframe, count):
    for step in range(1, count + 1):
        for symbol in range(14):
            model.strobe(1 + (subframe + step) // 10, (subframe + step) % 10, 0, symbol)


@pytest.mark.parametrize("idle", range(1, 13))
def test_idle_stream_keeps_timely_descriptor(idle):
    model = build()
    model.strobe(1, 7, 0, 3)
    model.descriptor(section(0, 2, subframe=7, symbol=3))
    send_symbol(model, [0], 0, 2, symbol=3)
    idle_subframes(model, 7, idle)
    model.descriptor(section(0, 2, subframe=(7 + idle) % 10, symbol=3))
    send_symbol(model, [0], 0, 2, symbol=3)
    assert model.desc_dropped == 0
    assert [job.subframe for job in model.jobs] == [7, (7 + idle) % 10]


@pytest.mark.parametrize("start", [30, 31, 100, 272])
def test_descriptor_after_a_later_symbol_is_dropped(start):
    model = build()
    send_symbol(model, [1], 0, 31, symbol=0)
    model.strobe(1, 0, 0, 1)
    send_prb(model, 1, 0, symbol=1)
    model.descriptor(section(start, 1, symbol=0))
    assert model.desc_dropped == 1
    model.descriptor(section(20, 2, symbol=1))
    send_symbol(model, [1], 1, 30, symbol=1)
    assert [(job.symbol, job.start_prb) for job in model.jobs] == [(1, 20)]
    assert model.windows_done == 1


def test_descriptor_bounds_around_the_strobe():
    model = build()
    model.strobe(1, 8, 0, 2)
    send_symbol(model, [0], 0, 3, symbol=2)
    # Five subframes ahead is early, six is read as four behind and so passed
    model.descriptor(section(0, 1, subframe=3, symbol=0))
    assert model.desc_dropped == 0
    model.descriptor(section(0, 1, subframe=4, symbol=0))
    assert model.desc_dropped == 1
    # A late descriptor four subframes behind is still recognised
    model.descriptor(section(0, 1, subframe=4, slot=0, symbol=13))
    assert model.desc_dropped == 2


def test_timely_descriptor_with_absent_prbs_passes_without_drop():
    model = build()
    model.descriptor(section(0, 10))
    model.descriptor(section(15, 2))
    model.descriptor(section(20, 2))
    send_symbol(model, [0], 0, 10, last=False)
    send_symbol(model, [0], 20, 2)
    assert model.desc_dropped == 0
    assert [job.start_prb for job in model.jobs] == [0, 20]
    assert model.windows_done == 3

def test_back_to_back_sections():
    model = build()
    model.descriptor(section(0, 10, section_id=1))
    model.descriptor(section(10, 3, section_id=2))
    send_symbol(model, [6], 0, 13)
    assert model.desc_dropped == 0
    assert [(job.section_id, job.start_prb) for job in model.jobs] == [(1, 0), (2, 10)]


def test_out_of_order_descriptor_is_dropped():
    model = build()
    model.descriptor(section(30, 5))
    model.descriptor(section(10, 5))
    send_symbol(model, [0], 0, 40)
    assert model.desc_dropped == 1
    assert [job.start_prb for job in model.jobs] == [30]


def test_uncovered_res_are_not_sent():
    model = build()
    model.descriptor(section(5, 2))
    send_symbol(model, [0, 1], 0, 10)
    assert [(job.layer, job.start_prb) for job in model.jobs] == [(0, 5), (1, 5)]


def test_late_beats_belong_to_previous_slot():
    model = build()
    model.strobe(7, 3, 1, 13)
    model.descriptor(section(0, 1, subframe=3, slot=1, symbol=13))
    model.strobe(7, 4, 0, 0)
    model.descriptor(section(0, 1, subframe=4, slot=0, symbol=0))
    send_symbol(model, [0], 0, 1, symbol=13)
    send_symbol(model, [1], 0, 1, symbol=0)
    assert [(job.layer, job.frame, job.subframe, job.slot, job.symbol) for job in model.jobs] == \
        [(0, 7, 3, 1, 13), (1, 7, 4, 0, 0)]
    assert model.desc_dropped == 0


def test_no_port_in_service_drops():
    model = build(in_service=0)
    model.descriptor(section(0, 1))
    send_symbol(model, [0, 1], 0, 1)
    assert model.jobs_dropped == 2
    assert model.frame_counts() == [0, 0, 0, 0]


def test_register_reads():
    model = m.UplinkPacketizer()
    assert model.read_register(m.REG_ID) == 0x554C5001
    assert model.read_register(m.REG_FRAME_BYTES) == 1514
    assert model.read_register(m.REG_EAXC_ID + 9) == 9
    assert model.read_register(m.port_register(2, m.PORT_START_WORDS)) == 32
    model.write_register(m.REG_TDD_PERIOD, 0)
    assert model.read_register(m.REG_TDD_PERIOD) == 1
    model.write_register(m.REG_ID, 0)
    assert model.read_register(m.REG_ID) == 0x554C5001
    model.write_register(m.port_register(3, m.PORT_VLAN_TCI), 0x1234E064)
    assert model.read_register(m.port_register(3, m.PORT_VLAN_TCI)) == 0xE064
    assert model.read_register(0x0FF) == 0


# Round trip through a decoder

def bfp_expand(code, width, exponent):
    return m.to_signed(code, width) << exponent


def mulaw_bounds(code, width):
    mantissa_bits = width - 4
    reduce = max(0, 8 - mantissa_bits)
    body = code & ((1 << (width - 1)) - 1)
    segment = body >> mantissa_bits
    mantissa = body & ((1 << mantissa_bits) - 1)
    if segment == 0:
        low, step = mantissa, 1
    else:
        low, step = (1 << mantissa_bits | mantissa) << (segment - 1), 1 << (segment - 1)
    return code >> (width - 1), low << reduce, step << reduce


@pytest.mark.parametrize("width", range(8, 17))
def test_round_trip_error_bounds(width):
    rng = random.Random(width)
    for _ in range(200):
        bits = rng.randint(0, 15)
        samples = [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(24)]
        exponent, codes = m.bfp_compress(samples, width)
        for sample, code in zip(samples, codes):
            assert 0 <= sample - bfp_expand(code, width, exponent) < 1 << exponent
        parameter, codes = m.mulaw_compress(samples, width)
        shift = parameter & 0xF
        for sample, code in zip(samples, codes):
            sign, low, step = mulaw_bounds(code, width)
            scaled = sample << shift
            assert sign == (scaled < 0)
            assert low <= m.magnitude(scaled) < low + step


# Committed cases

def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        for path in sorted(folder.iterdir()):
            assert (committed / folder.name / path.name).read_bytes() == path.read_bytes(), path


def case_jobs(folder):
    """Port-neutral beats of each job in frames.hex."""
    jobs = []
    closed = False
    for line in (folder / "frames.hex").read_text().split():
        beat = int(line, 16)
        assert not closed
        if beat >> 79 & 1:
            assert beat == 1 << 79
            closed = True
        elif beat >> 78 & 1:
            jobs.append([beat & (1 << 78) - 1])
        else:
            jobs[-1].append(beat)
    assert closed
    return jobs


@pytest.mark.parametrize("name", ["widths", "threshold", "limits", "sequence", "contention", "workload"])
def test_stimulus_replays_to_expected_beats(name):
    folder = ROOT / "tests" / "cases" / name
    model = m.UplinkPacketizer()
    for line in (folder / "stim.hex").read_text().split():
        command = int(line, 16)
        opcode = command >> 188
        if opcode == 1:
            model.re_beat(command & (1 << 128) - 1, command >> 128 & 0xF, command >> 132 & 0x1FF,
                          command >> 141 & 0xF, bool(command >> 145 & 1))
        elif opcode == 2:
            model.descriptor(command & (1 << 64) - 1)
        elif opcode == 3:
            model.strobe(command & 0xFF, command >> 8 & 0xF, command >> 12 & 0x3F, command >> 18 & 0xF)
        elif opcode == 4:
            model.write_register(command & 0x1FF, command >> 32 & 0xFFFFFFFF)
        elif opcode == 6:
            mask = command >> 64 & 0xFFFFFFFF
            assert (model.read_register(command & 0x1FF) ^ command >> 32) & mask == 0
        elif opcode == 7:
            assert command >> 32 & 0xFFFFFFFF == sum(len(job.neutral) for job in model.jobs)
            assert command >> 64 & (1 << 124) - 1 == 0
        elif opcode == 9:
            assert command & ~3 == 9 << 188
        else:
            assert opcode in (0, 5, 8)
    expected = [[tdata | tkeep << 64 | tlast << 72 for frame in job.neutral
                 for tdata, tkeep, tlast in m.frame_beats(frame)] for job in model.jobs]
    assert case_jobs(folder) == expected
    assert not any(job.dropped for job in model.jobs)


def test_case_frames_name_their_job():
    for folder in sorted((ROOT / "tests" / "cases").iterdir()):
        jobs = case_jobs(folder)
        openings = set()
        for beats in jobs:
            end = next(index for index, beat in enumerate(beats) if beat >> 72 & 1)
            openings.add(tuple(beats[:end + 1]))
        assert len(openings) == len(jobs), folder.name
