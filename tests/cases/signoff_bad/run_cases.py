#!/usr/bin/env python3
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPTS = os.path.join(ROOT, "signoff/scripts")
BUILD = os.path.abspath(os.environ.get("OWN_BAD_BUILD", os.path.join(ROOT, "build/own_checks/bad")))
CASES = os.path.relpath(HERE, ROOT)


def lane_database():
    for name in ("6_final.odb", "final.odb", "route.odb", "cts.odb"):
        path = os.path.join(ROOT, "build/dpd_lane", name)
        if os.path.isfile(path):
            return path
    return None


def script(name, *arguments):
    return [sys.executable, os.path.join(SCRIPTS, name), *arguments]


def prepare(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        raise RuntimeError(f"could not prepare the bad input: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")


# CASES
# Each is a command, the exit status it must give and a line fragment that shows why.
def cases(database):
    yield ("fourstate: lane with an unreset flop and a floating ready",
           script("fourstate.py", "dpd_lane", "--build", f"{BUILD}/fourstate", "--lane-rtl", f"{CASES}/fourstate/dpd_lane.sv"),
           1, "in_ready unknown")
    yield ("fourstate: the same lane under the top",
           script("fourstate.py", "dpd_top", "--build", f"{BUILD}/fourstate", "--lane-rtl", f"{CASES}/fourstate/dpd_lane.sv"),
           1, "dac0_valid unknown")
    yield ("fourstate: the same lane under the top, elaborated by yosys-slang",
           script("fourstate.py", "dpd_top", "--build", f"{BUILD}/fourstate_slang", "--frontend", "slang",
                  "--lane-rtl", f"{CASES}/fourstate/dpd_lane.sv"),
           1, "dac0_valid unknown")
    yield ("scan shift: the good netlist passes",
           script("scan_shift.py", "dpd_lane", "--netlist", f"{CASES}/scan_shift/good_lane.v",
                  "--chains", f"{CASES}/scan_shift/chains.txt", "--out", f"{BUILD}/scan_good"),
           0, "SCAN dpd_lane PASS")
    yield ("scan shift: a chain that skips a flop",
           script("scan_shift.py", "dpd_lane", "--netlist", f"{CASES}/scan_shift/skipped_flop.v",
                  "--chains", f"{CASES}/scan_shift/chains.txt", "--out", f"{BUILD}/scan_skipped"),
           1, "bits come out after 3 cycles, expected 4")
    yield ("scan shift: a lockup latch open on the wrong phase",
           script("scan_shift.py", "dpd_lane", "--netlist", f"{CASES}/scan_shift/open_lockup.v",
                  "--chains", f"{CASES}/scan_shift/chains.txt", "--out", f"{BUILD}/scan_lockup"),
           1, "bits come out after 3 cycles, expected 4 with clocks skewed forward")
    yield ("scan shift: no chain file",
           script("scan_shift.py", "dpd_lane", "--netlist", f"{CASES}/scan_shift/good_lane.v",
                  "--chains", f"{BUILD}/missing_chains.txt", "--out", f"{BUILD}/scan_missing"),
           1, "no chain file")
    yield ("hold report: no database",
           script("hold_report.py", "dpd_lane", "--database", f"{BUILD}/missing.odb", "--out", f"{BUILD}/hold_missing"),
           1, "no database")
    yield ("flat timing: no final netlist of the top",
           script("flat_timing.py", "dpd_top", "--out", f"{BUILD}/flat_missing") if not os.path.isfile(
               os.path.join(ROOT, "build/dpd_top/views/dpd_top.v")) else None,
           1, "no final netlist")
    if database is None:
        yield ("database cases", None, 1, "no lane database from clock tree synthesis onwards")
        return

    hold = f"{BUILD}/hold_buffers.odb"
    yield ("hold report: 6,000 extra hold buffers",
           (lambda: prepare(["openroad", "-no_init", "-exit", f"{CASES}/hold/add_buffers.tcl"],
                            {"GOOD_DATABASE": database, "BAD_DATABASE": hold}),
            script("hold_report.py", "dpd_lane", "--database", hold, "--out", f"{BUILD}/hold")),
           1, "(limit 10%) at every corner and mode")
    dangling = f"{BUILD}/hold_dangling.odb"
    yield ("hold report: a delay cell that holds no timed path",
           (lambda: prepare(["openroad", "-no_init", "-exit", f"{CASES}/hold/dangling_buffer.tcl"],
                            {"GOOD_DATABASE": database, "BAD_DATABASE": dangling}),
            script("hold_report.py", "dpd_lane", "--database", dangling, "--out", f"{BUILD}/hold_dangling")),
           1, "since no timed path in either mode runs through them (hold9100000)")
    late = f"{BUILD}/late_leaf.odb"
    yield ("clock tree: one register behind eight delay cells",
           (lambda: prepare(["openroad", "-no_init", "-exit", f"{CASES}/clock_tree/late_leaf.tcl"],
                            {"GOOD_DATABASE": database, "BAD_DATABASE": late}),
            script("clock_tree.py", "dpd_lane", "--database", late, "--out", f"{BUILD}/tree")),
           1, "FAIL  core_clk insertion in the lane")
    yield ("flat timing: 6 ns of setup uncertainty",
           script("flat_timing.py", "dpd_lane", "--database", database, "--sdc",
                  f"func={CASES}/flat_timing/dpd_lane.func.sdc", "--out", f"{BUILD}/flat"),
           1, "negative: setup func/slow")
    yield ("clock slew: a 20 ps clock-path limit",
           script("clock_slew.py", "dpd_lane", "--database", database, "--sdc",
                  f"func={CASES}/clock_slew/dpd_lane.func.sdc", "--out", f"{BUILD}/slew"),
           1, "FAIL  func/slow")
    low = f"{BUILD}/utilization_45.odb"
    yield ("utilization: cells removed down to 45%",
           (lambda: prepare([sys.executable, f"{CASES}/utilization/trim_cells.py", database, low, "45"]),
            script("utilization.py", "--database", low)),
           1, "utilization: 45.0% of the core")
    right = f"{BUILD}/utilization_56.odb"
    yield ("utilization: cells removed down to 56%, inside the window",
           (lambda: prepare([sys.executable, f"{CASES}/utilization/trim_cells.py", database, right, "56"]),
            script("utilization.py", "--database", right)),
           None, "utilization: 56.0% of the core with macros and halos (target 56 +/- 3)")


def main():
    os.makedirs(BUILD, exist_ok=True)
    database = lane_database()
    passed = failed = 0
    for name, command, status, fragment in cases(database):
        if command is None and name == "database cases":
            print(f"FAIL  {name}: {fragment}")
            failed += 1
            continue
        if command is None:
            continue
        try:
            if isinstance(command, tuple):
                command[0]()
                command = command[1]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
            output = result.stdout + result.stderr
            good = fragment in output and (status is None or result.returncode == status)
            detail = output.strip().splitlines()[-1] if output.strip() else f"exit {result.returncode}, no output"
        except Exception as error:
            good, detail = False, f"could not run: {error}"
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        passed, failed = passed + good, failed + (not good)
    print(f"signoff_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
