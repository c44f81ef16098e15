#!/usr/bin/env python3
"""Writes the cells that the ECO removed into the [frozen] except list of its sign-off configuration.

frozen_except.py EDIT_CELLS CONFIG: the list between the marker lines of CONFIG is replaced by the
cells that EDIT_CELLS (the edit stage's reports/edit.cells.txt) names as removed, and the new
registers that the configuration names by pattern stay after it.
"""

import sys

BEGIN = "  # removed cells, written by flow/eco/frozen_except.py from the edit stage's report\n"
END = "  # end of the removed cells\n"


def main():
    report, config = sys.argv[1:3]
    removed = sorted(line.split()[1] for line in open(report) if line.startswith("removed "))
    text = open(config).read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"frozen_except.py: {config} has no marker lines for the removed cells")
    lines = []
    line = "  "
    for name in removed:
        item = f"'{name}', "
        if len(line) + len(item) > 100:
            lines.append(line.rstrip() + "\n")
            line = "  "
        line += item
    if line.strip():
        lines.append(line.rstrip() + "\n")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    open(config, "w").write(head + BEGIN + "".join(lines) + END + tail)
    print(f"frozen_except.py: {len(removed)} removed cells listed in {config}")


if __name__ == "__main__":
    main()
