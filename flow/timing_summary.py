#!/usr/bin/env python3
"""Timing summary of one sign-off run of both levels and of the project's own timing checks.

usage: timing_summary.py --run "NAME of commit HASH" [--part DIR] [--top DIR] [--flat DIR]
                         [--clocks DIR] [--reports-part DIR] [--reports-top DIR] [--out FILE]
"""
import argparse
import os
import re
import sys

LEVELS = ("dsk_part", "dsk_top")
MODES = ("func_hi", "func_lo", "scan_shift", "scan_capture")
CORNERS = ("SS", "TT", "FF")
CHECK_CORNERS = ("SS", "FF")
CLOCK_MODES = ("func_hi", "func_lo")
LEGS = ("hi", "lo")

# Timer's check roles, by the column they count in
ROLES = {
    "setup": "setup", "output setup": "setup", "latch setup": "setup", "data check setup": "setup",
    "non-sequential setup": "setup",
    "hold": "hold", "output hold": "hold", "latch hold": "hold", "data check hold": "hold",
    "non-sequential hold": "hold",
    "recovery": "recovery", "removal": "removal",
    "clock gating setup": "gating setup", "clock gating hold": "gating hold",
    "gated clock setup": "gating setup", "gated clock hold": "gating hold",
}

INTERFACES = (
    ("phy", "``phy_`` sample inputs", ("phy_",)),
    ("cu", "``cu_`` code-update outputs", ("cu_",)),
    ("dq", "``dq_`` and ``st_`` outputs", ("dq_", "st_")),
    ("fl", "``fl_`` flush link", ("fl_",)),
    ("ring", "``ring_`` register ring", ("ring_",)),
    ("scan", "scan ports", ("scan_", "test_mode")),
    ("other", "other ports", ("",)),
)

MUX_GATES = ("u_clk_mux.u_gate_hi.u_gate", "u_clk_mux.u_gate_lo.u_gate")
MUX_CELLS = MUX_GATES + ("u_clk_mux.u_merge.u_or",)
PARTITION_PIN = re.compile(r"^u_part([0-7])/(\w+)")
COMMIT = re.compile(r"\b[0-9a-f]{7,40}\b")
NUMBER = r"-?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable("missing report %s" % path)
    return path


def ps(seconds_ns):
    text = "%.1f" % (seconds_ns * 1000.0)
    return "0.0" if text == "-0.0" else text


def base_name(name):
    return re.sub(r"_p[0-7]$", "", name.split("[")[0])


def interface_of(name):
    for key, _, prefixes in INTERFACES:
        if any(name.startswith(prefix) for prefix in prefixes):
            return key
    raise AssertionError(name)


class Facts:
    """What one timer session wrote: per-endpoint slack, pulse widths, sinks and ports."""

    def __init__(self, path):
        self.path = path
        self.slacks = []
        self.widths = []
        self.sinks = {}
        self.ports = {}
        self.macro_pins = set()
        self.generated = set()
        ended = False
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "slack":
                        self.slack(fields)
                    elif kind == "width":
                        if len(fields) != 3:
                            raise ValueError
                        self.widths.append((float(fields[1]), fields[2]))
                    elif kind == "sink":
                        if len(fields) != 4:
                            raise ValueError
                        self.sinks.setdefault(fields[2], set()).add(fields[1])
                    elif kind == "port":
                        if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                            raise ValueError
                        self.ports[fields[1]] = (fields[2], fields[5] == "1")
                    elif kind == "macro_pin":
                        self.macro_pins.add(fields[1])
                    elif kind == "clock":
                        if len(fields) != 5:
                            raise ValueError
                        if fields[3]:
                            self.generated.add(fields[1])
                    elif kind == "end":
                        ended = True
                except (ValueError, IndexError):
                    raise Unreadable("%s:%d: unparsed %s line: %s" % (path, number, kind, line.strip()))
        if not ended:
            raise Unreadable("%s has no end line, so the timer's session did not finish" % path)
        for side in ("setup", "hold"):
            if not any(check == side for check, *_ in self.slacks):
                raise Unreadable("%s lists no %s endpoint" % (path, side))
        for kind, rows in (("port", self.ports), ("width", self.widths), ("sink", self.sinks)):
            if not rows:
                raise Unreadable("%s has no %s lines" % (path, kind))

    def slack(self, fields):
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise ValueError
        role = fields[2]
        if role not in ROLES:
            raise Unreadable("%s: check role '%s' is not one the summary knows" % (self.path, role))
        self.slacks.append((ROLES[role], float(fields[4]), fields[5], fields[6]))


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.folders = {"dsk_part": arguments.part, "dsk_top": arguments.top}
        self.report_folders = {"dsk_part": arguments.reports_part, "dsk_top": arguments.reports_top}
        self.corners = {}
        self.facts = {}
        self.pulse_reports = {}
        self.period_reports = {}
        for level in LEVELS:
            timing = os.path.join(self.folders[level], "timing")
            if not os.path.isdir(timing):
                raise Unreadable("missing sign-off timing folder %s" % timing)
            for mode in MODES:
                corners = [corner for corner in CORNERS
                           if corner != "TT" or os.path.isdir(os.path.join(timing, mode, corner))]
                self.corners[level, mode] = corners
                for corner in corners:
                    here = os.path.join(timing, mode, corner)
                    self.facts[level, mode, corner] = Facts(os.path.join(here, "sta.tsv"))
                    case = level, mode, corner
                    self.pulse_reports[case] = read_pulse_width(os.path.join(here, "min_pulse_width.rpt"))
                    self.period_reports[case] = read_min_period(os.path.join(here, "min_period.rpt"))
        self.eco = {(level, mode, corner): read_eco(self.report_folders[level], mode, corner)
                    for level in LEVELS for mode in MODES for corner in CHECK_CORNERS}
        self.flat = {(mode, corner): read_flat(arguments.flat, mode, corner)
                     for mode in MODES for corner in CHECK_CORNERS}
        self.clocks = {(mode, corner): read_clocks(arguments.clocks, mode, corner)
                       for mode in CLOCK_MODES for corner in CHECK_CORNERS}
        self.mux = {(mode, corner): read_mux(arguments.mux, mode, corner, arguments.grade)
                    for mode in CLOCK_MODES for corner in CHECK_CORNERS}

    def cases(self, level):
        for mode in MODES:
            for corner in self.corners[level, mode]:
                yield mode, corner, self.facts[level, mode, corner]


# Timer's own check reports
PULSE_ROW = re.compile(r"^(\S+) \((high|low)\)\s+(%s)\s+(%s)\s+(%s) \((MET|VIOLATED)\)$" % (NUMBER, NUMBER, NUMBER))
PERIOD_ROW = re.compile(r"^(\S+)\s+(%s)\s+(%s)\s+(%s) \((MET|VIOLATED)\)$" % (NUMBER, NUMBER, NUMBER))
REPORT_HEADER = re.compile(r"^(Required\s+Actual|Min|Pin\s+(Width\s+Width|Period\s+Period)\s+Slack|-+)$")


def read_rows(path, pattern):
    rows = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or REPORT_HEADER.match(text):
                continue
            match = pattern.match(text)
            if not match:
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, text))
            rows.append(match.groups())
    return rows


def read_pulse_width(path):
    return [(pin, edge, float(required), float(actual), float(slack), state)
            for pin, edge, required, actual, slack, state in read_rows(path, PULSE_ROW)]


def read_min_period(path):
    return [(pin, float(period), float(minimum), float(slack), state)
            for pin, period, minimum, slack, state in read_rows(path, PERIOD_ROW)]


# Project's own checks
ECO_LINES = (re.compile(r"^stage (\w+) mode (\w+) corner (\w+)$"),
             re.compile(r"^setup wns (%s) tns (%s)$" % (NUMBER, NUMBER)),
             re.compile(r"^hold wns (%s) tns (%s)$" % (NUMBER, NUMBER)))


def eco_figures(lines, path, mode, corner):
    if len(lines) != 3:
        raise Unreadable("%s: no stage, setup and hold lines" % path)
    matches = [pattern.match(line) for pattern, line in zip(ECO_LINES, lines)]
    if not all(matches):
        raise Unreadable("%s: unparsed line among: %s" % (path, " | ".join(lines)))
    if matches[0].groups() != ("eco", mode, corner):
        raise Unreadable("%s is for %s, not eco %s %s" % (path, " ".join(matches[0].groups()), mode, corner))
    return tuple(float(value) for match in matches[1:] for value in match.groups())


def read_eco(folder, mode, corner):
    summary = os.path.join(folder, "eco_%s_%s.summary" % (mode, corner.lower()))
    log = os.path.join(folder, "eco_%s_%s.log" % (mode, corner))
    with open(need(summary)) as handle:
        head = [handle.readline().strip() for _ in range(3)]
    figures = eco_figures(head, summary, mode, corner)
    with open(need(log)) as handle:
        tail = [line.strip() for line in handle if re.match(r"^(stage|setup wns|hold wns) ", line)]
    if eco_figures(tail[-3:], log, mode, corner) != figures:
        raise Unreadable("%s and %s disagree, so one is from another session" % (log, summary))
    return figures


FLAT_PATH = re.compile(r"^flat (\w+) (\w+) (max|min): (%s) ps, (\S+) -> (\S+)$" % NUMBER)
FLAT_VERDICT = re.compile(r"^FLAT TIMING (PASS|FAIL) (\w+) (\w+)$")


def read_flat(folder, mode, corner):
    path = os.path.join(folder, "%s_%s.log" % (mode, corner))
    found = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.startswith(("flat", "FLAT")):
                continue
            path_match = FLAT_PATH.match(text)
            verdict_match = FLAT_VERDICT.match(text)
            if path_match and path_match.group(1, 2) == (mode, corner):
                found[path_match.group(3)] = (float(path_match.group(4)), path_match.group(5), path_match.group(6))
            elif verdict_match and verdict_match.group(2, 3) == (mode, corner):
                found["verdict"] = verdict_match.group(1)
            else:
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, text))
    for key in ("max", "min", "verdict"):
        if key not in found:
            raise Unreadable("%s has no %s line" % (path, "FLAT TIMING" if key == "verdict" else "flat %s" % key))
    return found


CLOCK_SET = re.compile(r"^lane p([0-7]) (hi|lo) (\w+): (\d+) flop and (\d+) macro clock pins behind the mux; "
                       r"left out (\d+) clock gates, (\d+) leg flops of the mux ahead of its gate"
                       r"(, \d+ non-clock pins reached)?$")
CTL_SET = re.compile(r"^ctl_clk top (\w+): (\d+) flop and (\d+) SRAM clock pins; left out (\d+) clock gates"
                     r"(, \d+ non-clock pins reached)?$")
INSERTION = re.compile(r"^lane p([0-7]) (hi|lo) (\w+) insertion min (%s) max (%s) ps limit (%s) (PASS|MISS)$"
                       % (NUMBER, NUMBER, NUMBER))
SKEW = re.compile(r"^(lane p[0-7] (?:hi|lo)|ctl_clk top) (\w+) skew (%s) ps \(max (%s) - min (%s); (%s) with the "
                  r"mode's derates\) limit (%s) (PASS|MISS)$" % ((NUMBER,) * 5))
ACROSS = re.compile(r"^lane skew across the partitions: .*; worst (%s) ps in (lane p[0-7] (?:hi|lo)) (\w+)$" % NUMBER)
CLOCK_VERDICT = re.compile(r"^CLOCK TARGETS (PASS|MISS|ERROR) (\w+) (\w+)(: .*)?$")


def read_clocks(folder, mode, corner):
    path = os.path.join(folder, "%s_%s.log" % (mode, corner))
    leg = mode[len("func_"):]
    found = {"sets": {}, "insertion": {}, "skew": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.startswith(("lane ", "ctl_clk ", "CLOCK TARGETS")):
                continue
            matches = [pattern.match(text) for pattern in (CLOCK_SET, CTL_SET, INSERTION, SKEW, ACROSS, CLOCK_VERDICT)]
            set_match, ctl_match, insertion, skew, across, verdict = matches
            if set_match and set_match.group(2, 3) == (leg, corner):
                found["sets"]["p" + set_match.group(1)] = tuple(int(value) for value in set_match.group(4, 5, 6, 7))
            elif ctl_match and ctl_match.group(1) == corner:
                found["sets"]["ctl_clk"] = tuple(int(value) for value in ctl_match.group(2, 3, 4))
            elif insertion and insertion.group(2, 3) == (leg, corner):
                found["insertion"]["p" + insertion.group(1)] = (float(insertion.group(4)), float(insertion.group(5)),
                                                                float(insertion.group(6)), insertion.group(7))
            elif skew and skew.group(2) == corner:
                name = "ctl_clk" if skew.group(1) == "ctl_clk top" else skew.group(1).split()[1]
                if name != "ctl_clk" and skew.group(1).split()[2] != leg:
                    raise Unreadable("%s:%d: line of another leg: %s" % (path, number, text))
                found["skew"][name] = tuple(float(value) for value in skew.group(3, 4, 5, 6, 7)) + (skew.group(8),)
            elif across and across.group(3) == corner:
                found["across"] = (float(across.group(1)), across.group(2))
            elif verdict and verdict.group(2, 3) == (mode, corner):
                found["verdict"] = verdict.group(1)
            else:
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, text))
    if "verdict" not in found:
        raise Unreadable("%s has no CLOCK TARGETS line" % path)
    if found["verdict"] == "ERROR":
        raise Unreadable("%s: the clock check stopped with an error, so it gives no figures" % path)
    expected = ["p%d" % number for number in range(8)]
    for kind in ("sets", "insertion", "skew"):
        missing = [name for name in expected if name not in found[kind]]
        if missing:
            label = "pin set" if kind == "sets" else kind
            raise Unreadable("%s has no lane %s line for %s" % (path, label, ", ".join(missing)))
    if mode == "func_hi" and ("ctl_clk" not in found["skew"] or "ctl_clk" not in found["sets"]):
        raise Unreadable("%s has no ctl_clk top lines" % path)
    if "across" not in found:
        raise Unreadable("%s has no line on lane skew across the partitions" % path)
    return found


MUX_PULSE = re.compile(r"^pulse worst (\w+) (\w+) (\d+) (clk|gclk|or) (hi|lo) (high|low): slack (%s) ps \(p([0-7])\)$"
                       % NUMBER)
MUX_GATING = re.compile(r"^gating (\w+) (\w+) (\d+), other leg (live|held): (\d+) gating checks in the whole design, "
                        r"(\d+) at the ORs$")
MUX_VERDICT = re.compile(r"^MUX CHECKS (PASS|MISS|ERROR) (\w+) (\w+) (\d+)(: .*)?$")


def read_mux(folder, mode, corner, grade):
    path = os.path.join(folder, "%s_%s_%s.log" % (mode, corner, grade))
    found = {"pulse": {}, "gating": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            pulse, gating, verdict = (pattern.match(text) for pattern in (MUX_PULSE, MUX_GATING, MUX_VERDICT))
            if pulse and pulse.group(1, 2, 3) == (mode, corner, grade):
                found["pulse"][pulse.group(4, 5, 6)] = (float(pulse.group(7)), "p" + pulse.group(8))
            elif gating and gating.group(1, 2, 3) == (mode, corner, grade):
                found["gating"][gating.group(4)] = (int(gating.group(5)), int(gating.group(6)))
            elif verdict and verdict.group(2, 3, 4) == (mode, corner, grade):
                found["verdict"] = (verdict.group(1), (verdict.group(5) or "")[2:])
            elif text.startswith(("pulse worst ", "MUX CHECKS ")) or re.match(r"^gating \w+ \w+ \d+, ", text):
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, text))
    if "verdict" not in found:
        raise Unreadable("%s has no MUX CHECKS line" % path)
    if found["verdict"][0] == "ERROR":
        raise Unreadable("%s: the mux check stopped with an error, so it gives no figures" % path)
    for kind in ("live", "held"):
        if kind not in found["gating"]:
            raise Unreadable("%s has no gating line with the other leg %s" % (path, kind))
    if not found["pulse"]:
        raise Unreadable("%s has no pulse-width line" % path)
    return found


# Document
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise AssertionError(row)
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


def section(title, mark="="):
    return ["", "", title, mark * len(title), ""] if mark == "=" else ["", title, mark * len(title), ""]


def paragraph(*sentences):
    words = " ".join(sentences).split()
    lines, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 100:
            lines.append(current)
            current = word
        else:
            current = word if not current else current + " " + word
    return lines + [current, ""]


def literal(name):
    return "``%s``" % name


def worst(entries):
    return min(entries, key=lambda entry: entry[0]) if entries else None


def slack_cell(values):
    return ps(min(values)) if values else "not timed"


def wns_tns(values):
    negative = [value for value in values if value < 0]
    return ps(min(values)), ps(sum(negative)), str(len(negative))


def series(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def sessions(run, level, cases):
    whole = [mode for mode in MODES if all((mode, corner) in cases for corner in run.corners[level, mode])]
    parts = []
    if whole:
        parts.append("every corner of " + series(literal(mode) for mode in whole))
    parts += ["%s at %s" % (literal(mode), corner) for mode, corner in cases if mode not in whole]
    return series(parts)


def span(values):
    return str(values[0]) if values[0] == values[-1] else "%d to %d" % (values[0], values[-1])


def level_name(level):
    return "Partition" if level == "dsk_part" else "Top"


def level_title(level):
    return "partition (``dsk_part``)" if level == "dsk_part" else "top (``dsk_top``)"


def setup_hold(run):
    out = section("Setup and hold")
    out += paragraph(
        "Each level is signed off by itself, the top with its eight partitions as timing models. The",
        "figures below cover every setup and hold endpoint of a session, register and port alike, and the ICG",
        "enable pins count with them. WNS is the least slack, so a positive WNS is the margin of the",
        "worst met check. TNS adds the negative slacks, and the count is the number of endpoints",
        "below zero.")
    for level in LEVELS:
        rows = []
        for mode, corner, facts in run.cases(level):
            setup = [slack for check, slack, _, _ in facts.slacks if check == "setup"]
            hold = [slack for check, slack, _, _ in facts.slacks if check == "hold"]
            rows.append([literal(mode), corner, *wns_tns(setup), str(len(setup)), *wns_tns(hold), str(len(hold))])
        out += section("%s setup and hold" % level_name(level), "-")
        out += table(["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Below 0", "Endpoints",
                      "Hold WNS (ps)", "Hold TNS (ps)", "Below 0", "Endpoints"], rows)

    out += section("Worst paths", "-")
    out += paragraph("The worst setup and hold path of each mode over its corners:")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for check in ("setup", "hold"):
                candidates = [(slack, corner, start, end) for corner in run.corners[level, mode]
                              for kind, slack, end, start in run.facts[level, mode, corner].slacks if kind == check]
                slack, corner, start, end = worst(candidates)
                rows.append([literal(level), literal(mode), check, corner, ps(slack), literal(start), literal(end)])
    out += table(["Level", "Mode", "Check", "Corner", "Slack (ps)", "Startpoint", "Endpoint"], rows,
                 [8, 8, 6, 6, 7, 30, 35])

    out += section("The router's own timing", "-")
    out += paragraph(
        "The project's timing reports of the ECO database (``make reports-part`` and ``make reports-top``)",
        "time the same modes with the router's extraction, at SS and FF only. They are listed to show how",
        "far the layout's own view of the database is from the sign-off's.")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CHECK_CORNERS:
                setup_wns, setup_tns, hold_wns, hold_tns = run.eco[level, mode, corner]
                rows.append([literal(level), literal(mode), corner] +
                            ["%.1f" % value for value in (setup_wns, setup_tns, hold_wns, hold_tns)])
    out += table(["Level", "Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Hold WNS (ps)", "Hold TNS (ps)"],
                 rows)
    return out


def recovery_removal(run):
    out = section("Recovery and removal")
    out += paragraph(
        "The sign-off lists recovery and removal endpoints apart from setup and hold, so they are",
        "counted here and not in the table above.")
    removal_seen = any(check == "removal" for facts in run.facts.values() for check, *_ in facts.slacks)
    rows = []
    starts = set()
    for level in LEVELS:
        for mode, corner, facts in run.cases(level):
            recovery = [(slack, start) for check, slack, _, start in facts.slacks if check == "recovery"]
            removal = [slack for check, slack, _, _ in facts.slacks if check == "removal"]
            starts.update(base_name(start) for _, start in recovery)
            row = [literal(level), literal(mode), corner, str(len(recovery))]
            row += list(wns_tns([slack for slack, _ in recovery])[:2]) if recovery else ["no check", "no check"]
            if removal_seen:
                row += [str(len(removal))] + (list(wns_tns(removal)[:2]) if removal else ["no check", "no check"])
            rows.append(row)
    header = ["Level", "Mode", "Corner", "Recovery endpoints", "Recovery WNS (ps)", "Recovery TNS (ps)"]
    if removal_seen:
        header += ["Removal endpoints", "Removal WNS (ps)", "Removal TNS (ps)"]
    out += table(header, rows)
    if starts:
        sentences = ["Every recovery path starts at an asynchronous input (%s) and ends at the reset pin of a"
                     " synchronizer's release flop." % ", ".join(literal(name) for name in sorted(starts))]
        if not removal_seen:
            sentences.append("The constraints bound these inputs without a hold check, as the specification asks"
                             " (Budgets, Other interfaces), so the reports hold no removal check.")
        out += paragraph(*sentences)
    elif not removal_seen:
        out += paragraph("The reports hold no recovery and no removal check in any mode.")
    return out


def lane_mux(run):
    out = section("Lane clock mux")
    out += paragraph(
        "Each partition picks its lane clock with the mux ``u_clk_mux``. Each leg has an enable",
        "synchronizer and a reset synchronizer of its own and a clock gate (%s and %s), and the OR" %
        tuple(literal(gate) for gate in MUX_GATES),
        "``u_clk_mux.u_merge.u_or`` merges the two gated clocks. The specification asks for clock gating",
        "checks at the OR and pulse-width checks at both gates and the OR, in both rates (Clocks and",
        "modes, Lane clock mux). The partition's reports show the",
        "mux's own cells, and the top's reports show only its eight partitions' clock pins.")

    gating = [(level, mode, corner) for level in LEVELS for mode, corner, facts in run.cases(level)
              if any(check.startswith("gating") for check, *_ in facts.slacks)]
    out += section("Clock gating checks", "-")
    if gating:
        rows = []
        for level, mode, corner in gating:
            for check, slack, end, start in run.facts[level, mode, corner].slacks:
                if check.startswith("gating"):
                    rows.append([literal(level), literal(mode), corner, check, ps(slack), literal(end)])
        out += table(["Level", "Mode", "Corner", "Check", "Slack (ps)", "Endpoint"], rows)
    else:
        out += paragraph(
            "The reports hold no clock gating check. No endpoint of either level has the timer's clock",
            "gating role in any mode or corner, so the gating check at the OR is not in this run's",
            "sign-off. The only checks on the gates' enables are the ICG cells' own setup and hold at",
            "``ENA``, which the timer counts as setup and hold:")
    rows = []
    for mode, corner, facts in run.cases("dsk_part"):
        row = [literal(mode), corner]
        for gate in MUX_GATES:
            for check in ("setup", "hold"):
                found = [slack for kind, slack, end, _ in facts.slacks if kind == check and end == gate + "/ENA"]
                if not found:
                    raise Unreadable("%s has no %s endpoint at %s/ENA" % (facts.path, check, gate))
                row.append(slack_cell(found))
        rows.append(row)
    out += table(["Mode", "Corner", "High gate setup (ps)", "High gate hold (ps)", "Low gate setup (ps)",
                  "Low gate hold (ps)"], rows)

    out += section("Pulse width in the partition", "-")
    at_cells = [(slack, pin) for mode, corner, facts in run.cases("dsk_part") for slack, pin in facts.widths
                if pin.startswith(MUX_CELLS)]
    if at_cells:
        out += paragraph(
            "The sign-off's own pulse-width figures (the ``width`` rows of ``sta.tsv``) include the mux's",
            "gates and OR. The table gives the least pulse-width slack at each group of pins.")
    else:
        out += paragraph(
            "The sign-off's own pulse-width figures (the ``width`` rows of ``sta.tsv``) cover register",
            "clock pins only. The reports therefore hold no pulse-width figure at the two gates or at the",
            "OR. The table gives the least",
            "pulse-width slack at the mux's own leg flops and at the registers behind the mux, which the",
            "lane clock reaches through a gate and the OR.")
    rows = []
    for mode, corner, facts in run.cases("dsk_part"):
        groups = {"hi": [], "lo": [], "behind": [], "cells": []}
        for slack, pin in facts.widths:
            leg = re.match(r"^u_clk_mux\.u_\w+_(hi|lo)\.", pin)
            if pin.startswith(MUX_CELLS):
                groups["cells"].append((slack, pin))
            elif leg:
                groups[leg.group(1)].append((slack, pin))
            elif not facts.generated or facts.sinks.get(pin, set()) & facts.generated:
                groups["behind"].append((slack, pin))
        row = [literal(mode), corner]
        row += [slack_cell([slack for slack, _ in groups[key]]) for key in ("hi", "lo", "behind")]
        if at_cells:
            row.append(slack_cell([slack for slack, _ in groups["cells"]]))
        rows.append(row)
    header = ["Mode", "Corner", "High-leg flops (ps)", "Low-leg flops (ps)", "Behind the mux (ps)"]
    out += table(header + (["Gates and OR (ps)"] if at_cells else []), rows)
    if any(not run.facts["dsk_part", mode, corner].generated for mode, corner, _ in run.cases("dsk_part")):
        out += paragraph(
            "In ``scan_shift`` and ``scan_capture`` no generated clock marks the lane domain, because ``scan_clk`` clocks every",
            "register, so the last column covers every register outside the mux.")

    out += section("Pulse width at the top", "-")
    out += paragraph(
        "At the top each mux sits inside a partition's timing model, whose lane clock pins carry the",
        "model's pulse-width and period checks. The table gives the least pulse-width slack over the",
        "eight partitions at each clock pin, with the partition that has it, and the worst line of the",
        "timer's minimum-period report.")
    rows = []
    for mode, corner, facts in run.cases("dsk_top"):
        row = [literal(mode), corner]
        for pin_name in ("lclk_hi", "lclk_lo", "scan_clk"):
            found = worst([(slack, pin) for slack, pin in facts.widths
                           if PARTITION_PIN.match(pin) and PARTITION_PIN.match(pin).group(2) == pin_name])
            row.append("%s (p%s)" % (ps(found[0]), PARTITION_PIN.match(found[1]).group(1)) if found else "not timed")
        periods = run.period_reports["dsk_top", mode, corner]
        if periods:
            pin, period, minimum, slack, state = min(periods, key=lambda entry: entry[3])
            row.append("%s, %s of %s ps, slack %s" % (literal(pin), ps(minimum), ps(period), ps(slack)))
        else:
            row.append("empty report")
        rows.append(row)
    out += table(["Mode", "Corner", "``lclk_hi`` (ps)", "``lclk_lo`` (ps)", "``scan_clk`` (ps)", "Minimum period"],
                 rows, [10, 6, 12, 12, 12, 48])

    out += section("The project's mux check", "-")
    out += paragraph(
        "``make check-mux`` times the mux flat across both levels, in each rate at SS and FF (the",
        "``MODE_CORNER_%s.log`` files of the top's mux check). It gives the pulse width at both gates' clock" % run.arguments.grade,
        "inputs against the gate cell's own minimum, and at the open gate's output and the OR against",
        "the widest minimum of the registers behind the OR. The table gives the least slack over the",
        "eight partitions and over high and low pulses, with the partition that has it.")
    rows = []
    formed = 0
    for mode in CLOCK_MODES:
        for corner in CHECK_CORNERS:
            found = run.mux[mode, corner]
            leg = mode[len("func_"):]
            row = [literal(mode), corner]
            for kind, legs in (("clk", ("hi", "lo")), ("gclk", (leg,)), ("or", (leg,))):
                entries = [found["pulse"][kind, name, edge] for name in legs for edge in ("high", "low")
                           if (kind, name, edge) in found["pulse"]]
                if not entries:
                    raise Unreadable("the mux check of %s %s has no %s pulse figure" % (mode, corner, kind))
                slack, where = min(entries)
                row.append("%.1f (%s)" % (slack, where))
            row.append(found["verdict"][0])
            rows.append(row)
            formed += sum(at_or for _, at_or in found["gating"].values())
    out += table(["Mode", "Corner", "Gate clock inputs (ps)", "Open gate's output (ps)", "OR (ps)", "Verdict"], rows)
    if formed:
        out += paragraph("The timer formed %d clock gating checks at the ORs in these sessions." % formed)
    else:
        out += paragraph(
            "The timer forms no clock gating check at any OR in these sessions, with the other leg held at",
            "0 or live: a held input is a constant, and a live one carries a clock. A MISS above is that",
            "alone, which ``signoff/pending`` lists as ``mux-gating``.")

    out += section("The timer's pulse-width report", "-")
    empty = {level: [] for level in LEVELS}
    rows = []
    for level in LEVELS:
        for mode, corner, _ in run.cases(level):
            report = run.pulse_reports[level, mode, corner]
            if not report:
                empty[level].append((mode, corner))
            for pin, edge, required, actual, slack, state in report:
                rows.append([literal(level), literal(mode), corner, "%s (%s)" % (literal(pin), edge),
                             ps(required), ps(actual), ps(slack)])
    sentences = ["The timer's own report (``min_pulse_width.rpt``) gives the worst pin of a session. The"
                 " timer leaves it empty for a clock that a path exception starts from, and the sign-off's"
                 " width figures above do not have that gap."]
    for level in LEVELS:
        if empty[level]:
            sentences.append("At the %s it is empty in %s." % (level_title(level), sessions(run, level, empty[level])))
    partition_periods = [case for case in run.period_reports if case[0] == "dsk_part" and run.period_reports[case]]
    if not partition_periods:
        sentences.append("The partition's minimum-period report is empty in every session.")
    out += paragraph(*sentences)
    if rows:
        out += table(["Level", "Mode", "Corner", "Pin", "Required (ps)", "Actual (ps)", "Slack (ps)"], rows)
    return out


def ports(run):
    out = section("Port slack per interface")
    out += paragraph(
        "The sign-off lists every endpoint with the slack and startpoint of its worst path. A path is",
        "counted for an interface by its endpoint if that is a port, and otherwise by its startpoint,",
        "and recovery of the reset inputs counts with setup. Because only the worst path of each",
        "endpoint is listed, an input's figure is the worst over the endpoints whose worst path starts",
        "at it, and an input whose paths are all beaten by others at their endpoints is not seen. The",
        "ports column counts the ports of the group that start or end a listed path in the mode, out of",
        "all its ports. Clock ports are left out. The project's timing reports list only the ten worst",
        "paths of each group, so they add nothing here.")
    out += paragraph(
        "At the top the flush link has no ports, because it runs between the partitions and the top's",
        "own receivers. Its row counts the paths that end or start at the partitions' ``fl_`` pins.")
    for level in LEVELS:
        rows = []
        other_names = set()
        clock_ports = {name for mode, corner, facts in run.cases(level)
                       for name, (_, clock) in facts.ports.items() if clock}
        for mode in MODES:
            corners = run.corners[level, mode]
            entries = {key: {corner: {"setup": [], "hold": []} for corner in corners} for key, _, _ in INTERFACES}
            first = run.facts[level, mode, corners[0]]
            members = {}
            for name in first.ports:
                if name not in clock_ports:
                    members[name] = interface_of(name)
            if level == "dsk_top":
                for pin in first.macro_pins:
                    if PARTITION_PIN.match(pin) and PARTITION_PIN.match(pin).group(2).startswith("fl_"):
                        members[pin] = "fl"
                if "fl" not in members.values():
                    raise Unreadable("%s lists no fl_ pin of a partition" % first.path)
            other_names.update(base_name(name) for name, key in members.items() if key == "other")
            seen = set()
            for corner in corners:
                for check, slack, end, start in run.facts[level, mode, corner].slacks:
                    side = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}.get(check)
                    if side is None:
                        continue
                    ends = [name for name in (end, start) if name in members]
                    if ends:
                        entries[members[ends[0]]][corner][side].append(slack)
                        seen.update(ends)
            for key, label, _ in INTERFACES:
                group = {name for name, member in members.items() if member == key}
                if not group:
                    continue
                row = [literal(mode), label, "%d of %d" % (len(seen & group), len(group))]
                for side in ("setup", "hold"):
                    for corner in CORNERS:
                        row.append(slack_cell(entries[key][corner][side]) if corner in corners else "no corner")
                rows.append(row)
        out += section("%s ports" % level_name(level), "-")
        out += table(["Mode", "Interface", "Ports", "Setup SS (ps)", "Setup TT (ps)", "Setup FF (ps)",
                      "Hold SS (ps)", "Hold TT (ps)", "Hold FF (ps)"], rows, [9, 20, 11, 10, 10, 10, 10, 10, 10])
        if other_names:
            out += paragraph("The other ports are %s." % series(literal(name) for name in sorted(other_names)))
    return out


def clocks(run):
    out = section("Clock insertion and skew")
    limits = {(figure[2], "insertion") for found in run.clocks.values() for figure in found["insertion"].values()}
    limits |= {(figure[4], "skew") for found in run.clocks.values() for figure in found["skew"].values()}
    insertion_limits = sorted("%.0f" % value for value, kind in limits if kind == "insertion")
    skew_limits = sorted("%.0f" % value for value, kind in limits if kind == "skew")
    out += paragraph(
        "The project's clock check (``make check-clocks``) times both levels flat, with each partition's",
        "own extraction, in the mode of each leg at SS and FF. Insertion runs from the top's clock pin",
        "through the mux to the register clock pins behind it, with the mode's derates. Skew is taken",
        "without the derates, and the derated figure is given beside it. The check holds insertion to",
        "%s ps and skew to %s ps, the specification's limits (Budgets, Sample inputs), and its verdict" %
        ("/".join(insertion_limits), "/".join(skew_limits)),
        "is shown as printed.")
    for leg, mode in zip(LEGS, CLOCK_MODES):
        rows = []
        for part in ["p%d" % number for number in range(8)] + (["ctl_clk"] if mode == "func_hi" else []):
            name = literal("lclk_%s_%s" % (leg, part)) if part != "ctl_clk" else "``ctl_clk``"
            row = [name]
            for corner in CHECK_CORNERS:
                found = run.clocks[mode, corner]
                if part in found["insertion"]:
                    low, high, _, verdict = found["insertion"][part]
                    row += ["%.1f" % low, "%.1f %s" % (high, verdict)]
                else:
                    row += ["not judged", "not judged"]
                skew, _, _, derated, _, verdict = found["skew"][part]
                row += ["%.1f %s" % (skew, verdict), "%.1f" % derated]
            rows.append(row)
        out += section("The %s leg (``%s``)" % ("high" if leg == "hi" else "low", mode), "-")
        header = ["Clock"]
        for corner in CHECK_CORNERS:
            header += ["%s insertion min (ps)" % corner, "%s insertion max (ps)" % corner, "%s skew (ps)" % corner,
                       "%s skew derated (ps)" % corner]
        out += table(header, rows)
        sets = run.clocks[mode, CHECK_CORNERS[0]]["sets"]
        lanes = {sets["p%d" % number] for number in range(8)}
        flops = sorted(lane[0] for lane in lanes)
        macros = sorted(lane[1] for lane in lanes)
        gates = sorted(lane[2] for lane in lanes)
        ahead = sorted(lane[3] for lane in lanes)
        sentences = ["Each partition's lane tree has %s flop clock pins and %s macro clock pins behind the mux."
                     " The check leaves out %s clock gates and the %s leg flops of the mux ahead of its gate." %
                     (span(flops), span(macros) if macros[-1] else "no", span(gates), span(ahead))]
        if "ctl_clk" in sets:
            sentences.append("The ``ctl_clk`` tree reaches %d flop and %d SRAM clock pins, and only its skew is"
                             " judged." % sets["ctl_clk"][:2])
        verdicts = series("%s at %s" % (run.clocks[mode, corner]["verdict"], corner) for corner in CHECK_CORNERS)
        sentences.append("The check's verdict is %s." % verdicts)
        out += paragraph(*sentences)
    out += paragraph(
        "The lane clocks of the eight partitions are asynchronous to each other, so the check judges",
        "each partition's skew alone. The ``ring_clk`` and ``scan_clk`` trees are not in the clock check,",
        "and their latency and skew at each level are only in the router's timing reports.")
    return out


def flat(run):
    out = section("Flat timing across the levels")
    out += paragraph(
        "The project's flat check (``make check-flat``) links both routed netlists with their own",
        "extractions and times the paths through the partitions' pins with the top's constraints. It",
        "shows whether the two levels' budgets hold together, and it runs at SS and FF only.")
    rows = []
    for mode in MODES:
        for corner in CHECK_CORNERS:
            found = run.flat[mode, corner]
            row = [literal(mode), corner]
            for kind in ("max", "min"):
                slack, start, end = found[kind]
                row += ["%.1f" % slack, "%s to %s" % (literal(start), literal(end))]
            row.append(found["verdict"])
            rows.append(row)
    out += table(["Mode", "Corner", "Setup (ps)", "Worst setup path", "Hold (ps)", "Worst hold path", "Verdict"],
                 rows, [8, 5, 7, 33, 7, 33, 7])
    return out


def unchecked(run):
    out = section("Not in the reports")
    items = []
    if not any(check.startswith("gating") for facts in run.facts.values() for check, *_ in facts.slacks):
        items.append("Clock gating checks, at the lane mux's OR or anywhere else, at either level. The mux check"
                     " asks for one at the OR too and gets none.")
    if not any(pin.startswith(MUX_CELLS) for facts in run.facts.values() for _, pin in facts.widths):
        items.append("Pulse width at the lane mux's two clock gates and at its OR in the sign-off's reports, where"
                     " only register clock pins and, at the top, the partitions' clock pins have pulse-width"
                     " figures. The mux check above gives them.")
    if not any(check == "removal" for facts in run.facts.values() for check, *_ in facts.slacks):
        items.append("Removal, because the asynchronous inputs carry no hold check.")
    items.append("The slack of every path from an input port. Only the worst path of each endpoint is listed.")
    items.append("The TT corner in the project's own checks, which run at SS and FF.")
    items.append("Insertion and skew of ``ring_clk`` and ``scan_clk``, which the clock check leaves out.")
    items.append("The sign-off's verdict, which is in its own report and not restated here.")
    for item in items:
        lines = paragraph(item)[:-1]
        out += ["* " + lines[0]] + ["  " + line for line in lines[1:]]
    return out + [""]


def document(run):
    title = "Read deskew and margin monitor, timing summary"
    out = ["=" * len(title), title, "=" * len(title), ""]
    out += paragraph("This page is generated by ``flow/timing_summary.py`` from the run \"%s\", and every figure"
                     " in it comes from that run." % run.arguments.run)
    corners = sorted({corner for corners in run.corners.values() for corner in corners}, key=CORNERS.index)
    out += paragraph(
        "The block is timed at two levels, the lane partition ``dsk_part`` and the top ``dsk_top``, in the",
        "modes ``func_hi``, ``func_lo``, ``scan_shift`` and ``scan_capture`` at the corners %s. The sign-off times each mode" %
        series(corners),
        "and corner of a level in a session of its own, on the routed layout with fresh extraction. We",
        "take its per-endpoint slack lists and check reports, and the project's own checks add the",
        "router's timing, the clock targets and flat timing across the levels. All figures are in ps.",
        "The summary restates the reports and judges nothing.")
    out += table(["Figures", "Read from"], [
        ["Setup, hold, recovery, removal, gating, port slack",
         "``timing/MODE/CORNER/sta.tsv`` of each level's sign-off run, one row per endpoint"],
        ["Pulse width and minimum period",
         "``width`` rows of ``sta.tsv``, ``min_pulse_width.rpt`` and ``min_period.rpt`` of the same sessions"],
        ["The router's timing", "``eco_MODE_CORNER.summary`` and ``.log`` of each level's reports"],
        ["Clock insertion and skew", "``MODE_CORNER.log`` of the top's clock check"],
        ["Flat timing", "``MODE_CORNER.log`` of the top's flat check"],
        ["Lane mux pulse width and gating", "``MODE_CORNER_GRADE.log`` of the top's mux check"],
    ], [35, 65])
    out += setup_hold(run)
    out += recovery_removal(run)
    out += lane_mux(run)
    out += ports(run)
    out += clocks(run)
    out += flat(run)
    out += unchecked(run)
    while out and out[-1] == "":
        out.pop()
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run's name with its commit")
    parser.add_argument("--part", default="build/signoff/dsk_part")
    parser.add_argument("--top", default="build/signoff/dsk_top")
    parser.add_argument("--flat", default="build/dsk_top/flat")
    parser.add_argument("--clocks", default="build/dsk_top/clocks")
    parser.add_argument("--mux", default="build/dsk_top/mux")
    parser.add_argument("--grade", default="6400", help="the grade of the run, for the mux check's logs")
    parser.add_argument("--reports-part", default="build/dsk_part/reports")
    parser.add_argument("--reports-top", default="build/dsk_top/reports")
    parser.add_argument("--out", default="doc/timing.rst")
    arguments = parser.parse_args()
    try:
        if not COMMIT.search(arguments.run):
            raise Unreadable("the run '%s' names no commit" % arguments.run)
        text = document(Run(arguments))
    except Unreadable as error:
        print("TIMING SUMMARY FAIL: %s" % error)
        return 1
    temporary = arguments.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.out)
    print("TIMING SUMMARY written to %s from the run \"%s\"" % (arguments.out, arguments.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
