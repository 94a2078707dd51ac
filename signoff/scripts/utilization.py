#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
ITEMS = ["utilization", "aspect"]
TIME_LIMIT_S = 1800


def final_database(level):
    for name in ("6_final.odb", "final.odb"):
        path = os.path.join(ROOT, "build", level, name)
        if os.path.isfile(path):
            return path
    return os.path.join(ROOT, "build", level, "6_final.odb")


# The floorplan check measures both items on any database from floorplan onwards. Only their lines are judged
# here, so that a miss elsewhere in the floorplan stays with that check.
def main():
    parser = argparse.ArgumentParser(description="Lane utilization with macros and halos, and aspect, on the final database.")
    parser.add_argument("level", nargs="?", default="dpd_lane", choices=["dpd_lane"])
    parser.add_argument("--database", help="default: the lane's final database")
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database or final_database(arguments.level))

    if not os.path.isfile(CHECK):
        print(f"UTILIZATION {arguments.level} FAIL: scripts/check_floorplan.py is missing")
        return 1
    if not os.path.isfile(database):
        print(f"UTILIZATION {arguments.level} FAIL: no database at {os.path.relpath(database, ROOT)}")
        return 1
    try:
        result = subprocess.run([sys.executable, CHECK, arguments.level, database], cwd=ROOT, capture_output=True,
                                text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        print(f"UTILIZATION {arguments.level} FAIL: the floorplan check ran past {TIME_LIMIT_S} s")
        return 1

    failed = []
    for item in ITEMS:
        lines = re.findall(rf"^(PASS|FAIL|OPEN)  {item}: (.*)$", result.stdout, re.M)
        if len(lines) != 1:
            print(f"FAIL  {item}: the floorplan check printed {len(lines)} lines for it (exit {result.returncode})")
            failed.append(item)
            continue
        verdict, detail = lines[0]
        print(f"{verdict}  {item}: {detail}")
        if verdict != "PASS":
            failed.append(item)
    print(f"UTILIZATION {arguments.level} {'FAIL' if failed else 'PASS'}: "
          f"{len(ITEMS) - len(failed)} of {len(ITEMS)} items in {os.path.relpath(database, ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
