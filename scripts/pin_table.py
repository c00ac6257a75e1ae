#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py: outline and pin ranges by edge from a LEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Rows of the pin table, in the order of the integration notes
GROUPS = [
    ("clocks",         r"clk_c0|clk_c1|clk_cfg|scan_clk"),
    ("resets",         r"rst_c0_n|rst_c1_n|rst_cfg_n"),
    ("test",           r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("register in",    r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]"),
    ("register out",   r"reg_ack|reg_rdata\[\d+\]"),
    ("branch 0 in",    r"(tx|rx)0_.*"),
    ("branch 1 in",    r"(tx|rx)1_.*"),
    ("branch 2 in",    r"(tx|rx)2_.*"),
    ("branch 3 in",    r"(tx|rx)3_.*"),
    ("branch 0 out",   r"out0_.*"),
    ("branch 1 out",   r"out1_.*"),
    ("branch 2 out",   r"out2_.*"),
    ("branch 3 out",   r"out3_.*"),
]


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_lef(path, macro):
    if not path.exists():
        fail(f"no LEF at {path}")
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", block)
        rects = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        if not rects:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1).upper() if use else "SIGNAL", rects)
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(rect, width, height):
    layer, x1, y1, x2, y2 = rect
    edges = []
    if abs(y2 - height) < 1e-3:
        edges.append(("north", "x", (x1 + x2) / 2))
    if abs(y1) < 1e-3:
        edges.append(("south", "x", (x1 + x2) / 2))
    if abs(x1) < 1e-3:
        edges.append(("west", "y", (y1 + y2) / 2))
    if abs(x2 - width) < 1e-3:
        edges.append(("east", "y", (y1 + y2) / 2))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("lef", type=Path)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef, args.macro)
    print(f"outline  {width:.2f} x {height:.2f} um ({args.lef})")
    print()

    rows = {label: [] for label, _ in GROUPS}
    for name, (use, rects) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        label = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if label is None:
            fail(f"pin {name} belongs to no row of the table")
        if len(rects) != 1:
            fail(f"pin {name} has {len(rects)} shapes, one expected")
        edges = edge_of(rects[0], width, height)
        if len(edges) != 1:
            fail(f"pin {name} is not on exactly one edge of the outline")
        edge, axis, position = edges[0]
        rows[label].append((edge, rects[0][0], axis, position, name))

    print(f"{'row':<14} {'edge':<6} {'layer':<8} {'pins':>5} {'from (um)':>11} {'to (um)':>9}  first and last pin")
    for label, _ in GROUPS:
        members = sorted(rows[label], key=lambda row: row[3])
        if not members:
            fail(f"{label}: no pin")
        places = {(edge, layer, axis) for edge, layer, axis, _, _ in members}
        if len(places) != 1:
            fail(f"{label}: pins on several edges or layers {sorted(places)}")
        edge, layer, axis = places.pop()
        print(f"{label:<14} {edge:<6} {layer:<8} {len(members):>5} {axis} {members[0][3]:>9.1f} "
              f"{members[-1][3]:>9.1f}  {members[0][4]} .. {members[-1][4]}")

    print()
    print(f"{'supply':<14} {'layer':<10} {'shapes':>6}")
    supplies = [(name, rects) for name, (use, rects) in sorted(pins.items()) if use in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply pin")
    for name, rects in supplies:
        for layer in sorted({rect[0] for rect in rects}):
            count = sum(1 for rect in rects if rect[0] == layer)
            print(f"{name:<14} {layer:<10} {count:>6}")
    print("pin_table: done")


if __name__ == "__main__":
    main()
