#!/usr/bin/env python3
"""Doctored copies of an abstract LEF for the abstract comparison's own test."""

import argparse
import re
import sys
from decimal import Decimal


def pin_span(lines, pin):
    if f"  PIN {pin}\n" not in lines:
        sys.exit(f"no pin {pin}")
    start = lines.index(f"  PIN {pin}\n")
    return start, lines.index(f"  END {pin}\n", start)


def database_unit(lines):
    for line in lines:
        found = re.match(r"\s*DATABASE MICRONS (\d+) ;", line)
        if found:
            return Decimal(1) / int(found.group(1))
    sys.exit("no DATABASE MICRONS")


def move(lines, pin):
    start, end = pin_span(lines, pin)
    step = database_unit(lines)
    for index in range(start, end):
        found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\n)", lines[index])
        if found:
            x0, x1 = Decimal(found.group(2)) + step, Decimal(found.group(4)) + step
            lines[index] = f"{found.group(1)}{x0} {found.group(3)} {x1} {found.group(5)}{found.group(6)}"
            print(f"pin {pin}: {lines[index].strip()}, one database unit east of {found.group(2)}")
            return lines
    sys.exit(f"pin {pin} has no RECT")


def rename(lines, pin, name):
    start, end = pin_span(lines, pin)
    lines[start] = f"  PIN {name}\n"
    lines[end] = f"  END {name}\n"
    print(f"pin {pin} renamed {name}")
    return lines


def unknown(lines, pin):
    start, end = pin_span(lines, pin)
    lines.insert(start + 1, "    ANTENNAGATEAREA 0.0126 ;\n")
    print(f"pin {pin}: ANTENNAGATEAREA added")
    return lines


# The same macro written another way: a comment, the pins in reverse order,
# each RECT from its other corner, and every coordinate with four decimals.
def reformat(lines):
    pins = []
    index = 0
    head = []
    while not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        end = lines.index(f"  END {name}\n", index)
        pins.append(lines[index:end + 1])
        index = end + 1
    tail = lines[index:]
    written = ["# the same macro, written another way\n"] + head
    for block in reversed(pins):
        written.extend(block)
    written.extend(tail)
    for number, line in enumerate(written):
        found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\n)", line)
        if found:
            x0, y0, x1, y1 = (f"{Decimal(text):.4f}" for text in found.group(2, 3, 4, 5))
            written[number] = f"{found.group(1)}{x1} {y1} {x0} {y0}{found.group(6)}"
    print(f"{len(pins)} pins written in reverse order, each RECT from its other corner")
    return written


def main():
    parser = argparse.ArgumentParser()
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--move", metavar="PIN")
    edit.add_argument("--rename", nargs=2, metavar=("PIN", "NAME"))
    edit.add_argument("--unknown", metavar="PIN")
    edit.add_argument("--reformat", action="store_true")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    lines = open(arguments.source).readlines()
    if arguments.move:
        lines = move(lines, arguments.move)
    elif arguments.rename:
        lines = rename(lines, *arguments.rename)
    elif arguments.unknown:
        lines = unknown(lines, arguments.unknown)
    else:
        lines = reformat(lines)
    with open(arguments.target, "w") as target:
        target.writelines(lines)


if __name__ == "__main__":
    main()
