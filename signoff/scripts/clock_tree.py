#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import sys

import timing_inputs
from timing_inputs import check_annotation, CORNERS, ROOT, Miss, environment, run_session, session_error

LANE_INSERTION_NS = 2.7
TOP_INSERTION_NS = 4.6
SKEW_NS = 0.6


def measure(level, corner, database, folder):
    output = os.path.join(folder, f"{corner}.csv")
    log_path = os.path.join(folder, f"{corner}.log")
    values = environment(level, corner, "func", database)
    values["OUTPUT"] = output
    status, text = run_session("clock_arrivals.tcl", values, log_path)
    if status != 0 or "TREE done" not in text:
        raise Miss(f"{corner}: the timing session did not finish: {session_error(text, log_path)}")
    check_annotation(text, values, corner)
    with open(output) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Miss(f"{corner}: no register clock pin has a clock arrival")
    return rows


def lane_of(pin):
    match = re.match(r"^\\?u_lane(\d)[/.]", pin)
    return int(match.group(1)) if match else None


def judge(level, corner, rows):
    results = []

    def check(name, value, limit, detail=""):
        results.append((name, value, limit, value <= limit + 1e-9, detail))

    registers = [row for row in rows if row["kind"] == "register"]
    clocks = sorted({row["clock"] for row in registers})
    for clock in clocks:
        late = [float(row["arrival_max_ns"]) for row in registers if row["clock"] == clock]
        early = [float(row["arrival_min_ns"]) for row in registers if row["clock"] == clock]
        check(f"{clock} skew", max(late) - min(early), SKEW_NS,
              f"{len(late)} registers, {min(early):.3f} to {max(late):.3f} ns")

    core = [row for row in registers if row["clock"] == "core_clk"]
    if not core:
        raise Miss(f"{corner}: no register on core_clk")
    if level == "dpd_lane":
        check("core_clk insertion in the lane", max(float(row["arrival_max_ns"]) for row in core), LANE_INSERTION_NS)
    else:
        lanes = sorted({lane_of(row["pin"]) for row in core} - {None})
        if len(lanes) != 4:
            raise Miss(f"{corner}: core_clk registers found in lanes {lanes}, expected 0 to 3")
        in_lanes = [row for row in core if lane_of(row["pin"]) is not None]
        check("core_clk insertion, pin to lane flop", max(float(row["arrival_max_ns"]) for row in in_lanes), TOP_INSERTION_NS)
        entries = {lane_of(row["pin"]): float(row["arrival_min_ns"]) for row in rows if row["kind"] == "lane_pin"}
        for lane in lanes:
            late = [float(row["arrival_max_ns"]) for row in in_lanes if lane_of(row["pin"]) == lane]
            early = [float(row["arrival_min_ns"]) for row in in_lanes if lane_of(row["pin"]) == lane]
            if lane not in entries:
                raise Miss(f"{corner}: no arrival where core_clk enters u_lane{lane}")
            check(f"core_clk insertion inside u_lane{lane}", max(late) - entries[lane], LANE_INSERTION_NS,
                  f"pin at {entries[lane]:.3f} ns")
            check(f"core_clk skew in u_lane{lane}", max(late) - min(early), SKEW_NS,
                  f"{len(late)} registers, {min(early):.3f} to {max(late):.3f} ns")
        late = [float(row["arrival_max_ns"]) for row in in_lanes]
        early = [float(row["arrival_min_ns"]) for row in in_lanes]
        check("core_clk skew across lanes", max(late) - min(early), SKEW_NS)
        top = [row for row in core if lane_of(row["pin"]) is None]
        if top:
            late += [float(row["arrival_max_ns"]) for row in top]
            early += [float(row["arrival_min_ns"]) for row in top]
            check("core_clk skew, top and lanes", max(late) - min(early), SKEW_NS)
    return results


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew per domain at every corner.")
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("--database", help="a placed or clock-tree database, timed with estimated parasitics")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks/clock_tree"))
    parser.add_argument("--inputs", default=timing_inputs.BUILD, help="folder of the levels' final netlists and SPEFs")
    arguments = parser.parse_args()
    level = arguments.level
    timing_inputs.BUILD = os.path.abspath(arguments.inputs)
    folder = os.path.join(os.path.abspath(arguments.out), level)
    os.makedirs(folder, exist_ok=True)

    try:
        if arguments.database and level == "dpd_top":
            raise Miss("the top is measured flat from the final netlists and SPEFs only")
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {corner: pool.submit(measure, level, corner, arguments.database, folder) for corner in CORNERS}
            measured = {corner: job.result() for corner, job in jobs.items()}
        results = {corner: judge(level, corner, rows) for corner, rows in measured.items()}
    except Miss as miss:
        print(f"TREE {level} FAIL: {miss}")
        return 1

    source = arguments.database and f"estimated parasitics on {os.path.relpath(os.path.abspath(arguments.database), ROOT)}"
    print(f"clock tree {level}: {source or 'final netlists and SPEFs'}, func mode, without on-chip derates")
    failed = 0
    lines = []
    for corner in CORNERS:
        lines.append(f"corner {corner}")
        for name, value, limit, good, detail in results[corner]:
            lines.append(f"  {'PASS' if good else 'FAIL'}  {name:<40} {value:7.3f} ns (limit {limit:g}) {detail}".rstrip())
            failed += not good
        macros = [row for row in measured[corner] if row["kind"] == "macro"]
        for row in macros:
            lines.append(f"  note  {row['pin']} on {row['clock']} at {float(row['arrival_max_ns']):.3f} ns")
    print("\n".join(lines))
    with open(os.path.join(folder, "clock_tree.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    checks = sum(len(items) for items in results.values())
    if source:
        print(f"clock tree {level}: note: parasitics are estimated, so these figures stand in until the routed database is extracted")
    print(f"TREE {level} {'FAIL' if failed else 'PASS'}: {checks - failed} of {checks} insertion and skew figures "
          f"within limits over {len(CORNERS)} corners")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
