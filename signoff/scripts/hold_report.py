#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
CLASSES = ["crossing", "macro", "scan", "functional"]
CLASS_TITLES = {"crossing": "crossing", "macro": "macro pin", "scan": "scan", "functional": "functional",
                "unconnected": "unconnected"}
LIMIT_PCT = 10.0
TIME_LIMIT_S = 3600


def fail(level, reason):
    print(f"HOLD {level} FAIL: {reason}")
    sys.exit(1)


def final_database(level):
    for name in ("6_final.odb", "final.odb"):
        path = os.path.join(ROOT, "build", level, name)
        if os.path.isfile(path):
            return path
    return None


def session(level, database, before, corner, mode, spef, folder, pattern):
    output = os.path.join(folder, f"{corner}_{mode}.csv")
    log_path = os.path.join(folder, f"{corner}_{mode}.log")
    environment = dict(os.environ, LEVEL=level, BUILD=folder, SDC=os.path.join(ROOT, f"constraints/{level}.{mode}.sdc"),
                       LANE_VIEWS=os.environ.get("LANE_VIEWS", os.path.join(ROOT, "build/dpd_lane/views")),
                       CORNER=corner, MODE=mode, OUTPUT=output, HOLD_PATTERN=pattern, DATABASE=database,
                       BEFORE=before or "", MODE_SDC=os.path.join(ROOT, f"constraints/{level}.{mode}.sdc"),
                       SPEF=spef or "")
    command = ["openroad", "-no_init", "-exit", os.path.join(HERE, "hold_buffers.tcl")]
    try:
        run = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=TIME_LIMIT_S)
        text = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired:
        text, status = f"time-out after {TIME_LIMIT_S} s\n", -1
    with open(log_path, "w") as log:
        log.write(text)
    area = re.search(r"^HOLD cell_area ([\d.]+)", text, re.M)
    if status != 0 or "HOLD done" not in text or not area or not os.path.isfile(output):
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        return corner, mode, None, None, f"{corner}/{mode} did not finish: {errors[0] if errors else 'see ' + log_path}"
    others = re.search(r"^HOLD other_delay_cells (\d+)", text, re.M)
    if others and int(others.group(1)) and mode == "func" and corner == "slow":
        print(f"hold {level}: note: {others.group(1)} delay cells carry other names and are not counted as hold buffers")
    estimated = "estimated from placement" in text
    with open(output) as handle:
        rows = list(csv.DictReader(handle))
    return corner, mode, float(area.group(1)), rows, "estimated" if estimated else ""


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area per corner, split by the class of path that each buffer serves.")
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("--database", help="default: the level's final database")
    parser.add_argument("--before", help="a database of the same run before hold repair; buffers absent from it are counted")
    parser.add_argument("--pattern", default=r"^hold[0-9]+$", help="name of the buffers that repair_timing -hold inserts")
    parser.add_argument("--spef", default=os.path.join(ROOT, "build/{level}/views/{level}_{corner}.spef"),
                        help="parasitics per corner; missing files fall back to estimates from placement")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks/hold"))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    level = arguments.level

    # INPUTS
    if shutil.which("openroad") is None:
        fail(level, "openroad is not installed")
    database = arguments.database or final_database(level)
    if not database or not os.path.isfile(database):
        fail(level, f"no database at {database or f'build/{level}/6_final.odb or build/{level}/final.odb'}")
    if arguments.before and not os.path.isfile(arguments.before):
        fail(level, f"no database at {arguments.before}")
    for mode in MODES:
        if not os.path.isfile(os.path.join(ROOT, f"constraints/{level}.{mode}.sdc")):
            fail(level, f"constraints/{level}.{mode}.sdc is missing")
    folder = os.path.join(os.path.abspath(arguments.out), level)
    os.makedirs(folder, exist_ok=True)
    print(f"hold {level}: {os.path.relpath(os.path.abspath(database), ROOT)}")

    # SESSIONS
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        for corner in CORNERS:
            spef = arguments.spef.format(level=level, corner=corner)
            spef = os.path.abspath(spef) if os.path.isfile(spef) else None
            for mode in MODES:
                jobs.append(pool.submit(session, level, os.path.abspath(database), arguments.before, corner, mode, spef,
                                        folder, arguments.pattern))
    results = [job.result() for job in jobs]
    problems = [note for _, _, area, _, note in results if area is None]
    if problems:
        for problem in problems:
            print(f"hold {level}: {problem}")
        fail(level, f"{len(problems)} of {len(results)} timing sessions did not finish")
    if any(note == "estimated" for *_, note in results):
        print(f"hold {level}: note: no SPEF for some corners, so their slack rests on parasitics estimated from placement")

    # MERGE
    cell_area = results[0][2]
    buffers = {}
    slack = {}
    for corner, mode, _, rows, _ in results:
        for row in rows:
            buffers.setdefault(row["buffer"], row)
            value = float(row["worst_slack_ns"]) if row["worst_slack_ns"] else None
            slack[(row["buffer"], corner, mode)] = value

    # TABLES
    summary_path = os.path.join(folder, "hold_report.csv")
    detail_path = os.path.join(folder, "hold_buffers.csv")
    text_path = os.path.join(folder, "hold_report.txt")
    classes = CLASSES + (["unconnected"] if any(row["class"] == "unconnected" for row in buffers.values()) else [])
    lines = [f"Hold buffers of {level} in {os.path.relpath(os.path.abspath(database), ROOT)}",
             f"standard-cell area {cell_area:.0f} um2, limit {LIMIT_PCT:g}% for hold buffers", ""]
    summary = []
    total_area = sum(float(row["area_um2"]) for row in buffers.values())
    for corner in CORNERS:
        lines.append(f"corner {corner}")
        lines.append(f"  {'class':<12} {'buffers':>8} {'area um2':>10} {'share %':>8} {'worst func ns':>14} {'worst shift ns':>15}")
        for name in classes + ["total"]:
            members = [row for row in buffers.values() if name == "total" or row["class"] == name]
            area = sum(float(row["area_um2"]) for row in members)
            worst = {}
            for mode in MODES:
                values = [slack[(row["buffer"], corner, mode)] for row in members
                          if slack.get((row["buffer"], corner, mode)) is not None]
                worst[mode] = min(values) if values else None
            share = 100.0 * area / cell_area if cell_area else float("inf")
            title = CLASS_TITLES.get(name, name)
            shown = {mode: f"{worst[mode]:.3f}" if worst[mode] is not None else "-" for mode in MODES}
            lines.append(f"  {title:<12} {len(members):>8} {area:>10.0f} {share:>8.2f} {shown['func']:>14} {shown['shift']:>15}")
            summary.append({"level": level, "corner": corner, "class": title, "buffers": len(members),
                            "area_um2": f"{area:.1f}", "share_pct": f"{share:.3f}",
                            "worst_func_slack_ns": shown["func"], "worst_shift_slack_ns": shown["shift"]})
        lines.append("")
    with open(text_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(summary_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(summary[0]))
        writer.writeheader()
        writer.writerows(summary)
    with open(detail_path, "w", newline="") as handle:
        fields = ["buffer", "master", "area_um2", "class", "endpoints", "worst_endpoint"]
        fields += [f"slack_{corner}_{mode}_ns" for corner in CORNERS for mode in MODES]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for name, row in sorted(buffers.items()):
            record = {field: row[field] for field in fields[:6]}
            for corner in CORNERS:
                for mode in MODES:
                    value = slack.get((name, corner, mode))
                    record[f"slack_{corner}_{mode}_ns"] = "" if value is None else f"{value:.4f}"
            writer.writerow(record)
    print("\n".join(lines))

    # VERDICT
    share = 100.0 * total_area / cell_area if cell_area else float("inf")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"HOLD {level} {verdict}: {len(buffers)} hold buffers, {total_area:.0f} um2, {share:.2f}% of "
          f"{cell_area:.0f} um2 standard-cell area (limit {LIMIT_PCT:g}%); tables in {os.path.relpath(folder, ROOT)}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
