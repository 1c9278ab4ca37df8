#!/usr/bin/env python3
"""Power of one level of a sign-off run by group and by unit, with its rarely changing flip-flops.

usage: power_breakdown.py --level dsk_part|dsk_top --power DIR --activity FILE --netlist FILE [--rst OUT]
"""
import argparse
import collections
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SHARES = (0.01, 0.10)
TOLERANCE = 0.001
COLUMNS = ("flop", "gate", "logic", "macro", "tree")


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable("missing file %s" % path)
    return path


def kind_of(cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if cell.startswith(("SDFH", "DFF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    return "logic" if "_ASAP7_" in cell else "macro"


# u_bin3 and u_sram2_1 count as u_bin and u_sram
def unit_of(name):
    return re.sub(r"\d+(_\d+)?$", "", name.split(".")[0])


def read_power(path):
    lines = open(need(path)).read().split("\n")
    if lines[0] != HEADER:
        raise Unreadable("%s:1: not the sign-off's header" % path)
    if lines[-1] == "":
        lines.pop()
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or fields[0] in rows:
                raise ValueError
            rows[fields[0]] = [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable("%s:%d: unparsed line: %s" % (path, number, line[:80]))
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("foreach "):
            return activity
        match = re.match(r'set "::so::activity\((\S+)\)" \{(\S+) \S+\}$', line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            raise Unreadable("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    raise Unreadable("%s: ends before the loop that applies it" % path)


def read_netlist(path):
    text = open(need(path)).read()
    if "endmodule" not in text:
        raise Unreadable("%s: no endmodule" % path)
    cells = {}
    for statement in text[text.index(";") + 1:text.rindex("endmodule")].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\s*(\[\d+:\d+\])?\s*\S+$", statement):
            continue
        match = re.match(r"(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable("%s: unparsed statement: %s" % (path, statement[:80]))
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net]
        cells[name] = (cell, pins)
    return cells


# A bus pin's nets come most significant first
def pin_names(name, pin, nets):
    if len(nets) == 1:
        return ["%s.%s" % (name, pin)]
    return ["%s.%s[%d]" % (name, pin, len(nets) - 1 - bit) for bit in range(len(nets))]


def signoff_power(path):
    try:
        check = json.load(open(need(path)))["checks"]["power"]
        total = float(check["figures"]["power_mw"]["value"])
        window = [re.search(r"from (\d+) to (\d+) ns", note) for note in check["notes"]]
        return total, [int(value) for value in [match for match in window if match][0].groups()]
    except (KeyError, TypeError, IndexError, ValueError):
        raise Unreadable("%s: no power figure and window" % path)


def breakdown(args):
    power = read_power(os.path.join(args.power, "instances.tsv"))
    activity = read_activity(args.activity)
    cells = read_netlist(args.netlist)
    log = open(need(os.path.join(args.power, "power.log"))).read()
    logged_pins = re.search(r"^PINS (\d+)$", log, re.M)
    if "SCRIPT FINISHED" not in log or not logged_pins or re.search(r"^(Error|NO LIBERTY)", log, re.M):
        raise Unreadable("%s/power.log: the power run did not finish cleanly" % args.power)
    clock_ports = re.findall(r"^create_clock .*\[get_ports \{?([^\s}\]]+)\}?\]",
                             open(need(os.path.join(args.power, "mode.sdc"))).read(), re.M)
    if not clock_ports:
        raise Unreadable("%s/mode.sdc: no clock on a port" % args.power)

    # The run's folder is taken by name, so that a folder of links to a run works
    run = os.path.dirname(os.path.abspath(args.power))
    total_mw, window_ns = signoff_power(os.path.join(run, "report.json"))

    # The top adds each partition's own run and a fixed power per SRAM, as the sign-off does
    partition_mw, fixed_mw = 0.0, {}
    if args.level == "dsk_top":
        partition_mw, _ = signoff_power(os.path.join(os.path.dirname(run), "dsk_part", "report.json"))
        limits = tomllib.load(open(need(os.path.join(ROOT, "signoff", "dsk_top.limits.toml")), "rb"))
        fixed_mw = limits.get("power", {}).get("macro_mw", {})

    # Each cell has a power row and each connected pin an activity
    missing = [name for name in cells if name not in power] + [name for name in power if name not in cells]
    if missing:
        raise Unreadable("%s/instances.tsv: %s %s" % (args.power, "no power row for" if missing[0] in cells
                                                      else "a row for a cell not in the netlist,", missing[0]))
    pins_seen = 0
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            for pin_name in pin_names(name, pin, nets):
                pins_seen += 1
                if pin_name not in activity:
                    raise Unreadable("%s: no activity for %s" % (args.activity, pin_name))
    if pins_seen != int(logged_pins.group(1)):
        raise Unreadable("%d connected pins in %s against %s in power.log" % (pins_seen, args.netlist,
                                                                             logged_pins.group(1)))

    # Connectivity, with a macro's pin taken as its output when nothing else drives the net
    kinds = {name: kind_of(cell) for name, (cell, _) in cells.items()}
    drivers, loads = {}, collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if kinds[name] != "macro" and pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    for net, sinks in loads.items():
        macros = [name for name, _ in sinks if kinds[name] == "macro"]
        if net not in drivers and macros:
            drivers[net] = macros[0]
            loads[net] = [sink for sink in sinks if sink[0] != macros[0]]
    fanout, fanin = collections.defaultdict(list), collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for nets in pins.values():
            for net in nets:
                (fanout if drivers.get(net) == name else fanin)[name].append(net)

    # Clock tree
    tree, front = set(), list(clock_ports)
    while front:
        for name, pin in loads[front.pop()]:
            if kinds[name] == "logic" and name not in tree:
                tree.add(name)
                front += fanout[name]
            elif kinds[name] == "gate" and pin == "CLK":
                front += fanout[name]

    def served(start, step, ends_of):
        seen, units, front = {start}, set(), list(step[start])
        while front:
            for name in ends_of(front.pop()):
                if kinds[name] in ("flop", "gate", "macro"):
                    units.add(unit_of(name))
                elif kinds[name] == "logic" and name not in tree and name not in seen:
                    seen.add(name)
                    front += step[name]
        return units

    downstream = lambda net: [name for name, _ in loads[net]]
    upstream = lambda net: [drivers[net]] if net in drivers else []

    lane_hz = activity.get("lclk_hi", activity.get("lclk_hi_p0", 0.0)) / 2
    if not lane_hz:
        raise Unreadable("%s: no activity on the lane clock" % args.activity)

    groups, counts = collections.Counter(), collections.Counter()
    units, copies = collections.defaultdict(collections.Counter), collections.defaultdict(set)
    for name, (cell, pins) in cells.items():
        internal, switching, leakage, total = power[name]
        kind = "tree" if name in tree else kinds[name]
        if kind == "physical":
            if any(power[name]):
                raise Unreadable("%s/instances.tsv: power on the filler %s" % (args.power, name))
            continue
        if kind == "macro":
            kind = "partition" if cell == "dsk_part" else "sram"
        counts[kind] += 1
        unit = unit_of(name)
        copies[unit].add(name.split(".")[0])

        if kind == "partition":
            groups["partition"] += total + partition_mw / 1000
            units[unit]["macro"] += total + partition_mw / 1000
        elif kind == "sram":
            groups["sram"] += total
            groups["fixed"] += fixed_mw.get(cell, 0.0) / 1000
            units[unit]["macro"] += total + fixed_mw.get(cell, 0.0) / 1000
        elif kind == "flop":
            groups["leakage"] += leakage
            groups["flop_internal"] += internal
            groups["flop_data"] += switching
            units[unit]["flop"] += total
            units[unit]["flops"] += 1
            output = "%s.%s" % (name, "QN" if "QN" in pins else "Q")
            if output not in activity:
                raise Unreadable("%s: no activity for %s" % (args.activity, output))
            for share in SHARES:
                units[unit][share] += activity[output] <= share * lane_hz
            units[unit]["rare"] += total if activity[output] <= SHARES[0] * lane_hz else 0.0
        else:
            groups["leakage"] += leakage
            groups[kind] += internal + switching
            if kind == "tree":
                units["clock tree"]["tree"] += total
                continue
            # Flat names go by connectivity, shared equally by the units they serve
            if kind == "gate" or "." in name:
                owners = {unit}
            else:
                owners = (served(name, fanout, downstream) or served(name, fanin, upstream)
                          or {"port to port"})
            for owner in owners:
                units[owner][kind] += total / len(owners)

    rows = [
        ("Clock tree buffers and wires", counts["tree"], groups["tree"]),
        ("Flip-flops' clock pins and internals", counts["flop"], groups["flop_internal"]),
        ("Flip-flops' data", counts["flop"], groups["flop_data"]),
        ("Combinational logic", counts["logic"], groups["logic"]),
        ("Clock gates", counts["gate"], groups["gate"]),
        ("Leakage of the standard cells", sum(counts[kind] for kind in ("tree", "flop", "logic", "gate")),
         groups["leakage"]),
    ]
    if args.level == "dsk_top":
        rows += [
            ("SRAMs from their Liberty view", counts["sram"], groups["sram"]),
            ("SRAMs' fixed %.3g mW each" % (groups["fixed"] * 1000 / max(counts["sram"], 1)), counts["sram"],
             groups["fixed"]),
            ("Partitions at their own run's %.2f mW" % partition_mw, counts["partition"], groups["partition"]),
        ]
    return dict(rows=rows, units=units, copies=copies, total_mw=total_mw, window_ns=window_ns, lane_hz=lane_hz,
                run=run)


def table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(text.ljust(width) for text, width in zip(row, widths))).rstrip()
    return "\n".join([".. table:: " + title, "", rule, line(header), rule] + [line(row) for row in rows]
                     + [rule, ""])


def render(level, facts):
    mw = lambda watts: "%.3f" % (watts * 1000)
    count = lambda number: "{:,}".format(number) if number else "-"
    total = sum(watts for _, _, watts in facts["rows"])
    group_rows = [[label, count(cells), mw(watts), "%.1f%%" % (100 * watts / total)]
                  for label, cells, watts in facts["rows"]]
    group_rows.append(["Total", "", mw(total), "100.0%"])

    units = facts["units"]
    titles = {"gate": "Clock gates (mW)", "logic": "Combinational (mW)", "macro": "Macros (mW)"}
    columns = [column for column in titles if any(units[unit][column] for unit in units)]
    header = ["Unit", "Flip-flops", "At most 1%", "At most 10%", "Flip-flops (mW)", "At most 1% (mW)"]
    header += [titles[column] for column in columns] + ["Total (mW)"]
    power = lambda unit: sum(units[unit][column] for column in COLUMNS)
    unit_rows = []
    for unit in sorted(units, key=lambda unit: (not unit.startswith("u_"), -power(unit))):
        counter = units[unit]
        label = "``%s``" % unit if unit.startswith("u_") else unit.capitalize()
        if len(facts["copies"][unit]) > 1:
            label += ", %d copies" % len(facts["copies"][unit])
        flops = [count(counter[key]) if counter["flops"] else "-" for key in ("flops",) + SHARES]
        flops += [mw(counter[key]) if counter["flops"] else "-" for key in ("flop", "rare")]
        unit_rows.append([label] + flops + [mw(counter[column]) for column in columns] + [mw(power(unit))])
    sums = ["{:,}".format(sum(units[unit][key] for unit in units)) for key in ("flops",) + SHARES]
    sums += [mw(sum(units[unit][column] for unit in units)) for column in ["flop", "rare"] + columns]
    unit_rows.append(["Total"] + sums + [mw(sum(power(unit) for unit in units))])

    start, end = facts["window_ns"]
    cycles = "{:,.0f}".format((end - start) * 1e-9 * facts["lane_hz"])
    unit_title = ("Power of ``%s`` by unit, with the flip-flops whose output changes in at most 1%% or 10%% of the "
                  "%s lane cycles from %s to %s ns" % (level, cycles, "{:,}".format(start), "{:,}".format(end)))
    return total, "\n".join([
        ".. Written by flow/power_breakdown.py from %s" % facts["run"], "",
        table("Power of ``%s`` by group" % level, ["Group", "Cells", "Power (mW)", "Share"], group_rows),
        table(unit_title, header, unit_rows),
        "The groups and the units each add up to %s mW, and the sign-off's report gives %.3f mW." % (
            mw(total), facts["total_mw"]), "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("dsk_part", "dsk_top"))
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()
    try:
        facts = breakdown(args)
    except (Unreadable, OSError, UnicodeDecodeError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print("POWER BREAKDOWN FAIL: %s" % error)
        return 1
    total, text = render(args.level, facts)
    print(text)
    by_unit = sum(sum(counter[column] for column in COLUMNS) for counter in facts["units"].values())
    for watts in (total, by_unit):
        if abs(watts * 1000 - facts["total_mw"]) > TOLERANCE * facts["total_mw"]:
            print("POWER BREAKDOWN FAIL: %s sums to %.3f mW and the sign-off to %.3f mW"
                  % (args.level, watts * 1000, facts["total_mw"]))
            return 1
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(text)
    print("POWER BREAKDOWN PASS %s: %.3f mW, the sign-off's %.3f mW" % (args.level, total * 1000, facts["total_mw"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
