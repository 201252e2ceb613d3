import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import check_readout, make_cases, trf_model as trf  # noqa: E402
from model.record_decoder import DecodeError, decode_drain  # noqa: E402
from model.trf_model import (  # noqa: E402
    Compressor, DrainHeader, PortConfig, TraceBuffer, TracePort, TraceTop, TriggerConfig, TriggerSequencer,
    drain_words, encode_words, make_beat, make_transaction,
)

SAMPLE = make_cases.SAMPLE_PATH


# HELPERS

def lengths_for(bits):
    for count in range(1, bits // trf.HEADER_BITS + 1):
        extra = bits - trf.HEADER_BITS * count
        if extra % 8 == 0 and 0 <= extra // 8 <= 7 * count:
            lengths = []
            left = extra // 8
            for _ in range(count):
                lengths.append(min(7, left))
                left -= lengths[-1]
            return lengths
    raise ValueError(bits)


def values_for(lengths, channel=0):
    values = []
    value = channel << trf.CHANNEL_LSB
    for index, length in enumerate(lengths):
        if index == 0:
            assert channel == 0
            value = 1 << (8 * length - 1) if length else 0
        elif length:
            value ^= 1 << (8 * length - 1)
        values.append(value)
    return values


def filler(bits):
    if bits > trf.SEGMENT_CLOSE_BITS:
        values = values_for(lengths_for(bits - trf.RECORD_MAX_BITS)) + [full_record_value(1, 0x5A5A)]
    else:
        values = values_for(lengths_for(bits))
    compressor = Compressor()
    for value in values:
        compressor.add(value)
    assert compressor.segment_bits == bits
    return values


def full_record_value(channel=1, data=0x1234):
    return make_transaction(channel, 0xABCDEF, data)


def drain_of(values, freeze_time=100, port=0, fills=None):
    port_model = TracePort(port)
    port_model.config.write(trf.COMPARE_CONTROL, 1)
    for index, value in enumerate(values):
        port_model.offer(value, fills[index] if fills else 0)
    port_model.stop()
    return port_model, port_model.drain(freeze_time)


def decoded_values(drain):
    return [record.value for record in decode_drain(drain).records]


def bits_of(word, low, width):
    return word >> low & ((1 << width) - 1)


# CONSTANTS

def test_constants_match_package():
    text = (ROOT / "rtl" / "trf_pkg.sv").read_text()
    names = ["COMPARATORS", "PORTS", "RANKS", "TXN_BITS", "CHANNEL_LSB", "CHANNEL_BITS", "ADDR_LSB", "ADDR_BITS",
             "LEN_BITS", "HEADER_BITS", "WORD_BITS", "BUFFER_WORDS", "SEGMENT_WORDS", "QUEUE_WORDS",
             "HEADER_DRAIN_WORDS", "DROP_LEVEL_1", "DROP_LEVEL_2", "DROP_LEVEL_3", "DROP_LEVEL_ALL",
             "TIMESTAMP_BITS", "FIRST_PHASE_TIMESTAMP", "TRIGGER_LEVELS"]
    for name in names:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        assert found, f"{name} not in the package"
        assert int(found.group(1)) == getattr(trf, name), name
    assert re.search(r"LEN_PAD\s*=\s*4'hF", text)
    assert trf.SEGMENT_CLOSE_BITS == 16307


# TRANSACTIONS AND COMPARATORS

def test_transaction_fields():
    value = make_transaction(0xA5, 0x123456, 0xDEADBEEF)
    assert value == 0xA5123456DEADBEEF
    assert (trf.channel_of(value), trf.address_of(value), trf.data_of(value)) == (0xA5, 0x123456, 0xDEADBEEF)
    assert trf.split_beat(make_beat(1, 2)) == (1, 2)
    assert make_beat(1, 2) == 2 << 64 | 1


def test_comparator_value_mask_and_range():
    comparator = trf.Comparator(value=0x12 << 56, mask=0xFF << 56, enable=True)
    assert comparator.matches(make_transaction(0x12, 5, 6))
    assert not comparator.matches(make_transaction(0x13, 5, 6))
    comparator.enable = False
    assert not comparator.matches(make_transaction(0x12, 5, 6))
    ranged = trf.Comparator(enable=True, range_enable=True, addr_low=0x100, addr_high=0x1FF)
    assert [ranged.matches(make_transaction(0, address, 0)) for address in (0xFF, 0x100, 0x1FF, 0x200)] == [
        False, True, True, False]


def test_port_registers_match_vector_and_rank():
    config = PortConfig()
    config.write(0 * 0x20 + trf.COMPARE_CONTROL, 1 | 1 << 4)
    config.write(3 * 0x20 + trf.VALUE_HI, 0x07000000)
    config.write(3 * 0x20 + trf.MASK_HI, 0xFF000000)
    config.write(3 * 0x20 + trf.COMPARE_CONTROL + 2, 1 | 3 << 4)
    config.write(5 * 0x20 + trf.COMPARE_CONTROL, 2 << 4)
    assert config.read(3 * 0x20 + trf.COMPARE_CONTROL) == 0x31
    assert config.read(5 * 0x20 + 0x1C) == 0
    value = make_transaction(7, 0, 0)
    assert config.match_vector(value) == 0b1001
    assert config.rank(value) == 3
    assert config.rank(make_transaction(8, 0, 0)) == 1
    config.write(0 * 0x20 + trf.COMPARE_CONTROL, 0)
    assert config.rank(make_transaction(8, 0, 0)) is None
    config.write(trf.PORT_POST_COUNT, 0x12345)
    assert config.post_count == 0x2345


@pytest.mark.parametrize("fill, kept", [(0, 0), (3, 0), (4, 1), (5, 1), (6, 2), (7, 2), (8, 3), (9, 3),
                                        (10, 4), (16, 4)])
def test_drop_levels(fill, kept):
    assert trf.lowest_kept_rank(fill) == kept
    assert [trf.is_dropped(rank, fill) for rank in range(4)] == [rank < kept for rank in range(4)]


# RECORDS

def test_record_kinds_and_lengths():
    first = make_transaction(3, 0x10, 0x20)
    record = trf.make_record(first, None)
    assert (record.kind, record.length, record.width) == (1, 8, 77)
    assert record.bits & 0x1FFF == 8 | 1 << 4 | 3 << 5
    repeat = trf.make_record(first, first)
    assert (repeat.kind, repeat.length, repeat.width, repeat.bits) == (0, 0, 13, 3 << 5)
    small = trf.make_record(first ^ 0x100, first)
    assert (small.length, small.payload, small.width) == (2, 0x100, 29)
    zero = trf.make_record(0, None)
    assert (zero.kind, zero.length, zero.width, zero.bits) == (1, 0, 13, 1 << 4)


@pytest.mark.parametrize("name, values", [
    ("a_b_a", [full_record_value(1, 0xA), full_record_value(1, 0xB), full_record_value(1, 0xA)]),
    ("a_a", [full_record_value(2, 0x55)] * 5),
    ("zeros", [0, 0, 0, make_transaction(0, 0, 1), 0]),
    ("interleaved", [full_record_value(1, 1), full_record_value(2, 1), full_record_value(1, 1),
                     full_record_value(2, 2), full_record_value(1, 3)]),
    ("all_channels", [make_transaction(channel, channel, channel) for channel in range(256)] * 2),
])
def test_directed_round_trip(name, values):
    _, drain = drain_of(values)
    assert decoded_values(drain) == values


def test_repeated_value_is_thirteen_bits():
    value = full_record_value(9, 0x77)
    compressor = Compressor()
    compressor.add(value)
    assert compressor.segment_bits == 77
    for count in range(1, 4):
        compressor.add(value)
        assert compressor.segment_bits == 77 + 13 * count


def test_random_round_trip():
    generator = random.Random(11)
    for trial in range(12):
        channels = [generator.getrandbits(8) for _ in range(1 + trial % 5)]
        values = []
        for _ in range(generator.getrandbits(10)):
            channel = channels[generator.getrandbits(8) % len(channels)]
            choice = generator.random()
            if choice < 0.2 and values:
                value = values[-1]
            elif choice < 0.5:
                value = make_transaction(channel, 0x400, generator.getrandbits(8))
            else:
                value = make_transaction(channel, generator.getrandbits(24), generator.getrandbits(32))
            values.append(value)
        _, drain = drain_of(values)
        assert decoded_values(drain) == values


def test_dropped_transaction_is_not_a_base():
    first = make_transaction(4, 0, 0x100)
    dropped = make_transaction(4, 0, 0x1FF)
    third = make_transaction(4, 0, 0x101)
    port, drain = drain_of([first, dropped, third], fills=[0, 10, 0])
    assert port.drops == [1, 0, 0, 0]
    records = decode_drain(drain).records
    assert [record.value for record in records] == [first, third]
    assert records[1].length == 1


# SEGMENTS

def test_segment_stays_open_at_16307_bits():
    values = filler(16307) + [full_record_value()]
    compressor = Compressor()
    for value in values:
        compressor.add(value)
    assert compressor.segment_bits == trf.SEGMENT_BITS
    assert len(compressor.take_words()) == trf.SEGMENT_WORDS
    compressor.add(full_record_value(1, 0x99))
    assert compressor.segment_first_records == [0, len(values)]
    compressor.flush()
    words = compressor.take_words()
    assert bits_of(words[0], 0, 13) == 8 | 1 << 4 | 1 << 5
    _, drain = drain_of(values + [full_record_value(1, 0x99)])
    assert decoded_values(drain) == values + [full_record_value(1, 0x99)]


def test_segment_closes_above_16307_bits():
    values = filler(16308)
    words = encode_words(values + [full_record_value()])
    assert len(words) == trf.SEGMENT_WORDS + 1
    last = words[trf.SEGMENT_WORDS - 1]
    start = 16308 - 127 * 128
    assert bits_of(last, start, 4) == trf.LEN_PAD
    assert last >> (start + 4) == 0
    assert bits_of(words[trf.SEGMENT_WORDS], 0, 13) == 8 | 1 << 4 | 1 << 5
    _, drain = drain_of(values + [full_record_value()])
    assert decoded_values(drain) == values + [full_record_value()]


def test_segment_exactly_full():
    values = filler(trf.SEGMENT_BITS)
    words = encode_words(values + [0])
    assert len(words) == trf.SEGMENT_WORDS + 1
    assert words[trf.SEGMENT_WORDS] == 1 << 4 | trf.LEN_PAD << 13
    _, drain = drain_of(values + [0])
    assert decoded_values(drain) == values + [0]


@pytest.mark.parametrize("left", [0, 1, 2, 3, 4, 5, 12, 13, 76])
def test_pad_at_segment_close(left):
    values = filler(trf.SEGMENT_BITS - left) + [full_record_value()]
    words = encode_words(values)
    last = words[trf.SEGMENT_WORDS - 1]
    tail = last >> (trf.WORD_BITS - left)
    assert tail == (trf.LEN_PAD if left >= 4 else 0)
    _, drain = drain_of(values)
    assert decoded_values(drain) == values


@pytest.mark.parametrize("left", [0, 1, 2, 3, 4, 12, 13, 100])
def test_pad_at_flush(left):
    values = filler(3 * trf.WORD_BITS - left)
    words = encode_words(values)
    assert len(words) == 3
    assert words[2] >> (trf.WORD_BITS - left) == (trf.LEN_PAD if left >= 4 else 0)
    _, drain = drain_of(values)
    assert decoded_values(drain) == values


def test_empty_port_drains_header_only():
    port, drain = drain_of([], freeze_time=77, port=3)
    assert len(drain) == trf.HEADER_DRAIN_WORDS
    header = decode_drain(drain).header
    assert (header.port, header.count, header.wrapped, header.freeze_time) == (3, 0, False, 77)


# TRACE BUFFER

def test_buffer_wrap_and_first_segment_offset():
    buffer = TraceBuffer()
    for index in range(600):
        buffer.write(index)
    assert (buffer.count, buffer.wrapped, buffer.oldest, buffer.first_segment_offset) == (512, True, 88, 40)
    assert buffer.drained_words()[:2] == [88, 89]
    assert buffer.drained_words()[-1] == 599
    exact = TraceBuffer()
    for index in range(512):
        exact.write(index)
    assert (exact.wrapped, exact.oldest, exact.first_segment_offset) == (False, 0, 0)
    exact.write(512)
    assert (exact.wrapped, exact.oldest, exact.first_segment_offset) == (True, 1, 127)


def test_wrapped_drain_decodes_from_first_whole_segment():
    generator = random.Random(5)
    values = [make_transaction(generator.getrandbits(3), generator.getrandbits(24), generator.getrandbits(32))
              for _ in range(1100)]
    port, drain = drain_of(values)
    written = port.buffer.written
    assert written > trf.BUFFER_WORDS
    decoded = decode_drain(drain)
    header = decoded.header
    assert header.wrapped and header.count == trf.BUFFER_WORDS
    assert header.oldest == written % trf.BUFFER_WORDS
    assert header.offset == -written % trf.SEGMENT_WORDS
    segment = (written - trf.BUFFER_WORDS + header.offset) // trf.SEGMENT_WORDS
    first = port.compressor.segment_first_records[segment]
    assert [record.value for record in decoded.records] == values[first:]
    assert decoded.records[0].word == header.offset and decoded.records[0].kind == 1


# HEADER

def test_header_fields():
    header = DrainHeader(port=2, count=0x1FF, oldest=0x1AB, offset=0x55, wrapped=True,
                         freeze_time=0xABCDEF012345, drops=(1, 2, 3, 0xFFFFFFFF))
    words = header.words()
    assert words[0] == 0x1FF | 0x1AB << 16 | 0x55 << 32 | 1 << 39 | 2 << 40
    assert words[1] == 0xABCDEF012345
    assert words[2] == 1 | 2 << 32
    assert words[3] == 3 | 0xFFFFFFFF << 32
    assert DrainHeader.from_words(words) == header


def test_drain_word_order():
    header = DrainHeader(0, 1, 0, 0, False, 0, (0, 0, 0, 0))
    assert drain_words(header, [0x1111 << 64 | 0x2222])[4:] == [0x2222, 0x1111]


def test_readout_split():
    drains = [drain_of([full_record_value(1, port)] * (port * 40), port=port)[1] for port in range(4)]
    stream = [word for drain in drains for word in drain]
    assert trf.split_readout(stream) == drains
    with pytest.raises(ValueError, match="inside port 3"):
        trf.split_readout(stream[:-1])
    with pytest.raises(ValueError, match="follow port 3"):
        trf.split_readout(stream + [0])


# DECODER FAULTS

def corrupt(drain, word, value):
    changed = list(drain)
    changed[word] = value
    return changed


def test_decoder_rejects_bad_drains():
    values = [full_record_value(1, 1), full_record_value(1, 2)]
    _, drain = drain_of(values)
    body = drain[4]
    cases = [
        (corrupt(drain, 0, drain[0] | 1 << 30), "reserved"),
        (corrupt(drain, 0, drain[0] + 1), "buffer words"),
        (corrupt(drain, 0, drain[0] | 5 << 16), "not wrapped"),
        (corrupt(drain, 4, body & ~0xF | 9), "length 9"),
        (corrupt(drain, 4, body & ~0x10), "difference on channel"),
        (corrupt(drain, 5, drain[5] ^ 1 << 6), "is on channel"),
        (corrupt(drain, 5, drain[5] ^ 1 << 5), "zero top byte"),
        (corrupt(drain, 5, drain[5] | 1 << 60), "nonzero"),
        (drain[:-1], "half a buffer word"),
    ]
    for bad, message in cases:
        with pytest.raises(DecodeError, match=message):
            decode_drain(bad)


def test_decoder_rejects_early_close_and_late_pad():
    values = filler(16000) + [full_record_value()] * 3
    words = encode_words(values)
    early = words[:125] + [trf.LEN_PAD, 0, 0] + words[128:]
    header = DrainHeader(0, len(early), 0, 0, False, 0, (0, 0, 0, 0))
    with pytest.raises(DecodeError, match="more words follow"):
        decode_drain(drain_words(header, early))
    short = filler(16300)
    closed = encode_words(short)
    closed[-1] |= trf.LEN_PAD << (16300 % 128)
    closed += encode_words([full_record_value()])
    header = DrainHeader(0, len(closed), 0, 0, False, 0, (0, 0, 0, 0))
    with pytest.raises(DecodeError, match="at most 16307"):
        decode_drain(drain_words(header, closed))


# TRIGGER SEQUENCER

def sequencer_with(levels, masks, cross=()):
    config = TriggerConfig()
    config.write(trf.TOP_TRIGGER_CONTROL, levels)
    for level, (low, high) in enumerate(masks):
        config.write(trf.TOP_LEVEL_MASK_LO + 0x10 * level, low)
        config.write(trf.TOP_LEVEL_MASK_HI + 0x10 * level, high)
    for level in cross:
        config.write(trf.TOP_LEVEL_CONTROL + 0x10 * level, 1)
    return TriggerSequencer(config)


def test_sequencer_levels_in_order():
    sequencer = sequencer_with(2, [(1 << 16 + 3, 0), (0, 1 << 5)])
    assert not sequencer.step([0, 0, 1 << 5, 0])
    assert sequencer.level == 0
    assert not sequencer.step([0, 1 << 3, 1 << 5, 0], time=10)
    assert sequencer.level == 1 and not sequencer.triggered
    assert sequencer.step([0, 0, 1 << 5, 0], time=11)
    assert sequencer.triggered and sequencer.trigger_time == 11
    assert not sequencer.force()


def test_sequencer_port_masks_and_single_level():
    for port in range(4):
        low = 1 << (16 * port + 7) if port < 2 else 0
        high = 1 << (16 * (port - 2) + 7) if port >= 2 else 0
        sequencer = sequencer_with(1, [(low, high)])
        vectors = [0] * 4
        vectors[port] = 1 << 6
        assert not sequencer.step(vectors)
        vectors[port] = 1 << 7
        assert sequencer.step(vectors)


def test_sequencer_cross_in_force_and_disable():
    sequencer = sequencer_with(2, [(0, 0), (1, 0)], cross=[0])
    assert not sequencer.step([0] * 4, cross_trigger_in=True)
    assert sequencer.level == 1
    assert not sequencer.step([0] * 4, cross_trigger_in=True)
    assert sequencer.step([1, 0, 0, 0])
    disabled = sequencer_with(0, [(0xFFFFFFFF, 0xFFFFFFFF)])
    assert not disabled.step([0xFFFF] * 4)
    assert disabled.force(time=5) and disabled.trigger_time == 5


def test_arm_rules():
    top = TraceTop()
    top.write(0x000C, 1)
    top.write(0x0010, 1)
    assert top.sequencer.step([1, 0, 0, 0])
    top.write(0x0004, 1)
    assert top.sequencer.triggered
    top.readout()
    top.write(0x0004, 1)
    assert not top.sequencer.triggered and top.sequencer.level == 0
    top.write(0x0004, 2)
    assert top.sequencer.triggered


def test_register_map():
    top = TraceTop()
    assert top.read(0x0000) == (trf.ID_VALUE, True)
    assert top.read(0x5000) == (0, False)
    assert not top.write(0xF000, 1)
    assert top.write(0x000C, 0x1FF)
    assert top.read(0x000C) == (0x107, True)
    assert top.read(0x0003 | 0x0C) == (0x107, True)
    assert top.read(0x0050) == (0, True)
    top.write(0x2000 + 0x400, 9)
    assert top.read(0x2400) == (9, True)
    assert top.read(0x0064) == (0, True)
    assert top.read(0x0060, time=0x123456789ABC) == (0x56789ABC, True)
    assert top.read(0x0064) == (0x1234, True)


# READOUT CHECK

def sample_lines():
    return SAMPLE.read_text().splitlines()


def drain_spans(lines):
    rounds = []
    readout = []
    for index, line in enumerate(lines):
        if line.startswith("TRACE READOUT"):
            readout.append(index)
        elif line.startswith("TRACE ARM") and readout:
            rounds.append(readout)
            readout = []
    if readout:
        rounds.append(readout)
    spans = []
    for indices in rounds:
        words = [int(lines[index].split()[2], 16) for index in indices]
        position = 0
        ports = []
        for drain in trf.split_readout(words):
            ports.append(indices[position:position + len(drain)])
            position += len(drain)
        spans.append(ports)
    return spans


def with_readout(lines, index, change):
    changed = list(lines)
    value = int(changed[index].split()[2], 16)
    changed[index] = f"TRACE READOUT {change(value) & trf.READOUT_MASK:016x}"
    return changed


def errors_of(lines):
    return check_readout.check_log("\n".join(lines) + "\n").errors


def test_sample_is_current():
    assert SAMPLE.read_text() == make_cases.synthesize_log(), "run python3 -m model.make_cases"


def test_sample_passes():
    report = check_readout.check_log(SAMPLE.read_text())
    assert report.passed, report.errors
    assert len(report.notes) == 8
    text = "\n".join(report.notes)
    assert "wrapped" in text and "drops [0, 0, 0, 0]" in text
    assert re.search(r"drops \[[1-9]\d*, [1-9]\d*, [1-9]\d*, [1-9]\d*\]", text)


def corruptions():
    lines = sample_lines()
    spans = drain_spans(lines)
    port1 = spans[0][1]
    port3 = spans[1][3]
    first_beat = next(index for index, line in enumerate(lines) if line.startswith("TRACE BEAT 1"))
    level_line = next(index for index, line in enumerate(lines) if line.startswith("TRACE TOPCFG 024"))
    control_line = next(index for index, line in enumerate(lines) if line.startswith("TRACE TOPCFG 00c"))
    post_line = next(index for index, line in enumerate(lines) if line.startswith("TRACE PORTCFG 2 400"))
    return {
        "flipped payload bit": (with_readout(lines, port1[20], lambda word: word ^ 1 << 33), "port 1"),
        "flipped header port": (with_readout(lines, port1[0], lambda word: word ^ 1 << 40), "names port"),
        "flipped drop count": (with_readout(lines, port1[2], lambda word: word + 1), "drop counts"),
        "flipped freeze time": (with_readout(lines, port1[1], lambda word: word ^ 1), "different edges"),
        "late freeze everywhere": ([with_readout(lines, index, lambda word: word + 40)[index]
                                    if index in [span[1] for span in spans[0]] else line
                                    for index, line in enumerate(lines)], "outside"),
        "missing readout word": (lines[:port1[30]] + lines[port1[30] + 1:], "round 1"),
        "missing drain": (lines[:port3[0]], "ends inside the header of port 3"),
        "extra readout word": (lines + ["TRACE READOUT 0000000000000000"], "follow port 3"),
        "no trace lines": (["simulation finished"], "no TRACE lines"),
        "unparsed trace line": (lines[:5] + ["TRACE BEAT 0 12"] + lines[5:], "takes 3 fields"),
        "unknown trace line": (lines[:5] + ["TRACE WHATEVER 1"] + lines[5:], "unknown TRACE"),
        "x in readout": (lines[:port1[3]] + ["TRACE READOUT xxxxxxxxxxxxxxxx"] + lines[port1[3] + 1:], "not a hex"),
        "beat out of order": (lines[:first_beat + 1] + [lines[first_beat]] + lines[first_beat + 1:], "does not follow"),
        "lost transaction": (lines[:first_beat] + lines[first_beat + 1:], "port 1"),
        "other trigger level": (lines[:level_line] + ["TRACE TOPCFG 024 00000000"] + lines[level_line + 1:],
                                "no logged transaction satisfies"),
        "wrapped drops too low": (with_readout(lines, spans[0][0][2], lambda word: 0), "wrapped buffer"),
        "later stop": (lines[:post_line] + ["TRACE PORTCFG 2 400 00000000"] + lines[post_line + 1:], "port 2"),
        "sequencer disabled": (lines[:control_line] + ["TRACE TOPCFG 00c 00000000"] + lines[control_line + 1:],
                               "disabled"),
        "drain never came": (lines + ["TRACE ARM", f"TRACE BEAT 0 999998 {0:032x}"], "without its drain"),
    }


@pytest.mark.parametrize("name", list(corruptions()))
def test_check_fails_on_bad_log(name):
    lines, message = corruptions()[name]
    errors = errors_of(lines)
    assert errors, f"{name} passed the check"
    assert any(message in error for error in errors), errors


def test_check_fails_on_every_single_bit_of_a_checked_drain():
    lines = sample_lines()
    port1 = drain_spans(lines)[0][1]
    generator = random.Random(3)
    for _ in range(25):
        index = port1[generator.getrandbits(16) % len(port1)]
        bit = generator.getrandbits(6)
        assert errors_of(with_readout(lines, index, lambda word: word ^ 1 << bit)), (index, bit)


def test_bitstream_check_fails_on_an_extra_pad_word():
    words = encode_words(filler(3 * trf.WORD_BITS)) + [trf.LEN_PAD]
    header = DrainHeader(0, len(words), 0, 0, False, 0, (0, 0, 0, 0))
    decoded = decode_drain(drain_words(header, words))
    report = check_readout.Report()
    check_readout.check_bitstream(decoded, "port 0", report)
    assert report.errors and "re-encoding" in report.errors[0]


def test_check_fails_when_arm_lost_a_drain():
    lines = sample_lines()
    spans = drain_spans(lines)
    first = spans[0][0][0]
    last = spans[0][3][-1]
    errors = errors_of(lines[:first] + lines[last + 1:])
    assert any("no drain came before the next arm" in error for error in errors), errors


def test_command_line(tmp_path, capsys):
    good = tmp_path / "good.log"
    good.write_text(SAMPLE.read_text())
    assert check_readout.main(["--quiet", str(good)]) == 0
    bad = tmp_path / "bad.log"
    bad.write_text("")
    assert check_readout.main([str(bad)]) == 1
    assert check_readout.main([str(tmp_path / "absent.log")]) == 2
    assert "FAILED" in capsys.readouterr().out
