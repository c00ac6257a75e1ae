#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py: static IR drop of both levels added per rail
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) %.*?\s([-+0-9.eE]+) mV(?: at (.*))?$")


class ReportError(Exception):
    pass


def rail_drops(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")

    if report.get("top") != level:
        raise ReportError(f"{path}: report of {report.get('top')!r}, expected {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no ir check (not run in this sign-off)")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: ir check status {check.get('status')!r}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: {name}: cannot read {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), match.group(3) or "")

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ReportError(f"{path}: no drop figure for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="limit of the sum in percent")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT", help="sign-off report.json of each level")
    args = parser.parse_args()

    levels = {}
    try:
        for entry in args.reports:
            level, separator, path = entry.partition("=")
            if not separator or not level or not path:
                raise ReportError(f"{entry}: expected LEVEL=REPORT")
            levels[level] = rail_drops(level, path)
    except ReportError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'rail':<5} {'level':<12} {'drop (%)':>9} {'drop (mV)':>10}  worst point")
    failures = 0
    for rail in RAILS:
        total = 0.0
        total_mv = 0.0
        for level, drops in levels.items():
            percent, millivolts, where = drops[rail]
            print(f"{rail:<5} {level:<12} {percent:9.4f} {millivolts:10.2f}  {where}")
            total += percent
            total_mv += millivolts
        print(f"{rail:<5} {'sum':<12} {total:9.4f} {total_mv:10.2f}")
        if total > args.limit:
            print(f"FAIL  {rail} drop {total:.4f} % over {args.limit} %")
            failures += 1
        else:
            print(f"PASS  {rail} drop {total:.4f} % within {args.limit} %")

    if failures:
        print(f"ir_sum: {failures} failed")
        return 1
    print("ir_sum: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
