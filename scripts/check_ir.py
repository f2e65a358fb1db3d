#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# The specification's 3% of static drop per rail is shared between the
# levels, whose drops add. Each level's own share (1% in a partition, 2% at
# the top) is a locked limit of its sign-off; this holds the top and the worst
# partition together to the whole.
TOTAL_PCT = 3.0

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def rail_drops(path):
    """Drop in percent of the supply for each rail of a sign-off report."""
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no static drop check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([0-9.]+) %", item["text"])
        if not found:
            raise ValueError(f"{path}: drop of {item['name']} not understood: {item['text']}")
        drops[item["name"].removeprefix("drop/")] = float(found.group(1))
    if not drops:
        raise ValueError(f"{path}: the static drop check gives no rail")
    return drops


def judged_current(path):
    """Whether the report judged the GDS that is on disk now."""
    report = json.loads(Path(path).read_text())
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".gds")]
    if not layouts:
        verdict("ir layout", False, f"{path} names no GDS that it judged")
        return
    for name in layouts:
        if not Path(name).is_file():
            verdict("ir layout", False, f"{path} judged {name}, which is not there")
        elif hashlib.sha256(Path(name).read_bytes()).hexdigest() != report["inputs"][name]:
            verdict("ir layout", False, f"{path} judged an older {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's sign-off report")
    parser.add_argument("partitions", nargs="+", help="each partition's sign-off report")
    arguments = parser.parse_args()

    try:
        top = rail_drops(arguments.top)
        below = [rail_drops(path) for path in arguments.partitions]
    except (OSError, ValueError, KeyError) as error:
        verdict("ir", False, f"no figure: {error}")
        return 1

    for path in [arguments.top, *arguments.partitions]:
        judged_current(path)

    for rail, drop in sorted(top.items()):
        inside = [level[rail] for level in below if rail in level]
        if len(inside) != len(below):
            verdict(f"ir {rail}", False, "a partition report lacks this rail")
            continue
        total = drop + max(inside)
        verdict(f"ir {rail}", total <= TOTAL_PCT,
                f"{total:.3f}% of the supply (top {drop:.3f}%, worst partition {max(inside):.3f}%), limit {TOTAL_PCT:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
