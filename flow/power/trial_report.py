#!/usr/bin/env python3
"""Tables of the release 1.2 trial, one row per SRAM for each arrangement, from the timing sessions.

trial_report.py TRIAL_DIR REFERENCE ARRANGEMENT...: each arrangement is compared with the
reference, which went through the same steps without a gate.
"""

import collections
import csv
import re
import sys

TIMINGS = ["func.ss", "func.tt", "func.ff", "shift.ff"]


def load(path):
    figures = collections.defaultdict(dict)
    with open(path) as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["kind", "name", "figure", "value"]:
            raise SystemExit(f"trial_report.py: {path} has no header line")
        for row in reader:
            figures[(row["kind"], row["name"])][row["figure"]] = row["value"]
    if ("design", "all") not in figures:
        raise SystemExit(f"trial_report.py: {path} has no design line")
    return figures


def number(text):
    if text in (None, "NA"):
        return None
    return float(text)


def summary(path):
    text = open(path).read()
    counts = {}
    for key, pattern in [("added", r"cells added: (\d+)"), ("removed", r"cells removed: (\d+)"),
                         ("rerouted", r"nets routed again: (\d+)"), ("delays", r"delay cells: (\d+)"),
                         ("violations", r"router check: (\d+) violations")]:
        match = re.search(pattern, text)
        if not match:
            raise SystemExit(f"trial_report.py: {path} gives no {key}")
        counts[key] = int(match.group(1))
    counts["short"] = collections.Counter(
        re.sub(r".*g_group\[(\d)\]\.g_bank\[(\d)\].*", r"\1.\2", line)
        for line in text.splitlines() if line.startswith("short of hold at FF:"))
    counts["cells"] = dict(re.findall(r"bank (\d\.\d): (\S+) ", text))
    return counts


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signed(value):
    return "n/a" if value is None else f"{value:+.1f}"


def plain(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    folder, reference, arrangements = sys.argv[1], sys.argv[2], sys.argv[3:]
    timing = {name: {key: load(f"{folder}/timing/{name}.{key}.csv") for key in TIMINGS}
              for name in [reference] + arrangements}
    banks = sorted(name for kind, name in timing[reference]["func.ff"] if kind == "sram")
    if len(banks) != 10:
        raise SystemExit(f"trial_report.py: {len(banks)} SRAMs in the reference, not 10")
    out = []
    base = timing[reference]
    for name in arrangements:
        counts = summary(f"{folder}/{name}/reports/trial.summary.txt")
        out.append(f"Arrangement '{name}': {counts['added']} cells added ({counts['delays']} delay cells), "
                   f"{counts['removed']} removed, {counts['rerouted']} nets routed again, "
                   f"{counts['violations']} router violations.\n")
        rows = []
        for bank in banks:
            row = [bank, counts["cells"].get(bank, "-").replace("_ASAP7_75t", "")]
            for key in ["func.ss", "func.tt", "func.ff"]:
                now = timing[name][key][("sram", bank)]
                was = base[key][("sram", bank)]
                row.append(signed(number(now["clock_arrival"]) - number(was["clock_arrival"])))
            row.append(plain(number(timing[name]["func.tt"][("sram", bank)]["clock_slew"])))
            row.append(plain(number(timing[name]["func.ss"][("sram", bank)]["clock_slew"])))
            row.append(counts["short"].get(bank, 0))
            for key in ["func.ff", "shift.ff"]:
                now = number(timing[name][key][("sram", bank)]["input_hold"])
                was = number(base[key][("sram", bank)]["input_hold"])
                row.append(f"{plain(now)} ({plain(was)})")
            row.append(plain(number(timing[name]["func.ss"][("sram", bank)]["read_setup"])))
            gate_ss = timing[name]["func.ss"].get(("gate", bank), {})
            gate_ff = timing[name]["func.ff"].get(("gate", bank), {})
            row.append(f"{plain(number(gate_ss.get('enable_setup')))} / {plain(number(gate_ff.get('enable_hold')))}")
            rows.append(row)
        out.append(table(["SRAM", "gate", "arrival SS", "TT", "FF", "slew TT", "SS", "short",
                          "hold FF func", "hold FF shift", "read SS", "enable SS / FF"], rows))
        out.append("")

        # Every register and gate clock pin, against the reference
        rows = []
        for key in TIMINGS:
            was = {n: number(v["clock_arrival"]) for (kind, n), v in base[key].items() if kind == "clock_pin"}
            now = {n: number(v["clock_arrival"]) for (kind, n), v in timing[name][key].items() if kind == "clock_pin"}
            shifts = sorted((now[n] - was[n], n) for n in was
                            if n in now and None not in (now[n], was[n]) and "u_macro" not in n)
            moved = [shift for shift in shifts if abs(shift[0]) > 0.3]
            earliest, latest = shifts[0], shifts[-1]
            rows.append([key, len(shifts), len(moved), f"{earliest[0]:+.1f}", f"{latest[0]:+.1f}", latest[1]])
            design = timing[name][key][("design", "all")]
            reference_design = base[key][("design", "all")]
            rows[-1] += [f"{design['setup']} ({reference_design['setup']})", f"{design['hold']} ({reference_design['hold']})"]
        out.append(table(["session", "clock pins", "moved > 0.3 ps", "earliest", "latest", "latest pin",
                          "setup", "hold"], rows))
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
