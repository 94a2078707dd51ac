#!/usr/bin/env python3
"""Placement and global-route estimates of long nets' wire capacitance against extraction, at slow."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
import rc_fit  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("build")
    parser.add_argument("spef", help="extracted SPEF at slow of the build's final database")
    parser.add_argument("--nets", type=int, default=20)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "rc_table")
    os.makedirs(out, exist_ok=True)

    lengths = rc_fit.routed_lengths(os.path.join(args.build, "final.def"))
    longest = sorted(lengths, key=lambda name: -sum(lengths[name][layer] for layer in rc_fit.LAYERS))
    # Nets that repair created after placement have no placement estimate, so only placed names are kept.
    placed = set()
    with open(os.path.join(args.build, "place.def")) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.strip().startswith("- "):
                placed.add(line.split()[1].replace("\\", ""))
    # Repair names its nets netN, and a later session may give a freed name to another net, so only the design's
    # own net names are compared.
    chosen = [name for name in longest
              if name in placed and not name.startswith("clknet") and not re.match(r"^net\d+$", name)][: args.nets]
    net_file = os.path.join(out, "nets.txt")
    with open(net_file, "w") as handle:
        handle.write("\n".join(chosen) + "\n")

    caps = {}
    for stage in ("placement", "global_route", "extracted"):
        result = os.path.join(out, f"{stage}.txt")
        env = dict(os.environ, LEVEL=args.level, BUILD=args.build, SDC=f"constraints/{args.level}.flow.sdc",
                   LANE_VIEWS=os.environ.get("LANE_VIEWS", "build/dpd_lane/views"), RC_STAGE=stage,
                   RC_SPEF=os.path.abspath(args.spef), NETS=net_file, RC_OUT=result)
        with open(os.path.join(out, f"{stage}.log"), "w") as log:
            subprocess.run(["openroad", "-no_init", "-exit", "scripts/rc_table.tcl"], env=env, stdout=log,
                           stderr=subprocess.STDOUT, check=True)
        with open(result) as handle:
            for line in handle:
                name, value = line.split()
                caps.setdefault(name, {})[stage] = None if value == "missing" else float(value.split("-")[-1]) * 1000.0

    print(f"{'net':48s} {'routed um':>9s} {'place fF':>9s} {'groute fF':>9s} {'extract fF':>10s} {'place/ext':>9s} {'groute/ext':>10s}")
    ratios = {"placement": [], "global_route": []}
    for name in chosen:
        length = sum(lengths[name][layer] for layer in rc_fit.LAYERS)
        row = caps[name]
        extracted = row.get("extracted")
        cells = []
        for stage in ("placement", "global_route"):
            value = row.get(stage)
            if value is None or not extracted:
                cells.append("n/a")
            else:
                ratios[stage].append(value / extracted)
                cells.append(f"{value / extracted:.2f}")
        fmt = lambda value: "n/a" if value is None else f"{value:.1f}"
        print(f"{name[:48]:48s} {length:9.0f} {fmt(row.get('placement')):>9s} {fmt(row.get('global_route')):>9s} "
              f"{fmt(extracted):>10s} {cells[0]:>9s} {cells[1]:>10s}")
    for stage, values in ratios.items():
        if not values:
            sys.exit(f"no {stage} estimate could be compared")
        values.sort()
        print(f"{stage}: estimate over extraction, median {values[len(values) // 2]:.2f}, "
              f"range {values[0]:.2f} to {values[-1]:.2f}")


if __name__ == "__main__":
    main()
