#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py: LEF abstract against GDS and netlist ports
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db

# GDS numbers of the routing layers: drawing, pin and label purposes
LAYERS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN     = 2
LABEL   = 25
DBU     = 1000

problems = []


def problem(text):
    problems.append(text)
    if len(problems) <= 40:
        print(f"FAIL  {text}")


def stop(text):
    print(f"FAIL  {text}")
    print("check_views: FAIL")
    sys.exit(1)


# ============================================================================
# Readers
# ============================================================================

def read_lef(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        stop(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        stop(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "rects": shapes(block, f"{path} pin {name}"),
        }
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    obstructions = shapes(obs.group(1), f"{path} OBS") if obs else []
    counted = len(re.findall(r"^  PIN ", body, re.M))
    if counted != len(pins):
        stop(f"{path}: {counted} PIN statements but {len(pins)} read")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(block, where):
    rects = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                stop(f"{where}: unreadable line '{line.strip()}'")
            x1, y1, x2, y2 = (round(float(value) * DBU) for value in words[1:])
            rects.append((layer, db.Box(x1, y1, x2, y2)))
        else:
            stop(f"{where}: unreadable line '{line.strip()}'")
    return rects


def read_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(module)}\b(.*?);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        stop(f"{path}: no module {module}")
    listed = [name.strip() for name in match.group(1).strip(" ()\n").split(",") if name.strip()]
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if sorted(declared) != sorted(listed):
        stop(f"{path}: port list and declarations of {module} differ")
    return ports


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="LEF abstract against GDS and netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's hand-off views")
    parser.add_argument("--break", dest="broken", choices=["pin", "obs", "port"],
                        help="check a damaged copy of the LEF")
    args = parser.parse_args()

    views = Path(args.views)
    lef_path = views / f"{args.level}.lef"
    gds_path = views / f"{args.level}.gds"
    netlist = views / f"{args.level}.v"
    for path in (lef_path, gds_path, netlist):
        if not path.is_file():
            stop(f"missing view {path}")

    # A damaged copy moves one signal pin, drops one layer's obstruction or
    # renames one pin.
    if args.broken:
        text = lef_path.read_text()
        scratch = tempfile.TemporaryDirectory()
        broken = Path(scratch.name) / f"{args.level}.lef"
        if args.broken == "pin":
            text, count = re.subn(r"(^  PIN (?!VDD|VSS)\S+\s*$.*?RECT\s+)([\d.]+)", lambda m: m.group(1) + "7.2",
                                  text, count=1, flags=re.M | re.S)
        elif args.broken == "obs":
            text, count = re.subn(r"(^  OBS\s*$\s*LAYER \S+ ;\s*RECT[^;]*;\s*)", "  OBS\n", text,
                                  count=1, flags=re.M)
        else:
            text, count = re.subn(r"^  PIN ((?!VDD|VSS)\S+)", r"  PIN \1_renamed", text, count=1, flags=re.M)
            text = re.sub(r"^  END ((?!VDD|VSS)\S+)(?=\s*$)", r"  END \1_renamed", text, count=1, flags=re.M)
        if count != 1:
            stop(f"could not damage {lef_path} for --break {args.broken}")
        broken.write_text(text)
        print(f"damaged copy of {lef_path} (--break {args.broken})")
        lef_path = broken

    size, pins, obstructions = read_lef(lef_path, args.level)
    ports = read_ports(netlist, args.level)

    # ------------------------------------------------------------------------
    # Pins against netlist ports
    # ------------------------------------------------------------------------

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        problem(f"port {name} of {netlist.name} has no LEF pin")
    for name in sorted(set(signal_pins) - set(ports)):
        problem(f"LEF pin {name} is no port of {netlist.name}")
    for name in sorted(set(ports) & set(signal_pins)):
        if signal_pins[name]["direction"] != ports[name]:
            problem(f"pin {name}: LEF {signal_pins[name]['direction']}, netlist {ports[name]}")
    if not supply_pins:
        problem("LEF has no power or ground pin")

    # ------------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(str(gds_path))
    tops = [cell for cell in layout.top_cells() if cell.name == args.level]
    if len(tops) != 1:
        stop(f"{gds_path}: no single top cell {args.level}")
    top = tops[0]
    scale = round(layout.dbu * DBU * 1000) / 1000
    if scale != 1:
        stop(f"{gds_path}: database unit {layout.dbu} um, expected {1 / DBU}")

    outline = db.Box(0, 0, round(size[0] * DBU), round(size[1] * DBU))
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        problem(f"GDS extent {top.bbox()} leaves the LEF outline {outline}")

    # The cells' own pin shapes lie below the top cell and are not read.
    def top_region(layer, purpose):
        index = layout.find_layer(layer, purpose)
        if index is None:
            return db.Region()
        return db.Region(top.shapes(index))

    # pin shapes with their labels, top cell only
    labels = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))

    # ------------------------------------------------------------------------
    # Pins against GDS pin shapes
    # ------------------------------------------------------------------------

    pin_shapes = {name: top_region(number, PIN) for name, number in LAYERS.items()}
    for name, pin in sorted(pins.items()):
        for layer, box in pin["rects"]:
            if layer not in LAYERS:
                problem(f"pin {name}: layer {layer} is no routing layer")
                continue
            missing = db.Region(box) - pin_shapes[layer]
            if not missing.is_empty():
                problem(f"pin {name}: LEF shape {box} on {layer} is not covered by GDS pin shapes")
        named = labels.get(name, [])
        if not any(box.contains(point) for layer, box in pin["rects"]
                   for label_layer, point in named if label_layer == layer):
            problem(f"pin {name}: no GDS label on a LEF shape of the pin")
    for name in sorted(set(labels) - set(pins)):
        problem(f"GDS label {name} has no LEF pin")

    # ------------------------------------------------------------------------
    # Obstructions against GDS drawing shapes
    # ------------------------------------------------------------------------

    # Every drawn shape of a routing layer must lie under the layer's
    # obstruction or one of its pins. Only shapes that touch the area outside
    # the obstruction are collected, so the layout is never flattened whole.
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        drawn = top.bbox_per_layer(index) if index is not None else db.Box()
        blocked = db.Region([box for obs_layer, box in obstructions if obs_layer == layer])
        pinned = db.Region([box for pin in pins.values() for pin_layer, box in pin["rects"]
                            if pin_layer == layer])
        if drawn.empty():
            if not blocked.is_empty():
                problem(f"{layer}: LEF obstruction but no GDS shapes")
            continue
        if blocked.is_empty():
            problem(f"{layer}: GDS shapes but no LEF obstruction")
            continue
        outside = db.Region(drawn) - blocked
        stray = db.Region()
        for polygon in outside.each():
            shapes_in = db.Region(top.begin_shapes_rec_touching(index, polygon.bbox()))
            stray += (shapes_in & db.Region(polygon)) - pinned
        stray.merge()
        if not stray.is_empty():
            problem(f"{layer}: {stray.count()} GDS shapes outside the LEF obstruction and pins, "
                    f"first at {next(stray.each()).bbox()}")

    print(f"{args.level}: {len(signal_pins)} signal pins, {len(supply_pins)} supply pins, "
          f"{len(ports)} netlist ports, {len(obstructions)} obstruction shapes")
    if problems:
        print(f"check_views: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
