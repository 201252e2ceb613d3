#!/usr/bin/env python3

import argparse
import os
import re
import sys

CLOCK_PORTS = ("clk_src", "clk_div2", "clk_div4", "pclk")
RESET_PORTS = ("rst_n", "presetn")
MODE_PORTS = ("test_mode", "scan_en")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_DATA_PIN = "SCD"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
MARGIN = 64  # pattern bits beyond twice the longest chain

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in header order
        self.direction = {}       # port name -> input/output/inout
        self.width = {}           # bus name -> (msb, lsb), ports and wires
        self.instances = []       # (master, name, {pin: [bit nets, lsb first]})
        self.assigns = []         # (left bit, right bit)

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


# NETLIST READER
# Reads the structural Verilog that the router writes: one module after another, escaped names, buses,
# concatenations, constants and simple assigns.

def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, modules):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def peek():
        return words[position] if position < len(words) else None

    def expect(word):
        found = take()
        if found != word:
            raise ValueError(f"{path}: expected '{word}', found '{found}'")

    def range_spec():
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def reference(module):
        word = take()
        if word == "{":
            parts = []
            while True:
                parts.append(reference(module))
                if take() == "}":
                    break
            return [bit for part in reversed(parts) for bit in part]
        if "'" in word:
            size, value = word.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{bit}" for bit in reversed(digits)]
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                expect("]")
                step = 1 if msb >= lsb else -1
                return [f"{word}[{index}]" for index in range(lsb, msb + step, step)]
            expect("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    while position < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take()
            while True:
                word = take()
                if word == ")":
                    break
                if word != ",":
                    module.ports.append(word)
        expect(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = range_spec() if peek() == "[" else None
                while True:
                    name = take()
                    if width:
                        module.width[name] = width
                    if word != "wire":
                        module.direction[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference(module)
                expect("=")
                right = reference(module)
                expect(";")
                module.assigns.extend(zip(left, right))
            else:
                master, name = word, take()
                pins = {}
                expect("(")
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    expect(".")
                    pin = take()
                    expect("(")
                    pins[pin] = reference(module) if peek() != ")" else []
                    expect(")")
                take()
                expect(";")
                module.instances.append((master, name, pins))
    return modules


def read_cell_outputs(path):
    """Output pins of each cell model in a behavioural library."""
    outputs = {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
            body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
            names.update(re.findall(r"[A-Za-z_]\w*", body))
        outputs[match.group(1)] = names
    return outputs


# CHAIN REPORT

def read_chain_report(path):
    chains = {}
    pattern = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                first, last = (re.sub(r"\\(.)", r"\1", name) for name in found.group(4, 5))
                chains[int(found.group(1))] = {"group": found.group(2), "length": int(found.group(3)),
                                               "first": first, "last": last}
    return chains


# CHAIN TRACE
# Each chain is followed backwards from its scan output: through buffers and inverters, through a flop
# from Q to its scan data pin, and through a partition from its scan output to its scan input.

class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.traces = {}

    def outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port in module.ports if module.direction.get(port) == "output"}
        return self.cell_outputs.get(master, set())

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                master, _, pins = instance
                outputs = self.outputs(master)
                for pin, nets in pins.items():
                    if pin in outputs:
                        for bit, net in enumerate(nets):
                            drivers[net] = (instance, pin, bit)
            for left, right in module.assigns:
                drivers[left] = ("assign", right)
            for port in module.ports:
                if module.direction.get(port) == "input":
                    for net in module.bits(port):
                        drivers[net] = ("port", net)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inverted = False
        net = f"{SCAN_OUT}[{chain}]"
        source = None
        error = None
        visited = set()
        while error is None:
            if net in visited:
                error = f"loop at net {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                error = f"net {net} has no driver"
            elif driver[0] == "port":
                source = net
                break
            elif driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    error = f"tied to {net}"
            else:
                (master, name, pins), pin, bit = driver
                if master in self.modules and pin == SCAN_OUT:
                    inner = self.trace(master, bit)
                    if inner["error"]:
                        error = f"{name} chain {bit}: {inner['error']}"
                        break
                    if inner["source"] != f"{SCAN_IN}[{bit}]":
                        error = f"{name} chain {bit} starts at {inner['source']}"
                        break
                    flops[:0] = [f"{name}/{flop}" for flop in inner["flops"]]
                    inverted ^= inner["inverted"]
                    net = pins[SCAN_IN][bit]
                elif SCAN_DATA_PIN in pins and pin in ("Q", "Q_N"):
                    flops.insert(0, name)
                    inverted ^= pin == "Q_N"
                    net = pins[SCAN_DATA_PIN][0]
                elif master.startswith(BUFFERS) or master.startswith(INVERTERS):
                    inverted ^= master.startswith(INVERTERS)
                    net = pins["A"][0]
                else:
                    error = f"reaches {master} {name} pin {pin}"
                if net.startswith("1'b"):
                    error = f"tied to {net}"
        result = {"flops": flops, "inverted": inverted, "source": source, "error": error}
        self.traces[key] = result
        return result


# BENCH WRAPPER
# A fixed testbench drives one clock, one reset and the scan ports; the wrapper spreads them over the
# level's own pins and holds every other input low.

def wrapper(module):
    chains = len(module.bits(SCAN_IN))
    lines = [
        f"// Generated by flow/scan_shift_bench.py from the netlist of {module.name}.",
        "module scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic reset_n,",
        "  input  logic test_mode,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in CLOCK_PORTS:
            value = "clk"
        elif port in RESET_PORTS:
            value = "reset_n"
        elif port in MODE_PORTS or port in (SCAN_IN, SCAN_OUT):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write its shift bench.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the partition's too")
    parser.add_argument("--chains", action="append", required=True, metavar="MODULE=REPORT",
                        help="chain report of a module")
    parser.add_argument("--cells", action="append", required=True, help="cell models, for their output pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=MARGIN)
    args = parser.parse_args()

    for path in args.netlist + [entry.partition("=")[2] for entry in args.chains] + args.cells:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 2

    modules = {}
    for path in args.netlist:
        try:
            read_netlist(path, modules)
        except (ValueError, IndexError) as error:
            print(f"FAIL netlist not readable: {error or path}")
            return 2
    if args.level not in modules:
        print(f"FAIL no module {args.level} in {' '.join(args.netlist)}")
        return 2
    cell_outputs = {}
    for path in args.cells:
        cell_outputs.update(read_cell_outputs(path))
    reports = {}
    for entry in args.chains:
        name, _, path = entry.partition("=")
        reports[name] = read_chain_report(path)

    design = Design(modules, cell_outputs)
    top = modules[args.level]
    chains = len(top.bits(SCAN_IN))
    if chains == 0 or len(top.bits(SCAN_OUT)) != chains:
        print(f"FAIL {args.level}: scan ports do not pair up")
        return 2

    # Expected length per chain: the level's report, or the partition's report for a chain that runs
    # straight through a partition.
    masters = {name: master for master, name, _ in top.instances}
    problems = []
    lengths = []
    rows = []
    for chain in range(chains):
        trace = design.trace(args.level, chain)
        entry = reports.get(args.level, {}).get(chain)
        owner = args.level
        flops = trace["flops"]
        problems_here = []
        if entry is None:
            entry, instance, bit = partition_entry(design, top, chain, reports)
            if instance is not None:
                owner = f"{instance} chain {bit}"
                number = re.search(r"(\d+)$", instance)
                width = len(modules[masters[instance]].bits(SCAN_IN))
                if number and chain != int(number.group(1)) * width + bit:
                    problems_here.append(f"runs through {owner}, which belongs to chain "
                                         f"{int(number.group(1)) * width + bit}")
        if trace["error"]:
            problems_here.append(trace["error"])
        elif trace["source"] != f"{SCAN_IN}[{chain}]":
            problems_here.append(f"starts at {trace['source']}")
        if trace["inverted"]:
            problems_here.append("inverts")
        if entry is None:
            problems_here.append("not in any chain report")
            expected = len(flops)
        else:
            expected = entry["length"]
            if not trace["error"]:
                if len(flops) != expected:
                    problems_here.append(f"{len(flops)} flops in the netlist, {expected} in the report")
                first, last = (flop.split("/")[-1] for flop in (flops[0], flops[-1])) if flops else ("", "")
                if (first, last) != (entry["first"], entry["last"]):
                    problems_here.append(f"ends {first} .. {last}, the report {entry['first']} .. {entry['last']}")
        lengths.append(expected)
        rows.append((chain, owner, expected, len(flops), "FAIL" if problems_here else "ok"))
        problems += [f"chain {chain}: {problem}" for problem in problems_here]

    # bench files
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_shift_dut.sv"), "w") as handle:
        handle.write(wrapper(top))
    with open(os.path.join(args.out, "chain_lengths.hex"), "w") as handle:
        handle.write("".join(f"{length:x}\n" for length in lengths))
    cycles = 2 * max(lengths) + args.margin
    with open(os.path.join(args.out, "bench.env"), "w") as handle:
        handle.write(f"CHAINS={chains}\nCYCLES={cycles}\n")

    print(f"{'chain':>5}  {'report':<18} {'length':>6} {'traced':>6}  result")
    for chain, owner, expected, traced, result in rows:
        print(f"{chain:>5}  {owner:<18} {expected:>6} {traced:>6}  {result}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def partition_entry(design, top, chain, reports):
    """Report entry, instance and chain of the partition that top chain CHAIN runs through, if any."""
    drivers = design.driver_map(top)
    net = f"{SCAN_OUT}[{chain}]"
    for _ in range(1000):
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            return None, None, None
        if driver[0] == "assign":
            net = driver[1]
            continue
        (master, name, pins), pin, bit = driver
        if master in design.modules and pin == SCAN_OUT:
            return reports.get(master, {}).get(bit), name, bit
        if master.startswith(BUFFERS) or master.startswith(INVERTERS):
            net = pins["A"][0]
            continue
        return None, None, None
    return None, None, None


if __name__ == "__main__":
    sys.exit(main())
