import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

from .record_decoder import DecodeError, decode_drain
from .trf_model import (
    FREEZE_LATENCY_MAX, PORTS, RANKS, TOP_CONTROL, TRIGGER_LEVELS, PortConfig, TriggerConfig, encode_words,
    split_beat, split_readout,
)

# The ranker's delay behind the beat edge is not given at the ports, so the stop is placed only within this
# window around the freeze timestamp plus twice POST_COUNT, and the drop counts choose the cut inside it.
STOP_MARGIN_BEFORE = 16
STOP_MARGIN_AFTER = 4


class LogError(Exception):
    pass


@dataclass
class Transaction:
    port: int
    edge: int
    slot: int
    value: int
    vector: int
    rank: int
    line: int

    @property
    def cycle(self):
        return self.edge + self.slot


@dataclass
class Round:
    number: int
    first_line: int
    transactions: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    readout: list = field(default_factory=list)
    readout_line: int = 0
    force_written: bool = False
    post_counts: list = None
    trigger: TriggerConfig = None


@dataclass
class Firing:
    cycle: int
    edge: int
    transactions: list


@dataclass
class Report:
    errors: list = field(default_factory=list)
    notes: list = field(default_factory=list)

    @property
    def passed(self):
        return not self.errors


# LOG PARSING

def parse_number(text, base, bits, what, line_number):
    digits = text[2:] if base == 16 and text[:2].lower() == "0x" else text
    try:
        value = int(digits, base)
    except ValueError:
        raise LogError(f"line {line_number}: {what} '{text}' is not a {'hex' if base == 16 else 'decimal'} number")
    if value < 0 or value >> bits:
        raise LogError(f"line {line_number}: {what} '{text}' does not fit {bits} bits")
    return value


def parse_port(text, line_number):
    port = parse_number(text, 10, 8, "port", line_number)
    if port >= PORTS:
        raise LogError(f"line {line_number}: port {port} does not exist")
    return port


def parse_log(text):
    configs = [PortConfig() for _ in range(PORTS)]
    trigger = TriggerConfig()
    rounds = [Round(0, 1)]
    last_edges = [None] * PORTS
    edge_parity = None
    trace_lines = 0

    def snapshot(round_):
        round_.post_counts = [config.post_count for config in configs]
        round_.trigger = trigger.copy()

    for line_number, line in enumerate(text.splitlines(), 1):
        tokens = line.split()
        if "TRACE" not in tokens:
            continue
        trace_lines += 1
        tokens = tokens[tokens.index("TRACE") + 1:]
        kind = tokens[0] if tokens else ""
        arguments = tokens[1:]
        current = rounds[-1]
        expected = {"PORTCFG": 3, "TOPCFG": 2, "BEAT": 3, "ARM": 0, "READOUT": 1}
        if kind not in expected:
            raise LogError(f"line {line_number}: unknown TRACE line: {line.strip()}")
        if len(arguments) != expected[kind]:
            raise LogError(f"line {line_number}: TRACE {kind} takes {expected[kind]} fields: {line.strip()}")

        if kind == "PORTCFG":
            port = parse_port(arguments[0], line_number)
            offset = parse_number(arguments[1], 16, 12, "offset", line_number)
            data = parse_number(arguments[2], 16, 32, "value", line_number)
            configs[port].write(offset, data)
        elif kind == "TOPCFG":
            offset = parse_number(arguments[0], 16, 12, "offset", line_number)
            data = parse_number(arguments[1], 16, 32, "value", line_number)
            if offset & 0xFFC == TOP_CONTROL:
                current.force_written |= bool(data & 2)
            else:
                trigger.write(offset, data)
        elif kind == "BEAT":
            port = parse_port(arguments[0], line_number)
            edge = parse_number(arguments[1], 10, 48, "timestamp", line_number)
            beat = parse_number(arguments[2], 16, 128, "beat", line_number)
            if last_edges[port] is not None and edge <= last_edges[port]:
                raise LogError(f"line {line_number}: port {port} beat at timestamp {edge} does not follow "
                               f"its previous beat at {last_edges[port]}")
            if edge_parity is not None and edge % 2 != edge_parity:
                raise LogError(f"line {line_number}: beat timestamp {edge} is not on a half-rate edge "
                               f"(earlier beats have the other parity)")
            last_edges[port] = edge
            edge_parity = edge % 2
            if not current.readout:
                snapshot(current)
            for slot, value in enumerate(split_beat(beat)):
                vector = configs[port].match_vector(value)
                rank = configs[port].rank(value) if vector else None
                current.transactions[port].append(Transaction(port, edge, slot, value, vector, rank, line_number))
        elif kind == "ARM":
            if current.post_counts is None:
                snapshot(current)
            rounds.append(Round(len(rounds), line_number))
        elif kind == "READOUT":
            if not current.readout:
                current.readout_line = line_number
                snapshot(current)
            current.readout.append(parse_number(arguments[0], 16, 64, "readout word", line_number))

    if trace_lines == 0:
        raise LogError("the log has no TRACE lines")
    if rounds[-1].post_counts is None:
        snapshot(rounds[-1])
    return rounds


# TRIGGER SEQUENCE

def find_firing(round_, cross_always):
    config = round_.trigger
    if config.levels == 0:
        return None
    by_cycle = {}
    for transactions in round_.transactions:
        for transaction in transactions:
            if transaction.vector:
                by_cycle.setdefault(transaction.cycle, []).append(transaction)
    if not by_cycle:
        if not cross_always:
            return None
        cycles = []
    else:
        cycles = sorted(by_cycle)
    level = 0
    start = (cycles[0] if cycles else 0) - TRIGGER_LEVELS if cross_always else None
    cycle_list = range(start, (cycles[-1] if cycles else 0) + TRIGGER_LEVELS + 1) if cross_always else cycles
    for cycle in cycle_list:
        present = by_cycle.get(cycle, [])
        vectors = [0] * PORTS
        for transaction in present:
            vectors[transaction.port] = transaction.vector
        if not config.satisfied(level, vectors, cross_always):
            continue
        if level == min(config.levels, TRIGGER_LEVELS) - 1:
            mask_hits = [transaction for transaction in present
                         if transaction.vector & config.level_masks[level][transaction.port]]
            if mask_hits:
                return Firing(cycle, min(transaction.edge for transaction in mask_hits), mask_hits)
            return Firing(cycle, cycle, [])
        level += 1
    return None


def freeze_window(round_, report, label):
    config = round_.trigger
    if config.levels == 0:
        if not round_.force_written:
            report.errors.append(f"{label}: the buffers froze although the sequencer is disabled "
                                 f"(levels {config.levels}) and no force was written")
            return None
        return None, None, [], "force"
    uses_cross = any(config.level_cross_in[:min(config.levels, TRIGGER_LEVELS)])
    late = find_firing(round_, cross_always=False)
    early = find_firing(round_, cross_always=True) if uses_cross else late
    upper = late.edge + FREEZE_LATENCY_MAX if late else None
    if round_.force_written:
        return None, upper, [], "force"
    if early is None:
        report.errors.append(f"{label}: no logged transaction satisfies the programmed sequence of "
                             f"{config.levels} levels, yet the buffers froze")
        return None
    exact = [] if uses_cross else late.transactions
    source = "cross_trigger_in" if uses_cross else (
        f"transaction {late.transactions[0].value:016x} on port {late.transactions[0].port} "
        f"at edge {late.edge} (line {late.transactions[0].line})")
    return early.edge + 1, upper, exact, source


# PORT CHECKS

def embed_forward(records, matching):
    positions = []
    cursor = 0
    for index, record in enumerate(records):
        while cursor < len(matching) and matching[cursor].value != record.value:
            cursor += 1
        if cursor == len(matching):
            return positions, index
        positions.append(cursor)
        cursor += 1
    return positions, None


def embed_backward(records, matching, stop):
    positions = []
    cursor = stop - 1
    for record in reversed(records):
        while cursor >= 0 and matching[cursor].value != record.value:
            cursor -= 1
        if cursor < 0:
            return None
        positions.append(cursor)
        cursor -= 1
    positions.reverse()
    return positions


def rank_counts(transactions):
    counts = Counter(transaction.rank for transaction in transactions)
    return [counts[rank] for rank in range(RANKS)]


def describe_record(record):
    return f"record at buffer word {record.word} bit {record.bit} (channel {record.channel}, value {record.value:016x})"


def check_bitstream(decoded, label, report):
    header = decoded.header
    values = [record.value for record in decoded.records]
    expected = encode_words(values)
    drained = decoded.buffer_words[header.offset:]
    if expected == drained:
        return
    for index, (want, got) in enumerate(zip(expected, drained)):
        if want != got:
            report.errors.append(f"{label}: buffer word {header.offset + index} is {got:032x}, re-encoding the "
                                 f"decoded records gives {want:032x}")
            return
    report.errors.append(f"{label}: {len(drained)} buffer words from word {header.offset} on, re-encoding the "
                         f"decoded records gives {len(expected)}")


def check_port(round_, port, decoded, window, report):
    label = f"round {round_.number} port {port}"
    header = decoded.header
    records = decoded.records
    matching = [transaction for transaction in round_.transactions[port] if transaction.vector]
    lower, upper, exact, source = window

    if header.port != port:
        report.errors.append(f"{label}: drain header names port {header.port}")
    check_bitstream(decoded, label, report)

    freeze = header.freeze_time
    if (lower is not None and freeze < lower) or (upper is not None and freeze > upper):
        low_text = "any" if lower is None else str(lower)
        high_text = "any" if upper is None else str(upper)
        report.errors.append(f"{label}: freeze timestamp {freeze} is outside {low_text}..{high_text}, "
                             f"the window after the trigger from {source}")

    stop_edge = freeze + 2 * round_.post_counts[port]
    first_stop = sum(1 for transaction in matching if transaction.cycle <= stop_edge - STOP_MARGIN_BEFORE)
    last_stop = sum(1 for transaction in matching if transaction.cycle < stop_edge + STOP_MARGIN_AFTER)
    for transaction in exact:
        if transaction.port == port:
            first_stop = max(first_stop, matching.index(transaction) + 1)
    drops = list(header.drops)

    if not header.wrapped:
        positions, failed = embed_forward(records, matching)
        if failed is not None:
            next_index = positions[-1] + 1 if positions else 0
            after = matching[next_index] if next_index < len(matching) else None
            following = (f"the next matching transaction is {after.value:016x} (line {after.line})"
                         if after else "no matching transaction is left")
            report.errors.append(f"{label}: {describe_record(records[failed])} is not a matching transaction "
                                 f"after the previous record; {following}")
            return
        least = max(first_stop, positions[-1] + 1 if positions else 0)
        if least > last_stop:
            record = records[len(positions) - 1]
            report.errors.append(f"{label}: {describe_record(record)} comes from a transaction after the stop "
                                 f"(line {matching[positions[-1]].line}, stop near timestamp {stop_edge})")
            return
        kept = rank_counts(matching[position] for position in positions)
        tried = []
        for stop in range(least, last_stop + 1):
            missing = [total - taken for total, taken in zip(rank_counts(matching[:stop]), kept)]
            if missing == drops:
                report.notes.append(f"{label}: {len(records)} records of {stop} matching transactions before "
                                    f"the stop, drops {drops}, {header.count} words, freeze {freeze}")
                return
            tried.append(missing)
        report.errors.append(f"{label}: drop counts {drops} differ from the matching transactions missing "
                             f"before the stop ({' or '.join(str(missing) for missing in tried)})")
        return

    for stop in range(max(first_stop, 0), last_stop + 1):
        positions = embed_backward(records, matching, stop)
        if positions is None:
            continue
        span = matching[positions[0]:stop] if positions else matching[stop:stop]
        kept = rank_counts(matching[position] for position in positions)
        missing = [total - taken for total, taken in zip(rank_counts(span), kept)]
        if all(gap <= count for gap, count in zip(missing, drops)):
            report.notes.append(f"{label}: {len(records)} records from the first whole segment at word "
                                f"{header.offset}, wrapped, drops {drops}, freeze {freeze}")
            return
    report.errors.append(f"{label}: the records of the wrapped buffer from word {header.offset} on are not the "
                         f"matching transactions before the stop minus at most the counted drops {drops}")


def check_round(round_, report):
    label = f"round {round_.number}"
    try:
        drains = split_readout(round_.readout)
    except ValueError as error:
        report.errors.append(f"{label} (readout from line {round_.readout_line}): {error}")
        return
    window = freeze_window(round_, report, label)
    freeze_times = []
    for port, drain in enumerate(drains):
        try:
            decoded = decode_drain(drain)
        except DecodeError as error:
            report.errors.append(f"{label} port {port}: {error}")
            continue
        freeze_times.append(decoded.header.freeze_time)
        check_port(round_, port, decoded, window or (None, None, [], "an unknown source"), report)
    if len(set(freeze_times)) > 1:
        report.errors.append(f"{label}: the ports froze on different edges: {freeze_times}")


def check_log(text):
    report = Report()
    try:
        rounds = parse_log(text)
    except LogError as error:
        report.errors.append(str(error))
        return report
    checked = 0
    for index, round_ in enumerate(rounds):
        has_beats = any(round_.transactions)
        if round_.readout:
            check_round(round_, report)
            checked += 1
            continue
        last = index == len(rounds) - 1
        if last and has_beats:
            report.errors.append(f"round {round_.number} (from line {round_.first_line}): the log ends "
                                 f"without its drain")
        elif not last and has_beats and (round_.force_written or find_firing(round_, cross_always=False)):
            report.errors.append(f"round {round_.number} (from line {round_.first_line}): the trigger fired "
                                 f"but no drain came before the next arm")
    if not checked and not report.errors:
        report.errors.append("the log has no drain to check")
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the simulator's trace log against the model.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args(argv)
    try:
        text = arguments.log.read_text()
    except OSError as error:
        print(f"error: cannot read {arguments.log}: {error}")
        return 2
    report = check_log(text)
    if not arguments.quiet:
        for note in report.notes:
            print(note)
    for error in report.errors:
        print(f"error: {error}")
    if report.passed:
        print(f"readout check passed: {arguments.log}")
        return 0
    print(f"readout check FAILED: {len(report.errors)} errors in {arguments.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
