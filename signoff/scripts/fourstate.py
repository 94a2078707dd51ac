#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SRAM_LIBERTY = ["RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
BENCH = {"dpd_lane": "fourstate_lane_tb", "dpd_top": "fourstate_top_tb"}
TIME_LIMIT_S = 600


def fail(level, reason):
    print(f"FOURSTATE {level} FAIL: {reason}")
    sys.exit(1)


def sources(level, lane_rtl):
    files = sorted(glob.glob(os.path.join(ROOT, "rtl/common/*.sv")))
    files += lane_rtl or sorted(glob.glob(os.path.join(ROOT, "rtl/lane/*.sv")))
    if level == "dpd_top":
        files += sorted(glob.glob(os.path.join(ROOT, "rtl/top/*.sv")))
    return files


def compile_bench(sources, build, bench, image):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench, "-o", image, os.path.join(HERE, "sg13g2_slgcp_1.v"),
               *sources, os.path.join(HERE, f"{bench}.sv")]
    compiled = subprocess.run(command, capture_output=True, text=True)
    text = compiled.stdout + compiled.stderr
    with open(os.path.join(build, "iverilog.log"), "w") as log:
        log.write(" ".join(command) + "\n" + text)
    errors = [line for line in text.splitlines()
              if "error" in line.lower() or "assert" in line or ("sorry" in line and "constant selects" not in line)]
    if compiled.returncode != 0 or errors:
        return f"Icarus could not build the bench ({errors[0].strip() if errors else f'exit {compiled.returncode}'})"
    return None


def build_from_rtl(level, rtl, models, build, bench, image):
    copies = subprocess.run([sys.executable, os.path.join(HERE, "icarus_sources.py"), os.path.join(build, "rtl"), *rtl],
                            capture_output=True, text=True)
    if copies.returncode != 0:
        return f"the sources could not be prepared: {copies.stderr.strip() or copies.stdout.strip()}"
    return compile_bench([*models, *copies.stdout.split()], build, bench, image)


def build_from_slang(level, rtl, models, build, bench, image):
    if shutil.which("yosys") is None:
        return "yosys is not installed"
    kit = os.environ["PDK_ROOT"]
    libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", name) for name in SRAM_LIBERTY]
    netlist = os.path.join(build, f"{level}_elaborated.v")
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang --top {level} --ignore-assertions {' '.join(rtl)}", f"hierarchy -check -top {level}",
               "proc", "opt_clean", "bmuxmap", "demuxmap", "bwmuxmap", f"write_verilog -noattr {netlist}"]
    with open(os.path.join(build, "elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "yosys.log"), "-s", os.path.join(build, "elaborate.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        return f"yosys-slang could not elaborate the RTL (see {os.path.relpath(build, ROOT)}/yosys.log)"
    return compile_bench([*models, netlist], build, bench, image)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level from reset, in Icarus.")
    parser.add_argument("level", choices=sorted(BENCH))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/own_checks/fourstate"))
    parser.add_argument("--lane-rtl", nargs="+", help="sources that stand in for rtl/lane")
    parser.add_argument("--frontend", choices=["auto", "icarus", "slang"], default="auto",
                        help="who reads the RTL: Icarus itself, yosys-slang, or Icarus unless it can't")
    arguments = parser.parse_args()
    level = arguments.level

    # TOOLS AND MODELS
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(level, f"{tool} is not installed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail(level, "PDK_ROOT is not set")
    models = [os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    rtl = sources(level, arguments.lane_rtl)
    for path in models + rtl:
        if not os.path.isfile(path):
            fail(level, f"{os.path.relpath(path, ROOT)} is missing")

    build = os.path.join(os.path.abspath(arguments.build), level)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)
    bench = BENCH[level]
    image = os.path.join(build, f"{bench}.vvp")

    # ELABORATION
    # Icarus reads the RTL itself where it can. Where it can't, yosys-slang, which synthesis uses, elaborates the
    # RTL into plain Verilog processes, and Icarus simulates that.
    problem = None
    if arguments.frontend in ("auto", "icarus"):
        problem = build_from_rtl(level, rtl, models, build, bench, image)
        if problem and arguments.frontend == "icarus":
            fail(level, problem)
    if arguments.frontend == "slang" or problem:
        if problem:
            print(f"fourstate {level}: note: {problem}, so yosys-slang elaborates the RTL for it")
        problem = build_from_slang(level, rtl, models, build, bench, image)
        if problem:
            fail(level, problem)

    # SIMULATION
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT_S, cwd=build)
    except subprocess.TimeoutExpired:
        fail(level, f"the simulation ran past {TIME_LIMIT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(build, "vvp.log"), "w") as log:
        log.write(output)
    for line in output.splitlines():
        if line.startswith("fourstate "):
            print(line)
    verdicts = re.findall(rf"^FOURSTATE {level} (PASS|FAIL)\b.*$", output, re.M)
    if run.returncode != 0 or len(verdicts) != 1:
        fail(level, f"the simulation ended without one verdict (exit {run.returncode}, see {os.path.relpath(build, ROOT)}/vvp.log)")
    summary = re.search(rf"^FOURSTATE {level} .*$", output, re.M).group(0)
    print(summary)
    sys.exit(0 if verdicts[0] == "PASS" else 1)


if __name__ == "__main__":
    main()
