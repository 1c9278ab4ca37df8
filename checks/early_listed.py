#!/usr/bin/env python3
"""Exit 1 if an early sign-off run failed on an item that signoff/pending does not list.

An early run takes no pending row, so its report is read against the list here. A row's NAME is the
run's name (LEVEL-GRADE) or the configuration file's name (LEVEL), which covers every grade, as the
sign-off reads the list.
usage: early_listed.py REPORT_JSON PENDING CONFIG_NAME
"""
import fnmatch
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    keys = [line.split()[0] for line in open(sys.argv[2]) if line.strip()]
    name = report["name"]
    names = [name] + ([sys.argv[3]] if len(sys.argv) > 3 and sys.argv[3] != name else [])
    unlisted = []
    for check, result in report["checks"].items():
        if result["status"] not in ("fail", "error"):
            continue
        items = [item["name"] for item in result.get("items", []) if item["status"] != "pass"] or [None]
        for item in items:
            wanted = [f"{n}:{check}" for n in names] + ([f"{n}:{check}:{item}" for n in names] if item else [])
            if not any(fnmatch.fnmatchcase(want, key) for want in wanted for key in keys):
                unlisted.append(f"{check}" + (f":{item}" if item else ""))
    for miss in unlisted:
        print(f"MISS {name}: {miss} failed in the early run and is not in the pending list")
    if report["verdict"] not in ("PASS", "PARTIAL", "OPEN", "FAIL"):
        print(f"MISS {name}: verdict {report['verdict']}")
        sys.exit(1)
    print(f"EARLY {'FAIL' if unlisted else 'PASS'} {name}")
    sys.exit(1 if unlisted else 0)


if __name__ == "__main__":
    main()
