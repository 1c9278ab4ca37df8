#!/usr/bin/env python3
"""Writes each level's design description for each speed grade from its base description.

The base descriptions, design.json (top) and designs/dsk_part.json (lane partition), hold the file
lists and the requirements' 5.6 Gb/s grade. The sign-off configurations read
designs/LEVEL-GRADE.json, which this script writes with the lane clocks' periods of the grade
(specification, Clocks and modes, Speed grades). The other clocks do not change.

    python3 designs/grades.py          write the four files
    python3 designs/grades.py --check  exit 1 if a written file differs from what would be written
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASES = {"dsk_top": ROOT / "design.json", "dsk_part": ROOT / "designs" / "dsk_part.json"}
# Mb/s per pin -> (lclk_hi, lclk_lo) periods in ns
GRADES = {"6400": (0.625, 1.25), "5600": (0.714, 1.428)}


def lane_periods(port):
    if port.startswith("lclk_hi"):
        return 0
    if port.startswith("lclk_lo"):
        return 1
    return None


def build(level, grade):
    desc = json.loads(BASES[level].read_text())
    for clock in desc["clocks"]:
        leg = lane_periods(clock["port"])
        if leg is not None:
            clock["period_ns"] = GRADES[grade][leg]
            clock["target_ns"] = GRADES[grade][leg]
    return json.dumps(desc, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    stale = []
    for level in BASES:
        for grade in GRADES:
            path = ROOT / "designs" / f"{level}-{grade}.json"
            text = build(level, grade)
            if check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path.relative_to(ROOT))
            else:
                path.write_text(text)
    if stale:
        print("designs/grades.py: stale or missing: " + " ".join(map(str, stale)))
        return 1
    if check:
        print("designs/grades.py: the grades' design descriptions match their bases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
