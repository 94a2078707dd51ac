#!/usr/bin/env python3
"""Fit per-layer wire capacitance to an extracted SPEF from the routed DEF of the same database."""
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def routed_lengths(def_path):
    nets = {}
    units = 1000.0
    with open(def_path) as handle:
        in_nets = False
        name = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = defaultdict(float)
                continue
            match = re.match(r"^\+?\s*(ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
            if not match or name is None:
                continue
            layer, rest = match.group(2), match.group(3)
            if "RECT" in rest:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            vias = re.sub(r"\([^)]*\)", " ", rest).split()
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                nets[name][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            for via in vias:
                if via not in (";",) and not via.startswith("+"):
                    nets[name]["via"] += 1
    return nets


def spef_totals(spef_path):
    names = {}
    totals = {}
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                totals[names.get(key, key).replace("\\", "")] = float(total)
            elif line.startswith("*") and not totals and re.match(r"^\*\d+\s", line):
                key, value = line.split()[:2]
                names[key] = value
    return totals


def main():
    def_path, spef_path = sys.argv[1], sys.argv[2]
    lengths = routed_lengths(def_path)
    totals = spef_totals(spef_path)
    fitted = LAYERS[1:5]
    rows, values = [], []
    for name, layers in lengths.items():
        length = sum(layers[layer] for layer in LAYERS)
        # Nets on Metal1 or TopMetal1 are too few to fit, and short nets are mostly pin capacitance.
        if name not in totals or length < 100 or layers["Metal1"] > 0 or layers["TopMetal1"] > 0:
            continue
        rows.append([layers[layer] for layer in fitted])
        values.append(totals[name] * 1000.0)
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets could be fitted")
    matrix = np.array(rows)
    target = np.array(values)
    # Each net weighs by its relative error, so long and short nets count alike.
    weight = 1.0 / target
    fit, *_ = np.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
    error = (matrix @ fit - target) / target
    print(f"nets fitted: {len(rows)} of {len(lengths)} (100 um or more on Metal2 to Metal5 alone)")
    for layer, value, share in zip(fitted, fit, matrix.sum(axis=0)):
        print(f"  {layer:8s} {value:.4f} fF/um  ({share:.0f} um in the fit)")
    mean = float((matrix.sum(axis=0) @ fit) / matrix.sum())
    print(f"  mean over routed length {mean:.4f} fF/um")
    print(f"  relative error: median {np.median(np.abs(error)) * 100:.1f}%, "
          f"90th percentile {np.percentile(np.abs(error), 90) * 100:.1f}%, median bias {np.median(error) * 100:+.1f}%")


if __name__ == "__main__":
    main()
