#!/usr/bin/env python3
"""Power of a sign-off run by cell group and kind, and each SRAM's chip-enable duty and clock-gating saving."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAM_FIXED = "SRAM fixed share"
SRAM_CLOCK = "SRAM clock pins"
SRAM_OTHER = "SRAM other pins, leakage"
CLOCK_TREE = "clock tree"
CLOCK_GATES = "clock gates"
REGISTERS = "registers"
COMBINATIONAL = "combinational logic"
PHYSICAL = "fill, decap and tap"
GROUPS = [SRAM_FIXED, SRAM_CLOCK, SRAM_OTHER, CLOCK_TREE, CLOCK_GATES, REGISTERS, COMBINATIONAL, PHYSICAL]
KINDS = ["internal", "switching", "leakage", "fixed"]

PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
GATE_MASTER = re.compile(r"ICG")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)[x0-9]")
CLOCK_TREE_NAME = re.compile(r"clk(buf|inv)")
TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# Liberty

class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
LIBERTY_PUNCTUATION = set("(){}:;,")


def liberty_tokens(text, path):
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unreadable text at line {text.count(chr(10), 0, position) + 1}")
        token = match.group()
        position = match.end()
        if token.startswith("/*") and not token.endswith("*/"):
            fail(f"{path}: unclosed comment")
        if not token.isspace() and not token.startswith("/*"):
            tokens.append(token)
    return tokens


def liberty_arguments(tokens, index, path):
    arguments = []
    while True:
        if index >= len(tokens):
            fail(f"{path}: ends inside an argument list")
        token = tokens[index]
        if token == ")":
            return arguments, index + 1
        if token in LIBERTY_PUNCTUATION - {","}:
            fail(f"{path}: {token!r} inside an argument list")
        if token != ",":
            arguments.append(token.strip('"'))
        index += 1


def liberty_body(tokens, index, group, path):
    while True:
        if index >= len(tokens):
            fail(f"{path}: ends inside {group.kind}({', '.join(group.arguments)})")
        name = tokens[index]
        if name == "}":
            return index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if name in LIBERTY_PUNCTUATION:
            fail(f"{path}: unexpected {name!r} in {group.kind}({', '.join(group.arguments)})")
        if following == ":":
            if index + 2 >= len(tokens) or tokens[index + 2] in LIBERTY_PUNCTUATION:
                fail(f"{path}: attribute {name} has no value")
            group.simple[name] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            arguments, index = liberty_arguments(tokens, index + 2, path)
            if index < len(tokens) and tokens[index] == "{":
                child = LibertyGroup(name, arguments)
                group.groups.append(child)
                index = liberty_body(tokens, index + 1, child, path)
                continue
            group.complex[name] = arguments
        else:
            fail(f"{path}: cannot read {name!r} {following!r} in {group.kind}({', '.join(group.arguments)})")
        if index < len(tokens) and tokens[index] == ";":
            index += 1


def read_liberty(path):
    tokens = liberty_tokens(need(path).read_text(), path)
    if tokens[:2] != ["library", "("]:
        fail(f"{path}: does not begin with a library group")
    arguments, index = liberty_arguments(tokens, 2, path)
    if index >= len(tokens) or tokens[index] != "{":
        fail(f"{path}: library group has no body")
    library = LibertyGroup("library", arguments)
    index = liberty_body(tokens, index + 1, library, path)
    if index != len(tokens):
        fail(f"{path}: text after the library group")
    return library


UNIT_PREFIX = {"": 1.0, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3}


def unit_scale(value, unit, path):
    match = re.fullmatch(r"([0-9.eE+-]+)\s*([fpnumk]?)" + unit, value.strip(), re.I)
    if not match:
        fail(f"{path}: cannot read the unit {value!r}")
    return float(match.group(1)) * UNIT_PREFIX[match.group(2).lower()]


def table_energy(group, path, where):
    values = [float(number) for text in group.complex.get("values", []) for number in text.split(",")]
    if not values:
        fail(f"{path}: {where} {group.kind} has no values")
    # The energy is taken without the pin's slew, so a table that depends on it is refused.
    if max(values) - min(values) > 0.01 * max(abs(value) for value in values):
        fail(f"{path}: {where} {group.kind} varies with slew ({min(values)} to {max(values)})")
    return sum(values) / len(values)


def clock_pin_energies(library, cell_name, path):
    """Energy in joules per transition of each clock pin of a cell, as the timer averages rise and fall."""
    if "voltage_unit" not in library.simple or "capacitive_load_unit" not in library.complex:
        fail(f"{path}: voltage_unit or capacitive_load_unit is missing")
    volt = unit_scale(library.simple["voltage_unit"], "V", path)
    load = library.complex["capacitive_load_unit"]
    if len(load) != 2:
        fail(f"{path}: cannot read capacitive_load_unit {load}")
    farad = float(load[0]) * unit_scale("1" + load[1], "F", path)
    joule = volt * volt * farad

    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: has {len(cells)} cells named {cell_name}")
    energies = {}
    pins = {}
    for pin in cells[0].children("pin"):
        for name in pin.arguments:
            pins[name] = pin
    for bus in cells[0].children("bus"):
        for name in bus.arguments:
            pins[name] = bus
    for name, pin in pins.items():
        if pin.simple.get("clock") != "true":
            continue
        groups = pin.children("internal_power")
        if not groups:
            fail(f"{path}: clock pin {cell_name}.{name} has no internal_power")
        energy = 0.0
        for group in groups:
            if "when" in group.simple:
                fail(f"{path}: clock pin {cell_name}.{name} has a conditional internal_power")
            tables = {table.kind: table for table in group.groups}
            if set(tables) != {"rise_power", "fall_power"}:
                fail(f"{path}: clock pin {cell_name}.{name} lacks rise_power or fall_power")
            where = f"{cell_name}.{name}"
            energy += (table_energy(tables["rise_power"], path, where) + table_energy(tables["fall_power"], path, where)) / 2
        energies[name] = energy * joule
    if not energies:
        fail(f"{path}: {cell_name} has no clock pin")
    return energies, set(pins)


# Sign-off configuration and design

def read_config(path, root):
    macro_mw = {}
    design = None
    visited = set()

    def visit(file):
        nonlocal design
        if file in visited:
            fail(f"{file} is included twice")
        visited.add(file)
        with open(need(file), "rb") as stream:
            data = tomllib.load(stream)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(root / include)
        for macro, value in data.get("power", {}).get("macro_mw", {}).items():
            if macro in macro_mw:
                fail(f"{file}: macro_mw.{macro} is set twice")
            macro_mw[macro] = float(value)
        if "design" in data:
            design = data["design"]

    visit(path)
    if design is None:
        fail(f"{path}: names no design")
    design = json.loads(need(root / design).read_text())
    if not design.get("clocks"):
        fail(f"{path}: the design lists no clocks")
    return macro_mw, design


# Sign-off run

def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{run / 'report.json'} lacks {', '.join(missing)}")
    return report.get("name", run.name), figures


INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    instances = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}: header is {header}, not {INSTANCE_HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, master = fields[:2]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power is negative or not finite")
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * total:
                fail(f"{path}:{number}: the kinds do not add up to total_w")
            if name in instances:
                fail(f"{path}:{number}: {name} is listed twice")
            instances[name] = (master, internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


ACTIVITY_ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_APPLY = re.compile(r"\s*(foreach |set name |if \{\[info exists ::so::activity\(|\}\s*$)")


def read_activity(path):
    """Transitions per second and fraction of time high of each annotated pin and port."""
    activity = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_ENTRY.fullmatch(line)
            if not match:
                if not ACTIVITY_APPLY.match(line):
                    fail(f"{path}:{number}: cannot read {line[:80]!r}")
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: rate or duty is not a number")
            if rate < 0 or not -1e-6 <= duty <= 1 + 1e-6:
                fail(f"{path}:{number}: rate {rate} or duty {duty} out of range")
            if name in activity:
                fail(f"{path}:{number}: {name} is set twice")
            activity[name] = (rate, duty)
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def read_component_count(path):
    with open(need(path)) as stream:
        for line in stream:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: has no COMPONENTS section")


# Netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]",
    re.S,
)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unreadable text at line {text.count(chr(10), 0, position) + 1}")
        token = match.group()
        position = match.end()
        if not token.isspace() and not token.startswith("//") and not token.startswith("/*"):
            tokens.append(token)
    return tokens


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(need(path).read_text(), path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected or 'more'} at token {self.index}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            fail(f"{self.path}: expected a name at token {self.index - 1}, found {token!r}")
        return token

    def signal(self):
        """Bit-level net names of one expression in a connection."""
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.signal()
                if self.peek() == "}":
                    self.take("}")
                    return nets
                self.take(",")
        if "'" in self.peek():
            self.take()
            return [None]
        base = self.name()
        if self.peek() != "[":
            return [base]
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def module(self):
        self.take("module")
        top = self.name()
        while self.take() != ";":
            pass
        ports = set()
        instances = {}
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                while self.peek() != ";":
                    token = self.take()
                    if keyword != "wire" and (token.startswith("\\") or re.fullmatch(r"[A-Za-z_]\w*", token)):
                        ports.add(token.lstrip("\\"))
                self.take(";")
                continue
            if keyword in ("assign", "module", ""):
                fail(f"{self.path}: {keyword or 'end of file'!r} in the module body is not handled")
            master = self.name()
            if self.peek() == "#":
                fail(f"{self.path}: parameters on {master} are not handled")
            instance = self.name()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.signal() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if instance in instances:
                fail(f"{self.path}: {instance} appears twice")
            instances[instance] = (master, pins)
        if self.peek():
            fail(f"{self.path}: more than one module; the netlist must be flat")
        return top, ports, instances


def trace_clocks(netlist, clock_ports, path):
    """Cells on the clock nets from each clock port through buffers, inverters and clock gates."""
    loads = defaultdict(list)
    for instance, (master, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    loads[net].append((instance, pin))

    root_of_net = {}
    tree = set()
    gates = set()
    sinks = defaultdict(int)
    pending = []
    for port in clock_ports:
        root_of_net[port] = port
        pending.append((port, None))
    while pending:
        net, driver = pending.pop()
        for instance, pin in loads[net]:
            if instance == driver:
                continue
            master, pins = netlist[instance]
            if BUFFER_MASTER.match(master) and pin == "A":
                if set(pins) != {"A", "Y"}:
                    fail(f"{path}: buffer {instance} ({master}) has pins {sorted(pins)}")
                output = pins["Y"]
                tree.add(instance)
            elif GATE_MASTER.match(master) and pin == "CLK":
                output = pins.get("GCLK", [])
                gates.add(instance)
            else:
                sinks[(re.sub(r"_ASAP7_75t_\w+$", "", master), pin)] += 1
                continue
            for successor in output:
                if successor is None or successor in root_of_net:
                    continue
                root_of_net[successor] = root_of_net[net]
                pending.append((successor, instance))
    return tree, gates, sinks, root_of_net


# Breakdown

def breakdown(arguments):
    run = Path(arguments.run)
    root = Path(arguments.root)
    name, figures = read_report(run)
    macro_mw, design = read_config(Path(arguments.config), root)
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}

    library = read_liberty(Path(arguments.liberty))
    sram_cells = [cell.arguments[0] for cell in library.children("cell")]
    if len(sram_cells) != 1:
        fail(f"{arguments.liberty}: holds {len(sram_cells)} cells, and one SRAM is expected")
    sram_master = sram_cells[0]
    energies, sram_pins = clock_pin_energies(library, sram_master, arguments.liberty)
    if arguments.enable_pin not in sram_pins:
        fail(f"{arguments.liberty}: {sram_master} has no pin {arguments.enable_pin}")
    if sram_master not in macro_mw:
        fail(f"{arguments.config}: no power.macro_mw for {sram_master}")

    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    components = read_component_count(run / "layout" / "final.def")
    if components != len(instances):
        fail(f"{run / 'power' / 'instances.tsv'} lists {len(instances)} instances, the layout has {components}")
    top, ports, netlist = VerilogReader(run / "layout" / "final.v").module()
    for instance, (master, _) in netlist.items():
        if instance not in instances:
            fail(f"{instance} of the netlist has no power in instances.tsv")
        if instances[instance][0] != master:
            fail(f"{instance} is {master} in the netlist and {instances[instance][0]} in instances.tsv")
    for instance, (master, *_) in instances.items():
        if instance not in netlist and not PHYSICAL_MASTER.match(master):
            fail(f"{instance} ({master}) of instances.tsv is not in the netlist")
    missing_ports = [port for port in clocks if port not in ports]
    if missing_ports:
        fail(f"clock ports {missing_ports} are not ports of {top}")
    tree, traced_gates, sinks, root_of_net = trace_clocks(netlist, list(clocks), run / "layout" / "final.v")
    unnamed = sorted(instance for instance in netlist if CLOCK_TREE_NAME.match(instance) and instance not in tree)
    if unnamed:
        fail(f"{len(unnamed)} cells named as clock-tree cells sit on no clock net, first {unnamed[0]}")

    # Groups by master and clock net
    power = {group: dict.fromkeys(KINDS, 0.0) for group in GROUPS}
    cells = dict.fromkeys(GROUPS, 0)
    srams = []
    for instance, (master, internal, switching, leakage) in instances.items():
        if master == sram_master:
            srams.append(instance)
            continue
        if PHYSICAL_MASTER.match(master):
            group = PHYSICAL
        elif GATE_MASTER.match(master):
            group = CLOCK_GATES
        elif REGISTER_MASTER.match(master):
            group = REGISTERS
        elif instance in tree:
            group = CLOCK_TREE
        else:
            group = COMBINATIONAL
        cells[group] += 1
        power[group]["internal"] += internal
        power[group]["switching"] += switching
        power[group]["leakage"] += leakage
    if not srams:
        fail(f"no instance of {sram_master} in {run / 'power' / 'instances.tsv'}")

    # SRAMs, bank by bank
    workload_ns = figures["workload_ns"]
    suffix = common_suffix(srams)
    banks = []
    for instance in sorted(srams):
        _, internal, switching, leakage = instances[instance]
        clock_w = ungated_w = 0.0
        edges_per_cycle = []
        for pin, energy in energies.items():
            key = f"{instance}.{pin}"
            if key not in activity:
                fail(f"the activity has no entry for {key}")
            net = netlist[instance][1].get(pin, [None])[0]
            port = root_of_net.get(net)
            if port is None:
                fail(f"{key} is on net {net}, which no clock port reaches")
            if port not in activity:
                fail(f"the activity has no entry for the clock port {port}")
            clock_w += energy * activity[key][0]
            ungated_w += energy * activity[port][0]
            edges_per_cycle.append(activity[key][0] / activity[port][0])
        if clock_w > internal * (1 + 1e-4) + 1e-12:
            fail(f"{instance}: the clock pins' {clock_w * 1e3:.4f} mW exceeds its internal power {internal * 1e3:.4f} mW")
        enable = f"{instance}.{arguments.enable_pin}"
        if enable not in activity:
            fail(f"the activity has no entry for {enable}")
        enable_rate, duty = activity[enable]
        cycles = workload_ns / clocks[root_of_net[netlist[instance][1][next(iter(energies))][0]]]
        banks.append({
            "bank": instance[: len(instance) - len(suffix)] if suffix else instance,
            "instance": instance,
            "duty": duty,
            "enabled_cycles": duty * cycles,
            "enable_toggles": enable_rate * workload_ns * 1e-9,
            "edges_per_cycle": max(edges_per_cycle),
            "clock_mw": clock_w * 1e3,
            "ungated_mw": ungated_w * 1e3,
            "gated_mw": ungated_w * duty * 1e3,
            "saving_mw": ungated_w * (1 - duty) * 1e3,
        })
        power[SRAM_FIXED]["fixed"] += macro_mw[sram_master] * 1e-3
        power[SRAM_CLOCK]["internal"] += clock_w
        power[SRAM_OTHER]["internal"] += max(internal - clock_w, 0.0)
        power[SRAM_OTHER]["switching"] += switching
        power[SRAM_OTHER]["leakage"] += leakage
    for group in (SRAM_FIXED, SRAM_CLOCK, SRAM_OTHER):
        cells[group] = len(srams)

    # Against sign-off's own figures
    total_mw = sum(sum(kinds.values()) for kinds in power.values()) * 1e3
    checks = [
        ("power_mw", total_mw),
        ("internal_power_mw", sum(kinds["internal"] for kinds in power.values()) * 1e3),
        ("switching_power_mw", sum(kinds["switching"] for kinds in power.values()) * 1e3),
        ("leakage_power_mw", sum(kinds["leakage"] for kinds in power.values()) * 1e3),
        ("macro_power_mw", sum(sum(power[group].values()) for group in (SRAM_FIXED, SRAM_CLOCK, SRAM_OTHER)) * 1e3),
    ]
    mismatches = []
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE * figures[figure]:
            mismatches.append(f"{figure} is {figures[figure]:.4f} in report.json, the breakdown adds to {value:.4f}")

    clock_port = max(clocks, key=lambda port: activity.get(port, (0, 0))[0])
    return {
        "name": name,
        "run": str(run),
        "figures": figures,
        "power": power,
        "cells": cells,
        "instance_count": len(instances),
        "total_mw": total_mw,
        "banks": banks,
        "energies": energies,
        "sram_master": sram_master,
        "clocks": clocks,
        "clock_port": clock_port,
        "clock_rate": activity[clock_port][0] if clock_port in activity else None,
        "tree": tree,
        "traced_gates": traced_gates,
        "sinks": sinks,
        "mismatches": mismatches,
    }


def common_suffix(names):
    parts = [name.split(".") for name in names]
    suffix = []
    while all(len(part) > len(suffix) + 1 for part in parts) and len({part[-1 - len(suffix)] for part in parts}) == 1:
        suffix.insert(0, parts[0][-1 - len(suffix)])
    return "." + ".".join(suffix) if suffix else ""


# Report

def report_text(result):
    figures = result["figures"]
    total = result["total_mw"]
    period = result["clocks"][result["clock_port"]]
    lines = [
        f"Power of {result['name']} by group and kind ({result['run']})",
        "",
        f"Workload: {figures['workload_ns']:.3f} ns, {figures['workload_ns'] / period:.1f} cycles of "
        f"{result['clock_port']} at {period} ns"
        + (f" ({figures['workload_ns'] * 1e-9 * result['clock_rate'] / 2:.1f} from its toggles)" if result["clock_rate"] else ""),
        "",
        f"{'group':26} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>9} {'total':>9} {'share':>7}",
    ]
    sums = dict.fromkeys(KINDS, 0.0)
    for group in GROUPS:
        kinds = result["power"][group]
        row = sum(kinds.values()) * 1e3
        for kind in KINDS:
            sums[kind] += kinds[kind] * 1e3
        lines.append(
            f"{group:26} {result['cells'][group]:7d} "
            + " ".join(f"{kinds[kind] * 1e3:9.3f}" for kind in KINDS)
            + f" {row:9.3f} {100 * row / total:6.1f}%"
        )
    lines.append(
        f"{'total':26} {result['instance_count']:7d} "
        + " ".join(f"{sums[kind]:9.3f}" for kind in KINDS)
        + f" {total:9.3f} {100.0:6.1f}%"
    )
    lines.append(
        f"{'sign-off power_mw':26} {'':7} {figures['internal_power_mw']:9.3f} {figures['switching_power_mw']:9.3f} "
        f"{figures['leakage_power_mw']:9.3f} {'':9} {figures['power_mw']:9.3f} "
        f"{100 * (total - figures['power_mw']) / figures['power_mw']:+6.3f}%"
    )

    energy = ", ".join(f"{pin} {value * 1e12:.3f} pJ per transition" for pin, value in result["energies"].items())
    lines += [
        "",
        f"SRAM clock pins from the Liberty energy of {result['sram_master']} ({energy}) times each pin's toggle rate.",
        f"The clock tree is the {len(result['tree'])} buffers and inverters on the clock nets traced from "
        f"{', '.join(result['clocks'])} through buffers, inverters and clock gates. "
        f"{sum(1 for cell in result['tree'] if not CLOCK_TREE_NAME.match(cell))} of them are not named clkbuf or clkinv, "
        f"and {len(result['traced_gates'])} clock gates sit on those nets.",
        "Clock pins at the ends of those nets: " + ", ".join(f"{count} {master}.{pin}" for (master, pin), count in sorted(result["sinks"].items())),
        "",
        f"{'bank':22} {'enable duty':>11} {'enabled cycles':>14} {'enable toggles':>14} {'clock edges/cycle':>17} "
        f"{'clock pin mW':>12} {'ungated mW':>10} {'saving mW':>9}",
    ]
    for bank in result["banks"]:
        lines.append(
            f"{bank['bank']:22} {bank['duty']:11.4f} {bank['enabled_cycles']:14.1f} {bank['enable_toggles']:14.0f} "
            f"{bank['edges_per_cycle']:17.4f} {bank['clock_mw']:12.4f} {bank['ungated_mw']:10.4f} {bank['saving_mw']:9.4f}"
        )
    clock_mw = sum(bank["clock_mw"] for bank in result["banks"])
    ungated_mw = sum(bank["ungated_mw"] for bank in result["banks"])
    gated_mw = sum(bank["gated_mw"] for bank in result["banks"])
    saving_mw = sum(bank["saving_mw"] for bank in result["banks"])
    lines += [
        f"{'all banks':22} {'':11} {'':14} {'':14} {'':17} {clock_mw:12.4f} {ungated_mw:10.4f} {saving_mw:9.4f}",
        "",
        "The enable duty is the fraction of the workload's time in which the chip enable is high. Gating each SRAM clock",
        f"with its chip enable is expected to save {saving_mw:.2f} mW against an ungated clock, the ungated clock-pin power",
        "times one minus the enable duty, bank by bank.",
        f"With every SRAM clock pin toggling only in enabled cycles, this run would draw "
        f"{figures['power_mw'] - clock_mw + gated_mw:.2f} mW.",
    ]
    return "\n".join(lines) + "\n"


def write_tables(result, output):
    output.mkdir(parents=True, exist_ok=True)
    total = result["total_mw"]
    with open(output / "groups.tsv", "w") as stream:
        stream.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw\tshare_pct\n")
        for group in GROUPS:
            kinds = result["power"][group]
            row = sum(kinds.values()) * 1e3
            stream.write(
                f"{group}\t{result['cells'][group]}\t"
                + "\t".join(f"{kinds[kind] * 1e3:.6f}" for kind in KINDS)
                + f"\t{row:.6f}\t{100 * row / total:.3f}\n"
            )
    with open(output / "banks.tsv", "w") as stream:
        columns = [
            "bank", "instance", "duty", "enabled_cycles", "enable_toggles", "edges_per_cycle",
            "clock_mw", "ungated_mw", "gated_mw", "saving_mw",
        ]
        stream.write("\t".join(columns) + "\n")
        for bank in result["banks"]:
            stream.write("\t".join(bank[column] if isinstance(bank[column], str) else f"{bank[column]:.6f}" for column in columns) + "\n")
    (output / "breakdown.txt").write_text(report_text(result))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty")
    parser.add_argument("--enable-pin", default="ce_in", help="the SRAM's chip-enable pin")
    parser.add_argument("--root", default=".", help="project root, against which the configuration names its files")
    parser.add_argument("--output", help="folder for breakdown.txt, groups.tsv and banks.tsv")
    arguments = parser.parse_args()
    try:
        result = breakdown(arguments)
    except (BreakdownError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"breakdown.py: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(report_text(result))
    if result["mismatches"]:
        for mismatch in result["mismatches"]:
            print(f"breakdown.py: {mismatch} (more than {TOLERANCE:.1%} apart)", file=sys.stderr)
        return 1
    if arguments.output:
        write_tables(result, Path(arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
