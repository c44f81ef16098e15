#!/usr/bin/env python3
"""Clock nets of an ECO's layout against its start: removed, added, and those whose wires changed.

clock_wires.py START_DEF ECO_DEF: both are DEF files of the same block. A net counts as a clock
net where either DEF gives it USE CLOCK.
"""

import re
import sys


def clock_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"clock_wires.py: {path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE CLOCK" not in block:
            continue
        routed = block.find("+ ROUTED")
        nets[name] = re.sub(r"\s+", " ", block[routed:]) if routed >= 0 else ""
    if not nets:
        raise SystemExit(f"clock_wires.py: {path} has no clock net")
    return nets


def main():
    before, after = (clock_nets(path) for path in sys.argv[1:3])
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    print(f"clock nets: {len(before)} at the start, {len(removed)} removed, {len(added)} added, "
          f"{len(changed)} with their wires changed")
    for title, names in [("removed", removed), ("added", added), ("wires changed", changed)]:
        for name in names:
            print(f"{title}: {name}")


if __name__ == "__main__":
    main()
