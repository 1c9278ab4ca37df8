#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run by class, as reStructuredText.

    python3 flow/slack_classes.py RUN_DIR [--title TEXT] [--worst]
"""
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func_hi", "func_lo", "scan_shift", "scan_capture"]
CORNERS = ["SS", "FF"]


def unit(name):
    """First level of an instance or pin name; a port is 'port'."""
    if "/" not in name and "." not in name:
        return "port"
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head.split("$")[0]


def port_group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"_p\d$", "", base)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(kind, end, start, clocks):
    if kind in ("recovery", "removal"):
        return kind, unit(end)
    if kind.startswith("output"):
        return "output port", port_group(end)
    end_clock, start_clock = clocks.get(instance(end)), clocks.get(instance(start))
    if re.match(r"u_part\d/", end):
        return "bounded crossing", f"partition pin {port_group(end.split('/', 1)[1])} from {unit(start)}"
    if end_clock and start_clock and end_clock != start_clock:
        return "bounded crossing", f"{unit(end)} from {unit(start)} ({start_clock} to {end_clock})"
    if end.endswith("/ENA"):
        return "clock gate enable", unit(end)
    if end.startswith("u_clk_mux."):
        return "lane mux", end
    return "register path", f"{unit(end)} from {unit(start)}"


def read_table(path):
    fails = defaultdict(lambda: [0, 0.0, None])
    width_fail = [0, 0.0, None]
    worst_by_class = {}
    endpoints = 0
    lines = path.read_text().splitlines()
    clocks = {}
    for line in lines:
        cols = line.split("\t")
        if cols[0] == "sink" and len(cols) >= 3:
            clocks[instance(cols[2])] = cols[1]
    for lineno, line in enumerate(lines, 1):
        cols = line.split("\t")
        if cols[0] == "slack":
            if len(cols) < 7:
                raise SystemExit(f"{path}:{lineno}: a slack row with {len(cols)} columns")
            check, kind, value, end, start = cols[1], cols[2], float(cols[4]), cols[5], cols[6]
            endpoints += 1
            key = (check, *classify(kind, end, start, clocks))
            cls_key = (check, key[1])
            if cls_key not in worst_by_class or value < worst_by_class[cls_key][0]:
                worst_by_class[cls_key] = (value, f"{start} to {end}")
            if value >= 0:
                continue
            entry = fails[key]
            entry[0] += 1
            if entry[2] is None or value < entry[1]:
                entry[1], entry[2] = value, f"{start} to {end}"
        elif cols[0] == "width":
            value = float(cols[1])
            if ("width", "pulse width") not in worst_by_class or value < worst_by_class[("width", "pulse width")][0]:
                worst_by_class[("width", "pulse width")] = (value, cols[2])
            if value < 0:
                width_fail[0] += 1
                if width_fail[2] is None or value < width_fail[1]:
                    width_fail[1], width_fail[2] = value, cols[2]
    if endpoints == 0:
        raise SystemExit(f"{path}: no slack rows")
    if width_fail[0]:
        fails[("width", "pulse width", "clock pins")] = width_fail
    return fails, worst_by_class


def main():
    args = sys.argv[1:]
    if not args:
        raise SystemExit(__doc__)
    run = Path(args[0])
    title = args[args.index("--title") + 1] if "--title" in args else str(run)
    rows = []
    worst_rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = run / "timing" / mode / corner / "sta.tsv"
            if not table.exists():
                raise SystemExit(f"{table}: missing")
            fails, worst_by_class = read_table(table)
            for (check, cls, group), (count, worst, path) in sorted(fails.items(), key=lambda kv: kv[1][1]):
                rows.append((mode, corner, check, cls, group, count, worst * 1000, path))
            for (check, cls), (value, path) in sorted(worst_by_class.items()):
                worst_rows.append((mode, corner, check, cls, value * 1000, path))
    print(title)
    print("~" * len(title))
    print()
    if "--worst" in args:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Mode, corner\n     - Check\n     - Class\n     - Worst (ps)\n     - Worst path")
        for mode, corner, check, cls, worst, path in worst_rows:
            check = "setup" if check == "max" else "hold" if check == "min" else check
            print(f"   * - {mode} {corner}\n     - {check}\n     - {cls}\n     - {worst:.1f}\n     - ``{path}``")
        return 0
    if not rows:
        print("No endpoint has negative slack in any mode at SS or FF.")
        return 0
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode, corner\n     - Check\n     - Class\n     - Group\n     - Failing\n     - Worst (ps)\n     - Worst path")
    for mode, corner, check, cls, group, count, worst, path in rows:
        print(f"   * - {mode} {corner}\n     - {'setup' if check == 'max' else 'hold' if check == 'min' else check}"
              f"\n     - {cls}\n     - {group}\n     - {count}\n     - {worst:.1f}\n     - ``{path}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
