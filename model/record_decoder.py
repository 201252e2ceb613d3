from dataclasses import dataclass, field

from .trf_model import (
    BUFFER_WORDS, CHANNELS, HEADER_BITS, HEADER_DRAIN_WORDS, HEADER_RESERVED_MASKS, LEN_BITS, LEN_PAD,
    PAYLOAD_MAX_BYTES, READOUT_BITS, SEGMENT_CLOSE_BITS, SEGMENT_WORDS, WORD_BITS, DrainHeader, channel_of,
)


class DecodeError(Exception):
    pass


@dataclass(frozen=True)
class DecodedRecord:
    channel: int
    value: int
    kind: int
    length: int
    word: int          # buffer word holding the record header, counted from the first drained word
    bit: int           # header position inside that word


@dataclass
class SegmentEnd:
    first_word: int
    words: int
    end_bit: int
    reason: str


@dataclass
class DecodedDrain:
    header: DrainHeader
    buffer_words: list
    records: list = field(default_factory=list)
    segments: list = field(default_factory=list)


def buffer_words_of(drain):
    if len(drain) < HEADER_DRAIN_WORDS:
        raise DecodeError(f"drain has {len(drain)} words, fewer than its {HEADER_DRAIN_WORDS} header words")
    body = drain[HEADER_DRAIN_WORDS:]
    if len(body) % 2:
        raise DecodeError("drain ends with half a buffer word")
    return [body[index] | body[index + 1] << READOUT_BITS for index in range(0, len(body), 2)]


def check_header(header, header_words, buffer_count):
    for index, (word, reserved) in enumerate(zip(header_words, HEADER_RESERVED_MASKS)):
        if word & reserved:
            raise DecodeError(f"header word {index} has reserved bits set: {word:016x}")
    if header.count != buffer_count:
        raise DecodeError(f"header gives {header.count} buffer words but {buffer_count} follow")
    if header.count > BUFFER_WORDS:
        raise DecodeError(f"header gives {header.count} buffer words, more than the buffer's {BUFFER_WORDS}")
    if header.wrapped:
        if header.count != BUFFER_WORDS:
            raise DecodeError(f"wrapped buffer drains {header.count} words instead of {BUFFER_WORDS}")
        expected_offset = -header.oldest % SEGMENT_WORDS
        if header.offset != expected_offset:
            raise DecodeError(f"first-segment offset {header.offset} does not match oldest address "
                              f"{header.oldest} (expected {expected_offset})")
    elif header.oldest or header.offset:
        raise DecodeError(f"buffer not wrapped but oldest address is {header.oldest} "
                          f"and first-segment offset is {header.offset}")


def check_tail(segment, position, limit, word_offset):
    left = limit - position
    tail = segment >> position
    if left >= LEN_BITS and tail & LEN_PAD != LEN_PAD:
        raise DecodeError(f"word {word_offset + position // WORD_BITS}: {left} bits left after the last record "
                          f"at bit {position % WORD_BITS} but no pad code")
    rest = tail >> LEN_BITS if left >= LEN_BITS else tail
    if rest:
        raise DecodeError(f"word {word_offset + position // WORD_BITS}: pad after bit {position % WORD_BITS} "
                          f"has nonzero bits")


def decode_segment(words, first_word, is_last):
    segment = 0
    for index, word in enumerate(words):
        segment |= word << (WORD_BITS * index)
    limit = WORD_BITS * len(words)
    previous = {}
    records = []
    position = 0
    reason = "short"
    while limit - position >= HEADER_BITS:
        header = segment >> position & ((1 << HEADER_BITS) - 1)
        length = header & ((1 << LEN_BITS) - 1)
        word = first_word + position // WORD_BITS
        bit = position % WORD_BITS
        if length == LEN_PAD:
            reason = "pad"
            word_end = (position // WORD_BITS + 1) * WORD_BITS
            check_tail(segment & ((1 << word_end) - 1), position, word_end, first_word)
            if word_end != limit:
                raise DecodeError(f"word {word}: pad code at bit {bit} but "
                                  f"{(limit - word_end) // WORD_BITS} more words follow in the segment")
            break
        if length > PAYLOAD_MAX_BYTES:
            raise DecodeError(f"word {word}: record at bit {bit} has length {length}")
        width = HEADER_BITS + 8 * length
        if position + width > limit:
            raise DecodeError(f"word {word}: record at bit {bit} needs {width} bits, "
                              f"only {limit - position} are written in its segment")
        kind = header >> LEN_BITS & 1
        channel = header >> (LEN_BITS + 1) & (CHANNELS - 1)
        payload = segment >> (position + HEADER_BITS) & ((1 << (8 * length)) - 1)
        if length and not payload >> (8 * (length - 1)):
            raise DecodeError(f"word {word}: record at bit {bit} has length {length} but a zero top byte")
        if kind:
            if channel in previous:
                raise DecodeError(f"word {word}: full value on channel {channel} which already has one "
                                  f"in its segment")
            value = payload
        else:
            if channel not in previous:
                raise DecodeError(f"word {word}: difference on channel {channel} before any full value "
                                  f"in its segment")
            value = previous[channel] ^ payload
        if channel_of(value) != channel:
            raise DecodeError(f"word {word}: record at bit {bit} is on channel {channel} "
                              f"but its value {value:016x} is on channel {channel_of(value)}")
        previous[channel] = value
        records.append(DecodedRecord(channel, value, kind, length, word, bit))
        position += width
    else:
        check_tail(segment, position, limit, first_word)
    if not is_last and position <= SEGMENT_CLOSE_BITS:
        raise DecodeError(f"segment at word {first_word} closed with {position} bits used, "
                          f"at most {SEGMENT_CLOSE_BITS}")
    return records, SegmentEnd(first_word, len(words), position, reason)


def decode_drain(drain):
    header_words = drain[:HEADER_DRAIN_WORDS]
    buffer_words = buffer_words_of(drain)
    header = DrainHeader.from_words(header_words)
    check_header(header, header_words, len(buffer_words))
    decoded = DecodedDrain(header, buffer_words)
    start = header.offset
    while start < len(buffer_words):
        end = min(start + SEGMENT_WORDS, len(buffer_words))
        records, segment_end = decode_segment(buffer_words[start:end], start, end == len(buffer_words))
        decoded.records.extend(records)
        decoded.segments.append(segment_end)
        start = end
    return decoded
