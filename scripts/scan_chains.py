#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan output back to its scan input."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(tokens, position, ranges):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = expression(tokens, position, ranges)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = token.lstrip("\\")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return bits_of(name, ranges), position


def parse(files):
    modules = {}
    for path in files:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1].lstrip("\\"))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = word.lstrip("\\")
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                left, after = expression(tokens, position + 1, module.ranges)
                right, _ = expression(tokens, after + 1, module.ranges)
                for target, source in zip(left, right):
                    module.aliases[target] = source
                position = end + 1
            else:
                master = token.lstrip("\\")
                name = tokens[position + 1].lstrip("\\")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = expression(tokens, position, module.ranges)
                    position += 1
                module.instances.append((master, name, pins))
                position += 2
    return modules


def lef_directions(files):
    directions = {}
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def is_scan_flop(pins):
    return {"SI", "SE"} <= pins.keys()


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.tables = {}

    def table(self, name, scan_in, scan_out):
        """Per chain: flops, inversions, own flops and its parts in order; and flops on no chain."""
        if name in self.tables:
            return self.tables[name]
        module = self.modules[name]
        drivers = {}
        for master, instance, pins in module.instances:
            if master in self.modules:
                sub = self.modules[master]
                for pin, bits in pins.items():
                    if sub.ports.get(pin) == "output":
                        for bit, port_bit in zip(bits, bits_of(pin, sub.ranges)):
                            drivers[bit] = (master, instance, pins, port_bit)
            elif master in self.cells:
                for pin, bits in pins.items():
                    if self.cells[master].get(pin) == "OUTPUT":
                        for bit in bits:
                            drivers[bit] = (master, instance, pins, pin)
            else:
                raise SystemExit(f"{name}: no LEF or module for {master} ({instance})")

        outputs = bits_of(scan_out, module.ranges)
        inputs = bits_of(scan_in, module.ranges)
        chains = {}
        seen = {}
        for bit in reversed(outputs):
            chain = int(bit[bit.index("[") + 1:-1])
            net = bit
            flops = inversions = own = 0
            parts = []
            while True:
                net = module.aliases.get(net, net)
                if net in inputs:
                    if net != f"{scan_in}[{chain}]":
                        raise SystemExit(f"{name}: chain {chain} starts at {net}")
                    break
                if net not in drivers:
                    raise SystemExit(f"{name}: chain {chain} breaks at net {net}")
                master, instance, pins, pin = drivers[net]
                if master in self.modules:
                    number = int(pin[pin.index("[") + 1:-1])
                    sub = self.table(master, scan_in, scan_out)[0][number]
                    flops += sub["flops"]
                    inversions += sub["inversions"]
                    parts.append(f"{instance}.{number}")
                    port_bits = bits_of(scan_in, self.modules[master].ranges)
                    net = pins[scan_in][port_bits.index(f"{scan_in}[{number}]")]
                elif is_scan_flop(pins):
                    if instance in seen:
                        raise SystemExit(f"{name}: flop {instance} is on chains {seen[instance]} and {chain}")
                    seen[instance] = chain
                    flops += 1
                    own += 1
                    if parts and isinstance(parts[-1], int):
                        parts[-1] += 1
                    else:
                        parts.append(1)
                    inversions += pin == "QN"
                    net = pins["SI"][0]
                elif re.match(r"(BUF|HB|CKBUF)", master):
                    net = next(bits[0] for p, bits in pins.items() if self.cells[master].get(p) == "INPUT")
                elif re.match(r"(INV|CKINV)", master):
                    inversions += 1
                    net = next(bits[0] for p, bits in pins.items() if self.cells[master].get(p) == "INPUT")
                else:
                    raise SystemExit(f"{name}: chain {chain} passes through {master} {instance}")
            chains[chain] = {"flops": flops, "inversions": inversions, "own": own, "parts": list(reversed(parts))}

        missed = sorted(instance for master, instance, pins in module.instances
                        if master in self.cells and is_scan_flop(pins) and instance not in seen)
        self.tables[name] = (chains, missed)
        return self.tables[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plusargs", help="file of plusargs for the scan shift bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = parse(options.netlists)
    if options.top not in modules:
        raise SystemExit(f"no module {options.top} in {' '.join(options.netlists)}")
    tracer = Tracer(modules, lef_directions(options.lef))
    chains, missed = tracer.table(options.top, "scan_in", "scan_out")

    print(f"{options.top}: {len(chains)} chains")
    print(f"  {'chain':>5} {'flops':>6} {'inverts':>7} {'own':>5}  scan-in to scan-out (lower chains, own flops)")
    for number, chain in sorted(chains.items()):
        parts = [f"{part} own" if isinstance(part, int) else part for part in chain["parts"]]
        print(f"  {number:5d} {chain['flops']:6d} {chain['inversions'] % 2:7d} {chain['own']:5d}  {', '.join(parts)}")

    failed = False
    for name, (sub_chains, sub_missed) in tracer.tables.items():
        if sub_missed:
            failed = True
            count = f"{len(sub_missed)} scan flop{'s' if len(sub_missed) > 1 else ''}"
            print(f"FAIL  {name}: {count} on no chain, such as {sub_missed[0]}")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(chains)}\n")
            for number, chain in sorted(chains.items()):
                handle.write(f"+scan_length_{number}={chain['flops']}\n")
                handle.write(f"+scan_invert_{number}={chain['inversions'] % 2}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
