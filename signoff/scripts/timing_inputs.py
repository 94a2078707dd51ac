import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

BUILD = os.path.join(ROOT, "build")
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
TIME_LIMIT_S = 3600


class Miss(Exception):
    pass


def first(paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    return None


def netlist(level):
    found = first([os.path.join(BUILD, level, name) for name in ("6_final.v", "final.v", f"views/{level}.v")])
    if not found:
        raise Miss(f"no final netlist of {level} (build/{level}/6_final.v, final.v or views/{level}.v)")
    return found


def spef(level, corner):
    found = first([os.path.join(BUILD, level, name)
                   for name in (f"views/{level}_{corner}.spef", f"6_final_{corner}.spef")])
    if not found:
        raise Miss(f"no {corner} SPEF of {level} (build/{level}/views/{level}_{corner}.spef)")
    return found


def lane_instances(top_netlist):
    with open(top_netlist) as handle:
        names = re.findall(r"^\s*dpd_lane\s+(\S+)\s*\(", handle.read(), re.M)
    if not names:
        raise Miss(f"{os.path.relpath(top_netlist, ROOT)} instantiates no dpd_lane")
    return sorted(name.lstrip("\\") for name in names)


def sdc(level, mode):
    path = os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc")
    if not os.path.isfile(path):
        raise Miss(f"constraints/{level}.{mode}.sdc is missing")
    return path


# A session reads either a placed database, with estimated parasitics, or the final netlists and SPEFs flat.
def environment(level, corner, mode, database=None, mode_sdc=None):
    values = {"LEVEL": level, "CORNER": corner, "MODE": mode, "MODE_SDC": mode_sdc or sdc(level, mode),
              "BUILD": os.path.join(ROOT, "build/own_checks"), "SDC": mode_sdc or sdc(level, mode),
              "LANE_VIEWS": os.path.join(ROOT, "build/dpd_lane/views")}
    if database:
        if not os.path.isfile(database):
            raise Miss(f"no database at {database}")
        values["DATABASE"] = os.path.abspath(database)
        return values
    if level == "dpd_top":
        top = netlist("dpd_top")
        values["NETLISTS"] = " ".join([netlist("dpd_lane"), top])
        readings = [".", spef("dpd_top", corner)]
        for instance in lane_instances(top):
            readings += [instance, spef("dpd_lane", corner)]
    else:
        values["NETLISTS"] = netlist("dpd_lane")
        readings = [".", spef("dpd_lane", corner)]
    values["SPEFS"] = " ".join(readings)
    return values


def run_session(script, values, log_path):
    tool = "openroad" if "DATABASE" in values else "sta"
    if shutil.which(tool) is None:
        raise Miss(f"{tool} is not installed")
    try:
        result = subprocess.run([tool, "-no_init", "-exit", os.path.join(HERE, script)], cwd=ROOT,
                                env=dict(os.environ, **values), capture_output=True, text=True, timeout=TIME_LIMIT_S)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, status = f"time-out after {TIME_LIMIT_S} s\n", -1
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path, "w") as handle:
        handle.write(text)
    return status, text


def session_error(text, log_path):
    errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
    return errors[0] if errors else f"see {os.path.relpath(log_path, ROOT)}"


# Every driver must carry parasitics from the SPEFs, or the flat figures would rest on ideal wires.
def check_annotation(text, values, label):
    if "DATABASE" in values:
        return
    found = re.search(r"^TIMING unannotated (-?\d+) partial (-?\d+)$", text, re.M)
    if not found or int(found.group(1)) < 0 or int(found.group(2)) < 0:
        raise Miss(f"{label}: the parasitic annotation report was not read")
    if int(found.group(1)) or int(found.group(2)):
        raise Miss(f"{label}: {found.group(1)} drivers without parasitics and {found.group(2)} partly without")
