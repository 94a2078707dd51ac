# Stream the finished DEF to GDS with the platform's layer map and the kit's cell layouts.
# Run as: klayout -zz -r scripts/def2gds.py -rd build=BUILD -rd design=NAME
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", m + ".lef") for m in masters]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", m + ".gds") for m in masters]
if design == "dpd_top":
    views = os.path.join("build", "dpd_lane", "views")
    lefs.append(os.path.join(views, "dpd_lane.lef"))
    gds_files.append(os.path.join(views, "dpd_lane.gds"))

# TECHNOLOGY COPY
# The platform's .lyt names its LEF and map files relative to the DEF, so a copy with absolute paths is used.
with open(os.path.join(platform, "sg13g2.lyt")) as source:
    xml = source.read()
xml = xml.replace("<base-path></base-path>", "<base-path>%s</base-path>" % platform)
xml = xml.replace("<map-file>sg13g2.map</map-file>", "<map-file>%s</map-file>" % os.path.join(platform, "sg13g2.map"))
xml = xml.replace("<lef-files></lef-files>", "".join("<lef-files>%s</lef-files>" % os.path.abspath(f) for f in lefs))
copy = os.path.join(build, "sg13g2.lyt")
with open(copy, "w") as target:
    target.write(xml)
technology = pya.Technology()
technology.load(copy)

# DEF
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), technology.load_layout_options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell but the top, the vias and the metal fill is emptied and then filled from the GDS of the same name.
own = (design + "_DEF_FILL",)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name not in own:
        cell.clear()
for path in gds_files:
    layout.read(path)

# The SRAM layouts carry empty bit-cell placeholders, which stay empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = [c.name for c in layout.each_cell()
           if c.is_empty() and c.cell_index() != top.cell_index() and not placeholder.fullmatch(c.name)]
# Cells of the other SRAM and the kit's spare cells are pruned with their whole subtree.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(os.path.join(build, "final.gds"))
print("wrote %s" % os.path.join(build, "final.gds"))
