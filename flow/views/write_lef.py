# ============================================================================
# write_lef.py
# LEF abstract of the routed top
# ============================================================================

# Usage: openroad -python -exit write_lef.py DATABASE OUTPUT
#
# The top uses every metal from M1 to M9 over its whole outline, so each of
# them is obstructed across the die. V9 and Pad stay free for the chip's
# bumps, which land on the M9 supply straps.

import sys

import odb

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_LAYER = "M9"

database_path, output_path = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
name = block.getName()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rectangle(box):
    return (f"RECT {microns(box.xMin())} {microns(box.yMin())} "
            f"{microns(box.xMax())} {microns(box.yMax())} ;")


if die.xMin() != 0 or die.yMin() != 0:
    sys.exit(f"write_lef: the die of {name} does not start at the origin")

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {name}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {name} 0 0 ;",
    f"  SIZE {microns(die.xMax())} BY {microns(die.yMax())} ;",
]

# Pins
signal_pins = 0
supply_shapes = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    use = bterm.getSigType()
    shapes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer().getName(), []).append(box)
    if not shapes:
        sys.exit(f"write_lef: pin {bterm.getName()} has no shape")
    if use in ("POWER", "GROUND"):
        if list(shapes) != [SUPPLY_LAYER]:
            sys.exit(f"write_lef: supply pin {bterm.getName()} has shapes on "
                     f"{sorted(shapes)}, expected {SUPPLY_LAYER} only")
        supply_shapes[bterm.getName()] = len(shapes[SUPPLY_LAYER])
    elif use == "SIGNAL" or use == "CLOCK":
        signal_pins += 1
    else:
        sys.exit(f"write_lef: pin {bterm.getName()} has use {use}")
    lines += [
        f"  PIN {bterm.getName()}",
        f"    DIRECTION {bterm.getIoType()} ;",
        f"    USE {use} ;",
        "    PORT",
    ]
    for layer in sorted(shapes):
        lines.append(f"      LAYER {layer} ;")
        for box in sorted(shapes[layer], key=lambda item: (item.xMin(), item.yMin())):
            lines.append(f"        {rectangle(box)}")
    lines += ["    END", f"  END {bterm.getName()}"]

if sorted(supply_shapes) != ["VDD", "VSS"]:
    sys.exit(f"write_lef: supply pins {sorted(supply_shapes)}, expected VDD and VSS")

# Obstructions
lines.append("  OBS")
for layer in OBSTRUCTED:
    if block.getTech().findLayer(layer) is None:
        sys.exit(f"write_lef: the technology has no layer {layer}")
    lines += [f"    LAYER {layer} ;", f"      {rectangle(die)}"]
lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

with open(output_path, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines))
print(f"write_lef: {output_path}, {signal_pins} signal pins, "
      f"VDD {supply_shapes['VDD']} and VSS {supply_shapes['VSS']} M9 straps, "
      f"{OBSTRUCTED[0]} to {OBSTRUCTED[-1]} obstructed")
