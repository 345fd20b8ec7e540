#!/usr/bin/env python3
"""Compare the components of an ECO's DEF with those of its start DEF.

Fails when a start cell is moved, flipped or resized, or removed without the
plan's sweep naming it. Cells matching an --except pattern are counted apart.
"""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name = match.group(1).replace("\\", "")
        place = PLACE.search(match.group(3))
        cells[name] = (match.group(2),) + (place.groups() if place else ("UNPLACED",))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--plan", help="the ECO's plan, whose remove lines name the swept cells")
    parser.add_argument("--except", dest="excepted", nargs="*", default=[])
    arguments = parser.parse_args()

    swept = set()
    if arguments.plan:
        with open(arguments.plan) as handle:
            for line in handle:
                words = re.findall(r"\{([^}]*)\}", line)
                if words and words[0] == "remove":
                    swept.add(words[1])

    start = components(arguments.start)
    eco = components(arguments.eco)
    excepted = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.excepted)
    added = sorted(name for name in eco if name not in start and not excepted(name))
    removed = sorted(name for name in start if name not in eco and not excepted(name))
    moved = sorted(name for name in start if name in eco and start[name] != eco[name] and not excepted(name))
    unplanned = [name for name in removed if name not in swept]
    other = sum(1 for name in set(start) | set(eco) if excepted(name))

    print("start cells %d, ECO cells %d" % (len(start), len(eco)))
    print("cells added %d, removed %d (swept by the plan %d), moved or changed %d" % (
        len(added), len(removed), len(removed) - len(unplanned), len(moved)))
    print("cells matching %s, not compared: %d" % (" ".join(arguments.excepted) or "no pattern", other))
    failed = False
    for name in moved[:20]:
        print("FAIL moved: %s %s -> %s" % (name, " ".join(start[name]), " ".join(eco[name])))
        failed = True
    for name in unplanned[:20]:
        print("FAIL removed without the plan: %s %s" % (name, start[name][0]))
        failed = True
    if arguments.plan and swept - set(removed):
        print("FAIL the plan sweeps cells that are still there: %s" % " ".join(sorted(swept - set(removed))[:20]))
        failed = True
    print("FAIL" if failed else "PASS", "no start cell moved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
