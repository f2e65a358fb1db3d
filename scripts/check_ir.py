#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# The specification's 3% of static drop per rail is shared between the
# levels, whose drops add: 1% inside a partition and 2% at the top.
TOTAL_PCT = 3.0
SHARE_PCT = {"pwc_bank": 1.0, "pwc_epoch": 1.0, "pwc": 2.0}
TOP = "pwc"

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
    return report, drops


def def_summary(path):
    """The die area and the component count at the head of a DEF file."""
    die = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                die = line.split(";")[0].strip()
            elif line.startswith("COMPONENTS"):
                return die, line.split()[1]
    return die, None


# The figure counts only for the layout it was taken on. Each layout file
# that the run names must still hash to what it read. The hash is taken as
# the report is written, so where the run kept its own copy of the layout,
# the die and the component count must match that copy too.
def check_layout(level, report_path, report, root):
    layouts = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))]
    copy = Path(report_path).parent / "layout" / "final.def"
    stale = []
    for name in layouts:
        path = root / name
        if not path.is_file():
            stale.append(f"{name} missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != report["inputs"][name]:
            stale.append(f"{name} changed")
        elif name.endswith(".def") and copy.is_file() and def_summary(copy) != def_summary(path):
            stale.append(f"{name} differs from the run's copy {copy}")
    verdict(f"ir-layout {level}", layouts and not stale,
            f"{len(layouts)} layout files read by the run {', '.join(stale)}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SHARE_PCT))
    parser.add_argument("report")
    parser.add_argument("--partition", action="append", default=[],
                        help="a partition's report, read at the top for the sum of both levels")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    try:
        report, drops = rail_drops(arguments.report)
        below = [rail_drops(path)[1] for path in arguments.partition]
    except (OSError, ValueError, KeyError) as error:
        verdict(f"ir {arguments.level}", False, f"no figure: {error}")
        return 1
    if arguments.level == TOP and not below:
        verdict(f"ir {arguments.level}", False, "no partition report, so the sum of both levels is unknown")
        return 1

    check_layout(arguments.level, arguments.report, report, Path(arguments.root))
    share = SHARE_PCT[arguments.level]
    for rail, drop in sorted(drops.items()):
        detail = f"{drop:.3f}% of the supply, limit {share:.1f}% of {TOTAL_PCT:.0f}%"
        ok = drop <= share
        if below:
            inside = [level[rail] for level in below if rail in level]
            if len(inside) != len(below):
                ok = False
                detail += ", a partition report lacks this rail"
            else:
                total = drop + max(inside)
                ok = ok and total <= TOTAL_PCT
                detail += f", {total:.3f}% with the worst partition's {max(inside):.3f}%"
        verdict(f"ir {rail}", ok, detail)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
