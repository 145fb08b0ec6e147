#!/usr/bin/env python3
"""Power tables of one routed level, from its sign-off run folder and power_report.tcl's tables."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
REPAIR = re.compile(r"^(rebuffer|hold|input|output|load_slew|max_length|wire|split|clone)\d+$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

CLOCK_ROW = "clock gates and tree"
REPAIR_ROW = "repair buffers"
OTHER_ROW = "other"
PHYSICAL_ROW = "fill, decap and tap"
TILE_CLOCK_ROW = "tile clock pins"
BETWEEN_ROW = "tile to tile"
UNRESOLVED = None

# Registers by unit, first match wins. The third field names the unit of the
# logic that feeds the register where it differs, as for the accumulators,
# whose adders belong to the update and whose flops hold the coefficients.
UNITS = {
    "fxc_tile": [
        ("delay lines", r"u_(tentative|final)\.line\[|u_update\.(update_line|delay_data|delay_valid)\[", None),
        ("coefficient registers", r"u_update\.g_acc\[\d+\]\.acc\[", "update accumulators"),
        ("tentative FIR", r"u_tentative\.", None),
        ("final FIR", r"u_final\.", None),
        ("update accumulators", r"u_update\.step_", None),
        ("readback and configuration", r"u_update\.", None),
        ("chains", r"(tres_out|fres_out|err_out)", None),
    ],
    "fxc_top": [
        ("sample input", r"u_sample_input\.", None),
        ("alignment FIFO", r"u_align_fifo\.", None),
        ("final decision input", r"u_final_input\.", None),
        ("output stage", r"u_output_stage\.", None),
        ("error units", r"u_error_unit_r\d\.", None),
        ("packet port", r"u_packet_port\.", None),
        ("parser", r"u_parser\.", None),
        ("reset", r"u_reset\.", None),
    ],
}

SLACK_CLASSES = (25, 50, 100, 200, 300)


class Refused(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number")


# Inputs

def read_lines(path):
    try:
        with open(path) as file:
            return file.read().split("\n")
    except OSError as error:
        raise Refused(f"{path} is missing ({error.strerror})")


def read_table(path, header, trailer=True):
    """Rows of a tab-separated table. Our own tables end with a count line."""
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != header:
        raise Refused(f"{path}: the first line is not the header '{header}'")
    body = lines[1:]
    if trailer:
        last = re.fullmatch(r"# end (\d+) rows", body[-1]) if body else None
        if not last:
            raise Refused(f"{path}: no end line, so the table was cut")
        body = body[:-1]
        if int(last.group(1)) != len(body):
            raise Refused(f"{path}: {len(body)} rows, the end line says {last.group(1)}")
    columns = header.count("\t") + 1
    rows = []
    for index, line in enumerate(body, 2):
        fields = line.split("\t")
        if len(fields) != columns:
            raise Refused(f"{path} line {index}: {len(fields)} fields, not {columns}")
        rows.append(fields)
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path, trailer):
    instances = {}
    for row in read_table(path, INSTANCE_HEADER, trailer):
        values = [number(text, f"{path}, {row[0]}") for text in row[2:]]
        if min(values) < 0 or abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-18:
            raise Refused(f"{path}, {row[0]}: the power does not add up")
        instances[plain(row[0])] = (row[1], values)
    return instances


def read_report(run_dir):
    path = f"{run_dir}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError:
        raise Refused(f"{path} is missing")
    except json.JSONDecodeError as error:
        raise Refused(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "setup_slack_func_SS_ns")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Refused(f"{path} has no figure {', '.join(missing)}")
    return report


def read_total(path):
    for line in read_lines(path):
        fields = line.split()
        if fields[:1] == ["Total"] and len(fields) >= 5:
            return number(fields[4], path)
    raise Refused(f"{path}: no Total line")


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path, instances):
    """Pin and port activity as {(instance or None, pin or port): (transitions per second, duty)}."""
    activity = {}
    unknown = []
    applied = False
    for index, line in enumerate(read_lines(path), 1):
        if line.startswith("foreach "):
            applied = True
            break
        if not line.strip():
            continue
        found = ACTIVITY.fullmatch(line)
        if not found:
            raise Refused(f"{path} line {index} does not parse")
        key = plain(found.group(1))
        values = (number(found.group(2), f"{path} line {index}"), number(found.group(3), f"{path} line {index}"))
        owner, dot, pin = key.rpartition(".")
        if dot and owner in instances:
            activity[(owner, pin)] = values
        elif not dot:
            activity[(None, key)] = values
        else:
            unknown.append(key)
    if not applied:
        raise Refused(f"{path}: no loop that applies the activity, so the file was cut")
    if not activity:
        raise Refused(f"{path}: no activity")
    if unknown:
        raise Refused(f"{path}: {len(unknown)} pins of no instance of the layout, such as {unknown[0]}")
    return activity


# Structure

class Netlist:
    def __init__(self, rows, cells):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.type = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, kind, instance, pin, direction in rows:
            self.type[net] = kind
            if instance == "-":
                end = ("port", plain(pin), None)
                driving = direction == "INPUT"
            else:
                end = ("cell", plain(instance), pin)
                driving = direction == "OUTPUT"
                if end[1] not in cells:
                    raise Refused(f"nets.tsv: {end[1]} is not in the instance table")
            if driving:
                if net in self.driver:
                    raise Refused(f"nets.tsv: net {net} has two drivers")
                self.driver[net] = end
                if end[0] == "cell":
                    self.outputs[end[1]].append(net)
            else:
                self.sinks[net].append(end)
                if end[0] == "cell":
                    self.inputs[end[1]].append((pin, net))


def kinds(cells, netlist):
    found = {}
    for name, cell in cells.items():
        if PHYSICAL.match(cell):
            kind = "physical"
        elif not VT.search(cell):
            kind = "macro"
        elif SEQUENTIAL.match(cell):
            kind = "register"
        elif GATE.match(cell):
            kind = "gate"
        elif any(netlist.type[net] == "CLOCK" for net in netlist.outputs[name]):
            kind = "clock"
        elif TIE.match(cell):
            kind = "tie"
        elif REPAIR.match(name):
            kind = "repair"
        else:
            kind = "logic"
        found[name] = kind
    return found


def register_units(level, cells, kind):
    rules = [(unit, re.compile(pattern), cone or unit) for unit, pattern, cone in UNITS[level]]
    own = {}
    cone = {}
    for name in cells:
        if kind[name] != "register":
            continue
        own[name] = cone[name] = OTHER_ROW
        for unit, pattern, feeding in rules:
            if pattern.match(name):
                own[name] = unit
                cone[name] = feeding
                break
    return own, cone


def average(vectors):
    total = defaultdict(float)
    for vector in vectors:
        for key, share in vector.items():
            total[key] += share / len(vectors)
    return dict(total)


class Attribution:
    """Shares of every cell among the units that it serves.

    A register serves its own unit. A clock cell serves the registers that its
    output reaches through the tree, each clock pin counting once. A logic or
    repair cell serves the registers of its fan-out cone, each fan-out pin
    counting once, so a cell before two units is split between them. Where the
    cone ends at a port or a tile pin and not at a register of this level, that
    part follows the fan-in cone instead, back to the registers or ports that
    drive the cell.
    """

    def __init__(self, netlist, kind, own, cone):
        self.netlist = netlist
        self.kind = kind
        self.own = own
        self.cone = cone
        self.memo = {}
        self.busy = set()

    def _walk(self, key, compute):
        if key in self.memo:
            return self.memo[key]
        if key in self.busy:
            raise Refused(f"loop through {key[1]} while tracing the {key[0]} cone")
        self.busy.add(key)
        value = compute()
        self.busy.discard(key)
        self.memo[key] = value
        return value

    def clock(self, name):
        def compute():
            vectors = []
            for net in self.netlist.outputs[name]:
                for place, sink, pin in self.netlist.sinks[net]:
                    sink_kind = self.kind.get(sink)
                    if place == "port":
                        vectors.append({OTHER_ROW: 1.0})
                    elif sink_kind == "register":
                        vectors.append({self.own[sink]: 1.0})
                    elif sink_kind in ("gate", "clock"):
                        vectors.append(self.clock(sink))
                    elif sink_kind == "macro":
                        vectors.append({TILE_CLOCK_ROW: 1.0})
                    else:
                        vectors.append({OTHER_ROW: 1.0})
            return average(vectors) if vectors else {OTHER_ROW: 1.0}
        return self._walk(("clock", name), compute)

    def fanout(self, name):
        def compute():
            vectors = []
            for net in self.netlist.outputs[name]:
                for place, sink, pin in self.netlist.sinks[net]:
                    sink_kind = self.kind.get(sink)
                    if place == "port" or sink_kind == "macro":
                        vectors.append({UNRESOLVED: 1.0})
                    elif sink_kind == "register":
                        vectors.append({self.cone[sink]: 1.0})
                    elif sink_kind == "gate":
                        vectors.append(self.clock(sink))
                    else:
                        vectors.append(self.fanout(sink))
            return average(vectors) if vectors else {UNRESOLVED: 1.0}
        return self._walk(("fan-out", name), compute)

    def fanin(self, name):
        def compute():
            vectors = []
            for pin, net in self.netlist.inputs[name]:
                if self.netlist.type[net] == "CLOCK" or net not in self.netlist.driver:
                    continue
                place, source, _ = self.netlist.driver[net]
                source_kind = self.kind.get(source)
                if place == "port":
                    vectors.append({OTHER_ROW: 1.0})
                elif source_kind == "register":
                    vectors.append({self.own[source]: 1.0})
                elif source_kind == "macro":
                    vectors.append({BETWEEN_ROW: 1.0})
                elif source_kind == "tie":
                    continue
                else:
                    vectors.append(self.fanin(source))
            return average(vectors) if vectors else {OTHER_ROW: 1.0}
        return self._walk(("fan-in", name), compute)

    def serves(self, name):
        kind = self.kind[name]
        if kind == "register":
            return {self.own[name]: 1.0}
        if kind in ("gate", "clock"):
            return self.clock(name)
        if kind in ("logic", "repair"):
            shares = dict(self.fanout(name))
            open_share = shares.pop(UNRESOLVED, 0.0)
            if open_share:
                for key, share in self.fanin(name).items():
                    shares[key] = shares.get(key, 0.0) + open_share * share
            return shares
        if kind == "physical":
            return {PHYSICAL_ROW: 1.0}
        return {OTHER_ROW: 1.0}

    def row(self, name):
        """The row of the unit table, where clock and repair cells stand apart."""
        kind = self.kind[name]
        if kind in ("gate", "clock"):
            return {CLOCK_ROW: 1.0}
        if kind == "repair":
            return {REPAIR_ROW: 1.0}
        return self.serves(name)


# Tables

def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def table(title, header, rows, note=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def unit_table(level, cells, tt, ss, attribution, total):
    order = [unit for unit, _, _ in UNITS[level]]
    order += [CLOCK_ROW, REPAIR_ROW, TILE_CLOCK_ROW, BETWEEN_ROW, OTHER_ROW, PHYSICAL_ROW]
    sums = defaultdict(lambda: [0.0] * 5)
    count = Counter()
    served = defaultdict(float)
    for name in cells:
        if attribution.kind[name] == "macro":
            continue
        values = tt[name][1]
        for key, share in attribution.row(name).items():
            for column in range(4):
                sums[key][column] += share * values[column]
            sums[key][4] += share * ss[name][1][2]
        shares = attribution.row(name)
        count[max(shares, key=shares.get)] += 1
        for key, share in attribution.serves(name).items():
            served[key] += share * values[3]
    unknown = (set(sums) | set(served)) - set(order)
    if unknown:
        raise Refused(f"rows without a place in the table: {sorted(map(str, unknown))}")
    rows = []
    for key in order:
        if count[key] == 0 and not any(sums.get(key, [])) and not served.get(key):
            continue
        internal, switching, leakage, whole, ss_leakage = sums.get(key, [0.0] * 5)
        rows.append([key, count[key], mw(internal), mw(switching), uw(leakage), mw(whole),
                     f"{100 * whole / total:.1f}", uw(ss_leakage), mw(served.get(key, 0.0))])
    unit_sum = sum(values[3] for values in sums.values())
    served_sum = sum(served.values())
    rows.append(["total", sum(count.values()), mw(sum(v[0] for v in sums.values())),
                 mw(sum(v[1] for v in sums.values())), uw(sum(v[2] for v in sums.values())), mw(unit_sum),
                 "100.0", uw(sum(v[4] for v in sums.values())), mw(served_sum)])
    header = ["unit", "cells", "internal mW", "switching mW", "leakage uW", "total mW", "%", "SS leakage uW",
              "served mW"]
    return rows, header, unit_sum, served_sum, sums


def vt_table(cells, kind, tt, ss):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        if kind[name] == "macro":
            continue
        if kind[name] == "physical":
            key = "tap" if cell.startswith("TAPCELL") else "fill and decap"
        else:
            key = VT_NAMES[VT.search(cell).group(1)]
        group = groups[key]
        group[0] += 1
        group[1] += tt[name][1][2]
        group[2] += ss[name][1][2]
        group[3] += tt[name][1][3]
    standard = sum(groups[key][0] for key in VT_NAMES.values())
    ss_leakage = sum(group[2] for group in groups.values())
    rows = []
    for key in ("SLVT", "LVT", "RVT", "fill and decap", "tap"):
        if key not in groups:
            continue
        cells_in, tt_leakage, leakage, whole = groups[key]
        share = f"{100 * cells_in / standard:.1f}" if key in VT_NAMES.values() else ""
        rows.append([key, cells_in, share, uw(tt_leakage), uw(leakage),
                     f"{100 * leakage / ss_leakage:.1f}" if ss_leakage else "0.0", mw(whole)])
    header = ["Vt", "cells", "% of cells", "TT leakage uW", "SS leakage uW", "% of SS leakage", "TT total mW"]
    return rows, header, ss_leakage


def slack_table(cells, kind, tt, cell_slack):
    rows = []
    for key, name in VT_NAMES.items():
        members = [cell for cell in cells if kind[cell] in ("logic", "repair", "register", "tie")
                   and VT.search(cells[cell]).group(1) == key]
        unconstrained = [cell for cell in members if cell_slack[cell] is None]
        timed = [cell for cell in members if cell_slack[cell] is not None]
        row = [name, len(members), len(unconstrained)]
        for limit in SLACK_CLASSES:
            row.append(sum(1 for cell in timed if cell_slack[cell] > limit))
        power = sum(tt[cell][1][3] for cell in timed if cell_slack[cell] > 50)
        row.append(mw(power + sum(tt[cell][1][3] for cell in unconstrained)))
        rows.append(row)
    header = ["Vt", "cells", "untimed"] + [f"over {limit} ps" for limit in SLACK_CLASSES] + ["TT mW over 50 ps"]
    return rows, header


def histogram(slacks):
    edges = list(range(0, 200, 10)) + [200, 300, 500, 1000]
    labels = ["below 0"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + ["1000 and over"]
    counts = Counter()
    for slack in slacks:
        if slack < 0:
            counts["below 0"] += 1
            continue
        for low, high in zip(edges, edges[1:]):
            if low <= slack < high:
                counts[f"{low} to {high}"] += 1
                break
        else:
            counts["1000 and over"] += 1
    rows = []
    running = 0
    for label in labels:
        running += counts[label]
        rows.append([label, counts[label], running, f"{100 * running / len(slacks):.1f}"])
    return rows, ["slack (ps)", "endpoints", "cumulative", "cumulative %"]


def gating(cells, kind, own, netlist, activity):
    """Registers behind a clock gate, and how often each gate group opens."""
    def pin_activity(instance, pin):
        if (instance, pin) not in activity:
            raise Refused(f"the activity file has no entry for {instance}/{pin}")
        return activity[(instance, pin)]

    def root(net):
        gate = None
        while True:
            place, source, pin = netlist.driver.get(net, (None, None, None))
            if place is None:
                raise Refused(f"clock net {net} has no driver")
            if place == "port":
                return source, gate
            if kind[source] == "gate" and gate is None:
                gate = source
            clock_inputs = [input_net for input_pin, input_net in netlist.inputs[source]
                            if netlist.type[input_net] == "CLOCK"]
            if len(clock_inputs) != 1:
                raise Refused(f"{source} on the clock tree has {len(clock_inputs)} clock inputs")
            net = clock_inputs[0]

    domains = defaultdict(lambda: [0, 0, 0.0])
    behind = defaultdict(list)
    for name in cells:
        if kind[name] != "register":
            continue
        clock_nets = [net for pin, net in netlist.inputs[name] if netlist.type[net] == "CLOCK"]
        if len(clock_nets) != 1:
            raise Refused(f"register {name} has {len(clock_nets)} clock nets")
        port, gate = root(clock_nets[0])
        free = pin_activity(None, port)[0]
        if free <= 0:
            raise Refused(f"clock port {port} does not toggle in the activity file")
        clock_pin = next(pin for pin, net in netlist.inputs[name] if net == clock_nets[0])
        domain = domains[port]
        domain[0] += 1
        domain[2] += pin_activity(name, clock_pin)[0] / free
        if gate:
            domain[1] += 1
            behind[gate].append(name)

    domain_rows = []
    for port, (registers, gated, rate) in sorted(domains.items()):
        domain_rows.append([port, registers, gated, f"{100 * gated / registers:.1f}",
                            f"{100 * rate / registers:.1f}"])
    domain_header = ["clock", "registers", "behind a gate", "% behind a gate", "mean clock rate %"]

    groups = defaultdict(list)
    for name in cells:
        if kind[name] == "gate":
            groups[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    group_rows = []
    for group, gates in sorted(groups.items()):
        duty = [pin_activity(gate, "ENA")[1] for gate in gates]
        rates = [pin_activity(gate, "GCLK")[0] / pin_activity(gate, "CLK")[0] for gate in gates
                 if pin_activity(gate, "CLK")[0] > 0]
        if len(rates) != len(gates):
            raise Refused(f"a gate of {group} has no clock in the activity file")
        registers = sum(len(behind[gate]) for gate in gates)
        units = Counter(own[register] for gate in gates for register in behind[gate])
        group_rows.append([group, len(gates), registers, ", ".join(sorted(units)) or "-",
                           f"{100 * sum(duty) / len(duty):.1f}", f"{100 * min(duty):.1f}",
                           f"{100 * sum(rates) / len(rates):.1f}"])
    group_header = ["gate group", "gates", "registers", "units", "mean enable %", "lowest enable %",
                    "gated clock rate %"]
    return domain_rows, domain_header, group_rows, group_header


def levers(lever_files, reports, cells, kind, tt, ss, cell_slack):
    """Each swap at TT against the sign-off run, with its SS leakage and slack."""
    rows = []
    by_slack = []
    own_cells = [cell for cell in cells if kind[cell] != "macro"]
    base_total = sum(tt[cell][1][3] for cell in own_cells)
    base_leakage = sum(ss[cell][1][2] for cell in own_cells)
    for name, path in lever_files:
        swapped = read_instances(path, trailer=True)
        slow = read_instances(f"{reports}/SS_{name}_instances.tsv", trailer=True)
        if set(swapped) != set(tt) or set(slow) != set(tt):
            raise Refused(f"the tables of swap {name} do not hold the instances of the sign-off run")
        changed = [cell for cell in swapped if swapped[cell][0] != tt[cell][0]]
        if not changed or [cell for cell in slow if slow[cell][0] != swapped[cell][0]]:
            raise Refused(f"swap {name}: no cell changed, or other cells at SS than at TT")
        endpoints = read_table(f"{reports}/SS_{name}_endpoints.tsv", "endpoint\tsetup_slack_ps")
        slacks = [number(text, f"slack of {point}") for point, text in endpoints if text not in ("INF", "Inf")]
        if not slacks:
            raise Refused(f"swap {name}: no timed endpoint")
        after = sum(swapped[cell][1][3] for cell in own_cells)
        leakage = sum(slow[cell][1][2] for cell in own_cells)
        rows.append([name, len(changed), mw(base_total), mw(after), mw(after - base_total),
                     f"{100 * (after - base_total) / base_total:+.1f}", uw(base_leakage), uw(leakage),
                     f"{min(slacks):.1f}", sum(1 for slack in slacks if slack < 0)])
        if name != "vt-rvt":
            continue
        change = {cell: swapped[cell][1][3] - tt[cell][1][3] for cell in changed}
        rest = (after - base_total) - sum(change.values())
        for limit in (None,) + SLACK_CLASSES:
            members = [cell for cell in changed
                       if limit is None or cell_slack[cell] is None or cell_slack[cell] > limit]
            label = "every changed cell" if limit is None else f"slack over {limit} ps or untimed"
            by_slack.append([label, len(members), mw(sum(change[cell] for cell in members))])
        by_slack.append(["loads of the changed cells on other drivers", "", mw(rest)])
    header = ["swap", "cells changed", "TT mW before", "TT mW after", "change mW", "change %",
              "SS leakage uW before", "after", "worst SS setup ps", "endpoints below 0"]
    return rows, header, by_slack, ["cells swapped to RVT", "cells", "change of their own power mW"]


def repair_table(cells, kind, tt, ss):
    groups = defaultdict(lambda: [0, 0.0, 0.0, Counter()])
    for name in cells:
        if kind[name] != "repair":
            continue
        group = groups[re.match(r"\D+", name).group(0)]
        group[0] += 1
        group[1] += tt[name][1][3]
        group[2] += ss[name][1][2]
        group[3][re.sub(r"_ASAP7_75t_\w+$", "", cells[name])] += 1
    rows = []
    for prefix, (count, power, leakage, sizes) in sorted(groups.items(), key=lambda item: -item[1][1]):
        common = ", ".join(f"{size} {number}" for size, number in sizes.most_common(3))
        rows.append([prefix, count, mw(power), uw(leakage), common])
    return rows, ["repair buffers", "cells", "TT mW", "SS leakage uW", "commonest cells"]


# Main

def main():
    # The cones are walked recursively, and a long carry chain behind repair
    # buffers needs more frames than the default allows.
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--run-dir", required=True, help="sign-off run folder")
    parser.add_argument("--reports", required=True, help="folder of power_report.tcl's tables")
    parser.add_argument("--instances", help="the run's TT instance table, by default its power/instances.tsv")
    parser.add_argument("--tile-run-dir", help="the tile's sign-off run folder, for the block's totals")
    parser.add_argument("--tile-summary", help="the tile's summary.json of this script, for the block's totals")
    parser.add_argument("--lever", action="append", default=[], metavar="NAME=FILE",
                        help="TT instance table of a cell swap")
    parser.add_argument("--tables", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    verdicts = []

    def verdict(passed, text):
        verdicts.append(f"{'PASS' if passed else 'FAIL'}  {text}")
        return passed

    try:
        level = arguments.level
        run = arguments.run_dir.rstrip("/")
        reports = arguments.reports.rstrip("/")
        report = read_report(run)
        figures = report["figures"]
        tt = read_instances(arguments.instances or f"{run}/power/instances.tsv", trailer=False)
        ss = read_instances(f"{reports}/SS_instances.tsv", trailer=True)
        if set(tt) != set(ss):
            missing = sorted(set(ss) - set(tt))
            extra = sorted(set(tt) - set(ss))
            raise Refused(f"the TT instance table differs from the layout: {len(missing)} missing"
                          f"{' (' + missing[0] + ', ...)' if missing else ''}, {len(extra)} extra")
        cells = {name: cell for name, (cell, _) in ss.items()}
        mismatched = [name for name in cells if tt[name][0] != cells[name]]
        if mismatched:
            raise Refused(f"{mismatched[0]} is {tt[mismatched[0]][0]} at TT and {cells[mismatched[0]]} in the layout")

        own_total = sum(values[3] for _, values in tt.values())
        own_figure = (figures["internal_power_mw"] + figures["switching_power_mw"]
                      + figures["leakage_power_mw"]) * 1e-3
        if not verdict(abs(own_total - own_figure) <= 1e-3 * own_figure,
                       f"{level} TT instances add up to {own_total * 1e3:.4f} mW, "
                       f"the run's figures to {own_figure * 1e3:.4f} mW"):
            raise Refused("the TT instance table does not match the run's figures")
        ss_total = sum(values[3] for _, values in ss.values())
        ss_report = read_total(f"{reports}/SS_power.txt")
        if not verdict(abs(ss_total - ss_report) <= 1e-3 * ss_report,
                       f"{level} SS instances add up to {ss_total * 1e3:.4f} mW, the SS report to "
                       f"{ss_report * 1e3:.4f} mW"):
            raise Refused("the SS instance table does not match its report")

        netlist = Netlist(read_table(f"{reports}/nets.tsv", "net\ttype\tinstance\tpin\tdirection"), cells)
        kind = kinds(cells, netlist)
        own, cone = register_units(level, cells, kind)
        attribution = Attribution(netlist, kind, own, cone)

        macro_total = sum(tt[name][1][3] for name in cells if kind[name] == "macro")
        level_total = own_total - macro_total
        ss_own = ss_total - sum(ss[name][1][3] for name in cells if kind[name] == "macro")
        unit_rows, unit_header, unit_sum, served_sum, _ = unit_table(level, cells, tt, ss, attribution, level_total)
        for label, value in (("unit rows", unit_sum), ("served column", served_sum)):
            verdict(abs(value - level_total) <= 1e-3 * level_total,
                    f"{level} {label} add up to {value * 1e3:.4f} mW, the level's own cells to "
                    f"{level_total * 1e3:.4f} mW")

        vt_rows, vt_header, ss_leakage = vt_table(cells, kind, tt, ss)

        slack_rows = read_table(f"{reports}/SS_cell_slack.tsv", "instance\tsetup_slack_ps")
        cell_slack = {}
        for name, text in slack_rows:
            cell_slack[plain(name)] = None if text in ("-", "Inf", "INF") else number(text, f"slack of {name}")
        if set(cell_slack) != set(cells):
            raise Refused("SS_cell_slack.tsv does not hold the instances of the layout")
        slack_cells, slack_header = slack_table(cells, kind, tt, cell_slack)

        endpoints = read_table(f"{reports}/SS_endpoints.tsv", "endpoint\tsetup_slack_ps")
        slacks = [number(text, f"slack of {name}") for name, text in endpoints if text not in ("INF", "Inf")]
        untimed_endpoints = len(endpoints) - len(slacks)
        if not slacks:
            raise Refused("no timed endpoint")
        histogram_rows, histogram_header = histogram(slacks)
        budgets = read_table(f"{reports}/SS_budgets.tsv", "clock\tmean_arrival_ps\treference_pin")

        activity = read_activity(f"{run}/activity/activity.tcl", set(cells))
        domain_rows, domain_header, group_rows, group_header = gating(cells, kind, own, netlist, activity)

        lever_files = []
        for item in arguments.lever:
            name, equals, path = item.partition("=")
            if not equals:
                raise Refused(f"--lever {item} is not NAME=FILE")
            lever_files.append((name, path))
        lever_rows, lever_header, slack_lever_rows, slack_lever_header = levers(
            lever_files, reports, cells, kind, tt, ss, cell_slack)
        repair_rows, repair_header = repair_table(cells, kind, tt, ss)

        block = None
        macros = [name for name in cells if kind[name] == "macro"]
        if macros:
            if not arguments.tile_run_dir or not arguments.tile_summary:
                raise Refused(f"{level} holds {len(macros)} macros, so the tile's run and summary must be named")
            tile_report = read_report(arguments.tile_run_dir.rstrip("/"))
            try:
                with open(arguments.tile_summary) as file:
                    tile_summary = json.load(file)
            except (OSError, json.JSONDecodeError):
                raise Refused(f"{arguments.tile_summary} is missing or does not parse (make the tile's report first)")
            if tile_summary.get("level") != "fxc_tile" or "ss_leakage_w" not in tile_summary:
                raise Refused(f"{arguments.tile_summary} is not a tile summary")
            if os.path.normpath(tile_summary.get("run", "")) != os.path.normpath(arguments.tile_run_dir):
                raise Refused(f"{arguments.tile_summary} was made from {tile_summary.get('run')}, "
                              f"not from {arguments.tile_run_dir}")
            tile_power = tile_report["figures"]["power_mw"] * 1e-3
            block = {
                "tiles": len(macros),
                "tile_power_w": tile_power,
                "tile_ss_leakage_w": tile_summary["ss_leakage_w"],
                "power_w": level_total + len(macros) * tile_power,
                "ss_leakage_w": ss_leakage + len(macros) * tile_summary["ss_leakage_w"],
            }
    except Refused as error:
        for line in verdicts:
            print(line)
        print(f"FAIL  {error}")
        return 1

    wns = min(slacks)
    near = [sum(1 for slack in slacks if slack < limit) for limit in (10, 25)]
    sections = []
    sections.append(
        f"{level}, sign-off run {run} ({report.get('name')}, verdict {report.get('verdict')}, "
        f"release bars {'on' if report.get('release') else 'off'})\n"
        f"TT power on the workload {level_total * 1e3:.3f} mW of the level's own cells: internal "
        f"{figures['internal_power_mw']:.3f}, switching {figures['switching_power_mw']:.3f}, leakage "
        f"{figures['leakage_power_mw'] * 1e3:.1f} uW; clock {figures['clock_power_mw']:.3f}, sequential "
        f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} mW "
        f"(the run's power_mw is {figures['power_mw']:.3f} mW)\n"
        f"SS power on the same activity {ss_own * 1e3:.3f} mW, leakage {ss_leakage * 1e6:.1f} uW\n")
    if block:
        sections.append(
            f"Block: {block['tiles']} tiles at {block['tile_power_w'] * 1e3:.3f} mW from the tile's run "
            f"and {level_total * 1e3:.3f} mW of the top's own cells make {block['power_w'] * 1e3:.3f} mW at TT. "
            f"Leakage at SS {block['ss_leakage_w'] * 1e6:.1f} uW "
            f"({block['tiles']} x {block['tile_ss_leakage_w'] * 1e6:.1f} + {ss_leakage * 1e6:.1f} uW).\n")
    sections.append(table(
        "Power by unit at TT on the workload. A flat cell is split among the units of the registers in "
        "its fan-out cone. 'served' puts the clock and repair cells with the units they serve too.",
        unit_header, unit_rows))
    sections.append(table("Repair buffers by kind", repair_header, repair_rows))
    sections.append(table("Cells and leakage by Vt, the level's own cells", vt_header, vt_rows))
    sections.append(table("Clock gating on the workload, register clock pins", domain_header, domain_rows))
    sections.append(table("Gate groups: enable duty and gated clock rate against the free clock",
                          group_header, group_rows))
    budget_text = "; ".join(f"{clock} from {float(mean):.1f} ps, reference register {pin}"
                            for clock, mean, pin in budgets)
    sections.append(
        f"Setup at SS, func mode, on sign-off's SS parasitics: {len(slacks)} timed endpoints"
        f"{f' ({untimed_endpoints} untimed)' if untimed_endpoints else ''}, worst {wns:.1f} ps "
        f"(sign-off's figure {figures['setup_slack_func_SS_ns'] * 1e3:.1f} ps), {near[0]} within 10 ps of zero "
        f"and {near[1]} within 25 ps. Port budgets count from the mean clock arrival: {budget_text}.\n")
    sections.append(table("Endpoint setup slack at SS", histogram_header, histogram_rows))
    sections.append(table("Cells off the clock tree by worst setup slack through them at SS",
                          slack_header, slack_cells))
    if lever_rows:
        sections.append(table("Cell swaps on the workload, with the extracted parasitics kept: power at TT, "
                              "leakage and setup at SS", lever_header, lever_rows))
    if slack_lever_rows:
        sections.append(table("Swap to RVT by the slack of each cell before the swap",
                              slack_lever_header, slack_lever_rows))
    text = "\n".join(sections)

    summary = {
        "level": level, "run": run, "power_w": level_total, "ss_power_w": ss_own, "ss_leakage_w": ss_leakage,
        "worst_setup_ps": wns, "endpoints_within_10ps": near[0], "endpoints_within_25ps": near[1], "block": block,
    }
    for path, content in ((arguments.tables, text), (arguments.summary, json.dumps(summary, indent=1) + "\n")):
        with open(path + ".new", "w") as file:
            file.write(content)
    for path in (arguments.tables, arguments.summary):
        os.replace(path + ".new", path)

    print(text)
    for line in verdicts:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
