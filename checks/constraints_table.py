#!/usr/bin/env python3
"""Exception tables of the constraints document against the SDC of both levels.

usage: constraints_table.py [--constraints DIR] [--doc FILE]
"""
import argparse
import glob
import os
import re
import sys

import docutils.core
import docutils.nodes
import docutils.utils

EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_clock_groups", "set_disable_timing")
EXCEPTION_WORD = re.compile(r"(?<![\w$-])(%s)(?![\w-])" % "|".join(EXCEPTIONS))
LOCATION = re.compile(r"^([\w.-]+/[\w.-]+\.sdc):(\d+)$")
CONDITION = re.compile(r'^if \{\s*\$(\w+)\s+(eq|ne|==|!=)\s+"?([\w.]+)"?\s*\}\s*\{$')
COLUMNS = ("Level", "Modes", "Location", "Command", "Reason", "Held by")


class Unreadable(Exception):
    pass


def logical_lines(path):
    """Lines of an SDC file with continuations joined, each with the number of its first line."""
    with open(path) as handle:
        raw = handle.read().split("\n")
    number = 0
    while number < len(raw):
        start = number + 1
        text = raw[number]
        while text.endswith("\\") and number + 1 < len(raw):
            number += 1
            text = text[:-1] + " " + raw[number]
        number += 1
        yield start, text


def holds(condition, variables):
    """A condition on a mode's variable; one that cannot be judged narrows nothing."""
    if condition is None:
        return True
    name, equal, value, negated = condition
    if name not in variables:
        return True
    result = (variables[name] == value) == equal
    return result != negated


def read_level(directory, level):
    """Exceptions of one level: {location: (command, modes)}."""
    files = sorted(glob.glob(os.path.join(directory, level, "*.sdc")))
    sources = {}
    variables = {}
    statements = {}
    for path in files:
        name = os.path.basename(path)
        sources[name] = []
        variables[name] = {}
        statements[name] = []
        blocks = []
        for number, text in logical_lines(path):
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] == "source":
                target = words[1] if len(words) > 1 else ""
                if os.path.dirname(target).endswith(os.path.join("constraints", level)):
                    sources[name].append(os.path.basename(target))
            if words[0] == "set" and len(words) == 3 and not blocks:
                variables[name][words[1]] = words[2].strip('"')

            matches = EXCEPTION_WORD.findall(stripped)
            if matches:
                if len(matches) > 1 or words[0] not in EXCEPTIONS:
                    raise Unreadable("%s:%d: an exception command that is not the first word of its "
                                     "line" % (path, number))
                conditions = [condition for _, condition in blocks]
                statements[name].append((number, " ".join(words), conditions))

            # Blocks, with the condition of an if on a mode variable and its else
            head = stripped.lstrip("}").split()
            keyword = head[0] if head else "}"
            condition = None
            match = CONDITION.match(stripped)
            if match:
                condition = (match.group(1), match.group(2) in ("eq", "=="), match.group(3), False)
            closed = None
            for character in stripped:
                if character == "{":
                    if keyword == "else" and closed is not None and closed[1] is not None:
                        blocks.append((keyword, closed[1][:3] + (not closed[1][3],)))
                    else:
                        blocks.append((keyword, condition if keyword == "if" else None))
                elif character == "}":
                    if not blocks:
                        raise Unreadable("%s:%d: unbalanced braces" % (path, number))
                    closed = blocks.pop()
        if blocks:
            raise Unreadable("%s: braces left open at the end" % path)

    # A file's modes are the files that source it, directly or not, and are sourced by none
    for targets in sources.values():
        for target in targets:
            if target not in sources:
                raise Unreadable("%s/%s sources %s, which is missing" % (directory, level, target))

    def roots_of(name, seen=()):
        if name in seen:
            raise Unreadable("%s/%s: %s sources itself" % (directory, level, name))
        parents = [parent for parent, targets in sources.items() if name in targets]
        if not parents:
            return {name}
        return set().union(*(roots_of(parent, seen + (name,)) for parent in parents))

    exceptions = {}
    for name, found in statements.items():
        for number, command, conditions in found:
            modes = {root[:-len(".sdc")] for root in roots_of(name)
                     if all(holds(condition, variables[root]) for condition in conditions)}
            exceptions["%s/%s:%d" % (level, name, number)] = (command, modes)
    return files, exceptions


def nodes_of(tree, kind):
    finder = getattr(tree, "findall", None) or tree.traverse
    return list(finder(kind))


def cell_text(entry):
    return " ".join(entry.astext().split())


def read_tables(path):
    """Rows of every table whose header carries the exception columns."""
    with open(path) as handle:
        text = handle.read()
    try:
        tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 5, "halt_level": 2, "warning_stream": False})
    except docutils.utils.SystemMessage as error:
        raise Unreadable("%s does not parse: %s" % (path, error))
    rows = []
    for table in nodes_of(tree, docutils.nodes.table):
        header = table.next_node(docutils.nodes.thead)
        if header is None:
            continue
        names = [cell_text(entry) for entry in nodes_of(header, docutils.nodes.entry)]
        if "Location" not in names or "Command" not in names:
            continue
        if tuple(names) != COLUMNS:
            raise Unreadable("%s: exception table with columns %s, expected %s"
                             % (path, ", ".join(names), ", ".join(COLUMNS)))
        body = table.next_node(docutils.nodes.tbody)
        for row in nodes_of(body, docutils.nodes.row):
            cells = [cell_text(entry) for entry in nodes_of(row, docutils.nodes.entry)]
            if len(cells) != len(COLUMNS):
                raise Unreadable("%s: a row of %d cells in an exception table" % (path, len(cells)))
            rows.append(dict(zip(COLUMNS, cells)))
    if not rows:
        raise Unreadable("%s has no exception table" % path)
    return rows


def compare(exceptions, rows):
    problems = []
    seen = set()
    for row in rows:
        location = row["Location"]
        if not LOCATION.match(location):
            problems.append("row names no exception: location %r (%s)" % (location, row["Command"]))
            continue
        if location in seen:
            problems.append("row repeated: %s" % location)
            continue
        seen.add(location)
        if location not in exceptions:
            problems.append("row names no exception: %s %s" % (location, row["Command"]))
            continue
        command, modes = exceptions[location]
        if row["Command"] != command:
            problems.append("row differs from the SDC at %s: table %r, SDC %r"
                            % (location, row["Command"], command))
        level = location.split("/")[0]
        if row["Level"] != level:
            problems.append("row at %s gives level %r, the file is of %s"
                            % (location, row["Level"], level))
        named = {mode.strip() for mode in row["Modes"].split(",") if mode.strip()}
        if named != modes:
            problems.append("row at %s gives modes %r, the command applies in %s"
                            % (location, row["Modes"], ", ".join(sorted(modes))))
        for column in ("Reason", "Held by"):
            if not row[column]:
                problems.append("row at %s has no %s" % (location, column.lower()))
    for location in sorted(exceptions, key=lambda key: (key.split(":")[0], int(key.split(":")[1]))):
        if location not in seen:
            problems.append("missing from the table: %s %s" % (location, exceptions[location][0]))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--doc", default="doc/constraints.rst")
    arguments = parser.parse_args()

    try:
        levels = sorted(entry for entry in os.listdir(arguments.constraints)
                        if os.path.isdir(os.path.join(arguments.constraints, entry)))
        if not levels:
            raise Unreadable("no level folders in %s" % arguments.constraints)
        exceptions = {}
        file_count = 0
        for level in levels:
            files, found = read_level(arguments.constraints, level)
            if not files:
                raise Unreadable("no SDC in %s/%s" % (arguments.constraints, level))
            file_count += len(files)
            exceptions.update(found)
        rows = read_tables(arguments.doc)
    except (OSError, Unreadable) as error:
        print("CONSTRAINTS TABLE ERROR: %s" % error)
        return 2

    problems = compare(exceptions, rows)
    for problem in problems:
        print(problem)
    if problems:
        print("CONSTRAINTS TABLE FAIL (differences %d): %d exceptions in %d files, %d rows"
              % (len(problems), len(exceptions), file_count, len(rows)))
        return 1
    print("CONSTRAINTS TABLE PASS: %d exceptions in %d files, %d rows"
          % (len(exceptions), file_count, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
