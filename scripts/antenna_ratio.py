#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_ratio.py: antenna ratios of a KLayout report against a limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each rule step compares
STEP_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_RULES = ("Ant.b", "Ant.d", "Ant.e", "Ant.f")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    if root.tag != "report-database" or root.find("categories") is None:
        fail(f"{args.report} is no KLayout report")
    items = root.find("items")
    if items is None:
        fail(f"{args.report} has no item list")

    markers = {}
    over = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        rule, _, step = category.partition("_")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon")), "")
        entry = markers.setdefault(category, {"count": 0, "worst": None})
        entry["count"] += 1
        if rule not in RATIO_RULES:
            over.append((category, None, polygon))
            continue
        if step not in STEP_RATIOS:
            fail(f"unknown rule step {category}")
        properties = {}
        for value in values:
            match = PROPERTY.match(value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        if STEP_RATIOS[step] not in properties:
            fail(f"marker of {category} without {STEP_RATIOS[step]}: {polygon}")
        ratio = properties[STEP_RATIOS[step]]
        entry["worst"] = ratio if entry["worst"] is None else max(entry["worst"], ratio)
        if ratio > args.limit:
            over.append((category, ratio, polygon))

    print(f"{'rule':<20} {'markers':>8} {'worst ratio':>12}")
    for category in sorted(markers):
        worst = markers[category]["worst"]
        print(f"{category:<20} {markers[category]['count']:>8} "
              f"{'-' if worst is None else f'{worst:.1f}':>12}")
    if over:
        for category, ratio, polygon in over[:20]:
            label = "marker" if ratio is None else f"ratio {ratio:.1f}"
            print(f"FAIL: {category} {label} at {polygon}")
        gates = len({polygon for _, _, polygon in over})
        fail(f"{gates} gates ({len(over)} markers) over the limit of {args.limit:g} "
             f"or of a rule without allowance")
    gates = len({value.text for value in items.iter("value") if (value.text or "").startswith("polygon")})
    print(f"antenna: {gates} gates marked, every ratio within {args.limit:g}")


if __name__ == "__main__":
    main()
