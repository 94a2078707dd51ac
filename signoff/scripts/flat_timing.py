#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys

import timing_inputs
from timing_inputs import check_annotation, CORNERS, MODES, ROOT, Miss, environment, run_session, session_error


def analyse(level, corner, mode, database, mode_sdc, folder):
    log_path = os.path.join(folder, f"{mode}_{corner}.log")
    values = environment(level, corner, mode, database, mode_sdc)
    status, text = run_session("flat_timing.tcl", values, log_path)
    figures = {name: (float(worst), float(total), int(ends))
               for name, worst, total, ends in re.findall(r"^FLAT (setup|hold) (\S+) (\S+) (\d+)$", text, re.M)}
    if status != 0 or "FLAT done" not in text or set(figures) != {"setup", "hold"}:
        raise Miss(f"{mode}/{corner}: the timing session did not finish: {session_error(text, log_path)}")
    check_annotation(text, values, f"{mode}/{corner}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold across the hierarchy, one corner per session, in every mode.")
    parser.add_argument("level", nargs="?", default="dpd_top", choices=["dpd_top", "dpd_lane"])
    parser.add_argument("--database", help="a placed lane database with estimated parasitics, to try the script early")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE", default=[], help="constraints in place of a mode's own")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks/flat_timing"))
    parser.add_argument("--inputs", default=timing_inputs.BUILD, help="folder of the levels' final netlists and SPEFs")
    arguments = parser.parse_args()
    level = arguments.level
    timing_inputs.BUILD = os.path.abspath(arguments.inputs)
    folder = os.path.join(os.path.abspath(arguments.out), level)
    os.makedirs(folder, exist_ok=True)
    replaced = dict(entry.split("=", 1) for entry in arguments.sdc)

    try:
        for mode, path in replaced.items():
            if mode not in MODES or not os.path.isfile(path):
                raise Miss(f"no mode {mode} or no file {path}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {(mode, corner): pool.submit(analyse, level, corner, mode, arguments.database,
                                                 os.path.abspath(replaced[mode]) if mode in replaced else None, folder)
                    for mode in MODES for corner in CORNERS}
            figures = {key: job.result() for key, job in jobs.items()}
    except Miss as miss:
        print(f"FLAT {level} FAIL: {miss}")
        return 1

    source = arguments.database and f"estimated parasitics on {os.path.relpath(os.path.abspath(arguments.database), ROOT)}"
    print(f"flat timing {level}: {source or 'final netlists linked flat with each level SPEF'}")
    lines = [f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
             f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8}"]
    failed = []
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = figures[(mode, corner)]["setup"], figures[(mode, corner)]["hold"]
            lines.append(f"  {mode:<6} {corner:<6} {setup[0]:>10.3f} {setup[1]:>10.3f} {setup[2]:>8} "
                         f"{hold[0]:>10.3f} {hold[1]:>10.3f} {hold[2]:>8}")
            for name, slack in (("setup", setup), ("hold", hold)):
                if slack[0] < 0:
                    failed.append(f"{name} {mode}/{corner} {slack[0]:.3f} ns")
    print("\n".join(lines))
    with open(os.path.join(folder, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if source:
        print(f"flat timing {level}: note: parasitics are estimated, so this run only tries the script")
    worst = min(slack[0] for item in figures.values() for slack in item.values())
    print(f"FLAT {level} {'FAIL' if failed else 'PASS'}: worst slack {worst:.3f} ns over {len(figures)} mode and corner "
          f"sessions" + (f"; negative: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
