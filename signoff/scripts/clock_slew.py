#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import sys

import timing_inputs
from timing_inputs import check_annotation, CORNERS, MODES, ROOT, Miss, environment, run_session, sdc, session_error


# LIMITS
# Only set_max_transition with -clock_path counts. Where modes or clocks differ, the tightest value of the mode
# is applied to the whole tree.
def clock_path_limit(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    limits = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        sourced = re.match(r"^\s*source\s+(\S+)\s*$", line)
        if sourced and os.path.isfile(os.path.join(ROOT, sourced.group(1))):
            limit = clock_path_limit(os.path.join(ROOT, sourced.group(1)))
            limits += [] if limit is None else [limit]
        if not re.match(r"^\s*set_max_transition\b", line) or "-clock_path" not in line:
            continue
        words = re.sub(r"\[[^\]]*\]", " ", line).split()[1:]
        numbers = [word for word in words if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
        if len(numbers) != 1:
            raise Miss(f"{os.path.relpath(path, ROOT)}: set_max_transition line not understood: {line.strip()}")
        limits.append(float(numbers[0]))
    return min(limits) if limits else None


def measure(level, corner, mode, database, limit, mode_sdc, folder):
    output = os.path.join(folder, f"{mode}_{corner}.csv")
    log_path = os.path.join(folder, f"{mode}_{corner}.log")
    values = environment(level, corner, mode, database, mode_sdc)
    values["OUTPUT"] = output
    status, text = run_session("clock_slew.tcl", values, log_path)
    if status != 0 or "SLEW done" not in text:
        raise Miss(f"{mode}/{corner}: the timing session did not finish: {session_error(text, log_path)}")
    check_annotation(text, values, f"{mode}/{corner}")
    with open(output) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Miss(f"{mode}/{corner}: no pin found on a clock net")
    over = [row for row in rows if float(row["slew_ns"]) > limit]
    worst = max(rows, key=lambda row: float(row["slew_ns"]))
    return len(rows), over, worst


def main():
    parser = argparse.ArgumentParser(description="Slew at every pin of the clock trees against the SDC's clock-path limit.")
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("--database", help="a placed lane database with estimated parasitics")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE", default=[], help="constraints in place of a mode's own")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks/clock_slew"))
    parser.add_argument("--inputs", default=timing_inputs.BUILD, help="folder of the levels' final netlists and SPEFs")
    arguments = parser.parse_args()
    level = arguments.level
    timing_inputs.BUILD = os.path.abspath(arguments.inputs)
    folder = os.path.join(os.path.abspath(arguments.out), level)
    os.makedirs(folder, exist_ok=True)
    replaced = dict(entry.split("=", 1) for entry in arguments.sdc)

    try:
        files = {mode: os.path.abspath(replaced[mode]) if mode in replaced else sdc(level, mode) for mode in MODES}
        for mode, path in files.items():
            if not os.path.isfile(path):
                raise Miss(f"no constraints at {path}")
        limits = {mode: clock_path_limit(path) for mode, path in files.items()}
        if all(limit is None for limit in limits.values()):
            print(f"SLEW {level} PASS: not applicable, no SDC of {level} sets set_max_transition -clock_path")
            return 0
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {}
            for mode in MODES:
                if limits[mode] is None:
                    continue
                for corner in CORNERS:
                    jobs[(mode, corner)] = pool.submit(measure, level, corner, mode, arguments.database,
                                                       limits[mode], files[mode], folder)
            results = {key: job.result() for key, job in jobs.items()}
    except Miss as miss:
        print(f"SLEW {level} FAIL: {miss}")
        return 1

    failed = 0
    for (mode, corner), (pins, over, worst) in sorted(results.items()):
        good = not over
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {mode}/{corner}: {pins} clock pins, worst {float(worst['slew_ns']):.3f} ns at "
              f"{worst['pin']} ({worst['cell']}), {len(over)} over {limits[mode]:g} ns")
        for row in sorted(over, key=lambda row: -float(row["slew_ns"]))[:5]:
            print(f"      {row['pin']} ({row['cell']}) {float(row['slew_ns']):.3f} ns")
    if arguments.database:
        print(f"clock slew {level}: note: parasitics are estimated from placement")
    print(f"SLEW {level} {'FAIL' if failed else 'PASS'}: {len(results) - failed} of {len(results)} mode and corner "
          f"sessions keep every clock pin within the SDC's clock-path limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
