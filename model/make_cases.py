import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from .trf_model import (
    ADDR_HIGH, ADDR_LOW, ADDR_LSB, CHANNEL_LSB, COMPARATOR_STRIDE, COMPARE_CONTROL, MASK_HI, MASK_LO,
    PORT_POST_COUNT, PORTS, TOP_CONTROL, TOP_LEVEL_MASK_HI, TOP_LEVEL_MASK_LO, TOP_LEVEL_STRIDE,
    TOP_TRIGGER_CONTROL, VALUE_HI, VALUE_LO, TracePort, TriggerConfig, TriggerSequencer, make_beat,
    make_transaction,
)

SAMPLE_PATH = Path(__file__).resolve().parents[1] / "tests" / "cases" / "model_check_sample.log"
SAMPLE_SEED = 7

# Pipeline delays of the synthetic bench only: they sit inside the checker's margins on purpose.
RANKER_DELAY = 3
FREEZE_DELAY = 7
FORCE_DELAY = 10
FIRST_EDGE = 40


@dataclass
class Capture:
    port_writes: list = field(default_factory=list)
    top_writes: list = field(default_factory=list)
    beats: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    force_edge: int = None


def comparator_writes(port, index, value=0, mask=0, rank=0, addr_low=0, addr_high=0, range_enable=False):
    base = index * COMPARATOR_STRIDE
    return [
        (port, base + VALUE_LO, value & 0xFFFFFFFF),
        (port, base + VALUE_HI, value >> 32),
        (port, base + MASK_LO, mask & 0xFFFFFFFF),
        (port, base + MASK_HI, mask >> 32),
        (port, base + ADDR_LOW, addr_low),
        (port, base + ADDR_HIGH, addr_high),
        (port, base + COMPARE_CONTROL, 1 | int(range_enable) << 1 | rank << 4),
    ]


def channel_mask(width=8):
    return ((1 << width) - 1) << (CHANNEL_LSB + 8 - width)


def pick(generator, items):
    return items[int(generator.random() * len(items))]


# TRAFFIC

def dense_traffic(generator, start, edges):
    beats = []
    for step in range(edges):
        edge = start + 2 * step
        burst = 200 <= step < 260 or 420 <= step < 450
        values = []
        for _ in range(2):
            channel = pick(generator, [0x12, 0x15, 0x12, 0x10] if burst else list(range(0x10, 0x18)))
            address = generator.getrandbits(16 if generator.random() < 0.3 else 24)
            values.append(make_transaction(channel, address, generator.getrandbits(32)))
        if step % 37 == 5:
            values[1] = values[0]
        if generator.random() < 0.97:
            beats.append((edge, make_beat(*values)))
    return beats


def counter_traffic(generator, start, edges, channels, density, address=0x400):
    beats = []
    data = {channel: generator.getrandbits(32) for channel in channels}
    for step in range(edges):
        if generator.random() >= density:
            continue
        values = []
        for _ in range(2):
            channel = pick(generator, channels)
            data[channel] = (data[channel] + 1 + generator.getrandbits(3)) & 0xFFFFFFFF
            values.append(make_transaction(channel, address + channel, data[channel]))
        beats.append((start + 2 * step, make_beat(*values)))
    return beats


def burst_traffic(generator, beats, start, edges, channels, low_share):
    kept = [(edge, beat) for edge, beat in beats if not start <= edge < start + 2 * edges]
    for step in range(edges):
        values = []
        for _ in range(2):
            address = generator.getrandbits(23) | (0 if generator.random() < low_share else 0x800000)
            values.append(make_transaction(pick(generator, channels), address, generator.getrandbits(32)))
        kept.append((start + 2 * step, make_beat(*values)))
    return sorted(kept)


def place(beats, edge, first, second):
    kept = [(beat_edge, beat) for beat_edge, beat in beats if beat_edge != edge]
    kept.append((edge, make_beat(first, second)))
    return sorted(kept)


def first_capture(generator, start):
    capture = Capture()
    writes = capture.port_writes
    writes += comparator_writes(0, 0, 0x10 << CHANNEL_LSB, channel_mask(5), rank=0)
    writes += comparator_writes(0, 1, 0x12 << CHANNEL_LSB, channel_mask(), rank=2)
    writes += comparator_writes(0, 2, rank=3, addr_low=0x1000, addr_high=0x1FFF, range_enable=True)
    writes += comparator_writes(0, 3, 0x15 << CHANNEL_LSB, channel_mask(), rank=1)
    writes += comparator_writes(1, 0, rank=0)
    writes += comparator_writes(1, 1, 0x42 << CHANNEL_LSB, channel_mask(), rank=2)
    writes += comparator_writes(1, 2, 0x41 << CHANNEL_LSB, channel_mask(), rank=1)
    writes += comparator_writes(1, 4, rank=3, addr_low=0, addr_high=0x7FFFFF, range_enable=True)
    writes += comparator_writes(1, 3, 0xDEADBEEF, 0xFFFFFFFF, rank=3)
    writes += comparator_writes(2, 0, 0x20 << CHANNEL_LSB, channel_mask(4), rank=0)
    writes += comparator_writes(2, 5, 0xABCDEF << ADDR_LSB, 0xFFFFFF << ADDR_LSB, rank=2)
    writes += comparator_writes(3, 0, 0x30 << CHANNEL_LSB, channel_mask(), rank=1)
    for port, post_count in enumerate([0, 20, 100, 300]):
        writes.append((port, PORT_POST_COUNT, post_count))
    capture.top_writes = [
        (TOP_TRIGGER_CONTROL, 2 | 1 << 8),
        (TOP_LEVEL_MASK_LO, 1 << (16 + 3)),
        (TOP_LEVEL_MASK_HI + TOP_LEVEL_STRIDE, 1 << 5),
    ]

    edges = 720
    end = start + 2 * edges
    capture.beats[0] = dense_traffic(generator, start, edges)
    capture.beats[1] = counter_traffic(generator, start, edges, [0x40, 0x41, 0x42, 0x43], 0.2, 0x900000)
    capture.beats[1] = burst_traffic(generator, capture.beats[1], start + 200, 120, [0x40, 0x41, 0x42], 0.3)
    capture.beats[1] = burst_traffic(generator, capture.beats[1], start + 440, 200, [0x42, 0x41], 0.97)
    capture.beats[2] = counter_traffic(generator, start, edges, [0x20, 0x21, 0x2E, 0x55], 0.3)
    capture.beats[3] = counter_traffic(generator, start, edges, [0x31, 0x32], 0.2)

    level_one = make_transaction(0x21, 0xABCDEF, 0x1234)
    capture.beats[2] = place(capture.beats[2], end - 500, make_transaction(0x21, 0x10, 1), level_one)
    capture.beats[1] = place(capture.beats[1], end - 440, make_transaction(0x41, 0x441, 0xDEADBEEF),
                             make_transaction(0x40, 0x440, 0x77))
    capture.beats[2] = place(capture.beats[2], end - 380, level_one, make_transaction(0x2E, 0x42E, 5))
    return capture


def second_capture(generator, start):
    capture = Capture()
    capture.port_writes += comparator_writes(3, 1, 0, channel_mask(), rank=0)
    capture.top_writes = [(TOP_TRIGGER_CONTROL, 0)]
    edges = 160
    capture.beats[0] = counter_traffic(generator, start, edges, [0x16, 0x17], 0.5)
    capture.beats[1] = counter_traffic(generator, start, edges, [0x40], 0.2)
    zero_beats = []
    for step in range(edges):
        channel = pick(generator, [0x00, 0x30, 0x00])
        value = 0 if channel == 0 else make_transaction(0x30, 0x99, step // 8)
        zero_beats.append((start + 2 * step, make_beat(value, value)))
    capture.beats[3] = zero_beats
    capture.force_edge = start + 2 * 110
    return capture


# SYNTHETIC BENCH

def run_capture(capture, ports, trigger):
    for port, offset, data in capture.port_writes:
        ports[port].config.write(offset, data)
    for offset, data in capture.top_writes:
        trigger.write(offset, data)
    for port in ports:
        port.arm()
    sequencer = TriggerSequencer(trigger)

    by_cycle = {}
    for port, beats in enumerate(capture.beats):
        for edge, beat in beats:
            by_cycle.setdefault(edge, {})[port] = (beat & ((1 << 64) - 1), 0)
            by_cycle.setdefault(edge + 1, {})[port] = (beat >> 64, 1)
    first = min(by_cycle)
    last = max(by_cycle)

    freeze = None
    stop_edges = [None] * PORTS
    cycle = first
    while cycle <= last or not all(port.stopped for port in ports):
        present = by_cycle.get(cycle, {})
        vectors = [ports[port].config.match_vector(present[port][0]) if port in present else 0
                   for port in range(PORTS)]
        if freeze is None:
            if sequencer.step(vectors, time=cycle):
                trigger_edges = [cycle - present[port][1] for port in present]
                freeze = min(trigger_edges) + FREEZE_DELAY
            elif capture.force_edge is not None and cycle == capture.force_edge:
                sequencer.force(cycle)
                freeze = cycle + FORCE_DELAY
            if freeze is not None:
                stop_edges = [freeze + 2 * port.config.post_count for port in ports]
        for number, port in enumerate(ports):
            if port.stopped:
                continue
            if stop_edges[number] is not None and cycle + RANKER_DELAY >= stop_edges[number]:
                port.stop()
                continue
            if cycle % 2 == 0:
                port.write_word()
            if number in present:
                port.offer(present[number][0], port.fill)
        cycle += 1
    return freeze, cycle


def synthesize_log(seed=SAMPLE_SEED):
    generator = random.Random(seed)
    ports = [TracePort(number) for number in range(PORTS)]
    trigger = TriggerConfig()
    lines = ["# Generated by model/make_cases.py: run it again instead of editing this file."]
    start = FIRST_EDGE
    for make_capture in (first_capture, second_capture):
        capture = make_capture(generator, start)
        for port, offset, data in capture.port_writes:
            lines.append(f"TRACE PORTCFG {port} {offset:03x} {data:08x}")
        for offset, data in capture.top_writes:
            lines.append(f"TRACE TOPCFG {offset:03x} {data:08x}")
        lines.append("TRACE ARM")
        freeze, end = run_capture(capture, ports, trigger)
        start = end + 200 + end % 2

        events = [(edge, port, f"TRACE BEAT {port} {edge} {beat:032x}")
                  for port, beats in enumerate(capture.beats) for edge, beat in beats]
        if capture.force_edge is not None:
            events.append((capture.force_edge, -1, f"TRACE TOPCFG {TOP_CONTROL:03x} {2:08x}"))
        lines += [text for _, _, text in sorted(events)]
        for port in ports:
            lines += [f"TRACE READOUT {word:016x}" for word in port.drain(freeze)]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the synthetic trace log used by the model tests.")
    parser.add_argument("--output", type=Path, default=SAMPLE_PATH)
    parser.add_argument("--seed", type=int, default=SAMPLE_SEED)
    arguments = parser.parse_args(argv)
    arguments.output.write_text(synthesize_log(arguments.seed))
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
