#!/usr/bin/env python3
"""Fan-in cones of a synthesized netlist, written as Tcl lists for the ECO stage.

cones.py NETLIST OUTPUT.tcl LEF... -- ROOT...

A root is "port:NAME" (the cone that drives an output port), "pin:INSTANCE/PIN" (the cone
that drives a register's input) or "cell:INSTANCE" (a register itself, with the cones of its
inputs). A cone ends at register and macro outputs and at input ports. Names are written as
the layout database spells them.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def database_name(name):
    """An escaped identifier keeps its brackets as part of the name, so they get a backslash."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def output_pins(lefs):
    outputs = {}
    for lef in lefs:
        macro = None
        pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        width = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{index}]")
            else:
                inputs.add(name)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("cones.py: the netlist has assign statements, which this reader does not take")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip()
        cells[name] = (master, connections)
    return inputs, cells


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    netlist, output, lefs = arguments[0], arguments[1], arguments[2:split]
    roots = arguments[split + 1:]

    outputs = output_pins(lefs)
    inputs, cells = read_netlist(netlist)
    driver = {}
    for name, (master, connections) in cells.items():
        if master not in outputs:
            raise SystemExit(f"cones.py: no LEF view of {master}")
        for pin, net in connections.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    copied = []
    seen = set()
    boundary = {}

    def walk(net):
        if net in boundary or net in seen:
            return
        if net in inputs:
            boundary[net] = ("port", net)
            return
        if net not in driver:
            raise SystemExit(f"cones.py: net {net} has no driver")
        name, pin = driver[net]
        master, connections = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", f"{database_name(name)}/{pin}")
            return
        seen.add(net)
        copied.append((name, master, connections))
        for input_pin, other in connections.items():
            if input_pin not in outputs[master]:
                walk(other)

    registers = []
    root_list = []
    for root in roots:
        kind, _, target = root.partition(":")
        if kind == "port":
            net = target
            walk(net)
            root_list.append(("port", target, net))
        elif kind == "pin":
            # The register's name may hold * for any text, as the layout's names may differ in
            # their suffixes
            instance, _, pin = target.rpartition("/")
            pattern = re.compile(re.escape(instance).replace(r"\*", ".*") + "$")
            keys = [name for name in cells
                    if SEQUENTIAL.match(cells[name][0]) and pattern.match(database_name(name))]
            if not keys:
                raise SystemExit(f"cones.py: no register {instance} in the netlist")
            for key in sorted(keys):
                net = cells[key][1][pin]
                walk(net)
                root_list.append(("pin", f"{database_name(key)}/{pin}", net))
        elif kind == "cell":
            key = next((name for name in cells if database_name(name) == target), None)
            if key is None:
                raise SystemExit(f"cones.py: no cell {target} in the netlist")
            master, connections = cells[key]
            registers.append((database_name(key), master, connections))
            for pin, net in connections.items():
                if pin not in outputs[master]:
                    walk(net)
        else:
            raise SystemExit(f"cones.py: root {root} is not port:, pin: or cell:")

    def tcl(item):
        item = str(item)
        return "{" + item + "}"

    with open(output, "w") as handle:
        handle.write(f"# Generated by flow/eco/cones.py from {netlist}. Do not edit.\n\n")
        handle.write("set cone_netlist_registers {\n")
        for name, (master, connections) in sorted(cells.items()):
            if SEQUENTIAL.match(master):
                handle.write(f"  {tcl(database_name(name))}\n")
        handle.write("}\n\nset cone_registers {\n")
        for name, master, connections in registers:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n\nset cone_cells {\n")
        for name, master, connections in copied:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl(database_name(name))} {master} {{{pins}}}}}\n")
        handle.write("}\n\nset cone_boundary {\n")
        for net, (kind, target) in sorted(boundary.items()):
            handle.write(f"  {tcl(net)} {{{kind} {tcl(target)}}}\n")
        handle.write("}\n\nset cone_roots {\n")
        for kind, target, net in root_list:
            handle.write(f"  {{{kind} {tcl(target)} {tcl(net)}}}\n")
        handle.write("}\n")
    print(f"cones: {len(registers)} registers, {len(copied)} cells, {len(boundary)} boundary nets, "
          f"{len(root_list)} roots")


if __name__ == "__main__":
    main()
