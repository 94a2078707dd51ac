#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# Removes standard cells, flops first, until the cells and haloed macros cover the wanted share of the lane core.
# The netlist is broken on purpose; only the geometry is read by the utilization check.
HALO_UM = 10.0


def main():
    good, bad, wanted = sys.argv[1], sys.argv[2], float(sys.argv[3])
    database = odb.dbDatabase.create()
    odb.read_db(database, good)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / unit / unit

    def area(inst):
        master = inst.getMaster()
        width, height = master.getWidth() / unit, master.getHeight() / unit
        if master.isBlock():
            return (width + 2 * HALO_UM) * (height + 2 * HALO_UM)
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            return 0.0
        return width * height if master.getType().startswith("CORE") else 0.0

    used = sum(area(inst) for inst in block.getInsts())
    cells = sorted((inst for inst in block.getInsts() if not inst.getMaster().isBlock() and area(inst) > 0),
                   key=lambda inst: -area(inst))
    removed = 0
    for inst in cells:
        if 100.0 * used / core_area <= wanted:
            break
        used -= area(inst)
        odb.dbInst.destroy(inst)
        removed += 1
    print(f"removed {removed} cells, utilization now {100.0 * used / core_area:.1f}%")
    odb.write_db(database, bad)


try:
    main()
    code = 0
except Exception as error:
    print(f"trim_cells: {error!r}")
    code = 1
sys.stdout.flush()
os._exit(code)
