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
CLASS_TITLES = {"crossing": "crossing", "macro": "macro pin", "scan": "scan", "functional": "functional"}
FIELDS = ["buffer", "master", "area_um2", "class", "reason", "startpoint", "endpoint", "launch", "capture", "slack_ns"]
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
    if os.path.exists(output):
        os.remove(output)
    sdc = os.path.join(ROOT, f"constraints/{level}.{mode}.sdc")
    environment = dict(os.environ, LEVEL=level, BUILD=folder, SDC=sdc, MODE_SDC=sdc,
                       LANE_VIEWS=os.environ.get("LANE_VIEWS", os.path.join(ROOT, "build/dpd_lane/views")),
                       CORNER=corner, MODE=mode, OUTPUT=output, HOLD_PATTERN=pattern, DATABASE=database,
                       BEFORE=before or "", SPEF=spef or "")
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
    count = re.search(r"^HOLD buffers (\d+)", text, re.M)
    if status != 0 or "HOLD done" not in text or not area or not count or not os.path.isfile(output):
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        return corner, mode, None, f"{corner}/{mode} did not finish: {errors[0] if errors else 'see ' + log_path}"

    # ROWS
    with open(output, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            return corner, mode, None, f"{corner}/{mode}: unexpected columns in {output}"
        rows = {}
        for number, row in enumerate(reader, start=2):
            try:
                float(row["area_um2"])
                if row["class"]:
                    float(row["slack_ns"])
            except (TypeError, ValueError):
                return corner, mode, None, f"{corner}/{mode}: line {number} of {output} can't be read"
            if row["class"] not in CLASSES + [""]:
                return corner, mode, None, f"{corner}/{mode}: unknown class '{row['class']}' on line {number}"

            # A pin whose clock port was not found would pass as functional, so it stops the report.
            for pin, domain in (("startpoint", "launch"), ("endpoint", "capture")):
                if row["class"] and "/" in row[pin] and not row[domain]:
                    return corner, mode, None, f"{corner}/{mode}: no clock port traced for {row[pin]}"
            rows[row["buffer"]] = row
    if len(rows) != int(count.group(1)):
        return corner, mode, None, f"{corner}/{mode}: {len(rows)} rows for {count.group(1)} buffers"
    return corner, mode, (float(area.group(1)), rows, "estimated from placement" in text), ""


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffer count and area per corner and mode, split by the class of path that each buffer holds.")
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("--database", help="default: the level's final database")
    parser.add_argument("--before", help="a database of the same run before hold repair; buffers absent from it are counted")
    parser.add_argument("--pattern", default=r"^hold[0-9]+$", help="name of the buffers that repair_timing -hold inserts")
    parser.add_argument("--spef", help="parasitics per corner, with {level} and {corner}; default: the level's views. "
                                       "Only a database given with --database may fall back to estimates from placement")
    parser.add_argument("--out", default=os.environ.get("HOLD_OUT", os.path.join(ROOT, "build/own_checks/hold")))
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at a time, at most 4")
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
    spef_pattern = arguments.spef or os.path.join(ROOT, "build/{level}/views/{level}_{corner}.spef")
    spefs = {}
    for corner in CORNERS:
        spef = spef_pattern.format(level=level, corner=corner)
        if os.path.isfile(spef):
            spefs[corner] = os.path.abspath(spef)
        elif arguments.spef or not arguments.database:
            fail(level, f"no parasitics at {os.path.relpath(os.path.abspath(spef), ROOT)}")
        else:
            spefs[corner] = None
    folder = os.path.join(os.path.abspath(arguments.out), level)
    os.makedirs(folder, exist_ok=True)
    shown_database = os.path.relpath(os.path.abspath(database), ROOT)
    print(f"hold {level}: {shown_database}")

    # SESSIONS
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        for corner in CORNERS:
            for mode in MODES:
                jobs.append(pool.submit(session, level, os.path.abspath(database), arguments.before, corner, mode,
                                        spefs[corner], folder, arguments.pattern))
    results = [job.result() for job in jobs]
    problems = [problem for *_, problem in results if problem]
    if problems:
        for problem in problems:
            print(f"hold {level}: {problem}")
        fail(level, f"{len(problems)} of {len(results)} timing sessions did not finish or could not be read")
    if any(data[2] for _, _, data, _ in results):
        print(f"hold {level}: note: no SPEF for some corners, so their slack rests on parasitics estimated from placement")

    # MERGE
    found = {(corner, mode): data[1] for corner, mode, data, _ in results}
    cell_area = results[0][2][0]
    names = sorted(found[(CORNERS[0], MODES[0])])
    for key, rows in found.items():
        if sorted(rows) != names:
            fail(level, f"the sessions disagree on the hold buffers ({'/'.join(key)} has {len(rows)})")
    area = {name: float(found[(CORNERS[0], MODES[0])][name]["area_um2"]) for name in names}
    total_area = sum(area.values())

    # CLASSES
    # A buffer that holds no timed path in one mode takes its class from the other mode at the same corner.
    chosen = {}
    borrowed = {}
    unclassified = set()
    for corner in CORNERS:
        for mode in MODES:
            other = [m for m in MODES if m != mode][0]
            borrowed[(corner, mode)] = 0
            for name in names:
                row = found[(corner, mode)][name]
                if row["class"]:
                    chosen[(corner, mode, name)] = row
                elif found[(corner, other)][name]["class"]:
                    chosen[(corner, mode, name)] = found[(corner, other)][name]
                    borrowed[(corner, mode)] += 1
                else:
                    unclassified.add(name)

    # TABLES
    summary = []
    share = 100.0 * total_area / cell_area if cell_area else float("inf")
    lines = [f"Hold buffers of {level} in {shown_database}",
             f"{len(names)} buffers, {total_area:,.0f} um2, {share:.2f}% of {cell_area:,.0f} um2 standard-cell area "
             f"(limit {LIMIT_PCT:g}%)", "",
             f"{'':14}" + "".join(f"{CLASS_TITLES[name]:>16}" for name in CLASSES) + f"{'worst':>9}{'other':>7}",
             f"{'corner':<7}{'mode':<7}" + f"{'n':>6}{'um2':>10}" * len(CLASSES) + f"{'ns':>9}{'mode':>7}"]
    for corner in CORNERS:
        for mode in MODES:
            cells = ""
            slacks = []
            for name in CLASSES:
                members = [buffer for buffer in names if (corner, mode, buffer) in chosen
                           and chosen[(corner, mode, buffer)]["class"] == name]
                member_area = sum(area[buffer] for buffer in members)
                own = [float(found[(corner, mode)][buffer]["slack_ns"]) for buffer in members
                       if found[(corner, mode)][buffer]["class"]]
                worst = min(own) if own else None
                slacks += own
                cells += f"{len(members):>6}{member_area:>10,.0f}"
                summary.append({"level": level, "corner": corner, "mode": mode, "class": CLASS_TITLES[name],
                                "buffers": len(members), "area_um2": f"{member_area:.1f}",
                                "share_pct": f"{100.0 * member_area / cell_area:.3f}",
                                "worst_slack_ns": "" if worst is None else f"{worst:.4f}"})
            worst = f"{min(slacks):.3f}" if slacks else "-"
            lines.append(f"{corner:<7}{mode:<7}{cells}{worst:>9}{borrowed[(corner, mode)]:>7}")
            summary.append({"level": level, "corner": corner, "mode": mode, "class": "total", "buffers": len(names),
                            "area_um2": f"{total_area:.1f}", "share_pct": f"{share:.3f}",
                            "worst_slack_ns": worst if slacks else ""})
    lines += ["", "worst: least hold slack of the paths that the buffers hold; other mode: buffers with no timed path "
                  "in this mode, classed as in the other"]
    if unclassified:
        lines.append(f"no class, no timed path in either mode: {len(unclassified)} "
                     f"({', '.join(sorted(unclassified)[:5])})")

    with open(os.path.join(folder, "hold_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "hold_report.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(summary[0]))
        writer.writeheader()
        writer.writerows(summary)
    with open(os.path.join(folder, "hold_buffers.csv"), "w", newline="") as handle:
        fields = ["buffer", "master", "area_um2"]
        for corner in CORNERS:
            for mode in MODES:
                fields += [f"class_{corner}_{mode}", f"reason_{corner}_{mode}", f"endpoint_{corner}_{mode}",
                           f"slack_{corner}_{mode}_ns"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for name in names:
            record = {"buffer": name, "master": found[(CORNERS[0], MODES[0])][name]["master"],
                      "area_um2": f"{area[name]:.3f}"}
            for corner in CORNERS:
                for mode in MODES:
                    row = found[(corner, mode)][name]
                    given = chosen.get((corner, mode, name))
                    record[f"class_{corner}_{mode}"] = CLASS_TITLES[given["class"]] if given else ""
                    record[f"reason_{corner}_{mode}"] = row["reason"] if row["class"] else (
                        "from the other mode" if given else "no timed path")
                    record[f"endpoint_{corner}_{mode}"] = row["endpoint"]
                    record[f"slack_{corner}_{mode}_ns"] = row["slack_ns"]
            writer.writerow(record)
    print("\n".join(lines))

    # VERDICT
    where = os.path.relpath(folder, ROOT)
    if unclassified:
        fail(level, f"no rule classifies {len(unclassified)} of {len(names)} hold buffers, since no timed path in "
                    f"either mode runs through them ({', '.join(sorted(unclassified)[:3])}); tables in {where}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"HOLD {level} {verdict}: {len(names)} hold buffers, {total_area:.0f} um2, {share:.2f}% of "
          f"{cell_area:.0f} um2 standard-cell area (limit {LIMIT_PCT:g}%) at every corner and mode; tables in {where}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
