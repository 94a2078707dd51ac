#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so a plain Python start hands over to it.
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbp")
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbp")
LOCKUP_LATCH = "sg13g2_dllrq_1"
PASS_THROUGH = {"A": "X"}                              # buffers and delay cells on a chain
CLOCK_INPUTS = ("CLK", "A", "GATE_N")

LANE = {
    "utilization_pct": (56.0, 3.0),                   # with macros and halos
    "aspect": (1.2, 0.05),                            # height over width
    "halo_um": 10.0,
    "signal_layers": "Metal2-Metal5",
    "top_layer": "Metal5",
    "supply_layer": "TopMetal1",
    "chains": 2,
    "south_pins": ["dac_clk", "dac_rst_n", "align_dac", "dac_data*", "dac_valid"],
}

TOP = {
    "die_um": ((4300.0, 1650.0), 0.03),
    "signal_layers": "Metal2-TopMetal1",
    "top_layer": "TopMetal1",
    "supply_layer": "TopMetal2",
    "chains": 8,
    "lane_channel_um": 20.0,
    "south_strip_um": 30.0,
    "centre_gap_um": 100.0,
    "edges": {
        "west": ["enc*"],
        "south": ["dac*_data*", "dac*_valid", "dac_clk"],
        "east": ["fb_clk", "fb_data*", "fb_valid"],
        "north": ["ahb_*", "irq", "hclk", "hresetn", "core_clk", "core_rst_n", "dac_rst_n", "fb_rst_n", "scan_*"],
    },
}


class Findings:
    """Items are counted as passed or failed. A miss listed in signoff/pending as floorplan/LEVEL/ITEM stays open."""

    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = {}
        path = os.path.join(ROOT, "signoff", "pending")
        if os.path.exists(path):
            for line in open(path):
                words = line.split(None, 1)
                if words and words[0].startswith(f"floorplan/{level}/"):
                    self.pending[words[0].split("/", 2)[2]] = words[1].strip() if len(words) > 1 else ""
        self.seen = set()

    def check(self, name, good, detail):
        self.seen.add(name)
        if good and name in self.pending:
            print(f"FAIL  {name}: {detail}; it passes, so its row in signoff/pending must go")
            self.failed += 1
        elif good:
            print(f"PASS  {name}: {detail}")
            self.passed += 1
        elif name in self.pending:
            print(f"OPEN  {name}: {detail} (pending: {self.pending[name]})")
            self.open += 1
        else:
            print(f"FAIL  {name}: {detail}")
            self.failed += 1

    def finish(self):
        for name in sorted(set(self.pending) - self.seen):
            print(f"FAIL  {name}: a row in signoff/pending names no item of this check")
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def matches(name, patterns):
    plain = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), plain) or re.fullmatch(pattern.replace("*", ".*"), name)
               for pattern in patterns)


# FLOW SETTINGS
def flow_settings(level):
    script = (
        "source flow/config.tcl\n"
        "puts [list signal_layers $signal_layers top_signal_layer $top_signal_layer macro_halo $macro_halo]\n"
    )
    environment = dict(os.environ, LEVEL=level, BUILD=f"build/{level}", SDC=f"constraints/{level}.flow.sdc",
                       LANE_VIEWS="build/dpd_lane/views")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"flow/config.tcl could not be read: {result.stderr.strip()}")
    words = result.stdout.split()
    return dict(zip(words[0::2], words[1::2]))


# MACROS
def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pins_face(inst):
    """The edge that a kit SRAM's signal pins face after placement: they lie on the bottom edge in R0."""
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}.get(inst.getOrient(), "sideways")


def macro_named(macros, role):
    found = [inst for inst in macros if re.search(rf"(^|\.|/){role}(\.|/|$)", inst.getName())]
    return found[0] if len(found) == 1 else None


def check_halos(block, findings, halo, macros):
    """The keep-out is what the floorplan leaves free of rows, since cells are legalized only into rows."""
    boxes = [box_um(block, inst.getBBox()) for inst in macros]
    intruders = []
    for row in block.getRows():
        x0, y0, x1, y1 = box_um(block, row.getBBox())
        for (mx0, my0, mx1, my1), macro in zip(boxes, macros):
            if x1 > mx0 - halo + 1e-3 and x0 < mx1 + halo - 1e-3 and y1 > my0 - halo + 1e-3 and y0 < my1 + halo - 1e-3:
                intruders.append(f"{row.getName()} by {macro.getName()}")
                break
    findings.check("halos", not intruders,
                   f"{len(intruders)} rows inside the {halo:g} um keep-out of a macro" + (f", e.g. {intruders[0]}" if intruders else ""))

    overlaps = []
    for index, first in enumerate(boxes):
        for second, name in zip(boxes[index + 1:], macros[index + 1:]):
            if first[2] + 2 * halo > second[0] + 1e-3 and second[2] + 2 * halo > first[0] + 1e-3 \
                    and first[3] + 2 * halo > second[1] + 1e-3 and second[3] + 2 * halo > first[1] + 1e-3:
                overlaps.append(name.getName())
    findings.check("macro_spacing", not overlaps, f"{len(overlaps)} macros closer than two halos to another")

    core = box_um(block, block.getCoreArea())
    outside = [inst.getName() for inst, (x0, y0, x1, y1) in zip(macros, boxes)
               if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3]
    findings.check("macros_inside", not outside, f"{len(outside)} macros outside the core")


# UTILIZATION
def utilization(block, halo):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        width, height = microns(block, master.getWidth()), microns(block, master.getHeight())
        if master.isBlock():
            used += (width + 2 * halo) * (height + 2 * halo)
        elif master.getType() in ("CORE", "BLOCK") or master.getType().startswith("CORE_"):
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
                continue
            used += width * height
    return 100.0 * used / core_area


# PINS
def pin_edges(block):
    die = box_um(block, block.getDieArea())
    edges = {}
    for bterm in block.getBTerms():
        boxes = [box_um(block, pin_box) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            edges[bterm.getName()] = ("unplaced", None, None)
            continue
        x0, y0, x1, y1 = boxes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        edges[bterm.getName()] = (min(distance, key=distance.get), x, y)
    return edges


def pin_layers(block):
    layers = {}
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layers.setdefault(bterm.getName(), set()).add(pin_box.getTechLayer().getName())
    return layers


def check_layers(block, findings, settings, target, signal_names):
    findings.check("routing_layers", settings.get("signal_layers") == target["signal_layers"],
                   f"the flow routes signals on {settings.get('signal_layers')}, the target is {target['signal_layers']}")
    tech = block.getDataBase().getTech()
    ceiling = tech.findLayer(target["top_layer"]).getRoutingLevel()
    layers = pin_layers(block)
    high = [name for name in signal_names
            if any(tech.findLayer(layer).getRoutingLevel() > ceiling for layer in layers.get(name, ()))]
    findings.check("pin_layers", not high, f"{len(high)} signal pins above {target['top_layer']}")
    supply = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    wrong = [name for name in supply if target["supply_layer"] not in layers.get(name, ())]
    findings.check("supply_pins", bool(supply) and not wrong,
                   f"{len(supply)} supply ports, {len(wrong)} without a pin on {target['supply_layer']}")


# SCAN CHAINS
def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 64:
        return ""
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        if inst.getMaster().isBlock():
            return inst.getName()
        for pin in CLOCK_INPUTS:
            source = inst.findITerm(pin)
            if source is not None:
                return clock_root(source, depth + 1)
    return ""


def chain_successors(net, block):
    """Chain elements that a net feeds: a scan input, a lockup latch, a scan_out port or a lane's scan_in pin."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if SCAN_FLOPS.match(master) and pin == "SCD":
            found.append(("flop", inst))
        elif master == LOCKUP_LATCH and pin == "D":
            found.append(("lockup", inst))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm))
        elif pin in PASS_THROUGH and not SCAN_FLOPS.match(master) and inst.findITerm(PASS_THROUGH[pin]) is not None:
            onward = inst.findITerm(PASS_THROUGH[pin]).getNet()
            if onward is not None:
                found += chain_successors(onward, block)
    return found


def trace_chain(block, index):
    """The elements from scan_in[index] to a scan_out port, or a reason why the chain breaks."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return [], "scan_in has no net"
    elements, net, seen = [], start.getNet(), set()
    for _ in range(200000):
        successors = chain_successors(net, block)
        if len(successors) != 1:
            return elements, f"{len(successors)} chain successors after {len(elements)} elements"
        kind, item = successors[0]
        if kind == "port":
            elements.append(("port", item))
            return elements, None
        if kind == "block":
            inst = item.getInst()
            out_pin = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
            elements.append(("block", inst))
            elements.append(("entry", f"{inst.getName()}/{item.getMTerm().getName()}"))
            net = out_pin.getNet() if out_pin is not None else None
        else:
            if item.getName() in seen:
                return elements, f"the chain loops at {item.getName()}"
            seen.add(item.getName())
            elements.append((kind, item))
            net = item.findITerm("Q").getNet()
        if net is None:
            return elements, f"the chain stops after {elements[-1][1].getName()}"
    return elements, "the chain does not end"


def check_scan(block, findings, expected, lane_entries=None):
    scan_ins = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    findings.check("scan_ports", len(scan_ins) == expected, f"{len(scan_ins)} scan inputs, {expected} chains planned")
    chained, lockups_missing, synchronizer_splits = set(), [], []
    for index in range(expected):
        elements, problem = trace_chain(block, index)
        entries = [item for kind, item in elements if kind == "entry"]
        elements = [(kind, item) for kind, item in elements if kind != "entry"]
        flops = [item for kind, item in elements if kind == "flop"]
        if lane_entries is not None:
            findings.check(f"chain/{index}/lane", entries == [lane_entries(index)],
                           f"enters {', '.join(entries) or 'no lane'} (planned {lane_entries(index)})")
        chained.update(inst.getName() for inst in flops)
        ends = elements[-1][1] if elements and elements[-1][0] == "port" else None
        good = problem is None and ends == f"scan_out[{index}]" and len(flops) > 0
        findings.check(f"chain/{index}", good,
                       problem or f"{len(flops)} flops, {sum(kind == 'lockup' for kind, _ in elements)} lockup latches, "
                                  f"{sum(kind == 'block' for kind, _ in elements)} lanes, ends at {ends}")

        previous, latched = None, False
        for position, (kind, item) in enumerate(elements):
            if kind == "lockup":
                latched = True
                continue
            if kind == "port":
                break
            domain = item.getName() if kind == "block" else clock_root(item.findITerm("CLK"))
            if previous is not None and (domain != previous or kind == "block") and not latched:
                lockups_missing.append(f"chain {index} at {item.getName()}")
            # A first stage may feed only the next flop's scan input, which scan_en deselects. A port, a lockup
            # latch or a lane pin after it would read the synchronizer's unsettled stage in functional mode.
            if kind == "flop" and "stage1" in item.getName() and "sync" in item.getName():
                following = elements[position + 1] if position + 1 < len(elements) else None
                if following is None or following[0] != "flop":
                    synchronizer_splits.append(item.getName())
            previous, latched = domain, False
    findings.check("lockups", not lockups_missing,
                   f"{len(lockups_missing)} changes of clock or level without a lockup latch"
                   + (f", first {lockups_missing[0]}" if lockups_missing else ""))
    findings.check("synchronizers", not synchronizer_splits,
                   f"{len(synchronizer_splits)} synchronizer first stages followed by a port, a latch or a lane"
                   + (f", first {synchronizer_splits[0]}" if synchronizer_splits else ""))

    scan_flops = [inst.getName() for inst in block.getInsts() if SCAN_FLOPS.match(inst.getMaster().getName())]
    orphans = [name for name in scan_flops if name not in chained]
    findings.check("scan_coverage", not orphans,
                   f"{len(chained)} of {len(scan_flops)} scan flops on a chain" + (f", e.g. {orphans[0]} is not" if orphans else ""))
    plain = [inst for inst in block.getInsts() if PLAIN_FLOPS.match(inst.getMaster().getName())]
    resets = {bterm.getName() for bterm in block.getBTerms() if re.search(r"rst_n|resetn", bterm.getName())}
    unscanned = [inst.getName() for inst in plain if clock_root(inst.findITerm("RESET_B")) not in resets]
    findings.check("scan_flops", not unscanned,
                   f"{len(plain) - len(unscanned)} plain flops, all on a reset port" if not unscanned
                   else f"{len(unscanned)} plain flops are not reset synchronizers, e.g. {unscanned[0]}")


# LEVELS
def check_lane(block, findings, settings):
    target = LANE
    halo = float(settings["macro_halo"])
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect, tolerance = target["aspect"]
    findings.check("aspect", abs(height / width - aspect) <= tolerance,
                   f"{width:.1f} x {height:.1f} um, height/width {height / width:.3f} (target {aspect} +/- {tolerance})")
    findings.check("halo_setting", halo >= target["halo_um"], f"macro halo {halo:g} um (target {target['halo_um']:g})")
    percent = utilization(block, halo)
    wanted, spread = target["utilization_pct"]
    findings.check("utilization", abs(percent - wanted) <= spread,
                   f"{percent:.1f}% of the core with macros and halos (target {wanted:g} +/- {spread:g})")

    macros = macros_of(block)
    roles = {role: macro_named(macros, role) for role in ("u_tbl0", "u_tbl1", "u_sfifo")}
    findings.check("macros", len(macros) == 3 and all(roles.values())
                   and all(inst.getMaster().getName() == TWO_PORT for inst in macros),
                   f"{len(macros)} macros: " + ", ".join(f"{role} {'found' if inst else 'missing'}" for role, inst in roles.items()))
    if all(roles.values()):
        facing = {role: pins_face(inst) for role, inst in roles.items()}
        findings.check("orientation", facing == {"u_tbl0": "south", "u_tbl1": "north", "u_sfifo": "north"},
                       ", ".join(f"{role} {inst.getOrient()} pins {facing[role]}" for role, inst in roles.items()))
        core = box_um(block, block.getCoreArea())
        lefts = {role: box_um(block, inst.getBBox())[0] - core[0] for role, inst in roles.items()}
        bottoms = {role: box_um(block, inst.getBBox())[1] for role, inst in roles.items()}
        findings.check("macro_column", all(abs(value) < 1.0 for value in lefts.values())
                       and bottoms["u_sfifo"] < bottoms["u_tbl1"] < bottoms["u_tbl0"],
                       "flush with the west core edge, u_sfifo, u_tbl1 and u_tbl0 from the south" if all(abs(value) < 1.0 for value in lefts.values())
                       else f"west offsets {lefts}")
    check_halos(block, findings, halo, macros)

    edges = pin_edges(block)
    column_east = max((box_um(block, inst.getBBox())[2] for inst in macros), default=die[0]) + halo
    signal = [name for name in edges if block.findBTerm(name).getSigType() not in ("POWER", "GROUND")]
    wrong = []
    for name in signal:
        edge, x, _ = edges[name]
        if matches(name, target["south_pins"]):
            if edge != "south" or x < column_east:
                wrong.append(f"{name} ({edge})")
        elif edge != "north":
            wrong.append(f"{name} ({edge})")
    findings.check("pin_sides", not wrong, f"{len(wrong)} of {len(signal)} pins off their edge" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    edge, x, _ = edges.get("core_clk", ("missing", None, None))
    middle = (die[0] + die[2]) / 2
    findings.check("core_clk_pin", edge == "north" and abs(x - middle) <= 0.05 * width,
                   f"core_clk on the {edge} edge" + (f" at x = {x:.1f} um, the middle is {middle:.1f}" if x is not None else ""))
    check_layers(block, findings, settings, target, signal)
    check_scan(block, findings, target["chains"])


def check_top(block, findings, settings):
    target = TOP
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    (want_width, want_height), tolerance = target["die_um"]
    findings.check("die", abs(width / want_width - 1) <= tolerance and abs(height / want_height - 1) <= tolerance,
                   f"{width:.1f} x {height:.1f} um (target {want_width:g} x {want_height:g} +/- {tolerance:.0%})")
    middle = (die[0] + die[2]) / 2

    macros = macros_of(block)
    lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "dpd_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    names = [re.sub(r".*(u_lane\d).*", r"\1", inst.getName()) for inst in lanes]
    findings.check("lanes", names == ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
                   f"lanes from the west: {', '.join(names) or 'none'}")
    boxes = [box_um(block, inst.getBBox()) for inst in lanes]
    findings.check("lane_orientation", lanes and all(inst.getOrient() == "R0" for inst in lanes),
                   ", ".join(f"{name} {inst.getOrient()}" for name, inst in zip(names, lanes)))
    channels = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
    findings.check("lane_channels", len(channels) == 3 and all(abs(gap - target["lane_channel_um"]) < 1.0 for gap in channels),
                   f"channels {', '.join(f'{gap:.1f}' for gap in channels)} um (target {target['lane_channel_um']:g})")
    strips = [box[1] - die[1] for box in boxes]
    findings.check("south_strip", strips and all(abs(strip - target["south_strip_um"]) < 1.0 for strip in strips),
                   f"lanes stand {', '.join(f'{strip:.1f}' for strip in strips)} um above the south edge (target {target['south_strip_um']:g})")

    top_macros = {role: macro_named(macros, role) for role in ("u_pmat_re", "u_pmat_im", "u_pdcap", "u_fbcap")}
    findings.check("top_macros", all(top_macros.values()),
                   ", ".join(f"{role} {'found' if inst else 'missing'}" for role, inst in top_macros.items()))
    if all(top_macros.values()):
        placed = {role: box_um(block, inst.getBBox()) for role, inst in top_macros.items()}
        findings.check("top_macro_orientation", all(inst.getOrient() == "R0" for inst in top_macros.values()),
                       ", ".join(f"{role} {inst.getOrient()}" for role, inst in top_macros.items()))
        north = [role for role, box in placed.items() if die[3] - box[3] > 20.0]
        findings.check("top_macros_north", not north, f"{len(north)} top macros away from the north edge")
        sides = (placed["u_pmat_re"][2] <= middle and placed["u_pmat_im"][2] <= middle and placed["u_pdcap"][0] >= middle
                 and placed["u_fbcap"][0] >= max(box[2] for role, box in placed.items() if role != "u_fbcap"))
        findings.check("top_macro_order", sides, "u_pmat_re and u_pmat_im west of the centre line, u_pdcap east of it, u_fbcap at the east end")
        gap = min((box[0] for box in placed.values() if box[0] >= middle), default=die[2]) \
            - max((box[2] for box in placed.values() if box[2] <= middle), default=die[0])
        findings.check("centre_gap", gap >= target["centre_gap_um"] - 1.0, f"{gap:.1f} um between the macros on the centre line")

    # Lanes keep no halo, since align_sync stands in the channel between lanes 1 and 2.
    check_halos(block, findings, float(settings["macro_halo"]), [inst for inst in macros if inst.getMaster().getName() != "dpd_lane"])

    edges = pin_edges(block)
    wrong = []
    for edge, patterns in target["edges"].items():
        for name, (found, _, _) in edges.items():
            if matches(name, patterns) and found != edge:
                wrong.append(f"{name} ({found}, not {edge})")
    findings.check("pin_sides", not wrong, f"{len(wrong)} pins off their edge" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    for name, edge in (("core_clk", "north"), ("dac_clk", "south")):
        found, x, _ = edges.get(name, ("missing", None, None))
        findings.check(f"{name}_pin", found == edge and x is not None and abs(x - middle) <= target["centre_gap_um"] / 2,
                       f"{name} on the {found} edge" + (f" at x = {x:.1f} um, the centre line is {middle:.1f}" if x is not None else ""))
    signal = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check_layers(block, findings, settings, target, signal)
    # Chain c runs through a top segment, then through chain c mod 2 of lane c / 2.
    check_scan(block, findings, target["chains"], lambda chain: f"u_lane{chain // 2}/scan_in[{chain % 2}]")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("database", help="an .odb from floorplan onwards, or a .def with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, for a DEF")
    arguments = parser.parse_args(sys.argv[1:])

    database = odb.dbDatabase.create()
    if arguments.database.endswith(".def"):
        for lef in arguments.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), arguments.database)
    else:
        odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    findings = Findings(arguments.level)
    settings = flow_settings(arguments.level)
    if arguments.level == "dpd_lane":
        check_lane(block, findings, settings)
    else:
        check_top(block, findings, settings)
    findings.finish()
    print(f"floorplan {arguments.level}: {findings.open} open")
    print(f"{findings.passed} passed, {findings.failed} failed")
    sys.exit(1 if findings.failed else 0)


try:
    main()
except SystemExit as stop:
    # openroad -python keeps running after a SystemExit, so the status is passed on by hand.
    if not isinstance(stop.code, int):
        print(stop.code)
    sys.stdout.flush()
    os._exit(stop.code if isinstance(stop.code, int) else 1)
except Exception as error:
    print(f"floorplan: the check could not run: {error!r}")
    print("0 passed, 1 failed")
    sys.stdout.flush()
    os._exit(1)
