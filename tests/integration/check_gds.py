# ============================================================================
# check_gds.py
# Top GDS outline and tiles against the LEF views
# ============================================================================

# Usage: $PYTHON_EXE check_gds.py GDS TOP_LEF TILE_LEF
#
# DRC and LVS of the GDS belong to sign-off. This only holds the layout's
# cells and outlines to the abstracts that the chip places.

import re
import sys

import klayout.db as kdb

TILES = 4

gds_path, top_lef, tile_lef = sys.argv[1:4]
findings = []


def lef_size(path, macro):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    block = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.S | re.M)
    size = block and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        print(f"check_gds: FAIL, no SIZE of macro {macro} in {path}")
        sys.exit(1)
    return float(size.group(1)), float(size.group(2))


def outline(cell, dbu):
    box = cell.bbox()
    return (box.left * dbu, box.bottom * dbu), (box.width() * dbu, box.height() * dbu)


layout = kdb.Layout()
layout.read(gds_path)
dbu = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lbs_top"]:
    findings.append(f"top cells {tops}, expected lbs_top alone")

for macro, lef in (("lbs_top", top_lef), ("lbs_tile", tile_lef)):
    width, height = lef_size(lef, macro)
    cell = layout.cell(macro)
    if cell is None:
        findings.append(f"no cell {macro} in the GDS")
        continue
    origin, size = outline(cell, dbu)
    print(f"check_gds: {macro}: GDS {size[0]:.3f} x {size[1]:.3f} um at "
          f"({origin[0]:.3f}, {origin[1]:.3f}), LEF {width:.3f} x {height:.3f} um")
    if abs(origin[0]) > 1e-6 or abs(origin[1]) > 1e-6:
        findings.append(f"{macro} does not start at the origin")
    if abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
        findings.append(f"{macro} outline differs from its LEF")

top = layout.cell("lbs_top")
tile = layout.cell("lbs_tile")
if top is not None and tile is not None:
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == tile.cell_index())
    if placed != TILES:
        findings.append(f"lbs_top places lbs_tile {placed} times, expected {TILES}")
    if tile.is_empty() or tile.child_cells() == 0:
        findings.append("lbs_tile holds no layout")

for message in findings:
    print(f"check_gds: {message}")
if findings:
    print(f"check_gds: FAIL, {len(findings)} findings")
    sys.exit(1)
print("check_gds: PASS")
