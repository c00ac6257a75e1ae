# ----------------------------------------------------------------------------
# fit_wire_rc.py: layer RC of routed nets against their SPEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("--via-ohms", type=float, default=20.0)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed length per layer
# ----------------------------------------------------------------------------

point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
lengths = {}
vias = {}
kinds = {}
dbu = 1000.0
with open(arguments.def_file) as handle:
    in_nets = False
    net = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1].replace("\\", "")
            lengths[net] = np.zeros(len(LAYERS))
            vias[net] = np.zeros(len(CUTS))
            kinds[net] = "signal"
        if net is None:
            continue
        if "USE CLOCK" in text:
            kinds[net] = "clock"
        if "USE POWER" in text or "USE GROUND" in text:
            kinds[net] = "supply"
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if not match or match.group(1) not in LAYERS:
            continue
        layer = LAYERS.index(match.group(1))
        rest = match.group(2)
        if "RECT" in rest:
            continue
        points = point.findall(rest)
        if len(points) >= 2:
            x0, y0 = float(points[0][0]), float(points[0][1])
            x1 = x0 if points[1][0] == "*" else float(points[1][0])
            y1 = y0 if points[1][1] == "*" else float(points[1][1])
            lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
        via = re.search(r"\)\s+(Via\d)", rest)
        if via:
            vias[net][CUTS.index(via.group(1))] += 1

# ----------------------------------------------------------------------------
# Extracted capacitance and resistance
# ----------------------------------------------------------------------------

names = {}
capacitance = {}
resistance = {}
c_scale = 1.0
with open(arguments.spef_file) as handle:
    section = None
    net = None
    for line in handle:
        if line.startswith("*C_UNIT"):
            c_scale = float(line.split()[1])
            unit = line.split()[2]
            c_scale *= {"PF": 1.0, "FF": 1e-3}[unit]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            capacitance[net] = float(fields[2]) * c_scale
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif line.startswith("*END"):
            section = None
        elif section == "map" and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value.replace("\\", "")
        elif section == "res" and line.strip():
            resistance[net] += float(line.split()[3])

# ----------------------------------------------------------------------------
# Least-squares fit per net kind
# ----------------------------------------------------------------------------

def fit(kind):
    rows, caps, wire_res = [], [], []
    for net, length in lengths.items():
        if kinds[net] != kind or net not in capacitance or length.sum() < 5.0:
            continue
        rows.append(length)
        caps.append(capacitance[net])
        wire_res.append(resistance[net] - arguments.via_ohms * vias[net].sum())
    rows = np.array(rows)
    caps = np.array(caps)
    wire_res = np.array(wire_res)
    used = rows.sum(axis=0) > 0.001 * rows.sum()
    c_fit = np.zeros(len(LAYERS))
    r_fit = np.zeros(len(LAYERS))
    c_fit[used] = np.linalg.lstsq(rows[:, used], caps, rcond=None)[0]
    r_fit[used] = np.linalg.lstsq(rows[:, used], wire_res, rcond=None)[0]
    share = rows.sum(axis=0) / rows.sum()
    c_error = np.abs(rows @ c_fit - caps).sum() / caps.sum()
    r_error = np.abs(rows @ r_fit - wire_res).sum() / max(wire_res.sum(), 1e-9)
    print(f"{kind}: {len(rows)} nets, {rows.sum() / 1e3:.1f} mm routed, "
          f"mean capacitance error {100 * c_error:.1f}%, resistance {100 * r_error:.1f}%")
    print(f"{'layer':8s} {'share':>7s} {'pF/um':>12s} {'kohm/um':>12s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {100 * share[index]:6.1f}% {c_fit[index]:12.4e} {r_fit[index] / 1e3:12.4e}")
    average_c = float(share @ c_fit)
    average_r = float(share @ r_fit) / 1e3
    print(f"{'average':8s} {'':7s} {average_c:12.4e} {average_r:12.4e}")
    vias_per_um = np.array([vias[n] for n, l in lengths.items()
                            if kinds[n] == kind and l.sum() >= 5.0]).sum(axis=0) / rows.sum()
    print("vias per um: " + " ".join(f"{c} {v:.4f}" for c, v in zip(CUTS, vias_per_um)))
    print()

signal_kinds = sorted(set(kinds.values()) - {"supply"})
if not capacitance:
    sys.exit("no nets read from the SPEF")
for kind in signal_kinds:
    fit(kind)
