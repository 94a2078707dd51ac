#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def find(block, fragment, master=None):
    for inst in block.getInsts():
        if fragment in inst.getName() and (master is None or inst.getMaster().getName() == master):
            return inst
    raise LookupError(f"no instance like {fragment}")


# DAMAGES
def flip_table(block):
    table = find(block, "u_tbl0", "RM_IHPSG13_2P_256x32_c2_bm_bist")
    table.setPlacementStatus("PLACED")
    table.setOrient("MX")


def dac_pin_north(block):
    die = block.getDieArea()
    pin = block.findBTerm("dac_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBox.destroy(box)
    middle = (die.xMin() + die.xMax()) // 2 + 4000
    odb.dbBox.create(pin, layer, middle, die.yMax() - height, middle + width, die.yMax())


def cut_chain(block):
    net = block.findBTerm("scan_in[0]").getNet()
    for iterm in list(net.getITerms()):
        if not iterm.isOutputSignal():
            iterm.disconnect()


def row_into_halo(block):
    table = find(block, "u_tbl1", "RM_IHPSG13_2P_256x32_c2_bm_bist").getBBox()
    row = next(iter(block.getRows()))
    site = row.getSite()
    odb.dbRow_create(block, "damaged_row", site, table.xMax() + 2000, table.yMin() + 20000, "R0", "HORIZONTAL", 20, site.getWidth())


def squeeze_outline(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))


DAMAGES = [
    (flip_table, "orientation"),
    (dac_pin_north, "pin_sides"),
    (cut_chain, "chain/0"),
    (row_into_halo, "halos"),
    (squeeze_outline, "aspect"),
]


def run_check(database_path):
    result = subprocess.run([CHECK, "dpd_lane", database_path], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    good = sys.argv[1]
    passed = failed = 0
    status, report = run_check(good)
    with tempfile.TemporaryDirectory() as folder:
        for damage, item in DAMAGES:
            if f"PASS  {item}:" not in report:
                print(f"FAIL  {damage.__name__}: {item} does not pass on the good database, so the damage proves nothing")
                failed += 1
                continue
            database, block = load(good)
            damage(block)
            damaged = os.path.join(folder, f"{damage.__name__}.odb")
            odb.write_db(database, damaged)
            status, output = run_check(damaged)
            caught = status != 0 and f"FAIL  {item}:" in output
            print(f"{'PASS' if caught else 'FAIL'}  {damage.__name__}: the check {'fails' if caught else 'misses'} {item}")
            passed, failed = passed + caught, failed + (not caught)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


try:
    code = main()
except Exception as error:
    print(f"floorplan_bad: could not run: {error!r}")
    print("0 passed, 1 failed")
    code = 1
sys.stdout.flush()
os._exit(code)
